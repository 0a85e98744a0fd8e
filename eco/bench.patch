Release 1.3 bench (specification 5.4): the sequencer run brought to the
acquisition rule and followed by the acquisition checks, case runs that play
several cases in turn, and design.json's twelve runs on the cases of
tests/cases/eco. Applied by make to a copy; the locked bench stays as it is.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -15,13 +15,13 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": [
-      "+test=case +case=workload",
-      "+test=case +case=skew0_ta",
-      "+test=case +case=zones",
-      "+test=case +case=saves",
-      "+test=case +case=window",
-      "+test=case +case=gap",
-      "+test=case +case=clamp",
+      "+test=case +case=eco/workload",
+      "+test=case +case=eco/skew0_ta",
+      "+test=case +case=eco/zones",
+      "+test=case +case=eco/saves",
+      "+test=case +case=eco/window",
+      "+test=case +case=eco/gap",
+      "+test=case +case=clamp,eco/whole_sector,eco/whole_edges",
       "+test=table",
       "+test=link",
       "+test=resets",
diff -ruN a/tb/bourgeon_eq_tb.sv b/tb/bourgeon_eq_tb.sv
--- a/tb/bourgeon_eq_tb.sv
+++ b/tb/bourgeon_eq_tb.sv
@@ -59,8 +59,13 @@
 
     virtual bench_if vif;
 
-    // Run
+    // Run, and the part being played in a run of several
     string       run_name          = "";
+    string       part_name         = "";
+    string       failed_parts[$];
+    int          parts_left        = 0;
+    int          earlier_cycles    = 0;
+    bit          finished          = 1'b0;
     int          failures          = 0;
     bit          reported[string];
     int          core_cycle        = -1;
@@ -118,20 +123,59 @@
     // Failure reporting
     // ========================================================================
 
+    // Code after $finish may still run until the time step ends, so a
+    // second call prints nothing
     task automatic finish_run();
-      $display("FIGURE cycles %0d", core_cycle);
-      if (failures == 0)
-        $display("BENCH PASS");
-      else
-        $display("BENCH FAIL %s: %0d failed checks, %0d distinct", run_name, failures, reported.num());
+      string failed;
+      if (finished)
+        return;
+      finished = 1'b1;
+      if (part_name == "") begin
+        $display("FIGURE cycles %0d", core_cycle);
+        if (failures == 0)
+          $display("BENCH PASS");
+        else
+          $display("BENCH FAIL %s: %0d failed checks, %0d distinct", run_name, failures, reported.num());
+      end else begin
+        end_part();
+        $display("FIGURE cycles %0d", earlier_cycles);
+        failed = "";
+        foreach (failed_parts[i])
+          failed = {failed, i == 0 ? "" : ", ", failed_parts[i]};
+        if (failed_parts.size() != 0)
+          $display("BENCH FAIL %s: %0d failed (%s), %0d not played", run_name, failed_parts.size(), failed, parts_left);
+        else if (parts_left != 0)
+          $display("BENCH FAIL %s: %0d not played", run_name, parts_left);
+        else
+          $display("BENCH PASS");
+      end
       $finish;
     endtask
 
+    // The verdict of one part; its core cycles count towards the run's
+    task automatic end_part();
+      $display("%s: %0d core cycles", part_name, core_cycle);
+      if (failures != 0) begin
+        $display("BENCH FAIL %s: %0d failed checks, %0d distinct", part_name, failures, reported.num());
+        failed_parts.push_back(part_name);
+      end
+      if (core_cycle > 0)
+        earlier_cycles += core_cycle;
+    endtask
+
+    function automatic string playing();
+      return part_name == "" ? run_name : part_name;
+    endfunction
+
     // A message is printed once, however often it fails
     task automatic fail(string message);
       failures++;
-      if (!reported.exists(message) && reported.num() < MAX_REPORTED)
-        $display("BENCH FAIL core cycle %0d: %s", core_cycle, message);
+      if (!reported.exists(message) && reported.num() < MAX_REPORTED) begin
+        if (part_name == "")
+          $display("BENCH FAIL core cycle %0d: %s", core_cycle, message);
+        else
+          $display("BENCH FAIL %s, core cycle %0d: %s", part_name, core_cycle, message);
+      end
       reported[message] = 1'b1;
       if (failures >= MAX_FAILURES)
         finish_run();
