#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){}.,;=:\[\]]|\d+")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|dlyg\w*|inv)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_module(path):
    """Return ports, instances and assigns of the first module in path."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    statements = body.split(";")

    ports = {}
    instances = []
    assigns = []
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [net_name(t) for t in rest if t != ","]:
                if width is None:
                    ports[name] = head
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
        elif head == "wire":
            continue
        elif head == "assign":
            equal = tokens.index("=")
            assigns.append((net_name(tokens[1]), net_name(tokens[equal + 1])))
        else:
            cell = head
            name = net_name(tokens[1])
            pins = parse_pins(tokens[2:])
            instances.append((cell, name, pins))
    return ports, instances, assigns


def parse_pins(tokens):
    """Map pin (with bit index for buses) to net from .PIN(net) or .PIN({a, b})."""
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        position += 3
        nets = []
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            elif token not in ("{", "}", ","):
                nets.append(net_name(token))
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
    return pins


class Netlist:
    def __init__(self, path, partition_outputs):
        self.ports, self.instances, assigns = read_module(path)
        self.alias = {}
        for left, right in assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        self.scan_flops = set()
        for cell, name, pins in self.instances:
            if "SCD" in pins and "SCE" in pins:
                self.scan_flops.add(name)
            for pin, net in pins.items():
                net = self.find(net)
                base = pin.split("[")[0]
                is_output = base in OUTPUT_PINS or (cell == "spb_partition" and base in partition_outputs)
                if is_output:
                    self.drivers[net] = (cell, name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin))
        self.pins = {name: (cell, pins) for cell, name, pins in self.instances}
        self.port_of = {self.find(port): port for port in self.ports}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def next_stop(self, net):
        """Scan pins reached from net through buffers and inverters, with the inversions on the way."""
        stops = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            port = self.port_of.get(net, "")
            if self.ports.get(port) == "output" and port.startswith("scan_out["):
                stops.append(("port", port, inversions))
            for cell, name, pin in self.loads.get(net, []):
                if pin == "SCD":
                    stops.append(("flop", name, inversions))
                elif cell == "spb_partition" and pin.startswith("scan_in["):
                    stops.append(("partition", (name, pin), inversions))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    output = self.pins[name][1].get("Y", self.pins[name][1].get("X"))
                    if output is not None:
                        queue.append((self.find(output), inversions + (1 if INVERTER.match(cell) else 0)))
        return stops

    def trace(self, chain):
        """Follow scan_in[chain]; return (top flops, partition stops, inversions, error)."""
        flops = []
        partitions = []
        inversions = 0
        net = f"scan_in[{chain}]"
        if self.ports.get(net) != "input":
            return flops, partitions, inversions, f"no port {net}"
        visited = set()
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                return flops, partitions, inversions, f"{len(stops)} scan loads after {where}"
            kind, what, extra = stops[0]
            inversions += extra
            if kind == "port":
                if what != f"scan_out[{chain}]":
                    return flops, partitions, inversions, f"reaches {what}"
                return flops, partitions, inversions, None
            if kind == "flop":
                if what in visited:
                    return flops, partitions, inversions, f"loop at {what}"
                visited.add(what)
                flops.append(what)
                net = self.pins[what][1].get("Q")
                if net is None:
                    return flops, partitions, inversions, f"{what} has no Q net"
            else:
                instance, pin = what
                bit = pin[pin.index("["):]
                partitions.append((instance, int(bit[1:-1])))
                net = self.pins[instance][1].get(f"scan_out{bit}")
                if net is None:
                    return flops, partitions, inversions, f"{instance} scan_out{bit} unconnected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", help="partition netlist, for the top's chains through u_part*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partition_lengths = {}
    partition_outputs = set()
    if args.partition:
        partition = Netlist(args.partition, set())
        partition_outputs = {port.split("[")[0] for port, kind in partition.ports.items() if kind == "output"}
        for chain in (0, 1):
            flops, _, _, error = partition.trace(chain)
            if error:
                print(f"partition chain {chain}: {error}")
                return 1
            partition_lengths[chain] = len(flops)

    netlist = Netlist(args.netlist, partition_outputs)
    failed = False
    on_chains = set()
    lines = []
    for chain in range(args.chains):
        flops, partitions, inversions, error = netlist.trace(chain)
        on_chains.update(flops)
        if error:
            print(f"chain {chain}: {error} ({len(flops)} flops traced)")
            failed = True
            continue
        if args.partition and partitions != [(f"u_part{chain // 2}", chain % 2)]:
            print(f"chain {chain}: runs through {partitions}, not chain {chain % 2} of u_part{chain // 2}")
            failed = True
            continue
        length = len(flops) + sum(partition_lengths[bit] for _, bit in partitions)
        through = " ".join(f"{name}.{bit}" for name, bit in partitions) or "-"
        print(f"chain {chain}: {length} flops, {len(flops)} own, through {through}, {inversions} inversions")
        lines.append(f"{chain} {length} {inversions}\n")

    # A flop left off every chain shortens a chain without breaking it
    missing = netlist.scan_flops - on_chains
    print(f"scan flops: {len(netlist.scan_flops)}, on chains: {len(on_chains)}")
    if missing:
        print(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        failed = True

    with open(args.out, "w") as out:
        out.writelines(lines)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
