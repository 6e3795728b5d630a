# taa_array, read by the ORFS Makefile
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR = $(PROJECT_ROOT)/flow/taa_array
TILE_VIEWS = $(PROJECT_ROOT)/build/flow/taa_tile/results/asap7/taa_tile/base
TILE_LEF = $(PROJECT_ROOT)/build/flow/taa_array/taa_tile.lef
SRAMS = fakeram_256x128 fakeram_256x64

# Design
export DESIGN_NAME     = taa_array
export DESIGN_NICKNAME = taa_array
export PLATFORM        = asap7
# The tile is read from its Liberty view alone. With its RTL beside the view,
# slang hands the black box parameters that it does not have.
export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/taa_pkg.sv \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE        = $(TOP_DIR)/flow.sdc
export TOP_SDC         = $(TOP_DIR)/flow.sdc
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setup.tcl

# Corners and cells
#
# The tile and the SRAMs are macros. Liberty of the tile is read for the
# black box and for timing, and the SRAMs have a typical view only.
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_VIEWS)/taa_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_VIEWS)/taa_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_VIEWS)/taa_tile_fast.lib
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_CANONICALIZE_TCL  = $(TOP_DIR)/synth_names.tcl

# Floorplan
#
# Strip sizes around the array of tiles, in um
export TOP_CHANNEL_ROWS   = 30
export TOP_ACT_WIDTH      = 6
export TOP_FEEDER_WIDTH   = 6
export TOP_SRAM_CLEARANCE = 2
export TOP_ENTRY_WIDTH    = 4
export TOP_EAST_WIDTH     = 6
export TOP_SOUTH_HEIGHT   = 5
export TOP_NORTH_HEIGHT   = 4
export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan.tcl
export POST_RESIZE_TCL       = $(TOP_DIR)/place_repair.tcl
export TOP_PLACE_SETUP_MARGIN = 10

# Clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export TOP_CLOCK_BUFFER       = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_CLOCK_GATE         = ICGx3_ASAP7_75t_SL
export TOP_CLOCK_LEAF_SIZE    = 24
export TOP_CLOCK_GATES_PER_TAP = 12
export TOP_CLOCK_LEAF_SPAN    = 50
export TOP_TILE_PORT_LATENCY  = 216
export TOP_CLOCK_REGISTER_LEAD = 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL          = $(TOP_DIR)/route_open.tcl
export POST_GLOBAL_ROUTE_TCL         = $(TOP_DIR)/route_guides.tcl
export TOP_ROUTE_SETUP_MARGIN        = 20
export TOP_ROUTE_SLEW_MARGIN         = 30
export TOP_ROUTE_HOLD_MARGIN         = 15
export SKIP_INCREMENTAL_REPAIR       = 1
export VIA_IN_PIN_MIN_LAYER          = M6
export VIA_IN_PIN_MAX_LAYER          = M7
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Finishing
export ADDITIONAL_GDS        = $(TILE_VIEWS)/6_final.gds
export POST_DENSITY_FILL_TCL = $(TOP_DIR)/eco.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl

# Repairs on the extracted routed top (eco.tcl): slew margin in percent of
# the limit, setup and hold margins in ps, and the clock slew at SS above
# which a clock net gets a larger driver and is routed again, in ps. The
# collector's flops behind the last tiles take their own hold uncertainty
# during the repair. A pin's uncertainty replaces its clock's 8 ps, so 17 ps
# gives them 9 ps more margin than the rest. The platform's fill cells are
# not passed to this stage, so they are named here. Each round extracts,
# repairs and routes again what it changed; a later round mends what the
# round before it made longer in its own routing, and runs only while a
# setup, hold or slew miss is left. A net that the slew repair leaves over
# the limit gets a buffer of TOP_ECO_SLEW_BUFFER.
export TOP_ECO_SLEW_MARGIN     = 10
export TOP_ECO_SLEW_BUFFER     = BUFx4f_ASAP7_75t_SL
export TOP_ECO_SETUP_MARGIN    = 8
export TOP_ECO_HOLD_MARGIN     = 6
export TOP_ECO_HOP_HOLD_UNCERTAINTY = 17
export TOP_ECO_CLOCK_SLEW      = 50
export TOP_ECO_FILL_CELLS      = $(FILL_CELLS)
export TOP_ECO_ROUNDS          = 4
# The block's clock skew (eco.tcl, balance_taps): the requirements' limit
# over every flop of the block and the margin kept below it, in ps, and the
# tile's earliest and latest register after its clk pin, in ps at SS
# without derate, from the tile's own clock figures (make clock-tree on the
# build of runs/release-1.0.rst: 187.0 and 234.3 ps). Tile outputs that the
# top loads with more than the tile views' 4 fF get a buffer at the pin.
export TOP_CLOCK_SKEW_LIMIT       = 100
export TOP_ECO_SKEW_MARGIN        = 10
export TOP_TILE_REGISTER_EARLIEST = 187
export TOP_TILE_REGISTER_LATEST   = 234
export TOP_ECO_TILE_OUTPUT_LOAD   = 4
