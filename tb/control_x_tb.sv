// Unknown values on the control outputs of a gate-level ffe after reset
`timescale 1ns/1ps
module control_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int POWERUP_PRESET_CYCLES = 300;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;

  real clk_ns = 0.943;
  int cycles = 700;
  bit scan_out_as_data;
  bit powerup;

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic [63:0]  desc_data;
  wire          desc_ready;
  wire          exp_valid;
  wire  [255:0] exp_data;
  logic         exp_ready;
  logic         pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;

  ffe dut (.*);

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("cycles=%d", cycles));
    scan_out_as_data = $test$plusargs("scan_out_as_data");
    powerup = $test$plusargs("powerup");
    clk = 0;
    forever #(clk_ns / 2) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // Checks
  // Each output is checked from the first edge of its clock after both resets
  // have ended. exp_data and apb_prdata are data: they are checked only on a
  // beat with exp_valid and on a completed read. scan_out follows the last
  // flop of each chain, which may hold data without a reset, and
  // +scan_out_as_data counts its unknown samples without failing.
  bit checking;
  int clk_edges;
  int x_count [string];
  string first_x [string];

  // Power-up case
  int rst_low_edges;
  bit closed_checking;
  int closed_samples;
  int open_samples;
  string first_open;

  function automatic void unknown(string name, logic [255:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (!x_count.exists(name)) begin
          x_count[name] = 0;
          first_x[name] = $sformatf("%b at %0.1f ns, clk edge %0d", value[bit_index], $realtime, clk_edges);
        end
        x_count[name]++;
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    if (checking) begin
      unknown("desc_ready", desc_ready, 1);
      unknown("exp_valid", exp_valid, 1);
      for (int chain = 0; chain < 16; chain++)
        unknown($sformatf("scan_out[%0d]", chain), scan_out[chain], 1);
      if (exp_valid === 1'b1)
        unknown("exp_data (valid beat)", exp_data, 256);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      unknown("apb_pready", apb_pready, 1);
      unknown("apb_pslverr", apb_pslverr, 1);
      unknown("scan_out[16]", scan_out[16], 1);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
        unknown("apb_prdata (read)", apb_prdata, 32);
    end
  end

  // APB transfers
  int transfers;
  int slave_errors;

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        break;
    end
    if (apb_pslverr === 1'b1)
      slave_errors++;
    transfers++;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Register traffic
  // The engine is enabled at N = 4 and gap unit 2. Then an unmapped address
  // and a write to a read-only register draw pslverr, and every register is
  // read in turn.
  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    // No register access in the power-up case
    wait (apb_presetn === 1'b1 && !powerup);
    apb(1, 12'h004, 32'd4);
    apb(1, 12'h008, 32'd2);
    apb(1, 12'h000, 32'd1);
    forever begin
      apb(0, 12'h100, '0);
      apb(1, 12'h010, 32'hffff_ffff);
      for (int address = 0; address <= 12'h020; address += 4)
        apb(0, address[11:0], '0);
    end
  end

  // Descriptor traffic
  // Eight slots, random lengths and directions, one end flag in eight; the
  // export side takes three beats in four.
  int unsigned timestamp;
  int accepted;
  int beats;

  bit taken;

  always @(posedge clk) begin
    taken = desc_valid && desc_ready === 1'b1;
    if (taken)
      accepted++;
    if (exp_valid === 1'b1 && exp_ready)
      beats++;
  end

  // A descriptor is held until taken. In the power-up case one descriptor
  // stays on the port from time 0.
  always @(negedge clk) begin
    if (!powerup && (!desc_valid || taken)) begin
      if (rst_n === 1'b1 && $urandom_range(1) == 1) begin
        timestamp += $urandom_range(40, 1);
        desc_valid = 1;
        desc_data = {6'd0, 1'($urandom_range(7) == 0), 1'($urandom_range(1)), 14'($urandom_range(1500, 40)),
                     10'($urandom_range(7)), timestamp};
      end else begin
        desc_valid = 0;
        desc_data = {$urandom, $urandom};
      end
    end
    exp_ready = $urandom_range(3) != 0;
  end

  // Resets
  // Both start together from an unknown state and last their minimum of
  // eight cycles of their own clock. The power-up case holds apb_presetn for
  // 300 pclk cycles, past the slot sweep.
  initial begin
    rst_n = 0;
    apb_presetn = 0;
    scan_en = 0;
    scan_in = '0;
    desc_valid = 0;
    desc_data = '0;
    exp_ready = 1;
    // From a drawn start the design's assertions would fire before the
    // reset reaches its units, so they wait for its effect
    if (powerup) begin
      $assertoff;
      desc_valid = 1;
      desc_data = {6'd0, 1'b0, 1'b0, 14'd64, 10'd5, 32'd100};
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (powerup ? POWERUP_PRESET_CYCLES : RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        apb_presetn = 1;
      end
    join
    checking = 1;
    repeat (cycles) @(posedge clk);
    report();
  end

  task automatic report();
    string names [$];
    int failed;
    names = '{"desc_ready", "exp_valid", "apb_pready", "apb_pslverr", "exp_data (valid beat)", "apb_prdata (read)"};
    for (int chain = 0; chain < 17; chain++)
      names.push_back($sformatf("scan_out[%0d]", chain));
    $display("%0d clk cycles checked after reset, %0d descriptors, %0d export beats, %0d APB transfers (%0d with pslverr)",
             cycles, accepted, beats, transfers, slave_errors);
    failed = 0;
    foreach (names[index]) begin
      if (!x_count.exists(names[index]))
        continue;
      if (scan_out_as_data && names[index].substr(0, 7) == "scan_out") begin
        $display("note: %s unknown at %0d samples, first %s", names[index], x_count[names[index]],
                 first_x[names[index]]);
        continue;
      end
      $error("%s unknown at %0d samples, first %s", names[index], x_count[names[index]], first_x[names[index]]);
      failed++;
    end
    if (powerup) begin
      $display("power-up: desc_ready sampled at %0d clk edges from the clk reset's effect, with no enable written",
               closed_samples);
      if (closed_samples == 0) begin
        $error("power-up: desc_ready never sampled");
        failed++;
      end else if (open_samples > 0) begin
        $error("power-up: desc_ready not 0 at %0d samples before any enable write, first %s", open_samples,
               first_open);
        failed++;
      end
    end
    if (failed == 0)
      $display("CONTROL PASS");
    else
      $display("CONTROL FAIL %0d outputs", failed);
    $finish;
  endtask

  // Power-up case: desc_ready held at 0 from the clk reset's effect
  // (the fourth edge that samples rst_n low) to the end of the run
  always @(posedge clk) begin
    if (powerup && closed_checking) begin
      closed_samples++;
      if (desc_ready !== 1'b0) begin
        if (open_samples == 0)
          first_open = $sformatf("%b at %0.1f ns, clk edge %0d", desc_ready, $realtime, clk_edges);
        open_samples++;
      end
    end
    if (rst_n === 1'b0)
      rst_low_edges++;
    if (powerup && rst_low_edges == 4 && !closed_checking) begin
      closed_checking = 1;
      $asserton;
    end
  end

endmodule
