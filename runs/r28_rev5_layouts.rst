Run 28: revision 5 of both parts, first layouts to closure on the development build
=====================================================================================

Revision 5 mends five faults in the RTL (design review, section Revision 5)
and is laid out anew for both parts, the two-tap part in release 1.0's outline
and the three-tap part in revision 3's, both under the production limits
(60 ps of hold uncertainty, 0.6 ns of transition) from the first stage. This
record covers the layout work on the development build, from trial layouts
of the unmended RTL at four threads to the layouts of commit 118e46a at seven
threads, and the sign-off checks run there. Every figure below is the flow's
own extraction unless it names the sign-off command.

Shift repair against functional setup
-------------------------------------

The first two-tap layout met setup after the functional repair round
(+0.634 ns) and lost it in the shift round that follows::

   shift_fix before slow: setup WNS 19.241 TNS 0.000, hold WNS -0.528 TNS -21.851 ns
   shift_fix after slow: setup WNS 19.241 TNS 0.000, hold WNS 0.256 TNS 0.000 ns
   routed slow: setup WNS -1.188 TNS -4.248, hold WNS 0.256 TNS 0.000 ns

The worst path ran from ``u_ahb_slave.write_data[3]`` through three delay
cells (0.645, 0.628 and 0.654 ns) placed right after the register, then the
write decode, to ``u_regs.chan0_frequency[14]``, a functional crossing bounded
to 8.333 ns. In shift one tester clock drives both trees, and the core tree's
registers were clocked 1.1 to 1.3 ns after the fabric tree's, so the short
paths from the write data into core registers needed about 0.6 ns of delay.
The shift round sees the shift constraints alone and put its delay on the net
that the decode shares. A bound of 8.333 ns on the paths between the trees in
the shift constraints was tried first and dropped: the scan paths between the
trees then missed it by up to 8.7 ns, and the layout overflowed.

The functional round now lists what drives paths with less than 1.5 ns of
setup slack, and the shift round holds it under dont_touch (commit 33255c4).
A first list, taken from each endpoint's worst path at 3.0 ns, missed this
path, since the endpoint's worst path started at another write data bit
(routed setup -0.514 ns, shift hold -0.090 ns). Taken from every output pin's
slack, the list held the path, and the next layout routed at +0.662 ns.

Congestion at the reference capture row
---------------------------------------

The three-tap layout of the mended RTL at seven threads overflowed in global
routing on 28 gcell edges by 7 of 34 tracks, all in the 20 um ring margin east
of ``u_capture/u_ref1``, from y = 331 to 530 um. Its nets were clock branches,
rebuffered nets and scan hops between the capture channel and the logic north
of the row, which can pass the row only at its two ends because the SRAMs
block both vertical layers. The row now stands back from the east edge, with
the strip kept for wires (commit 73d846a).

.. list-table::
   :header-rows: 1

   * - Set-back
     - Two taps
     - Three taps
   * - none
     - routes
     - 28 edges over, east of the row
   * - 20 um
     - 1 edge over by one track, west end of the row
     - 2 edges over by one track, west end of the row
   * - 10 um, 40% density cap on 40 um beside the west end
     - routes
     - routes

Utilization of the two-tap part
-------------------------------

The two-tap layout met timing at 53.74% utilization, outside our target of
52 +- 1 (``make utilization``), where release 1.0's base revision had 52.86%.
Release 1.0's base revision was rebuilt at commit b3823e8 (final DEF
``7f397649acbfa869``, run 09's) to compare the two stage by stage.

.. list-table::
   :header-rows: 1

   * - Cell area (um2)
     - Release 1.0 base (1.0 ns in every stage)
     - Revision 5, 0.6 ns in every stage
     - Revision 5, commit 118e46a
   * - repair buffers (placer, repair rounds)
     - 54,401
     - 70,486
     - 59,044
   * - logic
     - 448,981
     - 451,998
     - 452,268
   * - registers
     - 386,279
     - 388,508
     - 387,603
   * - clock tree
     - 15,297
     - 18,679
     - 16,981
   * - hold cells
     - 6,815
     - 6,991
     - 6,851
   * - utilization (``make utilization``)
     - 52.86%
     - 53.74%
     - 53.25% (52.98% with the ties merged, commit ce70d2a)

Two causes were read from the logs. The placer's timing-driven buffering
added 54,800 um2 at 0.6 ns against 36,700 at 1.0 ns, and the setup repair
after the tree resized 6,838 cells and swapped 1,586 buffers to mend two
endpoints that missed its margin by 40 ps. Commit 118e46a gives the two-tap
part's placer 1.0 ns and makes that repair change a few cells at a time.
Deferring the placement's own repair to 1.0 ns as well gave 53.40% and
dropping the placer's buffers 53.64%, and neither is kept. The rest of the
difference is the RTL's (3,100 um2 more in synthesis, 27 more registers) and
the buffering for 0.6 ns. At 53.25% the two-tap part was still 0.25 points
over our target, and run 29 found its placement at 52.1%, over the placed
band of 42 to 52% (``make check-floorplan``). The outline can't grow, since
its locked limits hold the die to release 1.0's 2,976,800 um2.

