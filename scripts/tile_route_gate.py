#!/usr/bin/env python3
"""Tile routing gates"""

import argparse
import json
import re
import sys


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"tile_route_gate: cannot read {path}: {error}")


def global_gate(args):
    """Judge global routing: no overflow, setup nearly met and hold met."""
    metrics = json.loads(read_text(args.metrics))
    log = read_text(args.log)

    # Take the last congestion table's total line, after every repair
    totals = re.findall(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", log, re.M)
    if not totals:
        raise SystemExit(f"tile_route_gate: no congestion report in {args.log}")
    overflow = int(totals[-1][5])
    usage = float(totals[-1][2])

    figures = {}
    for name, key in (("setup_ws_ps", "globalroute__timing__setup__ws"),
                      ("setup_tns_ps", "globalroute__timing__setup__tns"),
                      ("hold_ws_ps", "globalroute__timing__hold__ws"),
                      ("hold_tns_ps", "globalroute__timing__hold__tns"),
                      ("utilization", "globalroute__design__instance__utilization"),
                      ("cells", "globalroute__design__instance__count__stdcell")):
        if key not in metrics:
            raise SystemExit(f"tile_route_gate: {key} missing from {args.metrics}")
        figures[name] = float(metrics[key])

    # Timing after the hold patch, which comes after the flow's own metrics
    for line in read_text(args.timing).splitlines():
        name, value = line.split()
        if name in figures:
            figures[name] = float(value)
        elif name == "hold_patch_buffers":
            figures[name] = int(value)

    failures = []
    if overflow:
        failures.append(f"FAIL overflow: {overflow} global-route overflow")
    if figures["setup_ws_ps"] < args.min_setup_ps:
        failures.append(f"FAIL setup: worst slack {figures['setup_ws_ps']:.1f} ps, gate {args.min_setup_ps:.1f} ps")
    if figures["hold_ws_ps"] < args.min_hold_ps:
        failures.append(f"FAIL hold: worst slack {figures['hold_ws_ps']:.1f} ps, gate {args.min_hold_ps:.1f} ps")

    lines = [f"overflow {overflow}", f"routing_usage_pct {usage:.2f}"]
    lines += [f"{name} {value:g}" for name, value in figures.items()]
    return lines, failures


def detailed_gate(args):
    """Judge detailed routing: no marker left in the router's last report."""
    report = read_text(args.drc)
    log = read_text(args.log)
    markers = len(re.findall(r"^violation type:", report, re.M))
    counts = re.findall(r"Number of violations = (\d+)", log)
    if not counts:
        raise SystemExit(f"tile_route_gate: no violation count in {args.log}")
    kinds = {}
    for kind in re.findall(r"^violation type: (.*)$", report, re.M):
        kinds[kind.strip()] = kinds.get(kind.strip(), 0) + 1

    failures = []
    if markers:
        failures.append(f"FAIL router: {markers} markers left")
    lines = [f"router_violations {markers}", f"router_last_iteration_violations {counts[-1]}"]
    lines += [f"router_violations_{kind.replace(' ', '_')} {count}" for kind, count in sorted(kinds.items())]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    stages = parser.add_subparsers(dest="stage", required=True)
    grt = stages.add_parser("global")
    grt.add_argument("--metrics", required=True)
    grt.add_argument("--timing", required=True)
    grt.add_argument("--log", required=True)
    grt.add_argument("--report", required=True)
    grt.add_argument("--min-setup-ps", type=float, default=-15.0)
    grt.add_argument("--min-hold-ps", type=float, default=0.0)
    drt = stages.add_parser("detailed")
    drt.add_argument("--drc", required=True)
    drt.add_argument("--log", required=True)
    drt.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"tile_route_gate: judging {args.stage} routing")
    lines, failures = global_gate(args) if args.stage == "global" else detailed_gate(args)
    lines += failures
    lines.append(f"result {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
