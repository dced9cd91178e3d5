#!/bin/bash
# CI steps in lanes that run side by side
# Usage: ci.sh SUMMARY_DIR THREADS LANE... where a lane is a comma-separated list of
# step:need entries. A step runs as 'make STEP'. Lines are prefixed with the lane's
# first step, and the summary keeps the order of the lanes and their steps.
set -uo pipefail

summary_dir=$1
threads=$2
shift 2
mkdir -p "$summary_dir"
rm -f "$summary_dir"/lane*.summary

run_lane() {
  local number=$1 entries=$2
  local failed_steps="" entry step need start result
  local summary=$summary_dir/lane$number.summary
  : > "$summary"
  IFS=, read -ra list <<< "$entries"
  for entry in "${list[@]}"; do
    IFS=: read -r step need <<< "$entry"
    start=$(date +%s)
    if [ -n "$need" ] && [[ " $failed_steps " == *" $need "* ]]; then
      result="not run"
    else
      echo "== $step"
      if make --no-print-directory "$step" THREADS="$threads" < /dev/null 2>&1; then
        result=passed
      else
        result=FAILED
      fi
    fi
    [ "$result" = passed ] || failed_steps="$failed_steps $step"
    printf '%-28s %-8s %5d s\n' "$step" "$result" $(( $(date +%s) - start )) >> "$summary"
  done
}

begin=$(date +%s)
number=0
pids=()
for lane in "$@"; do
  number=$((number + 1))
  tag=${lane%%:*}
  ( run_lane "$number" "$lane" 2>&1 | sed -u "s/^/[$tag] /" ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# summary
echo
echo "CI summary, $threads threads a lane, $# lanes side by side, $(( $(date +%s) - begin )) s"
passed=0
failed=0
for ((lane = 1; lane <= number; lane++)); do
  file=$summary_dir/lane$lane.summary
  if [ ! -s "$file" ]; then
    echo "lane $lane left no summary"
    failed=$((failed + 1))
    continue
  fi
  cat "$file"
  passed=$((passed + $(grep -c ' passed ' "$file")))
  failed=$((failed + $(grep -cE ' (FAILED|not run) ' "$file")))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
