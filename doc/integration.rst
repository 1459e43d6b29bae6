===============================
Helenium-DPD integration notes
===============================

Helenium-DPD goes into the chip as one hard block, ``helenium_dpd``, with its
modulator side on the west edge, its DAC side on the east edge, the
observation receiver on the south edge and the fabric on the north edge. It
takes two asynchronous clocks with a reset each, and it is powered through
TopMetal1 straps that the chip feeds from its TopMetal2 straps. Two parts are
offered, both at design revision 5 (release 1.5): the two-tap part, whose
outline of 2,440 x 1,220 um is derived in the specification, section
Floorplan, and the three-tap part, whose outline of 2,570 x 1,285 um is
revision 3's (specification, section Revision 3 of the three-tap part). Both
have the same pins in the same order, release 1.0's. The parts of releases
1.0 to 1.4 are listed below with the faults that revision 5 mends.

Parts
=====

Each part is built from one configuration, and software tells the design
revisions apart by the ID register. The parts of revision 5 are built from
this checkout. The earlier ones are built from commit b3823e8 (release 1.4),
where their configurations and every make target that the sections
Revisions to Revision 4 of the three-tap part name still run.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 12 14

   * - Part
     - Release
     - Configuration
     - Design revision
     - ID
   * - engineering samples
     - 1.0, base revision
     - ``helenium_dpd``
     - 1
     - 0x4844_0102
   * - first production parts, two taps
     - 1.0, ECO revision
     - ``helenium_dpd`` (``make eco``)
     - 1
     - 0x4844_0102
   * - revision 2 of the two-tap part, production
     - 1.2
     - ``helenium_dpd_rev2``
     - 2
     - 0x4844_0202
   * - three-tap derivative
     - 1.1
     - ``helenium_dpd_taps3``
     - 2
     - 0x4844_0203
   * - revision 3 of the three-tap part
     - 1.3
     - ``helenium_dpd_taps3_rev3``
     - 3
     - 0x4844_0303
   * - revision 4 of the three-tap part
     - 1.4
     - ``helenium_dpd_taps3_rev4``
     - 4
     - 0x4844_0403
   * - revision 5 of the two-tap part, production
     - 1.5
     - ``helenium_dpd_rev5``
     - 5
     - 0x4844_0502
   * - revision 5 of the three-tap part, production
     - 1.5
     - ``helenium_dpd_taps3_rev5``
     - 5
     - 0x4844_0503

The two revisions of release 1.0 read the same ID, so software cannot tell
engineering samples from the first production parts. Production of both
designs moves to revision 5, and section Revision 5 lists what the earlier
parts get wrong.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the chip provides
   * - ``core_clk``
     - 120 MHz (8.333 ns). The channel sources' sample rate must be derived
       from it (section Sample streams). In ``scan_shift`` the 25 MHz (40 ns)
       tester clock.
   * - ``fabric_clk``
     - 60 MHz (16.666 ns), the AHB clock of the fabric, with no phase
       relation to ``core_clk``. In ``scan_shift`` the same tester clock as
       ``core_clk``.
   * - ``core_rst_n``
     - active low, asserted and released at any time. The block synchronizes
       the release itself.
   * - ``fabric_rst_n``
     - active low, asserted at any time and released by a register on
       ``fabric_clk``, as AMBA defines the AHB reset. The release is timed
       like an AHB input (section Port timing).
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation. ``test_mode`` changes only while both
       resets are asserted.

The minimum length of a reset counts the cycles in which each side of the
bridge learns of the other's reset, so both clocks must run while a reset is
asserted. Either reset, alone or together with the other, must be held asserted
for at least 16 ``fabric_clk`` cycles (266.7 ns, 32 ``core_clk`` cycles), in
``scan_shift`` too. The resets may be asserted and released in either order.
A core reset leaves the AHB slave running, and it answers every core access
with ERROR until the core is out of reset. A fabric reset leaves the sample
path running.

The core is out of reset from the cycle that starts at the second rising edge
of ``core_clk`` after ``core_rst_n`` rises (core cycle 0). An AHB address
phase sampled at the first or second ``fabric_clk`` edge after the start of
core cycle 0 still gets ERROR, and the first one served is sampled at the
third edge, or at the fourth if the release falls in the capture window of the
first synchronizer flop. ``fabric_rst_n`` rises just after a ``fabric_clk``
edge. Design revision 1 accepts and serves a transfer presented in that
cycle. With the core running, design revision 2 answers ERROR at the first
two edges after the release and serves the third (interface description,
section Bridge timing).
Every bus master must keep the wait given in the interface description,
section First transfer after a reset, which holds for both revisions.

