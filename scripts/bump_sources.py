#!/usr/bin/env python3
import sys

DIE_WIDTH = 228.528
DIE_HEIGHT = 570.24
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
STRAP_PITCH = 5.0
STRAP_OFFSET = {"VDD": 5.0, "VSS": 2.5}
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (0.0, 25.0)}
POINT_STEPS = (-7.0, 0.0, 7.0)


def centres(start, limit):
    value = start
    while value < limit:
        yield value
        value += BUMP_PITCH


def straps(net):
    x = STRAP_OFFSET[net]
    while x < DIE_WIDTH:
        yield x
        x += STRAP_PITCH


def points(net):
    origin_x, origin_y = BUMP_ORIGIN[net]
    found = []
    for bump_y in centres(origin_y, DIE_HEIGHT):
        for bump_x in centres(origin_x, DIE_WIDTH):
            under = [x for x in straps(net) if abs(x - bump_x) <= PAD_WIDTH / 2]
            if not under:
                sys.exit(f"bump_sources: no {net} strap under the bump at ({bump_x}, {bump_y})")
            for x in under:
                for step in POINT_STEPS:
                    y = min(max(bump_y + step, 0.0), DIE_HEIGHT)
                    found.append((x, y))
    return found


def main():
    print("# BUMP FEED POINTS")
    print("# Written by scripts/bump_sources.py. Each rail has bumps on a 50 um grid, in rows that")
    print("# both rails share, with VSS 25 um west of VDD. Each 16 um pad feeds the M9 straps of its")
    print("# rail that pass under it.")
    print("[power]")
    for net in ("VDD", "VSS"):
        found = points(net)
        listed = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in found)
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
