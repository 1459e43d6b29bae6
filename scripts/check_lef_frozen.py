#!/usr/bin/env python3
"""Compares the LEF abstracts of two revisions: outline, pins and supply pins must be identical."""
import sys

from lef_abstract import FormatError, describe, read_lef


def compare(base, eco):
    failures = []
    notes = []
    for key in ("name", "class", "size", "origin", "foreign"):
        if base[key] != eco[key]:
            failures.append(f"{key} differs: {base[key]} against {eco[key]}")
    for name in sorted(set(base["pins"]) - set(eco["pins"])):
        failures.append(f"pin {name} is missing in the second abstract")
    for name in sorted(set(eco["pins"]) - set(base["pins"])):
        failures.append(f"pin {name} is new in the second abstract")
    for name in sorted(set(base["pins"]) & set(eco["pins"])):
        before, after = base["pins"][name], eco["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                failures.append(f"pin {name}: {key} {before[key]} against {after[key]}")
        lost = sorted(set(before["shapes"]) - set(after["shapes"]))
        gained = sorted(set(after["shapes"]) - set(before["shapes"]))
        for item in lost:
            failures.append(f"pin {name}: {describe(item)} is gone")
        for item in gained:
            failures.append(f"pin {name}: {describe(item)} is new")
        if before["antenna"] != after["antenna"]:
            notes.append(name)
    obstructions = (set(base["obs"]), set(eco["obs"]))
    changed = len(obstructions[0] ^ obstructions[1])
    supply = sum(1 for pin in base["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    return failures, notes, changed, supply


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef_frozen.py BASE.lef ECO.lef")
    try:
        base, eco = read_lef(sys.argv[1]), read_lef(sys.argv[2])
    except (OSError, FormatError) as error:
        print(f"LEF FROZEN FAIL: {error}")
        sys.exit(1)
    failures, notes, changed, supply = compare(base, eco)
    shapes = sum(len(pin["shapes"]) for pin in base["pins"].values())
    print(f"{sys.argv[1]} against {sys.argv[2]}: {len(base['pins'])} pins ({supply} supply) "
          f"with {shapes} shapes, outline {base['size'][0] / 1000:g} x {base['size'][1] / 1000:g} um")

    # Obstructions and antenna figures follow the routing, which the ECO may change.
    if changed:
        print(f"note: {changed} obstruction rectangles differ")
    if notes:
        print(f"note: antenna figures differ on {len(notes)} pins, such as {', '.join(notes[:5])}")

    for failure in failures[:50]:
        print(f"LEF FROZEN FAIL {failure}")
    if len(failures) > 50:
        print(f"LEF FROZEN FAIL and {len(failures) - 50} more")
    print("LEF FROZEN " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
