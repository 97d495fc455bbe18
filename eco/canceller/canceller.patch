--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -89,8 +89,9 @@
 
   // Estimate queue
   // Entry 0 serves the next sample. Each entry holds rnd(-acc, 14) and whether
-  // the lanes computed it. Estimates 0 and 1 are zero because D is at least 2,
-  // so the queue leaves reset full with them.
+  // the lanes computed it with ec_enable set from its line shift on. Estimates
+  // 0 and 1 are zero because D is at least 2, so the queue leaves reset full
+  // with them.
   logic [1:0]          queue_valid;
   logic [1:0]          queue_computed;
   logic [1:0][23:0]    queue_correction_i;
@@ -100,7 +101,9 @@
   // rx*2^14 is a multiple of 2^14, so rnd(rx*2^14 - acc, 14) equals
   // rx + rnd(-acc, 14), which the queue holds before rx arrives. Clearing
   // ec_enable acts on the next sample. Setting it acts from the first estimate
-  // whose line shift follows, at most two samples later.
+  // whose line shift follows, at most two samples later. Every estimate's flag
+  // clears while ec_enable is low, so that an estimate shifted before a clear
+  // is never used after the next set.
   logic               cancel;
   logic signed [24:0] corrected_i;
   logic signed [24:0] corrected_q;
@@ -592,10 +595,15 @@
       product_active <= 1'b1;
       product_count <= '0;
       estimate_enabled <= enable;
