# Mutants of the code that the lean configuration adds or changes: the
# memory wrappers, the widths that follow from the capacities and every
# capacity rule, each run on the lean bench in the four-state simulator

LEAN_MUTANT_DIR := build/lean_mutants
LEAN_MUTANT_PATCHES ?= $(sort $(wildcard tests/lean_mutants/*.patch))
LEAN_MUTANT_NAMES := $(patsubst tests/lean_mutants/%.patch,%,$(LEAN_MUTANT_PATCHES))
LEAN_MUTANT_VERDICTS := $(patsubst %,$(LEAN_MUTANT_DIR)/%/verdict,$(LEAN_MUTANT_NAMES))
LEAN_MUTANT_CPUS ?= 0-3
LEAN_MUTANT_JOBS ?= 4
LEAN_RUN_SECONDS ?= 300
LEAN_PERIOD_NS := $(call design_field,[str(design["clocks"][0]["period_ns"])])

# The synthesis selects the lean configuration by the top's parameter alone,
# while the bench selects it by MVR_LEAN. The parameter runs build the RTL
# without MVR_LEAN and with the top's LEAN set, so that a unit that does not
# take LEAN from the top fails the bench's capacity checks.
LEAN_PARAMETER_RUNS ?= +test=buffer_ahead +seed=6|+test=full +seed=12|+test=room +seed=20

# The kit's models of both configurations' macros, read in every build
LEAN_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_2P_core_behavioral_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_64x32_c2.v)
LEAN_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: lean-mutants lean-mutant-verdicts

# $(call lean_bench,FOLDER,RTL FOLDER,RUNS,KIND,STOP) runs each run of RUNS
# (one a line) on the RTL in RTL FOLDER, with the lean configuration selected
# by KIND (define or parameter), and writes one line a run to
# FOLDER/summary.txt, up to the first run that does not pass if STOP is set.
# A run passes when the simulator exits 0 and its last line is BENCH PASS. A
# run that outlives LEAN_RUN_SECONDS counts as a hang. MVR_CORE_PROBE lets
# the bench time the configuration's landing inside the RTL, as in make
# bench.
define lean_bench
mkdir -p $(1)/runs; \
printf '`define FUNCTIONAL\n`define MVR_CORE_PROBE\n' > $(1)/functional.sv; \
printf '`define MVR_LEAN\n' > $(1)/lean.sv; \
rtl=""; \
for file in $(RTL_FILES); do rtl="$$rtl $(2)/$$file"; done; \
if [ "$(4)" = parameter ]; then \
    mkdir -p $(1)/top && sed -E "s/^(  parameter bit LEAN = )mvr_config::LEAN_DEFAULT,$$/\11'b1,/" $(2)/rtl/mvr.sv > $(1)/top/mvr.sv; \
    rtl=$$(echo "$$rtl" | sed "s| $(2)/rtl/mvr.sv| $(1)/top/mvr.sv|"); \
    printf '%s\n' $(1)/functional.sv $(LEAN_SRAM_MODELS) $(LEAN_CELL_MODELS) $$rtl $(1)/lean.sv $(BENCH_FILES) > $(1)/files.f; \
else \
    printf '%s\n' $(1)/functional.sv $(1)/lean.sv $(LEAN_SRAM_MODELS) $(LEAN_CELL_MODELS) $$rtl $(BENCH_FILES) > $(1)/files.f; \
fi; \
: > $(1)/summary.txt; \
if [ "$(4)" = parameter ] && [ "$$(grep -c "^  parameter bit LEAN = 1'b1,$$" $(1)/top/mvr.sv)" -ne 1 ]; then \
    echo "BUILD top cannot set LEAN in the top's RTL" > $(1)/summary.txt; \
fi; \
while read -r run; do \
    ! grep -q '^BUILD' $(1)/summary.txt || break; \
    [ -z "$(5)" ] || ! grep -q '^FAIL' $(1)/summary.txt || break; \
    [ -n "$$run" ] || continue; \
    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
    log=$(1)/runs/$$name.log; \
    status=0; \
    timeout $(LEAN_RUN_SECONDS) taskset -c $(LEAN_MUTANT_CPUS) $(call run_four_state,$(1)/files.f,mvr_tb) $$run +period_ns=$(LEAN_PERIOD_NS) \
        > $$log 2>&1 || status=$$?; \
    last=$$(grep -v '^\s*$$' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
        echo "PASS $$name" >> $(1)/summary.txt; \
    elif [ $$status -eq 124 ]; then \
        echo "FAIL $$name hang: no end within $(LEAN_RUN_SECONDS) s" >> $(1)/summary.txt; \
    elif grep -q 'ERROR cannot read' $$log; then \
        echo "BUILD $$name $$(grep -m1 'ERROR cannot read' $$log)" >> $(1)/summary.txt; \
    elif ! grep -q 'BENCH\|FIGURE\|SRAM ACCESS' $$log; then \
        echo "BUILD $$name did not build or start: $$(grep -m1 -v '^\s*$$' $$log)" >> $(1)/summary.txt; \
    else \
        echo "FAIL $$name $$(grep -m1 -E 'ERROR|BENCH FAIL|[Aa]ssertion' $$log || echo "exit $$status: $$last")" >> $(1)/summary.txt; \
    fi; \
done < $(3)
endef

# $(call lean_memory_bench,FOLDER,RTL FOLDER) runs tb/unit/memory_tb.sv on
# the RTL in RTL FOLDER: the macro of every memory in both configurations,
# selected by the top's parameter, and a write and read of every word of each
# wrapper. It adds one line to FOLDER/summary.txt.
define lean_memory_bench
mkdir -p $(1); \
printf '`define FUNCTIONAL\n' > $(1)/functional.sv; \
rtl=""; \
for file in $(RTL_FILES); do rtl="$$rtl $(2)/$$file"; done; \
printf '%s\n' $(1)/functional.sv $(LEAN_SRAM_MODELS) $(LEAN_CELL_MODELS) $$rtl tb/unit/memory_tb.sv > $(1)/files.f; \
status=0; \
timeout $(LEAN_RUN_SECONDS) taskset -c $(LEAN_MUTANT_CPUS) $(call run_four_state,$(1)/files.f,memory_tb) > $(1)/memory.log 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1)/memory.log | tail -1)" = "MEMORY PASS" ]; then \
    echo "PASS memory" >> $(1)/summary.txt; \
elif ! grep -q 'MEMORY\|ERROR [a-z]' $(1)/memory.log; then \
    echo "BUILD memory did not build or start: $$(grep -m1 -v '^\s*$$' $(1)/memory.log)" >> $(1)/summary.txt; \
else \
    echo "FAIL memory $$(grep -m1 -E 'ERROR|MEMORY FAIL' $(1)/memory.log)" >> $(1)/summary.txt; \
fi
endef

# Every run of tests/bench_runs.txt, the runs that only the lean bench needs
# unless that list has their test, and the parameter runs
LEAN_RUN_LIST ?= tests/bench_runs.txt
LEAN_EXTRA_RUNS ?= +test=room +seed=20

$(LEAN_MUTANT_DIR)/runs.txt: $(LEAN_RUN_LIST) FORCE
	@mkdir -p $(@D)
	@{ sed -e 's/#.*//' -e 's/^ *//' -e 's/ *$$//' -e '/^$$/d' $<; echo '$(LEAN_EXTRA_RUNS)' | tr '|' '\n'; } \
	    | awk 'NF && !seen[$$1]++' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LEAN_MUTANT_DIR)/parameter_runs.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LEAN_PARAMETER_RUNS)' | tr '|' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LEAN_MUTANT_INPUTS := $(RTL_FILES) $(BENCH_FILES) tb/unit/memory_tb.sv $(LEAN_MUTANT_DIR)/runs.txt \
    $(LEAN_MUTANT_DIR)/parameter_runs.txt

