# Patched copy of release 1.4

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.py)) tests/model_selftest.py \
	$(shell find tests/cases -type f | sort)
ECO_RUNS_ADDED := +test=short
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_DIR)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py,$(ECO_RUNS_ADDED))

# Copy the sources, apply every patch in order and point the design file at the copy
$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	@echo "Applying $(words $(ECO_PATCHES)) patches to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl model $(ECO_SRC)/
	cp -r tests/cases tests/model_selftest.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "Applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@.new $(foreach run,$(ECO_RUNS_ADDED),--run $(run))
	mv $@.new $@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)
