// Test logic: shift phases, clock groups, reset synchronizers and pipeline, scan links.
module llc_test
  import llc_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      hclk,
  input  logic                      test_clk,
  input  logic                      rst_n,
  input  logic                      hresetn,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      scan_en_gated,    // scan_en and test_mode

  // CLOCKS
  output logic [GROUPS-1:0]         group_clk,
  output logic                      ahb_clk,

  // RESETS
  output logic                      core_rst_n,
  output logic                      ahb_rst_n,
  output logic                      core_rst_ahb_n,   // rst_n synchronized into hclk
  output logic                      ahb_rst_core_n,   // hresetn synchronized into clk
  output logic [BANKS-1:0]          bank_rst_n,

  // SCAN
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  output logic [BANKS-1:0][3:0]     bank_scan_in,
  input  logic [BANKS-1:0][3:0]     bank_scan_out
);

  logic              test_rst_n;
  logic              scan_en_test;
  logic [1:0]        count;          // {q1, q0}
  logic [2:0]        turn;
  logic              advance;
  logic [GROUPS-1:0] phase;
  logic [GROUPS-1:0] phase_gated;
  logic              shift_select;
  logic              reset_stage_1;
  logic [GROUPS-1:0] reset_stage_2;

  // PHASE GENERATOR
  llc_reset_sync u_test_reset_sync (
    .clk(test_clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(test_rst_n)
  );

  llc_sync2 u_scan_en_sync (
    .clk(test_clk),
    .rst_n(test_rst_n),
    .async_in(scan_en_gated),
    .sync_out(scan_en_test)
  );

  // After scan_en falls, and after reset, the counter turns once more so that every gate closes
  // while its phase is low. Only then does it hold at 00, where shift_ph2 and shift_ph3 are high.
  assign advance = scan_en_test || (turn != 3'd0) || (count != 2'b00);

  always_ff @(posedge test_clk) begin
    if (!test_rst_n) begin
      count <= 2'b00;
      turn <= 3'd4;
    end else begin
      if (advance) begin
        count <= {count[0], !count[1]};
      end
      if (scan_en_test) begin
        turn <= 3'd4;
      end else if (turn != 3'd0) begin
        turn <= turn - 3'd1;
      end
    end
  end

  assign phase[0] = count[0];
  assign phase[1] = count[1];
  assign phase[2] = !count[0];
  assign phase[3] = !count[1];

  // PHASE GATES AND GROUP MUXES
  assign shift_select = test_mode && scan_en;

  for (genvar k = 0; k < GROUPS; k++) begin : g_phase
    llc_clock_gate u_phase_gate (
      .clk(phase[k]),
      .enable(scan_en_gated),
      .test_enable(1'b0),
      .gated_clk(phase_gated[k])
    );
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    llc_clock_mux u_group_mux (
      .clk_a(clk),
      .clk_b(phase_gated[k]),
      .select_b(shift_select),
      .clk_out(group_clk[k])
    );
  end

  llc_clock_mux u_hclk_mux (
    .clk_a(hclk),
    .clk_b(phase_gated[0]),
    .select_b(shift_select),
    .clk_out(ahb_clk)
  );

  // RESET SYNCHRONIZERS
  llc_reset_sync u_core_reset_sync (
    .clk(group_clk[0]),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  llc_reset_sync u_ahb_reset_sync (
    .clk(ahb_clk),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .sync_rst_n(ahb_rst_n)
  );

  llc_reset_sync u_core_to_ahb_sync (
    .clk(ahb_clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_ahb_n)
  );

  llc_reset_sync u_ahb_to_core_sync (
    .clk(group_clk[GROUP_REGS]),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .sync_rst_n(ahb_rst_core_n)
  );

  // PARTITION RESET PIPELINE
  always_ff @(posedge group_clk[0]) begin
    reset_stage_1 <= core_rst_n;
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_reset_stage
    logic stage;

    always_ff @(posedge group_clk[k]) begin
      stage <= reset_stage_1;
    end

    assign reset_stage_2[k] = stage;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    localparam int GROUP = group_of_bank(b);
    logic stage;

    always_ff @(posedge group_clk[GROUP]) begin
      stage <= reset_stage_2[GROUP];
    end

    assign bank_rst_n[b] = stage;
  end

  // SCAN LINKS
  // Every chain takes the phases in the order 0 to 3 and never wraps, so each link goes to the same phase or to
  // the one 2 ns later within a shift window. The latch after a segment is clocked by that segment's group and
  // holds the old bit past the capturing edge. Top segment k is a wire here until scan insertion fills it.
  for (genvar k = 0; k < 4; k++) begin : g_chain
    logic [BANKS:0] segment_in;
    logic [BANKS:0] segment_out;

    assign segment_in[0] = scan_in[k];

    for (genvar s = 0; s <= BANKS; s++) begin : g_segment
      localparam int BANK = chain_bank(k, s);

      if (BANK == BANKS) begin : g_top
        assign segment_out[s] = segment_in[s];
      end else begin : g_bank
        assign bank_scan_in[BANK][k] = segment_in[s];
        assign segment_out[s] = bank_scan_out[BANK][k];
      end
    end

    for (genvar j = 0; j < BANKS; j++) begin : g_link
      localparam int FROM_BANK = chain_bank(k, j);
      localparam int FROM_GROUP = (FROM_BANK == BANKS) ? k : group_of_bank(FROM_BANK);
      logic latch_d;

      // The latch behind the top segment takes its D through an AND with the gated scan enable. Scan insertion
      // splices the segment in at the gate's A pin, so outside shift the latch loads 0 in the RTL and in the
      // netlist alike.
      if (FROM_BANK == BANKS) begin : g_top
        AND2x2_ASAP7_75t_R u_gate (
          .A(segment_out[j]),
          .B(scan_en_gated),
          .Y(latch_d)
        );
      end else begin : g_bank
        assign latch_d = segment_out[j];
      end

      llc_lockup_latch u_lockup (
        .clk(group_clk[FROM_GROUP]),
        .d(latch_d),
        .q(segment_in[j + 1])
      );
    end

    assign scan_out[k] = segment_out[BANKS] && shift_select;
  end

endmodule
