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
# The final netlist with its scan flops (about 3,830 um2) fills 55% of the 6,979 um2 of rows
# that the macros, halos and channels leave in a 123.228 x 98.28 um core. The die adds four
# rows' height on the north edge, where the pins stand clear of the power straps, and two on
# the south edge, where pdngen drops the vias of a rail that lies on the die's edge.
export DIE_AREA = 0 0 123.228 99.9
export CORE_AREA = 0 0.54 123.228 98.82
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

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
