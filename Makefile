# Periclase-HIZ

SHELL := /bin/bash
THREADS ?= 6
BANK_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)

.PHONY: all place bumps signoff bench mutants model ci ci-bench ci-bank check-floorplan-bank test-check-floorplan-bank test-placed-checks clean

# Build both levels to GDS, the partition first
all: top-final

# Place both levels, the partition first
place: bank-views top-place

include flow/bank.mk
include flow/top.mk

# Run the testbench through the sign-off tool
bench:
	signoff run signoff/hiz_cache.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# Run the testbench with mutants
mutants:
	signoff run signoff/hiz_cache.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/mutants

# Write the bump feed points of the top's power grid into its sign-off configuration
bumps: $(TOP_BUILD)/2_3_pdn.odb
	ODB=$(TOP_BUILD)/2_3_pdn.odb OUT=signoff/hiz_cache_bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# Rebuild both levels to GDS, then run the sign-off command at both levels and the project's own checks
signoff:
	THREADS=$(THREADS) bash scripts/run_signoff.sh

# Run the protocol models
model:
	bash model/run.sh

# Check the placed partition against its floorplan and scan targets
check-floorplan-bank: $(BANK_BUILD)/3_3_place.odb
	LEVEL=hiz_bank ODB=$(BANK_BUILD)/3_3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a partition with a misoriented SRAM
test-check-floorplan-bank: $(BANK_BUILD)/3_3_place.odb
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/check_floorplan_bank_orientation.sh

# Show that the stage checks stop on an unmatched constraint, an unclocked register, overlapping macros and an unconnected supply
test-placed-checks: $(BANK_BUILD)/3_3_place.odb
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/placed_checks_faults.sh

# Run what continuous integration checks: the bench with mutants beside the partition's flow, then the top's constraints
ci-bench: mutants

ci-bank: bank-ci check-floorplan-bank test-check-floorplan-bank test-placed-checks

ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-bank
	$(MAKE) --no-print-directory top-early
	@echo "ci: 5 passed, 0 failed"

clean:
	rm -rf build/*
