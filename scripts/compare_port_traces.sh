#!/bin/bash
# Usage: compare_port_traces.sh [-j JOBS] REF RTL_DIR WORK_DIR NAME
# Builds the current bench on the RTL of commit REF and on RTL_DIR, runs every plusargs entry of the
# bench list in design.json on both, and passes when every run passes and prints the same PORTHASH
# line on both. Run from the project's root.

jobs=4
if [ "$1" = "-j" ]; then
  jobs=$2
  shift 2
fi
if [ $# -ne 4 ]; then
  echo "FAIL port traces: usage: $0 [-j JOBS] REF RTL_DIR WORK_DIR NAME"
  exit 2
fi
ref=$1
rtl_dir=$2
work_dir=$3
name=$4
run_seconds=600

# reference RTL
mkdir -p "$work_dir"
rm -rf "$work_dir/ref"
mkdir -p "$work_dir/ref"
if ! git archive "$ref" rtl | tar -x -C "$work_dir/ref"; then
  echo "FAIL port traces: no RTL exported from $ref"
  exit 1
fi

# benches
for side in ref "$name"; do
  if [ "$side" = ref ]; then
    side_rtl=$work_dir/ref/rtl
  else
    side_rtl=$rtl_dir
  fi
  rm -rf "$work_dir/$side/obj"
  if ! make --no-print-directory port-trace-bench PORT_TRACE_RTL="$side_rtl" PORT_TRACE_OBJ="$work_dir/$side/obj"; then
    echo "FAIL port traces: no bench built on $side_rtl"
    exit 1
  fi
done

# runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "FAIL port traces: no bench runs or no clock period in design.json"
  exit 1
fi

run_one() {
  local side=$1 index=$2
  local log=$work_dir/$side/run$index.log
  # shellcheck disable=SC2086
  timeout $run_seconds "$work_dir/$side/obj/bench" ${runs[$index]} +period_ns=$period > "$log" 2>&1
  echo $? > "$work_dir/$side/run$index.status"
}

for side in ref "$name"; do
  for index in "${!runs[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$side" "$index" &
  done
done
wait

# A run passes on exit status 0 and BENCH PASS without BENCH FAIL, and needs a PORTHASH line.
run_passed() {
  local log=$1 status=$2
  [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && grep -q '^PORTHASH ' "$log"
}

failed=0
for index in "${!runs[@]}"; do
  label=${runs[$index]}
  ref_log=$work_dir/ref/run$index.log
  log=$work_dir/$name/run$index.log
  ref_status=$(cat "$work_dir/ref/run$index.status" 2>/dev/null)
  status=$(cat "$work_dir/$name/run$index.status" 2>/dev/null)
  ref_hash=$(grep -m 1 '^PORTHASH ' "$ref_log" | cut -d ' ' -f 2-)
  hash=$(grep -m 1 '^PORTHASH ' "$log" | cut -d ' ' -f 2-)
  if ! run_passed "$ref_log" "$ref_status"; then
    echo "FAIL $label: the run on $ref did not pass (exit ${ref_status:-none}), see $ref_log"
    failed=$((failed + 1))
  elif ! run_passed "$log" "$status"; then
    echo "FAIL $label: the run on $rtl_dir did not pass (exit ${status:-none}), see $log"
    failed=$((failed + 1))
  elif [ "$hash" != "$ref_hash" ]; then
    echo "FAIL $label: PORTHASH $hash, on $ref $ref_hash"
    failed=$((failed + 1))
  else
    echo "PASS $label: PORTHASH $hash on both"
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL port traces: $failed of ${#runs[@]} runs differ from $ref or did not pass"
  exit 1
fi
echo "PASS port traces: all ${#runs[@]} runs pass with the port hashes of $ref"