-    end else if (product_issue) begin
-      product_count <= product_count + 4'd1;
-      if (product_count == 4'd14) begin
-        product_active <= 1'b0;
+    end else begin
+      if (product_issue) begin
+        product_count <= product_count + 4'd1;
+        if (product_count == 4'd14) begin
+          product_active <= 1'b0;
+        end
+      end
+      if (!enable) begin
+        estimate_enabled <= 1'b0;
       end
     end
   end
@@ -653,7 +661,7 @@
       tail_computed <= '0;
     end else begin
       tail_valid <= {tail_valid[2:0], product_issue & (product_count == 4'd14)};
-      tail_computed <= {tail_computed[2:0], estimate_enabled};
+      tail_computed <= enable ? {tail_computed[2:0], estimate_enabled} : 4'b0000;
     end
   end
 
@@ -707,6 +715,11 @@
         queue_correction_i[1] <= negated_i[37:14];
         queue_correction_q[1] <= negated_q[37:14];
       end
+
+      // Drop the flags of both entries while ec_enable is low
+      if (!enable) begin
+        queue_computed <= 2'b00;
+      end
     end
   end
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,6 +96,9 @@
    * - ec_disabled_adapt
      - ``+test=ec_disabled_adapt``
      - Known taps, ``ec_enable`` clear and ``ec_adapt`` set with ``mu_c`` of 10, and ``rx`` every 15 cycles through an echo of 0.1 at tap 0 for 3,000 samples. Every tap keeps its value, read in traffic and at the end. The run prints how far an adapting canceller would have moved the taps, and fails if that is below 65,536 LSB. Then ``ec_enable`` is set in traffic with adaptation on, and every output and tap is compared with the canceller model, which makes no update for a sample that was not cancelled. ``ec_enable`` is cleared again while the taps adapt, and the taps must equal the model and hold over 1,000 more samples.
+   * - ec_reenable
+     - ``+test=ec_reenable``
+     - ``ec_enable`` cleared and set again while the two-entry queue holds estimates formed with it set. Each of 42 trials resets the core, writes random taps, ``D`` of 2 to 30 and ``mu_c`` of 8 to 16, fills the line with uncancelled samples, writes ``CONTROL`` of 0x7 and sends 4 to 8 samples, the last one ``n``. About 20 cycles later ``CONTROL`` of 0x1 is written, with ``n+1`` strobed ``k`` cycles after ``reg_req`` rises (``k`` from 0 to 40) or with no sample in the first trial, and after 30 to 300 quiet cycles ``CONTROL`` of 0x7 again, followed by five samples. ``e[n+1]`` equals ``rx`` once ``reg_ack`` has risen and may be cancelled before. The five samples after the set must read ``U U C C C`` (``U`` for an output equal to ``rx``, ``C`` for a cancelled one), the cancelled ones must equal the canceller model started from the state before the clear, and the taps read at the end must equal the model, which makes no update for an uncancelled sample. Each trial prints the pattern it saw.
    * - lut_reads
      - ``+test=lut_reads``
      - Random tables from the reference model, predistorter adaptation on with an error of zero, and register reads of all three tables back to back during a pass. Every ``dac`` sample equals the model. Then bypass, and leaving bypass with the history of the bypassed samples.
--- a/tb/mljet_dpd_tb.sv
+++ b/tb/mljet_dpd_tb.sv
@@ -1546,6 +1546,364 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Canceller enabled again over estimates queued before a clear
+
+  localparam int ReenableAmplitude = 3000;
+  localparam string ReenablePattern = "U U C C C";
+
+  // Time of the latest clk_core rising edge
+  realtime core_rise_time = 0.0;
+
+  always @(posedge clk_core) begin
+    core_rise_time = $realtime;
+  end
+
+  // Strobe rx with the words from first_edge on, every 15 cycles, in ModeVector
+  // The words join the vector only once the force window holds the stream back,
+  // because an idle stream strobes at the next edge as soon as a word is there.
+  task automatic strobe_rx_at(longint first_edge, bit [31:0] words[$]);
+    rx_force_at = first_edge;
+    while (first_edge - (core_cycle + 1) >= 13) begin
+      wait_core(1);
+    end
+    foreach (words[index]) begin
+      rx_vector.push_back(words[index]);
+    end
+  endtask
+
+  task automatic wait_outputs(int count, string what);
+    longint start;
+    start = core_cycle;
+    while (e_observed.size() < count) begin
+      if (core_cycle - start > 20000) begin
+        fail($sformatf("%0d of %0d outputs seen while waiting for %s", e_observed.size(), count, what));
+        return;
+      end
+      wait_core(1);
+    end
+  endtask
+
+  // Tap of 256 to 512 LSB of Q2.14 on one lane and half that on two, either sign
+  function automatic longint reenable_tap();
+    longint value;
+    value = longint'($urandom_range(256 / lanes, 512 / lanes)) * 256 + $urandom_range(0, 255);
+    return $urandom_range(0, 1) == 1 ? -value : value;
+  endfunction
+
+  // Output of the next sample if the model cancelled it
+  function automatic bit [31:0] cancelled_value(ec_model model, bit [31:0] received);
+    ec_model probe;
+    probe = model.copy();
+    probe.enable = 1;
+    return probe.predict(received);
+  endfunction
+
+  function automatic string lane_text();
+    if (lanes == 1) begin
+      return "1 lane";
+    end
+    return $sformatf("%0d lanes", lanes);
+  endfunction
+
+  function automatic string cancel_letter(int m);
+    return e_observed[m] == rx_vector[m] ? "U" : "C";
+  endfunction
+
+  // One trial, with sample n+1 strobed k cycles after reg_req of the clear, or none when k is negative
+  task automatic reenable_trial(int k);
+    int delay;
+    int mu;
+    int preamble;
+    int enabled_count;
+    int first;
+    int resumed;
+    int quiet;
+    int start_delay;
+    int tap;
+    longint value_i;
+    longint value_q;
+    longint values[$];
+    longint first_edge;
+    longint last_edge;
+    longint sample_edge;
+    realtime request_time;
+    realtime request_rise;
+    realtime ack_rise;
+    realtime strobe_time;
+    bit [31:0] words[$];
+    bit [31:0] received;
+    bit [31:0] observed;
+    bit [31:0] cancelled;
+    bit [31:0] predicted;
+    bit sample_early;
+    bit consistent;
+    ec_model start[$];
+    ec_model models[$];
+    ec_model kept[$];
+    ec_model model;
+    ec_model unadapted;
+    string label;
+    string names;
+    string pattern;
+    string sample_text;
+    string mismatch;
+
+    label = k < 0 ? "no sample between the writes" : $sformatf("k %0d", k);
+    label = {label, ", ", lane_text()};
+    names = k < 0 ? "n+1 to n+5" : "n+2 to n+6";
+
+    // Restart the core with random canceller settings
+    stop_streams();
+    core_reset_pulse(4, 0);
+    wait_core(4);
+    delay = $urandom_range(2, 30);
+    mu = $urandom_range(8, 16);
+    configure_canceller(delay, mu, 0, 0);
+    ec_restart();
+    ec_check_data = 1;
+
+    // Write random taps into the DUT and the model
+    // Reading them back here would cost a third of the run on two lanes. A lost write
+    // shows in the cancelled samples after the first set and in the read at the end.
+    for (tap = 0; tap < taps_used; tap++) begin
+      value_i = reenable_tap();
+      value_q = reenable_tap();
+      write_tap(tap, value_i, value_q);
+      ec_candidates[0].weight_i[tap] = value_i;
+      ec_candidates[0].weight_q[tap] = value_q;
+    end
+
+    // Fill the reference line with uncancelled samples
+    preamble = delay + taps_used + 2;
+    rx_vector.delete();
+    for (int m = 0; m < preamble; m++) begin
+      rx_vector.push_back(random_sample(ReenableAmplitude));
+    end
+    rx_min_gap = 15;
+    rx_max_gap = 15;
+    rx_mode = ModeVector;
+    wait_outputs(preamble, "the uncancelled samples");
+
+    // Set ec_enable and ec_adapt from idle, which acts within two samples
+    first = ec_next_estimate();
+    ec_fork(1, 0, 1, first, first + 2, 0);
+    foreach (ec_candidates[index]) begin
+      ec_candidates[index].adapt = 1;
+    end
+    write_control(Bypass | EcEnable | EcAdapt);
+    ec_enable = 1;
+    ec_adapt = 1;
+
+    // Send 4 to 8 samples every 15 cycles, the last of them n
+    enabled_count = $urandom_range(4, 8);
+    for (int m = 0; m < enabled_count; m++) begin
+      words.push_back(random_sample(ReenableAmplitude));
+    end
+    first_edge = core_cycle + 3;
+    last_edge = first_edge + 15 * (enabled_count - 1);
+    strobe_rx_at(first_edge, words);
+    wait_outputs(preamble + enabled_count, "the cancelled samples");
+    if (itp_out_last_cycle - ec_latency != last_edge) begin
+      fail($sformatf("%s: sample n taken at edge %0d, the bench planned %0d", label,
+                     itp_out_last_cycle - ec_latency, last_edge));
+    end
+
+    // Keep the model state before the clear
+    // The running model cannot follow a clear over queued estimates, so the trial
+    // judges the later outputs itself.
+    foreach (ec_candidates[index]) begin
+      start.push_back(ec_candidates[index].copy());
+    end
+    ec_check_data = 0;
+
+    // Raise reg_req for the clear about 20 cycles after n, a clk_reg period after it is posted
+    while (core_cycle < last_edge + 16) begin
+      wait_core(1);
+    end
+    @(negedge clk_reg);
+    #0.001;
+    request_time = $realtime - 0.001 + reg_period_ns;
+    sample_edge = core_cycle + longint'($floor((request_time - core_rise_time) / core_period_ns)) + 1 + k;
+    words.delete();
+    words.push_back(random_sample(ReenableAmplitude));
+    fork
+      reg_write(AddressControl, Bypass);
+      begin
+        @(posedge reg_req);
+        request_rise = $realtime;
+        @(posedge reg_ack);
+        ack_rise = $realtime;
+      end
+      begin
+        if (k >= 0) begin
+          strobe_rx_at(sample_edge, words);
+          wait (core_cycle >= sample_edge);
+          strobe_time = $realtime;
+        end
+      end
+    join
+    if (request_rise - request_time > 0.01 || request_time - request_rise > 0.01) begin
+      fail($sformatf("%s: reg_req rose at %0.3f ns, the bench planned %0.3f ns", label, request_rise,
+                     request_time));
+    end
+    resumed = preamble + enabled_count;
+    if (k >= 0) begin
+      resumed++;
+      wait_outputs(resumed, "sample n+1");
+      if (itp_out_last_cycle - ec_latency != sample_edge) begin
+        fail($sformatf("%s: sample n+1 taken at edge %0d, the bench planned %0d", label,
+                       itp_out_last_cycle - ec_latency, sample_edge));
+      end
+    end
+
+    // Leave 30 to 300 quiet cycles, then set ec_enable and ec_adapt again
+    quiet = $urandom_range(30, 300);
+    wait_core(quiet);
+    write_control(Bypass | EcEnable | EcAdapt);
+
+    // Resume rx every 15 cycles, from 1 to 21 cycles after the write
+    start_delay = $urandom_range(0, 20);
+    words.delete();
+    for (int m = 0; m < 5; m++) begin
+      words.push_back(random_sample(ReenableAmplitude));
+    end
+    strobe_rx_at(core_cycle + 2 + start_delay, words);
+    wait_outputs(resumed + 5, "the samples after the set");
+    wait_core(30);
+    read_taps(values);
+
+    // Classify the five samples after the set
+    pattern = "";
+    for (int m = resumed; m < resumed + 5; m++) begin
+      if (m > resumed) begin
+        pattern = {pattern, " "};
+      end
+      pattern = {pattern, cancel_letter(m)};
+    end
+    if (pattern != ReenablePattern) begin
+      fail($sformatf("%s: %s are %s, expected %s", label, names, pattern, ReenablePattern));
+    end
+
+    // Judge e[n+1], which may be cancelled only if it came before reg_ack rose
+    if (k < 0) begin
+      models = start;
+      sample_text = "none";
+    end else begin
+      received = rx_vector[resumed - 1];
+      observed = e_observed[resumed - 1];
+      sample_early = strobe_time < ack_rise;
+      foreach (start[index]) begin
+        cancelled = cancelled_value(start[index], received);
+        if (index == 0 && cancelled == received) begin
+          fail($sformatf("%s: the estimate of e[n+1] is zero, so C and U look alike", label));
+        end
+        model = start[index].copy();
+        model.enable = observed != received;
+        void'(model.predict(received));
+        if (observed == received) begin
+          model.commit(observed);
+          models.push_back(model);
+        end else if (sample_early && observed == cancelled) begin
+          unadapted = model.copy();
+          unadapted.adapt = 0;
+          unadapted.commit(observed);
+          unadapted.adapt = 1;
+          model.commit(observed);
+          models.push_back(model);
+          models.push_back(unadapted);
+        end
+      end
+      sample_text = $sformatf("%s at %0.1f ns, reg_ack at %0.1f ns", cancel_letter(resumed - 1),
+                              strobe_time - request_rise, ack_rise - request_rise);
+      if (models.size() == 0 && !sample_early) begin
+        fail($sformatf("%s: e[n+1] is C %0.1f ns after reg_ack rose, %s are %s", label, strobe_time - ack_rise,
+                       names, pattern));
+      end else if (models.size() == 0) begin
+        fail($sformatf("%s: e[n+1] is %s, neither rx %s nor the model's cancelled %s, %s are %s", label,
+                       word_text(observed), word_text(received), word_text(cancelled_value(start[0], received)),
+                       names, pattern));
+      end
+    end
+
+    // Replay the samples after the set on the model, two uncancelled ones without updates first
+    // Values and taps are compared only when the pattern holds, so that a wrong trial costs
+    // one error and the bench's limit of 25 still leaves most of the sweep in the log.
+    mismatch = "";
+    if (pattern == ReenablePattern && models.size() > 0) begin
+      foreach (models[index]) begin
+        models[index].enable = 0;
+        models[index].adapt = 1;
+        models[index].schedule(resumed + 2, 1, 0, 1);
+      end
+      foreach (models[index]) begin
+        consistent = 1;
+        for (int m = resumed; m < resumed + 5; m++) begin
+          received = rx_vector[m];
+          cancelled = cancelled_value(models[index], received);
+          if (index == 0 && cancelled == received) begin
+            fail($sformatf("%s: the estimate of e[%0d] is zero, so C and U look alike", label, m));
+          end
+          predicted = models[index].predict(received);
+          if (consistent && predicted != e_observed[m]) begin
+            consistent = 0;
+            if (mismatch == "") begin
+              mismatch = $sformatf("e[%0d] is %s, model %s", m, word_text(e_observed[m]), word_text(predicted));
+            end
+          end
+          models[index].commit(e_observed[m]);
+        end
+        models[index].land();
+        for (tap = 0; tap < taps_used && consistent; tap++) begin
+          for (int imag = 0; imag < 2; imag++) begin
+            if (consistent && models[index].settled(tap, imag) != values[2 * tap + imag]) begin
+              consistent = 0;
+              if (mismatch == "") begin
+                mismatch = $sformatf("tap %0d %s reads 0x%06h, model 0x%06h", tap, imag ? "imag" : "real",
+                                     values[2 * tap + imag] & 24'hFFFFFF,
+                                     models[index].settled(tap, imag) & 24'hFFFFFF);
+              end
+            end
+          end
+        end
+        if (consistent) begin
+          kept.push_back(models[index]);
+        end
+      end
+      if (kept.size() == 0) begin
+        fail($sformatf("%s: %s are %s, but %s", label, names, pattern, mismatch));
+      end
+    end
+
+    // Report the trial
+    if (kept.size() > 0) begin
+      pattern = {pattern, ", values and taps match the model"};
+    end
+    note($sformatf("%s, D %0d, mu_c %0d, n %0d: n+1 %s, set after %0d quiet cycles, %s %s", label, delay, mu,
+                   preamble + enabled_count - 1, sample_text, quiet, names, pattern));
+  endtask
+
+  task automatic run_ec_reenable();
+    int failed;
+    int errors_before;
+    note($sformatf("ec_enable cleared and set again over queued estimates, %s, expected %s", lane_text(),
+                   ReenablePattern));
+
+    // Run the trial without a sample between the writes, then sweep k
+    failed = 0;
+    for (int k = -1; k <= 40; k++) begin
+      errors_before = error_count;
+      reenable_trial(k);
+      if (error_count > errors_before) begin
+        failed++;
+      end
+    end
+    stop_streams();
+    ec_check_data = 1;
+    write_control(Bypass);
+    note($sformatf("%0d of 42 trials failed", failed));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Workload
 
   task automatic run_workload();
@@ -3624,7 +3982,7 @@
     test_go = 1'b1;
     case (test_name)
       "workload", "reset_core", "reset_reg", "ec_converge_fixed", "ec_converge_irregular", "ec_disabled_adapt",
-      "lut_reads", "collisions", "capture", "bypass_adapt", "extremes": wait (test_done);
+      "ec_reenable", "lut_reads", "collisions", "capture", "bypass_adapt", "extremes": wait (test_done);
       default: fail({"unknown test ", test_name});
     endcase
     wait_core(20);
@@ -3677,6 +4035,14 @@
       test_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "ec_reenable") begin
+      run_ec_reenable();
+      test_done = 1'b1;
+    end
+  end
 
   initial begin
     wait (test_go);
