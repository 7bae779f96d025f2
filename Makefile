# Salinas-HJE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WORK_HOME ?= $(CURDIR)/build/orfs
RTL_DIR ?= $(CURDIR)/rtl
RESULTS := $(WORK_HOME)/results/asap7/hje_top
FLOW_SDC := $(WORK_HOME)/hje_flow.sdc
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

# The platform sets DONT_USE_CELLS itself, so extend it here: DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one revision: $(call orfs,VARIANT) followed by variables and steps
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk HJE_ROOT=$(CURDIR) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  SDC_FILE=$(FLOW_SDC) HJE_RTL_DIR=$(RTL_DIR)

# Revision B: revision A's netlist, same width, 0.9 of the height
B_ARGS = SYNTH_NETLIST_FILES=$(RESULTS)/base/1_2_yosys.v \
  HJE_OUTLINE="$$(awk '{ print $$1, 0.9 * $$2 }' $(RESULTS)/base/hje_outline.txt)"

.PHONY: synth floorplan place synth-b floorplan-b place-b clean-flow
synth: $(RESULTS)/base/1_synth.odb
floorplan: $(RESULTS)/base/2_floorplan.odb
place: $(RESULTS)/base/3_check_floorplan.log
synth-b: $(RESULTS)/b/1_synth.odb
floorplan-b: $(RESULTS)/b/2_floorplan.odb
place-b: $(RESULTS)/b/3_check_floorplan.log

# Flow SDC: functional mode; the scan swap frees scan_en in the flow
$(FLOW_SDC): constraints/func.sdc constraints/interface.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

# Stages of one revision, each restarted when its database's inputs or hooks change
define stages
$(RESULTS)/$(1)/2_1_floorplan.odb: $(RESULTS)/$(1)/1_synth.odb flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/layer_rc.tcl
	$$(call orfs,$(1)) $$($(2)) do-2_1_floorplan

$(RESULTS)/$(1)/2_2_floorplan_macro.odb: $(RESULTS)/$(1)/2_1_floorplan.odb flow/macros.tcl
	$$(call orfs,$(1)) $$($(2)) do-2_2_floorplan_macro

$(RESULTS)/$(1)/2_3_floorplan_tapcell.odb: $(RESULTS)/$(1)/2_2_floorplan_macro.odb
	$$(call orfs,$(1)) $$($(2)) do-2_3_floorplan_tapcell

