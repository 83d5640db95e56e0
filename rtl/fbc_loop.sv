// Quantize-reconstruct loop of one plane, one cycle deep for G and two for R/B.
module fbc_loop #(
  parameter int SPACING = 1             // 1: G, left neighbour x-1; 2: R/B, left neighbour x-2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_line_start,
  input  logic        in_frame_start,
  input  logic        in_left_outside,  // left neighbour lies before the segment
  input  logic        in_odd,           // odd position in the segment
  input  logic [9:0]  in_sample,
  input  logic [3:0]  in_step,
  input  logic        in_use_left,
  input  logic [9:0]  in_diagonal,

  output logic        coded_valid,
  output logic        coded_line_start,
  output logic        coded_frame_start,
  output logic [3:0]  coded_step,
  output logic [11:0] coded_offset,     // r + h, two's complement

  output logic        out_valid,
  output logic        out_line_start,
  output logic        out_frame_start,
  output logic [9:0]  out_sample
);

  import fbc_pkg::*;

  // STEP TERMS
  // The rounding offset is added to the sample here, so the loop subtracts once: (v + h) - p = r + h.
  logic [11:0] half_step;
  logic [11:0] step_mask;
  logic        select_left;
  logic [9:0]  candidate;

  assign half_step = (in_step == 4'd0) ? 12'd0 : 12'd1 << (in_step - 4'd1);
  assign step_mask = 12'hfff << in_step;

  // A left neighbour outside the segment reads as the substitute. It is taken through the diagonal
  // input, so no left register is loaded at a line start and nothing carries over between lines.
  assign select_left = in_use_left && !in_left_outside;
  assign candidate = (in_use_left && in_left_outside) ? SUBSTITUTE : in_diagonal;

  logic        pre_valid;
  logic        pre_line_start;
  logic        pre_frame_start;
  logic        pre_odd;
  logic [3:0]  pre_step;
  logic        pre_select_left;
  logic [9:0]  pre_candidate;
  logic [11:0] pre_offset_sample;
  logic [11:0] pre_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_line_start <= 1'b0;
      pre_frame_start <= 1'b0;
    end else begin
      pre_valid <= in_valid;
      pre_line_start <= in_valid && in_line_start;
      pre_frame_start <= in_valid && in_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    pre_odd <= in_odd;
    pre_step <= in_step;
    pre_select_left <= select_left;
    pre_candidate <= candidate;
    pre_offset_sample <= {2'b00, in_sample} + half_step;
    pre_mask <= step_mask;
  end

  if (SPACING == 1) begin : g_one_cycle

    // LOOP
    logic [9:0]  left;
    logic [9:0]  prediction;
    logic [11:0] offset;
    logic [9:0]  reconstruction;

    assign prediction = pre_select_left ? left : pre_candidate;
    assign offset = pre_offset_sample - {2'b00, prediction};

    fbc_reconstruct u_reconstruct (
      .prediction (prediction),
      .delta      (offset & pre_mask),
      .sample     (reconstruction)
    );

    always_ff @(posedge clk) begin
      if (pre_valid) begin
        left <= reconstruction;
      end
    end

    // OUTPUTS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coded_valid <= 1'b0;
        coded_line_start <= 1'b0;
        coded_frame_start <= 1'b0;
      end else begin
        coded_valid <= pre_valid;
        coded_line_start <= pre_line_start;
        coded_frame_start <= pre_frame_start;
      end
    end

    always_ff @(posedge clk) begin
      coded_step <= pre_step;
      coded_offset <= offset;
    end

    assign out_valid = coded_valid;
    assign out_line_start = coded_line_start;
    assign out_frame_start = coded_frame_start;
    assign out_sample = left;

  end else begin : g_two_cycle

    // LOOP, FIRST CYCLE
    logic [9:0]  left_even;
    logic [9:0]  left_odd;
    logic [9:0]  prediction;
    logic [11:0] offset;

    assign prediction = !pre_select_left ? pre_candidate : pre_odd ? left_odd : left_even;
    assign offset = pre_offset_sample - {2'b00, prediction};

    logic        mid_odd;
    logic [9:0]  mid_prediction;
    logic [11:0] mid_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coded_valid <= 1'b0;
        coded_line_start <= 1'b0;
        coded_frame_start <= 1'b0;
      end else begin
        coded_valid <= pre_valid;
        coded_line_start <= pre_line_start;
        coded_frame_start <= pre_frame_start;
      end
    end

    always_ff @(posedge clk) begin
      coded_step <= pre_step;
      coded_offset <= offset;
      mid_odd <= pre_odd;
      mid_prediction <= prediction;
      mid_mask <= pre_mask;
    end

    // LOOP, SECOND CYCLE
    logic [9:0] reconstruction;

    fbc_reconstruct u_reconstruct (
      .prediction (mid_prediction),
      .delta      (coded_offset & mid_mask),
      .sample     (reconstruction)
    );

    always_ff @(posedge clk) begin
      if (coded_valid && !mid_odd) begin
        left_even <= reconstruction;
      end
      if (coded_valid && mid_odd) begin
        left_odd <= reconstruction;
      end
    end

    // OUTPUTS
    logic out_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_line_start <= 1'b0;
        out_frame_start <= 1'b0;
      end else begin
        out_valid <= coded_valid;
        out_line_start <= coded_line_start;
        out_frame_start <= coded_frame_start;
      end
    end

    always_ff @(posedge clk) begin
      out_odd <= mid_odd;
    end

    assign out_sample = out_odd ? left_odd : left_even;

  end

endmodule
