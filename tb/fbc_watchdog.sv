module fbc_watchdog
  import fbc_tb_pkg::*;
(
  input  logic       clk,
  input  logic [4:0] progress,
  output logic       expired
);

  // SETTINGS
  int quiet_limit = 40000;                 // codec cycles without a transfer on any port
  longint cycle_limit = 400000;            // codec cycles for the whole run

  int quiet = 0;

  initial expired = 0;

  always @(posedge clk) begin
    codec_cycle++;
    quiet = (progress != '0) ? 0 : quiet + 1;
    if (quiet >= quiet_limit) begin
      fail("watchdog", $sformatf("no transfer on any port for %0d cycles", quiet));
      expired <= 1;
    end
    if (codec_cycle >= cycle_limit) begin
      fail("watchdog", $sformatf("run not finished after %0d cycles", codec_cycle));
      expired <= 1;
    end
  end

endmodule
