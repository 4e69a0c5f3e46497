# Top level (eresma_btb) through ORFS, for VARIANT = base or final

VARIANT ?= final
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TOP_BUILD = $(CURDIR)/build/top/$(VARIANT)
TOP_RESULTS = $(TOP_BUILD)/results
TOP_RTL = $(wildcard rtl/common/*.sv rtl/rev/$(VARIANT)/*.sv rtl/macros/eresma_ring_ram.sv rtl/top/*.sv)

# The top sees each bank through the views of the bank. Its stages read a copy that is taken
# once, ahead of its synthesis, so that a bank ECO changes the views under the top's ECO stage and
# sign-off but leaves the built stages as they are. make top-views takes a new copy.
BANK_VIEWS = $(CURDIR)/build/bank/$(VARIANT)/abstract
TOP_VIEWS = $(TOP_BUILD)/bank_views
BANK_LEF ?= $(TOP_VIEWS)/eresma_bank.lef
BANK_LIB_SLOW ?= $(TOP_VIEWS)/eresma_bank_slow.lib
BANK_LIB_FAST ?= $(TOP_VIEWS)/eresma_bank_fast.lib
BANK_LIB_TYPICAL ?= $(TOP_VIEWS)/eresma_bank_typical.lib
BANK_GDS ?= $(CURDIR)/build/bank/$(VARIANT)/results/6_final.gds

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 is added here. It has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t*

TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	VARIANT=$(VARIANT) \
	FLOW_VARIANT=$(VARIANT) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	BANK_LEF=$(BANK_LEF) \
	BANK_LIB_SLOW=$(BANK_LIB_SLOW) \
	BANK_LIB_FAST=$(BANK_LIB_FAST) \
	BANK_LIB_TYPICAL=$(BANK_LIB_TYPICAL) \
	BANK_GDS=$(BANK_GDS) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	$(TOP_ORFS_$(VARIANT))

# Both tops hold the corner of the channel between bank 1 and the notch at half density during
# global placement (see flow/top/pdn_channels_final.tcl; the hooks were written for the final
# first and keep its name). The base routed globally there with 0 overflow without it, but its
# lookup result gates packed that corner, and the global router took four of bank 0's
# lookup_target nets down the channel between banks 0 and 1 and round bank 1, 83.5 fF on the
# worst, which the flow's repair could not buffer: -173.4 ps at SS (top-base-groute-5). The
# final's 192 nets from the banks' lookup_target pins all stayed in the channel (top-final-groute-6).
TOP_ORFS_CORNER = POST_PDN_TCL=$(CURDIR)/flow/top/pdn_channels_final.tcl \
	POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/top/global_place_post_final.tcl \
	TOP_CORNER_KEEPOUT="212.0 99.0 240.0 111.8"
TOP_ORFS_base = $(TOP_ORFS_CORNER)
TOP_ORFS_final = $(TOP_ORFS_CORNER)

# Our hooks by the stage that reads them. ORFS tracks the RTL, the SDC and the hooks that it
# names itself, but not these or its configuration, so a change cleans the stage that reads them.
TOP_FLOORPLAN_HOOKS = flow/top/floorplan.tcl flow/top/outline.tcl flow/top/pin_order.tcl flow/top/straps.tcl \
	flow/top/macro_place.tcl flow/top/pdn.tcl flow/top/pdn_channels.tcl flow/top/floorplan_post.tcl \
	flow/common/scan_swap.tcl
TOP_PLACE_HOOKS = flow/top/global_place_post.tcl flow/top/axi_pull.tcl flow/top/scan_stitch.tcl
TOP_CTS_HOOKS = flow/top/cts_prepare.tcl flow/top/cts_repair.tcl
TOP_FLOORPLAN_HOOKS_base = flow/top/pdn_channels_final.tcl
TOP_PLACE_HOOKS_base = flow/top/global_place_post_final.tcl
TOP_FLOORPLAN_HOOKS_final = flow/top/pdn_channels_final.tcl
TOP_PLACE_HOOKS_final = flow/top/global_place_post_final.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-gds top-check top-signoff signoff
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_BUILD)/place_report.txt
top-cts: $(TOP_BUILD)/cts_report.txt
top-groute: $(TOP_BUILD)/place_report.txt $(TOP_BUILD)/cts_report.txt $(TOP_BUILD)/groute_report.txt
top-route: $(TOP_RESULTS)/5_route.odb
top-gds: $(TOP_RESULTS)/6_final.gds

top-check: $(TOP_RESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py top $(TOP_RESULTS)/3_place.odb

$(TOP_VIEWS)/eresma_bank.lef: | bank-abstract
	mkdir -p $(TOP_VIEWS)
	cp -p $(addprefix $(BANK_VIEWS)/,eresma_bank.lef eresma_bank_slow.lib eresma_bank_typical.lib \
		eresma_bank_fast.lib) $(TOP_VIEWS)/

.PHONY: top-views
top-views: bank-abstract
	rm -rf $(TOP_VIEWS)
	$(MAKE) --no-print-directory VARIANT=$(VARIANT) $(TOP_VIEWS)/eresma_bank.lef

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) constraints/eresma_btb.func.sdc flow/top/config.mk | $(TOP_VIEWS)/eresma_bank.lef
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_HOOKS) $(TOP_FLOORPLAN_HOOKS_$(VARIANT)) $(BANK_LEF)
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS) $(TOP_PLACE_HOOKS_$(VARIANT))
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place

$(TOP_BUILD)/place_report.txt: $(TOP_RESULTS)/3_place.odb flow/top/place_report.tcl flow/top/images.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	TOP_BUILD=$(TOP_BUILD) IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/top/images.tcl > $(TOP_BUILD)/logs/3_place_images.log 2>&1
	cp $(TOP_BUILD)/logs/3_place_report.log $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS)
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) cts

$(TOP_BUILD)/cts_report.txt: $(TOP_RESULTS)/4_cts.odb flow/top/cts_report.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/cts_report.tcl RUN_LOG_NAME_STEM=4_cts_report
	cp $(TOP_BUILD)/logs/4_cts_report.log $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/top/route_prepare.tcl
	$(TOP_ORFS) clean_route
	rm -f $(TOP_BUILD)/reports/congestion*.rpt
	$(TOP_ORFS) grt

$(TOP_BUILD)/groute_report.txt: $(TOP_RESULTS)/5_1_grt.odb flow/top/route_report.tcl flow/top/images.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/route_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report
	TOP_BUILD=$(TOP_BUILD) IMAGE_STAGE=5_1_grt QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/top/images.tcl > $(TOP_BUILD)/logs/5_1_grt_images.log 2>&1
	cp $(TOP_BUILD)/logs/5_1_grt_report.log $@

$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/groute_report.txt
	$(TOP_ORFS) route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(BANK_GDS) flow/top/final_prepare.tcl
	$(TOP_ORFS) finish
	TOP_BUILD=$(TOP_BUILD) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/top/images.tcl > $(TOP_BUILD)/logs/6_final_images.log 2>&1

# ECO on the routed top
# As the bank's: slew, setup and hold in both modes on extracted wires, then the changed nets are
# routed again. It reads the banks as they are signed off, the views of their ECO included, and
# the merged GDS takes their ECO's layout.
# Four rounds, the same on both revisions. The first (7_eco) repairs the routed top's misses on
# its extraction, with a 10 ps hold margin, and routes every signal net afresh, global and
# detailed, with the flow's 20 iterations. Its first edit obstructs the slivers between the banks
# and the die's south and east edges (flow/top/route_slivers.tcl), which carried only detours, so
# that its routing and the later rounds' keep the banks' nets in the channels. The second (8_eco) repairs setup and slew on the
# first's extraction and routes every signal net afresh too; it may leave routing violations. The third
# (9_eco) makes edits only, for the misses that the second leaves, and routes those and the
# violations clean. The fourth (10_eco) swaps cells between LVT, RVT and SLVT and routes nothing.
# On the base, whose rounds leave their routing violations at the corner of the channel under the
# notch, the third round routes every signal net afresh, and may leave violations; a round that
# routes those afresh and makes the drivers of slew pins larger follows (10_eco), and the swap
# round comes last (11_eco). A third round
# that routed only the second's 43 violation nets and its changed nets ended clean with detours
# that took setup to -678.4 ps at SS (top-base-eco-9); routing every net left 28 violations at the
# corner and setup +16.8 ps (top-base-trial-1), and routing those afresh ended clean at +16.6 ps,
# timed with SS alone (top-base-trial-2).
# The base was first closed with rounds that routed only the changed nets and their neighbours,
# with a 20 ps hold margin (4,407 hold buffers, top-base-eco-2 to -6); a clean build of the
# committed flow at 8 threads routed the base differently from the 5-thread run that was signed
# off, and those rounds, tuned on that layout, read setup -176.3, -357.4 and -33.3 ps after each
# (release-1.0), on nets that their routing laid long. So the base now takes the final's rounds.
TOP_SIGNOFF_STAGE_base = 11_eco
TOP_SIGNOFF_STAGE_final = 10_eco
TOP_SIGNOFF_STAGE ?= $(TOP_SIGNOFF_STAGE_$(VARIANT))
TOP_ECO_HOLD_MARGIN_base = 10
TOP_ECO_HOLD_MARGIN_final = 10
# How the first round routes: incrementally, the changed nets and those of the cells within 0.5 um
# in the row of a changed cell, routed 1,327 nets again on the final and stayed at 5,200 violations
# from the 5th to the 11th iteration (top-final-eco-2), and with the cells within 2 um and a row up
# and down (3,003 nets) its global routing had not ended after 85 minutes on one thread
# (top-final-eco-3). So the first round routes every signal net afresh, and the second round
# routes what violations that leaves.
TOP_ECO_ROUND1_base = ECO_ROUTE_ALL=1
TOP_ECO_ROUND1_final = ECO_ROUTE_ALL=1
BANK_SIGNOFF_GDS = $(CURDIR)/$(BANK_RESULTS)/$(BANK_SIGNOFF_STAGE).gds
BANK_NETLIST = $(BANK_RESULTS)/$(BANK_SIGNOFF_STAGE).v
TOP_ECO_ORFS = $(subst BANK_GDS=$(BANK_GDS),BANK_GDS=$(BANK_SIGNOFF_GDS),$(subst $(TOP_VIEWS),$(BANK_VIEWS),$(TOP_ORFS)))
top_setting = $$($(TOP_ECO_ORFS) -s print-$(1) | sed 's/^[A-Z_]*: //')

# The rounds' global routing holds back 5% of each layer, where the flow's holds back 10%
# (flow/top/route_prepare.tcl). With the slivers obstructed and 10% held back, a global routing
# of every net on the final's first-round database left 391 overflow, 374 of it on M6 in the
# spine, where the slivers had carried 31 nets; with 5%, none, and no net in the slivers (the
# probes of top-final-eco-14).
TOP_ECO_LAYER_ADJUSTMENT = 0.05

# One round: $(1) input stage, $(2) output stage, $(3) work folder, $(4) the input's violation
# report, $(5) hold margin, $(6) 1 where a later round may take routing violations over, $(7) 1 for
# a round that only routes, $(8) settings that override the defaults
define top_eco_round
	mkdir -p $(TOP_BUILD)/$(3)
	ECO_INPUT=$(TOP_RESULTS)/$(1).odb ECO_OUTPUT=$(TOP_RESULTS)/$(2).odb ECO_WORK=$(TOP_BUILD)/$(3) \
		ECO_MODES="func shift" \
		ECO_SDC_func=constraints/eresma_btb.func.sdc ECO_SDC_shift=constraints/eresma_btb.shift.sdc \
		ECO_CORNERS="SS FF TT" ECO_LIBS_SS="$(call top_setting,SLOW_LIB_FILES)" \
		ECO_LIBS_FF="$(call top_setting,FAST_LIB_FILES)" ECO_LIBS_TT="$(call top_setting,TYPICAL_LIB_FILES)" \
		ECO_THREADS=$(NUM_CORES) ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=$(5) \
		ECO_CLOCK_SLEW=60 ECO_DONT_USE='$(TOP_DONT_USE)' ECO_HOLD_CELLS='HB*xp67_ASAP7*' \
		ECO_RCX_RULES=$(call top_setting,RCX_RULES) ECO_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		ECO_SIGNAL_LAYERS=$(call top_setting,MIN_ROUTING_LAYER)-$(call top_setting,MAX_ROUTING_LAYER) \
		ECO_CLOCK_LAYERS=$(call top_setting,MIN_CLK_ROUTING_LAYER)-$(call top_setting,MAX_ROUTING_LAYER) \
		ECO_LAYER_ADJUSTMENT=$(TOP_ECO_LAYER_ADJUSTMENT) ECO_FILL_CELLS="$(call top_setting,FILL_CELLS)" \
		ECO_EDIT_TCL="flow/top/route_slivers.tcl flow/top/eco.tcl flow/common/eco_clock_split.tcl flow/common/eco_fanout.tcl" \
		ECO_INPUT_DRC=$(4) ECO_ROUTE_END_ITERATION=20 ECO_ALLOW_VIOLATIONS=$(6) ECO_ROUTE_ONLY=$(7) \
		ECO_PORT_SKEW=55.5 ECO_PORT_REACH=25 ECO_PORT_DELAY_BUFFER=BUFx4f_ASAP7_75t_L \
		ECO_PORT_IGNORE='scan_en scan_in* rst_n axi_aresetn' \
		ECO_FANOUT_MIN=24 ECO_FANOUT_GROUP=20 ECO_FANOUT_WIRE=40 ECO_FANOUT_SLACK=40 ECO_FANOUT_SLEW=256 \
		ECO_FANOUT_BUFFER=BUFx6f_ASAP7_75t_L $(8) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/common/eco.tcl > $(TOP_BUILD)/$(3)/eco.log 2>&1
	grep -A100 '^ECO: summary' $(TOP_BUILD)/$(3)/eco.log
endef

TOP_ECO_INPUTS = $(BANK_BUILD)/abstract/views.stamp flow/common/eco.tcl flow/common/eco_fanout.tcl flow/top/route_slivers.tcl \
	flow/common/eco_clock_split.tcl flow/top/eco.tcl constraints/eresma_btb.func.sdc constraints/eresma_btb.shift.sdc

.PHONY: top-eco
top-eco: $(TOP_RESULTS)/$(TOP_SIGNOFF_STAGE).gds

$(TOP_RESULTS)/7_eco.odb: $(TOP_RESULTS)/6_final.gds $(TOP_ECO_INPUTS)
	$(call top_eco_round,6_final,7_eco,eco,$(TOP_BUILD)/reports/5_route_drc.rpt,$(TOP_ECO_HOLD_MARGIN_$(VARIANT)),1,0,$(TOP_ECO_ROUND1_$(VARIANT)))

# The second round: the first round's fresh routing came out clean on the final but moved setup
# to -37.3 ps at SS and left 17 slew pins, on nets that it routed longer (top-final-eco-4), so the
# second round repairs setup and slew on its extraction. Its routing may leave violations for the
# third round.
TOP_ECO_ROUND2_ROUTE_ONLY_base = 0
TOP_ECO_ROUND2_ROUTE_ONLY_final = 0
TOP_ECO_ROUND2_ALLOW_VIOLATIONS_base = 1
TOP_ECO_ROUND2_ALLOW_VIOLATIONS_final = 1
# On the base, the port edit of the second round also counts the registers that launch onto the
# outputs, as sign-off does: the base top's u_clocking.clk_axi_phase register, which drives its
# port alone from a short leaf, stood 60.4 ps before the port registers' mean at SS against 55.5
# (top-base-eco-4), and a round that counted it closed that (top-base-eco-5). The final's port
# skew met its limit without it (50.0 ps, top-final-eco3).
# On the base of fb83d2a the second round's incremental routing of its 734 changed nets went from
# 10,933 violations to 358 in 16 iterations, at about 8 minutes each, and back to 1,987 at the 17th
# (top-base-eco-11), where the first round's fresh routing of every net had ended at 14 in 80
# minutes (top-base-eco-10). So the base's second round routes every signal net afresh too. The
# final's, routing its 688 changed nets, stood at 65 violations after 8 iterations of about 20
# minutes each (top-final-eco-16), where its first round's fresh routing had ended at 3 in 122
# minutes (top-final-eco-15), so it does the same.
TOP_ECO_ROUND2_base = ECO_PORT_OUTPUTS=1 ECO_PORT_IGNORE='scan_en scan_in* scan_out* rst_n axi_aresetn' ECO_ROUTE_ALL=1
TOP_ECO_ROUND2_final = ECO_ROUTE_ALL=1
$(TOP_RESULTS)/8_eco.odb: $(TOP_RESULTS)/7_eco.odb $(TOP_ECO_INPUTS)
	$(call top_eco_round,7_eco,8_eco,eco2,$(TOP_RESULTS)/7_eco_drc.rpt,0,$(TOP_ECO_ROUND2_ALLOW_VIOLATIONS_$(VARIANT)),$(TOP_ECO_ROUND2_ROUTE_ONLY_$(VARIANT)),$(TOP_ECO_ROUND2_$(VARIANT)))

# The third round makes edits and repairs nothing: the final's for the misses of its second
# round's sign-off (flow/top/eco_final_round3.tcl): clock buffers of their own for the two lookup
# port registers that the port edit could not move, a hold buffer for the lookup address gate's
# enable (top-final-eco-12), and, as on the base, hold buffers for port input registers that are
# short of hold in shift (flow/top/eco_port_hold.tcl); then larger drivers for the pins over the
# slew limit (flow/common/eco_slew_upsize.tcl). A repair round with a 30% slew margin routed 698
# nets again and had 99 violations left after 15 iterations (top-final-eco-6).
TOP_ECO_ROUND3_EDIT_base = flow/top/eco_port_hold.tcl flow/common/eco_slew_upsize.tcl
TOP_ECO_ROUND3_EDIT_final = flow/top/eco_final_round3.tcl flow/common/eco_slew_upsize.tcl
TOP_ECO_ROUND3_base = ECO_EDITS_ONLY=1 ECO_EDIT_TCL="$(TOP_ECO_ROUND3_EDIT_base)" ECO_ROUTE_ALL=1
TOP_ECO_ROUND3_final = ECO_EDITS_ONLY=1 ECO_EDIT_TCL="$(TOP_ECO_ROUND3_EDIT_final)"
TOP_ECO_ROUND3_ROUTE_ONLY_base = 0
TOP_ECO_ROUND3_ROUTE_ONLY_final = 0
TOP_ECO_ROUND3_ALLOW_VIOLATIONS_base = 1
TOP_ECO_ROUND3_ALLOW_VIOLATIONS_final = 0
$(TOP_RESULTS)/9_eco.odb: $(TOP_RESULTS)/8_eco.odb $(TOP_ECO_INPUTS) $(TOP_ECO_ROUND3_EDIT_$(VARIANT)) \
		flow/top/eco_port_hold.tcl
	$(call top_eco_round,8_eco,9_eco,eco3,$(TOP_RESULTS)/8_eco_drc.rpt,0,$(TOP_ECO_ROUND3_ALLOW_VIOLATIONS_$(VARIANT)),$(TOP_ECO_ROUND3_ROUTE_ONLY_$(VARIANT)),$(TOP_ECO_ROUND3_$(VARIANT)))

# The fourth round routes nothing: one that made the driver of the final's last slew pin larger
# had the routing of that net take the pin from 322.4 to 353.6 ps (top-final-eco-8), so it swaps
# cells between LVT, RVT and SLVT on the routed database instead (flow/common/eco_vt_swap.tcl, as
# the final bank's ECO does). The call stays on one line: a line break before its last argument put
# a tab into the unquoted SWAP_RCX_RULES assignment, and the shell ran the rules file as a command.
ifeq ($(VARIANT),base)
# The base's round for the third round's violations at the notch's corner: it routes their nets
# afresh and, since the swap round after it left three pins up to 333.9 ps over the slew limit on
# the trial (top-base-trial-3), makes the drivers of the pins over the limit larger first, as the
# final's third round does, routing their nets too. Larger drivers alone left wire6526/A at
# 329.7 ps, at the end of a 195 um net that the third round laid mostly on M2 under a BUFx24, and
# the rerouting took one register 0.1 ps short of hold at FF after the swap round (sign-off on
# top-base-trial-4). So the round also puts a repeater halfway along each wire whose far pin
# stays over 300 ps (flow/common/eco_slew_split.tcl), and a hold buffer before each register pin
# under 10 ps of hold with over 150 ps of setup (flow/common/eco_hold_pad.tcl).
TOP_ECO_ROUND4_EDIT_base = flow/common/eco_slew_upsize.tcl flow/common/eco_slew_split.tcl flow/common/eco_hold_pad.tcl
$(TOP_RESULTS)/10_eco.odb: $(TOP_RESULTS)/9_eco.odb $(TOP_ECO_INPUTS) $(TOP_ECO_ROUND4_EDIT_base)
	$(call top_eco_round,9_eco,10_eco,eco4,$(TOP_RESULTS)/9_eco_drc.rpt,0,0,0,ECO_EDITS_ONLY=1 ECO_EDIT_TCL="$(TOP_ECO_ROUND4_EDIT_base)")
TOP_SWAP_INPUT = 10_eco
TOP_SWAP_OUTPUT = 11_eco
else
TOP_SWAP_INPUT = 9_eco
TOP_SWAP_OUTPUT = 10_eco
endif
$(TOP_RESULTS)/$(TOP_SWAP_OUTPUT).odb: $(TOP_RESULTS)/$(TOP_SWAP_INPUT).odb $(BANK_BUILD)/abstract/views.stamp flow/common/eco_vt_swap.tcl \
		constraints/eresma_btb.func.sdc constraints/eresma_btb.shift.sdc
	$(call vt_swap_round,$(TOP_RESULTS)/$(TOP_SWAP_INPUT).odb,$(TOP_RESULTS)/$(TOP_SWAP_OUTPUT).odb,$(TOP_BUILD)/swap,constraints/eresma_btb,$(call top_setting,SLOW_LIB_FILES),$(call top_setting,FAST_LIB_FILES),$(call top_setting,TYPICAL_LIB_FILES),$(call top_setting,RCX_RULES))

$(TOP_RESULTS)/%_eco.v $(TOP_RESULTS)/%_eco.spef: $(TOP_RESULTS)/%_eco.odb ; @test -f $@
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.gds ; @test -f $@
build/top/$(VARIANT)/results/%: $(TOP_RESULTS)/% ; @test -f $@

$(TOP_RESULTS)/%_eco.gds: $(TOP_RESULTS)/%_eco.odb $(BANK_SIGNOFF_GDS)
	KLAYOUT_CMD=$(call top_setting,KLAYOUT_CMD) GDS_ALLOW_EMPTY="$(call top_setting,GDS_ALLOW_EMPTY)" \
		$(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=eresma_btb \
		-rd in_def=$(TOP_RESULTS)/$*_eco.def -rd in_files="$(call top_setting,GDS_FILES)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/objects/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/$*_eco_merge.log 2>&1
	TOP_BUILD=$(TOP_BUILD) IMAGE_STAGE=$*_eco QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/top/images.tcl > $(TOP_BUILD)/logs/$*_eco_images.log 2>&1

top-signoff: $(TOP_RESULTS)/$(TOP_SIGNOFF_STAGE).gds
	$(call wait_for_base,build/top/base/results/6_final.gds)
	signoff run signoff/eresma_btb$(SIGNOFF_SUFFIX).toml -D variant=$(VARIANT) -D top_stage=$(TOP_SIGNOFF_STAGE) \
		-D bank_stage=$(BANK_SIGNOFF_STAGE) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/top-$(VARIANT)

# Scan shift through the four chains of the top and the banks, as they are signed off
.PHONY: top-scan-sim
top-scan-sim: $(TOP_RESULTS)/$(TOP_SIGNOFF_STAGE).gds $(BANK_NETLIST)
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(TOP_RESULTS)/$(TOP_SIGNOFF_STAGE).v $(TOP_BUILD)/reports/scan_chains.txt \
		$(TOP_BUILD)/scan_shift $(BANK_NETLIST) $(BANK_BUILD)/reports/scan_chains.txt

