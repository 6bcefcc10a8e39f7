// SPI register file
//
// The SPI pins are synchronized and oversampled by core_clk (mode 0, SCLK at most 10 MHz). A transfer
// is a command byte {read, address[6:0]} and 16 data bits, MSB first. A write takes effect at the 24th
// SCLK rising edge, so a transfer cut short by spi_cs_n writes nothing. After a reset we wait for
// spi_cs_n high before we accept a transfer, so one already running when the reset ends is ignored.
// From revision 1.1 on, a write of any value to DROP_COUNT or MAX_FRAME_CYCLES clears it. Revision 2.1
// adds the sticky queue-high bit to STATUS and a bit that reads 1 to tell 2.1 from earlier parts.
module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        enable,
  output logic        camera_reset,
  output logic [7:0]  threshold,
  output logic [14:0] min_area,
  output logic [7:0]  link_distance,
  input  logic        fifo_overflow_toggle,
  input  logic        fifo_overflow_rst_n,
  input  logic        background_valid,
  input  logic        trailer_committed,
  input  logic        frame_drop,
  input  logic [15:0] frame_cycles,
  input  logic [15:0] max_frame_cycles,
  input  logic        bist_done,
  input  logic [9:0]  bist_pass,
  output logic        max_frame_cycles_clear,
  input  logic        queue_room_low
);

  // register addresses
  localparam logic [6:0] ID_ADDRESS               = 7'h00;
  localparam logic [6:0] CTRL_ADDRESS             = 7'h01;
  localparam logic [6:0] THRESHOLD_ADDRESS        = 7'h02;
  localparam logic [6:0] MIN_AREA_ADDRESS         = 7'h03;
  localparam logic [6:0] LINK_DISTANCE_ADDRESS    = 7'h04;
  localparam logic [6:0] STATUS_ADDRESS           = 7'h05;
  localparam logic [6:0] FRAME_COUNT_ADDRESS      = 7'h06;
  localparam logic [6:0] DROP_COUNT_ADDRESS       = 7'h07;
  localparam logic [6:0] FRAME_CYCLES_ADDRESS     = 7'h08;
  localparam logic [6:0] MAX_FRAME_CYCLES_ADDRESS = 7'h09;
  localparam logic [6:0] BIST_RESULT_ADDRESS      = 7'h0A;

  localparam logic [15:0] CHIP_ID = 16'h4B43;

  // pin synchronizers
  logic sclk;
  logic cs_n;
  logic mosi;
  logic overflow_toggle;

  synchronizer #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     ({sclk, cs_n, mosi})
  );

  // The FIFO's resets clear the toggle, so its receiving end is reset with the FIFO's read side
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (fifo_overflow_rst_n),
    .d     (fifo_overflow_toggle),
    .q     (overflow_toggle)
  );

  // SCLK edges
  logic sclk_last;
  logic armed;
  logic sclk_rise;
  logic sclk_fall;

  assign sclk_rise = armed && !cs_n && sclk && !sclk_last;
  assign sclk_fall = armed && !cs_n && !sclk && sclk_last;

  // transfer
  logic [4:0]  bit_count;
  logic [22:0] shift;
  logic [7:0]  command;
  logic [15:0] write_value;
  logic        write_strobe;

  assign command      = shift[22:15];
  assign write_value  = {shift[14:0], mosi};
  assign write_strobe = sclk_rise && (bit_count == 5'd23) && !command[7];

  // write-to-clear counters; MAX_FRAME_CYCLES is held in the frame timer
  logic drop_count_clear;

  assign drop_count_clear       = write_strobe && (command[6:0] == DROP_COUNT_ADDRESS);
  assign max_frame_cycles_clear = write_strobe && (command[6:0] == MAX_FRAME_CYCLES_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      armed     <= 1'b0;
      bit_count <= '0;
      shift     <= '0;
    end else begin
      sclk_last <= sclk;
      if (cs_n) begin
        armed     <= 1'b1;
        bit_count <= '0;
      end else if (sclk_rise) begin
        shift <= {shift[21:0], mosi};
        if (bit_count != 5'd24) begin
          bit_count <= bit_count + 5'd1;
        end
      end
    end
  end

  // settings
  logic overflow_seen;
  logic overflow_toggle_last;
  logic fifo_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b1;
      camera_reset  <= 1'b0;
      threshold     <= 8'h14;
      min_area      <= 15'h0010;
      link_distance <= 8'h10;
    end else if (write_strobe) begin
      case (command[6:0])
        CTRL_ADDRESS: begin
          enable       <= write_value[0];
          camera_reset <= write_value[1];
        end
        THRESHOLD_ADDRESS:     threshold     <= write_value[7:0];
        MIN_AREA_ADDRESS:      min_area      <= write_value[14:0];
        LINK_DISTANCE_ADDRESS: link_distance <= write_value[7:0];
        default: ;
      endcase
    end
  end

  // Sticky FIFO overflow, write 1 to clear; a new overflow wins over the clear
  assign overflow_seen = overflow_toggle != overflow_toggle_last;

  always_ff @(posedge clk or negedge fifo_overflow_rst_n) begin
    if (!fifo_overflow_rst_n) begin
      overflow_toggle_last <= 1'b0;
    end else begin
      overflow_toggle_last <= overflow_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_overflow <= 1'b0;
    end else begin
      if (overflow_seen) begin
        fifo_overflow <= 1'b1;
      end else if (write_strobe && (command[6:0] == STATUS_ADDRESS) && write_value[0]) begin
        fifo_overflow <= 1'b0;
      end
    end
  end

  // Sticky queue-high flag, write 1 to clear; a set wins over the clear
  logic queue_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_high <= 1'b0;
    end else if (queue_room_low) begin
      queue_high <= 1'b1;
    end else if (write_strobe && (command[6:0] == STATUS_ADDRESS) && write_value[4]) begin
      queue_high <= 1'b0;
    end
  end

  // Counters. A drop in the cycle of a clear is counted after it, so the count reads 1.
  logic [15:0] frame_count;
  logic [15:0] drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      drop_count  <= '0;
    end else begin
      if (trailer_committed) begin
        frame_count <= frame_count + 16'd1;
      end
      if (drop_count_clear) begin
        drop_count <= {15'd0, frame_drop};
      end else if (frame_drop && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // read data, loaded at the falling SCLK edge after the command byte
  logic [15:0] read_value;

  always_comb begin
    case (shift[6:0])
      ID_ADDRESS:               read_value = CHIP_ID;
      CTRL_ADDRESS:             read_value = {14'd0, camera_reset, enable};
      THRESHOLD_ADDRESS:        read_value = {8'd0, threshold};
      MIN_AREA_ADDRESS:         read_value = {1'b0, min_area};
      LINK_DISTANCE_ADDRESS:    read_value = {8'd0, link_distance};
      STATUS_ADDRESS:           read_value = {10'd0, 1'b1, queue_high, background_valid, &bist_pass, bist_done,
                                                  fifo_overflow};
      FRAME_COUNT_ADDRESS:      read_value = frame_count;
      DROP_COUNT_ADDRESS:       read_value = drop_count;
      FRAME_CYCLES_ADDRESS:     read_value = frame_cycles;
      MAX_FRAME_CYCLES_ADDRESS: read_value = max_frame_cycles;
      BIST_RESULT_ADDRESS:      read_value = {bist_done, 5'd0, bist_pass};
      default:                  read_value = '0;
    endcase
  end

  logic        reading;
  logic [14:0] read_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_shift <= '0;
      spi_miso   <= 1'b0;
    end else if (cs_n) begin
      reading  <= 1'b0;
      spi_miso <= 1'b0;
    end else if (sclk_fall) begin
      if (bit_count == 5'd8) begin
        reading    <= shift[7];
        read_shift <= read_value[14:0];
        spi_miso   <= shift[7] && read_value[15];
      end else if (reading && (bit_count < 5'd24)) begin
        read_shift <= {read_shift[13:0], 1'b0};
        spi_miso   <= read_shift[14];
      end else begin
        reading  <= 1'b0;
        spi_miso <= 1'b0;
      end
    end
  end

endmodule
