module llc_mem_agent (
  input  logic         clk,
  input  logic         mem_ready,
  input  logic         mem_req_valid,
  input  logic [95:0]  mem_req_data,
  output logic         mem_req_credit,
  output logic         mem_fill_valid,
  output logic [5:0]   mem_fill_txn,
  output logic         mem_fill_flit,
  output logic [255:0] mem_fill_data,
  input  logic         mem_wb_valid,
  input  logic [255:0] mem_wb_data,
  output logic         mem_wb_credit
);

  import llc_pkg::*;
  import llc_tb_pkg::*;
  import llc_ref_model_pkg::*;

  typedef struct {
    int txn;
    line_t la;
    longint unsigned due;
  } read_t;

  typedef struct {
    line_t la;
    longint unsigned token;
    int flits;
    longint unsigned last;
  } write_t;

  typedef struct {
    int txn;
    logic [255:0] data;
    bit flit;
  } forced_flit_t;

  // SETTINGS
  int req_buffer = 4;               // request credits handed out after a restart
  int wb_buffer = 8;                // writeback flit credits
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  int fill_delay_min = 10;
  int fill_delay_max = 40;
  bit req_stall = 0;
  bit wb_stall = 0;
  bit fill_stall = 0;
  bit force_in_reset = 0;           // forced flits go out even while mem_ready is low

  // STATE
  read_t reads[$];
  write_t writes[$];
  forced_flit_t forced[$];
  bit fill_second = 0;
  read_t fill_read;
  longint unsigned fill_token = 0;
  int req_owed = 0;
  int wb_owed = 0;
  int req_held = 0;
  int wb_held = 0;
  longint unsigned req_returns[$];
  longint unsigned wb_returns[$];
  bit ready_q = 0;
  longint unsigned cycle = 0;

  // STATISTICS
  longint unsigned read_count = 0;
  longint unsigned write_count = 0;
  longint unsigned fill_count = 0;
  int reads_in_flight_peak = 0;
  line_t write_log[$];

  initial begin
    mem_req_credit = 0;
    mem_fill_valid = 0;
    mem_fill_txn = '0;
    mem_fill_flit = 0;
    mem_fill_data = '0;
    mem_wb_credit = 0;
  end

  // START OVER
  // Settings, state and statistics back to their declared values, for the next seed of a run.
  function automatic void start_over();
    req_buffer = 4;
    wb_buffer = 8;
    credit_delay_min = 1;
    credit_delay_max = 4;
    fill_delay_min = 10;
    fill_delay_max = 40;
    req_stall = 0;
    wb_stall = 0;
    fill_stall = 0;
    force_in_reset = 0;

    reads.delete();
    writes.delete();
    forced.delete();
    fill_second = 0;
    fill_token = 0;
    req_owed = 0;
    wb_owed = 0;
    req_held = 0;
    wb_held = 0;
    req_returns.delete();
    wb_returns.delete();
    ready_q = 0;
    cycle = 0;

    read_count = 0;
    write_count = 0;
    fill_count = 0;
    reads_in_flight_peak = 0;
    write_log.delete();
  endfunction

  function automatic void inject(int txn, line_t la, longint unsigned token);
    forced_flit_t flit;
    flit.txn = txn;
    flit.flit = 0;
    flit.data = line_flit(la, token, 0);
    forced.push_back(flit);
    flit.flit = 1;
    flit.data = line_flit(la, token, 1);
    forced.push_back(flit);
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && !fill_second && forced.size() == 0;
  endfunction

  function automatic void flush();
    reads.delete();
    writes.delete();
    req_returns.delete();
    wb_returns.delete();
    fill_second = 0;
    req_owed = 0;
    wb_owed = 0;
    req_held = 0;
    wb_held = 0;
  endfunction

  // REQUESTS
  function automatic void take_request();
    logic [1:0] op;
    int txn;
    line_t la;
    if (!mem_req_valid) begin
      return;
    end
    if (req_held == 0) begin
      model.fail("mem_req without a credit");
    end else begin
      req_held--;
    end
    req_returns.push_back(cycle + 64'(random_range(credit_delay_min, credit_delay_max)));
    op = mem_req_data[1:0];
    txn = int'(mem_req_data[7:2]);
    la = mem_req_data[45:8];
    if (mem_req_data[95:46] != '0) begin
      model.fail($sformatf("mem_req %h has reserved bits set", mem_req_data));
    end
    case (op)
      MEM_READ: begin
        read_t read;
        foreach (reads[i]) begin
          if (reads[i].txn == txn) begin
            model.fail($sformatf("Read txn %0d reused while open", txn));
          end
        end
        model.on_read(la);
        read.txn = txn;
        read.la = la;
        read.due = cycle + 64'(random_range(fill_delay_min, fill_delay_max));
        reads.push_back(read);
        read_count++;
        if (reads.size() > reads_in_flight_peak) begin
          reads_in_flight_peak = reads.size();
        end
      end
      MEM_WRITE: begin
        write_t write;
        if (txn != 0) begin
          model.fail($sformatf("Write of line %h with txn %0d", la, txn));
        end
        write.la = la;
        write.token = model.on_write(la);
        write.flits = 0;
        write.last = 0;
        writes.push_back(write);
        write_log.push_back(la);
        write_count++;
      end
      default: model.fail($sformatf("mem_req with op %0d", op));
    endcase
  endfunction

  // WRITEBACK DATA
  function automatic void take_writeback();
    int index;
    if (!mem_wb_valid) begin
      foreach (writes[i]) begin
        if (writes[i].flits == 1) begin
          model.fail($sformatf("writeback of line %h without its second flit in the next cycle", writes[i].la));
          writes[i].flits = 2;
        end
      end
      return;
    end
    if (wb_held == 0) begin
      model.fail("mem_wb flit without a credit");
    end else begin
      wb_held--;
    end
    wb_returns.push_back(cycle + 64'(random_range(credit_delay_min, credit_delay_max)));
    index = -1;
    foreach (writes[i]) begin
      if (index < 0 && writes[i].flits < 2) begin
        index = i;
      end
    end
    if (index < 0) begin
      model.fail("mem_wb flit with no Write request before it");
      return;
    end
    if (mem_wb_data !== line_flit(writes[index].la, writes[index].token, writes[index].flits)) begin
      model.fail($sformatf("writeback flit %0d of line %h does not hold version %0d",
                           writes[index].flits, writes[index].la, writes[index].token));
    end
    writes[index].flits++;
    if (writes[index].flits == 2) begin
      model.write_done(writes[index].la, writes[index].token);
      writes.delete(index);
    end
  endfunction

  // FILLS
  function automatic void drive_fill();
    int eligible[$];
    if (fill_second) begin
      mem_fill_valid <= 1;
      mem_fill_txn <= 6'(fill_read.txn);
      mem_fill_flit <= 1;
      mem_fill_data <= line_flit(fill_read.la, fill_token, 1);
      model.fill_sent(fill_read.la);
      fill_second = 0;
      fill_count++;
      return;
    end
    if (fill_stall) begin
      return;
    end
    foreach (reads[i]) begin
      if (reads[i].due <= cycle && model.fill_ready(reads[i].la)) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() != 0) begin
      int pick;
      pick = eligible[random_below(eligible.size())];
      fill_read = reads[pick];
      reads.delete(pick);
      fill_token = model.memory_token(fill_read.la);
      mem_fill_valid <= 1;
      mem_fill_txn <= 6'(fill_read.txn);
      mem_fill_flit <= 0;
      mem_fill_data <= line_flit(fill_read.la, fill_token, 0);
      fill_second = 1;
    end
  endfunction

  function automatic void drive_forced();
    forced_flit_t flit;
    flit = forced.pop_front();
    mem_fill_valid <= 1;
    mem_fill_txn <= 6'(flit.txn);
    mem_fill_flit <= flit.flit;
    mem_fill_data <= flit.data;
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    cycle++;
    mem_req_credit <= 0;
    mem_wb_credit <= 0;
    mem_fill_valid <= 0;

    if (!mem_ready) begin
      if (ready_q) begin
        flush();
      end
      ready_q = 0;
      if (mem_req_valid || mem_wb_valid) begin
        model.fail("mem_req or mem_wb valid while mem_ready is low");
      end
      if (force_in_reset && forced.size() != 0) begin
        drive_forced();
      end
    end else begin
      if (!ready_q) begin
        req_owed = req_buffer;
        wb_owed = wb_buffer;
      end
      ready_q = 1;
      take_request();
      take_writeback();

      if (req_owed > 0) begin
        req_owed--;
        req_held++;
        mem_req_credit <= 1;
      end else if (!req_stall && req_returns.size() != 0 && req_returns[0] <= cycle) begin
        void'(req_returns.pop_front());
        req_held++;
        mem_req_credit <= 1;
      end
      if (wb_owed > 0) begin
        wb_owed--;
        wb_held++;
        mem_wb_credit <= 1;
      end else if (!wb_stall && wb_returns.size() != 0 && wb_returns[0] <= cycle) begin
        void'(wb_returns.pop_front());
        wb_held++;
        mem_wb_credit <= 1;
      end

      if (!fill_second && forced.size() != 0) begin
        drive_forced();
      end else begin
        drive_fill();
      end
    end
  end

endmodule
