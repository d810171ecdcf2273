# Refiner build: synthesis, layout, equivalence, bench and sign-off.
# Tool command lines are in tools/tools.mk, the layout's rules in flow/flow.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := mvr
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Empty LANES builds the RTL's default, which sign-off also reads
LANES ?=

# Memory configuration. The full one is the release; CONFIG=lean builds the
# lean one, with its own macros, under build/lean.
CONFIG ?= full
ifeq ($(CONFIG),full)
BUILD := build
LEAN :=
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
else ifeq ($(CONFIG),lean)
BUILD := build/lean
LEAN := 1
SRAM_MASTERS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_64x32_c2
else
$(error CONFIG is full or lean, not $(CONFIG))
endif

# Sources and clocks from the design description
design_field = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_field,design["files"])
CLOCK_PORTS := $(call design_field,[clock["port"] for clock in design["clocks"]])
BENCH_FILES := $(call design_field,design["bench"]["files"])
BENCH_DATA := $(call design_field,design["bench"]["data"])

FUNC_SDC := constraints/$(TOP)_func.sdc
# Every constraint file, for the layout stamps
SDC_FILES := $(FUNC_SDC) constraints/$(TOP)_shift.sdc constraints/$(TOP)_common.tcl

include tools/tools.mk

# Content stamps. A stage reruns when the content of its inputs or its
# settings changes, whatever the files' dates: the stamp is rewritten only
# when the hashes differ from the last run.
STAMPS := $(BUILD)/stamps
define content_stamp
	@mkdir -p $(@D)
	@for input in $(1); do [ -e "$$input" ] || { echo "missing input $$input"; exit 1; }; done
	@{ find $(1) -type f | LC_ALL=C sort | xargs sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Stage outputs
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# The full configuration's layout is release 1.6's, and release 1.7 changes it
# by metal alone. Its floorplan therefore takes a netlist synthesized from the
# sources with the registers unit as release 1.6 had it, which the patch
# eco/1.7/base.patch makes from a copy. The lean configuration lays out its
# own synthesis.
ifeq ($(CONFIG),full)
BASE_DIR := $(BUILD)/base
BASE_PATCH := eco/1.7/base.patch
BASE_REGISTERS := $(BASE_DIR)/rtl/$(TOP)_registers.sv
BASE_RTL_FILES := $(patsubst rtl/$(TOP)_registers.sv,$(BASE_REGISTERS),$(RTL_FILES))
BASE_SYNTH_DIR := $(BASE_DIR)/synth
LAYOUT_NETLIST := $(BASE_SYNTH_DIR)/$(TOP).v
else
LAYOUT_NETLIST := $(SYNTH_NETLIST)
endif
EQUIV_DIR := $(BUILD)/equiv
BENCH_DIR := build/bench

# Layout rules: flow/flow.mk builds these files
-include flow/flow.mk
include scripts/checks.mk
FLOORPLAN_DEF ?= build/floorplan/$(TOP).def
PLACE_DEF ?= build/place/4_place.def
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
ifeq ($(wildcard flow/flow.mk),)
$(FLOORPLAN_DEF) $(PLACE_DEF) gds check-floorplan:
	@echo "flow/flow.mk is missing, so nothing builds $@"; exit 1
endif

.PHONY: own-checks all synth equiv equiv-place equiv-mutants bench bench-lanes8 bench-thr-max model-test floorplan place early signoff-bench signoff ci clock-power

all: synth

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(FUNC_SDC) constraints/$(TOP)_common.tcl $(SYNTH_SCRIPT),LANES=$(LANES) LEAN=$(LEAN) $(SRAM_MASTERS) $(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	$(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC))

# The layout's base netlist: the registers unit of release 1.6 on a copy of
# the sources
ifeq ($(CONFIG),full)
.PHONY: base-synth
base-synth: $(LAYOUT_NETLIST)

$(STAMPS)/base_registers.sha256: FORCE
	$(call content_stamp,rtl/$(TOP)_registers.sv $(BASE_PATCH),)

$(BASE_REGISTERS): $(STAMPS)/base_registers.sha256
	mkdir -p $(@D)
	cp rtl/$(TOP)_registers.sv $@.new
	patch -s -F0 --no-backup-if-mismatch -r - $@.new < $(BASE_PATCH)
	mv $@.new $@

$(STAMPS)/base_synth.sha256: $(BASE_REGISTERS) FORCE
	$(call content_stamp,design.json $(BASE_RTL_FILES) $(FUNC_SDC) constraints/$(TOP)_common.tcl $(SYNTH_SCRIPT),LANES=$(LANES) LEAN=$(LEAN) $(SRAM_MASTERS) $(SYNTH_TOOL_VERSION))

$(LAYOUT_NETLIST): $(STAMPS)/base_synth.sha256
	$(call run_synthesis,$(BASE_SYNTH_DIR),$(FUNC_SDC),,$(BASE_RTL_FILES))
endif

# Equivalence of the synthesized netlist to the RTL
equiv: $(EQUIV_DIR)/passed

$(STAMPS)/equiv.sha256: $(EQUIV_NETLIST) FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(EQUIV_NETLIST) $(EQUIV_JOB),LANES=$(LANES) LEAN=$(LEAN) $(SRAM_MASTERS) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_PORTS) $(EQUIV_TOOL_VERSION))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sha256
	$(call run_equivalence,$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_DIR))
	touch $@

