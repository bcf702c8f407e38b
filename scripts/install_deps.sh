#!/usr/bin/env bash
# packages the checks use beyond the machine's tools
set -euo pipefail
missing=()
for command in make python3 taskset rsync patch git; do
  command -v "$command" > /dev/null || missing+=("$command")
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -qq
  apt-get install -y -qq make python3 util-linux rsync patch git
fi
for command in signoff openroad klayout; do
  command -v "$command" > /dev/null || { echo "missing tool: $command"; exit 1; }
done
