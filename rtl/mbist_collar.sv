// BIST collar beside one macro. It registers the broadcast command, drives
// the macro's BIST port from those registers and compares every word read back
// with the expected word, which the controller broadcasts two cycles after the
// read. In the functional-port pass the broadcast goes straight into the
// wrapper's pin registers, so both passes reach the macro with equal latency.
module mbist_collar #(
  parameter  int WORDS              = 512,
  parameter  int BITS               = 64,
  parameter  int USED_WORDS         = WORDS,
  localparam int MACRO_ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // broadcast from the controller
  input  logic                          bist_enable,
  input  logic                          bist_function,
  input  logic                          bist_request,
  input  logic                          bist_write,
  input  logic [8:0]                    bist_address,
  input  logic [63:0]                   bist_data,
  input  logic [63:0]                   bist_mask,
  input  logic                          bist_clear,
  output logic                          bist_fail,

  // macro BIST port
  output logic                          port_enable,
  output logic                          port_request,
  output logic                          port_write,
  output logic [MACRO_ADDRESS_BITS-1:0] port_address,
  output logic [BITS-1:0]               port_data,

  // functional port, through the wrapper's pin registers
  output logic                          function_select,
  output logic                          function_request,
  output logic                          function_write,
  output logic [MACRO_ADDRESS_BITS-1:0] function_address,
  output logic [BITS-1:0]               function_data,
  output logic [BITS-1:0]               function_mask,

  // wrapper capture register
  input  logic [BITS-1:0]               read_data
);

  // words above USED_WORDS are neither accessed nor compared
  logic in_range;

  assign in_range = int'(bist_address) < USED_WORDS;

  // broadcast registers
  logic                          enable_q;
  logic                          port_request_q;
  logic                          write_q;
  logic [MACRO_ADDRESS_BITS-1:0] address_q;
  logic [BITS-1:0]               data_q;
  logic                          clear_q;
  logic                          read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      port_request_q <= 1'b0;
      write_q        <= 1'b0;
      address_q      <= '0;
      data_q         <= '0;
      clear_q        <= 1'b0;
      read_q         <= 1'b0;
    end else begin
      enable_q       <= bist_enable;
      port_request_q <= bist_request & ~bist_function & in_range;
      write_q        <= bist_write;
      address_q      <= bist_address[MACRO_ADDRESS_BITS-1:0];
      data_q         <= bist_data[BITS-1:0];
      clear_q        <= bist_clear;
      read_q         <= bist_request & ~bist_write & in_range;
    end
  end

  assign port_enable  = enable_q;
  assign port_request = port_request_q;
  assign port_write   = write_q;
  assign port_address = address_q;
  assign port_data    = data_q;

  // functional-port pass
  assign function_select  = bist_function;
  assign function_request = bist_request & in_range;
  assign function_write   = bist_write;
  assign function_address = bist_address[MACRO_ADDRESS_BITS-1:0];
  assign function_data    = bist_data[BITS-1:0];
  assign function_mask    = bist_mask[BITS-1:0];

  // compare
  // A read at the pins reaches the capture register two edges later, when
  // data_q holds the expected word.
  logic read_pending;
  logic check;
  logic mismatch;

  assign mismatch = read_data != data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      check        <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      read_pending <= read_q;
      check        <= read_pending;
      if (clear_q) begin
        bist_fail <= 1'b0;
      end else if (check && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
