# views for chip integration, one folder a revision: the base layout, or an ECO of mk/eco.mk

REVISION ?= base
HANDOFF_REVISIONS = base $(ECO_NAMES)

handoff_base = $(filter base,$(REVISION))
HANDOFF_ROOT ?= build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_DB ?= $(if $(handoff_base),$(FLOW_DIR),$(ECO_DIR)/$(REVISION)/flow)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_SIGNOFF ?= build/signoff/$(if $(handoff_base),mmu,$(REVISION))
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_PARASITICS ?= extract
HANDOFF_OPENROAD = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
  openroad -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,mmu.gds mmu.lef mmu_ss.lib mmu_ff.lib mmu_ss_early.lib mmu_ff_early.lib \
  mmu_shift_ss.lib mmu_shift_ff.lib mmu_shift_ss_early.lib mmu_shift_ff_early.lib mmu.spef mmu.v mmu_lvs.v mmu_func.sdc \
  mmu_shift.sdc mmu_spares.csv)

# run one session: log under logs/, the log's tail on failure, and the database it read
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(1)"
	@start=$$(date +%s); $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; \
	  rm -f $@; echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }; \
	  echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"
	@test -s $@ || { echo "handoff: $(1) wrote no $@"; exit 1; }
	@cp $(HANDOFF_DIR)/stamps/database.sha256 $(HANDOFF_DIR)/stamps/$(1).from
endef

# The inputs are stamped by content and have no rule here, so the hand-off never starts a stage of the flow.
define handoff_stamp
	@test -f $(1) || { echo "handoff: no $(1) (written by the finishing stage of its flow)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum < $(1) | cmp -s - $@ || sha256sum < $(1) > $@
endef

.PHONY: handoff handoff-all handoff-revision handoff-views handoff-pins handoff-pins-broken handoff-check \
  handoff-check-broken handoff-check-broken-gates clean-handoff

handoff: $(HANDOFF_DIR)/manifest.json

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# every revision, each on its own; one that fails leaves the others to run
handoff-all:
	@failed=""; \
	for revision in $(HANDOFF_REVISIONS); do \
	  echo "handoff: revision $$revision"; \
	  $(MAKE) --no-print-directory handoff REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	$(MAKE) --no-print-directory handoff-pins || failed="$$failed pins"; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi

# No ECO changes a pin, so every revision's abstract must have the base's pins, supply straps and size.
handoff-pins:
	python3 scripts/compare_pins.py $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_ROOT)/$(revision)/mmu.lef)

# the comparison must fail an abstract with one pin moved
handoff-pins-broken: $(HANDOFF_DIR)/mmu.lef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/move_lef_pin.py $< $(HANDOFF_CHECK_DIR)/moved_pin.lef
	@if python3 scripts/compare_pins.py $< $(HANDOFF_CHECK_DIR)/moved_pin.lef > $(HANDOFF_CHECK_DIR)/moved_pin.log; then \
	  echo "handoff: compare_pins passed a moved pin"; exit 1; fi
	@grep -A 1 '^FAIL' $(HANDOFF_CHECK_DIR)/moved_pin.log
	@echo "handoff: compare_pins fails a moved pin, as it must"

handoff-revision:
	@case " $(HANDOFF_REVISIONS) " in *" $(REVISION) "*) ;; \
	  *) echo "handoff: REVISION=$(REVISION) is none of $(HANDOFF_REVISIONS)"; exit 1;; esac

$(HANDOFF_DIR)/stamps/database.sha256: handoff-revision FORCE
	$(call handoff_stamp,$(HANDOFF_DB))

$(HANDOFF_DIR)/stamps/layout.sha256: handoff-revision FORCE
	$(call handoff_stamp,$(HANDOFF_GDS))

# layout
$(HANDOFF_DIR)/mmu.gds: $(HANDOFF_DIR)/stamps/layout.sha256 $(HANDOFF_DIR)/stamps/database.sha256
	@test $(HANDOFF_GDS) -nt $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_DB)"; exit 1; }
	cp $(HANDOFF_GDS) $@
	@cp $(HANDOFF_DIR)/stamps/database.sha256 $(HANDOFF_DIR)/stamps/gds.from

$(HANDOFF_DIR)/mmu.lef: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_abstract.tcl
	$(call handoff_run,abstract,$(HANDOFF_OPENROAD) flow/handoff_abstract.tcl)

$(HANDOFF_DIR)/mmu.v $(HANDOFF_DIR)/mmu_lvs.v &: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_netlist.tcl
	$(call handoff_run,netlist,$(HANDOFF_OPENROAD) flow/handoff_netlist.tcl)

