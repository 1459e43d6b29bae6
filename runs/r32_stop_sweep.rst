Run 32: the engine testbench's STOP sweep on both parts at release 1.5's RTL
============================================================================

Design review R5-01 asked whether any strobe, valid or busy flag behind the
engine's clock gate other than the MAC's done pulse keeps its value while
the gate is shut and is taken once it opens again. Until now the basis, the
update divider, the table rebuild and the three-tap part's bank gates had
been judged safe by reading alone. test=stop_sweep of the engine testbench
now tries a STOP in every cycle of the stretches of an update where such
state can be left, on the RTL that release 1.5 has (commits 8fbf9b7,
95f20a1 and the testbench's later tidying change only the testbench and the
Makefile).

Schedule and what a STOP leaves
-------------------------------

We measured the update's phases after the capture on the RTL with a probe
of the engine's state that is not kept in the tree. The fit takes
1,024 pair periods and a few cycles of fetch, basis fill and MAC drain. A
term above POWER_FLOOR takes 36 cycles in the update step (its test, 35 in
the divider, the apply), and one below takes one. The rebuild takes about
74 cycles a tap.

.. list-table::
   :header-rows: 1

   * - Phase, in core cycles
     - Two taps
     - Three taps
   * - fit
     - 12,316
     - 18,463
   * - update step (term flags 0x024 and 0x124)
     - 147
     - 220
   * - rebuild of the shadow copy
     - 149
     - 223
   * - swap
     - 2
     - 2

A STOP ends the capture and the fit at once. In the update step, the
rebuild and the swap it waits for the swap, as the interface description's
section Where requests meet says, so the divider and the rebuild always run
to their end. By reading the RTL, the registers that a STOP in the fit can
leave set are the
fetch flag, the basis result's valid flag, the MAC's valid flags and the
basis's own sequence. The first three are cleared or flushed in the first
cycle of the next fit or state, and the basis's half-done pair runs out
during the next capture or rebuild, where nothing reads it. The three-tap
part's bank gates have their latches open while the engine clock is low,
so they follow their enables, which come from the registers above.

The sweep
---------

Each STOP is planned on one core cycle, counted from the capture's last
sample, and the run fails if the bus places it on another. After each STOP
the run checks STATUS, UPDATE_COUNT, TERM_FLAGS, STICKY bits 8 to 6, the
coefficients and both table copies against the interface description. A
REBUILD follows, compared with the rebuild model. After a STOP in the fit an
UPDATE follows from the coefficients that the STOP left, and must agree
exactly with the fit model, tables included. After a later STOP the
stopped update is itself the modelled one. The 12 or 18 STOPs of the middle
pair period are each followed by INITIALIZE as well. POWER_FLOOR is placed
between the order-3 and order-5 powers of the update before, which keeps
the term flags and so the update step's length fixed over the sweep.

.. list-table::
   :header-rows: 1

   * - Stretch (cycles after the capture's last sample)
     - Two taps
     - Three taps
   * - the capture's last cycles and the first five pair periods
     - -6 to 83
     - -6 to 113
   * - one pair period in the middle of the fit
     - 6,144 to 6,155
     - 9,216 to 9,233
   * - the last pair periods, update step, rebuild and swap, until idle
     - 12,276 to 12,611
     - 18,414 to 18,905
   * - STOPs in all
     - 438
     - 630
   * - first STOP that finds the update step
     - 12,313
     - 18,460

Results
-------

``make test-engine test-engine-fails THREADS=4`` ran on each part at commit
95f20a1 on the development build, the two parts side by side and a CI run
beside them. Both ended with status 0, after 2,570 s (two taps) and 3,334 s
(three taps), most of it in the Verilator builds of the testbench and its
fault copies. The engine testbench's 10 runs passed in both simulators on
both parts::

   PASS verilator +test=stop_sweep (31 s)
   PASS simulator +test=stop_sweep (11 s)
   PASS verilator +test=stop_sweep (100 s)
   PASS simulator +test=stop_sweep (19 s)

The first two lines are the two-tap part's and the last two the three-tap
part's. Each of the other runs took 2 s or less. Each failing case now runs
only the runs that its fault is written for, so the sweep runs once in the
failing cases, on its own fault, and again at design revision 1, where only
reset_first_edge fails, as before.

After commit 7e6899d, which lets stop_fit and stop_sweep share their
stimulus, settings and random start, the same command ran again on both
parts with ``THREADS=6``. The 10 runs passed in both simulators on both
parts (stop_sweep 23 s and 9 s at two taps, 97 s and 18 s at three taps),
and ``make test-engine test-engine-fails`` ended with status 0 on each part
(3,671 s and 4,361 s). The new fault fails stop_sweep at the same STOP and
with the same COEF values as before.

Each part's failing case, ``tests/faults/stale_basis_valid`` (and its
``_rev3`` copy), removes the clear of the basis result's valid flag at the
start of a fit, so a pair that a STOP left finished is taken as the first of
the next fit. stop_sweep fails on it in both simulators on both parts. On
the two-tap part it first fails at STOP 20, 13 cycles after the capture,
where COEF 1 reads 4046,-2235 instead of 4045,-2234 after the following
UPDATE.

Before the failing cases were narrowed to their own runs, the whole list ran
on every fault copy at commit 8fbf9b7. stop_sweep then also failed on the
MAC's stale estimate (``tests/faults/stale_estimate``), first at 23 cycles
after the capture (two taps) and 26 (three taps), and on the three-tap
part's shut fetch gate, and it passed on the torn TERM_FLAGS fault. On the
three-tap part stop_fit with ``+stop=late`` failed on the new fault as well.
The locked testbench's 12 runs pass on the new fault in the four-state
simulator. They were not run on it in Verilator.

Not covered
-----------

The sweep samples the fit. Of its 1,024 pair periods it covers every cycle
of the first five, of one in the middle and of the last. A held strobe
that only a STOP in another pair period could leave would go unseen. The
fit's schedule repeats each pair period, which makes that unlikely, but no
formal proof was made. The sign-off's extra testbench lists were not
changed, so the sign-off's mutants and coverage checks do not run the
sweep.
