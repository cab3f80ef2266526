# stages, scripts and outputs under build/flow/
#   synth       flow/synth.tcl      synth.v, reports/synth_stat.txt
#   floorplan   flow/floorplan.tcl  1_floorplan.odb (flops swapped for scan flops), reports/floorplan.txt
#   pdn         flow/pdn.tcl        2_pdn.odb
#   place       flow/place.tcl      3_place.odb (spares added by flow/spares.tcl, chains stitched, repaired at SS),
#                                   reports/place_*.txt
#   cts         flow/cts.tcl        4_cts.odb, reports/cts_*.txt
#   global-route flow/global_route.tcl 5_1_global_route_setup.odb (setup repaired), reports/route_congestion.rpt
#                flow/route_hold.tcl   5_1_global_route.odb (hold repaired), reports/global_route_timing.txt
#   route       flow/route.tcl      5_route.odb, 5_route.spef, reports/route_*.txt
#   eco         flow/eco.tcl        5_2_eco.odb (hold and setup repaired on extracted wires), reports/eco_*.txt
#               flow/eco_check.tcl  the router's checker on the nets that the stage routed
#               flow/eco_report.tcl 5_2_eco.spef, reports/eco_timing.txt
#   swap        flow/eco_swap.tcl   5_3_swap.odb (threshold swaps on the extracted wires, and on the base
#                                   slower clock buffers for failing endpoints, made by
#               flow/eco_swap_apply.tcl in a session of its own), reports/swap_*.txt
#   finish      flow/finish.tcl     6_final.odb, 6_final.def, 6_final.v, 6_final.gds
# A stage reruns when its stamp (stamps/STAGE.sha256) changes: the hash of its script, its sections of
# flow/config.tcl, its sources and the tool's version. Dates play no part. FLOW_RTL="a.v b.v" replaces rtl/*.v.

