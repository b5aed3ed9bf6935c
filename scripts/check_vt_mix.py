#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 32.0

# Taps and fill have no logic and are not counted, nor are macros (SRAMs, register files and the
# hardened lanes seen from the top).
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"check_vt_mix: FAIL, {message}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} instances, {len(masters)} were read")
    return masters


def verilog_masters(text, top):
    # Only the named module's own instances count, so that a netlist holding other modules
    # (the lane inside a flat netlist) gives the one partition.
    body = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {top}")
    statements = body.group(1).split(";")
    masters = []
    for statement in statements:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            masters.append(match.group(1))
    return masters


def count(path, top):
    text = Path(path).read_text()
    masters = def_masters(text) if path.endswith(".def") else verilog_masters(text, top)
    cells = slvt = skipped = macros = 0
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            skipped += 1
        elif not STANDARD_CELL.search(master):
            macros += 1
        else:
            cells += 1
            slvt += master.endswith("_SL")
    if cells == 0:
        fail(f"{path} holds no standard cell")
    return cells, slvt, skipped, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each partition, from a placed DEF or a netlist")
    parser.add_argument("partition", nargs="+", metavar="MODULE=FILE",
                        help="module name and its placed DEF or netlist, such as bsd_lane=build/lane/final.def")
    arguments = parser.parse_args()

    worst = 0.0
    failing = []
    for item in arguments.partition:
        top, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not MODULE=FILE")
        if not Path(path).is_file():
            fail(f"no file {path}")
        cells, slvt, skipped, macros = count(path, top)
        share = 100.0 * slvt / cells
        worst = max(worst, share)
        print(f"check_vt_mix: {top} {slvt} SLVT of {cells} cells, {share:.2f}% ({Path(path).name},"
              f" {skipped} taps and fill and {macros} macros not counted)")
        if share > LIMIT_PCT:
            failing.append(top)

    if failing:
        print(f"check_vt_mix: FAIL, SLVT over {LIMIT_PCT:.0f}% in {', '.join(failing)}, worst {worst:.2f}%")
        sys.exit(1)
    print(f"check_vt_mix: PASS, worst SLVT share {worst:.2f}%, limit {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
