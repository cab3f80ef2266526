# functional ECOs on the frozen tree: eco/NAME.patch is applied to a copy under build/eco/NAME/tree,
# so the frozen RTL, bench and scripts stay as they are and make still rebuilds the base

ECO_NAMES := s2kill rtprio
ECO_DIR := build/eco
ECO_FROZEN := design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v tests/cases/*))

.PHONY: $(addprefix eco-tree-,$(ECO_NAMES))
.PRECIOUS: $(ECO_DIR)/%/stamps/tree.sha256

# Like the base's stages, an ECO's stages rerun when their stamps change, the hashes of their inputs' content, and
# not for their inputs' dates; a stage's outputs from an earlier stage are taken by date, as those are written only
# when the stage runs. A checkout made anew (a release run) takes over what a build of the same content holds.
#   tree    eco/NAME.patch, the frozen files, and the checkout's path, which the copy's links name
#   synth   eco/NAME.patch, rtl/*.v, the synthesis script and section of flow/config.tcl, the Yosys version
#   edits   eco/NAME_edits.py and the Python version (rtprio's also reads the base's netlist, taken by date)
#   layout  the ECO scripts and the OpenROAD version, with the edits and the base's layout taken by date
eco_stamp = @mkdir -p $(@D); hash="$$( { $(1); } | sha256sum | cut -c1-64)"; \
  echo "$$hash" | cmp -s - $@ || echo "$$hash" > $@

$(ECO_DIR)/%/stamps/tree.sha256: FORCE
	$(call eco_stamp,cat eco/$*.patch $(ECO_FROZEN); echo '$(CURDIR)')

$(ECO_DIR)/%/stamps/synth.sha256: FORCE
	$(call eco_stamp,cat eco/$*.patch $(sort $(wildcard rtl/*.v)) flow/synth.tcl flow/abc_speed.script; \
	  echo '$(call flow_config_hash,synthesis)'; yosys -V 2>&1 | head -1)

$(ECO_DIR)/%/stamps/edits.sha256: FORCE
	$(call eco_stamp,cat eco/$*_edits.py; python3 --version 2>&1)

$(ECO_DIR)/%/stamps/layout.sha256: FORCE
	$(call eco_stamp,cat $(ECO_SCRIPTS); openroad -version 2>&1 | head -1)

.PRECIOUS: $(addprefix $(ECO_DIR)/%/stamps/,synth.sha256 edits.sha256 layout.sha256)

# The copy is made afresh whenever the patch, a frozen file or the checkout changes. Sign-off reads the paths of a
# design.json from the project's root, so the copy's design.json names its own files by their path from the root,
# and links in the copy make those names and the root's other files resolve from the copy's folder as well.
$(ECO_DIR)/%/tree/design.json: $(ECO_DIR)/%/stamps/tree.sha256
	rm -rf $(ECO_DIR)/$*/tree
	mkdir -p $(ECO_DIR)/$*/tree/tb $(ECO_DIR)/$*/tree/tests
	cp -r rtl design.json $(ECO_DIR)/$*/tree/
	cp -r tb/* $(ECO_DIR)/$*/tree/tb/
	cp -r tests/cases $(ECO_DIR)/$*/tree/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/$*/tree < eco/$*.patch
	sed -i 's#"\(rtl\|tb\|tests\)/#"$(ECO_DIR)/$*/tree/\1/#g' $(ECO_DIR)/$*/tree/design.json
	ln -s ../../.. $(ECO_DIR)/$*/tree/build
	for entry in $(filter-out build design.json rtl tb tests,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(ECO_DIR)/$*/tree/; done

$(addprefix eco-tree-,$(ECO_NAMES)): eco-tree-%: $(ECO_DIR)/%/tree/design.json

.PRECIOUS: $(ECO_DIR)/%/tree/design.json $(ECO_DIR)/%/synth.v $(ECO_DIR)/%/edits.tcl $(ECO_DIR)/%/flow/6_final.gds

# the patched RTL, synthesised by the base's own script in a scratch folder of its own: the script writes to
# build/flow relative to where it runs, and so leaves the base's netlist alone
$(ECO_DIR)/%/synth.v: $(ECO_DIR)/%/stamps/synth.sha256 | $(ECO_DIR)/%/tree/design.json
	rm -rf $(ECO_DIR)/$*/synth
	mkdir -p $(ECO_DIR)/$*/synth/build/flow
	ln -s $(CURDIR)/flow $(ECO_DIR)/$*/synth/flow
	cd $(ECO_DIR)/$*/synth && \
	  FLOW_RTL="$$(ls $(CURDIR)/$(ECO_DIR)/$*/tree/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" \
	  $(FLOW_YOSYS) -c flow/synth.tcl > synth.log 2>&1 || { tail -n 30 synth.log; exit 1; }
	@grep -E '^ +[0-9]+ .* cells$$' $(ECO_DIR)/$*/synth/build/flow/reports/synth_stat.txt
	cp $(ECO_DIR)/$*/synth/build/flow/synth.v $@

# The ECO on the base's routed database: edits, placement and scan in one session, routing without timing data in a
# second, the router's checker in a third, threshold swaps on the extracted wires, fill, and extraction and timing.
# ECO_BASE names another base folder (6_final.odb, 6_final.def and 5_2_eco.spef), e.g. for the trial.
ECO_THREADS ?= $(FLOW_THREADS)
ECO_OPENROAD = openroad -no_init -threads $(ECO_THREADS) -exit
ECO_BASE ?= build/flow
ECO_LIMIT := 300
ECO_TRIAL_BASE ?= build/route6
ECO_LAYOUTS := $(ECO_NAMES) trial
ECO_SCRIPTS := flow/eco_functional.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_swap.tcl flow/eco_swap_apply.tcl flow/config.tcl flow/timing.tcl flow/gds.py constraints/mmu_func.sdc

# A route part that stops on pins without access point (DRT-1231) runs again with those pins listed in
# reports/eco_access.txt, at most three times in all.
define eco_layout
	@mkdir -p $(ECO_DIR)/$(1)/flow/logs $(ECO_DIR)/$(1)/flow/reports
	@rm -f $(ECO_DIR)/$(1)/flow/reports/eco_access.txt
	@for part in edit route check swap finish report; do \
	  echo "eco: $(1) $$part"; \
	  script=flow/eco_functional.tcl; \
	  case $$part in check) script=flow/eco_check.tcl;; swap) script=flow/eco_swap.tcl;; esac; \
	  log=$(ECO_DIR)/$(1)/flow/logs/$$part.log; \
	  attempt=1; \
	  until SWAP_INPUT=$(ECO_DIR)/$(1)/flow/5_eco_routed.odb SWAP_SPEF=$(ECO_DIR)/$(1)/flow/5_eco_routed.spef \
	    SWAP_EXTRACT=1 SWAP_OUTPUT=$(ECO_DIR)/$(1)/flow/5_eco_swapped.odb SWAP_REPORTS=$(ECO_DIR)/$(1)/flow/reports \
	    SWAP_KEEP_CLOCK=1 ECO=$(1) ECO_PART=$$part ECO_BASE=$(2)/6_final.odb ECO_SPEF=$(2)/5_2_eco.spef \
	    ECO_EDITS=$(3) ECO_DB=$(ECO_DIR)/$(1)/flow/5_eco_routed.odb ECO_REPORTS=$(ECO_DIR)/$(1)/flow/reports \
	    $(ECO_OPENROAD) $$script > $$log 2>&1; do \
	    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$$/\1/p' $$log); \
	    if [ $$part != route ] || [ -z "$$pins" ] || [ $$attempt -ge 3 ]; then \
	      tail -n 30 $$log; echo "eco: $(1) $$part failed"; exit 1; fi; \
	    echo "$$pins" >> $(ECO_DIR)/$(1)/flow/reports/eco_access.txt; \
	    mv $$log $$log.$$attempt; \
	    echo "eco: $(1) route stopped on a pin without access point, again with its net's wire removed: $$pins"; \
	    attempt=$$((attempt + 1)); \
	  done; \
	  grep -E '^(eco|swap):' $$log | grep -v ' to ' | tail -n 4; \
	done
