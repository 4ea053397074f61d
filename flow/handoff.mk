# hand-off views of the routed block, each checked against the final database
# the tool commands come from tools/tools.mk, tools/checks.mk and tools/handoff.mk
include tools/handoff.mk

ifndef CELL_MODELS
$(error CELL_MODELS is not set: include scripts/checks.mk ahead of flow/handoff.mk)
endif

HANDOFF ?= build/handoff
# the layout whose views are written: final.odb, .def, .v and .gds, and the scan_chains folder
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_CSR ?= rtl/csr.sv
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_DB = $(HANDOFF_FLOW)/final.odb
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func mbist shift

# speed grades of the one layout
# The 900 MHz views keep the plain names. The views of another grade carry its tag ahead of
# the mode (sdc/dunker_rm_1g_func.sdc), and its entry files behind it (constraints/func_1g.sdc).
HANDOFF_GRADES = 900mhz 1ghz
HANDOFF_GRADE_TAG_1ghz = 1g
HANDOFF_RUNS = $(foreach grade,$(HANDOFF_GRADES),\
  $(foreach mode,$(HANDOFF_MODES),$(addsuffix _,$(HANDOFF_GRADE_TAG_$(grade)))$(mode)))

# grade, mode, corner and entry file of a run (1g_func) or of a run at a corner (1g_func_ss)
handoff_words = $(subst _, ,$(1))
handoff_grade = $(if $(filter $(HANDOFF_GRADE_TAG_1ghz),$(call handoff_words,$(1))),1ghz,900mhz)
handoff_mode = $(filter $(HANDOFF_MODES),$(call handoff_words,$(1)))
handoff_corner = $(filter $(HANDOFF_CORNERS),$(call handoff_words,$(1)))
handoff_mode_sdc = constraints/$(call handoff_mode,$(1))$(addprefix _,$(HANDOFF_GRADE_TAG_$(call handoff_grade,$(1)))).sdc

# cell libraries of each corner; the macros have one view, which serves all three
HANDOFF_LIB_FILES_ss = $(LIB_FILES)
HANDOFF_LIB_FILES_tt = $(TYPICAL_LIB_FILES)
HANDOFF_LIB_FILES_ff = $(FAST_LIB_FILES)
# libraries and parasitics of every corner, for a session that loads them all
HANDOFF_ALL_CORNERS = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),\
  HANDOFF_LIB_FILES_$(corner)="$(HANDOFF_LIB_FILES_$(corner))" HANDOFF_SPEF_$(corner)=$(HANDOFF)/spef/$(HANDOFF_NAME)_$(corner).spef)

# the hand-off scripts read the layout from FLOW_BUILD
HANDOFF_RUN = FLOW_BUILD=$(HANDOFF_FLOW) $(PNR_HANDOFF_RUN)

# the entry files of every grade and the constraint files that they source, at any depth
HANDOFF_MODE_SDC = $(foreach run,$(HANDOFF_RUNS),$(call handoff_mode_sdc,$(run)))
handoff_sourced = $(shell sed -n 's|^source \(constraints/[^ ]*\)$$|\1|p' $(1))
handoff_sdc_closure = $(if $(1),$(sort $(1) $(call handoff_sdc_closure,$(filter-out $(1),$(call handoff_sourced,$(1))))))
HANDOFF_SDC_SOURCES := $(call handoff_sdc_closure,$(sort $(HANDOFF_MODE_SDC)))

HANDOFF_GDS = $(HANDOFF)/$(HANDOFF_NAME).gds
HANDOFF_NETLIST = $(HANDOFF)/$(HANDOFF_NAME).v
HANDOFF_LEF = $(HANDOFF)/$(HANDOFF_NAME).lef
HANDOFF_LIBERTY = $(foreach run,$(HANDOFF_RUNS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/lib/$(HANDOFF_NAME)_$(run)_$(corner).lib))
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_SDC = $(foreach run,$(HANDOFF_RUNS),$(HANDOFF)/sdc/$(HANDOFF_NAME)_$(run).sdc)
HANDOFF_SCAN = $(HANDOFF)/$(HANDOFF_NAME)_scan.json
HANDOFF_SCAN_DEF = $(HANDOFF)/$(HANDOFF_NAME)_scan.def
HANDOFF_BIST = $(HANDOFF)/$(HANDOFF_NAME)_bist.json
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_SCAN) $(HANDOFF_SCAN_DEF) $(HANDOFF_BIST)

