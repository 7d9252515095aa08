// Descriptor ingress. Descriptors land in a two-entry queue straight from the port, so that
// desc_ready can come from a flop: it is high only when the second entry will be free. The head
// entry drives the registered bus to the banks and leaves, in order, when its bank is ready.
module ffe_ingress #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_enable,
  input  logic                 cfg_ready,
  input  logic                 desc_valid,
  input  logic [63:0]          desc_data,
  output logic                 desc_ready,
  output logic [NUM_BANKS-1:0] bank_valid,
  output logic [63:0]          bank_desc,
  input  logic [NUM_BANKS-1:0] bank_ready,
  output logic                 accepted,
  output logic                 stalled
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic                 rst_local_n;
  logic [NUM_BANKS-1:0] head_bank;
  logic [63:0]          head_desc;
  logic [NUM_BANKS-1:0] next_bank;
  logic [63:0]          next_desc;
  logic                 ready_q;

  logic                 head_valid;
  logic                 next_valid;
  logic                 dispatch;
  logic [NUM_BANKS-1:0] incoming_bank;
  logic [NUM_BANKS-1:0] head_bank_d;
  logic [NUM_BANKS-1:0] next_bank_d;
  logic                 load_head_from_next;
  logic                 load_head_from_port;
  logic                 load_next_from_port;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // handshake
  assign accepted   = desc_valid & ready_q;
  // A stall is back-pressure from an enabled engine: the clk-domain copy of
  // CTRL.enable (0 from rst_n until the configuration is applied) qualifies it.
  assign stalled    = desc_valid & ~ready_q & cfg_enable;
  assign desc_ready = ready_q;

  // bank of the arriving descriptor
  always_comb begin
    incoming_bank = '0;
    incoming_bank[desc_data[32 +: BANK_BITS]] = 1'b1;
  end

  // queue moves
  assign head_valid = |head_bank;
  assign next_valid = |next_bank;
  assign dispatch   = |(head_bank & bank_ready);

  assign load_head_from_next = dispatch & next_valid;
  assign load_head_from_port = accepted & (dispatch ? ~next_valid : ~head_valid);
  assign load_next_from_port = accepted & ~load_head_from_port;

  always_comb begin
    head_bank_d = head_bank;
    next_bank_d = next_bank;
    if (dispatch) begin
      head_bank_d = next_bank;
      next_bank_d = '0;
    end
    if (load_head_from_port)
      head_bank_d = incoming_bank;
    if (load_next_from_port)
      next_bank_d = incoming_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_bank <= '0;
      next_bank <= '0;
      ready_q   <= 1'b0;
    end else begin
      head_bank <= head_bank_d;
      next_bank <= next_bank_d;
      ready_q   <= cfg_enable & cfg_ready & ~(|next_bank_d);
    end
  end

  // descriptor data
  always_ff @(posedge clk) begin
    if (load_head_from_next)
      head_desc <= next_desc;
    else if (load_head_from_port)
      head_desc <= desc_data;
    if (load_next_from_port)
      next_desc <= desc_data;
  end

  // bus to the banks
  assign bank_valid = head_bank;
  assign bank_desc  = head_desc;

endmodule