endef

# The edits name the base's nets, so they are generated from the netlist of the base that they go on.
$(ECO_DIR)/s2kill/edits.tcl: $(ECO_DIR)/s2kill/stamps/edits.sha256
	@mkdir -p $(@D)
	python3 eco/s2kill_edits.py > $@.part
	mv $@.part $@

$(ECO_DIR)/rtprio/edits.tcl: $(ECO_DIR)/rtprio/stamps/edits.sha256 $(ECO_BASE)/6_final.gds
	@mkdir -p $(@D)
	python3 eco/rtprio_edits.py $(ECO_BASE)/6_final.v $@.part
	mv $@.part $@

$(addprefix $(ECO_DIR)/,$(addsuffix /flow/6_final.gds,$(ECO_NAMES))): $(ECO_DIR)/%/flow/6_final.gds: \
  $(ECO_BASE)/6_final.gds $(ECO_DIR)/%/edits.tcl $(ECO_DIR)/%/stamps/layout.sha256
	$(call eco_layout,$*,$(ECO_BASE),$(ECO_DIR)/$*/edits.tcl)

# In make signoff, one ECO flow at a time, and the ECOs' sign-offs only once both flows are done: with the base's
# sign-off, the stage-2 kill's sign-off and the real-time priority's routing side by side, the router was killed for
# want of memory. The two sign-off commands then take turns on a lock, since side by side they were killed too.
ifneq ($(ECO_SERIAL),)
$(ECO_DIR)/rtprio/flow/6_final.gds: | $(ECO_DIR)/s2kill/flow/6_final.gds
eco-signoff-s2kill: | $(ECO_DIR)/rtprio/flow/6_final.gds
endif

