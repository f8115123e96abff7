// Back-substitution control. For rows 15 down to 0 we stream the terms R[i][k] x_k from k = 63
// down to i+1 into the multiply-accumulate unit. A read walker fetches each row's reciprocal and
// right-hand side, then every finished-row word and host-vector word in the order the terms use
// them, into two small queues; the term issue pairs them up, taking x_k below 16 from our own
// earlier results. The 16 results then go back to the store as eight words.
module qrd_solve (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        solve_start,
  output logic        solve_done,

  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  output logic [7:0]  read_tag,
  input  logic        read_grant,
  input  logic        return_valid,
  input  logic [7:0]  return_tag,
  input  logic [63:0] return_data,

  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  output logic        evt_saturation
);

  import qrd_pkg::*;

  localparam logic [1:0] TAG_ROW    = 2'd0;
  localparam logic [1:0] TAG_VECTOR = 2'd1;
  localparam logic [1:0] TAG_RECIP  = 2'd2;
  localparam logic [1:0] TAG_RHS    = 2'd3;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_RECIP,
    WALK_RHS,
    WALK_TERMS
  } walk_t;

  // Read walker
  walk_t      walk_q;
  logic [3:0] walk_row_q;
  logic [5:0] walk_k_q;
  logic       walk_vector_done_q;
  logic       need_row;
  logic       need_vector;
  logic [8:0] row_address;
  logic [8:0] vector_address;
  logic [8:0] walk_address;
  logic [1:0] walk_tag;
  logic       walk_want;
  logic       walk_step;
  logic [5:0] walk_offset;
  logic [2:0] row_credit_q;
  logic [2:0] vector_credit_q;
  logic       setup_room;

  assign walk_offset = walk_k_q - {2'd0, walk_row_q};
  assign need_row = walk_k_q == 6'd63 || walk_offset[0];
  assign need_vector = walk_k_q >= 6'd16 && walk_k_q[0];
  assign row_address = finished_row_base(walk_row_q) + {4'd0, walk_offset[5:1]};
  assign vector_address = F_VECTOR_BASE + {4'd0, walk_k_q[5:1]};

  always_comb begin
    walk_want    = 1'b0;
    walk_address = '0;
    walk_tag     = TAG_ROW;
    case (walk_q)
      WALK_RECIP: begin
        walk_want    = setup_room;
        walk_address = F_RECIP_BASE + {5'd0, walk_row_q[3:1]};
        walk_tag     = TAG_RECIP;
      end
      WALK_RHS: begin
        walk_want    = 1'b1;
        walk_address = F_VECTOR_BASE + {5'd0, walk_row_q[3:1]};
        walk_tag     = TAG_RHS;
      end
      WALK_TERMS: begin
        if (need_row && !walk_vector_done_q) begin
          walk_want    = row_credit_q != '0;
          walk_address = row_address;
          walk_tag     = TAG_ROW;
        end else if (need_vector) begin
          walk_want    = vector_credit_q != '0;
          walk_address = vector_address;
          walk_tag     = TAG_VECTOR;
        end else begin
          walk_want = 1'b0;
        end
      end
      default: begin
        walk_want = 1'b0;
      end
    endcase
  end

  assign read_valid   = walk_want;
  assign read_bank    = walk_address[0];
  assign read_address = walk_address[8:1];
  assign read_tag     = {6'd0, walk_tag};
  assign walk_step    = walk_want && read_grant;

  // Where a term needs a new word of both kinds, the row word is read first and
  // walk_vector_done_q marks the vector word as next.
  logic walk_skip;

  assign walk_skip = walk_q == WALK_TERMS && !(need_row && !walk_vector_done_q) && !need_vector;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      walk_q             <= WALK_IDLE;
      walk_row_q         <= '0;
      walk_k_q           <= '0;
      walk_vector_done_q <= 1'b0;
    end else begin
      case (walk_q)
        WALK_IDLE: begin
          if (solve_start) begin
            walk_q     <= WALK_RECIP;
            walk_row_q <= 4'd15;
          end
        end
        WALK_RECIP: begin
          if (walk_step) begin
            walk_q <= WALK_RHS;
          end
        end
        WALK_RHS: begin
          if (walk_step) begin
            walk_q             <= WALK_TERMS;
            walk_k_q           <= 6'd63;
            walk_vector_done_q <= 1'b0;
          end
        end
        WALK_TERMS: begin
          if ((walk_step && walk_tag == TAG_ROW && need_vector)) begin
            walk_vector_done_q <= 1'b1;
          end else if (walk_step || walk_skip) begin
            walk_vector_done_q <= 1'b0;
            if (walk_k_q == {2'd0, walk_row_q} + 6'd1) begin
              if (walk_row_q == 4'd0) begin
                walk_q <= WALK_IDLE;
              end else begin
                walk_q     <= WALK_RECIP;
                walk_row_q <= walk_row_q - 4'd1;
              end
            end else begin
              walk_k_q <= walk_k_q - 6'd1;
            end
          end
        end
        default: begin
          walk_q <= WALK_IDLE;
        end
      endcase
    end
  end

  // Queues of returned words
  logic [63:0] row_word_q [4];
  logic [63:0] vector_word_q [4];
  logic [1:0]  row_write_q;
  logic [1:0]  row_read_q;
  logic [1:0]  vector_write_q;
  logic [1:0]  vector_read_q;
  logic [2:0]  row_count_q;
  logic [2:0]  vector_count_q;
  logic        row_pop;
  logic        vector_pop;
  logic        row_push;
  logic        vector_push;
  logic [18:0] recip_q;
  logic [31:0] rhs_q;
  logic        recip_valid_q;
  logic        rhs_valid_q;
  logic        setup_taken;

  assign row_push    = return_valid && return_tag[1:0] == TAG_ROW;
  assign vector_push = return_valid && return_tag[1:0] == TAG_VECTOR;
  assign setup_room  = !recip_valid_q && !rhs_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      row_write_q     <= '0;
      row_read_q      <= '0;
      vector_write_q  <= '0;
      vector_read_q   <= '0;
      row_count_q     <= '0;
      vector_count_q  <= '0;
      row_credit_q    <= 3'd4;
      vector_credit_q <= 3'd4;
      recip_valid_q   <= 1'b0;
      rhs_valid_q     <= 1'b0;
      recip_q         <= '0;
      rhs_q           <= '0;
    end else begin
      if (row_push) begin
        row_write_q <= row_write_q + 2'd1;
      end
      if (row_pop) begin
        row_read_q <= row_read_q + 2'd1;
      end
      if (vector_push) begin
        vector_write_q <= vector_write_q + 2'd1;
      end
      if (vector_pop) begin
        vector_read_q <= vector_read_q + 2'd1;
      end
      row_count_q <= row_count_q + (row_push ? 3'd1 : 3'd0) - (row_pop ? 3'd1 : 3'd0);
      vector_count_q <= vector_count_q + (vector_push ? 3'd1 : 3'd0) - (vector_pop ? 3'd1 : 3'd0);
      row_credit_q <= row_credit_q - (walk_step && walk_tag == TAG_ROW ? 3'd1 : 3'd0) + (row_pop ? 3'd1 : 3'd0);
      vector_credit_q <= vector_credit_q - (walk_step && walk_tag == TAG_VECTOR ? 3'd1 : 3'd0)
                         + (vector_pop ? 3'd1 : 3'd0);
      if (return_valid && return_tag[1:0] == TAG_RECIP) begin
        recip_valid_q <= 1'b1;
        recip_q       <= walk_row_q[0] ? {return_data[51:48], return_data[46:32]} : {return_data[19:16], return_data[14:0]};
      end
      if (return_valid && return_tag[1:0] == TAG_RHS) begin
        rhs_valid_q <= 1'b1;
        rhs_q       <= walk_row_q[0] ? return_data[63:32] : return_data[31:0];
      end
      if (setup_taken) begin
        recip_valid_q <= 1'b0;
        rhs_valid_q   <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic [63:0] row_data_q;
    logic [63:0] vector_data_q;
    logic        row_load;
    logic        vector_load;
    logic        row_clk;
    logic        vector_clk;

    assign row_load    = row_push && row_write_q == 2'(e);
    assign vector_load = vector_push && vector_write_q == 2'(e);

    qrd_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (row_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    qrd_clock_gate u_vector_gate (
      .clk        (clk),
      .enable     (vector_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (vector_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data_q <= return_data;
    end

    always_ff @(posedge vector_clk) begin
      vector_data_q <= return_data;
    end

    assign row_word_q[e]    = row_data_q;
    assign vector_word_q[e] = vector_data_q;
  end

  // Term issue
  logic        issuing_q;
  logic [3:0]  term_row_q;
  logic [5:0]  term_k_q;
  logic [31:0] result_q [16];
  logic [15:0] result_valid_q;
  logic [3:0]  result_row_q;
  logic        term_go;
  logic        term_first;
  logic        term_last;
  logic        term_odd;
  logic [31:0] term_coefficient;
  logic [31:0] term_solution;
  logic        solution_ready;

  assign term_odd = term_k_q[0] ^ term_row_q[0];
  assign term_first = term_k_q == 6'd63;
  assign term_last = term_k_q == {2'd0, term_row_q} + 6'd1;
  assign term_coefficient = term_odd ? row_word_q[row_read_q][63:32] : row_word_q[row_read_q][31:0];
  assign term_solution = term_k_q >= 6'd16 ? (term_k_q[0] ? vector_word_q[vector_read_q][63:32]
                                                           : vector_word_q[vector_read_q][31:0])
                                           : result_q[term_k_q[3:0]];
  assign solution_ready = term_k_q >= 6'd16 ? vector_count_q != '0 : result_valid_q[term_k_q[3:0]];
  assign term_go = issuing_q && row_count_q != '0 && solution_ready
                   && (!term_first || (recip_valid_q && rhs_valid_q));
  assign setup_taken = term_go && term_first;
  assign row_pop = term_go && (!term_odd || term_last);
  assign vector_pop = term_go && term_k_q >= 6'd16 && !term_k_q[0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issuing_q  <= 1'b0;
      term_row_q <= '0;
      term_k_q   <= '0;
    end else begin
      if (solve_start) begin
        issuing_q  <= 1'b1;
        term_row_q <= 4'd15;
        term_k_q   <= 6'd63;
      end else if (term_go) begin
        if (term_last) begin
          term_k_q <= 6'd63;
          if (term_row_q == 4'd0) begin
            issuing_q <= 1'b0;
          end else begin
            term_row_q <= term_row_q - 4'd1;
          end
        end else begin
          term_k_q <= term_k_q - 6'd1;
        end
      end
    end
  end

  // Multiply-accumulate unit
  logic        mac_valid_q;
  logic        mac_first_q;
  logic        mac_last_q;
  logic [31:0] mac_coefficient_q;
  logic [31:0] mac_solution_q;
  logic [31:0] mac_rhs_q;
  logic [14:0] mac_mantissa_q;
  logic [3:0]  mac_shift_q;
  logic        mac_clk;
  logic        result_valid;
  logic [31:0] result_solution;
  logic        result_saturated;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mac_valid_q <= 1'b0;
      mac_first_q <= 1'b0;
      mac_last_q  <= 1'b0;
    end else begin
      mac_valid_q <= term_go;
      mac_first_q <= term_go && term_first;
      mac_last_q  <= term_go && term_last;
    end
  end

  qrd_clock_gate u_mac_gate (
    .clk        (clk),
    .enable     (term_go | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_coefficient_q <= term_coefficient;
    mac_solution_q    <= term_solution;
    if (term_first) begin
      mac_rhs_q      <= rhs_q;
      mac_mantissa_q <= recip_q[14:0];
      mac_shift_q    <= recip_q[18:15];
    end
  end

  qrd_backsub u_backsub (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .term_valid        (mac_valid_q),
    .term_first        (mac_first_q),
    .term_last         (mac_last_q),
    .term_coefficient  (mac_coefficient_q),
    .term_solution     (mac_solution_q),
    .row_rhs           (mac_rhs_q),
    .row_recip_mantissa(mac_mantissa_q),
    .row_recip_shift   (mac_shift_q),
    .result_valid      (result_valid),
    .result_solution   (result_solution),
    .result_saturated  (result_saturated)
  );

  // Results
  logic [3:0] write_word_q;
  logic       writing_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_valid_q <= '0;
      result_row_q   <= '0;
      writing_q      <= 1'b0;
      write_word_q   <= '0;
      solve_done     <= 1'b0;
      evt_saturation <= 1'b0;
    end else begin
      solve_done     <= 1'b0;
      evt_saturation <= result_valid && result_saturated;
      if (solve_start) begin
        result_valid_q <= '0;
        result_row_q   <= 4'd15;
      end else if (result_valid) begin
        result_valid_q[result_row_q] <= 1'b1;
        result_row_q                 <= result_row_q - 4'd1;
        if (result_row_q == 4'd0) begin
          writing_q    <= 1'b1;
          write_word_q <= '0;
        end
      end
      if (writing_q && write_grant) begin
        if (write_word_q == 4'd7) begin
          writing_q  <= 1'b0;
          solve_done <= 1'b1;
        end else begin
          write_word_q <= write_word_q + 4'd1;
        end
      end
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_result
    logic [31:0] value_q;
    logic        result_load;
    logic        result_clk;

    assign result_load = result_valid && result_row_q == 4'(r);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (result_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value_q <= result_solution;
    end

    assign result_q[r] = value_q;
  end

  assign write_valid   = writing_q;
  assign write_bank    = write_word_q[0];
  assign write_address = 8'((F_RESULT_BASE + {5'd0, write_word_q[2:0]}) >> 1);
  assign write_data    = {result_q[{write_word_q[2:0], 1'b1}], result_q[{write_word_q[2:0], 1'b0}]};

endmodule
