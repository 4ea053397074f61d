# hand-off views of the routed block, each checked against the final database
# the tool commands come from tools/tools.mk, tools/checks.mk and tools/handoff.mk
include tools/handoff.mk

ifndef CELL_MODELS
$(error CELL_MODELS is not set: include scripts/checks.mk ahead of flow/handoff.mk)
endif

HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_DB = $(FLOW_BUILD)/final.odb
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func mbist shift

# cell libraries of each corner; the macros have one view, which serves all three
HANDOFF_LIB_FILES_ss = $(LIB_FILES)
HANDOFF_LIB_FILES_tt = $(TYPICAL_LIB_FILES)
HANDOFF_LIB_FILES_ff = $(FAST_LIB_FILES)

HANDOFF_MODE_SDC = $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
# the mode files and the constraint files that they source
HANDOFF_SDC_SOURCES = $(sort $(HANDOFF_MODE_SDC) \
  $(shell sed -n 's|^source \(constraints/[^ ]*\)$$|\1|p' $(HANDOFF_MODE_SDC)))

HANDOFF_GDS = $(HANDOFF)/$(DESIGN).gds
HANDOFF_NETLIST = $(HANDOFF)/$(DESIGN).v
HANDOFF_LEF = $(HANDOFF)/$(DESIGN).lef
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(DESIGN)_$(corner).spef)
HANDOFF_SDC = $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC_SOURCES))
HANDOFF_SCAN = $(HANDOFF)/$(DESIGN)_scan.json
HANDOFF_BIST = $(HANDOFF)/$(DESIGN)_bist.json
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_SCAN) $(HANDOFF_BIST)

HANDOFF_REPORTS = $(HANDOFF_CHECKS)/lef.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty_$(corner).txt $(HANDOFF_CHECKS)/spef_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc_$(mode).txt) \
  $(HANDOFF_CHECKS)/scan.txt $(HANDOFF_CHECKS)/bist.txt

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cat $(HANDOFF_REPORTS)

$(HANDOFF_LOGS) $(HANDOFF_CHECKS):
	mkdir -p $@

# copies of the layout and the netlist
$(HANDOFF_GDS): $(FLOW_BUILD)/final.gds | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_NETLIST): $(FLOW_BUILD)/final.v | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_DB) $(FLOW_DIR)/handoff_lef.tcl | $(HANDOFF_LOGS)
	HANDOFF_LEF=$@ $(PNR_HANDOFF_RUN) $(FLOW_DIR)/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 || { rm -f $@; exit 1; }

# each corner in a session of its own
$(HANDOFF)/spef/$(DESIGN)_%.spef: $(HANDOFF_DB) $(FLOW_DIR)/handoff_spef.tcl | $(HANDOFF_LOGS)
	@mkdir -p $(@D)
	HANDOFF_SPEF=$@ $(PNR_HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$*.log 2>&1 || { rm -f $@; exit 1; }

$(HANDOFF)/lib/$(DESIGN)_%.lib: $(HANDOFF)/spef/$(DESIGN)_%.spef $(HANDOFF_DB) $(FLOW_DIR)/handoff_liberty.tcl \
  $(HANDOFF_SDC_SOURCES) | $(HANDOFF_LOGS)
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIB_FILES_$*)" HANDOFF_FUNC_SDC=constraints/func.sdc HANDOFF_SPEF=$< \
	  HANDOFF_LIBERTY=$@ $(PNR_HANDOFF_RUN) $(FLOW_DIR)/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 \
	  || { rm -f $@; exit 1; }

$(HANDOFF)/sdc/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SCAN): $(HANDOFF_DB) $(wildcard $(FLOW_BUILD)/scan_chains/chain_*.json) $(FLOW_DIR)/handoff_scan.tcl \
  constraints/shift.sdc | $(HANDOFF_LOGS)
	HANDOFF_SCAN=$@ HANDOFF_SHIFT_SDC=constraints/shift.sdc $(PNR_HANDOFF_RUN) $(FLOW_DIR)/handoff_scan.tcl \
	  > $(HANDOFF_LOGS)/scan.log 2>&1 || { rm -f $@; exit 1; }

