# Clock tree, routing, fill, GDS, ECO and hand-off views

include tools/route_tools.mk

# The fast corner's libraries, for hold. The banks keep their typical-only view at both corners.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(TREE_SLOW_LIBS))
export FAST_LIB_FILES

# The stages after the tree time the shift mode beside the functional one.
SHIFT_SDC ?= constraints/shift.sdc
export SHIFT_SDC
ROUTE_COMMON := $(FLOW_COMMON) $(SHIFT_SDC)

# Sequential libraries of the stages after the tree
# With scan_en at 1 the condition on the kit's clock gate arc holds, and OpenSTA then passes no edge through a
# gate. Sign-off and the hold table time shift with that condition removed, and these stages read the same copies,
# so that every timer sees one view of the gates. The layout tool's timer passed the edge with the kit's view too.
GATE_LIB_DIR := $(BUILD)/liberty
SEQ_LIBS := $(foreach lib,$(TREE_SLOW_LIBS) $(FAST_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib)))
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))
ROUTE_LIBS = LIB_FILES="$(call gate_libs,$(TREE_LIB_FILES))" FAST_LIB_FILES="$(call gate_libs,$(FAST_LIB_FILES))"

$(BUILD)/stamps/gate_libs: FORCE
	$(call stamp,flow/gate_libs.py scripts/hold_paths.py,$(SEQ_LIBS))

$(GATE_LIB_DIR)/done: $(BUILD)/stamps/gate_libs
	rm -rf $(GATE_LIB_DIR)
	$(PYTHON) flow/gate_libs.py --out $(GATE_LIB_DIR) $(SEQ_LIBS)
	touch $@

CTS_INPUTS := $(ROUTE_COMMON) flow/scan.tcl flow/vt.tcl flow/cts.tcl tools/route_tools.mk

.PHONY: cts grt route final gds eco handoff

$(BUILD)/stamps/cts: $(BUILD)/stamps/place $(BUILD)/stamps/gate_libs FORCE
	$(call stamp,$(CTS_INPUTS) $(BUILD)/stamps/place $(BUILD)/stamps/gate_libs,$(FAST_LIB_FILES) $(CTS_TOOL_OPTIONS))

# Clock tree
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts | $(BUILD)/3_place.odb $(GATE_LIB_DIR)/done
	$(call layout,cts,CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)" $(ROUTE_LIBS))

# Global route
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/stamps/grt: $(BUILD)/stamps/cts FORCE
	$(call stamp,$(ROUTE_COMMON) flow/scan.tcl flow/vt.tcl flow/grt.tcl $(BUILD)/stamps/cts,)

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/grt | $(BUILD)/4_cts.odb $(GATE_LIB_DIR)/done
	$(call layout,grt,$(ROUTE_LIBS))

# Detailed route
# Detailed routing keeps its own thread count, whatever THREADS says, so that a route can be repeated on
# another machine. The setting is private, so the stages before it, built on the way, keep THREADS.
ROUTE_THREADS := 4

route: $(BUILD)/5_2_route.odb

$(BUILD)/stamps/route: $(BUILD)/stamps/grt FORCE
	$(call stamp,$(ROUTE_COMMON) flow/drt.tcl $(BUILD)/stamps/grt,$(ROUTE_THREADS))

$(BUILD)/5_2_route.odb: private override THREADS := $(ROUTE_THREADS)
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route | $(BUILD)/5_1_grt.odb $(GATE_LIB_DIR)/done
	$(call layout,drt,$(ROUTE_LIBS))

# Fillers and the final database
final: $(BUILD)/6_final.odb

$(BUILD)/stamps/fill: $(BUILD)/stamps/route FORCE
	$(call stamp,$(ROUTE_COMMON) flow/fill.tcl $(BUILD)/stamps/route,)

$(BUILD)/stamps/final: $(BUILD)/stamps/fill FORCE
	$(call stamp,$(ROUTE_COMMON) flow/final.tcl $(BUILD)/stamps/fill,)

$(BUILD)/6_1_fill.odb: $(BUILD)/stamps/fill | $(BUILD)/5_2_route.odb $(GATE_LIB_DIR)/done
	$(call layout,fill,$(ROUTE_LIBS))

$(BUILD)/6_final.odb: $(BUILD)/stamps/final | $(BUILD)/6_1_fill.odb $(GATE_LIB_DIR)/done
	$(call layout,final,$(ROUTE_LIBS))

# GDS, from the final DEF or an ECO's, with the kit's cell layouts. The banks have no layout in the kit, so
# they stay empty cells and sign-off takes them as black boxes.
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram_256x64

gds: $(BUILD)/6_final.gds

$(BUILD)/%.gds: $(BUILD)/%.odb flow/gds.py
	/usr/bin/time -v $(PYTHON) flow/gds.py --def $(BUILD)/$*.def --tech $(GDS_TECH) $(addprefix --lef ,$(LEF_FILES)) \
		$(addprefix --gds ,$(GDS_FILES)) --allow-empty '$(GDS_EMPTY)' --top $(DESIGN) --out $@ \
		> $(BUILD)/logs/gds_$*.log 2>&1 || { cat $(BUILD)/logs/gds_$*.log; exit 1; }

