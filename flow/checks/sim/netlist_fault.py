#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import PASS_THROUGH, Netlist

UNDRIVEN = "sim_fault_undriven"


def reconnect(text, instance, pin):
    """Move one pin of one instance onto an undriven net."""
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else re.escape(instance)
    block = re.search(r"\s" + name + r"\s*\((.*?)\);", text, flags=re.S)
    if block is None:
        sys.exit(f"instance {instance} not found")
    body = block.group(1)
    changed, count = re.subn(r"\." + pin + r"\((.*?)\)", f".{pin}({UNDRIVEN})", body, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:block.start(1)] + changed + text[block.end(1):]


def flop_driving(netlist, port):
    net = netlist.find(port)
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            sys.exit(f"nothing drives {port}")
        cell, name, pin = driver
        if name in netlist.scan_flops:
            return name
        if not PASS_THROUGH.match(cell):
            sys.exit(f"{port} comes from {cell} {name}, not from a flop")
        net = netlist.find(netlist.pins[name][1]["A"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--unknown", help="output port whose flop loads an undriven net")
    parser.add_argument("--cut", type=int, help="chain whose middle flop takes SCD from an undriven net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, set())
    text = open(args.netlist).read()
    if args.unknown:
        flop = flop_driving(netlist, args.unknown)
        text = reconnect(text, flop, "D")
        print(f"{args.unknown}: D of {flop} undriven")
    if args.cut is not None:
        flops, _, _, error = netlist.trace(args.cut)
        if error or not flops:
            sys.exit(f"chain {args.cut}: {error or 'no flops'}")
        flop = flops[len(flops) // 2]
        text = reconnect(text, flop, "SCD")
        print(f"chain {args.cut}: SCD of {flop} undriven, flop {len(flops) // 2 + 1} of {len(flops)}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
