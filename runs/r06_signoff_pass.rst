Run 06: whole sign-off run on the repaired layout
==================================================

The flow of commit cf48f8b was run from a clean build folder (synthesis to
GDS in about 8 minutes on 8 threads), and the sign-off command then ran every
check with ``--record`` (about 40 minutes, most of it the DRC deck with its
extra rules). Its verdict::

   SIGNOFF PASS helenium_dpd: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (commit f4e427b)
     - Run 06 (commit cf48f8b)
   * - setup WNS, worst mode and corner (ns)
     - +1.090
     - +0.755 (func, slow)
   * - hold WNS, worst mode and corner (ns)
     - -0.493 (scan shift, slow)
     - +0.093 (fast)
   * - slew violations
     - 24 pins, 175 ports without buffer
     - none
   * - cell area (um2)
     - 896,422
     - 911,772
   * - utilization
     - 52.3%
     - 52.9%
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power, workload (mW)
     - not run
     - 63.3
   * - static IR drop, VDD and VSS
     - not run
     - 0.08% each

Some lines of the report::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 19 of 20 caught)
   PASS  coverage     3 of 3 items passed   (lines 99.6%, branches 98.9%)
   PASS  ir           2 of 2 items passed   (VDD at 384 points, VSS at 353)
   PASS  drc          3 of 3 items passed   (density was not checked)
   PASS  lvs          11 of 11 items passed (the kit's SRAMs are black boxes)

Our own checks on the same layout: the four-state reset check on the RTL and
the final netlist, TopMetal2 (no shape, TM2.bR measured on none), utilization
(52.86%, within 52 +- 1), hold buffers (0.75% of cell area) and clock-tree
slew (worst 0.231 ns at the slow corner, both modes, against 0.4) passed. The
scan-shift simulation failed to start, because the scan order file named the
chains' output buffers, which repair had replaced. The order file now lists
registers and lock-up latches only, and the simulation was run again on the
rebuilt layout (run table).

The final stage's own clock report on this layout (flow's extraction):

::

   slow core_clk: 5972 registers, arrival 1.335 to 1.458 ns, mean 1.394, spread 0.123
   slow core_clk: 265 port registers, -0.059 to +0.043 ns about the mean arrival 1.394 ns
   slow fabric_clk: 83 port registers, -0.004 to +0.003 ns about the mean arrival 0.464 ns
   fast core_clk: 265 port registers, -0.027 to +0.026 ns about the mean arrival 0.622 ns
   SRAM clocks 0.54 to 0.73 ns ahead of the mean register arrival at the slow corner

The congestion map of the routed layout (global routing's usage, drawn by
the final stage) is ``doc/images/congestion.png``. Global routing had no
overflow. The SRAMs show as full because they block Metal1 to Metal4.

Not checked: the DRC deck's density rules (the block has no fill of its own),
and the inside of the kit's SRAMs.
