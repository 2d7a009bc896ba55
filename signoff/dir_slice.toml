include = "signoff/dir_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Directory banks, views written by scripts/make_views.tcl
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice_shift.sdc"]

# Scan flops replace the plain flops in the floorplan, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are layout steps; the RTL ties scan_out low"

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs; core_rst_n feeds only u_core_reset, cfg_rst_n only u_cfg_reset and u_cfg_core_reset"

# Register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level"]
reason = "request level of the four-phase register handshake, taken by u_cfg_regs.u_request_sync in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.done_level"]
reason = "done level of the four-phase register handshake, taken by u_cfg_port.u_done_sync in clk_cfg"

# Words held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_data"]
reason = "loaded when the request level rises and held until it falls; clk_core uses them only after u_request_sync has seen the level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.return_data"]
reason = "loaded before the done level rises and held until the next access; clk_cfg takes it only after u_done_sync has seen the level"

# Port bits that the interface specification leaves unread
[[allow]]
what = "unread_input"
names = ["rtr_req_flit[54]", "rtr_req_flit[55]", "rtr_req_flit[56]", "rtr_req_flit[57]", "rtr_req_flit[58]", "rtr_req_flit[59]", "rtr_req_flit[60]", "rtr_req_flit[61]", "rtr_req_flit[62]", "rtr_req_flit[63]", "rtr_req_flit[64]", "rtr_req_flit[65]", "rtr_req_flit[66]", "rtr_req_flit[67]", "rtr_req_flit[68]", "rtr_req_flit[69]", "rtr_req_flit[70]", "rtr_req_flit[71]", "rtr_req_flit[72]", "rtr_req_flit[73]", "rtr_req_flit[74]", "rtr_req_flit[75]", "rtr_req_flit[76]", "rtr_req_flit[77]", "rtr_req_flit[78]", "rtr_req_flit[79]", "rtr_req_flit[80]", "rtr_req_flit[81]", "rtr_req_flit[82]", "rtr_req_flit[83]", "rtr_req_flit[84]", "rtr_req_flit[85]", "rtr_req_flit[86]", "rtr_req_flit[87]", "rtr_req_flit[88]", "rtr_req_flit[89]", "rtr_req_flit[90]", "rtr_req_flit[91]", "rtr_req_flit[92]", "rtr_req_flit[93]", "rtr_req_flit[94]", "rtr_req_flit[95]", "rtr_req_flit[96]", "rtr_req_flit[97]", "rtr_req_flit[98]", "rtr_req_flit[99]", "rtr_req_flit[100]", "rtr_req_flit[101]", "rtr_req_flit[102]", "rtr_req_flit[103]", "rtr_req_flit[104]", "rtr_req_flit[105]", "rtr_req_flit[106]", "rtr_req_flit[107]", "rtr_req_flit[108]", "rtr_req_flit[109]", "rtr_req_flit[110]", "rtr_req_flit[111]", "rtr_req_flit[112]", "rtr_req_flit[113]", "rtr_req_flit[114]", "rtr_req_flit[115]", "rtr_req_flit[116]", "rtr_req_flit[117]", "rtr_req_flit[118]", "rtr_req_flit[119]", "rtr_req_flit[120]", "rtr_req_flit[121]", "rtr_req_flit[122]", "rtr_req_flit[123]", "rtr_req_flit[124]", "rtr_req_flit[125]", "rtr_req_flit[126]", "rtr_req_flit[127]"]
reason = "the request flit's bits 127 to 54 are reserved in the interface specification and never read"

[[allow]]
what = "unread_input"
names = ["rtr_ack_flit[0]", "rtr_ack_flit[1]", "rtr_ack_flit[2]", "rtr_ack_flit[3]", "rtr_ack_flit[4]", "rtr_ack_flit[5]", "rtr_ack_flit[58]", "rtr_ack_flit[59]", "rtr_ack_flit[60]", "rtr_ack_flit[61]", "rtr_ack_flit[62]", "rtr_ack_flit[63]"]
reason = "the ack flit's acknowledging tile and reserved bits are not needed, because the pending-transaction table counts acks by PTT index and epoch"

