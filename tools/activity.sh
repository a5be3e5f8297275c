#!/bin/bash
# SRAM activity and partial-sum hold of sc_top, in Verilator
# usage: activity.sh RTL_DIR RUN_DIR; every bench run must pass
# Verilator runs it, as sign-off's bench does.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(readlink -f "$1")
run_dir=$2
ls "$rtl_dir"/sc_top.sv "$repo"/tb/sc_activity.sv > /dev/null
mkdir -p "$run_dir"
cd "$run_dir"

# The runs of the bench, as the design lists them
runs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$repo/designs/sc_top.json")
[ -n "$runs" ] || { echo "activity: no bench runs listed"; exit 1; }
# The core clock period, as the design gives it
period_ns=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' \
  "$repo/designs/sc_top.json")
[ -n "$period_ns" ] || { echo "activity: no core clock period in the design"; exit 1; }

# Build
rm -rf obj
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DSC_ACTIVITY --top-module sc_tb --Mdir obj -o bench -j "${ACTIVITY_THREADS:-4}" \
    "$repo"/models/*.v "$rtl_dir"/*.sv "$repo"/tb/sc_model.sv "$repo"/tb/sc_activity.sv "$repo"/tb/sc_tb.sv \
    > build.log 2>&1; then
  tail -n 20 build.log
  echo "activity: the bench did not build, see $PWD/build.log"
  exit 1
fi

# Runs
failed=0
for run in $runs; do
  name=${run#+test=}
  set +e
  timeout 300 obj/bench +verilator+seed+1 "$run" +period_ns="$period_ns" > "$name.log" 2>&1
  status=$?
  set -e
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$name.log" || grep -q 'BENCH FAIL' "$name.log" \
      || ! grep -q '^sc_tb: SRAM activity matched' "$name.log"; then
    echo "activity $name: FAIL (exit $status)"
    grep -m 3 'BENCH FAIL\|SRAM activity\|partial changed' "$name.log" || tail -n 5 "$name.log"
    failed=1
  else
    echo "activity $name: $(grep '^sc_tb: SRAM activity matched' "$name.log")"
  fi
done
if [ $failed -ne 0 ]; then
  echo "activity check failed, see $PWD"
  exit 1
fi
echo "PASS activity"
