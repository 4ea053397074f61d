# hand-off views of the ECO layout, written and checked as the base's are
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_FLOW = $(ECO_HANDOFF)/layout
ECO_HANDOFF_INPUTS = $(foreach kind,odb def v gds,$(ECO_HANDOFF_FLOW)/final.$(kind)) $(ECO_HANDOFF_FLOW)/scan_chains
ECO_HANDOFF_SETTINGS = HANDOFF=$(ECO_HANDOFF) HANDOFF_FLOW=$(ECO_HANDOFF_FLOW) HANDOFF_CSR=$(ECO_SRC)/rtl/csr.sv

# The change leaves every chain as it was stitched, so the base's chain files are linked in
# beside the ECO layout. The scan checks then trace each chain in the ECO database.
$(ECO_HANDOFF_FLOW)/final.%: $(ECO_FLOW)/final.%
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

$(ECO_HANDOFF_FLOW)/scan_chains: | $(ECO_FLOW)/base.ok
	@mkdir -p $(@D)
	ln -sfn $(abspath $(FLOW_BUILD)/scan_chains) $@

.PHONY: eco-handoff eco-handoff-selftest
eco-handoff: $(ECO_HANDOFF_INPUTS) $(ECO_SRC)/design.json
	$(MAKE) handoff $(ECO_HANDOFF_SETTINGS)

eco-handoff-selftest: $(ECO_HANDOFF_INPUTS) $(ECO_SRC)/design.json
	$(MAKE) handoff-selftest $(ECO_HANDOFF_SETTINGS)

# worst setup paths at SS and hold paths at FF into, out of and through the used spares and
# into the read data, in each mode with the ECO's hand-off SPEF, the same read-data endpoints in
# the base, and the routed length of the changed nets; a report, which fails on a missing path
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_PATHS_RECORD = $(ECO_RECORD)
ECO_PATHS_LIB_FILES_ss = $(LIB_FILES)
ECO_PATHS_LIB_FILES_ff = $(FAST_LIB_FILES)
ECO_PATHS_RUNS = $(foreach mode,func mbist shift,$(foreach corner,ss ff,$(mode)_$(corner)))
ECO_PATHS_REPORTS = $(ECO_PATHS_RUNS:%=$(ECO_CHECKS)/paths_%.txt)
ECO_PATHS_BASE_REPORTS = $(ECO_PATHS_RUNS:%=$(ECO_CHECKS)/base_paths_%.txt)
ECO_PATHS_SECTIONS_eco = '(a)' '(b)' '(c)' '(d)' worst
ECO_PATHS_SECTIONS_base = '(d)' worst
ECO_PATHS_SECTIONS_nets = nets
ECO_PATHS_SECTIONS_wires = routed

# $(call eco_paths_run,SCOPE,DATABASE,HANDOFF,MODE_CORNER,REPORT)
eco_paths_run = mkdir -p $(dir $(5)); mode=$(word 1,$(subst _, ,$(4))); corner=$(word 2,$(subst _, ,$(4))); \
  CHECK_DB=$(2) ECO_PATHS_SCOPE=$(1) ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner ECO_PATHS_SDC=constraints/$$mode.sdc \
  ECO_PATHS_LIB_FILES="$(ECO_PATHS_LIB_FILES_$(word 2,$(subst _, ,$(4))))" \
  ECO_PATHS_SPEF=$(3)/spef/$(HANDOFF_NAME)_$$corner.spef ECO_PATHS_RECORD=$(ECO_PATHS_RECORD) ECO_PATHS_BASE_NETS=$(ECO_CHECKS)/base_nets.txt \
  ECO_PATHS_REPORT=$(5).part $(PNR_CHECK_RUN) scripts/eco_paths.tcl > $(5:.txt=.log) 2>&1 \
  || { cat $(5).part 2> /dev/null; echo "eco paths $(1) $(4): FAIL, see $(5:.txt=.log)"; exit 1; }; \
  $(call eco_paths_sections,$(5).part,$(ECO_PATHS_SECTIONS_$(1))); \
  mv $(5).part $(5)

# every section present and a passing last line: $(call eco_paths_sections,REPORT,SECTIONS)
eco_paths_sections = for section in $(2); do \
    grep -qF "== $$section " $(1) || { echo "$(1): FAIL, no section $$section"; exit 1; }; \
  done; \
  tail -1 $(1) | grep -q ': PASS, ' || { echo "$(1): FAIL, no passing last line"; exit 1; }

ECO_PATHS_INPUTS = scripts/eco_paths.tcl $(ECO_PATHS_RECORD) constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc

$(ECO_CHECKS)/paths_%.txt: $(ECO_FLOW)/final.odb $(ECO_PATHS_INPUTS) $(ECO_HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef \
  $(ECO_HANDOFF)/spef/$(HANDOFF_NAME)_ff.spef
	@$(call eco_paths_run,eco,$(ECO_FLOW)/final.odb,$(ECO_HANDOFF),$*,$@)

$(ECO_CHECKS)/base_paths_%.txt: $(FLOW_BUILD)/final.odb $(ECO_PATHS_INPUTS) $(HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef \
  $(HANDOFF)/spef/$(HANDOFF_NAME)_ff.spef
	@$(call eco_paths_run,base,$(FLOW_BUILD)/final.odb,$(HANDOFF),$*,$@)

$(ECO_CHECKS)/base_nets.txt: $(FLOW_BUILD)/final.odb scripts/eco_paths.tcl $(ECO_PATHS_RECORD)
	@$(call eco_paths_run,nets,$(FLOW_BUILD)/final.odb,$(HANDOFF),func_ss,$@)

$(ECO_CHECKS)/wires.txt: $(ECO_FLOW)/final.odb $(ECO_CHECKS)/base_nets.txt scripts/eco_paths.tcl $(ECO_PATHS_RECORD)
	@$(call eco_paths_run,wires,$(ECO_FLOW)/final.odb,$(ECO_HANDOFF),func_ss,$@)

# the hand-off SPEF of the ECO comes from its own hand-off run
ifneq ($(HANDOFF),$(ECO_HANDOFF))
$(ECO_HANDOFF)/spef/$(HANDOFF_NAME)_%.spef: $(ECO_HANDOFF_INPUTS)
	$(MAKE) $@ $(ECO_HANDOFF_SETTINGS)
endif

# each run's result, the read data against the base, and the longest wires
$(ECO_CHECKS)/paths_summary.txt: $(ECO_PATHS_REPORTS) $(ECO_PATHS_BASE_REPORTS) $(ECO_CHECKS)/wires.txt
	@{ for report in $(ECO_PATHS_REPORTS) $(ECO_CHECKS)/wires.txt; do tail -1 $$report; done; \
	  for check in setup hold; do \
	    for report in $(ECO_PATHS_REPORTS); do tail -1 $$report; done \
	      | sed -n "s/^eco paths eco \([a-z]*\) \([a-z]*\): PASS, .*worst $$check slack \([-0-9.]*\) ps \(.*\)$$/\3|\1|\2|\4/p" \
	      | sort -g | head -1 | awk -F '|' -v check=$$check '{ printf "worst %s path of the change: %s ps in %s at %s, %s\n", \
	        check, $$1, $$2, $$3, $$4 }'; \
	  done; \
	  echo "== read data, slack in ps in the base and with the change"; \
	  for run in $(ECO_PATHS_RUNS); do \
	    awk -v run=$$run '/^== / { section = $$2 } section == "(d)" && /^into / { \
	        label = $$2; sub(/:$$/, "", label); slack = /not timed/ ? "-" : $$(NF - 1); \
	        if (FILENAME ~ /base_paths_/) { base[label] = slack } else { eco[label] = slack; order[++count] = label } } \
	      END { for (position = 1; position <= count; position++) \
	        printf "%-12s %-40s %8s %8s\n", run, order[position], base[order[position]], eco[order[position]] }' \
	      $(ECO_CHECKS)/base_paths_$$run.txt $(ECO_CHECKS)/paths_$$run.txt; \
	  done; } > $@.part
	@mv $@.part $@
	@cat $@

.PHONY: eco-paths eco-paths-selftest
eco-paths: $(ECO_CHECKS)/paths_summary.txt

# the report must fail on a spare that has no path and on a report without one of its sections
ECO_PATHS_CASES = tests/cases/eco_paths
eco-paths-selftest: $(ECO_FLOW)/final.odb $(ECO_HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef
	@mkdir -p $(SELFTEST)/eco_paths
	@$(call expect_failure,eco_paths/open_spare,CHECK_DB=$(ECO_FLOW)/final.odb ECO_PATHS_SCOPE=eco ECO_PATHS_MODE=func \
	  ECO_PATHS_CORNER=ss ECO_PATHS_SDC=constraints/func.sdc ECO_PATHS_LIB_FILES="$(LIB_FILES)" \
	  ECO_PATHS_SPEF=$(ECO_HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef ECO_PATHS_RECORD=$(ECO_PATHS_CASES)/open_spare/record.csv \
	  ECO_PATHS_REPORT=$(SELFTEST)/eco_paths/open_spare_report.txt $(PNR_CHECK_RUN) scripts/eco_paths.tcl)
	@$(call expect_failure,eco_paths/section_missing,\
	  ($(call eco_paths_sections,$(ECO_PATHS_CASES)/section_missing/report.txt,$(ECO_PATHS_SECTIONS_eco))))

# the used spares of the record over the spare clusters, generated by flow/layout_picture.py
doc/eco_spares.png: $(ECO_FLOW)/final.def $(ECO_RECORD) $(FLOW_DIR)/layout_picture.py | $(PICTURE_LOGS)
	$(PYTHON) $(FLOW_DIR)/layout_picture.py --record $(ECO_RECORD) $< $@ > $(PICTURE_LOGS)/eco_spares.log
