// Snoop-response history filter: four filter slices under the snoop crossbars, tracker and registers.
module snoop_filter
  import sf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // SNOOP IN
  input  logic        snp_in0_valid,
  output logic        snp_in0_ready,
  input  logic [95:0] snp_in0_data,
  input  logic        snp_in1_valid,
  output logic        snp_in1_ready,
  input  logic [95:0] snp_in1_data,
  input  logic        snp_in2_valid,
  output logic        snp_in2_ready,
  input  logic [95:0] snp_in2_data,
  input  logic        snp_in3_valid,
  output logic        snp_in3_ready,
  input  logic [95:0] snp_in3_data,

  // SNOOP OUT
  output logic        snp_out0_valid,
  input  logic        snp_out0_ready,
  output logic [95:0] snp_out0_data,
  output logic [7:0]  snp_out0_target,
  output logic        snp_out1_valid,
  input  logic        snp_out1_ready,
  output logic [95:0] snp_out1_data,
  output logic [7:0]  snp_out1_target,
  output logic        snp_out2_valid,
  input  logic        snp_out2_ready,
  output logic [95:0] snp_out2_data,
  output logic [7:0]  snp_out2_target,
  output logic        snp_out3_valid,
  input  logic        snp_out3_ready,
  output logic [95:0] snp_out3_data,
  output logic [7:0]  snp_out3_target,

  // AGENT UPDATES
  // Bits [39:35] of an update are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        upd0_valid,
  input  logic [39:0] upd0_data,
  output logic        upd0_credit,
  input  logic        upd1_valid,
  input  logic [39:0] upd1_data,
  output logic        upd1_credit,
  input  logic        upd2_valid,
  input  logic [39:0] upd2_data,
  output logic        upd2_credit,
  input  logic        upd3_valid,
  input  logic [39:0] upd3_data,
  output logic        upd3_credit,
  input  logic        upd4_valid,
  input  logic [39:0] upd4_data,
  output logic        upd4_credit,
  input  logic        upd5_valid,
  input  logic [39:0] upd5_data,
  output logic        upd5_credit,
  input  logic        upd6_valid,
  input  logic [39:0] upd6_data,
  output logic        upd6_credit,
  input  logic        upd7_valid,
  input  logic [39:0] upd7_data,
  output logic        upd7_credit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        upd_link_up,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,   // the last chain holds only flops that the flow inserts
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // RESETS
  logic [NUM_SLICES-1:0] slice_reset_n;
  logic                  core_reset_n;
  logic                  reset_released;
  logic                  link_up;
  logic                  credit_open;
  logic                  apb_reset_n;

  top_reset_control u_reset_control (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .slice_reset_n  (slice_reset_n),
    .core_reset_n   (core_reset_n),
    .reset_released (reset_released),
    .link_up        (link_up),
    .credit_open    (credit_open),
    .apb_reset_n    (apb_reset_n)
  );

  assign upd_link_up = link_up;

  // PORT BUNDLES
  logic [NUM_PORTS-1:0]                 snoop_in_valid;
  logic [NUM_PORTS-1:0]                 snoop_in_ready;
  logic [NUM_PORTS-1:0][SNOOP_BITS-1:0] snoop_in_data;
  logic [NUM_PORTS-1:0]                 snoop_out_valid;
  logic [NUM_PORTS-1:0]                 snoop_out_ready;
  logic [NUM_PORTS-1:0][SNOOP_BITS-1:0] snoop_out_data;
  logic [NUM_PORTS-1:0][NUM_AGENTS-1:0] snoop_out_target;
  logic [NUM_AGENTS-1:0]                update_valid;
  logic [NUM_AGENTS-1:0][LINE_BITS:0]   update_data;
  logic [NUM_AGENTS-1:0]                update_credit;

  assign snoop_in_valid = {snp_in3_valid, snp_in2_valid, snp_in1_valid, snp_in0_valid};
  assign snoop_in_data = {snp_in3_data, snp_in2_data, snp_in1_data, snp_in0_data};
  assign snp_in0_ready = snoop_in_ready[0];
  assign snp_in1_ready = snoop_in_ready[1];
  assign snp_in2_ready = snoop_in_ready[2];
  assign snp_in3_ready = snoop_in_ready[3];

  assign snoop_out_ready = {snp_out3_ready, snp_out2_ready, snp_out1_ready, snp_out0_ready};
  assign snp_out0_valid = snoop_out_valid[0];
  assign snp_out0_data = snoop_out_data[0];
  assign snp_out0_target = snoop_out_target[0];
  assign snp_out1_valid = snoop_out_valid[1];
  assign snp_out1_data = snoop_out_data[1];
  assign snp_out1_target = snoop_out_target[1];
  assign snp_out2_valid = snoop_out_valid[2];
  assign snp_out2_data = snoop_out_data[2];
  assign snp_out2_target = snoop_out_target[2];
  assign snp_out3_valid = snoop_out_valid[3];
  assign snp_out3_data = snoop_out_data[3];
  assign snp_out3_target = snoop_out_target[3];

  assign update_valid = {upd7_valid, upd6_valid, upd5_valid, upd4_valid,
                         upd3_valid, upd2_valid, upd1_valid, upd0_valid};
  assign update_data = {upd7_data[LINE_BITS:0], upd6_data[LINE_BITS:0], upd5_data[LINE_BITS:0],
                        upd4_data[LINE_BITS:0], upd3_data[LINE_BITS:0], upd2_data[LINE_BITS:0],
                        upd1_data[LINE_BITS:0], upd0_data[LINE_BITS:0]};
  assign upd0_credit = update_credit[0];
  assign upd1_credit = update_credit[1];
  assign upd2_credit = update_credit[2];
  assign upd3_credit = update_credit[3];
  assign upd4_credit = update_credit[4];
  assign upd5_credit = update_credit[5];
  assign upd6_credit = update_credit[6];
  assign upd7_credit = update_credit[7];

  // SLICE SIGNALS
  logic [NUM_SLICES-1:0]                   req_valid;
  logic [NUM_SLICES-1:0][LINE_BITS-1:0]    req_line;
  logic [NUM_SLICES-1:0][REQ_TAG_BITS-1:0] req_tag;
  logic [NUM_SLICES-1:0]                   cred_req;
  logic [NUM_SLICES-1:0]                   rsp_valid;
  logic [NUM_SLICES-1:0][REQ_TAG_BITS-1:0] rsp_tag;
  logic [NUM_SLICES-1:0][NUM_AGENTS-1:0]   rsp_skip;
  logic [NUM_SLICES-1:0][NUM_AGENTS-1:0]   upd_valid;
  logic [NUM_AGENTS*LINE_BITS-1:0]         upd_line;
  logic [NUM_AGENTS-1:0]                   upd_fill;
  logic [EPOCH_BITS-1:0]                   upd_epoch;
  logic [NUM_SLICES-1:0][NUM_AGENTS-1:0]   cred_fill;
  logic [EPOCH_BITS-1:0]                   epoch_current;
  logic                                    epoch_advance;
  logic                                    cfg_enable;
  logic [NUM_SLICES-1:0]                   stat_sweep_done;
  logic [NUM_SLICES-1:0]                   stat_ready;
  logic [NUM_SLICES-1:0]                   stat_insert_drop;

  // SNOOP INGRESS
  logic [NUM_PORTS-1:0]                                place_next;
  logic [NUM_PORTS-1:0]                                accept;
  logic [NUM_PORTS-1:0][SNOOP_BITS-1:0]                input_payload;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                request_valid;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][LINE_BITS-1:0] request_line;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][SEQ_BITS-1:0]  request_seq;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                request_grant;

  top_snoop_ingress u_snoop_ingress (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (test_enable),
    .link_next     (reset_released),
    .snp_valid     (snoop_in_valid),
    .snp_ready     (snoop_in_ready),
    .snp_data      (snoop_in_data),
    .place_next    (place_next),
    .accept        (accept),
    .input_payload (input_payload),
    .request_valid (request_valid),
    .request_line  (request_line),
    .request_seq   (request_seq),
    .request_grant (request_grant)
  );

  // REQUEST CROSSBAR
  top_request_crossbar u_request_crossbar (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .request_valid (request_valid),
    .request_line  (request_line),
    .request_seq   (request_seq),
    .request_grant (request_grant),
    .req_valid     (req_valid),
    .req_line      (req_line),
    .req_tag       (req_tag),
    .cred_req      (cred_req)
  );

  // RESULT TABLE
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0]   head_seq;
  logic [NUM_PORTS-1:0]                 release_head;
  logic [NUM_PORTS-1:0]                 result_done;
  logic [NUM_PORTS-1:0][NUM_AGENTS-1:0] result_skip;

  top_result_table u_result_table (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .test_enable  (test_enable),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_skip     (rsp_skip),
    .head_seq     (head_seq),
    .release_head (release_head),
    .result_done  (result_done),
    .result_skip  (result_skip)
  );

  // SNOOP TRACKER
  logic [NUM_PORTS-1:0]                 output_stalled;
  logic [NUM_PORTS-1:0]                 head_filled;
  logic [NUM_PORTS-1:0][SNOOP_BITS-1:0] head_payload;

  top_snoop_tracker u_snoop_tracker (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .test_enable    (test_enable),
    .snp_valid      (snoop_in_valid),
    .snp_ready      (snoop_in_ready),
    .accept         (accept),
    .input_payload  (input_payload),
    .place_next     (place_next),
    .output_stalled (output_stalled),
    .release_head   (release_head),
    .head_filled    (head_filled),
    .head_payload   (head_payload)
  );

  // SNOOP EGRESS
  logic [$clog2(NUM_PORTS + 1)-1:0]              completed_count;
  logic [$clog2(NUM_PORTS * NUM_AGENTS + 1)-1:0] skipped_count;

  // The output stage clears on the same term as snp_in<p>_ready and the update link, so
  // snp_out<p>_valid is 0 from the first cycle in which any reset stage is asserted.
  top_snoop_egress u_snoop_egress (
    .clk             (core_clk),
    .reset_n         (reset_released),
    .head_filled     (head_filled),
    .head_payload    (head_payload),
    .result_done     (result_done),
    .result_skip     (result_skip),
    .head_seq        (head_seq),
    .release_head    (release_head),
    .output_stalled  (output_stalled),
    .snp_valid       (snoop_out_valid),
    .snp_ready       (snoop_out_ready),
    .snp_data        (snoop_out_data),
    .snp_target      (snoop_out_target),
    .completed_count (completed_count),
    .skipped_count   (skipped_count)
  );

  // EPOCH CONTROLLER
  logic [EPOCH_BITS-1:0] epoch_in_force;
  logic [EPOCH_BITS-1:0] epoch;
  logic [NUM_SLICES-1:0] swept;
  logic                  all_ready;
  logic                  advance;
  logic [23:0]           epoch_interval;

  top_epoch_controller u_epoch_controller (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .interval        (epoch_interval),
    .stat_sweep_done (stat_sweep_done),
    .stat_ready      (stat_ready),
    .epoch_current   (epoch_current),
    .epoch_advance   (epoch_advance),
    .epoch_in_force  (epoch_in_force),
    .epoch           (epoch),
    .swept           (swept),
    .all_ready       (all_ready),
    .advance         (advance)
  );

  // UPDATE ROUTING
  top_update_routing u_update_routing (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .link_up         (link_up),
    .credit_open     (credit_open),
    .upd_valid       (update_valid),
    .upd_data        (update_data),
    .upd_credit      (update_credit),
    .epoch_in_force  (epoch_in_force),
    .slice_upd_valid (upd_valid),
    .slice_upd_line  (upd_line),
    .slice_upd_fill  (upd_fill),
    .slice_upd_epoch (upd_epoch),
    .cred_fill       (cred_fill)
  );

  // APB BRIDGE AND REGISTERS
  logic        apb_link;
  logic        apb_toggle;
  logic [2:0]  apb_word;
  logic        apb_write;
  logic [23:0] apb_write_data;
  logic        core_up;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_seen;

  top_apb_bridge u_apb_bridge (
    .clk            (apb_clk),
    .reset_n        (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .link           (apb_link),
    .toggle         (apb_toggle),
    .word           (apb_word),
    .write          (apb_write),
    .write_data     (apb_write_data),
    .core_up        (core_up),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_seen      (core_seen)
  );

  top_registers u_registers (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .apb_link         (apb_link),
    .apb_toggle       (apb_toggle),
    .apb_word         (apb_word),
    .apb_write        (apb_write),
    .apb_write_data   (apb_write_data),
    .apb_core_seen    (core_seen),
    .core_up          (core_up),
    .core_ack         (core_ack),
    .read_data        (core_read_data),
    .cfg_enable       (cfg_enable),
    .epoch_interval   (epoch_interval),
    .epoch            (epoch),
    .swept            (swept),
    .all_ready        (all_ready),
    .advance          (advance),
    .completed_count  (completed_count),
    .skipped_count    (skipped_count),
    .stat_insert_drop (stat_insert_drop)
  );

  // FILTER SLICES
  // Scan chain k runs from scan_in[k] through chain k of every slice in order. The flow
  // inserts the top's own segments and the chain of the APB clock.
  logic [NUM_SLICES:0][SLICE_SCAN_CHAINS-1:0] scan_chain;

  assign scan_chain[0] = scan_in[SLICE_SCAN_CHAINS-1:0];
  assign scan_out = {{(TOP_SCAN_CHAINS - SLICE_SCAN_CHAINS){1'b0}}, scan_chain[NUM_SLICES]};

  filter_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .req_valid        (req_valid[0]),
    .req_line         (req_line[0]),
    .req_tag          (req_tag[0]),
    .cred_req         (cred_req[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_tag          (rsp_tag[0]),
    .rsp_skip         (rsp_skip[0]),
    .upd_valid        (upd_valid[0]),
    .upd_line         (upd_line),
    .upd_fill         (upd_fill),
    .upd_epoch        (upd_epoch),
    .cred_fill        (cred_fill[0]),
    .epoch_current    (epoch_current),
    .epoch_advance    (epoch_advance),
    .cfg_enable       (cfg_enable),
    .stat_sweep_done  (stat_sweep_done[0]),
    .stat_ready       (stat_ready[0]),
    .stat_insert_drop (stat_insert_drop[0])
  );

  filter_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .req_valid        (req_valid[1]),
    .req_line         (req_line[1]),
    .req_tag          (req_tag[1]),
    .cred_req         (cred_req[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_tag          (rsp_tag[1]),
    .rsp_skip         (rsp_skip[1]),
    .upd_valid        (upd_valid[1]),
    .upd_line         (upd_line),
    .upd_fill         (upd_fill),
    .upd_epoch        (upd_epoch),
    .cred_fill        (cred_fill[1]),
    .epoch_current    (epoch_current),
    .epoch_advance    (epoch_advance),
    .cfg_enable       (cfg_enable),
    .stat_sweep_done  (stat_sweep_done[1]),
    .stat_ready       (stat_ready[1]),
    .stat_insert_drop (stat_insert_drop[1])
  );

  filter_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .req_valid        (req_valid[2]),
    .req_line         (req_line[2]),
    .req_tag          (req_tag[2]),
    .cred_req         (cred_req[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_tag          (rsp_tag[2]),
    .rsp_skip         (rsp_skip[2]),
    .upd_valid        (upd_valid[2]),
    .upd_line         (upd_line),
    .upd_fill         (upd_fill),
    .upd_epoch        (upd_epoch),
    .cred_fill        (cred_fill[2]),
    .epoch_current    (epoch_current),
    .epoch_advance    (epoch_advance),
    .cfg_enable       (cfg_enable),
    .stat_sweep_done  (stat_sweep_done[2]),
    .stat_ready       (stat_ready[2]),
    .stat_insert_drop (stat_insert_drop[2])
  );

  filter_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .req_valid        (req_valid[3]),
    .req_line         (req_line[3]),
    .req_tag          (req_tag[3]),
    .cred_req         (cred_req[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_tag          (rsp_tag[3]),
    .rsp_skip         (rsp_skip[3]),
    .upd_valid        (upd_valid[3]),
    .upd_line         (upd_line),
    .upd_fill         (upd_fill),
    .upd_epoch        (upd_epoch),
    .cred_fill        (cred_fill[3]),
    .epoch_current    (epoch_current),
    .epoch_advance    (epoch_advance),
    .cfg_enable       (cfg_enable),
    .stat_sweep_done  (stat_sweep_done[3]),
    .stat_ready       (stat_ready[3]),
    .stat_insert_drop (stat_insert_drop[3])
  );

endmodule
