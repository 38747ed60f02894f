#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains and write the shift testbench setup
# ============================================================================

import argparse
import fnmatch
import json
import sys
from pathlib import Path

from netlist import Library, NetlistError, bit_name, read_netlist

CHAIN_LIMIT = 1_000_000


class TraceError(Exception):
    pass


# ============================================================================
# One level of the hierarchy
# ============================================================================

class Level:
    def __init__(self, module, library, partitions, scan_in, scan_out, scan_enable):
        self.module = module
        self.library = library
        self.partitions = partitions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.drivers = {}
        self.cells = {}

        for name, kind in module.ports.items():
            if kind == "input":
                for bit in module.port_bits(name):
                    self.drivers[bit] = ("port", bit)
        for target, value in module.assigns:
            for bit, source in zip(target, value):
                self.claim(bit, ("assign", source))
        for instance in module.instances:
            cell = library.lookup(instance.cell)
            self.cells[instance.name] = (instance, cell)
            for pin in cell.outputs:
                bits = instance.pins.get(pin, [])
                for offset, bit in enumerate(bits):
                    self.claim(bit, ("pin", instance.name, pin, pin_index(cell, pin, offset)))

    def claim(self, bit, driver):
        if bit[0] == "const":
            return
        if bit in self.drivers:
            raise TraceError(f"{self.module.name}: net {bit_name(bit)} has two drivers")
        self.drivers[bit] = driver

    def single_input(self, instance, cell):
        bits = instance.pins.get(cell.inputs[0], [])
        if len(bits) != 1:
            raise TraceError(f"{instance.name}: pin {cell.inputs[0]} is not connected")
        return bits[0]

    # ---- Back through buffers and inverters --------------------------------
    def source(self, bit, what):
        inverted = 0
        for _ in range(CHAIN_LIMIT):
            if bit[0] == "const":
                raise TraceError(f"{what} is tied to {bit[1]}")
            driver = self.drivers.get(bit)
            if driver is None:
                raise TraceError(f"{what} is undriven (net {bit_name(bit)})")
            if driver[0] == "port":
                return ("port", bit), inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, name, pin, index = driver
            instance, cell = self.cells[name]
            if cell.role in ("buffer", "inverter"):
                inverted ^= cell.role == "inverter"
                bit = self.single_input(instance, cell)
            elif cell.role == "scan_flop":
                return ("flop", name), inverted
            elif cell.role == "partition":
                return ("part", name, pin, index), inverted
            else:
                raise TraceError(f"{what} is driven by {cell.name} {name} pin {pin}")
        raise TraceError(f"{what}: buffer loop")

    # ---- Clock domain of a clock pin ---------------------------------------
    def clock_port(self, bit, what, memo):
        visited = []
        port = None
        for _ in range(CHAIN_LIMIT):
            if bit in memo:
                port = memo[bit]
                break
            visited.append(bit)
            driver = self.drivers.get(bit)
            if driver is None or bit[0] == "const":
                raise TraceError(f"{what}: clock is undriven or tied")
            if driver[0] == "port":
                port = bit_name(bit)
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, name, pin, _ = driver
            instance, cell = self.cells[name]
            if cell.role in ("buffer", "inverter"):
                bit = self.single_input(instance, cell)
            elif cell.role == "clock_gate":
                bit = instance.pins["CLK"][0]
            else:
                raise TraceError(f"{what}: clock comes from {cell.name} {name}")
        for seen in visited:
            memo[seen] = port
        return port

    # ---- Chains --------------------------------------------------------------
    def trace(self, outside):
        module = self.module
        inputs = module.port_bits(self.scan_in)
        outputs = module.port_bits(self.scan_out)
        if module.ports.get(self.scan_in) != "input" or module.ports.get(self.scan_out) != "output":
            raise TraceError(f"{module.name}: no ports {self.scan_in} and {self.scan_out}")
        indices = sorted(index for _, index in inputs)
        if indices != list(range(len(inputs))) or sorted(i for _, i in outputs) != indices:
            raise TraceError(f"{module.name}: {self.scan_in} and {self.scan_out} must both be "
                             f"[{len(inputs) - 1}:0]")

        # Shift inputs: flop SI pins, partition scan inputs, scan_out ports
        problems = []
        sinks = []
        for name, (instance, cell) in self.cells.items():
            if cell.role == "scan_flop":
                bits = instance.pins.get("SI", [])
                if len(bits) != 1:
                    problems.append(f"{name}: SI is not connected")
                    continue
                sinks.append((("flop", name), bits[0]))
            elif cell.role == "partition":
                bits = instance.pins.get(self.scan_in, [])
                width = len(self.partitions[cell.name]["chains"])
                if len(bits) != width:
                    raise TraceError(f"{name}: {self.scan_in} has {len(bits)} of {width} bits")
                for offset, bit in enumerate(bits):
                    index = pin_index(cell, self.scan_in, offset)
                    sinks.append((("part", name, self.scan_out, index), bit))
        for bit in outputs:
            sinks.append((("out", bit[1]), bit))

        following = {}
        inversion = {}
        for element, bit in sinks:
            try:
                source, inverted = self.source(bit, f"the shift input of {describe(element)}")
            except TraceError as error:
                problems.append(str(error))
                continue
            if source in following:
                problems.append(f"{describe(source)} feeds both {describe(following[source])} "
                                f"and {describe(element)}")
                continue
            following[source] = element
            inversion[element] = inverted

        # Walk each chain from its scan input
        chains = []
        placed = set()
        clock_memo = {}
        for index in range(len(inputs)):
            try:
                chains.append(self.walk(index, following, inversion, placed, clock_memo))
            except TraceError as error:
                problems.append(f"chain {index}: {error}")

        # Flops and latches outside every chain
        strays = []
        kept_out = []
        unused = set(outside)
        for name, (instance, cell) in self.cells.items():
            if cell.role not in ("scan_flop", "sequential"):
                continue
            if cell.role == "scan_flop" and ("flop", name) in placed:
                continue
            patterns = [pattern for pattern in outside if fnmatch.fnmatchcase(name, pattern)]
            unused -= set(patterns)
            (kept_out if patterns else strays).append(name)
        if strays:
            listing = ", ".join(sorted(strays)[:10])
            problems.append(f"{len(strays)} flops are in no chain: {listing}")
        if unused:
            problems.append(f"no flop outside the chains matches {sorted(unused)}")

        if problems:
            raise TraceError(f"{module.name}:\n  " + "\n  ".join(problems))
        return {"chains": chains, "outside": sorted(kept_out),
                "clock_gates": self.clock_gates()}

    def walk(self, index, following, inversion, placed, clock_memo):
        element = following.get(("port", (self.scan_in, index)))
        if element is None:
            raise TraceError(f"{self.scan_in}[{index}] reaches no shift input")
        length = 0
        parity = 0
        flops = []
        segments = []
        domains = set()
        while element[0] != "out":
            if element in placed:
                raise TraceError(f"{describe(element)} is reached twice")
            placed.add(element)
            parity ^= inversion[element]
            if element[0] == "flop":
                instance, cell = self.cells[element[1]]
                length += 1
                parity ^= cell.outputs[0].endswith("N")
                flops.append(element[1])
                clock = instance.pins.get("CLK", [])
                if len(clock) != 1:
                    raise TraceError(f"{element[1]}: CLK is not connected")
                domains.add(self.clock_port(clock[0], element[1], clock_memo))
                if segments and segments[-1]["kind"] == "flops":
                    segments[-1]["length"] += 1
                else:
                    segments.append({"kind": "flops", "length": 1})
            else:
                _, name, _, bit = element
                instance, cell = self.cells[name]
                inner = self.partitions[cell.name]["chains"][bit]
                length += inner["length"]
                parity ^= inner["parity"]
                for domain in inner["domains"]:
                    pin = instance.pins.get(domain, [])
                    if len(pin) != 1:
                        raise TraceError(f"{name}: clock pin {domain} is not connected")
                    domains.add(self.clock_port(pin[0], name, clock_memo))
                segments.append({"kind": "partition", "instance": name, "chain": bit,
                                 "length": inner["length"]})
            last = element
            element = following.get(element)
            if element is None:
                raise TraceError(f"ends at {describe(last)} after {length} flops, "
                                 f"short of {self.scan_out}[{index}]")
        if element[1] != index:
            raise TraceError(f"{self.scan_in}[{index}] arrives at {self.scan_out}[{element[1]}]")
        parity ^= inversion[element]
        if len(domains) != 1:
            raise TraceError(f"mixes clocks {sorted(domains)}")
        return {"index": index, "length": length, "parity": int(parity),
                "domains": sorted(domains), "flops": flops, "segments": segments}

    def clock_gates(self):
        total = 0
        enabled = 0
        for name, (instance, cell) in self.cells.items():
            if cell.role != "clock_gate":
                continue
            total += 1
            try:
                source, inverted = self.source(instance.pins["SE"][0], f"{name} SE")
            except TraceError:
                continue
            if source == ("port", (self.scan_enable, None)) and not inverted:
                enabled += 1
        return {"total": total, "scan_enable": enabled}


