--- a/tb/tpg_tb_pkg.sv
+++ b/tb/tpg_tb_pkg.sv
@@ -183,7 +183,7 @@
       case (change.kind)
         KIND_PEDESTAL:  hypothesis.model.pedestal[change.channel][change.gain] = change.value;
         KIND_THRESHOLD: hypothesis.model.threshold[change.channel] = change.value;
-        KIND_FRACTION:  hypothesis.model.fraction = change.value;
+        KIND_FRACTION:  hypothesis.model.load_spike_fraction(change.value);
         default:        hypothesis.model.override_word[change.key] = change.word;
       endcase
       hypothesis.state[change.id] = STATE_APPLIED;
@@ -378,7 +378,7 @@
       survivor.model.override_word.delete();
       survivor.model.pedestal = pedestal;
       survivor.model.threshold = threshold;
-      survivor.model.fraction = fraction;
+      survivor.model.load_spike_fraction(fraction);
       survivor.model.reset_state();
       hypotheses.delete();
       hypotheses.push_back(survivor);
--- a/tb/tpg_top_tb.sv
+++ b/tb/tpg_top_tb.sv
@@ -107,7 +107,7 @@
       core_period = 8.333;
     if ($value$plusargs("ring_period_ns=%f", value))
       ring_period = value;
-    else if (test_name == "coefficient")
+    else if (test_name == "coefficient" || test_name == "monitor")
       ring_period = 100.7;
     else
       ring_period = 100.0;
@@ -647,7 +647,7 @@
     int strip;
     strip = node - 1;
     if (node == 0)
-      shadow_fraction = int'(data[7:0]);
+      shadow_fraction = spike_fraction_written(data);
     else if (address < ADDRESS_THRESHOLD)
       shadow_pedestal[4*strip + (address - ADDRESS_PEDESTAL) / 2][(address - ADDRESS_PEDESTAL) % 2] = int'(data[11:0]);
     else
@@ -674,10 +674,10 @@
     change.must_drop = 1'b0;
     if (node == 0) begin
       change.kind = KIND_FRACTION;
-      change.value = int'(data[7:0]);
+      change.value = spike_fraction_written(data);
       change.offset_min = 4;
       change.offset_max = 9;
-      change.label = $sformatf("SPIKE_FRACTION <= %0d", change.value);
+      change.label = $sformatf("SPIKE_FRACTION <= 0x%03h", change.value);
     end else if (address < ADDRESS_THRESHOLD) begin
       change.kind = KIND_PEDESTAL;
       change.channel = 4 * (node - 1) + (address - ADDRESS_PEDESTAL) / 2;
@@ -969,7 +969,7 @@
   endfunction
 
   function automatic void set_fraction(int value);
