# ============================================================================
# config.mk
# ORFS settings for Armavir-VQE on ASAP7
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = vqe
export DESIGN_NICKNAME = vqe
export PLATFORM        = asap7

LANES ?= 4

# The RTL list is kept once, in design.json.
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)

# An absolute path (RTL_DIR of the top Makefile) is taken as it stands.
export VERILOG_FILES      = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(FLOW_DIR)/vqe.sdc
export VQE_SDC            = $(FLOW_DIR)/vqe.sdc
export VQE_MODE           = flow
export VQE_FLOW_DIR       = $(FLOW_DIR)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. Repair sees both corners, and the
# fakerams have one typical view that serves in both lists.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DONT_USE_CELLS is given on make's command line (top-level Makefile),
# because the platform overwrites it here.
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was first computed from the measured area in the floorplan
# hook, and is now fixed.
export VQE_UTILIZATION  = 54
export VQE_ASPECT       = 1.5
export VQE_CORE_MARGIN  = 1.08
# The outline fixed at RTL freeze, as the utilization above gave it in r10:
# 3,354 sites by 447 rows, die 183.276 by 122.850 um.
export VQE_CORE_SIZE    = 181.116 120.690

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so timing repair moves to the hook after the
# SDC is read again. The SRAM clock pins leave the tree builder in the pre-tree
# hook and join the register tree afterwards.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# In r04 one leaf of 12 sinks spread over 28 by 35 um reached 119 ps of
# clock slew at TT (limit 60), so leaf clusters are kept smaller.
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 25
# CTS_ARGS replaces the stock flags, which are repeated here. Dummy loads
# are left out and the leaf clusters are driven by BUFx8: in trial tree
# runs on one placement (tree only, the same leaf moves, splits and port
# balance, default activity at SS), the clock network read 5.50 mW with the
# stock flags, 4.94 mW without the 588 dummy loads and 4.72 mW with BUFx8
# leaves as well, with insertion at SS from 340-491 ps to 341-486 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load \
                                -sink_clustering_buffer BUFx8_ASAP7_75t_L
# Root buffers for groups of free registers (cts.tcl), 0 for none
export VQE_FREE_GROUP         = 0
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold margins, derived from the movement of end-point hold slack from the
# flow's global-route estimate (the last repair) to the routed database
# with extracted parasitics, over the end points that the repair brought to
# within 10 ps of its margin, in trial run r16a (scripts/hold_margin.py;
# 1.1 record, section 3): the worst drop was 9.87 ps on register data pins
# and 2.55 ps on SRAM pins at a margin of 20, and 2.61 ps on scan links at
# a margin of 5. Each margin is that drop rounded up, plus 3 ps for the
# spread between runs, which was not measured: 13 ps for the functional
# paths (20 in release 1.0) and 6 ps for the scan links, which scan/hold.tcl
# repairs at their SI pins apart from the functional paths.
export HOLD_SLACK_MARGIN      = 13
export VQE_SCAN_HOLD_MARGIN   = 6
export SETUP_SLACK_MARGIN     = 0
export VQE_CLOCK_MATCH_PS     = 30
export VQE_PORT_SKEW_PS       = 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M8 and M9 belong to the power grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# The repair after global routing is route_repair.tcl's own.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Setup slack in ps that the threshold-voltage swaps after routing aim for
export VQE_ECO_SETUP_MARGIN = 10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The fakerams have no layout in the kit, and the decks take them as black
# boxes.
export GDS_ALLOW_EMPTY       = fakeram.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl

export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
