# the project's own checks on the ECO database

ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CHECKS_RECORD = $(ECO_RECORD)
ECO_CHECKS_LEFT = $(ECO_LEFT)
ECO_CHAINS = $(FLOW_BUILD)/scan_chains

# The change leaves the floorplan and the scan chains as the base stitched them, so the
# floorplan DEF and the chain descriptions come from the base build. FLOW_BUILD is given as an
# absolute path because the base flow's rules would otherwise name the ECO's own files.
ECO_CHECK_SETTINGS = FLOW_BUILD=$(abspath $(ECO_FLOW)) CHECKS_BUILD=$(ECO_CHECKS) \
  CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_DEF=$(ECO_FLOW)/final.def CHECK_DB=$(ECO_FLOW)/final.odb \
  FLOORPLAN_DEF=$(FLOW_BUILD)/3_spares.def CHECK_CHAINS=$(ECO_CHAINS) \
  SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST))

.PHONY: eco-checks eco-check-spares eco-check-scan-shift eco-masks eco-masks-selftest eco-checks-selftest

# every check runs, and any failure fails the target
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-check-spares || status=1; \
	$(MAKE) --no-print-directory eco-check-scan-shift || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-reset check-utilization check-slvt check-clock-tree \
	  check-macro-outputs || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) -o check-scan-shift check-ir-modes || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status

# spare cells against the plan, with the used ones against the change record
eco-check-spares:
	@$(MAKE) --no-print-directory check-spares $(ECO_CHECK_SETTINGS) SPARES_RECORD=$(ECO_CHECKS_RECORD) \
	  SPARES_LEFT=$(ECO_CHECKS_LEFT)

# scan shift through the ECO netlist, then each used spare flop found on an intact chain
ECO_SHIFT = $(ECO_CHECKS)/scan_shift
eco-check-scan-shift:
	@mkdir -p $(ECO_SHIFT)
	@$(MAKE) --no-print-directory check-scan-shift $(ECO_CHECK_SETTINGS) > $(ECO_SHIFT)/check.log 2>&1; status=$$?; \
	grep -E '^(chain |activity |scan shift: )' $(ECO_SHIFT)/check.log > $(ECO_SHIFT)/summary.txt; \
	cat $(ECO_SHIFT)/summary.txt; \
	test $$status -eq 0 || { echo "eco scan shift: FAIL, the shift failed, see $(ECO_SHIFT)/check.log"; exit 1; }
	@awk -F'"' -v record=$(ECO_CHECKS_RECORD) -v shift=$(ECO_SHIFT)/summary.txt ' \
	  BEGIN { \
	    while ((getline line < record) > 0) { split(line, field, ","); \
	      if (field[1] == "spare" && field[4] ~ /^SDF/) { flops[++count] = field[2]; wanted[field[2]] = 1 } } \
	    while ((getline line < shift) > 0) { split(line, word, " "); \
	      if (word[1] == "chain") state[word[2]] = line ~ /: intact$$/ ? "intact" : "not intact" } \
	  } \
	  FNR == 1 { chain = FILENAME; sub(/.*chain_/, "", chain); sub(/\.json$$/, "", chain); position = 0 } \
	  $$2 == "length" { value = $$3; gsub(/[^0-9]/, "", value); length_of[chain] = value + 0 } \
	  $$2 == "instance" { position++; if ($$4 in wanted) { on[$$4] = chain; at[$$4] = position } } \
	  END { \
	    if (count == 0) { print "eco scan shift: FAIL, no used spare flop in " record; exit 1 } \
	    for (number = 1; number <= count; number++) { name = flops[number]; \
	      if (!(name in on)) { print name ": on no chain"; missed++; continue } \
	      result = (on[name] in state) ? state[on[name]] : "without a result"; \
	      printf "%s: chain %d, flop %d of %d from scan_in, %s\n", name, on[name], at[name], length_of[on[name]], result; \
	      if (result != "intact") missed++ } \
	    if (missed) { printf "eco scan shift: FAIL, %d of %d used spare flops not shifted through\n", missed, count; exit 1 } \
	    printf "eco scan shift: PASS, %d of %d used spare flops of %s shifted through\n", count, count, record \
	  }' $(ECO_CHAINS)/chain_*.json > $(ECO_SHIFT)/flops.txt; status=$$?; \
	cat $(ECO_SHIFT)/flops.txt | tee -a $(ECO_SHIFT)/summary.txt; \
	test $$status -eq 0 && tail -1 $(ECO_SHIFT)/flops.txt | grep -q '^eco scan shift: PASS'

# layers of the base and the ECO layout; a metal-only change may touch M1 to M7 and V1 to V6
ECO_MASK_LAYERS = M1-M7 V1-V6
ECO_MASKS = $(PYTHON) scripts/gds_layers.py --layer-map $(LAYER_MAP) --jobs 4
eco-masks:
	$(ECO_MASKS) --allow $(ECO_MASK_LAYERS) --out $(ECO_CHECKS)/masks.txt $(FLOW_BUILD)/final.gds $(ECO_FLOW)/final.gds

# the comparison must fail on an M8 shape and on a file cut short, both written at test time
ECO_SELFTEST = $(ECO_CHECKS)/selftest
ECO_MASKS_CASE = $(ECO_SELFTEST)/gds_layers
eco-masks-selftest: SELFTEST = $(ECO_SELFTEST)
eco-masks-selftest:
	@mkdir -p $(ECO_MASKS_CASE)
	@$(PYTHON) tests/cases/gds_layers/make_case.py $(ECO_MASKS_CASE)
	@$(call expect_failure,gds_layers,$(ECO_MASKS) --allow $(ECO_MASK_LAYERS) --out $(ECO_MASKS_CASE)/added_m8.txt \
	  $(ECO_MASKS_CASE)/before.gds $(ECO_MASKS_CASE)/after.gds)
	@$(call expect_failure,gds_layers/unreadable,$(ECO_MASKS) --allow $(ECO_MASK_LAYERS) \
	  --out $(ECO_MASKS_CASE)/unreadable.txt $(ECO_MASKS_CASE)/before.gds $(ECO_MASKS_CASE)/truncated.gds)

# the spare check with a change record: a used spare left on its tie
eco-checks-selftest: SELFTEST = $(ECO_SELFTEST)
eco-checks-selftest: eco-masks-selftest
	@mkdir -p $(ECO_SELFTEST)/spares/used_tied
	@$(call expect_failure,spares/used_tied,CHECK_DB=tests/cases/spares/used_tied/used_tied.def \
	  SPARES_RECORD=tests/cases/spares/used_tied/record.csv SPARES_LEFT=tests/cases/spares/used_tied/spares_left.txt \
	  SPARES_REPORT=$(ECO_SELFTEST)/spares/used_tied/summary.txt $(SPARES_CASE_PLAN) \
	  $(call layout_check,scripts/spare_check.tcl,$(ECO_SELFTEST)/spares/used_tied/summary.txt,$(ECO_SELFTEST)/spares/used_tied/check.log))
