==========================
Helenium-DPD specification
==========================

Helenium-DPD is the exciter core of a two-channel simulcast TV transmitter.
Two baseband channels, analog TV and digital, come in from the modulator on the
west edge. Each is delayed for network timing, interpolated from 7.5 to 60 MS/s
and moved to its place within ±24 MHz, and the two are summed. The sum passes
through an adaptive memory-polynomial precorrector and leaves on the east edge
as 14-bit I/Q for the DAC. A capture unit records what was sent and what the
observation receiver saw, and an adaptation engine fits new precorrection
tables from those records. A 64-bit monitor bus passes straight through from
west to east in two register stages.

The block is one flat level, ``helenium_dpd``, in IHP SG13G2 with the kit's
standard cells and SRAMs. The requirements planned about 33,000 cells, and
the block as built has about 53,000 cells and eight SRAMs at TAPS = 2. At that
size a hierarchy would add abstracts, antenna work at partition edges and a
split IR budget without shortening any run. The customer's requirements hold
wherever this specification differs from them.

::

   chan0 --> u_chan0_delay --> u_chan0_interp --> u_chan0_nco --+
                                                                 +--> u_combiner --> u_precorrector --> dac
   chan1 --> u_chan1_delay --> u_chan1_interp --> u_chan1_nco --+                         |    ^
                                                                                     ref  |    | tables
   fb ----------------------------------------------------------------> u_capture <-------+    |
                                                                            ^  |               |
                                                                            |  v               |
                                                                          u_adapt -------------+
   ahb --> u_ahb_slave --> u_cdc_bridge --> u_regs       (fabric_clk | core_clk)
   mon_in --> u_passthrough (west stage, east stage) --> mon_out

The ports, the register map and the bus protocol are in the interface
description. The chip-facing rules are in the integration notes.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - the sample paths, the register file, capture, adaptation and the
       pass-through
   * - ``fabric_clk``
     - 16.666 ns (60 MHz)
     - AHB-Lite slave, the fabric half of the bridge and ``irq``,
       asynchronous to ``core_clk``

Every 60 MS/s unit runs on ``core_clk`` with a sample strobe that is high
every other cycle. The strobe comes from one phase register (section Sample
timing), so all units agree on which cycle of the pair carries a sample.
There are no divided clocks.

Resets
------

Each domain has its own active-low reset, and neither reset clears a flop of
the other domain.

``core_rst_n`` is asserted asynchronously and released through the two-flop
reset synchronizer ``u_core_reset_sync`` (``dpd_reset_sync``). The core is out
of reset from the cycle that starts at the second rising edge of ``core_clk``
after ``core_rst_n`` rises. We call that cycle core cycle 0 and count core
cycles from it everywhere in these documents. A valid on the channel, feedback
or monitor inputs that is sampled at the edge ending core cycle 0 is the first
one accepted, and valids sampled earlier are dropped. With ``test_mode`` at
1 the synchronizer is bypassed and the core reset follows the pin.

``fabric_rst_n`` is the AHB reset. As AMBA defines it, the chip releases it
synchronously to ``fabric_clk``, and it resets the fabric flops directly
(asserted asynchronously). It therefore rises just after a ``fabric_clk``
edge, and the next edge already samples an address phase. In design revision 1
(release 1.0) a transfer presented in the cycle in which ``fabric_rst_n``
rises is accepted and served. Revision 2 (the three-tap derivative and
revision 2 of the two-tap part) answers ERROR until the fabric has seen the
core running (section Derivative: three taps). The wait that software keeps
after a reset on both revisions is given in the interface description,
section First transfer after a reset.

Each side of the bridge learns that the other side is in reset from a flag
that crosses in a two-stage synchronizer (``dpd_sync``). All other
cross-domain status crosses the same way.

The minimum asserted length follows from the bridge, because both resets clear
their pipelines at once through the asynchronous resets and need no clock
for that. The longest sequence that a reset must outlast is the following.
A core reset clears the core's acknowledge toggle. The flag reaches the fabric
within 3 fabric cycles (two stages plus the sampling uncertainty), the fabric
clears its request toggle one cycle later, and that cleared toggle must pass
the core's four-stage chain (up to 5 core cycles, 2.5 fabric cycles) before
the core leaves reset. Meanwhile the cleared acknowledge needs up to 5 fabric
cycles through the fabric's four stages, which ends within the same window.
That is about 6.5 fabric cycles, of which the synchronizer's release already
covers one. A fabric reset needs less, because the core side runs twice as
fast. We take more than twice the longer figure. Either reset, alone or
together with the other, must be held asserted for at least **16 fabric_clk
cycles (266.7 ns, 32 core_clk cycles)**. The same length applies in
``scan_shift``.

Modes
-----

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In
``scan_shift`` one 25 MHz tester clock (40 ns) drives both clock ports, and
``scan_en`` and ``test_mode`` are 1. ``test_mode`` bypasses the core reset
synchronizer, and in releases 1.0 to 1.2 it also forces the clock gates on
(revisions 3 and 4 of the three-tap part: section Revision 3 of the three-tap
part). It is static in functional operation (integration notes, section Clocks
and resets).


Sample timing
=============

The slot timer ``u_slot_timer`` holds a register ``phase`` that resets to 0 and
toggles every cycle. ``sample_strobe`` is high when ``phase`` is 1. In core
cycle 0 ``phase`` is 0, so strobes fall on the odd cycles 1, 3, 5 and so on.
A sample slot is the strobe cycle together with the phase-0 cycle or cycles
before it.

``slot_index`` resets to 0 and counts modulo 8 at the end of each strobe
cycle. ``input_strobe`` is ``sample_strobe`` while ``slot_index`` is 7, which
puts the input strobes on cycles 15, 31, 47 and so on, once every 16 cycles.
That is the input slot of the channel path, one 7.5 MS/s sample per eight
60 MS/s slots.

The observation receiver's ``fb_valid`` must fall in phase-0 cycles, the cycle
before a strobe. The timer aligns itself to it. When ``fb_valid`` is seen in a
phase-1 cycle, the next phase-0 cycle is doubled (``phase`` stays 0 for two
cycles), so one slot lasts three cycles and the later ``fb_valid`` pulses fall
in phase-0 cycles. For example, with ``fb_valid`` in cycles 1, 3, 5 and so on
after a reset, ``phase`` is 0 in cycles 2 and 3 and the strobes move to cycles
4, 6, 8. Every unit therefore accepts a slot of two or more cycles. With
``fb_valid`` high in every cycle each slot slips, and strobes come every three
cycles. They never come faster than every two.

Without this rule the phase register would restart at an arbitrary parity
against the feedback after each core reset, and the DAC samples would move by
half a sample against the captured feedback. With it, ``dac_valid`` always has
the same cycle parity relative to ``fb_valid``. The exact relation is one row
of the table in section Figures.


Channel path
============

Notation. ``sat16(v)`` clamps v to the signed 16-bit range (and ``sat14``,
``sat18`` likewise). ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity, and ``>>`` is a logical shift of an unsigned value. Products
and sums are exact unless a width is given.

Each channel has a delay unit, an interpolator and an NCO mixer
(``u_chan0_*`` and ``u_chan1_*``), and the two meet in the combiner. Both
pipelines are identical, so their samples reach the combiner in the same cycle.

Delay unit
----------

``dpd_chan_delay`` takes the valid-only 12-bit stream, evens it out onto the
input slots and delays it by 0 to 511 samples in one 512x32 SRAM.

*Port register and elastic buffer.* A valid sampled at the end of cycle t is
held in the port register during cycle t+1 and pushed into a four-entry elastic
buffer at the end of cycle t+1. It counts in the buffer's level from cycle t+2.
A push while the level is 4 drops the new sample and pulses
``overflow_event``, even if the buffer pops in that cycle.

At each input strobe (cycle s, with the level as seen in cycle s) the buffer
produces one stream sample by the first rule that applies:

#. Not yet primed. With a level of 2 or more the buffer becomes primed and pops
   one sample, which is the stream sample. Otherwise the stream sample is 0 and
   no flag is raised.
#. Primed and level 0. The stream sample is 0, ``underflow_event`` pulses and
   the debt grows by one (saturating at 15).
#. Primed, debt above 0 and level 2 or more. The head is discarded, the next
   entry is the stream sample (two pops), and the debt shrinks by one.
#. Otherwise the buffer pops one sample, which is the stream sample.

Both events are registered. ``underflow_event`` pulses in cycle s+1 for the
strobe of cycle s, and ``overflow_event`` pulses in cycle t+2 for a valid
sampled at the end of cycle t.

Priming happens once after reset. It keeps small jitter from inserting a zero.
Take valids sampled at the end of cycles 12, 30, 44 and 62, against input
strobes at 15, 31, 47 and 63. A buffer that started empty would pop the first
sample at 15, find nothing at 31 (the second sample counts only from 32),
insert a zero and run one sample late for good. The primed buffer outputs 0 at
15 and 31, becomes primed at 47 with three samples stored, and then holds one
or two samples of cushion. The debt does the same after a real underflow. If
the source stalls for three slots, three zeros go out, and once samples are
stored again the buffer discards one late sample per slot until the delay is
back where priming put it.

*Delay.* The stream sample s[n] (n counts input strobes from reset, starting
at 0) is written to SRAM word n mod 512 in each input slot, zeros included.
The output is::

   o[n] = s[n - delay]   if n - delay >= 0
   o[n] = 0              otherwise

A delay of 0 takes a direct path with no SRAM read. The unit counts the
samples written since reset, saturating at 512, and a read is used only if
``delay`` is no larger than that count. A word not written since reset or scan
therefore never leaves the unit. The SRAM word is ``{8'b0, I[11:0], Q[11:0]}``.
The SRAM sees one write and one read per 16-cycle input slot, not in the
same cycle. ``out_valid`` pulses once per input slot with o[n], a fixed number
of cycles after the input strobe (section Figures).

Interpolator
------------

``dpd_interp`` is a polyphase x8 filter with a 32-tap symmetric prototype, four
taps per phase. Output m = 8n + p (p = 0 to 7) is, per component::

   y[8n+p] = sat16((sum over k = 0..3 of h[8k+p] * x[n-k] + 512) >>> 10)

with x the 12-bit input and x[j] = 0 for j < 0. The coefficients are
constants:

::

   h[0..15]  = -71, -188, -360, -551, -691, -673, -374, 326,
               1506, 3181, 5279, 7637, 9989, 12138, 13765, 14623
   h[16..31] = h[15..0] in reverse order

Each phase sums to 16384, so the DC gain is 16 and 12-bit full scale maps to
16-bit full scale. The interpolator puts out one sample at each sample strobe
from reset on, zeros before the first input, with one ``out_valid`` pulse per
slot. The eight phases of input n leave on eight consecutive slots, and phase 0
leaves a fixed number of cycles after the input strobe of slot n (section
Figures). The multipliers serve both cycles of a slot.

NCO mixer
---------

``dpd_nco_mixer`` turns each sample by the phase of a 32-bit accumulator. The
accumulator resets to 0. Sample m (the m-th ``in_valid`` since reset) uses
acc(m), and then acc(m+1) = acc(m) + frequency modulo 2^32, with the frequency
word as held in the cycle of that ``in_valid``. The frequency is signed, and
one LSB is 60 MHz / 2^32 (about 0.014 Hz). The register file accepts
magnitudes up to 0x6666_6666, which is 0.4 of the sample rate (24 MHz).

The phase word is acc[31:23], with quadrant q = acc[31:30] and index
i = acc[29:23]. A quarter-wave table holds::

   T[k] = round(32767 * sin(2*pi*(k + 0.5) / 512)),  k = 0..127

which is 15-bit unsigned, from 201 to 32766. The sine is T[i] for q = 0,
T[127 - i] for q = 1, -T[i] for q = 2 and -T[127 - i] for q = 3. The cosine
uses quadrant (q + 1) mod 4 with the same i. The table is a localparam array
written by the committed generator ``model/gen_tables.py``. The mixer is::

   out_i = sat16((x_i*c - x_q*s + 2^14) >>> 15)
   out_q = sat16((x_i*s + x_q*c + 2^14) >>> 15)

Two multipliers serve both cycles of the slot, and the latency is fixed
(section Figures).

Combiner
--------

``dpd_combiner`` registers c = sat16(a + b) per component. This register is
cycle 0 of the precorrector's budget. ``saturation_event`` pulses when either
component clips.


Precorrector
============

The precorrector computes a memory polynomial with odd orders 1, 3 and 5 per
memory tap. It holds one complex gain table per tap, indexed by ``|x|^2``, and
forms::

   Y(n) = sum over m = 0..TAPS-1 of g_m(|x(n-m)|^2) * x(n-m)

Each tap has one 64x64 SRAM (``dpd_sram_64x64``). Address bit 5 selects the
copy and bits 4:0 the entry, so each SRAM holds an active and a shadow copy of
32 entries.

Arithmetic
----------

#. p = in_i^2 + in_q^2 (32-bit unsigned, at most 2^31 at I = Q = -32768).
#. pc = min(p, 2^30 - 1). entry = pc[29:25] and frac = pc[24:0].
   The clamp puts the full-scale circle at the top of the table, and the
   corners that I and Q saturation allow land in entry 31 instead of wrapping.
#. Tap m uses x(n-m) with the entry and frac of that sample. The history
   registers reset to zero, so x(j) = 0 for j < 0.
#. The table word is ``{G_I, G_Q, S_I, S_Q}`` (bits 63:48, 47:32, 31:16, 15:0,
   each signed 16-bit) at address ``{copy, entry}``, with copy = active copy
   for datapath reads.
