# ---------------------------------------------------------------------
# config.mk   ORFS settings for the node partition
# ---------------------------------------------------------------------

export DESIGN_NAME     = prec_node
export DESIGN_NICKNAME = prec_node
export PLATFORM        = asap7

NODE_DIR = flow/prec_node

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------

# The design description lists the RTL in elaboration order.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/prec_node.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/prec_node_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT
# is kept out of the mapping and left to repair, which keeps it far below
# a quarter of the cells. The area script of ABC maps for delay here, and
# met the period with the fewest cells of the recipes tried.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_SCRIPT            = flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export SYNTH_DONT_USE          = *_ASAP7_75t_SL
export ADDER_MAP_FILE          =

# A gate for fewer than four flops costs more area than it saves.
export CLOCK_GATE_MIN_FLOPS    = 4

# ---------------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Outline from the first synthesis at 52% utilization, with 1.08 um of
# die margin for pin access
export DIE_AREA            = 0 0 142.02 154.44
export CORE_AREA           = 1.08 1.08 140.94 153.36
export MACRO_PLACEMENT_TCL = $(NODE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(NODE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_insert.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(NODE_DIR)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_RESIZE_TCL               = flow/scripts/place_repair.tcl
export SETUP_SLACK_MARGIN            = 20
export TNS_END_PERCENT               = 100
