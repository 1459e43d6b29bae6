======================
Helenium-DPD interface
======================

Helenium-DPD is seen from outside through three sample streams in and two out
on ``core_clk``, an AHB-Lite slave with an interrupt on ``fabric_clk``, two
clocks with their resets, and the scan ports. Every functional output comes
from a register. This description covers what can be observed at those ports
and in the register map. How the units work inside is in the specification.


Ports
=====

Inputs and outputs on the core clock are sampled and launched at the rising
edge of ``core_clk``, and those on the fabric clock at the rising edge of
``fabric_clk``. Sample data is two's complement. The reset column gives the
value of an output while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     -
     - AHB clock, 60 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     -
     - AHB reset, active low, released on ``fabric_clk``
   * - ``chan0_valid``, ``chan0_i``, ``chan0_q``
     - in
     - 1, 12, 12
     - core
     -
     - channel 0 (analog TV) samples, valid-only
   * - ``chan1_valid``, ``chan1_i``, ``chan1_q``
     - in
     - 1, 12, 12
     - core
     -
     - channel 1 (digital) samples, valid-only
   * - ``fb_valid``, ``fb_i``, ``fb_q``
     - in
     - 1, 12, 12
     - core
     -
     - observation receiver, one sample every other cycle
   * - ``dac_valid``, ``dac_i``, ``dac_q``
     - out
     - 1, 14, 14
     - core
     - 0
     - precorrected samples for the DAC, one per sample slot
   * - ``mon_in_valid``, ``mon_in_data``
     - in
     - 1, 64
     - core
     -
     - monitor bus into the pass-through
   * - ``mon_out_valid``, ``mon_out_data``
     - out
     - 1, 64
     - core
     - 0 (valid)
     - monitor bus out, two cycles after ``mon_in_*``
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - fabric
     -
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - 1
     - AHB-Lite ready
   * - ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 32
     - fabric
     - 0
     - AHB-Lite response and read data
   * - ``irq``
     - out
     - 1
     - fabric
     - 0
     - interrupt, level, high while an enabled sticky bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     -
     - scan shift enable and test mode, both 0 in functional operation.
       The clock gates open on ``scan_en``. In releases 1.0 to 1.2
       ``test_mode`` opens them as well, and in revisions 3 and 4 it opens
       only the engine's busy gate.
   * - ``scan_in``
     - in
     - 8
     -
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     -
     - scan chain outputs, driven by the last flop of each chain once the
       chains are stitched

``mon_out_data`` is the exception to the reset column. Its registers carry
no reset, so it is defined only in cycles with ``mon_out_valid`` high.


Reset behaviour
===============

The exact end of each reset (core cycle 0 for the core, and the cycle in which
``fabric_rst_n`` rises for the fabric) and the minimum asserted length are
given in the specification, section Resets. Neither reset changes the other
domain's state.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - While the core is in reset
     - While the fabric is in reset
   * - ``chan*``, ``fb*``, ``mon_in*``
     - every valid is dropped. The first accepted valid is the one sampled
       at the edge ending core cycle 0.
     - no effect
   * - ``dac*``, ``mon_out_valid``
     - 0
     - no effect
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - every transfer to the block ends with ERROR, including one pending
       when the reset arrives
     - ``ahb_hreadyout`` is 1, no transfer is accepted, and the other
       outputs are 0
   * - ``irq``
     - falls, since the sticky bits clear, after the synchronizer delay of
       section Bridge timing
     - 0, and it follows the enabled sticky bits again after the same
       delay once the reset ends

After a core reset the precorrector is in bypass until the adaptation engine
has written both table copies (STATUS bit 3), and ``dac_valid`` pulses once
per slot from core cycle 19 on, the first pulse carrying the DAC sample of the
strobe in cycle 1, with zeros until the first channel samples arrive.


Sample streams
==============

Channel inputs
--------------

``chan0_*`` and ``chan1_*`` are valid-only streams at 7.5 MS/s, one sample per
16-cycle input slot on average. ``chan*_i`` and ``chan*_q`` are taken in the
cycle in which ``chan*_valid`` is high. A valid may come in any cycle,
consecutive cycles included, because each channel has a port register and a
four-entry elastic buffer. The buffer's rules (priming, underflow, the debt
that restores the delay, overflow) are in the specification, section Delay
unit. Each underflow and each overflow sets a sticky bit. The source's
average rate must equal one sample per input slot, so it must be derived from
``core_clk``.