# Equivalence of the placed netlist, with its scan chains, to the netlist
# that the layout starts from. Placement keeps every register's name, so the
# proof pairs them one to one; scan outputs leave both designs and scan_en is
# held low, so the functional logic is compared.
PLACE_NETLIST := $(PLACE_DIR)/4_place.v
EQUIV_PLACE_DIR := $(BUILD)/equiv_place

equiv-place: $(EQUIV_PLACE_DIR)/passed

$(STAMPS)/equiv_place.sha256: $(PLACE_DEF) $(EQUIV_DIR)/passed FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(PLACE_NETLIST) $(EQUIV_NETLIST_JOB) scripts/strip_outputs.py,$(EQUIV_TOOL_VERSION))

$(EQUIV_PLACE_DIR)/passed: $(STAMPS)/equiv_place.sha256
	$(call run_netlist_equivalence,$(LAYOUT_NETLIST),$(PLACE_NETLIST),$(EQUIV_PLACE_DIR),scan_out,scan_en: 0)
	touch $@

# The layout's base netlist against release 1.6. The release's RTL,
# constraints and synthesis script are synthesized again from its commit.
# The two netlists must match line by line once the macros' new scope is
# taken out of their instance names, and are proved equal register by
# register. CI, whose checkout may lack the history, compares the checksum
# alone.
RELEASE_COMMIT := 2aa14c7
RELEASE_DIR := build/release_1.6
RELEASE_RTL := $(addprefix $(RELEASE_DIR)/source/,$(filter-out rtl/mvr_config.sv,$(RTL_FILES)))

# The release netlist's checksum, for a checkout without the history
RELEASE_NETLIST_SHA256 := 4373e47bd4e59345cae28fbd790b7e13a93a31e0b5b65f10f08b4949c6d7267d

.PHONY: release-netlist release-netlist-checksum
release-netlist-checksum: $(LAYOUT_NETLIST)
	@[ "$(CONFIG)" = full ] || { echo "release 1.6 is the full configuration"; exit 1; }
	@checksum=$$(sed 's/\.memory\.macro/.macro/g' $(LAYOUT_NETLIST) | sha256sum | cut -d' ' -f1); \
	echo "renamed netlist $$checksum"; \
	echo "release 1.6     $(RELEASE_NETLIST_SHA256)"; \
	if [ "$$checksum" = "$(RELEASE_NETLIST_SHA256)" ]; then echo "NETLIST SAME AS RELEASE 1.6"; else echo "NETLIST DIFFERS FROM RELEASE 1.6"; exit 1; fi

release-netlist: release-netlist-checksum
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/source
	git archive $(RELEASE_COMMIT) rtl constraints tools/synth.tcl | tar -x -C $(RELEASE_DIR)/source
	$(call run_synthesis,$(RELEASE_DIR)/synth,$(RELEASE_DIR)/source/$(FUNC_SDC),$(RELEASE_DIR)/source/tools/synth.tcl,$(RELEASE_RTL))
	python3 scripts/netlist_compare.py $(RELEASE_DIR)/synth/$(TOP).v $(LAYOUT_NETLIST) --rename .memory.macro=.macro \
	    | tee $(RELEASE_DIR)/compare.txt
	$(call run_netlist_equivalence,$(RELEASE_DIR)/synth/$(TOP).v,$(LAYOUT_NETLIST),$(RELEASE_DIR)/equiv,,)

