#!/usr/bin/env bash
# Build and run one unit testbench with the simulator:
# run_unit.sh BENCH FOLDER [--parameter NAME=VALUE] [SOURCE | +PLUSARG]...
set -u
cd "$(dirname "$0")/.."

bench=$1
out=$2
shift 2
label=$bench
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --parameter)
      options+=(-G "$2")
      label="$label $2"
      shift 2
      ;;
    *)
      options+=("$1")
      shift
      ;;
  esac
done

# every bench runs in about a second, so one still running after five minutes hangs
seconds=${UNIT_TIMEOUT:-300}
benches=${UNIT_BENCHES_DIR:-tests/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$out/run.log

mkdir -p "$out"
rm -f "$log"
start=$(date +%s%N)
# The RTL is found by module name in rtl/, so that a source given here takes
# the place of the file of the same module.
timeout "$seconds" poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps +define+FUNCTIONAL \
  --top "tb_$bench" -y rtl +libext+.sv \
  tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -f "$benches/$bench/files.f" "${options[@]}" > "$log" 2>&1
status=$?
milliseconds=$((($(date +%s%N) - start) / 1000000))

# A run passes only on exit 0 with the bench's PASS line and no FAIL line.
# The simulator puts its own prefix before a $fatal message.
failure=$(grep -m1 -E '^(FATAL: [^ ]+: )?FAIL' "$log" 2>/dev/null | sed -E 's/^FATAL: [^ ]+: //')
if [ ! -f "$log" ]; then
  verdict="FAIL no log"
elif [ "$status" -eq 124 ]; then
  verdict="FAIL time-out after $seconds s"
elif [ -n "$failure" ]; then
  verdict=$failure
elif [ "$status" -ne 0 ]; then
  verdict="FAIL simulator exit $status: $(grep -m1 -E 'error|FATAL' "$log")"
elif grep -q '^PASS' "$log"; then
  verdict=$(grep -m1 '^PASS' "$log")
else
  verdict="FAIL no PASS line"
fi

printf '%-28s %4d.%03d s  %s\n' "$label" $((milliseconds / 1000)) $((milliseconds % 1000)) "$verdict"
[ "${verdict%% *}" = PASS ]
