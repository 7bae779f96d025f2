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
