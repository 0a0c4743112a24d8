diff -ruN a/rtl/mve_clear_crossing.sv b/rtl/mve_clear_crossing.sv
--- a/rtl/mve_clear_crossing.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mve_clear_crossing.sv	2026-12-22 15:45:52.694267208 +0000
@@ -0,0 +1,66 @@
+// Four-phase request and acknowledge crossing for a clear request.
+module mve_clear_crossing (
+  input  logic source_clk,
+  input  logic source_rst_n,
+  input  logic write,                 // one-cycle pulse
+  input  logic destination_clk,
+  input  logic destination_rst_n,
+  output logic clear                  // one-cycle pulse
+);
+
+  // SOURCE SIDE
+
+  logic request;
+  logic pending;
+  logic acknowledge;
+  logic acknowledge_synced;
+  logic idle;
+  logic start;
+
+  mve_sync #(.WIDTH(1)) u_acknowledge_sync (
+    .clk (source_clk),
+    .d   (acknowledge),
+    .q   (acknowledge_synced)
+  );
+
+  assign idle = ~request & ~acknowledge_synced;
+  assign start = idle & (write | pending);
+
+  // A write during a handshake is kept in pending and starts the next one
+  // once the handshake is back at zero. Later writes merge into it.
+  always_ff @(posedge source_clk) begin
+    if (!source_rst_n) begin
+      request <= 1'b0;
+      pending <= 1'b0;
+    end else begin
+      if (start)
+        request <= 1'b1;
+      else if (acknowledge_synced)
+        request <= 1'b0;
+      if (start)
+        pending <= 1'b0;
+      else if (write)
+        pending <= 1'b1;
+    end
+  end
+
+  // DESTINATION SIDE
+
+  logic request_synced;
+
+  mve_sync #(.WIDTH(1)) u_request_sync (
+    .clk (destination_clk),
+    .d   (request),
+    .q   (request_synced)
+  );
+
+  assign clear = request_synced & ~acknowledge;
+
+  always_ff @(posedge destination_clk) begin
+    if (!destination_rst_n)
+      acknowledge <= 1'b0;
+    else
+      acknowledge <= request_synced;
+  end
+
+endmodule
diff -ruN a/rtl/mve_drain.sv b/rtl/mve_drain.sv
--- a/rtl/mve_drain.sv	2026-12-22 15:45:24.990015370 +0000
+++ b/rtl/mve_drain.sv	2026-12-22 15:46:09.406545166 +0000
@@ -21,6 +21,7 @@
   output logic [5:0]  clear_address,
   // status
   output logic        done,              // one-cycle pulse after each clear and each drain
+  input  logic        clear_waits,
   output logic [15:0] codebook_waits
 );
 
@@ -141,20 +142,23 @@
 
   assign wait_event = (state == IDLE) & pending_valid & ~slot_ready & ~waited;
 
+  // A launch needs the slot loaded and a wait needs it empty, so the two
+  // never meet.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n)
       waited <= 1'b0;
-      codebook_waits <= 16'd0;
-    end else begin
-      // A launch needs the slot loaded and a wait needs it empty, so the
-      // two never meet.
-      if (launch || wait_event)
-        waited <= wait_event;
-      if (wait_event && codebook_waits != 16'hffff)
-        codebook_waits <= codebook_waits + 16'd1;
-    end
+    else if (launch || wait_event)
+      waited <= wait_event;
   end
 
+  mve_event_counter #(.ADD_WIDTH(1)) u_wait_counter (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .clear (clear_waits),
+    .add   (wait_event),
+    .count (codebook_waits)
+  );
+
   // CHECKS
 
   two_blocks_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
diff -ruN a/rtl/mve_event_counter.sv b/rtl/mve_event_counter.sv
--- a/rtl/mve_event_counter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mve_event_counter.sv	2026-12-22 15:45:52.688729276 +0000
@@ -0,0 +1,35 @@
+// Saturating 16-bit event counter with a clear.
+module mve_event_counter #(
+  parameter int ADD_WIDTH = 1
+) (
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 clear,
+  input  logic [ADD_WIDTH-1:0] add,
+  output logic [15:0]          count
+);
+
+  // SATURATING SUM
+
+  logic [16:0] sum;
+
+  (* keep *) logic [15:0] count_held;   // next value without the clear
+
+  assign sum = {1'b0, count} + 17'(add);
+  assign count_held = !rst_n ? 16'd0 : (sum[16] ? 16'hffff : sum[15:0]);
+
+  // COUNT
+
+  // The clear is applied after the sum because the routed tile's sum logic
+  // computes exactly count_held, so the layout ECO reuses it and only adds
+  // the clear.
+  always_ff @(posedge clk) begin
+    count <= (clear && rst_n) ? 16'(add) : count_held;
+  end
+
+  // CHECKS
+
+  clear_then_add: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    clear |=> count == 16'($past(add)));
+
+endmodule
diff -ruN a/rtl/mve_ring_node.sv b/rtl/mve_ring_node.sv
--- a/rtl/mve_ring_node.sv	2026-12-22 15:45:24.990589377 +0000
+++ b/rtl/mve_ring_node.sv	2026-12-22 15:46:09.406268878 +0000
@@ -1,4 +1,4 @@
-// Ring node of the tile with its read-only registers and the ring-side status copy.
+// Ring node of the tile with its registers, the ring-side status copy and the counter clears.
 module mve_ring_node #(
   parameter int LANES = 4
 ) (
@@ -13,9 +13,14 @@
   input  logic        clk,
   input  logic        rst_n,              // core reset from the tile's reset register
   input  logic [15:0] saturation_count,
-  input  logic [15:0] codebook_waits
+  input  logic [15:0] codebook_waits,
+  // counter clears, one-cycle pulses in clk
+  output logic        clear_saturation,
+  output logic        clear_waits
 );
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   // TILE ID
 
   logic [2:0] node_id;
