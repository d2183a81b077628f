// LLR output. It reads the head block's LLR words from its buffer as soon as
// the decision loop has written them, packs one 16QAM symbol or two QPSK
// symbols into each beat, and presents the beats from a two-beat queue so the
// port holds steady while llr_ready is low. A read is only issued against a
// free place in the queue, so nothing is lost at the buffer side.
module llr_out (
  input  logic        clk,
  input  logic        rst_n,

  output logic [23:0] llr_data,
  output logic        llr_last,
  output logic [7:0]  llr_tag,
  output logic        llr_valid,
  input  logic        llr_ready,

  input  logic        head_valid,
  input  logic        head_qam16,
  input  logic [7:0]  head_tag,
  input  logic        head_last,
  input  logic [8:0]  head_count,

  output logic        rd_csb,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  input  logic [31:0] rd_data,

  output logic        drained
);

  // read requests
  logic [8:0]  rd_ptr;
  logic        req_valid;
  logic        taken;
  logic        first_word;
  logic        want;
  logic        issue;
  logic [1:0]  credits;
  logic        ret_valid;
  logic [7:0]  ret_addr;

  assign rd_csb = !req_valid;
  assign taken = req_valid && rd_grant;
  assign first_word = head_qam16 || !rd_ptr[0];
  assign want = head_valid && !drained && !rd_ptr[8] && rd_ptr < head_count;
  assign issue = want && (!req_valid || taken) && (!first_word || credits != 2'd0);

  // beat assembly
  logic [11:0] even_word;
  logic        push;
  logic [23:0] beat_data;
  logic        beat_final;
  logic        pop;
  logic        out_final;

  assign push = ret_valid && (head_qam16 || ret_addr[0]);
  assign beat_data = head_qam16 ? rd_data[23:0] : {rd_data[11:0], even_word};
  assign beat_final = ret_addr == 8'd255;
  assign pop = llr_valid && llr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= 9'd0;
      req_valid <= 1'b0;
      rd_addr <= 8'd0;
      credits <= 2'd2;
      ret_valid <= 1'b0;
      ret_addr <= 8'd0;
      drained <= 1'b0;
    end else begin
      ret_valid <= taken;
      ret_addr <= rd_addr;
      drained <= pop && out_final;
      credits <= credits - {1'b0, issue && first_word} + {1'b0, pop};
      if (issue) begin
        req_valid <= 1'b1;
        rd_addr <= rd_ptr[7:0];
      end else if (taken) begin
        req_valid <= 1'b0;
      end
      if (pop && out_final) begin
        rd_ptr <= 9'd0;
      end else if (issue) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && !ret_addr[0]) begin
      even_word <= rd_data[11:0];
    end
  end

  // output queue
  logic        skid_valid;
  logic [23:0] skid_data;
  logic        skid_last;
  logic [7:0]  skid_tag;
  logic        skid_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= 24'd0;
      llr_last <= 1'b0;
      llr_tag <= 8'd0;
      out_final <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 24'd0;
      skid_last <= 1'b0;
      skid_tag <= 8'd0;
      skid_final <= 1'b0;
    end else begin
      if (!llr_valid || pop) begin
        if (skid_valid) begin
          llr_valid <= 1'b1;
          llr_data <= skid_data;
          llr_last <= skid_last;
          llr_tag <= skid_tag;
          out_final <= skid_final;
        end else begin
          llr_valid <= push;
          if (push) begin
            llr_data <= beat_data;
            llr_last <= beat_final && head_last;
            llr_tag <= head_tag;
            out_final <= beat_final;
          end
        end
      end
      if (push && llr_valid && !pop) begin
        skid_valid <= 1'b1;
      end else if (skid_valid && (!llr_valid || pop)) begin
        skid_valid <= push;
      end
      if (push) begin
        skid_data <= beat_data;
        skid_last <= beat_final && head_last;
        skid_tag <= head_tag;
        skid_final <= beat_final;
      end
    end
  end

endmodule
