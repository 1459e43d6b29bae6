Run 04: global route at two taps, and the SRAM clock points
============================================================

On the new outline, global routing stopped with overflow, one track deep,
always at the west mouth of the channel between the two gain tables and past
the south-west corner of tap 0's table:

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow
   * - 80 um channel, Metal3 adjustment 0.5
     - 2 edges, 1 track each (x 1,605 to 1,620 um)
   * - 100 um channel
     - 7 edges, 1 to 2 tracks, same place
   * - 80 um channel, 40% density cap at the mouth
     - 7 edges, 1 track, horizontal only
   * - the same, Metal3 adjustment 0.4
     - none

Every net of both tables leaves either by that mouth or past that corner, and
the placer packed the precorrector's cells there (picture of the placed
layout). The wider channel filled with cells too and did not help, so the plan's
80 um was kept. The density cap alone left only horizontal overflow, one track
deep, where Metal3 was derated by half. Derating it by 0.4 cleared it, still
well above the router's stock 0.2.

The new placement also broke the clock tree stage. The SRAM clock search found
no tree point near the south-east capture SRAMs that was early enough, and the
root net took so many SRAM buffers that its fanout went over 8. The search now
counts each net's loads, tries a relay buffer halfway from a farther point
when no near one fits, lets later SRAMs nearby hang on that relay, and takes
the nearest lead that keeps the slew where none fits the window. Seven SRAMs
came out 0.55 to 0.66 ns ahead of the registers after the tree. Tap 1's table
came out at 0.42 ns, outside the plan's 0.5 to 0.8 ns window. Nothing in the
timing depends on the window, and the routed figures are in run 05.
