Run 20: revision 3 of the three-tap part, layout and sign-off
=============================================================

``make signoff CONFIG=helenium_dpd_taps3_rev3 THREADS=8 SIGNOFF_JOBS=7`` ran
on the layout of commit c346365 (final DEF ``1f7432074fc61085``, 66,989 placed
cells, 52,470 of them logic), which is not revision 3's frozen RTL. The layout took under three minutes at eight
threads, and the sign-off 33 minutes, DRC 29 of them. It ran the sign-off on
revision 3, then the partial run on the stand-in that reads revision 2, our
own checks, the testbenches, the proofs and every failing case.

Revision 3 itself
-----------------

Verdict::

   PASS  lock, design, size, structure, placement, crossings, grid, antenna,
         equiv, macros, parasitics, electrical, corners, slack, routing,
         exceptions, constrained, clocks, sdc, lvs, rtl, drc, rebuilt
   FAIL  bench        0 of 12 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   FAIL  gatesim      0 of 24 items passed
   ERROR goals        3 of 10 items passed
   FAIL  faults       0 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL helenium_dpd_taps3_rev3 (not signed off): 23 passed; failed: bench,
   coverage, mutants, gatesim, power, ir, goals, faults, record

Every failure but the record has one cause. The testbench accepts ID
revisions 1 and 2 only (its model package's last revision is 2), and each run
stops at its ID check on revision 3 (``BENCH FAIL at 4362 ns: ID 48440303``).
The bench and gatesim runs fail there, coverage, mutants, power and IR have no
passing run to work on, the fault cannot turn a failing run into a failing
one, and the goals that the workload run measures have no figure. The goals
on synthesized cells (53,499, at most 55,485) and on die area (3,302,450 um2
against both the locked 3,406,050 and revision 3's own) passed. The
testbench is locked, so these stand as rows in ``signoff/pending``. The
record check failed because ``runs/signoff.csv`` had no rows for revision 3
yet.

The stand-in
------------

``make revision-metal`` moves revision bit 0 from its tie-high to its
tie-low cell on revision 3's routed database (one net, 8.4 um routed again, no
router marker), and ``make check-revision-metal`` showed the same cells in
the same places and all other nets' wires unchanged, in the DEF and in both
netlists. ``signoff run signoff/helenium_dpd_taps3_rev3_id2.toml --only
bench,coverage,mutants,gatesim,power,ir`` on it::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_taps=3 bench_revision=2 bench_passthrough_cycles=2
   bench_cycles_per_sample=2 bench_update_cycles=21560 power_mw=57.675

The stand-in's configuration has no engine testbench, so coverage (99.6% of
lines, 99.0% of branches) and mutants (28 of 30 and 20 of 20) count the
main testbench alone, as at a release. Survivor 13 is the capture SRAM write
enable that release 1.0 also leaves, and 24 is bit 2 of a history word of the
engine stuck at 1 behind its new gate, which no run catches yet. A separate
``--only faults`` run on the stand-in showed the register-latency fault,
patched into revision 3's register file, failing the bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (run 13)
     - Revision 3
   * - synthesized cells without the SRAMs
     - 61,650
     - 53,499 (-13.2%)
   * - workload power
     - 74.31 mW
     - 57.68 mW on the stand-in (-22.4%)
   * - setup, func, slow corner
     - +0.982 ns
     - +0.792 ns
   * - hold at 60 ps, fast corner, both modes
     - +0.094 ns
     - +0.094 ns
   * - scan shift setup, slow corner
     - +17.86 ns
     - +19.23 ns
   * - worst data-net transition, slow corner
     - 0.551 ns
     - 0.550 ns (a spare flop's scan enable)
   * - clock-tree slew (``make clock-slew``)
     - 0.226 ns
     - 0.229 ns
   * - clock skew (sign-off)
     -
     - 0.269 ns
   * - utilization (``make utilization``)
     - 52.47%
     - 52.48%
   * - hold buffers (``make hold-buffers``)
     - 0.87%
     - 1.36%
   * - static IR drop, worst rail
     - 0.09%
     - 0.075% on the stand-in
   * - die
     - 2,610 x 1,305 um
     - 2,570 x 1,285 um

Power by group and unit
-----------------------

``scripts/power_breakdown.py`` on the stand-in's per-instance power, beside
run 18's split of the derivative (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Derivative
     - Revision 3
     - Clock tree
     - Registers
   * - engine (u_adapt with MAC, basis, rebuild, divider)
     - 25.80
     - 12.28
     - 5.66 to 2.19
     - 15.85 to 6.22
   * - precorrector without its gain taps
     - 5.29
     - 4.22
     - 0.71 to 0.66
     - 2.66 to 2.21
   * - gain taps (with their SRAMs)
     - 16.34
     - 16.60
     - 1.49 to 1.73
     - 5.02 to 5.23
   * - interpolators and NCO mixers
     - 16.74
     - 14.77
     - 1.76 to 1.63
     - 7.52 to 6.22
   * - channel delays and capture
     - 4.69
     - 3.87
     - 1.22 to 1.04
     - 3.00 to 2.33
   * - register file, bridge, slave, rest
     - 5.45
     - 5.95
     - 0.88 to 1.12
     - 2.80 to 2.86
   * - total
     - 74.31
     - 57.67
     - 11.72 to 8.38
     - 36.87 to 25.07

The engine's gates give 13.5 mW of the 16.6 mW saved, above all in the MAC
ring and the history, whose flops took a clock edge in every cycle of the fit
and now take one in under half of them. The combinational power fell from 21.83 to 20.33 mW and
the SRAMs stayed at 3.89 mW. The gain taps, whose pipelines load on every
clock, did not change.

Worst paths
-----------

``make worst-paths`` gives the five worst setup and hold paths on the
sign-off's parasitics. Setup now ends in the engine's coefficient set, on
update paths from the term counters, where the derivative's ended in the
products of a gain tap and of the MAC. Hold stays at the SRAM pins and the scan inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Derivative endpoint
     - Slack (ns)
     - Revision 3 endpoint
     - Slack (ns)
   * - Setup, func, slow
     - ``g_tap[0].u_tap.product_qq[29]``
     - +0.9819
     - ``u_adapt.coef_i[5][14]``
     - +0.7923
   * - Setup, func, slow
     - ``u_adapt.u_mac.product_qq[31]``
     - +0.9822
     - ``u_adapt.coef_i[8][14]``
     - +0.8094
   * - Setup, func, slow
     - ``g_tap[0].u_tap.product_qq[30]``
     - +0.9851
     - ``u_adapt.coef_i[7][14]``
     - +0.8110
   * - Setup, func, slow
     - ``u_adapt.u_mac.product_iq[32]``
     - +0.9892
     - ``u_adapt.coef_q[2][16]``
     - +0.8293
   * - Setup, func, slow
     - ``u_adapt.u_mac.product_iq[31]``
     - +1.0048
     - ``u_adapt.coef_q[7][12]``
     - +0.8451
   * - Hold, func, fast
     - ``u_chan0_delay.u_sram.u_macro/A_DIN[11]``
     - +0.0943
     - ``g_tap[1].u_tap ... u_table1.u_macro/A_ADDR[5]``
     - +0.0935
   * - Hold, func, fast
     - ``g_tap[2].u_tap ... u_table2.u_macro/A_DIN``
     - +0.0969
     - ``u_chan1_delay.out_i[9]/SCD``
     - +0.0983
   * - Hold, func, fast
     - ``u_capture.u_fb0.u_macro/A_ADDR[0]``
     - +0.0983
     - ``u_capture.u_fb0.u_macro/A_ADDR[2]``
     - +0.0994
   * - Hold, func, fast
     - ``u_chan1_delay.u_sram.u_macro/A_DIN[11]``
     - +0.0990
     - ``g_tap[2].u_tap ... u_table2.u_macro/A_DIN``
     - +0.1047
   * - Hold, func, fast
     - ``u_capture.u_fb0.u_macro/A_ADDR[7]``
     - +0.0992
     - ``u_capture.fb_count[4]/SCD``
     - +0.1051

Own checks
----------

The four-state reset check passed on the RTL and on the final netlist, the
scan-shift simulation through all eight chains (880 or 881 flops each, 1,826
shift cycles, 7,044 registers), clock-tree slew at every corner and mode,
TopMetal2 (no shape) and TM2.bR, utilization, hold buffers, the spare cells
and revision field (the field decodes 3, the stand-in's 2), the metal-change
proof, the pin order against release 1.0's, the views' read-back and the
floorplan targets. ``make test-revision-2`` passed 24 of 24 runs and ``make
test-engine`` 8 of 8. The equivalence checker's proof of the final netlist
against revision 3's RTL is complete (EQUIVALENT). Every failing case failed.

One own check failed, so ``make signoff`` ended with an error.
``make equiv-units`` proved nine units against revision 2, but
``dpd_adapt`` stayed undecided (exit 2): from every power-up after 407
seconds, and in a trial from the reset after 649 seconds, with the note that
no relation between the registers was found. Its coefficient and update-count
gates also opened during the reset, which the checker does not take as an
enable. Revision 3 therefore keeps those registers on the core clock (run
19), and run 21 repeats this run on that RTL. The figures above are this
layout's and stand only as the record of this run.
