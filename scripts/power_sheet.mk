# power data sheet: sign-off's power check on both layouts in both grades, at four workloads, each
# over its steady window; the full rate is the workload test's steady stretch
POWER_SHEET = build/power_sheet
POWER_SHEET_CONFIGS = dunker_rm_1g dunker_rm dunker_rm_square_1g dunker_rm_square
POWER_SHEET_WORKLOADS = workload load_half load_quarter idle
POWER_SHEET_JOBS ?= 6

.PHONY: power-sheet power-sheet-runs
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

power-sheet: power-sheet-runs
	$(PYTHON) scripts/power_sheet.py --sheet-root $(POWER_SHEET) --out $(POWER_SHEET)/sheet.rst --csv $(POWER_SHEET)/sheet.csv