Erratum of release 1.0
----------------------

Both revisions of release 1.0 are design revision 1 (ID 0x4844_0102). A
transfer presented at the first ``fabric_clk`` edge after the later of the two
reset releases can be served twice when core cycle 0 starts between that edge
and the next, which is about half of the fabric period. It ends with ERROR, a
write in it takes effect anyway, and every later read returns the data of the
transfer before it, until the next reset. This can happen with the resets
released together and with either one leading. In the testbench's sweep of
834 releases over the three release orders (core first, fabric first and both
together), with the first transfer at that edge, revision 1 served a transfer
twice in 191: 157 of the 278 with both resets released together, 14 with the
core reset first and 20 with the fabric reset first.
Design revision 2 (revision 2 of the two-tap part and the three-tap
derivative) answers ERROR in that window instead.

Earlier editions of these notes and of the interface description gave the
window as a band of about 0.12 ns in every 16.7 ns. That was wrong. The band
described only a transfer presented at that first edge in the pattern of the
testbench's reset sweep. The testbench's reset_fabric test passes on revision 1
with its default seed, but 324 of seeds 1 to 400 fail on revision 1, while
all 400 pass on revision 2.

The chip avoids the erratum by presenting no transfer to the block until the
fabric has seen the core running. Waiting four ``fabric_clk`` cycles after
both resets are high covers the whole window, and it is the rule of the
interface description, section First transfer after a reset. Releasing
``fabric_rst_n`` at least four ``fabric_clk`` cycles after ``core_rst_n``
also avoids the erratum, but not revision 2's ERROR window after a fabric
reset, so code that must run on every part keeps the wait after the later
release.


Sample streams
==============

The channel sources must deliver one sample per 16 ``core_clk`` cycles on
average, so their 7.5 MS/s must be derived from ``core_clk``. Their valids may
jitter by a few cycles, since each channel has a four-entry buffer.

The observation receiver presents ``fb_valid`` every other ``core_clk`` cycle,
with either parity. After each core reset the block aligns its sample phase to
``fb_valid`` with at most one slot of three cycles, and ``dac_valid`` then has
a fixed cycle relation to ``fb_valid``, the same after every reset. The
relation is given in the specification, section Figures, and the rule in
its section Sample timing. ``fb_valid`` must not be high in two consecutive
cycles.


Port timing
===========

The budgets are the external delays at the block's pins. Each counts from the
mean clock arrival at the block's registers of the clock named, not from the
clock's edge at the block's clock pin, so the chip sees them shifted by the
block's clock insertion delay. Minimum delays are 0 ns, so the block takes no
hold credit from outside. Inputs are assumed to be driven by ``sg13g2_buf_4``
and the clock ports by ``sg13g2_buf_8``, and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - channels
     - ``chan0_*``, ``chan1_*``
     - core
     - 3.3
     -
   * - feedback
     - ``fb_*``
     - core
     - 4.2
     -
   * - pass-through in
     - ``mon_in_*``
     - core
     - 4.6
     -
   * - pass-through out
     - ``mon_out_*``
     - core
     -
     - 4.2
   * - DAC
     - ``dac_*``
     - core
     -
     - 3.8
   * - AHB, interrupt, fabric reset release
     - ``ahb_*``, ``irq``, ``fabric_rst_n``
     - fabric
     - 8.3
     - 8.3
   * - every port in ``scan_shift``
     - all but the clocks, ``core_rst_n``, ``scan_en`` and ``test_mode``
     - tester
     - 10
     - 10

``core_rst_n`` is asynchronous and has no budget. ``test_mode`` is static, and
so is ``scan_en`` in functional operation. In ``scan_shift`` the tester holds
the functional inputs and ignores the functional outputs, which keep the
tester budget so that no port is left untimed.
The pass-through takes two ``core_clk`` cycles, so the chip may time the
monitor bus from modulator to converter as two register stages plus these
budgets.

In the base revision the mean arrival is 1.393 ns after the clock pin for
``core_clk`` and 0.464 ns for ``fabric_clk`` at the slow corner, and 0.621 ns
and 0.209 ns at the fast corner. At the slow corner, for example, channel
data may therefore reach the pin up to 1.393 + 3.3 = 4.69 ns after the
``core_clk`` edge at the block's clock pin.