Feedback input
--------------

``fb_valid`` is high every other cycle, with ``fb_i`` and ``fb_q`` taken in the
same cycle. The block aligns its sample phase so that ``fb_valid`` falls in the
cycle before each sample strobe, by the slip rule of the specification, section
Sample timing. After one slip at most (one slot of three cycles), the alignment
holds until the next core reset.

DAC output
----------

``dac_valid`` pulses for one cycle in every sample slot, which is every two
cycles and every three in a slipped slot. ``dac_i`` and ``dac_q`` are 14-bit.
They take a new sample only in a ``dac_valid`` cycle and hold it until the next
one, and they are 0 from reset until the first sample. Their cycle relation to
``fb_valid`` and their latency from the channel input strobe are given in the
specification, section Figures.

Pass-through
------------

``mon_out_valid`` and ``mon_out_data`` in cycle t + 2 equal ``mon_in_valid``
and ``mon_in_data`` in cycle t. The first valid that passes is the one
sampled at the edge ending core cycle 0, which leaves in core cycle 2.


AHB-Lite slave
==============

Transfers
---------

The slave accepts a transfer at a ``fabric_clk`` edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are all high. NONSEQ and SEQ transfers
are treated alike, and every transfer stands alone. IDLE and BUSY transfers,
and cycles without ``ahb_hsel``, get OKAY with no wait. Only 32-bit aligned
word accesses are served. Write data is taken in the first cycle of the data
phase.

A transfer that passes the local checks (size, alignment and the core's
reset) crosses to the core. The slave holds ``ahb_hreadyout`` low until the
core's answer has come back, and then ends the transfer with OKAY (and the
read data on a read) or ERROR. A transfer that fails a local check gets ERROR
at once, without crossing. ERROR is the usual two-cycle response, with
``ahb_hresp`` high and ``ahb_hreadyout`` low in the first cycle and both high
in the second. ``ahb_hrdata`` carries no meaning with ERROR or on a write.

ERROR cases
-----------

A transfer that ends with ERROR changes no state. Every other transfer ends
with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Condition
     - Decided in
   * - 1
     - ``ahb_hsize`` other than 2 (word)
     - fabric, no crossing
   * - 2
     - ``ahb_haddr[1:0]`` other than 0
     - fabric, no crossing
   * - 3
     - any access while the fabric sees the core in reset, and a pending
       transfer when the flag arrives (this ERROR wins over a completion in
       the same cycle)
     - fabric, no crossing
   * - 4
     - read or write of an unmapped address
     - core
   * - 5
     - write to a read-only register or window (ID, STATUS, UPDATE_COUNT,
       TERM_FLAGS, TABLE, CAPTURE_REF, CAPTURE_FB)
     - core
   * - 6
     - read or write of COEF, TABLE, CAPTURE_REF or CAPTURE_FB while the
       capture or the engine is busy
     - core
   * - 7
     - write to COMMAND of a command other than STOP while the capture or
       the engine is busy
     - core
   * - 8
     - write to COMMAND with more than one command bit set and STOP not among
       them
     - core
   * - 9
     - write to CH0_FREQUENCY or CH1_FREQUENCY of a signed value whose
       magnitude exceeds 0x6666_6666
     - core

A read of COMMAND is OKAY and returns 0. A write of 0 to COMMAND is OKAY and
does nothing. A write to COMMAND with STOP and other bits set is OKAY, and
only STOP is carried out. Reserved bits read 0 and ignore writes, and that
includes the command bits above bit 5.

Bridge timing
-------------

These figures follow from the bridge's synchronizers and depend on the phase
of the two clocks, so each is a range. The range measured on the RTL is
entered in the same row, in ``fabric_clk`` cycles. For the window after a
core reset, F1 is the first rising edge of ``fabric_clk`` after the start of
core cycle 0, and F2, F3 and F4 are the edges after it. Rows for revision 2
hold for both parts of that revision, revision 2 of the two-tap part and the
three-tap derivative, and for revisions 3 and 4 of the three-tap part, whose
bridges are the same.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Figure
     - Rule
     - Measured
   * - wait cycles of a transfer served by the core
     - the request passes four ``core_clk`` stages, the core performs the
       access, and the acknowledge passes four ``fabric_clk`` stages before
       the slave ends the transfer
     - ``ahb_hreadyout`` low for 7 to 8 cycles. A TABLE or CAPTURE read
       adds the unit's answer time, about 10 low cycles in all.
   * - wait cycles of a transfer that fails a local check
     - none beyond the two-cycle ERROR response
     - none
   * - window after core cycle 0 in which transfers still get ERROR
     - until the core's reset flag, released at core cycle 0, has passed
       the two fabric stages
     - an address phase sampled at F1 or F2 gets ERROR. The first one
       served is sampled at F3, or at F4 if the release falls in the
       capture window of the first synchronizer flop.
   * - transfer in the first cycle after ``fabric_rst_n`` rises,
       revision 1
     - the slave is reset directly, with no synchronizer (specification,
       section Resets)
     - accepted and served
   * - window after ``fabric_rst_n`` rises in which transfers get ERROR,
       revision 2 (both parts)
     - the slave's flag of the core reset starts at "core in reset" and
       clears once the core's running flag has passed the two fabric stages
     - with the core running, address phases sampled at the first two edges
       after the release get ERROR and the third is served. With both resets
       released together, ERROR lasts up to the later of the second edge
       after the release and the second edge after the start of core cycle
       0, which is 2 or 3 edges.
   * - delay from a sticky bit set (or cleared) in the core to ``irq``
     - the core-side level register, the two fabric synchronizer stages and
       the ``irq`` register
     - 3 to 4 cycles after the core-side level register

First transfer after a reset
----------------------------

A bus master must present no transfer to the block until four ``fabric_clk``
cycles after both resets are high, counted from the later of the two
releases, whatever their order. The first address phase may therefore be
sampled at the fifth rising edge of ``fabric_clk`` after that release at the
earliest. The rule holds for every design revision. It keeps clear of
revision 2's ERROR window and of revision 1's erratum, which the integration
notes give.

Core cycle 0 begins at most two core periods (one fabric period) after
``core_rst_n`` rises, so always before the second ``fabric_clk`` edge after the
later release, and the flag that tells the fabric of it passes two fabric
stages and is clear by the third edge. When the fabric reset is released last,
revision 2's flag clears after two edges and revision 1's never shows the core
in reset, and in either order the core sees the fabric running (two
``core_clk`` stages) long before a request arrives (four). An address phase
sampled at the fourth edge is therefore served on both revisions, and the
fourth cycle of the wait leaves one edge of margin for a late capture in
either synchronizer.

Register writes and reads
-------------------------

The core performs a served access between the end of its address phase and the
end of the transfer, a fixed number of ``core_clk`` edges after the slave
passes it on. Call A the ``fabric_clk`` edge that samples the address phase
of a write. The slave takes the write data and flips the request toggle at the
next edge, A+1, which ends the first cycle of the data phase. The rising edges
of ``core_clk`` after A+1 are counted from 1, and cycle W is the core cycle in
which the register first holds the new value.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Step of a register write
     - Core cycle or edge
   * - request toggle taken by the first synchronizer flop
     - edge 1
   * - core-side write
     - the cycle that begins at edge 4
   * - register holds the new value (cycle W)
     - from the cycle that begins at edge 5
   * - first DAC sample that uses a new CH0_DELAY or CH1_DELAY
     - 24 cycles after the first input strobe in cycle W or later
   * - first DAC sample that uses a new CH0_FREQUENCY or CH1_FREQUENCY
     - the second ``dac_valid`` in cycle W + 14 or later

Edge 1 is the first ``core_clk`` edge after A+1, unless the two edges fall
within the capture window of the first synchronizer flop, in which case it may
be the edge after. Seen from the bus, the latency therefore has the one-cycle
uncertainty of every crossing, and from edge 1 on it is exact. For example,
with A+1 falling 2 ns after a ``core_clk`` edge, edge 1 comes 6.3 ns after
A+1 and W begins 39.7 ns after A+1.

A delay unit uses the delay held in the cycle of its input strobe, so the new
delay first sets the stream sample of the first input strobe in cycle W or
later, and the channel output jumps by the difference at once. That sample
leaves as phase 0 of its input 24 cycles after the strobe (specification,
section Figures). The NCO adds the frequency word held in the cycle of a
sample's ``in_valid`` after that sample's own phase, and ``in_valid`` leads
the sample's ``dac_valid`` by 14 cycles. The first sample whose ``in_valid``
falls in cycle W or later therefore still leaves with the old phase step, and
the one after it is the first to use the new word. Cycle W comes well before
the acknowledge returns, so a sample processed within the transfer may use
the old or the new value, and every sample after the transfer's end uses the
new one. A read of a register or COEF takes the value held in the cycle that
begins at edge 4, the cycle in which a write makes its core-side write.


