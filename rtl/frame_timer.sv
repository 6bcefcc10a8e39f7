// Frame latency timer
//
// A free-running cycle counter time-stamps each frame handover into a two-entry FIFO, and each committed
// trailer takes the oldest stamp and reports the cycles in between. An entry that has waited 65535
// cycles is flagged so that its result saturates instead of wrapping.
module frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_handover,
  input  logic        trailer_committed,
  output logic [15:0] frame_cycles,
  output logic [15:0] max_frame_cycles
);

  logic [15:0] now;
  logic [15:0] now_next;

  assign now_next = now + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

  // stamp FIFO, entry 0 is the oldest; a handover that finds it full is not timed
  logic [1:0][15:0] stamp;
  logic [1:0]       stamp_valid;
  logic [1:0]       stamp_saturated;
  logic [1:0]       saturating;
  logic             pop;
  logic             push;

  assign pop  = trailer_committed && stamp_valid[0];
  assign push = frame_handover && (!stamp_valid[1] || pop);

  for (genvar i = 0; i < 2; i++) begin : g_age
    assign saturating[i] = stamp_valid[i] && (stamp_saturated[i] || (now_next == stamp[i]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp           <= '0;
      stamp_valid     <= '0;
      stamp_saturated <= '0;
    end else begin
      if (pop) begin
        stamp[0]           <= stamp[1];
        stamp_valid[0]     <= stamp_valid[1];
        stamp_saturated[0] <= saturating[1];
        stamp_valid[1]     <= 1'b0;
        stamp_saturated[1] <= 1'b0;
      end else begin
        stamp_saturated <= saturating;
      end

      if (push) begin
        if (pop ? !stamp_valid[1] : !stamp_valid[0]) begin
          stamp[0]           <= now;
          stamp_valid[0]     <= 1'b1;
          stamp_saturated[0] <= 1'b0;
        end else begin
          stamp[1]           <= now;
          stamp_valid[1]     <= 1'b1;
          stamp_saturated[1] <= 1'b0;
        end
      end
    end
  end

  // results; the maximum follows one cycle later
  logic update_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles     <= '0;
      max_frame_cycles <= '0;
      update_max       <= 1'b0;
    end else begin
      update_max <= pop;
      if (pop) begin
        frame_cycles <= stamp_saturated[0] ? 16'hFFFF : now - stamp[0];
      end
      if (update_max && (frame_cycles > max_frame_cycles)) begin
        max_frame_cycles <= frame_cycles;
      end
    end
  end

endmodule