Constraints and timing model
----------------------------

The committed constraints find the mean arrival with a procedure of the
sign-off environment, which the chip's tools don't have. The SDC handed over
is written instead by the router from those constraints on the final layout,
one file per mode, with every delay a plain number. Each port budget there
counts from the clock pin of one register, named with ``-reference_pin``,
which is the register nearest the mean arrival of its clock at both the slow
and the fast corner. The file's header names the two registers and gives
their arrival against the mean. A timer resolves them with the block's
netlist and parasitics, so the file serves timing of the block on its own. The
driving cells name no library, so the same file serves every corner.

At the chip the block is timed from its Liberty model, whose arcs count from
the clock pins and carry the block's clock insertion delay. Four points
matter when the model is used.

* The clock-to-output arcs are written without the block's 5% derates, while
  the setup and hold arcs already hold them. The chip's cell-delay derates
  must reach the block's instance as they reach any cell, and no check derate
  may be set on it. With the 5% derates of the block's constraints the model
  reads the outputs within 2 ps of the block's own timing.
* The hold arc of ``fabric_rst_n`` reads up to 32 ps pessimistic at the slow
  corner, which costs the chip that much hold margin on the reset release.
* ``core_rst_n``, and in ``func`` the scan inputs whose chain starts in the
  fabric domain (``scan_in[2]`` to ``scan_in[5]``), are bounded by
  ``set_max_delay`` with clock latency ignored. The model can only count them
  from the clock pin, so it reads their setup up to 1.25 ns optimistic at the
  slow corner. The chip must keep its own bound on ``core_rst_n``, and
  ``scan_in`` is static outside shift.
* The model leaves out the driving cells, which the chip sets for itself.


Pins
====

Every signal pin lies on the edge of its interface and the pins of an edge are
spread over the free span between the macros in this order. Within a bus,
bit 0 comes first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Direction
     - Order
   * - west
     - north to south
     - ``chan0_valid``, ``chan0_i``, ``chan0_q``, ``mon_in_valid``,
       ``mon_in_data``, ``chan1_valid``, ``chan1_i``, ``chan1_q`` (115 pins)
   * - east
     - north to south
     - ``dac_valid``, ``dac_i``, ``dac_q``, ``mon_out_valid``,
       ``mon_out_data`` (94 pins)
   * - north
     - west to east
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``,
       ``irq``, ``core_rst_n``, ``core_clk`` (95 pins)
   * - south
     - west to east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``fb_valid``,
       ``fb_i``, ``fb_q`` (43 pins)

The pins sit on Metal3 on the west and east edges and on Metal2 on the north
and south edges, and the block's own wiring stays on Metal1 to Metal5. The pin
order is part of the frozen design and is the same in every revision of the
two-tap part.


Power
=====

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run north
to south over the whole core and are listed in the LEF over their full length.
They are 2.2 um wide, with one strap of each net every 75.6 um (32 of VDD and
34 of VSS). The chip feeds the block only where its own TopMetal2 straps cross
those straps of the same net, with TopVia2 at the crossings. It makes no other
supply connection.

TopMetal2 over the block belongs to the chip, and the block holds no
TopMetal2 shape. The chip's straps there follow the kit's rules, in
particular TM2.bR (5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for over 50 um). TopMetal1 over the block belongs to
the block. Its LEF shows the straps as pins and obstructs the rest of the layer
over the whole outline, up to TopMetal1's minimum spacing (1.64 um) from each
strap. The chip's router therefore keeps off TopMetal1 over the block, and no
routing blockage needs to be drawn for it.

The block's sign-off IR run places its sources at the crossings of TopMetal2
straps that run west to east across the whole block, with one strap of each
net every 100 um. Counted from the block's south edge, the VDD straps lie at
50, 150, ... 1,150 um and the VSS straps at 100, 200, ... 1,100 um. The chip's
pattern must cross every TopMetal1 strap at least that often, or the block's
drop must be checked again with the chip's pattern.

The block's share of the IR budget is 2% of the 1.2 V supply (24 mV) on each
of VDD and VSS, measured from the crossings to its cells. With that pattern the
sign-off run measured 0.08% on each at the typical corner, on the workload's
63.3 mW. Both figures are estimates, since the SRAMs' current comes from their
Liberty models.
The chip's own drop down to the crossings comes on top of the block's, since
the two add, so the chip's budget must hold both.