-    if (value != shadow_fraction || value != scoreboard.reference().fraction)
+    if (value != shadow_fraction || value != scoreboard.reference().spike_fraction())
       write_register(0, ADDRESS_FRACTION, 64'(value));
   endfunction
 
@@ -1421,7 +1421,8 @@
     write_register(1, ADDRESS_STATUS, 64'h6);
     read_all_status();
 
-    // stored widths: upper data bits are dropped
+    // stored widths: upper data bits are dropped. SPIKE_FRACTION keeps bit 8, so this write also turns the
+    // monitor on, and it stays on in the traffic below until a fraction write there clears it.
     write_register(0, ADDRESS_FRACTION, 64'hFFFF_FFFF_FFFF_FF5A);
     for (int strip = 0; strip < STRIPS; strip++) begin
       write_register(strip + 1, ADDRESS_PEDESTAL + 2 * strip, 64'hA5A5_0000_0000_F000 | $urandom_range(400, 60));
@@ -2541,6 +2542,362 @@
     expect_settled("test mode");
   endtask
 
+  // 11. MONITOR: spikes kept at the corners, edges and centre, toggles in traffic, read-back and width
+  localparam int MONITOR_THRESHOLD = 100;
+
+  // Level whose energy under monitor_word is the one asked for
+  function automatic int monitor_level(int energy);
+    return (256 * energy + 126) / 127;
+  endfunction
+
+  // A corner, an edge and a centre crystal whose bins leave 64, and a second corner for a tie
+  function automatic bit monitor_timed(int channel);
+    return channel == 3 || channel == 7 || channel == 9 || channel == 12;
+  endfunction
+
+  // Amplitude from the newest sample and time from the one before it. On a timed channel a level held for a
+  // second crossing moves the bin away from 64, so the tower time names the channel. The other channels stay
+  // at bin 64 and need one word each.
+  function automatic weight_set_t monitor_word(int channel);
+    int amplitude[5] = '{0, 0, 0, 0, 127};
+    int timing[3];
+    timing[0] = 0;
+    timing[1] = 0;
+    timing[2] = 0;
+    if (monitor_timed(channel))
+      timing[2] = channel % 2 ? -(20 + 5 * channel) : 20 + 5 * channel;
+    return pack_weights(amplitude, timing);
+  endfunction
+
+  function automatic tpg_coefficient_memory monitor_memory();
+    tpg_coefficient_memory planned;
+    planned = new();
+    for (int key = 0; key < STRIPS * BANKS * BANK_WORDS; key++)
+      planned.write(key, monitor_word(4 * (key / 1024) + 2 * ((key / 512) % 2) + (key % 512) / 256));
+    return planned;
+  endfunction
+
+  function automatic void plan_scene(ref bit [12:0] plan[$], ref int bcr_mask[$], input int level[CHANNELS],
+                                     int crossings);
+    for (int crossing = 0; crossing < crossings; crossing++) begin
+      for (int channel = 0; channel < CHANNELS; channel++)
+        plan.push_back({1'b0, 12'(level[channel])});
+      bcr_mask.push_back(0);
+    end
+  endfunction
+
+  // Crystal 0 beside crystal 1 is a spike at f = 200 and not at f = 40, crystal 1 never is one, and crystal
+  // 10 alone is a spike at both, so each pair of f and MONITOR below gives a word of its own
+  function automatic void set_monitor_scene();
+    foreach (scene_level[channel])
+      scene_level[channel] = 0;
+    scene_level[0] = monitor_level(700);
+    scene_level[1] = monitor_level(200);
+    scene_level[10] = monitor_level(700);
+  endfunction
+
+  function automatic void check_monitor_scene(tpg_coefficient_memory planned, int pedestal[CHANNELS][2],
+                                              int threshold[CHANNELS], ref bit needed[int]);
+    int            values[4] = '{'h028, 'h1C8, 'h128, 'h0C8};
+    trigger_word_t words[4];
+    bit [11:0]     code[CHANNELS];
+    bit            gain[CHANNELS];
+    bit [12:0]     plan[$];
+    int            bcr_mask[$];
+    int            quiet[CHANNELS];
+    foreach (quiet[channel])
+      quiet[channel] = 0;
+    plan_scene(plan, bcr_mask, quiet, 1);
+    plan_scene(plan, bcr_mask, scene_level, 5);
+    preview_words(planned, pedestal, threshold, plan, needed);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      code[channel] = 12'(pedestal[channel][0] + scene_level[channel]);
+      gain[channel] = 1'b0;
+    end
+    foreach (values[index]) begin
+      tpg_model preview;
+      preview = new(planned);
+      preview.pedestal = pedestal;
+      preview.threshold = threshold;
+      preview.load_spike_fraction(values[index]);
+      for (int crossing = 0; crossing < 3; crossing++)
+        words[index] = preview.step(code, gain, 1'b0);
+      for (int other = 0; other < index; other++) begin
+        if (words[other] == words[index])
+          scoreboard.bench_error = $sformatf("monitor scene: SPIKE_FRACTION 0x%03h and 0x%03h give one word",
+                                             values[other], values[index]);
+      end
+    end
+  endfunction
+
+  // Two strips and two crystals away, never a neighbour
+  function automatic int far_crystal(int channel);
+    return 4 * ((channel / CHANNELS_PER_STRIP + 2) % STRIPS) + (channel % CHANNELS_PER_STRIP + 2) % CHANNELS_PER_STRIP;
+  endfunction
+
+  task automatic test_monitor();
+    int                    order[CHANNELS] = '{0, 3, 12, 15, 1, 2, 4, 8, 7, 11, 13, 14, 5, 6, 9, 10};
+    int                    pedestal[CHANNELS][2];
+    int                    threshold[CHANNELS];
+    int                    level[CHANNELS];
+    int                    quiet[CHANNELS];
+    bit [12:0]             plan[$];
+    int                    bcr_mask[$];
+    int                    check_channel[$];
+    int                    check_kind[$];
+    tpg_coefficient_memory planned;
+    tpg_model              kept;
+    tpg_model              zeroed;
+    bit                    needed[int];
+    bit [11:0]             code[CHANNELS];
+    bit                    gain[CHANNELS];
+    int                    checks;
+    int                    checked;
+    int                    write_phase[3] = '{0, 0, 0};
+    watchdog_ns = 3.0e6;
+    power_up(10, 3);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      pedestal[channel][0] = 0;
+      pedestal[channel][1] = 0;
+      threshold[channel] = MONITOR_THRESHOLD;
+      quiet[channel] = 0;
+    end
+    checks = 0;
+
+    // Each crystal in turn: a spike alone with a crystal under its threshold far away, then a spike above a
+    // real shower elsewhere. One empty crossing after each scene keeps a timed channel on two bins.
+    foreach (order[index]) begin
+      int  centre;
+      bit  near;
+      int  peak;
+      int  side;
+      centre = order[index];
+      near = centre >= 14 || is_neighbour(centre, 14) || is_neighbour(centre, 15);
+      peak = near ? 0 : 15;
+      side = near ? 1 : 14;
+
+      foreach (level[channel])
+        level[channel] = 0;
+      level[centre] = monitor_level(700);
+      level[far_crystal(centre)] = monitor_level(80);
+      plan_scene(plan, bcr_mask, level, 2);
+      check_channel.push_back(-1);
+      check_kind.push_back(0);
+      check_channel.push_back(centre);
+      check_kind.push_back(1);
+
+      level[far_crystal(centre)] = 0;
+      level[peak] = monitor_level(500);
+      level[side] = monitor_level(200);
+      plan_scene(plan, bcr_mask, level, 2);
+      check_channel.push_back(-1);
+      check_kind.push_back(0);
+      check_channel.push_back(centre);
+      check_kind.push_back(monitor_timed(centre) ? 2 : 3);
+      checks += monitor_timed(centre) ? 3 : 2;
+
+      // a spike that ties with the shower's peak: the lower channel gives the tower time
+      if (centre == 12 || centre == 9) begin
+        level[centre] = monitor_level(500);
+        plan_scene(plan, bcr_mask, quiet, 1);
+        plan_scene(plan, bcr_mask, level, 2);
+        for (int crossing = 0; crossing < 3; crossing++) begin
+          check_channel.push_back(-1);
+          check_kind.push_back(0);
+        end
+      end
+      plan_scene(plan, bcr_mask, quiet, 1);
+      check_channel.push_back(-1);
+      check_kind.push_back(0);
+    end
+
+    // two empty crossings bring every phase register back to bin 64 for the traffic that follows
+    plan_scene(plan, bcr_mask, quiet, 2);
+    check_channel.push_back(-1);
+    check_kind.push_back(0);
+    check_channel.push_back(-1);
+    check_kind.push_back(0);
+
+    // The spikes must be flagged and kept and must enter the strip sum. A kept spike on a timed channel must
+    // also change the tower time.
+    planned = monitor_memory();
+    kept = new(planned);
+    kept.threshold = threshold;
+    kept.load_spike_fraction('h140);
+    zeroed = new(planned);
+    zeroed.threshold = threshold;
+    zeroed.load_spike_fraction('h040);
+    checked = 0;
+    for (int crossing = 0; crossing < plan.size() / CHANNELS; crossing++) begin
+      trigger_word_t word;
+      trigger_word_t release_word;
+      int            centre;
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        code[channel] = plan[crossing * CHANNELS + channel][11:0];
+        gain[channel] = 1'b0;
+      end
+      word = kept.step(code, gain, 1'b0);
+      release_word = zeroed.step(code, gain, 1'b0);
+      centre = check_channel[crossing];
+      if (check_kind[crossing] != 0 && kept.spike[centre] && kept.energy[centre] > 0
+          && kept.filtered[centre] == kept.energy[centre] && zeroed.filtered[centre] == 0
+          && word[79:64] != release_word[79:64])
+        checked++;
+      if (check_kind[crossing] == 2 && kept.spike[centre] && kept.bin[centre] != ZERO_PHASE_BIN
+          && int'(word[86:80]) == kept.bin[centre] && word[86:80] != release_word[86:80])
+        checked++;
+    end
+    if (checked != checks || kept.unknown_word_read)
+      scoreboard.bench_error = $sformatf("monitor scenes: %0d of %0d checks reached", checked, checks);
+
+    preview_words(planned, pedestal, threshold, plan, needed);
+    set_monitor_scene();
+    check_monitor_scene(planned, pedestal, threshold, needed);
+    configure(pedestal, threshold, 'h140);
+    load_words(planned, needed);
+    ring_sync();
+    $display("monitor: %0d coefficient words loaded", needed.num());
+    run_plan(plan, bcr_mask);
+
+    // MONITOR toggled while fits flow, first with f and then alone. The ring clock of this run drifts
+    // against the crossings, so the writes land at every cycle of one.
+    traffic_mode = MODE_SCENE;
+    resume_traffic();
+    core_cycles(3 * 4);
+    for (int write = 0; write < 12; write++) begin
+      int     started;
+      longint cycle;
+      started = frames_started;
+      write_register(0, ADDRESS_FRACTION, write % 2 == 0 ? 64'h1C8 : write < 6 ? 64'h028 : 64'h0C8);
+      wait_frame_start(started + 1);
+      cycle = core_cycle_at(last_sampled);
+      write_phase[((cycle - next_strobe_cycle) % 3 + 3) % 3]++;
+      ring_sync();
+    end
+
+    // bit 8 reads back, and bits 63 to 9 are dropped
+    write_register(0, ADDRESS_FRACTION, 64'h100);
+    read_register(0, ADDRESS_FRACTION);
+    write_register(0, ADDRESS_FRACTION, 64'hFFFF_FFFF_FFFF_FE5A);
+    read_register(0, ADDRESS_FRACTION);
+    write_register(0, ADDRESS_FRACTION, 64'hFFFF_FFFF_FFFF_FF5A);
+    read_register(0, ADDRESS_FRACTION);
+    write_register(0, ADDRESS_FRACTION, 64'h200);
+    read_register(0, ADDRESS_FRACTION);
+    ring_sync();
+    core_cycles(60);
+    stop_traffic();
+    expect_settled("monitor");
+    report_corners();
+    require_corner(CORNER_SPIKE_KEPT);
+    require_corner(CORNER_KEPT_TOWER_TIME);
+    require_corner(CORNER_MONITOR_BELOW);
+    require_corner(CORNER_TOWER_TIE);
+    $display("monitor: target edge in crossing cycles 0, 1, 2: %0d %0d %0d", write_phase[0], write_phase[1],
+             write_phase[2]);
+    for (int phase = 0; phase < 3; phase++) begin
+      if (write_phase[phase] < 2)
+        scoreboard.bench_error = $sformatf("MONITOR writes reached crossing cycle %0d only %0d times", phase,
+                                           write_phase[phase]);
+    end
+  endtask
+
+  // 12. Ring reset alone and core reset alone in each phase of a transfer that carries MONITOR, the first
+  // access after each, and the reload that sends MONITOR again
+  function automatic bit [63:0] other_monitor_value(int value);
+    return value == 'h1C8 ? 64'h028 : 64'h1C8;
+  endfunction
+
+  task automatic test_monitor_reset();
+    int                    ring_offsets[14] = '{-3, 0, 1, 2, 3, 4, 6, 12, 13, 14, 16, 24, 48, 96};
+    int                    core_offsets[11] = '{0, 1, 2, 3, 5, 14, 24, 48, 96, 400, 600};
+    int                    pedestal[CHANNELS][2];
+    int                    threshold[CHANNELS];
+    tpg_coefficient_memory planned;
+    bit                    needed[int];
+    watchdog_ns = 4.0e6;
+    power_up(10, 3);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      pedestal[channel][0] = 0;
+      pedestal[channel][1] = 0;
+      threshold[channel] = 0;
+    end
+    planned = monitor_memory();
+    set_monitor_scene();
+    check_monitor_scene(planned, pedestal, threshold, needed);
+    load_words(planned, needed);
+    write_register(0, ADDRESS_FRACTION, 64'h028);
+    ring_sync();
+    traffic_mode = MODE_SCENE;
+    start_traffic(core_cycle + 3);
+    core_cycles(30);
+
+    // Ring reset: the write is lost, or its transfer completes whole or not at all. The first frame that the
+    // master accepts afterwards reads the reset value or writes again.
+    foreach (ring_offsets[index]) begin
+      int        started;
+      bit [63:0] value;
+      tb_frame   frame;
+      expect_settled($sformatf("monitor ring reset, before offset %0d", ring_offsets[index]));
+      value = other_monitor_value(scoreboard.reference().spike_fraction());
+      started = frames_started;
+      write_register(0, ADDRESS_FRACTION, value);
+      wait_frame_start(started + 1);
+      request_ring_reset(core_cycle_at(last_sampled + ring_offsets[index] * core_period), 3);
+      wait (ring_rst_n === 1'b0);
+      if (index % 2)
+        frame = queue_frame(0, OP_WRITE, ADDRESS_FRACTION, other_monitor_value(int'(value)),
+                            "first write after ring reset");
+      else
+        frame = queue_frame(0, OP_READ, ADDRESS_FRACTION, '0, "first read after ring reset");
+      wait (ring_rst_n === 1'b1);
+      wait_frame_start(started + 2);
+      if (frame.start != ring_idle_from + 97)
+        scoreboard.bench_error = $sformatf("first frame after a ring reset started %0d ring cycles after the release",
+                                           frame.start - ring_idle_from);
+      ring_sync();
+      core_cycles(3 * 8);
+    end
+
+    // Core reset: an open transfer completes after it and the reload sends SPIKE_FRACTION again with bit 8.
+    // The first strobe comes in cycle 2 after the release, with bcr in cycle 1 (ignored) or 2 (marks it),
+    // and a read follows the release at once.
+    foreach (core_offsets[index]) begin
+      int     started;
+      int     length;
+      int     samples;
+      longint reset_cycle;
+      expect_settled($sformatf("monitor core reset, before offset %0d", core_offsets[index]));
+      started = frames_started;
+      write_register(0, ADDRESS_FRACTION, other_monitor_value(scoreboard.reference().spike_fraction()));
+      wait_frame_start(started + 1);
+      reset_cycle = core_cycle_at(last_sampled + core_offsets[index] * core_period);
+      length = 4;
+      while (((reset_cycle + length + 3 - next_strobe_cycle) % 3 + 3) % 3 != 0)
+        length++;
+      schedule_bcr(reset_cycle + length + 2 + index % 2);
+      request_core_reset(reset_cycle, length);
+      wait (core_rst_n === 1'b0);
+      samples = sample_index;
+      wait (core_rst_n === 1'b1);
+      read_register(0, ADDRESS_FRACTION);
+      wait (core_cycle == reset_cycle + length + 4);
+      if (sample_index != samples + 1)
+        scoreboard.bench_error = $sformatf("core reset at offset %0d: %0d samples accepted up to cycle 2",
+                                           core_offsets[index], sample_index - samples);
+      ring_sync();
+      wait_quiet();
+      core_cycles(3 * 6);
+    end
+    read_register(0, ADDRESS_STATUS);
+    ring_sync();
+    core_cycles(30);
+    stop_traffic();
+    expect_settled("monitor reset");
+    $display("monitor reset: %0d ring and %0d core resets, at most %0d candidate core states", $size(ring_offsets),
+             $size(core_offsets), scoreboard.most_hypotheses);
+  endtask
+
   initial begin
     wait (settings_ready);
     case (test_name)
@@ -2554,6 +2911,8 @@
       "ring_reset_sweep":  test_ring_reset_sweep();
       "core_reset_sweep":  test_core_reset_sweep();
       "random_start":      test_random_start();
+      "monitor":           test_monitor();
+      "monitor_reset":     test_monitor_reset();
       default:             fail({"unknown test ", test_name});
     endcase
     if (quiet_violations > 0)
