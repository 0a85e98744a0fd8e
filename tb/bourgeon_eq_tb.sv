// ============================================================================
// bourgeon_eq_tb.sv
// Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module bourgeon_eq_tb;

  import eq_pkg::*;
  import bench_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  bench_if ports();

  bourgeon_eq dut (
    .clk_core      (ports.clk_core),
    .rst_core_n    (ports.rst_core_n),
    .clk_seq       (ports.clk_seq),
    .rst_seq_n     (ports.rst_seq_n),
    .adc0_data     (ports.adc_data[0]),
    .adc0_valid    (ports.adc_valid[0]),
    .adc0_ta       (ports.adc_ta[0]),
    .adc1_data     (ports.adc_data[1]),
    .adc1_valid    (ports.adc_valid[1]),
    .adc1_ta       (ports.adc_ta[1]),
    .adc2_data     (ports.adc_data[2]),
    .adc2_valid    (ports.adc_valid[2]),
    .adc2_ta       (ports.adc_ta[2]),
    .adc3_data     (ports.adc_data[3]),
    .adc3_valid    (ports.adc_valid[3]),
    .adc3_ta       (ports.adc_ta[3]),
    .eq_data       (ports.eq_data),
    .eq_valid      (ports.eq_valid),
    .eq_ta         (ports.eq_ta),
    .dec_data      (ports.dec_data),
    .dec_valid     (ports.dec_valid),
    .seq_in_data   (ports.seq_in_data),
    .seq_in_first  (ports.seq_in_first),
    .seq_in_valid  (ports.seq_in_valid),
    .seq_in_ready  (ports.seq_in_ready),
    .seq_out_data  (ports.seq_out_data),
    .seq_out_first (ports.seq_out_first),
    .seq_out_valid (ports.seq_out_valid),
    .scan_en       (ports.scan_en),
    .scan_in       (ports.scan_in),
    .scan_out      (ports.scan_out)
  );

  // ==========================================================================
  // Bench state and tasks
  // ==========================================================================

  // The tasks of the runs live in a class, because Verilator inlines a
  // module's tasks into every caller and keeps class methods apart.
  class bench_agent;

    virtual bench_if vif;

    // Run
    string       run_name          = "";
    int          failures          = 0;
    bit          reported[string];
    int          core_cycle        = -1;
    int          watchdog_cycles   = 200000;
    int          reset_core_cycles = 37;

    // Port sources and output windows
    int          adc_mode          = ADC_ERASED;
    int          eq_low_from       = 0;
    int          eq_low_to         = -1;
    int          eq_high_from      = 0;
    int          eq_high_to        = -1;

    // Link
    link_word_t  tx_queue[$];
    link_word_t  rx_queue[$];
    link_word_t  expect_queue[$];
    int          tx_accepted       = 0;
    int          rx_received       = 0;
    bit          rx_keep           = 1'b1;
    bit          frame_open        = 1'b0;
    int          frame_left        = 0;
    payload_t    frame_words;
    bit          traffic_stop      = 1'b0;
    bit [63:0]   table_written[2];

    // Case
    bit          case_active       = 1'b0;
    int          case_first        = 0;
    int          case_length       = 0;
    logic [31:0] case_flags        = '0;
    logic [31:0] case_script[$];
    int          valid_cycles      = 0;
    int          first_valid       = -1;
    int          last_valid        = -1;
    int          stretch_cycles    = 0;

    // Constant source: erased and TA pin beats, by reader and core cycle
    bit          erase_at[4][int];
    bit          ta_at[4][int];
    int          erase_from[4]     = '{default: -1};
    int          erase_to[4]       = '{default: -1};
    int          ta_from[4]        = '{default: -1};
    int          ta_to[4]          = '{default: -1};

    // Edges of eq_valid, by core cycle
    int          eq_rises[$];
    int          eq_falls[$];

    function new(virtual bench_if ports);
      vif = ports;
    endfunction

    // ========================================================================
    // Failure reporting
    // ========================================================================

    task automatic finish_run();
      $display("FIGURE cycles %0d", core_cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d failed checks, %0d distinct", run_name, failures, reported.num());
      $finish;
    endtask

    // A message is printed once, however often it fails
    task automatic fail(string message);
      failures++;
      if (!reported.exists(message) && reported.num() < MAX_REPORTED)
        $display("BENCH FAIL core cycle %0d: %s", core_cycle, message);
      reported[message] = 1'b1;
      if (failures >= MAX_FAILURES)
        finish_run();
    endtask

    // A failure after which the run can't go on
    task automatic fatal(string message);
      fail(message);
      finish_run();
    endtask

    task automatic check_equal(logic [255:0] actual, logic [255:0] expected, string what);
      if (actual !== expected)
        fail($sformatf("%s is %0h, expected %0h", what, actual, expected));
    endtask

    // ========================================================================
    // Response framing
    // ========================================================================

    // Every response is a marked header, its payload and a passing check word
    task automatic frame_check(link_word_t word);
      int length;
      if (!frame_open) begin
        length = response_length(word[11:8]);
        if (word[16] !== 1'b1 || word[15:12] !== LINK_ID || length < 0) begin
          fail($sformatf("response word %h (first %b) is not a response header", word[15:0], word[16]));
          return;
        end
        frame_open = 1'b1;
        frame_left = length;
        frame_words.delete();
        frame_words.push_back(word[15:0]);
      end else if (word[16] !== 1'b0) begin
        fail($sformatf("header %h inside a response", word[15:0]));
        frame_open = 1'b0;
      end else if (frame_left > 0) begin
        frame_words.push_back(word[15:0]);
        frame_left--;
      end else begin
        if (word[15:0] !== check_word(frame_words))
          fail($sformatf("response check word %h, expected %h", word[15:0], check_word(frame_words)));
        frame_open = 1'b0;
      end
    endtask

    // ========================================================================
    // Link tasks
    // ========================================================================

    task automatic send(packet_t packet);
      foreach (packet[i])
        tx_queue.push_back(packet[i]);
    endtask

    task automatic send_words(packet_t packet, int first, int count);
      for (int i = first; i < first + count && i < packet.size(); i++)
        tx_queue.push_back(packet[i]);
    endtask

    task automatic wait_seq(int cycles);
      repeat (cycles) @(negedge vif.clk_seq);
    endtask

    task automatic wait_core(int cycles);
      repeat (cycles) @(negedge vif.clk_core);
    endtask

    task automatic wait_core_cycle(int cycle);
      while (core_cycle < cycle)
        @(negedge vif.clk_core);
    endtask

    // Until every queued word has been taken
    task automatic wait_sent();
      int waited = 0;
      while (tx_queue.size() != 0) begin
        @(negedge vif.clk_seq);
        if (++waited > RESPONSE_TIMEOUT)
          fatal($sformatf("link words not accepted after %0d clk_seq cycles", waited));
      end
      @(posedge vif.clk_seq);
    endtask

    task automatic wait_ready();
      int waited = 0;
      while (vif.seq_in_ready !== 1'b1) begin
        @(negedge vif.clk_seq);
        if (++waited > 200)
          fatal("seq_in_ready did not rise after reset");
      end
    endtask

    task automatic get_word(output link_word_t word);
      int waited = 0;
      while (rx_queue.size() == 0) begin
        @(negedge vif.clk_seq);
        if (++waited > RESPONSE_TIMEOUT)
          fatal("no response word after the time-out");
      end
      word = rx_queue.pop_front();
    endtask

    task automatic get_response(logic [3:0] opcode, logic [7:0] arg, int length, output payload_t payload);
      link_word_t word;
      payload_t   covered;
      payload.delete();
      get_word(word);
      if (word[16] !== 1'b1 || word[15:8] !== {LINK_ID, opcode})
        fatal($sformatf("response header %h (first %b), expected %h", word[15:0], word[16],
                        header_word(LINK_ID, opcode, arg)));
      if (word[7:0] !== arg)
        fail($sformatf("response header %h carries ARG %h, expected the command's %h",
                       word[15:0], word[7:0], arg));
      covered.push_back(word[15:0]);
      for (int i = 0; i < length; i++) begin
        get_word(word);
        if (word[16] !== 1'b0)
          fatal($sformatf("response payload word %0d has the first bit", i));
        payload.push_back(word[15:0]);
        covered.push_back(word[15:0]);
      end
      get_word(word);
      if (word !== {1'b0, check_word(covered)})
        fatal($sformatf("response check word %h, expected %h", word[15:0], check_word(covered)));
    endtask

    // No response word may arrive in the next cycles
    task automatic expect_quiet(int cycles);
      wait_seq(cycles);
      if (rx_queue.size() != 0)
        fail($sformatf("%0d response words arrived with none expected, first %h",
                       rx_queue.size(), rx_queue[0][15:0]));
      rx_queue.delete();
    endtask

    task automatic reg_write(logic [7:0] address, logic [15:0] data);
      send(reg_write_packet(address, data));
    endtask

    task automatic reg_read(logic [7:0] address, output logic [15:0] data);
      payload_t payload;
      send(reg_read_packet(address));
      get_response(OP_REG_READ, address, 1, payload);
      data = payload[0];
    endtask

    task automatic expect_reg(logic [7:0] address, logic [15:0] expected, logic [15:0] mask, string what);
      logic [15:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s (register %h) reads %h, expected %h under mask %h",
                       what, address, data, expected, mask));
    endtask

    task automatic table_write(int word, int zone, logic [255:0] data);
      send(table_write_packet(word, zone, data));
      table_written[word % 2][zone % 64] = 1'b1;
    endtask

    // ARG of a table read response, with the word's written bit in [7]
    function automatic logic [7:0] table_read_arg(int word, int zone);
      return {table_written[word % 2][zone % 64], word[0], zone[5:0]};
    endfunction

    task automatic table_read(int word, int zone, output logic [255:0] data);
      payload_t payload;
      send(table_read_packet(word, zone));
      get_response(OP_TABLE_READ, table_read_arg(word, zone), 16, payload);
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = payload[i];
    endtask

    task automatic link_status(output logic [15:0] count);
      payload_t payload;
      send(link_status_packet());
      get_response(OP_LINK_STATUS, 8'h00, 1, payload);
      count = payload[0];
    endtask

    task automatic expect_link_status(logic [15:0] expected, string what);
      logic [15:0] count;
      link_status(count);
      if (count !== expected)
        fail($sformatf("%s: malformed count %0d, expected %0d", what, count, expected));
    endtask

    task automatic zone_load(int zone);
      send(zone_load_packet(zone));
      wait_sent();
    endtask

    task automatic clear_status();
      reg_write(TOP_STATUS, 16'h0007);
    endtask

    // STATUS once the sequencer has settled back to IDLE
    task automatic expect_status(logic [15:0] expected, string what);
      wait_idle(what);
      expect_reg(TOP_STATUS, expected, 16'h007F, what);
    endtask

    // ========================================================================
    // Reset tasks
    // ========================================================================

    // Both pins at their minimum length; no word is presented while either is low
    task automatic reset_pulse(bit core, bit seq);
      packet_t none;
      reset_and_access(core, seq, none);
    endtask

    // The access is queued during the reset, so that it is presented in the
    // first clk_seq cycle after the release.
    task automatic reset_and_access(bit core, bit seq, packet_t access);
      tx_queue.delete();
      rx_queue.delete();
      fork
        if (seq) begin
          @(negedge vif.clk_seq);
          vif.rst_seq_n = 1'b0;
          wait_seq(RESET_SEQ_CYCLES - 1);
          send(access);
          wait_seq(1);
          vif.rst_seq_n = 1'b1;
        end
        if (core) begin
          @(negedge vif.clk_core);
          vif.rst_core_n = 1'b0;
          table_written[0] = '0;
          table_written[1] = '0;
          wait_core(reset_core_cycles - 2);
          if (!seq)
            send(access);
          wait_core(2);
          vif.rst_core_n = 1'b1;
        end
      join
      rx_queue.delete();
    endtask

    // ========================================================================
    // Zone records
    // ========================================================================

    function automatic logic [511:0] zone_row(zone_fields_t fields[4]);
      logic [511:0] row;
      for (int r = 0; r < 4; r++)
        row[128*r +: 128] = zone_record(fields[r]);
      return row;
    endfunction

    task automatic random_row(output zone_fields_t fields[4], output logic [511:0] row);
      for (int r = 0; r < 4; r++)
        fields[r] = random_zone_fields();
      row = zone_row(fields);
    endtask

    // The zone registers of every reader
    task automatic read_zone_registers(output logic [15:0] values[4][5 + FIR_TAPS]);
      logic [15:0] data;
      for (int r = 0; r < 4; r++) begin
        reg_read(partition_address(r, PART_PHASE), values[r][0]);
        reg_read(partition_address(r, PART_DELAY), values[r][1]);
        reg_read(partition_address(r, PART_FREQ),  values[r][2]);
        reg_read(partition_address(r, PART_GAIN),  values[r][3]);
        reg_read(partition_address(r, PART_STATUS), data);
        values[r][4] = {15'd0, data[5]};
        for (int j = 0; j < FIR_TAPS; j++)
          reg_read(partition_address(r, PART_TAP0 + 5'(j)), values[r][5 + j]);
      end
    endtask

    task automatic expect_zone_registers(zone_fields_t fields[4], string what);
      logic [15:0] tap;
      for (int r = 0; r < 4; r++) begin
        expect_reg(partition_address(r, PART_PHASE), fields[r].phase[19:4], 16'hFFFF,
                   $sformatf("%s: reader %0d PHASE", what, r));
        expect_reg(partition_address(r, PART_DELAY), {7'd0, fields[r].delay}, 16'h01FF,
                   $sformatf("%s: reader %0d DELAY", what, r));
        expect_reg(partition_address(r, PART_FREQ), fields[r].freq, 16'hFFFF,
                   $sformatf("%s: reader %0d FREQ", what, r));
        expect_reg(partition_address(r, PART_GAIN), {4'd0, fields[r].gain}, 16'h0FFF,
                   $sformatf("%s: reader %0d GAIN", what, r));
        for (int j = 0; j < FIR_TAPS; j++) begin
          tap = {fields[r].tap[j], 6'd0};
          expect_reg(partition_address(r, PART_TAP0 + 5'(j)), tap, 16'hFFFF,
                     $sformatf("%s: reader %0d TAP%0d", what, r, j));
        end
      end
    endtask

    // Every register that a reset clears
    task automatic expect_cleared(string what);
      expect_reg(TOP_CONTROL,       16'h0, 16'h0003, {what, ": CONTROL"});
      expect_reg(TOP_TARGET0,       16'h0, 16'h00FF, {what, ": TARGET0"});
      expect_reg(TOP_TARGET1,       16'h0, 16'h00FF, {what, ": TARGET1"});
      expect_reg(TOP_TARGET2,       16'h0, 16'h00FF, {what, ": TARGET2"});
      expect_reg(TOP_DEC_LATENCY,   16'h0, 16'h003F, {what, ": DEC_LATENCY"});
      expect_reg(TOP_ACQ_LENGTH,    16'h0, 16'hFFFF, {what, ": ACQ_LENGTH"});
      expect_reg(TOP_SECTOR_LENGTH, 16'h0, 16'hFFFF, {what, ": SECTOR_LENGTH"});
      expect_reg(TOP_STATUS,        16'h0, 16'h007F, {what, ": STATUS"});
      expect_reg(TOP_ZONE,          16'h0, 16'h003F, {what, ": ZONE"});
      expect_reg(TOP_SECTOR_COUNT,  16'h0, 16'hFFFF, {what, ": SECTOR_COUNT"});
      for (int r = 0; r < 4; r++) begin
        expect_reg(partition_address(r, PART_CONTROL),      16'h0, 16'h0001, $sformatf("%s: reader %0d CONTROL", what, r));
        expect_reg(partition_address(r, PART_ACQ_SHIFTS),   16'h0, 16'h7FFF, $sformatf("%s: reader %0d ACQ_SHIFTS", what, r));
        expect_reg(partition_address(r, PART_TRACK_SHIFTS), 16'h0, 16'h7FFF, $sformatf("%s: reader %0d TRACK_SHIFTS", what, r));
        expect_reg(partition_address(r, PART_TAP_STEP),     16'h0, 16'h0007, $sformatf("%s: reader %0d TAP_STEP", what, r));
        expect_reg(partition_address(r, PART_SPAN),         16'h0, 16'h003F, $sformatf("%s: reader %0d SPAN", what, r));
        expect_reg(partition_address(r, PART_ERASURES),     16'h0, 16'hFFFF, $sformatf("%s: reader %0d ERASURES", what, r));
        expect_reg(partition_address(r, PART_TA_BEATS),     16'h0, 16'hFFFF, $sformatf("%s: reader %0d TA_BEATS", what, r));
        expect_reg(partition_address(r, PART_PHASE),        16'h0, 16'hFFFF, $sformatf("%s: reader %0d PHASE", what, r));
        expect_reg(partition_address(r, PART_DELAY),        16'h0080, 16'h01FF, $sformatf("%s: reader %0d DELAY", what, r));
        expect_reg(partition_address(r, PART_FREQ),         16'h0, 16'hFFFF, $sformatf("%s: reader %0d FREQ", what, r));
        expect_reg(partition_address(r, PART_GAIN),         16'h0, 16'h0FFF, $sformatf("%s: reader %0d GAIN", what, r));
        for (int j = 0; j < FIR_TAPS; j++)
          expect_reg(partition_address(r, PART_TAP0 + 5'(j)), 16'h0, 16'hFFFF,
                     $sformatf("%s: reader %0d TAP%0d", what, r, j));
      end
    endtask

    // Loops that barely move, so that a sector of random samples stays in range
    task automatic configure_loops(int latency);
      reg_write(TOP_CONTROL, 16'h0000);
      reg_write(TOP_TARGET0, 16'h0040);
      reg_write(TOP_TARGET1, 16'h0020);
      reg_write(TOP_TARGET2, 16'h00F0);
      reg_write(TOP_DEC_LATENCY, 16'(latency));
      for (int r = 0; r < 4; r++) begin
        reg_write(partition_address(r, PART_CONTROL),      r == 0 ? 16'h0001 : 16'h0000);
        reg_write(partition_address(r, PART_ACQ_SHIFTS),   16'h7FFF);
        reg_write(partition_address(r, PART_TRACK_SHIFTS), 16'h7FFF);
        reg_write(partition_address(r, PART_TAP_STEP),     16'h0000);
        reg_write(partition_address(r, PART_SPAN),         16'(14 + latency));
      end
    endtask

    // Writes a whole row and loads it, then checks the fill and the fields
    task automatic load_zone(int zone, zone_fields_t fields[4], string what);
      logic [511:0] row;
      int           accepted;
      row = zone_row(fields);
      table_write(0, zone, row[255:0]);
      table_write(1, zone, row[511:256]);
      zone_load(zone);
      accepted     = core_cycle;
      eq_low_from  = accepted + 40;
      eq_low_to    = accepted + FILL_LOW_CYCLES;
      expect_status(16'h0008, {what, ": STATUS after the load"});
      expect_reg(TOP_ZONE, 16'(zone), 16'h003F, {what, ": ZONE after the load"});
      expect_zone_registers(fields, what);
    endtask

    // With clean samples the stream must come back and stay valid
    task automatic expect_stream(int timeout, int length, string what);
      int start;
      wait_core_cycle(eq_low_to + 1);
      start = core_cycle;
      while (vif.eq_valid !== 1'b1) begin
        @(negedge vif.clk_core);
        if (core_cycle - start > timeout) begin
          fail($sformatf("%s: eq_valid not high within %0d cycles", what, timeout));
          return;
        end
      end
      eq_high_from = core_cycle + 1;
      eq_high_to   = core_cycle + length;
      wait_core(length + 1);
    endtask

    // ========================================================================
    // Case playback
    // ========================================================================

    task automatic run_case(string name);
      logic [31:0] entry;
      int          index;
      int          waited;
      real         figure;

      watchdog_cycles = case_first + case_length + 100000;
      $display("case %s: data cycles %0d to %0d", name, case_first, case_first + case_length - 1);

      // Script
      rx_keep = 1'b0;
      index   = 0;
      forever begin
        if (index >= case_script.size())
          fatal("script has no end entry");
        entry = case_script[index];
        case (entry[31:28])
          4'h0: break;
          4'h1: wait_core_cycle(int'(entry[27:0]));
          4'h2: tx_queue.push_back(entry[16:0]);
          4'h3: expect_queue.push_back(entry[16:0]);
          4'h4: begin
            waited = 0;
            while (tx_queue.size() != 0 || expect_queue.size() != 0) begin
              @(negedge vif.clk_seq);
              if (++waited > 100000)
                fatal($sformatf("script line %0d: link still busy, %0d words to send, %0d expected",
                                index, tx_queue.size(), expect_queue.size()));
            end
          end
          default: fatal($sformatf("script line %0d: unknown entry %h", index, entry));
        endcase
        index++;
      end

      // Tail
      wait_core_cycle(case_first + case_length + CASE_TAIL_CYCLES);
      waited = 0;
      while (tx_queue.size() != 0 || expect_queue.size() != 0) begin
        @(negedge vif.clk_seq);
        if (++waited > 100000)
          fatal($sformatf("end of case: %0d words unsent, %0d response words never arrived",
                          tx_queue.size(), expect_queue.size()));
      end
      wait_core(CASE_TAIL_CYCLES);

      // Throughput over the valid stretches. A run of more than
      // STRETCH_GAP_CYCLES with eq_valid low is a command gap of the case
      // between sectors, and is left out.
      if (case_flags[0]) begin
        if (first_valid < 0) begin
          fail("no valid equalized sample in the case");
        end else begin
          stretch_cycles += last_valid - first_valid + 1;
          figure = 2.0 * valid_cycles / stretch_cycles;
          $display("FIGURE eq_samples_per_cycle %0.4f", figure);
          if (figure < 2.0)
            fail($sformatf("%0.4f equalized samples a cycle over %0d cycles of valid stretches, below 2.0",
                           figure, stretch_cycles));
        end
      end
    endtask

    // ========================================================================
    // Run: table
    // ========================================================================

    task automatic run_table();
      zone_fields_t fields[4];
      logic [511:0] row;
      logic [511:0] half_a;
      logic [511:0] half_b;
      logic [15:0]  earlier[4][5 + FIR_TAPS];
      logic [15:0]  later  [4][5 + FIR_TAPS];
      logic [255:0] shadow[2][2];
      logic [255:0] fresh;
      logic [255:0] data;
      int           zones[2];
      int           word;
      int           base;
      int           old_count;
      int           new_count;

      adc_mode = ADC_CLEAN;
      expect_status(16'h0000, "STATUS after reset");
      expect_reg(TOP_ZONE,   16'h0000, 16'h003F, "ZONE after reset");
      read_zone_registers(earlier);

      // Load of a row never written
      zone_load(5);
      expect_status(16'h0001, "STATUS after a load of a row never written");
      expect_reg(TOP_ZONE,   16'h0000, 16'h003F, "ZONE after a refused load");
      clear_status();
      expect_status(16'h0000, "STATUS after LOAD_REFUSED is cleared");

      // Rows with one word written
      random_row(fields, half_a);
      table_write(0, 6, half_a[255:0]);
      zone_load(6);
      expect_status(16'h0001, "STATUS after a load of a row with word A alone");
      clear_status();
      random_row(fields, half_b);
      table_write(1, 7, half_b[511:256]);
      zone_load(7);
      expect_status(16'h0001, "STATUS after a load of a row with word B alone");
      clear_status();
      wait_core(20);
      read_zone_registers(later);
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 5 + FIR_TAPS; i++)
          if (later[r][i] !== earlier[r][i])
            fail($sformatf("reader %0d zone register %0d changed from %h to %h by a refused load",
                           r, i, earlier[r][i], later[r][i]));
      expect_quiet(20);

      // Row written in full
      random_row(fields, row);
      table_write(0, 6, row[255:0]);
      table_write(1, 6, row[511:256]);
      zone_load(6);
      eq_low_from = core_cycle + 40;
      eq_low_to   = core_cycle + FILL_LOW_CYCLES;
      expect_status(16'h0008, "STATUS after a load of a whole row");
      expect_reg(TOP_ZONE,   16'h0006, 16'h003F, "ZONE after a load of a whole row");
      expect_zone_registers(fields, "load of zone 6");
      table_read(0, 6, data);
      check_equal(data, row[255:0], "zone 6 word A");
      table_read(1, 6, data);
      check_equal(data, row[511:256], "zone 6 word B");
      table_read(1, 7, data);
      check_equal(data, half_b[511:256], "zone 7 word B");
      expect_stream(400, 100, "after the load of zone 6");

      // Reset in each cycle of a table write
      zones[0] = 0;
      zones[1] = 9;
      for (int z = 0; z < 2; z++)
        for (int w = 0; w < 2; w++) begin
          shadow[z][w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          table_write(w, zones[z], shadow[z][w]);
        end
      wait_sent();
      old_count = 0;
      new_count = 0;
      for (int offset = 28; offset <= 76; offset++) begin
        word  = offset % 2;
        fresh = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        base  = tx_accepted;
        table_write(word, 9, fresh);
        while (tx_accepted == base)
          @(negedge vif.clk_seq);
        wait_core(offset);
        reset_pulse(1'b1, 1'b0);
        wait_ready();
        for (int z = 0; z < 2; z++)
          for (int w = 0; w < 2; w++)
            send(table_read_packet(w, zones[z]));
        for (int z = 0; z < 2; z++)
          for (int w = 0; w < 2; w++) begin
            payload_t payload;
            get_response(OP_TABLE_READ, table_read_arg(w, zones[z]), 16, payload);
            for (int i = 0; i < 16; i++)
              data[16*i +: 16] = payload[i];
            if (z == 1 && w == word) begin
              if (data === fresh) begin
                new_count++;
                shadow[z][w] = fresh;
              end else if (data === shadow[z][w]) begin
                old_count++;
              end else begin
                fail($sformatf("reset %0d cycles into a table write: zone 9 word %0d is %h, neither old %h nor new %h",
                               offset, w, data, shadow[z][w], fresh));
                shadow[z][w] = data;
              end
            end else if (data !== shadow[z][w]) begin
              fail($sformatf("reset %0d cycles into a write of zone 9 word %0d changed zone %0d word %0d from %h to %h",
                             offset, word, zones[z], w, shadow[z][w], data));
              shadow[z][w] = data;
            end
          end
      end
      $display("reset in a table write: %0d offsets left the old word, %0d the new", old_count, new_count);
      if (old_count == 0 || new_count == 0)
        fail("the reset offsets did not span the table write");

      // Written bits cleared by the reset
      expect_status(16'h0000, "STATUS after rst_core_n");
      zone_load(9);
      expect_status(16'h0001, "STATUS after a load of a row written before rst_core_n");
      clear_status();
      table_write(0, 0, shadow[0][0]);
      zone_load(0);
      expect_status(16'h0001, "STATUS after a load of zone 0 with word A rewritten alone");
      clear_status();
      table_write(1, 0, shadow[0][1]);
      zone_load(0);
      expect_status(16'h0008, "STATUS after zone 0 is rewritten in full");
      expect_reg(TOP_ZONE,   16'h0000, 16'h003F, "ZONE after the load of zone 0");
      expect_quiet(20);
    endtask

    // ========================================================================
    // Run: link
    // ========================================================================

    task automatic run_link();
      packet_t      cut;
      packet_t      bad;
      payload_t     payload;
      logic [255:0] pattern;
      logic [255:0] data;
      logic [15:0]  value[2];
      logic [15:0]  drops;
      logic [15:0]  target2;
      int           base;
      logic [3:0]   foreign[4];

      drops = 0;
      expect_link_status(16'd0, "after reset");
      reg_write(TOP_ACQ_LENGTH, 16'h1234);
      expect_reg(TOP_ACQ_LENGTH, 16'h1234, 16'hFFFF, "ACQ_LENGTH after a good write");
      target2 = 16'h005A;
      reg_write(TOP_TARGET2, target2);
      pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      table_write(0, 20, pattern);

      // Packet cut after each of its words, then two good packets
      cut = table_write_packet(0, 20, ~pattern);
      for (int i = 1; i < cut.size(); i++) begin
        value[0] = 16'($urandom);
        value[1] = 16'($urandom);
        send_words(cut, 0, i);
        reg_write(TOP_ACQ_LENGTH, value[0]);
        reg_write(TOP_SECTOR_LENGTH, value[1]);
        drops++;
        expect_reg(TOP_ACQ_LENGTH,    value[0], 16'hFFFF, $sformatf("first packet after a cut at word %0d", i));
        expect_reg(TOP_SECTOR_LENGTH, value[1], 16'hFFFF, $sformatf("second packet after a cut at word %0d", i));
        expect_link_status(drops, $sformatf("table write cut after word %0d", i));
      end
      cut = reg_write_packet(TOP_TARGET2, 16'h00A5);
      for (int i = 1; i < cut.size(); i++) begin
        value[0] = 16'($urandom);
        send_words(cut, 0, i);
        reg_write(TOP_ACQ_LENGTH, value[0]);
        reg_write(TOP_SECTOR_LENGTH, ~value[0]);
        drops++;
        expect_reg(TOP_ACQ_LENGTH,    value[0],  16'hFFFF, $sformatf("first packet after a register write cut at word %0d", i));
        expect_reg(TOP_SECTOR_LENGTH, ~value[0], 16'hFFFF, $sformatf("second packet after a register write cut at word %0d", i));
        expect_link_status(drops, $sformatf("register write cut after word %0d", i));
      end
      expect_reg(TOP_TARGET2, target2, 16'h00FF, "TARGET2 after cut writes");
      table_read(0, 20, data);
      check_equal(data, pattern, "zone 20 word A after cut writes");

      // Opcodes outside the table
      foreign[0] = 4'h0;
      foreign[1] = 4'h8;
      foreign[2] = 4'hC;
      foreign[3] = 4'hF;
      foreach (foreign[k]) begin
        logic [3:0] op;
        op = foreign[k];
        payload.delete();
        payload.push_back(16'h00C3);
        send(build_packet(LINK_ID, 4'(op), TOP_TARGET2, payload));
        value[0] = 16'($urandom);
        reg_write(TOP_ACQ_LENGTH, value[0]);
        drops++;
        expect_reg(TOP_ACQ_LENGTH, value[0], 16'hFFFF, $sformatf("good packet after opcode %h", op));
        expect_link_status(drops, $sformatf("opcode %h", op));
      end
      expect_reg(TOP_TARGET2, target2, 16'h00FF, "TARGET2 after packets with bad opcodes");

      // Length changed by a corrupted opcode: long, then short
      bad = reg_write_packet(TOP_TARGET2, 16'h0011);
      bad[0] = {1'b1, header_word(LINK_ID, OP_TABLE_WRITE, TOP_TARGET2)};
      send(bad);
      value[0] = 16'($urandom);
      reg_write(TOP_ACQ_LENGTH, value[0]);
      drops++;
      expect_reg(TOP_ACQ_LENGTH, value[0], 16'hFFFF, "good packet after a length grown by the opcode");
      expect_link_status(drops, "register write taken as a table write");
      bad = reg_write_packet(TOP_TARGET2, 16'h0022);
      bad[0] = {1'b1, header_word(LINK_ID, OP_REG_READ, TOP_TARGET2)};
      payload.delete();
      payload.push_back(bad[0][15:0]);
      if (bad[1][15:0] == check_word(payload))
        bad[1] = bad[1] ^ 17'h00100;
      send(bad);
      drops++;
      expect_link_status(drops, "register write taken as a register read");
      bad = reg_read_packet(TOP_TARGET2);
      bad[0] = {1'b1, header_word(LINK_ID, OP_TABLE_READ, TOP_TARGET2)};
      send(bad);
      drops++;
      expect_link_status(drops, "register read taken as a table read");
      expect_reg(TOP_TARGET2, target2, 16'h00FF, "TARGET2 after packets with changed lengths");

      // Wrong check words
      bad = reg_write_packet(TOP_TARGET2, 16'h0033);
      bad[2] = bad[2] ^ 17'h00001;
      send(bad);
      drops++;
      expect_link_status(drops, "register write with a wrong check word");
      bad = reg_read_packet(TOP_TARGET2);
      bad[1] = bad[1] ^ 17'h08000;
      send(bad);
      drops++;
      expect_link_status(drops, "register read with a wrong check word");
      bad = table_write_packet(0, 20, ~pattern);
      bad[17] = bad[17] ^ 17'h00010;
      send(bad);
      drops++;
      expect_link_status(drops, "table write with a wrong check word");
      expect_reg(TOP_TARGET2, target2, 16'h00FF, "TARGET2 after packets with wrong check words");

      // Packets for other destinations
      foreign[0] = 4'h0;
      foreign[1] = 4'h3;
      foreign[2] = 4'hA;
      foreign[3] = 4'hF;
      foreach (foreign[k]) begin
        payload.delete();
        payload.push_back(16'h0044);
        send(build_packet(foreign[k], OP_REG_WRITE, TOP_TARGET2, payload));
        send(build_packet(foreign[k], OP_TABLE_WRITE, 8'h14, table_payload(~pattern)));
        payload.delete();
        send(build_packet(foreign[k], OP_REG_READ, TOP_TARGET2, payload));
        send(build_packet(foreign[k], OP_LINK_STATUS, 8'h00, payload));
        value[0] = 16'($urandom);
        reg_write(TOP_ACQ_LENGTH, value[0]);
        expect_reg(TOP_ACQ_LENGTH, value[0], 16'hFFFF, $sformatf("good packet after packets for destination %h", foreign[k]));
        expect_link_status(drops, $sformatf("packets for destination %h", foreign[k]));
      end
      expect_reg(TOP_TARGET2, target2, 16'h00FF, "TARGET2 after packets for other destinations");

      // Responses in command order; LINK_STATUS counts what passed before it
      bad = reg_write_packet(TOP_TARGET2, 16'h0055);
      bad[2] = bad[2] ^ 17'h00400;
      send(table_read_packet(0, 20));
      send(link_status_packet());
      send(bad);
      send(reg_read_packet(TOP_TARGET2));
      send(link_status_packet());
      get_response(OP_TABLE_READ, table_read_arg(0, 20), 16, payload);
      get_response(OP_LINK_STATUS, 8'h00, 1, payload);
      if (payload[0] !== drops)
        fail($sformatf("LINK_STATUS ahead of a malformed packet counts %0d, expected %0d", payload[0], drops));
      drops++;
      get_response(OP_REG_READ, TOP_TARGET2, 1, payload);
      if (payload[0][7:0] !== target2[7:0])
        fail($sformatf("TARGET2 read between two LINK_STATUS is %h", payload[0]));
      get_response(OP_LINK_STATUS, 8'h00, 1, payload);
      if (payload[0] !== drops)
        fail($sformatf("LINK_STATUS behind a malformed packet counts %0d, expected %0d", payload[0], drops));

      // Words outside a packet
      for (int i = 0; i < 5; i++)
        tx_queue.push_back({1'b0, 16'($urandom)});
      value[0] = 16'($urandom);
      reg_write(TOP_ACQ_LENGTH, value[0]);
      expect_reg(TOP_ACQ_LENGTH, value[0], 16'hFFFF, "good packet after words outside a packet");
      expect_link_status(drops, "words outside a packet");

      // Link reset at each word of a packet
      cut = table_write_packet(0, 20, ~pattern);
      for (int i = 0; i <= cut.size(); i++) begin
        base = tx_accepted;
        send(cut);
        while (tx_accepted < base + i)
          @(negedge vif.clk_seq);
        value[0] = 16'($urandom);
        reset_and_access(1'b0, 1'b1, reg_write_packet(TOP_ACQ_LENGTH, value[0]));
        expect_reg(TOP_ACQ_LENGTH, value[0], 16'hFFFF, $sformatf("first packet after rst_seq_n at word %0d", i));
        expect_link_status(16'd0, $sformatf("rst_seq_n at word %0d", i));
        table_read(0, 20, data);
        if (i == cut.size() && data === ~pattern)
          pattern = ~pattern;
        else
          check_equal(data, pattern, $sformatf("zone 20 word A after rst_seq_n at word %0d", i));
      end
      cut = reg_write_packet(TOP_TARGET2, 16'h00A5);
      for (int i = 1; i < cut.size(); i++) begin
        base = tx_accepted;
        send(cut);
        while (tx_accepted < base + i)
          @(negedge vif.clk_seq);
        value[0] = 16'($urandom);
        reset_and_access(1'b0, 1'b1, reg_write_packet(TOP_ACQ_LENGTH, value[0]));
        expect_reg(TOP_ACQ_LENGTH, value[0], 16'hFFFF, $sformatf("first packet after rst_seq_n at register write word %0d", i));
      end
      expect_reg(TOP_TARGET2, target2, 16'h00FF, "TARGET2 after writes cut by rst_seq_n");
      expect_quiet(40);
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    typedef logic [15:0] snapshot_t[$];

    // Every register that traffic can change, in a fixed order
    task automatic take_snapshot(output snapshot_t values);
      logic [15:0] data;
      values.delete();
      for (int address = 'h80; address <= 'h89; address++) begin
        reg_read(8'(address), data);
        values.push_back(data);
      end
      for (int r = 0; r < 4; r++)
        for (int index = 0; index <= 4; index++) begin
          reg_read(partition_address(r, 5'(index)), data);
          values.push_back(data);
        end
    endtask

    task automatic expect_snapshot(snapshot_t expected, string what);
      snapshot_t values;
      take_snapshot(values);
      foreach (values[i])
        if (values[i] !== expected[i])
          fail($sformatf("%s: register %0d of the snapshot reads %h, expected %h",
                         what, i, values[i], expected[i]));
    endtask

    task automatic wait_idle(string what);
      logic [15:0] status;
      int          tries = 0;
      forever begin
        reg_read(TOP_STATUS, status);
        if (status[6:4] == 3'(STATE_IDLE))
          break;
        if (++tries > 200) begin
          fail({what, ": sequencer never returned to IDLE"});
          break;
        end
        wait_core(50);
      end
    endtask

    // Random link traffic; responses are only checked for framing
    task automatic random_traffic(int operations, bit writes, bit malformed);
      payload_t     payload;
      packet_t      packet;
      zone_fields_t fields[4];
      logic [511:0] row;
      int           pick;
      int           zone;
      int           word;
      rx_keep = 1'b0;
      for (int n = 0; n < operations && !traffic_stop; n++) begin
        pick = $urandom % 12;
        zone = 32 + ($urandom % 8);
        if (!writes && pick < 5)
          pick = 5 + ($urandom % 7);
        if (!malformed && pick >= 9)
          pick = 5 + ($urandom % 4);
        case (pick)
          0: reg_write(TOP_TARGET0 + 8'($urandom % 3), 16'($urandom % 256));
          1: reg_write(TOP_ACQ_LENGTH + 8'($urandom % 2), 16'(40 + ($urandom % 200)));
          2: reg_write(partition_address($urandom % 4, PART_ACQ_SHIFTS + 5'($urandom % 2)),
                       {1'b0, 5'(16 + $urandom % 16), 5'(16 + $urandom % 16), 5'(16 + $urandom % 16)});
          3: begin
            random_row(fields, row);
            word = $urandom % 2;
            table_write(word, zone, word ? row[511:256] : row[255:0]);
          end
          4: begin
            if ($urandom % 2)
              send(zone_load_packet(zone));
            else
              send(sector_packet(1'($urandom)));
          end
          5: send(reg_read_packet(8'h80 + 8'($urandom % 10)));
          6: send(reg_read_packet(partition_address($urandom % 4, 5'($urandom % 12))));
          7: send(table_read_packet($urandom % 2, $urandom % 64));
          8: send(link_status_packet());
          9: begin
            packet = reg_write_packet(TOP_TARGET0, 16'h0001);
            packet[2] = packet[2] ^ 17'h00001;
            send(packet);
          end
          10: begin
            payload.delete();
            payload.push_back(16'($urandom));
            send(build_packet(4'h9, OP_REG_WRITE, TOP_TARGET1, payload));
          end
          default: tx_queue.push_back({1'b0, 16'($urandom)});
        endcase
        wait_seq($urandom % 8);
      end
    endtask

    task automatic settle_link();
      wait_sent();
      wait_seq(200);
      rx_queue.delete();
      rx_keep = 1'b1;
    endtask

    task automatic expect_no_buffer_fault(string what);
      logic [15:0] status;
      for (int r = 0; r < 4; r++) begin
        reg_read(partition_address(r, PART_STATUS), status);
        if (status[1:0] !== 2'b00)
          fail($sformatf("%s: reader %0d status %h shows a buffer fault", what, r, status));
      end
    endtask

    task automatic run_resets();
      zone_fields_t fields[4];
      logic [511:0] row;
      logic [255:0] data;
      logic [15:0]  value;
      payload_t     payload;
      snapshot_t    snapshot;
      packet_t      malformed;
      int           start;
      bit           core;
      bit           seq;

      adc_mode = ADC_CLEAN;
      malformed = reg_write_packet(TOP_TARGET0, 16'h0077);
      malformed[2] = malformed[2] ^ 17'h00004;
      for (int zone = 32; zone < 40; zone++) begin
        random_row(fields, row);
        table_write(0, zone, row[255:0]);
        table_write(1, zone, row[511:256]);
      end

      // Loaded zone with data flowing
      configure_loops(8);
      reg_write(TOP_ACQ_LENGTH, 16'd100);
      reg_write(TOP_SECTOR_LENGTH, 16'd500);
      send(malformed);
      expect_link_status(16'd1, "one malformed packet");
      for (int r = 0; r < 4; r++)
        fields[r] = random_zone_fields();
      load_zone(1, fields, "load of zone 1");
      row = zone_row(fields);
      expect_stream(400, 100, "after the load of zone 1");
      take_snapshot(snapshot);

      // Link reset alone, in a sector with a response leaving
      send(sector_packet(1'b0));
      wait_sent();
      wait_core(200);
      start = rx_received;
      send(table_read_packet(0, 1));
      while (rx_received < start + 4)
        @(negedge vif.clk_seq);
      eq_high_from = core_cycle;
      eq_high_to   = core_cycle + 300;
      reset_and_access(1'b0, 1'b1, reg_read_packet(TOP_TARGET0));
      get_response(OP_REG_READ, TOP_TARGET0, 1, payload);
      if (payload[0][7:0] !== 8'h40)
        fail($sformatf("TARGET0 read in the first cycle after rst_seq_n is %h, expected 40", payload[0]));
      expect_link_status(16'd0, "after rst_seq_n");
      wait_idle("sector across rst_seq_n");
      expect_reg(TOP_SECTOR_COUNT, 16'd1, 16'hFFFF, "SECTOR_COUNT after a sector across rst_seq_n");
      snapshot[9] = 16'd1;
      expect_snapshot(snapshot, "registers after rst_seq_n");
      expect_no_buffer_fault("sector across rst_seq_n");
      wait_core_cycle(eq_high_to + 1);

      // Core reset alone, in a sector with a response leaving
      send(malformed);
      expect_link_status(16'd1, "one malformed packet after rst_seq_n");
      send(sector_packet(1'b0));
      wait_sent();
      wait_core(200);
      start = rx_received;
      send(table_read_packet(1, 1));
      while (rx_received < start + 4)
        @(negedge vif.clk_seq);
      reset_and_access(1'b1, 1'b0, reg_read_packet(TOP_TARGET0));
      get_response(OP_REG_READ, TOP_TARGET0, 1, payload);
      if (payload[0] !== 16'h0000)
        fail($sformatf("TARGET0 read in the first cycle after rst_core_n is %h, expected 0", payload[0]));
      expect_cleared("after rst_core_n");
      expect_link_status(16'd1, "malformed count kept by rst_core_n");
      table_read(0, 1, data);
      check_equal(data, row[255:0], "zone 1 word A after rst_core_n");
      table_read(1, 1, data);
      check_equal(data, row[511:256], "zone 1 word B after rst_core_n");
      zone_load(1);
      expect_status(16'h0001, "STATUS after a load of a row written before rst_core_n");
      clear_status();
      configure_loops(8);
      load_zone(1, fields, "reload of zone 1 after rst_core_n");
      expect_stream(400, 100, "after the reload of zone 1");

      // Minimum length from random traffic: core, link, then both
      for (int scenario = 0; scenario < 3; scenario++) begin
        core = scenario != 1;
        seq  = scenario != 0;
        adc_mode = ADC_RANDOM;
        random_traffic(40, 1'b1, 1'b1);
        settle_link();
        wait_idle($sformatf("random traffic %0d", scenario));
        take_snapshot(snapshot);
        link_status(value);
        traffic_stop = 1'b0;
        fork
          random_traffic(1000, 1'b0, seq);
        join_none
        wait_core(50 + $urandom % 400);
        traffic_stop = 1'b1;
        wait_seq(1);
        rx_keep = 1'b1;
        reset_and_access(core, seq, reg_read_packet(TOP_SECTOR_LENGTH));
        get_response(OP_REG_READ, TOP_SECTOR_LENGTH, 1, payload);
        if (payload[0] !== (core ? 16'h0000 : snapshot[6]))
          fail($sformatf("SECTOR_LENGTH read first after reset %0d is %h", scenario, payload[0]));
        if (core)
          expect_cleared($sformatf("after minimum-length reset %0d", scenario));
        else
          expect_snapshot(snapshot, "registers after a minimum-length rst_seq_n");
        expect_link_status(seq ? 16'd0 : value, $sformatf("after minimum-length reset %0d", scenario));
        expect_quiet(20);
        if (core) begin
          adc_mode = ADC_CLEAN;
          configure_loops(8);
          load_zone(1, fields, $sformatf("reload after minimum-length reset %0d", scenario));
          expect_stream(400, 50, $sformatf("after minimum-length reset %0d", scenario));
        end
      end
    endtask

    // ========================================================================
    // Run: sequencer
    // ========================================================================

    // Constant samples leave every loop at rest, so that only the free taps
    // move, by exactly two a usable error in tracking. The main tap and the
    // two beside it keep their zone values.
    task automatic configure_still(int latency, int acquire, int sector, int reference = 0);
      int span;
      span = 14 + (latency > DEC_LATENCY_MAX ? DEC_LATENCY_MAX : latency);
      reg_write(TOP_CONTROL,       16'(reference));
      reg_write(TOP_TARGET0,       16'h0000);
      reg_write(TOP_TARGET1,       16'h0000);
      reg_write(TOP_TARGET2,       16'h0000);
      reg_write(TOP_DEC_LATENCY,   16'(latency));
      reg_write(TOP_ACQ_LENGTH,    16'(acquire));
      reg_write(TOP_SECTOR_LENGTH, 16'(sector));
      for (int r = 0; r < 4; r++) begin
        reg_write(partition_address(r, PART_CONTROL),      r == reference ? 16'h0001 : 16'h0000);
        reg_write(partition_address(r, PART_ACQ_SHIFTS),   16'h7FFF);
        reg_write(partition_address(r, PART_TRACK_SHIFTS), 16'h7FFF);
        reg_write(partition_address(r, PART_TAP_STEP),     16'h0000);
        reg_write(partition_address(r, PART_SPAN),         16'(span));
      end
    endtask

    // The error of beat b updates the taps at the end of b + 20 + L, which
    // must lie in tracking; the first usable beat starts the sector.
    function automatic int tap_updates(int latency, int acquire, int sector);
      int first;
      first = 6 + (latency > DEC_LATENCY_MAX ? DEC_LATENCY_MAX : latency);
      if (acquire > first)
        first = acquire;
      return sector > first ? sector - first : 0;
    endfunction

    function automatic zone_fields_t moved_fields(zone_fields_t fields, int updates);
      zone_fields_t moved;
      logic [15:0]  side;
      moved = fields;
      side  = 16'(-2 * updates);
      for (int j = 0; j < FIR_TAPS; j++)
        if (j < MAIN_TAP - 1 || j > MAIN_TAP + 1)
          moved.tap[j] = 10'($signed(side) >>> 6);
      return moved;
    endfunction

    task automatic expect_still_registers(zone_fields_t fields[4], int updates, string what);
      logic [15:0] tap;
      for (int r = 0; r < 4; r++) begin
        expect_reg(partition_address(r, PART_PHASE), 16'h0000, 16'hFFFF, $sformatf("%s: reader %0d PHASE", what, r));
        expect_reg(partition_address(r, PART_DELAY), {7'd0, fields[r].delay}, 16'h01FF,
                   $sformatf("%s: reader %0d DELAY", what, r));
        expect_reg(partition_address(r, PART_FREQ), 16'h0000, 16'hFFFF, $sformatf("%s: reader %0d FREQ", what, r));
        expect_reg(partition_address(r, PART_GAIN), {4'd0, fields[r].gain}, 16'h0FFF,
                   $sformatf("%s: reader %0d GAIN", what, r));
        for (int j = 0; j < FIR_TAPS; j++) begin
          tap = {fields[r].tap[j], 6'd0};
          if (j < MAIN_TAP - 1 || j > MAIN_TAP + 1)
            tap -= 16'(2 * updates);
          expect_reg(partition_address(r, PART_TAP0 + 5'(j)), tap, 16'hFFFF,
                     $sformatf("%s: reader %0d TAP%0d after %0d updates", what, r, j, updates));
        end
      end
    endtask

    // A load and a sector queued back to back; the sector waits out SETTLE
    task automatic still_sector(int zone, zone_fields_t fields[4], int latency, int acquire, int sector,
                                ref int sectors, input string what, input int reference = 0);
      configure_still(latency, acquire, sector, reference);
      send(zone_load_packet(zone));
      send(sector_packet(1'b0));
      wait_sent();
      sectors++;
      expect_status(16'h0008, {what, ": STATUS"});
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, {what, ": SECTOR_COUNT"});
      expect_still_registers(fields, tap_updates(latency, acquire, sector), what);
    endtask

    // Cycles from the fall of eq_valid after the first load to its rise
    task automatic load_burst(int zones[$], output int span);
      int waited;
      waited = 0;
      while (vif.eq_valid !== 1'b1) begin
        @(negedge vif.clk_core);
        if (++waited > 2000)
          fatal("eq_valid not high before a burst of loads");
      end
      wait_core(20);
      eq_rises.delete();
      eq_falls.delete();
      foreach (zones[i])
        send(zone_load_packet(zones[i]));
      wait_sent();
      waited = 0;
      while (eq_rises.size() == 0) begin
        @(negedge vif.clk_core);
        if (++waited > 2000)
          fatal("eq_valid did not return after a load");
      end
      if (eq_falls.size() != 1 || eq_rises.size() != 1)
        fail($sformatf("eq_valid fell %0d and rose %0d times across a burst of loads",
                       eq_falls.size(), eq_rises.size()));
      span = eq_rises[0] - eq_falls[0];
    endtask

    task automatic run_sequencer();
      zone_fields_t still[4];
      zone_fields_t other[4];
      zone_fields_t saved[4];
      logic [511:0] row;
      logic [255:0] data;
      int           sectors;
      int           updates;
      int           single;
      int           double;
      int           triple;
      int           start;
      int           zones[$];
      logic [15:0]  value;

      adc_mode = ADC_CONSTANT;
      sectors  = 0;
      for (int r = 0; r < 4; r++) begin
        still[r] = still_zone_fields(r);
        other[r] = still_zone_fields(r);
        other[r].delay = still[r].delay + 9'd2;
        other[r].gain  = 12'd1000;
      end
      row = zone_row(still);
      table_write(0, 10, row[255:0]);
      table_write(1, 10, row[511:256]);
      row = zone_row(other);
      table_write(0, 11, row[255:0]);
      table_write(1, 11, row[511:256]);

      // Sector with no zone loaded
      send(sector_packet(1'b0));
      expect_status(16'h0004, "STATUS after a SECTOR with no zone loaded");
      expect_reg(TOP_SECTOR_COUNT, 16'd0, 16'hFFFF, "SECTOR_COUNT after a refused SECTOR");
      clear_status();
      expect_status(16'h0000, "STATUS after REFUSED is cleared");

      // Tap updates against the detector latency and the acquisition length
      still_sector(10, still, DEC_LATENCY_MAX, 0, 300, sectors, "latency 49");
      still_sector(10, still, 63, 0, 300, sectors, "latency 63 acting as 49");
      still_sector(10, still, 20, 250, 200, sectors, "acquisition over the whole sector");
      for (int reference = 1; reference < 4; reference++)
        still_sector(10, still, 10, 20, 150, sectors, $sformatf("reference reader %0d", reference), reference);

      // Lengths written behind the SECTOR command act from the next one
      configure_still(20, 120, 300);
      send(zone_load_packet(10));
      send(sector_packet(1'b0));
      reg_write(TOP_ACQ_LENGTH, 16'd0);
      reg_write(TOP_SECTOR_LENGTH, 16'd500);
      sectors++;
      expect_status(16'h0008, "lengths written in a sector: STATUS");
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "lengths written in a sector: SECTOR_COUNT");
      expect_still_registers(still, tap_updates(20, 120, 300), "lengths written in a sector");

      // SECTOR in ARMED cancels the armed sector and arms its own
      configure_still(DEC_LATENCY_MAX, 0, 300);
      send(zone_load_packet(10));
      send(sector_packet(1'b0));
      reg_write(TOP_SECTOR_LENGTH, 16'd200);
      send(sector_packet(1'b0));
      sectors++;
      expect_status(16'h0008, "SECTOR in ARMED: STATUS");
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR in ARMED: SECTOR_COUNT");
      expect_still_registers(still, tap_updates(DEC_LATENCY_MAX, 0, 200), "SECTOR in ARMED");

      // ZONE_LOAD in ARMED cancels the sector
      send(zone_load_packet(10));
      send(sector_packet(1'b0));
      send(zone_load_packet(11));
      wait_sent();
      wait_core(700);
      expect_status(16'h0008, "ZONE_LOAD in ARMED: STATUS");
      expect_reg(TOP_ZONE, 16'd11, 16'h003F, "ZONE_LOAD in ARMED: ZONE");
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "ZONE_LOAD in ARMED: SECTOR_COUNT");
      expect_still_registers(other, 0, "ZONE_LOAD in ARMED");

      // ZONE_LOAD in a saving sector waits for the save and SETTLE
      configure_still(DEC_LATENCY_MAX, 0, 300);
      eq_rises.delete();
      send(zone_load_packet(10));
      send(sector_packet(1'b1));
      wait_sent();
      while (eq_rises.size() == 0)
        @(negedge vif.clk_core);
      wait_core(40);
      send(zone_load_packet(11));
      sectors++;
      expect_status(16'h0008, "ZONE_LOAD behind a save: STATUS");
      expect_reg(TOP_ZONE, 16'd11, 16'h003F, "ZONE_LOAD behind a save: ZONE");
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "ZONE_LOAD behind a save: SECTOR_COUNT");
      expect_still_registers(other, 0, "ZONE_LOAD behind a save");
      updates = tap_updates(DEC_LATENCY_MAX, 0, 300);
      for (int r = 0; r < 4; r++)
        saved[r] = moved_fields(still[r], updates);
      row = zone_row(saved);
      table_read(0, 10, data);
      check_equal(data, row[255:0], "zone 10 word A saved behind a ZONE_LOAD");
      table_read(1, 10, data);
      check_equal(data, row[511:256], "zone 10 word B saved behind a ZONE_LOAD");

      // A link reset drops a ZONE_LOAD that waits behind a sector. Zone 10
      // now holds the saved taps.
      configure_still(DEC_LATENCY_MAX, 0, 600);
      eq_rises.delete();
      send(zone_load_packet(10));
      send(sector_packet(1'b0));
      wait_sent();
      while (eq_rises.size() == 0)
        @(negedge vif.clk_core);
      send(zone_load_packet(11));
      wait_sent();
      wait_core(40);
      reset_pulse(1'b0, 1'b1);
      wait_ready();
      sectors++;
      expect_status(16'h0008, "ZONE_LOAD cut by rst_seq_n: STATUS");
      expect_reg(TOP_ZONE, 16'd10, 16'h003F, "ZONE_LOAD cut by rst_seq_n: ZONE");
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "ZONE_LOAD cut by rst_seq_n: SECTOR_COUNT");
      expect_still_registers(saved, tap_updates(DEC_LATENCY_MAX, 0, 600), "ZONE_LOAD cut by rst_seq_n");
      send(zone_load_packet(11));
      expect_status(16'h0008, "ZONE_LOAD after rst_seq_n: STATUS");
      expect_reg(TOP_ZONE, 16'd11, 16'h003F, "ZONE_LOAD after rst_seq_n: ZONE");

      // SETTLE after accepted and refused loads, seen in eq_valid
      zones = '{11};
      load_burst(zones, single);
      zones = '{11, 11};
      load_burst(zones, double);
      zones = '{11, 5, 11};
      load_burst(zones, triple);
      $display("eq_valid low for %0d, %0d and %0d cycles after one, two and three loads", single, double, triple);
      // eq_valid falls with the first beat read after the load and rises with
      // the first whose branch beats all follow the fill of 128 cycles.
      if (single != 128 + FIR_TAPS / 2)
        fail($sformatf("eq_valid low for %0d cycles after a load, expected %0d", single, 128 + FIR_TAPS / 2));
      if (double - single < SETTLE_CYCLES + 1 || double - single > SETTLE_CYCLES + 4)
        fail($sformatf("second of two loads acted %0d cycles after the first, expected SETTLE of %0d and a few",
                       double - single, SETTLE_CYCLES));
      if (triple - single != 2 * (double - single))
        fail($sformatf("third load after a refused one acted %0d cycles after the first, expected %0d",
                       triple - single, 2 * (double - single)));
      expect_status(16'h0009, "STATUS after a refused load between two accepted ones");
      clear_status();

      // Erasure and TA counts in a sector, none in hold
      configure_still(DEC_LATENCY_MAX, 0, 2000);
      eq_rises.delete();
      send(zone_load_packet(10));
      send(sector_packet(1'b0));
      wait_sent();
      while (eq_rises.size() == 0)
        @(negedge vif.clk_core);
      start = eq_rises[0] - 14;
      erase_at[1][start + 300] = 1'b1;
      erase_at[1][start + 420] = 1'b1;
      ta_at[2][start + 500]    = 1'b1;
      ta_at[2][start + 620]    = 1'b1;
      ta_at[2][start + 621]    = 1'b1;
      erase_at[3][start + 2200] = 1'b1;
      ta_at[0][start + 2300]   = 1'b1;
      wait_core_cycle(start + 2400);
      sectors++;
      expect_status(16'h0008, "erasures in a sector: STATUS");
      for (int r = 0; r < 4; r++) begin
        expect_reg(partition_address(r, PART_ERASURES), r == 1 ? 16'd6 : 16'd0, 16'hFFFF,
                   $sformatf("reader %0d ERASURES after a sector", r));
        expect_reg(partition_address(r, PART_TA_BEATS), r == 2 ? 16'd7 : 16'd0, 16'hFFFF,
                   $sformatf("reader %0d TA_BEATS after a sector", r));
      end
      send(zone_load_packet(10));
      for (int r = 0; r < 4; r++) begin
        expect_reg(partition_address(r, PART_ERASURES), 16'd0, 16'hFFFF, $sformatf("reader %0d ERASURES after a load", r));
        expect_reg(partition_address(r, PART_TA_BEATS), 16'd0, 16'hFFFF, $sformatf("reader %0d TA_BEATS after a load", r));
      end

      // Counters saturate over two long sectors without a load between.
      // Every beat of reader 1 has TA; every other pin beat of reader 2 is
      // erased well inside the sectors, which erases every read beat there.
      configure_still(DEC_LATENCY_MAX, 0, SATURATION_SECTOR);
      wait_idle("before the long sectors");
      ta_from[1] = core_cycle;
      ta_to[1]   = core_cycle + 4 * SATURATION_SECTOR;
      for (int sector = 0; sector < 2; sector++) begin
        send(sector_packet(1'b0));
        wait_sent();
        start = core_cycle;
        erase_from[2] = start + 150;
        erase_to[2]   = start + SATURATION_SECTOR - 100;
        wait_core_cycle(start + SATURATION_SECTOR / 2);
        expect_reg(partition_address(0, PART_STATUS), 16'h00A8, 16'h00FF, "reader 0 STATUS in tracking");
        expect_reg(partition_address(1, PART_STATUS), 16'h00B8, 16'h00FF, "reader 1 STATUS in tracking with TA beats");
        expect_reg(partition_address(2, PART_STATUS), 16'h00AC, 16'h00FF, "reader 2 STATUS in tracking with erased beats");
        wait_core_cycle(start + SATURATION_SECTOR + 100);
        sectors++;
        wait_idle("long sector");
        expect_reg(partition_address(0, PART_STATUS), 16'h0020, 16'h00FF, "reader 0 STATUS in hold");
        expect_reg(partition_address(1, PART_STATUS), 16'h0030, 16'h00FF, "reader 1 STATUS in hold with TA beats");
        expect_reg(partition_address(1, PART_TA_BEATS), sector == 0 ? 16'(SATURATION_SECTOR) : 16'hFFFF, 16'hFFFF,
                   $sformatf("reader 1 TA_BEATS after long sector %0d with every beat TA", sector));
        reg_read(partition_address(2, PART_ERASURES), value);
        if (sector == 0 ? (value > SATURATION_SECTOR - 200 || value < SATURATION_SECTOR - 400) : value !== 16'hFFFF)
          fail($sformatf("reader 2 ERASURES %0d after long sector %0d", value, sector));
        expect_reg(partition_address(0, PART_TA_BEATS), 16'd0, 16'hFFFF, "reader 0 TA_BEATS after a long sector");
        expect_reg(partition_address(1, PART_ERASURES), 16'd0, 16'hFFFF, "reader 1 ERASURES after a long sector");
      end
      ta_to[1] = -1;
      expect_reg(TOP_SECTOR_COUNT, 16'(sectors), 16'hFFFF, "SECTOR_COUNT at the end");
      expect_quiet(20);
    endtask

    // ========================================================================
    // Run: fifo_reset
    // ========================================================================

    task automatic run_fifo_reset();
      logic [15:0] value;
      logic [15:0] current;
      logic [15:0] fresh;
      logic [15:0] data;
      int          base;
      int          last_offset;
      bit          core;
      zone_fields_t fields[4];
      logic [511:0] row;
      logic [255:0] data256;

      adc_mode = ADC_CLEAN;
      random_row(fields, row);
      table_write(0, 3, row[255:0]);
      current = 16'h1111;
      reg_write(TOP_ACQ_LENGTH, current);
      expect_reg(TOP_ACQ_LENGTH, current, 16'hFFFF, "ACQ_LENGTH before the FIFO resets");

      for (int domain = 0; domain < 2; domain++) begin
        core = domain == 1;

        // Command words crossing in
        last_offset = core ? 45 : 17;
        for (int offset = 0; offset <= last_offset; offset++) begin
          fresh = 16'($urandom);
          base  = tx_accepted;
          if (offset % 2 == 0)
            send(reg_write_packet(TOP_ACQ_LENGTH, fresh));
          else
            send(reg_read_packet(TOP_ACQ_LENGTH));
          while (tx_accepted == base)
            @(negedge vif.clk_seq);
          if (core)
            wait_core(offset / 2);
          else
            wait_seq(offset / 2);
          reset_pulse(core, !core);
          wait_ready();
          reg_read(TOP_ACQ_LENGTH, data);
          expect_quiet(12);
          if (core) begin
            if (data !== 16'h0000)
              fail($sformatf("ACQ_LENGTH %h after rst_core_n %0d cycles into a command, expected 0", data, offset / 2));
            current = 16'h0000;
          end else if (offset % 2 == 0 && data === fresh) begin
            current = fresh;
          end else if (data !== current) begin
            fail($sformatf("ACQ_LENGTH %h after rst_seq_n %0d cycles into a command, expected %h or %h",
                           data, offset / 2, current, fresh));
            current = data;
          end
          expect_link_status(16'd0, $sformatf("%s reset %0d cycles into a command", core ? "core" : "link", offset / 2));
        end

        // A response crossing out
        last_offset = core ? 60 : 26;
        for (int offset = 0; offset <= last_offset; offset++) begin
          send(table_read_packet(0, 3));
          wait_sent();
          if (core)
            wait_core(offset);
          else
            wait_seq(offset);
          reset_pulse(core, !core);
          wait_ready();
          reg_read(TOP_ACQ_LENGTH, data);
          if (data !== current)
            fail($sformatf("ACQ_LENGTH %h after a reset %0d cycles into a response, expected %h", data, offset, current));
          expect_quiet(12);
        end
      end
      table_read(0, 3, data256);
      check_equal(data256, row[255:0], "zone 3 word A after the FIFO resets");
      expect_quiet(20);
    endtask

  endclass

  bench_agent agent;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 1.111;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    agent = new(ports);
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    period_ps = int'(core_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    agent.reset_core_cycles = int'($ceil(RESET_CORE_NS * 1000.0 / period_ps));
    forever begin
      #((period_ps - high_ps) / 1000.0);
      ports.clk_core = 1'b1;
      #(high_ps / 1000.0);
      ports.clk_core = 1'b0;
    end
  end

  initial begin : seq_clock
    #(SEQ_PHASE_NS);
    forever begin
      ports.clk_seq = 1'b1;
      #(SEQ_PERIOD_NS / 2.0);
      ports.clk_seq = 1'b0;
      #(SEQ_PERIOD_NS / 2.0);
    end
  end

  // Core cycle 0 begins at the first rising edge after the initial reset
  bit core_counting = 1'b0;

  always @(posedge ports.clk_core) begin
    if (core_counting)
      agent.core_cycle++;
    if (agent.core_cycle > agent.watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still going at core cycle %0d", agent.run_name, agent.core_cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Core-side stimulus and output checks
  // ==========================================================================

  logic [71:0] case_adc[CASE_DEPTH];
  logic [3:0]  case_dec[CASE_DEPTH];
  logic [23:0] case_eq [CASE_DEPTH];
  bit          x_check_core    = 1'b0;
  int          core_low_obs    = 0;
  int          core_high_obs   = 0;
  bit          core_reset_seen = 1'b0;
  logic        eq_valid_before = 1'b0;

  always @(negedge ports.clk_core) begin
    #(DRIVE_DELAY_NS);
    core_outputs();
    core_inputs();
  end

  task automatic core_outputs();
    logic [23:0] actual;
    logic [23:0] expected;
    int          cycle;
    cycle = agent.core_cycle;

    // Unknown values
    if (x_check_core) begin
      if ($isunknown({ports.eq_valid, ports.eq_ta}))
        agent.fail($sformatf("unknown value on eq_valid %b or eq_ta %b", ports.eq_valid, ports.eq_ta));
      else if (ports.eq_valid === 1'b0 && ports.eq_data !== '0)
        agent.fail($sformatf("eq_data %h while eq_valid is low", ports.eq_data));
      else if ($isunknown(ports.eq_data))
        agent.fail($sformatf("unknown value on eq_data %h", ports.eq_data));
    end

    // Edges
    if (ports.eq_valid === 1'b1 && eq_valid_before !== 1'b1)
      agent.eq_rises.push_back(cycle);
    if (ports.eq_valid !== 1'b1 && eq_valid_before === 1'b1)
      agent.eq_falls.push_back(cycle);
    eq_valid_before = ports.eq_valid;

    // In reset and during the fill after it
    if (ports.rst_core_n === 1'b0) begin
      core_low_obs++;
      core_high_obs = 0;
      if (core_low_obs >= 4)
        core_reset_seen = 1'b1;
    end else begin
      core_low_obs = 0;
      if (core_high_obs < 1000000)
        core_high_obs++;
    end
    if (core_low_obs >= 4 && (ports.eq_valid !== 1'b0 || ports.eq_ta !== 1'b0))
      agent.fail($sformatf("eq_valid %b eq_ta %b while rst_core_n is asserted", ports.eq_valid, ports.eq_ta));
    if (core_reset_seen && core_high_obs >= 1 && core_high_obs <= FILL_LOW_CYCLES && ports.eq_ta !== 1'b0)
      agent.fail($sformatf("eq_ta high %0d cycles after rst_core_n rose, before the buffers filled", core_high_obs));
    if (core_reset_seen && core_high_obs >= 1 && core_high_obs <= FILL_LOW_CYCLES && ports.eq_valid !== 1'b0)
      agent.fail($sformatf("eq_valid high %0d cycles after rst_core_n rose, before the buffers filled",
                           core_high_obs));

    // Windows set by the runs
    if (cycle >= agent.eq_low_from && cycle <= agent.eq_low_to && ports.eq_valid !== 1'b0)
      agent.fail($sformatf("eq_valid high in cycle %0d, inside the fill after a zone load (%0d to %0d)",
                           cycle, agent.eq_low_from, agent.eq_low_to));
    if (cycle >= agent.eq_high_from && cycle <= agent.eq_high_to && ports.eq_valid !== 1'b1)
      agent.fail($sformatf("eq_valid low in cycle %0d while data flows (%0d to %0d)",
                           cycle, agent.eq_high_from, agent.eq_high_to));

    // Case comparison
    if (agent.case_active && cycle >= 0) begin
      actual = {2'b00, ports.eq_ta, ports.eq_valid, ports.eq_data};
      if (cycle >= agent.case_first && cycle < agent.case_first + agent.case_length) begin
        expected = case_eq[cycle - agent.case_first];
        if (actual !== expected)
          agent.fail($sformatf("eq {ta, valid, data} is %b %b %h, expected %b %b %h (case line %0d)",
                               ports.eq_ta, ports.eq_valid, ports.eq_data,
                               expected[21], expected[20], expected[19:0], cycle - agent.case_first));
        if (ports.eq_valid === 1'b1) begin
          agent.valid_cycles++;
          if (agent.first_valid < 0 || cycle - agent.last_valid > STRETCH_GAP_CYCLES) begin
            if (agent.first_valid >= 0)
              agent.stretch_cycles += agent.last_valid - agent.first_valid + 1;
            agent.first_valid = cycle;
          end
          agent.last_valid = cycle;
        end
      end else if (ports.eq_valid !== 1'b0 || ports.eq_data !== '0) begin
        agent.fail($sformatf("eq_valid %b eq_data %h outside the data cycles", ports.eq_valid, ports.eq_data));
      end
    end
  endtask

  task automatic core_inputs();
    logic [71:0] beat;
    int          line;
    bit          in_case;
    line    = agent.core_cycle - agent.case_first;
    in_case = agent.core_cycle >= agent.case_first && line < agent.case_length;
    beat    = in_case ? case_adc[line] : '0;
    for (int r = 0; r < 4; r++) begin
      case (agent.adc_mode)
        ADC_CLEAN: begin
          ports.adc_data[r]  = 16'($urandom);
          ports.adc_valid[r] = 1'b1;
          ports.adc_ta[r]    = 1'b0;
        end
        ADC_RANDOM: begin
          ports.adc_data[r]  = 16'($urandom);
          ports.adc_valid[r] = ($urandom % 16) != 0;
          ports.adc_ta[r]    = ($urandom % 32) == 0;
        end
        ADC_CASE: begin
          {ports.adc_ta[r], ports.adc_valid[r], ports.adc_data[r]} = beat[18*r +: 18];
        end
        ADC_CONSTANT: begin
          ports.adc_data[r]  = {CONSTANT_SAMPLE, CONSTANT_SAMPLE};
          ports.adc_valid[r] = !agent.erase_at[r].exists(agent.core_cycle) &&
                               !(agent.core_cycle >= agent.erase_from[r] && agent.core_cycle <= agent.erase_to[r] &&
                                 agent.core_cycle % 2 == 0);
          ports.adc_ta[r]    = agent.ta_at[r].exists(agent.core_cycle) ||
                               (agent.core_cycle >= agent.ta_from[r] && agent.core_cycle <= agent.ta_to[r]);
        end
        default: begin
          ports.adc_data[r]  = 16'h0000;
          ports.adc_valid[r] = 1'b0;
          ports.adc_ta[r]    = 1'b0;
        end
      endcase
    end
    case (agent.adc_mode)
      ADC_CLEAN, ADC_RANDOM, ADC_CONSTANT: begin
        ports.dec_data  = 2'($urandom);
        ports.dec_valid = 1'b1;
      end
      ADC_CASE: begin
        {ports.dec_valid, ports.dec_data} = in_case ? case_dec[line][2:0] : 3'b000;
      end
      default: begin
        ports.dec_data  = 2'b00;
        ports.dec_valid = 1'b0;
      end
    endcase
  endtask

  // ==========================================================================
  // Link-side stimulus and output checks
  // ==========================================================================

  bit          x_check_seq    = 1'b0;
  int          seq_low_obs    = 0;
  int          seq_high_obs   = 0;
  int          core_low_seq   = 0;
  int          core_high_seq  = 0;
  bit          seq_reset_seen = 1'b0;
  bit          core_seq_seen  = 1'b0;
  logic [15:0] seq_out_held   = 16'h0000;

  always @(negedge ports.clk_seq) begin
    #(DRIVE_DELAY_NS);
    seq_outputs();
    seq_inputs();
  end

  task automatic seq_outputs();
    bit         ready_low;
    bit         in_reset;
    link_word_t word;

    if (x_check_seq) begin
      if ($isunknown({ports.seq_in_ready, ports.seq_out_valid, ports.seq_out_first}))
        agent.fail($sformatf("unknown value on seq_in_ready %b, seq_out_valid %b or seq_out_first %b",
                             ports.seq_in_ready, ports.seq_out_valid, ports.seq_out_first));
      else if (ports.seq_out_valid === 1'b1 && $isunknown(ports.seq_out_data))
        agent.fail($sformatf("unknown value on seq_out_data %h", ports.seq_out_data));
    end

    // Reset observations, one a clk_seq cycle
    if (ports.rst_seq_n === 1'b0) begin
      seq_low_obs++;
      seq_high_obs = 0;
      if (seq_low_obs >= 4)
        seq_reset_seen = 1'b1;
    end else begin
      seq_low_obs = 0;
      if (seq_high_obs < 1000000)
        seq_high_obs++;
    end
    if (ports.rst_core_n === 1'b0) begin
      core_low_seq++;
      core_high_seq = 0;
      if (core_low_seq >= 7)
        core_seq_seen = 1'b1;
    end else begin
      core_low_seq = 0;
      if (core_high_seq < 1000000)
        core_high_seq++;
    end

    // The pins pass two synchronizing registers, so the link logic is still
    // in reset during the first two clk_seq cycles after a pin rises.
    in_reset  = seq_low_obs >= 4 || core_low_seq >= 7;
    ready_low = in_reset ||
                (seq_reset_seen && seq_high_obs >= 1 && seq_high_obs <= 2) ||
                (core_seq_seen && core_high_seq >= 1 && core_high_seq <= 2);
    if (ready_low && ports.seq_in_ready !== 1'b0)
      agent.fail("seq_in_ready high while the link logic is in reset");
    if (in_reset && ports.seq_out_valid !== 1'b0)
      agent.fail("seq_out_valid high while the link logic is in reset");

    // Link output between words
    if (x_check_seq && ports.seq_out_valid === 1'b0) begin
      if (ports.seq_out_data === 16'h0000 &&
          (seq_high_obs <= RELEASE_SEQ_CYCLES || core_high_seq <= RELEASE_SEQ_CYCLES))
        seq_out_held = 16'h0000;
      if (ports.seq_out_first !== 1'b0)
        agent.fail("seq_out_first high while seq_out_valid is low");
      if (in_reset && ports.seq_out_data !== 16'h0000)
        agent.fail($sformatf("seq_out_data %h while the link logic is in reset", ports.seq_out_data));
      else if (ports.seq_out_data !== seq_out_held)
        agent.fail($sformatf("seq_out_data %h while seq_out_valid is low, expected the last word %h",
                             ports.seq_out_data, seq_out_held));
    end
    if (ports.seq_out_valid === 1'b1)
      seq_out_held = ports.seq_out_data;

    // Words that leave while a reset pin is low belong to no response
    if (ports.rst_seq_n !== 1'b1 || ports.rst_core_n !== 1'b1) begin
      agent.frame_open = 1'b0;
    end else if (ports.seq_out_valid === 1'b1) begin
      word = {ports.seq_out_first, ports.seq_out_data};
      agent.rx_received++;
      agent.frame_check(word);
      if (agent.case_active) begin
        if (agent.expect_queue.size() == 0)
          agent.fail($sformatf("response word %h (first %b) arrived with none expected", word[15:0], word[16]));
        else if (word !== agent.expect_queue[0])
          agent.fail($sformatf("response word %h (first %b), expected %h (first %b)",
                               word[15:0], word[16], agent.expect_queue[0][15:0], agent.expect_queue[0][16]));
        if (agent.expect_queue.size() != 0)
          void'(agent.expect_queue.pop_front());
      end else if (agent.rx_keep) begin
        agent.rx_queue.push_back(word);
      end
    end
  endtask

  // A word is presented only with both resets released
  task automatic seq_inputs();
    if (agent.tx_queue.size() != 0 && ports.rst_seq_n === 1'b1 && ports.rst_core_n === 1'b1) begin
      ports.seq_in_valid = 1'b1;
      ports.seq_in_first = agent.tx_queue[0][16];
      ports.seq_in_data  = agent.tx_queue[0][15:0];
      if (ports.seq_in_ready === 1'b1) begin
        void'(agent.tx_queue.pop_front());
        agent.tx_accepted++;
      end
    end else begin
      ports.seq_in_valid = 1'b0;
      ports.seq_in_first = 1'($urandom);
      ports.seq_in_data  = 16'($urandom);
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic require_file(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      agent.fatal($sformatf("case file %s is missing", path));
    $fclose(descriptor);
  endtask

  task automatic load_case(string name);
    string       folder;
    logic [31:0] meta  [4];
    logic [31:0] script[SCRIPT_DEPTH];

    folder = {"tests/cases/", name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "adc.hex"});
    require_file({folder, "dec.hex"});
    require_file({folder, "eq.hex"});
    require_file({folder, "script.hex"});
    for (int i = 0; i < 4; i++)
      meta[i] = '0;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    $readmemh({folder, "meta.hex"},   meta);
    $readmemh({folder, "script.hex"}, script);
    agent.case_first  = int'(meta[0]);
    agent.case_length = int'(meta[1]);
    agent.case_flags  = meta[2];
    if (agent.case_length <= 0 || agent.case_length > CASE_DEPTH || agent.case_first < 0)
      agent.fatal($sformatf("case %s: bad first cycle %0d or length %0d", name, agent.case_first, agent.case_length));
    $readmemh({folder, "adc.hex"}, case_adc, 0, agent.case_length - 1);
    $readmemh({folder, "dec.hex"}, case_dec, 0, agent.case_length - 1);
    $readmemh({folder, "eq.hex"},  case_eq,  0, agent.case_length - 1);
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      agent.case_script.push_back(script[i]);
      if (script[i][31:28] == 4'h0)
        break;
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    string test_name;
    string case_name;
    int    seed;

    #0.001;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case_name = "";
    test_name = "";
    if ($value$plusargs("case=%s", case_name)) begin
      agent.run_name = {"case=", case_name};
      load_case(case_name);
    end else if ($value$plusargs("test=%s", test_name)) begin
      agent.run_name = {"test=", test_name};
    end

    // Initial reset
    ports.rst_core_n = 1'b0;
    ports.rst_seq_n  = 1'b0;
    agent.wait_seq(64);
    ports.rst_seq_n = 1'b1;
    @(negedge ports.clk_core);
    ports.rst_core_n = 1'b1;
    core_counting    = 1'b1;
    x_check_core     = 1'b1;
    x_check_seq      = 1'b1;

    if (agent.run_name == "") begin
      agent.fatal("no run given: +case=NAME or +test=NAME");
    end else if (case_name != "") begin
      agent.adc_mode    = ADC_CASE;
      agent.case_active = 1'b1;
      agent.run_case(case_name);
    end else begin
      agent.watchdog_cycles = 60000;
      agent.wait_ready();
      if (test_name == "table")
        agent.run_table();
      else if (test_name == "link")
        agent.run_link();
      else if (test_name == "resets")
        agent.run_resets();
      else if (test_name == "sequencer") begin
        agent.watchdog_cycles = 160000;
        agent.run_sequencer();
      end
      else if (test_name == "fifo_reset")
        agent.run_fifo_reset();
      else
        agent.fatal($sformatf("unknown run %s", test_name));
    end
    agent.finish_run();
  end

endmodule
