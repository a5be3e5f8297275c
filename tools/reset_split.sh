#!/bin/bash
# Ring stop and ring link across split reset edges, in Poppy
# usage: reset_split.sh STOP_FILE LINK_FILE RUN_DIR [DEFINE...]; passes on exit 0 with the pass line
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
stop_file=$(readlink -f "$1")
link_file=$(readlink -f "$2")
run_dir=$3
shift 3
defines=()
for name in "$@"; do
  defines+=(-D "$name")
done
ls "$stop_file" "$link_file" "$repo"/rtl/sc_sync.sv "$repo"/tests/reset_split/ring_split_tb.sv > /dev/null
mkdir -p "$run_dir"
cd "$run_dir"

set +e
poppy sim "$repo"/tests/reset_split/ring_split_tb.sv "$stop_file" "$link_file" "$repo"/rtl/sc_sync.sv \
  "${defines[@]}" --top ring_split_tb --seed 1 --threads 1 > ring_split.log 2>&1
status=$?
set -e
grep -E '^ring_split:|^PASS|FAIL' ring_split.log || true
if [ $status -ne 0 ] || ! grep -q '^PASS ring_split' ring_split.log; then
  echo "reset split check failed (exit $status), see $PWD/ring_split.log"
  exit 1
fi
