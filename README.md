# Helenium-DPD

Helenium-DPD is the adaptive precorrection exciter core of a two-channel
analog-plus-digital TV simulcast transmitter. Two 12-bit baseband channels are
delayed, interpolated from 7.5 to 60 MS/s, placed within ±24 MHz by NCO mixers
and summed. A memory-polynomial precorrector with two or three memory taps
drives a 14-bit DAC port, and an adaptation engine fits new gain tables from
captured reference and feedback samples. A 64-bit monitor bus passes through
in two register stages. The block is one flat level, `helenium_dpd`, in IHP
SG13G2, with a 120 MHz core clock and a 60 MHz AHB-Lite fabric clock. Release
1.0 has two taps, about 53,000 cells and eight SRAMs on a 2,440 x 1,220 um
die. The three-tap derivative, release 1.1, has about 60,000 cells and nine
SRAMs on a 2,610 x 1,305 um die, with the same ports and pin order. Release
1.2 is revision 2 of the two-tap part, release 1.0's production layout with
design revision 2 patched in by a functional ECO. Revision 3 of the three-tap
part, release 1.3, takes over production of the three-tap design. It gates
the clocks of the registers that hold most of the time and comes to about
54,400 cells on a 2,570 x 1,285 um die, with spare cells and a
metal-programmable revision field. Revision 4 of the three-tap part,
release 1.4, takes over production of the three-tap design from revision 3.
It is revision 3's layout changed in metal only, with 45 of its spare cells,
so that the capture windows read back what a stopped capture wrote.

