module llc_mesh_agent (
  input  logic         clk,
  input  logic         mesh_ready,
  output logic         mesh_req_valid,
  output logic         mesh_req_vc,
  output logic [95:0]  mesh_req_data,
  input  logic [1:0]   mesh_req_credit,
  output logic         mesh_wdat_valid,
  output logic         mesh_wdat_vc,
  output logic [255:0] mesh_wdat_data,
  input  logic [1:0]   mesh_wdat_credit,
  input  logic         mesh_rdat_valid,
  input  logic [49:0]  mesh_rdat_hdr,
  input  logic [255:0] mesh_rdat_data,
  output logic         mesh_rdat_credit,
  input  logic         mesh_snp_valid,
  input  logic [63:0]  mesh_snp_data,
  output logic         mesh_snp_credit
);

  import llc_pkg::*;
  import llc_tb_pkg::*;
  import llc_ref_model_pkg::*;

  localparam int SLICE_CREDITS = 4;

  typedef struct {
    logic [95:0] header;
    int core;
    logic [3:0] op;
    int part;
    line_t la;
    int answer;                     // answer number, -1 for a request
  } message_t;

  typedef struct {
    logic [255:0] data;
    int answer;
  } flit_t;

  typedef struct {
    longint unsigned due;
    logic [95:0] header;
    bit with_data;
    line_t la;
    longint unsigned token;
    logic [2:0] op;
    int txn;
    int request_id;
  } delayed_answer_t;

  typedef struct {
    logic [2:0] op;
    bit group;
    int dest;
    int txn;
    line_t la;
  } snoop_t;

  typedef struct {
    longint unsigned due;
    int core;
    line_t la;
  } drop_t;

  // SETTINGS
  int rdat_buffer = 8;              // return flit credits handed out after a restart
  int rdat_delay_min = 1;
  int rdat_delay_max = 3;
  bit rdat_stall = 0;
  int snp_buffer = 4;
  int snp_delay_min = 1;
  int snp_delay_max = 3;
  bit snp_stall = 0;
  int answer_delay_min = 2;
  int answer_delay_max = 10;
  int slow_core = -1;               // this core, or its group, answers after slow_delay
  int slow_delay = 0;
  bit hold_requests = 0;
  bit hold_answers = 0;
  int held_core = -1;               // answers of this core wait until it is cleared
  bit hold_putm_data = 0;
  bit hold_answer_data = 0;
  int gap_percent = 0;
  int drop_after_min = 0;           // silent drop of a shared copy after DataS, 0 keeps it
  int drop_after_max = 0;

  // STATE
  message_t request_queue[$];
  message_t answer_queue[$];
  flit_t putm_flits[$];
  flit_t answer_flits[$];
  delayed_answer_t delayed[$];
  snoop_t deferred[$];
  drop_t drops[$];
  int answer_parts[int];
  delayed_answer_t answer_info[int];
  int next_answer = 0;

  int req_credits[2] = '{0, 0};
  int wdat_credits[2] = '{0, 0};
  int rdat_owed = 0;
  int snp_owed = 0;
  int rdat_held = 0;
  int snp_held = 0;
  longint unsigned rdat_returns[$];
  longint unsigned snp_returns[$];
  bit ready_q = 0;
  longint unsigned cycle = 0;

  bit rdat_open = 0;
  logic [49:0] rdat_first_header = '0;
  logic [255:0] rdat_first_data = '0;

  // STATISTICS
  longint unsigned data_flits = 0;
  longint unsigned put_ack_flits = 0;
  longint unsigned sent_requests = 0;
  longint unsigned credit_wait_cycles = 0;
  longint unsigned snoops_seen = 0;
  longint unsigned last_send_cycle = 0;
  longint unsigned last_data_cycle = 0;   // cycle of the latest first return flit
  int last_data_core = -1;
  line_t last_data_line = '0;
  bit log_sends = 0;
  longint unsigned send_log[$];

  // A message driven in the next cycle whatever the credits and mesh_ready say.
  bit forced_pending = 0;
  logic [95:0] forced_header = '0;

  initial begin
    mesh_req_valid = 0;
    mesh_req_vc = 0;
    mesh_req_data = '0;
    mesh_wdat_valid = 0;
    mesh_wdat_vc = 0;
    mesh_wdat_data = '0;
    mesh_rdat_credit = 0;
    mesh_snp_credit = 0;
  end

  // START OVER
  // Settings, state and statistics back to their declared values, for the next seed of a run.
  function automatic void start_over();
    rdat_buffer = 8;
    rdat_delay_min = 1;
    rdat_delay_max = 3;
    rdat_stall = 0;
    snp_buffer = 4;
    snp_delay_min = 1;
    snp_delay_max = 3;
    snp_stall = 0;
    answer_delay_min = 2;
    answer_delay_max = 10;
    slow_core = -1;
    slow_delay = 0;
    hold_requests = 0;
    hold_answers = 0;
    held_core = -1;
    hold_putm_data = 0;
    hold_answer_data = 0;
    gap_percent = 0;
    drop_after_min = 0;
    drop_after_max = 0;

    request_queue.delete();
    answer_queue.delete();
    putm_flits.delete();
    answer_flits.delete();
    delayed.delete();
    deferred.delete();
    drops.delete();
    answer_parts.delete();
    answer_info.delete();
    next_answer = 0;
    req_credits = '{0, 0};
    wdat_credits = '{0, 0};
    rdat_owed = 0;
    snp_owed = 0;
    rdat_held = 0;
    snp_held = 0;
    rdat_returns.delete();
    snp_returns.delete();
    ready_q = 0;
    cycle = 0;
    rdat_open = 0;
    rdat_first_header = '0;
    rdat_first_data = '0;

    data_flits = 0;
    put_ack_flits = 0;
    sent_requests = 0;
    credit_wait_cycles = 0;
    snoops_seen = 0;
    last_send_cycle = 0;
    last_data_cycle = 0;
    last_data_core = -1;
    last_data_line = '0;
    log_sends = 0;
    send_log.delete();
    forced_pending = 0;
    forced_header = '0;
  endfunction

  // CORE REQUESTS
  function automatic bit send(int core, logic [3:0] op, int part, line_t la);
    message_t message;
    longint unsigned token;
    if (!model.can_issue(core, op, la)) begin
      return 0;
    end
    token = model.issue(core, op, la);
    if (op == OP_PUTM) begin
      part = 0;
    end
    message.header = {39'd0, la, 6'd0, 2'(part), 7'(core), op};
    message.core = core;
    message.op = op;
    message.part = part;
    message.la = la;
    message.answer = -1;
    request_queue.push_back(message);
    if (op == OP_PUTM) begin
      flit_t flit;
      flit.answer = -1;
      flit.data = line_flit(la, token, 0);
      putm_flits.push_back(flit);
      flit.data = line_flit(la, token, 1);
      putm_flits.push_back(flit);
    end
    return 1;
  endfunction

  function automatic int backlog();
    return request_queue.size();
  endfunction

  function automatic bit idle();
    return request_queue.size() == 0 && answer_queue.size() == 0 && putm_flits.size() == 0 &&
           answer_flits.size() == 0 && delayed.size() == 0 && deferred.size() == 0;
  endfunction

  function automatic bit gap();
    return gap_percent != 0 && random_percent(gap_percent);
  endfunction

  function automatic void flush();
    request_queue.delete();
    answer_queue.delete();
    putm_flits.delete();
    answer_flits.delete();
    delayed.delete();
    deferred.delete();
    drops.delete();
    answer_parts.delete();
    answer_info.delete();
    rdat_returns.delete();
    snp_returns.delete();
    req_credits = '{0, 0};
    wdat_credits = '{0, 0};
    rdat_owed = 0;
    snp_owed = 0;
    rdat_held = 0;
    snp_held = 0;
    rdat_open = 0;
    model.restart();
  endfunction

  function automatic void part_sent(int answer);
    if (answer < 0 || !answer_parts.exists(answer)) begin
      return;
    end
    answer_parts[answer]--;
    if (answer_parts[answer] == 0) begin
      model.answer_sent(answer_info[answer].txn, answer_info[answer].la, answer_info[answer].request_id);
      answer_parts.delete(answer);
      answer_info.delete(answer);
    end
  endfunction

  // CREDITS FROM THE SLICE
  function automatic void take_credits();
    for (int k = 0; k < 2; k++) begin
      if (mesh_req_credit[k]) begin
        req_credits[k]++;
        if (req_credits[k] > SLICE_CREDITS) begin
          model.fail($sformatf("mesh_req channel %0d credit count %0d is above %0d", k, req_credits[k], SLICE_CREDITS));
          req_credits[k] = SLICE_CREDITS;
        end
      end
      if (mesh_wdat_credit[k]) begin
        wdat_credits[k]++;
        if (wdat_credits[k] > SLICE_CREDITS) begin
          model.fail($sformatf("mesh_wdat channel %0d credit count %0d is above %0d", k, wdat_credits[k], SLICE_CREDITS));
          wdat_credits[k] = SLICE_CREDITS;
        end
      end
    end
  endfunction

  // RETURNS
  function automatic void take_return();
    logic [3:0] op;
    int core;
    line_t la;
    if (!mesh_rdat_valid) begin
      if (rdat_open) begin
        model.fail("DataS or DataM without its second flit in the next cycle");
        rdat_open = 0;
      end
      return;
    end
    if (rdat_held == 0) begin
      model.fail("mesh_rdat flit without a credit");
    end else begin
      rdat_held--;
    end
    rdat_returns.push_back(cycle + 64'(random_range(rdat_delay_min, rdat_delay_max)));
    op = mesh_rdat_hdr[3:0];
    core = int'(mesh_rdat_hdr[10:4]);
    la = mesh_rdat_hdr[49:12];

    if (rdat_open) begin
      if (mesh_rdat_hdr[11] != 1'b1 || {mesh_rdat_hdr[49:12], mesh_rdat_hdr[10:0]} !=
          {rdat_first_header[49:12], rdat_first_header[10:0]}) begin
        model.fail($sformatf("second return flit header %h after %h", mesh_rdat_hdr, rdat_first_header));
      end
      rdat_open = 0;
      data_flits += 2;
      model.on_return(core, op, la, rdat_first_data, mesh_rdat_data);
      if (op == RET_DATA_M) begin
        for (int i = 0; i < deferred.size(); i++) begin
          if (deferred[i].dest == core && deferred[i].la == la) begin
            handle_snoop(deferred[i]);
            deferred.delete(i);
            i--;
          end
        end
      end
      if (op == RET_DATA_S && drop_after_max != 0) begin
        drop_t drop;
        drop.due = cycle + 64'(random_range(drop_after_min, drop_after_max));
        drop.core = core;
        drop.la = la;
        drops.push_back(drop);
      end
      return;
    end

    if (mesh_rdat_hdr[11] != 1'b0) begin
      model.fail($sformatf("return starts with flit 1, header %h", mesh_rdat_hdr));
      return;
    end
    case (op)
      RET_DATA_S, RET_DATA_M: begin
        rdat_open = 1;
        last_data_cycle = cycle;
        last_data_core = core;
        last_data_line = la;
        rdat_first_header = mesh_rdat_hdr;
        rdat_first_data = mesh_rdat_data;
      end
      RET_PUT_ACK: begin
        put_ack_flits++;
        model.on_return(core, op, la, mesh_rdat_data, '0);
      end
      default: model.fail($sformatf("return with op %0d", op));
    endcase
  endfunction

  // SNOOPS
  function automatic void handle_snoop(snoop_t snoop);
    snoop_answer_t answer;
    delayed_answer_t pending;
    answer = model.on_snoop(snoop.op, snoop.group, snoop.dest, snoop.txn, snoop.la);
    if (!answer.legal) begin
      return;
    end
    pending.due = cycle + 64'(random_range(answer_delay_min, answer_delay_max));
    if (slow_core >= 0 && (snoop.group ? core_group(slow_core) == snoop.dest : slow_core == snoop.dest)) begin
      pending.due = cycle + 64'(slow_delay);
    end
    pending.header = {39'd0, snoop.la, 6'(snoop.txn), 2'd0, 7'(answer.answer_core),
                      answer.with_data ? OP_OWNER_DATA : OP_INV_ACK};
    pending.with_data = answer.with_data;
    pending.la = snoop.la;
    pending.token = answer.token;
    pending.op = snoop.op;
    pending.txn = snoop.txn;
    pending.request_id = answer.request_id;
    delayed.push_back(pending);
  endfunction

  function automatic void take_snoop();
    snoop_t snoop;
    if (!mesh_snp_valid) begin
      return;
    end
    snoops_seen++;
    if (snp_held == 0) begin
      model.fail("mesh_snp message without a credit");
    end else begin
      snp_held--;
    end
    snp_returns.push_back(cycle + 64'(random_range(snp_delay_min, snp_delay_max)));
    snoop.op = mesh_snp_data[2:0];
    snoop.group = mesh_snp_data[3];
    snoop.dest = snoop.group ? int'(mesh_snp_data[7:4]) : int'(mesh_snp_data[10:4]);
    snoop.txn = int'(mesh_snp_data[16:11]);
    snoop.la = mesh_snp_data[54:17];
    if (mesh_snp_data[63:55] != '0 || (snoop.group && mesh_snp_data[10:8] != '0)) begin
      model.fail($sformatf("snoop %h has reserved bits set", mesh_snp_data));
    end
    if (model.must_defer(snoop.op, snoop.group, snoop.dest, snoop.la)) begin
      model.log($sformatf("snoop op %0d to core %0d line %h waits for its DataM", snoop.op, snoop.dest, snoop.la));
      deferred.push_back(snoop);
    end else begin
      handle_snoop(snoop);
    end
  endfunction

  function automatic void release_answers();
    for (int i = 0; i < delayed.size(); i++) begin
      if (delayed[i].due <= cycle && int'(delayed[i].header[10:4]) != held_core) begin
        message_t message;
        int answer;
        answer = next_answer;
        next_answer++;
        answer_parts[answer] = delayed[i].with_data ? 3 : 1;
        answer_info[answer] = delayed[i];
        message.header = delayed[i].header;
        message.core = int'(delayed[i].header[10:4]);
        message.op = delayed[i].header[3:0];
        message.part = 0;
        message.la = delayed[i].la;
        message.answer = answer;
        answer_queue.push_back(message);
        if (delayed[i].with_data) begin
          flit_t flit;
          flit.answer = answer;
          flit.data = line_flit(delayed[i].la, delayed[i].token, 0);
          answer_flits.push_back(flit);
          flit.data = line_flit(delayed[i].la, delayed[i].token, 1);
          answer_flits.push_back(flit);
        end
        delayed.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void silent_drops();
    while (drops.size() != 0 && drops[0].due <= cycle) begin
      if (!model.busy(drops[0].core, drops[0].la)) begin
        model.drop_shared(drops[0].core, drops[0].la);
      end
      void'(drops.pop_front());
    end
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    cycle++;
    mesh_req_valid <= 0;
    mesh_wdat_valid <= 0;
    mesh_rdat_credit <= 0;
    mesh_snp_credit <= 0;

    if (!mesh_ready) begin
      if (ready_q) begin
        flush();
      end
      ready_q = 0;
      if (mesh_rdat_valid || mesh_snp_valid) begin
        model.fail("mesh_rdat or mesh_snp valid while mesh_ready is low");
      end
      if (mesh_req_credit != 0 || mesh_wdat_credit != 0) begin
        model.fail("mesh credit returned while mesh_ready is low");
      end
    end else begin
      if (!ready_q) begin
        rdat_owed = rdat_buffer;
        snp_owed = snp_buffer;
      end
      ready_q = 1;
      take_credits();
      take_return();
      take_snoop();
      release_answers();
      silent_drops();

      // credits to the slice
      if (rdat_owed > 0) begin
        rdat_owed--;
        rdat_held++;
        mesh_rdat_credit <= 1;
      end else if (!rdat_stall && rdat_returns.size() != 0 && rdat_returns[0] <= cycle) begin
        void'(rdat_returns.pop_front());
        rdat_held++;
        mesh_rdat_credit <= 1;
      end
      if (snp_owed > 0) begin
        snp_owed--;
        snp_held++;
        mesh_snp_credit <= 1;
      end else if (!snp_stall && snp_returns.size() != 0 && snp_returns[0] <= cycle) begin
        void'(snp_returns.pop_front());
        snp_held++;
        mesh_snp_credit <= 1;
      end

      // message, answers first
      if (answer_queue.size() != 0 && req_credits[1] > 0 && !hold_answers && !gap()) begin
        message_t message;
        message = answer_queue.pop_front();
        req_credits[1]--;
        mesh_req_valid <= 1;
        mesh_req_vc <= 1;
        mesh_req_data <= message.header;
        part_sent(message.answer);
      end else if (request_queue.size() != 0 && !hold_requests) begin
        if (req_credits[0] == 0) begin
          credit_wait_cycles++;
        end else if (!gap()) begin
          message_t message;
          message = request_queue.pop_front();
          req_credits[0]--;
          mesh_req_valid <= 1;
          mesh_req_vc <= 0;
          mesh_req_data <= message.header;
          if (message.answer == -1) begin
            model.request_sent(message.core, message.op, message.part, message.la);
          end
          sent_requests++;
          last_send_cycle = cycle;
          if (log_sends) begin
            send_log.push_back(cycle);
          end
        end
      end

      // data flit, answer data first
      if (answer_flits.size() != 0 && wdat_credits[1] > 0 && !hold_answer_data && !gap()) begin
        flit_t flit;
        flit = answer_flits.pop_front();
        wdat_credits[1]--;
        mesh_wdat_valid <= 1;
        mesh_wdat_vc <= 1;
        mesh_wdat_data <= flit.data;
        part_sent(flit.answer);
      end else if (putm_flits.size() != 0 && wdat_credits[0] > 0 && !hold_putm_data && !gap()) begin
        flit_t flit;
        flit = putm_flits.pop_front();
        wdat_credits[0]--;
        mesh_wdat_valid <= 1;
        mesh_wdat_vc <= 0;
        mesh_wdat_data <= flit.data;
      end
    end

    if (forced_pending) begin
      forced_pending = 0;
      mesh_req_valid <= 1;
      mesh_req_vc <= 0;
      mesh_req_data <= forced_header;
    end
  end

endmodule
