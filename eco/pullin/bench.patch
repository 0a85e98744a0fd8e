Release 1.4 bench (specification 4.8 and 5.4): the sequencer run brought to
the pull-in length of 2,048 cycles and the gap condition of 500, with the new
part pull_in after the acquisition checks, the reset check of the acquisition
rule's registers, and design.json's runs on the cases of release 1.4. Applied
by make after release 1.3's patches and eco/pullin/rtl.patch and
eco/pullin/model.patch, to a copy; the locked bench and release 1.3's patch
stay as they are.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -15,13 +15,13 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": [
-      "+test=case +case=eco/workload",
-      "+test=case +case=eco/skew0_ta",
-      "+test=case +case=eco/zones",
-      "+test=case +case=eco/saves",
-      "+test=case +case=eco/window",
-      "+test=case +case=eco/gap",
-      "+test=case +case=clamp,eco/whole_sector,eco/whole_edges",
+      "+test=case +case=workload",
+      "+test=case +case=pullin/skew0_ta,pullin/step",
+      "+test=case +case=pullin/zones",
+      "+test=case +case=pullin/saves",
+      "+test=case +case=pullin/window",
+      "+test=case +case=pullin/gap,pullin/edges",
+      "+test=case +case=clamp,pullin/whole_sector,pullin/whole_edges",
       "+test=table",
       "+test=link",
       "+test=resets",
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -91,6 +91,11 @@
   // Sector that takes a 16-bit counter past half range
   localparam int  SATURATION_SECTOR  = 34000;
 
+  // Shortest acquisition of a sector under the acquisition rule, and the
+  // longest gap after which a sector runs as programmed
+  localparam int  PULL_IN_CYCLES     = 2048;
+  localparam int  GAP_LIMIT          = 500;
+
   // Top STATUS fields
   localparam int STATUS_LOAD_REFUSED = 0;
   localparam int STATUS_SAVE_BLOCKED = 1;
diff -ruN a/tb/bourgeon_eq_tb.sv b/tb/bourgeon_eq_tb.sv
--- a/tb/bourgeon_eq_tb.sv
+++ b/tb/bourgeon_eq_tb.sv
@@ -111,9 +111,11 @@
     int          ta_from[4]        = '{default: -1};
     int          ta_to[4]          = '{default: -1};
 
-    // Edges of eq_valid, by core cycle
+    // Edges of eq_valid, by core cycle, and the last erased pin cycle
+    // after the first of two sectors
     int          eq_rises[$];
     int          eq_falls[$];
+    int          eq_erase_end      = -1;
 
     function new(virtual bench_if ports);
       vif = ports;
@@ -1273,6 +1275,7 @@
       end
       start = eq_rises[0] - 14;
       erase_readers(start + sector - 20, start + sector + 280);
+      eq_erase_end = start + sector + 280;
       eq_rises.delete();
     endtask
 
@@ -1497,8 +1500,9 @@
       // Counters saturate over two long sectors without a load between.
       // Every beat of reader 1 has TA; every other pin beat of reader 2 is
       // erased well inside the sectors, which erases every read beat there.
-      // The first sector follows the load of zone 10 and is acquired whole;
-      // the second follows it closely and tracks.
+      // The first sector follows the load of zone 10 and acquires for the
+      // pull-in length, then tracks; the second follows it closely and
+      // tracks throughout.
       configure_still(DEC_LATENCY_MAX, 0, SATURATION_SECTOR);
       wait_idle("before the long sectors");
       ta_from[1] = core_cycle;
@@ -1509,15 +1513,17 @@
         start = core_cycle;
         erase_from[2] = start + 150;
         erase_to[2]   = start + SATURATION_SECTOR - 100;
