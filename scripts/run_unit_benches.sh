#!/usr/bin/env bash
# Build the unit testbenches in Verilator and run a fixed set of runs of each
set -uo pipefail
cd "$(dirname "$0")/.."

lean=${MVR_UNIT_LEAN:-}
[ "$lean" = 0 ] && lean=
build=${MVR_UNIT_BUILD:-build/unit${lean:+_lean}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_ideal.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_64x32_c2.v"
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
)

# RTL list from the design description unless given. The back end's own
# list keeps its RTL lines unless MVR_RTL_FILES replaces them.
mkdir -p "$build/logs" "$build/vectors" "$build/obj"
if [ -n "${MVR_RTL_FILES:-}" ]; then
    rtl=($MVR_RTL_FILES)
    { grep -v '^rtl/' tb/unit/backend.f; printf '%s\n' "${rtl[@]}"; } > "$build/backend.f"
else
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    cp tb/unit/backend.f "$build/backend.f"
fi

# MVR_LEAN selects the lean configuration for the units and benches alike
defines=(-DFUNCTIONAL)
[ -n "$lean" ] && defines+=(-DMVR_LEAN)

passed=0
failed=0
builds=0

fail_run() {
    failed=$((failed + 1))
    printf 'FAIL %-38s %6s    %s\n' "$1" "-" "$2"
}

build_bench() {
    local bench=$1 lanes=$2
    local obj="$build/obj/${bench}_$lanes"
    local sources=("${models[@]}" "${rtl[@]}" "tb/unit/${bench}_tb.sv")
    [ "$bench" = backend ] && sources=(-f "$build/backend.f")
    # Verilator skips a build whose sources are unchanged, even with its
    # binary gone, so the old objects go too
    rm -rf "$obj"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps "${defines[@]}" -GLANES="$lanes" \
        --top-module "${bench}_tb" -Mdir "$obj" -o tb \
        "${sources[@]}" > "$build/logs/build_${bench}_$lanes.log" 2>&1
    if [ $? -eq 0 ] && [ -x "$obj/tb" ]; then
        builds=$((builds + 1))
    else
        tail -20 "$build/logs/build_${bench}_$lanes.log"
        echo "build of ${bench}_tb at $lanes lanes failed, log in $build/logs"
    fi
}

# run NAME PASS_LINE SUMMARY_PATTERN DATA_READY BINARY PLUSARGS...
run() {
    local name=$1 pass_line=$2 summary=$3 data=$4 binary=$5
    shift 5
    local log="$build/logs/$(echo "$name" | tr ' =' '_-').log"
    if [ ! -x "$binary" ]; then
        fail_run "$name" "no build"
        return
    fi
    if [ "$data" != ok ]; then
        fail_run "$name" "no vectors"
        return
    fi
    local run_start status seconds
    run_start=$(date +%s.%N)
    timeout 60 "$binary" "$@" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    if [ $status -eq 0 ] && grep -qx "$pass_line" "$log" \
        && ! grep -qE 'FAIL|ERROR|%Error|%Fatal|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf 'PASS %-38s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E "$summary" "$log")"
    else
        failed=$((failed + 1))
        [ $status -eq 124 ] && echo "time-out after 60 s" >> "$log"
        printf 'FAIL %-38s %6.2f s  exit %d, %s\n' "$name" "$seconds" "$status" \
            "$(grep -m1 -E 'FAIL|ERROR|%Error|%Fatal|time-out' "$log")"
    fi
}

start=$(date +%s.%N)
for bench in backend frontend control; do
    for lanes in 4 8; do
        build_bench "$bench" "$lanes"
    done
done

# Stimulus with expected results from the reference model
declare -A vectors
for seed in 1 2 3; do
    python3 tb/unit/gen_backend_vectors.py --seed "$seed" --out "$build/vectors/backend_$seed" \
        > "$build/logs/vectors_backend_$seed.log" 2>&1 && vectors[backend_$seed]=ok \
        || tail -5 "$build/logs/vectors_backend_$seed.log"
done
frontend_items=([1]=600 [2]=1000 [3]=2000)
for seed in 1 2 3; do
    python3 tb/unit/frontend_gen.py --seed "$seed" --items "${frontend_items[$seed]}" \
        --out "$build/vectors/frontend_$seed" > "$build/logs/vectors_frontend_$seed.log" 2>&1 \
        && vectors[frontend_$seed]=ok || tail -5 "$build/logs/vectors_frontend_$seed.log"
done

for lanes in 4 8; do
    for seed in 1 2 3; do
        run "backend_$lanes seed=$seed" "PASS" '^checked' "${vectors[backend_$seed]:-}" \
            "$build/obj/backend_$lanes/tb" "+vectors=$build/vectors/backend_$seed"
    done
done

for lanes in 4 8; do
    for seed in 1 2 3; do
        items=${frontend_items[$seed]}
        run "frontend_$lanes seed=$seed items=$items" "FRONTEND PASS, LANES=$lanes" '^passes checked' \
            "${vectors[frontend_$seed]:-}" "$build/obj/frontend_$lanes/tb" \
            "+data=$build/vectors/frontend_$seed" "+items=$items" "+seed=$seed"
    done
done

# Stand-in latencies: the design's own, the specified maxima, the bench's
# default. The bench takes its seed from the simulator's own plusarg.
latencies=([1]="9 13" [2]="12 20" [3]="10 22")
for lanes in 4 8; do
    for seed in 1 2 3; do
        read -r front back <<< "${latencies[$seed]}"
        run "control_$lanes seed=$seed front=$front back=$back" "PASS" '^blocks' ok \
            "$build/obj/control_$lanes/tb" "+front=$front" "+back=$back" "+verilator+seed+$seed"
    done
done

total=$(echo "$(date +%s.%N) - $start" | bc)
printf '%d of 6 builds, %.1f s with builds\n' "$builds" "$total"
printf '%d passed, %d failed\n' "$passed" "$failed"
[ $failed -eq 0 ] && [ "$builds" -eq 6 ]
