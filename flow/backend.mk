# ==============================================================================
# backend.mk    Clock tree, routing, stream-out, views and sign-off
# ==============================================================================

CTS_DIR      := $(FLOW_BUILD)/4_cts
ROUTE_DIR    := $(FLOW_BUILD)/5_route
FINAL_DIR    := $(FLOW_BUILD)/final
VIEWS_DIR    := $(FLOW_BUILD)/views
ECO_DIR      := $(FLOW_BUILD)/7_eco

TREE_DB      := $(CTS_DIR)/4_1_cts.odb
CTS_DB       := $(CTS_DIR)/4_2_test_hold.odb
GROUTE_DB    := $(ROUTE_DIR)/5_1_global_route.odb
FILL_DB      := $(ROUTE_DIR)/5_2_fill.odb
ROUTED_DB    := $(ROUTE_DIR)/5_3_detail_route.odb
EXTRACT_DIR  := $(FLOW_BUILD)/6_extract
EXTRACT_DB   := $(EXTRACT_DIR)/$(FLOW_DESIGN).odb
ECO_DB       := $(ECO_DIR)/7_1_eco.odb
ECO_EXTRACT_DB := $(ECO_DIR)/7_2_extract.odb
ECO2_DB      := $(ECO_DIR)/7_3_eco.odb
FINAL_DB     := $(FINAL_DIR)/$(FLOW_DESIGN).odb
FINAL_GDS    := $(FINAL_DIR)/$(FLOW_DESIGN).gds

VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift capture
VIEWS        := $(VIEWS_DIR)/$(FLOW_DESIGN).lef \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(mode).sdc)

POST_PLACE_INPUTS := $(TIMING_INPUTS) $(FLOW_LIB)/post_place.tcl flow/$(FLOW_DESIGN)/clock.tcl

.PHONY: cts route fill final gds views eco signoff

cts:    $(CTS_DB)
route:  $(ROUTED_DB)
fill:   $(FILL_DB)
eco:    $(ECO2_DB)
final:  $(FINAL_DB)
gds:    $(FINAL_GDS)
views:  $(VIEWS)

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(TREE_DB): $(call stamps,$(PLACED_DB) $(POST_PLACE_INPUTS) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/clock_tree.tcl)
	$(call run_stage,cts,$(PLACED_DB),$@)

$(CTS_DB): $(call stamps,$(TREE_DB) $(POST_PLACE_INPUTS) constraints/$(FLOW_DESIGN)_shift.sdc $(FLOW_LIB)/test_hold.tcl)
	$(call run_stage,test_hold,$(TREE_DB),$@)

$(GROUTE_DB): $(call stamps,$(CTS_DB) $(POST_PLACE_INPUTS) $(FLOW_LIB)/global_route.tcl $(FLOW_LIB)/clock_tree.tcl)
	$(call run_stage,global_route,$(CTS_DB),$@)

$(FILL_DB): $(call stamps,$(GROUTE_DB) $(COMMON_INPUTS) $(FLOW_LIB)/post_place.tcl $(FLOW_LIB)/fill.tcl)
	$(call run_stage,fill,$(GROUTE_DB),$@)

$(ROUTED_DB): $(call stamps,$(FILL_DB) $(COMMON_INPUTS) $(FLOW_LIB)/detail_route.tcl)
	$(call run_stage,detail_route,$(FILL_DB),$@)

# ------------------------------------------------------------------------------
# Extraction, ECO round and final database
# ------------------------------------------------------------------------------

# The routed block is extracted, then the scripted ECO round repairs what
# the extracted parasitics show. The round runs twice, each time on a new
# extraction, and the final database is extracted again.
#
# One round does not close on its own estimate. The repair reads the
# extracted parasitics, and a net whose driver or loads it changes loses
# them: the resizer has no estimate to put in their place (EST-0027) and
# times that net without its wire. On R023's final database one resize
# (_31796_, AND2x2 to AND2x4) moved its path from -2.3 to +25.9 ps and the
# block's worst slack from -2.3 to +6.2 ps. The nets routed again beside the
# changed cells move untouched paths as well: in R023 the flush endpoint
# evict_second_data[31]_reg/D read +3.8 ps before the round, which changed
# no cell on its path, and -2.3 ps after it. The second round starts from
# the extracted result of the first, where those errors are measured.
ECO_INPUTS := $(POST_PLACE_INPUTS) constraints/$(FLOW_DESIGN)_shift.sdc \
              $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_nets.tcl $(FLOW_LIB)/eco_shift.tcl \
              $(FLOW_LIB)/eco_clock_slew.tcl $(FLOW_LIB)/eco_route.tcl flow/$(FLOW_DESIGN)/eco.tcl

$(EXTRACT_DB): $(call stamps,$(ROUTED_DB) $(POST_PLACE_INPUTS) $(FLOW_LIB)/finish.tcl)
	$(call run_stage,finish,$(ROUTED_DB),$@)

$(ECO_DB): $(call stamps,$(EXTRACT_DB) $(ECO_INPUTS))
	$(call run_stage,eco,$(EXTRACT_DB),$@)

$(ECO_EXTRACT_DB): $(call stamps,$(ECO_DB) $(POST_PLACE_INPUTS) $(FLOW_LIB)/finish.tcl)
	$(call run_stage,finish,$(ECO_DB),$@)

