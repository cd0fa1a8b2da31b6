diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -44,7 +44,7 @@
    * - ``rx_ctl``
      - in
      - ``rx_clk``
-     - The word is a control word (1) or a sample word (0).
+     - The word is a control word (0) or a sample word (1).
    * - ``rx_i0[7:0]``, ``rx_q0[7:0]``
      - in
      - ``rx_clk``
@@ -100,9 +100,9 @@
 -------------
 
 On each rising edge of ``rx_clk`` with ``rx_valid`` high one receive word
-is taken. A sample word (``rx_ctl`` low) carries one complex sample for each
+is taken. A sample word (``rx_ctl`` high) carries one complex sample for each
 channel: ``rx_i0``, ``rx_q0`` for channel 0 and ``rx_i1``, ``rx_q1`` for
-channel 1. A control word (``rx_ctl`` high) carries a 32-bit payload
+channel 1. A control word (``rx_ctl`` low) carries a 32-bit payload
 ``P = {rx_i0, rx_q0, rx_i1, rx_q1}``, so ``P[31:24]`` is ``rx_i0``.
 
 Words are taken in the order received. The core consumes one word a cycle
diff --git a/rtl/rx_capture.sv b/rtl/rx_capture.sv
--- a/rtl/rx_capture.sv
+++ b/rtl/rx_capture.sv
@@ -20,7 +20,7 @@
       fifo_wr_data <= '0;
     end else begin
       valid_q <= rx_valid;
-      fifo_wr_data <= {rx_ctl, rx_i0, rx_q0, rx_i1, rx_q1};
+      fifo_wr_data <= {!rx_ctl, rx_i0, rx_q0, rx_i1, rx_q1};
     end
   end
 
diff --git a/tb/fdbaq_tb.sv b/tb/fdbaq_tb.sv
--- a/tb/fdbaq_tb.sv
+++ b/tb/fdbaq_tb.sv
@@ -744,7 +744,7 @@
     end
     @(negedge rx_clk);
     rx_valid = 1'b1;
-    rx_ctl = control;
+    rx_ctl = !control;
     {rx_i0, rx_q0, rx_i1, rx_q1} = payload;
     last_word_time = $realtime + rx_period / 2.0;
     if (counting && !control)
