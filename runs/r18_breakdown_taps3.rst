Run 18: cells and power of the three-tap derivative by unit, before revision 3
==============================================================================

Design revision 3 has to take 10% off both the cell count and the workload
power of the derivative (release 1.1, design revision 2). This record splits
both figures by unit so that we know where the cuts can come from. Nothing in
the design was changed.

The power figures come from the files that release 1.2's ``make signoff``
(run 17) left for the derivative: the per-instance power of its final layout
and the activity of the workload that produced it. That layout is the
derivative's release layout (final DEF ``ab1fe0c366958270``, as in run 13),
and its netlist is byte-identical to ``build/helenium_dpd_taps3/final``. The
total is 74.31 mW. The cell figures come from synthesis of the same RTL
(``HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=2``).

Cells
-----

The release synthesis is flat, so its 61,659 cells (with the nine SRAM macros)
carry no unit. We therefore ran synthesis again with every module kept, under
the same libraries, constraints and register settings. It gives 62,287 cells,
628 more than the flat build (1.0%), because nothing is optimised across
module borders. The table below gives the hierarchy run's counts and, in the
last column, each unit scaled by 61,659 / 62,287. Both runs have the same
7,036 registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable multiplexers
     - Multipliers (est.)
     - Adders (est.)
     - Rest
     - Cells
     - Scaled to flat
   * - u_adapt
     - 1,078
     - 1,850
     - 0
     - 571
     - 2,330
     - 5,829
     - 5,770
   * - u_adapt.u_mac
     - 1,159
     - 1,716
     - 4,150
     - 1,405
     - 1,008
     - 9,438
     - 9,343
   * - u_adapt.u_basis
     - 652
     - 885
     - 2,175
     - 551
     - 1,425
     - 5,688
     - 5,631
   * - u_adapt.u_rebuild
     - 352
     - 487
     - 0
     - 1,251
     - 580
     - 2,670
     - 2,643
   * - u_adapt.u_divider
     - 134
     - 80
     - 0
     - 530
     - 1,264
     - 2,008
     - 1,988
   * - u_precorrector
     - 419
     - 503
     - 849
     - 1,706
     - 616
     - 4,093
     - 4,052
   * - gain taps (three u_tap)
     - 936
     - 0
     - 9,806
     - 0
     - 2,098
     - 12,840
     - 12,711
   * - u_chan0_interp
     - 336
     - 285
     - 2,199
     - 417
     - 499
     - 3,736
     - 3,698
   * - u_chan1_interp
     - 336
     - 294
     - 2,211
     - 419
     - 457
     - 3,717
     - 3,680
   * - u_chan0_nco
     - 210
     - 163
     - 1,822
     - 445
     - 1,107
     - 3,747
     - 3,709
   * - u_chan1_nco
     - 209
     - 163
     - 1,820
     - 445
     - 1,110
     - 3,747
     - 3,709
   * - u_chan0_delay
     - 233
     - 253
     - 0
     - 88
     - 311
     - 885
     - 876
   * - u_chan1_delay
     - 233
     - 263
     - 0
     - 85
     - 292
     - 873
     - 864
   * - u_capture
     - 244
     - 137
     - 0
     - 50
     - 455
     - 886
     - 877
   * - u_regs
     - 198
     - 322
     - 0
     - 0
     - 631
     - 1,151
     - 1,139
   * - bridge (u_cdc_bridge)
     - 48
     - 67
     - 0
     - 0
     - 20
     - 135
     - 134
   * - slave (u_ahb_slave)
     - 86
     - 164
     - 0
     - 0
     - 59
     - 309
     - 306
   * - rest of the top level
     - 173
     - 35
     - 0
     - 158
     - 169
     - 535
     - 530
   * - Total
     - 7,036
     - 7,667
     - 25,032
     - 8,121
     - 14,431
     - 62,287
     - 61,659

