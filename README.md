# Helenium-DPD

Helenium-DPD is the adaptive precorrection exciter core of a two-channel
analog-plus-digital TV simulcast transmitter. Two 12-bit baseband channels are
delayed, interpolated from 7.5 to 60 MS/s, placed within ±24 MHz by NCO mixers
and summed. A memory-polynomial precorrector with two or three memory taps
drives a 14-bit DAC port, and an adaptation engine fits new gain tables from
captured reference and feedback samples. A 64-bit monitor bus passes through
in two register stages. The block is one flat level, `helenium_dpd`, in IHP
SG13G2, with a 120 MHz core clock and a 60 MHz AHB-Lite fabric clock.

Two parts are offered, both at design revision 5 (release 1.5). The two-tap
part has about 54,600 synthesized cells and eight SRAMs on release 1.0's
2,440 x 1,220 um die. The three-tap part is built from the clock-gated units
first made for revision 3, with spare cells and a metal-programmable revision
field, and has about 54,900 cells and nine SRAMs on revision 3's
2,570 x 1,285 um die. Both have the same ports and pin order and are new
layouts under the production limits. The parts of releases 1.0 to 1.4 are
listed below with the faults that revision 5 mends.

![Routed layout of the two-tap part, revision 5](doc/images/layout_helenium_dpd_rev5.png)
![Routed layout of the three-tap part, revision 5](doc/images/layout_helenium_dpd_taps3_rev5.png)

The pictures are the routed layouts of both parts at revision 5, the two-tap
part's from run 30 (commit ce70d2a) and the three-tap part's from run 29
(commit 8067570). Release 1.5 builds both layouts again unchanged (run 31).
They are drawn by `flow/finish.tcl` and scaled down to 640 pixels as `make
picture` does.

## Status

Revision 5 of both parts (release 1.5) mends five faults that the earlier
revisions have: STOP in a fit spoiled every later table rebuild, the capture
paired the reference and feedback samples by the cycle of its command,
TERM_FLAGS could be read half-updated, revision 1's bridge accepted a
transfer at the first fabric edge after both resets while the core was in
reset (DR-23), and a stopped capture's windows read 0 after a core reset
(R4-01). Each fault has a run in the engine or capture testbench that fails
on the RTL with its fault put back (design review, section Revision 5). Both
parts are new layouts from synthesis on, under the production hold
uncertainty of 60 ps and transition limit of 0.6 ns from the first stage
(specification, section Revision 5).

Release 1.5 is commit 098ee3f. Run 31, `make signoff THREADS=7
SIGNOFF_JOBS=7` from a clean checkout of that commit, built both parts from
synthesis to the GDS and their views, and ended with status 0 after 1 hour
58 minutes. It gave `SIGNOFF PASS helenium_dpd_rev5: 32 passed` and
`SIGNOFF PASS helenium_dpd_taps3_rev5: 32 passed`, every check of our own
passed on both parts, and every failing case failed. `signoff run --release`
then gave SIGNOFF PASS on each part. The two-tap part's final DEF equals
run 30's, which has the tie-cell merge of commit ce70d2a that brought it
inside our utilization targets after run 29, and the three-tap part's
equals run 29's.

After the release, the engine testbench gained test=stop_sweep, a STOP swept
over an update (run 32 and the open points). The later commits change only
the testbenches, the Makefile and documents, so the RTL, constraints, flow
and sign-off configurations are release 1.5's.

| Release | Commit | Parts | Release run |
|---|---|---|---|
| 1.0 | 8930482 | two taps, design revision 1 (base and ECO revisions) | run 09 |
| 1.1 | c8c6b4b | three-tap derivative, design revision 2 | run 13 |
| 1.2 | 8cbec19 | revision 2 of the two-tap part | run 17 |
| 1.3 | 12595ea | revision 3 of the three-tap part | run 24 |
| 1.4 | b3823e8 | revision 4 of the three-tap part | run 27 |
| 1.5 | 098ee3f | revision 5 of both parts | run 31 |

