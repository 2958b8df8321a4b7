#!/usr/bin/env bash
# ============================================================================
# bench_ift.sh               The bench runs of design.json at another table size
# ============================================================================

# Usage: scripts/bench_ift.sh ENTRIES FOLDER
# Builds the bench with the block's IFT_ENTRIES set to ENTRIES, with the
# kit's cell models from Liberty, and makes every run that design.json
# lists. The sign-off command forbids a bench that overrides the design's
# parameters, so the top's default is set in a copy of its file in FOLDER,
# which takes the place of rtl/gauja_pfe.sv in this build only. It passes only if each run reports PARAMS with ENTRIES entries and
# ends with BENCH PASS. The sign-off bench builds the block at its default
# of 48 entries; the specification allows 24 to 48.
#
# Environment: CPUS (taskset list), JOBS (runs side by side), FLOW_HOME,
# BUILD_TIMEOUT and RUN_TIMEOUT in seconds.

set -uo pipefail

entries=${1:?entries}
folder=${2:?folder}
cpus=${CPUS:-12-14}
jobs=${JOBS:-3}
build_timeout=${BUILD_TIMEOUT:-600}
run_timeout=${RUN_TIMEOUT:-300}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
name="bench-ift$entries"

fail() { echo "FAIL $name: $*"; exit 1; }

rm -rf "$folder"
mkdir -p "$folder"

sources=$(python3 scripts/bench_args.py) || fail "no bench sources from design.json"
period=$(python3 scripts/bench_args.py --period) || fail "no clock period from design.json"
mapfile -t runs < <(python3 scripts/bench_args.py --runs) || fail "no bench runs from design.json"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs from design.json"

top=rtl/gauja_pfe.sv
pattern='^( *parameter int IFT_ENTRIES = )[0-9]+,'
[ "$(grep -cE "$pattern" "$top")" = "1" ] || fail "$top has no single IFT_ENTRIES default to set"
sed -E "s/$pattern/\1$entries,/" "$top" > "$folder/gauja_pfe.sv"
[ "$(diff "$top" "$folder/gauja_pfe.sv" | grep -c '^>')" = "1" ] || fail "the copy of $top differs in other lines"
[[ " $sources " == *" $top "* ]] || fail "the bench sources do not name $top"
sources=${sources/ $top / $folder/gauja_pfe.sv }

start=$(date +%s)
taskset -c "$cpus" python3 scripts/liberty_models.py "$flow_home/platforms/asap7/lib/NLDM" \
    "$folder/cells.v" > "$folder/cells.log" 2>&1 \
    || { cat "$folder/cells.log"; fail "no kit cell models"; }

# Built without optimisation, as the reset run with the credit rule off
# shellcheck disable=SC2086
MAKEFLAGS= timeout "$build_timeout" taskset -c "$cpus" \
    verilator --binary --timing -Wno-fatal -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$folder/obj" -o bench \
    $sources "$folder/cells.v" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; fail "the build failed or took over $build_timeout s"; }
built=$(date +%s)

run_one() {
    local number=$1 status=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" taskset -c "$cpus" "$folder/obj/bench" ${runs[$number]} $period \
        > "$folder/run$number.log" 2>&1 || status=$?
    echo "$status" > "$folder/run$number.status"
}

for i in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$i" &
done
wait
ended=$(date +%s)

failed=0
for i in "${!runs[@]}"; do
    log="$folder/run$i.log"
    status=$(cat "$folder/run$i.status" 2>/dev/null || echo "none")
    verdict=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null || true)
    params=$(grep -m1 -E "^PARAMS 0x[0-9a-f]+: IFT_ENTRIES [0-9]+" "$log" 2>/dev/null || true)
    if [ "$status" = "124" ]; then
        echo "  run ${runs[$i]}: over $run_timeout s"; failed=1
    elif [ "$status" != "0" ]; then
        echo "  run ${runs[$i]}: exit $status"; failed=1
    elif [[ $params != *": IFT_ENTRIES $entries,"* ]]; then
        echo "  run ${runs[$i]}: PARAMS does not give $entries entries (\"${params:-no PARAMS line}\")"; failed=1
    elif [ "$verdict" != "BENCH PASS" ]; then
        echo "  run ${runs[$i]}: ${verdict:-no verdict}"; failed=1
    fi
done

times="build $((built - start)) s, runs $((ended - built)) s"
[ $failed -eq 0 ] || fail "not every run passed at IFT_ENTRIES $entries ($times)"
echo "PASS $name: ${#runs[@]} of ${#runs[@]} bench runs pass at IFT_ENTRIES $entries ($times)"
