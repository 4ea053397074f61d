include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/flow.mk
include eco/checks.mk
include eco/handoff.mk
include scripts/release.mk
include scripts/power_sheet.mk
include scripts/cycle_identity.mk

PYTHON ?= python3
SIGNOFF ?= signoff
# the sign-off configurations of the outline's level, in both grades
CONFIG = signoff/$(LEVEL).toml
CONFIG_1G = signoff/$(LEVEL)_1g.toml

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*.f)))
UNIT_SEEDS = 1 2 3

.PHONY: all synth equiv-synth equiv-layout equiv-final unit model bench bench-1g early ci clean-flow
all: place

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json
	$(SYNTH_RUN)

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_SYNTH)

equiv-layout: $(FLOW_BUILD)/5_detail_place.v
	EQUIV_RUN_DIR=build/equiv_layout/$(LEVEL) $(EQUIV_LAYOUT) $<

# the final netlist, after the clock tree, the repairs and routing
equiv-final: $(FLOW_BUILD)/final.v
	EQUIV_RUN_DIR=build/equiv_final/$(LEVEL) $(EQUIV_LAYOUT) $<

# reference model and its directed cases
model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) model/make_cases.py --check

# the macro clock gates are SLVT cells, whose models are written from the kit's RVT ones
SIM_FLAVOR_MODELS = $(abspath $(VT_MODELS_DIR))/asap7sc7p5t_SEQ_SLVT_TT_220101.v

# unit benches, three seeds each
unit: $(VT_MODELS)
	@mkdir -p build/unit
	@for bench in $(UNIT_BENCHES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=build/unit/$$bench.$$seed.log; \
	    if $(call SIM_UNIT,tests/unit/$$bench.f,$${bench}_tb,$$seed) > $$log 2>&1; then \
	      echo "unit $$bench seed $$seed: pass"; \
	    else \
	      echo "unit $$bench seed $$seed: FAIL ($$log)"; tail -5 $$log; exit 1; \
	    fi; \
	  done; \
	done

# the window refill's own mutants, each of which the refill unit bench must fail, and the check's bad list
REFILL_MUTANTS = $(PYTHON) scripts/refill_mutants.py --sim '$(call SIM_UNIT,tests/unit/refill.f,refill_tb,1) $(call SIM_THREADS,1)'
REFILL_MUTANTS_CASE = tests/cases/refill_mutants
.PHONY: refill-mutants refill-mutants-selftest
refill-mutants: $(VT_MODELS)
	$(REFILL_MUTANTS) --mutants $(REFILL_MUTANTS_CASE)/mutants.txt --out build/refill_mutants

refill-mutants-selftest: $(VT_MODELS)
	@mkdir -p build/refill_mutants_selftest
	@if $(REFILL_MUTANTS) --mutants $(REFILL_MUTANTS_CASE)/bad.txt --out build/refill_mutants_selftest \
	  > build/refill_mutants_selftest/report.txt 2>&1; then \
	  echo "refill-mutants-selftest: FAIL, the bad list passed"; exit 1; fi
	@while read -r reason; do \
	  grep -qF -- "$$reason" build/refill_mutants_selftest/report.txt || \
	    { echo "refill-mutants-selftest: FAIL, not reported: $$reason"; exit 1; }; \
	done < $(REFILL_MUTANTS_CASE)/expected.txt
	@echo "refill-mutants-selftest: PASS, the bad list fails with its $$(wc -l < $(REFILL_MUTANTS_CASE)/expected.txt) reasons"

# the 1 GHz grade's design description: design.json with its core period, for the sign-off of that grade
DESIGN_1G = build/design_1g.json
$(DESIGN_1G): design.json scripts/grade_design.py constraints/periods.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py design.json --clock clk_core --periods constraints/periods.sdc --grade 1ghz --out $@

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# the bench runs of the 1 GHz grade, at its period
bench-1g: $(DESIGN_1G)
	$(SIGNOFF) run $(CONFIG_1G) --only lock,design,bench --out build/signoff_bench_1g

# constraints and taps on the placed design, in both grades
early: $(FLOW_BUILD)/5_detail_place.def $(DESIGN_1G)
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff_early/$(LEVEL)
	$(SIGNOFF) run $(CONFIG_1G) --early $< --out build/signoff_early/$(LEVEL)_1g

# the project's own checks on the placed design
PLACED_CHECKS = CHECK_NETLIST=$(FLOW_BUILD)/5_detail_place.v CHECK_DEF=$(FLOW_BUILD)/5_detail_place.def \
  CHECK_DB=$(FLOW_BUILD)/5_detail_place.odb
.PHONY: placed-checks
placed-checks: place
	$(MAKE) check-scan-shift check-reset check-utilization check-slvt check-macro-outputs check-spares $(PLACED_CHECKS)

# worst setup paths at SS and hold paths at FF of the final database in each mode and grade, with
# the hand-off SPEF, the worst path of each interface and the paths that the 1 GHz grade was
# closed on, in func; a report, not a check
WORST_BUILD = $(CHECKS_BUILD)/worst_paths
WORST_LIB_FILES_ss = $(LIB_FILES)
WORST_LIB_FILES_ff = $(FAST_LIB_FILES)
WORST_SDC_SUFFIX_900mhz =
WORST_SDC_SUFFIX_1ghz = _1g
WORST_REPORTS = $(foreach grade,900mhz 1ghz,$(foreach mode,func mbist shift,$(foreach corner,ss ff,\
  $(WORST_BUILD)/$(grade)/$(mode)_$(corner).txt)))
.PHONY: worst-paths
worst-paths: $(WORST_REPORTS)
	@for report in $^; do echo "$$report: $$(tail -1 $$report)"; done

$(WORST_BUILD)/%.txt: $(FLOW_BUILD)/final.odb scripts/worst_paths.tcl $(SDC_FILES) \
  $(HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef $(HANDOFF)/spef/$(HANDOFF_NAME)_ff.spef
	@mkdir -p $(@D)
	@grade=$(patsubst %/,%,$(dir $*)); name=$(notdir $*); mode=$${name%_*}; corner=$${name#*_}; \
	case $$grade in 900mhz) suffix=$(WORST_SDC_SUFFIX_900mhz) ;; 1ghz) suffix=$(WORST_SDC_SUFFIX_1ghz) ;; \
	  *) echo "worst paths: no grade $$grade"; exit 1 ;; esac; \
	CHECK_DB=$(FLOW_BUILD)/final.odb WORST_MODE=$$mode WORST_CORNER=$$corner WORST_SDC=constraints/$$mode$$suffix.sdc \
	  WORST_LIB_FILES="$(WORST_LIB_FILES_$(lastword $(subst _, ,$*)))" WORST_SPEF=$(HANDOFF)/spef/$(HANDOFF_NAME)_$$corner.spef \
	  WORST_REPORT=$@.part $(PNR_CHECK_RUN) scripts/worst_paths.tcl > $(@:.txt=.log) 2>&1 \
	  || { cat $@.part 2> /dev/null; echo "worst paths $*: FAIL, see $(@:.txt=.log)"; exit 1; }
	@mv $@.part $@