# The unmutated RTL must pass every run and the memory bench
$(LEAN_MUTANT_DIR)/unmutated/passed: $(LEAN_MUTANT_INPUTS)
	@dir=$(abspath $(@D)); rm -rf $$dir && mkdir -p $$dir; \
	$(call lean_bench,$$dir/define,$(CURDIR),$(LEAN_MUTANT_DIR)/runs.txt,define); \
	$(call lean_bench,$$dir/parameter,$(CURDIR),$(LEAN_MUTANT_DIR)/parameter_runs.txt,parameter); \
	$(call lean_memory_bench,$$dir/memory,$(CURDIR)); \
	cat $$dir/define/summary.txt $$dir/parameter/summary.txt $$dir/memory/summary.txt > $$dir/summary.txt; \
	if grep -v '^PASS' $$dir/summary.txt; then echo "the unmutated lean bench does not pass"; exit 1; fi; \
	echo "unmutated: $$(grep -c '^PASS' $$dir/summary.txt) runs passed" | tee $@

# Each mutant runs every run until one fails, then the parameter runs, then
# the memory bench. A patch that does not apply, a failed build or a case
# file that cannot be read gives the verdict error, never caught.
$(LEAN_MUTANT_DIR)/%/verdict: tests/lean_mutants/%.patch $(LEAN_MUTANT_DIR)/unmutated/passed
	@dir=$(abspath $(@D)); \
	rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	changes=$$(sed -n 's/^Changes: \([a-z]*\).*/\1/p' $<); \
	if ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $$dir < $< > $$dir/patch.log 2>&1; then \
	    printf '%-30s %-9s %-28s %-9s %s\n' $* error - "$$changes" "patch does not apply: $$(head -1 $$dir/patch.log)" > $@; exit 0; \
	fi; \
	$(call lean_bench,$$dir/define,$$dir,$(LEAN_MUTANT_DIR)/runs.txt,define,stop); \
	if ! grep -q '^FAIL\|^BUILD' $$dir/define/summary.txt; then \
	    $(call lean_bench,$$dir/parameter,$$dir,$(LEAN_MUTANT_DIR)/parameter_runs.txt,parameter,stop); \
	    sed 's/^\([A-Z]*\) /\1 parameter:/' $$dir/parameter/summary.txt >> $$dir/define/summary.txt; \
	fi; \
	if ! grep -q '^FAIL\|^BUILD' $$dir/define/summary.txt; then \
	    $(call lean_memory_bench,$$dir/memory,$$dir); \
	    cat $$dir/memory/summary.txt >> $$dir/define/summary.txt; \
	fi; \
	cp $$dir/define/summary.txt $$dir/summary.txt; \
	first=$$(grep -m1 -v '^PASS' $$dir/summary.txt || true); \
	if [ -z "$$first" ] && [ -n "$(filter $*,$(LEAN_EQUIVALENT))" ]; then \
	    verdict=equivalent; run=-; line="every run passed, proved equal by lean-mutant-proof"; \
	elif [ -z "$$first" ]; then verdict=survived; run=-; line="every run passed"; \
	else \
	    verdict=$$(case "$$first" in FAIL*) echo caught;; *) echo error;; esac); \
	    run=$$(echo "$$first" | cut -d ' ' -f 2); line=$$(echo "$$first" | cut -d ' ' -f 3- | sed "s|$$dir/||g"); \
	fi; \
	printf '%-30s %-9s %-28s %-9s %s\n' $* $$verdict "$$run" "$$changes" "$$line" > $@

