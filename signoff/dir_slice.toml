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

# The same resets in shift mode, where scan_en is free (the crossing check takes it as 0) and the
# synchronizers' functional inputs are traced as in func
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset inputs in shift mode, with the same synchronizers as in func: core_rst_n feeds only u_core_reset, cfg_rst_n only u_cfg_reset and u_cfg_core_reset"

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

# Power from the workload's power window, macros by their own Liberty access energy
# Every cycle of the window holds one request lookup that reads six banks and writes one, which
# is the specification's abstract macro model at the sustained rate. Both window times are
# printed by the +test=workload run, and make bench-accesses counts the bank accesses.
# The block is fed where its M7 straps cross the tile's M8 straps, taken as one VDD and one VSS
# strap every 10.8 um. The points are written by scripts/power_sources.tcl from the placed design,
# here of the bank grids, whose M7 straps over the macros are block pins as well. The M7 straps
# follow the core box and the macros, so the points must be written again whenever either moves.
[power]
mode = "func"
from_ns = 30740.0
to_ns = 32000.0
sources.VDD = [
    ["M7", 221.316, 46.360],
    ["M7", 221.316, 57.160],
    ["M7", 221.316, 67.960],
    ["M7", 219.156, 46.360],
    ["M7", 219.156, 57.160],
    ["M7", 219.156, 67.960],
    ["M7", 216.996, 46.360],
    ["M7", 216.996, 57.160],
    ["M7", 216.996, 67.960],
    ["M7", 199.716, 46.360],
    ["M7", 199.716, 57.160],
    ["M7", 199.716, 67.960],
    ["M7", 197.556, 46.360],
    ["M7", 197.556, 57.160],
    ["M7", 197.556, 67.960],
    ["M7", 195.396, 46.360],
    ["M7", 195.396, 57.160],
    ["M7", 195.396, 67.960],
    ["M7", 191.076, 46.360],
    ["M7", 191.076, 57.160],
    ["M7", 191.076, 67.960],
    ["M7", 188.916, 46.360],
    ["M7", 188.916, 57.160],
    ["M7", 188.916, 67.960],
    ["M7", 186.756, 46.360],
    ["M7", 186.756, 57.160],
    ["M7", 186.756, 67.960],
    ["M7", 169.476, 46.360],
    ["M7", 169.476, 57.160],
    ["M7", 169.476, 67.960],
    ["M7", 167.316, 46.360],
    ["M7", 167.316, 57.160],
    ["M7", 167.316, 67.960],
    ["M7", 165.156, 46.360],
    ["M7", 165.156, 57.160],
    ["M7", 165.156, 67.960],
    ["M7", 162.996, 46.360],
    ["M7", 162.996, 57.160],
    ["M7", 162.996, 67.960],
    ["M7", 139.236, 46.360],
    ["M7", 139.236, 57.160],
    ["M7", 139.236, 67.960],
    ["M7", 137.076, 46.360],
    ["M7", 137.076, 57.160],
    ["M7", 137.076, 67.960],
    ["M7", 134.916, 46.360],
    ["M7", 134.916, 57.160],
    ["M7", 134.916, 67.960],
    ["M7", 117.636, 46.360],
    ["M7", 117.636, 57.160],
    ["M7", 117.636, 67.960],
    ["M7", 115.476, 46.360],
    ["M7", 115.476, 57.160],
    ["M7", 115.476, 67.960],
    ["M7", 113.316, 46.360],
    ["M7", 113.316, 57.160],
    ["M7", 113.316, 67.960],
    ["M7", 111.156, 46.360],
    ["M7", 111.156, 57.160],
    ["M7", 111.156, 67.960],
    ["M7", 106.836, 46.360],
    ["M7", 106.836, 57.160],
    ["M7", 106.836, 67.960],
    ["M7", 104.676, 46.360],
    ["M7", 104.676, 57.160],
    ["M7", 104.676, 67.960],
    ["M7", 102.516, 46.360],
    ["M7", 102.516, 57.160],
    ["M7", 102.516, 67.960],
    ["M7", 85.236, 46.360],
    ["M7", 85.236, 57.160],
    ["M7", 85.236, 67.960],
    ["M7", 83.076, 46.360],
    ["M7", 83.076, 57.160],
    ["M7", 83.076, 67.960],
    ["M7", 80.916, 46.360],
    ["M7", 80.916, 57.160],
    ["M7", 80.916, 67.960],
    ["M7", 74.436, 46.360],
    ["M7", 74.436, 57.160],
    ["M7", 74.436, 67.960],
    ["M7", 72.276, 46.360],
    ["M7", 72.276, 57.160],
    ["M7", 72.276, 67.960],
    ["M7", 70.116, 46.360],
    ["M7", 70.116, 57.160],
    ["M7", 70.116, 67.960],
    ["M7", 255.876, 46.360],
    ["M7", 255.876, 57.160],
    ["M7", 255.876, 67.960],
    ["M7", 253.716, 46.360],
    ["M7", 253.716, 57.160],
    ["M7", 253.716, 67.960],
    ["M7", 251.556, 46.360],
    ["M7", 251.556, 57.160],
    ["M7", 251.556, 67.960],
    ["M7", 249.396, 46.360],
    ["M7", 249.396, 57.160],
    ["M7", 249.396, 67.960],
    ["M7", 232.116, 46.360],
    ["M7", 232.116, 57.160],
    ["M7", 232.116, 67.960],
    ["M7", 229.956, 46.360],
    ["M7", 229.956, 57.160],
    ["M7", 229.956, 67.960],
    ["M7", 227.796, 46.360],
    ["M7", 227.796, 57.160],
    ["M7", 227.796, 67.960],
    ["M7", 52.836, 46.360],
    ["M7", 52.836, 57.160],
    ["M7", 52.836, 67.960],
    ["M7", 50.676, 46.360],
    ["M7", 50.676, 57.160],
    ["M7", 50.676, 67.960],
    ["M7", 48.516, 46.360],
    ["M7", 48.516, 57.160],
    ["M7", 48.516, 67.960],
    ["M7", 286.116, 3.160],
    ["M7", 286.116, 13.960],
    ["M7", 286.116, 24.760],
    ["M7", 286.116, 35.560],
    ["M7", 286.116, 46.360],
    ["M7", 286.116, 57.160],
    ["M7", 286.116, 67.960],
    ["M7", 275.316, 3.160],
    ["M7", 275.316, 13.960],
    ["M7", 275.316, 24.760],
    ["M7", 275.316, 35.560],
    ["M7", 275.316, 46.360],
    ["M7", 275.316, 57.160],
    ["M7", 275.316, 67.960],
    ["M7", 264.516, 3.160],
    ["M7", 264.516, 13.960],
    ["M7", 264.516, 24.760],
    ["M7", 264.516, 35.560],
    ["M7", 264.516, 46.360],
    ["M7", 264.516, 57.160],
    ["M7", 264.516, 67.960],
    ["M7", 253.716, 3.160],
    ["M7", 253.716, 13.960],
    ["M7", 253.716, 24.760],
    ["M7", 253.716, 35.560],
    ["M7", 242.916, 3.160],
    ["M7", 242.916, 13.960],
    ["M7", 242.916, 24.760],
    ["M7", 242.916, 35.560],
    ["M7", 242.916, 46.360],
    ["M7", 242.916, 57.160],
    ["M7", 242.916, 67.960],
    ["M7", 232.116, 3.160],
    ["M7", 232.116, 13.960],
    ["M7", 232.116, 24.760],
    ["M7", 232.116, 35.560],
    ["M7", 221.316, 3.160],
    ["M7", 221.316, 13.960],
    ["M7", 221.316, 24.760],
    ["M7", 221.316, 35.560],
    ["M7", 210.516, 3.160],
    ["M7", 210.516, 13.960],
    ["M7", 210.516, 24.760],
    ["M7", 210.516, 35.560],
    ["M7", 210.516, 46.360],
    ["M7", 210.516, 57.160],
    ["M7", 210.516, 67.960],
    ["M7", 199.716, 3.160],
    ["M7", 199.716, 13.960],
    ["M7", 199.716, 24.760],
    ["M7", 199.716, 35.560],
    ["M7", 188.916, 3.160],
    ["M7", 188.916, 13.960],
    ["M7", 188.916, 24.760],
    ["M7", 188.916, 35.560],
    ["M7", 178.116, 3.160],
    ["M7", 178.116, 13.960],
    ["M7", 178.116, 24.760],
    ["M7", 178.116, 35.560],
    ["M7", 178.116, 46.360],
    ["M7", 178.116, 57.160],
    ["M7", 178.116, 67.960],
    ["M7", 167.316, 3.160],
    ["M7", 167.316, 13.960],
    ["M7", 167.316, 24.760],
    ["M7", 167.316, 35.560],
    ["M7", 156.516, 3.160],
    ["M7", 156.516, 13.960],
    ["M7", 156.516, 24.760],
    ["M7", 156.516, 35.560],
    ["M7", 156.516, 46.360],
    ["M7", 156.516, 57.160],
    ["M7", 156.516, 67.960],
    ["M7", 145.716, 3.160],
    ["M7", 145.716, 13.960],
    ["M7", 145.716, 24.760],
    ["M7", 145.716, 35.560],
    ["M7", 145.716, 46.360],
    ["M7", 145.716, 57.160],
    ["M7", 145.716, 67.960],
    ["M7", 134.916, 3.160],
    ["M7", 134.916, 13.960],
    ["M7", 134.916, 24.760],
    ["M7", 134.916, 35.560],
    ["M7", 124.116, 3.160],
    ["M7", 124.116, 13.960],
    ["M7", 124.116, 24.760],
    ["M7", 124.116, 35.560],
    ["M7", 124.116, 46.360],
    ["M7", 124.116, 57.160],
    ["M7", 124.116, 67.960],
    ["M7", 113.316, 3.160],
    ["M7", 113.316, 13.960],
    ["M7", 113.316, 24.760],
    ["M7", 113.316, 35.560],
    ["M7", 102.516, 3.160],
    ["M7", 102.516, 13.960],
    ["M7", 102.516, 24.760],
    ["M7", 102.516, 35.560],
    ["M7", 91.716, 3.160],
    ["M7", 91.716, 13.960],
    ["M7", 91.716, 24.760],
    ["M7", 91.716, 35.560],
    ["M7", 91.716, 46.360],
    ["M7", 91.716, 57.160],
    ["M7", 91.716, 67.960],
    ["M7", 80.916, 3.160],
    ["M7", 80.916, 13.960],
    ["M7", 80.916, 24.760],
    ["M7", 80.916, 35.560],
    ["M7", 70.116, 3.160],
    ["M7", 70.116, 13.960],
    ["M7", 70.116, 24.760],
    ["M7", 70.116, 35.560],
    ["M7", 59.316, 3.160],
    ["M7", 59.316, 13.960],
    ["M7", 59.316, 24.760],
    ["M7", 59.316, 35.560],
    ["M7", 59.316, 46.360],
    ["M7", 59.316, 57.160],
    ["M7", 59.316, 67.960],
    ["M7", 48.516, 3.160],
    ["M7", 48.516, 13.960],
    ["M7", 48.516, 24.760],
    ["M7", 48.516, 35.560],
    ["M7", 37.716, 3.160],
    ["M7", 37.716, 13.960],
    ["M7", 37.716, 24.760],
    ["M7", 37.716, 35.560],
    ["M7", 37.716, 46.360],
    ["M7", 37.716, 57.160],
    ["M7", 37.716, 67.960],
    ["M7", 26.916, 3.160],
    ["M7", 26.916, 13.960],
    ["M7", 26.916, 24.760],
    ["M7", 26.916, 35.560],
    ["M7", 26.916, 46.360],
    ["M7", 26.916, 57.160],
    ["M7", 26.916, 67.960],
    ["M7", 16.116, 3.160],
    ["M7", 16.116, 13.960],
    ["M7", 16.116, 24.760],
    ["M7", 16.116, 35.560],
    ["M7", 16.116, 46.360],
    ["M7", 16.116, 57.160],
    ["M7", 16.116, 67.960]
]
sources.VSS = [
    ["M7", 222.396, 51.760],
    ["M7", 222.396, 62.560],
    ["M7", 220.236, 51.760],
    ["M7", 220.236, 62.560],
    ["M7", 218.076, 51.760],
    ["M7", 218.076, 62.560],
    ["M7", 200.796, 51.760],
    ["M7", 200.796, 62.560],
    ["M7", 198.636, 51.760],
    ["M7", 198.636, 62.560],
    ["M7", 196.476, 51.760],
    ["M7", 196.476, 62.560],
    ["M7", 189.996, 51.760],
    ["M7", 189.996, 62.560],
    ["M7", 187.836, 51.760],
    ["M7", 187.836, 62.560],
    ["M7", 168.396, 51.760],
    ["M7", 168.396, 62.560],
    ["M7", 166.236, 51.760],
    ["M7", 166.236, 62.560],
    ["M7", 164.076, 51.760],
    ["M7", 164.076, 62.560],
    ["M7", 140.316, 51.760],
    ["M7", 140.316, 62.560],
    ["M7", 138.156, 51.760],
    ["M7", 138.156, 62.560],
    ["M7", 135.996, 51.760],
    ["M7", 135.996, 62.560],
    ["M7", 116.556, 51.760],
    ["M7", 116.556, 62.560],
    ["M7", 114.396, 51.760],
    ["M7", 114.396, 62.560],
    ["M7", 112.236, 51.760],
    ["M7", 112.236, 62.560],
    ["M7", 107.916, 51.760],
    ["M7", 107.916, 62.560],
    ["M7", 105.756, 51.760],
    ["M7", 105.756, 62.560],
    ["M7", 103.596, 51.760],
    ["M7", 103.596, 62.560],
    ["M7", 84.156, 51.760],
    ["M7", 84.156, 62.560],
    ["M7", 81.996, 51.760],
    ["M7", 81.996, 62.560],
    ["M7", 79.836, 51.760],
    ["M7", 79.836, 62.560],
    ["M7", 75.516, 51.760],
    ["M7", 75.516, 62.560],
    ["M7", 73.356, 51.760],
    ["M7", 73.356, 62.560],
    ["M7", 71.196, 51.760],
    ["M7", 71.196, 62.560],
    ["M7", 254.796, 51.760],
    ["M7", 254.796, 62.560],
    ["M7", 252.636, 51.760],
    ["M7", 252.636, 62.560],
    ["M7", 250.476, 51.760],
    ["M7", 250.476, 62.560],
    ["M7", 231.036, 51.760],
    ["M7", 231.036, 62.560],
    ["M7", 228.876, 51.760],
    ["M7", 228.876, 62.560],
    ["M7", 226.716, 51.760],
    ["M7", 226.716, 62.560],
    ["M7", 53.916, 51.760],
    ["M7", 53.916, 62.560],
    ["M7", 51.756, 51.760],
    ["M7", 51.756, 62.560],
    ["M7", 49.596, 51.760],
    ["M7", 49.596, 62.560],
    ["M7", 291.516, 8.560],
    ["M7", 291.516, 19.360],
    ["M7", 291.516, 30.160],
    ["M7", 291.516, 40.960],
    ["M7", 291.516, 51.760],
    ["M7", 291.516, 62.560],
    ["M7", 291.516, 73.360],
    ["M7", 280.716, 8.560],
    ["M7", 280.716, 19.360],
    ["M7", 280.716, 30.160],
    ["M7", 280.716, 40.960],
    ["M7", 280.716, 51.760],
    ["M7", 280.716, 62.560],
    ["M7", 280.716, 73.360],
    ["M7", 269.916, 8.560],
    ["M7", 269.916, 19.360],
    ["M7", 269.916, 30.160],
    ["M7", 269.916, 40.960],
    ["M7", 269.916, 51.760],
    ["M7", 269.916, 62.560],
    ["M7", 269.916, 73.360],
    ["M7", 259.116, 8.560],
    ["M7", 259.116, 19.360],
    ["M7", 259.116, 30.160],
    ["M7", 259.116, 40.960],
    ["M7", 259.116, 51.760],
    ["M7", 259.116, 62.560],
    ["M7", 259.116, 73.360],
    ["M7", 248.316, 8.560],
    ["M7", 248.316, 19.360],
    ["M7", 248.316, 30.160],
    ["M7", 237.516, 8.560],
    ["M7", 237.516, 19.360],
    ["M7", 237.516, 30.160],
    ["M7", 237.516, 40.960],
    ["M7", 237.516, 51.760],
    ["M7", 237.516, 62.560],
    ["M7", 237.516, 73.360],
    ["M7", 226.716, 8.560],
    ["M7", 226.716, 19.360],
    ["M7", 226.716, 30.160],
    ["M7", 215.916, 8.560],
    ["M7", 215.916, 19.360],
    ["M7", 215.916, 30.160],
    ["M7", 205.116, 8.560],
    ["M7", 205.116, 19.360],
    ["M7", 205.116, 30.160],
    ["M7", 205.116, 40.960],
    ["M7", 205.116, 51.760],
    ["M7", 205.116, 62.560],
    ["M7", 205.116, 73.360],
    ["M7", 194.316, 8.560],
    ["M7", 194.316, 19.360],
    ["M7", 194.316, 30.160],
    ["M7", 183.516, 8.560],
    ["M7", 183.516, 19.360],
    ["M7", 183.516, 30.160],
    ["M7", 172.716, 8.560],
    ["M7", 172.716, 19.360],
    ["M7", 172.716, 30.160],
    ["M7", 172.716, 40.960],
    ["M7", 172.716, 51.760],
    ["M7", 172.716, 62.560],
    ["M7", 172.716, 73.360],
    ["M7", 161.916, 8.560],
    ["M7", 161.916, 19.360],
    ["M7", 161.916, 30.160],
    ["M7", 151.116, 8.560],
    ["M7", 151.116, 19.360],
    ["M7", 151.116, 30.160],
    ["M7", 151.116, 40.960],
    ["M7", 151.116, 51.760],
    ["M7", 151.116, 62.560],
    ["M7", 151.116, 73.360],
    ["M7", 140.316, 8.560],
    ["M7", 140.316, 19.360],
    ["M7", 140.316, 30.160],
    ["M7", 129.516, 8.560],
    ["M7", 129.516, 19.360],
    ["M7", 129.516, 30.160],
    ["M7", 129.516, 40.960],
    ["M7", 129.516, 51.760],
    ["M7", 129.516, 62.560],
    ["M7", 129.516, 73.360],
    ["M7", 118.716, 8.560],
    ["M7", 118.716, 19.360],
    ["M7", 118.716, 30.160],
    ["M7", 107.916, 8.560],
    ["M7", 107.916, 19.360],
    ["M7", 107.916, 30.160],
    ["M7", 97.116, 8.560],
    ["M7", 97.116, 19.360],
    ["M7", 97.116, 30.160],
    ["M7", 97.116, 40.960],
    ["M7", 97.116, 51.760],
    ["M7", 97.116, 62.560],
    ["M7", 97.116, 73.360],
    ["M7", 86.316, 8.560],
    ["M7", 86.316, 19.360],
    ["M7", 86.316, 30.160],
    ["M7", 75.516, 8.560],
    ["M7", 75.516, 19.360],
    ["M7", 75.516, 30.160],
    ["M7", 64.716, 8.560],
    ["M7", 64.716, 19.360],
    ["M7", 64.716, 30.160],
    ["M7", 64.716, 40.960],
    ["M7", 64.716, 51.760],
    ["M7", 64.716, 62.560],
    ["M7", 64.716, 73.360],
    ["M7", 53.916, 8.560],
    ["M7", 53.916, 19.360],
    ["M7", 53.916, 30.160],
    ["M7", 43.116, 8.560],
    ["M7", 43.116, 19.360],
    ["M7", 43.116, 30.160],
    ["M7", 43.116, 40.960],
    ["M7", 43.116, 51.760],
    ["M7", 43.116, 62.560],
    ["M7", 43.116, 73.360],
    ["M7", 32.316, 8.560],
    ["M7", 32.316, 19.360],
    ["M7", 32.316, 30.160],
    ["M7", 32.316, 40.960],
    ["M7", 32.316, 51.760],
    ["M7", 32.316, 62.560],
    ["M7", 32.316, 73.360],
    ["M7", 21.516, 8.560],
    ["M7", 21.516, 19.360],
    ["M7", 21.516, 30.160],
    ["M7", 21.516, 40.960],
    ["M7", 21.516, 51.760],
    ["M7", 21.516, 62.560],
    ["M7", 21.516, 73.360],
    ["M7", 10.716, 8.560],
    ["M7", 10.716, 19.360],
    ["M7", 10.716, 30.160],
    ["M7", 10.716, 40.960],
    ["M7", 10.716, 51.760],
    ["M7", 10.716, 62.560],
    ["M7", 10.716, 73.360]
]
