// Scan shift and capture through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, LENGTH, LOCKUPS and the state of every chain element, in chain order
  `include "scan_chains.svh"

  localparam int FLUSH = 64;
  localparam int SHIFT_CYCLES = MAX_LENGTH + FLUSH;

  logic        clock = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] cam_data = '0;
  wire  [15:0] host_data;
  wire         host_clk;
  wire         host_valid;
  wire         spi_miso;
  wire         tap_tdo;

  // Both scanned clocks come from one 25 MHz tester clock
  kirkconnel_chip dut (
    .core_clk   (clock),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .cam_clk    (clock),
    .cam_data   (cam_data),
    .cam_fval   (1'b0),
    .cam_lval   (1'b0),
    .cam_dval   (1'b0),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (1'b0),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .tap_tck    (1'b0),
    .tap_tms    (1'b1),
    .tap_tdi    (1'b0),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (1'b0)
  );

  always #20 clock = ~clock;

  bit pattern [CHAINS][SHIFT_CYCLES];
  bit captured [CHAINS][MAX_LENGTH];
  int shift_errors [CHAINS];
  int load_errors [CHAINS];
  int unload_errors [CHAINS];
  int shift_bits;
  int load_bits;
  int unload_bits;
  int changed;
  int seed;
  int failures;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < SHIFT_CYCLES; t++) begin
        pattern[c][t] = 1'($urandom());
      end
    end

    // Test mode takes every internal reset straight from the pin
    repeat (2) @(negedge clock);
    rst_n = 1'b1;

    // Shift: after edge t + 1, element j of chain c holds pattern bit t - j. The output is checked
    // from the first bit through, and every element once all chains are full.
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        cam_data[c] = pattern[c][t];
      end
      @(posedge clock);
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= LENGTH[c]) begin
          shift_bits++;
          if (host_data[c] !== pattern[c][t + 1 - LENGTH[c]]) begin
            if (shift_errors[c] < 4) begin
              $display("chain %0d: output %b after edge %0d, expected %b", c, host_data[c], t + 1,
                       pattern[c][t + 1 - LENGTH[c]]);
            end
            shift_errors[c]++;
          end
        end
        if (t + 1 >= MAX_LENGTH) begin
          for (int j = 0; j < LENGTH[c]; j++) begin
            load_bits++;
            if (state[c][j] !== pattern[c][t - j]) begin
              if (load_errors[c] < 4) begin
                $display("chain %0d: element %0d holds %b after edge %0d, expected %b", c, j,
                         state[c][j], t + 1, pattern[c][t - j]);
              end
              load_errors[c]++;
            end
          end
        end
      end
    end

    // Capture: one cycle with the functional inputs
    scan_en = 1'b0;
    @(posedge clock);
    @(negedge clock);
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < LENGTH[c]; j++) begin
        captured[c][j] = state[c][j];
        if (captured[c][j] != pattern[c][SHIFT_CYCLES - 1 - j]) begin
          changed++;
        end
      end
    end

    // Unload: the last element comes out first
    for (int k = 0; k < MAX_LENGTH; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k < LENGTH[c]) begin
          unload_bits++;
          if (host_data[c] !== captured[c][LENGTH[c] - 1 - k]) begin
            if (unload_errors[c] < 4) begin
              $display("chain %0d: unloaded %b for element %0d, captured %b", c, host_data[c],
                       LENGTH[c] - 1 - k, captured[c][LENGTH[c] - 1 - k]);
            end
            unload_errors[c]++;
          end
        end
        cam_data[c] = 1'b0;
      end
      @(posedge clock);
      @(negedge clock);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d lockup latches, errors: shift %0d, load %0d, unload %0d", c,
               LENGTH[c], LOCKUPS[c], shift_errors[c], load_errors[c], unload_errors[c]);
      failures += shift_errors[c] + load_errors[c] + unload_errors[c];
    end
    $display("capture changed %0d of the loaded flops", changed);
    $display("bits compared: shift %0d, load %0d, unload %0d", shift_bits, load_bits, unload_bits);
    if (failures != 0 || changed == 0) begin
      $fatal(1, "scan shift simulation failed: %0d errors", failures);
    end
    $display("scan shift simulation passed");
    $finish;
  end

endmodule
