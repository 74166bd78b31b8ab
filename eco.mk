# Release 1.2 ECO on release 1.1's routed database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(RTL) $(wildcard rtl/models/*.sv) $(wildcard model/*.py) $(shell find tests/cases -type f | sort)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Patched copy of the RTL, the model and the cases
$(ECO_DIR)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	@echo "Applying $(words $(ECO_PATCHES)) patches to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "Applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)
