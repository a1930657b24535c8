module cdr_reset_tree (
  input  logic        clk_core,
  input  logic        reset_n,
  output logic [15:0] tile_reset_n,
  output logic        core_reset_n,
  output logic [3:0]  ring_stage_reset_n
);

  logic        trunk_n;
  logic [1:0]  half_n;
  logic [3:0]  quarter_n;
  logic [15:0] leaf_n;
  logic        top_leaf_n;

  // the branch registers are equal by function, so keep stops synthesis from merging them
  // back into one register that would drive the whole strip

  always_ff @(posedge clk_core) begin
    trunk_n <= reset_n;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *)
    always_ff @(posedge clk_core) begin
      half_n[h] <= trunk_n;
    end
  end

  // quarter q serves tiles 4q to 4q+3
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    (* keep *)
    always_ff @(posedge clk_core) begin
      quarter_n[q] <= half_n[q / 2];
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk_core) begin
      leaf_n[l] <= quarter_n[l / 4];
    end
  end

  // the top's own leaf hangs on the north quarter, next to the controller and histograms
  (* keep *)
  always_ff @(posedge clk_core) begin
    top_leaf_n <= quarter_n[3];
  end

  // this stage matches the register inside each tile, so top and tiles leave reset in the same cycle
  always_ff @(posedge clk_core) begin
    core_reset_n <= top_leaf_n;
  end

  // The ring's downward stages stand along the strip, so each takes its reset from a register
  // beside it, fed by the leaf of the nearest tile. A leaf has the same depth as top_leaf_n, so
  // each copy equals core_reset_n in every cycle, and no reset net spans the strip in one cycle.
  // The stages lie at four fifths to one fifth of the way from tile 0 to the SRAM stack
  // (specification, Floorplan), beside tiles 10, 8, 5 and 2.
  for (genvar s = 0; s < 4; s++) begin : g_ring_stage
    localparam int StageTile = (s == 0) ? 10 : (s == 1) ? 8 : (s == 2) ? 5 : 2;

    (* keep *)
    always_ff @(posedge clk_core) begin
      ring_stage_reset_n[s] <= leaf_n[StageTile];
    end
  end

  assign tile_reset_n = leaf_n;

endmodule
