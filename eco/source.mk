# Patched copy of release 1.4

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.py)) tests/model_selftest.py \
	$(shell find tests/cases -type f | sort)
ECO_RUNS_REPLACED := late:late_short
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_DIR)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py,$(ECO_RUNS_REPLACED))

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
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@.new $(foreach run,$(ECO_RUNS_REPLACED),--replace $(run))
	mv $@.new $@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# The design script must refuse a bench of thirteen runs
.PHONY: eco-design-bad
eco-design-bad: $(ECO_DESIGN)
	@echo "Writing a design file with a thirteenth run"
	mkdir -p $(ECO_DIR)/design_bad
	python3 -c 'import json; design = json.load(open("design.json")); design["bench"]["plusargs"].append("+test=short"); \
		json.dump(design, open("$(ECO_DIR)/design_bad/design.json", "w"))'
	! python3 scripts/eco_design.py $(ECO_DIR)/design_bad/design.json $(ECO_SRC) $(ECO_DIR)/design_bad/out.json \
		$(foreach run,$(ECO_RUNS_REPLACED),--replace $(run)) > $(ECO_DIR)/design_bad/check.log 2>&1
	cat $(ECO_DIR)/design_bad/check.log
	grep -qx "eco_design: FAIL: 13 bench runs, more than the sign-off bench's 12" $(ECO_DIR)/design_bad/check.log
	test ! -e $(ECO_DIR)/design_bad/out.json
	@echo "The design script refused thirteen runs as it should"
