// A trial late change that takes a codec spare flop, which final_eco1 does
// not: one new codec_clk register that holds the XOR of two registers of
// the control unit. It is never released; it exercises the change stage's
// path for codec spares on the final revision's routed layout.
module codec_spare_delta (
  input  logic skip_2,
  input  logic skip_3,
  output logic trial_next
);

  assign trial_next = skip_2 ^ skip_3;

endmodule
