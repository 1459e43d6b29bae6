Run 30: the two-tap part's half of make signoff from a clean checkout of commit ce70d2a
=========================================================================================

Run 29 left the two-tap part outside our utilization targets, and commit
ce70d2a merges its nearby tie cells (run 28, section Utilization of the
two-tap part). ``make signoff-part CONFIG=helenium_dpd_rev5 THREADS=7
SIGNOFF_JOBS=8`` then ran in a fresh clone of ce70d2a with an empty build
folder, beside the locked limits (``signoff lock``: LOCK PASS). This is the
two-tap part's half of ``make signoff``: its layout and views, the sign-off
command, our own checks, the testbenches and the failing cases. The last
half hour of run 29 ran beside it. It started at 10:14, and its sign-off
command ended at 10:59. The three-tap part's layout was built at ce70d2a on
the development build (``make gds CONFIG=helenium_dpd_taps3_rev5``) to
compare its final DEF with run 29's.

Results
-------

The two-tap part's final DEF is ``a712b166b506ec9b``, the same as the
development build's of the same commit (run 28). The three-tap part's,
built at ce70d2a on the development build, is ``8713fdb9498b4851``, run 29's. The commit changes
nothing that reaches the three-tap part's layout, so run 29's sign-off and
checks of that part stand for ce70d2a.

Excerpts of the sign-off command's output::

   PASS  slack        42 of 42 items passed, 456 s
   PASS  electrical   19 of 19 items passed, 454 s
   PASS  lvs          11 of 11 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_rev5: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (8067570)
     - Run 30 (ce70d2a)
   * - setup WNS, func, slow (sign-off)
     - +0.809 ns
     - +0.738 ns
   * - hold WNS, fast, 60 ps (sign-off)
     - +0.099 ns
     - +0.074 ns
   * - worst data transition (sign-off)
     - 0.540 ns
     - 0.560 ns
   * - workload power (sign-off)
     - 64.30 mW
     - 63.93 mW
   * - static IR drop, VDD and VSS (sign-off)
     - 0.10%, 0.09%
     - 0.08%, 0.07%
   * - cell area (sign-off)
     - 922,748 um2
     - 915,189 um2
   * - utilization, placed and final (our checks)
     - 52.1% (FAIL), 53.25% (FAIL)
     - 51.9%, 52.98%
   * - clock-tree slew (``make clock-slew``)
     - 0.293 ns
     - 0.260 ns
   * - hold buffers (``make hold-buffers``)
     - 0.74%
     - 0.71%
   * - coverage, locked testbench alone
     - 99.6% of lines, 98.9% of branches
     - the same
   * - mutants, locked testbench alone
     - 28 of 30 (survivors 15, 22), 20 of 20
     - the same

Our checks after the sign-off, as far as they had run when this record was
written (11:25, the make still running): the four-state reset check on the
RTL and on the final netlist, the scan-shift simulation (1,588 shift cycles,
8 chains, 6,094 registers), clock-tree slew, TopMetal2 spacing, utilization
(52.98%, PASS), hold buffers, the testbench's reset_fabric run on the final
netlist and the worst-path tables passed. The testbench (12 runs), the engine
testbench (9 runs) and the capture testbench (18 runs) passed in both
simulators on the RTL, and the capture testbench on the synthesized netlist
(18 runs, both simulators). Still running or not yet reached at that time:
the capture testbench on the final netlist, the final netlist's equivalence
proof, the views' read-back, the floorplan targets, the pin order, the
failing cases and the reset sweep. Those ran on this commit's RTL and flow
for the two-tap part only in run 29 (commit 8067570, with the tie cells
separate), where all passed but the floorplan targets, and the floorplan
targets pass on this commit's development build (placed utilization 51.9%).

Not run: a whole ``make signoff`` of ce70d2a with both parts in one run, and
``signoff run --release`` on either part.
