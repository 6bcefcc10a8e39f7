// Hull engine. For a stored object we open its record, read the contour once (chain codes out, row
// extremes into the row table), release the contour buffer, run Melkman's algorithm on the row
// polyline and derive twice the hull area, its perimeter and the deformation. Long objects open an
// empty record and trailers pass straight on, so tokens leave in the order they came.
module hull
  import kirkconnel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        obj_valid,
  output logic        obj_ready,
  input  object_t     obj,
  output logic        hr_buffer,
  output logic        hr_request,
  output logic [8:0]  hr_address,
  input  logic [15:0] hr_read_data,
  output logic        hr_release,
  output logic        deque_request,
  output logic        deque_write,
  output logic [8:0]  deque_address,
  output logic [15:0] deque_write_data,
  input  logic [15:0] deque_read_data,
  output logic        open_valid,
  input  logic        open_ready,
  output logic [11:0] open_length,
  output logic        code_valid,
  input  logic        code_ready,
  output logic [2:0]  code,
  output logic        shape_valid,
  input  logic        shape_ready,
  output shape_t      shape
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    CONTOUR,
    HULL,
    EMIT
  } state_t;

  state_t state;
  logic   take;

  assign take = obj_valid && obj_ready;

  // token register, also the object part of the shape output
  object_t token;
  logic    token_clock;

  clock_gate u_token_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (token_clock)
  );

  always_ff @(posedge token_clock or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= obj;
    end
  end

  assign hr_buffer = token.buffer;

  // units of the pass
  logic       contour_start;
  logic       contour_busy;
  logic       codes_pending;
  logic       hull_start;
  logic       figures_done;
  logic       table_write;
  logic [5:0] write_row;
  logic [5:0] contour_row;
  logic [5:0] hull_row;
  logic [7:0] write_left;
  logic [7:0] write_right;
  logic [7:0] read_left;
  logic [7:0] read_right;

  logic [15:0] area2;
  logic [13:0] perimeter;
  logic [15:0] deformation;

  logic        edge_valid;
  logic        edge_ready;
  logic [16:0] edge_square;
  logic [16:0] edge_term;
  logic        edge_last;

  hull_contour u_contour (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (contour_start),
    .length        (token.length[9:0]),
    .busy          (contour_busy),
    .codes_pending (codes_pending),
    .hr_request    (hr_request),
    .hr_address    (hr_address),
    .hr_read_data  (hr_read_data),
    .hr_release    (hr_release),
    .code_valid    (code_valid),
    .code_ready    (code_ready),
    .code          (code),
    .read_row      (contour_row),
    .table_left    (read_left),
    .table_right   (read_right),
    .write         (table_write),
    .write_row     (write_row),
    .write_left    (write_left),
    .write_right   (write_right)
  );

  hull_rows u_rows (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (contour_start),
    .write       (table_write),
    .write_row   (write_row),
    .write_left  (write_left),
    .write_right (write_right),
    .read_row    ((state == CONTOUR) ? contour_row : hull_row),
    .read_left   (read_left),
    .read_right  (read_right)
  );

  hull_melkman u_melkman (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (hull_start),
    .ymin             (token.ymin),
    .ymax             (token.ymax),
    .row              (hull_row),
    .table_left       (read_left),
    .table_right      (read_right),
    .deque_request    (deque_request),
    .deque_write      (deque_write),
    .deque_address    (deque_address),
    .deque_write_data (deque_write_data),
    .deque_read_data  (deque_read_data),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_square      (edge_square),
    .edge_term        (edge_term),
    .edge_last        (edge_last)
  );

  hull_figures u_figures (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (take),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_square (edge_square),
    .edge_term   (edge_term),
    .edge_last   (edge_last),
    .done        (figures_done),
    .area2       (area2),
    .perimeter   (perimeter),
    .deformation (deformation)
  );

  assign shape = {token, area2, perimeter, deformation};

  // token sequencing
  logic stored;

  assign stored = !token.trailer && !token.long_contour;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      obj_ready     <= 1'b0;
      open_valid    <= 1'b0;
      open_length   <= '0;
      shape_valid   <= 1'b0;
      contour_start <= 1'b0;
      hull_start    <= 1'b0;
    end else begin
      contour_start <= 1'b0;
      hull_start    <= 1'b0;
      case (state)
        IDLE: begin
          obj_ready <= !take;
          if (take) begin
            state       <= obj.trailer ? EMIT : OPEN;
            shape_valid <= obj.trailer;
            open_valid  <= !obj.trailer;
            open_length <= obj.long_contour ? 12'd0 : obj.length;
          end
        end

        OPEN: begin
          if (open_ready) begin
            open_valid    <= 1'b0;
            contour_start <= stored;
            shape_valid   <= !stored;
            state         <= stored ? CONTOUR : EMIT;
          end
        end

        CONTOUR: begin
          if (!contour_start && !contour_busy) begin
            hull_start <= 1'b1;
            state      <= HULL;
          end
        end

        HULL: begin
          if (figures_done && !codes_pending) begin
            shape_valid <= 1'b1;
            state       <= EMIT;
          end
        end

        EMIT: begin
          if (shape_ready) begin
            shape_valid <= 1'b0;
            obj_ready   <= 1'b1;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
