// Reset synchronizer: one reset asserts at once, the other at a clock edge, and both release on two flops.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,       // asserts asynchronously
  input  logic sync_rst_n_in,  // asserts and releases through both stages
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= sync_rst_n_in;
      second_stage <= first_stage;
    end
  end

  // Scan controls the reset straight from the pins.
  assign rst_n_out = test_mode ? (rst_n_in && sync_rst_n_in) : second_stage;

endmodule
