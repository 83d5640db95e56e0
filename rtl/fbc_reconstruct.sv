// Prediction plus a signed correction, clamped to the sample range.
module fbc_reconstruct (
  input  logic [9:0]  prediction,
  input  logic [11:0] delta,        // two's complement
  output logic [9:0]  sample
);

  // One guard bit above the 12-bit correction keeps every sum exact, so the clamp is right for any input.
  logic [12:0] sum;
  logic        below_range;
  logic        above_range;

  assign sum = {3'b000, prediction} + {delta[11], delta};
  assign below_range = sum[12];
  assign above_range = !sum[12] && (sum[11] || sum[10]);

  // CLAMP
  always_comb begin
    if (below_range) begin
      sample = 10'd0;
    end else if (above_range) begin
      sample = 10'd1023;
    end else begin
      sample = sum[9:0];
    end
  end

endmodule
