#!/usr/bin/env bash
# continuous integration: function checks of both levels, the comparisons
# with release 2.0 (both releases in lockstep and the rotator by proof), the
# unit testbenches with their planted faults, the
# partition's flow with its own checks, their planted faults and equivalence, the top's placement
# with its checks, the spare-cell, library record and release comparison
# checks with their planted faults,
# the early constraint checks of both levels, the identity of both levels with
# their records, a metal-only patch of the routed top with its mask and spare
# checks, the top's outline, and the content stamps of the stages; for the
# derivative with 256x48 memories, the function checks of its partition, its
# lockstep with the base at both levels and its unit benches, each with
# planted faults, and its partition's flow with the same checks, equivalence
# and identity, the early checks of both its levels, and its top's placement
# with its checks (the base's pin order among them) and their planted faults,
# the global route gate's among them; the planted faults of the antenna
# margin, the clock-tree record and the hold-buffer trace
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# signoff needs its own time, so the function checks run beside the flow
signoff lock

python3 model/test_pae_model.py > "$out/model.log" 2>&1 || {
  cat "$out/model.log"
  exit 1
}
tail -1 "$out/model.log"

# The layout steps keep their pinned thread count on the first cores; the
# function checks take the cores after them, or share every core of a
# machine too small for both.
cores=$(nproc)
layout_threads=6
if [ "$cores" -gt $((layout_threads + 1)) ]; then
  function_cpus="$layout_threads-$((cores - 1))"
else
  function_cpus="0-$((cores - 1))"
fi
echo "ci: $cores cores, function checks on $function_cpus"

function_checks() {
  taskset -c "$function_cpus" signoff run signoff/chirripo_pae.toml \
    --only lock,design,bench,coverage,mutants --out "$out/chirripo_pae_function"
  taskset -c "$function_cpus" signoff run signoff/pae_quad.toml \
    --only lock,design,bench --out "$out/pae_quad_function"
  make --no-print-directory checks-lockstep checks-lockstep-bad checks-rotator checks-rotator-bad \
    unit unit-bad CPUS="$function_cpus" THREADS=4
  taskset -c "$function_cpus" signoff run signoff/pae_quad_w48.toml \
    --only lock,design,bench --out "$out/pae_quad_w48_function"
  make --no-print-directory w48-lockstep w48-lockstep-bad w48-partition-lockstep w48-partition-lockstep-bad \
    w48-unit w48-unit-bad CPUS="$function_cpus" THREADS=4
}
function_checks > "$out/function.log" 2>&1 &
function_pid=$!

layout_status=0
make pae_quad-place pae_quad-checks pae_quad-checks-faults pae_quad-equivalence pae_quad-early pae_quad-views \
  chirripo_pae-early chirripo_pae-checks chirripo_pae-checks-faults spares-checks-faults \
  library-record library-record-bad pae_quad-identity chirripo_pae-identity \
  chirripo_pae-patch chirripo_pae-patch-checks chirripo_pae-patch-faults \
  checks-utilization checks-utilization-bad content-check content-check-bad \
  w48-pae_quad-place w48-pae_quad-checks w48-pae_quad-checks-faults w48-pae_quad-equivalence w48-pae_quad-early \
  w48-pae_quad-identity w48-chirripo_pae-early w48-chirripo_pae-checks w48-chirripo_pae-checks-faults \
  antenna-margin-fault cts-identity-fault hold-trace-bad > "$out/layout.log" 2>&1 || layout_status=$?

function_status=0
wait "$function_pid" || function_status=$?

grep -E '^(PASS|FAIL|N/A|SIGNOFF|figures)|^ +(fail|note)' "$out/function.log" || true
grep -E '^(PASS|FAIL|N/A|SIGNOFF|figures|CHECK|utilization|wns|tns|masks changed|planted|used:)|^ +fail|Error|error:' "$out/layout.log" || true

if [ "$function_status" -ne 0 ] || [ "$layout_status" -ne 0 ]; then
  tail -30 "$out/layout.log"
  echo "ci: function checks exit $function_status, layout checks exit $layout_status"
  echo "0 passed, 1 failed"
  exit 1
fi
checks=$(grep -cE '^PASS ' "$out/function.log" "$out/layout.log" | awk -F: '{sum += $2} END {print sum}')
echo "ci: every check passed"
echo "$checks passed, 0 failed"
