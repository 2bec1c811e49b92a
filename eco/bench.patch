diff -ruN orig/tb/m2l_tb.sv new/tb/m2l_tb.sv
--- orig/tb/m2l_tb.sv	2026-12-24 16:16:25.948056121 +0000
+++ new/tb/m2l_tb.sv	2026-12-24 16:16:25.950936232 +0000
@@ -35,20 +35,23 @@
   // core events up to 20 ns before the presetn release may still be reported
   localparam real PRESETN_REPORT_NS = 20.0;
 
-  localparam logic [11:0] ADDRESS_ID         = 12'h000;
-  localparam logic [11:0] ADDRESS_CONFIG     = 12'h004;
-  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
-  localparam logic [11:0] ADDRESS_STEP_COUNT = 12'h00C;
-  localparam logic [11:0] ADDRESS_EVENT      = 12'h010;
-  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
-  localparam logic [31:0] ID_VALUE           = 32'h4D32_4C01;
+  localparam logic [11:0] ADDRESS_ID          = 12'h000;
+  localparam logic [11:0] ADDRESS_CONFIG      = 12'h004;
+  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
+  localparam logic [11:0] ADDRESS_STEP_COUNT  = 12'h00C;
+  localparam logic [11:0] ADDRESS_EVENT       = 12'h010;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h014;
+  localparam logic [11:0] ADDRESS_STEP_TARGET = 12'h018;
+  localparam logic [31:0] ID_VALUE            = 32'h4D32_4C01;
 
   localparam logic [31:0] EVENT_OP_LAST    = 32'h01;
   localparam logic [31:0] EVENT_MP_LAST    = 32'h02;
   localparam logic [31:0] EVENT_DESC_RSVD  = 32'h04;
   localparam logic [31:0] EVENT_DESC_SEQ   = 32'h08;
   localparam logic [31:0] EVENT_SWEEP_DONE = 32'h10;
+  localparam logic [31:0] EVENT_STEP_MATCH = 32'h20;
   localparam logic [31:0] EVENT_ALL        = 32'h1F;
+  localparam logic [31:0] EVENT_FLAGS      = 32'h3F;
 
   // tlast faults of one buffer or vector
   localparam int FAULT_NONE    = 0;
@@ -717,6 +720,10 @@
     apb_sample_edge = pclk_cycle;
     apb_accesses    = apb_accesses + 1;
     @(posedge pclk);
+    // The bus leaves the access phase 100 ps after the edge that ends it.
+    // Changed at that edge, Verilator's gate-level model of one netlist took
+    // the new bus values into a register at the same edge.
+    #0.1;
     apb_random = int'(xorshift(apb_random));
     psel    <= 1'b0;
     penable <= 1'b0;
@@ -1053,6 +1060,74 @@
     return mp_accept_cycle[(step + 1) * MP_BEATS] - mp_accept_cycle[step * MP_BEATS];
   endfunction
 
+  // A step whose predecessor adds to the local accumulator waits at entry 7,
+  // the first read of (2, 2), for beat 11, which holds coefficients 4 and 5
+  // of the last lane. Entry 7 is in S0 in the cycle that ends at edge E + 8,
+  // so the stall freezes the edges from E + 10, just after the accumulator
+  // read of the previous step's last pass 3 entry, and that entry's S10 write
+  // must use the data held through every frozen edge. The beat is taken at
+  // edge E + delay and its coefficients are written at the next two edges,
+  // so the step takes max(0, delay - 5) cycles longer.
+  localparam int SOURCE_HOLD_BEAT  = 3 * LANES - 1;
+  localparam int SOURCE_HOLD_ENTRY = 7;
+
+  task automatic source_hold_round(input string name);
+    int extra [MAX_STEPS];
+    int trial;
+    int delay;
+    int start_edge;
+    int take_edge;
+    int period;
+    int expected;
+    start_case(name);
+    foreach (extra[i]) begin
+      extra[i] = 0;
+    end
+    trial = 0;
+    for (int step = 2; step + 1 < case_steps; step++) begin
+      if (!step_first[step] && !step_first[step - 1]) begin
+        delay    = 4 + trial % 12;
+        mp_limit = step * MP_BEATS + SOURCE_HOLD_BEAT;
+
+        // the step starts one edge before its successor's descriptor is taken
+        wait (desc_generation == case_generation && desc_index > step + 1);
+        @(negedge clk);
+        start_edge = desc_accept_cycle[step + 1] - 1;
+        wait_until_cycle(start_edge + delay - 1);
+        if (mp_index != step * MP_BEATS + SOURCE_HOLD_BEAT) begin
+          abort($sformatf("stalls: beat %0d of step %0d is not waiting at edge %0d (mp index %0d)",
+                          SOURCE_HOLD_BEAT, step, start_edge + delay - 1, mp_index));
+        end
+        mp_limit = case_steps * MP_BEATS;
+        wait (mp_index > step * MP_BEATS + SOURCE_HOLD_BEAT);
+        @(negedge clk);
+        take_edge = mp_accept_cycle[step * MP_BEATS + SOURCE_HOLD_BEAT];
+        if (take_edge != start_edge + delay) begin
+          abort($sformatf("stalls: beat %0d of step %0d taken at edge %0d, planned %0d", SOURCE_HOLD_BEAT, step,
+                          take_edge, start_edge + delay));
+        end
+        extra[step] = (delay > SOURCE_HOLD_ENTRY - 2) ? delay - (SOURCE_HOLD_ENTRY - 2) : 0;
+        $display("stalls source hold: case %s step %0d starts at edge %0d, beat %0d taken at %0d, %0d frozen edges expected",
+                 case_name, step, start_edge, SOURCE_HOLD_BEAT, take_edge, extra[step]);
+        trial = trial + 1;
+      end
+    end
+    wait_case_done();
+    if (trial < 12) begin
+      abort($sformatf("stalls: only %0d source hold trials in case %s", trial, name));
+    end
+
+    // a step's period is 960 cycles plus its frozen edges
+    for (int step = 1; step + 1 < case_steps; step++) begin
+      period   = desc_accept_cycle[step + 1] - desc_accept_cycle[step];
+      expected = (step_first[step] ? FIRST_STEP_CYCLES : STEP_CYCLES) + extra[step - 1];
+      if (period != expected) begin
+        fail($sformatf("stalls: case %s step %0d started %0d cycles after step %0d, expected %0d (%0d frozen edges)",
+                       case_name, step, period, step - 1, expected, extra[step - 1]));
+      end
+    end
+  endtask
+
   // Beat 10 of step 7 holds entry 7 in S2 while step 6, which adds to the
   // local accumulator, has its last pass 3 result in S10 after its
   // accumulator read, so that read must be kept through the stall.
