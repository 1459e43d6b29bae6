#!/usr/bin/env python3
# Scan shift simulation of the final netlist through every chain
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "helenium_dpd"
CHAIN_COUNT = 8
HALF_PERIOD_NS = 20


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (see {log})")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=f"build/{TOP}/final/{TOP}.v")
parser.add_argument("--order", default=f"build/{TOP}/scan_order.txt")
parser.add_argument("--work", default=f"build/{TOP}/checks/scan_shift")
parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
arguments = parser.parse_args()

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_models = kit / "sg13g2_sram/verilog"
netlist = Path(arguments.netlist)
order_file = Path(arguments.order)
work = Path(arguments.work)

for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
for path in (netlist, order_file, liberty):
    if not path.is_file():
        fail(f"{path} is missing")
work.mkdir(parents=True, exist_ok=True)

# Netlist ports and instances
text = netlist.read_text()
module = re.search(rf"^module {TOP}\s*\((.*?)^endmodule", text, re.S | re.M)
if module is None:
    fail(f"{netlist} has no module {TOP}")
body = module.group(1)
ports = {}
for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", body, re.M):
    ports[name] = (direction, int(msb) + 1 if msb else 1)
for name in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
    if name not in ports:
        fail(f"{netlist} has no port {name}")
if ports["scan_in"][1] != CHAIN_COUNT or ports["scan_out"][1] != CHAIN_COUNT:
    fail(f"scan_in and scan_out must be {CHAIN_COUNT} bits wide")
cells = {}
for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
    if master not in ("module", "input", "output", "wire", "assign"):
        cells[name.lstrip("\\")] = master

# Cell models
# Liberty gives every cell but the clock gates, whose state table it cannot read, so those two
# are modelled here as a latch on the low phase followed by an AND.
cell_models = work / "cells.v"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"],
    work / "cells.log", 600)
models_text = cell_models.read_text()
modelled = set(re.findall(r"^module (\w+)", models_text, re.M))
edge_cells = {name for name, cell_body in re.findall(r"^module (\w+)(.*?)^endmodule", models_text, re.S | re.M)
              if "always @(posedge" in cell_body or "always @(negedge" in cell_body}
