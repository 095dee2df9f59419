#!/usr/bin/env python3
"""Lists the instance paths of the synchronizers in the RTL, which scan leaves alone."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from gating_check import STUB_MODULES, STUBS  # noqa: E402

TOKEN = re.compile(r"[A-Za-z_][\w$]*|\S")
KEYWORDS = {"module", "if", "else", "for", "case", "assign", "always", "always_ff", "always_comb", "always_latch",
            "function", "task", "return", "begin", "end", "generate", "initial", "assert", "property", "logic",
            "wire", "reg", "bit", "int", "integer", "genvar", "localparam", "parameter", "input", "output", "inout",
            "typedef", "automatic", "static", "void", "signed", "unsigned"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def skip_group(tokens, at, opening, closing):
    """Index just past the group that opens at tokens[at]."""
    depth = 0
    for index in range(at, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    return len(tokens)


def instance_at(tokens, at):
    """(module, name, is_array) when an instance starts at tokens[at], whatever the lines and parameters."""
    child = tokens[at]
    if child in KEYWORDS or not re.match(r"[A-Za-z_]", child):
        return None
    index = at + 1
    if index < len(tokens) and tokens[index] == "#":
        if index + 1 >= len(tokens) or tokens[index + 1] != "(":
            return None
        index = skip_group(tokens, index + 1, "(", ")")
    if index >= len(tokens) or not re.match(r"[A-Za-z_]", tokens[index]) or tokens[index] in KEYWORDS:
        return None
    name = tokens[index]
    index += 1
    is_array = index < len(tokens) and tokens[index] == "["
    if is_array:
        index = skip_group(tokens, index, "[", "]")
    if index < len(tokens) and tokens[index] == "(":
        return child, name, is_array
    return None


def read_modules(paths):
    """Module name -> list of (child module, instance name pattern)."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        current = None
        blocks = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "module" and index + 1 < len(tokens):
                current = tokens[index + 1]
                modules[current] = []
                blocks = []
                index += 2
                continue
            if token == "endmodule":
                current = None
            elif current is not None and token == "begin":
                labelled = index + 2 < len(tokens) and tokens[index + 1] == ":"
                blocks.append(tokens[index + 2] if labelled else None)
                index += 3 if labelled else 1
                continue
            elif current is not None and token == "end":
                if blocks:
                    blocks.pop()
                index += 3 if index + 2 < len(tokens) and tokens[index + 1] == ":" else 1
                continue
            elif current is not None:
                found = instance_at(tokens, index)
                if found:
                    child, name, is_array = found
                    parts = [label + "*" for label in blocks if label] + [name + ("*" if is_array else "")]
                    modules[current].append((child, ".".join(parts)))
            index += 1
    return modules


def walk(modules, module, prefix, wanted, found):
    for child, name in modules.get(module, []):
        path = f"{prefix}.{name}" if prefix else name
        if child in wanted:
            found.append((child, path))
        elif child in modules:
            walk(modules, child, path, wanted, found)


def elaborate(top, sources, wanted):
    """(module, instance path) of every wanted instance in the elaborated design, kit cells as black boxes."""
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        (work / "stubs.sv").write_text(STUBS)
        blackboxes = " ".join(f"--blackboxed-module {name}" for name in STUB_MODULES)
        files = " ".join(str(Path(source).resolve()) for source in sources)
        (work / "elaborate.ys").write_text(
            f"read_slang --keep-hierarchy --top {top} {blackboxes} {files} {work / 'stubs.sv'}\n"
            f"hierarchy -top {top}\nwrite_json {work / 'design.json'}\n")
        result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(work / "elaborate.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode != 0 or not (work / "design.json").exists():
            log = (work / "elaborate.log").read_text() if (work / "elaborate.log").exists() else ""
            sys.exit("synchronizers: the RTL could not be elaborated\n" + "\n".join(log.splitlines()[-5:]))
        design = json.loads((work / "design.json").read_text())["modules"]

    # Each elaborated instance is a module of its own, named after its module and its path from the top
    instances = []
    for name in design:
        module, _, path = name.partition("$")
        if module in wanted and path.startswith(top + "."):
            instances.append((module, path[len(top) + 1:]))
    return sorted(instances, key=lambda entry: entry[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the level's top module")
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--output", required=True, help="the instance paths that the RTL reader finds")
    parser.add_argument("--elaborated", help="also write the elaborated instance paths here")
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
    wanted = set(args.module)
    modules = read_modules(sources)
    if args.top not in modules:
        sys.exit(f"synchronizers: no module {args.top} in the sources")
    found = []
    walk(modules, args.top, "", wanted, found)

    # The reader must find every instance that elaboration makes, one pattern for each
    elaborated = elaborate(args.top, sources, wanted)
    failures = []
    for module in sorted(wanted):
        read = [path for child, path in found if child == module]
        made = [path for child, path in elaborated if child == module]
        if not made:
            failures.append(f"the elaborated design has no {module}")
        unmatched = [path for path in made if not any(fnmatch.fnmatchcase(path, pattern) for pattern in read)]
        if unmatched:
            failures.append(f"{len(unmatched)} of {len(made)} elaborated {module} instances are not read from the "
                            f"RTL ({', '.join(unmatched[:3])})")
        phantom = [pattern for pattern in read if not any(fnmatch.fnmatchcase(path, pattern) for path in made)]
        if phantom:
            failures.append(f"{len(phantom)} {module} instances read from the RTL are not elaborated "
                            f"({', '.join(phantom[:3])})")
    if failures:
        sys.exit("synchronizers: FAIL " + "; ".join(failures))

    with open(args.output, "w") as out:
        out.write("\n".join(sorted(path for _, path in found)) + "\n")
    if args.elaborated:
        with open(args.elaborated, "w") as out:
            out.write("\n".join(path for _, path in elaborated) + "\n")
    print(f"synchronizers: {len(found)} instances, as elaborated")


if __name__ == "__main__":
    main()