# spare cells for a later metal change
$(HANDOFF_DIR)/mmu_spares.csv: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_spares.tcl
	$(call handoff_run,spares,$(HANDOFF_OPENROAD) flow/handoff_spares.tcl)
	@grep '^handoff: ' $(HANDOFF_DIR)/logs/spares.log

# parasitics and timing
$(HANDOFF_DIR)/mmu.spef: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_spef.tcl
	$(call handoff_run,spef,$(HANDOFF_OPENROAD) flow/handoff_spef.tcl)

$(HANDOFF_DIR)/mmu_ss.lib $(HANDOFF_DIR)/mmu_ff.lib: $(HANDOFF_DIR)/mmu_%.lib: $(HANDOFF_DIR)/mmu.spef flow/handoff.tcl \
    constraints/mmu_func.sdc
	$(call handoff_run,timing_$*,CORNER=$(shell echo $* | tr a-z A-Z) $(HANDOFF_OPENROAD) flow/handoff.tcl)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' $(HANDOFF_DIR)/logs/timing_$*.log || \
	  { echo "handoff: timing_$*: an SDC name matches nothing"; rm -f $@; exit 1; }

# The early views: the late view with the clock-to-output arcs of early paths, for read_liberty -min
$(HANDOFF_DIR)/mmu_ss_early.lib $(HANDOFF_DIR)/mmu_ff_early.lib: $(HANDOFF_DIR)/mmu_%_early.lib: $(HANDOFF_DIR)/mmu_%.lib \
    flow/handoff.tcl constraints/mmu_func.sdc scripts/min_caps.py scripts/early_view.py scripts/liberty_text.py
	$(call handoff_run,timing_$*_early,{ HANDOFF_EARLY=1 CORNER=$(shell echo $* | tr a-z A-Z) $(HANDOFF_OPENROAD) \
	  flow/handoff.tcl && python3 scripts/early_view.py $< $(HANDOFF_DIR)/logs/mmu_$*_early_arcs.lib $@ \
	  --library mmu_$*_early; })
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' $(HANDOFF_DIR)/logs/timing_$*_early.log || \
	  { echo "handoff: timing_$*_early: an SDC name matches nothing"; rm -f $@; exit 1; }

# the views of mode shift, late and early
$(HANDOFF_DIR)/mmu_shift_ss.lib $(HANDOFF_DIR)/mmu_shift_ff.lib: $(HANDOFF_DIR)/mmu_shift_%.lib: $(HANDOFF_DIR)/mmu.spef \
    flow/handoff.tcl constraints/mmu_shift.sdc
	$(call handoff_run,timing_shift_$*,MODE=shift CORNER=$(shell echo $* | tr a-z A-Z) $(HANDOFF_OPENROAD) flow/handoff.tcl)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' $(HANDOFF_DIR)/logs/timing_shift_$*.log || \
	  { echo "handoff: timing_shift_$*: an SDC name matches nothing"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/mmu_shift_ss_early.lib $(HANDOFF_DIR)/mmu_shift_ff_early.lib: $(HANDOFF_DIR)/mmu_shift_%_early.lib: \
    $(HANDOFF_DIR)/mmu_shift_%.lib flow/handoff.tcl constraints/mmu_shift.sdc scripts/min_caps.py scripts/early_view.py \
    scripts/liberty_text.py
	$(call handoff_run,timing_shift_$*_early,{ MODE=shift HANDOFF_EARLY=1 CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl && python3 scripts/early_view.py $< \
	  $(HANDOFF_DIR)/logs/mmu_shift_$*_early_arcs.lib $@ --library mmu_shift_$*_early; })
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' \
	  $(HANDOFF_DIR)/logs/timing_shift_$*_early.log || \
	  { echo "handoff: timing_shift_$*_early: an SDC name matches nothing"; rm -f $@; exit 1; }

