# POWER RATIO
# Cell power of u_bank_0 under test=virus against test=fetch, from a
# gate-level bench run of each. Runs outside CI.
.PHONY: power-ratio

power-ratio: | build/uoc_bank/results/asap7/uoc_bank/base/6_final.odb
	scripts/power_ratio.sh