# Timing ECO on the final database
# It reads sign-off's extraction where sign-off last read this final DEF. Its own GDS is made by 'make
# $(BUILD)/7_eco.gds'.
ECO_SIGNOFF_DIR ?= build/signoff/$(CONFIG)

eco: $(BUILD)/7_eco.odb

$(BUILD)/stamps/eco: $(BUILD)/stamps/final FORCE
	$(call stamp,$(ROUTE_COMMON) flow/eco.tcl $(BUILD)/stamps/final,$(ECO_SIGNOFF_DIR))

$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco | $(BUILD)/6_final.odb $(GATE_LIB_DIR)/done
	$(call layout,eco,ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) $(ROUTE_LIBS))

# Hand-off views: abstract, netlists, parasitics, constraints and a timing model for each corner. They come from
# the ECO's database, or from the final one with HANDOFF_FROM=final. The parasitics are sign-off's own extraction
# of the same DEF at each corner, so sign-off must have run on that DEF first, and each timing model reads its
# corner's file in a session of its own.
HANDOFF_FROM ?= $(if $(REVISION),metal_eco,eco)
HANDOFF_STAGE := $(if $(filter metal_eco,$(HANDOFF_FROM)),8_metal_eco,$(if $(filter eco,$(HANDOFF_FROM)),7_eco,6_final))
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SIGNOFF_DIR ?= build/signoff/$(CONFIG)
HANDOFF_ENV = HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBRARY=$(CONFIG)
HANDOFF_VIEWS := qrd.lef qrd.v qrd_pg.v qrd_SS.spef qrd_FF.spef qrd_SS.lib qrd_FF.lib qrd_func.sdc qrd_shift.sdc

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

$(BUILD)/stamps/handoff: $(BUILD)/stamps/$(HANDOFF_FROM) FORCE
	$(call stamp,flow/settings.tcl flow/handoff.tcl flow/abstract_lef.py $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/stamps/$(HANDOFF_FROM),$(HANDOFF_STAGE))

# Timing models are written from an SDC without driving cells, since a model counts the clock port's driver into
# every arc.
$(HANDOFF_DIR)/model.sdc: $(BUILD)/stamps/handoff | $(BUILD)/$(HANDOFF_STAGE).odb
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(HANDOFF_DIR)/qrd_%.spef: $(BUILD)/stamps/handoff | $(BUILD)/$(HANDOFF_STAGE).odb
	@mkdir -p $(HANDOFF_DIR)
	@digest=$$(sha256sum $(BUILD)/$(HANDOFF_STAGE).def | cut -d ' ' -f 1); \
	grep -q "$$digest" $(HANDOFF_SIGNOFF_DIR)/report.json || \
		{ echo "handoff: $(HANDOFF_SIGNOFF_DIR)/report.json does not name $(BUILD)/$(HANDOFF_STAGE).def"; exit 1; }
	cp $(HANDOFF_SIGNOFF_DIR)/parasitics/$*.spef $@

# The sessions share one script, so each log is renamed after its view.
define handoff_session
	$(call layout,handoff,$(HANDOFF_ENV) HANDOFF_VIEW=$(1) $(2))
	mv $(BUILD)/logs/handoff.log $(BUILD)/logs/handoff_$(1).log
endef

$(HANDOFF_DIR)/qrd_blocked.lef $(HANDOFF_DIR)/straps.txt $(HANDOFF_DIR)/qrd.v $(HANDOFF_DIR)/qrd_pg.v &: \
		$(BUILD)/stamps/handoff | $(BUILD)/$(HANDOFF_STAGE).odb
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,abstract,HANDOFF_LIBS="$(TREE_LIB_FILES)" HANDOFF_SDC=$(FUNC_SDC))

$(HANDOFF_DIR)/qrd.lef: $(HANDOFF_DIR)/qrd_blocked.lef $(HANDOFF_DIR)/straps.txt flow/abstract_lef.py
	$(PYTHON) flow/abstract_lef.py --blocked $(HANDOFF_DIR)/qrd_blocked.lef --straps $(HANDOFF_DIR)/straps.txt --out $@

$(HANDOFF_DIR)/qrd_func.sdc: $(BUILD)/stamps/handoff | $(BUILD)/$(HANDOFF_STAGE).odb
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,func,HANDOFF_LIBS="$(TREE_LIB_FILES)" HANDOFF_SDC=$(FUNC_SDC))

$(HANDOFF_DIR)/qrd_shift.sdc: $(BUILD)/stamps/handoff | $(BUILD)/$(HANDOFF_STAGE).odb
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,shift,HANDOFF_LIBS="$(TREE_LIB_FILES)" HANDOFF_SDC=$(SHIFT_SDC))

$(HANDOFF_DIR)/qrd_SS.lib: $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/qrd_SS.spef
	$(call handoff_session,SS,HANDOFF_LIBS="$(TREE_LIB_FILES)" HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc)

$(HANDOFF_DIR)/qrd_FF.lib: $(HANDOFF_DIR)/model.sdc $(HANDOFF_DIR)/qrd_FF.spef | $(HANDOFF_DIR)/qrd_SS.lib
	$(call handoff_session,FF,HANDOFF_LIBS="$(FAST_LIB_FILES) $(MACRO_LIBS)" HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc)
