import argparse
import re
import sys

import verilog_netlist

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
PASS_PIN = {"buffer": ("A", "X"), "inverter": ("A", "Y")}


class ChainError(Exception):
    pass


def cell_kind(cell):
    if SCAN_FLOP.fullmatch(cell):
        return "flop"
    if BUFFER.fullmatch(cell):
        return "buffer"
    if INVERTER.fullmatch(cell):
        return "inverter"
    return None


class Level:
    def __init__(self, modules, name):
        if name not in modules:
            raise ChainError(f"no module {name} in the netlists")
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        for instance, (cell, pins) in self.module.instances.items():
            kind = cell_kind(cell)
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if not self.is_output(cell, kind, pin):
                        self.loads.setdefault(net, []).append((instance, bit_pin))
        for left, right in self.module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
        self.inner = {}

    def is_output(self, cell, kind, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "output"
        if kind == "flop":
            return pin in ("Q", "Q_N")
        if kind in PASS_PIN:
            return pin == PASS_PIN[kind][1]
        return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT")

    def inner_chain(self, cell, pin):
        key = (cell, pin)
        if key not in self.inner:
            self.inner[key] = Level(self.modules, cell).trace(pin)
        return self.inner[key]

    # chain elements that a net reaches through buffers and inverters
    def next_stops(self, net, inverted, seen):
        stops = []
        if net in seen:
            raise ChainError(f"loop at net {net}")
        seen.add(net)
        if net.startswith("scan_out[") and net in self.module.port_bits("output"):
            stops.append(("port", net, inverted))
        for instance, pin in self.loads.get(net, []):
            if instance == "assign":
                stops.extend(self.next_stops(pin, inverted, seen))
                continue
            cell, pins = self.module.instances[instance]
            kind = cell_kind(cell)
            if kind == "flop" and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif kind in PASS_PIN and pin == PASS_PIN[kind][0]:
                output = pins[PASS_PIN[kind][1]][0]
                stops.extend(self.next_stops(output, inverted ^ (kind == "inverter"), seen))
            elif cell in self.modules and pin.startswith("scan_in"):
                stops.append(("block", instance, inverted, pin))
        return stops

    def trace(self, port):
        net = port
        inverted = False
        flops = []
        while True:
            stops = self.next_stops(net, inverted, set())
            if len(stops) != 1:
                names = ", ".join(stop[1] for stop in stops) or "nothing"
                raise ChainError(f"{self.module.name} {port}: after {len(flops)} flops the chain reaches {names}")
            stop = stops[0]
            if stop[0] == "port":
                return {"out": stop[1], "flops": flops, "inverted": stop[2]}
            inverted = stop[2]
            cell, pins = self.module.instances[stop[1]]
            if stop[0] == "flop":
                flops.append(stop[1])
                net = pins["Q"][0]
                continue
            inner = self.inner_chain(cell, stop[3])
            flops.extend(f"{stop[1]}/{flop}" for flop in inner["flops"])
            inverted ^= inner["inverted"]
            name, bit = re.fullmatch(r"(\w+)\[(\d+)\]", inner["out"]).groups()
            bits = pins[name]
            net = bits[len(bits) - 1 - int(bit)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", required=True,
                        help="name prefix of spare flops, which belong on no chain; every other scan flop must")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = verilog_netlist.read(args.netlists)
        level = Level(modules, args.top)
        lines = []
        for chain in range(args.chains):
            result = level.trace(f"scan_in[{chain}]")
            if result["out"] != f"scan_out[{chain}]":
                raise ChainError(f"scan_in[{chain}] comes out at {result['out']}")
            if not result["flops"]:
                raise ChainError(f"chain {chain} holds no flop")
            lines.append(f"{len(result['flops'])} {int(result['inverted'])}")
            print(f"chain {chain}: {len(result['flops'])} flops{', inverted' if result['inverted'] else ''}")
        used = [name for name in level.module.port_bits("input") if name.startswith("scan_in[")]
        if len(used) < args.chains:
            raise ChainError(f"{args.top} has only {len(used)} scan inputs for {args.chains} chains")

        # each module's scan flops against its chains, with the spares named apart
        chained = {args.top: set()}
        for chain in range(args.chains):
            chained[args.top].update(flop for flop in level.trace(f"scan_in[{chain}]")["flops"] if "/" not in flop)
        for (cell, _), inner in level.inner.items():
            chained.setdefault(cell, set()).update(inner["flops"])
        spares = 0
        for name, flops in chained.items():
            for instance, (cell, _) in modules[name].instances.items():
                if cell_kind(cell) != "flop":
                    continue
                spare = instance.startswith(args.spare_prefix)
                if spare and instance in flops:
                    raise ChainError(f"the spare flop {name}.{instance} is on a chain")
                if not spare and instance not in flops:
                    raise ChainError(f"the scan flop {name}.{instance} is on no chain")
                spares += spare
    except (ChainError, verilog_netlist.NetlistError, KeyError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = [int(line.split()[0]) for line in lines]
    print(f"{args.top}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all; "
          f"{spares} spare flops ({args.spare_prefix}*) left off them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
