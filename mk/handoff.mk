# views for chip integration, from the finished database, into HANDOFF_DIR

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(FLOW_DIR)/6_final.odb
HANDOFF_GDS ?= $(FLOW_DIR)/6_final.gds
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_PARASITICS ?= extract
HANDOFF_OPENROAD = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
  openroad -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,mmu.gds mmu.lef mmu_ss.lib mmu_ff.lib mmu.spef mmu.v mmu_lvs.v \
  mmu_func.sdc mmu_shift.sdc)

# run one session: log under logs/, the log's tail on failure
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; rm -f $@; \
	  echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }
	@test -s $@ || { echo "handoff: $(1) wrote no $@"; exit 1; }
endef

# The inputs are stamped by content and have no rule here, so the hand-off never starts a stage of the flow.
define handoff_stamp
	@test -f $(1) || { echo "handoff: no $(1) (make finish writes it)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum < $(1) | cmp -s - $@ || sha256sum < $(1) > $@
endef

.PHONY: handoff clean-handoff

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/stamps/database.sha256: FORCE
	$(call handoff_stamp,$(HANDOFF_DB))

$(HANDOFF_DIR)/stamps/layout.sha256: FORCE
	$(call handoff_stamp,$(HANDOFF_GDS))

# layout
$(HANDOFF_DIR)/mmu.gds: $(HANDOFF_DIR)/stamps/layout.sha256 $(HANDOFF_DIR)/stamps/database.sha256
	@test $(HANDOFF_GDS) -nt $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_DB)"; exit 1; }
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/mmu.lef: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_abstract.tcl
	$(call handoff_run,abstract,$(HANDOFF_OPENROAD) flow/handoff_abstract.tcl)

$(HANDOFF_DIR)/mmu.v $(HANDOFF_DIR)/mmu_lvs.v &: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_netlist.tcl
	$(call handoff_run,netlist,$(HANDOFF_OPENROAD) flow/handoff_netlist.tcl)

# parasitics and timing
$(HANDOFF_DIR)/mmu.spef: $(HANDOFF_DIR)/stamps/database.sha256 flow/handoff_spef.tcl
	$(call handoff_run,spef,$(HANDOFF_OPENROAD) flow/handoff_spef.tcl)

$(HANDOFF_DIR)/mmu_ss.lib $(HANDOFF_DIR)/mmu_ff.lib: $(HANDOFF_DIR)/mmu_%.lib: $(HANDOFF_DIR)/mmu.spef flow/handoff.tcl \
    constraints/mmu_func.sdc
	$(call handoff_run,timing_$*,CORNER=$(shell echo $* | tr a-z A-Z) $(HANDOFF_OPENROAD) flow/handoff.tcl)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.?$$|no valid objects)' $(HANDOFF_DIR)/logs/timing_$*.log || \
	  { echo "handoff: timing_$*: an SDC name matches nothing"; rm -f $@; exit 1; }

# mode constraints
$(HANDOFF_DIR)/mmu_func.sdc $(HANDOFF_DIR)/mmu_shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

clean-handoff:
	rm -rf $(HANDOFF_DIR)