# The base layout against release 1.6: the final DEF with the macros' new
# scope taken out of their instance names must have the release DEF's
# checksum
RELEASE_DEF_SHA256 := 30c996091c10be610e460af44e8aa2f310635f200e3f792c749975161fa121ea

.PHONY: release-def
release-def: $(FINAL_DEF)
	@[ "$(CONFIG)" = full ] || { echo "release 1.6 is the full configuration"; exit 1; }
	@checksum=$$(sed 's/\.memory\.macro/.macro/g' $(FINAL_DEF) | sha256sum | cut -d' ' -f1); \
	renamed=$$(grep -c '\.memory\.macro' $(FINAL_DEF)); \
	echo "final DEF $$(sha256sum < $(FINAL_DEF) | cut -d' ' -f1), $$renamed lines renamed"; \
	echo "renamed DEF $$checksum"; \
	echo "release 1.6 $(RELEASE_DEF_SHA256)"; \
	if [ "$$checksum" = "$(RELEASE_DEF_SHA256)" ]; then echo "DEF SAME AS RELEASE 1.6"; else echo "DEF DIFFERS FROM RELEASE 1.6"; exit 1; fi

# Survivors of sign-off's mutant draw that change no port, each proved on
# the module that it touches, from reset
EQUIV_MUTANT_DIR := build/equiv_mutants

equiv-mutants:
	$(call run_mutant_equivalence,tests/mutants/13.patch,mvr_registers,clk ring_clk,rst_n ring_rst_n,$(EQUIV_MUTANT_DIR)/13)
	$(call run_mutant_equivalence,tests/mutants/21.patch,mvr_window_cache,clk,rst_n,$(EQUIV_MUTANT_DIR)/21)

