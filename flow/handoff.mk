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

# Each mode's constraints at each corner, named MODE_CORNER
HANDOFF_MODES := func shift
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef _pins.csv _port_reference.txt) $(HANDOFF_VIEWS) \
    $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(TOP)_$(case).sdc)
HANDOFF_NOTES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner).parasitics)

# Steps between, kept for a look after the run
.SECONDARY: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/ports/$(case).readback.tsv) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(corner).sdc $(HANDOFF_WORK)/flat/$(corner).tsv)

# How far a view may stray from the flat block's timing. An optimistic arc
# hides a miss at the chip, so it is held to 2 ps, 4% of the hold
# uncertainty; a pessimistic one only costs margin and may take 15 ps, 7% of
# the setup uncertainty. The table interpolation at the port loads and the
# view's own paths at the ring inputs stay within both.
VIEW_OPTIMISM_PS ?= 2
VIEW_PESSIMISM_PS ?= 15

.PHONY: handoff pin-order-doc
handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/views.txt $(REPORT_FILES)
	rm -f $(addprefix $(HANDOFF_DIR)/$(TOP),_func.sdc _shift.sdc _common.tcl)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES) $(REPORT_FILES)) \
	    $$(find . -maxdepth 1 -name '*.spef' -printf '%f ') > SHA256SUMS
	python3 scripts/handoff_manifest.py --top $(TOP) --signoff $(SIGNOFF_OUT)/report.json \
	    --def $(FINAL_DEF) --checksums $(HANDOFF_DIR)/SHA256SUMS --out $(HANDOFF_DIR)/MANIFEST.txt
	ls -l $(HANDOFF_DIR)

# $(call handoff_step,STEP,CORNER,SDC,OUTPUT,LOG,ENVIRONMENT): one step in
# a router session of its own, with the corner's parasitics
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/ports $(@D)
	FINAL_DB=$(FINAL_DB) HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_OUTPUT=$(4) $(6) \
	    HANDOFF_SPEF=$(if $(2),$$(awk '$$1 == "spef" {print $$2}' $(HANDOFF_WORK)/$(2).parasitics)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(ROUTER_THREADS) \
	    taskset -c $(ROUTER_CPUS) $(call run_router,flow/handoff.tcl,$(HANDOFF_WORK)/logs/$(5).log) > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(5).log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/logs/$(5).log
endef

# Copies of the layout and the netlist
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(ROUTE_DIR)/final.v $@

# Abstract with pins and obstructions
$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DEF) flow/handoff.tcl
	$(call handoff_step,abstract,,,$@,abstract)

# Parasitics of a corner: sign-off's SPEF, and only if that run read this
# final DEF, since views from an estimate would not be the block's. The note
# changes only when the SPEF does, so the views are remade only then.
$(HANDOFF_WORK)/%.parasitics: $(FINAL_DEF) FORCE
	@mkdir -p $(@D)
	@spef=$(SIGNOFF_OUT)/parasitics/$(signoff_corner_$*).spef; \
	read_def=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	    $(SIGNOFF_OUT)/report.json $(FINAL_DEF) 2>/dev/null || true); \
	if [ ! -f $$spef ]; then \
	    echo "handoff: no $$spef; run sign-off on this layout first"; exit 1; \
	elif [ "$$read_def" != "$$(sha256sum < $(FINAL_DEF) | cut -d' ' -f1)" ]; then \
	    echo "handoff: $(SIGNOFF_OUT)/report.json names another $(FINAL_DEF) or none"; exit 1; \
	fi; \
	echo "spef $$spef $$(sha256sum < $$spef | cut -d' ' -f1)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(HANDOFF_WORK)/%.parasitics

# Constraints of a mode at a corner, written by the timer from the committed
# ones with the port budgets' reference resolved into numbers, and the port
# delays that a fresh session must read back from them
written_ports = HANDOFF_PORTS=$(HANDOFF_WORK)/ports/$(1).written.tsv HANDOFF_REFERENCE=$(HANDOFF_WORK)/ports/$(1).reference.tsv

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(SDC_FILES) $(HANDOFF_NOTES) flow/handoff.tcl
	$(call handoff_step,constraints,$(call corner_of,$*),constraints/$(TOP)_$(call mode_of,$*).sdc,$@,$*,$(call written_ports,$*))

