SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/mmu.toml

include $(wildcard mk/*.mk)

.PHONY: all ci check-function picture layout-picture signoff

all: place

# function checks on the RTL and bench
CHECK_FUNCTION_JOBS := 6
check-function:
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function || exit 1; \
	echo "ci: check-function took $$(( $$(date +%s) - start )) s"

# The function checks run beside the flow through placement, 6 and 8 threads on 15 cores. Each side's output is
# printed whole when it ends.
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse check-function ci-place || exit 1; \
	echo "ci: make ci took $$(( $$(date +%s) - start )) s"

# placement picture of the README, coloured by unit, with the spread of each unit in build/picture/units.txt
picture: place
	mkdir -p build/picture
	PLACED_DB=build/flow/3_place.odb INSTANCE_LIST=build/picture/instances.txt \
	  openroad -no_init -exit scripts/dump_instances.tcl > build/picture/dump.log
	python3 scripts/placement_picture.py build/picture/instances.txt doc/images/mmu_place.png 2.2 \
	  build/picture/cells.txt > build/picture/units.txt
	tail -n 1 build/picture/units.txt

# layout picture of the README, from the final DEF (wires of M2 to M7, macros, no supply straps)
layout-picture: finish
	python3 scripts/layout_picture.py build/flow/6_final.def doc/images/mmu_layout.png 2.2 \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# Whole sign-off of the three revisions: the base, with every stage rebuilt as its inputs require, the command on its
# layout and the project's own checks of what the command does not measure; and each functional ECO on the base's
# routed database (make eco-signoff-NAME). The base's sign-off runs beside the ECOs once the base is finished, which
# keeps a run from a clean checkout within a working day. The ECO flows follow one another, and the ECOs' sign-off
# commands start when both are done and run one at a time (ECO_SERIAL and a lock), since a flow takes up to 28 GB
# while it routes and a sign-off up to 18 GB. Only SIGNOFF PASS with every own check passing is signed off.
# SIGNOFF_FLAGS=--release for a release: the command's release bars on every revision, with its figures held to
# runs/signoff.csv
SIGNOFF_FLAGS :=
SIGNOFF_OWN := clock-report clock-report-broken vt-share vt-share-broken check-floorplan check-floorplan-broken check-floorplan-die-broken check-floorplan-spares-broken scan-sim scan-sim-broken xsim xsim-broken
SIGNOFF_REVISIONS := signoff-base $(addprefix eco-signoff-,$(ECO_NAMES))

.PHONY: signoff-base

signoff: finish power-sources
	@mkdir -p build/signoff
	@rm -f build/signoff/verdict-*.txt
	@$(MAKE) --no-print-directory -j 3 -k ECO_SERIAL=1 $(SIGNOFF_REVISIONS) > build/signoff/revisions.log 2>&1; \
	failed=""; \
	for name in base $(ECO_NAMES); do \
	  if [ -f build/signoff/verdict-$$name.txt ]; then cat build/signoff/verdict-$$name.txt; \
	  else echo "signoff: $$name gave no verdict, see build/signoff/revisions.log"; fi; \
	  grep -q 'signed off$$' build/signoff/verdict-$$name.txt 2>/dev/null || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: base and $(ECO_NAMES) signed off"

signoff-base: finish power-sources
	@mkdir -p build/signoff
	@base=""; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) > build/signoff/run.log 2>&1; \
	tail -n 1 build/signoff/run.log; \
	tail -n 1 build/signoff/run.log | grep -q '^SIGNOFF PASS' || base="signoff"; \
	for check in $(SIGNOFF_OWN); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || base="$$base $$check"; \
	  tail -n 3 build/signoff/$$check.log; \
	done; \
	if [ -n "$$base" ]; then \
	  echo "signoff: base not signed off, failed: $$base" | tee build/signoff/verdict-base.txt; exit 1; fi; \
	echo "signoff: base signed off" | tee build/signoff/verdict-base.txt
