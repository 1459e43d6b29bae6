Run 19: revision 3 of the three-tap part, design, synthesis and outline
=======================================================================

Revision 3 takes 10% off the cells and the workload power of the derivative
at design revision 2 (run 13: 61,650 synthesized cells without the nine
SRAMs, 74.31 mW). Run 18 showed where they go. The registers and the clock
tree draw about two thirds of the power, and the 7,667 hold multiplexers of
registers with an enable take 12% of the cells, 5,018 of them in the engine.
The kit has no enable flip-flop, so we put every bank of registers that
shares a load condition behind a ``dpd_clock_gate`` whose enable is that
condition, and dropped the multiplexers. The copies of the changed units are
in ``rtl/rev3/``. The released files did not change, and a rebuild of the
four earlier configurations from a clean clone of commit c346365 gave their
final DEFs byte for byte (``7f397649acbfa869``, ``5958463ec856ba0f``,
``acf89e010c2bd417``, ``ab1fe0c366958270``, the same as run 17).

Synthesis
---------

Each step was synthesized with the derivative's settings (``make synth
CONFIG=helenium_dpd_taps3_rev3``). Counts include the nine SRAM macros. The
channel and engine steps were measured apart, each from revision 3's first
copy.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Estimate of slack (ns)
   * - derivative, design revision 2 (run 13)
     - 61,659
     - -1.34
   * - revision 3's copy, revision byte 3
     - 61,584
     - -1.23
   * - channel delays, interpolators, NCO mixers, precorrector stages and
       capture registers, 34 gates
     - 59,022
     - -1.14
   * - engine, 51 gates (MAC ring 792 flops alone: -1,951)
     - 55,630
     - -1.14
   * - both, with 504 spare cells and the revision field (commit 9b1f776)
     - 53,508
     - -1.08 (met by 0.13 ns by the estimate of the layout)
   * - coefficient set and update count back on the core clock, 19 gates
       fewer (commit c02e3f1, the RTL freeze)
     - 54,386
     - met by 0.16 ns by the estimate of the layout

Synthesis gives the same netlist for the same input, but moves by 150 to 200
cells between nearly identical ones, so single steps of that size were not
judged. At its freeze revision 3 has 54,377 cells without the SRAMs, 2.0%
under the locked bound of 55,485, and 7,044 registers, the derivative's and
eight spare flops.

The same breakdown as run 18 on revision 3 at commit 9b1f776
(``tools/breakdown_synth.sh helenium_dpd_taps3_rev3``, hierarchy kept, 54,517
cells), before the coefficient set went back to the core clock:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, derivative
     - Cells, revision 3
     - Enable multiplexers, derivative
     - Enable multiplexers, revision 3
   * - u_adapt
     - 5,829
     - 3,498
     - 1,850
     - 26
   * - u_adapt.u_mac
     - 9,438
     - 7,381
     - 1,716
     - 0
   * - u_adapt.u_basis
     - 5,688
     - 4,498
     - 885
     - 8
   * - u_adapt.u_rebuild
     - 2,670
     - 2,203
     - 487
     - 16
   * - u_adapt.u_divider
     - 2,008
     - 1,907
     - 80
     - 37
   * - u_precorrector
     - 4,093
     - 3,436
     - 503
     - 64
   * - interpolators (two)
     - 7,453
     - 6,724
     - 579
     - 0
   * - NCO mixers (two)
     - 7,494
     - 7,078
     - 326
     - 0
   * - channel delays (two)
     - 1,758
     - 1,146
     - 516
     - 34
   * - u_capture
     - 886
     - 752
     - 137
     - 5
   * - gain taps, register file, bridge, slave, rest
     - 14,970
     - 15,894
     - 588
     - 577
   * - total
     - 62,287
     - 54,517
     - 7,667
     - 767

The rest grew by the 504 spare cells and their ties. The multipliers, about
40% of the cells, did not change. The engine keeps its schedule: its MAC,
basis and divider operators are busy in every cycle of the 18-cycle period,
and narrowing the estimate accumulators from 40 to 38 bits would save some 10
to 20 cells, so they stay.

Tests on the way
----------------

The testbench refused revision 3 in every run (``ID 48440303``), because its
model package accepts design revisions 1 and 2 only. ``make
test-revision-2`` builds revision 3 with the revision field at 2, and its 24
runs passed after each step. The workload figures stayed at 2.000 cycles per
sample, 2 pass-through cycles and 21,560 update cycles.

Two faults were found on the way and fixed in the RTL. With the new gates on
``scan_en`` or ``test_mode``, the phase run's test-mode part failed ("DAC port
moved to 0000,3fe6 without dac_valid"), because a bank without a hold path
loads in every cycle while its gate is forced open. The new gates take
``scan_en`` alone. Without a clock during reset, Verilator runs that started
with the reset already low left the coefficient set unreset, and the DAC read
0,0 after the first rebuild. A first fix opened every engine gate while the
reset was asserted, which made the unit proofs against revision 2 fail or
stay open, because the checker does not take such a gate as an enable. The
second opened only the coefficient and update-count gates during reset (commit
9b1f776), and the engine's own proof against revision 2 stayed open after 400
seconds (run 20). The coefficient set and the count now stay on the core clock
with their hold multiplexers, as in revision 2, for 878 cells more.

Outline
-------

The first placement after the clock tree of commit 9b1f776's RTL, on the
derivative's outline, held 1,632,941 um2 of cells and SRAMs (629,800 of them
the nine SRAMs). At 52% that needs 3,140,271 um2 of core, which a 2:1 die
with the 20 um margins gives at 2,566 x 1,283 um. We fixed 2,570 x 1,285 um
(core 2,530 x 1,245 um, die 3,302,450 um2, 3.0% under the derivative), and
the first placement after the tree on it read 52.05%. The outline was kept
at the freeze, whose 878 more cells add 6,066 um2 at synthesis (run 21). The
derivative's arrangement fits with room: the east stack of capture rows and tables needs
under 570 um of the 1,245 um core height below the north pair, and the 80 and
120 um channels stay. The configuration holds the outline as a die-area goal
of its own.

Spare groups first went in as placed cells, and legalization spread one
group over 25.6 um from its centre on the smaller die, which
``check-spare-cells`` failed. The clusters are now held FIRM on whole sites,
stepping clear of each other, and the widest group spans under 25 um. At the
freeze the farthest-point choice of grid spots left the south-east quadrant,
mostly SRAMs, with 5 groups against the check's 6, so each quadrant now
first gets its share of an eighth of the groups.
