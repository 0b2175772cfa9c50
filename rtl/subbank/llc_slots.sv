// Reserved bit of each of the 256 slots, indexed {way, index}.
module llc_slots (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      walk_set,
  input  logic [3:0][5:0] walk_set_index,
  input  logic [3:0]      walk_clear,
  input  logic [3:0][5:0] walk_clear_index,
  input  logic            txn_set,
  input  logic [7:0]      txn_set_slot,
  input  logic            txn_clear,
  input  logic [7:0]      txn_clear_slot,
  output logic [255:0]    reserved,
  output logic            cleared
);

  logic [255:0] set_mask;
  logic [255:0] clear_mask;

  // SET AND CLEAR DECODE
  always_comb begin
    set_mask = '0;
    clear_mask = '0;
    for (int w = 0; w < 4; w++) begin
      if (walk_set[w]) begin
        set_mask[w * 64 + int'(walk_set_index[w])] = 1'b1;
      end
      if (walk_clear[w]) begin
        clear_mask[w * 64 + int'(walk_clear_index[w])] = 1'b1;
      end
    end
    if (txn_set) begin
      set_mask[txn_set_slot] = 1'b1;
    end
    if (txn_clear) begin
      clear_mask[txn_clear_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved | set_mask) & ~clear_mask;
    end
  end

  assign cleared = |walk_clear | txn_clear;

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
      assert ((set_mask & reserved) == '0);
      assert ((clear_mask & ~reserved) == '0);
      assert ((set_mask & clear_mask) == '0);
      assert (!(txn_set && walk_set[txn_set_slot[7:6]] && (walk_set_index[txn_set_slot[7:6]] == txn_set_slot[5:0])));
      assert (!(txn_clear && walk_clear[txn_clear_slot[7:6]] && (walk_clear_index[txn_clear_slot[7:6]] == txn_clear_slot[5:0])));
    end
  end

endmodule
