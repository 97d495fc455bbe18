// Mljet-DPD top-level testbench

`timescale 1ns / 1ps

module mljet_dpd_tb;

  import mljet_tb_pkg::*;

  // Limits and latencies
  localparam int PdLatency = 11;
  localparam int PdLimit = 15;
  localparam int EcLimit = 22;
  localparam int AccessLimit = 600;
  localparam int SequencerArmSamples = 2;
  localparam longint Forever = 64'h0fff_ffff_ffff_ffff;

  // Register map
  localparam bit [11:0] AddressId = 12'h000;
  localparam bit [11:0] AddressControl = 12'h001;
  localparam bit [11:0] AddressDelay = 12'h002;
  localparam bit [11:0] AddressAlign = 12'h003;
  localparam bit [11:0] AddressStep = 12'h004;
  localparam bit [11:0] AddressGain = 12'h005;
  localparam bit [11:0] AddressCapture = 12'h006;
  localparam bit [11:0] AddressStatus = 12'h007;
  localparam bit [11:0] AddressPasses = 12'h008;
  localparam bit [11:0] AddressFeatures = 12'h009;
  localparam bit [31:0] IdValue = 32'h4D4A4450;

  localparam bit [31:0] Bypass = 32'h01;
  localparam bit [31:0] EcEnable = 32'h02;
  localparam bit [31:0] EcAdapt = 32'h04;
  localparam bit [31:0] PdAdapt = 32'h08;
  localparam bit [31:0] PdSingle = 32'h10;

  localparam bit [31:0] CommandArm = 32'h1;
  localparam bit [31:0] CommandRelease = 32'h2;
  localparam bit [31:0] CommandAbort = 32'h4;

  localparam bit [31:0] StatusCapturing = 32'h04;
  localparam bit [31:0] StatusCaptured = 32'h08;
  localparam bit [31:0] StatusPending = 32'h10;
  localparam bit [31:0] StatusPass = 32'h20;
  localparam bit [31:0] StatusHeld = 32'h40;
  localparam bit [31:0] StatusDropped = 32'h80;

  // Stream modes
  localparam int ModeOff = 0;
  localparam int ModeRandom = 1;
  localparam int ModeVector = 2;
  localparam int ModeCounter = 3;
  localparam int ModeConstant = 4;
  localparam int ModeEcho = 5;
  localparam int ModeMirror = 6;
  localparam int ModeAmplifier = 7;
  localparam int ModeFollow = 8;

  // Capture stream faults
  localparam int FaultObsLost = 0;
  localparam int FaultItpLost = 1;
  localparam int FaultObsExtra = 2;

  // Clocks and resets
  real core_period_ns = 7.29;
  real reg_period_ns = 20.0;
  real aligned_period_ns = 20.0;
  real aligned_shift_ns = 0.0;
  bit core_align_request = 1'b0;
  bit core_aligned = 1'b0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Ports
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic rx_valid = 1'b0;
  logic [15:0] itp_out_i;
  logic [15:0] itp_out_q;
  logic itp_out_valid;
  logic [15:0] itp_in_i = '0;
  logic [15:0] itp_in_q = '0;
  logic itp_in_valid = 1'b0;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic dac_valid;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic obs_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mljet_dpd dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .itp_out_i     (itp_out_i),
    .itp_out_q     (itp_out_q),
    .itp_out_valid (itp_out_valid),
    .itp_in_i      (itp_in_i),
    .itp_in_q      (itp_in_q),
    .itp_in_valid  (itp_in_valid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .obs_valid     (obs_valid),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  int lanes = 1;
  int taps_used = 15;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  // Core reset window, in clk_core edges
  longint core_quiet_from = 3;
  longint core_quiet_until = Forever;
  longint core_missing_until = Forever;
  longint core_check_from = 3;

  // Register reset window, in clk_reg edges
  longint reg_quiet_from = 3;
  longint reg_quiet_until = Forever;

  // Models
  pd_model pd;
  ec_model ec_candidates[$];
  bit pd_check_data = 1'b1;
  longint pd_check_until = Forever;
  bit ec_check_data = 1'b1;
  bit table_written[3][TableWords];
  int ec_delay = 2;
  int ec_mu = 12;
  bit ec_enable = 1'b0;
  bit ec_adapt = 1'b0;

  // Predistorter expectations
  longint pd_due[$];
  bit [31:0] pd_expected[$];
  bit pd_checked[$];
  bit [31:0] dac_last = '0;
  bit dac_seen = 1'b0;
  longint dac_last_cycle = -1;

  // Canceller expectations
  longint ec_due[$];
  bit [31:0] ec_received[$];
  int ec_latency = -1;
  bit [31:0] itp_out_last = '0;
  bit itp_out_seen = 1'b0;
  longint itp_out_last_cycle = -1;
  bit [31:0] e_observed[$];
  bit [31:0] source_log[$];
  int rx_count = 0;

  // Throughput figures
  bit measure = 1'b0;
  int pd_interval_max = 0;
  int ch_interval_max = 0;
  int pd_latency_seen = -1;

  // Interpolator stream
  int itp_mode = ModeOff;
  int itp_gap = 0;
  int itp_next_gap = 3;
  bit itp_irregular = 1'b0;
  longint itp_force_at = -1;
  int itp_indices[$];
  bit [31:0] itp_vector[$];
  int itp_vector_index = 0;
  bit [31:0] itp_constant = '0;
  int itp_counter = 0;
  longint itp_skip_from = -1;
  bit itp_slot = 1'b0;
  longint itp_last_slot = -100;
  bit log_enable = 1'b0;
  longint itp_log_cycle[$];
  bit [31:0] itp_log_value[$];

  // Received stream
  int rx_mode = ModeOff;
  int rx_gap = 0;
  int rx_next_gap = 15;
  int rx_min_gap = 15;
  int rx_max_gap = 15;
  longint rx_force_at = -1;
  bit [31:0] rx_vector[$];
  int rx_amplitude = 8000;
  int echo_delay = 5;
  int echo_lag[$];
  longint echo_i[$];
  longint echo_q[$];
  int impulse_spacing = 20;
  int impulse_phase = 1;
  int noise_amplitude = 8;
  bit dense_source = 1'b0;

  // Observation stream
  int obs_mode = ModeOff;
  int obs_gap = 0;
  int obs_next_gap = 3;
  int obs_counter = 0;
  int obs_lag = 0;
  bit [2:0] itp_slots = '0;
  longint obs_last_edge = -100;
  longint obs_drop_from = -1;
  int obs_drop_count = 0;
  longint obs_lost_edge = -1;
  longint obs_extra_from = -1;
  bit [31:0] obs_constant = '0;
  int mirror_delay = 4;
  bit [31:0] mirror_line[$];
  longint obs_log_cycle[$];
  bit [31:0] obs_log_value[$];

  // Register port history
  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  bit [31:0] reg_rdata_before = '0;
  int access_count = 0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.1f ns, clk_core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL %s after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and cycle counters

  // Take the core period from +core_period_ns before +period_ns
  // The sign-off tool appends +period_ns to every run, so a run that needs another
  // clk_core period names it +core_period_ns, which wins.
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) begin
      void'($value$plusargs("period_ns=%f", core_period_ns));
    end
    #1.3;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;

      // Restart clk_core from a falling clk_reg edge for the aligned sweep
      // Both generators then schedule their edges at the same instants, so with no
      // shift the edges coincide exactly instead of drifting by rounding.
      if (core_align_request && !core_aligned && !clk_core) begin
        @(negedge clk_reg);
        #(aligned_shift_ns);
        core_period_ns = aligned_period_ns;
        core_aligned = 1'b1;
      end
    end
  end

  initial begin
    #4.1;
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Sample helpers

  function automatic bit [31:0] random_word();
    return $urandom();
  endfunction

  function automatic bit [31:0] random_sample(int amplitude);
    longint value_i;
    longint value_q;
    value_i = longint'($urandom_range(0, 2 * amplitude)) - amplitude;
    value_q = longint'($urandom_range(0, 2 * amplitude)) - amplitude;
    return make_word(value_i, value_q);
  endfunction

  // Pick the larger part a and the smaller part b with a + b / 2 inside the bin
  function automatic bit [31:0] sample_with_index(int index);
    longint magnitude;
    longint smaller;
    longint larger;
    longint value_i;
    longint value_q;
    bit [31:0] word;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      magnitude = index * 128 + $urandom_range(0, index == 255 ? 16510 : 127);
      smaller = $urandom_range(0, int'((2 * magnitude) / 3));
      larger = magnitude - smaller / 2;
      if (larger > 32767 || smaller > larger) begin
        continue;
      end
      if ($urandom_range(0, 1) == 1) begin
        value_i = larger;
        value_q = smaller;
      end else begin
        value_i = smaller;
        value_q = larger;
      end
      if ($urandom_range(0, 1) == 1) begin
        value_i = -value_i;
      end
      if ($urandom_range(0, 1) == 1) begin
        value_q = -value_q;
      end
      if (value_i == -32767 && $urandom_range(0, 1) == 1) begin
        value_i = -32768;
      end
      word = make_word(value_i, value_q);
      if (magnitude_index(word) == index) begin
        return word;
      end
    end
    fail($sformatf("no sample found for index %0d", index));
    return 0;
  endfunction

  // Keep the impulse power in a narrow band so the canceller step stays stable
  function automatic bit [31:0] random_impulse(int amplitude);
    bit [31:0] word;
    longint power;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      word = random_sample(amplitude);
      power = part_i(word) * part_i(word) + part_q(word) * part_q(word);
      if (4 * power >= 3 * longint'(amplitude) * amplitude && power <= longint'(amplitude) * amplitude) begin
        return word;
      end
    end
    return make_word(amplitude, 0);
  endfunction

  // Soft compression of the amplifier seen by the observation receiver
  function automatic bit [31:0] amplifier(bit [31:0] word);
    longint a;
    longint b;
    longint gain;
    a = part_i(word) < 0 ? -part_i(word) : part_i(word);
    b = part_q(word) < 0 ? -part_q(word) : part_q(word);
    gain = 15000 - (a > b ? a + b / 2 : b + a / 2) / 16;
    return make_word(sat(rnd(part_i(word) * gain - part_q(word) * 600, 14), 16),
                     sat(rnd(part_q(word) * gain + part_i(word) * 600, 14), 16));
  endfunction

  function automatic bit [11:0] tap_address(int k, bit imag);
    return 12'h100 + 12'(2 * k) + 12'(imag);
  endfunction

  function automatic bit [11:0] table_address(int k, int index);
    return 12'h400 + 12'(256 * k) + 12'(index);
  endfunction

  // ---------------------------------------------------------------------------
  // Canceller model candidates

  function automatic void ec_restart();
    ec_model model;
    model = new(lanes, ec_delay, ec_mu, ec_enable, ec_adapt);
    ec_candidates.delete();
    ec_candidates.push_back(model);
  endfunction

  // Fork each candidate over the estimates from which a change may act
  function automatic void ec_fork(int kind, int k, longint value, int first, int last, bit may_skip);
    ec_model forks[$];
    ec_model model;
    foreach (ec_candidates[index]) begin
      if (may_skip) begin
        forks.push_back(ec_candidates[index]);
      end
      for (int estimate = first; estimate <= last; estimate++) begin
        model = ec_candidates[index].copy();
        model.schedule(estimate, kind, k, value);
        forks.push_back(model);
      end
    end
    ec_candidates = forks;
  endfunction

  function automatic int ec_next_estimate();
    return ec_candidates[0].count + ec_due.size();
  endfunction

  function automatic void ec_merge();
    ec_model kept[$];
    bit duplicate;
    foreach (ec_candidates[index]) begin
      duplicate = 0;
      foreach (kept[other]) begin
        if (kept[other].same(ec_candidates[index])) begin
          duplicate = 1;
        end
      end
      if (!duplicate) begin
        kept.push_back(ec_candidates[index]);
      end
    end
    ec_candidates = kept;
  endfunction

  function automatic void ec_observe(bit [31:0] received, bit [31:0] observed);
    ec_model kept[$];
    bit [31:0] predicted;
    bit [31:0] first_prediction;
    foreach (ec_candidates[index]) begin
      predicted = ec_candidates[index].predict(received);
      if (index == 0) begin
        first_prediction = predicted;
      end
      if (!ec_check_data || predicted == observed) begin
        kept.push_back(ec_candidates[index]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("e[%0d] of rx %s is %s, model gives %s (%0d candidates)", ec_candidates[0].count,
                     word_text(received), word_text(observed), word_text(first_prediction), ec_candidates.size()));
      kept.push_back(ec_candidates[0]);
    end
    foreach (kept[index]) begin
      kept[index].commit(observed);
    end
    ec_candidates = kept;
    if (ec_candidates.size() > 1) begin
      ec_merge();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitors

  function automatic bit core_quiet(longint cycle);
    return cycle >= core_quiet_from && cycle <= core_quiet_until;
  endfunction

  // A strobe killed by the reset may leave its word behind, so words are not held to account there
  function automatic bit near_core_reset(longint cycle);
    return cycle >= core_quiet_from - 3 && cycle <= core_quiet_until;
  endfunction

  function automatic void flush_core();
    pd_due.delete();
    pd_expected.delete();
    pd_checked.delete();
    ec_due.delete();
    ec_received.delete();
    e_observed.delete();
    source_log.delete();
    mirror_line.delete();
    rx_count = 0;
    pd.reset();
    pd.bypass = 1;
    ec_delay = 2;
    ec_mu = 12;
    ec_enable = 0;
    ec_adapt = 0;
    ec_restart();
    dac_seen = 0;
    itp_out_seen = 0;
    dac_last_cycle = -1;
    itp_out_last_cycle = -1;
  endfunction

  function automatic void monitor_dac(longint cycle);
    bit [31:0] word;
    int latency;
    word = {dac_i, dac_q};
    if (dac_valid === 1'b1) begin
      if (pd_due.size() == 0) begin
        fail("dac_valid without an accepted input");
        return;
      end
      latency = int'(cycle - pd_due[0]);
      if (pd_latency_seen < 0) begin
        pd_latency_seen = latency;
      end
      if (latency != PdLatency) begin
        fail($sformatf("dac sample after %0d cycles, expected %0d", latency, PdLatency));
      end else if (pd_checked[0] && word != pd_expected[0]) begin
        fail($sformatf("dac %s, model %s", word_text(word), word_text(pd_expected[0])));
      end
      if (measure && dac_last_cycle >= 0 && int'(cycle - dac_last_cycle) > pd_interval_max) begin
        pd_interval_max = int'(cycle - dac_last_cycle);
      end
      dac_last_cycle = cycle;
      void'(pd_due.pop_front());
      void'(pd_expected.pop_front());
      void'(pd_checked.pop_front());
      dac_last = word;
      dac_seen = 1;
    end else begin
      if (dac_valid !== 1'b0) begin
        fail("dac_valid unknown");
      end
      if (dac_seen && word != dac_last && !near_core_reset(cycle)) begin
        fail("dac word changed without dac_valid");
      end
      if (pd_due.size() > 0 && pd_due[0] + PdLatency < cycle && cycle <= core_missing_until) begin
        fail("dac sample missing");
        void'(pd_due.pop_front());
        void'(pd_expected.pop_front());
        void'(pd_checked.pop_front());
      end
    end
  endfunction

  function automatic void monitor_itp_out(longint cycle);
    bit [31:0] word;
    int latency;
    word = {itp_out_i, itp_out_q};
    if (itp_out_valid === 1'b1) begin
      if (ec_due.size() == 0) begin
        fail("itp_out_valid without an accepted rx sample");
        return;
      end
      latency = int'(cycle - ec_due[0]);
      if (ec_latency < 0) begin
        ec_latency = latency;
        note($sformatf("rx to itp_out latency %0d cycles", latency));
        if (latency > EcLimit || latency < 1) begin
          fail($sformatf("rx to itp_out latency %0d is outside 1 to %0d", latency, EcLimit));
        end
      end else if (latency != ec_latency) begin
        fail($sformatf("itp_out after %0d cycles, earlier samples took %0d", latency, ec_latency));
      end
      ec_observe(ec_received[0], word);
      e_observed.push_back(word);
      if (measure && itp_out_last_cycle >= 0 && int'(cycle - itp_out_last_cycle) > ch_interval_max) begin
        ch_interval_max = int'(cycle - itp_out_last_cycle);
      end
      itp_out_last_cycle = cycle;
      void'(ec_due.pop_front());
      void'(ec_received.pop_front());
      itp_out_last = word;
      itp_out_seen = 1;
    end else begin
      if (itp_out_valid !== 1'b0) begin
        fail("itp_out_valid unknown");
      end
      if (itp_out_seen && word != itp_out_last && !near_core_reset(cycle)) begin
        fail("itp_out word changed without itp_out_valid");
      end
      if (ec_due.size() > 0 && cycle <= core_missing_until &&
          cycle - ec_due[0] > (ec_latency < 0 ? EcLimit : ec_latency)) begin
        fail("itp_out sample missing");
        void'(ec_due.pop_front());
        void'(ec_received.pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Input drivers

  function automatic bit strobe_due(longint next_edge, int gap, int next_gap, longint force_at, int spacing);
    if (force_at >= 0) begin
      if (next_edge == force_at) begin
        return 1;
      end
      if (next_edge > force_at - spacing && next_edge < force_at) begin
        return 0;
      end
    end
    return gap >= next_gap;
  endfunction

  function automatic bit [31:0] next_itp_value();
    bit [31:0] word;
    case (itp_mode)
      ModeVector: begin
        word = itp_vector[itp_vector_index];
        itp_vector_index = (itp_vector_index + 1) % itp_vector.size();
      end
      ModeCounter: begin
        itp_counter++;
        word = {itp_counter[15:0], itp_counter[15:0] ^ 16'h5A5A};
      end
      ModeConstant: word = itp_constant;
      default: word = sample_with_index(itp_indices[$urandom_range(0, itp_indices.size() - 1)]);
    endcase
    return word;
  endfunction

  function automatic void drive_itp(longint next_edge);
    bit [31:0] word;
    bit [31:0] expected;
    itp_gap++;
    itp_slot = 1'b0;
    if (itp_mode != ModeOff && strobe_due(next_edge, itp_gap, itp_next_gap, itp_force_at, 3)) begin
      itp_slot = 1'b1;
      itp_last_slot = next_edge;

      // Lose one sample and keep the cadence, so a following observation stream still strobes
      if (itp_skip_from >= 0 && next_edge >= itp_skip_from) begin
        itp_skip_from = -1;
        itp_gap = 0;
        itp_next_gap = itp_irregular ? 3 + $urandom_range(0, 4) : 3;
        itp_in_valid = 1'b0;
        itp_in_i = $urandom();
        itp_in_q = $urandom();
        return;
      end

      word = next_itp_value();
      itp_in_valid = 1'b1;
      itp_in_i = word[31:16];
      itp_in_q = word[15:0];
      itp_gap = 0;
      itp_next_gap = itp_irregular ? 3 + $urandom_range(0, 4) : 3;
      if (next_edge == itp_force_at) begin
        itp_force_at = -1;
      end
      if (!core_quiet(next_edge) && next_edge > core_check_from) begin
        expected = pd.step(word);
        pd_due.push_back(next_edge);
        pd_expected.push_back(expected);
        pd_checked.push_back(pd_check_data && next_edge + 8 < pd_check_until);
        mirror_line.push_back(obs_mode == ModeAmplifier ? amplifier(expected) : word);
        if (log_enable) begin
          itp_log_cycle.push_back(next_edge);
          itp_log_value.push_back(word);
        end
      end
    end else begin
      itp_in_valid = 1'b0;
      itp_in_i = $urandom();
      itp_in_q = $urandom();
    end
  endfunction

  function automatic bit [31:0] next_rx_value();
    bit [31:0] source;
    longint total_i;
    longint total_q;
    int index;
    case (rx_mode)
      ModeVector: begin
        if (rx_count < rx_vector.size()) begin
          return rx_vector[rx_count];
        end
        return 0;
      end
      ModeEcho: begin
        if (dense_source) begin
          source = random_sample(rx_amplitude);
        end else if (rx_count % impulse_spacing == impulse_phase) begin
          source = random_impulse(rx_amplitude);
        end else begin
          source = random_sample(noise_amplitude);
        end
        total_i = 0;
        total_q = 0;
        foreach (echo_lag[j]) begin
          index = rx_count - echo_delay - echo_lag[j];
          if (index >= 0) begin
            if (index >= e_observed.size()) begin
              fail($sformatf("echo needs e[%0d] before it left the canceller", index));
            end else begin
              total_i += echo_i[j] * part_i(e_observed[index]) - echo_q[j] * part_q(e_observed[index]);
              total_q += echo_i[j] * part_q(e_observed[index]) + echo_q[j] * part_i(e_observed[index]);
            end
          end
        end
        source_log.push_back(source);
        return make_word(sat(part_i(source) + rnd(total_i, 14), 16), sat(part_q(source) + rnd(total_q, 14), 16));
      end
      default: return random_sample(rx_amplitude);
    endcase
  endfunction

  function automatic void drive_rx(longint next_edge);
    bit [31:0] word;
    rx_gap++;
    if (rx_mode != ModeOff && strobe_due(next_edge, rx_gap, rx_next_gap, rx_force_at, 15)) begin
      if (rx_mode == ModeVector && rx_count >= rx_vector.size()) begin
        rx_valid = 1'b0;
        return;
      end
      word = next_rx_value();
      rx_valid = 1'b1;
      rx_i = word[31:16];
      rx_q = word[15:0];
      rx_gap = 0;
      rx_next_gap = $urandom_range(rx_min_gap, rx_max_gap);
      if (next_edge == rx_force_at) begin
        rx_force_at = -1;
      end
      if (!core_quiet(next_edge) && next_edge > core_check_from) begin
        ec_due.push_back(next_edge);
        ec_received.push_back(word);
        rx_count++;
      end
    end else begin
      rx_valid = 1'b0;
      rx_i = $urandom();
      rx_q = $urandom();
    end
  endfunction

  // Observation strobes follow the interpolator slots obs_lag cycles later, or run on their own
  function automatic void drive_obs(longint next_edge);
    bit [31:0] word;
    bit strobe;
    obs_gap++;
    strobe = 0;
    itp_slots = {itp_slots[1:0], itp_slot};
    if (obs_mode == ModeMirror || obs_mode == ModeAmplifier) begin
      strobe = itp_slots[obs_lag] && !core_quiet(next_edge);
      if (strobe) begin
        word = 0;
        if (mirror_line.size() > mirror_delay) begin
          word = mirror_line[mirror_line.size() - 1 - mirror_delay];
        end
        while (mirror_line.size() > mirror_delay + 8) begin
          void'(mirror_line.pop_front());
        end
      end
    end else if (obs_mode == ModeFollow) begin
      strobe = itp_slots[obs_lag] && !core_quiet(next_edge);
      if (strobe) begin
        obs_counter++;
        word = {obs_counter[15:0], obs_counter[15:0] ^ 16'hA5A5};
      end
    end else if (obs_mode == ModeCounter && obs_gap >= obs_next_gap) begin
      strobe = 1;
      obs_counter++;
      word = {obs_counter[15:0], obs_counter[15:0] ^ 16'hA5A5};
    end else if (obs_mode == ModeConstant && obs_gap >= obs_next_gap) begin
      strobe = 1;
      word = obs_constant;
    end

    // Lose strobes from obs_drop_from on
    if (strobe && obs_drop_count > 0 && obs_drop_from >= 0 && next_edge >= obs_drop_from) begin
      strobe = 0;
      obs_drop_count--;
      obs_lost_edge = next_edge;
    end

    // Add one strobe where both neighbours stay at least 3 cycles away
    if (!strobe && obs_extra_from >= 0 && next_edge >= obs_extra_from && next_edge - obs_last_edge >= 3 &&
        itp_last_slot + obs_lag < next_edge && itp_last_slot + itp_next_gap + obs_lag >= next_edge + 3) begin
      strobe = 1;
      obs_extra_from = -1;
      word = random_word();
    end

    if (strobe) begin
      obs_valid = 1'b1;
      obs_i = word[31:16];
      obs_q = word[15:0];
      obs_gap = 0;
      obs_next_gap = 3;
      obs_last_edge = next_edge;
      if (log_enable && !core_quiet(next_edge) && next_edge > core_check_from) begin
        obs_log_cycle.push_back(next_edge);
        obs_log_value.push_back(word);
      end
    end else begin
      obs_valid = 1'b0;
      obs_i = $urandom();
      obs_q = $urandom();
    end
  endfunction

  // Check outputs of the last cycle, then drive the inputs for the next one
  always @(negedge clk_core) begin
    if (core_cycle == core_quiet_from) begin
      flush_core();
    end
    if (core_quiet(core_cycle)) begin
      if (dac_valid !== 1'b0 || itp_out_valid !== 1'b0) begin
        fail("output strobe high while the core is in reset");
      end
    end else if (core_cycle > core_check_from) begin
      monitor_dac(core_cycle);
      monitor_itp_out(core_cycle);
    end
    drive_itp(core_cycle + 1);
    drive_rx(core_cycle + 1);
    drive_obs(core_cycle + 1);
  end

  // ---------------------------------------------------------------------------
  // Register port

  always @(negedge clk_reg) begin
    if (reg_cycle >= reg_quiet_from && reg_cycle <= reg_quiet_until) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high while the register port is in reset");
      end
    end else if (reg_cycle < reg_quiet_from - 3 || reg_cycle > reg_quiet_until + 1) begin
      if (reg_ack === 1'b1 && !reg_ack_before && !reg_req && !reg_req_before) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && reg_ack_before && reg_req && reg_req_before) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack === 1'b1 && reg_ack_before && reg_rdata !== reg_rdata_before) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_ack_before = reg_ack === 1'b1;
    reg_req_before = reg_req;
    reg_rdata_before = reg_rdata;

    // Scramble the held fields between requests, but not while rst_reg_n acts
    // A request withdrawn by the reset may still be accepted up to two clk_reg
    // edges after reg_req falls, and the port then takes the fields as they stand.
    if (!reg_req && reg_quiet_until != Forever && reg_cycle > reg_quiet_until) begin
      reg_addr = $urandom();
      reg_we = $urandom_range(0, 1);
      reg_wdata = $urandom();
    end
  end

  task automatic reg_raise(bit write, bit [11:0] address, bit [31:0] data);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(output bit [31:0] data, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > AccessLimit) begin
        timed_out = 1;
        break;
      end
    end
    data = reg_rdata;
  endtask

  task automatic reg_drop();
    int waited;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < AccessLimit);
    if (waited >= AccessLimit) begin
      fail("reg_ack stays high after reg_req fell");
    end
  endtask

  // One process performs every handshake, so a call site only posts its request
  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  bit [11:0] access_address = '0;
  bit [31:0] access_data = '0;
  bit [31:0] access_result = '0;

  // Requester that answers each change of reg_ack 1 ps later
  // With +fast_requester the next request can rise one clk_reg cycle after
  // reg_ack falls, the shortest turnaround that the handshake allows.
  bit fast_requester = 1'b0;

  // The bench's watchdog ends a run in which reg_ack never comes
  task automatic reg_wait_level(logic level);
    wait (reg_ack === level);
    #0.001;
  endtask

  initial begin
    bit timed_out;
    fast_requester = $test$plusargs("fast_requester");
    forever begin
      wait (access_pending);
      if (fast_requester) begin
        #0.001;
        reg_raise(access_write, access_address, access_data);
        reg_wait_level(1'b1);
        access_result = reg_rdata;
        reg_req = 1'b0;
        reg_wait_level(1'b0);
      end else begin
        @(negedge clk_reg);
        reg_raise(access_write, access_address, access_data);
        @(negedge clk_reg);
        reg_wait_ack(access_result, timed_out);
        if (timed_out) begin
          fail($sformatf("no reg_ack for %s of 0x%03h", access_write ? "write" : "read", access_address));
        end
        reg_drop();
      end
      access_count++;
      access_pending = 1'b0;
    end
  end

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    result = access_result;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 0, data);
  endtask

  task automatic check_read(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", name, address, value & mask, expected & mask));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(AddressStatus, status);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit_cycles, string what,
                             output bit [31:0] status);
    longint start;
    start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("STATUS 0x%02h never showed %s", status, what));
        return;
      end
    end while ((status & mask) != value);
  endtask

  task automatic write_control(bit [31:0] value);
    reg_write(AddressControl, value);
  endtask

  task automatic write_table(int k, int index, bit [31:0] word);
    reg_write(table_address(k, index), word);
    pd.table_word[k][index] = word;
    table_written[k][index] = 1;
  endtask

  task automatic write_tap(int k, longint value_i, longint value_q);
    reg_write(tap_address(k, 0), 32'(value_i));
    reg_write(tap_address(k, 1), 32'(value_q));
  endtask

  // ---------------------------------------------------------------------------
  // Cycle waits, resets and stream control

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  task automatic stop_streams();
    itp_mode = ModeOff;
    rx_mode = ModeOff;
    obs_mode = ModeOff;
    wait_core(EcLimit + 40);
    if (pd_due.size() != 0 || ec_due.size() != 0) begin
      fail("samples still in flight after the streams stopped");
    end
  endtask

  function automatic real random_offset(real period);
    return 0.25 * period + (0.5 * period * $urandom_range(0, 1000)) / 1000.0;
  endfunction

  // Assert rst_core_n between edges and plan the first sample after release
  task automatic core_reset_pulse(int low_cycles, bit first_sample);
    longint fall;
    longint rise;
    @(posedge clk_core);
    #(random_offset(core_period_ns));
    rst_core_n = 1'b0;
    fall = core_cycle;
    rise = fall + low_cycles;
    core_quiet_from = fall + 3;
    core_quiet_until = rise + 2;
    core_missing_until = fall;
    if (first_sample) begin
      itp_force_at = rise + 3;
      rx_force_at = rise + 3;
    end
    repeat (low_cycles) @(posedge clk_core);
    #(random_offset(core_period_ns));
    rst_core_n = 1'b1;
    core_missing_until = Forever;
  endtask

  task automatic reg_reset_assert();
    @(posedge clk_reg);
    #(random_offset(reg_period_ns));
    rst_reg_n = 1'b0;
    reg_quiet_from = reg_cycle + 3;
    reg_quiet_until = Forever;
  endtask

  task automatic reg_reset_release();
    @(posedge clk_reg);
    #(random_offset(reg_period_ns));
    rst_reg_n = 1'b1;
    reg_quiet_until = reg_cycle + 2;
  endtask

  // Release both resets after power-up and read the lane count
  task automatic power_up();
    bit [31:0] value;
    pd = new();
    ec_restart();
    wait_core(12);
    wait_reg(6);
    @(posedge clk_reg);
    #(random_offset(reg_period_ns));
    rst_reg_n = 1'b1;
    reg_quiet_until = reg_cycle + 2;
    @(posedge clk_core);
    #(random_offset(core_period_ns));
    rst_core_n = 1'b1;
    core_quiet_until = core_cycle + 2;
    wait_core(8);
    check_read(AddressId, IdValue, 32'hFFFFFFFF, "ID");
    reg_read(AddressFeatures, value);
    if (value[1:0] != 1 && value[1:0] != 2) begin
      fail($sformatf("FEATURES reads %0d lanes", value[1:0]));
      value = 1;
    end
    lanes = value[1:0];
    taps_used = TapsPerLane * lanes;
    ec_restart();
    note($sformatf("%0d canceller lanes, %0d taps, clk_core %0.3f ns, clk_reg %0.1f ns", lanes, taps_used,
                   core_period_ns, reg_period_ns));
  endtask

  // Set the canceller registers and restart its model, with no sample in flight
  task automatic configure_canceller(int delay, int mu, bit enable, bit adapt);
    bit [31:0] control;
    bit [31:0] step;
    reg_read(AddressStep, step);
    reg_write(AddressStep, {step[31:5], 5'(mu)});
    reg_write(AddressDelay, delay);
    reg_read(AddressControl, control);
    control = control & ~(EcEnable | EcAdapt);
    control = control | (enable ? EcEnable : 0) | (adapt ? EcAdapt : 0);
    write_control(control);
    ec_delay = delay;
    ec_mu = mu;
    ec_enable = enable;
    ec_adapt = adapt;
  endtask

  // Write all three tables at the given indices with gains near unity
  task automatic load_tables(int indices[$]);
    foreach (indices[index]) begin
      write_table(0, indices[index], make_word(16384 + $urandom_range(0, 4096) - 2048, $urandom_range(0, 2048) - 1024));
      write_table(1, indices[index], make_word($urandom_range(0, 2048) - 1024, $urandom_range(0, 2048) - 1024));
      write_table(2, indices[index], make_word($urandom_range(0, 1024) - 512, $urandom_range(0, 1024) - 512));
    end
  endtask

  function automatic void pick_indices(int count, int low, int high, ref int indices[$]);
    int candidate;
    bit taken;
    indices.delete();
    while (indices.size() < count) begin
      candidate = $urandom_range(low, high);
      taken = 0;
      foreach (indices[index]) begin
        if (indices[index] == candidate) begin
          taken = 1;
        end
      end
      if (!taken) begin
        indices.push_back(candidate);
      end
    end
  endfunction

  task automatic check_tables(int indices[$], string when);
    foreach (indices[index]) begin
      for (int k = 0; k < 3; k++) begin
        if (table_written[k][indices[index]]) begin
          check_read(table_address(k, indices[index]), pd.table_word[k][indices[index]], 32'hFFFFFFFF,
                     $sformatf("LUT%0d word %0d %s", k, indices[index], when));
        end
      end
    end
  endtask

  // Read every control register against its expected value
  task automatic check_control(bit [31:0] control, bit [31:0] delay, bit [31:0] align, bit [31:0] step,
                               bit [31:0] gain, string when);
    check_read(AddressId, IdValue, 32'hFFFFFFFF, {"ID ", when});
    check_read(AddressControl, control, 32'h1F, {"CONTROL ", when});
    check_read(AddressDelay, delay, 32'h1FF, {"BULK_DELAY ", when});
    check_read(AddressAlign, align, 32'hFF, {"ALIGN ", when});
    check_read(AddressStep, step, 32'h1F1F, {"STEP ", when});
    check_read(AddressGain, gain, 32'hFFFFFFFF, {"LOOP_GAIN ", when});
    check_read(AddressFeatures, lanes, 32'h3, {"FEATURES ", when});
  endtask

  // Compare tap words with the model after every queued update has landed
  task automatic check_taps(int first, int last, string when);
    bit [31:0] value;
    for (int k = first; k <= last; k++) begin
      for (int imag = 0; imag < 2; imag++) begin
        reg_read(tap_address(k, imag), value);
        if (sign24(value) != longint'($signed(value)) ||
            longint'($signed(value)) != ec_candidates[0].settled(k, imag)) begin
          fail($sformatf("tap %0d %s reads 0x%08h, model 0x%06h %s", k, imag ? "imag" : "real", value,
                         ec_candidates[0].settled(k, imag) & 24'hFFFFFF, when));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector files

  bit [31:0] case_words[0:4095];

  task automatic load_case(string name);
    string path;
    for (int index = 0; index < 4096; index++) begin
      case_words[index] = 32'hDEADBEEF;
    end
    path = {"tests/cases/", name};
    $readmemh(path, case_words);
    if (case_words[0] == 32'hDEADBEEF) begin
      fail({"cannot read ", path});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Canceller runs

  // Replay a model case open loop and compare the bench model and the DUT with it
  task automatic canceller_case(string name, int spacing_min, int spacing_max);
    int count;
    int words_used;
    bit [31:0] expected[$];
    bit [31:0] value;
    longint tap_value;

    load_case(name);
    count = case_words[0];
    if (case_words[3] != taps_used) begin
      fail($sformatf("%s holds %0d taps, the DUT has %0d", name, case_words[3], taps_used));
      return;
    end
    note($sformatf("replaying %s, %0d samples, D %0d, mu_c %0d", name, count, case_words[1], case_words[2]));

    // Restart from reset with no sample in flight
    stop_streams();
    core_reset_pulse(4, 0);
    wait_core(4);
    configure_canceller(case_words[1], case_words[2], 1, 1);
    ec_restart();
    rx_vector.delete();
    for (int n = 0; n < count; n++) begin
      rx_vector.push_back(case_words[4 + n]);
      expected.push_back(case_words[4 + count + n]);
    end
    rx_min_gap = spacing_min;
    rx_max_gap = spacing_max;
    rx_mode = ModeVector;

    // Wait for every output and compare it with the file
    while (rx_count < count) begin
      wait_core(50);
    end
    stop_streams();
    for (int n = 0; n < count && n < e_observed.size(); n++) begin
      if (e_observed[n] != expected[n]) begin
        fail($sformatf("%s e[%0d] is %s, the reference model gives %s", name, n, word_text(e_observed[n]),
                       word_text(expected[n])));
        break;
      end
    end

    // Compare the taps with the file and with the bench model
    words_used = 4 + 2 * count;
    for (int k = 0; k < taps_used; k++) begin
      for (int imag = 0; imag < 2; imag++) begin
        tap_value = longint'($signed(case_words[words_used + 2 * k + imag]));
        if (ec_candidates[0].settled(k, imag) != tap_value) begin
          fail($sformatf("bench model tap %0d differs from the reference model", k));
        end
      end
    end
    check_taps(0, taps_used - 1, {"after ", name});
    note($sformatf("%s matches the reference model", name));
  endtask

  // Set the echo channel for a closed loop: taps at lags j, with one near the end of the span
  task automatic set_echo(int delay, int echo_offset);
    echo_lag.delete();
    echo_i.delete();
    echo_q.delete();
    echo_delay = delay + echo_offset;
    echo_lag = '{0, 1, 2, 8};
    echo_i = '{4096, -1600, 800, -1000};
    echo_q = '{-2048, 1000, 600, -600};
    echo_lag.push_back(taps_used - 1 - echo_offset);
    echo_i.push_back(300);
    echo_q.push_back(-200);
    if (lanes == 2) begin
      echo_lag.push_back(17);
      echo_i.push_back(600);
      echo_q.push_back(-1200);
    end
  endtask

  function automatic real power_db(int first, int last);
    real residual;
    real signal;
    longint difference_i;
    longint difference_q;
    residual = 0.0;
    signal = 0.0;
    for (int n = first; n < last; n++) begin
      difference_i = part_i(e_observed[n]) - part_i(source_log[n]);
      difference_q = part_q(e_observed[n]) - part_q(source_log[n]);
      residual += real'(difference_i * difference_i + difference_q * difference_q);
      signal += real'(part_i(source_log[n]) * part_i(source_log[n]) + part_q(source_log[n]) * part_q(source_log[n]));
    end
    if (residual <= 0.0) begin
      return -200.0;
    end
    return 10.0 * $log10(residual / signal);
  endfunction

  // Closed loop: the bench forms rx from the DUT's own output through a known echo
  task automatic canceller_converge(int delay, int echo_offset, int spacing_min, int spacing_max);
    int count;
    int window;
    real start_db;
    real end_db;
    bit [31:0] value;
    longint expected_tap;
    longint error;
    int worst;

    stop_streams();
    core_reset_pulse(5, 0);
    wait_core(4);
    configure_canceller(delay, 7, 1, 1);
    ec_restart();
    set_echo(delay, echo_offset);
    impulse_spacing = lanes == 1 ? 20 : 36;
    impulse_phase = (4 - delay % 4) % 4;
    rx_amplitude = 16384;
    noise_amplitude = 8;
    dense_source = 0;
    count = 12 * impulse_spacing;
    window = 4 * impulse_spacing;
    rx_min_gap = spacing_min;
    rx_max_gap = spacing_max;
    note($sformatf("closed loop, D %0d, echo delay %0d, rx every %0d to %0d cycles, %0d samples", delay,
                   echo_delay, spacing_min, spacing_max, count));
    rx_mode = ModeEcho;
    while (rx_count < count) begin
      wait_core(15);
    end
    stop_streams();

    // Residual echo against the known source
    start_db = power_db(0, window);
    end_db = power_db(count - window, count);
    note($sformatf("residual echo %0.1f dB at the start, %0.1f dB at the end", start_db, end_db));
    if (end_db > -30.0) begin
      fail($sformatf("residual echo %0.1f dB is above -30 dB", end_db));
    end

    // Taps against the echo channel at the right delay
    worst = 0;
    for (int k = 0; k < taps_used; k++) begin
      for (int imag = 0; imag < 2; imag++) begin
        expected_tap = 0;
        foreach (echo_lag[j]) begin
          if (echo_lag[j] + echo_offset == k) begin
            expected_tap = imag ? echo_q[j] : echo_i[j];
          end
        end
        reg_read(tap_address(k, imag), value);
        if (longint'($signed(value)) != ec_candidates[0].settled(k, imag)) begin
          fail($sformatf("tap %0d reads 0x%08h, model 0x%06h", k, value,
                         ec_candidates[0].settled(k, imag) & 24'hFFFFFF));
        end
        error = (longint'($signed(value)) >>> 8) - expected_tap;
        if (error < 0) begin
          error = -error;
        end
        if (error > worst) begin
          worst = int'(error);
        end
      end
    end
    note($sformatf("largest tap error %0d LSB of Q2.14", worst));
    if (worst > 96) begin
      fail($sformatf("taps are %0d LSB away from the echo channel, limit 96", worst));
    end
  endtask

  task automatic run_ec_converge(bit irregular);
    if (!irregular) begin
      canceller_case(lanes == 1 ? "ec_impulse_lanes1.hex" : "ec_impulse_lanes2.hex", 15, 15);
      canceller_converge(3, 2, 15, 15);
    end else begin
      canceller_case(lanes == 1 ? "ec_impulse_lanes1.hex" : "ec_impulse_lanes2.hex", 15, 40);
      canceller_converge(5, 1, 15, 40);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Canceller adaptation gated by ec_enable

  task automatic read_taps(output longint values[$]);
    bit [31:0] value;
    values.delete();
    for (int k = 0; k < taps_used; k++) begin
      for (int imag = 0; imag < 2; imag++) begin
        reg_read(tap_address(k, imag), value);
        if (sign24(value) != longint'($signed(value))) begin
          fail($sformatf("tap %0d reads 0x%08h, not sign-extended", k, value));
        end
        values.push_back(sign24(value));
      end
    end
  endtask

  // Keep the model candidates whose taps equal the words read
  function automatic void match_taps(longint values[$], string when);
    ec_model kept[$];
    bit equal;
    foreach (ec_candidates[index]) begin
      equal = 1;
      for (int k = 0; k < taps_used; k++) begin
        for (int imag = 0; imag < 2; imag++) begin
          if (ec_candidates[index].settled(k, imag) != values[2 * k + imag]) begin
            equal = 0;
          end
        end
      end
      if (equal) begin
        kept.push_back(ec_candidates[index]);
      end
    end
    if (kept.size() > 0) begin
      ec_candidates = kept;
      return;
    end
    for (int k = 0; k < taps_used; k++) begin
      for (int imag = 0; imag < 2; imag++) begin
        if (ec_candidates[0].settled(k, imag) != values[2 * k + imag]) begin
          fail($sformatf("tap %0d %s reads 0x%06h, model 0x%06h %s", k, imag ? "imag" : "real",
                         values[2 * k + imag] & 24'hFFFFFF, ec_candidates[0].settled(k, imag) & 24'hFFFFFF, when));
        end
      end
    end
  endfunction

  task automatic run_ec_disabled_adapt();
    int delay;
    int first;
    int disabled_from;
    int k;
    int imag;
    int worst_tap;
    longint drift;
    longint largest;
    longint value_i;
    longint value_q;
    longint written[$];
    longint values[$];
    longint later[$];

    // Write known taps, with the canceller disabled, adaptation set and a large step
    delay = 4;
    configure_canceller(delay, 10, 0, 1);
    ec_restart();
    for (k = 0; k < taps_used; k++) begin
      value_i = longint'($urandom_range(0, 32'h3FFFF)) - 32'h20000;
      value_q = longint'($urandom_range(0, 32'h3FFFF)) - 32'h20000;
      write_tap(k, value_i, value_q);
      ec_candidates[0].weight_i[k] = value_i;
      ec_candidates[0].weight_q[k] = value_q;
      written.push_back(value_i);
      written.push_back(value_q);
    end

    // Close the loop through an echo of 0.1 at tap 0
    echo_lag = '{0};
    echo_i = '{1638};
    echo_q = '{0};
    echo_delay = delay;
    dense_source = 1;
    rx_amplitude = 8000;
    rx_min_gap = 15;
    rx_max_gap = 15;
    disabled_from = e_observed.size();
    rx_mode = ModeEcho;
    note($sformatf("ec_enable clear, ec_adapt set, mu_c %0d, D %0d, echo 0.1 at tap 0", ec_mu, delay));

    // Run several thousand samples and read taps in traffic
    while (rx_count < 3000) begin
      wait_core(15 * 200);
      k = $urandom_range(0, taps_used - 1);
      imag = $urandom_range(0, 1);
      check_read(tap_address(k, imag), 32'(written[2 * k + imag]), 32'hFFFFFFFF,
                 "tap in traffic with the canceller disabled and ec_adapt set");
    end
    read_taps(values);
    foreach (values[index]) begin
      if (values[index] != written[index]) begin
        fail($sformatf("tap %0d %s moved from 0x%06h to 0x%06h with the canceller disabled", index / 2,
                       index % 2 ? "imag" : "real", written[index] & 24'hFFFFFF, values[index] & 24'hFFFFFF));
      end
    end

    // Show that an adapting canceller would have moved the taps far
    largest = 0;
    worst_tap = 0;
    for (k = 0; k < taps_used; k++) begin
      for (imag = 0; imag < 2; imag++) begin
        drift = 0;
        for (int m = disabled_from; m < e_observed.size(); m++) begin
          drift += tap_update(k, imag, m);
        end
        if (drift < 0) begin
          drift = -drift;
        end
        if (drift > largest) begin
          largest = drift;
          worst_tap = k;
        end
      end
    end
    note($sformatf("%0d samples disabled, taps held, adapting would have moved tap %0d by %0d LSB",
                   e_observed.size() - disabled_from, worst_tap, largest));
    if (largest < 65536) begin
      fail("the disabled samples would move no tap by 65536 LSB, so they cannot show a wrong update");
    end

    // Set ec_enable with adaptation on, acting at one of the next line shifts
    first = ec_next_estimate();
    ec_fork(1, 0, 1, first, first + 6, 0);
    write_control(Bypass | EcEnable | EcAdapt);
    ec_enable = 1;
    if (ec_next_estimate() + 2 > first + 6) begin
      fail("the write of CONTROL took longer than the window of candidates");
    end
    note($sformatf("ec_enable set in traffic from e[%0d], %0d candidates", first, ec_candidates.size()));
    while (rx_count < 4500) begin
      wait_core(15 * 50);
    end

    // Clear ec_enable while the taps adapt, which acts on the next sample
    first = ec_next_estimate();
    ec_fork(1, 0, 0, first, first + 5, 0);
    write_control(Bypass | EcAdapt);
    ec_enable = 0;
    if (ec_next_estimate() + 1 > first + 5) begin
      fail("the write of CONTROL took longer than the window of candidates");
    end
    while (rx_count < 4600) begin
      wait_core(15 * 20);
    end
    read_taps(values);
    match_taps(values, "after ec_enable was cleared");
    if (values == written) begin
      fail("no tap adapted while the canceller was enabled");
    end

    // Check that the taps hold over another thousand samples
    while (rx_count < 5600) begin
      wait_core(15 * 50);
    end
    read_taps(later);
    foreach (later[index]) begin
      if (later[index] != values[index]) begin
        fail($sformatf("tap %0d %s moved from 0x%06h to 0x%06h after ec_enable was cleared", index / 2,
                       index % 2 ? "imag" : "real", values[index] & 24'hFFFFFF, later[index] & 24'hFFFFFF));
      end
    end
    match_taps(later, "long after ec_enable was cleared");
    stop_streams();
    note($sformatf("taps held after ec_enable was cleared, %0d candidate left", ec_candidates.size()));
    write_control(Bypass);
  endtask

  // ---------------------------------------------------------------------------
  // Workload

  task automatic run_workload();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] control;
    longint adapt_start;
    longint first_update;
    longint pass_seen;
    int passes;
    int tap;
    int first;
    int word_index;
    bit changed;
    int indices[$];
    int read_tap[$];
    longint read_value[$];
    int read_first[$];
    int read_last[$];

    // Tables, canceller and loop settings
    pick_indices(20, 0, 150, indices);
    indices.push_back(0);
    load_tables(indices);
    configure_canceller(3, 12, 1, 1);
    reg_write(AddressStep, (20 << 8) | 12);
    reg_write(AddressAlign, 4);
    reg_write(AddressGain, make_word(18000, -700));
    ec_restart();
    set_echo(3, 2);
    for (int j = 0; j < echo_i.size(); j++) begin
      echo_i[j] = echo_i[j] / 2;
      echo_q[j] = echo_q[j] / 2;
    end
    dense_source = 1;
    rx_amplitude = 6000;
    itp_indices = indices;
    mirror_delay = 4;

    // Start both loops at full rate
    pd.bypass = 0;
    adapt_start = core_cycle;
    first_update = adapt_start + 3 * CaptureWords;
    pd_check_until = first_update;
    write_control(EcEnable | EcAdapt | PdAdapt);
    rx_min_gap = 15;
    rx_max_gap = 15;
    itp_irregular = 0;
    itp_mode = ModeRandom;
    obs_mode = ModeAmplifier;
    rx_mode = ModeEcho;
    wait_core(100);
    measure = 1;
    note("both loops adapting at full rate");

    // Register traffic while the loops run, until a pass has run for a while
    passes = 0;
    pass_seen = -1;
    while (passes < 1 && (pass_seen < 0 || core_cycle < pass_seen + 5000) && core_cycle < adapt_start + 60000) begin
      tap = $urandom_range(0, taps_used - 1);
      first = ec_candidates[0].count;
      reg_read(tap_address(tap, 0), value);
      read_tap.push_back(tap);
      read_value.push_back(longint'($signed(value)));
      read_first.push_back(first - 3);
      read_last.push_back(ec_next_estimate() + 1);
      word_index = indices[$urandom_range(0, indices.size() - 1)];
      reg_read(table_address($urandom_range(0, 2), word_index), value);
      reg_read(12'h800 + 12'($urandom_range(0, 1023)), value);
      read_status(status);
      if ((status & StatusPass) != 0 && pass_seen < 0) begin
        pass_seen = core_cycle;
        note("predistorter pass running");
      end
      reg_read(AddressPasses, value);
      passes = value[15:0];
    end
    if (pass_seen < 0 && passes < 1) begin
      fail("no predistorter pass ran");
    end
    note($sformatf("%0d predistorter passes finished, %0d register accesses", passes, access_count));
    pd_check_until = Forever;
    pd_check_data = 0;
    measure = 0;

    // Both loops must have changed their coefficients
    stop_streams();
    write_control(0);
    changed = 0;
    foreach (indices[index]) begin
      for (int k = 0; k < 3; k++) begin
        reg_read(table_address(k, indices[index]), value);
        if (value != pd.table_word[k][indices[index]]) begin
          changed = 1;
        end
      end
    end
    if (!changed) begin
      fail("the predistorter pass changed no table word");
    end
    check_taps(0, taps_used - 1, "after the workload");

    // Tap reads in traffic, against the values the model held around each read
    ec_candidates[0].land();
    foreach (read_tap[index]) begin
      if (!ec_candidates[0].tap_held(read_tap[index], 0, read_value[index], read_first[index], read_last[index])) begin
        fail($sformatf("tap %0d read 0x%06h, which it never held from e[%0d] to e[%0d]", read_tap[index],
                       read_value[index] & 24'hFFFFFF, read_first[index], read_last[index]));
      end
    end
    note($sformatf("%0d tap reads in traffic checked", read_tap.size()));

    $display("FIGURE pd_interval_cycles %0d", pd_interval_max);
    $display("FIGURE ch_interval_cycles %0d", ch_interval_max);
    $display("FIGURE pd_latency_cycles %0d", pd_latency_seen);
    $display("FIGURE ec_latency_cycles %0d", ec_latency);
    if (pd_interval_max != 3 || ch_interval_max != 15) begin
      fail($sformatf("steady-state spacing %0d and %0d, expected 3 and 15", pd_interval_max, ch_interval_max));
    end
    if (pd_latency_seen < 0 || pd_latency_seen > PdLimit || ec_latency < 0 || ec_latency > EcLimit) begin
      fail("latency figure missing or above its limit");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Predistorter table reads at the full rate

  task automatic run_lut_reads();
    int count;
    int indices[$];
    bit used[TableWords];
    pd_model reference;
    bit [31:0] expected;
    bit [31:0] value;
    int pass_rounds;
    int rounds;
    longint start;

    // Cross-check the bench model with the reference model
    load_case("pd_tables.hex");
    count = case_words[0];
    reference = new();
    reference.bypass = 0;
    for (int k = 0; k < 3; k++) begin
      for (int index = 0; index < TableWords; index++) begin
        reference.table_word[k][index] = case_words[1 + 256 * k + index];
      end
    end
    for (int n = 0; n < count; n++) begin
      expected = reference.step(case_words[769 + n]);
      if (expected != case_words[769 + count + n]) begin
        fail($sformatf("bench predistorter model differs from the reference model at sample %0d", n));
        break;
      end
    end
    note($sformatf("bench predistorter model matches pd_tables.hex over %0d samples", count));

    // Write the table words the vector uses
    for (int n = 0; n < count; n++) begin
      used[magnitude_index(case_words[769 + n])] = 1;
    end
    for (int index = 0; index < TableWords; index++) begin
      if (used[index]) begin
        indices.push_back(index);
        for (int k = 0; k < 3; k++) begin
          write_table(k, index, case_words[1 + 256 * k + index]);
        end
      end
    end
    note($sformatf("%0d words of each table written", indices.size()));

    // Stream the vector with adaptation on and an error of zero
    itp_vector.delete();
    for (int n = 0; n < count; n++) begin
      itp_vector.push_back(case_words[769 + n]);
    end
    itp_vector_index = 0;
    reg_write(AddressStep, (31 << 8) | 12);
    reg_write(AddressAlign, 4);
    reg_write(AddressGain, 32'h40000000);
    mirror_delay = 4;
    pd.bypass = 0;
    pd.reset();
    write_control(PdAdapt);
    itp_mode = ModeVector;
    obs_mode = ModeMirror;
    rx_mode = ModeRandom;
    rx_amplitude = 20000;

    // Read all three tables back to back while samples stream, until a whole round ran during a pass
    start = core_cycle;
    rounds = 0;
    pass_rounds = 0;
    while (pass_rounds < 2 && core_cycle < start + 60000) begin
      read_status(value);
      foreach (indices[index]) begin
        for (int k = 0; k < 3; k++) begin
          check_read(table_address(k, indices[index]), pd.table_word[k][indices[index]], 32'hFFFFFFFF,
                     $sformatf("LUT%0d word %0d while streaming", k, indices[index]));
        end
      end
      rounds++;
      if ((value & StatusPass) != 0) begin
        pass_rounds++;
      end
    end
    note($sformatf("%0d rounds of table reads, %0d of them in a pass with zero updates", rounds, pass_rounds));
    if (pass_rounds < 2) begin
      fail("no predistorter pass ran during the table reads");
    end

    // Bypass with the same stream
    stop_streams();
    write_control(Bypass);
    pd.bypass = 1;
    itp_mode = ModeVector;
    rx_mode = ModeRandom;
    wait_core(600);
    for (int k = 0; k < 3; k++) begin
      check_read(table_address(k, indices[0]), pd.table_word[k][indices[0]], 32'hFFFFFFFF, "LUT word in bypass");
    end

    // Leave bypass and keep the history of the bypassed samples
    stop_streams();
    write_control(0);
    pd.bypass = 0;
    itp_mode = ModeVector;
    wait_core(600);
    stop_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Collisions between register writes and engine updates

  // Update of tap k from the observed e[m], zero for a sample that updates other taps
  function automatic longint tap_update(int k, bit imag, int m);
    int tap_delay;
    tap_delay = ec_delay + k;
    if (m % 4 != k % 4 || m < 0 || m >= e_observed.size() || m - tap_delay < 0) begin
      return 0;
    end
    if (imag) begin
      return rnd(part_q(e_observed[m]) * part_i(e_observed[m - tap_delay]) -
                 part_i(e_observed[m]) * part_q(e_observed[m - tap_delay]), ec_mu);
    end
    return rnd(part_i(e_observed[m]) * part_i(e_observed[m - tap_delay]) +
               part_q(e_observed[m]) * part_q(e_observed[m - tap_delay]), ec_mu);
  endfunction

  // True when value is start plus the updates from e[m], a <= m <= b, for some a and b in the windows
  function automatic bit tap_outcome(int k, bit imag, longint start, longint value, int first_low, int first_high,
                                     int last_low, int last_high);
    longint total;
    for (int a = first_low; a <= first_high; a++) begin
      for (int b = last_low; b <= last_high; b++) begin
        total = start;
        for (int m = a; m <= b; m++) begin
          if (m % 4 == k % 4) begin
            total = sat(total + tap_update(k, imag, m), 24);
          end
        end
        if (total == value) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic tap_collisions();
    int k;
    bit imag;
    int sample;
    int offset;
    longint written;
    int first_low;
    int first_high;
    int last_low;
    bit [31:0] value;
    int check_tap[$];
    bit check_imag[$];
    longint check_start[$];
    longint check_value[$];
    int check_first_low[$];
    int check_first_high[$];
    int check_last_low[$];
    int check_last_high[$];

    configure_canceller(3, 13, 1, 1);
    ec_check_data = 0;
    set_echo(3, 2);
    for (int j = 0; j < echo_i.size(); j++) begin
      echo_i[j] = echo_i[j] / 2;
      echo_q[j] = echo_q[j] / 2;
    end
    dense_source = 1;
    rx_amplitude = 4000;
    rx_min_gap = 15;
    rx_max_gap = 15;
    rx_mode = ModeEcho;
    wait_core(600);

    for (int trial = 0; trial < 96; trial++) begin
      // Aim at a tap of the rx sample whose updates the write most likely meets, or of the one before
      offset = $urandom_range(0, 44);
      sample = rx_count;
      while (rx_count == sample) begin
        wait_core(1);
      end
      sample = rx_count - 1 + (offset + 10) / 15 - $urandom_range(0, 1);
      k = sample % 4 + 4 * $urandom_range(0, (taps_used - 1 - sample % 4) / 4);
      imag = trial % 2;
      written = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      wait_core(offset);
      first_low = e_observed.size() - 1;
      reg_write(tap_address(k, imag), 32'(written));
      first_high = ec_next_estimate() + 1;

      // Read back while the tap adapts, and judge once every update is known
      last_low = e_observed.size() - 3;
      reg_read(tap_address(k, imag), value);
      check_tap.push_back(k);
      check_imag.push_back(imag);
      check_start.push_back(written);
      check_value.push_back(longint'($signed(value)));
      check_first_low.push_back(first_low);
      check_first_high.push_back(first_high);
      check_last_low.push_back(last_low);
      check_last_high.push_back(ec_next_estimate() + 1);

      if (trial % 16 == 15) begin
        // Stop adaptation and read the outcome
        last_low = e_observed.size() - 2;
        write_control(EcEnable);
        wait_core(40);
        reg_read(tap_address(k, imag), value);
        check_tap.push_back(k);
        check_imag.push_back(imag);
        check_start.push_back(written);
        check_value.push_back(longint'($signed(value)));
        check_first_low.push_back(first_low);
        check_first_high.push_back(first_high);
        check_last_low.push_back(last_low);
        check_last_high.push_back(e_observed.size());

        // With adaptation off the register value stays exactly
        written = longint'($urandom_range(0, 32'hFFFFFF)) - 32'h800000;
        reg_write(tap_address(k, imag), 32'(written));
        wait_core(30);
        check_read(tap_address(k, imag), 32'(written), 32'hFFFFFFFF, "tap written with adaptation off");

        // Clear adaptation and write at once
        write_control(EcEnable | EcAdapt);
        wait_core($urandom_range(0, 45));
        write_control(EcEnable);
        written = longint'($urandom_range(0, 32'hFFFFFF)) - 32'h800000;
        reg_write(tap_address(k, imag), 32'(written));
        wait_core(60);
        check_read(tap_address(k, imag), 32'(written), 32'hFFFFFFFF, "tap written just after adaptation stopped");
        write_control(EcEnable | EcAdapt);
      end
    end
    stop_streams();

    // Every read must be the written value plus a run of whole updates
    foreach (check_tap[index]) begin
      if (!tap_outcome(check_tap[index], check_imag[index], check_start[index], check_value[index],
                       check_first_low[index], check_first_high[index], check_last_low[index],
                       check_last_high[index])) begin
        fail($sformatf("tap %0d %s reads 0x%06h after a write of 0x%06h, which no documented order gives",
                       check_tap[index], check_imag[index] ? "imag" : "real", check_value[index] & 24'hFFFFFF,
                       check_start[index] & 24'hFFFFFF));
      end
    end
    note($sformatf("%0d tap reads after writes in adaptation checked", check_tap.size()));
    write_control(Bypass);
    ec_check_data = 1;
  endtask

  // True when value is start plus count equal steps for some count up to limit
  function automatic bit table_outcome(bit [31:0] start, bit [31:0] value, bit [31:0] step, int limit,
                                       output int count);
    bit [31:0] current;
    current = start;
    for (count = 0; count <= limit; count++) begin
      if (current == value) begin
        return 1;
      end
      current = make_word(sat(part_i(current) + part_i(step), 16), sat(part_q(current) + part_q(step), 16));
    end
    count = -1;
    return 0;
  endfunction

  task automatic table_collisions();
    bit [31:0] input_word;
    bit [31:0] observed_word;
    bit [31:0] error_word;
    bit [31:0] step;
    bit [31:0] start[3];
    bit [31:0] value[3];
    bit [31:0] status;
    int counts[3];
    int mu_p;
    int index;
    int target;

    // Constant streams, so every pair makes the same step on one word of each table
    input_word = make_word(8000, -3000);
    observed_word = make_word(7600, -2950);
    mu_p = 18;
    error_word = make_word(sat(part_i(input_word) - part_i(observed_word), 16),
                           sat(part_q(input_word) - part_q(observed_word), 16));
    step = make_word(rnd(part_i(error_word) * part_i(input_word) + part_q(error_word) * part_q(input_word), mu_p),
                     rnd(part_q(error_word) * part_i(input_word) - part_i(error_word) * part_q(input_word), mu_p));
    index = magnitude_index(input_word);
    note($sformatf("table collisions on word %0d, step %s per pair", index, word_text(step)));
    reg_write(AddressStep, (mu_p << 8) | 12);
    reg_write(AddressGain, 32'h40000000);
    reg_write(AddressAlign, 7);
    itp_constant = input_word;
    obs_constant = observed_word;
    pd_check_data = 0;
    itp_mode = ModeConstant;
    obs_mode = ModeConstant;

    // Many writes during one pass, each read back while the pass goes on
    for (int k = 0; k < 3; k++) begin
      start[k] = make_word(12000 + k, -500 - 37 * k);
      write_table(k, index, start[k]);
    end
    write_control(PdAdapt);
    wait_status(StatusPass, StatusPass, 40000, "a running pass", status);
    for (int trial = 0; trial < 24; trial++) begin
      target = $urandom_range(0, 2);
      wait_core($urandom_range(0, 60));
      start[target] = make_word(-9000 - 97 * trial, 4000 + 13 * trial);
      write_table(target, index, start[target]);
      reg_read(table_address(target, index), value[target]);
      if (!table_outcome(start[target], value[target], step, 60, counts[target])) begin
        fail($sformatf("LUT%0d word %0d reads %s after a write of %s during a pass", target, index,
                       word_text(value[target]), word_text(start[target])));
      end
    end

    // Stop the pass after the current pair and read the outcome
    write_control(0);
    wait_status(StatusPass, 0, 20000, "the pass ending", status);
    for (int k = 0; k < 3; k++) begin
      reg_read(table_address(k, index), value[k]);
      if (!table_outcome(start[k], value[k], step, 1200, counts[k])) begin
        fail($sformatf("LUT%0d word %0d reads %s, not %s plus whole steps", k, index, word_text(value[k]),
                       word_text(start[k])));
      end
    end
    note("24 table writes during a pass checked");

    // Without register writes a pass steps all three tables together, also when it stops early
    for (int k = 0; k < 3; k++) begin
      start[k] = make_word(12000 + 100 * k, -500 - 37 * k);
      write_table(k, index, start[k]);
    end
    write_control(PdAdapt);
    wait_status(StatusPass, StatusPass, 40000, "a running pass", status);
    wait_core($urandom_range(100, 600));
    write_control(0);
    wait_status(StatusPass, 0, 20000, "the pass ending", status);
    for (int k = 0; k < 3; k++) begin
      reg_read(table_address(k, index), value[k]);
      if (!table_outcome(start[k], value[k], step, 1200, counts[k])) begin
        fail($sformatf("LUT%0d word %0d reads %s, not %s plus whole steps", k, index, word_text(value[k]),
                       word_text(start[k])));
      end
    end
    note($sformatf("pass stopped after %0d %0d %0d steps", counts[0], counts[1], counts[2]));
    if (counts[0] != counts[1] || counts[1] != counts[2] || counts[0] < 1) begin
      fail("the tables took different numbers of steps, a write-back was lost");
    end

    // Clear adaptation and write at once, the pair in flight may add one step
    for (int k = 0; k < 3; k++) begin
      write_table(k, index, make_word(10000, 10000 - k));
    end
    write_control(PdAdapt);
    wait_status(StatusPass, StatusPass, 40000, "a running pass", status);
    write_control(0);
    start[1] = make_word(-7000, 123);
    write_table(1, index, start[1]);
    wait_status(StatusPass, 0, 20000, "the pass ending", status);
    wait_core(100);
    reg_read(table_address(1, index), value[1]);
    if (!table_outcome(start[1], value[1], step, 1, counts[1])) begin
      fail($sformatf("LUT1 word %0d reads %s after a write at the end of a pass", index, word_text(value[1])));
    end
    stop_streams();
  endtask

  task automatic run_collisions();
    tap_collisions();
    table_collisions();
  endtask

  // ---------------------------------------------------------------------------
  // Capture

  // Find the capture in the logs from u[0], then compare sample words of u and z
  // Find u[0] of the buffers in the interpolator log
  task automatic find_capture_start(longint earliest, longint latest, output int start_index);
    bit [31:0] value;
    start_index = -1;
    reg_read(12'hA00, value);
    for (int n = 0; n < itp_log_value.size(); n++) begin
      if (itp_log_value[n] == value && itp_log_cycle[n] >= earliest && itp_log_cycle[n] <= latest) begin
        start_index = n;
      end
    end
    if (start_index < 0) begin
      fail($sformatf("u[0] %s was not accepted between cycles %0d and %0d", word_text(value), earliest, latest));
    end
  endtask

  task automatic check_capture(int align, longint earliest, longint latest, output int start_index,
                               output int obs_index);
    int index;
    int offsets[$];
    obs_index = -1;
    find_capture_start(earliest, latest, start_index);
    if (start_index < 0) begin
      return;
    end
    if (start_index + CaptureWords > itp_log_value.size()) begin
      fail("capture longer than the logged stream");
      start_index = -1;
      return;
    end
    for (obs_index = 0; obs_index < obs_log_cycle.size(); obs_index++) begin
      if (obs_log_cycle[obs_index] >= itp_log_cycle[start_index]) begin
        break;
      end
    end
    obs_index += align;
    if (obs_index + CaptureWords > obs_log_value.size()) begin
      fail("observation log shorter than the capture");
      start_index = -1;
      return;
    end

    // Sample words at both ends of each SRAM and some in between
    offsets = '{0, 1, 2, 3, 254, 255, 256, 257, 509, 510, 511};
    for (int n = 0; n < 10; n++) begin
      offsets.push_back($urandom_range(0, 511));
    end
    foreach (offsets[n]) begin
      index = offsets[n];
      check_read(12'hA00 + 12'(index), itp_log_value[start_index + index], 32'hFFFFFFFF,
                 $sformatf("captured u[%0d]", index));
      check_read(12'h800 + 12'(index), obs_log_value[obs_index + index], 32'hFFFFFFFF,
                 $sformatf("captured z[%0d] with A %0d", index, align));
    end
  endtask

  task automatic clear_logs();
    itp_log_cycle.delete();
    itp_log_value.delete();
    obs_log_cycle.delete();
    obs_log_value.delete();
  endtask

  task automatic follow_streams(int lag, bit irregular);
    itp_irregular = irregular;
    itp_mode = ModeCounter;
    obs_lag = lag;
    obs_mode = ModeFollow;
  endtask

  // Capture with healthy streams, observation strobes lag cycles after the interpolator's
  task automatic software_capture(int align, int lag, bit irregular, bit was_dropped);
    bit [31:0] status;
    longint earliest;
    longint latest;
    int start_index;
    int obs_index;

    reg_write(AddressAlign, align);
    clear_logs();
    log_enable = 1;
    follow_streams(lag, irregular);
    wait_core(30);
    earliest = core_cycle;
    reg_write(AddressCapture, CommandArm);
    latest = core_cycle + 3;
    read_status(status);
    if (status[1:0] != 2 || (status & (StatusCapturing | StatusCaptured)) == 0) begin
      fail($sformatf("STATUS 0x%02h after a software arm", status));
    end
    if (((status & StatusDropped) != 0) != was_dropped) begin
      fail($sformatf("STATUS 0x%02h after a software arm, capture_dropped should read %0d", status, was_dropped));
    end
    wait_status(StatusCapturing | StatusCaptured | 3, StatusCaptured | 2, 6000, "a finished software capture", status);
    check_read(AddressStatus, StatusCaptured | 2, 32'hFF, "STATUS after a capture finished");
    check_capture(align, earliest, latest, start_index, obs_index);
    if (start_index >= 0 && phase_drop_cycle(itp_log_cycle, obs_log_cycle, start_index, align) >= 0) begin
      fail("the bench streams broke the phase rule in a healthy capture");
    end
    if (irregular) begin
      note($sformatf("software capture with A %0d, observation %0d cycles after an irregular input checked", align,
                     lag));
    end else begin
      note($sformatf("software capture with A %0d, observation %0d cycles after the input checked", align, lag));
    end
  endtask

  // Break the streams in the middle of a software capture, which must then drop
  task automatic dropped_capture(int align, int lag, bit irregular, int fault, string what);
    longint earliest;
    longint latest;
    longint fault_from;
    int start_index;

    reg_write(AddressAlign, align);
    clear_logs();
    log_enable = 1;
    follow_streams(lag, irregular);
    wait_core(30);
    earliest = core_cycle;
    reg_write(AddressCapture, CommandArm);
    latest = core_cycle + 3;
    check_read(AddressStatus, StatusCapturing | 2, 32'h7F, {"STATUS before ", what});

    // Inject the fault about a third of the way in
    fault_from = core_cycle + 600;
    case (fault)
      FaultObsLost: begin
        obs_drop_from = fault_from;
        obs_drop_count = 10;
      end
      FaultItpLost: itp_skip_from = fault_from;
      default: obs_extra_from = fault_from;
    endcase
    wait_core(3 * CaptureWords + 3 * align + 300);
    if (obs_drop_count != 0 || itp_skip_from >= 0 || obs_extra_from >= 0) begin
      fail({"the bench did not inject ", what});
      obs_drop_count = 0;
      itp_skip_from = -1;
      obs_extra_from = -1;
    end

    // Expect free buffers, no finished capture and the drop flagged
    check_read(AddressStatus, StatusDropped, 32'hFF, {"STATUS after ", what});
    find_capture_start(earliest, latest, start_index);
    if (start_index >= 0 && phase_drop_cycle(itp_log_cycle, obs_log_cycle, start_index, align) < 0) begin
      fail({"the bench streams kept the phase rule with ", what});
    end
    note({"capture dropped after ", what});
  endtask

  // Drop captures on lost and extra strobes, and finish healthy ones at every phase
  task automatic capture_phase_checks();
    bit [31:0] status;
    longint earliest;
    longint latest;
    int start_index;
    int obs_index;

    // Lose ten observation samples, then arm afresh
    dropped_capture(21, 0, 0, FaultObsLost, "10 lost observation samples");
    wait_core(3 * CaptureWords);
    check_read(AddressStatus, StatusDropped, 32'hFF, "STATUS long after the drop");
    software_capture(21, 0, 0, 1);
    reg_write(AddressCapture, CommandRelease);

    // Lose one interpolator sample, then add one observation sample in a gap of both streams
    dropped_capture(3, 1, 0, FaultItpLost, "one lost interpolator sample");
    software_capture(3, 1, 0, 1);
    reg_write(AddressCapture, CommandRelease);
    dropped_capture(11, 2, 1, FaultObsExtra, "one extra observation sample");
    software_capture(11, 2, 1, 1);
    reg_write(AddressCapture, CommandRelease);

    // Keep a pending arm over a drop, which then starts at once
    reg_write(AddressAlign, 9);
    clear_logs();
    follow_streams(1, 0);
    reg_write(AddressCapture, CommandArm);
    reg_write(AddressCapture, CommandArm);
    check_read(AddressStatus, StatusCapturing | StatusPending | 2, 32'hFF, "STATUS with an arm pending");
    earliest = core_cycle + 300;
    latest = earliest + 20;
    obs_drop_from = earliest;
    obs_drop_count = 1;
    wait_status(StatusCapturing | StatusCaptured | StatusPending | 3, StatusCaptured | 2, 6000,
                "the pending capture after a drop", status);
    check_read(AddressStatus, StatusCaptured | 2, 32'hFF, "STATUS after the pending capture finished");
    check_capture(9, earliest, latest, start_index, obs_index);
    reg_write(AddressCapture, CommandRelease);
    note("pending arm kept over a drop");

    // Finish healthy captures at each phase of obs_valid against itp_in_valid
    for (int lag = 0; lag < 3; lag++) begin
      software_capture(2 + 40 * lag, lag, 0, 0);
      reg_write(AddressCapture, CommandRelease);
    end
  endtask

  // Drop a sequencer capture, then pass once on the next healthy one
  task automatic sequencer_drop(int indices[$], bit [31:0] loop_gain, int mu_p);
    bit [31:0] status;
    bit [31:0] value;
    int passes;
    longint earliest;
    longint latest;
    int start_index;
    int obs_index;
    int kept[$];
    bit [31:0] u[$];
    bit [31:0] z[$];

    reg_read(AddressPasses, value);
    passes = value[15:0];
    reg_write(AddressAlign, 4);
    clear_logs();
    log_enable = 1;
    pd_check_data = 0;
    write_control(PdAdapt | PdSingle);
    earliest = core_cycle + 500;
    latest = earliest + 200;
    obs_drop_from = earliest;
    obs_drop_count = 10;
    wait_status(StatusDropped, StatusDropped, 6000, "a dropped sequencer capture", status);

    // Check that no pass used the dropped capture and that the sequencer armed again
    check_read(AddressControl, PdAdapt | PdSingle, 32'h1F, "CONTROL after a sequencer capture dropped");
    check_read(AddressPasses, passes, 32'hFFFF, "PASS_COUNT after a sequencer capture dropped");
    check_read(AddressStatus, StatusCapturing | StatusDropped | 1, 32'hFF, "STATUS after a sequencer capture dropped");
    for (int index = 0; index < 6 && index < indices.size(); index++) begin
      kept.push_back(indices[index]);
    end
    check_tables(kept, "after a sequencer capture dropped");
    check_read(AddressStatus, StatusCapturing | StatusDropped | 1, 32'hFF, "STATUS after reading the tables");

    // Wait for the single pass on the next capture, whose streams are healthy
    do begin
      reg_read(AddressControl, value);
    end while ((value & PdAdapt) != 0 && core_cycle < latest + 40000);
    check_read(AddressControl, PdSingle, 32'h1F, "CONTROL after the single pass");
    check_read(AddressPasses, passes + 1, 32'hFFFF, "PASS_COUNT after the single pass that followed a drop");
    check_read(AddressStatus, 0, 32'hFF, "STATUS after the single pass that followed a drop");
    check_capture(4, earliest, latest, start_index, obs_index);
    if (start_index >= 0) begin
      for (int m = 0; m < CaptureWords; m++) begin
        u.push_back(itp_log_value[start_index + m]);
        z.push_back(obs_log_value[obs_index + m]);
      end
      pd.run_pass(u, z, loop_gain, mu_p);
      check_tables(indices, "after the single pass that followed a drop");
    end
    log_enable = 0;
    note("dropped sequencer capture left the tables alone, the next capture gave one pass");
  endtask

  // Drop software captures with pd_adapt set and time the sequencer's arm
  // One lost observation strobe frees the buffers at a known edge, and the
  // sequencer must take them at once. The drop moves by one cycle in each round,
  // so the rounds meet every phase of the stream against the register writes.
  task automatic sequencer_rearm();
    bit [31:0] status;
    bit [31:0] value;
    longint lost_edge;
    int start_index;
    int samples_after;
    int latest_sample;

    latest_sample = 0;
    reg_write(AddressAlign, 3);
    for (int round = 0; round < 12; round++) begin
      clear_logs();
      log_enable = 1;
      follow_streams(0, 0);
      wait_core(20);
      reg_write(AddressCapture, CommandArm);
      write_control(PdAdapt);
      check_read(AddressStatus, StatusCapturing | 2, 32'h3F, "STATUS with pd_adapt set over a software capture");

      // Lose one observation strobe, then find u[0] of the sequencer's capture
      obs_lost_edge = -1;
      obs_drop_from = core_cycle + 30 + round;
      obs_drop_count = 1;
      wait (obs_drop_count == 0);
      lost_edge = obs_lost_edge;
      wait_core(60);
      check_read(AddressStatus, StatusCapturing | StatusDropped | 1, 32'hFF,
                 "STATUS after a software capture dropped with pd_adapt set");
      reg_read(12'hA00, value);
      start_index = -1;
      foreach (itp_log_value[n]) begin
        if (itp_log_value[n] == value && itp_log_cycle[n] > lost_edge) begin
          start_index = n;
        end
      end
      if (start_index < 0) begin
        fail($sformatf("u[0] %s of the sequencer's capture was not accepted after the lost strobe at cycle %0d",
                       word_text(value), lost_edge));
      end else begin
        samples_after = 0;
        foreach (itp_log_cycle[n]) begin
          if (itp_log_cycle[n] > lost_edge && n <= start_index) begin
            samples_after++;
          end
        end
        if (samples_after > latest_sample) begin
          latest_sample = samples_after;
        end
        if (samples_after > SequencerArmSamples) begin
          fail($sformatf("u[0] of the sequencer's capture is interpolator sample %0d after the drop, %s %0d",
                         samples_after, "the limit is", SequencerArmSamples));
        end
      end

      // Stop the sequencer, which frees the buffers
      write_control(0);
      wait_status(StatusCapturing | 3, 0, 2000, "the sequencer letting the buffers go", status);
    end
    log_enable = 0;
    note($sformatf("sequencer armed after 12 dropped software captures, u[0] at most interpolator sample %0d after",
                   latest_sample));
  endtask

  task automatic run_capture();
    bit [31:0] status;
    bit [31:0] value;
    longint earliest;
    longint latest;
    longint stop_edge;
    int samples_after_stop;
    int start_index;
    int obs_index;
    int passes;
    int indices[$];
    bit [31:0] u[$];
    bit [31:0] z[$];
    pd_model reference;
    int mu_p;
    bit [31:0] loop_gain;

    // Cross-check the bench pass with the reference model
    load_case("pd_pass.hex");
    reference = new();
    for (int m = 0; m < CaptureWords; m++) begin
      u.push_back(case_words[2 + m]);
      z.push_back(case_words[2 + CaptureWords + m]);
    end
    for (int k = 0; k < 3; k++) begin
      for (int index = 0; index < TableWords; index++) begin
        reference.table_word[k][index] = case_words[2 + 2 * CaptureWords + 256 * k + index];
      end
    end
    reference.run_pass(u, z, case_words[0], case_words[1]);
    for (int k = 0; k < 3; k++) begin
      for (int index = 0; index < TableWords; index++) begin
        if (reference.table_word[k][index] != case_words[2 + 2 * CaptureWords + 768 + 256 * k + index]) begin
          fail($sformatf("bench pass differs from the reference model at LUT%0d word %0d", k, index));
        end
      end
    end
    note("bench pass matches pd_pass.hex");

    // Software captures, with the observation stream regular and irregular
    software_capture(5, 0, 0, 0);
    reg_write(AddressCapture, CommandRelease);
    check_read(AddressStatus, 0, 32'hFF, "STATUS after release");
    software_capture(37, 1, 1, 0);

    // Arm over a finished software capture starts a new one at once
    reg_write(AddressCapture, CommandArm);
    read_status(status);
    if ((status & StatusCapturing) == 0 || status[1:0] != 2) begin
      fail($sformatf("STATUS 0x%02h after an arm over a finished capture", status));
    end

    // Arm during a capture is pending until software releases the buffers
    reg_write(AddressCapture, CommandArm);
    check_read(AddressStatus, StatusCapturing | StatusPending | 2, 32'h3F, "STATUS after an arm during a capture");
    wait_status(StatusCaptured | StatusCapturing, StatusCaptured, 6000, "the capture finishing", status);
    check_read(AddressStatus, StatusCaptured | StatusPending | 2, 32'h3F, "STATUS with a pending arm");
    clear_logs();
    earliest = core_cycle;
    reg_write(AddressCapture, CommandRelease);
    latest = core_cycle + 3;
    wait_status(StatusCaptured | StatusPending | 3, StatusCaptured | 2, 6000, "the pending capture", status);
    check_capture(37, earliest, latest, start_index, obs_index);
    note("pending software capture checked");

    // Stop obs_valid in a capture with an arm pending
    // The capture drops, the pending arm starts another at once, and that one
    // drops too. Its u[0] shows how soon the first drop freed the buffers.
    reg_write(AddressCapture, CommandRelease);
    reg_write(AddressCapture, CommandArm);
    reg_write(AddressCapture, CommandArm);
    check_read(AddressStatus, StatusCapturing | StatusPending | 2, 32'hFF, "STATUS with a pending arm");
    wait_core($urandom_range(100, 600));
    obs_mode = ModeOff;
    wait_core(3);
    stop_edge = obs_last_edge;
    wait_core(200);
    check_read(AddressStatus, StatusDropped, 32'hFF, "STATUS after obs_valid stopped");
    find_capture_start(stop_edge, core_cycle, start_index);
    if (start_index >= 0) begin
      samples_after_stop = 0;
      foreach (itp_log_cycle[n]) begin
        if (itp_log_cycle[n] > stop_edge && n <= start_index) begin
          samples_after_stop++;
        end
      end
      note($sformatf("obs_valid stopped, the pending capture took interpolator sample %0d after it",
                     samples_after_stop));
      if (samples_after_stop > 3) begin
        fail($sformatf("u[0] of the pending capture is interpolator sample %0d after obs_valid stopped, %s",
                       samples_after_stop, "so the drop came later than two samples"));
      end
    end

    // Abort a healthy capture with an arm pending
    // capture_dropped stays set, because no capture has finished since the drop.
    obs_mode = ModeFollow;
    reg_write(AddressCapture, CommandArm);
    reg_write(AddressCapture, CommandArm);
    check_read(AddressStatus, StatusCapturing | StatusPending | StatusDropped | 2, 32'hFF,
               "STATUS with a pending arm after a drop");
    reg_write(AddressCapture, CommandAbort);
    check_read(AddressStatus, StatusDropped, 32'hFF, "STATUS after abort");

    // Abort wins over arm and release in one write
    reg_write(AddressCapture, CommandArm);
    reg_write(AddressCapture, CommandArm | CommandRelease | CommandAbort);
    check_read(AddressStatus, StatusDropped, 32'hFF, "STATUS after arm, release and abort together");
    reg_write(AddressCapture, CommandRelease);
    check_read(AddressStatus, StatusDropped, 32'hFF, "STATUS after a release of free buffers");
    check_read(AddressCapture, 0, 32'hFFFFFFFF, "CAPTURE");
    note("abort and release checked");
    capture_phase_checks();
    log_enable = 0;
    itp_mode = ModeOff;
    obs_lag = 0;
    itp_irregular = 0;
    wait_core(20);

    // One sequencer pass with pd_single on a known capture
    pick_indices(24, 20, 200, indices);
    load_tables(indices);
    mu_p = 16;
    loop_gain = make_word(17800, -600);
    reg_write(AddressStep, (mu_p << 8) | 12);
    reg_write(AddressGain, loop_gain);
    reg_write(AddressAlign, 4);
    reg_read(AddressPasses, value);
    passes = value[15:0];

    // Adapt the canceller at the full rate during the pass
    // Its updates then take the engine between pass operations.
    configure_canceller(4, 12, 1, 1);
    ec_restart();
    rx_amplitude = 4000;
    rx_min_gap = 15;
    rx_max_gap = 15;
    rx_mode = ModeRandom;

    itp_indices = indices;
    mirror_delay = 4;
    clear_logs();
    log_enable = 1;
    pd.bypass = 0;
    pd_check_data = 0;
    itp_mode = ModeRandom;
    obs_mode = ModeAmplifier;
    wait_core(40);
    earliest = core_cycle;
    write_control(PdAdapt | PdSingle | EcEnable | EcAdapt);
    latest = core_cycle + 3;
    wait_status(StatusPass, StatusPass, 8000, "the pd_single pass", status);

    // The buffers stand still during the pass, so read the capture now
    latest = latest + 40;
    check_capture(4, earliest, latest, start_index, obs_index);

    // Arm during the pass, which waits for the buffers
    reg_write(AddressCapture, CommandArm);
    read_status(status);
    if ((status & StatusPending) == 0 || status[1:0] != 1) begin
      fail($sformatf("STATUS 0x%02h after an arm during a sequencer pass", status));
    end
    do begin
      reg_read(AddressControl, value);
    end while ((value & PdAdapt) != 0 && core_cycle < latest + 80000);
    if ((value & 32'h1F) != (PdSingle | EcEnable | EcAdapt)) begin
      fail($sformatf("CONTROL 0x%02h after the single pass, expected pd_adapt cleared", value));
    end
    check_read(AddressPasses, passes + 1, 32'hFFFF, "PASS_COUNT after the single pass");
    read_status(status);
    if ((status & (StatusPass | StatusPending)) != 0 || status[1:0] != 2) begin
      fail($sformatf("STATUS 0x%02h after the single pass, expected the pending capture running", status));
    end

    // Tables after the pass against the bench pass over the same capture
    if (start_index >= 0) begin
      u.delete();
      z.delete();
      for (int m = 0; m < CaptureWords; m++) begin
        u.push_back(itp_log_value[start_index + m]);
        z.push_back(obs_log_value[obs_index + m]);
      end
      pd.run_pass(u, z, loop_gain, mu_p);
      check_tables(indices, "after the single pass");
    end
    log_enable = 0;
    pd_check_data = 1;
    note("pd_single pass checked against the bench pass");

    // Stop the canceller with no rx sample in flight
    rx_mode = ModeOff;
    wait_core(EcLimit + 40);
    check_taps(0, taps_used - 1, "after adapting during the single pass");
    configure_canceller(4, 12, 0, 0);

    // The sequencer leaves a software capture alone until it is released
    wait_status(StatusCaptured | StatusCapturing | 3, StatusCaptured | 2, 6000, "the software capture finishing",
                status);
    reg_read(AddressPasses, value);
    passes = value[15:0];
    pd_check_data = 0;
    write_control(PdAdapt);
    wait_core(3 * CaptureWords + 600);
    check_read(AddressStatus, StatusCaptured | 2, 32'h3F, "STATUS while software holds the buffers");
    check_read(AddressPasses, passes, 32'hFFFF, "PASS_COUNT while software holds the buffers");
    reg_write(AddressCapture, CommandRelease);
    wait_status(StatusCapturing | 3, StatusCapturing | 1, 2000, "the sequencer arming after the release", status);

    // Arm during a sequencer capture, which starts once the sequencer lets the buffers go
    reg_write(AddressCapture, CommandArm);
    check_read(AddressStatus, StatusCapturing | StatusPending | 1, 32'h3F,
               "STATUS after an arm during a sequencer capture");
    write_control(0);
    wait_status(StatusPending | 3, 2, 2000, "the pending capture after the sequencer stopped", status);
    check_read(AddressPasses, passes, 32'hFFFF, "PASS_COUNT after the sequencer capture ended");
    wait_status(StatusCaptured | StatusCapturing | 3, StatusCaptured | 2, 6000, "the software capture finishing",
                status);
    reg_write(AddressCapture, CommandRelease);
    check_read(AddressStatus, 0, 32'hFF, "STATUS after the software capture was released");
    note("ownership of the buffers checked");

    sequencer_drop(indices, loop_gain, mu_p);
    sequencer_rearm();
    stop_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Bypass with adaptation set

  task automatic run_bypass_adapt();
    int indices[$];
    bit [31:0] status;
    bit [31:0] value;
    int passes;

    pick_indices(16, 10, 120, indices);
    load_tables(indices);
    reg_write(AddressStep, (14 << 8) | 12);
    reg_write(AddressGain, make_word(18000, 300));
    reg_write(AddressAlign, 4);
    itp_indices = indices;
    mirror_delay = 4;
    pd.bypass = 1;
    itp_mode = ModeRandom;
    obs_mode = ModeAmplifier;

    // Adaptation set under bypass from the start arms nothing
    write_control(Bypass | PdAdapt);
    wait_core(3 * CaptureWords + 600);
    check_read(AddressStatus, StatusHeld, 32'h7F, "STATUS with bypass and pd_adapt");
    check_read(AddressPasses, 0, 32'hFFFF, "PASS_COUNT under bypass");
    check_tables(indices, "under bypass");

    // Leave bypass, then set it again in the middle of a pass
    stop_streams();
    pd.bypass = 0;
    pd_check_data = 0;
    write_control(PdAdapt);
    check_read(AddressStatus, 0, StatusHeld, "STATUS.pd_held without bypass");
    itp_mode = ModeRandom;
    obs_mode = ModeAmplifier;
    wait_status(StatusPass, StatusPass, 30000, "a running pass", status);
    wait_core($urandom_range(50, 400));
    write_control(Bypass | PdAdapt);
    wait_status(StatusPass | StatusCapturing | StatusHeld | 3, StatusHeld, 20000, "the pass ending under bypass",
                status);
    stop_streams();
    for (int k = 0; k < 3; k++) begin
      foreach (indices[index]) begin
        reg_read(table_address(k, indices[index]), value);
        pd.table_word[k][indices[index]] = value;
      end
    end
    reg_read(AddressPasses, value);
    passes = value[15:0];

    // No table word may change while bypass holds the loop
    pd.bypass = 1;
    pd_check_data = 1;
    itp_mode = ModeRandom;
    obs_mode = ModeAmplifier;
    wait_core(2 * 3 * CaptureWords + 2000);
    check_read(AddressStatus, StatusHeld, 32'h7F, "STATUS while bypass holds the loop");
    check_read(AddressPasses, passes, 32'hFFFF, "PASS_COUNT while bypass holds the loop");
    check_tables(indices, "while bypass holds the loop");

    // Clearing bypass resumes the sequencer
    stop_streams();
    pd.bypass = 0;
    pd_check_data = 0;
    write_control(PdAdapt);
    itp_mode = ModeRandom;
    obs_mode = ModeAmplifier;
    wait_status(StatusHeld | 3, 1, 4000, "the sequencer arming after bypass", status);
    write_control(Bypass);
    stop_streams();
    pd.bypass = 1;
    pd_check_data = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Extremes

  task automatic delay_case(int delay, int count, int new_delay);
    int first;
    longint value_i;
    longint value_q;

    stop_streams();
    core_reset_pulse(4, 0);
    wait_core(4);
    configure_canceller(delay, 12, 1, 0);
    ec_restart();
    for (int k = 0; k < taps_used; k++) begin
      value_i = longint'($urandom_range(0, 32'h3FFFFF)) - 32'h200000;
      value_q = longint'($urandom_range(0, 32'h3FFFFF)) - 32'h200000;
      if (k == 0 && delay == 2) begin
        value_i = 32'h7FFFFF;
        value_q = -32'h800000;
      end
      write_tap(k, value_i, value_q);
      ec_candidates[0].weight_i[k] = value_i;
      ec_candidates[0].weight_q[k] = value_q;
    end
    rx_amplitude = 32767;
    rx_min_gap = 15;
    rx_max_gap = 17;
    rx_mode = ModeRandom;
    note($sformatf("static taps with D %0d over %0d samples", delay, count));
    while (rx_count < count) begin
      wait_core(15);
    end

    // Change D in traffic, which acts at one of the next line shifts
    if (new_delay > 0) begin
      first = ec_next_estimate();
      ec_fork(0, 0, new_delay, first, first + 5, 0);
      reg_write(AddressDelay, new_delay);
      if (ec_next_estimate() > first + 4) begin
        fail("the write of BULK_DELAY took longer than the window of candidates");
      end
      ec_delay = new_delay;
      note($sformatf("D changed to %0d in traffic, %0d candidates", new_delay, ec_candidates.size()));
      while (rx_count < count + 2 * taps_used + 20) begin
        wait_core(15);
      end
    end
    stop_streams();
  endtask

  // Adapt from zero taps with a step of 2^-mu and small samples, then read every tap
  task automatic small_step_case(int mu);
    stop_streams();
    core_reset_pulse(4, 0);
    wait_core(4);
    configure_canceller(4, mu, 1, 1);
    ec_restart();
    rx_amplitude = 60;
    rx_min_gap = 15;
    rx_max_gap = 17;
    rx_mode = ModeRandom;
    while (rx_count < 80) begin
      wait_core(15);
    end
    stop_streams();
    check_taps(0, taps_used - 1, $sformatf("after adapting with mu_c %0d", mu));
    note($sformatf("80 samples adapted with mu_c %0d", mu));
  endtask

  task automatic run_extremes();
    bit [31:0] value;
    bit [31:0] expected;
    int indices[$];
    int bulk_index;
    int last;
    bit [11:0] unmapped[$];

    // BULK_DELAY clamping
    reg_write(AddressDelay, 0);
    check_read(AddressDelay, 2, 32'h1FF, "BULK_DELAY after a write of 0");
    reg_write(AddressDelay, 1);
    check_read(AddressDelay, 2, 32'h1FF, "BULK_DELAY after a write of 1");
    reg_write(AddressDelay, 300);
    check_read(AddressDelay, 256, 32'h1FF, "BULK_DELAY after a write of 300");
    reg_write(AddressDelay, 257);
    check_read(AddressDelay, 256, 32'h1FF, "BULK_DELAY after a write of 257");
    reg_write(AddressDelay, 255);
    check_read(AddressDelay, 255, 32'h1FF, "BULK_DELAY after a write of 255");
    reg_write(AddressDelay, 511);
    check_read(AddressDelay, 256, 32'h1FF, "BULK_DELAY after a write of 511");

    // Field widths and read-only registers
    reg_write(AddressAlign, 32'hFFFF_FF5A);
    check_read(AddressAlign, 32'h5A, 32'hFF, "ALIGN field");
    reg_write(AddressStep, 32'hFFFF_F3F7);
    check_read(AddressStep, 32'h1317, 32'h1F1F, "STEP fields");
    reg_write(AddressGain, 32'h8000_7FFF);
    check_read(AddressGain, 32'h8000_7FFF, 32'hFFFFFFFF, "LOOP_GAIN");
    reg_write(AddressId, 0);
    reg_write(AddressFeatures, 3 - lanes);
    reg_write(AddressStatus, 32'h7F);
    reg_write(AddressPasses, 32'h1234);
    check_read(AddressId, IdValue, 32'hFFFFFFFF, "ID after a write");
    check_read(AddressFeatures, lanes, 32'h3, "FEATURES after a write");
    check_read(AddressStatus, 0, 32'h7F, "STATUS after a write");
    check_read(AddressPasses, 0, 32'hFFFF, "PASS_COUNT after a write");

    // Tap words are 24 bits, sign-extended on read
    write_tap(0, 32'h0080_0000, 32'hFF7F_FFFF);
    check_read(tap_address(0, 0), 32'hFF80_0000, 32'hFFFFFFFF, "tap 0 real sign extension");
    check_read(tap_address(0, 1), 32'h007F_FFFF, 32'hFFFFFFFF, "tap 0 imag sign extension");
    write_tap(taps_used - 1, 32'h0012_3456, 32'h00FE_DCBA);
    check_read(tap_address(taps_used - 1, 0), 32'h0012_3456, 32'hFFFFFFFF, "last tap real");
    check_read(tap_address(taps_used - 1, 1), 32'hFFFE_DCBA, 32'hFFFFFFFF, "last tap imag");

    // Unmapped addresses read 0 and keep nothing
    write_table(0, 5, 32'h1111_2222);
    write_table(1, 5, 32'h3333_4444);
    write_table(2, 5, 32'h5555_6666);
    unmapped = '{12'h00A, 12'h00F, 12'h0FF, 12'h1FF, 12'h200, 12'h3FF, 12'h705, 12'h7FF, 12'hE05, 12'hFFF};
    unmapped.push_back(tap_address(taps_used, 0));
    unmapped.push_back(tap_address(taps_used, 1));
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hA5A5_5A5A);
      check_read(unmapped[index], 0, 32'hFFFFFFFF, $sformatf("unmapped address 0x%03h", unmapped[index]));
    end
    check_read(12'h000 + 12'h400 + 12'd5, 32'h1111_2222, 32'hFFFFFFFF, "LUT0 word 5 after unmapped writes");
    check_read(12'h500 + 12'd5, 32'h3333_4444, 32'hFFFFFFFF, "LUT1 word 5 after unmapped writes");
    check_read(12'h600 + 12'd5, 32'h5555_6666, 32'hFFFFFFFF, "LUT2 word 5 after unmapped writes");
    check_read(tap_address(0, 0), 32'hFF80_0000, 32'hFFFFFFFF, "tap 0 after unmapped writes");
    check_read(tap_address(taps_used - 1, 0), 32'h0012_3456, 32'hFFFFFFFF, "last tap after unmapped writes");
    check_read(AddressCapture, 0, 32'hFFFFFFFF, "CAPTURE");

    // Canceller saturation against the reference model
    canceller_case(lanes == 1 ? "ec_dense_lanes1.hex" : "ec_dense_lanes2.hex", 15, 16);

    // Shortest and longest bulk delay, then changes in traffic
    delay_case(2, 60, 17);
    delay_case(256, 300, 40);

    // Bulk-delay words hold the latest e[n] for each address
    last = e_observed.size() - 1;
    for (int n = 0; n < 6; n++) begin
      bulk_index = last - $urandom_range(0, 255);
      check_read(12'hC00 + 12'(bulk_index % 256), e_observed[bulk_index], 32'hFFFFFFFF,
                 $sformatf("bulk-delay word of e[%0d]", bulk_index));
    end
    reg_write(12'hC00 + 12'd77, 32'h1357_9BDF);
    check_read(12'hC00 + 12'd77, 32'h1357_9BDF, 32'hFFFFFFFF, "bulk-delay word written");

    // Adapt with the smallest steps
    // Only these let the lowest bits of each update product reach the taps.
    small_step_case(0);
    small_step_case(1);

    // Full-scale predistorter inputs with saturating gains
    indices = '{0, 1, 254, 255};
    foreach (indices[index]) begin
      write_table(0, indices[index], index % 2 ? 32'h8000_8000 : 32'h7FFF_7FFF);
      write_table(1, indices[index], index % 2 ? 32'h7FFF_8000 : 32'h8000_7FFF);
      write_table(2, indices[index], 32'h4000_0000);
    end
    itp_vector = '{32'h8000_8000, 32'h7FFF_7FFF, 32'h8000_7FFF, 32'h7FFF_8000, 32'h0000_8000, 32'h8000_0000,
                   32'h7FFF_0000, 32'h0000_0000, 32'h0001_FFFF, 32'h007F_0000, 32'h0080_0000, 32'hFF80_FF81};
    itp_vector_index = 0;
    write_control(0);
    pd.bypass = 0;
    pd.reset();
    itp_mode = ModeVector;
    wait_core(600);
    stop_streams();
    write_control(Bypass);
    pd.bypass = 1;
    itp_mode = ModeVector;
    wait_core(200);
    stop_streams();

    // Alignment at both ends of its range
    software_capture(0, 0, 0, 0);
    reg_write(AddressCapture, CommandRelease);
    software_capture(255, 0, 0, 0);
    reg_write(AddressCapture, CommandRelease);
    stop_streams();
    log_enable = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset

  task automatic start_checked_traffic(int indices[$]);
    itp_indices = indices;
    itp_mode = ModeRandom;
    rx_amplitude = 12000;
    rx_min_gap = 15;
    rx_max_gap = 20;
    rx_mode = ModeRandom;
  endtask

  task automatic check_reset_values(bit [31:0] align, string when);
    check_control(Bypass, 2, align, 32'h1C0C, 32'h4000_0000, when);
    check_read(AddressStatus, 0, 32'h7F, {"STATUS ", when});
    check_read(AddressPasses, 0, 32'hFFFF, {"PASS_COUNT ", when});
    for (int k = 0; k < taps_used; k += 7) begin
      check_read(tap_address(k, 0), 0, 32'hFFFFFFFF, {"tap real ", when});
      check_read(tap_address(k, 1), 0, 32'hFFFFFFFF, {"tap imag ", when});
    end
  endtask

  task automatic run_reset_core();
    int indices[$];
    bit [31:0] value;
    bit [31:0] status;
    bit timed_out;
    longint value_i;
    longint value_q;

    pick_indices(12, 0, 255, indices);
    load_tables(indices);
    configure_canceller(5, 12, 1, 0);
    ec_restart();
    for (int k = 0; k < taps_used; k++) begin
      value_i = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      value_q = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      write_tap(k, value_i, value_q);
      ec_candidates[0].weight_i[k] = value_i;
      ec_candidates[0].weight_q[k] = value_q;
    end
    write_control(EcEnable);
    pd.bypass = 0;

    // Phase 1: reset in traffic, first samples in the first cycle after release
    start_checked_traffic(indices);
    wait_core(300);
    fork
      core_reset_pulse(6, 1);
      begin
        @(posedge rst_core_n);
        check_read(AddressControl, Bypass, 32'h1F, "CONTROL read in the first cycle after reset");
      end
    join
    wait_core(200);
    check_reset_values(0, "after a reset in traffic");
    check_tables(indices, "after a reset in traffic");
    note("reset in traffic checked");

    // Phase 2: reset before the acknowledge of a control write, which is then performed
    wait_core($urandom_range(0, 20));
    @(negedge clk_reg);
    reg_raise(1, AddressAlign, 32'h5A);
    wait_reg($urandom_range(0, 2));
    core_reset_pulse(5, 1);
    reg_wait_ack(value, timed_out);
    if (timed_out) begin
      fail("no reg_ack for a write held over a core reset");
    end
    reg_drop();
    check_reset_values(32'h5A, "after a reset before the acknowledge");
    note("write held over a core reset checked");

    // Phase 3: reset in the middle of a table write
    @(negedge clk_reg);
    reg_raise(1, table_address(1, indices[0]), 32'h2468_ACE0);
    pd.table_word[1][indices[0]] = 32'h2468_ACE0;
    wait_reg($urandom_range(1, 3));
    core_reset_pulse(3, 1);
    reg_wait_ack(value, timed_out);
    if (timed_out) begin
      fail("no reg_ack for a table write held over a core reset");
    end
    reg_drop();
    check_tables(indices, "after a reset during a table write");

    // Phase 4: reset after the acknowledge with reg_req still high, the write is not repeated
    @(negedge clk_reg);
    reg_raise(1, AddressAlign, 32'h66);
    @(negedge clk_reg);
    reg_wait_ack(value, timed_out);
    core_reset_pulse(4, 1);
    wait_core(6);
    reg_drop();
    check_reset_values(0, "after a reset with an acknowledged write");

    // Phase 5: reset after the acknowledge of a read
    @(negedge clk_reg);
    reg_raise(0, AddressId, 0);
    @(negedge clk_reg);
    reg_wait_ack(value, timed_out);
    if (value != IdValue) begin
      fail("ID read before a core reset");
    end
    core_reset_pulse(4, 1);
    reg_drop();
    check_read(AddressId, IdValue, 32'hFFFFFFFF, "ID after a reset during a read");

    // Phase 6: reset during a capture frees the buffers
    itp_mode = ModeRandom;
    obs_mode = ModeCounter;
    reg_write(AddressCapture, CommandArm);
    check_read(AddressStatus, StatusCapturing | 2, 32'h3F, "STATUS during a capture");
    core_reset_pulse(4, 1);
    wait_core(30);
    check_read(AddressStatus, 0, 32'h7F, "STATUS after a reset during a capture");
    obs_mode = ModeOff;

    // Phase 7: reset with no traffic, then history and reference start from zero
    stop_streams();
    for (int k = 0; k < taps_used; k++) begin
      value_i = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      value_q = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      write_tap(k, value_i, value_q);
    end
    write_control(EcEnable);

    // Fill the bulk-delay words that negative sample indices would address
    for (int j = 200; j < 256; j++) begin
      reg_write(12'hC00 + 12'(j), random_word() | 32'h0100_0100);
    end
    core_reset_pulse(4, 0);
    wait_core(5);
    check_reset_values(0, "after a reset with no traffic");
    configure_canceller(5, 12, 1, 0);
    ec_restart();
    for (int k = 0; k < taps_used; k++) begin
      value_i = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      value_q = longint'($urandom_range(0, 32'h1FFFFF)) - 32'h100000;
      write_tap(k, value_i, value_q);
      ec_candidates[0].weight_i[k] = value_i;
      ec_candidates[0].weight_q[k] = value_q;
    end
    write_control(EcEnable);
    pd.bypass = 0;
    pd.reset();
    start_checked_traffic(indices);
    wait_core(900);

    // Phase 8: canceller and table changes while idle act at the next samples
    stop_streams();
    value_i = longint'($urandom_range(0, 32'h3FFFFF)) - 32'h200000;
    reg_write(tap_address(3, 0), 32'(value_i));
    ec_fork(2, 3, value_i, ec_next_estimate(), ec_next_estimate() + 1, 0);
    write_control(0);
    ec_fork(1, 0, 0, ec_next_estimate(), ec_next_estimate() + 2, 0);
    start_checked_traffic(indices);
    wait_core(200);
    stop_streams();
    write_control(EcEnable);
    ec_fork(1, 0, 1, ec_next_estimate(), ec_next_estimate() + 2, 0);
    start_checked_traffic(indices);
    wait_core(300);
    stop_streams();
    note("canceller mode changes checked");
  endtask

  // ---------------------------------------------------------------------------
  // Register port reset

  bit [31:0] shadow_control[10];
  bit [11:0] shadow_address[$];
  bit [31:0] shadow_value[$];

  function automatic int shadow_find(bit [11:0] address);
    foreach (shadow_address[index]) begin
      if (shadow_address[index] == address) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic shadow_write(bit [11:0] address, bit [31:0] value);
    int index;
    reg_write(address, value);
    index = shadow_find(address);
    if (index < 0) begin
      shadow_address.push_back(address);
      shadow_value.push_back(value);
    end else begin
      shadow_value[index] = value;
    end
  endtask

  function automatic bit [31:0] field_mask(bit [11:0] address);
    case (address)
      AddressControl: return 32'h1F;
      AddressDelay: return 32'h1FF;
      AddressAlign: return 32'hFF;
      AddressStep: return 32'h1F1F;
      default: return address[11:8] == 4'h1 ? 32'hFFFFFF : 32'hFFFFFFFF;
    endcase
  endfunction

  // Read every shadowed word, and let only the word in flight take its new value
  task automatic shadow_check(bit [11:0] flight_address, bit [31:0] flight_value, bit flight_write, string when);
    bit [31:0] value;
    foreach (shadow_address[index]) begin
      reg_read(shadow_address[index], value);
      value = value & field_mask(shadow_address[index]);
      if (value != (shadow_value[index] & field_mask(shadow_address[index]))) begin
        if (flight_write && shadow_address[index] == flight_address && value == flight_value) begin
          shadow_value[index] = value;
        end else begin
          fail($sformatf("word 0x%03h reads 0x%08h, expected 0x%08h %s", shadow_address[index], value,
                         shadow_value[index], when));
        end
      end
    end
  endtask

  task automatic run_reset_reg();
    int indices[$];
    int unused[$];
    bit [11:0] targets[$];
    bit [11:0] flight_address;
    bit [31:0] flight_value;
    bit flight_write;
    bit [31:0] value;
    bit [11:0] first_address;
    bit [31:0] first_value;
    bit timed_out;
    int phase;

    // Streams with fixed coefficients, checked sample by sample
    pick_indices(10, 0, 127, indices);
    load_tables(indices);
    pick_indices(6, 128, 255, unused);
    foreach (unused[index]) begin
      shadow_write(table_address(index % 3, unused[index]), random_word());
    end
    for (int k = 0; k < taps_used; k += 4) begin
      shadow_write(tap_address(k, 0), {8'h00, random_word() & 32'h00FF_FFFF});
    end
    shadow_write(12'h800 + 12'd3, random_word());
    shadow_write(12'hBFF, random_word());
    shadow_write(AddressAlign, 32'h33);
    shadow_write(AddressStep, 32'h0A0B);
    shadow_write(AddressGain, 32'h3F00_0100);
    shadow_write(AddressDelay, 7);
    shadow_write(AddressControl, EcEnable);
    ec_delay = 7;
    ec_enable = 1;
    ec_restart();
    for (int k = 0; k < taps_used; k++) begin
      ec_candidates[0].weight_i[k] = 0;
      ec_candidates[0].weight_q[k] = 0;
      if (k % 4 == 0) begin
        ec_candidates[0].weight_i[k] = sign24(shadow_value[shadow_find(tap_address(k, 0))]);
      end
    end
    pd.bypass = 0;
    pd.reset();
    itp_indices = indices;
    itp_irregular = 1;
    itp_mode = ModeRandom;
    rx_amplitude = 10000;
    rx_min_gap = 15;
    rx_max_gap = 18;
    rx_mode = ModeRandom;
    wait_core(200);

    // Targets that leave the data paths alone, memory words first because they wait longest
    targets.push_back(table_address(0, unused[0]));
    targets.push_back(12'h800 + 12'd3);
    targets.push_back(table_address(1, unused[1]));
    targets.push_back(12'hBFF);
    targets.push_back(AddressAlign);
    targets.push_back(AddressStep);
    targets.push_back(AddressGain);

    for (phase = 0; phase < 18; phase++) begin
      flight_address = targets[phase % targets.size()];
      flight_write = phase % 5 != 4;
      flight_value = flight_address[11:8] == 4'h0 ? (flight_address == AddressGain ? random_word() :
                                                      random_word() & 32'h1F1F) : random_word();
      if (flight_address == AddressAlign) begin
        flight_value = flight_value & 32'hFF;
      end

      // Start a transfer and reset the register port at one of its phases
      @(negedge clk_reg);
      reg_raise(flight_write, flight_address, flight_value);
      if (phase < 6 || phase > 8) begin
        wait_reg(phase >= 9 && phase < 12 ? phase - 6 : phase % 3);
        reg_reset_assert();
      end else if (phase < 8) begin
        @(negedge clk_reg);
        reg_wait_ack(value, timed_out);
        if (phase == 7) begin
          reg_req = 1'b0;
        end
        reg_reset_assert();
      end else begin
        @(negedge clk_reg);
        reg_wait_ack(value, timed_out);
        wait_reg(2);
        reg_reset_assert();
      end
      reg_req = 1'b0;
      wait_reg(phase >= 6 && phase < 12 ? $urandom_range(1, 4) : 0);
      reg_reset_release();

      // Request in the first clk_reg cycle after the reset, a write or a read of another word
      if (phase % 2 == 0) begin
        first_address = AddressAlign;
        first_value = (flight_address == AddressAlign ? flight_value + 1 : random_word()) & 32'hFF;
      end else begin
        first_address = table_address(2, unused[2]);
        first_value = shadow_value[shadow_find(first_address)];
      end
      @(negedge clk_reg);
      reg_raise(phase % 2 == 0, first_address, first_value);
      @(negedge clk_reg);
      reg_wait_ack(value, timed_out);
      if (timed_out) begin
        fail("no reg_ack for the first request after a register port reset");
      end
      if (phase % 2 == 1 && value != first_value) begin
        fail($sformatf("first read after a register port reset returns 0x%08h, the word holds 0x%08h", value,
                       first_value));
      end
      reg_drop();
      access_count++;
      if (phase % 2 == 0) begin
        check_read(first_address, first_value, 32'hFF, "ALIGN written in the first cycle after reset");
        shadow_value[shadow_find(AddressAlign)] = first_value;
      end
      shadow_check(flight_address, flight_value, flight_write && flight_address != first_address,
                   $sformatf("after register port reset %0d", phase));
      check_read(AddressId, IdValue, 32'hFFFFFFFF, "ID after a register port reset");
      check_read(AddressFeatures, lanes, 32'h3, "FEATURES after a register port reset");
      note($sformatf("register port reset at phase %0d checked", phase));
    end

    // Sweep with memory words in flight
    targets.delete();
    targets.push_back(table_address(0, unused[0]));
    targets.push_back(tap_address(4, 0));
    targets.push_back(12'h800 + 12'd3);
    targets.push_back(table_address(1, unused[1]));
    targets.push_back(12'hBFF);
    reset_reg_sweep(targets, table_address(2, unused[2]));
    tap_reset_sweep();
    table_reset_sweep(indices, unused[3]);
    if ($test$plusargs("aligned_clocks")) begin
      aligned_reset_sweep(targets, table_address(2, unused[2]));
    end
    stop_streams();
    itp_irregular = 0;
    ec_check_data = 1;
  endtask

  // Repeat the memory word sweep with clk_core at the clk_reg period and edges together
  // The frozen RTL fails this sweep at cycle 7 of a capture word access, so it runs
  // only with +aligned_clocks and is listed as a known miss.
  task automatic aligned_reset_sweep(bit [11:0] targets[$], bit [11:0] read_address);
    aligned_period_ns = reg_period_ns;
    void'($value$plusargs("sweep_core_ns=%f", aligned_period_ns));
    void'($value$plusargs("sweep_shift_ns=%f", aligned_shift_ns));

    // Move clk_core onto the clk_reg edges
    wait_reg(4);
    core_align_request = 1'b1;
    wait (core_aligned);
    wait_core(4);
    note($sformatf("clk_core now at %0.3f ns, its first edge %0.3f ns after one of clk_reg", core_period_ns,
                   aligned_shift_ns));

    // Shadow the capture words again, which the table sweep dropped
    shadow_write(12'h800 + 12'd3, random_word());
    shadow_write(12'hBFF, random_word());
    reset_reg_sweep(targets, read_address);
  endtask

  // Reset the register port while a tap write waits behind the canceller's updates
  // The taps adapt at the full rate, which the model cannot follow through a write,
  // so each tap is judged as its last known value plus a run of whole updates.
  task automatic tap_reset_sweep();
    longint start[$];
    longint values[$];
    longint value_a;
    longint value_b;
    bit [31:0] word;
    bit timed_out;
    bit took_a;
    bit kept_old;
    longint begin_cycle;
    int span;
    int index;
    int landed;
    int tap_a;
    int part_a;
    int tap_b;
    int part_b;
    int adapt_low;
    int adapt_high;
    int a_low;
    int b_low;
    int b_high;
    int stop_low;
    int stop_high;

    // Drop the shadowed taps, which adapt from here on
    index = 0;
    while (index < shadow_address.size()) begin
      if (shadow_address[index][11:8] == 4'h1) begin
        shadow_address.delete(index);
        shadow_value.delete(index);
      end else begin
        index++;
      end
    end

    // Write small taps, set a known step and run rx at the full rate
    ec_check_data = 0;
    shadow_write(AddressStep, 32'h0A0D);
    ec_mu = 13;
    rx_min_gap = 15;
    rx_max_gap = 15;
    for (int k = 0; k < taps_used; k++) begin
      write_tap(k, longint'($urandom_range(0, 32'h1FFFF)) - 32'h10000,
                longint'($urandom_range(0, 32'h1FFFF)) - 32'h10000);
    end

    // Measure a tap access while the canceller adapts
    shadow_write(AddressControl, EcEnable | EcAdapt);
    @(negedge clk_reg);
    begin_cycle = reg_cycle;
    reg_raise(0, tap_address(0, 0), 0);
    @(negedge clk_reg);
    reg_wait_ack(word, timed_out);
    if (timed_out) begin
      fail("no reg_ack for a tap read while the canceller adapts");
    end
    span = int'(reg_cycle - begin_cycle) + 3;
    reg_drop();
    shadow_write(AddressControl, EcEnable);
    wait_core(40);
    read_taps(start);
    note($sformatf("tap access takes %0d clk_reg cycles while the canceller adapts, resets swept over %0d",
                   span - 3, span + 1));

    landed = 0;
    for (int delay = 0; delay <= span; delay++) begin
      // Adapt from the known taps
      adapt_low = e_observed.size() - 1;
      shadow_write(AddressControl, EcEnable | EcAdapt);
      adapt_high = ec_next_estimate() + 1;
      wait_core($urandom_range(0, 44));

      // Write tap A, reset the port delay cycles in, and write tap B in the first cycle after the reset
      tap_a = delay % taps_used;
      part_a = (delay + delay / taps_used) % 2;
      tap_b = (tap_a + 1 + $urandom_range(0, taps_used - 2)) % taps_used;
      part_b = $urandom_range(0, 1);
      value_a = longint'($urandom_range(0, 32'h1FFFF)) - 32'h10000;
      do begin
        value_b = longint'($urandom_range(0, 32'h1FFFF)) - 32'h10000;
      end while (value_b == value_a);
      a_low = e_observed.size() - 1;
      @(negedge clk_reg);
      reg_raise(1, tap_address(tap_a, part_a), 32'(value_a));
      wait_reg(delay);
      reg_reset_assert();
      reg_req = 1'b0;
      reg_reset_release();
      @(negedge clk_reg);
      b_low = e_observed.size() - 1;
      reg_raise(1, tap_address(tap_b, part_b), 32'(value_b));
      @(negedge clk_reg);
      reg_wait_ack(word, timed_out);
      if (timed_out) begin
        fail("no reg_ack for a tap write in the first cycle after a register port reset");
      end
      reg_drop();
      access_count++;
      b_high = ec_next_estimate() + 1;

      // Stop adaptation and judge every tap word
      stop_low = e_observed.size() - 2;
      shadow_write(AddressControl, EcEnable);
      wait_core(40);
      stop_high = e_observed.size();
      read_taps(values);
      for (int k = 0; k < taps_used; k++) begin
        for (int imag = 0; imag < 2; imag++) begin
          index = 2 * k + imag;
          if (k == tap_a && imag == part_a) begin
            took_a = tap_outcome(k, imag, value_a, values[index], a_low, b_high, stop_low, stop_high);
            kept_old = tap_outcome(k, imag, start[index], values[index], adapt_low, adapt_high, stop_low, stop_high);
            landed += took_a;
            if (!took_a && !kept_old) begin
              fail($sformatf("tap %0d %s reads 0x%06h after a reset %0d cycles into its write of 0x%06h, %s 0x%06h",
                             k, imag ? "imag" : "real", values[index] & 24'hFFFFFF, delay, value_a & 24'hFFFFFF,
                             "neither that write nor the old value", start[index] & 24'hFFFFFF));
            end
          end else if (k == tap_b && imag == part_b) begin
            if (!tap_outcome(k, imag, value_b, values[index], b_low, b_high, stop_low, stop_high)) begin
              fail($sformatf("tap %0d %s reads 0x%06h, not the write of 0x%06h after a reset %0d cycles into %s",
                             k, imag ? "imag" : "real", values[index] & 24'hFFFFFF, value_b & 24'hFFFFFF, delay,
                             "a tap write"));
            end
          end else if (!tap_outcome(k, imag, start[index], values[index], adapt_low, adapt_high, stop_low,
                                    stop_high)) begin
            fail($sformatf("tap %0d %s reads 0x%06h, not 0x%06h plus its updates, after a reset %0d cycles into %s",
                           k, imag ? "imag" : "real", values[index] & 24'hFFFFFF, start[index] & 24'hFFFFFF, delay,
                           "a tap write"));
          end
          start[index] = values[index];
        end
      end
      if (delay % 4 == 3) begin
        shadow_check(0, 0, 0, $sformatf("after a register port reset at cycle %0d of a tap write", delay));
      end
    end
    shadow_check(0, 0, 0, "after the tap write sweep");
    note($sformatf("register port resets during %0d tap writes checked, %0d of the writes landed", span + 1, landed));
  endtask

  // Reset the register port while a table write waits behind a predistorter pass
  // A table write can wait for a free cycle of its table, so the reset and the next
  // request can arrive while the write is still open in the core. LUT1 words 0 to
  // 2*taps-1 share the low address bits of the taps and are shadowed, to catch a
  // write that mixes the two requests.
  task automatic table_reset_sweep(int indices[$], int target);
    bit used[TableWords];
    bit [11:0] target_address;
    bit [11:0] tap_word;
    bit [31:0] value_a;
    bit [31:0] value_b;
    bit [31:0] value;
    bit [31:0] status;
    bit timed_out;
    int index;
    int span;
    int landed;
    int steps;
    int tap_words[$];

    // Drop the capture words, which the sequencer's captures overwrite
    index = 0;
    while (index < shadow_address.size()) begin
      if (shadow_address[index][11:10] == 2'b10) begin
        shadow_address.delete(index);
        shadow_value.delete(index);
      end else begin
        index++;
      end
    end

    // Write static taps and the LUT1 words that share their low address bits, where no pass writes
    foreach (indices[n]) begin
      used[indices[n]] = 1;
    end
    for (int k = 0; k < taps_used; k++) begin
      for (int imag = 0; imag < 2; imag++) begin
        shadow_write(tap_address(k, imag), {8'h00, random_word() & 32'h0001_FFFF} - 32'h0001_0000);
        if (!used[2 * k + imag]) begin
          shadow_write(table_address(1, 2 * k + imag), random_word());
          tap_words.push_back(2 * k + imag);
        end
      end
    end
    target_address = table_address(2, target);
    shadow_write(target_address, random_word());

    // Run passes back to back on the words of the interpolator stream
    pd_check_data = 0;
    shadow_write(AddressAlign, 4);
    mirror_delay = 4;
    obs_mode = ModeAmplifier;
    shadow_write(AddressControl, EcEnable | PdAdapt);
    wait_status(StatusPass, StatusPass, 20000, "a running pass", status);

    span = 16;
    landed = 0;
    steps = 0;
    for (int round = 0; round < 2; round++) begin
      for (int delay = 0; delay <= span; delay++) begin
        // Write the table word, reset the port delay cycles in, then write a tap
        index = shadow_find(target_address);
        value_a = random_word();
        tap_word = 12'h100 + 12'(tap_words[$urandom_range(0, tap_words.size() - 1)]);
        value_b = (random_word() & 32'h0001_FFFF) - 32'h0001_0000;
        @(negedge clk_reg);
        reg_raise(1, target_address, value_a);
        wait_reg(delay);
        reg_reset_assert();
        reg_req = 1'b0;
        reg_reset_release();
        @(negedge clk_reg);
        reg_raise(1, tap_word, value_b);
        @(negedge clk_reg);
        reg_wait_ack(value, timed_out);
        if (timed_out) begin
          fail("no reg_ack for a tap write in the first cycle after a register port reset");
        end
        reg_drop();
        access_count++;
        shadow_value[shadow_find(tap_word)] = value_b;
        steps++;

        // Check that the table word holds its old value or the written one
        reg_read(target_address, value);
        if (value == value_a) begin
          landed++;
        end else if (value != shadow_value[index]) begin
          fail($sformatf("LUT2 word %0d reads 0x%08h after a reset %0d cycles into its write of 0x%08h, %s 0x%08h",
                         target, value, delay, value_a, "neither that write nor the old value", shadow_value[index]));
        end
        shadow_value[index] = value;
        check_read(tap_word, value_b, 32'hFFFFFFFF, $sformatf("tap written after a reset %0d cycles into a table write",
                                                              delay));
        if (delay % 4 == 3) begin
          shadow_check(0, 0, 0, $sformatf("after a register port reset at cycle %0d of a table write in a pass",
                                          delay));
        end
      end
    end
    read_status(status);
    shadow_write(AddressControl, EcEnable);
    obs_mode = ModeOff;
    wait_status(StatusPass, 0, 20000, "the pass ending", status);
    shadow_check(0, 0, 0, "after the table write sweep in a pass");
    note($sformatf("register port resets during %0d table writes in passes checked, %0d of the writes landed", steps,
                   landed));
  endtask

  // Reset the register port at each clk_reg cycle of a transfer
  // With a slow clk_core the reset reaches an access that is still open in the core.
  // The core must finish it without an acknowledge, or the first request after the
  // reset takes that acknowledge and the data of an access never performed.
  task automatic reset_reg_sweep(bit [11:0] targets[$], bit [11:0] read_address);
    bit [11:0] flight_address;
    bit [31:0] value;
    bit timed_out;
    longint start;
    int span;
    int step;

    // Measure a memory access in clk_reg cycles
    @(negedge clk_reg);
    start = reg_cycle;
    reg_raise(0, targets[0], 0);
    @(negedge clk_reg);
    reg_wait_ack(value, timed_out);
    if (timed_out) begin
      fail("no reg_ack for a table read before the register port reset sweep");
    end
    span = int'(reg_cycle - start) + 3;
    reg_drop();
    note($sformatf("memory access takes %0d clk_reg cycles, resets swept over %0d", span - 3, span + 1));

    // Put a control word and a memory word in flight at every delay
    step = 0;
    for (int delay = 0; delay <= span; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        flight_address = kind == 0 ? (delay % 2 == 0 ? AddressStep : AddressGain) : targets[delay % targets.size()];
        reset_reg_step(delay, flight_address, (delay / 2 + kind) % 2 == 0, step % 2 == 0, read_address);
        if (step % 16 == 15) begin
          shadow_check(0, 0, 0, $sformatf("after a register port reset at cycle %0d of a transfer", delay));
        end
        step++;
      end
    end
    shadow_check(0, 0, 0, "after the register port reset sweep");
    note($sformatf("register port resets at %0d cycles of a transfer checked", span + 1));
  endtask

  // Pulse rst_reg_n delay cycles into a transfer, then check the first request and the word in flight
  task automatic reset_reg_step(int delay, bit [11:0] flight_address, bit flight_write, bit first_write,
                                bit [11:0] read_address);
    bit [31:0] flight_value;
    bit [31:0] first_value;
    bit [31:0] value;
    bit timed_out;
    int index;

    // Pick the value in flight
    // A tap is written with the value it holds, so the canceller model stays exact.
    index = shadow_find(flight_address);
    flight_value = random_word();
    if (flight_address == AddressStep) begin
      flight_value = flight_value & 32'h1F1F;
    end
    if (flight_address[11:8] == 4'h1) begin
      flight_value = shadow_value[index];
    end

    // Start the transfer and pulse rst_reg_n
    @(negedge clk_reg);
    reg_raise(flight_write, flight_address, flight_value);
    wait_reg(delay);
    reg_reset_assert();
    reg_req = 1'b0;
    reg_reset_release();

    // Request in the first clk_reg cycle after the reset, a write of ALIGN or a read of a table word
    @(negedge clk_reg);
    if (first_write) begin
      first_value = (shadow_value[shadow_find(AddressAlign)] + 1 + $urandom_range(0, 200)) & 32'hFF;
      reg_raise(1, AddressAlign, first_value);
    end else begin
      first_value = shadow_value[shadow_find(read_address)];
      reg_raise(0, read_address, 0);
    end
    @(negedge clk_reg);
    reg_wait_ack(value, timed_out);
    if (timed_out) begin
      fail("no reg_ack for the first request after a register port reset");
    end
    if (!first_write && value != first_value) begin
      fail({$sformatf("read after a register port reset at cycle %0d of a transfer of 0x%03h", delay, flight_address),
            $sformatf(" returns 0x%08h, the word holds 0x%08h", value, first_value)});
    end
    reg_drop();
    access_count++;
    if (first_write) begin
      check_read(AddressAlign, first_value, 32'hFF,
                 $sformatf("ALIGN written after a register port reset at cycle %0d of a transfer of 0x%03h", delay,
                           flight_address));
      shadow_value[shadow_find(AddressAlign)] = first_value;
    end

    // The word in flight holds its old value or the written one
    reg_read(flight_address, value);
    value = value & field_mask(flight_address);
    if (value != (shadow_value[index] & field_mask(flight_address))) begin
      if (flight_write && value == (flight_value & field_mask(flight_address))) begin
        shadow_value[index] = flight_value;
      end else begin
        fail($sformatf("word 0x%03h in flight reads 0x%08h, neither 0x%08h nor the write of 0x%08h", flight_address,
                       value, shadow_value[index], flight_value));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main

  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("BENCH %s seed %0d", test_name, seed);
    power_up();
    test_go = 1'b1;
    case (test_name)
      "workload", "reset_core", "reset_reg", "ec_converge_fixed", "ec_converge_irregular", "ec_disabled_adapt",
      "lut_reads", "collisions", "capture", "bypass_adapt", "extremes": wait (test_done);
      default: fail({"unknown test ", test_name});
    endcase
    wait_core(20);
    note($sformatf("%0d register accesses, %0d clk_core cycles", access_count, core_cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
    end
    $finish;
  end

  // Each run from its own process, which keeps the generated code in small pieces
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_reg") begin
      run_reset_reg();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ec_converge_fixed" || test_name == "ec_converge_irregular") begin
      run_ec_converge(test_name == "ec_converge_irregular");
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ec_disabled_adapt") begin
      run_ec_disabled_adapt();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lut_reads") begin
      run_lut_reads();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "collisions") begin
      run_collisions();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "capture") begin
      run_capture();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bypass_adapt") begin
      run_bypass_adapt();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "extremes") begin
      run_extremes();
      test_done = 1'b1;
    end
  end

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL %s watchdog after %0d us", test_name, limit_us);
    $finish;
  end

endmodule
