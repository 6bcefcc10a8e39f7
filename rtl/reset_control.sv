// Reset distribution for the core, pixel and host domains. Every reset is
// asserted at once and released on its own clock, and in test mode each one
// follows the rst_n pin directly so that scan shift resets nothing.
module reset_control (
  input  logic core_clk,
  input  logic cam_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic camera_reset,
  input  logic bist_hold,
  output logic core_rst_n,
  output logic pipe_rst_n,
  output logic host_rst,
  output logic cam_rst_n,
  output logic fifo_read_rst_n
);

  // functional requests, ignored in test mode
  logic hold_request;
  logic camera_request;

  assign hold_request   = bist_hold & ~test_mode;
  assign camera_request = camera_reset & ~test_mode;

  // core domain
  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_pipe_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n & ~hold_request),
    .test_mode (test_mode),
    .rst_n_out (pipe_rst_n)
  );

  reset_synchronizer u_fifo_read_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n & ~hold_request & ~camera_request),
    .test_mode (test_mode),
    .rst_n_out (fifo_read_rst_n)
  );

  // pixel domain
  reset_synchronizer u_cam_reset (
    .clk       (cam_clk),
    .rst_n_in  (rst_n & ~hold_request & ~camera_request),
    .test_mode (test_mode),
    .rst_n_out (cam_rst_n)
  );

  // host_if takes a synchronous reset, so bist_hold joins ~rst_n ahead of the
  // two plain flops. bist_hold is cleared asynchronously with core_rst_n, when
  // ~rst_n is already high, so host_rst never drops between a BIST and a reset.
  logic host_reset_level;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_host_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~rst_n | hold_request),
    .q     (host_reset_level)
  );

  assign host_rst = test_mode ? ~rst_n : host_reset_level;

endmodule
