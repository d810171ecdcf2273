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

# The metal-only change on the 1.3 routed database, with the stage of the
# rehearsal and the change list of eco/1.4
R14_LAYOUT := $(R14_DIR)/layout
R14_ECO := --no-print-directory ECO_CHANGES=$(R14)/changes.tcl ECO_DIR=$(R14_LAYOUT)

.PHONY: r14-layout
r14-layout:
	$(MAKE) $(R14_ECO) metal-eco


# Proof of the changed layout's netlist against the 1.4 synthesis, register
# by register with scan held off; with r14-equiv it ties the layout to the
# 1.4 RTL
R14_EQUIV_LAYOUT_DIR := $(R14_DIR)/equiv_layout

.PHONY: r14-equiv-layout
r14-equiv-layout: $(R14_EQUIV_LAYOUT_DIR)/passed

$(STAMPS)/r14_equiv_layout.sha256: r14-layout $(R14_EQUIV_DIR)/passed FORCE
	$(call content_stamp,$(R14_SYNTH) $(R14_LAYOUT)/final.v $(R14_LAYOUT)/register_map.txt $(EQUIV_NETLIST_JOB) scripts/strip_outputs.py scripts/rename_instances.py,$(EQUIV_TOOL_VERSION))

# Used spare flops keep their instance names in the layout, so the proof
# pairs them with their registers by the stage's map
$(R14_EQUIV_LAYOUT_DIR)/passed: $(STAMPS)/r14_equiv_layout.sha256
	python3 scripts/rename_instances.py $(R14_LAYOUT)/final.v $(R14_LAYOUT)/register_map.txt $(R14_DIR)/final_registers.v
	$(call run_netlist_equivalence,$(R14_SYNTH),$(R14_DIR)/final_registers.v,$(R14_EQUIV_LAYOUT_DIR),scan_out,scan_en: 0)
	touch $@

include eco/1.4/bench.mk

# Sign-off of 1.4 as a release, and the specification's own checks, power
# runs and hand-off on its database. The sub-makes take the 1.4 files in
# place of the 1.3 ones and never remake them.
R14_SIGNOFF_CONFIG := signoff/$(TOP)_1.4.toml
R14_SIGNOFF_OUT := build/signoff/$(TOP)-1.4
R14_ON_LAYOUT := --no-print-directory ROUTE_DIR=$(R14_LAYOUT) FINAL_DEF=$(R14_LAYOUT)/final.def \
    FINAL_GDS=$(R14_LAYOUT)/final.gds FINAL_NETLIST=$(R14_LAYOUT)/final.v \
    SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) \
    HANDOFF_DIR=$(R14_DIR)/handoff HANDOFF_WORK=$(R14_DIR)/handoff_work POWER_OUT=$(R14_DIR)/power_final \
    SIGNOFF_POWER_DIR=$(R14_DIR)/signoff_power OWN_DESIGN=$(R14_DIR)/design.json OWN_OUT=$(R14_DIR) \
    SPARE_CHANGES=$(R14)/changes.tcl \
    -o $(R14_LAYOUT)/final.def -o $(R14_LAYOUT)/final.gds -o $(R14_LAYOUT)/final.odb -o $(R14_LAYOUT)/final.v

.PHONY: r14-own-checks r14-signoff-power r14-handoff r14-signoff r14-signoff-record r14-signoff-bench
r14-own-checks:
	$(MAKE) own-checks $(R14_ON_LAYOUT)

r14-signoff-power:
	$(MAKE) signoff-power $(R14_ON_LAYOUT)

r14-handoff:
	$(MAKE) handoff $(R14_ON_LAYOUT)
	cp $(R14_LAYOUT)/register_map.txt $(R14_DIR)/handoff/$(TOP)_register_map.txt

R14_CHECKS ?= r14-model-test r14-unit r14-bench r14-bench-on-1.3 r14-mutants r14-eco-faults r14-pin-order

r14-signoff: r14-src r14-equiv r14-layout r14-equiv-layout
	status=0; \
	signoff run $(R14_SIGNOFF_CONFIG) -j 8 --release $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF_OUT) || status=$$?; \
	signoff run $(R14_SIGNOFF_CONFIG) -j 6 --only drc --out $(R14_SIGNOFF_OUT).extra_drc > $(R14_SIGNOFF_OUT).extra_drc.log 2>&1 & \
	extra_drc=$$!; \
	$(MAKE) --no-print-directory $(R14_CHECKS) || status=1; \
	$(MAKE) --no-print-directory r14-own-checks || status=1; \
	$(MAKE) --no-print-directory r14-signoff-power || status=1; \
	wait $$extra_drc || status=1; \
	tail -n 4 $(R14_SIGNOFF_OUT).extra_drc.log; \
	$(MAKE) --no-print-directory r14-handoff || status=1; \
	exit $$status

