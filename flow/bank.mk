# Bank partition flow

FLOW_HOME ?= /opt/orfs/flow
BANK_BUILD := $(CURDIR)/build/hiz_bank
BANK_THREADS ?= 12
BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_SCRIPTS := flow/scripts

include flow/hiz_bank/dont_use.mk

BANK_OPENROAD := PROJECT_ROOT=$(CURDIR) BANK_BUILD=$(BANK_BUILD) BANK_THREADS=$(BANK_THREADS) \
  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit
BANK_PICTURE := PROJECT_ROOT=$(CURDIR) BANK_BUILD=$(BANK_BUILD) BANK_THREADS=$(BANK_THREADS) \
  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit

# Run one OpenROAD stage script with its log
define bank_stage
mkdir -p $(BANK_BUILD)/logs
$(BANK_OPENROAD) $(BANK_SCRIPTS)/$(1).tcl 2>&1 | tee $(BANK_BUILD)/logs/$(1).log; exit $${PIPESTATUS[0]}
endef

# Inputs of each stage, by content
BANK_SETUP := $(BANK_SCRIPTS)/bank_setup.tcl constraints/hiz_bank_func.sdc
BANK_SYNTH_INPUTS := rtl/hiz_pkg.sv $(sort $(wildcard rtl/bank/*.sv)) flow/hiz_bank/config.mk \
  flow/hiz_bank/synth.tcl $(BANK_SCRIPTS)/bank_synth_report.tcl constraints/hiz_bank_func.sdc \
  flow/hiz_bank/dont_use.mk
BANK_FLOORPLAN_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_floorplan.tcl
BANK_SCAN_SWAP_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_scan_swap.tcl $(BANK_SCRIPTS)/scan_swap.tcl
BANK_PDN_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_pdn.tcl
BANK_PLACE_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_place.tcl
BANK_STITCH_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_scan_stitch.tcl $(BANK_SCRIPTS)/scan_stitch.tcl
BANK_REPAIR_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_repair.tcl $(BANK_SCRIPTS)/placed_checks.tcl
BANK_CTS_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_cts.tcl $(BANK_SCRIPTS)/clock_balance.tcl
BANK_CTS_REPAIR_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_cts_repair.tcl
BANK_GLOBAL_ROUTE_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_global_route.tcl
BANK_DETAIL_ROUTE_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_detail_route.tcl
BANK_ROUTED_REPAIR_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_routed_repair.tcl $(BANK_SCRIPTS)/routed_repair.tcl \
  $(BANK_SCRIPTS)/apply_swaps.tcl
BANK_FINISH_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_finish.tcl $(BANK_SCRIPTS)/bank_clock_slew.tcl
BANK_GDS_INPUTS := $(BANK_SCRIPTS)/stream_gds.sh
BANK_VIEWS_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_views.tcl
BANK_PICTURES_INPUTS := $(BANK_SETUP) $(BANK_SCRIPTS)/bank_pictures.tcl
BANK_EARLY_INPUTS := signoff/hiz_bank.toml signoff/hiz_bank.limits.toml designs/hiz_bank.json \
  constraints/hiz_bank_func.sdc constraints/hiz_bank_shift.sdc

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views bank-pictures bank-early bank-ci bank-clean bank-inputs

# Refresh a stamp only when the content of its inputs changes, so that make reruns exactly the stages affected
bank-inputs:
$(BANK_STAMPS)/%.sha: bank-inputs
	@mkdir -p $(@D)
	@sha256sum $(BANK_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis with ORFS, then the netlist that sign-off names and the cell summary
bank-synth: $(BANK_BUILD)/synth/1_synth.v
$(BANK_BUILD)/synth/1_synth.v: $(BANK_STAMPS)/synth.sha
	rm -rf $(BANK_BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hiz_bank/config.mk \
	  WORK_HOME=$(BANK_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(BANK_THREADS) \
	  DONT_USE_CELLS="$(BANK_DONT_USE)" synth
	mkdir -p $(@D)
	cp $(BANK_BUILD)/orfs/results/asap7/hiz_bank/base/1_2_yosys.v $@
	BANK_BUILD=$(BANK_BUILD) tclsh $(BANK_SCRIPTS)/bank_synth_report.tcl

# Floorplan, scan swap and power grid
bank-floorplan: $(BANK_BUILD)/2_3_pdn.odb
$(BANK_BUILD)/2_1_floorplan.odb: $(BANK_BUILD)/synth/1_synth.v $(BANK_STAMPS)/floorplan.sha
	$(call bank_stage,bank_floorplan)
$(BANK_BUILD)/2_2_scan_swap.odb: $(BANK_BUILD)/2_1_floorplan.odb $(BANK_STAMPS)/scan_swap.sha
	$(call bank_stage,bank_scan_swap)
$(BANK_BUILD)/2_3_pdn.odb: $(BANK_BUILD)/2_2_scan_swap.odb $(BANK_STAMPS)/pdn.sha
	$(call bank_stage,bank_pdn)

# Global placement, scan stitching, and repair at placement with the stage checks
bank-place: $(BANK_BUILD)/3_3_place.odb
$(BANK_BUILD)/3_1_global_place.odb: $(BANK_BUILD)/2_3_pdn.odb $(BANK_STAMPS)/place.sha
	$(call bank_stage,bank_place)
$(BANK_BUILD)/3_2_scan_stitch.odb: $(BANK_BUILD)/3_1_global_place.odb $(BANK_STAMPS)/stitch.sha
	$(call bank_stage,bank_scan_stitch)
$(BANK_BUILD)/3_3_place.odb: $(BANK_BUILD)/3_2_scan_stitch.odb $(BANK_STAMPS)/repair.sha
	$(call bank_stage,bank_repair)

# Clock tree and repair with propagated clocks at both corners
bank-cts: $(BANK_BUILD)/4_2_cts_repair.odb
$(BANK_BUILD)/4_1_cts.odb: $(BANK_BUILD)/3_3_place.odb $(BANK_STAMPS)/cts.sha
	$(call bank_stage,bank_cts)
$(BANK_BUILD)/4_2_cts_repair.odb: $(BANK_BUILD)/4_1_cts.odb $(BANK_STAMPS)/cts_repair.sha
	$(call bank_stage,bank_cts_repair)

# Global and detailed routing on M2 to M6
bank-route: $(BANK_BUILD)/5_2_route.odb
$(BANK_BUILD)/5_1_global_route.odb: $(BANK_BUILD)/4_2_cts_repair.odb $(BANK_STAMPS)/global_route.sha
	$(call bank_stage,bank_global_route)
$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_1_global_route.odb $(BANK_STAMPS)/detail_route.sha
	$(call bank_stage,bank_detail_route)

# Timing repair on the routed database in two passes, each after extraction in a session of its own
$(BANK_BUILD)/5_3_routed_repair.odb: $(BANK_BUILD)/5_2_route.odb $(BANK_STAMPS)/routed_repair.sha
	mkdir -p $(BANK_BUILD)/logs
	for pass in 1 2; do \
	  for step in extract repair; do \
	    REPAIR_PASS=$$pass REPAIR_STEP=$$step $(BANK_OPENROAD) $(BANK_SCRIPTS)/bank_routed_repair.tcl 2>&1 | \
	      tee $(BANK_BUILD)/logs/bank_routed_$${step}_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; \
	done
	cp $(BANK_BUILD)/5_3_routed_repair_2.odb $@

# Fill, final database, netlist, parasitics, clock slew at TT and GDS
bank-final: $(BANK_BUILD)/final.gds
$(BANK_BUILD)/final.odb: $(BANK_BUILD)/5_3_routed_repair.odb $(BANK_STAMPS)/finish.sha
	$(call bank_stage,bank_finish)
	$(call bank_stage,bank_clock_slew)
$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.odb $(BANK_STAMPS)/gds.sha
	FLOW_HOME=$(FLOW_HOME) bash $(BANK_SCRIPTS)/stream_gds.sh hiz_bank $(BANK_BUILD)/final.def $(BANK_BUILD)/final.new.gds \
	  $(BANK_BUILD)/klayout 2>&1 | tee $(BANK_BUILD)/logs/stream_gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $(BANK_BUILD)/final.new.gds $@

# Abstract, netlist, parasitics and timing views for the top, one corner a session
bank-views: $(BANK_BUILD)/views/READY
$(BANK_BUILD)/views/READY: $(BANK_BUILD)/final.gds $(BANK_STAMPS)/views.sha
	rm -f $@
	mkdir -p $(BANK_BUILD)/logs
	for corner in SS TT FF; do \
	  BANK_CORNER=$$corner $(BANK_OPENROAD) $(BANK_SCRIPTS)/bank_views.tcl 2>&1 | \
	    tee $(BANK_BUILD)/logs/views_$$corner.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	date > $@

# Layout pictures
bank-pictures: $(BANK_BUILD)/pictures/placement.png
$(BANK_BUILD)/pictures/placement.png: $(BANK_BUILD)/3_3_place.odb $(BANK_STAMPS)/pictures.sha
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_PICTURE) $(BANK_SCRIPTS)/bank_pictures.tcl 2>&1 | tee $(BANK_BUILD)/logs/bank_pictures.log; exit $${PIPESTATUS[0]}

# Early sign-off on the placed database
bank-early: $(BANK_BUILD)/3_3_place.odb $(BANK_STAMPS)/early.sha
	signoff run signoff/hiz_bank.toml --early $(BANK_BUILD)/3_3_place.odb --out $(BANK_BUILD)/early

bank-ci: bank-place bank-early

bank-clean:
	rm -rf $(BANK_BUILD)