Fill
====

The block carries no fill on any layer, and the kit's density rules were not
run on it, since the sign-off DRC leaves density out. Its own densities have
not been measured. The chip's fill and the chip's density run cover the
block's outline together with the rest of the die. The kit's density rules ask
for the following.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Whole chip
     - Every 800 x 800 um window (stepped by 400 um)
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%, fill included
   * - TopMetal1, TopMetal2
     - 25% to 70%
     -

The outline spans several windows, and each holds SRAMs and standard-cell
rows. Fill may not enter an SRAM on Metal1 to Metal4, which are the SRAM's
own, and the rows are closed with filler cells, so the windows over the block
reach their densities mostly through the block's own shapes. The chip's
density run on the merged layout is the check for them. Fill over the block
must keep the kit's fill spacings to the block's shapes (0.42 um on Metal1 to
Metal5, 3 um on TopMetal1 and TopMetal2).

On TopMetal1, fill may go only between the block's straps, at least 3 um from
each, and never over them. The straps cover about 5.6% of the outline, so the
chip's TopMetal1 fill or its wiring elsewhere must make up the global 25%.
Fill on Metal1 to Metal5 inside the outline adds capacitance to the block's
wires that its SPEF and timing model leave out. Such fill is allowed only if
the chip times the block again with the fill in place.


Scan
====

The block has eight scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. To shift, the chip applies the ``scan_shift`` mode of the
specification (section Modes) and holds both resets released, because the
chains run through flops with asynchronous resets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``func``
     - ``scan_shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``core_clk``, ``fabric_clk``
     - 120 MHz and 60 MHz, asynchronous
     - one 25 MHz tester clock on both
   * - ``core_rst_n``, ``fabric_rst_n``
     - as in section Clocks and resets
     - held high
   * - ``scan_in[7:0]``
     - held static
     - chain inputs, 10 ns budget
   * - ``scan_out[7:0]``
     - follows the last flop of each chain, not to be used
     - chain outputs, 10 ns budget

Every flip-flop of the block is on a chain. At TAPS = 2 there are 6,067 flops,
and each chain holds 758 or 759 of them, so the chains are balanced within one
flop. A lock-up latch (``sg13g2_dllrq_1``) sits wherever a chain passes from
one clock tree to the other, which happens once on five of the chains. No chain
ends on the first stage of a synchronizer.

The scan order (chain, position, instance and clock for each flop and lock-up
latch) is handed over with the views. It is frozen for the ECO and for
revision 2 of the two-tap part, so all three revisions of the two-tap part hand
over the same file.


Hand-off
========

Each part comes with the views below and its run records, in
``build/helenium_dpd_rev5/views/`` (two taps) and
``build/helenium_dpd_taps3_rev5/views/`` (three taps). The parts of releases
1.0 to 1.4 had the same set of views.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - View
     - File
     - Content
   * - GDS
     - ``helenium_dpd.gds``
     - the full layout with the kit's cells and SRAMs merged in
   * - netlist
     - ``helenium_dpd.v``
     - Verilog with the scan chains stitched, proved equivalent to the RTL
   * - SPEF
     - ``helenium_dpd.spef``
     - the parasitics of the layout flow's own extraction, one for every
       corner
   * - LEF
     - ``helenium_dpd.lef``
     - the abstract with the outline, the signal pins, the TopMetal1 supply
       pins, and obstructions on Metal1 to Metal5 and on TopMetal1 everywhere
       but on and beside the straps (none on TopMetal2)
   * - Liberty
     - ``helenium_dpd_slow_1p08V_125C.lib``, ``helenium_dpd_typ_1p20V_25C.lib``,
       ``helenium_dpd_fast_1p32V_m40C.lib``
     - the timing model of each corner, each written in a session of its own
       from the ``func`` constraints without their driving cells
   * - SDC
     - ``helenium_dpd.func.sdc``, ``helenium_dpd.scan_shift.sdc``
     - the constraints of each mode as plain SDC (section Constraints and
       timing model)
   * - scan order
     - ``helenium_dpd.scan_order.txt``
     - the part's scan order (section Scan)
   * - pin order
     - ``helenium_dpd.pin_order.txt``
     - the order of section Pins, as a file for the chip's floorplan, also
       committed as ``doc/pin_order.txt`` (two taps) and
       ``doc/pin_order_taps3.txt`` (three taps)
   * - checksums
     - ``SHA256SUMS``
     - the SHA-256 sum of every view above

