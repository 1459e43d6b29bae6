"""Hold a revision's constraints to the ECO's hold uncertainty and transition limit.

The sign-off judges the layout against the limits that its constraints set, but the
locked limits already name each clock and the transition limit, so the ECO's tighter
values can't be added to its configuration. This reads the constraints as handed off
(written from the final layout, every value a number) and checks the values.
"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("sdc", nargs="+")
parser.add_argument("--hold", type=float, default=0.06)
parser.add_argument("--setup", type=float, default=0.25)
parser.add_argument("--transition", type=float, default=0.6)
parser.add_argument("--clock-transition", type=float, default=0.4)
arguments = parser.parse_args()

failures = []
for path in arguments.sdc:
    if not Path(path).is_file():
        failures.append(f"{path} is missing")
        continue
    text = Path(path).read_text()
    clocks = re.findall(r"^create_clock\s.*-name\s+\{?(\w+)\}?", text, re.M)
    if not clocks:
        failures.append(f"{path} creates no clock")
    uncertainty = {}
    for kind, value, clock in re.findall(r"^set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\{?(\w+)\}?\s*$", text, re.M):
        uncertainty[(clock, kind)] = float(value)
    for clock in clocks:
        for kind, least in (("hold", arguments.hold), ("setup", arguments.setup)):
            value = uncertainty.get((clock, kind))
            if value is None:
                failures.append(f"{path}: no {kind} uncertainty on {clock}")
            elif value < least - 1e-9:
                failures.append(f"{path}: {kind} uncertainty {value} ns on {clock}, under {least} ns")
            else:
                print(f"{path}: {kind} uncertainty {value} ns on {clock}")
    design = re.findall(r"^set_max_transition\s+([\d.]+)\s+\[current_design\]\s*$", text, re.M)
    clock_paths = re.findall(r"^set_max_transition\s+-clock_path\s+([\d.]+)\s", text, re.M)
    if len(design) != 1:
        failures.append(f"{path}: {len(design)} design transition limits, not one")
    elif float(design[0]) > arguments.transition + 1e-9:
        failures.append(f"{path}: design transition limit {design[0]} ns, over {arguments.transition} ns")
    else:
        print(f"{path}: design transition limit {design[0]} ns")
    if len(clock_paths) != len(clocks) or any(float(value) > arguments.clock_transition + 1e-9 for value in clock_paths):
        failures.append(f"{path}: clock-path transition limits {clock_paths} for clocks {clocks}")

for failure in failures:
    print(f"ECO LIMITS FAIL {failure}")
print("ECO LIMITS FAIL" if failures else "ECO LIMITS PASS")
sys.exit(1 if failures else 0)
