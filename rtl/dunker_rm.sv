module dunker_rm #(
  parameter int WINDOW_DEPTH = 61
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         rsp_valid,
  input  logic [575:0] rsp_data,

  input  logic         exp_valid,
  input  logic [575:0] exp_data,
  output logic         exp_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // three slots are always in flight between retirement and append
  localparam int SLOTS = WINDOW_DEPTH + 3;

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic link_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // the core side of the register handshake follows the register-port reset
  reset_sync u_link_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n)
  );

  // register port
  logic         link_request;
  logic         link_write;
  logic [9:0]   link_addr;
  logic [15:0]  link_wdata;
  logic         link_done;
  logic [31:0]  link_rdata;

  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_addr;
  logic [15:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;

  reg_front u_reg_front (
    .clk          (clk_reg),
    .reset_n      (reg_reset_n),
    .core_reset_n (core_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .link_request (link_request),
    .link_write   (link_write),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_done    (link_done),
    .link_rdata   (link_rdata)
  );

  reg_cdc u_reg_cdc (
    .clk          (clk_core),
    .link_reset_n (link_reset_n),
    .core_reset_n (core_reset_n),
    .link_request (link_request),
    .link_write   (link_write),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_done    (link_done),
    .link_rdata   (link_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // registers, tick and BIST
  logic         matcher_enable;
  logic         log_enable;
  logic [6:0]   timeout;
  logic [8:0]   tick;
  logic [6:0]   counter_clear;
  logic [223:0] counters;
  logic [6:0]   window_count;
  logic [7:0]   queue_count;
  logic [7:0]   log_pointer;
  logic         log_wrapped;
  logic         log_read;
  logic [7:0]   log_read_index;
  logic         log_read_done;
  logic [63:0]  log_read_data;

  logic         bist_start;
  logic         bist_active;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [4:0]   bist_fail_macro;
  logic [7:0]   bist_fail_address;
  logic [15:0]  bist_cycles;
  logic         bist_select;

  csr u_csr (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .matcher_enable    (matcher_enable),
    .log_enable        (log_enable),
    .timeout           (timeout),
    .tick              (tick),
    .counter_clear     (counter_clear),
    .counters          (counters),
    .window_count      (window_count),
    .queue_count       (queue_count),
    .log_pointer       (log_pointer),
    .log_wrapped       (log_wrapped),
    .log_read          (log_read),
    .log_read_index    (log_read_index),
    .log_read_done     (log_read_done),
    .log_read_data     (log_read_data),
    .bist_start        (bist_start),
    .bist_active       (bist_active),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_address (bist_fail_address),
    .bist_cycles       (bist_cycles)
  );

  logic         bist_pending_read;
  logic         bist_pending_write;
  logic [6:0]   bist_pending_address;
  logic         bist_pending_data;
  logic         bist_payload_read;
  logic         bist_payload_write;
  logic [5:0]   bist_payload_address;
  logic         bist_payload_data;
  logic         bist_log_enable;
  logic         bist_log_write;
  logic [7:0]   bist_log_address;
  logic         bist_log_data;

  logic [575:0] head_data;
  logic [575:0] stored_data;

  mbist_ctrl u_mbist_ctrl (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_macro      (bist_fail_macro),
    .fail_address    (bist_fail_address),
    .cycles          (bist_cycles),
    .active          (bist_active),
    .select          (bist_select),
    .pending_read    (bist_pending_read),
    .pending_write   (bist_pending_write),
    .pending_address (bist_pending_address),
    .pending_data    (bist_pending_data),
    .payload_read    (bist_payload_read),
    .payload_write   (bist_payload_write),
    .payload_address (bist_payload_address),
    .payload_data    (bist_payload_data),
    .log_enable      (bist_log_enable),
    .log_write       (bist_log_write),
    .log_address     (bist_log_address),
    .log_data        (bist_log_data),
    .pending_capture (head_data),
    .payload_capture (stored_data),
    .log_capture     (log_read_data)
  );

  // expected path
  logic         queue_space;
  logic         refill_hold;
  logic         push;
  logic [575:0] push_data;
  logic [8:0]   push_time;
  logic         head_valid;
  logic [8:0]   head_time;
  logic         pop;

  exp_ingress u_exp_ingress (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .enable      (matcher_enable),
    .tick        (tick),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_ready   (exp_ready),
    .queue_space (queue_space),
    .refill_hold (refill_hold),
    .push        (push),
    .push_data   (push_data),
    .push_time   (push_time)
  );

  pending_queue u_pending_queue (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .enable       (matcher_enable),
    .push         (push),
    .push_data    (push_data),
    .push_time    (push_time),
    .space        (queue_space),
    .count        (queue_count),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_time    (head_time),
    .pop          (pop),
    .bist_select  (bist_select),
    .bist_read    (bist_pending_read),
    .bist_write   (bist_pending_write),
    .bist_address (bist_pending_address),
    .bist_data    (bist_pending_data)
  );

  logic [63:0]  free_map;
  logic         grant;
  logic [5:0]   grant_slot;
  logic         append_valid;
  logic [15:0]  append_signature;
  logic [5:0]   append_slot;
  logic [8:0]   append_time;

  window_loader u_window_loader (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .enable           (matcher_enable),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_time        (head_time),
    .pop              (pop),
    .free_map         (free_map),
    .grant            (grant),
    .grant_slot       (grant_slot),
    .append_valid     (append_valid),
    .append_signature (append_signature),
    .append_slot      (append_slot),
    .append_time      (append_time)
  );

  // response path and window
  logic         ignored;
  logic         signature_valid;
  logic [15:0]  signature;
  logic         delayed_valid;
  logic [575:0] delayed_data;

  rsp_ingress u_rsp_ingress (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .enable          (matcher_enable),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .ignored         (ignored),
    .signature_valid (signature_valid),
    .signature       (signature),
    .delayed_valid   (delayed_valid),
    .delayed_data    (delayed_data)
  );

  logic         result_valid;
  logic         result_hit;
  logic [5:0]   result_slot;
  logic [15:0]  result_signature;
  logic [8:0]   result_time;
  logic         stale_valid;
  logic [5:0]   stale_slot;
  logic [15:0]  stale_signature;
  logic [8:0]   stale_time;

  match_window #(
    .ENTRIES (SLOTS)
  ) u_match_window (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .enable           (matcher_enable),
    .tick             (tick),
    .timeout          (timeout),
    .search_valid     (signature_valid),
    .search_signature (signature),
    .append_valid     (append_valid),
    .append_signature (append_signature),
    .append_slot      (append_slot),
    .append_time      (append_time),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_slot      (result_slot),
    .result_signature (result_signature),
    .result_time      (result_time),
    .stale_valid      (stale_valid),
    .stale_slot       (stale_slot),
    .stale_signature  (stale_signature),
    .stale_time       (stale_time),
    .count            (window_count)
  );

  slot_pool #(
    .SLOTS (SLOTS)
  ) u_slot_pool (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .enable       (matcher_enable),
    .grant        (grant),
    .grant_slot   (grant_slot),
    .read_release (result_valid & result_hit),
    .read_slot    (result_slot),
    .stale_release(stale_valid),
    .stale_slot   (stale_slot),
    .free_map     (free_map)
  );

  window_refill u_window_refill (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .enable        (matcher_enable),
    .append_valid  (append_valid),
    .queue_count   (queue_count),
    .retired_hit   (result_valid & result_hit),
    .retired_stale (stale_valid),
    .hold          (refill_hold)
  );

  // payload read and compare
  logic [8:0] lane_mismatch;

  payload_store u_payload_store (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write         (grant),
    .write_address (grant_slot),
    .write_data    (head_data),
    .read          (result_valid & result_hit),
    .read_address  (result_slot),
    .capture_data  (stored_data),
    .bist_select   (bist_select),
    .bist_read     (bist_payload_read),
    .bist_write    (bist_payload_write),
    .bist_address  (bist_payload_address),
    .bist_data     (bist_payload_data)
  );

  record_compare u_record_compare (
    .clk           (clk_core),
    .valid         (delayed_valid),
    .stored        (stored_data),
    .response      (delayed_data),
    .lane_mismatch (lane_mismatch)
  );

  // events
  logic        log_write;
  logic [63:0] log_data;

  reporter u_reporter (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .tick             (tick),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_slot      (result_slot),
    .result_signature (result_signature),
    .result_time      (result_time),
    .stale_valid      (stale_valid),
    .stale_slot       (stale_slot),
    .stale_signature  (stale_signature),
    .stale_time       (stale_time),
    .lane_mismatch    (lane_mismatch),
    .ignored          (ignored),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .log_write        (log_write),
    .log_data         (log_data),
    .counter_clear    (counter_clear),
    .counters         (counters)
  );

  event_log u_event_log (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .log_enable   (log_enable),
    .bist_active  (bist_active),
    .write        (log_write),
    .write_data   (log_data),
    .pointer      (log_pointer),
    .wrapped      (log_wrapped),
    .read         (log_read),
    .read_index   (log_read_index),
    .read_done    (log_read_done),
    .read_data    (log_read_data),
    .bist_select  (bist_select),
    .bist_enable  (bist_log_enable),
    .bist_write   (bist_log_write),
    .bist_address (bist_log_address),
    .bist_data    (bist_log_data),
    .scan_en      (scan_en)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
