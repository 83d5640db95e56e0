// Coded values of a four-pixel group, with the field widths and size of its code.
module fbc_group_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coded_valid,
  input  logic        coded_line_start,
  input  logic        coded_frame_start,
  input  logic [3:0]  coded_step,
  input  logic [11:0] coded_offset_g,
  input  logic [11:0] coded_offset_rb,

  output logic        group_valid,
  output logic [6:0]  group_index,
  output logic        group_frame_start,  // group of the first line of a frame
  output logic [3:0]  group_step,
  output logic [3:0]  group_width_g,
  output logic [3:0]  group_width_rb,
  output logic [43:0] group_values_g,     // four 11-bit values, pixel 4g in the low bits
  output logic [43:0] group_values_rb,
  output logic [6:0]  group_size
);

  function automatic logic [3:0] width_of(input logic any_nonzero, input logic [9:0] magnitude);
    width_of = 4'd0;
    if (any_nonzero) begin
      width_of = 4'd1;
      for (int i = 0; i < 10; i++) begin
        if (magnitude[i]) begin
          width_of = 4'(i + 2);
        end
      end
    end
  endfunction

  // CODED VALUES
  logic signed [11:0] offset_g;
  logic signed [11:0] offset_rb;
  logic signed [11:0] shifted_g;
  logic signed [11:0] shifted_rb;

  assign offset_g = coded_offset_g;
  assign offset_rb = coded_offset_rb;
  assign shifted_g = offset_g >>> coded_step;
  assign shifted_rb = offset_rb >>> coded_step;

  // PIXEL POSITION
  logic [1:0] pixel_in_group;
  logic [6:0] group_count;
  logic       line_of_frame_start;
  logic [1:0] next_pixel;
  logic [6:0] next_group;
  logic       next_frame_line;

  always_comb begin
    if (coded_line_start) begin
      next_pixel = 2'd0;
      next_group = 7'd0;
      next_frame_line = coded_frame_start;
    end else begin
      next_pixel = pixel_in_group + 2'd1;
      next_group = group_count + 7'(pixel_in_group == 2'd3);
      next_frame_line = line_of_frame_start;
    end
  end

  logic        value_valid;
  logic [10:0] value_g;
  logic [10:0] value_rb;
  logic [3:0]  value_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      pixel_in_group <= 2'd3;
      group_count <= 7'd0;
      line_of_frame_start <= 1'b0;
    end else begin
      value_valid <= coded_valid;
      if (coded_valid) begin
        pixel_in_group <= next_pixel;
        group_count <= next_group;
        line_of_frame_start <= next_frame_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    value_g <= shifted_g[10:0];
    value_rb <= shifted_rb[10:0];
    value_step <= coded_step;
  end

  // WIDTH ACCUMULATION
  // A width follows from the OR of the magnitudes (value XOR its sign) and whether any value is nonzero.
  logic [9:0] magnitude_g;
  logic [9:0] magnitude_rb;
  logic [9:0] magnitude_seen_g;
  logic [9:0] magnitude_seen_rb;
  logic       nonzero_seen_g;
  logic       nonzero_seen_rb;
  logic [9:0] magnitude_total_g;
  logic [9:0] magnitude_total_rb;
  logic       nonzero_total_g;
  logic       nonzero_total_rb;
  logic       first_of_group;

  assign magnitude_g = value_g[9:0] ^ {10{value_g[10]}};
  assign magnitude_rb = value_rb[9:0] ^ {10{value_rb[10]}};
  assign first_of_group = pixel_in_group == 2'd0;
  assign magnitude_total_g = (first_of_group ? 10'd0 : magnitude_seen_g) | magnitude_g;
  assign magnitude_total_rb = (first_of_group ? 10'd0 : magnitude_seen_rb) | magnitude_rb;
  assign nonzero_total_g = (!first_of_group && nonzero_seen_g) || (value_g != 11'd0);
  assign nonzero_total_rb = (!first_of_group && nonzero_seen_rb) || (value_rb != 11'd0);

  always_ff @(posedge clk) begin
    if (value_valid) begin
      magnitude_seen_g <= magnitude_total_g;
      magnitude_seen_rb <= magnitude_total_rb;
      nonzero_seen_g <= nonzero_total_g;
      nonzero_seen_rb <= nonzero_total_rb;
    end
  end

  // VALUE HOLD
  logic [10:0] held_g [3];
  logic [10:0] held_rb [3];

  always_ff @(posedge clk) begin
    if (value_valid && pixel_in_group != 2'd3) begin
      held_g[pixel_in_group] <= value_g;
      held_rb[pixel_in_group] <= value_rb;
    end
  end

  // GROUP OUTPUT
  logic       group_complete;
  logic [3:0] width_g;
  logic [3:0] width_rb;

  assign group_complete = value_valid && pixel_in_group == 2'd3;
  assign width_g = width_of(nonzero_total_g, magnitude_total_g);
  assign width_rb = width_of(nonzero_total_rb, magnitude_total_rb);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (group_complete) begin
      group_index <= group_count;
      group_frame_start <= line_of_frame_start;
      group_step <= value_step;
      group_width_g <= width_g;
      group_width_rb <= width_rb;
      group_values_g <= {value_g, held_g[2], held_g[1], held_g[0]};
      group_values_rb <= {value_rb, held_rb[2], held_rb[1], held_rb[0]};
      group_size <= 7'd12 + {1'b0, width_g, 2'b00} + {1'b0, width_rb, 2'b00};
    end
  end

endmodule
