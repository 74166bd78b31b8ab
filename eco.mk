# Release 1.4: metal-only ECO on release 1.3's routed database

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

# The ECO starts only from release 1.3's routed layout as sign-off run 33 read it
ECO_START_DEF_SHA256 := 0c4f31bc874083269b3f83f3134a263c360dc26813622e844fa6b2b6d826a1d6

.PHONY: eco-start-check
eco-start-check: $(FINAL_GDS)
	@echo "$(ECO_START_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check --quiet \
		|| { echo "FAIL: $(FINAL_DEF) is not release 1.3's routed DEF"; exit 1; }
	@echo "Start DEF: release 1.3's, SHA-256 $(ECO_START_DEF_SHA256)"

# ECO stage on release 1.3's routed database, then the final report and the GDS merge of the ECO layout
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(LAYOUT_DIR)/reports/asap7/$(TOP)/eco
ECO_LOGS := $(abspath $(LAYOUT_DIR))/logs/asap7/$(TOP)/eco
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_SETUP_MARGIN := 45
ECO_HOLD_MARGIN := 8
ECO_LAYOUT_INPUTS := eco/short_row.tcl flow/extract.tcl flow/plane_bus_budget.tcl flow/global_route_prep.tcl \
	tools/plane_bus_routing.tcl tools/eco_tools.mk $(FUNC_SDC)

$(ECO_DIR)/layout.inputs: FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS) $(FINAL_DEF),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_RESULTS)/5_route.odb: $(FINAL_GDS) $(ECO_DIR)/layout.inputs
	$(MAKE) --no-print-directory eco-start-check
	@echo "Making the release 1.4 change on $(LAYOUT_RESULTS)/6_final.odb"
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DB=$(LAYOUT_RESULTS)/6_final.odb \
	ECO_START_SPEF=$(LAYOUT_RESULTS)/6_final.spef ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	PLANE_BUS_SDC=$(CURDIR)/$(FUNC_SDC) PLANE_BUS_ROUTING_TCL=$(CURDIR)/tools/plane_bus_routing.tcl \
	EXTRACT_TOOL=openroad EXTRACT_TCL=$(CURDIR)/flow/extract.tcl EXTRACT_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	EXTRACT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)" \
	$(call run_eco_layout,eco/short_row.tcl,$(ECO_LOGS)/5_eco.log)
	grep "^ECO:" $(ECO_LOGS)/5_eco.log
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
ECO_SIGNOFF_DIR := $(BUILD)/signoff_eco
ECO_VIEWS := VIEWS_LAYOUT=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views
ECO_VIEWS_CHECK := VIEWS_DIR=$(ECO_DIR)/views VIEWS_CHECK_RUN=$(ECO_SIGNOFF_DIR) VIEWS_CHECK_DIR=$(ECO_DIR)/views_check

.PHONY: eco-views eco-views-check eco-views-check-bad
eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_CHECK)

eco-views-check-bad:
	$(MAKE) --no-print-directory views-check-bad $(ECO_VIEWS_CHECK)

# Project checks on the ECO layout and the patched RTL, in a make of their own that points the checks at them
# The patched netlist goes only to the target check: given to the others, make would rebuild release 1.3's
# layout from it, since the floorplan depends on the netlist. The size breakdown takes release 1.3's netlist,
# from which every cell of the ECO layout comes: synthesis of the patched RTL numbers its unnamed cells anew,
# so by the patched netlist's names 119 of the layout's cells fit no row of the breakdown (run 40)
ECO_CHECKS := CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef FINAL_DEF=$(ECO_FINAL_DEF) \
	CHECKS_DIR=$(ECO_DIR)/checks SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json

.PHONY: eco-checks
eco-checks: $(ECO_FINAL_GDS) $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-scan check-scan-bad $(ECO_CHECKS)
	$(MAKE) --no-print-directory eco-reset-check cost-store-bench
	$(MAKE) --no-print-directory bank-latency RTL="$(ECO_RTL)" BANK_LATENCY_DIR=$(ECO_DIR)/bank_latency
	$(MAKE) --no-print-directory check-port-buffers check-port-buffers-bad $(ECO_CHECKS)
	$(MAKE) --no-print-directory check-spares $(ECO_CHECKS) SPARES_USED=$(ECO_REPORTS)/eco_changes.txt
	$(MAKE) --no-print-directory check-spares-bad check-spares-eco-bad
	$(MAKE) --no-print-directory size-breakdown $(ECO_CHECKS)
	$(MAKE) --no-print-directory eco-four-state-short-row four-state-short-row-bad eco-four-state-limits
	$(MAKE) --no-print-directory check-targets $(ECO_CHECKS) NETLIST=$(ECO_NETLIST) RTL="$(ECO_RTL)"
	$(MAKE) --no-print-directory bus-figures $(ECO_CHECKS)
	$(MAKE) --no-print-directory eco-views-check

