// Integer square root, two root bits a cycle. Each step takes the next four radicand bits and
// picks the largest digit d in 0..3 whose step 8rd + d^2 still fits the remainder. All three
// candidates are subtracted at once, and 3r + 1 is kept beside the root so that 24r + 9 needs no
// adder.
module hull_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] radicand,
  input  logic [3:0]  steps,
  output logic        done,
  output logic [15:0] root
);

  logic        busy;
  logic [31:0] pending;
  logic [17:0] remainder;
  logic [17:0] triple;
  logic [3:0]  count;

  // digit candidates
  logic [21:0] shifted;
  logic [22:0] left_1;
  logic [22:0] left_2;
  logic [22:0] left_3;
  logic [1:0]  digit;
  logic [17:0] rest;

  assign shifted = {remainder, pending[31:28]};
  assign left_1  = {1'b0, shifted} - {4'd0, root, 3'b001};
  assign left_2  = {1'b0, shifted} - {3'd0, root, 4'b0100};
  assign left_3  = {1'b0, shifted} - {2'd0, triple, 3'b001};

  always_comb begin
    if (!left_3[22]) begin
      digit = 2'd3;
      rest  = left_3[17:0];
    end else if (!left_2[22]) begin
      digit = 2'd2;
      rest  = left_2[17:0];
    end else if (!left_1[22]) begin
      digit = 2'd1;
      rest  = left_1[17:0];
    end else begin
      digit = 2'd0;
      rest  = shifted[17:0];
    end
  end

  // 3r' + 1 = 4(3r + 1) + 3d - 3, formed for every digit ahead of the choice
  logic [17:0] triple_base;
  logic [17:0] triple_next;

  assign triple_base = {triple[15:0], 2'b00};

  always_comb begin
    case (digit)
      2'd0:    triple_next = triple_base - 18'd3;
      2'd1:    triple_next = triple_base;
      2'd2:    triple_next = triple_base + 18'd3;
      default: triple_next = triple_base + 18'd6;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (count == 4'd1);
      if (start) begin
        busy <= 1'b1;
      end else if (count == 4'd1) begin
        busy <= 1'b0;
      end
    end
  end

  // working registers, clocked only while a root is formed
  logic work_clock;

  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (work_clock)
  );

  always_ff @(posedge work_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      remainder <= '0;
      root      <= '0;
      triple    <= '0;
      count     <= '0;
    end else if (start) begin
      pending   <= radicand;
      remainder <= '0;
      root      <= '0;
      triple    <= 18'd1;
      count     <= steps;
    end else begin
      pending   <= {pending[27:0], 4'd0};
      remainder <= rest;
      root      <= {root[13:0], digit};
      triple    <= triple_next;
      count     <= count - 4'd1;
    end
  end

endmodule