# Mode constraints as plain SDC: the port budgets against a reference pin by name, chosen on this revision's database
$(HANDOFF_DIR)/mmu_func.sdc $(HANDOFF_DIR)/mmu_shift.sdc: $(HANDOFF_DIR)/mmu_%.sdc: $(HANDOFF_DIR)/mmu.spef \
    $(HANDOFF_DIR)/mmu.v constraints/mmu_%.sdc flow/handoff_sdc.tcl flow/timing.tcl scripts/plain_sdc.py \
    scripts/sdc_timing.tcl
	$(call handoff_run,sdc_$*,MODE=$* $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' $(HANDOFF_DIR)/logs/sdc_$*.log || \
	  { echo "handoff: sdc_$*: an SDC name matches nothing"; rm -f $@; exit 1; }
	@grep '^handoff: $*:' $(HANDOFF_DIR)/logs/sdc_$*.log

# Sign-off results of the same database beside the views, and the manifest. HANDOFF_SIGNOFF may name several
# output folders of partial runs; each result is taken from the first that has it.
$(HANDOFF_DIR)/manifest.json: $(HANDOFF_VIEWS) scripts/handoff_results.py FORCE
	python3 scripts/handoff_results.py --revision $(REVISION) --dir $(HANDOFF_DIR) --database $(HANDOFF_DB) \
	  --layout $(HANDOFF_GDS) --signoff $(HANDOFF_SIGNOFF)

# Liberty views against flat timing of their database, and the hand-off SDC against constraints/ on the hand-off
# netlist, each in a session of its own for each mode and corner
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_THREADS ?= 2
HANDOFF_CHECK = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -threads $(HANDOFF_CHECK_THREADS) -exit
HANDOFF_STA = HANDOFF_DIR=$(HANDOFF_DIR) sta -no_init -threads $(HANDOFF_CHECK_THREADS) -exit
HANDOFF_CHECKS := func_ss func_ff shift_ss shift_ff
HANDOFF_SDC_MATCHES = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)'

# arguments: mode, corner, the corner in capitals, the late view's name
define handoff_check_rules
$(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).tsv: $(HANDOFF_DIR)/mmu.spef scripts/view_timing.tcl
	@mkdir -p $$(@D)
	MODE=$(1) CORNER=$(3) TIMING_OUT=$$@ $(HANDOFF_CHECK) scripts/view_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_CHECK_DIR)/view_$(1)_$(2).tsv: $(HANDOFF_DIR)/$(4).lib $(HANDOFF_DIR)/$(4)_early.lib $(HANDOFF_DIR)/mmu.lef \
    scripts/view_timing.tcl
	@mkdir -p $$(@D)
	MODE=$(1) CORNER=$(3) VIEW_LIB=$$< VIEW_EARLY_LIB=$(HANDOFF_DIR)/$(4)_early.lib TIMING_OUT=$$@ \
	  $(HANDOFF_CHECK) scripts/view_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/view_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_CHECK_DIR)/view_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).tsv: $(HANDOFF_DIR)/mmu_$(1).sdc $(HANDOFF_DIR)/mmu.v $(HANDOFF_DIR)/mmu.spef \
    scripts/sdc_timing.tcl
	@mkdir -p $$(@D)
	CORNER=$(3) SDC_FILE=$$< TIMING_OUT=$$@ $(HANDOFF_STA) scripts/sdc_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
	@$$(HANDOFF_SDC_MATCHES) $(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).log || \
	  { echo "handoff: $$<: a name matches nothing on mmu.v"; rm -f $$@; exit 1; }

$(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).tsv: constraints/mmu_$(1).sdc $(HANDOFF_DIR)/mmu.v $(HANDOFF_DIR)/mmu.spef \
    scripts/sdc_timing.tcl
	@mkdir -p $$(@D)
	CORNER=$(3) SDC_FILE=$$< SDC_HELPER=1 TIMING_OUT=$$@ $(HANDOFF_STA) scripts/sdc_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).log; rm -f $$@; exit 1; }
	@$$(HANDOFF_SDC_MATCHES) $(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).log || \
	  { echo "handoff: $$<: a name matches nothing on mmu.v"; rm -f $$@; exit 1; }
endef
$(foreach check,$(HANDOFF_CHECKS),$(eval $(call handoff_check_rules,$(word 1,$(subst _, ,$(check))),$(word 2,$(subst _, \
  ,$(check))),$(shell echo $(word 2,$(subst _, ,$(check))) | tr a-z A-Z),$(if $(filter shift_%,$(check)),mmu_shift,mmu)_$(word \
  2,$(subst _, ,$(check))))))

