# =============================================================================
# negatives.mk    Own checks run on deliberately bad inputs
# =============================================================================

NEGATIVE_DIR          ?= build/negatives
NEGATIVE_PLACED_DB    ?= build/joliet_cix/3_place/3_5_repair_timing.odb
NEGATIVE_FLOORPLAN_DB ?= build/joliet_cix/2_floorplan/2_2_scan_replace.odb
NEGATIVE_CHAINS       ?= build/joliet_cix/3_place/scan_chains.rpt
NEGATIVE_NETLIST      ?= build/joliet_cix/1_synth/joliet_cix.v
NEGATIVE_FINAL_DB     ?= build/joliet_cix/final/joliet_cix.odb
NEGATIVE_FINAL_LOG    ?= build/joliet_cix/final/joliet_cix.log
NEGATIVE_SPARE_LIST   ?= build/joliet_cix/3_place/spare_cells.txt
NEGATIVE_CASES        ?= occ slvt floorplan route_layers scan reset_x clock c_loop ir port_slack readback clock_routes scan_enable occ_gating spare_cells

# Left empty, the bad clock database is extracted again. A SPEF named here,
# such as the final one, is read as it is.
NEGATIVE_FINAL_SPEF   ?=

.PHONY: negatives

# No prerequisites on the databases: a missing input is reported as a failed
# case, not left to make
negatives:
	NEGATIVE_DIR=$(NEGATIVE_DIR) \
	NEGATIVE_PLACED_DB=$(NEGATIVE_PLACED_DB) \
	NEGATIVE_FLOORPLAN_DB=$(NEGATIVE_FLOORPLAN_DB) \
	NEGATIVE_CHAINS=$(NEGATIVE_CHAINS) \
	NEGATIVE_NETLIST=$(NEGATIVE_NETLIST) \
	NEGATIVE_FINAL_DB=$(NEGATIVE_FINAL_DB) \
	NEGATIVE_FINAL_SPEF=$(NEGATIVE_FINAL_SPEF) \
	NEGATIVE_FINAL_LOG=$(NEGATIVE_FINAL_LOG) \
	NEGATIVE_SPARE_LIST=$(NEGATIVE_SPARE_LIST) \
	NEGATIVE_CASES="$(NEGATIVE_CASES)" \
	    tests/negative/run_negatives.sh
