// Record queue in the event memory
//
// The event memory is a circular buffer of 64-bit words. An open reserves a whole record at the tail,
// chain codes are packed 21 to a word into the words after the three header places, and the linked
// token fills the header and commits the record, so the host only ever sees complete records. A trailer
// is one word committed at once. The memory has a single port: writes go first, and reads fill a
// two-word output stage in the gaps, which keeps ahead of host_if's one word every eight cycles.
module event_queue
  import kirkconnel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_valid,
  output logic        open_ready,
  input  logic [11:0] open_length,
  input  logic        code_valid,
  output logic        code_ready,
  input  logic [2:0]  code,
  input  logic        linked_valid,
  output logic        linked_ready,
  input  linked_t     linked,
  output logic        mem_request,
  output logic        mem_write,
  output logic [8:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic [63:0] mem_read_data,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word,
  output logic        trailer_committed,
  output logic        queue_room_low,
  output logic        room_wait
);

  localparam int CODES_PER_WORD = 21;

  object_t token;

  assign token = linked.shape.object;

  // pointers with a wrap bit: tail reserves, commit publishes, head reads
  logic [9:0] tail;
  logic [9:0] commit;
  logic [9:0] head;
  logic [9:0] free_words;

  // Record words needed, 3 + ceil(L / 21), with ceil(L / 21) = floor((L + 20) * 3121 / 2^16) exact for
  // every 12-bit L. The length is registered first, so need belongs to the request two cycles on.
  logic [11:0] length_held;
  logic [23:0] length_scaled;
  logic [7:0]  need;
  logic [1:0]  need_age;

  assign length_scaled = (24'(length_held) + 24'd20) * 24'd3121;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_held <= '0;
      need        <= '0;
      need_age    <= '0;
    end else begin
      length_held <= open_length;
      need        <= length_scaled[23:16] + 8'd3;
      if (!open_valid || open_ready) begin
        need_age <= '0;
      end else if (need_age != 2'd2) begin
        need_age <= need_age + 2'd1;
      end
    end
  end

  // record in progress
  logic        open_take;
  logic        code_take;
  logic        linked_take;
  logic        record_open;
  logic [8:0]  record_base;
  logic [11:0] codes_left;
  logic [1:0]  holdoff;

  assign open_take   = open_valid && open_ready;
  assign code_take   = code_valid && code_ready;
  assign linked_take = linked_valid && linked_ready;

  // Open grant. A record is granted only when all of it fits. When the host stalls, the queue fills and
  // open_ready stays low, so the hull waits with its object, the tracer then stalls on the hull, mask
  // buffers stay full, and the frontend drops whole frames (each counted in the next trailer). No
  // record is cut or lost. The grant also waits for an idle linked channel and three cycles after each
  // linked token, so that a trailer still passing through the linker is queued ahead of the next
  // frame's first record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_ready <= 1'b0;
    end else begin
      open_ready <= open_valid && (need_age == 2'd2) && !open_take && !record_open && !linked_valid
                    && (holdoff == 2'd0) && (10'(need) <= free_words);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (linked_take) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // chain codes, shifted in from the top so that the first code ends in bits [2:0]
  logic [62:0] chain;
  logic [4:0]  slot;
  logic        chain_shift;
  logic        chain_write;
  logic [8:0]  chain_address;
  logic        chain_clock;
  logic        codes_done;

  assign chain_shift = code_take || (record_open && (codes_left == 12'd0) && (slot != 5'd0));
  assign codes_done  = (codes_left == 12'd0) && (slot == 5'd0) && !chain_write;

  clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (chain_shift),
    .scan_en   (scan_en),
    .gated_clk (chain_clock)
  );

  // padding shifts zeros once the last code is in
  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {code_take ? code : 3'd0, chain[62:3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open   <= 1'b0;
      record_base   <= '0;
      codes_left    <= '0;
      code_ready    <= 1'b0;
      slot          <= '0;
      chain_write   <= 1'b0;
      chain_address <= '0;
    end else begin
      if (open_take) begin
        record_open   <= 1'b1;
        record_base   <= tail[8:0];
        chain_address <= tail[8:0] + 9'd3;
        codes_left    <= open_length;
        code_ready    <= (open_length != 12'd0);
      end else if (code_take) begin
        codes_left <= codes_left - 12'd1;
        code_ready <= (codes_left != 12'd1);
      end

      if (chain_shift) begin
        slot        <= (slot == 5'(CODES_PER_WORD - 1)) ? 5'd0 : slot + 5'd1;
        chain_write <= (slot == 5'(CODES_PER_WORD - 1));
      end else begin
        chain_write <= 1'b0;
      end

      if (chain_write) begin
        chain_address <= chain_address + 9'd1;
      end

      if (linked_take && !token.trailer) begin
        record_open <= 1'b0;
      end
    end
  end

  // header words and trailers
  logic [63:0] header_word0;
  logic [63:0] header_word1;
  logic [63:0] header_word2;
  logic [63:0] trailer_word;

  assign header_word0 = {1'b1, 1'b0, token.frame, token.index, linked.track, linked.new_track,
                         token.long_contour, token.length, token.area, 5'd0};
  assign header_word1 = {1'b0, token.cx, token.cy, token.xmin, token.xmax, token.ymin, token.ymax, 13'd0};
  assign header_word2 = {1'b0, linked.shape.hull_area2, linked.shape.hull_perimeter, linked.shape.deformation,
                         17'd0};
  assign trailer_word = {1'b1, 1'b1, token.frame, token.index, token.overflow, token.drops, 33'd0};

  logic        header_start;
  logic        trailer_start;
  logic        header_load;
  logic [1:0]  header_step;
  logic        header_write;
  logic [8:0]  header_address;
  logic [63:0] header_data;
  logic        header_clock;

  assign header_start  = linked_valid && !token.trailer && record_open && codes_done
                         && (header_step == 2'd0) && !linked_ready;
  assign trailer_start = linked_valid && token.trailer && !record_open && !open_ready
                         && (header_step == 2'd0) && !linked_ready && (free_words != 10'd0);
  assign header_load   = header_start || trailer_start || (header_step == 2'd1) || (header_step == 2'd2);

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_data <= '0;
    end else if (trailer_start) begin
      header_data <= trailer_word;
    end else if (header_step == 2'd0) begin
      header_data <= header_word0;
    end else if (header_step == 2'd1) begin
      header_data <= header_word1;
    end else begin
      header_data <= header_word2;
    end
  end

  // the last header word is presented in the cycle of the linked transfer, then the record commits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_step       <= '0;
      header_write      <= 1'b0;
      header_address    <= '0;
      linked_ready      <= 1'b0;
      tail              <= '0;
      commit            <= '0;
      trailer_committed <= 1'b0;
    end else begin
      trailer_committed <= 1'b0;

      if (open_take) begin
        tail <= tail + 10'(need);
      end

      if (trailer_start) begin
        header_step    <= 2'd3;
        header_write   <= 1'b1;
        header_address <= tail[8:0];
        linked_ready   <= 1'b1;
        tail           <= tail + 10'd1;
      end else if (header_start) begin
        header_step    <= 2'd1;
        header_write   <= 1'b1;
        header_address <= record_base;
      end else if (header_step == 2'd1) begin
        header_step    <= 2'd2;
        header_address <= header_address + 9'd1;
      end else if (header_step == 2'd2) begin
        header_step    <= 2'd3;
        header_address <= header_address + 9'd1;
        linked_ready   <= 1'b1;
      end else if (header_step == 2'd3) begin
        header_step       <= 2'd0;
        header_write      <= 1'b0;
        linked_ready      <= 1'b0;
        commit            <= tail;
        trailer_committed <= token.trailer;
      end
    end
  end

  // memory port, writes first
  logic        skid_valid;
  logic [63:0] skid;
  logic        word_take;
  logic        word_load;
  logic        skid_load;
  logic        word_clock;
  logic        skid_clock;
  logic        read_issue;
  logic [2:0]  read_pending;
  logic        read_arrive;
  logic [2:0]  occupancy;

  assign read_arrive = read_pending[2];
  assign occupancy   = 3'(word_valid) + 3'(skid_valid) + 3'(read_pending[0]) + 3'(read_pending[1])
                       + 3'(read_pending[2]);
  assign read_issue  = !chain_write && !header_write && (head != commit) && (occupancy < 3'd2);

  assign mem_request    = chain_write || header_write || read_issue;
  assign mem_write      = chain_write || header_write;
  assign mem_address    = chain_write ? chain_address : (header_write ? header_address : head[8:0]);
  assign mem_write_data = chain_write ? {1'b0, chain} : header_data;

  // Free words, kept as a count so that no decision waits for a pointer subtraction. A word read comes
  // back into the count one cycle late, which only errs on the safe side. open_ready alone marks the
  // transfer here, which keeps the hull's open_valid off this adder, because the hull never takes back
  // an open once it is asserted (checked below).
  logic [9:0] reserved;

  assign reserved = open_ready ? 10'(need) : 10'(trailer_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= 10'd512;
    end else begin
      free_words <= free_words - reserved + 10'(read_pending[0]);
    end
  end

  // fewer than 32 free words, less room than one largest record
  assign queue_room_low = (free_words[9:5] == 5'd0);

  // The host holds the pipeline back: a sized open or a trailer waits for room that only the host's reads
  // can free. The tracer leaves these cycles out of its trace-time bound.
  assign room_wait = (open_valid && (need_age == 2'd2) && (10'(need) > free_words))
                     || (linked_valid && token.trailer && (free_words == 10'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], read_issue};
      if (read_issue) begin
        head <= head + 10'd1;
      end
    end
  end

  // output stage: word register and one skid word
  assign word_take = word_valid && word_ready;
  assign word_load = (word_take && skid_valid) || (read_arrive && (!word_valid || word_take));
  assign skid_load = read_arrive && word_valid && (!word_take || skid_valid);

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (word_take && skid_valid) begin
      word <= skid;
    end else begin
      word <= mem_read_data;
    end
  end

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= mem_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      word_valid <= word_load || (word_valid && !word_take);
      skid_valid <= skid_load || (skid_valid && !word_take);
    end
  end

  // the hull holds an open until it is granted
  assert property (@(posedge clk) open_ready |-> open_valid);

  // the hull hands a trailer to the linker before it opens the next record
  assert property (@(posedge clk) (linked_valid && token.trailer) |-> !record_open);

endmodule
