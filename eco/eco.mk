# a change in metal alone on the base layers of the released layout
# The frozen sources stay as they are. The change's patches in eco/ apply to a
# copy under build/eco/src, which the ECO's synthesis, benches and sign-off read.

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests design.json
ECO_COPIED_FILES := $(shell find rtl tb model tests -type f) design.json
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH)/dunker_rm.v

# patched copy
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk eco/copy_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py design.json $(ECO_SRC) > $@.part
	mv $@.part $@

.PHONY: eco-src eco-synth eco-equiv-synth
eco-src: $(ECO_SRC)/design.json

# synthesis of the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json $(SDC_FILES) tools/synth.tcl
	$(SYNTH) tools/synth.tcl $(ECO_SYNTH) $(ECO_SRC)/rtl

eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	EQUIV_RTL_DIR=$(ECO_SRC)/rtl EQUIV_SYNTH_DIR=$(ECO_SYNTH) EQUIV_RUN_DIR=$(ECO_BUILD)/equiv_synth $(EQUIV_SYNTH)

# checks of the patched copy: model tests, unit benches, bench runs and the own mutants of the new
# register. Each simulator run is held to one thread, so that ECO_JOBS of them go side by side.
ECO_CHECKS ?= $(ECO_BUILD)/checks
ECO_JOBS ?= 4
ECO_UNIT_SEEDS = 1 2 3
ECO_SIM_BENCH = $(call SIM_UNIT,tb/bench.f,dunker_rm_tb,1) $(call SIM_THREADS,1)
ECO_SIM_CONTROL = $(call SIM_UNIT,tests/unit/control.f,control_tb,1) $(call SIM_THREADS,1)
ECO_RUNS = $(PYTHON) scripts/eco_mutants.py --source $(ECO_SRC) --bench '$(ECO_SIM_BENCH)' --jobs $(ECO_JOBS)

.PHONY: eco-model eco-unit eco-bench eco-mutants eco-mutants-selftest
eco-model: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --check

eco-unit: $(ECO_SRC)/design.json $(VT_MODELS)
	@mkdir -p $(ECO_CHECKS)/unit
	@logs=$(abspath $(ECO_CHECKS))/unit; lists=$$(ls $(ECO_SRC)/tests/unit/*.f) || exit 1; \
	for list in $$lists; do \
	  bench=$$(basename $$list .f); \
	  for seed in $(ECO_UNIT_SEEDS); do \
	    log=$$logs/$$bench.$$seed.log; \
	    if (cd $(ECO_SRC) && $(call SIM_UNIT,tests/unit/$$bench.f,$${bench}_tb,$$seed) $(call SIM_THREADS,1)) > $$log 2>&1; then \
	      echo "eco unit $$bench seed $$seed: pass"; \
	    else \
	      echo "eco unit $$bench seed $$seed: FAIL ($$log)"; tail -5 $$log; exit 1; \
	    fi; \
	  done; \
	done

eco-bench: $(ECO_SRC)/design.json $(VT_MODELS)
	$(ECO_RUNS) --out $(ECO_CHECKS)/bench

eco-mutants: $(ECO_SRC)/design.json eco/mutants.txt $(VT_MODELS)
	$(ECO_RUNS) --out $(ECO_CHECKS)/mutants --unit 'control=$(ECO_SIM_CONTROL)' --mutants eco/mutants.txt

# the run must fail on its bad list: a mutant that changes nothing, one whose text is not in the RTL,
# and one listed as equivalent that the benches catch
ECO_MUTANTS_BAD = $(ECO_SRC)/tests/cases/eco_mutants_bad.txt
eco-mutants-selftest: $(ECO_SRC)/design.json $(VT_MODELS)
	@mkdir -p $(ECO_CHECKS)
	@log=$(ECO_CHECKS)/mutants_selftest.log; \
	if $(ECO_RUNS) --out $(ECO_CHECKS)/mutants_selftest --mutants $(ECO_MUTANTS_BAD) > $$log 2>&1; then \
	  echo "eco mutants selftest: FAIL, the run passed its bad list ($$log)"; exit 1; \
	fi; \
	for verdict in 'unchanged .*SURVIVED' 'missing .*NOT APPLIED' 'caught_as_equivalent .*LISTED EQUIVALENT, BUT CAUGHT'; do \
	  grep -q "^$$verdict" $$log || { echo "eco mutants selftest: FAIL, no verdict '$$verdict' ($$log)"; exit 1; }; \
	done; \
	echo "eco mutants selftest: pass, the run fails its bad list with each of its three verdicts"
