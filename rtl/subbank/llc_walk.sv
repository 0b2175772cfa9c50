// Replacement walk: candidate tree, reserved bits, ranking and trim of the winning chain.
module llc_walk
  import llc_pkg::*;
  import llc_subbank_pkg::*;
#(
  parameter int CANDIDATES = 16
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // START FROM STAGE U
  input  logic                              start,
  input  logic [3:0][TAG_W-1:0]             first_tag,
  input  logic [3:0][TS_W-1:0]              first_stamp,
  input  logic [3:0][IDX_W-1:0]             first_index,
  input  logic [3:0]                        first_reserved,
  input  logic [HI_W-1:0]                   line_hi,
  input  logic [PART_W-1:0]                 line_part,
  output logic                              start_reads,
  output logic [2:0]                        walk_book,      // T at offsets 1 to 3
  output logic                              engine_idle,

  // TAG AND META READS
  output logic [3:0]                        read_enable,
  output logic [3:0][IDX_W-1:0]             read_index,
  input  logic [3:0][TAG_W-1:0]             tag_rd,
  input  logic [3:0][META_W-1:0]            meta_rd,

  // RANKING INPUTS
  input  logic [TS_W-1:0]                   ts_now,
  input  logic [4*SCALE_W-1:0]              scale,

  // RESERVED BITS
  input  logic                              txn_set,
  input  logic [7:0]                        txn_set_slot,
  input  logic                              txn_clear,
  input  logic [7:0]                        txn_clear_slot,
  output logic [255:0]                      reserved,
  output logic                              reserved_cleared,

  // RELOCATION
  output logic                              reloc_start,
  output logic [2:0]                        chain_length,
  output logic [CANDIDATES/4-1:0][1:0]      chain_way,
  output logic [CANDIDATES/4-1:0][IDX_W-1:0] chain_index,
  output logic                              victim_valid,
  output logic [2:0]                        victim_state,
  output logic [PART_W-1:0]                 victim_part,
  output logic [HI_W-1:0]                   new_hi,
  output logic [PART_W-1:0]                 new_part,
  input  logic                              reloc_done
);

  localparam int LEVELS = CANDIDATES / 4;
  localparam int SLOTS = CANDIDATES;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    RANK,
    TRIM,
    RELOC,
    CLEAR
  } walk_state_t;

  walk_state_t state;
  logic [2:0]  level;                         // level read at the last edge, 1 is the first

  // LEVEL IN FLIGHT
  logic [3:0]            level_read;
  logic [3:0][IDX_W-1:0] level_index;
  logic [3:0][1:0]       level_parent;
  logic [3:0]            level_reserved;

  // CANDIDATE BUFFER
  logic [SLOTS-1:0]             cand_own;
  logic [SLOTS-1:0]             cand_valid;
  logic [SLOTS-1:0][2:0]        cand_state;
  logic [SLOTS-1:0][PART_W-1:0] cand_part;
  logic [SLOTS-1:0][KEY_W-1:0]  cand_key;
  logic [SLOTS-1:0][IDX_W-1:0]  cand_index;
  logic [SLOTS-1:0][1:0]        cand_parent;

  // EXPANSION
  logic                         from_macro;
  logic [3:0][HI_W-1:0]         source_hi;
  logic [3:0][IDX_W-1:0]        source_index;
  logic [3:0]                   source_expand;
  logic [3:0][3:0][IDX_W-1:0]   moved;            // [from][to]
  logic [3:0]                   has_parent;
  logic [3:0][1:0]              parent;
  logic [3:0][IDX_W-1:0]        next_index;

  // LEVEL BEING CAPTURED
  logic [3:0][KEY_W-1:0]        capture_key;
  logic [3:0]                   capture_own;
  logic [3:0][TAG_W-1:0]        capture_tag;
  logic [3:0][IDX_W-1:0]        capture_index;
  logic [3:0][1:0]              capture_parent;

  // START DECISION
  logic [3:0] first_free;
  logic       needs_walk;
  logic [1:0] free_way;

  // RANK AND TRIM
  logic       rank_start;
  logic       rank_done;
  logic [2:0] winner_level;
  logic [1:0] winner_way;
  logic [2:0] trim_level;
  logic [1:0] trim_way;
  logic [2:0] clear_level;

  // RESERVED BIT PORTS
  logic [3:0]            walk_set;
  logic [3:0][IDX_W-1:0] walk_set_index;
  logic [3:0]            walk_clear;
  logic [3:0][IDX_W-1:0] walk_clear_index;

  llc_slots u_slots (
    .clk(clk),
    .reset(reset),
    .walk_set(walk_set),
    .walk_set_index(walk_set_index),
    .walk_clear(walk_clear),
    .walk_clear_index(walk_clear_index),
    .txn_set(txn_set),
    .txn_set_slot(txn_set_slot),
    .txn_clear(txn_clear),
    .txn_clear_slot(txn_clear_slot),
    .reserved(reserved),
    .cleared(reserved_cleared)
  );

  // FIRST LEVEL
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      first_free[w] = !first_reserved[w] && !first_tag[w][TAG_VALID];
    end
    needs_walk = first_free == 4'd0;
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (first_free[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign engine_idle = state == IDLE;
  assign start_reads = start && needs_walk;

  always_comb begin
    walk_book = 3'd0;
    for (int k = 1; k <= 3; k++) begin
      if (k <= LEVELS - 2) begin
        walk_book[k - 1] = start_reads;
      end
    end
  end

  // REHASH LOOP
  // The tag macro output feeds the parity trees, the parent choice and the tag macro address
  // in one cycle. Keep anything else off this path.
  assign from_macro = state == WALK;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      level_reserved[w] = reserved[w * 64 + int'(level_index[w])];
      if (from_macro) begin
        source_hi[w] = tag_rd[w][TAG_HI_LSB +: HI_W];
        source_index[w] = level_index[w];
        source_expand[w] = level_read[w] && !level_reserved[w] && tag_rd[w][TAG_VALID];
      end else begin
        source_hi[w] = first_tag[w][TAG_HI_LSB +: HI_W];
        source_index[w] = first_index[w];
        source_expand[w] = !first_reserved[w] && first_tag[w][TAG_VALID];
      end
    end
  end

  // The keys are formed as each level is captured, so that ranking needs comparisons only.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      capture_key[w] = rank_key(capture_own[w], capture_tag[w][TAG_VALID],
                                from_macro ? meta_rd[w][TS_W-1:0] : first_stamp[w], capture_tag[w][PART_W-1:0],
                                ts_now, scale);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++) begin
        if (w == v) begin
          moved[w][v] = source_index[w];
        end else begin
          moved[w][v] = source_index[w] ^ rehash(2'(w), 2'(v), source_hi[w]);
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      has_parent[v] = 1'b0;
      parent[v] = 2'(v + 1);
      for (int step = 3; step >= 1; step--) begin
        if (source_expand[(v + step) % 4]) begin
          has_parent[v] = 1'b1;
          parent[v] = 2'((v + step) % 4);
        end
      end
      next_index[v] = moved[parent[v]][v];
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      read_enable[v] = has_parent[v] && (start_reads || (state == WALK && level < 3'(LEVELS)));
      read_index[v] = next_index[v];
    end
  end

  // RESERVED BIT PORTS
  always_comb begin
    walk_set = 4'd0;
    walk_set_index = first_index;
    walk_clear = 4'd0;
    walk_clear_index = level_index;
    if (state == IDLE && start) begin
      if (needs_walk) begin
        walk_set = ~first_reserved;
      end else begin
        walk_set[free_way] = 1'b1;
      end
    end
    if (state == WALK) begin
      walk_set = level_read & ~level_reserved;
      walk_set_index = level_index;
    end
    if (state == TRIM) begin
      for (int w = 0; w < 4; w++) begin
        walk_clear[w] = cand_own[int'(trim_level) * 4 + w] && !(trim_level <= winner_level && 2'(w) == trim_way);
        walk_clear_index[w] = cand_index[int'(trim_level) * 4 + w];
      end
    end
    if (state == CLEAR) begin
      walk_clear[chain_way[clear_level]] = 1'b1;
      walk_clear_index[chain_way[clear_level]] = chain_index[clear_level];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      level <= 3'd1;
      rank_start <= 1'b0;
      reloc_start <= 1'b0;
    end else begin
      rank_start <= 1'b0;
      reloc_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start && needs_walk) begin
            state <= WALK;
            level <= 3'd2;
          end else if (start) begin
            state <= RELOC;
            reloc_start <= 1'b1;
          end
        end
        WALK: begin
          if (level == 3'(LEVELS)) begin
            state <= RANK;
            rank_start <= 1'b1;
          end else begin
            level <= level + 3'd1;
          end
        end
        RANK: begin
          if (rank_done) begin
            state <= TRIM;
          end
        end
        TRIM: begin
          if (trim_level == 3'd0) begin
            state <= RELOC;
            reloc_start <= 1'b1;
          end
        end
        RELOC: begin
          if (reloc_done) begin
            state <= chain_length == 3'd1 ? IDLE : CLEAR;
          end
        end
        default: begin
          if (clear_level == 3'd1) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // LEVEL IN FLIGHT
  always_ff @(posedge clk) begin
    if ((state == IDLE && start_reads) || (state == WALK && level != 3'(LEVELS))) begin
      level_read <= has_parent;
      level_index <= next_index;
      level_parent <= parent;
    end
  end

  // CANDIDATE CAPTURE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (from_macro) begin
        capture_own[w] = level_read[w] && !level_reserved[w];
        capture_tag[w] = tag_rd[w];
        capture_index[w] = level_index[w];
        capture_parent[w] = level_parent[w];
      end else begin
        capture_own[w] = !first_reserved[w];
        capture_tag[w] = first_tag[w];
        capture_index[w] = first_index[w];
        capture_parent[w] = 2'd0;
      end
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic                   level_clk;
    logic [3:0]             own_q;
    logic [3:0]             valid_q;
    logic [3:0][2:0]        state_q;
    logic [3:0][PART_W-1:0] part_q;
    logic [3:0][KEY_W-1:0]  key_q;
    logic [3:0][IDX_W-1:0]  index_q;
    logic [3:0][1:0]        parent_q;

    llc_clock_gate u_gate (
      .clk(clk),
      .enable(l == 0 ? state == IDLE && start_reads : state == WALK && level == 3'(l + 1)),
      .test_enable(scan_en),
      .gated_clk(level_clk)
    );

    always_ff @(posedge level_clk) begin
      for (int w = 0; w < 4; w++) begin
        own_q[w] <= capture_own[w];
        valid_q[w] <= capture_tag[w][TAG_VALID];
        state_q[w] <= capture_tag[w][TAG_STATE_LSB +: 3];
        part_q[w] <= capture_tag[w][PART_W-1:0];
        key_q[w] <= capture_key[w];
        index_q[w] <= capture_index[w];
        parent_q[w] <= capture_parent[w];
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign cand_own[l * 4 + w] = own_q[w];
      assign cand_valid[l * 4 + w] = valid_q[w];
      assign cand_state[l * 4 + w] = state_q[w];
      assign cand_part[l * 4 + w] = part_q[w];
      assign cand_key[l * 4 + w] = key_q[w];
      assign cand_index[l * 4 + w] = index_q[w];
      assign cand_parent[l * 4 + w] = parent_q[w];
    end
  end

  llc_rank #(
    .LEVELS(LEVELS)
  ) u_rank (
    .clk(clk),
    .reset(reset),
    .start(rank_start),
    .key(cand_key),
    .done(rank_done),
    .winner_level(winner_level),
    .winner_way(winner_way)
  );

  // TRIM AND CHAIN
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      new_hi <= line_hi;
      new_part <= line_part;
    end
    if (state == IDLE && start && !needs_walk) begin
      chain_length <= 3'd1;
      chain_way[0] <= free_way;
      chain_index[0] <= first_index[free_way];
      victim_valid <= 1'b0;
      victim_state <= ST_CLEAN;
      victim_part <= '0;
    end
    if (state == RANK && rank_done) begin
      trim_level <= 3'(LEVELS - 1);
      trim_way <= winner_way;
      chain_length <= winner_level + 3'd1;
      victim_valid <= cand_valid[int'(winner_level) * 4 + int'(winner_way)];
      victim_state <= cand_state[int'(winner_level) * 4 + int'(winner_way)];
      victim_part <= cand_part[int'(winner_level) * 4 + int'(winner_way)];
    end
    if (state == TRIM) begin
      if (trim_level <= winner_level) begin
        chain_way[trim_level] <= trim_way;
        chain_index[trim_level] <= cand_index[int'(trim_level) * 4 + int'(trim_way)];
        trim_way <= cand_parent[int'(trim_level) * 4 + int'(trim_way)];
      end
      trim_level <= trim_level - 3'd1;
    end
    if (state == RELOC && reloc_done) begin
      clear_level <= chain_length - 3'd1;
    end
    if (state == CLEAR) begin
      clear_level <= clear_level - 3'd1;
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
      assert (!(state == TRIM && trim_level <= winner_level && !cand_own[int'(trim_level) * 4 + int'(trim_way)]));
    end
  end

endmodule
