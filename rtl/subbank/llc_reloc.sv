// Relocation along the winning chain: eviction read, line moves and install.
module llc_reloc
  import llc_pkg::*;
  import llc_subbank_pkg::*;
#(
  parameter int LEVELS = 4
) (
  input  logic                           clk,
  input  logic                           reset,

  // CHAIN FROM THE WALK
  input  logic                           start,
  input  logic [2:0]                     chain_length,
  input  logic [LEVELS-1:0][1:0]         chain_way,
  input  logic [LEVELS-1:0][IDX_W-1:0]   chain_index,
  input  logic                           victim_valid,
  input  logic [2:0]                     victim_state,
  input  logic [PART_W-1:0]              victim_part,
  input  logic [HI_W-1:0]                new_hi,
  input  logic [PART_W-1:0]              new_part,
  input  logic [TS_W-1:0]                ts_now,
  output logic                           done,

  // EVICTION RESOURCES
  input  logic                           txn_ready,
  input  logic                           buffer_ready,
  input  logic [2:0]                     free_buffer,
  output logic                           buffer_take,
  output logic                           owed_take,

  // ARBITER
  output logic                           request,
  output logic [FP_W-1:0]                footprint,
  input  logic                           grant,

  // TAG AND META PORT
  output logic [3:0]                     tag_ce,
  output logic [3:0]                     tag_we,
  output logic [3:0][IDX_W-1:0]          tag_addr,
  output logic [3:0][TAG_W-1:0]          tag_wd,
  output logic [3:0]                     meta_ce,
  output logic [3:0]                     meta_we,
  output logic [3:0][IDX_W-1:0]          meta_addr,
  output logic [3:0][META_W-1:0]         meta_wd,
  input  logic [3:0][TAG_W-1:0]          tag_rd,
  input  logic [3:0][META_W-1:0]         meta_rd,

  // DATA PORT, WRITE DATA FROM THE SAME MACROS
  output logic                           da_ce,
  output logic                           da_we,
  output logic [7:0]                     da_addr,
  output logic                           db_ce,
  output logic                           db_we,
  output logic [7:0]                     db_addr,

  // LINE BUFFER CAPTURE
  output logic                           capture,
  output logic [2:0]                     capture_buffer,
  output logic                           capture_half,
  input  logic                           capture_busy,

  // EVICTION ENTRY
  output logic                           evict_alloc,
  output logic [HI_W-1:0]                evict_hi,
  output logic [IDX_W-1:0]               evict_idx,
  output logic [2:0]                     evict_state,
  output logic [15:0]                    evict_target,
  output logic [PART_W-1:0]              evict_part,
  output logic [2:0]                     evict_buffer,
  output logic                           evict_event,

  // INSTALL
  output logic                           install,
  output logic [1:0]                     install_way,
  output logic [IDX_W-1:0]               install_index
);

  typedef enum logic [3:0] {
    IDLE,
    EV_READ,
    EV_TAG,
    EV_HIGH,
    EV_FIX,
    EV_FIXCAP,
    EV_ALLOC,
    MOVE,
    MOVE_WAIT,
    INSTALL
  } reloc_state_t;

  reloc_state_t state;
  logic [2:0]   move_level;      // source level of the next move, 0 is the first
  logic         got_low;
  logic         got_high;
  logic         fix_half;

  // MOVE PHASES
  logic                 move_p1;
  logic [1:0]           p1_src_way;
  logic [IDX_W-1:0]     p1_src_index;
  logic [1:0]           p1_dst_way;
  logic [IDX_W-1:0]     p1_dst_index;
  logic                 move_p2;
  logic [7:0]           p2_dst_slot;

  // VICTIM
  logic [1:0]           victim_way;
  logic [IDX_W-1:0]     victim_index;
  logic                 needs_txn;
  logic                 needs_data;
  logic                 needs_owed;
  logic [3:0][IDX_W-1:0] way_hashes;
  logic [HI_W-1:0]      read_hi;

  // CURRENT MOVE
  logic [1:0]           src_way;
  logic [IDX_W-1:0]     src_index;
  logic [1:0]           dst_way;
  logic [IDX_W-1:0]     dst_index;

  logic ev_grant;
  logic fix_grant;
  logic move_grant;
  logic install_grant;

  assign victim_way = chain_way[chain_length - 3'd1];
  assign victim_index = chain_index[chain_length - 3'd1];
  assign needs_txn = victim_state != ST_CLEAN;
  assign needs_data = (victim_state == ST_DIRTY) || (victim_state == ST_SHARED_DIRTY);
  assign needs_owed = is_owned(victim_state);

  assign src_way = chain_way[move_level];
  assign src_index = chain_index[move_level];
  assign dst_way = chain_way[move_level + 3'd1];
  assign dst_index = chain_index[move_level + 3'd1];

  // REQUESTS
  always_comb begin
    request = 1'b0;
    footprint = '0;
    case (state)
      EV_READ: begin
        request = (!needs_txn || txn_ready) && (!(needs_data || needs_owed) || buffer_ready);
        footprint = needs_data ? FP_EVICT_DATA : FP_TAG;
      end
      EV_FIX: begin
        request = !got_low || !got_high;
        footprint = !got_low ? FP_RETRY_LOW : FP_RETRY_HIGH;
      end
      MOVE: begin
        request = 1'b1;
        footprint = FP_MOVE;
      end
      INSTALL: begin
        request = 1'b1;
        footprint = FP_TAG;
      end
      default: begin
        request = 1'b0;
      end
    endcase
  end

  assign ev_grant = state == EV_READ && grant;
  assign fix_grant = state == EV_FIX && grant;
  assign move_grant = state == MOVE && grant;
  assign install_grant = state == INSTALL && grant;

  assign buffer_take = ev_grant && needs_data;
  assign owed_take = ev_grant && needs_owed;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      move_p1 <= 1'b0;
      move_p2 <= 1'b0;
    end else begin
      done <= install_grant;
      move_p1 <= move_grant;
      move_p2 <= move_p1;
      case (state)
        IDLE: begin
          if (start && victim_valid) begin
            state <= EV_READ;
          end else if (start && chain_length != 3'd1) begin
            state <= MOVE;
          end else if (start) begin
            state <= INSTALL;
          end
        end
        EV_READ: begin
          if (grant) begin
            state <= EV_TAG;
          end
        end
        EV_TAG: begin
          state <= needs_data ? EV_HIGH : EV_ALLOC;
        end
        EV_HIGH: begin
          state <= EV_FIX;
        end
        EV_FIX: begin
          if (got_low && got_high) begin
            state <= EV_ALLOC;
          end else if (grant) begin
            state <= EV_FIXCAP;
          end
        end
        EV_FIXCAP: begin
          state <= EV_FIX;
        end
        EV_ALLOC: begin
          state <= chain_length != 3'd1 ? MOVE : INSTALL;
        end
        MOVE: begin
          if (grant) begin
            state <= MOVE_WAIT;
          end
        end
        MOVE_WAIT: begin
          state <= move_level == 3'd0 ? INSTALL : MOVE;
        end
        default: begin
          if (grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // EVICTION CAPTURE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hashes[w] = way_hash(w, read_hi);
    end
  end

  assign read_hi = tag_rd[victim_way][TAG_HI_LSB +: HI_W];

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      move_level <= chain_length - 3'd2;
    end
    if (state == MOVE_WAIT) begin
      move_level <= move_level - 3'd1;
    end
    if (ev_grant) begin
      got_low <= !needs_data;
      got_high <= !needs_data;
      evict_buffer <= free_buffer;
    end
    if (state == EV_TAG) begin
      evict_hi <= read_hi;
      evict_idx <= victim_index ^ way_hashes[victim_way];
      evict_target <= meta_rd[victim_way][META_MASK_LSB +: 16];
      if (needs_data) begin
        got_low <= !capture_busy;
      end
    end
    if (state == EV_HIGH) begin
      got_high <= !capture_busy;
    end
    if (fix_grant) begin
      fix_half <= got_low;
    end
    if (state == EV_FIXCAP) begin
      if (fix_half) begin
        got_high <= !capture_busy;
      end else begin
        got_low <= !capture_busy;
      end
    end
    if (move_grant) begin
      p1_src_way <= src_way;
      p1_src_index <= src_index;
      p1_dst_way <= dst_way;
      p1_dst_index <= dst_index;
    end
    if (move_p1) begin
      p2_dst_slot <= {p1_dst_way, p1_dst_index};
    end
  end

  assign capture = (state == EV_TAG && needs_data) || state == EV_HIGH || state == EV_FIXCAP;
  assign capture_buffer = evict_buffer;
  assign capture_half = state == EV_HIGH || (state == EV_FIXCAP && fix_half);

  assign evict_alloc = state == EV_ALLOC && needs_txn;
  assign evict_event = state == EV_ALLOC;
  assign evict_state = victim_state;
  assign evict_part = victim_part;

  assign install = install_grant;
  assign install_way = chain_way[0];
  assign install_index = chain_index[0];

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
    if (ev_grant) begin
      tag_ce[victim_way] = 1'b1;
      tag_addr[victim_way] = victim_index;
      meta_ce[victim_way] = 1'b1;
      meta_addr[victim_way] = victim_index;
    end
    if (move_grant) begin
      tag_ce[src_way] = 1'b1;
      tag_addr[src_way] = src_index;
      meta_ce[src_way] = 1'b1;
      meta_addr[src_way] = src_index;
    end
    if (move_p1) begin
      tag_ce[p1_dst_way] = 1'b1;
      tag_we[p1_dst_way] = 1'b1;
      tag_addr[p1_dst_way] = p1_dst_index;
      tag_wd[p1_dst_way] = tag_rd[p1_src_way];
      meta_ce[p1_dst_way] = 1'b1;
      meta_we[p1_dst_way] = 1'b1;
      meta_addr[p1_dst_way] = p1_dst_index;
      meta_wd[p1_dst_way] = meta_rd[p1_src_way];
    end
    if (install_grant) begin
      tag_ce[chain_way[0]] = 1'b1;
      tag_we[chain_way[0]] = 1'b1;
      tag_addr[chain_way[0]] = chain_index[0];
      tag_wd[chain_way[0]] = tag_word(new_hi, ST_CLEAN, new_part);
      meta_ce[chain_way[0]] = 1'b1;
      meta_we[chain_way[0]] = 1'b1;
      meta_addr[chain_way[0]] = chain_index[0];
      meta_wd[chain_way[0]] = {16'd0, ts_now};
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
    if ((ev_grant && needs_data) || (fix_grant && !got_low)) begin
      da_ce = 1'b1;
      da_addr = {victim_way, victim_index};
    end
    if ((state == EV_TAG && needs_data) || (fix_grant && got_low)) begin
      db_ce = 1'b1;
      db_addr = {victim_way, victim_index};
    end
    if (move_grant) begin
      da_ce = 1'b1;
      da_addr = {src_way, src_index};
    end
    if (move_p1) begin
      da_ce = 1'b1;
      da_we = 1'b1;
      da_addr = {p1_dst_way, p1_dst_index};
      db_ce = 1'b1;
      db_addr = {p1_src_way, p1_src_index};
    end
    if (move_p2) begin
      db_ce = 1'b1;
      db_we = 1'b1;
      db_addr = p2_dst_slot;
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
      assert (!(start && state != IDLE));
      assert (!(move_p1 && move_p2));
    end
  end

endmodule