# the testbench's BIST test on the final netlist gives the cycle count
HANDOFF_BIST_RUN = $(HANDOFF)/bist
$(HANDOFF_BIST_RUN)/mbist.log: $(FLOW_BUILD)/final.v tb/dunker_rm_tb.sv $(MACRO_MODELS) $(VT_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(FLOW_BUILD)/final.v tb/dunker_rm_tb.sv > $(@D)/files.f
	$(call SIM_BENCH_GATE,$(@D)/files.f,$(CELL_MODELS),mbist) > $@.part 2>&1 && grep -q '^BENCH PASS$$' $@.part \
	  || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_BIST): $(HANDOFF_BIST_RUN)/mbist.log $(HANDOFF_DB) $(FLOW_DIR)/handoff_bist.tcl $(FLOW_DIR)/util.tcl rtl/csr.sv \
  | $(HANDOFF_LOGS)
	HANDOFF_BIST=$@ HANDOFF_BIST_LOG=$< HANDOFF_CSR=rtl/csr.sv $(PNR_HANDOFF_RUN) $(FLOW_DIR)/handoff_bist.tcl \
	  > $(HANDOFF_LOGS)/bist.log 2>&1 || { rm -f $@; exit 1; }

# checks against the database; a report stands only for a check that passed, and a failed
# check shows its faults
# $(call handoff_check,CHECK,VIEW,REPORT,SETTINGS)
handoff_check = rm -f $(3).part; $(4) HANDOFF_CHECK=$(1) HANDOFF_VIEW=$(2) HANDOFF_REPORT=$(3).part \
  $(PNR_HANDOFF_RUN) $(FLOW_DIR)/handoff_check.tcl > $(3:.txt=.log) 2>&1; status=$$?; \
  if test $$status -ne 0; then cat $(3).part 2> /dev/null || echo "handoff $(1) $(2): FAIL, see $(3:.txt=.log)"; fi; \
  test $$status -eq 0 && mv $(3).part $(3)

HANDOFF_CHECK_INPUTS = $(HANDOFF_DB) $(FLOW_DIR)/handoff_check.tcl $(FLOW_DIR)/util.tcl | $(HANDOFF_CHECKS)

$(HANDOFF_CHECKS)/lef.txt: $(HANDOFF_LEF) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,lef,$<,$@)

$(HANDOFF_CHECKS)/liberty_%.txt: $(HANDOFF)/lib/$(DESIGN)_%.lib constraints/func.sdc $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,liberty,$<,$@,HANDOFF_CORNER=$* HANDOFF_FUNC_SDC=constraints/func.sdc)

$(HANDOFF_CHECKS)/spef_%.txt: $(HANDOFF)/spef/$(DESIGN)_%.spef $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,spef,$<,$@)

$(HANDOFF_CHECKS)/sdc_%.txt: $(HANDOFF)/sdc/constraints/%.sdc $(HANDOFF_SDC) $(FLOW_DIR)/timing.tcl $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,sdc,$<,$@)

$(HANDOFF_CHECKS)/scan.txt: $(HANDOFF_SCAN) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,scan,$<,$@)

$(HANDOFF_CHECKS)/bist.txt: $(HANDOFF_BIST) $(HANDOFF_CHECK_INPUTS)
	@$(call handoff_check,bist,$<,$@)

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
	@sed '/related_pin : "clk_reg";/d' $(HANDOFF)/lib/$(DESIGN)_ss.lib > $(HANDOFF_SELFTEST)/register_port_unclocked.lib
	@$(call handoff_reject,liberty,$(HANDOFF_SELFTEST)/register_port_unclocked.lib,pin reg_ack has no arc from clk_core or clk_reg,\
	  HANDOFF_CORNER=ss HANDOFF_FUNC_SDC=constraints/func.sdc)
	@sed '/^\*D_NET \*1 /,/^\*END/d' $(HANDOFF)/spef/$(DESIGN)_ss.spef > $(HANDOFF_SELFTEST)/net_missing.spef
	@$(call handoff_reject,spef,$(HANDOFF_SELFTEST)/net_missing.spef,pins and has no parasitics)
	@cp -r $(HANDOFF)/sdc/constraints $(HANDOFF_SELFTEST)/sdc
	@sed -i 's/get_ports test_mode/get_ports test_mod/' $(HANDOFF_SELFTEST)/sdc/constraints/func.sdc
	@$(call handoff_reject,sdc,$(HANDOFF_SELFTEST)/sdc/constraints/func.sdc,nothing matches get_ports test_mod)
	@sed 's/\("chain": 3, .*"length": \)[0-9]*/\10/' $(HANDOFF_SCAN) > $(HANDOFF_SELFTEST)/chain_empty.json
	@$(call handoff_reject,scan,$(HANDOFF_SELFTEST)/chain_empty.json,flops against 0 described)
	@sed 's/"number": 12, /"number": 13, /' $(HANDOFF_BIST) > $(HANDOFF_SELFTEST)/macro_renumbered.json
	@$(call handoff_reject,bist,$(HANDOFF_SELFTEST)/macro_renumbered.json,stands in lane 3 of a group numbered from 9)
