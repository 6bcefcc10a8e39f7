// Track linker
//
// We compare each object's centroid with every entry of the previous frame's track table, one entry a
// cycle through a five-stage pipeline, and give the object the track of the nearest unclaimed entry
// within (16 * link_distance)^2 in Q.4 units, or a new track number. The previous and current tables
// are two banks that swap roles at each trailer, so nothing is copied, and each entry has its own
// clock gate because it is written at most once a frame.
module linker
  import kirkconnel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  link_distance,
  input  logic        shape_valid,
  output logic        shape_ready,
  input  shape_t      shape,
  output logic        linked_valid,
  input  logic        linked_ready,
  output linked_t     linked
);

  localparam int ENTRY_BITS  = $clog2(MAX_OBJECTS);
  localparam int ENTRY_SLOTS = 1 << ENTRY_BITS;

  typedef struct packed {
    logic [11:0] cx;
    logic [9:0]  cy;
    logic [7:0]  track;
  } entry_t;

  logic take;
  logic give;

  assign take = shape_valid && shape_ready;
  assign give = linked_valid && linked_ready;

  // token register, held as the linked output
  shape_t held;
  logic   held_clock;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= shape;
    end
  end

  // frame state and link distance
  logic        frame_open;
  logic [7:0]  distance;
  logic [15:0] distance_squared;
  logic        previous;
  logic        next_track_used;
  logic [7:0]  next_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      distance   <= '0;
    end else if (take) begin
      if (!frame_open) begin
        distance <= link_distance;
      end
      frame_open <= !shape.object.trailer;
    end
  end

  // bound, settled well before the first compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_squared <= '0;
    end else begin
      distance_squared <= distance * distance;
    end
  end

  // control
  logic                  searching;
  logic [ENTRY_BITS-1:0] probe;
  logic                  probe_last;
  logic                  resolve;

  assign probe_last = (probe == ENTRY_BITS'(MAX_OBJECTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_ready  <= 1'b1;
      searching    <= 1'b0;
      probe        <= '0;
      linked_valid <= 1'b0;
    end else begin
      if (take) begin
        shape_ready <= 1'b0;
        searching   <= !shape.object.trailer;
      end else if (give) begin
        shape_ready <= 1'b1;
      end

      if (searching) begin
        probe <= probe_last ? '0 : probe + 1'b1;
        if (probe_last) begin
          searching <= 1'b0;
        end
      end

      if ((take && shape.object.trailer) || resolve) begin
        linked_valid <= 1'b1;
      end else if (give) begin
        linked_valid <= 1'b0;
      end
    end
  end

  // Track tables, two banks of MAX_OBJECTS entries. The read side is padded with constant entries up to
  // a power of two, so that no index can select past the end.
  entry_t [1:0][ENTRY_SLOTS-1:0] table_entry;
  logic   [1:0][MAX_OBJECTS-1:0] table_valid;
  logic        [MAX_OBJECTS-1:0] claimed;
  logic        [ENTRY_SLOTS-1:0] previous_valid;
  logic        [ENTRY_SLOTS-1:0] previous_claimed;
  entry_t                        entry_write;
  logic                          store;

  assign previous_valid   = ENTRY_SLOTS'(table_valid[previous]);
  assign previous_claimed = ENTRY_SLOTS'(claimed);

  assign store = resolve && (held.object.index < 4'(MAX_OBJECTS));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < MAX_OBJECTS; i++) begin : g_entry
      logic   write_entry;
      logic   entry_clock;
      entry_t stored;

      assign write_entry = store && (previous != 1'(b)) && (held.object.index == 4'(i));

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write_entry),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= entry_write;
        end
      end

      assign table_entry[b][i] = stored;
    end

    for (genvar i = MAX_OBJECTS; i < ENTRY_SLOTS; i++) begin : g_pad
      assign table_entry[b][i] = '0;
    end
  end

  // stage 0: entry read
  logic        s0_valid;
  logic        s0_last;
  logic        s0_candidate;
  logic [ENTRY_BITS-1:0] s0_entry;
  logic [11:0] s0_cx;
  logic [9:0]  s0_cy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid     <= 1'b0;
      s0_last      <= 1'b0;
      s0_candidate <= 1'b0;
      s0_entry     <= '0;
      s0_cx        <= '0;
      s0_cy        <= '0;
    end else begin
      s0_valid     <= searching;
      s0_last      <= searching && probe_last;
      s0_candidate <= previous_valid[probe] && !previous_claimed[probe];
      s0_entry     <= probe;
      s0_cx        <= table_entry[previous][probe].cx;
      s0_cy        <= table_entry[previous][probe].cy;
    end
  end

  // stage 1: absolute differences
  logic        s1_valid;
  logic        s1_last;
  logic        s1_candidate;
  logic [ENTRY_BITS-1:0] s1_entry;
  logic [11:0] s1_dx;
  logic [9:0]  s1_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_last      <= 1'b0;
      s1_candidate <= 1'b0;
      s1_entry     <= '0;
      s1_dx        <= '0;
      s1_dy        <= '0;
    end else begin
      s1_valid     <= s0_valid;
      s1_last      <= s0_last;
      s1_candidate <= s0_candidate;
      s1_entry     <= s0_entry;
      if (held.object.cx >= s0_cx) begin
        s1_dx <= held.object.cx - s0_cx;
      end else begin
        s1_dx <= s0_cx - held.object.cx;
      end
      if (held.object.cy >= s0_cy) begin
        s1_dy <= held.object.cy - s0_cy;
      end else begin
        s1_dy <= s0_cy - held.object.cy;
      end
    end
  end

  // stage 2: squares
  logic        s2_valid;
  logic        s2_last;
  logic        s2_candidate;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic [23:0] s2_dx_squared;
  logic [19:0] s2_dy_squared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_last       <= 1'b0;
      s2_candidate  <= 1'b0;
      s2_entry      <= '0;
      s2_dx_squared <= '0;
      s2_dy_squared <= '0;
    end else begin
      s2_valid      <= s1_valid;
      s2_last       <= s1_last;
      s2_candidate  <= s1_candidate;
      s2_entry      <= s1_entry;
      s2_dx_squared <= 24'(s1_dx) * 24'(s1_dx);
      s2_dy_squared <= 20'(s1_dy) * 20'(s1_dy);
    end
  end

  // stage 3: squared distance
  logic        s3_valid;
  logic        s3_last;
  logic        s3_candidate;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic [24:0] s3_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s3_last      <= 1'b0;
      s3_candidate <= 1'b0;
      s3_entry     <= '0;
      s3_d2        <= '0;
    end else begin
      s3_valid     <= s2_valid;
      s3_last      <= s2_last;
      s3_candidate <= s2_candidate;
      s3_entry     <= s2_entry;
      s3_d2        <= 25'(s2_dx_squared) + 25'(s2_dy_squared);
    end
  end

  // Stage 4: bound check, (16 * distance)^2 = distance^2 * 256, and the nearest so far. The compare is
  // strict, so a tie keeps the lower entry.
  logic                  best_found;
  logic [ENTRY_BITS-1:0] best_entry;
  logic [24:0]           best_d2;
  logic                  s3_match;

  assign s3_match = s3_candidate && (s3_d2 <= {1'b0, distance_squared, 8'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_entry <= '0;
      best_d2    <= '0;
      resolve    <= 1'b0;
    end else begin
      resolve <= s3_last;
      if (take) begin
        best_found <= 1'b0;
      end else if (s3_valid && s3_match && (!best_found || s3_d2 < best_d2)) begin
        best_found <= 1'b1;
        best_entry <= s3_entry;
        best_d2    <= s3_d2;
      end
    end
  end

  // result, table write and the frame swap
  logic [7:0] track;
  logic [7:0] track_out;
  logic       new_track_out;

  assign track             = best_found ? table_entry[previous][best_entry].track : next_track;
  assign next_track_used   = resolve && !best_found;
  assign entry_write.cx    = held.object.cx;
  assign entry_write.cy    = held.object.cy;
  assign entry_write.track = track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous      <= 1'b0;
      table_valid   <= '0;
      claimed       <= '0;
      next_track    <= '0;
      track_out     <= '0;
      new_track_out <= 1'b0;
    end else begin
      if (take && shape.object.trailer) begin
        previous              <= !previous;
        table_valid[previous] <= '0;
        claimed               <= '0;
        track_out             <= '0;
        new_track_out         <= 1'b0;
      end

      if (resolve) begin
        track_out     <= track;
        new_track_out <= !best_found;
        if (best_found) begin
          claimed[best_entry] <= 1'b1;
        end
      end

      if (store) begin
        table_valid[!previous][held.object.index[ENTRY_BITS-1:0]] <= 1'b1;
      end

      if (next_track_used) begin
        next_track <= next_track + 1'b1;
      end
    end
  end

  assign linked.shape     = held;
  assign linked.track     = track_out;
  assign linked.new_track = new_track_out;

endmodule
