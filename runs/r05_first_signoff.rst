Run 05: first routed layout and the first whole sign-off run
=============================================================

The first layout to reach GDS (commit f4e427b, TAPS = 2, 2,440 x 1,220 um)
routed with no global-route overflow, no router violation and no antenna
violation. Its own extracted timing was met in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow, 1.08 V, 125 C
     - +0.789
     - +0.096
   * - fast, 1.32 V, -40 C
     - +2.804
     - +0.064

The sign-off command then gave SIGNOFF FAIL with 23 checks passed (lvs, drc
with the extra rules, routing, antenna, equivalence, rtl, coverage, mutants,
clocks, sdc, constrained, exceptions and goals among them) and these misses::

   FAIL  structure    latch: 5 latches not listed ... scan_lockup_2_4, ...
                      unread_input: ... ahb_htrans[0]
   FAIL  crossings    u_irq_sync.first_stage ... feeds scan_lockup_4_23, u_irq_sync.second_stage
   FAIL  electrical   slew/func/slow: 24 pins over; worst u_precorrector.u_table_write_gate.u_cell/SCE 1.593 ns
                      port_buffers: 175 ports meet logic with no buffer or pad between
   FAIL  slack        output_hold/scan_shift/slow: -0.49293 ns, u_ahb_slave.hrdata[31] to ahb_hrdata[31]
                      hold/scan_shift/slow: -0.4414 ns, u_ahb_slave.request_toggle to u_cdc_bridge.u_request_sync.first_stage
   FAIL  gatesim      every run on the final netlist: BENCH FAIL at 5 ns: scan_out not low
   ERROR power, ir    the workload fails on the final netlist (the same scan_out check)

Causes and fixes
----------------

- The testbench required ``scan_out`` to be low, which holds only for the
  RTL. In the layout the chains drive it, and the interface description
  defines it only while shifting, so the bench no longer checks it.
- The five lock-up latches and ``ahb_htrans[0]`` (the slave takes a transfer
  on ``htrans[1]`` alone) are listed with their reasons.
- The chain stitcher put a lock-up latch right after a synchronizer's first
  stage. Each first stage is now stitched directly ahead of its own second
  stage.
- The clock gates' test enable and a reset tie net were never repaired: the
  first because the flow held ``test_mode`` under case analysis, the second
  because synthesis left one tie cell for 981 reset pins and the timer takes a
  constant net as settled. Repairs now lift the test ports' case, each
  constant pin gets its own tie cell, and slew is repaired with a 20% margin.
- Slew on tap 0's staging registers (1.39 ns in a trial) came from registers
  placed on the far side of their table. Each table's pin registers are now
  held in a 40 um band along its pin edge.
- In scan shift one tester clock drives both trees, so paths between them
  get hold checks. The shift constraints now give each tree its own clock of
  the same waveform, so the AHB ports count from the fabric tree's mean
  arrival, and a hold pass in the shift timing follows the clock tree.
- Each mode then gets one repair round on the routed database with extracted
  wires, because the last misses (a 0.036 ns shift hold and 1.003 ns of slew)
  appeared only after routing.

A trial of these fixes passed placement, structure, crossings, electrical and
slack (setup +0.755 ns, hold +0.093 ns). Run 06 is the whole sign-off run on
the result.
