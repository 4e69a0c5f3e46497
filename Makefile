# Eresma-BTB build

VARIANT ?= final

# Each unmodified tracked file is dated by the last commit that changed it, so that a checkout laid
# anew redoes only the stages whose inputs' content changed (scripts/source_dates.py).
SOURCE_DATES := $(shell python3 scripts/source_dates.py)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

.PHONY: all
all: bank-abstract bank-check

# Bank partition
# The stage that sign-off, the views and the scan simulation read. The base reads its ECO's
# result, which passes. The final's repair rounds routed clean but came out worse than the routed
# bank: setup -36.1 ps with 20 clock leaves split (bank-final-eco-3), and -17.8 ps with four, hold
# -8.7 ps at FF (bank-final-eco-5), each on u_lookup's compare_key paths, which the routing of the
# changed nets lengthened. So the final's ECO regroups its slow clock leaves and routes only
# their nets, then swaps threshold-voltage flavours, which routes nothing.
BANK_SIGNOFF_STAGE_base = 7_eco
BANK_SIGNOFF_STAGE_final = 7_eco
BANK_SIGNOFF_STAGE ?= $(BANK_SIGNOFF_STAGE_$(VARIANT))
BANK_BUILD = build/bank/$(VARIANT)
BANK_RESULTS = $(BANK_BUILD)/results
BANK_RTL = $(wildcard rtl/common/*.sv rtl/rev/$(VARIANT)/*.sv rtl/macros/*.sv rtl/bank/*.sv)
BANK_HOOKS = flow/bank/pins.tcl flow/bank/pin_order.tcl flow/bank/macro_place.tcl flow/bank/pdn.tcl \
	flow/common/scan_swap.tcl

# The platform sets DONT_USE_CELLS after the design's configuration, so DFFHQx4, which has no
# scan twin, is barred on the command line.
BANK_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	VARIANT=$(VARIANT) \
	WORK_HOME=$(CURDIR)/$(BANK_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(BANK_RESULTS) \
	LOG_DIR=$(CURDIR)/$(BANK_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BANK_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BANK_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Libraries of one corner, and any other setting, as the flow reads them
corner_libs = $$($(BANK_ORFS) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')
bank_setting = $$($(BANK_ORFS) -s print-$(1) | sed 's/^[A-Z_]*: //')

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-check
.PHONY: bank-cts bank-grt bank-route bank-gds bank-eco bank-scan-sim bank-signoff
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_BUILD)/place_report.txt $(BANK_BUILD)/images/placed_cells.png
bank-abstract: $(BANK_BUILD)/abstract/eresma_bank.lef
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-gds: $(BANK_RESULTS)/6_final.gds $(BANK_BUILD)/images/routed.png
bank-eco: $(BANK_RESULTS)/7_eco.gds $(BANK_RESULTS)/7_eco.v

# ORFS tracks the RTL and the SDC but not its configuration or our hooks, so a change to
# either cleans the stages that read it.
$(BANK_RESULTS)/1_synth.odb: $(BANK_RTL) constraints/eresma_bank.func.sdc flow/bank/config.mk
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_HOOKS) flow/bank/config.mk
	$(BANK_ORFS) clean_floorplan
	$(BANK_ORFS) floorplan

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_floorplan.odb flow/common/scan_stitch.tcl
	$(BANK_ORFS) clean_place
	$(BANK_ORFS) place

$(BANK_BUILD)/place_report.txt: $(BANK_RESULTS)/3_place.odb flow/bank/place_report.tcl
	SIGNOFF_MODE=func VARIANT=$(VARIANT) FLOW_HOME=$(FLOW_HOME) CORNER_LIBS="$(call corner_libs,SLOW)" \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/bank/place_report.tcl > $@.tmp 2>&1
	mv $@.tmp $@

$(BANK_BUILD)/images/placed_cells.png: $(BANK_RESULTS)/3_place.odb flow/bank/place_images.tcl
	QT_QPA_PLATFORM=offscreen VARIANT=$(VARIANT) \
		openroad -gui -no_splash flow/bank/place_images.tcl > $(BANK_BUILD)/logs/place_images.log 2>&1

# Views for the top, each corner in a session of its own. They come from the bank after its ECO unless
# BANK_ABSTRACT_STAGE = 3_place asks for early views of the placed one.
# The views are written aside and copied over only where their content changed, so that a
# rebuilt bank with the same views leaves the top's stages as they are.
BANK_ABSTRACT_STAGE ?= $(BANK_SIGNOFF_STAGE)
$(BANK_BUILD)/abstract/eresma_bank.lef: $(BANK_BUILD)/abstract/views.stamp ; @test -f $@
$(BANK_BUILD)/abstract/eresma_bank_%.lib: $(BANK_BUILD)/abstract/views.stamp ; @test -f $@
$(BANK_BUILD)/abstract/views.stamp: $(BANK_RESULTS)/$(BANK_ABSTRACT_STAGE).odb flow/bank/abstract.tcl \
		constraints/eresma_bank.func.sdc
	mkdir -p $(BANK_BUILD)/abstract $(BANK_BUILD)/abstract_new
	for corner in SLOW TYPICAL FAST; do \
		name=$$(echo $$corner | tr A-Z a-z); \
		CORNER_NAME=$$name ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) ABSTRACT_RESULTS=$(BANK_RESULTS) \
			ABSTRACT_OUT=$(BANK_BUILD)/abstract_new VARIANT=$(VARIANT) FLOW_HOME=$(FLOW_HOME) \
			CORNER_LIBS="$(call corner_libs,$${corner})" \
			openroad -exit -no_splash -threads $(NUM_CORES) flow/bank/abstract.tcl \
			> $(BANK_BUILD)/abstract/$$name.log 2>&1 || exit 1; \
	done
	for file in $(BANK_BUILD)/abstract_new/*; do \
		cmp -s $$file $(BANK_BUILD)/abstract/$$(basename $$file) || cp $$file $(BANK_BUILD)/abstract/; \
	done
	touch $@

bank-check: $(BANK_RESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py bank $(BANK_RESULTS)/3_place.odb

# Clock tree, routing and GDS. ORFS keeps each stage's database, so every target restarts
# from the last one that is still current.
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb flow/bank/cts_prepare.tcl flow/bank/cts_repair.tcl
	$(BANK_ORFS) clean_cts
	$(BANK_ORFS) cts

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb flow/bank/route_prepare.tcl
	$(BANK_ORFS) clean_route
	$(BANK_ORFS) grt

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_ORFS) route

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/5_route.odb
	$(BANK_ORFS) finish

# The flow's finish writes the database, the netlist and the parasitics beside the GDS
$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef: $(BANK_RESULTS)/6_final.gds ; @test -f $@

$(BANK_BUILD)/images/routed.png: $(BANK_RESULTS)/6_final.gds flow/bank/route_images.tcl
	QT_QPA_PLATFORM=offscreen VARIANT=$(VARIANT) IMAGE_ODB=$(BANK_RESULTS)/6_final.odb \
		openroad -gui -no_splash flow/bank/route_images.tcl > $(BANK_BUILD)/logs/route_images.log 2>&1

# ECO on the routed bank
# Repairs slew, setup and hold in both modes on extracted wires, and gives slow clock leaves a
# second driver, and splits long high-fanout data nets into local groups (flow/common/eco_fanout.tcl),
# then routes the changed nets. Setup keeps 20 ps and hold 10 ps, as in the flow. New nets are
# estimated from the placement until they are routed, and the slew margin covers the difference.
# Shift times scan_en as an input like scan_in, so its constraints hold no test enable at 1 (through
# such a gate OpenSTA passes no rising edge), and every gated register is timed on both its inputs.
# A clock leaf is split where a pin is within the clock margin of the 60 ps limit. The base's round
# took 20%, as for data (48 ps: five leaves, bank-base-eco-3). On the final, 48 ps caught 20 leaves,
# 19 of them under the limit, and the moved arrivals cost setup and hold in u_lookup
# (bank-final-eco-3), so the final splits only leaves within 5% of the limit (57 ps), read at TT,
# the corner that sign-off holds clock pins to the limit at.
BANK_ECO_CLOCK_MARGIN_base = 20
BANK_ECO_CLOCK_MARGIN_final = 5
BANK_ECO_CLOCK_CORNER_final = ECO_CLOCK_CORNER=TT
# One round: $(1) input stage, $(2) output stage, $(3) work folder, $(4) the input's violation
# report, $(5) settings that override the defaults
BANK_ECO_INPUTS = flow/common/eco.tcl flow/common/eco_clock_split.tcl flow/common/eco_fanout.tcl \
	constraints/eresma_bank.func.sdc constraints/eresma_bank.shift.sdc
define bank_eco_round
	mkdir -p $(BANK_BUILD)/$(3)
	adjustment=$(call bank_setting,BANK_LAYER_ADJUSTMENT); \
	ECO_INPUT=$(BANK_RESULTS)/$(1).odb ECO_OUTPUT=$(BANK_RESULTS)/$(2).odb ECO_WORK=$(BANK_BUILD)/$(3) \
		ECO_MODES="func shift" \
		ECO_SDC_func=constraints/eresma_bank.func.sdc ECO_SDC_shift=constraints/eresma_bank.shift.sdc \
		ECO_CORNERS="SS FF TT" ECO_LIBS_SS="$(call corner_libs,SLOW)" \
		ECO_LIBS_FF="$(call corner_libs,FAST)" ECO_LIBS_TT="$(call corner_libs,TYPICAL)" \
		ECO_THREADS=$(NUM_CORES) ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_CLOCK_SLEW=60 ECO_CLOCK_MARGIN=$(BANK_ECO_CLOCK_MARGIN_$(VARIANT)) $(BANK_ECO_CLOCK_CORNER_$(VARIANT)) \
		ECO_DONT_USE='$(BANK_DONT_USE)' ECO_HOLD_CELLS='HB*xp67_ASAP7*' \
		ECO_RCX_RULES=$(call bank_setting,RCX_RULES) ECO_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		ECO_SIGNAL_LAYERS=$(call bank_setting,MIN_ROUTING_LAYER)-$(call bank_setting,MAX_ROUTING_LAYER) \
		ECO_CLOCK_LAYERS=$(call bank_setting,MIN_CLK_ROUTING_LAYER)-$(call bank_setting,MAX_ROUTING_LAYER) \
		ECO_LAYER_ADJUSTMENT=$${adjustment:-0.25} ECO_FILL_CELLS="$(call bank_setting,FILL_CELLS)" \
		ECO_EDIT_TCL="flow/common/eco_clock_split.tcl flow/common/eco_fanout.tcl" \
		ECO_FANOUT_MIN=24 ECO_FANOUT_GROUP=20 ECO_FANOUT_WIRE=40 ECO_FANOUT_SLACK=60 ECO_FANOUT_SLEW=256 \
		ECO_FANOUT_BUFFER=BUFx6f_ASAP7_75t_L \
		ECO_INPUT_DRC=$(4) ECO_ROUTE_END_ITERATION=20 $(5) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/common/eco.tcl > $(BANK_BUILD)/$(3)/eco.log 2>&1
	grep -A100 '^ECO: summary' $(BANK_BUILD)/$(3)/eco.log
endef

# The final's ECO is four steps. First a repair round as the base's: the routed final bank read
# setup -24.0 ps at SS on the pseudo-LRU update paths, 28 slew pins on one 48-load net of that
# logic, and hold -131.4 ps in shift from scan_en, and after the round +23.1 ps, no slew pin over
# the limit and +4.1 ps at FF (bank-final-repair-1). Then its slow clock leaves are regrouped, each
# group of sinks on a buffer at its own centre (flow/common/eco_clock_regroup.tcl), and only the nets whose pins
# changed are routed again (ECO_NEIGHBOUR_REACH=0; a pin left without access goes through the
# DRT-1231 retry). Each of the final's repair rounds lost setup where it routed its changed cells'
# row neighbours' nets again (bank-final-cause-1), a split with those neighbours made another
# leaf slower (bank-final-split-1), and a split without them kept setup and hold but left the
# group on the old, far buffer slow (bank-final-split-2); regrouped, no clock pin is over 57 ps at
# TT (bank-final-split-3). Then the one buffered data net with a load over the 320 ps slew limit
# (net2477: a BUFx24 in a corner of its 99 OR5x1 loads) is regrouped the same way, on two buffers
# of its driver's cell at the two halves' centres (flow/common/eco_data_regroup.tcl), again routing
# only the changed nets: that adds no stage to the bank's worst setup path, which runs through it,
# where the repair rounds' split added one. Then cells are swapped between LVT, RVT and SLVT on the routed database
# (flow/common/eco_vt_swap.tcl), which routes nothing: faster drivers for data slew within 5% of
# its limit, faster cells on paths under 3 ps of setup, slower ones on paths under 5 ps of hold,
# each kept only where every path through the cell keeps its margin in both modes. Clock cells
# are not swapped. Any flavour of a cell in the netlist may be taken: the flow's barred cells are
# barred for their function or size, which a swap keeps.
BANK_SPLIT_final = ECO_EDITS_ONLY=1 ECO_EDIT_TCL=flow/common/eco_clock_regroup.tcl ECO_NEIGHBOUR_REACH=0
BANK_DATA_final = ECO_EDITS_ONLY=1 ECO_EDIT_TCL=flow/common/eco_data_regroup.tcl ECO_NEIGHBOUR_REACH=0 \
	ECO_DATA_SLEW=320 ECO_DATA_MARGIN=0 ECO_DATA_FANOUT=16
ifeq ($(VARIANT),final)
$(BANK_RESULTS)/7_repair.odb: $(BANK_RESULTS)/6_final.odb $(BANK_ECO_INPUTS)
	$(call bank_eco_round,6_final,7_repair,repair,$(BANK_BUILD)/reports/5_route_drc.rpt,)

$(BANK_RESULTS)/7_split.odb: $(BANK_RESULTS)/7_repair.odb $(BANK_ECO_INPUTS) flow/common/eco_clock_regroup.tcl
	$(call bank_eco_round,7_repair,7_split,split,$(BANK_RESULTS)/7_repair_drc.rpt,$(BANK_SPLIT_final))

$(BANK_RESULTS)/7_data.odb: $(BANK_RESULTS)/7_split.odb $(BANK_ECO_INPUTS) flow/common/eco_data_regroup.tcl
	$(call bank_eco_round,7_split,7_data,data,$(BANK_RESULTS)/7_split_drc.rpt,$(BANK_DATA_final))

$(BANK_RESULTS)/7_eco.odb: $(BANK_RESULTS)/7_data.odb flow/common/eco_vt_swap.tcl \
		constraints/eresma_bank.func.sdc constraints/eresma_bank.shift.sdc
	$(call vt_swap_round,$(BANK_RESULTS)/7_data.odb,$(BANK_RESULTS)/7_eco.odb,$(BANK_BUILD)/swap,constraints/eresma_bank,\
		$(call corner_libs,SLOW),$(call corner_libs,FAST),$(call corner_libs,TYPICAL),$(call bank_setting,RCX_RULES))
else
$(BANK_RESULTS)/7_eco.odb: $(BANK_RESULTS)/6_final.odb $(BANK_ECO_INPUTS)
	$(call bank_eco_round,6_final,7_eco,eco,$(BANK_BUILD)/reports/5_route_drc.rpt,)
endif

# A swap round: $(1) input database, $(2) output database, $(3) work folder, $(4) the SDCs' stem,
# $(5) to $(7) the SS, FF and TT libraries, $(8) the extraction rules
define vt_swap_round
	mkdir -p $(3)
	SWAP_INPUT=$(1) SWAP_OUTPUT=$(2) SWAP_WORK=$(3) SWAP_MODES="func shift" \
		SWAP_SDC_func=$(4).func.sdc SWAP_SDC_shift=$(4).shift.sdc \
		SWAP_CORNERS="SS FF TT" SWAP_LIBS_SS="$(5)" SWAP_LIBS_FF="$(6)" SWAP_LIBS_TT="$(7)" \
		SWAP_THREADS=$(NUM_CORES) SWAP_SLEW_MARGIN=5 SWAP_DATA_SLEW=320 SWAP_CLOCK_SLEW=60 \
		SWAP_CLOCK_CORNER=TT SWAP_CLOCK_SWAPS=0 SWAP_SETUP_MARGIN=3 SWAP_HOLD_MARGIN=5 SWAP_DONT_USE='' \
		SWAP_RCX_RULES=$(8) SWAP_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/common/eco_vt_swap.tcl > $(3)/swap.log 2>&1
	grep -A100 '^SWAP: summary' $(3)/swap.log
endef

$(BANK_RESULTS)/%_eco.v $(BANK_RESULTS)/%_eco.spef: $(BANK_RESULTS)/%_eco.odb ; @test -f $@

# GDS as the flow's finish merges it, from the ECO's DEF beside the flow's own
$(BANK_RESULTS)/%_eco.gds: $(BANK_RESULTS)/%_eco.odb $(BANK_RESULTS)/6_final.gds
	KLAYOUT_CMD=$(call bank_setting,KLAYOUT_CMD) GDS_ALLOW_EMPTY="$(call bank_setting,GDS_ALLOW_EMPTY)" \
		$(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=eresma_bank \
		-rd in_def=$(CURDIR)/$(BANK_RESULTS)/$*_eco.def -rd in_files="$(call bank_setting,GDS_FILES)" \
		-rd seal_file="" -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(BANK_BUILD)/objects/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BANK_BUILD)/logs/$*_eco_merge.log 2>&1

# Scan shift through the four chains of the netlist that sign-off reads
bank-scan-sim: $(BANK_RESULTS)/$(BANK_SIGNOFF_STAGE).gds
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(BANK_RESULTS)/$(BANK_SIGNOFF_STAGE).v \
		$(BANK_BUILD)/reports/scan_chains.txt $(BANK_BUILD)/scan_shift

# The final revision's configuration adds the frozen check against the routed base.
SIGNOFF_SUFFIX = $(if $(filter final,$(VARIANT)),.final)
# In make -j2 signoff the final's sign-off waits until the base's routed stage that its frozen check
# reads is written (its GDS comes last), for at most ten hours.
wait_for_base = $(if $(filter final,$(VARIANT)),@for i in $$(seq 1200); do test -f $(1) && break; \
	[ $$i -eq 1 ] && echo "waiting for $(1)"; sleep 30; done; \
	test -f $(1) || { echo "$(1) is missing: the base is not built"; exit 1; })

bank-signoff: $(BANK_RESULTS)/$(BANK_SIGNOFF_STAGE).gds
	$(call wait_for_base,build/bank/base/results/6_final.gds)
	signoff run signoff/eresma_bank$(SIGNOFF_SUFFIX).toml -D variant=$(VARIANT) -D stage=$(BANK_SIGNOFF_STAGE) -j $(NUM_CORES) $(SIGNOFF_FLAGS) \
		--out build/signoff/bank-$(VARIANT)

# The top names the bank's results by their full path, and flat timing names the top's by the
# path from here: each form is made as the other. No file that a chain of rules made is deleted.
$(CURDIR)/$(BANK_RESULTS)/%: $(BANK_RESULTS)/% ; @test -f $@
.SECONDARY:

# A recipe that fails after writing its target leaves no target, so that the next make does not
# take a failed stage for a made one.
.DELETE_ON_ERROR:

# Top level
include flow/top/top.mk
include mk/flat.mk
include mk/verif.mk
include mk/handoff.mk
include mk/signoff.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh
