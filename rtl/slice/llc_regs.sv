// Registers: AHB-Lite slave on hclk and register file on clk, joined by a toggle handshake.
module llc_regs
  import llc_pkg::*;
  import llc_slice_pkg::*;
(
  input  logic                  ahb_clk,
  input  logic                  ahb_rst_n,
  input  logic                  core_rst_ahb_n,    // rst_n synchronized into hclk
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  ahb_rst_core_n,    // hresetn synchronized into clk

  // AHB-LITE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // STATUS
  input  logic                  init_all,
  input  logic                  link_ready,
  input  logic [TS_W-1:0]       ts_now,
  input  logic [3:0][11:0]      occupancy,
  input  logic [4*SCALE_W-1:0]  scale,
  input  logic [3:0]            hit_count,
  input  logic [3:0]            miss_count,
  input  logic [31:0]           stale_fills,

  // CONFIGURATION
  output logic [SLICE_W-1:0]    slice_id,
  output logic [15:0]           ts_interval,
  output logic [15:0]           fb_interval,
  output logic [3:0][11:0]      target
);

  logic                  handshake_rst_n;
  logic                  ahb_side_rst_n;
  logic                  ahb_up;            // ahb_rst_core_n, one clk later
  logic                  core_up;           // core_rst_ahb_n, one hclk later
  logic                  request_toggle;
  logic                  request_seen;
  logic                  access_write;
  logic [AHB_WORD_W-1:0] access_word;
  logic [31:0]           access_wdata;
  logic                  done_toggle;
  logic                  done_seen;
  logic                  clk_side_up;
  logic                  clk_side_seen;
  logic [31:0]           access_rdata;

  // HANDSHAKE RESETS
  // The clk side's toggles stay in reset while either reset is active. Each synchronized reset asserts at once,
  // so the one from the other domain passes a flop on the receiving clock before it steers next-state logic of
  // registers that it does not reset: an access in flight is then performed whole or not at all.
  always_ff @(posedge clk) begin
    ahb_up <= ahb_rst_core_n;
  end

  always_ff @(posedge ahb_clk) begin
    core_up <= core_rst_ahb_n;
  end

  assign handshake_rst_n = core_rst_n && ahb_up;
  assign ahb_side_rst_n = ahb_rst_n && core_rst_ahb_n;

  // AHB SIDE
  llc_ahb_slave u_slave (
    .hclk(ahb_clk),
    .rst_n(ahb_rst_n),
    .core_rst_n(core_up),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .request_toggle(request_toggle),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .done_toggle(done_seen),
    .clk_side_up(clk_side_seen),
    .access_rdata(access_rdata)
  );

  llc_sync2 u_done_sync (
    .clk(ahb_clk),
    .rst_n(ahb_side_rst_n),
    .async_in(done_toggle),
    .sync_out(done_seen)
  );

  // The clk side's status is reset by rst_n alone, so that hresetn does not hide a clk side that is up.
  llc_sync2 u_up_sync (
    .clk(ahb_clk),
    .rst_n(core_rst_ahb_n),
    .async_in(clk_side_up),
    .sync_out(clk_side_seen)
  );

  // CLK SIDE
  llc_sync2 u_request_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  llc_reg_file u_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .handshake_rst_n(handshake_rst_n),
    .request_toggle(request_seen),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .done_toggle(done_toggle),
    .clk_side_up(clk_side_up),
    .access_rdata(access_rdata),
    .init_all(init_all),
    .link_ready(link_ready),
    .ts_now(ts_now),
    .occupancy(occupancy),
    .scale(scale),
    .hit_count(hit_count),
    .miss_count(miss_count),
    .stale_fills(stale_fills),
    .slice_id(slice_id),
    .ts_interval(ts_interval),
    .fb_interval(fb_interval),
    .target(target)
  );

endmodule
