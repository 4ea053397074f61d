# a metal-only change on the final layout that the flow builds from these sources

ECO_FLOW = $(ECO_BUILD)/flow
ECO_BASE = $(FLOW_BUILD)/final.odb
ECO_MAP = $(ECO_BUILD)/map
ECO_RECORD = $(ECO_FLOW)/record.csv
ECO_LEFT = $(ECO_FLOW)/spares_left.txt
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) ECO_RECORD=$(ECO_RECORD)

# the change: its logic written between the base's nets, its constraints and the binding of its ports
ECO_DELTA_SOURCE ?=
ECO_DELTA_SDC ?=
ECO_BINDING ?=
ECO_DELTA = $(ECO_MAP)/$(basename $(notdir $(ECO_DELTA_SOURCE))).v

# checksums of the base's final DEF and GDS, taken when its release is built
ECO_BASE_SUMS ?= runs/release_2.0_checksums.txt

# every master of the spares; release 1.2 left out AOI22 and OAI22, of which a cluster then held two
ECO_MAP_MASTERS = DFFHQNx1_ASAP7_75t_L NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
  XNOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R

$(ECO_FLOW) $(ECO_FLOW)/logs:
	mkdir -p $@

# the base must be the released layout, byte for byte
$(ECO_FLOW)/base.ok: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(wildcard $(ECO_BASE_SUMS)) | $(ECO_FLOW)
	@test -f $(ECO_BASE_SUMS) || { echo "eco base: FAIL, no checksums $(ECO_BASE_SUMS)"; exit 1; }
	grep -v '^#' $(ECO_BASE_SUMS) | sha256sum --check --strict
	touch $@

# the changed logic on the spares' masters, and each cell on its spare
$(ECO_DELTA): $(ECO_DELTA_SOURCE) $(ECO_DELTA_SDC) tools/eco_map.tcl eco/flow.mk
	@test -n "$(ECO_DELTA_SOURCE)" -a -n "$(ECO_DELTA_SDC)" -a -n "$(ECO_BINDING)" \
	  || { echo "eco map: FAIL, the change is not given (ECO_DELTA_SOURCE, ECO_DELTA_SDC, ECO_BINDING)"; exit 1; }
	@mkdir -p $(ECO_MAP)
	$(ECO_MAP_RUN) $(ECO_DELTA_SOURCE) $(ECO_DELTA_SDC) $(ECO_MAP) $(ECO_MAP_MASTERS) > $(ECO_MAP)/map.log 2>&1 \
	  || { tail -20 $(ECO_MAP)/map.log; exit 1; }

$(ECO_RECORD): $(ECO_FLOW)/base.ok $(ECO_DELTA) $(ECO_BINDING) scripts/eco_assign.py
	$(PYTHON) scripts/eco_assign.py $(FLOW_BUILD)/final.def $(ECO_DELTA) $(ECO_BINDING) $@ $(ECO_LEFT)

ECO_STAGE_COMMON = $(ECO_FLOW)/base.ok $(ECO_RECORD) $(FLOW_DIR)/eco_connect.tcl $(FLOW_COMMON) | $(ECO_FLOW)/logs

$(ECO_FLOW)/1_eco_connect.odb: $(FLOW_DIR)/eco.tcl $(ECO_STAGE_COMMON)
	$(ECO_ENV) $(FLOW_RUN) -log $(ECO_FLOW)/logs/1_eco_connect.log $(FLOW_DIR)/eco.tcl

$(ECO_FLOW)/2_eco_route.odb: $(ECO_FLOW)/1_eco_connect.odb $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/timing.tcl $(FLOW_SDC) $(ECO_STAGE_COMMON)
	$(ECO_ENV) $(FLOW_RUN) -log $(ECO_FLOW)/logs/2_eco_route.log $(FLOW_DIR)/eco_route.tcl

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/2_eco_route.odb $(FLOW_DIR)/eco_finish.tcl $(FLOW_COMMON)
	$(ECO_ENV) $(FLOW_RUN) -log $(ECO_FLOW)/logs/3_eco_finish.log $(FLOW_DIR)/eco_finish.tcl
	cp $(FLOW_BUILD)/power_sources.toml $(ECO_FLOW)/power_sources.toml

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(FLOW_DIR)/gds.py
	$(PYTHON) $(FLOW_DIR)/gds.py $(ECO_FLOW)/final.def $@ > $(ECO_FLOW)/logs/4_gds.log

