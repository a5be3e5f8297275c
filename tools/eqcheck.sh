#!/bin/bash
# Equivalence of a level's netlist with its RTL
# Settings come from the environment (see tools/checks.mk). The run folder is
# made anew, because eqcheck refuses inputs in its working folder and paths
# through a symbolic link: the inputs are copied one folder below it.
set -euo pipefail

: "${EQ_DIR:?}" "${EQ_TOP:?}" "${EQ_NETLIST:?}" "${EQ_STAGES:?}" "${EQ_RTL:?}" "${EQ_LIBS:?}" "${EQ_CLOCKS:?}"
EQ_BOXES=${EQ_BOXES:-}
EQ_BUDGET=${EQ_BUDGET:-3600}
EQ_THREADS=${EQ_THREADS:-2}

for file in "$EQ_NETLIST" $EQ_RTL $EQ_LIBS; do
  [ -f "$file" ] || { echo "eqcheck: missing input $file" >&2; exit 5; }
done
[ -f "$EQ_STAGES/hints.lec" ] || { echo "eqcheck: no synthesis stages in $EQ_STAGES" >&2; exit 5; }

netlist=$(readlink -f "$EQ_NETLIST")
stages=$(readlink -f "$EQ_STAGES")
rtl=$(for file in $EQ_RTL; do readlink -f "$file"; done)
libs=$(for file in $EQ_LIBS; do readlink -f "$file"; done)
rm -rf "$EQ_DIR"
mkdir -p "$EQ_DIR/in"
cd "$(readlink -f "$EQ_DIR")"

# Netlist without the scan outputs
python3 - "$netlist" "$EQ_TOP" in/net.v <<'PY'
import re, sys
source, top, target = sys.argv[1:]
text = open(source).read()
header = re.compile(r'(module\s+' + re.escape(top) + r'\s*\()([^;]*?)(\)\s*;)', re.S)
match = header.search(text)
if not match:
    sys.exit(f'no module {top} in {source}')
ports = [port.strip() for port in match.group(2).split(',')]
if 'scan_out' not in ports:
    sys.exit(f'{top} has no port scan_out')
ports.remove('scan_out')
start, end = match.span()
rest = text[end:]
body_end = rest.index('endmodule')
body, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', rest[:body_end], count=1)
if count != 1:
    sys.exit(f'no output declaration of scan_out in {top}')
open(target, 'w').write(text[:start] + match.group(1) + ', '.join(ports) + match.group(3) + body + rest[body_end:])
PY
cp -r "$stages" in/stages

# Reference
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in $EQ_BOXES; do
  box_options+=(--blackbox "$box")
done
gatesyn ref --top "$EQ_TOP" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v $rtl > ref.log 2>&1 || { cat ref.log; exit 4; }

# Job
quote() { printf "'%s'" "$1"; }
list() { local out="" item; for item in "$@"; do out+="${out:+, }$(quote "$item")"; done; echo "[$out]"; }
golden=(in/ref.v)
candidate=(in/net.v)
if [ -f in/ref.v.boxes ]; then
  golden+=(in/ref.v.boxes)
  candidate+=(in/ref.v.boxes)
fi
clocks=($EQ_CLOCKS)
{
  echo "input_paths:"
  echo "  - $(list "${golden[@]}")"
  echo "  - $(list "${candidate[@]}")"
  echo "verilog_design1_top: $(quote "$EQ_TOP")"
  echo "verilog_design2_top: $(quote "$EQ_TOP")"
  echo "liberty_files: $(list $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(list "${clocks[@]}")"
  # glitches and crossings go unchecked with several clocks
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $EQ_BUDGET"
  echo "threads: $EQ_THREADS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a pass: 2 (no answer) can hide a real difference.
start=$(date +%s)
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 20 run.log
echo "eqcheck $EQ_TOP: exit $status after $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && echo "PASS eqcheck $EQ_TOP"
exit $status
