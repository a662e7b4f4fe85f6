#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells for Icarus, written under build/."""

import argparse
import os
import pathlib
import re
import sys

FLAVOURS = ("L", "SL")

# Each kit file repeats the UDPs that its cells use, and Icarus takes a
# primitive only once.
BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)

# Zero-delay gates let a flop behind a clock gate or a tree buffer see data
# launched on the same edge, so every flop and latch output gets 10 ps.
FLOP_OUTPUT = re.compile(r"\bbuf\s*\((QN?),")


def ports(body):
    """Port names and directions of a cell, in declaration order."""
    found = {}
    for direction, names in re.findall(r"\b(input|output)\b\s+(?:reg\s+)?([^;]+);", body):
        for name in names.split(","):
            found[name.strip()] = direction
    return found


def alias(name, port_list, directions, flavour):
    other = name[:-1] + flavour
    lines = [f"module {other} ({', '.join(port_list)});"]
    for port in port_list:
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in port_list)
    lines.append(f"  {name} u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    args = parser.parse_args()
    folder = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"missing cell models in {folder}")

    seen = set()
    kept = ["`timescale 1ns/10ps"]
    aliases = []
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if name in seen:
                continue
            seen.add(name)
            block = match.group(0)
            if kind == "module" and re.match(r"(DFF|SDF|DHL|DLL)", name):
                block = FLOP_OUTPUT.sub(r"buf #(0.01) (\1,", block)
            kept.append(("`celldefine\n" + block + "\n`endcelldefine") if kind == "module" else block)
            if kind == "module" and name.endswith("_ASAP7_75t_R"):
                header = re.match(r"module\s+\w+\s*\(([^)]*)\)\s*;", block)
                port_list = [port.strip() for port in header.group(1).split(",")]
                directions = ports(block)
                for flavour in FLAVOURS:
                    aliases.append(alias(name, port_list, directions, flavour))

    path = pathlib.Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n\n".join(kept + aliases) + "\n")
    print(f"cells: {len(seen)} models and {len(aliases)} aliases in {path}")


if __name__ == "__main__":
    main()
