// Cross product (a - origin) x (b - origin), one register stage deep
module hull_cross (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         origin_x,
  input  logic [5:0]         origin_y,
  input  logic [7:0]         a_x,
  input  logic [5:0]         a_y,
  input  logic [7:0]         b_x,
  input  logic [5:0]         b_y,
  output logic signed [16:0] value
);

  logic signed [8:0]  a_dx;
  logic signed [6:0]  a_dy;
  logic signed [8:0]  b_dx;
  logic signed [6:0]  b_dy;
  logic signed [15:0] product_ab;
  logic signed [15:0] product_ba;

  assign a_dx = $signed({1'b0, a_x}) - $signed({1'b0, origin_x});
  assign a_dy = $signed({1'b0, a_y}) - $signed({1'b0, origin_y});
  assign b_dx = $signed({1'b0, b_x}) - $signed({1'b0, origin_x});
  assign b_dy = $signed({1'b0, b_y}) - $signed({1'b0, origin_y});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ab <= '0;
      product_ba <= '0;
    end else begin
      product_ab <= a_dx * b_dy;
      product_ba <= a_dy * b_dx;
    end
  end

  assign value = 17'(product_ab) - 17'(product_ba);

endmodule
