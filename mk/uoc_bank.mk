FLOW_HOME ?= /opt/orfs/flow

BANK_CONFIG = flow/uoc_bank/config.mk
BANK_WORK = build/uoc_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/uoc_bank/base
BANK_ABSTRACT = $(BANK_WORK)/abstract

# Flow runs use eight threads at most, whatever the caller's NUM_CORES.
BANK_CORES = 8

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

.PHONY: bank-synth bank-floorplan bank-place bank-placed bank-abstract check-floorplan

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

# The floorplan and scan check of CI, on the global placement unless
# CHECK_DB names another database.
check-floorplan: | $(BANK_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(CHECK_DB) $(BANK_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl

# Views of the placed bank for the top, one corner a session, so that the fast
# view keeps the fast clock-to-output.
bank-abstract: | $(BANK_RESULTS)/3_place.odb
	$(BANK_FLOW) CORNERS=slow BANK_ABSTRACT=$(BANK_ABSTRACT) RUN_LOG_NAME_STEM=abstract_slow \
		run RUN_SCRIPT=flow/uoc_bank/abstract.tcl
	$(BANK_FLOW) CORNERS=fast BANK_ABSTRACT=$(BANK_ABSTRACT) RUN_LOG_NAME_STEM=abstract_fast \
		run RUN_SCRIPT=flow/uoc_bank/abstract.tcl
