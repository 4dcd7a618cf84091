# ==============================================================================
# synth.mk    Yosys synthesis of the flat netlist
# ==============================================================================

SYNTH_DIR     := $(FLOW_BUILD)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(FLOW_DESIGN).v
SYNTH_THREADS ?= 4

.PHONY: synth

synth: $(SYNTH_NETLIST)

# ABC hangs with a long TMPDIR, so its scratch files go to /tmp
$(SYNTH_NETLIST): $(call stamps,$(sort $(wildcard rtl/*.v)) flow/lib/synth.tcl flow/joliet_cix/synth.tcl)
	@mkdir -p $(SYNTH_DIR)
	@start=$$(date +%s); \
	env TMPDIR=/tmp SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	    yosys -q -l $(SYNTH_DIR)/synth.log -c flow/joliet_cix/synth.tcl > $(SYNTH_DIR)/synth.out 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; echo "FAIL synthesis, see $(SYNTH_DIR)/synth.log"; exit 1; }; \
	echo "done $(notdir $@) in $$(( $$(date +%s) - start )) s"
