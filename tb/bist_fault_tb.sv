// BIST fault testbench

`timescale 1ns/1ps

module bist_fault_tb;

  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h000B;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h000C;
  localparam logic [5:0]  ALL_MEMORIES     = 6'h3F;
  // Word and bit come as defines, because a force takes constant selects only
  localparam int          WORD             = `BIST_FAULT_WORD;
  localparam int          BIT              = `BIST_FAULT_BIT;
  localparam string MEMORY_NAMES [0:5] = '{"leading-edge sums", "leading-edge counts", "trailing-edge sums",
                                           "trailing-edge counts", "table macro 0", "table macro 1"};
  localparam string INSTANCES [0:5] = '{"u_core.u_acc_lead_sum", "u_core.u_acc_lead_count",
                                        "u_core.u_acc_trail_sum", "u_core.u_acc_trail_count",
                                        "u_core.u_table0", "u_core.u_table1"};

  // The top-level testbench runs its BIST test on the netlist under it.
  persimmon_tb bench ();

  int         fault_memory;
  int         expect_memory;
  bit         fault_value;
  string      fault_site;
  string      fault_text;
  bit         fault_missing;
  bit         value_given;
  logic       fault_bit;
  logic [5:0] expected_fail;
  string      text;

  // Hold one bit stuck in the chosen memory for the whole run
  // The storage site forces bit BIT of word WORD in the model's array, so the BIST writes into
  // the word and reads it back through the macro. The pin site forces bit BIT of the macro's
  // read data output. The paths are the flat instance names of the final netlist and the arrays
  // of the kit's functional models. A memory given as "none" or left out is not forced, or not
  // expected to fail.
  initial begin
    fault_memory = -1;
    if ($value$plusargs("fault_memory=%s", text) && text != "none") begin
      fault_memory = text.atoi();
    end
    expect_memory = fault_memory;
    if ($value$plusargs("expect_memory=%s", text)) begin
      expect_memory = (text == "none") ? -1 : text.atoi();
    end
    text = "";
    void'($value$plusargs("fault_value=%s", text));
    value_given = (text == "0" || text == "1");
    fault_value = (text == "1");
    if (!$value$plusargs("fault_site=%s", fault_site)) begin
      fault_site = "storage";
    end
    expected_fail = (expect_memory >= 0 && expect_memory < 6) ? 6'(1 << expect_memory) : 6'h0;

    fault_bit = 1'bx;
    if (fault_site == "storage") begin
      fault_text = $sformatf("storage word %0d bit %0d", WORD, BIT);
      case (fault_memory)
        0: begin
          force bench.dut.\u_core.u_acc_lead_sum.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_lead_sum.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT];
        end
        1: begin
          force bench.dut.\u_core.u_acc_lead_count.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_lead_count.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT];
        end
        2: begin
          force bench.dut.\u_core.u_acc_trail_sum.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_trail_sum.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT];
        end
        3: begin
          force bench.dut.\u_core.u_acc_trail_count.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_trail_count.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[WORD][BIT];
        end
        4: begin
          force bench.dut.\u_core.u_table0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_table0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT];
        end
        5: begin
          force bench.dut.\u_core.u_table1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_table1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[WORD][BIT];
        end
        default: ;
      endcase
    end else if (fault_site == "pin") begin
      fault_text = $sformatf("read pin A_DOUT[%0d]", BIT);
      case (fault_memory)
        0: begin
          force bench.dut.\u_core.u_acc_lead_sum.u_macro .A_DOUT[BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_lead_sum.u_macro .A_DOUT[BIT];
        end
        1: begin
          force bench.dut.\u_core.u_acc_lead_count.u_macro .A_DOUT[BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_lead_count.u_macro .A_DOUT[BIT];
        end
        2: begin
          force bench.dut.\u_core.u_acc_trail_sum.u_macro .A_DOUT[BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_trail_sum.u_macro .A_DOUT[BIT];
        end
        3: begin
          force bench.dut.\u_core.u_acc_trail_count.u_macro .A_DOUT[BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_acc_trail_count.u_macro .A_DOUT[BIT];
        end
        4: begin
          force bench.dut.\u_core.u_table0.u_macro .A_DOUT[BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_table0.u_macro .A_DOUT[BIT];
        end
        5: begin
          force bench.dut.\u_core.u_table1.u_macro .A_DOUT[BIT] = fault_value;
          fault_bit = bench.dut.\u_core.u_table1.u_macro .A_DOUT[BIT];
        end
        default: ;
      endcase
    end else begin
      fault_text = {"unknown site ", fault_site};
    end

    // Read the bit back, because a force on a word or bit outside the array holds nothing
    fault_missing = (fault_memory >= 0) && (!value_given || fault_bit !== fault_value);
    if (fault_memory >= 0 && fault_memory < 6) begin
      $display("BIST fault: memory %0d (%s, %s), %s stuck at %0d, reads %b", fault_memory, MEMORY_NAMES[fault_memory],
               INSTANCES[fault_memory], fault_text, fault_value, fault_bit);
    end else if (fault_memory >= 0) begin
      $display("BIST fault: memory %0d does not exist", fault_memory);
    end else begin
      $display("BIST fault: none forced");
    end
    if (fault_memory >= 0 && !value_given) begin
      $display("BIST fault: fault_value must be 0 or 1");
    end else if (fault_missing) begin
      $display("BIST fault: the forced bit does not hold %0d, so the force reaches no bit", fault_value);
    end
    $display("BIST fault: expected failing memories %b", expected_fail);
  end

  // run watch
  bit          run_started;
  bit          run_busy;
  logic [5:0]  run_mask;
  int          runs = 0;
  int          mismatches = 0;
  logic [5:0]  single_runs = 6'h0;
  bit          all_run = 1'b0;
  logic [31:0] all_result;
  logic [31:0] single_results [0:5];

  // frame watch on the SPI pins
  int          frame_bits;
  logic [63:0] mosi_shift;
  logic [63:0] miso_shift;
  logic        miso_bit;

  // Take each frame bit at the rising SCLK edge, as the chip and the bench do
  // MISO changes after a rising edge, so the bit that the bench takes is the one held in the low phase.
  always @(negedge bench.spi_cs_n) begin
    frame_bits = 0;
    miso_bit = bench.spi_miso;
  end

  always @(negedge bench.spi_sclk) begin
    miso_bit = bench.spi_miso;
  end

  always @(posedge bench.spi_sclk) begin
    if (bench.spi_cs_n === 1'b0) begin
      mosi_shift = {mosi_shift[62:0], bench.spi_mosi};
      miso_shift = {miso_shift[62:0], miso_bit};
      frame_bits++;
    end
  end

  // Follow each BIST run through the frames that start it and poll it
  // A run counts once a BIST_RESULT read shows it busy, so refused starts are never judged.
  always @(posedge bench.spi_cs_n) begin
    if (frame_bits == 56 && mosi_shift[55:48] == 8'h02 && mosi_shift[47:32] == ADDR_BIST_CTRL && mosi_shift[8] &&
        !run_busy) begin
      run_started = 1'b1;
      run_mask = mosi_shift[5:0];
    end

    if (frame_bits == 64 && mosi_shift[63:56] == 8'h03 && mosi_shift[55:40] == ADDR_BIST_RESULT) begin
      if (run_started && miso_shift[9] === 1'b1) begin
        run_started = 1'b0;
        run_busy = 1'b1;
      end else if (run_busy && miso_shift[9] === 1'b0) begin
        run_busy = 1'b0;
        judge_run(run_mask, miso_shift[31:0]);
      end
    end
  end

  // Compare one run's failing memories with the fault
  task automatic judge_run(input logic [5:0] mask, input logic [31:0] result);
    logic [5:0] expected;
    bit match;
    expected = mask & expected_fail;
    match = (result[8] === 1'b1) && (result[5:0] === expected);
    runs++;
    if (!match) begin
      mismatches++;
    end
    if (mask == ALL_MEMORIES) begin
      all_run = 1'b1;
      all_result = result;
    end
    for (int memory = 0; memory < 6; memory++) begin
      if (mask == 6'(1 << memory)) begin
        single_runs[memory] = 1'b1;
        single_results[memory] = result;
      end
    end
    $display("BIST fault: run %0d at %0t, memories %b, BIST_RESULT %h, failing %b, expected %b, %s", runs, $time,
             mask, result, result[5:0], expected, match ? "as expected" : "MISMATCH");
    for (int memory = 0; memory < 6; memory++) begin
      if (mask[memory]) begin
        $display("BIST fault:   memory %0d (%s) %s", memory, MEMORY_NAMES[memory],
                 result[memory] === 1'b1 ? "fails" : "passes");
      end
    end
  endtask

  // Give the verdict when the bench ends
  // The line names the fault, the all-memory result and each single-memory result in memory order.
  final begin
    string results;
    string fault;
    results = all_run ? $sformatf("all six %h, alone", all_result[11:0]) : "all six none, alone";
    for (int memory = 0; memory < 6; memory++) begin
      results = {results, single_runs[memory] ? $sformatf(" %h", single_results[memory][11:0]) : " none"};
    end
    if (fault_memory >= 0 && fault_memory < 6) begin
      fault = $sformatf("memory %0d (%s), %s stuck at %0d", fault_memory, INSTANCES[fault_memory], fault_text,
                        fault_value);
    end else begin
      fault = "no fault";
    end
    if (mismatches == 0 && !fault_missing && all_run && single_runs == ALL_MEMORIES) begin
      $display("BIST FAULT PASS: %s, expected %b, %s, %0d runs", fault, expected_fail, results, runs);
    end else begin
      $display("BIST FAULT FAIL: %s, expected %b, %s, %0d runs, %0d mismatches%s", fault, expected_fail, results,
               runs, mismatches, !fault_missing ? "" : value_given ? ", force reaches no bit" : ", no stuck value");
    end
  end

endmodule
