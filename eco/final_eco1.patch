diff -ruN a/model/fbc_model.py b/model/fbc_model.py
--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -24,6 +24,10 @@
 
 REVISIONS = ("base", "final")
 
+# Revision final_eco1 changes only the register bank, so it codes as the
+# final revision and takes that revision's cases.
+CODECS = {"base": "base", "final": "final", "final_eco1": "final"}
+
 
 def clamp(value):
     return min(max(value, 0), MAX_VALUE)
@@ -109,7 +113,7 @@
     # The mean candidate is used only where UR lies inside the segment. At
     # x = 359 both outer samples on the right are substitutes and the mean
     # would be pulled towards 512.
-    if revision == "final" and x + 1 < SEGMENT_PIXELS:
+    if CODECS[revision] == "final" and x + 1 < SEGMENT_PIXELS:
         bend = (upper_left - upper_far_left) - (upper_far_right - upper_right)
         if -gradient_centre < bend < gradient_centre:
             mean = mean_candidate(upper_far_left, upper_left, upper_right, upper_far_right)
@@ -186,7 +190,7 @@
 # ENCODER
 def encode_segment(g_line, rb_line, above=None, revision="base"):
     """Code one segment line; above is the (G, R/B) reconstruction of the line above or None."""
-    assert revision in REVISIONS, revision
+    assert revision in CODECS, revision
     g_above, rb_above = above if above is not None else (None, None)
     g_recon = [0] * SEGMENT_PIXELS
     rb_recon = [0] * SEGMENT_PIXELS
@@ -233,7 +237,7 @@
 # DECODER
 def decode_segment(words, start=0, above=None, revision="base"):
     """Decode the record at words[start] (32-bit words); returns the reconstruction and the next word index."""
-    assert revision in REVISIONS, revision
+    assert revision in CODECS, revision
     g_above, rb_above = above if above is not None else (None, None)
     g_recon = [0] * SEGMENT_PIXELS
     rb_recon = [0] * SEGMENT_PIXELS
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -279,6 +279,7 @@
     assert second != model.encode_segment(g_plane, rb_plane, first["recon"])
     words = model.stream_words(second["stream"], 32, model.RECORD_WORDS32)
     assert model.decode_segment(words, 0, first["recon"], "final")["recon"] == second["recon"]
+    assert model.encode_segment(g_plane, rb_plane, first["recon"], "final_eco1") == second
     try:
         model.encode_segment(g_plane, rb_plane, revision="other")
     except AssertionError:
diff -ruN a/rtl/fbc_ahb_regs.sv b/rtl/fbc_ahb_regs.sv
--- a/rtl/fbc_ahb_regs.sv
+++ b/rtl/fbc_ahb_regs.sv
@@ -46,7 +46,7 @@
   localparam logic [9:0] ADDR_DROP_COUNT = 10'h009;
   localparam logic [9:0] ADDR_ID         = 10'h00A;
 
-  localparam logic [31:0] BLOCK_ID = 32'h46424331;
+  localparam logic [31:0] BLOCK_ID = 32'h46424332;
   localparam logic [11:0] MAX_LINES = 12'd2500;
 
   // Every access completes at once with an OKAY response.
@@ -74,7 +74,7 @@
   logic        ctrl_enable;
   logic [11:0] line_count;
   logic [17:0] fm_base;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic        config_write;
 
   assign config_write = phase_write && (phase_address == ADDR_CTRL || phase_address == ADDR_LINE_COUNT || phase_address == ADDR_FM_BASE);
@@ -96,7 +96,7 @@
         fm_base <= hwdata[17:0];
       end
       if (phase_address == ADDR_IRQ_ENABLE) begin
-        irq_enable <= hwdata[2:0];
+        irq_enable <= hwdata[3:0];
       end
     end
   end
@@ -160,6 +160,7 @@
   logic        snapshot_valid;
   logic        snapshot_compare;
   logic        snapshot_fresh;
+  logic        drop_event;
 
   assign status_live = {sof_errors, drop_count, wait_count, dec_frames, enc_frames, region_valid, dec_active, enc_active};
 
@@ -197,6 +198,19 @@
     end
   end
 
+  // DROP_COUNT is compared as the snapshot loads, against the snapshot that it
+  // replaces, so no previous count is kept. status_data is read only under the
+  // load, as for the snapshot, because it comes from the codec clock.
+  always_ff @(posedge hclk or negedge host_link_rst_n) begin
+    if (!host_link_rst_n) begin
+      drop_event <= 1'b0;
+    end else if (status_request_sync != status_ack) begin
+      drop_event <= snapshot_valid && (status_data[66:51] != snapshot[66:51]);
+    end else begin
+      drop_event <= 1'b0;
+    end
+  end
+
   // SNAPSHOT FIELDS
   logic [2:0]  status_flags;
   logic [15:0] enc_frames_seen;
@@ -213,14 +227,15 @@
   assign sof_errors_seen = snapshot[70:67];
 
   // INTERRUPTS
-  logic [2:0] irq_event;
-  logic [2:0] irq_status;
-  logic [2:0] irq_clear;
+  logic [3:0] irq_event;
+  logic [3:0] irq_status;
+  logic [3:0] irq_clear;
 
   assign irq_event[0] = snapshot_fresh && snapshot_compare && (enc_frames_seen != enc_frames_before);
   assign irq_event[1] = snapshot_fresh && snapshot_compare && (dec_frames_seen != dec_frames_before);
   assign irq_event[2] = snapshot_fresh && snapshot_compare && (sof_errors_seen != sof_errors_before);
