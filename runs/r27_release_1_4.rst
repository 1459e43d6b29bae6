Run 27: release 1.4's make signoff of all six configurations from a clean checkout
====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran once in a fresh clone of
commit b3823e8 with an empty build folder, beside the locked limits, so the
lock comparison ran (``signoff lock``: LOCK PASS before the start). It took
4 hours 1 minute 12 seconds (14,472 s) of wall-clock time and ended with exit
status 0: no make step failed. No other build, test or sign-off ran on the
machine meanwhile. It built
release 1.0's base revision from synthesis to the GDS and its ECO revision,
then revision 2 of the two-tap part (its reference synthesis, the patch, the
ECO rounds and the finish) beside the derivative, as ``make signoff`` now
arranges them, then revision 3 of the three-tap part with its metal-only
change of the revision field and revision 4 with its metal-only change of the
capture read-back (``eco/rev4_capture_metal.tcl``), with the views of each,
and ran the sign-off command, our own checks and the failing cases on each
configuration. The layouts repeat at eight threads; the sign-off ran with 12
jobs.

Time line (end of each configuration's sign-off run, from its report):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off report written
   * - ``helenium_dpd``
     - 19:14, 30 minutes after the start
   * - ``helenium_dpd-eco``
     - 19:47
   * - ``helenium_dpd-rev2`` (beside the derivative)
     - 20:29; its make ended at 20:42
   * - ``helenium_dpd_taps3``
     - 20:37
   * - ``helenium_dpd_taps3_rev3``
     - 21:22
   * - ``helenium_dpd_taps3_rev4``
     - 22:11; the make ended at 22:45

Running revision 2 beside the derivative kept six configurations to about
16 minutes more than run 24's five (3 hours 45 minutes), within the five
hours asked for.

Final DEFs (first 16 digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Equal to
   * - ``helenium_dpd`` (release 1.0, base)
     - ``7f397649acbfa869``
     - runs 09, 13, 17, 21, 22 and 24
   * - ``helenium_dpd-eco`` (release 1.0, ECO)
     - ``5958463ec856ba0f``
     - runs 09, 13, 17, 21, 22 and 24
   * - ``helenium_dpd-rev2`` (release 1.2)
     - ``acf89e010c2bd417``
     - runs 15, 16, 17, 21, 22 and 24
   * - ``helenium_dpd_taps3`` (release 1.1)
     - ``ab1fe0c366958270``
     - runs 12, 13, 17, 21, 22 and 24
   * - ``helenium_dpd_taps3_rev3`` (release 1.3)
     - ``56c11c4981bed2a8``
     - runs 21 to 24
   * - ``helenium_dpd_taps3_rev4`` (release 1.4)
     - ``036d428110432eba``
     - run 26 and the two rebuilds after it

Verdicts
--------

Excerpts of the sign-off command's output in this run::

   PASS  drc          3 of 3 items passed, 1613 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS helenium_dpd: 32 passed; not applicable: frozen, levels

   PASS  frozen       8 of 8 items passed, 262 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS helenium_dpd-eco: 33 passed; not applicable: levels

   PASS  drc          3 of 3 items passed, 2122 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3: 32 passed; not applicable: frozen, levels

   PASS  frozen       7 of 7 items passed, 252 s
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS helenium_dpd-rev2: 33 passed; not applicable: levels

   PASS  drc          3 of 3 items passed, 1804 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev3: 32 passed; not applicable: frozen, levels

   PASS  equiv        6 of 6 items passed, 133 s
   PASS  frozen       8 of 8 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 242 s
         note: lines: 99.6% by the design's own bench alone, which is what binds at a release
         note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 490 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 13 (all): rtl/dpd_sram_512x32.sv:15: u_capture.u_fb0.write stuck at 0 in '~write', in the logic of u_capture.u_fb0.read_data
   PASS  rtl          7 of 7 items passed, 691 s
   PASS  drc          3 of 3 items passed, 1984 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 58 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev4: 33 passed; not applicable: levels

All six configurations are signed off. Revision 4 counts 33 passed here
against 32 in run 26, where the record check was not applicable because that
run wrote revision 4's row (``--record``); here it compared the row. Revision 4's figures from this run equal run 26's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 4 (run 27)
     - Locked limit or goal
   * - setup slack, hold slack (60 ps)
     - +0.424 ns (slow), +0.0996 ns (fast)
     - 0, 0
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
     - at most 0 each
   * - ``nets_rerouted``
     - 87 (the stage's 76, ten tie nets, one net moved by the router)
     -
   * - ``synth_cells``
     - 54,337
     - at most 55,485
   * - ``die_area_um2``
     - 3,302,450
     - at most 3,302,450
   * - ``power_mw`` (workload)
     - 59.87
     - at most 66.8
   * - ``bench_revision``, ``bench_taps``, ``bench_update_cycles``
     - 4, 3, 21,560
     - 4, 3, under 32,000
   * - static IR drop (worst supply)
     - 0.079% (0.95 mV)
     - 2%
   * - clock slew at the registers (typical corner)
     - 81.7 ps
     - 150 ps
   * - coverage by the locked testbench alone
     - 99.6% of lines, 99.0% of branches
     - the sign-off's bars
   * - mutants by the locked testbench alone
     - 27 of 30 (90.0%), control 20 of 20
     - the sign-off's bars
   * - mutants with the extra testbenches
     - 29 of 30 (96.7%): 24 caught by the capture testbench, 25 by the
       engine testbench, survivor 13
     -
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     -

Our own checks
--------------

Every own check passed on each configuration and every failing case failed,
as the make's exit status 0 says and its log shows: the four-state reset
check on the RTL and final netlist, the scan-shift simulation, clock-tree
slew, utilization, hold buffers, TopMetal2 and TM2.bR on all six layouts; the
frozen check and the ECO limits of the ECO revision and of revision 2; the
equivalence of the ECO revision's, revision 2's, the derivative's, revision
3's and revision 4's final netlists (five times EQUIVALENT); the proofs of
revision 3's changed units against revision 2 and its failing case; the
views' read-back of every configuration; the LEF of the ECO revision and of
revision 2 against their starts; the pin order of revision 2, the derivative
and revisions 3 and 4 against release 1.0's; the spare cells and revision
field of revisions 3 and 4 (``make check-spare-cells``, revision 4 with
``--used`` against the committed plan); the scan drivers of revision 4
against revision 3 (``make check-scan-drivers``, 7,044 scan inputs and 8
scan-out ports); the operator choices of revision 4's reference synthesis
against revision 3's (92 in revision 3, 93 in revision 4, each built alike);
the committed plan against the one the generator writes (``make rev4-plan``);
the testbenches of release 1.0, revision 2, the derivative, revision 3
(also with its revision field at 2, ``make test-revision-2``) and revision 4,
in both simulators; the engine testbench on revisions 3 and 4 and its planted
fault; the capture testbench's sixteen runs on
revision 4's RTL, synthesized and final netlists in both simulators, and its
failing case on revision 3; and the reset sweeps.

Revision 4's paths through the new logic (``make rev4-paths``)::

   func slow_1p08V_125C: worst transition on the 71 nets of the used spare cells 0.525 ns (u_capture.fb_count\[10\] at u_spare_cells.group26_inv1/A), limit 0.6 ns
   func slow_1p08V_125C hold through the used spare cells: +0.659 ns, u_spare_cells.group30_flop0/Q to u_passthrough.stage_east_data[29]$_DFF_PP0_/SCD
   func fast_1p32V_m40C hold through the used spare cells: +0.210 ns, u_spare_cells.group30_flop0/Q to u_passthrough.stage_east_data[29]$_DFF_PP0_/SCD
   func fast_1p32V_m40C hold into u_spare_cells.group30_flop0/D: +0.516 ns, u_capture.read_stream$_DFFE_PP0P_/Q to u_spare_cells.group30_flop0/D
   scan_shift fast_1p32V_m40C hold from the read-back flag: +0.174 ns, u_capture.captured$_DFFE_PP0P_/Q to u_adapt.u_mac.operand_a_i[6]$_DFF_PP0_/SCD

Release bars on revision 4
--------------------------

``signoff run signoff/helenium_dpd_taps3_rev4.toml --release -j 12 --out
build/so_release_rev4`` then ran in the same clone in 769 seconds, with exit
status 0, and gave::

   PASS  bench        16 of 16 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  frozen       8 of 8 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 410 s
         note: survivor 13 (all): rtl/dpd_sram_512x32.sv:15: u_capture.u_fb0.write stuck at 0 in '~write', in the logic of u_capture.u_fb0.read_data
         note: survivor 24 (all): build/helenium_dpd_taps3_rev4/rtl/dpd_spare_cells.sv:91: u_precorrector.g_tap[0].u_tap.g_table.u_table0.clk stuck at 0 at pin CLK of u_spare_cells.group30_flop0
         note: survivor 25 (all): rtl/rev3/dpd_adapt.sv:568: u_adapt.hist_q[146] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 16)
   PASS  lvs          11 of 11 items passed, 642 s
   PASS  drc          3 of 3 items passed, 650 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 52 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev4: 33 passed; not applicable: levels

At the release the extra testbenches do not count, so the mutants check left
survivors 13, 24 and 25 and passed on the locked testbench's 27 of 30, and
coverage passed on that testbench alone. Mutant 24 (group 30's flop without
its clock) is caught by the capture testbench's ``+test=feedback_absent``
and mutant 25 by the engine testbench's ``+test=fifth_order``, as the make
run's mutants table (``mutants/mutants.csv`` of its sign-off folder) shows. The kit's extra DRC rules, left out at the release, ran and
passed in the make run above; density was not checked in either run, as the
sign-off notes say. Release 1.4 is commit b3823e8.

ECO limits, tried again
-----------------------

The pending row ``eco_limits`` (reason ``tool:``) was tried again before the
run with sign-off 1.6d, by ``signoff validate`` on a scratch configuration
that includes the ECO revision's: a second ``max_slew_ns`` of 0.6 ns is
refused (``timing.max_slew_ns is already set, to another value, by an
included file``), and a ``core_clk`` entry with 60 ps of hold uncertainty is
accepted by validation, as in run 23. The row stays; ``make eco-limits``
still stands in for it, and passed in this run.

Not run
-------

Run 27 did not rerun CI, whose last measured time is in the run table, and
did not rerun the mapping of run 25.
