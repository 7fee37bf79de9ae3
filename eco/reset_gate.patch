diff --git a/rtl/rce_cmd_ingress.sv b/rtl/rce_cmd_ingress.sv
index 8ca24ec..4df9dc9 100644
--- a/rtl/rce_cmd_ingress.sv
+++ b/rtl/rce_cmd_ingress.sv
@@ -2,10 +2,11 @@
 //
 // A command is captured in the input register at the west end and copied
 // unchanged into the decode register at the middle of the spine, where the
-// staging FIFOs split it by bank. cmd_ready is a register. It is set only
-// while every staging FIFO can take the lanes held here and in the FIFO, the
-// lanes of the command accepted at this edge and one more whole command after
-// it, counted as four lanes to the one bank.
+// staging FIFOs split it by bank. cmd_ready comes from a register, gated by
+// the synchronized reset. The register is set only while every staging FIFO
+// can take the lanes held here and in the FIFO, the lanes of the command
+// accepted at this edge and one more whole command after it, counted as four
+// lanes to the one bank.
 module rce_cmd_ingress
   import rce_pkg::*;
 (
@@ -42,6 +43,7 @@ module rce_cmd_ingress
   localparam int HELD_BITS = STAGING_LEVEL_BITS + 1;
   localparam logic [HELD_BITS-1:0] ROOM_LIMIT = HELD_BITS'(STAGING_DEPTH - CMD_LANES);
 
+  logic ready;
   logic accept;
   logic input_clk;
   logic decode_clk;
@@ -49,7 +51,7 @@ module rce_cmd_ingress
   logic [CMD_LANES-1:0][ID_BITS-1:0] input_id;
   logic [CMD_LANES-1:0][DELTA_BITS-1:0] input_delta;
 
-  assign accept = cmd_valid && cmd_ready;
+  assign accept = cmd_valid && ready;
 
   // input register
   rce_clock_gate u_input_gate (
@@ -169,12 +171,17 @@ module rce_cmd_ingress
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cmd_ready <= 1'b0;
+      ready <= 1'b0;
     end else begin
-      cmd_ready <= core_ready && !wrap_stall && &room;
+      ready <= core_ready && !wrap_stall && &room;
     end
   end
 
+  // The synchronized reset is asserted asynchronously and its register is
+  // cleared only at the next edge, so the gate keeps the port from taking a
+  // command at that edge.
+  assign cmd_ready = ready && rst_n;
+
   // The command count is clock gated, so the late accept reaches only the
   // gate and not the incrementer's carry chain.
   logic count_clk;
@@ -199,7 +206,7 @@ module rce_cmd_ingress
     if (!rst_n) begin
       stall <= 1'b0;
     end else begin
-      stall <= cmd_valid && !cmd_ready;
+      stall <= cmd_valid && !ready;
     end
   end
 
diff --git a/rtl/rce_free_buffer.sv b/rtl/rce_free_buffer.sv
index a4f2911..fbbbdad 100644
--- a/rtl/rce_free_buffer.sv
+++ b/rtl/rce_free_buffer.sv
@@ -1,11 +1,12 @@
 // Free output buffer
 //
 // Frees from the sweep pass one register, then go to the output register
-// that drives free_valid and free_data or, while it is taken, to a small
-// backlog that refills it in order. The output register and the backlog hold
-// one entry per credit, and each entry that leaves returns a credit to the
-// sweep. The buffer also stalls the command port while a free that may be at
-// the port next cycle carries a tag too old for the sequence count to run on.
+// that drives free_valid (gated by the synchronized reset) and free_data or,
+// while it is taken, to a small backlog that refills it in order. The output
+// register and the backlog hold one entry per credit, and each entry that
+// leaves returns a credit to the sweep. The buffer also stalls the command
+// port while a free that may be at the port next cycle carries a tag too old
+// for the sequence count to run on.
 module rce_free_buffer
   import rce_pkg::*;
 (
@@ -55,14 +56,15 @@ module rce_free_buffer
   logic [BACKLOG_BITS-1:0] backlog_count;
   logic [BACKLOG-1:0][ENTRY_BITS-1:0] backlog;
   logic [ENTRY_BITS-1:0] backlog_head;
+  logic output_valid;
   logic leave;
   logic refill;
   logic to_output;
   logic to_backlog;
 
-  assign leave = free_valid && free_ready;
-  assign refill = (!free_valid || leave) && backlog_count != '0;
-  assign to_output = (!free_valid || leave) && backlog_count == '0 && incoming_valid;
+  assign leave = output_valid && free_ready;
+  assign refill = (!output_valid || leave) && backlog_count != '0;
+  assign to_output = (!output_valid || leave) && backlog_count == '0 && incoming_valid;
   assign to_backlog = incoming_valid && !to_output;
 
   always_comb begin
@@ -117,10 +119,10 @@ module rce_free_buffer
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      free_valid <= 1'b0;
+      output_valid <= 1'b0;
       fre_credit <= 1'b0;
     end else begin
-      free_valid <= refill || to_output || (free_valid && !leave);
+      output_valid <= refill || to_output || (output_valid && !leave);
       fre_credit <= leave;
     end
   end
@@ -138,6 +140,10 @@ module rce_free_buffer
     output_entry <= refill ? backlog_head : incoming;
   end
 
+  // The synchronized reset is asserted asynchronously and the valid register
+  // is cleared only at the next edge, so the gate keeps a free from leaving
+  // at that edge.
+  assign free_valid = output_valid && rst_n;
   assign free_data = {{(32 - ENTRY_BITS){1'b0}}, output_entry};
 
   // The compare is registered, because cmd_seq starts at the west end of the
@@ -147,7 +153,7 @@ module rce_free_buffer
   // the limit.
   logic [2:0] old_tag;
 
-  assign old_tag[0] = free_valid && cmd_seq - output_entry[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);
+  assign old_tag[0] = output_valid && cmd_seq - output_entry[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);
   assign old_tag[1] = backlog_count != '0 && cmd_seq - backlog_head[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);
   assign old_tag[2] = incoming_valid && cmd_seq - incoming[ENTRY_BITS-1:ID_BITS] >= SEQ_BITS'(WRAP_LIMIT - 3);
 
diff --git a/tb/README.rst b/tb/README.rst
index 762e841..2e7a268 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,17 +58,19 @@ match the model as well:
   current one
 
 At the ports the bench checks the following. ``cmd_ready`` and ``free_valid``
-are low in core reset and for the first 128 cycles after it. ``free_valid``
-and ``free_data`` hold while a free waits. ``cmd_ready``, ``free_valid`` and
-``ep_current`` change only at clock edges. No control output is unknown after
-reset. Every ERROR response takes two cycles. No command is accepted while a
-free waits with a tag that is 2^15 - 64 commands old. ``ep_current`` steps by
-one and stays at 0 through settle. It advances on multiples of
-``EPOCH_INTERVAL``, never to a tag that packets in flight still carry, and
-never to a tag still in its grace. A tag's grace is ``GRACE`` cycles from
-the advance away from it, and ``GRACE`` + ``SETTLE`` for tag 0 after the
-first advance that follows a core reset. While ``GRACE`` or ``SETTLE`` is
-being changed the lower value is used.
+are low in core reset from its first clock edge on, and for the first 128
+cycles after it. ``free_valid`` and ``free_data`` hold while a free waits.
+``ep_current`` changes only at clock edges. ``cmd_ready`` and ``free_valid``
+change only at clock edges or, because the core reset gates both, by falling
+at the moment ``rst_n`` falls. This check also holds while the core is in
+reset. No control output is unknown after reset. Every ERROR response takes
+two cycles. No command is accepted while a free waits with a tag that is
+2^15 - 64 commands old. ``ep_current`` steps by one and stays at 0 through
+settle. It advances on multiples of ``EPOCH_INTERVAL``, never to a tag that
+packets in flight still carry, and never to a tag still in its grace. A tag's
+grace is ``GRACE`` cycles from the advance away from it, and ``GRACE`` +
+``SETTLE`` for tag 0 after the first advance that follows a core reset. While
+``GRACE`` or ``SETTLE`` is being changed the lower value is used.
 
 No output is judged before the first clock edge with ``rst_n`` low, and the
 random numbers come from the bench's own generator seeded by ``+seed``, so
@@ -89,8 +91,12 @@ Runs
        while 300 candidates of its own sub-bank are rechecked. It prints
        the three figures (see below).
    * - ``+test=core_reset +seed=2``
-     - Tag 0 after a quiet core reset, with a candidate of epoch 1 whose ID
-       a packet stamped 0 during settle holds through the advance to 2 and
+     - Six core resets in which ``rst_n`` falls 100 to 500 ps after an edge
+       while an empty command is offered every cycle and a free waits with
+       ``free_ready`` high for the next edge. That edge must transfer neither,
+       and after each reset the core must clear and free a new zero crossing.
+       Then tag 0 after a quiet core reset, with a candidate of epoch 1 whose
+       ID a packet stamped 0 during settle holds through the advance to 2 and
        its grace, once with ``EPOCH_INTERVAL`` 128 and once with 16 so that
        the epoch comes round to tag 0 while the packet is in flight. Then
        ``rst_n`` alone twice in mid-traffic while packets stamp and retire,
diff --git a/tb/rce_tb.sv b/tb/rce_tb.sv
index 5d986a9..4879cef 100644
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -286,8 +286,6 @@ module rce_tb;
   logic         s_free_valid = 1'b0;
   logic [31:0]  s_free_data = '0;
   logic [2:0]   s_ep_current = '0;
-  logic         e_cmd_ready = 1'b0;
-  logic         e_free_valid = 1'b0;
   logic [2:0]   e_ep_current = '0;
 
   // reset tracking
@@ -687,33 +685,39 @@ module rce_tb;
     -> ep_changed;
   endtask
 
+  // rst_n to the requested level, with what the core reset clears
+  task automatic follow_reset_request();
+    if (rst_n == !core_reset_request) begin
+      return;
+    end
+    rst_n = !core_reset_request;
+    reset_changed = 1'b1;
+    if (!rst_n) begin
+      model.reset_core();
+      cfg_interval = 256;
+      cfg_grace = 64;
+      interval_written = cycle;
+      for (int t = 0; t < 8; t++) begin
+        left_valid[t] = 1'b0;
+      end
+      tag0_long = 1'b0;
+      hold_expected = 1'b0;
+      free_order_valid = 1'b0;
+      if (cmd_pending && !cmd_directed) begin
+        cmd_pending = 1'b0;
+      end
+      gen_since_cross = 0;
+    end else begin
+      release_cycle = cycle;
+      settle_floor = 1024;
+      settle_pending = 1'b1;
+    end
+  endtask
+
   // inputs for the next edge
   task automatic drive_work();
     reset_changed = 1'b0;
-    if (rst_n != !core_reset_request) begin
-      rst_n = !core_reset_request;
-      reset_changed = 1'b1;
-      if (!rst_n) begin
-        model.reset_core();
-        cfg_interval = 256;
-        cfg_grace = 64;
-        interval_written = cycle;
-        for (int t = 0; t < 8; t++) begin
-          left_valid[t] = 1'b0;
-        end
-        tag0_long = 1'b0;
-        hold_expected = 1'b0;
-        free_order_valid = 1'b0;
-        if (cmd_pending && !cmd_directed) begin
-          cmd_pending = 1'b0;
-        end
-        gen_since_cross = 0;
-      end else begin
-        release_cycle = cycle;
-        settle_floor = 1024;
-        settle_pending = 1'b1;
-      end
-    end
+    follow_reset_request();
 
     // command
     if (!cmd_pending) begin
@@ -816,11 +820,34 @@ module rce_tb;
 
   always @(posedge clk) begin
     #(period_ns * 0.1 * 1.0ns);
-    e_cmd_ready = cmd_ready;
-    e_free_valid = free_valid;
     e_ep_current = ep_current;
   end
 
+  // The core reset gates cmd_ready and free_valid, so they may also fall at
+  // the moment rst_n falls, between two edges.
+  realtime clk_rose = 0.0;
+  realtime rst_n_fell = -1.0;
+
+  always @(posedge clk) begin
+    clk_rose = $realtime;
+  end
+
+  always @(negedge rst_n) begin
+    rst_n_fell = $realtime;
+  end
+
+  always @(cmd_ready) begin
+    if (output_checks && $realtime != clk_rose && !(cmd_ready === 1'b0 && $realtime == rst_n_fell)) begin
+      fail($sformatf("cmd_ready changed to %b between clock edges", cmd_ready));
+    end
+  end
+
+  always @(free_valid) begin
+    if (output_checks && $realtime != clk_rose && !(free_valid === 1'b0 && $realtime == rst_n_fell)) begin
+      fail($sformatf("free_valid changed to %b between clock edges", free_valid));
+    end
+  end
+
   always @(negedge clk) begin
     s_cmd_ready = cmd_ready;
     s_free_valid = free_valid;
@@ -850,9 +877,8 @@ module rce_tb;
     if (!rst_n && core_low_edges >= 8 && ep_current != 3'd0) begin
       fail($sformatf("ep_current %0d during core reset", ep_current));
     end
-    if (!reset_changed && rst_n
-        && (e_cmd_ready != cmd_ready || e_free_valid != free_valid || e_ep_current != ep_current)) begin
-      fail("cmd_ready, free_valid or ep_current changed between clock edges");
+    if (!reset_changed && rst_n && e_ep_current != ep_current) begin
+      fail("ep_current changed between clock edges");
     end
     if (hold_expected) begin
       hold_expected = 1'b0;
@@ -1859,6 +1885,69 @@ module rce_tb;
     held = {held, 28, 29, 30, 31};
   endtask
 
+  // rst_n falls offset_ps after edge k - 1 while a command is offered and a
+  // free waits, with free_ready high for edge k. Edge k must transfer neither.
+  task automatic reset_between_edges(int offset_ps, int low_cycles);
+    int id;
+    logic ready_before;
+    logic valid_before;
+    logic [31:0] data_before;
+    bit offered;
+    bit wanted;
+    bit command_taken;
+    bit free_taken;
+
+    // the free of a new zero crossing held at the port
+    fr_hold = 1'b1;
+    id = fresh_id(1024, 4096);
+    send(command(lane(id, 1), lane(id, -1)));
+    wait_free_head(id);
+    @(cycle_done);
+
+    // free_ready for edge k, then rst_n low between edges k - 1 and k
+    fr_force = 1'b1;
+    @(posedge clk);
+    #(offset_ps * 1.0ps);
+    ready_before = cmd_ready;
+    valid_before = free_valid;
+    data_before = free_data;
+    core_reset_request = 1'b1;
+    mid_run_reset = 1'b1;
+    stall_check = 1'b0;
+    follow_reset_request();
+
+    // the port a quarter period before edge k
+    @(negedge clk);
+    #(period_ns * 0.25 * 1.0ns);
+    offered = cmd_valid;
+    wanted = free_ready;
+    command_taken = cmd_valid && cmd_ready;
+    free_taken = free_valid && free_ready;
+    @(cycle_done);
+    $display("NOTE core reset at cycle %0d, rst_n fell %0d ps after the edge with a command offered and the free of ID %0d wanted",
+             cycle, offset_ps, id);
+    if (!ready_before || !valid_before || int'(data_before[13:0]) != id || !offered || !wanted) begin
+      fail($sformatf("reset between edges not reached: cmd_ready %b free_valid %b free_data 0x%08h before rst_n fell, then cmd_valid %b free_ready %b",
+                     ready_before, valid_before, data_before, offered, wanted));
+    end
+    if (command_taken) begin
+      fail($sformatf("command transferred at the first edge after rst_n fell (%0d ps after the edge before)",
+                     offset_ps));
+    end
+    if (free_taken) begin
+      fail($sformatf("free of ID %0d transferred at the first edge after rst_n fell (%0d ps after the edge before)",
+                     id, offset_ps));
+    end
+
+    // the core clears and runs again
+    while (core_low_edges < low_cycles) begin
+      @(cycle_done);
+    end
+    core_reset_request = 1'b0;
+    wait_core_ready();
+    configure(16, 16, 64);
+  endtask
+
   // A packet P0 stamped 0 is in flight at a quiet core reset. During settle
   // y gets a route, a packet P1 stamped 0 reads y, and P0 retires, so tag 0's
   // counter reads zero while P1 holds y. y falls to zero just after the
@@ -1941,8 +2030,21 @@ module rce_tb;
   task automatic test_core_reset();
     int held[$];
     int extra[$];
+    int id;
     watchdog_cycles = 40000;
 
+    // core resets that fall between edges, with empty commands every cycle
+    configure(16, 16, 64);
+    gen_mode = GEN_EMPTY;
+    gen_offer_pct = 100;
+    for (int round = 0; round < 6; round++) begin
+      reset_between_edges(100 + 80 * round, 5 + below(11));
+    end
+    fr_hold = 1'b0;
+    id = fresh_id(1024, 4096);
+    send(command(lane(id, 1), lane(id, -1)));
+    wait_freed(id);
+
     // tag 0 after a quiet reset, then with the epoch coming round to 0
     tag_zero_case(128, extra);
     tag_zero_case(16, extra);
