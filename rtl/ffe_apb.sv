// APB3 slave with the configuration registers. Every output comes from a flop: an access is
// decoded in the cycle it is first seen with psel, and answered in the next. A counter read
// holds apb_pready low through a whole four-phase snapshot handshake, and the handshake is
// therefore idle again when the access completes. An access that the master drops (as at
// apb_presetn) ends in the first cycle without an access phase, whether psel is low or a new
// setup phase has begun, and its handshake runs on by itself.
module ffe_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_enable,
  output logic [5:0]  cfg_limit,
  output logic [4:0]  cfg_gap_unit,
  output logic        cfg_written,
  input  logic        cfg_applied,
  output logic        cnt_req,
  output logic [2:0]  cnt_sel,
  input  logic        cnt_ack,
  input  logic [31:0] cnt_value
);

  // register word offsets
  localparam logic [9:0] WORD_CTRL       = 10'd0;
  localparam logic [9:0] WORD_FLOW_LIMIT = 10'd1;
  localparam logic [9:0] WORD_GAP_UNIT   = 10'd2;
  localparam logic [9:0] WORD_STATUS     = 10'd3;
  localparam logic [9:0] WORD_COUNTER    = 10'd4;
  localparam logic [9:0] WORD_LAST       = 10'd8;

  logic        presetn_local;
  logic        busy;
  logic        cnt_pending;
  logic        cnt_captured;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic [9:0]  word;
  logic        start;
  logic        finish;
  logic        abandon;
  logic        handshake_idle;
  logic        is_counter;
  logic        is_mapped;
  logic        limit_ok;
  logic        write_error;
  logic        write_ctrl;
  logic        write_limit;
  logic        write_gap;
  logic [31:0] read_value;

  always_ff @(posedge pclk) begin
    presetn_local <= presetn;
  end

  // decode
  assign word   = apb_paddr[11:2];
  assign handshake_idle = ~cnt_req & ~cnt_captured;
  assign start   = apb_psel & ~busy & handshake_idle;
  assign finish  = apb_psel & apb_penable & ready_q;
  assign abandon = busy & ~(apb_psel & apb_penable);

  assign is_mapped  = word <= WORD_LAST;
  assign is_counter = (word >= WORD_COUNTER) & is_mapped;
  assign limit_ok   = (apb_pwdata != 32'd0) & (apb_pwdata <= 32'd32);

  assign write_ctrl  = start & apb_pwrite & (word == WORD_CTRL);
  assign write_limit = start & apb_pwrite & (word == WORD_FLOW_LIMIT) & limit_ok;
  assign write_gap   = start & apb_pwrite & (word == WORD_GAP_UNIT);
  assign write_error = ~(write_ctrl | write_limit | write_gap);
  assign cfg_written = write_ctrl | write_limit | write_gap;

  always_comb begin
    case (word)
      WORD_CTRL:       read_value = {31'd0, cfg_enable};
      WORD_FLOW_LIMIT: read_value = {26'd0, cfg_limit};
      WORD_GAP_UNIT:   read_value = {27'd0, cfg_gap_unit};
      WORD_STATUS:     read_value = {31'd0, cfg_applied};
      default:         read_value = 32'd0;
    endcase
  end

  // configuration registers, written when the access is first seen
  always_ff @(posedge pclk) begin
    if (!presetn_local) begin
      cfg_enable   <= 1'b0;
      cfg_limit    <= 6'd32;
      cfg_gap_unit <= 5'd0;
    end else begin
      if (write_ctrl)
        cfg_enable <= apb_pwdata[0];
      if (write_limit)
        cfg_limit <= apb_pwdata[5:0];
      if (write_gap)
        cfg_gap_unit <= apb_pwdata[4:0];
    end
  end

  // access control and response
  always_ff @(posedge pclk) begin
    if (!presetn_local) begin
      busy        <= 1'b0;
      cnt_pending <= 1'b0;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      rdata_q     <= 32'd0;
    end else if (finish | abandon) begin
      busy        <= 1'b0;
      cnt_pending <= 1'b0;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      rdata_q     <= 32'd0;
    end else if (start) begin
      busy <= 1'b1;
      if (apb_pwrite) begin
        ready_q <= 1'b1;
        error_q <= write_error;
      end else if (is_counter) begin
        cnt_pending <= 1'b1;
      end else begin
        ready_q <= 1'b1;
        error_q <= ~is_mapped;
        rdata_q <= read_value;
      end
    end else if (cnt_pending) begin
      if (cnt_req & cnt_ack) begin
        rdata_q <= cnt_value;
      end else if (cnt_captured & ~cnt_ack) begin
        cnt_pending <= 1'b0;
        ready_q     <= 1'b1;
      end
    end
  end

  // Snapshot handshake. A request, once raised, completes all four phases even when its
  // access is abandoned, and no access starts until it has, so that a later read never takes
  // the snapshot or the acknowledge of an earlier one.
  always_ff @(posedge pclk) begin
    if (!presetn_local) begin
      cnt_req      <= 1'b0;
      cnt_captured <= 1'b0;
    end else if (cnt_req & cnt_ack) begin
      cnt_req      <= 1'b0;
      cnt_captured <= 1'b1;
    end else if (cnt_captured & ~cnt_ack) begin
      cnt_captured <= 1'b0;
    end else if (cnt_pending & ~abandon & handshake_idle & ~cnt_ack) begin
      cnt_req <= 1'b1;
    end
  end

  // counter index, held while the request is up
  always_ff @(posedge pclk) begin
    if (start & ~apb_pwrite & is_counter)
      cnt_sel <= 3'(word - WORD_COUNTER);
  end

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

endmodule
