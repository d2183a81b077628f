// Scan shift through every chain of the ifdfe gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real PCLK_PHASE = 11.0;
  localparam int MARGIN = 64;
  localparam int MAX_PRINTED = 5;

  // Clocks and pins
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  wire smp_ready;
  wire chn_ready;
  wire [23:0] llr_data;
  wire llr_last;
  wire [7:0] llr_tag;
  wire llr_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // The reset pins reach the flops directly in test mode, so they are held
  // released for the whole shift.
  ifdfe dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .smp_data(24'd0),
    .smp_start(1'b0),
    .smp_last(1'b0),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .chn_data(24'd0),
    .chn_noise(16'd0),
    .chn_valid(1'b0),
    .chn_ready(chn_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_valid(llr_valid),
    .llr_ready(1'b0),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected lengths
  // Each chain's length comes from the flow's chain report (+length0 to
  // +length8) and the scan cell count from the netlist (+scan_flops).
  int expected_length [CHAINS];
  int scan_flops = -1;
  int bound = 0;
  int total_cycles = 0;

  function automatic int read_expected_lengths();
    int errors;
    int report_total;
    errors = 0;
    report_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length <= 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        errors++;
      end
      expected_length[chain] = length;
      report_total += length;
      if (length > bound) begin
        bound = length;
      end
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN SHIFT FAIL: no scan cell count for the netlist");
      errors++;
    end else if (report_total != scan_flops) begin
      $display("SCAN SHIFT FAIL: the chains hold %0d flops, the netlist %0d scan cells",
               report_total, scan_flops);
      errors++;
    end
    return errors;
  endfunction

  // Pattern
  // Per chain: zeros with a walking one, ones with a walking zero, a
  // pseudo-random sequence of the chain's own, and zeros that shift it out.
  // Each section is longer than the longest expected chain. The random bits
  // change with a probability of one in TOGGLE_RATE, because Icarus runs
  // some forty times slower while half the flops toggle on every edge.
  localparam int WALK_ONE = 1;
  localparam int WALK_ZERO = 3;
  localparam int RANDOM = 4;
  localparam int SECTIONS = 6;
  localparam int TOGGLE_RATE = 8;

  bit stimulus [];
  logic response [];

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void build_stimulus();
    total_cycles = SECTIONS * bound;
    stimulus = new[CHAINS * total_cycles];
    response = new[CHAINS * total_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      bit value;
      state = 32'h2545_F491 + 32'h9E37_79B9 * chain;
      value = 1'b0;
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        int section;
        section = cycle / bound;
        if (section == RANDOM) begin
          state = next_random(state);
          if (state % TOGGLE_RATE == 0) begin
            value = ~value;
          end
        end else if (section == WALK_ONE - 1 || section == WALK_ONE) begin
          value = (cycle == WALK_ONE * bound);
        end else if (section == WALK_ZERO - 1 || section == WALK_ZERO) begin
          value = (cycle != WALK_ZERO * bound);
        end else begin
          value = 1'b0;
        end
        stimulus[chain * total_cycles + cycle] = value;
        response[chain * total_cycles + cycle] = 1'bx;
      end
    end
  endfunction

  initial begin
    if (read_expected_lengths() > 0) begin
      $finish;
    end
    bound += MARGIN;
    build_stimulus();
  end

  // Shift
  // Inputs change and outputs are sampled at the falling edge, so the value
  // applied before rising edge k leaves a chain of length L before edge k + L.
  int core_cycle = 0;
  int pclk_cycle = 0;
  bit core_done = 0;
  bit pclk_done = 0;

  initial begin
    #1;
    forever begin
      #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    #(1 + PCLK_PHASE);
    forever begin
      #(SHIFT_PERIOD / 2) pclk = ~pclk;
    end
  end

  always @(negedge clk_core) begin
    if (core_cycle < total_cycles) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        response[chain * total_cycles + core_cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain * total_cycles + core_cycle];
      end
      core_cycle++;
    end else begin
      core_done = 1;
    end
  end

  always @(negedge pclk) begin
    if (pclk_cycle < total_cycles) begin
      response[8 * total_cycles + pclk_cycle] = scan_out[8];
      scan_in[8] = stimulus[8 * total_cycles + pclk_cycle];
      pclk_cycle++;
    end else begin
      pclk_done = 1;
    end
  end

  // Checks
  // The length is measured from the walking one and confirmed by the walking
  // zero. Every later output must then equal the input one length earlier.
  function automatic int measure(int chain, int start, bit background);
    int result;
    int cycle;
    logic value;
    result = -2;
    cycle = start;
    while (result == -2 && cycle < start + bound) begin
      value = response[chain * total_cycles + cycle];
      if (value === ~background) begin
        result = cycle - start;
      end else if (value !== background) begin
        result = -1;
      end
      cycle++;
    end
    return result;
  endfunction

  function automatic string describe(int length);
    if (length == -1) begin
      return "X or Z at scan_out";
    end
    if (length == -2) begin
      return "walking bit never reached scan_out";
    end
    return $sformatf("%0d", length);
  endfunction

  int failures = 0;

  initial begin
    wait (core_done && pclk_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int length_zero;
      int compared;
      int mismatches;
      string clock_name;
      clock_name = chain < CORE_CHAINS ? "clk_core" : "pclk";
      length = measure(chain, WALK_ONE * bound, 1'b0);
      length_zero = measure(chain, WALK_ZERO * bound, 1'b1);
      compared = 0;
      mismatches = 0;
      if (length > 0) begin
        for (int cycle = length; cycle < total_cycles; cycle++) begin
          logic observed;
          bit applied;
          observed = response[chain * total_cycles + cycle];
          applied = stimulus[chain * total_cycles + cycle - length];
          compared++;
          if (observed !== applied) begin
            mismatches++;
            if (mismatches <= MAX_PRINTED) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed,
                       applied);
            end
          end
        end
      end
      $display("chain %0d on %s: length %s (walking zero %s), expected %0d, %0d bits compared, %0d mismatches",
               chain, clock_name, describe(length), describe(length_zero), expected_length[chain],
               compared, mismatches);
      if (length != expected_length[chain] || length_zero != length || mismatches > 0 ||
          compared == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles per chain", CHAINS, scan_flops,
               total_cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
