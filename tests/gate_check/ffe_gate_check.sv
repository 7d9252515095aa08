// Clock-gate checks, bound into the design beside the testbench

`timescale 1ns/1ps

function automatic string state_of(logic enable);
  return enable === 1'b1 ? "open" : enable === 1'b0 ? "closed" : "unknown";
endfunction

// Instance path of the unit that a checker is bound into
function automatic string unit_of(string path);
  for (int index = path.len() - 1; index >= 0; index--)
    if (path[index] == ".")
      return path.substr(0, index - 1);
  return path;
endfunction

function automatic string edges_of(longint count);
  return count == 0 ? "gave no edge" : count == 1 ? "gave an edge" : $sformatf("gave %0d edges", count);
endfunction

// Gated clock against its enable, on every gate
module ffe_gated_clock_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gclk
);

  longint  clock_count = 0;
  longint  gated_edges = 0;
  longint  edges_before = 0;
  logic    decided = 1'bx;
  realtime decided_at;
  string   gate_name;

  initial gate_name = unit_of($sformatf("%m"));

  always @(posedge gclk) gated_edges <= gated_edges + 1;

  // The gated edge of a clock is counted by the next rising edge, since it falls in the same
  // time step as the edge that it follows.
  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (decided !== 1'bx)
      assert (gated_edges - edges_before == longint'(decided))
        else $error("gate check: %s %s at clock %0d (%.3f ns), with its enable %s",
                    gate_name, edges_of(gated_edges - edges_before), clock_count, decided_at,
                    decided ? "high" : "low");
    decided <= $isunknown(enable | scan_en) ? 1'bx : enable | scan_en;
    decided_at <= $realtime;
    edges_before <= gated_edges;
  end

endmodule

// Bank gate and group gates of one bank
module ffe_bank_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       rst_local_n,
  input logic       sweep_done,
  input logic       in_valid,
  input logic [3:0] queue_valid,
  input logic       read_valid,
  input logic       read_forward,
  input logic       compute_valid,
  input logic       write_pending,
  input logic [3:0] store_valid,
  input logic       take_pending,
  input logic       flow_end_flag,
  input logic       flow_end_limit,
  input logic       bank_enable,
  input logic       loaded_enable,
  input logic       result_enable,
  input logic [3:0] store_enable
);

  localparam int STORE_DEPTH = 4;

  longint clock_count = 0;
  string  unit_path;
  logic   reset_seen = 1'b0;
  logic   local_reset_seen = 1'b0;

  initial unit_path = unit_of($sformatf("%m"));

  always @(posedge clk) clock_count <= clock_count + 1;

  // Checks start with the first unit reset, and for the groups once it has reached the flops
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
    if (rst_local_n === 1'b0)
      local_reset_seen <= 1'b1;
  end

  // Rules of the plan
  logic unit_reset;
  logic in_flight;
  logic bank_open;
  logic loaded_open;
  logic result_open;
  logic [STORE_DEPTH-1:0] store_open;
  int   first_free;
  int   tail;

  assign unit_reset = !rst_n || !rst_local_n;
  assign in_flight = !sweep_done || in_valid || (|queue_valid) || read_valid || compute_valid ||
                     write_pending || (|store_valid) || take_pending || flow_end_flag ||
                     flow_end_limit;
  assign bank_open = unit_reset || in_flight;

  assign loaded_open = bank_open && read_valid && !read_forward;
  assign result_open = bank_open && compute_valid;

  // The entry that a compute would fill is the first free one without a pop and the tail
  // with a pop, since the pop moves every other vector down by one.
  always_comb begin
    first_free = STORE_DEPTH;
    for (int entry = STORE_DEPTH - 1; entry >= 0; entry--)
      if (!store_valid[entry])
        first_free = entry;
    tail = -1;
    for (int entry = 0; entry < STORE_DEPTH; entry++)
      if (store_valid[entry])
        tail = entry;
    for (int entry = 0; entry < STORE_DEPTH; entry++)
      store_open[entry] = bank_open &&
                          ((take_pending && entry < STORE_DEPTH - 1) ||
                           (compute_valid && entry == (take_pending ? tail : first_free)));
  end

  // Bank gate
  assert property (@(posedge clk) reset_seen && bank_open |-> bank_enable)
    else $error("gate check: %s.u_clock_gate %s at clock %0d (%.3f ns), but %s",
                unit_path, state_of($sampled(bank_enable)), clock_count, $realtime,
                $sampled(unit_reset) ? "the unit reset is active" : "the bank has work in flight");
  assert property (@(posedge clk) reset_seen && !bank_open |-> !bank_enable)
    else $error("gate check: %s.u_clock_gate %s at clock %0d (%.3f ns), but nothing in the bank is in flight",
                unit_path, state_of($sampled(bank_enable)), clock_count, $realtime);

  // Loaded row and result row
  assert property (@(posedge clk) local_reset_seen |-> loaded_enable == loaded_open)
    else $error("gate check: %s.u_loaded_gate %s at clock %0d (%.3f ns), but a read that is not forwarded %s",
                unit_path, state_of($sampled(loaded_enable)), clock_count, $realtime,
                $sampled(loaded_open) ? "is in the read stage" : "is not in the read stage");
  assert property (@(posedge clk) local_reset_seen |-> result_enable == result_open)
    else $error("gate check: %s.u_result_gate %s at clock %0d (%.3f ns), but a compute %s",
                unit_path, state_of($sampled(result_enable)), clock_count, $realtime,
                $sampled(result_open) ? "is in its stage" : "is not in its stage");

  // Store entries
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    assert property (@(posedge clk) local_reset_seen |-> store_enable[entry] == store_open[entry])
      else $error("gate check: %s.g_store[%0d].u_store_gate %s at clock %0d (%.3f ns), but the entry %s (pop %b, compute %b, store valid %b)",
                  unit_path, entry, state_of($sampled(store_enable[entry])), clock_count, $realtime,
                  $sampled(store_open[entry]) ? "loads" : "holds", $sampled(take_pending),
                  $sampled(compute_valid), $sampled(store_valid));
  end

  // Each gate seen open and closed, once a run
  gate_seen u_bank_seen (clk, reset_seen, bank_enable, {unit_path, ".u_clock_gate"}, clock_count);
  gate_seen u_loaded_seen (clk, local_reset_seen, loaded_enable, {unit_path, ".u_loaded_gate"}, clock_count);
  gate_seen u_result_seen (clk, local_reset_seen, result_enable, {unit_path, ".u_result_gate"}, clock_count);
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_seen
    gate_seen u_store_seen (clk, local_reset_seen, store_enable[entry],
                            $sformatf("%s.g_store[%0d].u_store_gate", unit_path, entry), clock_count);
  end

endmodule

// Assembler gate
module ffe_assembler_gate_check #(
  parameter int NUM_BANKS = 2
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 rst_local_n,
  input logic                 beat_valid,
  input logic [NUM_BANKS-1:0] fe_valid,
  input logic                 gate_enable
);

  longint clock_count = 0;
  string  unit_path;
  logic   reset_seen = 1'b0;
  logic   gate_open;

  initial unit_path = unit_of($sformatf("%m"));

  always @(posedge clk) clock_count <= clock_count + 1;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  assign gate_open = !rst_n || !rst_local_n || beat_valid || (|fe_valid);

  assert property (@(posedge clk) reset_seen && gate_open |-> gate_enable)
    else $error("gate check: %s.u_clock_gate %s at clock %0d (%.3f ns), but %s",
                unit_path, state_of($sampled(gate_enable)), clock_count, $realtime,
                $sampled(!rst_n || !rst_local_n) ? "the unit reset is active" :
                $sampled(beat_valid) ? "a beat is being sent" : "a store holds a vector");
  assert property (@(posedge clk) reset_seen && !gate_open |-> !gate_enable)
    else $error("gate check: %s.u_clock_gate %s at clock %0d (%.3f ns), but there is no reset, no beat and no stored vector",
                unit_path, state_of($sampled(gate_enable)), clock_count, $realtime);

  gate_seen u_seen (clk, reset_seen, gate_enable, {unit_path, ".u_clock_gate"}, clock_count);

endmodule

// Export buffer's read gate
module ffe_export_gate_check (
  input logic       clk,
  input logic       rst_local_n,
  input logic [6:0] fifo_count,
  input logic [2:0] out_valid,
  input logic       read_inflight,
  input logic       read_enable
);

  longint clock_count = 0;
  string  unit_path;
  logic   reset_seen = 1'b0;
  logic   read_due;

  initial unit_path = unit_of($sformatf("%m"));

  always @(posedge clk) clock_count <= clock_count + 1;

  always @(posedge clk)
    if (rst_local_n === 1'b0)
      reset_seen <= 1'b1;

  // a read is issued while the buffer holds a beat and the output queue has room for it,
  // counting a read still in flight
  assign read_due = fifo_count != 7'd0 && $countones(out_valid) + int'(read_inflight) < 3;

  assert property (@(posedge clk) reset_seen |-> read_enable == read_due)
    else $error("gate check: %s.u_read_gate %s at clock %0d (%.3f ns), but a read %s (buffer count %0d, output queue %b, read in flight %b)",
                unit_path, state_of($sampled(read_enable)), clock_count, $realtime,
                $sampled(read_due) ? "is due" : "is not due", $sampled(fifo_count), $sampled(out_valid),
                $sampled(read_inflight));

  gate_seen u_seen (clk, reset_seen, read_enable, {unit_path, ".u_read_gate"}, clock_count);

endmodule

// First clock of a run in which a gate is open, and the first in which it is closed
module gate_seen (
  input logic       clk,
  input logic       armed,
  input logic       enable,
  input var string  gate_name,
  input var longint clock_count
);

  bit seen_open = 1'b0;
  bit seen_closed = 1'b0;

  always @(posedge clk) begin
    if (armed === 1'b1 && enable === 1'b1 && !seen_open) begin
      seen_open = 1'b1;
      $display("gate seen open: %s at clock %0d", gate_name, clock_count + 1);
    end
    if (armed === 1'b1 && enable === 1'b0 && !seen_closed) begin
      seen_closed = 1'b1;
      $display("gate seen closed: %s at clock %0d", gate_name, clock_count + 1);
    end
  end

endmodule

bind ffe_clock_gate ffe_gated_clock_check u_gated_clock_check (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en),
  .gclk    (gclk)
);

bind ffe_bank ffe_bank_gate_check u_gate_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .rst_local_n    (rst_local_n),
  .sweep_done     (sweep_done),
  .in_valid       (in_valid),
  .queue_valid    (queue_valid),
  .read_valid     (read_valid),
  .read_forward   (read_forward),
  .compute_valid  (compute_valid),
  .write_pending  (write_pending),
  .store_valid    (store_valid),
  .take_pending   (take_pending),
  .flow_end_flag  (flow_end_flag),
  .flow_end_limit (flow_end_limit),
  .bank_enable    (u_clock_gate.enable),
  .loaded_enable  (u_loaded_gate.enable),
  .result_enable  (u_result_gate.enable),
  .store_enable   ({g_store[3].u_store_gate.enable, g_store[2].u_store_gate.enable,
                    g_store[1].u_store_gate.enable, g_store[0].u_store_gate.enable})
);

bind ffe_assembler ffe_assembler_gate_check #(.NUM_BANKS(NUM_BANKS)) u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .rst_local_n (rst_local_n),
  .beat_valid  (beat_valid),
  .fe_valid    (fe_valid),
  .gate_enable (u_clock_gate.enable)
);

bind ffe_export ffe_export_gate_check u_gate_check (
  .clk           (clk),
  .rst_local_n   (rst_local_n),
  .fifo_count    (fifo_count),
  .out_valid     (out_valid),
  .read_inflight (read_inflight),
  .read_enable   (u_read_gate.enable)
);
