module cdr_ring_ctrl (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        ring_reset_sync_n,
  input  logic        core_reset_ring_sync_n,
  input  logic        core_reset_n,
  input  logic [3:0]  ring_stage_reset_n,
  input  logic        ring_req_valid,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_req_ready,
  output logic        ring_rsp_valid,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_rsp_error,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_sequence,
  output logic        ring_out_done,
  output logic        ring_out_error,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_index,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sequence,
  input  logic        ring_in_error,
  input  logic [31:0] ring_in_data,
  output logic        local_write,
  output logic [7:0]  local_index,
  output logic        local_bank,
  output logic [1:0]  local_engine,
  output logic [31:0] local_write_data,
  output logic        status_select,
  output logic        eye_register_select,
  output logic        eye_bin_select,
  output logic        error_register_select,
  output logic        error_bin_select,
  input  logic        local_response_valid,
  input  logic [31:0] local_response_data,
  input  logic        local_response_error
);

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        hold;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        request_sync;
  logic        hold_sync;
  logic        acknowledge_sync;
  logic        core_ready_sync;

  // host side on clk_ring
  cdr_ring_host u_host (
    .clk_ring          (clk_ring),
    .ring_reset_sync_n (ring_reset_sync_n),
    .core_reset_sync_n (core_reset_ring_sync_n),
    .ring_req_valid    (ring_req_valid),
    .ring_req_write    (ring_req_write),
    .ring_req_addr     (ring_req_addr),
    .ring_req_wdata    (ring_req_wdata),
    .ring_req_ready    (ring_req_ready),
    .ring_rsp_valid    (ring_rsp_valid),
    .ring_rsp_rdata    (ring_rsp_rdata),
    .ring_rsp_error    (ring_rsp_error),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_sync  (acknowledge_sync),
    .core_ready_sync   (core_ready_sync),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .hold              (hold)
  );

  // handshake crossings
  cdr_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  cdr_sync u_hold_sync (
    .clk      (clk_core),
    .data_in  (hold),
    .data_out (hold_sync)
  );

  cdr_sync u_acknowledge_sync (
    .clk      (clk_ring),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  cdr_sync u_core_ready_sync (
    .clk      (clk_ring),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // core side on clk_core
  cdr_ring_master u_master (
    .clk_core             (clk_core),
    .reset_n              (core_reset_n),
    .stage_reset_n        (ring_stage_reset_n),
    .request_sync         (request_sync),
    .hold_sync            (hold_sync),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .core_ready           (core_ready),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_sequence    (ring_out_sequence),
    .ring_out_done        (ring_out_done),
    .ring_out_error       (ring_out_error),
    .ring_out_hop         (ring_out_hop),
    .ring_out_index       (ring_out_index),
    .ring_out_data        (ring_out_data),
    .ring_in_valid        (ring_in_valid),
    .ring_in_sequence     (ring_in_sequence),
    .ring_in_error        (ring_in_error),
    .ring_in_data         (ring_in_data),
    .local_write           (local_write),
    .local_index           (local_index),
    .local_bank            (local_bank),
    .local_engine          (local_engine),
    .local_write_data      (local_write_data),
    .status_select         (status_select),
    .eye_register_select   (eye_register_select),
    .eye_bin_select        (eye_bin_select),
    .error_register_select (error_register_select),
    .error_bin_select      (error_bin_select),
    .local_response_valid (local_response_valid),
    .local_response_data  (local_response_data),
    .local_response_error (local_response_error)
  );

endmodule