HANDOFF_REPORTS = $(HANDOFF_CHECKS)/gds.txt $(HANDOFF_CHECKS)/lef.txt \
  $(foreach run,$(HANDOFF_RUNS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty_$(run)_$(corner).txt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/spef_$(corner).txt) \
  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/sdc_$(run).txt) \
  $(HANDOFF_CHECKS)/scan.txt $(HANDOFF_CHECKS)/scan_def.txt $(HANDOFF_CHECKS)/bist.txt

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cat $(HANDOFF_REPORTS)

$(HANDOFF_LOGS) $(HANDOFF_CHECKS):
	mkdir -p $@

# copies of the layout and the netlist
$(HANDOFF_GDS): $(HANDOFF_FLOW)/final.gds | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_FLOW)/final.v | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_DB) $(FLOW_DIR)/handoff_lef.tcl | $(HANDOFF_LOGS)
	HANDOFF_LEF=$@ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 || { rm -f $@; exit 1; }

# Pins and outline of the abstract, which sign-off holds equal to release 1.2's. The flow's
# final target writes them too, because sign-off runs before the hand-off.
PINS_OUTLINE = $(HANDOFF_FLOW)/pins_outline.txt
PINS_OUTLINE_CASE = tests/cases/pins_outline
PINS_OUTLINE_SELFTEST = $(SELFTEST)/pins_outline

.PHONY: pins-outline pins-outline-selftest
pins-outline: $(PINS_OUTLINE)
final: $(PINS_OUTLINE)

$(PINS_OUTLINE): $(HANDOFF_LEF) $(HANDOFF_FLOW)/final.def scripts/pins_outline.py
	$(PYTHON) scripts/pins_outline.py --def $(HANDOFF_FLOW)/final.def --out $@.part $< && mv $@.part $@

# a pin moved in a copy of a few pins must change the view on that pin alone, and a cut LEF
# must give no view
pins-outline-selftest: scripts/pins_outline.py
	@rm -rf $(PINS_OUTLINE_SELFTEST)
	@mkdir -p $(PINS_OUTLINE_SELFTEST)
	@$(PYTHON) scripts/pins_outline.py --out $(PINS_OUTLINE_SELFTEST)/pins.txt $(PINS_OUTLINE_CASE)/pins.lef
	@$(PYTHON) scripts/pins_outline.py --out $(PINS_OUTLINE_SELFTEST)/pin_moved.txt $(PINS_OUTLINE_CASE)/pin_moved.lef
	@diff -U0 $(PINS_OUTLINE_SELFTEST)/pins.txt $(PINS_OUTLINE_SELFTEST)/pin_moved.txt \
	  | grep '^[-+][^-+]' > $(PINS_OUTLINE_SELFTEST)/moved.txt; \
	if ! cmp -s $(PINS_OUTLINE_CASE)/expected.txt $(PINS_OUTLINE_SELFTEST)/moved.txt; then \
	  echo "pins outline: the moved pin did not change exactly its shape, see $(PINS_OUTLINE_SELFTEST)/moved.txt"; exit 1; \
	fi
	@echo "pins outline tells the moved pin: $$(paste -s -d ' ' $(PINS_OUTLINE_SELFTEST)/moved.txt)"
	@sed '/^        RECT  0 63.616 /q' $(PINS_OUTLINE_CASE)/pins.lef > $(PINS_OUTLINE_SELFTEST)/cut.lef
	@if $(PYTHON) scripts/pins_outline.py $(PINS_OUTLINE_SELFTEST)/cut.lef > $(PINS_OUTLINE_SELFTEST)/cut.txt 2>&1; then \
	  echo "pins outline: read the cut LEF $(PINS_OUTLINE_SELFTEST)/cut.lef"; exit 1; \
	fi; \
	grep -qF 'ends inside pin rsp_data[5]' $(PINS_OUTLINE_SELFTEST)/cut.txt \
	  || { echo "pins outline: failed on the cut LEF without naming its last pin"; cat $(PINS_OUTLINE_SELFTEST)/cut.txt; exit 1; }
	@echo "pins outline selftest: PASS, the cut LEF is rejected as expected ($$(sed 's/: FAIL, /: /' $(PINS_OUTLINE_SELFTEST)/cut.txt))"

