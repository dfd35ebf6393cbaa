.PHONY: scan-shift-bank vt-mix-bank

# This fragment is read before the bank's, so it names the final results itself.
OWN_CHECKS_BANK = build/uoc_bank/results/asap7/uoc_bank/base

# Scan shift through both chains of the routed bank.
scan-shift-bank: | $(OWN_CHECKS_BANK)/6_final.odb
	scripts/scan_shift.sh uoc_bank $(OWN_CHECKS_BANK)/6_final.v 2

# Share of SLVT cells in the routed bank, against the specification's limit
# unless VT_MIX_SLVT_LIMIT gives another.
vt-mix-bank: | $(OWN_CHECKS_BANK)/6_final.odb
	VT_MIX_DB=$(OWN_CHECKS_BANK)/6_final.odb openroad -no_init -exit -threads 1 scripts/vt_mix.tcl
