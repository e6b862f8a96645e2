#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist: every chain must pass a pattern after its length."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
REPEATERS = ("BUF", "HB", "INV", "CKINV")
CHECKED_BITS = 256
CLOCK_PERIOD_NS = 10


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    print("SCAN SHIFT FAIL", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def split_references(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [item for part in inner.split(",") for item in split_references(part)]
    return [plain(text)]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", body, flags=re.S)
            if not header:
                continue
            module = Module(plain(header.group(1)))
            module.ports = [plain(port) for port in header.group(2).split(",") if port.strip()]
            for statement in body[header.end():].split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
                if declaration:
                    kind, high, low, names = declaration.groups()
                    for name in names.split(","):
                        name = plain(name)
                        if kind != "wire":
                            module.directions[name] = kind
                            module.widths[name] = (int(high), int(low)) if high is not None else None
                    continue
                assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
                if assignment:
                    left = split_references(assignment.group(1))
                    right = split_references(assignment.group(2))
                    module.aliases.extend(zip(left, right))
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if instance:
                    pins = {}
                    for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", instance.group(3)):
                        pins[pin] = split_references(connection)
                    module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))
            modules[module.name] = module
    return modules


class Net:
    """Union of the names that assignments join."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def bus_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}

    def chain(self, module_name, index):
        """Flops and inversions from scan_in[index] to scan_out[index] of a module."""
        key = (module_name, index)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        nets = Net()
        for left, right in module.aliases:
            nets.join(left, right)
        loads = {}
        drivers = {}
        for master, name, pins in module.instances:
            child = self.modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    names = bus_bits(child, pin)
                    if len(names) != len(bits):
                        raise RuntimeError(f"{name}.{pin} has {len(bits)} bits, {master} has {len(names)}")
                    pairs = zip(names, bits)
                else:
                    pairs = [(pin, bit) for bit in bits]
                for pin_bit, net in pairs:
                    if re.match(r"\d+'", net):
                        continue
                    net = nets.find(net)
                    loads.setdefault(net, []).append((master, name, pin_bit, child))
                    drivers.setdefault((name, pin_bit), net)
        end = nets.find(f"scan_out[{index}]")
        net = nets.find(f"scan_in[{index}]")
        flops = 0
        inversions = 0
        seen = set()
        while True:
            found = []
            pending = [(net, 0)]
            while pending:
                current, inverted = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end:
                    found.append(("port", None, inverted))
                for master, name, pin, child in loads.get(current, []):
                    if pin == "SI":
                        found.append(("flop", name, inverted))
                    elif child is not None and pin.startswith("scan_in["):
                        found.append(("block", (master, name, pin), inverted))
                    elif master.startswith(REPEATERS) and pin == "A":
                        step = 1 if "INV" in master else 0
                        pending.append((drivers.get((name, "Y")), inverted + step))
            if len(found) != 1:
                raise RuntimeError(f"{module_name} chain {index}: net {net} after {flops} flops reaches "
                                   f"{len(found)} scan elements {[element for _, element, _ in found[:3]]}")
            kind, element, inverted = found[0]
            inversions += inverted
            if kind == "port":
                break
            if kind == "flop":
                flops += 1
                inversions += 1
                net = drivers.get((element, "QN"))
            else:
                master, name, pin = element
                child_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                child_flops, child_inversions = self.chain(master, child_index)
                flops += child_flops
                inversions += child_inversions
                net = drivers.get((name, f"scan_out[{child_index}]"))
            if net is None:
                raise RuntimeError(f"{module_name} chain {index}: output of {element} is open after {flops} flops")
        self.memo[key] = (flops, inversions)
        return flops, inversions


def write_cell_models(liberty_dir, flavours, path, work):
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in flavours:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavour}_SS_*.lib*")))
            if not found:
                fail(f"no {group} {flavour} Liberty file in {liberty_dir}")
            files.append(found[0])
    script = "".join(f"read_liberty -ignore_miss_func {name}\n" for name in files)
    script += f"write_verilog -noattr {path}\n"
    script_path = os.path.join(work, "cell_models.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", script_path], work, "cell models")


def run(command, work, label):
    log_path = os.path.join(work, label.replace(" ", "_") + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{label} failed, see {log_path}")
    return log_path


def mark_blocks(path, blocks, work):
    """Copy of a block netlist with each block marked for hierarchical Verilator builds."""
    with open(path) as handle:
        text = handle.read()
    for block in blocks:
        text = re.sub(rf"(\bmodule\s+{re.escape(block)}\s*\(.*?\)\s*;)", r"\1\n /*verilator hier_block*/", text,
                      count=1, flags=re.S)
    marked = os.path.join(work, "blocks_" + os.path.basename(path))
    with open(marked, "w") as handle:
        handle.write(text)
    return marked


def write_testbench(path, module, chains, expected, clocks, controls, cycles, seed):
    random.seed(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("  reg clock = 0;")
    lines.append(f"  always #{CLOCK_PERIOD_NS / 2} clock = ~clock;")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.widths.get(port)
        size = abs(width[0] - width[1]) + 1 if width else 1
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            if port in clocks:
                connections.append(f".{port}(clock)")
            elif port in controls:
                connections.append(f".{port}({size}'b{'1' * size})")
            elif port == "scan_in":
                lines.append(f"  reg {range_text}scan_in = 0;")
                connections.append(".scan_in(scan_in)")
            else:
                connections.append(f".{port}({size}'b0)")
        elif direction == "output":
            lines.append(f"  wire {range_text}{port}_w;")
            connections.append(f".{port}({port}_w)")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  integer errors = 0;")
    lines.append("  integer checked = 0;")
    for chain in chains:
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain};")
    lines.append("  initial begin")
    for chain in chains:
        bits = "".join(random.choice("01") for _ in range(cycles))
        lines.append(f"    pattern_{chain} = {cycles}'b{bits};")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clock);")
    for chain in chains:
        length, inversions = expected[chain]
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        checked = checked + 1;")
        lines.append(f"        if (scan_out_w[{chain}] !== (pattern_{chain}[cycle - {length}] ^ 1'b{inversions % 2})) begin")
        lines.append("          errors = errors + 1;")
        lines.append(f"          if (errors < 10) $display(\"scan_shift: chain {chain} cycle %0d out %b expected %b\", "
                     f"cycle, scan_out_w[{chain}], pattern_{chain}[cycle - {length}] ^ 1'b{inversions % 2});")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines.append("      if (cycle % 1000 == 0) $display(\"scan_shift: cycle %0d, %0d bits checked, %0d errors\", "
                 "cycle, checked, errors);")
    lines.append("    end")
    lines.append("    $display(\"scan_shift: %0d bits checked, %0d errors\", checked, errors);")
    lines.append("    if (errors == 0 && checked > 0) $display(\"SIM PASS\"); else $display(\"SIM FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="placed netlist, repeat for blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain indices, e.g. 0-3 or 8,9")
    parser.add_argument("--models", nargs="+", action="extend", default=[], help="own models of cells Liberty leaves out")
    parser.add_argument("--clocks", default="clk_core", help="clock ports, with commas")
    parser.add_argument("--controls", default="scan_en,test_mode", help="ports held at 1 in shift")
    parser.add_argument("--stub", action="append", default=[], help="block to leave empty (its chains are skipped)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus keeps four states; Verilator builds longer and runs far faster")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    chains = []
    for part in args.chains.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))

    # Read the netlists and trace the chains
    started = time.time()
    for path in args.netlist + args.models:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    say(f"reading {', '.join(args.netlist)}")
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    for stub in args.stub:
        if stub in modules:
            fail(f"{stub} is given as a stub but has a netlist")
    tracer = Tracer(modules)
    expected = {}
    for chain in chains:
        try:
            expected[chain] = tracer.chain(args.top, chain)
        except (RuntimeError, KeyError, ValueError) as error:
            fail(f"chain {chain} does not trace: {error}")
        say(f"chain {chain}: {expected[chain][0]} flops, {expected[chain][1]} inversions")
        if expected[chain][0] == 0:
            fail(f"chain {chain} holds no flop")
    cells = sum(len(module.instances) for module in modules.values())
    say(f"{cells} instances in {len(modules)} modules")

    # Build models of the cells from the kit's Liberty, and stubs for blocks without a netlist
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    flavours = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", master)] if match})
    flavours = ["SLVT" if flavour == "SL" else flavour + "VT" for flavour in flavours]
    liberty_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    cell_models = os.path.join(args.work, "cell_models.v")
    say(f"writing cell models of {', '.join(flavours)} from {liberty_dir}")
    write_cell_models(liberty_dir, flavours, cell_models, args.work)
    stub_path = os.path.join(args.work, "stubs.v")
    with open(stub_path, "w") as handle:
        for stub in args.stub:
            pins = next((pins for module in modules.values() for master, _, pins in module.instances
                         if master == stub), None)
            if pins is None:
                fail(f"no instance of {stub}")
            handle.write(f"module {stub} ({', '.join(pins)});\n")
            for pin, bits in pins.items():
                handle.write(f"  input [{max(len(bits), 1) - 1}:0] {pin};\n")
            handle.write("endmodule\n")

    # Shift a random pattern through every chain at once
    longest = max(length for length, _ in expected.values())
    cycles = longest + CHECKED_BITS
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    write_testbench(testbench, modules[args.top], chains, expected, set(args.clocks.split(",")),
                    set(args.controls.split(",")), cycles, args.seed)
    sources = [os.path.abspath(path) for path in args.netlist + args.models] + [cell_models, testbench]
    if args.stub:
        sources.append(stub_path)
    if args.simulator == "icarus":
        say(f"compiling with Icarus, {cycles} shift cycles")
        run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources, args.work, "compile")
        say("simulating")
        log_path = run(["vvp", "-n", "scan_shift.vvp"], args.work, "simulation")
    else:
        # Build each block once as a hierarchical block: inlined sixteen times, the tile's cells take
        # Verilator longer than the whole run.
        blocks = [name for name in modules if name != args.top]
        hierarchy = []
        if blocks:
            sources = [mark_blocks(path, blocks, args.work) if path in args.netlist[1:] else path
                       for path in args.netlist] + [os.path.abspath(path) for path in args.models] \
                + [cell_models, testbench]
            hierarchy = ["--hierarchical"]
        say(f"building with Verilator on {args.jobs} jobs, {cycles} shift cycles")
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", "verilated", "-o", "scan_shift"]
            + hierarchy + [os.path.abspath(path) for path in sources], args.work, "compile")
        say("simulating")
        log_path = run([os.path.join(args.work, "verilated", "scan_shift")], args.work, "simulation")
    with open(log_path) as log:
        output = log.read()
    for line in output.splitlines():
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    say(f"{time.time() - started:.0f} s")
    if "SIM PASS" not in output.splitlines():
        fail(f"the pattern did not come out of every chain after its length, see {log_path}")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
