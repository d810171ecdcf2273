# Release 1.1: targeted mutants of the changed result assembly, run on the
# patched copy's top-level testbench

ECO_MUTANT_DIR := $(ECO_DIR)/mutants
ECO_MUTANT_PATCHES := $(sort $(wildcard tests/eco_mutants/*.patch))
ECO_MUTANT_CPUS := 12-14
ECO_MUTANT_JOBS := 3
ECO_CAUGHT := ERROR result [0-9]+ \(entry [0-9]+\) is [0-9a-f]{8}, expected|%Error: mvr_sequencer\.sv:[0-9]+: Assertion failed

.PHONY: eco-mutants

# Every mutant must fail a run on a result or a sequencer assertion. A patch
# that does not apply, a failed build or a case file that cannot be read
# fails the target instead of counting as caught.
eco-mutants: $(ECO_SRC)/design.json
	@test -n "$(ECO_MUTANT_PATCHES)" || { echo "no patches in tests/eco_mutants"; exit 1; }
	@status=0; \
	for patch in $(ECO_MUTANT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    dir=$(abspath $(ECO_MUTANT_DIR))/$$name; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $$dir/; \
	    if ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	        echo "$$name: patch does not apply: $$(head -1 $$dir/patch.log)"; status=1; continue; \
	    fi; \
	    rtl=""; \
	    for file in $(RTL_FILES); do rtl="$$rtl $$dir/$$file"; done; \
	    MVR_RTL_FILES="$$rtl" MVR_BENCH_BUILD=$$dir/bench MVR_BENCH_JOBS=$(ECO_MUTANT_JOBS) \
	        taskset -c $(ECO_MUTANT_CPUS) $(ECO_SRC)/scripts/run_bench.sh > $$dir/summary.txt 2>&1 || true; \
	    if grep -q 'failed (build)' $$dir/summary.txt; then \
	        echo "$$name: build failed, see $$dir/bench/build.log"; status=1; continue; \
	    fi; \
	    if grep -q 'ERROR cannot read' $$dir/bench/*.log; then \
	        echo "$$name: case file missing: $$(grep -h -m1 'ERROR cannot read' $$dir/bench/*.log | head -1)"; status=1; continue; \
	    fi; \
	    verdict=survived; run="-"; first="every run passed"; \
	    for failed in $$(awk '/^FAIL/ {print $$2}' $$dir/summary.txt); do \
	        line=$$(grep -m1 -E 'ERROR|%Error|Assertion failed' "$$dir/bench/$$failed.log" || true); \
	        if [ "$$run" = "-" ]; then run=$$failed; first=$$line; fi; \
	        if echo "$$line" | grep -qE '$(ECO_CAUGHT)'; then verdict=caught; run=$$failed; first=$$line; break; fi; \
	    done; \
	    printf '%-26s %-8s %-28s %s\n' $$name $$verdict "$$run" "$$first"; \
	    [ $$verdict = caught ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "a mutant of the 1.1 result assembly was not caught"; fi; \
	exit $$status
