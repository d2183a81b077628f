`timescale 1ns/1ps
// Unit testbench of the crossings under both resets, with skewed handshake wires and resets in the setup window of a load or just before its commit
module cfg_sync_tb;
  localparam real CORE_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real MAX_SKEW = 10.0;

  // Over a whole run the random writes take nearly every 10-bit value, so a
  // captured configuration is only compared with the values of the last
  // microsecond, and a status count with the counter's values of that time.
  localparam real RECENT = 1000.0;

  // Bounds in clk_core cycles
  localparam int WRITE_BOUND = 32;
  localparam int VALID_BOUND = 16;
  localparam int STATUS_AGE_BOUND = 32;
  localparam int STATUS_CLEAR_BOUND = 32;
  localparam int LATE_VALID_BOUND = 16;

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

  wire [9:0] registers = {reg_tag_base, reg_qam16, reg_two_pass};
  wire [9:0] core_config = {cfg_tag_base, cfg_qam16, cfg_two_pass};
  wire [47:0] core_status = {8'(count * 7), 8'(count * 11), 8'(count * 5), 8'(count * 3), count};
  wire [47:0] pclk_status = {status_nolast, status_unopened, status_short, status_rho, status_blocks};

  realtime window;
  int errors = 0;
  int printed [string];

  // Every error counts, and the first five of each check are printed.
  function automatic void fail(string check, string message);
    errors++;
    if (!printed.exists(check)) printed[check] = 0;
    if (printed[check] < 5) $display("%t ERROR %s", $realtime, message);
    printed[check]++;
  endfunction

  // Clocks, pclk with a little jitter so that the phase walks. Each clock
  // gives the time of its next rising edge before it falls.
  realtime core_next_rise = 0;
  realtime pclk_next_rise = 0;

  initial begin
    #($urandom_range(0, 12000) / 1000.0);
    forever begin
      #(CORE_PERIOD / 2);
      if (clk_core) core_next_rise = $realtime + CORE_PERIOD / 2;
      clk_core = !clk_core;
    end
  end

  initial begin
    int jitter;
    realtime half;
    #($urandom_range(0, 20000) / 1000.0);
    jitter = $urandom_range(0, 800);
    half = PCLK_PERIOD / 2 + (jitter - 400) / 1000.0;
    forever begin
      #(half);
      jitter = $urandom_range(0, 800);
      half = PCLK_PERIOD / 2 + (jitter - 400) / 1000.0;
      if (pclk) pclk_next_rise = $realtime + half;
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

  // Sender stages. The RTL before the sample stage loaded its hold registers
  // directly, and HOLD_ON_LOAD builds the bench for it.
`ifdef HOLD_ON_LOAD
  wire config_commit = dut.config_load;
  wire status_commit = dut.status_load;
  wire [9:0] config_staged = registers;
  wire [47:0] status_staged = core_status;
  wire [9:0] config_loaded = dut.config_hold;
  wire [47:0] status_loaded = dut.status_hold;
