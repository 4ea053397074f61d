# power data sheet: sign-off's power check on both layouts in both grades, at four workloads, each
# over its steady window; the full rate is the workload test's steady stretch
POWER_SHEET = build/power_sheet
POWER_SHEET_CONFIGS = dunker_rm_1g dunker_rm dunker_rm_square_1g dunker_rm_square
POWER_SHEET_WORKLOADS = workload load_half load_quarter idle
POWER_SHEET_JOBS ?= 6

.PHONY: power-sheet power-sheet-runs power-sheet-selftest
power-sheet-runs: build/design_1g.json
	@for layout in build/flow/final.def build/flow_square/final.def; do \
	  test -f $$layout || { echo "power-sheet: no $$layout, build both layouts first (make signoff)"; exit 1; }; \
	done
	@for config in $(POWER_SHEET_CONFIGS); do \
	  for workload in $(POWER_SHEET_WORKLOADS); do echo $$config $$workload; done; \
	done | xargs -P $(POWER_SHEET_JOBS) -n 2 sh -c 'mkdir -p $(POWER_SHEET)/$$0; \
	  $(SIGNOFF) run signoff/$$0.toml --only power -D workload=+test=$$1 -D window_start=steady_start_ns \
	    -D window_end=steady_end_ns --out $(POWER_SHEET)/$$0/$$1 > $(POWER_SHEET)/$$0/$$1.txt 2>&1; \
	  status=$$?; echo "power-sheet $$0 $$1: $$(tail -n 1 $(POWER_SHEET)/$$0/$$1.txt)"; exit $$status'

# the sheet sets the release's figures beside those of the earlier release's committed sheet, and lists
# the totals of every sign-off configuration's newest run
POWER_SHEET_RELEASE = 5.0
POWER_SHEET_BEFORE = 4.0=runs/power_sheet_4.0.rst
POWER_SHEET_SIGNOFF = build/signoff

power-sheet: power-sheet-runs
	$(PYTHON) scripts/power_sheet.py --sheet-root $(POWER_SHEET) --release $(POWER_SHEET_RELEASE) \
	  --before $(POWER_SHEET_BEFORE) --signoff-root $(POWER_SHEET_SIGNOFF) \
	  --out $(POWER_SHEET)/sheet.rst --csv $(POWER_SHEET)/sheet.csv

# release 3.1's idle run of dunker_rm_1g, cut down to the macros' rows of the instance report and their
# input pins' activity, must fail the gate check, because every macro is clocked on every cycle there
# while its enables stay low; the macros' Liberty comes from the kit into a copy of the case
POWER_SHEET_CASE = tests/cases/power_sheet
POWER_SHEET_CASE_COPY = build/power_sheet_selftest/case
power-sheet-selftest:
	@rm -rf $(POWER_SHEET_CASE_COPY)
	@mkdir -p $(POWER_SHEET_CASE_COPY)
	@cp -r $(POWER_SHEET_CASE)/dunker_rm_1g_idle $(POWER_SHEET_CASE_COPY)/
	@index=0; for macro in $(PENDING_MACRO) $(PAYLOAD_MACRO) $(LOG_MACRO); do \
	  cp $(PLATFORM_DIR)/lib/NLDM/$$macro.lib $(POWER_SHEET_CASE_COPY)/dunker_rm_1g_idle/power/macro$$index.lib || exit 1; \
	  index=$$((index + 1)); \
	done
	@log=$(POWER_SHEET)/selftest.txt; \
	test -s $(POWER_SHEET_CASE)/expected.txt || \
	  { echo "power-sheet-selftest: FAIL, no $(POWER_SHEET_CASE)/expected.txt"; exit 1; }; \
	if $(PYTHON) scripts/power_sheet.py --gates-only --run dunker_rm_1g/idle=$(POWER_SHEET_CASE_COPY)/dunker_rm_1g_idle \
	  > $$log 2>&1; then \
	  echo "power-sheet-selftest: FAIL, the ungated case passed ($$log)"; exit 1; fi; \
	while IFS= read -r reason; do \
	  grep -qF "$$reason" $$log || { echo "power-sheet-selftest: FAIL, not reported: $$reason ($$log)"; exit 1; }; \
	done < $(POWER_SHEET_CASE)/expected.txt; \
	echo "power-sheet-selftest: PASS, the ungated case fails with its $$(wc -l < $(POWER_SHEET_CASE)/expected.txt) reasons"