The timing models and the SPEF rest on the flow's single extraction, while the
sign-off extracts with maximum RC at the slow corner and minimum RC at the fast
one, so the models' figures are estimates to that extent.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - What it does
   * - ``make views``
     - the two-tap part's views, from ``build/helenium_dpd_rev5/final/``, or
       with ``CONFIG=helenium_dpd_taps3_rev5`` the three-tap part's
   * - ``make check-views``
     - reads the views back (below)
   * - ``make check-views-fails``
     - shows the read-back failing on a slow model with one setup arc 0.5 ns
       longer, on a LEF with one pin moved by 10 um, on one with a TopMetal1
       obstruction rectangle left out and on one with TopMetal1 obstructed
       over the straps too

The read-back compares the LEF's outline and pins with the final layout, and
the pins of LEF, Liberty and netlist with each other. It checks that the
TopMetal1 obstruction and the supply pins, with the spacing between them,
cover the whole outline, and that no obstruction comes nearer a supply pin
than that spacing. It instantiates the block from its LEF and Liberty in a top
of its own, at each corner, and
compares the worst setup and hold slack at every port with the block's own
timing of that port (final netlist, its SPEF, the kit's Liberty of the corner
and the ``func`` constraints). Both count the budgets from the clock pin for
this comparison. The model may read at most 10 ps optimistic and at most
50 ps pessimistic, since an optimistic model hides a violation at the chip and
a pessimistic one only costs margin. The ports bounded by ``set_max_delay``
(section Constraints and timing model) are listed as waived. The read-back
also reads each handed-over SDC in the plain timer at the slow and fast
corners, checks that it holds only SDC commands, and compares every port's
slack and the worst slack of every clock with the committed constraints
within 20 ps. The two pick their reference registers for different corners,
and two registers equally near the mean can differ by a few ps in their early
and late arrivals.

Revisions
---------

This section and the four after it describe the parts of releases 1.0 to
1.4. The ECO revision repairs hold to a 60 ps uncertainty and the transition of
data nets to 0.6 ns, on the routed base database and under constraints of its
own (the base ones with those two values changed). It leaves the clock tree,
the SRAMs, the pins, the power grid and the scan order as they are. Revision 2
of the two-tap part starts from the ECO revision's layout and changes only
the logic of design revision 2 (section Revision 2 of the two-tap part).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - Base revision
     - ECO revision
     - Revision 2 of the two-tap part
   * - design revision, ID
     - 1, 0x4844_0102
     - 1, 0x4844_0102
     - 2, 0x4844_0202
   * - hold uncertainty, data transition limit
     - 40 ps, 1.0 ns
     - 60 ps, 0.6 ns
     - 60 ps, 0.6 ns
   * - outline, pins and supply pins in the LEF
     - as in the Pins and Power sections
     - the same, as ``make check-lef-frozen`` shows
     - the same as the ECO revision's, as ``make check-lef-frozen
       CONFIG=helenium_dpd_rev2`` shows
   * - LEF obstructions and antenna figures
     - own
     - may differ, since the repair reroutes some nets
     - may differ, since the patch and its repair reroute some nets
   * - scan order and pin order
     - own
     - the same as the base revision's
     - the same as the base revision's
   * - GDS, netlist, SPEF, Liberty and SDC
     - own
     - own, to be used together
     - own, to be used together

The ECO revision's sign-off (run 08 in the run records) gave a worst setup
slack of +0.761 ns (functional mode, slow corner) and a worst hold slack of
+0.073 ns at 60 ps of uncertainty (fast corner, both modes), against +0.755
and +0.093 ns at 40 ps in the base revision. Its worst data-net transition is
0.525 ns at the slow corner. It adds 69 cells (60 buffers for transition, 9
for hold), resizes 51 and moves 17 of the base revision's 63,506 instances.


Three-tap derivative
====================

