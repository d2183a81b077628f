// Zeroed-feedback ECO as logic on the base netlist's own nets.
// Every port names what it connects to: a base net (net), the net on a base
// pin (pin), or another unit's output (eco). An output with net or pin takes
// over the loads of that net or that pin. A bus binds bit by bit, and %d
// stands for the bit's index. Registers keep the names that synthesis of the
// patched RTL gives them, because the equivalence check matches them by name.

// THRESHOLD register and its read-back
(* unit = "u_apb_regs" *)
module eco_apb_regs (
  (* net = "pclk" *)                              input  logic        clk,
  (* net = "presetn_sync" *)                      input  logic        rst_n,
  (* net = "apb_paddr" *)                         input  logic [11:2] paddr,
  (* net = "apb_psel" *)                          input  logic        psel,
  (* net = "apb_penable" *)                       input  logic        penable,
  (* net = "apb_pwrite" *)                        input  logic        pwrite,
  (* net = "apb_pready" *)                        input  logic        ready,
  (* net = "apb_pwdata" *)                        input  logic [5:0]  pwdata,
  (* pin = "u_apb_regs/prdata[%d]$_DFF_PN0_:D" *) input  logic [5:0]  prdata_base,
  (* pin = "u_apb_regs/prdata[%d]$_DFF_PN0_:D" *) output logic [5:0]  prdata_next,
  output logic [5:0] cfg_threshold
);

  logic threshold_word;
  (* keep *) logic write_strobe;
  (* keep *) logic read_strobe;

  assign threshold_word = paddr == 10'h003;
  assign write_strobe   = psel && penable && pwrite && ready;
  assign read_strobe    = ((psel && !penable) || (psel && penable && !ready)) && !pwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 6'd0;
    end else if (write_strobe && threshold_word) begin
      cfg_threshold <= pwdata;
    end
  end

  assign prdata_next = prdata_base | ({6{read_strobe && threshold_word}} & cfg_threshold);

endmodule

// Snapshot, captured with the base's fields and handed on one cycle later
(* unit = "u_cfg_sync" *)
module eco_cfg_sync (
  (* net = "pclk" *)                            input  logic       pclk,
  (* net = "clk_core" *)                        input  logic       clk_core,
  (* net = "u_cfg_sync/config_load" *)          input  logic       config_load,
  (* net = "u_cfg_sync/config_commit" *)        input  logic       config_commit,
  (* net = "u_cfg_sync/config_request_sync" *)  input  logic       config_request_sync,
  (* net = "u_cfg_sync/config_acknowledge" *)   input  logic       config_acknowledge,
  (* net = "u_cfg_sync/config_apb_live" *)      input  logic       config_apb_live,
  (* net = "cfg_valid" *)                       input  logic       cfg_valid,
  (* eco = "u_apb_regs/cfg_threshold" *)        input  logic [5:0] reg_threshold,
  output logic [5:0] cfg_threshold
);

  // The sample flops sit in the base's sample register instance, so they take its name
  logic [15:10] \u_config_sample/q ;
  logic [15:10] config_hold;
  logic [5:0]   threshold_captured;
  logic         capture_late;
  logic         capture;

  always_ff @(posedge pclk) begin
    if (config_load) begin
      \u_config_sample/q  <= reg_threshold;
    end
    if (config_commit) begin
      config_hold <= \u_config_sample/q ;
    end
  end

  assign capture = (config_request_sync != config_acknowledge) && (cfg_valid || config_apb_live);

  always_ff @(posedge clk_core) begin
    capture_late <= capture;
    if (capture) begin
      threshold_captured <= config_hold;
    end
    if (capture_late) begin
      cfg_threshold <= threshold_captured;
    end
  end

endmodule

