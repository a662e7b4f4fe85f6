#!/usr/bin/env bash
# RTL bench at the size parameter P = 16, from a copy of the RTL package.
#
# Usage: scripts/sim/p16_bench.sh [OUT_DIR] [TEST ...]
# RTL_DIR takes the RTL from another folder (default rtl). With no test named,
# every test of the bench in designs/mxu_cluster.json runs, two at a time.
# Exits 1 when any run fails or does not finish; each run's log is in OUT_DIR.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/p16_bench}
shift || true
tests=("$@")
rtl_dir=${RTL_DIR:-$root/rtl}
if [ ${#tests[@]} -eq 0 ]; then
  mapfile -t tests < <(python3 -c 'import json, sys
for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if arg.startswith("+test="):
        print(arg[6:])' "$root/designs/mxu_cluster.json")
  if [ ${#tests[@]} -eq 0 ]; then
    echo "FAIL: no bench tests read from designs/mxu_cluster.json"; exit 1
  fi
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl_dir=$(cd "$rtl_dir" && pwd) || { echo "FAIL: no RTL folder $RTL_DIR"; exit 1; }

rtl=(mxu_clock_gate mxu_sram_256x128 mxu_rotate_transpose mxu_strip_buffer mxu_act_operand
  mxu_carry_save_tree mxu_prefix_adder mxu_lane mxu_block_scale mxu_fp32_accumulate mxu_result_buffer
  mxu_tile_ctrl mxu_tile mxu_sync mxu_reset_sync mxu_cdc_handshake mxu_clamp mxu_rail_sequencer
  mxu_core_regs mxu_ahb_regs mxu_act_broadcast mxu_weight_router mxu_result_merge mxu_result_output mxu_cluster)

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL: python3 not found"; exit 1; }

# package copy with P = 16 and nothing else changed
mkdir -p "$out/rtl"
rm -f "$out/rtl/mxu_pkg.sv"
count=$(grep -c '^  localparam int P = 32;$' "$rtl_dir/mxu_pkg.sv")
if [ "$count" != 1 ]; then
  echo "FAIL: 'localparam int P = 32;' found $count times in $rtl_dir/mxu_pkg.sv, expected once"; exit 1
fi
sed 's/^  localparam int P = 32;$/  localparam int P = 16;/' "$rtl_dir/mxu_pkg.sv" >"$out/rtl/mxu_pkg.sv"
changed=$(diff "$rtl_dir/mxu_pkg.sv" "$out/rtl/mxu_pkg.sv" | grep -c '^[<>]')
if [ "$changed" != 2 ] || ! grep -q '^  localparam int P = 16;$' "$out/rtl/mxu_pkg.sv"; then
  echo "FAIL: the package copy differs in $changed lines, expected the line of P alone"; exit 1
fi

files=("$out/rtl/mxu_pkg.sv" "$root/tb/mxu_sim_rail_pkg.sv" "$root/tb/models/fakeram_256x128.sv")
for m in "${rtl[@]}"; do files+=("$rtl_dir/$m.sv"); done
files+=("$root/tb/mxu_cluster_tb.sv")

# kit cells behind the clock gate and clamp wrappers
if ! python3 "$root/scripts/sim/cell_models.py" "$out/cells.sv" --two-state >"$out/cells.log" 2>&1; then
  echo "FAIL: no cell models; see $out/cells.log"; exit 1
fi
files=("$out/cells.sv" "${files[@]}")
echo "compiling the RTL bench at P = 16 from $rtl_dir into $out/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module mxu_cluster_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" -I"$out/rtl" \
    "${files[@]}" >"$out/compile.log" 2>&1; then
  echo "FAIL: verilator stopped; see $out/compile.log"; exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$out/build.log" 2>&1; then
  echo "FAIL: the bench did not build; see $out/build.log"; exit 1
fi

# The case files are read from tests/cases relative to the run folder.
run_test() {
  local test=$1
  local log="$out/run.test=$test.log"
  (cd "$root" && timeout 900 "$out/obj/bench" +test="$test" +period_ns=1.111) >"$log" 2>&1
  echo $? >"$out/run.test=$test.rc"
}

rm -f "$out"/run.test=*.rc "$out"/run.test=*.log
running=0
for test in "${tests[@]}"; do
  run_test "$test" &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# The bench prints BENCH PASS when every check of the test held.
failed=0
for test in "${tests[@]}"; do
  log="$out/run.test=$test.log"
  rc=$(cat "$out/run.test=$test.rc" 2>/dev/null || echo none)
  if [ "$rc" = 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS  $test"
  else
    failed=$((failed + 1))
    echo "FAIL  $test (exit $rc): $(grep -m1 -E 'Error|ERROR|FAIL|Assertion' "$log" | cut -c1-160)"
  fi
done
grep -h -E "^FIGURE|^last beat to last result" "$out/run.test=workload.log" "$out/run.test=stalls.log" 2>/dev/null
awk '/^passes started at cycles/ { printf "workload pass intervals:"; for (n = 5; n < NF; n++) printf " %d", $(n + 1) - $n; print "" }' \
  "$out/run.test=workload.log" 2>/dev/null
echo "P = 16 bench: $((${#tests[@]} - failed)) of ${#tests[@]} tests pass"
[ $failed -eq 0 ]
