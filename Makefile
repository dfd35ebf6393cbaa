SHELL := /bin/bash
.DELETE_ON_ERROR:

NUM_CORES ?= 8
SIGNOFF_CORES ?= 8

include $(wildcard mk/*.mk)

.PHONY: ci bench mutants early checks own-checks-bank own-checks-top signoff-bank signoff-top handoff signoff all compare-builds

# FUNCTION
# The top's bench, coverage and mutants run on the patched copy.
bench:
	$(MAKE) eco-source
	signoff run signoff/uoc_top.toml --only lock,design,bench --out build/signoff/uoc_top.bench -j $(SIGNOFF_CORES)
	signoff run signoff/uoc_bank.toml --only lock,design,bench --out build/signoff/uoc_bank.bench -j $(SIGNOFF_CORES)

mutants: | $(ECO_SOURCE)/rtl/uoc_top.sv
	signoff run signoff/uoc_top.toml --only coverage,mutants --out build/signoff/uoc_top.mutants -j $(SIGNOFF_CORES)

# EARLY CONSTRAINT CHECKS
early: bank-place top-synth bank-sram-power
	signoff run signoff/uoc_bank.toml --early build/uoc_bank/results/asap7/uoc_bank/base/3_3_place_gp.odb --out build/signoff/uoc_bank.early -j $(SIGNOFF_CORES)
	signoff run signoff/uoc_top.toml --early build/uoc_top/results/asap7/uoc_top/base/1_2_yosys.v --out build/signoff/uoc_top.early -j $(SIGNOFF_CORES)

# OWN CHECKS
checks: bank-place | $(ECO_SOURCE)/rtl/uoc_top.sv
	scripts/four_state_reset.sh
	$(MAKE) check-floorplan

ci: bench mutants early checks

# The sign-off and the own checks take each level's final database as it
# stands. The final stage writes a new GDS whenever it runs, and the top's
# sign-off accepts a bank only on the GDS that the bank's own sign-off judged,
# so neither runs the stage again.
own-checks-bank: | $(BANK_RESULTS)/6_final.odb
	$(MAKE) scan-shift-bank vt-mix-bank bank-skew power-ratio check-floorplan

signoff-bank: bank-sram-power top-bank-views | $(BANK_RESULTS)/6_final.odb
	signoff run signoff/uoc_bank.toml -j $(SIGNOFF_CORES)
	$(MAKE) own-checks-bank

own-checks-top: | $(TOP_ECO_RESULTS)/6_final.odb
	scripts/four_state_reset.sh
	$(MAKE) scan-shift-top vt-mix-top flat-timing check-top-floorplan

# The bank's skew report sets the top's clock balance, so it runs before the
# top's tree.
signoff-top: signoff-bank
	$(MAKE) top-eco top-bumps
	signoff run signoff/uoc_top.toml -j $(SIGNOFF_CORES)
	$(MAKE) own-checks-top

# HAND-OFF
# Power ratios, IR maps and their sum over the levels, timing excerpts and the
# hand-off views, all on the final databases. RUN names the run in the
# pictures and excerpts, by default the commit that they come from.
RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)
handoff:
	$(MAKE) power-ratio power-ratio-cache
	$(MAKE) ir-maps-bank ir-maps-top IR_RUN=$(RUN)
	$(MAKE) ir-combined IR_RUN=$(RUN)
	$(MAKE) timing-excerpts-bank timing-excerpts-top RUN=$(RUN)
	$(MAKE) views

# The whole build and sign-off from an empty build folder, without the
# hand-off. The bank's flow and the top's synthesis of the patched copy run
# side by side; the top's flow then starts from the bank's views and skew
# report while the bank's sign-off and own checks run beside it (eight jobs
# and four threads).
# The top's sign-off and own checks run side by side too (eleven jobs, and two
# flat timing sessions). Each side's log is in build/logs, and a failure on
# either side fails the target once both have ended.
SIGNOFF_LOGS = build/logs
TOP_SIGNOFF_CORES = 11
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) top-synth >$(SIGNOFF_LOGS)/top_synth.log 2>&1 & synth=$$!; \
	$(MAKE) bank-final bank-abstract bank-sram-power; bank=$$?; \
	test $$bank = 0 && { $(MAKE) bank-skew; bank=$$?; }; \
	wait $$synth; synth=$$?; \
	echo "signoff: bank flow exit $$bank, top synthesis exit $$synth ($(SIGNOFF_LOGS)/top_synth.log)"; \
	test $$bank = 0 -a $$synth = 0
	$(MAKE) signoff-bank >$(SIGNOFF_LOGS)/signoff_bank.log 2>&1 & bank=$$!; \
	$(MAKE) top-eco top-bumps; top=$$?; \
	wait $$bank; bank=$$?; \
	echo "signoff: bank sign-off exit $$bank ($(SIGNOFF_LOGS)/signoff_bank.log), top flow exit $$top"; \
	test $$bank = 0 -a $$top = 0
	signoff run signoff/uoc_top.toml -j $(TOP_SIGNOFF_CORES) >$(SIGNOFF_LOGS)/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) own-checks-top; own=$$?; \
	wait $$top; top=$$?; \
	tail -n 40 $(SIGNOFF_LOGS)/signoff_top.log; \
	echo "signoff: top sign-off exit $$top ($(SIGNOFF_LOGS)/signoff_top.log), top own checks exit $$own"; \
	test $$top = 0 -a $$own = 0

# REPEAT
# The results of this build against another build folder of the same commit
# (OTHER=path), each level's databases byte for byte, and its SPEF and GDS
# without the dates that their writers put in. COMPARE_ECO=1 adds the results
# of release 1.2's ECO stage, which runs at commit b3a38d3.
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: set OTHER to the other build folder"; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER) $(if $(COMPARE_ECO),--eco)

# Every result: the whole build and sign-off, then the hand-off on its layouts.
all: signoff
	$(MAKE) handoff
