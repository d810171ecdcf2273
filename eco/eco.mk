# Release 1.1: the ECO's patched copy of the project, its benches, and the
# layout stage on the 1.0 routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := design.json rtl tb model tests scripts

# Patched copy: the 1.0 tree with the patches in eco/, its case sets made
# again by the patched generator and model
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(STAMPS)/eco_src.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && python3 scripts/gen_cases.py > gen_cases.log
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	touch $@

# Synthesis of the patched RTL, with the 1.0 script and constraints, and
# its proof against the patched RTL
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-synth eco-equiv
eco-synth: $(ECO_SYNTH)
eco-equiv: $(ECO_EQUIV_DIR)/passed

$(STAMPS)/eco_synth.sha256: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) constraints/$(TOP)_common.tcl $(SYNTH_SCRIPT),$(SYNTH_TOOL_VERSION))

$(ECO_SYNTH): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH): $(STAMPS)/eco_synth.sha256
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(FUNC_SDC))

$(STAMPS)/eco_equiv.sha256: $(ECO_SYNTH) FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_SYNTH) $(EQUIV_JOB),$(EQUIV_TOOL_VERSION))

$(ECO_EQUIV_DIR)/passed: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_EQUIV_DIR)/passed: $(STAMPS)/eco_equiv.sha256
	$(call run_equivalence,$(ECO_SYNTH),$(ECO_SYNTH_DIR)/stages,$(ECO_EQUIV_DIR))
	touch $@

# Patch netlist: the changed registers' new cones, cut where the 1.0
# layout already has the net
ECO_PATCH := $(ECO_DIR)/patch.tcl

$(ECO_PATCH): $(ECO_SYNTH) $(SYNTH_NETLIST) $(FINAL_NETLIST) eco/registers.txt scripts/eco_patch.py scripts/netlist_reader.py
	python3 scripts/eco_patch.py --lib $(SLOW_LIBS) --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) \
	    --layout $(FINAL_NETLIST) --registers eco/registers.txt --prefix eco11 --out $@.new > $(ECO_DIR)/patch.log
	mv $@.new $@
	cat $(ECO_DIR)/patch.log

# The ECO stage on the 1.0 routed database
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DEF := $(ECO_ROUTE_DIR)/final.def
ECO_FINAL_GDS := $(ECO_ROUTE_DIR)/final.gds
ECO_FINAL_NETLIST := $(ECO_ROUTE_DIR)/final.v
ECO_SCRIPTS := flow/setup.tcl flow/eco.tcl flow/eco_settings.tcl flow/place_settings.tcl flow/route_settings.tcl

.PHONY: eco eco-gds
eco: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)

$(STAMPS)/eco_route.sha256: $(ECO_PATCH) $(FINAL_DEF) FORCE
	$(call content_stamp,$(ROUTE_DIR)/final.odb $(ECO_PATCH) $(ECO_SCRIPTS) $(SDC_FILES),)

$(ECO_FINAL_DEF): $(STAMPS)/eco_route.sha256
	@mkdir -p $(ECO_ROUTE_DIR)/logs $(ECO_ROUTE_DIR)/reports
	START_DB=$(ROUTE_DIR)/final.odb ECO_PATCH=$(ECO_PATCH) \
	    SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESULTS_DIR=$(ECO_ROUTE_DIR) REPORTS_DIR=$(ECO_ROUTE_DIR)/reports NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/eco.tcl,$(ECO_ROUTE_DIR)/logs/7_eco.log) > /dev/null \
	    || { tail -20 $(ECO_ROUTE_DIR)/logs/7_eco.log; exit 1; }
	grep -E '^7_[0-9a-z_]*:' $(ECO_ROUTE_DIR)/logs/7_eco.log

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds.py
	PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PYTHON_EXE) flow/gds.py $(ECO_FINAL_DEF) $@ > $(ECO_ROUTE_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE_DIR)/logs/gds.log; exit 1; }
	tail -3 $(ECO_ROUTE_DIR)/logs/gds.log
