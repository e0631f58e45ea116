#!/bin/sh
# ============================================================================
# run_x_check.sh : four-state check of control outputs after reset
# ============================================================================

# FOUR_STATE_SIM holds the four-state simulator's compile-and-run command,
# which takes -f LIST, --top NAME and plusargs; tools/README.rst names it.
set -e
cd "$(dirname "$0")/.."

if [ -z "$FOUR_STATE_SIM" ]; then
    echo "run_x_check: FOUR_STATE_SIM is not set" >&2
    exit 2
fi

# Sources: the RTL list, the macro models, the clock-gate cell and the bench
work=${BUILD:-build}/tb/x_check
mkdir -p "$work"
list="$work/files.f"
grep -v '^//' rtl/files.f | grep -v '^ *$' | while read -r file; do
    [ -f "$file" ] && echo "$file"
done > "$list"
echo tb/macros/fakeram_256x64.sv >> "$list"
echo tb/macros/fakeram_256x128.sv >> "$list"
echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
echo tb/portrush_x_tb.sv >> "$list"

status=0
$FOUR_STATE_SIM -f "$list" --top portrush_x_tb +period_ns=0.714 > "$work/run.log" 2>&1 || status=$?
grep '^BENCH' "$work/run.log" || echo "run_x_check: no verdict, see $work/run.log"
[ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$work/run.log"

