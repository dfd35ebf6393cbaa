export PLATFORM = asap7
export DESIGN_NAME = uoc_top
export DESIGN_NICKNAME = uoc_top

TOP_FLOW_DIR = flow/uoc_top
BANK_VIEWS = build/uoc_bank/abstract

# SYNTHESIS
# The top is built from the patched copy of the RTL (make eco-source). The
# bank is a hardened black box. Its RTL stays in the file list so that the
# netlist does not depend on whether the abstract exists yet.
export SYNTH_HDL_FRONTEND = slang
TOP_SOURCE = build/eco/source/rtl
export VERILOG_FILES = $(TOP_SOURCE)/uoc_pkg.sv \
                       $(filter-out $(TOP_SOURCE)/uoc_pkg.sv,$(sort $(wildcard $(TOP_SOURCE)/uoc_*.sv)))
export SYNTH_BLACKBOXES = uoc_bank
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_bank.tcl
export SDC_FILE = constraints/uoc_top_common.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# BANK VIEWS
# The abstract appears once the bank is placed. Until then only synthesis runs,
# which never reads the bank's Liberty: the black box stands in for it. The
# SRAM views only let the frontend resolve the bank's RTL.
BANK_LEF = $(BANK_VIEWS)/uoc_bank.lef
BANK_SLOW_LIB = $(BANK_VIEWS)/uoc_bank_slow.lib
BANK_FAST_LIB = $(BANK_VIEWS)/uoc_bank_fast.lib
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
ifneq ($(wildcard $(BANK_LEF)),)
export ADDITIONAL_LEFS = $(BANK_LEF)
endif

# CORNERS
# Setup is repaired at SS 0.63 V 100 C, and hold is read at FF as well.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(BANK_SLOW_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(BANK_FAST_LIB))

# FLOORPLAN
# The die follows from the bank outline (geometry.tcl). Standard-cell rows fill
# the whole core, the ring too, where the port buffers sit.
ifneq ($(wildcard $(BANK_LEF)),)
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(BANK_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(BANK_LEF) core)
endif
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_banks.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
# No rows lie within 2.7 um above or below a bank. Each bank's supply ring
# runs there parallel to the followpins, and pdngen keeps the spine's M5
# straps out of it, so cells there reached the grid only at the channels:
# 31% of drop on VDD and 37% on VSS along the spine's edges in run top-15.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 2.7
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bank_supply.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
# Signals use M1 to M7. M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The banks leave only M7 and the M6 bands over two thirds of the die. The
# placer's congestion estimate spreads every net over its bounding box, so it
# reads half of the tiles as overflowing wherever the cells sit, and inflating
# cells only stalls it. Global routing judges routability instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/drop_fill_region.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_placed.tcl

# CLOCK TREE
# An own trunk along the spine has a tap for each bank column and one for
# each group of the top's registers, and the tree builder builds only the
# groups' local trees (cts.tcl). Delay buffers ahead of the taps then line
# every group's registers up with the banks' (cts_repair.tcl). Repeaters stand
# at most TOP_TRUNK_REPEATER_UM apart along the trunk, so that no trunk wire's
# delay depends much on the layers it is routed on. The bank's mean
# register arrival at SS comes from its own skew report (mk/uoc_top.mk). Hold
# and setup are then repaired as in the bank.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = constraints/uoc_top_common.sdc
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_REPEATER_UM = 50
export TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export TOP_LEAF_EARLY_PS = 15
export TOP_LEAF_REACH_UM = 40

# REPAIR AFTER ROUTING
# A clock net whose extracted slew at SS exceeds this at a load was detoured
# by the router, and its driver moves to its loads (repair_clock.tcl).
export TOP_CLOCK_DETOUR_SLEW_PS = 150
# Delay buffers added ahead of each bank tap after routing (repair_clock.tcl)
export TOP_BANK_TAP_DELAY_BUFFERS = 1

# The Vt swap takes every path within this margin at SS. Flat timing of run
# top-17 read 11.3 ps less slack into bank 4 than the top's view of the bank
# did, on paths that end inside the bank.
export TOP_VT_SETUP_MARGIN_PS = 15
export TOP_GROUP_GAP_UM = 24

# The slew ECO repairs hold after routing to this margin. Release 1.1 is built
# at 0. At 15 ps, the flow's margin before routing, run top-34 added 57 hold
# buffers and raised the top's hold at FF from +4.1 to +11.1 ps and the flat
# hold out of the banks from +5.9 to +23.6 ps, with setup unchanged.
export TOP_ECO_HOLD_MARGIN_PS = 0

# Setup repair after the tree may not clone registers, since a clone stays on
# its original's leaf net wherever it is placed.
export SETUP_REPAIR_ARGS = -skip_gate_cloning

# TYPICAL CORNER
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(BANK_VIEWS)/uoc_bank_typical.lib)

# GLOBAL ROUTING
# The stage is the project's own (flow/uoc_top/global_route.tcl, run by
# mk/uoc_top.mk), which keeps the route despite the global router's M7
# overflow over the banks.

# DETAILED ROUTING
# The router cleared all but 13 markers within 15 rounds, all at the corner of
# the centre channel and the spine by bank 6, and then repeated them for
# rounds of four minutes each. Ten rounds bound the run, and the markers left
# stand in the DRC report.
export DETAILED_ROUTE_END_ITERATION = 10

# GDS
# The banks' layout comes from their own GDS.
export ADDITIONAL_GDS = build/uoc_bank/results/asap7/uoc_bank/base/6_final.gds
