#!/bin/sh
# Workload throughput of sc_top at other sizes of PERC_INPUTS
#
# usage: tests/param_throughput.sh [SIZE ...]    (default: 16 64 80)
#
# Each size gets a copy of rtl/, models/ and tb/ under build/param/ in which
# the default of PERC_INPUTS is changed in sc_top, sc_cluster and the
# reference model, because the testbench never overrides the parameters of
# its design. A size passes when the workload run ends in BENCH PASS and its
# throughput figure is 100 or more. Anything that cannot run is a failure.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
sizes=${*:-16 64 80}
# The core clock period, as the design gives it
period_ns=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' \
  "$root/designs/sc_top.json") || { echo "param_throughput: no core clock period in the design"; exit 1; }
jobs=${JOBS:-2}
failed=0

fail() {
  echo "FAIL PERC_INPUTS=$1: $2"
  failed=1
}

# set_default FILE SIZE: rewrites the one declaration of PERC_INPUTS in FILE
set_default() {
  sed -i -E "s/^(\s*(localparam|parameter)\s+int\s+PERC_INPUTS\s*=\s*)[0-9]+/\1$2/" "$1"
  [ "$(grep -cE "^\s*(localparam|parameter)\s+int\s+PERC_INPUTS\s*=\s*$2\b" "$1")" -eq 1 ]
}

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator is not on PATH"
  exit 1
fi

for size in $sizes; do
  dir=$root/build/param/p$size
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$root/models" "$root/tb" "$dir/"

  # parameter defaults
  ok=1
  for file in rtl/sc_top.sv rtl/sc_cluster.sv tb/sc_model.sv; do
    if ! set_default "$dir/$file" "$size"; then
      fail "$size" "no single PERC_INPUTS default in $file"
      ok=0
    fi
  done
  [ $ok -eq 1 ] || continue

  # build
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module sc_tb -Mdir "$dir/obj" -o sc_tb \
      "$dir/tb/sc_model.sv" "$dir"/rtl/*.sv "$dir"/models/*.v "$dir/tb/sc_tb.sv" \
      > "$dir/build.log" 2>&1; then
    grep -m 5 "%Error" "$dir/build.log"
    fail "$size" "build failed, see $dir/build.log"
    continue
  fi

  # The bench is built with warnings not fatal, so an elaboration check of
  # the RTL that fires shows only as a user warning.
  if grep -q "%Warning-USER\(ERROR\|FATAL\)" "$dir/build.log"; then
    grep -m 3 -A 1 "%Warning-USER" "$dir/build.log"
    fail "$size" "an elaboration check of the RTL failed"
    continue
  fi

  # workload run, from the project root as in sign-off
  (cd "$root" && timeout 300 "$dir/obj/sc_tb" +test=workload +period_ns=$period_ns) \
    > "$dir/workload.log" 2>&1
  code=$?

  # Lines that start with "- " are the simulator's own report, printed after
  # the bench's verdict.
  last=$(grep -v '^- ' "$dir/workload.log" | tail -n 1)
  figure=$(awk '$1 == "FIGURE" && $2 == "throughput_pct" { print $3 }' "$dir/workload.log")
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$dir/workload.log"; then
    grep -m 3 "BENCH FAIL\|%Error" "$dir/workload.log"
    fail "$size" "workload run failed (exit $code), see $dir/workload.log"
  elif [ -z "$figure" ]; then
    fail "$size" "no throughput figure in $dir/workload.log"
  elif ! awk -v value="$figure" 'BEGIN { exit !(value + 0 >= 100) }'; then
    fail "$size" "throughput_pct $figure is below 100"
  else
    echo "PASS PERC_INPUTS=$size: throughput_pct $figure"
  fi
done

exit $failed
