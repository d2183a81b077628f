`timescale 1ns/1ps
// Unit testbench of the crossings: both resets, random per-bit delays on the handshake wires.
module cfg_sync_tb;
  localparam real CORE_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real MAX_SKEW = 10.0;

  logic pclk = 0;
  logic clk_core = 0;
  logic presetn_pin = 1;
  logic rst_core_pin = 1;
  logic presetn;
  logic rst_core_n;

  logic reg_two_pass = 1;
  logic reg_qam16 = 0;
  logic [7:0] reg_tag_base = 0;
  logic [15:0] status_blocks;
  logic [7:0] status_rho, status_short, status_unopened, status_nolast;
  logic cfg_valid, cfg_two_pass, cfg_qam16;
  logic [7:0] cfg_tag_base;
  logic [15:0] count = 0;

  int errors = 0;
  int seed;

  // clocks, pclk with a little jitter so that the phase walks
  initial begin
    #($urandom_range(0, 12000) / 1000.0);
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end
  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever begin
      int jitter;
      jitter = $urandom_range(0, 800);
      #(PCLK_PERIOD / 2 + (jitter - 400) / 1000.0);
      pclk = !pclk;
    end
  end

  rst_sync u_presetn_sync (.clk(pclk), .rst_in_n(presetn_pin), .test_mode(1'b0), .rst_out_n(presetn));
  rst_sync u_rst_core_sync (.clk(clk_core), .rst_in_n(rst_core_pin), .test_mode(1'b0), .rst_out_n(rst_core_n));

  cfg_sync dut (
    .pclk, .presetn, .reg_two_pass, .reg_qam16, .reg_tag_base,
    .status_blocks, .status_rho, .status_short, .status_unopened, .status_nolast,
    .clk_core, .rst_core_n, .cfg_valid, .cfg_two_pass, .cfg_qam16, .cfg_tag_base,
    .core_blocks(count), .core_rho(8'(count * 3)), .core_short(8'(count * 5)),
    .core_unopened(8'(count * 11)), .core_nolast(8'(count * 7))
  );

  // Crossing wires with a random delay per bit and per transition. The toggles
  // are delayed on their way into the synchronizers. For the held data we draw
  // a delay at each change of a bit and flag a capture that comes before the
  // bit would have arrived.
  logic [3:0] toggle_late;
  realtime config_arrival [10];
  realtime status_arrival [48];

  function automatic realtime skew();
    return $urandom_range(0, int'(MAX_SKEW * 1000)) / 1000.0;
  endfunction

  for (genvar i = 0; i < 10; i++) begin : g_config
    always @(dut.config_hold[i]) config_arrival[i] = $realtime + skew();
  end
  for (genvar i = 0; i < 48; i++) begin : g_status
    always @(dut.status_hold[i]) status_arrival[i] = $realtime + skew();
  end
  always @(dut.config_request) toggle_late[0] <= #(skew()) dut.config_request;
  always @(dut.config_acknowledge) toggle_late[1] <= #(skew()) dut.config_acknowledge;
  always @(dut.status_request) toggle_late[2] <= #(skew()) dut.status_request;
  always @(dut.status_acknowledge) toggle_late[3] <= #(skew()) dut.status_acknowledge;

  initial begin
    for (int i = 0; i < 10; i++) config_arrival[i] = 0;
    for (int i = 0; i < 48; i++) status_arrival[i] = 0;
    toggle_late = 4'd0;
    #0.001;
    toggle_late = {dut.status_acknowledge, dut.status_request, dut.config_acknowledge, dut.config_request};
  end

  // The simulator takes a forced value once, so each change is forced again.
  always @(toggle_late) begin
    force dut.u_config_request_sync.d = toggle_late[0];
    force dut.u_config_acknowledge_sync.d = toggle_late[1];
    force dut.u_status_request_sync.d = toggle_late[2];
    force dut.u_status_acknowledge_sync.d = toggle_late[3];
  end

  always @(posedge clk_core) begin
    if (rst_core_n && dut.config_capture) begin
      for (int i = 0; i < 10; i++) begin
        if (config_arrival[i] > $realtime) begin
          $display("%t ERROR core captures configuration bit %0d before it arrives", $realtime, i);
          errors++;
        end
      end
    end
  end
  always @(posedge pclk) begin
    if (presetn && dut.status_capture) begin
      for (int i = 0; i < 48; i++) begin
        if (status_arrival[i] > $realtime) begin
          $display("%t ERROR pclk captures status bit %0d before it arrives", $realtime, i);
          errors++;
        end
      end
    end
  end

  // The hold registers change only on a load, with the values presented then
  logic [9:0] config_loaded;
  logic [47:0] status_loaded;
  logic config_known = 0;
  logic status_known = 0;
  always @(posedge pclk) begin
    if (dut.config_load) begin
      config_loaded <= {reg_tag_base, reg_qam16, reg_two_pass};
      config_known <= 1;
    end
  end
  always @(posedge clk_core) begin
    if (dut.status_load) begin
      status_loaded <= {8'(count * 7), 8'(count * 11), 8'(count * 5), 8'(count * 3), count};
      status_known <= 1;
    end
  end
  always @(negedge pclk) begin
    if (config_known && dut.config_hold !== config_loaded) begin
      $display("%t ERROR configuration hold changed without a load", $realtime);
      errors++;
    end
  end
  always @(negedge clk_core) begin
    if (status_known && dut.status_hold !== status_loaded) begin
      $display("%t ERROR status hold changed without a load", $realtime);
      errors++;
    end
  end

  // Core status source, a counter that a core reset clears
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) count <= 0;
    else if ($urandom_range(0, 3) == 0) count <= count + 1;
  end

  // Check: every configuration capture takes the whole hold register
  logic [9:0] expected_config;
  logic expect_capture = 0;
  always @(posedge clk_core) begin
    expect_capture <= rst_core_n && dut.config_capture;
    expected_config <= dut.config_hold;
  end
  always @(negedge clk_core) begin
    if (expect_capture && rst_core_n && {cfg_tag_base, cfg_qam16, cfg_two_pass} !== expected_config) begin
      if (errors < 10) $display("%t ERROR core captured %03x, hold was %03x", $realtime, {cfg_tag_base, cfg_qam16, cfg_two_pass}, expected_config);
      errors++;
    end
    if (!rst_core_n && (cfg_valid || {cfg_tag_base, cfg_qam16, cfg_two_pass} != 10'b1)) begin
      $display("%t ERROR core side not at its defaults in reset", $realtime);
      errors++;
    end
  end

  // Check: status on pclk is always one snapshot, and counts only up between core resets
  logic [15:0] last_blocks = 0;
  realtime core_reset_time = -1000;
  always @(negedge rst_core_n) core_reset_time = $realtime;
  always @(negedge pclk) begin
    if (status_rho != 8'(status_blocks * 3) || status_short != 8'(status_blocks * 5) ||
        status_unopened != 8'(status_blocks * 11) || status_nolast != 8'(status_blocks * 7)) begin
      if (errors < 10) $display("%t ERROR mixed status snapshot, blocks %0d", $realtime, status_blocks);
      errors++;
    end
    // a transfer cut by a core reset may still bring an older count
    if (presetn && $realtime - core_reset_time > 500 && status_blocks < last_blocks) begin
      $display("%t ERROR status went back from %0d to %0d", $realtime, last_blocks, status_blocks);
      errors++;
    end
    last_blocks = status_blocks;
  end

  // Register writes, at pclk edges as the register file makes them
  realtime last_write = 0;
  task automatic write_config();
    @(posedge pclk);
    #0.2;
    reg_two_pass = 1'($urandom);
    reg_qam16 = 1'($urandom);
    reg_tag_base = 8'($urandom);
    last_write = $realtime - 0.2;
  endtask

  // Write-to-core latency after a quiet write, and cfg_valid after a core reset
  realtime worst_write = 0;
  realtime worst_valid = 0;
  task automatic check_write();
    realtime start;
    write_config();
    start = last_write;
    fork
      begin
        wait ({cfg_tag_base, cfg_qam16, cfg_two_pass} == {reg_tag_base, reg_qam16, reg_two_pass} && cfg_valid);
        // a later capture is needed if the old value happened to match
        if ($realtime - start > worst_write) worst_write = $realtime - start;
      end
      #(32 * CORE_PERIOD);
    join_any
    disable fork;
    if ({cfg_tag_base, cfg_qam16, cfg_two_pass} != {reg_tag_base, reg_qam16, reg_two_pass}) begin
      $display("%t ERROR write not at the core after 32 cycles", $realtime);
      errors++;
    end
  endtask

  // Resets, at the minimum length or longer, alone or together
  task automatic reset_pclk(realtime length);
    presetn_pin = 0;
    reg_two_pass = 1;
    reg_qam16 = 0;
    reg_tag_base = 0;
    #(length);
    presetn_pin = 1;
    pclk_release = $realtime;
  endtask

  realtime core_release = 0;
  realtime pclk_release = 0;

  task automatic reset_core(realtime length);
    rst_core_pin = 0;
    #(length);
    rst_core_pin = 1;
    core_release = $realtime;
  endtask

  // After a core reset, cfg_valid must rise within 16 cycles of the later release
  task automatic check_valid();
    realtime release_time = (core_release > pclk_release) ? core_release : pclk_release;
    fork
      wait (cfg_valid);
      #(release_time + 16 * CORE_PERIOD - $realtime);
    join_any
    disable fork;
    if (!cfg_valid) begin
      $display("%t ERROR cfg_valid not up 16 cycles after a core reset", $realtime);
      errors++;
    end else if ($realtime - release_time > worst_valid) begin
      worst_valid = $realtime - release_time;
    end
  endtask

  int resets = 0;
  int debug;
  initial begin
    int iterations;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 2000;
    // power-up reset, from the random start state
    #(1);
    presetn_pin = 0;
    rst_core_pin = 0;
    #(100);
    presetn_pin = 1;
    rst_core_pin = 1;
    #(400);
    for (int n = 0; n < iterations; n++) begin
      int kind;
      realtime pclk_length;
      realtime core_length;
      kind = $urandom_range(0, 5);
      pclk_length = (n % 3 == 0) ? 4 * PCLK_PERIOD + $urandom_range(0, 200) : 4 * PCLK_PERIOD;
      core_length = (n % 3 == 0) ? 4 * CORE_PERIOD + $urandom_range(0, 200) : 4 * CORE_PERIOD;

      // a few writes in quick succession, then one after a quiet gap
      repeat ($urandom_range(0, 4)) begin
        write_config();
        #($urandom_range(0, 60));
      end
      check_write();

      // a reset at some point of the transfers in flight
      if (n % 2 == 0) @(dut.config_request or dut.config_acknowledge or dut.status_request or dut.status_acknowledge);
      #($urandom_range(0, 160000) / 1000.0);
      case (kind)
        0, 1: reset_pclk(pclk_length);
        2, 3: reset_core(core_length);
        4: fork
             reset_pclk(pclk_length);
             reset_core(core_length);
           join
        default: fork
             reset_pclk(pclk_length);
             begin
               #($urandom_range(0, 60));
               reset_core(core_length);
             end
           join
      endcase
      resets++;
      if (kind >= 2) check_valid();
      if (debug) $display("%t kind %0d core release %t pclk release %t valid %b", $realtime, kind, core_release * 1000, pclk_release * 1000, cfg_valid);

      // an access right after the release
      write_config();
      #($urandom_range(200, 600));
    end
    $display("worst write to core: %.1f ns (%.1f clk_core cycles), bound 32 cycles", worst_write, worst_write / CORE_PERIOD);
    $display("worst core reset release to cfg_valid: %.1f ns (%.1f clk_core cycles), bound 16 cycles", worst_valid, worst_valid / CORE_PERIOD);
    if (errors == 0) $display("PASS %0d resets", resets);
    else $display("FAIL %0d errors", errors);
    $finish;
  end
endmodule
