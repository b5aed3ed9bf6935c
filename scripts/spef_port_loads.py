#!/usr/bin/env python3
"""Adds a capacitance at the node of every output port of an SPEF.

OpenSTA does not add a port's set_load to the extracted wire of an annotated net: the driver then
sees the larger of the two, not their sum. A chip reading a timing view adds its external load to
the pin's own capacitance, so the flat side of a view comparison carries the external load in its
parasitics instead, and the constraints' port load is set to zero.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--load-ff", type=float, required=True, help="capacitance added at each output port, fF")
    arguments = parser.parse_args()

    scale = None
    names = {}
    outputs = set()
    in_ports = False
    in_name_map = False
    loaded = 0
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        net_ports = []
        cap_count = 0
        section = None
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*C_UNIT":
                unit = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper())
                if unit is None:
                    sys.exit(f"spef_port_loads: unknown capacitance unit {fields[2]}")
                scale = float(fields[1]) * unit
            if fields and fields[0].startswith("*") and fields[0] not in ("*NAME_MAP", "*PORTS"):
                if not fields[0][1:].isdigit():
                    in_name_map = in_ports = False
            if fields == ["*NAME_MAP"]:
                in_name_map = True
            elif fields == ["*PORTS"]:
                in_ports = True
                in_name_map = False
            elif in_name_map and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif in_ports and len(fields) >= 2:
                if fields[1] == "O":
                    outputs.add(names.get(fields[0], fields[0]))
            if fields and fields[0] == "*D_NET":
                net_ports = []
                cap_count = 0
                section = None
            elif fields and fields[0] == "*CONN":
                section = "conn"
            elif fields and fields[0] == "*CAP":
                section = "cap"
            elif fields and fields[0] in ("*RES", "*INDUC"):
                if section == "cap":
                    for node in net_ports:
                        cap_count += 1
                        target.write(f"{cap_count} {node} {arguments.load_ff / scale:g}\n")
                        loaded += 1
                section = "res"
            elif section == "conn" and len(fields) >= 3 and fields[0] == "*P" and fields[2] == "O":
                if names.get(fields[1], fields[1]) in outputs:
                    net_ports.append(fields[1])
            elif section == "cap" and fields and fields[0].isdigit():
                cap_count = max(cap_count, int(fields[0]))
            target.write(line)
    if scale is None:
        sys.exit("spef_port_loads: no *C_UNIT")
    if not outputs or loaded != len(outputs):
        sys.exit(f"spef_port_loads: {loaded} output port nodes loaded, {len(outputs)} output ports declared")
    print(f"spef_port_loads: {arguments.load_ff:g} fF at each of {loaded} output ports, {arguments.output}")


if __name__ == "__main__":
    main()
