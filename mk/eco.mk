# functional ECOs on the frozen tree: eco/NAME.patch is applied to a copy under build/eco/NAME/tree,
# so the frozen RTL, bench and scripts stay as they are and make still rebuilds the base

ECO_NAMES := s2kill rtprio
ECO_DIR := build/eco
ECO_FROZEN := design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v tests/cases/*))

.PHONY: $(addprefix eco-tree-,$(ECO_NAMES))
.PRECIOUS: $(ECO_DIR)/%/stamps/tree.sha256

$(ECO_DIR)/%/stamps/tree.sha256: FORCE
	@mkdir -p $(@D)
	@cat eco/$*.patch $(ECO_FROZEN) | sha256sum | cmp -s - $@ || cat eco/$*.patch $(ECO_FROZEN) | sha256sum > $@

# the copy is made afresh whenever the patch or a frozen file changes
$(ECO_DIR)/%/tree/design.json: $(ECO_DIR)/%/stamps/tree.sha256 eco/%.patch scripts/eco_design_paths.py
	rm -rf $(ECO_DIR)/$*/tree
	mkdir -p $(ECO_DIR)/$*/tree/tb $(ECO_DIR)/$*/tree/tests
	cp -r rtl design.json $(ECO_DIR)/$*/tree/
	cp -r tb/* $(ECO_DIR)/$*/tree/tb/
	cp -r tests/cases $(ECO_DIR)/$*/tree/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/$*/tree < eco/$*.patch
	python3 scripts/eco_design_paths.py $(ECO_DIR)/$*/tree

$(addprefix eco-tree-,$(ECO_NAMES)): eco-tree-%: $(ECO_DIR)/%/tree/design.json
