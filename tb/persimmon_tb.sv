// Persimmon-RWC top-level testbench

`timescale 1ns/1ps

module persimmon_tb;

  // register map
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CTRL            = 16'h0001;
  localparam logic [15:0] ADDR_STATUS          = 16'h0002;
  localparam logic [15:0] ADDR_COMMAND         = 16'h0003;
  localparam logic [15:0] ADDR_SHORT_RUN_EDGES = 16'h0004;
  localparam logic [15:0] ADDR_FIFO_LEVEL      = 16'h0005;
  localparam logic [15:0] ADDR_STEP            = 16'h0006;
  localparam logic [15:0] ADDR_NOMINAL_STEP    = 16'h0007;
  localparam logic [15:0] ADDR_LOOP_GAINS      = 16'h0008;
  localparam logic [15:0] ADDR_LMS_STEP        = 16'h0009;
  localparam logic [15:0] ADDR_PAGE            = 16'h000A;
  localparam logic [15:0] ADDR_BIST_CTRL       = 16'h000B;
  localparam logic [15:0] ADDR_BIST_RESULT     = 16'h000C;
  localparam logic [15:0] ADDR_DROPPED_EDGES   = 16'h000E;
  localparam logic [15:0] ADDR_TAP             = 16'h0010;
  localparam logic [15:0] ADDR_ACC             = 16'h1000;
  localparam logic [15:0] ADDR_TABLE           = 16'h2000;

  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  localparam int CTRL_READ  = 0;
  localparam int CTRL_WRITE = 1;
  localparam int CTRL_ADAPT = 2;
  localparam int CTRL_LOOP  = 3;
  localparam int CTRL_EDGE  = 4;

  localparam int ST_OVERFLOW    = 0;
  localparam int ST_SATURATED   = 1;
  localparam int ST_REFUSED     = 2;
  localparam int ST_ACC_SWAP    = 8;
  localparam int ST_TABLE_SWAP  = 9;
  localparam int ST_BIST        = 10;
  localparam int ST_TABLE_VALID = 11;
  localparam int ST_ACC_INIT    = 12;

  localparam logic [31:0] ID_VALUE          = 32'h5052_5743;
  localparam logic [31:0] STEP_RESET        = 32'h0001_0000;
  localparam logic [31:0] LOOP_GAINS_RESET  = 32'h0000_005D;
  localparam logic [31:0] LMS_STEP_RESET    = 32'h0000_0003;
  localparam logic [31:0] MAIN_TAP_VALUE    = 32'h0004_0000;

  // bench timing
  // The core clock period comes from +period_ns. The ADC clock, the minimum reset and the waits on core
  // activity follow it, from their figures at the default period. SPI and the test clock keep their own.
  localparam real CLK_PERIOD_NS   = 7.272;
  localparam real ADC_PERIOD_NS   = 14.545;
  localparam real SPI_HALF_NS     = 25.0;
  localparam real CS_GAP_NS       = 100.0;
  localparam real RESET_MIN_NS    = 60.0;
  localparam real TEST_PERIOD_NS  = 10.0;

  // shadow table word written over SPI in capture mode and read back after a functional reset
  localparam logic [31:0] TEST_TABLE_WORD = 32'h1357_9BDF;

  // Taps are read one by one while they adapt, so the centroid gets a small margin over the model's peak.
  localparam real CENTROID_MARGIN = 0.05;

  // vector store sizes
  localparam int MAX_PAIRS   = 65536;
  localparam int MAX_TAIL    = 4096;
  localparam int MAX_NIBBLES = 81920;
  localparam int MAX_EDGES   = 32768;
  localparam int MAX_TAPSETS = 512;
  localparam int MAX_ENC     = 8192;
  localparam int MAX_LD      = 32768;
  localparam int MAX_TAPS    = 16;
  localparam int EDGE_LIST_CAP = 4096;
  localparam int DRAIN_OFFSETS = 24;

  // accumulator bin of a 2T mark next to a 3T space on layer 0
  localparam int BIST_BIN = 1;

  // BIST length, from the interface document: per memory one select cycle, March C- with 10
  // operations on each of 256 words, and 3 cycles until the last read is compared
  localparam int MARCH_WORDS = 256;
  localparam int BIST_MEMORY_CYCLES = 1 + 10 * MARCH_WORDS + 3;

  // cycles either side of the expected end that the one-memory search covers
  localparam int BIST_END_WINDOW = 8;

  // words read back after BIST: every 51st table index and every 42nd accumulator bin from bin 1
  localparam int BIST_INDEX_STEP = 51;
  localparam int BIST_BIN_STEP = 42;

  // A reset this many core cycles after the start's last SCLK edge cuts a one-memory run halfway
  // through its third element (up r1 w0): 256 + 512 operations before it, 256 into it.
  localparam int BIST_CUT_CYCLES = 4 * MARCH_WORDS;

  // Write-path latency, from the specification: the nibble taken by the clk_div4 edge at core edge E
  // puts its first pair on the pins at the ld_clk rising edge at E + 26, so the laser driver takes it
  // on the rising edge at E + 28, and the second pair at E + 30. At the pins, the bench drives a nibble on the falling edge of enc_clk at core
  // edge n, enc_clk rises and takes it at E = n + 2, and enc_clk and ld_clk rise together there. The
  // laser monitor samples at the falling edge of ld_clk, one core edge before the rising edge on
  // which the driver takes that pair, so pair j of the nibble is in the entry sampled at
  // n + 2 + 28 + 2j - 1.
  localparam int WRITE_LATENCY = 28;

  // second table for the swap under traffic: every code field of the first, inverted in part
  localparam logic [63:0] TABLE_MASK = {22'h0, {7{6'h2A}}};

  // ADC sources
  localparam int ADC_ZERO   = 0;
  localparam int ADC_VECTOR = 1;
  localparam int ADC_RANDOM = 2;
  localparam int ADC_CONST  = 3;
  localparam int ADC_PATTERN = 4;

  // encoder sources
  localparam int ENC_IDLE    = 0;
  localparam int ENC_VECTOR  = 1;
  localparam int ENC_PATTERN = 2;

  localparam logic [15:0] UNDEFINED_ADDRESSES [0:9] = '{16'h000D, 16'h000F, 16'h0020, 16'h0100, 16'h0FFF,
                                                       16'h1200, 16'h2200, 16'h3000, 16'h8000, 16'hFFFF};
  localparam int CUT_LENGTHS [0:4] = '{1, 8, 24, 40, 55};
  localparam logic [7:0] OTHER_COMMANDS [0:4] = '{8'h00, 8'h01, 8'h04, 8'h83, 8'hFF};

  // chip ports
  `include "persimmon_ports.svh"

  // clock sources
  logic       core_clock;
  logic       test_clock;
  bit         test_clock_on;

  // run state
  string test_name;
  int    errors;
  bit    keep_going;
  int    seed;
  real   clk_period;
  real   adc_period;
  real   adc_ppm;
  real   reset_min_ns;
  real   frame_after_reset_ns;
  longint unsigned cycle;

  // case vectors
  string       case_dir;
  string       case_root;
  logic [31:0] case_config [0:31];
  logic [15:0] adc_vector [0:MAX_PAIRS-1];
  logic [15:0] tail_vector [0:MAX_TAIL-1];
  logic [3:0]  det_vector [0:MAX_NIBBLES-1];
  logic [31:0] acc_vector [0:511];
  logic [95:0] edge_vector [0:MAX_EDGES-1];
  logic [31:0] tap_vector [0:MAX_TAPSETS*16-1];
  logic [63:0] table_vector [0:255];
  logic [4:0]  enc_vector [0:MAX_ENC-1];
  logic [23:0] code_vector [0:MAX_ENC-1];
  int          cell_kind [0:4*MAX_ENC-1];
  int          cell_group [0:4*MAX_ENC-1];
  int          case_pairs;
  int          case_repeats;
  int          case_tail;
  int          case_total;
  int          case_nibbles;
  int          case_edges;
  int          case_taps;
  bit          edges_complete;

  // expected accumulator page
  logic [31:0] expected_page [0:511];
  bit          expected_saturated;
  logic [31:0] read_page [0:511];
  logic [31:0] first_page [0:511];

  // ADC driver
  bit          adc_running;
  bit          adc_idle;
  int          adc_mode;
  int          adc_index;
  int          adc_limit;
  logic [15:0] adc_constant;
  logic [7:0]  adc_pattern [0:31];
  int          adc_pattern_length;

  // detected-data monitor
  bit          det_on;
  bit          det_compare;
  int          det_count;
  int          det_errors;
  int          det_first_error;
  int          det_expected;
  longint unsigned det_window_cycle [0:1];
  int          det_window_nibble [0:1];
  int          det_ones;
  logic [3:0]  det_log [0:MAX_NIBBLES-1];

  // encoder driver and laser monitor
  int          enc_mode;
  int          enc_index;
  int          enc_limit;
  logic [4:0]  enc_pattern [0:15];
  int          enc_pattern_length;
  longint unsigned enc_start_cycle;
  bit          ld_on;
  int          ld_count;
  logic [12:0] ld_log [0:MAX_LD-1];
  longint unsigned ld_cycle [0:MAX_LD-1];

  // SPI frame requests
  localparam int OP_FRAME  = 0;
  localparam int OP_WRITE  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_EXPECT = 3;
  int           spi_op;
  logic [15:0]  spi_address;
  logic [31:0]  spi_data;
  logic [31:0]  spi_mask;
  logic [31:0]  spi_value;
  string        spi_what;
  event         spi_go;
  event         spi_done;
  int           spi_request_bits;
  logic [127:0] spi_request;
  logic [127:0] spi_response;

  // reset watch
  bit          reset_watch;

  // test-mode watch: the test clock edge on which each forwarded clock rises
  bit          test_watch;
  int          test_edge;
  int          ld_edges [$];
  int          enc_edges [$];
  int          det_edges [$];
  real         ld_times [$];
  real         enc_times [$];

  // report a failure
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t, test %s)", message, $time, test_name);
    if (!keep_going) begin
      $error("%s", message);
      $finish;
    end
  endtask

  // report progress
  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // core clock period of the run
  function automatic real core_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = CLK_PERIOD_NS;
    end
    return period;
  endfunction

  // time that follows the core clock, given at the default period
  function automatic real core_ns(input real default_ns);
    return default_ns * (clk_period / CLK_PERIOD_NS);
  endfunction

  // core clock, or the test clock that a test-mode check drives edge by edge
  assign clk = test_clock_on ? test_clock : core_clock;

  initial begin
    core_clock = 1'b0;
    clk_period = core_period();
    if (clk_period <= 0.0) begin
      $fatal(1, "+period_ns=%f: the core clock period must be positive", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      core_clock = ~core_clock;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ADC clock and lanes
  task automatic adc_present();
    logic [15:0] pair;
    case (adc_mode)
      ADC_VECTOR: begin
        if (adc_index >= adc_limit) begin
          pair = 16'h0000;
        end else if (adc_index < case_repeats * case_pairs) begin
          pair = adc_vector[adc_index % case_pairs];
        end else begin
          pair = tail_vector[adc_index - case_repeats * case_pairs];
        end
        adc_index++;
      end
      ADC_RANDOM: pair = 16'($urandom);
      ADC_CONST:  pair = adc_constant;
      ADC_PATTERN: begin
        pair = {adc_pattern[(2 * adc_index + 1) % adc_pattern_length],
                adc_pattern[(2 * adc_index) % adc_pattern_length]};
        adc_index++;
      end
      default:    pair = 16'h0000;
    endcase
    adc_data0 = pair[7:0];
    adc_data1 = pair[15:8];
  endtask

  initial begin
    adc_clk = 1'b0;
    forever begin
      adc_idle = 1'b1;
      wait (adc_running);
      adc_idle = 1'b0;
      adc_clk = 1'b1;
      #(adc_period / 2.0);
      adc_clk = 1'b0;
      if (adc_mode == ADC_VECTOR && adc_index >= adc_limit) begin
        adc_running = 1'b0;
      end else begin
        adc_present();
      end
      #(adc_period / 2.0);
    end
  end

  task automatic adc_stop();
    adc_running = 1'b0;
    wait (adc_idle);
  endtask

  task automatic adc_start(input int mode);
    adc_stop();
    adc_mode = mode;
    adc_index = 0;
    adc_present();
    #(adc_period / 2.0);
    adc_running = 1'b1;
  endtask

  // detected-data monitor; the decoder samples on the rising edge, the bench at mid-cycle
  always @(negedge det_clk) begin
    if (det_on) begin
      if (det_valid === 1'b1) begin
        if (det_compare && det_count < det_expected) begin
          if (det_data !== det_vector[det_count]) begin
            det_errors++;
            if (det_errors == 1) begin
              det_first_error = det_count;
              $display("[%0t] %s: nibble %0d is %h, model %h", $time, test_name, det_count, det_data,
                       det_vector[det_count]);
            end
          end
        end
        if (det_count == 64) begin
          det_window_cycle[0] = cycle;
          det_window_nibble[0] = det_count;
        end
        det_window_cycle[1] = cycle;
        det_window_nibble[1] = det_count;
        det_ones += $countones(det_data);
        if (det_count < MAX_NIBBLES) begin
          det_log[det_count] = det_data;
        end
        det_count++;
      end else if (det_valid !== 1'b0 || det_data !== 4'h0) begin
        fail($sformatf("det_valid %b det_data %h: data must be 0 while det_valid is low", det_valid, det_data));
      end
    end
  end

  // encoder lanes, driven at mid-cycle of enc_clk
  always @(negedge enc_clk) begin
    logic [4:0] nibble;
    nibble = 5'h00;
    case (enc_mode)
      ENC_VECTOR: begin
        if (enc_index < enc_limit) begin
          nibble = enc_vector[enc_index];
        end
        if (enc_index == 0) begin
          enc_start_cycle = cycle;
        end
        enc_index++;
      end
      ENC_PATTERN: begin
        nibble = enc_pattern[enc_index % enc_pattern_length];
        enc_index++;
      end
      default: nibble = 5'h00;
    endcase
    enc_gate = nibble[4];
    enc_data = nibble[3:0];
  end

  // laser monitor, sampled at mid-cycle of ld_clk
  always @(negedge ld_clk) begin
    if (ld_on && ld_count < MAX_LD) begin
      ld_log[ld_count] = {ld_enable, ld_code0, ld_code1};
      ld_cycle[ld_count] = cycle;
      ld_count++;
    end
  end

  // forwarded clocks stop in reset
  always @(posedge ld_clk) begin
    if (reset_watch && rst_n === 1'b0) begin
      fail("ld_clk runs while rst_n is low");
    end
  end

  always @(posedge det_clk) begin
    if (reset_watch && rst_n === 1'b0) begin
      fail("det_clk runs while rst_n is low");
    end
  end

  always @(posedge enc_clk) begin
    if (reset_watch && rst_n === 1'b0) begin
      fail("enc_clk runs while rst_n is low");
    end
  end

  always @(posedge ld_clk) begin
    if (test_watch) begin
      ld_edges.push_back(test_edge);
      ld_times.push_back($realtime);
    end
  end

  always @(posedge enc_clk) begin
    if (test_watch) begin
      enc_edges.push_back(test_edge);
      enc_times.push_back($realtime);
    end
  end

  always @(posedge det_clk) begin
    if (test_watch) begin
      det_edges.push_back(test_edge);
    end
  end

  // laser enable falls at once with rst_n
  always @(negedge rst_n) begin
    if (reset_watch) begin
      #0.5;
      if (ld_enable !== 1'b0) begin
        fail("ld_enable still high 0.5 ns after rst_n fell");
      end
      #5.0;
      if (rst_n === 1'b0 && (ld_code0 !== 6'h00 || ld_code1 !== 6'h00)) begin
        fail($sformatf("ld_code %h %h in reset, read power 00 expected", ld_code0, ld_code1));
      end
    end
  end

  // SPI master, mode 0, MSB first; MISO sampled just before each rising edge
  task automatic frame_run(input int bits, input logic [127:0] mosi_word, output logic [127:0] miso_word);
    miso_word = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = mosi_word[127 - i];
      #(SPI_HALF_NS);
      miso_word[127 - i] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(CS_GAP_NS);
  endtask

  // register access process; callers post a request, which keeps each call small
  initial begin
    logic [127:0] miso_word;
    forever begin
      @(spi_go);
      case (spi_op)
        OP_WRITE: begin
          frame_run(56, {SPI_WRITE, spi_address, spi_data, 72'h0}, miso_word);
          if (miso_word !== '0) begin
            fail($sformatf("spi_miso not 0 during a write frame to %h", spi_address));
          end
        end
        OP_READ, OP_EXPECT: begin
          frame_run(64, {SPI_READ, spi_address, 104'h0}, miso_word);
          if (miso_word[127:96] !== 32'h0) begin
            fail($sformatf("spi_miso not 0 ahead of the read data of %h", spi_address));
          end
          spi_data = miso_word[95:64];
          if (spi_op == OP_EXPECT && (spi_data & spi_mask) !== (spi_value & spi_mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", spi_what, spi_address, spi_data,
                           spi_value, spi_mask));
          end
        end
        default: begin
          frame_run(spi_request_bits, spi_request, miso_word);
          spi_response = miso_word;
        end
      endcase
      ->spi_done;
    end
  end

  task automatic spi_frame(input int bits, input logic [127:0] mosi_word, output logic [127:0] miso_word);
    spi_op = OP_FRAME;
    spi_request_bits = bits;
    spi_request = mosi_word;
    ->spi_go;
    @(spi_done);
    miso_word = spi_response;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    spi_op = OP_WRITE;
    spi_address = address;
    spi_data = data;
    ->spi_go;
    @(spi_done);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    spi_op = OP_READ;
    spi_address = address;
    ->spi_go;
    @(spi_done);
    data = spi_data;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    spi_op = OP_EXPECT;
    spi_address = address;
    spi_mask = mask;
    spi_value = value;
    spi_what = what;
    ->spi_go;
    @(spi_done);
  endtask

  task automatic status_clear();
    reg_write(ADDR_STATUS, 32'h0000_0007);
  endtask

  // poll STATUS until the masked bits are clear
  task automatic status_wait_clear(input logic [31:0] mask, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    reg_read(ADDR_STATUS, status);
    while ((status & mask) != 0) begin
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS %h still busy after %0d polls", what, status, polls));
        return;
      end
      reg_read(ADDR_STATUS, status);
    end
  endtask

  task automatic expect_refused(input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[ST_REFUSED] !== 1'b1) begin
      fail($sformatf("%s was not refused (STATUS %h)", what, status));
    end
    status_clear();
  endtask

  task automatic expect_not_refused(input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[ST_REFUSED] !== 1'b0) begin
      fail($sformatf("%s set STATUS.refused (STATUS %h)", what, status));
      status_clear();
    end
  endtask

  // chip reset: rst_n low for the given time with the ADC clock running, then settle
  task automatic chip_reset(input real low_ns, input bit settle);
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    if (!adc_running) begin
      adc_start(ADC_ZERO);
    end
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    reset_watch = 1'b1;
    if (settle) begin
      #(8.0 * adc_period);
      adc_stop();
      #(core_ns(2000.0));
    end
  endtask

  // vector files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_read_case(input string name);
    string path;
    case_dir = {case_root, name, "/"};
    foreach (case_config[i]) begin
      case_config[i] = 32'h0;
    end
    path = {case_dir, "config.hex"};
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      return;
    end
    $readmemh(path, case_config);
    case_pairs = int'(case_config[4]);
    case_nibbles = int'(case_config[5]);
    case_edges = int'(case_config[6]);
    case_taps = int'(case_config[12]);
    case_repeats = (case_config[30] == 0) ? 1 : int'(case_config[30]);
    case_tail = int'(case_config[31]);
    case_total = case_repeats * case_pairs + case_tail;
    if (case_pairs > MAX_PAIRS || case_tail > MAX_TAIL || case_nibbles > MAX_NIBBLES || case_edges > MAX_EDGES ||
        case_taps > MAX_TAPSETS) begin
      fail($sformatf("case %s is larger than the bench's stores", name));
      return;
    end
    path = {case_dir, "adc.hex"};
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      return;
    end
    $readmemh(path, adc_vector, 0, case_pairs - 1);
    if (case_tail > 0) begin
      path = {case_dir, "tail.hex"};
      if (!file_exists(path)) begin
        fail({"missing vector file ", path});
        return;
      end
      $readmemh(path, tail_vector, 0, case_tail - 1);
    end
    path = {case_dir, "det.hex"};
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      return;
    end
    $readmemh(path, det_vector, 0, case_nibbles - 1);
    path = {case_dir, "acc.hex"};
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      return;
    end
    $readmemh(path, acc_vector);
    if (case_edges > 0) begin
      path = {case_dir, "edges.hex"};
      if (!file_exists(path)) begin
        fail({"missing vector file ", path});
        return;
      end
      $readmemh(path, edge_vector, 0, case_edges - 1);
    end
    if (case_taps > 0) begin
      path = {case_dir, "taps.hex"};
      if (!file_exists(path)) begin
        fail({"missing vector file ", path});
        return;
      end
      $readmemh(path, tap_vector, 0, case_taps * 16 - 1);
    end
    note($sformatf("case %s: %0d pairs, %0d nibbles, %0d edges, CTRL %h", name, case_total, case_nibbles,
                   case_edges, case_config[0]));
    acc_from_edges(0, case_edges);
    edges_complete = 1'b1;
    for (int word = 0; word < 512; word++) begin
      if (expected_page[word] !== acc_vector[word]) begin
        edges_complete = 1'b0;
      end
    end
    if (!edges_complete && case_edges != EDGE_LIST_CAP) begin
      fail($sformatf("case %s: acc.hex differs from its edge list", name));
    end
    if (!edges_complete) begin
      note($sformatf("case %s: the edge list holds only the first %0d edges", name, case_edges));
    end
  endtask

  // expected page from edges [first, last), saturating sum and count together
  task automatic acc_from_edges(input int first, input int last);
    int sum_word;
    int count_word;
    longint new_sum;
    longint new_count;
    foreach (expected_page[i]) begin
      expected_page[i] = 32'h0;
    end
    expected_saturated = 1'b0;
    for (int e = first; e < last; e++) begin
      sum_word = (edge_vector[e][56] ? 256 : 0) + int'(edge_vector[e][54:48]);
      count_word = sum_word + 128;
      new_sum = longint'($signed(expected_page[sum_word])) + longint'($signed(edge_vector[e][31:0]));
      new_count = longint'({32'h0, expected_page[count_word]}) + 1;
      if (new_sum > 64'sh7FFF_FFFF || new_sum < -64'sh8000_0000 || new_count > 64'shFFFF_FFFF) begin
        expected_saturated = 1'b1;
      end else begin
        expected_page[sum_word] = new_sum[31:0];
        expected_page[count_word] = new_count[31:0];
      end
    end
  endtask

  // expected page: the model's final page
  task automatic acc_expect_model();
    for (int word = 0; word < 512; word++) begin
      expected_page[word] = acc_vector[word];
    end
    expected_saturated = case_config[9][0];
  endtask

  // noise-free PR(1,2,2,2,1) samples of a periodic space and mark, for taps at reset and the loop off
  task automatic adc_pattern_runs(input int space, input int mark);
    int period;
    int level;
    logic bits [0:31];
    period = space + mark;
    for (int i = 0; i < period; i++) begin
      bits[i] = (i >= space);
    end
    for (int i = 0; i < period; i++) begin
      level = 0;
      for (int j = -2; j <= 2; j++) begin
        level += ((j == -2 || j == 2) ? 1 : 2) * (bits[(i + j + period) % period] ? 1 : -1);
      end
      adc_pattern[(i + 1) % period] = 8'(24 * (level / 2));
    end
    adc_pattern_length = period;
  endtask

  // read-path setup from the case configuration
  task automatic read_configure(input bit with_ctrl);
    int preset;
    reg_write(ADDR_NOMINAL_STEP, case_config[1]);
    reg_write(ADDR_LOOP_GAINS, case_config[2]);
    reg_write(ADDR_LMS_STEP, case_config[3]);
    preset = 0;
    for (int tap = 0; tap < 15; tap++) begin
      if (case_config[16][tap]) begin
        reg_write(ADDR_TAP + 16'(tap), case_config[17 + preset]);
        preset++;
      end
    end
    if (with_ctrl) begin
      reg_write(ADDR_CTRL, case_config[0]);
      reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, case_config[0], "CTRL after read setup");
    end
  endtask

  // run the loaded case from sample 0; returns once the ADC clock runs
  task automatic read_start(input int pairs);
    adc_stop();
    read_configure(1'b0);
    det_count = 0;
    det_errors = 0;
    det_first_error = -1;
    det_expected = case_nibbles;
    det_ones = 0;
    det_window_cycle[0] = 0;
    det_window_cycle[1] = 0;
    det_compare = 1'b1;
    det_on = 1'b1;
    adc_limit = pairs;

    // The lanes are registered once on adc_clk ahead of the FIFO, so the pair that the FIFO takes
    // first after a restart is the one captured before the stop. Pair 0 is therefore captured on one
    // edge while read_enable is still low, and the restart after CTRL then writes it first.
    adc_mode = ADC_VECTOR;
    adc_index = 0;
    adc_present();
    #(adc_period / 2.0);
    adc_running = 1'b1;
    @(posedge adc_clk);
    adc_running = 1'b0;
    wait (adc_idle);

    reg_write(ADDR_CTRL, case_config[0]);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, case_config[0], "CTRL after read setup");
    #(core_ns(200.0));
    adc_running = 1'b1;
    note($sformatf("read of %s started, %0d pairs", case_dir, pairs));
  endtask

  task automatic read_wait_end();
    int last;
    wait (adc_idle && adc_index >= adc_limit);
    last = -1;
    while (det_count != last) begin
      last = det_count;
      #(core_ns(3000.0));
    end
    note($sformatf("read ended: %0d nibbles out, %0d compared with errors %0d", det_count,
                   (det_count < det_expected) ? det_count : det_expected, det_errors));
  endtask

  // print the detected and model streams around a nibble
  task automatic det_dump(input int center);
    string seen;
    string model;
    seen = "";
    model = "";
    for (int nibble = (center > 8) ? center - 8 : 0; nibble < center + 24 && nibble < det_count; nibble++) begin
      seen = {seen, $sformatf("%h", det_log[nibble])};
      model = {model, $sformatf("%h", det_vector[nibble])};
    end
    $display("[%0t] %s: detected from nibble %0d: %s", $time, test_name, (center > 8) ? center - 8 : 0, seen);
    $display("[%0t] %s: model    from nibble %0d: %s", $time, test_name, (center > 8) ? center - 8 : 0, model);
  endtask

  // print the whole detected stream, for offline diagnosis
  task automatic det_print();
    string line;
    for (int start = 0; start < det_count; start += 64) begin
      line = "";
      for (int nibble = start; nibble < start + 64 && nibble < det_count; nibble++) begin
        line = {line, $sformatf("%h", det_log[nibble])};
      end
      $display("DETECTED %0d %s", start, line);
    end
  endtask

  task automatic det_check(input int minimum, input string what);
    if ($test$plusargs("print_detected")) begin
      det_print();
    end
    if (det_errors != 0) begin
      det_dump(det_first_error);
      fail($sformatf("%s: detected stream differs from the model from nibble %0d (%0d nibbles differ)", what,
                     det_first_error, det_errors));
    end
    if (det_count < minimum) begin
      fail($sformatf("%s: only %0d nibbles detected, at least %0d expected", what, det_count, minimum));
    end
  endtask

  // read the idle page, every word or the layer's bins only
  task automatic acc_read_page(input int layer, input bit all_words);
    logic [31:0] data;
    for (int word = 0; word < 512; word++) begin
      if (all_words || word[6:5] == layer[1:0]) begin
        reg_read(ADDR_ACC + 16'(word), data);
        read_page[word] = data;
      end else begin
        read_page[word] = 32'h0;
      end
    end
  endtask

  task automatic acc_compare(input string what);
    int differ;
    int differ_memory [0:3];
    differ = 0;
    for (int word = 0; word < 512; word++) begin
      if (read_page[word] !== expected_page[word]) begin
        differ++;
        if (differ <= 4) begin
          $display("[%0t] %s: %s word %03h (mem %0d bin %02h) reads %h, model %h", $time, test_name, what,
                   word, word / 128, word % 128, read_page[word], expected_page[word]);
        end
      end
    end
    if (differ != 0) begin
      for (int memory = 0; memory < 4; memory++) begin
        differ_memory[memory] = 0;
        for (int word = memory * 128; word < memory * 128 + 128; word++) begin
          if (read_page[word] !== expected_page[word]) begin
            differ_memory[memory]++;
          end
        end
      end
      note($sformatf("%s: words that differ in lead sums %0d, lead counts %0d, trail sums %0d, trail counts %0d",
                     what, differ_memory[0], differ_memory[1], differ_memory[2], differ_memory[3]));
      fail($sformatf("%s: %0d accumulator words differ from the model", what, differ));
    end
  endtask

  task automatic acc_swap(input string what);
    reg_write(ADDR_COMMAND, 32'h1);
    status_wait_clear(32'h1 << ST_ACC_SWAP, 50, what);
  endtask

  // read every tap and find the model's tap set that equals them
  task automatic taps_check(input string what);
    logic [31:0] taps [0:MAX_TAPS-1];
    int tap_count;
    int match;
    bit equal;
    tap_count = int'(case_config[10]);
    for (int tap = 0; tap < MAX_TAPS; tap++) begin
      reg_read(ADDR_TAP + 16'(tap), taps[tap]);
      if (tap >= tap_count && taps[tap] !== 32'h0) begin
        fail($sformatf("%s: tap %0d beyond TAPS reads %h", what, tap, taps[tap]));
      end
    end
    check(taps[5] === MAIN_TAP_VALUE, $sformatf("%s: main tap reads %h", what, taps[5]));
    check(taps[4] === taps[6], $sformatf("%s: taps 4 and 6 differ (%h, %h)", what, taps[4], taps[6]));
    match = -1;
    for (int set = case_taps - 1; set >= 0 && match < 0; set--) begin
      equal = 1'b1;
      for (int tap = 0; tap < tap_count; tap++) begin
        if (taps[tap] !== tap_vector[set * 16 + tap]) begin
          equal = 1'b0;
        end
      end
      if (equal) begin
        match = set;
      end
    end
    if (match < 0) begin
      for (int tap = 0; tap < MAX_TAPS; tap++) begin
        $display("[%0t] %s: tap %0d reads %h, model at the window end %h", $time, test_name, tap, taps[tap],
                 tap_vector[(case_taps - 1) * 16 + tap]);
      end
      fail($sformatf("%s: final taps equal none of the model's last %0d tap sets", what, case_taps));
    end else begin
      note($sformatf("%s: final taps equal the model's at m = %0d", what, int'(case_config[11]) + match));
    end
  endtask

  // tap centroid in taps, and STEP
  task automatic loop_snapshot(output real centroid, output logic [31:0] step);
    logic [31:0] data;
    real weight;
    real moment;
    real magnitude;
    weight = 0.0;
    moment = 0.0;
    for (int tap = 0; tap < int'(case_config[10]); tap++) begin
      reg_read(ADDR_TAP + 16'(tap), data);
      magnitude = ($signed(data) < 0) ? -real'($signed(data)) : real'($signed(data));
      weight += magnitude;
      moment += real'(tap - 5) * magnitude;
    end
    centroid = (weight > 0.0) ? moment / weight : 0.0;
    reg_read(ADDR_STEP, step);
  endtask

  // M3 and case 3: centroid and STEP bounded while the read runs, after the first quarter
  // The taps of one snapshot are read over about 40 us, so snapshots during the first convergence
  // would mix coefficient sets far apart.
  task automatic loop_watch(input string what, output int snapshots);
    real centroid;
    real worst;
    logic [31:0] step;
    logic [31:0] step_low;
    logic [31:0] step_high;
    real bound;
    int start_index;
    bound = real'(case_config[13]) / 1000.0 + CENTROID_MARGIN;
    worst = 0.0;
    step_low = 32'hFFFF_FFFF;
    step_high = 32'h0;
    snapshots = 0;
    while (!(adc_idle && adc_index >= adc_limit)) begin
      start_index = adc_index;
      loop_snapshot(centroid, step);
      if (start_index >= adc_limit / 4) begin
        snapshots++;
        if (centroid < 0.0) begin
          centroid = -centroid;
        end
        if (centroid > worst) begin
          worst = centroid;
        end
        if (step < step_low) begin
          step_low = step;
        end
        if (step > step_high) begin
          step_high = step;
        end
        if (centroid > bound) begin
          fail($sformatf("%s: tap centroid %.3f beyond the bound %.3f", what, centroid, bound));
        end
        if (step < case_config[14] || step > case_config[15]) begin
          fail($sformatf("%s: STEP %h outside %h to %h", what, step, case_config[14], case_config[15]));
        end
      end
    end
    note($sformatf("%s: %0d snapshots, worst tap centroid %.3f (model peak plus margin %.3f)", what, snapshots,
                   worst, bound));
    note($sformatf("%s: STEP %h to %h (model %h to %h)", what, step_low, step_high, case_config[14], case_config[15]));
  endtask

  // after a read: counters, sticky flags and taps against the model
  task automatic read_counters_check(input string what);
    logic [31:0] status;
    reg_expect(ADDR_SHORT_RUN_EDGES, 32'hFFFF_FFFF, case_config[7], {what, ": SHORT_RUN_EDGES"});
    reg_expect(ADDR_DROPPED_EDGES, 32'hFFFF_FFFF, case_config[8], {what, ": DROPPED_EDGES"});
    reg_read(ADDR_STATUS, status);
    check(status[ST_OVERFLOW] === 1'b0, $sformatf("%s: FIFO overflow flagged (STATUS %h)", what, status));
    check(status[ST_SATURATED] === case_config[9][0],
          $sformatf("%s: STATUS.acc_saturated %b, model %b", what, status[ST_SATURATED], case_config[9][0]));
    check(status[ST_REFUSED] === 1'b0, $sformatf("%s: a request was refused (STATUS %h)", what, status));
  endtask

  // throughput over the sustained part of the read
  task automatic read_figure(input string name);
    real bits;
    real cycles;
    bits = 4.0 * real'(det_window_nibble[1] - det_window_nibble[0]);
    cycles = real'(det_window_cycle[1] - det_window_cycle[0]);
    if (cycles <= 0.0) begin
      fail("no sustained detected stream to measure");
      return;
    end
    $display("FIGURE %s %.5f", name, bits / cycles);
    note($sformatf("%0.0f detected bits in %0.0f core cycles", bits, cycles));
  endtask

  // register reset values
  task automatic reset_values_check(input string what);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ": CTRL"});
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": STATUS"});
    reg_expect(ADDR_COMMAND, 32'hFFFF_FFFF, 32'h0, {what, ": COMMAND"});
    reg_expect(ADDR_SHORT_RUN_EDGES, 32'hFFFF_FFFF, 32'h0, {what, ": SHORT_RUN_EDGES"});
    reg_expect(ADDR_STEP, 32'hFFFF_FFFF, STEP_RESET, {what, ": STEP"});
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, STEP_RESET, {what, ": NOMINAL_STEP"});
    reg_expect(ADDR_LOOP_GAINS, 32'hFFFF_FFFF, LOOP_GAINS_RESET, {what, ": LOOP_GAINS"});
    reg_expect(ADDR_LMS_STEP, 32'hFFFF_FFFF, LMS_STEP_RESET, {what, ": LMS_STEP"});
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h0, {what, ": PAGE"});
    reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ": BIST_CTRL"});
    reg_expect(ADDR_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, {what, ": BIST_RESULT"});
    reg_expect(ADDR_DROPPED_EDGES, 32'hFFFF_FFFF, 32'h0, {what, ": DROPPED_EDGES"});
    for (int tap = 0; tap < MAX_TAPS; tap++) begin
      reg_expect(ADDR_TAP + 16'(tap), 32'hFFFF_FFFF, (tap == 5) ? MAIN_TAP_VALUE : 32'h0,
                 $sformatf("%s: TAP %0d", what, tap));
    end
  endtask

  // FIFO level after a reset: empty or one pair in passing
  task automatic fifo_quiet_check(input string what);
    logic [31:0] level;
    reg_read(ADDR_FIFO_LEVEL, level);
    check(level[3:0] <= 4'd1 && level[31:12] == 0 && level[7:4] == 0,
          $sformatf("%s: FIFO_LEVEL %h after reset", what, level));
  endtask

  // run 1: sustained read, M3
  // steady read of the workload, for the power window
  // The first quarter of the pairs is left to acquisition and to the taps' first convergence, as in
  // loop_watch. Adaptation and edge accumulation stay on to the last pair.
  task automatic read_window_figures();
    wait (adc_index >= adc_limit / 4);
    $display("FIGURE read_steady_start_ns %.1f", $realtime);
    wait (adc_index >= adc_limit);
    $display("FIGURE read_steady_end_ns %.1f", $realtime);
  endtask

  task automatic test_workload();
    int snapshots;
    load_read_case("workload");
    chip_reset(reset_min_ns * 2.0, 1'b1);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_start(case_total);
    fork
      read_window_figures();
    join_none
    note("M3: watching the tap centroid and STEP during the read");
    loop_watch("M3", snapshots);
    check(snapshots >= 3, "M3: fewer than 3 snapshots of the loop state");
    read_wait_end();
    det_check(case_nibbles - 32, "workload");
    read_figure("read_bits_per_cycle");
    if (det_window_cycle[1] > det_window_cycle[0]) begin
      check(4.0 * real'(det_window_nibble[1] - det_window_nibble[0]) >=
            0.999 * real'(det_window_cycle[1] - det_window_cycle[0]),
            "read throughput below 0.999 detected bits per core cycle");
    end
    taps_check("workload");
    read_counters_check("workload");
    note("swapping pages and reading every accumulator word");
    acc_swap("workload swap");
    reg_expect(ADDR_PAGE, 32'h1, 32'h1, "PAGE after the swap");
    acc_expect_model();
    acc_read_page(0, 1'b1);
    acc_compare("workload page");
    note("workload checks done");
  endtask

  // write-strategy table load into the shadow macro, both halves of the words a layer uses
  task automatic table_load(input int layer0, input logic [63:0] mask);
    logic [63:0] word;
    for (int index = 0; index < 256; index++) begin
      if (index / 128 == layer0) begin
        word = table_vector[index] ^ mask;
        reg_write(ADDR_TABLE + 16'(index * 2), word[31:0]);
        reg_write(ADDR_TABLE + 16'(index * 2 + 1), word[63:32]);
      end
    end
  endtask

  // code cells of the encoder stream: 0 outside a burst, 1 space ahead of the first mark, 2 from a table word
  task automatic write_cells(input int nibbles);
    int group;
    bit level;
    bit marked;
    bit gate_before;
    logic [4:0] nibble;
    group = -1;
    level = 1'b0;
    marked = 1'b0;
    gate_before = 1'b0;
    for (int bit_index = 0; bit_index < 4 * nibbles; bit_index++) begin
      nibble = enc_vector[bit_index / 4];
      if (!nibble[4]) begin
        cell_kind[bit_index] = 0;
        cell_group[bit_index] = -1;
        level = 1'b0;
        marked = 1'b0;
      end else begin
        if (!gate_before && bit_index % 4 == 0) begin
          level = 1'b0;
          marked = 1'b0;
        end
        if (nibble[3 - bit_index % 4]) begin
          level = ~level;
          if (level) begin
            group++;
            marked = 1'b1;
          end
        end
        cell_kind[bit_index] = marked ? 2 : 1;
        cell_group[bit_index] = marked ? group : -1;
      end
      if (bit_index % 4 == 3) begin
        gate_before = nibble[4];
      end
    end
  endtask

  task automatic table_swap(input string what);
    reg_write(ADDR_COMMAND, 32'h2);
    status_wait_clear(32'h1 << ST_TABLE_SWAP, 20, what);
  endtask

  // laser monitor entry sampled at a core edge, or -1
  function automatic int ld_entry_at(input longint unsigned target);
    longint offset;
    offset = longint'(target) - longint'(ld_cycle[0]);
    if (ld_count == 0 || offset < 0 || offset % 2 != 0 || offset / 2 >= longint'(ld_count)) begin
      return -1;
    end
    if (ld_cycle[offset / 2] != target) begin
      return -1;
    end
    return int'(offset / 2);
  endfunction

  // print the latency at which the first code other than read power appeared, for diagnosis
  task automatic write_latency_report(input int nibbles);
    int first_pair;
    int first_entry;
    logic [11:0] expected_pair;
    first_pair = -1;
    first_entry = -1;
    for (int pair = 0; pair < 2 * nibbles && first_pair < 0; pair++) begin
      expected_pair = {code_vector[pair / 2][23 - 12 * (pair % 2) -: 6],
                       code_vector[pair / 2][17 - 12 * (pair % 2) -: 6]};
      if (expected_pair != 12'h0) begin
        first_pair = pair;
      end
    end
    for (int entry = 0; entry < ld_count && first_entry < 0; entry++) begin
      if (ld_log[entry][11:0] != 12'h0) begin
        first_entry = entry;
      end
    end
    if (first_pair >= 0 && first_entry >= 0) begin
      note($sformatf("write: the first code other than read power came %0d core cycles after its enc_clk edge",
                     int'(ld_cycle[first_entry] + 1 - enc_start_cycle) - 2 - 2 * first_pair));
    end
  endtask

  // judge the codes of the stream during which the table was swapped
  task automatic write_swap_check(input int nibbles);
    logic [5:0] expected;
    logic [5:0] seen;
    int table_of_group [0:4*MAX_ENC-1];
    int table_now;
    int groups_first;
    int groups_second;
    int entry;
    int differ;
    longint unsigned target;
    differ = 0;
    entry = 0;
    table_now = 0;
    groups_first = 0;
    groups_second = 0;
    for (int bit_index = 0; bit_index < 4 * nibbles; bit_index++) begin
      table_of_group[bit_index] = -1;
    end
    for (int bit_index = 0; bit_index < 4 * nibbles && differ < 4; bit_index++) begin
      expected = code_vector[bit_index / 4][23 - 6 * (bit_index % 4) -: 6];
      target = enc_start_cycle + longint'(2 + 2 * (bit_index / 2) + WRITE_LATENCY - 1);
      while (entry < ld_count && ld_cycle[entry] < target) begin
        entry++;
      end
      if (entry >= ld_count || ld_cycle[entry] != target) begin
        fail($sformatf("table swap: no laser cycle for channel bit %0d", bit_index));
        return;
      end
      seen = (bit_index % 2 == 0) ? ld_log[entry][11:6] : ld_log[entry][5:0];
      if (cell_kind[bit_index] != 2) begin
        if (seen !== expected) begin
          differ++;
          $display("[%0t] %s: channel bit %0d outside a mark's word shows %h, model %h", $time, test_name,
                   bit_index, seen, expected);
        end
      end else begin
        if (seen === expected) begin
          table_now = 0;
        end else if (seen === (expected ^ 6'h2A)) begin
          table_now = 1;
        end else begin
          differ++;
          $display("[%0t] %s: channel bit %0d shows %h, model %h with either table", $time, test_name, bit_index,
                   seen, expected);
        end
        if (table_of_group[cell_group[bit_index]] < 0) begin
          table_of_group[cell_group[bit_index]] = table_now;
          if (table_now == 0) begin
            groups_first++;
            if (groups_second != 0) begin
              differ++;
              $display("[%0t] %s: mark at channel bit %0d uses the first table after the second", $time,
                       test_name, bit_index);
            end
          end else begin
            groups_second++;
          end
        end else if (table_of_group[cell_group[bit_index]] != table_now) begin
          differ++;
          $display("[%0t] %s: mark word at channel bit %0d mixes both tables", $time, test_name, bit_index);
        end
      end
    end
    note($sformatf("table swap under traffic: %0d marks with the first table, %0d with the second", groups_first,
                   groups_second));
    check(differ == 0, "table swap under traffic: codes differ from the model or marks mix tables");
    check(groups_first > 0 && groups_second > 0, "table swap under traffic: the swap did not fall inside the stream");
  endtask

  // run 2: write path, R6
  task automatic test_write();
    logic [31:0] config_words [0:31];
    logic [31:0] data;
    string path;
    int nibbles;
    int layer0;
    int first_seen;
    int last_seen;
    int differ;
    logic [11:0] expected_pair;
    real bits;
    real cycles;
    int write_level_seen;
    int pair_entry;
    case_dir = "tests/cases/write/";
    foreach (config_words[i]) begin
      config_words[i] = 32'h0;
    end
    path = {case_dir, "config.hex"};
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      return;
    end
    $readmemh(path, config_words);
    nibbles = int'(config_words[1]);
    if (nibbles > MAX_ENC || 2 * nibbles + 64 > MAX_LD) begin
      fail("write case larger than the bench's stores");
      return;
    end
    $readmemh({case_dir, "table.hex"}, table_vector);
    $readmemh({case_dir, "enc.hex"}, enc_vector, 0, nibbles - 1);
    $readmemh({case_dir, "codes.hex"}, code_vector, 0, nibbles - 1);
    layer0 = int'(config_words[0][5]);
    note($sformatf("write case: %0d nibbles, layer bit %0d", nibbles, layer0));
    enc_mode = ENC_IDLE;
    chip_reset(reset_min_ns * 2.0, 1'b1);
    note("loading the shadow table");
    table_load(layer0, 64'h0);
    for (int index = layer0 * 128; index < layer0 * 128 + 128; index += 37) begin
      reg_expect(ADDR_TABLE + 16'(index * 2), 32'hFFFF_FFFF, table_vector[index][31:0], "shadow table read-back");
      reg_expect(ADDR_TABLE + 16'(index * 2 + 1), 32'hFFFF_FFFF, table_vector[index][63:32],
                 "shadow table read-back");
    end
    reg_expect(ADDR_STATUS, 32'h1 << ST_TABLE_VALID, 32'h0, "table_valid before the first swap");
    table_swap("table swap");
    reg_expect(ADDR_STATUS, 32'h1 << ST_TABLE_VALID, 32'h1 << ST_TABLE_VALID, "table_valid after the swap");
    reg_expect(ADDR_PAGE, 32'h2, 32'h2, "PAGE.table after the swap");
    reg_write(ADDR_CTRL, (config_words[0] & 32'h60) | (32'h1 << CTRL_WRITE));
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, (config_words[0] & 32'h60) | (32'h1 << CTRL_WRITE), "CTRL write_enable");
    expect_not_refused("write enable with a valid table");
    ld_count = 0;
    ld_on = 1'b1;
    @(posedge enc_clk);
    enc_limit = nibbles;
    enc_index = 0;
    enc_mode = ENC_VECTOR;
    note("encoder stream started");
    wait (enc_index >= nibbles + 64);
    ld_on = 1'b0;
    enc_mode = ENC_IDLE;

    // judge every pair at the stated latency
    differ = 0;
    first_seen = -1;
    last_seen = -1;
    for (int entry = 0; entry < ld_count; entry++) begin
      if (ld_log[entry][12] !== 1'b1) begin
        fail($sformatf("ld_enable low during the write at laser cycle %0d", entry));
        break;
      end
    end
    for (int pair = 0; pair < 2 * nibbles; pair++) begin
      expected_pair = {code_vector[pair / 2][23 - 12 * (pair % 2) -: 6],
                       code_vector[pair / 2][17 - 12 * (pair % 2) -: 6]};
      pair_entry = ld_entry_at(enc_start_cycle + longint'(2 + 2 * pair + WRITE_LATENCY - 1));
      if (pair_entry < 0) begin
        differ++;
        if (differ <= 4) begin
          $display("[%0t] %s: no laser sample for pair %0d", $time, test_name, pair);
        end
      end else begin
        if (expected_pair != 12'h0) begin
          if (first_seen < 0) begin
            first_seen = pair_entry;
          end
          last_seen = pair_entry;
        end
        if (ld_log[pair_entry][11:0] !== expected_pair) begin
          differ++;
          if (differ <= 4) begin
            $display("[%0t] %s: pair %0d codes %h %h, model %h %h", $time, test_name, pair,
                     ld_log[pair_entry][11:6], ld_log[pair_entry][5:0], expected_pair[11:6], expected_pair[5:0]);
          end
        end
      end
    end
    if (differ != 0) begin
      write_latency_report(nibbles);
      fail($sformatf("write: %0d code pairs differ from the model at a latency of %0d", differ, WRITE_LATENCY));
    end
    if (first_seen < 0) begin
      fail("write: the model has no code other than read power");
      return;
    end
    note($sformatf("write: %0d pairs equal the model, each on the ld_clk edge %0d core cycles after its enc_clk edge",
                   2 * nibbles, WRITE_LATENCY));
    bits = 2.0 * real'(last_seen - first_seen + 1);
    cycles = real'(ld_cycle[last_seen] - ld_cycle[first_seen]) + 2.0;
    $display("FIGURE write_bits_per_cycle %.5f", bits / cycles);

    // table swap under traffic: each mark keeps one table, and the change happens once
    note("table swap under write traffic: loading the second table into the shadow macro");
    write_cells(nibbles);
    table_load(layer0, TABLE_MASK);
    ld_count = 0;
    ld_on = 1'b1;
    @(posedge enc_clk);
    enc_index = 0;
    enc_mode = ENC_VECTOR;
    wait (enc_index >= nibbles * 2 / 5);
    note("table swap under write traffic");
    table_swap("table swap under traffic");
    reg_expect(ADDR_PAGE, 32'h2, 32'h0, "PAGE.table after the swap under traffic");
    wait (enc_index >= nibbles + 64);
    ld_on = 1'b0;
    enc_mode = ENC_IDLE;
    write_swap_check(nibbles);

    // R6: reset in mid-mark
    note("R6: rst_n asserted in mid-mark");
    write_level_seen = 0;
    enc_limit = nibbles;
    enc_index = 0;
    enc_mode = ENC_VECTOR;
    while (write_level_seen == 0 && enc_index < nibbles) begin
      @(negedge ld_clk);
      if (ld_enable === 1'b1 && (ld_code0[5:4] == 2'd2 || ld_code1[5:4] == 2'd2)) begin
        write_level_seen = 1;
      end
    end
    if (write_level_seen == 0) begin
      fail("R6: no write-power code seen to reset in");
      return;
    end
    #2.0;
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    enc_mode = ENC_IDLE;
    ld_count = 0;
    ld_on = 1'b1;
    #(core_ns(3000.0));
    ld_on = 1'b0;
    check(ld_count > 100, "R6: ld_clk does not run after the reset");
    for (int entry = 0; entry < ld_count; entry++) begin
      if (ld_log[entry] !== 13'h0) begin
        fail($sformatf("R6: laser cycle %0d after reset shows enable %b codes %h %h", entry, ld_log[entry][12],
                       ld_log[entry][11:6], ld_log[entry][5:0]));
        break;
      end
    end
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "R6: CTRL after reset");
    reg_expect(ADDR_STATUS, 32'h1 << ST_TABLE_VALID, 32'h0, "R6: table_valid after reset");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
    expect_refused("R6: write enable without a valid table after reset");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "R6: CTRL after the refused write enable");
    check(ld_enable === 1'b0, "R6: ld_enable high after reset");
    note("write checks done");
  endtask

  // test clock periods, each entered and left 2 ns after a falling edge
  task automatic test_clock_periods(input int count);
    for (int i = 0; i < count; i++) begin
      #(TEST_PERIOD_NS / 2.0 - 2.0);
      test_clock = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clock = 1'b0;
      test_edge++;
      #2.0;
    end
  endtask

  // rst_n low for eight test clock periods; test_frame releases it
  task automatic test_reset_start();
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_clock_periods(8);
  endtask

  // SPI frame in capture mode, where the SPI domain takes every test clock edge as its SCLK
  // rst_n rises as spi_cs_n falls, 3 ns ahead of the first rising edge, so the frame starts on the
  // first edge after the reset whether or not test mode lets spi_cs_n clear the frame logic. MOSI
  // changes 2 ns after each rising edge, so a domain that took the falling edges would lose bit 0.
  task automatic test_frame(input int bits, input logic [127:0] mosi_word, input int tail,
                            output logic [127:0] miso_word);
    miso_word = '0;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[127];
    for (int i = 0; i < bits + tail; i++) begin
      #(TEST_PERIOD_NS / 2.0 - 2.0);
      if (i < bits) begin
        miso_word[127 - i] = spi_miso;
      end
      test_clock = 1'b1;
      #2.0;
      spi_mosi = (i + 1 < bits) ? mosi_word[126 - i] : 1'b0;
      #(TEST_PERIOD_NS / 2.0 - 2.0);
      test_clock = 1'b0;
      test_edge++;
      #2.0;
    end
    spi_cs_n = 1'b1;
  endtask

  // rising edges of one forwarded clock against the expected edges (every period-th from phase)
  task automatic test_edges_expect(input string what, input int seen [$], input int edges, input int period,
                                   input int phase);
    int expected [$];
    bit equal;
    for (int k = 0; k < edges; k++) begin
      if (k % period == phase) begin
        expected.push_back(k);
      end
    end
    equal = (seen.size() == expected.size());
    for (int i = 0; i < seen.size() && equal; i++) begin
      if (seen[i] != expected[i]) begin
        equal = 1'b0;
      end
    end
    if (!equal) begin
      fail($sformatf("%s: rises on test clock edges %p, expected %p", what, seen, expected));
    end
  endtask

  task automatic test_watch_start();
    ld_edges.delete();
    enc_edges.delete();
    det_edges.delete();
    ld_times.delete();
    enc_times.delete();
    test_edge = 0;
    test_watch = 1'b1;
  endtask

  // shift: group g takes only the edges of phase g, the counter starting from 0 at the first edge
  task automatic test_shift_check(input string what, input int edges);
    scan_en = 1'b1;
    test_watch_start();
    test_clock_periods(edges);
    test_watch = 1'b0;
    scan_en = 1'b0;
    test_edges_expect({what, ": ld_clk (clk_div2, group 2)"}, ld_edges, edges, 4, 2);
    test_edges_expect({what, ": enc_clk (clk_div4, group 3)"}, enc_edges, edges, 4, 3);
    test_edges_expect({what, ": det_clk (clk_div4, group 3)"}, det_edges, edges, 4, 3);
    for (int i = 0; i < ld_times.size() && i < enc_times.size(); i++) begin
      if (enc_times[i] - ld_times[i] < TEST_PERIOD_NS - 0.01 || enc_times[i] - ld_times[i] > TEST_PERIOD_NS + 0.01) begin
        fail($sformatf("%s: group 3 rises %.3f ns after group 2, %.1f expected", what, enc_times[i] - ld_times[i],
                       TEST_PERIOD_NS));
      end
      if (i > 0 && (ld_times[i] - ld_times[i - 1] < 4.0 * TEST_PERIOD_NS - 0.01 ||
                    ld_times[i] - ld_times[i - 1] > 4.0 * TEST_PERIOD_NS + 0.01)) begin
        fail($sformatf("%s: group 2 period %.3f ns in shift", what, ld_times[i] - ld_times[i - 1]));
      end
    end
  endtask

  // capture: every group takes every test clock edge
  task automatic test_capture_check(input string what, input int edges);
    test_watch_start();
    test_clock_periods(edges);
    test_watch = 1'b0;
    test_edges_expect({what, ": ld_clk"}, ld_edges, edges, 1, 0);
    test_edges_expect({what, ": enc_clk"}, enc_edges, edges, 1, 0);
    test_edges_expect({what, ": det_clk"}, det_edges, edges, 1, 0);
  endtask

  // test modes on the test clock, from power-up with clk never toggled
  task automatic test_modes();
    logic [127:0] miso_word;

    // read a counter right after a reset that no clock edge has passed
    // With test_mode high the tester drives the reset directly, so the first test clock edge after
    // rst_n rises already finds every register at its reset value.
    note("test mode: capture-mode read of SHORT_RUN_EDGES, first edge after a clockless reset");
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(reset_min_ns);
    test_edge = 0;
    test_frame(64, {SPI_READ, ADDR_SHORT_RUN_EDGES, 104'h0}, 8, miso_word);
    check(miso_word === '0, $sformatf("capture mode: SHORT_RUN_EDGES frame returned %h, 0 expected", miso_word));

    // check the forwarded clocks in capture and shift
    note("test mode: forwarded clocks in capture and shift");
    test_capture_check("capture", 8);
    test_shift_check("shift", 16);
    test_capture_check("capture after shift", 4);
    test_shift_check("shift again", 8);
    note($sformatf("test mode: group 2 and 3 edges in shift %.1f ns apart, each every %.1f ns", TEST_PERIOD_NS,
                   4.0 * TEST_PERIOD_NS));

    // read and write over SPI on the test clock
    // The SPI side leaves six SCLK periods of its eight turnaround periods to the core, and a local
    // register needs five (three to synchronize the request, two to decode), so a read of ID fits
    // even with SCLK at the core clock.
    note("test mode: capture-mode read of ID and write of a shadow table word");
    test_reset_start();
    test_frame(64, {SPI_READ, ADDR_ID, 104'h0}, 8, miso_word);
    check(miso_word[95:64] === ID_VALUE && miso_word[127:96] === 32'h0 && miso_word[63:0] === 64'h0,
          $sformatf("capture mode: ID frame returned %h", miso_word));
    test_reset_start();
    test_frame(56, {SPI_WRITE, ADDR_TABLE + 16'h0003, TEST_TABLE_WORD, 72'h0}, 24, miso_word);
    check(miso_word === '0, "capture mode: spi_miso not 0 during a write frame");

    // leave test mode in reset with the test clock low
    rst_n = 1'b0;
    #(reset_min_ns);
    test_mode = 1'b0;
    test_clock_on = 1'b0;
    note("test mode checks done");
  endtask

  // run 3: SPI and registers, R2
  task automatic test_spi();
    logic [127:0] miso_word;
    logic [31:0] data;
    logic [31:0] status;

    test_modes();

    // R2: read as the first transfer after reset
    note("R2: read as the first transfer after reset");
    adc_start(ADC_ZERO);
    rst_n = 1'b0;
    #(reset_min_ns * 2.0);
    rst_n = 1'b1;
    reset_watch = 1'b1;
    #(frame_after_reset_ns);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "R2: first read after reset");
    note("R2: write as the first transfer after reset");
    chip_reset(reset_min_ns, 1'b0);
    #(frame_after_reset_ns);
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_2345);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_2345, "R2: first write after reset");

    // Memory contents are kept over a reset, and PAGE.table is 0 after each one.
    reg_expect(ADDR_TABLE + 16'h0003, 32'hFFFF_FFFF, TEST_TABLE_WORD,
               "shadow table word written in capture mode, read after a functional reset");

    // start a frame as rst_n rises
    note("frame that starts as rst_n rises is ignored");
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_5555);
    #(8.0 * adc_period);
    adc_stop();
    #(core_ns(2000.0));
    reset_values_check("after reset");
    reg_expect(ADDR_FIFO_LEVEL, 32'hFFFF_F0F0, 32'h0, "FIFO_LEVEL after reset");

    // check each access type
    note("register access");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_refused("CTRL write with write_enable and no valid table");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "refused CTRL write changed CTRL");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_007D, "CTRL all writable bits");
    reg_write(ADDR_CTRL, 32'h0000_0054);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0054, "CTRL pattern");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0003_FFFF, "NOMINAL_STEP width");
    reg_write(ADDR_NOMINAL_STEP, 32'h0000_A5A5);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0000_A5A5, "NOMINAL_STEP pattern");
    reg_write(ADDR_NOMINAL_STEP, STEP_RESET);
    reg_write(ADDR_LOOP_GAINS, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOOP_GAINS, 32'hFFFF_FFFF, 32'h0000_00FF, "LOOP_GAINS width");
    reg_write(ADDR_LOOP_GAINS, 32'h0000_0093);
    reg_expect(ADDR_LOOP_GAINS, 32'hFFFF_FFFF, 32'h0000_0093, "LOOP_GAINS pattern");
    reg_write(ADDR_LOOP_GAINS, LOOP_GAINS_RESET);
    reg_write(ADDR_LMS_STEP, 32'hFFFF_FFFF);
    reg_expect(ADDR_LMS_STEP, 32'hFFFF_FFFF, 32'h0000_000F, "LMS_STEP width");
    reg_write(ADDR_LMS_STEP, 32'h0000_0006);
    reg_expect(ADDR_LMS_STEP, 32'hFFFF_FFFF, 32'h0000_0006, "LMS_STEP pattern");
    reg_write(ADDR_LMS_STEP, LMS_STEP_RESET);
    reg_write(ADDR_BIST_CTRL, 32'hFFFF_FEFF);
    reg_expect(ADDR_BIST_CTRL, 32'h0000_003F, 32'h0000_003F, "BIST_CTRL mask");
    reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFC0, 32'h0, "BIST_CTRL unused bits");
    reg_expect(ADDR_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL write without start");
    reg_write(ADDR_BIST_CTRL, 32'h0000_0015);
    reg_expect(ADDR_BIST_CTRL, 32'h0000_003F, 32'h0000_0015, "BIST_CTRL pattern");
    reg_write(ADDR_BIST_CTRL, 32'h0);

    // check the tap registers
    reg_write(ADDR_TAP + 16'd0, 32'h0007_FFFF);
    reg_expect(ADDR_TAP + 16'd0, 32'hFFFF_FFFF, 32'h0007_FFFF, "TAP 0 largest");
    reg_write(ADDR_TAP + 16'd0, 32'hFFF8_0000);
    reg_expect(ADDR_TAP + 16'd0, 32'hFFFF_FFFF, 32'hFFF8_0000, "TAP 0 smallest");
    reg_write(ADDR_TAP + 16'd1, 32'hFFFF_FFFF);
    reg_expect(ADDR_TAP + 16'd1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TAP 1 minus one");
    reg_write(ADDR_TAP + 16'd4, 32'h0001_2345);
    reg_expect(ADDR_TAP + 16'd6, 32'hFFFF_FFFF, 32'h0001_2345, "TAP 6 follows a write to TAP 4");
    reg_write(ADDR_TAP + 16'd6, 32'hFFFF_0F0F);
    reg_expect(ADDR_TAP + 16'd4, 32'hFFFF_FFFF, 32'hFFFF_0F0F, "TAP 4 follows a write to TAP 6");
    reg_write(ADDR_TAP + 16'd5, 32'h0000_1111);
    reg_expect(ADDR_TAP + 16'd5, 32'hFFFF_FFFF, MAIN_TAP_VALUE, "TAP 5 is read-only");
    reg_write(ADDR_TAP + 16'd15, 32'h0000_1111);
    reg_expect(ADDR_TAP + 16'd15, 32'hFFFF_FFFF, 32'h0, "TAP 15");
    for (int tap = 0; tap < MAX_TAPS; tap++) begin
      if (tap != 5) begin
        reg_write(ADDR_TAP + 16'(tap), 32'h0);
      end
    end

    // check that read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STEP, 32'h0);
    reg_write(ADDR_PAGE, 32'h3);
    reg_write(ADDR_BIST_RESULT, 32'hFFFF_FFFF);
    reg_write(ADDR_FIFO_LEVEL, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STEP, 32'hFFFF_FFFF, STEP_RESET, "STEP after a write");
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h0, "PAGE after a write");
    reg_expect(ADDR_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a write");
    reg_expect(ADDR_FIFO_LEVEL, 32'hFFFF_F0F0, 32'h0, "FIFO_LEVEL after a write");

    // check undefined addresses
    foreach (UNDEFINED_ADDRESSES[i]) begin
      reg_write(UNDEFINED_ADDRESSES[i], 32'hFFFF_FFFF);
      reg_expect(UNDEFINED_ADDRESSES[i], 32'hFFFF_FFFF, 32'h0,
                 $sformatf("undefined address %h", UNDEFINED_ADDRESSES[i]));
    end
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writes to read-only and undefined addresses");

    // clear STATUS.refused by W1C
    note("W1C of STATUS");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
    reg_expect(ADDR_STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "refused set");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "refused kept by a write of 0");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    reg_expect(ADDR_STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "refused kept by a write of other bits");
    reg_write(ADDR_STATUS, 32'h1 << ST_REFUSED);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "refused cleared by W1C");

    // clear fifo_overflow by W1C, and the edge counters by writes
    note("FIFO overflow, W1C, counter clears");
    reg_write(ADDR_NOMINAL_STEP, 32'h0000_8000);
    reg_write(ADDR_CTRL, (32'h1 << CTRL_READ) | (32'h1 << CTRL_EDGE));
    adc_start(ADC_RANDOM);
    #(core_ns(20000.0));
    reg_expect(ADDR_STATUS, 32'h1 << ST_OVERFLOW, 32'h1 << ST_OVERFLOW, "overflow at half-rate step");
    adc_stop();
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_NOMINAL_STEP, STEP_RESET);
    reg_write(ADDR_STATUS, 32'h1 << ST_REFUSED);
    reg_expect(ADDR_STATUS, 32'h1 << ST_OVERFLOW, 32'h1 << ST_OVERFLOW, "overflow kept by W1C of another bit");
    reg_write(ADDR_STATUS, 32'h1 << ST_OVERFLOW);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "overflow cleared by W1C");
    reg_read(ADDR_SHORT_RUN_EDGES, data);
    note($sformatf("SHORT_RUN_EDGES after random input: %0d", data));
    reg_write(ADDR_SHORT_RUN_EDGES, 32'h0);
    reg_expect(ADDR_SHORT_RUN_EDGES, 32'hFFFF_FFFF, 32'h0, "SHORT_RUN_EDGES cleared by a write");
    reg_write(ADDR_DROPPED_EDGES, 32'hFFFF_FFFF);
    reg_expect(ADDR_DROPPED_EDGES, 32'hFFFF_FFFF, 32'h0, "DROPPED_EDGES after a write");

    // restart the FIFO_LEVEL maximum by a read
    reg_read(ADDR_FIFO_LEVEL, data);
    reg_expect(ADDR_FIFO_LEVEL, 32'hFFFF_FFFF, 32'h0, "FIFO_LEVEL after its clearing read");

    // R2: send back-to-back frames, each run once
    note("R2: back-to-back frames");
    reg_write(ADDR_COMMAND, 32'h2);
    reg_write(ADDR_COMMAND, 32'h2);
    reg_write(ADDR_COMMAND, 32'h2);
    #(core_ns(2000.0));
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h2, "R2: three back-to-back table swaps");
    expect_not_refused("R2: back-to-back table swaps");
    reg_write(ADDR_COMMAND, 32'h1);
    #(core_ns(2000.0));
    reg_write(ADDR_COMMAND, 32'h1);
    #(core_ns(2000.0));
    reg_write(ADDR_COMMAND, 32'h1);
    status_wait_clear(32'h1 << ST_ACC_SWAP, 20, "R2: accumulator swaps");
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h3, "R2: three accumulator swaps");
    expect_not_refused("R2: accumulator swaps");
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_1111);
    reg_write(ADDR_LOOP_GAINS, 32'h0000_0022);
    reg_write(ADDR_LMS_STEP, 32'h0000_0003);
    reg_write(ADDR_TAP + 16'd0, 32'h0000_0444);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_1111, "R2: back-to-back write 1");
    reg_expect(ADDR_LOOP_GAINS, 32'hFFFF_FFFF, 32'h0000_0022, "R2: back-to-back write 2");
    reg_expect(ADDR_LMS_STEP, 32'hFFFF_FFFF, 32'h0000_0003, "R2: back-to-back write 3");
    reg_expect(ADDR_TAP + 16'd0, 32'hFFFF_FFFF, 32'h0000_0444, "R2: back-to-back write 4");

    // R2: read each word in the frame right behind its write, locally and through the table unit
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_LMS_STEP, 32'(4 + i));
      reg_expect(ADDR_LMS_STEP, 32'hFFFF_FFFF, 32'(4 + i), "R2: read in the frame behind a write");
      reg_write(ADDR_TABLE + 16'(7 + 2 * i), 32'hC0DE_0000 | 32'(i));
      reg_expect(ADDR_TABLE + 16'(7 + 2 * i), 32'hFFFF_FFFF, 32'hC0DE_0000 | 32'(i),
                 "R2: table read in the frame behind its write");
    end
    reg_write(ADDR_LMS_STEP, 32'h0000_0003);

    // R2: cut frames short
    note("R2: frames cut short");
    foreach (CUT_LENGTHS[i]) begin
      spi_frame(CUT_LENGTHS[i], {SPI_WRITE, ADDR_NOMINAL_STEP, 32'h0000_9999, 72'h0}, miso_word);
      spi_frame(CUT_LENGTHS[i], {SPI_WRITE, ADDR_COMMAND, 32'h0000_0003, 72'h0}, miso_word);
      spi_frame(CUT_LENGTHS[i], {SPI_WRITE, ADDR_STATUS, 32'h0000_0007, 72'h0}, miso_word);
    end
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_1111, "R2: cut write frames");
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h3, "R2: cut swap frames");
    spi_frame(30, {SPI_READ, ADDR_ID, 104'h0}, miso_word);
    spi_frame(40, {SPI_READ, ADDR_ID, 104'h0}, miso_word);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read after cut read frames");
    spi_frame(64, {SPI_WRITE, ADDR_NOMINAL_STEP, 32'h0001_7777, 8'hFF, 64'h0}, miso_word);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_7777, "write with extra bits");
    spi_frame(80, {SPI_READ, ADDR_NOMINAL_STEP, 104'h0}, miso_word);
    check(miso_word[95:64] === 32'h0001_7777 && miso_word[127:96] === 32'h0 && miso_word[63:48] === 16'h0,
          $sformatf("read with extra bits returned %h", miso_word));

    // send other commands, which are ignored
    note("other commands");
    foreach (OTHER_COMMANDS[i]) begin
      spi_frame(64, {OTHER_COMMANDS[i], ADDR_NOMINAL_STEP, 32'h0000_4444, 72'h0}, miso_word);
      check(miso_word === '0, $sformatf("command %h drove spi_miso", OTHER_COMMANDS[i]));
    end
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_7777, "other commands ignored");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the SPI checks");

    // send a frame while rst_n is low, which is dropped whole
    note("frame during reset");
    rst_n = 1'b0;
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_3333);
    rst_n = 1'b1;
    #(frame_after_reset_ns);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, STEP_RESET, "frame during rst_n low");
    note("SPI checks done");
  endtask

  // run 4: swaps under traffic (M2), refused read while a swap is busy (case 5), reset while reading (case 4)
  task automatic test_swap();
    int split;
    logic [31:0] data;
    logic [31:0] status;
    int layer;

    // M2: the swap falls early, inside the model's edge list, so both pages can be split exactly
    load_read_case("workload");
    layer = int'(case_config[0][6:5]);
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    wait (adc_index >= case_total / 10);
    note("M2: page swap under traffic");
    acc_swap("M2 swap under traffic");
    reg_expect(ADDR_PAGE, 32'h1, 32'h1, "M2: PAGE after the swap");
    read_wait_end();
    det_check(case_nibbles - 32, "M2 read");
    note("M2: reading the page filled before the swap");
    acc_read_page(layer, 1'b0);
    split = 0;
    for (int bin = 0; bin < 128; bin++) begin
      split += int'(read_page[128 + bin]) + int'(read_page[384 + bin]);
    end
    note($sformatf("M2: the first %0d edges went to the first page", split));
    if (split < 100 || split > case_edges) begin
      fail($sformatf("M2: %0d edges in the first page, outside 100 to %0d", split, case_edges));
    end else begin
      acc_from_edges(0, split);
      acc_compare("M2 first page");
      for (int word = 0; word < 512; word++) begin
        first_page[word] = expected_page[word];
      end
      acc_swap("M2 second swap");
      reg_expect(ADDR_PAGE, 32'h1, 32'h0, "M2: PAGE after the second swap");
      note("M2: reading the page filled after the swap");
      acc_read_page(layer, 1'b0);
      for (int word = 0; word < 512; word++) begin
        expected_page[word] = acc_vector[word] - first_page[word];
      end
      acc_compare("M2 second page");
    end

    // case 5: keep the swap busy with dense edges from a 2T mark, 3T space pattern
    note("case 5: accumulator read while a swap is busy");
    chip_reset(reset_min_ns * 2.0, 1'b1);
    reg_write(ADDR_CTRL, (32'h1 << CTRL_READ) | (32'h1 << CTRL_EDGE));
    det_count = 0;
    det_ones = 0;
    det_compare = 1'b0;
    det_on = 1'b1;
    adc_pattern_runs(3, 2);
    adc_start(ADC_PATTERN);
    #(core_ns(5000.0));
    note($sformatf("case 5: %0d transitions in %0d detected bits of a 2T mark, 3T space pattern", det_ones,
                   4 * det_count));
    reg_write(ADDR_COMMAND, 32'h1);
    reg_read(ADDR_ACC + 16'h080, data);
    reg_read(ADDR_STATUS, status);
    note($sformatf("case 5: STATUS %h after the read, acc_swap_busy %b", status, status[ST_ACC_SWAP]));
    check(status[ST_REFUSED] === 1'b1,
          $sformatf("case 5: read about 1.3 us after a swap under dense updates not refused (STATUS %h)", status));
    check(data === 32'h0, $sformatf("case 5: refused read returned %h", data));
    status_clear();
    adc_stop();
    status_wait_clear(32'h1 << ST_ACC_SWAP, 20, "case 5: swap after traffic stopped");
    reg_read(ADDR_ACC + 16'h080, data);
    expect_not_refused("case 5: read after the swap");
    reg_write(ADDR_CTRL, 32'h0);

    // case 4: fill a page, reset while reading, read again
    note("case 4: reset during a read");
    load_read_case("short");
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    wait (adc_index >= case_total / 2);
    det_on = 1'b0;
    chip_reset(reset_min_ns, 1'b1);
    reset_values_check("case 4: after reset");
    read_start(case_total);
    read_wait_end();
    det_check(case_nibbles - 32, "case 4 read");
    read_counters_check("case 4");
    acc_swap("case 4 swap");
    acc_read_page(int'(case_config[0][6:5]), 1'b0);
    acc_expect_model();
    acc_compare("case 4 page");
    note("swap checks done");
  endtask

  // BIST run to completion
  task automatic bist_run(input logic [5:0] mask, input string what);
    logic [31:0] result;
    int polls;
    reg_write(ADDR_BIST_CTRL, 32'h100 | 32'(mask));
    reg_read(ADDR_BIST_RESULT, result);
    check(result[9] === 1'b1, $sformatf("%s: BIST not busy after its start (BIST_RESULT %h)", what, result));
    check(result[8] === 1'b0, $sformatf("%s: BIST done while the new run is busy (BIST_RESULT %h)", what, result));
    reg_expect(ADDR_STATUS, 32'h1 << ST_BIST, 32'h1 << ST_BIST, {what, ": STATUS.bist_busy"});
    polls = 0;
    while (result[9] !== 1'b0 && polls < 200) begin
      reg_read(ADDR_BIST_RESULT, result);
      polls++;
    end
    check(result[9] === 1'b0, $sformatf("%s: BIST still busy", what));
    check(result[8] === 1'b1, $sformatf("%s: BIST not done (BIST_RESULT %h)", what, result));
    check(result[5:0] === 6'h0, $sformatf("%s: BIST failures %b", what, result[5:0]));
    note($sformatf("%s: BIST_RESULT %h after %0d polls", what, result, polls));
  endtask

  // one request during BIST; false if BIST had ended before it could be judged
  task automatic bist_refusal(input int kind, output bit judged);
    logic [31:0] data;
    logic [31:0] status;
    status_clear();
    case (kind)
      0: reg_write(ADDR_CTRL, 32'h1 << CTRL_READ);
      1: reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
      2: reg_write(ADDR_COMMAND, 32'h1);
      3: reg_write(ADDR_COMMAND, 32'h2);
      4: reg_read(ADDR_ACC + 16'h011, data);
      5: reg_read(ADDR_TABLE + 16'h003, data);
      6: reg_write(ADDR_TABLE + 16'h003, 32'h1234_5678);
      7: reg_write(ADDR_TAP + 16'd2, 32'h0000_1000);
      default: reg_write(ADDR_BIST_CTRL, 32'h13F);
    endcase
    reg_read(ADDR_STATUS, status);
    judged = status[ST_BIST];
    if (judged) begin
      check(status[ST_REFUSED] === 1'b1, $sformatf("case 2: request %0d during BIST not refused (STATUS %h)", kind,
                                                 status));
      if (kind == 4 || kind == 5) begin
        check(data === 32'h0, $sformatf("case 2: refused read %0d returned %h", kind, data));
      end
    end
  endtask

  // BIST start; returns the core cycle of its last rising SCLK edge once the frame has ended
  task automatic bist_start_frame(input logic [5:0] mask, output longint unsigned last_edge);
    fork
      reg_write(ADDR_BIST_CTRL, 32'h100 | 32'(mask));
      begin
        repeat (56) @(posedge spi_sclk);
        last_edge = cycle;
      end
    join
  endtask

  // BIST_RESULT read from just after the edge of a given core cycle; returns the core cycle of the
  // rising SCLK edge that completes its address
  task automatic bist_result_read_at(input longint unsigned frame_cycle, output logic [31:0] result,
                                     output longint unsigned address_edge);
    result = 32'hx;
    address_edge = 0;
    if (cycle >= frame_cycle) begin
      fail($sformatf("BIST length: read wanted in cycle %0d, already in cycle %0d", frame_cycle, cycle));
      return;
    end
    wait (cycle == frame_cycle);
    #1.0;
    fork
      reg_read(ADDR_BIST_RESULT, result);
      begin
        repeat (24) @(posedge spi_sclk);
        address_edge = cycle;
      end
    join
  endtask

  // One BIST run read once, with the read's address complete a given number of core cycles after
  // the start's last bit; ended is true when that read shows the run over
  task automatic bist_length_probe(input logic [5:0] mask, input int distance, input int read_lead,
                                   output bit ended);
    longint unsigned start_edge;
    longint unsigned address_edge;
    logic [31:0] result;
    int polls;
    bist_start_frame(mask, start_edge);
    bist_result_read_at(start_edge + longint'(distance - read_lead), result, address_edge);
    check(address_edge == start_edge + longint'(distance),
          $sformatf("BIST length: read %0d cycles after the start, %0d wanted", address_edge - start_edge, distance));
    ended = (result[9] === 1'b0);
    check(result[9:8] === (ended ? 2'b01 : 2'b10) && result[5:0] === 6'h0,
          $sformatf("BIST length: BIST_RESULT %h %0d cycles after a start on memories %b", result, distance, mask));

    // poll BIST_RESULT to the end, then wait out the clear after it
    polls = 0;
    while (result[9] !== 1'b0 && polls < 200) begin
      reg_read(ADDR_BIST_RESULT, result);
      polls++;
    end
    check(result === 32'h100, $sformatf("BIST length: BIST_RESULT %h at the end of the run", result));
    status_wait_clear((32'h1 << ST_BIST) | (32'h1 << ST_ACC_INIT), 20, "BIST length: clear after the run");
  endtask

  // Length of a run: one memory found to the cycle, then all six checked on either side of their end
  // The distance, from the start's last bit to the read's last address bit, at which a read first
  // sees a run over is the run's length plus the difference of the two crossings into the core. The
  // interface gives no cycle figure for either crossing, so one memory is held only to the search
  // window, and six memories exactly to five memories' cycles more.
  task automatic bist_length_check();
    longint unsigned frame_cycle;
    longint unsigned address_edge;
    logic [31:0] result;
    int read_lead;
    int low;
    int high;
    int middle;
    int one_memory;
    int all_memories;
    bit ended;

    note("BIST length: cycles from the start to the end of a run");
    frame_cycle = cycle + 4;
    bist_result_read_at(frame_cycle, result, address_edge);
    read_lead = int'(address_edge - frame_cycle);

    low = BIST_MEMORY_CYCLES + 1 - BIST_END_WINDOW;
    high = BIST_MEMORY_CYCLES + 1 + BIST_END_WINDOW;
    bist_length_probe(6'h01, low, read_lead, ended);
    check(!ended, $sformatf("BIST length: one memory over within %0d cycles", low));
    bist_length_probe(6'h01, high, read_lead, ended);
    check(ended, $sformatf("BIST length: one memory still busy after %0d cycles", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      bist_length_probe(6'h01, middle, read_lead, ended);
      if (ended) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    one_memory = high;
    note($sformatf("BIST length: one memory seen over from %0d cycles after the start, the run lasting %0d",
                   one_memory, BIST_MEMORY_CYCLES + 1));

    // each further memory adds exactly one memory's cycles
    all_memories = one_memory + 5 * BIST_MEMORY_CYCLES;
    bist_length_probe(6'h3F, all_memories - 1, read_lead, ended);
    check(!ended, $sformatf("BIST length: six memories seen over %0d cycles after the start, from %0d expected",
                            all_memories - 1, all_memories));
    bist_length_probe(6'h3F, all_memories, read_lead, ended);
    check(ended, $sformatf("BIST length: six memories still busy %0d cycles after the start", all_memories));
    note($sformatf("BIST length: six memories judged at %0d cycles after the start, the run lasting %0d",
                   all_memories, 6 * BIST_MEMORY_CYCLES + 1));
  endtask

  // both halves of every step-th shadow table word from first to last
  task automatic table_words_expect(input int first, input int last, input int step, input logic [31:0] value,
                                    input string what);
    for (int index = first; index <= last; index += step) begin
      for (int half = 0; half < 2; half++) begin
        reg_expect(ADDR_TABLE + 16'(index * 2 + half), 32'hFFFF_FFFF, value,
                   $sformatf("%s, word %0d half %0d", what, index, half));
      end
    end
  endtask

  // every BIST_BIN_STEP-th bin of the idle accumulator page, in all four memories
  task automatic acc_words_expect(input logic [31:0] value, input string what);
    for (int memory = 0; memory < 4; memory++) begin
      for (int bin = BIST_BIN; bin < 128; bin += BIST_BIN_STEP) begin
        reg_expect(ADDR_ACC + 16'(memory * 128 + bin), 32'hFFFF_FFFF, value,
                   $sformatf("%s, memory %0d bin %0d", what, memory, bin));
      end
    end
  endtask

  // run 5: BIST, refusals, case 2
  task automatic test_bist();
    bit judged;
    int kind;
    int runs;
    logic [31:0] data;
    longint unsigned start_edge;

    chip_reset(reset_min_ns * 2.0, 1'b1);

    // fill the words read back below, in both table macros, and one accumulator page ahead of BIST
    note("words in both table macros and in an accumulator page ahead of BIST");
    for (int word = 0; word < 2 * MARCH_WORDS; word++) begin
      if ((word / 2) % BIST_INDEX_STEP == 0) begin
        reg_write(ADDR_TABLE + 16'(word), 32'hA5A5_0000 | 32'(word));
      end
    end
    table_swap("table swap ahead of BIST");
    for (int word = 0; word < 2 * MARCH_WORDS; word++) begin
      if ((word / 2) % BIST_INDEX_STEP == 0) begin
        reg_write(ADDR_TABLE + 16'(word), 32'h5A5A_0000 | 32'(word));
      end
    end
    reg_write(ADDR_CTRL, (32'h1 << CTRL_READ) | (32'h1 << CTRL_EDGE));
    adc_pattern_runs(3, 2);
    adc_start(ADC_PATTERN);
    #(core_ns(5000.0));
    adc_stop();
    reg_write(ADDR_CTRL, 32'h0);
    acc_swap("accumulator swap ahead of BIST");
    for (int memory = 1; memory < 4; memory += 2) begin
      reg_read(ADDR_ACC + 16'(memory * 128 + BIST_BIN), data);
      check(data != 32'h0, $sformatf("no edges counted in memory %0d bin %0d ahead of BIST", memory, BIST_BIN));
    end

    note("BIST on all six memories");
    bist_run(6'h3F, "BIST all");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after BIST");

    // March C- ends with every word read as 0, so the words written above are gone
    table_words_expect(0, MARCH_WORDS - 1, BIST_INDEX_STEP, 32'h0, "shadow table macro after a March C- run");
    table_swap("table swap after BIST");
    table_words_expect(0, MARCH_WORDS - 1, BIST_INDEX_STEP, 32'h0, "other table macro after a March C- run");

    // The clear after BIST covers only the active page, so the idle page shows the march's zeros.
    status_wait_clear(32'h1 << ST_ACC_INIT, 20, "accumulator clear after BIST");
    acc_words_expect(32'h0, "idle accumulator page after a March C- run");
    acc_swap("accumulator swap after BIST");
    acc_words_expect(32'h0, "accumulator page cleared after BIST, after a swap");
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h0, "PAGE after the swaps around BIST");

    bist_length_check();

    note("BIST start refused while a path is enabled");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_READ);
    reg_write(ADDR_BIST_CTRL, 32'h13F);
    expect_refused("BIST start with read_enable");
    reg_expect(ADDR_BIST_RESULT, 32'h200, 32'h0, "BIST_RESULT after a refused start");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_TABLE + 16'h000, 32'h0);
    table_swap("table swap for write enable");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
    expect_not_refused("write enable after a table load");
    reg_write(ADDR_BIST_CTRL, 32'h13F);
    expect_refused("BIST start with write_enable");
    reg_expect(ADDR_BIST_RESULT, 32'h200, 32'h0, "BIST_RESULT after a refused start");
    reg_write(ADDR_CTRL, 32'h0);

    note("case 2: requests during BIST are refused");
    reg_write(ADDR_TAP + 16'd2, 32'h0000_0555);
    kind = 0;
    runs = 0;
    while (kind < 9 && runs < 6) begin
      reg_write(ADDR_BIST_CTRL, 32'h13F);
      runs++;
      judged = 1'b1;
      while (judged && kind < 9) begin
        bist_refusal(kind, judged);
        if (judged) begin
          kind++;
        end
      end
    end
    check(kind == 9, "case 2: BIST runs too short to judge every request");

    // a refused read leaves nothing behind once STATUS.refused is cleared, whatever the frame parity
    note("case 2: refused reads, then STATUS cleared");
    reg_write(ADDR_BIST_CTRL, 32'h13F);
    for (int round = 0; round < 2; round++) begin
      reg_read(ADDR_ACC + 16'h022, data);
      reg_write(ADDR_STATUS, 32'h1 << ST_REFUSED);
      reg_expect(ADDR_STATUS, 32'h1 << ST_REFUSED, 32'h0, "case 2: STATUS.refused after its clear");
      if (round == 0) begin
        reg_read(ADDR_ID, data);
      end
    end
    status_wait_clear(32'h1 << ST_BIST, 200, "case 2: BIST end");
    reg_expect(ADDR_BIST_RESULT, 32'h33F, 32'h100, "case 2: BIST result");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "case 2: CTRL after refused enables");
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h2, "case 2: PAGE after refused swaps");
    reg_expect(ADDR_TAP + 16'd2, 32'hFFFF_FFFF, 32'h0000_0555, "case 2: tap after a refused write");
    reg_expect(ADDR_STATUS, 32'h1 << ST_TABLE_VALID, 32'h0, "case 2: table_valid after BIST");

    note("case 2: write enable refused until a new table is swapped in");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
    expect_refused("case 2: write enable after BIST");
    table_swap("case 2: swap without a new table");
    reg_expect(ADDR_STATUS, 32'h1 << ST_TABLE_VALID, 32'h0, "case 2: table_valid after a swap without a load");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
    expect_refused("case 2: write enable after a swap without a load");
    reg_write(ADDR_TABLE + 16'h001, 32'h0000_0010);
    reg_expect(ADDR_TABLE + 16'h001, 32'hFFFF_FFFF, 32'h0000_0010, "case 2: shadow write after BIST");
    table_swap("case 2: swap of the new table");
    reg_expect(ADDR_STATUS, 32'h1 << ST_TABLE_VALID, 32'h1 << ST_TABLE_VALID, "case 2: table_valid after the load");
    reg_write(ADDR_CTRL, 32'h1 << CTRL_WRITE);
    expect_not_refused("case 2: write enable with the new table");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1 << CTRL_WRITE, "case 2: CTRL write_enable");
    reg_write(ADDR_CTRL, 32'h0);

    note("BIST on single memories");
    for (int memory = 0; memory < 6; memory++) begin
      bist_run(6'(1 << memory), $sformatf("BIST memory %0d", memory));
    end
    reg_read(ADDR_STATUS, data);
    check(data[ST_ACC_INIT] === 1'b0 && data[ST_REFUSED] === 1'b0, $sformatf("STATUS %h after BIST runs", data));

    // A reset stops a run, and the memory keeps what the march has written so far. Halfway through
    // up r1 w0 the lower words of table macro 1 hold 0 again and the upper words still 1.
    note("BIST on table macro 1 cut by reset halfway through its third element");
    bist_start_frame(6'h20, start_edge);
    wait (cycle == start_edge + BIST_CUT_CYCLES);
    chip_reset(reset_min_ns, 1'b1);
    reg_expect(ADDR_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a run cut by reset");
    reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h0, "PAGE after a run cut by reset");
    table_words_expect(0, 2 * BIST_INDEX_STEP, BIST_INDEX_STEP, 32'h0, "table macro 1 cut in up r1 w0, lower words");
    table_words_expect(3 * BIST_INDEX_STEP, MARCH_WORDS - 1, BIST_INDEX_STEP, 32'hFFFF_FFFF,
                       "table macro 1 cut in up r1 w0, upper words");
    note("BIST checks done");
  endtask

  // rst_n at a chosen time after a reference point, at minimum length
  task automatic pulse_reset_at(input real delay_ns);
    #(delay_ns);
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
  endtask

  // short read of the first pairs of the loaded case, detected stream only
  task automatic short_read_check(input int pairs, input string what);
    read_start(pairs);
    read_wait_end();
    if (det_errors != 0) begin
      fail($sformatf("%s: detected stream differs from the model from nibble %0d", what, det_first_error));
    end
    if (det_count < pairs / 2 - 40) begin
      fail($sformatf("%s: only %0d nibbles for %0d pairs", what, det_count, pairs));
    end
    det_on = 1'b0;
  endtask

  // run 6: resets
  task automatic test_reset();
    logic [127:0] miso_word;
    logic [31:0] data;
    real offset;
    int phase_count;

    load_read_case("short");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // reach a random start state, then reset at minimum length
    note($sformatf("random start state, seed %0d", seed));
    chip_reset(reset_min_ns, 1'b1);
    reg_write(ADDR_NOMINAL_STEP, 32'h0000_C000 + ($urandom % 32'h8000));
    reg_write(ADDR_LOOP_GAINS, $urandom % 256);
    reg_write(ADDR_LMS_STEP, $urandom % 16);
    reg_write(ADDR_TAP + 16'($urandom % 5), $urandom);
    reg_write(ADDR_TABLE + 16'($urandom % 512), $urandom);
    reg_write(ADDR_COMMAND, 32'h2);
    reg_write(ADDR_CTRL, 32'h7F & $urandom);
    reg_write(ADDR_COMMAND, 32'h1 + ($urandom % 2));
    adc_start(ADC_RANDOM);
    enc_pattern_length = 4;
    enc_pattern[0] = 5'h18;
    enc_pattern[1] = 5'h14;
    enc_pattern[2] = 5'h12;
    enc_pattern[3] = 5'h11;
    enc_index = 0;
    enc_mode = ENC_PATTERN;
    #(core_ns(1000.0 + real'($urandom % 5000)));
    pulse_reset_at(0.0);
    enc_mode = ENC_IDLE;
    #(8.0 * adc_period);
    adc_stop();
    #(core_ns(2000.0));
    reset_values_check("random start state");
    fifo_quiet_check("random start state");
    short_read_check(1500, "read after the random-state reset");

    // reset in mid-traffic, then access in the first cycle after it
    note("rst_n in mid-traffic, access right after it");
    chip_reset(reset_min_ns, 1'b1);
    read_start(case_total);
    wait (adc_index >= case_total / 3);
    det_on = 1'b0;
    pulse_reset_at(0.0);
    #(frame_after_reset_ns);
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_0101);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_0101, "write right after rst_n in traffic");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_n in traffic");
    adc_stop();
    #(core_ns(2000.0));
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n in traffic");
    fifo_quiet_check("rst_n in traffic");
    chip_reset(reset_min_ns, 1'b1);
    short_read_check(1500, "read after rst_n in traffic");

    // cut frames with spi_cs_n in mid-traffic
    note("spi_cs_n cutting frames in mid-traffic");
    chip_reset(reset_min_ns, 1'b1);
    read_start(case_total);
    for (int cut = 0; cut < 6; cut++) begin
      spi_frame(50 + cut, {SPI_WRITE, ADDR_CTRL, 32'h0, 72'h0}, miso_word);
      reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, case_config[0], "CTRL after a cut frame in traffic");
    end
    read_wait_end();
    det_check(case_nibbles - 32, "read with cut frames");

    // pulse rst_n inside the minimum spi_cs_n high time
    note("rst_n and spi_cs_n at their minimum lengths together");
    chip_reset(reset_min_ns, 1'b1);
    reg_write(ADDR_LMS_STEP, 32'h0000_0005);
    spi_cs_n = 1'b0;
    for (int i = 0; i < 20; i++) begin
      spi_mosi = i[0];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    #10.0;
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    #(CS_GAP_NS - reset_min_ns - 10.0);
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_0202);
    reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, 32'h0001_0202, "write after both minimum resets");
    reg_expect(ADDR_LMS_STEP, 32'hFFFF_FFFF, LMS_STEP_RESET, "LMS_STEP after the minimum reset");

    // reset with adc_clk stopped
    note("rst_n while adc_clk is stopped");
    for (int extra = 0; extra < 2; extra++) begin
      chip_reset(reset_min_ns, 1'b1);
      reg_write(ADDR_CTRL, 32'h1 << CTRL_READ);
      adc_start(ADC_RANDOM);
      #(real'(37 + extra) * adc_period);
      adc_stop();
      rst_n = 1'b0;
      #(reset_min_ns);
      rst_n = 1'b1;
      #(core_ns(2000.0));
      reg_expect(ADDR_FIFO_LEVEL, 32'hFFFF_FFFF, 32'h0, "FIFO_LEVEL after a reset with adc_clk stopped");
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a reset with adc_clk stopped");

      // The ADC domain leaves reset only on adc_clk edges, so clock it before the read.
      adc_start(ADC_ZERO);
      #(8.0 * adc_period);
      short_read_check(400, "read after a reset with adc_clk stopped");
    end

    // step rst_n over the SPI request crossing
    note("rst_n stepped over the SPI request crossing");
    phase_count = 0;
    for (offset = 0.0; offset < 12.0 * clk_period; offset += clk_period / 2.0) begin
      chip_reset(reset_min_ns, 1'b0);
      #(frame_after_reset_ns + core_ns(200.0));
      reg_write(ADDR_NOMINAL_STEP, 32'h0001_0303);
      spi_cs_n = 1'b0;
      for (int i = 0; i < 56; i++) begin
        spi_mosi = (i < 8) ? SPI_WRITE[7 - i] : (i < 24) ? ADDR_COMMAND[23 - i] : ((i == 54) ? 1'b1 : 1'b0);
        #(SPI_HALF_NS);
        spi_sclk = 1'b1;
        if (i < 55) begin
          #(SPI_HALF_NS);
          spi_sclk = 1'b0;
        end
      end
      if (offset < SPI_HALF_NS) begin
        #(offset);
      end else begin
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
        #(offset - SPI_HALF_NS);
      end
      spi_cs_n = 1'b1;
      spi_sclk = 1'b0;
      rst_n = 1'b0;
      #(reset_min_ns);
      rst_n = 1'b1;
      #(frame_after_reset_ns);
      reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h0, $sformatf("PAGE after rst_n %.1f ns into a swap request", offset));
      reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, STEP_RESET, "NOMINAL_STEP after a reset in the crossing");
      reg_write(ADDR_COMMAND, 32'h2);
      #(core_ns(1000.0));
      reg_expect(ADDR_PAGE, 32'hFFFF_FFFF, 32'h2, "one table swap after a reset in the crossing");
      reg_expect(ADDR_STATUS, 32'h1 << ST_REFUSED, 32'h0, "STATUS.refused after a reset in the crossing");
      phase_count++;
    end
    note($sformatf("%0d reset phases over the SPI request crossing", phase_count));

    // step rst_n over the SPI response crossing
    note("rst_n stepped over the SPI response crossing");
    for (offset = 0.0; offset < 10.0 * clk_period; offset += clk_period / 2.0) begin
      chip_reset(reset_min_ns, 1'b0);
      #(frame_after_reset_ns + core_ns(200.0));
      spi_cs_n = 1'b0;
      for (int i = 0; i < 24; i++) begin
        spi_mosi = (i < 8) ? SPI_READ[7 - i] : ADDR_ID[23 - i];
        #(SPI_HALF_NS);
        spi_sclk = 1'b1;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
      spi_mosi = 1'b0;
      #(offset);
      spi_cs_n = 1'b1;
      rst_n = 1'b0;
      #(reset_min_ns);
      rst_n = 1'b1;
      #(frame_after_reset_ns);
      reg_expect(ADDR_NOMINAL_STEP, 32'hFFFF_FFFF, STEP_RESET,
                 $sformatf("read after rst_n %.1f ns into a read response", offset));
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a reset in the response crossing");
    end

    // step rst_n over an ADC FIFO write
    note("rst_n stepped over the ADC FIFO crossing");
    phase_count = 0;
    for (offset = 0.0; offset < adc_period + 4.0 * clk_period; offset += clk_period / 2.0) begin
      chip_reset(reset_min_ns, 1'b1);
      reg_write(ADDR_CTRL, 32'h1 << CTRL_READ);
      adc_start(ADC_RANDOM);
      #(50.0 * adc_period);
      @(posedge adc_clk);
      pulse_reset_at(offset);
      note($sformatf("rst_n fell %.1f ns after an adc_clk edge", offset));
      #(8.0 * adc_period);
      adc_stop();
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("STATUS after rst_n %.1f ns into a FIFO write", offset));
      fifo_quiet_check("reset in a FIFO write");
      short_read_check(400, $sformatf("read after rst_n %.1f ns into a FIFO write", offset));
      phase_count++;
    end
    note($sformatf("%0d reset phases over the ADC FIFO crossing", phase_count));
    note("reset checks done");
  endtask

  // runs 7 and 8: R1, ADC clock offset over a sustained read
  task automatic test_offset(input string name);
    logic [31:0] status;
    logic [31:0] level;
    load_read_case(name);
    note($sformatf("R1: adc_clk period %.4f ns (%.0f ppm)", adc_period, adc_ppm));
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    while (!(adc_idle && adc_index >= adc_limit)) begin
      reg_read(ADDR_FIFO_LEVEL, level);
      if (level[11:8] > 4'd6) begin
        fail($sformatf("R1: FIFO highest level %0d", level[11:8]));
      end
      #(core_ns(20000.0));
    end
    read_wait_end();
    det_check(case_nibbles - 32, "R1 read");
    read_figure("read_bits_per_cycle_offset");
    reg_read(ADDR_STATUS, status);
    check(status[ST_OVERFLOW] === 1'b0, "R1: FIFO overflow");
    taps_check("R1");
    read_counters_check("R1");
    note("R1 checks done");
  endtask

  // run 9: case 1, channel bits faster than the core clock
  task automatic test_overflow();
    logic [31:0] status;
    logic [31:0] level;
    logic [31:0] level_after;
    logic [31:0] step;
    int odd_levels;
    chip_reset(reset_min_ns * 2.0, 1'b1);
    note("case 1: channel bits faster than the core takes them");
    reg_write(ADDR_NOMINAL_STEP, 32'h0000_F000);
    reg_write(ADDR_CTRL, (32'h1 << CTRL_READ) | (32'h1 << CTRL_EDGE) | (32'h1 << CTRL_ADAPT));
    adc_start(ADC_RANDOM);
    #(core_ns(20000.0));
    reg_read(ADDR_STATUS, status);
    check(status[ST_OVERFLOW] === 1'b1, $sformatf("case 1: overflow not flagged (STATUS %h)", status));
    reg_read(ADDR_FIFO_LEVEL, level);
    note($sformatf("case 1: FIFO_LEVEL %h", level));
    check(level[11:8] >= 4'd5 && level[11:8] <= 4'd8, $sformatf("case 1: highest FIFO level %0d while overflowing",
                                                                 level[11:8]));
    check(level[3:0] >= 4'd3 && level[3:0] <= 4'd8, $sformatf("case 1: FIFO level %0d while overflowing", level[3:0]));
    reg_read(ADDR_STEP, step);
    check(step === 32'h0000_F000, $sformatf("case 1: STEP %h with the loop off", step));
    reg_write(ADDR_STATUS, 32'h1 << ST_OVERFLOW);
    reg_expect(ADDR_STATUS, 32'h1 << ST_OVERFLOW, 32'h1 << ST_OVERFLOW, "case 1: overflow flagged again");

    note("case 1: the loop steers back below the core rate");
    reg_write(ADDR_NOMINAL_STEP, 32'h0001_2000);
    #(core_ns(5000.0));
    reg_write(ADDR_STATUS, 32'h1 << ST_OVERFLOW);
    #(core_ns(10000.0));
    reg_expect(ADDR_STATUS, 32'h1 << ST_OVERFLOW, 32'h0, "case 1: no overflow below the core rate");
    reg_read(ADDR_FIFO_LEVEL, level);
    reg_read(ADDR_FIFO_LEVEL, level);
    check(level[11:8] <= 4'd3, $sformatf("case 1: FIFO_LEVEL %h below the core rate", level));
    reg_expect(ADDR_STEP, 32'hFFFF_FFFF, 32'h0001_2000, "case 1: STEP with the loop off");
    adc_stop();
    reg_write(ADDR_CTRL, 32'h0);

    note("case 1: overflow with the loop on");
    reg_write(ADDR_NOMINAL_STEP, 32'h0000_E000);
    reg_write(ADDR_CTRL, (32'h1 << CTRL_READ) | (32'h1 << CTRL_LOOP));
    adc_start(ADC_RANDOM);
    #(core_ns(20000.0));
    reg_read(ADDR_STATUS, status);
    check(status[ST_OVERFLOW] === 1'b1, $sformatf("case 1: overflow with the loop on not flagged (STATUS %h)", status));
    reg_read(ADDR_STEP, step);
    check(step >= 32'h0000_8000 && step <= 32'h0001_FFFF, $sformatf("case 1: STEP %h out of its range", step));
    adc_stop();
    reg_write(ADDR_CTRL, 32'h0);

    // FIFO_LEVEL maximum while the FIFO drains
    // With adc_clk stopped the level can only fall, so the highest level since a read is the level
    // that read returned. The clock stops 40 ns or more before the last address bit, so every
    // written pair shows in the level before the read is performed, and at half a sample per
    // channel bit the FIFO drains one pair every four cycles while the read is performed. The stop
    // is stepped by half a core cycle, so the read falls on each cycle of several levels.
    note("case 1: FIFO_LEVEL maximum while the FIFO drains");
    reg_write(ADDR_NOMINAL_STEP, 32'h0000_8000);
    reg_write(ADDR_CTRL, 32'h1 << CTRL_READ);
    odd_levels = 0;
    for (int offset = 0; offset < DRAIN_OFFSETS; offset++) begin
      adc_start(ADC_RANDOM);
      #(core_ns(1000.0));
      fork
        reg_read(ADDR_FIFO_LEVEL, level);
        begin
          #(SPI_HALF_NS + 46.0 * SPI_HALF_NS - core_ns(40.0) - real'(offset) * clk_period / 2.0);
          adc_running = 1'b0;
        end
      join
      wait (adc_idle);
      reg_read(ADDR_FIFO_LEVEL, level_after);
      if (level[0]) begin
        odd_levels++;
      end
      if (level_after[11:8] != level[3:0] || level_after[3:0] != 4'd0) begin
        fail($sformatf("case 1: FIFO_LEVEL %h after a read that found level %0d while draining", level_after,
                       level[3:0]));
      end
    end
    note($sformatf("case 1: %0d drain reads, %0d of them at an odd level", DRAIN_OFFSETS, odd_levels));
    check(odd_levels >= 4, "case 1: too few drain reads at an odd level");
    reg_write(ADDR_CTRL, 32'h0);
    note("overflow checks done");
  endtask

  // run 10: R5, dropout
  task automatic test_dropout();
    logic [31:0] data;
    load_read_case("dropout");
    check(case_config[7] > 0, "R5: the dropout case has no short-run edges");
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    read_wait_end();
    det_check(case_nibbles - 32, "R5 read");
    read_counters_check("R5");
    reg_read(ADDR_SHORT_RUN_EDGES, data);
    note($sformatf("R5: SHORT_RUN_EDGES %0d, model %0d", data, case_config[7]));
    taps_check("R5");
    acc_swap("R5 swap");
    acc_read_page(int'(case_config[0][6:5]), 1'b0);
    acc_expect_model();
    acc_compare("R5 page");
    note("dropout checks done");
  endtask

  // run 11: M4, saturation
  task automatic test_saturate();
    logic [31:0] status;
    load_read_case("saturate");
    check(case_config[9][0] === 1'b1, "M4: the saturation case does not saturate");
    note("M4: no register preloads a bin, so the case drives one bin to the limit");
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    read_wait_end();
    det_check(case_nibbles - 32, "M4 read");
    read_counters_check("M4");
    reg_write(ADDR_STATUS, 32'h1 << ST_SATURATED);
    reg_expect(ADDR_STATUS, 32'h1 << ST_SATURATED, 32'h0, "M4: acc_saturated cleared by W1C");
    acc_swap("M4 swap");
    acc_read_page(int'(case_config[0][6:5]), 1'b0);
    acc_expect_model();
    acc_compare("M4 page");
    note("saturation checks done");
  endtask

  // run 12: case 3, long run with both loops adapting
  task automatic test_longrun();
    int snapshots;
    load_read_case("longrun");
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    note("case 3: watching the tap centroid and STEP");
    loop_watch("case 3", snapshots);
    check(snapshots >= 5, "case 3: fewer than 5 snapshots of the loop state");
    read_wait_end();
    det_check(case_nibbles - 32, "case 3 read");
    taps_check("case 3");
    read_counters_check("case 3");
    note("long-run checks done");
  endtask

  // run any read case by name, for diagnosis
  task automatic test_case();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "short";
    end
    load_read_case(name);
    chip_reset(reset_min_ns * 2.0, 1'b1);
    read_start(case_total);
    read_wait_end();
    det_check(case_nibbles - 32, name);
    read_counters_check(name);
    if (case_taps > 0) begin
      taps_check(name);
    end
    acc_swap("case swap");
    acc_read_page(int'(case_config[0][6:5]), 1'b0);
    acc_expect_model();
    acc_compare({name, " page"});
  endtask

  // watchdog
  // The default limit is given at the 7.272 ns core clock and follows the run's period.
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 8000.0 * core_period() / CLK_PERIOD_NS;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %.0f us", limit_us));
    $finish;
  end

  // main sequence
  initial begin
    errors = 0;
    keep_going = $test$plusargs("keep_going");
    cycle = 0;
    adc_running = 1'b0;
    adc_idle = 1'b1;
    adc_mode = ADC_ZERO;
    adc_index = 0;
    adc_limit = 0;
    adc_constant = 16'h0;
    det_on = 1'b0;
    det_compare = 1'b0;
    det_count = 0;
    det_errors = 0;
    det_ones = 0;
    enc_mode = ENC_IDLE;
    enc_index = 0;
    enc_limit = 0;
    enc_pattern_length = 1;
    ld_on = 1'b0;
    ld_count = 0;
    reset_watch = 1'b0;
    rst_n = 1'b1;
    ports_at_rest();
    test_watch = 1'b0;
    test_edge = 0;
    test_clock = 1'b0;
    if (!$value$plusargs("case_root=%s", case_root)) begin
      case_root = "tests/cases/";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note("start");

    // set the clocks of the run
    // The ADC clock keeps its ratio to the core clock, half the core rate as the specification rounds
    // both periods, and runs 1000 ppm fast or slow in the R1 runs. The minimum reset covers four ADC
    // clock periods. The core leaves reset two clk edges after rst_n rises, so a frame may start after
    // three.
    clk_period = core_period();
    case (test_name)
      "r1_fast": adc_ppm = 1000.0;
      "r1_slow": adc_ppm = -1000.0;
      default:   adc_ppm = 0.0;
    endcase
    adc_period = core_ns(ADC_PERIOD_NS) / (1.0 + adc_ppm * 1.0e-6);
    reset_min_ns = core_ns(RESET_MIN_NS);
    frame_after_reset_ns = 3.0 * clk_period + 1.0;
    note($sformatf("clocks: core period %.3f ns, ADC period %.4f ns", clk_period, adc_period));

    // The SPI run starts in test mode, on the test clock, which must not rise before its first check.
    // rst_n then falls with no clock running, so it must fall from a known 1 for every clear to act,
    // with test_mode already high so that each clear follows rst_n directly.
    test_clock_on = (test_name == "spi");
    test_mode = (test_name == "spi");
    #1.0;
    rst_n = 1'b0;
    #99.0;
    case (test_name)
      "workload": test_workload();
      "write":    test_write();
      "spi":      test_spi();
      "swap":     test_swap();
      "bist":     test_bist();
      "reset":    test_reset();
      "r1_fast":  test_offset("r1_fast");
      "r1_slow":  test_offset("r1_slow");
      "overflow": test_overflow();
      "dropout":  test_dropout();
      "saturate": test_saturate();
      "longrun":  test_longrun();
      "case":     test_case();
      default:    fail({"unknown test ", test_name});
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
