// Two-entry output stage whose head register drives a valid/ready port.
module fbc_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             head_load;

  // The writer sees only registered state, so a push is allowed only while
  // both entries cannot be full at the next edge whatever out_ready does.
  assign space = !(out_valid && skid_valid);

  // out_ready reaches only these hold enables.
  assign head_load = out_ready || !out_valid;

  // HEAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (head_load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (head_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
    end
  end

  // ASSERTIONS
  push_with_space: assert property (@(posedge clk) disable iff (!rst_n) push |-> space);

endmodule
