module fbc_ahb_master
  import fbc_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        progress
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    int id;
    bit reset;                             // hold hresetn low for length cycles instead of a transfer
    int length;
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
  } command_t;

  command_t commands [$];
  command_t address_phase;
  command_t data_phase;
  bit address_busy = 0;
  bit data_busy = 0;
  int reset_left = 0;
  int next_id = 1;
  logic [31:0] results [int];
  longint cycle = 0;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    progress = 0;
    address_phase = '{default: 0};
    data_phase = '{default: 0};
  end

  // QUEUE
  function automatic int push(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2,
                              bit select = 1, logic [1:0] trans = NONSEQ);
    command_t command;
    command = '{id: next_id, reset: 0, length: 0, select: select, trans: trans, write: write, addr: addr,
                data: data, size: size};
    next_id++;
    commands.push_back(command);
    return command.id;
  endfunction

  function automatic int push_reset(int length);
    command_t command;
    command = '{default: 0};
    command.id = next_id;
    command.reset = 1;
    command.length = length;
    next_id++;
    commands.push_back(command);
    return command.id;
  endfunction

  task automatic finish(int id, output logic [31:0] data);
    while (!results.exists(id)) @(posedge hclk);
    data = results[id];
    results.delete(id);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] ignored;
    finish(push(1, addr, data, size), ignored);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    finish(push(0, addr, '0), data);
  endtask

  task automatic reset(int length);
    logic [31:0] ignored;
    finish(push_reset(length), ignored);
  endtask

  // Asserts hresetn at once, between bus clock edges, and releases it at the given edge after.
  // The release stays on an edge because the system releases hresetn synchronously.
  function automatic int reset_at_once(int length);
    if (commands.size() > 0 || address_busy || data_busy || reset_left > 0)
      fail("ahb", "asynchronous bus reset asked for while the bus is busy");
    address_phase = '{default: 0};
    address_phase.id = next_id;
    address_phase.reset = 1;
    address_phase.length = length;
    next_id++;
    reset_left = length;
    hresetn = 0;
    drive_idle();
    return address_phase.id;
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic void drive_idle();
    hsel <= 0;
    htrans <= IDLE;
    hwrite <= 0;
  endfunction

  function automatic void start(command_t command);
    hsel <= command.select;
    haddr <= command.addr;
    htrans <= command.trans;
    hwrite <= command.write;
    hsize <= command.size;
    address_phase = command;
    address_busy = 1;
  endfunction

  // PIPELINE
  always @(posedge hclk) begin
    cycle++;
    progress <= 0;

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        hresetn <= 1;
        results[address_phase.id] = '0;
        address_busy = 0;
        if (commands.size() > 0 && !commands[0].reset) start(commands.pop_front());
      end
    end else if (!hreadyout && (address_busy || data_busy)) begin
      // A zero-wait slave never stretches a transfer; the bus simply waits if it does.
      fail("ahb", "transfer stretched by hreadyout low");
    end else begin
      if (data_busy) begin
        if (!data_phase.write) results[data_phase.id] = hrdata;
        else results[data_phase.id] = '0;
        if (hresp) fail("ahb", $sformatf("error response at %03h", data_phase.addr));
        data_busy = 0;
        progress <= 1;
      end
      if (address_busy) begin
        if (address_phase.select && address_phase.trans == NONSEQ) begin
          data_phase = address_phase;
          data_busy = 1;
          hwdata <= address_phase.write ? address_phase.data : {$urandom};
        end else begin
          results[address_phase.id] = '0;
          hwdata <= {$urandom};
        end
        address_busy = 0;
      end
      if (commands.size() > 0 && commands[0].reset && !data_busy) begin
        address_phase = commands.pop_front();
        reset_left = address_phase.length;
        hresetn <= 0;
        drive_idle();
      end else if (commands.size() > 0 && !commands[0].reset) begin
        start(commands.pop_front());
      end else begin
        drive_idle();
      end
    end
  end

endmodule
