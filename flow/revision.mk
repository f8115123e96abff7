# Metal revision of the 1.0 GHz block: patched sources, their synthesis, and the revision's layout on the base's
# routed database

ifneq ($(REVISION),)

BASE_BUILD := build/$(DESIGN)
REVISION_SRC := $(BUILD)/src
REVISION_PATCHES := $(foreach part,rtl model cases tb,eco/$(part).patch)
REVISION_SOURCES := $(shell git ls-files rtl tb model tests 2>/dev/null)

.PHONY: eco-src metal-eco

# Patched copy
# The locked RTL, testbench and model stay as they are. The revision's sources are a copy with the patches of eco/
# applied, and its vectors come from the patched model.
eco-src: $(REVISION_SRC)/done

$(BUILD)/stamps/eco_src: FORCE
	$(call stamp,$(REVISION_PATCHES) $(REVISION_SOURCES),)

$(REVISION_SRC)/done: $(BUILD)/stamps/eco_src
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)
	cp -r --parents $(REVISION_SOURCES) $(REVISION_SRC)
	for patch in $(REVISION_PATCHES); do patch -s -p1 -d $(REVISION_SRC) < $$patch || exit 1; done
	cd $(REVISION_SRC) && $(PYTHON) model/make_cases.py > make_cases.log 2>&1 || { tail -20 make_cases.log; exit 1; }
	cd $(REVISION_SRC) && $(PYTHON) model/check_model.py > model_check.log 2>&1 || { tail -20 model_check.log; exit 1; }
	touch $@

# The patched RTL is synthesized as the base was, for sign-off's comparison and the revision's cones.
$(BUILD)/stamps/synth: $(REVISION_SRC)/done

# The placement is the base's, so the scan chains are too.
SCAN_CHAIN_REPORT := $(BASE_BUILD)/scan_chains_cts.txt

# Base
# The revision starts from the base's routed database of the same checkout, which make builds first.
$(BASE_BUILD)/7_eco.odb: FORCE
	$(MAKE) REVISION= BUILD=$(BASE_BUILD) $@

# Logic of the revision
# It is written over the base's nets and mapped onto the spare cells' types alone. Its flops take the spare scan
# flops. The types are those of the islands in flow/settings.tcl.
REVISION_LOGIC := eco/revision$(REVISION)_logic.sv
REVISION_LOGIC_SDC := eco/revision$(REVISION)_logic.sdc
REVISION_TAPS := eco/revision$(REVISION)_taps.txt
REVISION_CELLS := $(addsuffix _ASAP7_75t_L,NAND2x1 NOR2x1 INVx1 BUFx2 AOI21x1 OAI21x1 AOI22x1 XOR2x1 DFFHQNx1)

$(BUILD)/stamps/logic: FORCE
	$(call stamp,$(REVISION_LOGIC) $(REVISION_LOGIC_SDC) $(SYNTH_TOOL_INPUTS),$(REVISION_CELLS))

$(BUILD)/logic/qrd.v: $(BUILD)/stamps/logic
	$(call SYNTHESIZE_LOGIC,qrd_revision$(REVISION),$(REVISION_LOGIC),$(REVISION_LOGIC_SDC),$(REVISION_CELLS))

# Layout
# The registers that differ from the base are found by name and by function, and must be those of the logic and
# the taps. The logic's cells then take the nearest free spares, the changed pins are routed on M1 to M5 with every
# other wire held, and the branches are spliced into the base DEF. The ring island's flops are kept for fixes of
# the ring side.
METAL_ECO_SCRIPTS := flow/eco_diff.py flow/eco_map.py flow/eco_trim.py flow/eco_splice.py flow/eco_nets.py \
	flow/def_nets.py flow/def_wiring.py flow/metal_eco.tcl flow/metal_eco_final.tcl
ECO_ENV = ECO_EDITS=$(BUILD)/edits.txt

$(BUILD)/stamps/metal_eco: $(BUILD)/stamps/synth $(BUILD)/stamps/logic $(BASE_BUILD)/7_eco.odb FORCE
	$(call stamp,$(BASE_BUILD)/7_eco.def $(BASE_BUILD)/synth/qrd.v $(REVISION_TAPS) $(METAL_ECO_SCRIPTS) \
		$(ROUTE_COMMON) $(BUILD)/stamps/synth $(BUILD)/stamps/logic,$(LEF_FILES))

metal-eco: $(BUILD)/8_metal_eco.odb

$(BUILD)/8_metal_eco.odb: private override THREADS := $(ROUTE_THREADS)
$(BUILD)/8_metal_eco.odb: $(BUILD)/stamps/metal_eco | $(BUILD)/synth/qrd.v $(BUILD)/logic/qrd.v $(GATE_LIB_DIR)/done
	@mkdir -p $(BUILD)/reports
	$(PYTHON) flow/eco_diff.py --base $(BASE_BUILD)/synth/qrd.v --revised $(BUILD)/synth/qrd.v \
		$(addprefix --lib ,$(SLOW_LIBS)) --taps $(REVISION_TAPS) --logic $(BUILD)/logic/qrd.v \
		--report $(BUILD)/reports/changes.rst
	$(PYTHON) flow/eco_map.py --def $(BASE_BUILD)/7_eco.def --logic $(BUILD)/logic/qrd.v --taps $(REVISION_TAPS) \
		--exclude 'spare_ring_.*' --edits $(BUILD)/edits.txt --report $(BUILD)/reports/spares.rst \
		--revised $(BUILD)/synth/qrd.v --register-names $(BUILD)/reports/register_names.txt
	$(PYTHON) flow/eco_trim.py --def $(BASE_BUILD)/7_eco.def --edits $(BUILD)/edits.txt $(addprefix --lef ,$(LEF_FILES)) \
		--out $(BUILD)/8_1_trimmed.def --record $(BUILD)/reports/stubs.json > $(BUILD)/logs/eco_trim.log
	$(call layout,metal_eco,$(ECO_ENV) ECO_TRIMMED_DEF=$(BUILD)/8_1_trimmed.def ECO_SCRATCH_DEF=$(BUILD)/8_2_branches.def \
		ECO_DRC_REPORT=$(BUILD)/reports/8_2_branches_drc.rpt)
	$(PYTHON) flow/eco_splice.py --base $(BASE_BUILD)/7_eco.def --trimmed $(BUILD)/8_1_trimmed.def \
		--scratch $(BUILD)/8_2_branches.def --edits $(BUILD)/edits.txt --lef $(firstword $(LEF_FILES)) \
		--out $(BUILD)/8_metal_eco.def > $(BUILD)/logs/eco_splice.log
	$(PYTHON) flow/eco_nets.py --base $(BASE_BUILD)/7_eco.def --edits $(BUILD)/edits.txt > $(BUILD)/reports/changed_nets.txt
	$(call layout,metal_eco_final,$(ECO_ENV) $(ROUTE_LIBS))

endif
