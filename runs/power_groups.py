#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REPEATER_PREFIXES = ("wire", "max_length", "max_cap", "rebuffer", "split", "place", "repair", "buffer")
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clk_trunk", "clk_branch", "clk_root", "clk_leaf", "clknet")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("dwe_"):
        return "partitions"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(CLOCK_PREFIXES):
        return "clock buffers"
    if "DFF" in cell or cell.startswith(("SDF", "DHL", "DLL")):
        return "flops"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith(REPEATER_PREFIXES) and cell.startswith(("BUF", "INV", "HB")):
        return "repeaters"
    if instance.startswith(("TAP", "FILLER", "DECAP", "PHY")):
        return "physical"
    unit = instance.split(".")[0]
    if unit.startswith("_") or unit == instance:
        return "logic, unnamed"
    unit = re.sub(r"\[\d+\]$", "[*]", unit)
    return f"logic, {unit}"


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group")
    parser.add_argument("run", help="a sign-off run's folder (holds report.json and power/instances.tsv)")
    parser.add_argument("--top", type=int, default=12, help="logic units listed by name")
    args = parser.parse_args()
    run = Path(args.run)
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"FAIL missing {path}")

    groups = {}
    counts = {}
    with table.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"FAIL {table}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL {table}:{number}: {len(fields)} fields")
            group = group_of(fields[0], fields[1])
            groups[group] = groups.get(group, 0.0) + float(fields[total_column]) * 1e3
            counts[group] = counts.get(group, 0) + 1

    figures = json.loads(report.read_text())["figures"]
    listed = sum(groups.values())
    print(f"{run.name}: power_mw {figures['power_mw']:.2f}, instances {listed:.2f} mW, "
          f"macro_power_mw {figures.get('macro_power_mw', 0.0):.2f}, clock_power_mw {figures.get('clock_power_mw', 0.0):.2f}")
    logic = sorted((name for name in groups if name.startswith("logic, ") and name != "logic, unnamed"),
                   key=lambda name: -groups[name])
    shown = [name for name in groups if not name.startswith("logic, ")] + ["logic, unnamed"] + logic[:args.top]
    rest = logic[args.top:]
    for name in sorted(set(shown) & set(groups), key=lambda name: -groups[name]):
        print(f"  {name:32s} {counts[name]:7d} cells {groups[name]:8.3f} mW")
    if rest:
        print(f"  {'logic, other units':32s} {sum(counts[n] for n in rest):7d} cells "
              f"{sum(groups[n] for n in rest):8.3f} mW")


if __name__ == "__main__":
    main()
