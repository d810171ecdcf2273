# Project checks: scan shift through every chain of a netlist, unknown
# control outputs after reset from an unknown start, and the unit testbenches

SCAN_NETLIST ?= build/place/4_place.v
XCHECK_NETLIST ?=

.PHONY: scan-sim reset-xcheck unit

scan-sim:
	scripts/scan_shift_sim $(SCAN_NETLIST) --out build/scan_sim

# The RTL always, and a netlist as well when XCHECK_NETLIST names one
reset-xcheck:
	scripts/reset_xcheck --out build/reset_xcheck
	$(if $(XCHECK_NETLIST),scripts/reset_xcheck $(XCHECK_NETLIST) --out build/reset_xcheck)

# Back end, front end and control side, each at 4 and 8 lanes
unit:
	scripts/run_unit_benches.sh
