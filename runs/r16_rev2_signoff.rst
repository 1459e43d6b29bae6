Run 16: revision 2 of the two-tap part, sign-off and own checks
================================================================

``signoff run signoff/helenium_dpd_rev2.toml -j 12 --record`` ran on the layout
of run 15 (final DEF ``acf89e010c2bd417``), built from commit ba5d5e5, in 28
minutes 44 seconds, DRC 28 minutes of it. It wrote the configuration's first
rows into ``runs/signoff.csv``, so the record check had nothing to compare.

Verdict::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helenium_dpd-rev2: 32 passed; not applicable: levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (run 13)
     - Revision 2 of the two-tap part
   * - setup, func, slow corner
     - +0.761 ns
     - +0.761 ns
   * - hold at 60 ps, fast corner, both modes
     - +0.073 ns
     - +0.073 ns
   * - scan shift setup, slow corner
     - +18.87 ns
     - +18.87 ns
   * - worst data-net transition, slow corner
     - 0.525 ns
     - 0.525 ns
   * - clock-tree slew (``make clock-slew``)
     - 0.231 ns
     - 0.231 ns
   * - static IR drop, VDD and VSS
     - 0.08%
     - 0.079%, 0.078%
   * - utilization (``make utilization``)
     - 52.88%
     - 52.88%
   * - hold buffers (``make hold-buffers``)
     - 0.75%
     - 0.76%
   * - power on the workload run
     - 63.3 mW
     - 63.3 mW
   * - cells added or moved (goal ``eco_added_or_moved_pct``)
     - 0.14% of the base revision
     - 0.0094% of the ECO revision, one removal

The frozen table found no change of ports, clock tree, pins, pin order,
outline, TopMetal1 or TopVia1 against the ECO revision. The equiv check proved
all 6,067 registers, 129 outputs and 1,492 SRAM inputs against the revision-2
reference synthesized with release 1.0's operator choices. The rtl check
proved 5,385 of 6,093 registers' next states against the revision-2 RTL, and
the other 708 (products of the basis unit) rest on 64 random runs of 20,000
cycles without a difference, which the locked limits accept. The equivalence
checker's own proof of the same netlist against the revision-2 RTL
(``make equiv-final CONFIG=helenium_dpd_rev2``) is complete: EQUIVALENT.

The bench check ran the twelve runs at revision 2 and two taps, with the new
reset_rule run. Its figures are 2 cycles a sample, an update of 15,240
cycles and a pass-through of 2 cycles. Coverage is 99.6% of lines and 98.9% of
branches, and the mutants check caught 27 of 30 and 20 of 20, with the same
three survivors as release 1.0 (run table, section Mutants).

Worst paths
-----------

``make worst-paths CONFIG=helenium_dpd_rev2`` on the sign-off's parasitics
gives the same five setup and hold paths as the ECO revision, within 0.1 ps.
The patch's cells are on none of them. Setup runs from
``u_ahb_slave.write_data[4]`` into ``u_regs.chan1_frequency`` (+0.7606 to
+0.7852 ns), and hold from the capture address registers into the capture
SRAMs (+0.0734 to +0.0888 ns, the same in both modes). The ECO revision's
column is its own table, on the parasitics of its sign-off of the same
layout as run 13's.

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - ECO revision (ns)
     - Revision 2 (ns)
   * - Setup, func, slow
     - ``u_regs.chan1_frequency[4]$_DFFE_PP0P_/D``
     - +0.7606
     - +0.7606
   * - Setup, func, slow
     - ``u_regs.chan1_frequency[13]$_DFFE_PP0P_/D``
     - +0.7641
     - +0.7640
   * - Setup, func, slow
     - ``u_regs.chan1_frequency[5]$_DFFE_PP0P_/D``
     - +0.7665
     - +0.7664
   * - Setup, func, slow
     - ``u_regs.chan1_frequency[14]$_DFFE_PP0P_/D``
     - +0.7692
     - +0.7692
   * - Setup, func, slow
     - ``u_regs.chan1_frequency[24]$_DFFE_PP0P_/D``
     - +0.7853
     - +0.7852
   * - Hold, func, fast
     - ``u_capture.u_fb0.u_macro/A_ADDR[2]``
     - +0.0734
     - +0.0734
   * - Hold, func, fast
     - ``u_capture.u_fb0.u_macro/A_ADDR[4]``
     - +0.0815
     - +0.0815
   * - Hold, func, fast
     - ``u_capture.u_fb0.u_macro/A_ADDR[1]``
     - +0.0820
     - +0.0820
   * - Hold, func, fast
     - ``u_capture.u_ref1.u_macro/A_ADDR[6]``
     - +0.0824
     - +0.0824
   * - Hold, func, fast
     - ``u_capture.u_fb0.u_macro/A_ADDR[7]``
     - +0.0888
     - +0.0888

Own checks
----------

Every check of our own passed on the final layout: the four-state reset check
on the RTL and the final netlist, the scan-shift simulation through all eight
chains (1,582 shift cycles, 6,067 registers), clock-tree slew at every corner
and mode, TopMetal2 (no shape) and TM2.bR, utilization, hold buffers, the ECO
limits read from the handed-off constraints (60 ps, 0.6 ns), the frozen check
against the ECO and base revisions, the gate-level reset_fabric run, the whole
testbench in both simulators (24 runs), the reset sweep, the equivalence
proof, the views' read-back, the LEF against the ECO revision's (59
obstruction rectangles differ, pins and outline equal) and the pin order
against release 1.0's. Each failing case failed: the frozen check on an
unlisted removal, the gate-level run on the ECO revision's netlist, the
read-back's bad views, the LEF with a pin moved, the pin order with two pins
swapped and the worst-path tables without parasitics.

The views' read-back failed at first on this revision. With the handed-off
constraints the fast corner's 20 worst paths of ``fabric_clk`` held one output
check, and with the committed ones they did not, 0.1 ps apart, so the check
saw a group on one side only::

   VIEWS FAIL func fast: worst max slack of fabric_clk/output_setup is only in one of the two

The group comparison depended on where the list of 20 paths was cut. It now
takes every endpoint's worst path, which compares 16 groups instead of 8, and
a new failing case (core_clk's hold uncertainty raised by 0.1 ns in the
handed-off SDC) fails it on the core_clk hold group. The read-back then passed
on every revision.

ECO limits in the sign-off configuration
----------------------------------------

The ``tool:`` row ``eco_limits`` was tried again with sign-off 1.6d on a
scratch clone of commit ba5d5e5. With clock entries of 60 ps after the locked
limits and the functional constraints at 50 ps, ``--only sdc`` passed (23 of
23 items), and a second ``max_slew_ns`` is refused
(``timing.max_slew_ns is already set, to another value, by an included
file``). The row stays, and ``make eco-limits`` stands in for the check, on
this revision too.

Not checked
-----------

The DRC deck's density rules (no fill is drawn), and the inside of the kit's
SRAMs, as in release 1.0. The gate-level runs use no cell delays, so the
synchronizers' capture windows are not modelled in them.