The derivative (release 1.1) is the same block at three memory taps, with a
third gain table and design revision 2. It is built for production to the
production limits from the start, 60 ps of hold uncertainty and 0.6 ns of
data transition, and has no ECO revision. Its views are built by ``make views
CONFIG=helenium_dpd_taps3`` into ``build/helenium_dpd_taps3/views/``, with the
same files as in section Hand-off, and read back by ``make check-views
CONFIG=helenium_dpd_taps3``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0 (both revisions)
     - Derivative
   * - outline
     - 2,440 x 1,220 um
     - 2,610 x 1,305 um
   * - SRAMs
     - eight
     - nine, tap 1's table 2 um above the reference capture row
   * - pins
     - section Pins
     - the same names, edges and sequence at wider pitches
       (``doc/pin_order_taps3.txt``, checked against release 1.0's by
       ``make check-pin-order``)
   * - TopMetal1 straps
     - 32 VDD and 34 VSS
     - 37 VDD and 37 VSS, at the same pitch
   * - ID register
     - 0x4844_0102
     - 0x4844_0203
   * - bus after a fabric reset
     - a transfer in the first cycle is served
     - ERROR until the fabric has seen the core running (below)
   * - hold uncertainty, data transition limit
     - 40 ps and 1.0 ns (ECO revision: 60 ps and 0.6 ns)
     - 60 ps and 0.6 ns
   * - scan
     - eight chains of 758 to 760 flops
     - eight chains of 879 or 880 flops

The derivative's sign-off (run 12) gave a worst setup slack of +0.982 ns
(functional mode, slow corner), a worst hold slack of +0.094 ns at 60 ps of
uncertainty (fast corner, both modes) and a worst data-net transition of
0.551 ns at the slow corner. Its port budgets count from the mean register
arrival, as in section Port timing, and its handed-off constraints are plain
SDC written on its own final layout. Where the chip was floorplanned for
release 1.0, the pins keep their edges and order but move along each edge,
and the block is 170 um wider and 85 um taller.


Revision 2 of the two-tap part
==============================

Revision 2 of the two-tap part (release 1.2) replaces release 1.0's ECO
revision in production. It is the ECO revision's layout with design revision
2 patched in by a functional ECO, so the chip sees the same block in outline,
pins and their order, supply pins, timing arcs, constraints and scan chains.
Against the ECO revision's 63,575 instances it adds 6 cells, removes 1,
resizes 1 and moves none (specification, section Revision 2 of the two-tap
part).

At the ports and registers it differs from the ECO revision in two ways.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ECO revision
     - Revision 2 of the two-tap part
   * - ID register
     - 0x4844_0102
     - 0x4844_0202
   * - address phase sampled at the first two ``fabric_clk`` edges after
       ``fabric_rst_n`` rises, with the core running
     - served with OKAY
     - ERROR, and the third edge is served (interface description, section
       Bridge timing)

A fabric reset alone, or one released four ``fabric_clk`` cycles after the
core reset as release 1.0's workaround allowed, is therefore followed by
about two edges of ERROR. Boot code that reads at the first edge after such a
release works on engineering samples and takes a bus error on this part.
Code for every part must keep the wait of the interface description, section
First transfer after a reset.

Its views are built by ``make views CONFIG=helenium_dpd_rev2`` into
``build/helenium_dpd_rev2/views/``, with the same files as the ECO revision
(section Hand-off), and read back by ``make check-views
CONFIG=helenium_dpd_rev2``. The LEF equals the ECO revision's in outline, pins
and supply pins, which ``make check-lef-frozen CONFIG=helenium_dpd_rev2``
compares, and the pin order equals release 1.0's, which ``make
check-pin-order CONFIG=helenium_dpd_rev2`` compares. The scan order file is
release 1.0's.

The sign-off of revision 2 (run 16 in the run records) times the layout with
the ECO's constraints. Its worst setup slack is +0.761 ns (functional mode,
slow corner), its worst hold slack +0.073 ns at 60 ps of uncertainty (fast
corner, both modes) and its worst data-net transition 0.525 ns at the slow
corner, the same as the ECO revision's to the picosecond. Power on the
workload run is 63.3 mW, as in release 1.0.


Revision 3 of the three-tap part
================================

