// Convex hull of the row polyline by Melkman's algorithm, followed by the hull's edges. The polyline
// visits each row's leftmost and then rightmost point, top row first, and its leading collinear run
// seeds the deque with a triangle. The two deque ends take turns on one cross product, one test a
// cycle, and keep their four outermost entries in registers that refill from the deque memory as
// they pop. The hull is then read back and every edge goes out with its squared length and its
// shoelace term.
module hull_melkman (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  ymin,
  input  logic [5:0]  ymax,
  output logic [5:0]  row,
  input  logic [7:0]  table_left,
  input  logic [7:0]  table_right,
  output logic        deque_request,
  output logic        deque_write,
  output logic [8:0]  deque_address,
  output logic [15:0] deque_write_data,
  input  logic [15:0] deque_read_data,
  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [16:0] edge_square,
  output logic [16:0] edge_term,
  output logic        edge_last
);

  typedef struct packed {
    logic [7:0] x;
    logic [5:0] y;
  } point_t;

  localparam int TOP    = 0;
  localparam int BOTTOM = 1;

  typedef enum logic [3:0] {
    IDLE,
    PRIME,
    RUN_ORIGIN,
    RUN_AXIS,
    RUN_TEST,
    RUN_DECIDE,
    SEED,
    LINE,
    LOOP,
    EDGE_START,
    EDGE_WAIT,
    EDGE_LOAD,
    EDGE_PRODUCT,
    EDGE_OUT
  } state_t;

  state_t state;
  logic   advance;
  logic   in_loop;
  logic   in_edges;

  // zigzag fetch: leftmost then rightmost x of each row, top row first
  logic [5:0] fetch_row;
  logic       fetch_right;
  point_t     upcoming;
  logic       upcoming_last;
  logic       one_wide;

  assign row      = fetch_row;
  assign one_wide = (table_left == table_right);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row     <= '0;
      fetch_right   <= 1'b0;
      upcoming      <= '0;
      upcoming_last <= 1'b0;
    end else if (start) begin
      fetch_row   <= ymin;
      fetch_right <= 1'b0;
    end else if (advance) begin
      upcoming.x    <= fetch_right ? table_right : table_left;
      upcoming.y    <= fetch_row;
      upcoming_last <= (fetch_row == ymax) && (fetch_right || one_wide);
      if (!fetch_right && !one_wide) begin
        fetch_right <= 1'b1;
      end else if (fetch_row != ymax) begin
        fetch_right <= 1'b0;
        fetch_row   <= fetch_row + 6'd1;
      end
    end
  end

  // current point
  point_t point;
  logic   point_last;

  // deque ends: index, outermost entry, the one inside it, and a window of four entries by index
  logic [1:0][8:0]   index;
  point_t [1:0]      outer;
  point_t [1:0]      inner;
  point_t            window [2][4];
  logic [1:0]        active;

  // one cross product, fed by the top end, the bottom end or the edge in turn
  typedef enum logic [1:0] {
    FROM_TOP,
    FROM_BOTTOM,
    FROM_EDGE
  } operand_t;

  operand_t           operand;
  point_t             origin;
  point_t             side;
  logic signed [16:0] turn;
  logic               strict;
  logic               level;
  point_t             edge_from;

  always_comb begin
    case (operand)
      FROM_TOP: begin
        origin = inner[TOP];
        side   = outer[TOP];
      end
      FROM_BOTTOM: begin
        origin = outer[BOTTOM];
        side   = inner[BOTTOM];
      end
      default: begin
        origin = '0;
        side   = edge_from;
      end
    endcase
  end

  hull_cross u_cross (
    .clk      (clk),
    .rst_n    (rst_n),
    .origin_x (origin.x),
    .origin_y (origin.y),
    .a_x      (side.x),
    .a_y      (side.y),
    .b_x      (point.x),
    .b_y      (point.y),
    .value    (turn)
  );

  assign strict = !turn[16] && (turn != 17'sd0);
  assign level  = (turn == 17'sd0);

  // Test issue and decision. The ends alternate, so each cycle has at most one decision and one
  // deque access. A new point lies below the hull, or right of its only point in that row, so it is
  // never inside and the usual skip test of the algorithm is left out.
  logic       phase;
  logic       tested;
  logic       tested_end;
  logic       decide;
  logic       decide_end;
  logic       push;
  logic       pop;
  logic       other_active;
  logic       point_done;
  logic [8:0] pushed_index;
  logic [8:0] popped_index;
  logic [1:0] inner_slot;
  logic [8:0] refill_index;

  assign decide       = in_loop && tested;
  assign decide_end   = tested_end;
  assign push         = decide && strict;
  assign pop          = decide && !strict;
  assign other_active = active[!decide_end];
  assign point_done   = push && !other_active;

  // the top grows upwards and the bottom downwards, both circular in the 512 words
  always_comb begin
    if (decide_end == 1'(TOP)) begin
      pushed_index = index[TOP] + 9'd1;
      popped_index = index[TOP] - 9'd1;
      inner_slot   = index[TOP][1:0] - 2'd2;
      refill_index = index[TOP] - 9'd4;
    end else begin
      pushed_index = index[BOTTOM] - 9'd1;
      popped_index = index[BOTTOM] + 9'd1;
      inner_slot   = index[BOTTOM][1:0] + 2'd2;
      refill_index = index[BOTTOM] + 9'd4;
    end
  end

  // operands are chosen by flags rather than by decoding the state, to keep the multiply path short
  always_comb begin
    operand = FROM_TOP;
    if (in_loop) begin
      operand = phase ? FROM_BOTTOM : FROM_TOP;
    end else if (in_edges) begin
      operand = FROM_EDGE;
    end
  end

  // Every pop asks for the entry four deep, so that two more pops find their entries in the window.
  // A refill lands three cycles later, and only if its entry is still inside the window.
  logic [2:0]      flight;
  logic [2:0]      flight_end;
  logic [2:0][8:0] flight_index;
  logic            land_end;
  logic [8:0]      land_index;
  logic [8:0]      land_depth;

  assign land_end   = flight_end[2];
  assign land_index = flight_index[2];
  assign land_depth = (land_end == 1'(TOP)) ? index[TOP] - land_index : land_index - index[BOTTOM];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight       <= '0;
      flight_end   <= '0;
      flight_index <= '0;
    end else begin
      flight       <= {flight[1:0], pop};
      flight_end   <= {flight_end[1:0], decide_end};
      flight_index <= {flight_index[1:0], refill_index};
    end
  end

  // run, seed and edge registers
  point_t     first;
  point_t     run_last;
  logic       clockwise;
  logic [1:0] step;
  logic [8:0] base;
  logic [8:0] count;
  logic [7:0] vertex;
  logic       closing;
  logic       edge_free;
  point_t     seed_point;
  point_t     line_point;

  assign edge_free = !edge_valid || edge_ready;

  // seed deque (apex, v0, run end, apex), the middle two swapped when the apex turns clockwise
  always_comb begin
    case (step)
      2'd0:    seed_point = point;
      2'd1:    seed_point = clockwise ? run_last : first;
      2'd2:    seed_point = clockwise ? first : run_last;
      default: seed_point = point;
    endcase
  end

  assign line_point = (step == 2'd0) ? first : run_last;

  // entry windows with one gated clock per entry, seeded with the deque and written by pushes and refills
  for (genvar e = 0; e < 2; e++) begin : g_end
    logic   landing;
    point_t load_data;

    assign landing   = flight[2] && (land_end == 1'(e)) && (land_depth <= 9'd3);
    assign load_data = landing ? point_t'(deque_read_data[15:2]) : ((state == SEED) ? seed_point : point);

    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic   load;
      logic   entry_clock;
      point_t entry;

      assign load = (landing && (land_index[1:0] == 2'(k)))
                    || (push && (decide_end == 1'(e)) && (pushed_index[1:0] == 2'(k)))
                    || ((state == SEED) && (step == 2'(k)));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= load_data;
        end
      end

      assign window[e][k] = entry;
    end
  end

  // squared edge length
  logic [7:0]  span_x;
  logic [5:0]  span_y;
  logic [15:0] square_x;
  logic [11:0] square_y;

  assign span_x = (point.x >= edge_from.x) ? point.x - edge_from.x : edge_from.x - point.x;
  assign span_y = (point.y >= edge_from.y) ? point.y - edge_from.y : edge_from.y - point.y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_x <= '0;
      square_y <= '0;
    end else begin
      square_x <= span_x * span_x;
      square_y <= span_y * span_y;
    end
  end

  // deque port: decisions in the loop, seed writes and hull reads otherwise
  always_comb begin
    deque_request    = 1'b0;
    deque_write      = 1'b0;
    deque_address    = pop ? refill_index : pushed_index;
    deque_write_data = {point, 2'b00};
    if (state == LOOP) begin
      deque_request = decide;
      deque_write   = push;
    end else if (state == SEED) begin
      deque_request    = 1'b1;
      deque_write      = 1'b1;
      deque_address    = 9'(step);
      deque_write_data = {seed_point, 2'b00};
    end else if (state == LINE) begin
      deque_request    = 1'b1;
      deque_write      = 1'b1;
      deque_address    = 9'(step);
      deque_write_data = {line_point, 2'b00};
    end else if (state == EDGE_START) begin
      deque_request = (count != 9'd1);
      deque_address = base + 9'd1;
    end else if (state == EDGE_LOAD) begin
      deque_request = (9'(vertex) + 9'd1 != count);
      deque_address = base + 9'(vertex) + 9'd1;
    end
  end

  assign advance = (state == PRIME) || (state == RUN_ORIGIN)
                   || ((state == RUN_AXIS) && !point_last)
                   || ((state == RUN_DECIDE) && level && !point_last)
                   || ((state == SEED) && (step == 2'd3) && !point_last)
                   || (point_done && !point_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      in_loop     <= 1'b0;
      in_edges    <= 1'b0;
      point       <= '0;
      point_last  <= 1'b0;
      phase       <= 1'b0;
      tested      <= 1'b0;
      tested_end  <= 1'b0;
      index       <= '0;
      outer       <= '0;
      inner       <= '0;
      active      <= '0;
      first       <= '0;
      run_last    <= '0;
      clockwise   <= 1'b0;
      step        <= '0;
      base        <= '0;
      count       <= '0;
      vertex      <= '0;
      closing     <= 1'b0;
      edge_from   <= '0;
      edge_valid  <= 1'b0;
      edge_square <= '0;
      edge_term   <= '0;
      edge_last   <= 1'b0;
    end else begin
      if (edge_valid && edge_ready) begin
        edge_valid <= 1'b0;
      end

      if (advance) begin
        point      <= upcoming;
        point_last <= upcoming_last;
      end

      // loop decisions
      tested     <= 1'b0;
      tested_end <= phase;
      if (in_loop && active[phase]) begin
        tested <= 1'b1;
      end
      if (push) begin
        index[decide_end]  <= pushed_index;
        inner[decide_end]  <= outer[decide_end];
        outer[decide_end]  <= point;
        active[decide_end] <= 1'b0;
      end else if (pop) begin
        index[decide_end] <= popped_index;
        outer[decide_end] <= inner[decide_end];
        inner[decide_end] <= window[decide_end][inner_slot];
      end
      if (point_done) begin
        active <= point_last ? 2'b00 : 2'b11;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= PRIME;
            step  <= '0;
          end
        end

        // two fetches put v0 in point
        PRIME: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state <= RUN_ORIGIN;
          end
        end

        // a single point is the whole hull
        RUN_ORIGIN: begin
          first      <= point;
          inner[TOP] <= point;
          base       <= '0;
          step       <= '0;
          if (point_last) begin
            count  <= 9'd1;
            vertex <= '0;
            state  <= EDGE_START;
          end else begin
            state <= RUN_AXIS;
          end
        end

        RUN_AXIS: begin
          outer[TOP] <= point;
          run_last   <= point;
          state      <= point_last ? LINE : RUN_TEST;
        end

        RUN_TEST: begin
          state <= RUN_DECIDE;
        end

        RUN_DECIDE: begin
          if (level) begin
            run_last <= point;
            state    <= point_last ? LINE : RUN_TEST;
          end else begin
            clockwise <= turn[16];
            step      <= '0;
            state     <= SEED;
          end
        end

        // all points on one line: the hull is its two ends, written at 0 and 1
        LINE: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            count  <= 9'd2;
            vertex <= '0;
            state  <= EDGE_START;
          end
        end

        SEED: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            index[TOP]        <= 9'd3;
            index[BOTTOM]     <= 9'd0;
            outer[TOP]        <= point;
            outer[BOTTOM]     <= point;
            inner[TOP]        <= clockwise ? first : run_last;
            inner[BOTTOM]     <= clockwise ? run_last : first;
            phase             <= 1'b0;
            if (point_last) begin
              first  <= point;
              base   <= 9'd0;
              count  <= 9'd3;
              vertex <= '0;
              state  <= EDGE_START;
            end else begin
              active  <= 2'b11;
              in_loop <= 1'b1;
              state   <= LOOP;
            end
          end
        end

        LOOP: begin
          phase <= !phase;
          if (point_done && point_last) begin
            in_loop <= 1'b0;
            first   <= point;
            base    <= (decide_end == 1'(BOTTOM)) ? pushed_index : index[BOTTOM];
            count   <= 9'((decide_end == 1'(TOP)) ? pushed_index - index[BOTTOM]
                                                  : index[TOP] - pushed_index);
            vertex  <= '0;
            state   <= EDGE_START;
          end
        end

        // edges from vertex 0 round to vertex 0, read one ahead
        EDGE_START: begin
          edge_from <= first;
          vertex    <= 8'd1;
          in_edges  <= 1'b1;
          if (count == 9'd1) begin
            point   <= first;
            closing <= 1'b1;
            state   <= EDGE_PRODUCT;
          end else begin
            closing <= 1'b0;
            step    <= '0;
            state   <= EDGE_WAIT;
          end
        end

        EDGE_WAIT: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state <= EDGE_LOAD;
          end
        end

        EDGE_LOAD: begin
          point <= point_t'(deque_read_data[15:2]);
          state <= EDGE_PRODUCT;
        end

        EDGE_PRODUCT: begin
          state <= EDGE_OUT;
        end

        EDGE_OUT: begin
          if (edge_free) begin
            edge_valid  <= 1'b1;
            edge_square <= 17'(square_x) + 17'(square_y);
            edge_term   <= turn;
            edge_last   <= closing;
            edge_from   <= point;
            vertex      <= vertex + 8'd1;
            if (closing) begin
              in_edges <= 1'b0;
              state    <= IDLE;
            end else if (9'(vertex) + 9'd1 == count) begin
              point   <= first;
              closing <= 1'b1;
              state   <= EDGE_PRODUCT;
            end else begin
              state <= EDGE_LOAD;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