#. g = sat16(G + ((S * frac) >>> 25)) per component (S signed, frac unsigned).
#. term_m = g * x(n-m) as complex numbers, so
   I = gI*xI - gQ*xQ and Q = gI*xQ + gQ*xI. Y is the exact sum over the taps.
#. dac = sat14((Y + 2^15) >>> 16) per component. ``saturation_event`` pulses
   when either component clips.

A gain of 16384 maps combiner full scale to DAC full scale. Unity gain is
stored as 11585 (16384 divided by the square root of 2), so the combiner's full
scale sits 3 dB below the DAC's and leaves room for the gain expansion that
precorrection needs near the peaks.

Bypass, copies and swap
-----------------------

After reset the precorrector is in bypass until the adaptation engine raises
``tables_ready``. In bypass the tap 0 word is forced to ``{11585, 0, 0, 0}``
and the other taps' to 0, which is what the identity tables hold, with the
same latency. Leaving bypass therefore changes no output sample.

All taps of one output sample read the same copy. A swap request toggles
``active_copy`` between two samples, and ``swap_done`` pulses once the toggle
has taken effect. Each tap's SRAM is read in one cycle of each sample slot.
The other cycle of the slot (two cycles in a slipped slot) serves a waiting
table request, which is either an engine write to the shadow copy or a bus
read while the engine is idle. Requests are held until acknowledged. The
table-write staging registers (address and data) sit behind the table-write
clock gate and are placed near each table.

Pipeline against the 10-cycle bound
-----------------------------------

The requirements allow at most 10 cycles from the combiner's output register
to the DAC port register. We use 9. Register k holds the sample during cycle
k, counted from the combiner register in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Cycle
     - Held in registers
     - Logic up to the next register
   * - 0
     - combiner output c
     - I^2 and Q^2, one 16 by 16 squarer each
   * - 1
     - I^2, Q^2
     - 32-bit add, clamp, entry and frac, address ``{active_copy, entry}``
   * - 2
     - entry, frac, SRAM address per tap
     - wire to the SRAM pins and the SRAM's input setup
   * - 3
     - address latched in the SRAM
     - SRAM clock-to-output (5.15 ns at the slow corner) into the pin
       register
   * - 4
     - table word per tap
     - S * frac (16 by 25), shift, add G, sat16, for gI and one cycle later
       for gQ
   * - 5
     - gI per tap
     - two real products, gI * I and gI * Q
   * - 6
     - gQ and the first two products per tap
     - the other two products, gQ * I and gQ * Q
   * - 7
     - four products per tap
     - one sum of the 2 x TAPS products of each component (35 bits at
       TAPS = 4), with no separate sum per tap
   * - 8
     - Y
     - add 2^15, shift by 16, sat14, saturation flag
   * - 9
     - DAC port register (``dac_*``)
     -

Each cycle holds at most one multiply with a short add, or one wide add, which
is what a 16 by 16 multiplier in this kit allows at 8.333 ns. The tenth cycle
that the bound allows is spare, kept for a register on the way between the
tables and the multipliers if placement needs one. The address for tap m is
known 2m cycles before tap 0's, because x(n-m) arrived m slots earlier. The
address nets to the farthest table can therefore take an extra register without
adding latency, which is why tap 0 reads from the table nearest the
precorrector and the last tap from the farthest (section Floorplan). Such a
register must take the copy bit of the sample's own slot, not the one current
two slots earlier, or that tap would read the other copy for two samples
after a swap. No build uses it, at two taps or at three.


Capture
=======

``dpd_capture`` records 1,024 reference samples (the DAC samples) and 1,024
feedback samples in four 512x32 SRAMs, a pair per stream (``u_ref0``,
``u_ref1``, ``u_fb0``, ``u_fb1``). On ``start`` it takes the next 1,024
``ref_valid`` samples after the start cycle. The feedback stream opens in the
cycle after ref[0] is taken. It counts the ``fb_valid`` samples from there,
skips the first ``offset`` (0 to 255) and records the next 1,024. Both valids
come straight from the ports, so with an offset of 0, fb[0] is the feedback
sample of the cycle right after ref[0] leaves on the DAC port, which is the
next slot's sample, and the offset counts from it. Every capture therefore
pairs ref[k] with the same feedback sample, whatever the cycle of its start.
The offset takes up the loop delay through the DAC, the amplifier and the
observation receiver. ``done`` pulses once both streams are complete.
``stop`` aborts the capture, which goes idle with no ``done``.

Sample k of a stream goes to SRAM k / 512 of its pair at word k mod 512, as
``{I sign-extended to 16 bits, Q sign-extended to 16 bits}``.

The read port serves the engine and, at lower priority, the bus. An engine read
returns ref[k] and fb[k] together, from different SRAMs in the same cycle. A
bus read selects one stream. Requests are held until acknowledged, and the
data is valid with the acknowledge. The write logic sits behind the capture
clock gate, which is enabled while the capture is busy.

The bus reads capture words only while the capture and the engine are idle.
A word not written since reset must not reach the bus. Every capture writes a
stream from word 0 up, so each stream keeps the largest count of samples that
a capture has written into it since the core reset (``ref_reached``,
``fb_reached``, 0 to 1,024), which only the core reset clears. A bus read
returns the SRAM word when its index is below that count and 0 otherwise.
Words that a stopped capture did not reach keep the earlier capture's
samples. Revisions 1 to 4 differ here (section Revision 5).


Adaptation
==========

The engine ``dpd_adapt`` fits the post-inverse of the amplifier by indirect
learning. Its only state is the coefficient set a[t], complex with 18-bit
signed parts in Q3.14 (16384 is 1.0). Term t = 3m + o belongs to tap m and
order o (0, 1, 2 for orders 1, 3, 5), so there are 3 x TAPS terms. The tables
are always rebuilt from a, and nothing else writes them.

Commands
--------

The register file forwards commands only when they are legal (interface
description, section COMMAND). ``busy`` is high from the command until the
engine is idle again.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command
     - Action
   * - reset
     - a = identity (a[0] = 16384 + 0j, every other term 0). Rebuild the
       shadow copy, swap, rebuild the new shadow copy. ``tables_ready`` rises
       when this is complete and stays high until the next core reset.
   * - INITIALIZE
     - the same sequence as after reset
   * - REBUILD
     - rebuild the shadow copy from a, swap
   * - CAPTURE
     - capture only, busy until ``done``
   * - UPDATE
     - capture, fit, update a, rebuild the shadow copy, swap, increment
       ``update_count`` and raise ``update_done_event``
   * - CONTINUOUS
     - repeat UPDATE until STOP
   * - STOP
     - accepted at any time (below)

STOP during a capture or a fit ends the run at once, with a unchanged and no
swap. Once the coefficient update has begun, the update completes with its
rebuild and swap and the engine then stops. A rebuild started by reset,
INITIALIZE or REBUILD also completes. Whenever STOP finds the engine busy,
``stopped_event`` is raised when it goes idle, and ``continuous`` clears. STOP
while the engine is idle changes nothing. Without this command a run whose
feedback had stopped would wait for ever in its capture, and only a core reset
would recover it.

``fb_offset``, ``fb_gain``, ``step`` and ``power_floor`` are sampled at the
start of each capture or update.

Scale
-----

