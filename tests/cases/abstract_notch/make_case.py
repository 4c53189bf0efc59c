#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
GENERATOR = "tests/cases/abstract_notch/make_case.py"

# The AHB-Lite pins touch the notch's inner edge, and the supply straps beside
# the notch end just below it, so these pins test the notch's boundary.
PINS = ["ahb_haddr[0]", "ahb_hrdata[31]", "hclk", "clk", "mesh_valid", "fill_data[0]", "pix_data[0]",
        "VDD", "VSS"]


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bounding-box", type=Path, required=True,
                        help="release 1.0's dwe_top.lef from make views, base revision")
    parser.add_argument("--outline", type=Path, required=True,
                        help="dwe_top.lef written by scripts/views_abstract.tcl from the same database")
    parser.add_argument("--def", dest="def_file", type=Path, required=True,
                        help="the final DEF of the same database")
    return parser.parse_args()


# LEF
# Header, macro header, the chosen pins and the whole OBS section.
def trim_lef(source, note):
    text = source.read_text()
    pins = {match.group(1): match.group(0) for match in re.finditer(r"(?ms)^  PIN (\S+)\n.*?^  END \1\n", text)}
    missing = [name for name in PINS if name not in pins]
    if missing:
        raise SystemExit(f"{source}: no pin {', '.join(missing)}")
    head = text[:text.index("\n  PIN ") + 1]
    obs = text[text.index("\n  OBS\n") + 1:]
    return f"# {note}\n" + head + "".join(pins[name] for name in PINS) + obs


def main():
    args = arguments()
    (HERE / "bounding_box.lef").write_text(trim_lef(
        args.bounding_box, f"Written by {GENERATOR} from release 1.0's dwe_top.lef (make views, base revision)"))
    (HERE / "l_outline.lef").write_text(trim_lef(
        args.outline, f"Written by {GENERATOR} from the dwe_top.lef that scripts/views_abstract.tcl writes "
                      "from release 1.0's final database (base revision)"))

    lines = []
    for line in args.def_file.open():
        if line.startswith("ROW ") or line.startswith("COMPONENTS"):
            break
        lines.append(line)
    if not any(line.startswith("DIEAREA") for line in lines):
        raise SystemExit(f"{args.def_file}: no DIEAREA before the rows")
    (HERE / "die_area.def").write_text(f"# Written by {GENERATOR} from release 1.0's 6_final.def of dwe_top "
                                       "(base revision)\n" + "".join(lines) + "END DESIGN\n")


if __name__ == "__main__":
    main()
