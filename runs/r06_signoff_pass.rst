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

Worst paths
-----------

The table lists the five worst setup paths in the functional mode at the slow
corner and the five worst hold paths at the fast corner in each mode, one path
an endpoint. It was made by ``make worst-paths`` (``scripts/worst_paths.tcl``)
from this run's layout, the sign-off's extracted parasitics and each mode's
constraints, with every mode and corner timed in a session of its own. Each
slack equals the sign-off's own figure for the same endpoint to the sixth
decimal. Places are die coordinates, and the regions are named from the SRAMs'
places in the DEF.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack (ns)
     - Startpoint
     - Start region (x, y um)
     - Endpoint
     - End region (x, y um)
   * - Setup, func, slow corner
     - +0.7551
     - ``u_ahb_slave.write_data[4]$_DFFE_PP_``
     - north AHB area (966.5, 1117.1)
     - ``u_regs.chan1_frequency[4]$_DFFE_PP0P_/D``
     - centre, north half (1003.6, 837.5)
   * - Setup, func, slow corner
     - +0.7586
     - ``u_ahb_slave.write_data[4]$_DFFE_PP_``
     - north AHB area (966.5, 1117.1)
     - ``u_regs.chan1_frequency[13]$_DFFE_PP0P_/D``
     - centre, north half (1025.7, 829.9)
   * - Setup, func, slow corner
     - +0.7609
     - ``u_ahb_slave.write_data[4]$_DFFE_PP_``
     - north AHB area (966.5, 1117.1)
     - ``u_regs.chan1_frequency[5]$_DFFE_PP0P_/D``
     - centre, north half (1007.4, 852.6)
   * - Setup, func, slow corner
     - +0.7637
     - ``u_ahb_slave.write_data[4]$_DFFE_PP_``
     - north AHB area (966.5, 1117.1)
     - ``u_regs.chan1_frequency[14]$_DFFE_PP0P_/D``
     - centre, north half (1023.8, 825.7)
   * - Setup, func, slow corner
     - +0.7797
     - ``u_ahb_slave.write_data[4]$_DFFE_PP_``
     - north AHB area (966.5, 1117.1)
     - ``u_regs.chan1_frequency[24]$_DFFE_PP0P_/D``
     - centre, north half (973.4, 946.7)
   * - Hold, func, fast corner
     - +0.0930
     - ``u_capture.fb_address[2]$_DFF_PP0_``
     - capture SRAM channel (1840.1, 258.9)
     - ``u_capture.u_fb0.u_macro/A_ADDR[2]``
     - capture SRAM fb0 (1796.3, 213.9)
   * - Hold, func, fast corner
     - +0.1011
     - ``u_capture.fb_address[4]$_DFF_PP0_``
     - capture SRAM channel (1828.3, 247.7)
     - ``u_capture.u_fb0.u_macro/A_ADDR[4]``
     - capture SRAM fb0 (1798.8, 213.9)
   * - Hold, func, fast corner
     - +0.1015
     - ``u_capture.fb_address[1]$_DFF_PP0_``
     - capture SRAM channel (1816.3, 236.2)
     - ``u_capture.u_fb0.u_macro/A_ADDR[1]``
     - capture SRAM fb0 (1788.1, 213.9)
   * - Hold, func, fast corner
     - +0.1100
     - ``u_capture.fb_address[7]$_DFF_PP0_``
     - capture SRAM channel (1794.2, 240.1)
     - ``u_capture.u_fb0.u_macro/A_ADDR[7]``
     - capture SRAM fb0 (1777.4, 213.9)
   * - Hold, func, fast corner
     - +0.1105
     - ``scan_in[1]``
     - south pins (542.4, 0.4)
     - ``u_chan1_delay.memory_sample[23]$_DFF_PP0_/SCD``
     - channel 1 delay SRAM pins (335.4, 232.9)
   * - Hold, scan_shift, fast corner
     - +0.0930
     - ``u_capture.fb_address[2]$_DFF_PP0_``
     - capture SRAM channel (1840.1, 258.9)
     - ``u_capture.u_fb0.u_macro/A_ADDR[2]``
     - capture SRAM fb0 (1796.3, 213.9)
   * - Hold, scan_shift, fast corner
     - +0.1011
     - ``u_capture.fb_address[4]$_DFF_PP0_``
     - capture SRAM channel (1828.3, 247.7)
     - ``u_capture.u_fb0.u_macro/A_ADDR[4]``
     - capture SRAM fb0 (1798.8, 213.9)
   * - Hold, scan_shift, fast corner
     - +0.1016
     - ``u_capture.fb_address[1]$_DFF_PP0_``
     - capture SRAM channel (1816.3, 236.2)
     - ``u_capture.u_fb0.u_macro/A_ADDR[1]``
     - capture SRAM fb0 (1788.1, 213.9)
   * - Hold, scan_shift, fast corner
     - +0.1100
     - ``u_capture.fb_address[7]$_DFF_PP0_``
     - capture SRAM channel (1794.2, 240.1)
     - ``u_capture.u_fb0.u_macro/A_ADDR[7]``
     - capture SRAM fb0 (1777.4, 213.9)
   * - Hold, scan_shift, fast corner
     - +0.1105
     - ``scan_in[1]``
     - south pins (542.4, 0.4)
     - ``u_chan1_delay.memory_sample[23]$_DFF_PP0_/SCD``
     - channel 1 delay SRAM pins (335.4, 232.9)

The setup paths start at one AHB write-data register in the north AHB area and
end at bits of channel 1's frequency register in the register file near the
centre, so they are the fabric_clk to core_clk crossing under its one-period
bound.
The hold paths are the same in both modes. They run from the feedback address
registers in the capture SRAM channel into the address pins of ``u_fb0``, and
from ``scan_in[1]`` to the head of scan chain 1 beside the channel 1 delay
SRAM. These are the paths that the ECO must not worsen.

The cells are timed with the Liberty files that the sign-off reads (the flow
platform's). The kit's newer revision of them, which the flow's own timing
uses, gives +0.545 ns for the worst setup path and +0.085 ns for the worst
hold path.
