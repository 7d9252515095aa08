// Clock-domain crossings between pclk and clk, both as four-phase handshakes. The configuration
// crosses by back-to-back transfers: the pclk side freezes a copy of the registers while its
// request is high, and the clk side captures it on the request's synchronized rising edge. A
// counter read raises its own request, and the clk side samples the selected counter into a
// snapshot register and acknowledges. The clk side answers neither request while apb_presetn
// is low at the pin, since the pclk side's request and held data are only valid once its reset
// has acted.
module ffe_cdc (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        presetn_clk_n,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_limit,
  input  logic [4:0]  cfg_gap_unit,
  input  logic        cfg_written,
  output logic        cfg_applied,
  input  logic        cnt_req,
  input  logic [2:0]  cnt_sel,
  output logic        cnt_ack,
  output logic [31:0] cnt_value,
  output logic        cfg_enable_clk,
  output logic [5:0]  cfg_limit_clk,
  output logic [4:0]  cfg_gap_unit_clk,
  output logic        cfg_captured,
  output logic [2:0]  cnt_sel_clk,
  input  logic [31:0] cnt_value_clk
);

  logic        presetn_local;
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic [11:0] cfg_hold;
  logic        cfg_waiting;
  logic        cfg_fresh;
  logic        cfg_done;
  logic        cfg_start;

  logic        rst_local_n;
  logic        cfg_req_sync;
  logic        cfg_ack_clk;
  logic        cfg_capture;
  logic        cnt_req_sync;
  logic        cnt_take;
  logic        cnt_ack_clk;
  logic [31:0] cnt_snapshot;

  // pclk side: configuration transfers
  always_ff @(posedge pclk) begin
    presetn_local <= presetn;
  end

  // A transfer waits out the clock of a register write, to carry the new value.
  assign cfg_start = ~cfg_req & ~cfg_ack_sync & ~cfg_written;

  always_ff @(posedge pclk) begin
    if (!presetn_local) begin
      cfg_req     <= 1'b0;
      cfg_waiting <= 1'b0;
      cfg_fresh   <= 1'b0;
      cfg_done    <= 1'b0;
    end else begin
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;

      if (cfg_written)
        cfg_waiting <= 1'b1;
      else if (cfg_start)
        cfg_waiting <= 1'b0;

      if (cfg_start)
        cfg_fresh <= cfg_waiting;
      else if (cfg_written)
        cfg_fresh <= 1'b0;

      if (cfg_written)
        cfg_done <= 1'b0;
      else if (cfg_req & cfg_ack_sync & cfg_fresh)
        cfg_done <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!cfg_req)
      cfg_hold <= {cfg_enable, cfg_limit, cfg_gap_unit};
  end

  assign cfg_applied = cfg_done | (cfg_req & cfg_ack_sync & cfg_fresh);

  ffe_sync u_sync_cfg_ack (
    .clk (pclk),
    .d   (cfg_ack_clk),
    .q   (cfg_ack_sync)
  );

  // clk side: configuration copy
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  ffe_sync u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // The acknowledge follows the request even during rst_n, to keep the pclk side from stalling.
  always_ff @(posedge clk) begin
    cfg_ack_clk <= cfg_req_sync & (cfg_ack_clk | presetn_clk_n);
  end

  assign cfg_capture = cfg_req_sync & ~cfg_ack_clk & presetn_clk_n;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cfg_enable_clk   <= 1'b0;
      cfg_limit_clk    <= 6'd32;
      cfg_gap_unit_clk <= 5'd0;
      cfg_captured     <= 1'b0;
    end else if (cfg_capture) begin
      cfg_enable_clk   <= cfg_hold[11];
      cfg_limit_clk    <= cfg_hold[10:5];
      cfg_gap_unit_clk <= cfg_hold[4:0];
      cfg_captured     <= 1'b1;
    end
  end

  // clk side: counter snapshot
  ffe_sync u_sync_cnt_req (
    .clk (clk),
    .d   (cnt_req),
    .q   (cnt_req_sync)
  );

  // rst_n clears neither the snapshot nor its acknowledge, because a read in progress must
  // still return a whole value. A read that is not yet acknowledged waits while the clk
  // domain is in reset, so that no counter value is taken from logic held in reset. The
  // acknowledge also waits for the pin, because at the first edges after clk starts the local
  // copy still holds its power-up value while the pin is low. The snapshot may be taken in
  // those edges, but no acknowledge tells of it, and the edge that raises one takes it again.
  assign cnt_take = cnt_req_sync & ~cnt_ack_clk & rst_local_n & presetn_clk_n;

  always_ff @(posedge clk) begin
    cnt_ack_clk <= cnt_req_sync & (cnt_ack_clk | (cnt_take & rst_pin_n));
    if (cnt_take)
      cnt_snapshot <= cnt_value_clk;
  end

  assign cnt_sel_clk = cnt_sel;
  assign cnt_value   = cnt_snapshot;

  ffe_sync u_sync_cnt_ack (
    .clk (pclk),
    .d   (cnt_ack_clk),
    .q   (cnt_ack)
  );

endmodule
