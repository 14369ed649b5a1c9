#!/bin/bash
# Scan shift of the routed chip in poppy: chains traced, then flushed
# usage: [DEFINES="NAME=VALUE ..."] tools/scan_shift.sh [CHIP_NETLIST [LANE_NETLIST]]
set -u -o pipefail

chip=${1:-build/demod_chip/final.v}
lane=${2:-build/ffe_lane/final.v}
figures=${FIGURES:-$(dirname "$chip")/reports/place.figures}
lane_figures=${LANE_FIGURES:-$(dirname "$lane")/reports/place.figures}
out=${OUT:-build/checks/scan_shift}
sim=${SIM:-poppy}
threads=${SIM_THREADS:-2}
time_limit=${TIME_LIMIT:-300}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_2P_256x32_c2_bm_bist

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/$sram.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$chip" "$lane" "$figures" "$lane_figures" "${models[@]}" tb/adc_stimulus_pkg.sv tb/demod_adc_model.sv \
        scripts/bondpad_70x70.v scripts/scan_shift_tb.sv scripts/scan_chains.py; do
    [ -f "$file" ] || fail "no file $file"
done
command -v "${sim%% *}" > /dev/null || fail "no simulator ${sim%% *}"
mkdir -p "$out" || fail "cannot make $out"

# Lengths the layout reports. The flow redoes a stage when its inputs'
# content changes and may rewrite an unchanged stage's reports, so dates
# prove nothing here; a netlist from another placement fails the comparison
# of chain lengths below.
expected=$(awk '$1 == "scan_chain_flops" {print $2}' "$figures")
IFS=/ read -r -a lengths <<< "$expected"
[ ${#lengths[@]} -eq 4 ] || fail "$figures gives no four chain lengths (scan_chain_flops '$expected')"
lane_length=$(awk '$1 == "scan_chain_flops" {print $2}' "$lane_figures")
[[ $lane_length =~ ^[0-9]+$ ]] || fail "$lane_figures gives no lane chain length"

# Chains traced through the netlists, lock-up latches and the lane's segment included
python3 scripts/scan_chains.py "$chip" "$lane" --figures "$figures" --lane-figures "$lane_figures" --order "$out/order.txt" \
    --models "${models[0]}" "${models[2]}" "${models[3]}" tb/demod_adc_model.sv > "$out/trace.log" 2>&1
trace_status=$?
sed 's/^/  /' "$out/trace.log"

# Flush in shift mode, four-state, without the cells' timing
{
    for file in "${models[@]}"; do
        echo "-v $file"
    done
    echo "+define+FUNCTIONAL"
    for define in ${DEFINES:-}; do
        echo "+define+$define"
    done
    echo scripts/bondpad_70x70.v
    echo tb/adc_stimulus_pkg.sv
    echo tb/demod_adc_model.sv
    echo "$lane"
    echo "$chip"
    echo scripts/scan_shift_tb.sv
} > "$out/files.f"
timeout "$time_limit" $sim sim -f "$out/files.f" --top scan_shift_tb -nospecify --threads "$threads" \
    +length0="${lengths[0]}" +length1="${lengths[1]}" +length2="${lengths[2]}" +length3="${lengths[3]}" +lane_length="$lane_length" \
    > "$out/sim.log" 2>&1
sim_status=$?
grep -E '^(chain |lane |PASS |FAIL )' "$out/sim.log" | sed 's/^/  /'

[ $sim_status -ne 124 ] || fail "simulation timed out after $time_limit s (log $out/sim.log)"
verdict=$(grep -E '^(PASS|FAIL) scan shift' "$out/sim.log" | tail -1)
reasons=()
[ $sim_status -eq 0 ] || reasons+=("simulator exited $sim_status (log $out/sim.log)")
[ -n "$verdict" ] || reasons+=("simulation gave no verdict (log $out/sim.log)")
[[ $verdict == FAIL* ]] && reasons+=("${verdict#FAIL scan shift: }")
[ $trace_status -eq 0 ] || reasons+=("netlist trace: $(grep -m1 -E '^chain [0-9]+: [a-z]|^FAIL' "$out/trace.log")")
if [ ${#reasons[@]} -gt 0 ]; then
    joined=$(printf '%s; ' "${reasons[@]}")
    fail "${joined%; }"
fi
echo "PASS scan shift: chains ${lengths[0]}/${lengths[1]}/${lengths[2]}/${lengths[3]} flops (lane segment $lane_length) as the layout reports, traced and flushed intact"
