# Tool commands for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_TOOL_INPUTS := tools/synth.tcl tools/tools.mk

.PHONY: check-tools synth-modules equiv

# Presence of every tool named here and in xsim.mk
# The variables are tested by name, so that one set to nothing fails as well.
TOOL_VARIABLES := GATESYN LAYPNR EQCHECK SIMULATOR

check-tools:
	@status=0; \
	$(foreach variable,$(TOOL_VARIABLES),command -v '$($(variable))' > /dev/null \
		|| { echo "missing tool: $(variable)=$($(variable))"; status=1; };) \
	exit $$status

# Log messages that stop a stage, for SDC lines that synthesis could not run and constraints that name nothing
SYNTH_STOP_MESSAGES := SDC-002
LAYOUT_STOP_MESSAGES := STA-0349 STA-0363 STA-0366 STA-0471 STA-0473

define check_log
	@if grep -n -E '$(subst $() ,|,$(2))' $(1); then echo "stopped: $(1) has the messages above"; exit 1; fi
endef

# Synthesis at the slow corner
define SYNTHESIZE
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	SYNTH_OUT=$(BUILD)/synth SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
		/usr/bin/time -v $(GATESYN) --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl \
		> $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	$(call check_log,$(BUILD)/logs/synth.log,$(SYNTH_STOP_MESSAGES))
endef

# Synthesis of a metal revision's logic: module $(1) of file $(2) with constraints $(3), onto the cells $(4) alone
define SYNTHESIZE_LOGIC
	@mkdir -p $(dir $@) $(BUILD)/logs
	SYNTH_OUT=$(dir $@) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(call slow_libs,LVT)" \
	SYNTH_DONT_USE= SYNTH_ONLY_CELLS="$(4)" SYNTH_THREADS=$(THREADS) \
		$(GATESYN) tools/synth.tcl > $(BUILD)/logs/synth_logic.log 2>&1 || { tail -20 $(BUILD)/logs/synth_logic.log; exit 1; }
	$(call check_log,$(BUILD)/logs/synth_logic.log,$(SYNTH_STOP_MESSAGES))
endef

# Cell count by module, from a build that keeps every module apart
synth-modules: $(BUILD)/synth/qrd.v
	@mkdir -p $(BUILD)/synth_modules
	SYNTH_OUT=$(BUILD)/synth_modules SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=4 SYNTH_KEEP_HIERARCHY=1 \
		$(GATESYN) tools/synth.tcl > $(BUILD)/logs/synth_modules.log 2>&1

# Layout stage $(1), with extra environment $(2)
define layout
	@mkdir -p $(BUILD)/logs
	RESULTS=$(BUILD) SDC_FILE=$(FUNC_SDC) $(2) \
		/usr/bin/time -v $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/$(1).tcl \
		> $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	$(call check_log,$(BUILD)/logs/$(1).log,$(LAYOUT_STOP_MESSAGES))
endef

# Equivalence of the placed netlist, or a metal revision's, with the RTL
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real build
# folder with its inputs one level down. Scan is held off and the scan outputs leave both sides.
EQ_DIR = $(realpath $(BUILD))/eqcheck
# A revision's netlist holds the RVT cells that the threshold step gave the base, and its spare flops take the
# names of the registers they hold.
EQ_REGISTER_NAMES = $(if $(REVISION),$(BUILD)/reports/register_names.txt)
EQ_LIB_FILES = $(if $(REVISION),$(TREE_LIB_FILES),$(LIB_FILES))
EQ_BUDGET_S ?= 3600

equiv: $(BUILD)/$(EQ_STAGE).odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIB_FILES)) --blackbox fakeram_256x64 \
		--remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) \
		> $(BUILD)/logs/eqcheck_ref.log 2>&1
	$(PYTHON) tools/eq_netlist.py $(BUILD)/$(EQ_STAGE).v $(EQ_DIR)/in/net.v $(EQ_REGISTER_NAMES)
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $() ,$(comma) ,$(EQ_LIB_FILES))|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1

comma := ,
