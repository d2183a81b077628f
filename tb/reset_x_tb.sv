// Control outputs of the ifdfe gate-level netlist after both resets, in four states
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CYCLES_BEFORE = 5;
  localparam int CORE_CYCLES_AFTER = 200;

  // Clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end

  // Inputs at their idle values
  // +unknown=NAME leaves that one input at X for the whole run.
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic [23:0] smp_data = '0;
  logic smp_start = 1'b0;
  logic smp_last = 1'b0;
  logic smp_valid = 1'b0;
  logic [23:0] chn_data = '0;
  logic [15:0] chn_noise = '0;
  logic chn_valid = 1'b0;
  logic llr_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;

  string unknown_input = "";

  initial begin
    if ($value$plusargs("unknown=%s", unknown_input)) begin
      if (unknown_input == "smp_valid") begin
        smp_valid = 1'bx;
      end else if (unknown_input == "chn_valid") begin
        chn_valid = 1'bx;
      end else if (unknown_input == "llr_ready") begin
        llr_ready = 1'bx;
      end else if (unknown_input == "apb_psel") begin
        apb_psel = 1'bx;
      end else if (unknown_input == "apb_penable") begin
        apb_penable = 1'bx;
      end else begin
        $display("RESET X FAIL: +unknown=%s names no input of this bench", unknown_input);
        $finish;
      end
      $display("input %s left at X", unknown_input);
    end
  end

  // Outputs
  wire smp_ready;
  wire chn_ready;
  wire [23:0] llr_data;
  wire llr_last;
  wire [7:0] llr_tag;
  wire llr_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  ifdfe dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_data(smp_data),
    .smp_start(smp_start),
    .smp_last(smp_last),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .chn_data(chn_data),
    .chn_noise(chn_noise),
    .chn_valid(chn_valid),
    .chn_ready(chn_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  // Every output but the data buses llr_data, llr_tag and apb_prdata, which
  // are qualified by llr_valid and the APB handshake.
  localparam int CONTROLS = 15;

  wire [CONTROLS-1:0] controls = {
    smp_ready, chn_ready, llr_valid, llr_last, apb_pready, apb_pslverr, scan_out
  };

  function automatic string control_name(int index);
    case (index)
      14: return "smp_ready";
      13: return "chn_ready";
      12: return "llr_valid";
      11: return "llr_last";
      10: return "apb_pready";
      9: return "apb_pslverr";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  // Reset sequence
  // Both resets are asserted together, away from any clock edge, from the
  // unknown state that the netlist powers up in. Each is released after
  // exactly its minimum length in cycles of its own clock.
  bit checking = 0;
  bit done = 0;

  initial begin
    repeat (CORE_CYCLES_BEFORE) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    $display("%0.2f ns: rst_core_n and presetn asserted", $realtime);
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        rst_core_n = 1'b1;
        $display("%0.2f ns: rst_core_n released after %0d clk_core cycles", $realtime,
                 CORE_RESET_CYCLES);
      end
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
        $display("%0.2f ns: presetn released after %0d pclk cycles", $realtime, APB_RESET_CYCLES);
      end
    join
    checking = 1;
    repeat (CORE_CYCLES_AFTER) @(posedge clk_core);
    done = 1;
  end

  // The outputs must be known from the release of the later reset on. Both
  // edges of both clocks are sampling points.
  int unknown_samples [CONTROLS];
  real first_unknown [CONTROLS];
  int samples = 0;

  always @(posedge clk_core or negedge clk_core or posedge pclk or negedge pclk) begin
    if (checking && !done) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // Report
  initial begin
    int failures;
    wait (done);
    failures = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("  %s unknown at %0d of %0d samples, first at %0.2f ns, now %b",
                 control_name(index), unknown_samples[index], samples, first_unknown[index],
                 controls[index]);
      end
    end
    $display("at the end: smp_ready %b chn_ready %b llr_valid %b llr_last %b apb_pready %b apb_pslverr %b scan_out %b",
             smp_ready, chn_ready, llr_valid, llr_last, apb_pready, apb_pslverr, scan_out);
    $display("data buses at the end (not checked): llr_data %h llr_tag %h apb_prdata %h",
             llr_data, llr_tag, apb_prdata);
    if (samples == 0) begin
      $display("RESET X FAIL: no output was sampled");
    end else if (failures > 0) begin
      $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end else begin
      $display("RESET X PASS: %0d control outputs known at %0d samples over %0d clk_core cycles after reset",
               CONTROLS, samples, CORE_CYCLES_AFTER);
    end
    $finish;
  end

endmodule
