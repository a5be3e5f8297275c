#!/bin/bash
# STATUS across split core-reset edges, in Poppy
# usage: reset_split.sh STOP_FILE RUN_DIR [DEFINE...]; passes on exit 0 with the pass line
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
stop_file=$(readlink -f "$1")
run_dir=$2
shift 2
defines=()
for name in "$@"; do
  defines+=(-D "$name")
done
ls "$stop_file" "$repo"/rtl/sc_ring_link.sv "$repo"/rtl/sc_sync.sv "$repo"/tests/reset_split/status_split_tb.sv > /dev/null
mkdir -p "$run_dir"
cd "$run_dir"

set +e
poppy sim "$repo"/tests/reset_split/status_split_tb.sv "$stop_file" "$repo"/rtl/sc_ring_link.sv \
  "$repo"/rtl/sc_sync.sv "${defines[@]}" --top status_split_tb --seed 1 --threads 1 > status_split.log 2>&1
status=$?
set -e
grep -E '^status_split:|^STATUS took|^PASS|FAIL' status_split.log || true
if [ $status -ne 0 ] || ! grep -q '^PASS status_split' status_split.log; then
  echo "reset split check failed (exit $status), see $PWD/status_split.log"
  exit 1
fi
