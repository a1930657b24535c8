module cdr_hist_error_tb;

  localparam int MESSAGE_LIMIT = 3;

  // line kinds and input fields, shared with model/make_hist_error_cases.py
  localparam int LINE_END = 0;
  localparam int LINE_CYCLE = 1;
  localparam int LINE_BIN = 2;
  localparam int LINE_LOAD = 3;
  localparam int LINE_SAMPLES = 4;
  localparam logic [3:0] CONTROL = 4'h0;

  logic        clk_core = 1'b0;
  logic        reset_n = 1'b0;
  logic        slot = 1'b0;
  logic        monitor_valid = 1'b0;
  logic [1:0]  monitor_decision = '0;
  logic [7:0]  monitor_error = '0;
  logic        register_select = 1'b0;
  logic        bin_select = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  index = '0;
  logic [1:0]  engine = '0;
  logic [31:0] write_data = '0;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;
  logic        stopped_with_samples;
  logic        clearing;

  cdr_hist_error dut (
    .clk_core             (clk_core),
    .reset_n              (reset_n),
    .slot                 (slot),
    .monitor_valid        (monitor_valid),
    .monitor_decision     (monitor_decision),
    .monitor_error        (monitor_error),
    .register_select      (register_select),
    .bin_select           (bin_select),
    .write                (write),
    .index                (index),
    .engine               (engine),
    .write_data           (write_data),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_error       (response_error),
    .stopped_with_samples (stopped_with_samples),
    .clearing             (clearing)
  );

  always #0.5 clk_core = ~clk_core;

  string path;
  int    mismatches = 0;

  int tally [string];

  // the first few of each field are printed, the rest counted
  task automatic mismatch(input int cycle, input string field, input logic [31:0] got,
                          input logic [31:0] expected);
    string name = field.substr(0, 5) == "engine" ? "bank" : field;
    mismatches++;
    tally[name] = (tally.exists(name) != 0) ? tally[name] + 1 : 1;
    if (tally[name] <= MESSAGE_LIMIT)
      $display("MISMATCH %s cycle %0d %s: RTL %h, model %h", path, cycle, field, got, expected);
  endtask

  function automatic logic [31:0] bank_word(input int number, input int bin);
    case (number)
      0: return dut.g_engine[0].u_bank.u_sram.u_macro.memory[bin];
      1: return dut.g_engine[1].u_bank.u_sram.u_macro.memory[bin];
      2: return dut.g_engine[2].u_bank.u_sram.u_macro.memory[bin];
      default: return dut.g_engine[3].u_bank.u_sram.u_macro.memory[bin];
    endcase
  endfunction

  // loads through the SRAM model's array, between two cycles
  task automatic load_word(input int number, input int bin, input logic [31:0] value);
    case (number)
      0: dut.g_engine[0].u_bank.u_sram.u_macro.memory[bin] = value;
      1: dut.g_engine[1].u_bank.u_sram.u_macro.memory[bin] = value;
      2: dut.g_engine[2].u_bank.u_sram.u_macro.memory[bin] = value;
      default: dut.g_engine[3].u_bank.u_sram.u_macro.memory[bin] = value;
    endcase
  endtask

  // sample count loads, between two cycles as well
  task automatic load_samples(input int number, input logic [31:0] value);
    case (number)
      0: dut.samples[0] = value;
      1: dut.samples[1] = value;
      2: dut.samples[2] = value;
      default: dut.samples[3] = value;
    endcase
  endtask

  // write-back flag and the bin value it increments
  function automatic logic [32:0] bank_update(input int number);
    case (number)
      0: return {dut.g_engine[0].u_bank.update, dut.g_engine[0].u_bank.read_data};
      1: return {dut.g_engine[1].u_bank.update, dut.g_engine[1].u_bank.read_data};
      2: return {dut.g_engine[2].u_bank.update, dut.g_engine[2].u_bank.read_data};
      default: return {dut.g_engine[3].u_bank.update, dut.g_engine[3].u_bank.read_data};
    endcase
  endfunction

  // cycles at the edges, counted on the RTL side
  int edges [string];

  function automatic void count_edge(input string name, input int hits);
    if (edges.exists(name) == 0) edges[name] = 0;
    edges[name] += hits;
  endfunction

  // counts at 2**32 - 1, required with +saturation
  int saturation [string];

  function automatic void count_saturation(input string name, input logic hit);
    if (saturation.exists(name) == 0) saturation[name] = 0;
    if (hit) saturation[name]++;
  endfunction

  initial begin
    int handle;
    int fields;
    automatic int cycle = 0;
    automatic int bin_lines = 0;
    automatic int load_lines = 0;
    automatic int samples_lines = 0;
    automatic bit near_saturation = $test$plusargs("saturation") != 0;
    string header;
    logic [31:0] kind;
    logic [31:0] inputs;
    logic [31:0] data;
    logic [31:0] state;
    logic [31:0] samples [4];
    logic [31:0] count;
    logic [31:0] response;
    logic [31:0] expected_data;
    logic [3:0]  commanded;
    logic [3:0]  stopping;
    logic        served;
    logic        register_read;
    logic        holding;
    logic [32:0] update;

    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    if ($fgets(header, handle) == 0) $fatal(1, "%s is empty", path);

    @(negedge clk_core);
    forever begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h\n", kind, inputs, data, state,
                       samples[0], samples[1], samples[2], samples[3], count, response, expected_data);
      if (fields != 11)
        $fatal(1, "%s: line %0d has %0d fields", path,
               cycle + bin_lines + load_lines + samples_lines + 2, fields);
      if (kind == LINE_END) break;

      if (kind == LINE_LOAD) begin
        load_word(int'(inputs), int'(data), state);
        load_lines++;
        continue;
      end
      if (kind == LINE_SAMPLES) begin
        load_samples(int'(inputs), state);
        samples_lines++;
        continue;
      end

      // banks, after the cycle before
      if (kind == LINE_BIN) begin
        if (bank_word(int'(inputs), int'(data)) !== state)
          mismatch(cycle - 1, $sformatf("engine %0d bin %0d", inputs, data),
                   bank_word(int'(inputs), int'(data)), state);
        else begin
          count_saturation("bins compared at 2**32 - 1", state == '1);
          count_saturation("bins compared at 2**32 - 16 or above", state >= 32'hFFFFFFF0);
        end
        bin_lines++;
        continue;
      end
      if (kind != LINE_CYCLE) $fatal(1, "%s: line %0d has kind %0d", path, cycle + 2, kind);

      // inputs of this cycle
      reset_n = !inputs[0];
      slot = inputs[1];
      monitor_valid = inputs[2];
      monitor_decision = inputs[4:3];
      monitor_error = inputs[12:5];
      register_select = inputs[13];
      bin_select = inputs[14];
      write = inputs[15];
      index = inputs[23:16];
      engine = inputs[25:24];
      write_data = data;

      // the edges, once the block's logic has settled on these inputs
      #0.1;
      commanded = (register_select && write && index[3:0] == CONTROL) ? (data[3:0] | data[11:8])
                                                                       : 4'd0;
      stopping = dut.running & dut.reached_q;
      served = dut.read_pending && slot;
      register_read = register_select && !write;
      if (reset_n) begin
        count_edge("stops on the count", $countones(stopping));
        count_edge("starts or clears in a stopping cycle", $countones(commanded & stopping));
        count_edge("starts or clears in the last cycle of a clear",
                   $countones(commanded & dut.bank_clear_last));
        count_edge("bin reads served in the last cycle of a clear",
                   int'(served && dut.bank_clear_last[dut.read_engine]));
        count_edge("bin reads served in a stopping cycle", int'(served && stopping[dut.read_engine]));
        count_edge("bin reads returned", int'(dut.read_issue));
        count_edge("bin reads refused", int'(dut.read_refuse));
        count_edge("bin writes", int'(bin_select && write));
        count_edge("register reads in the last cycle of a clear",
                   int'(register_read && dut.bank_clear_last != 4'd0));
        count_edge("register reads in a stopping cycle", int'(register_read && stopping != 4'd0));
        for (int n = 0; n < 4; n++) begin
          update = bank_update(n);
          count_saturation("words counted into a saturated bin", update[32] && update[31:0] == '1);
          count_saturation("words that saturate a bin", update[32] && update[31:0] == 32'hFFFFFFFE);
          count_saturation("words counted into a saturated ERROR_SAMPLES",
                           dut.take[n] && dut.samples[n] == '1);
          count_saturation("words that saturate ERROR_SAMPLES",
                           dut.take[n] && dut.samples[n] == 32'hFFFFFFFE);
        end
        count_saturation("bin reads returned at 2**32 - 1",
                         dut.read_capture && dut.bank_read_data[dut.read_engine] == '1);
        count_saturation("bin reads returned at 2**32 - 16 or above",
                         dut.read_capture && dut.bank_read_data[dut.read_engine] >= 32'hFFFFFFF0);
      end

      @(negedge clk_core);
      if (dut.running !== state[3:0]) mismatch(cycle, "running", 32'(dut.running), 32'(state[3:0]));
      if (dut.bank_clearing !== state[7:4])
        mismatch(cycle, "clearing", 32'(dut.bank_clearing), 32'(state[7:4]));
      for (int n = 0; n < 4; n++) begin
        if (dut.samples[n] !== samples[n])
          mismatch(cycle, $sformatf("samples %0d", n), dut.samples[n], samples[n]);
      end
      if (dut.run_count !== count) mismatch(cycle, "count", dut.run_count, count);
      if (clearing !== |state[7:4]) mismatch(cycle, "clearing output", 32'(clearing), 32'(|state[7:4]));
      holding = |(~state[3:0] & {samples[3] != 0, samples[2] != 0, samples[1] != 0, samples[0] != 0});
      if (stopped_with_samples !== holding)
        mismatch(cycle, "stopped with samples", 32'(stopped_with_samples), 32'(holding));
      if (response_valid !== response[0])
        mismatch(cycle, "response valid", 32'(response_valid), 32'(response[0]));

      // error and data count only with a response
      if (response[0] && response_error !== response[1])
        mismatch(cycle, "response error", 32'(response_error), 32'(response[1]));
      if (response[0] && response_data !== expected_data)
        mismatch(cycle, "response data", response_data, expected_data);
      cycle++;
    end
    $fclose(handle);

    $display("%s: %0d cycles, banks compared %0d times, %0d mismatches", path, cycle, bin_lines / 1024,
             mismatches);
    foreach (edges[name]) $display("%s: %0d %s", path, edges[name], name);
    if (near_saturation) begin
      $display("%s: %0d bins loaded near saturation", path, load_lines);
      $display("%s: %0d ERROR_SAMPLES loads near saturation", path, samples_lines);
      foreach (saturation[name]) $display("%s: %0d %s", path, saturation[name], name);
    end
    foreach (tally[name]) $display("%s: %0d mismatches of %s", path, tally[name], name);
    if (mismatches != 0) $fatal(1, "FAIL %s: %0d mismatches", path, mismatches);
    if (bin_lines == 0 || bin_lines % 1024 != 0)
      $fatal(1, "FAIL %s: the banks are not compared in full", path);
    foreach (edges[name]) begin
      if (edges[name] == 0) $fatal(1, "FAIL %s: the case never reaches %s", path, name);
    end
    if (near_saturation) begin
      foreach (saturation[name]) begin
        if (saturation[name] == 0) $fatal(1, "FAIL %s: the case has no %s", path, name);
      end
    end
    $display("PASS %s", path);
    $finish;
  end

endmodule
