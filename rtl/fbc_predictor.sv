// Choice of prediction candidate from the reconstructed line above.
module fbc_predictor (
  input  logic [9:0] up_left_left,
  input  logic [9:0] up_left,
  input  logic [9:0] up_right,
  input  logic [9:0] up_right_right,
  output logic       use_left,
  output logic [9:0] diagonal
);

  // Both differences are formed side by side, so no negation follows the subtraction.
  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    distance = forward[10] ? backward : forward[9:0];
  endfunction

  // GRADIENTS
  logic [9:0] gradient_left;
  logic [9:0] gradient_centre;
  logic [9:0] gradient_right;

  assign gradient_left = distance(up_left, up_left_left);
  assign gradient_centre = distance(up_right, up_left);
  assign gradient_right = distance(up_right_right, up_right);

  // CHOICE
  logic take_up_left;

  assign use_left = (gradient_centre <= gradient_left) && (gradient_centre <= gradient_right);
  assign take_up_left = gradient_left <= gradient_right;

  // DIAGONAL CANDIDATE
  assign diagonal = take_up_left ? up_left : up_right;

endmodule
