Revision 2 testbench: ID reads 0x534E4A32, and the saturate run of SYNC_COUNT

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,7 +18,7 @@
 =============================  ==============================================================
 File                           Contents
 =============================  ==============================================================
-injector_tb.sv                 top level, register mirror, reset control and the twelve runs
+injector_tb.sv                 top level, register mirror, reset control and the runs
 shift_exit_tb.sv               top level of the shift mode run on the netlists (section 5)
 injector_tb_pkg.sv             constants of the interface, reporting, shared objects
 tb_clock.sv                    clock source on an ideal grid, with optional edge jitter
@@ -185,6 +185,16 @@
                    WORD_DELAY write, with tx_clk at ten times the bunch clock.
                    Checks that rows and latency match a written value and that
                    the copies equal the APB registers afterwards.
+saturate           An ID read in the first pclk cycle after presetn.  Then BX
+                   resets at every second core_clk edge and orbit markers at the
+                   edges between, each marker a slip, until both SYNC_COUNT
+                   fields pass 65,535 with the slips 400 behind.  No window is
+                   loaded and playback stays off.  Checks the ID, each field
+                   exact below 0xFFFF, at 0xFFFF from its 65,535th event on and
+                   at every read through 400 more events and over three status
+                   latencies, the other field exact meanwhile, 0xFFFFFFFF read
+                   during a core_rst_n of 100 ns, and both fields at 0 after it
+                   and counting again.
 =================  ==============================================================  ==========
 
 The runs that keep tx_clk nominal and every lane at word delay 0 (workload,
@@ -223,6 +233,10 @@
   frame sent before the restarts, and the headers on the port and the rise
   of TX_DROP must equal what the rule gives.
 
+No run takes LOAD_COUNT, TX_SENT_L or TX_DROP_L past 65,535, so their wrap
+at 2^16 is not checked.  The unloaded burst of bx_reset_slots takes
+TX_DROP0.dropped to about 33,000, which sets bit 15 but does not wrap.
+
 The mutants listed below survived ``signoff run signoff/injector.toml --only
 mutants``.  No sequence of port inputs makes them differ from the design, so
 no run can catch them.
--- a/tb/injector_tb.sv
+++ b/tb/injector_tb.sv
@@ -1654,6 +1654,154 @@
       apb_cut_cycle(2, cycle);
   endtask
 
+  // SYNC_COUNT fields held at their top value
+  localparam int COUNT_TOP = 16'hFFFF;
+  localparam int SLIP_LAG  = 400;
+
+  function automatic int saturated(input int count);
+    return count > COUNT_TOP ? COUNT_TOP : count;
+  endfunction
+
+  // BX resets at even edges and markers at the odd edges between them
+  // A one-cycle pulse needs a low cycle after it, so each input pulses at
+  // most every second edge.  A marker one edge after a BX reset is a slip
+  // because that restart has not yet moved the counters, and a marker alone
+  // is a slip because the last restart put the expected one an orbit later.
+  task automatic sync_burst(input int resets, input int markers);
+    longint first_edge;
+    int     steps;
+    steps      = resets > markers ? resets : markers;
+    first_edge = u_ttc.edge_count + 4;
+    for (int i = 0; i < steps; i++) begin
+      wait (u_ttc.edge_count >= first_edge + 2 * i - 2);
+      if (i < resets)
+        u_ttc.request(1, first_edge + 2 * i);
+      if (i < markers)
+        u_ttc.request(2, first_edge + 2 * i + 1);
+    end
+    wait (u_ttc.edge_count >= first_edge + 2 * steps + 1);
+  endtask
+
+  // Schedule model against the planned totals, then SYNC_COUNT held at the top
+  task automatic check_saturated(input int slips, input int bx_resets, input string what);
+    if (u_ttc.slips != slips || u_ttc.bx_resets != bx_resets || u_ttc.expected_markers != 0)
+      tb_fail($sformatf("%0s: schedule model counts %0d slips, %0d BX resets and %0d expected markers, planned %0d, %0d and 0",
+                        what, u_ttc.slips, u_ttc.bx_resets, u_ttc.expected_markers, slips, bx_resets));
+    check_sync_counts(saturated(slips), saturated(bx_resets), what);
+  endtask
+
+  // SYNC_COUNT read back to back while watch_on is set
+  // Fields in the mask must read as expected at every read, and the others
+  // must never fall.
+  bit watch_on = 0;
+
+  task automatic watch_sync_count(input bit [31:0] expected, input bit [31:0] mask, input string what);
+    bit [31:0] data;
+    bit [31:0] previous;
+    int        reads;
+    previous = 0;
+    reads    = 0;
+    while (watch_on) begin
+      apb_read(SYNC_COUNT, data);
+      reads++;
+      if ((data & mask) != (expected & mask))
+        tb_fail($sformatf("%0s: SYNC_COUNT reads %08h at read %0d, expected %08h (mask %08h)", what, data, reads,
+                          expected, mask));
+      if (data[15:0] < previous[15:0] || data[31:16] < previous[31:16])
+        tb_fail($sformatf("%0s: SYNC_COUNT fell from %08h to %08h", what, previous, data));
+      previous = data;
+    end
+    if (reads < 3)
+      tb_fail($sformatf("%0s: only %0d reads of SYNC_COUNT", what, reads));
+  endtask
+
+  task automatic burst_watched(input int resets, input int markers, input bit [31:0] expected,
+                               input bit [31:0] mask, input string what);
+    watch_on = 1;
+    fork
+      watch_sync_count(expected, mask, what);
+      begin
+        sync_burst(resets, markers);
+        watch_on = 0;
+      end
+    join
+  endtask
+
+  // A counter change reads back within STATUS_LATENCY, so a snapshot is sent
+  // at least that often and three latencies of reads span several of them.
+  task automatic hold_watched(input bit [31:0] expected, input string what);
+    #(STATUS_LATENCY_NS + 50.0);
+    watch_on = 1;
+    fork
+      watch_sync_count(expected, '1, what);
+      begin
+        #(3.0 * STATUS_LATENCY_NS);
+        watch_on = 0;
+      end
+    join
+  endtask
+
+  task automatic test_saturate();
+    bit [31:0] data;
+    int        slips;
+    int        bx_resets;
+
+    // ID in the first pclk cycle after presetn
+    assert_apb_reset(RESET_MIN_NS);
+    apb_access(0, ID, 0, 1, data);
+    if (data != ID_VALUE)
+      tb_fail($sformatf("saturate: ID reads %08h in the first pclk cycle after presetn, expected %08h", data,
+                        ID_VALUE));
+    wait_loaded("saturate bring-up");
+    check_sync_counts(0, 0, "saturate bring-up");
+
+    // Both fields one below the top, slips behind
+    slips     = COUNT_TOP - 1 - SLIP_LAG;
+    bx_resets = COUNT_TOP - 1;
+    sync_burst(bx_resets, slips);
+    check_saturated(slips, bx_resets, "saturate: BX resets one below the top");
+
+    // BX resets reach the top
+    sync_burst(1, 0);
+    bx_resets++;
+    check_saturated(slips, bx_resets, "saturate: BX resets at the top");
+
+    // BX resets held while slips count on
+    burst_watched(SLIP_LAG, SLIP_LAG, {16'hFFFF, 16'h0}, 32'hFFFF_0000, "saturate: BX resets past the top");
+    bx_resets += SLIP_LAG;
+    slips     += SLIP_LAG;
+    check_saturated(slips, bx_resets, "saturate: BX resets past the top");
+    hold_watched({16'hFFFF, 16'(slips)}, "saturate: BX resets held over snapshots");
+
+    // Slips reach the top
+    sync_burst(0, 1);
+    slips++;
+    check_saturated(slips, bx_resets, "saturate: slips at the top");
+
+    // Both held
+    burst_watched(SLIP_LAG, SLIP_LAG, '1, '1, "saturate: both past the top");
+    bx_resets += SLIP_LAG;
+    slips     += SLIP_LAG;
+    check_saturated(slips, bx_resets, "saturate: both past the top");
+    hold_watched('1, "saturate: both held over snapshots");
+
+    // Pre-reset values until a snapshot after the core reset arrives
+    fork
+      assert_core_reset(RESET_MIN_NS);
+      begin
+        #(20.0);
+        apb_expect(SYNC_COUNT, '1, '1, "saturate: SYNC_COUNT during core_rst_n");
+      end
+    join
+    check_saturated(0, 0, "saturate: after core_rst_n");
+
+    // Counting again from 0
+    #(200.0);
+    sync_burst(1, 1);
+    check_saturated(1, 1, "saturate: one BX reset and one slip after core_rst_n");
+    $display("saturate: %0d BX resets and %0d slips before core_rst_n", bx_resets, slips);
+  endtask
+
   // ===========================================================================
   // Codec check against the reference vectors
   // ===========================================================================
@@ -1818,6 +1966,7 @@
       "orbit":          test_orbit();
       "reload":         test_reload();
       "apb_cut":        test_apb_cut();
+      "saturate":       test_saturate();
       default:          tb_fail($sformatf("unknown run %0s", test_name));
     endcase
     finish_run();
--- a/tb/injector_tb_pkg.sv
+++ b/tb/injector_tb_pkg.sv
@@ -22,7 +22,7 @@
   localparam real STATUS_LATENCY_NS  = 200.0;
   localparam real LATENCY_MAX_NS     = 30.0;
   localparam real LATENCY_SPREAD_NS  = 2.495;
-  localparam int  ID_VALUE           = 32'h534E4A31;
+  localparam int  ID_VALUE           = 32'h534E4A32;
 
   // Register map
   localparam bit [11:0] ID           = 12'h000;
