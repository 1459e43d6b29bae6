===============================
Helenium-DPD integration notes
===============================

Helenium-DPD goes into the chip as one hard block, ``helenium_dpd``, with its
modulator side on the west edge, its DAC side on the east edge, the
observation receiver on the south edge and the fabric on the north edge. It
takes two asynchronous clocks with a reset each, and it is powered through
TopMetal1 straps that the chip feeds from its TopMetal2 straps. The outline is
derived in the specification, section Floorplan, and is fixed at RTL freeze.
The LEF of each revision carries the final outline and pin positions.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the chip provides
   * - ``core_clk``
     - 120 MHz (8.333 ns). In ``scan_shift`` the 25 MHz tester clock.
   * - ``fabric_clk``
     - 60 MHz (16.666 ns), the AHB clock, with no phase relation to
       ``core_clk``. In ``scan_shift`` the same tester clock as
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

Each reset must be held asserted for at least the minimum length given in the
specification, section Resets, whether it is asserted alone or together with
the other. The same section gives the exact cycle in which each reset ends.
Either reset may be asserted alone. A core reset leaves the AHB slave running,
and it answers every core access with ERROR until the core is out of reset. A
fabric reset leaves the sample path running.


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

The budgets are the external delays at the block's pins, relative to the
clock named. Minimum delays are 0 ns, so the block takes no hold credit from
outside. Inputs are assumed to be driven by ``sg13g2_buf_4`` and the clock
ports by ``sg13g2_buf_8``, and every output drives 20 fF.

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
order is part of the frozen design and is the same in both revisions.


Power
=====

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run north
to south over the whole core and are listed in the LEF over their full length.
The chip feeds the block only where its own TopMetal2 straps cross those
straps of the same net, with TopVia2 at the crossings. It makes no other
supply connection.

TopMetal2 over the block belongs to the chip, and the block holds no
TopMetal2 shape. The chip's straps there follow the kit's rules, in
particular TM2.bR (5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for over 50 um).

The block's sign-off IR run places its sources at the crossings of TopMetal2
straps that run west to east across the whole block, with one strap of each
net every 100 um. The chip's pattern must cross every TopMetal1 strap at
least that often, or the block's drop must be checked again with the chip's
pattern.

The block's share of the IR budget is 2% of the supply on each of VDD and VSS,
measured from the crossings to its cells. The chip's own drop down to the
crossings comes on top of it, since the two add, so the chip's budget must
hold both.


Scan
====

The block has eight scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. To shift, the chip applies the ``scan_shift`` mode of the
specification (section Modes) and holds both resets high, because the chains
run through flops with asynchronous resets. Every flip-flop of the block is on
a chain. At TAPS = 2 there are 6,067 flops, and each chain holds 758 or 759
of them, so the chains are balanced within one flop. A lock-up latch
(``sg13g2_dllrq_1``) sits wherever a chain passes from one clock tree to the
other, which happens once on five of the chains. No chain ends on the first
stage of a synchronizer. ``scan_out`` follows the last flop of its chain in
every mode, so the chip must not rely on it in functional operation.

The layout flow writes the scan order to ``build/helenium_dpd/scan_order.txt``
(chain, position, instance and clock for each flop and lock-up latch), and
the order is frozen for the ECO.


Hand-off
========

Two revisions are handed over, the base revision for engineering samples and
the ECO revision for production. Each comes with the views below and its run
records. ``make views`` builds them in ``build/helenium_dpd/views/``, the
timing model in one session for each corner, from the functional constraints
without their driving cells.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the full layout with the kit's cells and SRAMs merged in
   * - netlist
     - Verilog with the scan chains stitched, proved equivalent to the RTL
   * - LEF
     - the abstract with the outline, the signal pins, the TopMetal1 supply
       pins, and obstructions on Metal1 to Metal5 and TopMetal1 (none on
       TopMetal2)
   * - Liberty
     - the timing model at the slow, typical and fast corners
   * - SPEF
     - the extracted parasitics
   * - SDC
     - the constraints of ``func`` and of ``scan_shift``
   * - pin order
     - the order of section Pins, as a file for the chip's floorplan
       (``doc/pin_order.txt``, generated from the final layout)
