`timescale 1ns / 1ps

// Known outputs after reset, from registers that start unknown
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real CAM_PERIOD_NS = 16.666;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_FROM_CYCLES = 0;
  localparam int RUN_CYCLES = 400;
  localparam int HOLDOFF_HOST_CYCLES = 4;
  localparam int MAX_REPORTS = 10;

  logic        core_clk = 1'b0;
  logic        cam_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_n;
  logic        tap_trst_n;
  wire         host_clk;
  wire  [15:0] host_data;
  wire         host_valid;
  wire         spi_miso;
  wire         tap_tdo;

  kirkconnel_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .cam_clk    (cam_clk),
    .cam_data   (16'h0000),
    .cam_fval   (1'b0),
    .cam_lval   (1'b0),
    .cam_dval   (1'b0),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (1'b1),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .tap_tck    (tap_tck),
    .tap_tms    (1'b0),
    .tap_tdi    (1'b0),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n)
  );

  // The reset pins are unknown for the first picosecond and then low, so that every asynchronous
  // reset sees a falling edge, which a value set at time 0 would not give.
  initial begin
    #0.001;
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
  end

  // clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(CAM_PERIOD_NS / 2.0) cam_clk = ~cam_clk;
  always #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;

  // Outputs are sampled in the middle of each core cycle, where every core register output has
  // settled after the rising edge. The reset pins are released at the falling core_clk edge after
  // RESET_CYCLES rising ones, and that sample is cycle 0.
  int  reset_count;
  int  cycle = -1;
  int  unknowns;
  int  samples;
  int  host_clk_rises;
  bit  previous_host_clk;
  bit  previous_host_valid;

  task automatic report_unknown(input string pin, input string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $error("cycle %0d after release: %s is %s", cycle, pin, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (cycle < 0) begin
      reset_count++;
      if (reset_count == RESET_CYCLES) begin
        rst_n <= 1'b1;
        tap_trst_n <= 1'b1;
        cycle = 0;
      end
    end else begin
      cycle++;
    end

    if (cycle >= CHECK_FROM_CYCLES) begin
      samples++;
      if ($isunknown(host_clk)) report_unknown("host_clk", $sformatf("%b", host_clk));
      if ($isunknown(host_valid)) report_unknown("host_valid", $sformatf("%b", host_valid));
      if ($isunknown(host_data)) report_unknown("host_data", $sformatf("%b", host_data));
      if ($isunknown(spi_miso)) report_unknown("spi_miso", $sformatf("%b", spi_miso));
      if ($isunknown(tap_tdo)) report_unknown("tap_tdo", $sformatf("%b", tap_tdo));

      // The host takes host_valid as it was before each rising host_clk
      if (samples > 1 && host_clk === 1'b1 && !previous_host_clk) begin
        host_clk_rises++;
        if (host_clk_rises <= HOLDOFF_HOST_CYCLES && previous_host_valid) begin
          unknowns++;
          $error("host_valid not low before host_clk rise %0d after release", host_clk_rises);
        end
      end
      previous_host_clk = host_clk === 1'b1;
      previous_host_valid = host_valid !== 1'b0;
    end

    if (cycle == RUN_CYCLES) begin
      if (host_clk_rises < HOLDOFF_HOST_CYCLES) begin
        unknowns++;
        $error("host_clk rose only %0d times after release", host_clk_rises);
      end
      if (unknowns != 0) begin
        $fatal(1, "reset X check failed: %0d errors in %0d samples", unknowns, samples);
      end
      $display("reset X check passed: %0d samples from core cycle %0d after release, %0d host_clk cycles",
               samples, CHECK_FROM_CYCLES, host_clk_rises);
      $finish;
    end
  end

  // tap_tdo changes on the falling tap_tck edge, so it is also taken at each rising one
  always @(posedge tap_tck) begin
    if (cycle >= CHECK_FROM_CYCLES && $isunknown(tap_tdo)) begin
      report_unknown("tap_tdo at tap_tck rise", $sformatf("%b", tap_tdo));
    end
  end

endmodule
