#!/usr/bin/env bash
# Make targets as steps, each with its own log, and a closing count
set -uo pipefail

logs=$1
shift
mkdir -p "$logs"
rm -f "$logs"/*.status
make_command=${MAKE:-make}
names=()
declare -A pids

run_step() {
  local name=$1
  local start=$SECONDS
  $make_command --no-print-directory "$name" > "$logs/$name.log" 2>&1
  local code=$?
  echo "$code $((SECONDS - start))" > "$logs/$name.status"
  return $code
}

# A step written +NAME starts at once in the background, so that it overlaps the long ones
for step in "$@"; do
  if [[ $step == +* ]]; then
    name=${step#+}
    names+=("$name")
    run_step "$name" &
    pids[$name]=$!
  fi
done

for step in "$@"; do
  if [[ $step != +* ]]; then
    names+=("$step")
    run_step "$step"
    read -r code elapsed < "$logs/$step.status"
    echo "step $step: $([[ $code -eq 0 ]] && echo PASS || echo FAIL) (${elapsed} s, log $logs/$step.log)"
  fi
done

for name in "${!pids[@]}"; do
  wait "${pids[$name]}"
  read -r code elapsed < "$logs/$name.status"
  echo "step $name: $([[ $code -eq 0 ]] && echo PASS || echo FAIL) (${elapsed} s, log $logs/$name.log)"
done

passed=0
failed=0
for name in "${names[@]}"; do
  read -r code elapsed < "$logs/$name.status" || code=1
  if [[ $code -eq 0 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name, last lines of $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
