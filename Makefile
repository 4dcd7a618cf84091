# ==============================================================================
# Makefile    Joliet-CIX build, test and hand-off targets
# ==============================================================================

SHELL   := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG  := signoff/joliet_cix.toml
CORES   ?= 6

.PHONY: all ci function bench mutants coverage early check-floorplan spare-cells model signoff clean

all: place

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(CORES) --only coverage --out build/signoff/coverage

function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

include model/model.mk
include flow/flow.mk
include tests/checks.mk
include tests/negative/negatives.mk

# ------------------------------------------------------------------------------
# Checks before routing
# ------------------------------------------------------------------------------

early: $(PLACED_DB)
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_DB) --out build/signoff/early

check-floorplan: $(PLACED_DB)
	openroad -exit -no_init scripts/check_floorplan.tcl

spare-cells: $(PLACED_DB)
	SPARE_DB=$(PLACED_DB) openroad -exit -no_init scripts/spare_cell_report.tcl

ci: function place early check-floorplan spare-cells scan-flush reset-x occ

clean:
	rm -rf build/joliet_cix build/signoff
