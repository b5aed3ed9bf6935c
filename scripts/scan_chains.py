#!/usr/bin/env python3
"""Trace the scan chains of the stitched top and lane netlists from each scan output back to its input."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*$")
MODEL = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*\(([^)]*)\)\s*;", re.M)
MODEL_OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.M)
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)$")


def model_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in MODEL.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            names = set()
            for declaration in MODEL_OUTPUT.finditer(body):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def bits(expression):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            port = PORT.match(statement)
            if port:
                direction, msb, lsb, name = port.groups()
                if msb is None:
                    self.ports[name] = direction
                else:
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            master, name, body = match.groups()
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                nets = bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            self.instances[name.strip()] = (master, pins)

    def find_drivers(self, outputs, block_outputs):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs.get(master, ()) or (master in block_outputs and pin in block_outputs[master]):
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)


def source_port(netlist, net):
    """The input port that drives net through buffers, or None."""
    while net not in netlist.ports:
        if net not in netlist.drivers:
            return None
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        cell = CELL.match(master)
        function = cell.group(1) if cell else master
        if not (function.startswith(("BUF", "HB")) and pin == "Y"):
            return None
        net = pins["A"]
    return net


def gated_by_test_mode(netlist, pins):
    """An output gate passes the chain when one of its inputs is test_mode."""
    return any(source_port(netlist, pins[pin]) == "test_mode" for pin in ("A", "B") if pin in pins)


def trace(netlist, net, stop_port, lane=None, lane_result=None):
    """Walk back from net to an input port named stop_port[index]."""
    flops = 0
    inversions = 0
    lockups = 0
    lanes = []
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        if netlist.ports.get(net) == "input":
            if not net.startswith(stop_port + "["):
                raise ValueError(f"chain reaches input port {net}")
            return flops, inversions, lockups, lanes, net
        if net not in netlist.drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        cell = CELL.match(master)
        function = cell.group(1) if cell else master
        if function.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            net = pins["SI"]
        elif function.startswith(("BUF", "HB")) and pin == "Y":
            net = pins["A"]
        elif function.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins["A"]
        elif function.startswith("DLL") and pin == "Q":
            lockups += 1
            net = pins["D"]
        elif function.startswith("AND2") and pin == "Y" and gated_by_test_mode(netlist, pins):
            net = pins["A"] if gated_by_test_mode(netlist, {"B": pins["B"]}) else pins["B"]
        elif lane is not None and master == lane and pin.startswith("scan_out["):
            inner = lane_result[pin]
            flops += inner["flops"]
            inversions += inner["inversions"]
            lanes.append((name, pin, inner["input"]))
            net = pins[inner["input"]]
        else:
            raise ValueError(f"chain passes through {name} ({master}) pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--lane", required=True, help="stitched lane netlist")
    parser.add_argument("--top", required=True, help="stitched top netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--args", required=True, help="simulator argument file to write")
    arguments = parser.parse_args()

    outputs = model_outputs(arguments.models)
    for name in list(outputs):
        cell = CELL.match(name)
        if cell:
            for flavour in ("L", "SL"):
                outputs[f"{cell.group(1)}_ASAP7_75t_{flavour}"] = outputs[name]

    try:
        lane = Netlist(arguments.lane)
        lane.find_drivers(outputs, {})
        lane_result = {}
        for index in range(2):
            try:
                flops, inversions, lockups, _, start = trace(lane, f"scan_out[{index}]", "scan_in")
            except ValueError as error:
                raise ValueError(f"lane chain {index}: {error}") from None
            lane_result[f"scan_out[{index}]"] = {"flops": flops, "inversions": inversions, "input": start}
            print(f"scan_chains: lane chain scan_in {start[8:-1]} to scan_out {index}: {flops} flops, "
                  f"{inversions} inversions, {lockups} lockup latches")
        lane_flops = sum(1 for master, _ in lane.instances.values() if master.startswith("SDFH"))
        lane_on_chain = sum(result["flops"] for result in lane_result.values())
        if lane_on_chain != lane_flops:
            raise ValueError(f"lane has {lane_flops} scan flops, {lane_on_chain} of them on its chains")

        lane_outputs = {"bsd_lane": {name for name, direction in lane.ports.items() if direction == "output"}}
        top = Netlist(arguments.top)
        top.find_drivers(outputs, lane_outputs)
        top_flops = sum(1 for master, _ in top.instances.values() if master.startswith("SDFH"))
        lane_instances = sum(1 for master, _ in top.instances.values() if master == "bsd_lane")
        lines = []
        total = 0
        used_lanes = set()
        for index in range(arguments.chains):
            try:
                flops, inversions, lockups, lanes, start = trace(top, f"scan_out[{index}]", "scan_in", "bsd_lane",
                                                                 lane_result)
            except ValueError as error:
                raise ValueError(f"chain {index}: {error}") from None
            if start != f"scan_in[{index}]":
                raise ValueError(f"scan_out[{index}] is reached from {start}")
            for name, _, _ in lanes:
                used_lanes.add(name)
            total += flops
            parity = inversions % 2
            path = ", ".join(f"{name} {inner} to {pin}" for name, pin, inner in reversed(lanes)) or "no lane"
            print(f"scan_chains: chain {index}: {flops} flops, {'inverting' if parity else 'not inverting'}, "
                  f"{lockups} lockup latches, through {path}")
            lines.append(f"+length{index}={flops} +parity{index}={parity}")
        expected = top_flops + lane_instances * lane_flops
        if total != expected:
            raise ValueError(f"{expected} scan flops in the design, {total} of them on the chains")
        if len(used_lanes) != lane_instances:
            raise ValueError(f"{lane_instances} lanes, {len(used_lanes)} of them on the chains")
    except (ValueError, KeyError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    Path(arguments.args).write_text("\n".join(lines) + "\n")
    print(f"scan_chains: all {total} scan flops on {arguments.chains} chains "
          f"({top_flops} in the top, {lane_flops} in each of {lane_instances} lanes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
