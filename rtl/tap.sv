// IEEE 1149.1 test access port with IDCODE, BYPASS and two BIST registers:
// BIST_START, whose update with 1 raises the start request for one TCK cycle,
// and BIST_STATUS, which captures done, running and the pass bits.
module tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_start_request,
  input  logic       bist_done,
  input  logic       bist_running,
  input  logic [9:0] bist_pass
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IDCODE      = 4'h1;
  localparam logic [3:0] BIST_START  = 4'h8;
  localparam logic [3:0] BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE  = 4'b0001;

  // version 4 in revision 2.1 (version 1 in 1.0, 2 in 1.1, 3 in 2.0)
  localparam logic [31:0] IDCODE_VALUE = 32'h44B4_3001;

  // controller
  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // BIST status from the core clock domain
  // The pass bits are stable while done is high, so they are read without
  // synchronizers but only once the synchronized done is seen.
  logic        done_sync;
  logic        running_sync;
  logic [11:0] status;

  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_running, bist_done}),
    .q     ({running_sync, done_sync})
  );

  assign status = {bist_pass & {10{done_sync}}, running_sync, done_sync};

  // data registers, sharing one shift register that is read at bit 0
  logic [31:0] data_shift;
  logic [31:0] capture_word;
  logic [31:0] shift_word;

  always_comb begin
    case (instruction)
      IDCODE:      capture_word = IDCODE_VALUE;
      BIST_STATUS: capture_word = {20'd0, status};
      default:     capture_word = 32'd0;
    endcase
  end

  always_comb begin
    shift_word = {tdi, data_shift[31:1]};
    if (instruction == BIST_STATUS) begin
      shift_word[11] = tdi;
    end
    if (instruction != IDCODE && instruction != BIST_STATUS) begin
      shift_word[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_word;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_word;
    end
  end

  // BIST start: a one-cycle pulse of TCK, long enough for the core clock's
  // synchronizer. A pulse and not a toggle, so that TRST, which can only clear
  // it, never looks like a start to the core.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_request <= 1'b0;
    end else begin
      bist_start_request <= state == UPDATE_DR && instruction == BIST_START && data_shift[0];
    end
  end

  // TDO, on the falling edge of TCK
  logic tck_n;

  clock_inverter u_tck_inverter (
    .clk   (tck),
    .clk_n (tck_n)
  );

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
