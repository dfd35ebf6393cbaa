FLOW_HOME ?= /opt/orfs/flow

BANK_CONFIG = flow/uoc_bank/config.mk
BANK_WORK = build/uoc_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/uoc_bank/base
BANK_ABSTRACT = $(BANK_WORK)/abstract

# Flow runs use eight threads at most, whatever the caller's NUM_CORES, and
# detailed routing fourteen, since nothing else runs beside it. The router
# gives the same database at any thread count (run bank-30).
BANK_CORES = 8
BANK_ROUTE_CORES = 14

# The platform sets DONT_USE_CELLS itself, so the lists go on the command
# line. Both keep the platform's bar on x1p and xp cells and add DFFHQx4,
# which has no scan twin. Synthesis also bars SLVT, which only repair may use.
# Placement and repair drop the platform's bar on ICG and SDF cells, so that
# the RTL's clock gates and the scan flops can be resized.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
BANK_SYNTH_DONT_USE = $(BANK_DONT_USE) SDF* ICG* *_ASAP7_75t_SL

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(BANK_CORES)
BANK_FLOW = $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-placed bank-cts bank-grt bank-route bank-final \
	bank-abstract bank-skew bank-image bank-sram-power check-floorplan

# Each stage starts from the database that the stage before it saved, and
# builds that one first only when it is missing.
bank-synth:
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' clean_synth
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' synth
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' synth-report

$(BANK_RESULTS)/1_synth.odb:
	$(MAKE) bank-synth

# The flow keeps the SDC that synthesis read, so the floorplan first reloads
# the netlist with the committed one.
bank-floorplan: | $(BANK_RESULTS)/1_synth.odb
	cp constraints/uoc_bank_common.sdc $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_FLOW) do-1_synth
	$(BANK_FLOW) do-floorplan

$(BANK_RESULTS)/2_floorplan.odb:
	$(MAKE) bank-floorplan

bank-place: | $(BANK_RESULTS)/2_floorplan.odb
	$(BANK_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BANK_RESULTS)/3_3_place_gp.odb:
	$(MAKE) bank-place

bank-placed: | $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BANK_RESULTS)/3_place.odb:
	$(MAKE) bank-placed

bank-cts: | $(BANK_RESULTS)/3_place.odb
	$(BANK_FLOW) do-4_1_cts do-4_cts

$(BANK_RESULTS)/4_cts.odb:
	$(MAKE) bank-cts

bank-grt: | $(BANK_RESULTS)/4_cts.odb
	$(BANK_FLOW) do-5_1_grt

$(BANK_RESULTS)/5_1_grt.odb:
	$(MAKE) bank-grt

bank-route: | $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_FLOW) NUM_CORES=$(BANK_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BANK_RESULTS)/5_route.odb:
	$(MAKE) bank-route

# The final stage writes 6_final.odb and its DEF before extraction, then the
# GDS from that DEF.
bank-final: | $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(BANK_FLOW) do-gds

$(BANK_RESULTS)/6_final.odb:
	$(MAKE) bank-final

# Spread of the clock arrivals at the registers, one corner a session, from
# the final database and its extracted parasitics unless SKEW_DB names
# another database (with SKEW_SPEF, or placement estimates without it).
SKEW_DB ?= $(BANK_RESULTS)/6_final.odb
SKEW_SPEF ?= $(if $(filter $(BANK_RESULTS)/6_final.odb,$(SKEW_DB)),$(BANK_RESULTS)/6_final.spef)
SKEW_LIMIT ?= 80
bank-skew:
	@status=0; \
	for corner in slow typical fast; do \
	  $(BANK_FLOW) SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_CORNER=$$corner \
	    SKEW_SDC=constraints/uoc_bank_func.sdc SKEW_LIMIT=$(SKEW_LIMIT) \
	    RUN_LOG_NAME_STEM=clock_skew_$$corner run RUN_SCRIPT=scripts/clock_skew.tcl | grep "^clock_skew:"; \
	  grep -q "^clock_skew: PASS" $(BANK_WORK)/logs/asap7/uoc_bank/base/clock_skew_$$corner.log || status=1; \
	done; \
	exit $$status

# The floorplan and scan check of CI, on the global placement unless
# CHECK_DB names another database.
check-floorplan: | $(BANK_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(CHECK_DB) $(BANK_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl

# Views of the routed bank for the top, one corner a session, so that the
# fast view keeps the fast clock-to-output. The LEF comes with the slow view.
BANK_PIN_SLEW_PS = 100
bank-abstract: | $(BANK_RESULTS)/6_final.odb
	@for corner in slow typical fast; do \
	  $(BANK_FLOW) CORNERS=$$corner BANK_ABSTRACT=$(BANK_ABSTRACT) BANK_PIN_SLEW_PS=$(BANK_PIN_SLEW_PS) \
	    RUN_LOG_NAME_STEM=abstract_$$corner \
	    run RUN_SCRIPT=flow/uoc_bank/abstract.tcl || exit 1; \
	  grep -q "^abstract: wrote .*uoc_bank_$$corner.lib" $(BANK_WORK)/logs/asap7/uoc_bank/base/abstract_$$corner.log || \
	    { echo "bank-abstract: no $$corner view"; exit 1; }; \
	done

# Picture of the routed bank, from the final DEF.
BANK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
bank-image: | $(BANK_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_image.py -rd def=$(BANK_RESULTS)/6_final.def \
		-rd lefs="$(BANK_LEFS)" -rd out=$(BANK_WORK)/uoc_bank_layout.png

# The SRAMs' Liberty views for power and IR, without the kit's internal power
# tables: sign-off adds the specification's SRAM power to them.
BANK_SRAM_POWER = $(BANK_WORK)/views
bank-sram-power:
	mkdir -p $(BANK_SRAM_POWER)
	for sram in fakeram_32x46 fakeram7_128x64; do \
	  python3 scripts/sram_power_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$sram.lib \
	    $(BANK_SRAM_POWER)/$$sram.lib || exit 1; \
	done