# parasitics with sign-off's extraction rules and via resistances, from the DEF
$(HANDOFF)/spef/$(HANDOFF_NAME)_%.spef: $(HANDOFF_FLOW)/final.def $(FLOW_DIR)/handoff_spef.tcl | $(HANDOFF_LOGS)
	@mkdir -p $(@D)
	HANDOFF_DEF=$< HANDOFF_SPEF=$@ $(OPENROAD_HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$*.log 2>&1 \
	  || { rm -f $@; exit 1; }

# a model for each grade, mode and corner, in a session of its own with one corner loaded: RUN_CORNER
handoff_mode_settings = HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$(1)) \
  HANDOFF_GRADE=$(call handoff_grade,$(1)) HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_LIBRARY=$(HANDOFF_NAME)_$(1) \
  HANDOFF_LIB_FILES="$(HANDOFF_LIB_FILES_$(call handoff_corner,$(1)))" \
  HANDOFF_SPEF=$(HANDOFF)/spef/$(HANDOFF_NAME)_$(call handoff_corner,$(1)).spef

$(HANDOFF)/lib/$(HANDOFF_NAME)_%.lib: $(HANDOFF_SPEF) $(HANDOFF_DB) $(FLOW_DIR)/handoff_liberty.tcl $(HANDOFF_SDC_SOURCES) \
  | $(HANDOFF_LOGS)
	@mkdir -p $(@D)
	$(call handoff_mode_settings,$*) HANDOFF_LIBERTY=$@ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_liberty.tcl \
	  > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || { rm -f $@; exit 1; }

# each mode of each grade as the timer writes it, with the port budgets referred to their
# registers, and the clock periods and worst slacks that it must reproduce
$(HANDOFF)/sdc/$(HANDOFF_NAME)_%.sdc $(HANDOFF_CHECKS)/sdc_%.slacks: $(HANDOFF_SPEF) $(HANDOFF_DB) $(FLOW_DIR)/handoff_sdc.tcl \
  $(HANDOFF_SDC_SOURCES) | $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF)/sdc
	$(HANDOFF_ALL_CORNERS) HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$*) HANDOFF_SDC=$(HANDOFF)/sdc/$(HANDOFF_NAME)_$*.sdc \
	  HANDOFF_SLACKS=$(HANDOFF_CHECKS)/sdc_$*.slacks $(HANDOFF_RUN) $(FLOW_DIR)/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { rm -f $(HANDOFF)/sdc/$(HANDOFF_NAME)_$*.sdc $(HANDOFF_CHECKS)/sdc_$*.slacks; exit 1; }

handoff-selftest: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/sdc_$(run).slacks)

# The scan description gives the shift periods and held ports once, from the written shift
# constraints of every grade, which must agree.
HANDOFF_SHIFT_SDC = $(filter %_shift.sdc,$(HANDOFF_SDC))

$(HANDOFF_SCAN) $(HANDOFF_SCAN_DEF) &: $(HANDOFF_DB) $(wildcard $(HANDOFF_FLOW)/scan_chains/chain_*.json) \
  $(FLOW_DIR)/handoff_scan.tcl $(HANDOFF_SHIFT_SDC) | $(HANDOFF_LOGS)
	HANDOFF_SCAN=$(HANDOFF_SCAN) HANDOFF_SCAN_DEF=$(HANDOFF_SCAN_DEF) HANDOFF_SHIFT_SDC="$(HANDOFF_SHIFT_SDC)" \
	  $(HANDOFF_RUN) $(FLOW_DIR)/handoff_scan.tcl > $(HANDOFF_LOGS)/scan.log 2>&1 \
	  || { rm -f $(HANDOFF_SCAN) $(HANDOFF_SCAN_DEF); exit 1; }

# the testbench's BIST tests on the final netlist: a passing run gives the cycle count, and a
# stuck-at bit in one macro of each group shows how a failure is reported
HANDOFF_BIST_RUN = $(HANDOFF)/bist
HANDOFF_BIST_FAULTS = pending payload log
HANDOFF_BIST_FAULT_pending = u_pending_queue.u_lane7,100,63,0
HANDOFF_BIST_FAULT_payload = u_payload_store.u_lane3,17,5,1
HANDOFF_BIST_FAULT_log = u_event_log,200,40,0
HANDOFF_BIST_LOGS = $(HANDOFF_BIST_RUN)/mbist.log $(foreach fault,$(HANDOFF_BIST_FAULTS),$(HANDOFF_BIST_RUN)/fault_$(fault).log)