![Routed layout of the ECO revision](doc/images/layout.png)
![Routed layout of the three-tap derivative](doc/images/layout_helenium_dpd_taps3.png)
![Routed layout of revision 2 of the two-tap part](doc/images/layout_helenium_dpd_rev2.png)
![Routed layout of revision 3 of the three-tap part](doc/images/layout_helenium_dpd_taps3_rev3.png)
![Nets routed again by revision 4's metal-only change](doc/images/layout_helenium_dpd_taps3_rev4.png)

The pictures are the routed layouts of release 1.0's ECO revision, of the
derivative, of revision 2 of the two-tap part and of revision 3 of the
three-tap part (commit c02e3f1), drawn by `flow/finish.tcl` and scaled down
to 640 pixels. The first and the third differ in eight cells
(6 added, 1 removed, 1 resized). The fifth is revision 4's final layout
(run 26, commit ac83b69's layout, the same final DEF as release 1.4's run 27)
with only the 76 nets that its metal-only
change routed again drawn over the placement, by `make picture
CONFIG=helenium_dpd_taps3_rev4`. They run in the capture channel in the
south-east and out of its west end to the spare flop and the read-back gate
in the north.

## Status

Release 1.0 has two revisions. Engineering samples use the base revision,
and production uses the ECO revision, which raises the hold uncertainty to
60 ps and lowers the data-net transition limit to 0.6 ns on the routed base
database (specification, section ECO). Release 1.0 is commit 8930482. `make
signoff THREADS=8` from a clean checkout of it (run 09, 84 minutes) gave
`SIGNOFF PASS helenium_dpd: 32 passed` and `SIGNOFF PASS helenium_dpd-eco: 33
passed`, every check of our own passed on both revisions, and `signoff run
--release` passed on both. The same checkout still builds both revisions with
final DEFs equal to run 09's byte for byte, and each change to a file of
release 1.0's flow was checked by such a rebuild.

Release 1.0 has one erratum, found by the derivative's testbench: a bus
transfer presented just as both resets end can be served twice (design
review, DR-23). Its layouts stay as signed off, and the integration notes
give the workaround (open points below).

The three-tap derivative (release 1.1) is the same RTL at TAPS = 3 and design
revision 2, which fixes that erratum, built for production to the production
limits from the start (specification, section Derivative: three taps). Its
sign-off configuration is `signoff/helenium_dpd_taps3.toml`. Release 1.1 is
commit c8c6b4b. `make signoff THREADS=8 SIGNOFF_JOBS=12` from a clean
checkout of it (run 13, 133 minutes) built all three configurations and gave
`SIGNOFF PASS helenium_dpd: 32 passed`, `SIGNOFF PASS helenium_dpd-eco: 33
passed` and `SIGNOFF PASS helenium_dpd_taps3: 32 passed`, and every check of
our own passed on each, with every failing case failing. Release 1.0's final
DEFs in that run equal run 09's byte for byte. `signoff run --release` then
passed on the derivative (run 13, section Release bars). Release 1.2's run
rebuilt the derivative's layout unchanged and signed it off again.

Revision 2 of the two-tap part (release 1.2) takes over production of the
two-tap design from the ECO revision. It is the ECO revision's routed
database with design revision 2 patched in by `eco/rev2_patch.tcl` and one
ECO repair round a mode: 6 cells added, 1 inverter removed, 1 resized, none
moved, with the clock tree, SRAMs, pins, grid and scan order as signed off
(specification, section Revision 2 of the two-tap part). Its sign-off
configuration is `signoff/helenium_dpd_rev2.toml` (`helenium_dpd-rev2`).
Release 1.2 is commit 8cbec19. `make signoff THREADS=8 SIGNOFF_JOBS=12`
from a clean checkout of it (run 17) built all four configurations and gave
`SIGNOFF PASS helenium_dpd: 32 passed`, `SIGNOFF PASS helenium_dpd-eco: 33
passed`, `SIGNOFF PASS helenium_dpd-rev2: 33 passed` and `SIGNOFF PASS
helenium_dpd_taps3: 32 passed`, every check of our own passed on each and
every failing case failed. The earlier releases' final DEFs in that run equal
run 13's byte for byte. A first attempt at 7ed8f92 failed revision 2's
sign-off because nothing built its reference synthesis, which 8cbec19 fixed
(run 17, section First attempt). `signoff run --release` then passed on
revision 2 (run 17, section Release bars). The commits after it up to the
revision 3 work changed only documents and run records, and the revision 3
work leaves the earlier releases' final DEFs as they were (runs 21 and 22).

Revision 3 of the three-tap part takes over production of the three-tap
design from the derivative as release 1.3 (specification, section Revision 3
of the three-tap part). Its sign-off configuration is
`signoff/helenium_dpd_taps3_rev3.toml`. Its outline was derived at commit
c346365 and its RTL froze at commit c02e3f1, with the outline kept. Runs 20
to 22 left it at SIGNOFF OPEN, because the locked testbench accepted ID
revisions 1 and 2 only and stopped every run at revision 3's ID. The locked
testbench now accepts revision 3, and nothing of the design changed. Run 23
signed revision 3 off on its development build with its layout as built
(final DEF `56c11c4981bed2a8`): `SIGNOFF PASS helenium_dpd_taps3_rev3: 31
passed`, with the locked goals met on revision 3 itself. Against the
derivative, revision 3 has 11.8% fewer synthesized cells (54,377 against
61,650, locked bound 55,485) and draws 19.4% less workload power (59.86
against 74.31 mW, locked bound 66.8), each figure its own (run 24). Release
1.3 is commit 12595ea. `make signoff THREADS=8 SIGNOFF_JOBS=12` from a clean
checkout of it (run 24, 3 hours 45 minutes) built all five configurations and
gave `SIGNOFF PASS helenium_dpd: 32 passed`, `SIGNOFF PASS helenium_dpd-eco:
33 passed`, `SIGNOFF PASS helenium_dpd-rev2: 33 passed`, `SIGNOFF PASS
helenium_dpd_taps3: 32 passed` and `SIGNOFF PASS helenium_dpd_taps3_rev3: 32
passed`. Every check of our own passed on each configuration, every failing
case failed, and all five final DEFs equal run 22's byte for byte. `signoff
run --release` then passed on revision 3 (run 24, section Release bars on
revision 3). Release 1.1 stays buildable from the same checkout.

Revision 4 of the three-tap part (design revision 4, ID 0x4844_0403) fixes
the capture read-back of every earlier revision, which reads every window
word as 0 after a core reset until a capture has completed, so that a
stopped capture cannot be read back (design review, R4-01; the interface
description gives the erratum of revisions 1 to 3 and its workaround). It is
a metal-only change of revision 3's final layout: 45 spare cells connected,
the revision field moved from 3 to 4, 76 nets routed again, no cell added,
removed, moved or resized (specification, section Revision 4 of the
three-tap part). The plan's full comparison of the read index with the
counts did not close in the spare cells, in timing or in transition, and
neither did the comparison of index bits 9 to 5 as gates alone (run 25).
Revision 4 therefore returns a stopped capture's words in whole blocks of 32
samples, and holds the comparison one cycle ahead of the acknowledge in
group 30's spare flop. Its sign-off configuration is
`signoff/helenium_dpd_taps3_rev4.toml`. Run 26 signed it off on the
development build at commit ac83b69 (final DEF `036d428110432eba`): `SIGNOFF
PASS helenium_dpd_taps3_rev4: 32 passed`, with the frozen base layers, clock
tree, pins and outline unchanged against revision 3 and the change's goals
(cells added, removed, moved and resized) at 0. A trial of `signoff run
--release` on that build passed too (33 passed). Release 1.4 is commit
b3823e8. `make signoff THREADS=8 SIGNOFF_JOBS=12` from a clean checkout of it
(run 27, 4 hours 1 minute, with revision 2 of the two-tap part beside the
derivative) built all six configurations and gave `SIGNOFF PASS helenium_dpd:
32 passed`, `SIGNOFF PASS helenium_dpd-eco: 33 passed`, `SIGNOFF PASS
helenium_dpd-rev2: 33 passed`, `SIGNOFF PASS helenium_dpd_taps3: 32 passed`,
`SIGNOFF PASS helenium_dpd_taps3_rev3: 32 passed` and `SIGNOFF PASS
helenium_dpd_taps3_rev4: 33 passed`. Every check of our own passed on each
configuration, every failing case failed, the five earlier final DEFs equal
run 24's byte for byte and revision 4's equals run 26's
(`036d428110432eba`). `signoff run --release` then passed on revision 4
(run 27, section Release bars on revision 4: 33 passed), and revision 4 is
the production part of the three-tap design.

| Release | Commit | Configurations | Release run |
|---|---|---|---|
| 1.0 | 8930482 | `helenium_dpd` (base and ECO revisions) | run 09 |
| 1.1 | c8c6b4b | `helenium_dpd_taps3` | run 13 |
| 1.2 | 8cbec19 | `helenium_dpd_rev2` | run 17 |
| 1.3 | 12595ea | `helenium_dpd_taps3_rev3` | run 24 |
| 1.4 | b3823e8 | `helenium_dpd_taps3_rev4` | run 27 |

Each part and its design revision:

| Part | Release | Configuration | Design revision | ID |
|---|---|---|---|---|
| engineering samples | 1.0, base revision | `helenium_dpd` | 1 (with erratum DR-23) | 0x4844_0102 |
| first production parts, two taps | 1.0, ECO revision | `helenium_dpd` (`make eco`) | 1 (with erratum DR-23) | 0x4844_0102 |
| production, two taps | 1.2, revision 2 of the two-tap part | `helenium_dpd_rev2` | 2 | 0x4844_0202 |
| three-tap derivative | 1.1 | `helenium_dpd_taps3` | 2 | 0x4844_0203 |
| production, three taps, up to release 1.4 | 1.3, revision 3 of the three-tap part | `helenium_dpd_taps3_rev3` | 3 (with the read-back erratum of R4-01) | 0x4844_0303 |
| production, three taps, from release 1.4 | 1.4, revision 4 of the three-tap part | `helenium_dpd_taps3_rev4` | 4 | 0x4844_0403 |

Every part before revision 4 reads a stopped capture's windows as 0 until a
capture has completed after the core reset (design review, R4-01 and M4-04).

Revision 2 answers ERROR for about two fabric edges after each reset, where
revision 1 answered OKAY. Software that waits four `fabric_clk` cycles after
both resets are high before its first transfer runs on every part
(interface description, section First transfer after a reset).

The derivative's locked limits gained its frozen outline as a die-area goal
(3,406,050 um^2) after release 1.1, and its own copy of that goal went.
Release 1.2's run signs the derivative off under the new limits.

Figures of release 1.0 come from run 09, whose layouts equal those of run 06
(base) and run 08 (ECO), and which runs 13, 17, 22 and 24 rebuilt. Figures of
the derivative come from run 13, whose layout equals those of runs 12, 17, 22
and 24. Figures of revision 2 of the two-tap part come from run 16, whose
layout equals those of runs 15, 17, 22 and 24. Figures of revision 3 come from
run 24, release 1.3's run from a clean checkout of commit 12595ea (final DEF
`56c11c4981bed2a8`, the same as runs 21 to 23). Figures of revision 4 come
from run 26 on the development build of commit ac83b69 (final DEF
`036d428110432eba`), and release 1.4's run 27 from a clean checkout of
commit b3823e8 gave the same final DEF and the same figures.

| Target | Limit | Release 1.0 base | Release 1.0 ECO | Revision 2, two taps (release 1.2) | Derivative (release 1.1) | Revision 3, three taps (release 1.3, run 24) | Revision 4, three taps (release 1.4, runs 26 and 27) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps setup uncertainty | 8.333 ns | setup WNS +0.755 ns | +0.761 ns | +0.761 ns | +0.982 ns | +0.424 ns | +0.424 ns | sign-off, slack |
| Hold, slow and fast, both modes | 40 ps uncertainty (ECO, revision 2 and derivative: 60 ps) | +0.093 ns (fast) | +0.073 ns (fast) | +0.073 ns (fast) | +0.094 ns (fast) | +0.099 ns (fast) | +0.100 ns (fast) | sign-off, slack |
| Fabric clock, asynchronous | 16.666 ns | met, crossings bounded to 8.333 ns | met | met | met | met | met | sign-off, slack, crossings |
| Scan shift, eight chains | 40 ns | setup +18.87 ns; chains of 758 to 760 flops; shift simulation passes | the same | setup +18.87 ns; the same chains; shift simulation passes | setup +17.86 ns; chains of 879 or 880 flops; shift simulation passes | setup +19.09 ns; chains of 880 or 881 flops with the 8 spare flops; shift simulation passes | setup +19.09 ns; revision 3's chains, every scan input's driver kept; shift simulation passes | sign-off; `make scan-shift-sim` |
| Max transition (data) | 1.0 ns (ECO, revision 2 and derivative: 0.6 ns) | 0.816 ns worst, slow corner (run 08, under the ECO configuration) | 0.525 ns worst | 0.525 ns worst | 0.551 ns worst | 0.535 ns worst | 0.535 ns worst; 0.525 ns on the nets of the used spare cells | sign-off, electrical |
| Clock-tree slew | 0.4 ns | 0.231 ns | 0.231 ns | 0.231 ns | 0.226 ns | 0.296 ns | 0.297 ns | `make clock-slew` |
| Hold buffers | < 8% of cell area | 0.75% | 0.75% | 0.76% | 0.87% | 1.22% | 1.22% | `make hold-buffers` |
| Port budgets (channels 3.3, feedback 4.2, pass-through 4.6/4.2, DAC 3.8, AHB 8.3 ns) | as given | met, from the mean clock arrival | met | met | met | met | met | sign-off, sdc and slack |
| Combiner output to DAC port | ≤ 10 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | specification, sections Figures and Derivative; testbench |
| Pass-through | 2 cycles | 2 | 2 | 2 | 2 | 2 | 2 | bench figure `passthrough_cycles` |
| Throughput | 1 sample / 2 cycles | 2.000 cycles per sample | the same RTL | 2.000 | 2.000 | 2.000 | 2.000 | bench figure `cycles_per_sample` |
| Coefficient update | ≤ 32,000 cycles (and 32,000 x TAPS / 3) | 15,240 cycles at TAPS = 2 (22,860 scaled to three taps) | the same RTL | 15,240 cycles at TAPS = 2 | 21,560 cycles at TAPS = 3 | 21,560 cycles at TAPS = 3 | 21,560 cycles at TAPS = 3 | bench figure `update_cycles` |
| Tap count | 3 for the derivative | 2 | 2 | 2 | 3 | 3 | 3 | bench figure `taps` |
| Outline 2:1, utilization | 52% | 2,440 x 1,220 um, 52.86% | 52.88% | 52.88% | 2,610 x 1,305 um, 52.47% | 2,570 x 1,285 um, 52.65% | 2,570 x 1,285 um, 52.65% | sign-off, placement and goals; `make utilization` |
| ECO changes | ≤ 3% of instances added or moved | | 69 added, 17 moved (0.14% of 63,506), 51 resized | 6 added, 1 removed, 1 resized, 0 moved (0.0094% of the ECO revision); 0.14% of the base revision cumulatively | no ECO | no ECO; `make revision-metal` shows a metal-only change of one net | metal only: 0 added, 0 removed, 0 moved, 0 resized; 45 spare cells used; 87 nets routed again (sign-off) | sign-off, frozen and goals; `make eco-frozen` |
| Frozen clock tree, SRAMs, pins, grid, scan order | unchanged | | unchanged | unchanged against the ECO revision; one listed removal | | | base layers, clock tree, pins, pin order and outline unchanged against revision 3; every scan driver kept | sign-off, frozen; `make eco-frozen`, `make check-scan-drivers` |
| Pin order | release 1.0's | | the same | the same | the same names, edges and sequence | the same names, edges and sequence | revision 3's | `make check-pin-order` |
| Equivalence to the RTL | proved | proved | proved | proved against revision 2 (reference with release 1.0's operators, and the RTL) | proved | proved; each changed unit also proved against revision 2 (`make equiv-units`) | proved against revision 4's reference (revision 3's operators) and its RTL | sign-off, equiv and rtl; `make equiv-eco`, `make equiv-final` |
| Signal layers / grid / TopMetal2 | Metal1-5 / Metal5, TopMetal1 / none | Metal2-5 / as planned / no shape | the same | the same | the same | the same | the same | sign-off, routing; `make tm2-spacing` |
| Static IR drop per rail | 2% | 0.08% VDD, 0.08% VSS (fed at the chip's TopMetal2 crossings) | 0.08% | 0.08% VDD, 0.08% VSS | 0.07% VDD, 0.09% VSS | 0.07% VDD, 0.08% VSS | 0.07% VDD, 0.08% VSS | sign-off, ir |
| DRC, LVS | no marker, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Size | about 33,000 cells (requirements) | 52,743 synthesized cells without buffers and ties | the same netlist | 52,387 in the revision-2 reference synthesis; the layout keeps release 1.0's netlist with 6 cells added and 1 removed | 60,014 at run 10 (revision 1), 59,692 at revision 2 | 54,377 synthesized cells, 53,245 without buffers and ties | 54,337 synthesized cells, 53,421 without buffers and ties | run records 01, 10 and 15 |
| Synthesized cells (revisions 3 and 4, locked goal) | ≤ 55,485 | | | | 61,650 (run 13) | 54,377 | 54,337 | sign-off, goals |
| Workload power (revisions 3 and 4, locked goal) | ≤ 66.8 mW | 63.3 mW | 63.3 mW | 63.3 mW | 74.3 mW | 59.86 mW | 59.87 mW | sign-off, power |

Power on the workload run is 63.3 mW in both revisions of release 1.0 and in
revision 2 of the two-tap part, 74.3 mW in the derivative and 59.9 mW in
revisions 3 and 4. Test coverage is 99.6% of lines and 98.9% of branches in
every configuration (99.0% of branches on revisions 3 and 4), and the mutant
checks catch 27 of 30 and 20 of 20, 28 of 30 and 20 of 20 on revision 3 and
27 of 30 and 20 of 20 on revision 4, with the main testbench alone (run
table, section on surviving mutants, and runs 24 and 26). On revision 4 the
extra testbenches catch two of the three that the main one lets through:
mutant 24, the clock of group 30's flop stuck at 0, by the capture
testbench's run feedback_absent, and mutant 25, an engine history bit, by the
engine testbench's run fifth_order.

## Using the repository

The test command, which CI runs, is

    make test

It runs the twelve testbench runs listed in `design.json` in Verilator and
again in the four-state simulator, for release 1.0. Every target takes
`CONFIG=helenium_dpd_taps3` for the derivative, which builds into
`build/helenium_dpd_taps3/` from `designs/helenium_dpd_taps3.json` and
`constraints/helenium_dpd_taps3/` (`make test CONFIG=helenium_dpd_taps3` runs
the same bench at three taps), and `CONFIG=helenium_dpd_rev2` for revision 2
of the two-tap part, which builds into `build/helenium_dpd_rev2/` from
`designs/helenium_dpd_rev2.json` and the ECO's constraints in `eco/`, and
`CONFIG=helenium_dpd_taps3_rev3` for revision 3 of the three-tap part, which
builds into `build/helenium_dpd_taps3_rev3/` from `rtl/rev3/files.f`,
`designs/helenium_dpd_taps3_rev3.json` and
`constraints/helenium_dpd_taps3_rev3/`. On revision 3, `make test-revision-2`
runs the same testbench with the revision field at 2, as a test of the field.
`CONFIG=helenium_dpd_taps3_rev4` is revision 4 of the three-tap part, whose
RTL make writes into `build/helenium_dpd_taps3_rev4/rtl/` from revision 3's
with `eco/rev4_rtl.patch`, and whose layout `eco/rev4_capture_metal.tcl`
makes from revision 3's final database.
CI (`.ci/run`) runs the configurations' sections side by side (run table,
section CI time). Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make gds` | the rest of the base flow: clock tree, shift hold, routing, two repair rounds on the routed layout, final views and the GDS |
| `make eco` | the ECO revision from the base revision's final database: one repair round a mode, final views and the GDS |
| `make gds CONFIG=helenium_dpd_rev2` | revision 2 of the two-tap part: the patch on the ECO revision's final database, one ECO repair round a mode, final views and the GDS |
| `make eco-frozen`, `make gate-reset-fabric` (`CONFIG=helenium_dpd_rev2`) | what the patch keeps, with its list of removable cells, and the testbench's reset_fabric run on the final netlist |
| `make ci-flow`, `make equiv`, `make early`, `make check-floorplan` | the checks that CI runs on the placed layout |
| `make views` | the hand-off views of both revisions, each in its own folder (`views-base`, `views-eco`), or of the derivative or of revision 2 of the two-tap part |
| `make picture` | the README's pictures, from each configuration's final layout |
| `make check-pin-order`, `make reset-sweep` | a configuration's pin order against release 1.0's, and the bench's reset sweep on its own bench |
| `make test-revision-2`, `make test-engine`, `make test-engine-fails` (`CONFIG=helenium_dpd_taps3_rev3`) | the testbench on revision 3 with its revision field at 2; the engine testbench (STOP in a fit, then UPDATE; two continuous updates, then STOP; three updates from a small signal; two updates with small fifth-order basis samples), and its failing case |
| `make equiv-units`, `make check-spare-cells`, `make revision-metal`, `make check-revision-metal` (`CONFIG=helenium_dpd_taps3_rev3`) | each changed unit proved against revision 2; the spare cells and the revision field in the final DEF; a copy of the final layout that reads revision 2 by a metal-only change, and the proof that only one net changed |
| `make rev4-map`, `make rev4-plan`, `make test-capture`, `make test-capture-fails`, `make check-scan-drivers`, `make check-operator-choices`, `make rev4-paths` (`CONFIG=helenium_dpd_taps3_rev4`) | the read-only mapping of a plan of spare cells (`REV4_VARIANT`) on revision 3's database; the committed plan generated again; the capture testbench on the RTL (`test-capture-synth`, `test-capture-final` on the netlists) and failing on revision 3; every scan driver against revision 3; revision 3's operator choices in revision 4's synthesis; the new logic's transitions and paths on the sign-off's parasitics |
| `make signoff` | everything from a clean checkout: release 1.0's two revisions, then revision 2 of the two-tap part beside the derivative, revision 3 of the three-tap part with its metal-only change of the revision field and revision 4 of the three-tap part, their views, the sign-off command on each configuration and our own checks (`SIGNOFF_JOBS` sets the sign-off's job count, `THREADS` the layout's, at which the layouts repeat exactly) |

`build/` is a link to a folder outside the checkout on the development
machines and a plain folder elsewhere. Each stage is redone when the content
of its inputs changes.

The project needs the `signoff` command (the sign-off), the synthesis tool,
the router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (pictures and our
own checks), KLayout's Python module (GDS merge and the TopMetal2 check), Yosys
(netlist models for the scan simulation), the IHP SG13G2 PDK in `$PDK_ROOT`
and the flow platform files in `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the plan, which is the specification, with the
  floorplan, clocking, arithmetic, the derived sizes, the ECO and the
  three-tap derivative.
- `doc/interface.rst`: ports, streams, the AHB protocol and the register map.
- `doc/integration.rst`: what the chip must provide, which part uses which
  revision, the hand-off views of each revision and of the derivative, what
  differs between them, and release 1.0's erratum.
- `doc/design_review.rst`: the review findings and what covers each, with
  revision 4's R4-01 and M4-01 to M4-05.
- `runs/`: the run table and a record of each run that decided something.

## Open points

- Revision 4's read-back rule is coarser than the plan's. A stopped capture's
  words come back in whole blocks of 32 samples, so words 32 x floor(n/32)
  to n - 1 were written but read 0 (for n = 100, words 96 to 99), and a
  capture stopped below 32 samples returns nothing. The exact rule of
  revision 3's description also fails for two stopped captures in a row.
  The full comparison did not close in the spare cells (run 25).
- Revision 4 holds the comparison in group 30's spare flop, one cycle ahead
  of the acknowledge, where the plan had gates alone. The flop has no reset,
  like the capture's read-data registers, and loads in every cycle. Because
  the sign-off's rtl proof pairs registers by name, `eco/rev4_rtl.patch`
  changes `dpd_spare_cells` and `helenium_dpd` as well as `dpd_capture`, where
  the plan named `dpd_capture` alone. The comparison takes both streams'
  index from the reference stream's address register, which holds the same
  read index as the feedback stream's in those cycles.
- The metal-only change leaves the old output nets of the used spare cells
  in the database with no pin, and ten spare tie nets with their tie cell
  alone. The sign-off counts 87 nets routed again: the 76 that the stage
  changed, the ten tie nets and one net that the router moved to make room.
- The capture testbench cannot stop the reference stream at 0 or 1 samples
  from the ports, since the earliest STOP leaves 10. For those two counts it
  checks the boundary that the reference stream reaches, and the exact counts
  in the feedback stream.
- The capture testbench repeats the clock, reset and bus harness of the
  locked and engine testbenches (the locked one cannot be changed), its
  runner repeats the engine testbench's, and `scripts/rev4_paths.tcl`
  repeats the view loading of `scripts/worst_paths.tcl`.
- In run 25 the global route read the combinational comparison 0.4 ns better
  than the sign-off did after routing, so a mapping at global route is not
  enough margin for such a change; run 25 gives both.
- In revision 3's unit proofs against revision 2, eight units are proved
  register by register, the engine's top unit with the rebuild's level
  decode as in revision 2. The capture (its one gate of revision 2 split in
  five) is proved from every power-up with free registers, and the table
  rebuild, whose tidied decode differs only for a product count that no run
  reaches, from the reset (specification, section Revision 3 of the
  three-tap part).
- Revision 3's outline was derived from the first placement after the tree
  of commit 9b1f776's RTL. The freeze added 878 cells (the coefficient set
  and update count back on the core clock), and the outline was kept, at
  52.65% (run 19).
- A reading of revision 3's RTL after run 21 found code that outlived the
  gates of the coefficient set: `rtl/rev3/dpd_adapt.sv` still writes each
  coefficient in a process of its own with packed read copies, where
  revision 2's single process would do, its comment still speaks of a gate
  for each term, and a bare comment heading stands above the datapath gate.
  The engine's sub-units repeat one comment on the test input four times,
  and the Makefile's engine-testbench file list repeats most of the main
  one. Behaviour and proofs are unaffected; the RTL was left as frozen,
  because any change of its text redraws the synthesis and the layout.
- Revision 3's power breakdown by unit was made in runs 20 and 21 on the
  stand-in of that time, whose netlist differed from revision 3's in the tie
  connection of one revision bit, and its cell breakdown in run 19 at commit
  9b1f776, before the freeze's last 878 cells. Neither was repeated on
  revision 3 as frozen. Its workload power, 59.86 mW, is its own (runs 23 and 24).
- The planned size of about 33,000 cells is not met. At the smallest accepted
  tap count the block has 52,743 cells, and the derivative at three taps, for
  which the requirements state the figure, has 60,014, most of the excess in
  the adaptation engine. Revision 3 of the three-tap part brings that to
  53,245 without buffers and ties (run 21). The specification gives the
  corrected planned size. The locked
  sign-off limits plan 66,000 cells, twice the requirements' figure, so the
  sign-off size check passes where the requirements' figure would fail it.
  This stands as a row of our own in `signoff/pending`.
- Three mutants survive at both tap counts. Each is argued equivalent under
  legal inputs in the run table. One of them points at a decode in the table
  rebuild (review finding DR-20). Revision 2 of the two-tap part is a patch of
  the bridge fix alone on a signed-off layout, so the decode was left as it
  is there too. Revision 3 of the three-tap part tidies it. On revision 3 the
  locked testbench alone catches 28 of 30. Survivor 13 (a capture SRAM's
  write enable) is argued in the run table, and survivor 24 (a bit of the
  engine's newest fifth-order history word) is caught by the engine
  testbench's run test=fifth_order, which does not count at a release (run
  23).
- Release 1.0 keeps the bridge erratum of DR-23, since its layouts are signed
  off and must stay as they are. Engineering samples and the first production
  parts carry it, and revision 2 of the two-tap part replaces the latter. Its
  testbench skips the reset sweep on revision 1, and `make reset-sweep-fails`
  and `make gate-reset-fabric-fails CONFIG=helenium_dpd_rev2` show the
  failure there. The window of the erratum is about half the fabric period,
  not the 0.12 ns first documented. The reset_fabric run passes on revision 1
  with its default seed, while 324 of seeds 1 to 400 fail there.
- The wait of four fabric cycles after both resets was shown safe on the RTL
  and on netlists without cell delays, and shorter waits were shown to fail
  with a modified copy of the test that is not committed. No simulation models
  the synchronizers' capture windows, for which the margin of one edge is
  meant, so that margin is argued and not shown.
- Revision 2 of the two-tap part needed new cells, since the layout has no
  spare cells and no metal-programmable revision field, so it is an all-layer
  ECO (design review, F2-05). Revision 3 of the three-tap part has both.
- The SRAM clock search keeps the plan's 0.5 to 0.8 ns lead only where a
  tree point allows it, and otherwise takes the nearest lead. In the layout of
  both revisions of release 1.0 every SRAM clock is 0.54 to 0.73 ns ahead of
  the registers by the flow's own report. In the derivative the south-west
  delay SRAM's clock leads by only 0.236 ns and the two reference capture
  SRAMs' by 0.36 to 0.39 ns, and the timing is met with them. That SRAM's
  clock comes from a fallback that takes the nearest tree point when no early
  one is in reach. The tree itself is not built to give the south-west corner
  an early branch.
- The derivative's handed-off constraints were read for 60 ps and 0.6 ns with
  `scripts/eco_limits.py` once by hand. No make target of the derivative runs
  that check, and its locked limits carry both values.
- The sign-off DRC run does not check density, and no fill is drawn. The
  integration notes say what the chip's fill must respect over the block.
- The flow's own timing reads the kit's cell Liberty, while the sign-off
  reads the flow platform's copy, which is about 0.2 ns more optimistic on
  setup at the slow corner. The flow is the pessimistic side.
- The sign-off configuration cannot hold the ECO's 60 ps hold uncertainty and
  0.6 ns transition limit, because the locked limits already set each clock's
  uncertainty and the transition limit, and a variant can't tighten them.
  The ECO's constraints carry both values, the sign-off times the ECO layout
  against them, and `make eco-limits` checks the values. This stands as a
  `tool:` row in `signoff/pending`, and repeats of the trial with sign-off
  1.6d gave the same result (runs 14, 16, 22, 23 and 27, the last three by
  validation alone). Revision 2 of the two-tap part
  has the same row and the same stand-in check.
- The views' Liberty models carry no derate on their clock-to-output arcs,
  rest on the flow's single extraction and are written from the functional
  constraints only (integration notes).