The fit and the tables use one scale, the DAC's full scale. The feedback is
scaled into DAC units (y), the reference is already in them (z), and the
coefficients are fitted there. The tables, however, are indexed by the
combiner's ``|x|^2``, whose full scale is twice the DAC-scale ``|u|^2`` of the
same sample, because unity gain sits 3 dB below DAC full scale. Entry e is
therefore evaluated at ``|u|^2 = e/64`` (the combiner's e/32 times one half),
and the 1/sqrt(2) of unity gain is folded into the stored gain. Evaluating the
fitted coefficients at the combiner's scale instead would double the
third-order correction and quadruple the fifth-order one.

Fit
---

The fit runs over the 1,024 captured pairs n = 0 to 1023, with z the reference
sample and f the feedback sample. g is ``fb_gain``, with g_I in bits 31:16 and
g_Q in bits 15:0, signed Q3.12 (the reset value 16384 is 4.0, which maps
12-bit to 14-bit full scale).

::

   y_I   = sat16((f_I*g_I - f_Q*g_Q + 2048) >>> 12)
   y_Q   = sat16((f_I*g_Q + f_Q*g_I + 2048) >>> 12)
   rho   = min((y_I^2 + y_Q^2) >> 13, 65535)           unsigned, Q3.13 of 8192
   phi1  = y
   phi3  = sat16((y * rho + 2^12) >>> 13)               per part
   rho2  = min((rho*rho + 2^12) >> 13, 65535)
   phi5  = sat16((y * rho2 + 2^12) >>> 13)              per part
   phi_(o,m)(n) = phi_o(n - m), and 0 for n - m < 0

   est(n)   = sum over t of a[t] * phi_t(n)             complex, exact
   e(n)     = sat16((((z(n) <<< 14) - est(n)) + 2^13) >>> 14)   per part
   grad[t] += e(n) * conj(phi_t(n))                     exact, 44-bit
              (I += e_I*phi_I + e_Q*phi_Q,  Q += e_Q*phi_I - e_I*phi_Q)
   power[t] = sum over j = 0..1023-m of (phi_o(j)_I^2 + phi_o(j)_Q^2)
                                                        exact, 42-bit unsigned

A basis unit with two real multipliers forms y, rho, phi3 and phi5 for each
pair as it is read, and keeps one power sum per term (six at TAPS = 2) with
adders, since the power of tap m is that of its order less the last m
samples. That is 15 real products a pair, or 8 cycles on two multipliers,
within the 12 cycles that the MAC spends on a pair even at TAPS = 2. The
estimate and the gradient run on one pipelined complex MAC that takes one
operation per cycle, 6 x TAPS operations a pair. The sequencer overlaps the
error of one pair with the estimate of the next, so the MAC does not wait on
its pipeline.

Update and rebuild
------------------

For each term t, if power[t] is 0 or (power[t] >> 10) is below
``power_floor``, a[t] is left unchanged, ``term_flags[t]`` is set and
``low_power_event`` is raised. Otherwise, for each part c::

   q   = min(floor(step * |grad_c| / (4 * power[t])), 2^17 - 1)
   a_c = sat18(a_c + sign(grad_c) * q)

``step`` is the step size times 65536, so the update moves a by the step times
the gradient over the term's captured power. The terms are tested from the
last down, and each flag is shifted into a holding register as its term is
tested. ``term_flags`` loads once, at the test of term 0, and
``low_power_event`` is raised in that cycle if any flag is set, so a read
returns the flags of one update.

The rebuild of tap m evaluates, for e = 0 to 32 and per part, with a1, a3, a5
= a[3m], a[3m+1], a[3m+2]::

   X_e = 4096*a1 + 64*e*a3 + e^2*a5
   G_e = sat16((X_e * 23170 + 2^26) >>> 27)
   S_e = sat16(G_(e+1) - G_e)                          e = 0..31

and writes word e = ``{G_e.I, G_e.Q, S_e.I, S_e.Q}`` to address
``{shadow copy, e}``. The identity gives G = 11585 and S = 0 in all entries.
The engine then asks for a swap and waits for ``swap_done``.
``update_count`` counts updates only, not the swaps of reset, INITIALIZE or
REBUILD. The engine's datapath sits behind its clock gate, enabled while the
engine is busy.

STOP in the fit closes that gate at once, and a result that the MAC had just
registered would stand behind it until the next command. The MAC therefore
holds off its adds and its done pulse in the flush cycle that starts every
state, and the rebuild's product count restarts with every rebuild, so a
REBUILD or INITIALIZE after a stopped fit writes the tables of the
coefficients as they are.

Update cycle count
------------------

The requirements allow 32,000 cycles for one update at the planned three taps
and let the update cycles scale with the tap count. We meet 32,000 at each
tap count in range, so both readings hold, and the limits hold the measured
figure to 32,000 and to 32,000 x TAPS / 3. The count runs from one swap to the
next in continuous mode with the feedback offset at 255.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - TAPS = 2
     - TAPS = 3
     - TAPS = 4
   * - capture, (1,024 + 255) feedback samples at 2 cycles each
     - 2,558
     - 2,558
     - 2,558
   * - estimate and gradient, 6 x TAPS x 1,024
     - 12,288
     - 18,432
     - 24,576
   * - pipeline fill, normalization, coefficient update (planned)
     - about 250
     - about 300
     - about 350
   * - rebuild, TAPS x 32 entries x 4 operations
     - 256
     - 384
     - 512
   * - swap at a sample boundary
     - 2
     - 2
     - 2
   * - total
     - about 15,350
     - about 21,700
     - about 28,000
   * - limit (the smaller of 32,000 and 32,000 x TAPS / 3)
     - 21,333
     - 32,000
     - 32,000
   * - margin
     - about 6,000
     - about 10,300
     - about 4,000

The rebuild's table writes fit inside its share, because a word needs one free
cycle of one slot (2 cycles), which is 64 cycles per tap against the 128
planned. The smallest margin, 4,000 cycles at TAPS = 4, would still hold if
the normalization took ten times its planned share. Before the basis unit was
split off, a pair took 25 to 32 MAC operations, and TAPS = 3 needed about
35,900 cycles. The measured count at the chosen tap count is the workload
run's ``update_cycles`` figure, entered in section Figures.


Registers and the bridge
========================

The AHB-Lite slave ``u_ahb_slave`` runs on ``fabric_clk``. The register file
``u_regs``, the table window and the capture window live in the core domain.
Between them the bridge ``u_cdc_bridge`` carries one transfer at a time with a
request toggle and an acknowledge toggle.

The slave answers size and alignment errors itself. For any other transfer it
loads the address, the direction and (in the data phase) the write data into
holding registers, flips the request toggle and holds ``ahb_hreadyout`` low.
The core side performs the access when the toggle arrives, loads the read data
and the response into a holding register, and flips the acknowledge toggle. The
slave ends the transfer when that toggle returns. Read data stays stable in the
core domain until the acknowledge has crossed.

Each side learns that the other is in reset from a flag synchronized into its
clock domain in two stages. Each synchronized toggle passes two more stages
than that flag (four in all) and is acted on only while the flag is clear. A
reset on one side cannot then look like an acknowledge or a new request on the
other, because the flag always arrives first. On the flag, a side clears its
half of the handshake (its toggle and its seen-register), and a pending fabric
transfer ends with ERROR, with priority over a completion in the same cycle.
The address, data, direction and read-data holding registers have no reset and
load only out of reset, so a reset on one side does not change a value that the
other side may be sampling.

``irq`` is a ``fabric_clk`` register fed through ``u_irq_sync`` from the
level OR(STICKY AND IRQ_ENABLE), computed in the core domain.


Clock gates and scan
====================

In releases 1.0 to 1.2, three ``dpd_clock_gate`` instances, each wrapping
``sg13g2_slgcp_1``, gate the capture write logic, the adaptation engine's
datapath and the table-write staging registers. Their enables come from
registers in the same domain, and ``test_enable`` (``scan_en`` or
``test_mode``) opens them in test. Revisions 3 and 4 of the three-tap part
have 68 gates, and the new gates open on ``scan_en`` alone (section Revision 3
of the three-tap part).

Every flip-flop is a scan flop on one of eight chains, stitched by location
after the first global placement and balanced to within one flop. Where a
chain passes from one clock tree to the other, a lock-up latch
(``sg13g2_dllrq_1``) is inserted. No chain ends on a synchronizer's first
stage. The scan order is frozen for the ECO and for revision 2 of the
two-tap part, and revision 4 of the three-tap part keeps revision 3's. The
RTL declares the scan ports and ties ``scan_out`` low until the chains are
stitched.


Sizing
======

``TAPS`` (memory taps) is the one sizing parameter, with 3 planned, 2 to 4
accepted, 2 built for release 1.0 and 3 for the derivative (section
Derivative: three taps). It sets the number of gain tables and the number of
terms. This kit has no full-adder cell, so a 16 by 16 multiplier costs about
1,200 cells, and the multipliers dominate the count. Every 60 MS/s unit has
two cycles per sample and uses its multipliers in both wherever the latency
allows. The planning estimates below are synthesized cells without buffers
and ties, at TAPS = 3, and were taken as uncertain by a third.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Unit
     - Cells
     - Function
   * - ``dpd_chan_delay`` (2)
     - 500 each
     - port register, elastic buffer, delay SRAM control
   * - ``dpd_interp`` (2)
     - 5,000 each
     - polyphase x8 filter
   * - ``dpd_nco_mixer`` (2)
     - 3,500 each
     - accumulator, sine and cosine, complex mixer
   * - ``dpd_combiner``
     - 400
     - sum and saturate
   * - ``dpd_precorrector``
     - 13,000
     - \|x\|^2, table reads, interpolation, complex multiply, tap sum
   * - ``dpd_capture``
     - 1,000
     - two streams, feedback offset
   * - ``dpd_adapt``
     - 9,000
     - basis unit, complex MAC, normalization, rebuild
   * - ``dpd_ahb_slave``, ``dpd_cdc_bridge``, ``dpd_regs``
     - 2,500
     - bus slave, handshake, register file
   * - ``dpd_passthrough``
     - 150
     - two 65-bit register stages

That is about 44,000 cells at TAPS = 3, about 38,000 at 2 and about 49,000
at 4. The rule is that the first synthesis counts the cells, TAPS is then set
to the value in range whose count lies nearest 33,000, and the planned size
in this section is corrected if that count is still far from 33,000. No logic
is added to reach a size and none is cut.

The first synthesis ran at the slow corner with every register kept. Its
counts, without buffers and ties, are as follows (the run record of the first
synthesis):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - TAPS
     - Cells
     - SRAMs
   * - 2
     - 52,743
     - 8
   * - 3
     - 60,014
     - 9
   * - 4
     - 67,009
     - 10

The rule therefore sets TAPS = 2. Every count is far from 33,000, so the
planned size is corrected to about 53,000 synthesized cells at TAPS = 2. No
logic was added or cut. Most of the gap is in the adaptation engine, which
takes about 25,600 cells at TAPS = 3 against the 9,000 planned. Its six
multipliers cost about 1,100 cells each, and its 3,400 or so flops mostly
carry enables, which cost about two cells a flop because only three clock
gates are planned.


Figures
=======

The latencies below are fixed by the design and were measured on the RTL by
the testbench. They are counted in ``core_clk`` cycles and hold for slots
without a slip.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Value
   * - input strobe to the delay unit's ``out_valid``
     - 4
   * - input strobe of slot n to phase 0 of input n at the interpolator
       output
     - 10
   * - NCO mixer, ``in_valid`` to ``out_valid``
     - 4
   * - mixer output to combiner output register
     - 1 (the combiner register is cycle 0 of the precorrector)
   * - combiner output register to DAC port register
     - 9
   * - input strobe of slot n to the DAC sample of phase 0 of input n
     - 24 (10 + 4 + 1 + 9)
   * - ``mon_in_*`` to ``mon_out_*``
     - 2
   * - ``dac_valid`` relative to ``fb_valid`` after alignment
     - ``dac_valid`` is high in the sample-strobe cycles, and ``fb_valid``
       falls in the cycle before each strobe. ``dac_valid`` therefore comes
       one cycle after each ``fb_valid``, the same after every core reset.
       The DAC sample of a strobe leaves 18 cycles after that strobe.
   * - update, swap to swap, continuous, offset 255, TAPS = 2
     - 15,240 (workload run). From capture start to swap the engine takes
       2,588 + 6,329 x TAPS cycles when every term is above the power floor,
       which is 15,246, 21,575 and 27,905 at 2, 3 and 4 taps. A term below
       the floor skips its division, which shortens the update by 35 cycles.
       All three are under 32,000, and the count at 2 taps is also under the
       scaled limit of 21,333.
   * - chosen TAPS and first synthesis count
     - TAPS = 2, 52,743 cells (section Sizing)


Floorplan
=========

Outline
-------

The die is a 2:1 rectangle with its long side west to east. Utilization means
standard-cell and macro area over core area, and the outline is sized so that
it comes to 52%. The SRAMs at TAPS = 2 take:

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Macro
     - Size (um)
     - Count
     - Area (um^2)
   * - 512x32 (delay, capture)
     - 416.64 x 191.34
     - 6
     - 478,320
   * - 64x64 (gain tables)
     - 784.48 x 64.36
     - 2
     - 100,980
   * - total
     -
     - 8
     - 579,300

The outline is recomputed from the first full pass at TAPS = 2, which had
894,100 um^2 of standard cells after the clock tree and repair. The core then
needs (894,100 + 579,300) / 0.52 = 2.833 mm^2. A 2:1 die with 20 um on each
side for the ring solves to 2,440 by 1,220 um, which gives a core of 2,400 by
1,180 um (2.832 mm^2). The floorplan script snaps the core to the row and site
grid, which leaves 2,399.52 by 1,175.58 um. For comparison, the planning
outline (a die of 2,330 by 1,165 um, sized from an estimate of 720,000 um^2 of
cells at TAPS = 3) came to 57.9% after the clock tree at TAPS = 2.

The RTL and this outline were frozen at commit d6832c4, after the first
routed layout passed sign-off (run 06). The routed layout holds 911,800 um^2
of standard cells, tie cells and repair buffers included, which is 52.9% of
the core. A later RTL change needs a reason from a report, a review or a
failing test.

Macros
------

The SRAMs block Metal1 to Metal4, and Metal5 runs west to east, so a signal
can cross an SRAM only west to east on Metal5 and never north to south. Each
SRAM has its signal pins on Metal2 along one long edge (the south edge in R0),
and that edge faces the logic that uses them. Macros sit flush with the core
edge where they touch it, which leaves no slivers of unusable rows, except
the gain tables (below). Two SRAMs never abut, because their Metal1 to Metal4
shapes reach within 0.06 um of their outlines, so SRAMs side by side or back
to back keep 2 um between them. Every SRAM has a 10 um keep-out halo for
standard cells. Places are given in core coordinates (origin at the
south-west corner of the core) at TAPS = 2, as the floorplan script placed
them on the snapped core of the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Macro (wrapper instance, the macro inside is ``u_macro``)
     - Lower-left corner (um)
     - Orientation
     - Place and reason
   * - ``u_chan0_delay/u_sram``
     - (0, 984.24)
     - R0
     - north-west corner, pins south toward channel 0's logic
   * - ``u_chan1_delay/u_sram``
     - (0, 0)
     - MX
     - south-west corner, pins north toward channel 1's logic
   * - gain table of the last tap (tap 1)
     - (1595.04, 1111.22)
     - R0
     - north-east, on the north edge, pins into the 80 um channel below it
   * - gain table of tap 0
     - (1595.04, 963.90)
     - R0
     - north-east, below that channel, pins south into the precorrector band
   * - ``u_capture/u_fb0``, ``u_capture/u_fb1``
     - (1563.84, 0), (1982.88, 0)
     - MX
     - south-east, bottom row on the south edge, pins north into the capture
       channel
   * - ``u_capture/u_ref0``, ``u_capture/u_ref1``
     - (1553.76, 313.74), (1972.80, 313.74)
     - R0
     - south-east, second row above the 120 um capture channel, 10 um back
       from the east edge, pins south

The tables sit inside ``u_precorrector``, one ``u_table`` wrapper per tap,
under the generate block names that the RTL gives. The first half of each
capture stream (samples 0 to 511) sits at the west end of its row, nearer the
adaptation engine. The plan for more taps keeps the last tap on the north
edge and tap 0 below the channel. At TAPS = 3 tap 1's table is placed on the
reference capture row, 2 um above it in MX, with its pins north into the
precorrector band. At TAPS = 4 tap 2 is placed beside the last tap's table on
the north edge, to its west, if the outline allows, and the floorplan is
redrawn otherwise.

Both tables stand 20 um back from the east edge of the core, and a placement
blockage covers that strip. With the tables flush, the nets between the last
tap's pin registers and the precorrector could pass east of the tables only
through the 20 um ring margin, and global routing overflowed there
(85 tracks over 22 gcell edges at TAPS = 3).

The reference capture row stands 10 um back from the east edge for the same
reason, with a placement blockage over the strip. The wires between the
capture channel and the logic north of the row can pass only its two ends,
and with the row flush the ring margin at its east end overflowed by 7 of its
34 tracks at TAPS = 3 (revision 5). Each um of set-back gives about 2.5
vertical tracks on Metal2 and Metal4. A 40 um band beside the row's west end
takes the tables' mouth density cap of 40%, because the placer's densest
cells met that end. Both set-backs stay within the tolerance under which a
macro counts as standing on the edge, so the pin spans are those of flush
macros.

Counting upward on the east side, the heights add up to the snapped core
height: 191.34 (feedback row) + 122.40 (capture channel) + 191.34 (reference
row) + 458.82 (precorrector band) + 64.36 (tap 0) + 82.96 (channel) + 64.36
(tap 1) = 1,175.58 um. The channels come out a little wider than 120 and
80 um because their edges snap to whole rows.

Channels
--------

A channel that carries an SRAM's nets out at one end must be at least 80 um
wide. Each table has about 143 nets, and a 40 um channel gives 154 tracks on
Metal3 and Metal5 before the grid and about 100 after global-route derating,
so 40 um would overflow by about 40 nets at its mouth. The 80 um channel
between the last tap's table and tap 0's gives about 200 usable tracks and
opens to the west.

The tables' nets leave by that west mouth or past the south-west corner of
tap 0's table, and the placer packed the precorrector's cells right there, so
global routing overflowed by one track. A soft density cap of 40% therefore
covers a band 60 um wide along the west side of the tables, from the north
edge of the core down to 60 um below tap 0's table. The channel itself has no
cap, because the last tap's pin registers belong in it.

Global routing reduces the capacity of Metal2 by 0.65, which keeps it light
for pin access, of Metal3 by 0.4, and of Metal4 and Metal5 by 0.15 each.

The capture channel is 120 um wide. All four capture SRAMs face it, with 77
nets each (9 address, 32 data in, 32 data out, clock, enable, write and read),
and it also holds their pin registers. Its 571 tracks on Metal3 and Metal5
give about 370 after derating, for the 308 macro nets and the nets that leave
westward to the adaptation engine.

Logic placement
---------------

The logic follows the data. The channel paths run west to east, channel 0 in
the north half and channel 1 in the south half. The combiner sits at the
centre. The precorrector, the DAC registers and the second pass-through stage
sit in the east-centre band between the table stack and the capture rows. The
AHB slave and the register file sit at the north centre by their pins, and the
adaptation engine sits in the south centre beside the capture rows. The first
pass-through stage (``u_passthrough/stage_west_*``) is placed at the west edge
by its pins and the second (``u_passthrough/stage_east_*``) at the east edge
by its pins, by script, so the bus crosses the die in one full cycle between
them. The floorplan script finds these objects by query on the
instance names above.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Free span (first full pass, TAPS = 2)
     - Ports
     - Pin pitch
   * - west
     - between the two delay SRAMs, 793 um
     - 115
     - 6.6 um
   * - east
     - between the reference capture row and tap 0's table, 459 um
     - 94
     - 4.6 um
   * - north
     - between the channel 0 SRAM and the last tap's table, 1,178 um
     - 95
     - 12.1 um
   * - south
     - between the channel 1 SRAM and the capture rows, 1,147 um
     - 43
     - 26 um

The spans are measured between macro edges, and the pins keep 15 um from each
end of a span. The set-back tables count as standing on the east edge. The
edges follow the requirements. The order and the layers of the pins are in
the integration notes.


Power grid
==========

Signal routing uses Metal2 to Metal5, within the Metal1 to Metal5 that the
requirements allow, because Metal1 carries the rails and the cells' pin
access. The block's grid uses:

* Metal1 rails along each standard-cell row (0.44 um, from the cells).
* TopMetal1 straps running north to south over the whole core, VDD and VSS
  alternately, 2.2 um wide, with one strap of each net every 75.6 um. Via
  stacks join each Metal1 rail to the TopMetal1 straps of its net where they
  cross.
* Metal5 straps over the SRAMs only, running west to east, 2 um wide with one
  strap of each net every 16 um. They join each SRAM's ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` pins on Metal4 and carry them up to the
  TopMetal1 straps. ``VDDARRAY!`` joins VDD. At that pitch every SRAM gets
  straps across both its periphery band along the pin edge (``VDD!``, the
  lowest 38.8 um in R0) and its array (``VDDARRAY!``), and three quarters of
  the Metal5 tracks over the SRAM stay free for the signals that cross it.

Metal5 over the logic is left to signals. The TopMetal1 straps are the block's
supply pins. TopMetal2 belongs to the chip and holds no shape of this block.
The chip feeds the block only where its TopMetal2 straps cross the block's
TopMetal1 straps (integration notes, section Power). The core sits 20 um
inside the die on every side, the margin kept for a core ring. The grid as
built needs no ring, since every strap is fed from the chip's crossings along
its length.

IR budget
---------

The limit is a static drop of 2% of the 1.2 V supply (24 mV) on each of VDD
and VSS, measured from the chip's crossings. Since Metal5 runs parallel to the
Metal1 rails, the TopMetal1 pitch and the via stacks set the standard cells'
drop. For a current density J in the logic (in A/um^2), with the chip's
crossings 100 um apart along each strap, the three parts are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Part
     - Drop
   * - Metal1 rail between two stacks 75.6 um apart
     - each rail feeds two rows (7.56 um) at 0.307 ohm/um, so
       7.56 J x 0.307 x 75.6^2 / 8 = 1,660 J
   * - via stack (Via1 to TopVia1, about four cuts a level under a 2.2 um
       strap)
     - about 22 ohm carrying 7.56 J x 75.6 = 572 J, so 12,600 J
   * - TopMetal1 strap between crossings 100 um apart
     - 75.6 J per um of strap at 0.0095 ohm/um, so
       75.6 J x 0.0095 x 100^2 / 8 = 900 J

The sum, about 15,100 J, reaches 24 mV at J = 1.6 A/mm^2, which over the
2.83 mm^2 core is about 4.5 A. The block draws far less than that, so the
grid holds the budget by a wide margin, and the via stacks (not the strap
width) are the term to watch. The sign-off IR run measures the real figure
with the workload's activity and with its sources at the crossings only. It
has not yet been run.


Timing plan
===========

Closure runs at the slow corner (1.08 V, 125 C) with scan flops, the clock
gates, 5% OCV and the 250 ps setup uncertainty from the first placement. Hold
is checked at the slow and fast corners with 60 ps uncertainty. The limits are
a transition of 0.6 ns (0.4 ns on clock nets). These are the production values
that the ECO brought in. Release 1.0's base revision was built with 40 ps and
1.0 ns (section ECO). Constraints are written per mode
(``func`` and ``scan_shift``) and per clock and interface, with the port
budgets of the integration notes (section Port timing). The two clocks are
asynchronous. Every path between them ends in a synchronizer or on a holding
register that the handshake keeps stable. These paths are bounded to one
``core_clk`` period (8.333 ns, clock latency ignored) instead of being cut, so
that held data has settled long before the toggle that qualifies it has passed
its four stages, and they have no hold check. The path from ``core_rst_n`` into
its synchronizer is bounded the same way. In ``scan_shift`` one 40 ns clock
times every chain, the lock-up latches included.

Shift therefore gives the paths between the two trees hold checks, into the D
pins of scan flops too. The core tree's registers are clocked about 0.9 to 1.3
ns after the fabric tree's at the slow corner, so short paths from the bridge's
fabric registers into core registers need delay cells. The last repair round
on the routed database fixes them and sees only the shift constraints. Where
such a short path shares its first nets with a long functional crossing, for
example the write data that feeds both the register inputs and the write
decode, delay cells on the shared nets spend the functional budget. The
functional round before it therefore lists the nets and cells that drive
paths with less than 1.5 ns of setup slack, and the shift round leaves them
alone, so its delay cells go on the branches that only the shift checks need.

SRAM paths
----------

At the slow corner the SRAMs' clock-to-output is 6.45 ns (512x32) and 5.15 ns
(64x64). Every SRAM output is therefore registered at its pins with no logic
in between. The SRAM clock pins are fed from an earlier point of the clock
tree than the registers, about 0.5 to 0.8 ns ahead of the mean register
arrival. This gives the read paths more time, and it takes most of the hold
buffering off the 483 SRAM inputs, whose hold requirement at the slow corner
is up to 0.9 ns (512x32) and 1.05 ns (64x64) at sharp input slews.

Margins
-------

The margins below use a register clock-to-output of 0.4 ns and a scan-flop
setup of 0.35 ns at the slow corner, with 5% OCV on the data path, and they
assume balanced clocks unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Path
     - Derivation (ns)
     - Margin (ns)
   * - 512x32 read into its pin register
     - 8.333 - 0.25 - 6.45 x 1.05 - 0.35 - 0.1 (wire)
     - 0.86, and 1.4 to 1.7 with the early SRAM clock
   * - 64x64 read into its pin register
     - 8.333 - 0.25 - 5.15 x 1.05 - 0.35 - 0.1
     - 2.2, and 2.7 to 3.0 with the early SRAM clock
   * - register into an SRAM input, early clock taken off
     - 8.333 - 0.25 - 0.8 - 0.4 x 1.05 - 0.97 (worst setup of the control
       pins)
     - 5.9 for the wire
   * - hold into an SRAM input
     - 1.05 + 0.04 - 0.5 (early clock) against 0.3 to 0.4 of
       clock-to-output
     - about 0.2 of delay still to add at worst, far less on most pins
   * - channel input to its port register
     - 8.333 - 3.3 - 0.25 - 0.35
     - 4.4 for the input wire
   * - feedback input to its port register
     - 8.333 - 4.2 - 0.25 - 0.35
     - 3.5
   * - pass-through input to the west stage
     - 8.333 - 4.6 - 0.25 - 0.35
     - 3.1
   * - DAC port register to its pin
     - 8.333 - 3.8 - 0.25 - 0.4 x 1.05 - 0.2 (wire)
     - 3.7 for the clock insertion delay
   * - east stage to the pass-through output pin
     - 8.333 - 4.2 - 0.25 - 0.42 - 0.2
     - 3.3 for the clock insertion delay
   * - west stage to east stage
     - 8.333 - 0.25 - 0.42 - 0.35
     - 7.3 for about 2.3 mm of buffered wire
   * - AHB input to its register
     - 16.666 - 8.3 - 0.25 - 0.35
     - 7.8
   * - AHB output register to its pin
     - 16.666 - 8.3 - 0.25
     - 8.1 for insertion, clock-to-output and wire

Port registers sit near their pins, and the clock tree holds them within the
sign-off window of the mean arrival. With 0 ns minimum input delays, every
input path must be longer than the port register's clock insertion delay plus
its hold time and uncertainty. Those short paths, the SRAM inputs and the
pass-through stages are where hold buffers land. Hold buffers must stay under
8% of cell area. Coefficient and table-write nets are registered near each
table rather than fanned out from one place. ``scan_en`` gets a buffer tree,
because the kit's Liberty limits fanout to 8.

ECO
---

The ECO raises the hold uncertainty to 60 ps and lowers the transition limit
to 0.6 ns after netlist freeze. The clock tree, macros, pins, grid and scan
order stay frozen, at most 3% of instances may be added or moved, setup must
still pass, and the result is proved equivalent to the unchanged RTL. The
base layout therefore leaves placement room beside the SRAM inputs and the
pass-through registers, where the ECO's buffers will go.

The ECO revision is built from the base revision's final database by ``make
eco`` at commit b3823e8 and earlier, with the ECO's own constraints for
``func`` and ``scan_shift``.
These are the base constraints with the two new limits and nothing else
changed. A hold-and-transition ECO needs no RTL or testbench change, and none
was made.

An instance is any cell of the base revision's final layout except a fill
cell: standard cells of every kind (logic, registers, clock and hold buffers,
tie cells) and the eight SRAMs. The base revision has 63,506 of them, so the
ECO may add or move at most 1,905. A cell is added when its name is new, and
moved when it keeps its name but not its origin or orientation. A cell
resized in place counts as neither and is listed on its own.

The frozen items are held as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Held by
   * - Clock tree
     - the sign-off's frozen table (``clock_tree``); the ECO marks every clock net and its driver as untouchable
   * - SRAMs
     - our own ECO check (place and orientation of each SRAM)
   * - Pins
     - the sign-off's frozen table (``ports``, ``pins``, ``pin_order``, ``outline``)
   * - Grid
     - the sign-off's frozen table for TopMetal1 and its vias; our own ECO check for every special wire, the Metal5 straps included, which share Metal5 with the ECO's signal routing
   * - Scan order
     - our own ECO check, which traces every chain of the ECO netlist from its scan output back to its scan input
   * - Logic
     - the sign-off's frozen table (``logic``: only sizes and buffers may differ) and its equivalence checks
   * - 3% bound
     - our own ECO check, and a goal of the ECO's sign-off configuration
   * - 60 ps hold uncertainty, 0.6 ns transition
     - the ECO's constraints, against which the sign-off times the layout; our own check reads the values from the handed-off constraints, since the sign-off configuration can't tighten the locked limits


Derivative: three taps
======================

This section and the sections after it up to Revision 4 of the three-tap part
describe the parts of releases 1.1 to 1.4. Their configurations and the make
targets that they name run at commit b3823e8 (release 1.4).

Release 1.0 is built at two taps, as the sizing rule chose. The derivative is
the planned configuration, the same RTL at TAPS = 3 with nine SRAMs (two
delay, four capture and three gain tables). It is a new mask set for
production, so it is built to the production limits from its first run,
60 ps of hold uncertainty and a data transition limit of 0.6 ns, with every
other target as for release 1.0. It has no ECO stage. The top, its ports,
clocks, modes and pin order are those of release 1.0.

Configuration
-------------

The top takes its tap count from the macro ``HELENIUM_DPD_TAPS`` and its
design revision from ``HELENIUM_DPD_REVISION``, 2 and 1 when they are not
defined. The derivative's design description defines them as 3 and 2, so the
testbench and the sign-off build reach the derivative without a parameter
override, and synthesis and the equivalence reference take the same macros. ``make CONFIG=helenium_dpd_taps3`` builds the derivative in its own
folder with its own constraints, which are release 1.0's with the two
production values. The layout scripts are the same, and look the derivative's
outline up by its configuration name.

Size
----

The synthesis at three taps gives 61,901 cells, 60,014 of them without
buffers and ties, with 7,036 registers and 1,486,570 um^2 of area with the
SRAMs (the run record of the first synthesis at three taps). This is the
count of the first synthesis, unchanged. Design revision 2 gives 61,659 cells,
59,692 without buffers and ties, with the same registers. The planned size at
three taps is corrected to about 60,000 synthesized cells, against the
requirements' 33,000.
No logic was added or cut. Against two taps the standard cells grow by 15% at
synthesis and the area with the SRAMs by 12%, because the third table adds
only 50,490 um^2 of SRAM to 579,300.

Figures at three taps
---------------------

The testbench reads the tap count from the ID register and measures the
figures below at three taps on the RTL, as it does at two.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - TAPS = 3
     - TAPS = 2
   * - cycles per sample (workload run)
     - 2
     - 2
   * - input strobe to the DAC sample of phase 0
     - 24 cycles
     - 24 cycles
   * - combiner output register to DAC port register
     - 9 cycles (cycle 7 adds six products per component)
     - 9 cycles
   * - ``mon_in_*`` to ``mon_out_*``
     - 2 cycles
     - 2 cycles
   * - update, swap to swap, continuous, offset 255
     - 21,560 measured, 21,575 by the count 2,588 + 6,329 x 3
     - 15,240 measured, 15,246 by the count

The update stays well under 32,000. The workload run checks the measured
update against the count within 100 cycles, since the bench polls the update
counter, and the update-count run takes its deadline from the tap count.

The derivative is design revision 2, which reads 2 in bits 15 to 8 of the ID
register. It differs from revision 1 in the bus bridge alone. After a fabric
reset the fabric's flag of the core reset starts at "core in reset", so the
slave answers ERROR until it has seen the core running (interface
description, section Bridge timing). Revision 1 starts that flag at
"running", and a transfer presented while the core's reset is just ending can
then be served twice (the design review, DR-23).

Outline
-------

The first pass at three taps had 1,061,400 um^2 of standard cells after the
clock tree and repair. With the nine SRAMs (629,800 um^2) the core needs
(1,061,400 + 629,800) / 0.52 = 3.252 mm^2. A 2:1 die with 20 um on each side
solves to 2,610 by 1,305 um, a core of 2,570 by 1,265 um (3.251 mm^2). The
floorplan script snaps it to 2,569.44 by 1,258.74 um. This outline was frozen
after that pass, and the derivative's sign-off configuration holds it as a
die-area goal.

Macros
------

The plan for three taps is kept. Places are in core coordinates.

.. list-table::
   :header-rows: 1
   :widths: 32 22 12 34

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Place
   * - ``u_chan0_delay/u_sram``
     - (0, 1067.40)
     - R0
     - north-west corner, pins south
   * - ``u_chan1_delay/u_sram``
     - (0, 0)
     - MX
     - south-west corner, pins north
   * - gain table of the last tap (tap 2)
     - (1764.96, 1194.38)
     - R0
     - north edge, pins into the 80 um channel below it
   * - gain table of tap 0
     - (1764.96, 1047.06)
     - R0
     - below that channel, pins south into the precorrector band
   * - gain table of tap 1
     - (1764.96, 507.08)
     - MX
     - 2 um above the reference capture row, pins north into the
       precorrector band
   * - ``u_capture/u_fb0``, ``u_capture/u_fb1``
     - (1733.76, 0), (2152.80, 0)
     - MX
     - south edge, pins north into the capture channel
   * - ``u_capture/u_ref0``, ``u_capture/u_ref1``
     - (1733.76, 313.74), (2152.80, 313.74)
     - R0
     - above the capture channel, pins south

Counting upward on the east side: 191.34 (feedback row) + 122.40 (capture
channel) + 191.34 (reference row) + 2 + 64.36 (tap 1) + 475.62 (precorrector
band) + 64.36 (tap 0) + 82.96 (channel) + 64.36 (tap 2) = 1,258.74 um. Each
table's 264 pin registers are held in a 40 um band 10 um off its pin edge,
south of an R0 table and north of tap 1's mirrored table. In the precorrector
band the two pin-register bands take 100 um, which leaves 375.6 um between
them, against 408.8 um at two taps.

Pins
----

Every edge keeps its ports and their order. The pitch follows from the longer
spans. The east span is the gap between tap 1's table and tap 0's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pitch at three taps (um)
     - Pitch at two taps (um)
   * - west
     - 115
     - 7.35
     - 6.63
   * - east
     - 94
     - 4.74
     - 4.56
   * - north
     - 95
     - 13.88
     - 12.09
   * - south
     - 43
     - 29.93
     - 25.98

Power grid
----------

The grid keeps release 1.0's strap pitch (75.6 um on TopMetal1) and its
Metal5 straps over the SRAMs. The chip's TopMetal2 straps cross it every
100 um, and the IR run feeds the grid at those crossings only. The sign-off
run of the derivative found 0.069% of drop on VDD and 0.092% on VSS (run 12),
against 2% per rail.


Revision 2 of the two-tap part
==============================

Revision 2 of the two-tap part (release 1.2) takes over production of the
two-tap design from release 1.0's ECO revision. It is design revision 2 at
two taps and reads 0x4844_0202 in the ID register. It is built by a
functional ECO on the ECO revision's routed database, with a patch written
from the RTL difference (design review, F2-02). ``make gds
CONFIG=helenium_dpd_rev2`` builds it, and its sign-off configuration is
``helenium_dpd-rev2``. Release 1.0's two revisions still
build from the same checkout with byte-identical layouts.

Logic
-----

The RTL differs from revision 1 where the three-tap derivative does. Both
stages of the bridge's fabric-side synchronizer of the core reset flag
(``u_core_flag_sync``) reset to "core in reset" instead of "running", and the
ID register's revision byte (bits 15 to 8) reads 2. At the ports this changes
the ID value and the answer after a fabric reset. Transfers that revision 1
answered with OKAY get ERROR for about two ``fabric_clk`` edges after the
release (interface description, section Bridge timing). Nothing else changes.
Ports, pins and pin order, the timing views' arcs, the constraints (60 ps of
hold uncertainty, 0.6 ns of data transition and 0.4 ns of clock transition),
the scan chains and the scan order are the ECO revision's.

