// Camera bus capture and pixel-pair packing. The pins are sampled straight
// into the capture registers, and the second stage marks the first pair of
// each frame and line and adds an end-of-frame word when fval falls.
module cam_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cam_data,
  input  logic        cam_fval,
  input  logic        cam_lval,
  input  logic        cam_dval,
  output logic        fifo_write,
  output logic [17:0] fifo_data
);

  localparam logic [1:0] KIND_PAIR  = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // capture registers, nothing between pin and D
  // fval and lval leave reset high, as if inside a frame, so a frame already
  // running when the reset is released shows no rising edge and is skipped.
  logic [15:0] data_in;
  logic        fval_in;
  logic        lval_in;
  logic        dval_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= '0;
      fval_in <= 1'b1;
      lval_in <= 1'b1;
      dval_in <= 1'b0;
    end else begin
      data_in <= cam_data;
      fval_in <= cam_fval;
      lval_in <= cam_lval;
      dval_in <= cam_dval;
    end
  end

  // edges
  logic fval_last;
  logic lval_last;
  logic fval_rise;
  logic fval_fall;
  logic lval_rise;

  assign fval_rise = fval_in & ~fval_last;
  assign fval_fall = ~fval_in & fval_last;
  assign lval_rise = lval_in & ~lval_last;

  // markers
  logic frame_pending;
  logic line_pending;
  logic in_frame;
  logic frame_first;
  logic line_first;
  logic pair;

  assign frame_first = frame_pending | fval_rise;
  assign line_first  = line_pending | lval_rise;
  assign pair        = fval_in & lval_in & dval_in & (in_frame | frame_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fval_last     <= 1'b1;
      lval_last     <= 1'b1;
      frame_pending <= 1'b0;
      line_pending  <= 1'b0;
      in_frame      <= 1'b0;
    end else begin
      fval_last <= fval_in;
      lval_last <= lval_in;

      if (pair) begin
        frame_pending <= 1'b0;
        line_pending  <= 1'b0;
        in_frame      <= 1'b1;
      end else begin
        if (fval_fall) begin
          frame_pending <= 1'b0;
          in_frame      <= 1'b0;
        end else if (fval_rise) begin
          frame_pending <= 1'b1;
        end
        if (lval_rise) begin
          line_pending <= 1'b1;
        end
      end
    end
  end

  // FIFO word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= pair | (fval_fall & in_frame);
      if (pair) begin
        if (frame_first) begin
          fifo_data <= {KIND_FRAME, data_in};
        end else if (line_first) begin
          fifo_data <= {KIND_LINE, data_in};
        end else begin
          fifo_data <= {KIND_PAIR, data_in};
        end
      end else if (fval_fall & in_frame) begin
        fifo_data <= {KIND_END, 16'd0};
      end
    end
  end

endmodule
