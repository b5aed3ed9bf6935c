#!/usr/bin/env python3
"""Joins the top's extraction and the lane's into one SPEF of the flat design.

The top's extraction ends each net that enters a lane at the lane's pin, and the lane's begins
the same net at its port. Read one after the other onto the flat link, the timer keeps a net's
parasitics under one net only, so a net that crosses a lane pin lost one of its two parts. Here
each such net becomes one net under the top's name: the top's part and, for every lane pin on
it, the lane's part, joined at a node where the pin was. The lane's other nets are copied under
each instance's path (u_lane0/...).

Coupling capacitances are grounded at the node of the net that lists them, as the timer does
when it reads an SPEF without -keep_capacitive_coupling.

The join fails, and no file is written, on anything that it cannot place: a lane pin that the
lane's extraction has no port net for, a lane net with two ports, a coupling capacitance with no
node on its own net, or a node that no rule names.
"""
import argparse
import collections
import re
import sys

LANE = re.compile(r"^u_lane[0-7]$")


def fail(message):
    sys.exit(f"flat_spef: FAIL, {message}")


class Spef:
    """Header, name map and ports of one SPEF. Its nets are read one at a time by nets()."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        section = "header"
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    if section == "header":
                        self.header.append(line)
                    continue
                key = fields[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    break
                elif section == "header":
                    self.header.append(line)
                elif section == "names":
                    self.names[key] = fields[1]
                elif section == "ports":
                    self.ports.append(line)
        units = {fields[0]: fields[1:] for fields in (line.split() for line in self.header) if fields}
        self.units = {key: tuple(units.get(key, [])) for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER")}

    def nets(self):
        net = None
        count = 0
        with open(self.path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "*D_NET":
                    if net is not None:
                        fail(f"{self.path}: net {net['name']} has no *END")
                    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                    part = None
                elif net is None:
                    continue
                elif key == "*CONN":
                    part = "conn"
                elif key == "*CAP":
                    part = "cap"
                elif key == "*RES":
                    part = "res"
                elif key == "*END":
                    count += 1
                    yield net
                    net = None
                elif part is None or (key.startswith("*") and key not in ("*I", "*P")):
                    fail(f"{self.path}: unread line '{line.strip()}'")
                else:
                    net[part].append(fields)
        if net is not None:
            fail(f"{self.path}: the last net has no *END")
        if not count:
            fail(f"{self.path}: no net")


def conn_node(fields):
    return fields[1]


def own_nodes(net):
    nodes = {conn_node(fields) for fields in net["conn"]}
    return nodes


def node_net(node):
    """The net part of an internal node NET:INDEX, or None for a pin or a port."""
    if ":" not in node:
        return None
    head, _, tail = node.rpartition(":")
    return head if tail.isdigit() else None


def ground_couplings(net, lines):
    """Capacitance lines with a coupling capacitance grounded at this net's node."""
    pins = own_nodes(net)
    grounded = []
    for fields in lines:
        if len(fields) == 3:
            grounded.append(fields)
        elif len(fields) == 4:
            number, first, second, value = fields
            if node_net(first) == net["name"] or first in pins:
                grounded.append([number, first, value])
            elif node_net(second) == net["name"] or second in pins:
                grounded.append([number, second, value])
            else:
                fail(f"net {net['name']}: coupling {' '.join(fields)} has no node on the net")
        else:
            fail(f"net {net['name']}: unread capacitance '{' '.join(fields)}'")
    return grounded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's SPEF, lanes as cells")
    parser.add_argument("lane", help="the lane's SPEF")
    parser.add_argument("output")
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    lane = Spef(arguments.lane)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if top.units[key] != lane.units[key]:
            fail(f"{key} differs: {top.units[key]} in the top, {lane.units[key]} in the lane")
        if not top.units[key]:
            fail(f"no {key} in the top's SPEF")

    # NAMES
    # The top's map stays. Each lane copy gets the lane's map under its own indices, with the
    # instance's path in front.
    lane_instances = {index: name for index, name in top.names.items() if LANE.match(name)}
    if len(lane_instances) != 8:
        fail(f"{len(lane_instances)} lane instances in the top's name map, not 8")
    top_last = max(int(index[1:]) for index in top.names)
    lane_last = max(int(index[1:]) for index in lane.names)
    copies = sorted(lane_instances.values())
    offset = {name: top_last + 1 + position * (lane_last + 1) for position, name in enumerate(copies)}

    def lane_name(copy, reference):
        """A lane name as it stands in the flat file."""
        if reference.startswith("*"):
            if reference not in lane.names:
                fail(f"{reference} is not in the lane's name map")
            return f"*{offset[copy] + int(reference[1:])}"
        return reference

    # LANE NETS
    lane_nets = list(lane.nets())
    port_net = {}
    for net in lane_nets:
        ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
        if len(ports) > 1:
            fail(f"lane net {lane.names.get(net['name'], net['name'])} has {len(ports)} ports, {', '.join(ports)}")
        if ports:
            port_net[ports[0]] = net
        net["cap"] = ground_couplings(net, net["cap"])

    # A lane net's nodes in one copy. Internal nodes of a port net that joins a top net take new
    # indices of that top net, and the lane port becomes the junction node.
    def lane_node(copy, net, node, junction, renumber):
        if ":" in node:
            head, _, tail = node.rpartition(":")
            if head == net["name"] and tail.isdigit():
                if renumber is not None:
                    return renumber(node)
                return f"{lane_name(copy, head)}:{tail}"
            if head.startswith("*") and not tail.isdigit():
                return f"{lane_name(copy, head)}:{tail}"
            if head.startswith("*") and tail.isdigit():
                fail(f"lane net {net['name']}: node {node} of another net")
            fail(f"lane net {net['name']}: unread node {node}")
        if junction is not None and node == junction[0]:
            return junction[1]
        fail(f"lane net {net['name']}: unread node {node}")

    def lane_conn(copy, fields):
        node = fields[1]
        head, _, pin = node.rpartition(":")
        return [fields[0], f"{lane_name(copy, head)}:{pin}"] + fields[2:]

    written = collections.Counter()
    joined = set()
    with open(arguments.output, "w") as out:
        for line in top.header:
            if line.startswith("*PROGRAM"):
                out.write('*PROGRAM "scripts/flat_spef.py"\n')
            else:
                out.write(line)
        out.write("*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"{index} {name}\n")
        for copy in copies:
            for index, name in lane.names.items():
                out.write(f"*{offset[copy] + int(index[1:])} {copy}/{name}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line)
        out.write("\n")

        def write_net(name, total, conn, caps, resistors):
            out.write(f"*D_NET {name} {total:g}\n*CONN\n")
            for fields in conn:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            for number, fields in enumerate(caps, 1):
                out.write(f"{number} {' '.join(fields)}\n")
            out.write("*RES\n")
            for number, fields in enumerate(resistors, 1):
                out.write(f"{number} {' '.join(fields)}\n")
            out.write("*END\n\n")

        # TOP NETS
        for net in top.nets():
            caps = ground_couplings(net, net["cap"])
            lane_pins = []
            conn = []
            for fields in net["conn"]:
                head, _, pin = fields[1].rpartition(":")
                if fields[0] == "*I" and head in lane_instances:
                    lane_pins.append((lane_instances[head], pin, fields[1]))
                else:
                    conn.append(fields)
            if not lane_pins:
                write_net(net["name"], net["total"], net["conn"], [fields[1:] for fields in caps],
                          [fields[1:] for fields in net["res"]])
                written["top"] += 1
                continue
            # A new internal index for each junction and each joined lane node.
            used = [int(node.rpartition(":")[2]) for fields in caps + net["res"] for node in fields[1:-1]
                    if node_net(node) == net["name"]]
            next_index = [max(used, default=0) + 1]

            def new_node():
                node = f"{net['name']}:{next_index[0]}"
                next_index[0] += 1
                return node

            junctions = {}
            for copy, pin, node in lane_pins:
                if pin not in port_net:
                    fail(f"top net {top.names.get(net['name'], net['name'])}: {copy} pin {pin} has no net in the lane's SPEF")
                junctions[node] = new_node()
            rename = lambda node: junctions.get(node, node)
            merged_caps = [[rename(node) for node in fields[1:-1]] + [fields[-1]] for fields in caps]
            merged_res = [[rename(node) for node in fields[1:-1]] + [fields[-1]] for fields in net["res"]]
            total = net["total"]
            for copy, pin, node in lane_pins:
                part = port_net[pin]
                renamed = {}

                def renumber(lane_internal):
                    if lane_internal not in renamed:
                        renamed[lane_internal] = new_node()
                    return renamed[lane_internal]

                junction = (pin, junctions[node])
                for fields in part["conn"]:
                    if fields[0] == "*I":
                        conn.append(lane_conn(copy, fields))
                for fields in part["cap"]:
                    merged_caps.append([lane_node(copy, part, fields[1], junction, renumber), fields[2]])
                for fields in part["res"]:
                    merged_res.append([lane_node(copy, part, fields[1], junction, renumber),
                                       lane_node(copy, part, fields[2], junction, renumber), fields[3]])
                total += part["total"]
                joined.add((copy, pin))
            write_net(net["name"], total, conn, merged_caps, merged_res)
            written["joined"] += 1
            written["lane pins"] += len(lane_pins)

        # LANE NETS
        # Every copy's internal nets, and its port nets that no top net reaches, whose port node
        # becomes an internal node.
        for copy in copies:
            for net in lane_nets:
                ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
                if ports and (copy, ports[0]) in joined:
                    continue
                name = lane_name(copy, net["name"])
                junction = None
                if ports:
                    used = [int(node.rpartition(":")[2]) for fields in net["cap"] + net["res"]
                            for node in fields[1:-1] if node_net(node) == net["name"]]
                    junction = (ports[0], f"{name}:{max(used, default=0) + 1}")
                    written["unjoined lane ports"] += 1
                conn = [lane_conn(copy, fields) for fields in net["conn"] if fields[0] == "*I"]
                caps = [[lane_node(copy, net, fields[1], junction, None), fields[2]] for fields in net["cap"]]
                resistors = [[lane_node(copy, net, fields[1], junction, None),
                              lane_node(copy, net, fields[2], junction, None), fields[3]] for fields in net["res"]]
                write_net(name, net["total"], conn, caps, resistors)
                written["lane"] += 1

    print(f"flat_spef: {written['top']} top nets, {written['joined']} nets joined across "
          f"{written['lane pins']} lane pins, {written['lane']} lane nets in {len(copies)} copies "
          f"({written['unjoined lane ports']} lane ports without a top net), {arguments.output}")


if __name__ == "__main__":
    main()
