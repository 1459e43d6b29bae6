Run 26: revision 4 of the three-tap part, built and signed off on the development build
=====================================================================================

``make signoff CONFIG=helenium_dpd_taps3_rev4 THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` ran at commit ac83b69 on the development build, where
revision 3's final database was release 1.3's (final DEF
``56c11c4981bed2a8``). It made revision 4's layout with
``eco/rev4_capture_metal.tcl`` (``make gds``), its views, and then ran the
sign-off command with ``--record``, our own checks, the testbenches and the
failing cases of the configuration's recipe. The Makefile gained the target
``rev4-paths`` and its failing case while the recipe ran, and the later steps
of the recipe took them.

The metal-only stage
--------------------

The stage took about 15 seconds at eight threads. Its summary line::

   rev4 metal: 196352 cells, none added, removed, moved or resized; 45 spare cells used; 44 new nets; 76 nets routed again; 0 antenna violations; 0 router DRC markers

The final DEF is ``036d428110432eba``, the same in an earlier trial at eight
threads from the same plan (a scratch folder). The flow's own extraction read
setup +0.402 ns at the slow corner and hold +0.095 ns at the fast corner over
the whole layout.

Spare cells used, from ``eco/rev4_plan.tcl`` (cell, kind, role)::

   u_spare_cells.group23_inv0         inv    index5_inv
   u_spare_cells.group23_nand0        nand2  ref_bit5
   u_spare_cells.group23_nand1        nand2  ref_bit6_g
   u_spare_cells.group23_nor0         nor2   ref_bit6_k
   u_spare_cells.group23_aoi0         aoi21  ref_bit6
   u_spare_cells.group23_nor1         nor2   ref_bit7_or
   u_spare_cells.group23_oai0         oai21  ref_bit7_and
   u_spare_cells.group23_mux0         mux2   ref_bit7
   u_spare_cells.group23_buf0         buf    ref_count8_buf
   u_spare_cells.group23_inv1         inv    ref_count9_inv
   u_spare_cells.group27_nand0        nand2  ref_bit8_g
   u_spare_cells.group27_nor0         nor2   ref_bit8_k
   u_spare_cells.group27_aoi0         aoi21  ref_bit8
   u_spare_cells.group27_nor1         nor2   ref_bit9_g
   u_spare_cells.group27_nand1        nand2  ref_bit9_k
   u_spare_cells.group27_oai0         oai21  ref_bit9
   u_spare_cells.group27_mux0         mux2   ref_reached
   u_spare_cells.group27_buf0         buf    ref_reached_buf
   u_spare_cells.group26_nand0        nand2  fb_bit5
   u_spare_cells.group26_nand1        nand2  fb_bit6_g
   u_spare_cells.group26_nor0         nor2   fb_bit6_k
   u_spare_cells.group26_aoi0         aoi21  fb_bit6
   u_spare_cells.group26_nor1         nor2   fb_bit7_or
   u_spare_cells.group26_oai0         oai21  fb_bit7_and
   u_spare_cells.group26_mux0         mux2   fb_bit7
   u_spare_cells.group26_buf0         buf    fb_count8_buf
   u_spare_cells.group26_inv0         inv    fb_count9_inv
   u_spare_cells.group26_inv1         inv    fb_count10_inv
   u_spare_cells.group22_nand0        nand2  fb_bit8_g
   u_spare_cells.group22_nor0         nor2   fb_bit8_k
   u_spare_cells.group22_aoi0         aoi21  fb_bit8
   u_spare_cells.group22_nor1         nor2   fb_bit9_g
   u_spare_cells.group22_nand1        nand2  fb_bit9_k
   u_spare_cells.group22_oai0         oai21  fb_bit9
   u_spare_cells.group22_mux0         mux2   fb_reached
   u_spare_cells.group22_buf0         buf    fb_reached_buf
   u_spare_cells.group25_buf0         buf    fb_reached_relay
   u_spare_cells.group37_buf0         buf    stream_buf
   u_spare_cells.group34_mux0         mux2   select
   u_spare_cells.group30_inv0         inv    reached_inv
   u_spare_cells.group30_flop0        flop   reached_register
   u_spare_cells.group30_buf0         buf    reached_buf
   u_spare_cells.group37_inv1         inv    reached_far_inv
   u_spare_cells.group37_inv0         inv    captured_inv
   u_spare_cells.group37_nand0        nand2  readable

Nets routed again by the stage, with their drawn lengths
(``build/helenium_dpd_taps3_rev4/reports/rev4_nets.rpt``)::

   net4185                                 954.0 um  6 pins
   u_capture.read_half                     927.9 um  9 pins
   eco4_fb_reached_n_far                   925.3 um  2 pins
   eco4_ref_reached_n_far                  736.0 um  2 pins
   eco4_reached_far                        604.0 um  2 pins
   net4181                                 592.2 um  6 pins
   eco4_fb_reached_n_relay                 485.9 um  2 pins
   _000683_                                453.9 um  9 pins
   eco4_reached_n_next                     436.2 um  2 pins
   eco4_read_stream_far                    414.9 um  2 pins
   u_capture.fb_count\[10\]                379.7 um  6 pins
   u_capture.ref_count\[10\]               370.7 um  4 pins
   u_capture.fb_count\[9\]                 353.5 um  6 pins
   eco4_ref_below7_n                       329.0 um  2 pins
   eco4_ref_count8                         323.7 um  3 pins
   eco4_ref_count9_n                       323.2 um  3 pins
   u_capture.fb_count\[5\]                 320.6 um  6 pins
   u_capture.fb_count\[7\]                 319.6 um  8 pins
   eco4_fb_count8                          312.7 um  3 pins
   u_capture.fb_count\[6\]                 312.6 um  7 pins
   u_capture.ref_address\[7\]              295.1 um  5 pins
   u_capture.fb_count\[8\]                 293.4 um  6 pins
   eco4_fb_count9_n                        284.3 um  3 pins
   eco4_fb_count10_n                       284.1 um  2 pins
   eco4_fb_below7_n                        272.3 um  2 pins
   eco4_index5_n                           260.6 um  3 pins
   u_capture.read_stream                   213.2 um  6 pins
   u_capture.ref_address\[5\]              189.8 um  5 pins
   u_capture.captured                      160.8 um  4 pins
   u_capture.ref_count\[8\]                130.4 um  6 pins
   eco4_readable                           113.2 um  2 pins
   u_capture.ref_count\[5\]                 98.0 um  6 pins
   u_capture.ref_count\[6\]                 96.7 um  7 pins
   u_capture.ref_count\[7\]                 94.2 um  8 pins
   u_capture.ref_count\[9\]                 72.0 um  7 pins
   spare_group34_sg13g2_tielo_2_net         21.2 um  8 pins
   _000475_                                 20.5 um  3 pins
   spare_group37_sg13g2_tielo_2_net         17.1 um  7 pins
   spare_group37_sg13g2_tielo_0_net         16.4 um  6 pins
   spare_group30_sg13g2_tielo_0_net         16.4 um  6 pins
   spare_group25_sg13g2_tielo_0_net         16.0 um  8 pins
   spare_group34_sg13g2_tielo_0_net         15.1 um  7 pins
   eco4_ref_g8_n                            13.3 um  2 pins
   eco4_fb_g8_n                             12.7 um  2 pins
   eco4_ref_below5_n                        12.3 um  2 pins
   eco4_fb_below5_n                         12.3 um  2 pins
   spare_group27_sg13g2_tielo_0_net         12.1 um  4 pins
   spare_group22_sg13g2_tielo_0_net         12.0 um  4 pins
   eco4_ref_below6                          10.1 um  3 pins
   eco4_fb_below6                           10.1 um  3 pins
   eco4_captured_n                           9.4 um  2 pins
   eco4_ref_below8                           9.2 um  2 pins
   eco4_fb_below8                            9.2 um  2 pins
   eco4_fb_reached_n                         8.9 um  2 pins
   eco4_ref_reached_n                        8.8 um  2 pins
   eco4_fb_k9_n                              8.3 um  2 pins
   _001330_                                  8.1 um  2 pins
   eco4_ref_or7_n                            7.7 um  2 pins
   eco4_fb_or7_n                             7.7 um  2 pins
   eco4_ref_k9_n                             7.0 um  2 pins
   eco4_ref_and7_n                           6.7 um  2 pins
   eco4_fb_below9_n                          6.7 um  2 pins
   eco4_fb_and7_n                            6.7 um  2 pins
   eco4_reached_n                            6.4 um  2 pins
   _001310_                                  6.3 um  2 pins
   _000692_                                  6.2 um  2 pins
   eco4_ref_k8                               6.1 um  2 pins
   eco4_ref_k6                               6.1 um  2 pins
   eco4_fb_k8                                6.1 um  2 pins
   eco4_ref_below9_n                         5.9 um  2 pins
   eco4_fb_k6                                5.8 um  2 pins
   eco4_reached_next                         4.4 um  2 pins
   eco4_ref_g6_n                             3.4 um  2 pins
   eco4_fb_g6_n                              3.4 um  2 pins
   eco4_ref_g9                               2.2 um  2 pins
   eco4_fb_g9                                2.2 um  2 pins

The sign-off counts 87 nets routed again (``nets_rerouted``). Comparing the
two DEFs net by net gives the rest: the ten tie nets of the used spares, now
with their tie cell alone, and one net (``_011518_``) that the router moved
to make room. The 47 old output nets of the used spares are left with no pin.

Verdict
-------

Excerpts of the sign-off command's output::

   PASS  electrical   19 of 19 items passed, 159 s
   PASS  slack        42 of 42 items passed, 162 s
   PASS  frozen       8 of 8 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  rtl          7 of 7 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 451 s
   PASS  drc          3 of 3 items passed, 1947 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 74 s
   SIGNOFF PASS helenium_dpd_taps3_rev4: 32 passed; not applicable: levels, record

The frozen check found no change of the ports, base layers, clock tree, pins,
pin order, outline and TopMetal1 grid against revision 3's final DEF. The
goals held cells added, removed, moved and resized at 0, and the locked ones
as for revision 3: revision byte 4, 54,337 synthesized cells (at most
55,485), 59.87 mW on the workload (at most 66.8), die area 3,302,450 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 4 (this run)
     - Revision 3 (run 24)
   * - setup slack, slow corner
     - +0.424 ns
     - +0.424 ns
   * - hold slack, fast corner, 60 ps
     - +0.100 ns
     - +0.099 ns
   * - worst data transition, slow corner
     - 0.535 ns
     - 0.535 ns
   * - workload power
     - 59.87 mW
     - 59.86 mW
   * - IR drop, VDD and VSS
     - 0.07% and 0.08%
     - 0.07% and 0.08%
   * - coverage, lines and branches, locked testbench alone
     - 99.6% and 99.0%
     - 99.6% and 99.0%
   * - mutants, locked testbench alone
     - 27 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The mutant draw of this run left three mutants to the extra testbenches:
survivor 13 (a capture SRAM's write enable, argued in the run table), mutant
24 (the clock of group 30's flop stuck at 0), which the capture testbench's
run feedback_absent catches, and mutant 25 (a bit of the engine's fifth-order
history), which the engine testbench's run fifth_order catches.

The new logic on the sign-off's parasitics
-----------------------------------------

``make rev4-paths CONFIG=helenium_dpd_taps3_rev4`` times the paths through the
used spare cells on the sign-off's parasitics, one session a mode and
corner::

   func slow_1p08V_125C: worst transition on the 71 nets of the used spare cells 0.525 ns (u_capture.fb_count\[10\] at u_spare_cells.group26_inv1/A), limit 0.6 ns
   func slow_1p08V_125C setup through the used spare cells: +2.138 ns, u_spare_cells.group30_flop0/Q to u_cdc_bridge.response_data[25]$_DFFE_PP_/D
   func slow_1p08V_125C setup into u_spare_cells.group30_flop0/D: +3.694 ns, u_capture.ref_address[6]$_DFF_PP0_/Q to u_spare_cells.group30_flop0/D
   func slow_1p08V_125C hold into u_spare_cells.group30_flop0/D: +1.478 ns, u_capture.read_stream$_DFFE_PP0P_/Q to u_spare_cells.group30_flop0/D
   func fast_1p32V_m40C hold through the used spare cells: +0.210 ns, u_spare_cells.group30_flop0/Q to u_passthrough.stage_east_data[29]$_DFF_PP0_/SCD
   func fast_1p32V_m40C hold into u_spare_cells.group30_flop0/D: +0.516 ns, u_capture.read_stream$_DFFE_PP0P_/Q to u_spare_cells.group30_flop0/D
   scan_shift fast_1p32V_m40C hold from the read-back flag: +0.174 ns, u_capture.captured$_DFFE_PP0P_/Q to u_adapt.u_mac.operand_a_i[6]$_DFF_PP0_/SCD

The first relay-less layout of this plan, made before the relay in group 25
was added, failed the electrical check on one net::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_spare_cells.group34_mux0/A1 0.6165 ns (at most 0.6)

That net now ends at group 25's buffer, and the two halves are 925 and 486 um
long. The flag's scan path keeps its hold buffer and reads +0.174 ns in
``scan_shift`` at the fast corner. The same path on revision 3's sign-off
parasitics (run 23, the same layout as run 24), timed by hand in one
OpenROAD session at the fast corner with the scan_shift constraints, reads
+0.146 ns. The flag lost the read-back gate's input but gained the input of
group 37's inverter, about 100 um away, so its Q is slower and the hold slack
grew by 28 ps.

Our own checks
--------------

The recipe ended with exit status 0 after 70 minutes 31 seconds. Every own
check passed and every failing case failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check, RTL and final netlist
     - pass, 400 core cycles after reset
   * - scan-shift simulation, final netlist
     - pass, 1,826 shift cycles through eight chains of 880 or 881 registers
   * - clock-tree slew, slow corner
     - 0.297 ns (limit 0.4)
   * - TopMetal2 spacing
     - pass, no shape
   * - utilization
     - 52.65%
   * - hold buffers
     - 1.22% of cell area (1,140 buffers)
   * - ``check-spare-cells`` with the plan
     - pass: 45 used (44 gates and the flop), the other 436 gates tied with open outputs, eight spare
       flops on ``core_clk`` and a chain, revision 4
   * - ``check-scan-drivers``
     - pass: 7,044 scan inputs, 5 lock-up latch inputs and 8 scan-outs keep
       revision 3's drivers
   * - ``check-operator-choices``
     - pass: all 92 of revision 3's choices among revision 4's 93
   * - ``rev4-plan``
     - the plan generated again from revision 3's database equals the
       committed one
   * - ``equiv-final``
     - EQUIVALENT (exit 0)
   * - ``check-views``, ``check-pin-order``
     - pass, 347 signal pins in release 1.0's edges and sequence
   * - locked testbench, twelve runs, both simulators; reset sweep
     - pass
   * - engine testbench, six runs, both simulators
     - pass
   * - capture testbench, 16 runs, both simulators, on the RTL, the
       synthesized netlist and the final netlist
     - pass (96 runs)
   * - failing cases
     - each failed as it must: the views (slow Liberty, moved pin, open and
       covered TopMetal1, hold uncertainty), the worst-path tables (no
       parasitics, a net cut), the pin order (two pins swapped), release
       1.0's reset sweep, the spare cells (flipped bit 2, a mux removed, no
       NETS, ``group23_mux0`` left off the plan), the scan drivers (one scan
       input moved), the operator choices (one of revision 3's changed), the
       engine testbench (fetch flag left set: six stop runs fail) and the
       capture testbench on revision 3 (stopped_capture and feedback_absent
       fail in both simulators on their messages)

Two steps ran by hand after the recipe, since the Makefile gained them while it
ran: ``make rev4-paths`` (above) and its failing case ``make rev4-paths-fails``,
which failed as it must without parasitics.

The layout picture with the rerouted nets is ``doc/images/layout_helenium_dpd_taps3_rev4.png``
(``make picture CONFIG=helenium_dpd_taps3_rev4``).

Earlier layouts on the development build
----------------------------------------

After the run, at commit 291425e, ``make gds eco THREADS=8`` and ``make gds
THREADS=8`` of ``helenium_dpd_rev2``, ``helenium_dpd_taps3`` and
``helenium_dpd_taps3_rev3`` redid release 1.0's base flow from synthesis, its
ECO rounds, revision 2's patch and rounds and the derivative's flow from
synthesis, since ``tools/tools.mk``, one of their synthesis inputs, had
changed. Revision 3's layout was up to date. The five final DEFs equal run
24's: ``7f397649acbfa869``, ``5958463ec856ba0f``, ``acf89e010c2bd417``,
``ab1fe0c366958270`` and ``56c11c4981bed2a8``. This is not the release's
check from a clean checkout, which is still to run.

Release bars, as a trial on the development build
-------------------------------------------------

After the run, ``signoff run signoff/helenium_dpd_taps3_rev4.toml --release
-j 12`` ran on the same development build and layout, with an output folder
of its own, as a trial of the release bars ahead of release 1.4's run. It took
12 minutes 24 seconds::

   PASS  mutants      2 of 2 items passed, 374 s
   PASS  drc          3 of 3 items passed, 618 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev4: 33 passed; not applicable: levels

At release the extra testbenches do not count, and the mutants check left
survivors 13, 24 and 25 of 30 (27 caught), within its bar. This is not the
release: that needs a clean checkout and the whole ``make signoff`` first.

After the run, commit cb80120 moved the reconnect steps that the stage and the
mapping script both wrote into one procedure of ``eco/rev4_apply.tcl``. The
stage run again at eight threads gave the same final DEF
(``036d428110432eba``), and ``make rev4-map REV4_VARIANT=upper_registered`` the
same figures (+2.51 ns setup through the new cells, worst transition 0.477 ns
at global route).