// Descriptor slots, written one cycle after the allocation
(* unit = "u_seq" *)
module eco_seq (
  (* net = "clk_core" *)                input  logic       clk,
  (* net = "rst_n" *)                   input  logic       rst_n,
  (* net = "desc_alloc" *)              input  logic       desc_alloc,
  (* net = "u_seq/alloc_ptr" *)         input  logic [1:0] alloc_ptr,
  (* net = "u_seq/block" *)             input  logic [1:0] block,
  (* net = "burst_gen" *)               input  logic [1:0] burst_gen,
  (* eco = "u_cfg_sync/cfg_threshold" *) input logic [5:0] cfg_threshold,
  output logic [5:0] dfe_threshold
);

  logic [5:0] threshold [4];
  logic [5:0] burst_threshold;
  logic [1:0] burst_seen;
  logic       alloc_late;
  logic       first;
  logic [5:0] slot_value;
  logic [1:0] open_slot;

  assign open_slot  = alloc_ptr - 2'd1;
  assign first      = burst_gen != burst_seen;
  assign slot_value = first ? cfg_threshold : burst_threshold;

  always_ff @(posedge clk) begin
    alloc_late <= desc_alloc;
    if (alloc_late) begin
      burst_threshold <= slot_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_seen <= 2'd0;
    end else if (alloc_late) begin
      burst_seen <= burst_gen;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (alloc_late && open_slot == s) begin
        threshold[s] <= slot_value;
      end
    end
  end

  // The mapper builds a 4:1 multiplexer from three 2:1 cells, so the cell is
  // placed by hand.
  for (genvar b = 0; b < 6; b++) begin : g_read
    sky130_fd_sc_hd__mux4_1 u_read (
      .A0 (threshold[0][b]),
      .A1 (threshold[1][b]),
      .A2 (threshold[2][b]),
      .A3 (threshold[3][b]),
      .S0 (block[0]),
      .S1 (block[1]),
      .X  (dfe_threshold[b])
    );
  end

endmodule

