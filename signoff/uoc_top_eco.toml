include = ["signoff/uoc_top.limits.toml", "signoff/uoc_top_common.toml", "flow/uoc_top/bumps.toml"]
design = "designs/uoc_top.json"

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

# TARGETS OF THE ECO
# Derived in the plan (Release 1.2). Setup and hold may lose at most 5 ps
# against release 1.1's +20.0 ps at SS and +4.1 ps at FF, and never go
# negative; the worse rail's IR drop may grow by at most 0.02 points on
# release 1.1's 1.137%.
[[goal]]
figure = "cells_added"
max = 95

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

[[goal]]
figure = "setup_slack_ns"
min = 0.0150

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "ir_drop_pct"
max = 1.157
