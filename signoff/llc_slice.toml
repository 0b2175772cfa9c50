include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"

# Views of the hardened partition. -D partition=build/llc_slice_stub points at the estimated views instead.
[vars]
partition = "build/llc_subbank/views"

[files]
synth = "build/llc_slice/1_synth.v"
odb = "build/llc_slice/final.odb"
gds = "build/llc_slice/final.gds"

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
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through llc_reset_sync in every domain it resets"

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

# PARTITION OUTPUTS
[[crossing]]
scheme = "static"
from = ["u_bank_*.ret_op"]
to = ["u_xbar.g_buffer[*].put_ack_here_reg", "u_xbar.out_hdr[*]_reg", "u_xbar.out_put_ack_reg"]
reason = "ret_op[3] of each partition is constant 0, since the return opcodes are 1 to 3, so the partition's view gives it no clock; the crossbar's return buffer keeps only bits 1 and 0, and its put-ack flag decodes all four"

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
# Bumps on a 50 um grid from (25, 25), VDD where column plus row is even. Each bump feeds the M9 strap of its
# net under it (VDD 4 um west of the bump's centre, VSS 4 um east), at three points along the 16 um pad. The
# top row of bumps overhangs the die, so its last point sits 1 um inside the edge.
[power]
mode = "func"
sources.VDD = [
  ["M9", 21.0, 19.0], ["M9", 121.0, 19.0], ["M9", 221.0, 19.0], ["M9", 321.0, 19.0], ["M9", 421.0, 19.0], ["M9", 521.0, 19.0], ["M9", 621.0, 19.0],
  ["M9", 21.0, 25.0], ["M9", 121.0, 25.0], ["M9", 221.0, 25.0], ["M9", 321.0, 25.0], ["M9", 421.0, 25.0], ["M9", 521.0, 25.0], ["M9", 621.0, 25.0],
  ["M9", 21.0, 31.0], ["M9", 121.0, 31.0], ["M9", 221.0, 31.0], ["M9", 321.0, 31.0], ["M9", 421.0, 31.0], ["M9", 521.0, 31.0], ["M9", 621.0, 31.0],
  ["M9", 71.0, 69.0], ["M9", 171.0, 69.0], ["M9", 271.0, 69.0], ["M9", 371.0, 69.0], ["M9", 471.0, 69.0], ["M9", 571.0, 69.0],
  ["M9", 71.0, 75.0], ["M9", 171.0, 75.0], ["M9", 271.0, 75.0], ["M9", 371.0, 75.0], ["M9", 471.0, 75.0], ["M9", 571.0, 75.0],
  ["M9", 71.0, 81.0], ["M9", 171.0, 81.0], ["M9", 271.0, 81.0], ["M9", 371.0, 81.0], ["M9", 471.0, 81.0], ["M9", 571.0, 81.0],
  ["M9", 21.0, 119.0], ["M9", 121.0, 119.0], ["M9", 221.0, 119.0], ["M9", 321.0, 119.0], ["M9", 421.0, 119.0], ["M9", 521.0, 119.0], ["M9", 621.0, 119.0],
  ["M9", 21.0, 125.0], ["M9", 121.0, 125.0], ["M9", 221.0, 125.0], ["M9", 321.0, 125.0], ["M9", 421.0, 125.0], ["M9", 521.0, 125.0], ["M9", 621.0, 125.0],
  ["M9", 21.0, 131.0], ["M9", 121.0, 131.0], ["M9", 221.0, 131.0], ["M9", 321.0, 131.0], ["M9", 421.0, 131.0], ["M9", 521.0, 131.0], ["M9", 621.0, 131.0],
  ["M9", 71.0, 169.0], ["M9", 171.0, 169.0], ["M9", 271.0, 169.0], ["M9", 371.0, 169.0], ["M9", 471.0, 169.0], ["M9", 571.0, 169.0],
  ["M9", 71.0, 175.0], ["M9", 171.0, 175.0], ["M9", 271.0, 175.0], ["M9", 371.0, 175.0], ["M9", 471.0, 175.0], ["M9", 571.0, 175.0],
  ["M9", 71.0, 181.0], ["M9", 171.0, 181.0], ["M9", 271.0, 181.0], ["M9", 371.0, 181.0], ["M9", 471.0, 181.0], ["M9", 571.0, 181.0],
  ["M9", 21.0, 219.0], ["M9", 121.0, 219.0], ["M9", 221.0, 219.0], ["M9", 321.0, 219.0], ["M9", 421.0, 219.0], ["M9", 521.0, 219.0], ["M9", 621.0, 219.0],
  ["M9", 21.0, 225.0], ["M9", 121.0, 225.0], ["M9", 221.0, 225.0], ["M9", 321.0, 225.0], ["M9", 421.0, 225.0], ["M9", 521.0, 225.0], ["M9", 621.0, 225.0],
  ["M9", 21.0, 231.0], ["M9", 121.0, 231.0], ["M9", 221.0, 231.0], ["M9", 321.0, 231.0], ["M9", 421.0, 231.0], ["M9", 521.0, 231.0], ["M9", 621.0, 231.0],
  ["M9", 71.0, 269.0], ["M9", 171.0, 269.0], ["M9", 271.0, 269.0], ["M9", 371.0, 269.0], ["M9", 471.0, 269.0], ["M9", 571.0, 269.0],
  ["M9", 71.0, 275.0], ["M9", 171.0, 275.0], ["M9", 271.0, 275.0], ["M9", 371.0, 275.0], ["M9", 471.0, 275.0], ["M9", 571.0, 275.0],
  ["M9", 71.0, 281.0], ["M9", 171.0, 281.0], ["M9", 271.0, 281.0], ["M9", 371.0, 281.0], ["M9", 471.0, 281.0], ["M9", 571.0, 281.0],
  ["M9", 21.0, 319.0], ["M9", 121.0, 319.0], ["M9", 221.0, 319.0], ["M9", 321.0, 319.0], ["M9", 421.0, 319.0], ["M9", 521.0, 319.0], ["M9", 621.0, 319.0],
  ["M9", 21.0, 325.0], ["M9", 121.0, 325.0], ["M9", 221.0, 325.0], ["M9", 321.0, 325.0], ["M9", 421.0, 325.0], ["M9", 521.0, 325.0], ["M9", 621.0, 325.0],
  ["M9", 21.0, 331.0], ["M9", 121.0, 331.0], ["M9", 221.0, 331.0], ["M9", 321.0, 331.0], ["M9", 421.0, 331.0], ["M9", 521.0, 331.0], ["M9", 621.0, 331.0],
  ["M9", 71.0, 369.0], ["M9", 171.0, 369.0], ["M9", 271.0, 369.0], ["M9", 371.0, 369.0], ["M9", 471.0, 369.0], ["M9", 571.0, 369.0],
  ["M9", 71.0, 375.0], ["M9", 171.0, 375.0], ["M9", 271.0, 375.0], ["M9", 371.0, 375.0], ["M9", 471.0, 375.0], ["M9", 571.0, 375.0],
  ["M9", 71.0, 379.0], ["M9", 171.0, 379.0], ["M9", 271.0, 379.0], ["M9", 371.0, 379.0], ["M9", 471.0, 379.0], ["M9", 571.0, 379.0],
]
sources.VSS = [
  ["M9", 79.0, 19.0], ["M9", 179.0, 19.0], ["M9", 279.0, 19.0], ["M9", 379.0, 19.0], ["M9", 479.0, 19.0], ["M9", 579.0, 19.0],
  ["M9", 79.0, 25.0], ["M9", 179.0, 25.0], ["M9", 279.0, 25.0], ["M9", 379.0, 25.0], ["M9", 479.0, 25.0], ["M9", 579.0, 25.0],
  ["M9", 79.0, 31.0], ["M9", 179.0, 31.0], ["M9", 279.0, 31.0], ["M9", 379.0, 31.0], ["M9", 479.0, 31.0], ["M9", 579.0, 31.0],
  ["M9", 29.0, 69.0], ["M9", 129.0, 69.0], ["M9", 229.0, 69.0], ["M9", 329.0, 69.0], ["M9", 429.0, 69.0], ["M9", 529.0, 69.0], ["M9", 629.0, 69.0],
  ["M9", 29.0, 75.0], ["M9", 129.0, 75.0], ["M9", 229.0, 75.0], ["M9", 329.0, 75.0], ["M9", 429.0, 75.0], ["M9", 529.0, 75.0], ["M9", 629.0, 75.0],
  ["M9", 29.0, 81.0], ["M9", 129.0, 81.0], ["M9", 229.0, 81.0], ["M9", 329.0, 81.0], ["M9", 429.0, 81.0], ["M9", 529.0, 81.0], ["M9", 629.0, 81.0],
  ["M9", 79.0, 119.0], ["M9", 179.0, 119.0], ["M9", 279.0, 119.0], ["M9", 379.0, 119.0], ["M9", 479.0, 119.0], ["M9", 579.0, 119.0],
  ["M9", 79.0, 125.0], ["M9", 179.0, 125.0], ["M9", 279.0, 125.0], ["M9", 379.0, 125.0], ["M9", 479.0, 125.0], ["M9", 579.0, 125.0],
  ["M9", 79.0, 131.0], ["M9", 179.0, 131.0], ["M9", 279.0, 131.0], ["M9", 379.0, 131.0], ["M9", 479.0, 131.0], ["M9", 579.0, 131.0],
  ["M9", 29.0, 169.0], ["M9", 129.0, 169.0], ["M9", 229.0, 169.0], ["M9", 329.0, 169.0], ["M9", 429.0, 169.0], ["M9", 529.0, 169.0], ["M9", 629.0, 169.0],
  ["M9", 29.0, 175.0], ["M9", 129.0, 175.0], ["M9", 229.0, 175.0], ["M9", 329.0, 175.0], ["M9", 429.0, 175.0], ["M9", 529.0, 175.0], ["M9", 629.0, 175.0],
  ["M9", 29.0, 181.0], ["M9", 129.0, 181.0], ["M9", 229.0, 181.0], ["M9", 329.0, 181.0], ["M9", 429.0, 181.0], ["M9", 529.0, 181.0], ["M9", 629.0, 181.0],
  ["M9", 79.0, 219.0], ["M9", 179.0, 219.0], ["M9", 279.0, 219.0], ["M9", 379.0, 219.0], ["M9", 479.0, 219.0], ["M9", 579.0, 219.0],
  ["M9", 79.0, 225.0], ["M9", 179.0, 225.0], ["M9", 279.0, 225.0], ["M9", 379.0, 225.0], ["M9", 479.0, 225.0], ["M9", 579.0, 225.0],
  ["M9", 79.0, 231.0], ["M9", 179.0, 231.0], ["M9", 279.0, 231.0], ["M9", 379.0, 231.0], ["M9", 479.0, 231.0], ["M9", 579.0, 231.0],
  ["M9", 29.0, 269.0], ["M9", 129.0, 269.0], ["M9", 229.0, 269.0], ["M9", 329.0, 269.0], ["M9", 429.0, 269.0], ["M9", 529.0, 269.0], ["M9", 629.0, 269.0],
  ["M9", 29.0, 275.0], ["M9", 129.0, 275.0], ["M9", 229.0, 275.0], ["M9", 329.0, 275.0], ["M9", 429.0, 275.0], ["M9", 529.0, 275.0], ["M9", 629.0, 275.0],
  ["M9", 29.0, 281.0], ["M9", 129.0, 281.0], ["M9", 229.0, 281.0], ["M9", 329.0, 281.0], ["M9", 429.0, 281.0], ["M9", 529.0, 281.0], ["M9", 629.0, 281.0],
  ["M9", 79.0, 319.0], ["M9", 179.0, 319.0], ["M9", 279.0, 319.0], ["M9", 379.0, 319.0], ["M9", 479.0, 319.0], ["M9", 579.0, 319.0],
  ["M9", 79.0, 325.0], ["M9", 179.0, 325.0], ["M9", 279.0, 325.0], ["M9", 379.0, 325.0], ["M9", 479.0, 325.0], ["M9", 579.0, 325.0],
  ["M9", 79.0, 331.0], ["M9", 179.0, 331.0], ["M9", 279.0, 331.0], ["M9", 379.0, 331.0], ["M9", 479.0, 331.0], ["M9", 579.0, 331.0],
  ["M9", 29.0, 369.0], ["M9", 129.0, 369.0], ["M9", 229.0, 369.0], ["M9", 329.0, 369.0], ["M9", 429.0, 369.0], ["M9", 529.0, 369.0], ["M9", 629.0, 369.0],
  ["M9", 29.0, 375.0], ["M9", 129.0, 375.0], ["M9", 229.0, 375.0], ["M9", 329.0, 375.0], ["M9", 429.0, 375.0], ["M9", 529.0, 375.0], ["M9", 629.0, 375.0],
  ["M9", 29.0, 379.0], ["M9", 129.0, 379.0], ["M9", 229.0, 379.0], ["M9", 329.0, 379.0], ["M9", 429.0, 379.0], ["M9", 529.0, 379.0], ["M9", 629.0, 379.0],
]
