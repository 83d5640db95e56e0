module decoder_last_sol_check (
  input logic clk,
  input logic rst_n,
  input logic residual_valid,
  input logic residual_sol,
  input logic start,
  input logic pixel_valid,
  input logic pixel_sol,
  input logic last_sol
);

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // UNPACKER
  // The first residual taken after a reset opens a line, as the unpacker's own proof shows.
  logic residual_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_fresh <= 1'b1;
    end else if (start) begin
      residual_fresh <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n && residual_fresh) assume (!residual_valid || residual_sol);
  end

  // LAST_SOL AS RESET TO 0
  logic pixel_fresh;
  logic last_sol_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_fresh <= 1'b1;
      last_sol_reference <= 1'b0;
    end else if (pixel_valid) begin
      pixel_fresh <= 1'b0;
      last_sol_reference <= pixel_sol;
    end
  end

  always_comb begin
    if (rst_n && started) begin
      first_pixel_sol: assert (!pixel_fresh || !pixel_valid || pixel_sol);
      left_outside_kept: assert (!pixel_valid || (pixel_sol || last_sol) == (pixel_sol || last_sol_reference));
      last_sol_kept: assert (pixel_fresh || last_sol == last_sol_reference);
    end
  end

endmodule

bind fbc_decoder decoder_last_sol_check u_last_sol_check (.*);
