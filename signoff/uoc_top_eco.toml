include = ["signoff/uoc_top.limits.toml", "signoff/uoc_top_common.toml", "flow/uoc_top/bumps.toml"]
design = "designs/uoc_top_eco.json"

[vars]
bank_views = "build/uoc_bank/abstract"
top_results = "build/uoc_top/results/asap7/uoc_top/bank_disable"

[files]
synth = "build/eco/synth/results/asap7/uoc_top/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# RELEASE 1.2 AS AN ECO
# The ECO starts from release 1.1's final top database and keeps its pins,
# pin order, outline and placement.
[frozen]
start = "build/uoc_top/results/asap7/uoc_top/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds the bank disable mask to release 1.1's routed top as an ECO"
