[[mode]]
name = "func"
sdc = ["constraints/uoc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/uoc_top_bist.sdc"]

[[macro]]
name = "uoc_bank"
lef = "$bank_views/uoc_bank.lef"
lib = { slow = "$bank_views/uoc_bank_slow.lib", typical = "$bank_views/uoc_bank_typical.lib", fast = "$bank_views/uoc_bank_fast.lib" }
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

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S
# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name = ["fetch*", "redirect*", "flush*"]
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["dec*"]
modes = ["shift"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["fill*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["store*", "snoop*"]
modes = ["shift"]
input_ns = [0.0, 0.610]

# The tester gets 30% of the 10 ns shift period.
[[timing.port]]
name = ["scan_in*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# The chains do not shift at speed; a tenth of the period keeps them routed sensibly.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.111]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.111]

# A fifth of the 40 ns tck period on each side.
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and each chain's top segment is stitched between its bank's scan_out pin and the port after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes both resets around their synchronizers, and the tester drives them with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
reason = "core and test resets, asserted asynchronously and released through two-flop reset synchronizers on clk and tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
to = ["u_mbist_control.u_run_sync.stage_1_q*"]
reason = "MBIST run level from the TAP data register, loaded at the falling tck edge in Update-DR, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_control.done"]
to = ["u_done_sync.stage_1_q*"]
reason = "MBIST done from clk into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_control.fail*"]
to = ["u_tap.dr_shift_q*"]
reason = "the fail bits come from a register that loads only at the clk edge where done rises, two tck periods before the TAP can first capture them with the synchronized done high, and that neither a core reset nor a start changes; the TAP captures them only while the synchronized done is high"
