// Two-stage ranker of walk candidates by their keys.
module llc_rank
  import llc_subbank_pkg::*;
#(
  parameter int LEVELS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            start,
  input  logic [LEVELS*4-1:0][KEY_W-1:0]  key,
  output logic                            done,
  output logic [2:0]                      winner_level,   // 0 is the first level
  output logic [1:0]                      winner_way
);

  logic [LEVELS-1:0][KEY_W-1:0]   level_key;
  logic [LEVELS-1:0][1:0]         level_way;
  logic [LEVELS-1:0][KEY_W-1:0]   level_key_q;
  logic [LEVELS-1:0][1:0]         level_way_q;
  logic                           stage_valid;
  logic [KEY_W-1:0]               best_key;
  logic [2:0]                     best_level;

  // STAGE 1: BEST WAY OF EACH LEVEL
  // Ways 0 and 1 and ways 2 and 3 are compared side by side, and a later way wins only with a larger key.
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      logic [KEY_W-1:0] low_key;
      logic [KEY_W-1:0] high_key;
      logic             low_way;
      logic             high_way;
      low_way = key[l * 4 + 1] > key[l * 4];
      low_key = low_way ? key[l * 4 + 1] : key[l * 4];
      high_way = key[l * 4 + 3] > key[l * 4 + 2];
      high_key = high_way ? key[l * 4 + 3] : key[l * 4 + 2];
      if (high_key > low_key) begin
        level_key[l] = high_key;
        level_way[l] = {1'b1, high_way};
      end else begin
        level_key[l] = low_key;
        level_way[l] = {1'b0, low_way};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      level_key_q <= level_key;
      level_way_q <= level_way;
    end
  end

  // STAGE 2: BEST LEVEL
  always_comb begin
    best_key = level_key_q[0];
    best_level = 3'd0;
    for (int l = 1; l < LEVELS; l++) begin
      if (level_key_q[l] > best_key) begin
        best_key = level_key_q[l];
        best_level = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      winner_level <= best_level;
      winner_way <= level_way_q[best_level];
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
    if (checks_on && !reset && stage_valid) begin
      assert (best_key[KEY_W-1]);
    end
  end

endmodule
