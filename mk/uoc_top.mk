FLOW_HOME ?= /opt/orfs/flow

TOP_CONFIG = flow/uoc_top/config.mk
TOP_WORK = build/uoc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/uoc_top/base
TOP_BANK_VIEWS = build/uoc_bank/abstract

# Flow runs use four threads, and detailed routing fourteen, since it runs
# alone and takes most of the time.
TOP_CORES = 4
TOP_ROUTE_CORES = 14

# The platform sets DONT_USE_CELLS itself, so the lists go on the command
# line. Both keep the platform's bar on x1p and xp cells and add DFFHQx4,
# which has no scan twin. Synthesis also bars SLVT, which only repair may use,
# and the ICG and SDF cells that the RTL instantiates or the scan swap brings.
# From the floorplan on they are free, so that repair can size them.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) SDF* ICG* *_ASAP7_75t_SL

# Every OpenROAD run of the top has address space randomization turned off.
# The global routing stage did not repeat at a fixed thread count with it on
# (runs top-21 and top-28), since some of OpenROAD's orderings follow the
# addresses of its objects.
TOP_ORFS = setarch $(shell uname -m) -R $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(TOP_CORES)
TOP_FLOW = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-placed top-cts top-grt top-route top-final top-extract top-eco top-bumps top-image top-grid-image \
	check-top-floorplan top-bank-views

# Synthesis needs no bank views: the bank is a black box. It reads the
# patched copy of the RTL.
top-synth: | build/eco/source/rtl/uoc_top.sv
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-synth

# Everything from the floorplan on places the bank's abstract.
top-bank-views:
	@for view in uoc_bank.lef uoc_bank_slow.lib uoc_bank_fast.lib; do \
	  test -f $(TOP_BANK_VIEWS)/$$view || \
	    { echo "uoc_top: $(TOP_BANK_VIEWS)/$$view is missing; build the bank's abstract first"; exit 1; }; \
	done

# Each stage starts from the database that the stage before it saved, and
# builds that one first only when it is missing.
top-floorplan: top-bank-views | $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/2_floorplan.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-floorplan

top-place: top-bank-views | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_3_place_gp.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-place

top-placed: top-bank-views | $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-placed

# The trunk lines the banks' registers up with the top's at SS, so it needs the
# bank's mean register arrival from its own skew report.
BANK_SKEW_LOG = build/uoc_bank/logs/asap7/uoc_bank/base/clock_skew_slow.log
top-cts: top-bank-views | $(TOP_RESULTS)/3_place.odb
	@test -f $(BANK_SKEW_LOG) || { echo "uoc_top: $(BANK_SKEW_LOG) is missing; run make bank-skew"; exit 1; }
	latency=$$(sed -n 's/^clock_skew: slow registers .* mean \([0-9.-]*\) ps.*/\1/p' $(BANK_SKEW_LOG)); \
	test -n "$$latency" || { echo "uoc_top: no mean register arrival in $(BANK_SKEW_LOG)"; exit 1; }; \
	$(TOP_FLOW) TOP_BANK_CLOCK_LATENCY=$$latency do-4_1_cts do-4_cts

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-cts

# The global routing stage runs at one thread. At four, the pin access of its
# repairs' incremental routes numbered the access points it added in the
# order in which its threads finished, so two builds gave databases of the
# same content but other bytes; at one thread two runs gave the same database
# (run top-29).
TOP_GRT_CORES = 1
top-grt: top-bank-views | $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) NUM_CORES=$(TOP_GRT_CORES) RUN_LOG_NAME_STEM=5_1_grt run RUN_SCRIPT=flow/uoc_top/global_route.tcl

$(TOP_RESULTS)/5_1_grt.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-grt

top-route: top-bank-views | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-route

# The final stage writes 6_final.odb and its DEF before extraction, then the
# GDS, which takes the banks' layout from their own GDS.
top-final: top-bank-views | $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_FLOW) do-gds

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-final