Register map
============

Byte addresses are ``ahb_haddr[15:0]``. Every access is a 32-bit word. In the
ID, RR is the design revision and TT is the value of TAPS. RR is 1 in release
1.0, and 2 in revision 2 of the two-tap part (release 1.2) and in the
three-tap derivative (release 1.1). RR is 3 in revision 3 of the three-tap
part (release 1.3), which reads 0x4844_0303 and otherwise answers every
register as the derivative does. RR is 4 in revision 4 of the three-tap part
(release 1.4), which reads 0x4844_0403 and differs from revision 3 only in
what the capture windows return after a stopped capture (section Windows).
RR is 5 in revision 5 of both parts, which read 0x4844_0502 and 0x4844_0503.
Revision 5 is the one that this description gives, and the sections below
name what earlier revisions do differently.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4844_RRTT
     - [31:16] 0x4844, [15:8] revision, [7:0] TAPS
   * - 0x0004
     - STATUS
     - RO
     - see below
     - [4:0], below
   * - 0x0008
     - COMMAND
     - WO, reads 0
     -
     - [5:0], below
   * - 0x000C
     - STICKY
     - RW1C
     - 0
     - [8:0], below
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - [8:0], one bit per STICKY bit
   * - 0x0014
     - UPDATE_COUNT
     - RO
     - 0
     - [31:0] completed updates
   * - 0x0018
     - TERM_FLAGS
     - RO
     - 0
     - [11:0], bit t set when term t was below the floor at the last update.
       The register loads once per update (revisions 1 to 4: term by term,
       so a read during the update may return part of both)
   * - 0x0020
     - CH0_DELAY
     - RW
     - 0
     - [8:0] delay of channel 0 in samples
   * - 0x0024
     - CH1_DELAY
     - RW
     - 0
     - [8:0] delay of channel 1 in samples
   * - 0x0028
     - CH0_FREQUENCY
     - RW
     - 0
     - [31:0] signed frequency word of channel 0, 60 MHz / 2^32 per LSB
   * - 0x002C
     - CH1_FREQUENCY
     - RW
     - 0
     - [31:0] as CH0_FREQUENCY, for channel 1
   * - 0x0030
     - FB_OFFSET
     - RW
     - 0
     - [7:0] feedback samples skipped at the start of a capture
   * - 0x0034
     - FB_GAIN
     - RW
     - 0x4000_0000
     - [31:16] I, [15:0] Q, signed Q3.12 (0x4000 is 4.0)
   * - 0x0038
     - STEP
     - RW
     - 0x0000_0800
     - [15:0] step size times 65536 (0x0800 is 1/32)
   * - 0x003C
     - POWER_FLOOR
     - RW
     - 0x0000_0001
     - [31:0] floor on a term's power, compared with power >> 10
   * - 0x0100 + 8t + 4c
     - COEF t part c
     - RW, idle only
     - identity
     - [17:0] signed Q3.14, sign-extended on read
   * - 0x1000 + 0x200m + 8w + 4h
     - TABLE m word w
     - RO, idle only
     -
     - half h of table word w of tap m
   * - 0x2000 + 4k
     - CAPTURE_REF k
     - RO, idle only
     -
     - [31:16] I, [15:0] Q of reference sample k
   * - 0x3000 + 4k
     - CAPTURE_FB k
     - RO, idle only
     -
     - [31:16] I, [15:0] Q of feedback sample k

Every other address is unmapped, among them 0x001C, COEF with t of 3 x TAPS
or more, and TABLE with m of TAPS or more. "Idle" means that STATUS bits 0
and 1 are both clear.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Meaning
   * - 0
     - capture busy
     - a capture is running
   * - 1
     - engine busy
     - the engine is running a command or the sequence after reset
   * - 2
     - continuous
     - CONTINUOUS is in force
   * - 3
     - tables ready
     - both table copies have been written since the core reset, and the
       precorrector uses the tables instead of bypass
   * - 4
     - active copy
     - the table copy in use (0 after reset, so the sequence after reset
       leaves copy 1 active)

After a core reset STATUS reads 0x02 while the engine writes the first
identity copy, 0x12 after the first swap, and 0x18 once both copies are
written.

