"""Hold the ECO revision to what it must keep from the base revision.

The grid (every special wire and via), the SRAMs' places and the scan order are
compared here, since the sign-off's frozen table can't express them, and the cells
added or moved are counted against the bound of the specification. A functional ECO
may remove the cells that its list names (one a line, with the reason after the name),
and no others.
"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--eco-netlist", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--share", type=float, default=3.0)
parser.add_argument("--removable")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"ECO FROZEN FAIL {message}")


def read(path):
    if not Path(path).is_file():
        print(f"ECO FROZEN FAIL {path} is missing")
        sys.exit(1)
    return Path(path).read_text()


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        print(f"ECO FROZEN FAIL {path} has no {name} section")
        sys.exit(1)
    return match.group(1)


# Components: name, master, place and orientation
COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(text, path):
    cells = {}
    for record in section(text, "COMPONENTS", path).split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        match = COMPONENT.match(record)
        if not match:
            print(f"ECO FROZEN FAIL unparsed component in {path}: {record[:120]}")
            sys.exit(1)
        name, master, status, x, y, orient = match.groups()
        if master.startswith("sg13g2_fill_"):
            continue
        cells[name] = (master, int(x), int(y), orient, status)
    return cells


base_text = read(arguments.base_def)
eco_text = read(arguments.eco_def)

# Grid
# Special wires carry only the supplies: the rails, the SRAM straps on Metal5, the
# TopMetal1 straps and their vias. They must be the same, line for line.
base_grid = section(base_text, "SPECIALNETS", arguments.base_def).splitlines()
eco_grid = section(eco_text, "SPECIALNETS", arguments.eco_def).splitlines()
if base_grid != eco_grid:
    changed = sorted(set(base_grid) ^ set(eco_grid))
    fail(f"the grid differs in {len(changed)} lines, such as {changed[0].strip()[:100]}")
strap_count = sum(1 for line in base_grid if "STRIPE" in line and ("Metal5" in line or "TopMetal1" in line))
print(f"grid: {len(base_grid)} lines of special wires, {strap_count} of them Metal5 and TopMetal1 stripes")
if strap_count == 0:
    fail("no Metal5 or TopMetal1 stripe found in the base revision")

# Pins and outline
for name in ("PINS",):
    if section(base_text, name, arguments.base_def) != section(eco_text, name, arguments.eco_def):
        fail(f"the {name} section differs")
for statement in ("DIEAREA",):
    base_line = re.search(rf"^{statement} .*$", base_text, re.M)
    eco_line = re.search(rf"^{statement} .*$", eco_text, re.M)
    if not base_line or not eco_line or base_line.group(0) != eco_line.group(0):
        fail(f"{statement} differs or is missing")

# SRAMs
base_cells = components(base_text, arguments.base_def)
eco_cells = components(eco_text, arguments.eco_def)
macros = [name for name, cell in base_cells.items() if cell[0].startswith("RM_IHPSG13")]
if len(macros) != 8:
    fail(f"{len(macros)} SRAMs in the base revision, not 8")
for name in macros:
    if eco_cells.get(name) != base_cells[name]:
        fail(f"SRAM {name} is {eco_cells.get(name)} in the ECO revision, {base_cells[name]} in the base")
print(f"SRAMs: {len(macros)} compared")

# Cells added, moved and resized, fill cells aside
added = [name for name in eco_cells if name not in base_cells]
removed = [name for name in base_cells if name not in eco_cells]
moved = [name for name in base_cells if name in eco_cells and eco_cells[name][1:4] != base_cells[name][1:4]]
resized = [name for name in base_cells if name in eco_cells and eco_cells[name][0] != base_cells[name][0]]
share = 100.0 * (len(added) + len(moved)) / len(base_cells)
print(f"cells: {len(base_cells)} in the base revision; {len(added)} added, {len(moved)} moved, "
      f"{len(resized)} resized, {len(removed)} removed; {share:.2f}% added or moved (at most {arguments.share}%)")
removable = {}
if arguments.removable:
    for line in read(arguments.removable).splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.strip().partition(" ")
            if not reason.strip():
                fail(f"{arguments.removable}: {name} has no reason")
            removable[name] = reason.strip()
    if not removable:
        fail(f"{arguments.removable} lists no cell")
for name in removed:
    if name in removable:
        print(f"removed {name}: {removable[name]}")
    else:
        fail(f"{name} of the base revision is gone and not listed as removable")
if share > arguments.share:
    fail(f"{share:.2f}% of the cells are added or moved, over {arguments.share}%")

# Scan order
# Each chain is traced back from its scan output through buffers, delay cells and
# inverter pairs, and must meet the elements of the order file in reverse.
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


netlist = read(arguments.eco_netlist)
driver_of = {}
cell_pins = {}
for master, name, body in INSTANCE.findall(netlist):
    pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
    name = plain(name)
    cell_pins[name] = (master, pins)
    for pin, net in pins.items():
        if pin in ("Q", "X", "Y", "L_HI", "L_LO"):
            driver_of[net] = (name, pin)
assigns = {plain(left): plain(right) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist, re.M)}
if len(cell_pins) < 1000:
    fail(f"only {len(cell_pins)} cells read from {arguments.eco_netlist}")


def scan_source(net):
    """The register, latch or port that drives a net through buffers and inverter pairs."""
    inversions = 0
    for _ in range(64):
        net = assigns.get(net, net)
        if net not in driver_of:
            return ("port", net, inversions)
        name, pin = driver_of[net]
        master, pins = cell_pins[name]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins["A"]
        elif re.match(r"sg13g2_inv_", master):
            net = pins["A"]
            inversions += 1
        else:
            return (name, pin, inversions)
    return ("loop", net, inversions)


chains = {}
for line in read(arguments.order).splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    chain, position, instance, _clock = line.split()
    chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
if len(chains) != 8:
    fail(f"{len(chains)} chains in {arguments.order}, not 8")

output_ports = {}
for port in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", netlist, re.M):
    output_ports[port] = True
for chain, elements in sorted(chains.items()):
    elements = [name for _position, name in sorted(elements)]
    expected = ("port", f"scan_in[{chain}]")
    for name in elements:
        if name not in cell_pins:
            fail(f"chain {chain}: {name} is not in the netlist")
            break
        master, pins = cell_pins[name]
        scan_pin = "D" if master.startswith("sg13g2_dllrq") else "SCD"
        source = scan_source(pins[scan_pin])
        if source[2] % 2 or source[:2] != expected:
            fail(f"chain {chain}: {name}/{scan_pin} comes from {source[:2]}, not {expected}")
            break
        expected = (name, "Q")
    else:
        source = scan_source(f"scan_out[{chain}]")
        if source[2] % 2 or source[:2] != expected:
            fail(f"chain {chain}: scan_out[{chain}] comes from {source[:2]}, not {expected}")
    print(f"chain {chain}: {len(elements)} elements traced")

print("ECO FROZEN FAIL" if failures else "ECO FROZEN PASS")
sys.exit(1 if failures else 0)
