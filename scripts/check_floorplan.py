#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The lane's utilization is the routed one. Before routing, the clock tree, the port buffers and
# hold repair are still to come, which add 1.8 points, so a placed lane is held to 60.2%.
LANE_UTILIZATION = {"routed": 62.0, "placed": 60.2}
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL_UM = 8.0
TOP_LAYER = {"lane": "M5", "top": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LANES = 8
TOP_CHAINS = 8
LANE_CHAINS = 2

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}


class CheckError(Exception):
    pass


# READERS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        raise CheckError("the DEF has no UNITS, DIEAREA or DESIGN line")
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
    }

    component = re.compile(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(text, "COMPONENTS"):
        found = component.match(statement)
        if not found:
            raise CheckError(f"unplaced or unread component: {statement[:80]}")
        name, master, _, x, y, orient = found.groups()
        layout["components"][unescape(name)] = {
            "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}

    pin_layer = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pin_place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        layer = pin_layer.search(statement)
        place = pin_place.search(statement)
        if not (layer and place):
            raise CheckError(f"pin {name} has no layer or no place")
        layout["pins"][unescape(name)] = {
            "layer": layer.group(1), "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale}

    connection = re.compile(r"\( (\S+) (\S+) \)")
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        terminals = []
        for owner, pin in connection.findall(statement.split("+")[0]):
            terminals.append((unescape(owner), unescape(pin)))
        layout["nets"][unescape(name)] = terminals
        for routed_layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            if routed_layer not in LAYER_ORDER:
                raise CheckError(f"net {name} is routed on an unknown layer {routed_layer}")
            layout.setdefault("wire_layers", set()).add(routed_layer)
    return layout


# CHECKS

def check_utilization(layout, sizes, level, stage, report):
    x0, y0, x1, y1 = layout["die"]
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    for name, item in layout["components"].items():
        if item["master"] not in sizes:
            raise CheckError(f"no LEF size for {item['master']} ({name})")
        if item["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[item["master"]]
        area += width * height
    utilization = 100.0 * area / core
    line = f"utilization {utilization:.2f}% of a {x1 - x0:.3f} x {y1 - y0:.3f} um core"
    if level == "lane":
        aspect = (y1 - y0) / (x1 - x0)
        line += f", aspect {aspect:.2f}:1"
        target = LANE_UTILIZATION[stage]
        report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
               f"{stage} {line} (target {target:.1f} +-{UTILIZATION_TOLERANCE:.0f})")
        report(abs(aspect - 2.5) <= 0.05, f"outline aspect {aspect:.3f}:1 (target 2.5:1)")
    else:
        report(True, f"{stage} {line}")


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(layout, level, report):
    die = layout["die"]
    pins = layout["pins"]
    if not pins:
        raise CheckError("the DEF has no signal pins")
    if level == "lane":
        wrong = [name for name, pin in pins.items() if edge_of(pin, die) != "east"]
        report(not wrong, f"{len(pins) - len(wrong)} of {len(pins)} lane pins on the east edge"
               + (f", off it: {' '.join(sorted(wrong)[:8])}" if wrong else ""))
        return
    sides = [("in_", "west"), ("rp_", "east"), ("clk_a", "south"), ("clk_b", "south"), ("clk_fe", "south"),
             ("clk_dm", "south"), ("clk_scan", "south"), ("clk_sel", "south"), ("scan_", "south"),
             ("test_mode", "south"), ("rst_", "south")]
    wrong = []
    for name, pin in pins.items():
        expected = next((side for prefix, side in sides if name.startswith(prefix)), None)
        if expected is None:
            wrong.append(f"{name} (no side)")
        elif edge_of(pin, die) != expected:
            wrong.append(f"{name} ({edge_of(pin, die)}, not {expected})")
    report(not wrong, f"{len(pins) - len(wrong)} of {len(pins)} top pins on their edges"
           + (f", wrong: {' '.join(sorted(wrong)[:8])}" if wrong else ""))
    centre = (die[0] + die[2]) / 2
    for name in ("clk_a", "clk_b"):
        if name not in pins:
            report(False, f"no pin {name}")
            continue
        offset = pins[name]["x"] - centre
        report(abs(offset) <= 10.0, f"{name} enters {offset:+.1f} um from the south centre")


def check_layers(layout, level, project, report):
    limit = LAYER_ORDER.index(TOP_LAYER[level])
    high = [name for name, pin in layout["pins"].items() if LAYER_ORDER.index(pin["layer"]) > limit]
    report(not high, f"signal pins at or below {TOP_LAYER[level]}"
           + (f", above: {' '.join(sorted(high)[:8])}" if high else ""))
    wires = layout.get("wire_layers", set())
    high_wires = sorted(layer for layer in wires if LAYER_ORDER.index(layer) > limit)
    report(not high_wires, f"signal wires at or below {TOP_LAYER[level]}"
           + (f", above: {' '.join(high_wires)}" if high_wires else " (none routed yet)" if not wires else ""))
    script = os.path.join(project, "flow", level, "floorplan.tcl")
    if not os.path.exists(script):
        raise CheckError(f"missing {script}")
    with open(script) as handle:
        settings = re.findall(r"^set_routing_layers (.*)$", handle.read(), re.M)
    if not settings:
        raise CheckError(f"{script} sets no routing layers")
    ranges = re.findall(r"-(?:signal|clock) (\S+)-(\S+)", settings[-1])
    good = ranges and all(top == TOP_LAYER[level] for _, top in ranges)
    report(bool(good), f"flow routing layers: {settings[-1].strip()} (top {TOP_LAYER[level]})")


def check_keep_outs(project, report):
    script = os.path.join(project, "flow", "top", "floorplan.tcl")
    with open(script) as handle:
        halos = re.findall(r"-halo_width_([xy]) (\S+)", handle.read())
    if len(halos) != 2:
        raise CheckError(f"{script} sets no row keep-out around the macros")
    for axis, value in halos:
        report(float(value) <= MAX_CHANNEL_UM / 2,
               f"row keep-out {value} um in {axis} leaves rows in an {MAX_CHANNEL_UM:.0f} um channel")


def box(item, sizes):
    width, height = sizes[item["master"]]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return item["x"], item["y"], item["x"] + width, item["y"] + height


def check_macros(layout, sizes, report):
    components = layout["components"]
    lanes = {}
    for name, item in components.items():
        match = re.fullmatch(r"u_lane(\d+)", name)
        if match and item["master"] == "bsd_lane":
            lanes[int(match.group(1))] = item
    report(len(lanes) == LANES, f"{len(lanes)} lanes placed")
    for index, item in sorted(lanes.items()):
        expected = "FN" if index % 2 else "N"
        report(item["orient"] == expected,
               f"u_lane{index} orientation {item['orient']} (expected {'MY' if index % 2 else 'R0'})")

    banks = {}
    for name, item in components.items():
        match = re.match(r"u_buf(\d)_bank_([abc])\b", name)
        if match and item["master"] == "fakeram7_256x256":
            banks[(int(match.group(1)), match.group(2))] = item
    report(len(banks) == 12, f"{len(banks)} banks placed")
    for (subband, letter), item in sorted(banks.items()):
        expected = {"a": "FN", "b": "N", "c": "FN"}[letter]
        report(item["orient"] == expected, f"bank {subband}{letter} orientation {item['orient']}"
               f" (pins face {'the mux channel' if letter in 'ab' else 'the east lane'})")

    # CHANNELS
    for subband in range(4):
        parts = [lanes.get(2 * subband), banks.get((subband, "a")), banks.get((subband, "b")),
                 banks.get((subband, "c")), lanes.get(2 * subband + 1)]
        if None in parts:
            report(False, f"row {subband} is incomplete")
            continue
        boxes = [box(item, sizes) for item in parts]
        for label, left, right in (("west lane to bank A", 0, 1), ("mux channel A to B", 1, 2),
                                   ("bank C to east lane", 3, 4)):
            gap = boxes[right][0] - boxes[left][2]
            report(0.0 <= gap <= MAX_CHANNEL_UM, f"row {subband} {label}: {gap:.2f} um")
    for side in (0, 1):
        stack = sorted((box(lanes[index], sizes) for index in lanes if index % 2 == side), key=lambda b: b[1])
        for lower, upper in zip(stack, stack[1:]):
            gap = upper[1] - lower[3]
            report(0.0 <= gap <= MAX_CHANNEL_UM,
                   f"{'east' if side else 'west'} lanes at {lower[1]:.1f} and {upper[1]:.1f} um: {gap:.2f} um apart")


# SCAN CHAINS

def chain_walk(layout, start_net):
    # Buffers and inverters that repair put on a chain are followed through, and so is the gate on
    # test_mode at a top scan output.
    components = layout["components"]
    nets = layout["nets"]
    pins_of = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pins_of[(owner, pin)] = net

    def from_test_mode(net):
        # The top gates each scan output with test_mode, which may reach the gate through buffers.
        for _ in range(len(components) + 1):
            terminals = nets.get(net, [])
            if ("PIN", "test_mode") in terminals:
                return True
            drivers = [owner for owner, pin in terminals
                       if pin == "Y" and BUFFER.match(components.get(owner, {}).get("master", ""))
                       and not components[owner]["master"].startswith("INV")]
            if len(drivers) != 1:
                return False
            net = pins_of.get((drivers[0], "A"))
        return False

    def next_elements(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components.get(owner, {}).get("master", "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner))
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    found.append(("lockup", owner))
                elif master == "bsd_lane" and pin.startswith("scan_in["):
                    found.append(("lane", (owner, pin)))
                elif BUFFER.match(master) and pin == "A":
                    output = pins_of.get((owner, "Y"))
                    if output:
                        queue.append(output)
                elif master.startswith("AND2") and pin in ("A", "B"):
                    other = pins_of.get((owner, "B" if pin == "A" else "A"))
                    output = pins_of.get((owner, "Y"))
                    if output and other and from_test_mode(other):
                        queue.append(output)
        return found

    flops = []
    lanes = []
    lockups = []
    sequence = []
    net = start_net
    for _ in range(len(components) + 1):
        elements = next_elements(net)
        if len(elements) != 1:
            return None, flops, lanes, lockups, sequence, f"{len(elements)} chain elements after net {net}"
        kind, item = elements[0]
        if kind == "port":
            return item, flops, lanes, lockups, sequence, None
        sequence.append((kind, item))
        if kind == "flop":
            flops.append(item)
            net = pins_of.get((item, "QN"))
        elif kind == "lockup":
            lockups.append(item)
            net = pins_of.get((item, "Q"))
        else:
            owner, pin = item
            lanes.append((owner, pin))
            net = pins_of.get((owner, pin.replace("scan_in", "scan_out")))
        if net is None:
            return None, flops, lanes, lockups, sequence, f"chain stops at {item}"
    return None, flops, lanes, lockups, sequence, "chain loops"


def clock_root(layout, owner, drivers):
    # The cell that drives a clock pin's tree, found through buffers, inverters and clock gates.
    components = layout["components"]
    net = layout["pins_of"].get((owner, "CLK"))
    for _ in range(len(components) + 1):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "PIN":
            return pin
        master = components.get(cell, {}).get("master", "")
        if BUFFER.match(master):
            net = layout["pins_of"].get((cell, "A"))
        elif CLOCK_GATE.match(master):
            net = layout["pins_of"].get((cell, "CLK"))
        else:
            return cell
    return None


def check_chain_clocks(layout, index, sequence, drivers, report):
    # Each clock's flops form one run, a lockup latch on the clock of the run before it stands at
    # every change of clock, and the lane is entered through one.
    roots = {}
    for kind, item in sequence:
        if kind in ("flop", "lockup"):
            roots[item] = clock_root(layout, item, drivers)
    unclocked = [name for name, root in roots.items() if root is None]
    if unclocked:
        report(False, f"chain {index}: no clock traced for {' '.join(sorted(unclocked)[:4])}")
        return
    problems = []
    runs = []
    current = None
    latched = None
    for kind, item in sequence:
        if kind == "flop":
            root = roots[item]
            if root != current:
                if current is not None and latched is None:
                    problems.append(f"{item} changes clock from {current} to {root} without a lockup latch")
                runs.append(root)
                current = root
            latched = None
        elif kind == "lockup":
            if current is not None and roots[item] != current:
                problems.append(f"{item} is clocked from {roots[item]}, not from {current}")
            latched = item
        elif kind == "lane" and item[1] == "scan_in[0]" and latched is None:
            problems.append(f"{item[0]} is entered without a lockup latch")
    repeated = sorted({root for root in runs if runs.count(root) > 1})
    if repeated:
        problems.append(f"flops of {' '.join(repeated)} in more than one run")
    report(not problems, f"chain {index}: clocks {' then '.join(runs)}"
           + (f", {'; '.join(problems[:3])}" if problems else ", one clock" if len(runs) == 1
              else ", a lockup latch at every change"))


def check_chains(layout, level, report):
    nets = layout["nets"]
    port_nets = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner == "PIN":
                port_nets[pin] = net
    count = LANE_CHAINS if level == "lane" else TOP_CHAINS
    layout["pins_of"] = {}
    drivers = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            layout["pins_of"][(owner, pin)] = net
            if owner == "PIN" or pin in OUTPUT_PINS:
                drivers[net] = (owner, pin)
    chained = []
    for index in range(count):
        start = port_nets.get(f"scan_in[{index}]")
        if start is None:
            report(False, f"scan_in[{index}] drives nothing")
            continue
        end, flops, lanes, lockups, sequence, problem = chain_walk(layout, start)
        if problem:
            report(False, f"chain {index}: {problem}")
            continue
        chained += flops
        summary = f"chain {index}: scan_in[{index}] to {end}, {len(flops)} flops"
        good = end == f"scan_out[{index}]" and flops
        if level == "top":
            expected = [(f"u_lane{index}", "scan_in[0]"), (f"u_lane{index}", "scan_in[1]")]
            summary += f", lanes {' '.join(f'{owner}/{pin}' for owner, pin in lanes)}, {len(lockups)} lockup latches"
            good = good and lanes == expected and len(lockups) >= 1
        report(bool(good), summary)
        check_chain_clocks(layout, index, sequence, drivers, report)
    scan_flops = {name for name, item in layout["components"].items() if SCAN_FLOP.match(item["master"])}
    missing = scan_flops - set(chained)
    twice = len(chained) - len(set(chained))
    report(not missing and not twice, f"{len(set(chained))} of {len(scan_flops)} scan flops on the chains"
           + (f", {twice} twice" if twice else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed lane or top to the floorplan and scan targets; exits 1 on a miss or on "
                    "anything that cannot be read.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--def", dest="def_file",
                        help="DEF to check (default build/LEVEL/final.def where it is newer than the placed "
                             "build/LEVEL/3_place.def, else that one)")
    parser.add_argument("--stage", choices=["placed", "routed"],
                        help="stage of the DEF, which sets the lane's utilization target (default: routed for a "
                             "DEF named final.def, placed for any other)")
    parser.add_argument("--lane-lef", help="lane abstract for the top (default build/lane/bsd_lane.lef)")
    parser.add_argument("--no-chains", action="store_true", help="chains not yet stitched (floorplan DEF)")
    arguments = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    placed_def = os.path.join(project, "build", arguments.level, "3_place.def")
    final_def = os.path.join(project, "build", arguments.level, "final.def")
    def_file = arguments.def_file
    if not def_file:
        final_is_current = (os.path.exists(final_def) and os.path.exists(placed_def)
                            and os.path.getmtime(final_def) >= os.path.getmtime(placed_def))
        def_file = final_def if final_is_current else placed_def
    stage = arguments.stage or ("routed" if os.path.basename(def_file) == "final.def" else "placed")
    failures = []

    def report(good, text):
        print(f"{'pass' if good else 'FAIL'}  {text}")
        if not good:
            failures.append(text)

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        if not lefs:
            raise CheckError(f"no cell LEFs in {lef_dir}")
        if arguments.level == "top":
            lefs += [os.path.join(lef_dir, f"{name}.lef")
                     for name in ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_64x64")]
            lefs.append(arguments.lane_lef or os.path.join(project, "build", "lane", "bsd_lane.lef"))
        sizes = read_lef_sizes(lefs)
        layout = read_def(def_file)
        print(f"{layout['design']}: {def_file}, judged as {stage}")
        check_utilization(layout, sizes, arguments.level, stage, report)
        check_pins(layout, arguments.level, report)
        check_layers(layout, arguments.level, project, report)
        if arguments.level == "top":
            check_macros(layout, sizes, report)
            check_keep_outs(project, report)
        if not arguments.no_chains:
            check_chains(layout, arguments.level, report)
    except CheckError as error:
        report(False, f"cannot check: {error}")

    print(f"{'FLOORPLAN PASS' if not failures else f'FLOORPLAN FAIL ({len(failures)})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