The nine SRAM macros are counted under rest, in the delay lines, the capture
buffers and the gain taps. The rest of the top level holds the combiner, the
pass-through, the slot timer, the synchronizers and the top's own glue.

Registers and enable multiplexers are counted in the netlist. The library has
no flop with an enable, so each register with an enable gets a hold
multiplexer, which synthesis mostly builds as an ``a22oi`` or ``o21ai`` with an
inverter rather than a ``mux2``. We count as enable multiplexer every cell that
reads the register's own Q within two levels before its D, plus the inverter
between them. Counted the same way, the flat release netlist has 7,548 such
cells. The gain taps show none, because their pipeline registers load on every
clock and their staged table data sits on the gated staging clock.

Multipliers and adders are estimates. Synthesis gives the combinational cells
made-up names, so operators cannot be counted cell by cell. A second run
builds each module alone, and its estimate report then lists the operators of
every module with their planned area. Each operator is placed in the unit of
every instance of its module, and its area is turned into cells at the mean
area of that unit's logic cells. Operators whose description names a product
count as multipliers, and all other sums as adders. The report lists only the
larger operators of each module, so counters, comparators and small sums stay
in rest. A multiplier cell is on average larger than a unit's mean cell, so
the multiplier column is more likely high than low.

The largest causes by cells are the 29 listed multipliers (about 25,000
cells, 40%),
the enable multiplexers (7,667, 12%) and the registers (7,036, 11%). By unit,
the three gain taps take 12,840 cells (20.6%), each with a 25 x 16 product
for the slope and two 16 x 16 products, followed by the complex MAC (9,438),
u_adapt itself (5,829) and the basis (5,688). The 10% cut is about 6,170
cells of the flat count.

Power
-----

Every instance of the per-instance power file is put in one group:

* SRAMs are the ``RM_*`` macros.
* The clock tree is every buffer, inverter and clock gate met when walking
  back from a clock pin of a register or SRAM (CLK, GATE_N, A_CLK) towards the
  clock ports. These are the tree builder's ``clkbuf_*`` cells, the SRAM clock
  buffers and relays, and the three clock gates (1,524 cells).
* Registers are the flops and latches, by cell type. The scan lockup latches
  are included.
* The rest is combinational, including hold buffers and ties.

Registers, clock gates and SRAMs carry their RTL path and go to that unit.
Every other cell is placed by walking the final netlist forward from its
outputs, depth by depth, until registers or SRAMs are reached. The cell goes
to their unit, split evenly by count where registers of several units are
reached at the same depth. A path that ends at an output port counts for the
rest of the top level. A clock tree cell is split by the registers and SRAMs
below it in the tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree (mW)
     - Registers (mW)
     - Combinational (mW)
     - SRAMs (mW)
     - Total (mW)
     - Share
   * - u_adapt
     - 1.80
     - 4.58
     - 0.38
     - 0.00
     - 6.76
     - 9.1%
   * - u_adapt.u_mac
     - 1.91
     - 6.29
     - 2.88
     - 0.00
     - 11.09
     - 14.9%
   * - u_adapt.u_basis
     - 1.08
     - 2.90
     - 0.69
     - 0.00
     - 4.68
     - 6.3%
   * - u_adapt.u_rebuild
     - 0.64
     - 1.48
     - 0.02
     - 0.00
     - 2.15
     - 2.9%
   * - u_adapt.u_divider
     - 0.23
     - 0.60
     - 0.29
     - 0.00
     - 1.12
     - 1.5%
   * - u_precorrector
     - 0.71
     - 2.66
     - 1.91
     - 0.00
     - 5.29
     - 7.1%
   * - gain taps (three u_tap)
     - 1.49
     - 5.02
     - 6.11
     - 3.73
     - 16.34
     - 22.0%
   * - u_chan0_interp
     - 0.55
     - 2.32
     - 1.96
     - 0.00
     - 4.82
     - 6.5%
   * - u_chan1_interp
     - 0.52
     - 2.28
     - 1.92
     - 0.00
     - 4.72
     - 6.3%
   * - u_chan0_nco
     - 0.35
     - 1.47
     - 1.79
     - 0.00
     - 3.61
     - 4.9%
   * - u_chan1_nco
     - 0.34
     - 1.45
     - 1.80
     - 0.00
     - 3.59
     - 4.8%
   * - u_chan0_delay
     - 0.38
     - 1.11
     - 0.07
     - 0.03
     - 1.59
     - 2.1%
   * - u_chan1_delay
     - 0.36
     - 1.11
     - 0.06
     - 0.03
     - 1.56
     - 2.1%
   * - u_capture
     - 0.48
     - 0.78
     - 0.18
     - 0.10
     - 1.54
     - 2.1%
   * - u_regs
     - 0.32
     - 1.04
     - 0.02
     - 0.00
     - 1.38
     - 1.9%
   * - bridge (u_cdc_bridge)
     - 0.10
     - 0.22
     - 0.05
     - 0.00
     - 0.38
     - 0.5%
   * - slave (u_ahb_slave)
     - 0.19
     - 0.21
     - 0.02
     - 0.00
     - 0.42
     - 0.6%
   * - rest of the top level
     - 0.27
     - 1.33
     - 1.67
     - 0.00
     - 3.27
     - 4.4%
   * - Total
     - 11.72
     - 36.87
     - 21.83
     - 3.89
     - 74.31
     - 100%

