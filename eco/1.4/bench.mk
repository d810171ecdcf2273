# Release 1.4: model tests, unit benches, top-level runs and targeted mutants
# of the patched copy

R14_UNIT_DIR := $(R14_DIR)/unit
R14_BENCH_DIR := $(R14_DIR)/bench
R14_BENCH_ON_13_DIR := $(R14_DIR)/bench_on_1.3
R14_MUTANT_DIR := $(R14_DIR)/mutants
R14_MUTANT_PATCHES := $(sort $(wildcard tests/r14_mutants/*.patch))
R14_MUTANT_VERDICTS := $(patsubst tests/r14_mutants/%.patch,$(R14_MUTANT_DIR)/%/verdict,$(R14_MUTANT_PATCHES))
# The core copy of SINGULAR_EITHER is read only where a block's result is
# assembled, on a second result. r14-mutant-proof proves that a second result
# comes only once cfg_valid is set, and that from then on a copy without
# reset equals the core copy. Its reset value therefore never reaches a port,
# so the mutant that leaves it out can only survive. That verdict is given
# only after the proof has passed.
R14_EQUIVALENT := core_copy_no_reset
R14_CPUS ?= 0-3
R14_JOBS ?= 4

# Every run: the locked bench's and those of the 1.4 description; and the
# runs that 1.4 adds
R14_LISTED_RUNS = sed -e 's/\#.*//' -e 's/^ *//' -e 's/ *$$//' -e '/^$$/d' $(R14)/runs.txt
R14_LOCKED_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
R14_ALL_RUNS = { $(R14_LOCKED_RUNS); $(R14_LISTED_RUNS); } | awk '!seen[$$0]++'
R14_NEW_RUNS = $(R14_LISTED_RUNS) | grep -vxF -f <($(R14_LOCKED_RUNS))

# A result that matches neither expectation, a register read that differs
# from the bench's model, or an assertion of the RTL
R14_RESULT := ERROR result [0-9]+ \(entry [0-9]+\) is [0-9a-f]{8}, expected
R14_REGISTER := ERROR ring_out_data is [0-9a-f]{2}, expected [0-9a-f]{2}|ERROR register [0-9] reads [0-9]+,
R14_CAUGHT := $(R14_RESULT)|$(R14_REGISTER)|%Error: mvr_(sequencer|registers)\.sv:[0-9]+: Assertion failed

.PHONY: r14-model-test r14-unit r14-bench r14-bench-on-1.3 r14-mutants

# Model tests of the copy. Apart from the either set and the sets' index,
# the case sets must be those of release 1.3.
r14-model-test: $(R14_DIR)/design.json
	cd $(R14_SRC) && python3 -m pytest -q tests
	git diff --quiet HEAD -- tests/cases ':!tests/cases/either' ':!tests/cases/README.txt' \
	    || { echo "a case set of release 1.3 changed"; git diff --stat HEAD -- tests/cases; exit 1; }
	@echo "the case sets of release 1.3 are unchanged"

# The scripts run from the copy's root, so their build folders are given in full
r14-unit: $(R14_UNIT_DIR)/passed

$(R14_UNIT_DIR)/passed: $(R14_DIR)/design.json
	rm -rf $(R14_UNIT_DIR)/obj
	MVR_UNIT_BUILD=$(abspath $(R14_UNIT_DIR)) taskset -c $(R14_CPUS) $(R14_SRC)/scripts/run_unit_benches.sh
	touch $@

r14-bench: $(R14_BENCH_DIR)/passed

$(R14_BENCH_DIR)/passed: $(R14_DIR)/design.json
	mapfile -t runs < <($(R14_ALL_RUNS)); \
	MVR_BENCH_BUILD=$(abspath $(R14_BENCH_DIR)) MVR_BENCH_JOBS=$(R14_JOBS) \
	    taskset -c $(R14_CPUS) $(R14_SRC)/scripts/run_bench.sh "$${runs[@]}"
	touch $@

# The 1.4 runs on the 1.3 RTL must each fail, on a result or a register
# read. A build error, a missing file or any other first error is not the
# expected failure.
r14-bench-on-1.3: $(R14_DIR)/design.json
	@mkdir -p $(R14_BENCH_ON_13_DIR)
	@mapfile -t runs < <($(R14_NEW_RUNS)); \
	MVR_RTL_FILES="$(abspath $(RTL_FILES))" MVR_BENCH_BUILD=$(abspath $(R14_BENCH_ON_13_DIR)) MVR_BENCH_JOBS=$(R14_JOBS) \
	    taskset -c $(R14_CPUS) $(R14_SRC)/scripts/run_bench.sh "$${runs[@]}" > $(R14_BENCH_ON_13_DIR)/summary.txt || true
	@cat $(R14_BENCH_ON_13_DIR)/summary.txt
	@if grep -q 'failed (build)' $(R14_BENCH_ON_13_DIR)/summary.txt; then exit 1; fi
	@status=0; \
	if grep -q '^PASS' $(R14_BENCH_ON_13_DIR)/summary.txt; then echo "a 1.4 run passed on the 1.3 RTL"; status=1; fi; \
	for run in $$(awk '/^FAIL/ {print $$2}' $(R14_BENCH_ON_13_DIR)/summary.txt); do \
	    first=$$(grep -m1 -E 'ERROR|%Error|Assertion failed' $(R14_BENCH_ON_13_DIR)/$$run.log || true); \
	    echo "failed on 1.3: $$run: $$first"; \
	    echo "$$first" | grep -qE '$(R14_RESULT)|$(R14_REGISTER)' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "a 1.4 run did not fail on the 1.3 RTL by a result or a register read"; fi; \
	exit $$status

# Targeted mutants of the 1.4 logic, each on every run of the copy. A mutant
# must fail a run by a result, a register read or an RTL assertion. A patch
# that does not apply, a failed build or a case file that cannot be read
# fails the target instead of counting as caught. The runs are repeatable,
# so a verdict stands until its patch or the copy changes; make -j runs
# several mutants at once.
r14-mutants: $(R14_MUTANT_VERDICTS)
	@test -n "$(R14_MUTANT_PATCHES)" || { echo "no patches in tests/r14_mutants"; exit 1; }
	@cat $^
	@if awk '$$2 != "caught" && $$2 != "equivalent" {found = 1} END {exit !found}' $^; then \
	    echo "a mutant of the 1.4 logic was not caught"; exit 1; fi

$(R14_MUTANT_DIR)/%/verdict: tests/r14_mutants/%.patch $(R14_DIR)/design.json
	@dir=$(abspath $(@D)); \
	rm -rf $$dir && mkdir -p $$dir && cp -r $(R14_SRC)/rtl $$dir/; \
	if ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $$dir < $< > $$dir/patch.log 2>&1; then \
	    printf '%-26s %-10s %s\n' $* error "patch does not apply: $$(head -1 $$dir/patch.log)" > $@; exit 0; \
	fi; \
	rtl=""; \
	for file in $(RTL_FILES); do rtl="$$rtl $$dir/$$file"; done; \
	mapfile -t runs < <($(R14_ALL_RUNS)); \
	MVR_RTL_FILES="$$rtl" MVR_BENCH_BUILD=$$dir/bench MVR_BENCH_JOBS=$(R14_JOBS) \
	    taskset -c $(R14_CPUS) $(R14_SRC)/scripts/run_bench.sh "$${runs[@]}" > $$dir/summary.txt 2>&1 || true; \
	if grep -q 'failed (build)' $$dir/summary.txt; then \
	    printf '%-26s %-10s %s\n' $* error "build failed, see $$dir/bench/build.log" > $@; exit 0; \
	fi; \
	if grep -q 'ERROR cannot read' $$dir/bench/*.log; then \
	    printf '%-26s %-10s %s\n' $* error "case file missing: $$(grep -h -m1 'ERROR cannot read' $$dir/bench/*.log | head -1)" > $@; exit 0; \
	fi; \
	verdict=survived; run="-"; first="every run passed"; \
	for failed in $$(awk '/^FAIL/ {print $$2}' $$dir/summary.txt); do \
	    line=$$(grep -m1 -E 'ERROR|%Error|Assertion failed' "$$dir/bench/$$failed.log" || true); \
	    if [ "$$run" = "-" ]; then run=$$failed; first=$$line; fi; \
	    if echo "$$line" | grep -qE '$(R14_CAUGHT)'; then verdict=caught; run=$$failed; first=$$line; break; fi; \
	done; \
	if [ $$verdict = survived ] && [ -n "$(filter $*,$(R14_EQUIVALENT))" ]; then \
	    verdict=equivalent; first="reset value never read, proved by r14-mutant-proof"; \
	fi; \
	printf '%-26s %-10s %-28s %s\n' $* $$verdict "$$run" "$$first" > $@

# Proof behind the verdict "equivalent" of core_copy_no_reset: the tasks of
# tests/formal/core_copy.sby on a copy of the patched RTL. Each task must end
# PASS; a counterexample, a time-out, an error or an unknown fails the target.
R14_PROOF_DIR := $(R14_DIR)/proof
R14_PROOFS := second_needs_config copy_after_capture
R14_PROOF_PASSED := $(patsubst %,$(R14_PROOF_DIR)/%/passed,$(R14_PROOFS))
R14_PROOF_HARNESS := tests/formal/core_copy.sby tests/formal/formal_top.sv tests/formal/stubs.sv
R14_PROOF_TIMEOUT ?= 300

# $(call run_proof,FOLDER,TASK,FAULT PATCH) runs one task in FOLDER on the
# harness and the RTL, with the fault applied if one is given, and leaves the
# task's status in $$result and its wall time in $$elapsed
define run_proof
rm -rf $(1) && mkdir -p $(1); \
cp $(R14_PROOF_HARNESS) $(1)/ && cp -r $(R14_SRC)/rtl $(1)/rtl; \
if [ -n "$(3)" ] && ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $(1) < "$(3)" > $(1)/patch.log 2>&1; then \
    echo "$(3) does not apply: $$(head -1 $(1)/patch.log)"; exit 1; \
fi; \
start=$$SECONDS; rc=0; \
(cd $(1) && timeout $(R14_PROOF_TIMEOUT) taskset -c $(R14_CPUS) sby -f -d work core_copy.sby $(2) > sby.log 2>&1) || rc=$$?; \
elapsed=$$((SECONDS - start)); \
if [ $$rc -eq 124 ]; then result=TIMEOUT; else result=$$(cut -d ' ' -f 1 $(1)/work/status 2>/dev/null || echo ERROR); fi
endef

.PHONY: r14-mutant-proof r14-mutant-proof-faults
r14-mutant-proof: $(R14_PROOF_PASSED)
	@cat $^

$(R14_PROOF_DIR)/%/passed: $(R14_PROOF_HARNESS) $(R14_DIR)/design.json
	@$(call run_proof,$(@D),$*,); \
	if [ "$$result" != PASS ]; then \
	    echo "$*: $$result after $$elapsed s, see $(@D)/sby.log"; tail -n 4 $(@D)/sby.log; exit 1; \
	fi; \
	echo "$*: PASS after $$elapsed s" > $@

# An equivalent mutant's verdict waits for the proof
$(patsubst %,$(R14_MUTANT_DIR)/%/verdict,$(R14_EQUIVALENT)): $(R14_PROOF_PASSED)

# The proofs on faulty copies of the RTL, each of which must end FAIL with a
# counterexample. A block started without cfg_valid gives its first second
# result some 115 clk cycles after the reset, too deep for PDR to find within
# minutes, so that fault runs the bounded search under plain traffic instead.
R14_PROOF_FAULT_DIR := $(R14_PROOF_DIR)/faults

# $(call proof_fault,FAULT,TASK)
define proof_fault
	@$(call run_proof,$(R14_PROOF_FAULT_DIR)/$(1),$(2),tests/formal/faults/$(1).patch); \
	trace=$$(grep -m1 -o 'failed assertion .*' $(R14_PROOF_FAULT_DIR)/$(1)/sby.log || echo "no counterexample"); \
	echo "$(1) ($(2)): $$result after $$elapsed s, $$trace"; \
	[ "$$result" = FAIL ] || { tail -n 4 $(R14_PROOF_FAULT_DIR)/$(1)/sby.log; exit 1; }
endef

r14-mutant-proof-faults: $(R14_DIR)/design.json
	$(call proof_fault,start_without_config,start_search)
	$(call proof_fault,capture_skips_copy,copy_after_capture)
