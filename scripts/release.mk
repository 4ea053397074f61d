# how this release stands to earlier ones by equivalence
#
# Release 4.0 puts a clock gate of its own (MACRO_GATE_CELL) in front of each of the 37 macro clock
# pins, enabled by that port's enable after the BIST mux, and changes nothing else against release
# 3.1. Two checks together say so:
# - equiv-release proves a copy of the synthesized netlist in which each such gate is a plain
#   connection of its CLK to its GCLK equal to release 3.1's RTL, register by register and at every
#   port and macro pin (equiv-layout-release and equiv-final-release do the same for the placed and
#   final netlists, with scan held off and registers free);
# - check-macro-gates checks the gates in the netlists: each macro clock pin has one gate of the
#   cell, clocked from clk_core, with scan_en on its test enable and the macro's own enable of that
#   port on its enable, and there are no others.
# What neither proves is in runs/equiv_release_4.0.rst.
#
# Release 6.0 adds the window refill to the RTL of release 5.0. Both earlier releases' sources are
# taken with that change applied, as the difference of this tree's rtl/ from release 5.0's commit, so
# the checks still show that the macro gates and the refill are the only changes.

MACRO_GATE_CELL = $(CTS_MACRO_GATE)
MACRO_GATE_COUNT = 37
# each macro's clock pins, with the enable pin of the same port
MACRO_GATE_PORTS = fakeregfile_128x64:rclk:ren_in fakeregfile_128x64:wclk:wen_in \
  fakeregfile_64x64:rclk:ren_in fakeregfile_64x64:wclk:wen_in fakeram_256x64:clk:ce_in
# the gates made plain connections against a release that clocks the macros directly
RELEASE_TRANSPARENT = EQUIV_TRANSPARENT=$(MACRO_GATE_CELL) EQUIV_TRANSPARENT_COUNT=$(MACRO_GATE_COUNT)
RELEASE_THREADS ?= 4

# The earlier releases' commits, read from this clone's history by their full IDs; a clone needs its
# history for them (not --depth), and no tags.
RELEASE_COMMIT_1.2 = 66f46c292026253ba72af2ce237999a6c3e3cf0c
RELEASE_COMMIT_3.1 = e86f943b7e3456882945a964a51864099fbb3c9e
RELEASE_COMMIT_5.0 = 9252d8f683db86e8894338edeede510acebc3834
# $(call release_commit,CHECK,RELEASE): a missing commit fails the check that needs it
release_commit = @git cat-file -e '$(RELEASE_COMMIT_$(2))^{commit}' 2> /dev/null || \
  { echo "$(1): FAIL, commit $(RELEASE_COMMIT_$(2)) of release $(2) is not in this clone's history; \
  a clone with its history holds it (git fetch --unshallow)"; exit 1; }

# the RTL change since release 5.0, applied to each earlier release's sources
REFILL_PATCH = git diff $(RELEASE_COMMIT_5.0) -- rtl

# the comparison's release: release 3.1's RTL with the refill
RELEASE_LABEL = release 3.1 with the window refill
RELEASE_BUILD = build/release_3.1
RELEASE_RTL = $(RELEASE_BUILD)/rtl
RELEASE_SOURCE = $(RELEASE_BUILD)/commit.txt
RELEASE_SELFTEST = build/equiv_release_selftest
RELEASE_CASE = tests/cases/equiv_release/read_enable_tied

# release 1.2, its RTL with its own RTL patch and the refill applied
RELEASE_1.2_LABEL = release 1.2 with the window refill
RELEASE_1.2_BUILD = build/release_1.2
RELEASE_1.2_RTL = $(RELEASE_1.2_BUILD)/rtl
RELEASE_1.2_SOURCE = $(RELEASE_1.2_BUILD)/commit.txt
RELEASE_1.2_SELFTEST = build/equiv_release_1.2_selftest
RELEASE_1.2_CASE = tests/cases/equiv_release/ten_events

.PHONY: equiv-release equiv-release-selftest equiv-layout-release equiv-final-release \
  equiv-release-1.2 equiv-release-1.2-selftest check-macro-gates check-macro-gates-selftest

$(RELEASE_SOURCE): scripts/release.mk $(wildcard rtl/*.sv)
	$(call release_commit,equiv-release,3.1)
	$(call release_commit,equiv-release,5.0)
	rm -rf $(RELEASE_RTL)
	mkdir -p $(RELEASE_BUILD)
	git archive $(RELEASE_COMMIT_3.1) rtl | tar -x -C $(RELEASE_BUILD)
	$(REFILL_PATCH) | patch -s -p1 -d $(RELEASE_BUILD)
	git rev-parse '$(RELEASE_COMMIT_3.1)^{commit}' > $@

$(RELEASE_1.2_SOURCE): scripts/release.mk $(wildcard rtl/*.sv)
	$(call release_commit,equiv-release-1.2,1.2)
	$(call release_commit,equiv-release-1.2,5.0)
	rm -rf $(RELEASE_1.2_RTL) $(RELEASE_1.2_BUILD)/eco
	mkdir -p $(RELEASE_1.2_BUILD)
	git archive $(RELEASE_COMMIT_1.2) rtl eco/rtl.patch | tar -x -C $(RELEASE_1.2_BUILD)
	patch -s -p1 -d $(RELEASE_1.2_BUILD) -i eco/rtl.patch
	$(REFILL_PATCH) | patch -s -p1 -d $(RELEASE_1.2_BUILD)
	git rev-parse '$(RELEASE_COMMIT_1.2)^{commit}' > $@

# $(call release_equiv,RUN_DIR,RTL,LABEL) with the synthesized netlist of EQUIV_SYNTH_DIR (build/synth)
release_equiv = EQUIV_RUN_DIR=$(1) EQUIV_THREADS=$(RELEASE_THREADS) $(RELEASE_TRANSPARENT) \
  $(EQUIV_RELEASE) $(2) "$(3)"

equiv-release: synth $(RELEASE_SOURCE)
	$(call release_equiv,build/equiv_release,$(RELEASE_RTL),$(RELEASE_LABEL))

# the placed and final netlists against release 3.1, scan held off and registers free as in equiv-layout
equiv-layout-release: $(FLOW_BUILD)/5_detail_place.v $(RELEASE_SOURCE)
	EQUIV_RUN_DIR=build/equiv_layout_release/$(LEVEL) EQUIV_RTL_DIR=$(RELEASE_RTL) EQUIV_THREADS=$(RELEASE_THREADS) \
	  $(RELEASE_TRANSPARENT) $(EQUIV_LAYOUT) $<

equiv-final-release: $(FLOW_BUILD)/final.v $(RELEASE_SOURCE)
	EQUIV_RUN_DIR=build/equiv_final_release/$(LEVEL) EQUIV_RTL_DIR=$(RELEASE_RTL) EQUIV_THREADS=$(RELEASE_THREADS) \
	  $(RELEASE_TRANSPARENT) $(EQUIV_LAYOUT) $<

equiv-release-1.2: synth $(RELEASE_1.2_SOURCE)
	$(call release_equiv,build/equiv_release_1.2,$(RELEASE_1.2_RTL),$(RELEASE_1.2_LABEL))

# $(call release_named,SUMMARY,LIST,WHAT): every name of LIST must be the second word of a summary line
release_named = missing=0; \
  while read -r name; do \
    awk -v name="$$name" '$$2 == name { found = 1 } END { exit !found }' $(1) || \
      { echo "not named: $$name"; missing=$$((missing + 1)); }; \
  done < $(2); \
  head -3 $(1); \
  if [ $$missing -ne 0 ]; then echo "$@: FAIL, $$missing $(3) not named"; exit 1; fi

# release 4.0 with each payload read enable pin tied high beside its gate, synthesized, must fail
# against release 3.1 with the gates made transparent, naming the nine pins
equiv-release-selftest: $(RELEASE_SOURCE)
	rm -rf $(RELEASE_SELFTEST)
	mkdir -p $(RELEASE_SELFTEST)
	cp -r rtl $(RELEASE_SELFTEST)/rtl
	patch -s -p1 -d $(RELEASE_SELFTEST) -i $(CURDIR)/$(RELEASE_CASE).patch
	$(SYNTH_RUN) $(RELEASE_SELFTEST)/synth $(RELEASE_SELFTEST)/rtl > $(RELEASE_SELFTEST)/synth.log 2>&1 || \
	  { echo "equiv-release-selftest: FAIL, the case does not synthesize ($(RELEASE_SELFTEST)/synth.log)"; exit 1; }
	@if EQUIV_SYNTH_DIR=$(RELEASE_SELFTEST)/synth \
	  $(call release_equiv,$(RELEASE_SELFTEST)/run,$(RELEASE_RTL),$(RELEASE_LABEL)) > $(RELEASE_SELFTEST)/run.log 2>&1; then \
	  echo "equiv-release-selftest: FAIL, the tied read enables passed ($(RELEASE_SELFTEST)/run.log)"; exit 1; \
	fi
	@test -s $(RELEASE_SELFTEST)/run/summary.txt || \
	  { echo "equiv-release-selftest: FAIL, no summary ($(RELEASE_SELFTEST)/run.log)"; exit 1; }
	@$(call release_named,$(RELEASE_SELFTEST)/run/summary.txt,$(RELEASE_CASE).ports,changed macro pins); \
	echo "equiv-release-selftest: PASS, the tied read enables fail with their $$(wc -l < $(RELEASE_CASE).ports) macro pins named"

# release 1.2's RTL with a result queue one event deeper must fail, naming the changed registers
equiv-release-1.2-selftest: synth $(RELEASE_1.2_SOURCE)
	rm -rf $(RELEASE_1.2_SELFTEST)
	mkdir -p $(RELEASE_1.2_SELFTEST)
	cp -r $(RELEASE_1.2_RTL) $(RELEASE_1.2_SELFTEST)/rtl
	patch -s -p1 -d $(RELEASE_1.2_SELFTEST) -i $(CURDIR)/$(RELEASE_1.2_CASE).patch
	@if $(call release_equiv,$(RELEASE_1.2_SELFTEST)/run,$(RELEASE_1.2_SELFTEST)/rtl,$(RELEASE_1.2_LABEL)) \
	  > $(RELEASE_1.2_SELFTEST)/run.log 2>&1; then \
	  echo "equiv-release-1.2-selftest: FAIL, the deeper queue passed ($(RELEASE_1.2_SELFTEST)/run.log)"; exit 1; \
	fi
	@test -s $(RELEASE_1.2_SELFTEST)/run/summary.txt || \
	  { echo "equiv-release-1.2-selftest: FAIL, no summary ($(RELEASE_1.2_SELFTEST)/run.log)"; exit 1; }
	@$(call release_named,$(RELEASE_1.2_SELFTEST)/run/summary.txt,$(RELEASE_1.2_CASE).registers,changed registers); \
	echo "equiv-release-1.2-selftest: PASS, the deeper queue fails with its $$(wc -l < $(RELEASE_1.2_CASE).registers) changed registers named"

# the macro clock gates of the synthesized netlist, and of the placed and final ones where built
MACRO_GATES_BUILD = build/macro_gates
MACRO_GATES_NETLISTS ?= $(SYNTH_NETLIST) $(wildcard $(FLOW_BUILD)/5_detail_place.v $(FLOW_BUILD)/final.v)
MACRO_GATE_LIBS = $(filter $(PLATFORM_DIR)/lib/NLDM/fake%,$(LIB_FILES))
MACRO_GATE_OPTIONS = --lib $(filter-out $(MACRO_GATE_LIBS),$(LIB_FILES)) --macro-lib $(MACRO_GATE_LIBS)
MACRO_GATES = $(PYTHON) scripts/macro_gates.py $(MACRO_GATE_OPTIONS) --gate $(MACRO_GATE_CELL) \
  $(addprefix --port ,$(MACRO_GATE_PORTS)) --expect $(MACRO_GATE_COUNT) --clock clk_core --test-enable scan_en
check-macro-gates: $(SYNTH_NETLIST)
	@mkdir -p $(MACRO_GATES_BUILD)
	@status=0; for netlist in $(MACRO_GATES_NETLISTS); do \
	  report=$(MACRO_GATES_BUILD)/$$(echo $$netlist | tr / _).txt; \
	  $(MACRO_GATES) $$netlist --report $$report || status=1; \
	done; exit $$status

# each bad copy of the synthesized netlist must fail with its reason, and the unchanged copy pass; then
# release 4.0 with the record write gates enabled before the BIST mux, synthesized, must fail
MACRO_GATES_SELFTEST = $(MACRO_GATES_BUILD)/selftest
MACRO_GATES_CASES = tests/cases/macro_gates
MACRO_GATES_SELFTEST_NETLIST ?= $(SYNTH_NETLIST)
check-macro-gates-selftest: $(MACRO_GATES_SELFTEST_NETLIST)
	@rm -rf $(MACRO_GATES_SELFTEST)
	@mkdir -p $(MACRO_GATES_SELFTEST)
	@for case in $$($(PYTHON) $(MACRO_GATES_CASES)/cases.py list); do \
	  out=$(MACRO_GATES_SELFTEST)/$$case; \
	  $(PYTHON) $(MACRO_GATES_CASES)/cases.py write $$case $(MACRO_GATES_SELFTEST_NETLIST) $$out.v $(MACRO_GATE_OPTIONS) \
	    > $$out.case.txt || { cat $$out.case.txt; echo "check-macro-gates-selftest: FAIL, case $$case not written"; exit 1; }; \
	  $(MACRO_GATES) $$out.v > $$out.txt 2>&1; status=$$?; \
	  $(PYTHON) $(MACRO_GATES_CASES)/cases.py expected $$case > $$out.expected; \
	  if [ $$case = none ]; then \
	    test $$status -eq 0 || { echo "check-macro-gates-selftest: FAIL, the unchanged copy fails ($$out.txt)"; exit 1; }; \
	    echo "none: the unchanged copy passes"; continue; \
	  fi; \
	  test $$status -ne 0 || { echo "check-macro-gates-selftest: FAIL, $$case passed ($$out.txt)"; exit 1; }; \
	  while read -r reason; do \
	    grep -qF -- "$$reason" $$out.txt || \
	      { echo "check-macro-gates-selftest: FAIL, $$case without: $$reason ($$out.txt)"; exit 1; }; \
	  done < $$out.expected; \
	  echo "$$case rejected ($$(sed 's/^[^:]*: //' $$out.case.txt)): $$(sed -n 2p $$out.txt | sed 's/^ *//' | cut -c1-160)"; \
	done
	@case=$(MACRO_GATES_SELFTEST)/enable_before_mux; mkdir -p $$case; cp -r rtl $$case/rtl; \
	patch -s -p1 -d $$case -i $(CURDIR)/$(MACRO_GATES_CASES)/enable_before_mux.patch; \
	$(SYNTH_RUN) $$case/synth $$case/rtl > $$case/synth.log 2>&1 || \
	  { echo "check-macro-gates-selftest: FAIL, enable_before_mux does not synthesize ($$case/synth.log)"; exit 1; }; \
	if $(MACRO_GATES) $$case/synth/dunker_rm.v > $$case.txt 2>&1; then \
	  echo "check-macro-gates-selftest: FAIL, enable_before_mux passed ($$case.txt)"; exit 1; fi; \
	grep -qF -f $(MACRO_GATES_CASES)/enable_before_mux.txt $$case.txt && \
	  test $$(grep -cF -f $(MACRO_GATES_CASES)/enable_before_mux.txt $$case.txt) -eq $$(wc -l < $(MACRO_GATES_CASES)/enable_before_mux.txt) || \
	  { echo "check-macro-gates-selftest: FAIL, enable_before_mux without its nine write gates ($$case.txt)"; exit 1; }; \
	echo "enable_before_mux rejected: $$(head -1 $$case.txt)"
	@echo "check-macro-gates-selftest: PASS, $$($(PYTHON) $(MACRO_GATES_CASES)/cases.py list | grep -vc '^none$$') bad netlists and one bad RTL rejected, the unchanged copy passes"
