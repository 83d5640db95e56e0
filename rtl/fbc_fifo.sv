// Small synchronous FIFO of registers, with the head always on its output.
module fbc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16  // at most 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign empty = (count == 5'd0);
  assign full = (count == 5'(DEPTH));

  // HEAD
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == 4'(entry)) begin
        head_data = entries[entry];
      end
    end
  end

  // STORAGE
  // Each entry compares the pointer itself, so a pointer beyond the last
  // entry writes nothing in the RTL and the netlist alike.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer == 4'(entry)) begin
        entries[entry] <= push_data;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= advance(write_pointer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= advance(read_pointer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 5'd1;
    end else if (pop && !push) begin
      count <= count - 5'd1;
    end
  end

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> !empty);

endmodule
