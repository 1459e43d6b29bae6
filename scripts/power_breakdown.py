#!/usr/bin/env python3
"""Power of a final layout by unit and by group, from per-instance power and the netlist."""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK"}
REGISTER_CELL = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dfrbpq|sdfrbpq|dllr|dlh|dll|dfrb|edfr)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_(s?lgcp)")
CLOCK_BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_")
MACRO_CELL = re.compile(r"^RM_")

GROUPS = ["clock tree", "registers", "combinational", "SRAMs"]


def unit_of(path):
    # Units of the breakdown, from an RTL instance path
    if path is None:
        return None
    for child in ("u_mac", "u_basis", "u_rebuild", "u_divider"):
        if path.startswith("u_adapt." + child + "."):
            return "u_adapt." + child
    if path.startswith("u_adapt."):
        return "u_adapt"
    if re.match(r"u_precorrector\.g_tap\[\d+\]\.u_tap\.", path):
        return "u_precorrector gain taps"
    match = re.match(r"(u_precorrector|u_chan[01]_(interp|nco|delay)|u_capture|u_regs)\.", path)
    if match:
        return match.group(1)
    if path.startswith("u_cdc_bridge."):
        return "bridge"
    if path.startswith("u_ahb_slave."):
        return "slave"
    return "rest"