Every constant pin had a tie cell of its own, 2,068 cells and about 11,200
um2. With no separation between tie and load, the placement's repair merges
ties that lie close together, and 1,260 remain (commit ce70d2a, two-tap part
only). The placed design then comes to 51.9% and the final layout to 52.98%,
and both checks pass.

Layouts and sign-off checks
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two taps, commit 118e46a (final DEF ``990ade9e40e5602b``)
     - Two taps, commit ce70d2a (final DEF ``a712b166b506ec9b``)
     - Three taps (final DEF ``8713fdb9498b4851``)
   * - routed setup, slow corner (flow)
     - +0.499 ns
     - +0.457 ns
     - +0.591 ns
   * - routed hold, slow and fast (flow)
     - +0.246, +0.104 ns
     - +0.098, +0.059 ns
     - +0.192, +0.078 ns
   * - worst data transition (flow)
     - 0.50 ns
     - 0.50 ns
     - 0.46 ns
   * - utilization, placed and final (``make check-floorplan``, ``make utilization``)
     - 52.1% (FAIL), 53.25% (FAIL)
     - 51.9%, 52.98%
     - 51.3%, 52.82%

Sign-off checks on the development build, each with its own output folder
(``--only``, the main figures with ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Two taps, 118e46a
     - Two taps, ce70d2a
     - Three taps
   * - setup WNS, func, slow
     - +0.809 ns
     - +0.738 ns
     - +0.882 ns
   * - hold WNS, fast, 60 ps
     - +0.099 ns
     - +0.074 ns
     - +0.092 ns
   * - workload power
     - 64.30 mW
     - 63.93 mW
     - 59.87 mW (locked goal 66.8)
   * - cell area
     - 922,750 um2
     - 915,190 um2
     - 1,026,825 um2
   * - synthesized cells
     - 54,617
     - 54,617
     - 54,938 (locked goal 55,485)
   * - coverage, lines and branches, locked testbench alone
     - 99.6%, 98.9%
     - not run here
     - 99.6%, 99.0%

The three-tap part passed every check that a whole run makes, in two runs
(23 and 8 checks, drc 2,004 s). Its mutants: 93.3% of 30 and 100% of 20 by
the locked testbench alone, with survivor 13 (a capture SRAM's write enable,
argued in the run table) surviving the extra testbenches too.

The new runs before the mends
-----------------------------

The testbench runs of revision 5 were first run on the RTL before the mends,
in a checkout of commit 02308bd with the locked files of commit 48ac2e7,
under that commit's configurations. Each shortened line is the first BENCH
FAIL of the run, the same in both simulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration (design revision, taps)
     - Result
   * - ``stop_rebuild``
     - ``helenium_dpd`` (1, 2), ``helenium_dpd_rev2`` (2, 2),
       ``helenium_dpd_taps3`` (2, 3), ``helenium_dpd_taps3_rev3`` (3, 3)
     - FAIL on all: one try in each pair period, STOP 3 of 12 at two taps and
       12 of 18 at three, ``after REBUILD: TABLE tap 0 copy 0 entry 0 (1000)
       read 0000000000000000, expected 2d41000000000000``, 33 words differing,
       DAC rms 637 where 3,909 was due
   * - ``term_flags``
     - the same four
     - FAIL on all: ``gave 0000001f, expected 0000003f before the change and
       00000000 after it`` (two taps), ``000000ff`` and ``0000007f`` (three)
   * - ``reset_first_edge``
     - ``helenium_dpd`` (1, 2)
     - FAIL: ``read STEP (0038) at the first edge gave 00000800 with OKAY,
       expected ERROR``, and later reads answered with the one before; PASS
       on revisions 2 and 3
   * - ``pairing``
     - ``helenium_dpd_rev2``, ``helenium_dpd_taps3_rev3``,
       ``helenium_dpd_taps3_rev4``
     - FAIL on all, every try with W on a phase-0 cycle: ``CAPTURE_FB 0 is
       the feedback of cycle 549, expected that of cycle 551 (CAPTURE_REF 0
       left in cycle 550)``
   * - ``stopped_capture``, ``stop_count``
     - ``helenium_dpd_taps3_rev3``, ``helenium_dpd_taps3_rev4``
     - FAIL: ``CAPTURE_REF 5 read 00000000`` (revision 3), ``feedback stopped
       at 100: CAPTURE_REF 96 read 00000000`` (revision 4)

On revision 5 every run passes on both parts in both simulators (below, and
run 29). The failing cases of ``make test-engine-fails`` and ``make
test-capture-fails`` put each fault back by a patch and see its runs fail.
