#!/usr/bin/env python3
"""Write the functional ECO of a routed netlist as an OpenDB script.

The registers that the changed RTL adds are found by name in its synthesized netlist, and their
fan-in cones are copied down to registers, ports and macro pins that both netlists share. Moved
loads (--move-loads OLD=NEW) are the loads of an old register that the changed RTL gives to a new
one. The script that is written creates the cells and nets, connects them and moves those loads;
placement, clocks, scan and routing are the ECO stage's own steps.
"""
import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = {"1'b0": ("TIELOx1_ASAP7_75t_R", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_R", "H")}


def register_name(instance):
    """The register's own name, without the escape and synthesis's suffix after '$'."""
    return instance.lstrip("\\").split("$")[0]


def read_netlist(path):
    cells = {}
    ports = set()
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", netlist.read()), flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "assign"):
            if words and words[0] == "assign":
                sys.exit(f"eco_netlist: {path} has an assign, which this script does not follow: {statement.strip()}")
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(w for w in words[1:] if not w.startswith("["))
            continue
        if words[0] == "endmodule":
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"eco_netlist: unparsed statement in {path}: {statement.strip()[:120]}")
        pins = dict(PIN.findall(match.group(3)))
        if not pins and match.group(3).strip():
            sys.exit(f"eco_netlist: unparsed connections in {path}: {statement.strip()[:120]}")
        cells[match.group(2)] = {"master": match.group(1), "pins": {p: n.strip() for p, n in pins.items()}}
    return cells, ports


def odb_name(name):
    """An instance name as the database keeps it, with its brackets escaped."""
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def is_output(cell, pin):
    master = cell["master"]
    if master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL"):
        return pin in OUTPUT_PINS
    return None


def drivers_of(cells):
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if is_output(cell, pin):
                if net in drivers:
                    sys.exit(f"eco_netlist: net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--move-loads", action="append", default=[], metavar="OLD=NEW",
                        help="an old register whose loads read a new one, by name")
    parser.add_argument("--move-bus", action="append", default=[], metavar="OLD=NEW:OFFSET",
                        help="every bit OLD[i] of an old register bus moves its loads to NEW[OFFSET + i]")
    parser.add_argument("--move-into", action="append", default=[], metavar="REGEX",
                        help="registers, by name, whose fan-in cones take the moved loads")
    parser.add_argument("--scan-flop", action="append", default=[], metavar="PLAIN=SCAN",
                        help="the scan twin of a flop's master, by part of its name (DFFHQN=SDFH)")
    parser.add_argument("--prefix", default="eco_lead_", help="name prefix of the new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    old_cells, _ = read_netlist(args.old)
    new_cells, new_ports = read_netlist(args.new)
    routed_cells, _ = read_netlist(args.routed)
    new_drivers = drivers_of(new_cells)

    old_registers = {register_name(n) for n, c in old_cells.items() if SEQUENTIAL.match(c["master"])}
    routed_by_register = {}
    for name, cell in routed_cells.items():
        if SEQUENTIAL.match(cell["master"]):
            routed_by_register.setdefault(register_name(name), []).append(name)

    added = sorted(n for n, c in new_cells.items()
                   if SEQUENTIAL.match(c["master"]) and register_name(n) not in old_registers)
    new_registers = {register_name(n) for n, c in new_cells.items() if SEQUENTIAL.match(c["master"])}
    removed = sorted(r for r in old_registers if r not in new_registers)
    if removed:
        sys.exit(f"eco_netlist: the changed RTL drops registers, which this ECO does not do: {removed[:5]}")
    if not added:
        sys.exit("eco_netlist: the changed RTL adds no register")

    # CONES
    # Walk back from every input of the added registers through combinational cells; stop at
    # registers, macros, ports and constants.
    copied = set(added)
    leaves = {}
    stack = [net for name in added for pin, net in new_cells[name]["pins"].items() if pin != "CLK"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in TIE:
            leaves[net] = ("const", net)
            continue
        driver = new_drivers.get(net)
        if driver is None:
            base = re.sub(r"\[\d+\]$", "", net)
            if base in new_ports:
                leaves[net] = ("port", net)
                continue
            leaves[net] = ("macro", net)
            continue
        name, pin = driver
        cell = new_cells[name]
        if SEQUENTIAL.match(cell["master"]):
            if name in copied:
                continue
            leaves[net] = ("register", register_name(name), pin)
            continue
        copied.add(name)
        stack.extend(n for p, n in cell["pins"].items() if not is_output(cell, p))

    # A macro output is found by the instance pin that reads it in the routed netlist.
    for net, leaf in leaves.items():
        if leaf[0] == "macro":
            sys.exit(f"eco_netlist: net {net} of the cones has no driver among the cells and ports")

    # NAMES IN THE ROUTED DATABASE
    def routed_register(register):
        names = routed_by_register.get(register, [])
        if len(names) != 1:
            sys.exit(f"eco_netlist: register {register} is found {len(names)} times in the routed netlist")
        return names[0]

    for rule in args.move_bus:
        old_bus, rest = rule.split("=")
        new_bus, offset = rest.split(":")
        bits = sorted(int(re.search(r"\[(\d+)\]$", r).group(1)) for r in old_registers
                      if re.fullmatch(re.escape(old_bus) + r"\[\d+\]", r))
        if not bits:
            sys.exit(f"eco_netlist: no register bus {old_bus} in the frozen netlist")
        args.move_loads += [f"{old_bus}[{bit}]={new_bus}[{int(offset) + bit}]" for bit in bits]
    moves = []
    for rule in args.move_loads:
        old_name, new_name = rule.split("=")
        if old_name not in old_registers:
            sys.exit(f"eco_netlist: no register {old_name} in the frozen netlist")
        new_register = [n for n in added if register_name(n) == new_name]
        if len(new_register) != 1:
            sys.exit(f"eco_netlist: {new_name} is not one added register")
        moves.append((routed_register(old_name), new_register[0]))

    new_net_names = {}

    def net_name(net):
        if net not in new_net_names:
            new_net_names[net] = f"{args.prefix}n{len(new_net_names)}"
        return new_net_names[net]

    lines = ["# Written by scripts/eco_netlist.py", "set block [ord::get_db_block]", "set db [ord::get_db]",
             "proc eco_master {name} {", "  set master [[ord::get_db] findMaster $name]",
             "  if {$master eq \"NULL\"} { error \"eco: no master $name\" }", "  return $master", "}",
             "proc eco_iterm {inst pin} {", "  set found [[ord::get_db_block] findInst $inst]",
             "  if {$found eq \"NULL\"} { error \"eco: no instance $inst\" }",
             "  set iterm [$found findITerm $pin]",
             "  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on $inst\" }", "  return $iterm", "}",
             "proc eco_leaf_net {inst pin} {", "  set net [[eco_iterm $inst $pin] getNet]",
             "  if {$net eq \"NULL\"} { error \"eco: $inst/$pin has no net\" }", "  return $net", "}"]

    # Nets: a leaf is the routed database's own net; every other net is new.
    lines.append("# NETS")
    tcl_net = {}
    ties = {}
    for net in sorted(leaves):
        leaf = leaves[net]
        if leaf[0] == "register":
            tcl_net[net] = f"[eco_leaf_net {{{odb_name(routed_register(leaf[1]))}}} {leaf[2]}]"
        elif leaf[0] == "port":
            tcl_net[net] = f"[$block findNet {{{net}}}]"
        elif leaf[0] == "const":
            master, pin = TIE[net]
            tie = f"{args.prefix}tie{len(ties)}"
            ties[net] = (tie, master, pin)
            name = net_name(net)
            lines.append(f"odb::dbNet_create $block {name}")
            tcl_net[net] = f"[$block findNet {name}]"
    internal = set()
    for name in sorted(copied):
        for pin, net in new_cells[name]["pins"].items():
            if net not in leaves and net not in tcl_net:
                internal.add(net)
    for net in sorted(internal):
        name = net_name(net)
        lines.append(f"odb::dbNet_create $block {name}")
        tcl_net[net] = f"[$block findNet {name}]"

    # Cells keep the changed netlist's names of registers, so that equivalence pairs them.
    lines.append("# CELLS")
    cell_names = {}
    for index, name in enumerate(sorted(copied)):
        cell = new_cells[name]
        if SEQUENTIAL.match(cell["master"]):
            cell_names[name] = odb_name(name)
        else:
            cell_names[name] = f"{args.prefix}c{index}"
        master = cell["master"]
        if SEQUENTIAL.match(master):
            for rule in args.scan_flop:
                plain, scan = rule.split("=")
                master = master.replace(plain, scan)
        lines.append(f"odb::dbInst_create $block [eco_master {master}] {{{cell_names[name]}}}")
    for net, (tie, master, pin) in sorted(ties.items()):
        lines.append(f"odb::dbInst_create $block [eco_master {master}] {tie}")
        lines.append(f"[eco_iterm {tie} {pin}] connect {tcl_net[net]}")
    # Loads of an old register that now read a new one: those in the fan-in cones of the registers
    # that --move-into names, found in the routed netlist back to registers. A buffer or inverter
    # of such a cone that also serves other loads is copied onto the new register's net. The loads
    # move before the new cones join the old register's net.
    routed_drivers = drivers_of(routed_cells)
    routed_loads = {}
    for name, cell in routed_cells.items():
        for pin, net in cell["pins"].items():
            if not is_output(cell, pin):
                routed_loads.setdefault(net, []).append((name, pin))

    targets = {name for name, cell in routed_cells.items() if SEQUENTIAL.match(cell["master"])
               and any(re.fullmatch(pattern, register_name(name)) for pattern in args.move_into)}
    if moves and not targets:
        sys.exit("eco_netlist: --move-into names no register of the routed netlist")
    inside = set(targets)
    stack = [cell["pins"]["D"] for cell in (routed_cells[name] for name in targets)]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net not in routed_drivers:
            continue
        visited.add(net)
        name, _ = routed_drivers[net]
        cell = routed_cells[name]
        if SEQUENTIAL.match(cell["master"]):
            continue
        inside.add(name)
        stack.extend(n for p, n in cell["pins"].items() if not is_output(cell, p))

    def output_pin(cell):
        pins = [p for p in cell["pins"] if is_output(cell, p)]
        return pins[0] if pins else None

    def output_net(cell):
        pin = output_pin(cell)
        return cell["pins"][pin] if pin else None

    def reaches_outside(net, depth=0):
        for name, pin in routed_loads.get(net, []):
            if pin in ("SI", "SE"):
                continue
            if name not in inside:
                return True
            cell = routed_cells[name]
            if name in targets:
                continue
            if depth < 8 and re.match(r"^(BUF|INV|HB)", cell["master"]):
                if reaches_outside(output_net(cell), depth + 1):
                    return True
        return False

    lines.append("# MOVED LOADS")
    moved_pins = []
    copies = []

    def relocate(net, target, depth=0):
        count = 0
        for name, pin in routed_loads.get(net, []):
            if pin in ("SI", "SE") or name not in inside:
                continue
            cell = routed_cells[name]
            if name in targets or not reaches_outside(output_net(cell)):
                lines.append(f"eco_move_pin {{{odb_name(name)}}} {pin} {target}")
                moved_pins.append((odb_name(name), pin))
                count += 1
            elif re.match(r"^(BUF|INV|HB)", cell["master"]):
                out_pin = output_pin(cell)
                copy = f"{args.prefix}copy{len(copies)}"
                copy_net = f"{args.prefix}copy{len(copies)}_net"
                copies.append((copy, cell["master"], odb_name(name)))
                lines.append(f"odb::dbNet_create $block {copy_net}")
                lines.append(f"odb::dbInst_create $block [eco_master {cell['master']}] {copy}")
                lines.append(f"[eco_iterm {copy} {pin}] connect {target}")
                lines.append(f"[eco_iterm {copy} {out_pin}] connect [$block findNet {copy_net}]")
                count += relocate(output_net(cell), f"[$block findNet {copy_net}]", depth + 1)
            else:
                sys.exit(f"eco_netlist: {name} serves both the cones of --move-into and other loads")
        return count

    for old, new in moves:
        target = tcl_net[new_cells[new]["pins"]["QN"]]
        if relocate(routed_cells[old]["pins"]["QN"], target) == 0:
            sys.exit(f"eco_netlist: register {old} has no load in the cones of --move-into")

    lines.append("# NEW CELLS")
    lines.append("set ::eco_cells {}")
    lines.append("set ::eco_flops {}")
    for name in sorted(copied):
        kind = "eco_flops" if SEQUENTIAL.match(new_cells[name]["master"]) else "eco_cells"
        lines.append(f"lappend ::{kind} [$block findInst {{{cell_names[name]}}}]")
    for copy, _, _ in copies:
        lines.append(f"lappend ::eco_cells [$block findInst {copy}]")
    for tie, _, _ in ties.values():
        lines.append(f"lappend ::eco_cells [$block findInst {tie}]")
    lines.append("# CONNECTIONS")
    for name in sorted(copied):
        for pin, net in sorted(new_cells[name]["pins"].items()):
            if pin == "CLK" and SEQUENTIAL.match(new_cells[name]["master"]):
                continue
            lines.append(f"[eco_iterm {{{cell_names[name]}}} {pin}] connect {tcl_net[net]}")

    summary = {
        "registers_added": [register_name(n) for n in added],
        "cells_added": len(copied) + len(ties) + len(copies),
        "buffer_copies": copies,
        "combinational_added": len(copied) - len(added),
        "ties_added": len(ties),
        "nets_added": len(internal) + len(ties),
        "leaf_registers": sorted({leaf[1] for leaf in leaves.values() if leaf[0] == "register"}),
        "leaf_ports": sorted(leaf[1] for leaf in leaves.values() if leaf[0] == "port"),
        "moved_loads": [(odb_name(a), odb_name(b)) for a, b in moves],
        "move_into": sorted(odb_name(n) for n in targets),
        "moved_pins": moved_pins,
        "masters": {},
    }
    for name in copied:
        master = new_cells[name]["master"]
        summary["masters"][master] = summary["masters"].get(master, 0) + 1
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1, sort_keys=True)
    move_proc = [
        "proc eco_move_pin {inst pin to} {",
        "  set iterm [eco_iterm $inst $pin]",
        "  $iterm disconnect",
        "  $iterm connect $to",
        "}",
    ]
    with open(args.tcl, "w") as out:
        at = lines.index("# NETS")
        out.write("\n".join(lines[:at] + move_proc + lines[at:]) + "\n")
    print(f"eco_netlist: {len(added)} registers and {len(copied) - len(added)} other cells added, "
          f"{len(ties)} ties, {len(moves)} registers' loads moved")


if __name__ == "__main__":
    main()