FLOW_DIR := build/flow
FLOW_THREADS := 8
FLOW_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_YOSYS := YOSYS_MAX_THREADS=$(FLOW_THREADS) yosys
FLOW_RTL_FILES = $(or $(FLOW_RTL),$(sort $(wildcard rtl/*.v)))
FLOW_SIGNOFF_CONFIG ?= signoff/mmu.toml

FLOW_SECTIONS := synthesis|floorplan|power grid|scan|placement|clock tree|routing|finishing
define flow_section_awk
BEGIN { part = "common" }
/^# / { name = substr($$0, 3); if (index("|$(FLOW_SECTIONS)|", "|" name "|")) part = name }
part == "common" || index(want, "|" part "|")
endef
flow_config_hash = $(shell awk -v want='|$(1)|' '$(flow_section_awk)' flow/config.tcl | sha256sum | cut -c1-64)
flow_files_hash = $(shell cat $(1) | sha256sum | cut -c1-64)
flow_openroad_version = $(shell openroad -version 2>&1 | head -1)
flow_yosys_version = $(shell yosys -V 2>&1 | head -1)

flow_hash_synth = $(call flow_files_hash,$(FLOW_RTL_FILES) flow/synth.tcl flow/abc_speed.script) \
  $(call flow_config_hash,synthesis) $(FLOW_RTL_FILES) $(flow_yosys_version)
flow_hash_floorplan = $(call flow_files_hash,flow/floorplan.tcl) $(call flow_config_hash,floorplan|scan) \
  $(flow_openroad_version)
flow_hash_pdn = $(call flow_files_hash,flow/pdn.tcl) $(call flow_config_hash,power grid) $(flow_openroad_version)
flow_hash_place = $(call flow_files_hash,flow/place.tcl flow/spares.tcl constraints/mmu_func.sdc) \
  $(call flow_config_hash,scan|placement|routing) $(flow_openroad_version)
flow_hash_cts = $(call flow_files_hash,flow/cts.tcl flow/timing.tcl constraints/mmu_func.sdc) \
  $(call flow_config_hash,placement|clock tree|routing) $(flow_openroad_version)
flow_hash_global_route = $(call flow_files_hash,flow/global_route.tcl flow/route_hold.tcl flow/timing.tcl \
  constraints/mmu_func.sdc) \
  $(call flow_config_hash,placement|routing) $(flow_openroad_version)
flow_hash_route = $(call flow_files_hash,flow/route.tcl flow/timing.tcl constraints/mmu_func.sdc) \
  $(call flow_config_hash,routing) $(flow_openroad_version)
flow_hash_eco = $(call flow_files_hash,flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_report.tcl \
  flow/timing.tcl constraints/mmu_func.sdc) \
  $(call flow_config_hash,placement|clock tree|routing) $(flow_openroad_version)
flow_hash_swap = $(call flow_files_hash,flow/eco_swap.tcl flow/eco_swap_apply.tcl flow/timing.tcl constraints/mmu_func.sdc) \
  $(call flow_config_hash,placement|clock tree|routing) $(flow_openroad_version)
flow_hash_finish = $(call flow_files_hash,flow/finish.tcl) $(call flow_config_hash,finishing) $(flow_openroad_version)

# run a stage: log under logs/, the log's tail on failure
define flow_run
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; \
	  echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# an SDC name that matches nothing is only a warning to OpenSTA
define flow_sdc_matches
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' $(FLOW_DIR)/logs/$(1).log || \
	  { echo "flow: $(1): an SDC name matches nothing"; exit 1; }
endef

.PHONY: synth floorplan pdn place cts global-route route eco swap finish gds ci-place signoff-early global-route-overflow check-floorplan \
  check-floorplan-broken check-floorplan-die-broken check-floorplan-spares-broken clock-report clock-report-broken vt-share vt-share-broken \
  power-sources unit-size clean-flow FORCE

$(FLOW_DIR)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(flow_hash_$*)' | cmp -s - $@ || echo '$(flow_hash_$*)' > $@

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth.sha256
	$(call flow_run,synth,FLOW_RTL='$(FLOW_RTL_FILES)' $(FLOW_YOSYS) -c flow/synth.tcl)
	@grep -E '^ +[0-9]+ .* cells$$' $(FLOW_DIR)/reports/synth_stat.txt

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sha256 $(FLOW_DIR)/synth.v
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/stamps/pdn.sha256 $(FLOW_DIR)/1_floorplan.odb
	$(call flow_run,pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place.sha256 $(FLOW_DIR)/2_pdn.odb
	$(call flow_run,place,$(FLOW_OPENROAD) flow/place.tcl)
	$(call flow_sdc_matches,place)
	@cat $(FLOW_DIR)/reports/place_timing.txt

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts.sha256 $(FLOW_DIR)/3_place.odb
	$(call flow_run,cts,$(FLOW_OPENROAD) flow/cts.tcl)
	$(call flow_sdc_matches,cts)
	@cat $(FLOW_DIR)/reports/cts_clock.txt

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/stamps/global_route.sha256 $(FLOW_DIR)/4_cts.odb
	$(call flow_run,global_route,$(FLOW_OPENROAD) flow/global_route.tcl)
	$(call flow_sdc_matches,global_route)
	$(call flow_run,route_hold,$(FLOW_OPENROAD) flow/route_hold.tcl)
	$(call flow_sdc_matches,route_hold)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/stamps/route.sha256 $(FLOW_DIR)/5_1_global_route.odb
	$(call flow_run,route,$(FLOW_OPENROAD) flow/route.tcl)
	$(call flow_sdc_matches,route)
	@cat $(FLOW_DIR)/reports/route_timing.txt

# the router's checker on the written database, in a session of its own
FLOW_ECO_FILES = ECO_DB=$(FLOW_DIR)/5_2_eco.odb ECO_REPORTS=$(FLOW_DIR)/reports
$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/stamps/eco.sha256 $(FLOW_DIR)/5_route.odb
	$(call flow_run,eco,$(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_sdc_matches,eco)
	$(call flow_run,eco_check,$(FLOW_ECO_FILES) $(FLOW_OPENROAD) flow/eco_check.tcl)
	@grep '^eco:' $(FLOW_DIR)/logs/eco_check.log
	$(call flow_run,eco_report,$(FLOW_OPENROAD) flow/eco_report.tcl)
	$(call flow_sdc_matches,eco_report)
	@cat $(FLOW_DIR)/reports/eco_timing.txt

$(FLOW_DIR)/5_3_swap.odb: $(FLOW_DIR)/stamps/swap.sha256 $(FLOW_DIR)/5_2_eco.odb
	$(call flow_run,swap,$(FLOW_OPENROAD) flow/eco_swap.tcl)
	$(call flow_sdc_matches,swap)
	@grep -E '^swap: ([a-z]*ed:|[0-9]+ cells)' $(FLOW_DIR)/logs/swap.log
	@cat $(FLOW_DIR)/reports/swap_timing.txt

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/finish.sha256 $(FLOW_DIR)/5_3_swap.odb
	$(call flow_run,finish,$(FLOW_OPENROAD) flow/finish.tcl)

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_global_route.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb
swap: $(FLOW_DIR)/5_3_swap.odb
finish gds: $(FLOW_DIR)/6_final.gds

# checks of the placed design
signoff-early: place
	@mkdir -p $(FLOW_DIR)/logs
	signoff run $(FLOW_SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(FLOW_DIR)/3_place.odb \
	  --out $(FLOW_DIR)/signoff_early 2>&1 | tee $(FLOW_DIR)/logs/signoff_early.log
	@tail -n 1 $(FLOW_DIR)/logs/signoff_early.log | grep -q '^SIGNOFF PARTIAL ' || \
	  { echo "flow: early sign-off did not give SIGNOFF PARTIAL"; exit 1; }

check-floorplan: place
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# the check must catch a way macro turned from its channel
check-floorplan-broken: place
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_OPENROAD) scripts/turn_macro.tcl > $(FLOW_DIR)/logs/turn_macro.log 2>&1
	@if PLACED_DB=$(FLOW_DIR)/broken/3_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan_broken.log 2>&1; then \
	  echo "flow: check_floorplan passed a turned macro"; exit 1; fi
	@grep -q '^FAIL  4 banks, west to east, of two facing pairs' $(FLOW_DIR)/logs/check_floorplan_broken.log || \
	  { echo "flow: check_floorplan failed the turned macro for another reason"; \
	    cat $(FLOW_DIR)/logs/check_floorplan_broken.log; exit 1; }
	@echo "flow: check_floorplan fails the turned macro, as it must"

# and a die that is not 2:1
check-floorplan-die-broken: place
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_OPENROAD) tests/cases/stretch_die.tcl > $(FLOW_DIR)/logs/stretch_die.log 2>&1
	@if PLACED_DB=$(FLOW_DIR)/broken/stretched.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan_die_broken.log 2>&1; then \
	  echo "flow: check_floorplan passed a die of 1.92:1"; exit 1; fi
	@grep -q '^FAIL  die aspect ratio 2:1' $(FLOW_DIR)/logs/check_floorplan_die_broken.log || \
	  { echo "flow: check_floorplan failed the stretched die for another reason"; \
	    grep -E '^FAIL' $(FLOW_DIR)/logs/check_floorplan_die_broken.log; exit 1; }
	@echo "flow: check_floorplan fails a die of 1.92:1, as it must"

# and a spare group taken out
check-floorplan-spares-broken: place
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_OPENROAD) tests/cases/remove_spare_group.tcl > $(FLOW_DIR)/logs/remove_spare_group.log 2>&1
	@if PLACED_DB=$(FLOW_DIR)/broken/spares.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan_spares_broken.log 2>&1; then \
	  echo "flow: check_floorplan passed a missing spare group"; exit 1; fi
	@grep -q '^FAIL  [0-9]* spare groups, each of the planned kinds: [0-9]* groups$$' \
	    $(FLOW_DIR)/logs/check_floorplan_spares_broken.log && \
	  grep -q '^FAIL  a spare of each kind within ' $(FLOW_DIR)/logs/check_floorplan_spares_broken.log || \
	  { echo "flow: check_floorplan failed the missing spare group for another reason"; \
	    grep -E '^(FAIL|remove)' $(FLOW_DIR)/logs/check_floorplan_spares_broken.log; exit 1; }
	@grep '^remove_spare_group:' $(FLOW_DIR)/logs/remove_spare_group.log
	@echo "flow: check_floorplan fails a missing spare group, as it must"

# the early sign-off beside the floorplan checks, which take one thread each
ci-place: place
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 --output-sync=target signoff-early check-floorplan check-floorplan-broken \
	  check-floorplan-die-broken check-floorplan-spares-broken || exit 1; \
	echo "ci: checks of the placed design took $$(( $$(date +%s) - start )) s"

# insertion and skew at SS (held to the limits) and FF, one corner a session
clock-report: cts
	DB=$(FLOW_DIR)/$(if $(wildcard $(FLOW_DIR)/6_final.odb),6_final,4_cts).odb CORNER=SS $(FLOW_OPENROAD) scripts/clock_report.tcl
	DB=$(FLOW_DIR)/$(if $(wildcard $(FLOW_DIR)/6_final.odb),6_final,4_cts).odb CORNER=FF $(FLOW_OPENROAD) scripts/clock_report.tcl

# the script must fail a placed database, which has no tree
clock-report-broken: place
	@mkdir -p $(FLOW_DIR)/logs
	@if DB=$(FLOW_DIR)/3_place.odb CORNER=SS $(FLOW_OPENROAD) scripts/clock_report.tcl \
	    > $(FLOW_DIR)/logs/clock_report_broken.log 2>&1; then \
	  echo "flow: clock_report passed a database without a tree"; exit 1; fi
	@grep -q '^FAIL  SS: clk drives .* no clock tree$$' $(FLOW_DIR)/logs/clock_report_broken.log || \
	  { echo "flow: clock_report failed the placed database for another reason"; \
	    tail -n 5 $(FLOW_DIR)/logs/clock_report_broken.log; exit 1; }
	@echo "flow: clock_report fails a database without a tree, as it must"

vt-share: place
	DB=$(FLOW_DIR)/$(if $(wildcard $(FLOW_DIR)/6_final.odb),6_final,3_place).odb $(FLOW_OPENROAD) scripts/vt_share.tcl

# the script must fail a copy of the placed database with every cell that has an SLVT twin swapped to it
vt-share-broken: place
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/broken
	$(FLOW_OPENROAD) tests/cases/swap_to_slvt.tcl > $(FLOW_DIR)/logs/swap_to_slvt.log 2>&1
	@if DB=$(FLOW_DIR)/broken/slvt.odb $(FLOW_OPENROAD) scripts/vt_share.tcl > $(FLOW_DIR)/logs/vt_share_broken.log 2>&1; \
	  then echo "flow: vt_share passed an SLVT-only database"; exit 1; fi
	@grep -q '^SLVT share .* (limit 32%' $(FLOW_DIR)/logs/vt_share_broken.log || \
	  { echo "flow: vt_share failed the SLVT-only database for another reason"; \
	    tail -n 5 $(FLOW_DIR)/logs/vt_share_broken.log; exit 1; }
	@echo "flow: vt_share fails an SLVT-only database, as it must"

# cells and flops by unit at two walker counts, and the flat netlist at each
UNIT_SIZE_DIR := $(FLOW_DIR)/unit_size
UNIT_SIZE_WALKERS := 8 12

unit-size:
	@mkdir -p $(UNIT_SIZE_DIR) $(FLOW_DIR)/logs
	UNIT_SIZE_DIR=$(UNIT_SIZE_DIR) UNIT_SIZE_WALKERS='$(UNIT_SIZE_WALKERS)' FLOW_RTL='$(FLOW_RTL_FILES)' \
	  $(FLOW_YOSYS) -c scripts/unit_size.tcl > $(FLOW_DIR)/logs/unit_size.log 2>&1 || \
	  { tail -n 30 $(FLOW_DIR)/logs/unit_size.log; exit 1; }
	python3 scripts/unit_size.py $(UNIT_SIZE_DIR) $(UNIT_SIZE_WALKERS)

# bump feed points: the [power] table of the sign-off configuration, rewritten from the built power grid
$(FLOW_DIR)/reports/power_sources.toml: $(FLOW_DIR)/2_pdn.odb flow/bumps.tcl
	$(call flow_run,bumps,$(FLOW_OPENROAD) flow/bumps.tcl)
	@grep '^bumps:' $(FLOW_DIR)/logs/bumps.log

power-sources: $(FLOW_DIR)/reports/power_sources.toml

clean-flow:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/*.odb $(FLOW_DIR)/synth.v $(FLOW_DIR)/6_final.*

# The global router's own overflow figures. flow/global_route.tcl and flow/route_hold.tcl run the router without
# -verbose, so their logs have no congestion table. This reruns both steps on the built 4_cts.odb in build/overflow,
# with the router verbose, and confirms that the rerun's slacks after each step equal those in the flow's logs. The
# databases themselves differ in a few dozen bytes from run to run.
OVERFLOW_DIR := build/overflow

global-route-overflow: $(FLOW_DIR)/5_1_global_route.odb
	rm -rf $(OVERFLOW_DIR)
	mkdir -p $(OVERFLOW_DIR)/build/flow/reports
	ln -s $(abspath flow) $(abspath constraints) $(abspath rtl) $(OVERFLOW_DIR)/
	ln -s $(abspath $(FLOW_DIR)/4_cts.odb) $(OVERFLOW_DIR)/build/flow/4_cts.odb
	@for stage in global_route route_hold; do \
	  echo "flow: $$stage, router verbose, in $(OVERFLOW_DIR)"; \
	  (cd $(OVERFLOW_DIR) && STAGE=$$stage $(FLOW_OPENROAD) $(abspath scripts/global_route_verbose.tcl) \
	    > $$stage.log 2>&1) || { tail -n 30 $(OVERFLOW_DIR)/$$stage.log; exit 1; }; \
	  grep '^route: .* at [a-z]*$$' $(OVERFLOW_DIR)/$$stage.log > $(OVERFLOW_DIR)/$$stage.slacks; \
	  grep '^route: .* at [a-z]*$$' $(FLOW_DIR)/logs/$$stage.log | diff - $(OVERFLOW_DIR)/$$stage.slacks || \
	    { echo "flow: the rerun's slacks differ from the flow's $$stage step"; exit 1; }; \
	  echo "flow: the rerun's $$(grep -c . $(OVERFLOW_DIR)/$$stage.slacks) slack lines equal the flow's $$stage step"; \
	  sed -n '/GRT-0096/,/GRT-0018/p' $(OVERFLOW_DIR)/$$stage.log > $(OVERFLOW_DIR)/$$stage.overflow; \
	  grep -q '^Total ' $(OVERFLOW_DIR)/$$stage.overflow || \
	    { echo "flow: no congestion table in $(OVERFLOW_DIR)/$$stage.log"; exit 1; }; \
	done
	@echo "flow: final congestion table of the global-route stage (route_hold step):"
	@sed -n '/GRT-0096/,/GRT-0018/p' $(OVERFLOW_DIR)/route_hold.log | tail -n 14