lean-mutant-verdicts: $(LEAN_MUTANT_VERDICTS)

# The ONE_FREE term of either buffer's slot accounting needs the first row of
# a window or block accepted, and the ready only takes it when the next row
# is the first, so it never reaches a port, in either configuration. Its
# mutants therefore survive every run. The verdict "equivalent" is given only
# once the mutated buffer is proved equal to the RTL's at its ports from
# reset, in the lean configuration at four lanes.
LEAN_EQUIVALENT := wc_one_free_early cb_one_free_early
LEAN_PROOF_DIR := $(LEAN_MUTANT_DIR)/proof
lean_proof_module = $(if $(filter wc_%,$(1)),mvr_window_cache,mvr_current_buffer)

# Sign-off's survivor 'GROUP == read_row[1:0]' stuck at 1 in the window
# cache (tests/mutants/21.patch) is proved again at the lean widths
LEAN_SIGNOFF_PROOFS := window_group_stuck

.PHONY: lean-mutant-proof
lean-mutant-proof: $(patsubst %,$(LEAN_PROOF_DIR)/%/passed,$(LEAN_EQUIVALENT) $(LEAN_SIGNOFF_PROOFS))
	@cat $^

$(LEAN_PROOF_DIR)/window_group_stuck/passed: tests/mutants/21.patch $(RTL_FILES)
ifeq ($(CONFIG),lean)
	$(call run_mutant_equivalence,$<,mvr_window_cache,clk,rst_n,$(@D)/equiv,LANES=4 LEAN=1)
	echo "window_group_stuck: mvr_window_cache with tests/mutants/21.patch proved equal to the RTL's at its ports" > $@
else
	@$(MAKE) --no-print-directory CONFIG=lean $@
endif

# The proof reads the lean macros' views, which CONFIG=lean selects
$(LEAN_PROOF_DIR)/%/passed: tests/lean_mutants/%.patch $(RTL_FILES)
ifeq ($(CONFIG),lean)
	$(call run_mutant_equivalence,$<,$(call lean_proof_module,$*),clk,rst_n,$(@D)/equiv,LANES=4 LEAN=1)
	echo "$*: $(call lean_proof_module,$*) with the mutant proved equal to the RTL's at its ports" > $@
else
	@$(MAKE) --no-print-directory CONFIG=lean $@
endif

$(patsubst %,$(LEAN_MUTANT_DIR)/%/verdict,$(LEAN_EQUIVALENT)): $(LEAN_MUTANT_DIR)/%/verdict: $(LEAN_PROOF_DIR)/%/passed

# The table, then the verdict: every mutant must be caught or proved
# equivalent
lean-mutants: $(LEAN_MUTANT_DIR)/runs.txt $(LEAN_MUTANT_DIR)/parameter_runs.txt
	@test -n "$(LEAN_MUTANT_PATCHES)" || { echo "no patches in tests/lean_mutants"; exit 1; }
	@$(MAKE) --no-print-directory -j $(LEAN_MUTANT_JOBS) lean-mutant-verdicts
	@printf '%-30s %-9s %-28s %-9s %s\n' mutant verdict "first failing run" changes "first error"
	@cat $(LEAN_MUTANT_VERDICTS) | tee $(LEAN_MUTANT_DIR)/table.txt
	@caught=$$(awk '$$2 == "caught"' $(LEAN_MUTANT_VERDICTS) | wc -l); \
	equivalent=$$(awk '$$2 == "equivalent"' $(LEAN_MUTANT_VERDICTS) | wc -l); \
	echo "$$caught of $(words $(LEAN_MUTANT_VERDICTS)) lean mutants caught, $$equivalent proved equivalent"; \
	[ $$((caught + equivalent)) -eq $(words $(LEAN_MUTANT_VERDICTS)) ] || { echo "a lean mutant was not caught"; exit 1; }
