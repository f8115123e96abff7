// Rotation cell against model vectors
`timescale 1ns/1ps

module rot_cell_tb;

  localparam int WIDTH = 9;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        pair_valid = 1'b0;
  logic        pair_eliminate = 1'b0;
  logic [11:0] pair_c = '0;
  logic [23:0] pair_s = '0;
  logic [31:0] pair_pivot = '0;
  logic [31:0] pair_other = '0;
  logic        result_valid;
  logic [31:0] result_pivot;
  logic [31:0] result_other;
  logic        result_saturated;

  logic [63:0] vectors [1 << 17];
  int          count;
  int          checked = 0;
  int          errors = 0;
  int          saturations = 0;
  int          eliminations = 0;

  always #0.5 clk = ~clk;

  qrd_rot_cell dut (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (1'b0),
    .pair_valid      (pair_valid),
    .pair_eliminate  (pair_eliminate),
    .pair_c          (pair_c),
    .pair_s          (pair_s),
    .pair_pivot      (pair_pivot),
    .pair_other      (pair_other),
    .result_valid    (result_valid),
    .result_pivot    (result_pivot),
    .result_other    (result_other),
    .result_saturated(result_saturated)
  );

  function automatic logic [63:0] field(int record, int index);
    return vectors[1 + record * WIDTH + index];
  endfunction

  // stimulus
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "rot_cell.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int r = 0; r < count; r++) begin
      pair_valid = 1'b1;
      pair_eliminate = field(r, 1)[0];
      pair_c = field(r, 2)[11:0];
      pair_s = field(r, 3)[23:0];
      pair_pivot = field(r, 4)[31:0];
      pair_other = field(r, 5)[31:0];
      @(negedge clk);
      pair_valid = 1'b0;
      if (r + 1 < count) begin
        repeat (int'(field(r + 1, 0)) - 1) @(negedge clk);
      end
    end
    repeat (10) @(negedge clk);
    if (checked != count) begin
      $display("FAIL rot_cell: %0d of %0d results", checked, count);
      errors++;
    end
    $display("%s rot_cell: %0d pairs, %0d eliminated, %0d saturated, %0d errors",
             errors == 0 ? "PASS" : "FAIL", checked, eliminations, saturations, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // check
  always @(negedge clk) begin
    if (rst_sync_n && result_valid) begin
      if (result_pivot !== field(checked, 6)[31:0] || result_other !== field(checked, 7)[31:0]
          || result_saturated !== field(checked, 8)[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch pair %0d: got %h %h %b, expected %h %h %b", checked,
                   result_pivot, result_other, result_saturated,
                   field(checked, 6)[31:0], field(checked, 7)[31:0], field(checked, 8)[0]);
        end
      end
      saturations += int'(result_saturated);
      eliminations += int'(field(checked, 1)[0]);
      checked++;
    end
  end

endmodule