Patch
-----

The patch is a scripted stage, ``rev2_patch``, on the ECO revision's final
database, and it is followed by the ECO's repair round in each mode and by
the finish stage.

Synthesis built the reset value of 1 of both synchronizer stages from flops
with a clear (``sg13g2_sdfrbpq_1``) that store the complement. The patch keeps
both flops with their cells, names, places and scan positions and makes them
store the true value, so their clear now gives revision 2's reset value of 0.
For the revision byte the netlist already holds the ID register's read select
(net ``_023602_``, which is high with no capture or table read, no
coefficient hit and register index 0) and its complement (``_023603_``). Two
new gates move the ID term from bit 8 to bit 9 of the read data ahead of the
response register's load gates.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Cell
     - Change
     - Reason
   * - ``_063016_`` (inverter)
     - removed
     - the first stage no longer takes the complement of the core reset
   * - first stage of ``u_core_flag_sync``
     - data input moved to ``net7031``
     - takes the bridge's core reset directly (the buffered output of the
       reset's test-mode multiplexer), so the flop stores the true value
   * - second stage of ``u_core_flag_sync``
     - output moved to the new net ``rev2_core_running``
     - the flop now holds "core running"
   * - ``rev2_core_in_reset`` (``sg13g2_inv_1``)
     - added beside the second stage
     - restores the flag net ``_000010_`` ("core in reset") for its three
       readers
   * - ``u_ahb_slave.address[8]``
     - scan data input moved to ``rev2_core_running``
     - the next scan element takes its scan data from the flop itself, so
       the chain keeps its polarity
   * - ``rev2_id_bit8`` (``sg13g2_and2_1``)
     - added beside the gate it drives
     - removes the ID term from bit 8 of the read data
   * - ``rev2_id_bit9`` (``sg13g2_or2_1``)
     - added beside the gate it drives
     - adds the ID term to bit 9 of the read data
   * - one slew buffer, and ``rebuffer7031`` resized from ``sg13g2_buf_4``
       to ``sg13g2_buf_2``
     - added and resized by the functional repair round
     - the reset net ``net7031`` now runs to the first stage as well
   * - two hold buffers
     - added by the scan-shift repair round
     - hold in ``scan_shift`` at the ECO's 60 ps of uncertainty

