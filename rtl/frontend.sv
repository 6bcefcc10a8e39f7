// Background subtraction. Pixel pairs from the FIFO are gathered into
// groups of eight pixels, one background word each. A group's background is
// read when its first pair arrives and is back by the time its last pair is
// in, so a group is computed in the cycle after its last pair and written
// back one or two cycles later, and the FIFO is read at one word a cycle.
// A line that ends inside a group closes the group where it stands, and the
// next line's first word is taken in the cycle that computes it, so a line
// costs four cycles for each group it touches and no more.
// Each group's tile row goes to the mask buffer claimed at frame start, and
// a short line is padded up to the first line's width by a background job
// that uses the mask port between group writes.
module frontend (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fifo_valid,
  input  logic [17:0]      fifo_data,
  output logic             fifo_ready,

  input  logic             enable,
  input  logic [7:0]       threshold,
  input  logic             camera_reset,

  output logic [3:0]       bg_request,
  output logic             bg_write,
  output logic [8:0]       bg_address,
  output logic [63:0]      bg_write_data,
  input  logic [3:0][63:0] bg_read_data,

  input  logic             fe_free,
  output logic             fe_claim,
  output logic             fe_abort,
  output logic             fe_request,
  output logic [7:0]       fe_address,
  output logic [63:0]      fe_write_data,
  output logic [63:0]      fe_write_mask,
  output logic             fe_done,
  output logic [8:0]       fe_width,
  output logic [6:0]       fe_lines,
  output logic [15:0]      fe_frame,
  output logic [7:0]       fe_drops,
  output logic             frame_drop,
  output logic             background_valid
);

  localparam logic [1:0] KIND_PAIR  = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SKIP   = 3'd1,
    RUN    = 3'd2,
    FINISH = 3'd4,
    ABORT  = 3'd5,
    SETTLE = 3'd6
  } state_t;

  state_t state;

  // camera_reset is a slow level from the settings registers. It is taken
  // through a local register, and the FIFO read side, which it also resets,
  // offers no word in the meantime.
  logic camera_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      camera_reset_seen <= 1'b0;
    end else begin
      camera_reset_seen <= camera_reset;
    end
  end

  // input queue
  // fifo_ready is a register, so a word can still arrive in the cycle after
  // the head stops moving. The spare entry takes it.
  logic        head_valid;
  logic [17:0] head_data;
  logic        spare_valid;
  logic [17:0] spare_data;
  logic        pop;
  logic        accept;
  logic        spare_valid_next;
  logic [1:0]  head_kind;
  logic [15:0] head_pixels;

  assign accept      = fifo_valid & fifo_ready;
  assign head_kind   = head_data[17:16];
  assign head_pixels = head_data[15:0];

  always_comb begin
    if (camera_reset_seen) begin
      spare_valid_next = 1'b0;
    end else if (~head_valid | pop) begin
      spare_valid_next = spare_valid & accept;
    end else begin
      spare_valid_next = spare_valid | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_data   <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
      fifo_ready  <= 1'b0;
    end else begin
      fifo_ready  <= ~spare_valid_next & ~camera_reset;
      spare_valid <= spare_valid_next;
      if (camera_reset_seen) begin
        head_valid <= 1'b0;
      end else if (~head_valid | pop) begin
        if (spare_valid) begin
          head_valid <= 1'b1;
          head_data  <= spare_data;
          if (accept) begin
            spare_data <= fifo_data;
          end
        end else begin
          head_valid <= accept;
          if (accept) begin
            head_data <= fifo_data;
          end
        end
      end else if (accept) begin
        spare_data <= fifo_data;
      end
    end
  end

  // frame and line registers
  logic [15:0] frame_count;
  logic [7:0]  threshold_frame;
  logic        load_mode;
  logic [5:0]  row;
  logic [6:0]  lines;
  logic [7:0]  pair;
  logic        line_open;
  logic [7:0]  width_pairs;
  logic [5:0]  region_groups;
  logic [7:0]  pad_limit;
  logic        pad_active;
  logic [5:0]  pad_row;
  logic [5:0]  pad_group;

  assign fe_width = {width_pairs, 1'b0};
  assign fe_lines = lines;

  // group pipeline registers
  logic [63:0] gather_pixels;
  logic [3:0]  gather_real;
  logic        gather_complete;
  logic [5:0]  gather_row;
  logic [4:0]  gather_group;
  logic [2:0]  read_stage;
  logic [1:0]  read_macro;
  logic [63:0] background;
  logic        background_ready;
  logic [63:0] result;
  logic [5:0]  result_row;
  logic [4:0]  result_group;
  logic        result_pending;
  logic [7:0]  mask_bits;
  logic [7:0]  mask_row;

  // head word decode
  logic head_pair;
  logic head_line;
  logic head_frame;
  logic head_end;

  assign head_pair  = head_valid & head_kind == KIND_PAIR;
  assign head_line  = head_valid & head_kind == KIND_LINE;
  assign head_frame = head_valid & head_kind == KIND_FRAME;
  assign head_end   = head_valid & head_kind == KIND_END;

  // line end work
  // A line needs padding when it ends in an earlier group than the first
  // line did, which is pair < 4 * region_groups - 3 (pad_limit).
  logic       partial;
  logic [5:0] line_groups;
  logic       pad_needed;
  logic       pad_busy;
  logic       first_line;

  assign first_line  = lines == 7'd1;
  assign partial     = line_open & (pair[1:0] != 2'd0);
  assign line_groups = pair[7:2] + {5'd0, partial};
  assign pad_needed  = line_open & ~first_line & (pair < pad_limit);
  assign pad_busy    = pad_needed & pad_active;

  // group flow
  logic compute;
  logic stall;
  logic close_group;
  logic start_frame;
  logic pixel_word;
  logic read_now;
  logic write_now;
  logic pad_write;
  logic [1:0] word_slot;
  logic [5:0] word_row;
  logic [4:0] word_group;

  assign compute = gather_complete & background_ready & ~result_pending;
  assign stall   = gather_complete & ~compute;

  // A line end waits for the last line's padding before it closes its group
  assign close_group = state == RUN & ~stall & partial &
                       (head_frame | camera_reset_seen | ((head_line | head_end) & ~pad_busy));

  always_comb begin
    pop         = 1'b0;
    start_frame = 1'b0;
    pixel_word  = 1'b0;
    word_slot   = pair[1:0];
    word_row    = row;
    word_group  = pair[6:2];

    if (!camera_reset_seen && head_valid) begin
      case (state)
        IDLE, SKIP: begin
          pop         = 1'b1;
          start_frame = head_frame & enable & fe_free;
          pixel_word  = start_frame;
          word_slot   = 2'd0;
          word_row    = 6'd0;
          word_group  = 5'd0;
        end
        RUN: begin
          if (!stall) begin
            if (head_pair) begin
              pop        = 1'b1;
              pixel_word = line_open & ~pair[7];
            end else if (head_line && !partial && !pad_busy) begin
              pop        = 1'b1;
              pixel_word = ~lines[6];
              word_slot  = 2'd0;
              word_row   = lines[5:0];
              word_group = 5'd0;
            end else if (head_end && !partial && !pad_busy) begin
              pop = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Reads take the shared background bus first. A write that meets a read
  // waits one cycle in the result register. Reads are at least four cycles
  // apart (a group has four pairs, and a short group is closed with the
  // input held), so the delayed write never meets the next read and every
  // access to a macro is alone in its cycle.
  assign read_now  = pixel_word & (word_slot == 2'd0);
  assign write_now = result_pending & ~read_now;
  assign pad_write = pad_active & ~compute;

  always_comb begin
    bg_request = '0;
    if (read_now) begin
      bg_request[word_row[5:4]] = 1'b1;
      bg_address                = {word_row[3:0], word_group};
    end else begin
      bg_request[result_row[5:4]] = result_pending;
      bg_address                  = {result_row[3:0], result_group};
    end
  end

  assign bg_write      = write_now;
  assign bg_write_data = result;

  // gather stage, one clock gate per pair slot
  logic [3:0] slot_clk;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (pixel_word & (word_slot == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [15:0] pixels;

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        pixels <= '0;
      end else begin
        pixels <= head_pixels;
      end
    end

    assign gather_pixels[16*s +: 16] = pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_real     <= '0;
      gather_complete <= 1'b0;
      gather_row      <= '0;
      gather_group    <= '0;
    end else begin
      if (pixel_word) begin
        if (word_slot == 2'd0) begin
          gather_real  <= 4'b0001;
          gather_row   <= word_row;
          gather_group <= word_group;
        end else begin
          gather_real[word_slot] <= 1'b1;
        end
      end

      if (pixel_word && word_slot == 2'd3) begin
        gather_complete <= 1'b1;
      end else if (close_group) begin
        gather_complete <= 1'b1;
      end else if (compute) begin
        gather_complete <= 1'b0;
      end
    end
  end

  // background read return
  logic background_clk;

  clock_gate u_background_gate (
    .clk       (clk),
    .enable    (read_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (background_clk)
  );

  always_ff @(posedge background_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= '0;
    end else begin
      background <= bg_read_data[read_macro];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage       <= '0;
      read_macro       <= '0;
      background_ready <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_now};
      if (read_now) begin
        read_macro <= word_row[5:4];
      end
      if (read_stage[2]) begin
        background_ready <= 1'b1;
      end else if (compute) begin
        background_ready <= 1'b0;
      end
    end
  end

  // pixel rule
  // Only received pixels left of the first line's width count. Padding and
  // the tail of a line longer than the first keep their background.
  logic [63:0] new_background;
  logic [7:0]  new_mask;
  logic [3:0]  counted;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      counted[s] = gather_real[s] & ({1'b0, gather_group, 2'(s)} < width_pairs);
    end

    for (int i = 0; i < 8; i++) begin
      logic [7:0] p;
      logic [7:0] b;
      logic [7:0] difference;
      logic [7:0] stepped;
      logic       brighter;
      logic       darker;

      p        = gather_pixels[8*i +: 8];
      b        = background[8*i +: 8];
      brighter = p > b;
      darker   = p < b;

      if (brighter) begin
        difference = p - b;
        stepped    = b + 8'd1;
      end else begin
        difference = b - p;
        stepped    = darker ? b - 8'd1 : b;
      end

      if (!counted[i/2]) begin
        new_background[8*i +: 8] = b;
      end else if (load_mode) begin
        new_background[8*i +: 8] = p;
      end else begin
        new_background[8*i +: 8] = stepped;
      end

      new_mask[i] = counted[i/2] & ~load_mode & (difference > threshold_frame);
    end
  end

  // result and background write
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (compute),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= new_background;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_row     <= '0;
      result_group   <= '0;
      result_pending <= 1'b0;
    end else begin
      result_pending <= compute | (result_pending & ~write_now);
      if (compute) begin
        result_row   <= gather_row;
        result_group <= gather_group;
      end
    end
  end

  // mask tile-row writes
  // Data repeats the row byte in all eight lanes, and the bit mask picks the
  // lane of the tile row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_request <= 1'b0;
      fe_address <= '0;
      mask_bits  <= '0;
      mask_row   <= '0;
    end else begin
      fe_request <= compute | pad_write;
      if (compute) begin
        fe_address <= {gather_row[5:3], gather_group};
        mask_bits  <= new_mask;
        mask_row   <= 8'd1 << gather_row[2:0];
      end else if (pad_write) begin
        fe_address <= {pad_row[5:3], pad_group[4:0]};
        mask_bits  <= '0;
        mask_row   <= 8'd1 << pad_row[2:0];
      end
    end
  end

  assign fe_write_data = {8{mask_bits}};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fe_write_mask[8*i +: 8] = {8{mask_row[i]}};
    end
  end

  // frame control
  // Words ahead of a frame start are dropped. That also disposes of any
  // stale words left when the two sides of the FIFO leave reset apart.
  logic drained;
  logic drop_now;

  assign drained  = ~gather_complete & ~result_pending & ~pad_active;
  assign drop_now = ((state == IDLE || state == SKIP) && pop && head_frame && enable && !fe_free) ||
                    (state == ABORT && drained);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      frame_count      <= '0;
      fe_frame         <= '0;
      fe_drops         <= '0;
      fe_claim         <= 1'b0;
      fe_abort         <= 1'b0;
      fe_done          <= 1'b0;
      frame_drop       <= 1'b0;
      background_valid <= 1'b0;
      threshold_frame  <= '0;
      load_mode        <= 1'b0;
      row              <= '0;
      lines            <= '0;
      pair             <= '0;
      line_open        <= 1'b0;
      width_pairs      <= '0;
      region_groups    <= '0;
      pad_limit        <= '0;
      pad_active       <= 1'b0;
      pad_row          <= '0;
      pad_group        <= '0;
    end else begin
      fe_claim   <= 1'b0;
      fe_abort   <= 1'b0;
      fe_done    <= 1'b0;
      frame_drop <= drop_now;

      // padding job
      if (pad_write) begin
        pad_group <= pad_group + 6'd1;
        if (pad_group + 6'd1 == region_groups) begin
          pad_active <= 1'b0;
        end
      end

      if (fe_done) begin
        fe_drops <= {7'd0, drop_now};
      end else if (drop_now && fe_drops != 8'hFF) begin
        fe_drops <= fe_drops + 8'd1;
      end

      case (state)
        IDLE, SKIP: begin
          if (camera_reset_seen) begin
            state <= IDLE;
          end else if (head_frame) begin
            frame_count <= frame_count + 16'd1;
            fe_frame    <= frame_count;
            if (start_frame) begin
              state           <= RUN;
              fe_claim        <= 1'b1;
              threshold_frame <= threshold;
              load_mode       <= ~background_valid;
              row             <= '0;
              lines           <= 7'd1;
              pair            <= 8'd1;
              line_open       <= 1'b1;
              width_pairs     <= 8'd128;
              region_groups   <= 6'd32;
            end else begin
              state <= SKIP;
            end
          end else if (head_end) begin
            state <= IDLE;
          end
        end

        RUN: begin
          if (camera_reset_seen) begin
            pad_active <= 1'b0;
            state      <= ABORT;
          end else if (head_valid && !stall) begin
            if (head_pair) begin
              if (!pair[7]) begin
                pair <= pair + 8'd1;
              end
            end else begin
              if (line_open && first_line) begin
                width_pairs   <= pair;
                region_groups <= line_groups;
                pad_limit     <= {line_groups, 2'b00} - 8'd3;
              end
              if (head_frame) begin
                pad_active <= 1'b0;
                state      <= ABORT;
              end else if (!pad_busy) begin
                if (pad_needed) begin
                  pad_active <= 1'b1;
                  pad_row    <= row;
                  pad_group  <= line_groups;
                end
                if (partial) begin
                  line_open <= 1'b0;
                end else if (head_end) begin
                  line_open <= 1'b0;
                  state     <= FINISH;
                end else if (!lines[6]) begin
                  row       <= lines[5:0];
                  lines     <= lines + 7'd1;
                  pair      <= 8'd1;
                  line_open <= 1'b1;
                end else begin
                  line_open <= 1'b0;
                end
              end
            end
          end
        end

        FINISH: begin
          if (drained) begin
            fe_done          <= 1'b1;
            background_valid <= 1'b1;
            state            <= IDLE;
          end
        end

        // A partial group is marked complete on the way in, so waiting for
        // the pipeline to drain also writes back its background.
        ABORT: begin
          if (drained) begin
            fe_abort  <= 1'b1;
            line_open <= 1'b0;
            state     <= SETTLE;
          end
        end

        default: begin
          // fe_free is valid again one cycle after the abort pulse
          state <= IDLE;
        end
      endcase
    end
  end

  // pipeline rules
  assert property (@(posedge clk) disable iff (!rst_n) read_now |-> read_stage == 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) read_stage[2] |-> ~background_ready | compute);
  assert property (@(posedge clk) disable iff (!rst_n) (pixel_word && word_slot == 2'd0) |-> ~gather_complete | compute);
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> ~spare_valid);
  assert property (@(posedge clk) disable iff (!rst_n) pad_write |-> ~compute);

endmodule
