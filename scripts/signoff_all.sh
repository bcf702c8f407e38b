#!/usr/bin/env bash
# release sign-off: every level from a clean build to GDS, then the sign-off
# command on each level and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
cpus=${CPUS:-0-$((threads - 1))}
out=build/release
mkdir -p "$out"
status=0

make pae_quad-place pae_quad-route pae_quad-views pae_quad-checks \
  chirripo_pae-place chirripo_pae-final > "$out/layout.log" 2>&1 || {
  tail -30 "$out/layout.log"
  echo "signoff: the layout did not build"
  exit 1
}

for level in pae_quad chirripo_pae; do
  taskset -c "$cpus" signoff run "signoff/$level.toml" > "$out/$level.log" 2>&1 || status=1
  tail -1 "$out/$level.log"
done

make THREADS="$threads" CPUS="$cpus" checks > "$out/checks.log" 2>&1 || status=1
grep -E '^(PASS|FAIL|MISS)' "$out/checks.log" || true
tail -1 "$out/checks.log"
exit "$status"
