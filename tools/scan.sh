#!/bin/bash
# Scan shift of a placed level in Poppy
# Settings come from the environment (see tools/checks.mk). SCAN_CUT names a
# sed script that breaks the netlist, for the check's own failing case, and
# SCAN_NETLIST a netlist to take in place of the one written from the DEF.
# A level with hardened blocks (the top) names their instances in SCAN_BLOCKS
# and gives their netlists and LEFs in SCAN_BLOCK_NETLISTS and SCAN_BLOCK_LEFS.
set -euo pipefail

: "${SCAN_DIR:?}" "${SCAN_DEF:?}" "${SCAN_TOP:?}" "${SCAN_CHAINS:?}" "${SCAN_CLOCKS:?}"
SCAN_MACROS=${SCAN_MACROS:-}
SCAN_CUT=${SCAN_CUT:-}
SCAN_NETLIST=${SCAN_NETLIST:-}
SCAN_STITCH=${SCAN_STITCH:-}
SCAN_BLOCKS=${SCAN_BLOCKS:-}
SCAN_BLOCK_NETLISTS=${SCAN_BLOCK_NETLISTS:-}
SCAN_BLOCK_LEFS=${SCAN_BLOCK_LEFS:-}

fail() {
  echo "scan: $*" >&2
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[[ $SCAN_CHAINS =~ ^[1-9][0-9]*$ ]] || fail "chain count '$SCAN_CHAINS' is not a positive number"
[ -f "$SCAN_DEF" ] || fail "no DEF $SCAN_DEF"
def=$(readlink -f "$SCAN_DEF")
[ -z "$SCAN_CUT" ] || SCAN_CUT=$(readlink -f "$SCAN_CUT")
[ -z "$SCAN_NETLIST" ] || SCAN_NETLIST=$(readlink -f "$SCAN_NETLIST")

# Hardened blocks
if [ -n "$SCAN_BLOCKS" ]; then
  [ -n "$SCAN_BLOCK_NETLISTS" ] || fail "no netlist for the blocks $SCAN_BLOCKS"
  [ -n "$SCAN_BLOCK_LEFS" ] || fail "no LEF for the blocks $SCAN_BLOCKS"
fi
block_netlists=()
for file in $SCAN_BLOCK_NETLISTS; do
  [ -s "$file" ] || fail "no block netlist $file"
  block_netlists+=("$(readlink -f "$file")")
done
block_lefs=()
for file in $SCAN_BLOCK_LEFS; do
  [ -s "$file" ] || fail "no block LEF $file"
  block_lefs+=("$(readlink -f "$file")")
done

rm -rf "$SCAN_DIR"
mkdir -p "$SCAN_DIR/cells"
cd "$SCAN_DIR"

# Netlist
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
models=()
for macro in $SCAN_MACROS; do
  lefs+=" $platform/lef/$macro.lef"
  models+=("$repo/models/$macro.v")
done
for lef in "${block_lefs[@]}"; do
  lefs+=" $lef"
done
if [ -n "$SCAN_NETLIST" ]; then
  cp "$SCAN_NETLIST" netlist.v
else
  SCAN_DEF=$def SCAN_LEFS=$lefs SCAN_NETLIST=$PWD/netlist.v \
    openroad -no_init -exit "$repo/tests/scan/write_netlist.tcl" > netlist.log 2>&1 \
    || { tail netlist.log; exit 1; }
fi
if [ -n "$SCAN_CUT" ]; then
  cp netlist.v netlist_intact.v
  sed -i -f "$SCAN_CUT" netlist.v
  if cmp -s netlist.v netlist_intact.v; then
    echo "scan: $SCAN_CUT changed nothing" >&2
    exit 1
  fi
fi

# Cell models
# The platform models RVT alone, so the LVT and SLVT cells are copies under
# their own names, without the shared primitives.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v; do
  name=$(basename "$model" .v)
  cp "$model" cells/
  for vt in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "cells/${name}_$vt.v"
  done
done

# Blocks, as one file beside the level's netlist
netlists=(netlist.v)
if [ ${#block_netlists[@]} -gt 0 ]; then
  cat "${block_netlists[@]}" > blocks.v
  netlists+=(blocks.v)
fi

# Chains
set +e
python3 "$repo/tests/scan/chains.py" "${netlists[@]}" --top "$SCAN_TOP" --models cells/*.v "${models[@]}" \
  --clocks $SCAN_CLOCKS --chains "$SCAN_CHAINS" --stitch $SCAN_STITCH --blocks $SCAN_BLOCKS \
  --include chains.svh 2>&1 | tee chains.log
trace=${PIPESTATUS[0]}

# Shift
defines=()
[ "$SCAN_TOP" = sc_top ] && defines+=(+define+SCAN_TOP)
poppy sim +incdir+"$PWD" "${defines[@]}" "$repo/tests/scan/scan_tb.sv" "${netlists[@]}" cells/*.v "${models[@]}" \
  --top scan_tb --seed 1 --threads 1 -nospecify > shift.log 2>&1
shift=$?
set -e
grep -E '^ERROR.*chain|^scan:|^PASS' shift.log | head -n 12 || true

if [ $trace -ne 0 ] || [ $shift -ne 0 ] || ! grep -q '^PASS scan' shift.log; then
  echo "scan $SCAN_TOP: failed (trace exit $trace, shift exit $shift), see $PWD"
  exit 1
fi
echo "PASS scan $SCAN_TOP"
