Run 17: release 1.2, make signoff of all four configurations from a clean checkout
===================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran twice in a fresh clone with an
empty build folder, beside the locked limits, so the lock comparison ran.

First attempt (FAIL)
--------------------

The run of commit 7ed8f92 gave ``SIGNOFF PASS`` for ``helenium_dpd`` and
``helenium_dpd-eco`` and failed revision 2 of the two-tap part::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/helenium_dpd_rev2/synth/helenium_dpd.v
   SIGNOFF FAIL helenium_dpd-rev2 (not signed off): 29 passed; failed: gatesim, size, equiv, record; not applicable: levels

Nothing in ``make signoff`` built revision 2's reference synthesis, which the
development build of run 15 had made by hand, so the sign-off's size, equiv
and gatesim checks had no ``files.synth``, the record missed ``synth_cells``,
and ``make equiv-final`` had no stages to guide it. The configuration's other
sign-off checks passed, and so did its own checks up to the failing cases. The
run was stopped while those were running, before the derivative, and commit
8cbec19 made the configuration's ``signoff`` and ``equiv`` targets build the
synthesis first.

Second attempt
--------------

The run of commit 8cbec19 took 145 minutes 32 seconds and no make step
failed. It built release 1.0's base revision from synthesis to the GDS, its
ECO revision, revision 2 of the two-tap part (its reference synthesis, the
patch, the ECO rounds and the finish) and the derivative, with the views of
each, and ran the sign-off command, our own checks and the failing cases on
each configuration. The layouts repeat at eight threads, and the sign-off ran
with 12 jobs.

The final DEFs equal the development builds byte for byte: release 1.0's base
``7f397649acbfa869`` and ECO ``5958463ec856ba0f`` and the derivative's
``ab1fe0c366958270`` (first 16 digits of SHA-256), the same as in run 13, and
revision 2's ``acf89e010c2bd417``, the layout of runs 15 and 16.

Verdicts::

   PASS  lock         2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS helenium_dpd: 32 passed; not applicable: frozen, levels

   PASS  frozen       8 of 8 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS helenium_dpd-eco: 33 passed; not applicable: levels

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS helenium_dpd-rev2: 33 passed; not applicable: levels

   PASS  lock         2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS helenium_dpd_taps3: 32 passed; not applicable: frozen, levels

The four sign-off runs ended at 20:34, 21:04, 21:39 and 22:21, DRC taking 26,
26, 26 and 31 minutes of them. The derivative was signed off under its locked
limits with the outline goal (``die_area_um2`` at most 3,406,050 um2, among
its 8 goals).

Our own checks all passed: the four-state reset check on the RTL and the final
netlist of every configuration (8 runs), the scan-shift simulation, clock-tree
slew, TopMetal2 and TM2.bR, utilization and hold buffers on all four layouts,
the frozen check of the ECO revision and of revision 2 (against the ECO and the
base revision), the ECO limits of both, the gate-level reset_fabric run on
revision 2, the equivalence proofs of the ECO revision's, revision 2's and the
derivative's final netlists (three times EQUIVALENT), the views' read-back of
all four, the LEF of the ECO revision and of revision 2 against their starts,
the pin order of revision 2 and of the derivative, the testbenches of
revision 2, release 1.0 and the derivative in both simulators (72 runs) and
the reset sweeps. Every failing case failed, among them the frozen check on an
unlisted removal and the gate-level reset_fabric run on the ECO revision's
netlist (``BENCH FAIL at 69967 ns: ID 00000018``).

CI ran beside this run on commit 7ed8f92 (run table, section CI time).

Release bars
------------

``signoff run signoff/helenium_dpd_rev2.toml --release`` in the same clone
then gave ``SIGNOFF PASS helenium_dpd-rev2: 33 passed; not applicable:
levels`` in 10 minutes 18 seconds. At a release the sign-off leaves the kit's
extra DRC rules out (``note: the kit's extra rules were not run: this is a
release of over 10,000 cells``). They ran and passed in the make run above.
