// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 3.636;
  localparam real ADC_HALF_NS = 7.2725;
  localparam real SPI_HALF_NS = 25.0;
  localparam real RESET_NS = 100.0;
  localparam real RESET_MIN_NS = 60.0;
  localparam real FRAME_GAP_NS = 150.0;
  localparam int  CYCLES = 400;

  `include "persimmon_ports.svh"
  `include "spi_host.svh"

  // Hold every input but rst_n known from the start, in functional mode
  initial begin
    clk = 1'b0;
    adc_clk = 1'b0;
    ports_at_rest();
  end

  // Run the core clock and an asynchronous ADC clock
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(2.1);
    forever #(ADC_HALF_NS) adc_clk = !adc_clk;
  end

  // Drive random samples between ADC edges
  always @(negedge adc_clk) begin
    adc_data0 <= 8'($urandom);
    adc_data1 <= 8'($urandom);
  end

  int  errors = 0;
  int  checks = 0;
  bit  checking = 1'b0;

  // Check every control output at each core clock
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      check_known("ld_enable", ld_enable, 1);
      check_known("ld_code0", ld_code0, 6);
      check_known("ld_code1", ld_code1, 6);
      check_known("ld_clk", ld_clk, 1);
      check_known("enc_clk", enc_clk, 1);
      check_known("det_clk", det_clk, 1);
      check_known("det_valid", det_valid, 1);
      check_known("det_data", det_data, 4);
      check_known("spi_miso", spi_miso, 1);
      check_known("scan_out", scan_out, 4);
    end
  end

  task automatic check_known(input string name, input logic [5:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      errors++;
      bits = $sformatf("%b", value);
      if (errors <= 20) begin
        $display("FOUR-STATE FAIL %t: %s is %s", $realtime, name, bits.substr(6 - width, 5));
      end
    end
  endtask

  function automatic int count_unknown();
    logic [31:0] outputs;
    int          count;
    outputs = {ld_enable, ld_code0, ld_code1, ld_clk, enc_clk, det_clk, det_valid, det_data,
               spi_miso, scan_out};
    count = 0;
    for (int i = 0; i < 29; i++) begin
      count += $isunknown(outputs[i]);
    end
    return count;
  endfunction

  // Read one register in a plain 64-bit frame
  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] received;
    spi_frame(64, {SPI_READ, address, 40'h0}, received);
    data = received[31:0];
    if ($isunknown(received)) begin
      errors++;
      $display("FOUR-STATE FAIL %t: spi_miso unknown in the read frame: %b", $realtime, received);
    end
    if (received[63:32] !== 32'h0) begin
      errors++;
      $display("FOUR-STATE FAIL %t: spi_miso not 0 ahead of the read data", $realtime);
    end
  endtask

  initial begin
    logic [31:0] id;
    int          start_unknown;
    $timeformat(-9, 1, " ns", 10);

    // Count the unknown outputs of the start, which a four-state run must show
    #(0.5);
    start_unknown = count_unknown();
    $display("Four-state: %0d output bits unknown before reset", start_unknown);
    if (start_unknown == 0) begin
      errors++;
      $display("FOUR-STATE FAIL no unknown output before reset: not a four-state run");
    end

    // Assert reset, then check from its minimum length on
    #(0.5);
    rst_n = 1'b0;
    $display("Four-state: reset low for %0.0f ns from an unknown start", RESET_NS);
    #(RESET_MIN_NS);
    checking = 1'b1;
    #(RESET_NS - RESET_MIN_NS);
    @(negedge clk);
    rst_n = 1'b1;
    $display("Four-state: reset released at %t", $realtime);

    // Read the identification register once the core is out of reset
    #(FRAME_GAP_NS);
    spi_read(ADDR_ID, id);
    if (id !== ID_VALUE) begin
      errors++;
      $display("FOUR-STATE FAIL %t: ID reads %h, expected %h", $realtime, id, ID_VALUE);
    end else begin
      $display("Four-state: ID reads %h", id);
    end

    // Run on to the end of the check window
    while (checks < CYCLES) begin
      @(negedge clk);
    end
    $display("Four-state: %0d clock cycles checked, 10 output groups, %0d unknown", checks, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(100.0 * 1000.0);
    $fatal(1, "FOUR-STATE FAIL watchdog");
  end

endmodule