# The spare check must fail on the ECO layout read without its change list, and on release 1.3's layout
# read with it, since the first has spares that drive nets and the second has the listed spares still tied
.PHONY: check-spares-eco-bad
check-spares-eco-bad: $(ECO_FINAL_GDS)
	@echo "Checking the ECO layout without its change list and release 1.3's layout with it"
	mkdir -p $(ECO_DIR)/checks
	python3 scripts/check_spares.py $(ECO_FINAL_DEF) $(LAYOUT_CHECK_LEFS) > $(ECO_DIR)/checks/spares_unlisted.log; test $$? -eq 1
	grep -q "spare_output_0_xor2/Y drives net eco_short_row_equal2, not nothing" $(ECO_DIR)/checks/spares_unlisted.log
	python3 scripts/check_spares.py $(FINAL_DEF) $(LAYOUT_CHECK_LEFS) --used $(ECO_REPORTS)/eco_changes.txt \
		> $(ECO_DIR)/checks/spares_start.log; test $$? -eq 1
	grep -q "spare_output_0_ao22/A1 is on net spare_output_0_low, still tied" $(ECO_DIR)/checks/spares_start.log
	@echo "The spare check failed both readings as it should"

# Spare table and map of the ECO layout, with each used spare and the net that it drives
.PHONY: eco-spare-table eco-spare-map
eco-spare-table: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory spare-table FINAL_DEF=$(ECO_FINAL_DEF) SPARES_USED=$(ECO_REPORTS)/eco_changes.txt

eco-spare-map: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory spare-map FINAL_DEF=$(ECO_FINAL_DEF) SPARES_USED=$(ECO_REPORTS)/eco_changes.txt

# Four-state reset check on the patched RTL and its synthesized netlist
ECO_VERIFY_DIR := $(ECO_DIR)/verify

.PHONY: eco-reset-check
eco-reset-check: $(ECO_NETLIST)
	mkdir -p $(ECO_VERIFY_DIR) $(VERIFY_DIR)
	$(call run_reset_check,$(ECO_RTL) $(MODEL_FILES) $(CELL_MODELS),$(ECO_VERIFY_DIR)/reset_rtl.log)
	$(call run_reset_check_netlist,$(ECO_NETLIST) $(MODEL_FILES),$(ECO_VERIFY_DIR)/reset_netlist.log)

# Sign-off of release 1.4: release 1.3's database, the ECO on it, the sign-off command on the ECO's
# configuration, then the project's checks on the ECO layout. The verdict is the command's last line.
.PHONY: signoff
signoff: $(ECO_FINAL_GDS) $(ECO_DESIGN) $(ECO_NETLIST) eco-views
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR) || true
	$(MAKE) --no-print-directory eco-checks
	python3 -c 'import json, sys; verdict = json.load(open("$(ECO_SIGNOFF_DIR)/report.json"))["verdict"]; print("Sign-off verdict:", verdict); sys.exit(verdict != "PASS")'

# Release run of release 1.4: the full sign-off with the release bars, where nothing may be open
ECO_RELEASE_DIR := $(BUILD)/signoff_eco_release

.PHONY: release
release: $(ECO_FINAL_GDS) $(ECO_DESIGN) $(ECO_NETLIST) eco-views
	signoff run signoff/$(TOP)_eco.toml --release -j $(SIGNOFF_JOBS) --out $(ECO_RELEASE_DIR)

# Picture of the used spares and the rerouted nets around the view side's registers
ECO_PICTURE := doc/eco_spares.png

.PHONY: eco-picture
eco-picture: $(ECO_FINAL_GDS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) ECO_CHANGES=$(ECO_REPORTS)/eco_changes.txt \
		PICTURE=$(abspath $(ECO_PICTURE)) PICTURE_AREA="495 0 625 95" \
		openroad -no_init -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@test -s $(ECO_PICTURE) && echo "Picture in $(ECO_PICTURE)"

# Bench of the patched copy through the sign-off command, for CI
.PHONY: eco-function
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco_function
