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
@@ -96,6 +96,12 @@
    * - ec_disabled_adapt
      - ``+test=ec_disabled_adapt``
      - Known taps, ``ec_enable`` clear and ``ec_adapt`` set with ``mu_c`` of 10, and ``rx`` every 15 cycles through an echo of 0.1 at tap 0 for 3,000 samples. Every tap keeps its value, read in traffic and at the end. The run prints how far an adapting canceller would have moved the taps, and fails if that is below 65,536 LSB. Then ``ec_enable`` is set in traffic with adaptation on, and every output and tap is compared with the canceller model, which makes no update for a sample that was not cancelled. ``ec_enable`` is cleared again while the taps adapt, and the taps must equal the model and hold over 1,000 more samples.
+   * - ec_reenable
+     - ``+test=ec_reenable``
+     - ``ec_enable`` cleared and set again while the two-entry queue holds estimates formed with it set. Each of 42 trials resets the core, writes random taps, ``D`` of 2 to 30 and ``mu_c`` of 8 to 16, fills the line with uncancelled samples, writes ``CONTROL`` of 0x7 and sends 4 to 8 samples, the last one ``n``. About 20 cycles later ``CONTROL`` of 0x1 is written, with ``n+1`` strobed ``k`` cycles after ``reg_req`` rises (``k`` from 0 to 40) or with no sample in the first trial, and after 30 to 300 quiet cycles ``CONTROL`` of 0x7 again, followed by five samples. ``e[n+1]`` equals ``rx`` once ``reg_ack`` has risen and may be cancelled before. The five samples after the set must read ``U U C C C`` (``U`` for an output equal to ``rx``, ``C`` for a cancelled one), the cancelled ones must equal the canceller model started from the state before the clear, and the taps read at the end must equal the model, which makes no update for an uncancelled sample. Each trial prints the pattern it saw. With ``+test=ec_disabled_adapt +reenable`` the trials run after ``ec_disabled_adapt``, which is how the sign-off bench of the canceller ECO runs them, since the command takes at most twelve runs.
+   * - ec_reenable with a fast re-set
+     - ``+test=ec_reenable +reenable_fast +core_period_ns=20``, and the same with ``+core_period_ns=15``
+     - ``ec_enable`` cleared and set again while the estimate of ``n+2`` forms. Each of 21 trials prepares the core as in ``ec_reenable`` up to sample ``n`` and then writes ``CONTROL`` of 0x1 and of 0x7 back to back at the turnaround of the fast requester, ``reg_req`` of the clear rising half a cycle plus an offset of 0 to 20 cycles after ``n``. Once the set has ended, ``rx`` resumes every 15 cycles, ``n+1`` 2 to 16 cycles later. The bench works out from the rule which estimates were shifted before the set: the estimate of a sample is shifted when the sample two before it arrives, so those of ``n+1`` and ``n+2`` (shifted at ``n-1`` and ``n``) were, and the later ones were not. ``n+1`` to ``n+5`` must therefore read ``U U C C C``, ``e[n]``, which came before the clear, must be cancelled, and the cancelled values and the taps read at the end must equal the canceller model. Each trial prints the window in which ``ec_enable`` is low, as the ``clk_core`` edges after ``n`` at which the core loads the two words. The bench takes the load as the fourth ``clk_core`` edge after the third ``clk_reg`` edge of the transfer, and checks this only through ``reg_ack`` rising three ``clk_reg`` edges after it. The run counts the trials whose window lies within edges 1 to 20, which the bench assumes to be the forming of the estimate of ``n+2``, since the ports do not show it. At 20 ns the window is 12 cycles long and starts at edge 7 at the earliest, so 2 of the 21 trials fall inside; at 15 ns it is 14 or 15 cycles long and none does. ``+reenable_fast_first=N`` starts the offsets at ``N`` (−6 to 20). Below 0, ``n`` arrives during the clear, and ``e[n]`` may be ``C``, with or without its update, or ``U`` before the clear's ``reg_ack``, and must be ``U`` after it. From −6 the windows start at edge 1 at 20 ns. One lane at 20 ns takes 0.9 ms of simulated time, two lanes 1.5 ms, and 1.9 ms from offset −6. A ``clk_core`` slower than ``clk_reg``, which the handshake does not allow, fails the run.
    * - lut_reads
      - ``+test=lut_reads``
      - Random tables from the reference model, predistorter adaptation on with an error of zero, and register reads of all three tables back to back during a pass. Every ``dac`` sample equals the model. Then bypass, and leaving bypass with the history of the bypassed samples.
