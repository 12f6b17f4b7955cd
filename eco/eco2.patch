ECO 2, park off: PARK_OFF in CTRL[1] (odp_regs), carried to the decision in odp_miss, which
then answers NAK where it would park.

--- a/rtl/odp_regs.sv
+++ b/rtl/odp_regs.sv
@@ -95,8 +95,21 @@
     end
   end
 
-  // Bit 1 of CTRL is kept for a later revision, so the base stores no CTRL bit.
-  assign ctrl = '0;
+  // CTRL, whose only bit is PARK_OFF
+  logic ctrl_write;
+  logic park_off;
+
+  assign ctrl_write = write_enable & (phase_word == WORD_CTRL);
+
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      park_off <= 1'b0;
+    end else if (ctrl_write) begin
+      park_off <= hwdata[1];
+    end
+  end
+
+  assign ctrl = {30'd0, park_off, 1'b0};
 
   // NAK interrupt
   logic        irq_status;
--- a/rtl/odp_tracker.sv
+++ b/rtl/odp_tracker.sv
@@ -494,6 +494,7 @@
     .rst            (unit_rst[RESET_MISS]),
     .run            (run_east),
     .test_en        (scan_en),
+    .park_off       (ctrl_core[1]),
     .hp_valid       (host_valid),
     .hp_data        (host_data),
     .hp_ready       (host_ready),
--- a/rtl/odp_miss.sv
+++ b/rtl/odp_miss.sv
@@ -17,6 +17,7 @@
   input  logic                 rst,
   input  logic                 run,
   input  logic                 test_en,
+  input  logic                 park_off,
 
   // host port, only the message fields are read
   input  logic                 hp_valid,
@@ -599,6 +600,7 @@
     .clk            (clk),
     .rst            (rst),
     .test_en        (test_en),
+    .park_off       (park_off),
     .fault          (fault),
     .tk_free        (tk_free),
     .tk_next        (tk_next),
--- a/rtl/odp_miss_decide.sv
+++ b/rtl/odp_miss_decide.sv
@@ -13,6 +13,7 @@
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 test_en,
+  input  logic                 park_off,
 
   // the report's held flag is not needed, since park is queried for every report
   /* verilator lint_off UNUSEDSIGNAL */
@@ -310,8 +311,20 @@
   assign absent[1] = current.absent[1] | (two & (inval_second != '0));
   assign held_back = (absent != '0) | query_overlap;
 
+  // The PARK_OFF copy sits in the north-west corner with the other configuration words, so it is
+  // registered here and the wire across the block stays off the judge cycle.
+  logic park_off_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      park_off_q <= 1'b0;
+    end else begin
+      park_off_q <= park_off;
+    end
+  end
+
   // the park-or-NAK choice
-  assign park_allowed = tk_free & (seg_free >= {2'b00, segments});
+  assign park_allowed = tk_free & (seg_free >= {2'b00, segments}) & !park_off_q;
 
   always_comb begin
     if (!held_back) begin
