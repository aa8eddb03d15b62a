--- a/rtl/edge_monitor.sv
+++ b/rtl/edge_monitor.sv
@@ -18,6 +18,8 @@
   output logic             acc_saturated_event,
   output logic             short_run_event,
   output logic             dropped_edge_event,
+  output logic             rejected_edge_event,
+  input  logic [19:0]      edge_limit,
   input  logic             bus_req,
   input  logic [8:0]       bus_addr,
   input  logic             acc_sel,
@@ -82,8 +84,12 @@
   logic [14:0] third_error;
 
   logic        handoff;
+  logic        candidate;
   logic        update;
   logic [19:0] update_difference;
+  logic signed [20:0] difference_signed;
+  logic signed [20:0] limit_signed;
+  logic        outlier;
 
   clear_state_t clear_state;
   logic [6:0]  clear_count;
@@ -268,16 +274,26 @@
 
   // Hand the edge to the accumulator pipeline; D = M_early - M_late = 48 * error
   assign handoff = adv && third_edge;
-  assign update = handoff && !third_short && clear_state != INIT_CLEAR;
   assign update_difference = (20'(signed'(third_error)) <<< 5) + (20'(signed'(third_error)) <<< 4);
 
+  // Reject an outlier against the limit of this cycle; it never reads its bin
+  // A rejected edge still keeps port A from the firmware for its cycle, so that the limit
+  // compare stays off the paths of the firmware read and the page clear.
+  assign candidate = handoff && !third_short && clear_state != INIT_CLEAR;
+  assign difference_signed = 21'(signed'(update_difference));
+  assign limit_signed = signed'({1'b0, edge_limit});
+  assign outlier = (difference_signed > limit_signed) || (difference_signed < -limit_signed);
+  assign update = candidate && !outlier;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       short_run_event <= 1'b0;
       dropped_edge_event <= 1'b0;
+      rejected_edge_event <= 1'b0;
     end else begin
       short_run_event <= handoff && third_short;
       dropped_edge_event <= handoff && !third_short && clear_state == INIT_CLEAR;
+      rejected_edge_event <= candidate && outlier;
     end
   end
 
@@ -308,7 +324,7 @@
     endcase
   end
 
-  assign firmware_serve = firmware_pending && !update && firmware_open;
+  assign firmware_serve = firmware_pending && !candidate && firmware_open;
 
   // Drive port A; an update reads sum and count of its edge kind
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/persimmon_core.sv
+++ b/rtl/persimmon_core.sv
@@ -72,6 +72,8 @@
   logic        acc_saturated_event;
   logic        short_run_event;
   logic        dropped_edge_event;
+  logic        rejected_edge_event;
+  logic [19:0] edge_limit;
   logic        acc_swap_busy;
   logic        acc_init_busy;
   logic        acc_page;
@@ -236,6 +238,8 @@
     .acc_saturated_event (acc_saturated_event),
     .short_run_event     (short_run_event),
     .dropped_edge_event  (dropped_edge_event),
+    .rejected_edge_event (rejected_edge_event),
+    .edge_limit          (edge_limit),
     .bus_req             (bus_req),
     .bus_addr            (bus_addr[8:0]),
     .acc_sel             (acc_sel),
@@ -325,6 +329,8 @@
     .acc_saturated_event (acc_saturated_event),
     .short_run_event     (short_run_event),
     .dropped_edge_event  (dropped_edge_event),
+    .rejected_edge_event (rejected_edge_event),
+    .edge_limit          (edge_limit),
     .acc_swap_busy       (acc_swap_busy),
     .acc_init_busy       (acc_init_busy),
     .acc_page            (acc_page),
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -30,6 +30,8 @@
   input  logic        acc_saturated_event,
   input  logic        short_run_event,
   input  logic        dropped_edge_event,
+  input  logic        rejected_edge_event,
+  output logic [19:0] edge_limit,
   input  logic        acc_swap_busy,
   input  logic        acc_init_busy,
   input  logic        acc_page,
@@ -74,6 +76,8 @@
   localparam logic [15:0] ADDRESS_BIST_CTRL = 16'h000B;
   localparam logic [15:0] ADDRESS_BIST_RESULT = 16'h000C;
   localparam logic [15:0] ADDRESS_DROPPED_EDGES = 16'h000E;
+  localparam logic [15:0] ADDRESS_EDGE_LIMIT = 16'h0021;
+  localparam logic [15:0] ADDRESS_REJECTED_EDGES = 16'h0022;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -133,6 +137,8 @@
   logic        at_bist_ctrl;
   logic        at_bist_result;
   logic        at_dropped_edges;
+  logic        at_edge_limit;
+  logic        at_rejected_edges;
   logic        in_tap_range;
   logic        in_acc_range;
   logic        in_table_range;
@@ -163,6 +169,7 @@
   logic [2:0]  status_clear;
   logic [31:0] short_run_count;
   logic [31:0] dropped_edge_count;
+  logic [31:0] rejected_edge_count;
   logic [3:0]  level_max;
   logic [3:0]  level_max_now;
   logic [3:0]  level_pending;
@@ -321,6 +328,8 @@
   assign at_bist_ctrl = (bus_addr == ADDRESS_BIST_CTRL);
   assign at_bist_result = (bus_addr == ADDRESS_BIST_RESULT);
   assign at_dropped_edges = (bus_addr == ADDRESS_DROPPED_EDGES);
+  assign at_edge_limit = (bus_addr == ADDRESS_EDGE_LIMIT);
+  assign at_rejected_edges = (bus_addr == ADDRESS_REJECTED_EDGES);
   assign in_tap_range = (bus_addr[15:4] == 12'h001);
   assign in_acc_range = (bus_addr[15:9] == 7'h08);
   assign in_table_range = (bus_addr[15:9] == 7'h10);
@@ -483,6 +492,14 @@
     if (at_dropped_edges) begin
       local_rdata = dropped_edge_count;
     end
+
+    if (at_edge_limit) begin
+      local_rdata[19:0] = edge_limit;
+    end
+
+    if (at_rejected_edges) begin
+      local_rdata = rejected_edge_count;
+    end
   end
 
   // Answer the SPI side
@@ -643,4 +660,28 @@
     end
   end
 
+  // Count rejected edges the same way
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rejected_edge_count <= 32'd0;
+    end else if (write_strobe && at_rejected_edges) begin
+      rejected_edge_count <= {31'd0, rejected_edge_event};
+    end else if (rejected_edge_event && !(&rejected_edge_count)) begin
+      rejected_edge_count <= rejected_edge_count + 32'd1;
+    end
+  end
+
+  // Hold the outlier limit; the reset value rejects no edge
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      edge_limit <= 20'hFFFFF;
+    end else if (write_strobe && at_edge_limit) begin
+      edge_limit <= bus_wdata[19:0];
+    end
+  end
+
+  // A saturated count holds until firmware clears it
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   (&rejected_edge_count && !(write_strobe && at_rejected_edges)) |=> &rejected_edge_count);
+
 endmodule
