--- a/rtl/pue_regs.sv
+++ b/rtl/pue_regs.sv
@@ -54,11 +54,18 @@
   logic [31:0] request_wdata;
   logic        ack_seen;          // core acknowledge in cfg_clk
   logic        acknowledged;      // access done, waiting for cfg_req to fall
+  logic        flush;             // handshake flush after a cfg reset
+  logic        draining;          // flush answered, waiting for the answer to fall
+  logic        flush_ack_seen;    // core flush acknowledge in cfg_clk
+  logic        core_reset_seen;   // core reset in cfg_clk
+  logic        both_resets;
   logic        capture;
   logic        complete;
   logic        retire;
   logic        request_seen;      // request in clk
   logic        core_ack;
+  logic        flush_seen;        // flush in clk
+  logic        core_flush_ack;
   logic        access;
   logic        write;
   logic [31:0] read_value;
@@ -70,9 +77,9 @@
   end
 
   // CFG HANDSHAKE
-  // A new access is captured only once the acknowledge of the last one has fallen, so a cfg reset
-  // in mid-access cannot let that acknowledge complete the next access.
-  assign capture = cfg_req & ~request & ~ack_seen & ~cfg_reset;
+  // A cfg reset takes the request back, and the core may still answer it. Nothing is captured until the
+  // core has answered a flush, which it does only once it sees the request low and its acknowledge low.
+  assign capture = cfg_req & ~request & ~ack_seen & ~flush & ~draining & ~cfg_reset;
   assign complete = request & ~acknowledged & ack_seen;
   assign retire = acknowledged & ~cfg_req;
 
@@ -104,6 +111,35 @@
     end
   end
 
+  // FLUSH
+  // A cfg reset raises the flush from idle and holds it, but never cuts a drain short. The request has
+  // stayed low since that drain's flush rose, and a flush raised again before the core has answered its
+  // fall would let the old answer end the new flush.
+  // While the core reset is seen as well, the flush is raised and the drain dropped whatever their state,
+  // which gives the loop a value at power-up. The two resets must then stay low together for sixteen cycles
+  // of the slower clock (Interface, Resets), so the core's answer has settled before either reset ends.
+  assign both_resets = cfg_reset & core_reset_seen;
+
+  always_ff @(posedge cfg_clk) begin
+    if (both_resets) begin
+      flush <= 1'b1;
+    end else if (cfg_reset) begin
+      flush <= flush | ~draining;
+    end else if (flush_ack_seen) begin
+      flush <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge cfg_clk) begin
+    if (both_resets) begin
+      draining <= 1'b0;
+    end else if (cfg_reset) begin
+      draining <= draining & flush_ack_seen;
+    end else begin
+      draining <= (flush | draining) & flush_ack_seen;
+    end
+  end
+
   // The reset is registered, so it clears the acknowledge one edge late. Forcing the port low from
   // the edge that samples cfg_rst_n keeps a host that requests in the first cycle after a one-cycle
   // reset from taking the old acknowledge as its own.
@@ -132,10 +168,31 @@
     .q     (ack_seen)
   );
 
