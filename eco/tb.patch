--- a/tb/cfg_sync_tb.sv
+++ b/tb/cfg_sync_tb.sv
@@ -5,7 +5,7 @@
   localparam real PCLK_PERIOD = 20.0;
   localparam real MAX_SKEW = 10.0;
 
-  // Over a whole run the random writes take nearly every 10-bit value, so a
+  // Over a whole run the random writes take many of the 16-bit values, so a
   // captured configuration is only compared with the values of the last
   // microsecond, and a status count with the counter's values of that time.
   localparam real RECENT = 1000.0;
@@ -27,14 +27,17 @@
   logic reg_two_pass = 1;
   logic reg_qam16 = 0;
   logic [7:0] reg_tag_base = 0;
+  logic [5:0] reg_threshold = 0;
   logic [15:0] status_blocks;
   logic [7:0] status_rho, status_short, status_unopened, status_nolast;
   logic cfg_valid, cfg_two_pass, cfg_qam16;
   logic [7:0] cfg_tag_base;
+  logic [5:0] cfg_threshold;
   logic [15:0] count = 0;
 
-  wire [9:0] registers = {reg_tag_base, reg_qam16, reg_two_pass};
+  wire [15:0] registers = {reg_threshold, reg_tag_base, reg_qam16, reg_two_pass};
   wire [9:0] core_config = {cfg_tag_base, cfg_qam16, cfg_two_pass};
+  wire [15:0] core_snapshot = {cfg_threshold, core_config};
   wire [47:0] core_status = {8'(count * 7), 8'(count * 11), 8'(count * 5), 8'(count * 3), count};
   wire [47:0] pclk_status = {status_nolast, status_unopened, status_short, status_rho, status_blocks};
 
@@ -83,9 +86,9 @@
   rst_sync u_rst_core_sync (.clk(clk_core), .rst_in_n(rst_core_pin), .test_mode(1'b0), .rst_out_n(rst_core_n));
 
   cfg_sync dut (
-    .pclk, .presetn, .reg_two_pass, .reg_qam16, .reg_tag_base,
+    .pclk, .presetn, .reg_two_pass, .reg_qam16, .reg_tag_base, .reg_threshold,
     .status_blocks, .status_rho, .status_short, .status_unopened, .status_nolast,
-    .clk_core, .rst_core_n, .cfg_valid, .cfg_two_pass, .cfg_qam16, .cfg_tag_base,
+    .clk_core, .rst_core_n, .cfg_valid, .cfg_two_pass, .cfg_qam16, .cfg_tag_base, .cfg_threshold,
     .core_blocks(count), .core_rho(8'(count * 3)), .core_short(8'(count * 5)),
     .core_unopened(8'(count * 11)), .core_nolast(8'(count * 7))
   );
@@ -95,16 +98,16 @@
 `ifdef HOLD_ON_LOAD
   wire config_commit = dut.config_load;
   wire status_commit = dut.status_load;
-  wire [9:0] config_staged = registers;
+  wire [15:0] config_staged = registers;
   wire [47:0] status_staged = core_status;
-  wire [9:0] config_loaded = dut.config_hold;
+  wire [15:0] config_loaded = dut.config_hold;
   wire [47:0] status_loaded = dut.status_hold;
 `else
   wire config_commit = dut.config_commit;
   wire status_commit = dut.status_commit;
-  wire [9:0] config_staged = dut.config_sample;
+  wire [15:0] config_staged = dut.config_sample;
   wire [47:0] status_staged = dut.status_sample;
-  wire [9:0] config_loaded = dut.config_sample;
+  wire [15:0] config_loaded = dut.config_sample;
   wire [47:0] status_loaded = dut.status_sample;
 `endif
 
@@ -113,14 +116,14 @@
   // a delay at each change of a bit and flag a capture that comes before the
   // bit would have arrived.
   logic [3:0] toggle_late;
-  realtime config_arrival [10];
+  realtime config_arrival [16];
   realtime status_arrival [48];
 
   function automatic realtime skew();
     return $urandom_range(0, int'(MAX_SKEW * 1000)) / 1000.0;
   endfunction
 
-  for (genvar i = 0; i < 10; i++) begin : g_config
+  for (genvar i = 0; i < 16; i++) begin : g_config
     always @(dut.config_hold[i]) config_arrival[i] = $realtime + skew();
   end
   for (genvar i = 0; i < 48; i++) begin : g_status
@@ -132,7 +135,7 @@
   always @(dut.status_acknowledge) toggle_late[3] <= #(skew()) dut.status_acknowledge;
 
   initial begin
-    for (int i = 0; i < 10; i++) config_arrival[i] = 0;
+    for (int i = 0; i < 16; i++) config_arrival[i] = 0;
     for (int i = 0; i < 48; i++) status_arrival[i] = 0;
     toggle_late = 4'd0;
     #0.001;
@@ -174,7 +177,7 @@
   realtime count_left [int];
   realtime stretch_end [int];
   logic [15:0] stretch_value [int];
-  logic [9:0] last_registers = 10'h001;
+  logic [15:0] last_registers = 16'h0001;
   logic [15:0] last_count = 0;
   int stretch = 0;
 
@@ -193,7 +196,7 @@
     stretch_value[stretch] = count;
   end
 
-  function automatic bit config_recent(logic [9:0] value);
+  function automatic bit config_recent(logic [15:0] value);
     return value == registers || (config_left.exists(value) && config_left[value] >= $realtime - RECENT);
   endfunction
 
@@ -204,8 +207,8 @@
   // A sample holds what was presented at its load, and the hold registers
   // change only on a commit, to the sample
   logic started = 0;
-  logic [9:0] config_presented;
-  logic [9:0] config_committed;
+  logic [15:0] config_presented;
+  logic [15:0] config_committed;
   logic config_pending = 0;
   logic config_known = 0;
   logic [47:0] status_presented;
@@ -222,7 +225,7 @@
 `ifndef HOLD_ON_LOAD
       if (started && !config_pending) fail("config_commit", "configuration committed without a load");
       else if (config_pending && config_staged !== config_presented) begin
-        fail("config_commit", $sformatf("configuration sample %03x committed, %03x presented at its load", config_staged, config_presented));
+        fail("config_commit", $sformatf("configuration sample %04x committed, %04x presented at its load", config_staged, config_presented));
       end
       config_pending <= 0;
 `endif
@@ -255,23 +258,53 @@
     if (status_known && dut.status_hold !== status_committed) fail("status_hold", "status hold changed without a commit");
   end
 
-  // Every configuration capture takes the whole hold register, and that
-  // value must have been in the register file
-  logic [9:0] expected_config;
+  // Every configuration capture takes the hold register's fields, and the
+  // threshold follows one cycle later from the same hold. The threshold with
+  // the fields captured before it must have been in the register file.
+  logic [15:0] expected_config;
   logic expect_capture = 0;
+  logic [5:0] expected_threshold;
+  logic expect_threshold = 0;
+  logic [9:0] captured_fields;
+  logic [5:0] last_threshold;
+  int threshold_copies = 0;
+
   always @(posedge clk_core) begin
+    if (expect_capture) begin
+      for (int i = 10; i < 16; i++) begin
+        if (config_arrival[i] > $realtime) fail("config_arrival", $sformatf("core copies threshold bit %0d before it arrives", i));
+      end
+    end
     expect_capture <= rst_core_n && dut.config_capture;
     expected_config <= dut.config_hold;
+    expect_threshold <= expect_capture;
+    expected_threshold <= expected_config[15:10];
   end
+
   always @(negedge clk_core) begin
+    if (expect_capture) begin
+      // a core reset may have cleared the fields since, so take the hold's
+      captured_fields = rst_core_n ? core_config : expected_config[9:0];
+    end
     if (expect_capture && rst_core_n) begin
-      if (core_config !== expected_config) fail("config_capture", $sformatf("core captured %03x, hold was %03x", core_config, expected_config));
+      if (core_config !== expected_config[9:0]) fail("config_capture", $sformatf("core captured %03x, hold was %03x", core_config, expected_config[9:0]));
       if (!cfg_valid) fail("config_capture", "cfg_valid low after a capture");
-      if (!config_recent(core_config)) begin
-        fail("config_mixed", $sformatf("mixed configuration snapshot: core captured %03x, which the register file has not held in the last %.0f ns", core_config, RECENT));
-      end
     end
     if (!rst_core_n && (cfg_valid || core_config != 10'b1)) fail("core_defaults", "core side not at its defaults in reset");
+
+    if (expect_threshold) begin
+      threshold_copies++;
+      if (cfg_threshold !== expected_threshold) begin
+        fail("threshold_copy", $sformatf("core threshold %02x one cycle after a capture, hold had %02x at the capture", cfg_threshold, expected_threshold));
+      end
+      if (!config_recent({cfg_threshold, captured_fields})) begin
+        fail("config_mixed", $sformatf("mixed configuration snapshot: core took threshold %02x with fields %03x, which the register file has not held in the last %.0f ns",
+                                       cfg_threshold, captured_fields, RECENT));
+      end
+    end else if (started && cfg_threshold !== last_threshold) begin
+      fail("threshold_copy", $sformatf("core threshold changed from %02x to %02x without a capture one cycle before", last_threshold, cfg_threshold));
+    end
+    last_threshold = cfg_threshold;
   end
 
   // Every status capture takes the whole hold register, and its count must
@@ -414,6 +447,7 @@
     reg_two_pass = 1'($urandom);
     reg_qam16 = 1'($urandom);
     reg_tag_base = 8'($urandom);
+    reg_threshold = 6'($urandom);
     last_write = $realtime - 0.2;
   endtask
 
@@ -426,7 +460,7 @@
     start = last_write;
     fork
       begin
-        wait (core_config == registers && cfg_valid);
+        wait (core_snapshot == registers && cfg_valid);
         // a later capture is needed if the old value happened to match
         if ($realtime - start > worst_write) worst_write = $realtime - start;
         writes++;
@@ -434,7 +468,7 @@
       #(WRITE_BOUND * CORE_PERIOD);
     join_any
     disable fork;
-    if (core_config != registers) fail("write", $sformatf("write not at the core after %0d cycles", WRITE_BOUND));
+    if (core_snapshot != registers) fail("write", $sformatf("write not at the core after %0d cycles", WRITE_BOUND));
   endtask
 
   // Resets, at the minimum length or longer, alone or together
@@ -453,6 +487,7 @@
     reg_two_pass = 1;
     reg_qam16 = 0;
     reg_tag_base = 0;
+    reg_threshold = 0;
     #(length);
     presetn_pin = 1;
     pclk_release = $realtime;
@@ -478,8 +513,8 @@
 
   task automatic reset_pclk_in_window(realtime length);
     realtime lead;
-    logic [9:0] presented;
-    logic [9:0] previous;
+    logic [15:0] presented;
+    logic [15:0] previous;
     int cycles = 0;
     write_config();
     do begin
@@ -730,6 +765,8 @@
     if (mixed_pclk == 0 || mixed_core == 0) fail("window", "no reset in a load window left a mixed sample");
     $display("resets between a load and its commit: %0d pclk (%0d right after the edge), %0d clk_core",
              commit_resets_pclk, commit_resets_early, commit_resets_core);
+    $display("threshold copies checked: %0d", threshold_copies);
+    if (threshold_copies == 0) fail("threshold_copy", "no threshold copy checked");
     if (commit_resets_pclk < iterations / 10 || commit_resets_early < iterations / 25 || commit_resets_core < iterations / 10) begin
       fail("commit_reset", "too few resets between a load and its commit");
     end
--- a/tb/ifdfe_checks.sv
+++ b/tb/ifdfe_checks.sv
@@ -172,3 +172,55 @@
   .dfe_last_pass (dfe_last_pass),
   .ahead_dec     (ahead_dec)
 );
+
+// Decision loop (ECO revision): the zeroing bound is logic on the divider's registers, so it
+// must stay put from the A cycle of z(0) to the end of the pass.
+module dfe_bound_checks (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        symbols,
+  input logic [20:0] bound
+);
+
+  int passes = 0;
+  logic symbols_q = 1'b0;
+
+  always @(posedge clk) begin
+    symbols_q <= symbols;
+    if (rst_n && symbols && !symbols_q) passes++;
+  end
+
+  bound_stable: assert property (@(posedge clk) disable iff (!rst_n) symbols && symbols_q |-> $stable(bound))
+    else ifdfe_tb.fail($sformatf("zeroing bound changed during the symbols, now %h", bound));
+
+  always @(ifdfe_tb.run_end) begin
+    $display("ifdfe_checks: bound held over %0d passes", passes);
+    if (passes == 0) ifdfe_tb.fail("no decision pass reached its symbols");
+  end
+
+  // +check_fault=bound_load loads the divider once, 40 ticks into the symbols of every pass.
+  string fault = "";
+
+  initial begin
+    if (!$value$plusargs("check_fault=%s", fault)) fault = "";
+    if (fault == "bound_load") begin
+      forever begin
+        @(negedge clk);
+        if (dfe_loop.busy && dfe_loop.tick == 10'(dfe_loop.SYMBOL0 + 40)) begin
+          force dfe_loop.divide_load = 1'b1;
+        end else begin
+          release dfe_loop.divide_load;
+        end
+      end
+    end
+  end
+
+endmodule
+
+bind dfe_loop dfe_bound_checks u_bound_checks (
+  .clk     (clk),
+  .rst_n   (rst_n),
+  .symbols (busy && tick >= 10'(SYMBOL0 + 2)),
+  .bound   ({u_demap.keep_all, u_demap.zero_all, u_demap.bound_wide, u_demap.bound_band, u_demap.keep_high,
+             u_demap.keep_low})
+);
--- a/tb/ifdfe_tb.sv
+++ b/tb/ifdfe_tb.sv
@@ -170,6 +170,7 @@
     logic [7:0] block_rho[$];
     logic [7:0] tag_base;
     logic [1:0] burst_ctrl[$];
+    logic [5:0] burst_threshold[$];
     int burst_first[$];
     bit whole_blocks;
     int block_burst[$];
@@ -205,7 +206,7 @@
 
   // Words are preset to all ones, which no word of the file can be, so the count of words
   // that $readmemh really loaded can be checked against the header.
-  task automatic load_case(string name, output vector_case loaded);
+  task automatic load_case(string name, output vector_case loaded, input string folder = "tests/cases/");
     string base;
     int sample_count;
     int channel_count;
@@ -216,12 +217,12 @@
     int nolast_count;
     int closed_blocks;
     int predicted_beats;
-    base = {"tests/cases/", name};
+    base = {folder, name};
     loaded = new;
     loaded.name = name;
     if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".smp.hex"}) ||
         !file_exists({base, ".chn.hex"}) || !file_exists({base, ".llr.hex"}) || !file_exists({base, ".rho.hex"})) begin
-      stop_on_broken_case($sformatf("case %s: a vector file is missing in tests/cases", name));
+      stop_on_broken_case($sformatf("case %s: a vector file is missing in %s", name, folder));
     end
 
     // Header and bursts
@@ -245,6 +246,7 @@
     end
     for (int b = 0; b < burst_count; b++) begin
       loaded.burst_ctrl.push_back(config_words[5 + b][1:0]);
+      loaded.burst_threshold.push_back(config_words[5 + b][7:2]);
       loaded.burst_first.push_back(int'(config_words[5 + b][31:16]));
     end
 
@@ -382,15 +384,19 @@
 
   // Bursts of the current plan
   logic [1:0] burst_ctrl[$];
+  logic [5:0] burst_threshold[$];
   longint burst_ctrl_cycle[$];
   bit burst_started[$];
   longint burst_start_cycle[$];
+  longint burst_start_sample[$];
+  longint burst_end_cycles[$];
   bit burst_apb_reset[$];
   int ctrl_next = 0;
   int plan_generation = 0;
   int planned_blocks = 0;
   logic [7:0] planned_tag = '0;
   logic [7:0] tag_base_value = '0;
+  logic [5:0] threshold_value = '0;
 
   // Stream settings
   int sample_gap_percent = 0;
@@ -457,11 +463,13 @@
   int boundary_resume_burst = 0;
   int boundary_stalls = 0;
 
-  function automatic int add_burst(logic [1:0] ctrl);
+  function automatic int add_burst(logic [1:0] ctrl, logic [5:0] threshold = 6'd0);
     burst_ctrl.push_back(ctrl);
+    burst_threshold.push_back(threshold);
     burst_ctrl_cycle.push_back(-1);
     burst_started.push_back(1'b0);
     burst_start_cycle.push_back(0);
+    burst_start_sample.push_back(0);
     burst_apb_reset.push_back(1'b0);
     return burst_ctrl.size() - 1;
   endfunction
@@ -474,7 +482,7 @@
     int block;
     bursts = c.burst_ctrl.size();
     base = burst_ctrl.size();
-    for (int b = 0; b < bursts; b++) void'(add_burst(c.burst_ctrl[b]));
+    for (int b = 0; b < bursts; b++) void'(add_burst(c.burst_ctrl[b], c.burst_threshold[b]));
 
     // Samples
     burst = -1;
@@ -528,7 +536,7 @@
         item.rho = c.block_rho[block];
         if (stall_at_changes && item.begins_block && owner + 1 < bursts &&
             (block + 1 == c.block_burst.size() || c.block_burst[block + 1] != owner) &&
-            c.burst_ctrl[owner + 1] != c.burst_ctrl[owner]) begin
+            (c.burst_ctrl[owner + 1] != c.burst_ctrl[owner] || c.burst_threshold[owner + 1] != c.burst_threshold[owner])) begin
           item.stall_before = 1;
           item.resume_burst = base + owner + 1;
         end
@@ -545,7 +553,7 @@
     int burst;
     int count;
     owner = c.block_burst[block];
-    burst = add_burst(c.burst_ctrl[owner]);
+    burst = add_burst(c.burst_ctrl[owner], c.burst_threshold[owner]);
     for (int i = 0; i < CHANNEL_BEATS; i++) channel_queue.push_back(c.channel[CHANNEL_BEATS * owner + i]);
     for (int i = 0; i < BLOCK_SAMPLES; i++) begin
       sample_item item;
@@ -602,9 +610,12 @@
     close_cycles.delete();
     captured.delete();
     burst_ctrl.delete();
+    burst_threshold.delete();
     burst_ctrl_cycle.delete();
     burst_started.delete();
     burst_start_cycle.delete();
+    burst_start_sample.delete();
+    burst_end_cycles.delete();
     burst_apb_reset.delete();
     ctrl_next = 0;
     channel_taken = 0;
@@ -659,6 +670,7 @@
     if (item.first_of_burst) begin
       burst_started[item.burst] = 1;
       burst_start_cycle[item.burst] = cycle;
+      burst_start_sample[item.burst] = samples_taken;
     end
     if (item.closes_block) begin
       close_cycles.push_back(cycle);
@@ -771,6 +783,7 @@
         status_checks.push_back(check);
       end
     end
+    if (item.last) burst_end_cycles.push_back(cycle);
   endfunction
 
   function automatic bit next_ready();
@@ -909,6 +922,7 @@
     apb_lock = 1'b0;
     if (error) fail($sformatf("APB write of %08h to %03h: pslverr", value, address));
     if (address == ADDR_TAG_BASE) tag_base_value = value[7:0];
+    if (address == ADDR_THRESHOLD) threshold_value = value[5:0];
   endtask
 
   task automatic apb_read(logic [11:0] address, output logic [31:0] value);
@@ -968,6 +982,7 @@
     @(negedge pclk);
     presetn = 1'b0;
     tag_base_value = '0;
+    threshold_value = '0;
     repeat (4) @(negedge pclk);
     presetn = 1'b1;
     release_edges = pclk_edges;
@@ -1030,9 +1045,11 @@
 
   // Configuration writer
   // CTRL for a burst is written once the burst ahead has started, and the burst's first
-  // sample is then held for CONFIG_ADVANCE cycles.
+  // sample is then held for CONFIG_ADVANCE cycles. THRESHOLD is written ahead of CTRL when the
+  // burst's differs from the register's.
   bit writer_pause = 1'b0;
   bit writer_busy = 1'b0;
+  longint threshold_write_samples = -1;
 
   initial begin : configuration_writer
     forever begin
@@ -1050,6 +1067,10 @@
             reset_registers_in_traffic();
             note($sformatf("presetn pulsed in place of the CTRL write for burst %0d", index));
           end else begin
+            if (burst_threshold[index] != threshold_value) begin
+              apb_write(ADDR_THRESHOLD, {26'h0, burst_threshold[index]});
+              threshold_write_samples = samples_taken;
+            end
             apb_write(ADDR_CTRL, {30'h0, burst_ctrl[index]});
           end
           writer_busy = 0;
@@ -1578,8 +1599,12 @@
     apb_expect(ADDR_TAG_BASE, 32'h5A, 0);
     apb_expect(ADDR_CTRL | 12'h2, 32'h3, 0);
 
-    // THRESHOLD takes writes without an error and reads zero
-    apb_write(ADDR_THRESHOLD, 32'h3F);
+    // THRESHOLD keeps bits [5:0]
+    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFEA);
+    apb_expect(ADDR_THRESHOLD, 32'h2A, 0);
+    apb_write(ADDR_THRESHOLD, 32'h15);
+    apb_expect(ADDR_THRESHOLD, 32'h15, 0);
+    apb_write(ADDR_THRESHOLD, 32'h0);
     apb_expect(ADDR_THRESHOLD, 32'h0, 0);
 
     // Read-only registers and offsets above the map
@@ -1780,6 +1805,7 @@
     rst_core_n = 1'b0;
     presetn = 1'b0;
     tag_base_value = '0;
+    threshold_value = '0;
     flush_traffic();
     planned_tag = traffic.tag_base;
     plan_case(traffic);
@@ -1842,6 +1868,7 @@
           #((real'(offset) + 0.3) * core_period * 1ns);
           presetn = 1'b0;
           tag_base_value = '0;
+          threshold_value = '0;
           for (int i = 0; i < BLOCK_SAMPLES; i++) begin
             sample_item item;
             item.data = pool.samples[pool.block_sample[block] + i][23:0];
@@ -1989,7 +2016,9 @@
   // assertion, with presetn held far past its minimum. The core must take no stream beat until
   // presetn is released, raise its ready outputs in time after that, and run the burst offered
   // from its release with the default configuration. The prior configuration differs from the
-  // defaults in the modulation and the tag, so a stale snapshot shows in the beat count.
+  // defaults in the modulation and the tag, so a stale snapshot shows in the beat count. Its
+  // THRESHOLD zeroes every symbol, so a stale threshold shows in pass 2's LLRs. Of the case's
+  // blocks with CTRL 1 only those of the first such burst have LLRs that change with it.
   // The delay grows with the cube of the step number, so that half of the steps fall in the
   // first 7.5 ns, where the core's release can still meet the last transfer before presetn.
   // Times are counted in units of 50 ps. The both_resets run ends with this one, because the
@@ -2003,6 +2032,7 @@
   localparam logic [1:0] PRIOR_CTRL = 2'b11;
   localparam logic [7:0] PRIOR_TAG_BASE = 8'hB9;
   localparam logic [7:0] TAG_BASE_DEFAULT = 8'h00;
+  localparam logic [5:0] PRIOR_THRESHOLD = 6'd63;
 
   // First cycle in which each ready output was seen high while the watch is armed, and the
   // stream beats taken under presetn
@@ -2036,7 +2066,10 @@
     require_whole_blocks(c);
     foreach (c.block_burst[k]) begin
       if (c.burst_ctrl[c.block_burst[k]] == PRIOR_CTRL) prior_blocks.push_back(k);
-      if (c.burst_ctrl[c.block_burst[k]] == CTRL_DEFAULT) default_blocks.push_back(k);
+      if (c.burst_ctrl[c.block_burst[k]] == CTRL_DEFAULT &&
+          (default_blocks.size() == 0 || c.block_burst[k] == c.block_burst[default_blocks[0]])) begin
+        default_blocks.push_back(k);
+      end
     end
     if (prior_blocks.size() == 0 || default_blocks.size() == 0) begin
       stop_on_broken_case($sformatf("case %s needs blocks with CTRL %0d and with CTRL %0d", c.name, PRIOR_CTRL,
@@ -2087,6 +2120,9 @@
       burst_ctrl_cycle[0] = written;
       core_reset_release();
       wait_traffic_done();
+      apb_write(ADDR_THRESHOLD, {26'h0, PRIOR_THRESHOLD});
+      apb_expect(ADDR_THRESHOLD, {26'h0, PRIOR_THRESHOLD}, 0);
+      wait_cycles(CONFIG_ADVANCE);
 
       // Both resets at a random phase
       // Every reset change below falls 37 ps off the 50 ps grid that holds both clocks' edges, so
@@ -2113,6 +2149,7 @@
       #(TIME_UNIT_NS * lead_units * 1ns);
       presetn = 1'b0;
       tag_base_value = '0;
+      threshold_value = '0;
       smp_ready_rise = -1;
       chn_ready_rise = -1;
       beats_in_apb_reset = 0;
@@ -2184,6 +2221,259 @@
                    RESET_SWEEP_STEPS, earliest_rise, latest_rise, READY_RELEASE_EDGE));
   endtask
 
+  // ECO revision: zeroed feedback
+  // Each phase below runs after the run's base traffic, which keeps THRESHOLD at zero and is
+  // checked against the base revision's vectors. The phases' cases come from the ECO's
+  // vector generator.
+  localparam string ECO_CASES = "eco/cases/";
+
+  // Burst b of a case alone, with the tag that the vectors give it
+  function automatic void plan_burst(vector_case c, int b);
+    int burst;
+    int first;
+    int finish;
+    int count;
+    burst = add_burst(c.burst_ctrl[b], c.burst_threshold[b]);
+    for (int i = 0; i < CHANNEL_BEATS; i++) channel_queue.push_back(c.channel[CHANNEL_BEATS * b + i]);
+    first = c.burst_first[b];
+    finish = (b + 1 < c.burst_ctrl.size()) ? c.burst_first[b + 1] : c.samples.size();
+    for (int i = first; i < finish; i++) begin
+      sample_item item;
+      item.data = c.samples[i][23:0];
+      item.start = c.samples[i][24];
+      item.last = c.samples[i][25];
+      item.burst = burst;
+      item.first_of_burst = i == first;
+      item.closes_block = (i - first + 1) % BLOCK_SAMPLES == 0;
+      item.block = item.closes_block ? planned_blocks + (i - first) / BLOCK_SAMPLES : -1;
+      sample_queue.push_back(item);
+    end
+    count = beats_per_block(c.burst_ctrl[b]);
+    for (int k = 0; k < c.block_burst.size(); k++) begin
+      if (c.block_burst[k] != b) continue;
+      for (int j = 0; j < count; j++) begin
+        beat_item item;
+        item.data = c.beats[c.block_beat[k] + j][23:0];
+        item.tag = c.beats[c.block_beat[k] + j][31:24];
+        item.last = c.beats[c.block_beat[k] + j][32];
+        item.index = c.block_beat[k] + j;
+        item.block = planned_blocks;
+        item.beat = j;
+        item.begins_block = j == 0;
+        item.ends_block = j == count - 1;
+        item.qam16 = c.burst_ctrl[b][1];
+        item.symbol_span = (count - 1) * (c.burst_ctrl[b][1] ? 1 : 2);
+        item.rho = c.block_rho[k];
+        item.stall_before = 0;
+        item.resume_burst = 0;
+        expect_queue.push_back(item);
+      end
+      planned_blocks++;
+    end
+    planned_tag++;
+  endfunction
+
+  // A core reset ends the traffic ahead, and the tag counter starts again from tag_base.
+  // The configuration writer stays paused for the caller.
+  task automatic restart_traffic(logic [7:0] tag_base, longint cycles);
+    wait_traffic_done();
+    stop_writer();
+    if (cycle + cycles > cycle_limit) cycle_limit = cycle + cycles;
+    core_reset_assert();
+    apb_write(ADDR_TAG_BASE, {24'h0, tag_base});
+    planned_tag = tag_base_value;
+    core_reset_release_at_minimum();
+  endtask
+
+  // The threshold case back to back. With require_overlap, some burst with a new threshold
+  // must have started while the last block of the burst ahead was still in process.
+  task automatic eco_threshold_phase(bit stall_at_changes, bit require_overlap);
+    vector_case c;
+    int overlaps;
+    load_case("eco_threshold", c, ECO_CASES);
+    require_whole_blocks(c);
+    restart_traffic(c.tag_base, 40000 + 16 * BLOCK_PERIOD * longint'(c.block_burst.size()));
+    plan_case(c, stall_at_changes);
+    writer_pause = 0;
+    wait_traffic_done();
+
+    overlaps = 0;
+    for (int b = 0; b + 1 < burst_threshold.size() && b < burst_end_cycles.size(); b++) begin
+      if (burst_threshold[b + 1] != burst_threshold[b] && burst_start_cycle[b + 1] < burst_end_cycles[b]) overlaps++;
+    end
+    note($sformatf("threshold case: %0d of %0d threshold changes met a burst still in process", overlaps,
+                   burst_threshold.size() - 1));
+    if (require_overlap && overlaps == 0) fail("no burst with a new threshold started before the burst ahead had left");
+    expect_idle_status();
+  endtask
+
+  // Each burst of the threshold case alone, with STATUS after it. A one-pass burst right
+  // after a threshold change shows in RHO whether z(0) met the pass's own bound.
+  task automatic eco_bursts_alone();
+    vector_case c;
+    load_case("eco_threshold", c, ECO_CASES);
+    require_whole_blocks(c);
+    restart_traffic(c.tag_base, 40000 + 16 * BLOCK_PERIOD * longint'(c.block_burst.size()));
+    writer_pause = 0;
+    for (int b = 0; b < c.burst_ctrl.size(); b++) begin
+      plan_burst(c, b);
+      wait_traffic_done();
+      expect_idle_status();
+    end
+  endtask
+
+  // A three-block burst at threshold 0, whose next burst's THRESHOLD write lands while its
+  // block 0 is still coming in. Its later blocks must keep threshold 0.
+  task automatic eco_burst_phase();
+    vector_case c;
+    longint into_burst;
+    load_case("eco_burst", c, ECO_CASES);
+    require_whole_blocks(c);
+    restart_traffic(c.tag_base, 40000 + 16 * BLOCK_PERIOD * longint'(c.block_burst.size()));
+    threshold_write_samples = -1;
+    plan_case(c);
+    writer_pause = 0;
+    wait_traffic_done();
+    into_burst = threshold_write_samples - burst_start_sample[0];
+    note($sformatf("THRESHOLD %0d written after sample %0d of the first burst", c.burst_threshold[1], into_burst + 1));
+    if (into_burst < 0 || into_burst >= BLOCK_SAMPLES - 1) begin
+      fail("the THRESHOLD write of the second burst did not land in the first burst's block 0");
+    end
+    expect_idle_status();
+  endtask
+
+  // rst_core_n at each clk_core offset from a THRESHOLD write. The registers keep the new
+  // value, so the burst that starts CONFIG_ADVANCE cycles after the write must use it.
+  task automatic eco_core_reset_sweep(int offsets);
+    vector_case c;
+    load_case("eco_resets", c, ECO_CASES);
+    require_whole_blocks(c);
+    restart_traffic(c.tag_base, 40000 + 2 * BLOCK_PERIOD * longint'(offsets));
+    apb_write(ADDR_CTRL, {30'h0, c.burst_ctrl[2]});
+    for (int offset = 0; offset < offsets; offset++) begin
+      longint written;
+      last_progress = cycle;
+      apb_write(ADDR_THRESHOLD, {26'h0, c.burst_threshold[1]});
+      wait_cycles(CONFIG_ADVANCE);
+      apb_write(ADDR_THRESHOLD, {26'h0, c.burst_threshold[2]});
+      written = apb_done_cycle;
+      wait_cycles(offset);
+      core_reset_assert();
+      plan_block_burst(c, 2);
+      burst_ctrl_cycle[0] = written;
+      core_reset_release_at_minimum();
+      wait_traffic_done();
+    end
+    note($sformatf("core reset sweep over %0d offsets from a THRESHOLD write done", offsets));
+  endtask
+
+  function automatic bit captured_block_is(vector_case c, int block);
+    int count;
+    count = beats_per_block(c.burst_ctrl[c.block_burst[block]]);
+    if (captured.size() != count) return 0;
+    for (int j = 0; j < count; j++) begin
+      if (captured[j].data !== c.beats[c.block_beat[block] + j][23:0]) return 0;
+    end
+    return 1;
+  endfunction
+
+  // presetn at each clk_core offset from a THRESHOLD write, with the burst's first sample
+  // taken while presetn is asserted. The burst must run with the old or the new threshold,
+  // whole, and a burst after the sweep with the default, zero.
+  task automatic eco_apb_reset_sweep(int offsets);
+    vector_case c;
+    int outcome_old;
+    int outcome_new;
+    load_case("eco_resets", c, ECO_CASES);
+    require_whole_blocks(c);
+    restart_traffic(c.tag_base, 40000 + 3 * BLOCK_PERIOD * longint'(offsets));
+    outcome_old = 0;
+    outcome_new = 0;
+    for (int offset = 0; offset < offsets; offset++) begin
+      logic [7:0] tag;
+      longint taken_before;
+      longint closed;
+      longint written;
+      bit during_reset;
+      tag = planned_tag;
+      last_progress = cycle;
+
+      // Channel, then the old threshold in place
+      for (int i = 0; i < CHANNEL_BEATS; i++) channel_queue.push_back(c.channel[i]);
+      apb_write(ADDR_CTRL, {30'h0, c.burst_ctrl[1]});
+      apb_write(ADDR_THRESHOLD, {26'h0, c.burst_threshold[1]});
+      written = apb_done_cycle;
+      while (channel_queue.size() > 0 || cycle < written + CONFIG_ADVANCE + 8) @(posedge clk_core);
+
+      // New threshold, presetn at the offset, and the burst's first sample under it
+      capture_enable = 1;
+      captured.delete();
+      taken_before = samples_taken;
+      fork
+        apb_write(ADDR_THRESHOLD, {26'h0, c.burst_threshold[2]});
+        begin
+          @(apb_completed);
+          #((real'(offset) + 0.3) * core_period * 1ns);
+          presetn = 1'b0;
+          for (int i = 0; i < BLOCK_SAMPLES; i++) begin
+            sample_item item;
+            item.data = c.samples[c.block_sample[0] + i][23:0];
+            item.start = i == 0;
+            item.last = i == BLOCK_SAMPLES - 1;
+            item.burst = -1;
+            item.first_of_burst = 0;
+            item.closes_block = 0;
+            item.block = -1;
+            sample_queue.push_back(item);
+          end
+          fork
+            #(4 * PCLK_PERIOD * 1ns) presetn = 1'b1;
+            begin
+              wait_samples_taken(taken_before + 1);
+              during_reset = !presetn;
+            end
+          join
+        end
+      join
+      tag_base_value = '0;
+      threshold_value = '0;
+      if (!during_reset) fail($sformatf("offset %0d: the first sample was not taken while presetn was asserted", offset));
+      wait_samples_taken(taken_before + BLOCK_SAMPLES);
+      apb_expect(ADDR_THRESHOLD, 32'h0, 0);
+      closed = cycle;
+      planned_tag++;
+
+      // Outcome
+      while (!(captured.size() > 0 && captured[captured.size() - 1].last) && cycle < closed + 2 * BLOCK_PERIOD) begin
+        @(posedge clk_core);
+      end
+      wait_cycles(20);
+      capture_enable = 0;
+      for (int j = 0; j < captured.size(); j++) begin
+        if (captured[j].tag !== tag || captured[j].last !== (j == captured.size() - 1)) begin
+          fail($sformatf("offset %0d: beat %0d has tag %02h last %b, expected tag %02h", offset, j,
+                         captured[j].tag, captured[j].last, tag));
+          break;
+        end
+      end
+      if (captured_block_is(c, 2)) begin
+        outcome_new++;
+      end else if (captured_block_is(c, 1)) begin
+        outcome_old++;
+      end else begin
+        fail($sformatf("offset %0d: %0d LLR beats that match neither threshold %0d nor %0d", offset, captured.size(),
+                       c.burst_threshold[1], c.burst_threshold[2]));
+      end
+    end
+    note($sformatf("presetn sweep over %0d offsets from a THRESHOLD write: old threshold %0d times, new %0d times",
+                   offsets, outcome_old, outcome_new));
+
+    // The defaults reach the next burst.
+    plan_block_burst(c, 0);
+    writer_pause = 0;
+    wait_traffic_done();
+  endtask
+
   // Main sequence
   initial begin : main
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
@@ -2202,18 +2492,37 @@
     case (test_name)
       "workload": run_workload();
       "symrate": run_symrate();
-      "qpsk": run_plain("qpsk");
-      "mixed": run_mixed();
-      "stalls": run_stalls();
+      "qpsk": begin
+        run_plain("qpsk");
+        eco_threshold_phase(0, 1);
+      end
+      "mixed": begin
+        run_mixed();
+        eco_threshold_phase(1, 1);
+      end
+      "stalls": begin
+        run_stalls();
+        eco_threshold_phase(0, 0);
+      end
       "long_stall": run_long_stall();
-      "channels": run_plain("channels");
+      "channels": begin
+        run_plain("channels");
+        eco_bursts_alone();
+        eco_burst_phase();
+      end
       "errors": begin
         run_errors();
         run_late_start(1);
       end
       "late_start": run_late_start();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
+      "core_reset": begin
+        run_core_reset();
+        eco_core_reset_sweep(24);
+      end
+      "apb_reset": begin
+        run_apb_reset();
+        eco_apb_reset_sweep(16);
+      end
       "both_resets": begin
         run_both_resets();
         run_core_reset_in_apb_reset(1);
