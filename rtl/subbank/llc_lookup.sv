// Request register, request queue and the three lookup stages.
module llc_lookup
  import llc_pkg::*;
  import llc_subbank_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          init_done,
  input  logic [TS_W-1:0]               ts_now,

  // REQUEST PORT
  input  logic                          req_valid,
  input  logic [3:0]                    req_op,
  input  logic [CORE_W-1:0]             req_core,
  input  logic [PART_W-1:0]             req_part,
  input  logic [TXN_W-1:0]              req_txn,
  input  logic [HI_W-1:0]               req_hi,
  input  logic [IDX_W-1:0]              req_idx,
  output logic                          req_credit,

  // SNOOP ANSWERS AND TICKETS
  output logic                          ack,
  output logic                          owner_data,
  output logic [TXN_W-1:0]              answer_txn,
  output logic                          header,
  input  logic [2:0]                    header_ticket,
  input  logic [TICKETS-1:0]            ticket_ready,
  input  logic [TICKETS-1:0][2:0]       ticket_buffer,

  // ARBITER
  output logic                          request,
  output logic [FP_W-1:0]               footprint,
  input  logic                          grant,
  output logic                          slot_release,
  output logic                          ret_refund,
  output logic                          candidate,

  // TAG AND META PORT
  output logic [3:0]                    tag_ce,
  output logic [3:0]                    tag_we,
  output logic [3:0][IDX_W-1:0]         tag_addr,
  output logic [3:0][TAG_W-1:0]         tag_wd,
  output logic [3:0]                    meta_ce,
  output logic [3:0]                    meta_we,
  output logic [3:0][IDX_W-1:0]         meta_addr,
  output logic [3:0][META_W-1:0]        meta_wd,
  input  logic [3:0][TAG_W-1:0]         tag_rd,
  input  logic [3:0][META_W-1:0]        meta_rd,

  // DATA PORT
  output logic                          da_ce,
  output logic                          da_we,
  output logic [7:0]                    da_addr,
  output logic                          db_ce,
  output logic                          db_we,
  output logic [7:0]                    db_addr,
  output logic                          lb_use,
  output logic [2:0]                    lb_buffer,
  output logic                          lb_half,

  // RETURN
  output logic                          ret_next_set,
  output logic                          flit_valid,
  output logic [3:0]                    flit_op,
  output logic [CORE_W-1:0]             flit_core,
  output logic [HI_W-1:0]               flit_hi,
  output logic [IDX_W-1:0]              flit_idx,
  output logic                          flit_index,
  output logic [1:0]                    flit_source,

  // STATE OF OTHER UNITS
  input  logic [255:0]                  reserved,
  input  logic [TXNS-1:0]               busy,
  input  logic [TXNS-1:0][HI_W-1:0]     busy_hi,
  input  logic [TXNS-1:0][IDX_W-1:0]    busy_idx,
  input  logic                          txn_ready,
  input  logic                          buffer_ready,
  input  logic                          engine_idle,
  input  logic                          release_event,
  input  logic                          start_reads,

  // OPENING TRANSACTIONS
  output logic                          alloc,
  output logic [1:0]                    alloc_kind,
  output logic                          alloc_getm,
  output logic [HI_W-1:0]               alloc_hi,
  output logic [IDX_W-1:0]              alloc_idx,
  output logic [1:0]                    alloc_way,
  output logic [IDX_W-1:0]              alloc_index,
  output logic [CORE_W-1:0]             alloc_core,
  output logic [PART_W-1:0]             alloc_part,
  output logic [2:0]                    alloc_state,
  output logic [15:0]                   alloc_target,
  output logic                          fill_take,
  output logic                          owed_fwd,
  output logic                          slot_set,
  output logic [7:0]                    slot_set_slot,
  output logic                          walk_start,
  output logic [3:0][TAG_W-1:0]         first_tag,
  output logic [3:0][TS_W-1:0]          first_stamp,
  output logic [3:0][IDX_W-1:0]         first_index,
  output logic [3:0]                    first_reserved,
  output logic [HI_W-1:0]               line_hi,
  output logic [PART_W-1:0]             line_part,
  output logic                          putm_free,
  output logic [2:0]                    putm_ticket,
  output logic                          hit_event,

  // STAGES SEEN BY THE AGE SWEEP
  output logic                          c_valid,
  output logic [3:0][IDX_W-1:0]         c_index,
  output logic                          u_valid,
  output logic [3:0][IDX_W-1:0]         u_index
);

  // REQUEST REGISTER
  logic                r_valid;
  logic [3:0]          r_op;
  logic [CORE_W-1:0]   r_core;
  logic [PART_W-1:0]   r_part;
  logic [TXN_W-1:0]    r_txn;
  logic [HI_W-1:0]     r_hi;
  logic [IDX_W-1:0]    r_idx;
  logic                r_queue;
  logic [1:0]          r_code;

  // QUEUE
  logic [3:0][1:0]          q_op;
  logic [3:0][CORE_W-1:0]   q_core;
  logic [3:0][PART_W-1:0]   q_part;
  logic [3:0][HI_W-1:0]     q_hi;
  logic [3:0][IDX_W-1:0]    q_idx;
  logic [3:0][2:0]          q_ticket;
  logic [1:0]               head;
  logic [2:0]               count;
  logic                     waiting;
  logic                     seen;          // release event since the last issue
  logic                     pop;

  // CANDIDATE
  logic [1:0]               cand_slot;
  logic                     cand_queued;
  logic                     cand_present;
  logic [1:0]               cand_op;
  logic [CORE_W-1:0]        cand_core;
  logic [PART_W-1:0]        cand_part;
  logic [HI_W-1:0]          cand_hi;
  logic [IDX_W-1:0]         cand_idx;
  logic [2:0]               cand_ticket;
  logic [3:0][IDX_W-1:0]    cand_index;
  logic                     line_in_u;
  logic                     issue;

  // STAGE C
  logic [1:0]               c_op;
  logic [CORE_W-1:0]        c_core;
  logic [PART_W-1:0]        c_part;
  logic [HI_W-1:0]          c_hi;
  logic [IDX_W-1:0]         c_idx;
  logic [2:0]               c_ticket;
  logic [3:0]               c_reserved;
  logic [3:0]               c_hit;
  logic                     c_hit_any;
  logic [1:0]               c_way;
  logic [IDX_W-1:0]         c_hit_index;
  logic [2:0]               c_hit_state;
  logic [15:0]              c_hit_mask;
  logic                     c_hit_reserved;
  logic                     c_busy;
  logic                     c_direct;

  // STAGE U
  logic [1:0]               u_op;
  logic [CORE_W-1:0]        u_core;
  logic [PART_W-1:0]        u_part;
  logic [HI_W-1:0]          u_hi;
  logic [IDX_W-1:0]         u_idx;
  logic [2:0]               u_ticket;
  logic                     u_hit;
  logic [1:0]               u_way;
  logic [IDX_W-1:0]         u_hit_index;
  logic [15:0]              u_hit_mask;
  logic                     u_hit_reserved;
  logic                     u_busy;
  logic                     u_direct;
  logic [3:0][TAG_W-1:0]    u_tag;
  logic [3:0][TS_W-1:0]     u_stamp;
  logic [3:0]               u_reserved;
  logic [2:0]               u_state;
  logic [PART_W-1:0]        u_line_part;
  logic [15:0]              u_mask;
  logic                     u_owner_is_core;
  logic                     u_gets;
  logic                     u_getm;
  logic                     u_putm;
  logic                     direct_get;
  logic                     put_write;
  logic                     fwd;
  logic                     inv;
  logic                     miss;
  logic                     fwd_ok;
  logic                     inv_ok;
  logic                     miss_ok;
  logic                     u_accept;
  logic                     replay;
  logic [2:0]               new_state;
  logic [15:0]              new_mask;

  logic                     u_clk;

  // STAGE AFTER U
  logic                     v_flit;
  logic                     v_put;
  logic                     v_put_write;
  logic [7:0]               v_slot;
  logic [3:0]               v_op;
  logic [CORE_W-1:0]        v_core;
  logic [HI_W-1:0]          v_hi;
  logic [IDX_W-1:0]         v_idx;
  logic [2:0]               v_ticket;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= req_valid && init_done;
    end
  end

  always_ff @(posedge clk) begin
    r_op <= req_op;
    r_core <= req_core;
    r_part <= req_part;
    r_txn <= req_txn;
    r_hi <= req_hi;
    r_idx <= req_idx;
  end

  always_comb begin
    case (r_op)
      OP_GETM: r_code = Q_GETM;
      OP_PUTM: r_code = Q_PUTM;
      default: r_code = Q_GETS;
    endcase
  end

  assign r_queue = r_valid && (r_op == OP_GETS || r_op == OP_GETM || r_op == OP_PUTM);
  assign ack = r_valid && r_op == OP_INV_ACK;
  assign owner_data = r_valid && r_op == OP_OWNER_DATA;
  assign answer_txn = r_txn;
  assign header = r_valid && (r_op == OP_PUTM || r_op == OP_OWNER_DATA);

  // QUEUE
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic                entry_clk;
    logic [1:0]          op_q;
    logic [CORE_W-1:0]   core_q;
    logic [PART_W-1:0]   part_q;
    logic [HI_W-1:0]     hi_q;
    logic [IDX_W-1:0]    idx_q;
    logic [2:0]          ticket_q;

    llc_clock_gate u_gate (
      .clk(clk),
      .enable(r_queue && head + count[1:0] == 2'(q)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op_q <= r_code;
      core_q <= r_core;
      part_q <= r_part;
      hi_q <= r_hi;
      idx_q <= r_idx;
      ticket_q <= header_ticket;
    end

    assign q_op[q] = op_q;
    assign q_core[q] = core_q;
    assign q_part[q] = part_q;
    assign q_hi[q] = hi_q;
    assign q_idx[q] = idx_q;
    assign q_ticket[q] = ticket_q;
  end

  assign pop = u_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      count <= 3'd0;
      waiting <= 1'b0;
      seen <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      count <= count + 3'(r_queue) - 3'(pop);
      if (pop) begin
        head <= head + 2'd1;
      end
      if (replay) begin
        waiting <= !(seen || release_event);
      end else if (release_event || pop) begin
        waiting <= 1'b0;
      end
      if (issue) begin
        seen <= 1'b0;
      end else if (release_event) begin
        seen <= 1'b1;
      end
      req_credit <= pop;
    end
  end

  // STAGE I
  assign cand_slot = head + 2'(u_valid);
  assign cand_queued = count > 3'(u_valid);
  assign cand_present = cand_queued || r_queue;

  always_comb begin
    if (cand_queued) begin
      cand_op = q_op[cand_slot];
      cand_core = q_core[cand_slot];
      cand_part = q_part[cand_slot];
      cand_hi = q_hi[cand_slot];
      cand_idx = q_idx[cand_slot];
      cand_ticket = q_ticket[cand_slot];
    end else begin
      cand_op = r_code;
      cand_core = r_core;
      cand_part = r_part;
      cand_hi = r_hi;
      cand_idx = r_idx;
      cand_ticket = header_ticket;
    end
    for (int w = 0; w < 4; w++) begin
      cand_index[w] = cand_idx ^ way_hash(w, cand_hi);
    end
  end

  // Stage U's line is not yet in the transaction table, so a candidate for the same line waits here.
  assign line_in_u = u_valid && u_hi == cand_hi && u_idx == cand_idx;

  assign candidate = init_done && cand_present && !c_valid;
  assign request = candidate && (!u_valid || u_accept) && !(waiting && !u_valid) && !line_in_u
                   && (cand_op != Q_PUTM || ticket_ready[cand_ticket]);
  assign footprint = cand_op == Q_PUTM ? FP_PUT : FP_GET;
  assign issue = request && grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      c_op <= cand_op;
      c_core <= cand_core;
      c_part <= cand_part;
      c_hi <= cand_hi;
      c_idx <= cand_idx;
      c_ticket <= cand_ticket;
      c_index <= cand_index;
    end
  end

  // STAGE C
  // The transaction table is checked here rather than at issue, off the path into the macros. It already
  // holds any entry that stage U opened in the cycle this request left the queue.
  always_comb begin
    c_busy = 1'b0;
    for (int e = 0; e < TXNS; e++) begin
      if (busy[e] && busy_hi[e] == c_hi && busy_idx[e] == c_idx) begin
        c_busy = 1'b1;
      end
    end
  end

  always_comb begin
    c_hit_any = 1'b0;
    c_way = 2'd0;
    c_hit_index = c_index[0];
    c_hit_mask = '0;
    c_hit_state = '0;
    c_hit_reserved = 1'b0;
    for (int w = 0; w < 4; w++) begin
      c_reserved[w] = reserved[w * 64 + int'(c_index[w])];
      c_hit[w] = tag_rd[w][TAG_VALID] && tag_rd[w][TAG_HI_LSB +: HI_W] == c_hi;
    end
    for (int w = 3; w >= 0; w--) begin
      if (c_hit[w]) begin
        c_hit_any = 1'b1;
        c_way = 2'(w);
        c_hit_index = c_index[w];
        c_hit_mask = meta_rd[w][META_MASK_LSB +: 16];
        c_hit_state = tag_rd[w][TAG_STATE_LSB +: 3];
      end
    end
    c_hit_reserved = (c_hit & c_reserved) != 4'd0;
  end

  always_comb begin
    logic [2:0] state;
    logic       owner_match;
    state = c_hit_state;
    owner_match = c_hit_mask[CORE_W-1:0] == c_core;
    case (c_op)
      Q_GETS: c_direct = c_hit_any && !c_hit_reserved && (is_uncached(state) || is_shared(state));
      Q_GETM: c_direct = c_hit_any && !c_hit_reserved && (is_uncached(state) || (is_owned(state) && owner_match));
      default: c_direct = !(c_hit_any && c_hit_reserved);
    endcase
    c_direct = c_direct && !c_busy;
  end

  assign ret_next_set = c_valid && c_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= c_valid;
    end
  end

  llc_clock_gate u_u_gate (
    .clk(clk),
    .enable(c_valid),
    .test_enable(scan_en),
    .gated_clk(u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_op <= c_op;
    u_core <= c_core;
    u_part <= c_part;
    u_hi <= c_hi;
    u_idx <= c_idx;
    u_ticket <= c_ticket;
    u_hit <= c_hit_any;
    u_way <= c_way;
    u_hit_index <= c_hit_index;
    u_hit_mask <= c_hit_mask;
    u_hit_reserved <= c_hit_reserved;
    u_busy <= c_busy;
    u_direct <= c_direct;
    u_tag <= tag_rd;
    for (int w = 0; w < 4; w++) begin
      u_stamp[w] <= meta_rd[w][TS_W-1:0];
    end
    u_index <= c_index;
    u_reserved <= c_reserved;
  end

  // STAGE U
  assign u_gets = u_op == Q_GETS;
  assign u_getm = u_op == Q_GETM;
  assign u_putm = u_op == Q_PUTM;
  assign u_state = u_tag[u_way][TAG_STATE_LSB +: 3];
  assign u_line_part = u_tag[u_way][PART_W-1:0];
  assign u_mask = u_hit_mask;
  assign u_owner_is_core = u_hit_mask[CORE_W-1:0] == u_core;

  assign direct_get = u_valid && u_direct && !u_putm;
  assign put_write = u_valid && u_putm && u_hit && !u_hit_reserved && is_owned(u_state) && u_owner_is_core;
  assign fwd = !u_putm && !u_busy && u_hit && !u_hit_reserved && is_owned(u_state) && (u_gets || !u_owner_is_core);
  assign inv = u_getm && !u_busy && u_hit && !u_hit_reserved && is_shared(u_state);
  assign miss = !u_putm && !u_busy && !u_hit;
  assign fwd_ok = u_valid && fwd && txn_ready && buffer_ready;
  assign inv_ok = u_valid && inv && txn_ready;
  assign miss_ok = u_valid && miss && engine_idle && txn_ready && buffer_ready && u_reserved != 4'hf;
  assign u_accept = u_valid && (u_direct || fwd_ok || inv_ok || miss_ok);
  assign replay = u_valid && !u_accept;
  assign ret_refund = u_valid && !u_direct;
  assign slot_release = u_valid && !(direct_get || put_write || (miss_ok && start_reads));

  always_comb begin
    new_state = u_state;
    new_mask = u_mask;
    if (u_putm) begin
      new_state = ST_DIRTY;
      new_mask = 16'd0;
    end else if (u_gets && is_uncached(u_state)) begin
      new_state = u_state == ST_CLEAN ? ST_SHARED_CLEAN : ST_SHARED_DIRTY;
      new_mask = group_bit(u_core[6:3]);
    end else if (u_gets) begin
      new_mask = u_mask | group_bit(u_core[6:3]);
    end else if (is_uncached(u_state)) begin
      new_state = u_state == ST_CLEAN ? ST_OWNED_CLEAN : ST_OWNED_DIRTY;
      new_mask = owner_field(u_core);
    end else begin
      new_mask = owner_field(u_core);
    end
  end

  // TAG AND META PORT
  always_comb begin
    tag_ce = 4'd0;
    tag_we = 4'd0;
    tag_addr = '0;
    tag_wd = '0;
    meta_ce = 4'd0;
    meta_we = 4'd0;
    meta_addr = '0;
    meta_wd = '0;
    if (issue) begin
      tag_ce = 4'hf;
      tag_addr = cand_index;
      meta_ce = 4'hf;
      meta_addr = cand_index;
    end
    if (direct_get || put_write) begin
      tag_ce[u_way] = 1'b1;
      tag_we[u_way] = 1'b1;
      tag_addr[u_way] = u_hit_index;
      tag_wd[u_way] = tag_word(u_hi, new_state, u_line_part);
      meta_ce[u_way] = 1'b1;
      meta_we[u_way] = 1'b1;
      meta_addr[u_way] = u_hit_index;
      meta_wd[u_way] = {new_mask, ts_now};
    end
  end

  // DATA PORT
  always_comb begin
    da_ce = 1'b0;
    da_we = 1'b0;
    da_addr = 8'd0;
    db_ce = 1'b0;
    db_we = 1'b0;
    db_addr = 8'd0;
    lb_use = 1'b0;
    lb_buffer = ticket_buffer[v_put_write ? v_ticket : u_ticket];
    lb_half = v_put_write;
    if (c_valid && c_op != Q_PUTM && c_hit_any) begin
      da_ce = 1'b1;
      da_addr = {c_way, c_hit_index};
    end
    if (direct_get) begin
      db_ce = 1'b1;
      db_addr = {u_way, u_hit_index};
    end
    if (put_write) begin
      da_ce = 1'b1;
      da_we = 1'b1;
      da_addr = {u_way, u_hit_index};
      lb_use = 1'b1;
    end
    if (v_put_write) begin
      db_ce = 1'b1;
      db_we = 1'b1;
      db_addr = v_slot;
      lb_use = 1'b1;
    end
  end

  // RETURN
  always_comb begin
    flit_valid = 1'b0;
    flit_op = v_op;
    flit_core = v_core;
    flit_hi = v_hi;
    flit_idx = v_idx;
    flit_index = 1'b1;
    flit_source = 2'd2;
    if (u_valid && u_direct) begin
      flit_valid = 1'b1;
      flit_op = u_putm ? RET_PUT_ACK : (u_getm ? RET_DATA_M : RET_DATA_S);
      flit_core = u_core;
      flit_hi = u_hi;
      flit_idx = u_idx;
      flit_index = 1'b0;
      flit_source = u_putm ? 2'd0 : 2'd1;
    end else if (v_flit) begin
      flit_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v_flit <= 1'b0;
      v_put <= 1'b0;
      v_put_write <= 1'b0;
    end else begin
      v_flit <= direct_get;
      v_put <= u_valid && u_direct && u_putm;
      v_put_write <= put_write;
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      v_slot <= {u_way, u_hit_index};
      v_op <= u_getm ? RET_DATA_M : RET_DATA_S;
      v_core <= u_core;
      v_hi <= u_hi;
      v_idx <= u_idx;
      v_ticket <= u_ticket;
    end
  end

  assign putm_free = v_put;
  assign putm_ticket = v_ticket;

  // OPENING TRANSACTIONS
  assign alloc = fwd_ok || inv_ok || miss_ok;
  assign alloc_kind = miss ? KIND_MISS : (inv ? KIND_INV : KIND_FWD);
  assign alloc_getm = u_getm;
  assign alloc_hi = u_hi;
  assign alloc_idx = u_idx;
  assign alloc_way = u_way;
  assign alloc_index = u_hit_index;
  assign alloc_core = u_core;
  assign alloc_part = miss ? u_part : u_line_part;
  assign alloc_state = u_state;
  assign alloc_target = u_mask;
  assign fill_take = miss_ok;
  assign owed_fwd = fwd_ok;
  assign slot_set = fwd_ok || inv_ok;
  assign slot_set_slot = {u_way, u_hit_index};
  assign walk_start = miss_ok;
  assign first_tag = u_tag;
  assign first_stamp = u_stamp;
  assign first_index = u_index;
  assign first_reserved = u_reserved;
  assign line_hi = u_hi;
  assign line_part = u_part;
  assign hit_event = u_accept && u_hit && !u_putm;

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
      assert (!(r_queue && count == 3'd4 && !pop));
      assert (!(c_valid && u_valid));
      assert (!(c_valid && ((c_hit & (c_hit - 4'd1)) != 4'd0) && ((c_hit & ~c_reserved) != 4'd0)));
    end
  end

endmodule