`else
  wire config_commit = dut.config_commit;
  wire status_commit = dut.status_commit;
  wire [9:0] config_staged = dut.config_sample;
  wire [47:0] status_staged = dut.status_sample;
  wire [9:0] config_loaded = dut.config_sample;
  wire [47:0] status_loaded = dut.status_sample;
`endif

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
        if (config_arrival[i] > $realtime) fail("config_arrival", $sformatf("core captures configuration bit %0d before it arrives", i));
      end
    end
  end
  always @(posedge pclk) begin
    if (presetn && dut.status_capture) begin
      for (int i = 0; i < 48; i++) begin
        if (status_arrival[i] > $realtime) fail("status_arrival", $sformatf("pclk captures status bit %0d before it arrives", i));
      end
    end
  end

  // Core status source, a counter that a core reset clears
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) count <= 0;
    else if ($urandom_range(0, 3) == 0) count <= count + 1;
  end

  // Values each source held, with the time it last left each one. A stretch
  // is one unbroken hold of a counter value.
  realtime config_left [int];
  realtime count_left [int];
  realtime stretch_end [int];
  logic [15:0] stretch_value [int];
  logic [9:0] last_registers = 10'h001;
  logic [15:0] last_count = 0;
  int stretch = 0;

  initial stretch_value[0] = 0;

  always @(registers) begin
    config_left[last_registers] = $realtime;
    last_registers = registers;
  end

  always @(count) begin
    count_left[last_count] = $realtime;
    last_count = count;
    stretch_end[stretch] = $realtime;
    stretch++;
    stretch_value[stretch] = count;
  end

  function automatic bit config_recent(logic [9:0] value);
    return value == registers || (config_left.exists(value) && config_left[value] >= $realtime - RECENT);
  endfunction

  function automatic bit count_recent(logic [15:0] value);
    return value == count || (count_left.exists(value) && count_left[value] >= $realtime - RECENT);
  endfunction

  // A sample holds what was presented at its load, and the hold registers
  // change only on a commit, to the sample
  logic started = 0;
  logic [9:0] config_presented;
  logic [9:0] config_committed;
  logic config_pending = 0;
  logic config_known = 0;
  logic [47:0] status_presented;
  logic [47:0] status_committed;
  logic status_pending = 0;
  logic status_known = 0;

  always @(posedge pclk) begin
    if (dut.config_load) begin
      config_presented <= registers;
      config_pending <= 1;
    end
    if (config_commit) begin
`ifndef HOLD_ON_LOAD
      if (started && !config_pending) fail("config_commit", "configuration committed without a load");
      else if (config_pending && config_staged !== config_presented) begin
        fail("config_commit", $sformatf("configuration sample %03x committed, %03x presented at its load", config_staged, config_presented));
      end
      config_pending <= 0;
`endif
      config_committed <= config_staged;
      config_known <= 1;
    end
  end
  always @(negedge pclk) begin
    if (config_known && dut.config_hold !== config_committed) fail("config_hold", "configuration hold changed without a commit");
  end

  always @(posedge clk_core) begin
    if (dut.status_load) begin
      status_presented <= core_status;
      status_pending <= 1;
    end
    if (status_commit) begin
