# ORFS configuration of the bank partition (eresma_bank)

export DESIGN_NAME = eresma_bank
export DESIGN_NICKNAME = eresma_bank
export PLATFORM = asap7

BANK_FLOW = $(PROJECT_ROOT)/flow/bank
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(wildcard $(PROJECT_ROOT)/rtl/rev/$(VARIANT)/*.sv) \
                       $(PROJECT_ROOT)/rtl/macros/eresma_tag_ram.sv \
                       $(PROJECT_ROOT)/rtl/macros/eresma_target_ram.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/eresma_bank.func.sdc

# Tag and target macros
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Corners: slow for setup, fast for hold, typical for the views
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
# LVT comes first, so flops, clock gates and clock buffers are LVT, and repair may pick the others.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The final netlist at QUEUE_DEPTH 8 with its scan flops (3,649 um2: 3,356 um2 synthesized, plus
# 4,026 flops grown from DFFHQNx1 to SDFHx1) fills 55% of the 6,634 um2 of rows that the macros,
# halos and channels leave in a 119.718 x 98.28 um core. Each full-height column of rows between
# the tag macros holds 98.28 um2 per um of width, so the width is the only free term. The die adds
# four rows' height on the north edge, where the pins stand clear of the power straps, and two on
# the south edge, where pdngen drops the vias of a rail that lies on the die's edge.
export DIE_AREA = 0 0 119.718 99.9
export CORE_AREA = 0 0.54 119.718 98.82
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export BANK_PIN_ORDER = $(BANK_FLOW)/pin_order.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched once the cells have places. The pins are placed with the floorplan, so
# the flow skips its placement without pins and the stitch follows the full global placement.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_REPORT = $(REPORTS_DIR)/scan_chains.txt

# Clock tree
# A BUFx12 root and LVT buffers. The builder's own allowance for the gates' insertion delay put
# 13 buffers ahead of the clk_axi gate and clocked the AXI registers 300 ps late, so it is turned
# off, and the ungated leaves are delayed to the gated ones after the tree. Timing is repaired
# after that, once the constraints have been read again against the tree.
export PRE_CTS_TCL = $(BANK_FLOW)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/cts_repair.tcl
export BANK_SDC_FILE = $(SDC_FILE)

# Hold is repaired with 10 ps to spare, since flat timing across the hierarchy reads hold inside a
# block up to 6 ps worse than the block alone. Setup keeps 20 ps, because the routed base read
# 15 ps worse at SS than its global route.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/route_prepare.tcl

# The final netlist overflowed the 4.32 um channel between the west macros by four tracks of M3 and
# M5 where the target macro ends, with the platform's 25% of each layer held back. The final
# revision holds back 18% at global routing, as the router proposed, and the base keeps the
# platform's setting from the floorplan.
ifeq ($(VARIANT),final)
export BANK_LAYER_ADJUSTMENT = 0.18
endif
