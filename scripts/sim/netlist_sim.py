#!/usr/bin/env python3
"""Netlist simulations of the cluster: reset, scan and power cycle."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIGNOFF = ROOT / "build" / "signoff"
ORFS = ROOT / "build" / "orfs"
SCRIPTS = ROOT / "scripts" / "sim"
BENCHES = ROOT / "tests" / "netlist"

DEFAULTS = {
    "tile_netlist": SIGNOFF / "mxu_tile" / "layout" / "final.v",
    "cluster_netlist": SIGNOFF / "mxu_cluster" / "layout" / "final.v",
    "tile_chains": ORFS / "mxu_tile" / "reports" / "asap7" / "mxu_tile" / "base" / "3_scan_chains.txt",
    "cluster_chains": ORFS / "mxu_cluster" / "reports" / "asap7" / "mxu_cluster" / "base" / "3_scan_chains.txt",
}
# The rail package must come before the bench that sets it.
RAIL = ROOT / "tb" / "mxu_sim_rail_pkg.sv"
SRAM = ROOT / "tb" / "models" / "fakeram_256x128.sv"


def need(*paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        print("FAIL missing " + ", ".join(missing))
        sys.exit(1)


def run(command, log, cwd=ROOT):
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def cell_models(out, two_state=False):
    path = out / ("asap7_cells_two_state.v" if two_state else "asap7_cells.v")
    command = [sys.executable, str(SCRIPTS / "cell_models.py"), str(path)] + (["--two-state"] if two_state else [])
    code, _ = run(command, out / "cells.log")
    if code:
        print(f"FAIL cell models: see {out / 'cells.log'}")
        sys.exit(1)
    return path


def simulate(name, top, sources, out, plusargs=(), includes=()):
    """Compiles and runs one bench; its verdict is its own PASS or FAIL lines."""
    image = out / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
    command += [f"-I{folder}" for folder in (BENCHES, *includes)] + [str(source) for source in sources]
    code, compile_seconds = run(command, out / "compile.log")
    errors = [line for line in (out / "compile.log").read_text().splitlines()
              if "error" in line.lower() or "syntax" in line.lower()]
    if code or errors:
        print(f"FAIL {name}: compilation failed, see {out / 'compile.log'}")
        print("\n".join(errors[:10]))
        return False
    # line buffering shows a long run's progress in its log
    code, run_seconds = run(["stdbuf", "-oL", "vvp", "-n", str(image), *plusargs], out / "sim.log")
    lines = (out / "sim.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    print("\n".join(verdicts[:40]))
    print(f"{name}: compiled in {compile_seconds:.0f} s, simulated in {run_seconds:.0f} s, log {out / 'sim.log'}")
    if code or not verdicts or any(line.startswith("FAIL") for line in verdicts):
        if code or not verdicts:
            print(f"FAIL {name}: the simulation ended without a verdict (exit {code})")
        return False
    return True


def verilate(name, top, sources, out, plusargs=(), includes=(), threads=4):
    """Two-state counterpart of simulate, for netlists too large for Icarus."""
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top, "-Mdir", str(build),
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal"]
    command += [f"-I{folder}" for folder in (BENCHES, *includes)] + [str(source) for source in sources]
    code, compile_seconds = run(command, out / "compile.log")
    binary = build / f"V{top}"
    if code or not binary.is_file():
        errors = [line for line in (out / "compile.log").read_text().splitlines() if line.startswith("%Error")]
        print(f"FAIL {name}: compilation failed, see {out / 'compile.log'}")
        print("\n".join(errors[:10]))
        return False

    # Every flop and latch starts from a random value, as at power-up, so a
    # chain that works only from all zeros fails. The fixed seed makes runs
    # repeatable.
    code, run_seconds = run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+11", *plusargs],
                            out / "sim.log")
    lines = (out / "sim.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    print("\n".join(verdicts[:40]))
    print(f"{name}: compiled in {compile_seconds:.0f} s, simulated in {run_seconds:.0f} s, log {out / 'sim.log'}")
    if code or not verdicts or any(line.startswith("FAIL") for line in verdicts):
        if code or not verdicts:
            print(f"FAIL {name}: the simulation ended without a verdict (exit {code})")
        return False
    return True


def chain_lengths(report, first):
    """Lengths of the chains in a chain report, by chain number."""
    lengths = {}
    for line in pathlib.Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            lengths[int(words[1])] = int(words[-1])
    if not lengths or sorted(lengths) != list(range(first, first + len(lengths))):
        print(f"FAIL no chains {first} and up in {report}")
        sys.exit(1)
    return lengths


def reset(args, out):
    need(args.cluster_netlist, args.tile_netlist, RAIL, SRAM)
    cells = cell_models(out)
    sources = [RAIL, BENCHES / "mxu_reset_tb.sv", SRAM, args.cluster_netlist, args.tile_netlist, cells]
    return simulate("reset", "mxu_reset_tb", sources, out)


def scan(args, out):
    need(args.cluster_netlist, args.tile_netlist, args.tile_chains, args.cluster_chains, RAIL, SRAM)
    tile = chain_lengths(args.tile_chains, 0)
    top = chain_lengths(args.cluster_chains, 8)
    if len(tile) != 4 or len(top) != 2:
        print(f"FAIL expected 4 tile chains and chains 8 and 9, found {sorted(tile)} and {sorted(top)}")
        return False
    probes = out / "probes.svh"
    code, _ = run([sys.executable, str(SCRIPTS / "netlist_probes.py"), str(args.cluster_netlist),
                   str(args.tile_netlist), str(probes)], out / "probes.log")
    if code:
        print((out / "probes.log").read_text())
        return False
    lengths = [tile[chain] for chain in range(4)]
    cluster = [sum(lengths)] * 8 + [top[8], top[9]]
    print(f"chain lengths: tile {lengths}, cluster {cluster}")
    plus = [f"+tile_length{chain}={length}" for chain, length in enumerate(lengths)]
    plus += [f"+cluster_length{chain}={length}" for chain, length in enumerate(cluster)]
    good = True
    if "tile" in args.levels:
        cells = cell_models(out)
        good &= simulate("scan_tile", "mxu_scan_tile_tb", [RAIL, BENCHES / "mxu_scan_tile_tb.sv", SRAM,
                                                           args.tile_netlist, cells], out / "tile", plus)

    # Icarus did not finish the cluster's shift in over an hour, so the
    # cluster runs in Verilator. Two states are enough to shift, and the
    # tile run above keeps the four-state view of the same cells.
    if "cluster" in args.levels:
        cells = cell_models(out, two_state=True)
        good &= verilate("scan_cluster", "mxu_scan_cluster_tb", [RAIL, BENCHES / "mxu_scan_cluster_tb.sv", SRAM,
                                                                 args.cluster_netlist, args.tile_netlist, cells],
                         out / "cluster", plus, [out], args.threads)
    return good


# Cases of the power-cycle bench, each run as its own simulation
POWER_CYCLE_CASES = ("phase4_stream_reload", "phase5_idle", "phase2_held", "held_results", "pending_beat",
                     "register_command", "rail_fault")
MERGE_VALID = re.compile(r"^\s*((?:DFF|SDF)\w*)\s+(\\g_merge\[(\d)\]\.u_result_merge\.word_valid\S*)\s*\(", re.M)
TILE_INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def cycle_probes(args, path):
    """Merge-stage valid flops and the tile inputs, for the power-cycle bench."""
    cluster = pathlib.Path(args.cluster_netlist).read_text()
    merge = {int(column): name for _, name, column in MERGE_VALID.findall(cluster)}
    if sorted(merge) != [0, 1, 2, 3]:
        print(f"FAIL power cycle probes: merge-stage valid flops {sorted(merge)} in {args.cluster_netlist}")
        return False
    tile_text = pathlib.Path(args.tile_netlist).read_text()
    header = tile_text[:tile_text.find(" wire ")]
    inputs = [name for _, _, name in TILE_INPUT.findall(header) if name not in ("clk_core", "rst_n")]
    if "act_valid" not in inputs or "wgt_valid" not in inputs:
        print(f"FAIL power cycle probes: tile inputs {inputs} in {args.tile_netlist}")
        return False
    # a flop output is QN, and an escaped name needs its closing space
    valid = ", ".join(f"dut.{merge[column]} .QN" for column in range(3, -1, -1))
    ports = ",\n    ".join(f"dut.\\g_tile[{tile}].u_tile .{port}" for tile in range(8) for port in inputs)
    path.write_text(f"wire [3:0] probe_merge_valid = ~{{{valid}}};\n"
                    f"wire probe_tile_inputs = |{{\n    {ports}}};\n")
    return True


def power_cycle_case(image, name, out, timeout):
    """Runs one case; it passes only on its own PASS line, with no FAIL line and a clean exit."""
    log = out / f"{name}.log"
    start = time.time()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["stdbuf", "-oL", "vvp", "-n", str(image), f"+case={name}"], cwd=ROOT,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    lines = log.read_text().splitlines()
    failures = [line for line in lines if line.startswith(("FAIL", "VVP ERROR"))]
    passed = any(line.startswith(f"PASS power cycle {name}:") for line in lines)
    if code is None:
        reason = f"no verdict after {timeout} s"
    elif code != 0:
        reason = f"simulator exit {code}"
    elif failures:
        reason = failures[0]
    elif not passed:
        reason = "no verdict"
    else:
        return True, f"PASS power_cycle {name}: {seconds / 60:.1f} min, log {log}"
    return False, f"FAIL power_cycle {name}: {reason} ({seconds / 60:.1f} min, log {log})"


def power_cycle(args, out):
    need(args.cluster_netlist, args.tile_netlist, RAIL, SRAM)
    unknown = [name for name in args.cases if name not in POWER_CYCLE_CASES]
    if unknown:
        print(f"FAIL unknown power-cycle cases {unknown}; cases are {', '.join(POWER_CYCLE_CASES)}")
        return False
    cells = cell_models(out)
    probes = out / "probes.svh"
    code, _ = run([sys.executable, str(SCRIPTS / "netlist_probes.py"), str(args.cluster_netlist),
                   str(args.tile_netlist), str(probes)], out / "probes.log")
    if code:
        print((out / "probes.log").read_text())
        return False
    if not cycle_probes(args, out / "cycle_probes.svh"):
        return False

    image = out / "power_cycle.vvp"
    sources = [RAIL, BENCHES / "mxu_power_cycle_tb.sv", SRAM, args.cluster_netlist, args.tile_netlist, cells]
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "mxu_power_cycle_tb", f"-I{BENCHES}", f"-I{out}"]
    code, compile_seconds = run(command + [str(source) for source in sources], out / "compile.log")
    errors = [line for line in (out / "compile.log").read_text().splitlines()
              if "error" in line.lower() or "syntax" in line.lower()]
    if code or errors:
        print(f"FAIL power_cycle: compilation failed, see {out / 'compile.log'}")
        print("\n".join(errors[:10]))
        return False
    print(f"power_cycle: compiled in {compile_seconds:.0f} s, {len(args.cases)} cases, {args.jobs} at a time")

    good = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(power_cycle_case, image, name, out, args.timeout) for name in args.cases]
        for finished in concurrent.futures.as_completed(runs):
            passed, line = finished.result()
            print(line, flush=True)
            good &= passed
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", choices=["reset", "scan", "power-cycle"])
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=DEFAULTS["tile_netlist"])
    parser.add_argument("--cluster-netlist", type=pathlib.Path, default=DEFAULTS["cluster_netlist"])
    parser.add_argument("--tile-chains", type=pathlib.Path, default=DEFAULTS["tile_chains"])
    parser.add_argument("--cluster-chains", type=pathlib.Path, default=DEFAULTS["cluster_chains"])
    parser.add_argument("--cases", nargs="+", default=list(POWER_CYCLE_CASES), help="power-cycle cases to run")
    parser.add_argument("--jobs", type=int, default=4, help="power-cycle cases simulated at once")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one power-cycle case")
    parser.add_argument("--levels", nargs="+", choices=["tile", "cluster"], default=["tile", "cluster"],
                        help="levels whose chains are shifted (scan)")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs (scan)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "verify")
    args = parser.parse_args()

    out = (args.out / args.run).resolve()
    for folder in (out, out / "tile", out / "cluster"):
        folder.mkdir(parents=True, exist_ok=True)
    good = {"reset": reset, "scan": scan, "power-cycle": power_cycle}[args.run](args, out)
    print(f"{'PASS' if good else 'FAIL'} verify_{args.run.replace('-', '_')}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
