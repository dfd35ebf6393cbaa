include = "signoff/uoc_top.limits.toml"
design = "designs/uoc_top.json"

[files]
synth = "build/uoc_top/results/asap7/uoc_top/base/1_2_yosys.v"
odb = "build/uoc_top/results/asap7/uoc_top/base/6_final.odb"
gds = "build/uoc_top/results/asap7/uoc_top/base/6_final.gds"

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/uoc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/uoc_top_bist.sdc"]
