// Top-level testbench of ifdfe, checked against the reference model's vectors in tests/cases
module ifdfe_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TAG_BASE = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4644_0001;
  localparam logic [1:0] CTRL_DEFAULT = 2'b01;

  // Interface figures
  localparam int BLOCK_SAMPLES = 256;
  localparam int CHANNEL_BEATS = 256;
  localparam int CONFIG_ADVANCE = 32;
  localparam int LATENCY_LIMIT = 4096;
  localparam int BLOCK_PERIOD = 4096;
  localparam int STATUS_SETTLE = 100;
  localparam real PCLK_PERIOD = 20.0;

  // A STATUS read that completes in this window after a block's last LLR, with llr_ready high,
  // returns the block's last-pass RHO.
  localparam int RHO_WINDOW_FIRST = 32;
  localparam int RHO_WINDOW_LAST = 1600;

  // With llr_ready high, a block's 256th sample is taken at the earliest this many cycles before
  // the first LLR beat of the block ahead of it, by that block's modulation.
  localparam int HOLD_ADVANCE_QAM16 = 42;
  localparam int HOLD_ADVANCE_QPSK = 44;

  // After presetn's release, STATUS and ERRORS read zero in accesses that complete up to the sixth
  // pclk edge and the core's counts from the seventh on.
  localparam int STATUS_RELEASE_EDGE = 7;

  // apb_pready rises at the third pclk edge after presetn's release, so an access whose setup
  // phase is in the first cycle waits at the second and third edges.
  localparam int RELEASE_EDGES = 3;
  localparam int RELEASE_WAIT_STATES = RELEASE_EDGES - 1;
  localparam int APB_WAIT_LIMIT = 8;
  localparam logic [7:0] RELEASE_TAG_BASE = 8'hC5;

  // One pass ends at most 1,716 cycles after the block's last sample and two passes need at
  // least 3,072, so a latency above this value means that the block ran two passes.
  localparam int TWO_PASS_LATENCY = 2400;

  // Bench limits
  localparam int PROGRESS_LIMIT = 25000;
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_CHANNEL = 1 << 15;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_CONFIG = 1 << 12;
  localparam int MAX_BLOCKS = 1 << 10;
  localparam int MAX_PRINTED_ERRORS = 25;

  // Clocks and resets
  real core_period = 12.5;
  real pclk_phase = 3.0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  // Streams
  logic [23:0] smp_data = '0;
  logic smp_start = 1'b0;
  logic smp_last = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [23:0] chn_data = '0;
  logic [15:0] chn_noise = '0;
  logic chn_valid = 1'b0;
  logic chn_ready;
  logic [23:0] llr_data;
  logic llr_last;
  logic [7:0] llr_tag;
  logic llr_valid;
  logic llr_ready = 1'b0;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  string case_override = "";
  int unsigned seed = 1;
  longint cycle = 0;
  longint cycle_limit = 600000;
  longint last_progress = 0;
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("ifdfe_tb: cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  // The bench keeps its own xorshift generator so that +seed alone selects the sequence.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Vector cases
  class vector_case;
    string name;
    logic [25:0] samples[$];
    logic [39:0] channel[$];
    logic [32:0] beats[$];
    logic [7:0] block_rho[$];
    logic [7:0] tag_base;
    logic [1:0] burst_ctrl[$];
    int burst_first[$];
    bit whole_blocks;
    int block_burst[$];
    int block_sample[$];
    int block_beat[$];
  endclass

  logic [31:0] sample_words [MAX_SAMPLES];
  logic [47:0] channel_words [MAX_CHANNEL];
  logic [39:0] beat_words [MAX_BEATS];
  logic [39:0] config_words [MAX_CONFIG];
  logic [11:0] rho_words [MAX_BLOCKS];

  function automatic int beats_per_block(logic [1:0] ctrl);
    return ctrl[1] ? 256 : 128;
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic stop_on_broken_case(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Words are preset to all ones, which no word of the file can be, so the count of words
  // that $readmemh really loaded can be checked against the header.
  task automatic load_case(string name, output vector_case loaded);
    string base;
    int sample_count;
    int channel_count;
    int beat_count;
    int burst_count;
    int short_count;
    int unopened_count;
    int nolast_count;
    int closed_blocks;
    int predicted_beats;
    base = {"tests/cases/", name};
    loaded = new;
    loaded.name = name;
    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".smp.hex"}) ||
        !file_exists({base, ".chn.hex"}) || !file_exists({base, ".llr.hex"}) || !file_exists({base, ".rho.hex"})) begin
      stop_on_broken_case($sformatf("case %s: a vector file is missing in tests/cases", name));
    end

    // Header and bursts
    foreach (config_words[i]) config_words[i] = '1;
    $readmemh({base, ".cfg.hex"}, config_words);
    if (config_words[4][39:32] != 0) begin
      stop_on_broken_case($sformatf("case %s: cfg.hex has no full header", name));
    end
    sample_count = int'(config_words[0][31:0]);
    channel_count = int'(config_words[1][31:0]);
    beat_count = int'(config_words[2][31:0]);
    loaded.tag_base = config_words[3][7:0];
    burst_count = int'(config_words[4][31:0]);
    if (sample_count > MAX_SAMPLES || channel_count > MAX_CHANNEL || beat_count > MAX_BEATS ||
        burst_count + 5 >= MAX_CONFIG) begin
      stop_on_broken_case($sformatf("case %s: larger than the bench holds", name));
    end
    if ((burst_count > 0 && config_words[4 + burst_count][39:32] != 0) ||
        config_words[5 + burst_count][39:32] == 0) begin
      stop_on_broken_case($sformatf("case %s: cfg.hex does not hold %0d bursts", name, burst_count));
    end
    for (int b = 0; b < burst_count; b++) begin
      loaded.burst_ctrl.push_back(config_words[5 + b][1:0]);
      loaded.burst_first.push_back(int'(config_words[5 + b][31:16]));
    end

    // Samples
    foreach (sample_words[i]) sample_words[i] = '1;
    $readmemh({base, ".smp.hex"}, sample_words);
    if ((sample_count > 0 && sample_words[sample_count - 1][31:26] != 0) ||
        (sample_count < MAX_SAMPLES && sample_words[sample_count][31:26] == 0)) begin
      stop_on_broken_case($sformatf("case %s: smp.hex does not hold %0d samples", name, sample_count));
    end
    for (int i = 0; i < sample_count; i++) loaded.samples.push_back(sample_words[i][25:0]);

    // Channel
    foreach (channel_words[i]) channel_words[i] = '1;
    $readmemh({base, ".chn.hex"}, channel_words);
    if ((channel_count > 0 && channel_words[channel_count - 1][47:40] != 0) ||
        (channel_count < MAX_CHANNEL && channel_words[channel_count][47:40] == 0)) begin
      stop_on_broken_case($sformatf("case %s: chn.hex does not hold %0d beats", name, channel_count));
    end
    for (int i = 0; i < channel_count; i++) loaded.channel.push_back(channel_words[i][39:0]);

    // Expected LLRs
    foreach (beat_words[i]) beat_words[i] = '1;
    $readmemh({base, ".llr.hex"}, beat_words);
    if ((beat_count > 0 && beat_words[beat_count - 1][39:33] != 0) ||
        (beat_count < MAX_BEATS && beat_words[beat_count][39:33] == 0)) begin
      stop_on_broken_case($sformatf("case %s: llr.hex does not hold %0d beats", name, beat_count));
    end
    for (int i = 0; i < beat_count; i++) loaded.beats.push_back(beat_words[i][32:0]);

    // Last-pass RHO of each block, as many as the sample table closes
    foreach (rho_words[i]) rho_words[i] = '1;
    $readmemh({base, ".rho.hex"}, rho_words);
    for (int i = 0; i < MAX_BLOCKS && rho_words[i][11:8] == 0; i++) loaded.block_rho.push_back(rho_words[i][7:0]);

    for (int b = 0; b < burst_count; b++) begin
      int first;
      first = loaded.burst_first[b];
      if (first >= sample_count || !loaded.samples[first][24] || (b > 0 && first <= loaded.burst_first[b - 1])) begin
        stop_on_broken_case($sformatf("case %s: burst %0d does not start at sample %0d", name, b, first));
      end
    end
    find_blocks(loaded);
    predict_counters(loaded, short_count, unopened_count, nolast_count, closed_blocks, predicted_beats);
    if (loaded.block_rho.size() != closed_blocks) begin
      stop_on_broken_case($sformatf("case %s: rho.hex holds %0d blocks, the samples close %0d", name,
                                    loaded.block_rho.size(), closed_blocks));
    end
    note($sformatf("case %s: %0d samples, %0d bursts, %0d channel beats, %0d LLR beats, %0d whole blocks",
                   name, sample_count, burst_count, channel_count, beat_count, loaded.block_burst.size()));
  endtask

  // A case is made of whole blocks when every burst is a multiple of 256 samples with
  // smp_start on its first and smp_last on its final sample only.
  function automatic void find_blocks(vector_case c);
    int beat;
    bit whole;
    beat = 0;
    whole = c.burst_ctrl.size() > 0 && c.burst_first[0] == 0 &&
            c.channel.size() == CHANNEL_BEATS * c.burst_ctrl.size();
    for (int b = 0; b < c.burst_ctrl.size() && whole; b++) begin
      int first;
      int finish;
      first = c.burst_first[b];
      finish = (b + 1 < c.burst_ctrl.size()) ? c.burst_first[b + 1] : c.samples.size();
      if ((finish - first) % BLOCK_SAMPLES != 0) whole = 0;
      for (int i = first; i < finish && whole; i++) begin
        if (c.samples[i][24] != (i == first) || c.samples[i][25] != (i == finish - 1)) whole = 0;
      end
      for (int k = 0; k < (finish - first) / BLOCK_SAMPLES && whole; k++) begin
        c.block_burst.push_back(b);
        c.block_sample.push_back(first + k * BLOCK_SAMPLES);
        c.block_beat.push_back(beat);
        beat += beats_per_block(c.burst_ctrl[b]);
      end
    end
    if (beat != c.beats.size()) whole = 0;
    if (!whole) begin
      c.block_burst.delete();
      c.block_sample.delete();
      c.block_beat.delete();
    end
    c.whole_blocks = whole;
  endfunction

  function automatic string pick_case(string default_name);
    return (case_override != "") ? case_override : default_name;
  endfunction

  task automatic require_whole_blocks(vector_case c);
    if (!c.whole_blocks) begin
      stop_on_broken_case($sformatf("case %s: this run needs bursts of whole blocks", c.name));
    end
  endtask

  // Stream items
  typedef struct {
    logic [23:0] data;
    logic start;
    logic last;
    int burst;
    bit first_of_burst;
    bit closes_block;
    int block;
  } sample_item;

  typedef struct {
    logic [23:0] data;
    logic [7:0] tag;
    logic last;
    int index;
    int block;
    int beat;
    bit begins_block;
    bit ends_block;
    bit qam16;
    int symbol_span;
    logic [7:0] rho;
    bit stall_before;
    int resume_burst;
  } beat_item;

  typedef struct {
    logic [23:0] data;
    logic [7:0] tag;
    logic last;
    longint taken;
  } captured_beat;

  sample_item sample_queue[$];
  logic [39:0] channel_queue[$];
  beat_item expect_queue[$];
  captured_beat captured[$];
  bit capture_enable = 1'b0;

  // Bursts of the current plan
  logic [1:0] burst_ctrl[$];
  longint burst_ctrl_cycle[$];
  bit burst_started[$];
  longint burst_start_cycle[$];
  bit burst_apb_reset[$];
  int ctrl_next = 0;
  int plan_generation = 0;
  int planned_blocks = 0;
  logic [7:0] planned_tag = '0;
  logic [7:0] tag_base_value = '0;

  // Stream settings
  int sample_gap_percent = 0;
  int sample_spacing = 1;
  int channel_gap_percent = 0;
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;

  // Stream counters
  int sample_wait = 0;
  longint samples_taken = 0;
  longint sample_stall_cycles = 0;
  longint channel_taken = 0;
  longint beats_taken = 0;
  longint close_cycles[$];
  longint first_valid_cycle = -1;

  // Block timing
  longint block_begin_cycle = 0;
  longint block_end_cycles[$];
  longint max_latency = 0;
  longint decision_cycle_sum = 0;
  longint decision_symbol_sum = 0;

  // Hold before a block's 256th sample, seen at the ports in runs that keep llr_ready high
  bit llr_ready_high = 1'b0;
  longint hold_close[int];
  longint hold_first[int];
  bit hold_first_qam16[int];
  int hold_checks = 0;
  int hold_exact = 0;

  function automatic void check_hold_point(int block);
    int advance;
    longint gap;
    if (!llr_ready_high || !hold_close.exists(block) || !hold_first.exists(block - 1)) return;
    advance = hold_first_qam16[block - 1] ? HOLD_ADVANCE_QAM16 : HOLD_ADVANCE_QPSK;
    gap = hold_first[block - 1] - hold_close[block];
    hold_checks++;
    if (gap == advance) hold_exact++;
    if (gap > advance) begin
      fail($sformatf("block %0d's 256th sample was taken %0d cycles before the first LLR of block %0d, more than %0d",
                     block, gap, block - 1, advance));
    end
  endfunction

  // STATUS of the blocks that have left since the last core reset
  typedef struct {
    longint last_beat;
    int blocks;
    logic [7:0] rho;
    int generation;
  } status_check;

  int status_blocks_expected = 0;
  logic [7:0] status_rho_expected = '0;
  bit status_per_block = 1'b0;
  status_check status_checks[$];
  int status_block_reads = 0;

  // Burst boundary stalls
  bit boundary_stall_active = 1'b0;
  longint boundary_stall_begin = 0;
  int boundary_resume_burst = 0;
  int boundary_stalls = 0;

  function automatic int add_burst(logic [1:0] ctrl);
    burst_ctrl.push_back(ctrl);
    burst_ctrl_cycle.push_back(-1);
    burst_started.push_back(1'b0);
    burst_start_cycle.push_back(0);
    burst_apb_reset.push_back(1'b0);
    return burst_ctrl.size() - 1;
  endfunction

  // The whole case in file order
  function automatic void plan_case(vector_case c, bit stall_at_changes = 0);
    int bursts;
    int base;
    int burst;
    int block;
    bursts = c.burst_ctrl.size();
    base = burst_ctrl.size();
    for (int b = 0; b < bursts; b++) void'(add_burst(c.burst_ctrl[b]));

    // Samples
    burst = -1;
    block = planned_blocks;
    for (int i = 0; i < c.samples.size(); i++) begin
      sample_item item;
      if (burst + 1 < bursts && i == c.burst_first[burst + 1]) burst++;
      item.data = c.samples[i][23:0];
      item.start = c.samples[i][24];
      item.last = c.samples[i][25];
      item.burst = (burst >= 0) ? base + burst : -1;
      item.first_of_burst = burst >= 0 && i == c.burst_first[burst];
      item.closes_block = c.whole_blocks && burst >= 0 && (i - c.burst_first[burst] + 1) % BLOCK_SAMPLES == 0;
      item.block = item.closes_block ? block : -1;
      if (item.closes_block) block++;
      sample_queue.push_back(item);
    end

    // Channel
    for (int i = 0; i < c.channel.size(); i++) channel_queue.push_back(c.channel[i]);

    // Expected beats
    block = -1;
    for (int j = 0; j < c.beats.size(); j++) begin
      beat_item item;
      item.data = c.beats[j][23:0];
      item.tag = c.beats[j][31:24];
      item.last = c.beats[j][32];
      item.index = j;
      item.block = -1;
      item.beat = 0;
      item.begins_block = 0;
      item.ends_block = 0;
      item.qam16 = 0;
      item.symbol_span = 0;
      item.rho = '0;
      item.stall_before = 0;
      item.resume_burst = 0;
      if (c.whole_blocks) begin
        int count;
        int owner;
        if (block + 1 < c.block_beat.size() && j == c.block_beat[block + 1]) block++;
        owner = c.block_burst[block];
        count = beats_per_block(c.burst_ctrl[owner]);
        item.block = planned_blocks + block;
        item.beat = j - c.block_beat[block];
        item.begins_block = item.beat == 0;
        item.ends_block = item.beat == count - 1;
        item.qam16 = c.burst_ctrl[owner][1];
        item.symbol_span = (count - 1) * (c.burst_ctrl[owner][1] ? 1 : 2);
        item.rho = c.block_rho[block];
        if (stall_at_changes && item.begins_block && owner + 1 < bursts &&
            (block + 1 == c.block_burst.size() || c.block_burst[block + 1] != owner) &&
            c.burst_ctrl[owner + 1] != c.burst_ctrl[owner]) begin
          item.stall_before = 1;
          item.resume_burst = base + owner + 1;
        end
      end
      expect_queue.push_back(item);
    end
    if (c.whole_blocks) planned_blocks += block + 1;
    for (int b = 0; b < bursts; b++) planned_tag++;
  endfunction

  // One block of a case sent as a burst of its own, with the tag that the counter gives it
  function automatic void plan_block_burst(vector_case c, int block);
    int owner;
    int burst;
    int count;
    owner = c.block_burst[block];
    burst = add_burst(c.burst_ctrl[owner]);
    for (int i = 0; i < CHANNEL_BEATS; i++) channel_queue.push_back(c.channel[CHANNEL_BEATS * owner + i]);
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      sample_item item;
      item.data = c.samples[c.block_sample[block] + i][23:0];
      item.start = i == 0;
      item.last = i == BLOCK_SAMPLES - 1;
      item.burst = burst;
      item.first_of_burst = i == 0;
      item.closes_block = i == BLOCK_SAMPLES - 1;
      item.block = item.closes_block ? planned_blocks : -1;
      sample_queue.push_back(item);
    end
    count = beats_per_block(c.burst_ctrl[owner]);
    for (int j = 0; j < count; j++) begin
      beat_item item;
      item.data = c.beats[c.block_beat[block] + j][23:0];
      item.tag = planned_tag;
      item.last = j == count - 1;
      item.index = c.block_beat[block] + j;
      item.block = planned_blocks;
      item.beat = j;
      item.begins_block = j == 0;
      item.ends_block = j == count - 1;
      item.qam16 = c.burst_ctrl[owner][1];
      item.symbol_span = (count - 1) * (c.burst_ctrl[owner][1] ? 1 : 2);
      item.rho = c.block_rho[block];
      item.stall_before = 0;
      item.resume_burst = 0;
      expect_queue.push_back(item);
    end
    planned_blocks++;
    planned_tag++;
  endfunction

  // A sample with no burst open, which ERRORS.UNOPENED counts
  function automatic void push_stray_sample(logic [23:0] data);
    sample_item item;
    item.data = data;
    item.start = 0;
    item.last = 0;
    item.burst = -1;
    item.first_of_burst = 0;
    item.closes_block = 0;
    item.block = -1;
    sample_queue.push_back(item);
  endfunction

  // Everything in flight is dropped with a core reset, and the tag counter restarts.
  function automatic void flush_traffic();
    plan_generation++;
    sample_queue.delete();
    channel_queue.delete();
    expect_queue.delete();
    close_cycles.delete();
    captured.delete();
    burst_ctrl.delete();
    burst_ctrl_cycle.delete();
    burst_started.delete();
    burst_start_cycle.delete();
    burst_apb_reset.delete();
    ctrl_next = 0;
    channel_taken = 0;
    boundary_stall_active = 0;
    planned_tag = tag_base_value;
    status_blocks_expected = 0;
    status_rho_expected = '0;
    status_checks.delete();
    hold_close.delete();
    hold_first.delete();
    hold_first_qam16.delete();
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period * 0.5 * 1ns);
      clk_core = 1'b1;
      #(core_period * 0.5 * 1ns);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #(pclk_phase * 1ns);
    forever begin
      #(PCLK_PERIOD * 0.5 * 1ns);
      pclk = 1'b1;
      #(PCLK_PERIOD * 0.5 * 1ns);
      pclk = 1'b0;
    end
  endtask

  // Sample driver
  // It also runs on the release of rst_core_n, so that a pending sample is offered in the
  // first cycle after the release.
  function automatic bit sample_may_go();
    if (sample_queue.size() == 0 || sample_wait > 0) return 0;
    if (sample_queue[0].first_of_burst) begin
      int burst;
      burst = sample_queue[0].burst;
      if (burst_ctrl_cycle[burst] < 0 || cycle < burst_ctrl_cycle[burst] + CONFIG_ADVANCE) return 0;
    end
    return 1;
  endfunction

  function automatic void take_sample();
    sample_item item;
    item = sample_queue.pop_front();
    samples_taken++;
    last_progress = cycle;
    if (item.first_of_burst) begin
      burst_started[item.burst] = 1;
      burst_start_cycle[item.burst] = cycle;
    end
    if (item.closes_block) begin
      close_cycles.push_back(cycle);
      hold_close[item.block] = cycle;
      check_hold_point(item.block);
    end
  endfunction

  always @(posedge clk_core or posedge rst_core_n) begin : sample_driver
    bit taken;
    taken = 0;
    if (clk_core) begin
      if (sample_wait > 0) sample_wait--;
      if (rst_core_n && smp_valid && smp_ready && sample_queue.size() > 0) begin
        take_sample();
        taken = 1;
        sample_wait = sample_spacing - 1;
      end
    end
    if (!rst_core_n) begin
      smp_valid <= 1'b0;
      sample_stall_cycles = 0;
    end else if (clk_core && smp_valid && !taken) begin
      sample_stall_cycles++;
    end else if (sample_may_go() && !chance(sample_gap_percent)) begin
      smp_valid <= 1'b1;
      smp_data <= sample_queue[0].data;
      smp_start <= sample_queue[0].start;
      smp_last <= sample_queue[0].last;
      sample_stall_cycles = 0;
    end else begin
      smp_valid <= 1'b0;
      sample_stall_cycles = 0;
    end
  end

  // Channel driver
  always @(posedge clk_core or posedge rst_core_n) begin : channel_driver
    bit taken;
    taken = 0;
    if (clk_core && rst_core_n && chn_valid && chn_ready && channel_queue.size() > 0) begin
      void'(channel_queue.pop_front());
      channel_taken++;
      last_progress = cycle;
      taken = 1;
    end
    if (!rst_core_n) begin
      chn_valid <= 1'b0;
    end else if (clk_core && chn_valid && !taken) begin
      chn_valid <= 1'b1;
    end else if (channel_queue.size() > 0 && !chance(channel_gap_percent)) begin
      chn_valid <= 1'b1;
      chn_data <= channel_queue[0][23:0];
      chn_noise <= channel_queue[0][39:24];
    end else begin
      chn_valid <= 1'b0;
    end
  end

  // LLR sink and comparison
  function automatic void time_block(beat_item item);
    block_end_cycles.push_back(cycle);
    if (close_cycles.size() > 0) begin
      longint latency;
      latency = cycle - close_cycles.pop_front();
      if (latency > max_latency) max_latency = latency;
    end
    decision_cycle_sum += cycle - block_begin_cycle;
    decision_symbol_sum += item.symbol_span;
  endfunction

  function automatic void take_beat();
    beat_item item;
    beats_taken++;
    last_progress = cycle;
    if (capture_enable) begin
      captured_beat seen;
      seen.data = llr_data;
      seen.tag = llr_tag;
      seen.last = llr_last;
      seen.taken = cycle;
      captured.push_back(seen);
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("LLR beat with no beat expected: data %06h tag %02h last %b", llr_data, llr_tag, llr_last));
      return;
    end
    item = expect_queue.pop_front();
    if (llr_data !== item.data || llr_tag !== item.tag || llr_last !== item.last) begin
      fail($sformatf("LLR beat %0d of the vectors (block %0d, beat %0d): expected data %06h tag %02h last %b, got data %06h tag %02h last %b",
                     item.index, item.block, item.beat, item.data, item.tag, item.last, llr_data, llr_tag, llr_last));
    end
    if (item.begins_block) begin
      block_begin_cycle = cycle;
      hold_first[item.block] = cycle;
      hold_first_qam16[item.block] = item.qam16;
      check_hold_point(item.block + 1);
    end
    if (item.ends_block) begin
      time_block(item);
      status_blocks_expected++;
      status_rho_expected = item.rho;
      if (status_per_block) begin
        status_check check;
        check.last_beat = cycle;
        check.blocks = status_blocks_expected;
        check.rho = item.rho;
        check.generation = plan_generation;
        status_checks.push_back(check);
      end
    end
  endfunction

  function automatic bit next_ready();
    if (ready_hold_low) return 0;
    if (!boundary_stall_active && expect_queue.size() > 0 && expect_queue[0].stall_before) begin
      boundary_stall_active = 1;
      boundary_stall_begin = cycle;
      boundary_resume_burst = expect_queue[0].resume_burst;
      expect_queue[0].stall_before = 0;
      boundary_stalls++;
    end
    if (boundary_stall_active) begin
      bit resumed;
      resumed = boundary_resume_burst < burst_started.size() && burst_started[boundary_resume_burst] &&
                cycle >= burst_start_cycle[boundary_resume_burst] + BLOCK_PERIOD / 4;
      if (resumed || cycle >= boundary_stall_begin + 2 * BLOCK_PERIOD) begin
        boundary_stall_active = 0;
      end else begin
        return 0;
      end
    end
    return ready_percent >= 100 || chance(ready_percent);
  endfunction

  always @(posedge clk_core) begin : llr_sink
    if (rst_core_n && llr_valid && llr_ready) take_beat();
    if (rst_core_n && llr_valid && first_valid_cycle < 0) first_valid_cycle = cycle;
    llr_ready <= next_ready();
  end

  // Port rules
  int core_reset_edges = 0;
  bit waiting_for_apb = 1'b0;
  bit llr_held = 1'b0;
  logic [32:0] llr_held_value = '0;

  always @(posedge clk_core) begin : port_rules
    if (!rst_core_n) begin
      if (core_reset_edges >= 1 && (smp_ready || chn_ready || llr_valid)) begin
        fail($sformatf("smp_ready %b chn_ready %b llr_valid %b while rst_core_n is asserted", smp_ready, chn_ready, llr_valid));
      end
      core_reset_edges++;
      llr_held = 0;
    end else begin
      if (core_reset_edges > 0) begin
        if (smp_ready || chn_ready || llr_valid) begin
          fail($sformatf("smp_ready %b chn_ready %b llr_valid %b in the first cycle after rst_core_n release", smp_ready, chn_ready, llr_valid));
        end
        waiting_for_apb = !presetn;
      end else begin
        waiting_for_apb = waiting_for_apb && !presetn;
      end
      if (waiting_for_apb && (smp_ready || chn_ready || llr_valid)) begin
        fail("a stream is open after a core reset while presetn is still asserted");
      end
      core_reset_edges = 0;
      if (llr_held && (!llr_valid || {llr_last, llr_tag, llr_data} != llr_held_value)) begin
        fail($sformatf("LLR beat changed while llr_ready was low: was %09h, now valid %b %09h",
                       llr_held_value, llr_valid, {llr_last, llr_tag, llr_data}));
      end
      llr_held = llr_valid && !llr_ready;
      llr_held_value = {llr_last, llr_tag, llr_data};
    end
  end

  // Watchdog
  always @(posedge clk_core) begin : watchdog
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (%0d samples, %0d channel beats and %0d LLR beats waiting)",
                     PROGRESS_LIMIT, sample_queue.size(), channel_queue.size(), expect_queue.size()));
      $display("BENCH FAIL");
      $finish;
    end
    if (error_count >= 100) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  // APB transfers
  // Nonblocking assignments in an initial block run as blocking ones under Verilator, so the
  // bus is driven on the falling edge of pclk, clear of the edge at which the design samples it.
  bit apb_lock = 1'b0;
  longint apb_done_cycle = 0;
  int apb_wait_states = 0;
  event apb_completed;

  task automatic apb_acquire();
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
  endtask

  // With now set, the setup phase is driven at once, which the caller uses in the first cycle
  // after presetn is released.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, input bit now = 0);
    if (!now) @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : 32'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    apb_wait_states = 0;
    while (!apb_pready) begin
      apb_wait_states++;
      if (apb_wait_states == APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h: apb_pready low for %0d cycles", address, APB_WAIT_LIMIT));
      end
      @(posedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_done_cycle = cycle;
    -> apb_completed;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    logic error;
    apb_acquire();
    apb_transfer(1, address, value, read_data, error);
    apb_lock = 1'b0;
    if (error) fail($sformatf("APB write of %08h to %03h: pslverr", value, address));
    if (address == ADDR_TAG_BASE) tag_base_value = value[7:0];
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_acquire();
    apb_transfer(0, address, 32'h0, value, error);
    apb_lock = 1'b0;
    if (error) fail($sformatf("APB read of %03h: pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, bit expect_error, bit now = 0);
    logic [31:0] value;
    logic error;
    if (!now) apb_acquire();
    apb_transfer(0, address, 32'h0, value, error, now);
    if (!now) apb_lock = 1'b0;
    if (value !== expected || error !== expect_error) begin
      fail($sformatf("APB read of %03h: expected %08h pslverr %b, got %08h pslverr %b", address, expected, expect_error, value, error));
    end
  endtask

  task automatic apb_write_refused(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    logic error;
    apb_acquire();
    apb_transfer(1, address, value, read_data, error);
    apb_lock = 1'b0;
    if (error !== 1'b1) fail($sformatf("APB write of %08h to %03h completed without pslverr", value, address));
  endtask

  // An access with its setup phase in the first cycle after presetn's release must wait for the
  // register file and then complete as usual, and a read must return value.
  task automatic apb_first_access(bit write, logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    logic error;
    apb_transfer(write, address, value, read_data, error, 1);
    if (apb_wait_states != RELEASE_WAIT_STATES) begin
      fail($sformatf("APB access to %03h in the first cycle after presetn: %0d wait states, expected %0d",
                     address, apb_wait_states, RELEASE_WAIT_STATES));
    end
    if (error !== 1'b0) fail($sformatf("APB access to %03h in the first cycle after presetn: pslverr", address));
    if (!write && read_data !== value) begin
      fail($sformatf("APB read of %03h in the first cycle after presetn: expected %08h, got %08h", address, value, read_data));
    end
    if (write && address == ADDR_TAG_BASE) tag_base_value = value[7:0];
  endtask

  // pclk edges, read on falling edges
  longint pclk_edges = 0;
  longint release_edges = 0;

  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // presetn at its minimum length while the caller holds the bus. It is released on a falling
  // edge of pclk, so that a transfer started next has its setup phase in the first cycle.
  task automatic pulse_presetn();
    @(negedge pclk);
    presetn = 1'b0;
    tag_base_value = '0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    release_edges = pclk_edges;
  endtask

  // A read that completes at the given pclk edge after presetn's release, while the caller holds
  // the bus
  task automatic apb_expect_at_edge(int edge_number, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic error;
    if (pclk_edges - release_edges > edge_number - 2) begin
      fail($sformatf("APB read of %03h cannot complete at pclk edge %0d after presetn", address, edge_number));
    end
    while (pclk_edges - release_edges < edge_number - 2) @(negedge pclk);
    apb_transfer(0, address, 32'h0, value, error, 1);
    if (pclk_edges - release_edges != edge_number) begin
      fail($sformatf("APB read of %03h completed at pclk edge %0d after presetn, not %0d", address,
                     pclk_edges - release_edges, edge_number));
    end
    if (value !== expected || error !== 1'b0) begin
      fail($sformatf("APB read of %03h at pclk edge %0d after presetn: expected %08h, got %08h pslverr %b",
                     address, edge_number, expected, value, error));
    end
  endtask

  // In place of a CTRL write while the burst ahead streams
  task automatic reset_registers_in_traffic();
    apb_acquire();
    pulse_presetn();
    apb_first_access(1, ADDR_TAG_BASE, {24'h0, RELEASE_TAG_BASE});
    apb_expect(ADDR_TAG_BASE, {24'h0, RELEASE_TAG_BASE}, 0, 1);
    apb_expect(ADDR_CTRL, {30'h0, CTRL_DEFAULT}, 0, 1);
    apb_expect(ADDR_THRESHOLD, 32'h0, 0, 1);
    apb_expect(ADDR_ID, ID_VALUE, 0, 1);
    apb_lock = 1'b0;
  endtask

  // Register file ready
  // apb_pready is judged a quarter period after each falling edge of pclk, clear of both the
  // design's edge and the bench's presetn changes. Nothing is judged before the first presetn.
  bit apb_reset_seen = 1'b0;
  int apb_release_edges = 0;

  always @(posedge pclk or negedge presetn) begin : apb_release_count
    if (!presetn) begin
      apb_reset_seen = 1'b1;
      apb_release_edges = 0;
    end else if (apb_release_edges < RELEASE_EDGES) begin
      apb_release_edges++;
    end
  end

  always @(negedge pclk) begin : apb_ready_check
    #(PCLK_PERIOD * 0.25 * 1ns);
    if (apb_reset_seen && apb_pready !== (presetn && apb_release_edges == RELEASE_EDGES)) begin
      fail($sformatf("apb_pready %b with presetn %b, %0d pclk edges after its release", apb_pready, presetn,
                     apb_release_edges));
    end
  end

  // Configuration writer
  // CTRL for a burst is written once the burst ahead has started, and the burst's first
  // sample is then held for CONFIG_ADVANCE cycles.
  bit writer_pause = 1'b0;
  bit writer_busy = 1'b0;

  initial begin : configuration_writer
    forever begin
      @(posedge pclk);
      if (!writer_pause && ctrl_next < burst_ctrl.size()) begin
        if (burst_ctrl_cycle[ctrl_next] >= 0) begin
          ctrl_next++;
        end else if (ctrl_next == 0 || burst_started[ctrl_next - 1]) begin
          int generation;
          int index;
          generation = plan_generation;
          index = ctrl_next;
          writer_busy = 1;
          if (burst_apb_reset[index]) begin
            reset_registers_in_traffic();
            note($sformatf("presetn pulsed in place of the CTRL write for burst %0d", index));
          end else begin
            apb_write(ADDR_CTRL, {30'h0, burst_ctrl[index]});
          end
          writer_busy = 0;
          if (generation == plan_generation) begin
            burst_ctrl_cycle[index] = apb_done_cycle;
            ctrl_next++;
          end
        end
      end
    end
  end

  task automatic stop_writer();
    writer_pause = 1;
    while (writer_busy) @(posedge pclk);
  endtask

  // STATUS after each block
  initial begin : status_reader
    forever begin
      @(posedge clk_core);
      if (status_checks.size() > 0 && cycle >= status_checks[0].last_beat + RHO_WINDOW_FIRST) begin
        status_check check;
        logic [31:0] value;
        check = status_checks.pop_front();
        apb_read(ADDR_STATUS, value);
        if (check.generation == plan_generation) begin
          status_block_reads++;
          if (apb_done_cycle > check.last_beat + RHO_WINDOW_LAST) begin
            fail($sformatf("STATUS read %0d cycles after block %0d's last LLR, past the RHO window",
                           apb_done_cycle - check.last_beat, check.blocks));
          end else if (value !== {8'h0, check.rho, 16'(check.blocks)}) begin
            fail($sformatf("STATUS %0d cycles after block %0d's last LLR: expected RHO %0d BLOCKS %0d, got RHO %0d BLOCKS %0d",
                           apb_done_cycle - check.last_beat, check.blocks, check.rho, check.blocks,
                           value[23:16], value[15:0]));
          end
        end
      end
    end
  end

  task automatic expect_idle_status();
    wait_cycles(STATUS_SETTLE);
    apb_expect(ADDR_STATUS, {8'h0, status_rho_expected, 16'(status_blocks_expected)}, 0);
  endtask

  // Resets
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic start_up(logic [7:0] tag_base, bit write_tag_base = 1);
    #(1ns);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #(8 * PCLK_PERIOD * 1ns);
    @(negedge pclk);
    presetn = 1'b1;
    if (write_tag_base) apb_write(ADDR_TAG_BASE, {24'h0, tag_base});
    planned_tag = tag_base_value;
  endtask

  // Resets change a quarter period after the falling edge of clk_core, away from both edges.
  task automatic core_reset_assert();
    @(negedge clk_core);
    #(core_period * 0.25 * 1ns);
    rst_core_n = 1'b0;
    flush_traffic();
  endtask

  task automatic core_reset_release_at_minimum();
    #(4 * core_period * 1ns);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    #(core_period * 0.25 * 1ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_traffic_done();
    while (sample_queue.size() > 0 || channel_queue.size() > 0 || expect_queue.size() > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_samples_taken(longint count);
    while (samples_taken < count) @(posedge clk_core);
  endtask

  // The assertions of tb/ifdfe_checks.sv, where they are built in, report on run_end and may still
  // fail the run. Runs that clear input_pressure offer samples at the symbol rate, with random gaps
  // or in one-block bursts, so the sample input need not hold them at a block's 256th sample or
  // with its FIFO full.
  event run_end;
  bit input_pressure = 1'b1;

  task automatic finish_run();
    wait_cycles(400);
    if (status_per_block) begin
      note($sformatf("%0d STATUS reads after single blocks", status_block_reads));
      if (status_block_reads == 0) fail("no STATUS read after a single block");
    end
    if (llr_ready_high) begin
      note($sformatf("hold before the 256th sample checked on %0d blocks, %0d released at exactly that advance", hold_checks,
                     hold_exact));
      if (input_pressure && hold_exact == 0) fail("the hold before a block's 256th sample was never seen at the ports");
    end
    -> run_end;
    #(1ns);
    if (sample_queue.size() > 0 || channel_queue.size() > 0 || expect_queue.size() > 0) begin
      fail($sformatf("run ended with %0d samples, %0d channel beats and %0d LLR beats outstanding",
                     sample_queue.size(), channel_queue.size(), expect_queue.size()));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    vector_case workload;
    longint count;
    longint block_cycles;
    longint decision_cycles;
    load_case(pick_case("workload"), workload);
    require_whole_blocks(workload);
    cycle_limit = 20000 + 8 * BLOCK_PERIOD * longint'(workload.block_burst.size());
    status_per_block = 1;
    llr_ready_high = 1;
    start_up(workload.tag_base);
    plan_case(workload);
    core_reset_release();
    wait_traffic_done();

    count = block_end_cycles.size();
    if (count < 2 || decision_symbol_sum == 0) begin
      fail("the workload needs at least two blocks");
      return;
    end
    block_cycles = (block_end_cycles[count - 1] - block_end_cycles[0] + (count - 1) / 2) / (count - 1);
    decision_cycles = (decision_cycle_sum + decision_symbol_sum / 2) / decision_symbol_sum;
    note($sformatf("workload: %0d blocks, mean decision interval %0.3f cycles", count,
                   real'(decision_cycle_sum) / real'(decision_symbol_sum)));
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE decision_cycles %0d", decision_cycles);
    expect_idle_status();
  endtask

  task automatic run_symrate();
    vector_case workload;
    load_case(pick_case("workload"), workload);
    require_whole_blocks(workload);
    cycle_limit = 40000 + 2 * BLOCK_PERIOD * longint'(workload.block_burst.size()) + 20 * longint'(workload.samples.size());
    sample_spacing = 16;
    status_per_block = 1;
    llr_ready_high = 1;
    input_pressure = 0;
    start_up(workload.tag_base);
    plan_case(workload);
    core_reset_release();
    wait_traffic_done();
    expect_idle_status();
    note($sformatf("symbol rate: longest latency %0d cycles over %0d blocks", max_latency, block_end_cycles.size()));
    if (block_end_cycles.size() == 0) fail("no block was timed");
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles at the symbol rate is above %0d", max_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic run_plain(string default_case);
    vector_case plain;
    load_case(pick_case(default_case), plain);
    cycle_limit = 40000 + 8 * BLOCK_PERIOD * longint'(plain.burst_ctrl.size() + plain.samples.size() / BLOCK_SAMPLES);
    status_per_block = plain.whole_blocks;
    llr_ready_high = 1;
    start_up(plain.tag_base);
    plan_case(plain);
    core_reset_release();
    wait_traffic_done();
    if (plain.whole_blocks) expect_idle_status();
  endtask

  // llr_ready is held low from the last block of a burst until the next burst, which has
  // another configuration, has started.
  task automatic run_mixed();
    vector_case mixed;
    load_case(pick_case("mixed"), mixed);
    require_whole_blocks(mixed);
    cycle_limit = 40000 + 10 * BLOCK_PERIOD * longint'(mixed.block_burst.size());
    start_up(mixed.tag_base);
    plan_case(mixed, 1);
    core_reset_release();
    wait_traffic_done();
    note($sformatf("%0d stalls across a configuration change", boundary_stalls));
    if (boundary_stalls == 0) fail("the case has no configuration change between bursts");
    expect_idle_status();
  endtask

  task automatic run_stalls();
    vector_case stalled;
    load_case(pick_case("mixed"), stalled);
    cycle_limit = 40000 + 16 * BLOCK_PERIOD * longint'(stalled.burst_ctrl.size() + stalled.samples.size() / BLOCK_SAMPLES);
    sample_gap_percent = random_range(10, 60);
    channel_gap_percent = random_range(10, 60);
    ready_percent = random_range(30, 80);
    input_pressure = 0;
    note($sformatf("gaps: samples %0d%%, channel %0d%%, llr_ready high %0d%%", sample_gap_percent,
                   channel_gap_percent, ready_percent));
    start_up(stalled.tag_base);
    plan_case(stalled);
    core_reset_release();
    wait_traffic_done();
    if (stalled.whole_blocks) expect_idle_status();
  endtask

  // Six one-block bursts against a closed output. Two blocks fill the LLR buffers and the third
  // waits before its last decision phase. The interface lowers smp_ready as soon as the fourth
  // block is live (after its first sample), while the specification describes that block as
  // being received (up to its 256th sample, which the latency rule holds), so both stops pass.
  task automatic run_long_stall();
    vector_case pool;
    longint released;
    load_case(pick_case("mixed"), pool);
    require_whole_blocks(pool);
    cycle_limit = 200000;
    start_up(pool.tag_base);
    for (int k = 0; k < 6; k++) plan_block_burst(pool, k % pool.block_burst.size());
    ready_hold_low = 1;
    core_reset_release();

    while (first_valid_cycle < 0 || cycle < first_valid_cycle + 2 * BLOCK_PERIOD + 200 || sample_stall_cycles < 1000) begin
      @(posedge clk_core);
      last_progress = cycle;
      if (cycle > 120000) begin
        fail("the stall never reached four live blocks");
        break;
      end
    end
    released = cycle;
    note($sformatf("llr_ready low for %0d cycles, %0d samples in, %0d LLR beats out", released - first_valid_cycle,
                   samples_taken, beats_taken));
    if (beats_taken != 0) fail("LLR beats were taken while llr_ready was low");
    if (samples_taken != 3 * BLOCK_SAMPLES + 1 && samples_taken != 4 * BLOCK_SAMPLES - 1) begin
      fail($sformatf("with four blocks live the input should stop after sample %0d or %0d, but %0d samples were taken",
                     3 * BLOCK_SAMPLES + 1, 4 * BLOCK_SAMPLES - 1, samples_taken));
    end
    if (!llr_valid) fail("llr_valid is low with two blocks waiting in the LLR buffers");
    ready_hold_low = 0;
    wait_traffic_done();
    expect_idle_status();
  endtask

  // Late start
  // A burst of one block is left open, and the next burst's smp_start closes it a fixed number
  // of cycles after the open block's last LLR beat. The next channel is offered behind the
  // first with chn_valid high, so it must wait while the burst is open and be taken soon after
  // that start. Each pair of the case runs after its own core reset, once for each delay. The
  // errors run ends with this one, because the bench already has the twelve that sign-off allows.
  localparam int LATE_START_DELAYS[2] = '{12, 2000};

  // The interface gives no figure for how soon a freed channel memory takes the next load. The
  // bench allows this many cycles from the closing smp_start to the load's first beat.
  localparam int CHANNEL_TAKE_LIMIT = 8;

  function automatic int first_beat_of_burst(vector_case c, int b);
    int beat;
    beat = 0;
    for (int k = 0; k < b; k++) beat += beats_per_block(c.burst_ctrl[k]);
    return beat;
  endfunction

  // Burst b of a case of one-block bursts: its channel and its beats with the vectors' tags.
  // The samples are queued separately, so that the caller can place the burst's start.
  function automatic void plan_single_block(vector_case c, int b, output int burst, output int block);
    int first;
    int count;
    burst = add_burst(c.burst_ctrl[b]);
    block = planned_blocks;
    for (int i = 0; i < CHANNEL_BEATS; i++) channel_queue.push_back(c.channel[CHANNEL_BEATS * b + i]);
    first = first_beat_of_burst(c, b);
    count = beats_per_block(c.burst_ctrl[b]);
    for (int j = 0; j < count; j++) begin
      beat_item item;
      item.data = c.beats[first + j][23:0];
      item.tag = c.beats[first + j][31:24];
      item.last = c.beats[first + j][32];
      item.index = first + j;
      item.block = block;
      item.beat = j;
      item.begins_block = j == 0;
      item.ends_block = j == count - 1;
      item.qam16 = c.burst_ctrl[b][1];
      item.symbol_span = (count - 1) * (c.burst_ctrl[b][1] ? 1 : 2);
      item.rho = c.block_rho[b];
      item.stall_before = 0;
      item.resume_burst = 0;
      expect_queue.push_back(item);
    end
    planned_blocks++;
    planned_tag++;
  endfunction

  function automatic void queue_single_block(vector_case c, int b, int burst, int block);
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      sample_item item;
      item.data = c.samples[c.burst_first[b] + i][23:0];
      item.start = c.samples[c.burst_first[b] + i][24];
      item.last = c.samples[c.burst_first[b] + i][25];
      item.burst = burst;
      item.first_of_burst = i == 0;
      item.closes_block = i == BLOCK_SAMPLES - 1;
      item.block = item.closes_block ? block : -1;
      sample_queue.push_back(item);
    end
  endfunction

  // Bursts open and open + 1 of the case, after a core reset (or the start-up reset when first
  // is set). Returns early after a failure, and the next call's core reset clears the traffic.
  task automatic late_start_pair(vector_case c, int open, int delay, bit first);
    vector_case pair;
    logic [7:0] tag;
    int open_burst;
    int open_block;
    int next_burst;
    int next_block;
    int ends_before;
    int short_count;
    int unopened_count;
    int nolast_count;
    int closed_blocks;
    int predicted_beats;
    longint last_beat;
    longint start;
    longint deadline;
    longint channel_cycle;
    string label;

    // The pair alone through the sample table
    label = $sformatf("bursts %0d and %0d, start %0d cycles late", open, open + 1, delay);
    pair = new;
    for (int i = 0; i < 2 * BLOCK_SAMPLES; i++) pair.samples.push_back(c.samples[c.burst_first[open] + i]);
    pair.burst_ctrl.push_back(c.burst_ctrl[open]);
    pair.burst_ctrl.push_back(c.burst_ctrl[open + 1]);
    predict_counters(pair, short_count, unopened_count, nolast_count, closed_blocks, predicted_beats);
    if (nolast_count != 1 || short_count != 0 || closed_blocks != 2) begin
      stop_on_broken_case($sformatf("case %s: bursts %0d and %0d are not a full block without smp_last and a closed one",
                                    c.name, open, open + 1));
    end

    // Reset, with TAG_BASE set to the tag of the pair's first burst
    tag = c.beats[first_beat_of_burst(c, open)][31:24];
    if (first) begin
      start_up(tag);
    end else begin
      stop_writer();
      core_reset_assert();
      apb_write(ADDR_TAG_BASE, {24'h0, tag});
      planned_tag = tag_base_value;
    end
    ends_before = block_end_cycles.size();
    plan_single_block(c, open, open_burst, open_block);
    plan_single_block(c, open + 1, next_burst, next_block);
    queue_single_block(c, open, open_burst, open_block);
    writer_pause = 0;
    core_reset_release();

    // The open block leaves while the next channel waits.
    deadline = cycle + 2 * BLOCK_PERIOD;
    while (block_end_cycles.size() == ends_before && cycle < deadline) @(posedge clk_core);
    if (block_end_cycles.size() == ends_before) begin
      fail($sformatf("%s: the open block's last LLR beat did not leave within %0d cycles", label,
                     2 * BLOCK_PERIOD));
      return;
    end
    last_beat = block_end_cycles[ends_before];
    if (channel_taken != CHANNEL_BEATS) begin
      fail($sformatf("%s: %0d channel beats taken by the open block's last LLR, expected %0d", label,
                     channel_taken, CHANNEL_BEATS));
    end

    // The closing start, taken exactly delay cycles after that beat. It is queued half a cycle
    // before the driver's edge, clear of both edges.
    start = last_beat + delay;
    while (cycle < start - 1) @(negedge clk_core);
    queue_single_block(c, open + 1, next_burst, next_block);
    while (!burst_started[next_burst] && cycle < start + BLOCK_SAMPLES) @(posedge clk_core);
    if (!burst_started[next_burst]) begin
      fail($sformatf("%s: the closing smp_start was not taken", label));
      return;
    end
    if (burst_start_cycle[next_burst] != start) begin
      fail($sformatf("%s: the closing smp_start was taken %0d cycles after the last LLR beat, not %0d",
                     label, burst_start_cycle[next_burst] - last_beat, delay));
    end
    start = burst_start_cycle[next_burst];
    if (channel_taken != CHANNEL_BEATS) begin
      fail($sformatf("%s: %0d channel beats taken before the open burst closed, expected %0d", label,
                     channel_taken, CHANNEL_BEATS));
    end

    // The next load's first beat moves at the first edge with chn_ready high, which shows at the
    // falling edge after it. The next burst must then be through within the latency limit.
    channel_cycle = -1;
    deadline = start + BLOCK_SAMPLES + CHANNEL_BEATS + LATENCY_LIMIT;
    while ((sample_queue.size() > 0 || channel_queue.size() > 0 || expect_queue.size() > 0) && cycle < deadline) begin
      @(negedge clk_core);
      if (channel_cycle < 0 && channel_taken > CHANNEL_BEATS) channel_cycle = cycle - 1;
      if (channel_cycle < 0 && cycle == start + CHANNEL_TAKE_LIMIT + 1) begin
        fail($sformatf("%s: chn_ready still low %0d cycles after the smp_start that closed the open burst", label,
                       CHANNEL_TAKE_LIMIT));
      end
    end
    if (sample_queue.size() > 0 || channel_queue.size() > 0 || expect_queue.size() > 0) begin
      fail($sformatf("%s: %0d cycles after the closing start, %0d samples, %0d channel beats and %0d LLR beats outstanding (smp_ready %b chn_ready %b)",
                     label, deadline - start, sample_queue.size(), channel_queue.size(), expect_queue.size(), smp_ready,
                     chn_ready));
      return;
    end
    note($sformatf("%s, CTRL %0d: smp_start %0d cycles after the open block's last LLR beat, next channel taken %0d cycles after it",
                   label, c.burst_ctrl[open + 1], start - last_beat, channel_cycle - start));
    wait_cycles(STATUS_SETTLE);
    expect_counters(closed_blocks, c.block_rho[open + 1], {8'h0, nolast_count[7:0], unopened_count[7:0], short_count[7:0]});
  endtask

  task automatic run_late_start(bit after_run = 0);
    vector_case c;
    load_case(pick_case("late_start"), c);
    if (c.burst_ctrl.size() % 2 != 0 || c.block_rho.size() != c.burst_ctrl.size() ||
        c.samples.size() != BLOCK_SAMPLES * c.burst_ctrl.size() ||
        c.beats.size() != first_beat_of_burst(c, c.burst_ctrl.size()) ||
        c.channel.size() != CHANNEL_BEATS * c.burst_ctrl.size()) begin
      stop_on_broken_case($sformatf("case %s: this run needs pairs of one-block bursts", c.name));
    end
    cycle_limit = cycle + 20000;
    foreach (LATE_START_DELAYS[d]) cycle_limit += c.burst_ctrl.size() / 2 * (4 * BLOCK_PERIOD + LATE_START_DELAYS[d]);
    llr_ready_high = 1;
    input_pressure = 0;
    status_per_block = 1;
    for (int open = 0; open < c.burst_ctrl.size(); open += 2) begin
      foreach (LATE_START_DELAYS[d]) late_start_pair(c, open, LATE_START_DELAYS[d], !after_run && open == 0 && d == 0);
    end
  endtask

  // The sample table, replayed to predict the ERRORS counters and the block count
  task automatic predict_counters(vector_case c, output int short_count, output int unopened_count,
                                  output int nolast_count, output int closed_blocks, output int predicted_beats);
    bit open;
    int fill;
    int burst;
    open = 0;
    fill = 0;
    burst = -1;
    short_count = 0;
    unopened_count = 0;
    nolast_count = 0;
    closed_blocks = 0;
    predicted_beats = 0;
    for (int i = 0; i < c.samples.size(); i++) begin
      bit start;
      bit last;
      start = c.samples[i][24];
      last = c.samples[i][25];
      if (start) begin
        if (open && fill > 0) begin
          short_count++;
          closed_blocks++;
          predicted_beats += beats_per_block(c.burst_ctrl[burst]);
        end else if (open) begin
          nolast_count++;
        end
        open = 1;
        fill = 0;
        burst++;
      end else if (!open) begin
        unopened_count++;
        continue;
      end
      fill++;
      if (last || fill == BLOCK_SAMPLES) begin
        if (fill < BLOCK_SAMPLES) short_count++;
        closed_blocks++;
        predicted_beats += beats_per_block(c.burst_ctrl[burst]);
        fill = 0;
        if (last) open = 0;
      end
    end
    if (short_count > 255) short_count = 255;
    if (unopened_count > 255) unopened_count = 255;
    if (nolast_count > 255) nolast_count = 255;
  endtask

  task automatic expect_counters(int blocks, logic [7:0] rho, logic [31:0] errors_value);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[15:0] != blocks[15:0] || status[23:16] !== rho || status[31:24] != 0) begin
      fail($sformatf("STATUS is RHO %0d BLOCKS %0d (%08h) after %0d blocks, expected RHO %0d", status[23:16],
                     status[15:0], status, blocks, rho));
    end
    apb_expect(ADDR_ERRORS, errors_value, 0);
  endtask

  task automatic check_registers();
    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, 0);
    apb_expect(ADDR_CTRL, {30'h0, CTRL_DEFAULT}, 0);
    apb_expect(ADDR_TAG_BASE, 32'h0, 0);
    apb_expect(ADDR_THRESHOLD, 32'h0, 0);
    apb_expect(ADDR_STATUS, 32'h0, 0);
    apb_expect(ADDR_ERRORS, 32'h0, 0);

    // Read and write
    for (int value = 0; value < 4; value++) begin
      apb_write(ADDR_CTRL, value);
      apb_expect(ADDR_CTRL, value, 0);
    end
    apb_write(ADDR_TAG_BASE, 32'hA5);
    apb_expect(ADDR_TAG_BASE, 32'hA5, 0);
    apb_write(ADDR_TAG_BASE, 32'h5A);
    apb_expect(ADDR_TAG_BASE, 32'h5A, 0);
    apb_expect(ADDR_CTRL | 12'h2, 32'h3, 0);

    // THRESHOLD takes writes without an error and reads zero
    apb_write(ADDR_THRESHOLD, 32'h3F);
    apb_expect(ADDR_THRESHOLD, 32'h0, 0);

    // Read-only registers and offsets above the map
    apb_write_refused(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, 0);
    apb_write_refused(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 0);
    apb_write_refused(ADDR_ERRORS, 32'hFFFF_FFFF);
    apb_expect(ADDR_ERRORS, 32'h0, 0);
    apb_write_refused(12'h018, 32'h2);
    apb_write_refused(12'hFFC, 32'h2);
    apb_expect(12'h018, 32'h0, 1);
    apb_expect(12'h100, 32'h0, 1);
    apb_expect(12'hFFC, 32'h0, 1);
    apb_expect(ADDR_CTRL, 32'h3, 0);
    apb_expect(ADDR_TAG_BASE, 32'h5A, 0);
  endtask

  task automatic run_errors();
    vector_case errors;
    int short_count;
    int unopened_count;
    int nolast_count;
    int closed_blocks;
    int predicted_beats;
    load_case(pick_case("errors"), errors);
    cycle_limit = 40000 + 8 * BLOCK_PERIOD * longint'(errors.burst_ctrl.size() + errors.samples.size() / BLOCK_SAMPLES);
    predict_counters(errors, short_count, unopened_count, nolast_count, closed_blocks, predicted_beats);
    note($sformatf("sample table: %0d short, %0d unopened, %0d without last, %0d blocks", short_count,
                   unopened_count, nolast_count, closed_blocks));
    if (predicted_beats != errors.beats.size()) begin
      fail($sformatf("the sample table gives %0d LLR beats and the vectors %0d", predicted_beats, errors.beats.size()));
    end
    start_up(errors.tag_base, 0);
    core_reset_release();
    wait_cycles(30);
    check_registers();

    apb_write(ADDR_TAG_BASE, {24'h0, errors.tag_base});
    planned_tag = tag_base_value;
    plan_case(errors);
    wait_traffic_done();

    wait_cycles(STATUS_SETTLE);
    expect_counters(closed_blocks, errors.block_rho[errors.block_rho.size() - 1],
                    {8'h0, nolast_count[7:0], unopened_count[7:0], short_count[7:0]});

    // A core reset clears both
    core_reset_assert();
    core_reset_release_at_minimum();
    wait_cycles(STATUS_SETTLE);
    apb_expect(ADDR_STATUS, 32'h0, 0);
    apb_expect(ADDR_ERRORS, 32'h0, 0);
    apb_expect(ADDR_TAG_BASE, {24'h0, errors.tag_base}, 0);
  endtask

  // A core reset in the middle of a channel load, after CTRL already holds the first burst's
  // configuration, then the whole case from its start
  task automatic run_core_reset();
    vector_case restart;
    int load;
    longint written;
    load_case(pick_case("mixed"), restart);
    cycle_limit = 60000 + 16 * BLOCK_PERIOD * longint'(restart.burst_ctrl.size() + restart.samples.size() / BLOCK_SAMPLES);
    load = (restart.burst_ctrl.size() > 1) ? 1 : 0;
    status_per_block = restart.whole_blocks;
    llr_ready_high = 1;
    start_up(restart.tag_base);
    plan_case(restart);
    core_reset_release();

    while (channel_taken < CHANNEL_BEATS * load + 40) @(posedge clk_core);
    stop_writer();
    apb_write(ADDR_CTRL, {30'h0, restart.burst_ctrl[0]});
    written = apb_done_cycle;
    while (cycle < written + CONFIG_ADVANCE) @(posedge clk_core);
    note($sformatf("core reset after %0d channel beats, %0d samples and %0d LLR beats", channel_taken,
                   samples_taken, beats_taken));
    if (channel_taken <= CHANNEL_BEATS * load || channel_taken >= CHANNEL_BEATS * (load + 1)) begin
      fail($sformatf("the core reset missed channel load %0d", load));
    end

    core_reset_assert();
    plan_case(restart);
    burst_ctrl_cycle[0] = written;
    writer_pause = 0;
    core_reset_release_at_minimum();
    wait_traffic_done();
    if (restart.whole_blocks) expect_idle_status();
  endtask

  // presetn six times. It replaces the CTRL write of the first later burst that uses the
  // default configuration, with a TAG_BASE write in the first cycle after the release. It comes
  // again in traffic once the first block has left, with a STATUS read in the first cycle, and
  // four times with the streams idle, where STATUS and ERRORS are read at the last pclk edge that
  // still gives zero and at the first that gives the core's counts.
  task automatic run_apb_reset();
    vector_case traffic;
    int chosen;
    int short_count;
    int unopened_count;
    int nolast_count;
    int closed_blocks;
    int predicted_beats;
    logic [31:0] errors_value;
    logic [31:0] status;
    load_case(pick_case("qpsk"), traffic);
    require_whole_blocks(traffic);
    cycle_limit = 40000 + 8 * BLOCK_PERIOD * longint'(traffic.burst_ctrl.size() + traffic.samples.size() / BLOCK_SAMPLES);
    chosen = -1;
    for (int b = traffic.burst_ctrl.size() - 1; b >= 1; b--) begin
      if (traffic.burst_ctrl[b] == CTRL_DEFAULT) chosen = b;
    end
    if (chosen < 0) begin
      stop_on_broken_case($sformatf("case %s has no burst after the first with CTRL %0d", traffic.name, CTRL_DEFAULT));
    end
    predict_counters(traffic, short_count, unopened_count, nolast_count, closed_blocks, predicted_beats);
    errors_value = {8'h0, nolast_count[7:0], unopened_count[7:0], short_count[7:0]};
    llr_ready_high = 1;
    start_up(traffic.tag_base);
    plan_case(traffic);
    burst_apb_reset[chosen] = 1;
    core_reset_release();

    // Reset in traffic with blocks counted
    while (!burst_started[burst_started.size() - 1] || block_end_cycles.size() == 0) @(posedge clk_core);
    wait_cycles(STATUS_SETTLE);
    apb_read(ADDR_STATUS, status);
    if (status[15:0] == 0) fail("STATUS.BLOCKS is still zero after the first block has left");
    if (expect_queue.size() == 0) fail("the traffic ended before the second presetn");
    apb_acquire();
    pulse_presetn();
    apb_first_access(0, ADDR_STATUS, 32'h0);
    apb_lock = 1'b0;
    note($sformatf("presetn pulsed again after %0d blocks, %0d LLR beats waiting", block_end_cycles.size(),
                   expect_queue.size()));
    wait_traffic_done();
    if (burst_ctrl_cycle[chosen] < 0) fail("presetn was never pulsed in place of a CTRL write");
    wait_cycles(STATUS_SETTLE);
    expect_counters(closed_blocks, status_rho_expected, errors_value);

    // Resets with the streams idle
    // A stray sample between them changes ERRORS once, so that a status handshake that only
    // moves on a change is met in both of its toggle states.
    status = {8'h0, status_rho_expected, 16'(closed_blocks)};
    apb_write(ADDR_CTRL, {30'h0, ~CTRL_DEFAULT});
    apb_acquire();
    pulse_presetn();
    apb_first_access(0, ADDR_CTRL, {30'h0, CTRL_DEFAULT});
    apb_expect_at_edge(STATUS_RELEASE_EDGE - 1, ADDR_STATUS, 32'h0);
    apb_lock = 1'b0;
    wait_cycles(STATUS_SETTLE);
    expect_counters(closed_blocks, status_rho_expected, errors_value);

    apb_acquire();
    pulse_presetn();
    apb_expect_at_edge(STATUS_RELEASE_EDGE, ADDR_STATUS, status);
    apb_lock = 1'b0;

    push_stray_sample(24'h0);
    wait_samples_taken(samples_taken + 1);
    wait_cycles(STATUS_SETTLE);
    errors_value[15:8] = (unopened_count < 255) ? 8'(unopened_count + 1) : 8'd255;
    expect_counters(closed_blocks, status_rho_expected, errors_value);

    apb_acquire();
    pulse_presetn();
    apb_first_access(0, ADDR_ERRORS, 32'h0);
    apb_expect_at_edge(STATUS_RELEASE_EDGE - 1, ADDR_ERRORS, 32'h0);
    apb_lock = 1'b0;
    wait_cycles(STATUS_SETTLE);
    expect_counters(closed_blocks, status_rho_expected, errors_value);

    apb_acquire();
    pulse_presetn();
    apb_expect_at_edge(STATUS_RELEASE_EDGE, ADDR_ERRORS, errors_value);
    apb_lock = 1'b0;
    wait_cycles(STATUS_SETTLE);
    expect_counters(closed_blocks, status_rho_expected, errors_value);
  endtask

  // Both resets at once at a random cycle, then the whole case again with the registers at
  // their defaults until TAG_BASE and CTRL are written
  task automatic both_resets_at_random(vector_case traffic);
    longint trigger;
    trigger = random_range(300, 3300);
    start_up(traffic.tag_base);
    plan_case(traffic);
    core_reset_release();
    while (cycle < trigger) @(posedge clk_core);
    stop_writer();
    apb_acquire();
    note($sformatf("both resets after %0d samples, %0d channel beats and %0d LLR beats", samples_taken,
                   channel_taken, beats_taken));

    @(negedge clk_core);
    #(core_period * 0.25 * 1ns);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    tag_base_value = '0;
    flush_traffic();
    planned_tag = traffic.tag_base;
    plan_case(traffic);
    fork
      #(4 * core_period * 1ns) rst_core_n = 1'b1;
      #(4 * PCLK_PERIOD * 1ns) presetn = 1'b1;
    join
    apb_first_access(0, ADDR_CTRL, {30'h0, CTRL_DEFAULT});
    apb_lock = 1'b0;
    apb_expect(ADDR_TAG_BASE, 32'h0, 0);
    apb_write(ADDR_TAG_BASE, {24'h0, traffic.tag_base});
    writer_pause = 0;
    wait_traffic_done();
    expect_idle_status();
    wait_cycles(200);
  endtask

  // presetn at each clk_core offset from a CTRL write. The burst that starts while presetn is
  // asserted must run with the old or the new configuration, whole. The configuration is read
  // from the block's beat count (modulation) and its latency (passes), and the LLRs are
  // compared when they must equal the case's.
  task automatic presetn_sweep(vector_case pool, int offsets);
    int outcome_old;
    int outcome_new;
    outcome_old = 0;
    outcome_new = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      int block;
      logic [1:0] new_ctrl;
      logic [1:0] old_ctrl;
      logic [1:0] seen_ctrl;
      logic [7:0] tag;
      longint taken_before;
      longint closed;
      longint written;
      bit during_reset;
      int expected_count;
      block = offset % pool.block_burst.size();
      new_ctrl = pool.burst_ctrl[pool.block_burst[block]];
      old_ctrl = ~new_ctrl;
      tag = planned_tag;
      last_progress = cycle;

      // Channel, then the old configuration in place
      for (int i = 0; i < CHANNEL_BEATS; i++) begin
        channel_queue.push_back(pool.channel[CHANNEL_BEATS * pool.block_burst[block] + i]);
      end
      apb_write(ADDR_CTRL, {30'h0, old_ctrl});
      written = apb_done_cycle;
      while (channel_queue.size() > 0 || cycle < written + CONFIG_ADVANCE + 8) @(posedge clk_core);

      // New configuration, presetn at the offset, and the burst's first sample under it
      capture_enable = 1;
      captured.delete();
      taken_before = samples_taken;
      fork
        apb_write(ADDR_CTRL, {30'h0, new_ctrl});
        begin
          @(apb_completed);
          #((real'(offset) + 0.3) * core_period * 1ns);
          presetn = 1'b0;
          tag_base_value = '0;
          for (int i = 0; i < BLOCK_SAMPLES; i++) begin
            sample_item item;
            item.data = pool.samples[pool.block_sample[block] + i][23:0];
            item.start = i == 0;
            item.last = i == BLOCK_SAMPLES - 1;
            item.burst = -1;
            item.first_of_burst = 0;
            item.closes_block = 0;
            item.block = -1;
            sample_queue.push_back(item);
          end
          fork
            #(4 * PCLK_PERIOD * 1ns) presetn = 1'b1;
            begin
              wait_samples_taken(taken_before + 1);
              during_reset = !presetn;
            end
          join
        end
      join
      if (!during_reset) fail($sformatf("offset %0d: the first sample was not taken while presetn was asserted", offset));
      wait_samples_taken(taken_before + BLOCK_SAMPLES);
      apb_expect(ADDR_CTRL, {30'h0, CTRL_DEFAULT}, 0);
      closed = cycle;
      planned_tag++;

      // Outcome
      while (!(captured.size() > 0 && captured[captured.size() - 1].last) && cycle < closed + 2 * BLOCK_PERIOD) begin
        @(posedge clk_core);
      end
      wait_cycles(20);
      capture_enable = 0;
      if (captured.size() != 128 && captured.size() != 256) begin
        fail($sformatf("offset %0d: %0d LLR beats for one block", offset, captured.size()));
        continue;
      end
      seen_ctrl[1] = captured.size() == 256;
      seen_ctrl[0] = captured[captured.size() - 1].taken - closed > TWO_PASS_LATENCY;
      for (int j = 0; j < captured.size(); j++) begin
        if (captured[j].tag !== tag || captured[j].last !== (j == captured.size() - 1)) begin
          fail($sformatf("offset %0d: beat %0d has tag %02h last %b, expected tag %02h", offset, j,
                         captured[j].tag, captured[j].last, tag));
          break;
        end
      end
      if (seen_ctrl == new_ctrl) begin
        outcome_new++;
        expected_count = beats_per_block(new_ctrl);
        for (int j = 0; j < expected_count; j++) begin
          if (captured[j].data !== pool.beats[pool.block_beat[block] + j][23:0]) begin
            fail($sformatf("offset %0d: beat %0d under CTRL %0d: expected data %06h, got %06h", offset, j, new_ctrl,
                           pool.beats[pool.block_beat[block] + j][23:0], captured[j].data));
            break;
          end
        end
      end else if (seen_ctrl == old_ctrl) begin
        outcome_old++;
      end else begin
        fail($sformatf("offset %0d: the burst ran with CTRL %0d, which mixes the old %0d and the new %0d",
                       offset, seen_ctrl, old_ctrl, new_ctrl));
      end
    end
    note($sformatf("presetn sweep over %0d offsets: old configuration %0d times, new %0d times", offsets,
                   outcome_old, outcome_new));
  endtask

  // rst_core_n at each clk_core offset from a change of ERRORS.UNOPENED from 7 to 8, with
  // ERRORS read back to back. Every read must be 7, 8 or the cleared 0, in that order.
  task automatic core_reset_sweep(int offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      logic [31:0] values[$];
      longint taken_before;
      bit polling;
      int stage;
      taken_before = samples_taken;
      last_progress = cycle;
      for (int i = 0; i < 8; i++) begin
        if (i == 7) begin
          wait_samples_taken(taken_before + 7);
          wait_cycles(STATUS_SETTLE);
          apb_expect(ADDR_ERRORS, 32'h0000_0700, 0);
        end
        push_stray_sample(24'(i));
      end
      polling = 1;
      fork
        begin
          while (polling) begin
            logic [31:0] value;
            apb_read(ADDR_ERRORS, value);
            values.push_back(value);
          end
        end
        begin
          wait_samples_taken(taken_before + 8);
          wait_cycles(offset);
          core_reset_assert();
          core_reset_release_at_minimum();
          wait_cycles(STATUS_SETTLE);
          polling = 0;
        end
      join
      stage = 0;
      foreach (values[i]) begin
        int state;
        case (values[i])
          32'h0000_0700: state = 0;
          32'h0000_0800: state = 1;
          32'h0000_0000: state = 2;
          default: state = -1;
        endcase
        if (state < stage) begin
          fail($sformatf("offset %0d: ERRORS read %08h after %08h", offset, values[i], (i > 0) ? values[i - 1] : 32'h0));
          break;
        end
        stage = state;
      end
      if (stage != 2) fail($sformatf("offset %0d: ERRORS was not cleared by the core reset", offset));
      apb_expect(ADDR_STATUS, 32'h0, 0);
    end
    note($sformatf("core reset sweep over %0d offsets done", offsets));
  endtask

  task automatic run_both_resets();
    vector_case traffic;
    vector_case pool;
    load_case(pick_case("short"), traffic);
    load_case("mixed", pool);
    require_whole_blocks(traffic);
    require_whole_blocks(pool);
    cycle_limit = 200000 + 10 * BLOCK_PERIOD * longint'(traffic.block_burst.size()) + 48 * 4 * BLOCK_PERIOD;
    input_pressure = 0;
    both_resets_at_random(traffic);
    presetn_sweep(pool, 41);

    // Start the status sweep with STATUS and ERRORS cleared
    core_reset_assert();
    core_reset_release_at_minimum();
    wait_cycles(STATUS_SETTLE);
    core_reset_sweep(41);
  endtask

  // Core reset released under presetn
  // rst_core_n is asserted ahead of presetn and released at a swept delay after presetn's
  // assertion, with presetn held far past its minimum. The core must take no stream beat until
  // presetn is released, raise its ready outputs in time after that, and run the burst offered
  // from its release with the default configuration. The prior configuration differs from the
  // defaults in the modulation and the tag, so a stale snapshot shows in the beat count.
  // The delay grows with the cube of the step number, so that half of the steps fall in the
  // first 7.5 ns, where the core's release can still meet the last transfer before presetn.
  // Times are counted in units of 50 ps. The both_resets run ends with this one, because the
  // bench already has the twelve runs that sign-off allows.
  localparam int RESET_SWEEP_STEPS = 24;
  localparam int RESET_SWEEP_UNITS = 1200;
  localparam real TIME_UNIT_NS = 0.05;
  localparam real APB_RESET_HOLD_NS = 3500.0;
  localparam int READY_RELEASE_EDGE = 7;
  localparam int READY_RELEASE_CYCLES = 16;
  localparam logic [1:0] PRIOR_CTRL = 2'b11;
  localparam logic [7:0] PRIOR_TAG_BASE = 8'hB9;
  localparam logic [7:0] TAG_BASE_DEFAULT = 8'h00;

  // First cycle in which each ready output was seen high while the watch is armed, and the
  // stream beats taken under presetn
  bit ready_watch = 1'b0;
  longint smp_ready_rise = -1;
  longint chn_ready_rise = -1;
  int beats_in_apb_reset = 0;

  always @(negedge clk_core) begin : ready_rise_watch
    if (ready_watch && smp_ready && smp_ready_rise < 0) smp_ready_rise = cycle;
    if (ready_watch && chn_ready && chn_ready_rise < 0) chn_ready_rise = cycle;
  end

  always @(posedge clk_core) begin : apb_reset_beats
    if (ready_watch && rst_core_n && !presetn && ((smp_valid && smp_ready) || (chn_valid && chn_ready))) begin
      if (beats_in_apb_reset == 0) begin
        fail($sformatf("stream beat taken while presetn is asserted after a core reset: smp_valid %b smp_ready %b chn_valid %b chn_ready %b",
                       smp_valid, smp_ready, chn_valid, chn_ready));
      end
      beats_in_apb_reset++;
    end
  end

  task automatic run_core_reset_in_apb_reset(bit after_run = 0);
    vector_case c;
    int prior_blocks[$];
    int default_blocks[$];
    int earliest_rise;
    int latest_rise;
    load_case(pick_case("channels"), c);
    require_whole_blocks(c);
    foreach (c.block_burst[k]) begin
      if (c.burst_ctrl[c.block_burst[k]] == PRIOR_CTRL) prior_blocks.push_back(k);
      if (c.burst_ctrl[c.block_burst[k]] == CTRL_DEFAULT) default_blocks.push_back(k);
    end
    if (prior_blocks.size() == 0 || default_blocks.size() == 0) begin
      stop_on_broken_case($sformatf("case %s needs blocks with CTRL %0d and with CTRL %0d", c.name, PRIOR_CTRL,
                                    CTRL_DEFAULT));
    end
    if (cycle + 20000 + 6 * BLOCK_PERIOD * RESET_SWEEP_STEPS > cycle_limit) begin
      cycle_limit = cycle + 20000 + 6 * BLOCK_PERIOD * RESET_SWEEP_STEPS;
    end
    input_pressure = 0;
    if (!after_run) start_up(8'h00, 0);
    stop_writer();
    earliest_rise = READY_RELEASE_CYCLES;
    latest_rise = -READY_RELEASE_CYCLES;

    for (int step = 0; step < RESET_SWEEP_STEPS; step++) begin
      int prior_block;
      int default_block;
      int expected_count;
      int offset_units;
      int lead_units;
      int delay_units;
      int first_unit;
      int last_unit;
      longint written;
      longint taken_before;
      longint released;
      longint seventh_cycle;
      longint closed;
      int rise;
      string label;
      prior_block = prior_blocks[step % prior_blocks.size()];
      default_block = default_blocks[step % default_blocks.size()];
      offset_units = random_range(0, 1999);
      lead_units = random_range(int'(4.0 * core_period / TIME_UNIT_NS) + 1, 6400);
      first_unit = int'(longint'(RESET_SWEEP_UNITS) * step ** 3 / RESET_SWEEP_STEPS ** 3);
      last_unit = int'(longint'(RESET_SWEEP_UNITS) * (step + 1) ** 3 / RESET_SWEEP_STEPS ** 3) - 1;
      delay_units = random_range(first_unit, (last_unit > first_unit) ? last_unit : first_unit);
      label = $sformatf("step %0d, rst_core_n released %0.2f ns after presetn asserted", step, TIME_UNIT_NS * delay_units);
      last_progress = cycle;

      // Prior configuration and one burst under it
      core_reset_assert();
      apb_write(ADDR_CTRL, {30'h0, PRIOR_CTRL});
      apb_write(ADDR_TAG_BASE, {24'h0, PRIOR_TAG_BASE});
      written = apb_done_cycle;
      planned_tag = tag_base_value;
      plan_block_burst(c, prior_block);
      burst_ctrl_cycle[0] = written;
      core_reset_release();
      wait_traffic_done();

      // Both resets at a random phase
      // Every reset change below falls 37 ps off the 50 ps grid that holds both clocks' edges, so
      // the edges counted after presetn's release are never in its time step.
      @(negedge clk_core);
      #((TIME_UNIT_NS * offset_units + 0.037) * 1ns);
      rst_core_n = 1'b0;
      flush_traffic();
      for (int i = 0; i < CHANNEL_BEATS; i++) channel_queue.push_back(c.channel[CHANNEL_BEATS * c.block_burst[default_block] + i]);
      for (int i = 0; i < BLOCK_SAMPLES; i++) begin
        sample_item item;
        item.data = c.samples[c.block_sample[default_block] + i][23:0];
        item.start = i == 0;
        item.last = i == BLOCK_SAMPLES - 1;
        item.burst = -1;
        item.first_of_burst = 0;
        item.closes_block = 0;
        item.block = -1;
        sample_queue.push_back(item);
      end
      capture_enable = 1;
      captured.delete();
      taken_before = samples_taken;
      #(TIME_UNIT_NS * lead_units * 1ns);
      presetn = 1'b0;
      tag_base_value = '0;
      smp_ready_rise = -1;
      chn_ready_rise = -1;
      beats_in_apb_reset = 0;
      ready_watch = 1;
      fork
        #(TIME_UNIT_NS * delay_units * 1ns) rst_core_n = 1'b1;
        #(APB_RESET_HOLD_NS * 1ns) presetn = 1'b1;
      join

      // Nothing taken under presetn
      released = cycle;
      if (beats_in_apb_reset > 0) begin
        note($sformatf("%s: %0d samples and %0d channel beats taken while presetn was asserted", label,
                       samples_taken - taken_before, channel_taken));
      end
      if (smp_ready_rise >= 0 || chn_ready_rise >= 0) begin
        fail($sformatf("%s: smp_ready rose in cycle %0d and chn_ready in cycle %0d, before presetn's release in cycle %0d",
                       label, smp_ready_rise, chn_ready_rise, released));
      end

      // Ready outputs after the release
      repeat (READY_RELEASE_EDGE) @(posedge pclk);
      seventh_cycle = cycle;
      repeat (READY_RELEASE_CYCLES) @(posedge clk_core);
      @(negedge clk_core);
      #(core_period * 0.25 * 1ns);
      ready_watch = 0;
      if (smp_ready_rise < 0 || chn_ready_rise < 0 || smp_ready_rise > seventh_cycle + READY_RELEASE_CYCLES ||
          chn_ready_rise > seventh_cycle + READY_RELEASE_CYCLES) begin
        fail($sformatf("%s: smp_ready rose in cycle %0d and chn_ready in cycle %0d, more than %0d cycles after pclk edge %0d from presetn's release (cycle %0d)",
                       label, smp_ready_rise, chn_ready_rise, READY_RELEASE_CYCLES, READY_RELEASE_EDGE, seventh_cycle));
      end else begin
        rise = int'(((smp_ready_rise > chn_ready_rise) ? smp_ready_rise : chn_ready_rise) - seventh_cycle);
        if (rise < earliest_rise) earliest_rise = rise;
        if (rise > latest_rise) latest_rise = rise;
        note($sformatf("%s, asserted %0.2f ns ahead of it, at phase %0.2f ns: ready outputs up %0d cycles after pclk edge %0d",
                       label, TIME_UNIT_NS * lead_units, TIME_UNIT_NS * offset_units, rise, READY_RELEASE_EDGE));
      end

      // The burst with the defaults
      wait_samples_taken(taken_before + BLOCK_SAMPLES);
      closed = cycle;
      while (!(captured.size() > 0 && captured[captured.size() - 1].last) && cycle < closed + 2 * BLOCK_PERIOD) begin
        @(posedge clk_core);
      end
      wait_cycles(20);
      capture_enable = 0;
      expected_count = beats_per_block(CTRL_DEFAULT);
      if (captured.size() != expected_count) begin
        fail($sformatf("%s: %0d LLR beats for one block, expected %0d of CTRL %0d", label, captured.size(),
                       expected_count, CTRL_DEFAULT));
        continue;
      end
      for (int j = 0; j < expected_count; j++) begin
        if (captured[j].tag !== TAG_BASE_DEFAULT || captured[j].last !== (j == expected_count - 1) ||
            captured[j].data !== c.beats[c.block_beat[default_block] + j][23:0]) begin
          fail($sformatf("%s: beat %0d: expected data %06h tag %02h last %b, got data %06h tag %02h last %b", label, j,
                         c.beats[c.block_beat[default_block] + j][23:0], TAG_BASE_DEFAULT, j == expected_count - 1,
                         captured[j].data, captured[j].tag, captured[j].last));
          break;
        end
      end
      if (captured[expected_count - 1].taken - closed <= TWO_PASS_LATENCY) begin
        fail($sformatf("%s: the block ran one pass, %0d cycles from its last sample to its last LLR", label,
                       captured[expected_count - 1].taken - closed));
      end
    end
    note($sformatf("core reset under presetn over %0d steps: ready outputs up %0d to %0d cycles after pclk edge %0d",
                   RESET_SWEEP_STEPS, earliest_rise, latest_rise, READY_RELEASE_EDGE));
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_override)) case_override = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    pclk_phase = real'(random_range(0, 199)) / 10.0;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, pclk %0.1f ns", test_name, seed, core_period, PCLK_PERIOD));
    fork
      run_core_clock();
      run_apb_clock();
    join_none

    case (test_name)
      "workload": run_workload();
      "symrate": run_symrate();
      "qpsk": run_plain("qpsk");
      "mixed": run_mixed();
      "stalls": run_stalls();
      "long_stall": run_long_stall();
      "channels": run_plain("channels");
      "errors": begin
        run_errors();
        run_late_start(1);
      end
      "late_start": run_late_start();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": begin
        run_both_resets();
        run_core_reset_in_apb_reset(1);
      end
      "core_reset_in_apb_reset": run_core_reset_in_apb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
