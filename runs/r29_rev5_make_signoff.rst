Run 29: make signoff of both revision 5 parts from a clean checkout of commit 8067570
=====================================================================================

``make signoff THREADS=7 SIGNOFF_JOBS=7`` ran once in a fresh clone of commit
8067570 with an empty build folder, beside the locked limits (``signoff
lock``: LOCK PASS before the start), as the candidate of release 1.5. It took
2 hours 15 minutes 44 seconds (8,144 s) of wall-clock time and ended with
exit status 2, from the two-tap part's two failed own checks below. The
three-tap part's make ended with status 0. It built both parts side by side
from synthesis to the GDS with their views, and ran the sign-off command, our
own checks, the testbenches and the failing cases on each. A run of
``.ci/run`` in a fresh clone of the same commit with an empty HOME ran beside
it (section CI time of the run table), and the development build's last own
checks ran beside its first half hour. The layouts repeat exactly: both final
DEFs equal run 28's.

.. list-table::
   :header-rows: 1

   * - Part
     - Final DEF
     - Equal to
   * - ``helenium_dpd_rev5`` (two taps)
     - ``990ade9e40e5602b``
     - run 28, commit 118e46a
   * - ``helenium_dpd_taps3_rev5`` (three taps)
     - ``8713fdb9498b4851``
     - run 28, commits 73d846a and 118e46a

Verdicts
--------

Excerpts of the sign-off command's output in this run::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_rev5: 32 passed; not applicable: frozen, levels
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev5: 32 passed; not applicable: frozen, levels

The record check compared each part's main figures with the rows that run
28's ``--record`` wrote, and all agree.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Two taps
     - Three taps
   * - setup WNS, func, slow
     - +0.809 ns
     - +0.882 ns
   * - hold WNS, fast, 60 ps
     - +0.099 ns
     - +0.092 ns
   * - scan shift setup, slow
     - +19.18 ns
     - +19.03 ns
   * - worst data transition
     - 0.540 ns
     - 0.554 ns
   * - workload power
     - 64.30 mW
     - 59.87 mW (goal at most 66.8)
   * - synthesized cells
     - 54,617
     - 54,938 (goal at most 55,485)
   * - static IR drop, VDD and VSS
     - 0.10%, 0.09%
     - 0.07%, 0.08%
   * - coverage, lines and branches, locked testbench alone
     - 99.6%, 98.9%
     - 99.6%, 99.0%
   * - mutants, locked testbench alone
     - 28 of 30 (survivors 15 and 22), 20 of 20
     - 28 of 30 (survivors 13 and 24), 20 of 20
   * - mutants with the extra testbenches
     - 28 of 30
     - 29 of 30 (24 caught by the engine testbench's fifth_order)

Our own checks
--------------

On each part the recipe ran our own checks after the sign-off (the
four-state reset check on the RTL and the final netlist, the scan-shift
simulation, clock-tree slew, TopMetal2 spacing, utilization, hold buffers,
the testbench's reset_fabric run on the final netlist, and on the three-tap
part the spare cells and revision field), the worst-path tables, the
testbench (12 runs), the engine testbench (9 runs) and the capture testbench
(18 runs) in both simulators, the capture testbench on the synthesized and
final netlists, the final netlist's equivalence, the views' read-back, the
floorplan targets, the pin order, the reset sweep, and every failing case.
All 150 testbench runs of each part passed in both simulators, and every
failing case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Two taps
     - Three taps
   * - utilization (``make utilization``)
     - FAIL, 53.25% against 52 +- 1
     - 52.82%
   * - placed utilization (``make check-floorplan``)
     - FAIL, 52.1% against 42 to 52%
     - 51.3%
   * - clock-tree slew (``make clock-slew``)
     - 0.293 ns
     - 0.282 ns
   * - hold buffers (``make hold-buffers``)
     - 0.74%
     - 1.65%
   * - every other own check
     - passed
     - passed

Commit ce70d2a mends the two failures (run 28, run 30).

Release bars
------------

``signoff run --release`` was started on the two-tap part in the same clone
and stopped after its timing checks, once the two-tap part's own checks had
failed, so no release bars ran on either part at this commit.

Not checked
-----------

The sign-off DRC run does not check density, and no fill is drawn. The
kit's SRAMs are black boxes to DRC and LVS.
