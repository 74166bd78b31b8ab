# Layout settings for stereo_rerender on ASAP7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = stereo_rerender
export DESIGN_NICKNAME = stereo_rerender
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/func_1250.sdc

# Cells: LVT is the base flavour, SLVT serves critical paths, RVT is not used
export ASAP7_USE_VT = LVT SLVT

# Memories
MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram_256x64
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners: the SRAMs have a typical view only, which serves both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan: the core is 180 um high, and its width was frozen at RTL freeze at what 52% utilization of the
# synthesized cell and macro area needed then (687.42 um, release 1.0). The flow draws a first outline from the
# utilization and aspect ratio, and floorplan.tcl replaces it.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.265
export CORE_MARGIN = 2.16
export CORE_HEIGHT = 180.09
export CORE_WIDTH = 687.42
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io_place.tcl
export PIN_CONTRACT = $(FLOW_DIR)/pin_contract.def
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros, keep-outs and regions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps and power grid
export POST_TAPCELL_TCL = $(FLOW_DIR)/plane_buffers.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_checks.tcl

# Routing layers: the router reaches the M1 cell pins from M2, and nothing routes above M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export PLACE_REPAIR_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: BUFx12-class SLVT buffers, clock wires priced as M5, skew bounded so that the port registers
# stay near the mean arrival. SLVT shortens the tree, and with it the derated clock latency that every
# port budget, the plane bus most of all, pays. Timing repair runs in POST_CTS_TCL, after the SDC is read again.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 \
	-sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_prep.tcl
# Each SRAM's clock gate is sized up for the macro's 25 fF clock pin and hangs three stages above the nearest leaf
# buffer. Into that pin the gate is 13 ps slower than release 1.0's buffer at FF, and a tree stage is 14 to 18 ps.
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_L
export SRAM_CLOCK_LEVELS = 3
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export PLANE_BUS_BUDGET_TCL = $(FLOW_DIR)/plane_bus_budget.tcl
export PLANE_BUS_SDC = $(SDC_FILE)

# Timing repair: setup at the slow corner, hold at the fast one, with the routing ECO's hold margin. The ECO
# repairs hold on the extracted layout, which reads sign-off's slack to 0.1 ps, so a larger margin before
# routing only added delay cells (700 more with 12 ps, run 21).
export HOLD_SLACK_MARGIN = 6
# Setup is repaired to 45 ps, since release 1.3 must keep 40 ps at SS after routing; with no margin the first
# layout of its RTL routed to +32 ps (output timing's drop count and stage f's tap products, run 32)
export SETUP_SLACK_MARGIN = 45

# Global routing: the plane bus crossings are held to M7
export PLANE_BUS_ROUTING_TCL = $(PROJECT_ROOT)/tools/plane_bus_routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prep.tcl

# Detailed routing, then an ECO that moves the cells at any violation left and routes their nets again,
# and repairs hold on the extracted layout; the platform's filler and decap cells fill the rows after it.
# Release 1.3 must keep release 1.1's 7.6 ps of hold at FF. With 6 ps here the ECO left 6.9 ps on a line store
# SRAM data input, which sign-off read the same (6.87 ps), so the margin is 8 ps.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_prep.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN = 8

# Extraction after routing, for the routing ECO, the final report and the views, by OpenROAD's extractor from the
# DEF. The layout tool's own extraction put the clock tree 17 to 19 ps and the plane bus up to 8 ps shorter at SS
# than sign-off's, which reads the same rules in OpenROAD; this one gives sign-off's parasitics net for net.
export EXTRACT_TOOL = openroad
export EXTRACT_TCL = $(FLOW_DIR)/extract.tcl
export EXTRACT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)
export EXTRACT_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export EXTRACT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Final report: the DEF is extracted again into 6_final.spef, both corners read it, and the plane bus slack is recorded
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_checks.tcl
