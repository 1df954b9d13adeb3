# Periclase-HIZ

SHELL := /bin/bash
THREADS ?= 6
# The layout flows pin their own thread counts whatever THREADS is, because detailed routing can differ with the
# thread count. THREADS sets the sign-off command's jobs and the threads of the scan-shift and latency-per-bank
# targets. In make signoff the partition's sign-off takes BANK_JOBS (4) and the project's checks four threads.
# The top's detailed route runs after the partition's sign-off has ended, so it takes 14.
BANK_THREADS ?= 12
TOP_THREADS ?= 10
TOP_ROUTE_THREADS ?= 14

.PHONY: all place bumps signoff pictures bench mutants coverage-bank model ci scan-shift four-state flat-timing utilization channels slvt \
  pin-tracks latency-per-bank test-scan-shift test-four-state test-flat-timing test-utilization test-slvt test-channels test-pin-tracks \
  test-latency-per-bank ci-bench ci-bank check-floorplan-bank test-check-floorplan-bank test-placed-checks clean

# Build both levels to GDS, the partition first
all: top-final

# Build the partition to its views, then place the top
place: bank-views top-place

include flow/bank.mk
include flow/top.mk

# Run the testbench through the sign-off tool
bench:
	signoff run signoff/hiz_cache.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# Run the testbench with mutants and coverage
mutants:
	signoff run signoff/hiz_cache.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# Run the partition's coverage on the top's bench
coverage-bank:
	signoff run signoff/hiz_bank.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/coverage_bank

# Write the bump feed points of the top's power grid into its sign-off configuration
bumps: $(TOP_BUILD)/2_3_pdn.odb
	ODB=$(TOP_BUILD)/2_3_pdn.odb OUT=signoff/hiz_cache_bumps.toml openroad -no_init -exit scripts/bump_sources.tcl

# Rebuild both levels to GDS with the partition's sign-off beside the top's build, then sign off the top with the
# project's checks beside it
signoff:
	THREADS=$(THREADS) bash scripts/run_signoff.sh

# Run the protocol models
model:
	bash model/run.sh

# Check the placed partition against its floorplan and scan targets
check-floorplan-bank: $(BANK_BUILD)/3_3_place.odb
	LEVEL=hiz_bank ODB=$(BANK_BUILD)/3_3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a partition with a misoriented SRAM and on one with a wider die
test-check-floorplan-bank: $(BANK_BUILD)/3_3_place.odb
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/check_floorplan_bank_orientation.sh
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/check_floorplan_bank_outline.sh

# Show that the stage checks stop on an unmatched constraint, an unclocked register, overlapping macros and an unconnected supply
test-placed-checks: $(BANK_BUILD)/3_3_place.odb
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/placed_checks_faults.sh

# Pictures of both routed levels for the run records
pictures: $(BANK_BUILD)/final.odb $(TOP_BUILD)/final.odb
	mkdir -p build/pictures
	ODB=$(BANK_BUILD)/final.odb OUT=build/pictures/hiz_bank_routed.png WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/scripts/routed_picture.tcl
	ODB=$(TOP_BUILD)/final.odb OUT=build/pictures/hiz_cache_routed.png WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/scripts/routed_picture.tcl

# Project checks of the targets that the sign-off command does not measure
scan-shift: $(BANK_BUILD)/final.odb $(TOP_BUILD)/final.odb
	THREADS=$(THREADS) bash scripts/scan_shift.sh $(BANK_BUILD)/final.v $(TOP_BUILD)/final.v

four-state:
	bash scripts/four_state.sh

flat-timing: $(BANK_BUILD)/final.odb $(TOP_BUILD)/final.odb
	THREADS=4 bash scripts/flat_timing.sh

utilization: $(BANK_BUILD)/3_3_place.odb
	ODB=$(BANK_BUILD)/3_3_place.odb openroad -no_init -exit scripts/check_utilization.tcl

channels: $(TOP_BUILD)/final.odb
	ODB=$(TOP_BUILD)/final.odb openroad -no_init -exit scripts/check_channels.tcl

slvt: $(BANK_BUILD)/final.odb $(TOP_BUILD)/final.odb
	ODB=$(BANK_BUILD)/final.odb openroad -no_init -exit scripts/check_slvt.tcl
	ODB=$(TOP_BUILD)/final.odb openroad -no_init -exit scripts/check_slvt.tcl

pin-tracks: $(TOP_BUILD)/final.odb
	ODB=$(TOP_BUILD)/final.odb openroad -no_init -exit scripts/check_pin_tracks.tcl

latency-per-bank:
	LATENCY_BUILD=build/latency THREADS=$(THREADS) bash scripts/latency_per_bank.sh

# Show that each project check fails on a bad input
test-scan-shift: $(BANK_BUILD)/final.odb
	BANK_NETLIST=$(BANK_BUILD)/final.v bash tests/cases/scan_shift_broken_chain.sh

test-four-state:
	bash tests/cases/four_state_x_control.sh

test-flat-timing: $(BANK_BUILD)/final.odb $(TOP_BUILD)/final.odb
	bash tests/cases/flat_timing_bad_inputs.sh
	bash tests/cases/clock_tree_late_register.sh

test-utilization: $(BANK_BUILD)/3_3_place.odb
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/check_utilization_core.sh

test-slvt: $(BANK_BUILD)/3_3_place.odb
	BANK_BUILD=$(BANK_BUILD) bash tests/cases/check_slvt_swap.sh

test-channels: $(TOP_BUILD)/3_3_place.odb
	TOP_BUILD=$(TOP_BUILD) bash tests/cases/check_channels_wide.sh

test-pin-tracks: $(TOP_BUILD)/3_3_place.odb
	TOP_BUILD=$(TOP_BUILD) bash tests/cases/check_pin_tracks_shift.sh

test-latency-per-bank:
	bash tests/cases/latency_per_bank_uneven.sh

ci-bench: mutants coverage-bank

ci-bank: bank-ci check-floorplan-bank test-check-floorplan-bank test-placed-checks utilization test-utilization \
  test-slvt four-state test-four-state test-latency-per-bank

# Run the CI checks, the bench with mutants beside the partition's flow, then the early sign-off of the synthesized top
ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-bank
	$(MAKE) --no-print-directory top-early
	@echo "ci: every step passed"

clean:
	rm -rf build/*
