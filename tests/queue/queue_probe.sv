// Free-word count of the event queue for the testbench's exact queue_high checks (RTL builds only)
module queue_probe (
  output logic [9:0] free_words
);

  assign free_words = kirkconnel_tb.dut.u_core.u_event_queue.free_words;

  // The flag itself must be set after every core_clk edge that saw fewer than 32 free words, also
  // when a write clears it in that cycle. Sampled at the falling edge, between updates.
  logic room_low;
  logic clear;
  int   clears_lost;

  initial begin
    room_low    = 1'b0;
    clear       = 1'b0;
    clears_lost = 0;
  end

  always @(negedge kirkconnel_tb.dut.u_core.u_spi_regs.clk) begin
    if (kirkconnel_tb.dut.u_core.u_spi_regs.rst_n === 1'b1) begin
      if (room_low && kirkconnel_tb.dut.u_core.u_spi_regs.queue_high !== 1'b1) begin
        $error("queue probe: queue_high is %b after an edge with fewer than 32 free words%s",
               kirkconnel_tb.dut.u_core.u_spi_regs.queue_high, clear ? ", in the cycle of a clear" : "");
      end
      if (room_low && clear) begin
        clears_lost++;
      end
    end
    room_low = free_words < 10'd32;
    clear = kirkconnel_tb.dut.u_core.u_spi_regs.write_strobe
            && kirkconnel_tb.dut.u_core.u_spi_regs.command[6:0] == 7'h05
            && kirkconnel_tb.dut.u_core.u_spi_regs.write_value[4];
  end

  final begin
    $display("INFO queue probe: %0d clears of queue_high in a cycle that set it", clears_lost);
  end

endmodule
