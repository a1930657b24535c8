module cdr_cluster (
  input  logic              clk_core,
  input  logic              clk_ring,
  input  logic              rst_core_n,
  input  logic              rst_ring_n,
  input  logic [16*512-1:0] dsp_sample,
  input  logic [16*128-1:0] dsp_decision,
  input  logic [15:0]       dsp_tap1_sign,
  input  logic [15:0]       dsp_valid,
  output logic [16*7-1:0]   pi_code,
  input  logic [255:0]      bus_in_data,
  input  logic              bus_in_valid,
  output logic [255:0]      bus_out_data,
  output logic              bus_out_valid,
  input  logic              ring_req_valid,
  input  logic              ring_req_write,
  input  logic [15:0]       ring_req_addr,
  input  logic [31:0]       ring_req_wdata,
  output logic              ring_req_ready,
  output logic              ring_rsp_valid,
  output logic [31:0]       ring_rsp_rdata,
  output logic              ring_rsp_error,
  input  logic              scan_en,
  input  logic              test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in[9:8] enter chains 8 and 9, which are stitched in the layout
  input  logic [9:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]        scan_out
);

  // resets
  logic        core_reset_sync_n;
  logic        ring_reset_sync_n;
  logic        core_reset_ring_sync_n;
  logic [15:0] tile_reset_n;
  logic        core_reset_n;
  logic [3:0]  ring_stage_reset_n;

  // tile chains, link l enters tile l from the south and link l+1 leaves it to the north
  logic [16:0]  ring_valid;
  logic [16:0]  ring_sequence;
  logic [16:0]  ring_error;
  /* verilator lint_off UNUSEDSIGNAL */
  // a packet always returns served, and it is matched on its sequence bit alone
  logic [16:0]  ring_write;
  logic [16:0]  ring_done;
  logic [3:0]   ring_hop [17];
  logic [7:0]   ring_index [17];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  ring_data [17];
  logic [16:0]  mon_valid;
  logic [7:0]   mon_sample [17];
  logic [1:0]   mon_decision [17];
  logic [7:0]   mon_error [17];
  logic [15:0]  mon_lock [17];
  logic [255:0] bus_data [17];
  logic [16:0]  bus_valid;
  logic [7:0]   scan [17];

  // monitor register and slot
  logic        monitor_valid;
  logic [7:0]  monitor_sample;
  logic [1:0]  monitor_decision;
  logic [7:0]  monitor_error;
  logic        slot;

  // local bus
  logic        local_write;
  logic [7:0]  local_index;
  logic        local_bank;
  logic [1:0]  local_engine;
  logic [31:0] local_write_data;
  logic        status_select;
  logic        eye_register_select;
  logic        eye_bin_select;
  logic        error_register_select;
  logic        error_bin_select;
  logic        status_response_valid;
  logic [31:0] status_response_data;
  logic        status_response_error;
  logic        eye_response_valid;
  logic [31:0] eye_response_data;
  logic        eye_response_error;
  logic        error_response_valid;
  logic [31:0] error_response_data;
  logic        error_response_error;
  logic        eye_ready;
  logic        eye_clearing;
  logic        error_stopped;
  logic        error_clearing;

  // reset synchronizers
  cdr_reset_sync u_core_reset_sync (
    .clk          (clk_core),
    .reset_n      (rst_core_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_reset_sync_n)
  );

  cdr_reset_sync u_ring_reset_sync (
    .clk          (clk_ring),
    .reset_n      (rst_ring_n),
    .test_mode    (test_mode),
    .reset_sync_n (ring_reset_sync_n)
  );

  cdr_reset_sync u_core_reset_ring_sync (
    .clk          (clk_ring),
    .reset_n      (rst_core_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_reset_ring_sync_n)
  );

  cdr_reset_tree u_reset_tree (
    .clk_core     (clk_core),
    .reset_n      (core_reset_sync_n),
    .tile_reset_n       (tile_reset_n),
    .core_reset_n       (core_reset_n),
    .ring_stage_reset_n (ring_stage_reset_n)
  );

  // south end of the column
  assign bus_data[0] = bus_in_data;
  assign bus_valid[0] = bus_in_valid;
  assign mon_valid[0] = 1'b0;
  assign mon_sample[0] = 8'd0;
  assign mon_decision[0] = 2'd0;
  assign mon_error[0] = 8'd0;
  assign mon_lock[0] = 16'd0;
  assign scan[0] = scan_in[7:0];

  // lane tiles
  for (genvar l = 0; l < 16; l++) begin : g_lane
    cdr_tile u_tile (
      .clk_core         (clk_core),
      .rst_core_n       (tile_reset_n[l]),
      .dsp_sample       (dsp_sample[l*512 +: 512]),
      .dsp_decision     (dsp_decision[l*128 +: 128]),
      .dsp_tap1_sign    (dsp_tap1_sign[l]),
      .dsp_valid        (dsp_valid[l]),
      .pi_code          (pi_code[l*7 +: 7]),
      .bus_in_data      (bus_data[l]),
      .bus_in_valid     (bus_valid[l]),
      .bus_out_data     (bus_data[l + 1]),
      .bus_out_valid    (bus_valid[l + 1]),
      .ring_in_valid    (ring_valid[l]),
      .ring_in_write    (ring_write[l]),
      .ring_in_sequence (ring_sequence[l]),
      .ring_in_done     (ring_done[l]),
      .ring_in_error    (ring_error[l]),
      .ring_in_hop      (ring_hop[l]),
      .ring_in_index    (ring_index[l]),
      .ring_in_data     (ring_data[l]),
      .ring_out_valid    (ring_valid[l + 1]),
      .ring_out_write    (ring_write[l + 1]),
      .ring_out_sequence (ring_sequence[l + 1]),
      .ring_out_done     (ring_done[l + 1]),
      .ring_out_error    (ring_error[l + 1]),
      .ring_out_hop      (ring_hop[l + 1]),
      .ring_out_index    (ring_index[l + 1]),
      .ring_out_data     (ring_data[l + 1]),
      .mon_in_valid     (mon_valid[l]),
      .mon_in_sample    (mon_sample[l]),
      .mon_in_decision  (mon_decision[l]),
      .mon_in_error     (mon_error[l]),
      .mon_in_lock      (mon_lock[l]),
      .mon_out_valid    (mon_valid[l + 1]),
      .mon_out_sample   (mon_sample[l + 1]),
      .mon_out_decision (mon_decision[l + 1]),
      .mon_out_error    (mon_error[l + 1]),
      .mon_out_lock     (mon_lock[l + 1]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan[l]),
      .scan_out         (scan[l + 1])
    );
  end

  // north end of the column
  assign bus_out_data = bus_data[16];
  assign bus_out_valid = bus_valid[16];

  // chains 8 and 9 are stitched in the layout through the top's own flops
  assign scan_out = {2'b00, scan[16]};

  // ring controller
  cdr_ring_ctrl u_ring_ctrl (
    .clk_ring               (clk_ring),
    .clk_core               (clk_core),
    .ring_reset_sync_n      (ring_reset_sync_n),
    .core_reset_ring_sync_n (core_reset_ring_sync_n),
    .core_reset_n           (core_reset_n),
    .ring_stage_reset_n     (ring_stage_reset_n),
    .ring_req_valid         (ring_req_valid),
    .ring_req_write         (ring_req_write),
    .ring_req_addr          (ring_req_addr),
    .ring_req_wdata         (ring_req_wdata),
    .ring_req_ready         (ring_req_ready),
    .ring_rsp_valid         (ring_rsp_valid),
    .ring_rsp_rdata         (ring_rsp_rdata),
    .ring_rsp_error         (ring_rsp_error),
    .ring_out_valid         (ring_valid[0]),
    .ring_out_write         (ring_write[0]),
    .ring_out_sequence      (ring_sequence[0]),
    .ring_out_done          (ring_done[0]),
    .ring_out_error         (ring_error[0]),
    .ring_out_hop           (ring_hop[0]),
    .ring_out_index         (ring_index[0]),
    .ring_out_data          (ring_data[0]),
    .ring_in_valid          (ring_valid[16]),
    .ring_in_sequence       (ring_sequence[16]),
    .ring_in_error          (ring_error[16]),
    .ring_in_data           (ring_data[16]),
    .local_write            (local_write),
    .local_index            (local_index),
    .local_bank             (local_bank),
    .local_engine           (local_engine),
    .local_write_data       (local_write_data),
    .status_select          (status_select),
    .eye_register_select    (eye_register_select),
    .eye_bin_select         (eye_bin_select),
    .error_register_select  (error_register_select),
    .error_bin_select       (error_bin_select),
    .local_response_valid   (status_response_valid || eye_response_valid || error_response_valid),
    .local_response_data    (status_response_data | eye_response_data | error_response_data),
    .local_response_error   (status_response_error || eye_response_error || error_response_error)
  );

  // status and histograms
  cdr_monitor_capture u_monitor (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .mon_valid        (mon_valid[16]),
    .mon_sample       (mon_sample[16]),
    .mon_decision     (mon_decision[16]),
    .mon_error        (mon_error[16]),
    .monitor_valid    (monitor_valid),
    .monitor_sample   (monitor_sample),
    .monitor_decision (monitor_decision),
    .monitor_error    (monitor_error),
    .slot             (slot)
  );

  cdr_status u_status (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .lock_in        (mon_lock[16]),
    .eye_ready      (eye_ready),
    .error_stopped  (error_stopped),
    .hist_clearing  (eye_clearing || error_clearing),
    .select         (status_select),
    .write          (local_write),
    .offset         (local_index[3:0]),
    .write_data     (local_write_data[15:0]),
    .response_valid (status_response_valid),
    .response_data  (status_response_data),
    .response_error (status_response_error)
  );

  cdr_hist_eye u_hist_eye (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .slot           (slot),
    .monitor_valid  (monitor_valid),
    .monitor_sample (monitor_sample),
    .register_select (eye_register_select),
    .bin_select     (eye_bin_select),
    .write          (local_write),
    .index          (local_index),
    .bank           (local_bank),
    .write_data     (local_write_data),
    .response_valid (eye_response_valid),
    .response_data  (eye_response_data),
    .response_error (eye_response_error),
    .ready          (eye_ready),
    .clearing       (eye_clearing)
  );

  cdr_hist_error u_hist_error (
    .clk_core             (clk_core),
    .reset_n              (core_reset_n),
    .slot                 (slot),
    .monitor_valid        (monitor_valid),
    .monitor_decision     (monitor_decision),
    .monitor_error        (monitor_error),
    .register_select      (error_register_select),
    .bin_select           (error_bin_select),
    .write                (local_write),
    .index                (local_index),
    .engine               (local_engine),
    .write_data           (local_write_data),
    .response_valid       (error_response_valid),
    .response_data        (error_response_data),
    .response_error       (error_response_error),
    .stopped_with_samples (error_stopped),
    .clearing             (error_clearing)
  );

endmodule