Each new cell is placed legally beside the gate it drives, and the rest of the
layout is locked while they are legalized. Only the 9 changed nets are routed
again. The patch itself adds 3 cells, removes 1 and moves none.

The change needs new cells, so it is an all-layer ECO, and the sign-off
configuration does not freeze the base layers. The cells in place left no
metal-only fix (design review, F2-05).

Frozen items
------------

Every item below is held against the ECO revision's final layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Held by
   * - Ports, pins, pin order, outline
     - the sign-off's frozen table (``ports``, ``pins``, ``pin_order``,
       ``outline``)
   * - Clock tree
     - the sign-off's frozen table (``clock_tree``: cells, places and sinks)
   * - Grid
     - the sign-off's frozen table for the TopMetal1 straps and their vias,
       and our own frozen check (``make eco-frozen CONFIG=helenium_dpd_rev2``)
       for every special wire of Metal5 and TopMetal1
   * - SRAMs
     - our own frozen check (place and orientation of each SRAM)
   * - Scan order
     - our own frozen check, which traces all eight chains
   * - Removed cells
     - our own frozen check, which allows only the removals listed by name
       with a reason (one, ``_063016_``) and fails on any other, as its
       failing case shows (``make eco-frozen-fails
       CONFIG=helenium_dpd_rev2``)
   * - Logic
     - the sign-off's equiv check against revision 2 resynthesized at two
       taps with release 1.0's operator choices (88 of 88 operators built as
       release 1.0's), its rtl check against the revision-2 RTL, and the
       equivalence checker's own proof against that RTL (``make equiv-final
       CONFIG=helenium_dpd_rev2``)
   * - 60 ps hold uncertainty, 0.6 ns transition
     - the ECO's constraints, against which the sign-off times the layout,
       and ``make eco-limits CONFIG=helenium_dpd_rev2``, which reads the
       values from the handed-off constraints

