module cdr_ring_host (
  input  logic        clk_ring,
  input  logic        ring_reset_sync_n,
  input  logic        core_reset_sync_n,
  input  logic        ring_req_valid,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_req_ready,
  output logic        ring_rsp_valid,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_rsp_error,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_sync,
  input  logic        core_ready_sync,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  output logic        hold
);

  logic ring_reset_n;
  logic core_reset_n;
  logic take;
  logic answer;
  logic accepting;

  // both synchronizer outputs assert asynchronously, so each is registered once before use
  always_ff @(posedge clk_ring) begin
    ring_reset_n <= ring_reset_sync_n;
    core_reset_n <= core_reset_sync_n;
  end

  assign take = ring_req_valid && ring_req_ready;

  // an access still unanswered when the core side resets is answered here
  assign answer = request && (acknowledge_sync || !core_reset_n);

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (answer) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (take) begin
      request_write <= ring_req_write;
      request_address <= ring_req_addr;
      request_wdata <= ring_req_wdata;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_rsp_valid <= 1'b0;
    end else begin
      ring_rsp_valid <= answer;
    end
  end

  // the response word is held by the core side while its acknowledge is high, and a core reset
  // seen before the response has left turns it into a refusal; the fields load on ring_rsp_valid's
  // terms, so they are 0 in every cycle without it
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_rsp_rdata <= 32'd0;
      ring_rsp_error <= 1'b0;
    end else if (answer && core_reset_n) begin
      ring_rsp_rdata <= response_rdata;
      ring_rsp_error <= response_error;
    end else begin
      ring_rsp_rdata <= 32'd0;
      ring_rsp_error <= answer;
    end
  end

  // after a core reset, hold stays high until the core side has been seen down
  always_ff @(posedge clk_ring) begin
    if (!core_reset_n) begin
      hold <= 1'b1;
    end else if (!core_ready_sync) begin
      hold <= 1'b0;
    end
  end

  // a new request waits for the previous handshake to return to zero
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n || !core_reset_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= !hold && core_ready_sync && !acknowledge_sync && !request && !take;
    end
  end

  // the synchronizer outputs drop ready as soon as either reset asserts, before the registered
  // copies above have seen it, so no request is taken while a reset is in effect
  assign ring_req_ready = accepting && ring_reset_sync_n && core_reset_sync_n;

endmodule
