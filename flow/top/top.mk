# Top level (eresma_btb) through ORFS, for VARIANT = base or final

VARIANT ?= final
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TOP_BUILD = $(CURDIR)/build/top/$(VARIANT)

# The top sees each bank through the views of the placed bank
BANK_LEF ?= $(CURDIR)/build/bank/$(VARIANT)/abstract/eresma_bank.lef
BANK_LIB_SLOW ?= $(CURDIR)/build/bank/$(VARIANT)/abstract/eresma_bank_slow.lib
BANK_LIB_FAST ?= $(CURDIR)/build/bank/$(VARIANT)/abstract/eresma_bank_fast.lib

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 is added here. It has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	VARIANT=$(VARIANT) \
	FLOW_VARIANT=$(VARIANT) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_BUILD)/results \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	BANK_LEF=$(BANK_LEF) \
	BANK_LIB_SLOW=$(BANK_LIB_SLOW) \
	BANK_LIB_FAST=$(BANK_LIB_FAST) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-groute

top-synth: bank-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	TOP_BUILD=$(TOP_BUILD) IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/top/images.tcl > $(TOP_BUILD)/logs/3_place_images.log 2>&1

top-groute: top-place
	$(TOP_ORFS) grt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/route_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report
