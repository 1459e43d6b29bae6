#!/usr/bin/env python3
"""Check that a changed layout keeps the scan chains' drivers of its start layout.

    check_scan_drivers.py START.def CHANGED.def

Every scan input (SCD), every lock-up latch input and every scan-out port must be driven by the
same pin in both DEFs, so that the chains shift exactly as before.
"""

import sys

from check_spare_cells import DefError, driver, plain, read_def

LOCKUP_MASTERS = ("sg13g2_dllrq_1",)
SCAN_OUT_PREFIX = "scan_out"


def scan_sinks(design):
    """Scan inputs, lock-up latch inputs and scan-out ports, each with its net."""
    sinks = {}
    for (instance, pin), net in design["pin_net"].items():
        if instance == "PIN":
            if pin.startswith(SCAN_OUT_PREFIX):
                sinks[("PIN", pin)] = net
            continue
        master = design["components"][instance]["master"]
        if pin == "SCD" or (master in LOCKUP_MASTERS and pin == "D"):
            sinks[(instance, pin)] = net
    return sinks


def name_of(connection):
    if connection is None:
        return "no driver"
    instance, pin = connection
    return pin if instance == "PIN" else f"{plain(instance)}/{pin}"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        start = read_def(sys.argv[1])
        changed = read_def(sys.argv[2])
    except DefError as error:
        print(f"SCAN DRIVERS FAIL {error}")
        return 1

    failures = []
    start_sinks = scan_sinks(start)
    changed_sinks = scan_sinks(changed)
    counts = {"scan inputs": 0, "lock-up latch inputs": 0, "scan-out ports": 0}
    for sink, net in sorted(start_sinks.items()):
        if sink not in changed_sinks:
            failures.append(f"{name_of(sink)} is missing from the changed layout")
            continue
        before = driver(start, net)
        after = driver(changed, changed_sinks[sink])
        if before is None:
            failures.append(f"{name_of(sink)} has no driver in the start layout")
        elif name_of(before) != name_of(after):
            failures.append(f"{name_of(sink)} was driven by {name_of(before)} and is driven by {name_of(after)}")
        kind = ("scan-out ports" if sink[0] == "PIN" else
                "scan inputs" if sink[1] == "SCD" else "lock-up latch inputs")
        counts[kind] += 1
    for sink in sorted(set(changed_sinks) - set(start_sinks)):
        failures.append(f"{name_of(sink)} is new in the changed layout")

    for kind, count in counts.items():
        print(f"{kind}: {count}")
        if count == 0:
            failures.append(f"no {kind} in the start layout")
    for failure in failures[:20]:
        print(f"SCAN DRIVERS FAIL {failure}")
    if len(failures) > 20:
        print(f"SCAN DRIVERS FAIL and {len(failures) - 20} more")
    print("SCAN DRIVERS FAIL" if failures else "SCAN DRIVERS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
