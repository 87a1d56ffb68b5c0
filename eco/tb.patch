diff -ru a/tb/cdr_top_runs.svh b/tb/cdr_top_runs.svh
--- a/tb/cdr_top_runs.svh
+++ b/tb/cdr_top_runs.svh
@@ -68,6 +68,11 @@
     watchdog_cycles = 9000;
     settle_lock(4'hF, 4000);
     calibrate();
+    begin
+      logic [31:0] control;
+      read(G_LOG_CTRL, control);
+      expect_value("workload LOG_CTRL, every channel selected", 32'hF1, control);
+    end
     targets = '{42, 2, 19, 35};
     for (int c = 0; c < 4; c++) begin
       kinds[c] = KIND_RANDOM;
@@ -532,18 +537,18 @@
 
     // an access right behind a posted log clear sees the cleared log
     @(htick);
-    ahb(1'b1, G_LOG_CTRL, 32'h3, 3'd2, value, resp, waits);
+    ahb(1'b1, G_LOG_CTRL, 32'hF3, 3'd2, value, resp, waits);
     ahb(1'b0, 16'h8000, 32'h0, 3'd2, value, resp, waits);
     expect_value("log record 0 right after a clear: response", RESP_OKAY, resp);
     expect_value("log record 0 right after a clear", 0, value);
     write(G_SCRATCH, 32'h0);
     @(htick);
-    ahb(1'b1, G_LOG_CTRL, 32'h3, 3'd2, value, resp, waits);
+    ahb(1'b1, G_LOG_CTRL, 32'hF3, 3'd2, value, resp, waits);
     ahb(1'b0, G_LOG_COUNT, 32'h0, 3'd2, value, resp, waits);
     expect_value("LOG_COUNT right after a clear", 0, value);
     @(htick);
-    ahb(1'b1, G_LOG_CTRL, 32'h2, 3'd2, value, resp, waits);
-    ahb(1'b1, G_LOG_CTRL, 32'h3, 3'd2, value, resp, waits);
+    ahb(1'b1, G_LOG_CTRL, 32'hF2, 3'd2, value, resp, waits);
+    ahb(1'b1, G_LOG_CTRL, 32'hF3, 3'd2, value, resp, waits);
     ahb(1'b0, G_LOG_CTRL, 32'h0, 3'd2, value, resp, waits);
     expect_value("LOG_CTRL bit 0 written right behind a clear", 1, value[0]);
   endtask
@@ -635,7 +640,7 @@
     end
 
     // clear, then a disabled log counts every record as lost
-    write(G_LOG_CTRL, 32'h2);
+    write(G_LOG_CTRL, 32'hF2);
     read(G_LOG_COUNT, count);
     expect_value("LOG_COUNT after the clear", 0, count);
     read(G_LOG_LOST, lost);
@@ -880,7 +885,7 @@
     read(G_ID, value);
     expect_value("ID", BLOCK_ID, value);
     read(G_LOG_CTRL, value);
-    expect_value("LOG_CTRL reset value", 1, value);
+    expect_value("LOG_CTRL reset value", 32'hF1, value);
     read(G_LOG_COUNT, value);
     expect_value("LOG_COUNT reset value", 0, value);
     read(G_LOG_LOST, value);
@@ -954,7 +959,7 @@
     @(htick);
     ahb(1'b1, G_SCRATCH, 32'h1357_9BDF, 3'd2, value, resp, waits);
     expect_value("SCRATCH write after an idle bus: wait states", 0, waits);
-    ahb(1'b1, G_LOG_CTRL, 32'h1, 3'd2, value, resp, waits);
+    ahb(1'b1, G_LOG_CTRL, 32'hF1, 3'd2, value, resp, waits);
     expect_value("LOG_CTRL write right behind it: response", RESP_OKAY, resp);
     read(G_SCRATCH, value);
     expect_value("SCRATCH after back-to-back writes", 32'h1357_9BDF, value);
@@ -968,13 +973,13 @@
     chained(1'b0, channel_address(2, R_MIN_CARE), 32'h21, RESP_OKAY, "channel read after its write");
     chained(1'b0, G_SCRATCH, 32'h600D_CAFE, RESP_OKAY, "global read after a channel read");
     chained(1'b0, 16'h8000, 32'h0, RESP_OKAY, "log read after a global read");
-    chained(1'b0, G_LOG_CTRL, 32'h1, RESP_OKAY, "global read after a log read");
+    chained(1'b0, G_LOG_CTRL, 32'hF1, RESP_OKAY, "global read after a log read");
     chained(1'b0, channel_address(1, R_CAP_DATA), 32'h0, RESP_ERROR, "CAP_DATA before capture");
     chained(1'b0, G_ID, BLOCK_ID, RESP_OKAY, "global read after an ERROR");
     chained(1'b1, G_ID, 32'h0, RESP_ERROR, "write to read-only ID");
     chained(1'b1, G_SCRATCH, 32'h0BAD_BEEF, RESP_OKAY, "write after an ERROR");
     chained(1'b0, channel_address(3, R_CTRL), 32'h0, RESP_OKAY, "channel read after a write");
-    chained(1'b1, G_LOG_CTRL, 32'h1, RESP_OKAY, "log control write after a channel read");
+    chained(1'b1, G_LOG_CTRL, 32'hF1, RESP_OKAY, "log control write after a channel read");
     chained(1'b0, 16'h8010, 32'h0, RESP_OKAY, "log read after a log control write");
     chained(1'b1, channel_address(2, R_MIN_CARE), 32'd32, RESP_OKAY, "channel write after a log read");
     chained(1'b0, G_SCRATCH, 32'h0BAD_BEEF, RESP_OKAY, "global read after a channel write");
@@ -1060,7 +1065,7 @@
     source_pause_cycles[2] = 150;
     source_gap_pct[3] = 40;
     words[0] = 600;
-    write(G_LOG_CTRL, 32'h3);
+    write(G_LOG_CTRL, 32'hF3);
     start_targeted(4'hF, kinds, targets, words, prefix, limit);
     pass_after_bit[0] = NEVER;
     pass_after_bit[1] = NEVER;
@@ -1372,6 +1377,680 @@
     end
   endtask
 
+  // CHANNEL SELECT (RELEASE 1.4)
+  record_t select_log [$];
+
+  function automatic logic [31:0] log_control(input logic [3:0] selected, input bit clear, input bit enable);
+    return {24'h0, selected, 2'b00, clear, enable};
+  endfunction
+
+  // TIMESTAMP in the lclk cycle that begins at lclk_out edge number edge_number
+  function automatic longint stamp_at(input longint edge_number);
+    return edge_number - timestamp_origin - 1;
+  endfunction
+
+  // Called at an hclk tick, like ahb. The data phase ends at lclk edge end_edge.
+  task automatic timed_access(input bit write_access, input logic [15:0] address, input logic [31:0] data,
+                              output logic [31:0] rdata, output int waits, output longint end_edge);
+    int resp;
+    ahb(write_access, address, data, 3'd2, rdata, resp, waits);
+    end_edge = lcount + 2;
+    if (resp != RESP_OKAY)
+      fail_check($sformatf("access to %04h: expected OKAY, seen %s", address, resp == RESP_ERROR ? "ERROR" : "no answer"));
+  endtask
+
+  // A LOG_CTRL write from an idle bus, at least five hclk cycles after any
+  // other log access, so that it takes no wait state.
+  task automatic select_write(input logic [31:0] data, output longint end_edge);
+    logic [31:0] unused;
+    int waits;
+    wait_hclk(5);
+    timed_access(1'b1, G_LOG_CTRL, data, unused, waits, end_edge);
+    expect_value($sformatf("LOG_CTRL write %s from an idle bus: wait states", hex(data)), 0, waits);
+  endtask
+
+  // every bit of a channel's device stream from device bit first on, for count bits, inverted
+  task automatic invert_device(input int c, input longint first, input longint count);
+    pattern_start[c] = idle_origin[c];
+    pattern_bits[c] = NEVER;
+    invert_from[c] = first - idle_origin[c];
+    invert_to[c] = first + count - idle_origin[c];
+    if (first < device_position(c) + 64)
+      fail_check($sformatf("ch%0d inversion placed at device bit %0d, but the device is already at %0d", c, first, device_position(c)));
+    invalidate(c);
+  endtask
+
+  task automatic wait_device(input int c, input longint position);
+    while (device_position(c) < position)
+      @(ltick);
+  endtask
+
+  // channel, index and stamp of records first to first + count - 1, and their
+  // bits when asked
+  task automatic read_log(input int first, input int count, input bit with_bits);
+    logic [31:0] word;
+    record_t record;
+    select_log.delete();
+    for (int r = first; r < first + count; r++) begin
+      read(16'h8000 + 16'(r) * 16'd16, word);
+      record.word0 = word;
+      record.index = word[23:0];
+      record.channel = word[25:24];
+      if (word[31:26] != 0)
+        fail_check($sformatf("log record %0d: unused bits set (%s)", r, hex(word)));
+      read(16'h8000 + 16'(r) * 16'd16 + 16'd12, word);
+      record.stamp = word;
+      if (with_bits) begin
+        read(16'h8000 + 16'(r) * 16'd16 + 16'd4, word);
+        record.received = word[15:0];
+        record.expected = word[31:16];
+        read(16'h8000 + 16'(r) * 16'd16 + 16'd8, word);
+        record.care = word[15:0];
+        expect_true($sformatf("log record %0d ch%0d: no mismatching bit (%s)", r, record.channel, hex(word)), (record.received ^ record.expected) != 0);
+        expect_value($sformatf("log record %0d ch%0d: care bits", r, record.channel), 16'hFFFF, word);
+      end
+      select_log.push_back(record);
+    end
+  endtask
+
+  task automatic read_counter(input int c, input int a, output longint value);
+    logic [31:0] word;
+    read_channel(c, a, word);
+    value = word;
+  endtask
+
+  // A channel that fails in every cycle and is never throttled presents a
+  // record in every cycle. Its records must be logged for every stamp from the
+  // first to the last, except those in the windows [from, to) in which it was
+  // deselected, with the index 16 higher for every stamp.
+  task automatic expect_windows(input int c, input longint window_from [$], input longint window_to [$], input string what);
+    bit     logged [longint];
+    longint first;
+    longint last;
+    longint base;
+    int     count;
+    first = NEVER;
+    last = -1;
+    base = 0;
+    count = 0;
+    foreach (select_log[r])
+      if (select_log[r].channel == c) begin
+        longint stamp;
+        stamp = select_log[r].stamp;
+        if (logged.exists(stamp))
+          fail_check($sformatf("%s ch%0d: two records stamped %0d", what, c, stamp));
+        logged[stamp] = 1'b1;
+        if (count == 0)
+          base = select_log[r].index - 16 * stamp;
+        else
+          expect_value($sformatf("%s ch%0d record stamped %0d: index against 16 a cycle", what, c, stamp), base + 16 * stamp, select_log[r].index);
+        count++;
+        if (stamp < first)
+          first = stamp;
+        if (stamp > last)
+          last = stamp;
+      end
+    note($sformatf("%s ch%0d: %0d records stamped %0d to %0d", what, c, count, first, last));
+    foreach (window_from[w]) begin
+      note($sformatf("%s ch%0d: deselected from stamp %0d to %0d", what, c, window_from[w], window_to[w] - 1));
+      expect_true($sformatf("%s ch%0d: window %0d to %0d lies within the records %0d to %0d", what, c, window_from[w], window_to[w], first, last),
+                  first < window_from[w] && last >= window_to[w]);
+    end
+    for (longint s = first; s <= last; s++) begin
+      bit deselected;
+      deselected = 1'b0;
+      foreach (window_from[w])
+        if (s >= window_from[w] && s < window_to[w])
+          deselected = 1'b1;
+      if (deselected && logged.exists(s))
+        fail_check($sformatf("%s ch%0d: record stamped %0d logged while its channel was deselected", what, c, s));
+      if (!deselected && !logged.exists(s))
+        fail_check($sformatf("%s ch%0d: no record stamped %0d while its channel was selected", what, c, s));
+    end
+  endtask
+
+  task automatic test_select();
+    logic [31:0] value;
+    logic [31:0] unused;
+    int     waits;
+    int     resp;
+    longint edge_at [6];
+    longint edge_clear;
+    longint count;
+    longint lost;
+    longint fails_before [4];
+    longint fails_after [4];
+    longint lost_before [4];
+    longint lost_after [4];
+    longint first;
+    longint dropped;
+    longint window_from [$];
+    longint window_to [$];
+    watchdog_cycles = 40000;
+
+    // reset value, and the bits that a read returns
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL reset value", 32'hF1, value);
+    write(G_LOG_CTRL, 32'hFFFF_FF5D);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL after writing 0xFFFFFF5D (bits 7:4 and 0 kept)", 32'h51, value);
+    write(G_LOG_CTRL, 32'h0000_00A2);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL after writing 0xA2", 32'hA0, value);
+    write(G_LOG_CTRL, 32'h3);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL after a release 1.3 clear (0x03)", 32'h01, value);
+    write(G_LOG_CTRL, 32'hF3);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL after writing 0xF3", 32'hF1, value);
+
+    for (int c = 0; c < 4; c++)
+      device_idle(c, IDLE_WORD, 11 * c);
+    start_all("select start");
+    wait_lock(4'hF, 4000);
+    traffic_check("select before the fails");
+    for (int c = 0; c < 4; c++)
+      fail_allowed[c] = 1'b1;
+
+    // ONE CHANNEL FAILING IN EVERY CYCLE, ZERO-WAIT AND HELD WRITES
+    // A write without wait states governs from the cycle that begins at E, a
+    // write held behind a fail log read from the cycle that begins one hclk
+    // cycle before E.
+    read_counter(1, R_FAIL_CYCLES, fails_before[1]);
+    select_write(32'hF3, edge_clear);
+    first = device_position(1) + 256;
+    invert_device(1, first, 16 * 280);
+    wait_device(1, first + 16 * 60);
+    select_write(log_control(4'b1101, 1'b0, 1'b1), edge_at[0]);
+    wait_lclk(24);
+    select_write(32'hF1, edge_at[1]);
+    wait_lclk(24);
+    wait_hclk(5);
+    ahb(1'b0, 16'h8000, 32'h0, 3'd2, value, resp, waits);
+    timed_access(1'b1, G_LOG_CTRL, log_control(4'b1101, 1'b0, 1'b1), unused, waits, edge_at[2]);
+    expect_value("LOG_CTRL write right behind a fail log read: wait states", 1, waits);
+    wait_lclk(24);
+    wait_hclk(5);
+    ahb(1'b0, 16'h8000, 32'h0, 3'd2, value, resp, waits);
+    timed_access(1'b1, G_LOG_CTRL, 32'hF1, unused, waits, edge_at[3]);
+    expect_value("LOG_CTRL write right behind a fail log read: wait states", 1, waits);
+    wait_device(1, first + 16 * 320);
+    read_counter(1, R_FAIL_CYCLES, fails_after[1]);
+    read_counter(1, R_LOST_RECORDS, lost);
+    expect_value("select ch1 failing alone: LOST_RECORDS", 0, lost);
+    window_from = '{stamp_at(edge_at[0]), stamp_at(edge_at[2] - 2)};
+    window_to = '{stamp_at(edge_at[1]), stamp_at(edge_at[3] - 2)};
+    dropped = (edge_at[1] - edge_at[0]) + (edge_at[3] - edge_at[2]);
+    read(G_LOG_LOST, value);
+    expect_value("select ch1 failing alone: LOG_LOST", 0, value);
+    read(G_LOG_COUNT, value);
+    count = value;
+    note($sformatf("select ch1: %0d failing half-words, %0d in the deselected windows, LOG_COUNT %0d",
+                   fails_after[1] - fails_before[1], dropped, count));
+    expect_value("select ch1: LOG_COUNT against FAIL_CYCLES less the records presented while deselected",
+                 fails_after[1] - fails_before[1] - dropped, count);
+    read_log(0, int'(count), 1'b0);
+    expect_windows(1, window_from, window_to, "select zero-wait and held writes");
+    foreach (select_log[r])
+      expect_value($sformatf("select zero-wait and held writes: log record %0d channel", r), 1, select_log[r].channel);
+
+    // HELD BEHIND A CLEAR, FOUR WAIT STATES
+    read_counter(2, R_FAIL_CYCLES, fails_before[2]);
+    first = device_position(2) + 256;
+    invert_device(2, first, 16 * 700);
+    wait_device(2, first + 16 * 60);
+    wait_hclk(5);
+    timed_access(1'b1, G_LOG_CTRL, 32'hF3, unused, waits, edge_clear);
+    expect_value("LOG_CTRL clear from an idle bus: wait states", 0, waits);
+    timed_access(1'b1, G_LOG_CTRL, log_control(4'b1011, 1'b0, 1'b1), unused, waits, edge_at[4]);
+    expect_value("LOG_CTRL write right behind a clear: wait states", 4, waits);
+    wait_lclk(30);
+    read(G_LOG_COUNT, value);
+    count = value;
+    read_log(0, int'(count), 1'b0);
+    begin
+      longint last;
+      last = -1;
+      foreach (select_log[r]) begin
+        expect_value($sformatf("select held behind a clear: log record %0d channel", r), 2, select_log[r].channel);
+        if (r > 0)
+          expect_value($sformatf("select held behind a clear: log record %0d stamp", r), select_log[r - 1].stamp + 1, select_log[r].stamp);
+        last = select_log[r].stamp;
+      end
+      note($sformatf("select ch2 deselected by a write held behind a clear: %0d records after the clear, last stamp %0d", count, last));
+      expect_value("select ch2 deselected by a held write: stamp of the last record logged (cycle -3)", stamp_at(edge_at[4] - 2) - 1, last);
+    end
+    wait_hclk(5);
+    timed_access(1'b1, G_LOG_CTRL, log_control(4'b1011, 1'b1, 1'b1), unused, waits, edge_clear);
+    timed_access(1'b1, G_LOG_CTRL, 32'hF1, unused, waits, edge_at[5]);
+    expect_value("LOG_CTRL write right behind a clear: wait states", 4, waits);
+    invert_to[2] = device_position(2) + 16 * 40 - idle_origin[2];
+    invalidate(2);
+    wait_device(2, device_position(2) + 16 * 80);
+    read(G_LOG_COUNT, value);
+    count = value;
+    read_log(0, int'(count), 1'b0);
+    note($sformatf("select ch2 selected again by a held write: %0d records", count));
+    foreach (select_log[r]) begin
+      expect_value($sformatf("select ch2 selected again: log record %0d channel", r), 2, select_log[r].channel);
+      expect_value($sformatf("select ch2 selected again: log record %0d stamp (from cycle -2 on)", r), stamp_at(edge_at[5] - 2) + r, select_log[r].stamp);
+    end
+    read_counter(2, R_LOST_RECORDS, lost);
+    expect_value("select ch2 failing alone: LOST_RECORDS", 0, lost);
+
+    // RECORDS IN THE QUEUES WHEN THEIR CHANNELS ARE DESELECTED
+    // A probe burst of three half-words on every channel gives each channel's
+    // stamps. A second burst D cycles later then ends just before a write that
+    // deselects every channel, while the writer still holds most of its records.
+    begin
+      longint probe;
+      longint shift;
+      longint count_probe;
+      longint stamp_first [4];
+      longint stamp_last [4];
+      longint records [4];
+      longint total;
+      longint last;
+      longint earliest;
+      longint target;
+      longint queued;
+      for (int c = 0; c < 4; c++)
+        read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+      select_write(32'hF3, edge_clear);
+      probe = device_position(0) + 256;
+      for (int c = 0; c < 4; c++)
+        invert_device(c, probe, 48);
+      wait_device(0, probe + 16 * 60);
+      read(G_LOG_COUNT, value);
+      count_probe = value;
+      read_log(0, int'(count_probe), 1'b1);
+      for (int c = 0; c < 4; c++) begin
+        stamp_first[c] = NEVER;
+        stamp_last[c] = -1;
+        records[c] = 0;
+      end
+      foreach (select_log[r]) begin
+        int c;
+        longint stamp;
+        c = select_log[r].channel;
+        stamp = select_log[r].stamp;
+        records[c]++;
+        if (stamp < stamp_first[c])
+          stamp_first[c] = stamp;
+        if (stamp > stamp_last[c])
+          stamp_last[c] = stamp;
+      end
+      last = -1;
+      total = 0;
+      for (int c = 0; c < 4; c++) begin
+        read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+        expect_value($sformatf("select probe burst ch%0d: records logged against FAIL_CYCLES", c), fails_after[c] - fails_before[c], records[c]);
+        expect_value($sformatf("select probe burst ch%0d: stamps one a cycle", c), records[c] - 1, stamp_last[c] - stamp_first[c]);
+        total += records[c];
+        fails_before[c] = fails_after[c];
+      end
+      shift = (device_position(0) - probe) / 16 + 32;
+      for (int c = 0; c < 4; c++) begin
+        invert_device(c, probe + 16 * shift, 48);
+        if (stamp_last[c] + shift > last)
+          last = stamp_last[c] + shift;
+      end
+      // the write's data phase ends at E = lcount + 4 when it starts at an hclk tick
+      target = last + timestamp_origin + 2;
+      @(htick);
+      while (lcount + 4 < target)
+        @(htick);
+      timed_access(1'b1, G_LOG_CTRL, log_control(4'b0000, 1'b0, 1'b1), unused, waits, edge_at[0]);
+      expect_value("LOG_CTRL write that deselects every channel after the burst: wait states", 0, waits);
+      wait_lclk(40);
+      select_write(32'hF1, edge_at[1]);
+      read(G_LOG_COUNT, value);
+      expect_value("select burst with every channel deselected after it: LOG_COUNT", count_probe + total, value);
+      read_log(int'(count_probe), int'(total), 1'b1);
+      earliest = NEVER;
+      for (int c = 0; c < 4; c++)
+        records[c] = 0;
+      foreach (select_log[r]) begin
+        int c;
+        c = select_log[r].channel;
+        expect_value($sformatf("select burst ch%0d record %0d: stamp against the probe burst plus %0d cycles", c, records[c], shift),
+                     stamp_first[c] + shift + records[c], select_log[r].stamp);
+        records[c]++;
+        if (longint'(select_log[r].stamp) < earliest)
+          earliest = select_log[r].stamp;
+      end
+      check_log_order(select_log, int'(count_probe), "select burst");
+      for (int c = 0; c < 4; c++) begin
+        read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+        expect_value($sformatf("select burst ch%0d: records logged against FAIL_CYCLES", c), fails_after[c] - fails_before[c], records[c]);
+        read_counter(c, R_LOST_RECORDS, lost);
+        expect_value($sformatf("select burst ch%0d: LOST_RECORDS", c), 0, lost);
+      end
+      // the writer takes one record a cycle, so at most stamp_at(E) - earliest were written before E
+      queued = total - (stamp_at(edge_at[0]) - earliest);
+      note($sformatf("select burst: %0d records stamped %0d to %0d, every channel deselected from stamp %0d, at least %0d still queued",
+                     total, earliest, last, stamp_at(edge_at[0]), queued));
+      expect_true($sformatf("select burst: the deselect governs from stamp %0d, after the burst's last record %0d", stamp_at(edge_at[0]), last),
+                  stamp_at(edge_at[0]) > last && stamp_at(edge_at[0]) <= last + 2);
+      expect_true($sformatf("select burst: %0d records still queued at the deselect, at least one needed", queued), queued >= 1);
+    end
+
+    // EVERY CHANNEL FAILING, EACH BIT CLEARED AND SET AGAIN
+    begin
+      longint stamp_off [4];
+      longint stamp_on [4];
+      longint lost_at [3];
+      longint logged [4];
+      longint widest_gap [4];
+      longint last_before [4];
+      for (int c = 0; c < 4; c++) begin
+        read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+        read_counter(c, R_LOST_RECORDS, lost_before[c]);
+      end
+      select_write(32'hF3, edge_clear);
+      first = device_position(0) + 256;
+      for (int c = 0; c < 4; c++)
+        invert_device(c, first, 16 * 450);
+      wait_device(0, first + 16 * 40);
+      for (int n = 0; n < 4; n++) begin
+        read_counter(n, R_LOST_RECORDS, lost_at[0]);
+        select_write(32'hF1 & ~(32'h10 << n), edge_at[0]);
+        while (lcount < edge_at[0] + 30)
+          @(ltick);
+        read_counter(n, R_LOST_RECORDS, lost_at[1]);
+        while (lcount < edge_at[0] + 46)
+          @(ltick);
+        read_counter(n, R_LOST_RECORDS, lost_at[2]);
+        select_write(32'hF1, edge_at[1]);
+        stamp_off[n] = stamp_at(edge_at[0]);
+        stamp_on[n] = stamp_at(edge_at[1]);
+        note($sformatf("select every channel failing: ch%0d LOST_RECORDS %0d before the deselect, %0d and %0d 30 and 46 cycles after it",
+                       n, lost_at[0], lost_at[1], lost_at[2]));
+        expect_value($sformatf("select every channel failing: ch%0d LOST_RECORDS once its queue has drained (deselected)", n), lost_at[1], lost_at[2]);
+        expect_true($sformatf("select every channel failing: ch%0d LOST_RECORDS grew by %0d while its queue drained, 40 at most", n, lost_at[1] - lost_at[0]),
+                    lost_at[1] - lost_at[0] <= 40);
+      end
+      wait_device(0, first + 16 * 490);
+      read(G_LOG_LOST, value);
+      expect_value("select every channel failing: LOG_LOST", 0, value);
+      read(G_LOG_COUNT, value);
+      count = value;
+      read_log(0, int'(count), 1'b0);
+      check_log_order(select_log, 0, "select every channel failing");
+      for (int c = 0; c < 4; c++) begin
+        bit on_found;
+        longint previous;
+        logged[c] = 0;
+        on_found = 1'b0;
+        widest_gap[c] = 0;
+        last_before[c] = -1;
+        previous = -1;
+        foreach (select_log[r])
+          if (select_log[r].channel == c) begin
+            longint stamp;
+            stamp = select_log[r].stamp;
+            logged[c]++;
+            if (stamp >= stamp_off[c] && stamp < stamp_on[c])
+              fail_check($sformatf("select every channel failing: ch%0d record stamped %0d logged while deselected (%0d to %0d)",
+                                   c, stamp, stamp_off[c], stamp_on[c] - 1));
+            if (stamp == stamp_on[c])
+              on_found = 1'b1;
+            if (stamp < stamp_off[c]) begin
+              last_before[c] = stamp;
+              if (previous >= 0 && stamp >= stamp_off[c] - 64 && stamp - previous > widest_gap[c])
+                widest_gap[c] = stamp - previous;
+            end
+            previous = stamp;
+          end
+        // the other channels go on being logged while one is deselected
+        for (int k = 0; k < 4; k++)
+          if (k != c) begin
+            bit seen;
+            seen = 1'b0;
+            foreach (select_log[r])
+              if (select_log[r].channel == k && select_log[r].stamp >= stamp_off[c] && select_log[r].stamp < stamp_on[c])
+                seen = 1'b1;
+            expect_true($sformatf("select every channel failing: ch%0d logged while ch%0d was deselected", k, c), seen);
+          end
+        read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+        read_counter(c, R_LOST_RECORDS, lost_after[c]);
+        dropped = fails_after[c] - fails_before[c] - (lost_after[c] - lost_before[c]) - logged[c];
+        note($sformatf("select every channel failing: ch%0d %0d failing half-words, %0d lost at the partition, %0d logged, %0d dropped as deselected in %0d cycles from stamp %0d; last record before them stamped %0d, widest gap in the 64 cycles before %0d",
+                       c, fails_after[c] - fails_before[c], lost_after[c] - lost_before[c], logged[c], dropped, stamp_on[c] - stamp_off[c],
+                       stamp_off[c], last_before[c], widest_gap[c]));
+        expect_true($sformatf("select every channel failing: ch%0d record stamped %0d, the first cycle governed by the write that selects it again", c, stamp_on[c]), on_found);
+        expect_true($sformatf("select every channel failing: ch%0d %0d records dropped as deselected, against a window of %0d cycles less 40 at most of throttle",
+                              c, dropped, stamp_on[c] - stamp_off[c]),
+                    dropped <= stamp_on[c] - stamp_off[c] && dropped >= stamp_on[c] - stamp_off[c] - 40);
+        // records queued when the bit was cleared are still written, so the
+        // channel's records run up to the write with no gap wider than the throttle's
+        expect_true($sformatf("select every channel failing: ch%0d last record before the deselect stamped %0d, within 16 cycles of %0d",
+                              c, last_before[c], stamp_off[c]), last_before[c] >= stamp_off[c] - 16);
+        expect_true($sformatf("select every channel failing: ch%0d widest gap %0d before the deselect, 16 at most", c, widest_gap[c]), widest_gap[c] <= 16);
+      end
+    end
+
+    // A DISABLED LOG COUNTS ONLY THE RECORDS OF SELECTED CHANNELS IN LOG_LOST
+    begin
+      longint expected_lost;
+      select_write(32'hF3, edge_clear);
+      select_write(log_control(4'b0101, 1'b0, 1'b0), edge_at[0]);
+      read(G_LOG_CTRL, value);
+      expect_value("LOG_CTRL with the log disabled and ch0 and ch2 selected", 32'h50, value);
+      for (int c = 0; c < 4; c++) begin
+        read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+        read_counter(c, R_LOST_RECORDS, lost_before[c]);
+      end
+      first = device_position(0) + 256;
+      for (int c = 0; c < 4; c++)
+        invert_device(c, first + 16 * 20 * c, 48);
+      wait_device(0, first + 16 * 140);
+      expected_lost = 0;
+      for (int c = 0; c < 4; c++) begin
+        read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+        if (c == 0 || c == 2)
+          expected_lost += fails_after[c] - fails_before[c];
+        read_counter(c, R_LOST_RECORDS, lost);
+        expect_value($sformatf("select disabled log ch%0d: records lost at the partition", c), 0, lost - lost_before[c]);
+      end
+      read(G_LOG_LOST, value);
+      expect_value("select disabled log: LOG_LOST against the failing half-words of ch0 and ch2", expected_lost, value);
+      read(G_LOG_COUNT, value);
+      expect_value("select disabled log: LOG_COUNT", 0, value);
+      write(G_LOG_CTRL, 32'hF3);
+    end
+  endtask
+
+  // CHANNEL SELECT ACROSS EACH RESET
+  task automatic test_select_resets();
+    logic [31:0] value;
+    logic [31:0] unused;
+    int     waits;
+    int     resp;
+    longint edge_at [2];
+    longint edge_clear;
+    longint count;
+    longint lost;
+    longint first;
+    longint fails_before [4];
+    longint fails_after [4];
+    longint h_first;
+    watchdog_cycles = 30000;
+    for (int c = 0; c < 4; c++)
+      device_idle(c, IDLE_WORD, 11 * c);
+    start_all("select resets start");
+    wait_lock(4'hF, 4000);
+    traffic_check("select resets before the fails");
+    for (int c = 0; c < 4; c++)
+      fail_allowed[c] = 1'b1;
+
+    // hresetn with ch1 deselected and failing in every cycle. H0 is the hclk
+    // edge that first samples it low, and from H2 on every bit is 1.
+    select_write(32'hF3, edge_clear);
+    select_write(log_control(4'b1101, 1'b0, 1'b1), edge_at[0]);
+    first = device_position(1) + 256;
+    invert_device(1, first, 16 * 2000);
+    wait_device(1, first + 16 * 60);
+    for (int c = 0; c < 4; c++)
+      clear_allowed[c] = 1'b1;
+    @(htick);
+    hresetn = 1'b0;
+    h_first = lcount + 2;
+    for (int c = 0; c < 4; c++)
+      source_run[c] = 1'b0;
+    wait_hclk(6);
+    hresetn = 1'b1;
+    ahb(1'b0, G_LOG_CTRL, 32'h0, 3'd2, value, resp, waits);
+    expect_value("LOG_CTRL read in the first cycle after hresetn: response", RESP_OKAY, resp);
+    expect_value("LOG_CTRL read in the first cycle after hresetn", 32'hF1, value);
+    wait_lclk(40);
+    for (int c = 0; c < 4; c++)
+      expect_channel(c, R_CTRL, "CTRL after hresetn", 32'h0);
+    read(G_LOG_LOST, value);
+    expect_value("select hresetn: LOG_LOST", 0, value);
+    read(G_LOG_COUNT, value);
+    count = value;
+    read_log(0, int'(count), 1'b1);
+    note($sformatf("select hresetn: ch1 deselected, %0d records logged from H2 on (H0 at lclk edge %0d)", count, h_first));
+    expect_true("select hresetn: ch1 records presented from H2 on are logged, at least one expected", count >= 1);
+    foreach (select_log[r]) begin
+      expect_value($sformatf("select hresetn: log record %0d channel", r), 1, select_log[r].channel);
+      expect_value($sformatf("select hresetn: log record %0d stamp (from the cycle that begins at H2)", r), stamp_at(h_first + 4) + r, select_log[r].stamp);
+    end
+    invert_from[1] = NEVER;
+    invert_to[1] = NEVER;
+    invalidate(1);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL after hresetn, before any write", 32'hF1, value);
+
+    // a LOG_CTRL write in the first cycle after hresetn ends
+    @(htick);
+    hresetn = 1'b0;
+    wait_hclk(4);
+    hresetn = 1'b1;
+    timed_access(1'b1, G_LOG_CTRL, log_control(4'b1011, 1'b1, 1'b1), unused, waits, edge_at[0]);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL written in the first cycle after hresetn", 32'hB1, value);
+    start_all("select after hresetn");
+    wait_lock(4'hF, 4000);
+    traffic_check("select after hresetn");
+    read(G_LOG_COUNT, value);
+    expect_value("select after hresetn: LOG_COUNT after the clear written in its first cycle", 0, value);
+    for (int c = 0; c < 4; c++)
+      read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+    first = device_position(0) + 256;
+    invert_device(0, first, 48);
+    invert_device(2, first + 16 * 20, 48);
+    wait_device(0, first + 16 * 80);
+    for (int c = 0; c < 4; c += 2)
+      read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+    read(G_LOG_COUNT, value);
+    count = value;
+    expect_value("select after hresetn: LOG_COUNT against ch0's failing half-words (ch2 deselected)", fails_after[0] - fails_before[0], count);
+    expect_true("select after hresetn: ch2 failed", fails_after[2] > fails_before[2]);
+    read_log(0, int'(count), 1'b1);
+    foreach (select_log[r])
+      expect_value($sformatf("select after hresetn: log record %0d channel", r), 0, select_log[r].channel);
+
+    // lrst_n with ch2 deselected: the bits stay, the queues and TIMESTAMP start again
+    for (int c = 0; c < 4; c++) begin
+      clear_allowed[c] = 1'b1;
+      lock_hold[c] = 1'b0;
+    end
+    @(htick);
+    lrst_n = 1'b0;
+    for (int c = 0; c < 4; c++)
+      source_restart[c] = 1'b1;
+    wait_lclk(12);
+    lrst_n = 1'b1;
+    timed_access(1'b0, G_TIMESTAMP, 32'h0, value, waits, edge_at[0]);
+    note($sformatf("select lrst_n: L0 at lclk edge %0d, TIMESTAMP %0d at the first read, its data phase ending at edge %0d",
+                   timestamp_origin, value, edge_at[0]));
+    expect_value("TIMESTAMP at the first read after lrst_n (cycle that ends one hclk cycle before E)", stamp_at(edge_at[0] - 3), value);
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL after lrst_n (kept)", 32'hB1, value);
+    read(G_LOG_COUNT, value);
+    expect_value("LOG_COUNT after lrst_n", 0, value);
+    // The channels start again and must lock, take eight words and search, so
+    // their first records come well after lrst_n ends. The nearest case is the
+    // first record of the restarted compare, with ch2 deselected.
+    wait_status(4'b0101, ST_ALIGNED, 3000, "select after lrst_n ALIGNED");
+    note($sformatf("select after lrst_n: ch0 and ch2 aligned %0d lclk cycles after L0", lcount - timestamp_origin));
+    for (int c = 0; c < 4; c++)
+      read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+    first = device_position(0) + 96;
+    invert_device(0, first, 16 * 40);
+    invert_device(2, first, 16 * 40);
+    wait_device(0, first + 16 * 100);
+    for (int c = 0; c < 4; c += 2)
+      read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+    read(G_LOG_COUNT, value);
+    count = value;
+    expect_value("select after lrst_n: LOG_COUNT against ch0's failing half-words (ch2 deselected)", fails_after[0] - fails_before[0], count);
+    expect_true("select after lrst_n: ch2 failed", fails_after[2] > fails_before[2]);
+    read(G_LOG_LOST, value);
+    expect_value("select after lrst_n: LOG_LOST", 0, value);
+    read_log(0, int'(count), 1'b1);
+    foreach (select_log[r]) begin
+      expect_value($sformatf("select after lrst_n: log record %0d channel", r), 0, select_log[r].channel);
+      if (r > 0)
+        expect_value($sformatf("select after lrst_n: log record %0d stamp", r), select_log[r - 1].stamp + 1, select_log[r].stamp);
+    end
+    read_counter(2, R_LOST_RECORDS, lost);
+    expect_value("select after lrst_n: ch2 LOST_RECORDS", 0, lost);
+
+    // wrst_n with ch0 alone selected, ch0 and ch2 failing through it
+    wait_lock(4'hF, 4000);
+    for (int c = 0; c < 4; c++)
+      read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+    select_write(log_control(4'b0001, 1'b1, 1'b1), edge_clear);
+    first = device_position(0) + 256;
+    invert_device(0, first, 16 * 200);
+    invert_device(2, first, 16 * 200);
+    wait_device(0, first + 16 * 60);
+    @(wtick);
+    wrst_n = 1'b0;
+    repeat (8) @(wtick);
+    wrst_n = 1'b1;
+    read(G_LOG_CTRL, value);
+    expect_value("LOG_CTRL right after wrst_n (kept)", 32'h11, value);
+    // The reset can leave the channels out of phase with the idle word, so they
+    // are stopped before the counters are compared with the log.
+    wait_device(0, first + 16 * 260);
+    for (int c = 0; c < 4; c++)
+      write_channel(c, R_CTRL, 32'h0);
+    wait_lclk(40);
+    for (int c = 0; c < 4; c += 2)
+      read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+    read_counter(0, R_LOST_RECORDS, lost);
+    expect_value("select wrst_n: ch0 LOST_RECORDS", 0, lost);
+    read(G_LOG_COUNT, value);
+    count = value;
+    note($sformatf("select wrst_n: ch0 %0d failing half-words, ch2 %0d, LOG_COUNT %0d",
+                   fails_after[0] - fails_before[0], fails_after[2] - fails_before[2], count));
+    expect_value("select wrst_n: LOG_COUNT against ch0's failing half-words (ch2 deselected)", fails_after[0] - fails_before[0], count);
+    read(G_LOG_LOST, value);
+    expect_value("select wrst_n: LOG_LOST", 0, value);
+    read_log(0, int'(count), 1'b0);
+    foreach (select_log[r])
+      expect_value($sformatf("select wrst_n: log record %0d channel", r), 0, select_log[r].channel);
+
+    // div_rst_n puts the hclk domain in reset, so every bit is 1 after it
+    for (int c = 0; c < 4; c++) begin
+      clear_allowed[c] = 1'b1;
+      lock_hold[c] = 1'b0;
+    end
+    @(htick);
+    div_rst_n = 1'b0;
+    repeat (12) @(wtick);
+    div_rst_n = 1'b1;
+    for (int c = 0; c < 4; c++)
+      source_restart[c] = 1'b1;
+    ahb(1'b0, G_LOG_CTRL, 32'h0, 3'd2, value, resp, waits);
+    expect_value("LOG_CTRL read in the first cycle after div_rst_n: response", RESP_OKAY, resp);
+    expect_value("LOG_CTRL read in the first cycle after div_rst_n", 32'hF1, value);
+  endtask
+
   task automatic run_test();
     // the dead channel never sees a transition, from the first word on
     if (test_name == "dead") begin
@@ -1390,6 +2069,8 @@
       "pattern":  test_pattern();
       "resets":   test_resets();
       "offsets":  test_offsets();
+      "select":   test_select();
+      "select_resets": test_select_resets();
       default:    fail_check($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ru a/tb/cdr_top_tb.sv b/tb/cdr_top_tb.sv
--- a/tb/cdr_top_tb.sv
+++ b/tb/cdr_top_tb.sv
@@ -156,6 +156,8 @@
   bit clock_restart = 1'b1;
   bit clocks_reset = 1'b0;       // div_rst_n has stopped the clocks once
   bit flags_reset = 1'b0;        // lrst_n has cleared the flags once
+  longint timestamp_origin = -1; // L0, the first lclk_out edge that samples lrst_n high
+  bit     lrst_sampled = 1'b0;
 
   // COMPARATOR WORD GENERATOR
   longint unsigned accumulator [4];
@@ -405,6 +407,7 @@
     if (!div_rst_n || (div_low_edges > 0 && div_low_edges < 3)) begin
       div_low_edges++;
       clock_restart = 1'b1;
+      timestamp_origin = -1;
       lclk_since_release = 0;
       hclk_since_release = 0;
     end else begin
@@ -513,6 +516,9 @@
       fail_check($sformatf("flags lock %b pass %b fail %b while lrst_n low", flag_lock, flag_pass, flag_fail));
     if (!lrst_n || div_low_edges > 0 || lclk_since_release < 2)
       loop_reset_cycle = lcount;
+    if (lrst_n && !lrst_sampled)
+      timestamp_origin = lcount;
+    lrst_sampled = lrst_n;
 
     // pattern sources
     for (int c = 0; c < 4; c++) begin
@@ -1222,7 +1228,7 @@
       configure(c, 96, 32, 32'h10000, 128);
       limit[c] = 96;
     end
-    write(G_LOG_CTRL, 32'h3);
+    write(G_LOG_CTRL, 32'hF3);
     start_channels(4'hF, limit, release_cycle);
     release_position_cal = release_position;
     error_position = release_position + 1500;
@@ -1277,7 +1283,7 @@
       error_device.delete(4 * error_position + c);
       invalidate(c);
     end
-    write(G_LOG_CTRL, 32'h3);
+    write(G_LOG_CTRL, 32'hF3);
   endtask
 
   // start channels on patterns placed at target offsets, from the calibration
