// Sequencer. Every block gets one of four descriptor slots in arrival order,
// and the slot's parity picks both its incoming region and its LLR buffer.
// The engine takes the blocks one at a time through F with C beside it, then
// M, IA, IB and D, and runs C to D again for a second pass. The muxes in front
// of the shared SRAM ports are here too, selected by the phase registers.
module seq (
  input  logic         clk,
  input  logic         rst_n,

  // descriptors
  input  logic         desc_alloc,
  input  logic         desc_two_pass,
  input  logic         desc_qam16,
  input  logic [7:0]   desc_tag,
  input  logic [1:0]   desc_gen,
  input  logic         desc_last,
  input  logic         desc_close_last,
  output logic         desc_full,
  output logic         ahead_dec,
  input  logic         burst_open,
  input  logic [1:0]   burst_gen,
  input  logic         block_written,
  output logic [1:0]   region_free,

  // channel
  input  logic         chan_full,
  input  logic [1:0]   chan_gen,
  output logic         chan_release,

  // transform engine
  output logic         xform_start,
  output logic [1:0]   xform_op,
  output logic         xform_region,
  input  logic         xform_done,

  // coefficient unit
  output logic         coef_start,
  output logic [7:0]   coef_rho,
  input  logic         coef_done,

  // decision loop
  output logic         dfe_start,
  output logic         dfe_qam16,
  output logic         dfe_second_pass,
  output logic         dfe_last_pass,
  output logic [7:0]   dfe_rho_in,
  input  logic         dfe_done,
  input  logic [7:0]   dfe_rho_out,
  input  logic [8:0]   dfe_llr_count,

  // LLR output
  output logic         head_valid,
  output logic         head_qam16,
  output logic [7:0]   head_tag,
  output logic         head_last,
  output logic [8:0]   head_count,
  input  logic         drained,

  output logic [15:0]  status_blocks,
  output logic [7:0]   status_rho,

  // bank read ports
  input  logic [3:0]   xform_rd_csb,
  input  logic [31:0]  xform_rd_addr,
  input  logic [3:0]   dfe_rd_csb,
  input  logic [31:0]  dfe_rd_addr,
  output logic [3:0]   bank_csb1,
  output logic [31:0]  bank_addr1,

  // bank write ports
  input  logic [3:0]   xform_wr_csb,
  input  logic [31:0]  xform_wr_addr,
  input  logic [127:0] xform_wr_data,
  input  logic [3:0]   writer_csb,
  input  logic [31:0]  writer_addr,
  input  logic [127:0] writer_data,
  output logic [3:0]   bank_free,
  output logic [3:0]   bank_csb0,
  output logic [31:0]  bank_addr0,
  output logic [127:0] bank_din0,

  // channel memory
  input  logic         load_csb,
  input  logic         load_web,
  input  logic [7:0]   load_addr,
  input  logic [31:0]  load_din,
  input  logic         coef_chan_csb,
  input  logic [7:0]   coef_chan_addr,
  input  logic         xform_chan_csb,
  input  logic [7:0]   xform_chan_addr,
  output logic         chan_csb0,
  output logic         chan_web0,
  output logic [7:0]   chan_addr0,
  output logic [31:0]  chan_din0,

  // coefficient memory
  input  logic         coef_ffc_csb,
  input  logic         coef_ffc_web,
  input  logic [7:0]   coef_ffc_addr,
  input  logic [31:0]  coef_ffc_din,
  input  logic         xform_ffc_csb,
  input  logic [7:0]   xform_ffc_addr,
  output logic         ffc_csb0,
  output logic         ffc_web0,
  output logic [7:0]   ffc_addr0,
  output logic [31:0]  ffc_din0,

  // LLR buffers
  input  logic         dfe_llr_csb,
  input  logic [7:0]   dfe_llr_addr,
  input  logic [31:0]  dfe_llr_din,
  input  logic         reader_csb,
  input  logic [7:0]   reader_addr,
  output logic         reader_grant,
  output logic [31:0]  reader_data,
  input  logic [31:0]  llr0_dout0,
  input  logic [31:0]  llr1_dout0,
  output logic [1:0]   llr_csb0,
  output logic [1:0]   llr_web0,
  output logic [15:0]  llr_addr0,
  output logic [31:0]  llr_din0
);

  localparam logic [1:0] OP_F = 2'd0;
  localparam logic [1:0] OP_M = 2'd1;
  localparam logic [1:0] OP_IA = 2'd2;
  localparam logic [1:0] OP_IB = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    FC,
    C2,
    M,
    IA,
    IB,
    HOLD,
    D
  } phase_t;

  phase_t phase;

  // descriptor slots
  logic [3:0] live;
  logic [3:0] two_pass;
  logic [3:0] qam16;
  logic [3:0] last;
  logic [7:0] tag [4];
  logic [1:0] gen [4];
  logic [3:0] written;
  logic [3:0] last_m_done;
  logic [3:0] last_d_run;
  logic [3:0] last_d_done;

  logic [1:0] alloc_ptr;
  logic [1:0] write_ptr;
  logic [1:0] block;
  logic [1:0] head_ptr;
  logic [1:0] open_ptr;

  logic pass2;
  logic last_pass;
  logic mark_last_m;
  logic mark_last_d;
  logic [7:0] rho;

  assign open_ptr = alloc_ptr - 2'd1;
  assign last_pass = pass2 || !two_pass[block];
  assign mark_last_m = phase == M && xform_done && last_pass;
  assign mark_last_d = phase == D && dfe_done && last_pass;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic alloc_here;
    logic drain_here;

    assign alloc_here = desc_alloc && alloc_ptr == s;
    assign drain_here = drained && head_ptr == s;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live[s] <= 1'b0;
        two_pass[s] <= 1'b0;
        qam16[s] <= 1'b0;
        last[s] <= 1'b0;
        tag[s] <= 8'd0;
        gen[s] <= 2'd0;
        written[s] <= 1'b0;
        last_m_done[s] <= 1'b0;
        last_d_run[s] <= 1'b0;
        last_d_done[s] <= 1'b0;
      end else if (alloc_here) begin
        live[s] <= 1'b1;
        two_pass[s] <= desc_two_pass;
        qam16[s] <= desc_qam16;
        last[s] <= desc_last;
        tag[s] <= desc_tag;
        gen[s] <= desc_gen;
        written[s] <= 1'b0;
        last_m_done[s] <= 1'b0;
        last_d_run[s] <= 1'b0;
        last_d_done[s] <= 1'b0;
      end else begin
        if (drain_here) begin
          live[s] <= 1'b0;
        end
        if (desc_close_last && open_ptr == s) begin
          last[s] <= 1'b1;
        end
        if (block_written && write_ptr == s) begin
          written[s] <= 1'b1;
        end
        if (mark_last_m && block == s) begin
          last_m_done[s] <= 1'b1;
        end
        // Set one edge after the start pulse, when the loop has cleared its
        // word count, to avoid reading the previous block's count.
        if (dfe_start && dfe_last_pass && block == s) begin
          last_d_run[s] <= 1'b1;
        end
        if (mark_last_d && block == s) begin
          last_d_done[s] <= 1'b1;
        end
      end
    end
  end

  // queue occupancy
  logic [3:0] live_next;

  always_comb begin
    live_next = live;
    if (desc_alloc) begin
      live_next[alloc_ptr] = 1'b1;
    end
    if (drained) begin
      live_next[head_ptr] = 1'b0;
    end
  end

  // Full is taken from the next state because smp_ready is registered from it.
  assign desc_full = &live_next;

  // A region is held from the end of its block's write until the block's last M.
  logic [3:0] held;

  assign held = live & written & ~last_m_done;
  assign region_free[0] = !held[0] && !held[2];
  assign region_free[1] = !held[1] && !held[3];

  // channel release
  logic [3:0] chan_match;
  logic       chan_started;
  logic       chan_closed;
  logic       chan_pending;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      chan_match[s] = live[s] && gen[s] == chan_gen;
    end
  end

  // The channel's burst has started once burst_gen is level with chan_gen or
  // one or two ahead. One behind is a channel loaded ahead of its burst, which
  // the 2-bit counters cannot tell from a port three bursts ahead, so a live
  // block of the channel's generation settles that case. A channel three bursts
  // behind with no such block cannot occur, because at one or two ahead it is
  // released as soon as its live blocks have finished M. The burst four before
  // cannot still have a live block while this channel is loaded, because its
  // LLR buffer would have held the engine two blocks later.
  assign chan_started = 2'(burst_gen - chan_gen) != 2'd3 || |chan_match;
  assign chan_closed = !(burst_open && burst_gen == chan_gen);
  assign chan_pending = |(chan_match & ~last_m_done);

  // engine
  logic can_start;
  logic buffer_free;
  logic f_done;
  logic c_done;

  assign can_start = live[block] && written[block] && chan_full && chan_gen == gen[block];
  assign buffer_free = !(live[block ^ 2'd2] && last_d_run[block ^ 2'd2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      alloc_ptr <= 2'd0;
      write_ptr <= 2'd0;
      block <= 2'd0;
      head_ptr <= 2'd0;
      pass2 <= 1'b0;
      f_done <= 1'b0;
      c_done <= 1'b0;
      rho <= 8'd0;
      xform_start <= 1'b0;
      xform_op <= OP_F;
      xform_region <= 1'b0;
      coef_start <= 1'b0;
      dfe_start <= 1'b0;
      ahead_dec <= 1'b0;
      chan_release <= 1'b0;
      status_blocks <= 16'd0;
    end else begin
      xform_start <= 1'b0;
      coef_start <= 1'b0;
      dfe_start <= 1'b0;
      ahead_dec <= 1'b0;
      chan_release <= chan_full && chan_started && chan_closed && !chan_pending && !chan_release;

      if (desc_alloc) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (block_written) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (drained) begin
        head_ptr <= head_ptr + 2'd1;
        status_blocks <= status_blocks + 16'd1;
      end

      case (phase)
        IDLE: begin
          if (can_start) begin
            xform_start <= 1'b1;
            xform_op <= OP_F;
            xform_region <= block[0];
            coef_start <= 1'b1;
            pass2 <= 1'b0;
            f_done <= 1'b0;
            c_done <= 1'b0;
            phase <= FC;
          end
        end
        FC: begin
          if (xform_done) begin
            f_done <= 1'b1;
          end
          if (coef_done) begin
            c_done <= 1'b1;
          end
          if ((f_done || xform_done) && (c_done || coef_done)) begin
            xform_start <= 1'b1;
            xform_op <= OP_M;
            phase <= M;
          end
        end
        C2: begin
          if (coef_done) begin
            xform_start <= 1'b1;
            xform_op <= OP_M;
            phase <= M;
          end
        end
        M: begin
          if (xform_done) begin
            xform_start <= 1'b1;
            xform_op <= OP_IA;
            phase <= IA;
          end
        end
        IA: begin
          if (xform_done) begin
            xform_start <= 1'b1;
            xform_op <= OP_IB;
            phase <= IB;
          end
        end
        IB: begin
          if (xform_done) begin
            if (last_pass) begin
              phase <= HOLD;
            end else begin
              dfe_start <= 1'b1;
              phase <= D;
            end
          end
        end
        HOLD: begin
          if (buffer_free) begin
            dfe_start <= 1'b1;
            ahead_dec <= 1'b1;
            phase <= D;
          end
        end
        D: begin
          if (dfe_done) begin
            rho <= dfe_rho_out;
            if (last_pass) begin
              block <= block + 2'd1;
              phase <= IDLE;
            end else begin
              pass2 <= 1'b1;
              coef_start <= 1'b1;
              phase <= C2;
            end
          end
        end
      endcase
    end
  end

  // unit controls
  assign coef_rho = pass2 ? rho : 8'd0;
  assign dfe_qam16 = qam16[block];
  assign dfe_second_pass = pass2;
  assign dfe_last_pass = last_pass;
  assign dfe_rho_in = rho;
  assign status_rho = rho;

  // head of the LLR queue
  assign head_valid = live[head_ptr] && last_d_run[head_ptr];
  assign head_qam16 = qam16[head_ptr];
  assign head_tag = tag[head_ptr];
  assign head_last = last[head_ptr];
  assign head_count = last_d_done[head_ptr] ? 9'd256 : dfe_llr_count;

  // bank read ports
  logic read_by_dfe;

  assign read_by_dfe = phase == D;
  assign bank_csb1 = read_by_dfe ? dfe_rd_csb : xform_rd_csb;
  assign bank_addr1 = read_by_dfe ? dfe_rd_addr : xform_rd_addr;

  // bank write ports
  assign bank_free = xform_wr_csb;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_csb0[b] = xform_wr_csb[b] && writer_csb[b];
      bank_addr0[8*b +: 8] = xform_wr_csb[b] ? writer_addr[8*b +: 8] : xform_wr_addr[8*b +: 8];
      bank_din0[32*b +: 32] = xform_wr_csb[b] ? writer_data[32*b +: 32] : xform_wr_data[32*b +: 32];
    end
  end

  // channel and coefficient memories
  logic by_coef;
  logic by_xform;

  assign by_coef = phase == FC || phase == C2;
  assign by_xform = phase == M;

  always_comb begin
    chan_csb0 = load_csb;
    chan_web0 = load_web;
    chan_addr0 = load_addr;
    ffc_csb0 = 1'b1;
    ffc_web0 = 1'b1;
    ffc_addr0 = coef_ffc_addr;
    if (by_coef) begin
      chan_csb0 = coef_chan_csb;
      chan_web0 = 1'b1;
      chan_addr0 = coef_chan_addr;
      ffc_csb0 = coef_ffc_csb;
      ffc_web0 = coef_ffc_web;
    end else if (by_xform) begin
      chan_csb0 = xform_chan_csb;
      chan_web0 = 1'b1;
      chan_addr0 = xform_chan_addr;
      ffc_csb0 = xform_ffc_csb;
      ffc_addr0 = xform_ffc_addr;
    end
  end

  assign chan_din0 = load_din;
  assign ffc_din0 = coef_ffc_din;

  // LLR buffers
  logic       head_buf;
  logic       dfe_buf;
  logic [1:0] dfe_hit;
  logic [1:0] reader_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_buf <= 1'b0;
    end else if (phase != D) begin
      dfe_buf <= block[0];
    end
  end

  assign head_buf = head_ptr[0];
  assign reader_grant = dfe_llr_csb || dfe_buf != head_buf;
  assign reader_data = head_buf ? llr1_dout0 : llr0_dout0;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      dfe_hit[x] = !dfe_llr_csb && dfe_buf == 1'(x);
      reader_hit[x] = !reader_csb && head_buf == 1'(x) && !dfe_hit[x];
      llr_csb0[x] = !(dfe_hit[x] || reader_hit[x]);
      llr_web0[x] = !dfe_hit[x];
      llr_addr0[8*x +: 8] = dfe_hit[x] ? dfe_llr_addr : reader_addr;
    end
  end

  assign llr_din0 = dfe_llr_din;

endmodule
