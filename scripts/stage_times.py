#!/usr/bin/env python3
"""Wall time of each flow stage of a build, from the stage time files.

Every openroad and klayout stage of flow/flow.mk and flow/eco/eco_flow.mk is
run under /usr/bin/time, which writes LEVEL/reports/STAGE.time as one line,
'STAGE SECONDS s'. This script lists them per level, in the order the files
were written, as an RST list-table for runs/.

Usage: scripts/stage_times.py BUILD_DIR LEVEL [LEVEL ...]

An empty or unparsed time file (a stage that was stopped or failed) is listed
as such and makes the exit status 1; a level without time files is an error.
"""
import pathlib
import re
import sys


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-4], file=sys.stderr)
        return 2
    build = pathlib.Path(argv[1])
    status = 0
    rows = []
    for level in argv[2:]:
        files = sorted((build / level / "reports").glob("*.time"), key=lambda p: p.stat().st_mtime)
        if not files:
            print(f"no stage time files in {build / level / 'reports'}", file=sys.stderr)
            return 1
        total = 0.0
        for path in files:
            text = path.read_text().strip()
            match = re.fullmatch(r"(\S+) ([0-9.]+) s", text.splitlines()[-1] if text else "")
            if not match:
                rows.append((level, path.name[:-5], "not finished or unparsed"))
                status = 1
                continue
            seconds = float(match.group(2))
            total += seconds
            rows.append((level, path.name[:-5], f"{seconds:,.0f}"))
        rows.append((level, "sum of the stages", f"{total:,.0f}"))
    print(".. list-table:: Stage wall times, seconds (scripts/stage_times.py)")
    print("   :header-rows: 1\n")
    print("   * - level\n     - stage\n     - seconds")
    for level, stage, seconds in rows:
        print(f"   * - {level}\n     - {stage}\n     - {seconds}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