[[allow]]
what = "unread_input"
names = ["llc_cpl_data[9]", "llc_cpl_data[10]", "llc_cpl_data[11]", "llc_cpl_data[12]", "llc_cpl_data[13]", "llc_cpl_data[14]", "llc_cpl_data[15]", "llc_cpl_data[16]", "llc_cpl_data[17]", "llc_cpl_data[18]", "llc_cpl_data[19]", "llc_cpl_data[20]", "llc_cpl_data[21]", "llc_cpl_data[22]", "llc_cpl_data[23]", "llc_cpl_data[24]", "llc_cpl_data[25]", "llc_cpl_data[26]", "llc_cpl_data[27]", "llc_cpl_data[28]", "llc_cpl_data[29]", "llc_cpl_data[30]", "llc_cpl_data[31]"]
reason = "the completion's bits 31 to 9 are reserved in the interface specification and never read"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32 bits at byte addresses, so the register port ignores the byte offset cfg_addr[1:0]"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register field lies in bits 15 to 0, so the upper half of the write data is never stored"

# Flit and order bits that the interface specification sets to 0
[[allow]]
what = "constant_output"
names = ["rtr_rsp_flit[53]", "rtr_rsp_flit[54]", "rtr_rsp_flit[55]", "rtr_rsp_flit[56]", "rtr_rsp_flit[57]", "rtr_rsp_flit[58]", "rtr_rsp_flit[59]", "rtr_rsp_flit[60]", "rtr_rsp_flit[61]", "rtr_rsp_flit[62]", "rtr_rsp_flit[63]", "rtr_rsp_flit[64]", "rtr_rsp_flit[65]", "rtr_rsp_flit[66]", "rtr_rsp_flit[67]", "rtr_rsp_flit[68]", "rtr_rsp_flit[69]", "rtr_rsp_flit[70]", "rtr_rsp_flit[71]", "rtr_rsp_flit[72]", "rtr_rsp_flit[73]", "rtr_rsp_flit[74]", "rtr_rsp_flit[75]", "rtr_rsp_flit[76]", "rtr_rsp_flit[77]", "rtr_rsp_flit[78]", "rtr_rsp_flit[79]", "rtr_rsp_flit[80]", "rtr_rsp_flit[81]", "rtr_rsp_flit[82]", "rtr_rsp_flit[83]", "rtr_rsp_flit[84]", "rtr_rsp_flit[85]", "rtr_rsp_flit[86]", "rtr_rsp_flit[87]", "rtr_rsp_flit[88]", "rtr_rsp_flit[89]", "rtr_rsp_flit[90]", "rtr_rsp_flit[91]", "rtr_rsp_flit[92]", "rtr_rsp_flit[93]", "rtr_rsp_flit[94]", "rtr_rsp_flit[95]", "rtr_rsp_flit[96]", "rtr_rsp_flit[97]", "rtr_rsp_flit[98]", "rtr_rsp_flit[99]", "rtr_rsp_flit[100]", "rtr_rsp_flit[101]", "rtr_rsp_flit[102]", "rtr_rsp_flit[103]", "rtr_rsp_flit[104]", "rtr_rsp_flit[105]", "rtr_rsp_flit[106]", "rtr_rsp_flit[107]", "rtr_rsp_flit[108]", "rtr_rsp_flit[109]", "rtr_rsp_flit[110]", "rtr_rsp_flit[111]", "rtr_rsp_flit[112]", "rtr_rsp_flit[113]", "rtr_rsp_flit[114]", "rtr_rsp_flit[115]", "rtr_rsp_flit[116]", "rtr_rsp_flit[117]", "rtr_rsp_flit[118]", "rtr_rsp_flit[119]", "rtr_rsp_flit[120]", "rtr_rsp_flit[121]", "rtr_rsp_flit[122]", "rtr_rsp_flit[123]", "rtr_rsp_flit[124]", "rtr_rsp_flit[125]", "rtr_rsp_flit[126]", "rtr_rsp_flit[127]"]
reason = "the response flit's bits 127 to 53 are 0 in the interface specification"

