// Reset synchronizer against its edge counts, with the pin moved at many phases of the clock
`timescale 1ns/1ps

module reset_sync_tb;

  localparam int PHASES = 52;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;
  logic reset_in_n = 1'b0;
  logic reset_sync_n;

  longint  edges = 0;
  realtime edge_time = 0.0;
  longint  pin_edges = 0;
  logic    checking = 1'b0;
  int      changes = 0;
  int      trials = 0;
  int      errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    edges++;
    edge_time = $realtime;
  end

  qrd_reset_sync dut (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (reset_in_n),
    .reset_sync_n(reset_sync_n)
  );

  // Offsets from the rising edge in ns, from 1 ps after it to 1 ps before the next one
  function automatic real phase_offset(int phase);
    if (phase == 0) begin
      return 0.001;
    end
    if (phase == PHASES - 1) begin
      return 0.999;
    end
    return 0.02 * real'(phase - 1) + 0.01;
  endfunction

  // Output checks in func mode
  always @(reset_sync_n) begin
    if (checking && !scan_mode) begin
      longint after;
      changes++;
      after = edges - pin_edges;
      if ($realtime != edge_time) begin
        $display("mismatch: reset_sync_n went %b at %0.3f ns, between clock edges", reset_sync_n, $realtime);
        errors++;
      end
      if (reset_in_n) begin
        if (!reset_sync_n || after < 4 || after > 5) begin
          $display("mismatch: reset_sync_n went %b on edge %0d after the pin rose", reset_sync_n, after);
          errors++;
        end
      end else begin
        if (reset_sync_n || after < 2 || after > 3) begin
          $display("mismatch: reset_sync_n went %b on edge %0d after the pin fell", reset_sync_n, after);
          errors++;
        end
      end
    end
  end

  // Pin change at an offset after the next rising edge
  task automatic move_pin(logic level, real offset);
    @(posedge clk);
    #(offset);
    pin_edges = edges;
    changes = 0;
    reset_in_n = level;
  endtask

  task automatic expect_settled(logic level, string what);
    if (reset_sync_n !== level || changes != 1) begin
      $display("mismatch: after the pin %s, reset_sync_n is %b with %0d changes", what, reset_sync_n, changes);
      errors++;
    end
  endtask

  initial begin
    // leave the power-up state
    repeat (4) @(posedge clk);
    reset_in_n = 1'b1;
    repeat (8) @(posedge clk);
    if (reset_sync_n !== 1'b1) begin
      $display("mismatch: reset_sync_n is %b after power-up", reset_sync_n);
      errors++;
    end
    checking = 1'b1;

    // func mode, every fall phase against six rise phases
    for (int fall = 0; fall < PHASES; fall++) begin
      for (int step = 0; step < 6; step++) begin
        int rise;
        rise = (fall + 9 * step) % PHASES;
        trials++;

        move_pin(1'b0, phase_offset(fall));
        repeat (3 + step) @(posedge clk);
        #0.1;
        expect_settled(1'b0, "fell");

        move_pin(1'b1, phase_offset(rise));
        repeat (7) @(posedge clk);
        #0.1;
        expect_settled(1'b1, "rose");
      end
    end

    // shift mode, where the output follows the pin at once
    checking = 1'b0;
    scan_mode = 1'b1;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int level = 0; level < 2; level++) begin
        @(posedge clk);
        #(phase_offset(phase));
        reset_in_n = level[0];
        #0.001;
        if (reset_sync_n !== reset_in_n) begin
          $display("mismatch: in shift mode reset_sync_n is %b with the pin at %b", reset_sync_n, reset_in_n);
          errors++;
        end
        trials++;
      end
    end

    $display("%s reset_sync: %0d trials, %0d errors", errors == 0 ? "PASS" : "FAIL", trials, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
