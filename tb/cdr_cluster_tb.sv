`timescale 1ns / 1ps

module cdr_cluster_tb;
  import cdr_cluster_stimulus::*;

  localparam int LANES = 16;
  localparam int BUS_DELAY = 16;
  localparam int MONITOR_DELAY = 18;
  localparam int LOOP_LATENCY = 7;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.3;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int LATENCY_LIMIT = 100;
  localparam int CLEAR_WINDOW = 250;
  localparam int MESSAGE_LIMIT = 40;
  localparam int TRACE_WORDS = 4096;
  localparam int TRACE_HEADER = 5;
  localparam int SCRIPT_WORDS = 16384;
  localparam int SEGMENTS = 64;
  localparam int HISTORY = 8192;
  localparam real WATCHDOG_NS = 4.0e6;

  localparam logic [31:0] TRACE_MAGIC = 32'h4C41_4E45;
  localparam logic [31:0] DRAIN_MAGIC = 32'h4452_414E;
  localparam logic [31:0] WORKLOAD_MAGIC = 32'h574F_524B;
  localparam logic [31:0] SCRIPT_MAGIC = 32'h5343_5250;

  // top registers
  localparam logic [15:0] LOCK_VECTOR = 16'h1000;
  localparam logic [15:0] LOSS_OF_LOCK = 16'h1001;
  localparam logic [15:0] SUMMARY = 16'h1002;
  localparam logic [15:0] EYE_CONTROL = 16'h1010;
  localparam logic [15:0] EYE_COUNT = 16'h1011;
  localparam logic [15:0] EYE_STATUS = 16'h1012;
  localparam logic [15:0] EYE_OVERRUN = 16'h1014;
  localparam logic [15:0] EYE_SAMPLES = 16'h1015;
  localparam logic [15:0] ERROR_CONTROL = 16'h1020;
  localparam logic [15:0] ERROR_COUNT = 16'h1021;
  localparam logic [15:0] ERROR_SAMPLES = 16'h1022;

  // tile registers
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] GAINS = 8'h01;
  localparam logic [7:0] LEVELS = 8'h02;
  localparam logic [7:0] LOCK = 8'h03;
  localparam logic [7:0] MASK0 = 8'h04;
  localparam logic [7:0] FREQUENCY = 8'h08;
  localparam logic [7:0] PHASE = 8'h09;
  localparam logic [7:0] STATUS = 8'h0A;

  // script operations
  localparam int OP_END = 'h00;
  localparam int OP_ACCESS = 'h01;
  localparam int OP_BURST = 'h02;
  localparam int OP_WAIT = 'h03;
  localparam int OP_WAIT_IDLE = 'h04;
  localparam int OP_PLAN = 'h05;
  localparam int OP_BANK = 'h06;
  localparam int OP_POLL = 'h07;
  localparam int OP_CORE_RESET = 'h08;
  localparam int OP_BACKGROUND = 'h09;
  localparam int OP_PI_MODE = 'h0A;
  localparam int OP_PLAN_EXACT = 'h0B;

  localparam int CHECK_ERROR = 1 << 0;
  localparam int EXPECT_ERROR = 1 << 1;
  localparam int CHECK_DATA = 1 << 2;
  localparam int AT_PLAN = 1 << 3;
  localparam int CLEAR_MARK = 1 << 4;
  localparam int IN_CLEAR = 1 << 5;
  localparam int SAME_AS_LAST = 1 << 6;
  localparam int IN_RESET_CLEAR = 1 << 7;
  localparam int OUTCOME = 1 << 10;

  localparam int PROBE_NONE = 0;
  localparam int PROBE_STOP = 1;
  localparam int PROBE_ERROR_CLEAR = 2;
  localparam int PROBE_EYE_CLEAR = 3;

  localparam int SEGMENT_OFF = 0;
  localparam int SEGMENT_WORDS = 1;
  localparam int SEGMENT_FIXED = 2;

  typedef enum int {SOURCE_FEEDER, SOURCE_BACKGROUND, SOURCE_TRACE, SOURCE_IMPULSE} source_t;
  typedef enum int {PI_NONE, PI_ZERO, PI_FREE, PI_HOLD, PI_TRACE} pi_mode_t;
  typedef enum int {FIELD_CODE, FIELD_PHASE, FIELD_FREQUENCY, FIELD_LOCK, FIELD_HISTORY} field_t;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic [16*512-1:0] dsp_sample = '0;
  logic [16*128-1:0] dsp_decision = '0;
  logic [15:0] dsp_tap1_sign = '0;
  logic [15:0] dsp_valid = '0;
  logic [16*7-1:0] pi_code;
  logic [255:0] bus_in_data = '0;
  logic bus_in_valid = 0;
  logic [255:0] bus_out_data;
  logic bus_out_valid;
  logic ring_req_valid = 0;
  logic ring_req_write = 0;
  logic [15:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  logic ring_req_ready;
  logic ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  cdr_cluster dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .dsp_sample(dsp_sample),
    .dsp_decision(dsp_decision),
    .dsp_tap1_sign(dsp_tap1_sign),
    .dsp_valid(dsp_valid),
    .pi_code(pi_code),
    .bus_in_data(bus_in_data),
    .bus_in_valid(bus_in_valid),
    .bus_out_data(bus_out_data),
    .bus_out_valid(bus_out_valid),
    .ring_req_valid(ring_req_valid),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_req_ready(ring_req_ready),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 1.0;
  string test_name = "";
  int mismatches = 0;
  bit case_error = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // a planned take at an exact clk_core edge lengthens the low phase before it, as a drift of
  // the two clocks would
  real ring_phase = RING_PHASE;
  real ring_stretch = 0.0;
  longint ring_stretch_edge = -1;
  real ring_negedge_time = -1.0;

  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1;
      #(RING_PERIOD / 2.0);
      clk_ring = 0;
      ring_negedge_time = $realtime;
      if (ring_edges + 1 == ring_stretch_edge) begin
        #(RING_PERIOD / 2.0 + ring_stretch);
        ring_phase += ring_stretch;
      end else begin
        #(RING_PERIOD / 2.0);
      end
    end
  end

  longint edge_count = 0;
  longint ring_edges = 0;
  longint ring_edge_core = 0;
  logic ring_take = 0;
  logic ring_take_write = 0;
  logic ring_take_in_reset = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  real ring_posedge_time = 0.0;

  always @(posedge clk_ring) begin
    ring_edges <= ring_edges + 1;
    ring_edge_core <= edge_count;
    ring_take <= ring_req_valid && ring_req_ready === 1'b1;
    ring_take_write <= ring_req_write;
    ring_take_in_reset <= (!rst_core_n || !rst_ring_n) && !test_mode;
    ring_posedge_time = $realtime;
  end

  function automatic longint core_edges_at(real time_ns);
    return longint'($floor(time_ns / period_ns + 0.5));
  endfunction

  function automatic bit at_ring_negedge();
    return clk_ring == 0 && $realtime == ring_negedge_time;
  endfunction

  task automatic mismatch(input string message);
    mismatches++;
    if (mismatches <= MESSAGE_LIMIT)
      $display("MISMATCH %s edge %0d ring %0d: %s", test_name, edge_count, ring_edges, message);
    if (mismatches == MESSAGE_LIMIT) $display("further mismatches are counted, not printed");
  endtask

  task automatic case_failure(input string message);
    case_error = 1;
    $display("CASE ERROR %s: %s", test_name, message);
  endtask

  // pass-through bus

  logic [255:0] bus_sent_data [32];
  logic bus_sent_valid [32];
  longint bus_marker_edge = -1;
  logic [255:0] bus_marker;
  int bus_latency = -1;
  bit bus_quiet = 0;

  task automatic bus_step(input longint e);
    longint unsigned value [4];
    logic [255:0] data;
    logic valid;
    if (e >= 24) begin
      if (bus_out_valid !== bus_sent_valid[(e - BUS_DELAY) % 32]
          || (bus_out_data !== bus_sent_data[(e - BUS_DELAY) % 32]))
        mismatch($sformatf("bus_out %0b/%h, expected %0b/%h from edge %0d", bus_out_valid,
                           bus_out_data[31:0], bus_sent_valid[(e - BUS_DELAY) % 32],
                           bus_sent_data[(e - BUS_DELAY) % 32][31:0], e - BUS_DELAY));
    end
    if (bus_marker_edge >= 0 && bus_latency < 0 && bus_out_valid === 1'b1
        && bus_out_data === bus_marker)
      bus_latency = int'(e - bus_marker_edge);
    for (int i = 0; i < 4; i++) value[i] = draw(64'hB05, e, i);
    data = {value[3], value[2], value[1], value[0]};
    valid = value[0][62:61] != 0 && e >= 24 && !bus_quiet;
    if (e == bus_marker_edge) begin
      data = bus_marker;
      valid = 1;
    end
    bus_in_data = data;
    bus_in_valid = valid;
    bus_sent_data[e % 32] = data;
    bus_sent_valid[e % 32] = valid;
  endtask

  // lane traces

  logic [63:0] trace_a [TRACE_WORDS];
  logic [63:0] trace_b [TRACE_WORDS];
  int trace_length = 0;
  int workload_cycles = 0;

  function automatic logic [63:0] trace_word(int lane, longint index);
    if (index < 0) return '0;
    if (index >= trace_length) index = trace_length - 1;
    return lane % 2 == 0 ? trace_a[TRACE_HEADER + index] : trace_b[TRACE_HEADER + index];
  endfunction

  function automatic longint trace_field(logic [63:0] word, field_t field);
    case (field)
      FIELD_CODE: return longint'(word[6:0]);
      FIELD_PHASE: return longint'(word[39:24]);
      FIELD_FREQUENCY: return longint'({{40{word[63]}}, word[63:40]});
      FIELD_LOCK: return longint'(word[8]);
      default: return longint'(word[9]);
    endcase
  endfunction

  task automatic load_traces();
    for (int i = 0; i < TRACE_HEADER; i++) begin
      trace_a[i] = '0;
      trace_b[i] = '0;
    end
    $readmemh("tests/cases/cluster_trace_a.hex", trace_a);
    $readmemh("tests/cases/cluster_trace_b.hex", trace_b);
    if (trace_a[0][63:32] !== TRACE_MAGIC || trace_b[0][63:32] !== TRACE_MAGIC
        || trace_a[0][31:0] !== trace_b[0][31:0])
      case_failure("cannot read tests/cases/cluster_trace_a.hex and cluster_trace_b.hex");
    trace_length = int'(trace_a[0][31:0]);
  endtask

  // lane sources

  source_t lane_source [LANES];
  longint trace_start = 0;
  longint impulse_edge = -1;
  logic [511:0] base_sample [LANES];
  logic [127:0] base_decision [LANES];
  logic base_tap1 [LANES];
  logic base_valid [LANES];

  longint segment_start [LANES][SEGMENTS];
  int segment_kind [LANES][SEGMENTS];
  longint segment_first [LANES][SEGMENTS];
  logic [7:0] segment_sample [LANES][SEGMENTS];
  logic [1:0] segment_decision [LANES][SEGMENTS];
  int segment_count [LANES];
  int segment_active [LANES];

  bit impulse_inverted = 0;

  function automatic void impulse_vector(output logic [511:0] samples,
                                         output logic [127:0] decisions);
    bit positive;
    bit error_positive;
    for (int k = 0; k < SYMBOLS; k++) begin
      positive = k % 4 < 2;
      error_positive = (k == 0 ? 1'b1 : (k + 3) % 4 < 2) ^ impulse_inverted;
      decisions[k*2 +: 2] = positive ? 2'b11 : 2'b01;
      if (positive) samples[k*8 +: 8] = error_positive ? 8'd40 : 8'd24;
      else samples[k*8 +: 8] = error_positive ? -8'sd24 : -8'sd40;
    end
  endfunction

  task automatic drive_lanes(input longint capture);
    logic [511:0] samples;
    logic [127:0] decisions;
    logic tap1;
    logic valid;
    longint index;
    longint arrival;
    int active;
    longint base = capture - trace_start;

    if (base >= 0 && base < workload_cycles)
      workload_vector(base, base_sample[base % LANES], base_decision[base % LANES],
                      base_tap1[base % LANES], base_valid[base % LANES]);

    for (int lane = 0; lane < LANES; lane++) begin
      samples = '0;
      decisions = '0;
      tap1 = 0;
      valid = 0;
      case (lane_source[lane])
        SOURCE_TRACE: begin
          index = base - lane;
          if (index >= 0 && index < workload_cycles) begin
            samples = base_sample[index % LANES];
            decisions = base_decision[index % LANES];
            tap1 = base_tap1[index % LANES];
            valid = base_valid[index % LANES];
          end
        end
        SOURCE_BACKGROUND: begin
          lane_vector(lane, capture, samples, decisions, tap1);
          valid = 1;
        end
        SOURCE_IMPULSE: begin
          if (capture == impulse_edge) begin
            impulse_vector(samples, decisions);
            valid = 1;
          end
        end
        default: begin
          arrival = capture + MONITOR_DELAY - lane;
          active = segment_active[lane];
          while (active + 1 < segment_count[lane] && segment_start[lane][active + 1] <= arrival)
            active++;
          segment_active[lane] = active;
          if (active >= 0) begin
            if (segment_kind[lane][active] == SEGMENT_WORDS) begin
              index = (arrival - segment_start[lane][active]) / 2 + segment_first[lane][active];
              lane_vector(lane, index, samples, decisions, tap1);
              valid = 1;
            end else if (segment_kind[lane][active] == SEGMENT_FIXED) begin
              for (int k = 0; k < SYMBOLS; k++) begin
                samples[k*8 +: 8] = segment_sample[lane][active];
                decisions[k*2 +: 2] = segment_decision[lane][active];
              end
              valid = 1;
            end
          end
        end
      endcase
      dsp_sample[lane*512 +: 512] = samples;
      dsp_decision[lane*128 +: 128] = decisions;
      dsp_tap1_sign[lane] = tap1;
      dsp_valid[lane] = valid;
    end
  endtask

  task automatic add_segment(input int lane, input longint start, input int kind,
                             input longint first, input logic [7:0] sample,
                             input logic [1:0] decision);
    int count = segment_count[lane];
    start += start & 1;
    if (count == SEGMENTS) begin
      case_failure("too many segments");
      return;
    end
    if (start < edge_count + MONITOR_DELAY + 2)
      mismatch($sformatf("lane %0d words scheduled for edge %0d, too late", lane, start));
    if (count > 0 && segment_start[lane][count - 1] >= start)
      case_failure("segments out of order");
    segment_start[lane][count] = start;
    segment_kind[lane][count] = kind;
    segment_first[lane][count] = first;
    segment_sample[lane][count] = sample;
    segment_decision[lane][count] = decision;
    segment_count[lane] = count + 1;
  endtask

  // interpolator code checks

  pi_mode_t pi_mode [LANES];
  longint pi_from [LANES];
  logic [6:0] pi_held [LANES];
  logic [6:0] pi_last [LANES];
  logic [6:0] pi_history [LANES][HISTORY];
  longint window_start = -1;
  longint window_end = -1;
  longint symbols_taken = 0;
  longint impulse_change = -1;
  int impulse_lane = -1;

  task automatic set_pi_mode(input int lane, input pi_mode_t mode, input longint from);
    pi_mode[lane] = mode;
    pi_from[lane] = from;
  endtask

  task automatic pi_step(input longint e);
    logic [6:0] code;
    logic [6:0] expected;
    int step;
    longint index;
    for (int lane = 0; lane < LANES; lane++) begin
      code = pi_code[lane*7 +: 7];
      if (lane == impulse_lane && impulse_edge >= 0 && e >= impulse_edge && impulse_change < 0
          && code !== pi_held[lane])
        impulse_change = e;
      if (e >= pi_from[lane]) begin
        case (pi_mode[lane])
          PI_ZERO: begin
            if (code !== 7'd0) mismatch($sformatf("lane %0d pi_code %h, expected 0", lane, code));
          end
          PI_FREE: begin
            step = int'(gray_decode(code) - gray_decode(pi_last[lane]));
            if (step > 64) step = 128 - step;
            if ($isunknown(code) || step > 8)
              mismatch($sformatf("lane %0d pi_code %h after %h moves more than eight steps",
                                 lane, code, pi_last[lane]));
          end
          PI_HOLD: begin
            if (e == pi_from[lane]) pi_held[lane] = code;
            else if (code !== pi_held[lane])
              mismatch($sformatf("lane %0d pi_code %h, expected to hold %h", lane, code,
                                 pi_held[lane]));
          end
          PI_TRACE: begin
            index = e - trace_start - lane - LOOP_LATENCY;
            if (index >= trace_length) begin
              pi_mode[lane] = PI_FREE;
            end else begin
              expected = trace_word(lane, index)[6:0];
              if (code !== expected)
                mismatch($sformatf("lane %0d pi_code %h, expected %h (vector %0d)", lane, code,
                                   expected, index));
              else if (e >= window_start && e < window_end)
                symbols_taken += SYMBOLS;
            end
          end
          default: ;
        endcase
      end
      pi_last[lane] = code;
      pi_history[lane][e % HISTORY] = code;
    end
  endtask

  always @(negedge clk_core) begin
    pi_step(edge_count);
    bus_step(edge_count);
    drive_lanes(edge_count + 1);
  end

  // host interface

  logic outstanding = 0;
  logic outstanding_write = 0;
  longint core_reset_ring_edge = -1;
  real core_reset_time = 0.0;
  bit expect_error_response = 0;
  longint last_take_core = 0;
  longint last_response_core = 0;
  longint last_take_ring = 0;

  bit ring_reset_pending = 0;
  real ring_reset_time = 0.0;

  always @(negedge clk_ring) if (ring_edges > 2) begin
    if (ring_take) begin
      if (outstanding) mismatch("request taken while an access is in flight");
      if (ring_take_in_reset)
        mismatch($sformatf("request taken at ring edge %0d during a reset", ring_edges));
      outstanding = 1;
      outstanding_write = ring_take_write;
    end

    if (outstanding && ring_req_ready !== 1'b0) mismatch("ring_req_ready high during an access");
    if (!rst_ring_n && !test_mode && ring_req_ready !== 1'b0)
      mismatch("ring_req_ready high in host reset");
    if (!rst_core_n && !test_mode && ring_req_ready !== 1'b0)
      mismatch($sformatf("ring_req_ready high at %0.1f ns, %0.1f ns into a core reset", $realtime,
                         $realtime - core_reset_time));
    if (ring_rsp_valid !== 1'b0) begin
      if (ring_rsp_valid !== 1'b1 || !outstanding) begin
        mismatch("ring_rsp_valid without an access in flight");
      end else begin
        if ((outstanding_write || ring_rsp_error) && ring_rsp_rdata !== 32'd0)
          mismatch($sformatf("ring_rsp_rdata %h with a write or an error", ring_rsp_rdata));
        if (expect_error_response) begin
          if (ring_rsp_error !== 1'b1 && ring_edges > core_reset_ring_edge + 1)
            mismatch($sformatf("access cut by the core reset at %0.1f ns %s at ring edge %0d",
                               core_reset_time, "answered without ring_rsp_error", ring_edges));
          expect_error_response = 0;
        end
        outstanding = 0;
      end
    end
    if (expect_error_response && ring_edges >= core_reset_ring_edge + 2) begin
      mismatch("no response within two clk_ring cycles of a core reset");
      expect_error_response = 0;
      outstanding = 0;
    end

    // a response may still come at the first clk_ring edge after a host reset, none later
    if (ring_reset_pending && ring_reset_time < ring_posedge_time) begin
      outstanding = 0;
      ring_reset_pending = 0;
    end
  end

  // response fields without ring_rsp_valid, in every cycle from the second clk_ring edge of the
  // power-up reset
  always @(negedge clk_ring)
    if (ring_edges >= 2 && ring_rsp_valid !== 1'b1
        && (ring_rsp_error !== 1'b0 || ring_rsp_rdata !== 32'd0))
      mismatch($sformatf("ring_rsp_error %b, ring_rsp_rdata %h without ring_rsp_valid",
                         ring_rsp_error, ring_rsp_rdata));

  // a take at the last edge counts as in flight before the monitor has seen it
  task automatic note_core_reset();
    core_reset_time = $realtime;
    if (outstanding || ring_take) begin
      expect_error_response = 1;
      core_reset_ring_edge = ring_edges;
    end
  endtask

  task automatic note_ring_reset();
    ring_reset_time = $realtime;
    ring_reset_pending = 1;
    expect_error_response = 0;
  endtask

  // fields other than valid carry junk whenever they are not part of a request
  longint unsigned junk = 0;

  task automatic idle_request();
    junk = draw(64'hA11, ring_edges, 0);
    ring_req_valid = 0;
    ring_req_write = junk[32];
    ring_req_addr = junk[63:48];
    ring_req_wdata = junk[31:0];
  endtask

  task automatic host_access(input logic write, input logic [15:0] address,
                             input logic [31:0] wdata, input longint planned, output logic error,
                             output logic [31:0] rdata);
    int waited;
    if (!at_ring_negedge()) @(negedge clk_ring);
    if (planned > 0) begin
      while (ring_edges + 1 < planned) @(negedge clk_ring);
      if (ring_edges + 1 != planned) mismatch("planned request edge already passed");
    end
    ring_req_valid = 1;
    ring_req_write = write;
    ring_req_addr = address;
    ring_req_wdata = write ? wdata : junk[31:0];
    waited = 0;
    do begin
      @(negedge clk_ring);
      waited++;
    end while (!ring_take && waited < ACCESS_TIMEOUT);
    idle_request();
    error = 1;
    rdata = '0;
    if (!ring_take) begin
      mismatch($sformatf("request to %h never taken", address));
      return;
    end
    last_take_core = ring_edge_core;
    last_take_ring = ring_edges;
    if (planned > 0 && ring_edges != planned)
      mismatch($sformatf("request to %h taken at ring edge %0d, planned %0d", address, ring_edges,
                         planned));
    waited = 0;
    while (ring_rsp_valid !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_rsp_valid !== 1'b1) begin
      mismatch($sformatf("no response to %h", address));
      return;
    end
    error = ring_rsp_error;
    rdata = ring_rsp_rdata;
    last_response_core = ring_edge_core;
  endtask

  logic [31:0] last_read [int];

  task automatic check_read_format(input logic [15:0] address, input logic [31:0] data);
    if (address >= 16'h1000) return;
    if (address[7:0] == PHASE
        && (data[31:23] != 0 || data[22:16] != (data[15:9] ^ (data[15:9] >> 1))))
      mismatch($sformatf("PHASE of tile %0d reads %h: code is not the Gray code of phase[15:9]",
                         address[11:8], data));
    if (address[7:0] == FREQUENCY && data[31:24] != {8{data[23]}})
      mismatch($sformatf("FREQUENCY of tile %0d reads %h: not sign-extended", address[11:8], data));
    if (address[7:0] == STATUS && data[31:2] != 0)
      mismatch($sformatf("STATUS of tile %0d reads %h", address[11:8], data));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic error;
    logic [31:0] rdata;
    host_access(1, address, wdata, 0, error, rdata);
    if (error !== 1'b0) mismatch($sformatf("write of %h to %h refused", wdata, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    logic error;
    host_access(0, address, 0, 0, error, rdata);
    if (error !== 1'b0) mismatch($sformatf("read of %h refused", address));
    else check_read_format(address, rdata);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== expected)
      mismatch($sformatf("%h reads %h, expected %h", address, rdata, expected));
  endtask

  function automatic logic [15:0] tile_address(int tile, logic [7:0] index);
    return {4'h0, 4'(tile), index};
  endfunction

  // resets

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_edge(input longint target);
    while (edge_count < target) @(negedge clk_core);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic wait_ready();
    int waited = 0;
    if (!at_ring_negedge()) @(negedge clk_ring);
    while (ring_req_ready !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_req_ready !== 1'b1) mismatch("ring_req_ready never rises after reset");
  endtask

  // a core reset sets every code to 0 within the reset pipeline and leaves the lanes disabled
  task automatic zero_codes_after(input longint from);
    for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_ZERO, from);
  endtask

  task automatic pulse_core_reset(input int cycles, output longint release_edge);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 0;
    note_core_reset();
    for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_NONE, 0);
    zero_codes_after(edge_count + 24);
    repeat (cycles) @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1;
    release_edge = edge_count;
  endtask

  task automatic initial_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = SOURCE_FEEDER;
      segment_count[lane] = 0;
      segment_active[lane] = -1;
      set_pi_mode(lane, PI_NONE, 0);
      pi_held[lane] = '0;
      pi_last[lane] = '0;
    end
    rst_core_n = 0;
    rst_ring_n = 0;
    zero_codes_after(30);
    wait_core(40);
    #(period_ns / 4.0);
    rst_core_n = 1;
    wait_ring(1);
    #(RING_PERIOD / 4.0);
    rst_ring_n = 1;
    wait_ready();
  endtask

  // traffic on every lane, even lanes in group a and odd lanes in group b

  task automatic configure_traffic(input int monitor_lane, input int monitor_symbol);
    logic [63:0] header [2][5];
    for (int i = 0; i < 5; i++) begin
      header[0][i] = trace_a[i];
      header[1][i] = trace_b[i];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int group = lane % 2;
      if (header[group][1][63:32] != 32'h4)
        write_register(tile_address(lane, GAINS), header[group][1][63:32]);
      if (header[group][1][31:0] != 32'h6020_E0A0)
        write_register(tile_address(lane, LEVELS), header[group][1][31:0]);
      if (header[group][2][63:32] != 32'h0040_0008)
        write_register(tile_address(lane, LOCK), header[group][2][63:32]);
      for (int i = 0; i < 4; i++) begin
        logic [31:0] mask = header[group][3 + i / 2][(i % 2) * 32 +: 32];
        if (mask != 32'hFFFF_FFFF) write_register(tile_address(lane, MASK0 + 8'(i)), mask);
      end
      write_register(tile_address(lane, CONTROL),
                     lane == monitor_lane ? 32'h3 | 32'(monitor_symbol) << 8 : 32'h1);
    end
  endtask

  task automatic start_traffic(input longint lead);
    @(negedge clk_core);
    trace_start = edge_count + lead;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = SOURCE_TRACE;
      set_pi_mode(lane, PI_TRACE, edge_count + 1);
    end
  endtask

  function automatic longint traffic_end();
    return trace_start + LANES + trace_length + LOOP_LATENCY;
  endfunction

  // a read of a live loop register must match the trace somewhere in the access window
  task automatic check_seen(input int lane, input field_t field, input longint value,
                            input longint low, input longint high, input string name);
    for (longint n = low; n <= high; n++)
      if (trace_field(trace_word(lane, n), field) == value) return;
    mismatch($sformatf("tile %0d %s reads %0d, not seen in vectors %0d to %0d", lane, name, value,
                       low, high));
  endtask

  task automatic check_live_read(input int lane, input logic [7:0] index, input longint slack);
    logic [31:0] rdata;
    longint low;
    longint high;
    read_register(tile_address(lane, index), rdata);
    low = last_take_core - trace_start - lane - LOOP_LATENCY - slack;
    high = last_response_core - trace_start - lane;
    if (high >= workload_cycles) begin
      case_failure($sformatf("read of tile %0d register %h after the traffic", lane, index));
      return;
    end
    case (index)
      FREQUENCY:
        check_seen(lane, FIELD_FREQUENCY, longint'(signed'(rdata)), low, high, "FREQUENCY");
      PHASE: check_seen(lane, FIELD_PHASE, longint'(rdata[15:0]), low, high, "PHASE");
      default: begin
        check_seen(lane, FIELD_LOCK, longint'(rdata[0]), low, high, "lock bit");
        check_seen(lane, FIELD_HISTORY, longint'(rdata[1]), low, high, "history valid");
      end
    endcase
  endtask

  task automatic check_lock_vector(input longint slack);
    logic [31:0] rdata;
    bit found;
    read_register(LOCK_VECTOR, rdata);
    if (rdata[31:16] != 0) mismatch($sformatf("LOCK_VECTOR reads %h", rdata));
    for (int lane = 0; lane < LANES; lane++) begin
      found = 0;
      for (longint n = last_take_core - trace_start - lane - slack;
           n <= last_response_core - trace_start - lane; n++)
        if (trace_word(lane, n)[8] == rdata[lane]) found = 1;
      if (!found) mismatch($sformatf("LOCK_VECTOR bit %0d is %0b, not the lane's lock bit", lane,
                                     rdata[lane]));
    end
  endtask

  // histogram counters after the workload's traffic, for either slot phase

  logic [31:0] workload_expected [32];
  int monitor_lane_workload = 0;
  int monitor_symbol_workload = 0;

  task automatic load_workload();
    workload_expected[0] = '0;
    $readmemh("tests/cases/cluster_workload.hex", workload_expected);
    if (workload_expected[0] !== WORKLOAD_MAGIC)
      case_failure("cannot read tests/cases/cluster_workload.hex");
    monitor_lane_workload = int'(workload_expected[1]);
    monitor_symbol_workload = int'(workload_expected[2]);
    workload_cycles = int'(workload_expected[4]);
  endtask

  task automatic check_workload_histograms();
    logic [31:0] values [7];
    logic [15:0] addresses [7] = '{ERROR_SAMPLES, ERROR_SAMPLES + 16'd1, ERROR_SAMPLES + 16'd2,
                                   ERROR_SAMPLES + 16'd3, EYE_OVERRUN, EYE_SAMPLES, EYE_STATUS};
    bit matched = 0;
    write_register(ERROR_CONTROL, 32'h0F0);
    for (int i = 0; i < 7; i++) read_register(addresses[i], values[i]);
    for (int phase = 0; phase < 2; phase++) begin
      bit same = 1;
      for (int i = 0; i < 7; i++)
        if (values[i] !== workload_expected[5 + phase * 7 + i]) same = 0;
      if (same) matched = 1;
    end
    if (!matched)
      mismatch($sformatf("counters %0d %0d %0d %0d, overrun %0d, samples %0d, status %h: %s",
                         values[0], values[1], values[2], values[3], values[4], values[5],
                         values[6], "neither slot phase"));
  endtask

  // tests

  task automatic test_workload();
    longint impulse_from;
    load_traces();
    load_workload();
    if (case_error) return;
    configure_traffic(monitor_lane_workload, monitor_symbol_workload);
    write_register(EYE_COUNT, workload_expected[3]);
    write_register(EYE_CONTROL, 1);
    write_register(ERROR_COUNT, 0);
    write_register(ERROR_CONTROL, 32'h00F);
    start_traffic(40);
    window_start = trace_start + LANES + LOOP_LATENCY;
    window_end = trace_start + workload_cycles + LOOP_LATENCY;
    bus_marker = {8{32'hB5A5_0F1E}};
    bus_marker_edge = trace_start + 101;

    wait_edge(trace_start + 1300);
    check_lock_vector(40);
    expect_register(SUMMARY, 32'h4);
    for (int lane = 0; lane < LANES; lane++) check_live_read(lane, FREQUENCY, 4);
    check_live_read(0, STATUS, 12);
    check_live_read(15, STATUS, 12);
    wait_edge(traffic_end() + 40);
    check_workload_histograms();

    // loop latency from an impulse on a quiet lane
    impulse_lane = 4;
    write_register(tile_address(impulse_lane, GAINS), 32'h0000_000F);
    write_register(tile_address(impulse_lane, FREQUENCY), 32'h0);
    lane_source[impulse_lane] = SOURCE_IMPULSE;
    @(negedge clk_core);
    impulse_from = edge_count + 24;
    set_pi_mode(impulse_lane, PI_HOLD, impulse_from);
    impulse_edge = impulse_from + 16;
    wait_edge(impulse_edge);
    set_pi_mode(impulse_lane, PI_NONE, 0);
    wait_core(30);
    if (impulse_change < 0) mismatch("impulse never reached pi_code");
    if (bus_latency < 0) mismatch("bus marker never arrived");

    $display("FIGURE symbols_per_cycle %0.2f",
             real'(symbols_taken) / real'(window_end - window_start));
    if (impulse_change >= 0)
      $display("FIGURE loop_latency_cycles %0d", impulse_change - impulse_edge);
    if (bus_latency >= 0) $display("FIGURE bus_latency_cycles %0d", bus_latency);
    if (impulse_change >= 0 && impulse_change - impulse_edge != LOOP_LATENCY)
      mismatch($sformatf("loop latency %0d cycles", impulse_change - impulse_edge));
    if (bus_latency >= 0 && bus_latency != BUS_DELAY)
      mismatch($sformatf("bus latency %0d cycles", bus_latency));
  endtask

  task automatic test_ring_reset();
    logic error;
    logic [31:0] rdata;
    logic [31:0] values [6] = '{32'h0040_0011, 32'h0155_0022, 32'h03FF_0033, 32'h0001_0044,
                                32'h0200_0055, 32'h0123_0066};
    load_traces();
    load_workload();
    if (case_error) return;
    configure_traffic(monitor_lane_workload, monitor_symbol_workload);
    write_register(EYE_COUNT, workload_expected[3]);
    write_register(EYE_CONTROL, 1);
    write_register(ERROR_CONTROL, 32'h00F);
    start_traffic(40);
    wait_edge(trace_start + 200);
    for (int lane = 0; lane < LANES; lane++) check_live_read(lane, PHASE, 4);

    // host reset alone in the middle of an access, then an access at the first ready cycle
    for (int i = 0; i < 6; i++) begin
      logic write = i % 2;
      logic [15:0] address = write ? tile_address(15, LOCK) : tile_address(3, LEVELS);
      int hold = 1 + i % 3;
      if (!at_ring_negedge()) @(negedge clk_ring);
      while (ring_req_ready !== 1'b1) @(negedge clk_ring);
      ring_req_valid = 1;
      ring_req_write = write;
      ring_req_addr = address;
      ring_req_wdata = values[i] ^ 32'h0001_0001;
      @(negedge clk_ring);
      idle_request();
      if (!ring_take) mismatch("request not taken at a ready cycle");
      repeat (i / 2) @(negedge clk_ring);
      #(RING_PERIOD / 4.0);
      rst_ring_n = 0;
      note_ring_reset();
      repeat (hold) @(negedge clk_ring);
      if (ring_req_ready !== 1'b0) mismatch("ring_req_ready high in host reset");
      #(RING_PERIOD / 4.0);
      rst_ring_n = 1;

      // the next access must not see the abandoned one's response
      if (write) begin
        host_access(1, address, values[i], 0, error, rdata);
        if (error !== 1'b0) mismatch("first write after a host reset refused");
        wait_ring(40);
        expect_register(address, values[i] & 32'h03FF_007F);
      end else begin
        host_access(0, tile_address(1, GAINS), 0, 0, error, rdata);
        if (error !== 1'b0 || rdata !== trace_b[1][63:32])
          mismatch($sformatf("first read after a host reset gives %0b/%h, expected GAINS %h",
                             error, rdata, trace_b[1][63:32]));
      end
    end
    wait_edge(traffic_end() + 40);
    check_workload_histograms();
  endtask

  task automatic test_bus_reset();
    longint release_edge;
    load_traces();
    load_workload();
    if (case_error) return;
    configure_traffic(0, 0);
    start_traffic(40);
    wait_edge(trace_start + 600);

    // core reset in mid-traffic, with a stretch of idle bus words inside it
    fork
      pulse_core_reset(60, release_edge);
      begin
        wait_core(10);
        bus_quiet = 1;
        wait_core(24);
        bus_quiet = 0;
      end
    join
    wait_ready();
    expect_register(tile_address(15, GAINS), 32'h4);
    expect_register(tile_address(0, CONTROL), 32'h0);
    expect_register(tile_address(7, LEVELS), 32'h6020_E0A0);
    expect_register(tile_address(8, FREQUENCY), 32'h0);
    expect_register(tile_address(9, PHASE), 32'h0);
    expect_register(LOCK_VECTOR, 32'h0);
    expect_register(ERROR_CONTROL, 32'h0);

    // the loops restart from a clean state
    for (int lane = 0; lane < LANES; lane++) lane_source[lane] = SOURCE_FEEDER;
    load_drains();
    if (case_error) return;
    configure_traffic(0, 0);
    start_traffic(40);
    wait_edge(trace_start + 500);
    check_live_read(2, FREQUENCY, 4);
    check_live_read(3, PHASE, 4);

    // every lane drains and holds after a disable in mid-traffic
    for (int lane = 0; lane < LANES; lane++) disable_in_traffic(lane);
    for (int lane = 0; lane < LANES; lane++) check_drain(lane);

    // a FREQUENCY write to a disabled lane leaves the phase and the increment register alone
    for (int lane = 0; lane < LANES; lane++) enable_after_frequency_write(lane);

    // the integrator stops at both limits on every lane and then holds; the two impulses sit at
    // opposite clk_core parity to clk_ring, so each read follows one of them by an odd count
    saturate_lanes(32'h007F_F000, 0, 32'h007F_FFFF, 4);
    saturate_lanes(32'h0080_1000, 1, 32'hFF80_0000, 5);
    wait_core(40);
  endtask

  // one impulse, of at least 30 votes in either group, takes every integrator past the limit
  task automatic saturate_lanes(input logic [31:0] start, input bit inverted,
                                input logic [31:0] limit, input int lead);
    for (int lane = 0; lane < LANES; lane++) begin
      set_pi_mode(lane, PI_FREE, edge_count + 1);
      write_register(tile_address(lane, FREQUENCY), start);
      lane_source[lane] = SOURCE_IMPULSE;
    end
    impulse_inverted = inverted;
    if (!at_ring_negedge()) @(negedge clk_ring);
    impulse_edge = edge_count + lead;
    wait_core(20);
    for (int lane = 0; lane < LANES; lane++) expect_register(tile_address(lane, FREQUENCY), limit);
  endtask

  // lane gate

  longint drain_index [LANES];
  bit drain_found [LANES];
  logic [31:0] drain_phase [LANES];

  function automatic logic [6:0] phase_code(input logic [15:0] phase);
    return phase[15:9] ^ (phase[15:9] >> 1);
  endfunction

  logic [63:0] drain_a [TRACE_WORDS];
  logic [63:0] drain_b [TRACE_WORDS];

  task automatic load_drains();
    drain_a[0] = '0;
    drain_b[0] = '0;
    $readmemh("tests/cases/cluster_drain_a.hex", drain_a);
    $readmemh("tests/cases/cluster_drain_b.hex", drain_b);
    if (drain_a[0] !== {DRAIN_MAGIC, 32'(trace_length)} || drain_b[0] !== drain_a[0])
      case_failure("cannot read tests/cases/cluster_drain_a.hex and cluster_drain_b.hex");
  endtask

  // state after the drain when vector d is the last one captured valid
  function automatic logic [63:0] drain_word(int lane, longint d);
    if (d < 0 || d >= trace_length) return '1;
    return lane % 2 == 0 ? drain_a[1 + d] : drain_b[1 + d];
  endfunction

  function automatic longint drained_term(int lane, longint d);
    return longint'({{40{drain_word(lane, d)[63]}}, drain_word(lane, d)[63:40]}) >>> 11;
  endfunction

  function automatic bit drained_codes_fit(input int lane, input longint d, input longint from,
                                           input longint to);
    logic [6:0] expected;
    longint n;
    for (longint e = from; e <= to; e++) begin
      n = e - trace_start - lane - LOOP_LATENCY;
      if (n < d) expected = trace_word(lane, n)[6:0];
      else if (n == d) expected = drain_word(lane, d)[6:0];
      else expected = phase_code(drain_word(lane, d)[39:24]);
      if (pi_history[lane][e % HISTORY] !== expected) return 0;
    end
    return 1;
  endfunction

  longint disable_take [LANES];
  longint disable_response [LANES];

  task automatic disable_in_traffic(input int lane);
    set_pi_mode(lane, PI_NONE, 0);
    write_register(tile_address(lane, CONTROL), 32'h0);
    disable_take[lane] = last_take_core;
    disable_response[lane] = last_response_core;
    lane_source[lane] = SOURCE_FEEDER;
    set_pi_mode(lane, PI_HOLD, edge_count + 16);
  endtask

  task automatic check_drain(input int lane);
    logic [31:0] phase;
    logic [31:0] frequency;
    longint take = disable_take[lane];
    longint now;
    bit found = 0;
    read_register(tile_address(lane, PHASE), phase);
    read_register(tile_address(lane, FREQUENCY), frequency);
    now = edge_count - 1;
    if (now - take >= HISTORY) case_failure("pi_code history too short for the disable window");
    for (longint d = take - trace_start - lane - 2;
         d <= disable_response[lane] - trace_start - lane && !found; d++)
      if (phase[15:0] == drain_word(lane, d)[39:24]
          && frequency == {{8{drain_word(lane, d)[63]}}, drain_word(lane, d)[63:40]}
          && drained_codes_fit(lane, d, take, now)) begin
        found = 1;
        drain_index[lane] = d;
      end
    drain_found[lane] = found;
    if (!found)
      mismatch($sformatf("lane %0d after a disable: PHASE %h, FREQUENCY %h and pi_code fit no %s",
                         lane, phase, frequency, "last valid vector with an 8-cycle drain"));
    else if (drained_term(lane, drain_index[lane]) == 0)
      case_failure($sformatf("lane %0d disabled with a frequency term of 0", lane));
    if (pi_held[lane] !== phase[22:16])
      mismatch($sformatf("lane %0d holds pi_code %h, PHASE reads %h", lane, pi_held[lane], phase));
    drain_phase[lane] = phase;
  endtask

  // the write opens the gate for one edge, at which the increment register loads the frequency
  // term from before the write, so the first edge after the enable adds that stale term once
  task automatic enable_after_frequency_write(input int lane);
    logic [15:0] phase;
    longint term;
    if (!drain_found[lane]) return;
    term = drained_term(lane, drain_index[lane]);
    write_register(tile_address(lane, FREQUENCY), 32'h0000_0155 + 32'(lane));
    expect_register(tile_address(lane, PHASE), drain_phase[lane]);
    set_pi_mode(lane, PI_NONE, 0);
    write_register(tile_address(lane, CONTROL), 32'h1);
    set_pi_mode(lane, PI_HOLD, edge_count + 16);
    phase = drain_phase[lane][15:0] + 16'(term);
    expect_register(tile_address(lane, PHASE), {9'd0, phase_code(phase), phase});
    if (pi_held[lane] !== phase_code(phase))
      mismatch($sformatf("lane %0d holds pi_code %h after the enable, expected %h", lane,
                         pi_held[lane], phase_code(phase)));
  endtask

  task automatic test_core_reset();
    logic error;
    logic [31:0] rdata;
    logic [31:0] value;
    longint release_edge;
    int latency;
    logic [7:0] indices [4] = '{GAINS, LEVELS, LOCK, MASK0 + 8'd2};
    logic [31:0] resets [4] = '{32'h4, 32'h6020_E0A0, 32'h0040_0008, 32'hFFFF_FFFF};

    // ring latency of a write to the farthest tile
    host_access(1, tile_address(15, LEVELS), 32'h1122_3344, 0, error, rdata);
    latency = int'((last_response_core - last_take_core + 9) / 10);
    expect_register(tile_address(15, LEVELS), 32'h1122_3344);
    $display("write to tile 15 answered after %0d clk_ring cycles", latency);

    for (int k = 0; k < 10; k++) begin
      int tile = (k * 7 + 15) % LANES;
      int which = k % 4;
      logic [15:0] address = tile_address(tile, indices[which]);
      real offset = real'(k % (latency > 1 ? latency - 1 : 1)) * RING_PERIOD
                    + real'(k) * period_ns + period_ns / 4.0;
      value = resets[which] ^ 32'h0000_0A05;

      // a second tile holds a written value that the reset must clear
      write_register(tile_address((tile + 5) % LANES, MASK0), 32'h0F0F_1234);
      if (!at_ring_negedge()) @(negedge clk_ring);
      while (ring_req_ready !== 1'b1) @(negedge clk_ring);
      ring_req_valid = 1;
      ring_req_write = 1;
      ring_req_addr = address;
      ring_req_wdata = value;
      fork
        begin
          #(offset + RING_PERIOD / 2.0);
          rst_core_n = 0;
          note_core_reset();
          for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_NONE, 0);
          #(period_ns);
          rst_core_n = 1;
          zero_codes_after(edge_count + 24);
        end
        begin
          @(negedge clk_ring);
          idle_request();
          if (!ring_take) mismatch("write not taken at a ready cycle");
        end
      join

      // the next access is requested before ready rises and taken at the first ready cycle
      host_access(0, address, 0, 0, error, rdata);
      if (error !== 1'b0 || rdata !== resets[which])
        mismatch($sformatf("read after core reset %0d gives %0b/%h, expected %h", k, error, rdata,
                           resets[which]));
      wait_ring(30);
      expect_register(address, resets[which]);
      expect_register(tile_address((tile + 5) % LANES, MASK0), 32'hFFFF_FFFF);
    end

    // a core reset with no access in flight answers nothing
    pulse_core_reset(3, release_edge);
    wait_ring(20);
    expect_register(tile_address(12, GAINS), 32'h4);

    // a request raised just after a core reset is asserted on an idle host port is held off or
    // answered
    write_register(tile_address(3, GAINS), 32'h0000_0305);
    wait_ring(10);
    #(RING_PERIOD / 4.0);
    rst_core_n = 0;
    note_core_reset();
    for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_NONE, 0);
    zero_codes_after(edge_count + 24);
    fork
      begin
        #(40.0 * period_ns);
        rst_core_n = 1;
      end
      host_access(0, tile_address(3, GAINS), 0, 0, error, rdata);
    join
    if (error === 1'b0 && rdata !== 32'h4)
      mismatch($sformatf("read raised in a core reset gives %h, expected 4", rdata));
    expect_register(tile_address(3, GAINS), 32'h4);

    // with test_mode set the reset synchronizers hold their outputs released, and the host port
    // keeps serving
    write_register(tile_address(5, GAINS), 32'h0000_0306);
    write_register(EYE_COUNT, 32'h0000_1234);
    @(negedge clk_core);
    test_mode = 1;
    wait_core(4);
    rst_core_n = 0;
    rst_ring_n = 0;
    wait_core(20);
    expect_register(tile_address(5, GAINS), 32'h0000_0306);
    write_register(EYE_COUNT, 32'h0000_4321);
    expect_register(EYE_COUNT, 32'h0000_4321);
    wait_core(20);
    rst_core_n = 1;
    rst_ring_n = 1;
    wait_core(4);
    test_mode = 0;
    expect_register(tile_address(5, GAINS), 32'h0000_0306);
    expect_register(EYE_COUNT, 32'h0000_4321);
  endtask

  // host accesses cut by a reset

  // the request is taken at the next clk_ring edge and the reset follows it by delay; a response
  // that comes before the reset takes effect is returned
  task automatic request_with_reset(input logic write, input logic [15:0] address,
                                    input logic [31:0] wdata, input real delay, input bit core,
                                    output bit answered, output logic error,
                                    output logic [31:0] rdata);
    answered = 0;
    error = 0;
    rdata = '0;
    if (!at_ring_negedge()) @(negedge clk_ring);
    while (ring_req_ready !== 1'b1) @(negedge clk_ring);
    ring_req_valid = 1;
    ring_req_write = write;
    ring_req_addr = address;
    ring_req_wdata = wdata;
    fork
      begin
        #(RING_PERIOD / 2.0 + delay);
        if (core) begin
          rst_core_n = 0;
          note_core_reset();
          for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_NONE, 0);
        end else begin
          rst_ring_n = 0;
          note_ring_reset();
        end
      end
      begin
        @(negedge clk_ring);
        idle_request();
        if (!ring_take) mismatch($sformatf("request to %h not taken at a ready cycle", address));
        forever begin
          if (ring_rsp_valid === 1'b1 && !answered) begin
            answered = 1;
            error = ring_rsp_error;
            rdata = ring_rsp_rdata;
          end
          if (core ? !rst_core_n : !rst_ring_n && ring_reset_time < ring_posedge_time) break;
          @(negedge clk_ring);
        end
      end
    join
    wait_ring(2);
    #(RING_PERIOD / 4.0);
    if (core) rst_core_n = 1;
    else rst_ring_n = 1;
  endtask

  task automatic expect_refused(input logic [15:0] address);
    logic error;
    logic [31:0] rdata;
    host_access(0, address, 0, 0, error, rdata);
    if (error !== 1'b1) mismatch($sformatf("read of %h not refused", address));
  endtask

  // a host reset pulse of 2 ns, with or without the core reset, at a given time after the take
  task automatic read_with_reset_pulse(input logic [15:0] address, input real delay,
                                       input bit core, input logic [31:0] expected);
    bit answered = 0;
    if (!at_ring_negedge()) @(negedge clk_ring);
    while (ring_req_ready !== 1'b1) @(negedge clk_ring);
    ring_req_valid = 1;
    ring_req_write = 0;
    ring_req_addr = address;
    fork
      begin
        #(RING_PERIOD / 2.0 + delay);
        rst_ring_n = 0;
        if (core) begin
          rst_core_n = 0;
          note_core_reset();
          for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_NONE, 0);
        end
        note_ring_reset();
        #2.0;
        rst_ring_n = 1;
        if (core) rst_core_n = 1;
      end
      begin
        @(negedge clk_ring);
        idle_request();
        if (!ring_take) mismatch($sformatf("request to %h not taken at a ready cycle", address));
        repeat (12) begin
          if (ring_rsp_valid === 1'b1 && !answered) begin
            answered = 1;
            if ((ring_rsp_error !== 1'b0 && !core)
                || (ring_rsp_error === 1'b0 && ring_rsp_rdata !== expected))
              mismatch($sformatf("read of %h with a reset pulse %0.2f ns after the take gives %0b/%h",
                                 address, delay, ring_rsp_error, ring_rsp_rdata));
          end
          @(negedge clk_ring);
        end
      end
    join
    if (core) zero_codes_after(edge_count + 24);
  endtask

  // clk_ring edges from the end of a host reset to ring_req_ready
  task automatic ready_after_release(input bit by_test_mode, output int edges);
    wait_ring(2);
    #(RING_PERIOD / 4.0);
    rst_ring_n = 0;
    note_ring_reset();
    wait_ring(4);
    #(RING_PERIOD / 4.0);
    if (by_test_mode) test_mode = 1;
    else rst_ring_n = 1;
    edges = 0;
    while (ring_req_ready !== 1'b1 && edges < 20) begin
      @(negedge clk_ring);
      edges++;
    end
  endtask

  task automatic test_host_reset();
    logic [15:0] addresses [4] = '{EYE_COUNT, 16'h0502, 16'h3000, 16'h2100};
    logic [31:0] values [4] = '{32'h0, 32'h6020_E0A0, 32'h0, 32'h0};
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    bit answered;
    int released;
    int bypassed;

    // host reset alone at each core cycle of an access, for every kind of access
    for (int k = 0; k < 48; k++) begin
      int which = k % 4;
      logic write = k / 4 % 2;
      logic refused = which == 2 || (which == 3 && write);
      wdata = 32'h0100_0000 + 32'(k);
      request_with_reset(write, addresses[which], wdata, real'(k) * 1.1 + 0.25, 0, answered,
                         error, rdata);
      if (answered && (error !== refused || rdata !== (write || refused ? 32'h0 : values[which])))
        mismatch($sformatf("access to %h before a host reset gives %0b/%h", addresses[which],
                           error, rdata));
      expect_refused(16'h3000);
      if (which < 2) begin
        read_register(addresses[which], rdata);
        if (write && (rdata === wdata || !answered && rdata === values[which]))
          values[which] = rdata;
        else if (write || rdata !== values[which])
          mismatch($sformatf("%h reads %h after a host reset, expected %h%s", addresses[which],
                             rdata, write ? wdata : values[which],
                             write && !answered ? " or the value before" : ""));
      end
    end

    // core reset at each ring cycle of an access
    for (int k = 0; k < 12; k++) begin
      int which = k % 3;
      request_with_reset(k % 2, addresses[which], 32'h0200_0000 + 32'(k), real'(k) * 4.7 + 0.25,
                         1, answered, error, rdata);
      zero_codes_after(edge_count + 24);
      values[0] = 32'h0;
      values[1] = 32'h6020_E0A0;
      expect_refused(16'h3000);
      expect_register(addresses[k % 2], values[k % 2]);
    end

    // host reset pulse, alone and with the core reset, at each nanosecond of a read
    read_register(tile_address(8, LOCK), rdata);
    for (int k = 0; k < 144; k++)
      read_with_reset_pulse(tile_address(8, LOCK), real'(k / 2) + 0.25, k % 2, rdata);
    expect_register(tile_address(8, LOCK), rdata);

    // with test_mode at 1 the host synchronizer releases its output at once, two clk_ring edges
    // sooner than a release of rst_ring_n passes its two stages
    ready_after_release(0, released);
    ready_after_release(1, bypassed);
    if (bypassed != released - 2)
      mismatch($sformatf("ring_req_ready %0d clk_ring edges after test_mode rises in a host %s %0d",
                         bypassed, "reset, expected two fewer than after a release,", released));
    write_register(EYE_COUNT, 32'h0000_0777);
    expect_register(EYE_COUNT, 32'h0000_0777);
    expect_register(tile_address(5, LEVELS), values[1]);
    rst_ring_n = 1;
    wait_ring(2);
    test_mode = 0;

    // the same for a core reset held over test_mode
    @(negedge clk_core);
    rst_core_n = 0;
    note_core_reset();
    for (int lane = 0; lane < LANES; lane++) set_pi_mode(lane, PI_NONE, 0);
    wait_core(40);
    test_mode = 1;
    expect_register(EYE_COUNT, 32'h0);
    write_register(tile_address(9, GAINS), 32'h0000_0A03);
    expect_register(tile_address(9, GAINS), 32'h0000_0A03);
    rst_core_n = 1;
    wait_core(10);
    test_mode = 0;
    expect_register(tile_address(9, GAINS), 32'h0000_0A03);
  endtask

  // scripted runs

  logic [31:0] script [SCRIPT_WORDS];
  longint planned_ring = 0;
  longint planned_core = 0;
  longint planned_take_core = -1;
  longint clear_take_core = -1000;
  longint clear_response_core = -1000;
  longint reset_release_core = -1000;

  // Each probe command is turned away or accepted at the engine. Over a sweep in steps of one
  // clk_core cycle, the last shift that is turned away before the first accepted one lands in the
  // last cycle in which the engine runs or the bank clears.

  int probe_kind = PROBE_NONE;
  longint probe_shift = 0;
  int probes_turned [longint];
  int probes_accepted [longint];

  task automatic note_probe(input bit turned);
    longint key = longint'(probe_kind) << 32 | (probe_shift & 32'hFFFF_FFFF);
    if (probe_kind == PROBE_NONE) begin
      case_failure("outcome without a probe");
      return;
    end
    if (turned) probes_turned[key] = probes_turned.exists(key) ? probes_turned[key] + 1 : 1;
    else probes_accepted[key] = probes_accepted.exists(key) ? probes_accepted[key] + 1 : 1;
    probe_kind = PROBE_NONE;
  endtask

  task automatic report_probes();
    string names [4] = '{"", "in the stopping cycle", "in the last cycle of an error clear",
                         "in the last cycle of an eye clear"};
    longint shift;
    longint last_turned;
    longint first_accepted;
    int turned;
    int accepted;
    int landed;
    for (int kind = PROBE_STOP; kind <= PROBE_EYE_CLEAR; kind++) begin
      last_turned = -1000000;
      first_accepted = 1000000;
      turned = 0;
      accepted = 0;
      foreach (probes_turned[key]) if (key >> 32 == kind) begin
        shift = longint'(signed'(key[31:0]));
        turned += probes_turned[key];
        if (shift > last_turned) last_turned = shift;
      end
      foreach (probes_accepted[key]) if (key >> 32 == kind) begin
        shift = longint'(signed'(key[31:0]));
        accepted += probes_accepted[key];
        if (shift < first_accepted) first_accepted = shift;
      end
      landed = 0;
      if (first_accepted == last_turned + 1)
        landed = probes_turned[longint'(kind) << 32 | (last_turned & 32'hFFFF_FFFF)];
      else if (first_accepted <= last_turned)
        mismatch($sformatf("probes %s: accepted at shift %0d, turned away at %0d", names[kind],
                           first_accepted, last_turned));
      $display("probes %s: %0d landed, at shift %0d; %0d turned away and %0d accepted in all",
               names[kind], landed, last_turned, turned, accepted);
      if (landed == 0) mismatch($sformatf("no probe landed %s", names[kind]));
    end
  endtask

  task automatic script_access(input int pc);
    logic [31:0] head = script[pc];
    logic write = head[16];
    logic [15:0] address = head[15:0];
    logic [31:0] wdata = script[pc + 1];
    int flags = int'(script[pc + 2]);
    logic [31:0] mask = script[pc + 3];
    logic [31:0] low = script[pc + 4];
    logic [31:0] high = script[pc + 5];
    logic error;
    logic [31:0] rdata;
    host_access(write, address, wdata, (flags & AT_PLAN) != 0 ? planned_ring : 0, error, rdata);
    if ((flags & AT_PLAN) != 0 && planned_take_core >= 0 && last_take_core != planned_take_core)
      mismatch($sformatf("access to %h taken at clk_core edge %0d, planned %0d", address,
                         last_take_core, planned_take_core));
    if ((flags >> 8 & 3) != PROBE_NONE) begin
      if (probe_kind != PROBE_NONE) case_failure("probe without an outcome");
      probe_kind = flags >> 8 & 3;
      probe_shift = last_take_core - planned_core;
      if (probe_kind == PROBE_EYE_CLEAR) note_probe(error === 1'b1);
    end
    if ((flags & OUTCOME) != 0) note_probe(error !== 1'b0 || (rdata & mask) == 0);
    if ((flags & (AT_PLAN | CLEAR_MARK)) != 0
        && last_response_core - last_take_core > LATENCY_LIMIT)
      case_failure($sformatf("access to %h took %0d cycles, beyond the case's %0d", address,
                             last_response_core - last_take_core, LATENCY_LIMIT));
    if ((flags & IN_CLEAR) != 0 && !(last_take_core > clear_response_core
                                     && last_response_core < clear_take_core + CLEAR_WINDOW))
      case_failure($sformatf("access to %h could not be placed inside the clear", address));
    if ((flags & IN_RESET_CLEAR) != 0 && last_response_core >= reset_release_core + CLEAR_WINDOW)
      case_failure($sformatf("access to %h could not be placed inside the reset clear", address));
    if ((flags & CLEAR_MARK) != 0) begin
      clear_take_core = last_take_core;
      clear_response_core = last_response_core;
    end
    if ((flags & CHECK_ERROR) != 0 && error !== ((flags & EXPECT_ERROR) != 0))
      mismatch($sformatf("%s of %h gives ring_rsp_error %0b, expected %0b",
                         write ? "write" : "read", address, error, (flags & EXPECT_ERROR) != 0));
    if (!write && error === 1'b0) begin
      check_read_format(address, rdata);
      if ((flags & CHECK_DATA) != 0 && ((rdata & mask) < low || (rdata & mask) > high))
        mismatch($sformatf("read of %h gives %h, expected %h to %h", address, rdata, low, high));
      if ((flags & SAME_AS_LAST) != 0) begin
        if (!last_read.exists(int'(address))) case_failure("no earlier read to compare");
        else if (rdata !== last_read[int'(address)])
          mismatch($sformatf("read of %h changed from %h to %h", address, last_read[int'(address)],
                             rdata));
      end
      last_read[int'(address)] = rdata;
    end
  endtask

  task automatic script_bank(input int pc);
    logic [15:0] base = script[pc][15:0];
    int count = int'(script[pc + 1]);
    logic [15:0] address;
    logic error;
    logic [31:0] rdata;
    int wrong = 0;
    for (int i = 0; i < count; i++) begin
      address = base + 16'(script[pc + 2 + 3 * i]);
      host_access(0, address, 0, 0, error, rdata);
      if (error !== 1'b0 || rdata < script[pc + 3 + 3 * i] || rdata > script[pc + 4 + 3 * i]) begin
        wrong++;
        if (wrong <= 4)
          mismatch($sformatf("bin %h gives %0b/%0d, expected %0d to %0d", address, error, rdata,
                             script[pc + 3 + 3 * i], script[pc + 4 + 3 * i]));
      end
    end
    if (wrong > 4) mismatch($sformatf("bank %h: %0d bins wrong in all", base, wrong));
  endtask

  task automatic script_poll(input int pc);
    logic [15:0] address = script[pc][15:0];
    logic [31:0] mask = script[pc + 1];
    logic [31:0] value = script[pc + 2];
    int tries = int'(script[pc + 3]);
    logic error;
    logic [31:0] rdata;
    for (int i = 0; i < tries; i++) begin
      host_access(0, address, 0, 0, error, rdata);
      if (error === 1'b0 && (rdata & mask) == value) return;
    end
    mismatch($sformatf("%h never reads %h under mask %h, last %h", address, value, mask, rdata));
  endtask

  task automatic wait_idle();
    longint idle = edge_count;
    for (int lane = 0; lane < LANES; lane++) begin
      int count = segment_count[lane];
      if (count == 0) continue;
      if (segment_kind[lane][count - 1] != SEGMENT_OFF) case_failure("a burst never stops");
      if (segment_start[lane][count - 1] > idle) idle = segment_start[lane][count - 1];
    end
    wait_edge(idle + 40);
  endtask

  // the ring edge placed at clk_core edge take, at the ring phase's fraction of a core cycle
  task automatic plan_exact_take(input longint take);
    real target = real'(take) * period_ns + RING_PHASE;
    real natural;
    longint ring_edge;
    if (ring_stretch_edge > ring_edges) case_failure("exact plan before the last one's take");
    ring_edge = longint'($floor((target - ring_phase) / RING_PERIOD + 1.0e-6)) + 1;
    if (ring_edge < ring_edges + 3) begin
      case_failure($sformatf("exact plan for clk_core edge %0d too soon", take));
      return;
    end
    natural = ring_phase + real'(ring_edge - 1) * RING_PERIOD;
    ring_stretch = real'(longint'((target - natural) * 1000.0 + 0.5)) / 1000.0;
    ring_stretch_edge = ring_edge;
    planned_ring = ring_edge;
    planned_take_core = take;
  endtask

  task automatic run_script(input string name);
    string path = {"tests/cases/cluster_", name, ".hex"};
    int pc = 2;
    int code;
    longint reference;
    longint release_edge;
    real target;
    script[0] = '0;
    $readmemh(path, script);
    if (script[0] !== SCRIPT_MAGIC) begin
      case_failure({"cannot read ", path});
      return;
    end
    forever begin
      if (case_error) return;
      code = int'(script[pc][31:24]);
      case (code)
        OP_END: return;
        OP_ACCESS: begin
          script_access(pc);
          pc += 6;
        end
        OP_BURST: begin
          case (script[pc][1:0])
            2'd0: reference = edge_count;
            2'd1: reference = planned_core;
            default: reference = last_response_core;
          endcase
          add_segment(int'(script[pc][19:16]), reference + longint'(signed'(script[pc + 1])),
                      int'(script[pc + 2][1:0]), longint'(script[pc + 3]), script[pc + 2][23:16],
                      script[pc + 2][25:24]);
          pc += 4;
        end
        OP_WAIT: begin
          wait_core(int'(script[pc][23:0]));
          pc += 1;
        end
        OP_WAIT_IDLE: begin
          wait_idle();
          pc += 1;
        end
        OP_PLAN: begin
          target = $realtime + real'(script[pc][23:0]) * period_ns;
          planned_ring = longint'($ceil((target - ring_phase) / RING_PERIOD)) + 1;
          planned_core = core_edges_at(ring_phase + real'(planned_ring - 1) * RING_PERIOD);
          planned_take_core = -1;
          pc += 1;
        end
        OP_PLAN_EXACT: begin
          reference = script[pc][0] ? planned_core : edge_count;
          planned_core = reference + longint'(signed'(script[pc + 1]));
          planned_core += planned_core & 1;
          plan_exact_take(planned_core + longint'(signed'(script[pc + 2])));
          pc += 3;
        end
        OP_BANK: begin
          script_bank(pc);
          pc += 2 + 3 * int'(script[pc + 1]);
        end
        OP_POLL: begin
          script_poll(pc);
          pc += 4;
        end
        OP_CORE_RESET: begin
          pulse_core_reset(int'(script[pc][23:0]), release_edge);
          reset_release_core = release_edge;
          wait_ring(1);
          pc += 1;
        end
        OP_BACKGROUND: begin
          for (int lane = 0; lane < LANES; lane++)
            if (script[pc + 1][lane]) lane_source[lane] = SOURCE_BACKGROUND;
          pc += 2;
        end
        OP_PI_MODE: begin
          for (int lane = 0; lane < LANES; lane++)
            if (script[pc + 1][lane])
              case (script[pc][1:0])
                2'd0: set_pi_mode(lane, PI_ZERO, edge_count + 1);
                2'd1: set_pi_mode(lane, PI_FREE, edge_count + 1);
                default: set_pi_mode(lane, PI_HOLD, edge_count + 24);
              endcase
          pc += 2;
        end
        default: begin
          case_failure($sformatf("unknown operation %h at word %0d", code, pc));
          return;
        end
      endcase
    end
  endtask

  // run control

  task automatic finish_run();
    if (mismatches == 0 && !case_error) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches%s", test_name, mismatches,
                  case_error ? ", case error" : "");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    mismatch("watchdog expired");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "ring_reset": test_ring_reset();
      "bus_reset": test_bus_reset();
      "core_reset": test_core_reset();
      "host_reset": test_host_reset();
      "registers", "eye", "error", "error_count", "monitor", "lane_disable":
        run_script(test_name);
      "timed": begin
        run_script(test_name);
        report_probes();
      end
      default: case_failure({"unknown test ", test_name});
    endcase
    wait_core(40);
    finish_run();
  end

endmodule
