Run 23: revision 3 judged on itself by the corrected testbench
==============================================================

The locked testbench's model package now accepts ID revision 3
(``LAST_REVISION = 3``), and the locked limits of revision 3 hold its own
outline, 2,570 x 1,285 um (3,302,450 um2), as the die-area goal. Nothing of
revision 3's design, constraints or layout changed. The development build of
its frozen RTL (commit c02e3f1, final DEF ``56c11c4981bed2a8``) was signed off
again with the new lock and with revision 3's ten pending rows removed.

Sign-off with the record
------------------------

``signoff run signoff/helenium_dpd_taps3_rev3.toml --record -j 12`` ran on the
working tree that became commit 12595ea, before test=fifth_order joined the
extra testbench runs. It took 31 minutes 18 seconds::

   PASS  bench        16 of 16 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  power        4 of 4 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 291 s
   PASS  mutants      2 of 2 items passed, 413 s
   PASS  ir           2 of 2 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1815 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 58 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helenium_dpd_taps3_rev3: 31 passed; not applicable: frozen, levels, record

Every check that the old testbench had stopped now passes on revision 3
itself. Its figures equal those that runs 20 to 22 measured on the stand-in,
which differed from revision 3 only in the tie connection of one revision
bit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 (run 23)
     - Locked limit
   * - ``bench_revision``, ``bench_taps``
     - 3, 3
     - 3, 3
   * - ``bench_update_cycles``
     - 21,560
     - under 32,000, and 21,575 within 100
   * - ``bench_cycles_per_sample``, ``bench_passthrough_cycles``
     - 2, 2
     - 2, 2
   * - ``power_mw`` (workload)
     - 59.857
     - at most 66.8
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
   * - ``synth_cells``, ``die_area_um2``
     - 54,377, 3,302,450
     - at most 55,485, at most 3,302,450

The record now holds 22 figures of revision 3, its bench, power and
update-cycle figures among them.

Surviving mutant 24
-------------------

The mutants check left survivors 13 and 24 with every testbench, the engine
testbench's five runs included. Survivor 24 holds bit 2 of
``u_adapt.hist_q[146]`` at 1. The elaboration of the RTL gives the history
array as one 192-bit word in which ``hist_q[0][2]`` drives bits 159 to 144, so
bit 146 is bit 2 of the newest fifth-order quadrature history word, and every
older copy of that word shifts the fault on. Runs 20 to 22 read it as the
oldest word's first order, and a copy with that bit forced failed
test=small_signal, but the sign-off's own run of test=small_signal passes on
mutant 24, because orders 3 and 5 fall below the power floor there and their
gradients are not used.

The engine testbench therefore gained test=fifth_order: two updates from one
tone of 1,000 counts on channel 0, channel 1 at zero, a feedback gain of 4.0,
a step of 1/16 and a power floor of 1, each compared with the model. No term
is flagged, and the fifth-order basis samples stay at 33 and 36 counts rms,
which the run checks. On a copy of the engine with bit 2 of
``hist_q[0][2]`` forced to 1 at each reader, it fails in both simulators::

   BENCH FAIL at 617327 ns: update 1: COEF 2 is 2672,-8712, expected 2663,-8696
   BENCH FAIL at 617327 ns: update 1: COEF 5 is 6313,-6572, expected 6297,-6562
   BENCH FAIL (11 errors)

and the five earlier runs pass on that copy. ``make test-engine`` passes all
six runs on revision 3 in both simulators, and ``make test-engine-fails`` fails
the six stop runs and passes the other six. ``signoff run
signoff/helenium_dpd_taps3_rev3.toml --only bench,mutants -j 6`` at commit
12595ea's tree then caught mutant 24 by
``helenium_dpd_engine_tb.test=fifth_order`` and left survivor 13 alone (3
minutes 4 seconds). The engine testbench does not count at a release, so 28
of 30 by the locked testbench alone is the figure that binds there.

Not run, and a stopped run
--------------------------

Our own checks were not run on this build at this commit. They run in the
release run that follows (run 24). A ``make -n signoff
CONFIG=helenium_dpd_taps3_rev3``, meant to print the recipe, ran it instead,
because make runs a recipe line that holds ``$(MAKE)`` even with ``-n``. It
started a second whole sign-off of revision 3 and was stopped in its DRC after
30 minutes. Nothing was taken from it.

The ECO limits' ``tool:`` row was tried again by validation with sign-off
1.6d: a second ``max_slew_ns`` is refused (``timing.max_slew_ns is already
set, to another value, by an included file``), and a second, tighter
``core_clk`` entry is accepted. The row stays.
