# Sign-off of the whole design: both revisions, each level built to GDS through its ECO rounds,
# `signoff run` whole on each, then the project's own checks (the scan shift simulations, flat
# timing, the clk_axi phase check, the four-state simulation and the floorplan comparison).
#
#   make signoff                         both revisions, one after the other
#   make -j2 signoff                     both revisions side by side (NUM_CORES each)
#   make signoff SIGNOFF_FLAGS=--release the release bars, on which an open item fails
#   make VARIANT=base signoff-revision   one revision
#
# Every step runs even when one before it failed, its log goes to build/signoff/steps/, and its
# verdict is printed: the last SIGNOFF line of a `signoff run`, PASS or FAIL (the exit status) of
# the project's own checks. The target fails when any step failed or a sign-off is not PASS.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS_DIR = build/signoff/steps

# One step: $(1) name, $(2) command, $(3) the verdict file's suffix. Appends "name verdict minutes".
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS_DIR); \
	start=$$(date +%s); log=$(SIGNOFF_STEPS_DIR)/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then status=0; else status=1; fi; \
	verdict=$$(grep -a -o '^SIGNOFF [A-Z]*' $$log | tail -1); \
	case "$$verdict" in \
		"") if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi ;; \
		"SIGNOFF PASS") [ $$status -eq 0 ] || verdict="$$verdict (exit $$status)" ;; \
	esac; \
	line="$$(printf '%-28s %-24s %4d min' $(1) "$$verdict" $$(( ($$(date +%s) - start) / 60 )))"; \
	echo "$$line"; echo "$$line" >> $(SIGNOFF_STEPS_DIR)/verdicts-$(3).txt
endef

.PHONY: signoff signoff-revision signoff-base signoff-final signoff-own
signoff: signoff-base signoff-final
	$(MAKE) --no-print-directory signoff-own
	@echo "== verdicts"; cat $(SIGNOFF_STEPS_DIR)/verdicts-base.txt $(SIGNOFF_STEPS_DIR)/verdicts-final.txt \
		$(SIGNOFF_STEPS_DIR)/verdicts-both.txt
	@! grep -v -E ' (PASS|SIGNOFF PASS) +[0-9]+ min$$' $(SIGNOFF_STEPS_DIR)/verdicts-base.txt \
		$(SIGNOFF_STEPS_DIR)/verdicts-final.txt $(SIGNOFF_STEPS_DIR)/verdicts-both.txt > /dev/null

signoff-base signoff-final:
	$(MAKE) --no-print-directory VARIANT=$(subst signoff-,,$@) signoff-revision

# The bank first, since the top reads its views and its verdict. Each step builds one thing at a
# time: the flow's own makefile is not safe to run in parallel (2_floorplan.sdc raced its odb).
# A step on a level whose sign-off step could not build it fails at once, where it would build
# the level again and fail at the same stage.
built = test -f $(1) || { echo "$(1) is not built: see $(SIGNOFF_STEPS_DIR)/$(2)-$(VARIANT).log"; exit 1; }
BANK_SIGNOFF_BUILT = $(call built,$(BANK_RESULTS)/$(BANK_SIGNOFF_STAGE).gds,bank-signoff)
TOP_SIGNOFF_BUILT = $(call built,$(TOP_RESULTS)/$(TOP_SIGNOFF_STAGE).gds,top-signoff)
signoff-revision:
	@mkdir -p $(SIGNOFF_STEPS_DIR); rm -f $(SIGNOFF_STEPS_DIR)/verdicts-$(VARIANT).txt
	$(call signoff_step,bank-signoff-$(VARIANT),$(MAKE) -j1 --no-print-directory bank-signoff SIGNOFF_FLAGS=$(SIGNOFF_FLAGS),$(VARIANT))
	$(call signoff_step,top-signoff-$(VARIANT),$(MAKE) -j1 --no-print-directory top-signoff SIGNOFF_FLAGS=$(SIGNOFF_FLAGS),$(VARIANT))
	$(call signoff_step,bank-scan-sim-$(VARIANT),$(BANK_SIGNOFF_BUILT); $(MAKE) -j1 --no-print-directory bank-scan-sim,$(VARIANT))
	$(call signoff_step,top-scan-sim-$(VARIANT),$(BANK_SIGNOFF_BUILT); $(TOP_SIGNOFF_BUILT); $(MAKE) -j1 --no-print-directory top-scan-sim,$(VARIANT))
	$(call signoff_step,flat-timing-$(VARIANT),$(BANK_SIGNOFF_BUILT); $(TOP_SIGNOFF_BUILT); $(MAKE) -j1 --no-print-directory flat-timing,$(VARIANT))
	$(call signoff_step,axi-phase-check-$(VARIANT),$(MAKE) -j1 --no-print-directory axi-phase-check,$(VARIANT))

signoff-own:
	@mkdir -p $(SIGNOFF_STEPS_DIR); rm -f $(SIGNOFF_STEPS_DIR)/verdicts-both.txt
	$(call signoff_step,four-state,$(MAKE) -j1 --no-print-directory four-state,both)
	$(call signoff_step,floorplan-compare,$(MAKE) -j1 --no-print-directory floorplan-compare,both)