# the same tables at placement, with ideal clocks, and after the clock tree, on estimated wires
WORST_STAGE_DB_place = $(FLOW_BUILD)/5_detail_place.odb
WORST_STAGE_DB_cts = $(FLOW_BUILD)/6_clock_tree.odb
WORST_STAGE_REPORTS = $(foreach stage,place cts,$(subst $(WORST_BUILD)/,$(WORST_BUILD)_$(stage)/,$(WORST_REPORTS)))
.PHONY: worst-paths-stages
worst-paths-stages: $(WORST_STAGE_REPORTS)
	@for report in $^; do echo "$$report: $$(tail -1 $$report)"; done

define worst_stage_rule
$(WORST_BUILD)_$(1)/%.txt: $(WORST_STAGE_DB_$(1)) scripts/worst_paths.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	@grade=$$(patsubst %/,%,$$(dir $$*)); name=$$(notdir $$*); mode=$$$${name%_*}; corner=$$$${name#*_}; \
	case $$$$grade in 900mhz) suffix=$(WORST_SDC_SUFFIX_900mhz) ;; 1ghz) suffix=$(WORST_SDC_SUFFIX_1ghz) ;; \
	  *) echo "worst paths: no grade $$$$grade"; exit 1 ;; esac; \
	CHECK_DB=$(WORST_STAGE_DB_$(1)) WORST_STAGE=$(1) WORST_MODE=$$$$mode WORST_CORNER=$$$$corner \
	  WORST_SDC=constraints/$$$$mode$$$$suffix.sdc WORST_LIB_FILES="$$(WORST_LIB_FILES_$$(lastword $$(subst _, ,$$*)))" \
	  WORST_REPORT=$$@.part $(PNR_CHECK_RUN) scripts/worst_paths.tcl > $$(@:.txt=.log) 2>&1 \
	  || { cat $$@.part 2> /dev/null; echo "worst paths $(1) $$*: FAIL, see $$(@:.txt=.log)"; exit 1; }
	@mv $$@.part $$@