Each part and its design revision. Only the two parts of revision 5 are
offered for delivery. The others are built from their release commits, and
the configurations, ECO and metal-change scripts of releases 1.0 to 1.4 run
at commit b3823e8 (`eco/`, and the scripts that the integration notes name
for those parts).

| Part | Release | Configuration | Design revision, ID | Faults that revision 5 mends |
|---|---|---|---|---|
| engineering samples, two taps | 1.0, base revision | `helenium_dpd` | 1, 0x4844_0102 | all five |
| first production parts, two taps | 1.0, ECO revision | `helenium_dpd` (`make eco`) | 1, 0x4844_0102 | all five |
| revision 2 of the two-tap part | 1.2 | `helenium_dpd_rev2` | 2, 0x4844_0202 | all but DR-23 |
| three-tap derivative | 1.1 | `helenium_dpd_taps3` | 2, 0x4844_0203 | all but DR-23 |
| revision 3 of the three-tap part | 1.3 | `helenium_dpd_taps3_rev3` | 3, 0x4844_0303 | all but DR-23 |
| revision 4 of the three-tap part | 1.4 | `helenium_dpd_taps3_rev4` | 4, 0x4844_0403 | all but DR-23; R4-01 in part (whole blocks of 32) |
| **production, two taps** | 1.5 | `helenium_dpd_rev5` | 5, 0x4844_0502 | none |
| **production, three taps** | 1.5 | `helenium_dpd_taps3_rev5` | 5, 0x4844_0503 | none |

The integration notes give each fault's workaround on the earlier parts
(section Revision 5).

Figures of both parts come from run 31 on a clean checkout of commit 098ee3f
(final DEFs `a712b166b506ec9b` for two taps and `8713fdb9498b4851` for three
taps). Coverage and mutants are the RTL's, from the same run.

| Target | Limit | Two taps, revision 5 | Three taps, revision 5 | Source |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps setup uncertainty | 8.333 ns | setup WNS +0.738 ns | +0.882 ns | sign-off, slack |
| Hold, slow and fast, both modes | 60 ps uncertainty | +0.074 ns (fast) | +0.092 ns (fast) | sign-off, slack |
| Fabric clock, asynchronous | 16.666 ns | met, crossings bounded to 8.333 ns | met | sign-off, slack, crossings |
| Scan shift, eight chains | 40 ns | setup +19.25 ns; 6,094 registers in chains of about 762; shift simulation passes | setup +19.03 ns; 7,074 registers with the 8 spare flops; shift simulation passes | sign-off; `make scan-shift-sim` |
| Max transition (data) | 0.6 ns | 0.560 ns worst | 0.554 ns worst | sign-off, electrical |
| Clock-tree slew | 0.4 ns | 0.260 ns | 0.282 ns | `make clock-slew` |
| Hold buffers | < 8% of cell area | 0.71% | 1.65% | `make hold-buffers` |
| Port budgets (channels 3.3, feedback 4.2, pass-through 4.6/4.2, DAC 3.8, AHB 8.3 ns) | as given | met, from the mean clock arrival | met | sign-off, sdc and slack |
| Combiner output to DAC port | ≤ 10 cycles | 9 cycles | 9 cycles | specification, sections Figures and Derivative; testbench |
| Pass-through | 2 cycles | 2 | 2 | bench figure `passthrough_cycles` |
| Throughput | 1 sample / 2 cycles | 2.000 cycles per sample | 2.000 | bench figure `cycles_per_sample` |
| Coefficient update | ≤ 32,000 cycles (and 32,000 x TAPS / 3) | 15,240 cycles (22,860 scaled to three taps) | 21,560 cycles | bench figure `update_cycles` |
| Tap count | 2 to 4 | 2 | 3 | bench figure `taps` |
| Outline 2:1, utilization | 52% | 2,440 x 1,220 um, 52.98% (51.9% placed) | 2,570 x 1,285 um, 52.82% | sign-off, placement and goals; `make utilization` |
| Equivalence to the RTL | proved | proved by the sign-off and `make equiv-final` | proved | sign-off, equiv and rtl; `make equiv-final` |
| Signal layers / grid / TopMetal2 | Metal1-5 / Metal5, TopMetal1 / none | Metal2-5 / as planned / no shape | the same | sign-off, routing; `make tm2-spacing` |
| Static IR drop per rail | 2% | 0.08% VDD, 0.07% VSS | 0.07% VDD, 0.08% VSS | sign-off, ir |
| DRC, LVS | no marker, clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Size | about 33,000 cells (requirements) | 54,617 synthesized cells, 53,090 without buffers and ties | 54,938, 53,852 without buffers and ties | sign-off, size; open points |
| Synthesized cells (three-tap part, locked goal) | ≤ 55,485 | | 54,938 | sign-off, goals |
| Workload power (three-tap part, locked goal) | ≤ 66.8 mW | 63.93 mW | 59.87 mW | sign-off, power |