@@ -106,13 +111,68 @@
     end
   end
 
+  // HIGH BYTE
+
+  (* keep *) logic [7:0] high_byte_held;   // next value without the revision
+  logic                  identity_read;
+  logic [7:0]            revision_bits;
+
+  assign high_byte_held = read_here ? register_value[15:8] : high_byte;
+  assign identity_read = read_here & (node_data[2:0] == 3'd0);
+  assign revision_bits = {4'd0, REVISION & {4{identity_read}}};
+
   // Both bytes are taken from the same value, so a capture between them
-  // cannot split it.
+  // cannot split it. The revision is ORed onto the released next value,
+  // so that the routed read logic stays in use and the layout ECO only adds
+  // to it.
+  always_ff @(posedge ring_clk) begin
+    high_byte <= high_byte_held | revision_bits;
+  end
+
+  // COUNTER CLEARS
+
+  logic write_here;
+  logic write_saturation;
+  logic write_waits;
+  logic write_beat;
+  logic clear_reset_n;
+
+  assign write_here = node_valid & (node_position == 2'd0) & node_data[7] & (node_data[6:3] == {1'b0, node_id});
+
   always_ff @(posedge ring_clk) begin
-    if (read_here)
-      high_byte <= register_value[15:8];
+    if (!ring_rst_n) begin
+      write_saturation <= 1'b0;
+      write_waits <= 1'b0;
+    end else if (node_valid && node_position == 2'd0) begin
+      write_saturation <= write_here & (node_data[2:0] == 3'd1);
+      write_waits <= write_here & (node_data[2:0] == 3'd2);
+    end
   end
 
+  assign write_beat = node_valid & (node_position == 2'd2);
+
+  // The ring side drops a clear while it sees the core in reset. The reset
+  // clears the counters anyway, and no handshake is left waiting on it.
+  assign clear_reset_n = ring_rst_n & core_reset_n;
+
+  mve_clear_crossing u_saturation_clear (
+    .source_clk        (ring_clk),
+    .source_rst_n      (clear_reset_n),
+    .write             (write_beat & write_saturation),
+    .destination_clk   (clk),
+    .destination_rst_n (rst_n),
+    .clear             (clear_saturation)
+  );
+
+  mve_clear_crossing u_waits_clear (
+    .source_clk        (ring_clk),
+    .source_rst_n      (clear_reset_n),
+    .write             (write_beat & write_waits),
+    .destination_clk   (clk),
+    .destination_rst_n (rst_n),
+    .clear             (clear_waits)
+  );
+
   assign ring_out_valid = node_valid;
   assign ring_out_data = node_data;
 
diff -ruN a/rtl/mve_tile.sv b/rtl/mve_tile.sv
--- a/rtl/mve_tile.sv	2026-12-22 15:45:24.990725632 +0000
+++ b/rtl/mve_tile.sv	2026-12-22 15:46:09.406914258 +0000
@@ -158,6 +158,7 @@
   logic        slot_release;
   logic        release_slot;
   logic        drain_finished;
+  logic        clear_waits;
   logic [15:0] codebook_waits;
 
   mve_drain u_drain (
@@ -177,6 +178,7 @@
     .clear_bank     (init_clear_bank),
     .clear_address  (init_clear_address),
     .done           (drain_finished),
+    .clear_waits    (clear_waits),
     .codebook_waits (codebook_waits)
   );
 
@@ -342,6 +344,7 @@
   logic [LANES-1:0] saturation_pulse;
   logic [15:0]      saturation_count;
   logic [2:0]       saturation_sum;
+  logic             clear_saturation;
 
   always_comb begin
     saturation_sum = 3'd0;
@@ -350,18 +353,20 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!core_reset_n) begin
+    if (!core_reset_n)
       saturation_pulse <= '0;
-      saturation_count <= 16'd0;
-    end else begin
+    else
       saturation_pulse <= saturation;
-      if ({1'b0, saturation_count} + {14'd0, saturation_sum} > 17'h0ffff)
-        saturation_count <= 16'hffff;
-      else
-        saturation_count <= saturation_count + {13'd0, saturation_sum};
-    end
   end
 
+  mve_event_counter #(.ADD_WIDTH(3)) u_saturation_counter (
+    .clk   (clk),
+    .rst_n (core_reset_n),
+    .clear (clear_saturation),
+    .add   (saturation_sum),
+    .count (saturation_count)
+  );
+
   // RING NODE
 
   mve_ring_node #(
@@ -377,7 +382,9 @@
     .clk              (clk),
     .rst_n            (core_reset_n),
     .saturation_count (saturation_count),
-    .codebook_waits   (codebook_waits)
+    .codebook_waits   (codebook_waits),
+    .clear_saturation (clear_saturation),
+    .clear_waits      (clear_waits)
   );
 
   // CHECKS
