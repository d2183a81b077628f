// Configuration and status crossings between pclk and clk_core. Each direction
// is a toggle handshake that runs continuously: when the previous transfer is
// acknowledged, the sender samples its sources, copies the sample into its hold
// register two edges later and toggles its request, and the receiver copies
// the hold register once the request toggle has come through its synchronizer,
// then toggles its acknowledge.
module cfg_sync (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        reg_two_pass,
  input  logic        reg_qam16,
  input  logic [7:0]  reg_tag_base,
  output logic [15:0] status_blocks,
  output logic [7:0]  status_rho,
  output logic [7:0]  status_short,
  output logic [7:0]  status_unopened,
  output logic [7:0]  status_nolast,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cfg_valid,
  output logic        cfg_two_pass,
  output logic        cfg_qam16,
  output logic [7:0]  cfg_tag_base,
  input  logic [15:0] core_blocks,
  input  logic [7:0]  core_rho,
  input  logic [7:0]  core_short,
  input  logic [7:0]  core_unopened,
  input  logic [7:0]  core_nolast
);

  // Hold registers have no reset. A reset on the sending side must not change
  // data that the other side may be capturing. A sender also waits two cycles
  // after its reset, until its acknowledge synchronizer again shows the
  // receiver's toggle, so a transfer cut by the reset is finished first.
  //
  // A sender's reset clears its sources and its load control as soon as it
  // asserts, which may fall in the setup window of a load edge and leave the
  // loaded bits a mixture of old and cleared values. So each sender loads a
  // sample register first and copies it into the hold register two edges
  // later, only if its live flop still saw no reset at the edge between. The
  // live flop has a full cycle to settle. The request is cleared by the live
  // flop too, at an edge with no commit, so a toggle forced by the reset
  // carries the last whole snapshot and the hold register stays put behind it.

  logic        config_request;
  logic        config_acknowledge;
  logic        config_request_sync;
  logic        config_acknowledge_sync;
  logic        config_load;
  logic        config_capture;
  logic [9:0]  config_sample;
  logic [9:0]  config_hold;
  logic [1:0]  config_stage;
  logic        config_live;
  logic        config_commit;
  logic [1:0]  pclk_wait;
  logic        config_apb_live;

  logic        status_request;
  logic        status_acknowledge;
  logic        status_request_sync;
  logic        status_acknowledge_sync;
  logic        status_load;
  logic        status_capture;
  logic [47:0] status_sample;
  logic [47:0] status_hold;
  logic [1:0]  status_stage;
  logic        status_live;
  logic        status_commit;
  logic [1:0]  core_wait;

  // Configuration, pclk side

  sync_2ff u_config_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  assign config_load = (pclk_wait == 2'd2) && (config_request == config_acknowledge_sync) && (config_stage == 2'b00);
  assign config_commit = config_stage[1] && config_live;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pclk_wait <= 2'd0;
    end else if (pclk_wait != 2'd2) begin
      pclk_wait <= pclk_wait + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!config_live) begin
      config_request <= 1'b0;
    end else if (config_commit) begin
      config_request <= !config_request;
    end
  end

  sample_register #(.WIDTH(1)) u_config_live (
    .clk (pclk),
    .d   (presetn),
    .q   (config_live)
  );

  sample_register #(.WIDTH(2)) u_config_stage (
    .clk (pclk),
    .d   ({config_stage[0], config_load}),
    .q   (config_stage)
  );

  sample_register #(.WIDTH(10)) u_config_sample (
    .clk (pclk),
    .d   (config_load ? {reg_tag_base, reg_qam16, reg_two_pass} : config_sample),
    .q   (config_sample)
  );

  always_ff @(posedge pclk) begin
    if (config_commit) begin
      config_hold <= config_sample;
    end
  end

  // Configuration, core side

  sync_2ff u_config_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  // A core that leaves reset while presetn is asserted may still see the
  // request of the last transfer before that reset, which the pclk side
  // clears only at its second edge. So until the core holds a snapshot it
  // captures only while its copy of presetn, which its own reset holds low,
  // shows the pclk side out of reset. After the release that request has
  // been cleared, and the core waits for the next toggle.
  sync_2ff u_config_apb_live_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (presetn),
    .q     (config_apb_live)
  );

  assign config_capture = (config_request_sync != config_acknowledge) && (cfg_valid || config_apb_live);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_two_pass <= 1'b1;
      cfg_qam16 <= 1'b0;
      cfg_tag_base <= 8'd0;
    end else if (config_capture) begin
      config_acknowledge <= config_request_sync;
      cfg_valid <= 1'b1;
      cfg_two_pass <= config_hold[0];
      cfg_qam16 <= config_hold[1];
      cfg_tag_base <= config_hold[9:2];
    end
  end

  // Status, core side

  sync_2ff u_status_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  assign status_load = (core_wait == 2'd2) && (status_request == status_acknowledge_sync) && (status_stage == 2'b00);
  assign status_commit = status_stage[1] && status_live;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_wait <= 2'd0;
    end else if (core_wait != 2'd2) begin
      core_wait <= core_wait + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!status_live) begin
      status_request <= 1'b0;
    end else if (status_commit) begin
      status_request <= !status_request;
    end
  end

  sample_register #(.WIDTH(1)) u_status_live (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (status_live)
  );

  sample_register #(.WIDTH(2)) u_status_stage (
    .clk (clk_core),
    .d   ({status_stage[0], status_load}),
    .q   (status_stage)
  );

  sample_register #(.WIDTH(48)) u_status_sample (
    .clk (clk_core),
    .d   (status_load ? {core_nolast, core_unopened, core_short, core_rho, core_blocks} : status_sample),
    .q   (status_sample)
  );

  always_ff @(posedge clk_core) begin
    if (status_commit) begin
      status_hold <= status_sample;
    end
  end

  // Status, pclk side

  sync_2ff u_status_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_capture = (status_request_sync != status_acknowledge);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_acknowledge <= 1'b0;
      status_blocks <= 16'd0;
      status_rho <= 8'd0;
      status_short <= 8'd0;
      status_unopened <= 8'd0;
      status_nolast <= 8'd0;
    end else if (status_capture) begin
      status_acknowledge <= status_request_sync;
      status_blocks <= status_hold[15:0];
      status_rho <= status_hold[23:16];
      status_short <= status_hold[31:24];
      status_unopened <= status_hold[39:32];
      status_nolast <= status_hold[47:40];
    end
  end

endmodule
