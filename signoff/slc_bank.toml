include = "signoff/slc_bank.limits.toml"
design = "designs/slc_bank.json"
# Give every tool six times its time-out on a level of about 130,000 cells: the timing audit
# walks the paths of each of its 5,000 ports twice, which took over 120 minutes in run 281
patience = 6

[files]
synth = "build/slc_bank/synth/slc_bank.v"
def = "build/slc_bank/results/asap7/slc_bank/base/6_final.def"
gds = "build/slc_bank/results/asap7/slc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_bank.shift.sdc"]

# Port budgets by hop
[[timing.port]]
name = ["wi_l0_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["wi_l1_*", "wi_l2_*", "wi_l3_*", "ei_l0_*", "ei_l1_*", "ei_l2_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["eo_l0_*"]
modes = ["func"]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["eo_l1_*", "eo_l2_*", "wo_l0_*", "wo_l1_*", "wo_l2_*", "wo_l3_*"]
modes = ["func"]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]                # test ports, and every port in shift
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Inputs that nothing reads
[[allow]]
what = "unread_input"
names = ["wi_l0_cmd[57]", "wi_l0_cmd[58]", "wi_l0_cmd[59]", "wi_l0_cmd[60]", "wi_l0_cmd[61]", "wi_l0_cmd[62]", "wi_l0_cmd[63]"]
reason = "bits 63 to 57 of a lane command are a zero field; the foreign lanes still carry them to the next station"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no logic that test mode changes, and keeps the pin so that every copy matches the top's wiring"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
