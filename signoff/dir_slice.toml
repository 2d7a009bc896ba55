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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the same reset synchronizers, shifted through the scan flops' own multiplexers"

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

# Power from the workload, macros by their own Liberty access energy
# The block is fed where its M7 straps cross the tile's M8 straps, taken as one VDD and one VSS
# strap every 10.8 um. The points are written by scripts/power_sources.tcl from the placed design.
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 0.0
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
