#!/usr/bin/env python3
# ==============================================================
# make_bench.py  scan shift bench from a chain file
# ==============================================================

import argparse
import os
import random
import re
import sys

# First pattern bits, runs of each value and then alternating; the rest is random
PATTERN_HEAD = [0] * 16 + [1] * 16 + [0, 1] * 16

# Pattern bits beyond twice the longest chain
PATTERN_MARGIN = 64

# Storage cells of the kit by name prefix: a flop takes one shift cycle,
# a latch none, since a lockup latch passes its input in the low phase
STORAGE_KINDS = (("SDF", "flop"), ("DFF", "flop"), ("DLL", "latch"), ("DHL", "latch"))

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar",
                    "integer", "logic"}

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class BenchError(Exception):
    pass


# ==============================================================
# Netlist
# ==============================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def plain_name(name):
    return name.replace("\\", "")


def read_netlists(paths):
    modules = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for path in paths:
        if not os.path.isfile(path):
            raise BenchError(f"no netlist {path}")
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = Module(words[1].split("(")[0])
                    modules[module.name] = module
                    continue
                if words[0] == "endmodule":
                    module = None
                    continue
                if module is None:
                    continue
                match = declaration.match(line)
                if match:
                    width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                    for port in match.group(4).split(","):
                        module.ports[port.strip()] = (match.group(1), width)
                    continue
                match = instance.match(line)
                if match and match.group(1) not in VERILOG_KEYWORDS:
                    module.instances[plain_name(match.group(2))] = match.group(1)
    return modules


def storage_kind(cell):
    for prefix, kind in STORAGE_KINDS:
        if cell.startswith(prefix):
            return kind
    return None


# An instance path of the chain file: a flat name, or names of the levels
# of hierarchy joined by an unescaped '/'
def split_path(modules, top, path):
    if plain_name(path) in modules[top].instances:
        return [plain_name(path)]
    return [plain_name(part) for part in re.split(r"(?<!\\)/", path)]


def resolve(modules, top, path):
    module = modules[top]
    parts = split_path(modules, top, path)
    for depth, part in enumerate(parts):
        cell = module.instances.get(part)
        if cell is None:
            return None
        if depth == len(parts) - 1:
            return cell
        module = modules.get(cell)
        if module is None:
            return None
    return None


def reference(modules, top, path, pin):
    parts = split_path(modules, top, path) + [pin]
    return "dut." + ".".join(part if IDENTIFIER.match(part) else f"\\{part} " for part in parts)


# ==============================================================
# Chain file
# ==============================================================
class Element:
    def __init__(self, position, instance, output_pin, inverts, kind):
        self.position = position
        self.instance = instance
        self.output_pin = output_pin
        self.inverts = inverts
        self.kind = kind


def read_chains(path, modules, top):
    if not os.path.isfile(path):
        raise BenchError(f"no chain file {path}")
    columns = None
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if columns is None:
                columns = {name: index for index, name in enumerate(fields)}
                missing = {"chain", "position", "instance", "scan_out", "inverts"} - set(columns)
                if missing:
                    raise BenchError(f"{path}:{number}: no column {', '.join(sorted(missing))}")
                continue
            if len(fields) != len(columns):
                raise BenchError(f"{path}:{number}: {len(fields)} fields, the header has {len(columns)}")
            try:
                chain = int(fields[columns["chain"]])
                position = int(fields[columns["position"]])
                inverts = int(fields[columns["inverts"]])
            except ValueError:
                raise BenchError(f"{path}:{number}: unreadable line")
            if inverts not in (0, 1):
                raise BenchError(f"{path}:{number}: inverts is {inverts}")
            instance = fields[columns["instance"]]
            cell = resolve(modules, top, instance)
            if cell is None:
                raise BenchError(f"{path}:{number}: {instance} is not in the netlist")
            kind = storage_kind(cell)
            if kind is None:
                raise BenchError(f"{path}:{number}: {instance} is a {cell}, not a flop or latch")
            elements = chains.setdefault(chain, [])
            if position != len(elements):
                raise BenchError(f"{path}:{number}: chain {chain} position {position}, expected {len(elements)}")
            elements.append(Element(position, instance, fields[columns["scan_out"]], inverts, kind))
    if columns is None or not chains:
        raise BenchError(f"{path}: no chain")
    if sorted(chains) != list(range(len(chains))):
        raise BenchError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[index] for index in range(len(chains))]


