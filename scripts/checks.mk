# the project's own checks of targets that sign-off does not measure
include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_DEF ?= $(FLOW_BUILD)/final.def
CHECK_DB ?= $(FLOW_BUILD)/final.odb
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains
FLOORPLAN_DEF ?= $(FLOW_BUILD)/3_spares.def

# simulation models: the kit's cells, the other flavors written from them, and the macros
KIT_MODELS_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_MODELS_DIR)/asap7sc7p5t_*_RVT_*.v)
VT_MODELS_DIR = $(CHECKS_BUILD)/cells
VT_MODELS = $(foreach flavor,LVT SLVT,$(patsubst $(KIT_MODELS_DIR)/%,$(VT_MODELS_DIR)/%,$(subst _RVT_,_$(flavor)_,$(KIT_MODELS))))
CELL_MODELS = $(KIT_MODELS) $(KIT_MODELS_DIR)/empty.v $(VT_MODELS)
MACRO_MODELS = tb/macros/sram_fault.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv \
  tb/macros/fakeram_256x64.sv
# $(call gate_sim,FOLDER,TOP): the simulator on the file list that a bench generator wrote into FOLDER
gate_sim = "$(call SIM_GATE,$(1)/files.f,$(CELL_MODELS),$(2))"

$(VT_MODELS) &: scripts/vt_models.py $(KIT_MODELS)
	$(PYTHON) scripts/vt_models.py --kit $(KIT_MODELS_DIR) --out $(VT_MODELS_DIR)

# a check in the layout tool shows its summary, and passes only with exit status 0 and a PASS line
# $(call layout_check,SCRIPT,SUMMARY,LOG)
layout_check = $(PNR_CHECK_RUN) $(1) > $(3) 2>&1; status=$$?; \
  cat $(2) 2> /dev/null || echo "$(1): FAIL, no summary, see $(3)"; \
  test $$status -eq 0 && grep -q ': PASS' $(2)

.PHONY: checks checks-selftest check-scan-shift check-reset check-utilization check-slvt check-clock-tree check-ir-modes \
  check-macro-outputs check-spares
checks: check-scan-shift check-reset check-utilization check-slvt check-clock-tree check-ir-modes check-macro-outputs \
  check-spares

# scan shift through every chain at once
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --chains $(CHECK_CHAINS) --models $(MACRO_MODELS)
check-scan-shift: $(VT_MODELS)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift \
	  --vcd $(CHECKS_BUILD)/scan_shift/shift.vcd --sim $(call gate_sim,$(CHECKS_BUILD)/scan_shift,scan_shift_tb)

# four-state reset of the synthesized and the final netlist
RESET_CHECK = $(PYTHON) scripts/reset_check.py --models $(MACRO_MODELS)
check-reset: $(VT_MODELS)
	$(RESET_CHECK) --netlist $(SYNTH_NETLIST) --out $(CHECKS_BUILD)/reset_synth \
	  --sim $(call gate_sim,$(CHECKS_BUILD)/reset_synth,reset_check_tb)
	$(RESET_CHECK) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_final \
	  --sim $(call gate_sim,$(CHECKS_BUILD)/reset_final,reset_check_tb)

# utilization at the floorplan and at every later stage built
UTILIZATION = $(PYTHON) scripts/utilization.py --lef $(SC_LEFS) $(MACRO_LEFS) \
  --pending-macro $(PENDING_MACRO) --payload-macro $(PAYLOAD_MACRO) --spare-prefix $(SPARE_PREFIX)_
check-utilization:
	$(UTILIZATION) --floorplan $(FLOORPLAN_DEF) $(sort $(wildcard $(FLOW_BUILD)/[0-9]_*.def)) $(wildcard $(CHECK_DEF))

# SLVT share of the final netlist
SLVT_LEF = $(foreach lef,$(SC_LEFS),$(if $(findstring _SL_,$(notdir $(lef))),$(lef)))
SLVT_SHARE = $(PYTHON) scripts/slvt_share.py --lef $(filter-out $(SLVT_LEF),$(SC_LEFS)) $(MACRO_LEFS) --slvt-lef $(SLVT_LEF)
check-slvt:
	$(SLVT_SHARE) $(CHECK_NETLIST)

