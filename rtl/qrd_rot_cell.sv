// Rotation cell: applies one complex Givens rotation to one element pair
// every two cycles. Six multipliers are shared over the two cycles: the first
// cycle forms x' = c x + s y, the second y' = -conj(s) x + c y. Every part is
// a sum of three products rounded once and saturated to +-32767, and the
// entry being eliminated is written as an exact zero.

module qrd_rot_cell (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic        pair_eliminate,
  input  logic [11:0] pair_c,
  input  logic [23:0] pair_s,
  input  logic [31:0] pair_pivot,
  input  logic [31:0] pair_other,
  output logic        result_valid,
  output logic [31:0] result_pivot,
  output logic [31:0] result_other,
  output logic        result_saturated
);

  localparam int SUM_WIDTH = 32;
  localparam int FRACTION = 11;
  localparam logic signed [15:0] ENTRY_MAX = 16'sd32767;

  logic        input_clk;
  logic        pipe_clk;
  logic [4:0]  valid_pipe;
  logic        pipe_busy;

  // operand registers
  logic [11:0] c_q;
  logic [23:0] s_q;
  logic [31:0] pivot_q;
  logic [31:0] other_q;
  logic        eliminate_q;

  // arithmetic stages
  logic                        second;
  logic signed [15:0]          real_a [3];
  logic signed [12:0]          real_b [3];
  logic signed [15:0]          imag_a [3];
  logic signed [12:0]          imag_b [3];
  logic signed [SUM_WIDTH-1:0] round_constant;
  logic signed [SUM_WIDTH-FRACTION-1:0] real_sum;
  logic signed [SUM_WIDTH-FRACTION-1:0] imag_sum;
  logic                        clear_stage1;
  logic                        clear_stage2;
  logic [31:0]                 rounded_q;
  logic                        rounded_saturated_q;
  logic [31:0]                 pivot_hold_q;
  logic                        pivot_saturated_q;

  // control
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], pair_valid};
    end
  end

  assign pipe_busy = |valid_pipe[3:0];
  assign second = valid_pipe[1];
  assign result_valid = valid_pipe[4];

  qrd_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (pair_valid | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  qrd_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_busy | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge input_clk) begin
    c_q <= pair_c;
    s_q <= pair_s;
    pivot_q <= pair_pivot;
    other_q <= pair_other;
    eliminate_q <= pair_eliminate;
  end

  // operand select
  logic signed [15:0] x_real;
  logic signed [15:0] x_imag;
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;
  logic signed [12:0] c_operand;
  logic signed [12:0] s_real;
  logic signed [12:0] s_imag;

  assign x_real = signed'(pivot_q[15:0]);
  assign x_imag = signed'(pivot_q[31:16]);
  assign y_real = signed'(other_q[15:0]);
  assign y_imag = signed'(other_q[31:16]);
  assign c_operand = signed'({1'b0, c_q});
  assign s_real = 13'(signed'(s_q[11:0]));
  assign s_imag = 13'(signed'(s_q[23:12]));

  always_comb begin
    real_a[0] = second ? y_real : x_real;
    real_b[0] = c_operand;
    real_a[1] = second ? x_real : y_real;
    real_b[1] = second ? -s_real : s_real;
    real_a[2] = second ? x_imag : y_imag;
    real_b[2] = -s_imag;

    imag_a[0] = second ? y_imag : x_imag;
    imag_b[0] = c_operand;
    imag_a[1] = second ? x_imag : y_imag;
    imag_b[1] = second ? -s_real : s_real;
    imag_a[2] = second ? x_real : y_real;
    imag_b[2] = s_imag;
  end

  assign round_constant = SUM_WIDTH'(1) <<< (FRACTION - 1);

  qrd_dot #(
    .TERMS    (3),
    .A_WIDTH  (16),
    .B_WIDTH  (13),
    .SPLIT    (6),
    .SUM_WIDTH(SUM_WIDTH),
    .DROP     (FRACTION)
  ) u_real_dot (
    .clk   (pipe_clk),
    .a     (real_a),
    .b     (real_b),
    .addend(round_constant),
    .sum   (real_sum)
  );

  qrd_dot #(
    .TERMS    (3),
    .A_WIDTH  (16),
    .B_WIDTH  (13),
    .SPLIT    (6),
    .SUM_WIDTH(SUM_WIDTH),
    .DROP     (FRACTION)
  ) u_imag_dot (
    .clk   (pipe_clk),
    .a     (imag_a),
    .b     (imag_b),
    .addend(round_constant),
    .sum   (imag_sum)
  );

  // saturate
  logic signed [15:0]                   real_entry;
  logic signed [15:0]                   imag_entry;
  logic                                 real_saturated;
  logic                                 imag_saturated;

  always_comb begin
    real_saturated = 1'b1;
    imag_saturated = 1'b1;
    if (real_sum > (SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
      real_entry = ENTRY_MAX;
    end else if (real_sum < -(SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
      real_entry = -ENTRY_MAX;
    end else begin
      real_entry = real_sum[15:0];
      real_saturated = 1'b0;
    end
    if (imag_sum > (SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
      imag_entry = ENTRY_MAX;
    end else if (imag_sum < -(SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
      imag_entry = -ENTRY_MAX;
    end else begin
      imag_entry = imag_sum[15:0];
      imag_saturated = 1'b0;
    end
  end

  // The zero for the eliminated entry is forced after rounding, so its
  // saturation still counts, as it does in the model.
  always_ff @(posedge pipe_clk) begin
    clear_stage1 <= second & eliminate_q;
    clear_stage2 <= clear_stage1;
    rounded_q <= clear_stage2 ? 32'd0 : {imag_entry, real_entry};
    rounded_saturated_q <= real_saturated | imag_saturated;
    pivot_hold_q <= rounded_q;
    pivot_saturated_q <= rounded_saturated_q;
  end

  assign result_pivot = pivot_hold_q;
  assign result_other = rounded_q;
  assign result_saturated = result_valid & (pivot_saturated_q | rounded_saturated_q);

  // one pair every two cycles
  always_ff @(posedge clk) begin
    if (rst_sync_n && pair_valid) begin
      assert (!valid_pipe[0])
        else $error("qrd_rot_cell: pairs presented in consecutive cycles");
    end
  end

endmodule
