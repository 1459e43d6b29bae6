Run 22: release 1.3's make signoff of all five configurations from a clean checkout
=====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran once in a fresh clone of
commit c87098a with an empty build folder, beside the locked limits, so the
lock comparison ran. It took 3 hours 53 minutes 47 seconds of wall-clock time
and ended with exit status 0: no make step failed. It built release 1.0's
base revision from synthesis to the GDS, its ECO revision, revision 2 of the
two-tap part (its reference synthesis, the patch, the ECO rounds and the
finish), the derivative, revision 3 of the three-tap part and its metal-only
stand-in (``make revision-metal``), with the views of each, and ran the
sign-off command, our own checks and the failing cases on each configuration.
The layouts repeat at eight threads; the sign-off ran with 12 jobs. The peak
resident memory of one process was 7.5 GB.

Final DEFs (first 16 digits of SHA-256), each equal to the development build
and to the clean-clone rebuild of run 21:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Equal to
   * - ``helenium_dpd`` (release 1.0, base)
     - ``7f397649acbfa869``
     - runs 09, 13, 17 and 21
   * - ``helenium_dpd-eco`` (release 1.0, ECO)
     - ``5958463ec856ba0f``
     - runs 09, 13, 17 and 21
   * - ``helenium_dpd-rev2`` (release 1.2)
     - ``acf89e010c2bd417``
     - runs 15, 16, 17 and 21
   * - ``helenium_dpd_taps3`` (release 1.1)
     - ``ab1fe0c366958270``
     - runs 12, 13, 17 and 21
   * - ``helenium_dpd_taps3_rev3`` (revision 3)
     - ``56c11c4981bed2a8``
     - run 21
   * - stand-in ``helenium_dpd_taps3_rev3-id2``
     - ``a33fe9ca6596cb9c``
     - made from revision 3's routed layout by ``make revision-metal``

Verdicts
--------

Excerpts of the sign-off command's output in this run::

   PASS  drc          3 of 3 items passed, 1758 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS helenium_dpd: 32 passed; not applicable: frozen, levels

   PASS  frozen       8 of 8 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1887 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS helenium_dpd-eco: 33 passed; not applicable: levels

   PASS  frozen       7 of 7 items passed, 262 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS helenium_dpd-rev2: 33 passed; not applicable: levels

   PASS  drc          3 of 3 items passed, 2165 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helenium_dpd_taps3: 32 passed; not applicable: frozen, levels

   PASS  drc          3 of 3 items passed, 1912 s
   OPEN  goals        3 of 10 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF OPEN helenium_dpd_taps3_rev3 (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim, power, ir, goals, faults; not applicable: frozen, levels

   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  power        4 of 4 items passed, 181 s
   PASS  gatesim      24 of 24 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 259 s
   PASS  ir           2 of 2 items passed, 386 s
   SIGNOFF PARTIAL helenium_dpd_taps3_rev3-id2 (not signed off): 6 passed; not run: ...

Four of the five configurations are signed off. Revision 3 gives SIGNOFF
OPEN: each of its eight open checks is a row of ``signoff/pending`` with the
one cause of runs 20 and 21, the locked testbench's model package accepting ID
revisions 1 and 2 only, so every run of the locked testbench stops at the ID
check on revision 3's 0x48440303. Its record check now compares its 14
figures with the rows that run 21 wrote into ``runs/signoff.csv``, and
passed, so it reached 24 passed against run 21's 23. Revision 3's figures are
run 21's: setup +0.424 ns and hold +0.099 ns (60 ps uncertainty), 54,377
synthesized cells, utilization 52.65%, die area 3,302,450 um2; on the
stand-in 59.86 mW of workload power, IR drop 0.079%, 99.6% of lines and 99.0%
of branches, 28 of 30 and 20 of 20 mutants caught, and the workload's 21,560
update cycles with 2 cycles per sample and 2 pass-through cycles.

Our own checks
--------------

Every own check passed on each configuration and every failing case failed:
the four-state reset check on the RTL and final netlist, the scan-shift
simulation, clock-tree slew, utilization, hold buffers, TopMetal2 and TM2.bR
on all five layouts; the frozen check and the ECO limits of the ECO revision
and of revision 2; the equivalence of the ECO revision's, revision 2's, the
derivative's and revision 3's final netlists (four times EQUIVALENT); the
proofs of revision 3's ten changed units against revision 2 (``make
equiv-units``) and its failing case (``dpd_nco_mixer`` differs with the
planted late sample gate); the views' read-back of every configuration; the
LEF of the ECO revision and of revision 2 against their starts; the pin order
of revision 2, the derivative and revision 3 against release 1.0's; the spare
cells and the revision field decoded from revision 3's final DEF (``make
check-spare-cells``); the metal-only change of the stand-in (``make
check-revision-metal``); the testbenches of revision 2, release 1.0, the
derivative and revision 3 with its revision field at 2 (``make
test-revision-2``) in both simulators; the engine testbench (``make
test-engine``) and its planted fault, which fails the six stop runs; and the
reset sweeps. The ECO limits' failing case read 40 ps of hold uncertainty and
a 1.0 ns transition limit from the base revision's constraints, as it should.

Release bars on revision 3
--------------------------

``signoff run signoff/helenium_dpd_taps3_rev3.toml --release -j 12`` then ran
in the same clone in 715 seconds and gave::

   SIGNOFF FAIL helenium_dpd_taps3_rev3 (not signed off): 24 passed; failed:
   bench, coverage, mutants, gatesim, power, ir, goals, faults; not applicable:
   frozen, levels

At a release nothing may be open, so the eight checks of the pending rows
fail (the bench, gate-level and fault checks as FAIL, coverage, mutants,
power, IR and the goals as ERROR, since no run of the locked testbench passes
for them to measure on). The other 24 passed; the sign-off left the kit's
extra DRC rules out at the release (``note: the kit's extra rules were not
run: this is a release of over 10,000 cells``), and they ran and passed in the
make run above. Its rtl check noted that 781 of 23,085 compare points rest on
20,000 random cycles rather than a proof (the basis products), which its
limits allow.

Release 1.3
-----------

Release 1.3 is not made. Commit c87098a is its candidate: one ``make signoff``
from a clean checkout builds all five configurations, signs off the four
earlier ones with their final DEFs unchanged, and meets revision 3's locked
goals on cells and die area, with every own check passing; revision 3 cannot
reach SIGNOFF PASS, nor the release bars, while the testbench that the
sign-off runs refuses its ID.

The ECO limits' pending row (its reason starts with ``tool:``) was tried again
during this run with sign-off 1.6d: a configuration that adds a second
``max_slew_ns`` beside the locked limits is refused at validation, and a
second, tighter entry for ``core_clk`` (60 ps of hold uncertainty) is accepted
at validation. The earlier tries found that the sdc check does not apply such
an entry; that check was not run again this time, so the row stays as it was.