# clock insertion and skew at the slow and fast corners, and macro clock-pin slew at the typical
# corner against the 60 ps that sign-off holds register clock pins to
CLOCK_BUILD = $(CHECKS_BUILD)/clock_tree
CLOCK_RUN = CHECK_DB=$(CHECK_DB) CLOCK_SDC=constraints/func.sdc CLOCK_REPORTS=$(CLOCK_BUILD) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
check-clock-tree:
	@mkdir -p $(CLOCK_BUILD)
	@$(CLOCK_RUN) CLOCK_CORNER=ss CLOCK_LIB_FILES="$(LIB_FILES)" \
	  $(call layout_check,scripts/clock_tree.tcl,$(CLOCK_BUILD)/ss.txt,$(CLOCK_BUILD)/ss.log)
	@$(CLOCK_RUN) CLOCK_CORNER=ff CLOCK_LIB_FILES="$(subst _SS_,_FF_,$(LIB_FILES))" \
	  $(call layout_check,scripts/clock_tree.tcl,$(CLOCK_BUILD)/ff.txt,$(CLOCK_BUILD)/ff.log)
	@$(CLOCK_RUN) CLOCK_CORNER=tt CLOCK_LIB_FILES="$(TYPICAL_LIB_FILES)" CLOCK_PIN_SLEW_LIMIT=60 \
	  $(call layout_check,scripts/clock_tree.tcl,$(CLOCK_BUILD)/tt.txt,$(CLOCK_BUILD)/tt.log)

# nothing but wire between each macro's read data and its capture flops
MACRO_OUTPUTS_BUILD = $(CHECKS_BUILD)/macro_outputs
check-macro-outputs:
	@mkdir -p $(MACRO_OUTPUTS_BUILD)
	@CHECK_DB=$(CHECK_DB) MACRO_OUTPUTS_REPORT=$(MACRO_OUTPUTS_BUILD)/summary.txt \
	  $(call layout_check,scripts/macro_outputs.tcl,$(MACRO_OUTPUTS_BUILD)/summary.txt,$(MACRO_OUTPUTS_BUILD)/check.log)

# spare cells against their plan, with their ties, scan chains, clocks and reach
SPARES_BUILD = $(CHECKS_BUILD)/spares
check-spares:
	@mkdir -p $(SPARES_BUILD)
	@CHECK_DB=$(CHECK_DB) SPARES_REPORT=$(SPARES_BUILD)/summary.txt \
	  $(call layout_check,scripts/spare_check.tcl,$(SPARES_BUILD)/summary.txt,$(SPARES_BUILD)/check.log)

# hold buffers of the final database by the kind of endpoint that they serve; a report, not a check
HOLD_BUILD = $(CHECKS_BUILD)/hold_census
.PHONY: hold-census
hold-census:
	@mkdir -p $(HOLD_BUILD)
	@CHECK_DB=$(CHECK_DB) HOLD_PREFIX=hold HOLD_REPORT=$(HOLD_BUILD)/census.txt \
	  $(call layout_check,scripts/hold_census.tcl,$(HOLD_BUILD)/census.txt,$(HOLD_BUILD)/census.log)

# route guide demand against free tracks in the pin channels at global route; a report, not a check
CHANNEL_DB ?= $(FLOW_BUILD)/7_1_global_route.odb
CHANNEL_REPORT = $(CHECKS_BUILD)/channel_congestion.txt
.PHONY: channel-congestion
channel-congestion:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(CHANNEL_DB) CHANNEL_REPORT=$(CHANNEL_REPORT) \
	  $(PNR_CHECK_RUN) scripts/channel_congestion.tcl > $(CHECKS_BUILD)/channel_congestion.log 2>&1; status=$$?; \
	  cat $(CHANNEL_REPORT) 2> /dev/null || echo "channel congestion: no report, see $(CHECKS_BUILD)/channel_congestion.log"; \
	  test $$status -eq 0 && grep -q '^channel congestion: guide demand' $(CHANNEL_REPORT)

