#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh    Four-state reset check of the synthesized netlist
# ==============================================================================

set -uo pipefail

netlist=${1:-build/waggan_rake/1_synth.v}
work=build/bench/xcheck

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
[ -f "$netlist" ] || fail "netlist $netlist not found"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for model in "${kit_models[@]}" tb/xcheck_tb.sv; do
    [ -f "$model" ] || fail "$model not found"
done

# The kit's own model of a cell is used where sim/ has one of the same name
own_models=()
for model in sim/*.sv; do
    [ -f "$model" ] || fail "no models in sim/"
    module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$model" | head -n 1)
    if ! grep -q "^module[[:space:]]\+$module\b" "${kit_models[@]}"; then
        own_models+=("$model")
    fi
done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has behavioural models for RVT cells only. The LVT and SLVT cells
# have the same function, so run-time copies with the names changed stand in.
mkdir -p "$work"
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${kit_models[@]}" > "$work/cells_$flavour.v" \
        || fail "cannot write $work/cells_$flavour.v"
done

libraries=()
for model in "${kit_models[@]}" "$work/cells_L.v" "$work/cells_SL.v"; do
    libraries+=(-l "$model")
done

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" \
    tb/xcheck_tb.sv "${own_models[@]}" "$netlist" "${libraries[@]}" \
    > "$work/iverilog.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/iverilog.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

vvp -n "$work/xcheck.vvp" > "$work/vvp.log" 2>&1
status=$?
cat "$work/vvp.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep '^XCHECK ' "$work/vvp.log" | tail -n 1)
case $verdict in
    "XCHECK PASS"*) exit 0 ;;
    "")             fail "simulation ended without a verdict" ;;
    *)              exit 1 ;;
esac