`ifndef HOLD_ON_LOAD
      if (started && !status_pending) fail("status_commit", "status committed without a load");
      else if (status_pending && status_staged !== status_presented) begin
        fail("status_commit", $sformatf("status sample %012x committed, %012x presented at its load", status_staged, status_presented));
      end
      status_pending <= 0;
`endif
      status_committed <= status_staged;
      status_known <= 1;
    end
  end
  always @(negedge clk_core) begin
    if (status_known && dut.status_hold !== status_committed) fail("status_hold", "status hold changed without a commit");
  end

  // Every configuration capture takes the whole hold register, and that
  // value must have been in the register file
  logic [9:0] expected_config;
  logic expect_capture = 0;
  always @(posedge clk_core) begin
    expect_capture <= rst_core_n && dut.config_capture;
    expected_config <= dut.config_hold;
  end
  always @(negedge clk_core) begin
    if (expect_capture && rst_core_n) begin
      if (core_config !== expected_config) fail("config_capture", $sformatf("core captured %03x, hold was %03x", core_config, expected_config));
      if (!cfg_valid) fail("config_capture", "cfg_valid low after a capture");
      if (!config_recent(core_config)) begin
        fail("config_mixed", $sformatf("mixed configuration snapshot: core captured %03x, which the register file has not held in the last %.0f ns", core_config, RECENT));
      end
    end
    if (!rst_core_n && (cfg_valid || core_config != 10'b1)) fail("core_defaults", "core side not at its defaults in reset");
  end

  // Every status capture takes the whole hold register, and its count must
  // have been in the counter. Status on pclk is always one snapshot, and
  // counts only up between core resets.
  logic [47:0] expected_status;
  logic expect_status = 0;
  logic [15:0] last_blocks = 0;
  realtime core_reset_time = -1000;

  always @(posedge pclk) begin
    expect_status <= presetn && dut.status_capture;
    expected_status <= dut.status_hold;
  end
  always @(negedge rst_core_n) core_reset_time = $realtime;
  always @(negedge pclk) begin
    if (expect_status && presetn) begin
      if (pclk_status !== expected_status) fail("status_capture", $sformatf("pclk captured %012x, hold was %012x", pclk_status, expected_status));
      if (!count_recent(status_blocks)) begin
        fail("status_count", $sformatf("pclk captured blocks %0d, which the core counter has not held in the last %.0f ns", status_blocks, RECENT));
      end
    end
    if (status_rho != 8'(status_blocks * 3) || status_short != 8'(status_blocks * 5) ||
        status_unopened != 8'(status_blocks * 11) || status_nolast != 8'(status_blocks * 7)) begin
      fail("status_mixed", $sformatf("mixed status snapshot, blocks %0d", status_blocks));
    end
    // a transfer cut by a core reset may still bring an older count
    if (presetn && $realtime - core_reset_time > 500 && status_blocks < last_blocks) begin
      fail("status_back", $sformatf("status went back from %0d to %0d", last_blocks, status_blocks));
    end
    last_blocks = status_blocks;
  end

  // Origin of the snapshot in the pclk status registers: the counter stretch
  // it was sampled from and the time of that sample
  int sample_stretch;
  int hold_stretch;
  int shown_stretch;
  realtime sample_time;
  realtime hold_time;
  realtime shown_time;
  logic shown_known = 0;

  always @(posedge clk_core) begin
    if (dut.status_load) begin
      sample_stretch <= stretch;
      sample_time <= $realtime;
    end
    if (status_commit) begin
`ifdef HOLD_ON_LOAD
      hold_stretch <= stretch;
      hold_time <= $realtime;
`else
      hold_stretch <= sample_stretch;
      hold_time <= sample_time;
`endif
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      shown_known <= 0;
    end else if (dut.status_capture) begin
      shown_stretch <= hold_stretch;
      shown_time <= hold_time;
      shown_known <= 1;
    end
  end

  always @(negedge pclk) begin
    if (shown_known && status_blocks !== stretch_value[shown_stretch]) begin
      fail("status_origin", $sformatf("blocks %0d at pclk, but its sample was taken while the counter held %0d", status_blocks, stretch_value[shown_stretch]));
    end
  end

  // Age of STATUS at the completion of a read whose setup phase ends at this
  // edge, while both domains run and the snapshot was sampled after the later
  // release. Reset transients are measured below.
  realtime quiet_since = 0;
  realtime worst_age = 0;
  int ages = 0;

  always @(posedge presetn or posedge rst_core_n) quiet_since = $realtime;

  always @(posedge pclk) begin
    if (presetn && rst_core_n && shown_known && shown_time > quiet_since) begin
      realtime held_until;
      realtime age;
      held_until = (shown_stretch == stretch) ? $realtime : stretch_end[shown_stretch];
      age = $realtime - held_until + PCLK_PERIOD;
      ages++;
      if (age > worst_age) worst_age = age;
      if (age > STATUS_AGE_BOUND * CORE_PERIOD) begin
        fail("status_age", $sformatf("STATUS read %.1f clk_core cycles old, bound %0d", age / CORE_PERIOD, STATUS_AGE_BOUND));
      end
    end
  end

  // After a core reset alone, STATUS at the completion of a read whose setup
  // phase ends at this edge holds a count sampled after the reset, and from
  // then on never one from before it
  realtime core_assert = 0;
  realtime worst_clear = 0;
  int clears = 0;
  logic clear_pending = 0;
  logic clear_shown = 0;

  always @(negedge presetn or negedge rst_core_n) begin
    clear_pending = 0;
    clear_shown = 0;
  end

  always @(posedge pclk) begin
    realtime figure;
    // A core reset asserted at this edge clears clear_shown only after this
    // check runs, so its own assertion time is left out.
    if (clear_shown && shown_known && shown_time < core_assert && core_assert < $realtime) fail("status_clear", "STATUS back to a count from before the core reset");
    if (clear_pending) begin
      figure = $realtime - core_release + PCLK_PERIOD;
      if (shown_known && shown_time > core_assert) begin
        clear_pending = 0;
        clear_shown = 1;
        clears++;
        if (figure > worst_clear) worst_clear = figure;
        if (figure > STATUS_CLEAR_BOUND * CORE_PERIOD) begin
          fail("status_clear", $sformatf("STATUS cleared %.1f clk_core cycles after a core reset, bound %0d", figure / CORE_PERIOD, STATUS_CLEAR_BOUND));
        end
      end else if (figure > STATUS_CLEAR_BOUND * CORE_PERIOD) begin
        fail("status_clear", $sformatf("STATUS not cleared %0d clk_core cycles after a core reset", STATUS_CLEAR_BOUND));
        clear_pending = 0;
      end
    end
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

  // Write-to-core latency after a quiet write
  realtime worst_write = 0;
  int writes = 0;
  task automatic check_write();
    realtime start;
    write_config();
    start = last_write;
    fork
      begin
        wait (core_config == registers && cfg_valid);
        // a later capture is needed if the old value happened to match
        if ($realtime - start > worst_write) worst_write = $realtime - start;
        writes++;
      end
      #(WRITE_BOUND * CORE_PERIOD);
    join_any
    disable fork;
    if (core_config != registers) fail("write", $sformatf("write not at the core after %0d cycles", WRITE_BOUND));
  endtask

  // Resets, at the minimum length or longer, alone or together
  realtime core_release = 0;
  realtime pclk_release = 0;
  int pclk_edges = 0;
  realtime seventh_edge = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges == 7) seventh_edge = $realtime;
  end

  task automatic reset_pclk(realtime length);
    presetn_pin = 0;
    reg_two_pass = 1;
    reg_qam16 = 0;
    reg_tag_base = 0;
    #(length);
    presetn_pin = 1;
    pclk_release = $realtime;
    pclk_edges = 0;
  endtask

  task automatic reset_core(realtime length);
    rst_core_pin = 0;
    core_assert = $realtime;
    #(length);
    rst_core_pin = 1;
    core_release = $realtime;
  endtask

  // Resets asserted inside the setup window before an edge at which a sender
  // loads its sample. The pclk one follows a write, so that the sample and the
  // hold register differ. A sample that is neither its old value nor the
  // presented one is counted as mixed.
  int window_resets_pclk = 0;
  int window_resets_core = 0;
  int mixed_pclk = 0;
  int mixed_core = 0;

  task automatic reset_pclk_in_window(realtime length);
    realtime lead;
    logic [9:0] presented;
    logic [9:0] previous;
    int cycles = 0;
    write_config();
    do begin
      @(negedge pclk);
      cycles++;
    end while (!dut.config_load && cycles < 100);
    if (!dut.config_load) begin
      fail("window", "no configuration load edge in 100 pclk cycles");
      return;
    end
    lead = window * $urandom_range(100, 900) / 1000.0;
    #(pclk_next_rise - lead - $realtime);
    if (dut.config_load && pclk_next_rise - $realtime < window) window_resets_pclk++;
    presented = registers;
    previous = config_loaded;
    fork
      reset_pclk(length);
      begin
        @(posedge pclk);
        #0.1;
        if (config_loaded != previous && config_loaded != presented) mixed_pclk++;
      end
    join
  endtask

  task automatic reset_core_in_window(realtime length);
    realtime lead;
    logic [47:0] presented;
    logic [47:0] previous;
    int cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
    end while (!dut.status_load && cycles < 100);
    if (!dut.status_load) begin
      fail("window", "no status load edge in 100 clk_core cycles");
      return;
    end
    lead = window * $urandom_range(100, 900) / 1000.0;
    #(core_next_rise - lead - $realtime);
    if (dut.status_load && core_next_rise - $realtime < window) window_resets_core++;
    presented = core_status;
    previous = status_loaded;
    fork
      reset_core(length);
      begin
        @(posedge clk_core);
        #0.1;
        if (status_loaded != previous && status_loaded != presented) mixed_core++;
      end
    join
  endtask

  // Resets asserted after the edge that follows a load and before the commit
  // edge, with the request high and a sample that differs from the hold
  // register. The commit still happens at that edge, so a request cleared at
  // once by the reset would start a capture on the other side that can come
  // before the new hold bits arrive. That capture follows the commit soonest
  // when the reset comes right after the pclk edge and a clk_core edge 2 to
  // 4 ns later, so half of the pclk resets are placed there and the rest
  // anywhere in the cycle.
  int commit_resets_pclk = 0;
  int commit_resets_early = 0;
  int commit_resets_core = 0;

  function automatic realtime core_edge_in();
    return (core_next_rise > $realtime ? core_next_rise : core_next_rise + CORE_PERIOD) - $realtime;
  endfunction

  function automatic bit config_before_commit(bit early);
    if (early && (core_edge_in() < 2.0 || core_edge_in() > 4.0)) return 0;
    return config_commit && dut.config_request && config_staged != dut.config_hold;
  endfunction

  function automatic bit status_before_commit();
    return status_commit && dut.status_request && status_staged != dut.status_hold;
  endfunction

  task automatic reset_pclk_before_commit(realtime length);
    bit early = 1'($urandom);
    int cycles = 0;
    write_config();
    do begin
      @(posedge pclk);
      #0.05;
      cycles++;
      // a new value for the next load when this commit does not qualify
      if (config_commit && !config_before_commit(early)) write_config();
    end while (!config_before_commit(early) && cycles < 2000);
    if (!config_before_commit(early)) begin
      fail("commit_reset", "no configuration commit with the request high in 2000 pclk cycles");
      return;
    end
    if (early) #($urandom_range(0, 1000) / 1000.0);
    else #($urandom_range(0, 18500) / 1000.0);
    if (config_commit && dut.config_request) begin
      commit_resets_pclk++;
      if (early) commit_resets_early++;
    end
    reset_pclk(length);
  endtask

  task automatic reset_core_before_commit(realtime length);
    int cycles = 0;
    do begin
      @(posedge clk_core);
      #0.05;
      cycles++;
    end while (!status_before_commit() && cycles < 200);
    if (!status_before_commit()) begin
      fail("commit_reset", "no status commit with the request high in 200 clk_core cycles");
      return;
    end
    #($urandom_range(0, 12000) / 1000.0);
    if (status_commit && dut.status_request) commit_resets_core++;
    reset_core(length);
  endtask

  // After a core reset, cfg_valid must rise within 16 cycles of the later release
  realtime worst_valid = 0;
  int valids = 0;
  task automatic check_valid();
    realtime release_time = (core_release > pclk_release) ? core_release : pclk_release;
    fork
      wait (cfg_valid);
      #(release_time + VALID_BOUND * CORE_PERIOD - $realtime);
    join_any
    disable fork;
    if (!cfg_valid) begin
      fail("valid", $sformatf("cfg_valid not up %0d cycles after a core reset", VALID_BOUND));
    end else begin
      valids++;
      if ($realtime - release_time > worst_valid) worst_valid = $realtime - release_time;
    end
  endtask

  // With the core released while presetn is held, cfg_valid follows the
  // seventh pclk edge after the presetn release
  realtime valid_rise = 0;
  realtime worst_late_valid = -1.0e6;
  int late_valids = 0;

  always @(posedge cfg_valid) valid_rise = $realtime;

  task automatic check_late_valid();
    realtime deadline;
    wait (pclk_edges >= 7);
    deadline = seventh_edge + LATE_VALID_BOUND * CORE_PERIOD;
    if (!(cfg_valid && valid_rise > pclk_release) && deadline > $realtime) begin
      fork
        wait (cfg_valid && valid_rise > pclk_release);
        #(deadline - $realtime);
      join_any
      disable fork;
    end
    if (!(cfg_valid && valid_rise > pclk_release)) begin
      fail("late_valid", $sformatf("cfg_valid not up %0d cycles after the seventh pclk edge", LATE_VALID_BOUND));
    end else begin
      late_valids++;
      if (valid_rise - seventh_edge > worst_late_valid) worst_late_valid = valid_rise - seventh_edge;
      if (valid_rise > deadline) fail("late_valid", $sformatf("cfg_valid up %.1f cycles after the seventh pclk edge", (valid_rise - seventh_edge) / CORE_PERIOD));
    end
  endtask

  function automatic void report(string figure, realtime worst, int samples, int bound, string check);
    int over = printed.exists(check) ? printed[check] : 0;
    $display("worst %s: %.1f clk_core cycles in %0d measurements, bound %0d, %0d errors", figure, worst / CORE_PERIOD, samples, bound, over);
    if (samples == 0) fail("figures", $sformatf("no measurement of %s", figure));
  endfunction

  int resets = 0;
  int debug;
  initial begin
    int iterations;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 2000;
    if (!$value$plusargs("window_ns=%f", window)) window = 1.2;

    // power-up reset, from the random start state
    #(1);
    presetn_pin = 0;
    rst_core_pin = 0;
    #(100);
    presetn_pin = 1;
    rst_core_pin = 1;
    #(400);
    started = 1;

    for (int n = 0; n < iterations; n++) begin
      int kind;
      realtime pclk_length;
      realtime core_length;
      // every fourth reset just before a commit, on alternate sides
      kind = (n % 4 == 3) ? 8 + (n / 4) % 2 : $urandom_range(0, 7);
      pclk_length = (n % 3 == 0) ? 4 * PCLK_PERIOD + $urandom_range(0, 200) : 4 * PCLK_PERIOD;
      core_length = (n % 3 == 0) ? 4 * CORE_PERIOD + $urandom_range(0, 200) : 4 * CORE_PERIOD;

      // a few writes in quick succession, then one after a quiet gap
      repeat ($urandom_range(0, 4)) begin
        write_config();
        #($urandom_range(0, 60));
      end
      check_write();

      // a reset at some point of the transfers in flight, or in a load window
      if (kind < 6) begin
        if (n % 2 == 0) @(dut.config_request or dut.config_acknowledge or dut.status_request or dut.status_acknowledge);
        #($urandom_range(0, 160000) / 1000.0);
      end
      case (kind)
        0, 1: reset_pclk(pclk_length);
        2, 3: reset_core(core_length);
        4: fork
             reset_pclk(pclk_length);
             reset_core(core_length);
           join
        5: fork
             reset_pclk(pclk_length);
             begin
               #($urandom_range(0, 60));
               reset_core(core_length);
             end
           join
        6: reset_pclk_in_window(pclk_length);
        7: reset_core_in_window(core_length);
        8: reset_pclk_before_commit(pclk_length);
        default: reset_core_before_commit(core_length);
      endcase
      resets++;
      if (kind == 2 || kind == 3 || kind == 7 || kind == 9) clear_pending = 1;
      if (kind >= 2 && kind != 6 && kind != 8) check_valid();
      if ((kind == 4 || kind == 5) && core_release < pclk_release) check_late_valid();
      if (debug) $display("%t kind %0d core release %t pclk release %t valid %b", $realtime, kind, core_release * 1000, pclk_release * 1000, cfg_valid);

      // an access right after the release
      write_config();
      #($urandom_range(200, 600));
    end

    report("write to core", worst_write, writes, WRITE_BOUND, "write");
    report("core reset release to cfg_valid", worst_valid, valids, VALID_BOUND, "valid");
    report("STATUS age at a read", worst_age, ages, STATUS_AGE_BOUND, "status_age");
    report("core reset release to cleared STATUS", worst_clear, clears, STATUS_CLEAR_BOUND, "status_clear");
    report("seventh pclk edge after presetn release to cfg_valid", worst_late_valid, late_valids, LATE_VALID_BOUND, "late_valid");
    $display("resets in a load window: %0d pclk (%0d mixed samples), %0d clk_core (%0d mixed samples)",
             window_resets_pclk, mixed_pclk, window_resets_core, mixed_core);
    if (window_resets_pclk < iterations / 16 || window_resets_core < iterations / 16) fail("window", "too few resets in a load window");
    if (mixed_pclk == 0 || mixed_core == 0) fail("window", "no reset in a load window left a mixed sample");
    $display("resets between a load and its commit: %0d pclk (%0d right after the edge), %0d clk_core",
             commit_resets_pclk, commit_resets_early, commit_resets_core);
    if (commit_resets_pclk < iterations / 10 || commit_resets_early < iterations / 25 || commit_resets_core < iterations / 10) begin
      fail("commit_reset", "too few resets between a load and its commit");
    end
    if (errors == 0) begin
      $display("PASS %0d resets", resets);
    end else begin
      foreach (printed[check]) $display("errors of %s: %0d", check, printed[check]);
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end
endmodule