r14-signoff-record: r14-src r14-equiv r14-layout
	signoff run $(R14_SIGNOFF_CONFIG) -j 8 --record --out $(R14_SIGNOFF_OUT).record

# The 1.4 configuration's lock, design and bench checks on the patched copy,
# for CI
r14-signoff-bench: r14-src
	signoff run $(R14_SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out $(R14_SIGNOFF_OUT).bench

# The stage's own checks on change lists that break them: each list names
# the message that must stop the stage. A list that routes, or stops on
# another message, fails the target.
R14_FAULT_LISTS := $(sort $(wildcard tests/eco_faults/*.tcl))
R14_FAULT_DIR := $(R14_DIR)/eco_faults

.PHONY: r14-eco-faults
r14-eco-faults: $(FINAL_DEF)
	@test -n "$(R14_FAULT_LISTS)" || { echo "no change lists in tests/eco_faults"; exit 1; }
	@status=0; \
	for list in $(R14_FAULT_LISTS); do \
	    name=$$(basename $$list .tcl); dir=$(R14_FAULT_DIR)/$$name; \
	    expected=$$(sed -n 's/^# expect: //p' $$list); \
	    rm -rf $$dir && mkdir -p $$dir/reports; \
	    if [ -z "$$expected" ]; then echo "$$name: no '# expect:' line"; status=1; continue; fi; \
	    if START_DB=$(ROUTE_DIR)/final.odb ECO_CHANGES=$$list SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	        RESULTS_DIR=$$dir REPORTS_DIR=$$dir/reports NUM_CORES=$(ROUTER_THREADS) \
	        taskset -c $(ROUTER_CPUS) $(call run_router,flow/metal_eco.tcl,$$dir/metal_eco.log) > /dev/null 2>&1; then \
	        echo "$$name: the stage ran to its end"; status=1; \
	    elif grep -qF "$$expected" $$dir/metal_eco.log; then \
	        echo "$$name: stopped as expected: $$expected"; \
	    else \
	        echo "$$name: stopped otherwise: $$(grep -m1 'metal_eco: .*' $$dir/metal_eco.log | tail -1)"; status=1; \
	    fi; \
	done; \
	exit $$status

# The pin order of the 1.4 DEF must be 1.3's, apart from the line that names
# its source
R14_PIN_ORDER := $(R14_DIR)/pin_order.rst

.PHONY: r14-pin-order
r14-pin-order:
	python3 scripts/pin_order.py $(R14_LAYOUT)/final.def --rst $(R14_PIN_ORDER)
	diff <(grep -v '^\.\. Generated by' doc/pin_order.rst) <(grep -v '^\.\. Generated by' $(R14_PIN_ORDER)) \
	    && echo "pin order of $(R14_LAYOUT)/final.def equals doc/pin_order.rst apart from its source line"

# The synthesized difference against 1.3: cells by kind, the registers added
# and changed (which must be those of eco/1.4/registers.txt), and the cells
# that copying their new cones onto the 1.3 layout would take
.PHONY: r14-cones
r14-cones: $(R14_SYNTH) $(SYNTH_NETLIST)
	python3 scripts/eco_cones.py --lib $(SLOW_LIBS) --old $(SYNTH_NETLIST) --new $(R14_SYNTH) \
	    --layout $(FINAL_NETLIST) --registers $(R14)/registers.txt --out $(R14_DIR)/cones.tcl \
	    | grep -v '^full: \|^over the limit: \|is clocked like' | tee $(R14_DIR)/cones.txt

# Worst paths into the added and changed registers, with the parasitics of
# the 1.4 sign-off run given (R14_SPEF_DIR)
R14_SPEF_DIR ?= $(R14_SIGNOFF_OUT)/parasitics
R14_PATHS := $(R14_DIR)/paths

.PHONY: r14-paths
r14-paths:
	@mkdir -p $(R14_PATHS)
	for mode in func shift; do for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner CHANGE_DB=$(R14_LAYOUT)/final.odb SPEF_DIR=$(R14_SPEF_DIR) \
	    CHANGE_REGISTERS=$(R14)/registers.txt CHANGE_MAP=$(R14_LAYOUT)/register_map.txt SDC_FILE=constraints/$(TOP)_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESULTS_DIR=$(R14_PATHS) REPORTS_DIR=$(R14_PATHS) NUM_CORES=$(ROUTER_THREADS) taskset -c $(ROUTER_CPUS) \
	    $(call run_router,flow/change_paths.tcl,$(R14_PATHS)/change_paths_$${mode}_$$corner.log) > /dev/null \
	    || { tail -20 $(R14_PATHS)/change_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h '^change_paths: .* slack' $(R14_PATHS)/change_paths_*.log

# Picture of the 1.4 layout with the spares that its change uses marked
# beside the free clusters, from the layout as built, which it never remakes
R14_SPARES_USED := $(R14_LAYOUT)/spares_used

.PHONY: r14-spare-image r14-spare-faults
r14-spare-image:
	@test -f $(R14_LAYOUT)/final.def || { echo "no $(R14_LAYOUT)/final.def: make r14-layout first"; exit 1; }
	@mkdir -p $(R14_LAYOUT)/reports $(R14_LAYOUT)/logs
	rm -f $(R14_SPARES_USED).tr
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py $(R14_LAYOUT)/final.def --settings $(SPARE_SETTINGS) \
	    --changes $(R14)/changes.tcl --markers $(R14_SPARES_USED).tr > $(R14_LAYOUT)/reports/spares_used.txt; \
	    tail -n 1 $(R14_LAYOUT)/reports/spares_used.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(R14_LAYOUT)/final.def IMAGE_FILE=$(R14_SPARES_USED).png \
	    IMAGE_USED=$(R14_SPARES_USED).tr taskset -c $(ROUTER_CPUS) openroad -gui -exit flow/spare_image.tcl \
	    > $(R14_LAYOUT)/logs/spare_image.log 2>&1 || { tail -20 $(R14_LAYOUT)/logs/spare_image.log; exit 1; }
	grep '^spare_image:' $(R14_LAYOUT)/logs/spare_image.log

# The spare check on faulty copies of the 1.4 change list, each of which
# must fail with the line given
R14_SPARE_FAULTS := $(R14_DIR)/spare_faults

# $(call spare_fault,NAME,SED SCRIPT,EXPECTED TEXT)
define spare_fault
	@sed -e '$(2)' $(R14)/changes.tcl > $(R14_SPARE_FAULTS)/$(1).tcl
	@! PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py $(R14_LAYOUT)/final.def --settings $(SPARE_SETTINGS) \
	    --changes $(R14_SPARE_FAULTS)/$(1).tcl > $(R14_SPARE_FAULTS)/$(1).txt \
	    || { echo "spare check passed the faulty change list $(1)"; exit 1; }
	@grep -F '$(3)' $(R14_SPARE_FAULTS)/$(1).txt \
	    || { echo "spare check on $(1) lacks: $(3)"; tail -n 3 $(R14_SPARE_FAULTS)/$(1).txt; exit 1; }
endef

r14-spare-faults:
	@test -f $(R14_LAYOUT)/final.def || { echo "no $(R14_LAYOUT)/final.def: make r14-layout first"; exit 1; }
	@mkdir -p $(R14_SPARE_FAULTS)
	$(call spare_fault,free_spare,$$a use_gate spare_c05_3 eco14_spare {A eco14_control_write},spare_c05_3/X unconnected)
	$(call spare_fault,missing_spare,s/^use_gate spare_c04_13 /use_gate spare_c04_31 /,spare spare_c04_31 is not in the DEF)
	$(call spare_fault,flop_tied,s/^use_flop spare_c08_0 /use_flop spare_c08_1 /,spare_c08_1/CLK on a tie)
	$(call spare_fault,unparsed,s/^use_gate spare_c04_13 eco14_address0 .*/use_gate spare_c04_13 eco14_address0/,cannot read use_gate line)
	$(call spare_fault,flop_outside,s/^use_flop spare_c08_0 {[^}]*}/use_flop spare_c08_0 {u_registers.config_acknowledge$$_DFF_PP0_}/,um outside c08)
	$(call spare_fault,flop_kind,s/^use_flop spare_c08_0 {[^}]*}/use_flop spare_c08_0 {u_accumulator.sum_xt\\[0\\]$$_DFF_PP0_}/,not a spare flop)
