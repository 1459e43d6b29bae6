#!/usr/bin/env python3
"""Check that a layout differs from its start by a metal change of one revision-field bit."""

import argparse
import re
import sys
from pathlib import Path

FIELD_PIN = re.compile(r"^u_revision_field\.bit(\d+)_(high|low)$")
FIELD_NETLIST_PIN = re.compile(r"(\\u_revision_field\.bit\d+_(?:high|low)\s+\(\s*\.L_(?:HI|LO)\()\s*([^()\s]+)\s*\)")

failures = []


def fail(message):
    failures.append(message)
    print(f"METAL CHANGE FAIL {message}")


def read(path):
    if not Path(path).is_file():
        print(f"METAL CHANGE FAIL {path} is missing")
        sys.exit(1)
    return Path(path).read_text()


def split_def(text, path):
    """The DEF without its COMPONENTS and NETS sections, and those two sections' bodies."""
    parts = {}
    rest = text
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", rest, re.S | re.M)
        if not match:
            print(f"METAL CHANGE FAIL {path} has no {name} section")
            sys.exit(1)
        parts[name] = (int(match.group(1)), match.group(2))
        rest = rest[:match.start()] + f"{name} SECTION\n" + rest[match.end():]
    return rest, parts


def statements(count, body, section, path):
    records = [record.strip() for record in re.split(r";\s*$", body, flags=re.M)]
    records = [record for record in records if record.startswith("-")]
    if len(records) != count:
        print(f"METAL CHANGE FAIL {path} declares {count} {section} and holds {len(records)}")
        sys.exit(1)
    return records


# Components: master, status, place and orientation
def components(parts, path):
    cells = {}
    for record in statements(*parts["COMPONENTS"], "components", path):
        tokens = record.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", record)
        cells[tokens[1]] = (tokens[2], place.groups() if place else None)
    return cells


# Nets: the set of connections, and the whole statement for the wires
def nets(parts, path):
    table = {}
    for record in statements(*parts["NETS"], "nets", path):
        head = record.split("+", 1)[0]
        name = head.split()[1]
        connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        table[name] = (connections, record)
    return table


def field_pair(connections):
    """The revision-field bits that a set of connections reaches."""
    bits = set()
    for instance, _pin in connections:
        match = FIELD_PIN.match(instance)
        if match:
            bits.add(int(match.group(1)))
    return bits