gate_models = work / "clock_gates.v"
gate_models.write_text("""\
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""")
modelled |= {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
sources = [cell_models, gate_models]
macros = sorted({master for master in cells.values() if master.startswith("RM_IHPSG13_")})
for macro in macros:
    sources.append(sram_models / f"{macro}.v")
if macros:
    sources.append(sram_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    modelled |= set(macros)
for source in sources:
    if not source.is_file():
        fail(f"model {source} is missing")
unmodelled = sorted({master for master in cells.values() if master not in modelled})
if unmodelled:
    fail(f"no simulation model for {', '.join(unmodelled)}")

# Scan order
# Lock-up latches stand in the file too, but only edge-triggered cells take a shift cycle.
chains = {chain: [] for chain in range(CHAIN_COUNT)}
for number, line in enumerate(order_file.read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"{order_file} line {number} is not 'chain position instance clock': {line}")
    chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
    if chain not in chains:
        fail(f"{order_file} line {number} names chain {chain}")
    if position != len(chains[chain]):
        fail(f"{order_file} line {number}: chain {chain} position {position} out of sequence")
    if name not in cells:
        fail(f"{order_file} line {number}: instance {name} is not in {netlist}")
    chains[chain].append(name)
expected = {chain: sum(cells[name] in edge_cells for name in names) for chain, names in chains.items()}
for chain, length in expected.items():
    if length == 0:
        fail(f"chain {chain} has no register in {order_file}")
registers = sum(master in edge_cells for master in cells.values())
if registers != sum(expected.values()):
    print(f"SCAN FAIL {registers} registers in the netlist, {sum(expected.values())} in the chains")
    failed = True
else:
    failed = False

# Testbench
# Every chain gets its own random pattern, so that crossed or shorted chains show too. Twice the
# longest chain is shifted, and the first pass only flushes the random start state.
longest = max(expected.values())
cycles = 2 * longest + 64
generator = random.Random(1)
patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
stimulus = work / "stimulus.mem"
stimulus.write_text("".join(
    "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n" for cycle in range(cycles)))

held = {"core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode", "scan_in"}
declarations = []
connections = []
for name, (direction, width) in ports.items():
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "input" and name not in held:
        declarations.append(f"  logic {vector}{name} = '0;")
    elif direction == "output":
        declarations.append(f"  wire {vector}{name};")
    connections.append(f"    .{name}({name})")
bench = work / "scan_shift_bench.sv"
bench.write_text(f"""\
`timescale 1ns / 1ps
module scan_shift_bench;
  logic clock = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [{CHAIN_COUNT - 1}:0] scan_in = '0;
  wire core_clk = clock;
  wire fabric_clk = clock;
{chr(10).join(declarations)}
  logic [{CHAIN_COUNT - 1}:0] stimulus [{cycles}];
  logic [{CHAIN_COUNT - 1}:0] observed [{cycles}];

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  always #{HALF_PERIOD_NS} clock = ~clock;

  initial begin
    $readmemb("{stimulus.resolve()}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #{HALF_PERIOD_NS // 2};
      scan_in = stimulus[cycle];
      @(posedge clock);
      #{HALF_PERIOD_NS // 2};
      observed[cycle] = scan_out;
    end
    for (int chain = 0; chain < {CHAIN_COUNT}; chain++) begin
      $write("chain %0d ", chain);
      for (int cycle = 0; cycle < {cycles}; cycle++) $write("%b", observed[cycle][chain]);
      $write("\\n");
    end
    $display("SIMULATION DONE");
    $finish;
  end
endmodule
""")

# Build and run
build = work / "obj"
if build.exists():
    shutil.rmtree(build)
command = ["verilator", "--binary", "--timing", "-j", arguments.threads, "-O1", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
           "--top-module", "scan_shift_bench", "-Mdir", str(build), "-o", "bench",
           str(bench), str(netlist)] + [str(source) for source in sources]
run(command, work / "build.log", 3600)
log = work / "run.log"
run([str(build / "bench"), "+verilator+rand+reset+2", "+verilator+seed+7"], log, 1800)
output = log.read_text()
if "SIMULATION DONE" not in output:
    fail(f"the simulation ended early (see {log})")
observed = {int(chain): bits for chain, bits in re.findall(r"^chain (\d+) ([01]+)$", output, re.M)}
if sorted(observed) != list(range(CHAIN_COUNT)) or any(len(bits) != cycles for bits in observed.values()):
    fail(f"{log} does not hold {cycles} bits for each chain")

# Length and content
# Bit n at scan_out is the bit shifted in at cycle n - length + 1. The length is the one delay at
# which the whole stream after the flush matches.
def matches(chain, delay):
    bits = observed[chain]
    return all(int(bits[cycle]) == patterns[chain][cycle - delay + 1] for cycle in range(delay - 1, cycles))


print(f"{'chain':>5} {'expected':>8} {'measured':>8}  result")
for chain in range(CHAIN_COUNT):
    measured = next((delay for delay in range(1, longest + 33) if matches(chain, delay)), None)
    result = "pass" if measured == expected[chain] else "FAIL"
    failed |= result == "FAIL"
    shown = measured if measured is not None else "broken"
    print(f"{chain:>5} {expected[chain]:>8} {shown:>8}  {result}")
    if measured is None:
        bits = observed[chain]
        wrong = [cycle for cycle in range(expected[chain] - 1, cycles)
                 if int(bits[cycle]) != patterns[chain][cycle - expected[chain] + 1]]
        print(f"      {len(wrong)} of {cycles - expected[chain] + 1} bits differ, first at shift cycle {wrong[0]}")

print(f"{cycles} shift cycles on {CHAIN_COUNT} chains, {sum(expected.values())} registers")
if failed:
    fail("a chain is broken or not as long as its scan order")
print("SCAN PASS")