-        wait_core_cycle(start + SATURATION_SECTOR / 2);
-        loop_state = sector == 0 ? 16'h0040 : 16'h0088;
-        phase      = sector == 0 ? "acquisition" : "tracking";
-        expect_reg(partition_address(0, PART_STATUS), loop_state | 16'h0020, 16'h00FF,
-                   $sformatf("reader 0 STATUS in %s", phase));
-        expect_reg(partition_address(1, PART_STATUS), loop_state | 16'h0030, 16'h00FF,
-                   $sformatf("reader 1 STATUS in %s with TA beats", phase));
-        expect_reg(partition_address(2, PART_STATUS), loop_state | 16'h0024, 16'h00FF,
-                   $sformatf("reader 2 STATUS in %s with erased beats", phase));
+        for (int read = sector; read < 2; read++) begin
+          wait_core_cycle(start + (read == 0 ? PULL_IN_CYCLES / 2 : SATURATION_SECTOR / 2));
+          loop_state = read == 0 ? 16'h0040 : 16'h0088;
+          phase      = read == 0 ? "acquisition" : "tracking";
+          expect_reg(partition_address(0, PART_STATUS), loop_state | 16'h0020, 16'h00FF,
+                     $sformatf("reader 0 STATUS in %s", phase));
+          expect_reg(partition_address(1, PART_STATUS), loop_state | 16'h0030, 16'h00FF,
+                     $sformatf("reader 1 STATUS in %s with TA beats", phase));
+          expect_reg(partition_address(2, PART_STATUS), loop_state | 16'h0024, 16'h00FF,
+                     $sformatf("reader 2 STATUS in %s with erased beats", phase));
+        end
         wait_core_cycle(start + SATURATION_SECTOR + 100);
         sectors++;
         wait_idle("long sector");
@@ -1670,28 +1676,29 @@
       ended   = core_cycle;
       updates = tracked;
       sectors = 2;
-      expect_still_registers(still, updates, "second sector after a load");
-      expect_reg(TOP_ACQ_LENGTH, 16'd100, 16'hFFFF, "ACQ_LENGTH after a sector acquired whole");
-      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after two sectors");
 