# The repair after routing starts from the filled database and the final
# stage's extraction alone, without its reports and GDS.
top-extract: top-bank-views | $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc
	$(TOP_FLOW) RUN_LOG_NAME_STEM=6_0_extract run RUN_SCRIPT=flow/uoc_top/extract.tcl

$(TOP_RESULTS)/6_final.spef:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-extract

# REPAIR AFTER ROUTING
# On a copy of the final results (flow variant eco): detoured clock nets
# re-driven and the bank taps delayed (flow/uoc_top/repair_clock.tcl), then
# slew and capacitance repaired on the extracted wires
# (flow/uoc_top/repair_slew.tcl), each with only the changed nets routed
# again and the final stage's extraction after it (flow/uoc_top/extract.tcl);
# then LVT cells swapped to SLVT on those wires.
# A swap keeps the cell's footprint and pins, so no wire moves
# (flow/uoc_top/repair_vt.tcl). The eco results are the top's final ones.
TOP_ECO = eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/uoc_top/$(TOP_ECO)
top-eco: top-bank-views | $(TOP_RESULTS)/6_final.spef
	for folder in results logs reports objects; do \
	  rm -rf $(TOP_WORK)/$$folder/asap7/uoc_top/$(TOP_ECO); \
	  cp -r $(TOP_WORK)/$$folder/asap7/uoc_top/base $(TOP_WORK)/$$folder/asap7/uoc_top/$(TOP_ECO); \
	done
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) NUM_CORES=$(TOP_ROUTE_CORES) RUN_LOG_NAME_STEM=6_0_repair_clock \
	  run RUN_SCRIPT=flow/uoc_top/repair_clock.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_extract_clock run RUN_SCRIPT=flow/uoc_top/extract.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) NUM_CORES=$(TOP_ROUTE_CORES) RUN_LOG_NAME_STEM=6_0_repair_slew \
	  run RUN_SCRIPT=flow/uoc_top/repair_slew.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_extract run RUN_SCRIPT=flow/uoc_top/extract.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) RUN_LOG_NAME_STEM=6_0_repair_vt \
	  run RUN_SCRIPT=flow/uoc_top/repair_vt.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) do-6_final.sdc do-6_report
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) do-gds

$(TOP_ECO_RESULTS)/6_final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco

# Picture of the routed top, from its final DEF, with the banks as their
# abstracts.
top-image: | $(TOP_ECO_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP_ECO_RESULTS)/6_final.def \
		-rd lefs="$(BANK_LEFS) $(abspath $(TOP_BANK_VIEWS)/uoc_bank.lef)" -rd layers="M5 M6 M7" \
		-rd width=1600 -rd height=720 -rd out=$(TOP_WORK)/uoc_top_layout.png

# The supply grid at the die's south-west corner, from the floorplan: the
# south strip's M6 lines, their stacks to M8, the channel and ring straps on
# M5, and the mesh.
top-grid-image: | $(TOP_RESULTS)/2_floorplan.odb
	openroad -no_init -no_splash -exit <(echo "read_db $(TOP_RESULTS)/2_floorplan.odb; write_def $(TOP_WORK)/2_floorplan.def")
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP_WORK)/2_floorplan.def \
		-rd lefs="$(BANK_LEFS) $(abspath $(TOP_BANK_VIEWS)/uoc_bank.lef)" -rd layers="M5 M6 M7 M8 V6 V7" \
		-rd window="0 0 24 12" -rd width=1200 -rd height=600 -rd out=$(TOP_WORK)/uoc_top_grid_corner.png

# The bump feed points for sign-off's IR analysis, from the floorplan's M9 straps
top-bumps: | $(TOP_RESULTS)/2_floorplan.odb
	openroad -no_init -no_splash -exit flow/uoc_top/write_bumps.tcl

check-top-floorplan: | $(TOP_RESULTS)/2_floorplan.odb
	openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl
