// Export buffer. Beats from the assembler go into a 64 x 256 FIFO over four register files,
// or straight into the output queue when the FIFO is empty and no read is in flight. The output
// queue holds three beats, of which the first drives exp_*; a read is issued only when the
// queue will have room for its data whatever exp_ready does, which keeps exp_ready away from
// the macro pins and still gives one beat per clock. In the queue, exp_ready only selects last.
module ffe_export (
  input  logic         clk,
  input  logic         wclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic [6:0]   buf_space,
  output logic         exp_valid,
  output logic [255:0] exp_data,
  input  logic         exp_ready,
  output logic         vector_done
);

  logic               rst_local_n;
  logic [6:0]         fifo_count;
  logic [5:0]         write_ptr;
  logic [5:0]         read_ptr;
  logic               read_inflight;
  logic [2:0]         out_valid;
  logic [2:0][255:0]  out_data;
  logic [1:0]         out_beat;
  logic               done_q;

  logic               rgclk;
  logic               read_issue;
  logic               bypass;
  logic               fifo_write;
  logic [255:0]       read_data;
  logic               drain;
  logic               arrive;
  logic [255:0]       arrive_data;
  logic [2:0]         shifted_valid;
  logic [2:0]         held_insert;
  logic [1:0]         occupancy;
  logic [2:0]         drained_insert;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // FIFO control
  assign occupancy  = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]);
  assign read_issue = (fifo_count != 7'd0) & ((3'(occupancy) + 3'(read_inflight)) <= 3'd2);
  assign bypass     = beat_valid & (fifo_count == 7'd0) & ~read_inflight & ~out_valid[2];
  assign fifo_write = beat_valid & ~bypass;
  assign buf_space  = 7'd64 - fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fifo_count    <= 7'd0;
      write_ptr     <= 6'd0;
      read_ptr      <= 6'd0;
      read_inflight <= 1'b0;
    end else begin
      fifo_count    <= fifo_count + 7'(fifo_write) - 7'(read_issue);
      read_inflight <= read_issue;
      if (fifo_write)
        write_ptr <= write_ptr + 6'd1;
      if (read_issue)
        read_ptr <= read_ptr + 6'd1;
    end
  end

  // buffer macros, 64 bits of every beat each
  ffe_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_issue),
    .scan_en (scan_en),
    .gclk    (rgclk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ffe_rf_64x64 u_rf (
      .wclk  (wclk),
      .wen   (fifo_write),
      .waddr (write_ptr),
      .wdata (beat_data[64*lane +: 64]),
      .rclk  (rgclk),
      .ren   (read_issue),
      .raddr (read_ptr),
      .rdata (read_data[64*lane +: 64])
    );
  end

  // output queue, entry 0 drives the port
  assign drain       = out_valid[0] & exp_ready;
  assign arrive      = read_inflight | bypass;
  assign arrive_data = read_inflight ? read_data : beat_data;

  // exp_ready arrives late in the clock, so every flop that it reaches has two next states made
  // from flops alone, one for a held and one for a taken head beat, and exp_ready selects last.
  // The unit reset goes into both states, and both are kept nets, because synthesis otherwise
  // merges exp_ready into a load enable ahead of its buffer tree.
  (* keep *) logic [2:0]         held_valid, drained_valid;
  (* keep *) logic [2:0][255:0]  held_data, drained_data;

  // head beat held
  assign held_insert[0] = arrive & ~out_valid[0];
  assign held_insert[1] = arrive & out_valid[0] & ~out_valid[1];
  assign held_insert[2] = arrive & out_valid[1] & ~out_valid[2];
  assign held_valid     = {3{rst_local_n}} & (out_valid | held_insert);
  assign held_data[0]   = held_insert[0] ? arrive_data : out_data[0];
  assign held_data[1]   = held_insert[1] ? arrive_data : out_data[1];
  assign held_data[2]   = held_insert[2] ? arrive_data : out_data[2];

  // head beat taken
  assign shifted_valid     = out_valid[0] ? {1'b0, out_valid[2:1]} : out_valid;
  assign drained_insert[0] = arrive & ~shifted_valid[0];
  assign drained_insert[1] = arrive & shifted_valid[0] & ~shifted_valid[1];
  assign drained_insert[2] = arrive & shifted_valid[1] & ~shifted_valid[2];
  assign drained_valid     = {3{rst_local_n}} & (shifted_valid | drained_insert);
  assign drained_data[0]   = drained_insert[0] ? arrive_data :
                             out_valid[0] ? out_data[1] : out_data[0];
  assign drained_data[1]   = drained_insert[1] ? arrive_data :
                             out_valid[0] ? out_data[2] : out_data[1];
  assign drained_data[2]   = drained_insert[2] ? arrive_data : out_data[2];

  always_ff @(posedge clk) begin
    out_valid <= exp_ready ? drained_valid : held_valid;
    out_data  <= exp_ready ? drained_data : held_data;
  end

  assign exp_valid = out_valid[0];
  assign exp_data  = out_data[0];

  // beat position on the port, for the vector counter
  logic [1:0]            next_beat;
  (* keep *) logic [1:0] held_beat, drained_beat;

  assign next_beat    = (out_beat == 2'd2) ? 2'd0 : out_beat + 2'd1;
  assign held_beat    = rst_local_n ? out_beat : 2'd0;
  assign drained_beat = !rst_local_n ? 2'd0 : out_valid[0] ? next_beat : out_beat;

  always_ff @(posedge clk) begin
    out_beat <= exp_ready ? drained_beat : held_beat;
    done_q   <= exp_ready ? rst_local_n & out_valid[0] & (out_beat == 2'd2) : 1'b0;
  end

  assign vector_done = done_q;

  // protocol checks
  assert property (@(posedge clk) disable iff (!rst_local_n)
                   exp_valid && !exp_ready |=> exp_valid && $stable(exp_data))
    else $error("exp_valid fell or exp_data changed before the beat was taken");

  assert property (@(posedge clk) disable iff (!rst_local_n)
                   fifo_write |-> fifo_count != 7'd64)
    else $error("beat written to a full export buffer");

  assert property (@(posedge clk) disable iff (!rst_local_n)
                   arrive |-> !(out_valid == 3'b111 && !drain))
    else $error("export output queue overflow");

endmodule
