// Agena-FFE feature engine top: reset capture, units and their wiring
module ffe #(
  parameter int NUM_BANKS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  output logic         exp_valid,
  output logic [255:0] exp_data,
  input  logic         exp_ready,
  input  logic         pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // scan chains, stitched in the layout
  assign scan_out = '0;

  // reset capture
  logic rst_sync1_n;
  logic rst_sync2_n;
  logic presetn_sync1_n;
  logic presetn_sync2_n;

  always_ff @(posedge clk) begin
    rst_sync1_n <= rst_n;
    rst_sync2_n <= rst_sync1_n;
  end

  always_ff @(posedge pclk) begin
    presetn_sync1_n <= apb_presetn;
    presetn_sync2_n <= presetn_sync1_n;
  end

  // apb_presetn as the clk domain sees it, taken from the pin, because the pclk side's
  // flops hold any value until pclk runs
  logic presetn_clk_n;

  ffe_sync u_sync_presetn_clk (
    .clk (clk),
    .d   (apb_presetn),
    .q   (presetn_clk_n)
  );

  // configuration and counter signals
  logic        cfg_enable;
  logic [5:0]  cfg_limit;
  logic [4:0]  cfg_gap_unit;
  logic        cfg_written;
  logic        cfg_applied;
  logic        cnt_req;
  logic [2:0]  cnt_sel;
  logic        cnt_ack;
  logic [31:0] cnt_value;
  logic        cfg_enable_clk;
  logic [5:0]  cfg_limit_clk;
  logic [4:0]  cfg_gap_unit_clk;
  logic        cfg_captured;
  logic [2:0]  cnt_sel_clk;
  logic [31:0] cnt_value_clk;

  // datapath signals
  logic [NUM_BANKS-1:0]                  bank_valid;
  logic [63:0]                           bank_desc;
  logic [NUM_BANKS-1:0]                  bank_ready;
  logic [NUM_BANKS-1:0]                  fe_valid;
  ffe_pkg::vector_t [NUM_BANKS-1:0]      fe_vector;
  logic [NUM_BANKS-1:0]                  fe_take;
  logic [NUM_BANKS-1:0]                  sweep_done;
  logic [NUM_BANKS-1:0]                  flow_end_flag;
  logic [NUM_BANKS-1:0]                  flow_end_limit;
  logic                                  cfg_ready;
  logic                                  accepted;
  logic                                  stalled;
  logic [6:0]                            buf_space;
  logic                                  beat_valid;
  logic [255:0]                          beat_data;
  logic                                  wgclk;
  logic                                  vector_done;

  assign cfg_ready = cfg_captured & (&sweep_done);

  // APB slave and crossings
  ffe_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn_sync2_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .cfg_enable   (cfg_enable),
    .cfg_limit    (cfg_limit),
    .cfg_gap_unit (cfg_gap_unit),
    .cfg_written  (cfg_written),
    .cfg_applied  (cfg_applied),
    .cnt_req      (cnt_req),
    .cnt_sel      (cnt_sel),
    .cnt_ack      (cnt_ack),
    .cnt_value    (cnt_value)
  );

  ffe_cdc u_cdc (
    .pclk             (pclk),
    .presetn          (presetn_sync2_n),
    .clk              (clk),
    .rst_n            (rst_sync2_n),
    .rst_pin_n        (rst_n),
    .presetn_clk_n    (presetn_clk_n),
    .cfg_enable       (cfg_enable),
    .cfg_limit        (cfg_limit),
    .cfg_gap_unit     (cfg_gap_unit),
    .cfg_written      (cfg_written),
    .cfg_applied      (cfg_applied),
    .cnt_req          (cnt_req),
    .cnt_sel          (cnt_sel),
    .cnt_ack          (cnt_ack),
    .cnt_value        (cnt_value),
    .cfg_enable_clk   (cfg_enable_clk),
    .cfg_limit_clk    (cfg_limit_clk),
    .cfg_gap_unit_clk (cfg_gap_unit_clk),
    .cfg_captured     (cfg_captured),
    .cnt_sel_clk      (cnt_sel_clk),
    .cnt_value_clk    (cnt_value_clk)
  );

  // descriptor ingress
  ffe_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk        (clk),
    .rst_n      (rst_sync2_n),
    .cfg_enable (cfg_enable_clk),
    .cfg_ready  (cfg_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .bank_valid (bank_valid),
    .bank_desc  (bank_desc),
    .bank_ready (bank_ready),
    .accepted   (accepted),
    .stalled    (stalled)
  );

  // bank pipelines
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    ffe_bank #(
      .NUM_BANKS  (NUM_BANKS),
      .BANK_INDEX (bank)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_sync2_n),
      .scan_en        (scan_en),
      .cfg_limit      (cfg_limit_clk),
      .cfg_gap_unit   (cfg_gap_unit_clk),
      .in_valid       (bank_valid[bank]),
      .in_desc        (bank_desc),
      .in_ready       (bank_ready[bank]),
      .fe_valid       (fe_valid[bank]),
      .fe_vector      (fe_vector[bank]),
      .fe_take        (fe_take[bank]),
      .sweep_done     (sweep_done[bank]),
      .flow_end_flag  (flow_end_flag[bank]),
      .flow_end_limit (flow_end_limit[bank])
    );
  end

  // flow-end assembler and export buffer
  ffe_assembler #(
    .NUM_BANKS (NUM_BANKS)
  ) u_assembler (
    .clk        (clk),
    .rst_n      (rst_sync2_n),
    .scan_en    (scan_en),
    .fe_valid   (fe_valid),
    .fe_vector  (fe_vector),
    .fe_take    (fe_take),
    .buf_space  (buf_space),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .wgclk      (wgclk)
  );

  ffe_export u_export (
    .clk         (clk),
    .wclk        (wgclk),
    .rst_n       (rst_sync2_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .buf_space   (buf_space),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_ready   (exp_ready),
    .vector_done (vector_done)
  );

  // event counters
  ffe_counters #(
    .NUM_BANKS (NUM_BANKS)
  ) u_counters (
    .clk            (clk),
    .rst_n          (rst_sync2_n),
    .accepted       (accepted),
    .stalled        (stalled),
    .vector_done    (vector_done),
    .flow_end_flag  (flow_end_flag),
    .flow_end_limit (flow_end_limit),
    .cnt_sel        (cnt_sel_clk),
    .cnt_value      (cnt_value_clk)
  );

endmodule
