// Generation cell against model vectors
`timescale 1ns/1ps

module gen_tb;

  localparam int WIDTH = 9;
  localparam int OP_START = 0;
  localparam int OP_ROTATE = 1;
  localparam int OP_FINISH = 2;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        op_valid = 1'b0;
  logic [1:0]  op_code = '0;
  logic [31:0] op_value = '0;
  logic        coef_valid;
  logic        coef_skip;
  logic [11:0] coef_c;
  logic [23:0] coef_s;
  logic        start_valid;
  logic        start_zero;
  logic        diag_valid;
  logic [15:0] diag_magnitude;
  logic [23:0] diag_phase;
  logic        diag_phase_one;
  logic [14:0] diag_recip_mantissa;
  logic [3:0]  diag_recip_shift;
  logic        diag_zero;
  logic        gen_saturated;

  logic [63:0] vectors [1 << 19];
  int          count;
  int          checked = 0;
  int          errors = 0;
  int          tally [3] = '{0, 0, 0};
  int          skips = 0;
  int          zeros = 0;
  int          saturations = 0;
  longint      presented [1 << 14];

  always #0.5 clk = ~clk;

  qrd_gen dut (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (1'b0),
    .op_valid           (op_valid),
    .op_code            (op_code),
    .op_value           (op_value),
    .coef_valid         (coef_valid),
    .coef_skip          (coef_skip),
    .coef_c             (coef_c),
    .coef_s             (coef_s),
    .start_valid        (start_valid),
    .start_zero         (start_zero),
    .diag_valid         (diag_valid),
    .diag_magnitude     (diag_magnitude),
    .diag_phase         (diag_phase),
    .diag_phase_one     (diag_phase_one),
    .diag_recip_mantissa(diag_recip_mantissa),
    .diag_recip_shift   (diag_recip_shift),
    .diag_zero          (diag_zero),
    .gen_saturated      (gen_saturated)
  );

  function automatic logic [63:0] field(int record, int index);
    return vectors[1 + record * WIDTH + index];
  endfunction

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "gen.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int r = 0; r < count; r++) begin
      op_valid = 1'b1;
      op_code = field(r, 1)[1:0];
      op_value = field(r, 2)[31:0];
      presented[r % (1 << 14)] = cycle;
      @(negedge clk);
      op_valid = 1'b0;
      if (r + 1 < count) begin
        repeat (int'(field(r + 1, 0)) - 1) @(negedge clk);
      end
    end
    repeat (20) @(negedge clk);
    if (checked != count) begin
      $display("FAIL gen: %0d of %0d results", checked, count);
      errors++;
    end
    $display("%s gen: %0d ops (%0d START, %0d ROTATE of which %0d skipped, %0d FINISH), %0d zero, %0d saturated, %0d errors",
             errors == 0 ? "PASS" : "FAIL", checked, tally[OP_START], tally[OP_ROTATE], skips,
             tally[OP_FINISH], zeros, saturations, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // check, in presentation order
  always @(negedge clk) begin
    if (rst_sync_n && (coef_valid || start_valid || diag_valid)) begin
      int     code;
      logic   bad;
      code = int'(field(checked, 1));
      bad = 1'b0;
      if (int'(coef_valid) + int'(start_valid) + int'(diag_valid) != 1) begin
        bad = 1'b1;
      end
      if (cycle - presented[checked % (1 << 14)] != 15) begin
        bad = 1'b1;
      end
      case (code)
        OP_START: begin
          bad |= !start_valid;
          bad |= start_zero !== field(checked, 3)[0];
          bad |= gen_saturated !== field(checked, 4)[0];
          zeros += int'(start_zero);
        end
        OP_ROTATE: begin
          bad |= !coef_valid;
          bad |= coef_skip !== field(checked, 3)[0];
          bad |= coef_c !== field(checked, 4)[11:0];
          bad |= coef_s !== field(checked, 5)[23:0];
          bad |= gen_saturated !== field(checked, 6)[0];
          skips += int'(coef_skip);
        end
        default: begin
          bad |= !diag_valid;
          bad |= diag_magnitude !== field(checked, 3)[15:0];
          bad |= diag_phase_one !== field(checked, 5)[0];
          bad |= !diag_phase_one && diag_phase !== field(checked, 4)[23:0];
          bad |= diag_recip_mantissa !== field(checked, 6)[14:0];
          bad |= diag_recip_shift !== field(checked, 7)[3:0];
          bad |= diag_zero !== field(checked, 8)[0];
          bad |= gen_saturated !== 1'b0;
          zeros += int'(diag_zero);
        end
      endcase
      if (bad) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch op %0d (code %0d, value %h) after %0d cycles: coef %b %b %h %h start %b %b diag %b %h %h %b %h %h %b sat %b",
                   checked, code, field(checked, 2)[31:0], cycle - presented[checked % (1 << 14)],
                   coef_valid, coef_skip, coef_c, coef_s, start_valid, start_zero,
                   diag_valid, diag_magnitude, diag_phase, diag_phase_one, diag_recip_mantissa,
                   diag_recip_shift, diag_zero, gen_saturated);
          $display("  expected %h %h %h %h %h %h", field(checked, 3), field(checked, 4),
                   field(checked, 5), field(checked, 6), field(checked, 7), field(checked, 8));
        end
      end
      saturations += int'(gen_saturated);
      tally[code]++;
      checked++;
    end
  end

endmodule
