// Iterative frequency-domain DFE, one return-link channel. The SRAM port
// muxes are in seq, so this level only connects the units, the nine memories,
// the three unit clock gates and the two reset synchronizers.
module ifdfe (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [23:0] smp_data,
  input  logic        smp_start,
  input  logic        smp_last,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic [23:0] chn_data,
  input  logic [15:0] chn_noise,
  input  logic        chn_valid,
  output logic        chn_ready,

  output logic [23:0] llr_data,
  output logic        llr_last,
  output logic [7:0]  llr_tag,
  output logic        llr_valid,
  input  logic        llr_ready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int FB_TAPS = 4;

  // Scan chains are stitched by the flow.
  assign scan_out = 9'd0;

  // resets
  logic rst_n;
  logic presetn_sync;

  rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  rst_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync)
  );

  // registers and crossings
  logic        reg_two_pass;
  logic        reg_qam16;
  logic [7:0]  reg_tag_base;
  logic [15:0] reg_blocks;
  logic [7:0]  reg_rho;
  logic [7:0]  reg_short;
  logic [7:0]  reg_unopened;
  logic [7:0]  reg_nolast;
  logic        cfg_valid;
  logic        cfg_two_pass;
  logic        cfg_qam16;
  logic [7:0]  cfg_tag_base;
  logic [15:0] status_blocks;
  logic [7:0]  status_rho;
  logic [7:0]  cnt_short;
  logic [7:0]  cnt_unopened;
  logic [7:0]  cnt_nolast;

  apb_regs u_apb_regs (
    .clk             (pclk),
    .rst_n           (presetn_sync),
    .paddr           (apb_paddr),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .cfg_two_pass    (reg_two_pass),
    .cfg_qam16       (reg_qam16),
    .cfg_tag_base    (reg_tag_base),
    .status_blocks   (reg_blocks),
    .status_rho      (reg_rho),
    .status_short    (reg_short),
    .status_unopened (reg_unopened),
    .status_nolast   (reg_nolast)
  );

  cfg_sync u_cfg_sync (
    .pclk            (pclk),
    .presetn         (presetn_sync),
    .reg_two_pass    (reg_two_pass),
    .reg_qam16       (reg_qam16),
    .reg_tag_base    (reg_tag_base),
    .status_blocks   (reg_blocks),
    .status_rho      (reg_rho),
    .status_short    (reg_short),
    .status_unopened (reg_unopened),
    .status_nolast   (reg_nolast),
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_two_pass    (cfg_two_pass),
    .cfg_qam16       (cfg_qam16),
    .cfg_tag_base    (cfg_tag_base),
    .core_blocks     (status_blocks),
    .core_rho        (status_rho),
    .core_short      (cnt_short),
    .core_unopened   (cnt_unopened),
    .core_nolast     (cnt_nolast)
  );

  // descriptors and unit handshakes
  logic         desc_alloc;
  logic         desc_two_pass;
  logic         desc_qam16;
  logic [7:0]   desc_tag;
  logic [1:0]   desc_gen;
  logic         desc_last;
  logic         desc_close_last;
  logic         desc_full;
  logic         ahead_dec;
  logic         burst_open;
  logic [1:0]   burst_gen;
  logic         block_written;
  logic [1:0]   region_free;

  logic [15:0]  noise;
  logic         chan_full;
  logic [1:0]   chan_gen;
  logic         chan_release;

  logic         xform_start;
  logic [1:0]   xform_op;
  logic         xform_region;
  logic         xform_done;
  logic         xform_active;

  logic         coef_start;
  logic [7:0]   coef_rho;
  logic         coef_done;
  logic         coef_active;

  logic         dfe_start;
  logic         dfe_qam16;
  logic         dfe_second_pass;
  logic         dfe_last_pass;
  logic [7:0]   dfe_rho_in;
  logic         dfe_done;
  logic         dfe_active;
  logic [7:0]   dfe_rho_out;
  logic [8:0]   dfe_llr_count;

  logic         head_valid;
  logic         head_qam16;
  logic [7:0]   head_tag;
  logic         head_last;
  logic [8:0]   head_count;
  logic         drained;

  // memory-side nets
  logic [3:0]   xform_rd_csb;
  logic [31:0]  xform_rd_addr;
  logic [3:0]   xform_wr_csb;
  logic [31:0]  xform_wr_addr;
  logic [127:0] xform_wr_data;
  logic         xform_chan_csb;
  logic [7:0]   xform_chan_addr;
  logic         xform_ffc_csb;
  logic [7:0]   xform_ffc_addr;
  logic [3:0]   dfe_rd_csb;
  logic [31:0]  dfe_rd_addr;
  logic         dfe_llr_csb;
  logic [7:0]   dfe_llr_addr;
  logic [31:0]  dfe_llr_din;
  logic         soft_csb;
  logic         soft_web;
  logic [7:0]   soft_addr;
  logic [31:0]  soft_din;
  logic [31:0]  soft_dout;
  logic [3:0]   writer_csb;
  logic [31:0]  writer_addr;
  logic [127:0] writer_data;
  logic [3:0]   bank_free;
  logic         load_csb;
  logic         load_web;
  logic [7:0]   load_addr;
  logic [31:0]  load_din;
  logic         coef_chan_csb;
  logic [7:0]   coef_chan_addr;
  logic         coef_ffc_csb;
  logic         coef_ffc_web;
  logic [7:0]   coef_ffc_addr;
  logic [31:0]  coef_ffc_din;
  logic         reader_csb;
  logic [7:0]   reader_addr;
  logic         reader_grant;
  logic [31:0]  reader_data;

  logic [3:0]   bank_csb0;
  logic [31:0]  bank_addr0;
  logic [127:0] bank_din0;
  logic [3:0]   bank_csb1;
  logic [31:0]  bank_addr1;
  logic [127:0] bank_dout1;
  logic         chan_csb0;
  logic         chan_web0;
  logic [7:0]   chan_addr0;
  logic [31:0]  chan_din0;
  logic [31:0]  chan_dout0;
  logic         ffc_csb0;
  logic         ffc_web0;
  logic [7:0]   ffc_addr0;
  logic [31:0]  ffc_din0;
  logic [31:0]  ffc_dout0;
  logic [1:0]   llr_csb0;
  logic [1:0]   llr_web0;
  logic [15:0]  llr_addr0;
  logic [31:0]  llr_din0;
  logic [31:0]  llr0_dout0;
  logic [31:0]  llr1_dout0;

  // stream units
  smp_in u_smp_in (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .smp_data        (smp_data),
    .smp_start       (smp_start),
    .smp_last        (smp_last),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .cfg_valid       (cfg_valid),
    .cfg_two_pass    (cfg_two_pass),
    .cfg_qam16       (cfg_qam16),
    .cfg_tag_base    (cfg_tag_base),
    .desc_alloc      (desc_alloc),
    .desc_two_pass   (desc_two_pass),
    .desc_qam16      (desc_qam16),
    .desc_tag        (desc_tag),
    .desc_gen        (desc_gen),
    .desc_last       (desc_last),
    .desc_close_last (desc_close_last),
    .desc_full       (desc_full),
    .ahead_dec       (ahead_dec),
    .burst_open      (burst_open),
    .burst_gen       (burst_gen),
    .block_written   (block_written),
    .region_free     (region_free),
    .wr_csb          (writer_csb),
    .wr_addr         (writer_addr),
    .wr_data         (writer_data),
    .bank_free       (bank_free),
    .cnt_short       (cnt_short),
    .cnt_unopened    (cnt_unopened),
    .cnt_nolast      (cnt_nolast)
  );

  chn_in u_chn_in (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .chn_data     (chn_data),
    .chn_noise    (chn_noise),
    .chn_valid    (chn_valid),
    .chn_ready    (chn_ready),
    .cfg_valid    (cfg_valid),
    .chan_csb     (load_csb),
    .chan_web     (load_web),
    .chan_addr    (load_addr),
    .chan_din     (load_din),
    .noise        (noise),
    .chan_full    (chan_full),
    .chan_gen     (chan_gen),
    .chan_release (chan_release)
  );

  llr_out u_llr_out (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_tag    (llr_tag),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .head_valid (head_valid),
    .head_qam16 (head_qam16),
    .head_tag   (head_tag),
    .head_last  (head_last),
    .head_count (head_count),
    .rd_csb     (reader_csb),
    .rd_addr    (reader_addr),
    .rd_grant   (reader_grant),
    .rd_data    (reader_data),
    .drained    (drained)
  );

  // sequencer and memory port muxes
  seq u_seq (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .desc_alloc      (desc_alloc),
    .desc_two_pass   (desc_two_pass),
    .desc_qam16      (desc_qam16),
    .desc_tag        (desc_tag),
    .desc_gen        (desc_gen),
    .desc_last       (desc_last),
    .desc_close_last (desc_close_last),
    .desc_full       (desc_full),
    .ahead_dec       (ahead_dec),
    .burst_open      (burst_open),
    .burst_gen       (burst_gen),
    .block_written   (block_written),
    .region_free     (region_free),
    .chan_full       (chan_full),
    .chan_gen        (chan_gen),
    .chan_release    (chan_release),
    .xform_start     (xform_start),
    .xform_op        (xform_op),
    .xform_region    (xform_region),
    .xform_done      (xform_done),
    .coef_start      (coef_start),
    .coef_rho        (coef_rho),
    .coef_done       (coef_done),
    .dfe_start       (dfe_start),
    .dfe_qam16       (dfe_qam16),
    .dfe_second_pass (dfe_second_pass),
    .dfe_last_pass   (dfe_last_pass),
    .dfe_rho_in      (dfe_rho_in),
    .dfe_done        (dfe_done),
    .dfe_rho_out     (dfe_rho_out),
    .dfe_llr_count   (dfe_llr_count),
    .head_valid      (head_valid),
    .head_qam16      (head_qam16),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .head_count      (head_count),
    .drained         (drained),
    .status_blocks   (status_blocks),
    .status_rho      (status_rho),
    .xform_rd_csb    (xform_rd_csb),
    .xform_rd_addr   (xform_rd_addr),
    .dfe_rd_csb      (dfe_rd_csb),
    .dfe_rd_addr     (dfe_rd_addr),
    .bank_csb1       (bank_csb1),
    .bank_addr1      (bank_addr1),
    .xform_wr_csb    (xform_wr_csb),
    .xform_wr_addr   (xform_wr_addr),
    .xform_wr_data   (xform_wr_data),
    .writer_csb      (writer_csb),
    .writer_addr     (writer_addr),
    .writer_data     (writer_data),
    .bank_free       (bank_free),
    .bank_csb0       (bank_csb0),
    .bank_addr0      (bank_addr0),
    .bank_din0       (bank_din0),
    .load_csb        (load_csb),
    .load_web        (load_web),
    .load_addr       (load_addr),
    .load_din        (load_din),
    .coef_chan_csb   (coef_chan_csb),
    .coef_chan_addr  (coef_chan_addr),
    .xform_chan_csb  (xform_chan_csb),
    .xform_chan_addr (xform_chan_addr),
    .chan_csb0       (chan_csb0),
    .chan_web0       (chan_web0),
    .chan_addr0      (chan_addr0),
    .chan_din0       (chan_din0),
    .coef_ffc_csb    (coef_ffc_csb),
    .coef_ffc_web    (coef_ffc_web),
    .coef_ffc_addr   (coef_ffc_addr),
    .coef_ffc_din    (coef_ffc_din),
    .xform_ffc_csb   (xform_ffc_csb),
    .xform_ffc_addr  (xform_ffc_addr),
    .ffc_csb0        (ffc_csb0),
    .ffc_web0        (ffc_web0),
    .ffc_addr0       (ffc_addr0),
    .ffc_din0        (ffc_din0),
    .dfe_llr_csb     (dfe_llr_csb),
    .dfe_llr_addr    (dfe_llr_addr),
    .dfe_llr_din     (dfe_llr_din),
    .reader_csb      (reader_csb),
    .reader_addr     (reader_addr),
    .reader_grant    (reader_grant),
    .reader_data     (reader_data),
    .llr0_dout0      (llr0_dout0),
    .llr1_dout0      (llr1_dout0),
    .llr_csb0        (llr_csb0),
    .llr_web0        (llr_web0),
    .llr_addr0       (llr_addr0),
    .llr_din0        (llr_din0)
  );

  // gated unit clocks
  logic xform_clk;
  logic coef_clk;
  logic dfe_clk;
  logic xform_enable;
  logic coef_enable;
  logic dfe_enable;

  // The gates stay open during reset so that every unit sees a clock edge
  // with its reset asserted, also in simulation from an all-zero start.
  assign xform_enable = xform_start || xform_active || !rst_n;
  assign coef_enable = coef_start || coef_active || !rst_n;
  assign dfe_enable = dfe_start || dfe_active || !rst_n;

  clk_gate u_gate_xform (
    .clk     (clk_core),
    .en      (xform_enable),
    .scan_en (scan_en),
    .gclk    (xform_clk)
  );

  clk_gate u_gate_coef (
    .clk     (clk_core),
    .en      (coef_enable),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  clk_gate u_gate_dfe (
    .clk     (clk_core),
    .en      (dfe_enable),
    .scan_en (scan_en),
    .gclk    (dfe_clk)
  );

  // processing units
  xform u_xform (
    .clk       (xform_clk),
    .rst_n     (rst_n),
    .start     (xform_start),
    .op        (xform_op),
    .region    (xform_region),
    .done      (xform_done),
    .active    (xform_active),
    .rd_csb    (xform_rd_csb),
    .rd_addr   (xform_rd_addr),
    .rd_data   (bank_dout1),
    .wr_csb    (xform_wr_csb),
    .wr_addr   (xform_wr_addr),
    .wr_data   (xform_wr_data),
    .chan_csb  (xform_chan_csb),
    .chan_addr (xform_chan_addr),
    .chan_data (chan_dout0),
    .ffc_csb   (xform_ffc_csb),
    .ffc_addr  (xform_ffc_addr),
    .ffc_data  (ffc_dout0)
  );

  coef u_coef (
    .clk       (coef_clk),
    .rst_n     (rst_n),
    .start     (coef_start),
    .rho       (coef_rho),
    .noise     (noise),
    .done      (coef_done),
    .active    (coef_active),
    .chan_csb  (coef_chan_csb),
    .chan_addr (coef_chan_addr),
    .chan_data (chan_dout0),
    .ffc_csb   (coef_ffc_csb),
    .ffc_web   (coef_ffc_web),
    .ffc_addr  (coef_ffc_addr),
    .ffc_din   (coef_ffc_din)
  );

  dfe_loop #(
    .FB_TAPS (FB_TAPS)
  ) u_dfe_loop (
    .clk         (dfe_clk),
    .rst_n       (rst_n),
    .start       (dfe_start),
    .qam16       (dfe_qam16),
    .second_pass (dfe_second_pass),
    .last_pass   (dfe_last_pass),
    .rho_in      (dfe_rho_in),
    .done        (dfe_done),
    .active      (dfe_active),
    .rho_out     (dfe_rho_out),
    .rd_csb      (dfe_rd_csb),
    .rd_addr     (dfe_rd_addr),
    .rd_data     (bank_dout1),
    .soft_csb    (soft_csb),
    .soft_web    (soft_web),
    .soft_addr   (soft_addr),
    .soft_din    (soft_din),
    .soft_dout   (soft_dout),
    .llr_csb     (dfe_llr_csb),
    .llr_addr    (dfe_llr_addr),
    .llr_din     (dfe_llr_din),
    .llr_count   (dfe_llr_count)
  );

  // transform banks
  sram_256x32 u_bank0 (
    .clk    (clk_core),
    .csb0   (bank_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (bank_addr0[7:0]),
    .din0   (bank_din0[31:0]),
    .dout0  (),
    .csb1   (bank_csb1[0]),
    .addr1  (bank_addr1[7:0]),
    .dout1  (bank_dout1[31:0])
  );

  sram_256x32 u_bank1 (
    .clk    (clk_core),
    .csb0   (bank_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (bank_addr0[15:8]),
    .din0   (bank_din0[63:32]),
    .dout0  (),
    .csb1   (bank_csb1[1]),
    .addr1  (bank_addr1[15:8]),
    .dout1  (bank_dout1[63:32])
  );

  sram_256x32 u_bank2 (
    .clk    (clk_core),
    .csb0   (bank_csb0[2]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (bank_addr0[23:16]),
    .din0   (bank_din0[95:64]),
    .dout0  (),
    .csb1   (bank_csb1[2]),
    .addr1  (bank_addr1[23:16]),
    .dout1  (bank_dout1[95:64])
  );

  sram_256x32 u_bank3 (
    .clk    (clk_core),
    .csb0   (bank_csb0[3]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (bank_addr0[31:24]),
    .din0   (bank_din0[127:96]),
    .dout0  (),
    .csb1   (bank_csb1[3]),
    .addr1  (bank_addr1[31:24]),
    .dout1  (bank_dout1[127:96])
  );

  // channel, coefficients and soft decisions
  sram_256x32 u_chan (
    .clk    (clk_core),
    .csb0   (chan_csb0),
    .web0   (chan_web0),
    .wmask0 (4'b1111),
    .addr0  (chan_addr0),
    .din0   (chan_din0),
    .dout0  (chan_dout0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_ffc (
    .clk    (clk_core),
    .csb0   (ffc_csb0),
    .web0   (ffc_web0),
    .wmask0 (4'b1111),
    .addr0  (ffc_addr0),
    .din0   (ffc_din0),
    .dout0  (ffc_dout0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_soft (
    .clk    (clk_core),
    .csb0   (soft_csb),
    .web0   (soft_web),
    .wmask0 (4'b1111),
    .addr0  (soft_addr),
    .din0   (soft_din),
    .dout0  (soft_dout),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // LLR buffers
  sram_256x32 u_llr0 (
    .clk    (clk_core),
    .csb0   (llr_csb0[0]),
    .web0   (llr_web0[0]),
    .wmask0 (4'b1111),
    .addr0  (llr_addr0[7:0]),
    .din0   (llr_din0),
    .dout0  (llr0_dout0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sram_256x32 u_llr1 (
    .clk    (clk_core),
    .csb0   (llr_csb0[1]),
    .web0   (llr_web0[1]),
    .wmask0 (4'b1111),
    .addr0  (llr_addr0[15:8]),
    .din0   (llr_din0),
    .dout0  (llr1_dout0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
