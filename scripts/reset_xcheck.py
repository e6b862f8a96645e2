#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown once the reset has acted."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

CORE_PERIOD_NS = 0.941175


def say(message):
    print(f"reset_xcheck: {message}", flush=True)


def fail(message):
    print(f"reset_xcheck: FAIL {message}", flush=True)
    print("RESET XCHECK FAIL", flush=True)
    sys.exit(1)


def run(command, work, label):
    log_path = os.path.join(work, label + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                env=dict(os.environ, TMPDIR="/tmp"))
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"{label} failed, see {log_path}")
    return text


def read_ports(json_path, top):
    """Ports of the top module from Yosys's JSON: name, direction and width."""
    with open(json_path) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top} in {json_path}")
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def write_testbench(path, top, ports, args):
    half = CORE_PERIOD_NS / 2
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    lines.append("  reg clock = 0;")
    lines.append("  reg divided_clock = 0;")
    lines.append(f"  always #{half:.6f} clock = ~clock;")
    lines.append("  always @(posedge clock) divided_clock <= ~divided_clock;")
    lines.append("  reg reset_n = 0;")
    connections = []
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name in args.clock:
            connections.append(f".{name}(clock)")
        elif name in args.divided_clock:
            connections.append(f".{name}(divided_clock)")
        elif name in args.reset:
            connections.append(f".{name}(reset_n)")
        elif name in holds:
            connections.append(f".{name}({holds[name]})")
        else:
            connections.append(f".{name}({width}'b0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  integer unknown = 0;")
    lines.append("  integer samples = 0;")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {args.reset_cycles + args.cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clock);")
    lines.append(f"      if (cycle == {args.reset_cycles}) reset_n = 1;")
    lines.append(f"      if (cycle >= {args.reset_cycles - 1}) begin")
    for signal in args.watch:
        lines.append("        samples = samples + 1;")
        lines.append(f"        if ((^({signal})) === 1'bx) begin")
        lines.append("          unknown = unknown + 1;")
        lines.append(f"          if (unknown <= 10) $display(\"reset_xcheck: cycle %0d: {signal} is %b\", "
                     f"cycle - {args.reset_cycles}, {signal});")
        lines.append("        end")
    lines.append("      end")
    lines.append(f"      if ((cycle - {args.reset_cycles}) % 1000 == 0) $display(\"reset_xcheck: cycle %0d, %0d unknown of %0d samples\", "
                 f"cycle - {args.reset_cycles}, unknown, samples);")
    lines.append("    end")
    lines.append("    $display(\"reset_xcheck: %0d unknown of %0d samples\", unknown, samples);")
    lines.append("    if (unknown == 0 && samples > 0) $display(\"SIM PASS\"); else $display(\"SIM FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL files, package first")
    parser.add_argument("--models", nargs="*", default=[], help="own models of cells and macros")
    parser.add_argument("--replace", action="append", default=[], help="OLD=NEW, swap an RTL file")
    parser.add_argument("--elaborate", action="store_true",
                        help="elaborate with Yosys first, for RTL that Icarus cannot parse")
    parser.add_argument("--clock", nargs="+", default=["clk_core"])
    parser.add_argument("--divided-clock", nargs="*", default=[], help="clocks at half the core clock")
    parser.add_argument("--reset", nargs="+", required=True, help="active-low resets")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for inputs not held at 0")
    parser.add_argument("--watch", nargs="+", required=True, help="control outputs, bit selects allowed")
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=500, help="core cycles after the reset")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Swap in replacement files
    files = [os.path.abspath(path) for path in args.files]
    for item in args.replace:
        old, new = (os.path.abspath(path) for path in item.split("=", 1))
        if old not in files:
            fail(f"{old} is not among the RTL files")
        files[files.index(old)] = new
        say(f"{os.path.relpath(new)} replaces {os.path.relpath(old)}")
    models = [os.path.abspath(path) for path in args.models]
    for path in files + models:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Elaborate with Yosys for the port list, and for the simulation where Icarus cannot read the RTL.
    # Every register stays uninitialised.
    say(f"elaborating {len(files)} files with Yosys")
    elaborated = os.path.join(work, "elaborated.v")
    script = f"read_verilog -lib {' '.join(models)}\n" if models else ""
    script += f"read_slang {' '.join(files)} --top {args.top}\n"
    script += f"hierarchy -top {args.top}\nproc\nbwmuxmap\nopt_clean\nwrite_json ports.json\n"
    if args.elaborate:
        script += f"write_verilog -noattr {elaborated}\n"
    with open(os.path.join(work, "elaborate.ys"), "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", "elaborate.ys"], work, "elaborate")
    ports = read_ports(os.path.join(work, "ports.json"), args.top)
    sources = [elaborated] if args.elaborate else files
    outputs = {name for name, direction, _ in ports if direction == "output"}
    for signal in args.watch:
        if re.sub(r"\[.*$", "", signal) not in outputs:
            fail(f"{signal} is not an output of {args.top}")

    # Hold every other input at 0, reset, then watch the control outputs
    testbench = os.path.join(work, "reset_xcheck_tb.v")
    write_testbench(testbench, args.top, ports, args)
    say(f"compiling {args.top} with Icarus")
    run(["iverilog", "-g2012", "-o", "reset_xcheck.vvp", "-s", "reset_xcheck_tb"] + sources + models + [testbench],
        work, "compile")
    say(f"simulating {args.reset_cycles} reset cycles and {args.cycles} cycles after, watching "
        f"{', '.join(args.watch)}")
    output = run(["vvp", "-n", "reset_xcheck.vvp"], work, "simulation")
    for line in output.splitlines():
        if line.startswith("reset_xcheck:"):
            print(line, flush=True)
    say(f"{time.time() - started:.0f} s")
    if "SIM PASS" not in output.splitlines():
        fail("a control output is unknown after the reset")
    print("RESET XCHECK PASS")


if __name__ == "__main__":
    main()
