module cdr_hist_error_tb;

  localparam int MESSAGE_LIMIT = 3;

  // line kinds and input fields, shared with model/make_hist_error_cases.py
  localparam int LINE_END = 0;
  localparam int LINE_CYCLE = 1;
  localparam int LINE_BIN = 2;
  localparam logic [1:0] WRITE_CONTROL = 2'd1;
  localparam logic [1:0] WRITE_COUNT = 2'd2;

  logic        clk_core = 1'b0;
  logic        reset_n = 1'b0;
  logic        slot = 1'b0;
  logic        monitor_valid = 1'b0;
  logic [1:0]  monitor_decision = '0;
  logic [7:0]  monitor_error = '0;
  logic        register_select = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  index = '0;
  logic [31:0] write_data = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  // the register read path is left to the cluster bench
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;
  /* verilator lint_on UNUSEDSIGNAL */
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
    .bin_select           (1'b0),
    .write                (write),
    .index                (index),
    .engine               (2'd0),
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

  function automatic logic [31:0] bank_word(input int engine, input int bin);
    case (engine)
      0: return dut.g_engine[0].u_bank.u_sram.u_macro.memory[bin];
      1: return dut.g_engine[1].u_bank.u_sram.u_macro.memory[bin];
      2: return dut.g_engine[2].u_bank.u_sram.u_macro.memory[bin];
      default: return dut.g_engine[3].u_bank.u_sram.u_macro.memory[bin];
    endcase
  endfunction

  initial begin
    int handle;
    int fields;
    automatic int cycle = 0;
    automatic int bin_lines = 0;
    string header;
    logic [31:0] kind;
    logic [31:0] inputs;
    logic [31:0] data;
    logic [31:0] state;
    logic [31:0] samples [4];
    logic [31:0] count;
    logic [3:0]  commanded;
    logic        holding;

    // events seen on the RTL side
    automatic int stops = 0;
    automatic int stopping_commands = 0;
    automatic int last_clear_commands = 0;

    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    if ($fgets(header, handle) == 0) $fatal(1, "%s is empty", path);

    @(negedge clk_core);
    forever begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n", kind, inputs, data, state,
                       samples[0], samples[1], samples[2], samples[3], count);
      if (fields != 9) $fatal(1, "%s: line %0d has %0d fields", path, cycle + bin_lines + 2, fields);
      if (kind == LINE_END) break;

      // banks, after the cycle before
      if (kind == LINE_BIN) begin
        if (bank_word(int'(inputs), int'(data)) !== state)
          mismatch(cycle - 1, $sformatf("engine %0d bin %0d", inputs, data),
                   bank_word(int'(inputs), int'(data)), state);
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
      register_select = inputs[14:13] != 2'd0;
      write = inputs[14:13] != 2'd0;
      index = (inputs[14:13] == WRITE_COUNT) ? 8'h01 : 8'h00;
      write_data = data;

      // starts and clears that meet the edge of a run or of a clear
      commanded = (inputs[14:13] == WRITE_CONTROL) ? (data[3:0] | data[11:8]) : 4'd0;
      stops += $countones(dut.running & dut.reached_q);
      stopping_commands += $countones(commanded & dut.running & dut.reached_q);
      last_clear_commands += $countones(commanded & dut.bank_clear_last);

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
      cycle++;
    end
    $fclose(handle);

    $display("%s: %0d cycles, banks compared %0d times, %0d mismatches", path, cycle, bin_lines / 1024,
             mismatches);
    $display("%s: %0d stops on the count, %0d starts or clears in a stopping cycle, %0d in the last cycle of a clear",
             path, stops, stopping_commands, last_clear_commands);
    foreach (tally[name]) $display("%s: %0d mismatches of %s", path, tally[name], name);
    if (mismatches != 0) $fatal(1, "FAIL %s: %0d mismatches", path, mismatches);
    if (bin_lines == 0 || bin_lines % 1024 != 0 || stops == 0 || stopping_commands == 0
        || last_clear_commands == 0)
      $fatal(1, "FAIL %s: the case misses the cycles that it is meant to reach", path);
    $display("PASS %s", path);
    $finish;
  end

endmodule
