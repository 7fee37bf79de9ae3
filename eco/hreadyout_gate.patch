diff --git a/rtl/rce_top.sv b/rtl/rce_top.sv
index b984925..648bf92 100644
--- a/rtl/rce_top.sv
+++ b/rtl/rce_top.sv
@@ -328,6 +328,8 @@ module rce_top
   logic core_ack;
   logic [31:0] core_rdata;
 
+  logic hreadyout_q;
+
   rce_ahb_slave u_ahb (
     .hclk          (hclk),
     .hresetn       (fabric_rst_n),
@@ -340,7 +342,7 @@ module rce_top
     .ahb_hwdata    (ahb_hwdata),
     .ahb_hready    (ahb_hready),
     .ahb_hrdata    (ahb_hrdata),
-    .ahb_hreadyout (ahb_hreadyout),
+    .ahb_hreadyout (hreadyout_q),
     .ahb_hresp     (ahb_hresp),
     .core_ready    (core_ready),
     .req           (fabric_req),
@@ -351,6 +353,12 @@ module rce_top
     .ack_rdata     (core_rdata)
   );
 
+  // AHB-Lite wants HREADYOUT high while HRESETn is low. The slave's register
+  // is reset at hclk edges only, so the pin itself holds the port high from
+  // its fall. Once it rises, the register drives the port again, with the
+  // wait state of a transfer taken while the synchronized reset is still low.
+  assign ahb_hreadyout = hreadyout_q || !hresetn;
+
   rce_reg_block u_regs (
     .clk            (clk),
     .rst_n          (core_rst_n),
diff --git a/tb/README.rst b/tb/README.rst
index 2e7a268..bc9ef7d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,9 +72,17 @@ grace is ``GRACE`` cycles from the advance away from it, and ``GRACE`` +
 ``SETTLE`` for tag 0 after the first advance that follows a core reset. While
 ``GRACE`` or ``SETTLE`` is being changed the lower value is used.
 
-No output is judged before the first clock edge with ``rst_n`` low, and the
-random numbers come from the bench's own generator seeded by ``+seed``, so
-the same runs serve for netlists started from random register values.
+``ahb_hreadyout`` must be high at every ``hclk`` edge at which ``hresetn`` is
+low, from the first edge of the run and from the first edge after each fall.
+It is read at the edge itself, because ``hresetn`` can fall late in a cycle.
+The other AHB-Lite checks and the master sample the outputs half a cycle
+before the edge. The bench raises ``hresetn`` a fifth of a cycle after an
+edge, so a wait state that starts when it rises is in place by that sample.
+
+Apart from ``ahb_hreadyout`` in fabric reset, no output is judged before the
+first clock edge with its reset low, and the random numbers come from the
+bench's own generator seeded by ``+seed``, so the same runs serve for
+netlists started from random register values.
 
 Runs
 ----
@@ -107,9 +115,16 @@ Runs
        ``cmd_ready`` on, and a core register access as soon as the core is
        ready.
    * - ``+test=fabric_reset +seed=3``
-     - ``hresetn`` alone four times during core register reads and writes
-       while the core keeps working, then a core register access in the first
-       cycle after ``hresetn`` rises
+     - Twelve fabric resets in the wait states of core register reads while
+       the core keeps working, six on ``CMD_COUNT`` and six on
+       ``FREE_COUNT``. ``hresetn`` falls 10% to 90% into the cycle after one
+       to three wait states, stays low for 4 to 8 ``hclk`` edges and rises
+       just after an edge. ``ahb_hreadyout`` must be high at each of those
+       edges, the first one included, and a read of the same register right
+       after the release must complete with OKAY. The run fails if a reset
+       misses the wait states. Then ``hresetn`` alone four times during core
+       register reads and writes, then a core register access in the first
+       cycle after ``hresetn`` rises.
    * - ``+test=revival +seed=4``
      - revival and a new zero crossing while a candidate waits, with the new
        zero event timed around the stale entry's recheck, once with the
diff --git a/tb/rce_tb.sv b/tb/rce_tb.sv
index 4879cef..07c769d 100644
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -2130,13 +2130,105 @@ module rce_tb;
     end
   endtask
 
+  // fabric reset in the wait states of a core register read
+  task automatic fabric_reset_in_wait(int round, inout int reached);
+    logic [11:0] addr;
+    string name;
+    int data_edges;
+    int fraction;
+    int low_edges;
+    int unsigned commands_before;
+    int unsigned frees_before;
+    bit read_done;
+    bit read_abandoned;
+    bit waiting;
+    logic [31:0] data;
+    bit error;
+    bit abandoned;
+    int polls;
+
+    addr = round % 2 == 0 ? REG_CMD_COUNT : REG_FREE_COUNT;
+    name = round % 2 == 0 ? "CMD_COUNT" : "FREE_COUNT";
+    data_edges = 1 + below(3);
+    fraction = 10 + below(81);
+    low_edges = 4 + below(5);
+
+    // the read, from its address phase into its wait states
+    read_done = 1'b0;
+    read_abandoned = 1'b0;
+    fork
+      begin
+        logic [31:0] unused;
+        bit unused_error;
+        int unused_waits;
+        bus(1'b0, addr, 3'd2, '0, unused, unused_error, unused_waits, read_abandoned);
+        read_done = 1'b1;
+      end
+    join_none
+    polls = 0;
+    do begin
+      @(posedge hclk);
+      polls++;
+    end while (!(ahb_hsel && ahb_htrans[1] && ahb_haddr == addr && ahb_hreadyout) && polls < 64);
+    waiting = polls < 64;
+    repeat (data_edges) begin
+      @(posedge hclk);
+      waiting &= ahb_hreadyout === 1'b0;
+    end
+    #(hclk_period_ns * fraction / 100.0 * 1.0ns);
+    waiting &= ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && !read_done;
+    if (waiting) begin
+      reached++;
+    end else begin
+      fail($sformatf("fabric reset %0d not in the wait states of the %s read: ahb_hreadyout %b ahb_hresp %b, read done %b",
+                     round, name, ahb_hreadyout, ahb_hresp, read_done));
+    end
+
+    // hresetn low, then raised just after an edge
+    hresetn = 1'b0;
+    for (int edge_index = 1; edge_index <= low_edges; edge_index++) begin
+      @(posedge hclk);
+      if (ahb_hreadyout !== 1'b1) begin
+        fail($sformatf("ahb_hreadyout low at hclk edge %0d with hresetn low (fabric reset %0d, %s read, hresetn fell %0d%% into the cycle)",
+                       edge_index, round, name, fraction));
+      end
+    end
+    #(ahb.drive_delay * 1.0ns);
+    hresetn = 1'b1;
+    if (!read_done || !read_abandoned) begin
+      fail($sformatf("%s read not abandoned by fabric reset %0d", name, round));
+    end
+
+    // the bus at once after the release
+    commands_before = model.commands;
+    frees_before = model.frees_taken;
+    reg_access(1'b0, addr, '0, data, error, abandoned);
+    if (error || abandoned) begin
+      fail($sformatf("%s read after fabric reset %0d: error %b abandoned %b", name, round, error, abandoned));
+    end else if (addr == REG_CMD_COUNT && (data < commands_before || data > model.commands)) begin
+      fail($sformatf("CMD_COUNT reads %0d after fabric reset %0d, %0d to %0d commands accepted", data, round,
+                     commands_before, model.commands));
+    end else if (addr == REG_FREE_COUNT && data < frees_before) begin
+      fail($sformatf("FREE_COUNT reads %0d after fabric reset %0d, %0d frees taken before the read", data, round,
+                     frees_before));
+    end
+    $display("NOTE fabric reset %0d in the %s read: hresetn fell %0d%% into the cycle after wait state %0d, low for %0d edges",
+             round, name, fraction, data_edges, low_edges);
+  endtask
+
   task automatic test_fabric_reset();
     int extra[$];
+    int reached;
     watchdog_cycles = 30000;
     packets(50, 20, 180);
     fr_pct = 70;
     background(0, 4096, 100, 50, 8, 30);
     cycles(600);
+    reached = 0;
+    for (int round = 0; round < 12; round++) begin
+      fabric_reset_in_wait(round, reached);
+    end
+    $display("NOTE %0d of 12 fabric resets fell in wait states", reached);
     for (int round = 0; round < 4; round++) begin
       fabric_reset_during_access(round);
       cycles(300);
diff --git a/tb/rce_tb_ahb.sv b/tb/rce_tb_ahb.sv
index b6e6f40..dbbc97a 100644
--- a/tb/rce_tb_ahb.sv
+++ b/tb/rce_tb_ahb.sv
@@ -85,6 +85,22 @@ module rce_tb_ahb (
     previous_valid = checks_on && hresetn;
   end
 
+  // hreadyout in fabric reset
+  int reset_edge = 0;
+
+  // The port is read at the edge itself rather than from the half-cycle
+  // sample, because hresetn may fall in the second half of the cycle.
+  always @(posedge hclk) begin
+    if (hresetn) begin
+      reset_edge = 0;
+    end else begin
+      reset_edge++;
+      if (hreadyout !== 1'b1) begin
+        fail($sformatf("hreadyout %b at hclk edge %0d with hresetn low", hreadyout, reset_edge));
+      end
+    end
+  end
+
   task automatic drive_address(input transfer_t t);
     hsel = 1'b1;
     haddr = t.addr;
