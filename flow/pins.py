#!/usr/bin/env python3
"""Pin plan of inc: writes the place_pin commands for the floorplan stage."""

import argparse
import re
import subprocess
import sys

TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


def read_settings(path):
    script = (f'source {{{path}}}\n'
              'foreach name [info vars] { if {![array exists $name]} { puts "$name\\t[string map [list \\n { }] [set $name]]" } }\n')
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip():
        sys.exit(f"pins: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_ports(netlist, top):
    ports = {}
    in_top = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+\\?{top}\b", line):
                in_top = True
                continue
            if not in_top:
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\\$]+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports[name] = [f"{name}[{i}]" for i in range(low, high + 1)]
    if not ports:
        sys.exit(f"pins: no ports of {top} in {netlist}")
    return ports


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + pitch * round((value - offset) / pitch), 3)


def spread(names, low, high, layers, tracks_free):
    """Even spacing from low to high, each pin on a free track of its layer."""
    placed = []
    count = len(names)
    step = (high - low) / max(count - 1, 1)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch = TRACKS[layer]
        position = on_track(low + index * step, layer)
        while position in tracks_free[layer]:
            position = round(position + pitch, 3)
        tracks_free[layer].add(position)
        placed.append((name, layer, position))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="inc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ports = read_ports(args.netlist, args.top)
    margin = float(settings["core_margin"])
    edge = float(settings["pin_edge_margin"])
    die_width = float(settings["die_width"])
    die_height = float(settings["die_height"])
    band_bottom = die_height - margin - float(settings["band_height"])
    side_layers = settings["pin_layers_side"].split()
    south_layers = settings["pin_layers_south"].split()

    def bits(name):
        if name not in ports:
            sys.exit(f"pins: port {name} is missing from the netlist")
        return ports[name]

    # West edge, south to north, in the logic band
    tdata = bits("s_axis_tdata")
    if len(tdata) != 256:
        sys.exit("pins: s_axis_tdata must have 256 bits")
    west_control = bits("s_axis_tvalid") + bits("s_axis_tready") + bits("s_axis_tlast") + bits("s_axis_tuser")
    west = []
    for j in range(64):
        west += [tdata[j], tdata[128 + j]]
    west += west_control
    for j in range(64, 128):
        west += [tdata[j], tdata[128 + j]]
    tracks_used = {layer: set() for layer in TRACKS}
    west_pins = spread(west, margin + edge, band_bottom - edge, side_layers, tracks_used)
    by_name = {name: (layer, y) for name, layer, y in west_pins}

    # East edge mirrors the samples, and takes the pilot places for the rest
    east_control = bits("m_axis_tvalid") + bits("m_axis_tready") + bits("m_axis_tlast") + bits("m_axis_tuser")
    mdata = bits("m_axis_tdata")
    if len(mdata) != 128:
        sys.exit("pins: m_axis_tdata must have 128 bits")
    pilots = sorted(range(128), key=lambda j: (abs(j - 63.5), j))[: len(east_control)]
    east_pins = [(mdata[j], *by_name[tdata[j]]) for j in range(128)]
    east_pins += [(name, *by_name[tdata[128 + j]]) for name, j in zip(east_control, sorted(pilots))]

    # South edge, west to east, with clk at the middle
    scan_in = bits("scan_in")
    scan_out = bits("scan_out")
    ahb_in = bits("hsel") + bits("hwrite") + bits("hready") + bits("htrans") + bits("hsize") + bits("haddr") + bits("hwdata")
    ahb_out = bits("hreadyout") + bits("hresp") + bits("hrdata")
    west_half = []
    for i in range(8):
        west_half += [scan_in[i], scan_out[i]]
    west_half += ahb_in + bits("hclk") + bits("hresetn")
    east_half = bits("rst_n") + bits("scan_en") + bits("test_mode") + ahb_out
    for i in range(8, 16):
        east_half += [scan_in[i], scan_out[i]]
    middle = die_width / 2
    gap = 1.0
    tracks_used = {layer: set() for layer in TRACKS}
    clock_layer = south_layers[0]
    south_pins = [(bits("clk")[0], clock_layer, on_track(middle, clock_layer))]
    tracks_used[clock_layer].add(south_pins[0][2])
    south_pins += spread(west_half, margin + edge, middle - gap, south_layers, tracks_used)
    south_pins += spread(east_half, middle + gap, die_width - margin - edge, south_layers, tracks_used)

    placed = {name for name, _, _ in west_pins + east_pins + south_pins}
    every = {bit for names in ports.values() for bit in names}
    missing = sorted(every - placed)
    if missing:
        sys.exit(f"pins: no place for {', '.join(missing[:10])}")

    with open(args.output, "w") as out:
        out.write("# Written by flow/pins.py\n")
        for name, layer, y in west_pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{0 {y}}} -force_to_die_boundary\n")
        for name, layer, y in east_pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{die_width} {y}}} -force_to_die_boundary\n")
        for name, layer, x in south_pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} 0}} -force_to_die_boundary\n")


if __name__ == "__main__":
    main()
