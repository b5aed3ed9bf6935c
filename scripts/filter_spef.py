#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of some nets.

  filter_spef.py --spef IN.spef --drop NETS.txt --out OUT.spef

NETS.txt names one net a line, as the database names it (DEF escapes are ignored). The header,
the name map and the ports are copied as they are, so that the copy reads like the original; the
timer then keeps its own figures for the dropped nets. The ECO's placement stage reads such a copy
of the start's extraction over estimated wires, so that only the nets whose pins changed are
estimated.

The name map is read as the flat-timing SPEF joiner reads it (scripts/flat_spef.py).

Exit 1 if the input has no *D_NET section, if a section does not end, or if no listed net was
found (the list would then not match the file).
"""
import argparse
import sys

from flat_spef import Spef


def fail(msg):
    sys.stderr.write("filter_spef: FAIL " + msg + "\n")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def main():
    p = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    p.add_argument("--spef", required=True)
    p.add_argument("--drop", required=True)
    p.add_argument("--out", required=True)
    a = p.parse_args()
    drop = set()
    for line in open(a.drop):
        if line.strip() and not line.startswith("#"):
            drop.add(plain(line.strip()))
    if not drop:
        fail("%s lists no net" % a.drop)
    name_map = Spef(a.spef).names
    in_net = skip = False
    total = dropped = 0
    with open(a.spef) as src, open(a.out, "w") as out:
        for line in src:
            if line.startswith("*D_NET"):
                if in_net:
                    fail("a *D_NET section before line %r has no *END" % line.strip())
                words = line.split()
                if len(words) < 2:
                    fail("unparsed line %r" % line.strip())
                in_net = True
                total += 1
                skip = plain(name_map.get(words[1], words[1])) in drop
                dropped += skip
            if not skip:
                out.write(line)
            if in_net and line.startswith("*END"):
                in_net = skip = False
    if in_net:
        fail("the last *D_NET section of %s has no *END" % a.spef)
    if total == 0:
        fail("%s has no *D_NET section" % a.spef)
    if dropped == 0:
        fail("none of the %d nets of %s is in %s" % (len(drop), a.drop, a.spef))
    print("filter_spef: %d of %d nets left out (%d listed); wrote %s" % (dropped, total, len(drop), a.out))


if __name__ == "__main__":
    main()