@@ -1120,6 +1195,9 @@
         end
       end
     end
+
+    // Source withheld across the last accumulator read of a step
+    source_hold_round("workload");
     check_idle_status("stalls");
     apb_expect(ADDRESS_EVENT, EVENT_SWEEP_DONE, "stalls: EVENT");
   endtask
@@ -1292,8 +1370,9 @@
   endtask
 
   // With psel low the bus carries no transfer, whatever pwrite and paddr say.
-  task automatic apb_idle_writes(input logic [31:0] event_bits, input logic [31:0] enable, input string where);
-    logic [11:0] targets [2] = '{ADDRESS_IRQ_ENABLE, ADDRESS_EVENT};
+  task automatic apb_idle_writes(input logic [31:0] event_bits, input logic [31:0] enable, input logic [31:0] target,
+                                 input string where);
+    logic [11:0] targets [3] = '{ADDRESS_IRQ_ENABLE, ADDRESS_EVENT, ADDRESS_STEP_TARGET};
     @(posedge pclk);
     foreach (targets[i]) begin
       psel    <= 1'b0;
@@ -1307,16 +1386,18 @@
     check_irq(1'b0, where);
     apb_expect(ADDRESS_EVENT, event_bits, {where, ": EVENT"});
     apb_expect(ADDRESS_IRQ_ENABLE, enable, {where, ": IRQ_ENABLE"});
+    apb_expect(ADDRESS_STEP_TARGET, target, {where, ": STEP_TARGET"});
   endtask
 
   task automatic check_registers(input logic [31:0] status, input logic [31:0] count, input logic [31:0] event_bits,
-                                 input logic [31:0] enable, input string where);
+                                 input logic [31:0] enable, input logic [31:0] target, input string where);
     apb_expect(ADDRESS_ID, ID_VALUE, {where, ": ID"});
     apb_expect(ADDRESS_CONFIG, LANES, {where, ": CONFIG"});
     apb_expect(ADDRESS_STATUS, status, {where, ": STATUS"});
     apb_expect(ADDRESS_STEP_COUNT, count, {where, ": STEP_COUNT"});
     apb_expect(ADDRESS_EVENT, event_bits, {where, ": EVENT"});
     apb_expect(ADDRESS_IRQ_ENABLE, enable, {where, ": IRQ_ENABLE"});
+    apb_expect(ADDRESS_STEP_TARGET, target, {where, ": STEP_TARGET"});
   endtask
 
   // A core event and a write of 1 to its EVENT bit are brought together. Each
@@ -1526,8 +1607,10 @@
   endtask
 
   task automatic run_apb();
-    logic [11:0] unlisted [14] = '{12'h018, 12'h01C, 12'h020, 12'h034, 12'h054, 12'h094, 12'h114, 12'h214,
-                                 12'h414, 12'h814, 12'h800, 12'hFFC, 12'h100, 12'h090};
+    logic [11:0] unlisted [16] = '{12'h01A, 12'h01C, 12'h020, 12'h034, 12'h054, 12'h094, 12'h114, 12'h214,
+                                 12'h414, 12'h814, 12'h800, 12'hFFC, 12'h100, 12'h090, 12'h019, 12'h418};
+    logic [31:0] target_values [6] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0001, 32'h8000_0000,
+                                       32'h0000_0000};
     logic [11:0] read_only [4] = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_STEP_COUNT};
     int          open_step;
     logic [31:0] expected;
@@ -1535,7 +1618,7 @@
     reset_at_start();
 
     // reset values