Revision 3 of the three-tap part (release 1.3) is design revision 3, and it
was the production part of the three-tap design until revision 4. It gates the
clocks of most register banks where the derivative recirculated them through
hold multiplexers, and it adds spare cells and a revision field that a metal
change can set (specification, section Revision 3 of the three-tap part).
At the ports it behaves as the derivative does, apart from the ID register.
It is built to the same production limits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Derivative
     - Revision 3
   * - outline
     - 2,610 x 1,305 um
     - 2,570 x 1,285 um, 3.0% less die area
   * - SRAMs
     - nine
     - nine, in the derivative's arrangement
   * - pins
     - release 1.0's names, edges and sequence
       (``doc/pin_order_taps3.txt``)
     - the same names, edges and sequence at pitches of its own
       (``doc/pin_order_taps3_rev3.txt``, checked by ``make check-pin-order
       CONFIG=helenium_dpd_taps3_rev3``)
   * - ID register
     - 0x4844_0203
     - 0x4844_0303
   * - hold uncertainty, data transition limit
     - 60 ps and 0.6 ns
     - 60 ps and 0.6 ns
   * - clock gates in test
     - ``scan_en`` or ``test_mode`` opens all three
     - ``scan_en`` opens them, and ``test_mode`` alone does not
   * - scan
     - eight chains of 879 or 880 flops
     - eight chains of 880 or 881 flops, with eight spare flops among them

The chip's floorplan for the derivative fits revision 3 with 40 um to spare
in width and 20 um in height, but the pins move along each edge, so the chip
must take the new LEF and pin order. The workload power of revision 3 is given
in the results table of the README.

Scan works as in section Scan. In ``scan_shift`` both ``scan_en`` and
``test_mode`` are 1, and every gated bank shifts. With ``scan_en`` at 0 each
gate follows its functional enable whatever ``test_mode`` is, so a capture
cycle clocks a gated bank only where that enable is true. Only the engine's
busy gate still opens on ``test_mode``, as in the derivative.

Revision 3 is the first layout with spare cells. Its 48 spare groups each hold
two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2 and a buffer,
and eight of them also hold a scan flop on ``core_clk``. Sixteen groups stand
at the bus bridge, the register file and the engine's sequencer, and the other
32 on a 40 um grid over the core, away from the SRAMs. The revision field has
a tie-high and a tie-low cell for each bit of the ID's revision byte, near the
register file. A later revision that changes the ID or a few gates can
therefore keep revision 3's base layers and change metal and vias only. Such a
change reconnects the spare cells' pins to the nets it needs and routes those
nets again, and it moves no cell. ``make revision-metal`` shows it on bit 0 of
the field, which gives a layout that reads revision 2. The outline, pins and
supply pins then stay as they are, while the LEF obstructions may differ
where nets are rerouted.

Its views are built by ``make views CONFIG=helenium_dpd_taps3_rev3`` into
``build/helenium_dpd_taps3_rev3/views/`` and read back by ``make check-views
CONFIG=helenium_dpd_taps3_rev3``. The set is the derivative's, which is that
of section Hand-off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the full layout with the kit's cells and SRAMs merged in
   * - netlist
     - Verilog with the scan chains stitched and the spare cells in place
   * - SPEF
     - the parasitics of the flow's extraction
   * - LEF
     - the abstract with the outline, the signal pins and the TopMetal1
       supply pins
   * - Liberty
     - one model each at the slow, typical and fast corner
   * - SDC
     - the constraints of ``func`` and of ``scan_shift`` as plain SDC
   * - scan order
     - revision 3's own, with the spare flops and the lock-up latches
   * - pin order
     - revision 3's positions in release 1.0's sequence


Revision 4 of the three-tap part
================================

Revision 4 of the three-tap part (release 1.4) takes over production of the
three-tap design from revision 3, at design revision 4. It is revision 3's final layout with a
change in metal only. Spare cells of revision 3 are connected so that the
capture windows return what a stopped capture wrote, and the revision field
is moved to 4 (specification, section Revision 4 of the three-tap part). No
cell is added, removed, moved or resized. Nothing changes at the pins, and the
production limits, the constraints and the scan order are revision 3's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision 3
     - Revision 4
   * - ID register
     - 0x4844_0303
     - 0x4844_0403
   * - capture windows after a core reset, before a capture has completed
     - every word reads 0 (erratum below)
     - words that the last capture reached in whole blocks of 32 samples
       return their samples (interface description, section Windows)
   * - outline, signal pins and supply pins in the LEF
     - 2,570 x 1,285 um, as in section Revision 3 of the three-tap part
     - the same
   * - pin order
     - ``doc/pin_order_taps3_rev3.txt``
     - the same file
   * - layers
     - own
     - revision 3's base layers and TopMetal1, so only Metal1 to Metal5 and
       their vias differ
   * - LEF obstructions
     - own
     - may differ where nets were routed again
   * - scan order
     - own
     - revision 3's
   * - GDS, netlist, SPEF, Liberty and SDC
     - own
     - own, to be used together

