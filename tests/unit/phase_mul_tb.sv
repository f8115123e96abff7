// Phase multiplier against model vectors
`timescale 1ns/1ps

module phase_mul_tb;

  localparam int WIDTH = 6;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic [23:0] word_phase = '0;
  logic        word_phase_one = 1'b0;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_saturated;

  logic [63:0] vectors [1 << 17];
  int          count;
  int          checked = 0;
  int          errors = 0;
  int          saturations = 0;
  int          identities = 0;

  always #0.5 clk = ~clk;

  qrd_phase_mul dut (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (1'b0),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_phase      (word_phase),
    .word_phase_one  (word_phase_one),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_saturated(result_saturated)
  );

  function automatic logic [63:0] field(int record, int index);
    return vectors[1 + record * WIDTH + index];
  endfunction

  // stimulus
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "phase_mul.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int r = 0; r < count; r++) begin
      word_valid = 1'b1;
      word_data = field(r, 1);
      word_phase = field(r, 2)[23:0];
      word_phase_one = field(r, 3)[0];
      @(negedge clk);
      word_valid = 1'b0;
      if (r + 1 < count) begin
        repeat (int'(field(r + 1, 0)) - 1) @(negedge clk);
      end
    end
    repeat (10) @(negedge clk);
    if (checked != count) begin
      $display("FAIL phase_mul: %0d of %0d results", checked, count);
      errors++;
    end
    $display("%s phase_mul: %0d words, %0d with the identity phase, %0d saturated, %0d errors",
             errors == 0 ? "PASS" : "FAIL", checked, identities, saturations, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // check
  always @(negedge clk) begin
    if (rst_sync_n && result_valid) begin
      if (result_data !== field(checked, 4) || result_saturated !== field(checked, 5)[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch word %0d: got %h %b, expected %h %b", checked,
                   result_data, result_saturated, field(checked, 4), field(checked, 5)[0]);
        end
      end
      saturations += int'(result_saturated);
      identities += int'(field(checked, 3)[0]);
      checked++;
    end
  end

endmodule