endef
$(foreach stage,place cts,$(eval $(call worst_stage_rule,$(stage))))

# setup slack at each macro enable pin and, where a gate clocks the port, at the gate's enable, at SS
# in func and mbist of each grade, on the final database with the hand-off SPEF
BUDGET_BUILD = $(CHECKS_BUILD)/gate_budget
BUDGET_REPORTS = $(foreach grade,900mhz 1ghz,$(foreach mode,func mbist,$(BUDGET_BUILD)/$(grade)/$(mode).txt))
.PHONY: gate-budget
gate-budget: $(BUDGET_REPORTS)
	@for report in $^; do echo "$$report: $$(tail -1 $$report)"; done

$(BUDGET_BUILD)/%.txt: $(FLOW_BUILD)/final.odb scripts/gate_budget.tcl $(SDC_FILES) $(HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef
	@mkdir -p $(@D)
	@grade=$(patsubst %/,%,$(dir $*)); mode=$(notdir $*); \
	case $$grade in 900mhz) suffix=$(WORST_SDC_SUFFIX_900mhz) ;; 1ghz) suffix=$(WORST_SDC_SUFFIX_1ghz) ;; \
	  *) echo "gate budget: no grade $$grade"; exit 1 ;; esac; \
	CHECK_DB=$(FLOW_BUILD)/final.odb BUDGET_MODE=$$mode BUDGET_SDC=constraints/$$mode$$suffix.sdc \
	  BUDGET_LIB_FILES="$(LIB_FILES)" BUDGET_SPEF=$(HANDOFF)/spef/$(HANDOFF_NAME)_ss.spef \
	  BUDGET_REPORT=$@.part $(PNR_CHECK_RUN) scripts/gate_budget.tcl > $(@:.txt=.log) 2>&1 \
	  || { cat $@.part 2> /dev/null; echo "gate budget $*: FAIL, see $(@:.txt=.log)"; exit 1; }
	@mv $@.part $@

# the enable budget's table: release 3.1's gate-budget reports, made by scripts/gate_budget.tcl on its
# layouts rebuilt from its commit, beside this release's
runs/gate_budget.rst: scripts/gate_budget.py $(wildcard runs/gate_budget_3.1/*/*/*.txt)
	$(MAKE) gate-budget
	$(MAKE) OUTLINE=square gate-budget
	$(PYTHON) scripts/gate_budget.py --kit $(PLATFORM_DIR)/lib/NLDM --cell $(CTS_MACRO_GATE) --setup 50 --release 5.0 \
	  --before 2:1=runs/gate_budget_3.1/wide --before square=runs/gate_budget_3.1/square \
	  --after 2:1=build/checks/gate_budget --after square=build/checks_square/gate_budget --out $@

