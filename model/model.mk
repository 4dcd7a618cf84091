# ==============================================================================
# model.mk    Murphi models of the insert pipeline and pages
# ==============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := insert_pipeline page_ownership
MODEL_THREADS := 4
MODEL_TIMEOUT := 600

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.result)
	@cat $^

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The result file is written only on a pass, so a failed model runs again
# at the next make.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	if timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1 \
	   && grep -q "No error found" $(MODEL_DIR)/$*.log; then status=PASS; else status=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" $(MODEL_DIR)/$*.log | tail -n 1); \
	line=$$(printf "%-16s %s  %s in %s s  (log %s)" "$*" "$$status" "$${states:-no count}" "$$seconds" "$(MODEL_DIR)/$*.log"); \
	echo "$$line"; \
	if [ "$$status" != PASS ]; then \
	    grep -m 1 -A 2 "error trace for the error" $(MODEL_DIR)/$*.log || true; \
	    grep -m 1 "liveness property" $(MODEL_DIR)/$*.log || true; \
	    exit 1; \
	fi; \
	echo "$$line" > $@
