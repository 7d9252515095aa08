// Two copies of bank 0, the released one and a changed one, on the same inputs and the same
// SRAM read data. The output rises when any bank output differs, with the vector compared
// only while it is offered.
module bank_miter
  import ffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  limit_in,
  input  logic [4:0]  gap_unit,
  input  logic        in_valid,
  input  logic [63:0] desc_in,
  input  logic        take_in,
  output logic        differ
);

  logic [5:0]  limit;
  logic [63:0] desc;
  logic        take;
  logic        take_q;

  logic        in_ready_a, in_ready_b;
  logic        fe_valid_a, fe_valid_b;
  vector_t     vector_a, vector_b;
  logic        sweep_done_a, sweep_done_b;
  logic        flag_a, flag_b;
  logic        limit_end_a, limit_end_b;

  // N as the registers allow it, descriptors of bank 0 only
  assign limit = (limit_in == 6'd0 || limit_in > 6'd32) ? 6'd32 : limit_in;
  assign desc = {desc_in[63:33], 1'b0, desc_in[31:0]};

  // The assembler takes only an offered vector, and never in the clock after a take
  always_ff @(posedge clk) begin
    take_q <= rst_n && take;
  end

  assign take = take_in && fe_valid_a && !take_q;

  ffe_bank #(
    .NUM_BANKS  (2),
    .BANK_INDEX (0)
  ) u_released (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_limit      (limit),
    .cfg_gap_unit   (gap_unit),
    .in_valid       (in_valid),
    .in_desc        (desc),
    .in_ready       (in_ready_a),
    .fe_valid       (fe_valid_a),
    .fe_vector      (vector_a),
    .fe_take        (take),
    .sweep_done     (sweep_done_a),
    .flow_end_flag  (flag_a),
    .flow_end_limit (limit_end_a)
  );

  ffe_bank_changed #(
    .NUM_BANKS  (2),
    .BANK_INDEX (0)
  ) u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_limit      (limit),
    .cfg_gap_unit   (gap_unit),
    .in_valid       (in_valid),
    .in_desc        (desc),
    .in_ready       (in_ready_b),
    .fe_valid       (fe_valid_b),
    .fe_vector      (vector_b),
    .fe_take        (take),
    .sweep_done     (sweep_done_b),
    .flow_end_flag  (flag_b),
    .flow_end_limit (limit_end_b)
  );

  assign differ = in_ready_a != in_ready_b || fe_valid_a != fe_valid_b ||
                  sweep_done_a != sweep_done_b || flag_a != flag_b || limit_end_a != limit_end_b ||
                  (fe_valid_a && vector_a != vector_b);

endmodule
