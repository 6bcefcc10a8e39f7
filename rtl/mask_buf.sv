// Ownership of the two mask buffers. The front end claims a free buffer,
// fills it and hands it over with its frame figures, and the tracer takes
// full buffers in the order they were filled and releases them when done.
// The owner's request goes through a plain mux to the wrapper pin registers,
// and the tracer's read data comes through a mux after the capture registers.
module mask_buf (
  input  logic             clk,
  input  logic             rst_n,

  output logic             fe_free,
  input  logic             fe_claim,
  input  logic             fe_abort,
  input  logic             fe_request,
  input  logic [7:0]       fe_address,
  input  logic [63:0]      fe_write_data,
  input  logic [63:0]      fe_write_mask,
  input  logic             fe_done,
  input  logic [8:0]       fe_width,
  input  logic [6:0]       fe_lines,
  input  logic [15:0]      fe_frame,
  input  logic [7:0]       fe_drops,

  output logic             tr_valid,
  input  logic             tr_claim,
  output logic [8:0]       tr_width,
  output logic [6:0]       tr_lines,
  output logic [15:0]      tr_frame,
  output logic [7:0]       tr_drops,
  input  logic             tr_request,
  input  logic             tr_write,
  input  logic [7:0]       tr_address,
  input  logic [63:0]      tr_write_data,
  input  logic [63:0]      tr_write_mask,
  output logic [63:0]      tr_read_data,
  input  logic             tr_release,

  output logic [1:0]       mem_request,
  output logic [1:0]       mem_write,
  output logic [1:0][7:0]  mem_address,
  output logic [1:0][63:0] mem_write_data,
  output logic [1:0][63:0] mem_write_mask,
  input  logic [1:0][63:0] mem_read_data
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    TRACING = 2'd3
  } buffer_state_t;

  typedef struct packed {
    logic [8:0]  width;
    logic [6:0]  lines;
    logic [15:0] frame;
    logic [7:0]  drops;
  } figures_t;

  buffer_state_t [1:0] state;
  buffer_state_t [1:0] state_next;
  figures_t      [1:0] figures;
  figures_t            fill_figures;

  // fill_buffer names the buffer being filled, trace_buffer the one traced
  // or, while none is, the one filled first among the full ones
  logic fill_buffer;
  logic fill_buffer_next;
  logic trace_buffer;
  logic trace_buffer_next;
  logic free_pick;

  assign free_pick    = state[0] == FREE ? 1'b0 : 1'b1;
  assign fill_figures = '{width: fe_width, lines: fe_lines, frame: fe_frame, drops: fe_drops};

  // buffer states
  always_comb begin
    state_next       = state;
    fill_buffer_next = fill_buffer;

    if (fe_claim) begin
      state_next[free_pick] = FILLING;
      fill_buffer_next      = free_pick;
    end
    if (fe_abort) begin
      state_next[fill_buffer] = FREE;
    end
    if (fe_done) begin
      state_next[fill_buffer] = FULL;
    end
    if (tr_claim) begin
      state_next[trace_buffer] = TRACING;
    end
    if (tr_release) begin
      state_next[trace_buffer] = FREE;
    end
  end

  // When both buffers are full the current choice is the older one, so it
  // is kept.
  always_comb begin
    trace_buffer_next = trace_buffer;
    if (state_next[0] == TRACING) begin
      trace_buffer_next = 1'b0;
    end else if (state_next[1] == TRACING) begin
      trace_buffer_next = 1'b1;
    end else if (state_next[0] == FULL && state_next[1] != FULL) begin
      trace_buffer_next = 1'b0;
    end else if (state_next[1] == FULL && state_next[0] != FULL) begin
      trace_buffer_next = 1'b1;
    end
  end

  // request routing selects
  logic [1:0] front_select;
  logic [1:0] trace_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= '{FREE, FREE};
      fill_buffer  <= 1'b0;
      trace_buffer <= 1'b0;
      front_select <= '0;
      trace_select <= '0;
      fe_free      <= 1'b1;
      tr_valid     <= 1'b0;
    end else begin
      state        <= state_next;
      fill_buffer  <= fill_buffer_next;
      trace_buffer <= trace_buffer_next;

      for (int k = 0; k < 2; k++) begin
        front_select[k] <= state_next[k] == FILLING;
        trace_select[k] <= (state_next[k] == FULL || state_next[k] == TRACING) && trace_buffer_next == 1'(k);
      end

      fe_free  <= state_next[0] == FREE || state_next[1] == FREE;
      tr_valid <= (state_next[0] == FULL || state_next[1] == FULL) &&
                  state_next[0] != TRACING && state_next[1] != TRACING;
    end
  end

  // frame figures
  figures_t trace_figures;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      figures       <= '0;
      trace_figures <= '0;
    end else begin
      if (fe_done) begin
        figures[fill_buffer] <= fill_figures;
      end
      if (fe_done && fill_buffer == trace_buffer_next) begin
        trace_figures <= fill_figures;
      end else begin
        trace_figures <= figures[trace_buffer_next];
      end
    end
  end

  assign tr_width = trace_figures.width;
  assign tr_lines = trace_figures.lines;
  assign tr_frame = trace_figures.frame;
  assign tr_drops = trace_figures.drops;

  // wrapper inputs, ahead of the pin registers
  // Write data follows the tracer's select and the rest the frontend's, which
  // halves the load on each select. A buffer that neither side owns gets no
  // request, so its other inputs are free.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      mem_request[k]    = (front_select[k] & fe_request) | (trace_select[k] & tr_request);
      mem_write[k]      = front_select[k] ? 1'b1 : tr_write;
      mem_address[k]    = front_select[k] ? fe_address : tr_address;
      mem_write_data[k] = trace_select[k] ? tr_write_data : fe_write_data;
      mem_write_mask[k] = front_select[k] ? fe_write_mask : tr_write_mask;
    end
  end

  // tracer read data, after the capture registers
  assign tr_read_data = mem_read_data[trace_buffer];

  // handshake rules
  assert property (@(posedge clk) disable iff (!rst_n) fe_claim |-> fe_free);
  assert property (@(posedge clk) disable iff (!rst_n) tr_claim |-> tr_valid);
  assert property (@(posedge clk) disable iff (!rst_n) fe_request |-> front_select != 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) tr_request |-> trace_select != 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) (fe_abort | fe_done) |-> state[fill_buffer] == FILLING);
  assert property (@(posedge clk) disable iff (!rst_n) tr_release |-> state[trace_buffer] == TRACING);

endmodule
