# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/views, from
# the final databases that sign-off reads. The top's folder is the one that
# its sign-off configuration names.
.PHONY: views views-bank views-top views-databases

VIEWS = build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_BANK_RESULTS ?= build/uoc_bank/results/asap7/uoc_bank/base
VIEWS_TOP_RESULTS ?= $(shell sed -n 's/^top_results *= *"\(.*\)"/\1/p' signoff/uoc_top.toml)
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift bist

# Two sessions at a time, one thread each
VIEWS_JOBS = 2
VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=1
VIEWS_BANK_ORFS = $(VIEWS_ORFS) DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(VIEWS_WORK)/uoc_bank \
	RESULTS_DIR=$(VIEWS_BANK_RESULTS)
VIEWS_TOP_ORFS = $(VIEWS_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(VIEWS_WORK)/uoc_top \
	RESULTS_DIR=$(VIEWS_TOP_RESULTS)

# $(call views_files,LEVEL)
views_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .v .lef \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

views: views-bank views-top

# The views are written from the databases as they stand. A missing one
# stops the target here instead of starting the flow, which takes hours.
VIEWS_DATABASE_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.spef
views-databases:
	@test -n "$(VIEWS_TOP_RESULTS)" || { echo "views: signoff/uoc_top.toml names no top_results"; exit 1; }
	@for file in $(addprefix $(VIEWS_BANK_RESULTS)/,$(VIEWS_DATABASE_FILES)) \
	  $(addprefix $(VIEWS_TOP_RESULTS)/,$(VIEWS_DATABASE_FILES)); do \
	  test -s $$file || { echo "views: $$file is missing or empty; build the level first"; exit 1; }; \
	done

# $(call views_sessions,LEVEL,TARGETS): every session runs, whatever the
# others give, and then every view must be there and not empty.
define views_sessions
	@$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) $(2); \
	status=$$?; \
	for file in $(call views_files,$(1)); do \
	  if [ -s $$file ]; then echo "views: $$file"; else echo "views: $$file is missing or empty"; status=1; fi; \
	done; \
	exit $$status
endef

# GDS, netlist and parasitics are the final stage's own. ASAP7 has one set of
# extraction rules, so the SPEF of every corner is the same extraction.
define views_copy
	rm -rf $(VIEWS)/$(1)
	mkdir -p $(VIEWS)/$(1)
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v
	for corner in $(VIEWS_CORNERS); do cp $(2)/6_final.spef $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; done
endef

# BANK
# The LEF and Liberty are written by the same script as the abstract that the
# top places, so that chip integration sees the bank as the top does.
VIEWS_BANK_SESSIONS = $(addprefix views-bank-lib-,$(VIEWS_CORNERS)) $(addprefix views-bank-sdc-,$(VIEWS_MODES))
views-bank: views-databases
	$(call views_copy,uoc_bank,$(VIEWS_BANK_RESULTS))
	$(call views_sessions,uoc_bank,$(VIEWS_BANK_SESSIONS))

VIEWS_BANK_LOGS = $(VIEWS_WORK)/uoc_bank/logs/asap7/uoc_bank/base
views-bank-lib-%:
	@$(VIEWS_BANK_ORFS) CORNERS=$* BANK_ABSTRACT=$(VIEWS)/uoc_bank BANK_PIN_SLEW_PS=$(BANK_PIN_SLEW_PS) RUN_LOG_NAME_STEM=views_$* \
	  run RUN_SCRIPT=flow/uoc_bank/abstract.tcl > /dev/null || \
	  { echo "views: uoc_bank $* failed, see $(VIEWS_BANK_LOGS)/views_$*.log"; exit 1; }

views-bank-sdc-%:
	@$(VIEWS_BANK_ORFS) CORNERS='$(VIEWS_CORNERS)' VIEWS_SDC=constraints/uoc_bank_$*.sdc VIEWS_OUT=$(VIEWS)/uoc_bank \
	  RUN_LOG_NAME_STEM=views_$* run RUN_SCRIPT=scripts/write_views_sdc.tcl > /dev/null || \
	  { echo "views: uoc_bank $* failed, see $(VIEWS_BANK_LOGS)/views_$*.log"; exit 1; }

# TOP
# The Liberty views carry the flow's constraints, the scan paths with the
# functional ones, as the bank's do. They read the bank's abstract.
VIEWS_TOP_SESSIONS = $(addprefix views-top-lib-,$(VIEWS_CORNERS)) $(addprefix views-top-sdc-,$(VIEWS_MODES))
views-top: views-databases top-bank-views
	$(call views_copy,uoc_top,$(VIEWS_TOP_RESULTS))
	$(call views_sessions,uoc_top,$(VIEWS_TOP_SESSIONS))

VIEWS_TOP_LOGS = $(VIEWS_WORK)/uoc_top/logs/asap7/uoc_top/base
views-top-lib-%:
	@$(VIEWS_TOP_ORFS) CORNERS=$* VIEWS_SDC=constraints/uoc_top_common.sdc VIEWS_OUT=$(VIEWS)/uoc_top \
	  RUN_LOG_NAME_STEM=views_$* run RUN_SCRIPT=scripts/write_views_model.tcl > /dev/null || \
	  { echo "views: uoc_top $* failed, see $(VIEWS_TOP_LOGS)/views_$*.log"; exit 1; }

views-top-sdc-%:
	@$(VIEWS_TOP_ORFS) CORNERS='$(VIEWS_CORNERS)' VIEWS_SDC=constraints/uoc_top_$*.sdc VIEWS_OUT=$(VIEWS)/uoc_top \
	  RUN_LOG_NAME_STEM=views_$* run RUN_SCRIPT=scripts/write_views_sdc.tcl > /dev/null || \
	  { echo "views: uoc_top $* failed, see $(VIEWS_TOP_LOGS)/views_$*.log"; exit 1; }