Budget
------

Instances are counted as in section ECO, on the layout that each count
starts from. At most 3% may be added or moved
against the ECO revision (1,907 of 63,575), and the same bound holds
cumulatively against the base revision (1,905 of 63,506). The frozen check
counts against both, and the sign-off configuration holds the first as a goal
together with a limit of one removed cell.

.. list-table::
   :header-rows: 1

   * - Against
     - Instances
     - Added
     - Moved
     - Resized
     - Removed
     - Added or moved
   * - ECO revision
     - 63,575
     - 6
     - 0
     - 1
     - 1
     - 0.01%
   * - base revision
     - 63,506
     - 75
     - 17
     - 52
     - 1
     - 0.14%


Revision 3 of the three-tap part
================================

Revision 3 of the three-tap part (release 1.3) takes over production of the
three-tap design from the derivative (release 1.1). It has to take 10% off
both the cell count and the workload power of the derivative at design
revision 2. It is design revision 3 at three taps and reads 0x4844_0303 in the
ID register. Nothing else changes at the ports. The register map, the bus
timing, the latencies of section Figures at three taps and the update schedule
are the derivative's. ``make CONFIG=helenium_dpd_taps3_rev3`` builds it from
the RTL in ``rtl/rev3/`` (file list ``rtl/rev3/files.f``), with constraints of
its own that hold the derivative's values, and its sign-off configuration is
``helenium_dpd_taps3_rev3``. The derivative still builds from the same
checkout.

Where the cells and the power go
--------------------------------

Run 18 splits the derivative's 61,659 cells and 74.31 mW of workload power by
unit. The registers draw half of the power (36.87 mW), nearly all of it
internal power at the clock pin on every edge whether the data changes or
not, and the clock tree adds 11.72 mW. The library has no flop with an
enable, so every register that holds gets a hold multiplexer, and these take
7,667 cells (12%). The engine (``u_adapt`` with its MAC, basis, rebuild and
divider) holds 25,633 of the 62,287 cells of run 18's hierarchy build and
draws 25.80 mW. The gain taps are the largest single unit (12,840 cells,
16.34 mW), but they are mostly multipliers and their registers load on every
clock.

Revision 3 therefore gates the clocks of the banks that hold most of the
time, in the engine and in the channel path, and drops their hold
multiplexers. This saves multiplexer cells, flop clock power and the clock
tree below each gate. No function, latency or schedule changes.

Changes
-------

The gains below are synthesis counts with the release settings, flat, with
the nine SRAM macros included. Each change was measured on its own, so the
gains do not add exactly. Synthesis gives the same count for the same input,
but it moves by 150 to 200 cells between nearly identical inputs.

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Step
     - Cells
     - Change
   * - derivative, design revision 2 (run 13)
     - 61,659
     -
   * - revision 3's copy of the RTL before any change, revision byte 3
     - 61,584
     - -75
   * - 34 clock gates in the channel units, the precorrector and the capture
     - 59,022
     - -2,562
   * - 51 clock gates in the engine, measured alone from 61,584
     - about 55,630
     - about -5,954
   * - the coefficient set and update count back on the core clock with
       their hold multiplexers (19 gates fewer)
     -
     - +878
   * - tidied level decode of the table rebuild (design review, DR-20)
     -
     - +56, within the noise
   * - spare cells and revision field (504 cells)
     -
     - +537
   * - revision 3 as frozen
     - 54,386
     - -7,273 (-11.8%)

The frozen count is 54,377 without the macros. It has 7,044 registers, which
are the derivative's 7,036 and the eight spare flops. The workload power of
revision 3 is a sign-off figure and is given with the release results.

Clock gates
~~~~~~~~~~~

Revision 3 has 68 ``dpd_clock_gate`` instances (``sg13g2_slgcp_1``). Two
are revision 2's, the engine's busy gate and the precorrector's table-write
gate. The capture's one write gate of revision 2 is replaced by five, and 66
gates are new in all, 34 in the channel path and 32 in the engine.

The rule for every new gate is that its enable is its bank's own load
condition, the same decode that selected the bank's hold multiplexer in
revision 2. It is formed combinationally from registers of the same clock
domain or from signals that were synchronized already, so a bank loads in
exactly the cycles in which it loaded before and no register write moves by a
cycle (design review, P3-02). A few bits whose own load condition is narrower
than their bank's keep a hold multiplexer inside the bank (the divider's
``low[15:0]`` in its check step, ``low[16]`` and ``saturated``, and bit 0 of
the rebuild's slope). The register file's bus-written settings keep their
multiplexers, because their write decode reads the bridge's held address,
which comes from the fabric domain, and a gate on ``access_start`` alone
would save nothing.

The test input of every new gate, and of the table-write gate, is
``scan_en`` alone. The gates open for scan shift and for nothing else. In
revision 2 it is ``scan_en`` or ``test_mode``. The banks behind the new gates
have no hold path, and the locked testbench's phase run drives real traffic
with ``test_mode`` at 1. With ``test_mode`` opening the gates those banks
loaded on every cycle, so the coefficients took the bus write data and the
DAC output moved without ``dac_valid`` (design review, P3-07). The engine's
busy gate keeps revision 2's test input.

A gated bank gets no clock edge while its gate is shut. Its asynchronous
reset clears it in silicon, but a simulator that starts with the reset
already low sees no falling edge and leaves the bank unreset until its first
clock. The bus reads the coefficient set and the update count before their
first load, so both stay on the core clock with their hold multiplexers, as
in revision 2 (design review, P3-08). They load in about 0.005% of the
cycles, and gating them would have saved about 880 cells. Every other bank
is loaded before it is read.

The gates of registers that were on the engine's busy-gated clock sit behind
the busy gate.

Activity below is the fraction of core cycles in which the gate is open. In
the channel units it was measured in simulation of the workload run. ``N`` is
0 or 1, and every channel gate exists once per channel.

.. list-table::
   :header-rows: 1
   :widths: 40 34 12 14

   * - Gate
     - Enable
     - Flops
     - Activity
   * - ``u_chanN_delay.g_entry[k].u_entry_gate`` (k = 0 to 3)
     - ``push`` and ``tail == k``
     - 24 each
     - 0.016
   * - ``u_chanN_delay.u_strobe_gate``
     - ``input_strobe``
     - 26
     - 0.062
   * - ``u_chanN_delay.u_pointer_gate``
     - ``read_stage`` and not ``input_strobe``
     - 10
     - 0.062
   * - ``u_chanN_delay.u_output_gate``
     - ``output_stage``
     - 24
     - 0.062
   * - ``u_chanN_interp.u_pending_gate``
     - ``in_valid``
     - 24
     - 0.062
   * - ``u_chanN_interp.u_history_gate``
     - ``multiply_q`` and ``slot_index == 2``
     - 96
     - 0.062
   * - ``u_chanN_interp.u_output_gate``
     - ``round_q``
     - 32
     - 0.500
   * - ``u_chanN_nco.u_sample_gate``
     - ``in_valid``
     - 96
     - 0.500
   * - ``u_chanN_nco.u_output_gate``
     - ``output_stage``
     - 32
     - 0.500
   * - ``u_precorrector.u_stage2_gate`` to ``u_stage5_gate``
     - ``stage_valid[1]`` to ``stage_valid[4]``
     - 36, 32, 76, 96
     - 0.500
   * - ``u_precorrector.u_output_gate``
     - ``stage_valid[8]``
     - 28
     - 0.500
   * - ``u_precorrector.u_table_write_gate`` (revision 2)
     - ``table_request``
     -
     - 0.013
   * - ``u_capture.u_ref_count_gate``
     - ``start`` or ``ref_write``
     - 11
     - 0.046
   * - ``u_capture.u_fb_count_gate``
     - ``start`` or ``fb_write``
     - 11
     - 0.045
   * - ``u_capture.u_fb_skip_gate``
     - ``start``, or busy with ``fb_valid`` and ``fb_skip`` not 0
     - 8
     - 0.012
   * - ``u_capture.u_ref_sample_gate``
     - ``ref_write``
     - 28
     - 0.046
   * - ``u_capture.u_fb_sample_gate``
     - ``fb_write``
     - 24
     - 0.045

In the engine the activity follows from the schedule. One update takes about
21,560 cycles, of which the fit takes 1,024 pairs of 18 cycles. Instances are
under ``u_adapt``.

.. list-table::
   :header-rows: 1
   :widths: 40 34 12 14

   * - Gate
     - Enable
     - Flops
     - Activity
   * - ``u_clock_gate`` (revision 2)
     - ``busy``
     -
     - 96.2%
   * - ``u_mac.u_ring_gate``
     - ``gradient_add`` or ``gradient_rotate``
     - 792
     - about 43%
   * - ``u_mac.u_estimate_gate``
     - ``estimate_add``
     - 80
     - about 43%
   * - ``u_basis.u_operand_a_x_gate``, ``a_y``, ``b_x``, ``b_y``
     - ``start`` or the basis steps that load the operand
     - 17 each
     - 28% to 33%
   * - ``u_basis.u_square_gate``
     - steps 4, 8 or 9, or ``square_pending``
     - 32
     - about 19%
   * - ``u_basis.u_y_i_gate``, ``y_q``, ``phi3_i``, ``phi3_q``, ``phi5_i``,
       ``phi5_q``
     - one basis step each
     - 16 each
     - about 4.7%
   * - ``u_basis.g_order[o].u_newest_gate`` (o = 0 to 2)
     - ``power_add`` and ``power_order == o``
     - 42 each
     - about 4.7%
   * - ``u_basis.g_order[o].g_older.u_older_gate``
     - ``order_add``, or ``power_shift`` without ``power_add``
     - 84 each
     - about 4.7%
   * - ``u_history_gate``
     - ``boundary`` (history, z and error)
     - 448
     - about 4.8%
   * - ``u_period_gate``
     - ``fit_start`` or ``boundary``
     - 15
     - about 4.8%
   * - ``u_index_gate``
     - ``fit_start`` or ``fetch_take``
     - 11
     - about 4.7%
   * - ``u_fetch_gate``
     - ``fetch_take``
     - 64
     - about 4.7%
   * - ``u_z_next_gate``
     - ``basis_start``
     - 32
     - about 4.7%
   * - ``u_error_gate``
     - fit state and ``estimate_done``
     - 32
     - about 4.7%
   * - ``u_divider.u_work_gate``
     - ``start`` or a phase other than idle
     - 131
     - about 1.5%
   * - ``u_rebuild.u_level_gate``, ``u_slope_gate``, ``u_word_gate``,
       ``u_gain_gate``, ``u_curvature_gate``
     - their load conditions
     - 92, 82, 69, 32, 66
     - about 0.5% (curvature about 0.01%)
   * - ``u_sample_gate``
     - entering the capture state
     - 80
     - about 0.005%

The timing of every gate's enable is checked at the cell's ``GATE`` pin
against the clock edge, for setup and hold, at the slow and the fast corner.