-      // Gaps some hundreds of cycles either side of 2,500
-      gap_sector(ended, 2100, 1'b0, "short gap");
+      // A gap of some 300 cycles, then one of more than 1,400. The register
+      // reads come after the short gap, which they would lengthen past 500.
+      gap_sector(ended, 250, 1'b0, "short gap");
       ended    = core_cycle;
       updates += tracked;
       sectors++;
-      expect_last_tap(still, updates, "short gap");
-      gap_sector(ended, 2800, 1'b1, "long gap");
+      expect_still_registers(still, updates, "second sector after a load and one after a short gap");
+      expect_reg(TOP_ACQ_LENGTH, 16'd100, 16'hFFFF, "ACQ_LENGTH after a sector acquired whole");
+      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after three sectors");
+      gap_sector(ended, 1400, 1'b1, "long gap");
       ended = core_cycle;
       sectors++;
       expect_last_tap(still, updates, "long gap");
 
-      // A zero-length sector neither ends a gap nor uses up a load
-      wait_core_cycle(ended + 1400);
+      // A zero-length sector neither ends a gap nor uses up a load. The gap
+      // after it alone is shorter than 500 cycles.
+      wait_core_cycle(ended + 350);
       reg_write(TOP_SECTOR_LENGTH, 16'd0);
       send(sector_packet(1'b0));
       reg_write(TOP_SECTOR_LENGTH, 16'd600);
       wait_idle("zero-length sector in a gap");
-      gap_sector(ended, 2800, 1'b1, "zero-length sector in the gap");
+      gap_sector(ended, 700, 1'b1, "zero-length sector in the gap");
       sectors += 2;
       expect_last_tap(still, updates, "zero-length sector in a gap");
       reg_write(TOP_SECTOR_LENGTH, 16'd0);
@@ -1707,7 +1714,8 @@
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after zero-length sectors");
 
       // Refused loads set nothing and leave the gap running. Row 13 is
-      // never written.
+      // never written, and the gap after the second refused load alone is
+      // shorter than 500 cycles.
       send(zone_load_packet(13));
       send(sector_packet(1'b0));
       expect_sector_states(1'b0, "sector after a refused load");
@@ -1716,9 +1724,9 @@
       expect_reg(TOP_STATUS, 16'h0009, 16'h007F, "refused load: STATUS");
       expect_reg(TOP_ZONE, 16'd12, 16'h003F, "refused load: ZONE");
       clear_status();
-      wait_core_cycle(ended + 1400);
+      wait_core_cycle(ended + 400);
       send(zone_load_packet(13));
-      gap_sector(ended, 2800, 1'b1, "refused load in the gap");
+      gap_sector(ended, 700, 1'b1, "refused load in the gap");
       ended    = core_cycle;
       sectors += 2;
       expect_status(16'h0009, "refused load in a gap: STATUS");
@@ -1727,8 +1735,8 @@
 
       // SECTOR in ARMED: the cancelled sector carries the rule over, after a
       // load and in a gap. In the gap the pins are erased, so that the
-      // sectors wait in ARMED, and the second SECTOR comes 1,800 cycles
-      // into a gap of about 3,000.
+      // sectors wait in ARMED, and the second SECTOR comes 550 cycles into
+      // a gap of more than 750.
       send(zone_load_packet(12));
       send(sector_packet(1'b0));
       send(sector_packet(1'b0));
@@ -1742,10 +1750,10 @@
       ended    = core_cycle;
       updates += tracked;
       sectors += 1;
-      erase_readers(ended + 300, ended + 2900);
-      wait_core_cycle(ended + 800);
+      erase_readers(ended + 100, ended + 750);
+      wait_core_cycle(ended + 250);
       send(sector_packet(1'b0));
-      gap_sector(ended, 1800, 1'b1, "SECTOR in ARMED in a gap");
+      gap_sector(ended, 550, 1'b1, "SECTOR in ARMED in a gap");
       sectors += 1;
       expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT after a SECTOR in ARMED in a gap");
       expect_still_registers(still, updates, "SECTOR in ARMED in a gap");
@@ -1775,10 +1783,10 @@
       expect_last_tap(still, updates, "sector after one across rst_seq_n");
 
       // The gap count and a zone load's rule survive rst_seq_n
-      wait_core_cycle(ended + 1400);
+      wait_core_cycle(ended + 300);
       reset_pulse(1'b0, 1'b1);
       wait_ready();
-      gap_sector(ended, 2800, 1'b1, "rst_seq_n in the gap");
+      gap_sector(ended, 650, 1'b1, "rst_seq_n in the gap");
       zone_load(12);
       expect_status(16'h0008, "load before rst_seq_n: STATUS");
       reset_pulse(1'b0, 1'b1);
@@ -1825,6 +1833,271 @@
     endtask
 
     // ========================================================================
+    // Run: pull_in
+    // ========================================================================
+
+    // A save keeps the upper ten bits of each tap
+    function automatic zone_fields_t saved_fields(zone_fields_t fields, int updates);
+      zone_fields_t saved;
+      logic [15:0]  tap;
+      saved = fields;
+      for (int j = 0; j < FIR_TAPS; j++)
+        if (j < MAIN_TAP - 1 || j > MAIN_TAP + 1) begin
+          tap          = {fields.tap[j], 6'd0} - 16'(2 * updates);
+          saved.tap[j] = tap[15:6];
+        end
+      return saved;
+    endfunction
+
+    // One sector at latency 20. Under the rule it acquires for the larger of
+    // ACQ_LENGTH and the pull-in length. The taps move once in every tracking
+    // cycle, so the last tap gives the cycle of the change to TRACK exactly,
+    // counted from the sector's end. A tracking part too short for the
+    // STATUS polls to see is judged by the taps alone.
+    task automatic pull_in_sector(int acquire, int sector, bit rule, bit save, zone_fields_t fields[4],
+                                  ref int updates, input string what, input bit check = 1'b1);
+      int acquired;
+      int tracking;
+      int polled_acquire;
+      int polled_track;
+      acquired = rule && acquire < PULL_IN_CYCLES ? PULL_IN_CYCLES : acquire;
+      tracking = tap_updates(20, acquired, sector);
+      send(sector_packet(save));
+      if (tracking == 0 || tracking >= 100) begin
+        expect_sector_states(tracking == 0, what);
+      end else begin
+        poll_sector(what, polled_acquire, polled_track);
+        $display("%s: STATUS polls saw ACQUIRE %0d and TRACK %0d times", what, polled_acquire, polled_track);
+        if (polled_acquire == 0)
+          fail($sformatf("%s: STATUS polls never saw ACQUIRE", what));
+      end
+      updates += tracking;
+      if (check)
+        expect_last_tap(fields, updates, $sformatf("%s, %0d tracking cycles", what, tracking));
+    endtask
+
+    // Two sectors that begin on the first valid beat after erased pins, so
+    // that the bench sets the gap between them to the cycle. A sector before
+    // them uses up the load. The rise of eq_valid marks each sector's first
+    // beat, and the second sector must begin exactly the gap after the end
+    // of the first. The second is longer than the pull-in length, with an
+    // ACQ_LENGTH of 1,500. The readers' delays spread a pin cycle over 36
+    // cycles at the rounded stage, so the erased pins start 50 cycles after
+    // the first sector's last pin beat.
+    task automatic gap_edge(int gap, zone_fields_t still[4], int sector);
+      int    first_valid;
+      int    second_valid;
+      int    first_rise;
+      int    updates;
+      string what;
+      what = $sformatf("sector after a gap of %0d", gap);
+      configure_still(20, 100, 600);
+      first_sector(12, 600);
+      first_valid = eq_erase_end + 1;
+      send(sector_packet(1'b0));
+      while (eq_rises.size() == 0)
+        @(negedge vif.clk_core);
+      first_rise   = eq_rises[0];
+      second_valid = first_valid + 600 + gap;
+      erase_readers(first_valid + 650, second_valid - 1);
+      eq_rises.delete();
+      reg_write(TOP_ACQ_LENGTH, 16'd1500);
+      reg_write(TOP_SECTOR_LENGTH, 16'(sector));
+      send(sector_packet(1'b0));
+      while (eq_rises.size() == 0)
+        @(negedge vif.clk_core);
+      if (eq_rises[0] - first_rise != 600 + gap)
+        fail($sformatf("%s: eq_valid rose %0d cycles after the first sector's rise, expected %0d",
+                       what, eq_rises[0] - first_rise, 600 + gap));
+      expect_sector_states(1'b0, what);
+      updates = tap_updates(20, 100, 600) + tap_updates(20, gap > GAP_LIMIT ? PULL_IN_CYCLES : 1500, sector);
+      expect_last_tap(still, updates, $sformatf("%s, first sector and this one", what));
+    endtask
+
+    // Constant samples as in the acquisition run. Each load of a row
+    // written from the link starts the taps again from that row, and the
+    // sectors that track longest follow such a load, so that the taps stay
+    // in the range where every usable error moves them the same way. A
+    // sector that must run as programmed follows the last one within 500
+    // cycles.
+    task automatic run_pull_in();
+      int           sector = PULL_IN_CYCLES + 276;
+      zone_fields_t still[4];
+      zone_fields_t fields[4];
+      zone_fields_t table_row[4];
+      logic [511:0] row;
+      int           updates;
+      int           start;
+      int           polled_acquire;
+      int           polled_track;
+      string        what;
+      bit           rule;
+
+      adc_mode = ADC_CONSTANT;
+      for (int r = 0; r < 4; r++)
+        still[r] = still_zone_fields(r);
+      row = zone_row(still);
+      table_write(0, 11, row[255:0]);
+      table_write(1, 11, row[511:256]);
+      table_write(0, 12, row[255:0]);
+      table_write(1, 12, row[511:256]);
+
+      // ACQ_LENGTH at the edges of the pull-in length after a load; the
+      // register keeps its programmed value. The longest comes first, while
+      // the sector's copy still holds a length below the pull-in length.
+      for (int acquire = PULL_IN_CYCLES + 1; acquire >= PULL_IN_CYCLES - 1; acquire--) begin
+        configure_still(20, acquire, sector);
+        zone_load(12);
+        expect_status(16'h0008, $sformatf("load before ACQ_LENGTH %0d: STATUS", acquire));
+        updates = 0;
+        pull_in_sector(acquire, sector, 1'b1, 1'b0, still, updates, $sformatf("ACQ_LENGTH %0d after a load", acquire));
+        expect_reg(TOP_ACQ_LENGTH, 16'(acquire), 16'hFFFF, $sformatf("ACQ_LENGTH %0d after the sector", acquire));
+      end
+      pull_in_sector(PULL_IN_CYCLES - 1, sector, 1'b0, 1'b0, still, updates,
+                     $sformatf("ACQ_LENGTH %0d without the rule", PULL_IN_CYCLES - 1));
+
+      // Sectors about the pull-in length: up to it acquired whole
+      for (int sector = PULL_IN_CYCLES - 1; sector <= PULL_IN_CYCLES + 1; sector++) begin
+        configure_still(20, 100, sector);
+        zone_load(12);
+        expect_status(16'h0008, $sformatf("load before a sector of %0d: STATUS", sector));
+        updates = 0;
+        pull_in_sector(100, sector, 1'b1, 1'b0, still, updates, $sformatf("sector of %0d after a load", sector));
+      end
+
+      // The pull-in after a gap of more than 800 cycles, then a sector after
+      // a short gap, with an ACQ_LENGTH just below the pull-in length
+      start = core_cycle;
+      wait_core_cycle(start + 800);
+      reg_write(TOP_SECTOR_LENGTH, 16'(sector));
+      pull_in_sector(100, sector, 1'b1, 1'b0, still, updates, "sector after a long gap");
+      reg_write(TOP_ACQ_LENGTH, 16'(PULL_IN_CYCLES - 1));
+      pull_in_sector(PULL_IN_CYCLES - 1, sector, 1'b0, 1'b0, still, updates, "sector after a short gap");
+
+      // The gap's edge, exactly
+      for (int gap = GAP_LIMIT; gap <= GAP_LIMIT + 1; gap++)
+        gap_edge(gap, still, sector);
+
+      // ACQ_LENGTH of 0 without the rule tracks from the sector's first
+      // cycle. The stream stays valid from the sector before, so every cycle
+      // of it updates the taps.
+      configure_still(20, 0, sector);
+      zone_load(12);
+      expect_status(16'h0008, "load before ACQ_LENGTH 0: STATUS");
+      updates = 0;
+      pull_in_sector(0, sector, 1'b1, 1'b0, still, updates, "ACQ_LENGTH 0 after a load");
+      reg_write(TOP_SECTOR_LENGTH, 16'd1300);
+      send(sector_packet(1'b0));
+      poll_sector("ACQ_LENGTH 0 without the rule", polled_acquire, polled_track);
+      $display("ACQ_LENGTH 0 without the rule: STATUS polls saw ACQUIRE %0d and TRACK %0d times",
+               polled_acquire, polled_track);
+      if (polled_acquire != 0 || polled_track == 0)
+        fail($sformatf("ACQ_LENGTH 0 without the rule: STATUS polls saw ACQUIRE %0d and TRACK %0d times, expected TRACK alone",
+                       polled_acquire, polled_track));
+      updates += 1300;
+      expect_last_tap(still, updates, "ACQ_LENGTH 0 without the rule, 1300 tracking cycles");
+
+      // Reloads of row 12 after its save. Sectors of 600 are shorter than
+      // the pull-in length, so under the rule they are acquired whole. Each
+      // case starts from the row written from the link, so that the taps
+      // stay in the range where every usable error moves them the same way.
+      configure_still(20, 100, 600);
+      for (int reload = 0; reload < 7; reload++) begin
+        table_write(0, 12, row[255:0]);
+        table_write(1, 12, row[511:256]);
+        zone_load(12);
+        fields  = still;
+        updates = 0;
+        pull_in_sector(100, 600, 1'b1, 1'b0, fields, updates, "first sector after a table write and a load");
+        pull_in_sector(100, 600, 1'b0, 1'b1, fields, updates, "sector with save", 1'b0);
+        for (int r = 0; r < 4; r++)
+          table_row[r] = saved_fields(fields[r], updates);
+        case (reload)
+          0: begin
+            what = "reload of the row that the last sector saved";
+            rule = 1'b0;
+          end
+          1: begin
+            what = "reload after one word written from the link to row 14";
+            rule = 1'b1;
+            table_write(0, 14, row[255:0]);
+          end
+          2: begin
+            what = "reload after a sector without save";
+            rule = 1'b1;
+            pull_in_sector(100, 600, 1'b0, 1'b0, fields, updates, "sector without save before a reload", 1'b0);
+          end
+          3: begin
+            // The second load compares with ZONE, which then holds zone 11
+            what = "reload after a load of zone 11";
+            rule = 1'b1;
+            zone_load(11);
+            expect_status(16'h0008, "load of zone 11 between the save and the reload: STATUS");
+          end
+          6: begin
+            // Word B holds readers 2 and 3
+            what = "reload after word B of row 12 written from the link";
+            rule = 1'b1;
+            table_write(1, 12, row[511:256]);
+            table_row[2] = still[2];
+            table_row[3] = still[3];
+          end
+          default: begin
+            // The load cancels the armed sector. The pins are erased, so
+            // that the sector waits in ARMED.
+            what = reload == 4 ? "reload of the saved row in ARMED" : "reload in ARMED after a sector without save";
+            rule = reload == 5;
+            if (rule)
+              pull_in_sector(100, 600, 1'b0, 1'b0, fields, updates, "sector without save before a load in ARMED",
+                             1'b0);
+            start = core_cycle;
+            erase_readers(start, start + 150);
+            send(sector_packet(1'b0));
+            wait_state(3'd1, {what, ": sector before the load"});
+          end
+        endcase
+        zone_load(12);
+        fields  = table_row;
+        updates = 0;
+        pull_in_sector(100, 600, rule, 1'b0, fields, updates, what);
+        expect_reg(TOP_ZONE, 16'd12, 16'h003F, {what, ": ZONE"});
+        if (!rule)
+          expect_still_registers(fields, updates, what);
+      end
+
+      // rst_seq_n alone within a pull-in: the sector runs on and tracks from
+      // the pull-in length. Row 12 holds the last case's row.
+      configure_still(20, 100, sector);
+      zone_load(12);
+      send(sector_packet(1'b0));
+      wait_state(3'd2, "pull-in before rst_seq_n");
+      wait_core(300);
+      reset_pulse(1'b0, 1'b1);
+      wait_ready();
+      expect_sector_states(1'b0, "pull-in across rst_seq_n");
+      expect_last_tap(table_row, tap_updates(20, PULL_IN_CYCLES, sector), "pull-in across rst_seq_n");
+
+      // rst_core_n alone within a pull-in, with a SECTOR in the first cycle
+      // after it; the row is written and loaded again
+      zone_load(12);
+      send(sector_packet(1'b0));
+      wait_state(3'd2, "pull-in before rst_core_n");
+      wait_core(300);
+      reset_and_access(1'b1, 1'b0, sector_packet(1'b0));
+      expect_refused_after_reset("rst_core_n in a pull-in");
+      table_write(0, 12, row[255:0]);
+      table_write(1, 12, row[511:256]);
+      configure_still(20, 100, sector);
+      zone_load(12);
+      expect_status(16'h0008, "load after rst_core_n in a pull-in: STATUS");
+      updates = 0;
+      pull_in_sector(100, sector, 1'b1, 1'b0, still, updates, "first sector after rst_core_n in a pull-in");
+      expect_still_registers(still, updates, "first sector after rst_core_n in a pull-in");
+      expect_reg(TOP_SECTOR_COUNT, 16'd1, 16'hFFFF, "SECTOR_COUNT after rst_core_n and one sector");
+      expect_quiet(20);
+    endtask
+
+    // ========================================================================
     // Run: fifo_reset
     // ========================================================================
 
@@ -2374,12 +2647,16 @@
       agent.run_fifo_reset();
     else if (name == "acquisition")
       agent.run_acquisition();
+    else if (name == "pull_in") begin
+      agent.watchdog_cycles = 100000;
+      agent.run_pull_in();
+    end
     else
       agent.fatal($sformatf("unknown run %s", name));
   endtask
 
-  // +case=A,B plays the cases in turn, and +test=sequencer the sequencer
-  // and acquisition runs, each part as a run of its own
+  // +case=A,B plays the cases in turn, and +test=sequencer the sequencer,
+  // acquisition and pull-in runs, each part as a run of its own
   initial begin : main
     string test_name;
     string case_list;
@@ -2407,8 +2684,10 @@
     end else if ($value$plusargs("test=%s", test_name)) begin
       agent.run_name = {"test=", test_name};
       parts.push_back(test_name);
-      if (test_name == "sequencer")
+      if (test_name == "sequencer") begin
         parts.push_back("acquisition");
+        parts.push_back("pull_in");
+      end
     end
     kind = case_list != "" ? "case=" : "test=";
     if (parts.size() > 1) begin
diff -ruN a/tb/xcheck/reset_xcheck_tb.sv b/tb/xcheck/reset_xcheck_tb.sv
--- a/tb/xcheck/reset_xcheck_tb.sv
+++ b/tb/xcheck/reset_xcheck_tb.sv
@@ -87,13 +87,34 @@
     end
   end
 
+  // The acquisition rule's registers are read by name, because no port shows
+  // their reset. After rst_core_n a SECTOR is refused until a zone load, and
+  // the load needs a row written from the link. That write clears the
+  // saved-row flag and the load sets the zone-load flag, so the first sector
+  // is under the rule whatever the gap count holds, and it clears the count.
+  // Only their unknown start value shows a missing reset.
+  function automatic bit rule_registers_known();
+    if ($isunknown({dut.u_sequencer.u_acquisition_rule.gap_count,
+                    dut.u_sequencer.u_acquisition_rule.load_unacquired,
+                    dut.u_sequencer.u_acquisition_rule.row_saved})) begin
+      $display("XCHECK unknown after reset: gap_count=%b load_unacquired=%b row_saved=%b",
+               dut.u_sequencer.u_acquisition_rule.gap_count,
+               dut.u_sequencer.u_acquisition_rule.load_unacquired,
+               dut.u_sequencer.u_acquisition_rule.row_saved);
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // Long enough for the fill count, the partitions' reset pipeline and the FIFOs
   initial begin
     #600;
     if (unknown_count != 0) begin
       $error("XCHECK FAIL: %0d cycles with an unknown control output", unknown_count);
+    end else if (!rule_registers_known()) begin
+      $error("XCHECK FAIL: acquisition rule registers unknown after reset");
     end else begin
-      $display("XCHECK PASS: control outputs known in every cycle after reset");
+      $display("XCHECK PASS: control outputs known in every cycle after reset, acquisition rule registers known");
     end
     $finish;
   end
