(* blackbox *)
module fbc_linebuf_ram (
  input         clk,
  input         wr_en,
  input  [7:0]  wr_addr,
  input  [31:0] wr_data,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [31:0] rd_data
);
endmodule
