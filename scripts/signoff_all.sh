#!/usr/bin/env bash
# release sign-off: both levels of the base and of the derivative with
# 256x48 memories from a clean build to GDS through the ECO stage, each
# level's identity with its record and the metal-only patch machinery on
# each top, the route gate, the antenna margin, the clock-tree record and the
# read chain's hold-buffer trace of all levels with their planted faults, then
# the sign-off command on each level with the release bars at both rates, the
# project's own checks of both blocks, the power breakdowns and the library
# record. The kit's whole DRC deck runs after this, as make drc-extra.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
cores=$(nproc)
cpus=${CPUS:-0-$(( (threads < cores ? threads : cores) - 1 ))}
flags=${SIGNOFF_FLAGS:---release}
out=build/release
mkdir -p "$out"
status=0

make pae_quad-place pae_quad-route pae_quad-views pae_quad-checks build/pae_quad/pae_quad_clock_slow.txt \
  pae_quad-identity chirripo_pae-place chirripo_pae-final chirripo_pae-identity chirripo_pae-checks \
  chirripo_pae-patch chirripo_pae-patch-checks chirripo_pae-patch-faults \
  w48-pae_quad-place w48-pae_quad-route w48-pae_quad-views w48-pae_quad-checks w48-pae_quad-identity \
  w48-chirripo_pae-place w48-chirripo_pae-final w48-chirripo_pae-identity w48-chirripo_pae-checks \
  w48-chirripo_pae-patch w48-chirripo_pae-patch-checks w48-chirripo_pae-patch-faults \
  > "$out/layout.log" 2>&1 || {
  tail -30 "$out/layout.log"
  echo "signoff: the layout did not build"
  exit 1
}
grep -E '^(eco|patch:|south|same|masks changed|used|PASS|FAIL|planted)' "$out/layout.log"

make route-gates antenna-margin antenna-margin-fault cts-identity cts-identity-fault hold-trace hold-trace-bad \
  > "$out/gates.log" 2>&1 || status=1
grep -E '^(pae_quad|chirripo_pae|w48|antenna|changed|hold_trace|PASS|FAIL|planted)' "$out/gates.log"

# the 128 MHz grade, then the same layouts at the specification's 115.2 MHz,
# for the base and then the derivative
make grade-115-designs w48-grade-115-designs > "$out/grade_115.log" 2>&1 || status=1
for config in pae_quad chirripo_pae pae_quad_115 chirripo_pae_115 \
  pae_quad_w48 chirripo_pae_w48 pae_quad_w48_115 chirripo_pae_w48_115; do
  # shellcheck disable=SC2086
  taskset -c "$cpus" signoff run "signoff/$config.toml" $flags > "$out/$config.log" 2>&1 || status=1
  tail -1 "$out/$config.log"
done

make THREADS="$threads" CPUS="$cpus" checks checks-speed-bad clock-reports cell-counts library-record-signoff \
  power-breakdown power-breakdown-bad > "$out/checks.log" 2>&1 || status=1
grep -E '^(PASS|FAIL|MISS)' "$out/checks.log" || true
tail -1 "$out/checks.log"

# the same checks of the derivative, on its sign-off runs, and the planted
# faults of its top's own checks
make THREADS="$threads" CPUS="$cpus" w48-checks w48-checks-bad w48-clock-reports w48-cell-counts \
  w48-power-breakdown w48-power-breakdown-bad w48-chirripo_pae-checks-faults > "$out/w48_checks.log" 2>&1 || status=1
grep -E '^(PASS|FAIL|MISS|planted)' "$out/w48_checks.log" || true
tail -1 "$out/w48_checks.log"

exit "$status"
