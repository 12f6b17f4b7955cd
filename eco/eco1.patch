ECO 1, invalidations first: odp_bank_arb, and the arbiter's host_invalidate pin in odp_bank.

--- a/rtl/odp_bank_arb.sv
+++ b/rtl/odp_bank_arb.sv
@@ -6,17 +6,21 @@
 // lower levels in on every other grant. We turn the state into a priority matrix first
 // (who beats whom), so the request only passes a two-level AND-OR on its way to the grant.
 // The state moves only on a cycle in which the bank takes the grant (advance).
+// An INVALIDATE at the head of the host queue (host_invalidate) beats every requester at or below
+// the host's level, sit-out and pointer aside, and its grant leaves the pointers where they were.
 module odp_bank_arb (
   input  logic       clk,
   input  logic       rst,
   input  logic [4:0] request,
   input  logic [9:0] levels,
+  input  logic       host_invalidate,
   input  logic       advance,
   output logic [4:0] grant
 );
 
   localparam int REQUESTERS = 5;
   localparam int LEVELS = 4;
+  localparam int HOST = 4;
 
   function automatic logic [REQUESTERS-1:0] following(input logic [REQUESTERS-1:0] bits);
     logic [REQUESTERS-1:0] after;
@@ -54,6 +58,14 @@
                                                   | ((level_of[winner] == level_of[loser]) & turn)));
       end
     end
+
+    // invalidations first
+    if (host_invalidate) begin
+      for (int pipe = 0; pipe < HOST; pipe++) begin
+        beats[HOST][pipe] = last_q[pipe] | (level_of[HOST] >= level_of[pipe]);
+        beats[pipe][HOST] = !beats[HOST][pipe];
+      end
+    end
   end
 
   // grant: asserted and beaten by no other asserted requester
@@ -93,7 +105,7 @@
     always_ff @(posedge clk) begin
       if (rst) begin
         pointer_q[level] <= '0;
-      end else if (advance && granted_level == 2'(level)) begin
+      end else if (advance && granted_level == 2'(level) && !(grant[HOST] && host_invalidate)) begin
         pointer_q[level] <= after_grant;
       end
     end
--- a/rtl/odp_bank.sv
+++ b/rtl/odp_bank.sv
@@ -282,6 +282,7 @@
     .rst     (rst),
     .request (request),
     .levels  (levels_q),
+    .host_invalidate (host_head.inval),
     .advance (take),
     .grant   (grant)
   );
