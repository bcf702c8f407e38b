#!/usr/bin/env bash
# Build the testbench with the simulator and run the named runs (default: all).
set -u
cd "$(dirname "$0")/.."

# the runs that design.json gives the sign-off bench
runs_all=$(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))')
runs="${*:-$runs_all}"
period=${PERIOD_NS:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}
out=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
echo "bench period $period ns"
poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module chirripo_pae_tb --Mdir "$out/obj" -o chirripo_pae_tb \
  -f rtl/files.f \
  tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/pae_tb_math.sv tb/chirripo_pae_tb.sv > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
}

passed=0
failed=0
for run in $runs; do
  log=$out/$run.log
  start=$(date +%s%N)
  "$out/obj/chirripo_pae_tb" +test=$run +period_ns=$period > "$log" 2>&1
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v '^$' | tail -1)
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 5 '^ERROR' "$log"
  fi
  printf '%-13s %-10s %4d.%03d s\n' "$run" "${verdict:-no verdict}" $((milliseconds / 1000)) $((milliseconds % 1000))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