+  pue_sync flush_synchronizer (
+    .clk   (clk),
+    .reset (1'b0),
+    .d     (flush),
+    .q     (flush_seen)
+  );
+
+  pue_sync flush_ack_synchronizer (
+    .clk   (cfg_clk),
+    .reset (1'b0),
+    .d     (core_flush_ack),
+    .q     (flush_ack_seen)
+  );
+
+  pue_sync core_reset_synchronizer (
+    .clk   (cfg_clk),
+    .reset (1'b0),
+    .d     (reset),
+    .q     (core_reset_seen)
+  );
+
   // CORE HANDSHAKE
   // The acknowledge follows the request down even in core reset, and rises only out of reset, so an
   // access taken before a core reset completes once and one arriving during it waits.
-  assign access = request_seen & ~core_ack & ~reset;
+  assign access = request_seen & ~core_ack & ~reset & ~flush_seen;
   assign write = access & request_we;
 
   always_ff @(posedge clk) begin
@@ -146,6 +203,11 @@
     end
   end
 
+  // The flush answer is registered after the acknowledge has fallen, so it cannot overtake it.
+  always_ff @(posedge clk) begin
+    core_flush_ack <= flush_seen & ~request_seen & ~core_ack;
+  end
+
   // REQUEST REGISTERS
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/constraints/pue.sdc
+++ b/constraints/pue.sdc
@@ -102,6 +102,26 @@
 set_max_delay 5000 -ignore_clock_latency -from $read_data -to $read_capture
 set_false_path -hold -from $read_data -to $read_capture
 
+# The flush level after a cfg reset reaches the core synchronizer at any phase of clk, and the core's flush
+# acknowledge reaches the cfg synchronizer at any phase of cfg_clk. Each is a level held until the other side
+# has answered it, so one period of the receiving clock bounds the path. No hold check across the crossing.
+set flush [get_cells {u_regs.flush$*}]
+set flush_sync [get_cells {u_regs.flush_synchronizer.*}]
+set flush_acknowledge [get_cells {u_regs.core_flush_ack*}]
+set flush_acknowledge_sync [get_cells {u_regs.flush_ack_synchronizer.*}]
+set_max_delay 1000 -ignore_clock_latency -from $flush -to $flush_sync
+set_false_path -hold -from $flush -to $flush_sync
+set_max_delay 5000 -ignore_clock_latency -from $flush_acknowledge -to $flush_acknowledge_sync
+set_false_path -hold -from $flush_acknowledge -to $flush_acknowledge_sync
+
+# The registered core reset reaches the cfg synchronizer at any phase of cfg_clk. It only gives the flush
+# a value while both resets are held for sixteen cycles of the slower clock (Interface, Resets), so one
+# cfg period bounds the path. No hold check across the crossing.
+set core_reset [get_cells {reset$*}]
+set core_reset_sync [get_cells {u_regs.core_reset_synchronizer.*}]
+set_max_delay 5000 -ignore_clock_latency -from $core_reset -to $core_reset_sync
+set_false_path -hold -from $core_reset -to $core_reset_sync
+
 # STATUS
 set_output_delay {*}$config -max 2000 [get_ports status_*]
 set_output_delay {*}$config -min 0 [get_ports status_*]
--- a/constraints/pue_shift.sdc
+++ b/constraints/pue_shift.sdc
@@ -102,6 +102,26 @@
 set_max_delay 10000 -ignore_clock_latency -from $read_data -to $read_capture
 set_false_path -hold -from $read_data -to $read_capture
 
+# The flush level after a cfg reset reaches the core synchronizer at any phase of clk, and the core's flush
+# acknowledge reaches the cfg synchronizer at any phase of cfg_clk. Each is a level held until the other side
+# has answered it, so one period of the receiving clock bounds the path. No hold check across the crossing.
+set flush [get_cells {u_regs.flush$*}]
+set flush_sync [get_cells {u_regs.flush_synchronizer.*}]
+set flush_acknowledge [get_cells {u_regs.core_flush_ack*}]
+set flush_acknowledge_sync [get_cells {u_regs.flush_ack_synchronizer.*}]
+set_max_delay 10000 -ignore_clock_latency -from $flush -to $flush_sync
+set_false_path -hold -from $flush -to $flush_sync
+set_max_delay 10000 -ignore_clock_latency -from $flush_acknowledge -to $flush_acknowledge_sync
+set_false_path -hold -from $flush_acknowledge -to $flush_acknowledge_sync
+
+# The registered core reset reaches the cfg synchronizer at any phase of cfg_clk. It only gives the flush
+# a value while both resets are held for sixteen cycles of the slower clock (Interface, Resets), so one
+# cfg period bounds the path. No hold check across the crossing.
+set core_reset [get_cells {reset$*}]
+set core_reset_sync [get_cells {u_regs.core_reset_synchronizer.*}]
+set_max_delay 10000 -ignore_clock_latency -from $core_reset -to $core_reset_sync
+set_false_path -hold -from $core_reset -to $core_reset_sync
+
 # STATUS
 set_output_delay {*}$config -max 2000 [get_ports status_*]
 set_output_delay {*}$config -min 0 [get_ports status_*]
