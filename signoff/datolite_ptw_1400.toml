# datolite_ptw sign-off configuration, 1.4 GHz grade
# As signoff/datolite_ptw.toml of the 1.2 GHz grade, with the grade's limits, design description,
# build folder and constraints, and the clk scan ports at 40% of the 714 ps period.

include = "signoff/datolite_ptw_1400.limits.toml"
design = "design_1400.json"
patience = 3

# The layout to sign off; -D layout=FOLDER names a saved copy
[vars]
layout = "build/grade1400/final"

[files]
synth = "build/grade1400/synth/datolite_ptw.v"
def = "$layout/datolite_ptw.def"
gds = "$layout/datolite_ptw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade1400/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade1400/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ptw_macro_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and global placement"

# Ports that the specification leaves open: the register port's reset, the TAP and the scan chains
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

# Every port in scan shift, a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The neighbours' drive and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Feed points of each rail under its bumps, written by flow/bump_sources.tcl from the bump map and the grid
[power]
sources.VDD = [["M9", 30.270, 30.270], ["M9", 30.270, 25.270], ["M9", 30.270, 20.270], ["M9", 25.270, 30.270], ["M9", 25.270, 25.270], ["M9", 25.270, 20.270], ["M9", 20.270, 30.270], ["M9", 20.270, 25.270], ["M9", 20.270, 20.270], ["M9", 130.270, 30.270], ["M9", 130.270, 25.270], ["M9", 130.270, 20.270], ["M9", 125.270, 30.270], ["M9", 125.270, 25.270], ["M9", 125.270, 20.270], ["M9", 120.270, 30.270], ["M9", 120.270, 25.270], ["M9", 120.270, 20.270], ["M9", 80.270, 80.270], ["M9", 80.270, 75.270], ["M9", 80.270, 70.270], ["M9", 75.270, 80.270], ["M9", 75.270, 75.270], ["M9", 75.270, 70.270], ["M9", 70.270, 80.270], ["M9", 70.270, 75.270], ["M9", 70.270, 70.270], ["M9", 180.270, 80.270], ["M9", 180.270, 75.270], ["M9", 180.270, 70.270], ["M9", 175.270, 80.270], ["M9", 175.270, 75.270], ["M9", 175.270, 70.270], ["M9", 170.270, 80.270], ["M9", 170.270, 75.270], ["M9", 170.270, 70.270], ["M9", 30.270, 130.270], ["M9", 30.270, 125.270], ["M9", 30.270, 120.270], ["M9", 25.270, 130.270], ["M9", 25.270, 125.270], ["M9", 25.270, 120.270], ["M9", 20.270, 130.270], ["M9", 20.270, 125.270], ["M9", 20.270, 120.270], ["M9", 130.270, 130.270], ["M9", 130.270, 125.270], ["M9", 130.270, 120.270], ["M9", 125.270, 130.270], ["M9", 125.270, 125.270], ["M9", 125.270, 120.270], ["M9", 120.270, 130.270], ["M9", 120.270, 125.270], ["M9", 120.270, 120.270], ["M9", 80.270, 180.270], ["M9", 80.270, 175.270], ["M9", 80.270, 170.270], ["M9", 75.270, 180.270], ["M9", 75.270, 175.270], ["M9", 75.270, 170.270], ["M9", 70.270, 180.270], ["M9", 70.270, 175.270], ["M9", 70.270, 170.270], ["M9", 180.270, 180.270], ["M9", 180.270, 175.270], ["M9", 180.270, 170.270], ["M9", 175.270, 180.270], ["M9", 175.270, 175.270], ["M9", 175.270, 170.270], ["M9", 170.270, 180.270], ["M9", 170.270, 175.270], ["M9", 170.270, 170.270]]
sources.VSS = [["M9", 82.770, 32.770], ["M9", 82.770, 27.770], ["M9", 82.770, 22.770], ["M9", 77.770, 32.770], ["M9", 77.770, 27.770], ["M9", 77.770, 22.770], ["M9", 72.770, 32.770], ["M9", 72.770, 27.770], ["M9", 72.770, 22.770], ["M9", 182.770, 32.770], ["M9", 182.770, 27.770], ["M9", 182.770, 22.770], ["M9", 177.770, 32.770], ["M9", 177.770, 27.770], ["M9", 177.770, 22.770], ["M9", 172.770, 32.770], ["M9", 172.770, 27.770], ["M9", 172.770, 22.770], ["M9", 32.770, 82.770], ["M9", 32.770, 77.770], ["M9", 32.770, 72.770], ["M9", 27.770, 82.770], ["M9", 27.770, 77.770], ["M9", 27.770, 72.770], ["M9", 22.770, 82.770], ["M9", 22.770, 77.770], ["M9", 22.770, 72.770], ["M9", 132.770, 82.770], ["M9", 132.770, 77.770], ["M9", 132.770, 72.770], ["M9", 127.770, 82.770], ["M9", 127.770, 77.770], ["M9", 127.770, 72.770], ["M9", 122.770, 82.770], ["M9", 122.770, 77.770], ["M9", 122.770, 72.770], ["M9", 82.770, 132.770], ["M9", 82.770, 127.770], ["M9", 82.770, 122.770], ["M9", 77.770, 132.770], ["M9", 77.770, 127.770], ["M9", 77.770, 122.770], ["M9", 72.770, 132.770], ["M9", 72.770, 127.770], ["M9", 72.770, 122.770], ["M9", 182.770, 132.770], ["M9", 182.770, 127.770], ["M9", 182.770, 122.770], ["M9", 177.770, 132.770], ["M9", 177.770, 127.770], ["M9", 177.770, 122.770], ["M9", 172.770, 132.770], ["M9", 172.770, 127.770], ["M9", 172.770, 122.770], ["M9", 32.770, 182.770], ["M9", 32.770, 177.770], ["M9", 32.770, 172.770], ["M9", 27.770, 182.770], ["M9", 27.770, 177.770], ["M9", 27.770, 172.770], ["M9", 22.770, 182.770], ["M9", 22.770, 177.770], ["M9", 22.770, 172.770], ["M9", 132.770, 182.770], ["M9", 132.770, 177.770], ["M9", 132.770, 172.770], ["M9", 127.770, 182.770], ["M9", 127.770, 177.770], ["M9", 127.770, 172.770], ["M9", 122.770, 182.770], ["M9", 122.770, 177.770], ["M9", 122.770, 172.770]]

# Structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every table read is one aligned 64-byte beat with fixed attributes, as the interface's port table gives them"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only HTRANS[1] is read"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so the last flag carries nothing"

[[allow]]
what = "unread_input"
names = ["desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]",
  "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]",
  "desc_data[94]", "desc_data[95]"]
reason = "reserved descriptor bits 95:83, which the interface requires to be 0"

[[allow]]
what = "unread_input"
names = ["axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[8]", "axi_rdata[9]",
  "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]",
  "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]",
  "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
  "axi_rdata[67]", "axi_rdata[68]", "axi_rdata[69]", "axi_rdata[70]", "axi_rdata[72]", "axi_rdata[73]",
  "axi_rdata[74]", "axi_rdata[75]", "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]",
  "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]",
  "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]",
  "axi_rdata[131]", "axi_rdata[132]", "axi_rdata[133]", "axi_rdata[134]", "axi_rdata[136]", "axi_rdata[137]",
  "axi_rdata[138]", "axi_rdata[139]", "axi_rdata[176]", "axi_rdata[177]", "axi_rdata[178]", "axi_rdata[179]",
  "axi_rdata[180]", "axi_rdata[181]", "axi_rdata[182]", "axi_rdata[183]", "axi_rdata[184]", "axi_rdata[185]",
  "axi_rdata[186]", "axi_rdata[187]", "axi_rdata[188]", "axi_rdata[189]", "axi_rdata[190]", "axi_rdata[191]",
  "axi_rdata[195]", "axi_rdata[196]", "axi_rdata[197]", "axi_rdata[198]", "axi_rdata[200]", "axi_rdata[201]",
  "axi_rdata[202]", "axi_rdata[203]", "axi_rdata[240]", "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]",
  "axi_rdata[244]", "axi_rdata[245]", "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]",
  "axi_rdata[250]", "axi_rdata[251]", "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]",
  "axi_rdata[259]", "axi_rdata[260]", "axi_rdata[261]", "axi_rdata[262]", "axi_rdata[264]", "axi_rdata[265]",
  "axi_rdata[266]", "axi_rdata[267]", "axi_rdata[304]", "axi_rdata[305]", "axi_rdata[306]", "axi_rdata[307]",
  "axi_rdata[308]", "axi_rdata[309]", "axi_rdata[310]", "axi_rdata[311]", "axi_rdata[312]", "axi_rdata[313]",
  "axi_rdata[314]", "axi_rdata[315]", "axi_rdata[316]", "axi_rdata[317]", "axi_rdata[318]", "axi_rdata[319]",
  "axi_rdata[323]", "axi_rdata[324]", "axi_rdata[325]", "axi_rdata[326]", "axi_rdata[328]", "axi_rdata[329]",
  "axi_rdata[330]", "axi_rdata[331]", "axi_rdata[368]", "axi_rdata[369]", "axi_rdata[370]", "axi_rdata[371]",
  "axi_rdata[372]", "axi_rdata[373]", "axi_rdata[374]", "axi_rdata[375]", "axi_rdata[376]", "axi_rdata[377]",
  "axi_rdata[378]", "axi_rdata[379]", "axi_rdata[380]", "axi_rdata[381]", "axi_rdata[382]", "axi_rdata[383]",
  "axi_rdata[387]", "axi_rdata[388]", "axi_rdata[389]", "axi_rdata[390]", "axi_rdata[392]", "axi_rdata[393]",
  "axi_rdata[394]", "axi_rdata[395]", "axi_rdata[432]", "axi_rdata[433]", "axi_rdata[434]", "axi_rdata[435]",
  "axi_rdata[436]", "axi_rdata[437]", "axi_rdata[438]", "axi_rdata[439]", "axi_rdata[440]", "axi_rdata[441]",
  "axi_rdata[442]", "axi_rdata[443]", "axi_rdata[444]", "axi_rdata[445]", "axi_rdata[446]", "axi_rdata[447]",
  "axi_rdata[451]", "axi_rdata[452]", "axi_rdata[453]", "axi_rdata[454]", "axi_rdata[456]", "axi_rdata[457]",
  "axi_rdata[458]", "axi_rdata[459]", "axi_rdata[496]", "axi_rdata[497]", "axi_rdata[498]", "axi_rdata[499]",
  "axi_rdata[500]", "axi_rdata[501]", "axi_rdata[502]", "axi_rdata[503]", "axi_rdata[504]", "axi_rdata[505]",
  "axi_rdata[506]", "axi_rdata[507]", "axi_rdata[508]", "axi_rdata[509]", "axi_rdata[510]", "axi_rdata[511]"]
