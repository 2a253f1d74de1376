#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh    Scan shift simulation through every chain
# ==============================================================================

set -uo pipefail

design=${1:-build/waggan_rake/4_place.odb}
chain_list=${2:-build/waggan_rake/scan_chains.txt}
stage=$(basename "${design%.*}")
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift/$stage}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1800}

# Flops that may stay out of every chain, by instance name. None are planned.
exceptions=${SCAN_SHIFT_EXCEPTIONS:-}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
[ -f "$design" ] || fail "$design not found"
[ -f "$chain_list" ] || fail "chain list $chain_list not found"
[ -f tests/scan_shift_tb.sv ] || fail "tests/scan_shift_tb.sv not found"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
logic_models=(
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for model in "$sequential_model" "${logic_models[@]}" "$cells/empty.v"; do
    [ -f "$model" ] || fail "$model not found"
done

case $work in
    build/*) ;;
    *) fail "work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "scan_shift: $design with $chain_list in $work"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

case $design in
    *.odb)
        command -v openroad > /dev/null || fail "openroad not found"
        netlist=$work/$stage.v
        cat > "$work/write_netlist.tcl" <<EOF
read_db $design
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        if {[string match {DECAP*} [\$master getName]] || [string match {FILLER*} [\$master getName]] || [string match {TAPCELL*} [\$master getName]]} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $netlist
EOF
        openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "openroad could not write the netlist of $design, see $work/write_netlist.log"
        [ -s "$netlist" ] || fail "openroad wrote no netlist for $design"
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        fail "$design is neither a database (.odb) nor a netlist (.v)"
        ;;
esac

# ------------------------------------------------------------------------------
# Chain list against the netlist
# ------------------------------------------------------------------------------

# Writes the chain lengths, polarities and one probe a flop for the testbench.
# Every flop of the netlist must be in exactly one chain, at its listed place.
python3 - "$netlist" "$chain_list" "$work/scan_chains.svh" "$exceptions" <<'EOF' || fail "chain list rejected"
import re
import sys

netlist, chain_list, include, exceptions = sys.argv[1:5]
chain_count = 16
header = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (true|inverted)$")


def reject(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


chains = {}
current = None
with open(chain_list) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("chain"):
            match = header.match(line)
            if not match:
                reject(f"{chain_list}:{number}: unreadable chain line '{line}'")
            chain, clock, length, scan_in, scan_out, polarity = match.groups()
            chain = int(chain)
            if int(scan_in) != chain or int(scan_out) != chain:
                reject(f"{chain_list}:{number}: chain {chain} names other ports")
            if chain in chains:
                reject(f"{chain_list}:{number}: chain {chain} listed twice")
            chains[chain] = {"clock": clock, "length": int(length),
                             "inverted": polarity == "inverted", "flops": []}
            current = chain
        elif current is None or len(line.split()) != 1:
            reject(f"{chain_list}:{number}: unreadable line '{line}'")
        else:
            chains[current]["flops"].append(line.replace("\\", ""))

if sorted(chains) != list(range(chain_count)):
    reject(f"chain list holds chains {sorted(chains)}, not 0 to {chain_count - 1}")

owner = {}
for chain, entry in sorted(chains.items()):
    if not entry["flops"]:
        reject(f"chain {chain} lists no flops")
    if len(entry["flops"]) != entry["length"]:
        reject(f"chain {chain} gives length {entry['length']} but lists {len(entry['flops'])} flops")
    for name in entry["flops"]:
        if name in owner:
            reject(f"{name} is listed in chains {owner[name]} and {chain}")
        owner[name] = chain

# Sequential cells of the kit: flops, scan flops and latches.
instance = re.compile(r"^\s*((?:DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
flops = set()
with open(netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match:
            flops.add(match.group(2).lstrip("\\"))
if not flops:
    reject(f"no flops found in {netlist}")

excepted = set(exceptions.split())
unknown = sorted(excepted - flops)
if unknown:
    reject(f"exception {unknown[0]} is not a flop of the netlist")
unchained = sorted(flops - excepted - set(owner))
missing = sorted(set(owner) - flops)
if missing:
    reject(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
if unchained:
    reject(f"{len(unchained)} flops of the netlist are in no chain, first {unchained[0]}")
excepted_chained = sorted(excepted & set(owner))
if excepted_chained:
    reject(f"exception {excepted_chained[0]} is listed in chain {owner[excepted_chained[0]]}")
print(f"scan_shift: netlist holds {len(flops)} flops, {len(owner)} in {chain_count} chains, "
      f"{len(excepted)} excepted")

with open(include, "w") as out:
    out.write(f"// Generated by scripts/scan_shift.sh from {chain_list}\n\n")
    out.write(f"localparam int LONGEST_CHAIN = {max(entry['length'] for entry in chains.values())};\n")
    out.write(f"localparam int FLOP_COUNT    = {len(owner)};\n\n")
    for function, key in (("int chain_length", "length"), ("bit chain_inverted", "inverted")):
        out.write(f"function automatic {function}(input int chain);\n  case (chain)\n")
        for chain, entry in sorted(chains.items()):
            out.write(f"    {chain:2d}: return {int(entry[key])};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n\n")
    out.write("task automatic check_flops(input int cycle);\n")
    for chain, entry in sorted(chains.items()):
        for position, name in enumerate(entry["flops"], 1):
            out.write(f"  check_flop({chain}, {position}, dut.\\{name} .QN, cycle);\n")
    out.write("endtask\n")
EOF

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Flops and latches drive their outputs 20 ps after the clock in a run-time
# copy of the sequential models. The clock tree has no delay in simulation, so
# without it a flop deep in the tree would take its predecessor's new value.
output_buffer='^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);'
sed -E "s/$output_buffer/\1buf #0.02 (\2, \3);/" "$sequential_model" > "$work/sequential_R.v" \
    || fail "cannot write $work/sequential_R.v"
outputs=$(grep -cE "$output_buffer" "$sequential_model")
delayed=$(grep -c 'buf #0.02 (' "$work/sequential_R.v")
[ "$outputs" -gt 0 ] && [ "$delayed" -eq "$outputs" ] \
    || fail "delayed $delayed of $outputs flop outputs in the sequential models"

# The kit has behavioural models for RVT cells only. The LVT and SLVT cells
# have the same function, so run-time copies with the names changed stand in.
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${logic_models[@]}" "$work/sequential_R.v" \
        > "$work/cells_$flavour.v" || fail "cannot write $work/cells_$flavour.v"
done

libraries=()
for model in "${logic_models[@]}" "$work/sequential_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$cells/empty.v"; do
    libraries+=(-l "$model")
done

# The kit's own model of a cell is used where sim/ has one of the same name.
own_models=()
for model in sim/*.sv; do
    [ -f "$model" ] || fail "no models in sim/"
    module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$model" | head -n 1)
    if ! grep -q "^module[[:space:]]\+$module\b" "${logic_models[@]}" "$sequential_model"; then
        own_models+=("$model")
    fi
done

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

start=$SECONDS
iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
    tests/scan_shift_tb.sv "${own_models[@]}" "$netlist" "${libraries[@]}" \
    > "$work/iverilog.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/iverilog.log" | head -n 20
[ $status -eq 0 ] || fail "iverilog exited with $status, see $work/iverilog.log"

timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/vvp.log" 2>&1
status=$?
grep -v '\$finish called' "$work/vvp.log"
[ $status -eq 124 ] && fail "simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
echo "scan_shift: simulated in $((SECONDS - start)) s"

verdict=$(grep '^SCAN SHIFT ' "$work/vvp.log" | tail -n 1)
case $verdict in
    "SCAN SHIFT PASS"*) exit 0 ;;
    "")                 fail "simulation ended without a verdict" ;;
    *)                  exit 1 ;;
esac
