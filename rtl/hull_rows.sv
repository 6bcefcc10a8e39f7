// Leftmost and rightmost boundary x of each image row, one gated clock per row
module hull_rows (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       write,
  input  logic [5:0] write_row,
  input  logic [7:0] write_left,
  input  logic [7:0] write_right,
  input  logic [5:0] read_row,
  output logic [7:0] read_left,
  output logic [7:0] read_right
);

  logic [7:0] left [64];
  logic [7:0] right [64];
  logic [7:0] load_left;
  logic [7:0] load_right;

  // a cleared row holds an empty range
  assign load_left  = clear ? 8'hFF : write_left;
  assign load_right = clear ? 8'h00 : write_right;

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic       enable;
    logic       row_clock;
    logic [7:0] row_left;
    logic [7:0] row_right;

    assign enable = clear || (write && (write_row == 6'(r)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_left  <= 8'hFF;
        row_right <= 8'h00;
      end else begin
        row_left  <= load_left;
        row_right <= load_right;
      end
    end

    assign left[r]  = row_left;
    assign right[r] = row_right;
  end

  assign read_left  = left[read_row];
  assign read_right = right[read_row];

endmodule
