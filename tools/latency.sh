#!/bin/bash
# Request-to-final-prediction latency of sc_top, in Poppy
# usage: latency.sh RTL_DIR RUN_DIR; passes on exit 0 with the pass line
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(readlink -f "$1")
run_dir=$2
ls "$rtl_dir"/sc_top.sv "$repo"/tests/latency/latency_tb.sv > /dev/null
mkdir -p "$run_dir"
cd "$run_dir"

set +e
poppy sim "$repo"/tests/latency/latency_tb.sv "$rtl_dir"/*.sv "$repo"/models/*.v \
  --top latency_tb --seed 1 --threads 1 > latency.log 2>&1
status=$?
set -e
grep -E '^figure latency_|^latency:|^PASS|FAIL' latency.log || true
if [ $status -ne 0 ] || ! grep -q '^PASS latency' latency.log; then
  echo "latency check failed (exit $status), see $PWD/latency.log"
  exit 1
fi
