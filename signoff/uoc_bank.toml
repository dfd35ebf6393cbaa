include = "signoff/uoc_bank.limits.toml"
design = "designs/uoc_bank.json"

[files]
synth = "build/uoc_bank/results/asap7/uoc_bank/base/1_2_yosys.v"
odb = "build/uoc_bank/results/asap7/uoc_bank/base/6_final.odb"
gds = "build/uoc_bank/results/asap7/uoc_bank/base/6_final.gds"

# The power view leaves out the kit's internal power tables, because each SRAM
# counts the specification's fixed power instead.
[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]
lib = { slow = "build/uoc_bank/views/fakeram_32x46.lib", typical = "build/uoc_bank/views/fakeram_32x46.lib", fast = "build/uoc_bank/views/fakeram_32x46.lib" }

# The power view leaves out the kit's internal power tables, because each SRAM
# counts the specification's fixed power instead.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]
lib = { slow = "build/uoc_bank/views/fakeram7_128x64.lib", typical = "build/uoc_bank/views/fakeram7_128x64.lib", fast = "build/uoc_bank/views/fakeram7_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/uoc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_bank_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/uoc_bank_bist.sdc"]

# The top keeps 70% of the period on each side of the bank's ports, for its
# arbiter, request muxes and crossbar across the die.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"