# Targeted mutants of the result assembly, which sign-off's drawn mutants
# never hit. Each must fail a bench run on a result or a sequencer
# assertion; a patch that does not apply, a failed build or an unreadable
# case file fails the target instead of counting as caught.
RESULT_MUTANT_DIR := build/result_mutants
RESULT_MUTANT_PATCHES := $(sort $(wildcard tests/result_mutants/*.patch))
RESULT_MUTANT_CPUS ?= 12-14
RESULT_MUTANT_JOBS ?= 3
RESULT_CAUGHT := ERROR result [0-9]+ \(entry [0-9]+\) is [0-9a-f]{8}, expected|%Error: mvr_sequencer\.sv:[0-9]+: Assertion failed

.PHONY: result-mutants
result-mutants:
	@test -n "$(RESULT_MUTANT_PATCHES)" || { echo "no patches in tests/result_mutants"; exit 1; }
	@status=0; \
	for patch in $(RESULT_MUTANT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    dir=$(abspath $(RESULT_MUTANT_DIR))/$$name; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	    if ! patch -s -F0 -p1 --no-backup-if-mismatch -r - -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	        echo "$$name: patch does not apply: $$(head -1 $$dir/patch.log)"; status=1; continue; \
	    fi; \
	    rtl=""; \
	    for file in $(RTL_FILES); do rtl="$$rtl $$dir/$$file"; done; \
	    MVR_RTL_FILES="$$rtl" MVR_BENCH_BUILD=$$dir/bench MVR_BENCH_JOBS=$(RESULT_MUTANT_JOBS) \
	        taskset -c $(RESULT_MUTANT_CPUS) scripts/run_bench.sh > $$dir/summary.txt 2>&1 || true; \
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
	        if echo "$$line" | grep -qE '$(RESULT_CAUGHT)'; then verdict=caught; run=$$failed; first=$$line; break; fi; \
	    done; \
	    printf '%-26s %-8s %-28s %s\n' $$name $$verdict "$$run" "$$first"; \
	    [ $$verdict = caught ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "a mutant of the result assembly was not caught"; fi; \
	exit $$status

# Top-level bench in the simulator, every run of tests/bench_runs.txt
bench: $(BENCH_DIR)/passed

$(STAMPS)/bench.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) tests/bench_runs.txt scripts/run_bench.sh,)

$(BENCH_DIR)/passed: $(STAMPS)/bench.sha256
	scripts/run_bench.sh
	touch $@

# The workload and a core reset run at eight lanes, the specification's
# other lane count
BENCH_LANES8_DIR := build/bench_lanes8
BENCH_LANES8_RUNS := "+test=workload" "+test=core_reset +seed=8"

bench-lanes8: $(BENCH_LANES8_DIR)/passed

$(STAMPS)/bench_lanes8.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) scripts/run_bench.sh,$(BENCH_LANES8_RUNS))

$(BENCH_LANES8_DIR)/passed: $(STAMPS)/bench_lanes8.sha256
	MVR_BENCH_LANES=8 MVR_BENCH_BUILD=$(BENCH_LANES8_DIR) scripts/run_bench.sh $(BENCH_LANES8_RUNS)
	touch $@

# The special_thr and thr_change runs on the thr_max set, at threshold 65535
# and between 65535 and 0. The runs load their sets by name from one folder,
# so a copy of tests/cases holds thr_max under those names.
BENCH_THR_MAX_DIR := build/bench_thr_max
BENCH_THR_MAX_RUNS := "+test=special_thr +seed=13" "+test=thr_change +seed=14"

bench-thr-max: $(BENCH_THR_MAX_DIR)/passed

$(STAMPS)/bench_thr_max.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) scripts/run_bench.sh,$(BENCH_THR_MAX_RUNS))

$(BENCH_THR_MAX_DIR)/passed: $(STAMPS)/bench_thr_max.sha256
	rm -rf $(BENCH_THR_MAX_DIR)/cases && mkdir -p $(BENCH_THR_MAX_DIR)/cases
	cp -r tests/cases/texture $(BENCH_THR_MAX_DIR)/cases/
	for name in special_thr fallback thr_change; do cp -r tests/cases/thr_max $(BENCH_THR_MAX_DIR)/cases/$$name; done
	MVR_BENCH_CASES=$(BENCH_THR_MAX_DIR)/cases MVR_BENCH_BUILD=$(BENCH_THR_MAX_DIR) scripts/run_bench.sh $(BENCH_THR_MAX_RUNS)
	touch $@

# The room run fills every buffer behind vout_ready and resets the core with
# them full. It runs beside the runs of tests/bench_runs.txt in the lean
# configuration, and on its own in the full one.
BENCH_ROOM_DIR := build/bench_room
BENCH_ROOM_RUNS := "+test=room +seed=20"

bench-room: $(BENCH_ROOM_DIR)/passed

$(STAMPS)/bench_room.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) scripts/run_bench.sh,$(BENCH_ROOM_RUNS))

$(BENCH_ROOM_DIR)/passed: $(STAMPS)/bench_room.sha256
	MVR_BENCH_BUILD=$(BENCH_ROOM_DIR) scripts/run_bench.sh $(BENCH_ROOM_RUNS)
	touch $@

# Lean configuration at RTL: MVR_LEAN turns the default of design and bench
# alike, and every run and case set of the full configuration runs again
BENCH_RUNS := $(shell sed -e 's/\#.*//' -e 's/^ *//' -e 's/ *$$//' -e '/^$$/d' -e 's/.*/"&"/' tests/bench_runs.txt)
BENCH_LEAN_DIR := build/bench_lean
BENCH_LEAN_LANES8_DIR := build/bench_lean_lanes8
BENCH_LEAN_THR_MAX_DIR := build/bench_lean_thr_max

.PHONY: bench-room bench-lean bench-lean-lanes8 bench-lean-thr-max unit-lean reset-xcheck-lean

bench-lean: $(BENCH_LEAN_DIR)/passed

$(STAMPS)/bench_lean.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) tests/bench_runs.txt scripts/run_bench.sh,$(BENCH_ROOM_RUNS))

$(BENCH_LEAN_DIR)/passed: $(STAMPS)/bench_lean.sha256
	MVR_BENCH_LEAN=1 MVR_BENCH_BUILD=$(BENCH_LEAN_DIR) scripts/run_bench.sh $(BENCH_RUNS) $(BENCH_ROOM_RUNS)
	touch $@

bench-lean-lanes8: $(BENCH_LEAN_LANES8_DIR)/passed

$(STAMPS)/bench_lean_lanes8.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) scripts/run_bench.sh,$(BENCH_LANES8_RUNS))

