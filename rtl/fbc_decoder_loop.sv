// Reconstruction loop of one decoder plane, one cycle deep for G and two for R/B.
module fbc_decoder_loop #(
  parameter int SPACING = 1             // 1: G, left neighbour x-1; 2: R/B, left neighbour x-2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_left_outside,  // left neighbour lies before the segment
  input  logic        in_odd,           // odd position in the segment
  input  logic        in_use_left,
  input  logic [9:0]  in_diagonal,
  input  logic [11:0] in_delta,

  output logic        out_valid,
  output logic [9:0]  out_sample
);

  import fbc_pkg::*;

  // CANDIDATE
  // A left neighbour outside the segment is replaced by the substitute on the candidate side, so
  // no value of an earlier line reaches the loop. The choice between the diagonal and the
  // substitute is made from registers, off the path from the predictor.
  logic        pre_valid;
  logic        pre_select_left;
  logic        pre_substitute;
  logic [9:0]  pre_diagonal;
  logic [9:0]  pre_candidate;
  logic [11:0] pre_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pre_select_left <= in_use_left && !in_left_outside;
    pre_substitute <= in_use_left && in_left_outside;
    pre_diagonal <= in_diagonal;
    pre_delta <= in_delta;
  end

  assign pre_candidate = pre_substitute ? SUBSTITUTE : pre_diagonal;

  if (SPACING == 1) begin : g_one_cycle

    // LOOP
    logic [9:0] left;
    logic [9:0] prediction;
    logic [9:0] reconstruction;

    assign prediction = pre_select_left ? left : pre_candidate;

    fbc_reconstruct u_reconstruct (
      .prediction (prediction),
      .delta      (pre_delta),
      .sample     (reconstruction)
    );

    always_ff @(posedge clk) begin
      if (pre_valid) begin
        left <= reconstruction;
      end
    end

    // OUTPUT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= pre_valid;
      end
    end

    assign out_sample = left;

  end else begin : g_two_cycle

    // LOOP, FIRST CYCLE
    logic       pre_odd;
    logic [9:0] left_even;
    logic [9:0] left_odd;
    logic [9:0] prediction;

    assign prediction = !pre_select_left ? pre_candidate : pre_odd ? left_odd : left_even;

    always_ff @(posedge clk) begin
      pre_odd <= in_odd;
    end

    logic        mid_valid;
    logic        mid_odd;
    logic [9:0]  mid_prediction;
    logic [11:0] mid_delta;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mid_valid <= 1'b0;
      end else begin
        mid_valid <= pre_valid;
      end
    end

    always_ff @(posedge clk) begin
      mid_odd <= pre_odd;
      mid_prediction <= prediction;
      mid_delta <= pre_delta;
    end

    // LOOP, SECOND CYCLE
    logic [9:0] reconstruction;

    fbc_reconstruct u_reconstruct (
      .prediction (mid_prediction),
      .delta      (mid_delta),
      .sample     (reconstruction)
    );

    always_ff @(posedge clk) begin
      if (mid_valid && !mid_odd) begin
        left_even <= reconstruction;
      end
      if (mid_valid && mid_odd) begin
        left_odd <= reconstruction;
      end
    end

    // OUTPUT
    logic out_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= mid_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_odd <= mid_odd;
    end

    assign out_sample = out_odd ? left_odd : left_even;

  end

endmodule