# every port of each mode and corner: the views within 5 ps of flat timing, the hand-off SDC within 1 ps of
# constraints/, with every register clocked and every scan port timed on both sides; the summary of each comparison,
# with its first ten failing ports
handoff-check: $(foreach check,$(HANDOFF_CHECKS),$(foreach side,flat view sdc constraints,$(HANDOFF_CHECK_DIR)/$(side)_$(check).tsv))
	@failed=0; for check in $(HANDOFF_CHECKS); do \
	  for compare in views sdc; do \
	    if [ $$compare = views ]; then \
	      echo "handoff-check: $(REVISION) $$check, views against flat timing"; sides="flat view"; \
	    else echo "handoff-check: $(REVISION) $$check, hand-off SDC against constraints/"; sides="constraints sdc"; fi; \
	    result=$(HANDOFF_CHECK_DIR)/compare_$${compare}_$$check.txt; \
	    python3 scripts/compare_$$compare.py $(foreach side,1 2,$(HANDOFF_CHECK_DIR)/$$(echo $$sides | cut -d ' ' -f $(side))_$$check.tsv) \
	      > $$result || failed=1; \
	    grep -E '^FAIL  [a-z]' $$result | head -n 10; \
	    grep -E '^(flat|view|constraints|hand-off|clocks|scan|kind|group|PASS|FAIL  [0-9])' $$result; \
	  done; \
	done; exit $$failed

# every revision in turn, each revision's sessions side by side, with the broken cases
handoff-check-all:
	@failed=""; for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory -k -j $(HANDOFF_CHECK_JOBS) handoff-check handoff-check-broken REVISION=$$revision \
	    > $(HANDOFF_ROOT)/check_$$revision.log 2>&1 || failed="$$failed $$revision"; \
	  grep -E '^(handoff-check|handoff: |clocks|scan|kind|group|PASS|FAIL)' $(HANDOFF_ROOT)/check_$$revision.log; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi
HANDOFF_CHECK_JOBS ?= 6

# The check must fail the FF database against the SS view, a view with one arc 5% slow, the late view read for early
# paths too, on figures that the views as written pass (setup at the inputs, inv_sync_done's latest clock to output,
# and the earliest clock to output), a hand-off SDC that still sources the sign-off tool's procedures, and a shift SDC
# without its don't care on the clock gates.
handoff-check-broken: handoff-check-broken-gates $(HANDOFF_CHECK_DIR)/flat_func_ff.tsv $(HANDOFF_CHECK_DIR)/view_func_ss.tsv $(HANDOFF_DIR)/mmu_ss.lib \
    $(HANDOFF_CHECK_DIR)/flat_func_ss.tsv $(HANDOFF_DIR)/mmu.lef $(HANDOFF_DIR)/mmu_func.sdc $(HANDOFF_DIR)/mmu.v
	@if python3 scripts/compare_views.py $(HANDOFF_CHECK_DIR)/flat_func_ff.tsv $(HANDOFF_CHECK_DIR)/view_func_ss.tsv \
	    > $(HANDOFF_CHECK_DIR)/broken_corner.log 2>&1; then \
	  echo "handoff: compare_views passed the SS view against the FF database"; exit 1; fi
	@grep -m 3 -E '^FAIL  setup ' $(HANDOFF_CHECK_DIR)/broken_corner.log || \
	  { echo "handoff: compare_views failed the SS view against the FF database for another reason"; exit 1; }
	python3 tests/cases/slow_view_arc.py $(HANDOFF_DIR)/mmu_ss.lib $(HANDOFF_CHECK_DIR)/slow_arc_ss.lib \
	  > $(HANDOFF_CHECK_DIR)/slow_arc.log
	CORNER=SS VIEW_LIB=$(HANDOFF_CHECK_DIR)/slow_arc_ss.lib TIMING_OUT=$(HANDOFF_CHECK_DIR)/slow_arc_ss.tsv \
	  $(HANDOFF_CHECK) scripts/view_timing.tcl >> $(HANDOFF_CHECK_DIR)/slow_arc.log 2>&1
	@if python3 scripts/compare_views.py $(HANDOFF_CHECK_DIR)/flat_func_ss.tsv $(HANDOFF_CHECK_DIR)/slow_arc_ss.tsv \
	    > $(HANDOFF_CHECK_DIR)/broken_arc.log 2>&1; then \
	  echo "handoff: compare_views passed a view with one slow arc"; exit 1; fi
	@grep -E '^FAIL  clock_to_output_max +inv_sync_done ' $(HANDOFF_CHECK_DIR)/broken_arc.log || \
	  { echo "handoff: compare_views failed the slow arc for another reason"; exit 1; }
	CORNER=SS VIEW_LIB=$(HANDOFF_DIR)/mmu_ss.lib VIEW_EARLY_LIB=$(HANDOFF_DIR)/mmu_ss.lib \
	  TIMING_OUT=$(HANDOFF_CHECK_DIR)/late_as_early_ss.tsv $(HANDOFF_CHECK) scripts/view_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/late_as_early.log 2>&1
	@if python3 scripts/compare_views.py $(HANDOFF_CHECK_DIR)/flat_func_ss.tsv $(HANDOFF_CHECK_DIR)/late_as_early_ss.tsv \
	    > $(HANDOFF_CHECK_DIR)/broken_early.log 2>&1; then \
	  echo "handoff: compare_views passed the late view read as the early one"; exit 1; fi
	@grep -E '^kind  clock_to_output_min .* [1-9][0-9]* over 5 ps' $(HANDOFF_CHECK_DIR)/broken_early.log || \
	  { echo "handoff: compare_views failed the late view as the early one for another reason"; exit 1; }
	{ grep -m 1 '^source ' constraints/mmu_func.sdc; cat $(HANDOFF_DIR)/mmu_func.sdc; } > $(HANDOFF_CHECK_DIR)/sourcing.sdc
	@if CORNER=SS SDC_FILE=$(HANDOFF_CHECK_DIR)/sourcing.sdc TIMING_OUT=$(HANDOFF_CHECK_DIR)/sourcing_ss.tsv \
	    $(HANDOFF_STA) scripts/sdc_timing.tcl > $(HANDOFF_CHECK_DIR)/broken_sdc.log 2>&1; then \
	  echo "handoff: sdc_timing read an SDC that sources a file"; exit 1; fi
	@grep -E 'sdc_timing: the SDC sources ' $(HANDOFF_CHECK_DIR)/broken_sdc.log || \
	  { echo "handoff: sdc_timing failed the sourcing SDC for another reason"; tail -n 5 $(HANDOFF_CHECK_DIR)/broken_sdc.log; \
	    exit 1; }
	@echo "handoff: compare_views fails a view of another corner, a view with one slow arc and the late view read as"
	@echo "handoff: the early one, and sdc_timing fails an SDC that sources a file, as they must"