$(ECO2_DB): $(call stamps,$(ECO_EXTRACT_DB) $(ECO_INPUTS))
	$(call run_stage,eco,$(ECO_EXTRACT_DB),$@)

$(FINAL_DB): $(call stamps,$(ECO2_DB) $(POST_PLACE_INPUTS) $(FLOW_LIB)/finish.tcl)
	$(call run_stage,finish,$(ECO2_DB),$@)

# Netlist and parasitics come with the final database
$(FINAL_DIR)/$(FLOW_DESIGN).v $(FINAL_DIR)/$(FLOW_DESIGN).spef: $(FINAL_DB)
	@test -s $@ || { echo "FAIL $@ was not written"; exit 1; }

# Kit views read by the stream-out, at their installed paths
PYTHON_EXE   ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_VTS   := R L SL
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(STREAM_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
STREAM_GDS   := $(foreach vt,$(STREAM_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of its fake macros, so they stay black boxes
define stream_gds
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_LIB)/stream_gds.py --top $(FLOW_DESIGN) --def $(basename $(1)).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	    --black-box 'fake(ram|regfile)_.*' --out $(2) > $(basename $(2))_stream.log 2>&1 \
	    || { tail -n 20 $(basename $(2))_stream.log; rm -f $(2); echo "FAIL $(notdir $(2)), see $(basename $(2))_stream.log"; exit 1; }; \
	echo "done $(notdir $(2)) in $$(( $$(date +%s) - start )) s"
endef

$(FINAL_GDS): $(call stamps,$(FINAL_DB) $(FLOW_LIB)/stream_gds.py)
	$(call stream_gds,$(FINAL_DB),$@)

# ------------------------------------------------------------------------------
# Hand-off views, one corner or mode a session
# ------------------------------------------------------------------------------

# views.tcl reads the view, corner or mode from the output's name

VIEW_INPUTS := $(FINAL_DB) $(COMMON_INPUTS) $(FLOW_LIB)/post_place.tcl $(FLOW_LIB)/views.tcl \
               $(sort $(wildcard constraints/*.tcl))

$(VIEWS_DIR)/$(FLOW_DESIGN).lef: $(call stamps,$(VIEW_INPUTS))
	$(call run_stage,views,$(FINAL_DB),$@)

# Explicit rules, so that make keeps the stamps of the constraint files
define view_rule
$(VIEWS_DIR)/$(FLOW_DESIGN)_$(1).$(2): $(call stamps,$(VIEW_INPUTS) constraints/$(FLOW_DESIGN)_$(3).sdc)
	$$(call run_stage,views,$(FINAL_DB),$$@)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner),lib,func)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_rule,$(mode),sdc,$(mode))))

# The committed copies, which the sign-off command compares with a rebuild
.PHONY: commit-views
commit-views: $(VIEWS)
	@mkdir -p views
	cp $(VIEWS) views/

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every check runs, and make fails at the end if any of them failed. The
# own scripts cover what the sign-off command does not measure.
SIGNOFF_OUT   := build/signoff/$(FLOW_DESIGN)
SIGNOFF_FLAGS ?=

signoff: $(FINAL_GDS) $(VIEWS) $(FINAL_DIR)/$(FLOW_DESIGN).v
	@status=0; \
	signoff run $(CONFIG) -j $(CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	PLACED_DB=$(FINAL_DB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/slvt_share.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/c_loop_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/scan_enable_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/occ_gating_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/hold_buffer_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/cell_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/spare_cell_report.tcl || status=1; \
	openroad -no_init -no_splash -exit scripts/clock_picture.tcl || status=1; \
	$(PYTHON_EXE) scripts/ir_report.py --flow-log $(FINAL_DIR)/$(FLOW_DESIGN).log \
	    --signoff $(SIGNOFF_OUT)/report.json || status=1; \
	SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(CHECKS_CHAINS) \
	    tests/cases/scan/run_scan.sh $(CHECKS_DIR)/scan_final || status=1; \
	RESET_X_NETLIST=$(FINAL_DIR)/$(FLOW_DESIGN).v \
	    tests/cases/reset_x/run_reset_x.sh netlist $(CHECKS_DIR)/reset_x_final || status=1; \
	tests/cases/occ/run_occ.sh $(CHECKS_DIR)/occ || status=1; \
	scripts/view_readback.sh $(CHECKS_DIR)/view_readback || status=1; \
	exit $$status

# Routed length and slack of the descriptor FIFO nets, at global route and
# on the final database, a report without a limit
.PHONY: fifo-nets
fifo-nets: $(FINAL_DB)
	FIFO_MODE=global openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/fifo_net_report.tcl
	FIFO_MODE=final openroad -no_init -no_splash -exit scripts/fifo_net_report.tcl

# Routed length and layers of the clock tree nets, a report without a limit
.PHONY: clock-routes
clock-routes: $(FINAL_DB)
	CLOCK_DB=$(FINAL_DB) CLOCK_ROUTE_REPORT=$(CHECKS_DIR)/clock_routes.rpt \
	    openroad -python -no_init -no_splash -exit scripts/clock_route_report.py

# The run record's figures (runs/signoff.csv), which the command's record
# check compares with each run, taken from the last sign-off run
.PHONY: record
record:
	$(PYTHON_EXE) scripts/record_figures.py $(SIGNOFF_OUT)/report.json runs/signoff.csv
