// Kirkconnel-RTDC chip: pad ring around the core
module kirkconnel_chip (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         cam_clk,
  input  wire  [15:0] cam_data,
  input  wire         cam_fval,
  input  wire         cam_lval,
  input  wire         cam_dval,

  output logic        host_clk,
  output logic [15:0] host_data,
  output logic        host_valid,
  input  wire         host_ready,

  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output logic        spi_miso,

  input  wire         tap_tck,
  input  wire         tap_tms,
  input  wire         tap_tdi,
  output logic        tap_tdo,
  input  wire         tap_trst_n
);

  // core side of the signal pads
  logic        core_clk_core;
  logic        rst_n_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic        cam_clk_core;
  logic        cam_fval_core;
  logic        cam_lval_core;
  logic        cam_dval_core;
  logic        host_ready_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        tap_tck_core;
  logic        tap_tms_core;
  logic        tap_tdi_core;
  logic        tap_trst_n_core;
  logic        host_clk_core;
  logic        host_valid_core;
  logic        spi_miso_core;
  logic        tap_tdo_core;
  logic [15:0] cam_data_core;
  logic [15:0] host_data_core;

  // input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_cam_clk (
    .pad (cam_clk),
    .p2c (cam_clk_core)
  );

  sg13g2_IOPadIn u_pad_cam_fval (
    .pad (cam_fval),
    .p2c (cam_fval_core)
  );

  sg13g2_IOPadIn u_pad_cam_lval (
    .pad (cam_lval),
    .p2c (cam_lval_core)
  );

  sg13g2_IOPadIn u_pad_cam_dval (
    .pad (cam_dval),
    .p2c (cam_dval_core)
  );

  sg13g2_IOPadIn u_pad_host_ready (
    .pad (host_ready),
    .p2c (host_ready_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_tap_tck (
    .pad (tap_tck),
    .p2c (tap_tck_core)
  );

  sg13g2_IOPadIn u_pad_tap_tms (
    .pad (tap_tms),
    .p2c (tap_tms_core)
  );

  sg13g2_IOPadIn u_pad_tap_tdi (
    .pad (tap_tdi),
    .p2c (tap_tdi_core)
  );

  sg13g2_IOPadIn u_pad_tap_trst_n (
    .pad (tap_trst_n),
    .p2c (tap_trst_n_core)
  );

  for (genvar i = 0; i < 16; i++) begin : g_cam_data
    sg13g2_IOPadIn u_pad (
      .pad (cam_data[i]),
      .p2c (cam_data_core[i])
    );
  end

  // output pads
  sg13g2_IOPadOut16mA u_pad_host_clk (
    .pad (host_clk),
    .c2p (host_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_host_valid (
    .pad (host_valid),
    .c2p (host_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_tap_tdo (
    .pad (tap_tdo),
    .c2p (tap_tdo_core)
  );

  for (genvar i = 0; i < 16; i++) begin : g_host_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (host_data[i]),
      .c2p (host_data_core[i])
    );
  end

  // core supply pads
  for (genvar i = 0; i < 6; i++) begin : g_core_supply
    (* keep *) sg13g2_IOPadVdd u_pad_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_vss ();
  end

  // I/O supply pads
  for (genvar i = 0; i < 4; i++) begin : g_io_supply
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss ();
  end

  kirkconnel_core u_core (
    .core_clk   (core_clk_core),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .cam_clk    (cam_clk_core),
    .cam_data   (cam_data_core),
    .cam_fval   (cam_fval_core),
    .cam_lval   (cam_lval_core),
    .cam_dval   (cam_dval_core),
    .host_clk   (host_clk_core),
    .host_data  (host_data_core),
    .host_valid (host_valid_core),
    .host_ready (host_ready_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .tap_tck    (tap_tck_core),
    .tap_tms    (tap_tms_core),
    .tap_tdi    (tap_tdi_core),
    .tap_tdo    (tap_tdo_core),
    .tap_trst_n (tap_trst_n_core)
  );

endmodule