-    check_registers('0, '0, '0, '0, "after reset");
+    check_registers('0, '0, '0, '0, '0, "after reset");
     check_irq(1'b0, "after reset");
 
     // unlisted addresses
@@ -1543,19 +1626,27 @@
       apb_read_error(unlisted[i]);
     end
 
-    // IRQ_ENABLE holds bits 4:0
-    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_001F, 1'b0);
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
-    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFE0, 1'b0);
+    // IRQ_ENABLE holds bits 5:0
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_003F, 1'b0);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFC0, 1'b0);
     apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE upper bits");
     apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE");
     apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0015, 1'b0);
     apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE");
-    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_000A, 1'b0);
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_002A, 1'b0);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_002A, "IRQ_ENABLE");
     check_irq(1'b0, "no event");
 
+    // STEP_TARGET holds 32 bits
+    foreach (target_values[i]) begin
+      apb_write(ADDRESS_STEP_TARGET, target_values[i], 1'b0);
+      apb_expect(ADDRESS_STEP_TARGET, target_values[i], "STEP_TARGET");
+    end
+    apb_write(ADDRESS_STEP_TARGET, 32'h5A5A_A5A5, 1'b0);
+    check_irq(1'b0, "STEP_TARGET written");
+
     // writes to read-only and unlisted addresses change nothing
     foreach (read_only[i]) begin
       apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
@@ -1564,10 +1655,11 @@
     foreach (unlisted[i]) begin
       apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
     end
-    check_registers('0, '0, '0, 32'h0000_000A, "after refused writes");
+    check_registers('0, '0, '0, 32'h0000_002A, 32'h5A5A_A5A5, "after refused writes");
     apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, 1'b0);
 
-    // a case with every event, stopped once in an open sweep
+    // a case with every event, stopped once in an open sweep, and
+    // STEP_MATCH at its last step
     start_case("short");
     op_fault[1]  = FAULT_EARLY;
     mp_fault[2]  = FAULT_MISSING;
@@ -1581,6 +1673,7 @@
     op_limit   = (open_step + 1) * OP_WORDS;
     mp_limit   = (open_step + 1) * MP_BEATS;
     desc_limit = open_step + 1;
+    apb_write(ADDRESS_STEP_TARGET, case_steps, 1'b0);
     do begin
       check_status_snapshot(0, "apb case");
       wait_ns(150.0);
@@ -1598,12 +1691,12 @@
     end
     wait_case_done();
     check_idle_status("apb case");
-    check_registers({16'h0000, step_tag[case_steps - 1], 8'h00}, case_steps, EVENT_ALL, '0, "after the case");
+    check_registers({16'h0000, step_tag[case_steps - 1], 8'h00}, case_steps, EVENT_FLAGS, '0, case_steps, "after the case");
     check_irq(1'b0, "events without enables");
-    apb_idle_writes(EVENT_ALL, '0, "idle bus with pwrite high");
+    apb_idle_writes(EVENT_FLAGS, '0, case_steps, "idle bus with pwrite high");
 
     // irq follows each enabled event bit
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 6; i++) begin
       apb_write_irq(ADDRESS_IRQ_ENABLE, 32'h1 << i, 1'b0, 1'b1, $sformatf("IRQ_ENABLE bit %0d", i));
       check_irq(1'b1, $sformatf("IRQ_ENABLE bit %0d", i));
       apb_write_irq(ADDRESS_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, $sformatf("IRQ_ENABLE cleared after bit %0d", i));
@@ -1612,22 +1705,439 @@
 
     // EVENT write 1 to clear
     apb_write(ADDRESS_EVENT, 32'h0, 1'b0);
-    apb_expect(ADDRESS_EVENT, EVENT_ALL, "EVENT after writing 0");
-    remaining = EVENT_ALL;
-    for (int i = 0; i < 5; i++) begin
+    apb_expect(ADDRESS_EVENT, EVENT_FLAGS, "EVENT after writing 0");
+    remaining = EVENT_FLAGS;
+    for (int i = 0; i < 6; i++) begin
       apb_write(ADDRESS_EVENT, 32'h1 << i, 1'b0);
       remaining = remaining & ~(32'h1 << i);
       apb_expect(ADDRESS_EVENT, remaining, $sformatf("EVENT after clearing bit %0d", i));
       apb_write(ADDRESS_IRQ_ENABLE, 32'h1 << i, 1'b0);
       check_irq(1'b0, $sformatf("bit %0d cleared", i));
-      apb_write(ADDRESS_IRQ_ENABLE, EVENT_ALL, 1'b0);
+      apb_write(ADDRESS_IRQ_ENABLE, EVENT_FLAGS, 1'b0);
       check_irq(remaining != 0, $sformatf("bits %h left", remaining));
     end
     apb_write(ADDRESS_IRQ_ENABLE, 32'h0, 1'b0);
 
-    // a set and a clear in one cycle
+    // a set and a clear in one cycle, with a target that the core resets
+    // of the trials never reach
+    apb_write(ADDRESS_STEP_TARGET, 32'hFFFF_FFFF, 1'b0);
     event_meets_clear();
-    check_registers('0, '0, '0, EVENT_OP_LAST, "at the end");
+    check_registers('0, '0, '0, EVENT_OP_LAST, 32'hFFFF_FFFF, "at the end");
+
+    // step-count match, from both resets
+    step_match_checks();
+  endtask
+
+  // ==========================================================================
+  // Run 7, continued: step-count match
+  // ==========================================================================
+  // A reserved bit on the first descriptor of a case raises irq through
+  // DESC_RSVD at a delivery edge, and delivery edges follow every third pclk
+  // edge until the next reset. STEP_COUNT read back to back is sampled every
+  // second pclk edge, so the delivery edge at which it changes is known
+  // exactly, and STEP_MATCH must raise irq at that edge.
+  localparam int RISE_SLOTS = 256;
+
+  bit match_watch     = 1'b0;
+  bit match_sampled   = 1'b0;
+  int match_phase     = -1;
+  int match_rises     = 0;
+  int match_checked   = 0;
+  int match_rise_edge [RISE_SLOTS];
+
+  always @(negedge pclk) begin : match_irq_monitor
+    if (match_watch && irq === 1'b1 && !match_sampled) begin
+      match_rise_edge[match_rises % RISE_SLOTS] = pclk_cycle;
+      match_rises = match_rises + 1;
+    end
+    match_sampled = irq === 1'b1;
+  end
+
+  function automatic bit on_delivery(input int edge_index);
+    return ((edge_index - match_phase) % 3 + 3) % 3 == 0;
+  endfunction
+
+  function automatic int delivery_between(input int low, input int high);
+    for (int edge_index = low + 1; edge_index <= high; edge_index++) begin
+      if (on_delivery(edge_index)) begin
+        return edge_index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // irq rises since the last check: one at `expected` or, for -1, none
+  task automatic check_rises(input int expected, input string where);
+    int rises;
+    int first;
+    rises = match_rises - match_checked;
+    first = match_rise_edge[match_checked % RISE_SLOTS];
+    if (expected < 0 && rises != 0) begin
+      fail($sformatf("%s: irq rose at pclk edge %0d, expected no STEP_MATCH", where, first));
+    end else if (expected >= 0 && rises != 1) begin
+      fail($sformatf("%s: %0d irq rises, expected one at delivery edge %0d", where, rises, expected));
+    end else if (expected >= 0 && first != expected) begin
+      fail($sformatf("%s: STEP_MATCH raised irq at pclk edge %0d, expected delivery edge %0d", where, first, expected));
+    end
+    match_checked = match_rises;
+  endtask
+
+  // EVENT.STEP_MATCH, whatever the core's events
+  task automatic expect_step_match(input logic expected, input string what);
+    logic [31:0] data;
+    apb_read(ADDRESS_EVENT, data);
+    if (data[5] !== expected || data[31:6] !== '0) begin
+      fail($sformatf("%s: EVENT %h, expected STEP_MATCH %0d", what, data, expected));
+    end
+  endtask
+
+  // Returns just after rising pclk edge `edge_index`.
+  task automatic wait_after_edge(input int edge_index);
+    @(negedge pclk);
+    if (pclk_cycle >= edge_index) begin
+      abort($sformatf("step match: pclk edge %0d has passed (now %0d)", edge_index, pclk_cycle));
+    end
+    while (pclk_cycle < edge_index - 1) begin
+      @(negedge pclk);
+    end
+    @(posedge pclk);
+  endtask
+
+  // Reads STEP_COUNT back to back until it shows `count`. The change lies
+  // after the last other sample and at or before the first equal one.
+  task automatic track_count(input logic [31:0] count, output int before_edge, output int after_edge,
+                             input string where);
+    logic [31:0] data;
+    logic        error;
+    int          reads;
+    before_edge = -1;
+    reads       = 0;
+    @(posedge pclk);
+    forever begin
+      apb_access_from_edge(ADDRESS_STEP_COUNT, 1'b0, '0, data, error);
+      if (error !== 1'b0) begin
+        fail($sformatf("%s: STEP_COUNT read with pslverr", where));
+      end
+      if (data === count) begin
+        break;
+      end
+      before_edge = apb_sample_edge;
+      reads       = reads + 1;
+      if (reads > 4000) begin
+        abort($sformatf("%s: STEP_COUNT stays at %0d, waiting for %0d", where, data, count));
+      end
+      kick_watchdog();
+    end
+    after_edge = apb_sample_edge;
+    if (before_edge < 0) begin
+      abort($sformatf("%s: STEP_COUNT was already %0d when watched", where, count));
+    end
+  endtask
+
+  // Waits for `count` and returns the delivery edge that brought it.
+  task automatic count_delivery(input logic [31:0] count, output int delivery, input string where);
+    int before_edge;
+    int after_edge;
+    track_count(count, before_edge, after_edge, where);
+    delivery = delivery_between(before_edge, after_edge);
+  endtask
+
+  // Target written ahead: STEP_MATCH and irq at the delivery of `count`,
+  // then cleared.
+  task automatic expect_match(input logic [31:0] count, output int delivery, input string where);
+    apb_write(ADDRESS_STEP_TARGET, count, 1'b0);
+    count_delivery(count, delivery, where);
+    check_rises(delivery, where);
+    expect_step_match(1'b1, {where, ": EVENT"});
+    apb_write_irq(ADDRESS_EVENT, EVENT_STEP_MATCH, 1'b1, 1'b0, {where, ": clear"});
+  endtask
+
+  // The count is to change at delivery edge `delivery`, predicted from the
+  // step period. STEP_COUNT is read at the three odd edges before the write,
+  // which takes effect at delivery - lead, and at the edge after it. With a
+  // lead of 0 the reads bracket the delivery edge alone.
+  task automatic write_near_delivery(input int delivery, input int lead, input logic [11:0] address,
+                                     input logic [31:0] data, input logic [31:0] count, input string where);
+    logic [31:0] earlier [3];
+    logic [31:0] later;
+    logic [31:0] unused;
+    logic        error;
+    int          write_edge;
+    write_edge = delivery - lead;
+    wait_after_edge(write_edge - 8);
+    foreach (earlier[i]) begin
+      apb_access_from_edge(ADDRESS_STEP_COUNT, 1'b0, '0, earlier[i], error);
+    end
+    apb_access_from_edge(address, 1'b1, data, unused, error);
+    if (error !== 1'b0 || apb_sample_edge + 1 != write_edge) begin
+      abort($sformatf("%s: write to %h took effect at pclk edge %0d, planned %0d", where, address,
+                      apb_sample_edge + 1, write_edge));
+    end
+    apb_access_from_edge(ADDRESS_STEP_COUNT, 1'b0, '0, later, error);
+    if (earlier[0] !== count - 1 || earlier[2] !== count - 1 || later !== count) begin
+      abort($sformatf("%s: STEP_COUNT %0d, %0d, %0d before and %0d after edge %0d, expected the change to %0d there",
+                      where, earlier[0], earlier[1], earlier[2], later, write_edge, count));
+    end
+  endtask
+
+  // Opens the streams of the loaded case, with a reserved bit on its first
+  // descriptor, and takes the DESC_RSVD irq rise as a delivery edge.
+  task automatic find_delivery_phase(input string where);
+    int start;
+    apb_write(ADDRESS_EVENT, EVENT_DESC_RSVD, 1'b0);
+    apb_write(ADDRESS_IRQ_ENABLE, EVENT_DESC_RSVD, 1'b0);
+    check_rises(-1, {where, ": before the phase"});
+    start = match_rises;
+    @(negedge clk);
+    desc_flip[0] = 32'h0000_0040;
+    update_case();
+    op_limit   = case_steps * OP_WORDS;
+    mp_limit   = case_steps * MP_BEATS;
+    desc_limit = case_steps;
+    wait (match_rises > start);
+    match_phase   = match_rise_edge[start % RISE_SLOTS];
+    match_checked = match_rises;
+    apb_write_irq(ADDRESS_EVENT, EVENT_DESC_RSVD, 1'b1, 1'b0, {where, ": DESC_RSVD clear"});
+    expect_step_match(1'b0, {where, ": EVENT after the phase"});
+    apb_write(ADDRESS_IRQ_ENABLE, EVENT_STEP_MATCH, 1'b0);
+  endtask
+
+  // Core reset with the short case, STEP_COUNT watched across it. The
+  // delivery that brings 0 sets STEP_MATCH when `expect_set`, and the next
+  // phase shows that it was a delivery edge.
+  task automatic core_reset_match(input bit expect_set, input string where);
+    int before_edge;
+    int after_edge;
+    int rise;
+    fork
+      core_reset_restart("short", 1'b0, 1'b0);
+      track_count(0, before_edge, after_edge, where);
+    join
+    rise = match_rise_edge[match_checked % RISE_SLOTS];
+    if (!expect_set) begin
+      check_rises(-1, where);
+      expect_step_match(1'b0, {where, ": EVENT"});
+    end else begin
+      if (match_rises - match_checked != 1 || rise <= before_edge || rise > after_edge) begin
+        fail($sformatf("%s: %0d irq rises, first at pclk edge %0d, expected one after edge %0d and by edge %0d",
+                       where, match_rises - match_checked, rise, before_edge, after_edge));
+      end
+      match_checked = match_rises;
+      expect_step_match(1'b1, {where, ": EVENT"});
+      apb_write_irq(ADDRESS_EVENT, EVENT_STEP_MATCH, 1'b1, 1'b0, {where, ": clear"});
+    end
+    find_delivery_phase(where);
+    if (expect_set && !on_delivery(rise)) begin
+      fail($sformatf("%s: STEP_MATCH raised irq at pclk edge %0d, not a delivery edge (%0d + 3n)", where, rise,
+                     match_phase));
+    end
+  endtask
+
+  // Counts 1 to the end of the running case with no STEP_MATCH, except at
+  // `match_count` (0 for none), which the target already holds.
+  task automatic run_counts(input int match_count, input string where);
+    int delivery;
+    for (int count = 1; count <= case_steps; count++) begin
+      count_delivery(count, delivery, $sformatf("%s, count %0d", where, count));
+      if (count == match_count) begin
+        check_rises(delivery, $sformatf("%s, count %0d", where, count));
+        expect_step_match(1'b1, $sformatf("%s, count %0d: EVENT", where, count));
+        apb_write_irq(ADDRESS_EVENT, EVENT_STEP_MATCH, 1'b1, 1'b0, $sformatf("%s, count %0d: clear", where, count));
+      end else begin
+        check_rises(-1, $sformatf("%s, count %0d", where, count));
+      end
+    end
+    wait_case_done();
+  endtask
+
+  // A target that the held count already shows, or has passed, sets nothing.
+  task automatic expect_quiet(input logic [31:0] target, input string where);
+    apb_write(ADDRESS_STEP_TARGET, target, 1'b0);
+    wait_ns(300.0);
+    check_rises(-1, where);
+    expect_step_match(1'b0, {where, ": EVENT"});
+  endtask
+
+  task automatic step_match_checks();
+    int          delivery;
+    int          period;
+    int          before_edge;
+    int          after_edge;
+    logic [31:0] data;
+    logic        error;
+
+    // both resets together, at their minimum lengths
+    presetn = 1'b0;
+    fork
+      begin
+        #(APB_RESET_CYCLES * PCLK_PERIOD);
+        presetn = 1'b1;
+      end
+      core_reset_restart("workload", 1'b0, 1'b0);
+    join
+    repeat (3) @(posedge pclk);
+    history_steps = 0;
+    apb_expect(ADDRESS_STEP_TARGET, '0, "after both resets: STEP_TARGET");
+    expect_step_match(1'b0, "after both resets: EVENT");
+    apb_expect(ADDRESS_IRQ_ENABLE, '0, "after both resets: IRQ_ENABLE");
+    match_watch   = 1'b1;
+    match_checked = match_rises;
+    apb_write(ADDRESS_IRQ_ENABLE, EVENT_STEP_MATCH, 1'b0);
+    wait_ns(STATUS_SETTLE_NS);
+    apb_expect(ADDRESS_STEP_COUNT, '0, "after both resets: STEP_COUNT");
+
+    // target 0 and a held count of 0: a core reset sets nothing
+    core_reset_restart("workload", 1'b0, 1'b0);
+    wait_ns(200.0);
+    check_rises(-1, "core reset at count 0");
+    expect_step_match(1'b0, "core reset at count 0: EVENT");
+
+    // Workload, one count a step. Inside a sweep the steps are 960 clk
+    // cycles apart, a whole number of delivery periods, so the next
+    // delivery edge of a new count is known from the last.
+    period = int'(STEP_CYCLES * clk_period / PCLK_PERIOD);
+    find_delivery_phase("workload");
+    delivery = -1;
+    for (int count = 1; count <= case_steps; count++) begin
+      if (count >= 3 && count <= 7 && step_first[count - 1]) begin
+        abort($sformatf("step match: workload step %0d starts a sweep", count - 1));
+      end
+      case (count)
+        // new target written at the delivery edge: the old one is compared
+        3: begin
+          apb_write(ADDRESS_STEP_TARGET, count, 1'b0);
+          delivery = delivery + period;
+          write_near_delivery(delivery, 0, ADDRESS_STEP_TARGET, count + 1, count, "target moved at its delivery");
+          check_rises(delivery, "target moved at its delivery");
+          apb_write_irq(ADDRESS_EVENT, EVENT_STEP_MATCH, 1'b1, 1'b0, "target moved at its delivery: clear");
+        end
+
+        // and the new one from the next delivery edge
+        4: begin
+          apb_expect(ADDRESS_STEP_TARGET, count, "target moved at its delivery: STEP_TARGET");
+          count_delivery(count, delivery, "target moved: next count");
+          check_rises(delivery, "target moved: next count");
+          apb_write_irq(ADDRESS_EVENT, EVENT_STEP_MATCH, 1'b1, 1'b0, "target moved: next count: clear");
+        end
+
+        // target set to the count at the edge that delivers it
+        5: begin
+          apb_write(ADDRESS_STEP_TARGET, 32'h8000_0000 | count, 1'b0);
+          delivery = delivery + period;
+          write_near_delivery(delivery, 0, ADDRESS_STEP_TARGET, count, count, "target reached at its write");
+          wait_ns(300.0);
+          check_rises(-1, "target reached at its write");
+          expect_step_match(1'b0, "target reached at its write: EVENT");
+        end
+
+        // target written one edge before the delivery that brings it, after
+        // the snapshot carrying it was taken
+        6: begin
+          delivery = delivery + period;
+          write_near_delivery(delivery, 1, ADDRESS_STEP_TARGET, count, count, "target ahead of the delivery");
+          check_rises(delivery, "target ahead of the delivery");
+          expect_step_match(1'b1, "target ahead of the delivery: EVENT");
+        end
+
+        // a set and a write of 1 to STEP_MATCH at one edge, with the bit
+        // already set: it stays set and irq never falls
+        7: begin
+          apb_write(ADDRESS_STEP_TARGET, count, 1'b0);
+          delivery = delivery + period;
+          write_near_delivery(delivery, 0, ADDRESS_EVENT, EVENT_STEP_MATCH, count, "set meets clear");
+          check_rises(-1, "set meets clear");
+          check_irq(1'b1, "set meets clear");
+          expect_step_match(1'b1, "set meets clear: EVENT");
+          apb_write_irq(ADDRESS_EVENT, EVENT_STEP_MATCH, 1'b1, 1'b0, "set meets clear: clear");
+        end
+
+        // every other count, target written ahead
+        default: begin
+          expect_match(count, delivery, $sformatf("workload count %0d", count));
+          if (count == 1) begin
+            wait_ns(300.0);
+            check_rises(-1, "count 1 held");
+            expect_step_match(1'b0, "count 1 held: EVENT");
+          end
+        end
+      endcase
+    end
+    wait_case_done();
+    $display("step match: workload counts 1 to %0d, delivery phase %0d", case_steps, match_phase);
+
+    // targets at and below the held count, reached after a core reset
+    expect_quiet(case_steps, "target at the held count");
+    expect_quiet(3, "target below the held count");
+    core_reset_match(1'b0, "core reset, target 3");
+    run_counts(3, "below the count, after a core reset");
+    expect_quiet(case_steps, "target at the held count 4");
+    core_reset_match(1'b0, "core reset, target 4");
+    run_counts(case_steps, "at the count, after a core reset");
+
+    // a core reset inside presetn: the cleared count reaches the cleared
+    // target while presetn is asserted and is not reported
+    presetn = 1'b0;
+    #(10.0);
+    core_reset_restart("short", 1'b0, 1'b0);
+    #(20 * PCLK_PERIOD - 10.0 - (CORE_RESET_CYCLES + 4) * clk_period);
+    presetn = 1'b1;
+    repeat (3) @(posedge pclk);
+    apb_access_from_edge(ADDRESS_IRQ_ENABLE, 1'b1, EVENT_STEP_MATCH, data, error);
+    if (error !== 1'b0) begin
+      fail("core reset inside presetn: first access with pslverr");
+    end
+    apb_expect(ADDRESS_STEP_TARGET, '0, "core reset inside presetn: STEP_TARGET");
+    apb_expect(ADDRESS_STEP_COUNT, '0, "core reset inside presetn: STEP_COUNT");
+    wait_ns(300.0);
+    check_rises(-1, "core reset inside presetn");
+    expect_step_match(1'b0, "core reset inside presetn: EVENT");
+    find_delivery_phase("after presetn");
+    run_counts(0, "after presetn");
+    core_reset_match(1'b1, "core reset, target 0");
+    run_counts(0, "after the core reset");
+
+    // A core reset held across the release of presetn: the first delivery
+    // after presetn brings 0, equal to the target, and sets nothing.
+    presetn = 1'b0;
+    fork
+      begin
+        #(APB_RESET_CYCLES * PCLK_PERIOD);
+        presetn = 1'b1;
+        repeat (3) @(posedge pclk);
+        apb_access_from_edge(ADDRESS_IRQ_ENABLE, 1'b1, EVENT_STEP_MATCH, data, error);
+        if (error !== 1'b0) begin
+          fail("first delivery after presetn: first access with pslverr");
+        end
+        track_count(0, before_edge, after_edge, "first delivery after presetn");
+      end
+      begin
+        #(25.0);
+        rst_n = 1'b0;
+        repeat (3) @(posedge clk);
+        @(negedge clk);
+        history_steps = 0;
+        start_case("short");
+        op_limit   = 0;
+        mp_limit   = 0;
+        desc_limit = 0;
+        #(100.0);
+        rst_n = 1'b1;
+      end
+    join
+    wait_ns(300.0);
+    check_rises(-1, "first delivery after presetn");
+    expect_step_match(1'b0, "first delivery after presetn: EVENT");
+    find_delivery_phase("after both resets");
+    run_counts(0, "after both resets");
+    core_reset_match(1'b1, "core reset after presetn, target 0");
+    run_counts(0, "at the end");
+    check_idle_status("step match");
+    $display("step match: %0d irq rises checked", match_rises);
+  endtask
+
+  task automatic run_stepmatch();
+    reset_at_start();
+    step_match_checks();
   endtask
 
   // ==========================================================================
@@ -1673,12 +2183,13 @@
     if (status !== 32'h0000_0001) begin
       fail($sformatf("after the reset: STATUS %h, expected 1 (BUSY, TAG 0, sweep closed)", status));
     end
-    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE, "after the reset: EVENT");
+    // STEP_TARGET is 0, so the delivery of the cleared count sets STEP_MATCH
+    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE | EVENT_STEP_MATCH, "after the reset: EVENT");
     apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0015, "after the reset: IRQ_ENABLE");
     check_irq(1'b1, "after the reset");
     wait_case_done();
     check_idle_status("after the reset");
-    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE, "at the end: EVENT");
+    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE | EVENT_STEP_MATCH, "at the end: EVENT");
   endtask
 
   // ==========================================================================
@@ -2203,6 +2714,7 @@
       "reset_min":  run_reset_min();
       "stallend":   run_stallend();
       "snapshot":   run_snapshot();
+      "stepmatch":  run_stepmatch();
       default:      abort({"unknown +test=", test_name});
     endcase
     $display("m2l_tb summary: %s, %0d clk cycles, %0d le beats checked, %0d APB accesses, %0d errors",
diff -ruN orig/tests/fourstate/fourstate_tb.sv new/tests/fourstate/fourstate_tb.sv
--- orig/tests/fourstate/fourstate_tb.sv	2026-12-23 08:30:30.675151351 +0000
+++ new/tests/fourstate/fourstate_tb.sv	2026-12-23 15:49:48.047123993 +0000
@@ -9,40 +9,33 @@
   localparam real CLK_PERIOD  = 1.0;
   localparam real PCLK_PERIOD = 5.0;
 
+  // reset orders: both together, presetn first, rst_n first
+  localparam int ORDERS = 3;
+
   logic         clk        = 1'b0;
   logic         pclk       = 1'b0;
-  logic         rst_n      = 1'b0;
-  logic         presetn    = 1'b0;
+  logic         rst_n      [ORDERS];
+  logic         presetn    [ORDERS];
   logic [127:0] op_tdata   = '0;
   logic         op_tvalid  = 1'b0;
   logic         op_tlast   = 1'b0;
-  wire          op_tready;
   logic [71:0]  mp_tdata   = '0;
   logic         mp_tvalid  = 1'b0;
   logic         mp_tlast   = 1'b0;
-  wire          mp_tready;
   logic [31:0]  desc_data  = '0;
   logic         desc_valid = 1'b0;
-  wire          desc_ready;
-  wire  [95:0]  le_tdata;
-  wire          le_tvalid;
-  wire          le_tlast;
   logic         le_tready  = 1'b0;
   logic         psel       = 1'b0;
   logic         penable    = 1'b0;
   logic         pwrite     = 1'b0;
   logic [11:0]  paddr      = '0;
   logic [31:0]  pwdata     = '0;
-  wire  [31:0]  prdata;
-  wire          pready;
-  wire          pslverr;
-  wire          irq;
   logic         scan_en    = 1'b0;
   logic [16:0]  scan_in    = '0;
-  wire  [16:0]  scan_out;
 
   integer failures = 0;
   integer checks   = 0;
+  integer reads    = 0;
   bit     judging  = 1'b0;
 
   always #(CLK_PERIOD / 2.0) clk = ~clk;
@@ -52,88 +45,145 @@
     forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
   end
 
-  m2l dut (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .pclk       (pclk),
-    .presetn    (presetn),
-    .op_tdata   (op_tdata),
-    .op_tvalid  (op_tvalid),
-    .op_tlast   (op_tlast),
-    .op_tready  (op_tready),
-    .mp_tdata   (mp_tdata),
-    .mp_tvalid  (mp_tvalid),
-    .mp_tlast   (mp_tlast),
-    .mp_tready  (mp_tready),
-    .desc_data  (desc_data),
-    .desc_valid (desc_valid),
-    .desc_ready (desc_ready),
-    .le_tdata   (le_tdata),
-    .le_tvalid  (le_tvalid),
-    .le_tlast   (le_tlast),
-    .le_tready  (le_tready),
-    .psel       (psel),
-    .penable    (penable),
-    .pwrite     (pwrite),
-    .paddr      (paddr),
-    .pwdata     (pwdata),
-    .prdata     (prdata),
-    .pready     (pready),
-    .pslverr    (pslverr),
-    .irq        (irq),
-    .scan_en    (scan_en),
-    .scan_in    (scan_in),
-    .scan_out   (scan_out)
-  );
-
-  // every output but the data buses and scan_out
-  wire [7:0] control = {op_tready, mp_tready, desc_ready, le_tvalid, le_tlast, pready, pslverr, irq};
-
-  task automatic check_control(input string where);
-    checks = checks + 1;
-    if ($isunknown(control)) begin
-      failures = failures + 1;
-      if (failures <= 10) begin
-        $display("FOURSTATE FAIL %s at %0.1f ns: op_tready %b mp_tready %b desc_ready %b le_tvalid %b le_tlast %b pready %b pslverr %b irq %b",
-                 where, $realtime, op_tready, mp_tready, desc_ready, le_tvalid, le_tlast, pready, pslverr, irq);
+  // ==========================================================================
+  // One block for each reset order
+  // ==========================================================================
+
+  for (genvar order = 0; order < ORDERS; order++) begin : order_case
+    wire          op_tready;
+    wire          mp_tready;
+    wire          desc_ready;
+    wire  [95:0]  le_tdata;
+    wire          le_tvalid;
+    wire          le_tlast;
+    wire  [31:0]  prdata;
+    wire          pready;
+    wire          pslverr;
+    wire          irq;
+    wire  [16:0]  scan_out;
+
+    m2l dut (
+      .clk        (clk),
+      .rst_n      (rst_n[order]),
+      .pclk       (pclk),
+      .presetn    (presetn[order]),
+      .op_tdata   (op_tdata),
+      .op_tvalid  (op_tvalid),
+      .op_tlast   (op_tlast),
+      .op_tready  (op_tready),
+      .mp_tdata   (mp_tdata),
+      .mp_tvalid  (mp_tvalid),
+      .mp_tlast   (mp_tlast),
+      .mp_tready  (mp_tready),
+      .desc_data  (desc_data),
+      .desc_valid (desc_valid),
+      .desc_ready (desc_ready),
+      .le_tdata   (le_tdata),
+      .le_tvalid  (le_tvalid),
+      .le_tlast   (le_tlast),
+      .le_tready  (le_tready),
+      .psel       (psel),
+      .penable    (penable),
+      .pwrite     (pwrite),
+      .paddr      (paddr),
+      .pwdata     (pwdata),
+      .prdata     (prdata),
+      .pready     (pready),
+      .pslverr    (pslverr),
+      .irq        (irq),
+      .scan_en    (scan_en),
+      .scan_in    (scan_in),
+      .scan_out   (scan_out)
+    );
+
+    // every output but the data buses and scan_out
+    wire [7:0] control = {op_tready, mp_tready, desc_ready, le_tvalid, le_tlast, pready, pslverr, irq};
+
+    task automatic check_control(input string where);
+      checks = checks + 1;
+      if ($isunknown(control)) begin
+        failures = failures + 1;
+        if (failures <= 10) begin
+          $display("FOURSTATE FAIL reset order %0d, %s at %0.1f ns: op_tready %b mp_tready %b desc_ready %b le_tvalid %b le_tlast %b pready %b pslverr %b irq %b",
+                   order, where, $realtime, op_tready, mp_tready, desc_ready, le_tvalid, le_tlast, pready, pslverr, irq);
+        end
       end
-    end
-  endtask
+    endtask
 
-  always @(negedge clk) begin
-    if (judging) begin
-      check_control("clk cycle");
+    always @(negedge clk) begin
+      if (judging) begin
+        check_control("clk cycle");
+      end
     end
-  end
 
-  always @(negedge pclk) begin
-    if (judging) begin
-      check_control("pclk cycle");
+    // prdata in the access phase of an EVENT read
+    always @(negedge pclk) begin
+      if (judging) begin
+        check_control("pclk cycle");
+        if (psel && penable && !pwrite && paddr == 12'h010) begin
+          checks = checks + 1;
+          if ($isunknown(prdata)) begin
+            failures = failures + 1;
+            if (failures <= 10) begin
+              $display("FOURSTATE FAIL reset order %0d, EVENT read at %0.1f ns: prdata %b", order, $realtime, prdata);
+            end
+          end
+        end
+      end
     end
   end
 
-  initial begin
-    // both resets held past their minimum lengths, 32 clk and 8 pclk cycles
-    #60.0;
-    judging = 1'b1;
-    #20.0;
-    rst_n   = 1'b1;
-    presetn = 1'b1;
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
 
-    // idle cycles after the reset, then one register read
-    #200.0;
+  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data);
     @(posedge pclk);
-    psel  <= 1'b1;
-    paddr <= 12'h000;
+    psel   <= 1'b1;
+    pwrite <= write;
+    paddr  <= address;
+    pwdata <= data;
     @(posedge pclk);
     penable <= 1'b1;
     @(posedge pclk);
     psel    <= 1'b0;
     penable <= 1'b0;
+    pwrite  <= 1'b0;
+  endtask
+
+  initial begin
+    foreach (rst_n[order]) begin
+      rst_n[order]   = 1'b0;
+      presetn[order] = 1'b0;
+    end
+
+    // both resets held past their minimum lengths, 32 clk and 8 pclk cycles
+    #60.0;
+    judging = 1'b1;
+    #20.0;
+    rst_n[0]   = 1'b1;
+    presetn[0] = 1'b1;
+    presetn[1] = 1'b1;
+    rst_n[2]   = 1'b1;
+
+    // the other reset of each order ends once the first has settled
+    #100.0;
+    rst_n[1]   = 1'b1;
+    presetn[2] = 1'b1;
+
+    // idle cycles after the resets, then the register reads
+    #200.0;
+    apb_access(12'h000, 1'b0, '0);
+    apb_access(12'h014, 1'b1, 32'h0000_003F);
+    repeat (40) begin
+      apb_access(12'h010, 1'b0, '0);
+      reads = reads + 1;
+    end
     #100.0;
 
     if (failures == 0 && checks > 0) begin
-      $display("FOURSTATE PASS: %0d samples of %0d control outputs", checks, $bits(control));
+      $display("FOURSTATE PASS: %0d samples of %0d control outputs and %0d EVENT reads in %0d reset orders",
+               checks, $bits(order_case[0].control), reads, ORDERS);
     end else begin
       $display("FOURSTATE FAIL: %0d of %0d samples had X or Z", failures, checks);
     end
diff -ruN orig/tests/unit/apb/apb_tb.sv new/tests/unit/apb/apb_tb.sv
--- orig/tests/unit/apb/apb_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ new/tests/unit/apb/apb_tb.sv	2026-12-23 15:49:48.047335838 +0000
@@ -0,0 +1,202 @@
+// ============================================================================
+// apb_tb.sv  Step-count match of the APB unit
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module apb_tb;
+
+  localparam logic [11:0] ADDRESS_EVENT       = 12'h010;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h014;
+  localparam logic [11:0] ADDRESS_STEP_TARGET = 12'h018;
+  localparam logic [31:0] EVENT_STEP_MATCH    = 32'h20;
+
+  logic        pclk    = 1'b0;
+  logic        rst     = 1'b1;
+  logic        psel    = 1'b0;
+  logic        penable = 1'b0;
+  logic        pwrite  = 1'b0;
+  logic [11:0] paddr   = '0;
+  logic [31:0] pwdata  = '0;
+  logic [31:0] prdata;
+  logic        pready;
+  logic        pslverr;
+  logic        irq;
+  logic        request;
+  logic        acknowledge = 1'b0;
+  logic [31:0] count       = '0;
+
+  int errors     = 0;
+  int deliveries = 0;
+
+  always #2.5 pclk = !pclk;
+
+  m2l_apb #(
+      .LANES(4)
+  ) dut (
+      .pclk               (pclk),
+      .rst                (rst),
+      .psel               (psel),
+      .penable            (penable),
+      .pwrite             (pwrite),
+      .paddr              (paddr),
+      .pwdata             (pwdata),
+      .prdata             (prdata),
+      .pready             (pready),
+      .pslverr            (pslverr),
+      .irq                (irq),
+      .request            (request),
+      .acknowledge        (acknowledge),
+      .snapshot_busy      (1'b0),
+      .snapshot_sweep_open(1'b0),
+      .snapshot_tag       (8'd0),
+      .snapshot_step_count(count),
+      .snapshot_events    (5'd0)
+  );
+
+  // The core answers every request at once. The count changes only just
+  // after a capture, so each snapshot is stable until it is taken.
+  always @(posedge pclk) begin
+    acknowledge <= request;
+  end
+
+  task automatic fail(input string message);
+    errors = errors + 1;
+    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
+  endtask
+
+  // ==========================================================================
+  // APB master
+  // ==========================================================================
+
+  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
+                            output logic [31:0] read_data);
+    @(posedge pclk);
+    psel    <= 1'b1;
+    penable <= 1'b0;
+    pwrite  <= write;
+    paddr   <= address;
+    pwdata  <= data;
+    @(posedge pclk);
+    penable <= 1'b1;
+    @(negedge pclk);
+    read_data = prdata;
+    if (pslverr !== 1'b0) begin
+      fail($sformatf("access to %h with pslverr", address));
+    end
+    @(posedge pclk);
+    psel    <= 1'b0;
+    penable <= 1'b0;
+  endtask
+
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    apb_access(address, 1'b1, data, unused);
+  endtask
+
+  task automatic expect_step_match(input logic expected, input string where);
+    logic [31:0] data;
+    apb_access(ADDRESS_EVENT, 1'b0, '0, data);
+    if (data !== {26'd0, expected, 5'd0}) begin
+      fail($sformatf("%s: EVENT %h, expected STEP_MATCH %0d", where, data, expected));
+    end
+  endtask
+
+  // ==========================================================================
+  // Deliveries
+  // ==========================================================================
+
+  // Returns at the falling edge before a delivery edge.
+  task automatic before_delivery();
+    @(negedge pclk);
+    while (!dut.capture) begin
+      @(negedge pclk);
+    end
+  endtask
+
+  // The snapshot shows `value` from just after one delivery edge, so the
+  // next delivery edge brings it. irq must rise at exactly that edge.
+  task automatic deliver(input logic [31:0] value, input logic expected, input string where);
+    before_delivery();
+    @(negedge pclk);
+    count = value;
+    before_delivery();
+    if (irq !== 1'b0) begin
+      fail($sformatf("%s: irq high before the delivery of %h", where, value));
+    end
+    @(negedge pclk);
+    deliveries = deliveries + 1;
+    if (dut.status_step_count !== value) begin
+      fail($sformatf("%s: STEP_COUNT %h after the delivery of %h", where, dut.status_step_count, value));
+    end
+    if (irq !== expected) begin
+      fail($sformatf("%s: irq %b at the delivery of %h, expected %b", where, irq, value, expected));
+    end
+    expect_step_match(expected, where);
+    if (expected) begin
+      apb_write(ADDRESS_EVENT, EVENT_STEP_MATCH);
+      expect_step_match(1'b0, {where, ", cleared"});
+    end
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  initial begin
+    logic [31:0] target;
+
+    repeat (6) @(negedge pclk);
+    rst = 1'b0;
+    apb_write(ADDRESS_IRQ_ENABLE, EVENT_STEP_MATCH);
+
+    // A snapshot taken at the last edge of reset does not count as loaded,
+    // so the first delivery after the reset sets nothing.
+    deliver(32'd5, 1'b0, "count 5");
+    rst = 1'b1;
+    repeat (4) @(negedge pclk);
+    before_delivery();
+    @(negedge pclk);
+    rst   = 1'b0;
+    count = 32'd0;
+    before_delivery();
+    @(negedge pclk);
+    if (dut.status_step_count !== 32'd0 || dut.event_flags[5] !== 1'b0) begin
+      fail($sformatf("first delivery after reset: STEP_COUNT %h STEP_MATCH %b, expected 0 and 0",
+                     dut.status_step_count, dut.event_flags[5]));
+    end
+    apb_write(ADDRESS_IRQ_ENABLE, EVENT_STEP_MATCH);
+    deliver(32'd0, 1'b0, "count 0 held");
+
+    // wrap of STEP_COUNT at 2^32
+    apb_write(ADDRESS_STEP_TARGET, 32'hFFFF_FFFF);
+    deliver(32'hFFFF_FFFE, 1'b0, "count 2^32 - 2");
+    deliver(32'hFFFF_FFFF, 1'b1, "count 2^32 - 1");
+    apb_write(ADDRESS_STEP_TARGET, 32'd0);
+    deliver(32'd0, 1'b1, "wrap to 0");
+    deliver(32'd0, 1'b0, "0 held");
+    deliver(32'd1, 1'b0, "count 1");
+
+    // every bit of both comparisons
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      target = 32'h9E37_79B9 * (bit_index + 1);
+      apb_write(ADDRESS_STEP_TARGET, target);
+      deliver(target ^ (32'd1 << bit_index), 1'b0, $sformatf("target %h, bit %0d apart", target, bit_index));
+      deliver(target, 1'b1, $sformatf("target %h reached", target));
+    end
+
+    if (errors == 0 && deliveries > 60) begin
+      $display("BENCH PASS: %0d deliveries", deliveries);
+    end else begin
+      $display("BENCH FAIL: %0d errors in %0d deliveries", errors, deliveries);
+    end
+    $finish;
+  end
+
+  initial begin
+    #100000;
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
diff -ruN orig/tests/unit/apb/run.sh new/tests/unit/apb/run.sh
--- orig/tests/unit/apb/run.sh	1970-01-01 00:00:00.000000000 +0000
+++ new/tests/unit/apb/run.sh	2026-12-23 15:49:48.047383945 +0000
@@ -0,0 +1,20 @@
+#!/bin/sh
+# ============================================================================
+# run.sh  Build and run the APB unit testbench
+# ============================================================================
+set -e
+cd "$(dirname "$0")/../../.."
+build=build/unit_apb
+mkdir -p "$build"
+
+verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+    --top-module apb_tb -Mdir "$build" \
+    rtl/m2l_pkg.sv rtl/m2l_sync.sv rtl/m2l_apb.sv tests/unit/apb/apb_tb.sv > "$build/build.log" 2>&1 \
+    || { tail -40 "$build/build.log"; exit 1; }
+
+"$build/Vapb_tb" > "$build/run.log" 2>&1 || true
+grep -E "BENCH|%Error|Assertion" "$build/run.log" | head -20
+if grep -q "^BENCH PASS" "$build/run.log" && ! grep -qE "BENCH FAIL|%Error" "$build/run.log"; then
+    exit 0
+fi
+exit 1
