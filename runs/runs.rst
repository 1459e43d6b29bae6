Runs
====

Each row is one run of the flow, with figures from the flow's own reports
unless the row names the sign-off command. WNS and TNS are setup at the slow
corner, hold is the worst of the slow and fast corners, overflow is global
routing's, DRC counts the router's markers, and area is standard cells after
the last stage reached. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, TAPS 2, 3, 4
     - 72c449a
     - synthesis
     - +0.23, +0.21, +0.10 (estimates)
     - not timed
     - not timed
     - not run
     - not run
     - 747,080 at TAPS 2
   * - r02 three taps, planning outline
     - 72c449a
     - clock tree, trial global route
     - +0.606
     - 0
     - +0.050
     - 97 tracks on 23 edges
     - not run
     - about 1,004,700 (placed)
   * - r03 two taps, planning outline
     - 2babdd8
     - clock tree
     - +0.408
     - 0
     - +0.100
     - not run
     - not run
     - 894,145
   * - r04 two taps, new outline, global route trials
     - 2babdd8 to f4e427b
     - global route (four tries)
     - not recorded
     - not recorded
     - not recorded
     - 2, 7, 7 edges, then none
     - not run
     - not recorded
   * - r05 first GDS and whole sign-off run (FAIL)
     - f4e427b
     - sign-off
     - +1.090 (sign-off)
     - 0
     - -0.493 (sign-off, scan shift)
     - none
     - 0
     - 896,422
   * - r06 repaired layout, whole sign-off run (PASS)
     - cf48f8b
     - sign-off
     - +0.755 (sign-off)
     - 0
     - +0.093 (sign-off)
     - none
     - 0
     - 911,772
   * - r06 rebuilt after the scan order change
     - d6832c4
     - GDS, scan-shift simulation
     - as r06 (identical DEF)
     - 0
     - as r06
     - none
     - 0
     - 911,772
   * - r07 make signoff from a clean checkout (PASS)
     - 6dfbd9f
     - sign-off and our checks
     - +0.755 (sign-off)
     - 0
     - +0.093 (sign-off)
     - none
     - 0
     - 911,772
   * - r08 base layout under the ECO's constraints
     - 6e89d44
     - sign-off timing and electrical
     - +0.755 (sign-off)
     - 0
     - +0.073 (sign-off, 60 ps)
     - none
     - 0
     - 911,772 (55 pins over 0.6 ns)
   * - r08 ECO revision, whole sign-off run
     - 6e89d44
     - sign-off (layout checks all passed)
     - +0.761 (sign-off)
     - 0
     - +0.073 (sign-off, 60 ps)
     - none
     - 0
     - 912,440
   * - r08 trial of the ECO limits in the sign-off configuration (two runs)
     - 247c560 (scratch copy)
     - sign-off constraint check only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run (passed with 50 ps, so the limit is not held)
   * - r09 release 1.0, make signoff from a clean checkout, base (PASS)
     - 8930482
     - sign-off and our checks
     - +0.755 (sign-off)
     - 0
     - +0.093 (sign-off)
     - none
     - 0
     - 911,772
   * - r09 release 1.0, make signoff from a clean checkout, ECO (PASS)
     - 8930482
     - sign-off and our checks
     - +0.761 (sign-off)
     - 0
     - +0.073 (sign-off, 60 ps)
     - none
     - 0
     - 912,440
   * - r10 first synthesis of the derivative, TAPS 3
     - 3bc02a9
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 856,783 (60,014 cells without buffers and ties)
   * - r11 derivative, estimated outline 2,600 x 1,300 um
     - 3bc02a9
     - clock tree
     - +0.762
     - 0
     - +0.100
     - not run
     - not run
     - about 1,061,400
   * - r11 derivative, outline 2,610 x 1,305 um
     - 6d848ab
     - GDS
     - +0.618
     - 0
     - +0.096
     - none
     - 0
     - 1,072,935
   * - r11 derivative, design revision 2
     - 342024c
     - GDS
     - +0.683
     - 0
     - +0.095
     - none
     - 0
     - 1,067,114
   * - r12 derivative, first whole sign-off run (FAIL: bench, crossings)
     - 6d848ab
     - sign-off
     - +0.880 (sign-off)
     - 0
     - +0.102 (sign-off, 60 ps)
     - none
     - 0
     - 1,073,100
   * - r12 derivative, whole sign-off run (PASS)
     - 1b558a6
     - sign-off
     - +0.982 (sign-off)
     - 0
     - +0.094 (sign-off, 60 ps)
     - none
     - 0
     - 1,067,100
   * - r13 release 1.1, make signoff from a clean checkout, release 1.0 base (PASS)
     - c8c6b4b
     - sign-off and our checks
     - +0.755 (sign-off)
     - 0
     - +0.093 (sign-off)
     - none
     - 0
     - 911,772
   * - r13 release 1.1, make signoff from a clean checkout, release 1.0 ECO (PASS)
     - c8c6b4b
     - sign-off and our checks
     - +0.761 (sign-off)
     - 0
     - +0.073 (sign-off, 60 ps)
     - none
     - 0
     - 912,440
   * - r13 release 1.1, make signoff from a clean checkout, derivative (PASS)
     - c8c6b4b
     - sign-off and our checks
     - +0.982 (sign-off)
     - 0
     - +0.094 (sign-off, 60 ps)
     - none
     - 0
     - 1,067,100
   * - r14 trial of the ECO limits repeated with sign-off 1.6d (record of run 08)
     - f3c1880 (scratch configuration)
     - sign-off constraint check only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run (passed with 50 ps again, so the row stays)
   * - r15 revision 2 of the two-tap part, patch on the ECO revision
     - ba5d5e5
     - GDS (flow's own timing)
     - +0.603 (flow)
     - 0
     - +0.084 (flow, 60 ps)
     - none
     - 0
     - 912,474 (6 cells added, 1 removed)
   * - r16 revision 2 of the two-tap part, whole sign-off run (PASS)
     - ba5d5e5
     - sign-off and our checks
     - +0.761 (sign-off)
     - 0
     - +0.073 (sign-off, 60 ps)
     - none
     - 0
     - 912,474
   * - r17 release 1.2, first attempt, revision 2 (FAIL: no reference synthesis)
     - 7ed8f92
     - sign-off
     - +0.761 (sign-off)
     - 0
     - +0.073 (sign-off, 60 ps)
     - none
     - 0
     - 912,474
   * - r17 release 1.2, make signoff from a clean checkout, four configurations (PASS)
     - 8cbec19
     - sign-off and our checks
     - +0.755, +0.761, +0.761, +0.982 (sign-off)
     - 0
     - +0.093, +0.073, +0.073, +0.094 (sign-off)
     - none
     - 0
     - 911,772 base, 912,440 ECO, 912,474 revision 2, derivative as r13
   * - r18 breakdown of the derivative's cells and power (no layout)
     - 5a36d0f
     - synthesis with the hierarchy kept; run 17's power per instance
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r13
   * - r19 revision 3, design and synthesis steps, outline from the first placement after the tree
     - 9b1f776, c346365
     - synthesis, placement and clock tree
     - -1.08 at synthesis (estimate)
     - not timed
     - not timed
     - not run
     - not run
     - 1,003,141 after the tree (on the derivative's outline)
   * - r20 revision 3 at c346365, make signoff (FAIL: locked testbench refuses ID 3; engine proof undecided)
     - c346365
     - sign-off and our checks
     - +0.792 (sign-off)
     - 0
     - +0.094 (sign-off, 60 ps)
     - none
     - 0
     - 1,016,108
   * - r21 revision 3 at its freeze, make signoff (OPEN: locked testbench refuses ID 3, every own check passes), then --release (FAIL on the same eight checks)
     - c02e3f1
     - sign-off and our checks
     - +0.424 (sign-off)
     - 0
     - +0.099 (sign-off, 60 ps)
     - none
     - 0
     - 1,021,531
   * - r22 release 1.3's make signoff of all five configurations from a clean checkout (four PASS, revision 3 OPEN), then --release on revision 3 (FAIL on the eight checks that the locked testbench stops)
     - c87098a
     - sign-off and our checks, five configurations
     - +0.424 (revision 3, sign-off)
     - 0
     - +0.099 (revision 3, sign-off, 60 ps)
     - none
     - 0
     - 1,021,531 (revision 3)
   * - r23 revision 3 judged on itself by the corrected locked testbench, whole sign-off run with --record (PASS)
     - 12595ea
     - sign-off
     - +0.424 (sign-off)
     - 0
     - +0.099 (sign-off, 60 ps)
     - none
     - 0
     - 1,021,531
   * - r24 release 1.3's make signoff of all five configurations from a clean checkout (five PASS), then --release on revision 3 (PASS)
     - 12595ea
     - sign-off and our checks, five configurations
     - +0.424 (revision 3, sign-off)
     - 0
     - +0.099 (revision 3, sign-off, 60 ps)
     - none
     - 0
     - 1,021,531 (revision 3)
   * - r25 mapping of revision 4's read-back comparison onto revision 3's spare cells, five variants, and a routed trial of the combinational one (FAIL at the sign-off's slack and electrical checks)
     - ac83b69
     - global route in memory; one trial to sign-off slack and electrical
     - -7.69 to +2.51 through the new cells (global route); -0.264 (trial, sign-off)
     - not recorded
     - +0.18 to +0.88 through the new cells
     - none
     - 0 (trial)
     - 1,021,531
   * - r26 revision 4 of the three-tap part, metal-only change of revision 3's layout, make signoff of its configuration with --record (PASS)
     - ac83b69
     - metal-only change, sign-off and our checks
     - +0.424 (sign-off)
     - 0
     - +0.100 (sign-off, 60 ps)
     - none
     - 0
     - 1,021,531
   * - r27 release 1.4's make signoff of all six configurations from a clean checkout (six PASS), then --release on revision 4 (PASS)
     - b3823e8
     - sign-off and our checks, six configurations
     - +0.424 (revision 4, sign-off)
     - 0
     - +0.0996 (revision 4, sign-off, 60 ps)
     - none
     - 0
     - 1,021,531 (revision 4)
   * - r28 revision 5 of both parts, layouts to closure on the development build (shift round, reference row set-back, two-tap cell area), sign-off checks by --only
     - 33255c4 to 118e46a
     - sign-off checks of a whole run, in parts; our checks
     - +0.809 (two taps), +0.882 (three taps), sign-off
     - 0
     - +0.099, +0.092 (sign-off, 60 ps)
     - none
     - 0
     - 922,750 (two taps), 1,026,800 (three taps)
   * - r29 make signoff of both revision 5 parts from a clean checkout (two SIGNOFF PASS; the two-tap part's utilization checks failed)
     - 8067570
     - sign-off and our checks, both parts
     - +0.809 (two taps), +0.882 (three taps), sign-off
     - 0
     - +0.099, +0.092 (sign-off, 60 ps)
     - none
     - 0
     - 922,748 (two taps), 1,026,825 (three taps)
   * - r30 the two-tap part's half of make signoff from a clean checkout, after its tie cells merge
     - ce70d2a
     - sign-off and our checks, two-tap part (the make still running at the record)
     - +0.738 (two taps, sign-off)
     - 0
     - +0.074 (sign-off, 60 ps)
     - none
     - 0
     - 915,189 (two taps)
   * - r31 release 1.5's make signoff of both revision 5 parts from a clean checkout (two SIGNOFF PASS, every own check passed), then --release on each (two PASS)
     - 098ee3f
     - sign-off and our checks, both parts
     - +0.738 (two taps), +0.882 (three taps), sign-off
     - 0
     - +0.074, +0.092 (sign-off, 60 ps)
     - none
     - 0
     - 915,189 (two taps), 1,026,825 (three taps)
   * - r32 the engine testbench's STOP sweep on both parts' RTL, and its failing case
     - 95f20a1, 7e6899d
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not laid out

CI time
-------

CI runs release 1.0's and the derivative's sections side by side, each on 4
threads. The run of commit ca00681 in a fresh clone with an empty HOME took
7 minutes 15 seconds (434 s), with release 1.0's sections done at 381 s,
while a sign-off run of the derivative used 8 more threads on the same
15-core machine. The run of commit c8c6b4b, measured the same way while the
release run of 1.1 (run 13) used 8 to 12 more threads, took 8 minutes 36
seconds (515 s), with release 1.0's sections done at 478 s. Every section of
both configurations passed both times, so nothing moved from CI to ``make
signoff``.

With revision 2 of the two-tap part, CI runs three configurations' sections
side by side, each on 4 threads. Revision 2's section is its testbench and the
sign-off's lock, design, bench, coverage and mutants checks, since its layout
is a patch on a routed database and has no flow of its own to run in CI. The
run of commit 7ed8f92 in a fresh clone with an empty HOME, while the release
run of 1.2 (run 17) used 8 to 12 more threads, took 6 minutes 59 seconds
(419 s). Revision 2's section was done at 310 s, release 1.0's at 381 s and
the derivative's at 419 s, and every section passed.

With revision 3 of the three-tap part, CI runs four configurations' sections
side by side, each on 4 threads. Revision 3's section runs the testbench with
its revision field at 2, the engine testbench and its failing case, the
sign-off's lock and design checks, the stand-in's bench, coverage and mutants
checks, and the flow through placement with its checks. The run of commit
b7c9b69 in a fresh clone with an empty HOME, while run 21's sign-off used 10
more threads and a unit proof 4, took 8 minutes 24 seconds (504 s). Release
1.0's and revision 2's sections were done at 425 s, the derivative's at 466 s
and revision 3's at 504 s, and every section passed. The run of commit
329146a, with the engine testbench's fifth run and nothing else on the
machine, took 9 minutes 25 seconds (565 s), with revision 3's sections done
last, and every section passed. The run of commit 834857a after run 22, the
same way with nothing else on the machine, took 8 minutes 12 seconds (492 s):
revision 2's sections were done at 297 s, release 1.0's at 380 s, the
derivative's at 423 s and revision 3's at 492 s, and every section passed.

Since the testbench accepts revision 3, revision 3's section runs the
testbench on revision 3 itself, the engine testbench and its failing case,
and the sign-off's lock, design, bench, coverage and mutants checks of its
own configuration, then the flow through placement with its checks. The run
of commit 6567e89 in a fresh clone with an empty HOME, while the release run
of 1.3 (run 24) used 8 more threads, took 11 minutes 20 seconds (680 s).
Revision 2's sections were done at 402 s, release 1.0's at 494 s, the
derivative's at 547 s and revision 3's at 680 s, and every section passed.
The run of commit e3c982a after run 24, the same way with nothing else on the
machine, took 9 minutes 17 seconds (557 s): revision 2's sections were done
at 293 s, release 1.0's at 362 s, the derivative's at 407 s and revision 3's
at 557 s, and every section passed.

With revision 4 of the three-tap part, CI runs five configurations' sections
side by side, each on 4 threads, and revision 4's sign-off lock, design,
bench, coverage and mutants checks as a sixth job. Revision 4's section runs
the testbench, the engine testbench, the capture testbench and its failing
case on revision 3; after all jobs, revision 4's operator choices are checked
against revision 3's. The run of commit 291425e in a fresh clone with an
empty HOME, with revision 4's sign-off checks inside its section and a
rebuild of four layouts on 8 more threads beside it, took 19 minutes 6
seconds (1,146 s), every section passing. With the sign-off checks as a job of
their own, the run of commit f0f4252 the same way with nothing else on the
machine took 10 minutes 46 seconds (646 s): revision 2's sections were done at
335 s, release 1.0's at 432 s, the derivative's at 487 s, revision 4's
sign-off checks at 511 s, revision 4's section at 623 s, revision 3's at
639 s and the operator choices at 646 s, and every section passed.

With revision 5, CI runs the two parts' sections side by side. Each runs the
testbench, the engine and capture testbenches with their failing cases (five
fault builds of the engine and capture testbenches on the three-tap part,
four on the two-tap part), the reset sweep's failing case, the sign-off's
lock, design, bench, coverage and mutants checks, and the flow through
placement with its checks. The run of commit 8067570 in a fresh clone with an
empty HOME, on 3 threads a section while run 29 used 14 more threads and the
development build's checks a few, took 56 minutes 40 seconds (3,400 s). The
three-tap part's sections passed. The two-tap part's failed at ``make
check-floorplan``, whose placed utilization of 52.1% lay outside 42 to 52%,
which commit ce70d2a mends (run 28). The testbench builds and the failing
cases took 39 minutes of each section under that load. CI of ce70d2a was not
run on this machine. The landing CI of commit 098ee3f passed in 3,104 s.

With the STOP sweep (run 32), each part's engine failing cases run only the
runs that each fault is written for. The run of commit 95f20a1 in a fresh
clone with an empty HOME, on 3 threads a section, passed in 1 hour 43
minutes 48 seconds (6,228 s). For its first 48 minutes it ran beside run
32's two test jobs of 4 threads each. The two-tap part's sections were done
at 5,624 s and the three-tap part's at 6,228 s. The testbenches and their
failing cases took 68 minutes (two taps) and 77 minutes (three taps) of
that, against 39 in the run of 8067570. The sweep runs three times a part
there (the engine testbench, its failing case and design revision 1), each
time about 42 s (two taps) and 2 minutes (three taps) in the two simulators
together, as run 32 measured. A CI run with nothing beside
it was not made, so its time without that load is not known.

Mutants
-------

The latest mutants check (``--only bench,mutants``, 3 jobs) caught 27 of the
30 mutants drawn over all modules and all 20 of the control draw, against bars
of 26 and 14. ``update_count[6]`` stuck at 0 survived the run before, because
no run made 64 updates. The run test=update_count now makes 65 in about
960,000 core cycles and catches it. The two commands below ran on the shared
machine under different loads, and the run's own cost (4.0 s alone in
Verilator, once for each mutant that reaches it) is smaller than that
difference:

.. list-table::
   :header-rows: 1

   * - Bench runs
     - Bench check
     - Mutants check
     - Whole command
     - Survivors
   * - 10, without test=update_count
     - 53 s
     - 367 s
     - 6 min 8 s
     - 15, 22, 26, 106
   * - 11, with test=update_count
     - 28 s
     - 326 s
     - 5 min 27 s
     - 15, 22, 26

The derivative's mutants check (run 12) gives the same figures, 27 of 30
and 20 of 20, with the same three survivors. At three taps control mutant 95
(``dpd_regs.sv:284``, ``access_start & window_read`` stuck at 1 in
``u_regs.capture_request``) survived at first, because the refused window
reads of the bench stepped their distance by 7 fabric cycles, which spans
the engine's period only at two taps. They now span 3 x TAPS cycles, and
test=adapt catches it.

The three mutants that still survive change nothing that a legal input can
show, so no test was added for them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 15, ``dpd_sram_512x32.sv:15``, read enable high during writes of
       ``u_capture.u_fb0``
     - The macro then also loads its output register with the word it
       writes. Every word that the engine or the bus takes from ``u_fb0``
       comes two cycles after a read of ``u_fb0`` at that word, which loads
       the output register again, and no read runs while the capture writes
       (the bus gets ERROR and the engine reads only after the capture).
   * - 22, ``helenium_dpd.sv:183``, ``scan_en`` stuck at 0 in the
       adaptation gate's test enable
     - ``scan_en`` reaches nothing in the RTL but the test enables, and in
       both modes it equals ``test_mode`` (both 0 in ``func``, both 1 in
       ``scan_shift``), so ``scan_en | test_mode`` equals ``test_mode``.
       Only ``scan_en`` 1 with ``test_mode`` 0, which is neither mode,
       shows it.
   * - 26, ``dpd_table_rebuild.sv:103``, case item ``2'd0`` never matched
       in the decode of ``g_part[1].level``
     - The first product (a5 x 23170) then falls into the default arm and
       loads ``level``, and the third product (a1 x 23170) loads it again
       before the first entry step reads it, since the engine sends a tap's
       products only after the last word of the tap before has been taken.
       The design review records the default arm as a finding for the next
       RTL change (DR-20).

Revision 3, with the main testbench alone (run 23, and runs 20 and 21 on the
stand-in), leaves survivors 13 and 24 of its own draw. 13 is the capture SRAM
write enable stuck at 0 in ``u_capture.u_fb0.read_data``'s logic, which
changes the macro's read port only during the capture's writes, when nothing
reads it, like release 1.0's mutant 15. 24 holds bit 2 of
``u_adapt.hist_q[146]`` at 1, which is bit 2 of the newest fifth-order
quadrature history word (``hist_q[0][2]``), shifted on into every older copy.
Runs 20 and 21 read it as the oldest word's first order, wrongly, and
test=small_signal does not catch it, because orders 3 and 5 fall below the
power floor there. The engine testbench's run test=fifth_order keeps the
fifth-order basis samples near 35 counts rms above the floor and catches it
in the sign-off's mutants check (run 23). The engine testbench does not count
at a release, so the survivor stays listed for the main testbench.

Revision 4 (run 26), with the main testbench alone, leaves three survivors of
its own draw, and its extra testbenches catch two of them. 13 is the same
capture SRAM write enable as revision 3's and stays argued as above. 24 holds
the clock of group 30's spare flop at 0, which is the new register that holds
the read-back comparison. The main testbench reads no capture window after a
stopped capture, and after a completed one the flag ``captured`` returns every
word whatever the flop holds, so no run of it can see the flop. The capture
testbench's run test=feedback_absent catches it. 25 is a bit of the engine's
fifth-order history, like revision 3's 24, and the engine testbench's run
test=fifth_order catches it. Neither extra testbench counts at a release, so
27 of 30 stand for the main testbench alone there, above the bar. Release
1.4's run (run 27) drew the same mutants and gave the same verdicts: 29 of 30
with the extra testbenches in the make run, 27 of 30 at the release bars.

Revision 5 (run 29), with the main testbench alone, catches 28 of 30 and 20
of 20 on each part. On the two-tap part the survivors are 15 and 22, the
same capture SRAM enable and ``scan_en`` test enable as release 1.0's and
argued as above, and no extra testbench catches them. On the three-tap part
they are 13, the capture SRAM write enable argued for revision 3, and 24,
bit 2 of ``u_adapt.hist_q[146]``, which the engine testbench's run
test=fifth_order catches as it did on revision 3 (29 of 30 with the extra
testbenches).

The catches by run are: test=buffer 18, test=stop 7, test=registers 6,
test=adapt 5, test=phase 4, test=datapath 2, test=workload 2,
test=delay_unwritten 1, test=reset_fabric 1 and test=update_count 1.
