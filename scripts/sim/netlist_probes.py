#!/usr/bin/env python3
"""Probes into the cluster netlist for the netlist benches: clamps, top flops, tile ports."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CLAMP = re.compile(r"u_tile_clamp\b.*\bu_clamp\b")
TILE = re.compile(r"g_tile\[(\d)\]\.u_tile$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def reference(name, pin):
    # an escaped name needs its closing space
    return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"


def concat(items):
    return "{\n    " + ",\n    ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster_netlist")
    parser.add_argument("tile_netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    cluster = pathlib.Path(args.cluster_netlist).read_text()
    tile_text = pathlib.Path(args.tile_netlist).read_text()
    header = tile_text[:tile_text.find(" wire ")]
    outputs = [name for direction, _, _, name in PORT.findall(header) if direction == "output"]

    clamps, controls, flops, tiles = [], [], [], {}
    for master, name in INSTANCE.findall(cluster):
        plain = name.lstrip("\\")
        if master.startswith("AND2") and CLAMP.search(plain):
            clamps.append(name)
            # credit, res_valid and res_full of a tile
            if re.search(r"g_bit\[(0|1|263)\]", plain):
                controls.append(name)
        elif re.match(r"(DFF|SDF)", master):
            flops.append(name)
        elif master == "mxu_tile" and TILE.search(plain):
            tiles[int(TILE.search(plain).group(1))] = name
    if len(tiles) != 8 or not clamps or not flops or not outputs:
        sys.exit(f"netlist probes: {len(tiles)} tiles, {len(clamps)} clamps, {len(flops)} top flops, "
                 f"{len(outputs)} tile outputs found")

    lines = [f"// Probes of {args.cluster_netlist}, written by scripts/sim/netlist_probes.py",
             f"localparam int CLAMPS = {len(clamps)};",
             f"localparam int TOP_FLOPS = {len(flops)};",
             f"wire [CLAMPS-1:0] probe_clamp_out = {concat(reference(name, 'Y') for name in clamps)};",
             f"wire [{len(controls)}-1:0] probe_clamp_control = {concat(reference(name, 'Y') for name in controls)};",
             f"wire [CLAMPS-1:0] probe_clamp_enable = {concat(reference(name, 'B') for name in clamps)};",
             f"wire [TOP_FLOPS-1:0] probe_top_flops = {concat(reference(name, 'QN') for name in flops)};",
             f"wire [7:0] probe_tile_reset_n = {concat(reference(tiles[tile], 'rst_n') for tile in range(7, -1, -1))};",
             f"wire [7:0] probe_tile_clock = {concat(reference(tiles[tile], 'clk_core') for tile in range(7, -1, -1))};",
             "task automatic force_tile_outputs();"]
    lines += [f"  force {reference(tiles[tile], port)} = 'x;" for tile in range(8) for port in outputs]
    lines += ["endtask", "task automatic release_tile_outputs();"]
    lines += [f"  release {reference(tiles[tile], port)};" for tile in range(8) for port in outputs]
    lines += ["endtask"]

    # SRAM arrays, for weight loads that bypass the stream
    banks = {}
    for master, name in INSTANCE.findall(tile_text):
        found = re.search(r"g_bank\[(\d)\]", name)
        if master.startswith("fakeram") and found:
            banks[int(found.group(1))] = name
    if sorted(banks) != [0, 1, 2, 3]:
        sys.exit(f"netlist probes: SRAM banks {sorted(banks)} in the tile netlist")
    lines += ["task automatic backdoor_word(input int tile, input int bank, input int word, input logic [127:0] data);",
              "  case (tile * 4 + bank)"]
    for tile in range(8):
        for bank in range(4):
            path = reference(tiles[tile], reference(banks[bank], "mem")[len("dut."):])
            lines.append(f"    {tile * 4 + bank}: {path}[word] = data;")
    lines += ["  endcase", "endtask"]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"probes: {len(clamps)} clamps, {len(flops)} top flops, {len(outputs)} outputs of each tile")


if __name__ == "__main__":
    main()
