// Scan shift and capture testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int GROUPS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_WATCHES = 8192;
  localparam real TEST_HALF_NS = 5.0;

  `include "persimmon_ports.svh"

  // Start in test mode with reset low and the functional inputs at rest
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    adc_clk = 1'b0;
    ports_at_rest();
    test_mode = 1'b1;
  end

  always #(TEST_HALF_NS) clk = !clk;

  int   length [GROUPS];
  bit   inversion [GROUPS];
  int   longest;
  bit   pattern [GROUPS][2 * MAX_LENGTH];
  logic captured [GROUPS][MAX_LENGTH];

  int   watch_count;
  int   watch_chain [MAX_WATCHES];
  int   watch_position [MAX_WATCHES];
  int   watch_kind [MAX_WATCHES];
  int   watch_a [MAX_WATCHES];
  int   watch_b [MAX_WATCHES];
  int   watch_flip [MAX_WATCHES];

  int   errors = 0;
  logic [3:0] last_out;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("SCAN FAIL %t: %s", $realtime, message);
    end
  endtask

  // Read the chain lengths and the capture watch list
  task automatic read_inputs(input string folder);
    int handle;
    int fields;
    handle = $fopen({folder, "/chains.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL no chain file in %s", folder);
    end
    longest = 0;
    for (int group = 0; group < GROUPS; group++) begin
      int flip;
      fields = $fscanf(handle, "%d %d\n", length[group], flip);
      if (fields != 2 || length[group] < 1 || length[group] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL bad chain line %0d", group);
      end
      inversion[group] = flip[0];
      if (length[group] > longest) begin
        longest = length[group];
      end
    end
    $fclose(handle);

    handle = $fopen({folder, "/watch.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL no watch file in %s", folder);
    end
    watch_count = 0;
    while (!$feof(handle) && watch_count < MAX_WATCHES) begin
      fields = $fscanf(handle, "%d %d %d %d %d %d\n", watch_chain[watch_count],
                       watch_position[watch_count], watch_kind[watch_count],
                       watch_a[watch_count], watch_b[watch_count], watch_flip[watch_count]);
      if (fields == 6) begin
        watch_count++;
      end else if (fields > 0) begin
        $fatal(1, "SCAN FAIL bad watch line %0d", watch_count + 1);
      end
    end
    $fclose(handle);
  endtask

  // Check that only the group of an edge moves its scan output
  task automatic check_stagger(input int group_of_edge);
    for (int group = 0; group < GROUPS; group++) begin
      if (scan_out[group] !== last_out[group] && group != group_of_edge && scan_en) begin
        fail($sformatf("scan_out[%0d] moved on an edge of group %0d", group, group_of_edge));
      end
    end
    last_out = scan_out;
  endtask

  // Watch the memories' enables on every test clock edge while the chains shift
  // A macro enable that is high or unknown on a shift edge would read or write the memory.
  int   memory_edges = 0;
  int   memory_enabled = 0;
  logic [15:0] memory_enable;

  assign memory_enable = {
    dut.\u_core.u_acc_lead_sum.u_macro .A_MEN, dut.\u_core.u_acc_lead_sum.u_macro .A_BIST_MEN, dut.\u_core.u_acc_lead_sum.u_macro .B_MEN,
    dut.\u_core.u_acc_lead_count.u_macro .A_MEN, dut.\u_core.u_acc_lead_count.u_macro .A_BIST_MEN, dut.\u_core.u_acc_lead_count.u_macro .B_MEN,
    dut.\u_core.u_acc_trail_sum.u_macro .A_MEN, dut.\u_core.u_acc_trail_sum.u_macro .A_BIST_MEN, dut.\u_core.u_acc_trail_sum.u_macro .B_MEN,
    dut.\u_core.u_acc_trail_count.u_macro .A_MEN, dut.\u_core.u_acc_trail_count.u_macro .A_BIST_MEN, dut.\u_core.u_acc_trail_count.u_macro .B_MEN,
    dut.\u_core.u_table0.u_macro .A_MEN, dut.\u_core.u_table0.u_macro .A_BIST_MEN,
    dut.\u_core.u_table1.u_macro .A_MEN, dut.\u_core.u_table1.u_macro .A_BIST_MEN
  };

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b1) begin
      memory_edges++;
      if (memory_enable !== 16'b0) begin
        memory_enabled++;
        if (memory_enabled <= 4) begin
          $display("Scan: memory enables %b on a shift edge at %t", memory_enable, $realtime);
        end
      end
    end
  end

  // Run one shift period: four test clocks, one edge for each group in turn
  task automatic shift_period();
    for (int group = 0; group < GROUPS; group++) begin
      @(posedge clk);
      @(negedge clk);
      check_stagger(group);
    end
  endtask

  initial begin
    string folder;
    int    seed;
    int    period_count;
    int    mismatches [GROUPS];
    int    unknown [GROUPS];
    int    unloaded [GROUPS];
    int    captured_unknown;
    int    watch_errors;
    int    shown;
    string activity_file;
    int    activity_periods;

    if (!$value$plusargs("scan_dir=%s", folder)) begin
      folder = "build/dft/scan_shift";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $timeformat(-9, 0, " ns", 10);
    if (!$value$plusargs("activity_vcd=%s", activity_file)) begin
      activity_file = "";
    end
    if (!$value$plusargs("activity_periods=%d", activity_periods)) begin
      activity_periods = 64;
    end
    read_inputs(folder);
    for (int group = 0; group < GROUPS; group++) begin
      $display("Scan: chain %0d length %0d", group, length[group]);
    end
    $display("Scan: %0d flops with a known capture value", watch_count);

    // Draw the pattern
    void'($urandom(seed));
    for (int group = 0; group < GROUPS; group++) begin
      for (int index = 0; index < 2 * MAX_LENGTH; index++) begin
        pattern[group][index] = $urandom_range(0, 1);
      end
      mismatches[group] = 0;
      unknown[group] = 0;
      unloaded[group] = 0;
    end

    // Reset in test mode, which clears the phase counter and every flop
    @(negedge clk);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift a random load through every chain, twice the longest length
    $display("Scan: shifting %0d periods of 40 ns", 2 * longest);
    scan_en = 1'b1;
    last_out = scan_out;
    period_count = 2 * longest;
    for (int index = 0; index < period_count; index++) begin
      for (int group = 0; group < GROUPS; group++) begin
        scan_in[group] = pattern[group][index];
      end

      // Record the chip's nets over a window of a full random load, for the activity
      if (activity_file != "" && index == longest) begin
        $display("Scan: recording %0d shift periods of activity from %t", activity_periods, $realtime);
        $dumpfile(activity_file);
        $dumpvars(1, dut);
      end
      if (activity_file != "" && index == longest + activity_periods) begin
        $dumpoff;
        $dumpflush;
      end
      shift_period();

      // Compare each scan output with the bit shifted in a chain length earlier
      // Flops without a reset stay unknown until the pattern has passed them.
      for (int group = 0; group < GROUPS; group++) begin
        int first;
        first = index - length[group] + 1;
        if (first < 0) begin
          if ($isunknown(scan_out[group])) begin
            unloaded[group]++;
          end
        end else if ($isunknown(scan_out[group])) begin
          unknown[group]++;
          fail($sformatf("scan_out[%0d] unknown after shift %0d", group, index));
        end else begin
          if (scan_out[group] !== (pattern[group][first] ^ inversion[group])) begin
            mismatches[group]++;
            fail($sformatf("chain %0d: bit %0d out as %b after shift %0d", group, first,
                           scan_out[group], index));
          end
        end
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      $display("Scan: chain %0d delivered %0d bits after %0d shifts, %0d mismatches, %0d unknown (%0d unknown ahead of the pattern)",
               group, period_count - length[group] + 1, length[group], mismatches[group],
               unknown[group], unloaded[group]);
    end

    // Capture with one aligned edge
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    last_out = scan_out;
    $display("Scan: captured, shifting out");

    // Shift the captured values out, the last flop first
    captured_unknown = 0;
    for (int index = 0; index < longest; index++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (index < length[group]) begin
          captured[group][length[group] - 1 - index] = scan_out[group];
          if ($isunknown(scan_out[group])) begin
            captured_unknown++;
          end
        end
        scan_in[group] = 1'b0;
      end
      shift_period();
    end

    // Compare the known flops with the values they must have captured
    watch_errors = 0;
    for (int watch = 0; watch < watch_count; watch++) begin
      logic expected;
      logic observed;
      int   source_group;
      int   source_position;
      if (watch_kind[watch] == 0) begin
        expected = watch_a[watch][0];
      end else begin
        source_group = watch_a[watch];
        source_position = watch_b[watch];
        expected = pattern[source_group][period_count - 1 - source_position] ^ watch_flip[watch][0];
      end
      observed = captured[watch_chain[watch]][watch_position[watch]];
      if (observed !== expected) begin
        watch_errors++;
        fail($sformatf("chain %0d position %0d captured %b, expected %b", watch_chain[watch],
                       watch_position[watch], observed, expected));
      end
    end
    $display("Scan: %0d of %0d known flops captured right, %0d captured bits unknown",
             watch_count - watch_errors, watch_count, captured_unknown);

    // Name the first flops that captured an unknown value
    shown = 0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int position = 0; position < length[group]; position++) begin
        if ($isunknown(captured[group][position]) && shown < 4) begin
          $display("Scan: chain %0d position %0d captured an unknown value", group, position);
          shown++;
        end
      end
    end
    if (watch_count == 0) begin
      fail("no flop with a known capture value");
    end

    // Judge the memories' enables over the whole shift
    $display("Scan: %0d of %0d shift edges with a memory enabled", memory_enabled, memory_edges);
    if (memory_edges == 0) begin
      fail("no shift edge seen at the memories");
    end
    if (memory_enabled != 0) begin
      fail($sformatf("a memory was enabled on %0d shift edges", memory_enabled));
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $fatal(1, "scan shift check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2.0 * 1000.0 * 1000.0);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
