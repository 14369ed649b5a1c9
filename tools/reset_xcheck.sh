#!/bin/bash
# Four-state reset of the routed chip in poppy: no control output unknown after rst_n
# usage: [DEFINES="NAME=VALUE ..."] tools/reset_xcheck.sh [CHIP_NETLIST [LANE_NETLIST]]
set -u -o pipefail

chip=${1:-build/demod_chip/final.v}
lane=${2:-build/ffe_lane/final.v}
out=${OUT:-build/checks/reset_x}
sim=${SIM:-poppy}
threads=${SIM_THREADS:-2}
time_limit=${TIME_LIMIT:-300}
cycles=${CYCLES:-2000}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_2P_256x32_c2_bm_bist

fail() {
    echo "FAIL reset X check: $*"
    exit 1
}

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/$sram.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$chip" "$lane" "${models[@]}" tb/adc_stimulus_pkg.sv tb/demod_adc_model.sv \
        scripts/bondpad_70x70.v scripts/reset_xcheck_tb.sv; do
    [ -f "$file" ] || fail "no file $file"
done
command -v "${sim%% *}" > /dev/null || fail "no simulator ${sim%% *}"
mkdir -p "$out" || fail "cannot make $out"

# Every cell and macro starts unknown: four states, no random start, no timing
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
    echo scripts/reset_xcheck_tb.sv
} > "$out/files.f"
timeout "$time_limit" $sim sim -f "$out/files.f" --top reset_xcheck_tb -nospecify --threads "$threads" \
    +cycles="$cycles" > "$out/sim.log" 2>&1
sim_status=$?
grep -vE '^(PASS|FAIL) |warning' "$out/sim.log" | sed 's/^/  /'

[ $sim_status -ne 124 ] || fail "simulation timed out after $time_limit s (log $out/sim.log)"
verdict=$(grep -E '^(PASS|FAIL) reset X check' "$out/sim.log" | tail -1)
[ $sim_status -eq 0 ] || fail "simulator exited $sim_status (log $out/sim.log)"
[ -n "$verdict" ] || fail "simulation gave no verdict (log $out/sim.log)"
echo "$verdict"
[[ $verdict == PASS* ]]
