# Release 1.4: a metal-only functional change on the 1.3 routed database.
# The 1.4 RTL and bench are kept as patches on the 1.3 sources, which the
# build applies to a copy; the 1.3 tree builds as before.

R14 := eco/1.4
R14_DIR := build/r14
R14_SRC := $(R14_DIR)/src
R14_PATCHES := $(wildcard $(R14)/rtl.patch $(R14)/bench.patch)
R14_COPIED := design.json rtl tb model tests scripts/gen_cases.py scripts/run_bench.sh scripts/run_unit_benches.sh

# Patched copy: the 1.3 tree with the patches of eco/1.4, and its design
# description with paths from the project's root and the 1.4 runs
.PHONY: r14-src
r14-src: $(R14_DIR)/design.json

$(STAMPS)/r14_src.sha256: FORCE
	$(call content_stamp,$(R14_COPIED) $(R14_PATCHES) $(wildcard $(R14)/runs.txt) scripts/eco_design.py,)

$(R14_DIR)/design.json: $(STAMPS)/r14_src.sha256
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)/scripts
	cp -r $(filter-out scripts/%,$(R14_COPIED)) $(R14_SRC)/
	cp $(filter scripts/%,$(R14_COPIED)) $(R14_SRC)/scripts/
	for patch in $(R14_PATCHES); do patch -s -F0 -p1 -d $(R14_SRC) < $$patch; done
	python3 scripts/eco_design.py $(R14_SRC)/design.json $(R14_SRC) $@ $(addprefix --runs ,$(wildcard $(R14)/runs.txt))

# Synthesis of the 1.4 RTL, with the 1.3 script and constraints, and its
# proof against the 1.4 RTL
R14_SYNTH_DIR := $(R14_DIR)/synth
R14_SYNTH := $(R14_SYNTH_DIR)/$(TOP).v
R14_RTL_FILES := $(addprefix $(R14_SRC)/,$(RTL_FILES))
R14_EQUIV_DIR := $(R14_DIR)/equiv

.PHONY: r14-synth r14-equiv
r14-synth: $(R14_SYNTH)
r14-equiv: $(R14_EQUIV_DIR)/passed

$(STAMPS)/r14_synth.sha256: $(R14_DIR)/design.json FORCE
	$(call content_stamp,$(R14_RTL_FILES) $(FUNC_SDC) constraints/$(TOP)_common.tcl $(SYNTH_SCRIPT),$(SYNTH_TOOL_VERSION))

$(R14_SYNTH): RTL_FILES := $(R14_RTL_FILES)
$(R14_SYNTH): $(STAMPS)/r14_synth.sha256
	$(call run_synthesis,$(R14_SYNTH_DIR),$(FUNC_SDC))

$(STAMPS)/r14_equiv.sha256: $(R14_SYNTH) FORCE
	$(call content_stamp,$(R14_RTL_FILES) $(R14_SYNTH) $(EQUIV_JOB),$(EQUIV_TOOL_VERSION))

$(R14_EQUIV_DIR)/passed: RTL_FILES := $(R14_RTL_FILES)
$(R14_EQUIV_DIR)/passed: $(STAMPS)/r14_equiv.sha256
	$(call run_equivalence,$(R14_SYNTH),$(R14_SYNTH_DIR)/stages,$(R14_EQUIV_DIR))
	touch $@
