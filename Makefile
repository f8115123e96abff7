# Denbigh-QRD build, from RTL to a placed block

DESIGN := qrd

# Speed grade
# Empty for the 1.0 GHz block, 1200 for its 1.2 GHz grade. A grade has its own sign-off configuration, build
# folder and layout settings, and constraints/func.sdc takes the period from QRD_GRADE.
GRADE ?=

# Metal revision
# Empty for a base layout, 1 for metal revision 1 of the 1.0 GHz block. A revision builds its patched RTL, model
# and testbench as a copy in its own build folder, and its layout from the base's routed database.
REVISION ?=
ifneq ($(and $(GRADE),$(REVISION)),)
$(error metal revisions are made on the 1.0 GHz block only)
endif
CONFIG := $(DESIGN)$(if $(GRADE),_$(GRADE))$(if $(REVISION),_eco$(REVISION))
DESIGN_FILE := $(if $(REVISION),design_eco$(REVISION).json,design.json)
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)
export QRD_GRADE := $(GRADE)
export GRADE_SETTINGS
BUILD ?= build/$(CONFIG)
# Database that sign-off, the own checks and the hand-off views read
FINAL_STAGE := $(if $(REVISION),8_metal_eco,7_eco)
# Netlist that the equivalence check proves equal to the RTL: the placed one, or a revision's own
EQ_STAGE := $(if $(REVISION),8_metal_eco,3_place)
THREADS ?= 8
PYTHON ?= python3

# Sources
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
FUNC_SDC := constraints/func.sdc

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT SLVT
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
slow_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS))))
SLOW_LIBS := $(call slow_libs,$(VT_FLAVOURS))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
LIB_FILES := $(SLOW_LIBS) $(MACRO_LIBS)

# Synthesis and placement map to LVT and SLVT. RVT joins at the clock tree stage, which gives it to every cell
# with the slack for it, and every later stage, check and view reads all three flavours.
TREE_SLOW_LIBS := $(call slow_libs,$(VT_FLAVOURS) RVT)
TREE_LIB_FILES := $(TREE_SLOW_LIBS) $(MACRO_LIBS)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
export LIB_FILES LEF_FILES

# Synthesis may not use flops without a scan twin, scan flops and clock gates (placed by hand or by the scan
# step), latches, or the narrow cells that crowd the lower metal.
# DFFASRHQNx1 has no scan twin either but stays allowed, because the reset synchronizers need a flop with a
# clear. They are the only such flops and stay off the chains.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG* DHL* DLL*

# Stage inputs, hashed so that a stage is redone when their content changes, not their dates
FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/load.tcl flow/design.tcl flow/checks.tcl $(FUNC_SDC)
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC)
# A grade copies the pins of the block's own floorplan, which a make of the block builds first.
BLOCK_BUILD ?= build/$(DESIGN)
PIN_DEF := $(if $(GRADE),$(BLOCK_BUILD)/2_1_floorplan.def)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl $(PIN_DEF)
SCAN_SWAP_INPUTS := $(FLOW_COMMON) flow/scan_swap.tcl
SCAN_STITCH_INPUTS := $(FLOW_COMMON) flow/scan.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan.tcl

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: picture all synth floorplan scan place report image check-floorplan check-floorplan-bad early ci-flow clean FORCE

all: place image check-floorplan

ci-flow: place check-floorplan check-floorplan-bad early

# Each content stamp holds the hashes of its stage's inputs, the stamp of the stage before and the settings
# given on the command line, and is rewritten only when these change.
# The new stamp is written under a name of its own shell's, so that two makes that check the same stage at once
# (a revision's sign-off beside its base's) never move or remove each other's file.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SYNTH_TOOL_INPUTS),$(SYNTH_DONT_USE) $(LIB_FILES) $(GRADE))

$(BUILD)/stamps/floorplan: $(BUILD)/stamps/synth $(PIN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS) $(BUILD)/stamps/synth,$(LEF_FILES))

ifneq ($(GRADE),)
$(PIN_DEF): FORCE
	$(MAKE) GRADE= BUILD=$(BLOCK_BUILD) $(BLOCK_BUILD)/2_1_floorplan.odb
endif

$(BUILD)/stamps/scan_swap: $(BUILD)/stamps/floorplan FORCE
	$(call stamp,$(SCAN_SWAP_INPUTS) $(BUILD)/stamps/floorplan,)

$(BUILD)/stamps/scan_stitch: $(BUILD)/stamps/scan_swap FORCE
	$(call stamp,$(SCAN_STITCH_INPUTS) $(BUILD)/stamps/scan_swap,)

$(BUILD)/stamps/place: $(BUILD)/stamps/scan_stitch FORCE
	$(call stamp,$(PLACE_INPUTS) $(BUILD)/stamps/scan_stitch,)

FORCE:

# Synthesis
synth: $(BUILD)/synth/qrd.v

$(BUILD)/synth/qrd.v: $(BUILD)/stamps/synth
	$(SYNTHESIZE)

# Floorplan and power grid
floorplan: $(BUILD)/2_1_floorplan.odb

$(BUILD)/floorplan_plan.tcl: $(BUILD)/stamps/floorplan | $(BUILD)/synth/qrd.v
	$(PYTHON) flow/floorplan.py --settings flow/settings.tcl --netlist $(BUILD)/synth/qrd.v \
		$(addprefix --lef ,$(LEF_FILES)) $(if $(PIN_DEF),--pins-from $(PIN_DEF)) --out $@

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan $(BUILD)/floorplan_plan.tcl | $(BUILD)/synth/qrd.v
	$(call layout,floorplan,NETLIST=$(BUILD)/synth/qrd.v FLOORPLAN_PLAN=$(BUILD)/floorplan_plan.tcl)

# Scan
scan: $(BUILD)/3_2_scan_stitch.odb

$(BUILD)/2_2_scan_swap.odb: $(BUILD)/stamps/scan_swap | $(BUILD)/2_1_floorplan.odb
	$(call layout,scan_swap,)

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/stamps/scan_stitch | $(BUILD)/2_2_scan_swap.odb
	$(call layout,scan_stitch,)

# Placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/stamps/place | $(BUILD)/3_2_scan_stitch.odb
	$(call layout,place,)

# Timing by unit and threshold mix of the placed block
report: $(BUILD)/3_place.odb
	$(call layout,report_place,)

# Picture of the placed block
image: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/stamps/place flow/image.tcl | $(BUILD)/3_place.odb
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/image.tcl > $(BUILD)/logs/image.log 2>&1

# Small picture of any saved stage for a run record, e.g. make picture STAGE=3_place
picture:
	IMAGE_DEF=$(BUILD)/$(STAGE).def IMAGE_FILE=$(BUILD)/$(STAGE).jpg IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/image.tcl > $(BUILD)/logs/picture.log 2>&1

# Floorplan, scan and settings check, on the placed block and on a copy broken on purpose
check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/2_2_scan_swap.def \
		--chains $(BUILD)/scan_chains.txt --settings flow/settings.tcl $(addprefix --lef ,$(LEF_FILES)) \
		--pending signoff/pending $(if $(GRADE),--grade $(GRADE))

check-floorplan-bad: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/2_2_scan_swap.def \
		--chains $(BUILD)/scan_chains.txt --settings flow/settings.tcl $(addprefix --lef ,$(LEF_FILES)) \
		--break tests/cases/floorplan_bad.json --expect-fail $(if $(GRADE),--grade $(GRADE))

# Constraints and taps, before routing
# The early run has a folder of its own, because a run empties its folder, and the ECO and the hand-off views
# read the whole sign-off's.
early: $(BUILD)/3_place.odb
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --early $(BUILD)/3_place.def --out build/signoff/$(CONFIG)_early

clean:
	rm -rf $(BUILD)

# Clock tree, routing, GDS, ECO and hand-off views
include flow/route.mk

# Metal revision
include flow/revision.mk

# Own checks that sign-off does not make
include scripts/checks.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout: layout to GDS with its ECO, the sign-off command, the project's own
# checks and the hand-off views. Every step runs, and the target fails if any of them failed. After a change
# that moves the main figures, run it with SIGNOFF_OPTIONS=--record and commit runs/signoff.csv.
SIGNOFF_OPTIONS ?=

.PHONY: signoff
signoff:
	$(MAKE) $(BUILD)/$(FINAL_STAGE).gds
	status=0; \
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_OPTIONS) || status=1; \
	for check in check-clocks check-vt scan-sim xsim bank-table hold-table $(if $(REVISION),equiv); do \
		$(MAKE) $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(MAKE) check-floorplan $(if $(REVISION),REVISION=) || { echo "check-floorplan FAILED"; status=1; }; \
	$(MAKE) handoff || status=1; \
	exit $$status