@@ -160,6 +166,16 @@
 No run lets ``clk_core`` run slower than ``clk_reg``, because the handshake
 needs it at least as fast.
 
+A clear and set of ``ec_enable`` through the register port keep it low for at
+least 12 ``clk_core`` cycles, at 20 ns with the fast turnaround, and longer at
+any faster ``clk_core``. A canceller that keeps the enable flag of an estimate
+over a clear only while the estimate is in its last few cycles before the queue
+is therefore out of reach: the flag reaches the queue while ``ec_enable`` is
+still low, and the queue drops it there. A canceller that keeps the flag of an
+estimate still being formed fails the sweep from offset 0 at 20 ns on two lanes,
+but on one lane only the offsets −3 to −1 of ``+reenable_fast_first`` at 20 ns,
+where the window ends early enough before that estimate is queued.
+
 The tap write sweep cannot show a core that takes the held request fields
 straight from the ``clk_reg`` holding flip-flops instead of its own copy. The
 engine copies a tap write two ``clk_core`` cycles after the core starts it,
--- a/tb/mljet_dpd_tb.sv
+++ b/tb/mljet_dpd_tb.sv
@@ -1546,6 +1546,693 @@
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
+  // Restart the core, fill the line, set ec_enable and send samples up to n at last_edge
+  task automatic reenable_prepare(output int delay, output int mu, output int preamble, output int enabled_count,
+                                  output longint last_edge);
+    int first;
+    int tap;
+    longint value_i;
+    longint value_q;
+    longint first_edge;
+    bit [31:0] words[$];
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
+  endtask
+
+  // Replay the five samples after the set on each model, uncancelled up to first_cancelled
+  // Each model that gives every value and every tap read is kept.
+  function automatic void reenable_replay(ec_model models[$], int resumed, int first_cancelled, longint values[$],
+                                          string label, output ec_model kept[$], output string mismatch);
+    bit [31:0] received;
+    bit [31:0] cancelled;
+    bit [31:0] predicted;
+    bit consistent;
+    int tap;
+    kept.delete();
+    mismatch = "";
+    foreach (models[index]) begin
+      models[index].enable = 0;
+      models[index].adapt = 1;
+      models[index].schedule(first_cancelled, 1, 0, 1);
+    end
+    foreach (models[index]) begin
+      consistent = 1;
+      for (int m = resumed; m < resumed + 5; m++) begin
+        received = rx_vector[m];
+        cancelled = cancelled_value(models[index], received);
+        if (index == 0 && cancelled == received) begin
+          fail($sformatf("%s: the estimate of e[%0d] is zero, so C and U look alike", label, m));
+        end
+        predicted = models[index].predict(received);
+        if (consistent && predicted != e_observed[m]) begin
+          consistent = 0;
+          if (mismatch == "") begin
+            mismatch = $sformatf("e[%0d] is %s, model %s", m, word_text(e_observed[m]), word_text(predicted));
+          end
+        end
+        models[index].commit(e_observed[m]);
+      end
+      models[index].land();
+      for (tap = 0; tap < taps_used && consistent; tap++) begin
+        for (int imag = 0; imag < 2; imag++) begin
+          if (consistent && models[index].settled(tap, imag) != values[2 * tap + imag]) begin
+            consistent = 0;
+            if (mismatch == "") begin
+              mismatch = $sformatf("tap %0d %s reads 0x%06h, model 0x%06h", tap, imag ? "imag" : "real",
+                                   values[2 * tap + imag] & 24'hFFFFFF,
+                                   models[index].settled(tap, imag) & 24'hFFFFFF);
+            end
+          end
+        end
+      end
+      if (consistent) begin
+        kept.push_back(models[index]);
+      end
+    end
+  endfunction
+
+  // One trial, with sample n+1 strobed k cycles after reg_req of the clear, or none when k is negative
+  task automatic reenable_trial(int k);
+    int delay;
+    int mu;
+    int preamble;
+    int enabled_count;
+    int resumed;
+    int quiet;
+    int start_delay;
+    longint values[$];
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
+    bit sample_early;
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
+    // Prepare the core up to n
+    reenable_prepare(delay, mu, preamble, enabled_count, last_edge);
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
+      reenable_replay(models, resumed, resumed + 2, values, label, kept, mismatch);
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
+  // Canceller cleared and set again while an estimate forms
+
+  localparam string FastPattern = "U U C C C";
+
+  // Clear offsets from sample n
+  // An offset below 0 puts sample n inside the clear. The earliest one still raises
+  // reg_req of the set several cycles after sample n and so after its line shift.
+  localparam int FastEarliest = -6;
+  localparam int FastLast = 20;
+
+  // Assumed forming time of an estimate
+  // The ports do not show when an estimate enters the queue, and the interface document
+  // gives no figure. The trials take 20 cycles after sample n for the estimate of n+2
+  // and use it only to count the trials whose low window fell inside, never to judge.
+  localparam int EstimateCycles = 20;
+
+  // Follow one CONTROL write
+  // The port raises its request flag on the third clk_reg edge that sees reg_req high, and
+  // the core loads CONTROL on its fourth edge after that flag, together with its
+  // acknowledge. The load is not visible at the ports, so the task checks only that
+  // reg_ack rises on the third clk_reg edge after it, as that acknowledge needs.
+  task automatic watch_control_write(string what, output realtime request_rise, output realtime ack_rise,
+                                     output longint load_edge);
+    realtime rise;
+    realtime ack;
+    longint loaded;
+    int reg_edges;
+    @(posedge reg_req);
+    rise = $realtime;
+    fork
+      begin
+        @(posedge reg_ack);
+        ack = $realtime;
+      end
+      begin
+        repeat (3) @(posedge clk_reg);
+        repeat (4) @(posedge clk_core);
+        #0.001;
+        loaded = core_cycle;
+        reg_edges = 0;
+        while (reg_ack !== 1'b1) begin
+          @(posedge clk_reg);
+          #0.001;
+          reg_edges++;
+        end
+      end
+    join
+    if (reg_edges != 3) begin
+      fail($sformatf("reg_ack of the %s rose %0d clk_reg edges after the assumed load of CONTROL, not 3", what,
+                     reg_edges));
+    end
+    request_rise = rise;
+    ack_rise = ack;
+    load_edge = loaded;
+  endtask
+
+  // One trial, with reg_req of the clear offset cycles after sample n and the set right behind it
+  task automatic reenable_fast_trial(int offset, output bit failed, output bit enclosed);
+    int delay;
+    int mu;
+    int preamble;
+    int enabled_count;
+    int resumed;
+    int first_cancelled;
+    int errors_before;
+    longint values[$];
+    longint last_edge;
+    longint resume_edge;
+    longint shift_edge;
+    longint clear_load;
+    longint set_load;
+    realtime sample_time;
+    realtime clear_request;
+    realtime clear_ack;
+    realtime set_request;
+    realtime set_ack;
+    real clear_request_cycles;
+    real clear_ack_cycles;
+    real set_request_cycles;
+    real set_ack_cycles;
+    bit requester_fast;
+    bit [31:0] words[$];
+    bit [31:0] received;
+    bit [31:0] observed;
+    bit [31:0] cancelled;
+    ec_model start[$];
+    ec_model models[$];
+    ec_model kept[$];
+    ec_model model;
+    ec_model unadapted;
+    string label;
+    string pattern;
+    string expected;
+    string window_text;
+    string mismatch;
+
+    label = $sformatf("clear offset %0d, %s", offset, lane_text());
+    errors_before = error_count;
+
+    // Prepare the core up to n
+    reenable_prepare(delay, mu, preamble, enabled_count, last_edge);
+    resumed = preamble + enabled_count;
+
+    // Keep the models before n
+    // The running model cannot follow a clear over queued estimates, so the trial
+    // judges e[n] and the later outputs itself.
+    wait_outputs(resumed - 1, "sample n-1");
+    foreach (ec_candidates[index]) begin
+      start.push_back(ec_candidates[index].copy());
+    end
+    ec_check_data = 0;
+
+    // Wait for the clear's negedge
+    if (core_cycle >= last_edge + offset) begin
+      fail($sformatf("%s: the clear was due after edge %0d, the bench reached it at %0d", label, last_edge + offset,
+                     core_cycle));
+    end
+    while (core_cycle < last_edge + offset) begin
+      wait_core(1);
+    end
+
+    // Clear and set back to back
+    // Both writes raise reg_req 1 ps after the change of reg_ack that allows it, so
+    // ec_enable stays low for the shortest time that the handshake allows.
+    requester_fast = fast_requester;
+    fast_requester = 1'b1;
+    fork
+      begin
+        write_control(Bypass);
+        write_control(Bypass | EcEnable | EcAdapt);
+      end
+      begin
+        watch_control_write("clear", clear_request, clear_ack, clear_load);
+        watch_control_write("set", set_request, set_ack, set_load);
+      end
+    join
+    fast_requester = requester_fast;
+    ec_enable = 1;
+    ec_adapt = 1;
+
+    // Time the writes from n
+    wait_outputs(resumed, "sample n");
+    if (itp_out_last_cycle - ec_latency != last_edge) begin
+      fail($sformatf("%s: sample n taken at edge %0d, the bench planned %0d", label, itp_out_last_cycle - ec_latency,
+                     last_edge));
+    end
+    sample_time = core_rise_time - (core_cycle - last_edge) * core_period_ns;
+    clear_request_cycles = (clear_request - sample_time) / core_period_ns;
+    clear_ack_cycles = (clear_ack - sample_time) / core_period_ns;
+    set_request_cycles = (set_request - sample_time) / core_period_ns;
+    set_ack_cycles = (set_ack - sample_time) / core_period_ns;
+
+    // Judge e[n]
+    // The clear may reach n only if n came after its reg_req, and must once its reg_ack
+    // has risen. Inside the clear a cancelled e[n] may or may not update the taps.
+    received = rx_vector[resumed - 1];
+    observed = e_observed[resumed - 1];
+    foreach (start[index]) begin
+      cancelled = cancelled_value(start[index], received);
+      if (index == 0 && cancelled == received) begin
+        fail($sformatf("%s: the estimate of e[n] is zero, so C and U look alike", label));
+      end
+      model = start[index].copy();
+      model.enable = observed != received;
+      void'(model.predict(received));
+      if (observed == received && clear_request_cycles < 0) begin
+        model.commit(observed);
+        models.push_back(model);
+      end else if (observed == cancelled && clear_ack_cycles > 0) begin
+        if (clear_request_cycles < 0) begin
+          unadapted = model.copy();
+          unadapted.adapt = 0;
+          unadapted.commit(observed);
+          models.push_back(unadapted);
+        end
+        model.commit(observed);
+        models.push_back(model);
+      end
+    end
+    if (models.size() == 0) begin
+      fail($sformatf("%s: e[n] is %s, rx %s, cancelled %s, with the clear from %0.1f to %0.1f cycles after n", label,
+                     word_text(observed), word_text(received), word_text(cancelled_value(start[0], received)),
+                     clear_request_cycles, clear_ack_cycles));
+    end
+
+    // Resume rx every 15 cycles
+    resume_edge = core_cycle + 1 + $urandom_range(1, 15);
+    if (resume_edge < last_edge + 15) begin
+      resume_edge = last_edge + 15;
+    end
+    for (int m = 0; m < 5; m++) begin
+      words.push_back(random_sample(ReenableAmplitude));
+    end
+    strobe_rx_at(resume_edge, words);
+    wait_outputs(resumed + 5, "the samples after the set");
+    if (itp_out_last_cycle - ec_latency != resume_edge + 60) begin
+      fail($sformatf("%s: sample n+5 taken at edge %0d, the bench planned %0d", label, itp_out_last_cycle - ec_latency,
+                     resume_edge + 60));
+    end
+    wait_core(30);
+    read_taps(values);
+
+    // Derive the expected pattern
+    // The estimate of m is shifted when m-2 arrives: those of n+1 and n+2 at n-1 and n,
+    // before the set, and the later ones at n+1 on, after reg_ack of the set.
+    expected = "";
+    first_cancelled = -1;
+    for (int m = resumed; m < resumed + 5; m++) begin
+      shift_edge = m - 2 < resumed ? last_edge - 15 * (resumed - 1 - (m - 2)) : resume_edge + 15 * (m - 2 - resumed);
+      if (m > resumed) begin
+        expected = {expected, " "};
+      end
+      if (shift_edge - last_edge < set_request_cycles) begin
+        expected = {expected, "U"};
+      end else if (shift_edge - last_edge > set_ack_cycles) begin
+        expected = {expected, "C"};
+        if (first_cancelled < 0) begin
+          first_cancelled = m;
+        end
+      end else begin
+        fail($sformatf("%s: the line shift for e[%0d] at edge %0d falls inside the set write", label, m,
+                       shift_edge - last_edge));
+      end
+    end
+    if (expected != FastPattern) begin
+      fail($sformatf("%s: the rule gives %s for n+1 to n+5, the trial was planned for %s", label, expected,
+                     FastPattern));
+    end
+
+    // Classify the five samples after the set
+    pattern = "";
+    for (int m = resumed; m < resumed + 5; m++) begin
+      if (m > resumed) begin
+        pattern = {pattern, " "};
+      end
+      pattern = {pattern, cancel_letter(m)};
+    end
+    if (pattern != expected) begin
+      fail($sformatf("%s: n+1 to n+5 are %s, expected %s", label, pattern, expected));
+    end
+
+    // Compare values and taps
+    if (pattern == expected && first_cancelled >= 0 && models.size() > 0) begin
+      reenable_replay(models, resumed, first_cancelled, values, label, kept, mismatch);
+      if (kept.size() == 0) begin
+        fail($sformatf("%s: n+1 to n+5 are %s, but %s", label, pattern, mismatch));
+      end
+    end
+
+    // Report the trial
+    enclosed = clear_load > last_edge && set_load - last_edge <= EstimateCycles;
+    window_text = $sformatf("clear reg_req at %0.1f, ec_enable low from edge %0d to %0d", clear_request_cycles,
+                            clear_load - last_edge, set_load - last_edge);
+    if (enclosed) begin
+      window_text = {window_text, " (inside the estimate of n+2)"};
+    end
+    window_text = {window_text, $sformatf(", set reg_ack at %0.1f", set_ack_cycles)};
+    if (kept.size() > 0) begin
+      pattern = {pattern, ", values and taps match the model"};
+    end
+    note($sformatf("%s, D %0d, mu_c %0d, n %0d: %s, e[n] %s, n+1 at %0d, n+1 to n+5 %s", label, delay, mu,
+                   resumed - 1, window_text, cancel_letter(resumed - 1), resume_edge - last_edge, pattern));
+    failed = error_count > errors_before;
+  endtask
+
+  task automatic run_ec_reenable_fast();
+    int first;
+    int trials;
+    int failed_count;
+    int enclosed_count;
+    bit failed;
+    bit enclosed;
+
+    // Read the first offset
+    first = 0;
+    void'($value$plusargs("reenable_fast_first=%d", first));
+    trials = FastLast - first + 1;
+    note($sformatf("ec_enable cleared and set back to back while the estimate of n+2 forms, %s, clk_core %0.2f ns",
+                   lane_text(), core_period_ns));
+    note($sformatf("clear offsets %0d to %0d cycles after n, expected %s", first, FastLast, FastPattern));
+
+    // Check the offsets and clock
+    if (first < FastEarliest || first > FastLast) begin
+      fail($sformatf("+reenable_fast_first=%0d is outside %0d to %0d", first, FastEarliest, FastLast));
+      return;
+    end
+    if (core_period_ns > reg_period_ns) begin
+      fail($sformatf("clk_core at %0.2f ns is slower than clk_reg at %0.1f ns, which the handshake does not allow",
+                     core_period_ns, reg_period_ns));
+      return;
+    end
+
+    // Sweep the clear offset
+    failed_count = 0;
+    enclosed_count = 0;
+    for (int offset = first; offset <= FastLast; offset++) begin
+      reenable_fast_trial(offset, failed, enclosed);
+      failed_count += failed;
+      enclosed_count += enclosed;
+    end
+    stop_streams();
+    ec_check_data = 1;
+    write_control(Bypass);
+    note($sformatf("%0d of %0d trials failed, %0d had ec_enable low only within edges 1 to %0d after n", failed_count,
+                   trials, enclosed_count, EstimateCycles));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Workload
 
   task automatic run_workload();
@@ -3624,7 +4311,7 @@
     test_go = 1'b1;
     case (test_name)
       "workload", "reset_core", "reset_reg", "ec_converge_fixed", "ec_converge_irregular", "ec_disabled_adapt",
-      "lut_reads", "collisions", "capture", "bypass_adapt", "extremes": wait (test_done);
+      "ec_reenable", "lut_reads", "collisions", "capture", "bypass_adapt", "extremes": wait (test_done);
       default: fail({"unknown test ", test_name});
     endcase
     wait_core(20);
@@ -3674,6 +4361,24 @@
     wait (test_go);
     if (test_name == "ec_disabled_adapt") begin
       run_ec_disabled_adapt();
+
+      // Run the re-set trials after it on +reenable
+      // The sign-off command takes at most twelve runs, so they share this one.
+      if ($test$plusargs("reenable")) begin
+        run_ec_reenable();
+      end
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "ec_reenable") begin
+      if ($test$plusargs("reenable_fast")) begin
+        run_ec_reenable_fast();
+      end else begin
+        run_ec_reenable();
+      end
       test_done = 1'b1;
     end
   end
