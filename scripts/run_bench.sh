#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every run of it
set -uo pipefail
cd "$(dirname "$0")/.."

runs=("$@")
# Without arguments, every run of tests/bench_runs.txt
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(sed -e 's/#.*//' -e 's/^ *//' -e 's/ *$//' -e '/^$/d' tests/bench_runs.txt)
    [ ${#runs[@]} -gt 0 ] || { echo "no runs in tests/bench_runs.txt"; exit 1; }
fi

# The core clock's period from the design description
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || { echo "no clock period in design.json"; exit 1; }
lanes=${MVR_BENCH_LANES:-}
lean=${MVR_BENCH_LEAN:-}
[ "$lean" = 0 ] && lean=
build=${MVR_BENCH_BUILD:-build/bench${lean:+_lean}${lanes:+_lanes$lanes}}
jobs=${MVR_BENCH_JOBS:-4}
cases=${MVR_BENCH_CASES:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# RTL list from the design description unless given
if [ -n "${MVR_RTL_FILES:-}" ]; then
    rtl=($MVR_RTL_FILES)
else
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

mkdir -p "$build"

# Another lane count builds a copy of the top whose default is changed,
# because the bench instantiates the design without parameters
if [ -n "$lanes" ]; then
    top=-1
    for i in "${!rtl[@]}"; do
        [ "$(basename "${rtl[$i]}")" = mvr.sv ] && top=$i
    done
    mkdir -p "$build/rtl"
    if [ $top -ge 0 ]; then
        sed -E "s/^(  parameter int LANES = )[0-9]+(,?)\$/\1$lanes\2/" "${rtl[$top]}" > "$build/rtl/mvr.sv"
    fi
    if [ $top -lt 0 ] || [ "$(grep -c -E "^  parameter int LANES = $lanes,?\$" "$build/rtl/mvr.sv")" -ne 1 ]; then
        echo "cannot set LANES = $lanes in the top's RTL"
        echo "0 passed, ${#runs[@]} failed (build)"
        exit 1
    fi
    rtl[$top]="$build/rtl/mvr.sv"
fi

# The bench times the configuration's landing through the registers unit,
# which the RTL keeps as a level of its own. Another case folder replaces
# tests/cases/ in the bench's paths, so its runs read the sets that the
# folder holds under the usual names.
defines=(-DFUNCTIONAL -DMVR_CORE_PROBE)
[ -n "$cases" ] && defines+=("-DMVR_CASES=\"${cases%/}/\"")

# The lean configuration is the default of design and bench alike once
# MVR_LEAN is defined. Both configurations' macro models are always read.
[ -n "$lean" ] && defines+=(-DMVR_LEAN)

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps "${defines[@]}" \
    --top-module mvr_tb -Itb -Mdir "$build/obj" -o mvr_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_64x32_c2.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "${rtl[@]}" tb/mvr_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -30 "$build/build.log"
    echo "0 passed, ${#runs[@]} failed (build)"
    exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/mvr_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
        passed=$((passed + 1))
        printf 'PASS %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        printf 'FAIL %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|ERROR|%Error' "$log")"
    fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf '%d passed, %d failed, %.1f s of runs\n' "$passed" "$failed" "$total"
[ $failed -eq 0 ]
