// Contour pass of the hull engine. We read the object's points one a cycle, send the chain code of
// each move through a small FIFO and keep every row's leftmost and rightmost x in the row table.
// A read is issued only while its code has room in the FIFO, so a stalled code channel never loses
// a point that is still in flight.
module hull_contour (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  length,
  output logic        busy,
  output logic        codes_pending,
  output logic        hr_request,
  output logic [8:0]  hr_address,
  input  logic [15:0] hr_read_data,
  output logic        hr_release,
  output logic        code_valid,
  input  logic        code_ready,
  output logic [2:0]  code,
  output logic [5:0]  read_row,
  input  logic [7:0]  table_left,
  input  logic [7:0]  table_right,
  output logic        write,
  output logic [5:0]  write_row,
  output logic [7:0]  write_left,
  output logic [7:0]  write_right
);

  localparam int FIFO_DEPTH = 8;

  function automatic logic [2:0] direction(input logic [7:0] from_x, input logic [5:0] from_y,
                                           input logic [7:0] to_x, input logic [5:0] to_y);
    logic [1:0] step_x;
    logic [1:0] step_y;
    step_x = 2'(to_x - from_x);
    step_y = 2'(to_y - from_y);
    case ({step_x, step_y})
      4'b01_00: direction = 3'd0;
      4'b01_11: direction = 3'd1;
      4'b00_11: direction = 3'd2;
      4'b11_11: direction = 3'd3;
      4'b11_00: direction = 3'd4;
      4'b11_01: direction = 3'd5;
      4'b00_01: direction = 3'd6;
      default:  direction = 3'd7;
    endcase
  endfunction

  // a single pixel still has its one point read
  logic [9:0] reads;
  logic       coded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads <= '0;
      coded <= 1'b0;
    end else if (start) begin
      reads <= (length == 10'd0) ? 10'd1 : length;
      coded <= (length != 10'd0);
    end
  end

  // read issue, paced by the codes still owed
  logic       issuing;
  logic [9:0] issued;
  logic [3:0] outstanding;
  logic       code_take;
  logic [9:0] issued_next;
  logic [3:0] outstanding_next;

  assign code_take        = code_valid && code_ready;
  assign issued_next      = issued + 10'(hr_request);
  assign outstanding_next = outstanding + 4'(hr_request && coded) - 4'(code_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      issued      <= '0;
      outstanding <= '0;
      hr_request  <= 1'b0;
    end else if (start) begin
      issuing     <= 1'b1;
      issued      <= '0;
      outstanding <= outstanding - 4'(code_take);
      hr_request  <= 1'b0;
    end else begin
      issued      <= issued_next;
      outstanding <= outstanding_next;
      issuing     <= issuing && (issued_next != reads);
      hr_request  <= issuing && (issued_next != reads)
                     && (!coded || (outstanding_next < 4'(FIFO_DEPTH)));
    end
  end

  assign hr_address    = issued[8:0];
  assign codes_pending = (outstanding != 4'd0);

  // read data arrives three cycles after the request
  logic [2:0] flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[1:0], hr_request};
    end
  end

  // point register
  logic       point_valid;
  logic       point_first;
  logic       point_last;
  logic [7:0] point_x;
  logic [5:0] point_y;
  logic [9:0] received;
  logic       arriving_last;

  assign arriving_last = (received == reads - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_first <= 1'b0;
      point_last  <= 1'b0;
      point_x     <= '0;
      point_y     <= '0;
      received    <= '0;
      hr_release  <= 1'b0;
    end else begin
      point_valid <= flight[2];
      hr_release  <= flight[2] && arriving_last;
      if (start) begin
        received <= '0;
      end else if (flight[2]) begin
        point_first <= (received == 10'd0);
        point_last  <= arriving_last;
        point_x     <= hr_read_data[15:8];
        point_y     <= hr_read_data[7:2];
        received    <= received + 10'd1;
      end
    end
  end

  // The table is read in one cycle and written in the next. A point in the row written just before
  // takes the extremes being written instead of the stale ones it read.
  logic       update;
  logic       update_last;
  logic [7:0] update_x;
  logic [5:0] update_y;
  logic [7:0] stored_left;
  logic [7:0] stored_right;
  logic       written;
  logic [5:0] written_row;
  logic [7:0] written_left;
  logic [7:0] written_right;
  logic       forward;
  logic [7:0] base_left;
  logic [7:0] base_right;

  assign read_row = point_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update        <= 1'b0;
      update_last   <= 1'b0;
      update_x      <= '0;
      update_y      <= '0;
      stored_left   <= '0;
      stored_right  <= '0;
      written       <= 1'b0;
      written_row   <= '0;
      written_left  <= '0;
      written_right <= '0;
    end else begin
      update  <= point_valid;
      written <= update;
      if (point_valid) begin
        update_last  <= point_last;
        update_x     <= point_x;
        update_y     <= point_y;
        stored_left  <= table_left;
        stored_right <= table_right;
      end
      if (update) begin
        written_row   <= update_y;
        written_left  <= write_left;
        written_right <= write_right;
      end
    end
  end

  assign forward     = written && (written_row == update_y);
  assign base_left   = forward ? written_left : stored_left;
  assign base_right  = forward ? written_right : stored_right;
  assign write       = update;
  assign write_row   = update_y;
  assign write_left  = (update_x < base_left) ? update_x : base_left;
  assign write_right = (update_x > base_right) ? update_x : base_right;

  // previous and first point for the codes
  logic [7:0] previous_x;
  logic [5:0] previous_y;
  logic [7:0] first_x;
  logic [5:0] first_y;
  logic       closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_x <= '0;
      previous_y <= '0;
      first_x    <= '0;
      first_y    <= '0;
      closing    <= 1'b0;
      busy       <= 1'b0;
    end else begin
      closing <= point_valid && point_last && coded;
      if (point_valid) begin
        previous_x <= point_x;
        previous_y <= point_y;
        if (point_first) begin
          first_x <= point_x;
          first_y <= point_y;
        end
      end
      if (start) begin
        busy <= 1'b1;
      end else if (update && update_last) begin
        busy <= 1'b0;
      end
    end
  end

  // code FIFO, entry 0 is the output register
  logic                       push;
  logic [2:0]                 push_code;
  logic [FIFO_DEPTH-1:0][2:0] entries;
  logic [3:0]                 count;
  logic [3:0]                 count_after_take;

  assign push      = closing || (point_valid && !point_first);
  assign push_code = closing ? direction(previous_x, previous_y, first_x, first_y)
                             : direction(previous_x, previous_y, point_x, point_y);
  assign count_after_take = count - 4'(code_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries    <= '0;
      count      <= '0;
      code_valid <= 1'b0;
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (push && (count_after_take == 4'(i))) begin
          entries[i] <= push_code;
        end else if (code_take && (i < FIFO_DEPTH - 1)) begin
          entries[i] <= entries[(i + 1) % FIFO_DEPTH];
        end
      end
      count      <= count_after_take + 4'(push);
      code_valid <= (count_after_take != 4'd0) || push;
    end
  end

  assign code = entries[0];

endmodule
