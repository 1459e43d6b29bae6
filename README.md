# Helenium-DPD

Helenium-DPD is the adaptive precorrection exciter core of a two-channel
analog-plus-digital TV simulcast transmitter. Two 12-bit baseband channels are
delayed, interpolated from 7.5 to 60 MS/s, placed within ±24 MHz by NCO mixers
and summed. A memory-polynomial precorrector with two memory taps drives a
14-bit DAC port, and an adaptation engine fits new gain tables from captured
reference and feedback samples. A 64-bit monitor bus passes through in two
register stages. The block is one flat level, `helenium_dpd`, in IHP SG13G2:
about 53,000 cells and eight SRAMs on a 2,440 x 1,220 um die, with a 120 MHz
core clock and a 60 MHz AHB-Lite fabric clock.

![Routed layout](doc/images/layout.png)

The picture is the routed layout drawn by `flow/finish.tcl` (scaled down).

## Status

The base revision is signed off: run 06 of the sign-off command on the layout
of commit cf48f8b gave `SIGNOFF PASS helenium_dpd: 30 passed; not applicable:
frozen, levels, faults, record`, and our own checks passed on the same layout
(the layout rebuilt at commit d6832c4 is byte-identical). `make signoff` from a
clean checkout of commit 6dfbd9f (run 07) gave the same verdict and figures,
and all our own checks passed. The figures below come from run 06 unless a
row says otherwise. RTL and outline are frozen at
commit d6832c4 (see the specification, section Sizing and section Floorplan).

The ECO revision (60 ps hold margin, 0.6 ns transition) has not been started.
Open points are listed at the end.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps setup uncertainty | 8.333 ns | setup WNS +0.755 ns | run 06, slack |
| Hold, slow and fast, 40 ps uncertainty, both modes | ≥ 0 | +0.093 ns (fast), +0.227 ns (slow) | run 06, slack |
| Fabric clock, asynchronous | 16.666 ns | met, crossings bounded to 8.333 ns | run 06, slack, crossings |
| Scan shift, eight chains | 40 ns | setup +18.87 ns; chains of 758 to 759 flops, shift simulation passes | run 06; `make scan-shift-sim` |
| Max transition (data) | 1.0 ns | no violation | run 06, electrical |
| Clock-tree slew | 0.4 ns | 0.231 ns worst (slow, both modes) | `make clock-slew` |
| Hold buffers | < 8% of cell area | 0.75% | `make hold-buffers` |
| Port budgets (channels 3.3, feedback 4.2, pass-through 4.6/4.2, DAC 3.8, AHB 8.3 ns) | as given | met, from the mean clock arrival | run 06, sdc and slack |
| Combiner output to DAC port | ≤ 10 cycles | 9 cycles | specification, section Figures; testbench |
| Pass-through | 2 cycles | 2 | bench figure `passthrough_cycles` |
| Throughput | 1 sample / 2 cycles | 2.000 cycles per sample | bench figure `cycles_per_sample` |
| Coefficient update | ≤ 32,000 cycles (and 32,000 x TAPS / 3) | 15,240 cycles at TAPS = 2 (22,860 scaled to three taps) | bench figure `update_cycles` |
| Outline 2:1, utilization | 52% | 2,440 x 1,220 um, 52.86% | run 06, placement; `make utilization` |
| Signal layers / grid / TopMetal2 | Metal1-5 / Metal5, TopMetal1 / none | Metal2-5 / as planned / no shape | run 06, routing; `make tm2-spacing` |
| Static IR drop per rail | 2% | 0.08% VDD, 0.08% VSS (fed at the chip's TopMetal2 crossings) | run 06, ir |
| DRC, LVS | no marker, clean | 0 markers (main and extra rules), clean | run 06, drc and lvs |
| Size | about 33,000 cells (requirements) | 52,743 synthesized cells without buffers and ties | run record of the first synthesis |

Power on the workload run is 63.3 mW (run 06). Test coverage is 99.6% of
lines and 98.9% of branches. The mutant checks catch 27 of 30 and 19 of 20.

## Using the repository

The test command, which CI runs, is

    make test

It runs the ten testbench runs listed in `design.json` in Verilator and again
in the four-state simulator. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching |
| `make gds` | the rest of the flow: clock tree, shift hold, routing, two repair rounds on the routed layout, final views and the GDS |
| `make ci-flow`, `make equiv`, `make early`, `make check-floorplan` | the checks that CI runs on the placed layout |
| `make views` | the hand-off views of the final layout |
| `make signoff` | everything from a clean checkout, the views, the sign-off command and our own checks |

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
  floorplan, clocking, arithmetic and the derived sizes.
- `doc/interface.rst`: ports, streams, the AHB protocol and the register map.
- `doc/integration.rst`: what the chip must provide and the hand-off views.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open points

- The planned size of about 33,000 cells is not met. At the smallest accepted
  tap count the block has 52,743 cells, most of the excess in the adaptation
  engine. The specification gives the corrected planned size. The locked
  sign-off limits plan 66,000 cells, twice the requirements' figure, so the
  sign-off size check passes where the requirements' figure would fail it.
  This stands as a row of our own in `signoff/pending`.
- Four mutants survive (listed in the run table): an SRAM read enable during
  capture writes that no output uses, a clock-gate test enable visible only
  with `scan_en` high and `test_mode` low, a rebuild branch whose value is
  overwritten before use, and bit 6 of the update counter, which needs 64
  updates (about 8 ms of simulation).
- The SRAM clock search keeps the plan's 0.5 to 0.8 ns lead only where a
  tree point allows it, and otherwise takes the nearest lead (tap 1's table
  came out at 0.42 ns once, in run 04). In the layout of run 06 every SRAM
  clock is 0.54 to 0.73 ns ahead of the registers by the flow's own report.
- The sign-off DRC run does not check density, and no fill is drawn.
- The ECO revision is not built yet. `make views` builds the base
  revision's hand-off views (GDS, netlist, SPEF, LEF abstract, Liberty for
  the slow, typical and fast corners, SDC of both modes, scan and pin order);
  the LEF and Liberty views have not been read back by a chip-level flow.