$(HANDOFF_BIST_RUN)/files.f: $(HANDOFF_FLOW)/final.v tb/dunker_rm_tb.sv $(MACRO_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(HANDOFF_FLOW)/final.v tb/dunker_rm_tb.sv > $@

$(HANDOFF_BIST_RUN)/mbist.log: $(HANDOFF_BIST_RUN)/files.f $(VT_MODELS)
	$(call SIM_BENCH_GATE,$<,$(CELL_MODELS),mbist) > $@.part 2>&1 && grep -q '^BENCH PASS$$' $@.part \
	  || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_BIST_RUN)/fault_%.log: $(HANDOFF_BIST_RUN)/files.f $(VT_MODELS)
	$(call SIM_BENCH_GATE,$<,$(CELL_MODELS),mbist_fault) +sram_fault=$(HANDOFF_BIST_FAULT_$*) > $@.part 2>&1 \
	  && grep -q '^BENCH PASS$$' $@.part || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_BIST): $(HANDOFF_BIST_LOGS) $(HANDOFF_DB) $(FLOW_DIR)/handoff_bist.tcl $(FLOW_DIR)/util.tcl $(HANDOFF_CSR) \
  | $(HANDOFF_LOGS)
	HANDOFF_BIST=$@ HANDOFF_BIST_LOGS="$(HANDOFF_BIST_LOGS)" HANDOFF_CSR=$(HANDOFF_CSR) $(HANDOFF_RUN) \
	  $(FLOW_DIR)/handoff_bist.tcl > $(HANDOFF_LOGS)/bist.log 2>&1 || { rm -f $@; exit 1; }

# checks against the database; a report stands only for a check that passed, and a failed
# check shows its faults
# $(call handoff_check,CHECK,VIEW,REPORT,SETTINGS)
handoff_check = rm -f $(3).part; $(4) HANDOFF_CHECK=$(1) HANDOFF_VIEW=$(2) HANDOFF_REPORT=$(3).part \
  $(HANDOFF_RUN) $(FLOW_DIR)/handoff_check.tcl > $(3:.txt=.log) 2>&1; status=$$?; \
  if test $$status -ne 0; then cat $(3).part 2> /dev/null || echo "handoff $(1) $(2): FAIL, see $(3:.txt=.log)"; fi; \
  test $$status -eq 0 && mv $(3).part $(3)

HANDOFF_CHECK_INPUTS = $(HANDOFF_DB) $(FLOW_DIR)/handoff_check.tcl $(FLOW_DIR)/util.tcl | $(HANDOFF_CHECKS)

$(HANDOFF_CHECKS)/gds.txt: $(HANDOFF_GDS) $(FLOW_DIR)/handoff_gds.py $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,gds,$<,$@,HANDOFF_PYTHON=$(PYTHON))

$(HANDOFF_CHECKS)/lef.txt: $(HANDOFF_LEF) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,lef,$<,$@)

$(HANDOFF_CHECKS)/liberty_%.txt: $(HANDOFF)/lib/$(HANDOFF_NAME)_%.lib $(HANDOFF_SPEF) $(HANDOFF_SDC_SOURCES) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,liberty,$<,$@,$(call handoff_mode_settings,$*))

$(HANDOFF_CHECKS)/spef_%.txt: $(HANDOFF)/spef/$(HANDOFF_NAME)_%.spef $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,spef,$<,$@)

$(HANDOFF_CHECKS)/sdc_%.txt: $(HANDOFF)/sdc/$(HANDOFF_NAME)_%.sdc $(HANDOFF_CHECKS)/sdc_%.slacks $(HANDOFF_SPEF) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,sdc,$<,$@,$(HANDOFF_ALL_CORNERS) HANDOFF_SLACKS=$(HANDOFF_CHECKS)/sdc_$*.slacks)

$(HANDOFF_CHECKS)/scan.txt: $(HANDOFF_SCAN) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,scan,$<,$@)

$(HANDOFF_CHECKS)/scan_def.txt: $(HANDOFF_SCAN_DEF) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,scan,$<,$@)

$(HANDOFF_CHECKS)/bist.txt: $(HANDOFF_BIST) $(HANDOFF_CSR) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,bist,$<,$@,HANDOFF_CSR=$(HANDOFF_CSR))

