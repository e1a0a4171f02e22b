#!/usr/bin/env bash
# usage: model/run.sh [BUILD_DIR] [MODEL...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/model}
shift || true
models=${*:-messages pipeline walk_responses walk_responses_released}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
cflags="-std=gnu11 -O2 -mcx16"

# each variant turns one design rule off and must hit the named property
variants_messages=(
  "ACK_WAITS_FOR_STALE|walk read a table page released by an acknowledge"
  "DRAIN_AFTER_STALE|no response in scope read before an acknowledged command is still queued"
  "LOWEST_WAY_SELECT|response carries a translation the page table never held"
  "NO_JOIN_AFTER_FAULT|request accepted after its PTE was made valid joined a walk that had ended in a fault"
  "STALE_CHECK_AT_GRANT|no entry in scope read before an acknowledged command"
)
variants_pipeline=(
  "LOWEST_WAY_SELECT|response carries a value no page table entry held"
  "WINDOW_FROM_ACCEPT|no (entry|response) in scope read before an acknowledged command"
  "WALKER_WRITE_IN_MERGE_CYCLE|two walkers for one page"
  "STALE_CHECK_AT_GRANT|no entry in scope read before an acknowledged command"
  "ACK_WAITS_FOR_DRAIN|no response in scope read before an acknowledged command is still queued"
)
variants_walk_responses=(
  "PARK_REGISTERS|deadlock"
  "IN_FLIGHT_MASK|a park never receives a response while full"
  "PARKS_IN_FREE_PHASE|no acknowledge while a stale response is before its queue output"
  "ROUND_ROBIN_WALKERS|with the held port stopped, every walk response of the other ports reaches its queue"
  "MARK_RESPONSE_REGISTERS|no acknowledge while a stale response is before its queue output"
  "LAST_SLOT_TO_WALK_RESPONSE|no response queue overflows"
)

# the released design's walk response path, made from the same source: no parks and no
# in-flight mask, port 0 never stops for good, and a search ends at its first idle cycle
derived_walk_responses_released=(
  "walk_responses"
  "PARK_REGISTERS : false"
  "IN_FLIGHT_MASK : false"
  "HELD_PORT_STOPS : false"
  "IDLE_CYCLES : 1"
)
variants_walk_responses_released=(
  "MARK_RESPONSE_REGISTERS|no acknowledge while a stale response is before its queue output"
  "LAST_SLOT_TO_WALK_RESPONSE|no response queue overflows"
)

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (Debian package rumur provides rumur)"
    exit 1
  fi
done

mkdir -p "$build" || exit 1
failures=0
summary=()

# build and run one model source, print its log name
check() {
  local name=$1 source=$2
  local log=$build/$name.log
  if ! rumur --quiet --threads "$threads" --set-capacity 2000000000 \
      --output "$build/$name.c" "$source" > "$log" 2>&1; then
    echo "$log"
    return 2
  fi
  if ! cc $cflags -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$log"
    return 2
  fi
  timeout "$time_limit" "$build/$name" >> "$log" 2>&1
  local status=$?
  echo "$log"
  return $status
}

explored() {
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$1" | tail -n 1 | sed 's/^[[:space:]]*//'
}

for model in $models; do
  source=$here/$model.m
  declare -n derived=derived_$model
  if declare -p derived_$model > /dev/null 2>&1; then
    source=$build/$model.m
    cp "$here/${derived[0]}.m" "$source" || exit 1
    for setting in "${derived[@]:1}"; do
      name=${setting%% :*}
      if [ "$(grep -c "^  $name : " "$source")" != 1 ]; then
        echo "FAIL: $name not found once in ${derived[0]}.m"
        exit 1
      fi
      sed -i "s/^  $name : .*;/  $setting;/" "$source"
    done
  fi
  unset -n derived
  if [ ! -f "$source" ]; then
    echo "FAIL: $source not found"
    exit 1
  fi

  # design as planned: must pass every property
  start=$(date +%s)
  log=$(check "$model" "$source")
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    result=pass
  else
    result="FAIL (exit $status, see $log)"
    failures=$((failures + 1))
  fi
  summary+=("$model | design | $result | $(explored "$log") | ${seconds}s wall")

  # failing variants: must each stop on their own property
  declare -n list=variants_$model
  for entry in "${list[@]}"; do
    switch=${entry%%|*}
    expected=${entry#*|}
    variant=$model-no-$(echo "$switch" | tr 'A-Z_' 'a-z-')
    sed "s/^  $switch : true;/  $switch : false;/" "$source" > "$build/$variant.m"
    if [ "$(grep -c "^  $switch : false;" "$build/$variant.m")" != 1 ]; then
      summary+=("$model | $switch off | FAIL (switch not found in source) | |")
      failures=$((failures + 1))
      continue
    fi
    start=$(date +%s)
    log=$(check "$variant" "$build/$variant.m")
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status -eq 1 ] && grep -qE "$expected" "$log"; then
      result="fails as expected: $expected"
    else
      result="FAIL (exit $status, expected \"$expected\", see $log)"
      failures=$((failures + 1))
    fi
    summary+=("$model | $switch off | $result | $(explored "$log") | ${seconds}s wall")
  done
  unset -n list
done

printf '%s\n' "${summary[@]}"
if [ $failures -ne 0 ]; then
  echo "FAIL: $failures model check(s) did not give the expected result"
  exit 1
fi
echo "PASS: every design model passed and every variant failed on its property"
