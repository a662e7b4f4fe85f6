#!/usr/bin/env bash
# RTL bench from a random start: every register of the RTL starts at a
# random value (three seeds) or at all ones, instead of the zeros that the
# sign-off bench starts from. A register that a reset clears only on a clock
# edge, and that acts before that edge, shows here without a netlist.
#
# Usage: scripts/sim/random_start.sh [OUT_DIR] [TEST ...]
# Exits 1 when any run fails or does not finish; each run's log is in OUT_DIR.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/random_start}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload weights stalls core_reset fab_reset power_cycle registers numerics reload rail_fault test_mode
    clamp_edge fab_reset_idle)
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

rtl=(mxu_pkg mxu_clock_gate mxu_sram_256x128 mxu_rotate_transpose mxu_strip_buffer mxu_act_operand
  mxu_carry_save_tree mxu_prefix_adder mxu_lane mxu_block_scale mxu_fp32_accumulate mxu_result_buffer
  mxu_tile_ctrl mxu_tile mxu_sync mxu_reset_sync mxu_cdc_handshake mxu_clamp mxu_rail_sequencer
  mxu_core_regs mxu_ahb_regs mxu_act_broadcast mxu_weight_router mxu_result_merge mxu_result_output mxu_cluster)
files=("$root/rtl/mxu_pkg.sv" "$root/tb/mxu_sim_rail_pkg.sv" "$root/tb/models/fakeram_256x128.sv")
for m in "${rtl[@]:1}"; do files+=("$root/rtl/$m.sv"); done
files+=("$root/tb/mxu_cluster_tb.sv")

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

# kit cells behind the clock gate and clamp wrappers
if ! python3 "$root/scripts/sim/cell_models.py" "$out/cells.sv" --two-state >"$out/cells.log" 2>&1; then
  echo "FAIL: no cell models; see $out/cells.log"; exit 1
fi
files=("$out/cells.sv" "${files[@]}")
echo "compiling the RTL bench into $out/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module mxu_cluster_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" \
    "${files[@]}" >"$out/compile.log" 2>&1; then
  echo "FAIL: verilator stopped; see $out/compile.log"; exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$out/build.log" 2>&1; then
  echo "FAIL: the bench did not build; see $out/build.log"; exit 1
fi

# +verilator+rand+reset+2 with a seed starts each register at random;
# +verilator+rand+reset+1 starts them at all ones.
failed=0
runs=0
for test in "${tests[@]}"; do
  for start in seed1 seed2 seed3 ones; do
    case $start in
      ones) args=(+verilator+rand+reset+1) ;;
      *) args=(+verilator+rand+reset+2 +verilator+seed+${start#seed}) ;;
    esac
    log="$out/run.test=$test.$start.log"
    runs=$((runs + 1))
    timeout 900 "$out/obj/bench" +test="$test" +period_ns=1.111 "${args[@]}" >"$log" 2>&1
    rc=$?
    # The bench prints BENCH PASS when every check of the test held.
    if [ $rc -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
      echo "PASS  $test $start"
    else
      failed=$((failed + 1))
      echo "FAIL  $test $start (exit $rc): $(grep -m1 -E 'Error|FAIL|Assertion' "$log" | cut -c1-160)"
    fi
  done
done
echo "random start: $((runs - failed)) of $runs runs pass"
[ $failed -eq 0 ]
