diff --git a/model/edges.py b/model/edges.py
index 2ae1e72..663e1b0 100644
--- a/model/edges.py
+++ b/model/edges.py
@@ -5,9 +5,15 @@ from .readpath import LEVEL_UNIT, level_of
 MARK_CAP = 9
 SPACE_CAP = 5
 BINS = 128
+EDGE_LIMIT_RESET = 0xFFFFF
+COUNTER_TOP = 0xFFFFFFFF
 MEMORIES = ("lead sums", "lead counts", "trail sums", "trail counts")
 
 
+def count_up(value):
+    return min(value + 1, COUNTER_TOP)
+
+
 def run_length(bit_at, start, direction, value, cap):
     length = 0
     index = start
@@ -31,12 +37,19 @@ def edge_metric(bit_at, y_at, k, moved_bits):
 
 
 class EdgeMonitor:
-    """Accumulator page filled from bhat(i) and y(i); memories as lists of 128 unsigned words."""
+    """Accumulator page filled from bhat(i) and y(i); memories as lists of 128 unsigned words.
 
-    def __init__(self, layer=0):
+    Each edge has one outcome, tested in this order: short run, dropped, rejected, saturated,
+    accumulated. accumulated lists the edges that reach their bin, saturated ones included.
+    """
+
+    def __init__(self, layer=0, edge_limit=EDGE_LIMIT_RESET):
         self.layer = layer & 3
+        self.edge_limit = edge_limit & EDGE_LIMIT_RESET
         self.memory = [[0] * BINS for _ in MEMORIES]
         self.short_run_edges = 0
+        self.dropped_edges = 0
+        self.rejected_edges = 0
         self.saturated = False
         self.accumulated = []
 
@@ -52,8 +65,11 @@ class EdgeMonitor:
         sums[bin_index] = new_total & 0xFFFFFFFF
         counts[bin_index] = new_count
 
-    def run(self, bhat, y, last_edge):
-        """bhat(i) and y(i) as functions; edges at k for -36 <= k <= last_edge."""
+    def run(self, bhat, y, last_edge, clearing=None):
+        """bhat(i) and y(i) as functions; edges at k for -36 <= k <= last_edge.
+
+        clearing(k), if given, is true for an edge that arrives while the active page is cleared.
+        """
         for k in range(-36, last_edge + 1):
             before = bhat(k - 1)
             after = bhat(k)
@@ -67,13 +83,23 @@ class EdgeMonitor:
                 mark = run_length(bhat, k, 1, 1, MARK_CAP)
                 space = run_length(bhat, k - 1, -1, 0, SPACE_CAP)
             if mark < 2 or space < 2:
-                self.short_run_edges = min(self.short_run_edges + 1, 0xFFFFFFFF)
+                self.short_run_edges = count_up(self.short_run_edges)
                 continue
+            if clearing is not None and clearing(k):
+                self.dropped_edges = count_up(self.dropped_edges)
+                continue
+
+            # Reject an outlier before it reads its bin
             early = edge_metric(bhat, y, k, {k - 1: after})
             late = edge_metric(bhat, y, k, {k: before})
+            difference = early - late
+            if abs(difference) > self.edge_limit:
+                self.rejected_edges = count_up(self.rejected_edges)
+                continue
+
             bin_index = (self.layer << 5) | ((mark - 2) << 2) | (space - 2)
-            self.add(bin_index, trailing, early - late)
-            self.accumulated.append((k, trailing, bin_index, early - late))
+            self.add(bin_index, trailing, difference)
+            self.accumulated.append((k, trailing, bin_index, difference))
         return self
 
 