$(BENCH_LEAN_LANES8_DIR)/passed: $(STAMPS)/bench_lean_lanes8.sha256
	MVR_BENCH_LEAN=1 MVR_BENCH_LANES=8 MVR_BENCH_BUILD=$(BENCH_LEAN_LANES8_DIR) scripts/run_bench.sh $(BENCH_LANES8_RUNS)
	touch $@

bench-lean-thr-max: $(BENCH_LEAN_THR_MAX_DIR)/passed

$(STAMPS)/bench_lean_thr_max.sha256: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) scripts/run_bench.sh,$(BENCH_THR_MAX_RUNS))

$(BENCH_LEAN_THR_MAX_DIR)/passed: $(STAMPS)/bench_lean_thr_max.sha256
	rm -rf $(BENCH_LEAN_THR_MAX_DIR)/cases && mkdir -p $(BENCH_LEAN_THR_MAX_DIR)/cases
	cp -r tests/cases/texture $(BENCH_LEAN_THR_MAX_DIR)/cases/
	for name in special_thr fallback thr_change; do cp -r tests/cases/thr_max $(BENCH_LEAN_THR_MAX_DIR)/cases/$$name; done
	MVR_BENCH_LEAN=1 MVR_BENCH_CASES=$(BENCH_LEAN_THR_MAX_DIR)/cases MVR_BENCH_BUILD=$(BENCH_LEAN_THR_MAX_DIR) \
	    scripts/run_bench.sh $(BENCH_THR_MAX_RUNS)
	touch $@

unit-lean:
	MVR_UNIT_LEAN=1 scripts/run_unit_benches.sh

reset-xcheck-lean:
	scripts/reset_xcheck --lean --out build/reset_xcheck_lean

# Sign-off's twelve runs on the lean configuration's synthesized netlist, in
# the four-state simulator with the kit's cell models, with the flops
# starting unknown, at 1 and at three random states
LEAN_NETLIST := build/lean/synth/$(TOP).v
BENCH_LEAN_NETLIST_DIR := build/bench_lean_netlist
BENCH_LEAN_NETLIST_STARTS := unknown 1 random:1 random:2 random:3

# The lean synthesis is a stage of its own make run, since in that run the
# netlist is the synthesis target itself
.PHONY: bench-lean-netlist
bench-lean-netlist:
	$(MAKE) --no-print-directory CONFIG=lean synth
	$(MAKE) --no-print-directory $(BENCH_LEAN_NETLIST_DIR)/passed

$(STAMPS)/bench_lean_netlist.sha256: FORCE
	$(call content_stamp,design.json $(LEAN_NETLIST) $(BENCH_FILES) $(BENCH_DATA) scripts/run_bench_netlist.sh tools/tools.mk,$(BENCH_LEAN_NETLIST_STARTS))

$(BENCH_LEAN_NETLIST_DIR)/passed: $(STAMPS)/bench_lean_netlist.sha256
	status=0; \
	for start in $(BENCH_LEAN_NETLIST_STARTS); do \
	    echo "flops starting $$start"; \
	    MVR_BENCH_LEAN=1 MVR_BENCH_START=$$start MVR_BENCH_BUILD=$(BENCH_LEAN_NETLIST_DIR)/$$(echo $$start | tr : _) \
	        scripts/run_bench_netlist.sh $(LEAN_NETLIST) || status=1; \
	done; \
	exit $$status
	touch $@

# Reference model
model-test:
	python3 -m pytest -q tests

# Layout
floorplan: $(FLOORPLAN_DEF)

place: $(PLACE_DEF)

# Sign-off: constraints and taps on the placed design, the RTL checks, and
# the whole run on the finished layout
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).bench

# The same checks of the lean level
.PHONY: signoff-bench-lean
signoff-bench-lean:
	signoff run signoff/$(TOP)_lean.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_lean.bench

SIGNOFF_OUT := build/signoff/$(TOP)
FINAL_NETLIST := $(ROUTE_DIR)/final.v

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and the pin order
include scripts/reports.mk
-include flow/handoff.mk
include scripts/function.mk
include scripts/lean_mutants.mk

