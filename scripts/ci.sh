#!/bin/sh
# Landing checks: sign-off function groups, the flow at full size (the 1.0
# base layouts and the release's metal-only change), the early sign-off run on
# the base placements, equivalence, the floorplan check and the own checks. Every
# step runs, and the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
out=build/ci
mkdir -p "$out"
failed=""

step() {
    name=$1
    shift
    echo "== $name"
    start=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        echo "   pass ($(( $(date +%s) - start )) s)"
    else
        echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
        failed="$failed $name"
    fi
}

# Sign-off: lock, design, bench, coverage and mutants
step lock signoff lock
step function-top signoff run signoff/sc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/top-function
step function-cluster signoff run signoff/sc_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/cluster-function

# Throughput over the size range
step param-throughput tests/param_throughput.sh

# Flow at full size, as far as each level goes
for level in cluster top_a top_b; do
    stage=$(make -s print-${level}_check_stage)
    step flow-$level make $level-$stage $level-$stage-report
done
step cluster-views make cluster-views
step flow-results make check-flow
step layout-case make check-layout-case

# Early sign-off on each level's placed layout
step early-cluster signoff run signoff/sc_cluster.toml --early build/cluster/place.def --out build/ci/signoff/cluster-early
step early-top_a signoff run signoff/sc_top.toml --early build/top_a/place.def --out build/ci/signoff/top_a-early
step early-top_b signoff run signoff/sc_top.toml -D outline=b --early build/top_b/place.def --out build/ci/signoff/top_b-early

# Equivalence of the last netlists, floorplan targets, own checks
step equivalence make equivalence-cluster equivalence-cluster-layout equivalence-top equivalence-top-layout
step floorplan-cluster make check-floorplan-cluster
step floorplan-top_a make check-floorplan-top_a
step floorplan-top_b make check-floorplan-top_b
step floorplan-case make -f tests/cases/floorplan/check_floorplan.mk check-floorplan-case
step own-checks make xcheck scan-cluster scan-top_a scan-top_b flat-timing-top_a flat-timing-top_b check-targets-slvt check-targets-latency check-pins activity
step spares make cluster-spares top_a-spares top_b-spares spares-case
step metal-eco-case make metal-eco-case gds-stamp-case
step models make check-models check-models-case scan-description-case
step own-check-cases make xcheck-case scan-case scan-top-case flat-timing-case equivalence-case \
  check-targets-case check-pins-case activity-case

if [ -n "$failed" ]; then
    echo "CI FAIL:$failed"
    exit 1
fi
echo "CI PASS"
