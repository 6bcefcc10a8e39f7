// Moment unit of the tracer. During a walk it keeps the leftmost and rightmost boundary point of every
// image row in a register table, and the object's bounding box. After the last point it reads the
// table one row a cycle from the bottom of the box up, sums the spans into area and first moments and
// sends each finished tile row of spans as masked clearing writes. Two divisions then give the centroid.
module moments (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        point_valid,
  input  logic [7:0]  point_x,
  input  logic [5:0]  point_y,
  input  logic        point_last,

  output logic        done,
  output logic [14:0] area,
  output logic [11:0] centroid_x,
  output logic [9:0]  centroid_y,
  output logic [7:0]  box_xmin,
  output logic [7:0]  box_xmax,
  output logic [5:0]  box_ymin,
  output logic [5:0]  box_ymax,

  // clearing writes, ahead of the mask buffer's pin registers
  output logic        clear_request,
  output logic [7:0]  clear_address,
  output logic [63:0] clear_mask
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_ROWS,
    WALK_TILES,
    WALK_DRAIN,
    WALK_DIVIDE_X,
    WALK_DIVIDE_Y,
    WALK_DONE
  } walk_state_t;

  walk_state_t walk_state;
  logic [5:0]  walk_row;
  logic        walk_bottom;
  logic        rows_finished;

  // row table, cleared to first 255 and last 0
  logic [63:0][7:0] row_first;
  logic [63:0][7:0] row_last;
  logic [5:0]       read_row;
  logic [7:0]       read_first;
  logic [7:0]       read_last;
  logic [7:0]       new_first;
  logic [7:0]       new_last;

  assign read_row   = (walk_state == WALK_ROWS) ? walk_row : point_y;
  assign read_first = row_first[read_row];
  assign read_last  = row_last[read_row];
  assign new_first  = start ? 8'd255 : (point_x < read_first) ? point_x : read_first;
  assign new_last   = start ? 8'd0 : (point_x > read_last) ? point_x : read_last;

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic       row_clock;
    logic       row_enable;
    logic [7:0] first;
    logic [7:0] last;

    assign row_enable = start || (point_valid && (point_y == 6'(r)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
        last  <= '0;
      end else begin
        first <= new_first;
        last  <= new_last;
      end
    end

    assign row_first[r] = first;
    assign row_last[r]  = last;
  end

  // bounding box
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_xmin <= '0;
      box_xmax <= '0;
      box_ymin <= '0;
      box_ymax <= '0;
    end else if (start) begin
      box_xmin <= 8'd255;
      box_xmax <= 8'd0;
      box_ymin <= 6'd63;
      box_ymax <= 6'd0;
    end else if (point_valid) begin
      if (point_x < box_xmin) begin
        box_xmin <= point_x;
      end
      if (point_x > box_xmax) begin
        box_xmax <= point_x;
      end
      if (point_y < box_ymin) begin
        box_ymin <= point_y;
      end
      if (point_y > box_ymax) begin
        box_ymax <= point_y;
      end
    end
  end

  // The walk goes from the bottom row of the box up to row 0. The area so far is then the sum of the
  // widths at and below each row, and adding it once for every row above row 0 gives sum of y * width
  // without a multiplier.
  logic        in_box;
  logic        one_valid;
  logic        one_in_box;
  logic        one_bottom;
  logic [7:0]  one_first;
  logic [7:0]  one_last;
  logic        two_valid;
  logic        two_bottom;
  logic [8:0]  two_width;
  logic [16:0] two_moment_x;
  logic [8:0]  span_width;
  logic [8:0]  span_ends;
  logic [17:0] span_product;
  logic [14:0] area_next;
  logic [20:0] sum_x;
  logic [18:0] sum_y;

  assign in_box      = (walk_row >= box_ymin);
  assign walk_bottom = (walk_row == 6'd0);

  assign span_width = one_in_box ? ({1'b0, one_last} - {1'b0, one_first} + 9'd1) : 9'd0;
  assign span_ends  = {1'b0, one_last} + {1'b0, one_first};

  // (first + last) * width is always even
  assign span_product = span_ends * span_width;
  assign area_next    = area + 15'(two_width);

  // The quotients fit in 12 bits because the centroid lies inside the box, so the upper dividend bits
  // start as the remainder and 12 bits are brought down.
  logic [15:0] remainder;
  logic [11:0] dividend_low;
  logic [10:0] quotient;
  logic [3:0]  divide_count;
  logic [16:0] trial;
  logic        divide_last;

  assign trial       = {remainder, dividend_low[11]} - {2'b00, area};
  assign divide_last = (divide_count == 4'd11);

  // spans of one tile row
  logic [7:0][7:0] span_first;
  logic [7:0][7:0] span_last;
  logic [7:0]      span_valid;
  logic [2:0]      tile_row;
  logic [4:0]      tile_column;
  logic [63:0]     tile_mask;
  logic            tile_row_end;

  assign tile_row_end = in_box && ((walk_row[2:0] == 3'd0) || (walk_row == box_ymin));

  for (genvar j = 0; j < 8; j++) begin : g_span
    logic       span_clock;
    logic       span_enable;
    logic [7:0] first;
    logic [7:0] last;

    assign span_enable = (walk_state == WALK_ROWS) && in_box && (walk_row[2:0] == 3'(j));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (span_enable),
      .scan_en   (scan_en),
      .gated_clk (span_clock)
    );

    always_ff @(posedge span_clock or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
        last  <= '0;
      end else begin
        first <= read_first;
        last  <= read_last;
      end
    end

    assign span_first[j] = first;
    assign span_last[j]  = last;
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic left_before;
      logic left_here;
      logic right_after;
      logic right_here;
      left_before = (tile_column > span_first[j][7:3]);
      left_here   = (tile_column == span_first[j][7:3]);
      right_after = (tile_column < span_last[j][7:3]);
      right_here  = (tile_column == span_last[j][7:3]);
      for (int i = 0; i < 8; i++) begin
        tile_mask[8*j + i] = span_valid[j]
                           && (left_before || (left_here && (3'(i) >= span_first[j][2:0])))
                           && (right_after || (right_here && (3'(i) <= span_last[j][2:0])));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state    <= WALK_IDLE;
      walk_row      <= '0;
      rows_finished <= 1'b0;
      one_valid     <= 1'b0;
      one_in_box    <= 1'b0;
      one_bottom    <= 1'b0;
      one_first     <= '0;
      one_last      <= '0;
      two_valid     <= 1'b0;
      two_bottom    <= 1'b0;
      two_width     <= '0;
      two_moment_x  <= '0;
      area          <= '0;
      sum_x         <= '0;
      sum_y         <= '0;
      remainder     <= '0;
      dividend_low  <= '0;
      quotient      <= '0;
      divide_count  <= '0;
      centroid_x    <= '0;
      centroid_y    <= '0;
      span_valid    <= '0;
      tile_row      <= '0;
      tile_column   <= '0;
    end else begin
      // read
      one_valid  <= (walk_state == WALK_ROWS);
      one_in_box <= in_box;
      one_bottom <= walk_bottom;
      one_first  <= read_first;
      one_last   <= read_last;

      // multiply
      two_valid    <= one_valid;
      two_bottom   <= one_bottom;
      two_width    <= span_width;
      two_moment_x <= 17'(span_product >> 1);

      // accumulate
      if (two_valid) begin
        area  <= area_next;
        sum_x <= sum_x + 21'(two_moment_x);
        if (!two_bottom) begin
          sum_y <= sum_y + 19'(area_next);
        end
      end

      case (walk_state)
        WALK_IDLE: begin
          if (point_valid && point_last) begin
            walk_row      <= (point_y > box_ymax) ? point_y : box_ymax;
            rows_finished <= 1'b0;
            span_valid    <= '0;
            walk_state    <= WALK_ROWS;
          end
        end
        WALK_ROWS: begin
          if (in_box) begin
            span_valid[walk_row[2:0]] <= 1'b1;
          end
          if (!walk_bottom) begin
            walk_row <= walk_row - 6'd1;
          end
          rows_finished <= walk_bottom;
          if (tile_row_end) begin
            tile_row    <= walk_row[5:3];
            tile_column <= box_xmin[7:3];
            walk_state  <= WALK_TILES;
          end else if (walk_bottom) begin
            walk_state <= WALK_DRAIN;
          end
        end
        WALK_TILES: begin
          tile_column <= tile_column + 5'd1;
          if (tile_column == box_xmax[7:3]) begin
            span_valid <= '0;
            walk_state <= rows_finished ? WALK_DRAIN : WALK_ROWS;
          end
        end
        WALK_DRAIN: begin
          if (!one_valid && !two_valid) begin
            remainder    <= 16'(sum_x[20:8]);
            dividend_low <= {sum_x[7:0], 4'b0000};
            divide_count <= '0;
            walk_state   <= WALK_DIVIDE_X;
          end
        end
        WALK_DIVIDE_X, WALK_DIVIDE_Y: begin
          if (!trial[16]) begin
            remainder <= trial[15:0];
          end else begin
            remainder <= {remainder[14:0], dividend_low[11]};
          end
          quotient     <= {quotient[9:0], !trial[16]};
          dividend_low <= {dividend_low[10:0], 1'b0};
          divide_count <= divide_count + 4'd1;
          if (divide_last && (walk_state == WALK_DIVIDE_X)) begin
            centroid_x   <= {quotient, !trial[16]};
            remainder    <= 16'(sum_y[18:8]);
            dividend_low <= {sum_y[7:0], 4'b0000};
            divide_count <= '0;
            walk_state   <= WALK_DIVIDE_Y;
          end else if (divide_last) begin
            centroid_y <= {quotient[8:0], !trial[16]};
            walk_state <= WALK_DONE;
          end
        end
        default: begin
        end
      endcase

      if (start) begin
        walk_state <= WALK_IDLE;
        area       <= '0;
        sum_x      <= '0;
        sum_y      <= '0;
      end
    end
  end

  assign clear_request = (walk_state == WALK_TILES) && (|tile_mask);
  assign clear_address = {tile_row, tile_column};
  assign clear_mask    = tile_mask;

  assign done = (walk_state == WALK_DONE);

endmodule
