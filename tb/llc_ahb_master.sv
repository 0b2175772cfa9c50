module llc_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import llc_ref_model_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  typedef struct {
    bit select;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
  } command_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int wait_cycles;
  } result_t;

  // SETTINGS
  bit back_to_back = 0;             // next address phase during the current data phase
  int timeout = 200;

  // STATE
  command_t commands[$];
  result_t results[$];
  bit address_active = 0;
  command_t address_command;
  bit data_active = 0;
  command_t data_command;
  bit error_first = 0;
  int wait_cycles = 0;
  longint unsigned hcycle = 0;
  bit zero_wait_check = 0;

  assign ahb_hready = ahb_hreadyout;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // START OVER
  // Settings and state back to their declared values, for the next seed of a run.
  function automatic void start_over();
    back_to_back = 0;
    timeout = 200;
    commands.delete();
    results.delete();
    address_active = 0;
    data_active = 0;
    error_first = 0;
    wait_cycles = 0;
    hcycle = 0;
    zero_wait_check = 0;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 0;
    ahb_haddr <= '0;
  endfunction

  function automatic bit busy();
    return commands.size() != 0 || address_active || data_active;
  endfunction

  always @(posedge hclk) begin
    hcycle++;
    if (!hresetn) begin
      if (data_active) begin
        result_t result;
        result.rdata = '0;
        result.error = 0;
        result.aborted = 1;
        result.wait_cycles = wait_cycles;
        results.push_back(result);
      end
      if (address_active && address_command.trans[1] && address_command.select) begin
        result_t result;
        result.rdata = '0;
        result.error = 0;
        result.aborted = 1;
        result.wait_cycles = 0;
        results.push_back(result);
      end
      data_active = 0;
      address_active = 0;
      error_first = 0;
      zero_wait_check = 0;
      drive_idle();
    end else begin

      // IDLE or unselected transfers get a zero-wait OKAY
      if (zero_wait_check && (!ahb_hreadyout || ahb_hresp)) begin
        model.fail("AHB idle or unselected transfer did not get a zero-wait OKAY");
      end
      zero_wait_check = 0;

      // data phase
      if (data_active) begin
        if (ahb_hreadyout) begin
          result_t result;
          if (ahb_hresp && !error_first) begin
            model.fail($sformatf("AHB ERROR at %h without its first cycle", data_command.addr));
          end
          if (!ahb_hresp && error_first) begin
            model.fail($sformatf("AHB ERROR at %h not held for its second cycle", data_command.addr));
          end
          result.rdata = ahb_hrdata;
          result.error = ahb_hresp;
          result.aborted = 0;
          result.wait_cycles = wait_cycles;
          results.push_back(result);
          data_active = 0;
          error_first = 0;
        end else begin
          if (error_first) begin
            model.fail($sformatf("AHB ERROR at %h longer than two cycles", data_command.addr));
          end
          error_first = ahb_hresp;
          wait_cycles++;
          if (wait_cycles > timeout) begin
            model.fail($sformatf("AHB access to %h never completed", data_command.addr));
            data_active = 0;
          end
        end
      end

      // address phase taken
      if (address_active && ahb_hreadyout) begin
        address_active = 0;
        if (address_command.select && address_command.trans[1]) begin
          data_active = 1;
          data_command = address_command;
          wait_cycles = 0;
          error_first = 0;
          ahb_hwdata <= address_command.wdata;
        end else begin
          zero_wait_check = 1;
          begin
            result_t result;
            result.rdata = '0;
            result.error = 0;
            result.aborted = 0;
            result.wait_cycles = 0;
            results.push_back(result);
          end
        end
      end

      // next address phase
      if (!address_active) begin
        if (commands.size() != 0 && (back_to_back || !data_active)) begin
          address_command = commands.pop_front();
          address_active = 1;
          ahb_hsel <= address_command.select;
          ahb_htrans <= address_command.trans;
          ahb_hwrite <= address_command.write;
          ahb_haddr <= address_command.addr;
          ahb_hsize <= address_command.size;
        end else begin
          drive_idle();
        end
      end
    end
  end

  function automatic void queue(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                logic [1:0] trans = NONSEQ, bit select = 1);
    command_t command;
    command.select = select;
    command.write = write;
    command.addr = addr;
    command.size = size;
    command.trans = trans;
    command.wdata = wdata;
    commands.push_back(command);
  endfunction

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    result_t result;
    results.delete();
    queue(write, addr, wdata, size);
    while (results.size() == 0) begin
      @(posedge hclk);
    end
    result = results.pop_front();
    rdata = result.rdata;
    error = result.error;
    aborted = result.aborted;
  endtask

endmodule
