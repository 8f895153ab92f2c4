# ---------------------------------------------------------------------
# Makefile   build, check and sign-off targets
# ---------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SHELL      := /bin/bash

# Runs repeat exactly only at a fixed thread count. The node's stages run
# on eight threads, the top's on six.
NUM_CORES  := 6
NODE_CORES := 8

# The platform sets DONT_USE_CELLS with '=', so it is given here. DFFHQx4
# has no scan twin, so synthesis must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

.PHONY: all signoff ci
all: node-place

# ---------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------

# A stage depends on the stamp of its inputs. The stamp is rewritten only
# when a hash of their content or of the stage's settings changes, so a
# new checkout or an unchanged rebuild upstream reruns nothing. Comment
# and blank lines of scripts and settings are left out of the hash.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; for file in $(filter-out FORCE,$(1)); do \
	     case $$file in *.mk|*.tcl|*.sdc) sed '/^[[:space:]]*#/d; /^[[:space:]]*$$/d' $$file ;; *) cat $$file ;; esac \
	     | sha256sum | sed "s|-|$$file|"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:

# ---------------------------------------------------------------------
# Node partition
# ---------------------------------------------------------------------

NODE_CONFIG  := flow/prec_node/config.mk
NODE_WORK    := build/node
NODE_RESULTS := $(NODE_WORK)/results/asap7/prec_node/base
NODE_LOGS    := $(NODE_WORK)/logs/asap7/prec_node/base
NODE_STAMPS  := $(NODE_WORK)/stamps
NODE_RTL      = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/prec_node.json"))["files"]))')

