#!/usr/bin/env bash
# Stages judged by content: once every tracked file is dated anew, the targets
# must build with no stage run, and a comment added to one file must rerun
# exactly the stages that read it. A planted rule (--plant) joins every make
# run.
set -uo pipefail
cd "$(dirname "$0")/.."

targets=
change=
readers=
plant=()
while [ $# -gt 0 ]; do
  case $1 in
    --targets) targets=$2; shift 2 ;;
    --change) change=$2; shift 2 ;;
    --readers) readers=$2; shift 2 ;;
    --plant) plant=("--eval=$2"); shift 2 ;;
    *) echo "FAIL content: unknown option $1"; exit 1 ;;
  esac
done
if [ -z "$targets" ] || [ ! -f "$change" ]; then
  echo "FAIL content: no targets, or no file $change to change"
  exit 1
fi

content_dir=build/.content
work=build/content_check
rm -rf "$work"
mkdir -p "$work"
status=0

# stages that a make run with --trace ran or would run, stamps left out
traced_stages() {
  sed -nE "s/^[^ ]*:[0-9]+: update target '([^']*)'.*/\1/p" "$1" \
    | grep -v "^$content_dir/" | sort -u
}

# the logs of CI and of make signoff, and the release comparisons, unit
# benches and the derivative's lockstep runs that CI runs beside the layout,
# may be written meanwhile and are no stage outputs
output_dates() {
  find build/ \( -path "$content_dir" -o -path "$work" -o -path build/ci -o -path build/release \
    -o -path 'build/checks/lockstep*' -o -path 'build/checks/rotator*' \
    -o -path build/unit -o -path build/w48_tests \) -prune \
    -o -type f -printf '%T@ %p\n' | sort -k 2
}

# shellcheck disable=SC2086
make "${plant[@]}" $targets > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "FAIL content: the targets did not build"
  exit 1
}

# every tracked file dated anew
output_dates > "$work/dates_before.txt"
git ls-files -z | xargs -0 touch -c --
echo "content: $(git ls-files | wc -l) tracked files touched"

# shellcheck disable=SC2086
make --trace "${plant[@]}" $targets > "$work/touched.log" 2>&1 || {
  tail -20 "$work/touched.log"
  echo "FAIL content: make failed after the touch"
  exit 1
}
output_dates > "$work/dates_after.txt"
traced_stages "$work/touched.log" > "$work/touched_stages.txt"
stamps=$(grep -c "^[^ ]*:[0-9]*: update target '$content_dir/" "$work/touched.log")
redated=$(diff "$work/dates_before.txt" "$work/dates_after.txt" | sed -n 's/^[<>] [^ ]* //p' | sort -u)
echo "content: stamps checked $stamps, stages run $(wc -l < "$work/touched_stages.txt")," \
  "outputs $(wc -l < "$work/dates_after.txt"), redated $(echo -n "$redated" | grep -c .)"
if [ -s "$work/touched_stages.txt" ]; then
  echo "FAIL content: stages ran after a touch: $(paste -sd ' ' "$work/touched_stages.txt")"
  status=1
fi
if [ -n "$redated" ]; then
  echo "FAIL content: outputs redated after a touch: $(echo "$redated" | head -5 | paste -sd ' ')"
  status=1
fi

# One file's content changed. The dry run judges as a real one does, since
# the stamp recipes run under make -n too. The file and its stamp are put
# back as they were, so that no stage is owed a rerun afterwards.
stamp=$content_dir/$change.sha256
cp -p "$change" "$work/saved_file"
[ -e "$stamp" ] && cp -p "$stamp" "$work/saved_stamp"
restore() {
  cp -p "$work/saved_file" "$change"
  if [ -e "$work/saved_stamp" ]; then cp -p "$work/saved_stamp" "$stamp"; else rm -f "$stamp"; fi
}
trap restore EXIT
echo "# content check" >> "$change"
# shellcheck disable=SC2086
make -n --trace "${plant[@]}" $targets > "$work/changed.log" 2>&1
dry_status=$?
restore
trap - EXIT
if [ "$dry_status" -ne 0 ]; then
  tail -20 "$work/changed.log"
  echo "FAIL content: the dry run after the change failed"
  exit 1
fi

traced_stages "$work/changed.log" > "$work/changed_stages.txt"
printf '%s\n' $readers | grep . | sort -u > "$work/readers.txt"
echo "content: $change changed, stages to rerun: $(paste -sd ' ' "$work/changed_stages.txt")"
if ! cmp -s "$work/changed_stages.txt" "$work/readers.txt"; then
  echo "FAIL content: the readers of $change are given as: $(paste -sd ' ' "$work/readers.txt")"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS content: nothing rebuilt after the touch, and only the readers of $change rerun"
fi
exit "$status"
