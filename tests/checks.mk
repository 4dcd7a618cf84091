# =============================================================================
# checks.mk    Four-state reset and scan flush checks
# =============================================================================

CHECKS_DIR     ?= build/checks
CHECKS_NETLIST ?= build/joliet_cix/1_synth/joliet_cix.v
CHECKS_SCAN_DB ?= build/joliet_cix/3_place/3_5_repair_timing.odb
CHECKS_CHAINS  ?= build/joliet_cix/3_place/scan_chains.rpt

.PHONY: reset-x reset-x-rtl reset-x-netlist scan-flush occ reset-x-final scan-flush-final readback

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	tests/cases/reset_x/run_reset_x.sh rtl $(CHECKS_DIR)/reset_x_rtl

reset-x-netlist: $(CHECKS_NETLIST)
	RESET_X_NETLIST=$(CHECKS_NETLIST) \
	    tests/cases/reset_x/run_reset_x.sh netlist $(CHECKS_DIR)/reset_x_netlist

# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------

scan-flush: $(CHECKS_SCAN_DB)
	SCAN_DB=$(CHECKS_SCAN_DB) SCAN_REPORT=$(CHECKS_CHAINS) \
	    tests/cases/scan/run_scan.sh $(CHECKS_DIR)/scan

# -----------------------------------------------------------------------------
# OCC pulses and handovers
# -----------------------------------------------------------------------------

occ:
	tests/cases/occ/run_occ.sh $(CHECKS_DIR)/occ

# -----------------------------------------------------------------------------
# Final netlist
# -----------------------------------------------------------------------------

CHECKS_FINAL_DB      ?= build/joliet_cix/final/joliet_cix.odb
CHECKS_FINAL_NETLIST ?= build/joliet_cix/final/joliet_cix.v

reset-x-final: $(CHECKS_FINAL_NETLIST)
	RESET_X_NETLIST=$(CHECKS_FINAL_NETLIST) \
	    tests/cases/reset_x/run_reset_x.sh netlist $(CHECKS_DIR)/reset_x_final

scan-flush-final: $(CHECKS_FINAL_DB)
	SCAN_DB=$(CHECKS_FINAL_DB) SCAN_REPORT=$(CHECKS_CHAINS) \
	    tests/cases/scan/run_scan.sh $(CHECKS_DIR)/scan_final

# -----------------------------------------------------------------------------
# Hand-off views read back outside the flow
# -----------------------------------------------------------------------------

readback:
	scripts/view_readback.sh $(CHECKS_DIR)/view_readback