# the worst-path tables of both layouts by stage, beside release 3.1's summary lines, which
# scripts/worst_paths.tcl wrote on its layouts rebuilt from its commit
runs/worst_paths.rst: scripts/worst_table.py $(wildcard runs/worst_paths_3.1/*/*/*/*.txt)
	$(MAKE) worst-paths worst-paths-stages
	$(MAKE) OUTLINE=square worst-paths worst-paths-stages
	$(PYTHON) scripts/worst_table.py --layout 2:1=build/checks --layout square=build/checks_square \
	  --before 2:1=runs/worst_paths_3.1/wide --before square=runs/worst_paths_3.1/square --out $@

# what CI runs on every landing: the sources, the 2:1 layout through placement with its checks, and
# the square's placement, floorplan check and early runs
ci: docs-check docs-check-selftest model unit refill-mutants refill-mutants-selftest bench bench-1g synth equiv-synth place flow-check flow-check-selftest \
  flow-faults equiv-layout placed-checks checks-selftest check-macro-gates check-macro-gates-selftest early ci-square

.PHONY: ci-square
ci-square: synth
	$(MAKE) OUTLINE=square place flow-check flow-check-selftest early

# both layouts as released in 6.0
RELEASE_LAYOUT_SUMS = runs/release_6.0_checksums.txt
.PHONY: release-layout
release-layout:
	grep -v "^#" $(RELEASE_LAYOUT_SUMS) | sha256sum --check --strict

# every document that the README names is there and not empty, and the record covers each configuration
.PHONY: docs-check docs-check-selftest
DOCS_CASE = tests/cases/docs_check
docs-check:
	$(PYTHON) scripts/docs_check.py

docs-check-selftest:
	@mkdir -p build/docs_check
	@if $(PYTHON) scripts/docs_check.py --root $(DOCS_CASE) > build/docs_check/selftest.txt 2>&1; then \
	  echo "docs-check-selftest: FAIL, the bad case passed (build/docs_check/selftest.txt)"; exit 1; fi
	@while read -r reason; do \
	  grep -qF "$$reason" build/docs_check/selftest.txt || \
	    { echo "docs-check-selftest: FAIL, not reported: $$reason"; exit 1; }; \
	done < $(DOCS_CASE)/expected.txt
	@echo "docs-check-selftest: PASS, the bad case fails with its $$(wc -l < $(DOCS_CASE)/expected.txt) reasons"

# every result from a clean checkout to GDS: both outlines, the whole sign-off of all eight
# configurations with --release against the committed record, SIGNOFF_JOBS side by side, the own checks
# (cycle identity with release 3.1, drop in BIST and shift in both grades, the drop check against
# sign-off's in both grades and the rail stacks under its worst points), the drop estimate at
# placement and the hand-off views of both; a failure stops none of the others, and any failure
# fails the target
SIGNOFF_CONFIGS = dunker_rm_1g dunker_rm dunker_rm_square_1g dunker_rm_square \
  dunker_rm_1g_half dunker_rm_1g_idle dunker_rm_square_1g_half dunker_rm_square_1g_idle
# Each whole run holds about 10 GB at its peak, so three go side by side, with the own checks that need
# no sign-off report beside them.
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 4
SIGNOFF_OWN_LOG = build/signoff/own_checks.txt
.PHONY: signoff signoff-own-checks
signoff:
	@failed=; \
	$(MAKE) docs-check || failed="$$failed docs-check"; \
	$(MAKE) final $(DESIGN_1G) || failed="$$failed final"; \
	$(MAKE) OUTLINE=square final || failed="$$failed final-square"; \
	$(MAKE) release-layout || failed="$$failed release-layout"; \
	mkdir -p build/signoff; \
	$(MAKE) signoff-own-checks > $(SIGNOFF_OWN_LOG) 2>&1 & own=$$!; \
	for config in $(SIGNOFF_CONFIGS); do echo $$config; done | xargs -P $(SIGNOFF_JOBS) -I {} sh -c \
	  '$(SIGNOFF) run signoff/{}.toml --release -j $(SIGNOFF_CORES) --out build/signoff/{}_release \
	    > build/signoff/{}_release.txt 2>&1; result=$$?; echo "{}: $$(tail -n 1 build/signoff/{}_release.txt)"; exit $$result' \
	  || failed="$$failed sign-off-runs"; \
	wait $$own || failed="$$failed own-checks"; \
	grep -E ": (PASS|FAIL)|Error" $(SIGNOFF_OWN_LOG); \
	for outline in wide square; do \
	  $(MAKE) OUTLINE=$$outline check-ir-calibration check-rail-stacks || failed="$$failed ir-calibration-$$outline"; \
	  $(MAKE) OUTLINE=$$outline IR_GRADE=900mhz check-ir-calibration || failed="$$failed ir-calibration-$$outline-900mhz"; \
	done; \
	$(MAKE) check-ir-calibration-selftest || failed="$$failed ir-calibration-selftest"; \
	if test -z "$$failed"; then echo "make signoff: PASS"; else echo "make signoff: FAIL,$$failed"; exit 1; fi

# the own checks that need no sign-off report, run beside the sign-off runs
signoff-own-checks:
	@failed=; \
	$(MAKE) cycle-identity cycle-identity-gate-selftest || failed="$$failed cycle-identity"; \
	for outline in wide square; do \
	  $(MAKE) OUTLINE=$$outline -k checks || failed="$$failed checks-$$outline"; \
	  $(MAKE) OUTLINE=$$outline IR_GRADE=900mhz check-ir-modes || failed="$$failed ir-modes-$$outline-900mhz"; \
	  $(MAKE) OUTLINE=$$outline ir || failed="$$failed ir-$$outline"; \
	  $(MAKE) OUTLINE=$$outline equiv-layout equiv-final equiv-final-release check-macro-gates || \
	    failed="$$failed equivalence-$$outline"; \
	  $(MAKE) OUTLINE=$$outline handoff || failed="$$failed handoff-$$outline"; \
	done; \
	$(MAKE) equiv-release equiv-release-1.2 || failed="$$failed equiv-release"; \
	if test -z "$$failed"; then echo "own checks: PASS"; else echo "own checks: FAIL,$$failed"; exit 1; fi

clean-flow:
	rm -rf $(FLOW_BUILD)
