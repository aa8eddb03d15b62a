// Read stream testbench

`timescale 1ns/1ps

module read_stream_tb;

  localparam real CLK_PERIOD_NS = 7.272;
  localparam real ADC_PERIOD_NS = 14.545;
  localparam real SPI_HALF_NS = 25.0;
  localparam real FRAME_GAP_NS = 100.0;
  localparam real RESET_NS = 150.0;
  localparam int  MAX_PAIRS = 65536;
  localparam int  STATUS_POLLS = 100;
  localparam int  PROGRESS_PAIRS = 2000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_NOMINAL_STEP = 16'h0007;
  localparam logic [15:0] ADDR_LOOP_GAINS = 16'h0008;
  localparam logic [15:0] ADDR_LMS_STEP = 16'h0009;
  localparam int  STATUS_ACC_INIT_BUSY = 12;

  `include "persimmon_ports.svh"
  `include "spi_host.svh"

  real         period;
  real         adc_period;
  string       case_dir;
  string       stream_path;
  logic [31:0] case_config [0:31];
  logic [15:0] adc_vector [0:MAX_PAIRS-1];
  logic [31:0] reset_values [1:3];
  int          pairs;
  int          pair_index;
  int          stream_file;
  int          nibbles;
  int          det_edges;
  int          errors;
  bit          recording;

  // Run the core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = CLK_PERIOD_NS;
    end
    clk = 1'b0;
    #(1.0);
    forever #(period / 2.0) clk = !clk;
  end

  task automatic report_error(input string message);
    errors++;
    $display("Read stream error at %t: %s", $realtime, message);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] miso_word;
    spi_frame(56, {SPI_WRITE, address, data, 8'h00}, miso_word);
    #(FRAME_GAP_NS);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] miso_word;
    spi_frame(64, {SPI_READ, address, 40'h0}, miso_word);
    #(FRAME_GAP_NS);
    data = miso_word[31:0];
  endtask

  // Give one adc_clk cycle with the given pair on the lanes
  task automatic adc_cycle(input logic [15:0] pair);
    adc_data0 = pair[7:0];
    adc_data1 = pair[15:8];
    #(adc_period / 2.0);
    adc_clk = 1'b1;
    #(adc_period / 2.0);
    adc_clk = 1'b0;
  endtask

  // Count the det_clk edges from the start
  initial det_edges = 0;
  always @(posedge det_clk) det_edges++;

  // Record each nibble and its det_clk edge on the falling edge, away from the edge that launches it
  always @(negedge det_clk) begin
    if (recording) begin
      if (det_valid === 1'b1) begin
        $fdisplay(stream_file, "%h %0d", det_data, det_edges);
        nibbles++;
        if (^det_data === 1'bx) begin
          report_error($sformatf("det_data %b with det_valid high", det_data));
        end
      end else if (det_valid !== 1'b0 || det_data !== 4'h0) begin
        report_error($sformatf("det_valid %b det_data %b: data must be 0 while det_valid is low", det_valid, det_data));
      end
    end
  end

  initial begin
    logic [31:0] data;
    int          polls;
    int          drained;
    $timeformat(-9, 3, " ns", 12);
    ports_at_rest();
    adc_clk = 1'b0;
    rst_n = 1'b1;
    errors = 0;
    nibbles = 0;
    recording = 1'b0;
    reset_values[1] = 32'h0001_0000;
    reset_values[2] = 32'h0000_005D;
    reset_values[3] = 32'h0000_0003;

    // Read the case: registers, then the sample pairs
    if (!$value$plusargs("adc_period_ns=%f", adc_period)) begin
      adc_period = ADC_PERIOD_NS;
    end
    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("stream=%s", stream_path)) begin
      $display("READ STREAM FAIL: give +case=FOLDER/ and +stream=FILE");
      $finish;
    end
    for (int word = 0; word < 32; word++) begin
      case_config[word] = 32'h0;
    end
    $readmemh({case_dir, "config.hex"}, case_config);
    pairs = int'(case_config[4]);
    if (pairs <= 0 || pairs > MAX_PAIRS) begin
      $display("READ STREAM FAIL: %sconfig.hex gives %0d pairs", case_dir, pairs);
      $finish;
    end
    if (case_config[16] != 0 || case_config[30] > 1 || case_config[31] != 0) begin
      $display("READ STREAM FAIL: %sconfig.hex asks for tap presets, repeats or a tail", case_dir);
      $finish;
    end
    $readmemh({case_dir, "adc.hex"}, adc_vector, 0, pairs - 1);
    if (^adc_vector[pairs - 1] === 1'bx) begin
      $display("READ STREAM FAIL: %sadc.hex holds fewer than %0d pairs", case_dir, pairs);
      $finish;
    end
    stream_file = $fopen(stream_path, "w");
    if (stream_file == 0) begin
      $display("READ STREAM FAIL: cannot write %s", stream_path);
      $finish;
    end
    $display("Read stream: %0d pairs from %s, CTRL %h, core %.4f ns, adc_clk %.4f ns", pairs, case_dir,
             case_config[0], period, adc_period);

    // Reset with adc_clk running, so that the ADC side leaves reset too
    rst_n = 1'b0;
    repeat (4) adc_cycle(16'h0000);
    rst_n = 1'b1;
    repeat (8) adc_cycle(16'h0000);
    #(RESET_NS);

    // Wait for the clear of the active accumulator page
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (data[STATUS_ACC_INIT_BUSY] !== 1'b0 && polls < STATUS_POLLS);
    if (data[STATUS_ACC_INIT_BUSY] !== 1'b0) begin
      $display("READ STREAM FAIL: STATUS %h still busy after %0d polls", data, polls);
      $finish;
    end
    $display("Read stream: STATUS %h after %0d polls at %t", data, polls, $realtime);

    // Write the registers that differ from their reset values
    if (case_config[1] != reset_values[1]) reg_write(ADDR_NOMINAL_STEP, case_config[1]);
    if (case_config[2] != reset_values[2]) reg_write(ADDR_LOOP_GAINS, case_config[2]);
    if (case_config[3] != reset_values[3]) reg_write(ADDR_LMS_STEP, case_config[3]);

    // Capture pair 0 while read_enable is low
    // The lanes are registered once ahead of the FIFO, so the first pair written into the FIFO
    // after the restart is the one captured before it.
    adc_cycle(adc_vector[0]);

    reg_write(ADDR_CTRL, case_config[0]);
    reg_read(ADDR_CTRL, data);
    if (data !== case_config[0]) begin
      report_error($sformatf("CTRL reads %h, written %h", data, case_config[0]));
    end
    #(200.0);

    // Play the remaining pairs, one per adc_clk cycle
    recording = 1'b1;
    $display("Read stream: read started at %t", $realtime);
    for (pair_index = 1; pair_index < pairs; pair_index++) begin
      adc_cycle(adc_vector[pair_index]);
      if (pair_index % PROGRESS_PAIRS == 0) begin
        $display("Read stream: pair %0d of %0d at %t, %0d nibbles", pair_index, pairs, $realtime, nibbles);
      end
    end

    // Let the pipeline deliver what it can without new samples
    drained = -1;
    while (drained != nibbles) begin
      drained = nibbles;
      #(100.0 * period);
    end
    recording = 1'b0;
    $fclose(stream_file);
    $display("Read stream: %0d nibbles written to %s at %t", nibbles, stream_path, $realtime);
    if (errors == 0) begin
      $display("READ STREAM DONE: %0d nibbles", nibbles);
    end else begin
      $display("READ STREAM FAIL: %0d port errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(1.0);
    wait (pairs > 0);
    #(pairs * adc_period * 2.0 + 500000.0);
    $display("READ STREAM FAIL: watchdog at %t, %0d nibbles", $realtime, nibbles);
    $finish;
  end

endmodule
