// Sample input. The port side sorts every accepted sample by the sample
// table, opens and closes block descriptors and counts the errors. Kept
// samples wait in an 8-entry FIFO, and the writer moves them into the block's
// incoming region on bank cycles that the transform engine leaves free,
// writing zeros where a block was closed short.
module smp_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [23:0]  smp_data,
  input  logic         smp_start,
  input  logic         smp_last,
  input  logic         smp_valid,
  output logic         smp_ready,

  input  logic         cfg_valid,
  input  logic         cfg_two_pass,
  input  logic         cfg_qam16,
  input  logic [7:0]   cfg_tag_base,

  output logic         desc_alloc,
  output logic         desc_two_pass,
  output logic         desc_qam16,
  output logic [7:0]   desc_tag,
  output logic [1:0]   desc_gen,
  output logic         desc_last,
  output logic         desc_close_last,
  input  logic         desc_full,
  input  logic         ahead_dec,
  output logic         burst_open,
  output logic [1:0]   burst_gen,

  output logic         block_written,
  input  logic [1:0]   region_free,
  output logic [3:0]   wr_csb,
  output logic [31:0]  wr_addr,
  output logic [127:0] wr_data,
  input  logic [3:0]   bank_free,

  output logic [7:0]   cnt_short,
  output logic [7:0]   cnt_unopened,
  output logic [7:0]   cnt_nolast
);

  // port state
  logic [7:0] in_pos;
  logic [2:0] ahead;
  logic       first_burst;
  logic [7:0] tag;
  logic       two_pass;
  logic       qam16;

  // sample classification
  logic       take;
  logic       keep;
  logic       block_open;
  logic [7:0] pos;
  logic [7:0] next_tag;
  logic       old_closed;
  logic       new_closed;
  logic [1:0] short_count;
  logic       unopened;
  logic       nolast;

  assign take = smp_valid && smp_ready;
  assign block_open = burst_open && in_pos != 8'd0;
  assign keep = take && (smp_start || burst_open);
  assign pos = smp_start ? 8'd0 : in_pos;
  assign next_tag = first_burst ? cfg_tag_base : tag + 8'd1;

  assign old_closed = take && block_open && (smp_start || smp_last || in_pos == 8'd255);
  assign new_closed = keep && pos == 8'd0 && smp_last;
  assign short_count = {1'b0, take && block_open && smp_start} + {1'b0, keep && smp_last && pos != 8'd255};
  assign unopened = take && !smp_start && !burst_open;
  assign nolast = take && smp_start && burst_open && in_pos == 8'd0;

  // descriptor events
  assign desc_alloc = keep && pos == 8'd0;
  assign desc_last = smp_last;
  assign desc_close_last = take && block_open && (smp_start || smp_last);
  assign desc_two_pass = smp_start ? cfg_two_pass : two_pass;
  assign desc_qam16 = smp_start ? cfg_qam16 : qam16;
  assign desc_tag = smp_start ? next_tag : tag;
  assign desc_gen = smp_start ? burst_gen + 2'd1 : burst_gen;

  // FIFO storage
  logic [25:0] fifo [8];
  logic [2:0]  fifo_wr;
  logic [2:0]  fifo_rd;
  logic [3:0]  fifo_count;
  logic        push;
  logic        pop;
  logic [25:0] head;
  logic        head_first;
  logic        head_fill;

  assign push = keep;
  assign head = fifo[fifo_rd];
  assign head_first = head[25];
  assign head_fill = head[24];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_wr] <= {pos == 8'd0, smp_last && pos != 8'd255, smp_data};
    end
  end

  // next port state
  logic [7:0] in_pos_next;
  logic [2:0] ahead_next;
  logic [3:0] fifo_count_next;
  logic       ready_next;

  always_comb begin
    in_pos_next = in_pos;
    if (keep) begin
      in_pos_next = (smp_last || pos == 8'd255) ? 8'd0 : pos + 8'd1;
    end
  end

  assign ahead_next = ahead + {2'd0, old_closed} + {2'd0, new_closed} - {2'd0, ahead_dec};
  assign fifo_count_next = fifo_count + {3'd0, push} - {3'd0, pop};

  // The 256th sample of a block waits until every earlier block has entered
  // its last decision phase, which bounds the latency at any input rate.
  assign ready_next = cfg_valid
                      && fifo_count_next != 4'd8
                      && !desc_full
                      && !(in_pos_next == 8'd255 && ahead_next != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      in_pos <= 8'd0;
      ahead <= 3'd0;
      burst_open <= 1'b0;
      burst_gen <= 2'd0;
      first_burst <= 1'b1;
      tag <= 8'd0;
      two_pass <= 1'b0;
      qam16 <= 1'b0;
      fifo_wr <= 3'd0;
      fifo_rd <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      smp_ready <= ready_next;
      in_pos <= in_pos_next;
      ahead <= ahead_next;
      fifo_count <= fifo_count_next;
      if (keep) begin
        burst_open <= !smp_last;
      end
      if (take && smp_start) begin
        burst_gen <= burst_gen + 2'd1;
        first_burst <= 1'b0;
        tag <= next_tag;
        two_pass <= cfg_two_pass;
        qam16 <= cfg_qam16;
      end
      if (push) begin
        fifo_wr <= fifo_wr + 3'd1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 3'd1;
      end
    end
  end

  // error counters
  logic [8:0] short_sum;
  logic [8:0] unopened_sum;
  logic [8:0] nolast_sum;

  assign short_sum = {1'b0, cnt_short} + {7'd0, short_count};
  assign unopened_sum = {1'b0, cnt_unopened} + {8'd0, unopened};
  assign nolast_sum = {1'b0, cnt_nolast} + {8'd0, nolast};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_short <= 8'd0;
      cnt_unopened <= 8'd0;
      cnt_nolast <= 8'd0;
    end else begin
      cnt_short <= short_sum[8] ? 8'd255 : short_sum[7:0];
      cnt_unopened <= unopened_sum[8] ? 8'd255 : unopened_sum[7:0];
      cnt_nolast <= nolast_sum[8] ? 8'd255 : nolast_sum[7:0];
    end
  end

  // writer
  logic [7:0]  wr_pos;
  logic        region;
  logic        filling;
  logic        stage_valid;
  logic [1:0]  stage_bank;
  logic [7:0]  stage_addr;
  logic [31:0] stage_data;
  logic        stage_end;
  logic        stage_fire;
  logic        gap;
  logic        zero;
  logic        load;
  logic [1:0]  pos_bank;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  assign stage_fire = stage_valid && bank_free[stage_bank];

  // A start that cuts a block short arrives as a first sample while the
  // writer is still inside the old block, so the rest of it is zeroed first.
  assign gap = fifo_count != 4'd0 && head_first && wr_pos != 8'd0;
  assign zero = filling || gap;
  assign load = (!stage_valid || stage_fire)
                && (zero || (fifo_count != 4'd0 && (wr_pos != 8'd0 || region_free[region])));
  assign pop = load && !zero;

  assign pos_bank = wr_pos[1:0] + wr_pos[3:2] + wr_pos[5:4] + wr_pos[7:6];
  assign sample_i = head[11:0];
  assign sample_q = head[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pos <= 8'd0;
      region <= 1'b0;
      filling <= 1'b0;
      stage_valid <= 1'b0;
      block_written <= 1'b0;
    end else begin
      block_written <= stage_fire && stage_end;
      if (load) begin
        stage_valid <= 1'b1;
        wr_pos <= wr_pos + 8'd1;
        filling <= wr_pos != 8'd255 && (zero || head_fill);
        if (wr_pos == 8'd255) begin
          region <= !region;
        end
      end else if (stage_fire) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      stage_bank <= pos_bank;
      stage_addr <= {1'b0, region, wr_pos[7:2]};
      stage_end <= wr_pos == 8'd255;
      stage_data <= zero ? 32'd0 : {sample_q[11], sample_q, 3'd0, sample_i[11], sample_i, 3'd0};
    end
  end

  // bank write port
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_csb[b] = !(stage_fire && stage_bank == 2'(b));
    end
  end

  assign wr_addr = {4{stage_addr}};
  assign wr_data = {4{stage_data}};

endmodule