COMMAND
-------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Command
     - Effect
   * - 0
     - UPDATE
     - capture, fit, update the coefficients, rebuild the shadow copy, swap,
       increment UPDATE_COUNT and set STICKY bit 6
   * - 1
     - CONTINUOUS
     - repeat UPDATE until STOP, with STATUS bit 2 set
   * - 2
     - STOP
     - end the running command as described in section Where requests meet
   * - 3
     - INITIALIZE
     - load the identity coefficients and rebuild both copies
   * - 4
     - REBUILD
     - rebuild the shadow copy from the coefficients and swap
   * - 5
     - CAPTURE
     - capture only

A command other than STOP is carried out only when the capture and the engine
are idle. The adaptation commands and their arithmetic are in the
specification, section Adaptation. FB_OFFSET, FB_GAIN, STEP and POWER_FLOOR
are taken at the start of each capture or update.

STICKY
------

Each bit is set by a one-cycle event in the core and cleared by writing 1 to
it. Writing 0 leaves it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Set by
   * - 0
     - ch0 underflow
     - channel 0 buffer empty at an input strobe once primed
   * - 1
     - ch0 overflow
     - channel 0 sample dropped on a full buffer
   * - 2
     - ch1 underflow
     - as bit 0, channel 1
   * - 3
     - ch1 overflow
     - as bit 1, channel 1
   * - 4
     - combiner saturation
     - either component of the channel sum clipped to 16 bits
   * - 5
     - output saturation
     - either component of the DAC sample clipped to 14 bits
   * - 6
     - update done
     - an update completed with its swap
   * - 7
     - low-power term
     - an update found a term below the power floor
   * - 8
     - update stopped
     - STOP found the engine busy, raised when the engine goes idle

Windows
-------

*COEF.* Term t = 3m + o is the coefficient of tap m and order o (0, 1, 2 for
orders 1, 3 and 5), and part c is 0 for I and 1 for Q. After reset and
INITIALIZE, COEF 0 part 0 holds 16384 and every other part 0. A write changes
the coefficient only. The tables follow at the next REBUILD or update.

*TABLE.* Word w = {copy, entry} selects the copy by bit 5, whichever copy is
active. Half h = 0 returns bits 63:32 of the word (G_I in 31:16, G_Q in
15:0) and h = 1 returns bits 31:0 (S_I, S_Q).

*CAPTURE_REF and CAPTURE_FB, revision 5.* Word k holds sample k of the last
capture that reached it, I and Q sign-extended to 16 bits. Samples that a
stopped capture did not reach keep their earlier value, and a word that no
capture has written since the core reset reads 0. Every capture writes a
stream from word 0 up, so word k returns its sample exactly when k is below
the largest number of samples that any capture since the core reset wrote
into that stream, and reads 0 otherwise. For example, after a core reset a
capture stopped at n = 100 returns words 0 to 99. Two stopped captures in a
row after a core reset, at 300 and then 100 samples, return words 0 to 99
from the second and 100 to 299 from the first.

With FB_OFFSET 0, CAPTURE_FB 0 holds the first feedback sample whose
``fb_valid`` is high in a cycle after the one in which the sample of
CAPTURE_REF 0 left on the DAC port, and FB_OFFSET n skips n samples counted
from that one. With ``fb_valid`` in the cycle before each strobe, that first
sample is the one of the cycle right after CAPTURE_REF 0's ``dac_valid``, and
every capture pairs the samples the same way, whatever the cycle of its
command. In revisions 1 to 4 the feedback stream opened with the start of the
capture, so a command that reached the core in a phase-0 cycle paired
CAPTURE_REF 0 with the feedback sample of the cycle before it instead.

*CAPTURE_REF and CAPTURE_FB, revision 4.* Word k holds sample k of the last
capture, I and Q sign-extended to 16 bits. Samples that a stopped capture did
not reach keep their earlier value. Until a capture has completed since the
core reset, word k returns its sample only when the last capture reached it in
whole blocks of 32 samples, that is when k < 32 x floor(n / 32), where n is
the number of samples that the last capture wrote into the stream read. Other
words read 0. The count holds after STOP until the next start, and a stream
that filled (n = 1024) returns every word. Once a capture has completed since
the core reset, every word returns its sample.

For example, a capture stopped at n = 100 samples after a core reset returns
words 0 to 95, and words 96 to 1023 read 0, although 96 to 99 were written.
With n below 32 nothing is returned, n = 511 returns words 0 to 479, n = 512
returns 0 to 511 and n = 1023 returns 0 to 991. A capture stopped with no
feedback at all after the reference stream filled returns the whole reference
window, and the feedback window reads 0. After a completed capture, a shorter
stopped one leaves the words that it did not reach with the completed
capture's samples. Two stopped captures in a row after a core reset are a
case of their own. The count is the second capture's, so words that the
second did not reach read 0 even where the first wrote them.

