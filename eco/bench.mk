# Release 1.1: model tests, unit benches and top-level runs of the patched copy

ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_LANES8_DIR := $(ECO_DIR)/bench_lanes8
ECO_BENCH_ON_10_DIR := $(ECO_DIR)/bench_on_1.0
ECO_BENCH_LANES8_RUNS := "+test=workload" "+test=core_reset +seed=8"
# Only the expected results of the 1.0 sets may change under the new rule
ECO_KEPT_INPUTS := $(filter-out %/vout.hex %/vout_alt.hex %/vout_zero.hex,$(wildcard tests/cases/*/*.hex))

.PHONY: eco-model-test eco-unit eco-bench eco-bench-lanes8 eco-bench-on-1.0

# Model tests of the copy, and the 1.0 sets' inputs made again unchanged
eco-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 -m pytest -q tests
	@for file in $(ECO_KEPT_INPUTS); do \
	    cmp -s $$file $(ECO_SRC)/$$file || { echo "$$file differs in $(ECO_SRC)"; exit 1; }; \
	done
	@echo "$(words $(ECO_KEPT_INPUTS)) input files of the 1.0 case sets made again unchanged"

# The scripts run from the copy's root, so their build folders are given in full
eco-unit: $(ECO_UNIT_DIR)/passed

# The unit script deletes each bench binary before building it, and Verilator
# then skips a build whose sources are unchanged, so old objects go first.
$(ECO_UNIT_DIR)/passed: $(ECO_SRC)/design.json
	rm -rf $(ECO_UNIT_DIR)/obj
	MVR_UNIT_BUILD=$(abspath $(ECO_UNIT_DIR)) $(ECO_SRC)/scripts/run_unit_benches.sh
	touch $@

eco-bench: $(ECO_BENCH_DIR)/passed

$(ECO_BENCH_DIR)/passed: $(ECO_SRC)/design.json
	MVR_BENCH_BUILD=$(abspath $(ECO_BENCH_DIR)) $(ECO_SRC)/scripts/run_bench.sh
	touch $@

eco-bench-lanes8: $(ECO_BENCH_LANES8_DIR)/passed

$(ECO_BENCH_LANES8_DIR)/passed: $(ECO_SRC)/design.json
	MVR_BENCH_LANES=8 MVR_BENCH_BUILD=$(abspath $(ECO_BENCH_LANES8_DIR)) \
	    $(ECO_SRC)/scripts/run_bench.sh $(ECO_BENCH_LANES8_RUNS)
	touch $@

# The patched bench on the 1.0 RTL must fail, and only on results. A build
# error, a missing file or any other first error is not the expected failure.
eco-bench-on-1.0: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BENCH_ON_10_DIR)
	@MVR_RTL_FILES="$(abspath $(RTL_FILES))" MVR_BENCH_BUILD=$(abspath $(ECO_BENCH_ON_10_DIR)) \
	    $(ECO_SRC)/scripts/run_bench.sh > $(ECO_BENCH_ON_10_DIR)/summary.txt || true
	@cat $(ECO_BENCH_ON_10_DIR)/summary.txt
	@if grep -q 'failed (build)' $(ECO_BENCH_ON_10_DIR)/summary.txt; then exit 1; fi
	@grep -q '^FAIL' $(ECO_BENCH_ON_10_DIR)/summary.txt \
	    || { echo "every run passed on the 1.0 RTL"; exit 1; }
	@status=0; \
	for run in $$(awk '/^FAIL/ {print $$2}' $(ECO_BENCH_ON_10_DIR)/summary.txt); do \
	    first=$$(grep -m1 -E 'ERROR|%Error|Assertion failed' $(ECO_BENCH_ON_10_DIR)/$$run.log || true); \
	    echo "failed on 1.0: $$run: $$first"; \
	    echo "$$first" | grep -qE 'ERROR result [0-9]+ \(entry [0-9]+\) is [0-9a-f]{8}, expected' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "a run failed on the 1.0 RTL other than by a result"; fi; \
	exit $$status
