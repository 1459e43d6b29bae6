#!/usr/bin/env python3
"""Check the spare cells and the revision field of a layout in its DEF."""

import argparse
import math
import re
import sys

# Spare set of the RTL
GROUP_KINDS = {
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "aoi": ("sg13g2_a21oi_1", 1),
    "oai": ("sg13g2_o21ai_1", 1),
    "mux": ("sg13g2_mux2_1", 1),
    "buf": ("sg13g2_buf_2", 1),
}
FLOP_MASTERS = ("sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1")
SPARE_NAME = re.compile(r"^u_spare_cells\.group(\d+)_([a-z]+)(\d+)$")

UNITS = {
    "bus_bridge": ["u_ahb_slave.", "u_cdc_bridge."],
    "registers": ["u_regs."],
    "sequencer": ["u_adapt.state", "u_adapt.entering", "u_adapt.updating", "u_adapt.issuing",
                  "u_adapt.dividing", "u_adapt.stop_pending", "u_adapt.swap", "u_adapt.op_",
                  "u_adapt.fetch_index"],
}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PASS_PINS = {"sg13g2_buf_": "A", "sg13g2_inv_": "A", "sg13g2_dlygate": "A",
                   "sg13g2_slgcp_": "CLK", "sg13g2_lgcp_": "CLK"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS line")
    design = {"dbu": int(units.group(1)), "rows": [], "components": {}, "pins": {}, "nets": {}}

    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        x, y, count_x, count_y = (int(value) for value in row.groups()[:4])
        step_x = int(row.group(5) or 0)
        design["rows"].append((x, y, x + count_x * step_x, y))
    if not design["rows"]:
        raise DefError("no ROW lines")

    for section in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
        if not match:
            raise DefError(f"no {section} section")
        statements = [statement.strip() for statement in match.group(2).split(";")]
        statements = [statement for statement in statements if statement.startswith("-")]
        if len(statements) != int(match.group(1)):
            raise DefError(f"{section} declares {match.group(1)} entries and holds {len(statements)}")
        for statement in statements:
            tokens = statement.split()
            name = tokens[1]
            if section == "COMPONENTS":
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                location = (int(place.group(1)), int(place.group(2))) if place else None
                design["components"][name] = {"master": tokens[2], "location": location}
            elif section == "PINS":
                net = re.search(r"\+\s+NET\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                design["pins"][name] = {"net": net.group(1) if net else None,
                                        "direction": direction.group(1) if direction else None}
            else:
                head = statement.split("+", 1)[0]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    design["pin_net"] = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            design["pin_net"][(instance, pin)] = net
    return design


def driver(design, net):
    """The driving connection of a net: ("PIN", port) or (instance, pin), or None."""
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if (design["pins"].get(pin, {}).get("direction") or "INPUT") == "INPUT":
                return instance, pin
        elif pin in OUTPUT_PINS:
            return instance, pin
    return None


def is_tie(design, connection):
    if connection is None or connection[0] == "PIN":
        return False
    return design["components"][connection[0]]["master"].startswith("sg13g2_tie")


def source_port(design, net):
    """The port that a net is buffered from, through buffers, inverters and clock gates."""
    for _ in range(64):
        connection = driver(design, net)
        if connection is None or is_tie(design, connection):
            return None
        instance, pin = connection
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        through = next((pin for prefix, pin in CLOCK_PASS_PINS.items() if master.startswith(prefix)), None)
        if through is None:
            return None
        net = design["pin_net"].get((instance, through))
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--revision", type=lambda text: int(text, 0), required=True,
                        help="expected value of the revision byte")
    parser.add_argument("--groups", type=int, default=48)
    parser.add_argument("--flops", type=int, default=8)
    parser.add_argument("--group-radius", type=float, default=25.0, help="um from a group's centre")
    parser.add_argument("--quadrant-minimum", type=int, default=6, help="groups in each core quadrant")
    parser.add_argument("--unit-radius", type=float, default=100.0, help="um from a unit's register centroid")
    parser.add_argument("--unit-minimum", type=int, default=4, help="groups near each unit")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--used", help="plan of a metal-only change that names the spare cells it uses")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
    except DefError as error:
        print(f"FAIL {arguments.def_file}: {error}")
        return 1

    failures = []
    used = {}
    if arguments.used:
        try:
            with open(arguments.used) as handle:
                plan = handle.read()
        except OSError as error:
            print(f"FAIL {arguments.used}: {error}")
            return 1
        for match in re.finditer(r"^\s*\{(u_spare_cells\.\S+)\s+(\S+)\s+(\S+)\s+\{", plan, re.M):
            used[match.group(1)] = (match.group(2), match.group(3))
        if not used:
            print(f"FAIL {arguments.used} names no spare cell")
            return 1
    dbu = design["dbu"]
    components = design["components"]
    names = {plain(name): name for name in components}

    def centre(name):
        location = components[name]["location"]
        if location is None:
            failures.append(f"{plain(name)} is not placed")
            return (0.0, 0.0)
        return (location[0] / dbu, location[1] / dbu)

    def connected(name, pin):
        net = design["pin_net"].get((name, pin))
        return net is not None and len(design["nets"][net]) > 1

    # Spare cells by kind
    groups = {}
    flops = []
    for name, raw in names.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group, kind = int(match.group(1)), match.group(2)
        groups.setdefault(group, []).append(raw)
        master = components[raw]["master"]
        if kind == "flop":
            flops.append(raw)
            if master not in FLOP_MASTERS:
                failures.append(f"{name} is a {master}, not a spare flop")
        elif kind not in GROUP_KINDS:
            failures.append(f"{name} is of no known spare kind")
        elif master != GROUP_KINDS[kind][0]:
            failures.append(f"{name} is a {master}, not a {GROUP_KINDS[kind][0]}")

    print("Spare cells by kind")
    for kind, (master, per_group) in GROUP_KINDS.items():
        found = sum(1 for name in names if (m := SPARE_NAME.match(name)) and m.group(2) == kind)
        expected = per_group * arguments.groups
        print(f"  {kind:5} {master:18} {found:4} of {expected}")
        if found != expected:
            failures.append(f"{found} spare {kind} cells, expected {expected}")
    print(f"  flop  {'sg13g2_sdfrbpq_1':18} {len(flops):4} of {arguments.flops}")
    if len(flops) != arguments.flops:
        failures.append(f"{len(flops)} spare flops, expected {arguments.flops}")
    if sorted(groups) != list(range(arguments.groups)):
        missing = sorted(set(range(arguments.groups)) - set(groups))
        failures.append(f"{len(groups)} spare groups, expected {arguments.groups}; missing {missing[:10]}")
    for group, members in sorted(groups.items()):
        gates = [member for member in members if SPARE_NAME.match(plain(member)).group(2) != "flop"]
        if len(gates) != sum(per_group for _, per_group in GROUP_KINDS.values()):
            failures.append(f"group {group} holds {len(gates)} gates")

    # Unused spares keep their ties and open outputs; used ones drive their new nets
    tied = 0
    for name, raw in sorted(names.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "flop":
            continue
        pins = [pin for (instance, pin) in design["pin_net"] if instance == raw]
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if name in used:
            if not any(connected(raw, pin) for pin in outputs):
                failures.append(f"{name}, used as {used[name][1]}, drives nothing")
            continue
        for pin in inputs:
            net = design["pin_net"][(raw, pin)]
            if not is_tie(design, driver(design, net)):
                failures.append(f"{name}/{pin} is not tied, and the plan does not use the cell")
        if any(connected(raw, pin) for pin in outputs):
            failures.append(f"{name} drives a net, and the plan does not use the cell")
        else:
            tied += 1
    missing = sorted(set(used) - set(names))
    if missing:
        failures.append(f"the plan uses spare cells that the layout lacks: {missing[:5]}")
    if arguments.used:
        print(f"Spare cells used by {arguments.used}: {len(used)}")
        for name, (kind, role) in sorted(used.items()):
            print(f"  {name:32} {kind:6} {role}")
    print(f"Unused spare gates with tied inputs and open outputs: {tied}")

    # Clusters
    group_centres = {}
    widest = 0.0
    for group, members in sorted(groups.items()):
        points = [centre(member) for member in members]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        group_centres[group] = (x, y)
        spread = max(math.hypot(point[0] - x, point[1] - y) for point in points)
        widest = max(widest, spread)
        if spread > arguments.group_radius:
            failures.append(f"group {group} spreads {spread:.1f} um from its centre")
    print(f"Widest group: {widest:.1f} um from its centre (limit {arguments.group_radius} um)")

    # Spread by quadrant
    x_min = min(row[0] for row in design["rows"]) / dbu
    x_max = max(row[2] for row in design["rows"]) / dbu
    y_min = min(row[1] for row in design["rows"]) / dbu
    y_max = max(row[3] for row in design["rows"]) / dbu
    x_middle, y_middle = (x_min + x_max) / 2, (y_min + y_max) / 2
    quadrants = {"south-west": 0, "south-east": 0, "north-west": 0, "north-east": 0}
    for x, y in group_centres.values():
        quadrants[("north-" if y >= y_middle else "south-") + ("east" if x >= x_middle else "west")] += 1
    print("Groups by core quadrant")
    for quadrant, count in quadrants.items():
        print(f"  {quadrant:10} {count:3}")
        if count < arguments.quadrant_minimum:
            failures.append(f"{count} groups in the {quadrant} quadrant, expected {arguments.quadrant_minimum} or more")

    # Spread near the units
    print(f"Groups within {arguments.unit_radius:.0f} um of each unit's register centroid")
    for unit, prefixes in UNITS.items():
        registers = [raw for name, raw in names.items() if name.startswith(tuple(prefixes))
                     and re.match(r"sg13g2_s?dfrbp", components[raw]["master"])]
        if not registers:
            failures.append(f"no registers of {unit}")
            continue
        points = [centre(register) for register in registers]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        near = sum(1 for gx, gy in group_centres.values() if math.hypot(gx - x, gy - y) <= arguments.unit_radius)
        print(f"  {unit:10} {near:3}  ({len(registers)} registers at {x:.0f}, {y:.0f} um)")
        if near < arguments.unit_minimum:
            failures.append(f"{near} groups near {unit}, expected {arguments.unit_minimum} or more")

    # Spare flops on the clock tree and a scan chain
    for flop in sorted(flops):
        name = plain(flop)
        clock_net = design["pin_net"].get((flop, "CLK"))
        if clock_net is None:
            failures.append(f"{name} has no clock")
        elif source_port(design, clock_net) != arguments.clock:
            failures.append(f"{name} is clocked from {source_port(design, clock_net) or 'no port'}, not {arguments.clock}")
        enable_net = design["pin_net"].get((flop, "SCE"))
        if enable_net is None or source_port(design, enable_net) != arguments.scan_enable:
            failures.append(f"{name} has no scan enable from {arguments.scan_enable}")
        data_net = design["pin_net"].get((flop, "SCD"))
        data_driver = driver(design, data_net) if data_net else None
        if data_driver is None or is_tie(design, data_driver):
            failures.append(f"{name} has no scan input from a chain")
        if not connected(flop, "Q"):
            failures.append(f"{name} drives no chain")
    print(f"Spare flops on {arguments.clock} and a scan chain: {len(flops)} checked")

    # Revision field
    value = 0
    print("Revision field")
    for bit in range(8):
        pair = {}
        for side, master in (("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")):
            name = f"u_revision_field.bit{bit}_{side}"
            raw = names.get(name)
            if raw is None:
                failures.append(f"{name} is missing")
                continue
            if components[raw]["master"] != master:
                failures.append(f"{name} is a {components[raw]['master']}, not a {master}")
            pair[side] = connected(raw, "L_HI" if side == "high" else "L_LO")
        if len(pair) != 2:
            continue
        if pair["high"] == pair["low"]:
            failures.append(f"revision bit {bit} has {'both' if pair['high'] else 'neither'} tie outputs connected")
            continue
        value |= int(pair["high"]) << bit
        print(f"  bit {bit}: {'tie-high' if pair['high'] else 'tie-low'}")
    print(f"Revision value {value} (0x{value:02x}), expected {arguments.revision}")
    if value != arguments.revision:
        failures.append(f"revision field reads {value}, expected {arguments.revision}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SPARE CELLS FAIL" if failures else "SPARE CELLS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
