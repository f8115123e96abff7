# The project's own checks beside sign-off

include tools/xsim.mk

CHECKS ?= build/checks$(patsubst $(DESIGN)%,%,$(CONFIG))
LAYOUT_DEF ?= $(BUILD)/$(FINAL_STAGE).def
FINAL_NETLIST ?= $(BUILD)/$(FINAL_STAGE).v
SCAN_CHAIN_REPORT ?= $(BUILD)/scan_chains_cts.txt
SIGNOFF_PARASITICS ?= build/signoff/$(CONFIG)/parasitics
BANK_TABLE ?= $(BUILD)/bank_paths.rst
HOLD_TABLE ?= $(BUILD)/hold_paths.rst
CHECK_SDC ?= $(FUNC_SDC)
XSIM_RTL ?= $(RTL_FILES)
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
BENCH_MODELS := tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv
BAD_CASES := tests/cases/bad

.PHONY: scan-sim xsim check-clocks check-vt bank-table hold-table check-bad

# Shift through every chain of the final netlist
scan-sim:
	$(PYTHON) scripts/scan_sim.py run --netlist $(FINAL_NETLIST) $(if $(SCAN_CHAIN_REPORT),--chains $(SCAN_CHAIN_REPORT)) \
		$(addprefix --lef ,$(LEF_FILES)) --kit-models $(KIT_MODELS) $(addprefix --bench-model ,$(BENCH_MODELS)) \
		--bench scripts/scan_sim_tb.sv --simulate '$(SCAN_SIMULATE)' --work $(CHECKS)/scan_sim

# Four-state run of the RTL through both resets
xsim:
	@rm -rf $(CHECKS)/xsim
	$(PYTHON) scripts/scan_sim.py models --kit-models $(KIT_MODELS) $(addprefix --bench-model ,$(BENCH_MODELS)) \
		--work $(CHECKS)/xsim/models
	{ cat $(CHECKS)/xsim/models/models.f; printf '%s\n' $(XSIM_RTL) $(BENCH_MODELS) scripts/reset_x_tb.sv; } \
		> $(CHECKS)/xsim/files.f
	$(call FOUR_STATE_RUN,$(CHECKS)/xsim/files.f,reset_x_tb,$(CHECKS)/xsim/sim.log) || \
		{ grep -m 5 -A 1 -i 'error' $(CHECKS)/xsim/sim.log; echo "xsim FAIL: see $(CHECKS)/xsim/sim.log"; exit 1; }
	@grep 'reset-x' $(CHECKS)/xsim/sim.log
	@grep -q 'reset-x PASS' $(CHECKS)/xsim/sim.log || { echo "xsim FAIL: no result in $(CHECKS)/xsim/sim.log"; exit 1; }

# Clock insertion delay and skew at the slow and fast corners
check-clocks:
	$(PYTHON) scripts/clock_check.py --def $(LAYOUT_DEF) --sdc $(CHECK_SDC) --libs "$(TREE_LIB_FILES)" --lefs "$(LEF_FILES)" \
		$(if $(SIGNOFF_PARASITICS),--parasitics $(SIGNOFF_PARASITICS)) --work $(CHECKS)/clocks

# Share of each threshold flavour by cells and by leakage, and the SLVT limit
VT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib))

check-vt:
	$(PYTHON) scripts/vt_share.py $(LAYOUT_DEF) --libs "$(VT_LIBS)"

# Worst slack and wire share on each bank's paths
bank-table:
	$(PYTHON) scripts/bank_paths.py --def $(LAYOUT_DEF) --sdc $(CHECK_SDC) --libs "$(TREE_LIB_FILES)" --lefs "$(LEF_FILES)" \
		$(if $(SIGNOFF_PARASITICS),--parasitics $(SIGNOFF_PARASITICS)) --work $(CHECKS)/bank_paths --out $(BANK_TABLE)

# Worst hold ends of both modes, delay cells, chain hops and bank input paths at the fast corner
# The fast corner has no bank view of its own, so the typical one is passed beside the kit's FF libraries.
hold-table:
	$(PYTHON) scripts/hold_paths.py --def $(LAYOUT_DEF) --sdc $(CHECK_SDC) --shift-sdc $(SHIFT_SDC) \
		--libs "$(FAST_LIB_FILES) $(MACRO_LIBS)" --lefs "$(LEF_FILES)" \
		$(if $(SIGNOFF_PARASITICS),--parasitics $(SIGNOFF_PARASITICS)) --work $(CHECKS)/hold_paths --out $(HOLD_TABLE)

# Each check on its bad input: the target $(1) with settings $(2) must fail, and its output must match $(3).
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) CHECKS=$(CHECKS)/bad/$(1) > $(CHECKS)/bad/$(1).log 2>&1; then \
		echo "$(1): passed its bad input"; exit 1; fi
	@if grep -q -e '$(3)' $(CHECKS)/bad/$(1).log; then echo "$(1): failed on its bad input, as it should"; \
		else echo "$(1): failed without '$(3)', see $(CHECKS)/bad/$(1).log"; exit 1; fi
endef

check-bad:
	$(call expect_failure,scan-sim,FINAL_NETLIST=$(BAD_CASES)/scan_enable_low.v SCAN_CHAIN_REPORT=,^scan_in\[5\] .* FAIL)
	$(call expect_failure,xsim,XSIM_RTL=$(BAD_CASES)/reset_x_gated_valid.sv,unknown control output)
	$(call expect_failure,check-clocks,LAYOUT_DEF=$(BAD_CASES)/long_clock.def CHECK_SDC=$(BAD_CASES)/clock.sdc \
		SIGNOFF_PARASITICS=,^SS .* FAIL$$)
	$(call expect_failure,check-vt,LAYOUT_DEF=$(BAD_CASES)/long_clock.def,^SLVT share 46)
	$(call expect_failure,check-vt,LAYOUT_DEF=$(BAD_CASES)/vt_unknown_master.def,no leakage figure .*DFFHQNV2Xx1_ASAP7_75t_L)
	$(call expect_failure,bank-table,LAYOUT_DEF=$(BAD_CASES)/bank_missing.def CHECK_SDC=$(BAD_CASES)/clock.sdc \
		SIGNOFF_PARASITICS= BANK_TABLE=$(CHECKS)/bad/bank_paths.rst,no path found for F1 write data)
	$(call expect_failure,hold-table,LAYOUT_DEF=$(BAD_CASES)/bank_tied.def CHECK_SDC=$(BAD_CASES)/clock.sdc \
		SHIFT_SDC=$(BAD_CASES)/clock.sdc SIGNOFF_PARASITICS= \
		HOLD_TABLE=$(CHECKS)/bad/hold_paths.rst,no hold path into the inputs of bank F1$$)
