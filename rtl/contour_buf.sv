// Contour buffer ping-pong. The tracer writes one buffer until it hands it to the hull with an object
// token, then moves to the other, which it may write once the hull has released it. Requests are
// steered before the wrapper pin registers and read data is selected after the capture registers.
module contour_buf (
  input  logic             clk,
  input  logic             rst_n,

  output logic             tw_free,
  output logic             tw_buffer,
  input  logic             tw_request,
  input  logic [8:0]       tw_address,
  input  logic [15:0]      tw_write_data,
  input  logic             tw_handoff,

  input  logic             hr_buffer,
  input  logic             hr_request,
  input  logic [8:0]       hr_address,
  output logic [15:0]      hr_read_data,
  input  logic             hr_release,

  output logic [1:0]       mem_request,
  output logic [1:0]       mem_write,
  output logic [1:0][8:0]  mem_address,
  output logic [1:0][15:0] mem_write_data,
  input  logic [1:0][15:0] mem_read_data
);

  // ownership
  logic       write_buffer;
  logic [1:0] hull_owned;
  logic       next_write_buffer;
  logic [1:0] next_hull_owned;

  always_comb begin
    next_write_buffer = write_buffer;
    next_hull_owned   = hull_owned;
    if (hr_release) begin
      next_hull_owned[hr_buffer] = 1'b0;
    end
    if (tw_handoff) begin
      next_hull_owned[write_buffer] = 1'b1;
      next_write_buffer             = !write_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      hull_owned   <= '0;
      tw_free      <= 1'b1;
    end else begin
      write_buffer <= next_write_buffer;
      hull_owned   <= next_hull_owned;
      tw_free      <= !next_hull_owned[next_write_buffer];
    end
  end

  assign tw_buffer = write_buffer;

  // requests, ahead of the pin registers
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic hull_here;
      hull_here         = hr_request && (hr_buffer == 1'(k));
      mem_request[k]    = hull_here || (tw_request && (write_buffer == 1'(k)));
      mem_write[k]      = !hull_here;
      mem_address[k]    = hull_here ? hr_address : tw_address;
      mem_write_data[k] = tw_write_data;
    end
  end

  // read select, delayed to the capture registers
  logic [2:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= {read_select[1:0], hr_buffer};
    end
  end

  assign hr_read_data = mem_read_data[read_select[2]];

endmodule