[[allow]]
what = "constant_output"
names = ["rtr_inv_flit[63]", "rtr_inv_flit[64]", "rtr_inv_flit[65]", "rtr_inv_flit[66]", "rtr_inv_flit[67]", "rtr_inv_flit[68]", "rtr_inv_flit[69]", "rtr_inv_flit[70]", "rtr_inv_flit[71]", "rtr_inv_flit[72]", "rtr_inv_flit[73]", "rtr_inv_flit[74]", "rtr_inv_flit[75]", "rtr_inv_flit[76]", "rtr_inv_flit[77]", "rtr_inv_flit[78]", "rtr_inv_flit[79]", "rtr_inv_flit[80]", "rtr_inv_flit[81]", "rtr_inv_flit[82]", "rtr_inv_flit[83]", "rtr_inv_flit[84]", "rtr_inv_flit[85]", "rtr_inv_flit[86]", "rtr_inv_flit[87]", "rtr_inv_flit[88]", "rtr_inv_flit[89]", "rtr_inv_flit[90]", "rtr_inv_flit[91]", "rtr_inv_flit[92]", "rtr_inv_flit[93]", "rtr_inv_flit[94]", "rtr_inv_flit[95]", "rtr_inv_flit[96]", "rtr_inv_flit[97]", "rtr_inv_flit[98]", "rtr_inv_flit[99]", "rtr_inv_flit[100]", "rtr_inv_flit[101]", "rtr_inv_flit[102]", "rtr_inv_flit[103]", "rtr_inv_flit[104]", "rtr_inv_flit[105]", "rtr_inv_flit[106]", "rtr_inv_flit[107]", "rtr_inv_flit[108]", "rtr_inv_flit[109]", "rtr_inv_flit[110]", "rtr_inv_flit[111]", "rtr_inv_flit[112]", "rtr_inv_flit[113]", "rtr_inv_flit[114]", "rtr_inv_flit[115]", "rtr_inv_flit[116]", "rtr_inv_flit[117]", "rtr_inv_flit[118]", "rtr_inv_flit[119]", "rtr_inv_flit[120]", "rtr_inv_flit[121]", "rtr_inv_flit[122]", "rtr_inv_flit[123]", "rtr_inv_flit[124]", "rtr_inv_flit[125]", "rtr_inv_flit[126]", "rtr_inv_flit[127]"]
reason = "the invalidate flit's bits 127 to 63 are 0 in the interface specification"

[[allow]]
what = "constant_output"
names = ["llc_req_data[59]", "llc_req_data[60]", "llc_req_data[61]", "llc_req_data[62]", "llc_req_data[63]", "llc_req_data[64]", "llc_req_data[65]", "llc_req_data[66]", "llc_req_data[67]", "llc_req_data[68]", "llc_req_data[69]", "llc_req_data[70]", "llc_req_data[71]", "llc_req_data[72]", "llc_req_data[73]", "llc_req_data[74]", "llc_req_data[75]", "llc_req_data[76]", "llc_req_data[77]", "llc_req_data[78]", "llc_req_data[79]", "llc_req_data[80]", "llc_req_data[81]", "llc_req_data[82]", "llc_req_data[83]", "llc_req_data[84]", "llc_req_data[85]", "llc_req_data[86]", "llc_req_data[87]", "llc_req_data[88]", "llc_req_data[89]", "llc_req_data[90]", "llc_req_data[91]", "llc_req_data[92]", "llc_req_data[93]", "llc_req_data[94]", "llc_req_data[95]"]
reason = "the LLC order's bits 95 to 59 are 0 in the interface specification"

