// Asynchronous FIFO of 16 words from the camera domain to the core domain.
// Each side keeps a binary pointer for addressing and a Gray copy that the
// other side synchronizes, and the read side presents the head word in a
// register. A write into a full FIFO is dropped and flips overflow_toggle.
module pixel_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [17:0] write_data,
  output logic        overflow_toggle,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [17:0] read_data,
  input  logic        read_ready
);

  localparam int DEPTH = 16;

  logic [17:0] storage [DEPTH];

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_pointer_next;
  logic [4:0] read_gray_synced;
  logic       full;

  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] read_pointer_next;
  logic [4:0] write_gray_synced;
  logic       empty;
  logic       load;

  // write side
  synchronizer #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full               = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (write) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (write & ~full) begin
      storage[write_pointer[3:0]] <= write_data;
    end
  end

  // read side
  // The storage is read in the read domain. A word is only read after its
  // pointer update has passed the two synchronizer stages, so it has been
  // stable for at least two read cycles.
  synchronizer #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty             = read_gray == write_gray_synced;
  assign load              = ~empty & (~read_valid | read_ready);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
      read_data    <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_valid   <= 1'b1;
      read_data    <= storage[read_pointer[3:0]];
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