# every check must fail on a copy of its view with one fault put in, and name that fault
HANDOFF_SELFTEST = $(HANDOFF)/selftest
# $(call handoff_reject,CHECK,BAD_VIEW,FAULT,SETTINGS)
handoff_reject = if { $(call handoff_check,$(1),$(2),$(HANDOFF_SELFTEST)/$(1).txt,$(4)); } > /dev/null; then \
    echo "handoff $(1): passed its bad view $(2)"; exit 1; \
  fi; \
  grep -qF '$(3)' $(HANDOFF_SELFTEST)/$(1).txt.part || { echo "handoff $(1): failed without '$(3)'"; exit 1; }; \
  echo "handoff $(1) rejects $(2): $(3)"

handoff-selftest: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/sdc
	@sed '/^  PIN rsp_data\[5\]$$/,/^  END rsp_data\[5\]$$/d' $(HANDOFF_LEF) > $(HANDOFF_SELFTEST)/pin_missing.lef
	@$(call handoff_reject,lef,$(HANDOFF_SELFTEST)/pin_missing.lef,port rsp_data[5] is missing from the LEF)
	@sed '/^    LAYER M8 ;$$/{n;s/RECT  0 0 /RECT  0 10 /}' $(HANDOFF_LEF) > $(HANDOFF_SELFTEST)/obstruction_short.lef
	@$(call handoff_reject,lef,$(HANDOFF_SELFTEST)/obstruction_short.lef,the obstruction on M8 does not cover the whole outline)
# a macro cell renamed in place, to a name of the same length so that the stream's records keep their sizes
	@LC_ALL=C sed 's/fakeregfile_64x64/fakeregfile_64x46/g' $(HANDOFF_GDS) > $(HANDOFF_SELFTEST)/macro_renamed.gds
	@$(call handoff_reject,gds,$(HANDOFF_SELFTEST)/macro_renamed.gds,cell fakeregfile_64x46 has no layout and is no MACRO,\
	  HANDOFF_PYTHON=$(PYTHON))
	@sed '/related_pin : "clk_reg";/d' $(HANDOFF)/lib/$(HANDOFF_NAME)_func_ss.lib > $(HANDOFF_SELFTEST)/register_port_unclocked.lib
	@$(call handoff_reject,liberty,$(HANDOFF_SELFTEST)/register_port_unclocked.lib,pin reg_ack has no arc from clk_core or clk_reg,\
	  $(call handoff_mode_settings,func_ss))
	@sed '/timing_type : minimum_period;/,/}/s/values("/values("1/' $(HANDOFF)/lib/$(HANDOFF_NAME)_shift_ff.lib \
	  > $(HANDOFF_SELFTEST)/period_wrong.lib
	@$(call handoff_reject,liberty,$(HANDOFF_SELFTEST)/period_wrong.lib,minimum period of clk_core,\
	  $(call handoff_mode_settings,shift_ff))
# a 1 GHz model that holds clk_core to the 900 MHz period, and the 900 MHz model in the place of the 1 GHz one
	@awk '/timing\(\)/ { clock = 0; period = 0 } /related_pin : "clk_core";/ { clock = 1 } \
	  clock && /timing_type : minimum_period;/ { period = 1 } period { sub(/values\("[^"]*"\)/, "values(\"1111.0\")") } { print }' \
	  $(HANDOFF)/lib/$(HANDOFF_NAME)_1g_func_ss.lib > $(HANDOFF_SELFTEST)/period_900mhz.lib
	@$(call handoff_reject,liberty,$(HANDOFF_SELFTEST)/period_900mhz.lib,above its period of,\
	  $(call handoff_mode_settings,1g_func_ss))
	@cp $(HANDOFF)/lib/$(HANDOFF_NAME)_func_tt.lib $(HANDOFF_SELFTEST)/grade_swapped.lib
	@$(call handoff_reject,liberty,$(HANDOFF_SELFTEST)/grade_swapped.lib,not $(HANDOFF_NAME)_1g_func_tt,\
	  $(call handoff_mode_settings,1g_func_tt))
	@awk '/^\*D_NET / && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef > $(HANDOFF_SELFTEST)/net_missing.spef
	@$(call handoff_reject,spef,$(HANDOFF_SELFTEST)/net_missing.spef,pins and has no parasitics)
	@sed 's/^set_clock_uncertainty -setup 33.0000 clk_core$$/set_clock_uncertainty -setup 23.0000 clk_core/' \
	  $(HANDOFF)/sdc/$(HANDOFF_NAME)_func.sdc > $(HANDOFF_SELFTEST)/sdc/uncertainty_changed.sdc
	@$(call handoff_reject,sdc,$(HANDOFF_SELFTEST)/sdc/uncertainty_changed.sdc,worst setup slack at ss,\
	  $(HANDOFF_ALL_CORNERS) HANDOFF_SLACKS=$(HANDOFF_CHECKS)/sdc_func.slacks)
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/sdc/$(HANDOFF_NAME)_mbist.sdc; } > $(HANDOFF_SELFTEST)/sdc/helper_sourced.sdc
	@$(call handoff_reject,sdc,$(HANDOFF_SELFTEST)/sdc/helper_sourced.sdc,line 1 sources /opt/signoff/sdc.tcl,\
	  $(HANDOFF_ALL_CORNERS) HANDOFF_SLACKS=$(HANDOFF_CHECKS)/sdc_mbist.slacks)