Our checks as run 31 ran them pass on both parts.
Test coverage is 99.6% of lines and
98.9% of branches (two taps) and 99.0% (three taps) on the locked testbench
alone. The mutant checks catch 28 of 30 and 20 of 20 on each part with the
locked testbench alone. On the two-tap part survivors 15 (a capture SRAM's
write enable) and 22 (``scan_en`` stuck at 0 in a clock gate's test enable)
are release 1.0's, argued in the run table. On the three-tap part survivor
13, the same kind as 15, survives the extra testbenches too, and survivor 24,
a bit of the engine's fifth-order history, is caught by the engine
testbench's run fifth_order (29 of 30 with the extra testbenches).

## Using the repository

The test command, which CI runs, is

    make test

It runs the twelve testbench runs listed in `design.json` in Verilator and
again in the four-state simulator, on the two-tap part. Every target takes
`CONFIG=helenium_dpd_taps3_rev5` for the three-tap part, which builds into
`build/helenium_dpd_taps3_rev5/` from `rtl/rev3/files.f` and
`designs/helenium_dpd_taps3_rev5.json`. The two-tap part
(`CONFIG=helenium_dpd_rev5`, the default) builds into
`build/helenium_dpd_rev5/` from `rtl/files.f` and `design.json`. Both take
the constraints in `constraints/`. CI (`.ci/run`) runs both parts' sections
side by side. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make gds` | the rest of the flow: clock tree, shift hold, routing, two repair rounds on the routed layout, final views and the GDS |
| `make ci-flow`, `make equiv`, `make early`, `make check-floorplan` | the checks that CI runs on the placed layout |
| `make views`, `make check-views` | the hand-off views of a part in `build/CONFIG/views/`, and their read-back |
| `make picture` | a part's picture for this README, from its final layout |
| `make test-engine`, `make test-capture` (`test-capture-synth`, `test-capture-final` on the netlists) | the engine testbench (STOP in a fit, continuous updates, small basis samples, STOP in each cycle of a pair period then REBUILD and INITIALIZE, the STOP sweep over an update, TERM_FLAGS through an update, the first transfer after both resets) and the capture testbench (read-back after stopped captures, pairing of the streams) |
| `make test-engine-fails`, `make test-capture-fails`, `make reset-sweep-fails` | each new run failing on the RTL with its fault put back by a patch of `tests/faults`, and the reset sweep failing at design revision 1 |
| `make check-pin-order`, `make reset-sweep`, `make check-spare-cells` | a part's pin order against release 1.0's, the locked testbench's reset sweep, and the three-tap part's spare cells and revision field |
| `make signoff` | everything from a clean checkout: both parts' layouts side by side, their views, the sign-off command on each and our own checks (`SIGNOFF_JOBS` sets the sign-off's job count, `THREADS` the layout's, at which the layouts repeat exactly) |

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
  floorplan, clocking, arithmetic, the derived sizes, and the sections of
  each part and revision, revision 5 last.
- `doc/interface.rst`: ports, streams, the AHB protocol and the register map.
- `doc/integration.rst`: what the chip must provide, the parts and their
  revisions, the hand-off views, and the faults of the earlier parts with
  their workarounds.
- `doc/design_review.rst`: the review findings and what covers each, with
  revision 5's R5-01 to R5-03.
- `runs/`: the run table and a record of each run that decided something.

## Open points

- The two-tap part's utilization sits just inside our targets, at 52.98%
  against 52 +- 1 at the end and 51.9% against 42 to 52% after placement,
  in the die of 2,440 x 1,220 um that its locked limits fix. Revision 5's
  RTL adds about 3,100 um2 in synthesis and 27 registers, and the production
  limit of 0.6 ns from the first stage adds buffers. It got inside by three
  changes of the flow for the two-tap part alone: the placer buffers to
  1.0 ns, the repair after the tree changes few cells, and nearby tie cells
  merge (run 28). Any later growth of the two-tap part will need a larger
  die.
- The two-tap part's three flow settings are three separate per-part lists
  in `flow/settings.tcl` (`placer_transitions`, `few_cell_tree_repair`,
  `merged_tie_configs`), where one group of settings per part would read
  more simply, and `flow/place.tcl` takes the design's transition limit back
  by parsing the constraints file with a pattern. Both were left as run,
  since changing them now would redo the layouts that release 1.5 signed off.
- The planned size of about 33,000 cells is not met. Both parts have about
  54,600 to 54,900 synthesized cells, most of the excess in the adaptation
  engine. The locked sign-off limits plan 66,000 cells, twice the
  requirements' figure, so the sign-off size check passes where the
  requirements' figure would fail it. This stands as a row of our own in
  `signoff/pending`.
- The search for strobes that a closed clock gate holds (design review,
  R5-01) found one case, the MAC's done pulse that the rebuild's count
  took, which is mended in both trees. test=stop_sweep (run 32) STOPs in
  every cycle of the fit's first five pair periods, of one pair period in
  its middle and from its last pair period until the engine is idle, 438
  STOPs at two taps and 630 at three, and checks REBUILD and an UPDATE
  after each. It passes on both parts. It samples the fit rather than
  covering each of its 1,024 pair periods, and no formal proof was made, so
  a held strobe that only some other cycle of the fit could leave would go
  unseen. A STOP in an update's coefficient step, rebuild or swap waits for
  the swap, so the divider and the update's rebuild always run to their
  end.
- test=stop_sweep runs in `make test-engine` and in CI, but not in the
  sign-off's extra testbench lists, which stay as release 1.5 ran them.
- The shift repair round leaves the nets and cells of functional paths under
  1.5 ns of setup slack alone. A shift hold miss whose every path ran through
  such nets would stay unrepaired. None did on either part, and the sign-off
  judges hold in both modes.
- In the three-tap part the clock of tap 2's table leads the registers by
  0.457 ns, below the plan's 0.5 to 0.8 ns, because no earlier tree point is
  in reach. Timing is met with it.
- The three-tap part's RTL stays in `rtl/rev3/`, the folder of the clock-gated
  units first made for revision 3, and `rtl/rev3/dpd_adapt.sv` still writes
  each coefficient in a process of its own with packed read copies, where one
  process would do. Behaviour is unaffected.
- The capture testbench cannot stop the reference stream at 0 or 1 samples
  from the ports, since the earliest STOP leaves 10. For those two counts it
  checks the boundary that the reference stream reaches, and the exact counts
  in the feedback stream. It repeats the clock, reset and bus harness of the
  locked and engine testbenches, and its runner repeats the engine
  testbench's.
- The wait of four fabric cycles after both resets was shown safe on the RTL
  and on netlists without cell delays. No simulation models the
  synchronizers' capture windows, for which the margin of one edge is meant,
  so that margin is argued and not shown.
- The sign-off DRC run does not check density, and no fill is drawn. The
  integration notes say what the chip's fill must respect over the block.
- The flow's own timing reads the kit's cell Liberty, while the sign-off
  reads the flow platform's copy, which is about 0.2 ns more optimistic on
  setup at the slow corner. The flow is the pessimistic side.
- The views' Liberty models carry no derate on their clock-to-output arcs,
  rest on the flow's single extraction and are written from the functional
  constraints only (integration notes).
- `runs/signoff.csv` still holds the rows of the configurations of releases
  1.0 to 1.4, which no longer build from this commit.
