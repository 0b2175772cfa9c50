include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

# Views of the hardened partition. -D partition=build/llc_slice_stub points at the estimated views instead, and
# -D build=FOLDER signs off another build of the top.
[vars]
partition = "build/llc_subbank/views"
build = "build/llc_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/llc_slice.sdc", "constraints/llc_slice_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/llc_slice.sdc", "constraints/llc_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice.sdc"]

# PORT BUDGETS
# The chain ends are idle outside shift and are given half a core period there, as the SDC sets.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "llc_subbank"
lef = "$partition/llc_subbank.lef"
gds = "$partition/../7_final.gds"
lib = { slow = "$partition/llc_subbank_ss.lib", typical = "$partition/llc_subbank_tt.lib", fast = "$partition/llc_subbank_ff.lib" }

# The kit ships no model for fakeram7_64x28, and ours are used for all three.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

# RESETS
# The synchronized resets assert at once, and that assertion is not judged here. make reset-crossings checks
# that none of them steers, as data, a register of another clock that it does not reset.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_test.u_*_sync.u_stage_*"]
modes = ["func"]
reason = "asynchronous reset pins into the two stages of each llc_reset_sync, which release them in every domain they reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture", "shift"]
reason = "in test mode llc_reset_sync passes the pin straight to the synchronous resets, and the tester drives it as data"

# REGISTER ACCESS
# The AHB side (hclk) and the clk side of llc_regs exchange one access at a time by toggles.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done_toggle_reg", "u_regs.request_toggle_reg"]
reason = "request and done toggles of the register access, each taken through llc_sync2 on the other side"

[[crossing]]
scheme = "reset"
from = ["u_regs.clk_side_up_reg"]
reason = "the clk side's up flag, set once rst_n has released it and taken into hclk through llc_sync2, where a low value answers every access as from a clk side in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_word[*]_reg", "u_regs.access_wdata[*]_reg", "u_regs.access_write_reg"]
to = ["fb_interval[*]_reg", "slice_id[*]_reg", "target[*]_reg", "ts_interval[*]_reg", "u_regs.access_rdata[*]_reg"]
reason = "the access held on the AHB side from its request toggle until the done toggle returns, read on the clk side only behind the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata[*]_reg"]
to = ["ahb_hrdata[*]_reg"]
reason = "read data held on the clk side from the done toggle until the next request, taken on the AHB side only behind the synchronised done toggle"

# STRUCTURE
[[allow]]
what = "latch"
names = ["u_test.g_chain*.u_lockup.u_latch", "scan_ahb_lockup"]
reason = "lockup latches at the links between chain segments and at the AHB crossing into group 0, each open while its launching clock is low"

[[allow]]
what = "constant_output"
names = [
  "mem_req_data[46]", "mem_req_data[47]", "mem_req_data[48]", "mem_req_data[49]", "mem_req_data[50]", "mem_req_data[51]", "mem_req_data[52]", "mem_req_data[53]",
  "mem_req_data[54]", "mem_req_data[55]", "mem_req_data[56]", "mem_req_data[57]", "mem_req_data[58]", "mem_req_data[59]", "mem_req_data[60]", "mem_req_data[61]",
  "mem_req_data[62]", "mem_req_data[63]", "mem_req_data[64]", "mem_req_data[65]", "mem_req_data[66]", "mem_req_data[67]", "mem_req_data[68]", "mem_req_data[69]",
  "mem_req_data[70]", "mem_req_data[71]", "mem_req_data[72]", "mem_req_data[73]", "mem_req_data[74]", "mem_req_data[75]", "mem_req_data[76]", "mem_req_data[77]",
  "mem_req_data[78]", "mem_req_data[79]", "mem_req_data[80]", "mem_req_data[81]", "mem_req_data[82]", "mem_req_data[83]", "mem_req_data[84]", "mem_req_data[85]",
  "mem_req_data[86]", "mem_req_data[87]", "mem_req_data[88]", "mem_req_data[89]", "mem_req_data[90]", "mem_req_data[91]", "mem_req_data[92]", "mem_req_data[93]",
  "mem_req_data[94]", "mem_req_data[95]",
  "mesh_snp_data[55]", "mesh_snp_data[56]", "mesh_snp_data[57]", "mesh_snp_data[58]", "mesh_snp_data[59]", "mesh_snp_data[60]", "mesh_snp_data[61]", "mesh_snp_data[62]",
  "mesh_snp_data[63]",
]
reason = "reserved fields of the memory request (bits 95 to 46) and of the snoop message (bits 63 to 55), which the interface defines as 0"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
  "mesh_req_data[19]", "mesh_req_data[20]", "mesh_req_data[21]", "mesh_req_data[22]", "mesh_req_data[23]", "mesh_req_data[24]", "mesh_req_data[25]",
  "mesh_req_data[57]", "mesh_req_data[58]", "mesh_req_data[59]", "mesh_req_data[60]", "mesh_req_data[61]", "mesh_req_data[62]", "mesh_req_data[63]", "mesh_req_data[64]",
  "mesh_req_data[65]", "mesh_req_data[66]", "mesh_req_data[67]", "mesh_req_data[68]", "mesh_req_data[69]", "mesh_req_data[70]", "mesh_req_data[71]", "mesh_req_data[72]",
  "mesh_req_data[73]", "mesh_req_data[74]", "mesh_req_data[75]", "mesh_req_data[76]", "mesh_req_data[77]", "mesh_req_data[78]", "mesh_req_data[79]", "mesh_req_data[80]",
  "mesh_req_data[81]", "mesh_req_data[82]", "mesh_req_data[83]", "mesh_req_data[84]", "mesh_req_data[85]", "mesh_req_data[86]", "mesh_req_data[87]", "mesh_req_data[88]",
  "mesh_req_data[89]", "mesh_req_data[90]", "mesh_req_data[91]", "mesh_req_data[92]", "mesh_req_data[93]", "mesh_req_data[94]", "mesh_req_data[95]",
]
reason = "Only htrans[1] is read, since NONSEQ and SEQ both start an access. No register field is wider than 16 bits. Bits 25 to 19 of a request (la[6:0]) are the slice's own number, which SLICE_ID holds, and bits 95 to 57 are reserved and ignored."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin with SE on scan_en, and the chains are stitched after placement, so the synthesized netlist has no chains"

