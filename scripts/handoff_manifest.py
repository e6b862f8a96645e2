#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import pathlib
import sys

COLUMNS = ("file", "bytes", "sha256", "source", "source_sha256")

digests = {}


def sha256(path):
    path = pathlib.Path(path)
    key = str(path.resolve())
    if key not in digests:
        digest = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        digests[key] = digest.hexdigest()
    return digests[key]


def record(args):
    if len(args.pairs) % 2:
        sys.exit("handoff_manifest: record takes pairs of a view and its source database")
    lines = []
    for view, source in zip(args.pairs[::2], args.pairs[1::2]):
        path = args.root / view
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        lines.append("\t".join((view, str(path.stat().st_size), sha256(path), source, sha256(source))))
        print(f"handoff_manifest: {view} written from {source}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


def write(args):
    lines = []
    for path in args.records:
        lines += [line for line in path.read_text().splitlines() if line]
    header = [f"# Hudson-DBC hand-off set, top variant {args.variant}"]
    header += [f"# {note}" for note in args.note]
    header.append("# " + "\t".join(COLUMNS))
    args.out.write_text("\n".join(header + sorted(lines)) + "\n")
    print(f"handoff_manifest: wrote {args.out} with {len(lines)} files")


def check(args):
    failures = []

    def fail(rule, message):
        failures.append(rule)
        print(f"FAIL {rule}: {message}")

    # Read the manifest
    entries = {}
    if not args.manifest.is_file():
        fail("manifest", f"{args.manifest} is missing")
    else:
        for number, line in enumerate(args.manifest.read_text().splitlines(), 1):
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or not fields[1].isdigit():
                fail("manifest", f"line {number} is not a manifest entry: '{line}'")
                continue
            entries[fields[0]] = fields

    # Check views and their databases
    for view in args.expect:
        path = args.root / view
        if view not in entries:
            fail("missing", f"{view} is not in the manifest")
            continue
        _, size, digest, source, source_digest = entries[view]
        if not path.is_file():
            fail("missing", f"{view} is missing")
        elif path.stat().st_size == 0:
            fail("empty", f"{view} is empty")
        elif path.stat().st_size != int(size) or sha256(path) != digest:
            fail("changed", f"{view} is not the file the manifest records (sha256 {digest[:16]})")
        if not pathlib.Path(source).is_file():
            fail("source", f"{view} was written from {source}, which is missing")
        elif sha256(source) != source_digest:
            fail("source", f"{view} was written from {source} at sha256 {source_digest[:16]}, "
                           f"and that database is now {sha256(source)[:16]}")
    for view in sorted(set(entries) - set(args.expect)):
        fail("unexpected", f"the manifest lists {view}, which the hand-off set does not hold")

    # Report the set
    width = max(len(view) for view in args.expect)
    print(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  source database")
    for view in args.expect:
        if view in entries:
            _, size, digest, source, _ = entries[view]
            print(f"{view:<{width}}  {int(size):>11,}  {digest}  {source}")
    if failures:
        print(f"handoff: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'} in {args.manifest}")
        sys.exit(1)
    total = sum(int(entries[view][1]) for view in args.expect)
    print(f"handoff: {len(args.expect)} files, {total / 1e6:.1f} MB, each written from its database as recorded")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("record", help="record views and the databases they were written from")
command.add_argument("--root", required=True, type=pathlib.Path)
command.add_argument("--out", required=True, type=pathlib.Path)
command.add_argument("pairs", nargs="+", metavar="VIEW SOURCE")
command.set_defaults(run=record)
command = commands.add_parser("write", help="gather the records into the manifest")
command.add_argument("--out", required=True, type=pathlib.Path)
command.add_argument("--variant", required=True)
command.add_argument("--note", action="append", default=[])
command.add_argument("records", nargs="+", type=pathlib.Path)
command.set_defaults(run=write)
command = commands.add_parser("check", help="check the hand-off set against its manifest")
command.add_argument("--root", required=True, type=pathlib.Path)
command.add_argument("--manifest", required=True, type=pathlib.Path)
command.add_argument("expect", nargs="+")
command.set_defaults(run=check)
args = parser.parse_args()
args.run(args)
