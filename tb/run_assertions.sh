#!/bin/sh
# ============================================================================
# run_assertions.sh : bench runs with the bound white-box assertions
# ============================================================================

# Sign-off's bench may not reach inside the design, so portrush_bind.sv is
# compiled only here, with the same bench and runs.
set -e
cd "$(dirname "$0")/.."

# RTL folder and one run, for a broken copy of the RTL
rtl_dir=${1:-rtl}
only=${2:-}

if [ -z "$FOUR_STATE_SIM" ]; then
    echo "run_assertions: FOUR_STATE_SIM is not set" >&2
    exit 2
fi
# The identification counts have no reset, so the lanes start in two states
# at random, not at X
if [ -z "$LANE_RANDOM_START" ]; then
    echo "run_assertions: LANE_RANDOM_START is not set" >&2
    exit 2
fi
if [ -z "$FLOW_HOME" ]; then
    echo "run_assertions: FLOW_HOME is not set" >&2
    exit 2
fi
if [ ! -f "$rtl_dir/command_dispatcher.sv" ]; then
    echo "run_assertions: no RTL in $rtl_dir" >&2
    exit 2
fi

# Sources: the RTL list, the macro and clock-gate cell models, the bench
work=${BUILD:-build}/tb/assertions
mkdir -p "$work"
list="$work/files.f"
grep -v '^//' rtl/files.f | grep -v '^ *$' | sed "s|^rtl/|$rtl_dir/|" > "$list"
echo tb/macros/fakeram_256x64.sv >> "$list"
echo tb/macros/fakeram_256x128.sv >> "$list"
echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$list"
echo tb/portrush_bind.sv >> "$list"

# Runs as design.json lists them
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
    > "$work/runs.txt"
[ -s "$work/runs.txt" ] || { echo "run_assertions: no runs in design.json" >&2; exit 2; }

status=0
runs=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
    if [ -n "$only" ] && [ "$name" != "test=$only" ]; then
        continue
    fi
    runs=$((runs + 1))
    log="$work/$name.log"
    run_status=0
    $FOUR_STATE_SIM -f "$list" --top portrush_tb $LANE_RANDOM_START $plusargs +period_ns=0.714 > "$log" 2>&1 \
        || run_status=$?
    failed=$(grep -c -E 'command copy changed|gated clock rose' "$log" || true)
    verdict=$(grep '^BENCH' "$log" | tail -n 1)
    echo "$name: exit $run_status, $failed assertion failures, ${verdict:-no verdict}"
    if [ "$run_status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        status=1
    fi
done < "$work/runs.txt"

if [ "$runs" -eq 0 ]; then
    echo "run_assertions: no run named test=$only" >&2
    exit 2
fi
exit $status
