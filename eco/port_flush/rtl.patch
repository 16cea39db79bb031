diff --git a/rtl/port/port_reset_control.sv b/rtl/port/port_reset_control.sv
index 66d4210..01f323d 100644
--- a/rtl/port/port_reset_control.sv
+++ b/rtl/port/port_reset_control.sv
@@ -4,6 +4,7 @@ module port_reset_control (
   input  logic        port_ready,
   input  logic        mac_empty,
   input  logic        fifo_empty,
+  input  logic        table_empty,
   input  logic [31:0] time_now,
   input  logic        time_step,
   input  logic [15:0] cfg_grant_lead,
@@ -22,9 +23,10 @@ module port_reset_control (
   localparam logic [31:0] OWN_LATENCY_NS = 32'd8;
   localparam logic [4:0]  EMPTY_CYCLES = 5'd16;
 
-  logic ready_seen;
-  logic empty_seen;
-  logic armed;
+  logic         ready_seen;
+  logic         empty_seen;
+  logic         armed;
+  drain_state_t state;
 
   sync_bit #(
     .RESET_VALUE(1'b1)
@@ -53,11 +55,13 @@ module port_reset_control (
   end
 
   assign port_up = armed && ready_seen;
-  assign flush = !port_up;
 
-  // drain wait: grant lead, then an empty MAC and status FIFO for 16 cycles in a row; a time step
-  // restarts the lead so that a step back cannot stretch it
-  drain_state_t state;
+  // the flush runs on after the port is up until the table is empty, since a reset can be shorter
+  // than one cycle per entry
+  assign flush = !port_up || state == DRAIN_DOWN;
+
+  // drain wait: flush, grant lead, then an empty MAC and status FIFO for 16 cycles in a row; a time
+  // step restarts the lead so that a step back cannot stretch it
   logic [31:0]  lead_end;
   logic [31:0]  lead_left;
   logic [4:0]   empty_count;
@@ -72,7 +76,9 @@ module port_reset_control (
     end else begin
       case (state)
         DRAIN_DOWN: begin
-          state <= DRAIN_LEAD;
+          if (table_empty) begin
+            state <= DRAIN_LEAD;
+          end
         end
         DRAIN_LEAD: begin
           // lead_end takes the new time base at the end of a step's cycle, so the wait holds in it
diff --git a/rtl/port/sch_port.sv b/rtl/port/sch_port.sv
index 80765f2..55097a8 100644
--- a/rtl/port/sch_port.sv
+++ b/rtl/port/sch_port.sv
@@ -556,6 +556,7 @@ module sch_port
     .port_ready(port_ready),
     .mac_empty(mac_empty),
     .fifo_empty(status_empty),
+    .table_empty(ogt_count == 8'd0),
     .time_now(time_value[31:0]),
     .time_step(time_stepped),
     .cfg_grant_lead(cfg_grant_lead),
