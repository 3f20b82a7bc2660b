include = "signoff/slc_top.limits.toml"
design = "designs/slc_top.json"
# Give every tool six times its time-out, since the top holds four copies of the partition
# and its RTL read alone takes 8 minutes and 33 GB
patience = 6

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

# Hardened partition, the same routed layout and views for all four copies. Its drawing is
# judged by its own whole run (report), which the levels check reads too.
[[macro]]
name = "slc_bank"
lef = "build/slc_bank/views/slc_bank.lef"
gds = "build/slc_bank/results/asap7/slc_bank/base/6_final.gds"
report = "build/signoff/slc_bank/report.json"
lib = { slow = "build/slc_bank/views/slc_bank_WC.lib", typical = "build/slc_bank/views/slc_bank_TC.lib", fast = "build/slc_bank/views/slc_bank_BC.lib" }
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

# Inputs that nothing reads
[[allow]]
what = "unread_input"
names = [
  "up0_req_payload[59]", "up0_req_payload[60]", "up0_req_payload[61]", "up0_req_payload[62]",
  "up0_req_payload[63]", "up0_req_payload[64]", "up0_req_payload[65]", "up0_req_payload[66]",
  "up0_req_payload[67]", "up0_req_payload[68]", "up0_req_payload[69]", "up0_req_payload[70]",
  "up0_req_payload[71]", "up0_req_payload[72]", "up0_req_payload[73]", "up0_req_payload[74]",
  "up0_req_payload[75]", "up0_req_payload[76]", "up0_req_payload[77]", "up0_req_payload[78]",
  "up0_req_payload[79]", "up0_req_payload[80]", "up0_req_payload[81]", "up0_req_payload[82]",
  "up0_req_payload[83]", "up0_req_payload[84]", "up0_req_payload[85]", "up0_req_payload[86]",
  "up0_req_payload[87]", "up0_req_payload[88]", "up0_req_payload[89]", "up0_req_payload[90]",
  "up0_req_payload[91]", "up0_req_payload[92]", "up0_req_payload[93]", "up0_req_payload[94]",
  "up0_req_payload[95]", "up0_req_payload[96]", "up0_req_payload[97]", "up0_req_payload[98]",
  "up0_req_payload[99]", "up0_req_payload[100]", "up0_req_payload[101]", "up0_req_payload[102]",
  "up0_req_payload[103]", "up0_req_payload[104]", "up0_req_payload[105]", "up0_req_payload[106]",
  "up0_req_payload[107]", "up0_req_payload[108]", "up0_req_payload[109]", "up0_req_payload[110]",
  "up0_req_payload[111]", "up0_req_payload[112]", "up0_req_payload[113]", "up0_req_payload[114]",
  "up0_req_payload[115]", "up0_req_payload[116]", "up0_req_payload[117]", "up0_req_payload[118]",
  "up0_req_payload[119]", "up0_req_payload[120]", "up0_req_payload[121]", "up0_req_payload[122]",
  "up0_req_payload[123]", "up0_req_payload[124]", "up0_req_payload[125]", "up0_req_payload[126]",
  "up0_req_payload[127]", "up1_req_payload[59]", "up1_req_payload[60]", "up1_req_payload[61]",
  "up1_req_payload[62]", "up1_req_payload[63]", "up1_req_payload[64]", "up1_req_payload[65]",
  "up1_req_payload[66]", "up1_req_payload[67]", "up1_req_payload[68]", "up1_req_payload[69]",
  "up1_req_payload[70]", "up1_req_payload[71]", "up1_req_payload[72]", "up1_req_payload[73]",
  "up1_req_payload[74]", "up1_req_payload[75]", "up1_req_payload[76]", "up1_req_payload[77]",
  "up1_req_payload[78]", "up1_req_payload[79]", "up1_req_payload[80]", "up1_req_payload[81]",
  "up1_req_payload[82]", "up1_req_payload[83]", "up1_req_payload[84]", "up1_req_payload[85]",
  "up1_req_payload[86]", "up1_req_payload[87]", "up1_req_payload[88]", "up1_req_payload[89]",
  "up1_req_payload[90]", "up1_req_payload[91]", "up1_req_payload[92]", "up1_req_payload[93]",
  "up1_req_payload[94]", "up1_req_payload[95]", "up1_req_payload[96]", "up1_req_payload[97]",
  "up1_req_payload[98]", "up1_req_payload[99]", "up1_req_payload[100]", "up1_req_payload[101]",
  "up1_req_payload[102]", "up1_req_payload[103]", "up1_req_payload[104]", "up1_req_payload[105]",
  "up1_req_payload[106]", "up1_req_payload[107]", "up1_req_payload[108]", "up1_req_payload[109]",
  "up1_req_payload[110]", "up1_req_payload[111]", "up1_req_payload[112]", "up1_req_payload[113]",
  "up1_req_payload[114]", "up1_req_payload[115]", "up1_req_payload[116]", "up1_req_payload[117]",
  "up1_req_payload[118]", "up1_req_payload[119]", "up1_req_payload[120]", "up1_req_payload[121]",
  "up1_req_payload[122]", "up1_req_payload[123]", "up1_req_payload[124]", "up1_req_payload[125]",
  "up1_req_payload[126]", "up1_req_payload[127]",
]
reason = "bits 127 to 59 of a request payload are a zero field"

[[allow]]
what = "unread_input"
names = ["up0_req_payload[55]", "up0_req_payload[56]", "up1_req_payload[55]", "up1_req_payload[56]"]
reason = "the bank field of an answered snoop id repeats the bank of its line, which routes the SNP_ACK"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has a writable bit above bit 1, which is CONTROL's counter clear"

[[allow]]
what = "unread_input"
names = ["axi_bid[6]", "axi_bid[7]"]
reason = "every write id has 1 in bits 7 and 6, so bits 5 to 0 alone name the write"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "axi_rresp"]
reason = "the cluster takes no action on an AXI error response, which the interface does not define"

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst is two beats of a full line: length 1, size 5, INCR and all strobes set"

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

# The partitions' scan chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan_in[0] to scan_in[15] feed the partitions' chains, which move only while scan_en is high; func holds scan_en at 0, so every scan mux in the partitions holds its functional input, and the partition's equivalence proof with scan_en at 0 shows that these pins reach no register. The SDC frees them from setup for that reason, which makes them asynchronous here"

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