def pin_index(cell, pin, offset):
    ranges = getattr(cell, "ranges", {})
    if pin not in ranges:
        return None
    msb, lsb = ranges[pin]
    return msb - offset if msb >= lsb else msb + offset


def describe(element):
    kind = element[0]
    if kind == "flop":
        return element[1]
    if kind == "port":
        return bit_name(element[1])
    if kind == "out":
        return f"scan_out[{element[1]}]"
    return f"{element[1]} {element[2]}[{element[3]}]"


# ============================================================================
# Outputs
# ============================================================================

def write_cells(path, library, used):
    lines = ["`timescale 1ns/10ps", ""]
    lines += library.primitives
    for name in sorted(used):
        cell = library.cells[name]
        if cell.text is None:
            continue
        lines += ["", "`celldefine", cell.text, "`endcelldefine"]
    path.write_text("\n".join(lines) + "\n")


def write_setup(folder, top, chains, holds, clocks, args):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    (folder / "scan_chains.svh").write_text(
        f"// ============================================================================\n"
        f"// scan_chains.svh : traced chains of {top.name}\n"
        f"// ============================================================================\n\n"
        f"localparam string LEVEL   = \"{top.name}\";\n"
        f"localparam int    CHAINS  = {count};\n"
        f"localparam int    LONGEST = {max(chain['length'] for chain in chains)};\n"
        f"localparam int    LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit    PARITY [CHAINS] = '{{{parities}}};\n")

    connections = []
    for name, kind in top.ports.items():
        if name == args.scan_in:
            value = "chain_in"
        elif name == args.scan_out:
            value = "chain_out"
        elif name in clocks:
            value = "shift_clock"
        elif name in holds:
            value = f"1'b{holds[name]}"
        elif kind == "input":
            value = "'x"
        else:
            value = ""
        connections.append(f"    .{name:<16} ({value})")
    missing = (set(holds) | set(clocks)) - set(top.ports)
    if missing:
        raise TraceError(f"{top.name} has no ports {sorted(missing)}")
    (folder / "scan_dut.svh").write_text(
        f"// ============================================================================\n"
        f"// scan_dut.svh : {top.name} held in shift\n"
        f"// ============================================================================\n\n"
        f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and "
                                     "write the shift testbench setup.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened partition instantiated by the top")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--outside", action="append", default=[], metavar="PATTERN",
                        help="instances allowed outside every chain")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--bench", help="testbench source to list last")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    library = Library()
    library.read_kit(args.kit)
    if not library.kit:
        raise TraceError(f"no cell models in {args.kit}")
    library.read_models(args.model)

    # Partitions first, so the top can pass through their chains
    partitions = {}
    used = set()
    for path in args.partition:
        for module in read_netlist(path).values():
            level = Level(module, library, {}, args.scan_in, args.scan_out, args.scan_enable)
            result = level.trace([])
            partitions[module.name] = result
            library.add_partition(module)
            used |= {instance.cell for instance in module.instances}
            report(module.name, path, result)

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise TraceError(f"{args.netlist} holds no module {args.top}")
    top = modules[args.top]
    level = Level(top, library, partitions, args.scan_in, args.scan_out, args.scan_enable)
    result = level.trace(args.outside)
    used |= {instance.cell for instance in top.instances}
    report(top.name, args.netlist, result)

    # ---- Files for the simulator -------------------------------------------
    holds = dict(item.split("=", 1) for item in args.hold)
    write_setup(folder, top, result["chains"], holds, args.clock, args)
    write_cells(folder / "cells.v", library, used - set(partitions))
    listing = [str((folder / "cells.v").resolve())]
    listing += [str(Path(path).resolve()) for path in args.model]
    listing += [str(Path(path).resolve()) for path in args.partition]
    listing += [str(Path(args.netlist).resolve())]
    listing += [f"+incdir+{folder.resolve()}"]
    if args.bench:
        listing += [str(Path(args.bench).resolve())]
    (folder / "files.f").write_text("\n".join(listing) + "\n")

    summary = {"level": top.name, "netlist": str(args.netlist),
               "partitions": {name: {"netlist": path, **partitions[name]}
                              for name, path in zip(partitions, args.partition)},
               **result}
    (folder / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")


def report(name, path, result):
    chains = result["chains"]
    print(f"scan: {name} ({path}): {len(chains)} chains, "
          f"{sum(len(chain['flops']) for chain in chains)} flops of its own, "
          f"{len(result['outside'])} outside, clock gates "
          f"{result['clock_gates']['scan_enable']}/{result['clock_gates']['total']} "
          f"enabled by scan_en")
    for chain in chains:
        parts = " + ".join(f"{segment['length']}" if segment["kind"] == "flops"
                           else f"{segment['instance']}[{segment['chain']}]"
                           for segment in chain["segments"])
        print(f"scan:   chain {chain['index']:>2}  length {chain['length']:>6}  "
              f"parity {chain['parity']}  {','.join(chain['domains']):<8} {parts}")


if __name__ == "__main__":
    try:
        main()
    except (TraceError, NetlistError) as error:
        print(f"scan: error: {error}", file=sys.stderr)
        sys.exit(1)
