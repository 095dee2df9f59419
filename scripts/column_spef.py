#!/usr/bin/env python3
"""Parasitics of one copy of the block in the column, for reading at the top without -path."""

import argparse
import sys
from pathlib import Path


def nets_of_ports(source):
    """Net index -> port, for the nets whose *CONN lists a port node. Repair can leave a port on a net that keeps
    the name of an inner net, such as a scan output behind a buffer that repair added."""
    found = {}
    net = None
    with open(source) as reader:
        for line in reader:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*P ") and net is not None:
                found[net] = line.split()[1]
            elif line.startswith("*END"):
                net = None
    return found


def rewrite(source, target, instance, prefix):
    port_of_net = nets_of_ports(source)
    ports = set()
    port_nets = 0
    section = None
    with open(source) as reader, open(target, "w") as writer:
        lines = iter(reader)
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                writer.write(line)
                break
            writer.write(line)
        else:
            sys.exit(f"column_spef: {source} has no *NAME_MAP")

        # The map comes before the ports, so its port nets are told apart by their plain names, which the
        # ports section then confirms.
        mapped = []
        for line in lines:
            if line.startswith("*PORTS"):
                section = "ports"
                break
            mapped.append(line)
        else:
            sys.exit(f"column_spef: {source} has no *PORTS")
        port_lines = []
        for line in lines:
            if line.startswith("*D_NET") or line.startswith("*POWER") or line.startswith("*GROUND"):
                first_net = line
                break
            port_lines.append(line)
        else:
            sys.exit(f"column_spef: {source} has no *D_NET")
        for line in port_lines:
            fields = line.split()
            if len(fields) == 2:
                ports.add(fields[0])
        if not ports:
            sys.exit(f"column_spef: {source} lists no port")

        for line in mapped:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith("*"):
                name = fields[1].rstrip("\n")
                if name in ports:
                    writer.write(f"{fields[0]} {prefix}{name}\n")
                    port_nets += 1
                elif port_of_net.get(fields[0]) in ports:
                    writer.write(f"{fields[0]} {prefix}{port_of_net[fields[0]]}\n")
                    port_nets += 1
                else:
                    writer.write(f"{fields[0]} {instance}/{name}\n")
            else:
                writer.write(line)
        writer.write("*PORTS\n")
        for line in port_lines:
            fields = line.split()
            if len(fields) == 2:
                writer.write(f"{prefix}{fields[0]} {fields[1]}\n")
            else:
                writer.write(line)

        # Port nodes are named by the port in the connections, capacitances and resistors.
        line = first_net
        while line is not None:
            if not line.startswith("*") or line.startswith("*P "):
                fields = line.split()
                if any(field in ports for field in fields):
                    line = " ".join(prefix + field if field in ports else field for field in fields) + "\n"
            writer.write(line)
            line = next(lines, None)
    if port_nets != len(ports):
        sys.exit(f"column_spef: {len(ports)} ports but {port_nets} port nets in the map of {source}")
    return len(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="parasitics of the block")
    parser.add_argument("--top", default="inc", help="the block's module, which names the copies")
    parser.add_argument("--copy", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    instance = f"u_{args.top}_{args.copy}"
    count = rewrite(args.spef, args.output, instance, f"copy{args.copy}_")
    print(f"column_spef: {instance}, {count} port nets joined to the top's ports, written to {args.output}")


if __name__ == "__main__":
    main()