.PHONY: eco-record eco-final
eco-record: $(ECO_RECORD)
eco-final: $(ECO_FLOW)/final.gds $(ECO_SYNTH_NETLIST)

# the registers that the patched RTL changes, and the cones behind them, for the run record
$(ECO_BUILD)/cones.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $@

.PHONY: eco-cones
eco-cones: $(ECO_BUILD)/cones.txt

# the ECO's routed netlist proved equal to the patched RTL, with scan held off
# The proof pairs registers by name, so each used spare flop takes the name of
# the register that it implements, in the copy that the proof reads.
ECO_SCOPE = u_csr
$(ECO_BUILD)/rename.txt: $(ECO_RECORD)
	awk -F, '$$1 == "spare" && $$4 ~ /^SDFH/ { print $$2, "$(ECO_SCOPE)." $$5 }' $< > $@
	test -s $@

.PHONY: eco-equiv-layout
eco-equiv-layout: $(ECO_FLOW)/final.v $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/rename.txt
	EQUIV_RTL_DIR=$(ECO_SRC)/rtl EQUIV_SYNTH_DIR=$(ECO_SYNTH) EQUIV_RUN_DIR=$(ECO_BUILD)/equiv_layout \
	  EQUIV_RENAME=$(ECO_BUILD)/rename.txt $(EQUIV_LAYOUT) $<

# what CI adds for a change: the patched copy's model, benches, mutants and
# synthesis proof, then the ECO stage on the base, its proof and the spare and
# mask checks
.PHONY: eco-ci
eco-ci: eco-model eco-unit eco-bench eco-mutants eco-mutants-selftest eco-synth eco-equiv-synth \
  eco-final eco-equiv-layout eco-check-spares eco-masks

# WINDOW_PEAK of release 1.2 mapped with every spare master and assigned on a base, without the
# edit, then once more on the spares that the first leaves: how the spare plan serves two changes
# of its size
ECO_TRIAL = $(ECO_BUILD)/trial
ECO_TRIAL_BASE ?= $(FLOW_BUILD)/final.def
ECO_TRIAL_SOURCE = eco/window_peak_delta.sv
ECO_TRIAL_SDC = eco/window_peak_delta.sdc
ECO_TRIAL_BINDING = eco/binding_trial.txt
ECO_TRIAL_DELTA = $(ECO_TRIAL)/map/window_peak_delta.v

$(ECO_TRIAL_DELTA): $(ECO_TRIAL_SOURCE) $(ECO_TRIAL_SDC) tools/eco_map.tcl eco/flow.mk
	@mkdir -p $(@D)
	$(ECO_MAP_RUN) $(ECO_TRIAL_SOURCE) $(ECO_TRIAL_SDC) $(@D) $(ECO_MAP_MASTERS) > $(@D)/map.log 2>&1 \
	  || { tail -20 $(@D)/map.log; exit 1; }

ECO_TRIAL_ASSIGN = $(PYTHON) scripts/eco_assign.py $(ECO_TRIAL_BASE) $(ECO_TRIAL_DELTA) $(ECO_TRIAL_BINDING)
ECO_TRIAL_BLOCK = --block $(foreach pattern,$(SPARE_CSR_INSTANCES),'$(pattern)')

$(ECO_TRIAL)/record.csv: $(ECO_TRIAL_BASE) $(ECO_TRIAL_DELTA) $(ECO_TRIAL_BINDING) scripts/eco_assign.py
	$(ECO_TRIAL_ASSIGN) $@.part $(ECO_TRIAL)/spares_left.txt --summary $(ECO_TRIAL)/summary.txt $(ECO_TRIAL_BLOCK)
	mv $@.part $@

$(ECO_TRIAL)/second/record.csv: $(ECO_TRIAL)/record.csv
	@mkdir -p $(@D)
	$(ECO_TRIAL_ASSIGN) $@.part $(@D)/spares_left.txt --summary $(@D)/summary.txt --taken $< $(ECO_TRIAL_BLOCK)
	mv $@.part $@

.PHONY: eco-trial
eco-trial: $(ECO_TRIAL)/record.csv $(ECO_TRIAL)/second/record.csv
	@cat $(ECO_TRIAL)/summary.txt
	@echo
	@cat $(ECO_TRIAL)/second/summary.txt
