# ORFS configuration of the top level (eresma_btb)

export DESIGN_NAME = eresma_btb
export DESIGN_NICKNAME = eresma_btb
export PLATFORM = asap7

export TOP_FLOW = $(PROJECT_ROOT)/flow/top

# Design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(wildcard $(PROJECT_ROOT)/rtl/rev/$(VARIANT)/*.sv) \
                       $(PROJECT_ROOT)/rtl/macros/eresma_ring_ram.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/eresma_btb.func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Hardened bank and ring macros
RING_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RING_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(BANK_LEF) $(RING_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW) $(RING_LIB)
export BANK_LIB_SLOW BANK_LIB_FAST BANK_LIB_TYPICAL
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: slow for setup, fast and typical for hold
# Sign-off judges hold at every corner, and the clock tree's wires, which do not scale with the
# cells, leave some paths worse at TT than at FF.
export CORNER = WC
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW) $(RING_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIB_TYPICAL) $(RING_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST) $(RING_LIB)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =

# Floorplan
# The L is a 2H by H rectangle, and H/2 is the bank's height plus one 12 um channel, rounded
# down to whole rows (0.27 um), so the outline follows the bank's view. The rows stop one row
# short of the south and north edges, so their rails stay inside the die.
OUTLINE := $(shell awk '$$1 == "SIZE" { half = int(($$4 + 12) / 0.27 + 1e-6) * 0.27; \
    printf "%.3f %.3f %.3f", 4 * half, 2 * half, 2 * half - 0.27; exit }' $(BANK_LEF))
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = 0 0.27 $(word 1,$(OUTLINE)) $(word 3,$(OUTLINE))
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export TOP_PIN_ORDER = $(TOP_FLOW)/pin_order.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_channels.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export PLACE_DENSITY = 0.45

# Repair may put a long wire's buffer in the notch, over 100 rows from the nearest row, so the
# legalizer may move a cell as far as the notch is tall.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 150}
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The builder makes three trees from our roots, with LVT buffers, no clock rule (the router
# dropped it net by net at the notch) and long wires left to our own trunk. The hooks around it
# add the trunk, the bank drivers and the root delays, and repair timing after the SDC is read
# again with the tree built.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -apply_ndr none -root_buf BUFx24_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# Repair aims below the 320 ps slew limit, because long nets read slower once they are routed
# than at global routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Reports; our own report scripts follow each stage, and the stock ones take minutes at the top.
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_prepare.tcl

# The final top's router kept one short at the notch from the 16th iteration on, at 20 minutes an
# iteration. It stops at 20, and the ECO routes the nets of what is left afresh.
export DETAILED_ROUTE_END_ITERATION ?= 20

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_prepare.tcl