// Divider loaded for the bound in tick 28 and stepped in ticks 29 to 33, and
// the wrap word held at zero outside the wrap ticks (FB_TAPS = 4)
(* unit = "u_dfe_loop" *)
module eco_dfe_loop (
  (* net = "dfe_active" *)                    input  logic         busy,
  (* net = "u_dfe_loop/tick" *)               input  logic [9:0]   tick,
  (* net = "u_dfe_loop/qam16_q" *)            input  logic         qam16_q,
  (* net = "u_dfe_loop/product" *)            input  logic [15:10] product,
  (* net = "u_dfe_loop/gq" *)                 input  logic [7:0]   gq,
  (* net = "u_dfe_loop/second_pass_q" *)      input  logic         second_pass_q,
  (* eco = "u_seq/dfe_threshold" *)           input  logic [5:0]   zero_below,
  (* net = "u_dfe_loop/divide_load" *)        input  logic         load_base,
  (* net = "u_dfe_loop/divide_step" *)        input  logic         step_base,
  (* net = "u_dfe_loop/divide_remainder" *)   input  logic [8:0]   remainder_base,
  (* net = "u_dfe_loop/divide_dividend" *)    input  logic [7:2]   dividend_base,
  (* net = "u_dfe_loop/divide_divisor" *)     input  logic [14:0]  divisor_base,
  (* net = "u_dfe_loop/divide_load" *)        output logic         divide_load,
  (* net = "u_dfe_loop/divide_step" *)        output logic         divide_step,
  (* net = "u_dfe_loop/divide_remainder" *)   output logic [8:0]   divide_remainder,
  (* net = "u_dfe_loop/divide_dividend" *)    output logic [7:2]   divide_dividend,
  (* net = "u_dfe_loop/divide_divisor" *)     output logic [14:0]  divide_divisor,
  // Second-pass inputs of the base's wrap word gates (a nand2 on each
  // wrap_word bit). Synthesis names these cells, so the names follow the
  // base netlist and must be found again whenever the base RTL changes.
  (* pin = "u_dfe_loop/_2505_:A" *) output logic wrap_pass_0,
  (* pin = "u_dfe_loop/_2503_:A" *) output logic wrap_pass_1,
  (* pin = "u_dfe_loop/_2501_:A" *) output logic wrap_pass_2,
  (* pin = "u_dfe_loop/_2499_:A" *) output logic wrap_pass_3,
  (* pin = "u_dfe_loop/_2497_:A" *) output logic wrap_pass_4,
  (* pin = "u_dfe_loop/_2495_:A" *) output logic wrap_pass_5,
  (* pin = "u_dfe_loop/_2493_:A" *) output logic wrap_pass_6,
  (* pin = "u_dfe_loop/_2491_:A" *) output logic wrap_pass_7,
  (* pin = "u_dfe_loop/_2489_:A" *) output logic wrap_pass_8,
  (* pin = "u_dfe_loop/_2487_:A" *) output logic wrap_pass_9,
  (* pin = "u_dfe_loop/_2485_:A" *) output logic wrap_pass_10,
  (* pin = "u_dfe_loop/_2483_:A" *) output logic wrap_pass_11,
  (* pin = "u_dfe_loop/_2481_:A" *) output logic wrap_pass_12,
  (* pin = "u_dfe_loop/_2479_:A" *) output logic wrap_pass_13,
  (* pin = "u_dfe_loop/_2476_:B" *) output logic wrap_pass_14,
  (* pin = "u_dfe_loop/_4008_:A" *) output logic wrap_pass_15
);

  localparam logic [9:0] BOUND_LOAD = 10'd28;

  logic       bound_tick;
  logic [7:0] bound_gain;
  logic [4:0] threshold_less;
  logic       wrap_pass;

  assign bound_tick     = tick == BOUND_LOAD;
  assign bound_gain     = qam16_q ? {2'b00, product[15:10]} : gq;
  assign threshold_less = zero_below[4:0] - 5'd1;

  assign divide_load      = load_base || (busy && bound_tick);
  assign divide_step      = step_base || (busy && tick >= BOUND_LOAD + 10'd1 && tick <= BOUND_LOAD + 10'd5);
  assign divide_remainder = bound_tick ? 9'd0 : remainder_base;
  assign divide_dividend  = bound_tick ? {threshold_less, 1'b1} : dividend_base;
  assign divide_divisor   = bound_tick ? {7'd0, bound_gain} : divisor_base;

  assign wrap_pass = second_pass_q && tick >= 10'd26 && tick <= 10'd33;
  assign wrap_pass_0 = wrap_pass;
  assign wrap_pass_1 = wrap_pass;
  assign wrap_pass_2 = wrap_pass;
  assign wrap_pass_3 = wrap_pass;
  assign wrap_pass_4 = wrap_pass;
  assign wrap_pass_5 = wrap_pass;
  assign wrap_pass_6 = wrap_pass;
  assign wrap_pass_7 = wrap_pass;
  assign wrap_pass_8 = wrap_pass;
  assign wrap_pass_9 = wrap_pass;
  assign wrap_pass_10 = wrap_pass;
  assign wrap_pass_11 = wrap_pass;
  assign wrap_pass_12 = wrap_pass;
  assign wrap_pass_13 = wrap_pass;
  assign wrap_pass_14 = wrap_pass;
  assign wrap_pass_15 = wrap_pass;

endmodule

// Bound from the divider's registers, keep compares, and the gate. A zeroed
// symbol clears the base's select of the map path, so the decision registers
// take the wrap word, which is zero there. The 16QAM quotient's range is
// registered, so that the modulation is off the compare path.
(* unit = "u_dfe_loop/u_demap" *)
module eco_demap (
  (* net = "u_dfe_loop/z_re" *)               input  logic [13:0] z_re,
  (* net = "u_dfe_loop/z_im" *)               input  logic [13:0] z_im,
  (* net = "u_dfe_loop/tick" *)               input  logic [9:0]  tick,
  (* net = "u_dfe_loop/qam16_q" *)            input  logic        qam16_q,
  (* net = "u_dfe_loop/quotient" *)           input  logic [9:0]  quotient,
  (* net = "u_dfe_loop/u_divider/remainder" *) input logic [7:0]  remainder,
  (* eco = "u_seq/dfe_threshold" *)           input  logic [5:0]  zero_below,
  (* net = "dfe_clk" *)                       input  logic        clk,
  (* net = "dfe_active" *)                    input  logic        busy,
  (* replaces = "outside", zeroes = "zeroed" *) output logic      outside_kept
);

  localparam logic [9:0] BOUND_TAKE = 10'd33;

  logic        inexact;
  logic        keep_all;
  logic        zero_all;
  logic        bound_wide;
  logic        bound_band;
  logic [10:0] high;
  logic [5:0]  low;
  logic [1:0]  axis_keep;

  // taken with the fifth step, whose digits move q[7:4] up to q[9:6]
  always_ff @(posedge clk) begin
    if (busy && tick == BOUND_TAKE) begin
      bound_wide <= qam16_q && quotient[7:4] != '0;
      bound_band <= qam16_q && quotient[7:4] == '0;
    end
  end

  assign inexact  = remainder != '0;
  assign keep_all = zero_below == 6'd0;
  assign zero_all = zero_below[5] || quotient[9:5] == '1;
  assign high     = bound_wide ? {1'b0, quotient[9:1], quotient[0] | inexact} + 11'd64 : {quotient, inexact};
  assign low      = ~quotient[5:0] + {5'd0, !inexact};

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [13:0] value;
    logic        negative;
    logic [13:0] ones;
    logic [10:0] key;
    assign value    = axis ? z_im : z_re;
    assign negative = value[13];
    assign ones     = value ^ {14{negative}};
    assign key      = {ones[9:0], negative};
    assign axis_keep[axis] = ones[13:10] != '0 || key >= high
                             || (bound_band && ones[13:6] == '0 && key[6:0] < {low, 1'b1});
  end

  (* keep *) logic outside;
  (* keep *) logic zeroed;

  assign outside = !(tick >= 10'd26 && tick <= 10'd33);
  assign zeroed  = outside && !keep_all && (zero_all || axis_keep == 2'b00);
  assign outside_kept = zeroed ? 1'b0 : outside;

endmodule
