// Host bus transmitter
//
// host_clk is a core_clk toggle register, and the bus registers load only at the core edge where it
// rises, so every bus change has two core cycles before the host's next sampling edge. A queue word
// goes out as four transfers, high part first, and a word starts only at a word boundary with the
// synchronized host_ready high. The reset is synchronous and stops host_clk low, and we keep
// host_valid low for four host_clk cycles after it so the host can drop a partial word and realign.
module host_if (
  input  logic        clk,
  input  logic        host_rst,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word,
  input  logic        host_ready,
  output logic        host_clk,
  output logic [15:0] host_data,
  output logic        host_valid
);

  logic ready_sync;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_ready),
    .q     (ready_sync)
  );

  logic        rst_delayed;
  logic        rise;
  logic        boundary;
  logic [1:0]  part;
  logic [2:0]  holdoff;
  logic [47:0] rest;

  // host_clk stays low for one more cycle after the reset, so that a bus change made in the reset is
  // also two cycles ahead of the next rising host_clk.
  assign rise     = !host_clk && !host_rst && !rst_delayed;
  assign boundary = !host_valid || (part == 2'd3);

  always_ff @(posedge clk) begin
    rst_delayed <= host_rst;
  end

  // word_ready is high only in the cycle before a rising host_clk at a word boundary. When host_ready
  // falls at the pin, the synchronizer can still let one more word start, so the host sees at most the
  // rest of the word on the bus and that word, six transfers in all.
  always_ff @(posedge clk) begin
    if (host_rst) begin
      host_clk   <= 1'b0;
      host_valid <= 1'b0;
      host_data  <= '0;
      part       <= '0;
      holdoff    <= 3'd4;
      word_ready <= 1'b0;
    end else begin
      host_clk   <= rise;
      word_ready <= host_clk && boundary && ready_sync && (holdoff == 3'd0);

      if (rise) begin
        if (!boundary) begin
          host_data <= rest[47:32];
          part      <= part + 2'd1;
        end else if (word_valid && word_ready) begin
          host_data  <= word[63:48];
          host_valid <= 1'b1;
          part       <= 2'd0;
        end else begin
          host_valid <= 1'b0;
        end

        if (holdoff != 3'd0) begin
          holdoff <= holdoff - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rise) begin
      if (!boundary) begin
        rest <= {rest[31:0], 16'd0};
      end else begin
        rest <= word[47:0];
      end
    end
  end

  // Bus changes are allowed only where host_clk rises, or during the reset while host_clk is held
  // low into the following cycle. This is what the two-cycle multicycle on the host outputs relies on.
  assert property (@(posedge clk) ($changed(host_data) || $changed(host_valid))
                   |-> ($rose(host_clk) || $past(host_rst)));

  assert property (@(posedge clk) (($changed(host_data) || $changed(host_valid)) && !$rose(host_clk))
                   |=> !host_clk);

  // host_valid falls only after the fourth part of a word, except in the reset
  assert property (@(posedge clk) $fell(host_valid) |-> ($past(host_rst) || ($past(part) == 2'd3)));

endmodule
