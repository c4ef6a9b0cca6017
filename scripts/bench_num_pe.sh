#!/bin/bash
# Runs every bench run of design.json with the top's NUM_PE default changed,
# since the bench itself may not override parameters.
# Usage: scripts/bench_num_pe.sh 16 [build folder]
# BENCH_RTL, BENCH_TB and BENCH_DESIGN name another RTL folder, bench and design JSON (an ECO's
# patched copies, say build/bcfe_eco3/rtl, build/bcfe_eco3/tb/bcfe_tb.sv and eco/bcfe_eco3.json);
# by default the released ones.
set -euo pipefail
num_pe=${1:?NUM_PE}
out=${2:-build/bench-pe$num_pe}
rtl=${BENCH_RTL:-rtl}
tb=${BENCH_TB:-tb/bcfe_tb.sv}
design=${BENCH_DESIGN:-design.json}
[ -f "$rtl/bcfe.sv" ] && [ -f "$tb" ] && [ -f "$design" ] || { echo "missing $rtl/bcfe.sv, $tb or $design"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl"/*.sv "$out/rtl/"
sed -i -E "s/parameter int NUM_PE = [0-9]+/parameter int NUM_PE = $num_pe/" "$out/rtl/bcfe.sv"
grep -q "parameter int NUM_PE = $num_pe" "$out/rtl/bcfe.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN +define+FUNCTIONAL \
  --top-module bcfe_tb -Mdir "$out/obj" --timescale 1ns/1ps \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$out"/rtl/*.sv "$tb" > "$out/build.log" 2>&1 || { grep -i error "$out/build.log" | head -20; exit 1; }

# Each plusargs entry of design.json is one run
failed=0
while IFS= read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vbcfe_tb" $args +period_ns=8.696 > "$log" 2>&1 || true
  last=$(grep -v "^- " "$log" | tail -n 1)
  figure=$(grep -h '^FIGURE' "$log" || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS  $args  $figure"
  else
    echo "FAIL  $args  ($last)"
    failed=1
  fi
done < <(python3 -c 'import json; [print(a) for a in json.load(open("'"$design"'"))["bench"]["plusargs"]]')
exit $failed
