# PATCHED SOURCE
# Release 1.1's RTL, bench and model stay as they are. Each later change is a
# set of patches that make applies to a copy of them, in release order:
# release 1.2's bank disable (eco/*.patch) and release 1.3's test access port
# fixes (eco/tap/*.patch). The top is built from this copy.
ECO_SOURCE = build/eco/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/tap/*.patch))
ECO_SYNTH_WORK = build/eco/synth
ECO_SYNTH = $(ECO_SYNTH_WORK)/results/asap7/uoc_top/base/1_2_yosys.v

.PHONY: eco-source eco-synth

# The copy's test cases come from its own model.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 model/gen_cases.py

$(ECO_SOURCE)/rtl/uoc_top.sv:
	$(MAKE) eco-source

# The patched copy's synthesis outside the top's flow, the reference of
# release 1.2's equivalence check (signoff/uoc_top_eco.toml).
ECO_ORFS = setarch $(shell uname -m) -R $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_SYNTH_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' \
	VERILOG_FILES='$(ECO_SOURCE)/rtl/uoc_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/uoc_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/uoc_*.sv)))'
eco-synth: | $(ECO_SOURCE)/rtl/uoc_top.sv
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_SYNTH)

# RELEASE 1.2'S ECO STAGE
# The targets from here on made release 1.2 from release 1.1's final top,
# which the build no longer makes, so they stay outside make signoff and CI
# and run at commit b3a38d3.
#
# On a copy of release 1.1's final results (flow variant bank_disable): the
# change itself (flow/uoc_top/eco_bank_disable.tcl), then release 1.1's repair
# after routing as it stands, with the extraction ahead of each repair.
TOP_FUNC_ECO = bank_disable
TOP_FUNC_ECO_RESULTS = $(TOP_WORK)/results/asap7/uoc_top/$(TOP_FUNC_ECO)
TOP_FUNC_ECO_HOLD_MARGIN_PS = 15
TOP_FUNC_ECO_REPEATER_UM = 60
TOP_FUNC_ECO_OPEN_PINS =
TOP_FUNC_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(TOP_FUNC_ECO)

# The stage's routes run at eight threads, so that the mutants and benches of
# the sign-off can run beside them.
TOP_FUNC_ECO_CORES = 8

.PHONY: top-bank-disable

# The stage starts only from release 1.1's final database, as runs top-32
# and top-33 built it.
RELEASE_1_1_TOP_SHA1 = 29e1f7f89bc582f12ea2d62edcaac3d670801feb
top-bank-disable: top-bank-views | $(TOP_ECO_RESULTS)/6_final.odb
	@digest=$$(sha1sum < $(TOP_ECO_RESULTS)/6_final.odb | cut -d' ' -f1); \
	if [ "$$digest" != "$(RELEASE_1_1_TOP_SHA1)" ]; then \
	  echo "top-bank-disable: $(TOP_ECO_RESULTS)/6_final.odb has sha1 $$digest, not release 1.1's $(RELEASE_1_1_TOP_SHA1)"; exit 1; \
	fi; \
	echo "top-bank-disable: start database $(TOP_ECO_RESULTS)/6_final.odb, sha1 $$digest (release 1.1)"
	for folder in results logs reports objects; do \
	  rm -rf $(TOP_WORK)/$$folder/asap7/uoc_top/$(TOP_FUNC_ECO); \
	  cp -r $(TOP_WORK)/$$folder/asap7/uoc_top/$(TOP_ECO) $(TOP_WORK)/$$folder/asap7/uoc_top/$(TOP_FUNC_ECO); \
	done
	$(TOP_FUNC_ECO_FLOW) NUM_CORES=$(TOP_FUNC_ECO_CORES) RUN_LOG_NAME_STEM=7_1_bank_disable \
	  TOP_FUNC_ECO_HOLD_MARGIN_PS=$(TOP_FUNC_ECO_HOLD_MARGIN_PS) TOP_FUNC_ECO_REPEATER_UM=$(TOP_FUNC_ECO_REPEATER_UM) \
	  TOP_FUNC_ECO_OPEN_PINS='$(TOP_FUNC_ECO_OPEN_PINS)' \
	  run RUN_SCRIPT=flow/uoc_top/eco_bank_disable.tcl
	$(TOP_FUNC_ECO_FLOW) RUN_LOG_NAME_STEM=7_2_extract run RUN_SCRIPT=flow/uoc_top/extract.tcl
	$(TOP_FUNC_ECO_FLOW) NUM_CORES=$(TOP_FUNC_ECO_CORES) RUN_LOG_NAME_STEM=7_3_repair_slew \
	  run RUN_SCRIPT=flow/uoc_top/repair_slew.tcl
	$(TOP_FUNC_ECO_FLOW) RUN_LOG_NAME_STEM=7_4_extract run RUN_SCRIPT=flow/uoc_top/extract.tcl
	$(TOP_FUNC_ECO_FLOW) RUN_LOG_NAME_STEM=7_5_repair_vt run RUN_SCRIPT=flow/uoc_top/repair_vt.tcl
	$(TOP_FUNC_ECO_FLOW) do-6_final.sdc do-6_report
	$(TOP_FUNC_ECO_FLOW) do-gds

$(TOP_FUNC_ECO_RESULTS)/6_final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-bank-disable

# SIGN-OFF OF RELEASE 1.2
# The ECO's own configuration, and the own checks on the ECO's top: the
# four-state reset on the patched RTL, scan shift through every chain of the
# ECO's netlist, the Vt mix, flat timing and skew, the floorplan check and
# the cache's power ratio under the patched bench.
ECO_CHECKS = build/own_checks/bank_disable
.PHONY: own-checks-eco signoff-eco handoff-eco

own-checks-eco: | $(TOP_FUNC_ECO_RESULTS)/6_final.odb $(ECO_SOURCE)/rtl/uoc_top.sv
	FOUR_STATE_DESIGN=designs/uoc_top.json FOUR_STATE_WORK=$(ECO_CHECKS)/four_state scripts/four_state_reset.sh
	SCAN_SHIFT_WORK=$(ECO_CHECKS)/scan_shift $(MAKE) scan-shift-top OWN_CHECKS_TOP=$(TOP_FUNC_ECO_RESULTS)
	$(MAKE) vt-mix-top flat-timing OWN_CHECKS_TOP=$(TOP_FUNC_ECO_RESULTS) FLAT_OUT=$(ECO_CHECKS)/flat_timing
	$(MAKE) check-top-floorplan
	POWER_TOP_RESULTS=$(TOP_FUNC_ECO_RESULTS) POWER_DESIGN=designs/uoc_top.json POWER_WORK=$(ECO_CHECKS)/power_ratio \
	  scripts/power_ratio.sh cache

# Release 1.1's top must be signed off first, since the ECO starts from its
# final database.
signoff-eco:
	$(MAKE) eco-source eco-synth top-bank-disable
	signoff run signoff/uoc_top_eco.toml -j $(TOP_SIGNOFF_CORES) >$(SIGNOFF_LOGS)/signoff_eco.log 2>&1 & eco=$$!; \
	$(MAKE) own-checks-eco; own=$$?; \
	wait $$eco; eco=$$?; \
	tail -n 40 $(SIGNOFF_LOGS)/signoff_eco.log; \
	echo "signoff: ECO sign-off exit $$eco ($(SIGNOFF_LOGS)/signoff_eco.log), ECO own checks exit $$own"; \
	test $$eco = 0 -a $$own = 0

# HAND-OFF OF RELEASE 1.2
# The ECO top's IR maps, their sum with the bank's, timing excerpts and
# views, beside release 1.1's. RUN names the run.
ECO_IR = $(ECO_CHECKS)/ir_top
handoff-eco:
	$(MAKE) ir-maps-eco IR_RUN=$(RUN)
	$(MAKE) ir-combined IR_RUN="bank-32 and $(RUN)" IR_COMBINED_TOP=$(ECO_IR)
	$(MAKE) timing-excerpts-top RUN=$(RUN) TIMING_SIGNOFF_TOP=build/signoff/uoc_top_eco \
	  TIMING_FLAT=$(ECO_CHECKS)/flat_timing TIMING_EXCERPTS=runs/reports/bank_disable
	$(MAKE) views-top VIEWS=build/views/bank_disable VIEWS_TOP_RESULTS=$(TOP_FUNC_ECO_RESULTS)

.PHONY: ir-maps-eco
ir-maps-eco: bank-sram-power top-bank-views | $(TOP_FUNC_ECO_RESULTS)/6_final.odb
	$(call ir_maps,signoff/uoc_top_eco.toml,$(ECO_IR),$(TOP_FUNC_ECO_RESULTS)/6_final.def,$(BANK_LEFS) $(abspath $(TOP_BANK_VIEWS)/uoc_bank.lef),uoc_top_bank_disable)
