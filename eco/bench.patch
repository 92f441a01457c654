diff -ru a/tb/bridge_ack_unit.sv b/tb/bridge_ack_unit.sv
--- a/tb/bridge_ack_unit.sv
+++ b/tb/bridge_ack_unit.sv
@@ -33,6 +33,7 @@
   logic [15:0] hold_address;
   logic [31:0] hold_wdata;
   logic        bridge_acknowledge;
+  logic        core_ready;
   logic        response_error;
   logic [31:0] response_rdata;
   logic        access_valid;
@@ -71,7 +72,7 @@
     .done               (done),
     .done_error         (done_error),
     .done_rdata         (done_rdata),
-    .core_reset_n       (in_core_reset_n),
+    .core_ready         (core_ready),
     .bridge_request     (bridge_request),
     .hold_write         (hold_write),
     .hold_address       (hold_address),
@@ -89,6 +90,7 @@
     .hold_address       (hold_address),
     .hold_wdata         (hold_wdata),
     .bridge_acknowledge (bridge_acknowledge),
+    .core_ready         (core_ready),
     .response_error     (response_error),
     .response_rdata     (response_rdata),
     .access_valid       (access_valid),
@@ -146,7 +148,7 @@
   logic acknowledge_before;
   logic done_before;
   logic acknowledged;
-  logic core_reset_seen;               // core reset low since the last done
+  logic core_reset_seen;               // core half not ready since the last done
 
   always_ff @($global_clock) begin
     request_before <= bridge_request;
@@ -159,16 +161,17 @@
       acknowledged <= 1'b1;
     end
     if (hclk_rise && done_before) begin
-      core_reset_seen <= !in_core_reset_n;
+      core_reset_seen <= !core_ready;
     end
-    else if (!in_core_reset_n) begin
+    else if (!core_ready) begin
       core_reset_seen <= 1'b1;
     end
   end
 
   // PROPERTY
   // The slave takes done at a rising edge of hclk. Every done answers the
-  // current request's own acknowledge, unless a core reset cut the access.
+  // current request's own acknowledge, unless a core reset cut the access:
+  // the core half then holds core_ready low until it sees the request low.
   assign bad = hclk_rise && done_before && !acknowledged && !core_reset_seen
             && !rule_was_broken && !rule_broken;
 
diff -ru a/tb/rde_tb.sv b/tb/rde_tb.sv
--- a/tb/rde_tb.sv
+++ b/tb/rde_tb.sv
@@ -744,6 +744,24 @@
       fabric_started = 1;
   end
 
+  // BRIDGE TRACE
+  // One character per hclk edge (ahb_hreadyout, or r with hresetn low) and a ^ for every clk edge
+  // with rst_n low, for the messages of the one-edge reset sweeps.
+  realtime hclk_rise_time;
+  bit bridge_tracing;
+  string bridge_trace;
+
+  always @(posedge hclk)
+    hclk_rise_time = $realtime;
+
+  always @(posedge hclk_probe)
+    if (bridge_tracing && bridge_trace.len() < 72)
+      bridge_trace = {bridge_trace, !hresetn ? "r" : ahb_hreadyout === 1'b1 ? "1" : ahb_hreadyout === 1'b0 ? "0" : "x"};
+
+  always @(posedge clk_probe)
+    if (bridge_tracing && !rst_n && bridge_trace.len() < 72)
+      bridge_trace = {bridge_trace, "^"};
+
   // AHB-LITE MASTER
   typedef struct {
     bit [15:0] addr;
@@ -847,6 +865,7 @@
             response.rdata = 0;
             response.error = 1;
             response.cut = 1;
+            response.waits = waits;
             for (int i = completed; i < batch.size(); i++)
               ahb_results[batch[i].ticket] = response;
             completed = batch.size();
@@ -3787,6 +3806,201 @@
     reg_check(REG_ID, ID_VALUE, '1, "test mode: ID after a one-edge fabric reset");
   endtask
 
+  // ONE-EDGE RESETS ACROSS AN ACCESS
+  // In test mode a pulse of one edge resets its own domain at that edge only, so a core reset can
+  // fall between two hclk edges while an access is in the bridge. Each sweep moves the pulse over
+  // every edge from before the address phase until well after the access would have ended.
+
+  function automatic bit hclk_edge_within(realtime from, realtime to);
+    realtime rise = hclk_rise_time;
+    while (rise < from)
+      rise += hclk_period_ns;
+    return rise <= to;
+  endfunction
+
+  // rst_n is low across exactly one clk edge. Both of its changes are kept 20 ps clear of hclk
+  // edges, so that the bench and the fabric half of the bridge see the same hclk cycle.
+  task automatic core_reset_one_edge(output realtime edge_time, output bit hclk_inside);
+    realtime offset = 0.1;
+    @(negedge clk);
+    if (hclk_edge_within($realtime + offset - 0.02, $realtime + offset + 0.02)
+        || hclk_edge_within($realtime + offset + period_ns - 0.02, $realtime + offset + period_ns + 0.02))
+      offset = 0.25;
+    edge_time = $realtime + clk_low_ns;
+    #(offset);
+    hclk_inside = hclk_edge_within($realtime, $realtime + period_ns);
+    core_reset_assert();
+    #(period_ns);
+    rst_n = 1;
+  endtask
+
+  task automatic fabric_reset_one_edge();
+    @(negedge hclk);
+    #0.1;
+    fabric_reset_assert();
+    @(negedge hclk);
+    #0.1;
+    hresetn = 1;
+  endtask
+
+  // Both resets at their functional lengths bring a hung bridge back, so the sweep can go on.
+  task automatic bridge_recover();
+    @(negedge clk);
+    #0.1;
+    fabric_reset_assert();
+    core_reset_assert();
+    fork
+      fabric_reset_release();
+      begin
+        #(16 * period_ns);
+        rst_n = 1;
+      end
+    join
+    wait_cycles(30);
+  endtask
+
+  // A core reset of one clk edge at every clk edge of a TIMEOUT read or write. The reset clears
+  // TIMEOUT to 0x0100, and the access carries its complement, so a write leaves exactly one of the
+  // two and a read that ends OKAY returns exactly one of them.
+  task automatic core_pulse_sweep(input bit write, input int slice);
+    bit [15:0] address = slice_reg(slice, SLICE_TIMEOUT);
+    bit [15:0] cleared = 16'h0100;
+    bit [15:0] pattern = ~cleared;
+    string kind = write ? "write" : "read";
+    int span;
+    int outcome_ok = 0;
+    int outcome_error = 0;
+    int hclk_inside_count = 0;
+    int hangs = 0;
+    longint start;
+    ahb_response_t response;
+
+    // undisturbed access, in clk edges from the sweep's starting point
+    reg_write(address, 32'(pattern));
+    @(negedge hclk);
+    start = cycle;
+    ahb_access(address, 0, 0, response);
+    span = int'(cycle - start) + 16;
+
+    for (int k = 0; k <= span; k++) begin
+      bit [15:0] prior = write ? 16'h5A5A ^ 16'(k) : pattern;
+      bit [31:0] settled;
+      realtime address_time;
+      realtime edge_time;
+      bit hclk_inside;
+      string where;
+
+      // the next access after the previous pulse, then the bus's read data set to the ID
+      reg_write(address, 32'(prior));
+      reg_check(address, 32'(prior), 32'hFFFF, $sformatf("TIMEOUT after a core reset pulse across a %s", kind));
+      reg_check(REG_ID, ID_VALUE, '1, "ID");
+
+      @(negedge hclk);
+      address_time = $realtime + 1.5 * hclk_period_ns;
+      bridge_trace = "";
+      bridge_tracing = 1;
+      fork
+        ahb_access(address, write, 32'(pattern), response);
+        begin
+          repeat (k) @(negedge clk);
+          core_reset_one_edge(edge_time, hclk_inside);
+        end
+      join
+      bridge_tracing = 0;
+      hclk_inside_count += hclk_inside;
+      where = $sformatf("core reset of one clk edge %0.3f ns from the address phase of a %s (placement %0d, %s hclk edge inside the pulse)",
+                        edge_time - address_time, kind, k, hclk_inside ? "an" : "no");
+
+      if (response.waits > 24) begin
+        hangs++;
+        fail($sformatf("%s: the access %s after %0d hclk cycles; hclk edges from the one before the address phase, ^ for the clk edge with rst_n low: %s",
+                       where, response.cut ? "had not ended" : "ended", response.waits, bridge_trace));
+        bridge_recover();
+        continue;
+      end
+      if (response.error)
+        outcome_error++;
+      else
+        outcome_ok++;
+      if (!write && !response.error && response.rdata[15:0] != pattern && response.rdata[15:0] != cleared)
+        fail($sformatf("%s: read ended OKAY with 0x%08h, TIMEOUT was 0x%04h and resets to 0x%04h", where,
+                       response.rdata, pattern, cleared));
+
+      // past the reset's crossing into the fabric half
+      repeat (4) @(negedge hclk);
+      reg_read(address, settled);
+      if (write ? (settled[15:0] != pattern && settled[15:0] != cleared) : settled[15:0] != cleared)
+        fail($sformatf("%s: TIMEOUT is 0x%04h afterwards, reset value 0x%04h, %s 0x%04h (%s)", where, settled[15:0],
+                       cleared, write ? "written" : "before", write ? pattern : prior,
+                       response.error ? "ERROR" : "OKAY"));
+    end
+    reg_write(address, 32'h5A5A);
+    reg_check(address, 32'h5A5A, 32'hFFFF, $sformatf("TIMEOUT after a core reset pulse across a %s", kind));
+    reg_write(address, 32'(cleared));
+    $display("core reset of one edge across a register %s: %0d placements, %0d ended OKAY, %0d ERROR, %0d hung, %0d with an hclk edge inside the pulse",
+             kind, span + 1, outcome_ok, outcome_error, hangs, hclk_inside_count);
+  endtask
+
+  // A fabric reset of one hclk edge at every hclk edge of a TIMEOUT read or write. The core keeps
+  // TIMEOUT, so a cut write leaves the old value or exactly the new one.
+  task automatic fabric_pulse_sweep(input bit write, input int slice);
+    bit [15:0] address = slice_reg(slice, SLICE_TIMEOUT);
+    string kind = write ? "write" : "read";
+    int span;
+    int cut_count = 0;
+    int hangs = 0;
+    ahb_response_t response;
+
+    @(negedge hclk);
+    ahb_access(address, 0, 0, response);
+    span = response.waits + 8;
+
+    for (int j = 0; j <= span; j++) begin
+      bit [15:0] prior = 16'hA55A ^ 16'(j * 16'h0101);
+      bit [15:0] expected = write ? ~prior : prior;
+      bit [31:0] settled;
+      string where = $sformatf("fabric reset of one hclk edge at edge %0d from the address phase of a %s", j, kind);
+
+      reg_write(address, 32'(prior));
+      reg_check(address, 32'(prior), 32'hFFFF, $sformatf("TIMEOUT after a fabric reset pulse across a %s", kind));
+      reg_check(REG_ID, ID_VALUE, '1, "ID");
+
+      @(negedge hclk);
+      bridge_trace = "";
+      bridge_tracing = 1;
+      fork
+        ahb_access(address, write, 32'(expected), response);
+        begin
+          repeat (j) @(negedge hclk);
+          fabric_reset_one_edge();
+        end
+      join
+      bridge_tracing = 0;
+
+      if (response.waits > 24) begin
+        hangs++;
+        fail($sformatf("%s: the access %s after %0d hclk cycles; hclk edges from the one before the address phase, r for the edge with hresetn low: %s",
+                       where, response.cut ? "had not ended" : "ended", response.waits, bridge_trace));
+        bridge_recover();
+        continue;
+      end
+      cut_count += response.cut;
+      if (!response.cut && response.error)
+        fail($sformatf("%s: the access ended with ERROR before the reset", where));
+      if (!write && !response.cut && response.rdata[15:0] != prior)
+        fail($sformatf("%s: read ended OKAY with 0x%08h, TIMEOUT is 0x%04h", where, response.rdata, prior));
+
+      reg_read(address, settled);
+      if (settled[15:0] != expected && (settled[15:0] != prior || !response.cut))
+        fail($sformatf("%s: TIMEOUT is 0x%04h afterwards, old 0x%04h, new 0x%04h (access %s)", where, settled[15:0],
+                       prior, expected, response.cut ? "cut" : "ended"));
+    end
+    reg_write(address, 32'h0100);
+    reg_check(address, 32'h0100, 32'hFFFF, $sformatf("TIMEOUT after a fabric reset pulse across a %s", kind));
+    $display("fabric reset of one edge across a register %s: %0d placements, %0d transfers cut, %0d hung", kind,
+             span + 1, cut_count, hangs);
+  endtask
+
   task automatic test_mode_resets(input int dest, input int stalled_dest);
     ahb_response_t response;
     wait_fabric_empty(1000);
@@ -3832,6 +4046,13 @@
     wait_cycles(30);
     check_after_core_reset("test mode: one-cycle core reset", '{dest});
 
+    // one-edge resets across register accesses
+    core_pulse_sweep(0, 1);
+    core_pulse_sweep(1, 1);
+    fabric_pulse_sweep(0, 2);
+    fabric_pulse_sweep(1, 2);
+    check_after_core_reset("test mode: one-edge resets across register accesses", '{dest});
+
     // A reset of one cycle in a stalled engine. The egress is held, and the store after a full
     // window waits at the head of slice 0, so the slice's egress output and skid registers and its
     // ingress registers are all full at the edge.
@@ -4346,6 +4567,9 @@
     ahb_next_ticket = 0;
     ahb_worst_waits = 0;
     ahb_immediate = 0;
+    bridge_tracing = 0;
+    bridge_trace = "";
+    hclk_rise_time = 0;
     scan_en = 0;
     test_mode = 0;
     scan_in = 0;
@@ -4426,7 +4650,7 @@
     remote = new();
     random = new(longint'(seed) * 1000003 + 17);
     stream = new(random);
-    watchdog_cycles = (test_name == "ack_rules") ? 400000 : 60000;
+    watchdog_cycles = (test_name == "ack_rules") ? 400000 : (test_name == "reset_core") ? 120000 : 60000;
     $display("rde_tb: test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns", test_name, seed, period_ns,
              hclk_period_ns);
 
