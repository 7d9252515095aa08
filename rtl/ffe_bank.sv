// Bank pipeline: queue, issue, read, compute, write back and flow-end store for the slots of
// one bank. Each append reads the state row and the four vector rows of its slot in one
// clock (or takes them forwarded from the previous result of the same slot), merges the new
// record and writes the changed rows back in a later clock without a read. A flow end also
// pushes the whole vector into a four-entry store whose head the assembler takes.
module ffe_bank
  import ffe_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int BANK_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  cfg_limit,
  input  logic [4:0]  cfg_gap_unit,
  input  logic        in_valid,
  input  logic [63:0] in_desc,
  output logic        in_ready,
  output logic        fe_valid,
  output vector_t     fe_vector,
  input  logic        fe_take,
  output logic        sweep_done,
  output logic        flow_end_flag,
  output logic        flow_end_limit
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int ROW_BITS = 10 - BANK_BITS;
  localparam int SETS = (2 ** ROW_BITS) / ROWS_PER_MACRO;
  localparam int QUEUE_DEPTH = 4;
  localparam int STORE_DEPTH = 4;

  typedef struct packed {
    logic [31:0]         ts;
    logic [ROW_BITS-1:0] row;
    logic [13:0]         len;
    logic                dir;
    logic                end_flag;
  } entry_t;

  typedef logic [31:0][15:0] records_t;

  // stored vector, without the fields that follow from the bank and the end flag
  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [5:0]          count;
    logic                end_flag;
    logic [5:0]          bursts0;
    logic [5:0]          longest0;
    logic [5:0]          bursts1;
    logic [5:0]          longest1;
    logic [31:0]         last_ts;
    records_t            records;
  } ended_t;

  logic gclk;
  logic gate_enable;
  logic rst_local_n;

  logic loaded_gclk;
  logic result_gclk;
  logic loaded_load;

  logic [7:0] sweep_row;
  logic       sweep_write;

  entry_t                 queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_tail;
  logic [QUEUE_DEPTH-1:0] queue_free;
  desc_t                  desc;
  entry_t                 in_entry;
  logic                   queue_push;

  logic                issue;
  logic                issue_read;
  logic                issue_set;
  logic                read_valid;
  logic                read_forward;
  logic                compute_valid;
  logic                compute_forward;
  logic [ROW_BITS-1:0] compute_row;
  logic                write_pending;
  logic [4:0]          write_enable;
  logic [ROW_BITS-1:0] write_row;
  logic                write_set;
  logic [7:0]          macro_addr;

  logic [SETS-1:0]             state_ce;
  logic [SETS-1:0]             state_we;
  logic [SETS-1:0][3:0]        vec_ce;
  logic [SETS-1:0][3:0]        vec_we;
  logic [63:0]                 state_wdata;
  logic [SETS-1:0][63:0]       state_rdata;
  logic [SETS-1:0][3:0][127:0] vec_rdata;

  logic [ROW_BITS-1:0] read_row;
  logic [31:0]         read_ts;
  logic [31:0]         read_prev_ts;
  logic [13:0]         read_len;
  logic                read_dir;
  logic                read_end;
  logic                read_set;
  state_t              macro_state;
  records_t            macro_records;
  logic [31:0]         read_diff;
  logic [4:0]          read_lead;
  logic [31:0]         macro_position;

  logic [31:0]  compute_ts;
  logic [4:0]   compute_lead;
  logic         compute_nonzero;
  logic [13:0]  compute_len;
  logic         compute_dir;
  logic         compute_end;
  logic [62:32] loaded_fields;
  records_t     loaded_records;
  logic [31:0]  loaded_position;

  state_t      base_state;
  records_t    base_records;
  logic [31:0] base_position;
  record_t     new_record;
  logic [5:0]  count;
  logic        flow_end;
  logic [5:0]  bursts0;
  logic [5:0]  longest0;
  logic [5:0]  bursts1;
  logic [5:0]  longest1;
  state_t      next_state;
  records_t    merged_records;
  logic [4:0]  result_dirty;
  ended_t      end_vector;

  logic [62:0] result_state;
  records_t    result_records;
  logic [31:0] result_position;

  // Packed, because an array with a write clock for each entry is read as a memory that
  // cannot be mapped to flops
  ended_t [STORE_DEPTH-1:0] store;
  logic [STORE_DEPTH-1:0] store_valid;
  logic [STORE_DEPTH-1:0] store_tail;
  logic [STORE_DEPTH-1:0] store_free;
  logic                   store_push;
  logic                   store_pop;
  logic                   take_pending;
  logic [STORE_DEPTH-1:0] store_load;
  logic [STORE_DEPTH-1:0] store_shift;
  logic [STORE_DEPTH-1:0] store_gclk;

  // clock gate, open while anything is in flight or about to change
  assign gate_enable = !rst_n || !rst_local_n || !sweep_done || in_valid || queue_valid[0] ||
                       read_valid || compute_valid || write_pending || store_valid[0] ||
                       take_pending || flow_end_flag || flow_end_limit;

  ffe_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    rst_local_n <= rst_n;
  end

  // state sweep after reset
  always_ff @(posedge gclk) begin
    if (!rst_local_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255)
        sweep_done <= 1'b1;
    end
  end

  assign sweep_write = rst_local_n && !sweep_done;

  // descriptor queue, head in entry 0
  assign desc = in_desc;
  assign in_entry.ts = desc.ts;
  assign in_entry.row = desc.slot[9:BANK_BITS];
  assign in_entry.len = desc.len;
  assign in_entry.dir = desc.dir;
  assign in_entry.end_flag = desc.end_flag;

  assign in_ready = sweep_done && !queue_valid[QUEUE_DEPTH-1];
  assign queue_push = in_valid && in_ready;
  assign queue_tail = queue_valid & ~(queue_valid >> 1);
  assign queue_free = ~queue_valid & {queue_valid[QUEUE_DEPTH-2:0], 1'b1};

  always_ff @(posedge gclk) begin
    if (!rst_local_n)
      queue_valid <= '0;
    else if (queue_push && !issue)
      queue_valid <= {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
    else if (issue && !queue_push)
      queue_valid <= {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    always_ff @(posedge gclk) begin
      if (issue) begin
        if (queue_push && queue_tail[i])
          queue[i] <= in_entry;
        else if (i < QUEUE_DEPTH - 1)
          queue[i] <= queue[(i+1) % QUEUE_DEPTH];
      end else if (queue_push && queue_free[i]) begin
        queue[i] <= in_entry;
      end
    end
  end

  // issue
  ffe_hazard #(
    .ROW_BITS    (ROW_BITS),
    .STORE_DEPTH (STORE_DEPTH)
  ) u_hazard (
    .clk             (gclk),
    .rst_n           (rst_local_n),
    .sweep_done      (sweep_done),
    .head_valid      (queue_valid[0]),
    .head_row        (queue[0].row),
    .last_row        (read_row),
    .store_valid     (store_valid),
    .compute_row     (compute_row),
    .result_dirty    (result_dirty),
    .issue           (issue),
    .issue_read      (issue_read),
    .read_valid      (read_valid),
    .read_forward    (read_forward),
    .compute_valid   (compute_valid),
    .compute_forward (compute_forward),
    .write_pending   (write_pending),
    .write_enable    (write_enable),
    .write_row       (write_row)
  );

  // At two banks the top row bit picks one of two macro sets.
  if (SETS == 2) begin : g_set_select
    assign issue_set = queue[0].row[ROW_BITS-1];
    assign read_set = read_row[ROW_BITS-1];
    assign write_set = write_row[ROW_BITS-1];
  end else begin : g_set_fixed
    assign issue_set = 1'b0;
    assign read_set = 1'b0;
    assign write_set = 1'b0;
  end

  // macro ports
  always_comb begin
    if (issue_read)
      macro_addr = queue[0].row[7:0];
    else if (sweep_write)
      macro_addr = sweep_row;
    else
      macro_addr = write_row[7:0];
  end

  // bit 63 of the state row is always zero and gets no register
  assign state_wdata = sweep_write ? 64'd0 : {1'b0, result_state};

  for (genvar s = 0; s < SETS; s++) begin : g_port
    logic read_hit;
    logic write_hit;

    assign read_hit = issue_read && (issue_set == s[0]);
    assign write_hit = (write_set == s[0]);
    assign state_ce[s] = sweep_write || read_hit || (write_hit && write_enable[0]);
    assign state_we[s] = sweep_write || (write_hit && write_enable[0]);

    for (genvar v = 0; v < 4; v++) begin : g_vec
      assign vec_ce[s][v] = read_hit || (write_hit && write_enable[v+1]);
      assign vec_we[s][v] = write_hit && write_enable[v+1];
    end
  end

  ffe_sram_256x64 u_state (
    .clk   (gclk),
    .ce    (state_ce[0]),
    .we    (state_we[0]),
    .addr  (macro_addr),
    .wdata (state_wdata),
    .rdata (state_rdata[0])
  );

  ffe_sram_256x128 u_vec0 (
    .clk   (gclk),
    .ce    (vec_ce[0][0]),
    .we    (vec_we[0][0]),
    .addr  (macro_addr),
    .wdata (result_records[7:0]),
    .rdata (vec_rdata[0][0])
  );

  ffe_sram_256x128 u_vec1 (
    .clk   (gclk),
    .ce    (vec_ce[0][1]),
    .we    (vec_we[0][1]),
    .addr  (macro_addr),
    .wdata (result_records[15:8]),
    .rdata (vec_rdata[0][1])
  );

  ffe_sram_256x128 u_vec2 (
    .clk   (gclk),
    .ce    (vec_ce[0][2]),
    .we    (vec_we[0][2]),
    .addr  (macro_addr),
    .wdata (result_records[23:16]),
    .rdata (vec_rdata[0][2])
  );

  ffe_sram_256x128 u_vec3 (
    .clk   (gclk),
    .ce    (vec_ce[0][3]),
    .we    (vec_we[0][3]),
    .addr  (macro_addr),
    .wdata (result_records[31:24]),
    .rdata (vec_rdata[0][3])
  );

  if (SETS == 2) begin : g_upper
    ffe_sram_256x64 u_state (
      .clk   (gclk),
      .ce    (state_ce[SETS-1]),
      .we    (state_we[SETS-1]),
      .addr  (macro_addr),
      .wdata (state_wdata),
      .rdata (state_rdata[SETS-1])
    );

    ffe_sram_256x128 u_vec0 (
      .clk   (gclk),
      .ce    (vec_ce[SETS-1][0]),
      .we    (vec_we[SETS-1][0]),
      .addr  (macro_addr),
      .wdata (result_records[7:0]),
      .rdata (vec_rdata[SETS-1][0])
    );

    ffe_sram_256x128 u_vec1 (
      .clk   (gclk),
      .ce    (vec_ce[SETS-1][1]),
      .we    (vec_we[SETS-1][1]),
      .addr  (macro_addr),
      .wdata (result_records[15:8]),
      .rdata (vec_rdata[SETS-1][1])
    );

    ffe_sram_256x128 u_vec2 (
      .clk   (gclk),
      .ce    (vec_ce[SETS-1][2]),
      .we    (vec_we[SETS-1][2]),
      .addr  (macro_addr),
      .wdata (result_records[23:16]),
      .rdata (vec_rdata[SETS-1][2])
    );

    ffe_sram_256x128 u_vec3 (
      .clk   (gclk),
      .ce    (vec_ce[SETS-1][3]),
      .we    (vec_we[SETS-1][3]),
      .addr  (macro_addr),
      .wdata (result_records[31:24]),
      .rdata (vec_rdata[SETS-1][3])
    );
  end

  // read stage
  always_ff @(posedge gclk) begin
    if (issue) begin
      read_row <= queue[0].row;
      read_ts <= queue[0].ts;
      read_prev_ts <= read_ts;
      read_len <= queue[0].len;
      read_dir <= queue[0].dir;
      read_end <= queue[0].end_flag;
    end
  end

  assign macro_state = state_rdata[read_set];
  assign macro_records = vec_rdata[read_set];

  // The timestamp difference and its leading one are formed here, straight from the macro
  // output, to keep them out of the forward loop. A forwarded descriptor takes its
  // predecessor's timestamp instead, captured at issue.
  assign read_diff = read_ts - (read_forward ? read_prev_ts : macro_state.last_ts);

  always_comb begin
    read_lead = '0;
    for (int i = 1; i < 32; i++) begin
      if (read_diff[i])
        read_lead = 5'(i);
    end
  end

  // pointer as a one-hot position, so that the merge needs no decoder
  always_comb begin
    macro_position = '0;
    macro_position[macro_state.wptr] = 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      compute_row <= read_row;
      compute_ts <= read_ts;
      compute_lead <= read_lead;
      compute_nonzero <= |read_diff;
      compute_len <= read_len;
      compute_dir <= read_dir;
      compute_end <= read_end;
    end
  end

  // The wide register groups load in under half the clocks at full rate, so each has a
  // clock gate of its own. It sits beside the bank gate on clk, not behind it, to keep
  // one gate on every clock path, and takes the bank gate's enable into its own.
  assign loaded_load = read_valid && !read_forward;

  ffe_clock_gate u_loaded_gate (
    .clk     (clk),
    .enable  (gate_enable && loaded_load),
    .scan_en (scan_en),
    .gclk    (loaded_gclk)
  );

  always_ff @(posedge loaded_gclk) begin
    loaded_fields <= macro_state[62:32];
    loaded_records <= macro_records;
    loaded_position <= macro_position;
  end

  // compute (the stored timestamp and bit 63 are not needed here)
  assign base_state = {1'b0, compute_forward ? result_state[62:32] : loaded_fields, 32'd0};
  assign base_records = compute_forward ? result_records : loaded_records;
  assign base_position = compute_forward ? result_position : loaded_position;

  ffe_record u_record (
    .state        (base_state),
    .ts           (compute_ts),
    .lead         (compute_lead),
    .diff_nonzero (compute_nonzero),
    .len          (compute_len),
    .dir          (compute_dir),
    .end_flag     (compute_end),
    .limit        (cfg_limit),
    .gap_unit     (cfg_gap_unit),
    .record       (new_record),
    .count        (count),
    .flow_end     (flow_end),
    .bursts0      (bursts0),
    .longest0     (longest0),
    .bursts1      (bursts1),
    .longest1     (longest1),
    .next_state   (next_state)
  );

  // merge, where the first record of a row clears the rest of the row
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (base_position[i])
        merged_records[i] = new_record;
      else if (base_position[i - i % 8])
        merged_records[i] = '0;
      else
        merged_records[i] = base_records[i];
    end
  end

  always_comb begin
    result_dirty[0] = 1'b1;
    for (int v = 0; v < 4; v++)
      result_dirty[v + 1] = |base_position[8 * v +: 8];
  end

  ffe_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (gate_enable && compute_valid),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_state <= next_state[62:0];
    result_records <= merged_records;
    result_position <= flow_end ? 32'd1 : {base_position[30:0], 1'b0};
  end

  // flow-end store, head in entry 0
  assign end_vector.row = compute_row;
  assign end_vector.count = count;
  assign end_vector.end_flag = compute_end;
  assign end_vector.bursts0 = bursts0;
  assign end_vector.longest0 = longest0;
  assign end_vector.bursts1 = bursts1;
  assign end_vector.longest1 = longest1;
  assign end_vector.last_ts = compute_ts;
  assign end_vector.records = merged_records;

  // The take is registered because it comes a long way from the assembler. Every compute
  // writes the entry that a push would fill, so that the late flow-end decision reaches only
  // the valid bits and not the load enables of the entries.
  always_ff @(posedge gclk) begin
    if (!rst_local_n)
      take_pending <= 1'b0;
    else
      take_pending <= fe_take;
  end

  assign store_push = compute_valid && flow_end;
  assign store_pop = take_pending;
  assign store_tail = store_valid & ~(store_valid >> 1);
  assign store_free = ~store_valid & {store_valid[STORE_DEPTH-2:0], 1'b1};

  always_ff @(posedge gclk) begin
    if (!rst_local_n)
      store_valid <= '0;
    else if (store_push && !store_pop)
      store_valid <= {store_valid[STORE_DEPTH-2:0], 1'b1};
    else if (store_pop && !store_push)
      store_valid <= {1'b0, store_valid[STORE_DEPTH-1:1]};
  end

  // Each entry has its own gate. An entry takes the next one's vector on a pop, unless
  // it is the tail and a compute fills it, and the compute's vector otherwise.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    assign store_shift[i] = store_pop && !(compute_valid && store_tail[i]) && i < STORE_DEPTH - 1;
    assign store_load[i] = store_pop ? (compute_valid && store_tail[i]) || i < STORE_DEPTH - 1
                                     : compute_valid && store_free[i];

    ffe_clock_gate u_store_gate (
      .clk     (clk),
      .enable  (gate_enable && store_load[i]),
      .scan_en (scan_en),
      .gclk    (store_gclk[i])
    );

    always_ff @(posedge store_gclk[i]) begin
      if (store_shift[i])
        store[i] <= store[(i+1) % STORE_DEPTH];
      else
        store[i] <= end_vector;
    end
  end

  assign fe_valid = store_valid[0];
  assign fe_vector.slot = {store[0].row, BANK_INDEX[BANK_BITS-1:0]};
  assign fe_vector.count = store[0].count;
  assign fe_vector.end_flag = store[0].end_flag;
  assign fe_vector.end_limit = !store[0].end_flag;
  assign fe_vector.bursts0 = store[0].bursts0;
  assign fe_vector.longest0 = store[0].longest0;
  assign fe_vector.bursts1 = store[0].bursts1;
  assign fe_vector.longest1 = store[0].longest1;
  assign fe_vector.last_ts = store[0].last_ts;
  assign fe_vector.records = store[0].records;

  // flow-end events
  always_ff @(posedge gclk) begin
    if (!rst_local_n) begin
      flow_end_flag <= 1'b0;
      flow_end_limit <= 1'b0;
    end else begin
      flow_end_flag <= store_push && compute_end;
      flow_end_limit <= store_push && !compute_end;
    end
  end

  // checks on the neighbours and on the store
  always_ff @(posedge gclk) begin
    if (rst_local_n) begin
      assert (!(in_valid && desc.slot[BANK_BITS-1:0] != BANK_BITS'(BANK_INDEX)))
        else $error("descriptor for slot %0d reached bank %0d", desc.slot, BANK_INDEX);
      assert (!(store_push && store_valid[STORE_DEPTH-1] && !store_pop))
        else $error("flow-end store overflow in bank %0d", BANK_INDEX);
      assert (!(fe_take && (!fe_valid || take_pending)))
        else $error("take without a new vector at the head of bank %0d", BANK_INDEX);
    end
  end

endmodule
