// Boundary tracer. It claims a full mask buffer, scans its tiles in order for the first foreground
// pixel and walks that object's outer boundary one move a cycle, sending every point to the contour
// buffer and to the moment unit, which then clears the object from the mask. The 3 x 3 tiles around
// the pixel sit in nine registers addressed by tile number modulo 3, so a loaded tile never moves.
// The pixel's neighbours are kept in a register in search order, and each cycle takes the next
// direction from them while a 5 x 5 cut of the window gives the neighbours after every possible move.
module tracer
  import kirkconnel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [14:0] min_area,

  input  logic        tr_valid,
  output logic        tr_claim,
  input  logic [8:0]  tr_width,
  input  logic [6:0]  tr_lines,
  input  logic [15:0] tr_frame,
  input  logic [7:0]  tr_drops,
  output logic        tr_request,
  output logic        tr_write,
  output logic [7:0]  tr_address,
  output logic [63:0] tr_write_data,
  output logic [63:0] tr_write_mask,
  input  logic [63:0] tr_read_data,
  output logic        tr_release,

  input  logic        tw_free,
  input  logic        tw_buffer,
  output logic        tw_request,
  output logic [8:0]  tw_address,
  output logic [15:0] tw_write_data,
  output logic        tw_handoff,

  output logic        obj_valid,
  input  logic        obj_ready,
  output object_t     obj,
  input  logic        room_wait
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CLAIM,
    STATE_SETUP,
    STATE_SCAN,
    STATE_START,
    STATE_INIT,
    STATE_TRACE,
    STATE_MEASURE,
    STATE_TRAILER,
    STATE_RELEASE
  } state_t;

  // mask read in flight
  typedef struct packed {
    logic       valid;
    logic       window;
    logic [4:0] column;
    logic [2:0] row;
    logic [1:0] slot_column;
    logic [1:0] slot_row;
  } read_tag_t;

  // direction codes, y down
  function automatic int step_x(input int code);
    case (code)
      0, 1, 7: return 1;
      3, 4, 5: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int step_y(input int code);
    case (code)
      5, 6, 7: return 1;
      1, 2, 3: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] previous_slot(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // search origin after entering by a direction
  function automatic int origin(input int code);
    return (code % 2 == 0) ? (code + 2) % 8 : (code + 3) % 8;
  endfunction

  // first pixel of a tile, row-major
  function automatic logic [5:0] first_pixel(input logic [63:0] word);
    logic [7:0] row_any;
    logic [2:0] row;
    logic [7:0] line;
    logic [2:0] column;
    for (int r = 0; r < 8; r++) begin
      row_any[r] = |word[8*r +: 8];
    end
    row = '0;
    for (int r = 7; r >= 0; r--) begin
      if (row_any[r]) begin
        row = 3'(r);
      end
    end
    line   = word[8*row +: 8];
    column = '0;
    for (int c = 7; c >= 0; c--) begin
      if (line[c]) begin
        column = 3'(c);
      end
    end
    return {row, column};
  endfunction

  state_t state;

  // frame figures and counts
  logic [4:0]  last_column;
  logic [2:0]  last_row;
  logic [7:0]  last_column_mask;
  logic [7:0]  last_row_mask;
  logic [14:0] area_limit;
  logic [3:0]  accepted;
  logic        overflow;
  logic [14:0] trace_time;
  logic        expired;

  // scan
  logic [4:0] scan_column;
  logic [2:0] scan_row;
  logic       scan_more;
  logic [4:0] word_column;
  logic [2:0] word_row;
  logic       word_loaded;
  logic       found;
  logic [5:0] found_pixel;
  logic       at_limit;
  logic       reads_busy;
  logic       scan_done;

  // walk
  logic [7:0]  pixel_x;
  logic [5:0]  pixel_y;
  logic [7:0]  search_origin;
  logic [6:0]  candidates;
  logic [11:0] moves;
  logic [7:0]  first_step;
  logic [7:0]  start_x;
  logic [5:0]  start_y;
  logic [7:0]  previous_x;
  logic [5:0]  previous_y;
  logic        trace_buffer;

  // window
  logic [2:0][2:0][63:0] slot_word;
  logic [2:0][2:0]       slot_valid;
  logic [2:0][2:0]       slot_pending;
  logic [2:0][2:0]       slot_load;
  logic [1:0]            centre_column;
  logic [1:0]            centre_row;

  // mask reads in flight
  read_tag_t  tag_issue;
  read_tag_t  tag_one;
  read_tag_t  tag_two;
  read_tag_t  tag_three;
  logic [7:0] three_column_mask;
  logic [7:0] three_row_mask;
  logic       keep_reads;

  // moment unit
  logic        point_valid;
  logic [7:0]  point_x;
  logic [5:0]  point_y;
  logic        point_last;
  logic        measure_start;
  logic        measure_done;
  logic [14:0] measure_area;
  logic [11:0] measure_cx;
  logic [9:0]  measure_cy;
  logic [7:0]  measure_xmin;
  logic [7:0]  measure_xmax;
  logic [5:0]  measure_ymin;
  logic [5:0]  measure_ymax;
  logic        clear_request;
  logic [7:0]  clear_address;
  logic [63:0] clear_mask;

  logic tracing;
  logic fetching;
  logic contour_ready;

  // The mask buffer holds width, lines, frame and drops stable while we own it, so the region
  // limits are taken from them directly.
  logic [7:0] width_last;
  logic [5:0] lines_last;

  assign width_last  = 8'(tr_width - 9'd1);
  assign lines_last  = 6'(tr_lines - 7'd1);
  assign last_column = width_last[7:3];
  assign last_row    = lines_last[5:3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      last_column_mask[i] = (3'(i) <= width_last[2:0]);
      last_row_mask[i]    = (3'(i) <= lines_last[2:0]);
    end
  end

  assign tracing       = (state == STATE_TRACE) && !expired;
  assign fetching      = (state == STATE_START) || (state == STATE_INIT) || (state == STATE_TRACE);
  assign contour_ready = !obj_valid && tw_free && !tw_handoff;

  // scan result of the word loaded last
  assign found       = (state == STATE_SCAN) && word_loaded && (|slot_word[1][1]);
  assign found_pixel = first_pixel(slot_word[1][1]);
  assign at_limit    = (accepted == 4'(MAX_OBJECTS));
  assign reads_busy  = tag_one.valid || tag_two.valid || tag_three.valid;
  assign scan_done   = (state == STATE_SCAN) && !scan_more && !reads_busy && !found;

  // tile positions: 0 left or up, 1 the pixel's tile, 2 right or down
  logic [4:0]      tile_x;
  logic [2:0]      tile_y;
  logic [2:0]      offset_x;
  logic [2:0]      offset_y;
  logic [2:0][1:0] column_slot;
  logic [2:0][1:0] row_slot;
  logic [2:0]      column_virtual;
  logic [2:0]      row_virtual;
  logic [2:0][4:0] position_column;
  logic [2:0][2:0] position_row;

  assign tile_x   = pixel_x[7:3];
  assign tile_y   = pixel_y[5:3];
  assign offset_x = pixel_x[2:0];
  assign offset_y = pixel_y[2:0];

  assign column_slot[0] = previous_slot(centre_column);
  assign column_slot[1] = centre_column;
  assign column_slot[2] = next_slot(centre_column);
  assign row_slot[0]    = previous_slot(centre_row);
  assign row_slot[1]    = centre_row;
  assign row_slot[2]    = next_slot(centre_row);

  // Tiles outside the region are never fetched and read as background.
  assign column_virtual[0] = (tile_x == 5'd0);
  assign column_virtual[1] = 1'b0;
  assign column_virtual[2] = (tile_x == last_column);
  assign row_virtual[0]    = (tile_y == 3'd0);
  assign row_virtual[1]    = 1'b0;
  assign row_virtual[2]    = (tile_y == last_row);

  assign position_column[0] = tile_x - 5'd1;
  assign position_column[1] = tile_x;
  assign position_column[2] = tile_x + 5'd1;
  assign position_row[0]    = tile_y - 3'd1;
  assign position_row[1]    = tile_y;
  assign position_row[2]    = tile_y + 3'd1;

  logic [2:0][2:0][2:0][2:0] position_select;
  logic [2:0][2:0]           position_valid;
  logic [2:0][2:0]           position_pending;

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      for (int v = 0; v < 3; v++) begin
        position_valid[h][v]   = column_virtual[h] || row_virtual[v];
        position_pending[h][v] = 1'b0;
        for (int i = 0; i < 3; i++) begin
          for (int j = 0; j < 3; j++) begin
            position_select[h][v][i][j] = (column_slot[h] == 2'(i)) && (row_slot[v] == 2'(j));
            if (position_select[h][v][i][j]) begin
              position_valid[h][v]   = position_valid[h][v] || slot_valid[i][j];
              position_pending[h][v] = slot_pending[i][j];
            end
          end
        end
      end
    end
  end

  // 12 x 12 pixels around the pixel's tile
  logic [11:0][11:0] block;

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      for (int c = 0; c < 12; c++) begin
        int h;
        int v;
        int bit_column;
        int bit_row;
        h          = (c < 2) ? 0 : (c < 10) ? 1 : 2;
        v          = (r < 2) ? 0 : (r < 10) ? 1 : 2;
        bit_column = (c < 2) ? c + 6 : (c < 10) ? c - 2 : c - 10;
        bit_row    = (r < 2) ? r + 6 : (r < 10) ? r - 2 : r - 10;
        block[r][c] = 1'b0;
        for (int i = 0; i < 3; i++) begin
          for (int j = 0; j < 3; j++) begin
            block[r][c] = block[r][c]
                        | (position_select[h][v][i][j] & !column_virtual[h] & !row_virtual[v]
                           & slot_word[i][j][8*bit_row + bit_column]);
          end
        end
      end
    end
  end

  // 5 x 5 cut around the pixel
  logic [4:0][11:0] cut_rows;
  logic [4:0][4:0]  cut;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      cut_rows[r] = block[4'(offset_y) + 4'(r)];
    end
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        cut[r][c] = cut_rows[r][4'(offset_x) + 4'(c)];
      end
    end
  end

  // Option k holds the neighbours after move k (option 8 stays at the start pixel) in the order the
  // next search tries them, so candidate i lies in direction origin - 1 - i. An option is missing
  // while a tile its neighbours touch has not arrived.
  logic [8:0][6:0] option_candidates;
  logic [8:0]      option_missing;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      int dx;
      int dy;
      int first;
      logic need_left;
      logic need_right;
      logic need_up;
      logic need_down;
      dx    = (k == 8) ? 0 : step_x(k);
      dy    = (k == 8) ? 0 : step_y(k);
      first = (k == 8) ? origin(2) : origin(k);
      for (int i = 0; i < 7; i++) begin
        int m;
        m = (first + 7 - i) % 8;
        option_candidates[k][i] = cut[2 + dy + step_y(m)][2 + dx + step_x(m)];
      end
      need_left  = (dx < 0) ? (offset_x <= 3'd1) : (dx == 0) ? (offset_x == 3'd0) : 1'b0;
      need_right = (dx > 0) ? (offset_x >= 3'd6) : (dx == 0) ? (offset_x == 3'd7) : 1'b0;
      need_up    = (dy < 0) ? (offset_y <= 3'd1) : (dy == 0) ? (offset_y == 3'd0) : 1'b0;
      need_down  = (dy > 0) ? (offset_y >= 3'd6) : (dy == 0) ? (offset_y == 3'd7) : 1'b0;
      option_missing[k] = !position_valid[1][1]
                        | (need_left & !position_valid[0][1])
                        | (need_right & !position_valid[2][1])
                        | (need_up & !position_valid[1][0])
                        | (need_down & !position_valid[1][2])
                        | (need_left & need_up & !position_valid[0][0])
                        | (need_right & need_up & !position_valid[2][0])
                        | (need_left & need_down & !position_valid[0][2])
                        | (need_right & need_down & !position_valid[2][2]);
    end
  end

  // step
  logic [6:0] pick;
  logic [7:0] step;
  logic [7:0] next_origin;
  logic       at_start;
  logic       finish;
  logic       stall;
  logic       move;
  logic       moved;
  logic       contour_long;
  logic       step_right;
  logic       step_left;
  logic       step_up;
  logic       step_down;
  logic       cross_right;
  logic       cross_left;
  logic       cross_up;
  logic       cross_down;
  logic       init_load;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      pick[i] = candidates[i] && !(|(candidates & 7'((1 << i) - 1)));
    end
    step        = '0;
    next_origin = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 7; i++) begin
        step[k] = step[k] || (pick[i] && search_origin[(k + 1 + i) % 8]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      next_origin[origin(k)] = next_origin[origin(k)] || step[k];
    end
  end

  assign at_start     = (pixel_x == start_x) && (pixel_y == start_y);
  assign moved        = (moves != 12'd0);
  assign contour_long = (moves > 12'd512);
  assign finish       = tracing && ((step == 8'd0) || (at_start && moved && (|(step & first_step))));
  assign stall        = |(step & option_missing[7:0]);
  assign move         = tracing && !finish && !stall;
  assign init_load    = (state == STATE_INIT) && !option_missing[8];

  assign step_right = |(step & 8'b1000_0011);
  assign step_left  = |(step & 8'b0011_1000);
  assign step_up    = |(step & 8'b0000_1110);
  assign step_down  = |(step & 8'b1110_0000);

  assign cross_right = move && step_right && (offset_x == 3'd7);
  assign cross_left  = move && step_left && (offset_x == 3'd0);
  assign cross_up    = move && step_up && (offset_y == 3'd0);
  assign cross_down  = move && step_down && (offset_y == 3'd7);

  logic [6:0] next_candidates;

  always_comb begin
    next_candidates = init_load ? option_candidates[8] : '0;
    for (int k = 0; k < 8; k++) begin
      next_candidates = next_candidates | ({7{step[k]}} & option_candidates[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_x       <= '0;
      pixel_y       <= '0;
      search_origin <= '0;
      candidates    <= '0;
      moves      <= '0;
      first_step <= '0;
      start_x    <= '0;
      start_y    <= '0;
      previous_x <= '0;
      previous_y <= '0;
    end else if (found) begin
      pixel_x   <= {word_column, found_pixel[2:0]};
      pixel_y   <= {word_row, found_pixel[5:3]};
      start_x   <= {word_column, found_pixel[2:0]};
      start_y   <= {word_row, found_pixel[5:3]};
      moves      <= '0;
      candidates <= '0;
    end else if (init_load) begin
      search_origin <= 8'b1 << origin(2);
      candidates    <= next_candidates;
    end else if (move) begin
      pixel_x    <= step_right ? pixel_x + 8'd1 : step_left ? pixel_x - 8'd1 : pixel_x;
      pixel_y    <= step_down ? pixel_y + 6'd1 : step_up ? pixel_y - 6'd1 : pixel_y;
      previous_x <= pixel_x;
      previous_y <= pixel_y;
      search_origin <= next_origin;
      candidates    <= next_candidates;
      moves         <= (moves == 12'hFFF) ? moves : moves + 12'd1;
      if (!moved) begin
        first_step <= step;
      end
    end
  end

  // A tile column or row that leaves the window is forgotten at once, and a word that arrives for a
  // tile no longer in the window is dropped.
  logic       arrival;
  logic       arrival_here;
  logic [1:0] retire_column;
  logic [1:0] retire_row;

  assign arrival      = fetching && tag_three.valid && tag_three.window;
  assign arrival_here = arrival
                     && ((tag_three.column == position_column[0]) || (tag_three.column == tile_x)
                         || (tag_three.column == position_column[2]))
                     && ((tag_three.row == position_row[0]) || (tag_three.row == tile_y)
                         || (tag_three.row == position_row[2]));

  assign retire_column = cross_right ? column_slot[0] : column_slot[2];
  assign retire_row    = cross_down ? row_slot[0] : row_slot[2];

  // fetch the missing tile the pixel can reach first
  logic [8:0]      fetch_eligible;
  logic [8:0][2:0] fetch_urgency;
  logic [8:0]      fetch_choice;
  logic            fetch_issue;
  logic [4:0]      fetch_column;
  logic [2:0]      fetch_row;
  logic [1:0]      fetch_slot_column;
  logic [1:0]      fetch_slot_row;

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      for (int v = 0; v < 3; v++) begin
        logic [2:0] distance_x;
        logic [2:0] distance_y;
        distance_x = (h == 0) ? offset_x : (h == 2) ? ~offset_x : 3'd0;
        distance_y = (v == 0) ? offset_y : (v == 2) ? ~offset_y : 3'd0;
        fetch_urgency[3*h + v]  = (distance_x > distance_y) ? distance_x : distance_y;
        fetch_eligible[3*h + v] = fetching && !position_valid[h][v] && !position_pending[h][v];
      end
    end
    for (int p = 0; p < 9; p++) begin
      fetch_choice[p] = fetch_eligible[p];
      for (int q = 0; q < 9; q++) begin
        if (q < p) begin
          fetch_choice[p] = fetch_choice[p] && (!fetch_eligible[q] || (fetch_urgency[p] < fetch_urgency[q]));
        end else if (q > p) begin
          fetch_choice[p] = fetch_choice[p] && (!fetch_eligible[q] || (fetch_urgency[p] <= fetch_urgency[q]));
        end
      end
    end
    fetch_issue       = |fetch_choice;
    fetch_column      = '0;
    fetch_row         = '0;
    fetch_slot_column = '0;
    fetch_slot_row    = '0;
    for (int h = 0; h < 3; h++) begin
      for (int v = 0; v < 3; v++) begin
        if (fetch_choice[3*h + v]) begin
          fetch_column      = fetch_column | position_column[h];
          fetch_row         = fetch_row | position_row[v];
          fetch_slot_column = fetch_slot_column | column_slot[h];
          fetch_slot_row    = fetch_slot_row | row_slot[v];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_pending  <= '0;
      centre_column <= 2'd1;
      centre_row    <= 2'd1;
    end else if (found) begin
      slot_valid       <= '0;
      slot_valid[1][1] <= 1'b1;
      slot_pending     <= '0;
      centre_column    <= 2'd1;
      centre_row       <= 2'd1;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          logic retire;
          retire = ((cross_right || cross_left) && (retire_column == 2'(i)))
                || ((cross_up || cross_down) && (retire_row == 2'(j)));
          if (retire) begin
            slot_valid[i][j]   <= 1'b0;
            slot_pending[i][j] <= 1'b0;
          end else begin
            if (arrival_here && (tag_three.slot_column == 2'(i)) && (tag_three.slot_row == 2'(j))) begin
              slot_valid[i][j]   <= 1'b1;
              slot_pending[i][j] <= 1'b0;
            end
            if (fetch_issue && (fetch_slot_column == 2'(i)) && (fetch_slot_row == 2'(j))) begin
              slot_pending[i][j] <= 1'b1;
            end
          end
        end
      end
      if (cross_right) begin
        centre_column <= column_slot[2];
      end else if (cross_left) begin
        centre_column <= column_slot[0];
      end
      if (cross_down) begin
        centre_row <= row_slot[2];
      end else if (cross_up) begin
        centre_row <= row_slot[0];
      end
    end
  end

  // window slots, clocked only when a tile arrives
  logic       scan_load;
  logic [63:0] arrival_word;

  assign scan_load = (state == STATE_SCAN) && tag_three.valid && !tag_three.window && !found;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        arrival_word[8*r + c] = tr_read_data[8*r + c] & three_row_mask[r] & three_column_mask[c];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot_column
    for (genvar j = 0; j < 3; j++) begin : g_slot_row
      logic        slot_clock;
      logic [63:0] word;

      assign slot_load[i][j] = (arrival_here && (tag_three.slot_column == 2'(i)) && (tag_three.slot_row == 2'(j)))
                            || ((i == 1) && (j == 1) && scan_load);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_load[i][j]),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= arrival_word;
        end
      end

      assign slot_word[i][j] = word;
    end
  end

  // scan position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_column <= '0;
      scan_row    <= '0;
      scan_more   <= 1'b0;
      word_column <= '0;
      word_row    <= '0;
      word_loaded <= 1'b0;
    end else begin
      word_loaded <= scan_load;
      if (scan_load) begin
        word_column <= tag_three.column;
        word_row    <= tag_three.row;
      end
      if (state == STATE_SETUP) begin
        scan_column <= '0;
        scan_row    <= '0;
        scan_more   <= (tr_width != 9'd0) && (tr_lines != 7'd0);
      end else if ((state == STATE_MEASURE) && measure_done) begin
        scan_column <= start_x[7:3];
        scan_row    <= start_y[5:3];
        scan_more   <= 1'b1;
      end else if ((state == STATE_SCAN) && scan_more) begin
        if (scan_column == last_column) begin
          scan_column <= '0;
          scan_row    <= scan_row + 3'd1;
          scan_more   <= (scan_row != last_row);
        end else begin
          scan_column <= scan_column + 5'd1;
        end
      end
    end
  end

  // Tags follow the wrapper latency, so the third one comes with the read data. A found start pixel
  // drops the scan reads still in flight.
  assign keep_reads = !found
                   && ((state == STATE_SCAN) || (state == STATE_START) || (state == STATE_INIT) || tracing);

  always_comb begin
    tag_issue = '0;
    if (state == STATE_SCAN) begin
      tag_issue.valid  = scan_more;
      tag_issue.column = scan_column;
      tag_issue.row    = scan_row;
    end else begin
      tag_issue.valid       = fetch_issue;
      tag_issue.window      = 1'b1;
      tag_issue.column      = fetch_column;
      tag_issue.row         = fetch_row;
      tag_issue.slot_column = fetch_slot_column;
      tag_issue.slot_row    = fetch_slot_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_one           <= '0;
      tag_two           <= '0;
      tag_three         <= '0;
      three_column_mask <= '0;
      three_row_mask    <= '0;
    end else begin
      tag_one         <= tag_issue;
      tag_one.valid   <= tag_issue.valid && keep_reads;
      tag_two         <= tag_one;
      tag_two.valid   <= tag_one.valid && keep_reads;
      tag_three       <= tag_two;
      tag_three.valid <= tag_two.valid && keep_reads;
      three_column_mask <= (tag_two.column == last_column) ? last_column_mask : 8'hFF;
      three_row_mask    <= (tag_two.row == last_row) ? last_row_mask : 8'hFF;
    end
  end

  // mask buffer port, ahead of the pin registers
  always_comb begin
    tr_request = 1'b0;
    tr_write   = 1'b0;
    tr_address = '0;
    case (state)
      STATE_SCAN: begin
        tr_request = scan_more;
        tr_address = {scan_row, scan_column};
      end
      STATE_START, STATE_INIT, STATE_TRACE: begin
        tr_request = fetch_issue;
        tr_address = {fetch_row, fetch_column};
      end
      STATE_MEASURE: begin
        tr_request = clear_request;
        tr_write   = 1'b1;
        tr_address = clear_address;
      end
      default: begin
      end
    endcase
  end

  assign tr_write_data = '0;
  assign tr_write_mask = clear_mask;

  // A point is written when the next decision is known, so the last one carries its flag.
  logic        contour_request;
  logic [8:0]  contour_address;
  logic [15:0] contour_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contour_request <= 1'b0;
      contour_address <= '0;
      contour_data    <= '0;
    end else begin
      contour_request <= 1'b0;
      if (finish && !moved) begin
        contour_request <= 1'b1;
        contour_address <= '0;
        contour_data    <= {pixel_x, pixel_y, 2'b11};
      end else if ((finish || move) && moved && !contour_long) begin
        contour_request <= 1'b1;
        contour_address <= 9'(moves - 12'd1);
        contour_data    <= {previous_x, previous_y, (moves == 12'd1), finish};
      end
    end
  end

  assign tw_request    = contour_request;
  assign tw_address    = contour_address;
  assign tw_write_data = contour_data;

  // points to the moment unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid   <= 1'b0;
      point_x       <= '0;
      point_y       <= '0;
      point_last    <= 1'b0;
      measure_start <= 1'b0;
    end else begin
      point_valid   <= move || finish;
      point_x       <= pixel_x;
      point_y       <= pixel_y;
      point_last    <= finish;
      measure_start <= (state == STATE_START) && contour_ready;
    end
  end

  moments u_moments (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (measure_start),
    .point_valid   (point_valid),
    .point_x       (point_x),
    .point_y       (point_y),
    .point_last    (point_last),
    .done          (measure_done),
    .area          (measure_area),
    .centroid_x    (measure_cx),
    .centroid_y    (measure_cy),
    .box_xmin      (measure_xmin),
    .box_xmax      (measure_xmax),
    .box_ymin      (measure_ymin),
    .box_ymax      (measure_ymax),
    .clear_request (clear_request),
    .clear_address (clear_address),
    .clear_mask    (clear_mask)
  );

  // frame control
  logic claim_pulse;
  logic release_pulse;
  logic handoff_pulse;
  logic accept;
  logic trailer_load;

  assign accept       = (state == STATE_MEASURE) && measure_done && (measure_area >= area_limit);
  assign trailer_load = (state == STATE_TRAILER) && !obj_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      claim_pulse   <= 1'b0;
      release_pulse <= 1'b0;
      area_limit    <= '0;
      accepted      <= '0;
      overflow      <= 1'b0;
      trace_buffer  <= 1'b0;
    end else begin
      claim_pulse   <= (state == STATE_IDLE) && tr_valid;
      release_pulse <= trailer_load;
      case (state)
        STATE_IDLE: begin
          if (tr_valid) begin
            area_limit <= min_area;
            state      <= STATE_CLAIM;
          end
        end
        STATE_CLAIM: begin
          state <= STATE_SETUP;
        end
        STATE_SETUP: begin
          accepted     <= '0;
          overflow     <= 1'b0;
          state        <= STATE_SCAN;
        end
        STATE_SCAN: begin
          if (found && (at_limit || expired)) begin
            overflow <= 1'b1;
            state    <= STATE_TRAILER;
          end else if (found) begin
            state <= STATE_START;
          end else if (scan_done) begin
            state <= STATE_TRAILER;
          end else if (expired) begin
            overflow <= 1'b1;
            state    <= STATE_TRAILER;
          end
        end
        STATE_START: begin
          if (expired) begin
            overflow <= 1'b1;
            state    <= STATE_TRAILER;
          end else if (contour_ready) begin
            trace_buffer <= tw_buffer;
            state        <= STATE_INIT;
          end
        end
        STATE_INIT: begin
          if (expired) begin
            overflow <= 1'b1;
            state    <= STATE_TRAILER;
          end else if (init_load) begin
            state <= STATE_TRACE;
          end
        end
        STATE_TRACE: begin
          if (expired) begin
            overflow <= 1'b1;
            state    <= STATE_TRAILER;
          end else if (finish) begin
            state <= STATE_MEASURE;
          end
        end
        STATE_MEASURE: begin
          if (measure_done) begin
            if (accept) begin
              accepted <= accepted + 4'd1;
            end
            state <= STATE_SCAN;
          end
        end
        STATE_TRAILER: begin
          if (!obj_valid) begin
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign tr_claim   = claim_pulse;
  assign tr_release = release_pulse;

  // Trace-time bound. After TRACE_BOUND cycles of work on a frame, counted from the claim, the frame ends
  // as one with too many objects, and no object is started. A walk in progress is dropped: tracing falls
  // with the bound, so no last point reaches the moment unit, which stays idle until the next start
  // clears it. A measurement already under way runs to its end and its object is taken as usual, because
  // its clearing writes must not reach a released buffer. A wait for the contour buffer while the event
  // queue waits for room is the host's stall, not trace work, and is not counted.
  logic host_held;

  assign host_held = (state == STATE_START) && !contour_ready && room_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_time <= '0;
      expired    <= 1'b0;
    end else if (state == STATE_IDLE) begin
      trace_time <= '0;
      expired    <= 1'b0;
    end else if (!expired && !host_held) begin
      trace_time <= trace_time + 15'd1;
      expired    <= (trace_time == 15'(TRACE_BOUND - 1));
    end
  end

  // tokens
  logic    token_clock;
  object_t token;

  always_comb begin
    token = '0;
    if (accept) begin
      token.frame        = tr_frame;
      token.index        = accepted;
      token.long_contour = contour_long;
      token.buffer       = trace_buffer;
      token.length       = moves;
      token.area         = measure_area;
      token.cx           = measure_cx;
      token.cy           = measure_cy;
      token.xmin         = measure_xmin;
      token.xmax         = measure_xmax;
      token.ymin         = measure_ymin;
      token.ymax         = measure_ymax;
    end else begin
      token.trailer  = 1'b1;
      token.frame    = tr_frame;
      token.index    = accepted;
      token.overflow = overflow;
      token.drops    = tr_drops;
    end
  end

  clock_gate u_token_gate (
    .clk       (clk),
    .enable    (accept || trailer_load),
    .scan_en   (scan_en),
    .gated_clk (token_clock)
  );

  always_ff @(posedge token_clock or negedge rst_n) begin
    if (!rst_n) begin
      obj <= '0;
    end else begin
      obj <= token;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid     <= 1'b0;
      handoff_pulse <= 1'b0;
    end else begin
      handoff_pulse <= obj_valid && obj_ready && !obj.trailer && !obj.long_contour;
      if (accept || trailer_load) begin
        obj_valid <= 1'b1;
      end else if (obj_ready) begin
        obj_valid <= 1'b0;
      end
    end
  end

  assign tw_handoff = handoff_pulse;

endmodule
