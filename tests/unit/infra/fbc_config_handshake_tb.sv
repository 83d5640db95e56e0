`timescale 1ns/1ps

module fbc_config_handshake_tb;

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_LINE_COUNT = 12'h004;
  localparam logic [11:0] ADDR_FM_BASE    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [30:0] RESET_CONFIG    = {1'b0, 12'd2500, 18'd0};
  localparam int          RESET_LENGTH    = 60;   // ns, the specified minimum
  localparam int          PENDING_READS   = 50;   // reads allowed for a transfer to complete
  localparam int          QUIET_READS     = 16;

  // CLOCKS
  logic hclk = 1'b0;
  logic codec_clk = 1'b0;

  always #10 hclk = !hclk;
  always #3.72 codec_clk = !codec_clk;

  // RESETS
  logic hresetn = 1'b0;
  logic codec_rst_n = 1'b0;
  logic host_link_reset_n;
  logic codec_link_reset_n;
  logic codec_link_clear_n;

  fbc_reset_sync u_host_link_reset_sync (
    .clk           (hclk),
    .rst_n_in      (hresetn),
    .sync_rst_n_in (codec_rst_n),
    .test_mode     (1'b0),
    .rst_n_out     (host_link_reset_n)
  );

  fbc_reset_sync u_codec_reset_sync (
    .clk           (codec_clk),
    .rst_n_in      (codec_rst_n),
    .sync_rst_n_in (1'b1),
    .test_mode     (1'b0),
    .rst_n_out     (codec_link_reset_n)
  );

  fbc_sync u_bus_reset_sync (
    .clk   (codec_clk),
    .rst_n (codec_link_reset_n),
    .d     (hresetn),
    .q     (codec_link_clear_n)
  );

  // BUS AND CODEC SIDE
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [11:0] cfg_line_count;
  logic [17:0] cfg_fm_base;
  logic [30:0] cfg_word;

  assign cfg_word = {cfg_enable, cfg_line_count, cfg_fm_base};

  fbc_ahb_regs dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .host_link_rst_n  (host_link_reset_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .codec_clk        (codec_clk),
    .codec_link_rst_n (codec_link_reset_n),
    .codec_link_clear_n (codec_link_clear_n),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_line_count   (cfg_line_count),
    .cfg_fm_base      (cfg_fm_base),
    .enc_active       (1'b0),
    .dec_active       (1'b0),
    .region_valid     (1'b0),
    .enc_frames       (16'd0),
    .dec_frames       (16'd0),
    .wait_count       (16'd0),
    .drop_count       (16'd0),
    .sof_errors       (4'd0)
  );

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    if (errors < 20) begin
      $display("ERROR at %0.2f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  // REGISTER COPY
  // Tracks CTRL, LINE_COUNT and FM_BASE from the bus. A write lands at the
  // edge that ends its data phase.
  logic [30:0] registers = RESET_CONFIG;
  logic [30:0] registers_before = RESET_CONFIG;
  logic        data_phase_config = 1'b0;
  logic [11:0] data_phase_address = '0;
  logic        landed = 1'b0;
  logic        owed = 1'b1;           // a write or a reset not yet sent
  logic        owed_before = 1'b1;

  always @(posedge hclk) begin
    registers_before = registers;
    owed_before = owed;
    landed = 1'b0;
    if (!hresetn) begin
      registers = RESET_CONFIG;
      data_phase_config = 1'b0;
    end else begin
      if (data_phase_config) begin
        landed = 1'b1;
        owed = 1'b1;
        case (data_phase_address)
          ADDR_CTRL:       registers[30] = hwdata[0];
          ADDR_LINE_COUNT: if (hwdata[11:0] != 12'd0 && hwdata[11:0] <= 12'd2500) registers[29:18] = hwdata[11:0];
          default:         registers[17:0] = hwdata[17:0];
        endcase
      end
      data_phase_config = hsel && htrans[1] && hwrite && (haddr[11:2] <= 10'd2);
      data_phase_address = {haddr[11:2], 2'b00};
    end
  end

  // HANDSHAKE MONITOR
  // A transfer starts when the request toggles and ends when the codec side
  // toggles its acknowledge. The held word may change only as a transfer
  // starts. A transfer may start only with a write or a reset to send, and
  // only once the acknowledge of the one before has had an hclk edge to
  // cross, which any synchronizer needs.
  int          starts = 0;
  int          takes = 0;
  int          takes_last_edge = 0;
  int          takes_edge_before = 0;
  int          transfers = 0;
  logic        request_seen = 1'b0;
  logic [30:0] held_seen = RESET_CONFIG;
  logic [30:0] sent = RESET_CONFIG;

  always @(posedge hclk) begin
    takes_edge_before = takes_last_edge;
    takes_last_edge = takes;
  end

  always @(negedge hclk) begin
    if (!host_link_reset_n) begin
      starts = 0;
      owed = 1'b1;
    end else if (dut.config_request !== request_seen) begin
      if (!owed_before) begin
        fail("a transfer started with no write or reset to send");
      end
      if (takes_edge_before != starts) begin
        fail("a transfer started before the acknowledge of the one before could cross");
      end
      if (dut.config_data !== registers_before) begin
        fail($sformatf("a transfer carries %h while the registers hold %h", dut.config_data, registers_before));
      end
      starts++;
      transfers++;
      sent = dut.config_data;
      owed = landed;
    end else if (dut.config_data !== held_seen) begin
      fail($sformatf("the held word changed from %h to %h with no transfer starting", held_seen, dut.config_data));
    end
    request_seen = dut.config_request;
    held_seen = dut.config_data;
  end

  logic        ack_seen = 1'b0;
  logic [31:0] codec_seen = {1'b0, RESET_CONFIG};
  logic        codec_cleared = 1'b1;

  // hresetn clears the codec side at the codec_clk edge after the
  // synchronized clear is seen.
  always @(posedge codec_clk or negedge codec_link_reset_n) begin
    if (!codec_link_reset_n) begin
      codec_cleared <= 1'b1;
    end else begin
      codec_cleared <= !codec_link_clear_n;
    end
  end

  always @(negedge codec_clk) begin
    if (!codec_link_reset_n || codec_cleared) begin
      takes = 0;
      if ({cfg_valid, cfg_word} !== {1'b0, RESET_CONFIG}) begin
        fail("the codec side does not hold the reset values during reset");
      end
    end else if (dut.config_ack !== ack_seen) begin
      if (takes >= starts) begin
        fail($sformatf("the codec side took %h, which was not sent", cfg_word));
      end else begin
        if ({cfg_valid, cfg_word} !== {1'b1, sent}) begin
          fail($sformatf("the codec side took %b %h, expected 1 %h", cfg_valid, cfg_word, sent));
        end
        takes++;
      end
    end else if ({cfg_valid, cfg_word} !== codec_seen) begin
      fail($sformatf("the codec configuration changed to %h with no transfer taken", cfg_word));
    end
    ack_seen = dut.config_ack;
    codec_seen = {cfg_valid, cfg_word};
  end

  // BUS TASKS
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    #17;
    data = hrdata;
  endtask

  // Values for CTRL, LINE_COUNT and FM_BASE in turn, each different from the last.
  function automatic logic [11:0] config_address(input int index);
    return 12'(4 * (index % 3));
  endfunction

  function automatic logic [31:0] config_value(input int index);
    case (index % 3)
      0:       return {31'd0, 1'(index / 3)};
      1:       return 32'(1 + (index * 397) % 2500);
      default: return 32'((index * 40503 + 7) % 262144);
    endcase
  endfunction

  // Writes in every bus cycle, each address phase in the data phase of the write before.
  task automatic write_back_to_back(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      @(posedge hclk);
      #1;
      if (index > first) begin
        hwdata = config_value(index - 1);
      end
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr = config_address(index);
    end
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = config_value(first + count - 1);
  endtask

  // CHECKS
  // CONFIG_PENDING must fall once the codec side holds the registers, and
  // then stay low with no transfer while nothing is written.
  task automatic expect_settled(input string name, input int transfers_expected, input int transfers_at_most = -1);
    logic [31:0] status;
    int reads;
    int starts_settled;

    reads = 0;
    do begin
      bus_read(ADDR_STATUS, status);
      reads++;
      if (!status[3] && cfg_word !== registers) begin
        fail($sformatf("%s: CONFIG_PENDING low while the codec side holds %h and the registers %h", name, cfg_word, registers));
      end
    end while (status[3] && reads < PENDING_READS);
    if (status[3]) begin
      fail($sformatf("%s: CONFIG_PENDING still high after %0d reads", name, PENDING_READS));
    end
    if (owed || takes != starts || cfg_valid !== 1'b1) begin
      fail($sformatf("%s: not settled (owed %b, %0d sent, %0d taken, cfg_valid %b)", name, owed, starts, takes, cfg_valid));
    end

    starts_settled = starts;
    for (int read = 0; read < QUIET_READS; read++) begin
      bus_read(ADDR_STATUS, status);
      if (status[3]) begin
        fail($sformatf("%s: CONFIG_PENDING high with nothing written", name));
        break;
      end
    end
    if (starts != starts_settled) begin
      fail($sformatf("%s: %0d transfers with nothing written", name, starts - starts_settled));
    end

    if (transfers_at_most < 0 && starts != transfers_expected) begin
      fail($sformatf("%s: %0d transfers, expected %0d", name, starts, transfers_expected));
    end
    if (transfers_at_most >= 0 && (starts < transfers_expected || starts > transfers_at_most)) begin
      fail($sformatf("%s: %0d transfers, expected %0d to %0d", name, starts, transfers_expected, transfers_at_most));
    end
  endtask

  // After a reset the first configuration that the codec side takes must be
  // the registers' own, because cfg_valid opens the renderer port.
  task automatic expect_first_config(input string name, input logic [30:0] expected);
    for (int cycle = 0; cycle < 200 && cfg_valid !== 1'b1; cycle++) begin
      @(negedge codec_clk);
    end
    if (cfg_valid !== 1'b1) begin
      fail($sformatf("%s: cfg_valid never rose", name));
    end else if (cfg_word !== expected) begin
      fail($sformatf("%s: the first configuration after the reset is %h, expected %h", name, cfg_word, expected));
    end
  endtask

  // Counts restart with every scene, as they do at a reset.
  task automatic count_from_here;
    starts = 0;
    takes = 0;
    takes_last_edge = 0;
    takes_edge_before = 0;
  endtask

  // RESET SCENES
  typedef enum int {CODEC_ALONE, BANK_ALONE, BOTH} reset_kind_t;

  task automatic reset_in_transfer(input reset_kind_t kind, input int offset, input int index);
    string name;
    logic [30:0] expected;

    name = $sformatf("%s reset %0d cycles after a write", kind.name(), offset);
    bus_write(config_address(index), config_value(index));
    repeat (offset) @(posedge hclk);
    #2;
    if (kind != BANK_ALONE) begin
      codec_rst_n = 1'b0;
    end
    if (kind != CODEC_ALONE) begin
      hresetn = 1'b0;
    end
    #(RESET_LENGTH);
    codec_rst_n = 1'b1;
    @(posedge hclk);
    #2;
    hresetn = 1'b1;
    expected = (kind == CODEC_ALONE) ? registers : RESET_CONFIG;
    expect_first_config(name, expected);
    expect_settled(name, 1);
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    int index;

    // POWER-UP
    repeat (3) @(posedge hclk);
    #2;
    codec_rst_n = 1'b1;
    @(posedge hclk);
    #2;
    hresetn = 1'b1;
    expect_first_config("power-up", RESET_CONFIG);
    expect_settled("power-up", 1);

    // ONE TRANSFER PER WRITE
    // The second round writes the same values again, which are still sent.
    for (int write = 0; write < 9; write++) begin
      count_from_here();
      bus_write(config_address(write), config_value(write < 6 ? write % 3 + 3 : write));
      expect_settled($sformatf("write %0d to %h", write, config_address(write)), 1);
    end

    // NO TRANSFER WITHOUT A CONFIGURATION WRITE
    count_from_here();
    bus_write(12'h010, 32'h7);
    bus_write(12'h00C, 32'h7);
    bus_write(12'h014, 32'hFFFF_FFFF);
    bus_write(12'h028, 32'h0);
    bus_write(12'h02C, 32'hFFFF_FFFF);
    bus_write(12'hFFC, 32'hFFFF_FFFF);
    bus_read(ADDR_CTRL, data);
    bus_read(ADDR_LINE_COUNT, data);
    bus_read(ADDR_FM_BASE, data);
    expect_settled("other registers", 0);

    // WRITES DURING A TRANSFER
    // A second write at each offset from the first. Writes made while a
    // transfer is under way are sent together with exactly one more.
    index = 100;
    for (int offset = 0; offset < 10; offset++) begin
      count_from_here();
      bus_write(config_address(index), config_value(index));
      repeat (offset) @(posedge hclk);
      bus_write(config_address(index + 1), config_value(index + 1));
      expect_settled($sformatf("second write %0d cycles after the first", offset), 1, 2);
      index += 2;
    end

    for (int count = 2; count <= 3; count++) begin
      count_from_here();
      write_back_to_back(index, count);
      expect_settled($sformatf("%0d writes back to back", count), 1, 2);
      index += count;
    end

    count_from_here();
    write_back_to_back(index, 40);
    expect_settled("40 writes back to back", 1, 40);
    index += 40;

    // RESETS IN EACH CYCLE OF A TRANSFER
    for (int kind = CODEC_ALONE; kind <= BOTH; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        reset_in_transfer(reset_kind_t'(kind), offset, index);
        index++;

        // The codec reset scenes need registers away from their reset values.
        count_from_here();
        bus_write(ADDR_CTRL, 32'h1);
        bus_write(ADDR_LINE_COUNT, config_value(3 * index + 1));
        expect_settled("registers set again", 1, 2);
      end
    end

    $display("FIGURE config_transfers_checked %0d", transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
