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
