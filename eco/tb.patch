--- a/tb/cdr_top_runs.svh
+++ b/tb/cdr_top_runs.svh
@@ -1539,7 +1539,7 @@
     expect_value("LOG_CTRL after writing 0xA2", 32'hA0, value);
     write(G_LOG_CTRL, 32'h3);
     read(G_LOG_CTRL, value);
-    expect_value("LOG_CTRL after a release 1.3 clear (0x03)", 32'h01, value);
+    expect_value("LOG_CTRL after a release 1.3 clear (0x03, select kept)", 32'hA1, value);
     write(G_LOG_CTRL, 32'hF3);
     read(G_LOG_CTRL, value);
     expect_value("LOG_CTRL after writing 0xF3", 32'hF1, value);
@@ -1640,8 +1640,10 @@
 
     // RECORDS IN THE QUEUES WHEN THEIR CHANNELS ARE DESELECTED
     // A probe burst of three half-words on every channel gives each channel's
-    // stamps. A second burst D cycles later then ends just before a write that
-    // deselects every channel, while the writer still holds most of its records.
+    // stamps. A second burst on ch1 to ch3 D cycles later then ends just
+    // before a write that leaves only ch0 selected, while the writer still
+    // holds most of its records. A write cannot deselect every channel with the
+    // log enabled, so ch0 stays selected and takes no part in the second burst.
     begin
       longint probe;
       longint shift;
@@ -1686,11 +1688,12 @@
         read_counter(c, R_FAIL_CYCLES, fails_after[c]);
         expect_value($sformatf("select probe burst ch%0d: records logged against FAIL_CYCLES", c), fails_after[c] - fails_before[c], records[c]);
         expect_value($sformatf("select probe burst ch%0d: stamps one a cycle", c), records[c] - 1, stamp_last[c] - stamp_first[c]);
-        total += records[c];
+        if (c > 0)
+          total += records[c];
         fails_before[c] = fails_after[c];
       end
       shift = (device_position(0) - probe) / 16 + 32;
-      for (int c = 0; c < 4; c++) begin
+      for (int c = 1; c < 4; c++) begin
         invert_device(c, probe + 16 * shift, 48);
         if (stamp_last[c] + shift > last)
           last = stamp_last[c] + shift;
@@ -1700,12 +1703,12 @@
       @(htick);
       while (lcount + 4 < target)
         @(htick);
-      timed_access(1'b1, G_LOG_CTRL, log_control(4'b0000, 1'b0, 1'b1), unused, waits, edge_at[0]);
-      expect_value("LOG_CTRL write that deselects every channel after the burst: wait states", 0, waits);
+      timed_access(1'b1, G_LOG_CTRL, log_control(4'b0001, 1'b0, 1'b1), unused, waits, edge_at[0]);
+      expect_value("LOG_CTRL write that deselects ch1 to ch3 after the burst: wait states", 0, waits);
       wait_lclk(40);
       select_write(32'hF1, edge_at[1]);
       read(G_LOG_COUNT, value);
-      expect_value("select burst with every channel deselected after it: LOG_COUNT", count_probe + total, value);
+      expect_value("select burst with ch1 to ch3 deselected after it: LOG_COUNT", count_probe + total, value);
       read_log(int'(count_probe), int'(total), 1'b1);
       earliest = NEVER;
       for (int c = 0; c < 4; c++)
@@ -1728,7 +1731,7 @@
       end
       // the writer takes one record a cycle, so at most stamp_at(E) - earliest were written before E
       queued = total - (stamp_at(edge_at[0]) - earliest);
-      note($sformatf("select burst: %0d records stamped %0d to %0d, every channel deselected from stamp %0d, at least %0d still queued",
+      note($sformatf("select burst: %0d records stamped %0d to %0d, ch1 to ch3 deselected from stamp %0d, at least %0d still queued",
                      total, earliest, last, stamp_at(edge_at[0]), queued));
       expect_true($sformatf("select burst: the deselect governs from stamp %0d, after the burst's last record %0d", stamp_at(edge_at[0]), last),
                   stamp_at(edge_at[0]) > last && stamp_at(edge_at[0]) <= last + 2);
@@ -2051,6 +2054,375 @@
     expect_value("LOG_CTRL read in the first cycle after div_rst_n", 32'hF1, value);
   endtask
 
+  // SELECT KEPT BY WRITES WITH BITS 7:4 ZERO (RELEASE 1.6)
+  task automatic expect_log_control(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    read(G_LOG_CTRL, value);
+    expect_value($sformatf("LOG_CTRL %s", what), expected, value);
+  endtask
+
+  // A burst of three or four failing half-words on each channel of the mask,
+  // 20 cycles apart. failed[c] is the rise of each channel's FAIL_CYCLES.
+  task automatic fail_bursts(input logic [3:0] mask, input string what, output longint failed [4]);
+    longint fails_start [4];
+    longint lost_before [4];
+    longint lost;
+    longint first;
+    for (int c = 0; c < 4; c++) begin
+      read_counter(c, R_FAIL_CYCLES, fails_start[c]);
+      read_counter(c, R_LOST_RECORDS, lost_before[c]);
+    end
+    first = device_position(0) + 256;
+    for (int c = 0; c < 4; c++)
+      if (mask[c])
+        invert_device(c, first + 16 * 20 * c, 48);
+    wait_device(0, first + 16 * 140);
+    for (int c = 0; c < 4; c++) begin
+      read_counter(c, R_FAIL_CYCLES, failed[c]);
+      failed[c] = failed[c] - fails_start[c];
+      read_counter(c, R_LOST_RECORDS, lost);
+      expect_value($sformatf("%s ch%0d: records lost at the partition", what, c), 0, lost - lost_before[c]);
+      expect_true($sformatf("%s ch%0d: %0d failing half-words, %s expected", what, c, failed[c], mask[c] ? "some" : "none"),
+                  mask[c] ? failed[c] > 0 : failed[c] == 0);
+    end
+  endtask
+
+  // Log records from first on: one for every failing half-word of the
+  // channels in the mask, and none of another channel.
+  task automatic expect_logged(input logic [3:0] mask, input longint failed [4], input int first, input string what);
+    logic [31:0] value;
+    longint expected;
+    longint records [4];
+    expected = 0;
+    for (int c = 0; c < 4; c++) begin
+      records[c] = 0;
+      if (mask[c])
+        expected += failed[c];
+    end
+    read(G_LOG_COUNT, value);
+    expect_value($sformatf("%s: LOG_COUNT against the failing half-words of channels %b", what, mask), first + expected, value);
+    read_log(first, (int'(value) > first) ? int'(value) - first : 0, 1'b1);
+    foreach (select_log[r]) begin
+      int c;
+      c = select_log[r].channel;
+      records[c]++;
+      expect_true($sformatf("%s: log record %0d of ch%0d, which is not selected", what, first + r, c), mask[c]);
+    end
+    for (int c = 0; c < 4; c++)
+      if (mask[c])
+        expect_value($sformatf("%s ch%0d: records logged against FAIL_CYCLES", what, c), failed[c], records[c]);
+    check_log_order(select_log, first, what);
+  endtask
+
+  task automatic test_select_zero();
+    logic [31:0] value;
+    logic [31:0] unused;
+    int     waits;
+    int     resp;
+    longint edge_at [6];
+    longint edge_clear;
+    longint first;
+    longint count;
+    longint lost;
+    longint failed [4];
+    longint fails_before [4];
+    longint fails_after [4];
+    longint lost_before [4];
+    longint window_from [$];
+    longint window_to [$];
+    if (watchdog_cycles < lcount + 20000)
+      watchdog_cycles = lcount + 20000;
+
+    // A select written before hresetn, which sets every bit in mid-traffic
+    for (int c = 0; c < 4; c++)
+      device_idle(c, IDLE_WORD, 11 * c);
+    start_all("zero select start");
+    wait_lock(4'hF, 4000);
+    traffic_check("zero select before hresetn");
+    select_write(32'h21, edge_at[0]);
+    expect_log_control(32'h21, "after 0x21");
+    for (int c = 0; c < 4; c++)
+      clear_allowed[c] = 1'b1;
+    @(htick);
+    hresetn = 1'b0;
+    for (int c = 0; c < 4; c++)
+      source_run[c] = 1'b0;
+    wait_hclk(6);
+    hresetn = 1'b1;
+    expect_log_control(32'hF1, "after hresetn");
+
+    // RELEASE 1.3 SOFTWARE: 0x01, THEN 0x03 IN MID-TRAFFIC
+    select_write(32'h01, edge_at[0]);
+    expect_log_control(32'hF1, "after 0x01 (every channel still selected)");
+    start_all("zero select after hresetn");
+    traffic_check("zero select after hresetn");
+    for (int c = 0; c < 4; c++)
+      fail_allowed[c] = 1'b1;
+    fail_bursts(4'hF, "release 1.3 enable", failed);
+    expect_logged(4'hF, failed, 0, "release 1.3 enable (0x01)");
+    read(G_LOG_LOST, value);
+    expect_value("release 1.3 enable: LOG_LOST", 0, value);
+
+    // ch2 fails in every cycle through the clear. Its first record gives the
+    // stamp of its first failing half-word, and every record presented from the
+    // cycle that begins at E on must be in the cleared log.
+    begin
+      longint first_stamp;
+      longint logged;
+      longint stamp_first;
+      longint stamp_last;
+      longint count_before;
+      longint burst_failed;
+      read(G_LOG_COUNT, value);
+      count_before = value;
+      read_counter(2, R_FAIL_CYCLES, fails_before[2]);
+      first = device_position(2) + 256;
+      invert_device(2, first, 16 * 160);
+      wait_device(2, first + 16 * 60);
+      first_stamp = -1;
+      read(G_LOG_COUNT, value);
+      if (value > count_before) begin
+        read_log(int'(count_before), 1, 1'b1);
+        first_stamp = select_log[0].stamp;
+        expect_value("release 1.3 clear: first ch2 record after the bursts, channel", 2, select_log[0].channel);
+      end else
+        fail_check("release 1.3 clear: no ch2 record logged before the clear");
+      select_write(32'h03, edge_clear);
+      expect_log_control(32'hF1, "after 0x03 in mid-traffic (every channel still selected)");
+      wait_device(2, first + 16 * 200);
+      read_counter(2, R_FAIL_CYCLES, fails_after[2]);
+      fail_bursts(4'b1011, "release 1.3 clear", failed);
+      read(G_LOG_LOST, value);
+      expect_value("release 1.3 clear: LOG_LOST", 0, value);
+      read(G_LOG_COUNT, value);
+      count = value;
+      read_log(0, int'(count), 1'b1);
+      check_log_order(select_log, 0, "release 1.3 clear");
+      window_from.delete();
+      window_to.delete();
+      expect_windows(2, window_from, window_to, "release 1.3 clear");
+      logged = 0;
+      stamp_first = NEVER;
+      stamp_last = -1;
+      foreach (select_log[r])
+        if (select_log[r].channel == 2) begin
+          longint stamp;
+          stamp = select_log[r].stamp;
+          logged++;
+          if (stamp < stamp_first)
+            stamp_first = stamp;
+          if (stamp > stamp_last)
+            stamp_last = stamp;
+        end
+      note($sformatf("release 1.3 clear: ch2 failed from stamp %0d for %0d half-words, %0d logged after the clear from stamp %0d, E at stamp %0d",
+                     first_stamp, fails_after[2] - fails_before[2], logged, stamp_first, stamp_at(edge_clear)));
+      if (logged == 0)
+        fail_check("release 1.3 clear: no ch2 record logged after the clear");
+      else begin
+        expect_true($sformatf("release 1.3 clear: ch2 records from stamp %0d on, the first cycle after the clear (%0d) included",
+                              stamp_first, stamp_at(edge_clear)), stamp_first <= stamp_at(edge_clear));
+        if (first_stamp >= 0)
+          expect_value("release 1.3 clear: stamp of ch2's last record against its first failing half-word and FAIL_CYCLES",
+                       first_stamp + fails_after[2] - fails_before[2] - 1, stamp_last);
+      end
+      burst_failed = failed[0] + failed[1] + failed[3];
+      expect_value("release 1.3 clear: LOG_COUNT against ch2's records after the clear and the bursts of ch0, ch1 and ch3",
+                   logged + burst_failed, count);
+    end
+
+    // ONE CHANNEL SELECTED, THEN 0x03
+    select_write(32'h21, edge_at[0]);
+    expect_log_control(32'h21, "after 0x21");
+    select_write(32'h03, edge_clear);
+    expect_log_control(32'h21, "after 0x21 then 0x03 (ch1 kept alone)");
+    read(G_LOG_COUNT, value);
+    expect_value("LOG_COUNT after 0x03", 0, value);
+    fail_bursts(4'hF, "ch1 selected", failed);
+    expect_logged(4'b0010, failed, 0, "ch1 selected, then 0x03");
+    read(G_LOG_LOST, value);
+    expect_value("ch1 selected, then 0x03: LOG_LOST", 0, value);
+
+    // FIRST GOVERNED CYCLE OF ZERO-SELECT WRITES
+    // ch1 and ch3 fail in every cycle, with ch1 alone selected. Writes of 0x00
+    // and 0x01, without and with a wait state, leave the select as it stood,
+    // so every record of ch1 enters its queue and is either logged or counted
+    // in LOG_LOST, and ch3 is counted nowhere. Bit 0 acts on a record when
+    // the writer takes it, one to a few cycles after it is presented, so the
+    // gaps that 0x00 leaves in ch1's stamps are placed within eight cycles
+    // before the governed cycles. A write of 0x01 while the log is enabled
+    // leaves no gap, and the record of its first governed cycle is logged.
+    select_write(32'h03, edge_clear);
+    expect_log_control(32'h21, "after 0x03 (ch1 kept alone)");
+    for (int c = 0; c < 4; c++) begin
+      read_counter(c, R_FAIL_CYCLES, fails_before[c]);
+      read_counter(c, R_LOST_RECORDS, lost_before[c]);
+    end
+    first = device_position(1) + 256;
+    invert_device(1, first, 16 * 340);
+    invert_device(3, first, 16 * 340);
+    wait_device(1, first + 16 * 40);
+    select_write(32'h00, edge_at[0]);
+    expect_log_control(32'h20, "after 0x00 without wait states");
+    wait_lclk(16);
+    select_write(32'h01, edge_at[1]);
+    expect_log_control(32'h21, "after 0x01 without wait states");
+    wait_lclk(16);
+    wait_hclk(5);
+    ahb(1'b0, 16'h8000, 32'h0, 3'd2, value, resp, waits);
+    timed_access(1'b1, G_LOG_CTRL, 32'h00, unused, waits, edge_at[2]);
+    expect_value("LOG_CTRL write of 0x00 right behind a fail log read: wait states", 1, waits);
+    expect_log_control(32'h20, "after 0x00 with a wait state");
+    wait_lclk(16);
+    wait_hclk(5);
+    ahb(1'b0, 16'h8000, 32'h0, 3'd2, value, resp, waits);
+    timed_access(1'b1, G_LOG_CTRL, 32'h01, unused, waits, edge_at[3]);
+    expect_value("LOG_CTRL write of 0x01 right behind a fail log read: wait states", 1, waits);
+    expect_log_control(32'h21, "after 0x01 with a wait state");
+    wait_lclk(16);
+    select_write(32'h01, edge_at[4]);
+    expect_log_control(32'h21, "after 0x01 with the log enabled, without wait states");
+    wait_lclk(16);
+    wait_hclk(5);
+    ahb(1'b0, 16'h8000, 32'h0, 3'd2, value, resp, waits);
+    timed_access(1'b1, G_LOG_CTRL, 32'h01, unused, waits, edge_at[5]);
+    expect_value("LOG_CTRL write of 0x01 right behind a fail log read: wait states", 1, waits);
+    expect_log_control(32'h21, "after 0x01 with the log enabled, with a wait state");
+    wait_device(1, first + 16 * 380);
+    for (int c = 0; c < 4; c++) begin
+      read_counter(c, R_FAIL_CYCLES, fails_after[c]);
+      read_counter(c, R_LOST_RECORDS, lost);
+      expect_value($sformatf("zero select governed cycles ch%0d: records lost at the partition", c), lost_before[c], lost);
+    end
+    expect_true("zero select governed cycles: ch3 failed", fails_after[3] > fails_before[3]);
+    read(G_LOG_LOST, value);
+    lost = value;
+    read(G_LOG_COUNT, value);
+    count = value;
+    note($sformatf("zero select governed cycles: ch1 %0d failing half-words, LOG_COUNT %0d, LOG_LOST %0d", fails_after[1] - fails_before[1], count, lost));
+    expect_value("zero select governed cycles: LOG_COUNT + LOG_LOST against ch1's FAIL_CYCLES (every record entered its queue)",
+                 fails_after[1] - fails_before[1], count + lost);
+    read_log(0, int'(count), 1'b0);
+    foreach (select_log[r])
+      expect_value($sformatf("zero select governed cycles: log record %0d channel", r), 1, select_log[r].channel);
+    begin
+      bit     logged [longint];
+      bit     found [2];
+      longint governed_from [2];
+      longint governed_to [2];
+      longint stamp_first;
+      longint stamp_last;
+      longint gaps;
+      governed_from[0] = stamp_at(edge_at[0]);
+      governed_from[1] = stamp_at(edge_at[2] - 2);
+      governed_to[0] = stamp_at(edge_at[1]);
+      governed_to[1] = stamp_at(edge_at[3] - 2);
+      stamp_first = NEVER;
+      stamp_last = -1;
+      foreach (select_log[r]) begin
+        longint stamp;
+        stamp = select_log[r].stamp;
+        logged[stamp] = 1'b1;
+        if (stamp < stamp_first)
+          stamp_first = stamp;
+        if (stamp > stamp_last)
+          stamp_last = stamp;
+      end
+      window_from.delete();
+      window_to.delete();
+      for (longint s = stamp_first; s <= stamp_last; s++)
+        if (!logged.exists(s) && (s == stamp_first || logged.exists(s - 1)))
+          window_from.push_back(s);
+        else if (logged.exists(s) && s > stamp_first && !logged.exists(s - 1))
+          window_to.push_back(s);
+      expect_value("zero select governed cycles: gaps in ch1's stamps (one for each write of 0x00)", 2, window_from.size());
+      gaps = 0;
+      for (int w = 0; w < 2 && w < window_from.size() && w < window_to.size(); w++) begin
+        note($sformatf("zero select governed cycles: ch1 not logged from stamp %0d to %0d, governed by 0x00 from %0d to %0d",
+                       window_from[w], window_to[w] - 1, governed_from[w], governed_to[w] - 1));
+        expect_true($sformatf("zero select governed cycles: gap %0d begins at stamp %0d, within eight cycles before %0d",
+                              w, window_from[w], governed_from[w]),
+                    window_from[w] <= governed_from[w] && window_from[w] >= governed_from[w] - 8);
+        expect_true($sformatf("zero select governed cycles: gap %0d ends at stamp %0d, within eight cycles before %0d",
+                              w, window_to[w], governed_to[w]),
+                    window_to[w] <= governed_to[w] && window_to[w] >= governed_to[w] - 8);
+        gaps += window_to[w] - window_from[w];
+      end
+      expect_value("zero select governed cycles: LOG_LOST against the gaps in ch1's stamps", gaps, lost);
+      if (window_from.size() == window_to.size())
+        expect_windows(1, window_from, window_to, "zero select governed cycles");
+      for (int k = 0; k < 2; k++)
+        found[k] = logged.exists(stamp_at(edge_at[4 + k] - 2 * k));
+      expect_true($sformatf("zero select governed cycles: ch1 record of the first cycle governed by 0x01 without wait states (stamp %0d)",
+                            stamp_at(edge_at[4])), found[0]);
+      expect_true($sformatf("zero select governed cycles: ch1 record of the first cycle governed by 0x01 with a wait state (stamp %0d)",
+                            stamp_at(edge_at[5] - 2)), found[1]);
+    end
+
+    // 0x00 DISABLES THE LOG AND KEEPS THE SELECT
+    // Records of the selected channels count in LOG_LOST, the others nowhere.
+    // A write of 0x02 clears both counts and keeps the select, and 0x01 held
+    // behind a clear enables the log again.
+    select_write(32'h53, edge_clear);
+    expect_log_control(32'h51, "after 0x53");
+    select_write(32'h00, edge_at[0]);
+    expect_log_control(32'h50, "after 0x00 (ch0 and ch2 kept)");
+    fail_bursts(4'hF, "log disabled by 0x00", failed);
+    read(G_LOG_LOST, value);
+    expect_value("log disabled by 0x00: LOG_LOST against the failing half-words of ch0 and ch2", failed[0] + failed[2], value);
+    read(G_LOG_COUNT, value);
+    expect_value("log disabled by 0x00: LOG_COUNT", 0, value);
+    select_write(32'h02, edge_clear);
+    expect_log_control(32'h50, "after 0x02 (ch0 and ch2 kept, log disabled)");
+    read(G_LOG_LOST, value);
+    expect_value("LOG_LOST after 0x02", 0, value);
+    read(G_LOG_COUNT, value);
+    expect_value("LOG_COUNT after 0x02", 0, value);
+    wait_hclk(5);
+    timed_access(1'b1, G_LOG_CTRL, 32'h03, unused, waits, edge_clear);
+    expect_value("LOG_CTRL clear 0x03 from an idle bus: wait states", 0, waits);
+    timed_access(1'b1, G_LOG_CTRL, 32'h01, unused, waits, edge_at[0]);
+    expect_value("LOG_CTRL write of 0x01 right behind a clear: wait states", 4, waits);
+    expect_log_control(32'h51, "after 0x03 and 0x01 held behind it (ch0 and ch2 kept)");
+    fail_bursts(4'hF, "ch0 and ch2 selected", failed);
+    expect_logged(4'b0101, failed, 0, "ch0 and ch2 selected, log enabled by a held 0x01");
+    read(G_LOG_LOST, value);
+    expect_value("ch0 and ch2 selected, log enabled by a held 0x01: LOG_LOST", 0, value);
+
+    // ZERO-SELECT WRITE IN THE NEXT DATA PHASE AFTER A SELECT
+    // Each write is judged on its own data, so the earlier select stands.
+    wait_hclk(5);
+    timed_access(1'b1, G_LOG_CTRL, 32'h83, unused, waits, edge_clear);
+    timed_access(1'b1, G_LOG_CTRL, 32'h00, unused, waits, edge_at[0]);
+    expect_value("LOG_CTRL write of 0x00 right behind 0x83: wait states", 4, waits);
+    expect_log_control(32'h80, "after 0x83 and 0x00 right behind it (ch3 kept)");
+    fail_bursts(4'hF, "ch3 selected, log disabled", failed);
+    read(G_LOG_LOST, value);
+    lost = value;
+    expect_value("ch3 selected, log disabled by a held 0x00: LOG_LOST against ch3's failing half-words", failed[3], lost);
+    read(G_LOG_COUNT, value);
+    expect_value("ch3 selected, log disabled by a held 0x00: LOG_COUNT", 0, value);
+    wait_hclk(5);
+    timed_access(1'b1, G_LOG_CTRL, 32'h41, unused, waits, edge_at[0]);
+    timed_access(1'b1, G_LOG_CTRL, 32'h01, unused, waits, edge_at[1]);
+    expect_log_control(32'h41, "after 0x41 and 0x01 right behind it (ch2 kept)");
+    fail_bursts(4'hF, "ch2 selected", failed);
+    expect_logged(4'b0100, failed, 0, "ch2 selected, then 0x01 in the next data phase");
+    read(G_LOG_LOST, value);
+    expect_value("ch2 selected, then 0x01: LOG_LOST kept from before (ch3 now counted nowhere)", lost, value);
+
+    // A zero-select write in the first cycle after hresetn keeps every bit
+    for (int c = 0; c < 4; c++)
+      clear_allowed[c] = 1'b1;
+    @(htick);
+    hresetn = 1'b0;
+    wait_hclk(4);
+    hresetn = 1'b1;
+    timed_access(1'b1, G_LOG_CTRL, 32'h03, unused, waits, edge_at[0]);
+    expect_log_control(32'hF1, "after 0x03 in the first cycle after hresetn");
+    read(G_LOG_COUNT, value);
+    expect_value("LOG_COUNT after 0x03 in the first cycle after hresetn", 0, value);
+  endtask
+
   task automatic run_test();
     // the dead channel never sees a transition, from the first word on
     if (test_name == "dead") begin
@@ -2069,7 +2441,11 @@
       "pattern":  test_pattern();
       "resets":   test_resets();
       "offsets":  test_offsets();
-      "select":   test_select();
+      "select": begin
+        test_select();
+        test_select_zero();
+      end
+      "select_zero": test_select_zero();
       "select_resets": test_select_resets();
       default:    fail_check($sformatf("unknown test %s", test_name));
     endcase