Spare cells and revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 carries spare cells and a metal-programmable revision field, so
that a later revision can make a small logic change in metal only (design
review, F2-05). ``dpd_spare_cells`` holds 48 groups named
``u_spare_cells.group<N>_<kind><M>``. Each group has two ``nand2_1``, two
``nor2_1``, two ``inv_1``, one ``a21oi_1``, one ``o21ai_1``, one ``mux2_1``
and one ``buf_2``. Groups 0, 6, 12 and so on to 42 also hold a spare flop,
``group<N>_flop0`` (``sg13g2_dfrbpq_1`` with D tied low and ``RESET_B`` tied
high), clocked from ``core_clk``. The layout swaps the eight flops to scan
flops and stitches them into the chains like any other register (design
review, P3-03). Gate inputs are tied and outputs left open. The layout gives
each group its own tie cells (152 in all) and holds the spares under
``dont_touch``.

After global placement, 16 groups are placed at the register centroids of
the three units where late fixes tend to land, five at the bus bridge (``u_ahb_slave`` and ``u_cdc_bridge``),
five at the register file (``u_regs``) and six at the engine's sequencer (the
state registers of ``u_adapt``). The
other 32 groups are spread on a 40 um grid over the core, away from the SRAMs.
``flow/spare_cells.tcl`` does the placement.

The revision field ``u_revision_field`` has a tie-high cell
(``bitN_high``, ``sg13g2_tiehi``) and a tie-low cell (``bitN_low``,
``sg13g2_tielo``) side by side for every bit N of the revision byte, placed
near the register file. The bit's net connects to one of them, and the
other's output has a one-pin net. Revision 3 connects bits 0 and 1 to their
tie-high cells. The field's cells and bit nets are under ``dont_touch``,
because the tie repair would otherwise replace them.

A metal-only change lifts ``dont_touch`` from the cells and nets it needs,
reconnects them, routes the changed nets and puts ``dont_touch`` back.
``eco/rev3_revision_metal.tcl`` does this for one bit of the field. It moves
the bit's net from one tie cell to the other, deletes and reroutes that one
net and leaves every cell in place. ``make revision-metal`` uses it to move
bit 0 to its tie-low cell, which gives a layout that reads revision 2. The
rerouted net is 8.4 um long, with no DRC marker. ``make check-revision-metal``
shows that the result has the same cells in the same places and all other
wires unchanged, and it fails on a moved cell or an edited wire. ``make
check-spare-cells`` checks the counts of spare cells, the radius of each group,
their spread, the spare flops on the core clock tree and on the scan chains,
and the value that the field decodes to. It fails on a flipped bit, on a
removed spare and on a DEF without its NETS section.

Outline
~~~~~~~

The outline is sized from revision 3's own first placement after the clock
tree, made on the derivative's outline of 2,610 by 1,305 um. It had
1,632,941 um^2 of cells and SRAMs (1,003,141 um^2 of cells and 629,800 um^2
in the nine SRAMs). At 52% the core needs 3,140,271 um^2. A 2:1 die with
20 um margins solves to 2,566 by 1,283 um, which we round up to 2,570 by
1,285 um (a core of 2,530 by 1,245 um, 3,149,850 um^2). The die area is
3,302,450 um^2, 3.0% less than the derivative's 3,406,050 um^2. On this
outline the first placement after the clock tree reads 52.05%
(1,639,622 um^2).

The arrangement is the derivative's. The delay lines stand in the west
corners, the capture rows in the south-east with a 120 um channel, and the
gain tables on the east with an 80 um channel between the north pair. Every
pin keeps its edge and its place in the sequence.

Scan
~~~~

Scan is built as in the derivative. Every flop, the eight spare flops
included, is on one of eight chains, stitched by location after the first
global placement. With 7,044 flops the chains hold 880 or 881 each, balanced
to within one flop. A lock-up latch (``sg13g2_dllrq_1``) is inserted where a
chain passes from one clock tree to the other, and no chain ends on a
synchronizer's first stage. The gates open on ``scan_en``, so every gated
bank shifts. ``test_mode`` alone leaves the new gates shut.

Verification
~~~~~~~~~~~~

The locked testbench judges revision 3 itself. ``make test`` passes its
twelve runs in both simulators, and the workload run reads revision 3,
21,560 update cycles, 2.000 cycles per sample and 2 cycles of pass-through.
Until the testbench accepted ID revision 3, its runs judged revision 3 with
the revision field at 2 (design review, P3-06). ``make test-revision-2``
still runs them that way, as a test of the field's tie connections.

The locked testbench compares no coefficients after STOP or in continuous
mode (design review, P3-04). The engine testbench (``make test-engine``)
runs STOP early, in the middle and late in a fit, each followed by UPDATE,
and two continuous updates followed by STOP, each against the model. A fifth
run (test=small_signal) makes three updates from a small signal with a large
step against the model, so that low bits of the basis samples move the
coefficients. Orders 3 and 5 fall below the power floor there, so a sixth
run (test=fifth_order) makes two updates from one tone of 1,000 counts with
a feedback gain of 4.0 and a floor that every term passes. Its fifth-order
basis samples stay near 35 counts rms, so a change of 4 counts in one of
them moves a fifth-order coefficient. The runs pass in both simulators on
revision 3, and the first four also on revision 2. Its failing case (``make
test-engine-fails``) leaves the fetch flag set at the start of a fit, as
behind a gate that stays shut. The three stop runs fail in both simulators,
and the other three pass. The twelve locked runs pass on that fault, which
we showed on revision 2.

``make equiv-units`` synthesizes every changed unit of revision 3 alone and
proves it against its own RTL, then against revision 2's RTL with each gate
taken as its bank's enable and the test inputs held at 0. ``make
equiv-units-fails`` shows the proof finding an NCO sample gate opened one
cycle late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Proof against revision 2
   * - ``dpd_chan_delay``, ``dpd_interp``, ``dpd_nco_mixer``,
       ``dpd_precorrector``, ``dpd_update_divider``, ``dpd_basis``,
       ``dpd_complex_mac``
     - register by register
   * - ``dpd_capture``
     - from every power-up with the registers free, because revision 2's one
       gate is split in five and the gates' latches have no partner (design
       review, P3-09)
   * - ``dpd_table_rebuild``
     - from the reset with the registers free, because the tidied level
       decode differs only for a product count of 3 (design review, P3-10)
   * - ``dpd_adapt``
     - register by register, with the rebuild's level decode as in revision
       2, since the tidied decode is proved on its own from the reset


Revision 4 of the three-tap part
================================

Revision 4 of the three-tap part (release 1.4) takes over production of the
three-tap design from revision 3. It is design revision 4 at three taps and
reads 0x4844_0403 in the ID register. It corrects what the bus reads from the
capture windows after a stopped capture (design review, R4-01), and it is
made as a metal-only change of revision 3's final layout (release 1.3, final
DEF 56c11c4981bed2a8). The top module, its ports, pins and pin order, the
clocks, modes, SRAMs, outline, clock tree, grid, scan order and the place of
every cell are revision 3's. Its constraints are revision 3's, and its locked
limits are revision 3's with the revision byte at 4.

``make gds CONFIG=helenium_dpd_taps3_rev4`` builds it in
``build/helenium_dpd_taps3_rev4`` from revision 3's final database, which it
builds first if needed. The design description is
``designs/helenium_dpd_taps3_rev4.json``, and the sign-off configuration is
``helenium_dpd_taps3_rev4`` with its locked limits. The RTL is revision 3's
with ``eco/rev4_rtl.patch`` applied, and make writes the patched copies of
the three files that it changes into the build folder.

Read-back after a stopped capture
---------------------------------

In revisions 1 to 3 the bus data of a window is gated by the flag
``captured``, which is set only when a capture completes. After a core reset
every window word therefore reads 0 until one capture has completed, including
the words that a stopped capture has written since. That is the bring-up
case. A chip whose observation receiver is not yet aligned starts a
capture, sees it never complete, stops it, and reads nothing back, not even
the reference stream, which did fill.

Revision 4 keeps the rule that word k holds sample k of the last capture and
that words a stopped capture did not reach keep their earlier value. Until a
capture has completed since the core reset, word k returns its sample only
when the last capture reached it in whole blocks of 32 samples, that is when

::

   k < 32 x floor(n / 32)

with n the number of samples that the last capture wrote into the stream read.
Other words read 0. The counts hold after STOP until the next start, and a
stream that filled (n = 1,024) returns every word. Once a capture has completed
since the core reset, every word returns its SRAM word as before.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Samples reached after a core reset (n)
     - Words returned
     - Words that read 0
   * - 0 to 31
     - none
     - 0 to 1023
   * - 100
     - 0 to 95
     - 96 to 1023 (96 to 99 were written)
   * - 511
     - 0 to 479
     - 480 to 1023
   * - 512
     - 0 to 511
     - 512 to 1023
   * - 1023
     - 0 to 991
     - 992 to 1023
   * - 1024 (stream full)
     - 0 to 1023
     - none

After a completed capture, a shorter stopped one leaves the words that it did
not reach with the completed capture's samples (design review, M4-05).

The rule differs in two ways from what the interface description promised
for revisions 1 to 3. The first is the rounding to blocks of 32 samples,
explained below. The second is two stopped captures in a row after a reset.
The counts are those of the last capture, so words that the second capture
did not reach read 0 even where the first one wrote them. The exact rule
would need a high-water mark of the counts, about 22 flops, and revision 3
has eight spare flops.

Logic
-----

Bits 9 to 5 of the read index, ``{read_half, ref_address[8:5]}``, are
compared with bits 10 to 5 of each stream's count. Both address registers
(``ref_address`` and ``fb_address``) load the read index in every cycle
without a write, and no capture runs while a read is served, because a window
access with the capture or the engine busy gets ERROR. In the cycles before
the acknowledge both registers therefore hold the index, and the reference
stream's register serves both streams. ``read_stream`` selects the result of
the stream read, and the spare flop ``u_spare_cells.group30_flop0`` holds it
in the cycle before the acknowledge (``bus_reached``). The bus data is gated
by ``captured | bus_reached`` in place of ``captured``.

Every new path is an ordinary single-cycle ``core_clk`` path, with no timing
exception. The flag ``captured`` keeps its own next-state logic and its scan
load. Only its load in the read-back gating (input B of cell ``_048427_``)
moves to the output of the new gate.

The patch changes three files. ``dpd_capture`` gets the comparison and the
new gating, ``dpd_spare_cells`` gives group 30's flop the comparison through
two new ports, and ``helenium_dpd`` wires the two together. The held result
has to be the spare flop itself in the RTL, because the sign-off's rtl proof
pairs registers by name. With the register written in ``dpd_capture`` the
proof found the next state of ``u_spare_cells.group30_flop0`` different from
the RTL's (run 25).

Why the comparison is rounded and held
--------------------------------------

The count registers are 1x flops (``sg13g2_sdfrbpq_1``), and at the slow
corner one of them drives only about 350 um of wire within the 0.6 ns
transition limit. The capture logic sits in the 120 um channel between the
capture SRAM rows, with ``u_fb0`` and ``u_fb1`` on the south side and
``u_ref0``, ``u_ref1`` and tap 1's table on the north side. The core edge
closes the channel on the east, so every net leaves it at its west end. Only
groups 23 and 26 (20 cells) stand within reach of the count registers. A full
comparison needs all 22 count bits (0 to 10 of both streams) at gates near
the registers, and it cannot close (design review, M4-01).

The read-back gate's input must also arrive within about 2.8 ns of the count
registers' clock edge, because the read-data path from the gate to the
bridge's response register takes about 4.2 ns of the 8.333 ns period. The
comparison of bits 9 to 5 alone still missed it by 0.26 ns at the sign-off.
Held one cycle ahead in group 30's flop, it has the whole cycle. Run 25 mapped each attempt
on revision 3's database before any change was made.

.. list-table::
   :header-rows: 1
   :widths: 40 18 20 22

   * - Comparison
     - Spare cells
     - Worst setup (ns)
     - New or changed nets over the transition target
   * - all 22 count bits, combinational
     - 66 in 12 groups
     - -7.69
     - 33
   * - all 22 count bits, result held in a flop
     - 69 in 13 groups
     - -3.89
     - 34
   * - bits 9 to 5, combinational, spares chosen by distance
     - 39 in 6 groups
     - -1.85
     - 10
   * - bits 9 to 5, combinational, spares placed by hand along the channel
     - 39 in 5 groups
     - +0.13 at global route, -0.264 at the sign-off after routing
     - 1 (0.616 ns at the sign-off)
   * - bits 9 to 5, held in group 30's flop (revision 4)
     - 45 in 8 groups
     - +2.51
     - none

Spare cells
-----------

