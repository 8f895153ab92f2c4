# ---------------------------------------------------------------------
# backend.mk   ORFS settings for the top from clock tree to GDS
# ---------------------------------------------------------------------

# The stages up to placement read config.mk alone, so that a change here
# leaves their databases as they are.
include flow/prec_cluster/config.mk

# The tree and everything after it are repaired at both corners. With
# both loaded, clk_axi takes the slow latency up to its divider at the
# fast corner too, so the repair constraints leave hold between clk_core
# and clk_axi out (flow_func.sdc). Repaired at the slow corner alone, the
# top missed hold by 152.5 ps at FF on 981 endpoints (run 011).

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

export PRE_CTS_TCL            = flow/scripts/clock_prepare.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_SPAN        = 50

# Every macro comes off the tree until it is built: the two symbol SRAMs
# and the four nodes. With the nodes on it, the tree builder put them on a
# tree of their own with the clock gates and padded the register tree with
# chains of up to 24 delay buffers (about 370 ps) to match it, so the core
# registers sat at 620 to 920 ps (run 008). The SRAMs are hung on the
# register tree by clock_repair.tcl, the nodes by clock_taps.tcl.
export HUNG_MACROS            = *

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/clock_taps.tcl
export FUNC_SDC_FILE          = flow/prec_cluster/flow_func.sdc
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

export SRAM_CLOCK_ADVANCE     = 20
export SRAM_CLOCK_STAGE       = 25
export SRAM_CLOCK_REACH       = 40
export SRAM_CLOCK_WIRE        = 1.0

# The divider's clock gate is moved to the tree pin that lines clk_axi up
# with the core registers.
export DIVIDER_GATE           = u_clock_divider/u_gate/u_cell
export DIVIDER_REACH          = 150
export DIVIDER_TRIES          = 10

# Clock gates whose registers sit more than the tolerance off the
# free-running registers' mean move along the tree (clock_taps.tcl).
# A gate more than CLOCK_GATE_NEAR um from the middle of its loads first
# moves there.
export CLOCK_GATE_NEAR        = 30
export CLOCK_GATE_TOLERANCE   = 10
export CLOCK_GATE_REACH       = 60
export CLOCK_GATE_PASSES      = 3

# A gate or leaf still early gets delay stages ahead of it, one for each
# CLOCK_DELAY_STAGE ps, in CLOCK_DELAY_ROUNDS measured rounds.
export CLOCK_DELAY_STAGE      = 18
export CLOCK_DELAY_ROUNDS     = 2

# Each node clock pin gets a buffer of its own, fed from the tree point
# whose measured arrival at the pin lands the middle of the node's
# insertion delay, as its slow view gives it, on the core registers' mean.
# A point farther than PARTITION_REPEAT_SPAN um is reached through
# repeaters, and a pin still more than PARTITION_EARLY ps early gets delay
# buffers ahead of its buffer (clock_taps.tcl). In run 018 node 0's pin
# came 46 ps after its aim from a point 207 um away: the points early
# enough to land on it, near the tree's root, stand 233 to 262 um from
# its buffer, so the reach is 300 um and more points are tried.
export PARTITION_MASTER       = prec_node
export PARTITION_LIB          = $(NODE_VIEWS)/prec_node_slow.lib
export PARTITION_REACH        = 300
export PARTITION_TRIES        = 16
export PARTITION_WIRE         = 0.4
export PARTITION_REPEAT_SPAN  = 50
export PARTITION_EARLY        = 8

# Leaf buffers whose registers sit more than the tolerance off their aim
# move their input along their branch. A late leaf of the register tree
# with no point in reach is fed through repeaters from up its branch, and
# an early one gets delay stages (clock_taps.tcl).
export CLOCK_LEAF_TOLERANCE   = 15
export CLOCK_LEAF_REACH       = 60
export CLOCK_LEAF_PASSES      = 3
export CLOCK_LEAF_FEED_TRIES  = 3
export CLOCK_LEAF_FEED_WIRE   = 0.55

export CLOCK_LEAF_SLEW        = 45
export CLOCK_LEAF_SPAN        = 40
export CLOCK_SPLIT_PASSES     = 1

# ---------------------------------------------------------------------
# Scan chains and signal nets before repair
# ---------------------------------------------------------------------

# The chains are reordered by clock net with lockup latches where they
# change clock (scan_reorder.tcl). A two-pin signal net longer than
# MACRO_DETOUR_SPAN um whose both L shapes run more than MACRO_DETOUR_OVER
# um inside macros gets repeaters round them (macro_detours.tcl).
export MACRO_DETOUR_SPAN      = 60
export MACRO_DETOUR_OVER      = 40
export MACRO_DETOUR_BUFFER    = BUFx6f_ASAP7_75t_$(PRIMARY_VT_TAG)

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------

export SLEW_MARGIN            = 30

# ---------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = flow/prec_cluster/layer_rc.tcl

# The nodes' layout comes from their own flow. The SRAMs have none.
export ADDITIONAL_GDS         = $(NODE_GDS)
export GDS_ALLOW_EMPTY        = fake.*
