diff --git a/tb/persimmon_tb.sv b/tb/persimmon_tb.sv
index e6c589a..94ac097 100644
--- a/tb/persimmon_tb.sv
+++ b/tb/persimmon_tb.sv
@@ -20,6 +20,8 @@ module persimmon_tb;
   localparam logic [15:0] ADDR_BIST_RESULT     = 16'h000C;
   localparam logic [15:0] ADDR_DROPPED_EDGES   = 16'h000E;
   localparam logic [15:0] ADDR_TAP             = 16'h0010;
+  localparam logic [15:0] ADDR_EDGE_LIMIT      = 16'h0021;
+  localparam logic [15:0] ADDR_REJECTED_EDGES  = 16'h0022;
   localparam logic [15:0] ADDR_ACC             = 16'h1000;
   localparam logic [15:0] ADDR_TABLE           = 16'h2000;
 
@@ -2635,6 +2637,1022 @@ module persimmon_tb;
     acc_compare({name, " page"});
   endtask
 
+  // outlier run: release 1.1, edge-outlier rejection
+  localparam logic [31:0] EDGE_LIMIT_RESET     = 32'h000F_FFFF;
+  localparam logic [31:0] EDGE_LIMIT_NONE      = 32'h0006_AB00;
+  localparam logic [31:0] EDGE_LIMIT_IN_CLEAR  = 32'h0001_2340;
+  localparam logic [31:0] OUTLIER_CTRL         = (32'h1 << CTRL_READ) | (32'h1 << CTRL_EDGE);
+  localparam logic [15:0] OUTLIER_NEIGHBOURS [0:3] = '{16'h000D, 16'h000F, 16'h0020, 16'h0023};
+
+  // Bursts of the BIST-clear check are whole pattern periods, so that the read path sees one
+  // unbroken pattern across them. The offset moves every sample off its level, which gives the
+  // edges a D other than 0 (the model gives -6144 for leading and +6144 for trailing edges).
+  localparam int         OUTLIER_WARM_PAIRS  = 100;
+  localparam int         OUTLIER_BURST_PAIRS = 40;
+  localparam logic [7:0] OUTLIER_OFFSET      = 8'd8;
+  localparam real        BIST_SEARCH_NS      = 40000.0;
+  localparam int         BIST_SEARCH_STEPS   = 12;
+
+  localparam int ATTEMPT_REFUSED = 0;
+  localparam int ATTEMPT_DROPPED = 1;
+  localparam int ATTEMPT_LATE    = 2;
+
+  // words of the idle page to read
+  bit acc_wanted [0:511];
+
+  // |D| of a listed edge
+  function automatic int edge_size(input int e);
+    logic signed [31:0] value;
+    value = $signed(edge_vector[e][31:0]);
+    return (value < 0) ? int'(-value) : int'(value);
+  endfunction
+
+  // count word of a listed edge, 128 above its sum word
+  function automatic int edge_count_word(input int e);
+    return (edge_vector[e][56] ? 384 : 128) + int'(edge_vector[e][54:48]);
+  endfunction
+
+  // expected page from edges [first, last) against an edge limit, and the number of edges it rejects
+  task automatic acc_from_edges_limited(input int first, input int last, input int limit, output int rejected);
+    int count_word;
+    longint new_sum;
+    longint new_count;
+    foreach (expected_page[i]) begin
+      expected_page[i] = 32'h0;
+    end
+    expected_saturated = 1'b0;
+    rejected = 0;
+    for (int e = first; e < last; e++) begin
+      count_word = edge_count_word(e);
+      if (edge_size(e) > limit) begin
+        rejected++;
+      end else begin
+        new_sum = longint'($signed(expected_page[count_word - 128])) + longint'($signed(edge_vector[e][31:0]));
+        new_count = longint'({32'h0, expected_page[count_word]}) + 1;
+        if (new_sum > 64'sh7FFF_FFFF || new_sum < -64'sh8000_0000 || new_count > 64'shFFFF_FFFF) begin
+          expected_saturated = 1'b1;
+        end else begin
+          expected_page[count_word - 128] = new_sum[31:0];
+          expected_page[count_word] = new_count[31:0];
+        end
+      end
+    end
+  endtask
+
+  // read the wanted words of the idle page and compare them with the expected page
+  task automatic acc_check_wanted(input string what);
+    logic [31:0] data;
+    int words;
+    int differ;
+    words = 0;
+    differ = 0;
+    for (int word = 0; word < 512; word++) begin
+      if (acc_wanted[word]) begin
+        reg_read(ADDR_ACC + 16'(word), data);
+        read_page[word] = data;
+        words++;
+        if (data !== expected_page[word]) begin
+          differ++;
+          if (differ <= 4) begin
+            $display("[%0t] %s: %s word %03h (mem %0d bin %02h) reads %h, expected %h", $time, test_name, what,
+                     word, word / 128, word % 128, data, expected_page[word]);
+          end
+        end
+      end
+    end
+    check(differ == 0, $sformatf("%s: %0d of %0d accumulator words read differ", what, differ, words));
+  endtask
+
+  // registers: reset values, width, write clear, and the addresses around them
+  task automatic outlier_registers();
+    note("EDGE_LIMIT and REJECTED_EDGES: reset values, width, neighbours");
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, EDGE_LIMIT_RESET, "EDGE_LIMIT after reset");
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'h0, "REJECTED_EDGES after reset");
+    reg_write(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, 32'h000F_FFFF, "EDGE_LIMIT all ones, bits 31:20 read 0");
+    reg_write(ADDR_EDGE_LIMIT, 32'hFFF5_A5A5);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, 32'h0005_A5A5, "EDGE_LIMIT pattern with bits 31:20 set");
+    reg_write(ADDR_EDGE_LIMIT, 32'h000A_5A5A);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, 32'h000A_5A5A, "EDGE_LIMIT pattern");
+    reg_write(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF);
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'h0, "REJECTED_EDGES after a write");
+
+    // check the addresses around them
+    foreach (OUTLIER_NEIGHBOURS[i]) begin
+      reg_write(OUTLIER_NEIGHBOURS[i], 32'hFFFF_FFFF);
+      reg_expect(OUTLIER_NEIGHBOURS[i], 32'hFFFF_FFFF, 32'h0, $sformatf("undefined address %h", OUTLIER_NEIGHBOURS[i]));
+    end
+    for (int tap = 0; tap < MAX_TAPS; tap++) begin
+      reg_expect(ADDR_TAP + 16'(tap), 32'hFFFF_FFFF, (tap == 5) ? MAIN_TAP_VALUE : 32'h0,
+                 $sformatf("TAP %0d after EDGE_LIMIT writes", tap));
+    end
+    reg_write(ADDR_TAP + 16'd0, 32'h0007_FFFF);
+    reg_expect(ADDR_TAP + 16'd0, 32'hFFFF_FFFF, 32'h0007_FFFF, "TAP 0 next to EDGE_LIMIT");
+    reg_write(ADDR_TAP + 16'd4, 32'hFFFF_0F0F);
+    reg_expect(ADDR_TAP + 16'd6, 32'hFFFF_FFFF, 32'hFFFF_0F0F, "TAP 6 follows TAP 4 next to EDGE_LIMIT");
+    reg_write(ADDR_TAP + 16'd5, 32'h0000_1111);
+    reg_expect(ADDR_TAP + 16'd5, 32'hFFFF_FFFF, MAIN_TAP_VALUE, "TAP 5 read-only next to EDGE_LIMIT");
+    reg_write(ADDR_TAP + 16'd15, 32'h0000_1111);
+    reg_expect(ADDR_TAP + 16'd15, 32'hFFFF_FFFF, 32'h0, "TAP 15 next to EDGE_LIMIT");
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, 32'h000A_5A5A, "EDGE_LIMIT after writes to the addresses around it");
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'h0, "REJECTED_EDGES after writes to the addresses around it");
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the register checks");
+    reg_write(ADDR_TAP + 16'd0, 32'h0);
+    reg_write(ADDR_TAP + 16'd4, 32'h0);
+
+    // check the limit after a reset
+    chip_reset(reset_min_ns, 1'b1);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, EDGE_LIMIT_RESET, "EDGE_LIMIT after a reset that follows a write");
+  endtask
+
+  // reset value: the short case gives the release 1.0 page and counters
+  task automatic outlier_default_run();
+    note("EDGE_LIMIT at its reset value: release 1.0 result of the short case");
+    load_read_case("short");
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, EDGE_LIMIT_RESET, "EDGE_LIMIT before the default run");
+    read_start(case_total);
+    read_wait_end();
+    det_check(case_nibbles - 32, "default limit");
+    read_counters_check("default limit");
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'h0, "REJECTED_EDGES with the default limit");
+    acc_swap("default limit swap");
+    acc_read_page(int'(case_config[0][6:5]), 1'b0);
+    acc_expect_model();
+    acc_compare("default limit page");
+  endtask
+
+  // the listed edge of one kind and sign with the largest |D| that no other listed edge shares
+  function automatic int outlier_pick(input bit trailing, input bit negative);
+    int chosen;
+    int same;
+    chosen = -1;
+    for (int e = 0; e < case_edges; e++) begin
+      if (edge_vector[e][56] == trailing && edge_vector[e][31] == negative && edge_vector[e][31:0] != 32'h0 &&
+          (chosen < 0 || edge_size(e) > edge_size(chosen))) begin
+        same = 0;
+        for (int other = 0; other < case_edges; other++) begin
+          if (edge_size(other) == edge_size(e)) begin
+            same++;
+          end
+        end
+        if (same == 1) begin
+          chosen = e;
+        end
+      end
+    end
+    return chosen;
+  endfunction
+
+  // one read of the loaded case under a limit, checking the words that differ from acc.hex and the edge's bin
+  task automatic outlier_limit_run(input int chosen, input int limit, input string what);
+    int rejected;
+    int count_word;
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'h0, {what, ": REJECTED_EDGES after reset"});
+    reg_write(ADDR_EDGE_LIMIT, 32'(limit));
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, 32'(limit), {what, ": EDGE_LIMIT"});
+    read_start(case_total);
+    read_wait_end();
+    det_check(case_nibbles - 32, what);
+    read_counters_check(what);
+    acc_from_edges_limited(0, case_edges, limit, rejected);
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'(rejected), {what, ": REJECTED_EDGES"});
+    acc_swap({what, " swap"});
+    count_word = edge_count_word(chosen);
+    foreach (acc_wanted[word]) begin
+      acc_wanted[word] = (expected_page[word] !== acc_vector[word]) || word == count_word || word == count_word - 128;
+    end
+    acc_check_wanted(what);
+    note($sformatf("%s: %0d edges rejected, the edge's bin counts %0d (%0d with the default limit)", what, rejected,
+                   read_page[count_word], acc_vector[count_word]));
+  endtask
+
+  // EDGE_LIMIT at |D| and |D| - 1 for both kinds and signs
+  task automatic outlier_boundaries();
+    int chosen;
+    int size;
+    string kind;
+    string what;
+    logic [31:0] data;
+    load_read_case("short");
+    if (!edges_complete) begin
+      fail("the short case's edge list is not complete");
+      return;
+    end
+    for (int trailing = 0; trailing < 2; trailing++) begin
+      for (int negative = 0; negative < 2; negative++) begin
+        chosen = outlier_pick(trailing[0], negative[0]);
+        if (chosen < 0) begin
+          fail($sformatf("no listed edge of kind %0d and sign %0d with a |D| of its own", trailing, negative));
+          continue;
+        end
+        size = edge_size(chosen);
+        if (trailing != 0) begin
+          kind = "trailing";
+        end else begin
+          kind = "leading";
+        end
+        what = $sformatf("%s edge at k = %0d, D = %0d", kind, $signed(edge_vector[chosen][95:64]),
+                         $signed(edge_vector[chosen][31:0]));
+        note({what, ": EDGE_LIMIT at |D|, then at |D| - 1"});
+        outlier_limit_run(chosen, size, {what, ", limit |D|"});
+        outlier_limit_run(chosen, size - 1, {what, ", limit |D| - 1"});
+      end
+    end
+
+    // clear by a write without traffic
+    reg_read(ADDR_REJECTED_EDGES, data);
+    check(data != 32'h0, "REJECTED_EDGES is 0 after a run that rejects edges");
+    reg_write(ADDR_REJECTED_EDGES, 32'h5A5A_5A5A);
+    reg_expect(ADDR_REJECTED_EDGES, 32'hFFFF_FFFF, 32'h0, "REJECTED_EDGES cleared by a write");
+  endtask
+
+  // short run before rejection: the dropout case with EDGE_LIMIT = 0
+  // The model gives each of the case's 18 short-run edges a |D| of 22,464 or more.
+  task automatic outlier_short_runs();
+    logic [31:0] rejected;
+    logic [31:0] data;
+    longint counted;
+    longint total;
+    int layer;
+    int zero_listed;
+    note("short run before rejection: dropout case with EDGE_LIMIT = 0");
+    load_read_case("dropout");
+    layer = int'(case_config[0][6:5]);
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    reg_write(ADDR_EDGE_LIMIT, 32'h0);
+    read_start(case_total);
+    read_wait_end();
+    det_check(case_nibbles - 32, "dropout with EDGE_LIMIT 0");
+    read_counters_check("dropout with EDGE_LIMIT 0");
+    reg_read(ADDR_REJECTED_EDGES, rejected);
+    acc_swap("dropout with EDGE_LIMIT 0 swap");
+
+    // count what reached the bins
+    counted = 0;
+    total = 0;
+    for (int word = 128; word < 512; word++) begin
+      if ((word / 128) % 2 == 1 && word[6:5] == layer[1:0]) begin
+        reg_read(ADDR_ACC + 16'(word), data);
+        check(data <= acc_vector[word], $sformatf("dropout with EDGE_LIMIT 0: word %03h counts %0d, %0d with the default limit",
+                                                  word, data, acc_vector[word]));
+        counted += longint'(data);
+        total += longint'(acc_vector[word]);
+      end
+    end
+    zero_listed = 0;
+    for (int e = 0; e < case_edges; e++) begin
+      if (edge_size(e) == 0) begin
+        zero_listed++;
+      end
+    end
+    note($sformatf("dropout with EDGE_LIMIT 0: SHORT_RUN_EDGES %0d, REJECTED_EDGES %0d, %0d edges with D = 0 in the bins, %0d edges in all",
+                   case_config[7], rejected, counted, total + longint'(case_config[7])));
+    check(longint'(rejected) + counted == total,
+          $sformatf("dropout with EDGE_LIMIT 0: REJECTED_EDGES %0d and %0d counted edges, %0d edges beyond the short runs",
+                    rejected, counted, total));
+    check(counted >= longint'(zero_listed),
+          $sformatf("dropout with EDGE_LIMIT 0: %0d counted edges, the list alone has %0d with D = 0", counted, zero_listed));
+  endtask
+
+  // count words of a page of edges [first, last), with limit_before ahead of edge change and limit_after from it on
+  task automatic outlier_page_counts(input int first, input int last, input int change, input int limit_before,
+                                     input int limit_after);
+    int count_word;
+    foreach (expected_page[i]) begin
+      expected_page[i] = 32'h0;
+    end
+    for (int e = first; e < last; e++) begin
+      count_word = edge_count_word(e);
+      if (edge_size(e) <= ((e < change) ? limit_before : limit_after)) begin
+        expected_page[count_word] = expected_page[count_word] + 32'h1;
+      end
+    end
+  endtask
+
+  function automatic bit outlier_counts_equal(input bit second);
+    for (int word = 128; word < 512; word++) begin
+      if ((word / 128) % 2 == 1 && expected_page[word] !== (second ? read_page[word] : first_page[word])) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // find the edges at which the limit changed and the page swapped that explain both pages and REJECTED_EDGES
+  // The limit goes from the reset value to limit at edge first_change, the swap puts edges from swap_at on
+  // in the second page, and the limit goes to 0 at edge second_change.
+  task automatic outlier_cuts(input int limit, input logic [31:0] rejected, output bit found, output int first_change,
+                              output int swap_at, output int second_change);
+    longint first_total;
+    longint second_total;
+    longint predicted;
+    longint predicted_rejected;
+    int s;
+    found = 1'b0;
+    first_change = -1;
+    swap_at = -1;
+    second_change = -1;
+    first_total = 0;
+    second_total = 0;
+    for (int word = 128; word < 512; word++) begin
+      if ((word / 128) % 2 == 1) begin
+        first_total += longint'(first_page[word]);
+        second_total += longint'(read_page[word]);
+      end
+    end
+    for (int w1 = 0; w1 <= case_edges && !found; w1++) begin
+      if (w1 > 0 && edge_size(w1 - 1) <= limit) begin
+        continue;
+      end
+      predicted = longint'(w1);
+      s = w1;
+      while (s < case_edges && predicted < first_total) begin
+        if (edge_size(s) <= limit) begin
+          predicted++;
+        end
+        s++;
+      end
+      if (predicted != first_total) begin
+        continue;
+      end
+      outlier_page_counts(0, s, w1, int'(EDGE_LIMIT_RESET), limit);
+      if (!outlier_counts_equal(1'b0)) begin
+        continue;
+      end
+      for (int w2 = s; w2 <= case_edges && !found; w2++) begin
+        if (w2 > s && !(edge_size(w2 - 1) > 0 && edge_size(w2 - 1) <= limit)) begin
+          continue;
+        end
+        predicted = 0;
+        predicted_rejected = 0;
+        for (int e = w1; e < case_edges; e++) begin
+          if (e >= s && ((e < w2) ? edge_size(e) <= limit : edge_size(e) == 0)) begin
+            predicted++;
+          end
+          if (edge_size(e) > limit || (e >= w2 && edge_size(e) > 0)) begin
+            predicted_rejected++;
+          end
+        end
+        if (predicted != second_total || predicted_rejected != longint'(rejected)) begin
+          continue;
+        end
+        outlier_page_counts(s, case_edges, w2, limit, 0);
+        if (outlier_counts_equal(1'b1)) begin
+          found = 1'b1;
+          first_change = w1;
+          swap_at = s;
+          second_change = w2;
+        end
+      end
+    end
+  endtask
+
+  // limit writes under traffic, one of them in the frame right behind a page swap
+  task automatic outlier_traffic();
+    longint size_total;
+    int limit;
+    logic [31:0] data;
+    logic [31:0] rejected;
+    logic [31:0] short_run;
+    logic [31:0] dropped;
+    longint first_counted;
+    longint second_counted;
+    bit found;
+    int first_change;
+    int swap_at;
+    int second_change;
+    load_read_case("short");
+
+    // take the mean |D| of the case as the limit
+    size_total = 0;
+    for (int e = 0; e < case_edges; e++) begin
+      size_total += longint'(edge_size(e));
+    end
+    limit = int'(size_total / longint'(case_edges));
+    note($sformatf("EDGE_LIMIT writes under traffic: %0d, then 0 in the frame behind a page swap", limit));
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    read_start(case_total);
+    wait (adc_index >= case_total / 5);
+    reg_write(ADDR_EDGE_LIMIT, 32'(limit));
+    wait (adc_index >= case_total / 2);
+    reg_write(ADDR_COMMAND, 32'h1);
+    reg_write(ADDR_EDGE_LIMIT, 32'h0);
+    status_wait_clear(32'h1 << ST_ACC_SWAP, 50, "swap with an EDGE_LIMIT write behind it");
+    reg_expect(ADDR_PAGE, 32'h1, 32'h1, "PAGE after the swap with an EDGE_LIMIT write behind it");
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, 32'h0, "EDGE_LIMIT written behind the swap");
+
+    // read the first page's counts while the read goes on
+    for (int word = 0; word < 512; word++) begin
+      first_page[word] = 32'h0;
+      read_page[word] = 32'h0;
+    end
+    for (int word = 128; word < 512; word++) begin
+      if ((word / 128) % 2 == 1 && word[6:5] == case_config[0][6:5]) begin
+        reg_read(ADDR_ACC + 16'(word), data);
+        first_page[word] = data;
+      end
+    end
+    read_wait_end();
+    det_check(case_nibbles - 32, "EDGE_LIMIT writes under traffic");
+    read_counters_check("EDGE_LIMIT writes under traffic");
+    reg_read(ADDR_REJECTED_EDGES, rejected);
+    reg_read(ADDR_SHORT_RUN_EDGES, short_run);
+    reg_read(ADDR_DROPPED_EDGES, dropped);
+    acc_swap("second swap after EDGE_LIMIT writes");
+    reg_expect(ADDR_PAGE, 32'h1, 32'h0, "PAGE after the second swap");
+    for (int word = 128; word < 512; word++) begin
+      if ((word / 128) % 2 == 1 && word[6:5] == case_config[0][6:5]) begin
+        reg_read(ADDR_ACC + 16'(word), data);
+        read_page[word] = data;
+      end
+    end
+
+    // check the accounting identity
+    first_counted = 0;
+    second_counted = 0;
+    for (int word = 128; word < 512; word++) begin
+      if ((word / 128) % 2 == 1) begin
+        first_counted += longint'(first_page[word]);
+        second_counted += longint'(read_page[word]);
+      end
+    end
+    note($sformatf("%0d edges: %0d in the first page, %0d in the second, SHORT_RUN_EDGES %0d, DROPPED_EDGES %0d, REJECTED_EDGES %0d",
+                   case_edges, first_counted, second_counted, short_run, dropped, rejected));
+    check(longint'(case_edges) == first_counted + second_counted + longint'(short_run) + longint'(dropped) + longint'(rejected),
+          "edges evaluated differ from the bin counts plus SHORT_RUN_EDGES, DROPPED_EDGES and REJECTED_EDGES");
+
+    // find where each write and the swap fell in the edge order
+    outlier_cuts(limit, rejected, found, first_change, swap_at, second_change);
+    if (found) begin
+      note($sformatf("limit %0d from edge %0d, second page from edge %0d, limit 0 from edge %0d", limit, first_change,
+                     swap_at, second_change));
+    end else begin
+      fail("no change of limit and page at single edges explains both pages and REJECTED_EDGES");
+    end
+  endtask
+
+  // pattern of a 2T mark and a 3T space as vectors, every sample moved by OUTLIER_OFFSET
+  task automatic outlier_pattern_load();
+    adc_pattern_runs(3, 2);
+    for (int pair = 0; pair < adc_pattern_length; pair++) begin
+      adc_vector[pair] = {adc_pattern[(2 * pair + 1) % adc_pattern_length] + OUTLIER_OFFSET,
+                          adc_pattern[(2 * pair) % adc_pattern_length] + OUTLIER_OFFSET};
+    end
+    case_pairs = adc_pattern_length;
+    case_repeats = 1 << 16;
+    case_tail = 0;
+    case_total = case_repeats * case_pairs;
+  endtask
+
+  // play pairs [first, first + pairs) of the loaded vectors and return after the last
+  task automatic adc_burst(input int first, input int pairs);
+    adc_stop();
+    adc_mode = ADC_VECTOR;
+    adc_index = first;
+    adc_limit = first + pairs;
+    adc_present();
+    #(adc_period / 2.0);
+    adc_running = 1'b1;
+    @(posedge adc_clk);
+    wait (adc_idle && adc_index >= adc_limit);
+  endtask
+
+  // one run from reset around a BIST run on the lead-sum memory
+  // The pattern warms the read path up and stops with the read disabled. delay_ns after the BIST
+  // start, the read is enabled for a burst, or EDGE_LIMIT is written. Each run starts on a falling clk
+  // edge, so runs with one delay see the same cycles and rst_n never falls with a forwarded clock edge.
+  task automatic outlier_bist_attempt(input real delay_ns, input logic [31:0] limit, input bit limit_write,
+                                      output int outcome, output logic [31:0] warm_rejected,
+                                      output logic [31:0] dropped, output logic [31:0] rejected,
+                                      output logic [31:0] counted);
+    logic [31:0] status;
+    logic [31:0] data;
+    @(negedge clk);
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    reg_write(ADDR_EDGE_LIMIT, limit);
+    reg_write(ADDR_CTRL, OUTLIER_CTRL);
+    adc_burst(0, OUTLIER_WARM_PAIRS);
+    #(core_ns(1000.0));
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_read(ADDR_REJECTED_EDGES, warm_rejected);
+    reg_write(ADDR_REJECTED_EDGES, 32'h0);
+    reg_write(ADDR_BIST_CTRL, 32'h101);
+    #(delay_ns);
+    if (limit_write) begin
+      reg_write(ADDR_EDGE_LIMIT, EDGE_LIMIT_IN_CLEAR);
+    end else begin
+      reg_write(ADDR_CTRL, OUTLIER_CTRL);
+    end
+    adc_burst(OUTLIER_WARM_PAIRS, OUTLIER_BURST_PAIRS);
+    #(core_ns(1000.0));
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_DROPPED_EDGES, dropped);
+    if (status[ST_REFUSED] === 1'b1) begin
+      outcome = ATTEMPT_REFUSED;
+    end else if (dropped != 32'h0) begin
+      outcome = ATTEMPT_DROPPED;
+    end else begin
+      outcome = ATTEMPT_LATE;
+    end
+    status_wait_clear((32'h1 << ST_BIST) | (32'h1 << ST_ACC_INIT), 20, "BIST and the clear after it");
+    reg_expect(ADDR_BIST_RESULT, 32'h33F, 32'h100, "BIST on the lead-sum memory");
+    reg_read(ADDR_REJECTED_EDGES, rejected);
+    acc_swap("swap after the BIST clear");
+    reg_read(ADDR_ACC + 16'(128 + BIST_BIN), data);
+    counted = data;
+    reg_read(ADDR_ACC + 16'(384 + BIST_BIN), data);
+    counted += data;
+  endtask
+
+  // dropped before rejected: edges in the clear after BIST
+  task automatic outlier_bist_clear();
+    real low;
+    real high;
+    real delay;
+    int outcome;
+    int attempts;
+    bit landed;
+    logic [31:0] status;
+    logic [31:0] warm_default;
+    logic [31:0] warm_zero;
+    logic [31:0] dropped_default;
+    logic [31:0] dropped_zero;
+    logic [31:0] rejected_default;
+    logic [31:0] rejected_zero;
+    logic [31:0] counted_default;
+    logic [31:0] counted_zero;
+    note("dropped before rejected: edges in the clear after a BIST run");
+    note("a frame cannot set edge_enable before the clear after reset ends, so the clear after BIST is used");
+    outlier_pattern_load();
+    det_on = 1'b0;
+
+    // search the delay at which the read enable lands in the clear
+    low = 0.0;
+    high = core_ns(BIST_SEARCH_NS);
+    landed = 1'b0;
+    attempts = 0;
+    while (!landed && attempts < BIST_SEARCH_STEPS) begin
+      delay = (low + high) / 2.0;
+      outlier_bist_attempt(delay, EDGE_LIMIT_RESET, 1'b0, outcome, warm_default, dropped_default, rejected_default,
+                           counted_default);
+      attempts++;
+      note($sformatf("read enabled %.0f ns after the BIST start: %s", delay,
+                     (outcome == ATTEMPT_REFUSED) ? "refused, BIST busy" :
+                     (outcome == ATTEMPT_DROPPED) ? $sformatf("%0d edges dropped", dropped_default) : "after the clear"));
+      if (outcome == ATTEMPT_REFUSED) begin
+        low = delay;
+      end else if (outcome == ATTEMPT_LATE) begin
+        high = delay;
+      end else begin
+        landed = 1'b1;
+      end
+    end
+    if (!landed) begin
+      fail($sformatf("no read enable landed in the clear after BIST in %0d runs", attempts));
+      return;
+    end
+    check(rejected_default == 32'h0, $sformatf("default limit: REJECTED_EDGES %0d", rejected_default));
+
+    // repeat the run with EDGE_LIMIT = 0
+    outlier_bist_attempt(delay, 32'h0, 1'b0, outcome, warm_zero, dropped_zero, rejected_zero, counted_zero);
+    note($sformatf("BIST clear, default limit: %0d dropped, %0d rejected, %0d counted after the clear", dropped_default,
+                   rejected_default, counted_default));
+    note($sformatf("BIST clear, EDGE_LIMIT 0: %0d dropped, %0d rejected, %0d counted after the clear (%0d rejected in the warm-up)",
+                   dropped_zero, rejected_zero, counted_zero, warm_zero));
+    check(warm_zero != 32'h0, "EDGE_LIMIT 0 rejected no edge of the warm-up");
+    check(dropped_zero == dropped_default,
+          $sformatf("edges in the clear above the limit: DROPPED_EDGES %0d, %0d with the default limit", dropped_zero,
+                    dropped_default));
+    check(rejected_zero + counted_zero == counted_default,
+          $sformatf("edges after the clear: %0d rejected and %0d counted, %0d counted with the default limit",
+                    rejected_zero, counted_zero, counted_default));
+
+    // write EDGE_LIMIT in the same cycle of the clear
+    outlier_bist_attempt(delay, EDGE_LIMIT_RESET, 1'b1, outcome, warm_default, dropped_default, rejected_default,
+                         counted_default);
+    reg_expect(ADDR_EDGE_LIMIT, 32'hFFFF_FFFF, EDGE_LIMIT_IN_CLEAR, "EDGE_LIMIT written in the clear after BIST");
+    reg_read(ADDR_STATUS, status);
+    check(status[ST_REFUSED] === 1'b0 && status[ST_ACC_INIT] === 1'b0,
+          $sformatf("STATUS %h after an EDGE_LIMIT write in the clear after BIST", status));
+  endtask
+
+  // rejected before saturated: the saturate case's full bin with its edges above the limit
+  task automatic outlier_saturation();
+    int lead_edge;
+    int trail_edge;
+    int count_word;
+    int lead_size;
+    longint listed_sum;
+    longint listed_count;
+    longint predicted;
+    logic [31:0] status;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] third;
+    int polls;
+    int layer;
+    load_read_case("saturate");
+    check(case_config[9][0] === 1'b1, "the saturation case does not saturate");
+
+    // find the full bin and its steady D from the list
+    lead_edge = -1;
+    trail_edge = -1;
+    for (int e = 0; e < case_edges; e++) begin
+      if (edge_vector[e][56]) begin
+        trail_edge = e;
+      end else begin
+        lead_edge = e;
+      end
+    end
+    if (lead_edge < 0 || trail_edge < 0) begin
+      fail("the saturation case lists no leading or no trailing edge");
+      return;
+    end
+    count_word = edge_count_word(lead_edge);
+    lead_size = edge_size(lead_edge);
+    listed_sum = 0;
+    listed_count = 0;
+    for (int e = 0; e < case_edges; e++) begin
+      if (edge_count_word(e) == count_word) begin
+        listed_sum += longint'($signed(edge_vector[e][31:0]));
+        listed_count++;
+      end
+    end
+    predicted = listed_sum + (longint'(acc_vector[count_word]) - listed_count) * longint'($signed(edge_vector[lead_edge][31:0]));
+    check(predicted == longint'($signed(acc_vector[count_word - 128])),
+          "the full bin's edges beyond the list do not all have the last listed D");
+    check(longint'($signed(acc_vector[count_word - 128])) + longint'($signed(edge_vector[lead_edge][31:0])) > 64'sh7FFF_FFFF,
+          "one more edge does not overflow the full bin");
+    check(edge_size(trail_edge) < lead_size, "the trailing edges are not below the leading edges' |D|");
+    note($sformatf("bin %02h fills to sum %h, count %0d with D = %0d; EDGE_LIMIT %0d rejects its edges once it is full",
+                   count_word % 128, acc_vector[count_word - 128], acc_vector[count_word], $signed(edge_vector[lead_edge][31:0]),
+                   lead_size - 1));
+    note("REJECTED_EDGES would saturate at 0xFFFFFFFF only after 2^32 rejected edges, beyond simulation; not checked");
+
+    // fill the bin to saturation
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    read_start(case_total);
+    wait (adc_index >= case_total * 4 / 5);
+    polls = 0;
+    reg_read(ADDR_STATUS, status);
+    while (status[ST_SATURATED] !== 1'b1 && polls < 1000) begin
+      reg_read(ADDR_STATUS, status);
+      polls++;
+    end
+    if (status[ST_SATURATED] !== 1'b1) begin
+      fail("the full bin did not saturate");
+      return;
+    end
+    note($sformatf("bin saturated by pair %0d of %0d", adc_index, case_total));
+
+    // reject the edges of the full bin, which must then never set acc_saturated
+    reg_write(ADDR_EDGE_LIMIT, 32'(lead_size - 1));
+    reg_write(ADDR_STATUS, 32'h1 << ST_SATURATED);
+    #(core_ns(10000.0));
+    reg_expect(ADDR_STATUS, 32'h1 << ST_SATURATED, 32'h0, "acc_saturated while the full bin's edges are rejected");
+    reg_read(ADDR_REJECTED_EDGES, first);
+    check(first > 32'd200, $sformatf("REJECTED_EDGES %0d after 17 us of rejected edges every 7 cycles", first));
+
+    // clear under traffic
+    reg_write(ADDR_REJECTED_EDGES, 32'h0);
+    reg_read(ADDR_REJECTED_EDGES, second);
+    reg_read(ADDR_REJECTED_EDGES, third);
+    note($sformatf("REJECTED_EDGES %0d, then %0d and %0d after a clear under traffic", first, second, third));
+    check(second != 32'h0 && second < 32'd100, $sformatf("REJECTED_EDGES %0d right after a clear under traffic", second));
+    check(third > second, $sformatf("REJECTED_EDGES %0d, then %0d: no counting after a clear", second, third));
+    reg_expect(ADDR_STATUS, 32'h1 << ST_SATURATED, 32'h0, "acc_saturated after the clear under traffic");
+
+    // accept them again with the smallest limit that rejects nothing, which saturates
+    reg_write(ADDR_EDGE_LIMIT, EDGE_LIMIT_NONE);
+    #(core_ns(2000.0));
+    reg_expect(ADDR_STATUS, 32'h1 << ST_SATURATED, 32'h1 << ST_SATURATED,
+               "acc_saturated with EDGE_LIMIT 0x6AB00, which rejects nothing");
+    read_wait_end();
+    det_check(case_nibbles - 32, "saturation with rejected edges");
+    read_counters_check("saturation with rejected edges");
+    acc_swap("saturation swap");
+    layer = int'(case_config[0][6:5]);
+    acc_expect_model();
+    foreach (acc_wanted[word]) begin
+      acc_wanted[word] = 1'b0;
+    end
+    for (int bin = 0; bin < 128; bin++) begin
+      if (acc_vector[128 + bin] != 32'h0 || acc_vector[384 + bin] != 32'h0) begin
+        for (int memory = 0; memory < 4; memory++) begin
+          acc_wanted[memory * 128 + bin] = 1'b1;
+        end
+      end
+    end
+    acc_check_wanted("saturation page, bins hit");
+  endtask
+
+  // requests that meet on REJECTED_EDGES and EDGE_LIMIT, each aimed at one core cycle
+  // The stream is a warm-up of the 2T mark and 3T space pattern moved off its levels, a long space,
+  // a 10T mark whose leading edge alone is moved off its levels, and a tail of the pattern on its
+  // levels. With EDGE_LIMIT = 0 the warm-up edges and the target edge are rejected and every later
+  // edge has D = 0, so the target edge is the last rejection, far from any other. The warm-up
+  // lasts as long as a write frame up to its last bit and 64 cycles more, so that a write can be
+  // aimed at the target edge from the start of the stream.
+  localparam int MEET_WARM_MARGIN   = 64;
+  localparam int MEET_GAP_BITS      = 24;
+  localparam int MEET_MARK_BITS     = 10;
+  localparam int MEET_SPACE_BITS    = 12;
+  localparam int MEET_TAIL_PERIODS  = 30;
+  localparam int MEET_MOVED_SAMPLES = 6;
+  localparam int MEET_MAX_BITS      = 1024;
+  localparam int MEET_SEARCH_CYCLES = 256;
+
+  // The target edge leads a mark of 9T or more after a space of 5T or more on layer 0 (bin 1F),
+  // which no other edge of the stream shares.
+  localparam int MEET_TARGET_COUNT_WORD = 128 + 31;
+
+  // An access takes the core cycle that begins at the third clk edge after its request edge, the
+  // SCLK edge of the last address bit of a read (bit 24) or of the last bit of a write (bit 56).
+  localparam int MEET_REQUEST_EDGES = 3;
+  localparam int MEET_READ_BIT      = 24;
+  localparam int MEET_WRITE_BIT     = 56;
+
+  localparam int MEET_READ  = 0;
+  localparam int MEET_CLEAR = 1;
+  localparam int MEET_LIMIT = 2;
+
+  int meet_target_bit;
+
+  // load the stream of the meeting checks as ADC vectors
+  task automatic meet_stream_load();
+    logic stream [0:MEET_MAX_BITS-1];
+    logic [7:0] samples [0:MEET_MAX_BITS-1];
+    int bits;
+    int warm_periods;
+    int warm_bits;
+    int center;
+    int level;
+    warm_periods = (int'(2.0 * real'(MEET_WRITE_BIT) * SPI_HALF_NS / clk_period) + MEET_WARM_MARGIN + 4) / 5;
+    if (5 * (warm_periods + MEET_TAIL_PERIODS) + MEET_GAP_BITS + MEET_MARK_BITS + MEET_SPACE_BITS + 1 >
+        MEET_MAX_BITS) begin
+      fail($sformatf("a stream of %0d warm-up periods does not fit the meeting checks' store", warm_periods));
+      return;
+    end
+    bits = 0;
+    for (int period = 0; period < warm_periods; period++) begin
+      for (int i = 0; i < 5; i++) begin
+        stream[bits] = (i >= 3);
+        bits++;
+      end
+    end
+    warm_bits = bits;
+    for (int i = 0; i < MEET_GAP_BITS; i++) begin
+      stream[bits] = 1'b0;
+      bits++;
+    end
+    meet_target_bit = bits;
+    for (int i = 0; i < MEET_MARK_BITS; i++) begin
+      stream[bits] = 1'b1;
+      bits++;
+    end
+    for (int i = 0; i < MEET_SPACE_BITS; i++) begin
+      stream[bits] = 1'b0;
+      bits++;
+    end
+    for (int period = 0; period < MEET_TAIL_PERIODS; period++) begin
+      for (int i = 0; i < 5; i++) begin
+        stream[bits] = (i >= 3);
+        bits++;
+      end
+    end
+    if (bits % 2 != 0) begin
+      stream[bits] = 1'b0;
+      bits++;
+    end
+    note($sformatf("stream of %0d bits: %0d warm-up periods, target edge at bit %0d", bits, warm_periods,
+                   meet_target_bit));
+
+    // put the level of bit center in sample center + 1, as adc_pattern_runs does
+    for (int sample = 0; sample < bits; sample++) begin
+      center = sample - 1;
+      level = 0;
+      for (int j = -2; j <= 2; j++) begin
+        level += ((j == -2 || j == 2) ? 1 : 2) *
+                 ((center + j >= 0 && center + j < bits && stream[center + j] == 1'b1) ? 1 : -1);
+      end
+      samples[sample] = 8'(12 * level);
+      if (center < warm_bits ||
+          (center >= meet_target_bit - MEET_MOVED_SAMPLES && center < meet_target_bit + MEET_MOVED_SAMPLES)) begin
+        samples[sample] = samples[sample] + OUTLIER_OFFSET;
+      end
+    end
+    for (int pair = 0; pair < bits / 2; pair++) begin
+      adc_vector[pair] = {samples[2 * pair + 1], samples[2 * pair]};
+    end
+    case_pairs = bits / 2;
+    case_repeats = 1;
+    case_tail = 0;
+    case_total = case_pairs;
+  endtask
+
+  // a frame whose request edge comes half a clk period after core edge target - 3, so that its
+  // access takes core cycle target; aimed is 0 when the bits ahead of it end too late for that
+  task automatic meet_frame(input int bits, input int request_bit, input logic [127:0] mosi_word,
+                            input longint unsigned target, output logic [127:0] miso_word, output bit aimed);
+    miso_word = '0;
+    aimed = 1'b1;
+    spi_sclk = 1'b0;
+    spi_cs_n = 1'b0;
+    for (int i = 0; i < bits; i++) begin
+      spi_mosi = mosi_word[127 - i];
+      #(SPI_HALF_NS);
+
+      // hold SCLK low until the falling clk edge after edge target - 3
+      if (i == request_bit - 1) begin
+        @(negedge clk);
+        if (cycle >= target - MEET_REQUEST_EDGES) begin
+          aimed = 1'b0;
+        end
+        while (cycle < target - MEET_REQUEST_EDGES) begin
+          @(negedge clk);
+        end
+      end
+      miso_word[127 - i] = spi_miso;
+      spi_sclk = 1'b1;
+      #(SPI_HALF_NS);
+      spi_sclk = 1'b0;
+    end
+    spi_mosi = 1'b0;
+    #(SPI_HALF_NS);
+    spi_cs_n = 1'b1;
+    #(CS_GAP_NS);
+  endtask
+
+  // one run of the stream from reset with EDGE_LIMIT = limit, and one request aimed at core cycle
+  // offset after the stream starts: a read of REJECTED_EDGES, a write to it, or a write of 0 to
+  // EDGE_LIMIT. Every run starts on a falling clk edge and sends the same frames ahead of the
+  // stream, so every run sees the same cycles. A limit run also swaps the page and returns the
+  // target edge's count word.
+  task automatic meet_attempt(input int kind, input int offset, input logic [31:0] limit, output bit aimed,
+                              output logic [31:0] aimed_word, output logic [31:0] rejected,
+                              output logic [31:0] counted);
+    longint unsigned start;
+    logic [127:0] miso_word;
+    @(negedge clk);
+    chip_reset(reset_min_ns * 2.0, 1'b1);
+    reg_write(ADDR_EDGE_LIMIT, limit);
+    reg_write(ADDR_CTRL, OUTLIER_CTRL);
+
+    // start the stream on a falling clk edge
+    adc_mode = ADC_VECTOR;
+    adc_index = 0;
+    adc_limit = case_total;
+    adc_present();
+    @(negedge clk);
+    start = cycle;
+    adc_running = 1'b1;
+
+    // send the aimed request
+    case (kind)
+      MEET_READ: begin
+        meet_frame(64, MEET_READ_BIT, {SPI_READ, ADDR_REJECTED_EDGES, 104'h0}, start + longint'(offset), miso_word,
+                   aimed);
+      end
+      MEET_CLEAR: begin
+        meet_frame(56, MEET_WRITE_BIT, {SPI_WRITE, ADDR_REJECTED_EDGES, 32'h0, 72'h0}, start + longint'(offset),
+                   miso_word, aimed);
+      end
+      default: begin
+        meet_frame(56, MEET_WRITE_BIT, {SPI_WRITE, ADDR_EDGE_LIMIT, 32'h0, 72'h0}, start + longint'(offset),
+                   miso_word, aimed);
+      end
+    endcase
+    aimed_word = miso_word[95:64];
+
+    // read the outcome after the stream
+    wait (adc_idle && adc_index >= adc_limit);
+    reg_read(ADDR_REJECTED_EDGES, rejected);
+    counted = 32'h0;
+    if (kind == MEET_LIMIT) begin
+      acc_swap("swap after an aimed EDGE_LIMIT write");
+      reg_read(ADDR_ACC + 16'(MEET_TARGET_COUNT_WORD), counted);
+    end
+    reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS flags after an aimed request");
+  endtask
+
+  // requests that meet on REJECTED_EDGES and on EDGE_LIMIT, aimed at single core cycles
+  task automatic outlier_meetings();
+    int low;
+    int high;
+    int middle;
+    int attempts;
+    int count_cycle;
+    int compare_cycle;
+    bit aimed;
+    bit reference_set;
+    logic [31:0] aimed_word;
+    logic [31:0] rejected;
+    logic [31:0] counted;
+    logic [31:0] reference;
+    logic [31:0] low_word;
+    logic [31:0] high_word;
+    string what;
+    note("requests that meet on REJECTED_EDGES and EDGE_LIMIT, aimed at single core cycles");
+    meet_stream_load();
+    det_on = 1'b0;
+
+    // search the cycle of the target edge's count with aimed reads
+    // An edge at bit k cannot be handed over before bit k + 12 is in, one bit a cycle at most.
+    low = meet_target_bit + 12;
+    high = low + MEET_SEARCH_CYCLES;
+    reference = 32'h0;
+    reference_set = 1'b0;
+    attempts = 0;
+    for (int bound = 0; bound < 2; bound++) begin
+      middle = (bound == 0) ? low : high;
+      meet_attempt(MEET_READ, middle, 32'h0, aimed, aimed_word, rejected, counted);
+      attempts++;
+      check(aimed, $sformatf("read of REJECTED_EDGES could not be aimed at cycle %0d of the stream", middle));
+      if (!reference_set) begin
+        reference = rejected;
+        reference_set = 1'b1;
+      end
+      check(rejected == reference, $sformatf("REJECTED_EDGES ends at %0d, at %0d in the first run", rejected, reference));
+      if (bound == 0) begin
+        low_word = aimed_word;
+      end else begin
+        high_word = aimed_word;
+      end
+    end
+    note($sformatf("REJECTED_EDGES reads %0d at cycle %0d of the stream and %0d at cycle %0d, %0d after the stream",
+                   low_word, low, high_word, high, reference));
+    if (reference < 32'd3 || low_word >= reference || high_word != reference) begin
+      fail("the target edge is not counted between the two bounds of the search, or the count ahead of it is under 2");
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      meet_attempt(MEET_READ, middle, 32'h0, aimed, aimed_word, rejected, counted);
+      attempts++;
+      check(aimed, $sformatf("read of REJECTED_EDGES could not be aimed at cycle %0d of the stream", middle));
+      check(rejected == reference, $sformatf("REJECTED_EDGES ends at %0d, at %0d in the first run", rejected, reference));
+      if (aimed_word == reference) begin
+        high = middle;
+        high_word = aimed_word;
+      end else begin
+        low = middle;
+        low_word = aimed_word;
+      end
+    end
+    count_cycle = low;
+    compare_cycle = count_cycle - 1;
+    note($sformatf("REJECTED_EDGES read in cycle %0d reads %0d, in cycle %0d %0d (%0d runs)", low, low_word, high,
+                   high_word, attempts));
+    note($sformatf("the target edge is compared in cycle %0d and counted in cycle %0d", compare_cycle, count_cycle));
+    check(low_word == reference - 32'd1,
+          $sformatf("read in the cycle of the count reads %0d, %0d expected", low_word, reference - 32'd1));
+    check(high_word == reference,
+          $sformatf("read in the cycle after the count reads %0d, %0d expected", high_word, reference));
+
+    // clear REJECTED_EDGES in the cycle before the count, in its cycle and in the cycle after
+    // The count ahead of the target edge is 2 or more, so a clear that loses to the count reads
+    // neither 0 nor 1.
+    for (int shift = -1; shift <= 1; shift++) begin
+      what = (shift < 0) ? "in the cycle before" : (shift == 0) ? "in the same cycle as" : "in the cycle after";
+      meet_attempt(MEET_CLEAR, count_cycle + shift, 32'h0, aimed, aimed_word, rejected, counted);
+      check(aimed, $sformatf("clear of REJECTED_EDGES could not be aimed at cycle %0d", count_cycle + shift));
+      note($sformatf("clear %s the count (cycle %0d): REJECTED_EDGES %0d after the stream", what,
+                     count_cycle + shift, rejected));
+      check(rejected == ((shift <= 0) ? 32'd1 : 32'd0),
+            $sformatf("clear %s the count: REJECTED_EDGES %0d, %0d expected (%0d without the clear)", what, rejected,
+                      (shift <= 0) ? 1 : 0, reference));
+    end
+
+    // write EDGE_LIMIT = 0 in the cycle before the compare, in its cycle and in the cycle after
+    // The compare is one cycle ahead of the count, and EDGE_LIMIT starts at its reset value.
+    for (int shift = -1; shift <= 1; shift++) begin
+      what = (shift < 0) ? "in the cycle before" : (shift == 0) ? "in the same cycle as" : "in the cycle after";
+      meet_attempt(MEET_LIMIT, compare_cycle + shift, EDGE_LIMIT_RESET, aimed, aimed_word, rejected, counted);
+      check(aimed, $sformatf("EDGE_LIMIT write could not be aimed at cycle %0d", compare_cycle + shift));
+      note($sformatf("EDGE_LIMIT 0 written %s the compare (cycle %0d): REJECTED_EDGES %0d, target bin count %0d", what,
+                     compare_cycle + shift, rejected, counted));
+      check(rejected == ((shift < 0) ? 32'd1 : 32'd0) && counted == ((shift < 0) ? 32'd0 : 32'd1),
+            $sformatf("EDGE_LIMIT 0 written %s the compare: REJECTED_EDGES %0d and target bin count %0d, %s expected",
+                      what, rejected, counted, (shift < 0) ? "1 and 0" : "0 and 1"));
+    end
+  endtask
+
+  task automatic test_outlier();
+    outlier_registers();
+    outlier_default_run();
+    outlier_boundaries();
+    outlier_short_runs();
+    outlier_traffic();
+    outlier_meetings();
+    outlier_bist_clear();
+    outlier_saturation();
+    note("outlier checks done");
+  endtask
+
   // watchdog
   // The default limit is given at the 7.272 ns core clock and follows the run's period.
   initial begin
@@ -2720,6 +3738,7 @@ module persimmon_tb;
       "dropout":  test_dropout();
       "saturate": test_saturate();
       "longrun":  test_longrun();
+      "outlier":  test_outlier();
       "case":     test_case();
       default:    fail({"unknown test ", test_name});
     endcase
