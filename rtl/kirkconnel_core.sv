// Kirkconnel-RTDC core: units, memories and test logic inside the pad ring
module kirkconnel_core
  import kirkconnel_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        cam_clk,
  input  logic [15:0] cam_data,
  input  logic        cam_fval,
  input  logic        cam_lval,
  input  logic        cam_dval,

  output logic        host_clk,
  output logic [15:0] host_data,
  output logic        host_valid,
  input  logic        host_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n
);

  // resets
  logic core_rst_n;
  logic pipe_rst_n;
  logic host_rst;
  logic cam_rst_n;
  logic fifo_read_rst_n;
  logic camera_reset;
  logic bist_hold;

  reset_control u_reset_control (
    .core_clk        (core_clk),
    .cam_clk         (cam_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .camera_reset    (camera_reset),
    .bist_hold       (bist_hold),
    .core_rst_n      (core_rst_n),
    .pipe_rst_n      (pipe_rst_n),
    .host_rst        (host_rst),
    .cam_rst_n       (cam_rst_n),
    .fifo_read_rst_n (fifo_read_rst_n)
  );

  // settings and status
  logic        enable;
  logic [7:0]  threshold;
  logic [14:0] min_area;
  logic [7:0]  link_distance;
  logic        fifo_overflow_toggle;
  logic        background_valid;
  logic        trailer_committed;
  logic        queue_room_low;
  logic        frame_drop;
  logic [15:0] frame_cycles;
  logic [15:0] max_frame_cycles;
  logic        max_frame_cycles_clear;
  logic        bist_done;
  logic        bist_running;
  logic [9:0]  bist_pass;

  spi_regs u_spi_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .enable               (enable),
    .camera_reset         (camera_reset),
    .threshold            (threshold),
    .min_area             (min_area),
    .link_distance        (link_distance),
    .fifo_overflow_toggle (fifo_overflow_toggle),
    .fifo_overflow_rst_n  (fifo_read_rst_n),
    .background_valid     (background_valid),
    .trailer_committed    (trailer_committed),
    .frame_drop           (frame_drop),
    .frame_cycles         (frame_cycles),
    .max_frame_cycles     (max_frame_cycles),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .max_frame_cycles_clear (max_frame_cycles_clear),
    .queue_room_low       (queue_room_low)
  );

  // camera capture and pixel FIFO
  logic        fifo_write;
  logic [17:0] fifo_write_data;
  logic        fifo_read_valid;
  logic [17:0] fifo_read_data;
  logic        fifo_read_ready;

  cam_if u_cam_if (
    .clk        (cam_clk),
    .rst_n      (cam_rst_n),
    .cam_data   (cam_data),
    .cam_fval   (cam_fval),
    .cam_lval   (cam_lval),
    .cam_dval   (cam_dval),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data)
  );

  pixel_fifo u_pixel_fifo (
    .write_clk       (cam_clk),
    .write_rst_n     (cam_rst_n),
    .write           (fifo_write),
    .write_data      (fifo_write_data),
    .overflow_toggle (fifo_overflow_toggle),
    .read_clk        (core_clk),
    .read_rst_n      (fifo_read_rst_n),
    .read_valid      (fifo_read_valid),
    .read_data       (fifo_read_data),
    .read_ready      (fifo_read_ready)
  );

  // front end with the background memories
  logic [3:0]       bg_request;
  logic             bg_write;
  logic [8:0]       bg_address;
  logic [63:0]      bg_write_data;
  logic [3:0][63:0] bg_read_data;

  logic        fe_free;
  logic        fe_claim;
  logic        fe_abort;
  logic        fe_request;
  logic [7:0]  fe_address;
  logic [63:0] fe_write_data;
  logic [63:0] fe_write_mask;
  logic        fe_done;
  logic [8:0]  fe_width;
  logic [6:0]  fe_lines;
  logic [15:0] fe_frame;
  logic [7:0]  fe_drops;

  frontend u_frontend (
    .clk              (core_clk),
    .rst_n            (pipe_rst_n),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_read_valid),
    .fifo_data        (fifo_read_data),
    .fifo_ready       (fifo_read_ready),
    .enable           (enable),
    .threshold        (threshold),
    .camera_reset     (camera_reset),
    .bg_request       (bg_request),
    .bg_write         (bg_write),
    .bg_address       (bg_address),
    .bg_write_data    (bg_write_data),
    .bg_read_data     (bg_read_data),
    .fe_free          (fe_free),
    .fe_claim         (fe_claim),
    .fe_abort         (fe_abort),
    .fe_request       (fe_request),
    .fe_address       (fe_address),
    .fe_write_data    (fe_write_data),
    .fe_write_mask    (fe_write_mask),
    .fe_done          (fe_done),
    .fe_width         (fe_width),
    .fe_lines         (fe_lines),
    .fe_frame         (fe_frame),
    .fe_drops         (fe_drops),
    .frame_drop       (frame_drop),
    .background_valid (background_valid)
  );

  // mask ping-pong
  logic        tr_valid;
  logic        tr_claim;
  logic [8:0]  tr_width;
  logic [6:0]  tr_lines;
  logic [15:0] tr_frame;
  logic [7:0]  tr_drops;
  logic        tr_request;
  logic        tr_write;
  logic [7:0]  tr_address;
  logic [63:0] tr_write_data;
  logic [63:0] tr_write_mask;
  logic [63:0] tr_read_data;
  logic        tr_release;

  logic [1:0]       mask_request;
  logic [1:0]       mask_write;
  logic [1:0][7:0]  mask_address;
  logic [1:0][63:0] mask_write_data;
  logic [1:0][63:0] mask_write_mask;
  logic [1:0][63:0] mask_read_data;

  mask_buf u_mask_buf (
    .clk            (core_clk),
    .rst_n          (pipe_rst_n),
    .fe_free        (fe_free),
    .fe_claim       (fe_claim),
    .fe_abort       (fe_abort),
    .fe_request     (fe_request),
    .fe_address     (fe_address),
    .fe_write_data  (fe_write_data),
    .fe_write_mask  (fe_write_mask),
    .fe_done        (fe_done),
    .fe_width       (fe_width),
    .fe_lines       (fe_lines),
    .fe_frame       (fe_frame),
    .fe_drops       (fe_drops),
    .tr_valid       (tr_valid),
    .tr_claim       (tr_claim),
    .tr_width       (tr_width),
    .tr_lines       (tr_lines),
    .tr_frame       (tr_frame),
    .tr_drops       (tr_drops),
    .tr_request     (tr_request),
    .tr_write       (tr_write),
    .tr_address     (tr_address),
    .tr_write_data  (tr_write_data),
    .tr_write_mask  (tr_write_mask),
    .tr_read_data   (tr_read_data),
    .tr_release     (tr_release),
    .mem_request    (mask_request),
    .mem_write      (mask_write),
    .mem_address    (mask_address),
    .mem_write_data (mask_write_data),
    .mem_write_mask (mask_write_mask),
    .mem_read_data  (mask_read_data)
  );

  // boundary tracer with the moment unit and the contour ping-pong
  logic        tw_free;
  logic        tw_buffer;
  logic        tw_request;
  logic [8:0]  tw_address;
  logic [15:0] tw_write_data;
  logic        tw_handoff;
  logic        obj_valid;
  logic        obj_ready;
  object_t     obj;
  logic        room_wait;

  tracer u_tracer (
    .clk           (core_clk),
    .rst_n         (pipe_rst_n),
    .scan_en       (scan_en),
    .min_area      (min_area),
    .tr_valid      (tr_valid),
    .tr_claim      (tr_claim),
    .tr_width      (tr_width),
    .tr_lines      (tr_lines),
    .tr_frame      (tr_frame),
    .tr_drops      (tr_drops),
    .tr_request    (tr_request),
    .tr_write      (tr_write),
    .tr_address    (tr_address),
    .tr_write_data (tr_write_data),
    .tr_write_mask (tr_write_mask),
    .tr_read_data  (tr_read_data),
    .tr_release    (tr_release),
    .tw_free       (tw_free),
    .tw_buffer     (tw_buffer),
    .tw_request    (tw_request),
    .tw_address    (tw_address),
    .tw_write_data (tw_write_data),
    .tw_handoff    (tw_handoff),
    .obj_valid     (obj_valid),
    .obj_ready     (obj_ready),
    .obj           (obj),
    .room_wait     (room_wait)
  );

  logic        hr_buffer;
  logic        hr_request;
  logic [8:0]  hr_address;
  logic [15:0] hr_read_data;
  logic        hr_release;

  logic [1:0]       contour_request;
  logic [1:0]       contour_write;
  logic [1:0][8:0]  contour_address;
  logic [1:0][15:0] contour_write_data;
  logic [1:0][15:0] contour_read_data;

  contour_buf u_contour_buf (
    .clk            (core_clk),
    .rst_n          (pipe_rst_n),
    .tw_free        (tw_free),
    .tw_buffer      (tw_buffer),
    .tw_request     (tw_request),
    .tw_address     (tw_address),
    .tw_write_data  (tw_write_data),
    .tw_handoff     (tw_handoff),
    .hr_buffer      (hr_buffer),
    .hr_request     (hr_request),
    .hr_address     (hr_address),
    .hr_read_data   (hr_read_data),
    .hr_release     (hr_release),
    .mem_request    (contour_request),
    .mem_write      (contour_write),
    .mem_address    (contour_address),
    .mem_write_data (contour_write_data),
    .mem_read_data  (contour_read_data)
  );

  // hull engine with its deque
  logic        deque_request;
  logic        deque_write;
  logic [8:0]  deque_address;
  logic [15:0] deque_write_data;
  logic [15:0] deque_read_data;
  logic        open_valid;
  logic        open_ready;
  logic [11:0] open_length;
  logic        code_valid;
  logic        code_ready;
  logic [2:0]  code;
  logic        shape_valid;
  logic        shape_ready;
  shape_t      shape;

  hull u_hull (
    .clk              (core_clk),
    .rst_n            (pipe_rst_n),
    .scan_en          (scan_en),
    .obj_valid        (obj_valid),
    .obj_ready        (obj_ready),
    .obj              (obj),
    .hr_buffer        (hr_buffer),
    .hr_request       (hr_request),
    .hr_address       (hr_address),
    .hr_read_data     (hr_read_data),
    .hr_release       (hr_release),
    .deque_request    (deque_request),
    .deque_write      (deque_write),
    .deque_address    (deque_address),
    .deque_write_data (deque_write_data),
    .deque_read_data  (deque_read_data),
    .open_valid       (open_valid),
    .open_ready       (open_ready),
    .open_length      (open_length),
    .code_valid       (code_valid),
    .code_ready       (code_ready),
    .code             (code),
    .shape_valid      (shape_valid),
    .shape_ready      (shape_ready),
    .shape            (shape)
  );

  // track linking
  logic    linked_valid;
  logic    linked_ready;
  linked_t linked;

  linker u_linker (
    .clk           (core_clk),
    .rst_n         (pipe_rst_n),
    .scan_en       (scan_en),
    .link_distance (link_distance),
    .shape_valid   (shape_valid),
    .shape_ready   (shape_ready),
    .shape         (shape),
    .linked_valid  (linked_valid),
    .linked_ready  (linked_ready),
    .linked        (linked)
  );

  // record queue
  logic        event_request;
  logic        event_write;
  logic [8:0]  event_address;
  logic [63:0] event_write_data;
  logic [63:0] event_read_data;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;

  event_queue u_event_queue (
    .clk               (core_clk),
    .rst_n             (pipe_rst_n),
    .scan_en           (scan_en),
    .open_valid        (open_valid),
    .open_ready        (open_ready),
    .open_length       (open_length),
    .code_valid        (code_valid),
    .code_ready        (code_ready),
    .code              (code),
    .linked_valid      (linked_valid),
    .linked_ready      (linked_ready),
    .linked            (linked),
    .mem_request       (event_request),
    .mem_write         (event_write),
    .mem_address       (event_address),
    .mem_write_data    (event_write_data),
    .mem_read_data     (event_read_data),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word              (word),
    .trailer_committed (trailer_committed),
    .queue_room_low    (queue_room_low),
    .room_wait         (room_wait)
  );

  frame_timer u_frame_timer (
    .clk               (core_clk),
    .rst_n             (pipe_rst_n),
    .frame_handover    (fe_done),
    .trailer_committed (trailer_committed),
    .max_clear         (max_frame_cycles_clear),
    .frame_cycles      (frame_cycles),
    .max_frame_cycles  (max_frame_cycles)
  );

  // host bus; the low byte carries the scan outputs in test mode
  logic [15:0] host_data_out;
  logic [7:0]  scan_out;

  host_if u_host_if (
    .clk        (core_clk),
    .host_rst   (host_rst),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word       (word),
    .host_ready (host_ready),
    .host_clk   (host_clk),
    .host_data  (host_data_out),
    .host_valid (host_valid)
  );

  // the stitching script connects the chain ends to these nets
  assign scan_out = 8'd0;

  assign host_data[15:8] = host_data_out[15:8];
  assign host_data[7:0]  = test_mode ? scan_out : host_data_out[7:0];

  // memory BIST and the TAP that starts it
  logic        bist_start_request;
  logic        bist_enable;
  logic        bist_function;
  logic        bist_request;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic        bist_clear;
  logic [9:0]  bist_fail;

  mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start_request (bist_start_request),
    .bist_hold     (bist_hold),
    .bist_enable   (bist_enable),
    .bist_function (bist_function),
    .bist_request  (bist_request),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_clear    (bist_clear),
    .fail          (bist_fail),
    .done          (bist_done),
    .running       (bist_running),
    .pass          (bist_pass)
  );

  tap u_tap (
    .tck               (tap_tck),
    .trst_n            (tap_trst_n),
    .tms               (tap_tms),
    .tdi               (tap_tdi),
    .tdo               (tap_tdo),
    .bist_start_request (bist_start_request),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .bist_pass         (bist_pass)
  );

  // background memories: image rows 16*k to 16*k+15 in bg k
  for (genvar k = 0; k < 4; k++) begin : g_bg
    sram_wrap #(
      .WORDS        (512),
      .BITS         (64),
      .ADDRESS_BITS (9)
    ) u_bg (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .block         (bist_hold),
      .request       (bg_request[k]),
      .write         (bg_write),
      .address       (bg_address),
      .write_data    (bg_write_data),
      .write_mask    ({64{1'b1}}),
      .read_data     (bg_read_data[k]),
      .bist_enable   (bist_enable),
      .bist_function (bist_function),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_mask     (bist_mask),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[k])
    );
  end

  // mask ping-pong, 256 tiles of 8 x 8 pixels
  for (genvar k = 0; k < 2; k++) begin : g_mask
    sram_wrap #(
      .WORDS        (256),
      .BITS         (64),
      .USED_WORDS   (256),
      .ADDRESS_BITS (8)
    ) u_mask (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .block         (bist_hold),
      .request       (mask_request[k]),
      .write         (mask_write[k]),
      .address       (mask_address[k]),
      .write_data    (mask_write_data[k]),
      .write_mask    (mask_write_mask[k]),
      .read_data     (mask_read_data[k]),
      .bist_enable   (bist_enable),
      .bist_function (bist_function),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_mask     (bist_mask),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[4+k])
    );
  end

  // contour ping-pong
  for (genvar k = 0; k < 2; k++) begin : g_contour
    sram_wrap #(
      .WORDS        (512),
      .BITS         (16),
      .ADDRESS_BITS (9)
    ) u_contour (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .block         (bist_hold),
      .request       (contour_request[k]),
      .write         (contour_write[k]),
      .address       (contour_address[k]),
      .write_data    (contour_write_data[k]),
      .write_mask    ({16{1'b1}}),
      .read_data     (contour_read_data[k]),
      .bist_enable   (bist_enable),
      .bist_function (bist_function),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_mask     (bist_mask),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[6+k])
    );
  end

  sram_wrap #(
    .WORDS        (512),
    .BITS         (16),
    .ADDRESS_BITS (9)
  ) u_deque (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .block         (bist_hold),
    .request       (deque_request),
    .write         (deque_write),
    .address       (deque_address),
    .write_data    (deque_write_data),
    .write_mask    ({16{1'b1}}),
    .read_data     (deque_read_data),
    .bist_enable   (bist_enable),
    .bist_function (bist_function),
    .bist_request  (bist_request),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[8])
  );

  sram_wrap #(
    .WORDS        (512),
    .BITS         (64),
    .ADDRESS_BITS (9)
  ) u_event (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .block         (bist_hold),
    .request       (event_request),
    .write         (event_write),
    .address       (event_address),
    .write_data    (event_write_data),
    .write_mask    ({64{1'b1}}),
    .read_data     (event_read_data),
    .bist_enable   (bist_enable),
    .bist_function (bist_function),
    .bist_request  (bist_request),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9])
  );

endmodule
