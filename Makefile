# Eresma-BTB build

VARIANT ?= final
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

.PHONY: all
all: bank-abstract bank-check

# Bank partition
BANK_BUILD = build/bank/$(VARIANT)
BANK_RESULTS = $(BANK_BUILD)/results
BANK_RTL = $(wildcard rtl/common/*.sv rtl/rev/$(VARIANT)/*.sv rtl/macros/*.sv rtl/bank/*.sv)
BANK_HOOKS = $(wildcard flow/bank/*.tcl flow/common/*.tcl)

# The platform sets DONT_USE_CELLS after the design's configuration, so DFFHQx4, which has no
# scan twin, is barred on the command line.
BANK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	VARIANT=$(VARIANT) \
	WORK_HOME=$(CURDIR)/$(BANK_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(BANK_RESULTS) \
	LOG_DIR=$(CURDIR)/$(BANK_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BANK_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BANK_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# Libraries of one corner, as the flow reads them
corner_libs = $$($(BANK_ORFS) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-check
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_BUILD)/place_report.txt $(BANK_BUILD)/images/placed_cells.png
bank-abstract: $(BANK_BUILD)/abstract/eresma_bank.lef

# ORFS tracks the RTL and the SDC but not its configuration or our hooks, so a change to
# either cleans the stages that read it.
$(BANK_RESULTS)/1_synth.odb: $(BANK_RTL) constraints/eresma_bank.func.sdc flow/bank/config.mk
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_HOOKS) flow/bank/config.mk
	$(BANK_ORFS) clean_floorplan
	$(BANK_ORFS) floorplan

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb
	$(BANK_ORFS) clean_place
	$(BANK_ORFS) place

$(BANK_BUILD)/place_report.txt: $(BANK_RESULTS)/3_place.odb flow/bank/place_report.tcl
	SIGNOFF_MODE=func VARIANT=$(VARIANT) FLOW_HOME=$(FLOW_HOME) CORNER_LIBS="$(call corner_libs,SLOW)" \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/bank/place_report.tcl > $@.tmp 2>&1
	mv $@.tmp $@

$(BANK_BUILD)/images/placed_cells.png: $(BANK_RESULTS)/3_place.odb flow/bank/place_images.tcl
	QT_QPA_PLATFORM=offscreen VARIANT=$(VARIANT) \
		openroad -gui -no_splash flow/bank/place_images.tcl > $(BANK_BUILD)/logs/place_images.log 2>&1

# Views of the placed bank for the top, each corner in a session of its own
$(BANK_BUILD)/abstract/eresma_bank.lef: $(BANK_RESULTS)/3_place.odb flow/bank/abstract.tcl
	mkdir -p $(BANK_BUILD)/abstract
	for corner in SLOW TYPICAL FAST; do \
		name=$$(echo $$corner | tr A-Z a-z); \
		CORNER_NAME=$$name VARIANT=$(VARIANT) FLOW_HOME=$(FLOW_HOME) CORNER_LIBS="$(call corner_libs,$${corner})" \
			openroad -exit -no_splash -threads $(NUM_CORES) flow/bank/abstract.tcl \
			> $(BANK_BUILD)/abstract/$$name.log 2>&1 || exit 1; \
	done

bank-check: $(BANK_RESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py bank $(BANK_RESULTS)/3_place.odb

# Top level
include flow/top/top.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh
