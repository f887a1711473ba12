#!/usr/bin/env python3
# Scan chain trace

import argparse
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(R|L|SL)$")
SPARE_FLOP = re.compile(r"^spare_\d+_dff_\d+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CHAIN_LIMIT = 1000

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def bits_of(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(module, stream, stop):
    # Return the bits of one connection, most significant first, and the
    # closing token. A constant bit is returned as None.
    bits = []
    token = next(stream)
    while token not in stop:
        if token in ("{", ","):
            token = next(stream)
            continue
        if token == "}":
            token = next(stream)
            continue
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            token = next(stream)
            continue
        name = token
        token = next(stream)
        if token == "[":
            first = int(next(stream))
            token = next(stream)
            if token == ":":
                second = int(next(stream))
                next(stream)
                step = -1 if first >= second else 1
                bits.extend(f"{name}[{i}]" for i in range(first, second + step, step))
            else:
                bits.append(f"{name}[{first}]")
            token = next(stream)
        else:
            bits.extend(bits_of(module, name))
    return bits, token


def parse_netlist(path, modules):
    stream = tokens(open(path).read())
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        modules[module.name] = module

        # read the header
        token = next(stream)
        if token == "(":
            token = next(stream)
            while token != ")":
                if token != ",":
                    module.ports.append(token)
                token = next(stream)
            next(stream)

        # read the body
        for token in stream:
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                kind = token
                token = next(stream)
                span = None
                if token == "[":
                    msb = int(next(stream))
                    next(stream)
                    lsb = int(next(stream))
                    next(stream)
                    span = (msb, lsb)
                    token = next(stream)
                while token != ";":
                    if token != ",":
                        if span:
                            module.ranges[token] = span
                        if kind != "wire":
                            module.directions[token] = kind
                    token = next(stream)
            elif token == "assign":
                left, _ = parse_expression(module, stream, ("=",))
                right, _ = parse_expression(module, stream, (";",))
                module.assigns.extend(zip(left, right))
            else:
                cell = token
                name = next(stream)
                connections = {}
                next(stream)
                token = next(stream)
                while token != ")":
                    if token == ".":
                        pin = next(stream)
                        next(stream)
                        bits, _ = parse_expression(module, stream, (")",))
                        connections[pin] = bits
                    token = next(stream)
                next(stream)
                module.instances[name] = (cell, connections)
    return modules


class Level:
    # Connectivity of one module: for each net bit, the pins on it.
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.outputs = set()
        self.flops = 0
        self.spares = 0
        for name, (cell, connections) in module.instances.items():
            # Spare flip-flops stay off the chains until a change uses one.
            if STORAGE.match(cell) and SPARE_FLOP.match(name):
                self.spares += 1
            elif STORAGE.match(cell):
                self.flops += 1
            for pin, bits in connections.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if width == 1 and pin not in self.bus_pins(cell) else f"{pin}[{width - 1 - position}]"
                    self.loads.setdefault(bit, []).append((name, pin_bit))
        for left, right in module.assigns:
            if right is not None:
                self.loads.setdefault(right, []).append(("assign", left))
        for port in module.ports:
            if module.directions.get(port) == "output":
                self.outputs.update(bits_of(module, port))

    def bus_pins(self, cell):
        sub = self.modules.get(cell)
        if sub is None:
            return ()
        return [port for port in sub.ports if port in sub.ranges]


def pin_net(module, instance, pin_bit):
    cell, connections = module.instances[instance]
    match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
    if pin_bit in connections:
        bits = connections[pin_bit]
        return bits[0] if len(bits) == 1 else None
    if match and match.group(1) in connections:
        bits = connections[match.group(1)]
        index = int(match.group(2))
        return bits[len(bits) - 1 - index] if index < len(bits) else None
    return None


def next_stages(level, net, inverted, seen_buffers):
    # Follow a net through buffers and inverters to the chain stages it
    # feeds. Return a list of (kind, instance, pin, inverted, buffers, inverters).
    stages = []
    pending = [(net, inverted, 0, 0)]
    while pending:
        bit, parity, buffers, inverters = pending.pop()
        if bit in level.outputs and bit.startswith("scan_out["):
            stages.append(("port", None, bit, parity, buffers, inverters))
        for instance, pin in level.loads.get(bit, []):
            if instance == "assign":
                pending.append((pin, parity, buffers, inverters))
                continue
            cell = level.module.instances[instance][0]
            if pin == "SI" and SCAN_FLOP.match(cell):
                stages.append(("flop", instance, pin, parity, buffers, inverters))
            elif pin.startswith("scan_in[") and cell in level.modules:
                stages.append(("block", instance, pin, parity, buffers, inverters))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                if instance in seen_buffers:
                    continue
                seen_buffers.add(instance)
                output = pin_net(level.module, instance, "Y")
                if output is None:
                    continue
                if INVERTER.match(cell):
                    pending.append((output, parity ^ 1, buffers, inverters + 1))
                else:
                    pending.append((output, parity, buffers + 1, inverters))
    return stages


def trace_chain(levels, module_name, chain, problems, prefix=""):
    # Walk one chain from scan_in[chain] to a scan_out bit of the module.
    level = levels[module_name]
    net = f"scan_in[{chain}]"
    result = {"length": 0, "inversions": 0, "buffers": 0, "flops": [], "through": [], "end": None}
    visited = set()
    seen_buffers = set()
    where = f"{prefix}scan_in[{chain}]"
    while True:
        stages = next_stages(level, net, 0, seen_buffers)
        if not stages:
            problems.append(f"{module_name} chain {chain} is broken after {where}: net {net} reaches no scan stage")
            return result
        if len(stages) > 1:
            names = ", ".join(stage[1] or stage[2] for stage in stages[:4])
            problems.append(f"{module_name} chain {chain} forks after {where}: net {net} reaches {names}")
            return result
        kind, instance, pin, parity, buffers, inverters = stages[0]
        result["inversions"] += inverters
        result["buffers"] += buffers
        if kind == "port":
            result["end"] = pin
            if pin != f"scan_out[{chain}]":
                problems.append(f"{module_name} chain {chain} ends on {pin}, not scan_out[{chain}]")
            return result
        if (instance, pin) in visited:
            problems.append(f"{module_name} chain {chain} loops back to {instance}")
            return result
        visited.add((instance, pin))
        if kind == "flop":
            result["length"] += 1
            result["inversions"] += 1
            result["flops"].append(prefix + instance)
            net = pin_net(level.module, instance, "QN")
            where = prefix + instance
            if net is None:
                problems.append(f"{module_name} chain {chain} is broken at {where}: QN is open")
                return result
        else:
            cell = level.module.instances[instance][0]
            sub_chain = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            inner = trace_chain(levels, cell, sub_chain, problems, f"{prefix}{instance}/")
            result["length"] += inner["length"]
            result["inversions"] += inner["inversions"]
            result["buffers"] += inner["buffers"]
            result["flops"].extend(inner["flops"])
            result["through"].append(f"{instance} chain {sub_chain}")
            if inner["end"] is None:
                return result
            net = pin_net(level.module, instance, inner["end"])
            where = f"{prefix}{instance}/{inner['end']}"
            if net is None:
                problems.append(f"{module_name} chain {chain} is broken at {where}: pin is open")
                return result


def flop_count(levels, module_name, spares=False):
    level = levels[module_name]
    total = level.spares if spares else level.flops
    for cell, _ in level.module.instances.values():
        if cell in levels:
            total += flop_count(levels, cell, spares)
    return total


def write_bench(folder, top, results):
    # chain figures, with -1 for a broken chain
    longest = max([result["length"] for result in results] + [1])
    inputs = []
    width = 0
    for port in top.ports:
        if top.directions.get(port) == "input" and port not in ("clk", "scan_en", "scan_in"):
            size = len(bits_of(top, port))
            inputs.append((port, width, size))
            width += size
    with open(os.path.join(folder, "scan_shift_chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {len(results)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int STIMULUS_WIDTH = {max(width, 1)};\n\n")
        for name, key in (("chain_length", "length"), ("chain_inversions", "inversions")):
            out.write(f"function automatic int {name}(int chain);\n  case (chain)\n")
            for result in results:
                value = result[key] if result["complete"] else -1
                out.write(f"    {result['chain']}: return {value};\n")
            out.write("    default: return -1;\n  endcase\nendfunction\n\n")

    # DUT with the functional inputs on the random stimulus
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port, offset, size in inputs:
        connections.append(f".{port}(stimulus[{offset + size - 1}:{offset}])")
    for port in top.ports:
        if top.directions.get(port) == "output" and port != "scan_out":
            connections.append(f".{port}()")
    with open(os.path.join(folder, "scan_shift_dut.svh"), "w") as out:
        out.write(f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--bench", help="folder for the testbench's include files")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # read every netlist
    modules = {}
    for path in arguments.netlists:
        print(f"scan_trace: reading {path}")
        parse_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"scan_trace: FAIL module {arguments.top} not found")
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = modules[arguments.top]

    # count the chains from the scan ports
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        sys.exit(f"scan_trace: FAIL {arguments.top} has no scan_in or scan_out bus")
    chains = len(bits_of(top, "scan_in"))
    if len(bits_of(top, "scan_out")) != chains:
        sys.exit("scan_trace: FAIL scan_in and scan_out differ in width")

    # trace each chain
    problems = []
    results = []
    for chain in range(chains):
        result = trace_chain(levels, arguments.top, chain, problems)
        result["chain"] = chain
        result["complete"] = result["end"] == f"scan_out[{chain}]"
        results.append(result)
        through = ", ".join(result["through"]) or arguments.top
        state = "" if result["complete"] else "  (broken)"
        print(f"scan_trace: chain {chain:2d}  {result['length']:5d} flops  {result['inversions']:5d} inversions"
              f"  {result['buffers']:3d} buffers  via {through}{state}")

    # check lengths, balance and cover
    for result in results:
        if result["length"] > CHAIN_LIMIT:
            problems.append(f"chain {result['chain']} holds {result['length']} flops, over the limit of {CHAIN_LIMIT}")
        if result["complete"] and result["length"] == 0:
            problems.append(f"chain {result['chain']} holds no flop")
    routes = {}
    for result in results:
        route = " ".join(step.split(" ")[0] for step in result["through"]) or arguments.top
        routes.setdefault(route, []).append(result)
    for route, members in routes.items():
        lengths = [member["length"] for member in members if member["complete"]]
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"chains of {route} are unbalanced: {min(lengths)} to {max(lengths)} flops")
    on_chains = [flop for result in results for flop in result["flops"]]
    if len(set(on_chains)) != len(on_chains):
        problems.append("a flop appears on two chains")
    flops = flop_count(levels, arguments.top)
    print(f"scan_trace: {len(on_chains)} scan flops on {chains} chains, {flops} flops in the netlist, "
          f"{flop_count(levels, arguments.top, spares=True)} spare flip-flops left out")
    if len(on_chains) != flops:
        problems.append(f"{flops - len(on_chains)} flops are on no chain")

    json.dump({"top": arguments.top, "chains": results, "flops": flops, "problems": problems},
              open(arguments.json, "w"), indent=1)
    if arguments.bench:
        write_bench(arguments.bench, top, results)
    for problem in problems:
        print(f"scan_trace: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("scan_trace: every chain traced")


if __name__ == "__main__":
    main()
