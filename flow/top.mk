# hiz_cache top-level flow

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := build/hiz_cache
TOP_THREADS ?= 10
# Detailed routing runs when nothing else of the build runs beside it, so it takes more threads
TOP_ROUTE_THREADS ?= 14
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SCRIPTS := flow/scripts
TOP_BANK_VIEWS := $(CURDIR)/build/hiz_bank/views
TOP_BANK_PLACED := $(CURDIR)/build/hiz_bank/3_3_place.odb

TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit
TOP_PICTURE := TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
  openroad -gui -no_init -exit

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-pictures top-early top-early-placed top-ci top-clean top-inputs \
  check-floorplan test-check-floorplan

# Run one OpenROAD stage script with its log
define top_stage
mkdir -p $(TOP_BUILD)/logs
$(if $(2),TOP_BUILD=$(TOP_BUILD) THREADS=$(2) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit,$(TOP_OPENROAD)) $(TOP_SCRIPTS)/$(1).tcl 2>&1 | tee $(TOP_BUILD)/logs/$(1).log; exit $${PIPESTATUS[0]}
endef

# Inputs of each stage, by content
TOP_SETUP := $(TOP_SCRIPTS)/top_setup.tcl constraints/hiz_cache_func.sdc
TOP_SYNTH_INPUTS := rtl/hiz_pkg.sv $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  flow/hiz_cache/config.mk flow/hiz_cache/synth.tcl $(TOP_SCRIPTS)/synth_summary.tcl constraints/hiz_cache_func.sdc \
  flow/hiz_cache/dont_use.mk
TOP_FLOORPLAN_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_BANK_VIEWS)/hiz_bank.lef \
  $(TOP_BANK_VIEWS)/hiz_bank_slow.lib
TOP_SCAN_SWAP_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_scan_swap.tcl $(TOP_SCRIPTS)/scan_swap.tcl
TOP_PDN_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_pdn.tcl
TOP_PLACE_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_place.tcl
TOP_STITCH_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_scan_stitch.tcl $(TOP_SCRIPTS)/scan_stitch.tcl
TOP_REPAIR_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_repair.tcl $(TOP_SCRIPTS)/placed_checks.tcl
TOP_CTS_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/clock_balance.tcl $(TOP_SCRIPTS)/clock_align.tcl \
  $(TOP_SCRIPTS)/clock_gate_delay.tcl
TOP_CTS_REPAIR_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_cts_repair.tcl $(TOP_SCRIPTS)/clock_gate_delay.tcl
TOP_GLOBAL_ROUTE_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_global_route.tcl $(TOP_SCRIPTS)/clock_gate_delay.tcl
TOP_DETAIL_ROUTE_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_detail_route.tcl
TOP_ECO_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_eco.tcl
TOP_FINISH_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_finish.tcl
TOP_GDS_INPUTS := $(TOP_SCRIPTS)/stream_gds.sh
TOP_PICTURES_INPUTS := $(TOP_SETUP) $(TOP_SCRIPTS)/top_pictures.tcl

# Refresh a stamp only when the content of its inputs changes, so that make reruns exactly the stages affected.
# Paths are written relative to the checkout, so that a build folder moved between checkouts keeps its stages.
top-inputs:
$(TOP_STAMPS)/%.sha: top-inputs
	@mkdir -p $(@D)
	@sha256sum $(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS) | sed 's|  $(CURDIR)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis with ORFS, with the partition as a black box
include flow/hiz_cache/dont_use.mk
top-synth: $(TOP_BUILD)/synth/1_synth.v
$(TOP_BUILD)/synth/1_synth.v: $(TOP_STAMPS)/synth.sha
	rm -rf $(TOP_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hiz_cache/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/hiz_cache/base/1_2_yosys.v
	mkdir -p $(@D) $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/orfs/results/asap7/hiz_cache/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/hiz_cache/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	tclsh $(TOP_SCRIPTS)/synth_summary.tcl $(TOP_BUILD)/reports/synth_stat.txt | tee $(TOP_BUILD)/reports/synth_summary.txt
	echo "$$(date '+%Y-%m-%d %H:%M') synth: $$(head -1 $(TOP_BUILD)/reports/synth_summary.txt)," \
	  "$$(sed -n 4p $(TOP_BUILD)/reports/synth_summary.txt)" >> $(TOP_BUILD)/STATUS

# Floorplan on the partition's abstract, scan swap and power grid
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(TOP_BANK_VIEWS)/READY $(TOP_STAMPS)/floorplan.sha
	$(call top_stage,top_floorplan)
$(TOP_BUILD)/2_2_scan_swap.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_STAMPS)/scan_swap.sha
	$(call top_stage,top_scan_swap)