# Power from the workload, macros by their own Liberty access energy, so no fixed macro power is added
# The block is fed where its M7 straps cross the tile's M8 straps, taken as one VDD and one VSS
# strap every 10.8 um. The points are written by scripts/power_sources.tcl from the placed design.
[power]
mode = "func"
sources.VDD = [
    ["M7", 285.792, 3.160],
    ["M7", 285.792, 13.960],
    ["M7", 285.792, 24.760],
    ["M7", 285.792, 35.560],
    ["M7", 285.792, 46.360],
    ["M7", 285.792, 57.160],
    ["M7", 285.792, 67.960],
    ["M7", 274.992, 3.160],
    ["M7", 274.992, 13.960],
    ["M7", 274.992, 24.760],
    ["M7", 274.992, 35.560],
    ["M7", 274.992, 46.360],
    ["M7", 274.992, 57.160],
    ["M7", 274.992, 67.960],
    ["M7", 264.192, 3.160],
    ["M7", 264.192, 13.960],
    ["M7", 264.192, 24.760],
    ["M7", 264.192, 35.560],
    ["M7", 264.192, 46.360],
    ["M7", 264.192, 57.160],
    ["M7", 264.192, 67.960],
    ["M7", 253.392, 3.160],
    ["M7", 253.392, 13.960],
    ["M7", 253.392, 24.760],
    ["M7", 253.392, 35.560],
    ["M7", 253.392, 46.360],
    ["M7", 253.392, 57.160],
    ["M7", 253.392, 67.960],
    ["M7", 242.592, 3.160],
    ["M7", 242.592, 13.960],
    ["M7", 242.592, 24.760],
    ["M7", 242.592, 35.560],
    ["M7", 242.592, 46.360],
    ["M7", 242.592, 57.160],
    ["M7", 242.592, 67.960],
    ["M7", 231.792, 3.160],
    ["M7", 231.792, 13.960],
    ["M7", 231.792, 24.760],
    ["M7", 231.792, 35.560],
    ["M7", 231.792, 46.360],
    ["M7", 231.792, 57.160],
    ["M7", 231.792, 67.960],
    ["M7", 220.992, 3.160],
    ["M7", 220.992, 13.960],
    ["M7", 220.992, 24.760],
    ["M7", 220.992, 35.560],
    ["M7", 220.992, 46.360],
    ["M7", 220.992, 57.160],
    ["M7", 220.992, 67.960],
    ["M7", 210.192, 3.160],
    ["M7", 210.192, 13.960],
    ["M7", 210.192, 24.760],
    ["M7", 210.192, 35.560],
    ["M7", 210.192, 46.360],
    ["M7", 210.192, 57.160],
    ["M7", 210.192, 67.960],
    ["M7", 199.392, 3.160],
    ["M7", 199.392, 13.960],
    ["M7", 199.392, 24.760],
    ["M7", 199.392, 35.560],
    ["M7", 199.392, 46.360],
    ["M7", 199.392, 57.160],
    ["M7", 199.392, 67.960],
    ["M7", 188.592, 3.160],
    ["M7", 188.592, 13.960],
    ["M7", 188.592, 24.760],
    ["M7", 188.592, 35.560],
    ["M7", 188.592, 46.360],
    ["M7", 188.592, 57.160],
    ["M7", 188.592, 67.960],
    ["M7", 177.792, 3.160],
    ["M7", 177.792, 13.960],
    ["M7", 177.792, 24.760],
    ["M7", 177.792, 35.560],
    ["M7", 177.792, 46.360],
    ["M7", 177.792, 57.160],
    ["M7", 177.792, 67.960],
    ["M7", 166.992, 3.160],
    ["M7", 166.992, 13.960],
    ["M7", 166.992, 24.760],
    ["M7", 166.992, 35.560],
    ["M7", 166.992, 46.360],
    ["M7", 166.992, 57.160],
    ["M7", 166.992, 67.960],
    ["M7", 156.192, 3.160],
    ["M7", 156.192, 13.960],
    ["M7", 156.192, 24.760],
    ["M7", 156.192, 35.560],
    ["M7", 156.192, 46.360],
    ["M7", 156.192, 57.160],
    ["M7", 156.192, 67.960],
    ["M7", 145.392, 3.160],
    ["M7", 145.392, 13.960],
    ["M7", 145.392, 24.760],
    ["M7", 145.392, 35.560],
    ["M7", 145.392, 46.360],
    ["M7", 145.392, 57.160],
    ["M7", 145.392, 67.960],
    ["M7", 134.592, 3.160],
    ["M7", 134.592, 13.960],
    ["M7", 134.592, 24.760],
    ["M7", 134.592, 35.560],
    ["M7", 134.592, 46.360],
    ["M7", 134.592, 57.160],
    ["M7", 134.592, 67.960],
    ["M7", 123.792, 3.160],
    ["M7", 123.792, 13.960],
    ["M7", 123.792, 24.760],
    ["M7", 123.792, 35.560],
    ["M7", 123.792, 46.360],
    ["M7", 123.792, 57.160],
    ["M7", 123.792, 67.960],
    ["M7", 112.992, 3.160],
    ["M7", 112.992, 13.960],
    ["M7", 112.992, 24.760],
    ["M7", 112.992, 35.560],
    ["M7", 112.992, 46.360],
    ["M7", 112.992, 57.160],
    ["M7", 112.992, 67.960],
    ["M7", 102.192, 3.160],
    ["M7", 102.192, 13.960],
    ["M7", 102.192, 24.760],
    ["M7", 102.192, 35.560],
    ["M7", 102.192, 46.360],
    ["M7", 102.192, 57.160],
    ["M7", 102.192, 67.960],
    ["M7", 91.392, 3.160],
    ["M7", 91.392, 13.960],
    ["M7", 91.392, 24.760],
    ["M7", 91.392, 35.560],
    ["M7", 91.392, 46.360],
    ["M7", 91.392, 57.160],
    ["M7", 91.392, 67.960],
    ["M7", 80.592, 3.160],
    ["M7", 80.592, 13.960],
    ["M7", 80.592, 24.760],
    ["M7", 80.592, 35.560],
    ["M7", 80.592, 46.360],
    ["M7", 80.592, 57.160],
    ["M7", 80.592, 67.960],
    ["M7", 69.792, 3.160],
    ["M7", 69.792, 13.960],
    ["M7", 69.792, 24.760],
    ["M7", 69.792, 35.560],
    ["M7", 69.792, 46.360],
    ["M7", 69.792, 57.160],
    ["M7", 69.792, 67.960],
    ["M7", 58.992, 3.160],
    ["M7", 58.992, 13.960],
    ["M7", 58.992, 24.760],
    ["M7", 58.992, 35.560],
    ["M7", 58.992, 46.360],
    ["M7", 58.992, 57.160],
    ["M7", 58.992, 67.960],
    ["M7", 48.192, 3.160],
    ["M7", 48.192, 13.960],
    ["M7", 48.192, 24.760],
    ["M7", 48.192, 35.560],
    ["M7", 48.192, 46.360],
    ["M7", 48.192, 57.160],
    ["M7", 48.192, 67.960],
    ["M7", 37.392, 3.160],
    ["M7", 37.392, 13.960],
    ["M7", 37.392, 24.760],
    ["M7", 37.392, 35.560],
    ["M7", 37.392, 46.360],
    ["M7", 37.392, 57.160],
    ["M7", 37.392, 67.960],
    ["M7", 26.592, 3.160],
    ["M7", 26.592, 13.960],
    ["M7", 26.592, 24.760],
    ["M7", 26.592, 35.560],
    ["M7", 26.592, 46.360],
    ["M7", 26.592, 57.160],
    ["M7", 26.592, 67.960],
    ["M7", 15.792, 3.160],
    ["M7", 15.792, 13.960],
    ["M7", 15.792, 24.760],
    ["M7", 15.792, 35.560],
    ["M7", 15.792, 46.360],
    ["M7", 15.792, 57.160],
    ["M7", 15.792, 67.960]
]
sources.VSS = [
    ["M7", 291.192, 8.560],
    ["M7", 291.192, 19.360],
    ["M7", 291.192, 30.160],
    ["M7", 291.192, 40.960],
    ["M7", 291.192, 51.760],
    ["M7", 291.192, 62.560],
    ["M7", 291.192, 73.360],
    ["M7", 280.392, 8.560],
    ["M7", 280.392, 19.360],
    ["M7", 280.392, 30.160],
    ["M7", 280.392, 40.960],
    ["M7", 280.392, 51.760],
    ["M7", 280.392, 62.560],
    ["M7", 280.392, 73.360],
    ["M7", 269.592, 8.560],
    ["M7", 269.592, 19.360],
    ["M7", 269.592, 30.160],
    ["M7", 269.592, 40.960],
    ["M7", 269.592, 51.760],
    ["M7", 269.592, 62.560],
    ["M7", 269.592, 73.360],
    ["M7", 258.792, 8.560],
    ["M7", 258.792, 19.360],
    ["M7", 258.792, 30.160],
    ["M7", 258.792, 40.960],
    ["M7", 258.792, 51.760],
    ["M7", 258.792, 62.560],
    ["M7", 258.792, 73.360],
    ["M7", 247.992, 8.560],
    ["M7", 247.992, 19.360],
    ["M7", 247.992, 30.160],
    ["M7", 247.992, 40.960],
    ["M7", 247.992, 51.760],
    ["M7", 247.992, 62.560],
    ["M7", 247.992, 73.360],
    ["M7", 237.192, 8.560],
    ["M7", 237.192, 19.360],
    ["M7", 237.192, 30.160],
    ["M7", 237.192, 40.960],
    ["M7", 237.192, 51.760],
    ["M7", 237.192, 62.560],
    ["M7", 237.192, 73.360],
    ["M7", 226.392, 8.560],
    ["M7", 226.392, 19.360],
    ["M7", 226.392, 30.160],
    ["M7", 226.392, 40.960],
    ["M7", 226.392, 51.760],
    ["M7", 226.392, 62.560],
    ["M7", 226.392, 73.360],
    ["M7", 215.592, 8.560],
    ["M7", 215.592, 19.360],
    ["M7", 215.592, 30.160],
    ["M7", 215.592, 40.960],
    ["M7", 215.592, 51.760],
    ["M7", 215.592, 62.560],
    ["M7", 215.592, 73.360],
    ["M7", 204.792, 8.560],
    ["M7", 204.792, 19.360],
    ["M7", 204.792, 30.160],
    ["M7", 204.792, 40.960],
    ["M7", 204.792, 51.760],
    ["M7", 204.792, 62.560],
    ["M7", 204.792, 73.360],
    ["M7", 193.992, 8.560],
    ["M7", 193.992, 19.360],
    ["M7", 193.992, 30.160],
    ["M7", 193.992, 40.960],
    ["M7", 193.992, 51.760],
    ["M7", 193.992, 62.560],
    ["M7", 193.992, 73.360],
    ["M7", 183.192, 8.560],
    ["M7", 183.192, 19.360],
    ["M7", 183.192, 30.160],
    ["M7", 183.192, 40.960],
    ["M7", 183.192, 51.760],
    ["M7", 183.192, 62.560],
    ["M7", 183.192, 73.360],
    ["M7", 172.392, 8.560],
    ["M7", 172.392, 19.360],
    ["M7", 172.392, 30.160],
    ["M7", 172.392, 40.960],
    ["M7", 172.392, 51.760],
    ["M7", 172.392, 62.560],
    ["M7", 172.392, 73.360],
    ["M7", 161.592, 8.560],
    ["M7", 161.592, 19.360],
    ["M7", 161.592, 30.160],
    ["M7", 161.592, 40.960],
    ["M7", 161.592, 51.760],
    ["M7", 161.592, 62.560],
    ["M7", 161.592, 73.360],
    ["M7", 150.792, 8.560],
    ["M7", 150.792, 19.360],
    ["M7", 150.792, 30.160],
    ["M7", 150.792, 40.960],
    ["M7", 150.792, 51.760],
    ["M7", 150.792, 62.560],
    ["M7", 150.792, 73.360],
    ["M7", 139.992, 8.560],
    ["M7", 139.992, 19.360],
    ["M7", 139.992, 30.160],
    ["M7", 139.992, 40.960],
    ["M7", 139.992, 51.760],
    ["M7", 139.992, 62.560],
    ["M7", 139.992, 73.360],
    ["M7", 129.192, 8.560],
    ["M7", 129.192, 19.360],
    ["M7", 129.192, 30.160],
    ["M7", 129.192, 40.960],
    ["M7", 129.192, 51.760],
    ["M7", 129.192, 62.560],
    ["M7", 129.192, 73.360],
    ["M7", 118.392, 8.560],
    ["M7", 118.392, 19.360],
    ["M7", 118.392, 30.160],
    ["M7", 118.392, 40.960],
    ["M7", 118.392, 51.760],
    ["M7", 118.392, 62.560],
    ["M7", 118.392, 73.360],
    ["M7", 107.592, 8.560],
    ["M7", 107.592, 19.360],
    ["M7", 107.592, 30.160],
    ["M7", 107.592, 40.960],
    ["M7", 107.592, 51.760],
    ["M7", 107.592, 62.560],
    ["M7", 107.592, 73.360],
    ["M7", 96.792, 8.560],
    ["M7", 96.792, 19.360],
    ["M7", 96.792, 30.160],
    ["M7", 96.792, 40.960],
    ["M7", 96.792, 51.760],
    ["M7", 96.792, 62.560],
    ["M7", 96.792, 73.360],
    ["M7", 85.992, 8.560],
    ["M7", 85.992, 19.360],
    ["M7", 85.992, 30.160],
    ["M7", 85.992, 40.960],
    ["M7", 85.992, 51.760],
    ["M7", 85.992, 62.560],
    ["M7", 85.992, 73.360],
    ["M7", 75.192, 8.560],
    ["M7", 75.192, 19.360],
    ["M7", 75.192, 30.160],
    ["M7", 75.192, 40.960],
    ["M7", 75.192, 51.760],
    ["M7", 75.192, 62.560],
    ["M7", 75.192, 73.360],
    ["M7", 64.392, 8.560],
    ["M7", 64.392, 19.360],
    ["M7", 64.392, 30.160],
    ["M7", 64.392, 40.960],
    ["M7", 64.392, 51.760],
    ["M7", 64.392, 62.560],
    ["M7", 64.392, 73.360],
    ["M7", 53.592, 8.560],
    ["M7", 53.592, 19.360],
    ["M7", 53.592, 30.160],
    ["M7", 53.592, 40.960],
    ["M7", 53.592, 51.760],
    ["M7", 53.592, 62.560],
    ["M7", 53.592, 73.360],
    ["M7", 42.792, 8.560],
    ["M7", 42.792, 19.360],
    ["M7", 42.792, 30.160],
    ["M7", 42.792, 40.960],
    ["M7", 42.792, 51.760],
    ["M7", 42.792, 62.560],
    ["M7", 42.792, 73.360],
    ["M7", 31.992, 8.560],
    ["M7", 31.992, 19.360],
    ["M7", 31.992, 30.160],
    ["M7", 31.992, 40.960],
    ["M7", 31.992, 51.760],
    ["M7", 31.992, 62.560],
    ["M7", 31.992, 73.360],
    ["M7", 21.192, 8.560],
    ["M7", 21.192, 19.360],
    ["M7", 21.192, 30.160],
    ["M7", 21.192, 40.960],
    ["M7", 21.192, 51.760],
    ["M7", 21.192, 62.560],
    ["M7", 21.192, 73.360],
    ["M7", 10.392, 8.560],
    ["M7", 10.392, 19.360],
    ["M7", 10.392, 30.160],
    ["M7", 10.392, 40.960],
    ["M7", 10.392, 51.760],
    ["M7", 10.392, 62.560],
    ["M7", 10.392, 73.360]
]
