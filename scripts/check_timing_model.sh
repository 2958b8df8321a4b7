#!/bin/bash
# ============================================================================
# check_timing_model.sh      Block timing model against flat timing
# ============================================================================

# usage: check_timing_model.sh [--self-test]
# The views (MODEL_DIR/gauja_pfe_CORNER.lib and its minimum model
# MODEL_DIR/gauja_pfe_CORNER_min.lib), database (ODB), parasitics
# (SPEF_DIR/gauja_pfe_CORNER.spef), work folder (WORK), corners (CORNERS) and CPU
# list (CPUS, a list or range; the corners run side by side, one a CPU, as
# far as the list goes) come from the environment. The check passes only when every
# corner prints its PASS line and exits with 0, so a crash, a time-out or a
# missing line is a failure.

set -o pipefail

self_test=0
if [ "$1" = "--self-test" ]; then
    self_test=1
    shift
fi

for name in MODEL_DIR ODB SPEF_DIR WORK; do
    if [ -z "${!name}" ]; then
        echo "FAIL model: $name is not set"
        exit 1
    fi
done

here=$(cd "$(dirname "$0")" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
corners=${CORNERS:-SS TT FF}
limit=${TIMEOUT:-3600}
# One CPU a corner, from the list in CPUS
cpu_list=()
if [ -n "$CPUS" ]; then
    for part in ${CPUS//,/ }; do
        if [[ $part == *-* ]]; then
            for ((cpu = ${part%-*}; cpu <= ${part#*-}; cpu++)); do cpu_list+=("$cpu"); done
        else
            cpu_list+=("$part")
        fi
    done
fi
pin=()
if [ ${#cpu_list[@]} -gt 0 ]; then
    pin=(taskset -c "${cpu_list[0]}")
fi
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Cell libraries of one corner
# ----------------------------------------------------------------------------

cell_libs() {
    local corner=$1 group vt file
    for vt in RVT LVT SLVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            file=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | head -1)
            if [ -z "$file" ]; then
                echo "FAIL model: no $group $vt library at $corner" >&2
                return 1
            fi
            echo -n "$file "
        done
    done
    ls build/flow/lib/fakeregfile_*.lib | tr '\n' ' '
}

# ----------------------------------------------------------------------------
# Flat timing and model timing of one corner
# ----------------------------------------------------------------------------

flat() {
    local corner=$1 libs
    libs=$(cell_libs "$corner") || return 1
    STAGE=flat CORNER=$corner WORK=$WORK ODB=$ODB SPEF=$SPEF_DIR/gauja_pfe_$corner.spef \
        SDC=${SDC:-constraints/func.sdc} LIBS="$libs" \
        timeout "$limit" "${pin[@]}" openroad -threads 1 -exit -no_init "$here/check_timing_model.tcl" \
        > "$WORK/flat_$corner.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        grep -E "^FAIL model: " "$WORK/flat_$corner.log" | tail -1
        echo "FAIL model: flat timing at $corner exited with $status, see $WORK/flat_$corner.log"
        return 1
    fi
}

model() {
    local corner=$1 lib=$2 log=$3 lib_min=${4:-${2%.lib}_min.lib}
    env ${SAVE:+SAVE=$SAVE} ${REFERENCE:+REFERENCE=$REFERENCE} STAGE=model CORNER=$corner WORK=$WORK MODEL=$lib \
        MODEL_MIN=$lib_min \
        timeout "$limit" "${pin[@]}" sta -no_splash -threads 1 -exit "$here/check_timing_model.tcl" > "$log" 2>&1
    local status=$?
    verdict=$(grep -E "^(PASS|FAIL) model: " "$log" | tail -1)
    if [ $status -eq 0 ] && [ "${verdict%% *}" = "PASS" ]; then
        return 0
    fi
    if [ -z "$verdict" ]; then
        verdict="FAIL model: sta exited with $status and no verdict, see $log"
    fi
    return 1
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The good view's own figures are the reference, so the test needs no flat
# run and does not depend on how well the view matches the block. The good
# view must pass against them, and a copy with one setup value raised by
# 20 ps, another with one clock-to-output arc removed, and a minimum model
# with one clock-to-output table raised by 20 ps, must fail.
if [ $self_test -eq 1 ]; then
    corner=${corners%% *}
    good=$MODEL_DIR/gauja_pfe_$corner.lib
    good_min=$MODEL_DIR/gauja_pfe_${corner}_min.lib
    reference=$WORK/reference_$corner.tsv
    for view in "$good" "$good_min"; do
        if [ ! -f "$view" ]; then
            echo "FAIL model self-test: no view $view"
            exit 1
        fi
    done
    rm -f "$reference"
    SAVE=$reference model "$corner" "$good" "$WORK/reference_$corner.log"
    if [ ! -s "$reference" ] || [ "$(tail -1 "$reference")" != "end" ]; then
        echo "FAIL model self-test: no reference figures from $good, see $WORK/reference_$corner.log"
        exit 1
    fi
    python3 - "$good" "$WORK" "$corner" "$good_min" <<'END' || exit 1
import re, sys
good, work, corner, good_min = sys.argv[1:]
text = open(good).read()
setup = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', text)
clocked = re.search(r'\n\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : rising_edge;', text)
if not setup or not clocked:
    sys.exit("FAIL model self-test: no setup_rising or rising_edge arc to break in " + good)
shifted = text[:setup.start(1)] + "%.5f" % (float(setup.group(1)) + 20.0) + text[setup.end(1):]
open(f"{work}/shifted_{corner}.lib", "w").write(shifted)
depth = 0
for end in range(text.index("{", clocked.start()), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(f"{work}/removed_{corner}.lib", "w").write(text[:clocked.start()] + text[end + 1:])
text = open(good_min).read()
early = re.search(r'\n\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : rising_edge;\s*'
                  r'cell_rise\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', text)
if not early:
    sys.exit("FAIL model self-test: no rising_edge arc to break in " + good_min)
raised = ",".join("%.5f" % (float(value) + 20.0) for value in early.group(1).split(","))
open(f"{work}/early_{corner}_min.lib", "w").write(text[:early.start(1)] + raised + text[early.end(1):])
END
    if ! REFERENCE=$reference model "$corner" "$good" "$WORK/good_$corner.log"; then
        echo "FAIL model self-test: the good view failed against its own figures ($verdict)"
        exit 1
    fi
    for broken in shifted removed early; do
        log=$WORK/${broken}_$corner.log
        if [ $broken = early ]; then
            views=("$good" "$WORK/early_${corner}_min.lib")
        else
            views=("$WORK/${broken}_$corner.lib" "$good_min")
        fi
        if REFERENCE=$reference model "$corner" "${views[0]}" "$log" "${views[1]}"; then
            echo "FAIL model self-test: the $broken view passed, see $log"
            exit 1
        fi
        if ! grep -qE "^FAIL model: $corner, [0-9]+ arcs, [1-9]" <<< "$verdict"; then
            echo "FAIL model self-test: the $broken view gave '$verdict'"
            exit 1
        fi
        echo "the $broken view failed: ${verdict#FAIL model: }"
        grep -E " FAIL$" "$log" | head -4
    done
    echo "PASS model self-test: at $corner the good view passed, the shifted, removed and early views failed"
    exit 0
fi

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each corner in a process of its own, on the next CPU of the list
check_corner() {
    local corner=$1 cpu=$2
    if [ -n "$cpu" ]; then
        pin=(taskset -c "$cpu")
    fi
    if ! flat "$corner" > "$WORK/verdict_$corner.txt"; then
        return 1
    fi
    model "$corner" "$MODEL_DIR/gauja_pfe_$corner.lib" "$WORK/model_$corner.log"
    local status=$?
    echo "$verdict" > "$WORK/verdict_$corner.txt"
    return $status
}

pids=()
index=0
for corner in $corners; do
    rm -f "$WORK/verdict_$corner.txt"
    cpu=""
    if [ ${#cpu_list[@]} -gt 0 ]; then
        cpu=${cpu_list[$((index % ${#cpu_list[@]}))]}
    fi
    check_corner "$corner" "$cpu" &
    pids+=($!)
    index=$((index + 1))
done
failed=0
index=0
for corner in $corners; do
    wait "${pids[$index]}" || failed=1
    if [ -s "$WORK/verdict_$corner.txt" ]; then
        cat "$WORK/verdict_$corner.txt"
    else
        echo "FAIL model: $corner gave no verdict"
        failed=1
    fi
    index=$((index + 1))
done
if [ $failed -ne 0 ]; then
    echo "FAIL model: see the tables in $WORK/model_CORNER.log"
    exit 1
fi
echo "PASS model: $corners"
