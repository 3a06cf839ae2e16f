module snoop_filter_tb;
  import sf_reference::*;

  // TRAFFIC PATTERNS
  localparam int SNOOPS_OFF = 0;
  localparam int SNOOPS_WORKLOAD = 1;
  localparam int SNOOPS_ONE_SLICE = 2;
  localparam int SNOOPS_ALL_SLICES = 3;
  localparam int SNOOPS_RANDOM_SLICES = 4;
  localparam int UPDATES_OFF = 0;
  localparam int UPDATES_WORKLOAD = 1;
  localparam int UPDATES_BACK_TO_BACK = 2;
  localparam int LINES_HOT = 0;
  localparam int LINES_IN_SLICE = 1;
  localparam int LINES_SLICE_PER_AGENT = 2;

  // APB MASTER STATES
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ENABLE = 2;
  localparam int APB_ACCESS = 3;
  localparam int APB_DONE = 4;
  localparam int APB_POLL_TAG = -1;

  localparam real STEP_NS = 0.05;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int HOT_LINES = 64;
  localparam int UPDATE_PERIOD = 4;
  localparam int WORKLOAD_WINDOW = 10000;
  localparam int BUSY_SLICE_WINDOW = 2000;
  localparam int ISOLATED_FILL_SNOOPS = 32;   // snoops in one isolated-fill trial
  localparam int ISOLATED_FILL_AT = 8;        // the fill transfers with this snoop
  localparam int MAX_ERRORS = 20;
  localparam int LINK_GUARD = 32;             // UPD_LINK_GUARD_CYCLES
  localparam int RESET_RELEASE_MOST = 8;      // pin release to upd_link_up rise, guard aside
  localparam int PORT_ROOM = 34;              // accepted snoops a port holds: 32 in the tracker, 2 at its output

  typedef struct {
    logic [33:0] line;
    bit fill;
    bit with_snoop;   // a snoop offered in the update's own cycle
    int snoop_port;
    logic [95:0] snoop;
  } update_request;

  typedef struct {
    bit valid;
    update_request request;
    logic [39:0] data;
  } update_transfer;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int tag;
  } apb_request;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    longint start;
    longint finish;
  } apb_result;

  // CLOCKS AND RESETS
  // Declared values hold from time zero, so a random start gives no clock edge at time zero.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  real period_ns;

  // DESIGN PORTS
  logic [NUM_PORTS-1:0] snp_in_valid;
  logic [NUM_PORTS-1:0] snp_in_ready;
  logic [95:0] snp_in_data [NUM_PORTS];
  logic [NUM_PORTS-1:0] snp_out_valid;
  logic [NUM_PORTS-1:0] snp_out_ready;
  logic [95:0] snp_out_data [NUM_PORTS];
  logic [7:0] snp_out_target [NUM_PORTS];
  logic [NUM_AGENTS-1:0] upd_valid;
  logic [39:0] upd_data [NUM_AGENTS];
  logic [NUM_AGENTS-1:0] upd_credit;
  logic upd_link_up;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  snoop_filter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .snp_in0_valid(snp_in_valid[0]),
    .snp_in0_ready(snp_in_ready[0]),
    .snp_in0_data(snp_in_data[0]),
    .snp_in1_valid(snp_in_valid[1]),
    .snp_in1_ready(snp_in_ready[1]),
    .snp_in1_data(snp_in_data[1]),
    .snp_in2_valid(snp_in_valid[2]),
    .snp_in2_ready(snp_in_ready[2]),
    .snp_in2_data(snp_in_data[2]),
    .snp_in3_valid(snp_in_valid[3]),
    .snp_in3_ready(snp_in_ready[3]),
    .snp_in3_data(snp_in_data[3]),
    .snp_out0_valid(snp_out_valid[0]),
    .snp_out0_ready(snp_out_ready[0]),
    .snp_out0_data(snp_out_data[0]),
    .snp_out0_target(snp_out_target[0]),
    .snp_out1_valid(snp_out_valid[1]),
    .snp_out1_ready(snp_out_ready[1]),
    .snp_out1_data(snp_out_data[1]),
    .snp_out1_target(snp_out_target[1]),
    .snp_out2_valid(snp_out_valid[2]),
    .snp_out2_ready(snp_out_ready[2]),
    .snp_out2_data(snp_out_data[2]),
    .snp_out2_target(snp_out_target[2]),
    .snp_out3_valid(snp_out_valid[3]),
    .snp_out3_ready(snp_out_ready[3]),
    .snp_out3_data(snp_out_data[3]),
    .snp_out3_target(snp_out_target[3]),
    .upd0_valid(upd_valid[0]),
    .upd0_data(upd_data[0]),
    .upd0_credit(upd_credit[0]),
    .upd1_valid(upd_valid[1]),
    .upd1_data(upd_data[1]),
    .upd1_credit(upd_credit[1]),
    .upd2_valid(upd_valid[2]),
    .upd2_data(upd_data[2]),
    .upd2_credit(upd_credit[2]),
    .upd3_valid(upd_valid[3]),
    .upd3_data(upd_data[3]),
    .upd3_credit(upd_credit[3]),
    .upd4_valid(upd_valid[4]),
    .upd4_data(upd_data[4]),
    .upd4_credit(upd_credit[4]),
    .upd5_valid(upd_valid[5]),
    .upd5_data(upd_data[5]),
    .upd5_credit(upd_credit[5]),
    .upd6_valid(upd_valid[6]),
    .upd6_data(upd_data[6]),
    .upd6_credit(upd_credit[6]),
    .upd7_valid(upd_valid[7]),
    .upd7_data(upd_data[7]),
    .upd7_credit(upd_credit[7]),
    .upd_link_up(upd_link_up),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  sf_reference_model model = new();
  string test_name;
  longint cycle;
  int errors;
  bit checking = 1'b0;
  bit core_reset_active;
  longint reset_assert_cycle;
  longint core_release_cycle;
  bit pulse_pending;         // a reset pulse below the stated width, not yet seen at the ports
  longint pulse_cycle;
  logic [33:0] hot_lines [HOT_LINES];

  // Snoop sources
  logic [95:0] snoop_queue [NUM_PORTS][$];
  bit snoop_busy [NUM_PORTS];
  int unsigned snoop_serial [NUM_PORTS];
  int snoop_pattern;
  int snoop_slice;
  logic [NUM_PORTS-1:0] snoop_ports;
  int snoop_hot_percent;
  int snoop_hot_count;
  longint snoops_in_total;
  longint last_in_cycle [NUM_PORTS];
  int accepted_recent [16];
  int accepted_window;
  bit first_ready_pending [NUM_PORTS];
  longint first_ready_cycle [NUM_PORTS];
  bit first_ready_taken [NUM_PORTS];
  longint idle_snoop_cycle [NUM_PORTS];

  // Snoop sinks
  int out_ready_percent;
  logic [NUM_PORTS-1:0] out_ready_low;
  bit out_holding [NUM_PORTS];
  bit out_seen [NUM_PORTS];
  longint first_valid_cycle [NUM_PORTS];
  logic [95:0] held_data [NUM_PORTS];
  logic [7:0] held_target [NUM_PORTS];
  logic [95:0] last_out_payload [NUM_PORTS];
  logic [7:0] last_out_target [NUM_PORTS];
  longint delivered [NUM_PORTS];
  longint snoops_out_total;
  longint outputs_at_reset_end;
  longint skipped_total;
  bit latency_check;
  bit exact_targets;
  bit record_outputs;
  logic [95:0] recorded_payloads [NUM_PORTS][$];
  logic [7:0] recorded_targets [NUM_PORTS][$];
  int max_latency;
  longint latency_sum;
  longint latency_count;

  // Update agents
  update_request update_queue [NUM_AGENTS][$];
  int credits [NUM_AGENTS];
  bit update_hold;
  longint updates_ignored;
  longint last_credit_cycle [NUM_AGENTS];

  // Agent links
  // Each agent sees upd_link_up through L cycles and its credit pulses through C cycles, and
  // its updates reach the port U cycles after it sends them. The agent's own view drives it.
  int link_delay [NUM_AGENTS];
  int credit_delay [NUM_AGENTS];
  bit link_path [NUM_AGENTS][$];
  bit credit_path [NUM_AGENTS][$];
  update_transfer update_path [NUM_AGENTS][$];
  bit link_seen [NUM_AGENTS];
  bit link_was_up;
  longint link_fall_cycle;
  longint link_rise_cycle;
  longint first_credit_cycle [NUM_AGENTS];
  longint release_to_link;
  int update_pattern;
  logic [NUM_AGENTS-1:0] update_agents;
  logic [NUM_AGENTS-1:0] fill_only_agents;
  int update_fill_percent;
  int update_line_mode;
  int update_slice;
  int update_hot_count;
  longint updates_total;
  longint updates_sent [NUM_AGENTS];
  longint last_update_cycle [NUM_AGENTS];
  logic [33:0] last_update_line [NUM_AGENTS];
  bit last_update_fill [NUM_AGENTS];
  bit backlog_watch;
  int backlog_max [NUM_AGENTS];
  bit update_load_seen;
  bit first_sweep_seen;

  // Fill credit loop of one agent
  int loop_agent;
  longint loop_transfers [$];
  longint loop_sum;
  int loop_count;
  int loop_max;

  // APB master
  apb_request apb_requests [$];
  apb_result apb_results [int];
  apb_request apb_current;
  int apb_state = APB_IDLE;
  int apb_next_tag;
  int apb_waits;
  int apb_reset_edges;
  longint apb_start_cycle;
  longint apb_start_lookups;
  longint apb_start_skips;
  int apb_write_index;
  bit epoch_polling = 1'b0;
  bit apb_master_apart = 1'b0;
  int apb_performed;   // accesses performed since either reset
  int poll_next;
  longint latest_epoch_count;

  // UTILITIES
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL test=%s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void abort_run(string text);
    fail(text);
    $display("BENCH FAIL test=%s stopped: %s", test_name, text);
    $finish;
  endfunction

  function automatic logic [33:0] random_line();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[33:0];
  endfunction

  function automatic logic [33:0] random_line_in_slice(int slice);
    return line_in_slice(random_line(), slice[1:0]);
  endfunction

  function automatic logic [33:0] hot_line_in_slice(int slice, int count);
    int index;
    index = NUM_SLICES * $urandom_range(count / NUM_SLICES - 1) + slice;
    return hot_lines[index];
  endfunction

  function automatic logic [95:0] new_snoop(int port, logic [33:0] line, int requester);
    logic [95:0] payload;
    payload[95:64] = $urandom;
    payload[63:59] = 5'($urandom);
    payload[58:56] = requester[2:0];
    payload[55:52] = 4'($urandom);
    payload[51:40] = snoop_serial[port][11:0];
    payload[39:6] = line;
    payload[5:0] = 6'($urandom);
    snoop_serial[port]++;
    return payload;
  endfunction

  function automatic logic [33:0] pick_snoop_line();
    if ($urandom_range(99) < snoop_hot_percent) begin
      return hot_lines[$urandom_range(snoop_hot_count - 1)];
    end
    return random_line();
  endfunction

  function automatic bit snoops_drained();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (snoop_queue[port].size() != 0 || snoop_busy[port] || model.outstanding(port) != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit traffic_off();
    return snoop_pattern == SNOOPS_OFF && update_pattern == UPDATES_OFF && out_ready_percent == 100 && out_ready_low == '0;
  endfunction

  function automatic bit ready_pending();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (first_ready_pending[port]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit credits_granted();
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      if (credits[agent] != UPD_CREDITS) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit credits_full();
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      if (credits[agent] != UPD_CREDITS || update_queue[agent].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_clk = 0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #(3.3);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 0;
    end
  end

  // INITIAL VALUES
  initial begin
    snp_in_valid = '0;
    snp_out_ready = '0;
    upd_valid = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      snp_in_data[port] = '0;
      snoop_busy[port] = 0;
      snoop_serial[port] = 0;
      last_in_cycle[port] = -1;
      first_ready_pending[port] = 0;
      first_ready_cycle[port] = -1;
      first_ready_taken[port] = 0;
      idle_snoop_cycle[port] = -1;
      out_holding[port] = 0;
      out_seen[port] = 0;
      first_valid_cycle[port] = -1;
      held_data[port] = '0;
      held_target[port] = '0;
      last_out_payload[port] = '0;
      last_out_target[port] = '0;
      delivered[port] = 0;
    end
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      upd_data[agent] = '0;
      credits[agent] = 0;
      link_delay[agent] = 0;
      credit_delay[agent] = 0;
      link_seen[agent] = 0;
      first_credit_cycle[agent] = -1;
      last_credit_cycle[agent] = -1;
      updates_sent[agent] = 0;
      last_update_cycle[agent] = -1;
      last_update_line[agent] = '0;
      last_update_fill[agent] = 0;
      backlog_max[agent] = 0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      accepted_recent[slot] = 0;
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    core_reset_active = 1;
    reset_assert_cycle = 0;
    core_release_cycle = 0;
    pulse_pending = 0;
    pulse_cycle = -1;
    snoop_pattern = SNOOPS_OFF;
    snoop_slice = 0;
    snoop_ports = '1;
    snoop_hot_percent = 50;
    snoop_hot_count = HOT_LINES;
    snoops_in_total = 0;
    accepted_window = 0;
    out_ready_percent = 100;
    out_ready_low = '0;
    snoops_out_total = 0;
    outputs_at_reset_end = 0;
    skipped_total = 0;
    latency_check = 0;
    exact_targets = 0;
    record_outputs = 0;
    max_latency = 0;
    latency_sum = 0;
    latency_count = 0;
    update_hold = 0;
    updates_ignored = 0;
    link_was_up = 0;
    link_fall_cycle = -1;
    link_rise_cycle = -1;
    release_to_link = -1;
    update_pattern = UPDATES_OFF;
    update_agents = '1;
    fill_only_agents = '0;
    update_fill_percent = 40;
    update_line_mode = LINES_HOT;
    update_slice = 0;
    update_hot_count = HOT_LINES;
    updates_total = 0;
    backlog_watch = 0;
    update_load_seen = 0;
    first_sweep_seen = 0;
    loop_agent = -1;
    loop_sum = 0;
    loop_count = 0;
    loop_max = 0;
    apb_next_tag = 0;
    apb_waits = 0;
    apb_reset_edges = 0;
    apb_start_cycle = 0;
    apb_start_lookups = 0;
    apb_start_skips = 0;
    apb_write_index = -1;
    apb_performed = 0;
    poll_next = 0;
    latest_epoch_count = 0;
  end

  // DRIVERS
  // Every bench output changes on the falling edge of its clock, half a cycle away from the
  // design's sampling edge.
  always @(negedge core_clk) begin : drive
    generate_snoops();
    generate_updates();
    drive_snoops();
    drive_updates();
    for (int port = 0; port < NUM_PORTS; port++) begin
      snp_out_ready[port] = !out_ready_low[port] && ($urandom_range(99) < out_ready_percent);
    end
  end

  function automatic void generate_snoops();
    for (int port = 0; port < NUM_PORTS; port++) begin
      bit wanted;
      logic [33:0] line;
      int slice;
      case (snoop_pattern)
        SNOOPS_WORKLOAD: begin
          // One port rests each cycle, so three snoops are offered per cycle.
          if (port != int'(cycle % NUM_PORTS)) begin
            snoop_queue[port].push_back(new_snoop(port, pick_snoop_line(), $urandom_range(NUM_AGENTS - 1)));
          end
        end
        SNOOPS_ONE_SLICE, SNOOPS_ALL_SLICES, SNOOPS_RANDOM_SLICES: begin
          wanted = snoop_ports[port] && !snoop_busy[port] && snoop_queue[port].size() == 0;
          if (wanted) begin
            if (snoop_pattern == SNOOPS_ONE_SLICE) begin
              slice = snoop_slice;
            end else if (snoop_pattern == SNOOPS_ALL_SLICES) begin
              slice = int'((port + cycle) % NUM_SLICES);
            end else begin
              slice = $urandom_range(NUM_SLICES - 1);
            end
            if ($urandom_range(99) < snoop_hot_percent) begin
              line = hot_line_in_slice(slice, snoop_hot_count);
            end else begin
              line = random_line_in_slice(slice);
            end
            snoop_queue[port].push_back(new_snoop(port, line, $urandom_range(NUM_AGENTS - 1)));
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic void generate_updates();
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      bit wanted;
      update_request entry;
      wanted = 0;
      if (update_agents[agent]) begin
        case (update_pattern)
          UPDATES_WORKLOAD: wanted = int'(cycle % UPDATE_PERIOD) == agent % UPDATE_PERIOD;
          UPDATES_BACK_TO_BACK: wanted = update_queue[agent].size() == 0;
          default: wanted = 0;
        endcase
      end
      if (wanted) begin
        entry.fill = fill_only_agents[agent] || $urandom_range(99) < update_fill_percent;
        if (update_line_mode == LINES_IN_SLICE) begin
          entry.line = random_line_in_slice(update_slice);
        end else if (update_line_mode == LINES_SLICE_PER_AGENT) begin
          entry.line = random_line_in_slice((agent + update_slice) % NUM_SLICES);
        end else begin
          entry.line = hot_lines[$urandom_range(update_hot_count - 1)];
        end
        update_queue[agent].push_back(entry);
      end
    end
  endfunction

  function automatic void drive_snoops();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!snoop_busy[port] && snoop_queue[port].size() != 0) begin
        snp_in_data[port] = snoop_queue[port].pop_front();
        snp_in_valid[port] = 1;
        snoop_busy[port] = 1;
      end else if (!snoop_busy[port]) begin
        snp_in_valid[port] = 0;
        snp_in_data[port] = {$urandom, $urandom, $urandom};
      end
    end
  endfunction

  // A snoop that goes with an update is offered in the cycle in which the update reaches its port.
  function automatic void drive_updates();
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      update_transfer sent;
      update_transfer arriving;
      sent.valid = 0;
      if (link_seen[agent] && !update_hold && credits[agent] > 0 && update_queue[agent].size() != 0) begin
        sent.valid = 1;
        sent.request = update_queue[agent].pop_front();
        sent.data = {5'b00000, sent.request.fill, sent.request.line};
        credits[agent]--;
      end else begin
        logic [63:0] noise;
        noise = {$urandom, $urandom};
        sent.data = noise[39:0];
      end
      update_path[agent].push_back(sent);
      arriving = update_path[agent].pop_front();
      upd_valid[agent] = arriving.valid;
      upd_data[agent] = arriving.data;
      if (arriving.valid && arriving.request.with_snoop) begin
        if (snoop_busy[arriving.request.snoop_port]) begin
          snoop_queue[arriving.request.snoop_port].push_back(arriving.request.snoop);
        end else begin
          snp_in_data[arriving.request.snoop_port] = arriving.request.snoop;
          snp_in_valid[arriving.request.snoop_port] = 1;
          snoop_busy[arriving.request.snoop_port] = 1;
        end
      end
    end
  endfunction

  // MONITORS
  always @(posedge core_clk) begin : monitor
    cycle++;
    if (!traffic_off()) begin
      model.quiet_ended();
    end
    if (update_pattern != UPDATES_OFF) begin
      update_load_seen = 1;
    end
    watch_agents();
    if (checking) begin
      watch_unknowns();
      watch_reset_pulse();
      watch_reset_end();
      watch_snoop_inputs();
      watch_snoop_outputs();
      watch_port_room();
      watch_updates();
      watch_credit_loop();
      watch_link();
      watch_core_reset();
      watch_reset_outputs();
    end
  end

  function automatic void watch_unknowns();
    if (!core_reset_active || core_rst_n) begin
      if ($isunknown({snp_in_ready, snp_out_valid, upd_credit, upd_link_up})) begin
        fail("a snoop or update control output is unknown");
      end
    end
  endfunction

  // A pulse shorter than the stated width may be ignored or taken. It counts as taken once every
  // snoop port and the update link are low together, and it then ends as any other reset does.
  function automatic void watch_reset_pulse();
    if (!pulse_pending) begin
      return;
    end
    if (snp_in_ready === '0 && upd_link_up === 1'b0) begin
      pulse_pending = 0;
      core_reset_active = 1;
      reset_assert_cycle = pulse_cycle;
      apb_performed = 0;
      update_load_seen = 0;
      first_sweep_seen = 0;
      model.core_reset_asserted(pulse_cycle);
      for (int port = 0; port < NUM_PORTS; port++) begin
        first_ready_pending[port] = 1;
      end
    end else if (cycle > pulse_cycle + 8) begin
      pulse_pending = 0;
    end
  endfunction

  // The reset has passed every stage once snp_in ready or upd_link_up rises after the pin
  // release. Ready may rise first, because the link also waits out its guard time. Snoops still
  // expected then were discarded by the reset.
  function automatic void watch_reset_end();
    if (core_reset_active && core_rst_n && (snp_in_ready != '0 || upd_link_up === 1'b1)) begin
      void'(model.core_reset_finished());
      core_reset_active = 0;
      outputs_at_reset_end = snoops_out_total;
      if (traffic_off()) begin
        model.quiet_started(cycle);
      end
    end
  endfunction

  // A snoop accepted alone, with nothing in flight in a quiet period, meets no contention.
  function automatic void watch_snoop_inputs();
    int accepted;
    bit alone;
    accepted = 0;
    alone = model.quiet_since(cycle) && model.outstanding_all() == 0 && $countones(snp_in_valid & snp_in_ready) == 1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (first_ready_pending[port] && snp_in_ready[port] === 1'b1) begin
        first_ready_pending[port] = 0;
        first_ready_cycle[port] = cycle;
        first_ready_taken[port] = snp_in_valid[port];
      end
      if (snp_in_valid[port] && snp_in_ready[port] === 1'b1) begin
        model.snoop_accepted(port, snp_in_data[port], cycle);
        idle_snoop_cycle[port] = alone ? cycle : -1;
        snoop_busy[port] = 0;
        last_in_cycle[port] = cycle;
        snoops_in_total++;
        accepted++;
      end
    end
    accepted_window += accepted - accepted_recent[cycle % 16];
    accepted_recent[cycle % 16] = accepted;
  endfunction

  // No port holds more accepted snoops than its room (Snoop filter interface, "Snoop ports"). Each
  // time a port goes over, the first cycle is reported.
  bit over_room [NUM_PORTS];

  function automatic void watch_port_room();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (model.outstanding(port) > PORT_ROOM && !over_room[port]) begin
        fail($sformatf("port %0d holds %0d accepted snoops, more than its room of %0d",
                       port, model.outstanding(port), PORT_ROOM));
      end
      over_room[port] = model.outstanding(port) > PORT_ROOM;
    end
  endfunction

  function automatic void watch_snoop_outputs();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (snp_out_valid[port] === 1'b1) begin
        if (out_holding[port] && !core_reset_active) begin
          if (snp_out_data[port] !== held_data[port] || snp_out_target[port] !== held_target[port]) begin
            fail($sformatf("snp_out%0d changed its data or target while valid and not ready", port));
          end
        end
        if (!out_seen[port]) begin
          first_valid_cycle[port] = cycle;
        end
        out_seen[port] = 1;
        if (snp_out_ready[port]) begin
          string fault;
          longint snoop_cycle;
          fault = model.snoop_delivered(port, snp_out_data[port], snp_out_target[port], cycle, snoop_cycle);
          if (fault != "") begin
            fail($sformatf("snp_out%0d: %s", port, fault));
          end
          if (exact_targets && model.last_undetermined != 0) begin
            fail($sformatf("snp_out%0d: the skip rule leaves agents %08b of the snoop accepted in cycle %0d open, so its target is not judged exactly",
                           port, model.last_undetermined, snoop_cycle));
          end else if (exact_targets && snp_out_target[port] !== model.last_expected_target) begin
            fail($sformatf("snp_out%0d: target %08b of the snoop accepted in cycle %0d, expected %08b", port, snp_out_target[port],
                           snoop_cycle, model.last_expected_target));
          end
          if (record_outputs) begin
            recorded_payloads[port].push_back(snp_out_data[port]);
            recorded_targets[port].push_back(snp_out_target[port]);
          end
          if (backlog_watch && snoop_cycle >= 0) begin
            latency_sum += cycle - snoop_cycle;
            latency_count++;
          end
          if (snoop_cycle >= 0 && (latency_check || snoop_cycle == idle_snoop_cycle[port])) begin
            int latency;
            latency = int'(first_valid_cycle[port] - snoop_cycle);
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (latency != IDLE_LATENCY) begin
              fail($sformatf("snp_out%0d: snoop accepted alone in cycle %0d first valid after %0d cycles, not %0d",
                             port, snoop_cycle, latency, IDLE_LATENCY));
            end
          end
          skipped_total += $countones(~snp_out_target[port] & ~requester_mask(snp_out_data[port]));
          last_out_payload[port] = snp_out_data[port];
          last_out_target[port] = snp_out_target[port];
          delivered[port]++;
          snoops_out_total++;
          out_holding[port] = 0;
          out_seen[port] = 0;
        end else begin
          out_holding[port] = 1;
          held_data[port] = snp_out_data[port];
          held_target[port] = snp_out_target[port];
        end
      end else begin
        if (out_holding[port] && !core_reset_active) begin
          fail($sformatf("snp_out%0d dropped valid before its transfer", port));
        end
        out_holding[port] = 0;
        out_seen[port] = 0;
      end
    end
  endfunction

  // An update that reaches the port while upd_link_up is low was sent before its agent saw the
  // link fall, and the filter ignores it.
  function automatic void watch_updates();
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      if (upd_valid[agent] && upd_link_up === 1'b1) begin
        model.update_accepted(agent, upd_data[agent][33:0], upd_data[agent][34], cycle);
        updates_total++;
        updates_sent[agent]++;
        last_update_cycle[agent] = cycle;
        last_update_line[agent] = upd_data[agent][33:0];
        last_update_fill[agent] = upd_data[agent][34];
      end else if (upd_valid[agent]) begin
        updates_ignored++;
      end
      if (backlog_watch && update_queue[agent].size() > backlog_max[agent]) begin
        backlog_max[agent] = update_queue[agent].size();
      end
    end
  endfunction

  // While all fills of the watched agent go to one table, its credits return in the order of
  // its fills.
  function automatic void watch_credit_loop();
    if (loop_agent < 0) begin
      return;
    end
    if (upd_credit[loop_agent] === 1'b1 && loop_transfers.size() != 0) begin
      int loop;
      loop = int'(cycle - loop_transfers.pop_front());
      loop_sum += loop;
      loop_count++;
      if (loop > loop_max) begin
        loop_max = loop;
      end
    end
    if (upd_valid[loop_agent] && upd_link_up === 1'b1) begin
      loop_transfers.push_back(cycle);
    end
  endfunction

  // Sets an agent's travel times, with its paths idle. Only before the first core reset ends.
  function automatic void set_travel(int agent, int link_cycles, int credit_cycles, int update_cycles);
    update_transfer idle;
    if (link_cycles + update_cycles > LINK_GUARD - 1 || credit_cycles > LINK_GUARD - 1) begin
      abort_run($sformatf("agent %0d travel times L %0d, C %0d, U %0d are outside the integration limits", agent, link_cycles,
                          credit_cycles, update_cycles));
    end
    link_delay[agent] = link_cycles;
    credit_delay[agent] = credit_cycles;
    link_path[agent].delete();
    credit_path[agent].delete();
    update_path[agent].delete();
    repeat (link_cycles) link_path[agent].push_back(1'b0);
    repeat (credit_cycles) credit_path[agent].push_back(1'b0);
    idle.valid = 0;
    idle.data = '0;
    repeat (update_cycles) update_path[agent].push_back(idle);
  endfunction

  // The agent holds no credit while the link it sees is low and ignores credit pulses then.
  function automatic void watch_agents();
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      bit credit_seen;
      link_path[agent].push_back(upd_link_up === 1'b1);
      credit_path[agent].push_back(upd_credit[agent] === 1'b1);
      if (upd_credit[agent] === 1'b1) begin
        last_credit_cycle[agent] = cycle;
      end
      while (link_path[agent].size() > link_delay[agent]) begin
        link_seen[agent] = link_path[agent].pop_front();
      end
      credit_seen = 0;
      while (credit_path[agent].size() > credit_delay[agent]) begin
        credit_seen = credit_path[agent].pop_front();
      end
      if (!link_seen[agent]) begin
        credits[agent] = 0;
      end else if (credit_seen) begin
        credits[agent]++;
        if (credits[agent] > UPD_CREDITS) begin
          fail($sformatf("agent %0d was granted more than %0d credits", agent, UPD_CREDITS));
          credits[agent] = UPD_CREDITS;
        end
      end
    end
  endfunction

  // The link stays low for LINK_GUARD cycles from its fall, and each port's first credit
  // pulse comes no earlier than LINK_GUARD cycles after it rises. Judged in every run.
  function automatic void watch_link();
    bit up;
    up = upd_link_up === 1'b1;
    if (up && !link_was_up) begin
      if (link_fall_cycle >= 0 && cycle - link_fall_cycle < LINK_GUARD) begin
        fail($sformatf("upd_link_up rose %0d cycles after it fell, not %0d or more", cycle - link_fall_cycle, LINK_GUARD));
      end
      link_rise_cycle = cycle;
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        first_credit_cycle[agent] = -1;
      end
    end
    if (!up && link_was_up) begin
      link_fall_cycle = cycle;
    end
    link_was_up = up;
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      if (up && upd_credit[agent] === 1'b1 && first_credit_cycle[agent] < 0) begin
        first_credit_cycle[agent] = cycle;
        if (cycle - link_rise_cycle < LINK_GUARD) begin
          fail($sformatf("upd%0d_credit pulsed %0d cycles after upd_link_up rose, not %0d or more", agent, cycle - link_rise_cycle, LINK_GUARD));
        end
      end
    end
  endfunction

  // The core reset reaches the ports through its synchronizer and distribution stages, so the
  // ports are judged from eight cycles after the reset pin falls.
  function automatic void watch_core_reset();
    if (core_reset_active && !core_rst_n && cycle >= reset_assert_cycle + 8) begin
      if (snp_in_ready !== '0) begin
        fail($sformatf("snp_in ready %04b during the core reset", snp_in_ready));
      end
      if (snp_out_valid !== '0) begin
        fail($sformatf("snp_out valid %04b during the core reset", snp_out_valid));
      end
      if (upd_link_up !== 1'b0) begin
        fail("upd_link_up high during the core reset");
      end
    end
  endfunction

  // Once snp_in ready and the link are both 0 in a core reset, the reset has reached the logic, and
  // no port may offer a snoop until it ends. Transfers before that, with the reset still in the
  // synchronizer, are legal.
  function automatic void watch_reset_outputs();
    if (core_reset_active && snp_in_ready === '0 && upd_link_up === 1'b0 && snp_out_valid !== '0) begin
      fail($sformatf("snp_out valid %04b (ready %04b) %0d cycles after the core reset pin fell, with snp_in ready and upd_link_up at 0",
                     snp_out_valid, snp_out_ready, cycle - reset_assert_cycle));
    end
  endfunction

  // APB MASTER
  // A master held apart from the APB reset may start an access while the reset is asserted.
  always @(negedge apb_clk) begin : apb_drive
    if (!apb_rst_n && !apb_master_apart) begin
      if (apb_state == APB_SETUP || apb_state == APB_ENABLE || apb_state == APB_ACCESS) begin
        finish_apb('0, 0, 1);
      end
      apb_psel = 0;
      apb_penable = 0;
      apb_state = APB_IDLE;
    end else begin
      case (apb_state)
        APB_ENABLE: begin
          apb_penable = 1;
          apb_state = APB_ACCESS;
        end
        APB_IDLE, APB_DONE: begin
          if (apb_requests.size() != 0 || epoch_polling) begin
            start_apb();
          end else begin
            apb_psel = 0;
            apb_penable = 0;
            apb_state = APB_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge apb_clk) begin : apb_watch
    if (!apb_rst_n) begin
      apb_reset_edges++;
      apb_performed = 0;
      // The APB reset is synchronized, so pready is judged from the fifth edge of the reset.
      if (checking && apb_reset_edges >= 5 && apb_pready !== 1'b0) begin
        fail("apb_pready not low while the APB reset is asserted");
      end
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_rst_n || apb_master_apart) begin
      case (apb_state)
        APB_SETUP: apb_state = APB_ENABLE;
        APB_ACCESS: begin
          if (apb_pready === 1'b1) begin
            finish_apb(apb_prdata, apb_pslverr, 0);
            apb_state = APB_DONE;
          end else begin
            apb_waits++;
            if (apb_waits > 100) begin
              fail($sformatf("APB access to %03h started in cycle %0d not answered in 100 APB cycles", apb_current.address, apb_start_cycle));
              finish_apb('0, 1, 0);
              apb_state = APB_DONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  function automatic void start_apb();
    if (apb_requests.size() != 0) begin
      apb_current = apb_requests.pop_front();
    end else begin
      logic [11:0] polled [4];
      polled = '{EPOCH_COUNT_OFFSET, EPOCH_STATUS_OFFSET, LOOKUP_COUNT_OFFSET, SKIP_COUNT_OFFSET};
      apb_current.write = 0;
      apb_current.address = polled[poll_next];
      apb_current.data = '0;
      apb_current.tag = APB_POLL_TAG;
      poll_next = (poll_next + 1) % 4;
    end
    apb_start_cycle = cycle;
    apb_start_lookups = model.lookups;
    apb_start_skips = model.skipped_agents;
    apb_waits = 0;
    apb_write_index = -1;
    if (apb_current.write) begin
      apb_write_index = model.write_started(apb_current.address & 12'hFFC, apb_current.data, cycle);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_current.write;
    apb_paddr = apb_current.address;
    apb_pwdata = apb_current.write ? apb_current.data : $urandom;
    apb_state = APB_SETUP;
  endfunction

  // A counter is read in some core cycle between the start and the end of the access. Snoops that
  // left during a core reset may or may not have been counted before it reached the counters.
  function automatic void check_count_read(logic [11:0] word, logic [31:0] data, longint start, longint finish);
    longint value;
    value = longint'(data);
    if (word == LOOKUP_COUNT_OFFSET && (value < apb_start_lookups || value > model.lookups + model.lookups_in_reset)) begin
      fail($sformatf("LOOKUP_COUNT read from cycle %0d to %0d gives %0d, but %0d to %0d snoops had left snp_out since the core reset",
                     start, finish, value, apb_start_lookups, model.lookups));
    end
    if (word == SKIP_COUNT_OFFSET && (value < apb_start_skips || value > model.skipped_agents + model.skipped_in_reset)) begin
      fail($sformatf("SKIP_COUNT read from cycle %0d to %0d gives %0d, but %0d to %0d agents other than the requesters had been skipped since the core reset",
                     start, finish, value, apb_start_skips, model.skipped_agents));
    end
    if (word == DROP_COUNT_OFFSET && value > model.inserts) begin
      fail($sformatf("DROP_COUNT reads %0d, more than the %0d clean-miss inserts sent since the core reset", value, model.inserts));
    end
    if (word == DROP_COUNT_OFFSET && !update_load_seen && value != 0) begin
      fail($sformatf("DROP_COUNT reads %0d with no update load since the core reset, where no insert meets a full queue", value));
    end
  endfunction

  function automatic void finish_apb(logic [31:0] data, logic error, bit aborted);
    apb_result result;
    logic [11:0] word;
    result.data = data;
    result.error = error;
    result.aborted = aborted;
    result.waits = apb_waits;
    result.start = apb_start_cycle;
    result.finish = cycle;
    word = apb_current.address & 12'hFFC;
    if (!aborted && $isunknown({error, apb_current.write ? 32'h0 : data})) begin
      fail($sformatf("APB access to %03h answered with unknown bits", apb_current.address));
    end
    if (!aborted && error && !apb_current.write && data !== '0) begin
      fail($sformatf("APB read of %03h answered with pslverr and prdata %08h, not 0", apb_current.address, data));
    end
    if (apb_write_index >= 0) begin
      model.write_finished(apb_write_index, cycle, error && !aborted, aborted);
    end
    if (!aborted && !error && !apb_current.write && !model.reset_between(result.start, result.finish + 4)) begin
      check_count_read(word, data, result.start, result.finish);
    end
    if (!aborted && !error) begin
      if (!apb_current.write && word == EPOCH_COUNT_OFFSET) begin
        string fault;
        fault = model.epoch_count_read(result.start, result.finish, longint'(data));
        if (fault != "") begin
          fail(fault);
        end
        latest_epoch_count = longint'(data);
      end
      if (!apb_current.write && word == EPOCH_STATUS_OFFSET) begin
        string fault;
        fault = model.epoch_status_read(result.start, result.finish, data);
        if (fault != "") begin
          fail(fault);
        end
      end
    end
    if (!aborted && !error) begin
      apb_performed++;
    end
    if (apb_current.tag != APB_POLL_TAG) begin
      apb_results[apb_current.tag] = result;
    end
  endfunction

  // SEQUENCES
  // Kept in a class so that Verilator compiles each step once instead of inlining it at every call.
  class test_sequences;

    task automatic apb_issue(input bit write, input logic [11:0] address, input logic [31:0] data, output int tag);
      apb_request request;
      tag = apb_next_tag;
      apb_next_tag++;
      request.write = write;
      request.address = address;
      request.data = data;
      request.tag = tag;
      apb_requests.push_back(request);
    endtask

    task automatic apb_wait(input int tag, output apb_result result);
      while (!apb_results.exists(tag)) begin
        @(negedge apb_clk);
      end
      result = apb_results[tag];
      apb_results.delete(tag);
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output apb_result result);
      int tag;
      apb_issue(write, address, data, tag);
      apb_wait(tag, result);
    endtask

    task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
      apb_result result;
      apb_access(1, address, data, result);
      if (result.error || result.aborted) begin
        fail($sformatf("APB write of %08h to %03h answered with an error", data, address));
      end
    endtask

    task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
      apb_result result;
      apb_access(0, address, '0, result);
      if (result.error || result.aborted) begin
        fail($sformatf("APB read of %03h answered with an error", address));
      end
      data = result.data;
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read_ok(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
      end
    endtask

    // Reads until the answer has no pslverr, as the first access after a reset may be refused.
    task automatic apb_read_after_reset(input logic [11:0] address, input string what, output apb_result result);
      int attempts;
      attempts = 0;
      result.error = 1;
      while (result.error) begin
        apb_access(0, address, '0, result);
        attempts++;
        if (attempts > 30) begin
          abort_run($sformatf("%s: APB accesses still answered with pslverr after 30 attempts", what));
        end
      end
    endtask

    task automatic apb_expect_after_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
      apb_result result;
      apb_read_after_reset(address, what, result);
      if (result.data !== expected) begin
        fail($sformatf("%s: first good read of %03h gives %08h, expected %08h", what, address, result.data, expected));
      end
    endtask

    task automatic apb_quiet();
      epoch_polling = 0;
      while (apb_state != APB_IDLE || apb_requests.size() != 0) begin
        @(negedge apb_clk);
      end
    endtask

    // SEQUENCE STEPS
    task automatic step();
      @(posedge core_clk);
      #(STEP_NS);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) begin
        @(posedge core_clk);
      end
      #(STEP_NS);
    endtask

    // Waits for the link after a core reset, then for the credits and snoop ready that follow it.
    // The credits are due after the guard, the longest credit path and the pulses themselves.
    task automatic wait_link_up(input longint release_cycle);
      longint limit;
      while (upd_link_up !== 1'b1) begin
        step();
        if (cycle > release_cycle + 40) begin
          abort_run("upd_link_up did not rise within 40 cycles of the core reset release");
        end
      end
      limit = cycle + 2 * LINK_GUARD + 2 * UPD_CREDITS;
      while (!credits_granted() || ready_pending()) begin
        step();
        if (cycle > limit) begin
          string counts;
          counts = "";
          for (int agent = 0; agent < NUM_AGENTS; agent++) begin
            counts = {counts, $sformatf(" %0d", credits[agent])};
          end
          fail($sformatf("after the core reset the agents hold%0s credits and snp_in ready has not risen on every port", counts));
          return;
        end
      end
    endtask

    // The agents go on sending until each has seen the link fall, and are then held so that their
    // credits can be counted after the reset.
    task automatic hold_updates_after_fall();
      longint limit;
      limit = cycle + LINK_GUARD;
      while (cycle < limit) begin
        bit all_down;
        all_down = 1;
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          all_down &= !link_seen[agent];
        end
        if (all_down) begin
          break;
        end
        step();
      end
      update_hold = 1;
    endtask

    // The link rises in the first cycle in which the reset has passed every stage and the guard
    // has run out since the fall. The stages' delay is the one measured at start-up.
    task automatic check_link_restart(input longint release_cycle, input string what);
      longint expected;
      string firsts;
      expected = release_cycle + release_to_link;
      if (link_fall_cycle + LINK_GUARD > expected) begin
        expected = link_fall_cycle + LINK_GUARD;
      end
      if (link_rise_cycle != expected) begin
        fail($sformatf("%s: upd_link_up fell in cycle %0d and rose in cycle %0d, expected cycle %0d (reset pin released in cycle %0d)",
                       what, link_fall_cycle, link_rise_cycle, expected, release_cycle));
      end
      firsts = "";
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        firsts = {firsts, $sformatf(" %0d", first_credit_cycle[agent] - link_rise_cycle)};
      end
      $display("%s: upd_link_up low for %0d cycles, up %0d cycles after the reset pin, first credits after%0s cycles",
               what, link_rise_cycle - link_fall_cycle, link_rise_cycle - release_cycle, firsts);
    endtask

    // Only the register run places its first access right after the APB reset ends; the other
    // runs let the APB side settle first, so that they judge their own subject.
    task automatic start_up(input bit apb_settle = 1);
      for (int index = 0; index < HOT_LINES; index++) begin
        hot_lines[index] = random_line_in_slice(index % NUM_SLICES);
      end
      repeat (40) begin
        @(negedge core_clk);
      end
      @(posedge apb_clk);
      #1;
      apb_rst_n = 1;
      if (apb_settle) begin
        repeat (4) begin
          @(posedge apb_clk);
        end
      end
      @(negedge core_clk);
      core_rst_n = 1;
      core_release_cycle = cycle;
      checking = 1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        first_ready_pending[port] = 1;
      end
      update_hold = 1;
      wait_link_up(cycle);
      release_to_link = link_rise_cycle - core_release_cycle;
      if (release_to_link > RESET_RELEASE_MOST) begin
        fail($sformatf("upd_link_up rose %0d cycles after the core reset pin at start-up, more than %0d", release_to_link, RESET_RELEASE_MOST));
      end
      update_hold = 0;
      if (apb_settle) begin
        wait_apb_ready("start-up");
      end
    endtask

    // Accesses answer pslverr until the APB side has seen the core reset end.
    task automatic wait_apb_ready(input string what);
      apb_result result;
      int attempts;
      attempts = 0;
      result.error = 1;
      while (result.error) begin
        apb_access(0, ID_OFFSET, '0, result);
        attempts++;
        if (attempts > 30) begin
          abort_run($sformatf("%s: APB accesses still answered with pslverr 30 accesses after the core reset", what));
        end
      end
      if (result.data !== ID_VALUE) begin
        fail($sformatf("%s: first good read of ID gives %08h", what, result.data));
      end
    endtask

    task automatic wait_first_sweep();
      logic [31:0] status;
      longint limit;
      limit = cycle + 6000;
      status = '0;
      while (!status[8]) begin
        apb_read_ok(EPOCH_STATUS_OFFSET, status);
        if (cycle > limit) begin
          abort_run("EPOCH_STATUS[8] did not rise within 6000 cycles of the reset");
        end
      end
      first_sweep_seen = 1;
    endtask

    task automatic send_update(input int agent, input logic [33:0] line, input bit fill);
      update_request entry;
      longint sent_count;
      longint limit;
      entry.line = line;
      entry.fill = fill;
      sent_count = updates_sent[agent];
      limit = cycle + 200;
      update_queue[agent].push_back(entry);
      while (updates_sent[agent] == sent_count || update_queue[agent].size() != 0) begin
        step();
        if (cycle > limit) begin
          abort_run($sformatf("agent %0d could not send an update in 200 cycles (credits %0d)", agent, credits[agent]));
        end
      end
    endtask

    task automatic send_snoop(input int port, input logic [33:0] line, input int requester, output logic [7:0] target);
      logic [95:0] payload;
      longint delivered_count;
      longint limit;
      payload = new_snoop(port, line, requester);
      delivered_count = delivered[port];
      limit = cycle + 400;
      snoop_queue[port].push_back(payload);
      while (delivered[port] == delivered_count || snoop_queue[port].size() != 0 || model.outstanding(port) != 0) begin
        step();
        if (cycle > limit) begin
          abort_run($sformatf("snoop on port %0d for line %09h not delivered in 400 cycles", port, line));
        end
      end
      if (last_out_payload[port] !== payload) begin
        fail($sformatf("port %0d delivered another snoop than the one sent", port));
      end
      target = last_out_target[port];
    endtask

    // With no load, a clean-miss followed 24 cycles later by a snoop from another agent must skip.
    task automatic expect_skip(input int agent, input logic [33:0] line, input int requester, input int port, input string what);
      logic [7:0] target;
      send_update(agent, line, 0);
      wait_cycles(24);
      send_snoop(port, line, requester, target);
      if (target[agent] !== 1'b0) begin
        fail($sformatf("%s: agent %0d sent a clean-miss for line %09h and is still targeted (%08b)", what, agent, line, target));
      end
    endtask

    task automatic expect_target(input int port, input logic [33:0] line, input int requester, input logic [7:0] expected, input string what);
      logic [7:0] target;
      send_snoop(port, line, requester, target);
      if (target !== expected) begin
        fail($sformatf("%s: snoop for line %09h from agent %0d targets %08b, expected %08b", what, line, requester, target, expected));
      end
    endtask

    task automatic stop_traffic();
      snoop_pattern = SNOOPS_OFF;
      update_pattern = UPDATES_OFF;
    endtask

    // Stops the traffic and lets the slices' queues empty, so that later skips are exact.
    task automatic settle(input string what);
      stop_traffic();
      out_ready_low = '0;
      out_ready_percent = 100;
      update_hold = 0;
      drain(3000, what);
      wait_credits(400, what);
      wait_cycles(64);
      model.quiet_started(cycle);
    endtask

    task automatic drain(input int limit_cycles, input string what);
      longint limit;
      limit = cycle + limit_cycles;
      while (!snoops_drained()) begin
        step();
        if (cycle > limit) begin
          for (int port = 0; port < NUM_PORTS; port++) begin
            if (model.outstanding(port) != 0 || snoop_queue[port].size() != 0) begin
              fail($sformatf("%s: port %0d still holds %0d snoops accepted but not delivered (oldest from cycle %0d), %0d not accepted",
                             what, port, model.outstanding(port), model.head_cycle(port), snoop_queue[port].size() + int'(snoop_busy[port])));
            end
          end
          return;
        end
      end
    endtask

    task automatic wait_credits(input int limit_cycles, input string what);
      longint limit;
      limit = cycle + limit_cycles;
      while (!credits_full()) begin
        step();
        if (cycle > limit) begin
          for (int agent = 0; agent < NUM_AGENTS; agent++) begin
            if (credits[agent] != UPD_CREDITS) begin
              fail($sformatf("%s: agent %0d holds %0d of %0d credits, %0d updates waiting", what, agent, credits[agent], UPD_CREDITS,
                             update_queue[agent].size()));
            end
          end
          return;
        end
      end
    endtask

    task automatic assert_core_reset();
      @(negedge core_clk);
      core_rst_n = 0;
      reset_assert_cycle = cycle + 1;
      core_reset_active = 1;
      apb_performed = 0;
      update_load_seen = 0;
      first_sweep_seen = 0;
      model.core_reset_asserted(cycle + 1);
    endtask

    task automatic release_core_reset(output longint release_cycle);
      @(negedge core_clk);
      core_rst_n = 1;
      release_cycle = cycle;
      for (int port = 0; port < NUM_PORTS; port++) begin
        first_ready_pending[port] = 1;
      end
    endtask

    // END OF RUN
    // The counters are exact once the traffic has drained: LOOKUP_COUNT and SKIP_COUNT count what
    // left snp_out since the core reset, and DROP_COUNT stays 0 without update load.
    task automatic check_totals(output logic [31:0] drops);
      logic [31:0] lookups;
      logic [31:0] skips;
      apb_quiet();
      apb_read_ok(LOOKUP_COUNT_OFFSET, lookups);
      apb_read_ok(SKIP_COUNT_OFFSET, skips);
      apb_read_ok(DROP_COUNT_OFFSET, drops);
      if (longint'(lookups) < model.lookups || longint'(lookups) > model.lookups + model.lookups_in_reset) begin
        fail($sformatf("LOOKUP_COUNT reads %0d, but %0d snoops left snp_out since the core reset (%0d more during it)",
                       lookups, model.lookups, model.lookups_in_reset));
      end
      if (longint'(skips) < model.skipped_agents || longint'(skips) > model.skipped_agents + model.skipped_in_reset) begin
        fail($sformatf("SKIP_COUNT reads %0d, but %0d agents other than the requesters were skipped since the core reset (%0d more during it)",
                       skips, model.skipped_agents, model.skipped_in_reset));
      end
    endtask

    task automatic finish_run();
      logic [31:0] drops;
      logic [31:0] count;
      logic [31:0] count_again;
      logic [31:0] status;
      settle("end of run");
      check_totals(drops);

      // EPOCH_STATUS between two equal reads of EPOCH_COUNT
      apb_read_ok(EPOCH_COUNT_OFFSET, count);
      apb_read_ok(EPOCH_STATUS_OFFSET, status);
      apb_read_ok(EPOCH_COUNT_OFFSET, count_again);
      if (count == count_again && status[1:0] != count[1:0]) begin
        fail($sformatf("EPOCH_STATUS reads %08h with EPOCH_COUNT %0d", status, count));
      end
      if ((status & ~EPOCH_STATUS_MASK) != 0 || (first_sweep_seen && !status[8])) begin
        fail($sformatf("EPOCH_STATUS reads %08h at the end of the run", status));
      end
      $display("run %s: %0d snoops in, %0d out, %0d agents skipped (%0d skips required in quiet periods), %0d updates (%0d more ignored while the link was low), %0d inserts dropped, %0d epoch advances, %0d snoops cleared by resets",
               test_name, snoops_in_total, snoops_out_total, skipped_total, model.required_skips, updates_total, updates_ignored, drops, count,
               model.dropped_by_reset);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL test=%s with %0d errors", test_name, errors);
      end
      $finish;
    endtask

    // TEST: WORKLOAD
    task automatic run_workload();
      longint window_start;
      longint out_start;
      longint in_start;
      longint updates_start;
      longint epoch_start;
      longint epoch_first;
      longint skipped_start;
      real snoop_rate;
      real update_rate;
      int worst_backlog;
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd64);
      wait_first_sweep();
      epoch_polling = 1;
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_WORKLOAD;
      fill_only_agents = 8'b0001_0000;
      update_fill_percent = 40;
      update_pattern = UPDATES_WORKLOAD;
      wait_cycles(60);
      epoch_first = latest_epoch_count;
      wait_cycles(440);

      window_start = cycle;
      out_start = snoops_out_total;
      in_start = snoops_in_total;
      updates_start = updates_total;
      skipped_start = skipped_total;
      epoch_start = latest_epoch_count;
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        backlog_max[agent] = 0;
      end
      backlog_watch = 1;
      wait_cycles(WORKLOAD_WINDOW);
      backlog_watch = 0;

      snoop_rate = real'(snoops_out_total - out_start) / real'(cycle - window_start);
      update_rate = real'(updates_total - updates_start) / real'(cycle - window_start);
      $display("FIGURE snoops_per_cycle %.2f", snoop_rate);
      $display("FIGURE updates_per_cycle %.2f", update_rate);
      if (snoop_rate < 2.99 || update_rate < 1.99) begin
        fail($sformatf("the sustained workload carries %.2f snoops and %.2f updates a cycle, not 3 and 2", snoop_rate, update_rate));
      end
      $display("workload window of %0d cycles: %0d snoops accepted, %0d delivered, %0d updates, %0d agents skipped, %0d epoch advances",
               cycle - window_start, snoops_in_total - in_start, snoops_out_total - out_start, updates_total - updates_start,
               skipped_total - skipped_start, latest_epoch_count - epoch_start);
      worst_backlog = 0;
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        if (backlog_max[agent] > worst_backlog) begin
          worst_backlog = backlog_max[agent];
        end
        if (backlog_max[agent] > UPD_CREDITS) begin
          fail($sformatf("agent %0d fell %0d updates behind its schedule for want of credits", agent, backlog_max[agent]));
        end
      end
      $display("FIGURE update_backlog_max %0d", worst_backlog);
      $display("FIGURE workload_mean_latency_cycles %.2f", real'(latency_sum) / real'(latency_count));
      $display("FIGURE epoch_advances %0d", latest_epoch_count - epoch_first);
      if (latest_epoch_count == epoch_first) begin
        fail("no epoch advance during the workload, so the epoch rule went unexercised under load");
      end
      if (skipped_total == skipped_start) begin
        fail("no agent was skipped during the workload window");
      end
    endtask

    // TEST: IDLE LATENCY
    task automatic run_idle();
      logic [7:0] target;
      logic [33:0] line;
      start_up();
      latency_check = 1;
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
          wait_first_sweep();
        end
        for (int port = 0; port < NUM_PORTS; port++) begin
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            line = random_line_in_slice(slice);
            if (round == 1) begin
              expect_skip(6, line, (port + slice) % 6, port, "idle");
            end else begin
              send_snoop(port, line, (port + slice) % NUM_AGENTS, target);
            end
            wait_cycles(12);
          end
        end
      end
      $display("FIGURE idle_latency_cycles %0d", max_latency);
      latency_check = 0;
    endtask

    // TEST: PEAK RATE
    task automatic measure_peak(input int pattern, input int slice, input int cycles, output real rate);
      longint start;
      longint out_start;
      snoop_slice = slice;
      snoop_pattern = pattern;
      wait_cycles(150);
      start = cycle;
      out_start = snoops_out_total;
      wait_cycles(cycles);
      rate = real'(snoops_out_total - out_start) / real'(cycle - start);
      snoop_pattern = SNOOPS_OFF;
      drain(600, "peak");
    endtask

    task automatic run_peak();
      real rate;
      real one_slice_worst;
      real all_slices;
      real random_slices;
      start_up();
      snoop_hot_percent = 0;
      one_slice_worst = 4.0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        measure_peak(SNOOPS_ONE_SLICE, slice, 400, rate);
        $display("four snoops a cycle to slice %0d: %.3f delivered per cycle", slice, rate);
        if (rate < one_slice_worst) begin
          one_slice_worst = rate;
        end
        if (rate < 0.99) begin
          fail($sformatf("slice %0d took %.3f lookups per cycle under four snoops a cycle, not one", slice, rate));
        end
      end
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd64);
      wait_first_sweep();
      snoop_hot_percent = 50;
      measure_peak(SNOOPS_ALL_SLICES, 0, 500, all_slices);
      if (all_slices < 3.96) begin
        fail($sformatf("four snoops a cycle, one to each slice, gave %.3f per cycle, not four", all_slices));
      end
      update_pattern = UPDATES_WORKLOAD;
      measure_peak(SNOOPS_RANDOM_SLICES, 0, 500, random_slices);
      update_pattern = UPDATES_OFF;
      $display("FIGURE peak_one_slice_snoops_per_cycle %.2f", one_slice_worst);
      $display("FIGURE peak_snoops_per_cycle %.2f", all_slices);
      $display("FIGURE peak_random_snoops_per_cycle %.2f", random_slices);

      // Fills of one agent at a time under a lookup in every slice and cycle
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        fills_under_lookups(agent);
      end
    endtask

    // An invalidate that has waited its fixed bound takes a slot from the lookups, so fills keep
    // returning their credits while every slice is busy. We allow 100 cycles, well above the bound.
    task automatic fills_under_lookups(input int agent);
      longint limit;
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_ALL_SLICES;
      wait_cycles(20);
      for (int index = 0; index < 20; index++) begin
        update_request fill;
        fill.line = random_line_in_slice(index % NUM_SLICES);
        fill.fill = 1;
        update_queue[agent].push_back(fill);
        wait_cycles(8);
      end
      limit = cycle + 100;
      while ((credits[agent] != UPD_CREDITS || update_queue[agent].size() != 0) && cycle < limit) begin
        step();
      end
      if (credits[agent] != UPD_CREDITS || update_queue[agent].size() != 0) begin
        fail($sformatf("agent %0d holds %0d of %0d credits with %0d fills waiting, 100 cycles after its last fill under a lookup in every cycle",
                       agent, credits[agent], UPD_CREDITS, update_queue[agent].size()));
      end
      snoop_pattern = SNOOPS_OFF;
      drain(600, "fills under lookups");
    endtask

    // TEST: CORE RESET ALONE
    task automatic check_first_snoops(input string what);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (first_ready_pending[port]) begin
          fail($sformatf("%s: snp_in%0d ready never rose", what, port));
        end else if (!first_ready_taken[port] || last_in_cycle[port] < first_ready_cycle[port]) begin
          fail($sformatf("%s: no snoop transferred on port %0d in the first ready cycle %0d", what, port, first_ready_cycle[port]));
        end
      end
    endtask

    task automatic first_access_after_core_reset(input string what);
      apb_result result;
      int attempts;
      attempts = 0;
      result.error = 1;
      while (result.error) begin
        apb_access(0, EPOCH_INTERVAL_OFFSET, '0, result);
        attempts++;
        if (attempts > 30) begin
          fail($sformatf("%s: APB accesses still answered with errors 30 accesses after the core reset", what));
          return;
        end
      end
      if (result.data !== EPOCH_INTERVAL_RESET) begin
        fail($sformatf("%s: first good read of EPOCH_INTERVAL after the core reset gives %08h, not the reset value (an errored write was performed?)",
                       what, result.data));
      end
      $display("%s: first good APB access after %0d attempts", what, attempts);
      apb_expect(CTRL_OFFSET, CTRL_RESET, what);
    endtask

    // Each agent sends 2 x UPD_CREDITS fills into every slice, so that every place of every table
    // queue holds a fill when the next reset comes.
    task automatic fill_every_queue_place(input string what);
      longint limit;
      for (int round = 0; round < 2 * UPD_CREDITS; round++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          for (int agent = 0; agent < NUM_AGENTS; agent++) begin
            update_request fill;
            fill.line = random_line_in_slice(slice);
            fill.fill = 1;
            update_queue[agent].push_back(fill);
          end
        end
      end
      limit = cycle + 2000;
      while (!credits_full() && cycle < limit) begin
        step();
      end
      if (!credits_full()) begin
        fail($sformatf("%s: the fills into every queue place did not all return their credits in 2000 cycles", what));
      end
    endtask

    // A reset empties the update queues, whatever their places held. No invalidate then waits, so
    // a sweep leaves every lookup to its table, and a clean-miss sent during the sweep must skip.
    // The next advance comes only after that sweep.
    task automatic skips_during_sweep(input string what);
      logic [33:0] lines [NUM_SLICES];
      logic [31:0] count;
      longint limit;
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd16);
      limit = cycle + 2000;
      count = '0;
      while (count == 0) begin
        apb_read_ok(EPOCH_COUNT_OFFSET, count);
        if (cycle > limit) begin
          fail($sformatf("%s: no epoch advance within 2000 cycles with an interval of 16", what));
          return;
        end
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        lines[slice] = random_line_in_slice(slice);
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          update_request entry;
          entry.line = lines[slice];
          entry.fill = 0;
          update_queue[agent].push_back(entry);
        end
      end
      wait_credits(200, what);
      wait_cycles(SETTLE_CYCLES + 4);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        expect_target(slice, lines[slice], 2 * slice, 8'b0, what);
        expect_target((slice + 1) % NUM_PORTS, lines[slice], 2 * slice + 1, 8'b0, what);
      end
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd256);
    endtask

    // A pulse on core_rst_n across one clock edge, while every slice looks up a line in every cycle
    // and every agent has answered clean-miss for each of those lines. A taken pulse clears the
    // tables' contents from use until the first sweep has ended, so no snoop accepted after it
    // may skip, whatever the slices had in flight when it reached them. After the pulse all ports
    // share one slice, so a port's next snoop often waits at the head for its result, and each
    // port sends more snoops than the tracker holds, which uses every sequence number.
    task automatic reset_pulse_in_flight(input string what);
      localparam int SNOOPS_AFTER = 34;
      longint release_cycle;
      longint start [NUM_PORTS];
      longint limit;
      bit lacking;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          update_request entry;
          entry.line = hot_lines[slice];
          entry.fill = 0;
          update_queue[agent].push_back(entry);
        end
      end
      wait_credits(200, what);
      wait_cycles(SETTLE_CYCLES + 4);

      // Lookups of those lines in every slice and cycle
      snoop_hot_percent = 100;
      snoop_hot_count = NUM_SLICES;
      snoop_pattern = SNOOPS_ALL_SLICES;
      wait_cycles(20);

      // Pulse
      @(negedge core_clk);
      core_rst_n = 0;
      pulse_cycle = cycle + 1;
      pulse_pending = 1;
      @(negedge core_clk);
      core_rst_n = 1;
      release_cycle = cycle;
      snoop_slice = 0;
      snoop_pattern = SNOOPS_ONE_SLICE;
      while (pulse_pending) begin
        step();
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        start[port] = delivered[port];
      end
      if (core_reset_active) begin
        hold_updates_after_fall();
        fork
          first_access_after_core_reset(what);
          wait_link_up(release_cycle);
        join
        check_link_restart(release_cycle, what);
        update_hold = 0;
        check_first_snoops(what);
      end else begin
        $display("%s: the pulse was ignored", what);
      end
      limit = cycle + 400;
      lacking = 1;
      while (lacking && cycle < limit) begin
        step();
        lacking = 0;
        for (int port = 0; port < NUM_PORTS; port++) begin
          lacking |= delivered[port] - start[port] < SNOOPS_AFTER;
        end
      end
      if (lacking) begin
        fail($sformatf("%s: the ports did not deliver %0d snoops each within 400 cycles", what, SNOOPS_AFTER));
      end
      snoop_pattern = SNOOPS_OFF;
      snoop_hot_percent = 50;
      snoop_hot_count = HOT_LINES;
      drain(200, what);
      wait_first_sweep();
      expect_skip(2, hot_lines[7], 5, 3, {what, ", after the first sweep"});
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd256);
    endtask

    // A core reset of ten cycles after an odd number of accesses whose last one is a write, so
    // the bridge holds that write and its request toggle is 1. The reset returns the register,
    // and no read after it may show the old write again.
    task automatic reset_behind_held_write(input int trial);
      logic [11:0] word;
      logic [31:0] value;
      logic [31:0] reset_value;
      longint release_cycle;
      string what;
      what = $sformatf("core reset behind a held write, trial %0d", trial);
      word = (trial % 2 == 0) ? EPOCH_INTERVAL_OFFSET : CTRL_OFFSET;
      value = (trial % 2 == 0) ? 32'h0000_0A00 + 32'(trial) : 32'h0;
      reset_value = (trial % 2 == 0) ? EPOCH_INTERVAL_RESET : CTRL_RESET;
      update_hold = 1;
      apb_quiet();
      if (apb_performed % 2 == 1) begin
        apb_expect(ID_OFFSET, ID_VALUE, what);
      end
      apb_write_ok(word, value);
      if (apb_performed % 2 != 1) begin
        abort_run($sformatf("%s: %0d accesses since the last reset, not an odd number", what, apb_performed));
      end

      // The phase against apb_clk moves by about a quarter period each trial.
      @(posedge apb_clk);
      #(0.7 + 2.45 * trial);
      assert_core_reset();
      wait_cycles(10);
      release_core_reset(release_cycle);
      fork
        first_access_after_core_reset(what);
        wait_link_up(release_cycle);
      join
      check_link_restart(release_cycle, what);
      update_hold = 0;
      wait_cycles(60);
      apb_expect(word, reset_value, {what, ", 60 cycles later"});
      apb_expect(word == CTRL_OFFSET ? EPOCH_INTERVAL_OFFSET : CTRL_OFFSET,
                 word == CTRL_OFFSET ? EPOCH_INTERVAL_RESET : CTRL_RESET, {what, ", 60 cycles later"});
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd256);
    endtask

    function automatic bit listed(logic [31:0] values [$], logic [31:0] value);
      foreach (values[index]) begin
        if (values[index] === value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The next access is issued as soon as the answer is seen, so the master starts it on the
    // following falling edge and the accesses run back to back.
    task automatic interval_access(input bit write, input logic [31:0] data, output apb_result result);
      int tag;
      apb_issue(write, EPOCH_INTERVAL_OFFSET, data, tag);
      while (!apb_results.exists(tag)) begin
        @(posedge apb_clk);
        #(1.0);
      end
      result = apb_results[tag];
      apb_results.delete(tag);
    endtask

    // A first core reset, then a second one of the minimum width that falls a set number of cycles
    // after the first, while the link is still coming up. Writes of distinct values to
    // EPOCH_INTERVAL go out back to back throughout, and each one answered without an error is read
    // back next. A write answered with pslverr after a wait state, with no core reset near it, had
    // been started by the bridge, so reads follow it until one is answered. A read may return only
    // the reset value or a write answered without an error.
    task automatic back_to_back_resets(input int trial, input int first_width, input int spacing, input real phase_ns,
                                       inout logic [31:0] value, inout logic [31:0] held, inout int counts [3]);
      string what;
      longint falls [2];
      longint releases [2];
      int reached [2];             // 1 once an access overlapped the reset, 2 once one started after it
      logic [31:0] overlap_value [2];
      bit overlap_written [2];
      bit resets_done;
      logic [31:0] allowed [$];
      logic [31:0] refused [$];
      int reads_after;
      int accesses;

      what = $sformatf("back-to-back core resets, trial %0d (%0d and 5 cycles, %0d cycles apart)", trial, first_width,
                       spacing - first_width);
      allowed.push_back(held);
      for (int index = 0; index < 2; index++) begin
        falls[index] = NEVER;
        releases[index] = NEVER;
        reached[index] = 0;
        overlap_written[index] = 0;
      end
      resets_done = 0;
      reads_after = 0;
      accesses = 0;
      update_hold = 1;

      fork
        // Resets
        begin
          longint release_cycle;
          repeat (3) begin
            @(posedge apb_clk);
          end
          #(phase_ns);
          assert_core_reset();
          falls[0] = reset_assert_cycle;
          wait_cycles(first_width);
          release_core_reset(release_cycle);
          releases[0] = release_cycle;
          wait_cycles(spacing - first_width);
          assert_core_reset();
          falls[1] = reset_assert_cycle;
          wait_cycles(5);
          release_core_reset(release_cycle);
          releases[1] = release_cycle;
          resets_done = 1;
          wait_link_up(release_cycle);
          check_link_restart(release_cycle, what);
        end

        // Accesses
        begin
          bit read_next;
          bit read_until_answered;
          read_next = 0;
          read_until_answered = 0;
          while (!resets_done || reached[1] < 2 || reads_after < 1 || read_next || read_until_answered) begin
            apb_result result;
            bit write;
            bit near_reset;
            write = !read_next && !read_until_answered;
            if (write) begin
              value++;
            end
            interval_access(write, value, result);
            accesses++;
            if (accesses > 100) begin
              abort_run($sformatf("%s: still accessing EPOCH_INTERVAL after 100 accesses", what));
            end

            // Resets that were over before the access started
            // The register reset releases four cycles after the pin, so a reset counts as over six
            // cycles after the release. An access that overlaps it may see it or not.
            near_reset = 0;
            for (int index = 0; index < 2; index++) begin
              if (reached[index] < 2 && falls[index] <= result.finish) begin
                if (releases[index] != NEVER && releases[index] + 6 < result.start) begin
                  allowed.delete();
                  allowed.push_back(EPOCH_INTERVAL_RESET);
                  if (overlap_written[index]) begin
                    allowed.push_back(overlap_value[index]);
                  end
                  reached[index] = 2;
                end else begin
                  reached[index] = 1;
                  near_reset = 1;
                  if (!listed(allowed, EPOCH_INTERVAL_RESET)) begin
                    allowed.push_back(EPOCH_INTERVAL_RESET);
                  end
                end
              end
            end

            // Outcome
            if (write && !result.error) begin
              allowed.delete();
              allowed.push_back(value);
              if (near_reset) begin
                allowed.push_back(EPOCH_INTERVAL_RESET);
                for (int index = 0; index < 2; index++) begin
                  if (reached[index] == 1) begin
                    overlap_value[index] = value;
                    overlap_written[index] = 1;
                  end
                end
              end
              read_next = 1;
            end else if (write) begin
              refused.push_back(value);
              if (result.waits == 0) begin
                counts[1]++;
              end else begin
                counts[2]++;
                read_until_answered = !near_reset;
              end
            end else if (!result.error) begin
              if (listed(refused, result.data)) begin
                fail($sformatf("%s: EPOCH_INTERVAL reads %08h, written by an access answered with pslverr", what, result.data));
              end else if (!listed(allowed, result.data)) begin
                fail($sformatf("%s: EPOCH_INTERVAL reads %08h, expected one of %p", what, result.data, allowed));
              end
              if (!near_reset) begin
                allowed.delete();
                allowed.push_back(result.data);
              end
              if (resets_done && result.start > releases[1]) begin
                reads_after++;
              end
              read_next = 0;
              read_until_answered = 0;
            end else begin
              read_next = 0;
            end
          end
        end
      join
      held = allowed[0];
      counts[0] += accesses;
      update_hold = 0;
    endtask

    // The register link comes up about 45 to 65 cycles after the first reset falls, depending on
    // the phase against apb_clk, so the second reset is swept in steps of one cycle over one APB
    // period of that span, at four phases with a first reset of its own width each. The first
    // trials place it a few cycles after the first release instead.
    task automatic back_to_back_phase();
      logic [31:0] value;
      logic [31:0] held;
      int counts [3];              // accesses, writes refused at once, writes answered with pslverr after a wait
      int trial;
      value = 32'h0080_0000;
      counts = '{0, 0, 0};
      trial = 0;
      apb_quiet();
      apb_read_ok(EPOCH_INTERVAL_OFFSET, held);
      for (int width = 5; width <= 12; width++) begin
        back_to_back_resets(trial, width, 3 * width - 8, 1.3 * (width - 5), value, held, counts);
        trial++;
      end
      for (int phase = 0; phase < 4; phase++) begin
        for (int spacing = 53; spacing <= 64; spacing++) begin
          back_to_back_resets(trial, 5 + 2 * phase, spacing, 2.5 * phase, value, held, counts);
          trial++;
        end
      end
      $display("back-to-back core resets: %0d trials, %0d accesses, %0d writes refused at once, %0d answered with pslverr after a wait state",
               trial, counts[0], counts[1], counts[2]);
    endtask

    task automatic run_core_reset();
      apb_result in_flight;
      apb_result during_reset [2];
      int tag;
      int tags [2];
      longint release_cycle;

      // Agent travel times at the integration limits
      set_travel(0, 20, 2, 11);
      set_travel(1, 2, 29, 29);
      start_up();
      $display("core reset: upd_link_up rose %0d cycles after the reset pin at start-up", release_to_link);
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd256);
      wait_first_sweep();
      epoch_polling = 1;
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_WORKLOAD;

      // Each agent sends whenever it holds a credit, since the slow agents could not keep up
      // with one update every four cycles.
      update_fill_percent = 70;
      update_pattern = UPDATES_BACK_TO_BACK;
      wait_cycles(400);

      // Long reset with writes in flight and during it
      apb_quiet();
      apb_issue(1, EPOCH_INTERVAL_OFFSET, 32'h000A_BCDE, tag);
      while (apb_state == APB_IDLE) begin
        @(negedge core_clk);
      end
      assert_core_reset();
      apb_wait(tag, in_flight);
      apb_issue(1, EPOCH_INTERVAL_OFFSET, 32'h000B_CDEF, tags[0]);
      apb_issue(1, CTRL_OFFSET, 32'h0000_0000, tags[1]);
      apb_wait(tags[0], during_reset[0]);
      apb_wait(tags[1], during_reset[1]);
      for (int index = 0; index < 2; index++) begin
        if (!during_reset[index].error) begin
          fail($sformatf("core reset: APB write %0d during the core reset was answered without pslverr", index));
        end
        // The specification completes a refused access at once. We accept one wait state, which a
        // registered pready needs, and no more.
        if (during_reset[index].waits > 1) begin
          fail($sformatf("core reset: APB write %0d during the core reset took %0d wait states, not at once", index, during_reset[index].waits));
        end
      end
      if (in_flight.error) begin
        $display("core reset: the write in flight was answered with pslverr");
      end else begin
        $display("core reset: the write in flight was answered without error");
      end
      hold_updates_after_fall();
      while (cycle < reset_assert_cycle + 64) begin
        step();
      end
      release_core_reset(release_cycle);
      fork
        first_access_after_core_reset("core reset");
        wait_link_up(release_cycle);
      join
      check_link_restart(release_cycle, "long core reset");
      update_hold = 0;
      wait_cycles(20);
      check_first_snoops("core reset");
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd256);
      apb_expect(EPOCH_INTERVAL_OFFSET, 32'd256, "core reset");
      wait_first_sweep();
      epoch_polling = 1;
      wait_cycles(300);

      // Shortest reset in mid-traffic. Agent 0 sees the fall 20 cycles late and sends until then,
      // and those updates reach the port while the link is still low.
      assert_core_reset();
      wait_cycles(8);
      release_core_reset(release_cycle);
      hold_updates_after_fall();
      wait_link_up(release_cycle);
      check_link_restart(release_cycle, "short core reset in mid-traffic");
      update_hold = 0;
      wait_cycles(20);
      check_first_snoops("short core reset in mid-traffic");
      wait_first_sweep();
      epoch_polling = 1;
      wait_cycles(300);
      settle("core reset");
      expect_skip(3, hot_lines[5], 0, 1, "after core reset");

      // Shortest reset while idle, with a snoop and an access waiting for its end, and a fill in
      // every place of every update queue
      fill_every_queue_place("short core reset");
      settle("short core reset");
      apb_quiet();
      update_hold = 1;
      assert_core_reset();
      wait_cycles(8);
      snoop_queue[2].push_back(new_snoop(2, hot_lines[5], 1));
      release_core_reset(release_cycle);
      fork
        first_access_after_core_reset("short core reset");
        wait_link_up(release_cycle);
      join
      check_link_restart(release_cycle, "short core reset while idle");
      update_hold = 0;
      drain(200, "short core reset");
      if (last_in_cycle[2] != first_ready_cycle[2]) begin
        fail($sformatf("short core reset: waiting snoop transferred in cycle %0d, ready first high in cycle %0d",
                       last_in_cycle[2], first_ready_cycle[2]));
      end
      expect_target(0, hot_lines[5], 1, 8'b1111_1101, "short core reset, before the first sweep");
      wait_first_sweep();
      expect_skip(3, hot_lines[6], 0, 1, "after short core reset");
      skips_during_sweep("skips during the sweep after the short core reset");

      // One-cycle pulse with lookups in flight
      reset_pulse_in_flight("one-cycle core reset pulse with lookups in flight");

      // Ten-cycle resets behind a held write, at four phases against apb_clk
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_WORKLOAD;
      for (int trial = 0; trial < 4; trial++) begin
        reset_behind_held_write(trial);
      end

      // Back-to-back short resets while the register link comes up
      back_to_back_phase();

      // Resets behind stalled ports
      stalled_port_resets();
    endtask

    // TEST: CORE RESET BEHIND STALLED PORTS
    // The stalled ports hold snoops in their output and skid registers and in the tracker when the
    // pin falls, and their snp_out ready rises some cycles later, before or after the reset reaches
    // the ports. The ports may deliver until then, and LOOKUP_COUNT must count only what leaves
    // after the reset.
    task automatic reset_behind_stalled_ports(input int trial, input logic [NUM_PORTS-1:0] stalled, input int ready_delay,
                                              input int width, input int held);
      string what;
      longint release_cycle;
      longint dropped_before;
      longint outputs_after;
      int sent_after;
      apb_result result;
      what = $sformatf("core reset behind stalled ports %04b, trial %0d (%0d held, snp_out ready %0d cycles after the fall, %0d cycles wide)",
                       stalled, trial, held, ready_delay, width);

      // Stall and load
      step();
      out_ready_low = stalled;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (stalled[port]) begin
          repeat (held) snoop_queue[port].push_back(new_snoop(port, random_line(), $urandom_range(NUM_AGENTS - 1)));
        end
      end
      wait_cycles(held + IDLE_LATENCY + 8);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (stalled[port] && (snp_out_valid[port] !== 1'b1 || model.outstanding(port) != held)) begin
          fail($sformatf("%s: port %0d holds %0d snoops with snp_out valid %b before the reset, not %0d", what, port,
                         model.outstanding(port), snp_out_valid[port], held));
        end
      end
      dropped_before = model.dropped_by_reset;

      // Reset, with the stalled outputs released at the set edge
      if (ready_delay == 0) begin
        out_ready_low = '0;
      end
      assert_core_reset();
      if (ready_delay != 0) begin
        wait_cycles(ready_delay);
        out_ready_low = '0;
      end
      wait_cycles(width - ready_delay);
      release_core_reset(release_cycle);
      wait_link_up(release_cycle);
      if (model.dropped_by_reset == dropped_before) begin
        fail($sformatf("%s: the reset found no snoop left in the stalled ports, so the trial judged nothing", what));
      end

      // Snoops after the reset
      sent_after = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (stalled[port]) begin
          repeat (3) snoop_queue[port].push_back(new_snoop(port, random_line(), $urandom_range(NUM_AGENTS - 1)));
          sent_after += 3;
        end
      end
      drain(200, what);
      outputs_after = snoops_out_total - outputs_at_reset_end;
      if (outputs_after != sent_after) begin
        fail($sformatf("%s: %0d snoops left snp_out after the reset, but %0d were sent after it", what, outputs_after, sent_after));
      end

      // LOOKUP_COUNT, once the register link is up again
      apb_read_after_reset(LOOKUP_COUNT_OFFSET, what, result);
      if (longint'(result.data) != outputs_after) begin
        fail($sformatf("%s: LOOKUP_COUNT reads %0d, but %0d snoops left snp_out after the reset", what, result.data, outputs_after));
      end
    endtask

    // Every edge from the pin's fall to four cycles later for the rise of snp_out ready, each
    // reset width from 5 to 15 cycles, and each port stalled alone and with the port opposite.
    task automatic stalled_port_resets();
      settle("before the resets behind stalled ports");
      apb_quiet();
      for (int trial = 0; trial < 20; trial++) begin
        int port;
        logic [NUM_PORTS-1:0] stalled;
        port = (trial / 5) % NUM_PORTS;
        stalled = NUM_PORTS'(1) << port;
        if (trial % 2 == 1) begin
          stalled |= NUM_PORTS'(1) << ((port + 2) % NUM_PORTS);
        end
        reset_behind_stalled_ports(trial, stalled, trial % 5, 5 + (7 * trial) % 11, 6 + trial % 4);
      end
    endtask

    task automatic run_reset_stall();
      start_up();
      stalled_port_resets();
    endtask

    // TEST: APB RESET ALONE
    task automatic pulse_apb_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [11:0] next_address, output apb_result aborted, output apb_result next);
      int tag;
      int next_tag;
      apb_quiet();
      apb_issue(write, address, data, tag);
      while (apb_state != APB_ACCESS) begin
        @(negedge apb_clk);
      end
      @(posedge apb_clk);
      #1;
      apb_rst_n = 0;
      apb_wait(tag, aborted);
      repeat (6) begin
        @(posedge apb_clk);
      end
      apb_issue(0, next_address, '0, next_tag);
      #1;
      apb_rst_n = 1;
      apb_wait(next_tag, next);
      while (next.error) begin
        apb_access(0, next_address, '0, next);
      end
    endtask

    // An APB reset that falls between apb_clk edges after an odd number of accesses whose last one
    // is a write, so the bridge holds that write and its request toggle is 1, or while the write
    // is still in its access phase. The reset changes no register, a cut write is performed or
    // not but never later, and each access after the reset returns its own data.
    task automatic apb_reset_behind_write(input int trial, input real fall_ns, input int low_cycles, input bit cut);
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] kept;
      apb_result cut_result;
      apb_result first;
      int tag;
      int first_tag;
      string what;
      string kind;
      kind = "held";
      if (cut) begin
        kind = "cut";
      end
      what = $sformatf("APB reset of %0d apb_clk cycles, falling %.1f ns after an edge, behind a %s write", low_cycles, fall_ns, kind);
      value = 32'h0000_0300 + 32'(trial);
      apb_quiet();
      apb_read_ok(EPOCH_INTERVAL_OFFSET, old_value);
      if (apb_performed % 2 == 1) begin
        apb_expect(ID_OFFSET, ID_VALUE, what);
      end
      if (cut) begin
        apb_issue(1, EPOCH_INTERVAL_OFFSET, value, tag);
        while (apb_state != APB_ACCESS) begin
          @(negedge apb_clk);
        end
      end else begin
        apb_write_ok(EPOCH_INTERVAL_OFFSET, value);
        if (apb_performed % 2 != 1) begin
          abort_run($sformatf("%s: %0d accesses since the last reset, not an odd number", what, apb_performed));
        end
      end

      @(posedge apb_clk);
      #(fall_ns);
      apb_rst_n = 0;
      if (cut) begin
        apb_wait(tag, cut_result);
      end
      repeat (low_cycles) begin
        @(posedge apb_clk);
      end
      #(10.0 - fall_ns);
      apb_issue(0, EPOCH_INTERVAL_OFFSET, '0, first_tag);
      apb_rst_n = 1;
      apb_wait(first_tag, first);
      while (first.error) begin
        apb_access(0, EPOCH_INTERVAL_OFFSET, '0, first);
      end
      kept = first.data;
      if (!cut && kept !== value) begin
        fail($sformatf("%s: first read of EPOCH_INTERVAL gives %08h, not the written %08h", what, kept, value));
      end
      if (cut && kept !== value && kept !== old_value) begin
        fail($sformatf("%s: first read of EPOCH_INTERVAL gives %08h, neither %08h nor the written %08h", what, kept, old_value, value));
      end

      apb_write_ok(CTRL_OFFSET, 32'h0);
      apb_expect(CTRL_OFFSET, 32'h0, what);
      apb_write_ok(CTRL_OFFSET, 32'h1);
      apb_expect(CTRL_OFFSET, 32'h1, what);
      apb_expect(ID_OFFSET, ID_VALUE, what);
      apb_expect(EPOCH_INTERVAL_OFFSET, kept, what);
      $display("%s: EPOCH_INTERVAL %08h after the reset", what, kept);
    endtask

    task automatic run_apb_reset();
      apb_result aborted;
      apb_result next;
      int tag;
      logic [31:0] interval;
      logic [31:0] again;
      logic [31:0] count_before;
      logic [31:0] count_after;
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'h200);
      wait_first_sweep();
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_WORKLOAD;
      update_pattern = UPDATES_WORKLOAD;
      epoch_polling = 1;
      wait_cycles(300);
      apb_quiet();
      apb_read_ok(LOOKUP_COUNT_OFFSET, count_before);

      // Read in flight, then the first read must return its own data
      pulse_apb_reset(0, ID_OFFSET, '0, CTRL_OFFSET, aborted, next);
      if (!aborted.aborted) begin
        $display("apb reset: the read in flight finished before the reset");
      end
      if (next.data !== CTRL_RESET) begin
        fail($sformatf("apb reset: first read after the reset returns %08h from CTRL, not %08h", next.data, CTRL_RESET));
      end
      apb_expect(ID_OFFSET, ID_VALUE, "apb reset");

      // Write in flight: performed or not, never later
      pulse_apb_reset(1, EPOCH_INTERVAL_OFFSET, 32'h456, EPOCH_INTERVAL_OFFSET, aborted, next);
      interval = next.data;
      if (interval !== 32'h200 && interval !== 32'h456) begin
        fail($sformatf("apb reset: EPOCH_INTERVAL reads %08h after a write of 456 was cut by the reset", interval));
      end
      wait_cycles(200);
      apb_read_ok(EPOCH_INTERVAL_OFFSET, again);
      if (again !== interval) begin
        fail($sformatf("apb reset: EPOCH_INTERVAL changed from %08h to %08h after the reset ended", interval, again));
      end

      // Reset with no access, then every register as before
      apb_quiet();
      @(posedge apb_clk);
      #1;
      apb_rst_n = 0;
      repeat (6) begin
        @(posedge apb_clk);
      end
      #1;
      apb_rst_n = 1;
      apb_expect_after_reset(ID_OFFSET, ID_VALUE, "apb reset while idle");
      apb_expect(CTRL_OFFSET, CTRL_RESET, "apb reset while idle");
      apb_expect(EPOCH_INTERVAL_OFFSET, interval, "apb reset while idle");

      // Access started during the reset: it waits for the reset's end, and may then be refused
      // while the link to the core half comes up again.
      apb_quiet();
      @(posedge apb_clk);
      #1;
      apb_rst_n = 0;
      repeat (6) begin
        @(posedge apb_clk);
      end
      apb_master_apart = 1;
      apb_issue(0, EPOCH_INTERVAL_OFFSET, '0, tag);
      repeat (8) begin
        @(posedge apb_clk);
      end
      #1;
      apb_rst_n = 1;
      apb_wait(tag, next);
      apb_master_apart = 0;
      if (!next.error && next.data !== interval) begin
        fail($sformatf("apb reset: access started during the reset returns %08h, not EPOCH_INTERVAL %08h", next.data, interval));
      end
      $display("apb reset: access started during the reset answered after %0d wait states, pslverr %0d", next.waits, next.error);
      apb_read_ok(LOOKUP_COUNT_OFFSET, count_after);
      if (count_after <= count_before) begin
        fail($sformatf("apb reset: LOOKUP_COUNT went from %0d to %0d under traffic", count_before, count_after));
      end

      // Resets between the clock edges, and resets shorter than the interface allows
      apb_reset_behind_write(0, 2.6, 8, 0);
      apb_reset_behind_write(1, 6.3, 8, 0);
      apb_reset_behind_write(2, 8.9, 8, 1);
      apb_reset_behind_write(3, 4.1, 1, 0);
      apb_reset_behind_write(4, 7.4, 2, 0);
      apb_reset_behind_write(5, 3.3, 2, 1);
      epoch_polling = 1;
      wait_cycles(300);
      settle("apb reset");
      expect_skip(5, hot_lines[9], 2, 3, "after apb reset");
    endtask

    // TEST: BACK-PRESSURE
    // A stalled port that is offered a snoop must hold PORT_ROOM accepted snoops once it has had
    // time to fill, 32 in the tracker and two in the output and skid registers.
    task automatic check_port_full(input int port, input string what);
      if (snp_in_valid[port] !== 1'b1) begin
        fail($sformatf("%s: port %0d was offered no snoop at the end of its stall", what, port));
      end else if (model.outstanding(port) != PORT_ROOM) begin
        fail($sformatf("%s: port %0d holds %0d snoops with one offered, expected its room of %0d",
                       what, port, model.outstanding(port), PORT_ROOM));
      end
    endtask

    task automatic run_backpressure();
      longint release_cycle;
      longint recovered;
      int worst;
      int held_max;
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd128);
      wait_first_sweep();
      epoch_polling = 1;
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_WORKLOAD;
      update_pattern = UPDATES_WORKLOAD;
      wait_cycles(300);
      worst = 0;
      held_max = 0;
      for (int stall = 0; stall < 3; stall++) begin
        @(negedge core_clk);
        out_ready_low = '1;
        wait_cycles(16);
        @(negedge core_clk);
        out_ready_low = '0;
        release_cycle = cycle + 1;
        recovered = -1;
        while (recovered < 0 && cycle < release_cycle + 150) begin
          step();
          if (cycle >= release_cycle + 16 && accepted_window >= 48) begin
            recovered = cycle - release_cycle;
          end
        end
        if (recovered < 0) begin
          fail($sformatf("stall %0d: the accepted rate did not return to 3 a cycle within 150 cycles of the release", stall));
          worst = 150;
        end else begin
          $display("stall %0d: 3 snoops a cycle again %0d cycles after the release", stall, recovered);
          if (recovered > worst) begin
            worst = int'(recovered);
          end
          if (recovered > 100) begin
            fail($sformatf("stall %0d: 3 snoops a cycle only %0d cycles after the release", stall, recovered));
          end
        end
        wait_cycles(150);
      end
      $display("FIGURE backpressure_recovery_cycles %0d", worst);

      // Each port stalled alone until it spills into the tracker's SRAMs and fills them. The
      // workload keeps a snoop offered to the stalled port once its queue has backed up, so after 100
      // cycles it must hold all the snoops it has room for (Snoop filter interface, "Snoop ports").
      for (int port = 0; port < NUM_PORTS; port++) begin
        @(negedge core_clk);
        out_ready_low = NUM_PORTS'(1) << port;
        wait_cycles(100);
        for (int held = 0; held < NUM_PORTS; held++) begin
          if (model.outstanding(held) > held_max) begin
            held_max = model.outstanding(held);
          end
        end
        check_port_full(port, "stalled alone for 100 cycles");
        @(negedge core_clk);
        out_ready_low = '0;
        wait_cycles(100);
      end
      $display("backpressure: at most %0d snoops held by one stalled port", held_max);

      // Every port stalled until its SRAM part is full, sharing the SRAM's one write a cycle. The
      // ports then share the SRAM reads, so their flop parts run empty and each refilled snoop
      // leaves right after its read.
      @(negedge core_clk);
      out_ready_low = '1;
      wait_cycles(150);
      for (int port = 0; port < NUM_PORTS; port++) begin
        check_port_full(port, "all four stalled for 150 cycles");
      end
      @(negedge core_clk);
      out_ready_low = '0;
      wait_cycles(150);

      // Random ready on every port
      out_ready_percent = 60;
      wait_cycles(600);
      out_ready_percent = 100;
    endtask

    // TEST: FILL STORM
    // Fills of one agent occupy every entry of its window in one slice, while lookups for the
    // lines of the last two entries meet their table entries. Inserts queued ahead of the fills
    // keep the window entries from being freed early. The lines sit in different sets with keys
    // of mostly ones, or mostly zeros, so a wrong key bit in either entry shows as a skip.
    task automatic fill_window_full(input int agent, input int slice, input bit ones, input int last);
      logic [33:0] lines [UPD_CREDITS];
      int port;
      longint sent_before;
      longint delivered_before;
      port = agent % NUM_PORTS;
      foreach (lines[entry]) begin
        logic [23:0] tag;
        logic [7:0] set;
        logic [33:0] line;
        tag = ones ? 24'hFF_FFFF : 24'h00_0000;
        tag[(entry * 5 + agent) % 24] = !ones;
        set = ones ? ~(8'b1 << entry) : (8'b1 << entry);
        line = '0;
        line[33:10] = tag;
        lines[entry] = line_in_set(line, slice[1:0], set);
      end
      send_update(agent, lines[last - 1], 0);
      send_update(agent, lines[last], 0);
      wait_cycles(SETTLE_CYCLES + 4);
      while (credits[agent] != UPD_CREDITS || snoop_busy[port]) begin
        step();
      end
      sent_before = updates_sent[agent];
      delivered_before = delivered[port];
      for (int index = 0; index < 3; index++) begin
        update_request insert;
        insert.line = random_line_in_slice(slice);
        insert.fill = 0;
        update_queue[agent].push_back(insert);
      end
      for (int entry = 0; entry <= last; entry++) begin
        update_request fill;
        fill.line = lines[entry];
        fill.fill = 1;
        if (entry >= last - 1) begin
          fill.with_snoop = 1;
          fill.snoop_port = port;
          fill.snoop = new_snoop(port, lines[entry], (agent + 1) % NUM_AGENTS);
        end
        update_queue[agent].push_back(fill);
      end
      while (delivered[port] < delivered_before + 2 || updates_sent[agent] < sent_before + 4 + last) begin
        step();
      end
      wait_credits(100, "full fill window");
    endtask

    task automatic run_fill_storm();
      logic [7:0] target;
      longint start;
      longint updates_start;
      real rate;
      real busy_rate;
      int loop;
      int busy_loop;
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
      wait_first_sweep();

      // Full fill windows
      for (int round = 0; round < 2; round++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          for (int agent = 0; agent < NUM_AGENTS; agent++) begin
            for (int last = UPD_CREDITS - 1; last > 0; last -= 2) begin
              fill_window_full(agent, slice, round == 0, last);
            end
          end
        end
      end
      wait_credits(400, "full fill windows");

      // Clean-miss from every agent for the hot lines
      for (int index = 0; index < 16; index++) begin
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          update_request entry;
          entry.line = hot_lines[index];
          entry.fill = 0;
          update_queue[agent].push_back(entry);
        end
        wait_cycles(8);
      end
      wait_cycles(30);
      for (int index = 0; index < 16; index++) begin
        int requester;
        requester = index % NUM_AGENTS;
        send_snoop(index % NUM_PORTS, hot_lines[index], requester, target);
        if (target !== 8'b0) begin
          fail($sformatf("fill storm: every agent sent a clean-miss for line %09h, but the snoop targets %08b", hot_lines[index], target));
        end
      end

      snoop_hot_count = 16;
      snoop_hot_percent = 100;
      update_hot_count = 16;
      update_fill_percent = 100;
      start = cycle;
      updates_start = updates_total;
      snoop_pattern = SNOOPS_WORKLOAD;
      update_pattern = UPDATES_BACK_TO_BACK;
      wait_cycles(600);
      $display("FIGURE fill_storm_updates_per_cycle %.2f", real'(updates_total - updates_start) / real'(cycle - start));
      update_fill_percent = 50;
      wait_cycles(600);
      settle("fill storm");

      // Fills of one agent into a slice with a lookup in every cycle (review row R12).
      fills_into_busy_slice(4, 2, busy_rate, busy_loop);
      fills_into_busy_slice(1, 0, rate, loop);
      if (rate < busy_rate) begin
        busy_rate = rate;
      end
      if (loop > busy_loop) begin
        busy_loop = loop;
      end
      $display("FIGURE busy_slice_fills_per_cycle %.2f", busy_rate);
      $display("FIGURE busy_slice_fill_loop_max_cycles %0d", busy_loop);

      // Isolated fills after a core reset
      isolated_fills_after_reset();
    endtask

    // Three ports offer snoops to one slice, so it looks up in every cycle and each invalidate
    // takes its table's memory once two lookups have gone by. The agent sends one fill every four
    // cycles on UPD_CREDITS credits, so its credit loop must average under 4 x UPD_CREDITS cycles
    // and it must never fall more than UPD_CREDITS fills behind.
    task automatic fills_into_busy_slice(input int agent, input int slice, output real rate, output int loop_most);
      longint start;
      longint sent_start;
      real loop_mean;
      string what;
      what = $sformatf("fills of agent %0d into slice %0d under a lookup in every cycle", agent, slice);
      snoop_slice = slice;
      snoop_ports = 4'b0111;
      snoop_hot_percent = 50;
      snoop_hot_count = HOT_LINES;
      snoop_pattern = SNOOPS_ONE_SLICE;
      update_agents = 8'b1 << agent;
      fill_only_agents = 8'b1 << agent;
      update_line_mode = LINES_IN_SLICE;
      update_slice = slice;
      wait_cycles(50);
      loop_transfers.delete();
      loop_agent = agent;
      update_pattern = UPDATES_WORKLOAD;
      wait_cycles(200);

      start = cycle;
      sent_start = updates_sent[agent];
      loop_sum = 0;
      loop_count = 0;
      loop_max = 0;
      backlog_max[agent] = 0;
      backlog_watch = 1;
      wait_cycles(BUSY_SLICE_WINDOW);
      backlog_watch = 0;
      rate = real'(updates_sent[agent] - sent_start) / real'(cycle - start);
      loop_mean = loop_count == 0 ? 0.0 : real'(loop_sum) / real'(loop_count);
      loop_most = loop_max;
      $display("%s: %.3f fills a cycle, credit loop %.1f cycles on average and %0d at most, at most %0d fills behind",
               what, rate, loop_mean, loop_max, backlog_max[agent]);
      if (loop_count == 0 || loop_mean >= real'(UPDATE_PERIOD * UPD_CREDITS)) begin
        fail($sformatf("%s: the credit loop averages %.1f cycles over %0d fills, not under %0d", what, loop_mean, loop_count,
                       UPDATE_PERIOD * UPD_CREDITS));
      end
      if (backlog_max[agent] > UPD_CREDITS) begin
        fail($sformatf("%s: the agent fell %0d fills behind its schedule of one every %0d cycles (%.3f a cycle sent)", what,
                       backlog_max[agent], UPDATE_PERIOD, rate));
      end

      update_pattern = UPDATES_OFF;
      snoop_pattern = SNOOPS_OFF;
      update_queue[agent].delete();
      settle(what);
      loop_agent = -1;
      snoop_ports = '1;
      update_agents = '1;
      fill_only_agents = '0;
      update_line_mode = LINES_HOT;
    endtask

    function automatic string lost_offsets(bit [ISOLATED_FILL_SNOOPS-1:0] lost);
      string text;
      text = "";
      for (int index = 0; index < ISOLATED_FILL_SNOOPS; index++) begin
        if (lost[index]) begin
          text = {text, $sformatf(" %0d", index - ISOLATED_FILL_AT)};
        end
      end
      return text == "" ? " none" : text;
    endfunction

    // Agent a holds a clean-miss for line X, and one port sends a snoop for X in every cycle while
    // the agent sends one fill of line Y, in another set of the same slice, with its queue empty.
    // Offsets count from the fill's transfer, and the snoop of offset d meets its SRAM grant in
    // cycle d + 3. The invalidate is in its queue from cycle 4, so the lookups of offsets 1 and 2
    // go by while it waits and the table takes its SRAM for the lookup of offset 3. The fill's
    // credit reaches the port four cycles after the invalidate's write (cred_fill in W + 2 and two
    // stages in the top), and no lookup granted after the write may lose the skip.
    task automatic isolated_fill(input int agent, input int slice, input int trial, output bit [ISOLATED_FILL_SNOOPS-1:0] lost,
                                 output int credit_offset);
      localparam int GRANT_CYCLE = 3;
      localparam int WRITE_TO_CREDIT = 4;
      int port;
      int requester;
      int after_write;
      logic [33:0] held;
      logic [33:0] filled;
      logic [95:0] payloads [ISOLATED_FILL_SNOOPS];
      longint fill_cycle;
      longint credit_before;
      string what;
      port = (agent + trial) % NUM_PORTS;
      requester = (agent + 1 + trial) % NUM_AGENTS;
      held = line_in_set(random_line(), 2'(slice), 8'(32 * trial + 2 * agent));
      filled = line_in_set(random_line(), 2'(slice), 8'(32 * trial + 2 * agent + 128));
      what = $sformatf("isolated fill, trial %0d of agent %0d in slice %0d", trial, agent, slice);
      lost = '0;
      credit_offset = -1;

      // Clean-miss for X
      send_update(agent, held, 0);
      wait_cycles(SETTLE_CYCLES + 4);
      expect_target(port, held, requester, ~(8'b1 << requester) & ~(8'b1 << agent), what);
      while (credits[agent] != UPD_CREDITS || snoop_busy[port] || snoop_queue[port].size() != 0) begin
        step();
      end

      // Snoop stream with the fill
      // The stream ends the quiet period, because the model would require the skips that the
      // taken lookups lose.
      model.quiet_ended();
      record_outputs = 1;
      recorded_payloads[port].delete();
      recorded_targets[port].delete();
      fill_cycle = -1;
      credit_before = last_credit_cycle[agent];
      for (int index = 0; index < ISOLATED_FILL_SNOOPS; index++) begin
        payloads[index] = new_snoop(port, held, requester);
        snoop_queue[port].push_back(payloads[index]);
        if (index == ISOLATED_FILL_AT) begin
          update_request entry;
          entry.line = filled;
          entry.fill = 1;
          update_queue[agent].push_back(entry);
        end
        step();
        if (last_in_cycle[port] != cycle) begin
          fail($sformatf("%s: snoop %0d of the stream did not transfer in its cycle", what, index));
        end
        if (index == ISOLATED_FILL_AT && last_update_cycle[agent] == cycle) begin
          fill_cycle = cycle;
        end
      end
      drain(200, what);
      wait_credits(200, what);
      record_outputs = 0;
      model.quiet_started(cycle);
      if (fill_cycle < 0) begin
        fail($sformatf("%s: the fill did not transfer with snoop %0d of the stream", what, ISOLATED_FILL_AT));
        return;
      end
      if (recorded_payloads[port].size() != ISOLATED_FILL_SNOOPS) begin
        fail($sformatf("%s: port %0d delivered %0d snoops, not %0d", what, port, recorded_payloads[port].size(), ISOLATED_FILL_SNOOPS));
        return;
      end
      if (last_credit_cycle[agent] > credit_before) begin
        credit_offset = int'(last_credit_cycle[agent] - fill_cycle);
      end
      after_write = credit_offset - WRITE_TO_CREDIT - GRANT_CYCLE + 1;

      // Skips of the agent
      foreach (payloads[index]) begin
        int offset;
        offset = index - ISOLATED_FILL_AT;
        if (recorded_payloads[port][index] !== payloads[index]) begin
          fail($sformatf("%s: snoop %0d of the stream left out of order", what, index));
          return;
        end
        lost[index] = recorded_targets[port][index][agent];
        if (offset <= 2 && lost[index]) begin
          fail($sformatf("%s: the snoop at offset %0d from the fill lost the skip, before the invalidate had waited out two lookups", what,
                         offset));
        end
        if (offset == 3 && !lost[index]) begin
          fail($sformatf("%s: the snoop at offset 3 kept the skip, but the table takes its SRAM from the third lookup", what));
        end
        if (credit_offset >= 0 && offset >= after_write && lost[index]) begin
          fail($sformatf("%s: the snoop at offset %0d lost the skip, but its lookup came after the invalidate's write (credit back at offset %0d)",
                         what, offset, credit_offset));
        end
      end
      if (credit_offset < 0 || credit_offset >= UPDATE_PERIOD * UPD_CREDITS) begin
        fail($sformatf("%s: the fill's credit was not back within %0d cycles", what, UPDATE_PERIOD * UPD_CREDITS));
      end
    endtask

    // The wait count is cleared whenever the queue holds no invalidate, so every isolated
    // invalidate waits out the same two lookups. Every trial must then lose the same skips as the
    // first one after the reset, whose table had never counted. Three rounds go to slice 0 and
    // one to each other slice.
    task automatic isolated_fills_after_reset();
      bit [ISOLATED_FILL_SNOOPS-1:0] lost;
      bit [ISOLATED_FILL_SNOOPS-1:0] first_lost;
      int credit_offset;
      int first_credit;
      int trials;
      logic [31:0] drops;
      longint release_cycle;
      string what;
      what = "isolated fills after a core reset";

      // Counters before the reset clears them
      check_totals(drops);
      $display("%s: %0d inserts dropped before the reset", what, drops);

      // Core reset while idle
      update_hold = 1;
      assert_core_reset();
      wait_cycles(40);
      release_core_reset(release_cycle);
      wait_link_up(release_cycle);
      update_hold = 0;
      wait_apb_ready(what);
      apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
      wait_first_sweep();
      wait_cycles(SETTLE_CYCLES + 4);
      model.quiet_started(cycle);

      trials = 0;
      for (int round = 0; round < 3 + NUM_SLICES - 1; round++) begin
        int slice;
        int trial;
        slice = round < 3 ? 0 : round - 2;
        trial = round < 3 ? round : 0;
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          isolated_fill(agent, slice, trial, lost, credit_offset);
          if (trials == 0) begin
            first_lost = lost;
            first_credit = credit_offset;
          end else if (lost != first_lost || credit_offset != first_credit) begin
            fail($sformatf("%s: trial %0d of agent %0d in slice %0d lost skips at offsets%s with the credit back at offset %0d, but the first trial lost them at%s with the credit at %0d",
                           what, trial, agent, slice, lost_offsets(lost), credit_offset, lost_offsets(first_lost), first_credit));
          end
          trials++;
        end
      end
      $display("%s: %0d trials, skips lost at offsets%s from the fill, credit back at offset %0d in the first", what, trials,
               lost_offsets(first_lost), first_credit);
    endtask

    // TEST: EPOCHS WITH A STARVED SCRUBBER
    task automatic wait_advance(input longint count);
      longint limit;
      epoch_polling = 1;
      limit = cycle + 4000;
      while (latest_epoch_count < count) begin
        step();
        if (cycle > limit) begin
          abort_run($sformatf("epoch: EPOCH_COUNT did not reach %0d in 4000 cycles", count));
        end
      end
    endtask

    task automatic run_epoch();
      logic [7:0] target;
      logic [31:0] count;
      logic [31:0] renewed;
      logic [31:0] count_after;
      longint start;
      longint epoch_start;
      longint limit;
      int attempts;
      logic [33:0] line;
      logic [33:0] aged [2 * NUM_SLICES];
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
      wait_first_sweep();

      // Clean-miss entries from agents 1 to 7
      for (int index = 0; index < 16; index++) begin
        for (int agent = 1; agent < NUM_AGENTS; agent++) begin
          update_request entry;
          entry.line = hot_lines[index];
          entry.fill = 0;
          update_queue[agent].push_back(entry);
        end
        wait_cycles(8);
      end
      wait_cycles(30);
      for (int index = 0; index < 16; index++) begin
        expect_target(index % NUM_PORTS, hot_lines[index], 0, 8'b0000_0000, "fresh entries");
      end

      // Starved scrubber: one lookup per slice every cycle
      epoch_polling = 1;
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd32);
      for (int agent = 1; agent < 4; agent++) begin
        send_update(agent, hot_lines[agent], 1);
      end
      snoop_hot_count = 16;
      snoop_hot_percent = 50;
      snoop_pattern = SNOOPS_ALL_SLICES;
      wait_cycles(20);
      epoch_start = latest_epoch_count;
      start = cycle;
      wait_cycles(3000);
      $display("FIGURE epoch_advances_starved %0d", latest_epoch_count - epoch_start);
      $display("starved scrubber: %0d epoch advances in %0d cycles with an interval of 32", latest_epoch_count - epoch_start, cycle - start);
      settle("epoch");

      // Sweeps resume once the load stops
      epoch_start = latest_epoch_count;
      limit = cycle + 6000;
      while (latest_epoch_count < epoch_start + 2) begin
        wait_cycles(50);
        if (cycle > limit) begin
          abort_run("epoch: fewer than two advances in 6000 idle cycles after the load stopped");
        end
      end

      // Entries two advances old must no longer skip
      for (int index = 4; index < 16; index++) begin
        expect_target(index % NUM_PORTS, hot_lines[index], 0, 8'b1111_1110, "entries two epochs old");
      end

      // A clean-miss one advance after the first renews the entry, which must still skip one
      // advance later, when the first clean-miss is two advances old.
      attempts = 0;
      target = 8'hFF;
      while (target[2] !== 1'b0) begin
        attempts++;
        if (attempts > 3) begin
          fail("epoch: could not place a snoop one advance after its clean-miss in three attempts");
          break;
        end
        line = random_line_in_slice(attempts % NUM_SLICES);
        apb_quiet();
        apb_read_ok(EPOCH_COUNT_OFFSET, count);
        send_update(2, line, 0);
        apb_read_ok(EPOCH_COUNT_OFFSET, renewed);
        if (renewed != count) begin
          $display("epoch: an advance around the first clean-miss, trying again");
          continue;
        end
        wait_advance(count + 1);
        apb_quiet();
        apb_read_ok(EPOCH_COUNT_OFFSET, renewed);
        send_update(2, line, 0);
        wait_advance(renewed + 1);
        send_snoop(0, line, 0, target);
        apb_quiet();
        apb_read_ok(EPOCH_COUNT_OFFSET, count_after);
        if (count_after > renewed + 1) begin
          $display("epoch: %0d advances around the snoop, trying again", count_after - renewed);
          target = 8'hFF;
        end else if (target[2] !== 1'b0) begin
          fail($sformatf("epoch: clean-miss renewed one advance before the snoop not skipped (target %08b)", target));
          break;
        end
      end

      // Ways four and five advances old carry the current and the previous epoch number again, so
      // only the sweep that cleared them at age two keeps them from skipping. Two lines share a
      // set in each slice, so both ways of the set are tested.
      attempts = 0;
      count = '0;
      renewed = '1;
      while (renewed != count) begin
        attempts++;
        if (attempts > 3) begin
          fail("epoch: an advance fell between the clean-misses and the reads around them in three attempts");
          break;
        end
        apb_quiet();
        apb_read_ok(EPOCH_COUNT_OFFSET, count);
        foreach (aged[index]) begin
          logic [33:0] line_tag;
          line_tag = random_line();
          aged[index] = line_in_set(line_tag, 2'(index / 2), 8'(91 * (index / 2) + 17));
          for (int agent = 0; agent < NUM_AGENTS; agent++) begin
            update_request entry;
            entry.line = aged[index];
            entry.fill = 0;
            update_queue[agent].push_back(entry);
          end
        end
        wait_credits(200, "epoch");
        apb_read_ok(EPOCH_COUNT_OFFSET, renewed);
      end
      for (int age = 4; age < 6; age++) begin
        wait_advance(count + age);
        foreach (aged[index]) begin
          int requester;
          requester = (index + age) % NUM_AGENTS;
          expect_target(index % NUM_PORTS, aged[index], requester, ~(8'b1 << requester), $sformatf("ways %0d advances old", age));
        end
      end

      // A sweep under lookups in two of every three cycles of one slice. Each set then takes two
      // update slots, one in three cycles, so the sweep needs about 1,540 cycles.
      apb_quiet();
      apb_read_ok(EPOCH_COUNT_OFFSET, count);
      epoch_polling = 1;
      start = cycle;
      while (latest_epoch_count < count + 2 && cycle < start + 4000) begin
        lookups_two_in_three(0, 30);
      end
      if (latest_epoch_count < count + 2) begin
        fail($sformatf("epoch: %0d advances in 4000 cycles with lookups in two of every three cycles of slice 0, not 2",
                       latest_epoch_count - count));
      end
      $display("epoch: two advances in %0d cycles with lookups in two of every three cycles of slice 0", cycle - start);
      drain(200, "epoch");
    endtask

    // TEST: REGISTERS
    // A first sweep takes at least 256 cycles, so EPOCH_STATUS must still read 0 before then;
    // later it may show slices that have finished their first sweep.
    task automatic expect_reset_values(input string what, input longint release_cycle);
      apb_result result;
      apb_access(0, EPOCH_STATUS_OFFSET, '0, result);
      if (result.error || (result.start < release_cycle + 256 && result.data !== 32'h0)
          || (result.data & ~32'h0000_01F0) != 0 || (result.data[8] && result.data[7:4] != 4'hF)) begin
        fail($sformatf("%s: EPOCH_STATUS reads %08h %0d cycles after the core reset", what, result.data, result.start - release_cycle));
      end
      apb_expect(ID_OFFSET, ID_VALUE, what);
      apb_expect(CTRL_OFFSET, CTRL_RESET, what);
      apb_expect(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_RESET, what);
      apb_expect(LOOKUP_COUNT_OFFSET, 32'h0, what);
      apb_expect(SKIP_COUNT_OFFSET, 32'h0, what);
      apb_expect(DROP_COUNT_OFFSET, 32'h0, what);
      apb_expect(EPOCH_COUNT_OFFSET, 32'h0, what);
    endtask

    task automatic run_registers();
      apb_result result;
      logic [31:0] data;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [6];
      logic [7:0] target;
      logic [31:0] count;
      longint release_cycle;
      start_up(0);
      apb_expect_after_reset(ID_OFFSET, ID_VALUE, "first access after the resets");
      expect_reset_values("first core reset", core_release_cycle);

      // Every register away from its reset value
      wait_first_sweep();
      for (int agent = 1; agent < 4; agent++) begin
        send_update(agent, hot_lines[agent], 0);
      end
      wait_cycles(24);
      for (int agent = 1; agent < 4; agent++) begin
        expect_target(agent, hot_lines[agent], 0, 8'b1111_1110 & ~(8'b1 << agent), "registers");
      end
      update_agents = 8'b0000_0100;
      update_fill_percent = 0;
      update_line_mode = LINES_IN_SLICE;
      update_slice = 1;
      update_pattern = UPDATES_BACK_TO_BACK;
      wait_cycles(100);
      settle("insert flood");
      update_agents = '1;
      update_line_mode = LINES_HOT;
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd16);
      epoch_polling = 1;
      while (latest_epoch_count < 1) begin
        wait_cycles(50);
        if (cycle > 20000) begin
          abort_run("no epoch advance with an interval of 16");
        end
      end
      apb_quiet();
      apb_write_ok(CTRL_OFFSET, 32'h0);
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'h123);
      for (int index = 0; index < 8; index++) begin
        logic [11:0] word;
        word = 12'(4 * index);
        apb_read_ok(word, data);
        if (word == EPOCH_STATUS_OFFSET) begin
          data = data & ~32'h0000_00F0;
        end
        if (word != ID_OFFSET && data == (word == CTRL_OFFSET ? CTRL_RESET : word == EPOCH_INTERVAL_OFFSET ? EPOCH_INTERVAL_RESET : 32'h0)) begin
          fail($sformatf("registers: register %03h still reads %08h before the core reset, so its reset is not tested", word, data));
        end
      end

      // Core reset alone
      assert_core_reset();
      wait_cycles(16);
      release_core_reset(release_cycle);
      wait_link_up(release_cycle);
      wait_apb_ready("registers");
      expect_reset_values("second core reset", release_cycle);

      // Read-write bits
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'hFFFF_FFFF);
      apb_expect(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK, "EPOCH_INTERVAL width");
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'hFFA5_A5A5);
      apb_expect(EPOCH_INTERVAL_OFFSET, 32'h00A5_A5A5, "EPOCH_INTERVAL pattern");
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'h005A_5A5A);
      apb_expect(EPOCH_INTERVAL_OFFSET, 32'h005A_5A5A, "EPOCH_INTERVAL pattern");
      apb_write_ok(CTRL_OFFSET, 32'hFFFF_FFFE);
      apb_expect(CTRL_OFFSET, 32'h0, "CTRL cleared");
      apb_write_ok(CTRL_OFFSET, 32'hFFFF_FFFF);
      apb_expect(CTRL_OFFSET, CTRL_MASK, "CTRL set");

      // Low address bits are ignored
      apb_expect(12'h001, ID_VALUE, "paddr[1:0] ignored");
      apb_expect(12'h006, CTRL_MASK, "paddr[1:0] ignored");
      apb_write_ok(12'h00B, 32'h00FF_FFFF);
      apb_expect(EPOCH_INTERVAL_OFFSET, 32'h00FF_FFFF, "paddr[1:0] ignored");

      // Read-only registers ignore writes
      read_only = '{ID_OFFSET, EPOCH_STATUS_OFFSET, LOOKUP_COUNT_OFFSET, SKIP_COUNT_OFFSET, DROP_COUNT_OFFSET, EPOCH_COUNT_OFFSET};
      foreach (read_only[index]) begin
        apb_access(1, read_only[index], 32'hFFFF_FFFF, result);
        if (result.error) begin
          fail($sformatf("write to read-only register %03h answered with pslverr", read_only[index]));
        end
      end
      apb_expect(ID_OFFSET, ID_VALUE, "ID after a write");
      apb_read_ok(EPOCH_STATUS_OFFSET, data);
      if ((data & ~EPOCH_STATUS_MASK) != 0 || data[1:0] != 2'b00) begin
        fail($sformatf("EPOCH_STATUS reads %08h after a write of all ones", data));
      end
      apb_expect(LOOKUP_COUNT_OFFSET, 32'h0, "LOOKUP_COUNT after a write");
      apb_expect(SKIP_COUNT_OFFSET, 32'h0, "SKIP_COUNT after a write");
      apb_expect(DROP_COUNT_OFFSET, 32'h0, "DROP_COUNT after a write");
      apb_expect(EPOCH_COUNT_OFFSET, 32'h0, "EPOCH_COUNT after a write");

      // Unmapped offsets
      unmapped = '{12'h020, 12'h024, 12'h028, 12'h03C, 12'h104, 12'h408, 12'h804, 12'hFFC};
      foreach (unmapped[index]) begin
        apb_access(0, unmapped[index], '0, result);
        if (!result.error) begin
          fail($sformatf("read of unmapped offset %03h answered without pslverr", unmapped[index]));
        end
        apb_access(1, unmapped[index], 32'h0000_0000, result);
        if (!result.error) begin
          fail($sformatf("write to unmapped offset %03h answered without pslverr", unmapped[index]));
        end
      end
      apb_expect(CTRL_OFFSET, CTRL_MASK, "CTRL after writes to unmapped offsets");
      apb_expect(EPOCH_INTERVAL_OFFSET, 32'h00FF_FFFF, "EPOCH_INTERVAL after writes to unmapped offsets");

      // Status and counters
      wait_first_sweep();
      apb_read_ok(EPOCH_STATUS_OFFSET, data);
      if (data !== 32'h0000_01F0) begin
        fail($sformatf("EPOCH_STATUS reads %08h after the first sweep with no advance, expected 000001f0", data));
      end
      for (int agent = 1; agent < 4; agent++) begin
        send_update(agent, hot_lines[agent], 0);
      end
      wait_cycles(24);
      for (int index = 0; index < 12; index++) begin
        send_snoop(index % NUM_PORTS, hot_lines[index % 6], 0, target);
      end
      apb_expect(LOOKUP_COUNT_OFFSET, 32'd12, "LOOKUP_COUNT after 12 snoops");
      apb_read_ok(SKIP_COUNT_OFFSET, count);
      if (longint'(count) != model.skipped_agents || model.skipped_agents != 6) begin
        fail($sformatf("SKIP_COUNT reads %0d with %0d agents skipped, expected 6", count, model.skipped_agents));
      end
      apb_expect(DROP_COUNT_OFFSET, 32'h0, "DROP_COUNT under light load");

      // Epoch number in EPOCH_STATUS follows EPOCH_COUNT
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd16);
      epoch_polling = 1;
      while (latest_epoch_count < 1) begin
        wait_cycles(50);
        if (cycle > 20000) begin
          abort_run("no epoch advance with an interval of 16");
        end
      end
      apb_quiet();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
      apb_read_ok(EPOCH_COUNT_OFFSET, count);
      apb_read_ok(EPOCH_STATUS_OFFSET, data);
      if (data[1:0] !== count[1:0] || !data[8]) begin
        fail($sformatf("EPOCH_STATUS reads %08h with EPOCH_COUNT %0d", data, count));
      end
    endtask

    // TEST: INSERT FLOOD
    task automatic run_insert_flood();
      logic [7:0] target;
      logic [33:0] line;
      logic [31:0] drops;
      longint start;
      longint sent_start;
      int delays [4];
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
      wait_first_sweep();
      delays = '{0, 3, 10, 40};
      for (int trial = 0; trial < 4; trial++) begin
        logic [33:0] filled [UPD_CREDITS - 1];
        foreach (filled[index]) begin
          filled[index] = random_line_in_slice(1);
          send_update(2, filled[index], 0);
        end
        wait_cycles(SETTLE_CYCLES);
        line = random_line_in_slice(1);
        expect_skip(2, line, 0, trial, "before the insert flood");
        update_agents = 8'b0000_0100;
        update_fill_percent = 0;
        update_line_mode = LINES_IN_SLICE;
        update_slice = 1;
        start = cycle;
        sent_start = updates_sent[2];
        update_pattern = UPDATES_BACK_TO_BACK;

        // Lookups to the slice in every cycle keep the queue full in the later trials
        if (trial >= 2) begin
          snoop_slice = 1;
          snoop_hot_percent = 0;
          snoop_pattern = SNOOPS_ONE_SLICE;
        end
        wait_cycles(150);
        if (trial == 0) begin
          $display("FIGURE insert_flood_updates_per_cycle %.2f", real'(updates_sent[2] - sent_start) / real'(cycle - start));
        end
        // Every credit goes to a fill, so the table queue takes its reserved places too.
        foreach (filled[index]) begin
          update_request entry;
          entry.line = filled[index];
          entry.fill = 1;
          update_queue[2].push_back(entry);
        end
        send_update(2, line, 1);
        snoop_pattern = SNOOPS_OFF;
        if (!last_update_fill[2] || last_update_line[2] != line) begin
          fail("insert flood: the fill was not the last update sent");
        end
        if (delays[trial] > 0) begin
          wait_cycles(delays[trial]);
        end
        send_snoop(trial, line, 0, target);
        if (target[2] !== 1'b1) begin
          fail($sformatf("insert flood trial %0d: agent 2 filled line %09h but the snoop skips it", trial, line));
        end
        wait_cycles(100);
        send_snoop((trial + 1) % NUM_PORTS, line, 5, target);
        if (target[2] !== 1'b1) begin
          fail($sformatf("insert flood trial %0d: agent 2 filled line %09h but a later snoop skips it", trial, line));
        end
        foreach (filled[index]) begin
          send_snoop(index % NUM_PORTS, filled[index], 5, target);
        end
        update_agents = '1;
        update_line_mode = LINES_HOT;
        settle("insert flood");
      end
      // Every agent floods one slice with inserts and some fills, under a lookup in every slice
      // and cycle, so every table's queue is full. Fills must still find a kept place and
      // return their credits. Four rounds cover all tables.
      update_line_mode = LINES_SLICE_PER_AGENT;
      update_fill_percent = 15;
      snoop_hot_percent = 50;
      for (int round = 0; round < NUM_SLICES; round++) begin
        update_slice = round;
        update_pattern = UPDATES_BACK_TO_BACK;
        snoop_pattern = SNOOPS_ALL_SLICES;
        wait_cycles(100);
        update_pattern = UPDATES_OFF;
        wait_cycles(100);
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          if (credits[agent] != UPD_CREDITS || update_queue[agent].size() != 0) begin
            fail($sformatf("insert flood: agent %0d holds %0d of %0d credits, 100 cycles after its flood of slice %0d under a lookup in every cycle",
                           agent, credits[agent], UPD_CREDITS, (agent + round) % NUM_SLICES));
          end
        end
        settle("insert flood to every table");
      end
      update_line_mode = LINES_HOT;

      apb_read_ok(DROP_COUNT_OFFSET, drops);
      $display("FIGURE insert_drops %0d", drops);
      if (drops == 0) begin
        fail("insert flood: one insert a cycle to one table dropped none");
      end
    endtask

    // TEST: DIRECTED SKIP CASES
    task automatic snoop_with_fill(input int agent, input logic [33:0] line, input int requester, input int port);
      update_request entry;
      logic [95:0] payload;
      longint sent_before;
      longint delivered_before;
      int attempts;
      attempts = 0;
      forever begin
        attempts++;
        while (credits[agent] == 0 || snoop_busy[port]) begin
          step();
        end
        entry.line = line;
        entry.fill = 1;
        payload = new_snoop(port, line, requester);
        sent_before = updates_sent[agent];
        delivered_before = delivered[port];
        update_queue[agent].push_back(entry);
        snoop_queue[port].push_back(payload);
        while (delivered[port] == delivered_before || updates_sent[agent] == sent_before) begin
          step();
        end
        drain(200, "snoop with fill");
        if (last_out_target[port][agent] !== 1'b1) begin
          fail($sformatf("agent %0d filled line %09h in the snoop's own cycle, but the snoop skips it (%08b)", agent, line,
                         last_out_target[port]));
        end
        if (last_update_cycle[agent] == last_in_cycle[port]) begin
          break;
        end
        if (attempts >= 3) begin
          fail("could not place a snoop and a fill in one cycle");
          break;
        end
      end
    endtask

    // Ports 0 and 1 each offer a snoop to the slice every third cycle, one cycle apart, so the slice
    // has a lookup in two of every three cycles.
    task automatic lookups_two_in_three(input int slice, input int cycles);
      repeat (cycles) begin
        step();
        if (cycle % 3 != 2) begin
          snoop_queue[int'(cycle % 3)].push_back(new_snoop(int'(cycle % 3), random_line_in_slice(slice), $urandom_range(NUM_AGENTS - 1)));
        end
      end
    endtask

    // A set holds two ways, so after clean-misses of one agent for two lines of one set, with no other
    // line of that set in its table, snoops for both skip the agent (Snoop filter interface, "Skip
    // rule"). Agents 0 to 3 send the two lines once each; agents 4 to 7 then send the first line
    // again, which must write only the way that holds it. Each table gets its own set.
    task automatic two_lines_one_set(input string what);
      logic [33:0] pair [2];
      logic [7:0] target;
      int slice;
      int requester;
      int port;
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        slice = agent % NUM_SLICES;
        pair[0] = line_in_set(random_line(), 2'(slice), 8'(53 * agent + 7));
        do begin
          pair[1] = line_in_set(random_line(), 2'(slice), 8'(53 * agent + 7));
        end while (pair[1][33:10] == pair[0][33:10]);
        send_update(agent, pair[0], 0);
        wait_cycles(SETTLE_CYCLES + 4);
        send_update(agent, pair[1], 0);
        wait_cycles(SETTLE_CYCLES + 4);
        if (agent >= NUM_SLICES) begin
          send_update(agent, pair[0], 0);
          wait_cycles(SETTLE_CYCLES + 4);
        end
        requester = (agent + 1) % NUM_AGENTS;
        port = agent % NUM_PORTS;
        for (int index = 0; index < 2; index++) begin
          send_snoop(port, pair[index], requester, target);
          if (target[agent] !== 1'b0) begin
            string message;
            message = $sformatf("%s: agent %0d sent clean-misses for lines %09h and %09h", what, agent, pair[0], pair[1]);
            if (agent >= NUM_SLICES) begin
              message = {message, " and the first again"};
            end
            fail({message, $sformatf(" of slice %0d set %0d, and the snoop for line %09h still targets it (%08b)",
                                     slice, (53 * agent + 7) % 256, pair[index], target)});
          end
        end
      end
    endtask

    // Every agent but the requester answered clean-miss for the line, so the target is empty. The
    // snoop must still leave its port, between the snoops sent before and after it.
    task automatic requester_alone(input string what);
      logic [33:0] lines [NUM_AGENTS];
      logic [95:0] payloads [3];
      logic [7:0] expected [3];
      for (int requester = 0; requester < NUM_AGENTS; requester++) begin
        lines[requester] = line_in_set(random_line(), 2'(requester % NUM_SLICES), 8'(37 * requester + 11));
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          update_request entry;
          if (agent == requester) begin
            continue;
          end
          entry.line = lines[requester];
          entry.fill = 0;
          update_queue[agent].push_back(entry);
        end
        wait_cycles(SETTLE_CYCLES + 4);
      end
      wait_credits(200, what);
      wait_cycles(SETTLE_CYCLES + 4);

      record_outputs = 1;
      for (int requester = 0; requester < NUM_AGENTS; requester++) begin
        int port;
        port = requester % NUM_PORTS;
        payloads[0] = new_snoop(port, random_line(), (requester + 1) % NUM_AGENTS);
        payloads[1] = new_snoop(port, lines[requester], requester);
        payloads[2] = new_snoop(port, random_line(), (requester + 2) % NUM_AGENTS);
        expected[0] = ~(8'b1 << ((requester + 1) % NUM_AGENTS));
        expected[1] = 8'b0;
        expected[2] = ~(8'b1 << ((requester + 2) % NUM_AGENTS));
        recorded_payloads[port].delete();
        recorded_targets[port].delete();
        foreach (payloads[index]) begin
          snoop_queue[port].push_back(payloads[index]);
        end
        drain(200, what);
        if (recorded_payloads[port].size() != 3) begin
          fail($sformatf("%s: port %0d delivered %0d snoops, not 3", what, port, recorded_payloads[port].size()));
          continue;
        end
        foreach (payloads[index]) begin
          if (recorded_payloads[port][index] !== payloads[index] || recorded_targets[port][index] !== expected[index]) begin
            fail($sformatf("%s: snoop %0d of 3 on port %0d (requester %0d) left as %024h with target %08b, expected %024h with %08b",
                           what, index, port, requester, recorded_payloads[port][index], recorded_targets[port][index],
                           payloads[index], expected[index]));
          end
        end
      end
      record_outputs = 0;
    endtask

    // Lookups in two of every three cycles of one slice put each table engine's modify step on a
    // lookup cycle, so every insert is written from the write-data register in the next free
    // cycle. The inserts must still skip once the lookups have stopped.
    task automatic inserts_behind_lookups(input string what);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        logic [33:0] line;
        line = line_in_set(random_line(), 2'(slice), 8'(53 * slice + 200));
        fork
          lookups_two_in_three(slice, 60);
          begin
            wait_cycles(12);
            for (int agent = 0; agent < NUM_AGENTS; agent++) begin
              update_request entry;
              entry.line = line;
              entry.fill = 0;
              update_queue[agent].push_back(entry);
            end
          end
        join
        drain(200, what);
        wait_cycles(SETTLE_CYCLES + 4);
        expect_target(2, line, slice, 8'b0, what);
        expect_target(3, line, slice + 4, 8'b0, what);
      end
    endtask

    // A lookup in a cycle whose memory its table's engine has taken. Agent a holds a clean-miss for
    // a line of tag T in set Y, and one port launches a lookup into the slice in every cycle while
    // the agent's update for set Y arrives, so the engine waits out two lookups and then takes the
    // memory to read set Y. A lookup for a line of tag T in another set, in that cycle, would find
    // the agent's way there unless its hit is suppressed, and the agent never reported that line.
    // An update enters its queue, and a lookup reaches the memory grant, in cycle 3 of its own count,
    // so an invalidate's read should meet the lookup launched about two cycles after it, and the
    // read of an insert with a fill behind it one cycle later. The probe is placed at that distance
    // with an offset, or every lookup of the stream is a probe.
    task automatic lookup_during_take(input int trial, input bit insert, input int offset, input bit every_probe);
      localparam int STREAM = 24;
      localparam int UPDATE_AT = 4;
      int agent;
      int slice;
      int port;
      int requester;
      int probe_at;
      logic [33:0] tag_line;
      logic [7:0] set_y;
      logic [33:0] held;
      longint update_cycle;
      longint probe_cycle;
      string what;
      agent = trial % NUM_AGENTS;
      slice = (trial / 2) % NUM_SLICES;
      port = trial % NUM_PORTS;
      requester = (agent + 1 + trial % 3) % NUM_AGENTS;
      probe_at = UPDATE_AT + (insert ? 3 : 2) + offset;
      tag_line = random_line();
      set_y = 8'($urandom);
      held = line_in_set(tag_line, 2'(slice), set_y);
      what = $sformatf("lookup during a take by %s, trial %0d (agent %0d, slice %0d, %s)", insert ? "an insert" : "an invalidate",
                       trial, agent, slice, every_probe ? "every lookup a probe" : $sformatf("probe offset %0d", offset));

      // Agent's way in set Y
      send_update(agent, held, 0);
      wait_cycles(SETTLE_CYCLES + 4);
      expect_target(port, held, requester, ~(8'b1 << requester) & ~(8'b1 << agent), what);
      while (credits[agent] != UPD_CREDITS || snoop_busy[port] || snoop_queue[port].size() != 0) begin
        step();
      end

      // Lookup stream with the update
      update_cycle = -1;
      probe_cycle = -1;
      for (int index = 0; index < STREAM; index++) begin
        logic [33:0] line;
        if (every_probe || index == probe_at) begin
          line = line_in_set(tag_line, 2'(slice), set_y + 8'(1 + index));
        end else begin
          line = random_line_in_slice(slice);
          line[33] = !tag_line[33];
          line = line_in_slice(line, 2'(slice));
        end
        snoop_queue[port].push_back(new_snoop(port, line, requester));
        if (index == UPDATE_AT) begin
          update_request entry;
          entry.line = line_in_set(random_line(), 2'(slice), set_y);
          entry.line[33] = !tag_line[33];
          entry.line = line_in_set(entry.line, 2'(slice), set_y);
          entry.fill = !insert;
          update_queue[agent].push_back(entry);
          if (insert) begin
            entry.line = line_in_set(entry.line, 2'(slice), set_y + 8'd128);
            entry.fill = 1;
            update_queue[agent].push_back(entry);
          end
        end
        step();
        if (last_in_cycle[port] != cycle) begin
          fail($sformatf("%s: lookup %0d of the stream did not transfer in its cycle", what, index));
        end
        if (index == UPDATE_AT && last_update_cycle[agent] == cycle) begin
          update_cycle = cycle;
        end
        if (index == probe_at) begin
          probe_cycle = cycle;
        end
      end
      drain(200, what);
      wait_credits(200, what);
      if (update_cycle < 0 || (!every_probe && probe_cycle - update_cycle != probe_at - UPDATE_AT)) begin
        fail($sformatf("%s: the update transferred in cycle %0d and the probe in cycle %0d, not %0d cycles apart", what, update_cycle,
                       probe_cycle, probe_at - UPDATE_AT));
      end
    endtask

    task automatic run_skip_cases();
      logic [7:0] target;
      logic [33:0] lines [NUM_SLICES];
      int trial;
      start_up();
      exact_targets = 1;
      apb_write_ok(EPOCH_INTERVAL_OFFSET, EPOCH_INTERVAL_MASK);
      expect_target(1, hot_lines[1], 4, 8'b1110_1111, "before the first sweep");
      wait_first_sweep();

      // Two lines of one set in one table, while the tables are still empty
      two_lines_one_set("two lines of one set");

      // Clean-miss from every agent, one line per slice
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        lines[slice] = random_line_in_slice(slice);
        for (int agent = 0; agent < NUM_AGENTS; agent++) begin
          update_request entry;
          entry.line = lines[slice];
          entry.fill = 0;
          update_queue[agent].push_back(entry);
        end
      end
      wait_cycles(40);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int requester = 0; requester < NUM_AGENTS; requester += 3) begin
          expect_target((slice + requester) % NUM_PORTS, lines[slice], requester, 8'b0, "clean-miss from every agent");
        end
      end

      // Every port at once to one slice, so the request queues fill
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          for (int index = 0; index < 6; index++) begin
            snoop_queue[port].push_back(new_snoop(port, lines[slice], (port + index) % NUM_AGENTS));
          end
        end
        drain(200, "every port to one slice");
      end

      // Fill then snoop, then a new clean-miss
      send_update(3, lines[0], 1);
      expect_target(0, lines[0], 0, 8'b0000_1000, "fill then snoop");
      wait_cycles(30);
      expect_target(1, lines[0], 7, 8'b0000_1000, "fill then a later snoop");
      expect_skip(3, lines[0], 7, 2, "clean-miss after a fill");

      // Fill and snoop in one cycle
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        snoop_with_fill(agent, lines[1], (agent + 1) % NUM_AGENTS, agent % NUM_PORTS);
      end

      // Filtering disabled
      apb_write_ok(CTRL_OFFSET, 32'h0);
      for (int requester = 0; requester < NUM_AGENTS; requester++) begin
        expect_target(requester % NUM_PORTS, lines[2], requester, ~(8'b1 << requester), "CTRL.enable = 0");
      end
      apb_write_ok(CTRL_OFFSET, 32'h1);
      wait_cycles(24);
      expect_target(3, lines[2], 6, 8'b0, "CTRL.enable = 1 again");

      // Requester with and without an entry
      expect_skip(5, lines[3], 5, 0, "requester's own clean-miss");
      expect_target(1, lines[3], 5, 8'b0, "requester's own clean-miss");

      // Requester left alone in the target
      requester_alone("every agent but the requester answered clean-miss");

      // Inserts written behind a lookup
      inserts_behind_lookups("inserts written in the cycle after a lookup");

      // Lookups in the cycles that an insert or an invalidate takes from them
      trial = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = -3; offset <= 3; offset++) begin
          lookup_during_take(trial, kind == 1, offset, 0);
          trial++;
        end
        lookup_during_take(trial, kind == 1, 0, 1);
        trial++;
      end
      $display("lookups during takes: %0d trials by inserts and invalidates, probe offsets -3 to 3 and one stream of probes each", trial);

      apb_expect(DROP_COUNT_OFFSET, 32'h0, "DROP_COUNT under light load");
      exact_targets = 0;

      // Mixed traffic for the scoreboard
      epoch_polling = 1;
      snoop_hot_percent = 60;
      snoop_pattern = SNOOPS_WORKLOAD;
      update_pattern = UPDATES_WORKLOAD;
      wait_cycles(600);
    endtask

    // TEST: MIXED TRAFFIC
    task automatic run_mixed();
      int choice;
      start_up();
      apb_write_ok(EPOCH_INTERVAL_OFFSET, 32'd48);
      wait_first_sweep();
      epoch_polling = 1;
      for (int phase = 0; phase < 10; phase++) begin
        snoop_hot_percent = $urandom_range(90, 20);
        snoop_hot_count = 16 * $urandom_range(4, 1);
        update_hot_count = snoop_hot_count;
        snoop_slice = $urandom_range(NUM_SLICES - 1);
        choice = $urandom_range(3);
        case (choice)
          0: snoop_pattern = SNOOPS_WORKLOAD;
          1: snoop_pattern = SNOOPS_RANDOM_SLICES;
          2: snoop_pattern = SNOOPS_ONE_SLICE;
          default: snoop_pattern = SNOOPS_ALL_SLICES;
        endcase
        update_pattern = $urandom_range(1) ? UPDATES_WORKLOAD : UPDATES_BACK_TO_BACK;
        update_fill_percent = $urandom_range(90, 10);
        out_ready_percent = $urandom_range(100, 50);
        if ($urandom_range(3) == 0) begin
          apb_write_ok(CTRL_OFFSET, {31'b0, 1'($urandom)});
        end
        wait_cycles(400);
      end
      apb_write_ok(CTRL_OFFSET, CTRL_RESET);
    endtask

  endclass

  test_sequences sequences;

  // TEST SELECTION AND WATCHDOG
  initial begin
    int seed;
    int watchdog_cycles;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 20000;
      "core_reset": watchdog_cycles = 40000;
      "fill_storm": watchdog_cycles = 30000;
      "epoch": watchdog_cycles = 30000;
      "registers": watchdog_cycles = 30000;
      default: watchdog_cycles = 15000;
    endcase
    fork
      begin
        repeat (watchdog_cycles) begin
          @(posedge core_clk);
        end
        $display("ERROR watchdog: test=%s still running after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    sequences = new();
    #1;
    case (test_name)
      "workload": sequences.run_workload();
      "idle": sequences.run_idle();
      "peak": sequences.run_peak();
      "core_reset": sequences.run_core_reset();
      "reset_stall": sequences.run_reset_stall();
      "apb_reset": sequences.run_apb_reset();
      "backpressure": sequences.run_backpressure();
      "fill_storm": sequences.run_fill_storm();
      "epoch": sequences.run_epoch();
      "registers": sequences.run_registers();
      "insert_flood": sequences.run_insert_flood();
      "skip_cases": sequences.run_skip_cases();
      "mixed": sequences.run_mixed();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    sequences.finish_run();
  end

endmodule