*CAPTURE_REF and CAPTURE_FB, revisions 1 to 3.* Word k holds sample k of the
last capture, I and Q sign-extended to 16 bits. Samples that a stopped capture
did not reach keep their earlier value, and a word that no capture has written
since the core reset reads 0.

Erratum of revisions 1 to 3 (design review, M4-04). After a core reset every
word of both windows reads 0 until one capture has completed, including the
words that a stopped capture wrote. For example, after a core reset, CAPTURE,
about 100 DAC and feedback samples and STOP (OKAY, STICKY bit 8 set, block
idle), CAPTURE_REF 5 and CAPTURE_FB 5 read 0 instead of sample 5. Software
must let one capture complete after each core reset before it relies on the
windows of a stopped capture. A capture completes only when both streams are
full, and the feedback count moves only on ``fb_valid``, so this needs the
feedback valid running. Any data will do, and FB_OFFSET 0 completes soonest.
With no feedback at all, both windows read 0.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - datapath read and a table request on one tap's SRAM
     - never in the same cycle. The datapath reads in one cycle of each
       slot, and a held table request (engine write or bus read) is served in
       the other cycle of a slot. The datapath never waits.
   * - engine table write and a datapath read of the same entry
     - the write goes to the shadow copy and the read to the active copy
   * - engine table write and a bus table read
     - cannot meet, because a bus table read while the engine is busy gets
       ERROR (case 6)
   * - swap and datapath reads
     - every tap of one output sample reads the same copy. The toggle falls
       between two samples, every sample before it uses the old copy and
       every sample after it the new one. The same holds for the step out of
       bypass when STATUS bit 3 rises.
   * - bus access to COEF, TABLE or the capture windows and a running capture
       or update
     - ERROR, nothing changes (case 6). A command other than STOP gets ERROR
       too (case 7). Since only a bus command or a core reset starts the
       engine, an access that found the block idle cannot be overtaken by a
       start.
   * - bus write to FB_OFFSET, FB_GAIN, STEP or POWER_FLOOR during a capture
       or update
     - OKAY. The running capture or update keeps the values it took at its
       start, and the next one takes the new values.
   * - STOP with the engine idle
     - OKAY, nothing changes, no sticky bit
   * - STOP during a capture (CAPTURE, or the capture of an update)
     - the capture aborts, the coefficients and tables stay as they were, no
       swap, STICKY bit 8 set, engine idle
   * - STOP during the fit
     - as during a capture
   * - STOP once the coefficient update has begun (update, rebuild, swap)
     - the update completes with its rebuild and swap, UPDATE_COUNT and
       STICKY bit 6 follow as usual, then the engine stops and sets STICKY
       bit 8
   * - STOP in CONTINUOUS mode
     - STATUS bit 2 clears at once, and the running update ends by the rows
       above
   * - STOP during the rebuild of reset, INITIALIZE or REBUILD
     - the rebuild and its swaps complete, then STICKY bit 8 is set
   * - core reset and a pending bus transfer
     - a transfer whose acknowledge reaches the fabric before the reset flag
       completes normally. A transfer still pending when the flag arrives
       ends with ERROR, even if the core had served it, and any write it made
       is undone by the reset.
   * - fabric reset and a pending bus transfer
     - the transfer is abandoned with the master. A write that had already
       crossed is performed exactly once or not at all (the order is free),
       and a read has no effect. After the reset the core performs no access
       that was not presented after it.
   * - both resets together
     - as for each alone. After the fabric reset ends, transfers get ERROR
       until the fabric sees the core out of reset. In revision 1 a transfer
       presented at the first ``fabric_clk`` edge after the release can be
       served twice whenever core cycle 0 starts between that edge and the
       next, which is about half of the fabric period, and every later read
       then returns the data of the transfer before it. The same can happen
       with one reset leading the other. The integration notes give this
       erratum and its workaround, and section First transfer after a reset
       gives the rule that avoids it.
   * - sticky set and a write of 1 to the same bit in one cycle
     - the set wins and the bit stays 1. Bits that are not set in that cycle
       clear as written.
   * - engine and bus reads of the capture
     - the engine has priority, and the two cannot meet in practice since the
       bus reads only while idle
