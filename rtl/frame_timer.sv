// Frame latency timer
//
// A free-running cycle counter time-stamps each frame handover into a FIFO, and each committed
// trailer takes the oldest stamp and reports the cycles in between. An entry that has waited 65535
// cycles is flagged so that its result saturates instead of wrapping. From revision 1.1 on, a clear
// from the register file sets the maximum to 0; a maximum update in the same cycle then takes the
// new frame's cycles.
module frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_handover,
  input  logic        trailer_committed,
  input  logic        max_clear,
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

  // Stamp FIFO, entry 0 is the oldest. Frames between their handover and their trailer's commit
  // are at most the two in the mask buffers and one trailer held in each unit down to the event
  // queue, so eight entries never fill; a handover that finds it full would not be timed.
  localparam int DEPTH = 8;

  logic [DEPTH-1:0][15:0] stamp;
  logic [DEPTH-1:0]       stamp_valid;
  logic [DEPTH-1:0]       stamp_saturated;
  logic [DEPTH-1:0]       saturating;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0]       fill_here;
  logic                   pop;
  logic                   push;

  assign pop  = trailer_committed && stamp_valid[0];
  assign push = frame_handover && (!stamp_valid[DEPTH-1] || pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign saturating[i] = stamp_valid[i] && (stamp_saturated[i] || (now_next == stamp[i]));

    if (i < DEPTH - 1) begin : g_shift
      assign shifted_valid[i] = pop ? stamp_valid[i+1] : stamp_valid[i];
    end else begin : g_last
      assign shifted_valid[i] = pop ? 1'b0 : stamp_valid[i];
    end

    if (i == 0) begin : g_first
      assign fill_here[i] = push && !shifted_valid[i];
    end else begin : g_later
      assign fill_here[i] = push && !shifted_valid[i] && shifted_valid[i-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp[i]           <= '0;
        stamp_valid[i]     <= 1'b0;
        stamp_saturated[i] <= 1'b0;
      end else if (fill_here[i]) begin
        stamp[i]           <= now;
        stamp_valid[i]     <= 1'b1;
        stamp_saturated[i] <= 1'b0;
      end else if (pop) begin
        stamp[i]           <= (i < DEPTH - 1) ? stamp[(i+1) % DEPTH] : '0;
        stamp_valid[i]     <= shifted_valid[i];
        stamp_saturated[i] <= (i < DEPTH - 1) ? saturating[(i+1) % DEPTH] : 1'b0;
      end else begin
        stamp_saturated[i] <= saturating[i];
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
      if (max_clear) begin
        max_frame_cycles <= update_max ? frame_cycles : '0;
      end else if (update_max && (frame_cycles > max_frame_cycles)) begin
        max_frame_cycles <= frame_cycles;
      end
    end
  end

endmodule