The change uses 45 spare cells in eight groups. ``eco/rev4_plan.tcl`` lists
each cell with its role and the net on each pin. Cell names below are short
for ``u_spare_cells.group<N>_<cell>``.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Group
     - Cells
     - Role
   * - 23
     - ``inv0``, ``nand0``, ``nand1``, ``nor0``, ``aoi0``, ``nor1``,
       ``oai0``, ``mux0``, ``buf0``, ``inv1``
     - index bit 5 inverted for both streams (``inv0``), the reference
       stream's bits 5 to 7 (``oai0`` used as a NAND2), and count bits 8 and
       9 carried to group 27 (``buf0``, ``inv1``)
   * - 27
     - ``nand0``, ``nor0``, ``aoi0``, ``nor1``, ``nand1``, ``oai0``,
       ``mux0``, ``buf0``
     - the reference stream's bits 8 to 10, and the buffer of its result
   * - 26
     - ``nand0``, ``nand1``, ``nor0``, ``aoi0``, ``nor1``, ``oai0``,
       ``mux0``, ``buf0``, ``inv0``, ``inv1``
     - the feedback stream's bits 5 to 7, and count bits 8, 9 and 10 carried
       to group 22
   * - 22
     - ``nand0``, ``nor0``, ``aoi0``, ``nor1``, ``nand1``, ``oai0``,
       ``mux0``, ``buf0``
     - the feedback stream's bits 8 to 10, and the buffer of its result
   * - 25
     - ``buf0``
     - relay of the feedback stream's result by the channel's west end
   * - 34
     - ``mux0``
     - stream select
   * - 30
     - ``inv0``, ``flop0``, ``buf0``
     - the held result
   * - 37
     - ``buf0``, ``inv0``, ``inv1``, ``nand0``
     - ``read_stream`` to the select, ``captured`` inverted, the held result
       inverted, and the read-back flag ``captured | bus_reached``

``make check-spare-cells`` is given the plan (``--used eco/rev4_plan.tcl``).
It checks that every cell the plan names drives its net and that every other
spare is still tied, with its output open. Its failing cases are revision 3's
and a plan with ``group23_mux0`` left out.

The revision field moves bits 0 and 1 to their tie-low cells and bit 2 to its
tie-high cell, so the revision byte reads 4 instead of 3.

Metal-only stage
----------------

``eco/rev4_capture_metal.tcl`` works on revision 3's final database. It lifts
``dont_touch`` from the cells and nets it needs, reconnects them as the plan
says, moves the revision field, routes only the changed nets and puts
``dont_touch`` back. The stage stops on any cell added, removed, moved or
resized, on any DRC marker or antenna violation, and on any unrouted net. The
long net ``eco4_fb_reached_n_far``, from group 22's buffer round the SRAMs to
group 25's relay, is kept to Metal4 and Metal5, whose capacitance per micron
is lower (``tools/eco_net_layers.tcl``). Without the relay it ran on to the
select in group 34 and reached 0.6165 ns of transition at the sign-off's slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result of the stage (run 26)
     - Value
   * - instances
     - 196,352, none added, removed, moved or resized
   * - spare cells used
     - 45
   * - new nets
     - 44
   * - nets routed again
     - 76
   * - antenna violations, DRC markers
     - 0, 0

The 76 nets are the 44 new ones and the existing nets that gained or lost a
pin. Those are the copies of the count and address bits, ``read_half``,
``captured``, the revision bits and the tie nets of the used spares. Their
lengths are in ``build/helenium_dpd_taps3_rev4/reports/rev4_nets.rpt``, and
the longest are these.

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 40

   * - Net
     - Length (um)
     - Pins
     - Connects
   * - ``net4185``
     - 954.0
     - 6
     - inverted copy of address bit 8, now also to groups 27 and 22
   * - ``u_capture.read_half``
     - 927.9
     - 9
     - index bit 9, now also to groups 27 and 22
   * - ``eco4_fb_reached_n_far``
     - 925.3
     - 2
     - group 22's buffer to group 25's relay, on Metal4 and Metal5
   * - ``eco4_ref_reached_n_far``
     - 736.0
     - 2
     - group 27's buffer to the select
   * - ``eco4_reached_far``
     - 604.0
     - 2
     - group 30's buffer to group 37

The sign-off figures of the changed layout (slack, transitions, antenna and
DRC) are in the run record of run 26; release 1.4's run 27 gave the same
final layout and figures from a clean checkout.

Scan
----

The metal change must leave the chains shifting as in revision 3 (design
review, M4-02). The Q of ``captured`` keeps its scan load, a hold buffer to
the next cell's scan input. Group 30's flop keeps its scan input, its scan
enable and its place in its chain. Only its D input and a new load on its Q
change. ``make
check-scan-drivers`` compares the changed DEF with revision 3's and checks
that every scan input (7,044), lock-up latch input (5) and scan-out (8) keeps
its driver. Its failing case moves one scan input to the next one's net. The
scan-shift simulation runs through all eight chains on the final netlist.

Equivalence
-----------

Revision 4's reference synthesis takes revision 3's operator choices
(``SYNTH_LIKE``), as revision 2 took release 1.0's (design review, F2-03), so
that the proofs pair the same multipliers and adders (M4-03). ``make
check-operator-choices`` confirms that all 92 of revision 3's choices are
among revision 4's 93, the new one being the comparison. Its failing case
changes one of revision 3's choices. The sign-off's equiv check (final netlist
against revision 4's synthesized RTL) and its rtl check (against revision 4's
RTL) pass.

Verification
------------

Revision 4 was verified at release 1.4 (commit b3823e8) with the capture
testbench of that commit, which checked the rule above on the RTL and on the
synthesized and final netlists (runs 26 and 27). The capture testbench of
this tree checks revision 5's rule instead (section Revision 5).


Revision 5
==========

Revision 5 (release 1.5) takes over production of both designs, as the
two-tap part (ID 0x4844_0502) and the three-tap part (ID 0x4844_0503). It
mends faults of the earlier revisions that were found by driving the block at
its ports (design review, section Revision 5).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault
     - Revisions
     - Mend
   * - STOP in a fit, then REBUILD or INITIALIZE, writes tables that no
       longer follow the coefficients, until a core reset (R5-01)
     - 1 to 4
     - the MAC's flush cycle and the rebuild's product count (section
       Update and rebuild)
   * - the feedback sample paired with ref[0] depends on the cycle of the
       command (R5-02)
     - 1 to 4
     - the feedback stream opens after ref[0] (section Capture)
   * - TERM_FLAGS read during an update returns part of two updates (R5-03)
     - 1 to 4
     - the register loads once per update (section Update and rebuild)
   * - a transfer at the first fabric edge after both resets is served
       while the core is in reset (DR-23)
     - 1
     - revision 2's start value of the bridge's core reset flag, which every
       revision from 2 on has
   * - a stopped capture's windows read 0 after a core reset (R4-01)
     - 1 to 3, and 4 in part
     - a high-water count per stream (section Capture)

Both parts are new layouts, not changes of earlier ones. The two-tap part is
the RTL of ``rtl/`` at TAPS = 2 in release 1.0's outline (2,440 x 1,220 um),
floorplan and pin order. The three-tap part is built from the clock-gated
units of ``rtl/rev3/`` with revision 3's spare cells and metal-programmable
revision field, in revision 3's outline (2,570 x 1,285 um) and pin order, and
its capture adds a gate for each high-water count and its engine one for the
flags being tested. Both are production parts, built under the production
hold uncertainty and transition limit from the first run (section Timing
plan).

Changes of the layout came with them. The reference capture row stands 10 um
back from the east edge, with a density cap beside its west end (section
Macros). The shift repair round on the routed layout leaves the nets of
functional paths with little setup slack alone (section Timing plan). In the
two-tap part the placer's timing-driven buffering works to 1.0 ns, as in
release 1.0's placement, from which its outline was sized, the setup repair
after the tree changes a few cells at a time, and tie cells that lie close
together merge. Its repairs from the placement's own on work to 0.6 ns.
These keep its cell area down in release 1.0's outline, where it comes to
51.9% utilization after placement and 52.98% at the end (runs 28 and 30).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Two-tap part
     - Three-tap part
   * - configuration (``CONFIG``)
     - ``helenium_dpd_rev5``
     - ``helenium_dpd_taps3_rev5``
   * - design description
     - ``design.json``
     - ``designs/helenium_dpd_taps3_rev5.json``
   * - RTL
     - ``rtl/files.f``
     - ``rtl/rev3/files.f``
   * - constraints
     - ``constraints/``
     - ``constraints/``
   * - sign-off configuration
     - ``signoff/helenium_dpd_rev5.toml``
     - ``signoff/helenium_dpd_taps3_rev5.toml``

Verification
------------

The locked testbench passes its twelve runs and its reset sweep on both parts.
Two testbenches of our own hold the failing cases of the faults above and
their variants, and each of their runs goes through both simulators. The
engine testbench (``tests/engine_bench``, top ``helenium_dpd_engine_tb``)
has these runs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Case
   * - ``+test=stop_fit +stop=early``, ``middle``, ``late``
     - STOP in a fit, then UPDATE, compared with the model
   * - ``+test=continuous``
     - two continuous updates, then STOP
   * - ``+test=small_signal``, ``+test=fifth_order``
     - updates from small basis samples
   * - ``+test=stop_rebuild``
     - STOP reaching the engine in each core cycle of one pair period of the
       fit (6 x TAPS tries, each after its own core reset), each followed by
       REBUILD and by INITIALIZE, with both table copies of every tap
       against the rebuild of the identity and the DAC power checked
   * - ``+test=term_flags``
     - TERM_FLAGS read back to back through an update that clears every
       flag, and STATUS, STICKY and UPDATE_COUNT read through one that sets
       them, each read the old or the new value
   * - ``+test=reset_first_edge``
     - both resets, the core's released 0.2 to 15 ns after the fabric's
       within one fabric cycle, a read at the first fabric edge (ERROR), then
       FB_GAIN, ID and STEP with their own values after 7 to 8 wait cycles

The capture testbench (``tests/capture_bench``, top
``helenium_dpd_capture_tb``) has these runs, each checked against the rule of
the interface description, section Windows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Case
   * - ``+test=stopped_capture``
     - core reset, CAPTURE, about 100 samples of each stream, STOP, then
       CAPTURE_REF 5 and CAPTURE_FB 5 and both windows against the rule
   * - ``+test=feedback_absent``
     - CAPTURE with no feedback at all, STOP after more than 1,024 DAC
       samples. The reference window is full and the feedback window reads 0.
   * - ``+test=stop_count +count=N`` (N = 0, 1, 31, 32, 33, 95, 96, 100,
       511, 512, 1023)
     - a capture stopped after exactly N feedback samples and, where a STOP
       can come that early, one stopped after exactly N reference samples,
       each after its own core reset
   * - ``+test=completed_then_stopped``
     - a completed capture with FB_OFFSET 23, then a shorter stopped one
   * - ``+test=core_reset``
     - a completed capture, a core reset, after which every word reads 0,
       then a stopped capture
   * - ``+test=update_after_stop``
     - a stopped CAPTURE, then an UPDATE to completion, whose capture both
       windows then hold
   * - ``+test=stopped_twice``
     - two stopped captures after a reset, the second shorter, with the
       words between the two counts still the first capture's
   * - ``+test=pairing``
     - CAPTURE at FB_OFFSET 0, 3 and 40, UPDATE at 7 and the first and a
       later capture of CONTINUOUS, each with its command reaching the core
       both in a strobe cycle and in a phase-0 cycle, against the pairing of
       the interface description

``make test-engine`` and ``make test-capture`` run them on the RTL, and
``make test-capture-synth`` and ``make test-capture-final`` run the capture
testbench on the synthesized and final netlists. Each new run is seen to fail
on a copy of the RTL with its fault put back by a patch of ``tests/faults``:
``make test-engine-fails`` runs ``stale_estimate`` (stop_rebuild),
``torn_term_flags`` (term_flags), on the three-tap part ``engine_gate_shut``
(the stop_fit runs), and reset_first_edge at design revision 1, and ``make
test-capture-fails`` runs ``capture_pairing`` (pairing) and
``capture_readback`` (stopped_capture, stop_count at 100 and stopped_twice).
``make reset-sweep-fails`` runs the locked testbench's reset sweep at design
revision 1, where it fails.
