// Hull area, perimeter and deformation. Every hull edge takes one pass of the square root (7 steps
// for its 13-bit Q.4 length) while its shoelace term is added up. Twice the area is then multiplied
// by 102944 = 3217 * 32 in four shift-and-add steps, takes one more root (8 steps), and the divider
// gives the deformation.
module hull_figures (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               edge_valid,
  output logic               edge_ready,
  input  logic [16:0]        edge_square,
  input  logic signed [16:0] edge_term,
  input  logic               edge_last,
  output logic               done,
  output logic [15:0]        area2,
  output logic [13:0]        perimeter,
  output logic [15:0]        deformation
);

  typedef enum logic [2:0] {
    WAIT_EDGE,
    EDGE_ROOT,
    PRODUCT,
    AREA_START,
    AREA_ROOT,
    DIVIDE,
    FINISHED
  } state_t;

  state_t             state;
  logic               last;
  logic signed [19:0] shoelace;
  logic [26:0]        product;
  logic [1:0]         step;
  logic               take;

  logic        root_start;
  logic [31:0] root_radicand;
  logic [3:0]  root_steps;
  logic        root_done;
  logic [15:0] root;
  logic        divide_start;
  logic        divide_done;

  // the next edge may start in the cycle the previous root is added
  assign edge_ready = (state == WAIT_EDGE) || ((state == EDGE_ROOT) && root_done && !last);
  assign take       = edge_valid && edge_ready;

  // 256 * (dx^2 + dy^2) fills radicand bits [31:4], which seven steps take in
  always_comb begin
    root_start    = take;
    root_radicand = {3'd0, edge_square, 12'd0};
    root_steps    = 4'd7;
    if (state == AREA_START) begin
      root_start    = 1'b1;
      root_radicand = {product[26:0], 5'd0};
      root_steps    = 4'd8;
    end
  end

  assign divide_start = (state == AREA_ROOT) && root_done;

  hull_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (root_start),
    .radicand (root_radicand),
    .steps    (root_steps),
    .done     (root_done),
    .root     (root)
  );

  hull_divide u_divide (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .start       (divide_start),
    .root        (root),
    .perimeter   (perimeter),
    .done        (divide_done),
    .deformation (deformation)
  );

  // area2 * 3217 by Horner's rule: 3217 = ((3 * 8 + 1) * 8 + 1) * 16 + 1
  logic [26:0] product_step;

  always_comb begin
    case (step)
      2'd0:    product_step = {10'd0, area2, 1'b0} + 27'(area2);
      2'd1:    product_step = {product[23:0], 3'd0} + 27'(area2);
      2'd2:    product_step = {product[23:0], 3'd0} + 27'(area2);
      default: product_step = {product[22:0], 4'd0} + 27'(area2);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= WAIT_EDGE;
      last      <= 1'b0;
      shoelace  <= '0;
      area2     <= '0;
      perimeter <= '0;
      product   <= '0;
      step      <= '0;
      done      <= 1'b0;
    end else if (clear) begin
      state     <= WAIT_EDGE;
      last      <= 1'b0;
      shoelace  <= '0;
      area2     <= '0;
      perimeter <= '0;
      step      <= '0;
      done      <= 1'b0;
    end else begin
      if (take) begin
        shoelace <= shoelace + 20'(edge_term);
        last     <= edge_last;
      end

      case (state)
        WAIT_EDGE: begin
          if (take) begin
            state <= EDGE_ROOT;
          end
        end

        // the last term is in the sum long before its root is done
        EDGE_ROOT: begin
          area2 <= shoelace[19] ? 16'(-shoelace) : 16'(shoelace);
          if (root_done) begin
            perimeter <= perimeter + 14'(root);
            if (last) begin
              state <= PRODUCT;
            end else if (!take) begin
              state <= WAIT_EDGE;
            end
          end
        end

        PRODUCT: begin
          product <= product_step;
          step    <= step + 2'd1;
          if (step == 2'd3) begin
            state <= AREA_START;
          end
        end

        AREA_START: begin
          state <= AREA_ROOT;
        end

        AREA_ROOT: begin
          if (root_done) begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divide_done) begin
            state <= FINISHED;
            done  <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
