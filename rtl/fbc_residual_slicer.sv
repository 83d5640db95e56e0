// Hands out the four pixels of a decoded group, one pixel's residuals a cycle.
module fbc_residual_slicer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        group_valid,
  input  logic [3:0]  group_step,       // at most 9
  input  logic [3:0]  group_width_g,
  input  logic [3:0]  group_width_rb,
  input  logic [55:0] group_bits_g,
  input  logic [55:0] group_bits_rb,
  input  logic        group_sol,
  input  logic        group_sof,
  output logic        group_take,

  output logic        residual_valid,
  output logic [10:0] residual_g,       // q, two's complement
  output logic [10:0] residual_rb,
  output logic [3:0]  residual_step,
  output logic        residual_sol,
  output logic        residual_sof,
  input  logic        residual_take,

  output logic        busy
);

  // Widths above 11 keep their low 11 bits as an 11-bit code.
  function automatic logic [10:0] code(input logic [55:0] bits, input logic [3:0] width);
    logic [3:0] used;
    logic       sign;
    used = (width > 4'd11) ? 4'd11 : width;
    sign = (used != 4'd0) && bits[used - 4'd1];
    for (int i = 0; i < 11; i++) begin
      code[i] = (4'(i) < used) ? bits[i] : sign;
    end
  endfunction

  // CURRENT GROUP
  logic        current_valid;
  logic [1:0]  current_index;
  logic [3:0]  current_step;
  logic [3:0]  current_width_g;
  logic [3:0]  current_width_rb;
  logic [55:0] current_bits_g;
  logic [55:0] current_bits_rb;
  logic [5:0]  current_offset_g;        // bit of the pixel's residual in its field
  logic [5:0]  current_offset_rb;
  logic        current_sol;
  logic        current_sof;
  logic        last_pixel;

  assign last_pixel = residual_take && current_index == 2'd3;
  assign group_take = group_valid && (!current_valid || last_pixel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_index <= 2'd0;
    end else if (group_take) begin
      current_valid <= 1'b1;
      current_index <= 2'd0;
    end else if (residual_take) begin
      current_valid <= !last_pixel;
      current_index <= current_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_step <= 4'd0;
      current_width_g <= 4'd0;
      current_width_rb <= 4'd0;
      current_bits_g <= '0;
      current_bits_rb <= '0;
      current_sol <= 1'b0;
      current_sof <= 1'b0;
    end else if (group_take) begin
      current_step <= group_step;
      current_width_g <= group_width_g;
      current_width_rb <= group_width_rb;
      current_bits_g <= group_bits_g;
      current_bits_rb <= group_bits_rb;
      current_sol <= group_sol;
      current_sof <= group_sof;
    end else if (residual_take) begin
      current_sol <= 1'b0;
      current_sof <= 1'b0;
    end
  end

  // The fields stay in place and a bit offset moves along them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_offset_g <= 6'd0;
      current_offset_rb <= 6'd0;
    end else if (group_take) begin
      current_offset_g <= 6'd0;
      current_offset_rb <= 6'd0;
    end else if (residual_take) begin
      current_offset_g <= current_offset_g + 6'(current_width_g);
      current_offset_rb <= current_offset_rb + 6'(current_width_rb);
    end
  end

  // OUTPUTS
  assign residual_valid = current_valid;
  assign residual_g = code(current_bits_g >> current_offset_g, current_width_g);
  assign residual_rb = code(current_bits_rb >> current_offset_rb, current_width_rb);
  assign residual_step = current_step;
  assign residual_sol = current_sol;
  assign residual_sof = current_sof;

  assign busy = current_valid;

  // ASSERTIONS
  take_only_valid: assert property (@(posedge clk) disable iff (!rst_n)
    residual_take |-> current_valid);
  step_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    group_valid |-> group_step <= 4'd9);

endmodule
