module cdr_ring_master (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic [3:0]  stage_reset_n,
  input  logic        request_sync,
  input  logic        hold_sync,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        core_ready,
  output logic [31:0] response_rdata,
  output logic        response_error,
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

  typedef enum logic [2:0] {
    WaitHold,
    WaitRelease,
    Idle,
    Dispatch,
    TileWait,
    LocalWait,
    Respond
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        tile_access;
  logic        status_access;
  logic        eye_register_access;
  logic        eye_bin_access;
  logic        error_register_access;
  logic        error_bin_access;
  logic        launch;
  logic        local_start;
  logic        access_sequence;
  logic        return_match;
  logic        capture_refusal;
  logic        capture_tile;
  logic        capture_local;

  // return register, one stage north of tile 15
  logic        return_valid;
  logic        return_sequence;
  logic        return_error;
  logic [31:0] return_data;

  // downward path to tile 0, four stages along the strip
  logic [3:0]  down_valid;
  logic [3:0]  down_write;
  logic [3:0]  down_sequence;
  logic [3:0]  down_hop [4];
  logic [7:0]  down_index [4];
  logic [31:0] down_data [4];

  // address decode
  assign tile_access = (access_address[15:12] == 4'h0);
  assign status_access = (access_address[15:4] == 12'h100);
  assign eye_register_access = (access_address[15:4] == 12'h101);
  assign eye_bin_access = (access_address[15:9] == 7'h10);
  assign error_register_access = (access_address[15:4] == 12'h102);
  assign error_bin_access = (access_address[15:11] == 5'h04) && (access_address[10:9] != 2'b00) && (access_address[10:9] != 2'b11);

  assign launch = (state == Dispatch) && request_sync && tile_access;
  assign local_start = (state == Dispatch) && request_sync && (status_access || eye_register_access || eye_bin_access || error_register_access || error_bin_access);
  assign return_match = return_valid && (return_sequence == access_sequence);

  assign capture_refusal = (state == Dispatch) && request_sync && !tile_access && !local_start;
  assign capture_tile = (state == TileWait) && request_sync && return_match;
  assign capture_local = (state == LocalWait) && request_sync && local_response_valid;

  // access sequencer
  always_comb begin
    state_next = state;
    case (state)
      WaitHold: begin
        if (hold_sync) begin
          state_next = WaitRelease;
        end
      end
      WaitRelease: begin
        if (!hold_sync && !request_sync) begin
          state_next = Idle;
        end
      end
      Idle: begin
        if (request_sync) begin
          state_next = Dispatch;
        end
      end
      Dispatch: begin
        if (!request_sync) begin
          state_next = Idle;
        end else if (tile_access) begin
          state_next = TileWait;
        end else if (local_start) begin
          state_next = LocalWait;
        end else begin
          state_next = Respond;
        end
      end
      TileWait: begin
        if (!request_sync) begin
          state_next = Idle;
        end else if (return_match) begin
          state_next = Respond;
        end
      end
      LocalWait: begin
        if (!request_sync) begin
          state_next = Idle;
        end else if (local_response_valid) begin
          state_next = Respond;
        end
      end
      Respond: begin
        if (!request_sync) begin
          state_next = Idle;
        end
      end
      default: begin
        state_next = WaitHold;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state <= WaitHold;
    end else begin
      state <= state_next;
    end
  end

  // handshake outputs cross to clk_ring, so each comes straight from its own register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      acknowledge <= (state_next == Respond);
      core_ready <= (state_next != WaitHold) && (state_next != WaitRelease);
    end
  end

  // request word, held by the host side while its request is high
  always_ff @(posedge clk_core) begin
    if ((state == Idle) && request_sync) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // response word, held while acknowledge is high
  always_ff @(posedge clk_core) begin
    if (capture_refusal) begin
      response_rdata <= 32'd0;
      response_error <= 1'b1;
    end else if (capture_tile) begin
      response_rdata <= (access_write || return_error) ? 32'd0 : return_data;
      response_error <= return_error;
    end else if (capture_local) begin
      response_rdata <= (access_write || local_response_error) ? 32'd0 : local_response_data;
      response_error <= local_response_error;
    end
  end

  // sequence bit, toggled per tile access so that a stale return is discarded
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      access_sequence <= 1'b0;
    end else if (launch) begin
      access_sequence <= !access_sequence;
    end
  end

  // local bus to status and histograms
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      status_select <= 1'b0;
      eye_register_select <= 1'b0;
      eye_bin_select <= 1'b0;
      error_register_select <= 1'b0;
      error_bin_select <= 1'b0;
    end else begin
      status_select <= local_start && status_access;
      eye_register_select <= local_start && eye_register_access;
      eye_bin_select <= local_start && eye_bin_access;
      error_register_select <= local_start && error_register_access;
      error_bin_select <= local_start && error_bin_access;
    end
  end

  // bins 0x22 to 0x25 are engines 0 to 3
  assign local_write = access_write;
  assign local_index = access_address[7:0];
  assign local_bank = access_address[8];
  assign local_engine = {access_address[10], access_address[8]};
  assign local_write_data = access_wdata;

  // downward path
  // Stage s is reset by stage_reset_n[s], a copy of reset_n registered beside the stage, which
  // equals reset_n in every cycle.
  always_ff @(posedge clk_core) begin
    if (!stage_reset_n[0]) begin
      down_valid[0] <= 1'b0;
    end else begin
      down_valid[0] <= launch;
    end
  end

  for (genvar s = 1; s < 4; s++) begin : g_down_valid
    always_ff @(posedge clk_core) begin
      if (!stage_reset_n[s]) begin
        down_valid[s] <= 1'b0;
      end else begin
        down_valid[s] <= down_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    down_write[0] <= access_write;
    down_sequence[0] <= !access_sequence;
    down_hop[0] <= access_address[11:8];
    down_index[0] <= access_address[7:0];
    down_data[0] <= access_wdata;
  end

  for (genvar s = 1; s < 4; s++) begin : g_down
    always_ff @(posedge clk_core) begin
      down_write[s] <= down_write[s - 1];
      down_sequence[s] <= down_sequence[s - 1];
      down_hop[s] <= down_hop[s - 1];
      down_index[s] <= down_index[s - 1];
      down_data[s] <= down_data[s - 1];
    end
  end

  assign ring_out_valid = down_valid[3];
  assign ring_out_write = down_write[3];
  assign ring_out_sequence = down_sequence[3];
  assign ring_out_done = 1'b0;
  assign ring_out_error = 1'b0;
  assign ring_out_hop = down_hop[3];
  assign ring_out_index = down_index[3];
  assign ring_out_data = down_data[3];

  // return path
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    return_sequence <= ring_in_sequence;
    return_error <= ring_in_error;
    return_data <= ring_in_data;
  end

endmodule