$(RESULTS)/$(1)/2_floorplan.odb: $(RESULTS)/$(1)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$$(call orfs,$(1)) $$($(2)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# The pins are fixed at the floorplan, so the pin placer's step is a copy
$(RESULTS)/$(1)/3_3_place_gp.odb: $(RESULTS)/$(1)/2_floorplan.odb flow/scan_stitch.tcl
	$$(call orfs,$(1)) $$($(2)) do-3_1_place_gp_skip_io
	cp $(RESULTS)/$(1)/3_1_place_gp_skip_io.odb $(RESULTS)/$(1)/3_2_place_iop.odb
	$$(call orfs,$(1)) $$($(2)) do-3_3_place_gp

$(RESULTS)/$(1)/3_3_check_placed.log: $(RESULTS)/$(1)/3_3_place_gp.odb scripts/check_placed.tcl constraints/func.sdc constraints/shift.sdc constraints/interface.sdc
	$$(call orfs,$(1)) $$($(2)) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_func HJE_CHECK_MODE=func \
	  HJE_CHECK_DB=$$(word 1,$$^) HJE_CHECK_SDC="$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/interface.sdc"
	$$(call orfs,$(1)) $$($(2)) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_shift HJE_CHECK_MODE=shift \
	  HJE_CHECK_DB=$$(word 1,$$^) HJE_CHECK_SDC="$(CURDIR)/constraints/shift.sdc $(CURDIR)/constraints/interface.sdc"
	touch $$@

$(RESULTS)/$(1)/3_place.odb: $(RESULTS)/$(1)/3_3_check_placed.log
	$$(call orfs,$(1)) $$($(2)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/$(1)/3_check_floorplan.log: $(RESULTS)/$(1)/3_place.odb scripts/check_floorplan.py
	$$(call orfs,$(1)) $$($(2)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan
	touch $$@
endef

# Revision A from the RTL
$(RESULTS)/base/1_synth.odb: $(RTL) $(FLOW_SDC) flow/config.mk
	$(call orfs,base) do-yosys-canonicalize do-yosys do-1_synth

# Revision B from revision A's netlist and outline
$(RESULTS)/b/1_synth.odb: $(RESULTS)/base/1_synth.odb $(RESULTS)/base/2_1_floorplan.odb
	$(call orfs,b) $(B_ARGS) do-yosys do-1_synth

$(eval $(call stages,base,))
$(eval $(call stages,b,B_ARGS))

clean-flow:
	rm -rf $(WORK_HOME)

# Continuous integration, in its own work area with the thread count pinned
CI_HOME := $(CURDIR)/build/ci
CI_CORES := 8
CI_FLOW = $(MAKE) --no-print-directory WORK_HOME=$(CI_HOME)/orfs NUM_CORES=$(CI_CORES)
CI_RESULTS := $(CI_HOME)/orfs/results/asap7/hje_top/base
# Two chains run side by side: the checks that simulate (about 4 threads) and the flow with its checks (8 threads)
CI_QUICK := ci-cases ci-xprop
CI_CHECKS := ci-function
CI_LAYOUT := ci-place ci-early ci-floorplan
CI_STEPS := $(CI_QUICK) $(CI_CHECKS) $(CI_LAYOUT)

# One step with its time: $(call ci_step,STEP)
# Each step runs with -j 1, because the flow's own make would otherwise share the two chains' job slots and start
# dependent stages together.
ci_step = start=$$(date +%s); echo "ci: $(1) started at $$(date +%T)"; \
  $(MAKE) --no-print-directory -j 1 $(1) || { echo "ci: $(1) FAILED after $$(($$(date +%s) - start)) s"; exit 1; }; \
  echo "ci: $(1) passed in $$(($$(date +%s) - start)) s"

.PHONY: ci ci-chain-checks ci-chain-layout $(CI_STEPS) check-floorplan-gp check-bad-inputs bad-inputs
ci:
	@mkdir -p $(CI_HOME)
	@ci_start=$$(date +%s); \
	for step in $(CI_QUICK); do $(call ci_step,$$step); done; \
	$(MAKE) --no-print-directory -j 2 --output-sync=none ci-chain-checks ci-chain-layout \
	  || { echo "ci: FAILED after $$(($$(date +%s) - ci_start)) s"; exit 1; }; \
	echo "ci: all $(words $(CI_STEPS)) steps passed in $$(($$(date +%s) - ci_start)) s"

ci-chain-checks:
	@for step in $(CI_CHECKS); do $(call ci_step,$$step); done

ci-chain-layout:
	@for step in $(CI_LAYOUT); do $(call ci_step,$$step); done

# Reference cases written by the model
ci-cases:
	python3 model/hje_cases.py --check

# Sign-off groups, which must end at SIGNOFF PARTIAL because --only and --early leave checks out
ci-function ci-early: SHELL := /bin/bash
ci-function:
	@mkdir -p $(CI_HOME)
	set -o pipefail; signoff run signoff/hje.toml -j 4 --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci-function 2>&1 | tee $(CI_HOME)/ci-function.log
	@tail -n 1 $(CI_HOME)/ci-function.log | grep -q '^SIGNOFF PARTIAL ' || { echo "ci: no SIGNOFF PARTIAL verdict"; exit 1; }

ci-early:
	@mkdir -p $(CI_HOME)
	set -o pipefail; signoff run signoff/hje.toml -j 4 --early $(CI_RESULTS)/3_3_place_gp.odb \
	  --out build/signoff/ci-early 2>&1 | tee $(CI_HOME)/ci-early.log
	@tail -n 1 $(CI_HOME)/ci-early.log | grep -q '^SIGNOFF PARTIAL ' || { echo "ci: no SIGNOFF PARTIAL verdict"; exit 1; }

# Four-state reset check
ci-xprop:
	XPROP_OUT=$(CI_HOME)/xprop tests/xprop/run.sh

# Flow through global placement and scan stitching, then the placed checks in both modes
ci-place:
	$(CI_FLOW) $(CI_RESULTS)/3_3_check_placed.log

ci-floorplan:
	$(CI_FLOW) check-floorplan-gp

# Floorplan and scan check on a legalized copy of the global placement
# Global placement leaves about a hundred cells over the macros and their keep-outs, so the copy is legalized into the
# rows first, without resizing, to avoid false keep-out failures.
check-floorplan-gp: $(RESULTS)/base/3_3_place_gp_legal.odb scripts/check_floorplan.py
	$(call orfs,base) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  HJE_CHECK_DB=$<

$(RESULTS)/base/3_3_place_gp_legal.odb: $(RESULTS)/base/3_3_place_gp.odb .ci/legalize.tcl
	$(call orfs,base) run RUN_SCRIPT=$(CURDIR)/.ci/legalize.tcl RUN_LOG_NAME_STEM=3_3_legalize \
	  HJE_LEGALIZE_FROM=$< HJE_LEGALIZE_TO=$@

# Bad inputs, each of which must fail its check with the line under "expect:" in its header
CHECKS_OUT := $(CI_HOME)/checks
bad-inputs: export CHECKS_OUT := $(CHECKS_OUT)
FUNC_SDC := $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/interface.sdc
check-bad-inputs:
	$(CI_FLOW) bad-inputs

define expect_failure
@mkdir -p $(CHECKS_OUT)
@echo "bad input $(notdir $(1)): $$(sed -n 's/^# Deliberate bad input: //p' $(1))"
@pattern=$$(sed -n 's/^# expect: //p' $(1)); log=$(CHECKS_OUT)/$(basename $(notdir $(1))).log; \
if ( $(2) ) > $$log 2>&1; then echo "bad input $(notdir $(1)): the check passed, see $$log"; exit 1; fi; \
grep -E -m 1 -e "$$pattern" $$log || { tail -20 $$log; echo "bad input $(notdir $(1)): no line matches '$$pattern'"; exit 1; }
endef

bad_database = $(call orfs,base) run RUN_SCRIPT=$(CURDIR)/tests/checks/$(1) RUN_LOG_NAME_STEM=bad_$(basename $(1)) \
  BAD_INPUT_FROM=$(RESULTS)/base/$(2).odb BAD_INPUT_TO=$(CHECKS_OUT)/$(basename $(1)).odb
placed_check = $(call orfs,base) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=bad_check_$(1) \
  HJE_CHECK_MODE=func HJE_CHECK_DB=$(2) HJE_CHECK_SDC="$(3)"
floorplan_check = $(call orfs,base) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=bad_check_$(1) \
  HJE_CHECK_DB=$(CHECKS_OUT)/$(1).odb

bad-inputs: $(RESULTS)/base/3_3_place_gp.odb $(RESULTS)/base/3_3_place_gp_legal.odb
	$(call expect_failure,tests/checks/cases_stale.sh,tests/checks/cases_stale.sh)
	$(call expect_failure,tests/checks/xprop_irq_reset.sh,tests/checks/xprop_irq_reset.sh)
	$(call expect_failure,tests/checks/egress_close_stall.sh,tests/checks/egress_close_stall.sh)
	$(call expect_failure,tests/checks/placed_missing_port.sdc,$(call placed_check,missing_port,$<,\
	  $(FUNC_SDC) $(CURDIR)/tests/checks/placed_missing_port.sdc))
	$(call expect_failure,tests/checks/placed_unconstrained_output.sh,tests/checks/placed_unconstrained_output.sh && \
	  $(call placed_check,unconstrained_output,$<,$(CURDIR)/constraints/func.sdc $(CHECKS_OUT)/placed_unconstrained_output.sdc))
	$(call expect_failure,tests/checks/placed_macro_off_grid.tcl,$(call bad_database,placed_macro_off_grid.tcl,3_3_place_gp) && \
	  $(call placed_check,macro_off_grid,$(CHECKS_OUT)/placed_macro_off_grid.odb,$(FUNC_SDC)))
	$(call expect_failure,tests/checks/placed_open_supply.tcl,$(call bad_database,placed_open_supply.tcl,3_3_place_gp) && \
	  $(call placed_check,open_supply,$(CHECKS_OUT)/placed_open_supply.odb,$(FUNC_SDC)))
	$(call expect_failure,tests/checks/floorplan_pin_edge.py,$(call bad_database,floorplan_pin_edge.py,3_3_place_gp_legal) && \
	  $(call floorplan_check,floorplan_pin_edge))
	$(call expect_failure,tests/checks/floorplan_long_chain.py,$(call bad_database,floorplan_long_chain.py,3_3_place_gp_legal) && \
	  $(call floorplan_check,floorplan_long_chain))
	@echo "bad inputs: every check failed as expected"

# Clock tree, routing and GDS, in a work area of its own: revision A, or B with LAYOUT_VARIANT=b
LAYOUT_HOME ?= $(CURDIR)/build/full/orfs
LAYOUT_VARIANT ?= base
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/asap7/hje_top/base
LAYOUT_SDC := $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/interface.sdc
LAYOUT_CORES := 7

# Tree: LVT buffers, clock wires estimated on M5, SRAMs hung on the register tree, repair in the hook
# The builder takes the root cell for the top buffers of every clock gate's own tree too. As BUFx16f it gave 1,108
# such buffers for about nine registers each, put the gated registers 15 ps ahead of the free ones and, with the
# 1,309 dummy loads that the builder adds for balance, most of the tree's power; BUFx8 and BUFx4 spread the
# insertion wider than BUFx12.
CTS_SETTINGS = SKIP_CTS_REPAIR_TIMING=1 SKIP_REPORT_METRICS=1 \
  PRE_CTS_TCL=$(CURDIR)/flow/cts_prepare.tcl POST_CTS_TCL=$(CURDIR)/flow/cts_repair.tcl \
  HJE_CTS_SDC="$(LAYOUT_SDC)" HJE_MACRO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
  HJE_CLOCK_LEAF_REACH_UM=15 HJE_CLOCK_SLEW_PS=60 HJE_CLOCK_SPLIT_BUFFER=BUFx4_ASAP7_75t_L HJE_PORT_SKEW_TARGET_PS=15 \
  HJE_PORT_BRANCH_UM=40 \
  HJE_BALANCE_TARGET_PS=20 HJE_BALANCE_STEP_PS=15 HJE_BALANCE_BUFFER=BUFx4_ASAP7_75t_L \
  HJE_BRANCH_FAST_BUFFER=BUFx16f_ASAP7_75t_L \
  HJE_SCAN_EN_BIN_UM=12 HJE_SCAN_EN_FANOUT=24 HJE_SCAN_EN_LEAF_BUFFER=BUFx4_ASAP7_75t_R \
  HJE_SCAN_EN_REGION_UM=40 HJE_SCAN_EN_REGION_BUFFER=BUFx12_ASAP7_75t_R \
  CTS_ARGS="-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}"

# Hold margin in ps, the kit's time unit, for the repairs after the tree and at global route, and slew margin in
# percent for the repair at global route
LAYOUT_HOLD_MARGIN ?= 5
LAYOUT_SLEW_MARGIN ?= 15

# Targets of the repair on the routed database, whose parasitics are extracted: hold slack to reach, setup slack that
# a cell must keep to be slowed down, setup slack to reach, and hold slack that a cell must keep to be sped up.
# HJE_ECO_CLOCK_SLEW_PS=55 would also copy the leaf buffer of clock pins over 55 ps at SS; it is off, because the
# incremental detailed route after it stopped with DRT-1231 on untouched pins in both revisions of run R1.
# The leakage recovery moves cells with the stated setup slack to RVT and takes back swaps that leave a path under
# the floor, a register's hold under the hold target or an output slew over the limit given. Slew is repaired to
# 300 ps, 20 ps inside the Liberty limit.
ECO_SETTINGS = HJE_CTS_SDC="$(LAYOUT_SDC)" HJE_ECO_HOLD_MARGIN=6 HJE_ECO_SETUP_RESERVE=15 \
  HJE_ECO_SETUP_MARGIN=2 HJE_ECO_HOLD_RESERVE=10 HJE_ECO_RECOVER_RESERVE=50 HJE_ECO_RECOVER_FLOOR=25 \
  HJE_ECO_RECOVER_SLEW_PS=250 HJE_ECO_SLEW_PS=300
# Filler without decap, because decap cells added after routing can break spacing to the wires
layout = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk HJE_ROOT=$(CURDIR) \
  WORK_HOME=$(LAYOUT_HOME) FLOW_VARIANT=base NUM_CORES=$(LAYOUT_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  HJE_RTL_DIR=$(RTL_DIR) HOLD_SLACK_MARGIN=$(LAYOUT_HOLD_MARGIN) SLEW_MARGIN=$(LAYOUT_SLEW_MARGIN) \
  FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL"

# Timing of one database in one mode at SS and at FF, each in a session of its own, with propagated clocks:
# $(call layout_timing,STEM,MODE,DATABASE[,SPEF])
layout_timing = for corner in slow fast; do \
  $(layout) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_$(2)_$$corner \
  HJE_REPORT_DB=$(3) HJE_REPORT_MODE=$(2) HJE_REPORT_CORNER=$$corner HJE_REPORT_SPEF=$(4) \
  HJE_REPORT_SDC="$(CURDIR)/flow/propagated.sdc $(CURDIR)/constraints/$(2).sdc $(CURDIR)/constraints/interface.sdc" \
  || exit 1; done

# Clock leaves of one database at one corner, as a table (scripts/probe_leaf_geometry.tcl):
# make probe-leaf-geometry PROBE_DB=... PROBE_CORNER=slow|typical|fast [PROBE_SPEF=...] [PROBE_CLOCK_LAYER=M3] PROBE_OUT=...
# [LAYOUT_HOME=...]
.PHONY: probe-leaf-geometry
probe-leaf-geometry:
	$(layout) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/probe_leaf_geometry.tcl RUN_LOG_NAME_STEM=probe_leaf_$(PROBE_CORNER) \
	  HJE_TREE_DB=$(PROBE_DB) HJE_TREE_CORNER=$(PROBE_CORNER) HJE_TREE_SPEF=$(PROBE_SPEF) HJE_PROBE_OUT=$(PROBE_OUT) HJE_PROBE_CLOCK_LAYER=$(PROBE_CLOCK_LAYER) \
	  HJE_TREE_SDC="$(CURDIR)/flow/propagated.sdc $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/interface.sdc"

# Clock tree of one database at one corner: $(call tree_report,STEM,CORNER,DATABASE[,SPEF])
tree_report = $(layout) run RUN_SCRIPT=$(CURDIR)/scripts/report_tree.tcl RUN_LOG_NAME_STEM=$(1)_$(2) \
  HJE_TREE_DB=$(3) HJE_TREE_CORNER=$(2) HJE_TREE_SPEF=$(4) \
  HJE_TREE_SDC="$(CURDIR)/flow/propagated.sdc $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/interface.sdc"

.PHONY: cts route final layout-import
cts: $(LAYOUT_RESULTS)/4_timing.log $(LAYOUT_RESULTS)/4_tree.log $(LAYOUT_RESULTS)/4_cells.log
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/4_tree.log $(LAYOUT_RESULTS)/4_cells.log $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_timing.log \
  $(LAYOUT_RESULTS)/6_tree.log $(LAYOUT_RESULTS)/6_cells.log

# Placed database set, copied from the placement's work area when missing or on request (make layout-import)
# It names no prerequisite there, because the placement's chain would otherwise restart that work area whenever its
# own inputs change.
layout-import:
	rm -f $(LAYOUT_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/3_place.odb

$(LAYOUT_RESULTS)/3_place.odb:
	for kind in results logs reports; do \
	  rm -rf $(LAYOUT_HOME)/$$kind/asap7/hje_top/base; \
	  mkdir -p $(LAYOUT_HOME)/$$kind/asap7/hje_top; \
	  cp -r $(WORK_HOME)/$$kind/asap7/hje_top/$(LAYOUT_VARIANT) $(LAYOUT_HOME)/$$kind/asap7/hje_top/base; \
	done
	touch $@

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb flow/cts_prepare.tcl flow/scan_enable.tcl flow/cts_repair.tcl flow/clock_balance.tcl \
  $(LAYOUT_SDC)
	$(layout) $(CTS_SETTINGS) do-4_1_cts do-4_cts

$(LAYOUT_RESULTS)/4_tree.log: $(LAYOUT_RESULTS)/4_cts.odb scripts/report_tree.tcl flow/propagated.sdc $(LAYOUT_SDC)
	$(call tree_report,4_tree,slow,$<)
	$(call tree_report,4_tree,fast,$<)
	touch $@

$(LAYOUT_RESULTS)/4_timing.log: $(LAYOUT_RESULTS)/4_cts.odb scripts/report_timing.tcl flow/propagated.sdc \
  constraints/func.sdc constraints/shift.sdc constraints/interface.sdc
	$(call layout_timing,4_timing,func,$<)
	$(call layout_timing,4_timing,shift,$<)
	touch $@

# Global route, with the clock trunk rule set first
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/clock_route.tcl
	$(layout) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/clock_route.tcl do-5_1_grt

# Detailed route, then the repair of hold and slew on the routed database with extracted parasitics
$(LAYOUT_RESULTS)/5_2_drt.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(layout) do-5_2_route
	mv $(LAYOUT_RESULTS)/5_2_route.odb $@

$(LAYOUT_RESULTS)/5_2_route_vt.odb: $(LAYOUT_RESULTS)/5_2_drt.odb flow/route_eco.tcl flow/route_eco_apply.tcl $(LAYOUT_SDC)
	$(layout) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(layout) run RUN_SCRIPT=$(CURDIR)/flow/route_eco_apply.tcl RUN_LOG_NAME_STEM=5_2_route_eco_apply

# Then the repair with delay cells and buffers, which routes only the nets it changed
$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_2_route_vt.odb flow/route_eco_buffers.tcl
	$(layout) $(ECO_SETTINGS) HJE_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R run RUN_SCRIPT=$(CURDIR)/flow/route_eco_buffers.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_eco_buffers

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_2_route.odb
	$(layout) do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb
	$(layout) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(layout) do-gds

$(LAYOUT_RESULTS)/6_tree.log: $(LAYOUT_RESULTS)/6_final.odb scripts/report_tree.tcl flow/propagated.sdc $(LAYOUT_SDC)
	$(call tree_report,6_tree,slow,$<,$(LAYOUT_RESULTS)/6_final.spef)
	$(call tree_report,6_tree,typical,$<,$(LAYOUT_RESULTS)/6_final.spef)
	$(call tree_report,6_tree,fast,$<,$(LAYOUT_RESULTS)/6_final.spef)
	touch $@

# Cells by kind, and hold cells by cause, after the tree and at the end
cells_report = $(layout) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/report_cells.tcl RUN_LOG_NAME_STEM=$(1) HJE_CELLS_DB=$(2)

$(LAYOUT_RESULTS)/4_cells.log: $(LAYOUT_RESULTS)/4_cts.odb scripts/report_cells.tcl
	$(call cells_report,4_cells,$<)
	touch $@

$(LAYOUT_RESULTS)/6_cells.log: $(LAYOUT_RESULTS)/6_final.odb scripts/report_cells.tcl
	$(call cells_report,6_cells,$<)
	touch $@

$(LAYOUT_RESULTS)/6_timing.log: $(LAYOUT_RESULTS)/6_final.odb scripts/report_timing.tcl flow/propagated.sdc \
  constraints/func.sdc constraints/shift.sdc constraints/interface.sdc
	$(call layout_timing,6_timing,func,$<,$(LAYOUT_RESULTS)/6_final.spef)
	$(call layout_timing,6_timing,shift,$<,$(LAYOUT_RESULTS)/6_final.spef)
	touch $@

# Hand-off views of one revision: layout, abstract, netlist, parasitics and a timing model per corner, constraints
# per mode and corner
# Each mode and corner is written in a session of its own, because with both corners loaded the fast model takes the
# slow corner's clock-to-output, and each session measures the reference registers of its own constraints. The slow
# functional session also writes the layout, abstract and netlist. The kit has one extraction rule set, so the two
# corners' SPEF files hold the same extraction.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_FROM ?= $(LAYOUT_RESULTS)
VIEWS_HOME ?= $(LAYOUT_HOME)
VIEWS_CORES ?= 4
VIEWS_FILES := hje_top.gds hje_top.odb hje_top.def hje_top.lef hje_top.v hje_top_slow.lib hje_top_fast.lib \
  hje_top_slow.spef hje_top_fast.spef hje_top_func_slow.sdc hje_top_func_fast.sdc hje_top_shift_slow.sdc \
  hje_top_shift_fast.sdc
VIEWS_INPUTS = $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.gds scripts/write_views.tcl flow/propagated.sdc \
  constraints/interface.sdc
views_run = $(layout) WORK_HOME=$(VIEWS_HOME) NUM_CORES=$(VIEWS_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
  RUN_LOG_NAME_STEM=6_views_$(1)_$(2) HJE_VIEWS_MODE=$(1) HJE_VIEWS_CORNER=$(2) HJE_VIEWS_PHYSICAL=$(3) \
  HJE_VIEWS_DIR=$(VIEWS_DIR) HJE_VIEWS_DB=$(VIEWS_FROM)/6_final.odb HJE_VIEWS_SPEF=$(VIEWS_FROM)/6_final.spef \
  HJE_VIEWS_GDS=$(VIEWS_FROM)/6_final.gds \
  HJE_VIEWS_SDC="$(CURDIR)/flow/propagated.sdc $(CURDIR)/constraints/$(1).sdc $(CURDIR)/constraints/interface.sdc"

.PHONY: views views-check views-bad-input
views: $(VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/hje_top_slow.lib: $(VIEWS_INPUTS) constraints/func.sdc
	$(call views_run,func,slow,1)

$(VIEWS_DIR)/hje_top_fast.lib: $(VIEWS_INPUTS) constraints/func.sdc
	$(call views_run,func,fast,0)

$(VIEWS_DIR)/hje_top_shift_slow.sdc: $(VIEWS_INPUTS) constraints/shift.sdc
	$(call views_run,shift,slow,0)

$(VIEWS_DIR)/hje_top_shift_fast.sdc: $(VIEWS_INPUTS) constraints/shift.sdc
	$(call views_run,shift,fast,0)

# File list with sizes and SHA-256 for the release record
$(VIEWS_DIR)/MANIFEST: $(addprefix $(VIEWS_DIR)/,hje_top_slow.lib hje_top_fast.lib hje_top_shift_slow.sdc \
  hje_top_shift_fast.sdc) scripts/views_manifest.sh
	scripts/views_manifest.sh $(VIEWS_DIR) $(VIEWS_FILES)

# Every view read back by a tool, each in a plain session of its own: $(call views_read,STEM,DIRECTORY)
views_read = $(layout) WORK_HOME=$(VIEWS_HOME) NUM_CORES=$(VIEWS_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/read_views.tcl \
  RUN_LOG_NAME_STEM=$(1) HJE_READ_VIEWS_DIR=$(2) HJE_READ_VIEWS_FILES="$(VIEWS_FILES)"

views-check:
	$(call views_read,6_read_views,$(VIEWS_DIR))

# Constraints whose reference register the netlist no longer has, which the read-back must report
views-bad-input: CHECKS_OUT := $(VIEWS_DIR)_checks
views-bad-input:
	$(call expect_failure,tests/checks/views_renamed_register.sh,tests/checks/views_renamed_register.sh $(VIEWS_DIR) && \
	  $(call views_read,bad_read_views,$(CHECKS_OUT)/views_renamed_register))

# Power feed points for the IR-drop check, and the pin comparison of revisions A and B
OPENROAD_PYTHON := openroad -python -no_splash -no_init -threads 2
RESULTS_PATH := $(patsubst $(CURDIR)/%,%,$(RESULTS))
POWER_DB ?= $(RESULTS_PATH)/base/3_place.odb
POWER_SOURCES ?= signoff/hje_power.toml
PINS_A ?= $(RESULTS_PATH)/base/3_place.odb
PINS_B ?= $(RESULTS_PATH)/b/3_place.odb

.PHONY: power-sources compare-pins compare-pins-bad-input
power-sources compare-pins: SHELL := /bin/bash
power-sources:
	@mkdir -p build/power
	set -o pipefail; $(OPENROAD_PYTHON) scripts/power_sources.py --db $(POWER_DB) --out $(POWER_SOURCES) 2>&1 \
	  | tee build/power/power_sources.log

compare-pins:
	@mkdir -p build/pins
	set -o pipefail; $(OPENROAD_PYTHON) scripts/compare_pins.py $(PINS_A) $(PINS_B) 2>&1 | tee build/pins/compare_pins.log

# Moved pins, which the comparison must report
compare-pins-bad-input: CHECKS_OUT := $(CURDIR)/build/pins/checks
compare-pins-bad-input:
	$(call expect_failure,tests/checks/pins_moved.py,BAD_INPUT_FROM=$(PINS_A) BAD_INPUT_TO=$(CHECKS_OUT)/pins_moved.odb \
	  $(OPENROAD_PYTHON) tests/checks/pins_moved.py && $(OPENROAD_PYTHON) scripts/compare_pins.py $(PINS_A) $(CHECKS_OUT)/pins_moved.odb)

# Scan shift simulation of one database, and the netlist with a skipped flop that it must fail
SCAN_DB ?= $(RESULTS_PATH)/base/3_place.odb

.PHONY: scan-sim scan-sim-bad-input
scan-sim:
	tests/scan/run.sh $(SCAN_DB)

scan-sim-bad-input: CHECKS_OUT := $(CURDIR)/build/scan/checks
scan-sim-bad-input:
	$(call expect_failure,tests/checks/scan_skipped_flop.sh,tests/checks/scan_skipped_flop.sh $(SCAN_DB))

# Both revisions to GDS, each in a work area of its own and side by side
A_HOME := $(CURDIR)/build/full/orfs
B_HOME := $(CURDIR)/build/full_b/orfs
A_RESULTS := $(A_HOME)/results/asap7/hje_top/base
B_RESULTS := $(B_HOME)/results/asap7/hje_top/base

.PHONY: final-a final-b finals views-a views-b
final-a:
	$(MAKE) --no-print-directory final LAYOUT_HOME=$(A_HOME)

final-b:
	$(MAKE) --no-print-directory final LAYOUT_HOME=$(B_HOME) LAYOUT_VARIANT=b

# Two goals side by side, each in a make process of its own rather than under make -j, whose job slots would let the
# step targets of one ORFS call run in parallel; each line of output starts with its revision
side_by_side = set -o pipefail; status=0; \
  ( $(MAKE) --no-print-directory $(1) 2>&1 | sed -u 's/^/A: /' ) & a=$$!; \
  ( $(MAKE) --no-print-directory $(2) 2>&1 | sed -u 's/^/B: /' ) & b=$$!; \
  wait $$a || status=1; wait $$b || status=1; exit $$status

.PHONY: places views-both
# Revision B starts from revision A's netlist and first floorplan, so those come first
places: SHELL := /bin/bash
places:
	$(MAKE) --no-print-directory $(RESULTS)/base/2_1_floorplan.odb
	$(call side_by_side,place,place-b)

finals: SHELL := /bin/bash
finals:
	$(call side_by_side,final-a,final-b)

views-both: SHELL := /bin/bash
views-both:
	$(call side_by_side,views-a,views-b)

views-a:
	$(MAKE) --no-print-directory views LAYOUT_HOME=$(A_HOME) VIEWS_DIR=$(CURDIR)/build/views

views-b:
	$(MAKE) --no-print-directory views LAYOUT_HOME=$(B_HOME) VIEWS_DIR=$(CURDIR)/build/views_b

# Sign-off: both revisions to GDS with their views, then the sign-off command on each and the project's own checks
# Each check runs even when one before it fails, and the target fails at the end if any did. The two sign-off runs
# go side by side with 7 jobs each.
SIGNOFF_OUT := build/signoff
# SIGNOFF_ARGS=--record after a change that moves the main figures, so that runs/signoff.csv can be committed, and
# SIGNOFF_ARGS=--release for a release, which compares the figures with that file; the sign-off command refuses both
# in one run
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-checks
signoff: SHELL := /bin/bash
signoff:
	$(MAKE) --no-print-directory places
	$(MAKE) --no-print-directory finals
	$(MAKE) --no-print-directory views-both
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	echo "signoff: hand-off views of both revisions read back"; \
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(CURDIR)/build/views LAYOUT_HOME=$(A_HOME) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(CURDIR)/build/views_b LAYOUT_HOME=$(B_HOME) || status=1; \
	echo "signoff: sign-off command on revisions A and B"; \
	signoff run signoff/hje.toml -j 7 -D work=$(patsubst $(CURDIR)/%,%,$(A_HOME)) --out $(SIGNOFF_OUT)/hje $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_OUT)/hje.log 2>&1 & a=$$!; \
	signoff run signoff/hje_b.toml -j 7 -D work=$(patsubst $(CURDIR)/%,%,$(B_HOME)) --out $(SIGNOFF_OUT)/hje_b $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_OUT)/hje_b.log 2>&1 & b=$$!; \
	wait $$a || status=1; \
	wait $$b || status=1; \
	cat $(SIGNOFF_OUT)/hje.log $(SIGNOFF_OUT)/hje_b.log; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# The project's own checks on both final databases
signoff-checks: SHELL := /bin/bash
signoff-checks:
	status=0; \
	for revision in A B; do \
	  if [ $$revision = A ]; then results=$(A_RESULTS); home=$(A_HOME); outline=; \
	  else results=$(B_RESULTS); home=$(B_HOME); outline="$$(awk '{ print $$1, 0.9 * $$2 }' $(RESULTS)/base/hje_outline.txt)"; fi; \
	  echo "signoff: revision $$revision, scan shift through every chain of the final database"; \
	  tests/scan/run.sh $$results/6_final.odb || status=1; \
	  echo "signoff: revision $$revision, floorplan, scan and Vt targets on the final database"; \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk HJE_ROOT=$(CURDIR) \
	    WORK_HOME=$$home FLOW_VARIANT=base NUM_CORES=2 HJE_OUTLINE="$$outline" run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=6_check_floorplan \
	    HJE_CHECK_DB=$$results/6_final.odb || status=1; \
	done; \
	echo "signoff: four-state reset check"; \
	tests/xprop/run.sh || status=1; \
	echo "signoff: pins of the final revision B against the final revision A"; \
	$(MAKE) --no-print-directory compare-pins PINS_A=$(A_RESULTS)/6_final.odb PINS_B=$(B_RESULTS)/6_final.odb || status=1; \
	echo "signoff: bench figures of the RTL and both final netlists"; \
	$(MAKE) --no-print-directory bench-figures || status=1; \
	exit $$status

# Bench figures of the RTL and both final netlists, from the logs of the two sign-off runs
.PHONY: bench-figures bench-figures-bad-input
bench-figures:
	scripts/bench_figures.sh RTL=$(SIGNOFF_OUT)/hje/bench A=$(SIGNOFF_OUT)/hje/gatesim/final \
	  B=$(SIGNOFF_OUT)/hje_b/gatesim/final

bench-figures-bad-input:
	$(call expect_failure,tests/checks/bench_latency_changed.sh,tests/checks/bench_latency_changed.sh $(SIGNOFF_OUT)/hje/bench)
