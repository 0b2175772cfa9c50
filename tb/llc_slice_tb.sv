`timescale 1ns/1ps

module llc_slice_tb;

  import llc_pkg::*;
  import llc_tb_pkg::*;
  import llc_ref_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SLICE_ID = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TS_INTERVAL = 12'h00c;
  localparam logic [11:0] REG_FB_INTERVAL = 12'h010;
  localparam logic [11:0] REG_TS_NOW = 12'h014;
  localparam logic [11:0] REG_TARGET = 12'h020;
  localparam logic [11:0] REG_OCCUPANCY = 12'h030;
  localparam logic [11:0] REG_SCALE = 12'h040;
  localparam logic [11:0] REG_HITS = 12'h050;
  localparam logic [11:0] REG_MISSES = 12'h054;
  localparam logic [11:0] REG_STALE_FILLS = 12'h058;
  localparam logic [31:0] ID_VALUE = 32'h4b4c4c43;

  // MINIMUM RESET LENGTHS
  localparam real CORE_RESET_NS = 20.0;     // 16 clk and 4 hclk
  localparam real AHB_RESET_NS = 10.0;      // 4 hclk and 8 clk

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  real hclk_period_ns = 2.5;
  real hclk_phase_ns = 0.4;
  int seed = 1;
  int seeds = 1;
  string test_name = "random";
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // PORTS
  logic         mesh_ready;
  logic         mem_ready;
  logic         mesh_req_valid;
  logic         mesh_req_vc;
  logic [95:0]  mesh_req_data;
  logic [1:0]   mesh_req_credit;
  logic         mesh_wdat_valid;
  logic         mesh_wdat_vc;
  logic [255:0] mesh_wdat_data;
  logic [1:0]   mesh_wdat_credit;
  logic         mesh_rdat_valid;
  logic [49:0]  mesh_rdat_hdr;
  logic [255:0] mesh_rdat_data;
  logic         mesh_rdat_credit;
  logic         mesh_snp_valid;
  logic [63:0]  mesh_snp_data;
  logic         mesh_snp_credit;
  logic         mem_req_valid;
  logic [95:0]  mem_req_data;
  logic         mem_req_credit;
  logic         mem_fill_valid;
  logic [5:0]   mem_fill_txn;
  logic         mem_fill_flit;
  logic [255:0] mem_fill_data;
  logic         mem_wb_valid;
  logic [255:0] mem_wb_data;
  logic         mem_wb_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  llc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh_ready(mesh_ready),
    .mem_ready(mem_ready),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_vc(mesh_req_vc),
    .mesh_req_data(mesh_req_data),
    .mesh_req_credit(mesh_req_credit),
    .mesh_wdat_valid(mesh_wdat_valid),
    .mesh_wdat_vc(mesh_wdat_vc),
    .mesh_wdat_data(mesh_wdat_data),
    .mesh_wdat_credit(mesh_wdat_credit),
    .mesh_rdat_valid(mesh_rdat_valid),
    .mesh_rdat_hdr(mesh_rdat_hdr),
    .mesh_rdat_data(mesh_rdat_data),
    .mesh_rdat_credit(mesh_rdat_credit),
    .mesh_snp_valid(mesh_snp_valid),
    .mesh_snp_data(mesh_snp_data),
    .mesh_snp_credit(mesh_snp_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_txn(mem_fill_txn),
    .mem_fill_flit(mem_fill_flit),
    .mem_fill_data(mem_fill_data),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_data(mem_wb_data),
    .mem_wb_credit(mem_wb_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // Inputs are gated until reset has acted, because a netlist starts from random state.
  logic armed = 0;
  logic mesh_ready_seen;
  logic mem_ready_seen;
  assign mesh_ready_seen = armed && mesh_ready;
  assign mem_ready_seen = armed && mem_ready;

  llc_mesh_agent u_mesh (
    .clk(clk),
    .mesh_ready(mesh_ready_seen),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_vc(mesh_req_vc),
    .mesh_req_data(mesh_req_data),
    .mesh_req_credit(armed ? mesh_req_credit : 2'b00),
    .mesh_wdat_valid(mesh_wdat_valid),
    .mesh_wdat_vc(mesh_wdat_vc),
    .mesh_wdat_data(mesh_wdat_data),
    .mesh_wdat_credit(armed ? mesh_wdat_credit : 2'b00),
    .mesh_rdat_valid(armed && mesh_rdat_valid),
    .mesh_rdat_hdr(mesh_rdat_hdr),
    .mesh_rdat_data(mesh_rdat_data),
    .mesh_rdat_credit(mesh_rdat_credit),
    .mesh_snp_valid(armed && mesh_snp_valid),
    .mesh_snp_data(mesh_snp_data),
    .mesh_snp_credit(mesh_snp_credit)
  );

  llc_mem_agent u_mem (
    .clk(clk),
    .mem_ready(mem_ready_seen),
    .mem_req_valid(armed && mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_txn(mem_fill_txn),
    .mem_fill_flit(mem_fill_flit),
    .mem_fill_data(mem_fill_data),
    .mem_wb_valid(armed && mem_wb_valid),
    .mem_wb_data(mem_wb_data),
    .mem_wb_credit(mem_wb_credit)
  );

  llc_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(armed ? ahb_hreadyout : 1'b1),
    .ahb_hresp(armed && ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // CLOCK GENERATION
  // Between the seeds of a run hclk and test_clk stop low, and they start again from their first phase
  // with the next seed, so that each seed meets the clocks as a run of its own would.
  bit clocks_held = 0;
  int clocks_stopped = 0;
  event clocks_start;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    forever begin
      hclk_phase_ns = 0.1 + 0.05 * real'(seed % 40);
      #(hclk_phase_ns);
      while (!clocks_held || hclk) begin
        #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
      clocks_stopped++;
      @(clocks_start);
    end
  end

  // The scan clock runs at its own period in every run and must be ignored while test_mode is low.
  initial begin
    forever begin
      #(0.7);
      while (!clocks_held || test_clk) begin
        #(1.0) test_clk = ~test_clk;
      end
      clocks_stopped++;
      @(clocks_start);
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk) begin
    cycle++;
    if (model != null) begin
      model.cycle = cycle;
    end
  end

  // PORT CHECKS
  always @(posedge clk) begin
    if (armed && !test_mode && scan_out != '0) begin
      model.fail($sformatf("scan_out is %b outside shift", scan_out));
    end
    if (armed && mesh_ready != mem_ready) begin
      model.fail("mesh_ready and mem_ready differ");
    end
    if (armed && rst_n && cycle % 1024 == 0) begin
      model.check_ages(64'(age_limit));
    end
    if (cycle > cycle_limit) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // GENERAL STATE
  int age_limit = 8000;
  longint unsigned cycle_limit = 400000;
  logic [SLICE_W-1:0] slice_id = 7'h00;
  int rst_release_cycle = 0;

  // FINISH
  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic finish_seed(int errors_before);
    if (model.errors == errors_before) begin
      $display("seed %0d passed", seed);
    end else begin
      $display("seed %0d failed with %0d errors", seed, model.errors - errors_before);
    end
  endtask

  task automatic note(string text);
    $display("[%0d] %s", cycle, text);
  endtask

  // WAITING
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit drained();
    return model.quiet() && u_mesh.idle() && u_mem.idle();
  endfunction

  task automatic settle(int limit = 20000);
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < 48) begin
      @(posedge clk);
      calm = drained() ? calm + 1 : 0;
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("slice did not drain in %0d cycles: %0d requests, %0d snoops, %0d reads, %0d writes open",
                             limit, model.requests_open, model.snoops_open, model.reads_open, model.writes_open));
        finish_run();
      end
    end
  endtask

  task automatic wait_core(int core, line_t la, int limit = 20000);
    int waited;
    waited = 0;
    while (model.busy(core, la)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("core %0d never got line %h", core, la));
        finish_run();
      end
    end
  endtask

  // REQUESTS
  task automatic request(int core, logic [3:0] op, line_t la, int part = 0);
    if (!u_mesh.send(core, op, part, la)) begin
      model.fail($sformatf("bench could not send op %0d for core %0d line %h", op, core, la));
    end
  endtask

  task automatic gets(int core, line_t la, int part = 0);
    request(core, OP_GETS, la, part);
  endtask

  task automatic getm(int core, line_t la, int part = 0);
    request(core, OP_GETM, la, part);
  endtask

  task automatic putm(int core, line_t la);
    request(core, OP_PUTM, la, 0);
  endtask

  task automatic gets_wait(int core, line_t la, int part = 0);
    gets(core, la, part);
    wait_core(core, la);
  endtask

  task automatic getm_wait(int core, line_t la, int part = 0);
    getm(core, la, part);
    wait_core(core, la);
  endtask

  task automatic putm_wait(int core, line_t la);
    putm(core, la);
    wait_core(core, la);
  endtask

  // A dirty line that no core holds, made by GetM and PutM.
  task automatic make_dirty(int core, line_t la, int part = 0);
    if (model.state_of(core, la) != CORE_M) begin
      getm_wait(core, la, part);
    end
    putm_wait(core, la);
  endtask

  function automatic line_t new_line(int bank);
    return random_line(bank, slice_id);
  endfunction

  function automatic line_t any_line();
    return random_line(random_below(8), slice_id);
  endfunction

  // AHB ACCESS
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    u_ahb.access(write, addr, wdata, size, rdata, error, aborted);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit aborted;
    ahb_access(0, addr, '0, 3'd2, value, error, aborted);
    if (error || aborted) begin
      model.fail($sformatf("register read at %h ended with error %0d aborted %0d", addr, error, aborted));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1, addr, value, 3'd2, unused, error, aborted);
    if (error || aborted) begin
      model.fail($sformatf("register write at %h ended with error %0d aborted %0d", addr, error, aborted));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      model.fail($sformatf("register %h %s reads %h, expected %h", addr, what, value, expected));
    end
  endtask

  function automatic bit reg_mapped(logic [11:0] addr);
    if (addr[1:0] != 0) begin
      return 0;
    end
    return addr <= 12'h014 || (addr >= 12'h020 && addr <= 12'h04c) || (addr >= 12'h050 && addr <= 12'h058);
  endfunction

  function automatic logic [31:0] reg_writable(logic [11:0] addr);
    case (addr)
      REG_SLICE_ID: return 32'h0000007f;
      REG_TS_INTERVAL, REG_FB_INTERVAL: return 32'h0000ffff;
      12'h020, 12'h024, 12'h028, 12'h02c: return 32'h00000fff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [11:0] addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_STATUS: return 32'h7;
      REG_TS_INTERVAL: return 32'd1024;
      REG_FB_INTERVAL: return 32'd256;
      12'h020, 12'h024, 12'h028, 12'h02c: return 32'd512;
      12'h040, 12'h044, 12'h048, 12'h04c: return 32'd4;
      default: return 32'h0;
    endcase
  endfunction

  task automatic set_slice_id(logic [SLICE_W-1:0] value);
    reg_write(REG_SLICE_ID, 32'(value));
    slice_id = value;
  endtask

  // RESETS
  // Assertion lands at a random point of the clk period, since both resets are asynchronous.
  task automatic assert_resets(bit core, bit ahb, real length_ns);
    #(period_ns * real'(random_range(5, 95)) / 100.0);
    if (core) begin
      rst_n = 0;
    end
    if (ahb) begin
      hresetn = 0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1;
    end
    if (ahb) begin
      hresetn = 1;
    end
    if (core) begin
      rst_release_cycle = int'(cycle);
    end
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    int start;
    start = int'(cycle);
    waited = 0;
    while (!(mesh_ready && mem_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail("mesh_ready and mem_ready did not rise after reset");
        finish_run();
      end
    end
    if (int'(cycle) - rst_release_cycle < 64) begin
      model.fail($sformatf("ready rose %0d cycles after rst_n, before 64 tag entries could be written",
                           int'(cycle) - rst_release_cycle));
    end
    clocks(12);
    for (int k = 0; k < 2; k++) begin
      if (u_mesh.req_credits[k] != 4 || u_mesh.wdat_credits[k] != 4) begin
        model.fail($sformatf("after restart the mesh holds %0d request and %0d data credits on channel %0d, expected 4",
                             u_mesh.req_credits[k], u_mesh.wdat_credits[k], k));
      end
    end
  endtask

  // Both resets at their common minimum length, then initialisation.
  task automatic power_on(logic [SLICE_W-1:0] id = 7'h00);
    rst_n = 0;
    hresetn = 0;
    clocks(12);
    armed = 1;
    clocks(4);
    rst_n = 1;
    hresetn = 1;
    rst_release_cycle = int'(cycle);
    wait_ready();
    hclocks(4);
    reg_expect(REG_STATUS, 32'h7, "after initialisation");
    set_slice_id(id);
  endtask

  // TRAFFIC GENERATOR
  bit traffic_on = 0;
  line_t pool[$];
  int hot_lines = 0;                // the first hot_lines entries of pool take hot_percent of picks
  int hot_percent = 0;
  int fresh_percent = 0;            // picks of a line never used before
  int getm_percent = 20;
  int upgrade_percent = 30;
  int putm_percent = 30;
  int drop_percent = 20;
  int max_backlog = 4;
  int core_low = 0;
  int core_high = CORES - 1;
  int traffic_part = -1;            // partition of every request; -1 core mod 4, -2 core mod 2
  int traffic_bank = -1;            // bank of fresh lines, or -1 for any
  longint unsigned traffic_sent = 0;
  bit rotate_banks = 0;             // pool holds bank i mod 8 at index i, and picks go round the banks
  int next_bank = 0;

  function automatic line_t pick_line();
    if (rotate_banks) begin
      next_bank = (next_bank + 1) % 8;
      if (fresh_percent != 0 && random_percent(fresh_percent)) begin
        return new_line(next_bank);
      end
      return pool[8 * random_below(pool.size() / 8) + next_bank];
    end
    if (fresh_percent != 0 && random_percent(fresh_percent)) begin
      return traffic_bank >= 0 ? new_line(traffic_bank) : any_line();
    end
    if (hot_lines != 0 && random_percent(hot_percent)) begin
      return pool[random_below(hot_lines)];
    end
    return pool[random_below(pool.size())];
  endfunction

  function automatic void traffic_step();
    int core;
    line_t la;
    logic [3:0] op;
    int part;
    if (pool.size() == 0 && fresh_percent == 0) begin
      return;
    end
    core = random_range(core_low, core_high);
    la = pick_line();
    if (model.busy(core, la)) begin
      return;
    end
    part = traffic_part >= 0 ? traffic_part : traffic_part == -2 ? core % 2 : core % 4;
    case (model.state_of(core, la))
      CORE_I: op = random_percent(getm_percent) ? OP_GETM : OP_GETS;
      CORE_S: begin
        if (random_percent(upgrade_percent)) begin
          op = OP_GETM;
        end else begin
          if (random_percent(drop_percent)) begin
            model.drop_shared(core, la);
          end
          return;
        end
      end
      default: begin
        if (random_percent(putm_percent)) begin
          op = OP_PUTM;
        end else begin
          return;
        end
      end
    endcase
    if (u_mesh.send(core, op, part, la)) begin
      traffic_sent++;
    end
  endfunction

  always @(posedge clk) begin
    if (traffic_on && u_mesh.ready_q && u_mesh.backlog() < max_backlog) begin
      traffic_step();
    end
  end

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    clocks(cycles);
    traffic_on = 0;
  endtask

  task automatic default_traffic();
    hot_lines = 0;
    hot_percent = 0;
    fresh_percent = 0;
    getm_percent = 20;
    upgrade_percent = 30;
    putm_percent = 30;
    drop_percent = 20;
    max_backlog = 4;
    core_low = 0;
    core_high = CORES - 1;
    traffic_part = -1;
    traffic_bank = -1;
    rotate_banks = 0;
  endtask

  // COUNTER CHECK
  // Every GetS or GetM answered with data is counted once, as a hit or as a miss that sent a Read.
  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    reg_read(REG_HITS, hits);
    reg_read(REG_MISSES, misses);
    if (misses != 32'(model.reads)) begin
      model.fail($sformatf("MISSES reads %0d, %0d Reads were sent", misses, model.reads));
    end
    if (hits + misses != 32'(model.responses)) begin
      model.fail($sformatf("HITS %0d plus MISSES %0d differ from %0d data returns", hits, misses, model.responses));
    end
  endtask

  // SNOOP COUNTS
  int snoop_mark[8];
  int write_mark = 0;
  int read_mark = 0;

  task automatic mark();
    foreach (snoop_mark[i]) begin
      snoop_mark[i] = model.snoops[i];
    end
    write_mark = model.writes;
    read_mark = model.reads;
  endtask

  task automatic expect_snoops(logic [2:0] op, int count, string what);
    if (model.snoops[op] - snoop_mark[op] != count) begin
      model.fail($sformatf("%s: %0d snoops of op %0d, expected %0d", what, model.snoops[op] - snoop_mark[op], op, count));
    end
  endtask

  task automatic expect_no_snoops(string what);
    for (int op = 1; op <= 4; op++) begin
      expect_snoops(3'(op), 0, what);
    end
  endtask

  // Issues GetM or GetS for many lines at once, one core per line, and waits for all of them.
  task automatic fill_lines(line_t lines[$], logic [3:0] op, int core_base, int part = 0, bit dirty = 0);
    int next;
    int cores[$];
    next = 0;
    foreach (lines[i]) begin
      int core;
      core = (core_base + i) % CORES;
      while (model.busy(core, lines[i]) || u_mesh.backlog() > 6) begin
        @(posedge clk);
      end
      if (model.state_of(core, lines[i]) == CORE_I || (op == OP_GETM && model.state_of(core, lines[i]) == CORE_S)) begin
        request(core, op, lines[i], part);
      end
      cores.push_back(core);
    end
    foreach (lines[i]) begin
      wait_core(cores[i], lines[i]);
    end
    if (dirty) begin
      foreach (lines[i]) begin
        while (u_mesh.backlog() > 6) begin
          @(posedge clk);
        end
        if (model.state_of(cores[i], lines[i]) == CORE_M) begin
          putm(cores[i], lines[i]);
        end
      end
      foreach (lines[i]) begin
        wait_core(cores[i], lines[i]);
      end
    end
  endtask

  // Advances TS_NOW by the given number of steps with GetS traffic on the sub-banks of busy_banks.
  // The traffic stops when the count is reached, and nothing is drained.
  task automatic step_time(int steps, logic [7:0] busy_banks, int limit = 60000);
    logic [31:0] start;
    logic [31:0] now;
    int waited;
    int banks[$];
    line_t keep[$];
    keep = pool;
    for (int bank = 0; bank < 8; bank++) begin
      if (busy_banks[bank]) begin
        banks.push_back(bank);
      end
    end
    reg_read(REG_TS_NOW, start);
    pool.delete();
    for (int i = 0; i < 256; i++) begin
      pool.push_back(new_line(banks[random_below(banks.size())]));
    end
    default_traffic();
    getm_percent = 0;
    upgrade_percent = 0;
    drop_percent = 100;
    max_backlog = 8;
    traffic_part = 0;
    traffic_on = 1;
    waited = 0;
    do begin
      clocks(150);
      waited += 150;
      reg_read(REG_TS_NOW, now);
      if (waited > limit) begin
        model.fail($sformatf("TS_NOW stuck at %0d", now));
        break;
      end
    end while (((now - start) & 32'h1f) < 32'(steps) - 2);
    while (((now - start) & 32'h1f) < 32'(steps)) begin
      clocks(40);
      reg_read(REG_TS_NOW, now);
    end
    traffic_on = 0;
    pool = keep;
  endtask

  task automatic advance_time(int steps, int quiet_bank, int limit = 60000);
    step_time(steps, 8'hff & ~(8'd1 << quiet_bank), limit);
    settle();
  endtask

  // LATENCY
  task automatic measure_hit(int core, line_t la, inout int worst);
    longint unsigned sent_before;
    int latency;
    int reads_before;
    clocks(30);
    sent_before = u_mesh.sent_requests;
    reads_before = model.reads;
    gets(core, la);
    wait_core(core, la);
    latency = int'(u_mesh.last_data_cycle - u_mesh.last_send_cycle) - 1;
    if (model.reads != reads_before) begin
      model.fail($sformatf("latency probe of line %h missed", la));
    end
    if (latency > 7) begin
      model.fail($sformatf("hit on line %h took %0d cycles to its first flit, 7 are specified", la, latency));
    end
    if (latency > worst) begin
      worst = latency;
    end
    model.drop_shared(core, la);
  endtask

  task automatic test_latency();
    line_t shared_lines[$];
    line_t dirty_lines[$];
    line_t burst[$];
    int worst;
    power_on(7'h15);

    // shared and dirty line in every sub-bank
    for (int bank = 0; bank < 8; bank++) begin
      shared_lines.push_back(new_line(bank));
      dirty_lines.push_back(new_line(bank));
    end
    fill_lines(shared_lines, OP_GETS, 1);
    foreach (shared_lines[i]) begin
      model.drop_shared(1 + i, shared_lines[i]);
    end
    fill_lines(dirty_lines, OP_GETM, 20, 0, 1);
    settle();

    // idle hits
    worst = 0;
    for (int bank = 0; bank < 8; bank++) begin
      measure_hit(40 + bank, shared_lines[bank], worst);
      measure_hit(56 + bank, dirty_lines[bank], worst);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // one request a clock
    settle();
    clocks(20);
    foreach (shared_lines[i]) begin
      burst.push_back(shared_lines[i]);
      burst.push_back(dirty_lines[i]);
    end
    u_mesh.send_log.delete();
    u_mesh.log_sends = 1;
    foreach (burst[i]) begin
      gets(72 + i, burst[i]);
    end
    foreach (burst[i]) begin
      wait_core(72 + i, burst[i]);
    end
    u_mesh.log_sends = 0;
    if (u_mesh.send_log.size() != burst.size() ||
        u_mesh.send_log[burst.size() - 1] - u_mesh.send_log[0] != 64'(burst.size() - 1)) begin
      model.fail($sformatf("%0d requests took %0d cycles to enter the slice", burst.size(),
                           u_mesh.send_log[u_mesh.send_log.size() - 1] - u_mesh.send_log[0] + 1));
    end
    $display("FIGURE accept_cycles_for_16 %0d", u_mesh.send_log[u_mesh.send_log.size() - 1] - u_mesh.send_log[0] + 1);
    settle();
    check_counters();
  endtask

  // COHERENCE
  task automatic test_coherence();
    power_on(7'h2a);
    for (int bank = 0; bank < 8; bank++) begin
      line_t x;
      line_t family[$];
      x = new_line(bank);

      // shared by four groups
      mark();
      gets_wait(1, x);
      gets_wait(26, x);
      gets_wait(61, x);
      gets_wait(99, x);
      expect_no_snoops("GetS on a shared line");

      // upgrade, which invalidates the requester's own group too
      mark();
      getm_wait(26, x);
      expect_snoops(SNP_INV, 4, "upgrade of a line shared by four groups");

      // GetS on an owned line
      mark();
      gets_wait(73, x);
      expect_snoops(SNP_FWD_GETS, 1, "GetS on an owned line");

      // GetM on SharedDirty
      mark();
      getm_wait(100, x);
      expect_snoops(SNP_INV, 2, "GetM on a SharedDirty line");

      // GetM on a line owned by another core
      mark();
      getm_wait(101, x);
      expect_snoops(SNP_FWD_GETM, 1, "GetM on an owned line");

      // writeback, then GetS on Dirty
      mark();
      putm_wait(101, x);
      gets_wait(5, x);
      expect_no_snoops("PutM and GetS on a dirty line");

      // a silently dropped sharer still gets its Inv
      mark();
      model.drop_shared(5, x);
      getm_wait(6, x);
      expect_snoops(SNP_INV, 1, "GetM after a silent drop");

      // GetM crossing the owner's PutM
      mark();
      getm(7, x);
      putm(6, x);
      wait_core(7, x);
      wait_core(6, x);
      expect_snoops(SNP_FWD_GETM, 1, "GetM ahead of the owner's PutM");

      // GetS crossing the owner's PutM
      mark();
      gets(40, x);
      putm(7, x);
      wait_core(40, x);
      wait_core(7, x);
      expect_snoops(SNP_FWD_GETS, 1, "GetS ahead of the owner's PutM");

      // PutM ahead of a GetM
      getm_wait(41, x);
      mark();
      putm(41, x);
      getm(120, x);
      wait_core(41, x);
      wait_core(120, x);
      expect_snoops(SNP_FWD_GETM, 0, "PutM ahead of a GetM");

      // BackInv of an owner, five owned lines on four slots
      family.delete();
      slot_family(new_line(bank), slice_id, family);
      for (int i = 0; i < 4; i++) begin
        getm_wait(10 + i, family[i]);
      end
      mark();
      getm_wait(14, family[4]);
      expect_snoops(SNP_BACK_INV, 1, "fifth owned line on four slots");
      settle();
      if (model.writes - write_mark != 1) begin
        model.fail($sformatf("eviction of an owned line wrote %0d lines to memory", model.writes - write_mark));
      end

      // BackInv of sharer groups
      for (int i = 5; i < 9; i++) begin
        gets_wait(16 + i, family[i]);
        gets_wait(80 + i, family[i]);
      end
      mark();
      gets_wait(30, family[9]);
      settle();
      if (model.snoops[SNP_BACK_INV] - snoop_mark[SNP_BACK_INV] != 2) begin
        model.fail($sformatf("eviction of a line shared by two groups sent %0d BackInv",
                             model.snoops[SNP_BACK_INV] - snoop_mark[SNP_BACK_INV]));
      end

      // every line of the family read back
      foreach (family[i]) begin
        if (model.state_of(110, family[i]) == CORE_I) begin
          gets_wait(110, family[i]);
        end
      end
      settle();
    end
    check_counters();
  endtask

  // WALKS
  task automatic occupancy_from_reset();
    line_t lines[$];
    logic [31:0] value;
    for (int i = 0; i < 64; i++) begin
      lines.push_back(any_line());
    end
    fill_lines(lines, OP_GETS, 0, 1);
    mark();
    fill_lines(lines, OP_GETS, 64, 1);
    settle();
    if (model.reads != read_mark) begin
      model.fail($sformatf("%0d of 64 lines were lost from a nearly empty slice", model.reads - read_mark));
    end
    reg_expect(REG_OCCUPANCY + 4, 64, "OCCUPANCY[1] after 64 lines");
    reg_expect(REG_OCCUPANCY + 8, 0, "OCCUPANCY[2]");
  endtask

  // Sixteen lines share four first-level slots, so every candidate of a later level
  // rehashes back into a slot that the walk already holds.
  task automatic revisiting_walks(int bank);
    line_t family[$];
    slot_family(new_line(bank), slice_id, family);

    // the first four misses move any other line out of the four slots
    for (int i = 12; i < 16; i++) begin
      make_dirty(2 + i, family[i]);
    end
    for (int i = 0; i < 4; i++) begin
      mark();
      make_dirty(2 + i, family[i]);
      settle();
      if (model.writes - write_mark != 1) begin
        model.fail($sformatf("miss on a full set of first-level slots wrote %0d lines", model.writes - write_mark));
      end
    end
    for (int i = 4; i < 12; i++) begin
      mark();
      make_dirty(2 + i, family[i]);
      settle();
      if (model.writes - write_mark != 1) begin
        model.fail($sformatf("miss on a full set of first-level slots wrote %0d lines", model.writes - write_mark));
      end
    end
    for (int i = 0; i < 12; i++) begin
      gets_wait(90, family[i]);
    end
    settle();
  endtask

  task automatic blocked_first_level(int bank);
    line_t family[$];
    line_t first[$];
    slot_family(new_line(bank), slice_id, family);
    for (int i = 0; i < 5; i++) begin
      first.push_back(family[i]);
    end
    foreach (first[i]) begin
      gets(20 + i, first[i]);
    end
    settle();
    foreach (family[i]) begin
      getm(40 + i, family[i]);
    end
    settle();
    foreach (family[i]) begin
      gets(60 + i, family[i]);
    end
    settle();
  endtask

  function automatic line_t two_slot_partner(line_t la);
    logic [HI_W-1:0] delta;
    do begin
      delta = HI_W'(random64());
    end while (delta == 0 || way_hash(0, delta) != way_hash(1, delta));
    return make_line(line_hi(la) ^ delta, line_idx(la) ^ way_hash(0, delta), line_bank(la), slice_id);
  endfunction

  task automatic overlapping_walks(int bank);
    line_t resident[$];
    line_t pairs[$];
    for (int i = 0; i < 300; i++) begin
      resident.push_back(new_line(bank));
    end
    fill_lines(resident, OP_GETM, 0, 0, 1);
    for (int i = 0; i < 16; i++) begin
      line_t first;
      first = new_line(bank);
      pairs.push_back(first);
      pairs.push_back(two_slot_partner(first));
    end
    for (int i = 0; i < 16; i++) begin
      getm(100 + i % 20, pairs[2 * i]);
      getm(121 + i % 7, pairs[2 * i + 1]);
      clocks(random_range(0, 12));
    end
    settle();
    foreach (resident[i]) begin
      while (u_mesh.backlog() > 6) begin
        @(posedge clk);
      end
      gets(i % 16, resident[i]);
    end
    foreach (pairs[i]) begin
      while (u_mesh.backlog() > 6) begin
        @(posedge clk);
      end
      if (model.state_of(16, pairs[i]) == CORE_I) begin
        gets(16, pairs[i]);
      end
    end
    settle();
  endtask

  // A line only ever sits in one of its own four slots, so a family whose slots no earlier line of the
  // sub-bank maps to finds them empty.
  function automatic line_t unused_slots_line(int bank);
    line_t base;
    bit clear;
    do begin
      base = new_line(bank);
      clear = 1;
      foreach (model.lines[la]) begin
        if (line_bank(la) == bank) begin
          for (int way = 0; way < 4; way++) begin
            if (line_slot(la, way) == line_slot(base, way)) begin
              clear = 0;
            end
          end
        end
      end
    end while (!clear);
    return base;
  endfunction

  // Sub-banks 4 to 7 age for 35 timestamp steps while traffic in sub-banks 0 to 3 moves TS_NOW, and in the
  // last 12 steps each meets the age sweep in its own way. Sub-bank 6 holds a request waiting at its head
  // then, so only forced sweeps run there. The old line of sub-banks 5 and 6 goes into empty slots last, so
  // it takes the highest way and a tie of ages would not evict it.
  task automatic age_wrap();
    line_t family[8][$];
    line_t refreshed[$];
    line_t old_lines[$];
    line_t incoming[$];
    line_t shared[$];
    line_t owned[$];
    line_t dirty[$];
    line_t clean[$];
    line_t added[$];
    line_t blocker;
    int first_write;

    // slot families of sub-banks 5 and 6
    for (int bank = 5; bank < 7; bank++) begin
      slot_family(unused_slots_line(bank), slice_id, family[bank]);
      old_lines.push_back(family[bank][0]);
      incoming.push_back(family[bank][4]);
      for (int j = 1; j < 4; j++) begin
        refreshed.push_back(family[bank][j]);
      end
    end
    fill_lines(refreshed, OP_GETM, 3, 3, 1);
    fill_lines(old_lines, OP_GETM, 30, 3, 1);

    // shared lines of sub-bank 4, mixed lines of sub-bank 7
    for (int i = 0; i < 48; i++) begin
      shared.push_back(new_line(4));
    end
    for (int i = 0; i < 210; i++) begin
      case (i % 4)
        1: dirty.push_back(new_line(7));
        3: clean.push_back(new_line(7));
        default: owned.push_back(new_line(7));
      endcase
    end
    fill_lines(shared, OP_GETS, 8);
    fill_lines(owned, OP_GETM, 0);
    fill_lines(dirty, OP_GETM, 40, 0, 1);
    fill_lines(clean, OP_GETS, 80);

    // first 23 steps
    step_time(23, 8'h0f);
    settle();
    fill_lines(refreshed, OP_GETS, 40, 3);

    // waiting head of sub-bank 6
    blocker = new_line(6);
    getm_wait(121, blocker);
    u_mesh.held_core = 121;
    gets(122, blocker);
    clocks(30);
    gets(123, blocker);

    // last 12 steps
    fork
      step_time(10, 8'h0f);

      // sub-bank 4 sharers, then GetM
      foreach (shared[i]) begin
        gets(96 + i % 8, shared[i]);
        clocks(random_range(0, 24));
        getm(104 + i % 8, shared[i]);
        clocks(random_range(20, 60));
      end

      // sub-bank 7 misses
      for (int i = 0; i < 96; i++) begin
        line_t fresh;
        fresh = new_line(7);
        gets(112 + i % 8, fresh);
        added.push_back(fresh);
        clocks(random_range(20, 40));
      end
    join

    // Two more steps end just after a step change, so the misses below are far from the next one and
    // come once every sweep has passed the current step.
    step_time(2, 8'h0f);
    u_mesh.held_core = -1;
    settle();
    clocks(400);
    first_write = u_mem.write_log.size();
    fill_lines(incoming, OP_GETM, 60, 3, 1);
    settle();
    for (int bank = 5; bank < 7; bank++) begin
      bit old_evicted;
      old_evicted = 0;
      for (int k = first_write; k < u_mem.write_log.size(); k++) begin
        if (u_mem.write_log[k] == family[bank][0]) begin
          old_evicted = 1;
        end
        for (int j = 1; j < 4; j++) begin
          if (u_mem.write_log[k] == family[bank][j]) begin
            model.fail($sformatf("sub-bank %0d evicted line %h, touched 12 steps ago, ahead of one untouched for 35",
                                 bank, family[bank][j]));
          end
        end
      end
      if (!old_evicted) begin
        model.fail($sformatf("sub-bank %0d kept the line untouched for 35 timestamp steps", bank));
      end
    end

    // Sub-bank 7 is read back with GetS where the owner must be forwarded to or the data checked, and with
    // GetM where every recorded sharer group must be invalidated.
    fill_lines(owned, OP_GETS, 64);
    fill_lines(dirty, OP_GETS, 0);
    fill_lines(clean, OP_GETM, 20);
    fill_lines(added, OP_GETM, 30);
    settle();
  endtask

  task automatic read_scales(output int scales[4]);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_SCALE + 12'(4 * p), value);
      scales[p] = int'(value);
    end
  endtask

  task automatic read_occupancy(output int occupancy[4]);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_OCCUPANCY + 12'(4 * p), value);
      occupancy[p] = int'(value);
    end
  endtask

  task automatic stream_misses(int count);
    longint unsigned target;
    default_traffic();
    fresh_percent = 100;
    getm_percent = 0;
    max_backlog = 8;
    traffic_part = -2;
    target = traffic_sent + 64'(count);
    traffic_on = 1;
    while (traffic_sent < target) begin
      @(posedge clk);
    end
    traffic_on = 0;
    settle();
  endtask

  task automatic partition_feedback();
    int scale_before[4];
    int scale_after[4];
    int occupancy_before[4];
    int occupancy_after[4];
    int direction[4];
    int total;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int low;
    int high;
    reg_write(REG_FB_INTERVAL, 32);
    reg_write(REG_TARGET + 0, 64);
    reg_write(REG_TARGET + 4, 4000);
    reg_write(REG_TARGET + 8, 100);
    reg_write(REG_TARGET + 12, 100);
    read_occupancy(occupancy_before);
    for (int p = 0; p < 4; p++) begin
      direction[p] = occupancy_before[p] > (p == 0 ? 64 : p == 1 ? 4000 : 100) ? 1 : -1;
    end
    if (occupancy_before[0] <= 64) begin
      model.fail($sformatf("partition 0 holds %0d lines, the feedback case needs more than its target", occupancy_before[0]));
    end

    // three steps
    read_scales(scale_before);
    reg_read(REG_MISSES, misses_before);
    stream_misses(96);
    reg_read(REG_MISSES, misses_after);
    read_scales(scale_after);
    low = int'(misses_after - misses_before) / 32 - 1;
    high = (int'(misses_after - misses_before) + 31) / 32 + 1;
    for (int p = 0; p < 4; p++) begin
      int moved;
      moved = (scale_after[p] - scale_before[p]) * direction[p];
      if (scale_after[p] < 1 || scale_after[p] > 15) begin
        model.fail($sformatf("SCALE[%0d] is %0d, outside 1 to 15", p, scale_after[p]));
      end
      if (!(moved >= low && moved <= high) && !(scale_after[p] == 15 || scale_after[p] == 1)) begin
        model.fail($sformatf("SCALE[%0d] moved from %0d to %0d over %0d misses at FB_INTERVAL 32",
                             p, scale_before[p], scale_after[p], misses_after - misses_before));
      end
    end

    // saturation, then the scaled partition shrinks
    stream_misses(512);
    read_scales(scale_after);
    if (scale_after[0] != 15 || scale_after[1] != 1 || scale_after[2] != 1 || scale_after[3] != 1) begin
      model.fail($sformatf("SCALE reads %0d %0d %0d %0d scale_after 16 steps, expected 15 1 1 1",
                           scale_after[0], scale_after[1], scale_after[2], scale_after[3]));
    end
    read_occupancy(occupancy_before);
    stream_misses(3000);
    read_occupancy(occupancy_after);
    total = 0;
    foreach (occupancy_after[p]) begin
      total += occupancy_after[p];
    end
    $display("occupancy before %p after %p", occupancy_before, occupancy_after);
    if (total > 2048) begin
      model.fail($sformatf("OCCUPANCY adds up to %0d lines", total));
    end
    if (!(occupancy_after[0] < occupancy_before[0] && occupancy_after[1] > 2 * occupancy_after[0])) begin
      model.fail($sformatf("partition 0 at SCALE 15 did not shrink against partition 1 at SCALE 1 (%0d to %0d, %0d)",
                           occupancy_before[0], occupancy_after[0], occupancy_after[1]));
    end
  endtask

  task automatic test_walks();
    power_on(7'h33);
    reg_write(REG_TS_INTERVAL, 256);
    occupancy_from_reset();
    age_wrap();
    revisiting_walks(2);
    blocked_first_level(5);
    overlapping_walks(6);
    partition_feedback();
    settle();
    check_counters();
  endtask

  // COLLISIONS
  task automatic hammer(line_t lines[$], int cycles, int cores);
    default_traffic();
    pool = lines;
    core_high = cores - 1;
    getm_percent = 40;
    upgrade_percent = 40;
    putm_percent = 50;
    max_backlog = 8;
    u_mesh.drop_after_min = 5;
    u_mesh.drop_after_max = 60;
    run_traffic(cycles);
    settle();
    u_mesh.drop_after_max = 0;
  endtask

  task automatic one_line_back_to_back(int bank);
    line_t x;
    logic [3:0] first_op[4] = '{OP_GETM, OP_GETS, OP_GETM, OP_GETS};
    logic [3:0] second_op[4] = '{OP_GETS, OP_GETM, OP_GETM, OP_GETS};
    x = new_line(bank);
    for (int round = 0; round < 4; round++) begin
      int first_core;
      int second_core;
      first_core = 40 + round;
      second_core = 50 + round;
      gets_wait(8 + round, x);
      gets_wait(16 + round, x);
      clocks(10);
      request(first_core, first_op[round], x);
      request(second_core, second_op[round], x);
      settle();
      for (int core = 0; core < 64; core++) begin
        if (model.state_of(core, x) == CORE_M) begin
          putm_wait(core, x);
        end
        model.drop_shared(core, x);
      end
    end
  endtask

  // PutM and GetS to the lines of a sub-bank full of owned lines, while misses walk and relocate.
  task automatic chain_collisions(int bank);
    line_t resident[$];
    for (int i = 0; i < 280; i++) begin
      resident.push_back(new_line(bank));
    end
    fill_lines(resident, OP_GETM, 0);
    for (int round = 0; round < 24; round++) begin
      gets(100 + round % 20, new_line(bank));
      for (int k = 0; k < 10; k++) begin
        line_t target;
        int owner;
        target = resident[random_below(resident.size())];
        owner = model.line(target).owner;
        if (owner >= 0 && !model.busy(owner, target) && random_percent(50)) begin
          putm(owner, target);
        end else begin
          int core;
          core = random_range(0, CORES - 1);
          if (model.can_issue(core, OP_GETS, target)) begin
            gets(core, target);
          end
        end
      end
      clocks(random_range(0, 30));
    end
    settle();
  endtask

  // A walk over the slot of a line whose forward is still open.
  task automatic forward_during_walk(int bank);
    line_t family[$];
    slot_family(new_line(bank), slice_id, family);
    getm_wait(20, family[0]);
    for (int i = 1; i < 4; i++) begin
      make_dirty(20 + i, family[i]);
    end
    u_mesh.slow_core = 20;
    u_mesh.slow_delay = 200;
    gets(30, family[0]);
    clocks(3);
    for (int i = 4; i < 8; i++) begin
      getm(30 + i, family[i]);
    end
    settle();
    u_mesh.slow_core = -1;
    mark();
    getm_wait(45, family[0]);
    foreach (family[i]) begin
      if (model.state_of(46, family[i]) == CORE_I && !model.busy(46, family[i])) begin
        gets_wait(46, family[i]);
      end
    end
    settle();
  endtask

  // Misses that need every line buffer while their victims are owned and answer late.
  task automatic victims_with_data(int bank);
    line_t resident[$];
    for (int i = 0; i < 300; i++) begin
      resident.push_back(new_line(bank));
    end
    fill_lines(resident, OP_GETM, 0);
    u_mesh.answer_delay_min = 40;
    u_mesh.answer_delay_max = 90;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        gets(64 + 8 * round + i, new_line(bank));
      end
      settle();
    end
    u_mesh.answer_delay_min = 2;
    u_mesh.answer_delay_max = 10;
  endtask

  task automatic crossing_writebacks(int bank);
    line_t family[$];
    for (int round = 0; round < 6; round++) begin
      line_t x;
      x = new_line(bank);
      getm_wait(1, x);
      gets(2 + round, x);
      putm(1, x);
      settle();
      getm_wait(9, x);
      getm(10, x);
      putm(9, x);
      settle();
    end

    // BackInv crossing the owners' PutM
    slot_family(new_line(bank), slice_id, family);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        getm_wait(30 + i, family[4 * round + i]);
      end
      gets(40, family[4 * round + 4]);
      clocks(random_range(0, 6));
      for (int i = 0; i < 4; i++) begin
        if (model.state_of(30 + i, family[4 * round + i]) == CORE_M) begin
          putm(30 + i, family[4 * round + i]);
        end
      end
      settle();
    end
  endtask

  // Fills for one sub-bank and core data for the other sub-bank of the same column.
  task automatic column_sharing();
    for (int column = 0; column < 4; column++) begin
      line_t owned[$];
      line_t shared[$];
      for (int i = 0; i < 24; i++) begin
        owned.push_back(new_line(column + 4));
        shared.push_back(new_line(column + 4));
      end
      fill_lines(owned, OP_GETM, 0);
      fill_lines(shared, OP_GETM, 32);
      for (int i = 0; i < 24; i++) begin
        gets(100 + i % 28, new_line(column));
        putm(i % CORES, owned[i]);
        gets(64 + i, shared[i]);
      end
      settle();
    end
  endtask

  // Sharers added to lines whose stamps the age sweep is rewriting.
  task automatic sweep_and_sharers(int bank);
    line_t old_lines[$];
    for (int i = 0; i < 48; i++) begin
      old_lines.push_back(new_line(bank));
    end
    fill_lines(old_lines, OP_GETS, 8);
    for (int i = 0; i < 48; i++) begin
      if (model.state_of(8 + i % CORES, old_lines[i]) != CORE_S) begin
        model.fail("sweep case lost its first sharer");
      end
    end
    advance_time(25, bank);
    pool.delete();
    for (int i = 0; i < 256; i++) begin
      pool.push_back(new_line((bank + 1 + random_below(7)) % 8));
    end
    default_traffic();
    getm_percent = 0;
    upgrade_percent = 0;
    drop_percent = 100;
    traffic_on = 1;
    foreach (old_lines[i]) begin
      gets(96 + i % 8, old_lines[i]);
      clocks(random_range(0, 24));
      getm(120 + i % 8, old_lines[i]);
      clocks(random_range(20, 120));
    end
    traffic_on = 0;
    settle();
  endtask

  task automatic test_collisions();
    line_t lines[$];
    line_t base;
    power_on(7'h4c);
    reg_write(REG_TS_INTERVAL, 256);

    // one line, one set, one slot
    lines.push_back(new_line(0));
    lines.push_back(new_line(4));
    hammer(lines, 1500, 16);
    lines.delete();
    base = new_line(1);
    for (int i = 0; i < 24; i++) begin
      lines.push_back(same_slot_line(base, 2, slice_id));
    end
    hammer(lines, 1500, 32);
    lines.delete();
    slot_family(new_line(3), slice_id, lines);
    hammer(lines, 1500, 32);

    for (int bank = 0; bank < 8; bank++) begin
      one_line_back_to_back(bank);
    end
    chain_collisions(2);
    forward_during_walk(4);
    victims_with_data(6);
    crossing_writebacks(5);
    column_sharing();
    sweep_and_sharers(3);
    settle();
    check_counters();
  endtask

  // CREDITS
  task automatic restart_core(logic [SLICE_W-1:0] id);
    traffic_on = 0;
    assert_resets(1, 0, CORE_RESET_NS);
    wait_ready();
    hclocks(4);
    set_slice_id(id);
  endtask

  task automatic random_pool(int count);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      pool.push_back(any_line());
    end
  endtask

  task automatic set_stall(int pool_number, bit value);
    case (pool_number)
      0: u_mesh.rdat_stall = value;
      1: u_mesh.snp_stall = value;
      2: u_mem.req_stall = value;
      3: u_mem.wb_stall = value;
      default: u_mem.fill_stall = value;
    endcase
  endtask

  task automatic dry_pool(int pool_number, int hold);
    default_traffic();
    getm_percent = 30;
    putm_percent = 60;
    max_backlog = 8;
    traffic_on = 1;
    clocks(300);
    set_stall(pool_number, 1);
    clocks(hold);
    set_stall(pool_number, 0);
    clocks(300);
    traffic_on = 0;
    settle();
  endtask

  // The owner's answer must pass PutM data that took every writeback credit.
  task automatic answer_behind_writebacks();
    line_t x;
    line_t written[$];
    x = new_line(0);
    getm_wait(10, x);
    for (int i = 0; i < 8; i++) begin
      written.push_back(new_line(0));
    end
    fill_lines(written, OP_GETM, 20);
    u_mesh.slow_core = 10;
    u_mesh.slow_delay = 150;
    gets(30, x);
    gets(31, x);
    gets(32, x);
    clocks(10);
    u_mesh.hold_requests = 1;
    foreach (written[i]) begin
      putm(20 + i, written[i]);
    end
    clocks(40);
    note($sformatf("PutM data ahead of its headers leaves %0d mesh_wdat channel 0 credits", u_mesh.wdat_credits[0]));
    u_mesh.hold_requests = 0;
    settle();
    u_mesh.slow_core = -1;
  endtask

  // Dirty victims in every sub-bank while memory holds back its writeback credits. Each sub-bank keeps
  // several Writes waiting in its line buffers, and no flit may leave beyond the credits in hand.
  task automatic writebacks_held();
    line_t family[8][$];
    line_t resident[$];
    line_t incoming[$];
    for (int bank = 0; bank < 8; bank++) begin
      slot_family(new_line(bank), slice_id, family[bank]);
    end
    for (int i = 0; i < 4; i++) begin
      for (int bank = 0; bank < 8; bank++) begin
        resident.push_back(family[bank][i]);
        incoming.push_back(family[bank][4 + i]);
      end
    end
    fill_lines(resident, OP_GETM, 0, 0, 1);
    settle();
    u_mem.wb_stall = 1;
    foreach (incoming[i]) begin
      getm(40 + i, incoming[i]);
    end
    clocks(600);
    u_mem.wb_stall = 0;
    settle();
    fill_lines(resident, OP_GETS, 80);
    fill_lines(incoming, OP_GETS, 80);
    settle();
  endtask

  task automatic test_credits();
    line_t x;
    line_t lines[$];
    // every pool at its smallest size
    u_mesh.rdat_buffer = 2;
    u_mesh.snp_buffer = 1;
    u_mem.req_buffer = 1;
    u_mem.wb_buffer = 2;
    power_on(7'h11);
    random_pool(256);
    default_traffic();
    getm_percent = 30;
    putm_percent = 50;
    max_backlog = 8;
    run_traffic(3000);
    settle();
    check_counters();

    // each pool run dry in turn
    u_mesh.rdat_buffer = 8;
    u_mesh.snp_buffer = 4;
    u_mem.req_buffer = 4;
    u_mem.wb_buffer = 8;
    restart_core(7'h12);
    random_pool(128);
    for (int pool_number = 0; pool_number < 5; pool_number++) begin
      dry_pool(pool_number, 400);
    end

    // many requests behind one busy line
    x = new_line(3);
    getm_wait(0, x);
    u_mesh.slow_core = 0;
    u_mesh.slow_delay = 120;
    for (int core = 1; core < 33; core++) begin
      gets(core, x);
    end
    settle();
    u_mesh.slow_core = -1;

    // sixteen InvAcks at once
    x = new_line(4);
    for (int group = 0; group < GROUPS; group++) begin
      gets_wait(8 * group + 1, x);
    end
    u_mesh.hold_answers = 1;
    getm(2, x);
    clocks(200);
    u_mesh.hold_answers = 0;
    settle();

    // PutM data ahead of its headers
    lines.delete();
    for (int i = 0; i < 6; i++) begin
      lines.push_back(new_line(i));
    end
    fill_lines(lines, OP_GETM, 50);
    u_mesh.hold_requests = 1;
    foreach (lines[i]) begin
      putm(50 + i, lines[i]);
    end
    clocks(60);
    u_mesh.hold_requests = 0;
    settle();

    // writebacks beyond the credits in hand
    writebacks_held();

    // answer data with writeback credits exhausted
    answer_behind_writebacks();
    check_counters();
  endtask

  // AHB
  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_access(write, addr, 32'hffffffff, size, rdata, error, aborted);
    if (!error) begin
      model.fail($sformatf("%s at %h size %0d was not answered with ERROR", write ? "write" : "read", addr, size));
    end
  endtask

  task automatic check_all_registers(logic [31:0] expected[logic [11:0]], string when);
    foreach (expected[addr]) begin
      reg_expect(addr, expected[addr], when);
    end
  endtask

  task automatic test_ahb();
    logic [31:0] expected[logic [11:0]];
    logic [31:0] value;
    logic [31:0] patterns[4] = '{32'hffffffff, 32'h00000000, 32'ha5a5a5a5, 32'h5a5a5a5a};
    logic [11:0] unmapped[8] = '{12'h018, 12'h01c, 12'h05c, 12'h060, 12'h07c, 12'h100, 12'h800, 12'hffc};
    line_t lines[$];
    logic [31:0] scale;
    power_on(7'h00);

    // reset values
    for (int addr = 0; addr < 12'h05c; addr += 4) begin
      if (reg_mapped(12'(addr))) begin
        expected[12'(addr)] = reg_reset_value(12'(addr));
      end
    end
    check_all_registers(expected, "at reset");

    // read-write bits
    foreach (expected[addr]) begin
      if (reg_writable(addr) != 0) begin
        foreach (patterns[i]) begin
          reg_write(addr, patterns[i]);
          reg_expect(addr, patterns[i] & reg_writable(addr), "after a write");
        end
        reg_write(addr, reg_reset_value(addr));
      end
    end

    // read-only registers ignore writes
    foreach (expected[addr]) begin
      if (reg_writable(addr) == 0) begin
        reg_write(addr, 32'hffffffff);
      end
    end
    check_all_registers(expected, "after writes to read-only registers");

    // errors change nothing
    foreach (expected[addr]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != 2 && (size < 4 || addr == REG_SLICE_ID)) begin
          expect_error(1, addr, 3'(size));
          expect_error(0, addr, 3'(size));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1, addr + 12'(offset), 3'd2);
        expect_error(0, addr + 12'(offset), 3'd2);
      end
    end
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 3'd2);
      expect_error(0, unmapped[i], 3'd2);
    end
    check_all_registers(expected, "after ERROR accesses");

    // IDLE, BUSY and unselected transfers do nothing
    u_ahb.queue(1, REG_SLICE_ID, 32'h55, 3'd2, 2'd0, 1);
    u_ahb.queue(1, REG_SLICE_ID, 32'h56, 3'd2, 2'd1, 1);
    u_ahb.queue(1, REG_SLICE_ID, 32'h57, 3'd2, 2'd2, 0);
    while (u_ahb.busy()) begin
      @(posedge hclk);
    end
    hclocks(4);
    reg_expect(REG_SLICE_ID, 0, "after IDLE, BUSY and unselected writes");

    // pipelined transfers
    u_ahb.back_to_back = 1;
    u_ahb.results.delete();
    u_ahb.queue(1, REG_TARGET + 8, 32'h123, 3'd2);
    u_ahb.queue(0, REG_TARGET + 8, 0, 3'd2);
    u_ahb.queue(0, REG_ID, 0, 3'd2);
    u_ahb.queue(1, 12'h018, 0, 3'd2);
    u_ahb.queue(0, REG_TARGET + 8, 0, 3'd2);
    while (u_ahb.busy()) begin
      @(posedge hclk);
    end
    hclocks(2);
    u_ahb.back_to_back = 0;
    if (u_ahb.results.size() != 5 || u_ahb.results[1].rdata != 32'h123 || u_ahb.results[2].rdata != ID_VALUE ||
        !u_ahb.results[3].error || u_ahb.results[4].rdata != 32'h123 || u_ahb.results[0].error) begin
      model.fail("pipelined AHB transfers gave wrong results");
    end
    reg_write(REG_TARGET + 8, 512);

    // TS_INTERVAL below 256 acts as 256
    set_slice_id(7'h3e);
    reg_write(REG_TS_INTERVAL, 16);
    reg_expect(REG_TS_INTERVAL, 16, "");
    for (int i = 0; i < 150; i++) begin
      lines.push_back(any_line());
    end
    fill_lines(lines, OP_GETS, 0, 1);
    fill_lines(lines, OP_GETS, 1, 1);
    settle();
    reg_expect(REG_TS_NOW, 1, "after 300 accesses at TS_INTERVAL 16");

    // FB_INTERVAL 0 acts as 1
    reg_write(REG_FB_INTERVAL, 0);
    reg_write(REG_TARGET + 0, 4095);
    reg_write(REG_TARGET + 4, 0);
    lines.delete();
    for (int i = 0; i < 20; i++) begin
      lines.push_back(any_line());
    end
    fill_lines(lines, OP_GETS, 0, 1);
    settle();
    reg_expect(REG_FB_INTERVAL, 0, "");
    reg_expect(REG_SCALE + 0, 1, "SCALE[0] after 20 steps below target");
    reg_expect(REG_SCALE + 4, 15, "SCALE[1] after 20 steps above target");

    // counters
    check_counters();
    u_mem.inject(5, lines[0], 0);
    clocks(10);
    reg_expect(REG_STALE_FILLS, 1, "after one fill with no Read");

    // register traffic during mesh traffic
    random_pool(200);
    default_traffic();
    traffic_on = 1;
    for (int i = 0; i < 40; i++) begin
      logic [11:0] addr;
      addr = REG_TARGET + 12'(4 * random_below(4));
      value = 32'(random_below(4096));
      reg_write(addr, value);
      reg_expect(addr, value, "during traffic");
      reg_expect(REG_ID, ID_VALUE, "during traffic");
    end
    traffic_on = 0;
    settle();
    check_counters();
  endtask

  // RESETS
  task automatic reset_values_after_core_reset();
    for (int addr = 0; addr < 12'h05c; addr += 4) begin
      if (reg_mapped(12'(addr)) && addr != REG_STATUS && addr != REG_STALE_FILLS) begin
        reg_expect(12'(addr), reg_reset_value(12'(addr)), "after rst_n");
      end
    end
  endtask

  // rst_n alone in mid-traffic, with fills of the old epoch arriving during reset and initialisation.
  task automatic core_reset_in_traffic();
    int old_reads[$];
    logic [SLICE_W-1:0] id;
    int injected;
    logic [31:0] stale;
    id = slice_id;
    old_reads.delete();
    foreach (u_mem.reads[i]) begin
      if (old_reads.size() < 4) begin
        old_reads.push_back(u_mem.reads[i].txn);
      end
    end
    traffic_on = 0;
    u_mem.force_in_reset = 1;
    injected = 0;
    fork
      assert_resets(1, 0, CORE_RESET_NS);
      begin
        @(negedge rst_n);
        @(posedge clk);
        foreach (old_reads[i]) begin
          u_mem.inject(old_reads[i], any_line(), 0);
        end
        @(posedge rst_n);
        @(posedge clk);
        u_mesh.forced_header = {39'd0, any_line(), 6'd0, 2'd0, 7'd3, OP_GETS};
        u_mesh.forced_pending = 1;
        u_mem.inject(old_reads.size() != 0 ? old_reads[0] : 1, any_line(), 0);
        clocks(random_range(10, 50));
        u_mem.inject(old_reads.size() != 0 ? old_reads[old_reads.size() - 1] : 2, any_line(), 0);
      end
    join
    wait_ready();
    u_mem.force_in_reset = 0;
    u_mem.inject(7, any_line(), 0);
    clocks(8);
    reg_read(REG_STALE_FILLS, stale);
    if (stale < 1 || stale > 3) begin
      model.fail($sformatf("STALE_FILLS is %0d after one fill with no Read outstanding", stale));
    end
    reset_values_after_core_reset();
    set_slice_id(id);
  endtask

  task automatic ahb_reset_in_traffic(bit with_core);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] written;
    logic [SLICE_W-1:0] id;
    id = slice_id;
    reg_read(REG_TARGET + 8, old_value);
    written = 32'(random_below(4096));
    u_ahb.results.delete();
    u_ahb.queue(1, REG_TARGET + 8, written, 3'd2);
    hclocks(random_range(1, 8));
    if (with_core) begin
      traffic_on = 0;
    end
    assert_resets(with_core, 1, with_core ? CORE_RESET_NS : AHB_RESET_NS);
    if (!with_core && (!mesh_ready || !mem_ready)) begin
      model.fail("hresetn alone dropped a link");
    end

    // an access in the first hclk cycle after release
    u_ahb.results.delete();
    u_ahb.queue(0, REG_TARGET + 8, 0, 3'd2);
    while (u_ahb.results.size() == 0) begin
      @(posedge hclk);
    end
    value = u_ahb.results[0].rdata;
    if (!u_ahb.results[0].error) begin
      if (with_core && value != 512) begin
        model.fail($sformatf("TARGET[2] reads %0d in the first access after both resets", value));
      end
      if (!with_core && value != old_value && value != written) begin
        model.fail($sformatf("TARGET[2] reads %0d in the first access after hresetn, written %0d over %0d",
                             value, written, old_value));
      end
    end
    if (with_core) begin
      wait_ready();
      hclocks(4);
      reset_values_after_core_reset();
      set_slice_id(id);
    end else begin
      reg_read(REG_TARGET + 8, value);
      clocks(60);
      reg_expect(REG_TARGET + 8, value, "some cycles after hresetn");
      if (value != old_value && value != written) begin
        model.fail($sformatf("TARGET[2] reads %0d after hresetn, written %0d over %0d", value, written, old_value));
      end
      reg_expect(REG_SLICE_ID, 32'(id), "after hresetn alone");
    end
  endtask

  // A reset of one or both domains in each hclk cycle of one register write.
  task automatic reset_during_transfer(int kind, int offset, bit write);
    logic [SLICE_W-1:0] old_id;
    logic [SLICE_W-1:0] new_id;
    bit core;
    bit ahb;
    bit error;
    bit aborted;
    logic [31:0] value;
    core = kind != 1;
    ahb = kind != 0;
    old_id = slice_id;
    new_id = old_id ^ 7'(random_range(1, 127));
    u_ahb.results.delete();
    u_ahb.queue(write, REG_SLICE_ID, 32'(new_id), 3'd2);
    while (!u_ahb.address_active && !u_ahb.data_active) begin
      @(posedge hclk);
    end
    hclocks(offset);
    #(hclk_period_ns * real'(random_range(0, 90)) / 100.0);
    assert_resets(core, ahb, core ? CORE_RESET_NS : AHB_RESET_NS);
    while (u_ahb.results.size() == 0) begin
      @(posedge hclk);
    end
    error = u_ahb.results[0].error;
    aborted = u_ahb.results[0].aborted;
    if (!ahb && aborted) begin
      model.fail("rst_n alone aborted the AHB master");
    end
    if (!ahb && !write && !error && u_ahb.results[0].rdata != 32'(old_id)) begin
      model.fail($sformatf("read across rst_n returned %h with OKAY", u_ahb.results[0].rdata));
    end
    if (core) begin
      wait_ready();
      hclocks(4);
      reg_expect(REG_SLICE_ID, 0, $sformatf("after reset kind %0d at hclk %0d of a transfer", kind, offset));
      set_slice_id(old_id);
    end else begin
      hclocks(2);
      reg_read(REG_SLICE_ID, value);
      if (value != 32'(old_id) && !(write && value == 32'(new_id))) begin
        model.fail($sformatf("SLICE_ID reads %h after hresetn at hclk %0d, was %h, written %h",
                             value, offset, old_id, new_id));
      end
      clocks(40);
      reg_expect(REG_SLICE_ID, value, "40 cycles later");
      slice_id = SLICE_W'(value);
      set_slice_id(old_id);
    end
  endtask

  task automatic test_resets();
    int length;
    power_on(7'h61);
    reg_write(REG_SLICE_ID, 32'h61);
    length = u_ahb.wait_cycles + 3;
    note($sformatf("register write takes %0d hclk cycles", length));

    // rst_n alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      random_pool(200);
      default_traffic();
      getm_percent = 30;
      putm_percent = 40;
      max_backlog = 8;
      traffic_on = 1;
      clocks(random_range(300, 1200));
      core_reset_in_traffic();
      traffic_on = 1;
      clocks(600);
      traffic_on = 0;
      settle();
    end

    // hresetn alone and both, in mid-traffic
    for (int round = 0; round < 4; round++) begin
      random_pool(200);
      default_traffic();
      max_backlog = 8;
      traffic_on = 1;
      clocks(random_range(100, 600));
      ahb_reset_in_traffic(round % 2);
      traffic_on = 1;
      clocks(400);
      traffic_on = 0;
      settle();
    end

    // each cycle of a transfer, for each reset
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) begin
        reset_during_transfer(kind, offset, offset % 2 == 0 || kind == 1);
      end
    end
    settle();
    check_counters();
  endtask

  // RANDOM
  task automatic test_random();
    u_mesh.rdat_buffer = random_range(2, 10);
    u_mesh.snp_buffer = random_range(1, 6);
    u_mesh.rdat_delay_max = random_range(1, 8);
    u_mesh.snp_delay_max = random_range(1, 8);
    u_mesh.answer_delay_max = random_range(2, 40);
    u_mesh.gap_percent = random_range(0, 20);
    u_mem.req_buffer = random_range(1, 6);
    u_mem.wb_buffer = random_range(2, 10);
    u_mem.fill_delay_min = random_range(2, 20);
    u_mem.fill_delay_max = u_mem.fill_delay_min + random_range(0, 80);
    power_on(7'(random_range(0, 127)));
    reg_write(REG_TS_INTERVAL, random_range(256, 700));
    reg_write(REG_FB_INTERVAL, random_range(0, 64));
    for (int p = 0; p < 4; p++) begin
      reg_write(REG_TARGET + 12'(4 * p), random_range(0, 1200));
    end
    pool.delete();
    for (int i = 0; i < 48; i++) begin
      pool.push_back(new_line(i % 2 == 0 ? seed % 8 : (seed + 3) % 8));
    end
    for (int i = 0; i < 900; i++) begin
      pool.push_back(any_line());
    end
    for (int chunk = 0; chunk < 6; chunk++) begin
      default_traffic();
      hot_lines = 48;
      hot_percent = random_range(5, 40);
      fresh_percent = random_range(0, 10);
      getm_percent = random_range(5, 50);
      upgrade_percent = random_range(0, 60);
      putm_percent = random_range(5, 60);
      max_backlog = random_range(2, 10);
      u_mesh.drop_after_min = 10;
      u_mesh.drop_after_max = random_range(0, 1) != 0 ? 400 : 0;
      u_mesh.rdat_stall = random_percent(20);
      u_mem.wb_stall = random_percent(20);
      traffic_on = 1;
      clocks(300);
      u_mesh.rdat_stall = 0;
      u_mem.wb_stall = 0;
      clocks(1700);
      reg_write(REG_TARGET + 12'(4 * random_below(4)), random_range(0, 1200));
      traffic_on = 0;
      settle();
      check_counters();
    end
    note($sformatf("%0d requests, %0d returns, %0d PutAcks, %0d Reads, %0d Writes, %0d Inv, %0d FwdGetS, %0d FwdGetM, %0d BackInv",
                   u_mesh.sent_requests, model.responses, model.put_acks, model.reads, model.writes, model.snoops[SNP_INV],
                   model.snoops[SNP_FWD_GETS], model.snoops[SNP_FWD_GETM], model.snoops[SNP_BACK_INV]));
  endtask

  // PROTOCOL MODEL CASES
  // A dirty line is evicted and asked for again at once, while the Write waits for a memory credit.
  task automatic read_after_eviction(int bank);
    line_t family[$];
    slot_family(new_line(bank), slice_id, family);
    for (int i = 12; i < 16; i++) begin
      make_dirty(20 + i, family[i]);
    end
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 4; i++) begin
        line_t victim;
        victim = family[(round + i) % 12];
        if (model.state_of(40 + i, victim) == CORE_I && !model.busy(40 + i, victim)) begin
          getm(40 + i, victim);
        end
      end
      u_mem.req_stall = random_percent(50);
      clocks(random_range(0, 8));
      for (int i = 0; i < 12; i++) begin
        if (model.state_of(60, family[i]) == CORE_I && !model.busy(60, family[i])) begin
          gets(60, family[i]);
        end
      end
      clocks(random_range(20, 200));
      u_mem.req_stall = 0;
      settle();
      for (int i = 0; i < 12; i++) begin
        model.drop_shared(60, family[i]);
        if (model.state_of(40 + i % 4, family[i]) == CORE_M) begin
          putm(40 + i % 4, family[i]);
        end
      end
      settle();
    end
  endtask

  // A request behind a blocked head of its sub-bank waits until the blocking transaction ends.
  task automatic blocked_head(int bank);
    line_t x;
    line_t y;
    int y_core;
    x = new_line(bank);
    y = new_line(bank);
    gets_wait(70, y);
    for (int round = 0; round < 6; round++) begin
      getm_wait(1, x);
      u_mesh.slow_core = 1;
      u_mesh.slow_delay = 150;
      gets(2, x);
      clocks(20);
      gets(3, x);
      y_core = 80 + round;
      gets(y_core, y);
      while (model.busy(2, x)) begin
        @(posedge clk);
        if (!model.busy(y_core, y)) begin
          model.fail($sformatf("GetS of line %h in bank %0d passed a request blocked on a busy line", y, bank));
          break;
        end
      end
      settle();
      u_mesh.slow_core = -1;
      for (int core = 1; core < 4; core++) begin
        model.drop_shared(core, x);
      end
      model.drop_shared(y_core, y);
    end
  endtask

  task automatic test_protocol();
    u_mem.req_buffer = 1;
    power_on(7'h27);
    for (int bank = 0; bank < 8; bank += 3) begin
      read_after_eviction(bank);
    end
    for (int bank = 0; bank < 8; bank++) begin
      blocked_head(bank);
    end
    settle();
    check_counters();
  endtask

  // CAPACITY
  // Four lines of each of the 64 slot families of a sub-bank, whose four first-level slots are disjoint,
  // occupy every slot of the slice once. Members of one family are 512 requests apart.
  function automatic void full_slice_lines(output line_t lines[$]);
    logic [HI_W-1:0] deltas[$];
    logic [HI_W-1:0] hi;
    slot_kernel(deltas);
    hi = HI_W'(random64());
    lines.delete();
    for (int member = 0; member < 4; member++) begin
      for (int index = 0; index < SETS; index++) begin
        for (int bank = 0; bank < 8; bank++) begin
          lines.push_back(make_line(hi ^ deltas[member], IDX_W'(index) ^ way_hash(0, deltas[member]), bank, slice_id));
        end
      end
    end
  endfunction

  task automatic full_slice(output line_t lines[$]);
    int occupancy[4];
    int total;
    full_slice_lines(lines);
    fill_lines(lines, OP_GETS, 0);
    settle();
    mark();
    fill_lines(lines, OP_GETS, 64);
    settle();
    if (model.reads != read_mark) begin
      model.fail($sformatf("a full slice of 2048 lines lost %0d of them", model.reads - read_mark));
    end
    read_occupancy(occupancy);
    total = 0;
    foreach (occupancy[p]) begin
      total += occupancy[p];
    end
    if (total != 2048) begin
      model.fail($sformatf("OCCUPANCY adds up to %0d lines in a full slice", total));
    end
  endtask

  // Single misses into every sub-bank of the full slice, one at a time per sub-bank, so that each walks
  // over lines of mixed age and state while nothing else waits in its queue. A quarter of the lines are
  // first taken back by GetM. Every line is then read again by a core that holds none of them.
  task automatic walks_in_full_slice(line_t lines[$]);
    line_t owned[$];
    line_t added[$];
    foreach (lines[i]) begin
      if (i % 4 == 0) begin
        owned.push_back(lines[i]);
      end
    end
    fill_lines(owned, OP_GETM, 32);
    for (int round = 0; round < 24; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        line_t incoming;
        incoming = new_line(bank);
        getm(96 + bank, incoming);
        added.push_back(incoming);
      end
      clocks(random_range(40, 80));
    end
    settle();
    fill_lines(lines, OP_GETS, 16);
    fill_lines(added, OP_GETS, 0);
    settle();
  endtask

  // A miss opened while the given number of Inv transactions wait for their InvAcks in every sub-bank,
  // so that it takes that entry of the transaction table. The slot family's first line sits in one of the
  // miss's four slots and must survive the miss's install and completion.
  task automatic miss_behind_invalidations(int depth);
    line_t family[8][$];
    line_t shared[$];
    line_t first[$];
    line_t second[$];
    int waited;
    bit pending;
    for (int bank = 0; bank < 8; bank++) begin
      slot_family(new_line(bank), slice_id, family[bank]);
      first.push_back(family[bank][0]);
      second.push_back(family[bank][1]);
      for (int i = 0; i < depth; i++) begin
        shared.push_back(new_line(bank));
      end
    end
    fill_lines(shared, OP_GETS, 1);
    for (int i = 0; i < 8; i++) begin
      gets(17, first[i]);
    end
    settle();

    // invalidations held, then the miss
    u_mesh.hold_answers = 1;
    foreach (shared[i]) begin
      getm(40 + i, shared[i]);
    end
    for (int i = 0; i < 8; i++) begin
      gets(100, second[i]);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      pending = 0;
      foreach (second[i]) begin
        pending |= model.busy(100, second[i]);
      end
    end while (pending && waited < 800);
    if (pending) begin
      note($sformatf("a miss behind %0d held invalidations was still open when the InvAcks were released", depth));
    end
    u_mesh.hold_answers = 0;
    settle();

    // both lines read again
    for (int i = 0; i < 8; i++) begin
      gets(101, first[i]);
      gets(102, second[i]);
    end
    settle();
  endtask

  task automatic test_capacity();
    line_t lines[$];
    power_on(7'h19);
    reg_write(REG_TS_INTERVAL, 256);
    full_slice(lines);
    walks_in_full_slice(lines);
    check_counters();

    restart_core(7'h19);
    for (int depth = 1; depth <= 6; depth++) begin
      miss_behind_invalidations(depth);
    end
    check_counters();
  endtask

  // WORKLOAD
  task automatic test_workload();
    line_t working[$];
    int data_flits;
    int window;
    int idle_cycles;
    real gbps;
    u_mesh.rdat_buffer = 8;
    u_mesh.snp_buffer = 8;
    u_mesh.rdat_delay_min = 1;
    u_mesh.rdat_delay_max = 2;
    u_mesh.answer_delay_min = 2;
    u_mesh.answer_delay_max = 8;
    u_mem.req_buffer = 8;
    u_mem.wb_buffer = 16;
    u_mem.fill_delay_min = 20;
    u_mem.fill_delay_max = 40;
    power_on(7'h5a);
    reg_write(REG_TS_INTERVAL, 256);

    // working set, spread evenly over the sub-banks
    for (int i = 0; i < 1536; i++) begin
      working.push_back(new_line(i % 8));
    end
    fill_lines(working, OP_GETS, 0);
    foreach (working[i]) begin
      model.drop_shared(i % CORES, working[i]);
    end

    // hits with a stream of misses that walk in every sub-bank
    pool = working;
    default_traffic();
    fresh_percent = 12;
    getm_percent = 6;
    upgrade_percent = 0;
    putm_percent = 0;
    drop_percent = 100;
    max_backlog = 8;
    u_mesh.drop_after_min = 20;
    u_mesh.drop_after_max = 300;
    rotate_banks = 1;
    traffic_on = 1;
    clocks(2000);

    // steady window
    window = 6000;
    data_flits = 0;
    idle_cycles = 0;
    repeat (window) begin
      @(posedge clk);
      if (mesh_rdat_valid && (mesh_rdat_hdr[3:0] == RET_DATA_S || mesh_rdat_hdr[3:0] == RET_DATA_M)) begin
        data_flits++;
      end
      if (!mesh_rdat_valid) begin
        idle_cycles++;
      end
    end
    gbps = real'(data_flits) * 32.0 / (real'(window) * period_ns);
    $display("return window %0d cycles, %0d without a return flit", window, idle_cycles);
    $display("FIGURE return_gbps %0.3f", gbps);
    $display("misses %0d writes %0d snoops %0d over the run", u_mem.read_count, u_mem.write_count, u_mesh.snoops_seen);
    traffic_on = 0;
    settle();
    check_counters();
  endtask

  // SCAN ENABLE IN FUNCTIONAL MODE
  task automatic expect_reads(int count, string what);
    if (model.reads - read_mark != count) begin
      model.fail($sformatf("%s: %0d Reads, expected %0d", what, model.reads - read_mark, count));
    end
  endtask

  task automatic wait_lines(int cores[$], line_t lines[$]);
    foreach (lines[i]) begin
      wait_core(cores[i], lines[i]);
    end
  endtask

  // Functional traffic with test_mode low and scan_en high from time 0. +scan_en=0 runs the same traffic with
  // scan_en low.
  task automatic test_scan_enable();
    int scan_level;
    line_t lines[$];
    line_t sent[$];
    int cores[$];
    scan_level = 1;
    void'($value$plusargs("scan_en=%d", scan_level));
    test_mode = 0;
    scan_en = scan_level != 0;
    cycle_limit = 40000;
    u_mem.fill_delay_min = 20;
    u_mem.fill_delay_max = 40;
    power_on(7'h33);
    note($sformatf("test_mode %0d scan_en %0d", test_mode, scan_en));

    // four lines in every sub-bank
    for (int i = 0; i < 32; i++) begin
      lines.push_back(new_line(i % 8));
    end

    // GetS from three groups, one every four cycles
    mark();
    for (int round = 0; round < 3; round++) begin
      foreach (lines[i]) begin
        gets(40 * round + i, lines[i]);
        cores.push_back(40 * round + i);
        sent.push_back(lines[i]);
        clocks(4);
      end
    end
    wait_lines(cores, sent);
    settle();
    expect_reads(lines.size(), "GetS from three groups");
    expect_no_snoops("GetS from three groups");

    // GetM on lines shared by three groups, then PutM and GetS of the new value
    mark();
    cores.delete();
    sent.delete();
    for (int i = 0; i < 8; i++) begin
      getm(120 + i, lines[i]);
      cores.push_back(120 + i);
      sent.push_back(lines[i]);
      clocks(4);
    end
    wait_lines(cores, sent);
    foreach (sent[i]) begin
      putm(cores[i], sent[i]);
      clocks(4);
    end
    wait_lines(cores, sent);
    for (int i = 0; i < 8; i++) begin
      gets(64 + i, sent[i]);
      cores[i] = 64 + i;
      clocks(4);
    end
    wait_lines(cores, sent);
    settle();
    expect_snoops(SNP_INV, 24, "GetM on lines shared by three groups");
    expect_snoops(SNP_FWD_GETS, 0, "GetS on dirty lines");
    expect_reads(0, "GetM, PutM and GetS");

    // GetM on lines shared by three groups, then GetS on the owned lines
    mark();
    cores.delete();
    sent.delete();
    for (int i = 8; i < 16; i++) begin
      getm(104 + i, lines[i]);
      cores.push_back(104 + i);
      sent.push_back(lines[i]);
      clocks(4);
    end
    wait_lines(cores, sent);
    foreach (sent[i]) begin
      gets(72 + i, sent[i]);
      cores[i] = 72 + i;
      clocks(4);
    end
    wait_lines(cores, sent);
    settle();
    expect_snoops(SNP_INV, 24, "GetM on lines shared by three groups");
    expect_snoops(SNP_FWD_GETS, 8, "GetS on owned lines");
    expect_reads(0, "GetM and GetS on owned lines");
    check_counters();

    // random traffic on these lines and fresh ones
    pool = lines;
    default_traffic();
    fresh_percent = 10;
    getm_percent = 30;
    putm_percent = 40;
    run_traffic(4000);
    settle();
    check_counters();
    reg_expect(REG_ID, ID_VALUE, "after traffic");
    reg_expect(REG_SLICE_ID, 32'h33, "after traffic");
    note($sformatf("%0d requests, %0d returns, %0d Reads, %0d Writes, %0d Inv, %0d FwdGetS, %0d FwdGetM, %0d BackInv",
                   u_mesh.sent_requests, model.responses, model.reads, model.writes, model.snoops[SNP_INV],
                   model.snoops[SNP_FWD_GETS], model.snoops[SNP_FWD_GETM], model.snoops[SNP_BACK_INV]));
  endtask

  // NEXT SEED
  // The next seed starts at a falling edge of clk, which stands for time 0 of a run of its own, with both
  // resets asserted, the inputs gated, and the model, agents and bench settings as declared. The agents'
  // outputs are left to their own processes, which drive them idle at the next clk edge. Writing them here,
  // or an error count of this process in finish_run, made Verilator order the clocked processes differently
  // and changed the random draws of every run.
  task automatic restart_clocks();
    clocks_stopped = 0;
    clocks_held = 1;
    wait (clocks_stopped == 2);
    @(negedge clk);
    clocks_held = 0;
    ->clocks_start;
  endtask

  task automatic next_seed();
    int errors;
    seed++;
    restart_clocks();

    // resets and inputs
    rst_n = 0;
    hresetn = 0;
    armed = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // The new model carries the errors of the earlier seeds, so that finish_run judges them all.
    errors = model.errors;
    model = new();
    model.errors = errors;
    model.error_limit += errors;
    u_mesh.start_over();
    u_mem.start_over();
    u_ahb.start_over();

    // bench state
    cycle = 0;
    age_limit = 8000;
    cycle_limit = 400000;
    slice_id = 7'h00;
    rst_release_cycle = 0;
    traffic_on = 0;
    pool.delete();
    default_traffic();
    traffic_sent = 0;
    next_bank = 0;
    foreach (snoop_mark[i]) begin
      snoop_mark[i] = 0;
    end
    write_mark = 0;
    read_mark = 0;
  endtask

  // TEST SELECTION
  // +seeds=N runs the seeds from +seed to +seed plus N - 1 one after another, each from its own power-on.
  initial begin
    model = new();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("test=%s", test_name));
    for (int run = 0; run < seeds; run++) begin
      int errors_before;
      if (run != 0) begin
        next_seed();
      end
      errors_before = model.errors;
      seed_random(seed);
      model.trace = $test$plusargs("trace");
      $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "coherence": test_coherence();
        "walks": test_walks();
        "collisions": test_collisions();
        "credits": test_credits();
        "ahb": test_ahb();
        "resets": test_resets();
        "random": test_random();
        "protocol": test_protocol();
        "capacity": test_capacity();
        "scan_enable": test_scan_enable();
        default: model.fail($sformatf("unknown test %s", test_name));
      endcase
      if (seeds > 1) begin
        finish_seed(errors_before);
      end
    end
    finish_run();
  end

endmodule
