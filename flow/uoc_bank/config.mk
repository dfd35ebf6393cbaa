export PLATFORM = asap7
export DESIGN_NAME = uoc_bank
export DESIGN_NICKNAME = uoc_bank

BANK_FLOW_DIR = flow/uoc_bank
FAKERAM_DIR = $(PLATFORM_DIR)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/uoc_pkg.sv \
                       rtl/uoc_clock_gate.sv \
                       rtl/uoc_tag_sram.sv \
                       rtl/uoc_data_sram.sv \
                       rtl/uoc_mbist.sv \
                       $(sort $(wildcard rtl/uoc_bank_*.sv)) \
                       rtl/uoc_bank.sv
export SDC_FILE = constraints/uoc_bank_common.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The platform's default corner is the fast one, so synthesis is pointed at
# SS. LVT is the base Vt, and SLVT is there for repair alone.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(FAKERAM_DIR)/lef/fakeram_32x46.lef \
                         $(FAKERAM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(FAKERAM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
# Setup is repaired at SS 0.63 V 100 C and hold at FF as well. The SRAMs have
# one view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Synthesis with 16 filter entries gave 2,821 um2 of cells, 977 of them in
# 3,350 DFFHQNx1. As SDFHx1 the flops take 3,065 um2, and the eight SRAMs
# take 1,717 um2 by their LEF outlines (4 x 16.72 x 21.6 + 4 x 6.08 x 11.2),
# so 4,782 um2 at 52% needs 9,196 um2, 117.45 x 78.30 um at 3:2. The outline
# is 117.456 um wide (2,447 M5 pitches) and 78.304 um high (0.032 + 1,223 M6
# pitches, so M6 tracks stay on the grid in a bank mirrored MX), 1.5000:1.
# The core keeps one row height clear at the top and bottom edges, so the
# outer rails and their vias stay inside the die and the M5 straps stop short
# of the pins. Its 288 rows of 2,175 sites (9,133 um2) start at 52.4%.
# outline.tcl prints this derivation at every floorplan, and check_floorplan
# holds the result to 52% within 2 points.
export DIE_AREA = 0 0 117.456 78.304
export CORE_AREA = 0 0.27 117.456 78.03
export PRE_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan.tcl

# MACROS AND TAPS
# The 2 um row halo is the pin-access channel beside each SRAM, and rows
# next to a macro still end in a tap cell.
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID AND PINS
# A band of 16 M6 tracks every 48 (3.072 um) is reserved for the top.
export BANK_BAND_PITCH = 48
export BANK_BAND_TRACKS = 16
export PRE_PDN_TCL = $(BANK_FLOW_DIR)/bands.tcl
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW_DIR)/pins.tcl
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW_DIR)/repair.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
# The tree's own timing repair is skipped: the POST_CTS hook reads the
# committed constraints again once the tree exists (the port budgets follow
# its mean arrival), then repairs hold with a margin and setup after it. The
# margins cover what sign-off's extraction and its own choice of reference
# register take away: with 10 ps of hold margin and none for setup, the
# flow's last figures were +10 and +36 ps, and sign-off's +3 and +20 ps
# (runs bank-20 and bank-22).
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = constraints/uoc_bank_common.sdc
export BANK_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# TYPICAL CORNER
# Only the abstract and the skew report read it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# GLOBAL ROUTING
# The flow repairs slew, setup and hold again on the global routes'
# parasitics, with the hold margin above.
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/route_report.tcl
