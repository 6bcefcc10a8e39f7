// Single-port SRAM macro with its pin registers, capture register and BIST
// collar. A request registered at one edge is performed by the macro at the
// next, and the word read is in read_data after the edge after that. block
// holds A_MEN low at the pin register while the BIST owns the macro.
module sram_wrap #(
  parameter int WORDS        = 512,
  parameter int BITS         = 64,
  parameter int USED_WORDS   = WORDS,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    block,
  input  logic                    request,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask,
  output logic [BITS-1:0]         read_data,
  input  logic                    bist_enable,
  input  logic                    bist_function,
  input  logic                    bist_request,
  input  logic                    bist_write,
  input  logic [8:0]              bist_address,
  input  logic [63:0]             bist_data,
  input  logic [63:0]             bist_mask,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  localparam int MACRO_ADDRESS_BITS = $clog2(WORDS);

  // collar
  logic                          port_enable;
  logic                          port_request;
  logic                          port_write;
  logic [MACRO_ADDRESS_BITS-1:0] port_address;
  logic [BITS-1:0]               port_data;
  logic                          function_select;
  logic                          function_request;
  logic                          function_write;
  logic [MACRO_ADDRESS_BITS-1:0] function_address;
  logic [BITS-1:0]               function_data;
  logic [BITS-1:0]               function_mask;

  mbist_collar #(
    .WORDS      (WORDS),
    .BITS       (BITS),
    .USED_WORDS (USED_WORDS)
  ) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_enable      (bist_enable),
    .bist_function    (bist_function),
    .bist_request     (bist_request),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_mask        (bist_mask),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .port_enable      (port_enable),
    .port_request     (port_request),
    .port_write       (port_write),
    .port_address     (port_address),
    .port_data        (port_data),
    .function_select  (function_select),
    .function_request (function_request),
    .function_write   (function_write),
    .function_address (function_address),
    .function_data    (function_data),
    .function_mask    (function_mask),
    .read_data        (read_data)
  );

  // pin registers
  logic                          pin_request;
  logic                          pin_write;
  logic [MACRO_ADDRESS_BITS-1:0] pin_address;
  logic [BITS-1:0]               pin_data;
  logic [BITS-1:0]               pin_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_request <= 1'b0;
      pin_write   <= 1'b0;
      pin_address <= '0;
      pin_data    <= '0;
      pin_mask    <= '0;
    end else if (function_select) begin
      pin_request <= function_request;
      pin_write   <= function_write;
      pin_address <= function_address;
      pin_data    <= function_data;
      pin_mask    <= function_mask;
    end else begin
      pin_request <= request & ~block;
      pin_write   <= write;
      pin_address <= MACRO_ADDRESS_BITS'(address);
      pin_data    <= write_data;
      pin_mask    <= write_mask;
    end
  end

  // capture register, loaded only after a read
  logic            capture;
  logic [BITS-1:0] macro_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture   <= 1'b0;
      read_data <= '0;
    end else begin
      capture <= (pin_request & ~pin_write) | (port_request & ~port_write);
      if (capture) begin
        read_data <= macro_read_data;
      end
    end
  end

  // macro
  // Only the three shapes used on the chip have a branch. The BIST port writes
  // whole words, so its bit mask is tied high.
  if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (pin_request),
      .A_WEN       (pin_write),
      .A_REN       (~pin_write),
      .A_ADDR      (pin_address),
      .A_DIN       (pin_data),
      .A_BM        (pin_mask),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (port_enable),
      .A_BIST_MEN  (port_request),
      .A_BIST_WEN  (port_write),
      .A_BIST_REN  (~port_write),
      .A_BIST_ADDR (port_address),
      .A_BIST_DIN  (port_data),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (pin_request),
      .A_WEN       (pin_write),
      .A_REN       (~pin_write),
      .A_ADDR      (pin_address),
      .A_DIN       (pin_data),
      .A_BM        (pin_mask),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (port_enable),
      .A_BIST_MEN  (port_request),
      .A_BIST_WEN  (port_write),
      .A_BIST_REN  (~port_write),
      .A_BIST_ADDR (port_address),
      .A_BIST_DIN  (port_data),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (pin_request),
      .A_WEN       (pin_write),
      .A_REN       (~pin_write),
      .A_ADDR      (pin_address),
      .A_DIN       (pin_data),
      .A_BM        (pin_mask),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (port_enable),
      .A_BIST_MEN  (port_request),
      .A_BIST_WEN  (port_write),
      .A_BIST_REN  (~port_write),
      .A_BIST_ADDR (port_address),
      .A_BIST_DIN  (port_data),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

endmodule
