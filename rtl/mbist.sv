// Memory BIST controller. A start request from the TAP holds the core in reset,
// switches all ten macros to their BIST ports and runs March C- with seven
// data backgrounds on all of them at once, one operation a cycle. It then
// writes and reads every word once through the functional ports, with
// address-derived data under alternating bit masks, and latches a pass bit
// for each macro. The results stay until core reset, and later starts are
// ignored.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  output logic        bist_hold,
  output logic        bist_enable,
  output logic        bist_function,
  output logic        bist_request,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic [63:0] bist_data,
  output logic [63:0] bist_mask,
  output logic        bist_clear,
  input  logic [9:0]  fail,
  output logic        done,
  output logic        running,
  output logic [9:0]  pass
);

  typedef enum logic [3:0] {
    SETTLE,
    IDLE,
    SETUP,
    MARCH,
    GAP,
    DRAIN,
    PORT_PASS,
    GUARD,
    FINISH,
    COMPLETE
  } phase_t;

  localparam logic [8:0] TOP_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // data backgrounds, after the memory-testing lecture, section "Converting March Tests"
  function automatic logic [63:0] background_word(input logic [2:0] k);
    case (k)
      3'd1:    return 64'h5555_5555_5555_5555;
      3'd2:    return 64'h3333_3333_3333_3333;
      3'd3:    return 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4:    return 64'h00FF_00FF_00FF_00FF;
      3'd5:    return 64'h0000_FFFF_0000_FFFF;
      3'd6:    return 64'h0000_0000_FFFF_FFFF;
      default: return 64'h0000_0000_0000_0000;
    endcase
  endfunction

  // functional-port pass: data and bit mask of address a
  // Address bits 1 to 7 repeat across the word, so every bit sees both values
  // under its mask on the 256-word macros too, and bit 8 inverts the word.
  function automatic logic [63:0] port_word(input logic [8:0] a);
    logic [6:0] v;
    v = a[7:1] ^ {7{a[8]}};
    return {v[0], {9{v}}};
  endfunction

  function automatic logic [63:0] port_mask(input logic [8:0] a);
    return a[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
  endfunction

  // The pass starts on words that hold the last background.
  function automatic logic [63:0] port_expected(input logic [8:0] a);
    return (background_word(LAST_BACKGROUND) & ~port_mask(a)) | (port_word(a) & port_mask(a));
  endfunction

  // start
  logic start_level;
  logic start_previous;
  logic start;
  phase_t phase;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_level)
  );

  assign start = phase == IDLE && start_level && !start_previous;

  // sequencer state, describing the operation now on the broadcast
  logic [1:0] wait_count;
  logic [2:0] background;
  logic [2:0] element;
  logic       second;
  logic       previous_polarity;
  logic [8:0] previous_address;

  // March C- elements:
  // 0 up(w D), 1 up(r D, w D'), 2 up(r D', w D), 3 down(r D, w D'),
  // 4 down(r D', w D), 5 up(r D)
  logic pair_element;
  logic down_element;
  logic read_polarity;
  logic last_address;

  assign pair_element  = element != 3'd0 && element != LAST_ELEMENT;
  assign down_element  = element == 3'd3 || element == 3'd4;
  assign read_polarity = element == 3'd2 || element == 3'd4;
  assign last_address  = down_element ? bist_address == 9'd0 : bist_address == TOP_ADDRESS;

  // next operation
  phase_t     phase_next;
  logic [1:0] wait_count_next;
  logic [2:0] background_next;
  logic [2:0] element_next;
  logic       second_next;
  logic [8:0] address_next;
  logic       request_next;
  logic       write_next;
  logic       enable_next;
  logic       function_next;
  logic       clear_next;
  logic       hold_next;
  logic       running_next;
  logic       done_next;
  logic [9:0] pass_next;

  always_comb begin
    phase_next      = phase;
    wait_count_next = wait_count + 2'd1;
    background_next = background;
    element_next    = element;
    second_next     = second;
    address_next    = bist_address;
    request_next    = 1'b0;
    write_next      = 1'b0;
    enable_next     = bist_enable;
    function_next   = bist_function;
    clear_next      = 1'b0;
    hold_next       = bist_hold;
    running_next    = running;
    done_next       = done;
    pass_next       = pass;

    case (phase)
      SETTLE: begin
        if (wait_count == 2'd2) begin
          phase_next = IDLE;
        end
      end

      IDLE: begin
        if (start) begin
          phase_next      = SETUP;
          wait_count_next = 2'd0;
          hold_next       = 1'b1;
          running_next    = 1'b1;
        end
      end

      // At the macro pins A_BIST_EN rises two cycles after bist_hold and two
      // before the first BIST access, so the cycles next to its change are idle.
      SETUP: begin
        enable_next = 1'b1;
        clear_next  = wait_count == 2'd0;
        if (wait_count == 2'd2) begin
          phase_next      = MARCH;
          background_next = 3'd0;
          element_next    = 3'd0;
          second_next     = 1'b0;
          address_next    = 9'd0;
          request_next    = 1'b1;
          write_next      = 1'b1;
        end
      end

      MARCH: begin
        request_next = 1'b1;
        if (pair_element && !second) begin
          second_next = 1'b1;
          write_next  = 1'b1;
        end else if (!last_address) begin
          second_next  = 1'b0;
          address_next = down_element ? bist_address - 9'd1 : bist_address + 9'd1;
          write_next   = element == 3'd0;
        end else if (element != LAST_ELEMENT) begin
          element_next = element + 3'd1;
          second_next  = 1'b0;
          address_next = {9{element == 3'd2 || element == 3'd3}};
        end else begin
          phase_next      = background == LAST_BACKGROUND ? DRAIN : GAP;
          wait_count_next = 2'd0;
          request_next    = 1'b0;
        end
      end

      // Two idle cycles carry the expected words of the last two reads.
      GAP: begin
        if (wait_count == 2'd1) begin
          phase_next      = MARCH;
          background_next = background + 3'd1;
          element_next    = 3'd0;
          address_next    = 9'd0;
          request_next    = 1'b1;
          write_next      = 1'b1;
        end
      end

      // A_BIST_EN falls two cycles after the last BIST access and two before
      // the first functional-port access.
      DRAIN: begin
        enable_next = 1'b0;
        if (wait_count == 2'd2) begin
          phase_next    = PORT_PASS;
          function_next = 1'b1;
          second_next   = 1'b0;
          address_next  = 9'd0;
          request_next  = 1'b1;
          write_next    = 1'b1;
        end
      end

      // write sweep, then read sweep
      PORT_PASS: begin
        if (bist_address != TOP_ADDRESS) begin
          address_next = bist_address + 9'd1;
          request_next = 1'b1;
          write_next   = ~second;
        end else if (!second) begin
          phase_next   = GUARD;
          address_next = 9'd0;
          write_next   = 1'b1;
        end else begin
          phase_next      = FINISH;
          wait_count_next = 2'd0;
        end
      end

      // An idle write of ones to word 0 between the sweeps, which only an
      // A_MEN stuck at 1 would perform.
      GUARD: begin
        phase_next   = PORT_PASS;
        second_next  = 1'b1;
        request_next = 1'b1;
      end

      // wait for the last compare to reach the fail flags
      FINISH: begin
        if (wait_count == 2'd3) begin
          phase_next    = COMPLETE;
          function_next = 1'b0;
          running_next  = 1'b0;
          done_next     = 1'b1;
          pass_next     = ~fail;
        end
      end

      default: ;
    endcase
  end

  // Broadcast data: the write data of the next operation, or else the
  // expected word of the read broadcast one cycle before the present one. It
  // is chosen from the present state alone to keep the path short.
  logic [63:0] march_write;
  logic [63:0] march_expected;
  logic [63:0] data_next;

  assign march_write    = background_word(background) ^ {64{element == 3'd1 || element == 3'd3}};
  assign march_expected = background_word(background) ^ {64{previous_polarity}};

  always_comb begin
    case (phase)
      MARCH: begin
        if (element == 3'd0 || (pair_element && !second)) begin
          data_next = march_write;
        end else begin
          data_next = march_expected;
        end
      end
      GAP: begin
        if (wait_count == 2'd1) begin
          data_next = background_word(background + 3'd1);
        end else begin
          data_next = march_expected;
        end
      end
      PORT_PASS: begin
        if (second) begin
          data_next = port_expected(previous_address);
        end else if (bist_address == TOP_ADDRESS) begin
          data_next = '1;
        end else begin
          data_next = port_word(bist_address + 9'd1);
        end
      end
      DRAIN: begin
        if (wait_count == 2'd0) begin
          data_next = march_expected;
        end else begin
          data_next = '0;
        end
      end
      GUARD, FINISH: data_next = port_expected(previous_address);
      SETUP: data_next = '0;
      default: data_next = march_expected;
    endcase
  end

  // registers
  logic mask_odd;
  logic mask_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase             <= SETTLE;
      start_previous    <= 1'b0;
      wait_count        <= 2'd0;
      background        <= 3'd0;
      element           <= 3'd0;
      second            <= 1'b0;
      previous_polarity <= 1'b0;
      previous_address  <= 9'd0;
      bist_hold         <= 1'b0;
      bist_enable       <= 1'b0;
      bist_function     <= 1'b0;
      bist_request      <= 1'b0;
      bist_write        <= 1'b0;
      bist_address      <= 9'd0;
      bist_data         <= 64'd0;
      mask_odd          <= 1'b0;
      mask_even         <= 1'b0;
      bist_clear        <= 1'b0;
      running           <= 1'b0;
      done              <= 1'b0;
      pass              <= 10'd0;
    end else begin
      phase             <= phase_next;
      start_previous    <= start_level;
      wait_count        <= wait_count_next;
      background        <= background_next;
      element           <= element_next;
      second            <= second_next;
      previous_polarity <= read_polarity;
      previous_address  <= bist_address;
      bist_hold         <= hold_next;
      bist_enable       <= enable_next;
      bist_function     <= function_next;
      bist_request      <= request_next;
      bist_write        <= write_next;
      bist_address      <= address_next;
      bist_data         <= data_next;
      mask_odd          <= address_next[0];
      mask_even         <= ~address_next[0];
      bist_clear        <= clear_next;
      running           <= running_next;
      done              <= done_next;
      pass              <= pass_next;
    end
  end

  assign bist_mask = {32{mask_odd, mask_even}};

endmodule
