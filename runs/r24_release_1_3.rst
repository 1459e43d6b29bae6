Run 24: release 1.3's make signoff of all five configurations from a clean checkout
=====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran once in a fresh clone of
commit 12595ea with an empty build folder, beside the locked limits, so the
lock comparison ran. It took 3 hours 44 minutes 45 seconds (13,485 s) of
wall-clock time and ended with exit status 0: no make step failed. It built
release 1.0's base revision from synthesis to the GDS, its ECO revision,
revision 2 of the two-tap part (its reference synthesis, the patch, the ECO
rounds and the finish), the derivative and revision 3 of the three-tap part
with its metal-only change of the revision field (``make revision-metal``),
with the views of each, and ran the sign-off command, our own checks and the
failing cases on each configuration. The layouts repeat at eight threads; the
sign-off ran with 12 jobs. CI ran beside it for its first 11 minutes (run
table, section CI time).

Final DEFs (first 16 digits of SHA-256), each equal to run 22's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Equal to
   * - ``helenium_dpd`` (release 1.0, base)
     - ``7f397649acbfa869``
     - runs 09, 13, 17, 21 and 22
   * - ``helenium_dpd-eco`` (release 1.0, ECO)
     - ``5958463ec856ba0f``
     - runs 09, 13, 17, 21 and 22
   * - ``helenium_dpd-rev2`` (release 1.2)
     - ``acf89e010c2bd417``
     - runs 15, 16, 17, 21 and 22
   * - ``helenium_dpd_taps3`` (release 1.1)
     - ``ab1fe0c366958270``
     - runs 12, 13, 17, 21 and 22
   * - ``helenium_dpd_taps3_rev3`` (release 1.3)
     - ``56c11c4981bed2a8``
     - runs 21, 22 and 23

The metal-only change of the revision field gave ``a33fe9ca6596cb9c``, as in
run 22. It is no longer signed off.

Verdicts
--------

Excerpts of the sign-off command's output in this run::

   PASS  drc          3 of 3 items passed, 1642 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS helenium_dpd: 32 passed; not applicable: frozen, levels

   PASS  frozen       8 of 8 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS helenium_dpd-eco: 33 passed; not applicable: levels

   PASS  frozen       7 of 7 items passed, 202 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS helenium_dpd-rev2: 33 passed; not applicable: levels

   PASS  drc          3 of 3 items passed, 2176 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3: 32 passed; not applicable: frozen, levels

   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 507 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  drc          3 of 3 items passed, 2167 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 74 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev3: 32 passed; not applicable: frozen, levels

All five configurations are signed off. Revision 3's figures from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 (run 24)
     - Locked limit
   * - setup slack, hold slack (60 ps)
     - +0.424 ns, +0.099 ns
     - 0, 0
   * - ``synth_cells``
     - 54,377
     - at most 55,485
   * - ``die_area_um2``
     - 3,302,450
     - at most 3,302,450
   * - ``power_mw`` (workload)
     - 59.857
     - at most 66.8
   * - ``bench_revision``, ``bench_taps``
     - 3, 3
     - 3, 3
   * - ``bench_update_cycles``
     - 21,560
     - under 32,000, and 21,575 within 100
   * - static IR drop
     - 0.07% VDD (0.88 mV), 0.08% VSS (0.95 mV)
     - 2%
   * - coverage by the locked testbench alone
     - 99.6% of lines, 99.0% of branches
     - the sign-off's bars
   * - mutants by the locked testbench alone
     - 28 of 30 (93.3%), 20 of 20
     - the sign-off's bars
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     -

With the engine testbench, mutant 24 is caught by
``helenium_dpd_engine_tb.test=fifth_order`` and survivor 13 remains (run table,
section Mutants).

Our own checks
--------------

Every own check passed on each configuration and every failing case failed:
the four-state reset check on the RTL and final netlist, the scan-shift
simulation, clock-tree slew, utilization, hold buffers, TopMetal2 and TM2.bR
on all five layouts; the frozen check and the ECO limits of the ECO revision
and of revision 2; the equivalence of the ECO revision's, revision 2's, the
derivative's and revision 3's final netlists (four times EQUIVALENT); the
proofs of revision 3's ten changed units against revision 2 (``make
equiv-units``) and its failing case; the views' read-back of every
configuration; the LEF of the ECO revision and of revision 2 against their
starts; the pin order of revision 2, the derivative and revision 3 against
release 1.0's; the spare cells and the revision field decoded from revision
3's final DEF (``make check-spare-cells``); the metal-only change of the
revision field (``make check-revision-metal``); the testbenches of revision 2,
release 1.0, the derivative and revision 3, and revision 3 with its revision
field at 2 (``make test-revision-2``), in both simulators; the engine
testbench's six runs (``make test-engine``) and its planted fault, which fails
the six stop runs; and the reset sweeps, revision 3's now on its own
testbench build.

Release bars on revision 3
--------------------------

``signoff run signoff/helenium_dpd_taps3_rev3.toml --release -j 12 --out
build/so_release_rev3`` then ran in the same clone in 692 seconds and gave::

   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 376 s
   PASS  drc          3 of 3 items passed, 572 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3_rev3: 32 passed; not applicable: frozen, levels

At the release the engine testbench does not count, so the mutants check
left survivors 13 and 24 and passed on the locked testbench's 28 of 30, and
coverage passed on that testbench alone. The kit's extra DRC rules, left out
at the release, ran and passed in the make run above. Release 1.3 is commit
12595ea.

Not run
-------

Run 24 did not rerun the breakdown of revision 3's power by unit, which runs
20 and 21 made on the stand-in of that time.
