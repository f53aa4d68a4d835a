--- a/tb/tpg_top_tb.sv
+++ b/tb/tpg_top_tb.sv
@@ -30,12 +30,17 @@
 
   // Run settings
   string   test_name;
+  string   test_list[$];
+  realtime run_start = 0.0;
   realtime core_period;
   realtime ring_period;
   realtime ring_phase;
   realtime watchdog_ns;
   int      seed;
   int      trace_channel = -1;
+  int      first_access = 4;
+  realtime handshake_phase;
+  int      reload_case = 0;
   bit      settings_ready = 1'b0;
 
   // Ports
@@ -101,13 +106,30 @@
     real value;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+
+    // A run may carry several tests in sequence, separated by commas, at the clocks of the first
+    begin
+      int from;
+      from = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name[index] == ",") begin
+          test_list.push_back(test_name.substr(from, index - 1));
+          from = index + 1;
+        end
+      end
+    end
     if ($value$plusargs("period_ns=%f", value))
       core_period = value;
     else
       core_period = 8.333;
+
+    // The handshake run puts the core clock just off 12 to 1 with the ring clock, so that the phase between
+    // the two stays nearly fixed from one reset to the next.
+    if (test_list[0] == "core_reset_handshake")
+      core_period = 8.334;
     if ($value$plusargs("ring_period_ns=%f", value))
       ring_period = value;
-    else if (test_name == "coefficient" || test_name == "monitor")
+    else if (test_list[0] == "coefficient" || test_list[0] == "monitor")
       ring_period = 100.7;
     else
       ring_period = 100.0;
@@ -117,6 +139,21 @@
     watchdog_ns = 6.0e6;
     if (!$value$plusargs("trace_channel=%d", trace_channel))
       trace_channel = -1;
+
+    // first cycle after the core reset release in which a strobe or bcr is accepted
+    if (!$value$plusargs("first_access=%d", first_access))
+      first_access = 4;
+
+    // Time from a ring edge to the first release of the handshake run. From 11 to 31 ns every offset of
+    // the run lands while an acknowledge is on its way to the ring side.
+    if ($value$plusargs("handshake_phase_ns=%f", value))
+      handshake_phase = value;
+    else
+      handshake_phase = 21.0;
+
+    // one of the handshake run's cases of a reload that opens in a core reset (1 to 3), or all of them (0)
+    if (!$value$plusargs("reload_case=%d", reload_case))
+      reload_case = 0;
     settings_ready = 1'b1;
   end
 
@@ -145,7 +182,7 @@
 
   initial begin
     wait (settings_ready);
-    while ($realtime < watchdog_ns)
+    while ($realtime < run_start + watchdog_ns)
       #(1000.0);
     fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
     finish_run();
@@ -198,6 +235,11 @@
   window_t windows[$];
   bit reload_anchor_pending = 1'b0;
 
+  // Reload bound of the interface: 120 ring cycles after the core reset ends, 150 when the reset came while a
+  // reload may still have been running
+  int      reload_bound = 120;
+  realtime reload_bound_end = 0.0;
+
   function automatic void clear_shadows();
     for (int channel = 0; channel < CHANNELS; channel++) begin
       shadow_pedestal[channel][0] = 0;
@@ -265,13 +307,14 @@
         if (windows[index].kind == WINDOW_SEEN_UNKNOWN)
           windows[index].to_time = released + 6 * ring_period;
         else
-          windows[index].to_time = released + 122 * ring_period;
+          windows[index].to_time = released + (reload_bound + 2) * ring_period;
       end
     end
     for (int node = 1; node < NODES; node++) begin
       add_window(node, WINDOW_BUSY_CERTAIN, released + 5 * ring_period, released + 44 * ring_period);
       add_window(node, WINDOW_RELOAD_CERTAIN, released + 5 * ring_period, released + 44 * ring_period);
     end
+    reload_bound_end = released + reload_bound * ring_period;
     reload_anchor_pending = 1'b0;
   endfunction
 
@@ -321,6 +364,21 @@
   bit          measuring = 1'b0;
   int          quiet_violations = 0;
 
+  // Reload watch of the handshake test: while it runs, the samples and words bypass the scoreboard and each
+  // strip sum is decoded into the pedestals that its core copy holds
+  bit          watching = 1'b0;
+  int          watch_strobes = 0;
+  int          watch_samples = 0;
+  bit          watch_gain[int];
+  realtime     watch_strobe_time[int];
+  int          watch_beat_sample[longint];
+  int          watch_beat_number[longint];
+  trigger_word_t watch_words[int];
+  bit          watch_applied[STRIPS][8];
+  realtime     watch_from[STRIPS][8];
+  realtime     watch_to[STRIPS][8];
+  realtime     watch_last[STRIPS][2];
+
   // sensitivity of a probe: each model holds one register at its cleared value
   tpg_model    probe_models[$];
   string       probe_names[$];
@@ -339,9 +397,16 @@
 
   function automatic void core_reset_asserted();
     core_reset_asserted_at = $realtime;
+    reload_bound = $realtime < reload_bound_end ? 150 : 120;
     check_outputs = 1'b1;
     beat_sample.delete();
     beat_number.delete();