def compare_defs(base_path, changed_path):
    base_text = read(base_path)
    changed_text = read(changed_path)
    base_rest, base_parts = split_def(base_text, base_path)
    changed_rest, changed_parts = split_def(changed_text, changed_path)

    # Cells
    base_cells = components(base_parts, base_path)
    changed_cells = components(changed_parts, changed_path)
    for name in sorted(base_cells.keys() - changed_cells.keys())[:10]:
        fail(f"cell {name} is removed")
    for name in sorted(changed_cells.keys() - base_cells.keys())[:10]:
        fail(f"cell {name} is added")
    differing = sorted(name for name in base_cells.keys() & changed_cells.keys()
                       if base_cells[name] != changed_cells[name])
    for name in differing[:10]:
        fail(f"cell {name} changed from {base_cells[name]} to {changed_cells[name]}")
    if len(differing) > 10:
        fail(f"{len(differing)} cells changed in all")

    # Everything else but the nets: outline, rows, tracks, vias, pins and the power grid
    if base_rest != changed_rest:
        base_lines = base_rest.splitlines()
        changed_lines = changed_rest.splitlines()
        first = next((index for index, (old, new) in enumerate(zip(base_lines, changed_lines)) if old != new),
                     min(len(base_lines), len(changed_lines)))
        fail(f"the DEFs differ outside their components and nets from line {first + 1} of that text")

    # Nets
    base_nets = nets(base_parts, base_path)
    changed_nets = nets(changed_parts, changed_path)
    if base_nets.keys() != changed_nets.keys():
        missing = sorted(base_nets.keys() - changed_nets.keys())
        added = sorted(changed_nets.keys() - base_nets.keys())
        fail(f"nets removed {missing[:5]} and added {added[:5]}")
    shared = base_nets.keys() & changed_nets.keys()

    moved_nets = sorted(name for name in shared if base_nets[name][0] != changed_nets[name][0])
    connected = [name for name in moved_nets
                 if len(base_nets[name][0]) > 1 or len(changed_nets[name][0]) > 1]
    opens = [name for name in moved_nets if name not in connected]
    bit_net = None
    if len(connected) != 1:
        fail(f"{len(connected)} connected nets changed their pins, not exactly one: {connected[:10]}")
    else:
        bit_net = connected[0]
        lost = base_nets[bit_net][0] - changed_nets[bit_net][0]
        gained = changed_nets[bit_net][0] - base_nets[bit_net][0]
        bits = field_pair(lost | gained)
        if len(lost) != 1 or len(gained) != 1 or len(bits) != 1 \
                or not all(FIELD_PIN.match(instance) for instance, _pin in lost | gained):
            fail(f"net {bit_net} lost {sorted(lost)} and gained {sorted(gained)}, not one revision-field tie for the other")
        else:
            (old_cell, old_pin), = lost
            (new_cell, new_pin), = gained
            print(f"revision bit {bits.pop()}: net {bit_net} moved from {old_cell}/{old_pin} to {new_cell}/{new_pin}")
        for name in opens:
            pair = field_pair(base_nets[name][0] | changed_nets[name][0])
            if pair != field_pair(lost | gained) or base_nets[name][1].count("ROUTED") \
                    or changed_nets[name][1].count("ROUTED"):
                fail(f"net {name} changed its pin and is not the open output of the changed pair")
            else:
                print(f"open output net {name} moved to the other cell of the pair")

    # Wires of the other nets, statement for statement
    rewired = sorted(name for name in shared
                     if name not in moved_nets and base_nets[name][1] != changed_nets[name][1])
    for name in rewired[:10]:
        fail(f"the wires of net {name} changed")
    if len(rewired) > 10:
        fail(f"{len(rewired)} nets changed their wires in all")

    print(f"{len(base_cells)} cells and {len(base_nets)} nets compared, {len(moved_nets)} with changed pins, "
          f"{len(rewired)} others with changed wires")
    return bit_net


# Netlists: equal once the revision field's tie connections are blanked, and different in them
def compare_netlists(base_path, changed_path):
    base_text = read(base_path)
    changed_text = read(changed_path)
    base_ties = FIELD_NETLIST_PIN.findall(base_text)
    changed_ties = FIELD_NETLIST_PIN.findall(changed_text)
    if len(base_ties) != 16 or len(changed_ties) != 16:
        fail(f"{base_path} or {changed_path} does not hold the 16 revision-field tie outputs")
        return
    blank = lambda text: FIELD_NETLIST_PIN.sub(lambda match: match.group(1) + ")", text)
    if blank(base_text) != blank(changed_text):
        fail(f"{changed_path} differs from {base_path} in more than the revision field's tie connections")
    changed = sorted(set(changed_ties) - set(base_ties))
    if len(changed) != 2:
        fail(f"{changed_path} moves {len(changed)} tie connections, not the two of one pair")
    else:
        print(f"{changed_path}: " + ", ".join(f"{pin.split()[0]} on {net}" for pin, net in changed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--netlists", nargs=2, action="append", default=[], metavar=("BASE", "CHANGED"),
                        help="a netlist pair that must differ in the same tie connections only")
    arguments = parser.parse_args()

    compare_defs(arguments.base_def, arguments.changed_def)
    for base, changed in arguments.netlists:
        compare_netlists(base, changed)
    if failures:
        print(f"METAL CHANGE FAIL: {len(failures)} findings")
        return 1
    print("METAL CHANGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
