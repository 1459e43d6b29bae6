Run 31: release 1.5's make signoff of both revision 5 parts from a clean checkout of commit 098ee3f
=====================================================================================================

``make signoff THREADS=7 SIGNOFF_JOBS=7`` ran once in a fresh clone of
commit 098ee3f with an empty build folder, beside the locked limits
(``signoff lock``: LOCK PASS before the start). Commit 098ee3f changes only
documents after ce70d2a, the candidate of runs 29 and 30, so it builds the
same layouts. The make started at 12:21 and ended at 14:20, 1 hour 58
minutes 21 seconds (7,101 s) of wall-clock time, with exit status 0: no make
step failed on either part. It built both parts side by side from synthesis
to the GDS with their views, and ran the sign-off command, our own checks,
the testbenches and every failing case on each. A testbench job of 3
threads ran beside it. Both final DEFs equal the development build's and
the earlier runs' of the same flow.

.. list-table::
   :header-rows: 1

   * - Part
     - Final DEF
     - Equal to
   * - ``helenium_dpd_rev5`` (two taps)
     - ``a712b166b506ec9b``
     - run 30, commit ce70d2a
   * - ``helenium_dpd_taps3_rev5`` (three taps)
     - ``8713fdb9498b4851``
     - runs 28 and 29, and the development build of ce70d2a

Verdicts
--------

Excerpts of the sign-off command's output in the make::

   PASS  slack        42 of 42 items passed, 598 s
   PASS  bench        16 of 16 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 1708 s
         note: survivor 15 (all): rtl/dpd_sram_512x32.sv:15: u_capture.u_fb0.write stuck at 0 in '~write', in the logic of u_capture.u_fb0.read_data
         note: survivor 22 (all): rtl/helenium_dpd.sv:183: scan_en stuck at 0 in 'scan_en | test_mode', in the logic of u_adapt.u_clock_gate.test_enable
   PASS  drc          3 of 3 items passed, 2037 s
         note: density was not checked
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_rev5: 32 passed; not applicable: frozen, levels

   PASS  slack        42 of 42 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 1644 s
         note: survivor 13 (all): rtl/dpd_sram_512x32.sv:15: u_capture.u_fb0.write stuck at 0 in '~write', in the logic of u_capture.u_fb0.read_data
   PASS  drc          3 of 3 items passed, 2379 s
         note: density was not checked
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev5: 32 passed; not applicable: frozen, levels

The record check compared each part's main figures with the committed rows
of ``runs/signoff.csv``, and all agree.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Two taps
     - Three taps
   * - setup WNS, func, slow
     - +0.738 ns
     - +0.882 ns
   * - hold WNS, fast, 60 ps
     - +0.074 ns
     - +0.092 ns
   * - scan shift setup, slow
     - +19.25 ns
     - +19.03 ns
   * - workload power
     - 63.93 mW
     - 59.87 mW (goal at most 66.8)
   * - synthesized cells
     - 54,617
     - 54,938 (goal at most 55,485)
   * - static IR drop, VDD and VSS
     - 0.08%, 0.07%
     - 0.07%, 0.08%
   * - cell area
     - 915,189 um2
     - 1,026,825 um2

Our own checks
--------------

On each part the recipe ran our checks after the sign-off, the testbench
(12 runs), the engine testbench (9 runs) and the capture testbench
(18 runs) in both simulators on the RTL, the capture testbench on the
synthesized and final netlists, the final netlist's equivalence proof, the
views' read-back, the floorplan targets, the pin order, the reset sweep and
every failing case. Each part's log holds 151 passing lines of testbench
runs and none failing, and every failing case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Two taps
     - Three taps
   * - utilization (``make utilization``), final
     - 52.98% against 52 +- 1
     - 52.82%
   * - placed utilization (``make check-floorplan``)
     - 51.9% against 42 to 52%, 10 of 10 targets
     - 51.3%, 10 of 10 targets
   * - clock-tree slew, slow (``make clock-slew``)
     - 0.260 ns
     - 0.282 ns
   * - hold buffers (``make hold-buffers``)
     - 0.71% (6,532 um2)
     - 1.65% (16,992 um2)
   * - scan-shift simulation
     - 1,588 shift cycles, 8 chains, 6,094 registers
     - 1,834 shift cycles, 8 chains, 7,074 registers
   * - final netlist against the RTL (``make equiv-final``)
     - equivalent
     - equivalent
   * - pin order against release 1.0's
     - 347 signal pins, same edges and sequence
     - the same
   * - four-state reset check, TopMetal2, views' read-back, reset sweep
     - passed
     - passed, and the spare cells and revision field

Release bars
------------

``signoff run signoff/helenium_dpd_rev5.toml --release -j 12 --out
build/so_release_helenium_dpd_rev5`` and then the same on the three-tap
part's configuration ran in the same clone after the make, one at a time.
They took 695 s and 745 s and ended with exit status 0::

   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 337 s
         note: survivor 15 (all): rtl/dpd_sram_512x32.sv:15: u_capture.u_fb0.write stuck at 0 in '~write', in the logic of u_capture.u_fb0.read_data
         note: survivor 22 (all): rtl/helenium_dpd.sv:183: scan_en stuck at 0 in 'scan_en | test_mode', in the logic of u_adapt.u_clock_gate.test_enable
   PASS  drc          3 of 3 items passed, 529 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  faults       1 of 1 items passed, 57 s
   SIGNOFF PASS helenium_dpd_rev5: 32 passed; not applicable: frozen, levels

   PASS  mutants      2 of 2 items passed, 454 s
         note: survivor 13 (all): rtl/dpd_sram_512x32.sv:15: u_capture.u_fb0.write stuck at 0 in '~write', in the logic of u_capture.u_fb0.read_data
         note: survivor 24 (all): rtl/rev3/dpd_adapt.sv:568: u_adapt.hist_q[146] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 16)
   PASS  faults       1 of 1 items passed, 62 s
   SIGNOFF PASS helenium_dpd_taps3_rev5: 32 passed; not applicable: frozen, levels

At the release the extra testbenches do not count. The mutants check then
caught 28 of 30 on each part with the locked testbench alone, and coverage
was 99.6% of lines and 98.9% (two taps) and 99.0% (three taps) of branches,
as in the make. Three-tap survivor 24 is caught in the make run, where the
engine testbench's fifth_order run counts (29 of 30). The kit's extra DRC
rules, left out at the release, ran and passed in the make. Release 1.5 is
commit 098ee3f.

Not checked
-----------

The sign-off DRC run does not check density, and no fill is drawn. The
kit's SRAMs are black boxes to DRC and LVS.