+    watch_beat_sample.delete();
+    watch_beat_number.delete();
+    if (watching) begin
+      watch_check(1'b0);
+      watch_clear();
+    end
     bcr_history = '0;
     scoreboard.core_reset(shadow_pedestal, shadow_threshold, shadow_fraction);
 
@@ -489,7 +554,10 @@
     sample_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
     if (strobe) begin
       next_strobe_cycle = next_strobe_cycle + 3;
-      next_crossing(code, gain, bcr_offset);
+      if (watching)
+        watch_crossing(code, gain, bcr_offset);
+      else
+        next_crossing(code, gain, bcr_offset);
       for (int channel = 0; channel < CHANNELS; channel++)
         sample_data[13*channel +: 13] = {gain[channel], code[channel]};
       for (int offset = 0; offset < 3; offset++) begin
@@ -502,10 +570,19 @@
     if (bcr_cycles.exists(core_cycle))
       bcr_cycles.delete(core_cycle);
 
-    // strobe and bcr count from cycle 2 after the release of the core reset
-    accepted = core_rst_n === 1'b1 && high_edges >= 3;
+    // Strobe and bcr count from the first-access cycle after the release of the core reset, and from cycle
+    // 0 in test mode. high_edges is c + 1 in cycle c.
+    accepted = core_rst_n === 1'b1 && high_edges > (test_mode ? 0 : first_access);
     bcr_history = {bcr_history[1:0], bcr && accepted};
-    if (strobe && accepted) begin
+    if (strobe && accepted && watching) begin
+      watch_samples++;
+      watch_gain[watch_samples] = gain[0];
+      watch_strobe_time[watch_samples] = core_edge_time;
+      for (int beat = 0; beat < 3; beat++) begin
+        watch_beat_sample[core_cycle + 12 + beat] = watch_samples;
+        watch_beat_number[core_cycle + 12 + beat] = beat;
+      end
+    end else if (strobe && accepted) begin
       sample_index++;
       scoreboard.step(sample_index, core_edge_time, core_period, code, gain, |bcr_history);
       if (trace_channel >= 0 && trace_channel < CHANNELS)
@@ -548,7 +625,23 @@
         valid_count++;
       end
     end
-    if (beat_sample.exists(cycle)) begin
+    if (watch_beat_sample.exists(cycle)) begin
+      int sample;
+      int beat;
+      trigger_word_t word;
+      sample = watch_beat_sample[cycle];
+      beat = watch_beat_number[cycle];
+      if (trigger_valid !== (beat == 0))
+        fail($sformatf("cycle %0d: trigger_valid %b in beat %0d of watched word %0d", cycle, trigger_valid, beat,
+                       sample));
+      word = watch_words.exists(sample) ? watch_words[sample] : '0;
+      word[32*beat +: 32] = trigger_data;
+      watch_words[sample] = word;
+      if (beat == 2)
+        watch_decode(sample);
+      watch_beat_sample.delete(cycle);
+      watch_beat_number.delete(cycle);
+    end else if (beat_sample.exists(cycle)) begin
       int sample;
       int beat;
       trigger_word_t expected;
@@ -1118,7 +1211,7 @@
   // simulation from a random start, and flops whose clock is gated then keep their start values.
   task automatic power_up(int core_length, int ring_length);
     longint cycle;
-    cycle = core_cycle_at(ring_phase + 3 * ring_period);
+    cycle = core_cycle_at(run_start + ring_phase + 3 * ring_period);
     request_core_reset(cycle, core_length);
     request_ring_reset(cycle, ring_length);
     wait (core_rst_n === 1'b0);
@@ -2300,12 +2393,13 @@
     clear_all_status();
     ring_sync();
 
-    // first access: strobe and bcr in cycle 0, 1 or 2 after the release, with the shadows at their reset values
+    // first access: strobe and bcr from two cycles before the first accepted one to one cycle after it, with
+    // the shadows at their reset values
     request_ring_reset(core_cycle + 2, 3);
     wait (ring_rst_n === 1'b0);
     wait (ring_rst_n === 1'b1);
     core_cycles(30);
-    for (int first = 0; first < 3; first++) begin
+    for (int first = first_access - 2; first <= first_access + 1; first++) begin
       longint cycle;
       cycle = core_cycle + 12;
       while ((((cycle + 5 + first) - next_strobe_cycle) % 3 + 3) % 3 != 0)
@@ -2462,6 +2556,16 @@
   endtask
 
   // 10. Random start state, resets at minimum length alone and together, and both resets in test mode
+
+  // A reset of four cycles from here ends so that a strobe falls in cycle 0
+  function automatic longint test_mode_reset_cycle();
+    longint strobe_cycle;
+    strobe_cycle = next_strobe_cycle;
+    while (strobe_cycle - 5 <= core_cycle + 1)
+      strobe_cycle += 3;
+    return strobe_cycle - 5;
+  endfunction
+
   task automatic test_random_start();
     longint cycle;
     watchdog_ns = 5.0e6;
@@ -2518,22 +2622,30 @@
     stop_traffic();
     expect_settled("random start");
 
-    // Test mode with scan_en low, where both resets bypass their synchronizers. The samples pause over the
-    // reset, because the first strobe that the strips accept then comes earlier than cycle 2.
+    // Test mode with scan_en low, where both resets bypass their synchronizers and the first access is cycle
+    // 0. Both resets with strobe and bcr in cycle 0, then the core reset alone with bcr in cycle -1 (ignored)
+    // and the strobe in cycle 0.
     test_mode = 1'b1;
+    resume_traffic();
     core_cycles(8);
-    cycle = core_cycle + 2;
+    cycle = test_mode_reset_cycle();
+    schedule_bcr(cycle + 5);
     request_core_reset(cycle, 4);
     request_ring_reset(cycle, 3);
     wait (ring_rst_n === 1'b0);
     wait (ring_rst_n === 1'b1);
     ring_cycles(130);
+    cycle = test_mode_reset_cycle();
+    schedule_bcr(cycle + 4);
+    request_core_reset(cycle, 4);
+    wait (core_rst_n === 1'b0);
+    wait (core_rst_n === 1'b1);
+    ring_cycles(130);
     read_all_status();
     clear_all_status();
     partial_configuration(2);
     read_node(3);
     ring_sync();
-    resume_traffic();
     core_cycles(60);
     probe("in test mode", 6);
     read_node(0);
@@ -2860,8 +2972,8 @@
     end
 
     // Core reset: an open transfer completes after it and the reload sends SPIKE_FRACTION again with bit 8.
-    // The first strobe comes in cycle 2 after the release, with bcr in cycle 1 (ignored) or 2 (marks it),
-    // and a read follows the release at once.
+    // The first strobe comes in the first-access cycle after the release, with bcr in the cycle before it
+    // (ignored) or in it (marks it), and a read follows the release at once.
     foreach (core_offsets[index]) begin
       int     started;
       int     length;
@@ -2873,18 +2985,18 @@
       wait_frame_start(started + 1);
       reset_cycle = core_cycle_at(last_sampled + core_offsets[index] * core_period);
       length = 4;
-      while (((reset_cycle + length + 3 - next_strobe_cycle) % 3 + 3) % 3 != 0)
+      while (((reset_cycle + length + 1 + first_access - next_strobe_cycle) % 3 + 3) % 3 != 0)
         length++;
-      schedule_bcr(reset_cycle + length + 2 + index % 2);
+      schedule_bcr(reset_cycle + length + first_access + index % 2);
       request_core_reset(reset_cycle, length);
       wait (core_rst_n === 1'b0);
       samples = sample_index;
       wait (core_rst_n === 1'b1);
       read_register(0, ADDRESS_FRACTION);
-      wait (core_cycle == reset_cycle + length + 4);
+      wait (core_cycle == reset_cycle + length + first_access + 2);
       if (sample_index != samples + 1)
-        scoreboard.bench_error = $sformatf("core reset at offset %0d: %0d samples accepted up to cycle 2",
-                                           core_offsets[index], sample_index - samples);
+        scoreboard.bench_error = $sformatf("core reset at offset %0d: %0d samples accepted up to cycle %0d",
+                                           core_offsets[index], sample_index - samples, first_access);
       ring_sync();
       wait_quiet();
       core_cycles(3 * 6);
@@ -2898,23 +3010,615 @@
              $size(core_offsets), scoreboard.most_hypotheses);
   endtask
 
+  // Core reset from the negative edge of a cycle to a given time
+  task automatic core_reset_until(longint cycle, realtime release_time);
+    request_core_reset(cycle, 1 << 30);
+    wait (core_rst_n === 1'b0);
+    #(release_time - $realtime);
+    core_rst_n = 1'b1;
+    core_reset_released();
+  endtask
+
+  // 13. First access with the core reset late at one strip's pin. The test forces the strips' reset pins,
+  // so it is built only with TPG_RESET_SKEW and runs outside the sign-off's bench.
+`ifdef TPG_RESET_SKEW
+  localparam realtime RESET_SKEW = 2.5;
+
+  logic strip1_reset_late = 1'b1;
+  logic strip2_reset_late = 1'b1;
+
+  // Transport delay copies of the pins of strips 1 and 2, which stand in for a long reset wire to strip 0 or 3
+  always @(dut.u_strip1.core_rst_n)
+    strip1_reset_late <= #(RESET_SKEW) dut.u_strip1.core_rst_n;
+
+  always @(dut.u_strip2.core_rst_n)
+    strip2_reset_late <= #(RESET_SKEW) dut.u_strip2.core_rst_n;
+
+  // The late strip's pin takes the copy. The simulator evaluates a forced expression again only when the
+  // pin's own driver changes, so the copy is forced as a constant at each of its changes.
+  int late_strip = -1;
+
+  always @(strip1_reset_late, late_strip) begin
+    if (late_strip == 0) begin
+      if (strip1_reset_late)
+        force dut.u_strip0.core_rst_n = 1'b1;
+      else
+        force dut.u_strip0.core_rst_n = 1'b0;
+    end
+  end
+
+  always @(strip2_reset_late, late_strip) begin
+    if (late_strip == 3) begin
+      if (strip2_reset_late)
+        force dut.u_strip3.core_rst_n = 1'b1;
+      else
+        force dut.u_strip3.core_rst_n = 1'b0;
+    end
+  end
+
+  // Reset released 1 ns before an edge, with the first strobe in the first-access cycle or the one before it
+  // and bcr in either. Only a bcr in the first-access cycle marks the first word that is sent.
+  task automatic skewed_first_access(int late_strip, bit strobe_early, bit bcr_early);
+    longint reset_cycle;
+    longint first_cycle;
+    longint strobe_cycle;
+    int     length;
+    reset_cycle = core_cycle + 3;
+    length = 5;
+    while (((reset_cycle + length + 1 + first_access - strobe_early - next_strobe_cycle) % 3 + 3) % 3 != 0)
+      length++;
+    first_cycle = reset_cycle + length + 1;
+    schedule_bcr(first_cycle + first_access - bcr_early);
+    core_reset_until(reset_cycle, core_edge_of(first_cycle) - 1.0);
+
+    strobe_cycle = first_cycle + first_access + 2 * strobe_early;
+    wait (core_cycle == strobe_cycle + 12);
+    @(negedge core_clk);
+    #(0.1);
+    if (trigger_valid !== 1'b1)
+      fail($sformatf("strip %0d late, strobe %0d bcr %0d cycles early: no word from the strobe in cycle %0d",
+                     late_strip, strobe_early, bcr_early, strobe_cycle - first_cycle));
+    core_cycles(2);
+    #(0.1);
+    if (trigger_data[23] !== !bcr_early)
+      fail($sformatf("strip %0d late, strobe %0d bcr %0d cycles early: bc0 %b in the first word", late_strip,
+                     strobe_early, bcr_early, trigger_data[23]));
+    core_cycles(30);
+  endtask
+
+  task automatic test_first_access_skew();
+    int late_strips[2] = '{3, 0};
+    watchdog_ns = 1.0e6;
+    power_up(10, 3);
+    load_flat_words(2);
+    ring_sync();
+    traffic_mode = MODE_RANDOM;
+    start_traffic(core_cycle + 3);
+    core_cycles(60);
+    foreach (late_strips[index]) begin
+      late_strip = late_strips[index];
+      for (int variant = 0; variant < 4; variant++)
+        skewed_first_access(late_strip, variant[0], variant[1]);
+      late_strip = -1;
+      release dut.u_strip0.core_rst_n;
+      release dut.u_strip3.core_rst_n;
+    end
+    core_cycles(30);
+    stop_traffic();
+    expect_settled("first access skew");
+  endtask
+
+`endif
+
+  // 14. A second core reset during the reload of the first: every transfer makes the full round trip.
+  // While the reload runs, every crossing has all channels at one gain, alternating, with weights on the
+  // newest sample only. Each pedestal then changes its strip sum by an amount of its own, so the words show
+  // when each one reaches the core. The thresholds stay below every energy of the watch and are checked by
+  // the probe after it.
+  localparam int RELOAD_REGISTERS = 12;
+
+  function automatic weight_set_t newest_word();
+    int amplitude[5] = '{0, 0, 0, 0, 64};
+    int timing[3] = '{0, 0, 0};
+    return pack_weights(amplitude, timing);
+  endfunction
+
+  // gain 0 multiples of 4 and gain 1 odd, all distinct
+  function automatic int handshake_pedestal(int channel, int gain);
+    int strip;
+    int crystal;
+    strip = channel / CHANNELS_PER_STRIP;
+    crystal = channel % CHANNELS_PER_STRIP;
+    return gain == 0 ? (32 << crystal) + 4 * strip : (12 << crystal) + 2 * strip + 1;
+  endfunction
+
+  function automatic int handshake_threshold(int channel);
+    return 145 + 2 * channel;
+  endfunction
+
+  function automatic int watch_energy(int channel, bit gain, bit applied);
+    return energy_of(64 * sample_value(gain ? 200 : 1024, gain, applied ? handshake_pedestal(channel, gain) : 0));
+  endfunction
+
+  function automatic void watch_crossing(output bit [11:0] code[CHANNELS], output bit gain[CHANNELS],
+                                         output int bcr_offset);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      gain[channel] = watch_strobes[0];
+      code[channel] = watch_strobes[0] ? 12'd200 : 12'd1024;
+    end
+    bcr_offset = 0;
+    watch_strobes++;
+  endfunction
+
+  // The core copies are cleared at the reset
+  function automatic void watch_clear();
+    for (int strip = 0; strip < STRIPS; strip++) begin
+      for (int index = 0; index < 8; index++)
+        watch_applied[strip][index] = 1'b0;
+      watch_last[strip][0] = $realtime;
+      watch_last[strip][1] = $realtime;
+    end
+  endfunction
+
+  function automatic int watch_strip_sum(int strip, bit gain, bit applied[8]);
+    int sum;
+    sum = 0;
+    for (int crystal = 0; crystal < CHANNELS_PER_STRIP; crystal++)
+      sum += watch_energy(CHANNELS_PER_STRIP * strip + crystal, gain, applied[2 * crystal + gain]);
+    return sum;
+  endfunction
+
+  function automatic int strip_field(trigger_word_t word, int strip);
+    case (strip)
+      0:       return int'(word[13:0]);
+      1:       return int'(word[27:14]);
+      2:       return int'(word[45:32]);
+      default: return int'(word[59:46]);
+    endcase
+  endfunction
+
+  // One or two pedestals of the crossing's gain may have reached the core since the strip's last word of
+  // that gain
+  function automatic void watch_decode(int sample);
+    trigger_word_t word;
+    bit            gain;
+    realtime       seen;
+    int            tower;
+    word = watch_words[sample];
+    gain = watch_gain[sample];
+    seen = watch_strobe_time[sample];
+    tower = 0;
+    for (int strip = 0; strip < STRIPS; strip++) begin
+      int observed;
+      int found[$];
+      bit trial[8];
+      observed = strip_field(word, strip);
+      tower += observed;
+      trial = watch_applied[strip];
+      if (watch_strip_sum(strip, gain, trial) != observed) begin
+        for (int span = 0; span < 8 && found.size() == 0; span += 2) begin
+          for (int first = gain; first + span < 8 && found.size() == 0; first += 2) begin
+            int second;
+            second = first + span;
+            if (!watch_applied[strip][first] && !watch_applied[strip][second]) begin
+              trial = watch_applied[strip];
+              trial[first] = 1'b1;
+              trial[second] = 1'b1;
+              if (watch_strip_sum(strip, gain, trial) == observed) begin
+                found.push_back(first);
+                if (second != first)
+                  found.push_back(second);
+              end
+            end
+          end
+        end
+        if (found.size() == 0) begin
+          fail($sformatf("reload watch, word %0d strip %0d: sum %0d fits no set of pedestals", sample, strip,
+                         observed));
+          continue;
+        end
+        foreach (found[index]) begin
+          watch_applied[strip][found[index]] = 1'b1;
+          watch_from[strip][found[index]] = watch_last[strip][gain];
+          watch_to[strip][found[index]] = seen;
+        end
+      end
+      watch_last[strip][gain] = seen;
+    end
+    if (int'(word[79:64]) != tower || int'(word[86:80]) != ZERO_PHASE_BIN || word[87] !== 1'b0
+        || {word[95:88], word[63:60], word[31:28]} != '0)
+      fail($sformatf("reload watch, word %0d: %s", sample, word_text(word)));
+    watch_words.delete(sample);
+  endfunction
+
+  // Pedestals in the order they reached the core. The reload sends a node's registers in address order,
+  // possibly from the middle of the list when a reset cut an earlier reload, so two of them are at least
+  // as many transfers apart as their distance forward around the list, and each transfer takes four ring
+  // cycles or more. The first seen edge of the later one and the last edge without the earlier one bound
+  // their distance, with one core period for rounding.
+  function automatic void watch_check(bit complete);
+    int      seen;
+    realtime closest;
+    seen = 0;
+    closest = NEVER;
+    for (int strip = 0; strip < STRIPS; strip++) begin
+      int order[$];
+      for (int index = 0; index < 8; index++) begin
+        if (watch_applied[strip][index]) begin
+          int position;
+          seen++;
+          position = 0;
+          while (position < order.size() && watch_to[strip][order[position]] <= watch_to[strip][index])
+            position++;
+          order.insert(position, index);
+        end else if (complete) begin
+          fail($sformatf("reload watch: PEDESTAL[%0d][%0d] of strip %0d did not reach the core", strip * 4 + index / 2,
+                         index % 2, strip));
+        end
+      end
+      for (int earlier = 0; earlier < order.size(); earlier++) begin
+        int transfers;
+        transfers = 0;
+        for (int later = earlier + 1; later < order.size(); later++) begin
+          realtime longest;
+          transfers += (order[later] - order[later - 1] + RELOAD_REGISTERS) % RELOAD_REGISTERS;
+          longest = watch_to[strip][order[later]] - watch_from[strip][order[earlier]] + core_period;
+          if (longest / transfers < closest)
+            closest = longest / transfers;
+          if (longest < 4 * transfers * ring_period)
+            fail($sformatf("reload watch, strip %0d: PEDESTAL[%0d][%0d] and PEDESTAL[%0d][%0d], %0d transfers apart, reached the core within %0.2f ring cycles",
+                           strip, strip * 4 + order[earlier] / 2, order[earlier] % 2, strip * 4 + order[later] / 2,
+                           order[later] % 2, transfers, longest / ring_period));
+        end
+      end
+    end
+    if (complete)
+      $display("reload watch: %0d of 32 pedestals reached the core, closest pair %0.2f ring cycles a transfer",
+               seen, closest / ring_period);
+  endfunction
+
+  // Nearest time at least 1 ns from every core_clk edge
+  function automatic realtime clear_of_edges(realtime when);
+    realtime phase;
+    phase = when - core_edge_time;
+    phase = phase - core_period / 2.0 * $floor(phase / (core_period / 2.0));
+    while (phase < 1.0 || phase > core_period / 2.0 - 1.0) begin
+      when += 0.5;
+      phase = when - core_edge_time;
+      phase = phase - core_period / 2.0 * $floor(phase / (core_period / 2.0));
+    end
+    return when;
+  endfunction
+
+  // Cycle whose negative edge is nearest to a time
+  function automatic longint negedge_cycle_near(realtime when);
+    return core_cycle + longint'($floor((when - core_edge_time - core_period / 2.0) / core_period + 0.5));
+  endfunction
+
+  // Two resets of 5 core cycles, the first released shortly after a ring edge and the second a given number
+  // of ring cycles after the first. The watch runs over both and over the reload after the second.
+  task automatic handshake_resets(real offset);
+    realtime first_release;
+    realtime second_release;
+    @(posedge ring_clk);
+    first_release = clear_of_edges($realtime + 2 * ring_period + handshake_phase);
+    second_release = clear_of_edges(first_release + offset * ring_period);
+    request_core_reset(negedge_cycle_near(first_release - 5 * core_period), 1 << 30);
+    wait (core_rst_n === 1'b0);
+    watching = 1'b1;
+    watch_clear();
+    #(first_release - $realtime);
+    core_rst_n = 1'b1;
+    core_reset_released();
+    core_reset_until(negedge_cycle_near(second_release - 5 * core_period), second_release);
+    #(second_release + 124 * ring_period - $realtime);
+    watch_check(1'b1);
+    watching = 1'b0;
+  endtask
+
+  function automatic void handshake_configuration();
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      set_pedestal(channel, 0, handshake_pedestal(channel, 0));
+      set_pedestal(channel, 1, handshake_pedestal(channel, 1));
+      set_threshold(channel, handshake_threshold(channel));
+    end
+    set_fraction(21);
+  endfunction
+
+  localparam int FIRST_DATA_BIT = 19;
+
+  // STATUS of a node, read so that the node takes it from the frame between the reload bound and 3 ring
+  // cycles after it. RELOAD_BUSY must be low. The node loads the read data with the first data bit.
+  task automatic expect_reload_done(int node, string context_text);
+    tb_frame frame;
+    int      started;
+    realtime first_start;
+    ring_sync();
+    first_start = reload_bound_end - (FIRST_DATA_BIT + 1 + node) * ring_period;
+    do begin
+      @(posedge ring_clk);
+      #(1.0);
+    end while (ring_edge_time < first_start);
+    started = frames_started;
+    frame = queue_frame(node, OP_READ, ADDRESS_STATUS, '0, $sformatf("read node %0d STATUS at the reload bound", node));
+    wait_frame_start(started + 1);
+    if (ring_edge_time > first_start + ring_period)
+      scoreboard.bench_error = $sformatf("%s: the read at the reload bound started %0.1f ring cycles late", context_text,
+                                         (ring_edge_time - first_start) / ring_period);
+    ring_sync();
+    if (frame.received[FIRST_DATA_BIT + 1] !== 1'b0)
+      fail($sformatf("%s: node %0d still has RELOAD_BUSY %0d ring cycles after the core reset ended", context_text,
+                     node, reload_bound));
+  endtask
+
+  // A reset before the bound may meet a reload, which gives it the longer bound
+  task automatic wait_reload_bound();
+    do
+      @(negedge core_clk);
+    while ($realtime < reload_bound_end);
+  endtask
+
+  // Every node takes a write once the reload has ended
+  function automatic void rewrite_nodes();
+    write_register(0, ADDRESS_FRACTION, 64'(shadow_fraction));
+    for (int strip = 0; strip < STRIPS; strip++)
+      write_threshold(4 * strip + strip, shadow_threshold[4 * strip + strip]);
+  endfunction
+
+  // Watch from the assertion of the reset to 124 ring cycles after its end, beside the read at the bound
+  task automatic watch_reset();
+    wait (core_rst_n === 1'b0);
+    watching = 1'b1;
+    watch_clear();
+  endtask
+
+  task automatic watch_reload(int node, string context_text);
+    wait (core_rst_n === 1'b1);
+    fork
+      expect_reload_done(node, context_text);
+      begin
+        #(core_released_at + 124 * ring_period - $realtime);
+        watch_check(1'b1);
+        watching = 1'b0;
+      end
+    join
+  endtask
+
+  // A core reset of 100.5 ring cycles with two threshold writes, one reaching its node in the reset and one
+  // in the reload. Both may be refused. The reload starts in the reset and its first transfer waits there with
+  // the request high.
+  task automatic long_core_reset();
+    ring_sync();
+    wait_reload_bound();
+    request_core_reset(core_cycle + 2, 1206);
+    watch_reset();
+    write_threshold(5, shadow_threshold[5]);
+    write_threshold(10, shadow_threshold[10]);
+    watch_reload(2, "core reset of 100.5 ring cycles");
+    rewrite_nodes();
+    ring_sync();
+    probe("core reset of 100.5 ring cycles", 24);
+  endtask
+
+  // Both resets, the ring's released first and the core's 40 ring cycles later. The nodes reload their reset
+  // values, and the registers are written again after the reload.
+  task automatic power_up_order();
+    wait_reload_bound();
+    request_core_reset(core_cycle + 2, 480);
+    request_ring_reset(core_cycle + 2, 3);
+    wait (core_rst_n === 1'b0);
+    wait (core_rst_n === 1'b1);
+    expect_reload_done(4, "ring reset released before the core reset");
+    handshake_configuration();
+    ring_sync();
+    probe("ring reset released before the core reset", 24);
+  endtask
+
+  // A core reset of 4 cycles from each core cycle of the window in which the write is copied and applied. The
+  // copy must be applied again after the reset, and the transfer must end before the reload can.
+  task automatic reset_in_transfer(bit threshold, int channel);
+    for (int offset = 8; offset <= 22; offset++) begin
+      int started;
+      int value;
+      started = frames_started;
+      if (threshold) begin
+        value = shadow_threshold[channel] == handshake_threshold(channel) ? handshake_threshold(channel) + 6
+                                                                        : handshake_threshold(channel);
+        write_threshold(channel, value);
+      end else begin
+        value = shadow_pedestal[channel][1] == handshake_pedestal(channel, 1) ? handshake_pedestal(channel, 1) + 40
+                                                                            : handshake_pedestal(channel, 1);
+        write_pedestal(channel, 1, value);
+      end
+      wait_frame_start(started + 1);
+      request_core_reset(core_cycle_at(last_sampled + offset * core_period), 4);
+      wait (core_rst_n === 1'b0);
+      wait (core_rst_n === 1'b1);
+      expect_reload_done(channel / 4 + 1, $sformatf("core reset %0d core cycles after a %s write", offset,
+                                                      threshold ? "threshold" : "pedestal"));
+    end
+    probe($sformatf("core resets through %s transfers", threshold ? "threshold" : "pedestal"), 6);
+  endtask
+
+  task automatic test_core_reset_handshake();
+    real offsets[5] = '{4.4, 4.8, 10.4, 10.6, 10.8};
+    watchdog_ns = 3.0e6;
+    power_up(10, 3);
+    handshake_configuration();
+    for (int strip = 0; strip < STRIPS; strip++) begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        for (int pair = 0; pair < 2; pair++) begin
+          for (int gain = 0; gain < 2; gain++)
+            write_word(strip, bank, word_address(pair, gain[0], ZERO_PHASE_BIN), newest_word());
+        end
+      end
+    end
+    ring_sync();
+    traffic_mode = MODE_RANDOM;
+    start_traffic(core_cycle + 3);
+    core_cycles(60);
+    foreach (offsets[index]) begin
+      handshake_resets(offsets[index]);
+      probe($sformatf("second core reset %0.1f ring cycles after the first", offsets[index]), 24);
+    end
+
+    // reloads that open in a core reset
+    if (reload_case == 0 || reload_case == 1)
+      long_core_reset();
+    if (reload_case == 0 || reload_case == 2)
+      power_up_order();
+    if (reload_case == 0 || reload_case == 3) begin
+      reset_in_transfer(1'b0, 9);
+      reset_in_transfer(1'b1, 6);
+    end
+    stop_traffic();
+    expect_settled("core reset handshake");
+  endtask
+
+  // 15. The top's data-path reset one core_clk edge after its asynchronous reset, as when the top's assertion
+  // synchronizer resolves the release an edge late. A core reset is held past the start of the top node's
+  // reload, and the host clears CORE_RESET_SEEN while it is held. The top node must reload once, with the
+  // holding register's word, and the flag must stay clear. The test forces the output of the top's
+  // assertion synchronizer, so it is built only with TPG_RESET_SKEW and runs outside the sign-off's bench;
+  // TPG_FLAT_TOP names that net in the final netlist.
+`ifdef TPG_RESET_SKEW
+  bit   data_path_reset_late = 1'b0;
+  logic assert_first_seen = 1'b0;
+  logic assert_late_value = 1'b0;
+
+  // The first stage, sampled at each negative edge twice, gives the output one edge late.
+  always @(negedge core_clk) begin
+`ifdef TPG_FLAT_TOP
+    assert_first_seen <= dut.\u_core_reset_sync.u_assert_sync.first_stage ;
+`else
+    assert_first_seen <= dut.u_core_reset_sync.u_assert_sync.first_stage;
+`endif
+    assert_late_value <= assert_first_seen;
+  end
+
+  // Forced 0.2 ns after each edge, as a flop's output would change, and as a constant at each edge.
+  always @(posedge core_clk) begin
+    if (data_path_reset_late) begin
+      #(0.2);
+`ifdef TPG_FLAT_TOP
+      if (assert_late_value)
+        force dut.\u_core_reset_sync.u_assert_sync.q = 1'b1;
+      else
+        force dut.\u_core_reset_sync.u_assert_sync.q = 1'b0;
+`else
+      if (assert_late_value)
+        force dut.u_core_reset_sync.u_assert_sync.q = 1'b1;
+      else
+        force dut.u_core_reset_sync.u_assert_sync.q = 1'b0;
+`endif
+    end
+  end
+
+  localparam int      LATE_RESET_CORE_CYCLES = 2352;  // 196 ring cycles
+  localparam realtime STATUS_CLEAR_AFTER = 5.8;      // ring cycles from the assertion to the STATUS write
+  localparam int      STATUS_READ_AFTER = 121;       // ring cycles from the release to the read
+
+  task automatic test_data_path_reset_late();
+    int      started;
+    realtime cleared_at;
+    realtime asserted_at;
+    tb_frame frame;
+    watchdog_ns = 1.0e6;
+    power_up(10, 3);
+    write_register(0, ADDRESS_FRACTION, 64'h066);
+    ring_sync();
+    wait_reload_bound();
+    ring_sync();
+    data_path_reset_late = 1'b1;
+    core_cycles(4);
+
+    // The STATUS write is sent first, and the reset is timed so that the node takes the write 5.8 ring cycles
+    // after the assertion, when the reload has started and set the flag.
+    started = frames_started;
+    write_register(0, ADDRESS_STATUS, 64'h1);
+    wait_frame_start(started + 1);
+    cleared_at = last_sampled;
+    request_core_reset(core_cycle_at(cleared_at - STATUS_CLEAR_AFTER * ring_period), LATE_RESET_CORE_CYCLES);
+    wait (core_rst_n === 1'b0);
+    asserted_at = $realtime;
+    if (cleared_at - asserted_at < 4.0 * ring_period)
+      scoreboard.bench_error = "the STATUS write reached the node within 4 ring cycles of the assertion";
+
+    // The node set the flag within 4 ring cycles of the assertion, and the write clears it; no reload
+    // starts after that one, so the flag reads 0 from the write on.
+    #(cleared_at + 2 * ring_period - $realtime);
+    reset_seen[0] = 1'b0;
+    foreach (windows[index]) begin
+      if (windows[index].node == 0 && windows[index].kind == WINDOW_SEEN_UNKNOWN && windows[index].to_time == NEVER)
+        windows[index].to_time = $realtime;
+    end
+
+    wait (core_rst_n === 1'b1);
+    ring_cycles(STATUS_READ_AFTER);
+    frame = queue_frame(0, OP_READ, ADDRESS_STATUS, '0, "read top node STATUS after a late data-path reset");
+    ring_sync();
+    if (frame.received[FIRST_DATA_BIT] !== 1'b0)
+      fail($sformatf("top node STATUS %0d ring cycles after a core reset with a late data-path reset: CORE_RESET_SEEN %b after the host cleared it",
+                     STATUS_READ_AFTER, frame.received[FIRST_DATA_BIT]));
+    read_register(0, ADDRESS_FRACTION);
+    ring_sync();
+
+    data_path_reset_late = 1'b0;
+    @(negedge core_clk);
+`ifdef TPG_FLAT_TOP
+    release dut.\u_core_reset_sync.u_assert_sync.q ;
+`else
+    release dut.u_core_reset_sync.u_assert_sync.q;
+`endif
+    core_cycles(30);
+    expect_settled("late data-path reset");
+  endtask
+`endif
+
+  // Traffic settings that a test may have changed, back to their start values for the next test of the run
+  function automatic void restore_traffic();
+    traffic_mode = MODE_IDLE;
+    active_percent = 35;
+    low_gain_percent = 35;
+    level_low = 150;
+    level_high = 1400;
+    forced_channel = -1;
+    forced_gain = 0;
+    plan_samples.delete();
+    plan_bcr.delete();
+  endfunction
+
   initial begin
     wait (settings_ready);
-    case (test_name)
-      "workload":          test_workload();
-      "config":            test_config();
-      "coefficient":       test_coefficient();
-      "arithmetic":        test_arithmetic();
-      "spike":             test_spike();
-      "core_reset":        test_core_reset();
-      "ring_reset":        test_ring_reset();
-      "ring_reset_sweep":  test_ring_reset_sweep();
-      "core_reset_sweep":  test_core_reset_sweep();
-      "random_start":      test_random_start();
-      "monitor":           test_monitor();
-      "monitor_reset":     test_monitor_reset();
-      default:             fail({"unknown test ", test_name});
-    endcase
+    foreach (test_list[index]) begin
+      if (index > 0) begin
+        restore_traffic();
+        run_start = $realtime;
+      end
+      case (test_list[index])
+        "workload":             test_workload();
+        "config":               test_config();
+        "coefficient":          test_coefficient();
+        "arithmetic":           test_arithmetic();
+        "spike":                test_spike();
+        "core_reset":           test_core_reset();
+        "ring_reset":           test_ring_reset();
+        "ring_reset_sweep":     test_ring_reset_sweep();
+        "core_reset_sweep":     test_core_reset_sweep();
+        "random_start":         test_random_start();
+        "monitor":              test_monitor();
+        "monitor_reset":        test_monitor_reset();
+`ifdef TPG_RESET_SKEW
+        "first_access_skew":    test_first_access_skew();
+        "data_path_reset_late": test_data_path_reset_late();
+`else
+        "first_access_skew":    $fatal(1, "first_access_skew forces the strips' reset pins and needs a build with +define+TPG_RESET_SKEW");
+        "data_path_reset_late": $fatal(1, "data_path_reset_late forces the top's reset synchronizer and needs a build with +define+TPG_RESET_SKEW");
+`endif
+        "core_reset_handshake": test_core_reset_handshake();
+        default:                fail({"unknown test ", test_list[index]});
+      endcase
+    end
     if (quiet_violations > 0)
       scoreboard.bench_error = "energy seen while the samples were meant to be quiet";
     finish_run();