# Release 1.7: the register crossings' fix by metal alone on the release 1.6
# routed database, from the spare cells that eco/1.7/changes.tcl names
FIX_CHANGES := eco/1.7/changes.tcl
RELEASE_LAYOUT := $(BUILD)/release
RELEASE_NETLIST := $(RELEASE_LAYOUT)/final.v

.PHONY: release-layout release-equiv
release-layout: $(FINAL_DEF)
	$(MAKE) --no-print-directory ECO_CHANGES=$(FIX_CHANGES) ECO_DIR=$(RELEASE_LAYOUT) metal-eco

# Proof of the release netlist against the synthesized netlist of the
# sources, register by register with scan held off. The used spare flops
# keep their instance names, so the proof pairs them with their registers by
# the stage's map.
RELEASE_EQUIV_DIR := $(BUILD)/equiv_release

release-equiv: $(RELEASE_EQUIV_DIR)/passed

$(STAMPS)/equiv_release.sha256: release-layout $(EQUIV_DIR)/passed FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RELEASE_NETLIST) $(RELEASE_LAYOUT)/register_map.txt $(EQUIV_NETLIST_JOB) scripts/strip_outputs.py scripts/rename_instances.py,$(EQUIV_TOOL_VERSION))

$(RELEASE_EQUIV_DIR)/passed: $(STAMPS)/equiv_release.sha256
	mkdir -p $(RELEASE_EQUIV_DIR)
	python3 scripts/rename_instances.py $(RELEASE_NETLIST) $(RELEASE_LAYOUT)/register_map.txt $(RELEASE_EQUIV_DIR)/registers.v
	$(call run_netlist_equivalence,$(SYNTH_NETLIST),$(RELEASE_EQUIV_DIR)/registers.v,$(RELEASE_EQUIV_DIR)/proof,scan_out,scan_en: 0)
	touch $@

# The checks, power runs and hand-off on the release layout take its files
# in place of the base layout's and never remake them
ON_RELEASE := --no-print-directory ROUTE_DIR=$(RELEASE_LAYOUT) FINAL_DEF=$(RELEASE_LAYOUT)/final.def \
    FINAL_GDS=$(RELEASE_LAYOUT)/final.gds FINAL_NETLIST=$(RELEASE_NETLIST) SPARE_CHANGES=$(FIX_CHANGES) \
    -o $(RELEASE_LAYOUT)/final.def -o $(RELEASE_LAYOUT)/final.gds -o $(RELEASE_LAYOUT)/final.odb -o $(RELEASE_NETLIST)

.PHONY: release-own-checks release-signoff-power release-handoff release-clock-insertion release-pin-order release-timing release-image release-spare-image
release-own-checks:
	$(MAKE) own-checks $(ON_RELEASE)

release-signoff-power:
	$(MAKE) signoff-power $(ON_RELEASE)

release-handoff:
	$(MAKE) handoff $(ON_RELEASE)
	cp $(RELEASE_LAYOUT)/register_map.txt $(HANDOFF_DIR)/$(TOP)_register_map.txt

release-clock-insertion:
	$(MAKE) clock-insertion $(ON_RELEASE)

release-pin-order:
	$(MAKE) pin-order-check $(ON_RELEASE)

release-timing:
	$(MAKE) timing $(ON_RELEASE)

release-image:
	$(MAKE) route-image $(ON_RELEASE)

# The release layout with the spares that the fix uses marked
release-spare-image: release-layout
	python3 scripts/spare_report.py $(RELEASE_LAYOUT)/final.def --settings flow/spare_settings.tcl \
	    --changes $(FIX_CHANGES) --markers $(RELEASE_LAYOUT)/reports/spares_used.tr > $(RELEASE_LAYOUT)/reports/spares.txt
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE_DEF=$(RELEASE_LAYOUT)/final.def IMAGE_FILE=$(RELEASE_LAYOUT)/spares_used.png \
	    IMAGE_USED=$(RELEASE_LAYOUT)/reports/spares_used.tr \
	    taskset -c $(ROUTER_CPUS) openroad -gui -exit flow/spare_image.tcl > $(RELEASE_LAYOUT)/logs/spare_image.log 2>&1 \
	    || { tail -20 $(RELEASE_LAYOUT)/logs/spare_image.log; exit 1; }
	grep '^spare_image:' $(RELEASE_LAYOUT)/logs/spare_image.log

