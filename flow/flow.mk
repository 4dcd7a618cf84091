# ==============================================================================
# flow.mk    OpenROAD stages from netlist to placed database
# ==============================================================================

FLOW_DESIGN  := joliet_cix
FLOW_LIB     := flow/lib
FLOW_SETUP   := flow/$(FLOW_DESIGN)/setup.tcl
FLOW_BUILD   ?= build/$(FLOW_DESIGN)
FLOW_NETLIST := $(FLOW_BUILD)/1_synth/$(FLOW_DESIGN).v
# Every stage runs at one pinned thread count (14, for a 15-core machine: the
# router stages take most of the run), so that a rebuild repeats the
# recorded runs exactly
FLOW_THREADS := 14

FLOOR_DIR    := $(FLOW_BUILD)/2_floorplan
PLACE_DIR    := $(FLOW_BUILD)/3_place
STAMP_DIR    := $(FLOW_BUILD)/stamps

FLOOR_DB     := $(FLOOR_DIR)/2_2_scan_replace.odb
PLACED_DB    := $(PLACE_DIR)/3_5_repair_timing.odb
LAYOUT_PNG   := $(PLACE_DIR)/$(FLOW_DESIGN).png

.PHONY: floorplan place FORCE
.DELETE_ON_ERROR:

floorplan: $(FLOOR_DB)

place: $(PLACED_DB) $(LAYOUT_PNG)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the checksums of its inputs, not on their dates. Each
# stamp is rewritten only when its file's content changes.
stamps = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

include flow/synth.mk

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(1) stage script in flow/lib, $(2) input, $(3) output database
define run_stage
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	env FLOW_SETUP=$(FLOW_SETUP) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_LIB)/$(1).tcl \
	    > $(basename $(3)).log 2>&1 || { tail -n 40 $(basename $(3)).log; echo "FAIL $(notdir $(3)), see $(basename $(3)).log"; exit 1; }; \
	echo "done $(notdir $(3)) in $$(( $$(date +%s) - start )) s"
endef

COMMON_INPUTS := $(FLOW_SETUP) $(FLOW_LIB)/common.tcl
TIMING_INPUTS := $(COMMON_INPUTS) constraints/$(FLOW_DESIGN)_flow.sdc $(sort $(wildcard constraints/*.tcl)) \
                 $(FLOW_LIB)/check_constraints.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(FLOOR_DIR)/2_1_floorplan.odb: $(call stamps,$(FLOW_NETLIST) $(COMMON_INPUTS) $(FLOW_LIB)/floorplan.tcl \
                                  $(FLOW_LIB)/pdn.tcl flow/$(FLOW_DESIGN)/floorplan.tcl)
	$(call run_stage,floorplan,$(FLOW_NETLIST),$@)

$(FLOOR_DIR)/2_2_scan_replace.odb: $(call stamps,$(FLOOR_DIR)/2_1_floorplan.odb $(COMMON_INPUTS) \
                                     $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/scan_replace.tcl)
	$(call run_stage,scan_replace,$(FLOOR_DIR)/2_1_floorplan.odb,$@)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(PLACE_DIR)/3_1_global_place.odb: $(call stamps,$(FLOOR_DB) $(TIMING_INPUTS) $(FLOW_LIB)/global_place.tcl)
	$(call run_stage,global_place,$(FLOOR_DB),$@)

$(PLACE_DIR)/3_2_scan_stitch.odb: $(call stamps,$(PLACE_DIR)/3_1_global_place.odb $(COMMON_INPUTS) \
                                    $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/scan_stitch.tcl)
	$(call run_stage,scan_stitch,$(PLACE_DIR)/3_1_global_place.odb,$@)

# Spare groups go in after global placement, before any repair step
$(PLACE_DIR)/3_3_spare_cells.odb: $(call stamps,$(PLACE_DIR)/3_2_scan_stitch.odb $(COMMON_INPUTS) \
                                    $(FLOW_LIB)/spare_cells.tcl)
	$(call run_stage,spare_cells,$(PLACE_DIR)/3_2_scan_stitch.odb,$@)

$(PLACE_DIR)/3_4_repair_design.odb: $(call stamps,$(PLACE_DIR)/3_3_spare_cells.odb $(TIMING_INPUTS) \
                                      $(FLOW_LIB)/repair_design.tcl $(FLOW_LIB)/clock_tree.tcl)
	$(call run_stage,repair_design,$(PLACE_DIR)/3_3_spare_cells.odb,$@)

$(PLACED_DB): $(call stamps,$(PLACE_DIR)/3_4_repair_design.odb $(TIMING_INPUTS) $(FLOW_LIB)/repair_timing.tcl)
	$(call run_stage,repair_timing,$(PLACE_DIR)/3_4_repair_design.odb,$@)

$(LAYOUT_PNG): $(call stamps,$(PLACED_DB) $(COMMON_INPUTS) $(FLOW_LIB)/layout_image.tcl $(FLOW_LIB)/layout_image.py)
	$(call run_stage,layout_image,$(PLACED_DB),$@)
include flow/backend.mk