@@ -1202,14 +1246,44 @@
       end
     endtask
 
-    // A load and a sector queued back to back; the sector waits out SETTLE
+    task automatic erase_readers(int from, int to);
+      for (int cycle = from; cycle <= to; cycle++)
+        for (int r = 0; r < 4; r++)
+          erase_at[r][cycle] = 1'b1;
+    endtask
+
+    // The first sector after a load is acquired whole, so a sector that is
+    // to run as programmed needs a sector of its own lengths before it. The
+    // pins are erased across the end of that sector. The next one then
+    // starts on the first valid beat after a run of invalid ones, as after
+    // a load, and its gap is some 370 cycles. Returns once the first
+    // sector has started, so that the next SECTOR waits for its end.
+    task automatic first_sector(int zone, int sector);
+      int start;
+      int waited;
+      eq_rises.delete();
+      send(zone_load_packet(zone));
+      send(sector_packet(1'b0));
+      wait_sent();
+      waited = 0;
+      while (eq_rises.size() == 0) begin
+        @(negedge vif.clk_core);
+        if (++waited > 2000)
+          fatal("eq_valid did not return after a load");
+      end
+      start = eq_rises[0] - 14;
+      erase_readers(start + sector - 20, start + sector + 280);
+      eq_rises.delete();
+    endtask
+
+    // The taps show the updates of the second sector alone
     task automatic still_sector(int zone, zone_fields_t fields[4], int latency, int acquire, int sector,
                                 ref int sectors, input string what, input int reference = 0);
       configure_still(latency, acquire, sector, reference);
-      send(zone_load_packet(zone));
+      first_sector(zone, sector);
       send(sector_packet(1'b0));
       wait_sent();
-      sectors++;
+      sectors += 2;
       expect_status(16'h0008, {what, ": STATUS"});
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, {what, ": SECTOR_COUNT"});
       expect_still_registers(fields, tap_updates(latency, acquire, sector), what);
@@ -1256,6 +1330,8 @@
       int           start;
       int           zones[$];
       logic [15:0]  value;
+      logic [15:0]  loop_state;
+      string        phase;
 
       adc_mode = ADC_CONSTANT;
       sectors  = 0;
@@ -1288,22 +1364,23 @@
 
       // Lengths written behind the SECTOR command act from the next one
       configure_still(20, 120, 300);
-      send(zone_load_packet(10));
+      first_sector(10, 300);
       send(sector_packet(1'b0));
       reg_write(TOP_ACQ_LENGTH, 16'd0);
       reg_write(TOP_SECTOR_LENGTH, 16'd500);
-      sectors++;
+      sectors += 2;
       expect_status(16'h0008, "lengths written in a sector: STATUS");
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "lengths written in a sector: SECTOR_COUNT");
       expect_still_registers(still, tap_updates(20, 120, 300), "lengths written in a sector");
 
-      // SECTOR in ARMED cancels the armed sector and arms its own
+      // SECTOR in ARMED cancels the armed sector and arms its own. The
+      // armed sector waits for the erased beats to pass.
       configure_still(DEC_LATENCY_MAX, 0, 300);
-      send(zone_load_packet(10));
+      first_sector(10, 300);
       send(sector_packet(1'b0));
       reg_write(TOP_SECTOR_LENGTH, 16'd200);
       send(sector_packet(1'b0));
-      sectors++;
+      sectors += 2;
       expect_status(16'h0008, "SECTOR in ARMED: STATUS");
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR in ARMED: SECTOR_COUNT");
       expect_still_registers(still, tap_updates(DEC_LATENCY_MAX, 0, 200), "SECTOR in ARMED");
@@ -1321,15 +1398,14 @@
 
       // ZONE_LOAD in a saving sector waits for the save and SETTLE
       configure_still(DEC_LATENCY_MAX, 0, 300);
-      eq_rises.delete();
-      send(zone_load_packet(10));
+      first_sector(10, 300);
       send(sector_packet(1'b1));
       wait_sent();
       while (eq_rises.size() == 0)
         @(negedge vif.clk_core);
       wait_core(40);
       send(zone_load_packet(11));
-      sectors++;
+      sectors += 2;
       expect_status(16'h0008, "ZONE_LOAD behind a save: STATUS");
       expect_reg(TOP_ZONE, 16'd11, 16'h003F, "ZONE_LOAD behind a save: ZONE");
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "ZONE_LOAD behind a save: SECTOR_COUNT");
@@ -1346,8 +1422,7 @@
       // A link reset drops a ZONE_LOAD that waits behind a sector. Zone 10
       // now holds the saved taps.
       configure_still(DEC_LATENCY_MAX, 0, 600);
-      eq_rises.delete();
-      send(zone_load_packet(10));
+      first_sector(10, 600);
       send(sector_packet(1'b0));
       wait_sent();
       while (eq_rises.size() == 0)
@@ -1357,7 +1432,7 @@
       wait_core(40);
       reset_pulse(1'b0, 1'b1);
       wait_ready();
-      sectors++;
+      sectors += 2;
       expect_status(16'h0008, "ZONE_LOAD cut by rst_seq_n: STATUS");
       expect_reg(TOP_ZONE, 16'd10, 16'h003F, "ZONE_LOAD cut by rst_seq_n: ZONE");
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "ZONE_LOAD cut by rst_seq_n: SECTOR_COUNT");
@@ -1387,7 +1462,8 @@
       expect_status(16'h0009, "STATUS after a refused load between two accepted ones");
       clear_status();
 
-      // Erasure and TA counts in a sector, none in hold
+      // Erasure and TA counts in a sector, none in hold. The sector is the
+      // first after the load and is acquired whole.
       configure_still(DEC_LATENCY_MAX, 0, 2000);
       eq_rises.delete();
       send(zone_load_packet(10));
@@ -1421,6 +1497,8 @@
       // Counters saturate over two long sectors without a load between.
       // Every beat of reader 1 has TA; every other pin beat of reader 2 is
       // erased well inside the sectors, which erases every read beat there.
+      // The first sector follows the load of zone 10 and is acquired whole;
+      // the second follows it closely and tracks.
       configure_still(DEC_LATENCY_MAX, 0, SATURATION_SECTOR);
       wait_idle("before the long sectors");
       ta_from[1] = core_cycle;
@@ -1432,9 +1510,14 @@
         erase_from[2] = start + 150;
         erase_to[2]   = start + SATURATION_SECTOR - 100;
         wait_core_cycle(start + SATURATION_SECTOR / 2);
-        expect_reg(partition_address(0, PART_STATUS), 16'h00A8, 16'h00FF, "reader 0 STATUS in tracking");
-        expect_reg(partition_address(1, PART_STATUS), 16'h00B8, 16'h00FF, "reader 1 STATUS in tracking with TA beats");
-        expect_reg(partition_address(2, PART_STATUS), 16'h00AC, 16'h00FF, "reader 2 STATUS in tracking with erased beats");
+        loop_state = sector == 0 ? 16'h0040 : 16'h0088;
+        phase      = sector == 0 ? "acquisition" : "tracking";
+        expect_reg(partition_address(0, PART_STATUS), loop_state | 16'h0020, 16'h00FF,
+                   $sformatf("reader 0 STATUS in %s", phase));
+        expect_reg(partition_address(1, PART_STATUS), loop_state | 16'h0030, 16'h00FF,
+                   $sformatf("reader 1 STATUS in %s with TA beats", phase));
+        expect_reg(partition_address(2, PART_STATUS), loop_state | 16'h0024, 16'h00FF,
+                   $sformatf("reader 2 STATUS in %s with erased beats", phase));
         wait_core_cycle(start + SATURATION_SECTOR + 100);
         sectors++;
         wait_idle("long sector");
@@ -1454,6 +1537,294 @@
     endtask
 
     // ========================================================================
+    // Run: acquisition
+    // ========================================================================
+
+    // STATUS polls from the queued SECTOR until the sequencer is back in IDLE
+    task automatic poll_sector(string what, output int acquire, output int track);
+      logic [15:0] status;
+      bit          begun;
+      acquire = 0;
+      track   = 0;
+      begun   = 1'b0;
+      for (int polls = 0; polls < 1000; polls++) begin
+        reg_read(TOP_STATUS, status);
+        if (status[6:4] == 3'd2) begin
+          if (track != 0)
+            fail({what, ": STATUS shows ACQUIRE after TRACK"});
+          acquire++;
+          begun = 1'b1;
+        end else if (status[6:4] == 3'd3) begin
+          track++;
+          begun = 1'b1;
+        end else if (status[6:4] == 3'(STATE_IDLE) && begun) begin
+          return;
+        end
+      end
+      fail({what, ": the sector did not end"});
+    endtask
+
+    task automatic expect_sector_states(bit whole, string what);
+      int acquire;
+      int track;
+      poll_sector(what, acquire, track);
+      $display("%s: STATUS polls saw ACQUIRE %0d and TRACK %0d times", what, acquire, track);
+      if (whole && (acquire == 0 || track != 0))
+        fail($sformatf("%s: STATUS polls saw ACQUIRE %0d and TRACK %0d times, expected ACQUIRE alone",
+                       what, acquire, track));
+      if (!whole && (acquire == 0 || track == 0))
+        fail($sformatf("%s: STATUS polls saw ACQUIRE %0d and TRACK %0d times, expected both",
+                       what, acquire, track));
+    endtask
+
+    // The last tap is free for every accepted tap count
+    task automatic expect_last_tap(zone_fields_t fields[4], int updates, string what);
+      logic [15:0] tap;
+      for (int r = 0; r < 4; r++) begin
+        tap = {fields[r].tap[FIR_TAPS - 1], 6'd0} - 16'(2 * updates);
+        expect_reg(partition_address(r, PART_TAP0 + 5'(FIR_TAPS - 1)), tap, 16'hFFFF,
+                   $sformatf("%s: reader %0d TAP%0d after %0d updates", what, r, FIR_TAPS - 1, updates));
+      end
+    endtask
+
+    task automatic gap_sector(int ended, int gap, bit whole, string what);
+      wait_core_cycle(ended + gap);
+      send(sector_packet(1'b0));
+      expect_sector_states(whole, $sformatf("%s, SECTOR %0d cycles after the last sector", what, gap));
+    endtask
+
+    task automatic wait_state(logic [2:0] state, string what);
+      logic [15:0] status;
+      int          tries;
+      tries = 0;
+      do begin
+        reg_read(TOP_STATUS, status);
+        if (++tries > 200)
+          fatal($sformatf("%s: the sequencer never reached state %0d", what, state));
+      end while (status[6:4] != state);
+    endtask
+
+    // ACQ_LENGTH is 100, so a sector that still shows ACQUIRE 150 cycles
+    // after it began is acquired whole
+    task automatic enter_whole_sector(string what);
+      logic [15:0] status;
+      wait_state(3'd2, what);
+      wait_core(150);
+      reg_read(TOP_STATUS, status);
+      if (status[6:4] != 3'd2)
+        fail($sformatf("%s: STATUS %h 150 cycles into the sector, expected ACQUIRE", what, status));
+    endtask
+
+    // Row 12 written and loaded again, since rst_core_n clears the written
+    // bits and the registers
+    task automatic reload_still(logic [511:0] row, string what);
+      table_write(0, 12, row[255:0]);
+      table_write(1, 12, row[511:256]);
+      configure_still(20, 100, 600);
+      zone_load(12);
+      expect_status(16'h0008, {what, ": STATUS"});
+    endtask
+
+    task automatic expect_refused_after_reset(string what);
+      expect_reg(TOP_STATUS, 16'h0004, 16'h007F, {what, ": STATUS after a SECTOR in the first cycle after it"});
+      expect_reg(TOP_SECTOR_COUNT, 16'd0, 16'hFFFF, {what, ": SECTOR_COUNT"});
+      for (int r = 0; r < 4; r++)
+        expect_reg(partition_address(r, PART_STATUS), 16'h0000, 16'h00C8,
+                   $sformatf("%s: reader %0d loop state", what, r));
+      clear_status();
+    endtask
+
+    // Constant samples move only the free taps, by two a usable error in
+    // tracking. The stream stays valid from one sector to the next, so a
+    // sector that tracks updates in every tracking cycle.
+    task automatic run_acquisition();
+      zone_fields_t still[4];
+      logic [511:0] row;
+      payload_t     payload;
+      packet_t      malformed;
+      int           tracked;
+      int           updates;
+      int           sectors;
+      int           ended;
+      int           start;
+
+      adc_mode  = ADC_CONSTANT;
+      malformed = reg_write_packet(TOP_TARGET0, 16'h0077);
+      malformed[2] = malformed[2] ^ 17'h00004;
+      for (int r = 0; r < 4; r++)
+        still[r] = still_zone_fields(r);
+      row = zone_row(still);
+      table_write(0, 12, row[255:0]);
+      table_write(1, 12, row[511:256]);
+      configure_still(20, 100, 600);
+      tracked = 600 - 100;
+
+      // First sector after a load, then one after a short gap
+      zone_load(12);
+      expect_status(16'h0008, "load of zone 12: STATUS");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b1, "first sector after a load");
+      expect_last_tap(still, 0, "first sector after a load");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b0, "second sector after a load");
+      ended   = core_cycle;
+      updates = tracked;
+      sectors = 2;
+      expect_still_registers(still, updates, "second sector after a load");
+      expect_reg(TOP_ACQ_LENGTH, 16'd100, 16'hFFFF, "ACQ_LENGTH after a sector acquired whole");
+      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after two sectors");
+
+      // Gaps some hundreds of cycles either side of 2,500
+      gap_sector(ended, 2100, 1'b0, "short gap");
+      ended    = core_cycle;
+      updates += tracked;
+      sectors++;
+      expect_last_tap(still, updates, "short gap");
+      gap_sector(ended, 2800, 1'b1, "long gap");
+      ended = core_cycle;
+      sectors++;
+      expect_last_tap(still, updates, "long gap");
+
+      // A zero-length sector neither ends a gap nor uses up a load
+      wait_core_cycle(ended + 1400);
+      reg_write(TOP_SECTOR_LENGTH, 16'd0);
+      send(sector_packet(1'b0));
+      reg_write(TOP_SECTOR_LENGTH, 16'd600);
+      wait_idle("zero-length sector in a gap");
+      gap_sector(ended, 2800, 1'b1, "zero-length sector in the gap");
+      sectors += 2;
+      expect_last_tap(still, updates, "zero-length sector in a gap");
+      reg_write(TOP_SECTOR_LENGTH, 16'd0);
+      send(zone_load_packet(12));
+      send(sector_packet(1'b0));
+      reg_write(TOP_SECTOR_LENGTH, 16'd600);
+      wait_idle("zero-length sector after a load");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b1, "sector after a load and a zero-length sector");
+      updates  = 0;
+      sectors += 2;
+      expect_last_tap(still, updates, "sector after a load and a zero-length sector");
+      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after zero-length sectors");
+
+      // Refused loads set nothing and leave the gap running. Row 13 is
+      // never written.
+      send(zone_load_packet(13));
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b0, "sector after a refused load");
+      ended    = core_cycle;
+      updates += tracked;
+      expect_reg(TOP_STATUS, 16'h0009, 16'h007F, "refused load: STATUS");
+      expect_reg(TOP_ZONE, 16'd12, 16'h003F, "refused load: ZONE");
+      clear_status();
+      wait_core_cycle(ended + 1400);
+      send(zone_load_packet(13));
+      gap_sector(ended, 2800, 1'b1, "refused load in the gap");
+      ended    = core_cycle;
+      sectors += 2;
+      expect_status(16'h0009, "refused load in a gap: STATUS");
+      clear_status();
+      expect_still_registers(still, updates, "after refused loads");
+
+      // SECTOR in ARMED: the cancelled sector carries the rule over, after a
+      // load and in a gap. In the gap the pins are erased, so that the
+      // sectors wait in ARMED, and the second SECTOR comes 1,800 cycles
+      // into a gap of about 3,000.
+      send(zone_load_packet(12));
+      send(sector_packet(1'b0));
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b1, "SECTOR in ARMED after a load");
+      updates  = 0;
+      sectors += 1;
+      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after a SECTOR in ARMED");
+      expect_last_tap(still, updates, "SECTOR in ARMED after a load");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b0, "sector after a SECTOR in ARMED");
+      ended    = core_cycle;
+      updates += tracked;
+      sectors += 1;
+      erase_readers(ended + 300, ended + 2900);
+      wait_core_cycle(ended + 800);
+      send(sector_packet(1'b0));
+      gap_sector(ended, 1800, 1'b1, "SECTOR in ARMED in a gap");
+      sectors += 1;
+      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after a SECTOR in ARMED in a gap");
+      expect_still_registers(still, updates, "SECTOR in ARMED in a gap");
+
+      // rst_seq_n alone in a sector acquired whole, with a STATUS read in
+      // the first cycle after it. The sequencer runs on, so the sector
+      // stays whole and the one after it tracks.
+      send(malformed);
+      expect_link_status(16'd1, "malformed packet before rst_seq_n");
+      send(zone_load_packet(12));
+      send(sector_packet(1'b0));
+      wait_state(3'd2, "sector before rst_seq_n");
+      wait_core(150);
+      reset_and_access(1'b0, 1'b1, reg_read_packet(TOP_STATUS));
+      get_response(OP_REG_READ, TOP_STATUS, 1, payload);
+      if ((payload[0] & 16'h007F) !== 16'h0028)
+        fail($sformatf("STATUS read in the first cycle after rst_seq_n in a sector is %h, expected 0028", payload[0]));
+      expect_sector_states(1'b1, "sector across rst_seq_n");
+      expect_link_status(16'd0, "after rst_seq_n in a sector");
+      expect_last_tap(still, 0, "sector across rst_seq_n");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b0, "sector after one across rst_seq_n");
+      ended    = core_cycle;
+      updates  = tracked;
+      sectors += 2;
+      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after a sector across rst_seq_n");
+      expect_last_tap(still, updates, "sector after one across rst_seq_n");
+
+      // The gap count and a zone load's rule survive rst_seq_n
+      wait_core_cycle(ended + 1400);
+      reset_pulse(1'b0, 1'b1);
+      wait_ready();
+      gap_sector(ended, 2800, 1'b1, "rst_seq_n in the gap");
+      zone_load(12);
+      expect_status(16'h0008, "load before rst_seq_n: STATUS");
+      reset_pulse(1'b0, 1'b1);
+      wait_ready();
+      send(sector_packet(1'b0));
+      enter_whole_sector("rst_seq_n between a load and its sector");
+
+      // rst_core_n alone in that sector, with a SECTOR in the first cycle
+      // after it
+      reset_and_access(1'b1, 1'b0, sector_packet(1'b0));
+      expect_refused_after_reset("rst_core_n in a sector");
+      zone_load(12);
+      send(sector_packet(1'b0));
+      expect_status(16'h0005, "load of a row written before rst_core_n, then SECTOR: STATUS");
+      clear_status();
+      reload_still(row, "load after rst_core_n");
+
+      // rst_core_n in ARMED, with a SECTOR in the first cycle after it. The
+      // pins are erased, so that the sector waits in ARMED.
+      start = core_cycle;
+      erase_readers(start, start + 1600);
+      wait_core_cycle(start + 500);
+      send(sector_packet(1'b0));
+      wait_state(3'd1, "sector before rst_core_n in ARMED");
+      reset_and_access(1'b1, 1'b0, sector_packet(1'b0));
+      expect_refused_after_reset("rst_core_n in ARMED");
+      reload_still(row, "load after rst_core_n in ARMED");
+      send(sector_packet(1'b0));
+      enter_whole_sector("first sector after rst_core_n in ARMED");
+
+      // Both resets at their minimum length in that sector, with a SECTOR in
+      // the first cycle after them
+      reset_and_access(1'b1, 1'b1, sector_packet(1'b0));
+      expect_refused_after_reset("both resets in a sector");
+      reload_still(row, "load after both resets");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b1, "first sector after both resets");
+      expect_last_tap(still, 0, "first sector after both resets");
+      send(sector_packet(1'b0));
+      expect_sector_states(1'b0, "second sector after both resets");
+      expect_reg(TOP_SECTOR_COUNT, 16'd2, 16'hFFFF, "SECTOR_COUNT after both resets and two sectors");
+      expect_still_registers(still, tracked, "second sector after both resets");
+      expect_quiet(20);
+    endtask
+
+    // ========================================================================
     // Run: fifo_reset
     // ========================================================================
 
@@ -1543,18 +1914,18 @@
   // ==========================================================================
 
   real core_period_ns = 1.111;
+  int  core_period_ps;
 
   initial begin : core_clock
-    int period_ps;
     int high_ps;
     agent = new(ports);
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 1.111;
-    period_ps = int'(core_period_ns * 1000.0);
-    high_ps   = period_ps / 2;
-    agent.reset_core_cycles = int'($ceil(RESET_CORE_NS * 1000.0 / period_ps));
+    core_period_ps = int'(core_period_ns * 1000.0);
+    high_ps        = core_period_ps / 2;
+    agent.reset_core_cycles = int'($ceil(RESET_CORE_NS * 1000.0 / core_period_ps));
     forever begin
-      #((period_ps - high_ps) / 1000.0);
+      #((core_period_ps - high_ps) / 1000.0);
       ports.clk_core = 1'b1;
       #(high_ps / 1000.0);
       ports.clk_core = 1'b0;
@@ -1578,7 +1949,7 @@
     if (core_counting)
       agent.core_cycle++;
     if (agent.core_cycle > agent.watchdog_cycles) begin
-      $display("BENCH FAIL watchdog: %s still going at core cycle %0d", agent.run_name, agent.core_cycle);
+      $display("BENCH FAIL watchdog: %s still going at core cycle %0d", agent.playing(), agent.core_cycle);
       $finish;
     end
   end
@@ -1595,8 +1966,17 @@
   int          core_high_obs   = 0;
   bit          core_reset_seen = 1'b0;
   logic        eq_valid_before = 1'b0;
+  string       core_randstate  = "";
+  bit          core_rewind     = 1'b0;
 
+  // A simulator may keep a random stream for each process, so a later part
+  // of the run takes this process's stream back to where the run began
   always @(negedge ports.clk_core) begin
+    if (core_rewind)
+      process::self().set_randstate(core_randstate);
+    else if (core_randstate == "")
+      core_randstate = process::self().get_randstate();
+    core_rewind = 1'b0;
     #(DRIVE_DELAY_NS);
     core_outputs();
     core_inputs();
@@ -1740,8 +2120,15 @@
   bit          seq_reset_seen = 1'b0;
   bit          core_seq_seen  = 1'b0;
   logic [15:0] seq_out_held   = 16'h0000;
+  string       seq_randstate  = "";
+  bit          seq_rewind     = 1'b0;
 
   always @(negedge ports.clk_seq) begin
+    if (seq_rewind)
+      process::self().set_randstate(seq_randstate);
+    else if (seq_randstate == "")
+      seq_randstate = process::self().get_randstate();
+    seq_rewind = 1'b0;
     #(DRIVE_DELAY_NS);
     seq_outputs();
     seq_inputs();
@@ -1895,58 +2282,157 @@
   // Run selection
   // ==========================================================================
 
+  // Both pins from the start of the run to core cycle 0
+  task automatic initial_reset();
+    ports.rst_core_n = 1'b0;
+    ports.rst_seq_n  = 1'b0;
+    agent.wait_seq(64);
+    ports.rst_seq_n = 1'b1;
+    @(negedge ports.clk_core);
+    ports.rst_core_n = 1'b1;
+    core_counting    = 1'b1;
+    x_check_core     = 1'b1;
+    x_check_seq      = 1'b1;
+  endtask
+
+  function automatic longint common_period_ps(longint first, longint second);
+    longint divisor;
+    longint rest;
+    longint step;
+    divisor = first;
+    rest    = second;
+    while (rest != 0) begin
+      step    = divisor % rest;
+      divisor = rest;
+      rest    = step;
+    end
+    return first / divisor * second;
+  endfunction
+
+  // A later part of a run starts as a run of its own does. Both pins are
+  // held low until both clocks stand at the phase of the run's start. The
+  // agent is then new, the port monitors are back at their start values
+  // and the random numbers are reseeded before the initial reset.
+  realtime run_start;
+
+  task automatic next_part(string name, int seed);
+    bench_agent done;
+    longint     repeat_ps;
+    longint     since_ps;
+
+    agent.end_part();
+    agent.case_active = 1'b0;
+    agent.adc_mode    = ADC_ERASED;
+    ports.rst_core_n  = 1'b0;
+    ports.rst_seq_n   = 1'b0;
+    core_counting     = 1'b0;
+    x_check_core      = 1'b0;
+    x_check_seq       = 1'b0;
+
+    repeat_ps = common_period_ps(core_period_ps, longint'(SEQ_PERIOD_NS * 1000.0));
+    since_ps  = longint'(($realtime - run_start) * 1000.0);
+    #((repeat_ps - since_ps % repeat_ps) / 1000.0);
+
+    done  = agent;
+    agent = new(ports);
+    agent.reset_core_cycles = done.reset_core_cycles;
+    agent.run_name          = done.run_name;
+    agent.part_name         = name;
+    agent.failed_parts      = done.failed_parts;
+    agent.parts_left        = done.parts_left - 1;
+    agent.earlier_cycles    = done.earlier_cycles;
+    core_low_obs    = 0;
+    core_high_obs   = 0;
+    core_reset_seen = 1'b0;
+    eq_valid_before = 1'b0;
+    seq_low_obs     = 0;
+    seq_high_obs    = 0;
+    core_low_seq    = 0;
+    core_high_seq   = 0;
+    seq_reset_seen  = 1'b0;
+    core_seq_seen   = 1'b0;
+    seq_out_held    = 16'h0000;
+    core_rewind     = 1'b1;
+    seq_rewind      = 1'b1;
+    void'($urandom(seed));
+  endtask
+
+  task automatic play_test(string name);
+    agent.watchdog_cycles = 60000;
+    agent.wait_ready();
+    if (name == "table")
+      agent.run_table();
+    else if (name == "link")
+      agent.run_link();
+    else if (name == "resets")
+      agent.run_resets();
+    else if (name == "sequencer") begin
+      agent.watchdog_cycles = 160000;
+      agent.run_sequencer();
+    end
+    else if (name == "fifo_reset")
+      agent.run_fifo_reset();
+    else if (name == "acquisition")
+      agent.run_acquisition();
+    else
+      agent.fatal($sformatf("unknown run %s", name));
+  endtask
+
+  // +case=A,B plays the cases in turn, and +test=sequencer the sequencer
+  // and acquisition runs, each part as a run of its own
   initial begin : main
     string test_name;
-    string case_name;
+    string case_list;
+    string parts[$];
+    string kind;
+    int    first;
     int    seed;
 
     #0.001;
+    run_start = $realtime;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
-    case_name = "";
+    case_list = "";
     test_name = "";
-    if ($value$plusargs("case=%s", case_name)) begin
-      agent.run_name = {"case=", case_name};
-      load_case(case_name);
+    if ($value$plusargs("case=%s", case_list)) begin
+      agent.run_name = {"case=", case_list};
+      first = 0;
+      for (int i = 0; i <= case_list.len(); i++) begin
+        if (i == case_list.len() || case_list.getc(i) == ",") begin
+          parts.push_back(case_list.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
     end else if ($value$plusargs("test=%s", test_name)) begin
       agent.run_name = {"test=", test_name};
+      parts.push_back(test_name);
+      if (test_name == "sequencer")
+        parts.push_back("acquisition");
+    end
+    kind = case_list != "" ? "case=" : "test=";
+    if (parts.size() > 1) begin
+      agent.part_name  = {kind, parts[0]};
+      agent.parts_left = parts.size() - 1;
     end
 
-    // Initial reset
-    ports.rst_core_n = 1'b0;
-    ports.rst_seq_n  = 1'b0;
-    agent.wait_seq(64);
-    ports.rst_seq_n = 1'b1;
-    @(negedge ports.clk_core);
-    ports.rst_core_n = 1'b1;
-    core_counting    = 1'b1;
-    x_check_core     = 1'b1;
-    x_check_seq      = 1'b1;
-
-    if (agent.run_name == "") begin
+    if (parts.size() == 0) begin
+      initial_reset();
       agent.fatal("no run given: +case=NAME or +test=NAME");
-    end else if (case_name != "") begin
-      agent.adc_mode    = ADC_CASE;
-      agent.case_active = 1'b1;
-      agent.run_case(case_name);
-    end else begin
-      agent.watchdog_cycles = 60000;
-      agent.wait_ready();
-      if (test_name == "table")
-        agent.run_table();
-      else if (test_name == "link")
-        agent.run_link();
-      else if (test_name == "resets")
-        agent.run_resets();
-      else if (test_name == "sequencer") begin
-        agent.watchdog_cycles = 160000;
-        agent.run_sequencer();
-      end
-      else if (test_name == "fifo_reset")
-        agent.run_fifo_reset();
-      else
-        agent.fatal($sformatf("unknown run %s", test_name));
+    end
+    foreach (parts[i]) begin
+      if (i > 0)
+        next_part({kind, parts[i]}, seed);
+      if (case_list != "")
+        load_case(parts[i]);
+      initial_reset();
+      if (case_list != "") begin
+        agent.adc_mode    = ADC_CASE;
+        agent.case_active = 1'b1;
+        agent.run_case(parts[i]);
+      end else begin
+        play_test(parts[i]);
+      end
     end
     agent.finish_run();
   end
