// Sub-bank partition: 256 lines in four skew-associative ways with their directory entries.
module llc_subbank
  import llc_pkg::*;
  import llc_subbank_pkg::*;
#(
  parameter int CANDIDATES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  input  logic [3:0]   req_op,
  input  logic [6:0]   req_core,
  input  logic [1:0]   req_part,
  input  logic [2:0]   req_txn,
  input  logic [21:0]  req_hi,
  input  logic [5:0]   req_idx,
  output logic         req_credit,
  output logic         wdat_credit,
  input  logic         wr_valid,
  input  logic         wr_fill,
  input  logic [2:0]   wr_txn,
  input  logic         wr_flit,
  input  logic [255:0] wr_data,
  output logic         ret_next,
  output logic         ret_valid,
  output logic [3:0]   ret_op,
  output logic [6:0]   ret_core,
  output logic         ret_flit,
  output logic [21:0]  ret_hi,
  output logic [5:0]   ret_idx,
  output logic [255:0] ret_data,
  input  logic         ret_credit,
  output logic         snp_valid,
  output logic [2:0]   snp_op,
  output logic         snp_group,
  output logic [6:0]   snp_dest,
  output logic [2:0]   snp_txn,
  output logic [21:0]  snp_hi,
  output logic [5:0]   snp_idx,
  input  logic         snp_credit,
  output logic         miss_valid,
  output logic [1:0]   miss_op,
  output logic [2:0]   miss_txn,
  output logic [21:0]  miss_hi,
  output logic [5:0]   miss_idx,
  input  logic         miss_credit,
  input  logic         wb_grant,
  output logic         wb_valid,
  output logic [255:0] wb_data,
  input  logic [4:0]   ts_now,
  input  logic [15:0]  scale,
  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_insert,
  output logic [1:0]   ev_insert_part,
  output logic         ev_evict,
  output logic [1:0]   ev_evict_part,
  output logic         init_done
);

  localparam int LEVELS = CANDIDATES / 4;

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = 4'd0;

  // INPUT REGISTERS
  logic               reset;
  logic               ret_credit_q;
  logic               snp_credit_q;
  logic               miss_credit_q;
  logic [TS_W-1:0]    ts_now_q;
  logic [15:0]        scale_q;

  // MACRO PORTS
  logic [3:0]                  tag_ce;
  logic [3:0]                  tag_we;
  logic [3:0][IDX_W-1:0]       tag_addr;
  logic [3:0][TAG_W-1:0]       tag_wd;
  logic [3:0][TAG_W-1:0]       tag_rd;
  logic [3:0]                  meta_ce;
  logic [3:0]                  meta_we;
  logic [3:0][IDX_W-1:0]       meta_addr;
  logic [3:0][META_W-1:0]      meta_wd;
  logic [3:0][META_W-1:0]      meta_rd;
  logic                        da_ce;
  logic                        da_we;
  logic [7:0]                  da_addr;
  logic                        db_ce;
  logic                        db_we;
  logic [7:0]                  db_addr;
  logic [3:0][127:0]           data_wd;
  logic [3:0][127:0]           data_rd;
  logic [FLIT_W-1:0]           da_out;
  logic [FLIT_W-1:0]           db_out;

  // ARBITER
  logic [FP_W-1:0]             booked;
  logic [FP_W-1:0]             used;
  logic [1:0]                  ret_count;
  logic                        grant_reloc;
  logic                        grant_dir;
  logic                        grant_lookup;
  logic                        grant_age;

  // INIT
  logic                        init_writing;
  logic [IDX_W-1:0]            init_index;

  // LOOKUP
  logic                        lk_ack;
  logic                        lk_owner_data;
  logic [TXN_W-1:0]            lk_answer_txn;
  logic                        lk_header;
  logic                        lk_request;
  logic [FP_W-1:0]             lk_footprint;
  logic                        lk_slot_release;
  logic                        lk_ret_refund;
  logic                        lk_candidate;
  logic [3:0]                  lk_tag_ce;
  logic [3:0]                  lk_tag_we;
  logic [3:0][IDX_W-1:0]       lk_tag_addr;
  logic [3:0][TAG_W-1:0]       lk_tag_wd;
  logic [3:0]                  lk_meta_ce;
  logic [3:0]                  lk_meta_we;
  logic [3:0][IDX_W-1:0]       lk_meta_addr;
  logic [3:0][META_W-1:0]      lk_meta_wd;
  logic                        lk_da_ce;
  logic                        lk_da_we;
  logic [7:0]                  lk_da_addr;
  logic                        lk_db_ce;
  logic                        lk_db_we;
  logic [7:0]                  lk_db_addr;
  logic                        lk_lb_use;
  logic [2:0]                  lk_lb_buffer;
  logic                        lk_lb_half;
  logic                        lk_ret_next;
  logic                        lk_flit_valid;
  logic [3:0]                  lk_flit_op;
  logic [CORE_W-1:0]           lk_flit_core;
  logic [HI_W-1:0]             lk_flit_hi;
  logic [IDX_W-1:0]            lk_flit_idx;
  logic                        lk_flit_index;
  logic [1:0]                  lk_flit_source;
  logic                        lk_alloc;
  logic [1:0]                  lk_alloc_kind;
  logic                        lk_alloc_getm;
  logic [HI_W-1:0]             lk_alloc_hi;
  logic [IDX_W-1:0]            lk_alloc_idx;
  logic [1:0]                  lk_alloc_way;
  logic [IDX_W-1:0]            lk_alloc_index;
  logic [CORE_W-1:0]           lk_alloc_core;
  logic [PART_W-1:0]           lk_alloc_part;
  logic [2:0]                  lk_alloc_state;
  logic [15:0]                 lk_alloc_target;
  logic                        lk_fill_take;
  logic                        lk_owed_fwd;
  logic                        lk_slot_set;
  logic [7:0]                  lk_slot_set_slot;
  logic                        lk_walk_start;
  logic [3:0][TAG_W-1:0]       lk_first_tag;
  logic [3:0][TS_W-1:0]        lk_first_stamp;
  logic [3:0][IDX_W-1:0]       lk_first_index;
  logic [3:0]                  lk_first_reserved;
  logic [HI_W-1:0]             lk_line_hi;
  logic [PART_W-1:0]           lk_line_part;
  logic                        lk_putm_free;
  logic [2:0]                  lk_putm_ticket;
  logic                        lk_hit_event;
  logic                        lk_c_valid;
  logic [3:0][IDX_W-1:0]       lk_c_index;
  logic                        lk_u_valid;
  logic [3:0][IDX_W-1:0]       lk_u_index;

  // WALK
  logic                        wk_start_reads;
  logic [2:0]                  wk_book;
  logic                        wk_idle;
  logic                        wk_idle_q;
  logic [3:0]                  wk_read;
  logic [3:0][IDX_W-1:0]       wk_read_index;
  logic [255:0]                reserved;
  logic                        reserved_cleared;
  logic                        wk_reloc_start;
  logic [2:0]                  wk_chain_length;
  logic [LEVELS-1:0][1:0]      wk_chain_way;
  logic [LEVELS-1:0][IDX_W-1:0] wk_chain_index;
  logic                        wk_victim_valid;
  logic [2:0]                  wk_victim_state;
  logic [PART_W-1:0]           wk_victim_part;
  logic [HI_W-1:0]             wk_new_hi;
  logic [PART_W-1:0]           wk_new_part;

  // RELOC
  logic                        rl_done;
  logic                        rl_buffer_take;
  logic                        rl_owed_take;
  logic                        rl_request;
  logic [FP_W-1:0]             rl_footprint;
  logic [3:0]                  rl_tag_ce;
  logic [3:0]                  rl_tag_we;
  logic [3:0][IDX_W-1:0]       rl_tag_addr;
  logic [3:0][TAG_W-1:0]       rl_tag_wd;
  logic [3:0]                  rl_meta_ce;
  logic [3:0]                  rl_meta_we;
  logic [3:0][IDX_W-1:0]       rl_meta_addr;
  logic [3:0][META_W-1:0]      rl_meta_wd;
  logic                        rl_da_ce;
  logic                        rl_da_we;
  logic [7:0]                  rl_da_addr;
  logic                        rl_db_ce;
  logic                        rl_db_we;
  logic [7:0]                  rl_db_addr;
  logic                        rl_capture;
  logic [2:0]                  rl_capture_buffer;
  logic                        rl_capture_half;
  logic                        rl_evict_alloc;
  logic [HI_W-1:0]             rl_evict_hi;
  logic [IDX_W-1:0]            rl_evict_idx;
  logic [2:0]                  rl_evict_state;
  logic [15:0]                 rl_evict_target;
  logic [PART_W-1:0]           rl_evict_part;
  logic [2:0]                  rl_evict_buffer;
  logic                        rl_evict_event;
  logic                        rl_install;
  logic [1:0]                  rl_install_way;
  logic [IDX_W-1:0]            rl_install_index;

  // DIR
  logic [TXNS-1:0]             dr_busy;
  logic [TXNS-1:0][HI_W-1:0]   dr_busy_hi;
  logic [TXNS-1:0][IDX_W-1:0]  dr_busy_idx;
  logic                        dr_lookup_ready;
  logic                        dr_evict_ready;
  logic                        dr_entry_freed;
  logic [TICKETS-1:0]          dr_adopt;
  logic [2:0]                  dr_fill_buffer;
  logic                        dr_miss_event;
  logic                        dr_wb_pending;
  logic [2:0]                  dr_wb_buffer;
  logic                        dr_request;
  logic [FP_W-1:0]             dr_footprint;
  logic [3:0]                  dr_tag_ce;
  logic [3:0]                  dr_tag_we;
  logic [3:0][IDX_W-1:0]       dr_tag_addr;
  logic [3:0][TAG_W-1:0]       dr_tag_wd;
  logic [3:0]                  dr_meta_ce;
  logic [3:0]                  dr_meta_we;
  logic [3:0][IDX_W-1:0]       dr_meta_addr;
  logic [3:0][META_W-1:0]      dr_meta_wd;
  logic                        dr_da_ce;
  logic                        dr_da_we;
  logic [7:0]                  dr_da_addr;
  logic                        dr_db_ce;
  logic                        dr_db_we;
  logic [7:0]                  dr_db_addr;
  logic                        dr_lb_use;
  logic [2:0]                  dr_lb_buffer;
  logic                        dr_lb_half;
  logic                        dr_ret_next;
  logic                        dr_flit_valid;
  logic [3:0]                  dr_flit_op;
  logic [CORE_W-1:0]           dr_flit_core;
  logic [HI_W-1:0]             dr_flit_hi;
  logic [IDX_W-1:0]            dr_flit_idx;
  logic                        dr_flit_index;
  logic [1:0]                  dr_flit_source;
  logic                        dr_slot_clear;
  logic [7:0]                  dr_slot_clear_slot;
  logic                        dr_done_free;
  logic [2:0]                  dr_done_buffer;
  logic                        dr_insert_event;
  logic [PART_W-1:0]           dr_insert_part;

  // DPATH
  logic                        dp_fill_valid;
  logic [TXN_W-1:0]            dp_fill_txn;
  logic                        dp_fill_flit;
  logic                        dp_capture_busy;
  logic [2:0]                  dp_header_ticket;
  logic [TICKETS-1:0]          dp_ticket_ready;
  logic [TICKETS-1:0][2:0]     dp_ticket_buffer;
  logic [2:0]                  dp_free_buffer;
  logic                        dp_fill_ready;
  logic                        dp_evict_ready;
  logic                        dp_buffer_freed;
  logic [FLIT_W-1:0]           lb_read;
  logic                        dp_wb_done;

  // AGE
  logic                        ag_request;
  logic                        ag_urgent;
  logic [3:0]                  ag_meta_ce;
  logic [3:0]                  ag_meta_we;
  logic [IDX_W-1:0]            ag_meta_addr;
  logic [3:0][META_W-1:0]      ag_meta_wd;
  logic [3:0]                  other_meta_write;
  logic [3:0][IDX_W-1:0]       other_meta_addr;

  logic                        release_event;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_credit_q <= 1'b0;
      snp_credit_q <= 1'b0;
      miss_credit_q <= 1'b0;
    end else begin
      ret_credit_q <= ret_credit;
      snp_credit_q <= snp_credit;
      miss_credit_q <= miss_credit;
    end
  end

  always_ff @(posedge clk) begin
    ts_now_q <= ts_now;
    scale_q <= scale;
  end

  // INIT
  llc_init u_init (
    .clk(clk),
    .reset(reset),
    .writing(init_writing),
    .index(init_index),
    .init_done(init_done)
  );

  // PORT ARBITER
  // Offset 0 of the booking register is this cycle. A walk takes the T slot that its lookup
  // booked at offset 2, so the walk's later levels are added before any other grant. An idle
  // age read waits for a cycle without a lookup candidate rather than for the lookup's grant,
  // which keeps the queue's issue logic off the age unit's path.
  always_comb begin
    logic credit;
    used = booked;
    if (lk_slot_release) begin
      used[RES_T] = 1'b0;
    end
    for (int k = 1; k <= 3; k++) begin
      used[k * RES_N + RES_T] = used[k * RES_N + RES_T] | wk_book[k - 1];
    end
    // A returned credit is spent in the cycle it is registered, one cycle before it reaches ret_count.
    credit = ret_count != 2'd0 || ret_credit_q || lk_ret_refund;

    grant_reloc = rl_request && (rl_footprint & used) == '0;
    if (grant_reloc) begin
      used = used | rl_footprint;
    end

    grant_dir = dr_request && credit && (dr_footprint & used) == '0;
    if (grant_dir) begin
      used = used | dr_footprint;
      credit = 1'b0;
    end

    grant_age = ag_request && ag_urgent && (FP_TAG & used) == '0;
    if (grant_age) begin
      used = used | FP_TAG;
    end

    grant_lookup = lk_request && credit && (lk_footprint & used) == '0;
    if (grant_lookup) begin
      used = used | lk_footprint;
    end

    if (ag_request && !ag_urgent && !lk_candidate && (FP_TAG & used) == '0) begin
      grant_age = 1'b1;
      used = used | FP_TAG;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      booked <= '0;
      ret_count <= 2'd1;
    end else begin
      booked <= {{RES_N{1'b0}}, used[FP_W-1:RES_N]};
      ret_count <= ret_count + 2'(ret_credit_q) + 2'(lk_ret_refund) - 2'(grant_dir) - 2'(grant_lookup);
    end
  end

  // LOOKUP
  llc_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .ts_now(ts_now_q),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit),
    .ack(lk_ack),
    .owner_data(lk_owner_data),
    .answer_txn(lk_answer_txn),
    .header(lk_header),
    .header_ticket(dp_header_ticket),
    .ticket_ready(dp_ticket_ready),
    .ticket_buffer(dp_ticket_buffer),
    .request(lk_request),
    .footprint(lk_footprint),
    .grant(grant_lookup),
    .slot_release(lk_slot_release),
    .ret_refund(lk_ret_refund),
    .candidate(lk_candidate),
    .tag_ce(lk_tag_ce),
    .tag_we(lk_tag_we),
    .tag_addr(lk_tag_addr),
    .tag_wd(lk_tag_wd),
    .meta_ce(lk_meta_ce),
    .meta_we(lk_meta_we),
    .meta_addr(lk_meta_addr),
    .meta_wd(lk_meta_wd),
    .tag_rd(tag_rd),
    .meta_rd(meta_rd),
    .da_ce(lk_da_ce),
    .da_we(lk_da_we),
    .da_addr(lk_da_addr),
    .db_ce(lk_db_ce),
    .db_we(lk_db_we),
    .db_addr(lk_db_addr),
    .lb_use(lk_lb_use),
    .lb_buffer(lk_lb_buffer),
    .lb_half(lk_lb_half),
    .ret_next_set(lk_ret_next),
    .flit_valid(lk_flit_valid),
    .flit_op(lk_flit_op),
    .flit_core(lk_flit_core),
    .flit_hi(lk_flit_hi),
    .flit_idx(lk_flit_idx),
    .flit_index(lk_flit_index),
    .flit_source(lk_flit_source),
    .reserved(reserved),
    .busy(dr_busy),
    .busy_hi(dr_busy_hi),
    .busy_idx(dr_busy_idx),
    .txn_ready(dr_lookup_ready),
    .buffer_ready(dp_fill_ready),
    .engine_idle(wk_idle),
    .release_event(release_event),
    .start_reads(wk_start_reads),
    .alloc(lk_alloc),
    .alloc_kind(lk_alloc_kind),
    .alloc_getm(lk_alloc_getm),
    .alloc_hi(lk_alloc_hi),
    .alloc_idx(lk_alloc_idx),
    .alloc_way(lk_alloc_way),
    .alloc_index(lk_alloc_index),
    .alloc_core(lk_alloc_core),
    .alloc_part(lk_alloc_part),
    .alloc_state(lk_alloc_state),
    .alloc_target(lk_alloc_target),
    .fill_take(lk_fill_take),
    .owed_fwd(lk_owed_fwd),
    .slot_set(lk_slot_set),
    .slot_set_slot(lk_slot_set_slot),
    .walk_start(lk_walk_start),
    .first_tag(lk_first_tag),
    .first_stamp(lk_first_stamp),
    .first_index(lk_first_index),
    .first_reserved(lk_first_reserved),
    .line_hi(lk_line_hi),
    .line_part(lk_line_part),
    .putm_free(lk_putm_free),
    .putm_ticket(lk_putm_ticket),
    .hit_event(lk_hit_event),
    .c_valid(lk_c_valid),
    .c_index(lk_c_index),
    .u_valid(lk_u_valid),
    .u_index(lk_u_index)
  );

  // WALK
  llc_walk #(
    .CANDIDATES(CANDIDATES)
  ) u_walk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(lk_walk_start),
    .first_tag(lk_first_tag),
    .first_stamp(lk_first_stamp),
    .first_index(lk_first_index),
    .first_reserved(lk_first_reserved),
    .line_hi(lk_line_hi),
    .line_part(lk_line_part),
    .start_reads(wk_start_reads),
    .walk_book(wk_book),
    .engine_idle(wk_idle),
    .read_enable(wk_read),
    .read_index(wk_read_index),
    .tag_rd(tag_rd),
    .meta_rd(meta_rd),
    .ts_now(ts_now_q),
    .scale(scale_q),
    .txn_set(lk_slot_set),
    .txn_set_slot(lk_slot_set_slot),
    .txn_clear(dr_slot_clear),
    .txn_clear_slot(dr_slot_clear_slot),
    .reserved(reserved),
    .reserved_cleared(reserved_cleared),
    .reloc_start(wk_reloc_start),
    .chain_length(wk_chain_length),
    .chain_way(wk_chain_way),
    .chain_index(wk_chain_index),
    .victim_valid(wk_victim_valid),
    .victim_state(wk_victim_state),
    .victim_part(wk_victim_part),
    .new_hi(wk_new_hi),
    .new_part(wk_new_part),
    .reloc_done(rl_done)
  );

  // RELOC
  llc_reloc #(
    .LEVELS(LEVELS)
  ) u_reloc (
    .clk(clk),
    .reset(reset),
    .start(wk_reloc_start),
    .chain_length(wk_chain_length),
    .chain_way(wk_chain_way),
    .chain_index(wk_chain_index),
    .victim_valid(wk_victim_valid),
    .victim_state(wk_victim_state),
    .victim_part(wk_victim_part),
    .new_hi(wk_new_hi),
    .new_part(wk_new_part),
    .ts_now(ts_now_q),
    .done(rl_done),
    .txn_ready(dr_evict_ready),
    .buffer_ready(dp_evict_ready),
    .free_buffer(dp_free_buffer),
    .buffer_take(rl_buffer_take),
    .owed_take(rl_owed_take),
    .request(rl_request),
    .footprint(rl_footprint),
    .grant(grant_reloc),
    .tag_ce(rl_tag_ce),
    .tag_we(rl_tag_we),
    .tag_addr(rl_tag_addr),
    .tag_wd(rl_tag_wd),
    .meta_ce(rl_meta_ce),
    .meta_we(rl_meta_we),
    .meta_addr(rl_meta_addr),
    .meta_wd(rl_meta_wd),
    .tag_rd(tag_rd),
    .meta_rd(meta_rd),
    .da_ce(rl_da_ce),
    .da_we(rl_da_we),
    .da_addr(rl_da_addr),
    .db_ce(rl_db_ce),
    .db_we(rl_db_we),
    .db_addr(rl_db_addr),
    .capture(rl_capture),
    .capture_buffer(rl_capture_buffer),
    .capture_half(rl_capture_half),
    .capture_busy(dp_capture_busy),
    .evict_alloc(rl_evict_alloc),
    .evict_hi(rl_evict_hi),
    .evict_idx(rl_evict_idx),
    .evict_state(rl_evict_state),
    .evict_target(rl_evict_target),
    .evict_part(rl_evict_part),
    .evict_buffer(rl_evict_buffer),
    .evict_event(rl_evict_event),
    .install(rl_install),
    .install_way(rl_install_way),
    .install_index(rl_install_index)
  );

  // DIR
  llc_dir u_dir (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ts_now(ts_now_q),
    .lookup_alloc(lk_alloc),
    .lookup_kind(lk_alloc_kind),
    .lookup_getm(lk_alloc_getm),
    .lookup_hi(lk_alloc_hi),
    .lookup_idx(lk_alloc_idx),
    .lookup_way(lk_alloc_way),
    .lookup_index(lk_alloc_index),
    .lookup_core(lk_alloc_core),
    .lookup_part(lk_alloc_part),
    .lookup_state(lk_alloc_state),
    .lookup_target(lk_alloc_target),
    .lookup_buffer(dp_free_buffer),
    .evict_alloc(rl_evict_alloc),
    .evict_hi(rl_evict_hi),
    .evict_idx(rl_evict_idx),
    .evict_state(rl_evict_state),
    .evict_target(rl_evict_target),
    .evict_part(rl_evict_part),
    .evict_buffer(rl_evict_buffer),
    .install(rl_install),
    .install_way(rl_install_way),
    .install_index(rl_install_index),
    .busy(dr_busy),
    .busy_hi(dr_busy_hi),
    .busy_idx(dr_busy_idx),
    .lookup_ready(dr_lookup_ready),
    .evict_ready(dr_evict_ready),
    .entry_freed(dr_entry_freed),
    .ack(lk_ack),
    .owner_data(lk_owner_data),
    .answer_txn(lk_answer_txn),
    .answer_ticket(dp_header_ticket),
    .ticket_ready(dp_ticket_ready),
    .ticket_buffer(dp_ticket_buffer),
    .adopt(dr_adopt),
    .fill_valid(dp_fill_valid),
    .fill_txn(dp_fill_txn),
    .fill_flit(dp_fill_flit),
    .fill_buffer(dr_fill_buffer),
    .snp_credit(snp_credit_q),
    .snp_valid(snp_valid),
    .snp_op(snp_op),
    .snp_group(snp_group),
    .snp_dest(snp_dest),
    .snp_txn(snp_txn),
    .snp_hi(snp_hi),
    .snp_idx(snp_idx),
    .miss_credit(miss_credit_q),
    .miss_valid(miss_valid),
    .miss_op(miss_op),
    .miss_txn(miss_txn),
    .miss_hi(miss_hi),
    .miss_idx(miss_idx),
    .miss_event(dr_miss_event),
    .wb_pending(dr_wb_pending),
    .wb_buffer(dr_wb_buffer),
    .wb_done(dp_wb_done),
    .request(dr_request),
    .footprint(dr_footprint),
    .grant(grant_dir),
    .tag_ce(dr_tag_ce),
    .tag_we(dr_tag_we),
    .tag_addr(dr_tag_addr),
    .tag_wd(dr_tag_wd),
    .meta_ce(dr_meta_ce),
    .meta_we(dr_meta_we),
    .meta_addr(dr_meta_addr),
    .meta_wd(dr_meta_wd),
    .da_ce(dr_da_ce),
    .da_we(dr_da_we),
    .da_addr(dr_da_addr),
    .db_ce(dr_db_ce),
    .db_we(dr_db_we),
    .db_addr(dr_db_addr),
    .lb_use(dr_lb_use),
    .lb_buffer(dr_lb_buffer),
    .lb_half(dr_lb_half),
    .ret_next_set(dr_ret_next),
    .flit_valid(dr_flit_valid),
    .flit_op(dr_flit_op),
    .flit_core(dr_flit_core),
    .flit_hi(dr_flit_hi),
    .flit_idx(dr_flit_idx),
    .flit_index(dr_flit_index),
    .flit_source(dr_flit_source),
    .slot_clear(dr_slot_clear),
    .slot_clear_slot(dr_slot_clear_slot),
    .done_free(dr_done_free),
    .done_buffer(dr_done_buffer),
    .insert_event(dr_insert_event),
    .insert_part(dr_insert_part)
  );

  // DPATH
  llc_dpath u_dpath (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .wr_valid(wr_valid && init_done),
    .wr_fill(wr_fill),
    .wr_txn(wr_txn),
    .wr_flit(wr_flit),
    .wr_data(wr_data),
    .fill_valid(dp_fill_valid),
    .fill_txn(dp_fill_txn),
    .fill_flit(dp_fill_flit),
    .fill_buffer(dr_fill_buffer),
    .capture(rl_capture),
    .capture_buffer(rl_capture_buffer),
    .capture_half(rl_capture_half),
    .capture_busy(dp_capture_busy),
    .da_out(da_out),
    .db_out(db_out),
    .header(lk_header),
    .header_ticket(dp_header_ticket),
    .ticket_ready(dp_ticket_ready),
    .ticket_buffer(dp_ticket_buffer),
    .putm_free(lk_putm_free),
    .putm_ticket(lk_putm_ticket),
    .adopt(dr_adopt),
    .fill_take(lk_fill_take),
    .evict_take(rl_buffer_take),
    .owed_fwd(lk_owed_fwd),
    .owed_evict(rl_owed_take),
    .done_free(dr_done_free),
    .done_buffer(dr_done_buffer),
    .free_buffer(dp_free_buffer),
    .fill_ready(dp_fill_ready),
    .evict_ready(dp_evict_ready),
    .buffer_freed(dp_buffer_freed),
    .lb_use(lk_lb_use || dr_lb_use),
    .lb_buffer(lk_lb_use ? lk_lb_buffer : dr_lb_buffer),
    .lb_half(lk_lb_use ? lk_lb_half : dr_lb_half),
    .lb_read(lb_read),
    .ret_next_set(lk_ret_next || dr_ret_next),
    .flit_valid(lk_flit_valid || dr_flit_valid),
    .flit_op(lk_flit_valid ? lk_flit_op : dr_flit_op),
    .flit_core(lk_flit_valid ? lk_flit_core : dr_flit_core),
    .flit_hi(lk_flit_valid ? lk_flit_hi : dr_flit_hi),
    .flit_idx(lk_flit_valid ? lk_flit_idx : dr_flit_idx),
    .flit_index(lk_flit_valid ? lk_flit_index : dr_flit_index),
    .flit_source(lk_flit_valid ? lk_flit_source : dr_flit_source),
    .ret_next(ret_next),
    .ret_valid(ret_valid),
    .ret_op(ret_op),
    .ret_core(ret_core),
    .ret_flit(ret_flit),
    .ret_hi(ret_hi),
    .ret_idx(ret_idx),
    .ret_data(ret_data),
    .wb_grant(wb_grant),
    .wb_pending(dr_wb_pending),
    .wb_buffer(dr_wb_buffer),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_done(dp_wb_done),
    .wdat_credit(wdat_credit)
  );

  // AGE
  llc_age u_age (
    .clk(clk),
    .reset(reset),
    .init_done(init_done),
    .ts_now(ts_now_q),
    .request(ag_request),
    .urgent(ag_urgent),
    .grant(grant_age),
    .meta_ce(ag_meta_ce),
    .meta_we(ag_meta_we),
    .meta_addr(ag_meta_addr),
    .meta_wd(ag_meta_wd),
    .meta_rd(meta_rd),
    .other_write(other_meta_write),
    .other_write_addr(other_meta_addr),
    .reserved(reserved),
    .c_valid(lk_c_valid),
    .c_index(lk_c_index),
    .u_valid(lk_u_valid),
    .u_index(lk_u_index)
  );

  // RELEASE EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      wk_idle_q <= 1'b1;
    end else begin
      wk_idle_q <= wk_idle;
    end
  end

  assign release_event = reserved_cleared || dr_entry_freed || dp_buffer_freed || (wk_idle && !wk_idle_q);

  // TAG AND META MACRO INPUTS
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      other_meta_write[w] = init_writing || lk_meta_we[w] || rl_meta_we[w] || dr_meta_we[w];
      other_meta_addr[w] = (init_writing ? init_index : '0) | lk_meta_addr[w] | rl_meta_addr[w] | dr_meta_addr[w];

      tag_ce[w] = init_writing || lk_tag_ce[w] || wk_read[w] || rl_tag_ce[w] || dr_tag_ce[w];
      tag_we[w] = init_writing || lk_tag_we[w] || rl_tag_we[w] || dr_tag_we[w];
      tag_addr[w] = (init_writing ? init_index : '0) | lk_tag_addr[w] | (wk_read[w] ? wk_read_index[w] : '0)
                    | rl_tag_addr[w] | dr_tag_addr[w];
      tag_wd[w] = lk_tag_wd[w] | rl_tag_wd[w] | dr_tag_wd[w];

      meta_ce[w] = init_writing || lk_meta_ce[w] || wk_read[w] || rl_meta_ce[w] || dr_meta_ce[w] || ag_meta_ce[w];
      meta_we[w] = other_meta_write[w] || ag_meta_we[w];
      meta_addr[w] = other_meta_addr[w] | (wk_read[w] ? wk_read_index[w] : '0) | (ag_meta_ce[w] ? ag_meta_addr : '0);
      meta_wd[w] = lk_meta_wd[w] | rl_meta_wd[w] | dr_meta_wd[w] | ag_meta_wd[w];
    end
  end

  // DATA MACRO INPUTS
  // A move writes each data macro with its own output of the previous cycle. Every other write
  // comes from the line buffer read port.
  assign da_ce = lk_da_ce || rl_da_ce || dr_da_ce;
  assign da_we = lk_da_we || rl_da_we || dr_da_we;
  assign da_addr = lk_da_addr | rl_da_addr | dr_da_addr;
  assign db_ce = lk_db_ce || rl_db_ce || dr_db_ce;
  assign db_we = lk_db_we || rl_db_we || dr_db_we;
  assign db_addr = lk_db_addr | rl_db_addr | dr_db_addr;

  assign data_wd[0] = rl_da_we ? data_rd[0] : lb_read[127:0];
  assign data_wd[1] = rl_da_we ? data_rd[1] : lb_read[255:128];
  assign data_wd[2] = rl_db_we ? data_rd[2] : lb_read[127:0];
  assign data_wd[3] = rl_db_we ? data_rd[3] : lb_read[255:128];

  assign da_out = {data_rd[1], data_rd[0]};
  assign db_out = {data_rd[3], data_rd[2]};

  // MACROS
  llc_data_ram u_data_ram_0 (
    .clk(clk),
    .enable(da_ce),
    .write(da_we),
    .address(da_addr),
    .write_data(data_wd[0]),
    .read_data(data_rd[0])
  );

  llc_data_ram u_data_ram_1 (
    .clk(clk),
    .enable(da_ce),
    .write(da_we),
    .address(da_addr),
    .write_data(data_wd[1]),
    .read_data(data_rd[1])
  );

  llc_data_ram u_data_ram_2 (
    .clk(clk),
    .enable(db_ce),
    .write(db_we),
    .address(db_addr),
    .write_data(data_wd[2]),
    .read_data(data_rd[2])
  );

  llc_data_ram u_data_ram_3 (
    .clk(clk),
    .enable(db_ce),
    .write(db_we),
    .address(db_addr),
    .write_data(data_wd[3]),
    .read_data(data_rd[3])
  );

  llc_tag_ram u_tag_ram_0 (
    .clk(clk),
    .enable(tag_ce[0]),
    .write(tag_we[0]),
    .address(tag_addr[0]),
    .write_data(tag_wd[0]),
    .read_data(tag_rd[0])
  );

  llc_tag_ram u_tag_ram_1 (
    .clk(clk),
    .enable(tag_ce[1]),
    .write(tag_we[1]),
    .address(tag_addr[1]),
    .write_data(tag_wd[1]),
    .read_data(tag_rd[1])
  );

  llc_tag_ram u_tag_ram_2 (
    .clk(clk),
    .enable(tag_ce[2]),
    .write(tag_we[2]),
    .address(tag_addr[2]),
    .write_data(tag_wd[2]),
    .read_data(tag_rd[2])
  );

  llc_tag_ram u_tag_ram_3 (
    .clk(clk),
    .enable(tag_ce[3]),
    .write(tag_we[3]),
    .address(tag_addr[3]),
    .write_data(tag_wd[3]),
    .read_data(tag_rd[3])
  );

  llc_meta_ram u_meta_ram_0 (
    .clk(clk),
    .enable(meta_ce[0]),
    .write(meta_we[0]),
    .address(meta_addr[0]),
    .write_data(meta_wd[0]),
    .read_data(meta_rd[0])
  );

  llc_meta_ram u_meta_ram_1 (
    .clk(clk),
    .enable(meta_ce[1]),
    .write(meta_we[1]),
    .address(meta_addr[1]),
    .write_data(meta_wd[1]),
    .read_data(meta_rd[1])
  );

  llc_meta_ram u_meta_ram_2 (
    .clk(clk),
    .enable(meta_ce[2]),
    .write(meta_we[2]),
    .address(meta_addr[2]),
    .write_data(meta_wd[2]),
    .read_data(meta_rd[2])
  );

  llc_meta_ram u_meta_ram_3 (
    .clk(clk),
    .enable(meta_ce[3]),
    .write(meta_we[3]),
    .address(meta_addr[3]),
    .write_data(meta_wd[3]),
    .read_data(meta_rd[3])
  );

  // EVENT OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_insert <= 1'b0;
      ev_insert_part <= '0;
      ev_evict <= 1'b0;
      ev_evict_part <= '0;
    end else begin
      ev_hit <= lk_hit_event;
      ev_miss <= dr_miss_event;
      ev_insert <= dr_insert_event;
      ev_insert_part <= dr_insert_event ? dr_insert_part : 2'd0;
      ev_evict <= rl_evict_event;
      ev_evict_part <= rl_evict_event ? rl_evict_part : 2'd0;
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
      for (int w = 0; w < 4; w++) begin
        assert ($countones({init_writing, lk_tag_ce[w], wk_read[w], rl_tag_ce[w], dr_tag_ce[w]}) <= 1);
        assert ($countones({init_writing, lk_meta_ce[w], wk_read[w], rl_meta_ce[w], dr_meta_ce[w], ag_meta_ce[w]}) <= 1);
      end
      assert ($countones({lk_da_ce, rl_da_ce, dr_da_ce}) <= 1);
      assert ($countones({lk_db_ce, rl_db_ce, dr_db_ce}) <= 1);
      assert (!(lk_lb_use && dr_lb_use));
      assert (!(lk_flit_valid && dr_flit_valid));
      assert (!(lk_ret_next && dr_ret_next));
      assert (!(lk_slot_release && !booked[RES_T]));
      assert (!(wk_start_reads && !booked[RES_T]));
      for (int k = 1; k <= 3; k++) begin
        assert (!(wk_book[k - 1] && booked[k * RES_N + RES_T]));
      end
      assert (ret_count <= 2'd1);
    end
  end

endmodule
