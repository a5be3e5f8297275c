#!/bin/sh
# Landing checks, in lanes that run beside the flow
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status
began=$(date +%s)

clock() {
    elapsed=$(( $(date +%s) - began ))
    printf '%3d:%02d' $(( elapsed / 60 )) $(( elapsed % 60 ))
}

# step NAME COMMAND...
# The verdict goes to build/ci/NAME.status as: start offset, seconds,
# verdict, name. A step always returns 0, so that its lane goes on.
step() {
    name=$1
    shift
    start=$(date +%s)
    echo "$(clock) start $name"
    if "$@" > "$out/$name.log" 2>&1; then
        verdict=pass
    else
        verdict=FAIL
    fi
    seconds=$(( $(date +%s) - start ))
    echo "$(( start - began )) $seconds $verdict $name" > "$out/$name.status"
    echo "$(clock) $verdict $name ($seconds s)"
}

passed() {
    grep -q " pass $1\$" "$out/$1.status" 2>/dev/null
}

# beside LANE STEP...
# Runs LANE in the background once every STEP has passed. After a failed
# flow step the lane runs in line instead: its make targets would rebuild
# the failed stages, and two makes must never build one stage at once.
lanes=""
beside() {
    lane=$1
    shift
    for name in "$@"; do
        if ! passed "$name"; then
            "$lane"
            return
        fi
    done
    "$lane" &
    lanes="$lanes $!:$lane"
}

# await LANE
# Waits for a lane started by beside, and takes it off the list
broken=""
await() {
    waiting=""
    for entry in $lanes; do
        case $entry in
            *:"$1") wait "${entry%%:*}" || broken="$broken $1" ;;
            *) waiting="$waiting $entry" ;;
        esac
    done
    lanes=$waiting
}

# Sign-off's function groups, and the checks of the sources alone
# The sign-off runs are held to the cores that -j gives them, because the
# flow beside them takes THREADS.
function_top() {
    step function-top signoff run signoff/sc_top.toml -j 4 --only lock,design,bench,coverage,mutants \
      --out "$out/signoff/top-function"
}

sources() {
    step lock signoff lock
    step function-cluster signoff run signoff/sc_cluster.toml -j 2 --only lock,design,bench,coverage,mutants \
      --out "$out/signoff/cluster-function"
    step param-throughput tests/param_throughput.sh
    step rtl-checks make xcheck reset-split check-targets-latency activity
    step rtl-check-cases make xcheck-case reset-split-case activity-case
    step floorplan-case make -f tests/cases/floorplan/check_floorplan.mk check-floorplan-case
    step slack-classes-case make slack-classes-case
}

# Checks of one level, beside the flow of the next
cluster_checks() {
    step early-cluster signoff run signoff/sc_cluster.toml -j 2 --early build/cluster/place.def \
      --out "$out/signoff/cluster-early"
    step floorplan-cluster make check-floorplan-cluster
    step layout-case make check-layout-case
    step equivalence-cluster make equivalence-cluster equivalence-case
    step spares-cluster make cluster-spares spares-case
    step scan-case make scan-case
}

top_a_checks() {
    step early-top_a signoff run signoff/sc_top.toml -j 2 --early build/top_a/place.def \
      --out "$out/signoff/top_a-early"
    step floorplan-top_a make check-floorplan-top_a
    step equivalence-top make equivalence-top
    step spares-top_a make top_a-spares
}

top_b_checks() {
    step early-top_b signoff run signoff/sc_top.toml -D outline=b -j 2 --early build/top_b/place.def \
      --out "$out/signoff/top_b-early"
    step floorplan-top_b make check-floorplan-top_b
    step spares-top_b make top_b-spares
}

# Checks across the levels, once every flow has ended
# Targets that share a build (scan-cluster, the flat netlists and sums, the
# tops' views) stay in one lane.
layout_checks() {
    step equivalence-layout make equivalence-cluster-layout equivalence-top-layout
    step scan-top-case make scan-top-case
}

timing_checks() {
    step flat-timing make flat-timing-top_a flat-timing-top_b flat-timing-cluster flat-timing-case
    step models make check-models check-models-case scan-description-case
    step abstract-pins make check-abstract-pins check-abstract-pins-case
}

target_checks() {
    step flow-results make check-flow check-flow-case
    step targets make check-targets-slvt check-pins check-targets-case check-pins-case
    step dont-use make check-dont-use check-dont-use-case
    step reset-cones make check-reset-cones check-reset-cones-case
}

beside function_top
beside sources

# Flow at full size, one level at a time at THREADS each
flow() {
    stage=$(make -s print-$1_check_stage)
    step flow-$1 make $1-$stage $1-$stage-report
}

flow cluster
step cluster-views make cluster-views
beside cluster_checks cluster-views
flow top_a
beside top_a_checks flow-top_a
flow top_b
beside top_b_checks flow-top_b

levels="cluster-views flow-top_a flow-top_b"
beside layout_checks $levels
beside timing_checks $levels
beside target_checks $levels

# The metal-only change starts from outline A's layout and its spare report
await top_a_checks
step metal-eco-case make metal-eco-case gds-stamp-case

# The case change's equivalence stitches the cluster's scan netlist as the
# layout lane does
await layout_checks
step change-case make change-case equivalence-change-case

# Verdict
for entry in $lanes; do
    wait "${entry%%:*}" || broken="$broken ${entry#*:}"
done
failed=$(sort -n "$out"/*.status | awk '$3 != "pass" { printf " %s", $4 }')
for name in $failed; do
    echo "== $name, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
done
echo "== Steps (start, time, verdict), $(clock) in all"
sort -n "$out"/*.status | awk '{ printf "%3d:%02d %5d s  %-4s  %s\n", $1 / 60, $1 % 60, $2, $3, $4 }'
cat "$out"/*.status | awk '{ count[$3 == "pass"]++ } END { printf "%d passed, %d failed\n", count[1], count[0] }'
if [ -n "$broken" ]; then
    echo "CI FAIL: lanes ended early:$broken"
    exit 1
fi
if [ -n "$failed" ]; then
    echo "CI FAIL:$failed"
    exit 1
fi
echo "CI PASS"
