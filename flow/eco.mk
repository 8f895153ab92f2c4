# ---------------------------------------------------------------------
# eco.mk   ECO revision and hand-off targets
# ---------------------------------------------------------------------

# Included by the Makefile after cluster.mk. Views and reports run on
# four threads beside the closure runs.
ECO_CORES := 4

# ---------------------------------------------------------------------
# Views and reports of a routed level
# ---------------------------------------------------------------------

# One session a corner and task. The corners' names are the view's, the
# platform's and sign-off's.
VIEW_CORNERS := slow:WC:SS typical:TC:TT fast:BC:FF
VIEW_RUN      = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                NUM_CORES=$(ECO_CORES) 'DONT_USE_CELLS=$(DONT_USE)' CORNERS= \
                RUN_SCRIPT=flow/eco/handoff.tcl

# $(call views,CONFIG,RESULTS,FUNC_SDC,DIR,MAKE_ARGS): LEF and Liberty
define views
	@mkdir -p $(4)
	set -e; for corner in $(VIEW_CORNERS); do IFS=: read view platform signoff <<< "$$corner"; \
	  $(VIEW_RUN) DESIGN_CONFIG=$(1) WORK_HOME=$(4)/work $(5) CORNER=$$platform \
	    HANDOFF_TASK=view HANDOFF_CORNER=$$view HANDOFF_ODB=$(2)/6_final.odb \
	    HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$(3) HANDOFF_DIR=$(4) \
	    HANDOFF_LEF=$$([ $$view = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=view_$$view run; \
	done
endef

# ---------------------------------------------------------------------
# Node ECO
# ---------------------------------------------------------------------

# The ECO stage reads the routed base and sign-off's parasitics of it,
# and writes its database to a folder of its own. The fix stage repairs
# that database on its own extraction and writes the revision as
# 6_1_fill.odb of the results, which the flow's final report and GDS steps
# then finish like the base.
NODE_ECO_WORK       ?= build/node_eco
NODE_ECO_STAGE      := $(NODE_ECO_WORK)/eco
NODE_ECO_RESULTS    := $(NODE_ECO_WORK)/results/asap7/prec_node/base
NODE_ECO_STAMPS     := $(NODE_ECO_WORK)/stamps
NODE_ECO_BASE       ?= $(NODE_RESULTS)/6_final.odb
NODE_ECO_SPEF       ?= build/signoff/prec_node/parasitics
NODE_ECO_NEEDS      ?= $(NODE_FINAL)
NODE_ECO_CONFIG     := flow/eco/prec_node.mk
NODE_ECO_FIX_CONFIG := flow/eco/prec_node_fix.mk
# The node's ECO routes every signal net of the node again. On four
# threads beside the top's rebuild its route took about 2 h 30 min (run
# 024), too long to finish both stages in one session, so it runs on
# eight.
NODE_ECO_CORES      := 8
NODE_ECO_SETTINGS   := NUM_CORES=$(NODE_ECO_CORES) DONT_USE_CELLS=$(DONT_USE) NODE_ECO_BASE=$(NODE_ECO_BASE)
NODE_ECO_ORFS        = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(NODE_ECO_CONFIG) WORK_HOME=$(NODE_ECO_WORK) \
                       NUM_CORES=$(NODE_ECO_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
                       'VERILOG_FILES=$(NODE_RTL)'
NODE_ECO_FIX_ORFS    = $(subst DESIGN_CONFIG=$(NODE_ECO_CONFIG),DESIGN_CONFIG=$(NODE_ECO_FIX_CONFIG),$(NODE_ECO_ORFS))

NODE_ECO_ODB   := $(NODE_ECO_STAGE)/6_1_fill.odb
NODE_ECO_FIXED := $(NODE_ECO_RESULTS)/6_1_fill.odb
NODE_ECO_FINAL := $(NODE_ECO_RESULTS)/6_final.gds

.PHONY: node-eco
node-eco: $(NODE_ECO_FINAL)

# ECO stage
# The stage reads sign-off's parasitics of the base. Without them it
# would extract the base itself, which re-encodes the wires that the
# route then reads (eco_fix.tcl gives the count), so make stops instead.
$(NODE_ECO_STAMPS)/eco: $(NODE_ECO_NEEDS) FORCE
	@test -n "$(wildcard $(NODE_ECO_SPEF)/*.spef)" || { echo "no sign-off parasitics in $(NODE_ECO_SPEF): run 'signoff run signoff/prec_node.toml' first"; exit 1; }
	$(call stamp,$(NODE_ECO_BASE) $(wildcard $(NODE_ECO_SPEF)/*.spef) $(NODE_ECO_CONFIG) flow/eco/eco.tcl flow/eco/wire_type.tcl flow/eco/port_drive.tcl \
	  constraints/prec_node_func.sdc constraints/prec_node_func_eco.sdc,$(NODE_ECO_SETTINGS))

$(NODE_ECO_ODB): $(NODE_ECO_STAMPS)/eco
	$(NODE_ECO_ORFS) RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_ODB=$(NODE_ECO_BASE) ECO_SPEF_DIR=$(NODE_ECO_SPEF) \
	  ECO_RESULTS=$(NODE_ECO_STAGE) ECO_REPORTS=$(NODE_ECO_WORK)/reports/eco run

# Fix stage after the route
$(NODE_ECO_STAMPS)/fix: $(NODE_ECO_ODB) FORCE
	$(call stamp,$(NODE_ECO_ODB) $(NODE_ECO_STAGE)/eco.spef $(NODE_ECO_CONFIG) $(NODE_ECO_FIX_CONFIG) flow/eco/eco_fix.tcl flow/eco/wire_type.tcl flow/eco/port_drive.tcl \
	  constraints/prec_node_func.sdc constraints/prec_node_func_eco.sdc,$(NODE_ECO_SETTINGS))

$(NODE_ECO_FIXED): $(NODE_ECO_STAMPS)/fix
	$(NODE_ECO_FIX_ORFS) RUN_SCRIPT=flow/eco/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco_fix \
	  ECO_FIX_ODB=$(NODE_ECO_ODB) ECO_FIX_SPEF=$(NODE_ECO_STAGE)/eco.spef ECO_RESULTS=$(NODE_ECO_RESULTS) \
	  ECO_REPORTS=$(NODE_ECO_WORK)/reports/eco_fix run

$(NODE_ECO_FINAL): $(NODE_ECO_FIXED)
	$(NODE_ECO_ORFS) do-6_report do-gds

# Views of the revision for the cluster's ECO, one corner a session
NODE_ECO_VIEWS := $(NODE_ECO_WORK)/views

.PHONY: node-eco-views
node-eco-views: $(NODE_ECO_VIEWS)/prec_node_slow.lib

$(NODE_ECO_STAMPS)/views: $(NODE_ECO_FINAL) FORCE
	$(call stamp,$(NODE_ECO_RESULTS)/6_final.odb $(NODE_ECO_RESULTS)/6_final.spef flow/eco/handoff.tcl \
	  $(VIEW_DERATE) constraints/prec_node_func.sdc constraints/prec_node_func_eco.sdc,$(NODE_ECO_RESULTS))

$(NODE_ECO_VIEWS)/prec_node_slow.lib: $(NODE_ECO_STAMPS)/views
	$(call views,$(NODE_ECO_CONFIG),$(NODE_ECO_RESULTS),constraints/prec_node_func_eco.sdc,$(NODE_ECO_VIEWS),)

# ---------------------------------------------------------------------
# Cluster ECO
# ---------------------------------------------------------------------

# The top is timed by the node revision's views and takes its GDS. Its
# ECO and fix stages are split as the node's.
CLUSTER_ECO_WORK       ?= build/cluster_eco
CLUSTER_ECO_STAGE      := $(CLUSTER_ECO_WORK)/eco
CLUSTER_ECO_RESULTS    := $(CLUSTER_ECO_WORK)/results/asap7/prec_cluster/base
CLUSTER_ECO_STAMPS     := $(CLUSTER_ECO_WORK)/stamps
CLUSTER_ECO_BASE       ?= $(CLUSTER_RESULTS)/6_final.odb
CLUSTER_ECO_SPEF       ?= build/signoff/prec_cluster/parasitics
CLUSTER_ECO_NEEDS      ?= $(CLUSTER_FINAL)
CLUSTER_ECO_CONFIG     := flow/eco/prec_cluster.mk
CLUSTER_ECO_FIX_CONFIG := flow/eco/prec_cluster_fix.mk
# The top's ECO routes every signal net of the top again, on twelve
# threads.
CLUSTER_ECO_CORES      := 12
CLUSTER_ECO_SOURCES    := flow/eco/eco.tcl flow/eco/wire_type.tcl flow/eco/port_drive.tcl flow/eco/hold_sessions.tcl flow/eco/hold_needs.tcl \
                          flow/eco/port_buffers.tcl \
                          flow/scripts/gate_libraries.tcl flow/scripts/gate_library.awk \
                          constraints/prec_cluster_func.sdc constraints/prec_cluster_func_eco.sdc \
                          constraints/prec_cluster_shift.sdc constraints/prec_cluster_shift_eco.sdc
CLUSTER_ECO_SETTINGS   := NUM_CORES=$(CLUSTER_ECO_CORES) DONT_USE_CELLS=$(DONT_USE) CLUSTER_ECO_BASE=$(CLUSTER_ECO_BASE)
CLUSTER_ECO_ORFS        = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                          DESIGN_CONFIG=$(CLUSTER_ECO_CONFIG) WORK_HOME=$(CLUSTER_ECO_WORK) \
                          NUM_CORES=$(CLUSTER_ECO_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
                          NODE_VIEWS=$(NODE_ECO_VIEWS) NODE_GDS=$(NODE_ECO_FINAL)
CLUSTER_ECO_FIX_ORFS    = $(subst DESIGN_CONFIG=$(CLUSTER_ECO_CONFIG),DESIGN_CONFIG=$(CLUSTER_ECO_FIX_CONFIG),$(CLUSTER_ECO_ORFS))

CLUSTER_ECO_ODB   := $(CLUSTER_ECO_STAGE)/6_1_fill.odb
CLUSTER_ECO_FIXED := $(CLUSTER_ECO_RESULTS)/6_1_fill.odb
CLUSTER_ECO_FINAL := $(CLUSTER_ECO_RESULTS)/6_final.gds

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_ECO_FINAL)

# ECO stage
# Sign-off's parasitics of the base, as for the node
$(CLUSTER_ECO_STAMPS)/eco: $(CLUSTER_ECO_NEEDS) $(NODE_ECO_VIEWS)/prec_node_slow.lib FORCE
	@test -n "$(wildcard $(CLUSTER_ECO_SPEF)/*.spef)" || { echo "no sign-off parasitics in $(CLUSTER_ECO_SPEF): run 'signoff run signoff/prec_cluster.toml' first"; exit 1; }
	$(call stamp,$(CLUSTER_ECO_BASE) $(wildcard $(CLUSTER_ECO_SPEF)/*.spef) $(NODE_ECO_VIEWS)/prec_node_slow.lib \
	  $(NODE_ECO_VIEWS)/prec_node_typical.lib $(NODE_ECO_VIEWS)/prec_node_fast.lib $(CLUSTER_ECO_CONFIG) \
	  $(CLUSTER_ECO_SOURCES),$(CLUSTER_ECO_SETTINGS))

$(CLUSTER_ECO_ODB): $(CLUSTER_ECO_STAMPS)/eco
	$(CLUSTER_ECO_ORFS) RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_ODB=$(CLUSTER_ECO_BASE) ECO_SPEF_DIR=$(CLUSTER_ECO_SPEF) \
	  ECO_RESULTS=$(CLUSTER_ECO_STAGE) ECO_REPORTS=$(CLUSTER_ECO_WORK)/reports/eco run

# Fix stage after the route
$(CLUSTER_ECO_STAMPS)/fix: $(CLUSTER_ECO_ODB) FORCE
	$(call stamp,$(CLUSTER_ECO_ODB) $(CLUSTER_ECO_STAGE)/eco.spef $(NODE_ECO_VIEWS)/prec_node_slow.lib \
	  $(NODE_ECO_VIEWS)/prec_node_typical.lib $(NODE_ECO_VIEWS)/prec_node_fast.lib \
	  $(CLUSTER_ECO_CONFIG) $(CLUSTER_ECO_FIX_CONFIG) flow/eco/eco_fix.tcl $(filter-out flow/eco/eco.tcl,$(CLUSTER_ECO_SOURCES)),$(CLUSTER_ECO_SETTINGS))

$(CLUSTER_ECO_FIXED): $(CLUSTER_ECO_STAMPS)/fix
	$(CLUSTER_ECO_FIX_ORFS) RUN_SCRIPT=flow/eco/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco_fix \
	  ECO_FIX_ODB=$(CLUSTER_ECO_ODB) ECO_FIX_SPEF=$(CLUSTER_ECO_STAGE)/eco.spef ECO_RESULTS=$(CLUSTER_ECO_RESULTS) \
	  ECO_REPORTS=$(CLUSTER_ECO_WORK)/reports/eco_fix run

$(CLUSTER_ECO_FINAL): $(CLUSTER_ECO_FIXED) $(NODE_ECO_FINAL)
	$(CLUSTER_ECO_ORFS) do-6_report do-gds

# ---------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------

# Each level and revision gets GDS, netlist, abstract, Liberty and SPEF
# at each corner, the SDC of each mode as the timer read it, and setup
# and hold reports for each mode and corner. ASAP7 has one extraction
# rule set, so the three SPEF files are one extraction.
HANDOFF_DIR    ?= build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_NEEDS  ?= $(NODE_FINAL) $(CLUSTER_FINAL) $(NODE_ECO_FINAL) $(CLUSTER_ECO_FINAL)

# The bases' results, and the node views that the top's base was built on
HANDOFF_NODE_BASE     ?= $(NODE_RESULTS)
HANDOFF_CLUSTER_BASE  ?= $(CLUSTER_RESULTS)
HANDOFF_CLUSTER_VIEWS ?= $(CLUSTER_VIEWS)

# $(call handoff,LEVEL,REVISION,CONFIG,RESULTS,SDC_SUFFIX,MAKE_ARGS)
define handoff
	$(call views,$(3),$(4),constraints/$(1)_func$(5).sdc,$(HANDOFF_DIR)/$(1)_$(2),$(6))
	set -e; for corner in $(VIEW_CORNERS); do IFS=: read view platform signoff <<< "$$corner"; \
	  cp $(4)/6_final.spef $(HANDOFF_DIR)/$(1)_$(2)/$(1)_$$signoff.spef; \
	  for mode in func shift; do \
	    $(VIEW_RUN) DESIGN_CONFIG=$(3) WORK_HOME=$(HANDOFF_DIR)/$(1)_$(2)/work $(6) CORNER=$$platform \
	      HANDOFF_TASK=timing HANDOFF_CORNER=$$view HANDOFF_MODE=$$mode HANDOFF_ODB=$(4)/6_final.odb \
	      HANDOFF_SPEF=$(4)/6_final.spef HANDOFF_SDC=constraints/$(1)_$${mode}$(5).sdc \
	      HANDOFF_DIR=$(HANDOFF_DIR)/$(1)_$(2) RUN_LOG_NAME_STEM=timing_$${mode}_$$view run; \
	  done; \
	done
	cp $(4)/6_final.gds $(HANDOFF_DIR)/$(1)_$(2)/$(1).gds
	cp $(4)/6_final.v $(HANDOFF_DIR)/$(1)_$(2)/$(1).v
	@for file in $(1).gds $(1).v $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_func.sdc $(1)_shift.sdc \
	             timing/func_fast_hold.rpt timing/shift_slow_setup.rpt; do \
	  test -s $(HANDOFF_DIR)/$(1)_$(2)/$$file || { echo "$(HANDOFF_DIR)/$(1)_$(2)/$$file was not written"; exit 1; }; done
endef

HANDOFF_SOURCES := flow/eco/handoff.tcl flow/scripts/gate_libraries.tcl flow/scripts/gate_library.awk \
                   $(VIEW_DERATE) $(wildcard constraints/*.sdc)

$(HANDOFF_STAMPS)/prec_node_base: $(filter $(NODE_FINAL),$(HANDOFF_NEEDS)) FORCE
	$(call stamp,$(HANDOFF_NODE_BASE)/6_final.odb $(HANDOFF_NODE_BASE)/6_final.gds $(HANDOFF_SOURCES),$(HANDOFF_NODE_BASE))

$(HANDOFF_STAMPS)/prec_node_eco: $(filter $(NODE_ECO_FINAL),$(HANDOFF_NEEDS)) FORCE
	$(call stamp,$(NODE_ECO_RESULTS)/6_final.odb $(NODE_ECO_RESULTS)/6_final.gds $(HANDOFF_SOURCES),$(NODE_ECO_RESULTS))

$(HANDOFF_STAMPS)/prec_cluster_base: $(filter $(CLUSTER_FINAL),$(HANDOFF_NEEDS)) FORCE
	$(call stamp,$(HANDOFF_CLUSTER_BASE)/6_final.odb $(HANDOFF_CLUSTER_BASE)/6_final.gds \
	  $(HANDOFF_CLUSTER_VIEWS)/prec_node_slow.lib $(HANDOFF_SOURCES),$(HANDOFF_CLUSTER_BASE))

$(HANDOFF_STAMPS)/prec_cluster_eco: $(filter $(CLUSTER_ECO_FINAL),$(HANDOFF_NEEDS)) FORCE
	$(call stamp,$(CLUSTER_ECO_RESULTS)/6_final.odb $(CLUSTER_ECO_RESULTS)/6_final.gds $(NODE_ECO_VIEWS)/prec_node_slow.lib \
	  $(HANDOFF_SOURCES),$(CLUSTER_ECO_RESULTS))

$(HANDOFF_DIR)/prec_node_base/prec_node.gds: $(HANDOFF_STAMPS)/prec_node_base
	$(call handoff,prec_node,base,$(NODE_BACKEND),$(HANDOFF_NODE_BASE),,)

$(HANDOFF_DIR)/prec_node_eco/prec_node.gds: $(HANDOFF_STAMPS)/prec_node_eco
	$(call handoff,prec_node,eco,$(NODE_ECO_CONFIG),$(NODE_ECO_RESULTS),_eco,)

$(HANDOFF_DIR)/prec_cluster_base/prec_cluster.gds: $(HANDOFF_STAMPS)/prec_cluster_base
	$(call handoff,prec_cluster,base,$(CLUSTER_ROUTE),$(HANDOFF_CLUSTER_BASE),,NODE_VIEWS=$(HANDOFF_CLUSTER_VIEWS))

$(HANDOFF_DIR)/prec_cluster_eco/prec_cluster.gds: $(HANDOFF_STAMPS)/prec_cluster_eco
	$(call handoff,prec_cluster,eco,$(CLUSTER_ECO_CONFIG),$(CLUSTER_ECO_RESULTS),_eco,NODE_VIEWS=$(NODE_ECO_VIEWS))

.PHONY: handoff handoff-node handoff-cluster
handoff-node:    $(HANDOFF_DIR)/prec_node_base/prec_node.gds $(HANDOFF_DIR)/prec_node_eco/prec_node.gds
handoff-cluster: $(HANDOFF_DIR)/prec_cluster_base/prec_cluster.gds $(HANDOFF_DIR)/prec_cluster_eco/prec_cluster.gds
handoff:         handoff-node handoff-cluster

# The node base's hand-off views against the views that the top was
# built on: two scripts, one database, so they must be equal
# (scripts/view_compare/run.sh)
.PHONY: handoff-view-check
handoff-view-check: $(HANDOFF_DIR)/prec_node_base/prec_node.gds
	bash scripts/view_compare/run.sh prec_node $(HANDOFF_DIR)/prec_node_base $(CLUSTER_VIEWS)

# ---------------------------------------------------------------------
# Own checks of the revisions
# ---------------------------------------------------------------------

# Macro places, pins, outline, supply wires and clock nets of each ECO
# revision against its base
.PHONY: node-eco-frozen cluster-eco-frozen
node-eco-frozen: $(NODE_ECO_FINAL)
	bash scripts/eco_frozen/run.sh $(NODE_ECO_BASE) $(NODE_ECO_RESULTS)/6_final.odb $(NODE_ECO_WORK)/reports/frozen

cluster-eco-frozen: $(CLUSTER_ECO_FINAL)
	bash scripts/eco_frozen/run.sh $(CLUSTER_ECO_BASE) $(CLUSTER_ECO_RESULTS)/6_final.odb $(CLUSTER_ECO_WORK)/reports/frozen

# Pin table of the notch's inner edges for the integration notes. The
# table is committed; the pins are the same in both revisions.
NOTCH_ODB ?= $(CLUSTER_RESULTS)/6_final.odb

.PHONY: notch-pins
notch-pins:
	bash scripts/notch_pins/run.sh $(NOTCH_ODB) doc/notch_pins.rst
