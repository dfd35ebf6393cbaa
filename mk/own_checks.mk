.PHONY: scan-shift-bank vt-mix-bank scan-shift-top vt-mix-top flat-timing

# This fragment is read before the bank's, so it names the final results itself.
OWN_CHECKS_BANK = build/uoc_bank/results/asap7/uoc_bank/base

# Scan shift through both chains of the routed bank.
scan-shift-bank: | $(OWN_CHECKS_BANK)/6_final.odb
	scripts/scan_shift.sh uoc_bank $(OWN_CHECKS_BANK)/6_final.v 2

# Share of SLVT cells in the routed bank, against the specification's limit
# unless VT_MIX_SLVT_LIMIT gives another.
vt-mix-bank: | $(OWN_CHECKS_BANK)/6_final.odb
	VT_MIX_DB=$(OWN_CHECKS_BANK)/6_final.odb openroad -no_init -exit -threads 1 scripts/vt_mix.tcl

# Scan shift through the top's sixteen chains, each through a bank's chain and
# a segment of top flops, on the routed top with the bank's final netlist.
OWN_CHECKS_TOP = build/uoc_top/results/asap7/uoc_top/eco
scan-shift-top: | $(OWN_CHECKS_TOP)/6_final.odb $(OWN_CHECKS_BANK)/6_final.odb
	BANK_NETLIST=$(OWN_CHECKS_BANK)/6_final.v scripts/scan_shift.sh uoc_top $(OWN_CHECKS_TOP)/6_final.v 16

# Share of SLVT cells among the top's own cells
vt-mix-top: | $(OWN_CHECKS_TOP)/6_final.odb
	VT_MIX_DB=$(OWN_CHECKS_TOP)/6_final.odb openroad -no_init -exit -threads 1 scripts/vt_mix.tcl

# Flat timing of the top with every bank copy in place, one session for each
# mode and corner, two sessions at a time. The netlists and SPEFs can be
# pointed at other databases.
FLAT_OUT ?= build/own_checks/flat_timing
FLAT_TOP_NETLIST ?= $(OWN_CHECKS_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(OWN_CHECKS_TOP)/6_final.spef
FLAT_BANK_NETLIST ?= $(OWN_CHECKS_BANK)/6_final.v
FLAT_BANK_SPEF ?= $(OWN_CHECKS_BANK)/6_final.spef
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 2
FLAT_THREADS ?= 1

# The specification's skew limits. The bank's SPEF annotates every driver
# that has a load, and up to ten such drivers may lack parasitics at the top.
# The log names the first five.
FLAT_SKEW_LIMIT = 100
FLAT_BANK_SKEW_LIMIT = 80
FLAT_UNANNOTATED_LIMIT = 10

# The platform's SS and FF lists for LVT and SLVT, and the SRAMs' one view.
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SRAM_LIBS = $(FLAT_LIB_DIR)/fakeram_32x46.lib $(FLAT_LIB_DIR)/fakeram7_128x64.lib
flat_libs = $(foreach vt,LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(FLAT_SRAM_LIBS)
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Every session runs, whatever the others give, and its log must end in a
# pass. Logs of an earlier run are removed first.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(addprefix $(FLAT_OUT)/,$(addsuffix .log,$(FLAT_SESSIONS)))
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_SESSIONS)) || true
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_OUT)/$$session.log; \
	  if [ ! -f $$log ] || [ "$$(grep '^flat_timing: ' $$log | tail -1)" != "flat_timing: PASS" ]; then \
	    echo "flat-timing: $$session FAIL, see $$log"; status=1; \
	  else \
	    echo "flat-timing: $$session PASS"; \
	  fi; \
	done; \
	exit $$status

flat-timing-%:
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS='$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))' FLAT_REPORTS=$(FLAT_OUT)/$(subst _,/,$*) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_BANK_SKEW_LIMIT=$(FLAT_BANK_SKEW_LIMIT) \
	  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_THREADS=$(FLAT_THREADS) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep "^flat_timing: " $(FLAT_OUT)/$*.log; \
	exit $$status

# MBIST START WINDOW
# How far ahead of the falling tck edge a clk edge can take a new run bit, on
# the routed top at SS and FF (doc/interface.rst, MBIST). A figure for the
# specification, not a check.
WINDOW_NETLIST ?= $(OWN_CHECKS_TOP)/6_final.v
WINDOW_SPEF ?= $(OWN_CHECKS_TOP)/6_final.spef
.PHONY: mbist-start-window
mbist-start-window:
	@for corner in slow fast; do \
	  WINDOW_CORNER=$$corner WINDOW_NETLIST=$(WINDOW_NETLIST) WINDOW_SPEF=$(WINDOW_SPEF) \
	  WINDOW_SDC=constraints/uoc_top_func.sdc \
	  WINDOW_LIBS="$$(test $$corner = slow && echo '$(FLAT_LIBS_slow)' || echo '$(FLAT_LIBS_fast)') build/uoc_bank/abstract/uoc_bank_$$corner.lib" \
	  sta -no_init -no_splash -exit scripts/mbist_start_window.tcl || exit 1; \
	done
