# Hand-off views of each level and revision

# The views are packed from the databases that the sign-off runs judged, and nothing here
# rebuilds a level. A missing database fails its target, so a changed script can never slip a
# new layout under the manifest.
HANDOFF = build/handoff
HANDOFF_BANK = $(HANDOFF)/bank-$(VARIANT)
HANDOFF_TOP = $(HANDOFF)/top-$(VARIANT)
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RING_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_CORNERS = slow typical fast

# The bank goes out from the stage that its views for the top were written from
HANDOFF_BANK_DB = $(BANK_RESULTS)/$(BANK_ABSTRACT_STAGE)
HANDOFF_BANK_VIEWS = $(BANK_BUILD)/abstract/eresma_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BANK_BUILD)/abstract/eresma_bank_$(corner).lib)
HANDOFF_BANK_SOURCES = $(HANDOFF_BANK_DB).odb $(HANDOFF_BANK_DB).gds $(HANDOFF_BANK_DB).v $(HANDOFF_BANK_VIEWS)

HANDOFF_TOP_DB = $(patsubst $(CURDIR)/%,%,$(TOP_RESULTS))/$(TOP_SIGNOFF_STAGE)
HANDOFF_TOP_SOURCES = $(HANDOFF_TOP_DB).odb $(HANDOFF_TOP_DB).gds $(HANDOFF_TOP_DB).v

# Fails naming the first missing file of a level
handoff_sources = for file in $(1); do \
		test -f $$file || { echo "handoff $(2): $$file is missing, so $(2) is not handed off"; exit 1; }; \
	done

# Extraction, then the SDC of each mode written back from the routed level
# $(1) design, $(2) database, $(3) folder, $(4) libraries of the slow corner, $(5) log stem
handoff_timing_views = \
	HANDOFF_DESIGN=$(1) HANDOFF_ODB=$(2).odb HANDOFF_OUT=$(3) RCX_RULES=$(HANDOFF_RCX_RULES) \
		openroad -exit -no_splash -threads $(NUM_CORES) scripts/handoff_parasitics.tcl \
		> $(HANDOFF_LOGS)/$(5).parasitics.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(5).parasitics.log; exit 1; }; \
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode HANDOFF_LIBS="$(4)" HANDOFF_ODB=$(2).odb HANDOFF_SPEF=$(3)/$(1)_slow.spef \
			HANDOFF_SDC=constraints/$(1).$$mode.sdc HANDOFF_OUT=$(3)/$(1).$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_splash -threads $(NUM_CORES) scripts/handoff_sdc.tcl \
			> $(HANDOFF_LOGS)/$(5).$$mode.sdc.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(5).$$mode.sdc.log; exit 1; }; \
	done

.PHONY: handoff handoff-bank handoff-top floorplan-compare

# Every level and revision, then the manifest. A level that fails is named, the others are
# still written, and the target fails. Each level first removes its old views, so a failed one
# leaves none behind for the manifest.
handoff:
	@status=0; \
	for variant in base final; do \
		for level in bank top; do \
			$(MAKE) --no-print-directory VARIANT=$$variant handoff-$$level || \
				{ echo "handoff: $$level-$$variant FAILED"; status=1; }; \
		done; \
	done; \
	scripts/manifest.py write $(HANDOFF) bank-base top-base bank-final top-final || status=1; \
	exit $$status

handoff-bank:
	rm -rf $(HANDOFF_BANK)
	@$(call handoff_sources,$(HANDOFF_BANK_SOURCES),bank-$(VARIANT))
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_LOGS)
	cp $(HANDOFF_BANK_DB).gds $(HANDOFF_BANK)/eresma_bank.gds
	cp $(HANDOFF_BANK_DB).v $(HANDOFF_BANK)/eresma_bank.v
	cp $(HANDOFF_BANK_VIEWS) $(HANDOFF_BANK)/
	@$(call handoff_timing_views,eresma_bank,$(HANDOFF_BANK_DB),$(HANDOFF_BANK),$(call corner_libs,SLOW),bank-$(VARIANT))
	scripts/manifest.py record $(HANDOFF_BANK) "make VARIANT=$(VARIANT) handoff-bank" $(HANDOFF_BANK_SOURCES)

handoff-top:
	rm -rf $(HANDOFF_TOP)
	@$(call handoff_sources,$(HANDOFF_TOP_SOURCES) $(BANK_LIB_SLOW),top-$(VARIANT))
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	cp $(HANDOFF_TOP_DB).gds $(HANDOFF_TOP)/eresma_btb.gds
	cp $(HANDOFF_TOP_DB).v $(HANDOFF_TOP)/eresma_btb.v
	HANDOFF_ODB=$(HANDOFF_TOP_DB).odb HANDOFF_OUT=$(HANDOFF_TOP)/eresma_btb.lef \
		openroad -exit -no_splash -threads $(NUM_CORES) scripts/handoff_lef.tcl \
		> $(HANDOFF_LOGS)/top-$(VARIANT).lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/top-$(VARIANT).lef.log; exit 1; }
	@$(call handoff_timing_views,eresma_btb,$(HANDOFF_TOP_DB),$(HANDOFF_TOP),$(call corner_libs,SLOW) $(BANK_LIB_SLOW) $(HANDOFF_RING_LIB),top-$(VARIANT))
	scripts/manifest.py record $(HANDOFF_TOP) "make VARIANT=$(VARIANT) handoff-top" $(HANDOFF_TOP_SOURCES) $(BANK_LIB_SLOW)

# The final revision's macros and banks against the base's: same names, places and orientations,
# each level and revision at the stage that it is signed off from.
FLOORPLAN_COMPARE_TOP_STAGE ?= $(TOP_SIGNOFF_STAGE_final)
floorplan-compare:
	openroad -python -exit -no_splash scripts/check_floorplan.py compare \
		build/bank/base/results/$(BANK_SIGNOFF_STAGE_base).odb build/bank/final/results/$(BANK_SIGNOFF_STAGE_final).odb
	openroad -python -exit -no_splash scripts/check_floorplan.py compare \
		build/top/base/results/$(TOP_SIGNOFF_STAGE_base).odb build/top/final/results/$(FLOORPLAN_COMPARE_TOP_STAGE).odb
