module cdr_hist_eye_tb;

  localparam int MESSAGE_LIMIT = 3;

  // line kinds and input fields, shared with model/make_hist_eye_cases.py
  localparam int LINE_END = 0;
  localparam int LINE_CYCLE = 1;
  localparam int LINE_BIN = 2;
  localparam int LINE_LOAD = 3;
  localparam int LINE_OVERRUN = 4;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] CLEAR = 4'h3;

  logic        clk_core = 1'b0;
  logic        reset_n = 1'b0;
  logic        slot = 1'b0;
  logic        monitor_valid = 1'b0;
  logic [7:0]  monitor_sample = '0;
  logic        register_select = 1'b0;
  logic        bin_select = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  index = '0;
  logic        bank = 1'b0;
  logic [31:0] write_data = '0;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;
  logic        ready;
  logic        clearing;

  cdr_hist_eye dut (
    .clk_core        (clk_core),
    .reset_n         (reset_n),
    .slot            (slot),
    .monitor_valid   (monitor_valid),
    .monitor_sample  (monitor_sample),
    .register_select (register_select),
    .bin_select      (bin_select),
    .write           (write),
    .index           (index),
    .bank            (bank),
    .write_data      (write_data),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_error  (response_error),
    .ready           (ready),
    .clearing        (clearing)
  );

  always #0.5 clk_core = ~clk_core;

  string path;
  int    mismatches = 0;

  int tally [string];

  // the first few of each field are printed, the rest counted
  task automatic mismatch(input int cycle, input string field, input logic [31:0] got,
                          input logic [31:0] expected);
    string name = field.substr(0, 3) == "bank" ? "bank" : field;
    mismatches++;
    tally[name] = (tally.exists(name) != 0) ? tally[name] + 1 : 1;
    if (tally[name] <= MESSAGE_LIMIT)
      $display("MISMATCH %s cycle %0d %s: RTL %h, model %h", path, cycle, field, got, expected);
  endtask

  function automatic logic [31:0] bank_word(input int number, input int bin);
    if (number == 0) return dut.g_bank[0].u_bank.u_sram.u_macro.memory[bin];
    return dut.g_bank[1].u_bank.u_sram.u_macro.memory[bin];
  endfunction

  // loads through the SRAM model's array, between two cycles
  task automatic load_word(input int number, input int bin, input logic [31:0] value);
    if (number == 0) dut.g_bank[0].u_bank.u_sram.u_macro.memory[bin] = value;
    else dut.g_bank[1].u_bank.u_sram.u_macro.memory[bin] = value;
  endtask

  // write-back flag and the bin value it increments
  function automatic logic [32:0] bank_update(input int number);
    if (number == 0) return {dut.g_bank[0].u_bank.update, dut.g_bank[0].u_bank.read_data};
    return {dut.g_bank[1].u_bank.update, dut.g_bank[1].u_bank.read_data};
  endfunction

  // cycles at the edges, counted on the RTL side
  int edges [string];

  function automatic void count_edge(input string name, input logic hit);
    if (edges.exists(name) == 0) edges[name] = 0;
    if (hit) edges[name]++;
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
    automatic int overrun_lines = 0;
    automatic bit near_saturation = $test$plusargs("saturation") != 0;
    string header;
    logic [31:0] kind;
    logic [31:0] inputs;
    logic [31:0] data;
    logic [31:0] flags;
    logic [31:0] count;
    logic [31:0] samples;
    logic [31:0] overrun;
    logic [31:0] response;
    logic [31:0] expected_data;
    logic [4:0]  state;
    logic        clear_write;
    logic [1:0]  clear_last;
    logic        served;
    logic [32:0] update;

    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    if ($fgets(header, handle) == 0) $fatal(1, "%s is empty", path);

    @(negedge clk_core);
    forever begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n", kind, inputs, data, flags, count,
                       samples, overrun, response, expected_data);
      if (fields != 9)
        $fatal(1, "%s: line %0d has %0d fields", path,
               cycle + bin_lines + load_lines + overrun_lines + 2, fields);
      if (kind == LINE_END) break;

      if (kind == LINE_LOAD) begin
        load_word(int'(inputs), int'(data), flags);
        load_lines++;
        continue;
      end

      // EYE_OVERRUN loads, between two cycles as well
      if (kind == LINE_OVERRUN) begin
        dut.overrun = flags;
        overrun_lines++;
        continue;
      end

      // banks, after the cycle before
      if (kind == LINE_BIN) begin
        if (bank_word(int'(inputs), int'(data)) !== flags)
          mismatch(cycle - 1, $sformatf("bank %0d bin %0d", inputs, data),
                   bank_word(int'(inputs), int'(data)), flags);
        else begin
          count_saturation("bins compared at 2**32 - 1", flags == '1);
          count_saturation("bins compared at 2**32 - 16 or above", flags >= 32'hFFFFFFF0);
        end
        bin_lines++;
        continue;
      end
      if (kind != LINE_CYCLE) $fatal(1, "%s: line %0d has kind %0d", path, cycle + 2, kind);

      // inputs of this cycle
      reset_n = !inputs[0];
      slot = inputs[1];
      monitor_valid = inputs[2];
      monitor_sample = inputs[10:3];
      register_select = inputs[11];
      bin_select = inputs[12];
      write = inputs[13];
      index = inputs[21:14];
      bank = inputs[22];
      write_data = data;

      // the edges, once the block's logic has settled on these inputs
      #0.1;
      clear_write = register_select && write && index[3:0] == CLEAR && write_data[0];
      clear_last = dut.bank_clear_last;
      served = dut.read_pending && slot;
      count_edge("clear in the last cycle of a clear",
                 clear_write && clear_last != 2'b00 && clear_last != 2'b11);
      count_edge("clear in the last cycle of the reset clear", clear_write && clear_last == 2'b11);
      count_edge("word in the slot of the reset clear's last cycle",
                 slot && monitor_valid && dut.run && clear_last == 2'b11);
      count_edge("clear in a swap cycle",
                 dut.clear_command && slot && dut.run && dut.full_after && dut.inactive_cleared);
      count_edge("clear with the inactive bank cleared", dut.clear_command && dut.inactive_cleared);
      count_edge("swaps", dut.swap);
      count_edge("skipped words", dut.overrun_word);
      count_edge("overrun write with a skipped word", dut.overrun_write && dut.overrun_word);
      count_edge("count written at or below the samples",
                 dut.count_write && dut.run && dut.samples != 0 && write_data <= dut.samples);
      count_edge("bin read in the last cycle of a clear", served && clear_last[dut.read_bank]);
      count_edge("bin read in a swap slot", served && dut.swap);
      count_edge("bin read returned", dut.read_issue);
      count_edge("status read in the reset clear",
                 register_select && !write && index[3:0] == STATUS && dut.bank_clearing == 2'b11);
      if (reset_n) begin
        for (int b = 0; b < 2; b++) begin
          update = bank_update(b);
          count_saturation("words counted into a saturated bin", update[32] && update[31:0] == '1);
          count_saturation("words that saturate a bin", update[32] && update[31:0] == 32'hFFFFFFFE);
        end
        count_saturation("skipped words counted into a saturated EYE_OVERRUN",
                         dut.overrun_word && !dut.overrun_write && dut.overrun == '1);
        count_saturation("skipped words that saturate EYE_OVERRUN",
                         dut.overrun_word && !dut.overrun_write && dut.overrun == 32'hFFFFFFFE);
        count_saturation("bin reads returned at 2**32 - 1",
                         dut.read_capture && dut.bank_read_data[dut.read_bank] == '1);
        count_saturation("bin reads returned at 2**32 - 16 or above",
                         dut.read_capture && dut.bank_read_data[dut.read_bank] >= 32'hFFFFFFF0);
      end

      @(negedge clk_core);
      state = {dut.full, clearing, dut.active, ready, dut.run};
      if (state !== flags[4:0])
        mismatch(cycle, "run ready active clearing full", 32'(state), 32'(flags[4:0]));
      if (dut.window_count !== count) mismatch(cycle, "count", dut.window_count, count);
      if (dut.samples !== samples) mismatch(cycle, "samples", dut.samples, samples);
      if (dut.overrun !== overrun) mismatch(cycle, "overrun", dut.overrun, overrun);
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

    $display("%s: %0d cycles, banks compared %0d times, %0d mismatches", path, cycle, bin_lines / 512,
             mismatches);
    foreach (edges[name]) $display("%s: %0d %s", path, edges[name], name);
    if (near_saturation) begin
      $display("%s: %0d bins loaded near saturation", path, load_lines);
      $display("%s: %0d EYE_OVERRUN loads near saturation", path, overrun_lines);
      foreach (saturation[name]) $display("%s: %0d %s", path, saturation[name], name);
    end
    foreach (tally[name]) $display("%s: %0d mismatches of %s", path, tally[name], name);
    if (mismatches != 0) $fatal(1, "FAIL %s: %0d mismatches", path, mismatches);
    if (bin_lines == 0 || bin_lines % 512 != 0)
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
