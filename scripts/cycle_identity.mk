# cycle identity at the ports against release 3.1, and gate edges at the macro clock pins
CYCLE_IDENTITY_BUILD = build/cycle_identity
CYCLE_IDENTITY_RELEASE = 3.1
CYCLE_IDENTITY_JOBS ?= 4
CYCLE_IDENTITY_SEED ?= 1
# the runs beyond design.json's, one word of plusargs each
CYCLE_IDENTITY_EXTRA_RUNS = +test=load_quarter +test=idle
# each grade's design description gives the bench's clk_core period
CYCLE_IDENTITY_GRADES = 900mhz=design.json 1ghz=build/design_1g.json
CYCLE_IDENTITY_PROBE = scripts/cycle_identity_probe.sv
# selftest faults
CYCLE_IDENTITY_CASE = tests/cases/cycle_identity/late_write_gate.patch
CYCLE_IDENTITY_GATE_CASE = tests/cases/cycle_identity/gate_test_enable_stuck.patch
CYCLE_IDENTITY_GATE_PINS = u_pending_queue.u_lane*.u_macro/rclk

# the simulator on the file list that the script writes into each tree (tb/bench.f and the probe)
CYCLE_IDENTITY_SIM = $(call SIM_UNIT,files.f,dunker_rm_tb,$(CYCLE_IDENTITY_SEED)) $(call SIM_THREADS,1)
# $(call cycle_identity_run,OUT,CANDIDATE,CANDIDATE_LABEL) with the release's tree in OUT/src
cycle_identity_run = $(PYTHON) scripts/cycle_identity.py --design design.json \
  $(addprefix --grade ,$(CYCLE_IDENTITY_GRADES)) $(addprefix --extra-run ,$(CYCLE_IDENTITY_EXTRA_RUNS)) \
  --sim '$(CYCLE_IDENTITY_SIM)' --probe $(CYCLE_IDENTITY_PROBE) --seed $(CYCLE_IDENTITY_SEED) \
  --jobs $(CYCLE_IDENTITY_JOBS) --reference $(1)/src/release --reference-label release-$(CYCLE_IDENTITY_RELEASE) \
  --candidate $(2) --candidate-label $(3) --out $(1)

# $(call cycle_identity_trees,OUT): the release's RTL and bench (its commit in scripts/release.mk) into
# OUT/src/release, the working tree's into OUT/src/working
define cycle_identity_trees
rm -rf $(1)
mkdir -p $(1)/src/release $(1)/src/working
git archive $(RELEASE_COMMIT_$(CYCLE_IDENTITY_RELEASE)) rtl tb | tar -x -C $(1)/src/release
git rev-parse '$(RELEASE_COMMIT_$(CYCLE_IDENTITY_RELEASE))^{commit}' > $(1)/src/release/commit.txt
cp -r rtl tb $(1)/src/working/
endef

.PHONY: cycle-identity cycle-identity-selftest cycle-identity-gate-selftest cycle-identity-release
cycle-identity-release:
	$(call release_commit,cycle-identity,$(CYCLE_IDENTITY_RELEASE))

cycle-identity: cycle-identity-release $(VT_MODELS) build/design_1g.json
	$(call cycle_identity_trees,$(CYCLE_IDENTITY_BUILD)/check)
	$(call cycle_identity_run,$(CYCLE_IDENTITY_BUILD)/check,$(CYCLE_IDENTITY_BUILD)/check/src/working,working)

# the working tree's RTL with the fault must fail, naming the first differing cycle and port
cycle-identity-selftest: cycle-identity-release $(VT_MODELS) build/design_1g.json
	$(call cycle_identity_trees,$(CYCLE_IDENTITY_BUILD)/selftest)
	patch -s -p1 -d $(CYCLE_IDENTITY_BUILD)/selftest/src/working -i $(CURDIR)/$(CYCLE_IDENTITY_CASE)
	$(call cycle_identity_run,$(CYCLE_IDENTITY_BUILD)/selftest,$(CYCLE_IDENTITY_BUILD)/selftest/src/working,late-gate) \
	  --expect-difference

# the pending queue's read gates passing every edge must fail the gate-edge check at those pins alone
cycle-identity-gate-selftest: cycle-identity-release $(VT_MODELS) build/design_1g.json
	$(call cycle_identity_trees,$(CYCLE_IDENTITY_BUILD)/gate_selftest)
	patch -s -p1 -d $(CYCLE_IDENTITY_BUILD)/gate_selftest/src/working -i $(CURDIR)/$(CYCLE_IDENTITY_GATE_CASE)
	$(call cycle_identity_run,$(CYCLE_IDENTITY_BUILD)/gate_selftest,$(CYCLE_IDENTITY_BUILD)/gate_selftest/src/working,gate-stuck) \
	  --expect-gate-failure '$(CYCLE_IDENTITY_GATE_PINS)'