NODE_SETTINGS := NUM_CORES=$(NODE_CORES) DONT_USE_CELLS=$(DONT_USE)
NODE_ORFS      = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(NODE_CONFIG) WORK_HOME=$(NODE_WORK) \
                 NUM_CORES=$(NODE_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
                 'VERILOG_FILES=$(NODE_RTL)'

NODE_SYNTH     := $(NODE_RESULTS)/1_synth.odb
NODE_FLOORPLAN := $(NODE_RESULTS)/2_floorplan.odb
NODE_GP        := $(NODE_RESULTS)/3_3_place_gp.odb
NODE_PLACED    := $(NODE_RESULTS)/3_place.odb
NODE_CTS       := $(NODE_RESULTS)/4_cts.odb
NODE_ROUTED    := $(NODE_RESULTS)/5_route.odb
NODE_FINAL     := $(NODE_RESULTS)/6_final.gds

.PHONY: node-synth node-floorplan node-gp node-place node-cts node-route node-final
node-synth:     $(NODE_SYNTH)
node-floorplan: $(NODE_FLOORPLAN)
node-gp:        $(NODE_GP)
node-place:     $(NODE_PLACED)
node-cts:       $(NODE_CTS)
node-route:     $(NODE_ROUTED)
node-final:     $(NODE_FINAL)

# Synthesis
$(NODE_STAMPS)/synth: FORCE
	$(call stamp,$(NODE_RTL) $(NODE_CONFIG) flow/scripts/synth.tcl constraints/prec_node_func.sdc,$(NODE_SETTINGS))

$(NODE_SYNTH): $(NODE_STAMPS)/synth
	$(NODE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, taps, power grid and scan flops
$(NODE_STAMPS)/floorplan: $(NODE_SYNTH) FORCE
	$(call stamp,$^ $(NODE_CONFIG) flow/prec_node/macros.tcl flow/prec_node/pdn.tcl flow/scripts/scan_insert.tcl,$(NODE_SETTINGS))

$(NODE_FLOORPLAN): $(NODE_STAMPS)/floorplan
	$(NODE_ORFS) do-floorplan

# Global placement, pins and scan chains
$(NODE_STAMPS)/gp: $(NODE_FLOORPLAN) FORCE
	$(call stamp,$^ $(NODE_CONFIG) flow/prec_node/pins.tcl \
	  flow/scripts/scan_stitch.tcl,$(NODE_SETTINGS))

$(NODE_GP): $(NODE_STAMPS)/gp
	$(NODE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(NODE_STAMPS)/place: $(NODE_GP) FORCE
	$(call stamp,$^ $(NODE_CONFIG) flow/scripts/place_repair.tcl,$(NODE_SETTINGS))

$(NODE_PLACED): $(NODE_STAMPS)/place
	$(NODE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ---------------------------------------------------------------------
# Node clock tree, routing and GDS
# ---------------------------------------------------------------------

# These stages read backend.mk, which includes config.mk, so that their
# settings change no database up to placement.
NODE_BACKEND      := flow/prec_node/backend.mk
NODE_BACKEND_ORFS  = $(subst DESIGN_CONFIG=$(NODE_CONFIG),DESIGN_CONFIG=$(NODE_BACKEND),$(NODE_ORFS))
NODE_GRT          := $(NODE_RESULTS)/5_1_grt.odb

.PHONY: node-grt
node-grt: $(NODE_GRT)

# Clock tree, SRAM clock branches and repair with port budgets from the
# built tree
$(NODE_STAMPS)/cts: $(NODE_PLACED) FORCE
	$(call stamp,$^ $(NODE_CONFIG) $(NODE_BACKEND) flow/scripts/clock_prepare.tcl \
	  flow/scripts/clock_repair.tcl constraints/prec_node_func.sdc,$(NODE_SETTINGS))

$(NODE_CTS): $(NODE_STAMPS)/cts
	$(NODE_BACKEND_ORFS) do-cts

# Global route and its repair
$(NODE_STAMPS)/grt: $(NODE_CTS) FORCE
	$(call stamp,$^ $(NODE_CONFIG) $(NODE_BACKEND),$(NODE_SETTINGS))

$(NODE_GRT): $(NODE_STAMPS)/grt
	$(NODE_BACKEND_ORFS) do-5_1_grt

# Detailed route and fill cells
$(NODE_STAMPS)/route: $(NODE_GRT) FORCE
	$(call stamp,$^ $(NODE_CONFIG) $(NODE_BACKEND),$(NODE_SETTINGS))

$(NODE_ROUTED): $(NODE_STAMPS)/route
	$(NODE_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final report and GDS
$(NODE_STAMPS)/final: $(NODE_ROUTED) FORCE
	$(call stamp,$^ $(NODE_CONFIG) $(NODE_BACKEND),$(NODE_SETTINGS))

$(NODE_FINAL): $(NODE_STAMPS)/final
	$(NODE_BACKEND_ORFS) do-finish do-gds

# ---------------------------------------------------------------------
# Node views for the cluster
# ---------------------------------------------------------------------

# LEF and one Liberty view a corner, each corner in a session of its own,
# from the routed database once it exists and from the tree before. Every
# view script writes its Liberty through the derate correction.
VIEW_DERATE   := scripts/view_derate/derate_checks.tcl scripts/view_derate/derate_checks.py
NODE_VIEWS    := build/node/views
NODE_VIEWS_ODB ?= $(lastword $(wildcard $(NODE_CTS) $(NODE_RESULTS)/6_final.odb))
NODE_VIEWS_RUN  = $(NODE_BACKEND_ORFS) CORNERS= RUN_SCRIPT=flow/scripts/write_views.tcl \
                 VIEW_ODB=$(NODE_VIEWS_ODB) VIEW_SDC=constraints/prec_node_func.sdc VIEW_DIR=$(NODE_VIEWS)

.PHONY: node-views
node-views: $(NODE_VIEWS)/prec_node_slow.lib

$(NODE_STAMPS)/views: FORCE
	@test -n "$(NODE_VIEWS_ODB)" || { echo "no node database past the clock tree"; exit 1; }
	$(call stamp,$(NODE_VIEWS_ODB) $(wildcard $(basename $(NODE_VIEWS_ODB)).spef) \
	  constraints/prec_node_func.sdc flow/scripts/write_views.tcl $(VIEW_DERATE),$(NODE_VIEWS_ODB))

$(NODE_VIEWS)/prec_node_slow.lib: $(NODE_STAMPS)/views
	$(NODE_VIEWS_RUN) CORNER=WC VIEW_CORNER=slow VIEW_LEF=1 RUN_LOG_NAME_STEM=views_slow run
	$(NODE_VIEWS_RUN) CORNER=TC VIEW_CORNER=typical VIEW_LEF=0 RUN_LOG_NAME_STEM=views_typical run
	$(NODE_VIEWS_RUN) CORNER=BC VIEW_CORNER=fast VIEW_LEF=0 RUN_LOG_NAME_STEM=views_fast run
	@for view in prec_node.lef prec_node_slow.lib prec_node_typical.lib prec_node_fast.lib; do \
	  test -s $(NODE_VIEWS)/$$view || { echo "$(NODE_VIEWS)/$$view was not written"; exit 1; }; done

# Picture of the routed node's metal for the run records
.PHONY: node-image
node-image: $(NODE_FINAL)
	klayout -zz -rd gds=$(NODE_FINAL) -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=runs/prec_node_routed.png -r scripts/layout_image.py

# ---------------------------------------------------------------------
# Node clock report
# ---------------------------------------------------------------------

# Skew, insertion delay and slew of the tree at each corner, port
# registers and SRAM clock pins included
NODE_REPORT_ODB ?= $(NODE_VIEWS_ODB)
NODE_REPORT_RUN  = $(NODE_BACKEND_ORFS) CORNERS= RUN_SCRIPT=scripts/clock_report.tcl \
                   REPORT_ODB=$(NODE_REPORT_ODB) REPORT_SDC=constraints/prec_node_func.sdc \
                   REPORT_SPEF=$(basename $(NODE_REPORT_ODB)).spef

.PHONY: node-clock-report
node-clock-report:
	@test -n "$(NODE_REPORT_ODB)" || { echo "no node database past the clock tree"; exit 1; }
	$(NODE_REPORT_RUN) CORNER=WC REPORT_CORNER=slow RUN_LOG_NAME_STEM=clock_slow run
	$(NODE_REPORT_RUN) CORNER=TC REPORT_CORNER=typical RUN_LOG_NAME_STEM=clock_typical run
	$(NODE_REPORT_RUN) CORNER=BC REPORT_CORNER=fast RUN_LOG_NAME_STEM=clock_fast run

# ---------------------------------------------------------------------
# Node checks
# ---------------------------------------------------------------------

# Keep-outs can only be judged on a legal placement, so the checks take
# the detailed placement, two minutes past global placement.
NODE_CHECKED ?= $(NODE_PLACED)

.PHONY: node-check node-early node-ci
node-check: $(NODE_CHECKED)
	DESIGN=$(NODE_CHECKED) CONFIG=$(NODE_CONFIG) TARGETS=flow/prec_node/targets.tcl \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

node-early: $(NODE_CHECKED)
	signoff run signoff/prec_node.toml --early $(NODE_CHECKED)

node-ci: node-check node-early

# ---------------------------------------------------------------------
# Cluster top
# ---------------------------------------------------------------------

-include flow/prec_cluster/cluster.mk
include flow/eco.mk

# Early sign-off of the top on its synthesized netlist, which CI runs
# since CI places only the node.
.PHONY: cluster-early
cluster-early: $(CLUSTER_SYNTH)
	signoff run signoff/prec_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v

CLUSTER_CI ?= cluster-early

# ---------------------------------------------------------------------
# Own reports
# ---------------------------------------------------------------------

# Flat timing of the cluster with its four node copies, one sta session
# a mode and corner. Per-corner SPEFs go in FLAT_ARGS
# (--top-spef-slow FILE and so on).
FLAT_TOP_SPEF  ?= $(CLUSTER_RESULTS)/6_final.spef
FLAT_NODE_SPEF ?= $(NODE_RESULTS)/6_final.spef
FLAT_ARGS      ?=

.PHONY: flat-timing node-area cluster-area
flat-timing:
	bash scripts/flat_timing/run.sh --out build/reports/flat_timing \
	  --top-netlist $(CLUSTER_RESULTS)/6_final.v --node-netlist $(NODE_RESULTS)/6_final.v \
	  --top-spef $(FLAT_TOP_SPEF) --node-spef $(FLAT_NODE_SPEF) $(FLAT_ARGS)

# The ECO revisions with their own constraints: both final netlists and
# their parasitics, the ECO SDCs (10 ps of hold uncertainty, 140 ps
# transition)
.PHONY: flat-timing-eco
flat-timing-eco:
	bash scripts/flat_timing/run.sh --out build/reports/flat_timing_eco \
	  --top-netlist $(CLUSTER_ECO_RESULTS)/6_final.v --node-netlist $(NODE_ECO_RESULTS)/6_final.v \
	  --top-spef $(CLUSTER_ECO_RESULTS)/6_final.spef --node-spef $(NODE_ECO_RESULTS)/6_final.spef \
	  --sdc-pattern constraints/prec_cluster_MODE_eco.sdc $(FLAT_ARGS)

# The clock gate library copies that flat timing reads, on crafted
# libraries in tests/cases
.PHONY: flat-gate-test
flat-gate-test:
	bash scripts/flat_timing/cases.sh

# Utilization, SLVT share and hold-buffer area of each level and
# revision. The hold buffers of every repair count, the ECO's among them.
NODE_AREA_ODB        ?= $(NODE_RESULTS)/6_final.odb
CLUSTER_AREA_ODB     ?= $(CLUSTER_RESULTS)/6_final.odb
NODE_ECO_AREA_ODB    ?= $(NODE_ECO_RESULTS)/6_final.odb
CLUSTER_ECO_AREA_ODB ?= $(CLUSTER_ECO_RESULTS)/6_final.odb

.PHONY: node-area cluster-area node-eco-area cluster-eco-area
node-area:
	bash scripts/area_report/run.sh $(NODE_AREA_ODB) build/reports/node_area.tsv

cluster-area:
	bash scripts/area_report/run.sh $(CLUSTER_AREA_ODB) build/reports/cluster_area.tsv

node-eco-area:
	bash scripts/area_report/run.sh $(NODE_ECO_AREA_ODB) build/reports/node_eco_area.tsv

cluster-eco-area:
	bash scripts/area_report/run.sh $(CLUSTER_ECO_AREA_ODB) build/reports/cluster_eco_area.tsv

# The hold-buffer names of every repair, and the refusals, on crafted
# databases
.PHONY: area-cases
area-cases:
	bash scripts/area_report/cases.sh

# ---------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------

# Every chain is traced in the final netlist and then shifted in Icarus.
# The cluster shifts only the cells that can reach a scan_out, in two
# simulations at once, because its full netlist takes too long.
NODE_NETLIST    ?= $(NODE_RESULTS)/6_final.v
CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v

.PHONY: node-scan-shift cluster-scan-shift
node-scan-shift: $(NODE_FINAL)
	$(PYTHON_EXE) scripts/scan_shift/scan_shift.py --work build/scan_shift/node $(NODE_NETLIST)

cluster-scan-shift: $(CLUSTER_FINAL)
	$(PYTHON_EXE) scripts/scan_shift/scan_shift.py --cone --jobs 2 --work build/scan_shift/cluster \
	  $(CLUSTER_NETLIST) $(NODE_NETLIST)

# Layout pictures for the run records, from the latest database of each
# level; runs/prec_*.png are generated by these targets.
PICTURE_NODE_ODB    ?= $(lastword $(wildcard $(NODE_PLACED) $(NODE_ROUTED) $(NODE_RESULTS)/6_final.odb))
PICTURE_CLUSTER_ODB ?= $(lastword $(wildcard $(CLUSTER_PLACED) $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/6_final.odb))

.PHONY: pictures
pictures:
	PICTURE_ODB=$(PICTURE_NODE_ODB) PICTURE_DUMP=build/node/layout.dump \
	  openroad -exit -no_init scripts/picture/dump_layout.tcl
	python3 scripts/picture/draw_layout.py build/node/layout.dump build/node/layout.png 400
	PICTURE_ODB=$(PICTURE_CLUSTER_ODB) PICTURE_DUMP=build/cluster/layout.dump \
	  openroad -exit -no_init scripts/picture/dump_layout.tcl
	python3 scripts/picture/draw_layout.py build/cluster/layout.dump build/cluster/layout.png 600

# The top's ECO revision (runs/prec_cluster_eco_routed.png)
PICTURE_CLUSTER_ECO_ODB ?= $(CLUSTER_ECO_RESULTS)/6_final.odb

.PHONY: picture-cluster-eco
picture-cluster-eco:
	PICTURE_ODB=$(PICTURE_CLUSTER_ECO_ODB) PICTURE_DUMP=build/cluster_eco/layout.dump \
	  openroad -exit -no_init scripts/picture/dump_layout.tcl
	python3 scripts/picture/draw_layout.py build/cluster_eco/layout.dump build/cluster_eco/layout.png 600

# ---------------------------------------------------------------------
# Scan false-path proof
# ---------------------------------------------------------------------

# The func exception on the nodes' scan_in pins holds only for the
# structure that this proof finds in both final netlists.
SCAN_PROOF_NODE    ?= $(NODE_RESULTS)/6_final.v
SCAN_PROOF_CLUSTER ?= $(CLUSTER_RESULTS)/6_final.v

.PHONY: scan-proof scan-proof-test
scan-proof:
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) bash scripts/scan_proof/run.sh \
	  $(SCAN_PROOF_NODE) $(SCAN_PROOF_CLUSTER) constraints/prec_cluster_func.sdc

# Crafted netlists, libraries and constraints in tests/cases
scan-proof-test:
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) bash scripts/scan_proof/cases.sh

# ---------------------------------------------------------------------
# Registers that synthesis keeps as one flip-flop
# ---------------------------------------------------------------------

# The error unit's three tag registers load the epoch into bit 6 under
# one condition and hold it otherwise, and Yosys keeps one flip-flop for
# the three; sign-off's rtl check leaves local_tag_q[6] without a partner
# (signoff/pending). This check shows on the RTL that the three bits are
# one flip-flop (scripts/register_merge/run.sh); its cases add bad inputs.
REGISTER_MERGE_GROUP := local_tag_q[6],upstream_tag_q[6],downstream_tag_q[6]

.PHONY: register-merge register-merge-test
register-merge:
	bash scripts/register_merge/run.sh designs/prec_cluster.json prec_error_unit '$(REGISTER_MERGE_GROUP)'

register-merge-test:
	bash scripts/register_merge/cases.sh

# ---------------------------------------------------------------------
# Derate correction of the timing views
# ---------------------------------------------------------------------

# Crafted libraries and correction tables in tests/cases
.PHONY: view-derate-test
view-derate-test:
	PYTHON_EXE=$(PYTHON_EXE) bash scripts/view_derate/cases.sh

# ---------------------------------------------------------------------
# Wire type of the ECO routes
# ---------------------------------------------------------------------

# Crafted wires on the platform's technology (flow/eco/wire_type_test.tcl)
.PHONY: wire-type-test
wire-type-test:
	mkdir -p build
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/eco/wire_type_test.tcl > build/wire_type_test.log 2>&1 || true
	cat build/wire_type_test.log | grep -v '^\[INFO'
	tail -1 build/wire_type_test.log | grep -qx 'wire type test: PASS'

# Output port drive through the ECO stages, on a crafted netlist
# (flow/eco/port_drive_test.tcl)
.PHONY: port-drive-test
port-drive-test:
	mkdir -p build
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/eco/port_drive_test.tcl > build/port_drive_test.log 2>&1 || true
	cat build/port_drive_test.log | grep -v '^\[INFO'
	tail -1 build/port_drive_test.log | grep -qx 'port drive test: PASS'

# ---------------------------------------------------------------------
# Whole project
# ---------------------------------------------------------------------

.PHONY: signoff-sources
signoff-sources:
	signoff run signoff/prec_node.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/prec_cluster.toml --only lock,design,bench,mutants,coverage

# Four-state reset simulation (Icarus)
.PHONY: fourstate
fourstate:
	bash scripts/fourstate/run.sh

# AXI reset release against clk_axi (Icarus)
.PHONY: axi-release
axi-release:
	bash scripts/axi_release/run.sh

# Reference model
.PHONY: model-test
model-test:
	python3 -m pytest -q model

# The quick checks run first. Then each level's source groups of sign-off
# and the early layout checks (node-ci, then CLUSTER_CI, which reads the
# node's placement) run side by side, each into a log of its own that is
# printed when all three have ended; the target fails if any of them did.
# cluster.mk adds its own checks to CLUSTER_CI.
CI_CHECKS := model-test fourstate axi-release scan-proof-test view-derate-test wire-type-test \
             port-drive-test flat-gate-test area-cases register-merge-test
CI_LOGS   := build/ci

.PHONY: ci-checks
ci-checks: $(CI_CHECKS)

ci: ci-checks
	@mkdir -p $(CI_LOGS)
	@signoff run signoff/prec_node.toml --only lock,design,bench,mutants,coverage > $(CI_LOGS)/node_sources.log 2>&1 & node=$$!; \
	signoff run signoff/prec_cluster.toml --only lock,design,bench,mutants,coverage > $(CI_LOGS)/cluster_sources.log 2>&1 & cluster=$$!; \
	$(MAKE) --no-print-directory node-ci $(CLUSTER_CI) > $(CI_LOGS)/levels.log 2>&1 & levels=$$!; \
	failed=; \
	wait $$node || failed="$$failed node_sources"; \
	wait $$cluster || failed="$$failed cluster_sources"; \
	wait $$levels || failed="$$failed levels"; \
	for log in node_sources cluster_sources levels; do echo "== $$log"; cat $(CI_LOGS)/$$log.log; done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# Every level from a clean checkout to GDS, the full sign-off run of each
# base, both revisions (each ECO reads its base's sign-off parasitics),
# the sign-off runs of the revisions, all recorded in runs/signoff.csv,
# and the project's own checks. It takes hours and runs outside CI.
# Every step runs even after one fails, and the target fails if any did.
signoff: ci node-final cluster-final
	@status=0; \
	for step in "signoff run signoff/prec_node.toml --record" \
	            "signoff run signoff/prec_cluster.toml --record" \
	            "$(MAKE) node-eco" "$(MAKE) cluster-eco" \
	            "signoff run signoff/prec_node_eco.toml --record" \
	            "signoff run signoff/prec_cluster_eco.toml --record" \
	            "$(MAKE) node-scan-shift" "$(MAKE) cluster-scan-shift" \
	            "$(MAKE) node-area" "$(MAKE) cluster-area" \
	            "$(MAKE) node-eco-area" "$(MAKE) cluster-eco-area" "$(MAKE) flat-timing" \
	            "$(MAKE) node-eco-frozen" "$(MAKE) cluster-eco-frozen" "$(MAKE) flat-timing-eco" \
	            "$(MAKE) scan-proof" "$(MAKE) handoff-view-check"; do \
	  echo "== $$step"; $$step || { echo "FAILED: $$step"; status=1; }; \
	done; exit $$status