# static drop in BIST and shift, with the activity of gate-level runs of each mode, in either grade
# (IR_GRADE=900mhz for the slower one)
IR_GRADE ?= 1ghz
IR_GRADE_SUFFIX_1ghz = _1g
IR_GRADE_SUFFIX_900mhz =
IR_GRADE_SUFFIX = $(IR_GRADE_SUFFIX_$(IR_GRADE))
IR_GRADE_FOLDER = $(if $(filter 1ghz,$(IR_GRADE)),,_$(IR_GRADE))
IR_BUILD = $(CHECKS_BUILD)/ir_modes$(IR_GRADE_FOLDER)
MBIST_BUILD = $(CHECKS_BUILD)/mbist$(IR_GRADE_FOLDER)
MBIST_ACTIVITY = $(PYTHON) scripts/mbist_activity.py --models $(MACRO_MODELS) \
  --groups $(PENDING_MACRO) $(PAYLOAD_MACRO) $(LOG_MACRO) --periods constraints/periods.sdc --grade $(IR_GRADE)
# macros take sign-off's power model: their Liberty power plus its macro_mw
# The 1 GHz grade draws the most, with its faster clock and 3.34 mW a macro, so its drop is the one
# held to the limit.
IR_POWER_FILES = signoff/$(LEVEL)$(IR_GRADE_SUFFIX).toml signoff/$(LEVEL)$(IR_GRADE_SUFFIX).limits.toml
IR_RUN = IR_REPORTS=$(IR_BUILD) IR_POWER_FILES="$(IR_POWER_FILES)"
IR_MBIST = IR_MODE=mbist IR_SDC=constraints/mbist$(IR_GRADE_SUFFIX).sdc IR_SCOPE=mbist_activity_tb/dut
IR_SHIFT = IR_MODE=shift IR_SDC=constraints/shift$(IR_GRADE_SUFFIX).sdc IR_SCOPE=scan_shift_tb/dut
check-ir-modes: check-scan-shift $(VT_MODELS)
	$(MBIST_ACTIVITY) --netlist $(CHECK_NETLIST) --out $(MBIST_BUILD) \
	  --sim $(call gate_sim,$(MBIST_BUILD),mbist_activity_tb)
	@mkdir -p $(IR_BUILD)
	@$(IR_RUN) $(IR_MBIST) CHECK_DB=$(CHECK_DB) IR_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	  IR_VCD=$(MBIST_BUILD)/mbist.vcd IR_WINDOWS=$(MBIST_BUILD)/windows.txt \
	  $(call layout_check,scripts/ir_modes.tcl,$(IR_BUILD)/mbist.txt,$(IR_BUILD)/mbist.log)
	@$(IR_RUN) $(IR_SHIFT) CHECK_DB=$(CHECK_DB) IR_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	  IR_VCD=$(CHECKS_BUILD)/scan_shift/shift.vcd IR_WINDOWS=$(CHECKS_BUILD)/scan_shift/windows.txt \
	  $(call layout_check,scripts/ir_modes.tcl,$(IR_BUILD)/shift.txt,$(IR_BUILD)/shift.log)

# the own drop check against sign-off's func drop, each instance at sign-off's own power, from a
# whole sign-off run of the grade; it must read no lower than sign-off on either rail
IR_CALIBRATION_RUN ?= build/signoff/$(LEVEL)$(IR_GRADE_SUFFIX)_release
IR_CALIBRATION = IR_REPORTS=$(IR_BUILD) IR_POWER_FILES="$(IR_POWER_FILES)" CHECK_DB=$(FLOW_BUILD)/final.odb \
  IR_INSTANCE_POWER=$(IR_CALIBRATION_RUN)/power/instances.tsv IR_SOURCES=$(FLOW_BUILD)/power_sources.toml
.PHONY: check-ir-calibration check-ir-calibration-selftest
check-ir-calibration:
	@mkdir -p $(IR_BUILD)
	@$(IR_CALIBRATION) IR_SIGNOFF_REPORT=$(IR_CALIBRATION_RUN)/report.json \
	  $(call layout_check,scripts/ir_calibration.tcl,$(IR_BUILD)/calibration.txt,$(IR_BUILD)/calibration.log)

