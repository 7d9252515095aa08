// Event counters of the register map, on the ungated clk
module ffe_counters #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 accepted,
  input  logic                 stalled,
  input  logic                 vector_done,
  input  logic [NUM_BANKS-1:0] flow_end_flag,
  input  logic [NUM_BANKS-1:0] flow_end_limit,
  input  logic [2:0]           cnt_sel,
  output logic [31:0]          cnt_value
);

  localparam int SUM_BITS = $clog2(NUM_BANKS + 1);
  localparam int HIGH_BITS = 31 - SUM_BITS;

  logic                 rst_local_n;
  logic                 accepted_q;
  logic                 stalled_q;
  logic                 vector_done_q;
  logic [NUM_BANKS-1:0] flow_end_flag_q;
  logic [NUM_BANKS-1:0] flow_end_limit_q;
  logic [31:0]          desc_count;
  logic [31:0]          vector_count;
  logic [31:0]          flag_end_count;
  logic [31:0]          limit_end_count;
  logic [31:0]          stall_count;
  logic [SUM_BITS-1:0]  flag_ends;
  logic [SUM_BITS-1:0]  limit_ends;

  logic [4:0][31:0]         counts;
  logic [4:0][SUM_BITS-1:0] addends;
  logic [4:0][31:0]         sums;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // event register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      accepted_q       <= 1'b0;
      stalled_q        <= 1'b0;
      vector_done_q    <= 1'b0;
      flow_end_flag_q  <= '0;
      flow_end_limit_q <= '0;
    end else begin
      accepted_q       <= accepted;
      stalled_q        <= stalled;
      vector_done_q    <= vector_done;
      flow_end_flag_q  <= flow_end_flag;
      flow_end_limit_q <= flow_end_limit;
    end
  end

  // flow ends of all banks in one clock
  always_comb begin
    flag_ends  = '0;
    limit_ends = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      flag_ends  = flag_ends + SUM_BITS'(flow_end_flag_q[bank]);
      limit_ends = limit_ends + SUM_BITS'(flow_end_limit_q[bank]);
    end
  end

  // The addend only reaches the low SUM_BITS bits, so above them the carry is the low sum's
  // carry ANDed with the count bits in between. Those ANDs are written out as a Sklansky
  // prefix network on kept nets, because synthesis otherwise folds them into a ripple chain
  // that misses the 833 ps clock.
  assign counts = {stall_count, limit_end_count, flag_end_count, vector_count, desc_count};
  assign addends = {SUM_BITS'(stalled_q), limit_ends, flag_ends, SUM_BITS'(vector_done_q),
                    SUM_BITS'(accepted_q)};

  for (genvar c = 0; c < 5; c++) begin : g_sum
    logic [SUM_BITS:0]         low_sum;
    logic [5:0][HIGH_BITS-1:0] all_ones;
    logic [HIGH_BITS:0]        high_carries;

    assign low_sum = counts[c][SUM_BITS-1:0] + addends[c];
    assign all_ones[0] = counts[c][30:SUM_BITS];

    for (genvar level = 0; level < 5; level++) begin : g_level
      for (genvar k = 0; k < HIGH_BITS; k++) begin : g_bit
        if ((k >> level) % 2 == 1) begin : g_node
          (* keep *) logic node;
          assign node = all_ones[level][k] & all_ones[level][(k >> level << level) - 1];
          assign all_ones[level + 1][k] = node;
        end else begin : g_pass
          assign all_ones[level + 1][k] = all_ones[level][k];
        end
      end
    end

    assign high_carries = {all_ones[5] & {HIGH_BITS{low_sum[SUM_BITS]}}, low_sum[SUM_BITS]};
    assign sums[c] = {counts[c][31:SUM_BITS] ^ high_carries, low_sum[SUM_BITS-1:0]};
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      desc_count      <= 32'd0;
      vector_count    <= 32'd0;
      flag_end_count  <= 32'd0;
      limit_end_count <= 32'd0;
      stall_count     <= 32'd0;
    end else begin
      desc_count      <= sums[0];
      vector_count    <= sums[1];
      flag_end_count  <= sums[2];
      limit_end_count <= sums[3];
      stall_count     <= sums[4];
    end
  end

  // read select, held stable by the pclk side during a snapshot
  always_comb begin
    case (cnt_sel)
      3'd0:    cnt_value = desc_count;
      3'd1:    cnt_value = vector_count;
      3'd2:    cnt_value = flag_end_count;
      3'd3:    cnt_value = limit_end_count;
      default: cnt_value = stall_count;
    endcase
  end

endmodule
