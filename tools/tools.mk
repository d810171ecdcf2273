# Tool invocations for the root Makefile: synthesis, equivalence, the router
# and the simulator. The Makefile sets TOP, LANES, LEAN, SRAM_MASTERS, RTL_FILES
# and CLOCK_PORTS.

GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
POPPY := poppy

# Versions go into the content stamps, so a new tool reruns its stages
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>&1 | head -1)
EQUIV_TOOL_VERSION := $(shell $(EQCHECK) --version 2>&1 | head -1)

# Slow-corner views, standard cells first since they set the units; the
# cells' views are the platform's, as sign-off reads them
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_JOB := tools/equiv.job

# Synthesis into folder $(1) with the constraints $(2); the script $(3) and
# the RTL files $(4) are the project's unless given
define run_synthesis
	rm -rf $(1) && mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_LANES='$(LANES)' SYNTH_LEAN='$(LEAN)' \
	    SYNTH_MACROS='$(SRAM_MASTERS)' SYNTH_FILES='$(or $(4),$(RTL_FILES))' \
	    $(GATESYN) --run-record $(1)/run.json $(or $(3),$(SYNTH_SCRIPT)) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(1)/synth.log
	cat $(1)/reports/timing.txt
endef

# Equivalence of netlist $(1), synthesized with the stages $(2), to the RTL,
# in folder $(3). The checker refuses links and inputs beside its job, so it
# runs in the real folder with its inputs in in/.
define run_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(if $(LANES),-G LANES=$(LANES)) $(if $(LEAN),-G LEAN=$(LEAN)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(RTL_FILES) > $(3)/ref.log 2>&1 \
	    || { tail -20 $(3)/ref.log; exit 1; }
	cp $(1) $(3)/in/netlist.v
	cp -r $(2) $(3)/in/stages
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@CLOCKS@|$(foreach port,$(CLOCK_PORTS),'$(port)',)|; s|,\]|]|" \
	    $(EQUIV_JOB) > $(3)/job.yaml
	$(if $(EQUIV_CONSTANTS),echo 'constants: {$(EQUIV_CONSTANTS)}' >> $(3)/job.yaml)
	cd "$$(realpath $(3))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(3)/run.log
endef

# Equivalence of netlist $(2) to the proven netlist $(1), register by
# register, in folder $(3), with scan outputs $(4) taken off both and the
# inputs $(5) held (a map such as "scan_en: 0").
EQUIV_NETLIST_JOB := tools/equiv_netlist.job
define run_netlist_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	python3 scripts/strip_outputs.py $(1) $(3)/in/golden.v $(4)
	python3 scripts/strip_outputs.py $(2) $(3)/in/netlist.v $(4)
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@CLOCKS@|$(foreach port,$(CLOCK_PORTS),'$(port)',)|; s|,\]|]|" \
	    $(EQUIV_NETLIST_JOB) > $(3)/job.yaml
	echo 'constants: {$(5)}' >> $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(3)/run.log
endef

# Proof that the mutant in patch $(1) leaves module $(2) equal to the RTL's
# at its ports from reset, with clocks $(3) and resets $(4) (port names,
# active low), in folder $(5), and the module's parameters $(6) (NAME=VALUE)
# if given. The checker takes word-level cells in the golden alone, so the
# mutant's reference is lowered to gate cells first.
MUTANT_JOB := tools/equiv_mutant.job
define run_mutant_equivalence
	rm -rf $(5) && mkdir -p $(5)/in $(5)/mutant
	cp -r rtl $(5)/mutant/
	patch -s -p1 -d $(5)/mutant < $(1)
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(6)) -o $(5)/in/ref.v $(RTL_FILES) \
	    > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	cd $(5)/mutant && $(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(6)) -o ../mutant_ref.v $(RTL_FILES) \
	    > ../mutant_ref.log 2>&1 || { tail -20 ../mutant_ref.log; exit 1; }
	yosys -q -l $(5)/lower.log -p 'read_liberty -lib $(SLOW_LIBS); read_verilog -icells $(5)/mutant_ref.v; hierarchy -top $(2); techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $(5)/in/mutant.v' \
	    > /dev/null || { tail -20 $(5)/lower.log; exit 1; }
	sed -e "s|@TOP@|$(2)|" \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@CLOCKS@|$(foreach port,$(3),'$(port)',)|; s|,\]|]|" \
	    -e "s|@RESETS@|$(foreach port,$(4),$(port): 0,)|; s|,}|}|" \
	    $(MUTANT_JOB) > $(5)/job.yaml
	cd "$$(realpath $(5))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(5)/run.log
endef

# The router runs one flow script: $(call run_router,SCRIPT,LOG). Steps
# that only this router has stand in tools/hooks, which the flow scripts
# source by name (flow_hook in flow/setup.tcl).
ROUTER_THREADS ?= 4
ROUTER_HOOKS := $(sort $(wildcard tools/hooks/*.tcl))
define run_router
	env FLOW_HOOKS=$(CURDIR)/tools/hooks $(LAYPNR) -no_init -no_splash -threads $(ROUTER_THREADS) -exit -log $(2) $(1)
endef

# The simulator, four-state, with the kit's cell and macro models
SIMULATOR := $(POPPY) sim

# Gate-level run for power: the kit's models without their timing, and the
# switching activity of instance $(4) from time $(5), in the bench's
# precision, written as SAIF to $(3). The bench's plusargs follow the call.
# $(call run_activity,FILES.f,TOP,SAIF,SCOPE,FROM)
SIMULATOR_THREADS ?= 4
define run_activity
	$(SIMULATOR) -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIMULATOR_THREADS) --activity $(3) --activity-scope $(4) --activity-from $(5)
endef

# Four-state run of testbench $(2) from file list $(1), with the kit's models
# without their timing. Plusargs follow the call.
# $(call run_four_state,FILES.f,TOP)
define run_four_state
	$(SIMULATOR) -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIMULATOR_THREADS)
endef

# The same with the cell models' flops and latches starting at $(3): 0, 1 or
# random:SEED in place of unknown
# $(call run_four_state_start,FILES.f,TOP,START)
define run_four_state_start
	$(SIMULATOR) -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIMULATOR_THREADS) -initreg $(3)
endef
