#!/usr/bin/env python3
"""Write a stage's content stamp: the sha256 of each input and setting, rewritten only when it differs."""

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
    parser.add_argument("--list", action="append", default=[], help="a file list (one path a line) whose files count too")
    args = parser.parse_intermixed_args()

    inputs = list(args.inputs)
    for list_file in args.list:
        inputs.append(list_file)
        base = os.path.dirname(list_file)
        with open(list_file, encoding="utf-8") as handle:
            for line in handle:
                entry = line.split("//")[0].split("#")[0].strip()
                if not entry or entry.startswith(("+", "-")):
                    continue
                inputs.append(entry if os.path.exists(entry) else os.path.join(base, entry))

    lines = [f"setting {setting}" for setting in sorted(args.setting)]
    for path in inputs:
        try:
            lines.append(f"{digest(path)}  {path}")
        except OSError as error:
            sys.exit(f"stamp: {error}")
    content = "\n".join(lines) + "\n"

    try:
        with open(args.stamp, encoding="utf-8") as handle:
            if handle.read() == content:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(content)
    os.replace(temporary, args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
