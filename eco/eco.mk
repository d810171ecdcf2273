# Release 1.1: the ECO's patched copy of the project, its benches, and the
# layout stage on the 1.0 routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := design.json rtl tb model tests scripts/gen_cases.py scripts/run_bench.sh scripts/run_unit_benches.sh

# Patched copy: the 1.0 tree with the patches in eco/, its case sets made
# again by the patched generator and model
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(STAMPS)/eco_src.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r $(filter-out scripts/%,$(ECO_COPIED)) $(ECO_SRC)/
	cp $(filter scripts/%,$(ECO_COPIED)) $(ECO_SRC)/scripts/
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

# Proof of the ECO's routed netlist against the patched RTL's synthesis,
# register by register with scan held off; with eco-equiv it ties the ECO
# netlist to the patched RTL
ECO_EQUIV_LAYOUT_DIR := $(ECO_DIR)/equiv_layout

.PHONY: eco-equiv-layout
eco-equiv-layout: $(ECO_EQUIV_LAYOUT_DIR)/passed

$(STAMPS)/eco_equiv_layout.sha256: $(ECO_FINAL_DEF) $(ECO_EQUIV_DIR)/passed FORCE
	$(call content_stamp,$(ECO_SYNTH) $(ECO_FINAL_NETLIST) $(EQUIV_NETLIST_JOB) scripts/strip_outputs.py,$(EQUIV_TOOL_VERSION))

$(ECO_EQUIV_LAYOUT_DIR)/passed: $(STAMPS)/eco_equiv_layout.sha256
	$(call run_netlist_equivalence,$(ECO_SYNTH),$(ECO_FINAL_NETLIST),$(ECO_EQUIV_LAYOUT_DIR),scan_out,scan_en: 0)
	touch $@

# Sign-off of the ECO, and the 1.0 targets' own checks, power runs and
# hand-off on its database. The sub-makes take the ECO's files in place of
# the 1.0 ones and never remake them.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT := build/signoff/$(TOP)-eco
ECO_ON_LAYOUT := --no-print-directory ROUTE_DIR=$(ECO_ROUTE_DIR) FINAL_DEF=$(ECO_FINAL_DEF) \
    FINAL_GDS=$(ECO_FINAL_GDS) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
    SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work POWER_OUT=$(ECO_DIR)/power_final \
    SIGNOFF_POWER_DIR=$(ECO_DIR)/signoff_power OWN_DESIGN=$(ECO_DIR)/design.json OWN_OUT=$(ECO_DIR) \
    -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS) -o $(ECO_ROUTE_DIR)/final.odb -o $(ECO_FINAL_NETLIST)

.PHONY: eco-own-checks eco-signoff-power eco-handoff eco-signoff eco-signoff-record
eco-own-checks:
	$(MAKE) own-checks $(ECO_ON_LAYOUT)

eco-signoff-power:
	$(MAKE) signoff-power $(ECO_ON_LAYOUT)

eco-handoff:
	$(MAKE) handoff $(ECO_ON_LAYOUT)

eco-signoff: eco-src eco-equiv eco-gds eco-equiv-layout
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --release --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 6 --only drc --out $(ECO_SIGNOFF_OUT).extra_drc > $(ECO_SIGNOFF_OUT).extra_drc.log 2>&1 & \
	extra_drc=$$!; \
	$(MAKE) --no-print-directory eco-model-test eco-unit eco-bench eco-bench-lanes8 eco-bench-on-1.0 eco-mutants || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff-power || status=1; \
	wait $$extra_drc || status=1; \
	tail -n 4 $(ECO_SIGNOFF_OUT).extra_drc.log; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	exit $$status

eco-signoff-record: eco-src eco-equiv eco-gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --record --out $(ECO_SIGNOFF_OUT).record

# The ECO configuration's lock, design and testbench checks on the patched
# copy, for CI
.PHONY: eco-signoff-bench
eco-signoff-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out $(ECO_SIGNOFF_OUT).bench

# Worst paths through the changed logic, with sign-off's parasitics
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	for corner in slow fast; do \
	    CORNER=$$corner ECO_DB=$(ECO_ROUTE_DIR)/final.odb SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    ECO_REGISTERS=eco/registers.txt SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESULTS_DIR=$(ECO_DIR)/paths REPORTS_DIR=$(ECO_DIR)/paths NUM_CORES=$(ROUTER_THREADS) taskset -c $(ROUTER_CPUS) \
	    $(call run_router,flow/eco_paths.tcl,$(ECO_DIR)/paths/eco_paths_$$corner.log) > /dev/null \
	    || { tail -20 $(ECO_DIR)/paths/eco_paths_$$corner.log; exit 1; }; \
	done
	grep -h '^eco_paths:' $(ECO_DIR)/paths/eco_paths_slow.log $(ECO_DIR)/paths/eco_paths_fast.log

# Picture of the ECO's region, doc/eco_region.png in the README
.PHONY: eco-image
eco-image: $(ECO_ROUTE_DIR)/eco_region.png

$(ECO_ROUTE_DIR)/eco_region.png: $(ECO_FINAL_DEF) flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_FILE=$@ ECO_PREFIX=eco11 \
	    taskset -c $(ROUTER_CPUS) openroad -gui -exit flow/eco_image.tcl > $(ECO_ROUTE_DIR)/logs/eco_image.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE_DIR)/logs/eco_image.log; exit 1; }
