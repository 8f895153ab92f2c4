# ---------------------------------------------------------------------
# cluster.mk   cluster top-level stage targets
# ---------------------------------------------------------------------

CLUSTER_CONFIG  := flow/prec_cluster/config.mk
CLUSTER_WORK    := build/cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/prec_cluster/base
CLUSTER_LOGS    := $(CLUSTER_WORK)/logs/asap7/prec_cluster/base
CLUSTER_STAMPS  := $(CLUSTER_WORK)/stamps
CLUSTER_VIEWS   := $(CLUSTER_WORK)/views
CLUSTER_VIEW_LIBS := $(addprefix $(CLUSTER_VIEWS)/prec_node_,slow.lib typical.lib fast.lib)
CLUSTER_RTL      = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/prec_cluster.json"))["files"]))')

# The top runs on twelve threads, with the node's stages done.
CLUSTER_CORES    := 12
CLUSTER_SETTINGS := NUM_CORES=$(CLUSTER_CORES) DONT_USE_CELLS=$(DONT_USE) NODE_VIEWS=$(CLUSTER_VIEWS)
CLUSTER_ORFS     := $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) \
                    NUM_CORES=$(CLUSTER_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
                    NODE_VIEWS=$(CLUSTER_VIEWS)

CLUSTER_SYNTH     := $(CLUSTER_RESULTS)/1_synth.odb
CLUSTER_FLOORPLAN := $(CLUSTER_RESULTS)/2_floorplan.odb
CLUSTER_GP        := $(CLUSTER_RESULTS)/3_3_place_gp.odb
CLUSTER_PLACED    := $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_CTS       := $(CLUSTER_RESULTS)/4_cts.odb
CLUSTER_GRT       := $(CLUSTER_RESULTS)/5_1_grt.odb
CLUSTER_ROUTED    := $(CLUSTER_RESULTS)/5_route.odb
CLUSTER_FINAL     := $(CLUSTER_RESULTS)/6_final.gds

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-gp cluster-place
cluster-views:     $(CLUSTER_VIEWS)/prec_node_slow.lib
cluster-synth:     $(CLUSTER_SYNTH)
cluster-floorplan: $(CLUSTER_FLOORPLAN)
cluster-gp:        $(CLUSTER_GP)
cluster-place:     $(CLUSTER_PLACED)

.PHONY: cluster-cts cluster-grt cluster-route cluster-final
cluster-cts:       $(CLUSTER_CTS)
cluster-grt:       $(CLUSTER_GRT)
cluster-route:     $(CLUSTER_ROUTED)
cluster-final:     $(CLUSTER_FINAL)

# ---------------------------------------------------------------------
# Node views
# ---------------------------------------------------------------------

# The abstract and one Liberty view a corner, each corner in a session of
# its own, from the latest node database that exists.
NODE_VIEW_ODB    ?= $(lastword $(wildcard $(NODE_PLACED) $(NODE_CTS) $(NODE_ROUTED) \
                      $(NODE_RESULTS)/6_final.odb))
NODE_VIEW_CONFIG ?= $(NODE_CONFIG)
NODE_VIEW_SDC    ?= constraints/prec_node_func.sdc
NODE_VIEW_RUN     = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(NODE_VIEW_CONFIG) WORK_HOME=$(CLUSTER_WORK)/node_views \
                    NUM_CORES=$(CLUSTER_CORES) CORNERS= \
                    RUN_SCRIPT=flow/prec_cluster/node_views.tcl \
                    NODE_ODB=$(NODE_VIEW_ODB) NODE_SDC=$(NODE_VIEW_SDC) VIEW_DIR=$(CLUSTER_VIEWS)

$(CLUSTER_STAMPS)/views: FORCE
	@test -n "$(NODE_VIEW_ODB)" || { echo "no node database to take views from"; exit 1; }
	$(call stamp,$(NODE_VIEW_ODB) $(NODE_VIEW_SDC) flow/prec_cluster/node_views.tcl $(VIEW_DERATE),$(NODE_VIEW_ODB))

$(CLUSTER_VIEWS)/prec_node_slow.lib: $(CLUSTER_STAMPS)/views
	$(NODE_VIEW_RUN) CORNER=WC VIEW_NAME=slow RUN_LOG_NAME_STEM=views_slow run
	$(NODE_VIEW_RUN) CORNER=TC VIEW_NAME=typical RUN_LOG_NAME_STEM=views_typical run
	$(NODE_VIEW_RUN) CORNER=BC VIEW_NAME=fast RUN_LOG_NAME_STEM=views_fast run

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

$(CLUSTER_STAMPS)/synth: $(CLUSTER_VIEWS)/prec_node_slow.lib FORCE
	$(call stamp,$(CLUSTER_RTL) $(CLUSTER_VIEWS)/prec_node_slow.lib $(CLUSTER_CONFIG) \
	  flow/scripts/synth.tcl constraints/prec_cluster_func.sdc,$(CLUSTER_SETTINGS))

$(CLUSTER_SYNTH): $(CLUSTER_STAMPS)/synth
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Outline, nodes, SRAMs, notch, scan flops, pins, regions and power grid.
# The stage reads these hooks only; with every top hook listed, a change
# to a later stage's hook ran the floorplan again (to the same database)
# in runs 019 and 020.
CLUSTER_FLOORPLAN_TCL := $(addprefix flow/prec_cluster/,floorplan.tcl geometry.tcl scan_insert.tcl \
                         pins.tcl pdn.tcl)
$(CLUSTER_STAMPS)/floorplan: $(CLUSTER_SYNTH) FORCE
	$(call stamp,$^ $(CLUSTER_VIEWS)/prec_node.lef $(CLUSTER_CONFIG) \
	  $(CLUSTER_FLOORPLAN_TCL),$(CLUSTER_SETTINGS))

$(CLUSTER_FLOORPLAN): $(CLUSTER_STAMPS)/floorplan
	$(CLUSTER_ORFS) do-floorplan

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# The node views time placement, the tree's taps and every repair, and
# synthesis can write the same database from new views, so the stamps
# from here on hash the views as well.

# Global placement and the scan stitch
$(CLUSTER_STAMPS)/gp: $(CLUSTER_FLOORPLAN) FORCE
	$(call stamp,$^ $(CLUSTER_VIEW_LIBS) $(CLUSTER_CONFIG) flow/prec_cluster/reset_place.tcl flow/prec_cluster/place_post.tcl flow/scripts/scan_stitch.tcl,$(CLUSTER_SETTINGS))

$(CLUSTER_GP): $(CLUSTER_STAMPS)/gp
	$(CLUSTER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(CLUSTER_STAMPS)/place: $(CLUSTER_GP) FORCE
	$(call stamp,$^ $(CLUSTER_VIEW_LIBS) $(CLUSTER_CONFIG) flow/prec_cluster/place_repair.tcl,$(CLUSTER_SETTINGS))

$(CLUSTER_PLACED): $(CLUSTER_STAMPS)/place
	$(CLUSTER_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ---------------------------------------------------------------------
# Clock tree, routing and GDS
# ---------------------------------------------------------------------

# These stages read backend.mk, which includes config.mk, so that their
# settings change no database up to placement.
CLUSTER_BACKEND      := flow/prec_cluster/backend.mk
CLUSTER_BACKEND_ORFS  = $(subst DESIGN_CONFIG=$(CLUSTER_CONFIG),DESIGN_CONFIG=$(CLUSTER_BACKEND),$(CLUSTER_ORFS)) \
                        NODE_GDS=$(NODE_RESULTS)/6_final.gds
CLUSTER_ROUTE        := flow/prec_cluster/route.mk
CLUSTER_ROUTE_ORFS    = $(subst DESIGN_CONFIG=$(CLUSTER_BACKEND),DESIGN_CONFIG=$(CLUSTER_ROUTE),$(CLUSTER_BACKEND_ORFS))

# Clock tree, SRAM clock branches and repair with port budgets from the
# built tree
$(CLUSTER_STAMPS)/cts: $(CLUSTER_PLACED) FORCE
	$(call stamp,$^ $(CLUSTER_VIEW_LIBS) $(CLUSTER_CONFIG) $(CLUSTER_BACKEND) flow/scripts/clock_prepare.tcl flow/scripts/clock_taps.tcl \
	  flow/scripts/scan_reorder.tcl flow/scripts/macro_detours.tcl \
	  flow/scripts/clock_repair.tcl constraints/prec_cluster_func.sdc flow/prec_cluster/flow_func.sdc,$(CLUSTER_SETTINGS))

$(CLUSTER_CTS): $(CLUSTER_STAMPS)/cts
	$(CLUSTER_BACKEND_ORFS) do-cts

# Global route and its repair
$(CLUSTER_STAMPS)/grt: $(CLUSTER_CTS) FORCE
	$(call stamp,$^ $(CLUSTER_VIEW_LIBS) $(CLUSTER_CONFIG) $(CLUSTER_BACKEND) $(CLUSTER_ROUTE) flow/scripts/pin_tracks.tcl \
	  flow/prec_cluster/grt_repair.tcl flow/prec_cluster/grt_hold.tcl flow/prec_cluster/shift_hold.tcl flow/scripts/gate_libraries.tcl \
	  flow/scripts/gate_library.awk constraints/prec_cluster_shift.sdc,$(CLUSTER_SETTINGS))

$(CLUSTER_GRT): $(CLUSTER_STAMPS)/grt
	$(CLUSTER_ROUTE_ORFS) do-5_1_grt

# Detailed route and fill cells
$(CLUSTER_STAMPS)/route: $(CLUSTER_GRT) FORCE
	$(call stamp,$^ $(CLUSTER_CONFIG) $(CLUSTER_BACKEND) $(CLUSTER_ROUTE),$(CLUSTER_SETTINGS))

$(CLUSTER_ROUTED): $(CLUSTER_STAMPS)/route
	$(CLUSTER_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final report and GDS, with the routed node's layout. The
# final report's hook is named here rather than in backend.mk, whose
# content the stamps of the tree and routing stages hash.
CLUSTER_FINAL_HOOK := flow/scripts/final_prepare.tcl

$(CLUSTER_STAMPS)/final: $(CLUSTER_ROUTED) $(NODE_FINAL) FORCE
	$(call stamp,$^ $(CLUSTER_VIEW_LIBS) $(CLUSTER_CONFIG) $(CLUSTER_BACKEND) $(CLUSTER_ROUTE) flow/prec_cluster/layer_rc.tcl \
	  $(CLUSTER_FINAL_HOOK),$(CLUSTER_SETTINGS))

$(CLUSTER_FINAL): $(CLUSTER_STAMPS)/final
	$(CLUSTER_ROUTE_ORFS) PRE_FINAL_REPORT_TCL=$(CLUSTER_FINAL_HOOK) do-finish do-gds

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

# Slow-corner timing of the placed top with the node's slow view, and the
# utilization of each region of top logic
CLUSTER_REPORTS := $(CLUSTER_WORK)/reports/place
CLUSTER_REPORT   = $(CLUSTER_ORFS) REPORT_ODB=$(CLUSTER_PLACED) \
                   REPORT_SDC=$(CLUSTER_RESULTS)/3_place.sdc REPORT_DIR=$(CLUSTER_REPORTS)

.PHONY: cluster-place-report
cluster-place-report: $(CLUSTER_PLACED)
	@mkdir -p $(CLUSTER_REPORTS)
	$(CLUSTER_REPORT) RUN_SCRIPT=flow/prec_cluster/report_timing.tcl RUN_LOG_NAME_STEM=report_timing run
	$(CLUSTER_REPORT) RUN_SCRIPT=flow/prec_cluster/report_regions.tcl RUN_LOG_NAME_STEM=report_regions run

# Wires of the global route across the spine's cuts
.PHONY: cluster-spine-cuts
cluster-spine-cuts: $(CLUSTER_GRT)
	@mkdir -p $(CLUSTER_WORK)/reports
	CUTS_ODB=$(CLUSTER_GRT) CUTS_TSV=$(CLUSTER_WORK)/reports/spine_cuts.tsv \
	  openroad -exit -no_init -no_splash scripts/spine_cuts.tcl

# ---------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------

# Pads and feed points for the drop analysis, from the M9 straps of the
# floorplan. The table is committed, so it is written again only here.
.PHONY: cluster-bumps
cluster-bumps: $(CLUSTER_FLOORPLAN)
	BUMPS_ODB=$(CLUSTER_FLOORPLAN) BUMPS_TOML=signoff/prec_cluster_bumps.toml \
	  openroad -exit -no_init -no_splash scripts/bumps.tcl
