// Self-checking top-level testbench of the feature engine

`timescale 1ns/1ps

module ffe_tb;

  import ffe_tb_pkg::*;

  // Register map
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] FLOW_LIMIT = 12'h004;
  localparam bit [11:0] GAP_UNIT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] DESC_COUNT = 12'h010;
  localparam bit [11:0] VECTOR_COUNT = 12'h014;
  localparam bit [11:0] FLAG_END_COUNT = 12'h018;
  localparam bit [11:0] LIMIT_END_COUNT = 12'h01C;
  localparam bit [11:0] STALL_COUNT = 12'h020;

  // Counter indices
  localparam int DESC = 0;
  localparam int VECTORS = 1;
  localparam int FLAG_ENDS = 2;
  localparam int LIMIT_ENDS = 3;
  localparam int STALLS = 4;

  // Timing rules of the interface
  localparam int SWEEP_CLOCKS = 250;
  localparam int APPLY_PCLK = 8;
  localparam int LATENCY_LIMIT = 8;
  localparam int COUNTER_LAG = 16;
  localparam int HISTORY = 1024;
  localparam int APB_WAIT_LIMIT = 64;
  localparam real PCLK_NS = 10.0;
  localparam int RST_APPLY_PCLK = 8;
  localparam int PRESETN_APPLY_PCLK = 12;

  // Bench limits of the runs apb_abandon and powerup
  localparam int ABANDON_CONFIG_WAITS = 8;
  localparam int ABANDON_COUNTER_WAITS = 24;
  localparam int POWERUP_PRESET_PCLK = 300;

  // Kinds of the transfer after a cut one
  localparam int NEXT_COUNTER = 0;
  localparam int NEXT_CTRL_READ = 1;
  localparam int NEXT_UNMAPPED = 2;
  localparam int NEXT_REFUSED_WRITE = 3;
  localparam int NEXT_CTRL_WRITE = 4;
  localparam int NEXT_KINDS = 5;

  // Cut transfers of abandon_round other than a counter read
  localparam int CUT_LIMIT_WRITE = -1;
  localparam int CUT_LIMIT_READ = -2;

  // The clk copy of enable as the ports tell it
  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_UNSURE = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic desc_ready;
  logic exp_valid;
  logic [255:0] exp_data;
  logic exp_ready = 1'b0;
  logic pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  ffe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_ready   (exp_ready),
    .pclk        (pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  int period_ps = 943;
  real clk_drive = 0.2;
  real pclk_drive = 1.0;
  real pclk_phase = 0.0;
  real pclk_start_ns = 0.0;
  longint watchdog_ns = 0;
  bit verbose = 1'b0;

  Random rng = null;
  Random ready_rng = null;
  FeatureModel model = null;

  int errors = 0;

  // Clock-domain state seen by the monitors
  longint clk_edges = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit clk_in_reset = 1'b0;
  bit armed = 1'b0;
  longint reset_end_edge = -1000000;
  longint last_effect_edge = -1;
  int reset_epoch = 0;
  bit prev_hold = 1'b0;
  logic [255:0] prev_exp_data = '0;
  int beat_index = 0;
  logic [255:0] beats [3];
  longint vectors_checked = 0;
  longint first_vector_edge = -1;
  longint descriptors_discarded = 0;

  longint pclk_edges = 0;
  int preset_low_edges = 0;
  int preset_high_edges = 0;
  bit pclk_in_reset = 1'b0;
  bit pclk_armed = 1'b0;
  longint preset_end_edge = -1000000;
  longint preset_effect_edge = -1;
  int preset_epoch = 0;

  // Own counts of the counted events since the last rst_n
  longint count_desc = 0;
  longint count_vectors = 0;
  longint exported_flag = 0;
  longint exported_limit = 0;
  longint stall_low = 0;
  longint stall_high = 0;
  longint counter_low_history [5][HISTORY];
  longint history_edge [HISTORY];
  int history_epoch [HISTORY];
  longint counter_high_at_effect [5];

  // Clocks with desc_valid high and desc_ready low since the clk domain last left rst_n, counted
  // from the clock in which it left and whatever the clk copy of enable
  longint held_since_end = 0;
  longint held_last_edge = -1;
  bit held_at_end = 1'b0;

  // The clk copy of enable is taken to follow CTRL once STATUS has shown the CTRL write applied,
  // 8 pclk cycles after rst_n ends and 12 after apb_presetn ends. At time zero the pclk side is
  // unknown until apb_presetn has ended.
  bit enable_write_open = 1'b0;
  bit enable_preset_open = 1'b1;
  real enable_unsure_until = 0.0;

  // Checks switched by the tests
  bit expect_ready_high = 1'b0;
  bit expect_ready_low = 1'b0;
  bit withdraw_in_reset = 1'b0;

  // Register contents as written, and the last write time
  bit [31:0] reg_ctrl = 0;
  bit [31:0] reg_limit = 32;
  bit [31:0] reg_unit = 0;
  longint last_write_pclk = -1000000;

  // APB activity
  longint apb_setup_clk_edge = 0;
  int apb_setup_epoch = 0;
  real apb_slot_time = -1.0;
  int apb_abandon_count = 0;
  bit apb_saw_reset = 1'b0;
  int counter_wait_min = 1000;
  int counter_wait_max = 0;

  // Run apb_cut_setup: the master samples apb_presetn on pclk, so it drives the cut transfer through
  // edge 0 and keeps apb_psel high into the next setup phase
  bit apb_drive_through_reset = 1'b0;

  // Descriptor driver and generator
  real desc_slot_time = -1.0;
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  longint generated_serial = 0;
  int gen_slot_lo = 0;
  int gen_slot_hi = 1023;
  int gen_slot_list [$];
  int gen_end_per_mille = 0;
  int gen_idle_per_mille = 0;
  int gen_run_max = 1;
  bit gen_min_frames = 1'b1;
  bit gen_global_time = 1'b1;
  bit [31:0] ts_global = 0;

  // Export backpressure: 0 high, 1 random, 2 low, 3 long random stretches
  int ready_mode = 0;
  int ready_per_mille = 1000;

  // A case line holds exp_ready low until this clk edge
  longint ready_low_until = 0;

  // Drain rate in the case run: with a backlog at the port, a beat on nearly every clock
  localparam int DRAIN_BACKLOG = 8;
  localparam int DRAIN_SLACK = 4;
  bit drain_rate_check = 1'b0;
  longint drain_clocks = 0;
  longint drain_gaps = 0;
  longint drain_total_clocks = 0;
  longint drain_total_gaps = 0;

  //--------------------------------------------------------------------------
  // Failure reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("FAIL at %0.3f ns (clk edge %0d, test %s): %s", $realtime, clk_edges, test_name, message);
    if (errors == 200)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", clk_edges);
    $display("vectors checked %0d, descriptors accepted since reset %0d, errors %0d",
             vectors_checked, count_desc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  task automatic run_clk();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 0.001);
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // clk monitor: reset tracking, stream protocol, scoreboard, own counters

  function automatic longint counter_low(int which);
    case (which)
      DESC: return count_desc;
      VECTORS: return count_vectors;
      FLAG_ENDS: return exported_flag;
      LIMIT_ENDS: return exported_limit;
      default: return stall_low;
    endcase
  endfunction

  function automatic longint counter_high(int which);
    case (which)
      DESC: return count_desc;
      VECTORS: return count_vectors;
      FLAG_ENDS: return model.flag_ends;
      LIMIT_ENDS: return model.limit_ends;
      default: return stall_high;
    endcase
  endfunction

  // What the configuration transfers bring to the copy, and the copy itself
  function automatic int sent_enable();
    if (enable_write_open || enable_preset_open || $realtime < enable_unsure_until)
      return ENABLE_UNSURE;
    return reg_ctrl[0] ? ENABLE_ON : ENABLE_OFF;
  endfunction

  function automatic int clk_enable();
    return clk_in_reset ? ENABLE_OFF : sent_enable();
  endfunction

  always @(posedge clk) begin : clk_monitor
    logic sample_rst;
    logic sample_desc_valid;
    logic sample_desc_ready;
    logic [63:0] sample_desc_data;
    logic sample_exp_valid;
    logic sample_exp_ready;
    logic [255:0] sample_exp_data;
    bit effect_edge;
    bit clearing_edge;
    bit end_edge;
    bit discard;
    string message;
    ExpectedVector matched;
    longint since_end;

    sample_rst = rst_n;
    sample_desc_valid = desc_valid;
    sample_desc_ready = desc_ready;
    sample_desc_data = desc_data;
    sample_exp_valid = exp_valid;
    sample_exp_ready = exp_ready;
    sample_exp_data = exp_data;

    clk_edges++;
    if (sample_rst === 1'b0) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end

    // The reset acts three edges after it is sampled low and ends three edges after it is sampled high
    effect_edge = rst_low_edges == 4;
    clearing_edge = rst_low_edges >= 4 || (clk_in_reset && rst_high_edges <= 3);
    end_edge = clk_in_reset && rst_high_edges == 4;
    discard = !armed || rst_low_edges >= 1 || clk_in_reset;
    since_end = clk_edges - reset_end_edge;

    if (armed && model != null) begin
      if (clk_in_reset) begin
        if (sample_desc_ready !== 1'b0)
          fail($sformatf("desc_ready is %b while the clk domain is in reset", sample_desc_ready));
        if (sample_exp_valid !== 1'b0)
          fail($sformatf("exp_valid is %b while the clk domain is in reset", sample_exp_valid));
      end else begin
        if ($isunknown(sample_desc_ready))
          fail("desc_ready is unknown");
        if ($isunknown(sample_exp_valid))
          fail("exp_valid is unknown");
        if (sample_exp_valid === 1'b1 && $isunknown(sample_exp_data))
          fail($sformatf("exp_data has unknown bits while exp_valid is high: %h", sample_exp_data));
        if (since_end < SWEEP_CLOCKS && sample_desc_ready === 1'b1)
          fail($sformatf("desc_ready high %0d clocks after rst_n ended, during the slot-state sweep", since_end));
        if (prev_hold && (sample_exp_valid !== 1'b1 || sample_exp_data !== prev_exp_data))
          fail($sformatf("export beat withdrawn or changed before it was taken: valid %b, data %h, was %h",
                         sample_exp_valid, sample_exp_data, prev_exp_data));
        if (sample_exp_valid === 1'b1 && beat_index == 0 && model.outstanding() == 0)
          fail($sformatf("exp_valid high with no vector expected; data %h", sample_exp_data));
        if (expect_ready_low && sample_desc_ready !== 1'b0)
          fail($sformatf("desc_ready is %b while the clk copy of enable is 0", sample_desc_ready));
        if (expect_ready_high && sample_desc_ready !== 1'b1)
          fail("desc_ready fell during a run of descriptors on one slot");
      end
    end

    // Drain rate: a stretch of clocks with exp_ready high and a backlog of vectors owed may miss
    // only a few beats, since flow ends drain at one vector per three clocks
    if (drain_rate_check && model != null) begin
      if (armed && !clk_in_reset && sample_exp_ready === 1'b1 && model.outstanding() >= DRAIN_BACKLOG) begin
        drain_clocks++;
        if (sample_exp_valid !== 1'b1)
          drain_gaps++;
      end else if (drain_clocks > 0) begin
        if (drain_gaps > DRAIN_SLACK)
          fail($sformatf("export port idle on %0d of %0d clocks with exp_ready high and at least %0d vectors owed",
                         drain_gaps, drain_clocks, DRAIN_BACKLOG));
        drain_total_clocks += drain_clocks;
        drain_total_gaps += drain_gaps;
        drain_clocks = 0;
        drain_gaps = 0;
      end
    end

    // Descriptor transfer
    if (sample_desc_valid === 1'b1 && sample_desc_ready === 1'b1) begin
      if (discard) begin
        descriptors_discarded++;
      end else begin
        message = model.accept(sample_desc_data, clk_edges);
        if (message != "")
          fail({"bench stimulus rule broken: ", message});
        count_desc++;
      end
    end

    // Export beat transfer
    if (armed && !clk_in_reset && sample_exp_valid === 1'b1 && sample_exp_ready === 1'b1) begin
      beats[beat_index] = sample_exp_data;
      if (beat_index == 0) begin
        if (sample_exp_data[48] === 1'b1)
          exported_flag++;
        else if (sample_exp_data[49] === 1'b1)
          exported_limit++;
      end
      beat_index++;
      if (beat_index == 3) begin
        message = model.check_vector(beats[0], beats[1], beats[2], matched);
        if (message != "")
          fail({"vector mismatch: ", message});
        count_vectors++;
        vectors_checked++;
        if (first_vector_edge < 0)
          first_vector_edge = clk_edges;
        beat_index = 0;
      end
    end

    // Stall count: desc_valid high, desc_ready low and the clk copy of enable at 1. A clock where
    // the ports leave the copy unsure may or may not count.
    if (armed && !clearing_edge && sample_desc_valid === 1'b1 && sample_desc_ready !== 1'b1) begin
      case (clk_enable())
        ENABLE_ON: begin
          stall_low++;
          stall_high++;
        end
        ENABLE_UNSURE: stall_high++;
        default: ;
      endcase
    end

    // Held clocks since rst_n ended
    if (armed && (end_edge || !clk_in_reset) && sample_desc_valid === 1'b1 && sample_desc_ready !== 1'b1) begin
      held_since_end++;
      held_last_edge = clk_edges;
      if (end_edge)
        held_at_end = 1'b1;
    end

    // Reset bookkeeping
    if (effect_edge) begin
      for (int i = 0; i < 5; i++)
        counter_high_at_effect[i] = model == null ? 0 : counter_high(i);
      clk_in_reset = 1'b1;
      armed = 1'b1;
      if (model != null) begin
        model.clear();
        model.flag_ends = 0;
        model.limit_ends = 0;
      end
      beat_index = 0;
      count_desc = 0;
      count_vectors = 0;
      exported_flag = 0;
      exported_limit = 0;
      stall_low = 0;
      stall_high = 0;
      held_since_end = 0;
      held_at_end = 1'b0;
      reset_epoch++;
      last_effect_edge = clk_edges;
    end
    if (end_edge) begin
      clk_in_reset = 1'b0;
      reset_end_edge = clk_edges;
      if (sent_enable() != ENABLE_OFF && enable_unsure_until < $realtime + RST_APPLY_PCLK * PCLK_NS)
        enable_unsure_until = $realtime + RST_APPLY_PCLK * PCLK_NS;
    end

    prev_hold = armed && !clk_in_reset && sample_exp_valid === 1'b1 && sample_exp_ready !== 1'b1;
    prev_exp_data = sample_exp_data;

    history_edge[clk_edges % HISTORY] = clk_edges;
    history_epoch[clk_edges % HISTORY] = reset_epoch;
    if (model != null)
      for (int i = 0; i < 5; i++)
        counter_low_history[i][clk_edges % HISTORY] = counter_low(i);
  end

  //--------------------------------------------------------------------------
  // pclk monitor

  always @(posedge pclk) begin : pclk_monitor
    logic sample_presetn;
    logic sample_pready;
    logic sample_psel;

    sample_presetn = apb_presetn;
    sample_pready = apb_pready;
    sample_psel = apb_psel;
    pclk_edges++;
    if (sample_presetn === 1'b0) begin
      preset_low_edges++;
      preset_high_edges = 0;
    end else begin
      preset_high_edges++;
      preset_low_edges = 0;
    end

    if (pclk_armed) begin
      if (pclk_in_reset && preset_high_edges < 4 && sample_pready !== 1'b0)
        fail($sformatf("apb_pready is %b while apb_presetn is in effect", sample_pready));
      if (!pclk_in_reset && sample_psel === 1'b1 && $isunknown(sample_pready))
        fail("apb_pready is unknown during a transfer");
    end

    if (preset_low_edges == 4) begin
      // A sure 0 stays, because every transfer carries 0. Anything else is unsure until the reset ends.
      if (sent_enable() != ENABLE_OFF)
        enable_preset_open = 1'b1;
      enable_write_open = 1'b0;
      pclk_in_reset = 1'b1;
      preset_effect_edge = pclk_edges;
      pclk_armed = 1'b1;
      preset_epoch++;
      reg_ctrl = 0;
      reg_limit = 32;
      reg_unit = 0;
    end
    if (pclk_in_reset && preset_high_edges == 4) begin
      pclk_in_reset = 1'b0;
      preset_end_edge = pclk_edges;
      if (enable_preset_open && enable_unsure_until < $realtime + PRESETN_APPLY_PCLK * PCLK_NS)
        enable_unsure_until = $realtime + PRESETN_APPLY_PCLK * PCLK_NS;
      enable_preset_open = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Stream and APB requests

  bit [63:0] desc_request = '0;
  longint desc_request_serial = 0;
  longint desc_done_serial = 0;

  bit apb_request_write = 1'b0;
  bit [11:0] apb_request_addr = '0;
  bit [31:0] apb_request_data = '0;
  longint apb_request_serial = 0;
  longint apb_done_serial = 0;
  bit [31:0] apb_result_data = '0;
  logic apb_result_err = 1'b0;
  bit apb_result_abandoned = 1'b0;
  int apb_result_waits = 0;

  //--------------------------------------------------------------------------
  // Processes that drive the ports, kept at module level so that the design sees every change

  task automatic desc_server();
    forever begin
      wait (desc_request_serial != desc_done_serial);
      offer_desc(desc_request);
      desc_done_serial = desc_request_serial;
    end
  endtask

  // Only while rst_n holds the clk domain in reset may the bench take back an offered descriptor
  task automatic offer_desc(bit [63:0] d);
    clk_align();
    desc_valid = 1'b1;
    desc_data = d;
    forever begin
      @(posedge clk);
      if (desc_valid !== 1'b1 || desc_data !== d)
        fail("bench dropped or changed an offered descriptor");
      if (desc_ready === 1'b1)
        break;
      if (withdraw_in_reset && clk_in_reset)
        break;
    end
    #(clk_drive);
    desc_slot_time = $realtime;
    desc_valid = 1'b0;
    desc_data = {rng.word(), rng.word()};
  endtask

  task automatic apb_server();
    forever begin
      wait (apb_request_serial != apb_done_serial);
      apb_transfer(apb_request_write, apb_request_addr, apb_request_data, apb_result_data, apb_result_err,
                   apb_result_abandoned, apb_result_waits);
      apb_done_serial = apb_request_serial;
    end
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output logic err, output bit abandoned,
                              output int waits);
    int abandon_mark;
    abandoned = 1'b0;
    waits = 0;
    rdata = 0;
    err = 1'b0;
    pclk_align();
    abandon_mark = apb_abandon_count;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_setup_clk_edge = clk_edges;
    apb_setup_epoch = reset_epoch;
    apb_saw_reset = pclk_in_reset || apb_presetn !== 1'b1;
    @(posedge pclk);
    #(pclk_drive);
    if (apb_abandon_count != abandon_mark) begin
      abandoned = 1'b1;
      apb_slot_time = $realtime;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      // A master that drives through edge 0 takes a response there as the transfer's end
      if (apb_abandon_count != abandon_mark && !(apb_drive_through_reset && apb_pready === 1'b1)) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      if (pclk_in_reset || apb_presetn !== 1'b1)
        apb_saw_reset = 1'b1;
      if (apb_pready !== 1'b0 && !pclk_in_reset)
        fail($sformatf("apb_pready is %b in an access to %h", apb_pready, addr));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h still waiting after %0d cycles", addr, waits));
        break;
      end
    end
    #(pclk_drive);
    if (!abandoned) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'(rng.word());
      apb_pwdata = rng.word();
    end
    apb_slot_time = $realtime;
  endtask

  task automatic ready_process();
    int stretch;
    bit level;
    stretch = 0;
    level = 1'b1;
    forever begin
      @(posedge clk);
      #(clk_drive);
      case (ready_mode)
        0: exp_ready = 1'b1;
        1: exp_ready = ready_rng.chance(ready_per_mille);
        2: exp_ready = 1'b0;
        default: begin
          if (stretch == 0) begin
            level = ready_rng.chance(ready_per_mille);
            stretch = ready_rng.range(1, 40);
          end
          stretch--;
          exp_ready = level;
        end
      endcase
      if (clk_edges < ready_low_until)
        exp_ready = 1'b0;
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(clk_drive);
    desc_slot_time = $realtime;
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles)
      clk_step();
  endtask

  task automatic clk_align();
    if ($realtime != desc_slot_time)
      clk_step();
  endtask

  task automatic pclk_align();
    if ($realtime != apb_slot_time) begin
      @(posedge pclk);
      #(pclk_drive);
    end
  endtask

  longint rst_marker = 0;
  longint presetn_marker = 0;
  int rst_request_cycles = 8;
  longint rst_request_serial = 0;
  longint rst_done_serial = 0;
  int presetn_request_cycles = 8;
  longint presetn_request_serial = 0;
  longint presetn_done_serial = 0;

  task automatic rst_server();
    forever begin
      wait (rst_request_serial != rst_done_serial);
      clk_align();
      if (verbose)
        $display("rst_n low at %0.3f ns for %0d clocks", $realtime, rst_request_cycles);
      rst_n = 1'b0;
      clk_wait(rst_request_cycles);
      rst_n = 1'b1;
      rst_done_serial = rst_request_serial;
    end
  endtask

  task automatic presetn_server();
    forever begin
      wait (presetn_request_serial != presetn_done_serial);
      @(posedge pclk);
      #(2.0 * pclk_drive);
      if (verbose)
        $display("apb_presetn low at %0.3f ns for %0d pclk cycles", $realtime, presetn_request_cycles);
      apb_presetn = 1'b0;
      apb_abandon_count++;
      if (!apb_drive_through_reset) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      repeat (presetn_request_cycles)
        @(posedge pclk);
      #(2.0 * pclk_drive);
      apb_presetn = 1'b1;
      presetn_done_serial = presetn_request_serial;
    end
  endtask

  // Both resets are low from time zero; release them after the given number of edges
  task automatic release_resets(int clk_cycles, int pclk_cycles);
    fork
      begin
        repeat (clk_cycles)
          @(posedge clk);
        #(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (pclk_cycles)
          @(posedge pclk);
        #(pclk_drive);
        apb_presetn = 1'b1;
      end
    join
  endtask

  // Stimulus and tests; class methods keep the simulator from copying each task into every caller
  class Bench;

    //--------------------------------------------------------------------------
    // Stimulus

    // Callers hand the stream process a descriptor and wait until it is taken
    task send_desc(bit [63:0] d);
      if (desc_request_serial != desc_done_serial)
        fail("bench: descriptor offered while another is open");
      desc_request = d;
      desc_request_serial++;
      wait (desc_done_serial == desc_request_serial);
    endtask

    function bit [31:0] random_gap();
      int width;
      bit [31:0] low_bits;
      width = rng.range(-1, 31);
      if (width < 0)
        return 0;
      low_bits = rng.word();
      if (width == 0)
        return 1;
      return (32'd1 << width) | (low_bits & ((32'd1 << width) - 1));
    endfunction

    function int random_length();
      int pick;
      if (gen_min_frames)
        return 64;
      pick = rng.range(0, 9);
      case (pick)
        0: return 2047;
        1: return 2048;
        2: return rng.range(2049, 16383);
        3: return rng.range(0, 63);
        default: return rng.range(64, 1518);
      endcase
    endfunction

    function int pick_slot();
      if (gen_slot_list.size() > 0)
        return gen_slot_list[rng.range(0, gen_slot_list.size() - 1)];
      return rng.range(gen_slot_lo, gen_slot_hi);
    endfunction

    // Timestamp, length and direction drawn here; the end flag is forced where a pending limit change
    // would otherwise decide the flow's end
    function bit [63:0] make_random(int slot, bit end_flag);
      bit [31:0] ts;
      generated_serial++;
      if (gen_global_time) begin
        ts_global += 32'(rng.range(1, 24));
        ts = ts_global;
      end else if (model.count[slot] == 0) begin
        ts = rng.word();
      end else begin
        ts = model.last_ts[slot] + random_gap();
      end
      if (model.limit_undecided(slot, 1'b1))
        end_flag = 1'b1;
      return make_descriptor(ts, slot, random_length(), rng.range(0, 1) == 1, end_flag, 6'(rng.range(0, 63)));
    endfunction

    function bit [63:0] make_with_gap(int slot, bit [31:0] gap, bit end_flag);
      bit [31:0] ts;
      generated_serial++;
      if (model.count[slot] == 0)
        ts = rng.word();
      else
        ts = model.last_ts[slot] + gap;
      if (model.limit_undecided(slot, 1'b1))
        end_flag = 1'b1;
      return make_descriptor(ts, slot, random_length(), rng.range(0, 1) == 1, end_flag, 6'(rng.range(0, 63)));
    endfunction

    task traffic_process();
      int slot;
      int run;
      forever begin
        wait (traffic_on);
        traffic_busy = 1'b1;
        while (traffic_on) begin
          if (gen_idle_per_mille > 0 && rng.chance(gen_idle_per_mille)) begin
            clk_step();
            continue;
          end
          slot = pick_slot();
          run = rng.range(1, gen_run_max);
          for (int i = 0; i < run && traffic_on; i++) begin
            clk_align();
            send_desc(make_random(slot, rng.chance(gen_end_per_mille)));
          end
        end
        traffic_busy = 1'b0;
      end
    endtask

    task traffic_stop();
      traffic_on = 1'b0;
      wait (!traffic_busy);
    endtask

    task traffic_start();
      traffic_on = 1'b1;
      wait (traffic_busy);
    endtask

    //--------------------------------------------------------------------------
    // Export backpressure

    //--------------------------------------------------------------------------
    // APB master

    // Callers hand the APB process an access and wait for the result
    task apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output logic err, output bit abandoned,
                              output int waits);
      if (apb_request_serial != apb_done_serial)
        fail("bench: APB access requested while another is open");
      apb_request_write = write;
      apb_request_addr = addr;
      apb_request_data = wdata;
      apb_request_serial++;
      wait (apb_done_serial == apb_request_serial);
      rdata = apb_result_data;
      err = apb_result_err;
      abandoned = apb_result_abandoned;
      waits = apb_result_waits;
    endtask

    task apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0);
      bit [31:0] rdata;
      logic err;
      bit abandoned;
      int waits;
      apb_access(1'b1, addr, data, rdata, err, abandoned, waits);
      if (abandoned) begin
        fail($sformatf("write of %h to %h abandoned", data, addr));
        return;
      end
      if (err !== expect_error)
        fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, addr, err, expect_error));
      if (waits != 0 && !apb_saw_reset)
        fail($sformatf("write to %h took %0d wait states, expected none", addr, waits));
      if (!expect_error) begin
        last_write_pclk = pclk_edges;
        case (addr & 12'hFFC)
          CTRL: begin
            reg_ctrl = data & 32'h1;
            enable_write_open = 1'b1;
          end
          FLOW_LIMIT: reg_limit = data & 32'h3F;
          GAP_UNIT: reg_unit = data & 32'h1F;
          default: ;
        endcase
      end
    endtask

    task apb_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
      logic err;
      bit abandoned;
      int waits;
      apb_access(1'b0, addr, 0, data, err, abandoned, waits);
      if (abandoned) begin
        fail($sformatf("read of %h abandoned", addr));
        return;
      end
      if (err !== expect_error)
        fail($sformatf("read of %h: pslverr %b, expected %b", addr, err, expect_error));
      if (expect_error && data !== 0)
        fail($sformatf("read of unmapped %h returned %h, expected 0", addr, data));
      if ((addr & 12'hFFC) < DESC_COUNT && waits != 0 && !apb_saw_reset)
        fail($sformatf("read of configuration register %h took %0d wait states, expected none", addr, waits));
    endtask

    task expect_register(bit [11:0] addr, bit [31:0] expected);
      bit [31:0] data;
      apb_read(addr, data);
      if (data !== expected)
        fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    endtask

    function bit [11:0] counter_address(int which);
      return 12'(DESC_COUNT + 4 * which);
    endfunction

    function string counter_name(int which);
      case (which)
        DESC: return "DESC_COUNT";
        VECTORS: return "VECTOR_COUNT";
        FLAG_ENDS: return "FLAG_END_COUNT";
        LIMIT_ENDS: return "LIMIT_END_COUNT";
        default: return "STALL_COUNT";
      endcase
    endfunction

    // Read a counter and check that the value is one the counter held between setup and completion
    task read_counter(input int which, output bit [31:0] value, output bit abandoned);
      logic err;
      int waits;
      longint setup_edge;
      int setup_epoch;
      longint low_edge;
      longint low;
      longint high;
      bit in_range;
      apb_access(1'b0, counter_address(which), 0, value, err, abandoned, waits);
      if (abandoned)
        return;
      setup_edge = apb_setup_clk_edge;
      setup_epoch = apb_setup_epoch;
      if (err !== 1'b0)
        fail($sformatf("read of %s: pslverr %b", counter_name(which), err));
      if (waits < counter_wait_min)
        counter_wait_min = waits;
      if (waits > counter_wait_max)
        counter_wait_max = waits;

      // Lower bound: the bench's count a few clocks before the setup phase, since a counter may trail its event
      low_edge = setup_edge - COUNTER_LAG;
      low = 0;
      if (low_edge > 0 && history_edge[low_edge % HISTORY] == low_edge && history_epoch[low_edge % HISTORY] == setup_epoch)
        low = counter_low_history[which][low_edge % HISTORY];
      high = counter_high(which);
      if (setup_epoch == reset_epoch) begin
        in_range = value >= low && value <= high;
      end else begin
        // rst_n acted during the read: the value before the clear, or one after it
        in_range = (value >= low && value <= counter_high_at_effect[which]) || value <= high;
        low = 0;
      end
      if (!in_range)
        fail($sformatf("%s read %0d (%h), outside the values it held during the read (%0d to %0d%s)",
                       counter_name(which), value, value, low, high,
                       setup_epoch != reset_epoch ? $sformatf(", or up to %0d before rst_n", counter_high_at_effect[which]) : ""));
    endtask

    task check_counters();
      bit [31:0] value;
      bit abandoned;
      for (int i = 0; i < 5; i++) begin
        read_counter(i, value, abandoned);
        if (abandoned)
          fail($sformatf("read of %s abandoned", counter_name(i)));
      end
    endtask

    // With the engine quiet, every counter equals the bench's own count
    task check_counters_exact();
      bit [31:0] value;
      bit abandoned;
      for (int i = 0; i < 5; i++) begin
        if (counter_low(i) != counter_high(i) && i != STALLS)
          fail($sformatf("bench: %s count not settled (%0d to %0d)", counter_name(i), counter_low(i), counter_high(i)));
        read_counter(i, value, abandoned);
        if (abandoned)
          fail($sformatf("read of %s abandoned", counter_name(i)));
      end
    endtask

    // Poll STATUS until the clk domain holds the last write; it must within 8 pclk cycles
    task wait_applied(bit timed = 1'b1);
      bit [31:0] status;
      for (int i = 0; i < 40; i++) begin
        longint started;
        pclk_align();
        started = pclk_edges;
        apb_read(STATUS, status);
        if (status === 32'h1) begin
          enable_write_open = 1'b0;
          return;
        end
        if (status !== 32'h0)
          fail($sformatf("STATUS reads %h", status));
        if (timed && started > last_write_pclk + APPLY_PCLK + 1) begin
          fail($sformatf("STATUS still 0 in a read begun %0d pclk cycles after the write",
                         started - last_write_pclk));
          return;
        end
      end
      fail("STATUS never rose");
    endtask

    //--------------------------------------------------------------------------
    // Resets

    task pulse_rst_n(int cycles);
      rst_marker = clk_edges;
      rst_request_cycles = cycles;
      rst_request_serial++;
      wait (rst_done_serial == rst_request_serial);
    endtask

    // Assert apb_presetn; the bench's own APB master drops any transfer in progress at once
    task pulse_presetn(int cycles);
      presetn_marker = pclk_edges;
      presetn_request_cycles = cycles;
      presetn_request_serial++;
      wait (presetn_done_serial == presetn_request_serial);
    endtask

    // Waits for the end of the reset most recently pulsed by the bench
    task wait_clk_reset_end();
      wait (last_effect_edge > rst_marker && !clk_in_reset);
    endtask

    task wait_pclk_reset_end();
      wait (preset_effect_edge > presetn_marker && !pclk_in_reset);
    endtask

    task wait_pclk_reset_effect();
      wait (preset_effect_edge > presetn_marker);
    endtask

    // Both resets from time zero, then the configuration
    task start_up(int clk_cycles, int pclk_cycles);
      release_resets(clk_cycles, pclk_cycles);
      wait (armed && pclk_armed);
      wait (!clk_in_reset && !pclk_in_reset);
    endtask

    task wait_desc_ready(int limit, string why);
      int n;
      clk_align();
      n = 0;
      while (desc_ready !== 1'b1) begin
        clk_step();
        n++;
        if (n > limit) begin
          fail($sformatf("desc_ready did not rise within %0d clocks (%s)", limit, why));
          return;
        end
      end
    endtask

    // Engine quiet: every expected vector has left
    task drain(int limit = 20000);
      int n;
      clk_align();
      n = 0;
      while (model.outstanding() != 0 || beat_index != 0) begin
        clk_step();
        n++;
        if (n > limit) begin
          for (int b = 0; b < BANKS; b++)
            if (model.pending[b].size() != 0)
              fail($sformatf("%0d vectors of bank %0d never left (waited %0d clocks), the first for slot %0d",
                             model.pending[b].size(), b, limit, model.pending[b][0].slot));
          for (int b = 0; b < BANKS; b++)
            model.pending[b].delete();
          return;
        end
      end
      clk_wait(24);
    endtask

    // Announce a coming change to the generator, let the descriptor on offer (drawn before it) be
    // taken with the old values, then let the model accept either value
    task open_window(bit limit_change, int limit_value, bit unit_change, int unit_value);
      longint serial;
      int n;
      if (limit_change) begin
        model.limit_other = limit_value;
        model.limit_announced = 1'b1;
      end
      serial = generated_serial;
      n = 0;
      while (traffic_busy && generated_serial == serial) begin
        clk_step();
        n++;
        if (n > 4000) begin
          fail("offered descriptor not taken within 4000 clocks");
          break;
        end
      end
      if (limit_change)
        model.limit_window = 1'b1;
      if (unit_change) begin
        model.unit_other = unit_value;
        model.unit_window = 1'b1;
      end
      clk_wait(64);
    endtask

    task close_window();
      if (model.limit_window)
        model.limit = model.limit_other;
      if (model.unit_window)
        model.unit = model.unit_other;
      model.limit_window = 1'b0;
      model.limit_announced = 1'b0;
      model.unit_window = 1'b0;
    endtask

    // Change one configuration register with traffic running. From the write until STATUS shows it
    // applied, either value may be used, so the generator forces the end flag where the limit would
    // decide a flow's end, and records accept either gap code.
    task change_config(bit [11:0] addr, bit [31:0] value, bit expect_error = 1'b0);
      if (addr == FLOW_LIMIT && !expect_error)
        open_window(1'b1, int'(value), 1'b0, 0);
      if (addr == GAP_UNIT)
        open_window(1'b0, 0, 1'b1, int'(value & 32'h1F));

      apb_write(addr, value, expect_error);
      if (!expect_error)
        wait_applied();
      clk_wait(1);
      close_window();
    endtask

    // Configuration with the stream idle
    task configure(int limit, int unit, bit enable);
      apb_write(FLOW_LIMIT, limit);
      apb_write(GAP_UNIT, unit);
      apb_write(CTRL, enable);
      wait_applied();
      model.limit = limit;
      model.unit = unit;
      if (enable)
        wait_desc_ready(3000, "after configuration");
    endtask

    //--------------------------------------------------------------------------
    // Run 1: sustained minimum-size frames on uniform slots

    task test_workload();
      int warmup;
      int window;
      longint start_count;
      real start_ns;
      real rate;

      warmup = 26000;
      window = 32768;
      void'($value$plusargs("warmup=%d", warmup));
      void'($value$plusargs("window=%d", window));

      configure(32, 4, 1'b1);
      ready_mode = 0;
      gen_slot_lo = 0;
      gen_slot_hi = 1023;
      gen_min_frames = 1'b1;
      gen_global_time = 1'b1;
      gen_end_per_mille = 0;
      gen_idle_per_mille = 0;
      gen_run_max = 1;
      traffic_start();

      // Warm up past the first flow ends, then measure
      clk_wait(warmup);
      start_count = count_desc;
      start_ns = $realtime;
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      clk_wait(window);
      rate = real'(count_desc - start_count) / real'(window);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      $display("FIGURE desc_per_clk %0.4f", rate);
      $display("workload: first vector at clock %0d, window from clock %0d: %0d descriptors in %0d clocks, %0d vectors so far",
               first_vector_edge, clk_edges - window, count_desc - start_count, window, vectors_checked);
      if (first_vector_edge < 0 || first_vector_edge > clk_edges - window)
        fail("the measured window began before the first flow end");
      if (rate < 0.6)
        fail($sformatf("sustained rate %0.4f descriptors per clock is below 0.6", rate));
      if (vectors_checked == 0)
        fail("no vector left during the workload");

      traffic_stop();
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 2: same-slot runs and mixed patterns

    // Slots of one bank, distinct
    function int bank_slot(int bank, int index);
      return (index * BANKS + bank) % SLOTS;
    endfunction

    task fill_slot(int slot, int records);
      for (int i = 0; i < records; i++)
        send_desc(make_with_gap(slot, random_gap(), 1'b0));
    endtask

    task close_slot(int slot);
      if (model.count[slot] != 0)
        send_desc(make_with_gap(slot, random_gap(), 1'b1));
    endtask

    task test_same_slot();
      int slot_x;
      int slot_y;
      int slot_z;
      int bank;
      int base;
      int letters [4];
      int pattern_slot;
      int length;
      int first_edge;

      configure(32, rng.range(0, 8), 1'b1);
      ready_mode = 0;
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;

      // Runs ending on records 7/8, 15/16 and 23/24, then other slots of the bank at full rate
      base = 1;
      for (int boundary = 8; boundary <= 24; boundary += 8)
        for (int past = 0; past <= 1; past++)
          for (int run = 1; run <= 4; run++)
            for (int follow = 0; follow <= 2; follow++) begin
              bank = rng.range(0, BANKS - 1);
              slot_x = bank_slot(bank, base);
              slot_y = bank_slot(bank, base + 1);
              slot_z = bank_slot(follow == 2 ? (bank + 1) % BANKS : bank, base + 2);
              base += 3;
              fill_slot(slot_x, boundary - run + past);
              clk_wait(rng.range(0, 6));
              for (int i = 0; i < run; i++)
                send_desc(make_with_gap(slot_x, random_gap(), 1'b0));
              send_desc(make_with_gap(slot_y, random_gap(), 1'b0));
              if (follow >= 1)
                send_desc(make_with_gap(slot_z, random_gap(), 1'b0));
              send_desc(make_with_gap(slot_y, random_gap(), 1'b0));
              clk_wait(rng.range(0, 4));
              close_slot(slot_x);
              close_slot(slot_y);
              close_slot(slot_z);
            end
      drain();

      // x, x, y, z on one bank and random patterns over four slots of a bank, with random limits
      for (int round = 0; round < 24; round++) begin
        bank = rng.range(0, BANKS - 1);
        for (int i = 0; i < 4; i++)
          letters[i] = bank_slot(bank, 300 + 4 * round + i);
        if (round % 6 == 5) begin
          drain();
          configure(rng.range(2, 32), rng.range(0, 12), 1'b1);
        end
        send_desc(make_with_gap(letters[0], random_gap(), 1'b0));
        send_desc(make_with_gap(letters[0], random_gap(), 1'b0));
        send_desc(make_with_gap(letters[1], random_gap(), 1'b0));
        send_desc(make_with_gap(letters[2], random_gap(), 1'b0));
        for (int step = 0; step < 60; step++) begin
          pattern_slot = rng.chance(200) ? bank_slot(rng.range(0, BANKS - 1), 600 + rng.range(0, 40)) : letters[rng.range(0, 3)];
          length = rng.range(1, 5);
          for (int i = 0; i < length; i++)
            send_desc(make_with_gap(pattern_slot, random_gap(), rng.chance(40)));
        end
        for (int i = 0; i < 4; i++)
          close_slot(letters[i]);
      end
      traffic_stop();
      for (int s = 0; s < SLOTS; s++)
        close_slot(s);
      drain();

      // A run on one slot is taken at one descriptor per clock
      configure(32, 3, 1'b1);
      slot_x = rng.range(0, 1023);
      send_desc(make_with_gap(slot_x, random_gap(), 1'b0));
      expect_ready_high = 1'b1;
      for (int i = 1; i < 32; i++)
        send_desc(make_with_gap(slot_x, random_gap(), 1'b0));
      expect_ready_high = 1'b0;
      drain();

      configure(4, 3, 1'b1);
      clk_wait(8);
      slot_x = rng.range(0, 1023);
      send_desc(make_with_gap(slot_x, random_gap(), 1'b0));
      first_edge = int'(clk_edges);
      expect_ready_high = 1'b1;
      for (int i = 1; i < 160; i++)
        send_desc(make_with_gap(slot_x, random_gap(), 1'b0));
      expect_ready_high = 1'b0;
      if (clk_edges - first_edge != 159)
        fail($sformatf("160 descriptors on one slot took %0d clocks", clk_edges - first_edge + 1));
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 3: end-to-header latency

    task measure_end(bit [63:0] d, inout int worst, inout int best);
      int n;
      drain();
      clk_wait(16);
      if (exp_valid !== 1'b0)
        fail("engine not idle before a latency measurement");
      send_desc(d);

      // Count rising edges from the transfer until one samples exp_valid high
      n = 0;
      do begin
        @(posedge clk);
        n++;
      end while (exp_valid !== 1'b1 && n <= 64);
      #(clk_drive);
      desc_slot_time = $realtime;
      if (n > LATENCY_LIMIT)
        fail($sformatf("header beat %0d clocks after the end descriptor was taken (limit %0d)", n, LATENCY_LIMIT));
      if (n > worst)
        worst = n;
      if (n < best)
        best = n;
    endtask

    task test_latency();
      int worst;
      int best;
      int slot;
      int limit;

      worst = 0;
      best = 1000;
      configure(32, 2, 1'b1);
      end_flow_each_bank();
      ready_mode = 0;
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;

      for (int round = 0; round < 3; round++)
        for (int bank = 0; bank < BANKS; bank++) begin
          // One-record flow by the end flag
          slot = bank_slot(bank, rng.range(0, 255));
          measure_end(make_with_gap(slot, 0, 1'b1), worst, best);

          // Longer flow by the end flag
          slot = bank_slot(bank, rng.range(0, 255));
          fill_slot(slot, rng.range(1, 30));
          measure_end(make_with_gap(slot, random_gap(), 1'b1), worst, best);

          // 32 records
          slot = bank_slot(bank, rng.range(0, 255));
          fill_slot(slot, 31);
          measure_end(make_with_gap(slot, random_gap(), 1'b0), worst, best);
        end

      // By the count at several limits
      for (int round = 0; round < 8; round++) begin
        drain();
        limit = rng.range(1, 31);
        configure(limit, rng.range(0, 20), 1'b1);
        slot = rng.range(0, 1023);
        fill_slot(slot, limit - 1);
        measure_end(make_with_gap(slot, random_gap(), 1'b0), worst, best);
      end

      $display("FIGURE end_latency_clk %0d", worst);
      $display("end-to-header latency: %0d to %0d clocks", best, worst);
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 4: one-packet flows under backpressure

    task test_bursts();
      int bank;
      int taken;
      int held;

      configure(32, rng.range(0, 10), 1'b1);
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;
      gen_run_max = 1;
      gen_idle_per_mille = 0;

      // One bank, then all banks, end flag on every descriptor
      for (int phase = 0; phase < 4; phase++) begin
        gen_slot_list.delete();
        bank = rng.range(0, BANKS - 1);
        if (phase % 2 == 0)
          for (int i = 0; i < 256; i++)
            gen_slot_list.push_back(bank_slot(bank, i));
        else begin
          gen_slot_lo = 0;
          gen_slot_hi = 1023;
        end
        gen_end_per_mille = 1000;
        ready_mode = phase < 2 ? 1 : 3;
        ready_per_mille = phase < 2 ? 500 : 600;
        traffic_start();
        clk_wait(1500);
        traffic_stop();
        ready_mode = 0;
        drain();
      end

      // A run on one slot, every descriptor ending its flow, and two banks ending together
      ready_mode = 1;
      ready_per_mille = 700;
      for (int i = 0; i < 40; i++) begin
        bank = rng.range(0, BANKS - 1);
        send_desc(make_with_gap(bank_slot(bank, 7), random_gap(), 1'b1));
        send_desc(make_with_gap(bank_slot(bank, 7), random_gap(), 1'b1));
        send_desc(make_with_gap(bank_slot(bank, 9), random_gap(), 1'b1));
        send_desc(make_with_gap(bank_slot((bank + 1) % BANKS, 9), random_gap(), 1'b1));
      end
      ready_mode = 0;
      drain();

      // Export held low: the 64-beat buffer (21 whole vectors) fills before desc_ready falls for good,
      // and nothing is lost
      gen_slot_list.delete();
      gen_slot_lo = 0;
      gen_slot_hi = 1023;
      gen_end_per_mille = 1000;
      ready_mode = 2;
      clk_wait(2);
      taken = int'(count_desc);
      traffic_start();
      clk_wait(1000);
      held = int'(count_desc);
      clk_wait(500);
      $display("exp_ready held low: %0d one-record flows taken", count_desc - taken);
      if (count_desc != held)
        fail($sformatf("descriptors still taken %0d clocks after exp_ready was held low", 1000));
      if (count_desc - taken < 21)
        fail($sformatf("only %0d one-record flows taken with exp_ready held low; the export buffer alone holds 21 vectors",
                       count_desc - taken));
      ready_mode = 1;
      ready_per_mille = 400;
      clk_wait(2000);
      traffic_stop();
      ready_mode = 0;
      drain();

      // Limit 1: every descriptor ends its flow by the count
      configure(1, rng.range(0, 10), 1'b1);
      gen_end_per_mille = 0;
      ready_mode = 3;
      ready_per_mille = 700;
      traffic_start();
      clk_wait(1500);
      traffic_stop();
      ready_mode = 0;
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 5: configuration registers and counters

    task test_config();
      bit [31:0] value;
      bit abandoned;
      int slot;
      int limit;
      int full_slots [$];

      // Reset values and read-back
      expect_register(CTRL, 0);
      expect_register(FLOW_LIMIT, 32);
      expect_register(GAP_UNIT, 0);
      for (int i = 0; i < 5; i++)
        expect_register(counter_address(i), 0);
      if (desc_ready !== 1'b0)
        fail("desc_ready high before enable was written");

      apb_write(CTRL, 32'hFFFF_FFFF);
      apb_write(GAP_UNIT, 32'hFFFF_FFE5);
      apb_write(FLOW_LIMIT, 32'd20);
      wait_applied();
      model.limit = 20;
      model.unit = 5;
      expect_register(CTRL, 32'h1);
      expect_register(GAP_UNIT, 32'h5);
      expect_register(FLOW_LIMIT, 32'd20);
      expect_register(12'h006, 32'd20);
      expect_register(12'h00B, 32'h5);
      expect_register(STATUS, 32'h1);
      wait_desc_ready(3000, "after enable");

      // Errors: limit outside 1 to 32, read-only registers, addresses outside the table
      apb_write(FLOW_LIMIT, 0, 1'b1);
      apb_write(FLOW_LIMIT, 33, 1'b1);
      apb_write(FLOW_LIMIT, 63, 1'b1);
      apb_write(STATUS, 0, 1'b1);
      for (int i = 0; i < 5; i++)
        apb_write(counter_address(i), 32'hFFFF_FFFF, 1'b1);
      apb_write(12'h024, 32'h1, 1'b1);
      apb_write(12'hFFC, 32'h1, 1'b1);
      apb_read(12'h024, value, 1'b1);
      apb_read(12'h100, value, 1'b1);
      apb_read(12'hFFC, value, 1'b1);
      expect_register(FLOW_LIMIT, 32'd20);
      expect_register(CTRL, 32'h1);
      expect_register(GAP_UNIT, 32'h5);
      expect_register(STATUS, 32'h1);
      for (int i = 0; i < 5; i++)
        expect_register(counter_address(i), 0);

      // Mixed traffic with limit and gap-unit changes in flight
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;
      gen_slot_lo = 0;
      gen_slot_hi = 95;
      gen_end_per_mille = 30;
      gen_idle_per_mille = 100;
      gen_run_max = 3;
      ready_mode = 0;
      traffic_start();
      for (int round = 0; round < 16; round++) begin
        clk_wait(rng.range(100, 400));
        case (rng.range(0, 3))
          0, 1: change_config(FLOW_LIMIT, rng.range(1, 32));
          2: change_config(GAP_UNIT, rng.range(0, 31));
          default: begin
            check_counters();
            change_config(FLOW_LIMIT, rng.chance(500) ? 0 : 33, 1'b1);
          end
        endcase
      end

      // Two writes in a row: the second wins
      limit = rng.range(8, 30);
      change_config(FLOW_LIMIT, 32'd2);
      change_config(FLOW_LIMIT, limit);
      expect_register(FLOW_LIMIT, limit);
      traffic_stop();
      drain();
      check_counters_exact();

      // Lowering the limit below a slot's count ends the flow at its next append with its count
      configure(32, 6, 1'b1);
      full_slots.delete();
      for (int i = 0; i < 12; i++) begin
        slot = 200 + 7 * i;
        full_slots.push_back(slot);
        fill_slot(slot, 12 + i);
      end
      clk_wait(100);
      apb_write(FLOW_LIMIT, 8);
      wait_applied();
      model.limit = 8;
      foreach (full_slots[i]) begin
        send_desc(make_with_gap(full_slots[i], random_gap(), 1'b0));
        if (model.count[full_slots[i]] != 0)
          fail("bench: lowered limit did not end the flow in the model");
      end
      drain();

      // enable = 0 with traffic: desc_ready falls, accepted work completes, flows resume later
      gen_slot_lo = 0;
      gen_slot_hi = 63;
      gen_end_per_mille = 20;
      gen_idle_per_mille = 0;
      change_config(FLOW_LIMIT, 24);
      traffic_start();
      for (int round = 0; round < 3; round++) begin
        clk_wait(rng.range(200, 600));
        apb_write(CTRL, 0);
        wait_applied();
        clk_wait(2);
        expect_ready_low = 1'b1;
        drain();
        clk_wait(rng.range(50, 300));
        check_counters_exact();
        expect_ready_low = 1'b0;
        apb_write(CTRL, 1);
        wait_applied();
        wait_desc_ready(2000, "after enable returned to 1");
      end
      clk_wait(400);
      traffic_stop();
      drain();
      check_counters_exact();
      expect_register(CTRL, 1);
      expect_register(FLOW_LIMIT, 24);
    endtask

    //--------------------------------------------------------------------------
    // Run 6: gap codes at every gap unit and across the timestamp wrap

    task test_gap();
      bit [31:0] gaps [$];
      int slot;
      int index;

      configure(32, 0, 1'b1);
      end_flow_each_bank();
      ready_mode = 0;
      gen_min_frames = 1'b0;
      for (int unit = 0; unit < 32; unit++) begin
        drain();
        configure(32, unit, 1'b1);

        // Every power of two, its neighbours and zero
        gaps.delete();
        gaps.push_back(0);
        for (int k = 0; k < 32; k++) begin
          gaps.push_back(32'd1 << k);
          gaps.push_back((32'd1 << k) - 1);
          gaps.push_back((32'd1 << k) | (rng.word() & ((32'd1 << k) - 1)));
        end
        gaps.push_back(32'hFFFF_FFFF);
        for (int i = gaps.size() - 1; i > 0; i--) begin
          int j;
          bit [31:0] swap;
          j = rng.range(0, i);
          swap = gaps[i];
          gaps[i] = gaps[j];
          gaps[j] = swap;
        end

        index = 0;
        while (index < gaps.size()) begin
          slot = rng.range(0, 1023);
          if (model.count[slot] != 0)
            continue;
          send_desc(make_descriptor(rng.word(), slot, random_length(), rng.range(0, 1) == 1, 1'b0));
          for (int r = 1; r < 32 && index < gaps.size(); r++) begin
            send_desc(make_with_gap(slot, gaps[index], 1'b0));
            index++;
            if (rng.chance(150))
              clk_wait(rng.range(1, 4));
          end
          close_slot(slot);
        end

        // Across the wrap: 0xFFFF_FFF0 to 0x0000_0010 is a gap of 32
        slot = rng.range(0, 1023);
        if (model.count[slot] == 0) begin
          send_desc(make_descriptor(32'hFFFF_FFF0, slot, 100, 1'b0, 1'b0));
          send_desc(make_descriptor(32'h0000_0010, slot, 100, 1'b0, 1'b0));
          send_desc(make_descriptor(32'h8000_0010, slot, 100, 1'b1, 1'b0));
          send_desc(make_descriptor(32'h0000_000F, slot, 100, 1'b1, 1'b1));
        end
      end
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 7: each reset alone in mid-traffic

    task traffic_setup_mixed();
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;
      gen_slot_list.delete();
      gen_slot_lo = 0;
      gen_slot_hi = 127;
      gen_end_per_mille = 40;
      gen_idle_per_mille = 50;
      gen_run_max = 3;
    endtask

    task test_resets();
      bit [31:0] value;
      bit abandoned;
      int limit;
      int unit;
      int length;

      limit = rng.range(4, 30);
      unit = rng.range(1, 12);
      configure(limit, unit, 1'b1);
      traffic_setup_mixed();
      ready_mode = 1;
      ready_per_mille = 800;

      for (int round = 0; round < 4; round++) begin
        // rst_n alone; the offered descriptor is held through it, and APB starts right after the end
        traffic_start();
        clk_wait(rng.range(300, 1200));
        length = rng.range(8, 16);
        if (round % 2 == 1) begin
          traffic_stop();
          clk_wait(rng.range(0, 3));
        end
        pulse_rst_n(length);
        wait_clk_reset_end();
        #(clk_drive);
        desc_slot_time = $realtime;
        model.limit = int'(reg_limit);
        model.unit = int'(reg_unit);
        fork
          begin
            if (round % 2 == 1) begin
              // A descriptor offered in the first cycle after the reset ends
              traffic_start();
            end
          end
          begin
            @(posedge pclk);
            #(pclk_drive);
            apb_slot_time = $realtime;
            expect_register(FLOW_LIMIT, reg_limit);
            expect_register(CTRL, reg_ctrl);
            expect_register(GAP_UNIT, reg_unit);
            read_counter(DESC, value, abandoned);
            if (value !== 0)
              fail($sformatf("DESC_COUNT reads %0d right after rst_n", value));
          end
        join
        wait_desc_ready(3000, "after rst_n");
        clk_wait(rng.range(500, 1500));
        traffic_stop();
        ready_mode = 0;
        drain();
        check_counters_exact();
        ready_mode = 1;

        // apb_presetn alone, meeting a counter read in some rounds
        traffic_start();
        clk_wait(rng.range(200, 600));
        open_window(1'b1, 32, 1'b1, 0);
        length = rng.range(8, 12);
        presetn_marker = pclk_edges;
        fork
          begin
            if (round % 2 == 0)
              read_counter(rng.range(0, 4), value, abandoned);
          end
          begin
            if (round % 2 == 0)
              repeat (rng.range(1, 4))
                @(posedge pclk);
            pulse_presetn(length);
          end
          begin
            // An access whose setup phase begins while the reset is in effect waits for its end
            if (round < 2) begin
              wait_pclk_reset_effect();
              @(posedge pclk);
              #(pclk_drive);
              apb_slot_time = $realtime;
              expect_register(CTRL, 0);
            end
          end
        join

        // An access whose setup phase begins in the first cycle after the reset ends
        wait_pclk_reset_end();
        #(pclk_drive);
        apb_slot_time = $realtime;
        expect_register(CTRL, 0);
        expect_register(FLOW_LIMIT, 32);
        expect_register(GAP_UNIT, 0);

        // The reset values reach the clk domain, so desc_ready falls and stays low
        begin
          int n;
          n = 0;
          clk_align();
          while (desc_ready !== 1'b0 && n < 400) begin
            clk_step();
            n++;
          end
          if (n >= 400)
            fail("desc_ready still high 400 clocks after apb_presetn ended");
        end
        clk_wait(4);
        expect_ready_low = 1'b1;
        ready_mode = 0;
        drain();
        clk_wait(100);
        check_counters_exact();
        close_window();

        // Slot state was kept: flows continue under the new configuration
        limit = rng.range(4, 30);
        unit = rng.range(0, 12);
        apb_write(FLOW_LIMIT, limit);
        apb_write(GAP_UNIT, unit);
        wait_applied();
        model.limit = limit;
        model.unit = unit;
        expect_ready_low = 1'b0;
        apb_write(CTRL, 1);
        wait_applied();
        wait_desc_ready(3000, "after enable following apb_presetn");
        clk_wait(rng.range(300, 900));
        traffic_stop();
        drain();
        check_counters_exact();
        ready_mode = 1;
      end
      ready_mode = 0;
      drain();
      for (int s = 0; s < 128; s++)
        close_slot(s);
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Runs 8 and 9: resets at their minimum length, swept over clock-crossing transfers

    // After rst_n the clk copy returns to the register values: prove it with one flow at the limit
    task check_after_rst_n(string where);
      int slot;
      bit [31:0] status;
      wait_desc_ready(3000, where);
      model.limit = int'(reg_limit);
      model.unit = int'(reg_unit);
      model.limit_window = 1'b0;
      model.limit_announced = 1'b0;
      model.unit_window = 1'b0;
      slot = rng.range(0, 1023);
      while (model.count[slot] != 0)
        slot = rng.range(0, 1023);
      fill_slot(slot, int'(reg_limit) - 1);
      send_desc(make_with_gap(slot, random_gap(), 1'b0));
      if (model.count[slot] != 0)
        fail("bench: flow at the limit did not end in the model");
      send_desc(make_with_gap(slot, random_gap(), 1'b0));
      drain();
    endtask

    // One flow ended on each bank, on consecutive clocks from the first that the engine accepts.
    // From a random start, a register that rst_n failed to clear on a bank's path to the export
    // shows here, before other traffic can overwrite it. The descriptors have a generator of their
    // own, so the run's other draws stay as they were.
    task end_flow_each_bank();
      Random start_rng;
      int slot;
      start_rng = new(64'(seed) * 64'd104_729 + 64'd3);
      for (int bank = 0; bank < BANKS; bank++) begin
        slot = start_rng.range(0, SLOTS / BANKS - 1) * BANKS + bank;
        send_desc(make_descriptor(start_rng.word(), slot, start_rng.range(0, 2047), start_rng.range(0, 1) == 1,
                                  1'b1));
      end
      drain();
    endtask

    task test_reset_sweep();
      int limit;
      int offset_clk;
      int sweep_clk;
      int sweep_pclk;
      bit [31:0] value;

      sweep_clk = 120;
      sweep_pclk = 12;
      void'($value$plusargs("sweep_clk=%d", sweep_clk));
      configure(rng.range(2, 31), rng.range(0, 8), 1'b1);
      ready_mode = 0;
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;

      // rst_n at every clk cycle of a configuration transfer
      for (int offset = -4; offset < sweep_clk; offset++) begin
        drain();
        limit = int'(reg_limit);
        while (limit == int'(reg_limit))
          limit = rng.range(2, 31);
        pclk_align();
        fork
          apb_write(FLOW_LIMIT, limit);
          begin
            repeat (offset + 4)
              @(posedge clk);
            #(clk_drive);
            desc_slot_time = $realtime;
            pulse_rst_n(8);
          end
        join
        wait_clk_reset_end();
        check_after_rst_n($sformatf("rst_n %0d clocks into a configuration transfer", offset));
        expect_register(FLOW_LIMIT, limit);
        wait_applied();
      end

      // apb_presetn at every pclk cycle of a configuration transfer
      for (int offset = 0; offset < sweep_pclk; offset++) begin
        drain();
        limit = rng.range(2, 31);
        pclk_align();
        fork
          begin
            logic err;
            bit abandoned;
            int waits;
            apb_access(1'b1, FLOW_LIMIT, limit, value, err, abandoned, waits);
          end
          begin
            repeat (offset)
              @(posedge pclk);
            pulse_presetn(8);
          end
        join
        wait_pclk_reset_end();
        @(posedge pclk);
        #(pclk_drive);
        apb_slot_time = $realtime;
        expect_register(FLOW_LIMIT, 32);
        expect_register(CTRL, 0);
        expect_register(GAP_UNIT, 0);
        begin
          int n;
          n = 0;
          clk_align();
          while (desc_ready !== 1'b0 && n < 400) begin
            clk_step();
            n++;
          end
          if (n >= 400)
            fail("desc_ready still high 400 clocks after apb_presetn ended");
        end
        model.limit = 32;
        model.unit = 0;
        configure(rng.range(2, 31), rng.range(0, 8), 1'b1);
        check_after_rst_n($sformatf("apb_presetn %0d pclk cycles into a configuration transfer", offset));
      end

      // Both resets together, at random offsets from each other, with traffic running
      traffic_setup_mixed();
      for (int round = 0; round < 6; round++) begin
        ready_mode = 1;
        traffic_start();
        clk_wait(rng.range(100, 400));
        offset_clk = rng.range(0, 40);
        traffic_on = 1'b0;
        withdraw_in_reset = 1'b1;
        fork
          pulse_presetn(8);
          begin
            clk_wait(offset_clk);
            pulse_rst_n(8);
          end
        join
        wait_clk_reset_end();
        wait_pclk_reset_end();
        traffic_stop();
        withdraw_in_reset = 1'b0;
        ready_mode = 0;
        clk_wait(300);
        expect_register(CTRL, 0);
        expect_register(FLOW_LIMIT, 32);
        expect_register(GAP_UNIT, 0);
        check_counters_exact();
        model.limit = 32;
        model.unit = 0;
        model.limit_window = 1'b0;
        model.limit_announced = 1'b0;
        model.unit_window = 1'b0;
        configure(rng.range(2, 31), rng.range(0, 8), 1'b1);
        check_after_rst_n("both resets");
        drain();
        check_counters_exact();
      end
    endtask

    task test_counter_sweep();
      int sweep_clk;
      int sweep_pclk;
      int which;
      int amount;
      longint start;
      longint expected;
      bit [31:0] value;
      bit abandoned;
      int lead;
      int length;
      int pclk_cycles;
      longint fall_edge;
      bit read_done;

      sweep_clk = 130;
      sweep_pclk = 14;
      void'($value$plusargs("sweep_clk=%d", sweep_clk));
      configure(rng.range(2, 31), rng.range(0, 8), 1'b1);
      traffic_setup_mixed();
      ready_mode = 0;

      // rst_n at every clk cycle of a counter read: the value read is whole (before or after the clear)
      for (int offset = 0; offset < sweep_clk; offset++) begin
        which = offset % 4;
        amount = rng.range(40, 300);
        start = count_desc;
        traffic_start();
        while (count_desc < start + amount)
          clk_step();
        traffic_stop();
        drain();
        clk_wait(8);
        expected = counter_low(which);
        if (counter_high(which) != expected)
          fail("bench: counter not settled before the read");
        pclk_align();
        fork
          begin
            read_counter(which, value, abandoned);
            if (abandoned)
              fail("counter read abandoned at rst_n");
            else if (value != expected && value != 0)
              fail($sformatf("%s read %h across rst_n %0d clocks into the read: neither %h nor 0",
                             counter_name(which), value, offset, expected));
          end
          begin
            repeat (offset)
              @(posedge clk);
            #(clk_drive);
            desc_slot_time = $realtime;
            pulse_rst_n(8);
          end
        join
        wait_clk_reset_end();
        check_after_rst_n($sformatf("rst_n %0d clocks into a counter read", offset));
      end

      // apb_presetn at every pclk cycle of a counter read: the read is abandoned and the next one works
      for (int offset = 0; offset < sweep_pclk; offset++) begin
        which = offset % 5;
        traffic_start();
        clk_wait(rng.range(100, 300));
        traffic_stop();
        drain();
        clk_wait(8);
        expected = counter_low(which);
        pclk_align();
        fork
          begin
            read_counter(which, value, abandoned);
          end
          begin
            repeat (offset)
              @(posedge pclk);
            pulse_presetn(8);
          end
        join
        wait_pclk_reset_end();
        read_counter(which, value, abandoned);
        if (!abandoned && value != expected)
          fail($sformatf("%s reads %h after apb_presetn, expected %h", counter_name(which), value, expected));
        expect_register(CTRL, 0);
        model.limit = 32;
        model.unit = 0;
        configure(rng.range(2, 31), rng.range(0, 8), 1'b1);
      end

      // Counter reads begun while rst_n holds the clk domain in reset
      for (int round = 0; round < 10; round++) begin
        which = round % 5;
        if (round < 5) begin
          lead = rng.range(4, 6);
          length = 8;
        end else begin
          lead = rng.range(4, 24);
          length = rng.range(lead + 2, lead + 120);
        end
        traffic_start();
        clk_wait(rng.range(100, 300));
        traffic_stop();
        drain();
        clk_wait(8);
        expected = counter_low(which);

        // The setup phase starts pclk_cycles after this point, with lead clk edges of rst_n low before it
        pclk_align();
        pclk_cycles = ((lead + 3) * period_ps + 9999) / 10000;
        fall_edge = -1;
        read_done = 1'b0;
        fork
          begin
            real setup_time;
            int left;
            setup_time = $realtime + 10.0 * pclk_cycles;
            left = 0;
            for (int n = 0; n < 1000; n++) begin
              clk_step();
              left = int'($floor((setup_time - 0.05 - ($realtime - clk_drive)) / (period_ps * 0.001)));
              if (left <= lead)
                break;
            end
            if (left != lead)
              fail($sformatf("bench: rst_n placed %0d clocks before the read, not %0d", left, lead));
            fall_edge = clk_edges;
            pulse_rst_n(length);
          end
          begin
            repeat (pclk_cycles)
              @(posedge pclk);
            #(pclk_drive);
            apb_slot_time = $realtime;
            if (fall_edge < 0 || rst_n !== 1'b0 || !clk_in_reset || clk_edges - fall_edge < 4)
              fail($sformatf("bench: read of %s not begun inside rst_n (%0d clocks after it fell)",
                             counter_name(which), clk_edges - fall_edge));
            read_counter(which, value, abandoned);
            read_done = 1'b1;

            // Nothing is offered until the read completes, so every counter reads 0 after the reset
            if (abandoned)
              fail($sformatf("read of %s begun %0d clocks into rst_n abandoned", counter_name(which), lead));
            else if (value !== 0)
              fail($sformatf("%s read %0d after rst_n (read begun %0d clocks into a reset of %0d), expected 0, was %0d before",
                             counter_name(which), value, lead, length, expected));
          end
          begin
            // apb_pready is set at one pclk edge and seen at the next, so the edge that set it
            // must already follow three clk edges with rst_n high
            int high_at_set;
            repeat (pclk_cycles + 1)
              @(posedge pclk);
            high_at_set = rst_high_edges;
            while (!read_done) begin
              @(posedge pclk);
              if (read_done)
                break;
              if (apb_pready === 1'b1) begin
                if (high_at_set < 3)
                  fail($sformatf("apb_pready high in a read of %s begun inside rst_n, %0d clk edges after rst_n rose",
                                 counter_name(which), high_at_set));
                break;
              end
              high_at_set = rst_high_edges;
            end
          end
        join
        wait_clk_reset_end();
        check_after_rst_n($sformatf("counter read begun %0d clocks into rst_n", lead));
      end
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 10: long random mix

    task test_mixed();
      configure(rng.range(4, 32), rng.range(0, 10), 1'b1);
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;
      gen_slot_lo = 0;
      gen_slot_hi = 255;
      gen_end_per_mille = 25;
      gen_idle_per_mille = 80;
      gen_run_max = 6;
      ready_mode = 3;
      ready_per_mille = 750;
      traffic_start();
      for (int round = 0; round < 12; round++) begin
        clk_wait(rng.range(500, 1500));
        if (rng.chance(300)) begin
          ready_mode = 0;
          change_config(rng.chance(500) ? FLOW_LIMIT : GAP_UNIT, rng.range(1, 32));
          ready_mode = 3;
        end
        check_counters();
      end
      traffic_stop();
      ready_mode = 0;
      drain();
      check_counters_exact();
    endtask

    //--------------------------------------------------------------------------
    // Run 11: the descriptor cases of tests/cases, each from a clean reset

    // Fields of the case line being read: key=value, or a bare key that stands for 1
    bit [63:0] line_fields [string];
    string case_where = "";
    int case_checks = 0;

    function void case_error(string message);
      fail($sformatf("%s: %s", case_where, message));
    endfunction

    // Words of a line up to its comment; spaces and control characters separate them
    function void split_line(string line, output string words [$]);
      int stop;
      int start;
      bit [7:0] c;
      words.delete();
      stop = line.len();
      for (int i = 0; i < line.len() && stop == line.len(); i++)
        if (line.getc(i) == "#")
          stop = i;
      start = -1;
      for (int i = 0; i <= stop; i++) begin
        c = i < stop ? line.getc(i) : " ";
        if (c <= " ") begin
          if (start >= 0)
            words.push_back(line.substr(start, i - 1));
          start = -1;
        end else if (start < 0) begin
          start = i;
        end
      end
    endfunction

    // Decimal, or hexadecimal after 0x
    function bit parse_number(string text, output bit [63:0] value);
      int first;
      int base;
      int digit;
      byte c;
      value = 0;
      base = 10;
      first = 0;
      if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
        base = 16;
        first = 2;
      end
      if (text.len() <= first || text.len() - first > (base == 16 ? 16 : 19))
        return 0;
      for (int i = first; i < text.len(); i++) begin
        c = text.getc(i);
        if (c >= "0" && c <= "9")
          digit = c - "0";
        else if (base == 16 && c >= "a" && c <= "f")
          digit = c - "a" + 10;
        else if (base == 16 && c >= "A" && c <= "F")
          digit = c - "A" + 10;
        else
          return 0;
        value = value * 64'(base) + 64'(digit);
      end
      return 1;
    endfunction

    // Fields of words[1:$] into line_fields; each key must be one of the allowed ones
    function bit read_fields(string words [$], string allowed [$]);
      string key;
      bit [63:0] value;
      int split;
      bit known;
      line_fields.delete();
      for (int i = 1; i < words.size(); i++) begin
        split = -1;
        for (int j = 0; j < words[i].len() && split < 0; j++)
          if (words[i].getc(j) == "=")
            split = j;
        if (split < 0) begin
          key = words[i];
          value = 1;
        end else begin
          key = words[i].substr(0, split - 1);
          if (!parse_number(words[i].substr(split + 1, words[i].len() - 1), value)) begin
            case_error($sformatf("bad number in %s", words[i]));
            return 0;
          end
        end
        known = 1'b0;
        foreach (allowed[k])
          if (allowed[k] == key)
            known = 1'b1;
        if (!known || line_fields.exists(key)) begin
          case_error($sformatf("unknown or repeated field %s", words[i]));
          return 0;
        end
        line_fields[key] = value;
      end
      return 1;
    endfunction

    function bit [63:0] field(string key, bit [63:0] default_value);
      return line_fields.exists(key) ? line_fields[key] : default_value;
    endfunction

    function bit fields_present(string required [$]);
      foreach (required[i])
        if (!line_fields.exists(required[i])) begin
          case_error($sformatf("field %s missing", required[i]));
          return 0;
        end
      return 1;
    endfunction

    function bit fields_in_range(string keys [$], bit [63:0] maximum [$]);
      foreach (keys[i])
        if (field(keys[i], 0) > maximum[i]) begin
          case_error($sformatf("%s=%0d is out of range (at most %0d)", keys[i], field(keys[i], 0), maximum[i]));
          return 0;
        end
      return 1;
    endfunction

    function bit [11:0] register_address(string name, output bit known);
      known = 1'b1;
      case (name)
        "CTRL": return CTRL;
        "FLOW_LIMIT": return FLOW_LIMIT;
        "GAP_UNIT": return GAP_UNIT;
        "STATUS": return STATUS;
        "DESC_COUNT": return DESC_COUNT;
        "VECTOR_COUNT": return VECTOR_COUNT;
        "FLAG_END_COUNT": return FLAG_END_COUNT;
        "LIMIT_END_COUNT": return LIMIT_END_COUNT;
        "STALL_COUNT": return STALL_COUNT;
        default: known = 1'b0;
      endcase
      return 0;
    endfunction

    // Descriptors taken before a configuration line may still be in the engine and could use either
    // value, so the change waits until every vector has left and the stream has been idle a while
    task case_config(string words [$]);
      bit [63:0] limit;
      bit [63:0] unit;
      bit refused;
      if (!read_fields(words, '{"limit", "gap_unit"}))
        return;
      if (line_fields.size() == 0) begin
        case_error("configuration line with no field");
        return;
      end
      if (!fields_in_range('{"limit", "gap_unit"}, '{64'hFFFF_FFFF, 64'hFFFF_FFFF}))
        return;
      drain();
      refused = 1'b0;
      if (line_fields.exists("limit")) begin
        limit = line_fields["limit"];
        refused = limit < 1 || limit > MAX_RECORDS;
        apb_write(FLOW_LIMIT, 32'(limit), refused);
      end
      if (line_fields.exists("gap_unit")) begin
        unit = line_fields["gap_unit"];
        apb_write(GAP_UNIT, 32'(unit));
      end
      wait_applied();
      if (line_fields.exists("limit") && !refused)
        model.limit = int'(limit);
      if (line_fields.exists("gap_unit"))
        model.unit = int'(unit & 64'h1F);
    endtask

    task case_check(string words [$]);
      string name;
      bit [63:0] expected;
      bit [31:0] value;
      bit [11:0] addr;
      bit known;
      bit abandoned;
      int split;
      split = -1;
      if (words.size() == 2)
        for (int j = 0; j < words[1].len() && split < 0; j++)
          if (words[1].getc(j) == "=")
            split = j;
      if (split <= 0) begin
        case_error("check takes one NAME=VALUE");
        return;
      end
      name = words[1].substr(0, split - 1);
      addr = register_address(name, known);
      if (!known) begin
        case_error($sformatf("no register %s", name));
        return;
      end
      if (!parse_number(words[1].substr(split + 1, words[1].len() - 1), expected) || expected > 64'hFFFF_FFFF) begin
        case_error($sformatf("bad value in %s", words[1]));
        return;
      end

      drain();
      if (addr >= DESC_COUNT)
        read_counter((addr - DESC_COUNT) / 4, value, abandoned);
      else
        apb_read(addr, value);
      case_checks++;
      if (value != expected)
        case_error($sformatf("%s reads %0d, the case expects %0d", name, value, expected));
    endtask

    task case_line(string words [$]);
      bit [63:0] value;
      bit [63:0] cycles;
      bit [31:0] ts;
      case (words[0])
        "config": case_config(words);
        "desc": begin
          if (!read_fields(words, '{"slot", "ts", "len", "dir", "end"}))
            return;
          if (!fields_present('{"slot"}) || !fields_in_range('{"slot", "ts", "len", "dir", "end"},
                                                              '{SLOTS - 1, 64'hFFFF_FFFF, 64'h3FFF, 1, 1}))
            return;
          send_desc(make_descriptor(32'(field("ts", 0)), int'(field("slot", 0)), int'(field("len", 64)),
                                    field("dir", 0) == 1, field("end", 0) == 1));
        end
        "raw": begin
          if (words.size() != 2 || !parse_number(words[1], value)) begin
            case_error("raw takes one 64-bit word");
            return;
          end
          send_desc(value);
        end
        "run": begin
          if (!read_fields(words, '{"slot", "ts", "step", "len", "dir", "count"}))
            return;
          if (!fields_present('{"slot", "count"}) || !fields_in_range('{"slot", "ts", "step", "len", "dir", "count"},
                                                                       '{SLOTS - 1, 64'hFFFF_FFFF, 64'hFFFF_FFFF, 64'h3FFF, 1, 100000}))
            return;
          ts = 32'(field("ts", 0));
          for (int i = 0; i < int'(field("count", 0)); i++) begin
            send_desc(make_descriptor(ts, int'(field("slot", 0)), int'(field("len", 64)), field("dir", 0) == 1, 1'b0));
            ts += 32'(field("step", 1));
          end
        end
        "idle": begin
          if (words.size() != 2 || !parse_number(words[1], cycles) || cycles > 100000) begin
            case_error("idle takes a number of clocks");
            return;
          end
          clk_align();
          clk_wait(int'(cycles));
        end
        "exp_ready": begin
          if (words.size() != 3 || !parse_number(words[1], value) || value != 0 || !parse_number(words[2], cycles)
              || cycles > 100000) begin
            case_error("exp_ready takes 0 and a number of clocks");
            return;
          end
          clk_align();
          if (cycles > 0 && clk_edges + longint'(cycles) > ready_low_until) begin
            ready_low_until = clk_edges + longint'(cycles);
            exp_ready = 1'b0;
          end
        end
        "check": case_check(words);
        default: case_error($sformatf("unknown line %s", words[0]));
      endcase
    endtask

    task replay_case(string name);
      int file;
      int number;
      string line;
      string words [$];
      longint start_edge;
      longint start_vectors;
      longint start_backlog;
      int start_errors;

      file = $fopen(name, "r");
      if (file == 0) begin
        fail($sformatf("cannot open case %s", name));
        return;
      end
      start_edge = clk_edges;
      start_vectors = vectors_checked;
      start_backlog = drain_total_clocks;
      start_errors = errors;
      case_checks = 0;
      number = 0;
      while ($fgets(line, file) > 0) begin
        number++;
        case_where = $sformatf("%s line %0d", name, number);
        split_line(line, words);
        if (words.size() > 0)
          case_line(words);
      end
      $fclose(file);

      case_where = name;
      drain();
      check_counters_exact();
      if (count_desc == 0)
        case_error("no descriptor in the case");
      $display("case %s: %0d descriptors, %0d vectors, %0d register checks, %0d clocks (%0d with a backlog at the port), %s",
               name, count_desc, vectors_checked - start_vectors, case_checks, clk_edges - start_edge,
               drain_total_clocks - start_backlog, errors == start_errors ? "pass" : "FAIL");
    endtask

    // Clean start for a case: both resets, registers at their reset values, then enable
    task case_start(bit after_case);
      if (after_case) begin
        fork
          pulse_presetn(8);
          pulse_rst_n(8);
        join
        wait_clk_reset_end();
        wait_pclk_reset_end();
      end
      ready_mode = 0;
      ready_low_until = 0;
      model.limit = 32;
      model.unit = 0;
      model.limit_window = 1'b0;
      model.limit_announced = 1'b0;
      model.unit_window = 1'b0;
      apb_write(CTRL, 1);
      wait_applied();
      wait_desc_ready(3000, "at the start of a case");
    endtask

    // The index lists one case a line, relative to its own folder; +case=FILE replays one file instead
    task test_cases();
      string index;
      string folder;
      string single;
      string line;
      string words [$];
      string names [$];
      int file;

      index = "tests/cases/bench_cases.list";
      void'($value$plusargs("cases=%s", index));
      if ($value$plusargs("case=%s", single)) begin
        names.push_back(single);
      end else begin
        folder = "";
        for (int i = index.len() - 1; i >= 0 && folder == ""; i--)
          if (index.getc(i) == "/")
            folder = index.substr(0, i);
        file = $fopen(index, "r");
        if (file == 0) begin
          fail($sformatf("cannot open the case index %s", index));
          return;
        end
        while ($fgets(line, file) > 0) begin
          split_line(line, words);
          if (words.size() == 1)
            names.push_back({folder, words[0]});
          else if (words.size() > 1)
            fail($sformatf("case index %s: one file a line, found \"%s\"", index, line));
        end
        $fclose(file);
      end
      if (names.size() == 0)
        fail("no case to replay");

      drain_rate_check = 1'b1;
      foreach (names[i]) begin
        case_start(i > 0);
        replay_case(names[i]);
      end
      drain_rate_check = 1'b0;
      $display("cases: %0d replayed, %0d clocks with a backlog at the port, %0d of them without a beat",
               names.size(), drain_total_clocks, drain_total_gaps);
    endtask

    //--------------------------------------------------------------------------
    // Run 12: STALL_COUNT with descriptors held while the engine is disabled

    longint stall_mark_value = 0;
    longint stall_mark_low = 0;
    longint stall_mark_unsure = -1;
    int stall_mark_epoch = -1;
    longint stall_mark_setup = -1;
    int stall_exact_checks = 0;

    // A descriptor put on the port, to stay there until it is taken
    task hold_desc(bit [63:0] d);
      if (desc_request_serial != desc_done_serial)
        fail("bench: descriptor offered while another is open");
      desc_request = d;
      desc_request_serial++;
      wait (desc_valid === 1'b1 && desc_data === d);
    endtask

    task wait_taken();
      wait (desc_done_serial == desc_request_serial);
    endtask

    task wait_enable_sure(string why);
      int n;
      clk_align();
      n = 0;
      while (clk_enable() == ENABLE_UNSURE) begin
        clk_step();
        n++;
        if (n > 2000) begin
          fail($sformatf("bench: clk copy of enable still unsure after %0d clocks (%s)", n, why));
          return;
        end
      end
    endtask

    function bit [63:0] one_record_flow();
      int slot;
      slot = rng.range(0, 1023);
      while (model.count[slot] != 0)
        slot = rng.range(0, 1023);
      return make_with_gap(slot, 0, 1'b1);
    endfunction

    // Read STALL_COUNT while the bench's count stands still. With no unsure clock since rst_n the
    // value must equal the count; otherwise, with no unsure clock since the previous read here, it
    // must have risen by exactly the clocks counted since then. The read's range is checked anyway.
    task check_stalls(string where);
      bit [31:0] value;
      bit abandoned;
      longint low;
      longint unsure;
      string verdict;

      low = stall_low;
      unsure = stall_high - stall_low;
      clk_wait(COUNTER_LAG);
      read_counter(STALLS, value, abandoned);
      if (abandoned) begin
        fail($sformatf("read of STALL_COUNT %s abandoned", where));
        return;
      end
      if (stall_low != low || stall_high - stall_low != unsure)
        fail($sformatf("bench: stall count moved during the read %s", where));
      stall_mark_setup = apb_setup_clk_edge;

      verdict = $sformatf("within %0d to %0d", stall_low, stall_high);
      if (unsure == 0) begin
        stall_exact_checks++;
        verdict = $sformatf("exactly %0d", stall_low);
        if (longint'(value) != stall_low)
          fail($sformatf("STALL_COUNT reads %0d %s, expected exactly %0d", value, where, stall_low));
      end else if (stall_mark_epoch == reset_epoch && unsure == stall_mark_unsure) begin
        stall_exact_checks++;
        verdict = $sformatf("exactly %0d more than %0d", stall_low - stall_mark_low, stall_mark_value);
        if (longint'(value) - stall_mark_value != stall_low - stall_mark_low)
          fail($sformatf("STALL_COUNT rose by %0d %s, expected exactly %0d",
                         longint'(value) - stall_mark_value, where, stall_low - stall_mark_low));
      end
      $display("stalls %s: STALL_COUNT %0d, expected %s", where, value, verdict);
      stall_mark_value = longint'(value);
      stall_mark_low = stall_low;
      stall_mark_unsure = unsure;
      stall_mark_epoch = reset_epoch;
    endtask

    // Checks the last read against the clocks held since the clk domain left rst_n. In the clock in
    // which it leaves, the clk copy of enable is still at its reset value, so that clock never counts
    // and the read is at most one less than the clocks held. Release 1.0 counted every one of them.
    task check_stalls_left_out(string where);
      longint limit;

      if (!held_at_end)
        fail($sformatf("bench: no descriptor held when the clk domain left rst_n (%s)", where));
      if (stall_mark_epoch != reset_epoch)
        fail($sformatf("bench: rst_n since the read of STALL_COUNT %s", where));
      if (stall_mark_setup - COUNTER_LAG < held_last_edge + 2)
        fail($sformatf("bench: read of STALL_COUNT %s begun %0d clocks after the last held clock",
                       where, stall_mark_setup - held_last_edge));

      limit = held_since_end - 1;
      if (stall_mark_value > limit)
        fail($sformatf("STALL_COUNT reads %0d %s, so it counts the clock in which the clk domain left rst_n (at most %0d of the %0d clocks held since then)",
                       stall_mark_value, where, limit, held_since_end));
      $display("stalls %s: STALL_COUNT %0d, at most %0d of %0d held clocks", where, stall_mark_value, limit,
               held_since_end);
    endtask

    task test_stalls();
      gen_min_frames = 1'b0;
      gen_global_time = 1'b0;
      gen_slot_list.delete();
      gen_run_max = 1;
      gen_idle_per_mille = 0;
      ready_mode = 0;

      // Enable 0 from the start, then rst_n: a descriptor held all along is no stall
      wait_enable_sure("after the start-up resets");
      expect_ready_low = 1'b1;
      hold_desc(one_record_flow());
      clk_wait(rng.range(300, 500));
      check_stalls("with enable 0 after the start-up resets");
      pulse_rst_n(rng.range(8, 16));
      wait_clk_reset_end();
      clk_wait(SWEEP_CLOCKS + rng.range(100, 300));
      check_stalls("with enable 0 after rst_n");

      // Enable with the descriptor held
      expect_ready_low = 1'b0;
      apb_write(CTRL, 1);
      wait_applied();
      wait_taken();
      check_stalls("after enable");

      // Export held low until the queues are full, then enable 0 with descriptors still offered
      gen_slot_lo = 0;
      gen_slot_hi = 1023;
      gen_end_per_mille = 1000;
      ready_mode = 2;
      traffic_start();
      clk_wait(rng.range(800, 1200));
      if (desc_ready !== 1'b0)
        fail("desc_ready still high with exp_ready held low");
      check_counters();
      apb_write(CTRL, 0);
      wait_applied();
      clk_wait(2);
      expect_ready_low = 1'b1;
      check_stalls("with enable 0 and the export full");
      clk_wait(rng.range(300, 500));
      check_stalls("with enable 0 and the export full, later");

      // The export drains while the descriptor stays on the port
      ready_mode = 0;
      drain();
      check_stalls("with enable 0 and the export drained");

      // Enable 0 in mid-traffic with the export free
      expect_ready_low = 1'b0;
      apb_write(CTRL, 1);
      wait_applied();
      wait_desc_ready(2000, "after enable returned to 1");
      gen_slot_hi = 255;
      gen_end_per_mille = 30;
      clk_wait(rng.range(300, 600));
      apb_write(CTRL, 0);
      wait_applied();
      clk_wait(2);
      expect_ready_low = 1'b1;
      drain();
      check_stalls("with enable 0 in mid-traffic");
      clk_wait(rng.range(200, 400));
      check_stalls("with enable 0 in mid-traffic, later");
      expect_ready_low = 1'b0;
      apb_write(CTRL, 1);
      wait_applied();
      traffic_stop();
      drain();

      // rst_n with enable 1 and a descriptor held through it: it counts once the clk copy is back
      fork
        pulse_rst_n(rng.range(8, 16));
        begin
          wait (clk_in_reset);
          hold_desc(one_record_flow());
        end
      join
      wait_clk_reset_end();
      wait_taken();
      drain();
      check_stalls("after rst_n with enable 1");
      check_stalls_left_out("after rst_n with enable 1");
      check_counters_exact();
      $display("stalls: %0d exact reads of STALL_COUNT", stall_exact_checks);
    endtask

    //--------------------------------------------------------------------------
    // Run apb_abandon: a transfer set up right after apb_presetn has cut another

    int abandon_rounds = 0;
    int abandon_telling = 0;
    int abandon_telling_kind [NEXT_KINDS];
    int abandon_before_effect = 0;
    int abandon_max_waits = 0;

    function string next_name(int kind);
      case (kind)
        NEXT_COUNTER: return "counter read";
        NEXT_CTRL_READ: return "CTRL read";
        NEXT_UNMAPPED: return "unmapped read";
        NEXT_REFUSED_WRITE: return "refused write";
        default: return "CTRL write";
      endcase
    endfunction

    // Values a counter read may return now
    function void counter_bounds(int which, longint setup_edge, output longint low, output longint high);
      longint low_edge;
      low_edge = setup_edge - COUNTER_LAG;
      low = 0;
      if (low_edge > 0 && history_edge[low_edge % HISTORY] == low_edge && history_epoch[low_edge % HISTORY] == reset_epoch)
        low = counter_low_history[which][low_edge % HISTORY];
      high = counter_high(which);
    endfunction

    // Counter farthest from another in count
    function int farthest_counter(int which);
      longint distance;
      longint best;
      int pick;
      best = -1;
      pick = DESC;
      for (int i = 0; i < 5; i++) begin
        if (i == which)
          continue;
        distance = counter_low(i) - counter_low(which);
        if (distance < 0)
          distance = -distance;
        if (distance > best) begin
          best = distance;
          pick = i;
        end
      end
      return pick;
    endfunction

    // A read of counter first, a FLOW_LIMIT write of first_data (CUT_LIMIT_WRITE) or a FLOW_LIMIT
    // read (CUT_LIMIT_READ) is held for held access cycles, and then apb_presetn falls and psel drops
    // before edge 0. The next transfer is set up right after edge 0, while the reset has not yet
    // acted. With apb_drive_through_reset the cut transfer is still driven at edge 0, in its access
    // phase or, with in_setup, in its setup phase.
    task abandon_round(int first, int held, bit [31:0] first_data, int next_kind, bit in_setup = 1'b0);
      bit [31:0] rdata;
      logic err;
      bit abandoned;
      int waits;
      int length;
      int second;
      int wait_limit;
      bit write;
      bit [11:0] addr;
      bit [31:0] wdata;
      bit first_err;
      bit [31:0] ctrl_before;
      bit [31:0] ctrl_after;
      bit before_effect;
      bit after_end;
      bit telling;
      longint first_setup;
      longint first_low;
      longint first_high;
      longint low;
      longint high;
      string cut;
      string cut_name;
      string what;

      length = rng.range(8, 10);
      // DESC_COUNT lies far above the 32 that a cut FLOW_LIMIT read returns
      second = first == CUT_LIMIT_READ ? DESC : farthest_counter(first < 0 ? DESC : first);
      write = 1'b0;
      wdata = 0;
      case (next_kind)
        NEXT_COUNTER: addr = counter_address(second);
        NEXT_CTRL_READ: addr = CTRL;
        NEXT_UNMAPPED: begin
          case (rng.range(0, 2))
            0: addr = 12'h024;
            1: addr = 12'h100;
            default: addr = 12'hFFC;
          endcase
        end
        NEXT_REFUSED_WRITE: begin
          write = 1'b1;
          case (rng.range(0, 3))
            0: begin addr = FLOW_LIMIT; wdata = 0; end
            1: begin addr = FLOW_LIMIT; wdata = 32'h108; end
            2: begin addr = STATUS; wdata = 1; end
            default: begin addr = counter_address(rng.range(0, 4)); wdata = rng.word(); end
          endcase
        end
        default: begin
          write = 1'b1;
          addr = CTRL;
          wdata = 1;
        end
      endcase
      first_err = first == CUT_LIMIT_WRITE && (first_data == 0 || first_data > 32);
      cut_name = first >= 0 ? counter_name(first) : "FLOW_LIMIT";
      if (first == CUT_LIMIT_READ) begin
        first_low = longint'(reg_limit);
        first_high = longint'(reg_limit);
      end
      if (first == CUT_LIMIT_WRITE)
        cut = $sformatf("a write of %h to FLOW_LIMIT", first_data);
      else
        cut = $sformatf("a read of %s", cut_name);
      if (in_setup)
        cut = {cut, " in its setup phase at edge 0"};
      else if (apb_drive_through_reset)
        cut = {cut, $sformatf(" still waiting at edge 0 after %0d access cycles", held)};
      else if (first >= 0)
        cut = {cut, $sformatf(" held %0d access cycles", held)};
      if (apb_drive_through_reset)
        what = $sformatf("%s at %h set up with apb_psel kept high after apb_presetn cut %s", next_name(next_kind),
                         addr, cut);
      else
        what = $sformatf("%s at %h set up right after apb_presetn cut %s", next_name(next_kind), addr, cut);
      ctrl_before = reg_ctrl;
      ctrl_after = 0;
      abandon_rounds++;

      pclk_align();
      fork
        begin
          // A setup phase to be cut is driven in the cycle in which apb_presetn falls
          if (in_setup) begin
            @(posedge pclk);
            #(pclk_drive);
            apb_slot_time = $realtime;
          end
          if (first >= 0)
            apb_access(1'b0, counter_address(first), 0, rdata, err, abandoned, waits);
          else if (first == CUT_LIMIT_READ)
            apb_access(1'b0, FLOW_LIMIT, 0, rdata, err, abandoned, waits);
          else
            apb_access(1'b1, FLOW_LIMIT, first_data, rdata, err, abandoned, waits);
          first_setup = apb_setup_clk_edge;
          if (!abandoned) begin
            fail($sformatf("bench: %s completed before apb_presetn (%0d wait states)", cut, waits));
          end else begin
            apb_access(write, addr, wdata, rdata, err, abandoned, waits);
            before_effect = preset_effect_edge <= presetn_marker || preset_effect_edge == pclk_edges;
            after_end = preset_end_edge > presetn_marker;
            if (first >= 0)
              counter_bounds(first, first_setup, first_low, first_high);
            if (waits > abandon_max_waits)
              abandon_max_waits = waits;
            if (before_effect)
              abandon_before_effect++;

            // Own response only
            wait_limit = length + (next_kind == NEXT_COUNTER ? ABANDON_COUNTER_WAITS : ABANDON_CONFIG_WAITS);
            if (abandoned)
              fail($sformatf("%s: taken as abandoned", what));
            else if (waits > wait_limit)
              fail($sformatf("%s: %0d wait states, more than %0d", what, waits, wait_limit));
            else if (!before_effect && !after_end)
              fail($sformatf("%s: completed while the reset was in effect", what));
            case (next_kind)
              NEXT_COUNTER: begin
                counter_bounds(second, apb_setup_clk_edge, low, high);
                telling = first_err || (first != CUT_LIMIT_WRITE && (first_high < low || first_low > high));
                if (err !== 1'b0)
                  fail($sformatf("%s: pslverr %b", what, err));
                if (longint'(rdata) < low || longint'(rdata) > high)
                  fail($sformatf("%s: %s reads %0d, outside its values %0d to %0d%s", what, counter_name(second),
                                 rdata, low, high,
                                 first != CUT_LIMIT_WRITE && longint'(rdata) >= first_low && longint'(rdata) <= first_high ?
                                 $sformatf(", and within %s's %0d to %0d", cut_name, first_low, first_high) : ""));
              end
              NEXT_CTRL_READ: begin
                telling = first_err || (first != CUT_LIMIT_WRITE && first_low > 1);
                if (err !== 1'b0)
                  fail($sformatf("%s: pslverr %b", what, err));
                if (rdata !== 0 && rdata !== ctrl_before)
                  fail($sformatf("%s: CTRL reads %h, expected 0 or %h", what, rdata, ctrl_before));
              end
              NEXT_UNMAPPED, NEXT_REFUSED_WRITE: begin
                telling = !first_err;
                if (err !== 1'b1)
                  fail($sformatf("%s: pslverr %b, expected 1", what, err));
                if (!write && rdata !== 0)
                  fail($sformatf("%s: read %h, expected 0", what, rdata));
              end
              default: begin
                telling = first_err;
                if (err !== 1'b0)
                  fail($sformatf("%s: pslverr %b", what, err));
                if (err === 1'b0 && !before_effect) begin
                  ctrl_after = wdata;
                  reg_ctrl = wdata;
                  enable_write_open = 1'b1;
                  last_write_pclk = pclk_edges;
                end
              end
            endcase
            if (telling) begin
              abandon_telling++;
              abandon_telling_kind[next_kind]++;
            end
            if (verbose)
              $display("%s: %s: %0d wait states, %s, data %h, pslverr %b", test_name, what, waits,
                       before_effect ? "before the reset's effect" : "after the reset", rdata, err);
          end
        end
        begin
          if (!in_setup) begin
            wait (apb_psel === 1'b1);
            repeat (held)
              @(posedge pclk);
          end
          pulse_presetn(length);
        end
      join

      // Registers after the reset. A CTRL write that completed before the reset acted is cleared.
      wait_pclk_reset_end();
      #(pclk_drive);
      apb_slot_time = $realtime;
      expect_register(CTRL, ctrl_after);
      expect_register(FLOW_LIMIT, 32);
      expect_register(GAP_UNIT, 0);

      apb_write(CTRL, 1);
      wait_applied();
      wait_desc_ready(3000, "after enable following apb_presetn");
      clk_wait(rng.range(150, 400));
    endtask

    task test_apb_abandon();
      int held_max;

      configure(32, 0, 1'b1);
      traffic_setup_mixed();
      ready_mode = 3;
      ready_per_mille = 700;
      traffic_start();
      clk_wait(rng.range(600, 900));

      // A cut read must still be waiting at edge 0, so it is held for fewer cycles than any read took
      check_counters();
      held_max = counter_wait_min - 1 < 6 ? counter_wait_min - 1 : 6;
      if (held_max < 0)
        fail("bench: a counter read took no wait state, so none can be cut");

      // Counter reads cut
      for (int held = 0; held <= held_max; held++)
        for (int kind = 0; kind < NEXT_KINDS; kind++)
          abandon_round((held + kind) % 5, held, 0, kind);

      // Configuration writes cut, accepted and refused
      for (int kind = 0; kind < NEXT_KINDS; kind++) begin
        abandon_round(-1, 0, 32, kind);
        abandon_round(-1, 0, 32'h108, kind);
      end

      traffic_stop();
      ready_mode = 0;
      drain();
      check_counters_exact();
      $display("apb_abandon: %0d rounds, reads cut after 0 to %0d access cycles, %0d in which the cut transfer's response would fail the next one (%0d %0d %0d %0d %0d by kind), %0d completed before the reset took effect, at most %0d wait states",
               abandon_rounds, held_max, abandon_telling, abandon_telling_kind[0], abandon_telling_kind[1],
               abandon_telling_kind[2], abandon_telling_kind[3], abandon_telling_kind[4], abandon_before_effect,
               abandon_max_waits);
      for (int kind = 0; kind < NEXT_KINDS; kind++)
        if (abandon_telling_kind[kind] == 0)
          fail($sformatf("bench: no round in which a %s tells its own response from the cut one's", next_name(kind)));
    endtask

    //--------------------------------------------------------------------------
    // Run apb_cut_setup: as apb_abandon, with the cut transfer driven through edge 0 and the next
    // one set up at once, apb_psel staying high

    task test_apb_cut_setup();
      int held_max;
      int access_rounds;

      configure(32, 0, 1'b1);
      traffic_setup_mixed();
      ready_mode = 3;
      ready_per_mille = 700;
      traffic_start();
      clk_wait(rng.range(600, 900));

      // A cut read must still be waiting at edge 0, which is its access cycle held + 1
      check_counters();
      held_max = counter_wait_min - 1 < 6 ? counter_wait_min - 1 : 6;
      if (held_max < 0)
        fail("bench: a counter read took no wait state, so none can be cut");
      apb_drive_through_reset = 1'b1;

      // Counter reads cut in their access phase
      for (int held = 0; held <= held_max; held++)
        for (int kind = 0; kind < NEXT_KINDS; kind++)
          abandon_round((held + kind) % 5, held, 0, kind);

      // Reads and FLOW_LIMIT writes cut in their setup phase
      access_rounds = abandon_rounds;
      for (int kind = 0; kind < NEXT_KINDS; kind++) begin
        abandon_round(kind, 0, 0, kind, 1'b1);
        abandon_round(CUT_LIMIT_READ, 0, 0, kind, 1'b1);
        abandon_round(CUT_LIMIT_WRITE, 0, 32, kind, 1'b1);
        abandon_round(CUT_LIMIT_WRITE, 0, 32'h108, kind, 1'b1);
      end

      apb_drive_through_reset = 1'b0;
      traffic_stop();
      ready_mode = 0;
      drain();
      check_counters_exact();
      $display("apb_cut_setup: %0d rounds, %0d with a read cut in its access phase after 0 to %0d access cycles and %0d with a transfer cut in its setup phase, %0d in which the cut transfer's response would fail the next one (%0d %0d %0d %0d %0d by kind), %0d completed before the reset took effect, at most %0d wait states",
               abandon_rounds, access_rounds, held_max, abandon_rounds - access_rounds, abandon_telling,
               abandon_telling_kind[0], abandon_telling_kind[1], abandon_telling_kind[2], abandon_telling_kind[3],
               abandon_telling_kind[4], abandon_before_effect, abandon_max_waits);
      for (int kind = 0; kind < NEXT_KINDS; kind++)
        if (abandon_telling_kind[kind] == 0)
          fail($sformatf("bench: no round in which a %s tells its own response from the cut one's", next_name(kind)));
    endtask

    //--------------------------------------------------------------------------
    // Run powerup: both resets from power-up, with a descriptor on the port from time 0

    bit [63:0] powerup_desc;
    longint powerup_taken_edge = -1;
    bit powerup_open = 1'b0;
    longint powerup_closed_clocks = 0;

    // Drawn one by one, so that both simulators draw in the same order
    function void powerup_offer();
      bit [31:0] ts;
      int slot;
      int length;
      bit dir;
      ts = rng.word();
      slot = rng.range(0, SLOTS - 1);
      length = rng.range(0, 2047);
      dir = rng.range(0, 1) == 1;
      powerup_desc = make_descriptor(ts, slot, length, dir, 1'b0, 6'(rng.range(0, 63)));
      desc_valid = 1'b1;
      desc_data = powerup_desc;
    endfunction

    // Closed engine: every counter at 0
    task check_closed(string where);
      bit [31:0] value;
      bit abandoned;
      for (int i = 0; i < 5; i++) begin
        read_counter(i, value, abandoned);
        if (abandoned)
          fail($sformatf("read of %s abandoned", counter_name(i)));
        else if (value !== 0)
          fail($sformatf("%s reads %0d %s, with enable never written, expected 0", counter_name(i), value, where));
      end
      if (count_desc != 0)
        fail($sformatf("descriptor taken %s, with enable never written", where));
    endtask

    // The flow table drops the descriptor after the first transfer that the bench counts. Transfers
    // before the reset has acted are discarded, so it stays on the port through them.
    task powerup_hold();
      while (count_desc == 0)
        clk_step();
      powerup_taken_edge = clk_edges;
      desc_valid = 1'b0;
      desc_data = {rng.word(), rng.word()};
    endtask

    // desc_ready watch until the enable write
    task powerup_watch();
      logic sample;
      while (!powerup_open) begin
        @(posedge clk);
        sample = desc_ready;
        #(clk_drive);
        if (armed && !clk_in_reset && !powerup_open) begin
          powerup_closed_clocks++;
          if (sample !== 1'b0)
            fail($sformatf("desc_ready is %b %0d clocks after rst_n ended, with both resets from power-up and CTRL.enable not yet written",
                           sample, clk_edges - reset_end_edge));
        end
      end
    endtask

    task test_powerup();
      int rst_cycles;
      int limit;
      int unit;
      int slot;
      longint enable_edge;
      bit written;

      $display("powerup: pclk starts at %0.3f ns, descriptor %h on the port from time 0", pclk_phase, powerup_desc);
      fork
        powerup_hold();
        powerup_watch();
      join_none
      rst_cycles = rng.range(8, 11);
      release_resets(rst_cycles, POWERUP_PRESET_PCLK);
      wait (armed && pclk_armed);
      wait (!clk_in_reset && !pclk_in_reset);
      $display("powerup: rst_n held %0d clk cycles, ended at clk edge %0d; apb_presetn held %0d pclk cycles, ended at clk edge %0d",
               rst_cycles, reset_end_edge, POWERUP_PRESET_PCLK, clk_edges);

      // Closed after both resets
      pclk_align();
      expect_register(CTRL, 0);
      expect_register(FLOW_LIMIT, 32);
      expect_register(GAP_UNIT, 0);
      expect_register(STATUS, 0);
      check_closed("after apb_presetn");

      // Still closed after the N and gap unit writes
      limit = 32;
      unit = 0;
      written = rng.chance(750);
      if (written) begin
        limit = rng.range(2, 31);
        unit = rng.range(1, 12);
        apb_write(FLOW_LIMIT, limit);
        apb_write(GAP_UNIT, unit);
        wait_applied();
      end
      clk_wait(rng.range(200, 400));
      check_closed(written ? "after writes of FLOW_LIMIT and GAP_UNIT" : "before the enable write");
      model.limit = limit;
      model.unit = unit;

      // Enable write
      if (powerup_closed_clocks < POWERUP_PRESET_PCLK * 10)
        fail($sformatf("bench: desc_ready watched on only %0d clocks before the enable write", powerup_closed_clocks));
      powerup_open = 1'b1;
      enable_edge = clk_edges;
      apb_write(CTRL, 1);
      wait_applied();
      clk_align();
      for (int n = 0; n < 3000 && powerup_taken_edge < 0; n++)
        clk_step();
      if (powerup_taken_edge < 0) begin
        fail("descriptor on the port since power-up not taken within 3000 clocks of the enable write being applied");
        return;
      end

      // Flow ends at the register N
      slot = slot_of(powerup_desc);
      for (int i = 1; i < limit; i++)
        send_desc(make_with_gap(slot, random_gap(), 1'b0));
      if (model.count[slot] != 0)
        fail("bench: flow from power-up did not end in the model");
      drain();
      if (vectors_checked != 1)
        fail($sformatf("%0d vectors after the flow from power-up, expected 1", vectors_checked));
      check_counters_exact();
      $display("powerup: desc_ready low on %0d clocks out of reset before the enable write, descriptor taken %0d clocks after the write began, flow ended at N = %0d, gap unit %0d",
               powerup_closed_clocks, powerup_taken_edge - enable_edge, limit, unit);
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Main

  Bench bench = null;

  initial begin : main
    longint default_watchdog;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      period_ps = 943;
    clk_drive = 0.2 * period_ps * 0.001;

    rng = new(64'(seed) * 64'd1_000_003 + 64'd17);
    ready_rng = new(64'(seed) * 64'd7_919 + 64'd5);
    model = new();
    pclk_phase = 0.001 * rng.range(0, 9999);
    $display("test %s, seed %0d, clk period %0d ps, pclk phase %0.3f ns", test_name, seed, period_ps, pclk_phase);

    case (test_name)
      "workload": default_watchdog = 200_000;
      "reset_sweep", "counter_sweep": default_watchdog = 2_000_000;
      "apb_abandon": default_watchdog = 200_000;
      "apb_cut_setup": default_watchdog = 200_000;
      "powerup": default_watchdog = 40_000;
      default: default_watchdog = 1_000_000;
    endcase
    watchdog_ns = default_watchdog * period_ps / 943;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));

    // The design's own assertions hold from reset on. A run from a random start
    // state would trip them before the reset has reached every unit, three clock
    // edges after the pin, so they are switched on after the fourth edge.
    $assertoff;
    bench = new();

    // Power-up run: late pclk, descriptor from time 0
    if (test_name == "powerup") begin
      void'($value$plusargs("pclk_start_ns=%f", pclk_start_ns));
      pclk_phase += pclk_start_ns;
      watchdog_ns += longint'(pclk_start_ns);
      bench.powerup_offer();
    end

    fork
      begin
        repeat (4) @(posedge clk);
        $asserton;
      end
      run_clk();
      run_pclk();
      bench.traffic_process();
      ready_process();
      desc_server();
      apb_server();
      rst_server();
      presetn_server();
      begin
        #(1.0 * watchdog_ns);
        fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "reset_sweep", "counter_sweep": bench.start_up(8, 8);
      "powerup": ;
      default: bench.start_up(10, 10);
    endcase

    case (test_name)
      "workload": bench.test_workload();
      "sameslot": bench.test_same_slot();
      "latency": bench.test_latency();
      "bursts": bench.test_bursts();
      "config": bench.test_config();
      "gap": bench.test_gap();
      "resets": bench.test_resets();
      "reset_sweep": bench.test_reset_sweep();
      "counter_sweep": bench.test_counter_sweep();
      "mixed": bench.test_mixed();
      "cases": bench.test_cases();
      "stalls": bench.test_stalls();
      "apb_abandon": bench.test_apb_abandon();
      "apb_cut_setup": bench.test_apb_cut_setup();
      "powerup": bench.test_powerup();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (counter_wait_max > 0)
      $display("counter read wait states: %0d to %0d", counter_wait_min, counter_wait_max);
    finish_run();
  end

endmodule