# ==============================================================
# Cell models
# ==============================================================
# The kit's RVT models serve every threshold, renamed. Flop and latch
# outputs get a small delay, so that no result rests on the order in which
# the simulator evaluates the zero-delay clock tree: without it, a flop on
# a deeper branch could take the new value of the flop before it.
def write_cells(modules, sources, kit_dir, path, clock_to_q):
    modelled = set(modules)
    for source in sources:
        with open(source) as handle:
            modelled.update(re.findall(r"(?m)^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read()))
    used = set()
    for module in modules.values():
        for cell in module.instances.values():
            if cell not in modelled:
                used.add(cell)

    kit_files = sorted(name for name in os.listdir(kit_dir)
                       if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    kit_files.append("empty.v")
    bodies = {}
    primitives = {}
    for name in kit_files:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"(?ms)^module\s+(\w+)\b.*?^endmodule\b", text):
            bodies.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"(?ms)^primitive\s+(\w+)\b.*?^endprimitive\b", text):
            primitives.setdefault(match.group(1), match.group(0))

    output_buffer = re.compile(r"^(\s*buf)\s*(\((?:Q|QN),\s*int_fwire_IQN?\);)", re.M)
    lines = ["// generated by tests/scan_shift/make_bench.py from the platform's cell models",
             "`timescale 1ns/1ps", ""]
    for name in sorted(primitives):
        lines += [primitives[name], ""]
    for cell in sorted(used):
        suffix = KIT_SUFFIX.search(cell)
        if suffix is None:
            raise BenchError(f"{cell} is not a cell of the kit")
        kit_name = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        body = bodies.get(kit_name)
        if body is None:
            raise BenchError(f"the kit has no model of {kit_name}")
        body = re.sub(rf"^module\s+{kit_name}\b", f"module {cell}", body)
        if storage_kind(cell) is not None:
            body, count = output_buffer.subn(rf"\1 #{clock_to_q} \2", body)
            if count != 1:
                raise BenchError(f"no output buffer to delay in the model of {cell}")
        lines += ["`celldefine", body, "`endcelldefine", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return used


# ==============================================================
# Bench
# ==============================================================
def pattern_bits(length, seed):
    generator = random.Random(seed)
    bits = list(PATTERN_HEAD)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits[:length]


def bit_literal(bits):
    # Bit i of the vector is bits[i]
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_bench(path, modules, top, clock, held, scan_in, scan_out, chains, period, seed):
    cycles = [sum(1 for element in chain if element.kind == "flop") for chain in chains]
    parities = [sum(element.inverts for element in chain) % 2 for chain in chains]
    steps = 2 * max(cycles) + PATTERN_MARGIN
    patterns = [pattern_bits(steps + 1, seed * 1000 + index) for index in range(len(chains))]
    count = len(chains)

    lines = []
    add = lines.append
    add("// generated by tests/scan_shift/make_bench.py from the chain file")
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int  CHAINS = {count};")
    add(f"  localparam int  STEPS  = {steps};")
    add(f"  localparam real PERIOD = {period};")
    add("  localparam int  CYCLES [CHAINS] = '{" + ", ".join(str(value) for value in cycles) + "};")
    add("  localparam bit  PARITY [CHAINS] = '{" + ", ".join(f"1'b{value}" for value in parities) + "};")
    add("")
    add("  logic              clock;")
    add(f"  logic [CHAINS-1:0] {scan_in};")
    add(f"  wire  [CHAINS-1:0] {scan_out};")
    add("  logic [STEPS:0]    pattern [CHAINS];")
    add("  int                flush_misses [CHAINS];")
    add("  int                flush_checks [CHAINS];")
    add("  int                first_known [CHAINS];")
    add("  int                state_misses [CHAINS];")
    add("  int                failures;")
    add("")
    add("  // ==============================================================")
    add("  // Level under test")
    add("  // ==============================================================")
    connections = [f".{clock} (clock)", f".{scan_in} ({scan_in})", f".{scan_out} ({scan_out})"]
    for name, value in held:
        connections.append(f".{name} ('{value})")
    add(f"  {top} dut (")
    add(",\n".join(f"    {connection}" for connection in connections))
    add("  );")
    add("")
    add("  // ==============================================================")
    add("  // Pattern")
    add("  // ==============================================================")
    add("  initial begin")
    for index, bits in enumerate(patterns):
        add(f"    pattern[{index}] = {bit_literal(bits)};")
    add("  end")
    add("")
    add("  // ==============================================================")
    add("  // Chain state after the last shift")
    add("  // ==============================================================")
    add("  task automatic element(input int chain, input int position, input logic value,")
    add("                         input logic expected, input string name);")
    add("    if (value !== expected) begin")
    add("      if (state_misses[chain] < 10)")
    add("        $display(\"chain %0d position %0d (%s): %b, expected %b\", chain, position, name, value, expected);")
    add("      state_misses[chain]++;")
    add("    end")
    add("  endtask")
    add("")
    add("  task automatic check_state;")
    for index, chain in enumerate(chains):
        flop = -1
        parity = 0
        bits = patterns[index]
        for element in chain:
            if element.kind == "flop":
                flop += 1
            parity ^= element.inverts
            expected = (bits[steps - 1 - flop] if flop >= 0 else bits[steps]) ^ parity
            name = plain_name(element.instance).replace("\\", "\\\\").replace('"', '\\"')
            add(f"    element({index}, {element.position}, {reference(modules, top, element.instance, element.output_pin)}, "
                f"1'b{expected}, \"{name}\");")
    add("  endtask")
    add("")
    add("  // ==============================================================")
    add("  // Shift")
    add("  // ==============================================================")
    add("  // scan_in changes early in the low phase, scan_out is read late in")
    add("  // it, and the clock rises at mid-period.")
    add("  initial begin")
    add("    clock = 1'b0;")
    add(f"    {scan_in} = 'x;")
    add("    failures = 0;")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      flush_misses[chain] = 0;")
    add("      flush_checks[chain] = 0;")
    add("      first_known[chain] = -1;")
    add("      state_misses[chain] = 0;")
    add("    end")
    add("")
    add("    for (int step = 0; step <= STEPS; step++) begin")
    add("      #(PERIOD / 10);")
    add("      for (int chain = 0; chain < CHAINS; chain++)")
    add(f"        {scan_in}[chain] = pattern[chain][step];")
    add("")
    add("      #(PERIOD * 3 / 10);")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add(f"        if (first_known[chain] < 0 && !$isunknown({scan_out}[chain]))")
    add("          first_known[chain] = step;")
    add("        if (step >= CYCLES[chain]) begin")
    add("          flush_checks[chain]++;")
    add(f"          if ({scan_out}[chain] !== (pattern[chain][step - CYCLES[chain]] ^ PARITY[chain])) begin")
    add("            if (flush_misses[chain] < 10)")
    add(f"              $display(\"chain %0d shift %0d: scan_out %b, expected %b\", chain, step, {scan_out}[chain],")
    add("                       pattern[chain][step - CYCLES[chain]] ^ PARITY[chain]);")
    add("            flush_misses[chain]++;")
    add("          end")
    add("        end")
    add("      end")
    add("      if (step == STEPS)")
    add("        break;")
    add("")
    add("      #(PERIOD / 10);")
    add("      clock = 1'b1;")
    add("      #(PERIOD / 2);")
    add("      clock = 1'b0;")
    add("    end")
    add("")
    add("    check_state();")
    add("")
    add("    // Verdict")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      $display(\"chain %0d: %0d shift cycles, %0s, scan_out known from shift %0d, \",")
    add("               chain, CYCLES[chain], PARITY[chain] ? \"inverting\" : \"not inverting\", first_known[chain],")
    add("               \"%0d of %0d flush bits wrong, %0d elements wrong\",")
    add("               flush_misses[chain], flush_checks[chain], state_misses[chain]);")
    add("      if (flush_misses[chain] != 0 || state_misses[chain] != 0 || flush_checks[chain] <= CYCLES[chain])")
    add("        failures++;")
    add("    end")
    add("    if (failures != 0)")
    add("      $fatal(1, \"SCAN SHIFT FAIL: %0d of %0d chains\", failures, CHAINS);")
    add(f"    $display(\"SCAN SHIFT PASS: {top}, %0d chains\", CHAINS);")
    add("    $finish;")
    add("  end")
    add("")
    add("  initial begin")
    add("    #(PERIOD * (STEPS + 10));")
    add("    $fatal(1, \"SCAN SHIFT FAIL: time-out\");")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles, parities, steps


# ==============================================================
# Main
# ==============================================================
def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench of one level.")
    parser.add_argument("--top", required=True, help="level, the netlist's top module")
    parser.add_argument("--netlist", required=True, action="append", help="gate netlist, may repeat")
    parser.add_argument("--source", default=[], action="append", help="other model, may repeat")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--clock", required=True, help="clock pin that carries the shift clock")
    parser.add_argument("--hold", default=[], nargs="*", help="NAME=0|1 inputs held in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--kit-verilog", required=True, help="folder of the kit's cell models")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--clock-to-q", type=float, default=0.02, help="flop and latch output delay in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder of the bench, models and file list")
    args = parser.parse_args()

    try:
        for path in args.source:
            if not os.path.isfile(path):
                raise BenchError(f"no model {path}")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise BenchError(f"no module {args.top} in {', '.join(args.netlist)}")
        ports = modules[args.top].ports
        chains = read_chains(args.chains, modules, args.top)

        held = []
        for setting in args.hold:
            name, _, value = setting.partition("=")
            if ports.get(name, ("", 0))[0] != "input" or value not in ("0", "1"):
                raise BenchError(f"cannot hold {setting}")
            held.append((name, value))
        for name, direction in ((args.clock, "input"), (args.scan_in, "input"), (args.scan_out, "output")):
            if ports.get(name, ("", 0))[0] != direction:
                raise BenchError(f"{args.top} has no {direction} {name}")
        for name in (args.scan_in, args.scan_out):
            if ports[name][1] != len(chains):
                raise BenchError(f"{name} has {ports[name][1]} bits and the chain file {len(chains)} chains")

        os.makedirs(args.out, exist_ok=True)
        cells_path = os.path.join(args.out, "cells.v")
        bench_path = os.path.join(args.out, "scan_shift_tb.sv")
        write_cells(modules, args.source, args.kit_verilog, cells_path, args.clock_to_q)
        cycles, parities, steps = write_bench(bench_path, modules, args.top, args.clock, held, args.scan_in,
                                              args.scan_out, chains, args.period, args.seed)
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write("\n".join(args.netlist + args.source + [cells_path, bench_path]) + "\n")
    except BenchError as error:
        print(f"scan shift bench: {error}", file=sys.stderr)
        return 1

    for index, chain in enumerate(chains):
        latches = sum(1 for element in chain if element.kind == "latch")
        print(f"chain {index}: {args.scan_in}[{index}] to {args.scan_out}[{index}], {cycles[index]} flops, "
              f"{latches} latches, {'inverting' if parities[index] else 'not inverting'}")
    print(f"pattern: {steps + 1} bits a chain, {args.period} ns shift period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
