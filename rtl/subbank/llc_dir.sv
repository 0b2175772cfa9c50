// Directory transaction table with its snoop, memory request and completion engines.
module llc_dir
  import llc_pkg::*;
  import llc_subbank_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [TS_W-1:0]               ts_now,

  // OPENED BY STAGE U
  input  logic                          lookup_alloc,
  input  logic [1:0]                    lookup_kind,
  input  logic                          lookup_getm,
  input  logic [HI_W-1:0]               lookup_hi,
  input  logic [IDX_W-1:0]              lookup_idx,
  input  logic [1:0]                    lookup_way,
  input  logic [IDX_W-1:0]              lookup_index,
  input  logic [CORE_W-1:0]             lookup_core,
  input  logic [PART_W-1:0]             lookup_part,
  input  logic [2:0]                    lookup_state,
  input  logic [15:0]                   lookup_target,
  input  logic [2:0]                    lookup_buffer,

  // OPENED BY RELOCATION
  input  logic                          evict_alloc,
  input  logic [HI_W-1:0]               evict_hi,
  input  logic [IDX_W-1:0]              evict_idx,
  input  logic [2:0]                    evict_state,
  input  logic [15:0]                   evict_target,
  input  logic [PART_W-1:0]             evict_part,
  input  logic [2:0]                    evict_buffer,
  input  logic                          install,
  input  logic [1:0]                    install_way,
  input  logic [IDX_W-1:0]              install_index,

  // TABLE STATE
  output logic [TXNS-1:0]               busy,
  output logic [TXNS-1:0][HI_W-1:0]     busy_hi,
  output logic [TXNS-1:0][IDX_W-1:0]    busy_idx,
  output logic                          lookup_ready,
  output logic                          evict_ready,
  output logic                          entry_freed,

  // SNOOP ANSWERS
  input  logic                          ack,
  input  logic                          owner_data,
  input  logic [TXN_W-1:0]              answer_txn,
  input  logic [2:0]                    answer_ticket,
  input  logic [TICKETS-1:0]            ticket_ready,
  input  logic [TICKETS-1:0][2:0]       ticket_buffer,
  output logic [TICKETS-1:0]            adopt,

  // FILLS
  input  logic                          fill_valid,
  input  logic [TXN_W-1:0]              fill_txn,
  input  logic                          fill_flit,
  output logic [2:0]                    fill_buffer,

  // SNOOP PORT
  input  logic                          snp_credit,
  output logic                          snp_valid,
  output logic [2:0]                    snp_op,
  output logic                          snp_group,
  output logic [CORE_W-1:0]             snp_dest,
  output logic [TXN_W-1:0]              snp_txn,
  output logic [HI_W-1:0]               snp_hi,
  output logic [IDX_W-1:0]              snp_idx,

  // MEMORY REQUEST PORT
  input  logic                          miss_credit,
  output logic                          miss_valid,
  output logic [1:0]                    miss_op,
  output logic [TXN_W-1:0]              miss_txn,
  output logic [HI_W-1:0]               miss_hi,
  output logic [IDX_W-1:0]              miss_idx,
  output logic                          miss_event,

  // WRITEBACK ORDER
  output logic                          wb_pending,
  output logic [2:0]                    wb_buffer,
  input  logic                          wb_done,

  // COMPLETION
  output logic                          request,
  output logic [FP_W-1:0]               footprint,
  input  logic                          grant,
  output logic [3:0]                    tag_ce,
  output logic [3:0]                    tag_we,
  output logic [3:0][IDX_W-1:0]         tag_addr,
  output logic [3:0][TAG_W-1:0]         tag_wd,
  output logic [3:0]                    meta_ce,
  output logic [3:0]                    meta_we,
  output logic [3:0][IDX_W-1:0]         meta_addr,
  output logic [3:0][META_W-1:0]        meta_wd,
  output logic                          da_ce,
  output logic                          da_we,
  output logic [7:0]                    da_addr,
  output logic                          db_ce,
  output logic                          db_we,
  output logic [7:0]                    db_addr,
  output logic                          lb_use,
  output logic [2:0]                    lb_buffer,
  output logic                          lb_half,
  output logic                          ret_next_set,
  output logic                          flit_valid,
  output logic [3:0]                    flit_op,
  output logic [CORE_W-1:0]             flit_core,
  output logic [HI_W-1:0]               flit_hi,
  output logic [IDX_W-1:0]              flit_idx,
  output logic                          flit_index,
  output logic [1:0]                    flit_source,
  output logic                          slot_clear,
  output logic [7:0]                    slot_clear_slot,
  output logic                          done_free,
  output logic [2:0]                    done_buffer,
  output logic                          insert_event,
  output logic [PART_W-1:0]             insert_part
);

  // ENTRIES
  logic [TXNS-1:0]              e_valid;
  logic [TXNS-1:0][1:0]         e_kind;
  logic [TXNS-1:0]              e_getm;
  logic [TXNS-1:0][HI_W-1:0]    e_hi;
  logic [TXNS-1:0][IDX_W-1:0]   e_idx;
  logic [TXNS-1:0][1:0]         e_way;
  logic [TXNS-1:0][IDX_W-1:0]   e_index;
  logic [TXNS-1:0][CORE_W-1:0]  e_core;
  logic [TXNS-1:0][PART_W-1:0]  e_part;
  logic [TXNS-1:0][2:0]         e_state;
  logic [TXNS-1:0][15:0]        e_groups;        // groups still to snoop
  logic [TXNS-1:0]              e_owner_send;    // owner still to snoop
  logic [TXNS-1:0][CORE_W-1:0]  e_owner;
  logic [TXNS-1:0][4:0]         e_out;           // answers outstanding
  logic [TXNS-1:0][2:0]         e_buffer;
  logic [TXNS-1:0]              e_has_line;
  logic [TXNS-1:0][2:0]         e_ticket;
  logic [TXNS-1:0]              e_ticket_valid;
  logic [TXNS-1:0]              e_read;          // Read still to send
  logic [TXNS-1:0]              e_fill0;
  logic [TXNS-1:0]              e_fill1;
  logic [TXNS-1:0]              e_installed;
  logic [TXNS-1:0]              e_write;         // eviction writes its line
  logic [TXNS-1:0]              e_write_sent;
  logic [TXNS-1:0]              e_active;        // completion running

  // ALLOCATION
  logic [3:0]      free_count;
  logic [2:0]      lookup_entry;
  logic [2:0]      evict_entry;

  // PER ENTRY CONDITIONS
  logic [TXNS-1:0] snooped;
  logic [TXNS-1:0] complete_ready;
  logic [TXNS-1:0] write_ready;
  logic [TXNS-1:0] read_ready;
  logic [TXNS-1:0] snoop_ready;
  logic [TXNS-1:0] drop_ready;
  logic [TXNS-1:0] adopting;
  logic [TXNS-1:0] installing;
  logic [TXNS-1:0] retire;

  // SNOOP ENGINE
  logic [1:0]       snp_count;
  logic             snoop_send;
  logic [2:0]       snoop_entry;
  logic [3:0]       snoop_group;
  logic             snoop_owner;

  // MEMORY ENGINE
  logic [1:0]       miss_count;
  logic             write_send;
  logic             read_send;
  logic [2:0]       write_entry;
  logic [2:0]       read_entry;
  logic [3:0][2:0]  wb_order;
  logic [1:0]       wb_head;
  logic [2:0]       wb_count;

  // COMPLETION ENGINE
  logic [2:0]       pick;
  logic             pick_macro;
  logic             done_grant;
  logic             done_p1;
  logic             done_p2;
  logic [2:0]       done_entry;
  logic             done_macro;
  logic [2:0]       final_state;
  logic [15:0]      final_mask;
  logic [2:0]       write_entry_sel;

  // ALLOCATION
  always_comb begin
    free_count = 4'd0;
    lookup_entry = 3'd0;
    evict_entry = 3'd0;
    for (int e = 0; e < TXNS; e++) begin
      free_count = free_count + 4'(!e_valid[e]);
      if (!e_valid[e]) begin
        evict_entry = 3'(e);
      end
    end
    for (int e = TXNS - 1; e >= 0; e--) begin
      if (!e_valid[e]) begin
        lookup_entry = 3'(e);
      end
    end
  end

  assign lookup_ready = free_count >= 4'd2;
  assign evict_ready = free_count >= 4'd1;
  assign busy = e_valid;
  assign busy_hi = e_hi;
  assign busy_idx = e_idx;

  // PER ENTRY CONDITIONS
  always_comb begin
    for (int e = 0; e < TXNS; e++) begin
      snooped[e] = e_groups[e] == 16'd0 && !e_owner_send[e] && e_out[e] == 5'd0;
      complete_ready[e] = 1'b0;
      case (e_kind[e])
        KIND_MISS: complete_ready[e] = e_installed[e] && e_fill0[e] && e_fill1[e] && !e_read[e];
        KIND_FWD: complete_ready[e] = snooped[e] && e_has_line[e];
        KIND_INV: complete_ready[e] = snooped[e];
        default: complete_ready[e] = 1'b0;
      endcase
      complete_ready[e] = complete_ready[e] && e_valid[e] && !e_active[e];
      write_ready[e] = e_valid[e] && e_kind[e] == KIND_EVICT && snooped[e] && e_write[e] && e_has_line[e]
                       && !e_write_sent[e];
      drop_ready[e] = e_valid[e] && e_kind[e] == KIND_EVICT && snooped[e] && !e_write[e];
      read_ready[e] = e_valid[e] && e_kind[e] == KIND_MISS && e_read[e];
      snoop_ready[e] = e_valid[e] && (e_groups[e] != 16'd0 || e_owner_send[e]);
      adopting[e] = e_valid[e] && e_ticket_valid[e] && !e_has_line[e] && ticket_ready[e_ticket[e]];
      installing[e] = install && e_valid[e] && e_kind[e] == KIND_MISS && !e_installed[e];
    end
  end

  always_comb begin
    adopt = '0;
    for (int e = 0; e < TXNS; e++) begin
      if (adopting[e]) begin
        adopt[e_ticket[e]] = 1'b1;
      end
    end
  end

  assign fill_buffer = e_buffer[fill_txn];

  // SNOOP ENGINE
  always_comb begin
    snoop_entry = 3'd0;
    for (int e = TXNS - 1; e >= 0; e--) begin
      if (snoop_ready[e]) begin
        snoop_entry = 3'(e);
      end
    end
    snoop_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (e_groups[snoop_entry][g]) begin
        snoop_group = 4'(g);
      end
    end
    snoop_owner = e_owner_send[snoop_entry];
  end

  assign snoop_send = snoop_ready != '0 && snp_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_count <= 2'd2;
      snp_valid <= 1'b0;
      snp_op <= 3'd0;
      snp_group <= 1'b0;
      snp_dest <= '0;
      snp_txn <= '0;
      snp_hi <= '0;
      snp_idx <= '0;
    end else begin
      snp_count <= snp_count + 2'(snp_credit) - 2'(snoop_send);
      snp_valid <= snoop_send;
      if (snoop_send) begin
        snp_txn <= snoop_entry;
        snp_hi <= e_hi[snoop_entry];
        snp_idx <= e_idx[snoop_entry];
        snp_group <= !snoop_owner;
        snp_dest <= snoop_owner ? e_owner[snoop_entry] : {3'd0, snoop_group};
        case (e_kind[snoop_entry])
          KIND_FWD: snp_op <= e_getm[snoop_entry] ? SNP_FWD_GETM : SNP_FWD_GETS;
          KIND_INV: snp_op <= SNP_INV;
          default: snp_op <= SNP_BACK_INV;
        endcase
      end
    end
  end

  // MEMORY ENGINE
  always_comb begin
    write_entry = 3'd0;
    read_entry = 3'd0;
    for (int e = TXNS - 1; e >= 0; e--) begin
      if (write_ready[e]) begin
        write_entry = 3'(e);
      end
      if (read_ready[e]) begin
        read_entry = 3'(e);
      end
    end
  end

  assign write_send = write_ready != '0 && miss_count != 2'd0 && wb_count != 3'd4;
  assign read_send = read_ready != '0 && miss_count != 2'd0 && !write_send;
  assign miss_event = read_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_count <= 2'd2;
      miss_valid <= 1'b0;
      miss_op <= 2'd0;
      miss_txn <= '0;
      miss_hi <= '0;
      miss_idx <= '0;
    end else begin
      miss_count <= miss_count + 2'(miss_credit) - 2'(write_send || read_send);
      miss_valid <= write_send || read_send;
      if (write_send) begin
        miss_op <= MEM_WRITE;
        miss_txn <= '0;
        miss_hi <= e_hi[write_entry];
        miss_idx <= e_idx[write_entry];
      end else if (read_send) begin
        miss_op <= MEM_READ;
        miss_txn <= read_entry;
        miss_hi <= e_hi[read_entry];
        miss_idx <= e_idx[read_entry];
      end
    end
  end

  // WRITEBACK ORDER
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_head <= 2'd0;
      wb_count <= 3'd0;
    end else begin
      wb_count <= wb_count + 3'(write_send) - 3'(wb_done);
      if (wb_done) begin
        wb_head <= wb_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_send) begin
      wb_order[wb_head + wb_count[1:0]] <= write_entry;
    end
  end

  assign wb_pending = wb_count != 3'd0;
  assign wb_buffer = e_buffer[wb_order[wb_head]];

  // COMPLETION ENGINE
  always_comb begin
    pick = 3'd0;
    for (int e = TXNS - 1; e >= 0; e--) begin
      if (complete_ready[e]) begin
        pick = 3'(e);
      end
    end
  end

  assign pick_macro = e_kind[pick] == KIND_INV;
  assign request = complete_ready != '0 && !done_p1 && !done_p2;
  assign footprint = pick_macro ? FP_DONE_MACRO : FP_DONE_BUFFER;
  assign done_grant = request && grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_p1 <= 1'b0;
      done_p2 <= 1'b0;
    end else begin
      done_p1 <= done_grant;
      done_p2 <= done_p1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_grant) begin
      done_entry <= pick;
      done_macro <= pick_macro;
    end
  end

  // The entry that writes tag and meta is the one picked now for INV and the one granted last
  // cycle for MISS and FWD.
  assign write_entry_sel = done_grant && pick_macro ? pick : done_entry;

  always_comb begin
    final_state = ST_CLEAN;
    final_mask = 16'd0;
    case (e_kind[write_entry_sel])
      KIND_MISS: begin
        final_state = e_getm[write_entry_sel] ? ST_OWNED_CLEAN : ST_SHARED_CLEAN;
        final_mask = e_getm[write_entry_sel] ? owner_field(e_core[write_entry_sel]) : group_bit(e_core[write_entry_sel][6:3]);
      end
      KIND_FWD: begin
        final_state = e_getm[write_entry_sel] ? ST_OWNED_DIRTY : ST_SHARED_DIRTY;
        final_mask = e_getm[write_entry_sel] ? owner_field(e_core[write_entry_sel])
                                             : group_bit(e_owner[write_entry_sel][6:3]) | group_bit(e_core[write_entry_sel][6:3]);
      end
      default: begin
        final_state = e_state[write_entry_sel] == ST_SHARED_DIRTY ? ST_OWNED_DIRTY : ST_OWNED_CLEAN;
        final_mask = owner_field(e_core[write_entry_sel]);
      end
    endcase
  end

  // TAG, META AND DATA PORTS
  always_comb begin
    logic tag_write;
    tag_write = (done_grant && pick_macro) || (done_p1 && !done_macro);
    tag_ce = 4'd0;
    tag_we = 4'd0;
    tag_addr = '0;
    tag_wd = '0;
    meta_ce = 4'd0;
    meta_we = 4'd0;
    meta_addr = '0;
    meta_wd = '0;
    if (tag_write) begin
      tag_ce[e_way[write_entry_sel]] = 1'b1;
      tag_we[e_way[write_entry_sel]] = 1'b1;
      tag_addr[e_way[write_entry_sel]] = e_index[write_entry_sel];
      tag_wd[e_way[write_entry_sel]] = tag_word(e_hi[write_entry_sel], final_state, e_part[write_entry_sel]);
      meta_ce[e_way[write_entry_sel]] = 1'b1;
      meta_we[e_way[write_entry_sel]] = 1'b1;
      meta_addr[e_way[write_entry_sel]] = e_index[write_entry_sel];
      meta_wd[e_way[write_entry_sel]] = {final_mask, ts_now};
    end
  end

  always_comb begin
    da_ce = 1'b0;
    da_we = 1'b0;
    da_addr = 8'd0;
    db_ce = 1'b0;
    db_we = 1'b0;
    db_addr = 8'd0;
    lb_use = 1'b0;
    lb_buffer = e_buffer[done_entry];
    lb_half = done_p2;
    if (done_grant && pick_macro) begin
      da_ce = 1'b1;
      da_addr = {e_way[pick], e_index[pick]};
    end
    if (done_p1) begin
      if (done_macro) begin
        db_ce = 1'b1;
        db_addr = {e_way[done_entry], e_index[done_entry]};
      end else begin
        da_ce = 1'b1;
        da_we = 1'b1;
        da_addr = {e_way[done_entry], e_index[done_entry]};
        lb_use = 1'b1;
      end
    end
    if (done_p2 && !done_macro) begin
      db_ce = 1'b1;
      db_we = 1'b1;
      db_addr = {e_way[done_entry], e_index[done_entry]};
      lb_use = 1'b1;
    end
  end

  // RETURN
  assign ret_next_set = done_grant;
  assign flit_valid = done_p1 || done_p2;
  assign flit_op = e_getm[done_entry] ? RET_DATA_M : RET_DATA_S;
  assign flit_core = e_core[done_entry];
  assign flit_hi = e_hi[done_entry];
  assign flit_idx = e_idx[done_entry];
  assign flit_index = done_p2;
  assign flit_source = done_macro ? (done_p2 ? 2'd2 : 2'd1) : 2'd3;

  assign slot_clear = done_p2;
  assign slot_clear_slot = {e_way[done_entry], e_index[done_entry]};
  assign done_free = done_p2 && !done_macro;
  assign done_buffer = e_buffer[done_entry];
  assign insert_event = done_p2 && e_kind[done_entry] == KIND_MISS;
  assign insert_part = e_part[done_entry];

  // RETIREMENT
  always_comb begin
    for (int e = 0; e < TXNS; e++) begin
      retire[e] = drop_ready[e]
                  || (done_p2 && done_entry == 3'(e))
                  || (wb_done && wb_order[wb_head] == 3'(e));
    end
  end

  assign entry_freed = retire != '0;

  // FIELDS SET AT ALLOCATION
  for (genvar e = 0; e < TXNS; e++) begin : g_entry
    logic                lookup_here;
    logic                evict_here;
    logic                entry_clk;
    logic [1:0]          kind_q;
    logic                getm_q;
    logic [HI_W-1:0]     hi_q;
    logic [IDX_W-1:0]    idx_q;
    logic [1:0]          way_q;
    logic [IDX_W-1:0]    index_q;
    logic [CORE_W-1:0]   core_q;
    logic [PART_W-1:0]   part_q;
    logic [2:0]          state_q;
    logic [CORE_W-1:0]   owner_q;

    assign lookup_here = lookup_alloc && lookup_entry == 3'(e);
    assign evict_here = evict_alloc && evict_entry == 3'(e);

    llc_clock_gate u_gate (
      .clk(clk),
      .enable(lookup_here || evict_here || installing[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (lookup_here) begin
        kind_q <= lookup_kind;
        getm_q <= lookup_getm;
        hi_q <= lookup_hi;
        idx_q <= lookup_idx;
        way_q <= lookup_way;
        index_q <= lookup_index;
        core_q <= lookup_core;
        part_q <= lookup_part;
        state_q <= lookup_state;
        owner_q <= lookup_target[CORE_W-1:0];
      end else if (evict_here) begin
        kind_q <= KIND_EVICT;
        getm_q <= 1'b0;
        hi_q <= evict_hi;
        idx_q <= evict_idx;
        way_q <= 2'd0;
        index_q <= '0;
        core_q <= '0;
        part_q <= evict_part;
        state_q <= evict_state;
        owner_q <= evict_target[CORE_W-1:0];
      end else begin
        way_q <= install_way;
        index_q <= install_index;
      end
    end

    assign e_kind[e] = kind_q;
    assign e_getm[e] = getm_q;
    assign e_hi[e] = hi_q;
    assign e_idx[e] = idx_q;
    assign e_way[e] = way_q;
    assign e_index[e] = index_q;
    assign e_core[e] = core_q;
    assign e_part[e] = part_q;
    assign e_state[e] = state_q;
    assign e_owner[e] = owner_q;
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= '0;
      e_active <= '0;
    end else begin
      for (int e = 0; e < TXNS; e++) begin
        if (retire[e]) begin
          e_valid[e] <= 1'b0;
          e_active[e] <= 1'b0;
        end
        if (done_grant && pick == 3'(e)) begin
          e_active[e] <= 1'b1;
        end
        if ((lookup_alloc && lookup_entry == 3'(e)) || (evict_alloc && evict_entry == 3'(e))) begin
          e_valid[e] <= 1'b1;
          e_active[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TXNS; e++) begin
      logic sent;
      logic answered;
      sent = snoop_send && snoop_entry == 3'(e);
      answered = (ack || owner_data) && answer_txn == 3'(e);
      if (lookup_alloc && lookup_entry == 3'(e)) begin
        e_groups[e] <= lookup_kind == KIND_INV ? lookup_target : 16'd0;
        e_owner_send[e] <= lookup_kind == KIND_FWD;
        e_out[e] <= 5'd0;
        e_buffer[e] <= lookup_buffer;
        e_has_line[e] <= 1'b0;
        e_ticket_valid[e] <= 1'b0;
        e_read[e] <= lookup_kind == KIND_MISS;
        e_fill0[e] <= 1'b0;
        e_fill1[e] <= 1'b0;
        e_installed[e] <= 1'b0;
        e_write[e] <= 1'b0;
        e_write_sent[e] <= 1'b0;
      end else if (evict_alloc && evict_entry == 3'(e)) begin
        e_groups[e] <= is_shared(evict_state) ? evict_target : 16'd0;
        e_owner_send[e] <= is_owned(evict_state);
        e_out[e] <= 5'd0;
        e_buffer[e] <= evict_buffer;
        e_has_line[e] <= evict_state == ST_DIRTY || evict_state == ST_SHARED_DIRTY;
        e_ticket_valid[e] <= 1'b0;
        e_read[e] <= 1'b0;
        e_fill0[e] <= 1'b0;
        e_fill1[e] <= 1'b0;
        e_installed[e] <= 1'b0;
        e_write[e] <= evict_state != ST_SHARED_CLEAN;
        e_write_sent[e] <= 1'b0;
      end else begin
        if (sent && snoop_owner) begin
          e_owner_send[e] <= 1'b0;
        end
        if (sent && !snoop_owner) begin
          e_groups[e][snoop_group] <= 1'b0;
        end
        e_out[e] <= e_out[e] + 5'(sent) - 5'(answered);
        if (owner_data && answer_txn == 3'(e)) begin
          e_ticket[e] <= answer_ticket;
          e_ticket_valid[e] <= 1'b1;
        end
        if (adopting[e]) begin
          e_has_line[e] <= 1'b1;
          e_buffer[e] <= ticket_buffer[e_ticket[e]];
        end
        if (fill_valid && fill_txn == 3'(e)) begin
          if (fill_flit) begin
            e_fill1[e] <= 1'b1;
          end else begin
            e_fill0[e] <= 1'b1;
          end
        end
        if (installing[e]) begin
          e_installed[e] <= 1'b1;
        end
        if (read_send && read_entry == 3'(e)) begin
          e_read[e] <= 1'b0;
        end
        if (write_send && write_entry == 3'(e)) begin
          e_write_sent[e] <= 1'b1;
        end
      end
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
      assert (!(lookup_alloc && !lookup_ready));
      assert (!(evict_alloc && !evict_ready));
      assert (!(lookup_alloc && evict_alloc && lookup_entry == evict_entry));
      assert (!(fill_valid && !(e_valid[fill_txn] && e_kind[fill_txn] == KIND_MISS)));
      assert (!((ack || owner_data) && !e_valid[answer_txn]));
      assert (!((ack || owner_data) && e_out[answer_txn] == 5'd0));
      assert (!(install && installing == '0));
      assert (!(wb_done && wb_count == 3'd0));
      assert (snp_count <= 2'd2);
      assert (miss_count <= 2'd2);
    end
  end

endmodule
