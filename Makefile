SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/mmu.toml

include $(wildcard mk/*.mk)

.PHONY: all ci check-function picture

all: place

# function checks on the RTL and bench
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: check-function ci-place

# placement picture of the README
picture: place
	mkdir -p build/picture
	PLACED_DB=build/flow/3_place.odb INSTANCE_LIST=build/picture/instances.txt \
	  openroad -no_init -exit scripts/dump_instances.tcl > build/picture/dump.log
	python3 scripts/placement_picture.py build/picture/instances.txt doc/images/mmu_place.png 2.2
