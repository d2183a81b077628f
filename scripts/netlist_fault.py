#!/usr/bin/env python3
"""Copy of a flat gate-level netlist with one fault, a bad input for the gate-level simulations."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(sky130_\w+) +(\\\S+ |\S+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.driver = {}
        self.sinks = {}
        for match in INSTANCE.finditer(text):
            name = match.group(2).strip()
            self.cells[name] = match.group(1)
            self.spans[name] = match.span(3)
            self.pins[name] = {}
            for pin in PIN.finditer(match.group(3)):
                net = pin.group(2).strip()
                self.pins[name][pin.group(1)] = net
                if pin.group(1) in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.sinks.setdefault(net, []).append((name, pin.group(1)))
        if not self.cells:
            sys.exit("netlist_fault: no cell instances found")
        self.edits = []

    def is_buffer(self, name):
        return BUFFER.search(self.cells[name]) is not None

    # The flop behind an output port, through buffers
    def flop_behind(self, port):
        net = port
        while net in self.driver:
            name = self.driver[net]
            if "CLK" in self.pins[name]:
                return name
            if not self.is_buffer(name):
                sys.exit(f"netlist_fault: {port} is driven by {name} ({self.cells[name]}), not by a flop")
            net = self.pins[name]["A"]
        sys.exit(f"netlist_fault: no driver found for {port}")

    # The scan flop whose SCD a net reaches, through buffers
    def next_in_chain(self, net):
        pending = [net]
        while pending:
            for name, pin in self.sinks.get(pending.pop(), []):
                if pin == "SCD":
                    return name
                if pin == "A" and self.is_buffer(name):
                    pending.append(self.pins[name]["X"])
        return None

    def chain(self, index):
        flops = []
        flop = self.next_in_chain(f"scan_in[{index}]")
        while flop is not None:
            if flop in flops or len(flops) > len(self.cells):
                sys.exit(f"netlist_fault: chain {index} loops at {flop}")
            flops.append(flop)
            output = self.pins[flop].get("Q", self.pins[flop].get("Q_N"))
            flop = self.next_in_chain(output)
        if not flops:
            sys.exit(f"netlist_fault: chain {index} not found")
        return flops

    def connect(self, name, pin, net):
        self.edits.append((name, pin, net))

    def write(self, path):
        text = self.text
        for name, pin, net in sorted(self.edits, key=lambda edit: -self.spans[edit[0]][0]):
            start, end = self.spans[name]
            body = text[start:end]
            changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()\s]+)\)", lambda _: f".{pin}({net})", body)
            if count != 1:
                sys.exit(f"netlist_fault: {name} has no single {pin} pin")
            text = text[:start] + changed + text[end:]
        with open(path, "w") as output:
            output.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--break-chain", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="tie the scan input of one flop low")
    fault.add_argument("--swap-chains", nargs=3, type=int, metavar=("FIRST", "SECOND", "POSITION"),
                       help="exchange the scan inputs of the flops at one position of two chains")
    fault.add_argument("--open-reset", metavar="PORT",
                       help="hold the reset pin of the flop behind an output port inactive")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        netlist = Netlist(source.read())

    if arguments.break_chain:
        chain, position = arguments.break_chain
        flop = netlist.chain(chain)[position]
        netlist.connect(flop, "SCD", "1'b0")
        print(f"chain {chain} flop {position} ({flop}): SCD tied low")
    elif arguments.swap_chains:
        first, second, position = arguments.swap_chains
        first_flop = netlist.chain(first)[position]
        second_flop = netlist.chain(second)[position]
        netlist.connect(first_flop, "SCD", netlist.pins[second_flop]["SCD"] + " ")
        netlist.connect(second_flop, "SCD", netlist.pins[first_flop]["SCD"] + " ")
        print(f"chains {first} and {second} exchange their scan inputs at flop {position} "
              f"({first_flop}, {second_flop})")
    else:
        flop = netlist.flop_behind(arguments.open_reset)
        pin = "RESET_B" if "RESET_B" in netlist.pins[flop] else "SET_B"
        if pin not in netlist.pins[flop]:
            sys.exit(f"netlist_fault: {flop} behind {arguments.open_reset} has no reset")
        netlist.connect(flop, pin, "1'b1")
        print(f"{arguments.open_reset}: {pin} of {flop} ({netlist.cells[flop]}) held high")

    netlist.write(arguments.output)


if __name__ == "__main__":
    main()
