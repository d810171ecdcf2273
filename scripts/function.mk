# Function checks of the CONTROL logic (REVISION, CONTROL.SINGULAR_EITHER):
# targeted mutants on every bench run, and the proofs behind the one mutant
# that can only survive

CONTROL_MUTANT_DIR := build/control_mutants
CONTROL_MUTANT_PATCHES := $(sort $(wildcard tests/control_mutants/*.patch))
CONTROL_MUTANT_VERDICTS := $(patsubst tests/control_mutants/%.patch,$(CONTROL_MUTANT_DIR)/%/verdict,$(CONTROL_MUTANT_PATCHES))
# The core copy of SINGULAR_EITHER is read only where a block's result is
# assembled, on a second result. control-proof proves that a second result
# comes only once cfg_valid is set, and that from then on a copy without
# reset equals the core copy. Its reset value therefore never reaches a port,
# so the mutant that leaves it out can only survive. That verdict is given
# only after the proof has passed.
CONTROL_EQUIVALENT := core_copy_no_reset
CONTROL_CPUS ?= 0-3
CONTROL_JOBS ?= 4

# A result that matches neither expectation, a register read that differs
# from the bench's model, or an assertion of the RTL
CONTROL_RESULT := ERROR result [0-9]+ \(entry [0-9]+\) is [0-9a-f]{8}, expected
CONTROL_REGISTER := ERROR ring_out_data is [0-9a-f]{2}, expected [0-9a-f]{2}|ERROR register [0-9] reads [0-9]+,
CONTROL_CAUGHT := $(CONTROL_RESULT)|$(CONTROL_REGISTER)|%Error: mvr_(sequencer|registers)\.sv:[0-9]+: Assertion failed

.PHONY: control-mutants control-proof control-proof-faults

# Each mutant runs every bench run. A mutant must fail a run by a result, a
# register read or an RTL assertion. A patch that does not apply, a failed
# build or a case file that cannot be read fails the target instead of
# counting as caught. The runs are repeatable, so a verdict stands until its
# patch or the RTL changes; make -j runs several mutants at once.
control-mutants: $(CONTROL_MUTANT_VERDICTS)
	@test -n "$(CONTROL_MUTANT_PATCHES)" || { echo "no patches in tests/control_mutants"; exit 1; }
	@cat $^
	@if awk '$$2 != "caught" && $$2 != "equivalent" {found = 1} END {exit !found}' $^; then \
	    echo "a mutant of the CONTROL logic was not caught"; exit 1; fi

$(CONTROL_MUTANT_DIR)/%/verdict: tests/control_mutants/%.patch $(RTL_FILES) tb/mvr_tb.sv tests/bench_runs.txt
	@dir=$(abspath $(@D)); \
	rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	if ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $$dir < $< > $$dir/patch.log 2>&1; then \
	    printf '%-26s %-10s %s\n' $* error "patch does not apply: $$(head -1 $$dir/patch.log)" > $@; exit 0; \
	fi; \
	rtl=""; \
	for file in $(RTL_FILES); do rtl="$$rtl $$dir/$$file"; done; \
	MVR_RTL_FILES="$$rtl" MVR_BENCH_BUILD=$$dir/bench MVR_BENCH_JOBS=$(CONTROL_JOBS) \
	    taskset -c $(CONTROL_CPUS) scripts/run_bench.sh > $$dir/summary.txt 2>&1 || true; \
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
	    if echo "$$line" | grep -qE '$(CONTROL_CAUGHT)'; then verdict=caught; run=$$failed; first=$$line; break; fi; \
	done; \
	if [ $$verdict = survived ] && [ -n "$(filter $*,$(CONTROL_EQUIVALENT))" ]; then \
	    verdict=equivalent; first="reset value never read, proved by control-proof"; \
	fi; \
	printf '%-26s %-10s %-28s %s\n' $* $$verdict "$$run" "$$first" > $@

# Proof behind the verdict "equivalent" of core_copy_no_reset: the tasks of
# tests/formal/core_copy.sby on a copy of the RTL. Each task must end PASS;
# a counterexample, a time-out, an error or an unknown fails the target.
CONTROL_PROOF_DIR := build/control_proof
CONTROL_PROOFS := second_needs_config copy_after_capture
CONTROL_PROOF_PASSED := $(patsubst %,$(CONTROL_PROOF_DIR)/%/passed,$(CONTROL_PROOFS))
CONTROL_PROOF_HARNESS := tests/formal/core_copy.sby tests/formal/formal_top.sv tests/formal/stubs.sv
CONTROL_PROOF_TIMEOUT ?= 300

# $(call run_proof,FOLDER,TASK,FAULT PATCH) runs one task in FOLDER on the
# harness and the RTL, with the fault applied if one is given, and leaves the
# task's status in $$result and its wall time in $$elapsed
define run_proof
rm -rf $(1) && mkdir -p $(1); \
cp $(CONTROL_PROOF_HARNESS) $(1)/ && cp -r rtl $(1)/rtl; \
if [ -n "$(3)" ] && ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $(1) < "$(3)" > $(1)/patch.log 2>&1; then \
    echo "$(3) does not apply: $$(head -1 $(1)/patch.log)"; exit 1; \
fi; \
start=$$SECONDS; rc=0; \
(cd $(1) && timeout $(CONTROL_PROOF_TIMEOUT) taskset -c $(CONTROL_CPUS) sby -f -d work core_copy.sby $(2) > sby.log 2>&1) || rc=$$?; \
elapsed=$$((SECONDS - start)); \
if [ $$rc -eq 124 ]; then result=TIMEOUT; else result=$$(cut -d ' ' -f 1 $(1)/work/status 2>/dev/null || echo ERROR); fi
endef

control-proof: $(CONTROL_PROOF_PASSED)
	@cat $^

$(CONTROL_PROOF_DIR)/%/passed: $(CONTROL_PROOF_HARNESS) $(RTL_FILES)
	@$(call run_proof,$(@D),$*,); \
	if [ "$$result" != PASS ]; then \
	    echo "$*: $$result after $$elapsed s, see $(@D)/sby.log"; tail -n 4 $(@D)/sby.log; exit 1; \
	fi; \
	echo "$*: PASS after $$elapsed s" > $@

# An equivalent mutant's verdict waits for the proof
$(patsubst %,$(CONTROL_MUTANT_DIR)/%/verdict,$(CONTROL_EQUIVALENT)): $(CONTROL_PROOF_PASSED)

# The proofs on faulty copies of the RTL, each of which must end FAIL with a
# counterexample. A block started without cfg_valid gives its first second
# result some 115 clk cycles after the reset, too deep for PDR to find within
# minutes, so that fault runs the bounded search under plain traffic instead.
CONTROL_PROOF_FAULT_DIR := $(CONTROL_PROOF_DIR)/faults

# $(call proof_fault,FAULT,TASK)
define proof_fault
	@$(call run_proof,$(CONTROL_PROOF_FAULT_DIR)/$(1),$(2),tests/formal/faults/$(1).patch); \
	trace=$$(grep -m1 -o 'failed assertion .*' $(CONTROL_PROOF_FAULT_DIR)/$(1)/sby.log || echo "no counterexample"); \
	echo "$(1) ($(2)): $$result after $$elapsed s, $$trace"; \
	[ "$$result" = FAIL ] || { tail -n 4 $(CONTROL_PROOF_FAULT_DIR)/$(1)/sby.log; exit 1; }
endef

control-proof-faults:
	$(call proof_fault,start_without_config,start_search)
	$(call proof_fault,capture_skips_copy,copy_after_capture)
