# scan shift simulation of a netlist, and four-state reset simulation of the RTL

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= build/flow/6_final.v
SCAN_CHAIN ?= 5
SCAN_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,LVT SLVT RVT,$(addprefix $(SCAN_KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_CELLS := $(SCAN_DIR)/cells

XSIM_DIR ?= build/xsim
XSIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XSIM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
XSIM_KIT_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-sim scan-sim-broken xsim xsim-broken

# cell models from the kit's Liberty, which covers every threshold flavor
$(SCAN_CELLS)/cells.v: $(SCAN_LIBERTY) mk/dft.mk
	rm -rf $(SCAN_CELLS)
	mkdir -p $(SCAN_CELLS)
	for lib in $(SCAN_LIBERTY); do zcat -f $$lib > $(SCAN_CELLS)/$$(basename $$lib .gz); done
	yosys -q -l $(SCAN_CELLS)/yosys.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func \
	  $(SCAN_CELLS)/$(patsubst %.gz,%,$(notdir $(lib)));) opt_clean -purge; write_verilog -noattr $@.part'
	mv $@.part $@

scan-sim: $(SCAN_CELLS)/cells.v
	tests/scan/scan_check.sh $(SCAN_NETLIST) $(SCAN_DIR)/netlist $(SCAN_CELLS)

# the same check on a copy with one flop out of chain SCAN_CHAIN, which must fail on that chain alone
scan-sim-broken: $(SCAN_CELLS)/cells.v
	@mkdir -p $(SCAN_DIR)
	PYTHONPATH=tests/scan python3 tests/cases/break_scan_chain.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/broken.v \
	  --chain $(SCAN_CHAIN) --liberty $(SCAN_CELLS)/*.lib
	@if tests/scan/scan_check.sh $(SCAN_DIR)/broken.v $(SCAN_DIR)/broken $(SCAN_CELLS) \
	    > $(SCAN_DIR)/broken.log 2>&1; then \
	  cat $(SCAN_DIR)/broken.log; echo "scan: the check passed a broken chain"; exit 1; fi
	@cat $(SCAN_DIR)/broken.log
	@tail -n 1 $(SCAN_DIR)/broken.log | grep -q '^SCAN FAIL$$' || { echo "scan: no SCAN FAIL verdict"; exit 1; }
	@failed=$$(grep -E '^chain +[0-9]+ .* FAIL' $(SCAN_DIR)/broken.log | awk '{print $$2}' | tr '\n' ' '); \
	  [ "$$failed" = "$(SCAN_CHAIN) " ] || { echo "scan: expected chain $(SCAN_CHAIN) alone to fail, failed: $$failed"; exit 1; }
	@echo "scan: the check fails the broken chain $(SCAN_CHAIN), as it must"

# the bench's clock gate: the kit models only the RVT one, and the LVT one has the same function
$(XSIM_DIR)/clock_gate.v: $(XSIM_KIT_SEQUENTIAL)
	mkdir -p $(dir $@)
	awk '/^`ifdef _udp_def_altos_latch_$$/ {keep = 1} keep {print} keep && /^`endif/ {exit}' $< > $@
	awk '/^module ICGx1_ASAP7_75t_R /, /^endmodule/' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@

xsim: $(XSIM_DIR)/clock_gate.v
	tests/xsim/xsim_check.sh $(XSIM_DIR)/rtl $(XSIM_DIR)/clock_gate.v $(XSIM_MODELS) $(XSIM_RTL)

# the same check with the reset of sync_waiting removed, which must leave inv_sync_done unknown
xsim-broken: $(XSIM_DIR)/clock_gate.v
	tests/cases/xsim_drop_reset.sh $(XSIM_DIR)/broken/source $(XSIM_RTL)
	@if tests/xsim/xsim_check.sh $(XSIM_DIR)/broken $(XSIM_DIR)/clock_gate.v $(XSIM_MODELS) \
	    $(addprefix $(XSIM_DIR)/broken/source/,$(notdir $(XSIM_RTL))) > $(XSIM_DIR)/broken.log 2>&1; then \
	  cat $(XSIM_DIR)/broken.log; echo "xsim: the check passed a register without reset"; exit 1; fi
	@cat $(XSIM_DIR)/broken.log
	@tail -n 1 $(XSIM_DIR)/broken.log | grep -q '^XSIM FAIL$$' || { echo "xsim: no XSIM FAIL verdict"; exit 1; }
	@grep -q '^xsim: inv_sync_done unknown' $(XSIM_DIR)/broken.log || \
	  { echo "xsim: the broken copy failed for another reason"; exit 1; }
	@echo "xsim: the check fails the register without reset, as it must"