# Without its set_logic_dc, the shift SDC leaves the registers behind the clock gates unclocked in OpenSTA, and with
# them most scan ports. flow/handoff_sdc.tcl writes that SDC beside the hand-off one, with its reference pin chosen
# among the registers still clocked.
handoff-check-broken-gates: $(HANDOFF_DIR)/mmu_shift.sdc $(HANDOFF_CHECK_DIR)/constraints_shift_ss.tsv $(HANDOFF_DIR)/mmu.v \
    $(HANDOFF_DIR)/mmu.spef scripts/sdc_timing.tcl scripts/compare_sdc.py
	@grep -q '^set_logic_dc ' $< || { echo "handoff: $< holds no set_logic_dc"; exit 1; }
	@test $(HANDOFF_DIR)/logs/mmu_shift_gates_held.sdc -nt $(HANDOFF_DIR)/logs/held_open_shift.txt || \
	  { echo "handoff: no $(HANDOFF_DIR)/logs/mmu_shift_gates_held.sdc written with $<"; exit 1; }
	! grep -q '^set_logic_dc ' $(HANDOFF_DIR)/logs/mmu_shift_gates_held.sdc
	CORNER=SS SDC_FILE=$(HANDOFF_DIR)/logs/mmu_shift_gates_held.sdc TIMING_OUT=$(HANDOFF_CHECK_DIR)/gates_held_ss.tsv \
	  $(HANDOFF_STA) scripts/sdc_timing.tcl > $(HANDOFF_CHECK_DIR)/gates_held_ss.log 2>&1
	@if python3 scripts/compare_sdc.py $(HANDOFF_CHECK_DIR)/constraints_shift_ss.tsv $(HANDOFF_CHECK_DIR)/gates_held_ss.tsv \
	    > $(HANDOFF_CHECK_DIR)/broken_gates.log 2>&1; then \
	  echo "handoff: compare_sdc passed a shift SDC without the clock gates' don't care"; exit 1; fi
	@grep -E '^(clocks|scan) +hand-off ' $(HANDOFF_CHECK_DIR)/broken_gates.log
	@grep -E '^FAIL  hand-off: [1-9][0-9]* registers and ' $(HANDOFF_CHECK_DIR)/broken_gates.log && \
	  grep -E '^FAIL  hand-off: scan_(in|out) ports untimed' $(HANDOFF_CHECK_DIR)/broken_gates.log || \
	  { echo "handoff: compare_sdc failed the shift SDC without don't care for another reason"; exit 1; }
	@echo "handoff: compare_sdc fails a shift SDC that leaves the clock gates' test enables at 1, as it must"

clean-handoff:
	rm -rf $(HANDOFF_DIR)
