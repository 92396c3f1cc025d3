diff -ruN a/model/bromo_pec_model_pkg.sv b/model/bromo_pec_model_pkg.sv
--- a/model/bromo_pec_model_pkg.sv
+++ b/model/bromo_pec_model_pkg.sv
@@ -69,6 +69,13 @@
     end
   endfunction
 
+  // output signature: S after one more accepted beat
+  localparam logic [31:0] SIGNATURE_POLYNOMIAL = 32'h04C1_1DB7;
+
+  function automatic logic [31:0] signature_step(logic [31:0] signature, logic [31:0] beat);
+    return {signature[30:0], 1'b0} ^ (signature[31] ? SIGNATURE_POLYNOMIAL : 32'd0) ^ beat;
+  endfunction
+
   // coarse tap index by (|dc|, |dk|)
   function automatic int coarse_tap_index(int row_offset, int column_offset);
     int a;
diff -ruN a/tb/bromo_pec_tb.sv b/tb/bromo_pec_tb.sv
--- a/tb/bromo_pec_tb.sv
+++ b/tb/bromo_pec_tb.sv
@@ -1641,6 +1641,277 @@
     scoreboard.check_all();
   endtask
 
+  // output signature: reads and clears against the model's beats, each reset alone, and accesses in the first hclk
+  // cycle after each reset ends
+  task automatic signature_pair(output logic [31:0] signature);
+    logic [31:0] low_half;
+    logic [31:0] high_half;
+    read_register(ADDR_OUT_SIGNATURE_LO, low_half);
+    read_register(ADDR_OUT_SIGNATURE_HI, high_half);
+    signature = {high_half[15:0], low_half[15:0]};
+    scoreboard.check(low_half[31:16] == 0 && high_half[31:16] == 0,
+                     $sformatf("signature halves with unused bits set: %08h %08h", low_half, high_half));
+  endtask
+
+  task automatic expect_signature(logic [31:0] expected, string when);
+    logic [31:0] signature;
+    signature_pair(signature);
+    scoreboard.check(signature == expected, $sformatf("signature %s: read %08h, expected %08h", when, signature, expected));
+  endtask
+
+  // reads of both halves, one every 40 to 150 clk cycles, while the output streams
+  task automatic signature_reads(int count);
+    logic [31:0] value;
+    for (int n = 0; n < count; n++) begin
+      repeat (40 + $urandom_range(110)) @(posedge clk);
+      read_register(n % 2 == 0 ? ADDR_OUT_SIGNATURE_LO : ADDR_OUT_SIGNATURE_HI, value);
+    end
+  endtask
+
+  // rst_n rises with an access to the signature in the first hclk cycle after it, and accesses to both halves
+  // follow across the windows R and P. One that starts before R must end with ERROR, one from P on is performed,
+  // and every read that is performed returns 0, since no beat leaves that soon.
+  task automatic signature_after_rst_n(logic first_write, logic [15:0] first_address);
+    ahb_record_t list[$];
+    real rise_ns;
+    real refused_ns;
+    real performed_ns;
+    int refused;
+    int performed;
+    real last_error_ns;
+    real first_okay_ns;
+    refused_ns = 13.0 * clk_period_ns + 2.0 * hclk_period_ns;
+    performed_ns = 17.0 * clk_period_ns + 3.0 * hclk_period_ns;
+    @(posedge rst_n);
+    rise_ns = $realtime;
+    list.push_back(transfer(first_write, first_address, 32'hFFFF_FFFF, 3'd2));
+    for (int n = 0; n < 11; n++)
+      list.push_back(transfer(n % 4 >= 2, n % 2 == 0 ? ADDR_OUT_SIGNATURE_HI : ADDR_OUT_SIGNATURE_LO, $urandom, 3'd2));
+    ahb_sequence(list, 0);
+    scoreboard.check(list[0].start_ns - rise_ns < 2.0 * hclk_period_ns,
+                     $sformatf("bench: the first access ends its address phase %0.3f ns after rst_n rises",
+                               list[0].start_ns - rise_ns));
+    refused = 0;
+    performed = 0;
+    last_error_ns = -1.0;
+    first_okay_ns = -1.0;
+    foreach (list[i]) begin
+      real start_ns;
+      string name;
+      start_ns = list[i].start_ns - rise_ns;
+      if (list[i].result == AHB_ERROR) last_error_ns = start_ns;
+      if (list[i].result == AHB_OKAY && first_okay_ns < 0.0) first_okay_ns = start_ns;
+      name = $sformatf("%s 0x%04h %0.1f ns after rst_n rises", list[i].write ? "write" : "read", list[i].address, start_ns);
+      if (start_ns < refused_ns) begin
+        refused++;
+        scoreboard.check(list[i].result == AHB_ERROR, $sformatf("signature %s: %s, expected ERROR", name,
+                                                                list[i].result.name()));
+      end else if (start_ns >= performed_ns) begin
+        performed++;
+        scoreboard.check(list[i].result == AHB_OKAY, $sformatf("signature %s: %s, expected OKAY", name,
+                                                               list[i].result.name()));
+      end else begin
+        scoreboard.check(list[i].result != AHB_ABORTED, $sformatf("signature %s: no response", name));
+      end
+      if (!list[i].write && list[i].result == AHB_OKAY)
+        scoreboard.check(list[i].read_data == 0, $sformatf("signature %s: read %08h, expected 0", name, list[i].read_data));
+    end
+    scoreboard.check(refused > 0 && performed > 0,
+                     $sformatf("bench: %0d accesses before R and %0d from P on after rst_n", refused, performed));
+    $display("signature after rst_n rises: the last ERROR access starts at %0.1f ns, the first OKAY one at %0.1f ns (R %0.1f, P %0.1f)",
+             last_error_ns, first_okay_ns, refused_ns, performed_ns);
+    scoreboard.check(scoreboard.received_output_beats() == 0, "output beats right after rst_n");
+  endtask
+
+  // beats of the epoch's output from first_beat on
+  task automatic wait_outputs_from(int first_beat, int count);
+    while (scoreboard.received_output_beats() < first_beat + count) @(posedge clk);
+  endtask
+
+  task automatic run_signature();
+    frame_stimulus frame;
+    ahb_record_t list[$];
+    logic [31:0] signature;
+    logic [31:0] beats[$];
+    int held_beats;
+    int first_beat;
+    logic [31:0] bits_seen;
+    int window_start[$] = '{0, 448, 960};
+    int window_end[$] = '{64, 512, 1024};
+    // The worked example: a one-band frame of density 0x80 in columns 0 to 15 of every row and 0 elsewhere, under
+    // the reset kernel (factor 1.0) and gain 0x800 (1.0) in those columns, so every dose there is 128. Its
+    // signature was computed by folding the model's 2048 output beats of the frame (the band and its closing band)
+    // into S from 0, in the order they leave.
+    localparam logic [31:0] WORKED_EXAMPLE = 32'hD434_ED8E;
+
+    release_resets();
+    expect_signature(0, "after reset");
+    write_register(ADDR_IRQ_ENABLE, 32'h01);
+    for (int x = 0; x < 16; x++) begin
+      list.delete();
+      for (int r = 0; r < 8; r++) list.push_back(transfer(1, gain_address(x, r), 32'h800, 3'd2));
+      ahb_sequence(list, 0);
+      foreach (list[i]) scoreboard.check(list[i].result == AHB_OKAY, $sformatf("gain write 0x%04h: %s", list[i].address,
+                                                                                list[i].result.name()));
+    end
+
+    // the worked example, read as the chip reads it: cleared while idle, the frame without a seam, FRAME_DONE
+    frame = new(1);
+    foreach (frame.density[y]) for (int x = 0; x < 16; x++) frame.density[y][x] = 8'h80;
+    write_register(ADDR_OUT_SIGNATURE_LO, 32'h0);
+    sink_random(0, 1);
+    push_frame(frame, 0, 0);
+    while (irq !== 1'b1) @(posedge hclk);
+    signature_pair(signature);
+    clear_irq_status(32'h01);
+    scoreboard.model_beats(0, beats);
+    scoreboard.check(beats.size() == 2 * COLUMNS, $sformatf("bench: the worked example has %0d beats", beats.size()));
+    $display("worked example: the model's signature is %08h", scoreboard.fold_signature(beats, 0, beats.size()));
+    scoreboard.check(scoreboard.fold_signature(beats, 0, beats.size()) == WORKED_EXAMPLE,
+                     $sformatf("worked example: the model's signature is %08h, not %08h",
+                               scoreboard.fold_signature(beats, 0, beats.size()), WORKED_EXAMPLE));
+    scoreboard.check(signature == WORKED_EXAMPLE, $sformatf("worked example: signature read %08h, expected %08h", signature,
+                                                            WORKED_EXAMPLE));
+
+    // writes to OUT_SIGNATURE_HI and to the other compute-side registers leave S alone, and a write of any value to
+    // OUT_SIGNATURE_LO clears it while idle
+    write_register(ADDR_OUT_SIGNATURE_HI, 32'hFFFF_FFFF);
+    load_kernel(tap_set(3), ALL_TAPS);
+    write_register(ADDR_BAND_COUNT, 32'hFFFF_FFFF);
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_signature(WORKED_EXAMPLE, "after writes to other registers");
+    write_register(ADDR_OUT_SIGNATURE_LO, 32'h5A5A_A5A5);
+    expect_signature(0, "after a clear while idle");
+
+    // random density with output backpressure and input gaps, read after the frame. The factor is clamped at 4095
+    // and every gain is 0xFFF, so the levels reach 8 and every bit of a beat is seen
+    load_gain_windows(window_start, window_end, GAIN_FULL);
+    frame = new(2);
+    foreach (frame.density[y]) for (int x = 0; x < COLUMNS; x++) frame.density[y][x] = 8'($urandom_range(255));
+    frame.keep_windows(window_start, window_end);
+    sink_random(20, 8);
+    first_beat = scoreboard.outputs.size();
+    push_band(frame, 0, 10, 6, 1);
+    push_band(frame, 1, 10, 6, 1);
+    wait_outputs_done();
+    signature_pair(signature);
+    bits_seen = '0;
+    for (int n = first_beat; n < scoreboard.outputs.size(); n++) bits_seen |= scoreboard.outputs[n].data;
+    scoreboard.check(bits_seen == '1, $sformatf("bench: beat bits %08h never set", ~bits_seen));
+
+    // reads while streaming, and a clear in the middle of a frame where the doses are not 0. S runs on through the
+    // kernel load before it
+    load_kernel(tap_set(0), ALL_TAPS);
+    frame = new(2);
+    frame.fill_layout(seed + 1);
+    frame.keep_windows(window_start, window_end);
+    sink_random(10, 4);
+    first_beat = scoreboard.received_output_beats();
+    push_frame(frame, 0, 0);
+    wait_outputs_from(first_beat, 100);
+    signature_reads(6);
+    wait_outputs_from(first_beat, COLUMNS + 452);
+    write_register(ADDR_OUT_SIGNATURE_LO, 32'h0);
+    signature_reads(8);
+    wait_outputs_done();
+    signature_pair(signature);
+
+    // rst_n in mid-stream, with a refused clear in the first hclk cycle after it
+    frame = new(2);
+    frame.fill_layout(seed + 2);
+    frame.keep_windows(window_start, window_end);
+    sink_random(0, 1);
+    first_beat = scoreboard.received_output_beats();
+    push_frame(frame, 0, 0);
+    wait_outputs_from(first_beat, COLUMNS + 300);
+    scoreboard.check(s_axis_tvalid && m_axis_tvalid, "bench: the stream is not running at rst_n");
+    assert_rst_n();
+    repeat (10) @(posedge clk);
+    fork
+      release_rst_n();
+      signature_after_rst_n(1, ADDR_OUT_SIGNATURE_LO);
+    join
+
+    // rst_n during an output stall, after S has been read in the stall
+    frame = new(2);
+    frame.fill_layout(seed + 3);
+    frame.keep_windows(window_start, window_end);
+    push_frame(frame, 0, 0);
+    wait_outputs_from(0, 700);
+    sink_hold = 1;
+    repeat (60) @(posedge clk);
+    held_beats = scoreboard.received_output_beats();
+    signature_pair(signature);
+    scoreboard.check(scoreboard.received_output_beats() == held_beats, "bench: beats left during the stall");
+    assert_rst_n();
+    repeat (10) @(posedge clk);
+    fork
+      release_rst_n();
+      signature_after_rst_n(0, ADDR_OUT_SIGNATURE_HI);
+    join
+    sink_hold = 0;
+
+    // rst_n during an input gap, after S has been read with the pipeline frozen
+    frame = new(2);
+    frame.fill_layout(seed + 4);
+    frame.keep_windows(window_start, window_end);
+    push_frame(frame, 0, 0);
+    source_queue[FIRST_HEADER_BEATS + COLUMNS + HEADER_BEATS + 460].gap = 600;
+    wait_input_beats(scoreboard.epoch_first_input[scoreboard.epochs() - 1] + FIRST_HEADER_BEATS + COLUMNS + HEADER_BEATS
+                     + 460);
+    repeat (100) @(posedge clk);
+    held_beats = scoreboard.received_output_beats();
+    signature_pair(signature);
+    scoreboard.check(s_axis_tvalid == 1'b0, "bench: source not in its gap");
+    scoreboard.check(scoreboard.received_output_beats() == held_beats, "bench: beats left during the input gap");
+    assert_rst_n();
+    repeat (10) @(posedge clk);
+    fork
+      release_rst_n();
+      signature_after_rst_n(0, ADDR_OUT_SIGNATURE_LO);
+    join
+
+    // hresetn alone while streaming, each time with a read cut by it and an access in the first hclk cycle after it
+    // rises: reads of both halves, then a clear
+    frame = new(2);
+    frame.fill_layout(seed + 5);
+    frame.keep_windows(window_start, window_end);
+    sink_random(15, 5);
+    push_frame(frame, 0, 0);
+    for (int k = 0; k < 3; k++) begin
+      wait_outputs_from(0, 400 + 800 * k);
+      fork
+        begin
+          ahb_record_t cut[$];
+          cut.push_back(transfer(0, k == 1 ? ADDR_OUT_SIGNATURE_LO : ADDR_OUT_SIGNATURE_HI, '0, 3'd2));
+          ahb_sequence(cut, 0);
+        end
+        begin
+          wait_hclk(2 + k);
+          @(posedge hclk);
+          hresetn <= #(DRIVE_NS) 1'b0;
+        end
+      join
+      wait_hclk(3);
+      list.delete();
+      list.push_back(transfer(k == 2, k == 1 ? ADDR_OUT_SIGNATURE_HI : ADDR_OUT_SIGNATURE_LO, 32'h0, 3'd2));
+      ahb_sequence(list, 1);
+      scoreboard.check(list[0].result == AHB_OKAY, $sformatf("signature %s in the first cycle after hresetn: %s",
+                                                            list[0].write ? "clear" : "read", list[0].result.name()));
+      signature_reads(4);
+    end
+    wait_outputs_done();
+    sink_random(0, 1);
+    signature_pair(signature);
+
+    scoreboard.check_signature_all();
+    $display("signature: %0d reads checked, %0d of them while S changed; %0d clears, %0d of them while S changed",
+             scoreboard.signature_reads, scoreboard.signature_spanning_reads, scoreboard.signature_clears,
+             scoreboard.signature_spanning_clears);
+    scoreboard.check(scoreboard.signature_spanning_reads >= 10, "bench: too few reads met accepted beats");
+    scoreboard.check(scoreboard.signature_spanning_clears >= 1, "bench: no clear met accepted beats");
+  endtask
+
   task automatic finish_run();
     $display("%s: %0d frames, %0d output beats checked", test_name, scoreboard.frames_checked, scoreboard.beats_checked);
     $display("%0d passed, %0d failed", scoreboard.passed, scoreboard.failed);
@@ -1687,6 +1958,7 @@
       "malformed": run_malformed();
       "register_map": run_register_map();
       "delayed_start": run_delayed_start();
+      "signature": run_signature();
       default: scoreboard.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/bromo_pec_tb_pkg.sv b/tb/bromo_pec_tb_pkg.sv
--- a/tb/bromo_pec_tb_pkg.sv
+++ b/tb/bromo_pec_tb_pkg.sv
@@ -20,6 +20,8 @@
   localparam logic [15:0] ADDR_BAND_COUNT = 16'h0140;
   localparam logic [15:0] ADDR_STATUS = 16'h0144;
   localparam logic [15:0] ADDR_GAIN = 16'h8000;
+  localparam logic [15:0] ADDR_OUT_SIGNATURE_LO = 16'h0150;
+  localparam logic [15:0] ADDR_OUT_SIGNATURE_HI = 16'h0154;
   localparam logic [31:0] ID_VALUE = 32'h42504543;
 
   localparam real NEVER = 1.0e18;
@@ -856,6 +858,148 @@
       end
     endfunction
 
+    // output signature; a read or clear is counted as spanning when S changed during it
+    int signature_reads;
+    int signature_spanning_reads;
+    int signature_clears;
+    int signature_spanning_clears;
+    int model_frames;
+
+    // beats of an epoch accepted before time_ns, or up to it when inclusive
+    function int beats_accepted(int epoch, real time_ns, bit inclusive);
+      int count;
+      count = 0;
+      for (int i = epoch_first_output[epoch]; i < output_end(epoch); i++) begin
+        if (outputs[i].time_ns < time_ns || (inclusive && outputs[i].time_ns == time_ns)) count++;
+      end
+      return count;
+    endfunction
+
+    // the model's output beats of an epoch in order, under the kernels that its commits give
+    function void model_beats(int epoch, ref logic [31:0] beats[$]);
+      band_sequencer sequencer;
+      int lists[8192][$];
+      real starts[$];
+      bit closing[$];
+      commit_t commits[$];
+      tap_set_t sets[$];
+      int output_base;
+      beats.delete();
+      sequencer = sequence_epoch(epoch, 1);
+      gain_write_lists(lists);
+      band_starts(epoch, sequencer, starts, closing);
+      epoch_commits(epoch, starts, closing, commits);
+      foreach (commits[n])
+        if (commits[n].first_band != commits[n].last_band) bench_fault("a commit spans a band start in the signature run");
+      kernel_sets(epoch, starts, commits, 0, 0, sets);
+      sequencer.set_kernels(sets);
+      output_base = 0;
+      model_frames = sequencer.frames.size();
+      foreach (sequencer.frames[f]) begin
+        stream_frame frame;
+        frame = sequencer.frames[f];
+        prepare_frame(epoch, frame, output_base, lists);
+        frame.model.compute();
+        for (int b = 0; b < frame.output_bands(); b++)
+          for (int x = 0; x < COLUMNS; x++) beats.push_back(frame.output_beat(b, x)[31:0]);
+        output_base += frame.output_bands() * COLUMNS;
+      end
+    endfunction
+
+    // S folded from 0 over beats first to last - 1
+    function logic [31:0] fold_signature(logic [31:0] beats[$], int first, int last);
+      logic [31:0] signature;
+      signature = '0;
+      for (int n = first; n < last; n++) signature = signature_step(signature, beats[n]);
+      return signature;
+    endfunction
+
+    // Every performed access to the signature in an epoch, in order. S starts at 0 with the epoch. A read returns S
+    // after one of the beats accepted between its start and its response, and a clear restarts S at one of them.
+    // A clear that spans accepted beats leaves each of them open as the origin until later reads rule it out. Zero
+    // beats leave S at 0, so an origin right after one is the same as the origin before it and is not kept.
+    function void check_signature_epoch(int epoch, bit complete);
+      logic [31:0] beats[$];
+      int origins[$];
+      int received;
+      int differing;
+      model_beats(epoch, beats);
+      received = output_end(epoch) - epoch_first_output[epoch];
+      differing = 0;
+      for (int n = 0; n < received && n < beats.size(); n++) begin
+        if (outputs[epoch_first_output[epoch] + n].data !== beats[n]) differing++;
+        beats_checked++;
+      end
+      frames_checked += model_frames;
+      check(differing == 0, $sformatf("epoch %0d: %0d output beats differ from the model", epoch, differing));
+      if (complete) check(received == beats.size(), $sformatf("epoch %0d: %0d output beats, expected %0d", epoch, received,
+                                                              beats.size()));
+      else check(received <= beats.size(), $sformatf("epoch %0d cut by reset: %0d output beats, more than the %0d expected",
+                                                     epoch, received, beats.size()));
+      origins.push_back(0);
+      foreach (accesses[i]) begin
+        ahb_record_t a;
+        int low;
+        int high;
+        int kept[$];
+        a = accesses[i];
+        if (!in_epoch(a, epoch) || !is_word_access(a)) continue;
+        if (a.address != ADDR_OUT_SIGNATURE_LO && a.address != ADDR_OUT_SIGNATURE_HI) continue;
+        if (a.result == AHB_ABORTED && a.write && a.address == ADDR_OUT_SIGNATURE_LO)
+          bench_fault($sformatf("clear at %0.3f ns cut by hresetn", a.start_ns));
+        if (a.result != AHB_OKAY) continue;
+        low = beats_accepted(epoch, a.start_ns, 0);
+        high = beats_accepted(epoch, a.end_ns, 1);
+        if (high > beats.size()) begin
+          bench_fault($sformatf("signature access at %0.3f ns after more beats than the model gives", a.start_ns));
+          continue;
+        end
+
+        // a clear
+        if (a.write) begin
+          if (a.address == ADDR_OUT_SIGNATURE_HI) continue;
+          origins.delete();
+          for (int n = low; n <= high; n++) if (n == low || beats[n - 1] != 0) origins.push_back(n);
+          signature_clears++;
+          if (origins.size() > 1) signature_spanning_clears++;
+          continue;
+        end
+
+        // a read
+        signature_reads++;
+        if (origins[0] < low && fold_signature(beats, origins[0], low) != fold_signature(beats, origins[0], high))
+          signature_spanning_reads++;
+        foreach (origins[o]) begin
+          logic [31:0] signature;
+          bit matched;
+          if (origins[o] > high) continue;
+          matched = 0;
+          signature = fold_signature(beats, origins[o], low > origins[o] ? low : origins[o]);
+          for (int n = low > origins[o] ? low : origins[o]; n <= high; n++) begin
+            if (n > low && n > origins[o]) signature = signature_step(signature, beats[n - 1]);
+            if (a.read_data == 32'(a.address == ADDR_OUT_SIGNATURE_LO ? signature[15:0] : signature[31:16])) matched = 1;
+          end
+          if (matched) kept.push_back(origins[o]);
+        end
+        if (kept.size() == 0) begin
+          logic [31:0] nearest;
+          nearest = fold_signature(beats, origins[0], low > origins[0] ? low : origins[0]);
+          fail($sformatf("epoch %0d: %s read at %0.3f ns returned %04h, not S after any of beats %0d to %0d (S after beat %0d is %08h)",
+                         epoch, a.address == ADDR_OUT_SIGNATURE_LO ? "OUT_SIGNATURE_LO" : "OUT_SIGNATURE_HI", a.start_ns,
+                         a.read_data, low, high, low, nearest));
+        end else begin
+          pass();
+          origins = kept;
+        end
+      end
+      if (origins.size() > 1)
+        $display("epoch %0d: %0d output beats, the last clear left %0d origins open", epoch, received, origins.size());
+    endfunction
+
+    function void check_signature_all();
+      for (int e = 0; e < epochs(); e++) check_signature_epoch(e, e == epochs() - 1);
+    endfunction
+
   endclass
 
 endpackage