# POWER
# Bumps on a 50 um grid from (25, 25), VDD where column plus row is even. Each bump feeds the two M9 straps of
# its net under its 16 um pad, at five points along each, 3.5 um apart. Every bump lies inside the die, the top
# row at y 375. The lists are generated by scripts/bump_sources.py.
[power]
mode = "func"
sources.VDD = [
  ["M9", 21, 18], ["M9", 21, 21.5], ["M9", 21, 25], ["M9", 21, 28.5], ["M9", 21, 32], ["M9", 27.25, 18],
  ["M9", 27.25, 21.5], ["M9", 27.25, 25], ["M9", 27.25, 28.5], ["M9", 27.25, 32], ["M9", 121, 18], ["M9", 121, 21.5],
  ["M9", 121, 25], ["M9", 121, 28.5], ["M9", 121, 32], ["M9", 127.25, 18], ["M9", 127.25, 21.5], ["M9", 127.25, 25],
  ["M9", 127.25, 28.5], ["M9", 127.25, 32], ["M9", 221, 18], ["M9", 221, 21.5], ["M9", 221, 25], ["M9", 221, 28.5],
  ["M9", 221, 32], ["M9", 227.25, 18], ["M9", 227.25, 21.5], ["M9", 227.25, 25], ["M9", 227.25, 28.5], ["M9", 227.25, 32],
  ["M9", 321, 18], ["M9", 321, 21.5], ["M9", 321, 25], ["M9", 321, 28.5], ["M9", 321, 32], ["M9", 327.25, 18],
  ["M9", 327.25, 21.5], ["M9", 327.25, 25], ["M9", 327.25, 28.5], ["M9", 327.25, 32], ["M9", 421, 18], ["M9", 421, 21.5],
  ["M9", 421, 25], ["M9", 421, 28.5], ["M9", 421, 32], ["M9", 427.25, 18], ["M9", 427.25, 21.5], ["M9", 427.25, 25],
  ["M9", 427.25, 28.5], ["M9", 427.25, 32], ["M9", 521, 18], ["M9", 521, 21.5], ["M9", 521, 25], ["M9", 521, 28.5],
  ["M9", 521, 32], ["M9", 527.25, 18], ["M9", 527.25, 21.5], ["M9", 527.25, 25], ["M9", 527.25, 28.5], ["M9", 527.25, 32],
  ["M9", 621, 18], ["M9", 621, 21.5], ["M9", 621, 25], ["M9", 621, 28.5], ["M9", 621, 32], ["M9", 627.25, 18],
  ["M9", 627.25, 21.5], ["M9", 627.25, 25], ["M9", 627.25, 28.5], ["M9", 627.25, 32], ["M9", 71, 68], ["M9", 71, 71.5],
  ["M9", 71, 75], ["M9", 71, 78.5], ["M9", 71, 82], ["M9", 77.25, 68], ["M9", 77.25, 71.5], ["M9", 77.25, 75],
  ["M9", 77.25, 78.5], ["M9", 77.25, 82], ["M9", 171, 68], ["M9", 171, 71.5], ["M9", 171, 75], ["M9", 171, 78.5],
  ["M9", 171, 82], ["M9", 177.25, 68], ["M9", 177.25, 71.5], ["M9", 177.25, 75], ["M9", 177.25, 78.5], ["M9", 177.25, 82],
  ["M9", 271, 68], ["M9", 271, 71.5], ["M9", 271, 75], ["M9", 271, 78.5], ["M9", 271, 82], ["M9", 277.25, 68],
  ["M9", 277.25, 71.5], ["M9", 277.25, 75], ["M9", 277.25, 78.5], ["M9", 277.25, 82], ["M9", 371, 68], ["M9", 371, 71.5],
  ["M9", 371, 75], ["M9", 371, 78.5], ["M9", 371, 82], ["M9", 377.25, 68], ["M9", 377.25, 71.5], ["M9", 377.25, 75],
  ["M9", 377.25, 78.5], ["M9", 377.25, 82], ["M9", 471, 68], ["M9", 471, 71.5], ["M9", 471, 75], ["M9", 471, 78.5],
  ["M9", 471, 82], ["M9", 477.25, 68], ["M9", 477.25, 71.5], ["M9", 477.25, 75], ["M9", 477.25, 78.5], ["M9", 477.25, 82],
  ["M9", 571, 68], ["M9", 571, 71.5], ["M9", 571, 75], ["M9", 571, 78.5], ["M9", 571, 82], ["M9", 577.25, 68],
  ["M9", 577.25, 71.5], ["M9", 577.25, 75], ["M9", 577.25, 78.5], ["M9", 577.25, 82], ["M9", 21, 118], ["M9", 21, 121.5],
  ["M9", 21, 125], ["M9", 21, 128.5], ["M9", 21, 132], ["M9", 27.25, 118], ["M9", 27.25, 121.5], ["M9", 27.25, 125],
  ["M9", 27.25, 128.5], ["M9", 27.25, 132], ["M9", 121, 118], ["M9", 121, 121.5], ["M9", 121, 125], ["M9", 121, 128.5],
  ["M9", 121, 132], ["M9", 127.25, 118], ["M9", 127.25, 121.5], ["M9", 127.25, 125], ["M9", 127.25, 128.5], ["M9", 127.25, 132],
  ["M9", 221, 118], ["M9", 221, 121.5], ["M9", 221, 125], ["M9", 221, 128.5], ["M9", 221, 132], ["M9", 227.25, 118],
  ["M9", 227.25, 121.5], ["M9", 227.25, 125], ["M9", 227.25, 128.5], ["M9", 227.25, 132], ["M9", 321, 118], ["M9", 321, 121.5],
  ["M9", 321, 125], ["M9", 321, 128.5], ["M9", 321, 132], ["M9", 327.25, 118], ["M9", 327.25, 121.5], ["M9", 327.25, 125],
  ["M9", 327.25, 128.5], ["M9", 327.25, 132], ["M9", 421, 118], ["M9", 421, 121.5], ["M9", 421, 125], ["M9", 421, 128.5],
  ["M9", 421, 132], ["M9", 427.25, 118], ["M9", 427.25, 121.5], ["M9", 427.25, 125], ["M9", 427.25, 128.5], ["M9", 427.25, 132],
  ["M9", 521, 118], ["M9", 521, 121.5], ["M9", 521, 125], ["M9", 521, 128.5], ["M9", 521, 132], ["M9", 527.25, 118],
  ["M9", 527.25, 121.5], ["M9", 527.25, 125], ["M9", 527.25, 128.5], ["M9", 527.25, 132], ["M9", 621, 118], ["M9", 621, 121.5],
  ["M9", 621, 125], ["M9", 621, 128.5], ["M9", 621, 132], ["M9", 627.25, 118], ["M9", 627.25, 121.5], ["M9", 627.25, 125],
  ["M9", 627.25, 128.5], ["M9", 627.25, 132], ["M9", 71, 168], ["M9", 71, 171.5], ["M9", 71, 175], ["M9", 71, 178.5],
  ["M9", 71, 182], ["M9", 77.25, 168], ["M9", 77.25, 171.5], ["M9", 77.25, 175], ["M9", 77.25, 178.5], ["M9", 77.25, 182],
  ["M9", 171, 168], ["M9", 171, 171.5], ["M9", 171, 175], ["M9", 171, 178.5], ["M9", 171, 182], ["M9", 177.25, 168],
  ["M9", 177.25, 171.5], ["M9", 177.25, 175], ["M9", 177.25, 178.5], ["M9", 177.25, 182], ["M9", 271, 168], ["M9", 271, 171.5],
  ["M9", 271, 175], ["M9", 271, 178.5], ["M9", 271, 182], ["M9", 277.25, 168], ["M9", 277.25, 171.5], ["M9", 277.25, 175],
  ["M9", 277.25, 178.5], ["M9", 277.25, 182], ["M9", 371, 168], ["M9", 371, 171.5], ["M9", 371, 175], ["M9", 371, 178.5],
  ["M9", 371, 182], ["M9", 377.25, 168], ["M9", 377.25, 171.5], ["M9", 377.25, 175], ["M9", 377.25, 178.5], ["M9", 377.25, 182],
  ["M9", 471, 168], ["M9", 471, 171.5], ["M9", 471, 175], ["M9", 471, 178.5], ["M9", 471, 182], ["M9", 477.25, 168],
  ["M9", 477.25, 171.5], ["M9", 477.25, 175], ["M9", 477.25, 178.5], ["M9", 477.25, 182], ["M9", 571, 168], ["M9", 571, 171.5],
  ["M9", 571, 175], ["M9", 571, 178.5], ["M9", 571, 182], ["M9", 577.25, 168], ["M9", 577.25, 171.5], ["M9", 577.25, 175],
  ["M9", 577.25, 178.5], ["M9", 577.25, 182], ["M9", 21, 218], ["M9", 21, 221.5], ["M9", 21, 225], ["M9", 21, 228.5],
  ["M9", 21, 232], ["M9", 27.25, 218], ["M9", 27.25, 221.5], ["M9", 27.25, 225], ["M9", 27.25, 228.5], ["M9", 27.25, 232],
  ["M9", 121, 218], ["M9", 121, 221.5], ["M9", 121, 225], ["M9", 121, 228.5], ["M9", 121, 232], ["M9", 127.25, 218],
  ["M9", 127.25, 221.5], ["M9", 127.25, 225], ["M9", 127.25, 228.5], ["M9", 127.25, 232], ["M9", 221, 218], ["M9", 221, 221.5],
  ["M9", 221, 225], ["M9", 221, 228.5], ["M9", 221, 232], ["M9", 227.25, 218], ["M9", 227.25, 221.5], ["M9", 227.25, 225],
  ["M9", 227.25, 228.5], ["M9", 227.25, 232], ["M9", 321, 218], ["M9", 321, 221.5], ["M9", 321, 225], ["M9", 321, 228.5],
  ["M9", 321, 232], ["M9", 327.25, 218], ["M9", 327.25, 221.5], ["M9", 327.25, 225], ["M9", 327.25, 228.5], ["M9", 327.25, 232],
  ["M9", 421, 218], ["M9", 421, 221.5], ["M9", 421, 225], ["M9", 421, 228.5], ["M9", 421, 232], ["M9", 427.25, 218],
  ["M9", 427.25, 221.5], ["M9", 427.25, 225], ["M9", 427.25, 228.5], ["M9", 427.25, 232], ["M9", 521, 218], ["M9", 521, 221.5],
  ["M9", 521, 225], ["M9", 521, 228.5], ["M9", 521, 232], ["M9", 527.25, 218], ["M9", 527.25, 221.5], ["M9", 527.25, 225],
  ["M9", 527.25, 228.5], ["M9", 527.25, 232], ["M9", 621, 218], ["M9", 621, 221.5], ["M9", 621, 225], ["M9", 621, 228.5],
  ["M9", 621, 232], ["M9", 627.25, 218], ["M9", 627.25, 221.5], ["M9", 627.25, 225], ["M9", 627.25, 228.5], ["M9", 627.25, 232],
  ["M9", 71, 268], ["M9", 71, 271.5], ["M9", 71, 275], ["M9", 71, 278.5], ["M9", 71, 282], ["M9", 77.25, 268],
  ["M9", 77.25, 271.5], ["M9", 77.25, 275], ["M9", 77.25, 278.5], ["M9", 77.25, 282], ["M9", 171, 268], ["M9", 171, 271.5],
  ["M9", 171, 275], ["M9", 171, 278.5], ["M9", 171, 282], ["M9", 177.25, 268], ["M9", 177.25, 271.5], ["M9", 177.25, 275],
  ["M9", 177.25, 278.5], ["M9", 177.25, 282], ["M9", 271, 268], ["M9", 271, 271.5], ["M9", 271, 275], ["M9", 271, 278.5],
  ["M9", 271, 282], ["M9", 277.25, 268], ["M9", 277.25, 271.5], ["M9", 277.25, 275], ["M9", 277.25, 278.5], ["M9", 277.25, 282],
  ["M9", 371, 268], ["M9", 371, 271.5], ["M9", 371, 275], ["M9", 371, 278.5], ["M9", 371, 282], ["M9", 377.25, 268],
  ["M9", 377.25, 271.5], ["M9", 377.25, 275], ["M9", 377.25, 278.5], ["M9", 377.25, 282], ["M9", 471, 268], ["M9", 471, 271.5],
  ["M9", 471, 275], ["M9", 471, 278.5], ["M9", 471, 282], ["M9", 477.25, 268], ["M9", 477.25, 271.5], ["M9", 477.25, 275],
  ["M9", 477.25, 278.5], ["M9", 477.25, 282], ["M9", 571, 268], ["M9", 571, 271.5], ["M9", 571, 275], ["M9", 571, 278.5],
  ["M9", 571, 282], ["M9", 577.25, 268], ["M9", 577.25, 271.5], ["M9", 577.25, 275], ["M9", 577.25, 278.5], ["M9", 577.25, 282],
  ["M9", 21, 318], ["M9", 21, 321.5], ["M9", 21, 325], ["M9", 21, 328.5], ["M9", 21, 332], ["M9", 27.25, 318],
  ["M9", 27.25, 321.5], ["M9", 27.25, 325], ["M9", 27.25, 328.5], ["M9", 27.25, 332], ["M9", 121, 318], ["M9", 121, 321.5],
  ["M9", 121, 325], ["M9", 121, 328.5], ["M9", 121, 332], ["M9", 127.25, 318], ["M9", 127.25, 321.5], ["M9", 127.25, 325],
  ["M9", 127.25, 328.5], ["M9", 127.25, 332], ["M9", 221, 318], ["M9", 221, 321.5], ["M9", 221, 325], ["M9", 221, 328.5],
  ["M9", 221, 332], ["M9", 227.25, 318], ["M9", 227.25, 321.5], ["M9", 227.25, 325], ["M9", 227.25, 328.5], ["M9", 227.25, 332],
  ["M9", 321, 318], ["M9", 321, 321.5], ["M9", 321, 325], ["M9", 321, 328.5], ["M9", 321, 332], ["M9", 327.25, 318],
  ["M9", 327.25, 321.5], ["M9", 327.25, 325], ["M9", 327.25, 328.5], ["M9", 327.25, 332], ["M9", 421, 318], ["M9", 421, 321.5],
  ["M9", 421, 325], ["M9", 421, 328.5], ["M9", 421, 332], ["M9", 427.25, 318], ["M9", 427.25, 321.5], ["M9", 427.25, 325],
  ["M9", 427.25, 328.5], ["M9", 427.25, 332], ["M9", 521, 318], ["M9", 521, 321.5], ["M9", 521, 325], ["M9", 521, 328.5],
  ["M9", 521, 332], ["M9", 527.25, 318], ["M9", 527.25, 321.5], ["M9", 527.25, 325], ["M9", 527.25, 328.5], ["M9", 527.25, 332],
  ["M9", 621, 318], ["M9", 621, 321.5], ["M9", 621, 325], ["M9", 621, 328.5], ["M9", 621, 332], ["M9", 627.25, 318],
  ["M9", 627.25, 321.5], ["M9", 627.25, 325], ["M9", 627.25, 328.5], ["M9", 627.25, 332], ["M9", 71, 368], ["M9", 71, 371.5],
  ["M9", 71, 375], ["M9", 71, 378.5], ["M9", 71, 382], ["M9", 77.25, 368], ["M9", 77.25, 371.5], ["M9", 77.25, 375],
  ["M9", 77.25, 378.5], ["M9", 77.25, 382], ["M9", 171, 368], ["M9", 171, 371.5], ["M9", 171, 375], ["M9", 171, 378.5],
  ["M9", 171, 382], ["M9", 177.25, 368], ["M9", 177.25, 371.5], ["M9", 177.25, 375], ["M9", 177.25, 378.5], ["M9", 177.25, 382],
  ["M9", 271, 368], ["M9", 271, 371.5], ["M9", 271, 375], ["M9", 271, 378.5], ["M9", 271, 382], ["M9", 277.25, 368],
  ["M9", 277.25, 371.5], ["M9", 277.25, 375], ["M9", 277.25, 378.5], ["M9", 277.25, 382], ["M9", 371, 368], ["M9", 371, 371.5],
  ["M9", 371, 375], ["M9", 371, 378.5], ["M9", 371, 382], ["M9", 377.25, 368], ["M9", 377.25, 371.5], ["M9", 377.25, 375],
  ["M9", 377.25, 378.5], ["M9", 377.25, 382], ["M9", 471, 368], ["M9", 471, 371.5], ["M9", 471, 375], ["M9", 471, 378.5],
  ["M9", 471, 382], ["M9", 477.25, 368], ["M9", 477.25, 371.5], ["M9", 477.25, 375], ["M9", 477.25, 378.5], ["M9", 477.25, 382],
  ["M9", 571, 368], ["M9", 571, 371.5], ["M9", 571, 375], ["M9", 571, 378.5], ["M9", 571, 382], ["M9", 577.25, 368],
  ["M9", 577.25, 371.5], ["M9", 577.25, 375], ["M9", 577.25, 378.5], ["M9", 577.25, 382],
]
sources.VSS = [
  ["M9", 74.125, 18], ["M9", 74.125, 21.5], ["M9", 74.125, 25], ["M9", 74.125, 28.5], ["M9", 74.125, 32], ["M9", 80.375, 18],
  ["M9", 80.375, 21.5], ["M9", 80.375, 25], ["M9", 80.375, 28.5], ["M9", 80.375, 32], ["M9", 174.125, 18], ["M9", 174.125, 21.5],
  ["M9", 174.125, 25], ["M9", 174.125, 28.5], ["M9", 174.125, 32], ["M9", 180.375, 18], ["M9", 180.375, 21.5], ["M9", 180.375, 25],
  ["M9", 180.375, 28.5], ["M9", 180.375, 32], ["M9", 274.125, 18], ["M9", 274.125, 21.5], ["M9", 274.125, 25], ["M9", 274.125, 28.5],
  ["M9", 274.125, 32], ["M9", 280.375, 18], ["M9", 280.375, 21.5], ["M9", 280.375, 25], ["M9", 280.375, 28.5], ["M9", 280.375, 32],
  ["M9", 374.125, 18], ["M9", 374.125, 21.5], ["M9", 374.125, 25], ["M9", 374.125, 28.5], ["M9", 374.125, 32], ["M9", 380.375, 18],
  ["M9", 380.375, 21.5], ["M9", 380.375, 25], ["M9", 380.375, 28.5], ["M9", 380.375, 32], ["M9", 474.125, 18], ["M9", 474.125, 21.5],
  ["M9", 474.125, 25], ["M9", 474.125, 28.5], ["M9", 474.125, 32], ["M9", 480.375, 18], ["M9", 480.375, 21.5], ["M9", 480.375, 25],
  ["M9", 480.375, 28.5], ["M9", 480.375, 32], ["M9", 574.125, 18], ["M9", 574.125, 21.5], ["M9", 574.125, 25], ["M9", 574.125, 28.5],
  ["M9", 574.125, 32], ["M9", 580.375, 18], ["M9", 580.375, 21.5], ["M9", 580.375, 25], ["M9", 580.375, 28.5], ["M9", 580.375, 32],
  ["M9", 24.125, 68], ["M9", 24.125, 71.5], ["M9", 24.125, 75], ["M9", 24.125, 78.5], ["M9", 24.125, 82], ["M9", 30.375, 68],
  ["M9", 30.375, 71.5], ["M9", 30.375, 75], ["M9", 30.375, 78.5], ["M9", 30.375, 82], ["M9", 124.125, 68], ["M9", 124.125, 71.5],
  ["M9", 124.125, 75], ["M9", 124.125, 78.5], ["M9", 124.125, 82], ["M9", 130.375, 68], ["M9", 130.375, 71.5], ["M9", 130.375, 75],
  ["M9", 130.375, 78.5], ["M9", 130.375, 82], ["M9", 224.125, 68], ["M9", 224.125, 71.5], ["M9", 224.125, 75], ["M9", 224.125, 78.5],
  ["M9", 224.125, 82], ["M9", 230.375, 68], ["M9", 230.375, 71.5], ["M9", 230.375, 75], ["M9", 230.375, 78.5], ["M9", 230.375, 82],
  ["M9", 324.125, 68], ["M9", 324.125, 71.5], ["M9", 324.125, 75], ["M9", 324.125, 78.5], ["M9", 324.125, 82], ["M9", 330.375, 68],
  ["M9", 330.375, 71.5], ["M9", 330.375, 75], ["M9", 330.375, 78.5], ["M9", 330.375, 82], ["M9", 424.125, 68], ["M9", 424.125, 71.5],
  ["M9", 424.125, 75], ["M9", 424.125, 78.5], ["M9", 424.125, 82], ["M9", 430.375, 68], ["M9", 430.375, 71.5], ["M9", 430.375, 75],
  ["M9", 430.375, 78.5], ["M9", 430.375, 82], ["M9", 524.125, 68], ["M9", 524.125, 71.5], ["M9", 524.125, 75], ["M9", 524.125, 78.5],
  ["M9", 524.125, 82], ["M9", 530.375, 68], ["M9", 530.375, 71.5], ["M9", 530.375, 75], ["M9", 530.375, 78.5], ["M9", 530.375, 82],
  ["M9", 624.125, 68], ["M9", 624.125, 71.5], ["M9", 624.125, 75], ["M9", 624.125, 78.5], ["M9", 624.125, 82], ["M9", 630.375, 68],
  ["M9", 630.375, 71.5], ["M9", 630.375, 75], ["M9", 630.375, 78.5], ["M9", 630.375, 82], ["M9", 74.125, 118], ["M9", 74.125, 121.5],
  ["M9", 74.125, 125], ["M9", 74.125, 128.5], ["M9", 74.125, 132], ["M9", 80.375, 118], ["M9", 80.375, 121.5], ["M9", 80.375, 125],
  ["M9", 80.375, 128.5], ["M9", 80.375, 132], ["M9", 174.125, 118], ["M9", 174.125, 121.5], ["M9", 174.125, 125], ["M9", 174.125, 128.5],
  ["M9", 174.125, 132], ["M9", 180.375, 118], ["M9", 180.375, 121.5], ["M9", 180.375, 125], ["M9", 180.375, 128.5], ["M9", 180.375, 132],
  ["M9", 274.125, 118], ["M9", 274.125, 121.5], ["M9", 274.125, 125], ["M9", 274.125, 128.5], ["M9", 274.125, 132], ["M9", 280.375, 118],
  ["M9", 280.375, 121.5], ["M9", 280.375, 125], ["M9", 280.375, 128.5], ["M9", 280.375, 132], ["M9", 374.125, 118], ["M9", 374.125, 121.5],
  ["M9", 374.125, 125], ["M9", 374.125, 128.5], ["M9", 374.125, 132], ["M9", 380.375, 118], ["M9", 380.375, 121.5], ["M9", 380.375, 125],
  ["M9", 380.375, 128.5], ["M9", 380.375, 132], ["M9", 474.125, 118], ["M9", 474.125, 121.5], ["M9", 474.125, 125], ["M9", 474.125, 128.5],
  ["M9", 474.125, 132], ["M9", 480.375, 118], ["M9", 480.375, 121.5], ["M9", 480.375, 125], ["M9", 480.375, 128.5], ["M9", 480.375, 132],
  ["M9", 574.125, 118], ["M9", 574.125, 121.5], ["M9", 574.125, 125], ["M9", 574.125, 128.5], ["M9", 574.125, 132], ["M9", 580.375, 118],
  ["M9", 580.375, 121.5], ["M9", 580.375, 125], ["M9", 580.375, 128.5], ["M9", 580.375, 132], ["M9", 24.125, 168], ["M9", 24.125, 171.5],
  ["M9", 24.125, 175], ["M9", 24.125, 178.5], ["M9", 24.125, 182], ["M9", 30.375, 168], ["M9", 30.375, 171.5], ["M9", 30.375, 175],
  ["M9", 30.375, 178.5], ["M9", 30.375, 182], ["M9", 124.125, 168], ["M9", 124.125, 171.5], ["M9", 124.125, 175], ["M9", 124.125, 178.5],
  ["M9", 124.125, 182], ["M9", 130.375, 168], ["M9", 130.375, 171.5], ["M9", 130.375, 175], ["M9", 130.375, 178.5], ["M9", 130.375, 182],
  ["M9", 224.125, 168], ["M9", 224.125, 171.5], ["M9", 224.125, 175], ["M9", 224.125, 178.5], ["M9", 224.125, 182], ["M9", 230.375, 168],
  ["M9", 230.375, 171.5], ["M9", 230.375, 175], ["M9", 230.375, 178.5], ["M9", 230.375, 182], ["M9", 324.125, 168], ["M9", 324.125, 171.5],
  ["M9", 324.125, 175], ["M9", 324.125, 178.5], ["M9", 324.125, 182], ["M9", 330.375, 168], ["M9", 330.375, 171.5], ["M9", 330.375, 175],
  ["M9", 330.375, 178.5], ["M9", 330.375, 182], ["M9", 424.125, 168], ["M9", 424.125, 171.5], ["M9", 424.125, 175], ["M9", 424.125, 178.5],
  ["M9", 424.125, 182], ["M9", 430.375, 168], ["M9", 430.375, 171.5], ["M9", 430.375, 175], ["M9", 430.375, 178.5], ["M9", 430.375, 182],
  ["M9", 524.125, 168], ["M9", 524.125, 171.5], ["M9", 524.125, 175], ["M9", 524.125, 178.5], ["M9", 524.125, 182], ["M9", 530.375, 168],
  ["M9", 530.375, 171.5], ["M9", 530.375, 175], ["M9", 530.375, 178.5], ["M9", 530.375, 182], ["M9", 624.125, 168], ["M9", 624.125, 171.5],
  ["M9", 624.125, 175], ["M9", 624.125, 178.5], ["M9", 624.125, 182], ["M9", 630.375, 168], ["M9", 630.375, 171.5], ["M9", 630.375, 175],
  ["M9", 630.375, 178.5], ["M9", 630.375, 182], ["M9", 74.125, 218], ["M9", 74.125, 221.5], ["M9", 74.125, 225], ["M9", 74.125, 228.5],
  ["M9", 74.125, 232], ["M9", 80.375, 218], ["M9", 80.375, 221.5], ["M9", 80.375, 225], ["M9", 80.375, 228.5], ["M9", 80.375, 232],
  ["M9", 174.125, 218], ["M9", 174.125, 221.5], ["M9", 174.125, 225], ["M9", 174.125, 228.5], ["M9", 174.125, 232], ["M9", 180.375, 218],
  ["M9", 180.375, 221.5], ["M9", 180.375, 225], ["M9", 180.375, 228.5], ["M9", 180.375, 232], ["M9", 274.125, 218], ["M9", 274.125, 221.5],
  ["M9", 274.125, 225], ["M9", 274.125, 228.5], ["M9", 274.125, 232], ["M9", 280.375, 218], ["M9", 280.375, 221.5], ["M9", 280.375, 225],
  ["M9", 280.375, 228.5], ["M9", 280.375, 232], ["M9", 374.125, 218], ["M9", 374.125, 221.5], ["M9", 374.125, 225], ["M9", 374.125, 228.5],
  ["M9", 374.125, 232], ["M9", 380.375, 218], ["M9", 380.375, 221.5], ["M9", 380.375, 225], ["M9", 380.375, 228.5], ["M9", 380.375, 232],
  ["M9", 474.125, 218], ["M9", 474.125, 221.5], ["M9", 474.125, 225], ["M9", 474.125, 228.5], ["M9", 474.125, 232], ["M9", 480.375, 218],
  ["M9", 480.375, 221.5], ["M9", 480.375, 225], ["M9", 480.375, 228.5], ["M9", 480.375, 232], ["M9", 574.125, 218], ["M9", 574.125, 221.5],
  ["M9", 574.125, 225], ["M9", 574.125, 228.5], ["M9", 574.125, 232], ["M9", 580.375, 218], ["M9", 580.375, 221.5], ["M9", 580.375, 225],
  ["M9", 580.375, 228.5], ["M9", 580.375, 232], ["M9", 24.125, 268], ["M9", 24.125, 271.5], ["M9", 24.125, 275], ["M9", 24.125, 278.5],
  ["M9", 24.125, 282], ["M9", 30.375, 268], ["M9", 30.375, 271.5], ["M9", 30.375, 275], ["M9", 30.375, 278.5], ["M9", 30.375, 282],
  ["M9", 124.125, 268], ["M9", 124.125, 271.5], ["M9", 124.125, 275], ["M9", 124.125, 278.5], ["M9", 124.125, 282], ["M9", 130.375, 268],
  ["M9", 130.375, 271.5], ["M9", 130.375, 275], ["M9", 130.375, 278.5], ["M9", 130.375, 282], ["M9", 224.125, 268], ["M9", 224.125, 271.5],
  ["M9", 224.125, 275], ["M9", 224.125, 278.5], ["M9", 224.125, 282], ["M9", 230.375, 268], ["M9", 230.375, 271.5], ["M9", 230.375, 275],
  ["M9", 230.375, 278.5], ["M9", 230.375, 282], ["M9", 324.125, 268], ["M9", 324.125, 271.5], ["M9", 324.125, 275], ["M9", 324.125, 278.5],
  ["M9", 324.125, 282], ["M9", 330.375, 268], ["M9", 330.375, 271.5], ["M9", 330.375, 275], ["M9", 330.375, 278.5], ["M9", 330.375, 282],
  ["M9", 424.125, 268], ["M9", 424.125, 271.5], ["M9", 424.125, 275], ["M9", 424.125, 278.5], ["M9", 424.125, 282], ["M9", 430.375, 268],
  ["M9", 430.375, 271.5], ["M9", 430.375, 275], ["M9", 430.375, 278.5], ["M9", 430.375, 282], ["M9", 524.125, 268], ["M9", 524.125, 271.5],
  ["M9", 524.125, 275], ["M9", 524.125, 278.5], ["M9", 524.125, 282], ["M9", 530.375, 268], ["M9", 530.375, 271.5], ["M9", 530.375, 275],
  ["M9", 530.375, 278.5], ["M9", 530.375, 282], ["M9", 624.125, 268], ["M9", 624.125, 271.5], ["M9", 624.125, 275], ["M9", 624.125, 278.5],
  ["M9", 624.125, 282], ["M9", 630.375, 268], ["M9", 630.375, 271.5], ["M9", 630.375, 275], ["M9", 630.375, 278.5], ["M9", 630.375, 282],
  ["M9", 74.125, 318], ["M9", 74.125, 321.5], ["M9", 74.125, 325], ["M9", 74.125, 328.5], ["M9", 74.125, 332], ["M9", 80.375, 318],
  ["M9", 80.375, 321.5], ["M9", 80.375, 325], ["M9", 80.375, 328.5], ["M9", 80.375, 332], ["M9", 174.125, 318], ["M9", 174.125, 321.5],
  ["M9", 174.125, 325], ["M9", 174.125, 328.5], ["M9", 174.125, 332], ["M9", 180.375, 318], ["M9", 180.375, 321.5], ["M9", 180.375, 325],
  ["M9", 180.375, 328.5], ["M9", 180.375, 332], ["M9", 274.125, 318], ["M9", 274.125, 321.5], ["M9", 274.125, 325], ["M9", 274.125, 328.5],
  ["M9", 274.125, 332], ["M9", 280.375, 318], ["M9", 280.375, 321.5], ["M9", 280.375, 325], ["M9", 280.375, 328.5], ["M9", 280.375, 332],
  ["M9", 374.125, 318], ["M9", 374.125, 321.5], ["M9", 374.125, 325], ["M9", 374.125, 328.5], ["M9", 374.125, 332], ["M9", 380.375, 318],
  ["M9", 380.375, 321.5], ["M9", 380.375, 325], ["M9", 380.375, 328.5], ["M9", 380.375, 332], ["M9", 474.125, 318], ["M9", 474.125, 321.5],
  ["M9", 474.125, 325], ["M9", 474.125, 328.5], ["M9", 474.125, 332], ["M9", 480.375, 318], ["M9", 480.375, 321.5], ["M9", 480.375, 325],
  ["M9", 480.375, 328.5], ["M9", 480.375, 332], ["M9", 574.125, 318], ["M9", 574.125, 321.5], ["M9", 574.125, 325], ["M9", 574.125, 328.5],
  ["M9", 574.125, 332], ["M9", 580.375, 318], ["M9", 580.375, 321.5], ["M9", 580.375, 325], ["M9", 580.375, 328.5], ["M9", 580.375, 332],
  ["M9", 24.125, 368], ["M9", 24.125, 371.5], ["M9", 24.125, 375], ["M9", 24.125, 378.5], ["M9", 24.125, 382], ["M9", 30.375, 368],
  ["M9", 30.375, 371.5], ["M9", 30.375, 375], ["M9", 30.375, 378.5], ["M9", 30.375, 382], ["M9", 124.125, 368], ["M9", 124.125, 371.5],
  ["M9", 124.125, 375], ["M9", 124.125, 378.5], ["M9", 124.125, 382], ["M9", 130.375, 368], ["M9", 130.375, 371.5], ["M9", 130.375, 375],
  ["M9", 130.375, 378.5], ["M9", 130.375, 382], ["M9", 224.125, 368], ["M9", 224.125, 371.5], ["M9", 224.125, 375], ["M9", 224.125, 378.5],
  ["M9", 224.125, 382], ["M9", 230.375, 368], ["M9", 230.375, 371.5], ["M9", 230.375, 375], ["M9", 230.375, 378.5], ["M9", 230.375, 382],
  ["M9", 324.125, 368], ["M9", 324.125, 371.5], ["M9", 324.125, 375], ["M9", 324.125, 378.5], ["M9", 324.125, 382], ["M9", 330.375, 368],
  ["M9", 330.375, 371.5], ["M9", 330.375, 375], ["M9", 330.375, 378.5], ["M9", 330.375, 382], ["M9", 424.125, 368], ["M9", 424.125, 371.5],
  ["M9", 424.125, 375], ["M9", 424.125, 378.5], ["M9", 424.125, 382], ["M9", 430.375, 368], ["M9", 430.375, 371.5], ["M9", 430.375, 375],
  ["M9", 430.375, 378.5], ["M9", 430.375, 382], ["M9", 524.125, 368], ["M9", 524.125, 371.5], ["M9", 524.125, 375], ["M9", 524.125, 378.5],
  ["M9", 524.125, 382], ["M9", 530.375, 368], ["M9", 530.375, 371.5], ["M9", 530.375, 375], ["M9", 530.375, 378.5], ["M9", 530.375, 382],
  ["M9", 624.125, 368], ["M9", 624.125, 371.5], ["M9", 624.125, 375], ["M9", 624.125, 378.5], ["M9", 624.125, 382], ["M9", 630.375, 368],
  ["M9", 630.375, 371.5], ["M9", 630.375, 375], ["M9", 630.375, 378.5], ["M9", 630.375, 382],
]
