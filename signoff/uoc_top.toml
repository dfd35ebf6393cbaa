include = ["signoff/uoc_top.limits.toml", "signoff/uoc_top_common.toml", "flow/uoc_top/bumps.toml"]
design = "designs/uoc_top.json"

[vars]
bank_views = "build/uoc_bank/abstract"
top_results = "build/uoc_top/results/asap7/uoc_top/eco"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"
