#!/usr/bin/env python3
"""Lists the instance paths of the synchronizers in the RTL, which scan leaves alone."""

import argparse
import re
import sys

from pins import read_settings

MODULE = re.compile(r"^\s*module\s+(\w+)")
END_MODULE = re.compile(r"^\s*endmodule\b")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*(\[[^\]]*\])?\s*\(")
LABEL = re.compile(r"\bbegin\s*:\s*(\w+)")
KEYWORDS = {"module", "if", "else", "for", "case", "assign", "always", "always_ff", "always_comb",
            "function", "task", "return", "begin", "end", "generate", "initial", "assert", "property"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    """Module name -> list of (child module, instance name pattern)."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            lines = strip_comments(handle.read()).splitlines()
        current = None
        labels = []
        for line in lines:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                labels = []
                continue
            if current is None:
                continue
            if END_MODULE.match(line):
                current = None
                continue
            for label in LABEL.findall(line):
                labels.append(label)
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2) + ("*" if match.group(3) else "")
                path_parts = [label + "*" for label in labels] + [name]
                modules[current].append((match.group(1), ".".join(path_parts)))
            # a bare 'end' closes the innermost labelled block
            closing = len(re.findall(r"\bend\b(?!\w)", line))
            for _ in range(min(closing, len(labels))):
                labels.pop()
    return modules


def walk(modules, module, prefix, wanted, found):
    for child, name in modules.get(module, []):
        path = f"{prefix}.{name}" if prefix else name
        if child in wanted:
            found.append(path)
        elif child in modules:
            walk(modules, child, path, wanted, found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="inc", help="the core's module")
    parser.add_argument("--settings", required=True, help="the layout settings, which give the core's instance path")
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", help="a file list, one source a line")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()

    sources = list(args.sources)
    if args.list:
        with open(args.list) as handle:
            for line in handle:
                entry = re.sub(r"//.*|#.*", "", line).strip()
                if entry and not entry.startswith(("+", "-")):
                    sources.append(entry)
    if not sources:
        sys.exit("synchronizers: no sources")
    modules = read_modules(sources)
    if args.top not in modules:
        sys.exit(f"synchronizers: no module {args.top} in the sources")
    found = []
    walk(modules, args.top, read_settings(args.settings)["core_path"], set(args.module), found)
    if not found:
        sys.exit("synchronizers: no instance of " + ", ".join(args.module))
    with open(args.output, "w") as out:
        out.write("\n".join(sorted(found)) + "\n")
    print(f"synchronizers: {len(found)} instances")


if __name__ == "__main__":
    main()
