#!/usr/bin/env python3
"""RTL files of a module and of everything it uses, packages first."""

import argparse
import re
import sys
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="top module name")
    parser.add_argument("--rtl", default="rtl", help="folder with one file per module or package")
    args = parser.parse_args()

    folder = Path(args.rtl)
    known = {path.stem: path for path in folder.glob("*.sv")}
    if args.top not in known:
        sys.exit(f"rtl_closure: {folder}/{args.top}.sv not found")

    # Walk the uses from the top
    found = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.append(name)
        words = set(re.findall(r"\b[A-Za-z_]\w*\b", strip_comments(known[name].read_text())))
        pending.extend(sorted(word for word in words if word in known and word not in found))

    # List packages ahead of modules
    packages = []
    modules = []
    for name in sorted(found):
        text = strip_comments(known[name].read_text())
        if re.search(r"^\s*package\b", text, flags=re.M):
            packages.append(known[name])
        else:
            modules.append(known[name])
    print(" ".join(str(path) for path in packages + modules))


if __name__ == "__main__":
    main()
