// Phase multiplier: multiplies both entries of a finished-row word by conj(p).
// Four multipliers take the low entry in the first cycle and the high entry
// in the second, so a word can be presented every other cycle. With the
// identity flag the entries pass through exactly.

module qrd_phase_mul (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [23:0] word_phase,
  input  logic        word_phase_one,
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_saturated
);

  localparam int SUM_WIDTH = 32;
  localparam int FRACTION = 11;
  localparam logic signed [15:0] ENTRY_MAX = 16'sd32767;

  logic       input_clk;
  logic       pipe_clk;
  logic [4:0] valid_pipe;
  logic       second;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], word_valid};
    end
  end

  assign second = valid_pipe[1];
  assign result_valid = valid_pipe[4];

  qrd_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (word_valid | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  qrd_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     ((|valid_pipe[3:0]) | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  // operand registers
  logic [63:0] data_q;
  logic [23:0] phase_q;
  logic        phase_one_q;

  always_ff @(posedge input_clk) begin
    data_q <= word_data;
    phase_q <= word_phase;
    phase_one_q <= word_phase_one;
  end

  // operand select; the identity phase is 2048 + 0i, which is exact
  logic [31:0]        entry;
  logic signed [15:0] entry_real;
  logic signed [15:0] entry_imag;
  logic signed [12:0] p_real;
  logic signed [12:0] p_imag;
  logic signed [15:0] real_a [2];
  logic signed [12:0] real_b [2];
  logic signed [15:0] imag_a [2];
  logic signed [12:0] imag_b [2];

  assign entry = second ? data_q[63:32] : data_q[31:0];
  assign entry_real = signed'(entry[15:0]);
  assign entry_imag = signed'(entry[31:16]);
  assign p_real = phase_one_q ? 13'sd2048 : 13'(signed'(phase_q[11:0]));
  assign p_imag = phase_one_q ? 13'sd0 : 13'(signed'(phase_q[23:12]));

  always_comb begin
    real_a[0] = entry_real;
    real_b[0] = p_real;
    real_a[1] = entry_imag;
    real_b[1] = p_imag;
    imag_a[0] = entry_imag;
    imag_b[0] = p_real;
    imag_a[1] = entry_real;
    imag_b[1] = -p_imag;
  end

  logic signed [SUM_WIDTH-FRACTION-1:0] real_sum;
  logic signed [SUM_WIDTH-FRACTION-1:0] imag_sum;

  qrd_dot #(
    .TERMS    (2),
    .A_WIDTH  (16),
    .B_WIDTH  (13),
    .SPLIT    (6),
    .SUM_WIDTH(SUM_WIDTH),
    .DROP     (FRACTION)
  ) u_real_dot (
    .clk   (pipe_clk),
    .a     (real_a),
    .b     (real_b),
    .addend(SUM_WIDTH'(1024)),
    .sum   (real_sum)
  );

  qrd_dot #(
    .TERMS    (2),
    .A_WIDTH  (16),
    .B_WIDTH  (13),
    .SPLIT    (6),
    .SUM_WIDTH(SUM_WIDTH),
    .DROP     (FRACTION)
  ) u_imag_dot (
    .clk   (pipe_clk),
    .a     (imag_a),
    .b     (imag_b),
    .addend(SUM_WIDTH'(1024)),
    .sum   (imag_sum)
  );

  // saturate, except on the identity path so that -32768 passes unchanged
  logic                                 exact_stage1;
  logic                                 exact_stage2;
  logic signed [15:0]                   real_entry;
  logic signed [15:0]                   imag_entry;
  logic                                 real_saturated;
  logic                                 imag_saturated;

  always_comb begin
    real_saturated = 1'b0;
    imag_saturated = 1'b0;
    real_entry = real_sum[15:0];
    imag_entry = imag_sum[15:0];
    if (!exact_stage2) begin
      if (real_sum > (SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
        real_entry = ENTRY_MAX;
        real_saturated = 1'b1;
      end else if (real_sum < -(SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
        real_entry = -ENTRY_MAX;
        real_saturated = 1'b1;
      end
      if (imag_sum > (SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
        imag_entry = ENTRY_MAX;
        imag_saturated = 1'b1;
      end else if (imag_sum < -(SUM_WIDTH-FRACTION)'(ENTRY_MAX)) begin
        imag_entry = -ENTRY_MAX;
        imag_saturated = 1'b1;
      end
    end
  end

  logic [31:0] rounded_q;
  logic        rounded_saturated_q;
  logic [31:0] low_hold_q;
  logic        low_saturated_q;

  always_ff @(posedge pipe_clk) begin
    exact_stage1 <= phase_one_q;
    exact_stage2 <= exact_stage1;
    rounded_q <= {imag_entry, real_entry};
    rounded_saturated_q <= real_saturated | imag_saturated;
    low_hold_q <= rounded_q;
    low_saturated_q <= rounded_saturated_q;
  end

  assign result_data = {rounded_q, low_hold_q};
  assign result_saturated = result_valid & (low_saturated_q | rounded_saturated_q);

  // one word every two cycles
  always_ff @(posedge clk) begin
    if (rst_sync_n && word_valid) begin
      assert (!valid_pipe[0])
        else $error("qrd_phase_mul: words presented in consecutive cycles");
    end
  end

endmodule