$(ECO_DIR)/trial/flow/6_final.gds: $(ECO_TRIAL_BASE)/6_final.odb tests/cases/eco_trial_edits.tcl $(ECO_SCRIPTS)
	$(call eco_layout,trial,$(ECO_TRIAL_BASE),tests/cases/eco_trial_edits.tcl)

# cells added, removed, resized and moved, and nets rerouted, against the base's final DEF
$(ECO_DIR)/%/flow/reports/eco_count.txt: $(ECO_DIR)/%/flow/6_final.gds scripts/eco_count.py
	set -o pipefail; python3 scripts/eco_count.py --limit $(ECO_LIMIT) --out $(ECO_DIR)/$*/flow/reports/count \
	  $(if $(filter trial,$*),$(ECO_TRIAL_BASE),$(ECO_BASE))/6_final.def $(ECO_DIR)/$*/flow/6_final.def | \
	  tee $@.part
	mv $@.part $@

.PHONY: eco-trial $(addprefix eco-,$(ECO_NAMES)) $(addprefix eco-signoff-,$(ECO_NAMES)) \
  $(addprefix eco-count-,$(ECO_LAYOUTS)) $(addprefix eco-scan-sim-,$(ECO_LAYOUTS)) \
  $(addprefix eco-clock-report-,$(ECO_LAYOUTS)) $(addprefix eco-vt-share-,$(ECO_LAYOUTS)) \
  $(addprefix eco-xsim-,$(ECO_NAMES)) $(addprefix eco-count-broken-,$(ECO_LAYOUTS)) \
  $(addprefix eco-equiv-miter-,$(ECO_NAMES)) $(addprefix eco-equiv-miter-broken-,$(ECO_NAMES))

$(addprefix eco-,$(ECO_NAMES)): eco-%: eco-tree-% $(ECO_DIR)/%/synth.v $(ECO_DIR)/%/flow/reports/eco_count.txt
eco-trial: $(ECO_DIR)/trial/flow/reports/eco_count.txt

$(addprefix eco-count-,$(ECO_LAYOUTS)): eco-count-%: $(ECO_DIR)/%/flow/reports/eco_count.txt
	@cat $<

# the count must fail a copy of the ECO's final DEF with 301 more cells moved by one site
$(addprefix eco-count-broken-,$(ECO_LAYOUTS)): eco-count-broken-%: $(ECO_DIR)/%/flow/reports/eco_count.txt
	python3 tests/cases/eco_count_shift.py $(ECO_DIR)/$*/flow/6_final.def $(ECO_DIR)/$*/broken.def 301
	@if python3 scripts/eco_count.py --limit $(ECO_LIMIT) \
	    $(if $(filter trial,$*),$(ECO_TRIAL_BASE),$(ECO_BASE))/6_final.def $(ECO_DIR)/$*/broken.def \
	    > $(ECO_DIR)/$*/broken_count.txt; then \
	  cat $(ECO_DIR)/$*/broken_count.txt; echo "eco: the count passed 301 more moved cells"; exit 1; fi
	@cat $(ECO_DIR)/$*/broken_count.txt
	@grep -q 'cells added or moved, over the limit of $(ECO_LIMIT)$$' $(ECO_DIR)/$*/broken_count.txt || \
	  { echo "eco: the count failed the shifted copy for another reason"; exit 1; }
	@echo "eco: the count fails 301 more moved cells, as it must"

