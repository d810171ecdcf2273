# Hand-off to chip integration: layout, netlist, abstract, timing views,
# parasitics, constraints and pin order of the routed block

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
SIGNOFF_OUT ?= build/signoff/$(TOP)
FINAL_DB := $(ROUTE_DIR)/final.odb

# Corners of the timing views, with sign-off's names for them
HANDOFF_CORNERS := slow typ fast
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

HANDOFF_SDC := $(HANDOFF_WORK)/sdc/$(TOP)_func.sdc
HANDOFF_CONSTRAINTS := $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FILES)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef _pins.csv) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
    $(HANDOFF_CONSTRAINTS)

.PHONY: handoff pin-order-doc
handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) $$(find . -maxdepth 1 -name '*.spef' -printf '%f ') > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# $(call handoff_step,VIEW,SPEF): one view, in a router session of its own
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	FINAL_DB=$(FINAL_DB) HANDOFF_VIEW=$(1) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SPEF=$(2) \
	    PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(HANDOFF_DIR) REPORTS_DIR=$(HANDOFF_WORK) NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/handoff.tcl,$(HANDOFF_WORK)/logs/$(1).log) > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/logs/$(1).log
endef

# Copies of the layout, the netlist and the constraints
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(ROUTE_DIR)/final.v $@

$(HANDOFF_CONSTRAINTS): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Abstract with pins and obstructions
$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DEF) flow/handoff.tcl
	$(call handoff_step,abstract,)

# The functional constraints without the port drivers, for the timing views
$(HANDOFF_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	cp $(FUNC_SDC) $@
	grep -v '^set_driving_cell' constraints/$(TOP)_common.tcl > $(@D)/$(TOP)_common.tcl

# Parasitics of a corner: sign-off's SPEF if that run read this final DEF,
# the router's estimate otherwise. The note changes only when the choice or
# the SPEF does, so the view is remade only then.
$(HANDOFF_WORK)/%.parasitics: $(FINAL_DEF) FORCE
	@mkdir -p $(@D)
	@spef=$(SIGNOFF_OUT)/parasitics/$(signoff_corner_$*).spef; \
	read_def=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	    $(SIGNOFF_OUT)/report.json $(FINAL_DEF) 2>/dev/null || true); \
	if [ ! -f $$spef ]; then \
	    echo "estimate, no $$spef" > $@.new; \
	elif [ "$$read_def" != "$$(sha256sum < $(FINAL_DEF) | cut -d' ' -f1)" ]; then \
	    echo "estimate, $(SIGNOFF_OUT)/report.json names another $(FINAL_DEF) or none" > $@.new; \
	else \
	    echo "spef $$spef $$(sha256sum < $$spef | cut -d' ' -f1)" > $@.new; \
	fi; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(HANDOFF_WORK)/%.parasitics

# Timing view of a corner, with a copy of the SPEF it was made from
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/%.parasitics $(FINAL_DEF) $(HANDOFF_SDC) flow/handoff.tcl
	$(call handoff_step,$*,$$(awk '$$1 == "spef" {print $$2}' $<))
	spef=$$(awk '$$1 == "spef" {print $$2}' $<); copy=$(HANDOFF_DIR)/$(TOP)_$(signoff_corner_$*).spef; \
	if [ -n "$$spef" ]; then cp $$spef $$copy; else rm -f $$copy; echo "$*: $$(cat $<)"; fi

# Pin order along each edge, for the neighbours
$(HANDOFF_DIR)/$(TOP)_pins.csv: $(FINAL_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(FINAL_DEF) --csv $@

pin-order-doc: $(FINAL_DEF)
	python3 scripts/pin_order.py $(FINAL_DEF) --rst doc/pin_order.rst
