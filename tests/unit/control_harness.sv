`timescale 1ns/1ps

module control_harness (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [223:0] counters,
  input  logic [6:0]   window_count,
  input  logic [7:0]   queue_count,
  input  logic         log_write,
  input  logic [63:0]  log_data,
  input  logic         pending_read,
  input  logic [6:0]   pending_read_address,
  input  logic         pending_write,
  input  logic [6:0]   pending_write_address,
  input  logic [575:0] pending_write_data,
  input  logic         payload_read,
  input  logic [5:0]   payload_read_address,
  input  logic         payload_write,
  input  logic [5:0]   payload_write_address,
  input  logic [575:0] payload_write_data
);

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

  reset_sync u_link_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n)
  );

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

  logic         matcher_enable;
  logic         log_enable;
  logic [6:0]   timeout;
  logic [8:0]   tick;
  logic [6:0]   counter_clear;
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

  lane_group #(
    .ADDRESS_BITS (7)
  ) u_pending_queue (
    .clk           (clk_core),
    .read          (pending_read),
    .read_address  (pending_read_address),
    .write         (pending_write),
    .write_address (pending_write_address),
    .write_data    (pending_write_data),
    .capture       (head_data),
    .bist_select   (bist_select),
    .bist_read     (bist_pending_read),
    .bist_write    (bist_pending_write),
    .bist_address  (bist_pending_address),
    .bist_data     (bist_pending_data)
  );

  lane_group #(
    .ADDRESS_BITS (6)
  ) u_payload_store (
    .clk           (clk_core),
    .read          (payload_read),
    .read_address  (payload_read_address),
    .write         (payload_write),
    .write_address (payload_write_address),
    .write_data    (payload_write_data),
    .capture       (stored_data),
    .bist_select   (bist_select),
    .bist_read     (bist_payload_read),
    .bist_write    (bist_payload_write),
    .bist_address  (bist_payload_address),
    .bist_data     (bist_payload_data)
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
    .scan_en      (1'b0)
  );

endmodule
