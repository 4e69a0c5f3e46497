# Flat timing across the hierarchy, against the top on the bank's views, one corner a session

FLAT_BUILD = build/flat/$(VARIANT)
FLAT_BANK = build/bank/$(VARIANT)/results
FLAT_TOP = build/top/$(VARIANT)/results
FLAT_VIEWS = build/bank/$(VARIANT)/abstract
FLAT_RING_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
# Both levels as they are signed off
FLAT_BANK_STAGE = $(BANK_SIGNOFF_STAGE)
FLAT_TOP_STAGE = $(TOP_SIGNOFF_STAGE)
FLAT_INPUTS = $(FLAT_BANK)/$(FLAT_BANK_STAGE).v $(FLAT_BANK)/$(FLAT_BANK_STAGE).spef $(FLAT_TOP)/$(FLAT_TOP_STAGE).v \
	$(FLAT_TOP)/$(FLAT_TOP_STAGE).spef \
	constraints/eresma_btb.func.sdc scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing: $(FLAT_BUILD)/summary.txt

$(FLAT_BUILD)/summary.txt: $(FLAT_INPUTS) $(FLAT_VIEWS)/eresma_bank_slow.lib
	mkdir -p $(FLAT_BUILD)
	for corner in SLOW TYPICAL FAST; do \
		name=$$(echo $$corner | tr A-Z a-z); \
		libs="$(call corner_libs,$${corner}) $(FLAT_RING_LIB)"; \
		for views in 0 1; do \
			FLAT_CORNER=$$name FLAT_VIEWS=$$views FLAT_LIBS="$$libs" \
			FLAT_BANK_NETLIST=$(FLAT_BANK)/$(FLAT_BANK_STAGE).v FLAT_BANK_SPEF=$(FLAT_BANK)/$(FLAT_BANK_STAGE).spef \
			FLAT_BANK_VIEW=$(FLAT_VIEWS)/eresma_bank_$$name.lib \
			FLAT_TOP_NETLIST=$(FLAT_TOP)/$(FLAT_TOP_STAGE).v FLAT_TOP_SPEF=$(FLAT_TOP)/$(FLAT_TOP_STAGE).spef \
			FLAT_SDC=constraints/eresma_btb.func.sdc \
				sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$$name.views$$views.log 2>&1 || exit 1; \
			grep -q '^FLAT RESULT' $(FLAT_BUILD)/$$name.views$$views.log || \
				{ echo "flat timing: no result in $(FLAT_BUILD)/$$name.views$$views.log"; exit 1; }; \
		done; \
	done
	grep -h '^FLAT ' $(FLAT_BUILD)/*.log > $@.tmp
	cat $@.tmp
	@# Flat, both levels in place, every corner must meet setup and hold
	@awk '/^FLAT RESULT/ && /views=0/ { n++; split($$0, f, /[ =]/); \
		for (i = 1; i < length(f); i++) if (f[i] ~ /^(setup|hold)_wns_ps$$/ && f[i + 1] + 0 < 0) bad++ } \
		END { if (n != 3) { print "FLAT FAIL: " n " flat corners read, expected 3"; exit 1 } \
		if (bad) { print "FLAT FAIL: " bad " negative worst slacks"; exit 1 } print "FLAT PASS" }' $@.tmp
	mv $@.tmp $@
