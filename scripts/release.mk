# equivalence of the synthesized netlist with release 1.2's RTL, register by register

RELEASE_TAG = v1.2
RELEASE_LABEL = release 1.2
RELEASE_BUILD = build/release_1.2
RELEASE_RTL = $(RELEASE_BUILD)/rtl
RELEASE_SOURCE = $(RELEASE_BUILD)/commit.txt
RELEASE_THREADS ?= 4
RELEASE_SELFTEST = build/equiv_release_selftest
RELEASE_CASE = tests/cases/equiv_release/ten_events

.PHONY: equiv-release equiv-release-selftest release-tag

release-tag:
	@git rev-parse -q --verify 'refs/tags/$(RELEASE_TAG)^{commit}' > /dev/null || \
	  { echo "equiv-release: tag $(RELEASE_TAG) is missing from this clone; fetch the tags (git fetch --tags)"; exit 1; }

# the release's sources: the tag's RTL with the tag's own RTL patch applied
$(RELEASE_SOURCE): scripts/release.mk | release-tag
	rm -rf $(RELEASE_RTL) $(RELEASE_BUILD)/eco
	mkdir -p $(RELEASE_BUILD)
	git archive $(RELEASE_TAG) rtl eco/rtl.patch | tar -x -C $(RELEASE_BUILD)
	patch -s -p1 -d $(RELEASE_BUILD) -i eco/rtl.patch
	git rev-parse '$(RELEASE_TAG)^{commit}' > $@

equiv-release: release-tag synth $(RELEASE_SOURCE)
	EQUIV_RUN_DIR=build/equiv_release EQUIV_THREADS=$(RELEASE_THREADS) \
	  $(EQUIV_RELEASE) $(RELEASE_RTL) "$(RELEASE_LABEL)"

# the release's RTL with a result queue one event deeper must fail, naming the changed registers
equiv-release-selftest: release-tag synth $(RELEASE_SOURCE)
	rm -rf $(RELEASE_SELFTEST)
	mkdir -p $(RELEASE_SELFTEST)
	cp -r $(RELEASE_RTL) $(RELEASE_SELFTEST)/rtl
	patch -s -p1 -d $(RELEASE_SELFTEST) -i $(CURDIR)/$(RELEASE_CASE).patch
	@if EQUIV_RUN_DIR=$(RELEASE_SELFTEST)/run EQUIV_THREADS=$(RELEASE_THREADS) \
	  $(EQUIV_RELEASE) $(RELEASE_SELFTEST)/rtl "$(RELEASE_LABEL)" > $(RELEASE_SELFTEST)/run.log 2>&1; then \
	  echo "equiv-release-selftest: FAIL, the deeper queue passed ($(RELEASE_SELFTEST)/run.log)"; exit 1; \
	fi
	@test -s $(RELEASE_SELFTEST)/run/summary.txt || \
	  { echo "equiv-release-selftest: FAIL, no summary ($(RELEASE_SELFTEST)/run.log)"; exit 1; }
	@missing=0; \
	while read -r register; do \
	  awk -v register="$$register" '$$2 == register { found = 1 } END { exit !found }' $(RELEASE_SELFTEST)/run/summary.txt || \
	    { echo "not named: $$register"; missing=$$((missing + 1)); }; \
	done < $(RELEASE_CASE).registers; \
	head -3 $(RELEASE_SELFTEST)/run/summary.txt; \
	if [ $$missing -ne 0 ]; then echo "equiv-release-selftest: FAIL, $$missing changed registers not named"; exit 1; fi; \
	echo "equiv-release-selftest: PASS, the deeper queue fails with its $$(wc -l < $(RELEASE_CASE).registers) changed registers named"
