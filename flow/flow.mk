# Layout rules for the root Makefile: floorplan, scan and placement

PLACE_DIR := $(BUILD)/place
FLOORPLAN_DEF := $(PLACE_DIR)/1_floorplan.def
PLACE_DEF := $(PLACE_DIR)/4_place.def
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Each run takes four threads, pinned to its own cores
ROUTER_THREADS := 4
ROUTER_CPUS ?= 0-3

# Every layout step reads the configuration's macros, and the settings that
# a configuration other than the full one keeps in flow/$(CONFIG) in place of
# the full configuration's files of the same name
LAYOUT_SETTINGS := $(if $(filter-out full,$(CONFIG)),$(wildcard flow/$(CONFIG)/*.tcl))
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_CONFIG=$(CONFIG) SRAM_MASTERS='$(SRAM_MASTERS)'

FLOORPLAN_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/floorplan.tcl flow/floorplan_settings.tcl flow/pdn.tcl flow/scan_settings.tcl
SCAN_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/scan.tcl flow/scan_settings.tcl flow/place_settings.tcl
PLACE_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/place.tcl flow/place_checks.tcl flow/place_settings.tcl flow/congestion.tcl

# $(call layout_step,SCRIPT,LOG[,STAGE])
define layout_step
	@mkdir -p $(PLACE_DIR)/logs $(PLACE_DIR)/reports
	NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(FUNC_SDC) $(LAYOUT_ENV) \
	    RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR)/reports NUM_CORES=$(ROUTER_THREADS) STAGE=$(3) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,$(1),$(PLACE_DIR)/logs/$(2).log) > /dev/null \
	    || { tail -20 $(PLACE_DIR)/logs/$(2).log; exit 1; }
endef

# Floorplan, macro strips, pins and grid
$(STAMPS)/floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(FLOORPLAN_SCRIPTS),$(PLATFORM_DIR))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha256
	$(call layout_step,flow/floorplan.tcl,1_floorplan)
	grep -E '^(outline|macro|channel|pass-through)' $(PLACE_DIR)/logs/1_floorplan.log

# Scan flops and chains
$(STAMPS)/scan.sha256: $(FLOORPLAN_DEF) FORCE
	$(call content_stamp,$(FLOORPLAN_DEF) $(SCAN_SCRIPTS),)

$(PLACE_DIR)/2_scan.odb: $(STAMPS)/scan.sha256
	$(call layout_step,flow/scan.tcl,2_scan)
	cat $(PLACE_DIR)/reports/scan_chains.txt

# Placement, with the global-route estimate of congestion at its ends
$(STAMPS)/place.sha256: $(PLACE_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(PLACE_DIR)/2_scan.odb $(PLACE_SCRIPTS) $(SDC_FILES),)

$(PLACE_DEF): $(STAMPS)/place.sha256
	$(call layout_step,flow/place.tcl,4_place)
	$(call layout_step,flow/congestion.tcl,3_gpl_congestion,3_gpl)
	$(call layout_step,flow/congestion.tcl,4_place_congestion,4_place)
	grep -E '^(3_gpl|4_repair|4_place):' $(PLACE_DIR)/logs/4_place.log

# Floorplan rules on the placed design
FLOORPLAN_SETTINGS := $(or $(filter flow/$(CONFIG)/floorplan_settings.tcl,$(LAYOUT_SETTINGS)),flow/floorplan_settings.tcl)

.PHONY: check-floorplan place-images place-trial
check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --config $(CONFIG)

# A placed trial and its reports: the floorplan check, global-route overflow
# by region after global and detailed placement, the slow corner's paths by
# group and the pictures
place-trial: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF) --config $(CONFIG) | tee $(PLACE_DIR)/reports/check_floorplan.txt
	for stage in 3_gpl 4_place; do \
	    python3 scripts/congestion_map.py $(PLACE_DIR)/reports/$${stage}_congestion.rpt $(PLACE_DIR)/$$stage.def \
	        --settings $(FLOORPLAN_SETTINGS) || exit 1; echo; \
	done | tee $(PLACE_DIR)/reports/congestion_map.txt
	$(MAKE) --no-print-directory path-groups PATH_GROUPS_DB=$(PLACE_DIR)/4_place.odb PATH_GROUPS_DIR=$(PLACE_DIR)/path_groups
	$(MAKE) --no-print-directory place-images

# Pictures of the global and detailed placement
place-images: $(PLACE_DIR)/3_gpl.png $(PLACE_DIR)/4_place.png

$(PLACE_DIR)/%.png: $(PLACE_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    taskset -c $(ROUTER_CPUS) openroad -gui -exit flow/image.tcl > $(PLACE_DIR)/logs/$*_image.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/logs/$*_image.log; exit 1; }

# Clock trees, routing and the final layout
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
CTS_DB := $(CTS_DIR)/5_cts.odb
ROUTE_DB := $(ROUTE_DIR)/6_route.odb
FINAL_DEF := $(ROUTE_DIR)/final.def
FINAL_GDS := $(ROUTE_DIR)/final.gds
SHIFT_SDC := constraints/$(TOP)_shift.sdc

CTS_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/cts.tcl flow/cts_settings.tcl flow/place_settings.tcl \
    flow/spares.tcl flow/spare_settings.tcl
ROUTE_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/route.tcl flow/route_settings.tcl flow/place_settings.tcl flow/cts_settings.tcl
FINISH_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/finish.tcl flow/route_settings.tcl

# $(call route_step,SCRIPT,FOLDER,LOG): a stage after placement, in its own folder
define route_step
	@mkdir -p $(2)/logs $(2)/reports
	PLACE_DB=$(PLACE_DIR)/4_place.odb CTS_DB=$(CTS_DB) ROUTE_DB=$(ROUTE_DB) \
	    SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) $(LAYOUT_ENV) \
	    RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,$(1),$(2)/logs/$(3).log) > /dev/null \
	    || { tail -20 $(2)/logs/$(3).log; exit 1; }
endef

.PHONY: cts route gds
cts: $(CTS_DB)
route: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Clock trees, macro clocks ahead of the registers, repair at both corners
$(STAMPS)/cts.sha256: $(PLACE_DEF) FORCE
	$(call content_stamp,$(PLACE_DIR)/4_place.odb $(CTS_SCRIPTS) $(SDC_FILES),)

$(CTS_DB): $(STAMPS)/cts.sha256
	$(call route_step,flow/cts.tcl,$(CTS_DIR),5_cts)
	grep -E '^(macro clock|5_[0-9a-z_]*:)' $(CTS_DIR)/logs/5_cts.log

# Global and detailed route
$(STAMPS)/route.sha256: $(CTS_DB) FORCE
	$(call content_stamp,$(CTS_DB) $(ROUTE_SCRIPTS) $(SDC_FILES),)

$(ROUTE_DB): $(STAMPS)/route.sha256
	$(call route_step,flow/route.tcl,$(ROUTE_DIR),6_route)
	grep -E '^6_[0-9a-z_]*:' $(ROUTE_DIR)/logs/6_route.log

# Final database, DEF and netlist
$(FINAL_DEF): $(ROUTE_DB) $(FINISH_SCRIPTS) $(SDC_FILES)
	$(call route_step,flow/finish.tcl,$(ROUTE_DIR),6_final)
	grep -E '^final:' $(ROUTE_DIR)/logs/6_final.log

# Layout merged with the kit's cells and SRAMs
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	PDK_ROOT=$(PDK_ROOT) $(LAYOUT_ENV) \
	    $(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(ROUTE_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/logs/gds.log; exit 1; }
	tail -3 $(ROUTE_DIR)/logs/gds.log

# Metal-only change on the routed database, from a list of changes that a
# fix brings (ECO_CHANGES), into its own folder
ECO_CHANGES ?=
ECO_DIR ?= $(BUILD)/metal_eco
ECO_DEF := $(ECO_DIR)/final.def
ECO_GDS := $(ECO_DIR)/final.gds
# Layers that the change must leave as released: the grid's top layers
ECO_HELD_LAYERS ?= TopVia1,TopMetal1,TopVia2,TopMetal2
ECO_SCRIPTS := flow/setup.tcl $(LAYOUT_SETTINGS) $(ROUTER_HOOKS) flow/metal_eco.tcl flow/eco_settings.tcl flow/place_settings.tcl flow/route_settings.tcl

ECO_STAMP := $(STAMPS)/metal_eco_$(notdir $(ECO_DIR)).sha256

$(ECO_STAMP): $(FINAL_DEF) FORCE
	$(call content_stamp,$(ROUTE_DIR)/final.odb $(ECO_CHANGES) $(ECO_SCRIPTS) $(SDC_FILES),)

$(ECO_DEF): $(ECO_STAMP)
	@test -n "$(ECO_CHANGES)" || { echo "ECO_CHANGES names no list of changes"; exit 1; }
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	START_DB=$(ROUTE_DIR)/final.odb ECO_CHANGES=$(ECO_CHANGES) SDC_FILE=$(FUNC_SDC) $(LAYOUT_ENV) \
	    RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/metal_eco.tcl,$(ECO_DIR)/logs/metal_eco.log) > /dev/null \
	    || { tail -20 $(ECO_DIR)/logs/metal_eco.log; exit 1; }
	grep -E '^metal_eco:' $(ECO_DIR)/logs/metal_eco.log
	python3 scripts/layer_changes.py $(FINAL_DEF) $@ --held $(ECO_HELD_LAYERS) | tee $(ECO_DIR)/reports/layer_changes.txt

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	PDK_ROOT=$(PDK_ROOT) $(LAYOUT_ENV) \
	    $(PYTHON_EXE) flow/gds.py $(ECO_DEF) $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	tail -3 $(ECO_DIR)/logs/gds.log

.PHONY: metal-eco eco-faults
metal-eco: $(ECO_GDS)

# The stage's own checks on change lists in tests/eco_faults, on the routed
# database. A list names in one '# expect:' line either 'routes', where the
# stage must run to its end and route clean, or the message that must stop
# it, as a pattern that the whole stopping message (eco_stop.txt) must match.
# A '*' stands for a name that the list looks up. A list that ends otherwise
# fails the target.
ECO_FAULT_LISTS := $(sort $(wildcard tests/eco_faults/*.tcl))
ECO_FAULT_DIR := $(BUILD)/eco_faults

eco-faults: $(FINAL_DEF)
	@test -n "$(ECO_FAULT_LISTS)" || { echo "no change lists in tests/eco_faults"; exit 1; }
	@status=0; \
	for list in $(ECO_FAULT_LISTS); do \
	    name=$$(basename $$list .tcl); dir=$(ECO_FAULT_DIR)/$$name; \
	    expected=$$(sed -n 's/^# expect: //p' $$list); \
	    count=$$(grep -c '^# expect: ' $$list || true); \
	    rm -rf $$dir && mkdir -p $$dir/reports; \
	    case "$$count:$$expected" in \
	        "1:routes"|"1:metal_eco: "?*) ;; \
	        *) echo "$$name: no single '# expect:' line with 'routes' or a metal_eco message"; status=1; continue;; \
	    esac; \
	    rc=0; \
	    START_DB=$(ROUTE_DIR)/final.odb ECO_CHANGES=$$list SDC_FILE=$(FUNC_SDC) $(LAYOUT_ENV) \
	        RESULTS_DIR=$$dir REPORTS_DIR=$$dir/reports NUM_CORES=$(ROUTER_THREADS) \
	        taskset -c $(ROUTER_CPUS) $(call run_router,flow/metal_eco.tcl,$$dir/metal_eco.log) > /dev/null 2>&1 || rc=$$?; \
	    stopped=; \
	    if [ -f $$dir/reports/eco_stop.txt ]; then stopped=$$(cat $$dir/reports/eco_stop.txt); fi; \
	    last=$$(sed -n '/^metal_eco: /p' $$dir/metal_eco.log 2> /dev/null | tail -1 || true); \
	    if [ "$$expected" = routes ]; then \
	        if [ $$rc -eq 0 ] && [ -z "$$stopped" ] && [ "$$last" = "metal_eco: routed clean" ] && [ -s $$dir/final.def ]; then \
	            echo "$$name: routed as expected: $$last"; \
	        else \
	            echo "$$name: did not route: $${stopped:-exit $$rc after '$$last'}"; status=1; \
	        fi; \
	    elif [ $$rc -eq 0 ]; then \
	        echo "$$name: the stage ran to its end"; status=1; \
	    elif [ -z "$$stopped" ]; then \
	        echo "$$name: stopped with no message of the stage, exit $$rc after '$$last'"; status=1; \
	    else \
	        case "$$stopped" in \
	            $$expected) echo "$$name: stopped as expected: $$stopped";; \
	            *) echo "$$name: stopped otherwise: $$stopped"; status=1;; \
	        esac; \
	    fi; \
	done; \
	exit $$status

# Picture of the routed layout, the one in the README
route-image: $(ROUTE_DIR)/final.png

$(ROUTE_DIR)/final.png: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    taskset -c $(ROUTER_CPUS) openroad -gui -exit flow/image.tcl > $(ROUTE_DIR)/logs/final_image.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/logs/final_image.log; exit 1; }

# Spare cell clusters: the report on the final layout, or on another DEF
# given as SPARE_DEF, and the picture of the routed layout with each
# cluster framed
SPARE_DEF ?= $(FINAL_DEF)
SPARE_REPORT ?= $(ROUTE_DIR)/reports/spares.txt
SPARE_SETTINGS := flow/spare_settings.tcl

.PHONY: spare-report spare-image
spare-report: $(SPARE_DEF)
	@mkdir -p $(dir $(SPARE_REPORT))
	$(LAYOUT_ENV) python3 scripts/spare_report.py $(SPARE_DEF) --settings $(SPARE_SETTINGS) \
	    | tee $(SPARE_REPORT)

spare-image: $(ROUTE_DIR)/spares.png

$(ROUTE_DIR)/spares.png: $(FINAL_DEF) flow/spare_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    taskset -c $(ROUTER_CPUS) openroad -gui -exit flow/spare_image.tcl > $(ROUTE_DIR)/logs/spare_image.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/logs/spare_image.log; exit 1; }
	grep '^spare_image:' $(ROUTE_DIR)/logs/spare_image.log

# The flow's own timing of the final database, both modes and corners, on
# its extraction and, beside it, on sign-off's parasitics: the correlation
# that the run records quote
TIMING_DIR := $(BUILD)/timing
.PHONY: timing
timing: $(FINAL_DEF)
	@mkdir -p $(TIMING_DIR)/flow $(TIMING_DIR)/signoff
	TIMING_DB=$(ROUTE_DIR)/final.odb SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) $(LAYOUT_ENV) \
	    RESULTS_DIR=$(TIMING_DIR)/flow REPORTS_DIR=$(TIMING_DIR)/flow NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/timing.tcl,$(TIMING_DIR)/flow/timing.log) > /dev/null \
	    || { tail -20 $(TIMING_DIR)/flow/timing.log; exit 1; }
	test -f $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "no sign-off parasitics in $(SIGNOFF_OUT)"; exit 1; }
	TIMING_DB=$(ROUTE_DIR)/final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	    $(LAYOUT_ENV) RESULTS_DIR=$(TIMING_DIR)/signoff REPORTS_DIR=$(TIMING_DIR)/signoff NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/timing.tcl,$(TIMING_DIR)/signoff/timing.log) > /dev/null \
	    || { tail -20 $(TIMING_DIR)/signoff/timing.log; exit 1; }
	grep -h '^timing:' $(TIMING_DIR)/flow/timing.log | sed 's/^/flow extraction  /'
	grep -h '^timing:' $(TIMING_DIR)/signoff/timing.log | sed 's/^/sign-off SPEF    /'

# Clock arrival from each clock port at the registers and the SRAMs, at the
# slow corner on sign-off's parasitics of the final database
CLOCK_INSERTION_DIR := $(BUILD)/clock_insertion
CLOCK_INSERTION_SPEF = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
.PHONY: clock-insertion
clock-insertion: $(FINAL_DEF)
	@test -f $(ROUTE_DIR)/final.odb || { echo "no database $(ROUTE_DIR)/final.odb"; exit 1; }
	@test -f $(CLOCK_INSERTION_SPEF) || { echo "no sign-off parasitics $(CLOCK_INSERTION_SPEF)"; exit 1; }
	@mkdir -p $(CLOCK_INSERTION_DIR)
	CLOCK_DB=$(ROUTE_DIR)/final.odb SPEF_FILE=$(CLOCK_INSERTION_SPEF) SDC_FILE=$(FUNC_SDC) $(LAYOUT_ENV) \
	    RESULTS_DIR=$(CLOCK_INSERTION_DIR) REPORTS_DIR=$(CLOCK_INSERTION_DIR) NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/clock_insertion.tcl,$(CLOCK_INSERTION_DIR)/clock_insertion.log) > /dev/null \
	    || { tail -20 $(CLOCK_INSERTION_DIR)/clock_insertion.log; exit 1; }
	cat $(CLOCK_INSERTION_DIR)/clock_insertion.txt
	grep -h '^clock_insertion: [a-z_]* registers' $(CLOCK_INSERTION_DIR)/clock_insertion.log

# Worst setup paths at the slow corner by path group, with the endpoints
# near failing in each, on a placed, clock-tree or routed database
PATH_GROUPS_DB ?= $(PLACE_DIR)/4_place.odb
PATH_GROUPS_DIR ?= $(BUILD)/path_groups
.PHONY: path-groups
path-groups:
	@test -f $(PATH_GROUPS_DB) || { echo "no database $(PATH_GROUPS_DB)"; exit 1; }
	@mkdir -p $(PATH_GROUPS_DIR)
	PATH_GROUPS_DB=$(PATH_GROUPS_DB) SDC_FILE=$(FUNC_SDC) $(LAYOUT_ENV) \
	    RESULTS_DIR=$(PATH_GROUPS_DIR) REPORTS_DIR=$(PATH_GROUPS_DIR) NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/path_groups.tcl,$(PATH_GROUPS_DIR)/path_groups.log) > /dev/null \
	    || { tail -20 $(PATH_GROUPS_DIR)/path_groups.log; exit 1; }
	cat $(PATH_GROUPS_DIR)/path_groups.txt

# Spacing that the pass-through bus keeps in the routed layout, measured from
# its wires against every other net's metal on the same layer
NDR_SPACING_DIR := $(BUILD)/ndr_spacing
.PHONY: ndr-spacing
ndr-spacing:
	@mkdir -p $(NDR_SPACING_DIR)
	$(LAYOUT_ENV) python3 scripts/ndr_spacing.py $(FINAL_DEF) --rule spaced_nets \
	    --csv $(NDR_SPACING_DIR)/nets.csv > $(NDR_SPACING_DIR)/summary.txt
	cat $(NDR_SPACING_DIR)/summary.txt

# Global-route overflow by floorplan region, at placement and at the route
# stage's first global route
.PHONY: congestion-map
congestion-map:
	@for report in $(PLACE_DIR)/reports/4_place_congestion.rpt $(ROUTE_DIR)/reports/6_1_congestion.rpt; do \
	    python3 scripts/congestion_map.py $$report $(PLACE_DEF) --settings $(FLOORPLAN_SETTINGS) || exit 1; echo; \
	done
