// Write port register, line buffers, core data tickets, return and writeback registers.
module llc_dpath
  import llc_pkg::*;
  import llc_subbank_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // WRITE PORT
  input  logic                         wr_valid,
  input  logic                         wr_fill,
  input  logic [TXN_W-1:0]             wr_txn,
  input  logic                         wr_flit,
  input  logic [FLIT_W-1:0]            wr_data,
  output logic                         fill_valid,
  output logic [TXN_W-1:0]             fill_txn,
  output logic                         fill_flit,
  input  logic [2:0]                   fill_buffer,

  // EVICTION CAPTURE
  input  logic                         capture,
  input  logic [2:0]                   capture_buffer,
  input  logic                         capture_half,
  output logic                         capture_busy,
  input  logic [FLIT_W-1:0]            da_out,
  input  logic [FLIT_W-1:0]            db_out,

  // CORE DATA TICKETS
  input  logic                         header,
  output logic [2:0]                   header_ticket,
  output logic [TICKETS-1:0]           ticket_ready,
  output logic [TICKETS-1:0][2:0]      ticket_buffer,
  input  logic                         putm_free,
  input  logic [2:0]                   putm_ticket,
  input  logic [TICKETS-1:0]           adopt,

  // BUFFER ACCOUNTING
  input  logic                         fill_take,
  input  logic                         evict_take,
  input  logic                         owed_fwd,
  input  logic                         owed_evict,
  input  logic                         done_free,
  input  logic [2:0]                   done_buffer,
  output logic [2:0]                   free_buffer,
  output logic                         fill_ready,
  output logic                         evict_ready,
  output logic                         buffer_freed,

  // LINE BUFFER READ PORT
  input  logic                         lb_use,
  input  logic [2:0]                   lb_buffer,
  input  logic                         lb_half,
  output logic [FLIT_W-1:0]            lb_read,

  // RETURN
  input  logic                         ret_next_set,
  input  logic                         flit_valid,
  input  logic [3:0]                   flit_op,
  input  logic [CORE_W-1:0]            flit_core,
  input  logic [HI_W-1:0]              flit_hi,
  input  logic [IDX_W-1:0]             flit_idx,
  input  logic                         flit_index,
  input  logic [1:0]                   flit_source,    // 0 zero, 1 DA, 2 DB, 3 line buffer
  output logic                         ret_next,
  output logic                         ret_valid,
  output logic [3:0]                   ret_op,
  output logic [CORE_W-1:0]            ret_core,
  output logic                         ret_flit,
  output logic [HI_W-1:0]              ret_hi,
  output logic [IDX_W-1:0]             ret_idx,
  output logic [FLIT_W-1:0]            ret_data,

  // WRITEBACK
  input  logic                         wb_grant,
  input  logic                         wb_pending,
  input  logic [2:0]                   wb_buffer,
  output logic                         wb_valid,
  output logic [FLIT_W-1:0]            wb_data,
  output logic                         wb_done,

  output logic                         wdat_credit
);

  // WRITE PORT REGISTER
  logic                wr_q_valid;
  logic                wr_q_fill;
  logic [TXN_W-1:0]    wr_q_txn;
  logic                wr_q_flit;
  logic [FLIT_W-1:0]   wr_q_data;
  logic                wr_clk;

  // LINE BUFFERS
  logic [BUFFERS-1:0][1:0][FLIT_W-1:0] line;
  logic [BUFFERS-1:0][1:0]             load;
  logic [BUFFERS-1:0][1:0]             line_clk;
  logic [FLIT_W-1:0]                   write_bus;

  // ALLOCATION
  logic [BUFFERS-1:0] buffer_free;
  logic [BUFFERS-1:0] taken;
  logic [BUFFERS-1:0] released;
  logic [2:0]         landing_choice;
  logic [2:0]         landing_buffer;
  logic [3:0]         free_count;
  logic [3:0]         owed;                   // buffers owed to core data
  logic               core_first;
  logic               core_second;

  // TICKETS
  logic [TICKETS-1:0]      land_used;
  logic [TICKETS-1:0]      land_full;
  logic [TICKETS-1:0][2:0] land_buffer;
  logic [2:0]              data_ticket;

  // RETURN AND WRITEBACK
  logic              ret_load;
  logic              ret_clk;
  logic [FLIT_W-1:0] ret_source;
  logic              wb_second;
  logic              wb_load;
  logic              wb_clk;
  logic [FLIT_W-1:0] wb_source;
  logic [BUFFERS-1:0][1:0] lb_select;
  logic [BUFFERS-1:0][1:0] wb_select;

  // WRITE PORT REGISTER
  llc_clock_gate u_wr_gate (
    .clk(clk),
    .enable(wr_valid),
    .test_enable(scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_q_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_q_valid <= 1'b0;
    end else begin
      wr_q_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_q_fill <= wr_fill;
    wr_q_txn <= wr_txn;
    wr_q_flit <= wr_flit;
  end

  assign fill_valid = wr_q_valid && wr_q_fill;
  assign fill_txn = wr_q_txn;
  assign fill_flit = wr_q_flit;
  assign capture_busy = wr_q_valid;
  assign core_first = wr_q_valid && !wr_q_fill && !wr_q_flit;
  assign core_second = wr_q_valid && !wr_q_fill && wr_q_flit;

  // BUFFER CHOICE
  always_comb begin
    landing_choice = 3'd0;
    free_buffer = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buffer_free[b]) begin
        landing_choice = 3'(b);
      end
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (buffer_free[b]) begin
        free_buffer = 3'(b);
      end
    end
  end

  // LINE BUFFER WRITE
  // The write port owns the bus whenever it holds a flit, because fills and core data cannot be
  // held back. An eviction capture that meets a flit is read again by the reloc unit.
  assign write_bus = wr_q_valid ? wr_q_data : (capture_half ? db_out : da_out);

  always_comb begin
    load = '0;
    if (wr_q_valid && wr_q_fill) begin
      load[fill_buffer][wr_q_flit] = 1'b1;
    end
    if (core_first) begin
      load[landing_choice][0] = 1'b1;
    end
    if (core_second) begin
      load[landing_buffer][1] = 1'b1;
    end
    if (!wr_q_valid && capture) begin
      load[capture_buffer][capture_half] = 1'b1;
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      llc_clock_gate u_gate (
        .clk(clk),
        .enable(load[b][h]),
        .test_enable(scan_en),
        .gated_clk(line_clk[b][h])
      );

      logic [FLIT_W-1:0] half_q;

      always_ff @(posedge line_clk[b][h]) begin
        half_q <= write_bus;
      end

      assign line[b][h] = half_q;
    end
  end

  // TICKETS
  always_ff @(posedge clk) begin
    if (reset) begin
      land_used <= '0;
      land_full <= '0;
      data_ticket <= 3'd0;
      header_ticket <= 3'd0;
    end else begin
      if (header) begin
        header_ticket <= header_ticket + 3'd1;
      end
      if (core_first) begin
        land_used[data_ticket] <= 1'b1;
      end
      if (core_second) begin
        land_full[data_ticket] <= 1'b1;
        data_ticket <= data_ticket + 3'd1;
      end
      for (int t = 0; t < TICKETS; t++) begin
        if (adopt[t] || (putm_free && putm_ticket == 3'(t))) begin
          land_used[t] <= 1'b0;
          land_full[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_first) begin
      land_buffer[data_ticket] <= landing_choice;
      landing_buffer <= landing_choice;
    end
  end

  assign ticket_ready = land_full;
  assign ticket_buffer = land_buffer;

  // BUFFER ACCOUNTING
  always_comb begin
    taken = '0;
    released = '0;
    if (core_first) begin
      taken[landing_choice] = 1'b1;
    end
    if (fill_take || evict_take) begin
      taken[free_buffer] = 1'b1;
    end
    if (putm_free) begin
      released[land_buffer[putm_ticket]] = 1'b1;
    end
    if (done_free) begin
      released[done_buffer] = 1'b1;
    end
    if (wb_done) begin
      released[wb_buffer] = 1'b1;
    end
  end

  always_comb begin
    free_count = 4'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      free_count = free_count + 4'(buffer_free[b]);
    end
  end

  assign fill_ready = free_count >= owed + 4'd2;
  assign evict_ready = free_count >= owed + 4'd1;
  assign buffer_freed = released != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_free <= '1;
      owed <= 4'd2;
      wdat_credit <= 1'b0;
    end else begin
      buffer_free <= (buffer_free & ~taken) | released;
      owed <= owed + 4'(putm_free) + 4'(owed_fwd) + 4'(owed_evict) - 4'(core_first);
      wdat_credit <= putm_free;
    end
  end

  // LINE BUFFER READ PORTS
  // Both ports are one-hot AND-OR trees over the twelve halves. Their selects are low in reset, which
  // clears the return and writeback registers without a reset on their data.
  always_comb begin
    lb_select = '0;
    wb_select = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int h = 0; h < 2; h++) begin
        lb_select[b][h] = lb_use && lb_buffer == 3'(b) && lb_half == 1'(h);
        wb_select[b][h] = !reset && wb_buffer == 3'(b) && wb_second == 1'(h);
      end
    end
  end

  always_comb begin
    lb_read = '0;
    wb_source = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int h = 0; h < 2; h++) begin
        lb_read = lb_read | ({FLIT_W{lb_select[b][h]}} & line[b][h]);
        wb_source = wb_source | ({FLIT_W{wb_select[b][h]}} & line[b][h]);
      end
    end
  end

  // RETURN REGISTERS
  assign ret_source = ({FLIT_W{!reset && flit_source == 2'd1}} & da_out)
                      | ({FLIT_W{!reset && flit_source == 2'd2}} & db_out)
                      | ({FLIT_W{!reset && flit_source == 2'd3}} & lb_read);

  assign ret_load = reset || flit_valid;

  llc_clock_gate u_ret_gate (
    .clk(clk),
    .enable(ret_load),
    .test_enable(scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= ret_source;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_next <= 1'b0;
      ret_valid <= 1'b0;
      ret_op <= 4'd0;
      ret_core <= '0;
      ret_flit <= 1'b0;
      ret_hi <= '0;
      ret_idx <= '0;
    end else begin
      ret_next <= ret_next_set;
      ret_valid <= flit_valid;
      if (flit_valid) begin
        ret_op <= flit_op;
        ret_core <= flit_core;
        ret_flit <= flit_index;
        ret_hi <= flit_hi;
        ret_idx <= flit_idx;
      end
    end
  end

  // WRITEBACK REGISTERS
  // wb_grant goes straight into the writeback registers, since the spine takes flit 0 in the
  // cycle after its grant. The multiplexer already points at the oldest Write.
  assign wb_load = reset || wb_grant || wb_second;
  assign wb_done = wb_second;

  llc_clock_gate u_wb_gate (
    .clk(clk),
    .enable(wb_load),
    .test_enable(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_data <= wb_source;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
      wb_second <= 1'b0;
    end else begin
      wb_valid <= wb_grant || wb_second;
      wb_second <= wb_grant;
    end
  end

  // CHECKS
  // Registers start at random in gate-level runs, so the checks start once a reset has been seen.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(core_first && !buffer_free[landing_choice]));
      assert (!(core_first && land_used[data_ticket]));
      assert (!((fill_take || evict_take) && !buffer_free[free_buffer]));
      assert (!((fill_take || evict_take) && core_first && free_buffer == landing_choice));
      assert ((taken & released) == '0);
      assert (!(wb_grant && (wb_second || !wb_pending)));
      assert (owed <= 4'(BUFFERS) + 4'd2);
    end
  end

endmodule