A chip floorplanned for revision 3 takes revision 4 in the same place with
the same pin connections. It must still take revision 4's views, since the
GDS, the netlist, the parasitics and the timing models are new.

Its views are built by ``make views CONFIG=helenium_dpd_taps3_rev4`` into
``build/helenium_dpd_taps3_rev4/views/`` and read back by ``make check-views
CONFIG=helenium_dpd_taps3_rev4``. The set is revision 3's. The sign-off's
frozen table holds the outline, pins, pin order and base layers against
revision 3's final layout, and the pin order file is compared with
``doc/pin_order_taps3_rev3.txt``. The sign-off figures of revision 4 are in
the run records of run 26 and of release 1.4's run 27, which gave the same
final layout and figures from a clean checkout.

Erratum of revisions 1 to 3
---------------------------

Every part before revision 4 of the three-tap part (design revisions 1 to 3)
reads 0 from every word of CAPTURE_REF and CAPTURE_FB after a core reset until
one capture has completed. That includes the words that a stopped capture
wrote. A bring-up sequence that starts a capture with the observation receiver
not yet aligned, sees it never complete and stops it therefore reads nothing
back, not even the reference stream, which did fill (design review, R4-01 and
M4-04).

After each core reset, software must let one capture complete before it
relies on the windows of a stopped capture. A capture completes only when both
streams are full, and the feedback count moves only on ``fb_valid``, so the
observation receiver must be presenting ``fb_valid``. Any data will do, and
FB_OFFSET 0 completes soonest. With no feedback at all, both windows read 0
on these parts. Revision 4 needs no workaround, although it returns a stopped
capture's words only in whole blocks of 32 samples until a capture has
completed.


Revision 5
==========

Revision 5 of both designs (release 1.5) is the production part of each. The
two-tap part is a new layout of release 1.0's outline and pins, and the
three-tap part a new layout of revision 3's, with its spare cells and
metal-programmable revision field. Both are built under the production hold
uncertainty of 60 ps and data transition limit of 0.6 ns from the first run,
and neither has an ECO revision. A chip floorplanned for an earlier part of
the same tap count takes the revision 5 part in the same place with the same
pin connections, and must take its new views.

Revision 5 mends these faults of the earlier parts (specification, section
Revision 5). The earlier parts keep them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Parts
     - Workaround on those parts
   * - after STOP in a fit, REBUILD, INITIALIZE and every later update
       write tables that do not follow the coefficients, until a core reset
     - revisions 1 to 4
     - a core reset after any STOP that may have met a fit, or UPDATE
       after STOP before any REBUILD or INITIALIZE, since an update's
       capture clears the fault
   * - the feedback sample paired with CAPTURE_REF 0 depends on the cycle
       in which the command reached the core, one sample apart at random
     - revisions 1 to 4
     - none in software, since the fabric clock is asynchronous. An
       alignment that tolerates one sample of jitter in FB_OFFSET is needed.
   * - TERM_FLAGS read during an update returns part of the old and part
       of the new flags
     - revisions 1 to 4
     - read TERM_FLAGS only while the engine is idle
   * - a transfer at the first fabric edge after both resets is served
       while the core is in reset (section Erratum of release 1.0)
     - revision 1
     - four fabric cycles of wait after both resets (section First transfer
       after a reset of the interface description)
   * - a stopped capture's windows read 0 after a core reset (section
       Erratum of revisions 1 to 3)
     - revisions 1 to 3, and revision 4 outside whole blocks of 32
     - let one capture complete after each core reset

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Two-tap part
     - Three-tap part
   * - ID register
     - 0x4844_0502
     - 0x4844_0503
   * - outline
     - 2,440 x 1,220 um
     - 2,570 x 1,285 um
   * - pin order
     - ``doc/pin_order.txt``
     - ``doc/pin_order_taps3.txt``, the same names, edges and sequence
   * - views
     - ``make views``, in ``build/helenium_dpd_rev5/views/``
     - ``make views CONFIG=helenium_dpd_taps3_rev5``, in
       ``build/helenium_dpd_taps3_rev5/views/``
   * - spare cells and revision field
     - none
     - revision 3's, with the field at 5

The sign-off figures of both parts are in runs 29 and 30 of the run records.
