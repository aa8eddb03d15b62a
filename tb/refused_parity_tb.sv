// Refused read completion testbench

`timescale 1ns/1ps

module refused_parity_tb;

  localparam real CLK_PERIOD_NS = 7.272;
  localparam real SPI_HALF_NS = 25.0;
  localparam real FRAME_GAP_NS = 100.0;
  localparam real RESET_NS = 150.0;
  localparam real EDGE_OFFSET_NS = 0.013;
  localparam int  BIST_CYCLES = 15385;
  localparam int  PHASES = 4;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h000B;
  localparam logic [15:0] ADDR_ACCUMULATOR = 16'h1022;
  localparam logic [31:0] BIST_ALL = 32'h0000_013F;
  localparam logic [31:0] STICKY_ALL = 32'h0000_0007;
  localparam int  STATUS_REFUSED = 2;
  localparam int  STATUS_BIST_BUSY = 10;

  `include "persimmon_ports.svh"
  `include "spi_host.svh"

  real   period;
  int    errors = 0;
  string first_error = "";

  // Run the core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = CLK_PERIOD_NS;
    end
    if (period <= 0.0) begin
      $display("REFUSED PARITY FAIL: core period %f ns is not positive", period);
      $finish;
    end
    clk = 1'b0;
    forever #(period / 2.0) clk = !clk;
  end

  task automatic report_error(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("Refused parity error at %t: %s", $realtime, message);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] miso_word;
    spi_frame(56, {SPI_WRITE, address, data, 8'h00}, miso_word);
    #(FRAME_GAP_NS);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] miso_word;
    spi_frame(64, {SPI_READ, address, 40'h0}, miso_word);
    #(FRAME_GAP_NS);
    data = miso_word[31:0];
  endtask

  // Read STATUS and check refused against the expected value, with BIST still busy
  // A BIST run that ended early would let the accumulator reads through, and the check would
  // then prove nothing.
  task automatic check_status(input string step, input logic refused);
    logic [31:0] status;
    spi_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) begin
      report_error($sformatf("%s: BIST not busy, so the reads were not refused (STATUS %h)", step, status));
    end
    if (status[STATUS_REFUSED] !== refused) begin
      report_error($sformatf("%s: STATUS.refused is %b, expected %b (STATUS %h)", step,
                             status[STATUS_REFUSED], refused, status));
    end
  endtask

  // Run one pass of a completed and a cut refused read
  // The core marks a completed read by a toggle, and a completion seen twice shows only at one
  // level of it. A clear of STATUS.refused after a completed refused read catches it at one
  // level, and a refused read cut after its request catches it at the other. A pass completes
  // three reads, so two passes in a row cover both levels.
  task automatic refused_pass(input string name);
    logic [63:0] miso_word;
    logic [31:0] data;

    spi_read(ADDR_ACCUMULATOR, data);
    if (data !== 32'h0) begin
      report_error($sformatf("%s: refused accumulator read returned %h", name, data));
    end
    spi_write(ADDR_STATUS, 32'h1 << STATUS_REFUSED);
    check_status({name, ", refused read then clear"}, 1'b0);

    spi_frame(48, {SPI_READ, ADDR_ACCUMULATOR, 40'h0}, miso_word);
    #(FRAME_GAP_NS);
    check_status({name, ", refused read cut at bit 48"}, 1'b0);
  endtask

  initial begin
    logic [31:0] data;
    int          polls;
    $timeformat(-9, 3, " ns", 12);
    ports_at_rest();
    adc_clk = 1'b0;
    rst_n = 1'b1;
    #(1);
    $display("Refused parity: core period %.4f ns, SCLK %.1f ns", period, 2.0 * SPI_HALF_NS);

    // Reset, then read the identifier
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(RESET_NS);
    spi_read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      report_error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      // Wait for the last BIST run to end and clear the sticky flags
      polls = 0;
      do begin
        spi_read(ADDR_STATUS, data);
        polls++;
      end while (data[STATUS_BIST_BUSY] === 1'b1);
      spi_write(ADDR_STATUS, STICKY_ALL);

      // Start a full BIST run at this SCLK phase against the core clock
      // At 6.25 ns every frame is a whole number of core periods, so the phase set here holds
      // for the whole pass.
      @(posedge clk);
      #(period * phase / PHASES + EDGE_OFFSET_NS);
      spi_write(ADDR_BIST_CTRL, BIST_ALL);
      $display("Refused parity: phase %0d, SCLK %.3f ns after a clk edge, BIST started at %t after %0d polls",
               phase, period * phase / PHASES + EDGE_OFFSET_NS, $realtime, polls);
      check_status($sformatf("phase %0d, BIST start", phase), 1'b0);

      refused_pass($sformatf("phase %0d, pass A", phase));
      refused_pass($sformatf("phase %0d, pass B", phase));

      // Check that a completed refused read still sets STATUS.refused
      spi_read(ADDR_ACCUMULATOR, data);
      check_status($sformatf("phase %0d, refused read sets the flag", phase), 1'b1);
      $display("Refused parity: phase %0d done at %t, %0d errors so far", phase, $realtime, errors);
    end

    if (errors == 0) begin
      $display("REFUSED PARITY PASS");
    end else begin
      $display("REFUSED PARITY FAIL: %0d errors, first in %s", errors, first_error);
    end
    $finish;
  end

  // Stop a hung run after eight full BIST runs of core time and the frames
  initial begin
    #(1.0);
    #(8.0 * BIST_CYCLES * period + 200000.0);
    $display("REFUSED PARITY FAIL: watchdog at %t, %0d errors before it", $realtime, errors);
    $finish;
  end

endmodule
