module fbc_scoreboard
  import fbc_tb_pkg::*;
(
  input  logic        codec_clk,
  input  logic        codec_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // RENDERER
  input  logic        rnd_valid,
  input  logic        rnd_sof,
  input  logic        rnd_ready,
  input  int          frame_case,

  // OUTPUTS UNDER PORT RULES
  input  logic        fm_wr_valid,
  input  logic        fm_rd_valid,
  input  logic        pnl_valid,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq,
  input  logic [7:0]  scan_out
);

  // ENCODER FRAMES AS THE SEQUENCING RULES GIVE THEM
  bit in_frame = 0;
  frame_t frame;
  int beat = 0;
  int frames_started = 0;
  int frames_ended = 0;
  int drops = 0;
  int sof_drops = 0;                       // sof beats refused while ENABLE is 0, which may count as drops
  int sof_errors = 0;

  // RESET HISTORY
  bit codec_reset_acted = 0;
  bit bus_reset_acted = 0;
  int since_codec_reset = 0;
  int bus_reset_edges = 0;
  int bus_reset_codec_edges = 0;           // codec clock edges that have sampled hresetn low

  initial frame = '{default: 0};

  function automatic void clear_counts();
    in_frame = 0;
    beat = 0;
    frames_started = 0;
    frames_ended = 0;
    drops = 0;
    sof_drops = 0;
    sof_errors = 0;
  endfunction

  // RENDERER SIDE AND PORT RULES
  always @(posedge codec_clk) begin
    if (codec_reset_acted && !codec_rst_n) begin
      if (rnd_ready) fail("ports", "rnd_ready high during a codec reset");
      if (fm_wr_valid) fail("ports", "fm_wr_valid high during a codec reset");
      if (fm_rd_valid) fail("ports", "fm_rd_valid high during a codec reset");
      if (pnl_valid) fail("ports", "pnl_valid high during a codec reset");
    end
    if (codec_reset_acted && codec_rst_n && since_codec_reset < DROP_WINDOW && fm_rd_valid)
      fail("ports", $sformatf("read requested %0d cycles after a codec reset", since_codec_reset));
    // scan_out is tied low in the RTL but follows the last flop of its chain
    // once scan is inserted, so it is not judged in functional mode.

    // hresetn alone clears the codec's configuration at the third codec edge that samples it low, so a sof
    // transferred at that edge or later is discarded, and rnd_ready, which falls at the fourth, is low from
    // the fifth. These are the edges of a zero-delay simulation, and in silicon the synchronizer can add one.
    if (!hresetn) begin
      if (bus_reset_codec_edges < 1000000) bus_reset_codec_edges++;
      if (bus_reset_codec_edges == 3) codec_config_reset();
      if (codec_reset_acted && bus_reset_codec_edges >= 5 && rnd_ready)
        fail("ports", $sformatf("rnd_ready high at codec edge %0d of hresetn", bus_reset_codec_edges));
    end else begin
      bus_reset_codec_edges = 0;
    end

    if (!codec_rst_n) begin
      if (since_codec_reset != 0 || !codec_reset_acted) trace("codec reset");
      codec_reset_acted = 1;
      since_codec_reset = 0;
      clear_counts();
      codec_reset_seen();
    end else begin
      if (since_codec_reset < 1000000) since_codec_reset++;
      if (rnd_valid && rnd_ready) begin
        if (!in_frame) begin
          if (rnd_sof && cfg_enable) begin
            frame = '{serial: next_serial, case_id: frame_case, lines: cfg_lines, base: cfg_base};
            next_serial++;
            frames_by_serial[frame.serial] = frame;
            writing.push_back(frame);
            region_valid = 1;
            trace($sformatf("encoder %s starts", frame_name(frame)));
            in_frame = 1;
            beat = 0;
            frames_started++;
          end else if (rnd_sof) begin
            sof_drops++;
          end else begin
            drops++;
          end
        end else if (rnd_sof) begin
          sof_errors++;
        end
        if (in_frame) begin
          beat++;
          if (beat == frame.lines * LINE_PIXELS) begin
            in_frame = 0;
            frames_ended++;
            trace($sformatf("encoder frame %0d takes its last beat", frame.serial));
          end
        end
      end
    end
  end

  // BUS
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (bus_reset_edges > 0 && irq) fail("ahb", "irq high during hresetn");
      bus_reset_acted = 1;
      bus_reset_edges++;
    end else begin
      bus_reset_edges = 0;
    end
    if (bus_reset_acted) begin
      if (hreadyout !== 1'b1) fail("ahb", "hreadyout low");
      if (hresp !== 1'b0) fail("ahb", "hresp is not OKAY");
    end
  end

endmodule
