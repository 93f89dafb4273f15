#!/usr/bin/env python3
"""Power of a sign-off run by group, kind and macro.

Reads the report.json and power/instances.tsv that a signoff run wrote in
its output folder, and prints the figures that the run records compare:
the group and kind figures of the power check, and from the instance table
the view power of each macro kind, of the clock gates, and of the flops.
Any file or figure that is missing fails the script.

    python3 scripts/power_groups.py SIGNOFF_OUT [SIGNOFF_OUT ...]
"""
import csv
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw", "workload_ns"]

# Instance classes by library cell name, first match wins
CLASSES = [
    ("link banks (views)", re.compile(r"^fakeram7_2048x39$")),
    ("regfiles (views)", re.compile(r"^fakeregfile_128x64$")),
    ("clock gates", re.compile(r"^ICG")),
    ("flops", re.compile(r"^(S?DFF|SDF|DFF|DHL|DLL)")),
]


def read_run(folder):
    folder = Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"power_groups: FAIL, {path} is missing or empty")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_groups: FAIL, {report} lacks {', '.join(missing)}")
    sums = {name: [0, 0.0] for name, _ in CLASSES}
    rows = 0
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            sys.exit(f"power_groups: FAIL, {table} has no columns {sorted(need)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: FAIL, unparsed line in {table}: {row}")
            rows += 1
            for name, pattern in CLASSES:
                if pattern.match(row["cell"]):
                    sums[name][0] += 1
                    sums[name][1] += watts
                    break
    if rows == 0:
        sys.exit(f"power_groups: FAIL, {table} has no instance")
    return figures, sums, rows


def main(folders):
    if not folders:
        sys.exit(__doc__)
    for folder in folders:
        figures, sums, rows = read_run(folder)
        print(f"power_groups: {folder}, {rows} instances")
        for name in FIGURES:
            unit = "ns" if name.endswith("_ns") else "mW"
            print(f"power_groups:   {name:24s} {figures[name]:12.2f} {unit}")
        for name, (count, watts) in sums.items():
            print(f"power_groups:   {name:24s} {watts * 1e3:12.2f} mW over {count} instances")
    print("power_groups: PASS")


if __name__ == "__main__":
    main(sys.argv[1:])
