// AHB-Lite register bank with the configuration and status crossings to the codec clock.
module fbc_ahb_regs (
  // HOST SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_link_rst_n,     // either reset, released on hclk
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // CODEC SIDE
  input  logic        codec_clk,
  input  logic        codec_link_rst_n,    // codec reset, released on codec_clk
  input  logic        codec_link_clear_n,  // hresetn, synchronized to codec_clk
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [11:0] cfg_line_count,
  output logic [17:0] cfg_fm_base,
  input  logic        enc_active,
  input  logic        dec_active,
  input  logic        region_valid,
  input  logic [15:0] enc_frames,
  input  logic [15:0] dec_frames,
  input  logic [15:0] wait_count,
  input  logic [15:0] drop_count,
  input  logic [3:0]  sof_errors
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_LINE_COUNT = 10'h001;
  localparam logic [9:0] ADDR_FM_BASE    = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_STATUS     = 10'h005;
  localparam logic [9:0] ADDR_ENC_FRAMES = 10'h006;
  localparam logic [9:0] ADDR_DEC_FRAMES = 10'h007;
  localparam logic [9:0] ADDR_WAIT_COUNT = 10'h008;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h009;
  localparam logic [9:0] ADDR_ID         = 10'h00A;

  localparam logic [31:0] BLOCK_ID = 32'h46424331;
  localparam logic [11:0] MAX_LINES = 12'd2500;

  // Every access completes at once with an OKAY response.
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  // Accesses of every size act on the whole word, so hsize is not used.
  logic       phase_write;
  logic [9:0] phase_address;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_address <= '0;
    end else begin
      phase_write <= hsel && htrans[1] && hready && hwrite;
      if (hsel && htrans[1] && hready) begin
        phase_address <= haddr[11:2];
      end
    end
  end

  // WRITES
  logic        ctrl_enable;
  logic [11:0] line_count;
  logic [17:0] fm_base;
  logic [2:0]  irq_enable;
  logic        config_write;

  assign config_write = phase_write && (phase_address == ADDR_CTRL || phase_address == ADDR_LINE_COUNT || phase_address == ADDR_FM_BASE);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      line_count <= MAX_LINES;
      fm_base <= '0;
      irq_enable <= '0;
    end else if (phase_write) begin
      if (phase_address == ADDR_CTRL) begin
        ctrl_enable <= hwdata[0];
      end
      if (phase_address == ADDR_LINE_COUNT && hwdata[11:0] != 12'd0 && hwdata[11:0] <= MAX_LINES) begin
        line_count <= hwdata[11:0];
      end
      if (phase_address == ADDR_FM_BASE) begin
        fm_base <= hwdata[17:0];
      end
      if (phase_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= hwdata[2:0];
      end
    end
  end

  // CONFIGURATION SENDER
  // Every write to CTRL, LINE_COUNT or FM_BASE sends all three again. The
  // send flag resets to 1, so the whole configuration goes over once both
  // domains are out of reset.
  logic        config_request;
  logic        config_ack;
  logic        config_ack_sync;
  logic        config_busy;
  logic        config_due;
  logic        config_armed;
  logic        config_send;
  logic [30:0] config_data;

  fbc_sync u_config_ack_sync (
    .clk   (hclk),
    .rst_n (host_link_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  assign config_busy = (config_request != config_ack_sync);
  assign config_send = config_armed && config_due && !config_busy;

  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      config_request <= 1'b0;
      config_due <= 1'b1;
      config_armed <= 1'b0;
    end else begin
      config_armed <= 1'b1;
      config_due <= config_write || (config_due && !config_send);
      if (config_send) begin
        config_request <= !config_request;
      end
    end
  end

  // The data has no reset and is loaded only out of reset, so that hresetn
  // cannot change a word that the codec may be taking before its own end of
  // the link is cleared, at the third codec_clk edge after hresetn falls.
  always_ff @(posedge hclk) begin
    if (config_send) begin
      config_data <= {ctrl_enable, line_count, fm_base};
    end
  end

  // STATUS RECEIVER
  logic        status_request;
  logic        status_request_sync;
  logic        status_ack;
  logic [70:0] status_data;
  logic [70:0] status_live;
  logic [70:0] snapshot;
  logic [15:0] enc_frames_before;
  logic [15:0] dec_frames_before;
  logic [3:0]  sof_errors_before;
  logic        snapshot_valid;
  logic        snapshot_compare;
  logic        snapshot_fresh;

  assign status_live = {sof_errors, drop_count, wait_count, dec_frames, enc_frames, region_valid, dec_active, enc_active};

  fbc_sync u_status_request_sync (
    .clk   (hclk),
    .rst_n (host_link_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // The first snapshot after a reset only sets the reference, because the
  // codec counters survive a reset of the register bank.
  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      status_ack <= 1'b0;
      snapshot <= '0;
      enc_frames_before <= '0;
      dec_frames_before <= '0;
      sof_errors_before <= '0;
      snapshot_valid <= 1'b0;
      snapshot_compare <= 1'b0;
      snapshot_fresh <= 1'b0;
    end else begin
      snapshot_fresh <= 1'b0;
      if (status_request_sync != status_ack) begin
        status_ack <= status_request_sync;
        snapshot <= status_data;
        enc_frames_before <= snapshot[18:3];
        dec_frames_before <= snapshot[34:19];
        sof_errors_before <= snapshot[70:67];
        snapshot_valid <= 1'b1;
        snapshot_compare <= snapshot_valid;
        snapshot_fresh <= 1'b1;
      end
    end
  end

  // SNAPSHOT FIELDS
  logic [2:0]  status_flags;
  logic [15:0] enc_frames_seen;
  logic [15:0] dec_frames_seen;
  logic [15:0] wait_count_seen;
  logic [15:0] drop_count_seen;
  logic [3:0]  sof_errors_seen;

  assign status_flags = snapshot[2:0];
  assign enc_frames_seen = snapshot[18:3];
  assign dec_frames_seen = snapshot[34:19];
  assign wait_count_seen = snapshot[50:35];
  assign drop_count_seen = snapshot[66:51];
  assign sof_errors_seen = snapshot[70:67];

  // INTERRUPTS
  logic [2:0] irq_event;
  logic [2:0] irq_status;
  logic [2:0] irq_clear;

  assign irq_event[0] = snapshot_fresh && snapshot_compare && (enc_frames_seen != enc_frames_before);
  assign irq_event[1] = snapshot_fresh && snapshot_compare && (dec_frames_seen != dec_frames_before);
  assign irq_event[2] = snapshot_fresh && snapshot_compare && (sof_errors_seen != sof_errors_before);
  assign irq_clear = (phase_write && phase_address == ADDR_IRQ_STATUS) ? hwdata[2:0] : 3'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // READS
  logic config_pending;

  assign config_pending = config_due || config_busy;

  always_comb begin
    case (phase_address)
      ADDR_CTRL:       hrdata = {31'd0, ctrl_enable};
      ADDR_LINE_COUNT: hrdata = {20'd0, line_count};
      ADDR_FM_BASE:    hrdata = {14'd0, fm_base};
      ADDR_IRQ_STATUS: hrdata = {29'd0, irq_status};
      ADDR_IRQ_ENABLE: hrdata = {29'd0, irq_enable};
      ADDR_STATUS:     hrdata = {28'd0, config_pending, status_flags};
      ADDR_ENC_FRAMES: hrdata = {16'd0, enc_frames_seen};
      ADDR_DEC_FRAMES: hrdata = {16'd0, dec_frames_seen};
      ADDR_WAIT_COUNT: hrdata = {16'd0, wait_count_seen};
      ADDR_DROP_COUNT: hrdata = {16'd0, drop_count_seen};
      ADDR_ID:         hrdata = BLOCK_ID;
      default:         hrdata = 32'd0;
    endcase
  end

  // CODEC SIDE
  fbc_codec_link u_codec_link (
    .clk            (codec_clk),
    .rst_n          (codec_link_rst_n),
    .clear_n        (codec_link_clear_n),
    .config_request (config_request),
    .config_data    (config_data),
    .config_ack     (config_ack),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_line_count (cfg_line_count),
    .cfg_fm_base    (cfg_fm_base),
    .status_live    (status_live),
    .status_request (status_request),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

endmodule
