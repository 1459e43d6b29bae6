#!/usr/bin/env python3
"""Cells of a synthesis by unit and kind, from the two runs of breakdown_synth.sh."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from power_breakdown import UNITS, read_netlist, unit_of  # noqa: E402

KINDS = ["registers", "enable multiplexers", "multipliers", "adders", "rest"]
REGISTER_CELL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllr|dlh)")
MACRO_CELL = re.compile(r"^RM_")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}


def cell_areas(liberty):
    areas = {}
    name = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name and name not in areas:
            areas[name] = float(match.group(1))
    return areas


def enable_multiplexers(cells):
    # The hold multiplexer of a register with an enable is the cell that reads
    # the register's own Q within two levels before its D, with the inverter
    # between them if there is one.
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin_name, net in pins:
            if pin_name in OUTPUT_PINS:
                drivers[net] = name
    found = {}
    for name, (cell, pins) in cells.items():
        if "DFFE" not in name or not REGISTER_CELL.match(cell):
            continue
        connections = dict(pins)
        own = connections.get("Q")
        first = drivers.get(connections.get("D"))
        if first is None:
            continue
        first_inputs = [net for pin_name, net in cells[first][1] if pin_name not in OUTPUT_PINS]
        if own in first_inputs:
            found[first] = name
            continue
        for net in first_inputs:
            second = drivers.get(net)
            if second and own in [n for p, n in cells[second][1] if p not in OUTPUT_PINS]:
                found[second] = name
                if cells[first][0].startswith("sg13g2_inv_"):
                    found[first] = name
                break
    return found


def module_paths(netlist):
    # Instance paths of every module of a netlist with kept modules
    text = open(netlist).read()
    children = collections.defaultdict(list)
    top = None
    for block in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
        module = block.group(1).lstrip("\\")
        top = module
        for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(", block.group(0), re.M):
            child, instance = match.group(1).lstrip("\\"), match.group(2).lstrip("\\").strip()
            if not child.startswith(("sg13g2_", "RM_", "module", "input", "output", "wire", "assign")):
                children[module].append((child, instance))
    paths = collections.defaultdict(list)

    def walk(module, prefix):
        paths[module].append(prefix)
        for child, instance in children.get(module, []):
            walk(child, f"{prefix}{instance.replace('/', '.')}.")

    walk(top, "")
    return paths


def operators(estimate):
    found = collections.defaultdict(list)
    module = None
    listing = False
    for line in open(estimate):
        match = re.match(r"Module (\S+):", line)
        if match:
            module = match.group(1)
            listing = False
        elif line.startswith("Operators that were built whole"):
            listing = True
        elif listing and line.strip():
            fields = line.split(None, 3)
            kind = "multipliers" if "product" in fields[3] else "adders"
            found[module].append((kind, float(fields[0]), fields[3].strip()))
        else:
            listing = False
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", help="output folder of breakdown_synth.sh (with all/ and ports/)")
    parser.add_argument("liberty", help="Liberty of the standard cells, for cell areas")
    parser.add_argument("--flat-netlist", help="netlist of the flat synthesis, for its totals")
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    cells = read_netlist(os.path.join(args.runs, "all", "helenium_dpd_flat.v"))

    # Units and registers of the run with every module kept
    count = collections.defaultdict(collections.Counter)
    logic_area = collections.Counter()
    logic_cells = collections.Counter()
    unit_by_cell = {}
    for name, (cell, pins) in cells.items():
        unit = unit_of(name) if "." in name else "rest"
        unit_by_cell[name] = unit
        count[unit]["all"] += 1
        if REGISTER_CELL.match(cell):
            count[unit]["registers"] += 1
        elif not MACRO_CELL.match(cell):
            logic_area[unit] += areas.get(cell, 0.0)
            logic_cells[unit] += 1
        if MACRO_CELL.match(cell):
            count[unit]["macros"] += 1

    for multiplexer in enable_multiplexers(cells):
        count[unit_by_cell[multiplexer]]["enable multiplexers"] += 1

    # Operators, by the module that holds them
    # Their planned area becomes cells at the mean area of the unit's logic cells.
    paths = module_paths(os.path.join(args.runs, "ports", "helenium_dpd.v"))
    operator_area = collections.defaultdict(collections.Counter)
    for module, listed in operators(os.path.join(args.runs, "ports", "estimate.txt")).items():
        for prefix in paths.get(module, []):
            unit = unit_of(prefix) if prefix else "rest"
            for kind, area, _ in listed:
                operator_area[unit][kind] += area
    for unit in UNITS:
        mean = logic_area[unit] / logic_cells[unit] if logic_cells[unit] else 1.0
        for kind in ("multipliers", "adders"):
            count[unit][kind] = round(operator_area[unit][kind] / mean)
        fixed = sum(count[unit][kind] for kind in KINDS[:-1])
        count[unit]["rest"] = count[unit]["all"] - fixed

    total = sum(count[unit]["all"] for unit in UNITS)
    flat_total = None
    if args.flat_netlist:
        flat_cells = read_netlist(args.flat_netlist)
        flat_total = len(flat_cells)
        flat_registers = sum(1 for cell, _ in flat_cells.values() if REGISTER_CELL.match(cell))
        flat_multiplexers = len(enable_multiplexers(flat_cells))

    print("| unit | " + " | ".join(KINDS) + " | cells | scaled to flat |")
    sums = collections.Counter()
    for unit in UNITS:
        values = [count[unit][kind] for kind in KINDS]
        sums.update({kind: count[unit][kind] for kind in KINDS + ["all", "macros"]})
        scaled = round(count[unit]["all"] * flat_total / total) if flat_total else "-"
        print(f"| {unit} | " + " | ".join(str(v) for v in values) + f" | {count[unit]['all']} | {scaled} |")
    print("| total | " + " | ".join(str(sums[kind]) for kind in KINDS) + f" | {sums['all']} | {flat_total or '-'} |")
    print(f"hierarchy run: {total} cells with {sums['macros']} SRAM macros (in rest)")
    if flat_total:
        print(f"flat synthesis: {flat_total} cells, {flat_registers} registers, "
              f"{flat_multiplexers} enable multiplexer cells counted the same way")
    return 0


if __name__ == "__main__":
    sys.exit(main())