# the 900 MHz constraints in the place of the 1 GHz ones
	@cp $(HANDOFF)/sdc/$(HANDOFF_NAME)_func.sdc $(HANDOFF_SELFTEST)/sdc/grade_swapped.sdc
	@$(call handoff_reject,sdc,$(HANDOFF_SELFTEST)/sdc/grade_swapped.sdc,clock clk_core has a period of 1111.00 ps in this file,\
	  $(HANDOFF_ALL_CORNERS) HANDOFF_SLACKS=$(HANDOFF_CHECKS)/sdc_1g_func.slacks)
# shift at speed in one grade must stop the scan description, which gives one shift for all grades
	@sed 's/^\(create_clock -name clk_core -period \)10000.0000 /\11000.0000 /' $(HANDOFF)/sdc/$(HANDOFF_NAME)_1g_shift.sdc \
	  > $(HANDOFF_SELFTEST)/sdc/shift_at_speed.sdc
	@if HANDOFF_SCAN=$(HANDOFF_SELFTEST)/scan.json HANDOFF_SCAN_DEF=$(HANDOFF_SELFTEST)/scan.def \
	  HANDOFF_SHIFT_SDC="$(HANDOFF)/sdc/$(HANDOFF_NAME)_shift.sdc $(HANDOFF_SELFTEST)/sdc/shift_at_speed.sdc" \
	  $(HANDOFF_RUN) $(FLOW_DIR)/handoff_scan.tcl > $(HANDOFF_SELFTEST)/scan_shift.log 2>&1; then \
	  echo "handoff scan: described shift from grades that differ"; exit 1; \
	fi; \
	grep -qF 'shift differs between grades' $(HANDOFF_SELFTEST)/scan_shift.log \
	  || { echo "handoff scan: failed on grades that differ without naming them, see $(HANDOFF_SELFTEST)/scan_shift.log"; exit 1; }
	@echo "handoff scan rejects $(HANDOFF_SELFTEST)/sdc/shift_at_speed.sdc: shift differs between grades"
	@sed 's/\("chain": 3, .*"length": \)[0-9]*/\10/' $(HANDOFF_SCAN) > $(HANDOFF_SELFTEST)/chain_empty.json
	@$(call handoff_reject,scan,$(HANDOFF_SELFTEST)/chain_empty.json,flops against 0 described)
	@awk '/^  - chain_3$$/ { chain = 1 } chain && /\( IN / { flop++ } chain && flop == 6 && !held { held = $$0; next } \
	  { print } chain && flop == 7 && held { print held; chain = 0 }' $(HANDOFF_SCAN_DEF) > $(HANDOFF_SELFTEST)/flops_swapped.def
	@$(call handoff_reject,scan,$(HANDOFF_SELFTEST)/flops_swapped.def,chain_3: flop 5 is)
	@sed 's/"number": 12, /"number": 13, /' $(HANDOFF_BIST) > $(HANDOFF_SELFTEST)/macro_renumbered.json
	@$(call handoff_reject,bist,$(HANDOFF_SELFTEST)/macro_renumbered.json,stands in lane 3 of a group numbered from 9,\
	  HANDOFF_CSR=$(HANDOFF_CSR))
	@sed 's/"FAIL_MACRO": "12:8"/"FAIL_MACRO": "13:9"/' $(HANDOFF_BIST) > $(HANDOFF_SELFTEST)/field_moved.json
	@$(call handoff_reject,bist,$(HANDOFF_SELFTEST)/field_moved.json,field BIST_STATUS.FAIL_MACRO is 13:9 in the description,\
	  HANDOFF_CSR=$(HANDOFF_CSR))
