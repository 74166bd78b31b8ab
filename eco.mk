# Release 1.2 ECO on release 1.1's routed database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(RTL) $(wildcard rtl/models/*.sv) $(wildcard model/*.py) tests/model_selftest.py \
	$(shell find tests/cases -type f | sort)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Patched copy of the RTL, the model and the cases
$(ECO_DIR)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	@echo "Applying $(words $(ECO_PATCHES)) patches to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl model $(ECO_SRC)/
	cp -r tests/cases tests/model_selftest.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "Applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(ECO_RTL))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	@echo "Synthesizing the patched copy"
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(ECO_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

include tools/eco_tools.mk

# ECO stage on release 1.1's routed database, then the final report and the GDS merge of the ECO layout
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(LAYOUT_DIR)/reports/asap7/$(TOP)/eco
ECO_LOGS := $(abspath $(LAYOUT_DIR))/logs/asap7/$(TOP)/eco
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_HOLD_MARGIN := 6
ECO_SETUP_MARGIN := 0
ECO_LAYOUT_INPUTS := eco/release12.tcl eco/sample_limit.tcl eco/input_buffers.tcl flow/extract.tcl flow/plane_bus_budget.tcl flow/global_route_prep.tcl \
	tools/plane_bus_routing.tcl tools/eco_tools.mk $(FUNC_SDC)

$(ECO_DIR)/layout.inputs: FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN))

$(ECO_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/6_final.odb $(ECO_DIR)/layout.inputs
	@echo "Making the release 1.2 changes on $(LAYOUT_RESULTS)/6_final.odb"
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DB=$(LAYOUT_RESULTS)/6_final.odb \
	ECO_START_SPEF=$(LAYOUT_RESULTS)/6_final.spef ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) PLANE_BUS_SDC=$(CURDIR)/$(FUNC_SDC) PLANE_BUS_ROUTING_TCL=$(CURDIR)/tools/plane_bus_routing.tcl \
	EXTRACT_TOOL=openroad EXTRACT_TCL=$(CURDIR)/flow/extract.tcl EXTRACT_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	EXTRACT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach lef,$(CHECK_LEFS),$(lef))" \
	$(call run_eco_layout,eco/release12.tcl,$(ECO_LOGS)/5_eco.log)
	grep "^ECO:" $(ECO_LOGS)/5_eco.log | grep -v " at (" 
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(LAYOUT_DIR)/final.inputs
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	FLOW_VARIANT=eco $(call run_layout,$(ECO_LOGS)/6_report.log,$(abspath $(ECO_RESULTS))/5_route.odb $(abspath $(ECO_RESULTS))/5_route.sdc)
	@grep -h "^Plane bus:" $(ECO_LOGS)/6_report.log

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.odb
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_FINAL_GDS)
	FLOW_VARIANT=eco $(call run_layout,gds,$(foreach name,5_route.odb 5_route.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc,$(abspath $(ECO_RESULTS))/$(name)) $(ECO_LOGS)/6_report.log)

.PHONY: eco-layout eco-final eco-gds
eco-layout: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_FINAL_GDS)

# Hand-off views of the ECO layout and their read-back against the ECO's sign-off run
ECO_VIEWS := VIEWS_LAYOUT=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views
ECO_VIEWS_CHECK := VIEWS_DIR=$(ECO_DIR)/views VIEWS_CHECK_RUN=$(BUILD)/signoff_eco VIEWS_CHECK_DIR=$(ECO_DIR)/views_check

.PHONY: eco-views eco-views-check eco-views-check-bad
eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_CHECK)

eco-views-check-bad:
	$(MAKE) --no-print-directory views-check-bad $(ECO_VIEWS_CHECK)

# Project checks on the ECO layout and the patched RTL, in a make of their own that points the checks at them.
# Nothing there depends on release 1.1's synthesis stamp, which the patched sources must never rewrite.
ECO_SIGNOFF_DIR := $(BUILD)/signoff_eco
ECO_CHECKS := CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_DIR=$(ECO_DIR)/checks \
	NETLIST=$(ECO_NETLIST) SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json
ECO_CASES_ARGUMENT = +cases=$(ECO_SRC)/tests/cases

.PHONY: eco-checks
eco-checks: $(ECO_FINAL_GDS) $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-scan check-scan-bad $(ECO_CHECKS)
	$(MAKE) --no-print-directory eco-reset-check cost-store-bench
	$(MAKE) --no-print-directory bank-latency RTL="$(ECO_RTL)" BANK_LATENCY_DIR=$(ECO_DIR)/bank_latency \
		BANK_LATENCY_PLUSARGS="+test=frames $(ECO_CASES_ARGUMENT) +period_ns=0.909"
	$(MAKE) --no-print-directory check-targets $(ECO_CHECKS) RTL="$(ECO_RTL)" \
		WORKLOAD_PLUSARGS="+test=workload $(ECO_CASES_ARGUMENT) +period_ns=0.909"
	$(MAKE) --no-print-directory bus-figures $(ECO_CHECKS)
	$(MAKE) --no-print-directory eco-views-check

# Four-state reset check on the patched RTL and its synthesized netlist
ECO_VERIFY_DIR := $(ECO_DIR)/verify

.PHONY: eco-reset-check
eco-reset-check: $(ECO_NETLIST)
	mkdir -p $(ECO_VERIFY_DIR) $(VERIFY_DIR)
	$(call run_reset_check,$(ECO_RTL) $(MODEL_FILES) $(CELL_MODELS),$(ECO_VERIFY_DIR)/reset_rtl.log)
	$(call run_reset_check_netlist,$(ECO_NETLIST) $(MODEL_FILES),$(ECO_VERIFY_DIR)/reset_netlist.log)

# Sign-off of release 1.2: release 1.1's database and views, the ECO on it, the sign-off command on the ECO's
# configuration, then the project's checks on the ECO layout. The verdict is the command's last line.
.PHONY: signoff
signoff: $(FINAL_GDS) views $(ECO_DESIGN) $(ECO_NETLIST) eco-views
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR) || true
	$(MAKE) --no-print-directory eco-checks
	python3 -c 'import json, sys; verdict = json.load(open("$(ECO_SIGNOFF_DIR)/report.json"))["verdict"]; print("Sign-off verdict:", verdict); sys.exit(verdict != "PASS")'

# Release run of release 1.2: the full sign-off with the release bars, where nothing may be open
ECO_RELEASE_DIR := $(BUILD)/signoff_eco_release

.PHONY: release
release: $(ECO_DESIGN) $(ECO_NETLIST) eco-views
	signoff run signoff/$(TOP)_eco.toml --release -j $(SIGNOFF_JOBS) --out $(ECO_RELEASE_DIR)

include eco/cases.mk

# Bench of the patched copy through the sign-off command, for CI
.PHONY: eco-function
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco_function

# Pictures of the ECO layout: the whole die, the sample limit beside the stage g registers and the west edge's
# input buffers, with the ECO's cells highlighted
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) PICTURE_DIR=$(abspath doc) \
		PICTURE_AREAS="sample_limit {585 85 640 127} input_buffers {0 20 30 186}" \
		openroad -no_init -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@test -s doc/eco_layout.png && test -s doc/eco_sample_limit.png && test -s doc/eco_input_buffers.png \
		&& echo "Pictures in doc/eco_layout.png, doc/eco_sample_limit.png and doc/eco_input_buffers.png"