$(HANDOFF_WORK)/ports/%.readback.tsv: $(HANDOFF_DIR)/$(TOP)_%.sdc
	$(call handoff_step,readback,$(call corner_of,$*),$<,,$*_readback,HANDOFF_PORTS=$@)

# Where the port delays count from, for the integration notes; written only
# when every file reads back alone to the same port delays
$(HANDOFF_DIR)/$(TOP)_port_reference.txt: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/ports/$(case).readback.tsv) \
        scripts/check_constraints.py
	python3 scripts/check_constraints.py --top $(TOP) --sdc-dir $(HANDOFF_DIR) --ports $(HANDOFF_WORK)/ports \
	    --note $@ $(HANDOFF_CASES)

# Timing view of a corner from the functional constraints without port
# drivers, with a copy of the SPEF it was made from
$(HANDOFF_WORK)/sdc/%.sdc: $(HANDOFF_DIR)/$(TOP)_func_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/sdc/%.sdc flow/handoff.tcl
	$(call handoff_step,model,$*,$<,$@,$*)
	cp $$(awk '$$1 == "spef" {print $$2}' $(HANDOFF_WORK)/$*.parasitics) $(HANDOFF_DIR)/$(TOP)_$(signoff_corner_$*).spef

# The same ports timed flat on the block, and each view held against them
$(HANDOFF_WORK)/flat/%.tsv: $(HANDOFF_WORK)/sdc/%.sdc flow/handoff.tcl
	$(call handoff_step,flat,$*,$<,$@,$*_flat)

$(HANDOFF_WORK)/views.txt: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat/$(corner).tsv) \
        scripts/check_views.py
	python3 scripts/check_views.py --optimism-ps $(VIEW_OPTIMISM_PS) --pessimism-ps $(VIEW_PESSIMISM_PS) \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/$(TOP)_$(corner).lib \
	    $(HANDOFF_WORK)/flat/$(corner).tsv $(HANDOFF_WORK)/sdc/$(corner).sdc) > $@.new \
	    || { cat $@.new; rm -f $@.new $@; exit 1; }
	mv $@.new $@
	cat $@

# Pin order along each edge, for the neighbours
$(HANDOFF_DIR)/$(TOP)_pins.csv: $(FINAL_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(FINAL_DEF) --csv $@

pin-order-doc: $(FINAL_DEF)
	python3 scripts/pin_order.py $(FINAL_DEF) --rst doc/pin_order.rst

# The signal pins of the final DEF must lie along every edge in release
# 1.5's sequence, whatever their coordinates, with five VDD and five VSS pins
# on the north and south edges
PIN_SEQUENCE_REFERENCE := doc/pin_order_1.5.rst

.PHONY: pin-order-check pin-order-fault
pin-order-check: $(FINAL_DEF)
	python3 scripts/pin_sequence.py $(PIN_SEQUENCE_REFERENCE) $(FINAL_DEF)

# The same check on bad copies of the reference in tests/pin_sequence. Each
# names in an '.. expect:' line the difference that must stop the check.
PIN_SEQUENCE_FAULTS := $(sort $(wildcard tests/pin_sequence/*.rst))

pin-order-fault:
	@test -n "$(PIN_SEQUENCE_FAULTS)" || { echo "no bad inputs in tests/pin_sequence"; exit 1; }
	@status=0; \
	for case in $(PIN_SEQUENCE_FAULTS); do \
	    name=$$(basename $$case .rst); \
	    expected=$$(sed -n 's/^\.\. expect: //p' $$case); \
	    if [ -z "$$expected" ]; then echo "$$name: no '.. expect:' line"; status=1; continue; fi; \
	    rc=0; \
	    output=$$(python3 scripts/pin_sequence.py $(PIN_SEQUENCE_REFERENCE) $$case 2>&1) || rc=$$?; \
	    sed 's/^/    /' <<< "$$output"; \
	    if [ $$rc -eq 0 ]; then \
	        echo "$$name: passed the check"; status=1; \
	    elif grep -qxF "$$expected" <<< "$$output"; then \
	        echo "$$name: stopped as expected: $$expected"; \
	    else \
	        echo "$$name: stopped otherwise"; status=1; \
	    fi; \
	done; \
	exit $$status