# the project's own checks on each revision's layout
$(addprefix eco-scan-sim-,$(ECO_LAYOUTS)): eco-scan-sim-%: $(SCAN_CELLS)/cells.v $(ECO_DIR)/%/flow/6_final.gds
	tests/scan/scan_check.sh $(ECO_DIR)/$*/flow/6_final.v $(ECO_DIR)/$*/scan $(SCAN_CELLS) \
	  $(ECO_DIR)/$*/flow/reports/eco_scan_lengths.txt

$(addprefix eco-clock-report-,$(ECO_LAYOUTS)): eco-clock-report-%: $(ECO_DIR)/%/flow/6_final.gds
	DB=$(ECO_DIR)/$*/flow/6_final.odb CORNER=SS $(FLOW_OPENROAD) scripts/clock_report.tcl
	DB=$(ECO_DIR)/$*/flow/6_final.odb CORNER=FF $(FLOW_OPENROAD) scripts/clock_report.tcl

$(addprefix eco-vt-share-,$(ECO_LAYOUTS)): eco-vt-share-%: $(ECO_DIR)/%/flow/6_final.gds
	DB=$(ECO_DIR)/$*/flow/6_final.odb $(FLOW_OPENROAD) scripts/vt_share.tcl

# four-state reset simulation of the patched RTL, with the patched tree's memory models
$(addprefix eco-xsim-,$(ECO_NAMES)): eco-xsim-%: $(XSIM_DIR)/clock_gate.v $(ECO_DIR)/%/tree/design.json
	tests/xsim/xsim_check.sh $(ECO_DIR)/$*/xsim $(XSIM_DIR)/clock_gate.v \
	  $(addprefix $(ECO_DIR)/$*/tree/,$(XSIM_MODELS)) \
	  $$(python3 scripts/eco_files.py $(ECO_DIR)/$*/tree)


# sign-off of an ECO revision: the command on its layout, then the project's own checks
ECO_OWN := eco-count eco-count-broken eco-scan-sim eco-clock-report eco-vt-share eco-xsim eco-equiv-miter \
  eco-equiv-miter-broken

# Sign-off's equivalence check leaves registers undecided at its conflict limit on both ECOs (its ABC script runs
# &fraig and &sat at -C 50000), while ABC's iprove proves the miter that it wrote within seconds. That miter is solved
# again here, as a stand-in until the check decides it; the check's own item stays open.
$(addprefix eco-equiv-miter-,$(ECO_NAMES)): eco-equiv-miter-%:
	scripts/equiv_miter.sh build/signoff/$*/equiv/abc.aig build/signoff/$*/equiv_miter.log

# the stand-in must fail a miter with a satisfiable output
$(addprefix eco-equiv-miter-broken-,$(ECO_NAMES)): eco-equiv-miter-broken-%:
	@mkdir -p build/signoff
	@if scripts/equiv_miter.sh tests/cases/sat_miter.blif build/signoff/$*_sat_miter.log; then \
	  echo "eco: the miter check passed a satisfiable miter"; exit 1; fi
	@echo "eco: the miter check fails a satisfiable miter, as it must"

$(addprefix eco-signoff-,$(ECO_NAMES)): eco-signoff-%: eco-% power-sources
	@mkdir -p build/signoff
	@failed=""; \
	echo "eco-signoff: signoff run signoff/mmu_$*.toml"; \
	flock build/signoff/eco-signoff.lock \
	  signoff run signoff/mmu_$*.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	tail -n 1 build/signoff/$*.log; \
	tail -n 1 build/signoff/$*.log | grep -q '^SIGNOFF PASS' || failed="signoff"; \
	for check in $(ECO_OWN); do \
	  echo "eco-signoff: make $$check-$*"; \
	  $(MAKE) --no-print-directory $$check-$* > build/signoff/$*-$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 3 build/signoff/$*-$$check.log; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-signoff: $* not signed off, failed: $$failed" | tee build/signoff/verdict-$*.txt; exit 1; fi; \
	echo "eco-signoff: $* signed off" | tee build/signoff/verdict-$*.txt
