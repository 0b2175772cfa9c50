// Return crossbar: a buffer per partition, column muxes, the final stage and the mesh output register.
module llc_xbar
  import llc_pkg::*;
  import llc_slice_pkg::*;
(
  input  logic                          clk,
  input  logic [BANKS-1:0]              bank_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          link_ready,
  input  logic [SLICE_W-1:0]            slice_id,

  // PARTITION RETURN PORTS
  input  logic [BANKS-1:0]              ret_next,
  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS-1:0][3:0]         ret_op,
  input  logic [BANKS-1:0][CORE_W-1:0]  ret_core,
  input  logic [BANKS-1:0]              ret_flit,
  input  logic [BANKS-1:0][HI_W-1:0]    ret_hi,
  input  logic [BANKS-1:0][IDX_W-1:0]   ret_idx,
  input  logic [BANKS-1:0][FLIT_W-1:0]  ret_data,
  output logic [BANKS-1:0]              ret_credit,

  // MESH
  output logic                          mesh_rdat_valid,
  output logic [RET_HDR_W-1:0]          mesh_rdat_hdr,
  output logic [FLIT_W-1:0]             mesh_rdat_data,
  input  logic                          mesh_rdat_credit,
  input  logic [BANKS-1:0]              bank_backlog      // at most one request credit left in the intake
);

  localparam int HDR_W = 4 + CORE_W + HI_W + IDX_W;   // op, core, hi, idx

  logic [BANKS-1:0]              waiting;
  logic [BANKS-1:0]              captured;
  logic [BANKS-1:0][HDR_W-1:0]   held_hdr;
  logic [BANKS-1:0][FLIT_W-1:0]  held_flit_0;
  logic [BANKS-1:0][FLIT_W-1:0]  held_flit_1;
  logic [BANKS-1:0]              held_put_ack;

  logic [BANKS-1:0]              eligible;
  logic [BANKS-1:0]              grant;
  logic [BANKS-1:0]              backlog_eligible;
  logic [BANKS-1:0]              above;            // partitions above the last grant
  logic [BANKS-1:0]              next_above;
  logic                          grant_any;
  logic                          grant_put_ack;

  logic                          hold;
  logic                          hold_live;
  logic                          second;
  logic [COLUMNS-1:0][5:0]       column_select;    // live, held flit 0, held flit 1; north then south
  logic [COLUMNS-1:0]            final_select;

  logic                          credit_in;
  logic                          live_refund;      // second slot of a live PutAck left empty
  logic                          put_ack_refund;
  logic                          has_two;

  logic [COLUMNS-1:0]            column_valid;
  logic [COLUMNS-1:0][HDR_W-1:0] column_hdr;
  logic [COLUMNS-1:0]            column_flit;
  logic [COLUMNS-1:0]            column_south;
  logic [COLUMNS-1:0][FLIT_W-1:0] column_data;

  logic                          final_valid;
  logic [HDR_W-1:0]              final_hdr;
  logic                          final_flit;
  logic [BANK_W-1:0]             final_bank;
  logic [FLIT_W-1:0]             final_data;

  logic                          out_valid;
  logic [HDR_W-1:0]              out_hdr;
  logic                          out_flit;
  logic [BANK_W-1:0]             out_bank;
  logic                          out_put_ack;
  logic [FLIT_W-1:0]             out_data;

  // RETURN BUFFERS
  // A return that is not granted in its ret_next cycle is held here, one per partition.
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic              wait_here;
    logic              captured_here;
    logic              put_ack_here;
    logic [HDR_W-3:0]  hdr_here;
    logic [FLIT_W-1:0] flit_0_here;
    logic [FLIT_W-1:0] flit_1_here;
    logic              take_0;
    logic              take_1;
    logic              clk_0;
    logic              clk_1;

    assign take_0 = ret_valid[b] && wait_here && !ret_flit[b];
    assign take_1 = ret_valid[b] && wait_here && ret_flit[b];

    always_ff @(posedge bank_clk[b]) begin
      if (!rst_n) begin
        wait_here <= 1'b0;
        captured_here <= 1'b0;
        put_ack_here <= 1'b0;
      end else if (grant[b]) begin
        wait_here <= 1'b0;
        captured_here <= 1'b0;
        put_ack_here <= 1'b0;
      end else begin
        if (ret_next[b]) begin
          wait_here <= 1'b1;
        end
        if (take_0) begin
          captured_here <= 1'b1;
          put_ack_here <= (ret_op[b] == RET_PUT_ACK);
        end
      end
    end

    llc_clock_gate u_gate_0 (
      .clk(bank_clk[b]),
      .enable(take_0),
      .test_enable(scan_en),
      .gated_clk(clk_0)
    );

    llc_clock_gate u_gate_1 (
      .clk(bank_clk[b]),
      .enable(take_1),
      .test_enable(scan_en),
      .gated_clk(clk_1)
    );

    always_ff @(posedge clk_0) begin
      // ret_op is DataS, DataM or PutAck (1 to 3), so the buffer keeps its low two bits, which the partition drives.
      hdr_here <= {ret_op[b][1:0], ret_core[b], ret_hi[b], ret_idx[b]};
      flit_0_here <= ret_data[b];
    end

    always_ff @(posedge clk_1) begin
      flit_1_here <= ret_data[b];
    end

    assign waiting[b] = wait_here;
    assign captured[b] = captured_here;
    assign held_hdr[b] = {2'b00, hdr_here};
    assign held_flit_0[b] = flit_0_here;
    assign held_flit_1[b] = flit_1_here;
    // Set with captured_here from the same op bits that hdr_here takes, so it equals a decode of the held header
    // without the header's wires: the decode's gate sat with the partition's registers and took a round trip there.
    assign held_put_ack[b] = put_ack_here;
  end

  // ARBITRATION
  // Every return takes two mesh_rdat credits at its grant, so the credit count follows from the eligible
  // set alone and not from the arbiter. A buffered PutAck gives its second credit back in the next cycle.
  assign eligible = (ret_next | captured) & {BANKS{!hold && has_two}};

  // Partitions with a backlog of requests go first, because the intake waits behind the fullest one. Each
  // class is taken round robin. The four picks are made side by side, which keeps the class choice to one
  // select level after them.
  assign backlog_eligible = eligible & bank_backlog;

  always_comb begin
    logic [BANKS-1:0] candidates [4];
    logic [BANKS-1:0] pick [4];
    candidates[0] = backlog_eligible & above;
    candidates[1] = backlog_eligible;
    candidates[2] = eligible & above;
    candidates[3] = eligible;
    for (int k = 0; k < 4; k++) begin
      pick[k] = '0;
      for (int i = BANKS - 1; i >= 0; i--) begin
        if (candidates[k][i]) begin
          pick[k] = '0;
          pick[k][i] = 1'b1;
        end
      end
    end
    if (candidates[0] != '0) begin
      grant = pick[0];
    end else if (candidates[1] != '0) begin
      grant = pick[1];
    end else if (candidates[2] != '0) begin
      grant = pick[2];
    end else begin
      grant = pick[3];
    end
  end

  // The pointer moves past the last grant one cycle late, from the ret_credit register. The partition
  // granted last is not eligible in the next cycle in any case.
  always_comb begin
    next_above = '0;
    for (int i = 1; i < BANKS; i++) begin
      next_above[i] = next_above[i-1] || ret_credit[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (ret_credit != '0) begin
      above <= next_above;
    end
  end

  assign grant_any = (eligible != '0);
  assign grant_put_ack = |(grant & captured & held_put_ack);

  // SELECTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_live <= 1'b0;
      second <= 1'b0;
      column_select <= '0;
      final_select <= '0;
    end else if (hold) begin
      hold <= 1'b0;
      second <= 1'b1;
      for (int c = 0; c < COLUMNS; c++) begin
        column_select[c] <= {column_select[c][3:2], 2'b00, column_select[c][1:0]};
      end
    end else begin
      hold <= grant_any && !grant_put_ack;
      hold_live <= |(grant & ret_next);
      second <= 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        column_select[c] <= {2'b00,
                             grant[c+COLUMNS] && !ret_next[c+COLUMNS], grant[c] && !ret_next[c],
                             grant[c+COLUMNS] && ret_next[c+COLUMNS], grant[c] && ret_next[c]};
        final_select[c] <= grant[c] || grant[c+COLUMNS];
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      live_refund <= 1'b0;
      put_ack_refund <= 1'b0;
      ret_credit <= '0;
    end else begin
      credit_in <= mesh_rdat_credit && link_ready;
      live_refund <= second && hold_live && !final_valid;
      put_ack_refund <= grant_put_ack;
      ret_credit <= grant;
    end
  end

  llc_credit_count #(
    .W(CREDIT_W)
  ) u_credits (
    .clk(clk),
    .rst_n(rst_n),
    .add(2'(credit_in) + 2'(live_refund) + 2'(put_ack_refund)),
    .take_one(1'b0),
    .take_two(grant_any),
    .count(),
    .has_one(),
    .has_two(has_two)
  );

  // COLUMN STAGE
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int N = c;
    localparam int S = c + COLUMNS;

    logic [5:0] select;

    assign select = column_select[c];

    assign column_valid[c] = (select[0] && ret_valid[N]) || (select[1] && ret_valid[S]) || (select[5:2] != '0);
    assign column_hdr[c] = ({HDR_W{select[0]}} & {ret_op[N], ret_core[N], ret_hi[N], ret_idx[N]})
                         | ({HDR_W{select[1]}} & {ret_op[S], ret_core[S], ret_hi[S], ret_idx[S]})
                         | ({HDR_W{select[2] || select[4]}} & held_hdr[N])
                         | ({HDR_W{select[3] || select[5]}} & held_hdr[S]);
    assign column_flit[c] = (select[0] && ret_flit[N]) || (select[1] && ret_flit[S]) || select[4] || select[5];
    assign column_south[c] = select[1] || select[3] || select[5];
    assign column_data[c] = ({FLIT_W{select[0]}} & ret_data[N])
                          | ({FLIT_W{select[1]}} & ret_data[S])
                          | ({FLIT_W{select[2]}} & held_flit_0[N])
                          | ({FLIT_W{select[3]}} & held_flit_0[S])
                          | ({FLIT_W{select[4]}} & held_flit_1[N])
                          | ({FLIT_W{select[5]}} & held_flit_1[S]);
  end

  // FINAL STAGE
  always_comb begin
    final_valid = 1'b0;
    final_hdr = '0;
    final_flit = 1'b0;
    final_bank = '0;
    final_data = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      final_valid = final_valid | (final_select[c] & column_valid[c]);
      final_hdr = final_hdr | ({HDR_W{final_select[c]}} & column_hdr[c]);
      final_flit = final_flit | (final_select[c] & column_flit[c]);
      final_bank = final_bank | ({BANK_W{final_select[c]}} & {column_south[c], 2'(c)});
      final_data = final_data | ({FLIT_W{final_select[c]}} & column_data[c]);
    end
  end

  // MESH OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= final_valid && link_ready;
    end
  end

  always_ff @(posedge clk) begin
    out_hdr <= final_hdr;
    out_flit <= final_flit;
    out_bank <= final_bank;
    out_put_ack <= (final_hdr[HDR_W-1 -: 4] == RET_PUT_ACK);
    out_data <= final_data;
  end

  // The address is rebuilt after the register because the hit pipeline has no stage for it.
  assign mesh_rdat_valid = out_valid;
  assign mesh_rdat_hdr = {line_address(out_hdr[HI_W+IDX_W-1:IDX_W], out_hdr[IDX_W-1:0], out_bank, slice_id),
                          out_flit, out_hdr[HDR_W-5 -: CORE_W], out_hdr[HDR_W-1 -: 4]};
  assign mesh_rdat_data = out_put_ack ? '0 : out_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_return_each: assert ((ret_next & (waiting | captured)) == '0);
    end
  end

endmodule