reason = "bits 3 to 6, 8 to 11 and 48 to 63 of each of the eight table entries in a line, which the page-table format ignores"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.pass", "u_mbist.start_ack", "u_mbist.start_request",
  "u_mbist.status_running", "u_mbist.u_gpsc_engine.fail", "u_mbist.u_hpsc_engine.fail",
  "u_mbist.u_ntlb_engine.fail", "u_mbist.u_queue_engine.fail", "u_mbist.u_tcache_engine.fail",
  "u_regs.acknowledge_toggle", "u_regs.core_absorb", "u_regs.core_clear", "u_regs.fault_irq_q",
  "u_regs.host_clear", "u_regs.pending_core", "u_regs.request_toggle", "u_regs.u_core_clear_sync.stage[1]",
  "u_regs.u_host_clear_sync.stage[1]"]
reason = "single-bit levels and toggles of the command, fault and BIST handshakes, each into its own ptw_sync chain; the MBIST results are static once done rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_held"]
to = ["u_regs.command_core"]
reason = "opcode and arguments are held on the hclk side from before the request toggle until its acknowledgement, and the core copies them only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.record_core"]
to = ["u_regs.rdata_q"]
reason = "the core loads the fault record only while hclk shows no pending fault and keeps it through a core reset, so it is unchanged whenever the synchronized pending level that masks every read of it is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "the core reset enters through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist.u_tap_reset_sync.stage"]
reason = "the TAP reset reaches the BIST engines in the clk domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP and the BIST start register asynchronously on trst_n; these flops are clocked by tck and stay out of the scan chains"
