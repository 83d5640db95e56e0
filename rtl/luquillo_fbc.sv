// Frame-buffer codec of the display driver: three encoders and three decoders around one frame region.
module luquillo_fbc
  import fbc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic                  codec_clk,
  input  logic                  codec_rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  // FRAME MEMORY, WRITE
  output logic                  fm_wr_valid,
  input  logic                  fm_wr_ready,
  output logic [17:0]           fm_wr_addr,
  output logic [127:0]          fm_wr_data,

  // FRAME MEMORY, READ
  output logic                  fm_rd_valid,
  input  logic                  fm_rd_ready,
  output logic [17:0]           fm_rd_addr,
  input  logic [127:0]          fm_rd_data,
  input  logic                  fm_rd_data_valid,

  // RENDERER
  input  logic [20*ENGINES-1:0] rnd_data,
  input  logic                  rnd_valid,
  input  logic                  rnd_sof,
  output logic                  rnd_ready,

  // PANEL
  output logic [20*ENGINES-1:0] pnl_data,
  output logic                  pnl_valid,
  output logic                  pnl_sof,
  input  logic                  pnl_ready,

  // AHB-LITE
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,
  output logic                  irq
);

  // Scan chains are stitched in the layout, so the ports stand here unconnected.
  assign scan_out = '0;

  // RESETS
  // Each port reset clears its own domain and its own end of the crossings at
  // once, and reaches the other domain only through a synchronizer, so that
  // the other end is cleared at a clock edge of its own clock. The register
  // bank's end is cleared through its registers' clear pins. The codec's end
  // is cleared through its registers' inputs, because the codec's paths from
  // the configuration leave no room for the clear pins' delay.
  logic codec_reset_n;
  logic codec_link_clear_n;
  logic host_link_reset_n;

  fbc_reset_sync u_codec_reset_sync (
    .clk           (codec_clk),
    .rst_n_in      (codec_rst_n),
    .sync_rst_n_in (1'b1),
    .test_mode     (test_mode),
    .rst_n_out     (codec_reset_n)
  );

  fbc_sync u_bus_reset_sync (
    .clk   (codec_clk),
    .rst_n (codec_reset_n),
    .d     (hresetn),
    .q     (codec_link_clear_n)
  );

  fbc_reset_sync u_host_link_reset_sync (
    .clk           (hclk),
    .rst_n_in      (hresetn),
    .sync_rst_n_in (codec_rst_n),
    .test_mode     (test_mode),
    .rst_n_out     (host_link_reset_n)
  );

  // REGISTER BANK
  logic        cfg_valid;
  logic        cfg_enable;
  logic [11:0] cfg_line_count;
  logic [17:0] cfg_fm_base;
  logic        enc_active;
  logic        dec_active;
  logic        region_valid;
  logic [15:0] enc_frames;
  logic [15:0] dec_frames;
  logic [15:0] wait_count;
  logic [15:0] drop_count;
  logic [3:0]  sof_errors;

  fbc_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .host_link_rst_n    (host_link_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .codec_clk          (codec_clk),
    .codec_link_rst_n   (codec_reset_n),
    .codec_link_clear_n (codec_link_clear_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_line_count     (cfg_line_count),
    .cfg_fm_base        (cfg_fm_base),
    .enc_active         (enc_active),
    .dec_active         (dec_active),
    .region_valid       (region_valid),
    .enc_frames         (enc_frames),
    .dec_frames         (dec_frames),
    .wait_count         (wait_count),
    .drop_count         (drop_count),
    .sof_errors         (sof_errors)
  );

  // CONTROL
  logic                     frame_request;
  logic                     frame_grant;
  logic [11:0]              enc_frame_lines;
  logic [11:0]              enc_line_limit;
  logic                     enc_frame_end;
  logic                     beat_dropped;
  logic                     sof_ignored;
  logic                     line_held;
  logic                     lane_load;
  logic [17:0]              enc_frame_base;
  logic                     wr_line_done;
  logic                     wr_line_done_first;
  logic                     rd_frame_start;
  logic [17:0]              rd_frame_base;
  logic [11:0]              rd_frame_lines;
  logic [11:0]              rd_line_limit;
  logic                     rd_line_done;
  logic                     rd_frame_requested;
  logic [ENGINES-1:0]       enc_gate_enable;
  logic [ENGINES-1:0]       dec_gate_enable;

  logic [ENGINES-1:0]       pix_valid;
  logic [ENGINES-1:0][19:0] pix_data;
  logic [ENGINES-1:0]       pix_sol;
  logic [ENGINES-1:0]       pix_sof;
  logic [ENGINES-1:0]       enc_busy;
  logic [ENGINES-1:0]       enc_room;
  logic [ENGINES-1:0]       enc_word_valid;
  logic [ENGINES-1:0][31:0] enc_word_data;
  logic [ENGINES-1:0]       enc_word_last;
  logic [ENGINES-1:0]       enc_word_sof;

  logic [ENGINES-1:0]       dec_word_valid;
  logic [ENGINES-1:0][31:0] dec_word_data;
  logic [ENGINES-1:0]       dec_word_sol;
  logic [ENGINES-1:0]       dec_word_sof;
  logic [ENGINES-1:0]       dec_word_ready;
  logic [ENGINES-1:0]       dec_busy;
  logic [ENGINES-1:0]       dec_pix_valid;
  logic [ENGINES-1:0][19:0] dec_pix_data;
  logic [ENGINES-1:0]       dec_pix_sof;
  logic [ENGINES-1:0]       dec_pix_ready;

  fbc_ctrl #(
    .ENGINES (ENGINES)
  ) u_ctrl (
    .clk                (codec_clk),
    .rst_n              (codec_reset_n),
    .cfg_enable         (cfg_enable),
    .cfg_line_count     (cfg_line_count),
    .cfg_fm_base        (cfg_fm_base),
    .frame_request      (frame_request),
    .frame_grant        (frame_grant),
    .enc_frame_lines    (enc_frame_lines),
    .enc_line_limit     (enc_line_limit),
    .enc_frame_end      (enc_frame_end),
    .beat_dropped       (beat_dropped),
    .sof_ignored        (sof_ignored),
    .line_held          (line_held),
    .enc_frame_base     (enc_frame_base),
    .wr_line_done       (wr_line_done),
    .wr_line_done_first (wr_line_done_first),
    .rd_frame_start     (rd_frame_start),
    .rd_frame_base      (rd_frame_base),
    .rd_frame_lines     (rd_frame_lines),
    .rd_line_limit      (rd_line_limit),
    .rd_line_done       (rd_line_done),
    .rd_frame_requested (rd_frame_requested),
    .lane_load          (lane_load),
    .enc_pix_valid      (pix_valid),
    .enc_busy           (enc_busy),
    .dec_word_valid     (dec_word_valid),
    .dec_busy           (dec_busy),
    .enc_gate_enable    (enc_gate_enable),
    .dec_gate_enable    (dec_gate_enable),
    .enc_active         (enc_active),
    .dec_active         (dec_active),
    .region_valid       (region_valid),
    .enc_frames         (enc_frames),
    .dec_frames         (dec_frames),
    .wait_count         (wait_count),
    .drop_count         (drop_count),
    .sof_errors         (sof_errors)
  );

  // DISTRIBUTOR
  fbc_distributor #(
    .ENGINES (ENGINES)
  ) u_distributor (
    .clk           (codec_clk),
    .rst_n         (codec_reset_n),
    .rnd_data      (rnd_data),
    .rnd_valid     (rnd_valid),
    .rnd_sof       (rnd_sof),
    .rnd_ready     (rnd_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sol       (pix_sol),
    .pix_sof       (pix_sof),
    .lane_load     (lane_load),
    .enc_room      (enc_room),
    .input_open    (cfg_valid),
    .frame_enable  (cfg_enable),
    .frame_request (frame_request),
    .frame_grant   (frame_grant),
    .frame_lines   (enc_frame_lines),
    .line_limit    (enc_line_limit),
    .frame_end     (enc_frame_end),
    .beat_dropped  (beat_dropped),
    .sof_ignored   (sof_ignored),
    .line_held     (line_held)
  );

  // ENGINES
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic encoder_clk;
    logic decoder_clk;

    fbc_clock_gate u_encoder_gate (
      .clk         (codec_clk),
      .enable      (enc_gate_enable[engine]),
      .test_enable (scan_en),
      .gated_clk   (encoder_clk)
    );

    fbc_encoder u_encoder (
      .clk        (encoder_clk),
      .rst_n      (codec_reset_n),
      .pix_valid  (pix_valid[engine]),
      .pix_data   (pix_data[engine]),
      .pix_sol    (pix_sol[engine]),
      .pix_sof    (pix_sof[engine]),
      .word_valid (enc_word_valid[engine]),
      .word_data  (enc_word_data[engine]),
      .word_last  (enc_word_last[engine]),
      .word_sof   (enc_word_sof[engine]),
      .busy       (enc_busy[engine])
    );

    fbc_clock_gate u_decoder_gate (
      .clk         (codec_clk),
      .enable      (dec_gate_enable[engine]),
      .test_enable (scan_en),
      .gated_clk   (decoder_clk)
    );

    fbc_decoder u_decoder (
      .clk        (decoder_clk),
      .rst_n      (codec_reset_n),
      .word_valid (dec_word_valid[engine]),
      .word_data  (dec_word_data[engine]),
      .word_sol   (dec_word_sol[engine]),
      .word_sof   (dec_word_sof[engine]),
      .word_ready (dec_word_ready[engine]),
      .pix_valid  (dec_pix_valid[engine]),
      .pix_data   (dec_pix_data[engine]),
      .pix_sof    (dec_pix_sof[engine]),
      .pix_ready  (dec_pix_ready[engine]),
      .busy       (dec_busy[engine])
    );
  end

  // FRAME-MEMORY MERGE
  fbc_fm_merge #(
    .ENGINES (ENGINES)
  ) u_fm_merge (
    .clk                (codec_clk),
    .rst_n              (codec_reset_n),
    .test_enable        (scan_en),
    .enc_word_valid     (enc_word_valid),
    .enc_word_data      (enc_word_data),
    .enc_word_last      (enc_word_last),
    .enc_word_sof       (enc_word_sof),
    .enc_room           (enc_room),
    .frame_base         (enc_frame_base),
    .wr_line_done       (wr_line_done),
    .wr_line_done_first (wr_line_done_first),
    .fm_wr_valid        (fm_wr_valid),
    .fm_wr_ready        (fm_wr_ready),
    .fm_wr_addr         (fm_wr_addr),
    .fm_wr_data         (fm_wr_data)
  );

  // FRAME-MEMORY SPLIT
  fbc_fm_split #(
    .ENGINES (ENGINES)
  ) u_fm_split (
    .clk                (codec_clk),
    .rst_n              (codec_reset_n),
    .test_enable        (scan_en),
    .rd_frame_start     (rd_frame_start),
    .rd_frame_base      (rd_frame_base),
    .rd_frame_lines     (rd_frame_lines),
    .rd_line_limit      (rd_line_limit),
    .rd_line_done       (rd_line_done),
    .rd_frame_requested (rd_frame_requested),
    .fm_rd_valid        (fm_rd_valid),
    .fm_rd_ready        (fm_rd_ready),
    .fm_rd_addr         (fm_rd_addr),
    .fm_rd_data         (fm_rd_data),
    .fm_rd_data_valid   (fm_rd_data_valid),
    .dec_word_valid     (dec_word_valid),
    .dec_word_data      (dec_word_data),
    .dec_word_sol       (dec_word_sol),
    .dec_word_sof       (dec_word_sof),
    .dec_word_ready     (dec_word_ready)
  );

  // COLLECTOR
  fbc_collector #(
    .ENGINES (ENGINES)
  ) u_collector (
    .clk           (codec_clk),
    .rst_n         (codec_reset_n),
    .dec_pix_valid (dec_pix_valid),
    .dec_pix_data  (dec_pix_data),
    .dec_pix_sof   (dec_pix_sof),
    .dec_pix_ready (dec_pix_ready),
    .pnl_data      (pnl_data),
    .pnl_valid     (pnl_valid),
    .pnl_sof       (pnl_sof),
    .pnl_ready     (pnl_ready)
  );

endmodule
