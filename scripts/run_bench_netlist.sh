#!/usr/bin/env bash
# Run the top-level bench on a gate-level netlist in the four-state simulator
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
[ -n "$netlist" ] && [ -f "$netlist" ] || { echo "usage: $0 NETLIST [RUN...]; no netlist ${netlist}"; exit 1; }
shift
runs=("$@")

# Without runs, the design description's, which sign-off runs
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
    [ ${#runs[@]} -gt 0 ] || { echo "no runs in design.json"; exit 1; }
fi

period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || { echo "no clock period in design.json"; exit 1; }
lean=${MVR_BENCH_LEAN:-}
[ "$lean" = 0 ] && lean=
# Flops start unknown, or at 0, 1 or random:SEED
start=${MVR_BENCH_START:-unknown}
build=${MVR_BENCH_BUILD:-build/bench_netlist${lean:+_lean}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# The kit's models without timing; the bench takes its capacities from MVR_LEAN
{
    echo "+define+FUNCTIONAL"
    [ -n "$lean" ] && echo "+define+MVR_LEAN"
    echo "+incdir+tb"
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
        RM_IHPSG13_2P_core_behavioral_ideal RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_64x32_c2; do
        echo "$sram/$model.v"
    done
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$netlist"
    echo "tb/mvr_tb.sv"
} > "$build/files.f"

# The simulator's command line comes from the tools' make include
if [ "$start" = unknown ]; then
    call="\$(call run_four_state,$build/files.f,mvr_tb)"
else
    call="\$(call run_four_state_start,$build/files.f,mvr_tb,$start)"
fi
command=$(make -s --no-print-directory -f tools/tools.mk \
    --eval "show-command: ; @printf '%s\\n' '$call'" show-command) \
    && [ -n "$command" ] || { echo "tools/tools.mk gives no simulator command"; exit 1; }
echo "$command" > "$build/command.txt"

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    $command $run "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed|\$error' "$log"; then
        passed=$((passed + 1))
        printf 'PASS %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        printf 'FAIL %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|ERROR|%Error|rror' "$log")"
    fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf '%d passed, %d failed, %.1f s of runs\n' "$passed" "$failed" "$total"
[ $failed -eq 0 ]
