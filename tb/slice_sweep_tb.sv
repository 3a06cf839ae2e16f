module slice_sweep_tb;
  import sf_pkg::*;

  localparam int SETS = 256;
  localparam int FIRST_SWEEP_MAX = 2 * SETS;   // the first sweep clears one set a cycle
  localparam int SWEEP_MIN = 3 * SETS;         // later sweeps take three cycles a set
  localparam int SWEEP_MAX = 4 * SETS;
  localparam int RESTART_SLACK = 24;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 10000;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  real period_ns;
  longint cycle = 0;

  initial begin
    real high_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic [EPOCH_BITS-1:0] epoch_current = '0;
  logic epoch_advance = 1'b0;
  logic stat_sweep_done;
  logic stat_ready;

  filter_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .req_valid        (1'b0),
    .req_line         ('0),
    .req_tag          ('0),
    .cred_req         (),
    .rsp_valid        (),
    .rsp_tag          (),
    .rsp_skip         (),
    .upd_valid        ('0),
    .upd_line         ('0),
    .upd_fill         ('0),
    .upd_epoch        ('0),
    .cred_fill        (),
    .epoch_current    (epoch_current),
    .epoch_advance    (epoch_advance),
    .cfg_enable       (1'b1),
    .stat_sweep_done  (stat_sweep_done),
    .stat_ready       (stat_ready),
    .stat_insert_drop ()
  );

  // SWEEP REPORTS
  bit released = 1'b0;
  longint reports [$];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge core_clk) begin
    if (released) begin
      if ($isunknown(stat_sweep_done)) begin
        fail("stat_sweep_done is unknown");
      end else if (stat_sweep_done) begin
        reports.push_back(cycle);
        $display("cycle %0d: sweep reported", cycle);
      end
    end
  end

  function automatic int reports_between(longint later_than, longint up_to);
    int count = 0;
    foreach (reports[i]) begin
      if (reports[i] > later_than && reports[i] <= up_to) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint first_report_after(longint later_than);
    foreach (reports[i]) begin
      if (reports[i] > later_than) begin
        return reports[i];
      end
    end
    return -1;
  endfunction

  task automatic wait_until(longint last);
    while (cycle < last) begin
      @(posedge core_clk);
    end
  endtask

  // The controller changes epoch_current in the cycle of the advance pulse.
  task automatic advance(output longint at);
    @(posedge core_clk);
    epoch_current <= epoch_current + 1'b1;
    epoch_advance <= 1'b1;
    at = cycle;
    @(posedge core_clk);
    epoch_advance <= 1'b0;
    $display("cycle %0d: epoch advance", at);
  endtask

  // SEQUENCE
  initial begin
    int restart_percent;
    longint start;
    longint first;
    longint second;
    longint third;
    longint report;
    longint expected;
    longint sweep;

    restart_percent = 50;
    void'($value$plusargs("restart_percent=%d", restart_percent));

    // Reset
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    start = cycle;
    released = 1'b1;

    // First sweep after the reset
    wait_until(start + FIRST_SWEEP_MAX);
    if (reports_between(start, start + FIRST_SWEEP_MAX) != 1) begin
      fail($sformatf("%0d sweeps reported within %0d cycles of the reset, expected 1",
                     reports_between(start, start + FIRST_SWEEP_MAX), FIRST_SWEEP_MAX));
    end
    if (stat_ready !== 1'b1) begin
      fail("stat_ready is not 1 after the first sweep");
    end

    // One advance, one sweep
    advance(first);
    wait_until(first + 2 * SWEEP_MAX);
    report = first_report_after(first);
    sweep = report - first;
    if (reports_between(first, first + 2 * SWEEP_MAX) != 1) begin
      fail($sformatf("%0d sweeps reported after one advance, expected 1",
                     reports_between(first, first + 2 * SWEEP_MAX)));
    end

    // A missing or out-of-range sweep time is replaced by the least one, so that the
    // next phase still runs and reports its own misses.
    if (report < 0 || sweep < SWEEP_MIN || sweep > SWEEP_MAX) begin
      fail($sformatf("sweep reported %0d cycles after the advance, expected %0d to %0d",
                     sweep, SWEEP_MIN, SWEEP_MAX));
      sweep = SWEEP_MIN;
    end

    // Advance during a sweep
    // The running sweep goes to its end unreported, and the sweep that follows it is the
    // only one reported, two sweep times after the advance that started the running one.
    advance(second);
    wait_until(second + sweep * restart_percent / 100);
    advance(third);
    expected = second + 2 * sweep;
    wait_until(expected + SWEEP_MAX);
    if (reports_between(second, expected - RESTART_SLACK) != 0) begin
      fail($sformatf("sweep reported %0d cycles after an advance that was followed by another in mid-sweep",
                     first_report_after(second) - second));
    end
    if (reports_between(expected - RESTART_SLACK, expected + RESTART_SLACK) != 1) begin
      fail($sformatf("%0d sweeps reported within %0d cycles of cycle %0d, a full sweep after the restart",
                     reports_between(expected - RESTART_SLACK, expected + RESTART_SLACK), RESTART_SLACK,
                     expected));
    end
    if (reports_between(expected + RESTART_SLACK, cycle) != 0) begin
      fail($sformatf("sweep reported %0d cycles after the restarted one was due",
                     first_report_after(expected + RESTART_SLACK) - expected));
    end

    // Verdict
    if (reports.size() != 3) begin
      fail($sformatf("%0d sweeps reported in the run, expected 3", reports.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d misses", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
