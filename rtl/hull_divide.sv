// Deformation 65536 - floor(S * 8192 / P), limited to 0..65535, by restoring division.
// When S >= 8P the quotient reaches 65536 and the result is 0, so only 16 quotient bits are formed.
module hull_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [15:0] root,
  input  logic [13:0] perimeter,
  output logic        done,
  output logic [15:0] deformation
);

  logic [14:0] remainder;
  logic [15:0] dividend;
  logic [14:0] quotient;
  logic [4:0]  count;
  logic        busy;
  logic [15:0] shifted;
  logic        fits;
  logic        saturated;

  assign shifted   = {remainder, dividend[15]};
  assign fits      = (shifted >= 16'(perimeter));
  assign saturated = (perimeter == 14'd0) || ({1'b0, root} >= {perimeter, 3'b000});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      deformation <= '0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy        <= 1'b0;
        deformation <= '0;
      end else if (start) begin
        busy <= !saturated;
        done <= saturated;
        if (saturated) begin
          deformation <= '0;
        end
      end else if (busy && (count == 5'd1)) begin
        busy        <= 1'b0;
        done        <= 1'b1;
        deformation <= ({quotient, fits} == 16'd0) ? 16'hFFFF : -{quotient, fits};
      end
    end
  end

  // working registers, clocked only while dividing
  logic work_clock;

  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (work_clock)
  );

  always_ff @(posedge work_clock or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      dividend  <= '0;
      quotient  <= '0;
      count     <= '0;
    end else if (start) begin
      remainder <= 15'(root[15:3]);
      dividend  <= {root[2:0], 13'd0};
      quotient  <= '0;
      count     <= 5'd16;
    end else begin
      remainder <= fits ? 15'(shifted - 16'(perimeter)) : 15'(shifted);
      dividend  <= {dividend[14:0], 1'b0};
      quotient  <= {quotient[13:0], fits};
      count     <= count - 5'd1;
    end
  end

endmodule
