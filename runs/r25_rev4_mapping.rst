Run 25: mapping of revision 4's read-back comparison onto revision 3's spare cells
=================================================================================

Revision 4 needs the bus read-back of a capture window to return a word that
the last capture reached, also when that capture was stopped (design review,
R4-01). The plan compares the read index with each stream's count in spare
cells of revision 3's final layout, by a metal-only change. Before any change,
``make rev4-map CONFIG=helenium_dpd_taps3_rev4 REV4_VARIANT=NAME`` applies a
plan to revision 3's database in memory, routes the changed nets globally,
estimates their parasitics from the global routes and reports each new or
changed net's length and transition at the slow corner, the setup and hold
slack of the paths through the new cells at both corners and the antenna
check on the global routes. Nothing is written back. ``eco/rev4_plan.py``
writes each plan from a listing of the database (``eco/rev4_dump.tcl``). The
figures below are from the mapping reports made with the scripts of commit
ac83b69 at 2 threads.

Where the logic has to go
-------------------------

The capture's count and address registers stand in the 120 um channel
between the capture SRAMs (``u_fb0``/``u_fb1`` south of it, ``u_ref0``/
``u_ref1`` and tap 1's table north of it), at x = 1,800 to 1,930 um. The
core edge closes the channel on the east, so every net leaves at its west
end (x = 1,714 um). The read-back gate that ``captured`` feeds (``_048427_``,
input B) stands by the bus bridge at (1,752, 828) um. The count registers
are ``sg13g2_sdfrbpq_1``, which reach about 350 um of wire within 0.6 ns at
the slow corner, and only spare groups 23 (1,807, 283) and 26 (2,045, 283)
stand within that distance. The next groups along the channel, 27 and 22,
are 280 um further.

Revision 3's sign-off timing (its slow-corner parasitics) gives the budget of
a combinational comparison. The flag ``captured`` reaches ``_048427_/B`` at
2.088 ns with 2.872 ns of slack, because the read-data path from there to the
bridge's response register (``u_cdc_bridge.response_data``) takes about
4.2 ns. A comparison launched from the count registers at about 2.2 ns must
therefore arrive within about 2.8 ns.

Variants
--------

The transition target is 0.6 ns less the repair rounds' margin of 15%. Slack
is the worst setup or hold slack of the paths through the new cells, from
the global routes.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 12 12 24

   * - Variant
     - Spare cells
     - Setup, slow
     - Hold, fast
     - Worst transition
     - Nets over 0.51 ns
   * - ``full``: index bits 9 to 0 against count bits 10 to 0,
       combinational, spares by distance from the count registers
     - 66 in 12 groups
     - -7.69 ns
     - +0.88 ns
     - 2.518 ns
     - 33
   * - ``full_registered``: the same, held in group 30's spare flop
     - 69 in 13 groups
     - -3.89 ns
     - +0.18 ns
     - 2.511 ns
     - 34
   * - ``upper``: index bits 9 to 5 against count bits 10 to 5,
       combinational, spares by distance
     - 39 in 6 groups
     - -1.85 ns
     - +0.88 ns
     - 1.471 ns
     - 10
   * - ``upper_placed``: the same, spares placed by hand along the channel,
       the long net on Metal4 and Metal5
     - 39 in 5 groups
     - +0.13 ns
     - +0.88 ns
     - 0.593 ns
     - 1
   * - ``upper_registered``: the same, held in group 30's spare flop, with a
       relay buffer in group 25
     - 45 in 8 groups
     - +2.51 ns
     - +0.18 ns
     - 0.477 ns
     - 0

The full comparison cannot close. All 22 count bits of both streams need a
gate near their registers, where groups 23 and 26 hold 20 cells, and its nets
to farther groups reach 2.5 ns of transition whether the result is held in a
flop or not.

The comparison of bits 9 to 5, combinational and placed by hand, was routed
in a trial with the ECO stage (``eco/rev4_capture_metal.tcl`` with
``REV4_PLAN`` set to the variant's plan, into a scratch folder). The stage
passed its own checks (no cell changed, no DRC marker, no antenna violation)
and the flow's extraction read -0.005 ns of setup at the slow corner. The
sign-off's slack and electrical checks on that layout (``--only
slack,electrical``) failed::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_spare_cells.group37_mux0/A1 0.6159 ns (at most 0.6)
   fail setup/func/slow_1p08V_125C: -0.26436 ns (at least 0), u_capture.read_half$_DFFE_PP0P_/Q to u_cdc_bridge.response_data[25]$_DFFE_PP_/D; 4 of 14617 endpoints miss, by 0.3559 ns in all

The global route had read this variant 0.4 ns better than the sign-off. An
earlier hand placement, with the select in group 25, read -0.01 ns at global
route and -0.218 ns after detailed routing in the flow's extraction.

Holding the comparison one cycle ahead in group 30's spare flop gives it the
whole cycle. Both address registers hold the read index from the first cycle
of the read, so the result is ready for the acknowledge. That variant is
revision 4's plan (``eco/rev4_plan.tcl``).

The register in the RTL
-----------------------

The first RTL of the held variant wrote the register in ``dpd_capture``
(``u_capture.reached``). The sign-off's equiv check passed against its
synthesis, but its rtl check failed, because it pairs registers by name::

   FAIL  rtl          5 of 6 items passed, 247 s
   registers: 1 of 7069 registers' next states differ from the RTL: u_spare_cells.group30_flop0

The patch now gives group 30's flop the comparison in ``dpd_spare_cells``
(two ports, wired in ``helenium_dpd``), and both checks pass (run 26).

Not done
--------

No variant of the full comparison was placed by hand, since the count of
cells within reach of the count registers rules it out. The antenna estimate
on the global routes found no violation in any variant. The mapping reports
are in ``build/helenium_dpd_taps3_rev4/map/VARIANT/map.rpt`` and are not
committed.