-  assign irq_clear = (phase_write && phase_address == ADDR_IRQ_STATUS) ? hwdata[2:0] : 3'd0;
+  assign irq_event[3] = drop_event;
+  assign irq_clear = (phase_write && phase_address == ADDR_IRQ_STATUS) ? hwdata[3:0] : 4'd0;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -242,8 +257,8 @@
       ADDR_CTRL:       hrdata = {31'd0, ctrl_enable};
       ADDR_LINE_COUNT: hrdata = {20'd0, line_count};
       ADDR_FM_BASE:    hrdata = {14'd0, fm_base};
-      ADDR_IRQ_STATUS: hrdata = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE: hrdata = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS: hrdata = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE: hrdata = {28'd0, irq_enable};
       ADDR_STATUS:     hrdata = {28'd0, config_pending, status_flags};
       ADDR_ENC_FRAMES: hrdata = {16'd0, enc_frames_seen};
       ADDR_DEC_FRAMES: hrdata = {16'd0, dec_frames_seen};
diff -ruN a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_WAIT_COUNT = 12'h020;
   localparam logic [11:0] REG_DROP_COUNT = 12'h024;
   localparam logic [11:0] REG_ID = 12'h028;
-  localparam logic [31:0] BLOCK_ID = 32'h4642_4331;
+  localparam logic [31:0] BLOCK_ID = 32'h4642_4332;
 
   localparam int STATUS_ENC_ACTIVE = 0;
   localparam int STATUS_DEC_ACTIVE = 1;
diff -ruN a/tb/luquillo_fbc_tb.sv b/tb/luquillo_fbc_tb.sv
--- a/tb/luquillo_fbc_tb.sv
+++ b/tb/luquillo_fbc_tb.sv
@@ -205,11 +205,11 @@
   end
 
   // REGISTER ACCESS
-  logic [2:0] irq_enable = '0;             // IRQ_ENABLE as last written
+  logic [3:0] irq_enable = '0;             // IRQ_ENABLE as last written
 
   task automatic reg_write(logic [11:0] addr, logic [31:0] data);
     u_ahb.write(addr, data);
-    if (addr == REG_IRQ_ENABLE) irq_enable = data[2:0];
+    if (addr == REG_IRQ_ENABLE) irq_enable = data[3:0];
     bank_written(addr, data);
   endtask
 
@@ -233,7 +233,7 @@
     fail("registers", $sformatf("%s: CONFIG_PENDING still set after 100 reads", what));
   endtask
 
-  task automatic configure(bit enable, int lines, int base, logic [2:0] enables = 3'b111);
+  task automatic configure(bit enable, int lines, int base, logic [3:0] enables = 4'b1111);
     reg_write(REG_LINE_COUNT, lines);
     reg_write(REG_FM_BASE, base);
     reg_write(REG_IRQ_ENABLE, enables);
@@ -241,13 +241,13 @@
     wait_config("configuration");
   endtask
 
-  task automatic expect_irq(logic [2:0] expected, string what);
+  task automatic expect_irq(logic [3:0] expected, string what);
     logic [31:0] status;
     u_ahb.read(REG_IRQ_STATUS, status);
-    if (status[2:0] !== expected)
-      fail("irq", $sformatf("%s: IRQ_STATUS %03b, expected %03b", what, status[2:0], expected));
-    if (irq !== |(status[2:0] & irq_enable))
-      fail("irq", $sformatf("%s: irq %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status[2:0], irq_enable));
+    if (status !== {28'd0, expected})
+      fail("irq", $sformatf("%s: IRQ_STATUS %08h, expected %04b", what, status, expected));
+    if (irq !== |(status[3:0] & irq_enable))
+      fail("irq", $sformatf("%s: irq %b with IRQ_STATUS %04b and IRQ_ENABLE %04b", what, irq, status[3:0], irq_enable));
   endtask
 
   // Frame counters and status, once the codec is quiet.
@@ -394,9 +394,9 @@
 
     quiet_panel(8 * LINE_PIXELS);
     expect_counters("after three frames");
-    expect_irq(3'b011, "after three frames");
-    reg_write(REG_IRQ_STATUS, 32'h7);
-    expect_irq(3'b000, "after clearing");
+    expect_irq(4'b0011, "after three frames");
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    expect_irq(4'b0000, "after clearing");
     release_panel();
   endtask
 
@@ -568,20 +568,20 @@
     end
     for (int i = 0; i < count; i++) send_and_show(i % 2 ? CASE_NOISE : CASE_STEPS, 1);
     quiet_panel(100);
-    reg_write(REG_IRQ_STATUS, 32'h7);
+    reg_write(REG_IRQ_STATUS, 32'hF);
     u_ahb.idle_cycles(20);
-    expect_irq(3'b000, {what, ", before"});
+    expect_irq(4'b0000, {what, ", before"});
 
     if (codec_side) begin
       codec_reset();
       release_panel();
       u_ahb.idle_cycles(40);
-      expect_irq(3'b000, what);
+      expect_irq(4'b0000, what);
       wait_config(what);
       reg_expect(REG_CTRL, 32'h1, what);
       reg_expect(REG_LINE_COUNT, 32'd1, what);
       reg_expect(REG_FM_BASE, base, what);
-      reg_expect(REG_IRQ_ENABLE, 32'h7, what);
+      reg_expect(REG_IRQ_ENABLE, 32'hF, what);
       expect_counters(what, 0, 0);
       send_and_show(CASE_WORKLOAD, 1);
     end else begin
@@ -592,7 +592,7 @@
       reg_expect(REG_LINE_COUNT, 32'd2500, what);
       reg_expect(REG_FM_BASE, 32'h0, what);
       reg_expect(REG_IRQ_ENABLE, 32'h0, what);
-      expect_irq(3'b000, what);
+      expect_irq(4'b0000, what);
       u_ahb.read(REG_ENC_FRAMES, enc_frames);
       if (enc_frames[15:0] != u_scoreboard.frames_ended[15:0])
         fail("registers", $sformatf("%s: ENC_FRAMES %0d, expected %0d", what, enc_frames[15:0],
@@ -720,11 +720,11 @@
     #1;
     codec_rst_n = 0;
     void'(u_ahb.push_reset(3));
-    void'(u_ahb.push(1, REG_IRQ_ENABLE, 32'h5));
+    void'(u_ahb.push(1, REG_IRQ_ENABLE, 32'hD));
     #(RESET_NS);
     codec_rst_n = 1;
     wait_codec(20);
-    reg_expect(REG_IRQ_ENABLE, 32'h5, "write in the first cycle after hresetn");
+    reg_expect(REG_IRQ_ENABLE, 32'hD, "write in the first cycle after hresetn");
     void'(u_ahb.push_reset(3));
     u_ahb.read(REG_ID, data);
     if (data !== BLOCK_ID) fail("registers", $sformatf("read in the first cycle after hresetn gave %08h", data));
@@ -1182,7 +1182,7 @@
     foreach (steps[i]) begin
       if (steps[i].write) begin
         u_ahb.write(steps[i].addr, steps[i].data, steps[i].size);
-        if (steps[i].addr == REG_IRQ_ENABLE) irq_enable = steps[i].data[2:0];
+        if (steps[i].addr == REG_IRQ_ENABLE) irq_enable = steps[i].data[3:0];
       end else begin
         reg_expect(steps[i].addr, steps[i].data, steps[i].what, steps[i].mask);
       end
@@ -1230,7 +1230,7 @@
     steps.push_back(write_step(REG_FM_BASE, 32'hFFFF_FFFF));
     steps.push_back(read_step(REG_FM_BASE, 32'h3_FFFF, "FM_BASE of all ones"));
     steps.push_back(write_step(REG_IRQ_ENABLE, 32'hFFFF_FFFF));
-    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE of all ones"));
+    steps.push_back(read_step(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE of all ones"));
     steps.push_back(write_step(REG_IRQ_ENABLE, 32'h0));
     steps.push_back(write_step(REG_IRQ_STATUS, 32'hFFFF_FFFF));
     steps.push_back(read_step(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones"));
@@ -1297,14 +1297,14 @@
     wait_config("single write");
 
     // INTERRUPTS
-    configure(1, 2, 'h05000, 3'b000);
+    configure(1, 2, 'h05000, 4'b0000);
     first = next_serial;
     u_renderer.send(CASE_WORKLOAD, 2, 400);
     wait_shown(first, 1);
     quiet_panel(100);
     expect_counters("after a frame with a second sof");
     if (u_scoreboard.sof_errors != 1) fail("bench", "second sof not sent");
-    expect_irq(3'b111, "after a frame with a second sof");
+    expect_irq(4'b0111, "after a frame with a second sof");
 
     steps.delete();
     steps.push_back(write_step(REG_IRQ_ENABLE, 32'h4));
@@ -1319,13 +1319,13 @@
     steps.push_back(read_step(REG_IRQ_STATUS, 32'h0, "DEC_FRAME_DONE cleared"));
     foreach (steps[i]) begin
       run_script('{steps[i]});
-      if (!steps[i].write) expect_irq(steps[i].data[2:0], steps[i].what);
+      if (!steps[i].write) expect_irq(steps[i].data[3:0], steps[i].what);
     end
 
     release_panel();
     wait_shown(first, 2);
     quiet_panel(100);
-    expect_irq(3'b010, "after the next decoder frame");
+    expect_irq(4'b0010, "after the next decoder frame");
     release_panel();
   endtask
 
@@ -1395,6 +1395,241 @@
     release_panel();
   endtask
 
+  // DROP EVENTS
+  localparam int SNAPSHOT_WAIT = 40;       // bus cycles for a codec change to reach the registers
+
+  task automatic drop_beats(int count, string what);
+    logic [31:0] first;
+    logic [31:0] last;
+    u_ahb.read(REG_DROP_COUNT, first);
+    u_renderer.send_loose(CASE_STEPS, count);
+    wait_renderer_idle(4000);
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    u_ahb.read(REG_DROP_COUNT, last);
+    if (last[15:0] != first[15:0] + count)
+      fail("registers", $sformatf("%s: DROP_COUNT went from %0d to %0d, expected %0d more", what, first[15:0], last[15:0],
+                                  count));
+  endtask
+
+  task automatic expect_irq_line(logic expected, string what);
+    if (irq !== expected) fail("irq", $sformatf("%s: irq %b, expected %b", what, irq, expected));
+  endtask
+
+  // Writes to IRQ_STATUS in every bus cycle while one beat is dropped, so that the event meets a write in the
+  // cycle in which it sets DROP_EVENT, whatever the latency of the crossing. irq shows the bit between writes.
+  task automatic drop_under_writes(logic [31:0] data, output int high_cycles);
+    int last;
+    bit done;
+    logic [31:0] ignored;
+    high_cycles = 0;
+    done = 0;
+    for (int i = 0; i < 100; i++) last = u_ahb.push(1, REG_IRQ_STATUS, data);
+    fork
+      begin
+        u_ahb.idle_cycles(10);
+        u_renderer.send_loose(CASE_STEPS, 1);
+      end
+      begin
+        u_ahb.finish(last, ignored);
+        done = 1;
+      end
+      while (!done) begin
+        @(posedge hclk);
+        if (irq === 1'b1) high_cycles++;
+      end
+    join
+  endtask
+
+  task automatic test_drop_event();
+    int base;
+    int high_cycles;
+    int id;
+    logic [31:0] data;
+    logic [31:0] drops;
+    load_case(CASE_STEPS);
+    load_case(CASE_WORKLOAD);
+    power_up();
+    base = 'h06000;
+
+    step("reset values");
+    reg_expect(REG_ID, BLOCK_ID, "ID of final_eco1");
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    expect_irq(4'b0000, "after both resets");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE of all ones");
+    configure(1, 1, base, 4'b0000);
+
+    step("beats outside a frame set DROP_EVENT");
+    drop_beats(3, "three beats outside a frame");
+    expect_irq(4'b1000, "three beats outside a frame, masked");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    expect_irq(4'b1000, "DROP_EVENT enabled");
+    expect_irq_line(1, "DROP_EVENT enabled");
+    reg_write(REG_IRQ_ENABLE, 32'h7);
+    expect_irq(4'b1000, "DROP_EVENT masked, the other bits enabled");
+    expect_irq_line(0, "DROP_EVENT masked");
+
+    step("writes of 0 to DROP_EVENT leave it");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_IRQ_STATUS, 32'h0);
+    expect_irq(4'b1000, "write of 0");
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFF7);
+    expect_irq(4'b1000, "write of 1 to every other bit");
+
+    step("a write of 1 clears DROP_EVENT");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    expect_irq(4'b0000, "write of 1 to bit 3");
+    expect_irq_line(0, "DROP_EVENT cleared");
+    u_ahb.idle_cycles(100);
+    expect_irq(4'b0000, "snapshots with an unchanged DROP_COUNT");
+
+    step("a single beat sets DROP_EVENT again");
+    drop_beats(1, "one more beat");
+    expect_irq(4'b1000, "one more beat outside a frame");
+    expect_irq_line(1, "one more beat outside a frame");
+    reg_write(REG_IRQ_STATUS, 32'hF);
+
+    step("frame events leave DROP_EVENT alone");
+    send_and_show(CASE_WORKLOAD, 1);
+    quiet_panel(100);
+    expect_irq(4'b0011, "after a frame without drops");
+    release_panel();
+
+    // Frame events, a second sof and drops together, then the enables one by one.
+    step("irq over all four bits");
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    u_renderer.send(CASE_WORKLOAD, 1, 100);
+    wait_renderer_idle();
+    drop_beats(2, "beats after a frame");
+    quiet_panel(100);
+    for (int enables = 0; enables < 16; enables++) begin
+      reg_write(REG_IRQ_ENABLE, enables);
+      expect_irq(4'b1111, $sformatf("every event with IRQ_ENABLE %04b", enables[3:0]));
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    expect_irq(4'b1000, "bits 0 to 2 cleared");
+    expect_irq_line(1, "bits 0 to 2 cleared, DROP_EVENT enabled");
+    reg_write(REG_IRQ_ENABLE, 32'h7);
+    expect_irq_line(0, "DROP_EVENT alone and masked");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_IRQ_ENABLE, 32'hF);
+    expect_irq(4'b0000, "every bit cleared");
+
+    // The panel stays stopped so that no decoder frame ends while irq is watched.
+    step("a write of 1 in the cycle in which a drop sets DROP_EVENT");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    expect_irq(4'b0000, "before the writes");
+    u_ahb.read(REG_DROP_COUNT, drops);
+    drop_under_writes(32'h8, high_cycles);
+    if (high_cycles == 0)
+      fail("irq", "DROP_EVENT never seen while writes of 1 ran in every cycle: a clear took precedence over the event");
+    expect_irq(4'b0000, "after the last write of 1");
+    u_ahb.read(REG_DROP_COUNT, data);
+    if (data[15:0] != drops[15:0] + 1)
+      fail("bench", $sformatf("DROP_COUNT %0d after one beat under writes, expected %0d", data[15:0], drops[15:0] + 1));
+
+    step("writes of 0 in the cycle in which a drop sets DROP_EVENT");
+    drop_under_writes(32'h7, high_cycles);
+    expect_irq(4'b1000, "after writes of 0 to bit 3 in every cycle");
+
+    // No frame may end from here to the codec resets, so ENABLE goes to 0 and the decoder frame finishes.
+    release_panel();
+    reg_write(REG_CTRL, 32'h0);
+    wait_config("ENABLE cleared");
+    while (u_panel.in_frame) @(posedge codec_clk);
+    wait_codec(1000);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    expect_irq(4'b0000, "before the bus resets");
+
+    step("hresetn alone after a drop, with a write in the first bus cycle");
+    drop_beats(2, "beats before the bus reset");
+    expect_irq(4'b1000, "before the bus reset");
+    u_ahb.read(REG_DROP_COUNT, drops);
+    void'(u_ahb.push_reset(3));
+    bank_reset();
+    u_ahb.write(REG_IRQ_ENABLE, 32'h8);
+    irq_enable = 4'h8;
+    reg_expect(REG_IRQ_ENABLE, 32'h8, "write in the first cycle after hresetn");
+    expect_irq(4'b0000, "right after hresetn");
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    reg_expect(REG_DROP_COUNT, drops, "DROP_COUNT kept by the codec over hresetn", 32'hFFFF);
+    expect_irq(4'b0000, "first snapshot after hresetn, DROP_COUNT not 0");
+
+    step("beats with ENABLE 0 after hresetn, then hresetn with a read in the first bus cycle");
+    wait_config("after hresetn");
+    drop_beats(2, "beats with ENABLE 0");
+    expect_irq(4'b1000, "beats with ENABLE 0");
+    expect_irq_line(1, "beats with ENABLE 0");
+    void'(u_ahb.push_reset(3));
+    bank_reset();
+    irq_enable = '0;
+    u_ahb.read(REG_IRQ_STATUS, data);
+    if (data !== 32'h0) fail("registers", $sformatf("IRQ_STATUS read in the first cycle after hresetn gave %08h", data));
+    u_ahb.read(REG_ID, data);
+    if (data !== BLOCK_ID) fail("registers", $sformatf("ID read after hresetn gave %08h", data));
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    expect_irq(4'b0000, "first snapshot after a second hresetn");
+    drop_beats(1, "a beat after the second hresetn");
+    expect_irq(4'b1000, "a beat after the second hresetn");
+
+    step("codec_rst_n alone keeps IRQ_STATUS");
+    configure(1, 1, base, 4'b1000);
+    codec_reset();
+    wait_config("after a codec reset");
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    reg_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a codec reset", 32'hFFFF);
+    expect_irq(4'b1000, "DROP_EVENT set before a codec reset");
+
+    step("codec_rst_n alone clears DROP_COUNT without an event");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    drop_beats(4, "beats before the codec reset");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    expect_irq(4'b0000, "before the codec reset");
+    codec_reset();
+    wait_config("after a codec reset");
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    reg_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a codec reset", 32'hFFFF);
+    expect_irq(4'b0000, "DROP_COUNT cleared by a codec reset");
+    drop_beats(1, "a beat after the codec reset");
+    expect_irq(4'b1000, "a beat after the codec reset");
+
+    // The write's address phase ends at the first bus edge after codec_rst_n rises.
+    step("codec_rst_n alone with a write in the first bus cycle");
+    @(posedge hclk);
+    #1;
+    codec_rst_n = 0;
+    repeat (2) @(posedge hclk);
+    #1;
+    void'(u_ahb.push(1, REG_IRQ_STATUS, 32'h8));
+    @(posedge hclk);
+    #1;
+    codec_rst_n = 1;
+    expect_irq(4'b0000, "write of 1 in the first cycle after a codec reset");
+    wait_config("after a codec reset");
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    expect_irq(4'b0000, "first snapshot after a codec reset");
+
+    step("codec_rst_n alone with a read in the first bus cycle");
+    drop_beats(1, "a beat before the codec reset");
+    @(posedge hclk);
+    #1;
+    codec_rst_n = 0;
+    repeat (2) @(posedge hclk);
+    #1;
+    id = u_ahb.push(0, REG_IRQ_STATUS, '0);
+    @(posedge hclk);
+    #1;
+    codec_rst_n = 1;
+    u_ahb.finish(id, data);
+    if (data !== 32'h8) fail("registers", $sformatf("IRQ_STATUS read in the first cycle after a codec reset gave %08h", data));
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    wait_config("after a codec reset");
+    u_ahb.idle_cycles(SNAPSHOT_WAIT);
+    expect_irq(4'b0000, "after the read in the first cycle");
+  endtask
+
   // RUN
   bit run_started = 0;
   bit run_finished = 0;
@@ -1508,6 +1743,7 @@
     wait (run_started);
     if (test_name == "ahb") begin
       test_ahb();
+      test_drop_event();
       test_config_in_flight();
       run_finished = 1;
     end
diff -ruN a/tests/proofs/drop_event.sby b/tests/proofs/drop_event.sby
--- a/tests/proofs/drop_event.sby
+++ b/tests/proofs/drop_event.sby
@@ -0,0 +1,21 @@
+[tasks]
+rtl
+control
+held
+
+[options]
+mode prove
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top fbc_ahb_regs rtl/fbc_sync.sv rtl/fbc_codec_link.sv rtl/fbc_ahb_regs.sv drop_event.sv
+prep -top fbc_ahb_regs
+
+[files]
+drop_event.sv
+rtl: rtl ../../build/proofs/src/rtl
+control: rtl ../../build/proofs/src/control_drop_event
+held: rtl ../../build/proofs/src/held_drop_event
diff -ruN a/tests/proofs/drop_event.sv b/tests/proofs/drop_event.sv
--- a/tests/proofs/drop_event.sv
+++ b/tests/proofs/drop_event.sv
@@ -0,0 +1,45 @@
+module drop_event_check (
+  input logic        hclk,
+  input logic        host_link_rst_n,
+  input logic        status_request_sync,
+  input logic        status_ack,
+  input logic [70:0] snapshot,
+  input logic        snapshot_fresh,
+  input logic        snapshot_compare,
+  input logic        drop_event
+);
+
+  // RESET IN THE FIRST CYCLE
+  logic started = 1'b0;
+
+  always_ff @(posedge hclk) begin
+    started <= 1'b1;
+  end
+
+  always_comb begin
+    if (!started) assume (!host_link_rst_n);
+  end
+
+  // REFERENCE
+  // The other events keep the previous count and compare it with the
+  // registered snapshot.
+  logic [15:0] drop_count_before;
+
+  always_ff @(posedge hclk or negedge host_link_rst_n) begin
+    if (!host_link_rst_n) begin
+      drop_count_before <= '0;
+    end else if (status_request_sync != status_ack) begin
+      drop_count_before <= snapshot[66:51];
+    end
+  end
+
+  // SAME CYCLE AS THE OTHER EVENTS
+  always_comb begin
+    if (started) begin
+      drop_event_as_others: assert (drop_event == (snapshot_fresh && snapshot_compare && (snapshot[66:51] != drop_count_before)));
+    end
+  end
+
+endmodule
+
+bind fbc_ahb_regs drop_event_check u_drop_event_check (.*);
diff -ruN a/tests/proofs/run.sh b/tests/proofs/run.sh
--- a/tests/proofs/run.sh
+++ b/tests/proofs/run.sh
@@ -8,13 +8,13 @@
 mkdir -p "$build/src" "$build/run"
 
 # RTL WITHOUT ITS ASSERTIONS
-# The SystemVerilog reader takes immediate assertions only, so the concurrent ones of the RTL are
-# left out of every copy.
+# The SystemVerilog reader takes immediate assertions only, so the concurrent and deferred ones of
+# the RTL are left out of every copy.
 mkdir -p "$build/src/rtl"
 python3 - "$build/src/rtl" rtl/*.sv <<'EOF'
 import re, sys
 target, sources = sys.argv[1], sys.argv[2:]
-statement = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b[^;]*;[ \t]*\n", re.M)
+statement = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+(property|final)\b[^;]*;[ \t]*\n", re.M)
 for source in sources:
     text = statement.sub("", open(source).read())
     if re.search(r"\b(assert|assume|cover)\b", text):
@@ -75,6 +75,15 @@
   "      last_sol <= pixel_sol;" \
   "      last_sol <= 1'b0;" || made=0
 
+mutate control_drop_event fbc_ahb_regs.sv "$build/src/rtl" \
+  "drop_event <= snapshot_valid && (status_data[66:51] != snapshot[66:51]);" \
+  "drop_event <= (status_data[66:51] != snapshot[66:51]);" || made=0
+mutate held_drop_event fbc_ahb_regs.sv "$build/src/rtl" \
+  "    end else begin
+      drop_event <= 1'b0;" \
+  "    end else begin
+      drop_event <= drop_event;" || made=0
+
 if [ $made = 0 ]; then
   echo "FAIL the mutated copies could not be made"
   exit 1
@@ -92,6 +101,9 @@
 decoder_last_sol mutant PASS
 decoder_last_sol reset_high PASS
 decoder_last_sol control FAIL
+drop_event rtl PASS
+drop_event control FAIL
+drop_event held FAIL
 "
 
 failed=0
diff -ruN a/tests/unit/infra/fbc_ahb_regs_tb.sv b/tests/unit/infra/fbc_ahb_regs_tb.sv
--- a/tests/unit/infra/fbc_ahb_regs_tb.sv
+++ b/tests/unit/infra/fbc_ahb_regs_tb.sv
@@ -166,11 +166,255 @@
 
   // WATCHDOG
   initial begin
-    #200000;
+    #400000;
     $display("BENCH FAIL watchdog");
     $finish;
   end
 
+  // DROP EVENTS
+  task automatic expect_irq_line(input logic expected, input string name);
+    if (irq !== expected) begin
+      $error("%s: irq %b, expected %b", name, irq, expected);
+      errors++;
+    end
+  endtask
+
+  // Sets IRQ_STATUS to the given bits: every counter moves, then the other bits are cleared.
+  task automatic make_status(input logic [3:0] bits);
+    @(posedge codec_clk);
+    enc_frames = enc_frames + 1;
+    dec_frames = dec_frames + 1;
+    sof_errors = sof_errors + 1;
+    drop_count = drop_count + 1;
+    settle_status();
+    expect_read(12'h00C, 32'hF, "every event");
+    bus_write(12'h00C, {28'd0, ~bits});
+    expect_read(12'h00C, {28'd0, bits}, "events left after a clear");
+  endtask
+
+  // Writes to IRQ_STATUS in every bus cycle while DROP_COUNT moves several times, so that each event
+  // meets a write in the cycle in which it sets DROP_EVENT. Each event shows as a pulse on irq.
+  task automatic drop_under_writes(input logic [31:0] data, input int changes, output int pulses);
+    bit done;
+    logic irq_before;
+    pulses = 0;
+    done = 0;
+    irq_before = irq;
+    @(posedge hclk);
+    #1;
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    haddr = 12'h00C;
+    hwdata = data;
+    fork
+      begin
+        for (int change = 0; change < changes; change++) begin
+          repeat (70 + 13 * change) @(posedge codec_clk);
+          #0.3;
+          drop_count = drop_count + 1;
+        end
+        repeat (30) @(posedge hclk);
+        done = 1;
+      end
+      while (!done) begin
+        @(posedge hclk);
+        if (irq === 1'b1 && irq_before !== 1'b1) pulses++;
+        irq_before = irq;
+      end
+    join
+    #1;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    @(posedge hclk);
+    #1;
+    hwdata = 32'h0;
+  endtask
+
+  task automatic test_drop_event;
+    logic [31:0] data;
+    int pulses;
+
+    // FIELDS
+    bus_write(12'h010, 32'hFFFF_FFFF);
+    expect_read(12'h010, 32'hF, "IRQ_ENABLE of all ones");
+    bus_write(12'h010, 32'h0);
+    settle_status();
+    expect_read(12'h00C, 32'h0, "IRQ_STATUS before the drop events");
+
+    // IRQ OVER FOUR BITS
+    for (int bits = 0; bits < 16; bits++) begin
+      make_status(bits[3:0]);
+      for (int enables = 0; enables < 16; enables++) begin
+        bus_write(12'h010, enables);
+        @(posedge hclk);
+        #1;
+        expect_irq_line(|(bits[3:0] & enables[3:0]), $sformatf("IRQ_STATUS %04b, IRQ_ENABLE %04b", bits[3:0], enables[3:0]));
+      end
+      expect_read(12'h00C, {28'd0, bits[3:0]}, "IRQ_STATUS after the enables");
+    end
+
+    // WRITES OF 0 AND 1
+    make_status(4'b1000);
+    bus_write(12'h00C, 32'h0);
+    expect_read(12'h00C, 32'h8, "DROP_EVENT after a write of 0");
+    bus_write(12'h00C, 32'hFFFF_FFF7);
+    expect_read(12'h00C, 32'h8, "DROP_EVENT after a write of 0 to bit 3 only");
+    bus_write(12'h00C, 32'h8);
+    expect_read(12'h00C, 32'h0, "DROP_EVENT after a write of 1");
+    repeat (60) @(posedge hclk);
+    expect_read(12'h00C, 32'h0, "snapshots with an unchanged DROP_COUNT");
+
+    // A saturated count does not move, so it gives no event.
+    @(posedge codec_clk);
+    drop_count = 16'hFFFF;
+    settle_status();
+    expect_read(12'h00C, 32'h8, "DROP_COUNT reaching its top");
+    bus_write(12'h00C, 32'h8);
+    settle_status();
+    expect_read(12'h00C, 32'h0, "DROP_COUNT held at its top");
+    @(posedge codec_clk);
+    drop_count = 16'd0;
+    settle_status();
+    expect_read(12'h00C, 32'h8, "DROP_COUNT from its top to 0");
+    bus_write(12'h00C, 32'h8);
+
+    // CLEAR AND EVENT IN ONE CYCLE
+    bus_write(12'h010, 32'h8);
+    expect_read(12'h00C, 32'h0, "before writes in every cycle");
+    drop_under_writes(32'h8, 5, pulses);
+    if (pulses != 5) begin
+      $error("%0d of 5 DROP_EVENT pulses seen under writes of 1 in every cycle: a clear took precedence over an event", pulses);
+      errors++;
+    end
+    expect_read(12'h00C, 32'h0, "after writes of 1 in every cycle");
+    drop_under_writes(32'h7, 3, pulses);
+    if (pulses != 1) begin
+      $error("DROP_EVENT rose %0d times under writes of 0 to bit 3, expected once", pulses);
+      errors++;
+    end
+    expect_read(12'h00C, 32'h8, "after writes of 0 to bit 3 in every cycle");
+    expect_irq_line(1'b1, "DROP_EVENT enabled");
+
+    // BANK RESET ALONE
+    // DROP_COUNT moves while the bank is in reset. The first snapshot after it only sets the reference,
+    // and a read in the first cycle sees the reset value.
+    @(posedge hclk);
+    #2;
+    hresetn = 1'b0;
+    #10;
+    expect_irq_line(1'b0, "during a bank reset");
+    drop_count = drop_count + 5;
+    #50;
+    @(posedge hclk);
+    hresetn = 1'b1;
+    #1;
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b0;
+    haddr = 12'h00C;
+    @(posedge hclk);
+    #1;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    #17;
+    if (hrdata !== 32'h0) begin
+      $error("IRQ_STATUS read in the first cycle after hresetn gave %h", hrdata);
+      errors++;
+    end
+    settle_status();
+    settle_status();
+    expect_read(12'h00C, 32'h0, "first snapshot after a bank reset, DROP_COUNT moved");
+    bus_write(12'h010, 32'h8);
+    @(posedge codec_clk);
+    drop_count = drop_count + 1;
+    settle_status();
+    expect_read(12'h00C, 32'h8, "DROP_COUNT moving after a bank reset");
+    expect_irq_line(1'b1, "DROP_EVENT after a bank reset");
+
+    // CODEC RESET ALONE
+    // IRQ_STATUS survives, a read in the first cycle sees it, and the count that the first snapshot carries
+    // sets only the reference.
+    @(posedge hclk);
+    #2;
+    codec_rst_n = 1'b0;
+    drop_count = '0;
+    #60;
+    drop_count = 16'd3;
+    @(posedge hclk);
+    #1;
+    codec_rst_n = 1'b1;
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b0;
+    haddr = 12'h00C;
+    @(posedge hclk);
+    #1;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    #17;
+    if (hrdata !== 32'h8) begin
+      $error("IRQ_STATUS read in the first cycle after a codec reset gave %h, expected 8", hrdata);
+      errors++;
+    end
+    bus_write(12'h00C, 32'h8);
+    wait_config();
+    settle_status();
+    settle_status();
+    expect_read(12'h024, 32'd3, "DROP_COUNT of the first snapshot after a codec reset");
+    expect_read(12'h00C, 32'h0, "first snapshot after a codec reset, DROP_COUNT 3");
+    @(posedge codec_clk);
+    drop_count = 16'd4;
+    settle_status();
+    expect_read(12'h00C, 32'h8, "DROP_COUNT moving after a codec reset");
+
+    // A write of 1 in the first cycle after a codec reset.
+    @(posedge hclk);
+    #2;
+    codec_rst_n = 1'b0;
+    drop_count = '0;
+    #60;
+    @(posedge hclk);
+    #1;
+    codec_rst_n = 1'b1;
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    haddr = 12'h00C;
+    @(posedge hclk);
+    #1;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = 32'h8;
+    expect_read(12'h00C, 32'h0, "write of 1 in the first cycle after a codec reset");
+    wait_config();
+    settle_status();
+    settle_status();
+    expect_read(12'h00C, 32'h0, "first snapshot after a codec reset, DROP_COUNT from 4 to 0");
+
+    // BOTH RESETS
+    @(posedge codec_clk);
+    drop_count = 16'd2;
+    settle_status();
+    expect_read(12'h00C, 32'h8, "DROP_EVENT before both resets");
+    @(posedge hclk);
+    #2;
+    hresetn = 1'b0;
+    codec_rst_n = 1'b0;
+    #60;
+    drop_count = 16'd7;
+    @(posedge hclk);
+    hresetn = 1'b1;
+    codec_rst_n = 1'b1;
+    wait_config();
+    settle_status();
+    settle_status();
+    expect_read(12'h00C, 32'h0, "first snapshot after both resets, DROP_COUNT 7");
+    expect_read(12'h024, 32'd7, "DROP_COUNT after both resets");
+  endtask
+
   // SEQUENCE
   initial begin
     logic [31:0] data;
@@ -192,8 +436,8 @@
     hsel = 1'b0;
     htrans = 2'b00;
     hwrite = 1'b0;
-    hwdata = 32'h0000_0005;
-    expect_read(12'h010, 32'h5, "IRQ_ENABLE after first-cycle write");
+    hwdata = 32'h0000_000D;
+    expect_read(12'h010, 32'hD, "IRQ_ENABLE after first-cycle write");
 
     // RESET VALUES
     expect_read(12'h000, 32'h0, "CTRL reset");
@@ -204,7 +448,7 @@
     expect_read(12'h01C, 32'h0, "DEC_FRAMES reset");
     expect_read(12'h020, 32'h0, "WAIT_COUNT reset");
     expect_read(12'h024, 32'h0, "DROP_COUNT reset");
-    expect_read(12'h028, 32'h46424331, "ID");
+    expect_read(12'h028, 32'h46424332, "ID");
     expect_read(12'h02C, 32'h0, "unmapped");
     expect_read(12'hFFC, 32'h0, "unmapped top");
     wait_config();
@@ -237,7 +481,7 @@
     bus_write(12'h02C, 32'hFFFF_FFFF);
     expect_read(12'h02C, 32'h0, "unmapped after write");
     bus_write(12'h028, 32'h0);
-    expect_read(12'h028, 32'h46424331, "ID after write");
+    expect_read(12'h028, 32'h46424332, "ID after write");
     wait_config();
     expect_config(1'b1, 12'd1, 18'h3_2345, "line count 1");
 
@@ -251,7 +495,13 @@
     expect_read(12'h014, 32'h5, "STATUS");
     expect_read(12'h020, 32'd7, "WAIT_COUNT");
     expect_read(12'h024, 32'd9, "DROP_COUNT");
-    expect_read(12'h00C, 32'h0, "IRQ_STATUS with no frame done");
+    expect_read(12'h00C, 32'h8, "DROP_EVENT with no frame done");
+    if (irq !== 1'b1) begin
+      $error("irq low with DROP_EVENT enabled");
+      errors++;
+    end
+    bus_write(12'h00C, 32'h8);
+    expect_read(12'h00C, 32'h0, "DROP_EVENT cleared");
 
     // INTERRUPTS
     bus_write(12'h010, 32'h7);
@@ -323,7 +573,7 @@
     release dut.phase_write;
     release dut.phase_address;
     expect_read(12'h00C, 32'h1, "event meeting a clear");
-    bus_write(12'h00C, 32'h7);
+    bus_write(12'h00C, 32'hF);
 
     // CODEC RESET ALONE
     // The codec takes its defaults, the registers survive, and the whole
@@ -353,8 +603,9 @@
     enc_frames = 16'd5;
     dec_frames = 16'd4;
     sof_errors = 4'd3;
+    drop_count = 16'd6;
     settle_status();
-    expect_read(12'h00C, 32'h7, "events before the bank reset");
+    expect_read(12'h00C, 32'hF, "events before the bank reset");
     @(posedge hclk);
     #2;
     hresetn = 1'b0;
@@ -384,6 +635,8 @@
     expect_read(12'h018, 32'd5, "ENC_FRAMES after bank reset");
     expect_read(12'h00C, 32'h0, "IRQ_STATUS after bank reset");
 
+    test_drop_event();
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
