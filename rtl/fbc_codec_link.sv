// Codec-side ends of the register bank's configuration and status handshakes.
module fbc_codec_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,        // synchronous, from the register bank's reset

  // CONFIGURATION
  input  logic        config_request,
  input  logic [30:0] config_data,
  output logic        config_ack,
  output logic        cfg_valid,      // a configuration has arrived since reset
  output logic        cfg_enable,
  output logic [11:0] cfg_line_count,
  output logic [17:0] cfg_fm_base,

  // STATUS
  input  logic [70:0] status_live,
  output logic        status_request,
  output logic [70:0] status_data,
  input  logic        status_ack
);

  localparam logic [11:0] DEFAULT_LINE_COUNT = 12'd2500;

  // CONFIGURATION RECEIVER
  logic config_request_sync;
  logic config_take;

  fbc_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_take = (config_request_sync != config_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_line_count <= DEFAULT_LINE_COUNT;
      cfg_fm_base <= '0;
    end else if (!clear_n) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_line_count <= DEFAULT_LINE_COUNT;
      cfg_fm_base <= '0;
    end else if (config_take) begin
      config_ack <= config_request_sync;
      cfg_valid <= 1'b1;
      cfg_enable <= config_data[30];
      cfg_line_count <= config_data[29:18];
      cfg_fm_base <= config_data[17:0];
    end
  end

  // STATUS SENDER
  // A new snapshot is held as soon as the register bank has taken the last one.
  logic status_ack_sync;
  logic status_armed;
  logic status_send;

  fbc_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_send = status_armed && (status_request == status_ack_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_armed <= 1'b0;
    end else if (!clear_n) begin
      status_request <= 1'b0;
      status_armed <= 1'b0;
    end else begin
      status_armed <= 1'b1;
      if (status_send) begin
        status_request <= !status_request;
      end
    end
  end

  // The data has no reset and is loaded only out of reset, so that
  // codec_rst_n cannot change a snapshot that the register bank may be
  // taking before its own end of the link is reset, two hclk edges later.
  always_ff @(posedge clk) begin
    if (status_send) begin
      status_data <= status_live;
    end
  end

endmodule