# a sign-off report with a higher drop than the own check finds must fail it
# The case takes the power of the layout's own sign-off run, so that only its drop is wrong.
check-ir-calibration-selftest:
	@mkdir -p $(SELFTEST)
	@$(PYTHON) -c 'import json, sys; case = json.load(open(sys.argv[1])); \
	  case["figures"]["power_mw"] = json.load(open(sys.argv[2]))["figures"]["power_mw"]; \
	  json.dump(case, open(sys.argv[3], "w"))' tests/cases/ir_calibration/report.json \
	  $(IR_CALIBRATION_RUN)/report.json $(SELFTEST)/ir_calibration_report.json
	@$(call expect_failure,ir_calibration,$(IR_CALIBRATION) IR_REPORTS=$(SELFTEST)/ir_calibration \
	  IR_SIGNOFF_REPORT=$(SELFTEST)/ir_calibration_report.json $(PNR_CHECK_RUN) scripts/ir_calibration.tcl)

# every point of the follow-pin rails within one strap pitch of a via stack from M5, with the rail
# piece under the worst drop point of each supply in the drop check against sign-off and in the
# sign-off run that it reads
RAIL_STACK_PITCH = $(PDN_STRAP_PITCH)
RAIL_STACKS_REPORT = $(CHECKS_BUILD)/rail_stacks.txt
RAIL_NODES_READ = $(PYTHON) -c 'import csv, re, sys; \
  own = open(sys.argv[1]).read(); \
  found = {net: re.search(r"^%s: own [0-9.]+%% at ([^,\s]+)," % net, own, re.M) for net in ("VDD", "VSS")}; \
  missing = [net for net in found if not found[net]]; \
  missing and sys.exit("no own worst point of %s in %s" % (" and ".join(missing), sys.argv[1])); \
  worst = {net: (min if net == "VDD" else max)(csv.DictReader(open("%s/ir/%s.voltage.csv" % (sys.argv[2], net))), \
    key=lambda row: float(row["Voltage"])) for net in ("VDD", "VSS")}; \
  print(" ".join("own_%s %s %s signoff_%s %s %s" % (net, found[net].group(1), net, net, worst[net]["Instance"], net) \
    for net in ("VDD", "VSS")))' $(IR_BUILD)/calibration.txt $(IR_CALIBRATION_RUN)
.PHONY: check-rail-stacks check-rail-stacks-selftest
check-rail-stacks:
	@mkdir -p $(CHECKS_BUILD)
	@nodes="$$($(RAIL_NODES_READ))" || { echo "rail stacks: FAIL, no worst drop points"; exit 1; }; \
	CHECK_DB=$(CHECK_DB) RAIL_REPORT=$(RAIL_STACKS_REPORT) RAIL_STACK_PITCH=$(RAIL_STACK_PITCH) RAIL_NODES="$$nodes" \
	  $(call layout_check,scripts/rail_stacks.tcl,$(RAIL_STACKS_REPORT),$(CHECKS_BUILD)/rail_stacks.log)

# the stacks of two neighbouring straps cut in the open core of the placed layout must fail it
check-rail-stacks-selftest:
	@mkdir -p $(SELFTEST)/rail_stacks
	@$(call expect_failure,rail_stacks,CHECK_DB=$(SELFTEST_DB) RAIL_DB_EDIT=tests/cases/rail_stacks/cut_stacks.tcl \
	  RAIL_REPORT=$(SELFTEST)/rail_stacks/report.txt RAIL_STACK_PITCH=$(RAIL_STACK_PITCH) RAIL_NODES= \
	  $(PNR_CHECK_RUN) scripts/rail_stacks.tcl)

