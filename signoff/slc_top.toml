include = "signoff/slc_top.limits.toml"
design = "designs/slc_top.json"

[files]
synth = "build/slc_top/synth/slc_top.v"
def = "build/slc_top/results/asap7/slc_top/base/6_final.def"
gds = "build/slc_top/results/asap7/slc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top.shift.sdc"]

# Hardened partition
[[macro]]
name = "slc_bank"
lef = "build/slc_bank/results/asap7/slc_bank/base/slc_bank.lef"
gds = "build/slc_bank/results/asap7/slc_bank/base/6_final.gds"
lib = { slow = "build/slc_bank/results/asap7/slc_bank/base/slc_bank_WC.lib", typical = "build/slc_bank/results/asap7/slc_bank/base/slc_bank_TC.lib", fast = "build/slc_bank/results/asap7/slc_bank/base/slc_bank_BC.lib" }
model = [
  "rtl/slc_pkg.sv",
  "rtl/slc_clock_gate.sv",
  "rtl/slc_sram_256x128.sv",
  "rtl/slc_sram_64x256.sv",
  "rtl/slc_regfile_128x64.sv",
  "rtl/slc_find_first.sv",
  "rtl/slc_dir_ecc_encode.sv",
  "rtl/slc_dir_ecc_decode.sv",
  "rtl/slc_dir_write_buffer.sv",
  "rtl/slc_tag_array.sv",
  "rtl/slc_directory_array.sv",
  "rtl/slc_data_array.sv",
  "rtl/slc_fill_buffer.sv",
  "rtl/slc_transaction_table.sv",
  "rtl/slc_spill_engine.sv",
  "rtl/slc_bank_lookup.sv",
  "rtl/slc_bank_sequencer.sv",
  "rtl/slc_bank_station_east.sv",
  "rtl/slc_bank_station_west.sv",
  "rtl/slc_bank.sv",
]

# Memories, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge/request$*", "u_registers/acknowledge$*"]
reason = "the request and the acknowledge of the register handshake, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge/request_write*", "u_apb_bridge/request_addr*", "u_apb_bridge/request_wdata*"]
reason = "the access is held in apb_pclk from the edge that raises the request, and clk reads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers/response_rdata*", "u_registers/response_error*"]
reason = "the response is held in clk from the edge that raises the acknowledge, and apb_pclk reads it only once the acknowledge is synchronized"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test mode takes both resets past their synchronizers, straight from the tester"
