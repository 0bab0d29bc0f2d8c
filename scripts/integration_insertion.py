#!/usr/bin/env python3
"""Integration SDC against the released engine's clock figures.

The integration SDCs carry each corner's mean insertion of clk and cfg_clk as the source
latency of the chip's virtual clocks. The chip balances its tree on these figures, so they
must be the released engine's: every value of each SDC's insertion table must equal the one
that scripts/clock_figures.tcl wrote for that corner, within 0.1 ps.

    integration_insertion.py FIGURES_DIR SDC [SDC ...]
"""
import re
import sys
from pathlib import Path

TOLERANCE = 0.1  # ps
CORNERS = ("ss", "tt", "ff")


def figures(folder):
    table = {}
    for corner in CORNERS:
        path = Path(folder) / f"{corner}.txt"
        if not path.is_file():
            sys.exit(f"integration_insertion: missing {path}")
        found = re.findall(r"^insertion (\w+) \{clk ([\d.]+) cfg_clk ([\d.]+)\}$", path.read_text(), re.M)
        if len(found) != 1 or found[0][0] != corner:
            sys.exit(f"integration_insertion: no insertion line for {corner} in {path}")
        table[corner] = {"clk": float(found[0][1]), "cfg_clk": float(found[0][2])}
    return table


def sdc_table(path):
    text = Path(path).read_text()
    block = re.search(r"set insertion \[dict get \{(.*?)\} \$integration_corner\]", text, re.S)
    if not block:
        sys.exit(f"integration_insertion: no insertion table in {path}")
    table = {}
    for line in block.group(1).strip().splitlines():
        match = re.fullmatch(r"\s*(ss|tt|ff) \{clk ([\d.]+) cfg_clk ([\d.]+)\}\s*", line)
        if not match:
            sys.exit(f"integration_insertion: unparsed line in {path}: {line.strip()}")
        table[match.group(1)] = {"clk": float(match.group(2)), "cfg_clk": float(match.group(3))}
    if sorted(table) != sorted(CORNERS):
        sys.exit(f"integration_insertion: {path} gives corners {sorted(table)}, not ss, tt and ff")
    return table


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    measured = figures(argv[1])
    failures = 0
    for sdc in argv[2:]:
        given = sdc_table(sdc)
        for corner in CORNERS:
            for clock in ("clk", "cfg_clk"):
                a, b = given[corner][clock], measured[corner][clock]
                state = "ok" if abs(a - b) <= TOLERANCE else "DIFFERS"
                failures += state != "ok"
                print(f"{Path(sdc).name:34} {corner} {clock:8} SDC {a:6.1f}  measured {b:6.1f}  {state}")
    if failures:
        print(f"integration_insertion: FAIL, {failures} figures differ by more than {TOLERANCE} ps")
        return 1
    print("integration_insertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