The check against the sign-off figure::

   sum over units 74.311 mW, over groups 74.311 mW
   POWER BREAKDOWN PASS: 74.311 mW against 74.31 mW

The registers draw half of the power (36.87 mW), and 34.86 mW of that is
internal power of the flops, against 2.00 mW of switching on their outputs.
Most of the internal power is drawn at the clock pin on every edge, whether
the data changes or not, so with the clock tree (11.72 mW) the clock is the
largest single cost. Gating the banks that hold most of the time, instead of
recirculating them through the enable multiplexers, would save tree and
register power as well as multiplexer cells. By
unit, the gain taps draw the most (16.34 mW, of which 3.73 mW in their three
64 x 64 table SRAMs and 6.11 mW in their multipliers and glue), followed by
the complex MAC (11.09 mW) and u_adapt itself (6.76 mW). The 10% cut is 7.4 mW.

Commands
--------

Run from the repository root::

   tools/breakdown_synth.sh helenium_dpd_taps3 /var/cache/helenium_build/h_breakdown/synth_taps3 4
   python3 tools/breakdown_cells.py /var/cache/helenium_build/h_breakdown/synth_taps3 \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       --flat-netlist build/helenium_dpd_taps3/synth/helenium_dpd.v
   python3 scripts/power_breakdown.py \
       /var/cache/helenium_release12/signoff/helenium_dpd_taps3/power/instances.tsv \
       build/helenium_dpd_taps3/final/helenium_dpd.v --total-mw 74.31 \
       --out /var/cache/helenium_build/h_breakdown/power_taps3.tsv

The two synthesis runs take about 12 seconds at four threads and the two
scripts a few seconds each. All three take the configuration or the paths as
arguments, so the same commands can be run on revision 3
(``helenium_dpd_taps3_rev3``) once its final layout and sign-off power exist.

Estimated or unchecked
----------------------

* The multiplier and adder columns are planned operator areas turned into
  cells, not counted cells, and small operators are left in rest.
* The unit of a cell in the hierarchy run is exact, but the flat build's 628
  fewer cells are spread over the units in proportion, since the flat netlist
  cannot say where they were saved.
* The enable multiplexer count finds the multiplexers that synthesis kept
  next to the register. An enable merged deeper into the next-state logic is
  counted in rest.
* Combinational power is placed by the first registers reached, which puts
  a shared operand path into every unit that reads it at that depth. A
  change that removes a unit will not save exactly its row.
* Power is the sign-off run's own figure for the workload activity. It was
  not computed again here.