# every check must fail on its bad input in tests/cases, with the reason that the case's expected.txt
# gives. The netlist cases edit a copy of the placed netlist.
SELFTEST = $(CHECKS_BUILD)/selftest
SELFTEST_NETLIST = $(FLOW_BUILD)/5_detail_place.v
SELFTEST_DB = $(FLOW_BUILD)/5_detail_place.odb
# the spare case has one flop and one gate a cluster, a register flop in r0c1 and a single chain,
# and u_reg_flop stands for the register block
SPARES_CASE_PLAN = SPARE_CELLS="SDFHx1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_R 1" SPARE_REG_CELLS="SDFHx1_ASAP7_75t_L 1" \
  SPARE_REG_CLUSTERS=r0c1 SPARE_CSR_CELLS= SPARE_CSR_CLUSTERS= SPARE_BLOCK_ROWS=1 SCAN_CHAINS=1 \
  SPARE_CLUSTER_MIN="SDFHx1_ASAP7_75t_L 1" SPARE_CSR_INSTANCES=u_reg_flop SPARE_CSR_FLOPS=1 SPARE_CSR_GATES=1
# its design without faults, with an AOI22 and an OAI22 in every cluster but r2c1
SPARES_SELECTS_CASE = CHECK_DB=tests/cases/spares/selects.def $(SPARES_CASE_PLAN) \
  SPARE_CSR_CELLS="AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1" SPARE_CSR_CLUSTERS="r0c0 r0c1 r1c0 r1c1 r2c0"
# $(call expect_failure,CASE,COMMAND)
expect_failure = { $(2); } > $(SELFTEST)/$(1).txt 2>&1; status=$$?; \
  if test $$status -eq 0; then echo "$(1) selftest: FAIL, it passed its bad input, see $(SELFTEST)/$(1).txt"; exit 1; fi; \
  grep -qF -f tests/cases/$(1)/expected.txt $(SELFTEST)/$(1).txt || \
    { echo "$(1) selftest: FAIL, it failed without the expected reason, see $(SELFTEST)/$(1).txt"; exit 1; }; \
  echo "$(1) selftest: PASS, its bad input is rejected as expected ($$(grep -m 1 ': FAIL' $(SELFTEST)/$(1).txt | \
    sed 's/: FAIL, /: /'))"