UNITS = ["u_adapt", "u_adapt.u_mac", "u_adapt.u_basis", "u_adapt.u_rebuild", "u_adapt.u_divider",
         "u_precorrector", "u_precorrector gain taps", "u_chan0_interp", "u_chan1_interp",
         "u_chan0_nco", "u_chan1_nco", "u_chan0_delay", "u_chan1_delay", "u_capture", "u_regs",
         "bridge", "slave", "rest"]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "assign", "endmodule"):
            continue
        pins = []
        for pin_name, expression in pin.findall(connections):
            expression = expression.strip()
            nets = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            for net in nets:
                net = net.strip()
                if net:
                    pins.append((pin_name, net))
        cells[name.lstrip("\\").strip()] = (cell, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("netlist", help="Verilog netlist of the same final layout")
    parser.add_argument("--total-mw", type=float, help="sign-off total to check against, in mW")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--out", help="table of every instance with its group and unit")
    args = parser.parse_args()

    power = {}
    cell_of = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
            cell_of[row["instance"]] = row["cell"]

    cells = read_netlist(args.netlist)
    drivers = {}
    readers = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin_name, net in pins:
            if pin_name in OUTPUT_PINS:
                drivers[net] = name
            else:
                readers[net].append((name, pin_name))

    def is_register(cell):
        return bool(REGISTER_CELL.match(cell))

    def is_endpoint(cell):
        return is_register(cell) or bool(MACRO_CELL.match(cell))

    # Clock tree
    # Walk back from every clock pin of a register or SRAM through buffers,
    # inverters and clock gates; each cell met drives a clock net.
    clock_cells = set()
    pending = [net for name, (cell, pins) in cells.items() if is_endpoint(cell)
               for pin_name, net in pins if pin_name in CLOCK_PINS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            continue
        cell, pins = cells[source]
        if CLOCK_BUFFER_CELL.match(cell):
            clock_cells.add(source)
            pending.extend(n for p, n in pins if p == "A")
        elif CLOCK_GATE_CELL.match(cell):
            clock_cells.add(source)
            pending.extend(n for p, n in pins if p == "CLK")

    def group_of(name, cell):
        if MACRO_CELL.match(cell):
            return "SRAMs"
        if name in clock_cells:
            return "clock tree"
        if is_register(cell):
            return "registers"
        return "combinational"

    # Units of named cells
    # Registers, clock gates and SRAMs carry their RTL path. Lockup latches and
    # made-up names are placed by what they drive.
    named_unit = {}
    for name, (cell, pins) in cells.items():
        rtl_name = name.startswith("u_") or "$" in name
        if rtl_name and (is_endpoint(cell) or CLOCK_GATE_CELL.match(cell)):
            named_unit[name] = unit_of(name)

    def outputs(name):
        return [net for pin_name, net in cells[name][1] if pin_name in OUTPUT_PINS]

    # Clock cells are split by the registers and SRAMs below them in the tree.
    sink_share = {}

    def clock_sinks(name):
        if name in sink_share:
            return sink_share[name]
        counts = collections.Counter()
        sink_share[name] = counts
        for net in outputs(name):
            for reader, pin_name in readers.get(net, []):
                if reader in clock_cells:
                    counts.update(clock_sinks(reader))
                elif reader in named_unit:
                    counts[named_unit[reader]] += 1
                elif is_endpoint(cells[reader][0]):
                    counts.update(data_share(reader))
        return counts

    # Data cells go to the units of the first registers reached going forward,
    # split evenly where several units are reached at the same depth. A path
    # that ends at an output port counts for the rest of the top level.
    data_cache = {}

    def data_share(name):
        if name in data_cache:
            return data_cache[name]
        data_cache[name] = collections.Counter({"rest": 1})
        frontier = [name]
        visited = {name}
        found = collections.Counter()
        for _ in range(64):
            following = []
            for current in frontier:
                for net in outputs(current):
                    net_readers = readers.get(net, [])
                    if not net_readers:
                        found["rest"] += 1
                    for reader, pin_name in net_readers:
                        if reader in visited:
                            continue
                        visited.add(reader)
                        if reader in named_unit:
                            found[named_unit[reader]] += 1
                        elif is_endpoint(cells[reader][0]):
                            found.update(data_share(reader))
                        else:
                            following.append(reader)
            if found:
                break
            frontier = following
            if not frontier:
                break
        if not found:
            found["rest"] = 1
        total = sum(found.values())
        share = collections.Counter({unit: count / total for unit, count in found.items()})
        data_cache[name] = share
        return share

    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_group = collections.Counter()
    missing = []
    rows = []
    for name, watts in power.items():
        cell = cell_of[name]
        if name not in cells:
            if watts:
                missing.append(name)
            group = "combinational"
            share = collections.Counter({"rest": 1.0})
        else:
            group = group_of(name, cell)
            if name in named_unit:
                share = collections.Counter({named_unit[name]: 1.0})
            elif name in clock_cells:
                counts = clock_sinks(name)
                total = sum(counts.values()) or 1
                share = collections.Counter({u: c / total for u, c in counts.items()}) or {"rest": 1.0}
            else:
                share = data_share(name)
        by_group[group] += watts
        for unit, part in share.items():
            by_unit[unit][group] += watts * part
        if args.out:
            rows.append((name, cell, group, " ".join(f"{u}:{p:.3f}" for u, p in sorted(share.items())), watts))

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tcell\tgroup\tunits\ttotal_w\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")

    total = sum(by_group.values()) * 1e3
    print("| unit | " + " | ".join(GROUPS) + " | total mW | share |")
    for unit in UNITS:
        values = [by_unit[unit][group] * 1e3 for group in GROUPS]
        print(f"| {unit} | " + " | ".join(f"{v:.2f}" for v in values)
              + f" | {sum(values):.2f} | {100 * sum(values) / total:.1f}% |")
    values = [by_group[group] * 1e3 for group in GROUPS]
    print("| total | " + " | ".join(f"{v:.2f}" for v in values) + f" | {total:.2f} | 100% |")
    print(f"clock-tree cells {len(clock_cells)}, instances without a netlist cell and with power {len(missing)}")
    unit_sum = sum(sum(counter.values()) for counter in by_unit.values()) * 1e3
    print(f"sum over units {unit_sum:.3f} mW, over groups {total:.3f} mW")
    if args.total_mw is not None:
        difference = abs(total - args.total_mw)
        verdict = "PASS" if difference <= args.tolerance_mw and abs(unit_sum - total) < 1e-6 else "FAIL"
        print(f"POWER BREAKDOWN {verdict}: {total:.3f} mW against {args.total_mw:.2f} mW")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
