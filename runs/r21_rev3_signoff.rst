Run 21: revision 3 of the three-tap part at its RTL freeze, layout and sign-off
===============================================================================

``make signoff CONFIG=helenium_dpd_taps3_rev3 THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` ran on revision 3's frozen RTL (commit c02e3f1, the
coefficient set and update count back on the core clock) and the layout of the
same commit (final DEF ``56c11c4981bed2a8``, 67,972 placed cells, 53,236 of
them logic). The whole make took 52 minutes and ended without an error. The
sign-off took 36 minutes, DRC 31 of them, and wrote revision 3's first rows
into ``runs/signoff.csv``. The unit proofs ran under the settings of commit
26d37eb, which the make read when it reached them.

Verdict::

   PASS  rebuilt, lock, design, size, structure, placement, crossings, antenna,
         grid, equiv, parasitics, electrical, corners, slack, macros,
         constrained, clocks, exceptions, sdc, routing, lvs, rtl, drc
   OPEN  bench        0 of 12 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   OPEN  gatesim      0 of 24 items passed
   OPEN  goals        3 of 10 items passed
   OPEN  faults       0 of 1 items passed
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN helenium_dpd_taps3_rev3 (not signed off): 23 passed; open: bench,
   coverage, mutants, gatesim, power, ir, goals, faults

Every open check is a row of ``signoff/pending`` with one cause: the locked
testbench accepts ID revisions 1 and 2 only and stops each run on revision
3's ID (run 20). The goals on synthesized cells (54,377, at most 55,485) and
die area passed.

The stand-in (``make revision-metal``, revision bit 0 moved to its tie-low
cell by a metal-only change, checked by ``make check-revision-metal``) in
``signoff run signoff/helenium_dpd_taps3_rev3_id2.toml --only
bench,coverage,mutants,gatesim,power,ir``::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_taps=3 bench_revision=2 bench_passthrough_cycles=2
   bench_cycles_per_sample=2 bench_update_cycles=21560 power_mw=59.857

Coverage is 99.6% of lines and 99.0% of branches and the mutants check
caught 28 of 30 and 20 of 20, on the main testbench alone. Survivors 13 (a
capture SRAM's write enable, as in release 1.0) and 24 (bit 2 of a history
word of the engine stuck at 1) are left without a test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (run 13)
     - Revision 3
   * - synthesized cells without the SRAMs
     - 61,650
     - 54,377 (-11.8%)
   * - workload power
     - 74.31 mW
     - 59.86 mW on the stand-in (-19.4%)
   * - setup, func, slow corner
     - +0.982 ns
     - +0.424 ns
   * - hold at 60 ps, fast corner, both modes
     - +0.094 ns
     - +0.099 ns
   * - scan shift setup, slow corner
     - +17.86 ns
     - +19.09 ns
   * - worst data-net transition, slow corner
     - 0.551 ns
     - 0.535 ns
   * - clock-tree slew (``make clock-slew``)
     - 0.226 ns
     - 0.296 ns
   * - utilization (``make utilization``)
     - 52.47%
     - 52.65%
   * - hold buffers (``make hold-buffers``)
     - 0.87%
     - 1.22%
   * - static IR drop, worst rail
     - 0.09%
     - 0.079% on the stand-in
   * - die
     - 2,610 x 1,305 um
     - 2,570 x 1,285 um

The stand-in draws 2.2 mW more than run 20's, whose coefficient set (324
flops) and update count (32) had gates. ``scripts/power_breakdown.py`` on its
per-instance power puts the difference in ``u_adapt`` itself (3.29 mW
against 1.10), and the engine as a whole draws 14.20 mW against the
derivative's 25.80 (run 18):

.. list-table::
   :header-rows: 1

   * - Group
     - Derivative (run 18, mW)
     - Revision 3 (stand-in, mW)
   * - clock tree
     - 11.72
     - 8.89
   * - registers
     - 36.87
     - 26.54
   * - combinational
     - 21.83
     - 20.53
   * - SRAMs
     - 3.89
     - 3.89
   * - total
     - 74.31
     - 59.86

The worst setup path is now one path from the bus's held write data into ``u_regs.fb_gain``
(+0.424 ns). The next four worst end in the same register file at +0.77 to
+0.82 ns (``make worst-paths``). Hold stays at the SRAM pins and the scan
inputs (+0.099 to +0.108 ns).

Own checks
----------

Every check of our own passed on the final layout: the four-state reset check
on the RTL and the final netlist, the scan-shift simulation through all eight
chains (880 or 881 flops, 1,826 shift cycles, 7,044 registers), clock-tree
slew at every corner and mode (worst 0.296 ns), TopMetal2 (no shape) and
TM2.bR, utilization, hold buffers, the spare cells and revision field (3 on
revision 3, 2 on the stand-in), the metal-change proof, the views' read-back,
the floorplan targets, the pin order against release 1.0's and the reset
sweep on the testbench with the field at 2. ``make test-revision-2`` passed
24 of 24 runs and ``make test-engine`` 8 of 8. The equivalence checker proved
the final netlist equal to revision 3's RTL, and ``make equiv-units`` proved
all ten changed units against revision 2: eight register by register (the
engine with the rebuild's decode as in revision 2, 11 s), the capture from
every power-up and the rebuild from the reset. Every failing case failed.

A clean clone of commit 50fd426, built with ``make gds`` at eight threads,
gave all five configurations' final DEFs byte for byte: release 1.0's base
and ECO revisions (``7f397649acbfa869``, ``5958463ec856ba0f``), revision 2 of
the two-tap part (``acf89e010c2bd417``), the derivative
(``ab1fe0c366958270``) and revision 3 (``56c11c4981bed2a8``, this run's).

Release bars
------------

``signoff run signoff/helenium_dpd_taps3_rev3.toml --release -j 12`` on the
same layout (commit 06c7a7c) took 13 minutes, since a release leaves the
kit's extra DRC rules out::

   SIGNOFF FAIL helenium_dpd_taps3_rev3 (not signed off): 24 passed; failed:
   bench, coverage, mutants, gatesim, power, ir, goals, faults; not applicable:
   frozen, levels

A release counts no pending row, so the eight checks that the locked
testbench's ID check stops fail here, with the same messages. Every other
check passed, the record check too (14 of 14 figures within 2% of this run's
rows in ``runs/signoff.csv``).