$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_scan_swap.odb $(TOP_STAMPS)/pdn.sha
	$(call top_stage,top_pdn)

# Global placement, scan stitching, and repair at placement with the stage checks
top-place: $(TOP_BUILD)/3_3_place.odb
$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_STAMPS)/place.sha
	$(call top_stage,top_place)
$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_STAMPS)/stitch.sha
	$(call top_stage,top_scan_stitch)
$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_STAMPS)/repair.sha
	$(call top_stage,top_repair)

# Clock trunk, trees and repair with propagated clocks at both corners
top-cts: $(TOP_BUILD)/4_2_cts_repair.odb
$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_place.odb $(TOP_STAMPS)/cts.sha
	$(call top_stage,top_cts)
$(TOP_BUILD)/4_2_cts_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(TOP_STAMPS)/cts_repair.sha
	$(call top_stage,top_cts_repair)

# Global and detailed routing on M2 to M7
top-route: $(TOP_BUILD)/5_2_route.odb
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_2_cts_repair.odb $(TOP_STAMPS)/global_route.sha
	$(call top_stage,top_global_route)
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_global_route.odb $(TOP_STAMPS)/detail_route.sha
	$(call top_stage,top_detail_route,$(TOP_ROUTE_THREADS))

# Threshold swap on the routed database, after extracting its wires in a session of their own
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_STAMPS)/eco.sha
	mkdir -p $(TOP_BUILD)/logs
	TOP_ECO_STEP=extract $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/top_eco_extract.log; \
	  exit $${PIPESTATUS[0]}
	$(call top_stage,top_eco)

# Fill, final database, netlist, parasitics and the GDS with the partitions' layout
top-final: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_STAMPS)/finish.sha
	$(call top_stage,top_finish)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BANK_VIEWS)/READY $(TOP_STAMPS)/gds.sha
	FLOW_HOME=$(FLOW_HOME) bash $(TOP_SCRIPTS)/stream_gds.sh hiz_cache $(CURDIR)/$(TOP_BUILD)/final.def $(CURDIR)/$(TOP_BUILD)/final.new.gds \
	  $(CURDIR)/$(TOP_BUILD)/klayout LEF=$(TOP_BANK_VIEWS)/hiz_bank.lef GDS=$(CURDIR)/build/hiz_bank/final.gds \
	  2>&1 | tee $(TOP_BUILD)/logs/stream_gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $(TOP_BUILD)/final.new.gds $@

# Layout pictures
top-pictures: $(TOP_BUILD)/pictures/placement.png
$(TOP_BUILD)/pictures/placement.png: $(TOP_BUILD)/3_3_place.odb $(TOP_STAMPS)/pictures.sha
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_PICTURE) $(TOP_SCRIPTS)/top_pictures.tcl 2>&1 | tee $(TOP_BUILD)/logs/top_pictures.log; exit $${PIPESTATUS[0]}

# Early sign-off on the synthesized netlist and on the placed database
top-early: $(TOP_BUILD)/synth/1_synth.v
	signoff run signoff/hiz_cache.toml --early $(TOP_BUILD)/synth/1_synth.v --out $(TOP_BUILD)/early

top-early-placed: $(TOP_BUILD)/3_3_place.odb
	signoff run signoff/hiz_cache.toml --early $(TOP_BUILD)/3_3_place.odb --out $(TOP_BUILD)/early_placed

# Hold both levels' placed databases to the floorplan and scan targets
# Both levels are checked before the target fails, so that one report shows every miss.
check-floorplan: $(TOP_BUILD)/3_3_place.odb $(TOP_BANK_PLACED)
	status=0; \
	LEVEL=hiz_bank ODB=$(TOP_BANK_PLACED) $(TOP_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	LEVEL=hiz_cache ODB=$(TOP_BUILD)/3_3_place.odb $(TOP_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Show that the check fails on a partition copy in the wrong orientation
test-check-floorplan: $(TOP_BUILD)/3_3_place.odb
	TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/cases/check_floorplan_orientation.sh

top-ci: top-early check-floorplan test-check-floorplan top-early-placed

top-clean:
	rm -rf $(TOP_BUILD)