# A release run leaves the kit's extra DRC rules out at this size, so a
# second run of DRC alone keeps them, beside the own checks, the metal-only
# stage's fault lists on the base database, the pin order and the comparison
# of the base with release 1.6
SIGNOFF_FLAGS ?=
signoff: synth equiv release-layout release-equiv
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j 6 --only drc --out $(SIGNOFF_OUT).extra_drc > $(SIGNOFF_OUT).extra_drc.log 2>&1 & \
	extra_drc=$$!; \
	$(MAKE) --no-print-directory release-own-checks || status=1; \
	$(MAKE) --no-print-directory release-signoff-power || status=1; \
	$(MAKE) --no-print-directory eco-faults pin-order-fault || status=1; \
	$(MAKE) --no-print-directory release-pin-order release-clock-insertion congestion-map || status=1; \
	$(MAKE) --no-print-directory release-netlist release-def || status=1; \
	wait $$extra_drc || status=1; \
	tail -n 4 $(SIGNOFF_OUT).extra_drc.log; \
	$(MAKE) --no-print-directory release-handoff || status=1; \
	exit $$status

# A release compares its figures with runs/signoff.csv, which only a run of
# its own may renew
.PHONY: signoff-record
signoff-record: synth equiv release-layout release-equiv
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT).record

# The project's own checks on the final layout, each under its key in
# signoff/pending; power uses the parasitics that sign-off extracted
OWN_DESIGN ?= design.json
OWN_OUT ?= build
own-checks:
	status=0; \
	scripts/own_check floorplan python3 scripts/check_floorplan.py $(FINAL_DEF) || status=1; \
	scripts/own_check scan_shift scripts/scan_shift_sim $(FINAL_NETLIST) --out $(OWN_OUT)/scan_sim || status=1; \
	scripts/own_check reset_unknown_rtl scripts/reset_xcheck --design $(OWN_DESIGN) --out $(OWN_OUT)/reset_xcheck || status=1; \
	scripts/own_check reset_unknown scripts/reset_xcheck $(FINAL_NETLIST) --out $(OWN_OUT)/reset_xcheck || status=1; \
	scripts/own_check gated_share python3 scripts/gated_share.py $(FINAL_NETLIST) || status=1; \
	scripts/own_check power_ratios python3 scripts/power_runs.py $(FINAL_NETLIST) --design $(OWN_DESIGN) \
	    --odb $(ROUTE_DIR)/final.odb \
	    --spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef --signoff-report $(SIGNOFF_OUT)/report.json \
	    --out $(POWER_OUT) || status=1; \
	scripts/own_check antenna_strict scripts/antenna_strict $(FINAL_GDS) $(TOP) $(OWN_OUT)/antenna_strict || status=1; \
	scripts/own_check spares python3 scripts/spare_report.py $(FINAL_DEF) --settings flow/spare_settings.tcl $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES)) || status=1; \
	exit $$status

# Antenna rules on the final GDS with diodes not counted, for the SRAM inputs
.PHONY: antenna-strict
antenna-strict: $(FINAL_GDS)
	scripts/antenna_strict $(FINAL_GDS) $(TOP) build/antenna_strict

# Clock power ahead of the clock gates and behind them, from the activity of
# the last power runs
POWER_OUT ?= build/power_final
clock-power:
	POWER_LAYOUT=$(ROUTE_DIR)/final.odb POWER_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	    POWER_SDC=$(FUNC_SDC) POWER_ACTIVITY=$(POWER_OUT) taskset -c $(ROUTER_CPUS) \
	    $(call run_router,scripts/clock_power.tcl,$(POWER_OUT)/clock_power.log) > /dev/null \
	    || { tail -20 $(POWER_OUT)/clock_power.log; exit 1; }
	grep '^CLOCK POWER' $(POWER_OUT)/clock_power.log

# Everything that CI runs on a landing
CI_STEPS := model-test unit bench bench-lanes8 bench-thr-max equiv-mutants result-mutants \
    control-proof control-mutants lean-mutants signoff-bench signoff-bench-lean synth release-netlist-checksum place equiv equiv-place early \
    check-floorplan pin-order-fault bench-room bench-lean bench-lean-lanes8 bench-lean-thr-max unit-lean reset-xcheck-lean bench-lean-netlist
ci: $(CI_STEPS)
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

