flow_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project_dir := $(patsubst %/,%,$(dir $(flow_dir)))

export DESIGN_NAME = triangle_setup
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(project_dir)/build/synth/triangle_setup.v
export SDC_FILE = $(project_dir)/constraints/triangle_setup.sdc

# libraries: LVT first, since it gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
macros = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars every scan flop, which would keep the resizer from sizing
# them once the flops are replaced. Cells without a scan twin stay barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHLx* DLLx* SDFL*

export LAYER_PARASITICS_FILE = $(flow_dir)/parasitics.tcl

# floorplan: the outline from the netlist, then macros, output stage and pins
export PRE_FLOORPLAN_TCL = $(flow_dir)/outline.tcl
export FOOTPRINT_TCL = $(flow_dir)/floorplan.tcl

# the plane port's registers in a strip at the east edge, filled to this
# share of its area; 0 leaves them in the output stage, as release 1.2 was built
export PORT_REGISTER_DENSITY ?= 0.4
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_replace.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl

# spare cell groups, fixed among the tap cells before any cell is placed
export POST_TAPCELL_TCL = $(flow_dir)/spare_cells.tcl

# 259 pln_ pins share the east edge between two memories, so pins take M6 as well as M4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# placement: scan chains and the unused revision ties after global
# placement, register cloning and repair after detailed placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/global_place_post.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(flow_dir)/clone_registers.tcl

# clock tree: every memory is clocked through its own gate, and timing
# is repaired after the constraints are read again with the tree in place
export PRE_CTS_TCL = $(flow_dir)/cts_prepare.tcl
export POST_CTS_TCL = $(flow_dir)/cts_repair.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1

# Output budgets are restated after the constraints are read, so that the
# router times their reference register as sign-off does (port_budgets.tcl).
# 0 leaves the router's own reading, as release 1.2 was built.
export RESTATE_OUTPUT_BUDGETS ?= 1

# Hold is repaired at both corners with 10 ps in hand. On the routed
# design of release 1.0, sign-off read up to 8.6 ps less hold at FF than
# the global-route estimate of the last repair, on endpoints to which that
# estimate gave 10 to 20 ps (runs/scan_hold.rst).
export HOLD_SLACK_MARGIN = 10

# signals on M2 to M7, M8 and M9 for the supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# timing repair on the extracted wires once the router is done (runs/route-eco.rst);
# ROUTE_ECO = 0 leaves the route as the router left it
export ROUTE_ECO ?= 1
export ROUTE_ECO_SETUP_MARGIN = 5
export ROUTE_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/route_eco.tcl

# final report: timing of each corner with its own reading of the parasitics
export POST_FINAL_REPORT_TCL = $(flow_dir)/final_timing.tcl

# The stock flow tracks only some hooks: a change to the others reruns the
# stage that sources them.
hook_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(hook_results)/2_1_floorplan.odb: $(flow_dir)/floorplan.tcl $(flow_dir)/outline.tcl $(flow_dir)/scan_replace.tcl $(flow_dir)/parasitics.tcl
$(hook_results)/2_3_floorplan_tapcell.odb: $(flow_dir)/spare_cells.tcl
$(hook_results)/3_3_place_gp.odb: $(flow_dir)/global_place_post.tcl $(flow_dir)/scan_stitch.tcl \
    $(flow_dir)/scan_chain.tcl $(flow_dir)/revision_ties.tcl
$(hook_results)/3_6_place_repair_timing.odb: $(flow_dir)/clone_registers.tcl $(flow_dir)/scan_chain.tcl
$(hook_results)/4_1_cts.odb: $(flow_dir)/cts_prepare.tcl $(flow_dir)/cts_repair.tcl $(flow_dir)/scan_order.tcl \
    $(flow_dir)/port_budgets.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(flow_dir)/final_timing.tcl $(flow_dir)/port_budgets.tcl
ifeq ($(ROUTE_ECO),1)
$(hook_results)/5_2_route.odb: $(flow_dir)/route_eco.tcl $(flow_dir)/port_budgets.tcl
endif