checks-selftest: $(VT_MODELS)
	@test -f $(SELFTEST_NETLIST) -a -f $(SELFTEST_DB) || { echo "checks-selftest: FAIL, no placed design"; exit 1; }
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,scan_shift,$(SCAN_SHIFT) --netlist $(SELFTEST_NETLIST) --out $(SELFTEST)/scan_shift \
	  --cut tests/cases/scan_shift/cut_scan_input.json --sim $(call gate_sim,$(SELFTEST)/scan_shift,scan_shift_tb))
	@$(call expect_failure,reset_check,$(RESET_CHECK) --netlist $(SELFTEST_NETLIST) --out $(SELFTEST)/reset \
	  --tie tests/cases/reset_check/core_reset_lost.json --sim $(call gate_sim,$(SELFTEST)/reset,reset_check_tb))
	@$(call expect_failure,utilization,$(UTILIZATION) --floorplan tests/cases/utilization/overfull.def)
	@$(call expect_failure,slvt_share,$(SLVT_SHARE) tests/cases/slvt_share/over_limit.v)
	@mkdir -p $(SELFTEST)/clock_tree
	@$(call expect_failure,clock_tree,CHECK_DB=tests/cases/clock_tree/no_tree.def \
	  CLOCK_SDC=tests/cases/clock_tree/clocks.sdc CLOCK_REPORTS=$(SELFTEST)/clock_tree CLOCK_CORNER=ss \
	  CLOCK_LIB_FILES="$(LIB_FILES)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(call layout_check,scripts/clock_tree.tcl,$(SELFTEST)/clock_tree/ss.txt,$(SELFTEST)/clock_tree/ss.log))
	@mkdir -p $(SELFTEST)/macro_outputs
	@$(call expect_failure,macro_outputs,CHECK_DB=tests/cases/macro_outputs/gate_after_read.def \
	  MACRO_OUTPUTS_REPORT=$(SELFTEST)/macro_outputs/summary.txt \
	  $(call layout_check,scripts/macro_outputs.tcl,$(SELFTEST)/macro_outputs/summary.txt,$(SELFTEST)/macro_outputs/check.log))
	@mkdir -p $(SELFTEST)/spares
	@$(call expect_failure,spares,CHECK_DB=tests/cases/spares/faults.def SPARES_REPORT=$(SELFTEST)/spares/summary.txt \
	  $(SPARES_CASE_PLAN) $(call layout_check,scripts/spare_check.tcl,$(SELFTEST)/spares/summary.txt,$(SELFTEST)/spares/check.log))
	@mkdir -p $(SELFTEST)/spares/cluster_short $(SELFTEST)/spares/csr_short
	@$(call expect_failure,spares/cluster_short,SPARES_REPORT=$(SELFTEST)/spares/cluster_short/summary.txt \
	  $(SPARES_SELECTS_CASE) SPARE_CLUSTER_MIN="AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1" \
	  $(call layout_check,scripts/spare_check.tcl,$(SELFTEST)/spares/cluster_short/summary.txt,$(SELFTEST)/spares/cluster_short/check.log))
	@$(call expect_failure,spares/csr_short,SPARES_REPORT=$(SELFTEST)/spares/csr_short/summary.txt \
	  $(SPARES_SELECTS_CASE) SPARE_CSR_FLOPS=5 SPARE_CSR_GATES=13 \
	  $(call layout_check,scripts/spare_check.tcl,$(SELFTEST)/spares/csr_short/summary.txt,$(SELFTEST)/spares/csr_short/check.log))
	@$(MAKE) --no-print-directory eco-checks-selftest
	@mkdir -p $(SELFTEST)/clock_tree_slew
	@$(call expect_failure,clock_tree_slew,CHECK_DB=tests/cases/clock_tree_slew/slow_macro_clock.def \
	  CLOCK_SDC=tests/cases/clock_tree/clocks.sdc CLOCK_REPORTS=$(SELFTEST)/clock_tree_slew CLOCK_CORNER=tt \
	  CLOCK_LIB_FILES="$(TYPICAL_LIB_FILES)" CLOCK_PIN_SLEW_LIMIT=60 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(call layout_check,scripts/clock_tree.tcl,$(SELFTEST)/clock_tree_slew/tt.txt,$(SELFTEST)/clock_tree_slew/tt.log))
	@$(MBIST_ACTIVITY) --netlist $(SELFTEST_NETLIST) --out $(SELFTEST)/mbist \
	  --sim $(call gate_sim,$(SELFTEST)/mbist,mbist_activity_tb) > $(SELFTEST)/mbist.txt
	@mkdir -p $(SELFTEST)/ir_modes $(SELFTEST)/ir_modes_macro_power
	@$(call expect_failure,ir_modes,IR_REPORTS=$(SELFTEST)/ir_modes IR_POWER_FILES="$(IR_POWER_FILES)" $(IR_MBIST) \
	  CHECK_DB=$(SELFTEST_DB) IR_SOURCES=tests/cases/ir_modes/corner_bumps.toml \
	  IR_VCD=$(SELFTEST)/mbist/mbist.vcd IR_WINDOWS=$(SELFTEST)/mbist/windows.txt \
	  $(call layout_check,scripts/ir_modes.tcl,$(SELFTEST)/ir_modes/mbist.txt,$(SELFTEST)/ir_modes/mbist.log))
	@$(call expect_failure,ir_modes/macro_power,IR_REPORTS=$(SELFTEST)/ir_modes_macro_power \
	  IR_POWER_FILES=tests/cases/ir_modes/macro_power/limits.toml $(IR_MBIST) \
	  CHECK_DB=$(SELFTEST_DB) IR_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	  IR_VCD=$(SELFTEST)/mbist/mbist.vcd IR_WINDOWS=$(SELFTEST)/mbist/windows.txt \
	  $(call layout_check,scripts/ir_modes.tcl,$(SELFTEST)/ir_modes_macro_power/mbist.txt,$(SELFTEST)/ir_modes_macro_power/mbist.log))

checks-selftest: pins-outline-selftest check-rail-stacks-selftest

