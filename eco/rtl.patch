--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -15,6 +15,7 @@
   output logic        cfg_two_pass,
   output logic        cfg_qam16,
   output logic [7:0]  cfg_tag_base,
+  output logic [5:0]  cfg_threshold,
 
   input  logic [15:0] status_blocks,
   input  logic [7:0]  status_rho,
@@ -48,7 +49,7 @@
       ID:        read_value = ID_VALUE;
       CTRL:      read_value = {30'd0, cfg_qam16, cfg_two_pass};
       TAG_BASE:  read_value = {24'd0, cfg_tag_base};
-      THRESHOLD: read_value = 32'd0;
+      THRESHOLD: read_value = {26'd0, cfg_threshold};
       STATUS:    read_value = {8'd0, status_rho, status_blocks};
       ERRORS:    read_value = {8'd0, status_nolast, status_unopened, status_short};
       default:   read_value = 32'd0;
@@ -90,6 +91,7 @@
       cfg_two_pass <= 1'b1;
       cfg_qam16 <= 1'b0;
       cfg_tag_base <= 8'd0;
+      cfg_threshold <= 6'd0;
     end else if (psel && penable && pwrite && ready) begin
       if (word == CTRL) begin
         cfg_two_pass <= pwdata[0];
@@ -98,6 +100,9 @@
       if (word == TAG_BASE) begin
         cfg_tag_base <= pwdata[7:0];
       end
+      if (word == THRESHOLD) begin
+        cfg_threshold <= pwdata[5:0];
+      end
     end
   end
 
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -10,6 +10,7 @@
   input  logic        reg_two_pass,
   input  logic        reg_qam16,
   input  logic [7:0]  reg_tag_base,
+  input  logic [5:0]  reg_threshold,
   output logic [15:0] status_blocks,
   output logic [7:0]  status_rho,
   output logic [7:0]  status_short,
@@ -22,6 +23,7 @@
   output logic        cfg_two_pass,
   output logic        cfg_qam16,
   output logic [7:0]  cfg_tag_base,
+  output logic [5:0]  cfg_threshold,
   input  logic [15:0] core_blocks,
   input  logic [7:0]  core_rho,
   input  logic [7:0]  core_short,
@@ -49,8 +51,10 @@
   logic        config_acknowledge_sync;
   logic        config_load;
   logic        config_capture;
-  logic [9:0]  config_sample;
-  logic [9:0]  config_hold;
+  logic [15:0] config_sample;
+  logic [15:0] config_hold;
+  logic [5:0]  threshold_captured;
+  logic        capture_late;
   logic [1:0]  config_stage;
   logic        config_live;
   logic        config_commit;
@@ -109,9 +113,9 @@
     .q   (config_stage)
   );
 
-  sample_register #(.WIDTH(10)) u_config_sample (
+  sample_register #(.WIDTH(16)) u_config_sample (
     .clk (pclk),
-    .d   (config_load ? {reg_tag_base, reg_qam16, reg_two_pass} : config_sample),
+    .d   (config_load ? {reg_threshold, reg_tag_base, reg_qam16, reg_two_pass} : config_sample),
     .q   (config_sample)
   );
 
@@ -148,6 +152,22 @@
     end
   end
 
+  // The threshold is captured with the other fields and handed on one cycle
+  // later, so a burst that starts in the capture cycle takes the old threshold
+  // with the old fields. It is not read from the hold register a second time,
+  // because after a core reset the pclk side can commit again one acknowledge
+  // pulse after a capture. No reset is needed, because a burst takes the copy
+  // only once cfg_valid is set.
+  always_ff @(posedge clk_core) begin
+    capture_late <= config_capture;
+    if (config_capture) begin
+      threshold_captured <= config_hold[15:10];
+    end
+    if (capture_late) begin
+      cfg_threshold <= threshold_captured;
+    end
+  end
+
   // Status, core side
 
   sync_2ff u_status_acknowledge_sync (
--- a/rtl/demap.sv
+++ b/rtl/demap.sv
@@ -2,8 +2,10 @@
 // Each axis of z is saturated to 8 bits and mapped to its expected symbol s by the
 // piecewise-linear map, using only shifts by the slope class. We register s as sign
 // and magnitude, as one-hot radix-4 Booth digits for the nearest tap, and once more as
-// the digits the far taps need in the coming cycle. The LLRs of z take one axis a
-// cycle through two small multipliers, and the reliability sum adds |s|.
+// the digits the far taps need in the coming cycle. A symbol that neither axis keeps
+// against the pass's bound selects the wrap word, which is zero outside the wrap
+// ticks. The LLRs of z take one axis a cycle through two small multipliers, and the
+// reliability sum adds |s|.
 module demap (
   input  logic        clk,
   input  logic        rst_n,
@@ -11,6 +13,10 @@
   input  logic [1:0]  slope,
   input  logic [7:0]  gq,
   input  logic [5:0]  gq5,
+  input  logic [5:0]  zero_below,
+  input  logic        bound_take,
+  input  logic [9:0]  bound_quotient,
+  input  logic        bound_inexact,
   input  logic [27:0] z,
   input  logic        b_cycle,
   input  logic        wrap,
@@ -49,9 +55,37 @@
     end
   endfunction
 
+  // Zeroing bound from the divider's registers, which hold q and the remainder
+  // from the A cycle of z(0) to the end of the pass. Whether the 16QAM quotient
+  // reaches 64 is registered with the divider's fifth step, from the bits that
+  // the step moves up to 9 to 6, to keep the modulation off the compare path.
+  // A zero gain divides to 1,023 and no real quotient passes 976, so bits 9 to
+  // 5 all set mark it. The band needs no case for q = 64 with nothing left
+  // over, since 16 (2T - 1) is never 64 gains.
+  logic        keep_all;
+  logic        zero_all;
+  logic        bound_wide;
+  logic        bound_band;
+  logic [10:0] keep_high;
+  logic [5:0]  keep_low;
+
+  always_ff @(posedge clk) begin
+    if (bound_take) begin
+      bound_wide <= qam16 && bound_quotient[7:4] != '0;
+      bound_band <= qam16 && bound_quotient[7:4] == '0;
+    end
+  end
+
+  assign keep_all  = zero_below == 6'd0;
+  assign zero_all  = zero_below[5] || bound_quotient[9:5] == '1;
+  assign keep_high = bound_wide ? {1'b0, bound_quotient[9:1], bound_quotient[0] | bound_inexact} + 11'd64
+                                : {bound_quotient, bound_inexact};
+  assign keep_low  = ~bound_quotient[5:0] + {5'd0, !bound_inexact};
+
   // soft map, per axis on sign and magnitude
   logic [15:0] map_sign_size;
   logic [31:0] map_digits;
+  logic [1:0]  axis_keep;
 
   for (genvar axis = 0; axis < 2; axis++) begin : g_map
     logic [13:0]       value;
@@ -73,6 +107,10 @@
     assign clipped  = (ones[13:7] != '0) || (negative ? (ones[6:1] == '1) : (ones[6:0] == '1));
     assign size     = clipped ? 7'd127 : ones[6:0] + 7'(negative);
 
+    // {ones, negative} is 2|v| for v >= 0 and 2|v| - 1 below
+    assign axis_keep[axis] = (ones[13:10] != '0) || ({ones[9:0], negative} >= keep_high)
+                             || (bound_band && (ones[13:6] == '0) && ({ones[5:0], negative} < {keep_low, 1'b1}));
+
     assign linear = {3'b000, size} << slope;
     assign inner  = (linear[9:5] != '0) ? 7'd32 : {2'b00, linear[4:0]};
 
@@ -111,14 +149,21 @@
     assign wrap_sign_size[8*axis +: 8] = {word[7], word[7] ? 7'(-word) : word[6:0]};
   end
 
+  // zeroed symbol
+  logic zeroed;
+  logic wrap_select;
+
+  assign zeroed      = !wrap && !keep_all && (zero_all || axis_keep == 2'b00);
+  assign wrap_select = wrap || zeroed;
+
   // The wrap word stays put over A and B, and z(n-1) stays in place over B(n), so
   // loading in every cycle repeats the value of the A cycle.
-  assign next_digits = wrap ? {booth_digits(wrap_soft[15:8]), booth_digits(wrap_soft[7:0])} : map_digits;
+  assign next_digits = wrap_select ? {booth_digits(wrap_soft[15:8]), booth_digits(wrap_soft[7:0])} : map_digits;
   assign next_re     = next_digits[15:0];
   assign next_im     = next_digits[31:16];
 
   always_ff @(posedge clk) begin
-    sign_size <= wrap ? wrap_sign_size : map_sign_size;
+    sign_size <= wrap_select ? wrap_sign_size : map_sign_size;
     digits    <= next_digits;
   end
 
--- a/rtl/dfe_loop.sv
+++ b/rtl/dfe_loop.sv
@@ -14,6 +14,7 @@
   input  logic         second_pass,
   input  logic         last_pass,
   input  logic [7:0]   rho_in,
+  input  logic [5:0]   zero_below,
   output logic         done,
   output logic         active,
   output logic [7:0]   rho_out,
@@ -50,6 +51,8 @@
   localparam int SOFT_WRITE = SYMBOL0 + 4;
   localparam int LLR_WRITE  = SYMBOL0 + 6;
   localparam int DONE_TICK  = SYMBOL0 + 517;
+  localparam int BOUND_LOAD = TREE_GQ5 + 1;
+  localparam int BOUND_TAKE = BOUND_LOAD + 5;
 
   localparam logic [2:0] KIND_NONE = 3'd0;
   localparam logic [2:0] KIND_RR   = 3'd1;
@@ -289,7 +292,8 @@
     end
   end
 
-  // rg = 2^24 / g0c, then gq = 4 g0c / den
+  // rg = 2^24 / g0c, then gq = 4 g0c / den, then the zeroing bound's
+  // 16 (2T - 1) / gain in five steps
   logic        divide_load;
   logic        divide_step;
   logic [15:0] divide_remainder;
@@ -297,14 +301,27 @@
   logic [14:0] divide_divisor;
   logic [21:0] quotient;
   logic [7:0]  gq;
+  logic [44:0] product;
+  logic        bound_inexact;
+  logic [7:0]  bound_gain;
+  logic [4:0]  threshold_less;
+
+  // gq5 is taken from the product adder, a tick before its own register
+  assign bound_gain     = qam16_q ? {2'b00, product[15:10]} : gq;
+  assign threshold_less = zero_below[4:0] - 5'd1;
 
   always_comb begin
-    divide_load = busy && (tick == 10'(RG_LOAD) || tick == 10'(GQ_LOAD));
-    divide_step = busy && (in_range(tick, RG_LOAD + 1, RG_LOAD + 11) || in_range(tick, GQ_LOAD + 1, GQ_LOAD + 4));
+    divide_load = busy && (tick == 10'(RG_LOAD) || tick == 10'(GQ_LOAD) || tick == 10'(BOUND_LOAD));
+    divide_step = busy && (in_range(tick, RG_LOAD + 1, RG_LOAD + 11) || in_range(tick, GQ_LOAD + 1, GQ_LOAD + 4)
+                           || in_range(tick, BOUND_LOAD + 1, BOUND_LOAD + 5));
     if (tick == 10'(RG_LOAD)) begin
       divide_remainder = 16'd4;
       divide_dividend  = 8'd0;
       divide_divisor   = g0c;
+    end else if (tick == 10'(BOUND_LOAD)) begin
+      divide_remainder = 16'd0;
+      divide_dividend  = {threshold_less, 3'b100};
+      divide_divisor   = {7'd0, bound_gain};
     end else begin
       divide_remainder = {7'd0, g0c[14:6]};
       divide_dividend  = {g0c[5:0], 2'b00};
@@ -319,7 +336,8 @@
     .remainder_in (divide_remainder),
     .dividend_in  (divide_dividend),
     .divisor_in   (divide_divisor),
-    .quotient     (quotient)
+    .quotient     (quotient),
+    .inexact      (bound_inexact)
   );
 
   always_ff @(posedge clk) begin
@@ -339,7 +357,6 @@
   logic [44:0] tree_carry;
   logic [44:0] tree_sum_q;
   logic [44:0] tree_carry_q;
-  logic [44:0] product;
   logic [31:0] operand_word;
   logic [17:0] inv;
   logic [5:0]  gq5;
@@ -468,8 +485,13 @@
     end
   end
 
-  // pass 1 never looks at the store, whose contents may be unknown
-  assign wrap_soft = second_pass_q ? wrap_word : 16'd0;
+  // Pass 1 never looks at the store, whose contents may be unknown. The word
+  // is also zero outside the wrap ticks, where a zeroed symbol selects it.
+  logic wrap_window;
+
+  assign wrap_window = in_range(tick, WRAP_READ + 2, SYMBOL0 + 1);
+  assign wrap_soft   = (second_pass_q && wrap_window) ? wrap_word : 16'd0;
+
 
   // demapper
   logic [27:0] z;
@@ -486,9 +508,13 @@
     .slope             (slope),
     .gq                (gq),
     .gq5               (gq5),
+    .zero_below        (zero_below),
+    .bound_take        (busy && tick == 10'(BOUND_TAKE)),
+    .bound_quotient    (quotient[9:0]),
+    .bound_inexact     (bound_inexact),
     .z                 (z),
     .b_cycle           (tick[0]),
-    .wrap              (in_range(tick, WRAP_READ + 2, SYMBOL0 + 1)),
+    .wrap              (wrap_window),
     .wrap_soft         (wrap_soft),
     .decision          (decision),
     .digits            (digits),
--- a/rtl/ifdfe.sv
+++ b/rtl/ifdfe.sv
@@ -66,6 +66,7 @@
   logic        reg_two_pass;
   logic        reg_qam16;
   logic [7:0]  reg_tag_base;
+  logic [5:0]  reg_threshold;
   logic [15:0] reg_blocks;
   logic [7:0]  reg_rho;
   logic [7:0]  reg_short;
@@ -75,6 +76,7 @@
   logic        cfg_two_pass;
   logic        cfg_qam16;
   logic [7:0]  cfg_tag_base;
+  logic [5:0]  cfg_threshold;
   logic [15:0] status_blocks;
   logic [7:0]  status_rho;
   logic [7:0]  cnt_short;
@@ -95,6 +97,7 @@
     .cfg_two_pass    (reg_two_pass),
     .cfg_qam16       (reg_qam16),
     .cfg_tag_base    (reg_tag_base),
+    .cfg_threshold   (reg_threshold),
     .status_blocks   (reg_blocks),
     .status_rho      (reg_rho),
     .status_short    (reg_short),
@@ -108,6 +111,7 @@
     .reg_two_pass    (reg_two_pass),
     .reg_qam16       (reg_qam16),
     .reg_tag_base    (reg_tag_base),
+    .reg_threshold   (reg_threshold),
     .status_blocks   (reg_blocks),
     .status_rho      (reg_rho),
     .status_short    (reg_short),
@@ -119,6 +123,7 @@
     .cfg_two_pass    (cfg_two_pass),
     .cfg_qam16       (cfg_qam16),
     .cfg_tag_base    (cfg_tag_base),
+    .cfg_threshold   (cfg_threshold),
     .core_blocks     (status_blocks),
     .core_rho        (status_rho),
     .core_short      (cnt_short),
@@ -162,6 +167,7 @@
   logic         dfe_second_pass;
   logic         dfe_last_pass;
   logic [7:0]   dfe_rho_in;
+  logic [5:0]   dfe_threshold;
   logic         dfe_done;
   logic         dfe_active;
   logic [7:0]   dfe_rho_out;
@@ -324,6 +330,7 @@
     .ahead_dec       (ahead_dec),
     .burst_open      (burst_open),
     .burst_gen       (burst_gen),
+    .cfg_threshold   (cfg_threshold),
     .block_written   (block_written),
     .region_free     (region_free),
     .chan_full       (chan_full),
@@ -341,6 +348,7 @@
     .dfe_second_pass (dfe_second_pass),
     .dfe_last_pass   (dfe_last_pass),
     .dfe_rho_in      (dfe_rho_in),
+    .dfe_threshold   (dfe_threshold),
     .dfe_done        (dfe_done),
     .dfe_rho_out     (dfe_rho_out),
     .dfe_llr_count   (dfe_llr_count),
@@ -490,6 +498,7 @@
     .second_pass (dfe_second_pass),
     .last_pass   (dfe_last_pass),
     .rho_in      (dfe_rho_in),
+    .zero_below  (dfe_threshold),
     .done        (dfe_done),
     .active      (dfe_active),
     .rho_out     (dfe_rho_out),
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -19,6 +19,7 @@
   output logic         ahead_dec,
   input  logic         burst_open,
   input  logic [1:0]   burst_gen,
+  input  logic [5:0]   cfg_threshold,
   input  logic         block_written,
   output logic [1:0]   region_free,
 
@@ -44,6 +45,7 @@
   output logic         dfe_second_pass,
   output logic         dfe_last_pass,
   output logic [7:0]   dfe_rho_in,
+  output logic [5:0]   dfe_threshold,
   input  logic         dfe_done,
   input  logic [7:0]   dfe_rho_out,
   input  logic [8:0]   dfe_llr_count,
@@ -223,6 +225,44 @@
     end
   end
 
+  // Threshold slots
+  // A slot is written one cycle after its allocation, into open_ptr, so that
+  // smp_start gets no new load. The first block of a burst takes the core copy
+  // and every later block the threshold kept from that first block. The first
+  // block is the one that finds burst_gen changed since the last slot write.
+  // The slots and the kept threshold are written before they are read, so only
+  // burst_seen has a reset: after a core reset it could equal burst_gen by chance.
+  logic [5:0] threshold [4];
+  logic [5:0] burst_threshold;
+  logic [1:0] burst_seen;
+  logic       alloc_late;
+  logic [5:0] slot_threshold;
+
+  assign slot_threshold = (burst_gen != burst_seen) ? cfg_threshold : burst_threshold;
+
+  always_ff @(posedge clk) begin
+    alloc_late <= desc_alloc;
+    if (alloc_late) begin
+      burst_threshold <= slot_threshold;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_seen <= 2'd0;
+    end else if (alloc_late) begin
+      burst_seen <= burst_gen;
+    end
+  end
+
+  for (genvar s = 0; s < 4; s++) begin : g_threshold
+    always_ff @(posedge clk) begin
+      if (alloc_late && open_ptr == s) begin
+        threshold[s] <= slot_threshold;
+      end
+    end
+  end
+
   // queue occupancy
   logic [3:0] live_next;
 
@@ -403,6 +443,7 @@
   assign dfe_second_pass = pass2;
   assign dfe_last_pass = last_pass;
   assign dfe_rho_in = rho;
+  assign dfe_threshold = threshold[block];
   assign status_rho = rho;
 
   // head of the LLR queue
--- a/rtl/seq_div.sv
+++ b/rtl/seq_div.sv
@@ -6,7 +6,8 @@
   input  logic [15:0] remainder_in,
   input  logic [7:0]  dividend_in,
   input  logic [14:0] divisor_in,
-  output logic [21:0] quotient
+  output logic [21:0] quotient,
+  output logic        inexact
 );
 
   logic [15:0] remainder;
@@ -43,6 +44,9 @@
     end
   end
 
+  // The zeroing bound's remainder is below its gain, so 8 bits are enough.
+  assign inexact = remainder[7:0] != '0;
+
   always_ff @(posedge clk) begin
     if (load) begin
       remainder <= remainder_in;
