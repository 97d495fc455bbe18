// Echo canceller

module canceller #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_ec_enable,
  input  logic        cfg_ec_adapt,
  input  logic [8:0]  cfg_bulk_delay,
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  output logic        itp_out_valid,
  output logic [15:0] itp_out_i,
  output logic [15:0] itp_out_q,
  output logic [15:0] ec_error_i,
  output logic [15:0] ec_error_q,
  output logic        ec_update_valid,
  output logic [4:0]  ec_update_tap,
  output logic [15:0] ec_update_reference_i,
  output logic [15:0] ec_update_reference_q,
  output logic [23:0] ec_update_weight_i,
  output logic [23:0] ec_update_weight_q,
  input  logic        ec_writeback_valid,
  input  logic [4:0]  ec_writeback_tap,
  input  logic [23:0] ec_writeback_weight_i,
  input  logic [23:0] ec_writeback_weight_q,
  input  logic        ec_access_valid,
  input  logic        ec_access_write,
  input  logic        ec_access_bulk,
  input  logic [7:0]  ec_access_address,
  input  logic [31:0] ec_access_wdata,
  output logic        ec_access_done,
  output logic [31:0] ec_access_rdata
);

  localparam int TAPS = 15 * LANES;
  localparam int SLOTS = 4 * LANES;

  // Cycles from the rx strobe edge to the itp_out strobe edge
  localparam int LATENCY = 1;

  // Edges from an update read to the write-back of its tap
  // One edge each for the canceller output, the engine input, two multiplier
  // stages, scale, add and the canceller input. The engine never stalls a
  // canceller update, so the delay is exact.
  localparam int WRITEBACK_DELAY = 7;
  localparam int LAST = WRITEBACK_DELAY - 1;

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -25'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Register the inputs
  logic               enable;
  logic               adapt;
  logic [8:0]         delay;
  logic               sample_valid;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      adapt <= 1'b0;
      delay <= 9'd2;
      sample_valid <= 1'b0;
    end else begin
      enable <= cfg_ec_enable;
      adapt <= cfg_ec_adapt;
      delay <= cfg_bulk_delay;
      sample_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
  end

  // Estimate queue
  // Entry 0 serves the next sample. Each entry holds rnd(-acc, 14) and whether
  // the lanes computed it. Estimates 0 and 1 are zero because D is at least 2,
  // so the queue leaves reset full with them.
  logic [1:0]          queue_valid;
  logic [1:0]          queue_computed;
  logic [1:0][23:0]    queue_correction_i;
  logic [1:0][23:0]    queue_correction_q;

  // Form the cancelled sample
  // rx*2^14 is a multiple of 2^14, so rnd(rx*2^14 - acc, 14) equals
  // rx + rnd(-acc, 14), which the queue holds before rx arrives. Clearing
  // ec_enable acts on the next sample. Setting it acts from the first estimate
  // whose line shift follows, at most two samples later.
  logic               cancel;
  logic signed [24:0] corrected_i;
  logic signed [24:0] corrected_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  assign cancel = enable & queue_computed[0];
  assign corrected_i = 25'(sample_i) + 25'($signed(queue_correction_i[0]));
  assign corrected_q = 25'(sample_q) + 25'($signed(queue_correction_q[0]));
  assign error_i = cancel ? saturate16(corrected_i) : sample_i;
  assign error_q = cancel ? saturate16(corrected_q) : sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      itp_out_valid <= 1'b0;
      itp_out_i <= '0;
      itp_out_q <= '0;
    end else begin
      itp_out_valid <= sample_valid;
      if (sample_valid) begin
        itp_out_i <= error_i;
        itp_out_q <= error_q;
      end
    end
  end

  assign ec_error_i = itp_out_i;
  assign ec_error_q = itp_out_q;

  // Count samples since reset
  logic [7:0] sample_count;
  logic       sample_wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sample_wrapped <= 1'b0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 8'd1;
      if (sample_count == 8'hff) begin
        sample_wrapped <= 1'b1;
      end
    end
  end

  // Reference line and taps
  logic [TAPS:0][15:0]   line_i;
  logic [TAPS:0][15:0]   line_q;
  logic [TAPS-1:0][23:0] weights_i;
  logic [TAPS-1:0][23:0] weights_q;

  // Lane status
  logic [LANES-1:0][3:0]  lane_tap;
  logic [LANES-1:0][1:0]  lane_group;
  logic [LANES-1:0]       lane_hazard;
  logic [LANES-1:0]       lane_first_group;
  logic [LANES-1:0][35:0] lane_accumulator_i;
  logic [LANES-1:0][35:0] lane_accumulator_q;

  // Product sequencing state
  logic       product_active;
  logic [3:0] product_count;
  logic       estimate_enabled;
  logic       product_issue;
  logic       hazard;
  logic       first_group_busy;

  // Update stream
  // The updates from e[n] read taps k = n mod 4 + 4 * slot and line word k + 1,
  // one slot per edge from the edge that forms e[n].
  logic       stream_busy;
  logic       stream_wait;
  logic [2:0] stream_slot;
  logic [1:0] stream_phase;
  logic       stream_adapt;
  logic       stream_request;
  logic       stream_load;
  logic       stream_last;
  logic [2:0] load_slot;
  logic [1:0] load_phase;
  logic       load_adapt;
  logic [4:0] load_tap;
  logic [4:0] load_index;
  logic       load_valid;

  assign stream_request = sample_valid | stream_wait;
  assign stream_load = stream_busy | (stream_request & !first_group_busy);
  assign load_slot = stream_busy ? stream_slot : 3'd0;
  assign load_phase = (stream_busy | stream_wait) ? stream_phase : sample_count[1:0];
  assign load_adapt = (stream_busy | stream_wait) ? stream_adapt : (cancel & adapt);
  assign load_tap = {3'b000, load_phase} + {load_slot, 2'b00};
  assign load_valid = stream_load & load_adapt & (load_tap < 5'(TAPS));
  assign load_index = (load_tap < 5'(TAPS)) ? load_tap : 5'd0;
  assign stream_last = stream_load & (load_slot == 3'(SLOTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy <= 1'b0;
      stream_wait <= 1'b0;
      stream_slot <= '0;
      stream_phase <= '0;
      stream_adapt <= 1'b0;
    end else begin
      if (sample_valid) begin
        stream_phase <= sample_count[1:0];
        stream_adapt <= cancel & adapt;
      end
      stream_wait <= stream_request & first_group_busy & !stream_busy;
      if (stream_load) begin
        stream_slot <= load_slot + 3'd1;
        stream_busy <= !stream_last;
      end
    end
  end

  // Register the write-backs
  logic               writeback_valid;
  logic [4:0]         writeback_tap;
  logic signed [23:0] writeback_weight_i;
  logic signed [23:0] writeback_weight_q;
  logic               writeback_enable_i;
  logic               writeback_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= ec_writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_writeback_valid) begin
      writeback_tap <= ec_writeback_tap;
      writeback_weight_i <= ec_writeback_weight_i;
      writeback_weight_q <= ec_writeback_weight_q;
    end
  end

  // Register accesses from the engine
  logic        access_valid;
  logic        access_write;
  logic        access_bulk;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic        tap_access_pending;
  logic        register_write;
  logic        register_read;
  logic [4:0]  register_tap;
  logic        register_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= ec_access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_access_valid) begin
      access_write <= ec_access_write;
      access_bulk <= ec_access_bulk;
      access_address <= ec_access_address;
      access_wdata <= ec_access_wdata;
    end
  end

  assign register_tap = (access_address[5:1] < 5'(TAPS)) ? access_address[5:1] : 5'd0;
  assign register_part = access_address[0];

  // Serve a tap access in a free cycle
  // A tap write waits for a cycle in which no write-back lands, so each lane
  // needs one write port. A tap read waits for a cycle without an update read,
  // so both share one select.
  assign register_write = tap_access_pending & access_write & !writeback_valid;
  assign register_read = tap_access_pending & !access_write & !stream_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_access_pending <= 1'b0;
    end else if (access_valid && !access_bulk) begin
      tap_access_pending <= 1'b1;
    end else if (register_write || register_read) begin
      tap_access_pending <= 1'b0;
    end
  end

  // Track updates in flight
  // A register write to a tap word that an update has read but not yet written
  // back clears that word's write enable, so the register value stays.
  logic [LAST:0]      track_valid;
  logic [LAST:0][4:0] track_tap;
  logic [LAST:0]      track_enable_i;
  logic [LAST:0]      track_enable_q;
  logic [LAST-1:0]    track_clear_i;
  logic [LAST-1:0]    track_clear_q;
  logic               load_clear_i;
  logic               load_clear_q;

  always_comb begin
    for (int stage = 0; stage < LAST; stage++) begin
      track_clear_i[stage] = register_write & !register_part & (track_tap[stage] == register_tap);
      track_clear_q[stage] = register_write & register_part & (track_tap[stage] == register_tap);
    end
  end

  assign load_clear_i = register_write & !register_part & (load_index == register_tap);
  assign load_clear_q = register_write & register_part & (load_index == register_tap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_tap <= '0;
      track_enable_i <= '0;
      track_enable_q <= '0;
    end else begin
      track_valid[0] <= load_valid;
      if (stream_load) begin
        track_tap[0] <= load_index;
      end
      track_enable_i[0] <= !load_clear_i;
      track_enable_q[0] <= !load_clear_q;
      for (int stage = 1; stage <= LAST; stage++) begin
        track_valid[stage] <= track_valid[stage - 1];
        track_tap[stage] <= track_tap[stage - 1];
        track_enable_i[stage] <= track_enable_i[stage - 1] & !track_clear_i[stage - 1];
        track_enable_q[stage] <= track_enable_q[stage - 1] & !track_clear_q[stage - 1];
      end
    end
  end

  // Select the update operands, or a tap for a register read
  logic [4:0]  weight_index;
  logic [15:0] selected_reference_i;
  logic [15:0] selected_reference_q;
  logic [23:0] selected_weight_i;
  logic [23:0] selected_weight_q;

  assign weight_index = stream_load ? load_index : register_tap;

  always_comb begin
    selected_reference_i = '0;
    selected_reference_q = '0;
    selected_weight_i = '0;
    selected_weight_q = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      selected_reference_i |= line_i[tap + 1] & {16{load_index == 5'(tap)}};
      selected_reference_q |= line_q[tap + 1] & {16{load_index == 5'(tap)}};
      selected_weight_i |= weights_i[tap] & {24{weight_index == 5'(tap)}};
      selected_weight_q |= weights_q[tap] & {24{weight_index == 5'(tap)}};
    end
  end

  // Send the update operands
  always_ff @(posedge clk) begin
    if (stream_load) begin
      ec_update_reference_i <= selected_reference_i;
      ec_update_reference_q <= selected_reference_q;
      ec_update_weight_i <= selected_weight_i;
      ec_update_weight_q <= selected_weight_q;
    end
  end

  assign ec_update_valid = track_valid[0];
  assign ec_update_tap = track_tap[0];

  assign writeback_enable_i = track_enable_i[LAST];
  assign writeback_enable_q = track_enable_q[LAST];

  // Merge the write-backs and the register writes into one tap write port
  logic        write_valid;
  logic [4:0]  write_tap;
  logic        write_enable_i;
  logic        write_enable_q;
  logic [23:0] write_weight_i;
  logic [23:0] write_weight_q;

  assign write_valid = writeback_valid | register_write;
  assign write_tap = writeback_valid ? writeback_tap : register_tap;
  assign write_enable_i = writeback_valid ? writeback_enable_i : !register_part;
  assign write_enable_q = writeback_valid ? writeback_enable_q : register_part;
  assign write_weight_i = writeback_valid ? writeback_weight_i : access_wdata[23:0];
  assign write_weight_q = writeback_valid ? writeback_weight_q : access_wdata[23:0];

  // Pending write-backs per tap
  logic [TAPS-1:0] pending;

  always_comb begin
    pending = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int stage = 0; stage <= LAST; stage++) begin
        if (track_valid[stage] && track_tap[stage] == 5'(tap)) begin
          pending[tap] = 1'b1;
        end
      end
      if (load_valid && load_index == 5'(tap)) begin
        pending[tap] = 1'b1;
      end
    end
  end

  // Bulk-delay memory port
  // Priority per edge: the write of e[n], the read-ahead of the next line word
  // two samples on, then a register access.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        prefetch_request;
  logic [7:0]  prefetch_address;
  logic        prefetch_zero;
  logic        bulk_pending;
  logic        read_prefetch0;
  logic        read_prefetch1;
  logic        read_zero0;
  logic        read_zero1;
  logic        read_access0;
  logic        read_access1;
  logic        read_access2;
  logic        write_access0;
  logic        prefetch_before;
  logic [9:0]  next_index;

  assign next_index = {2'b00, sample_count} + 10'd2;
  assign prefetch_before = !sample_wrapped & (next_index < {1'b0, delay});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      prefetch_request <= 1'b0;
      prefetch_zero <= 1'b0;
      bulk_pending <= 1'b0;
      read_prefetch0 <= 1'b0;
      read_prefetch1 <= 1'b0;
      read_zero0 <= 1'b0;
      read_zero1 <= 1'b0;
      read_access0 <= 1'b0;
      read_access1 <= 1'b0;
      read_access2 <= 1'b0;
      write_access0 <= 1'b0;
    end else begin
      prefetch_request <= sample_valid;
      if (sample_valid) begin
        prefetch_zero <= prefetch_before;
      end
      if (access_valid && access_bulk) begin
        bulk_pending <= 1'b1;
      end
      read_prefetch0 <= 1'b0;
      read_access0 <= 1'b0;
      write_access0 <= 1'b0;
      if (sample_valid) begin
        sram_enable <= 1'b1;
        sram_write <= 1'b1;
      end else if (prefetch_request) begin
        sram_enable <= 1'b1;
        sram_write <= 1'b0;
        read_prefetch0 <= 1'b1;
        read_zero0 <= prefetch_zero;
      end else if (bulk_pending) begin
        sram_enable <= 1'b1;
        sram_write <= access_write;
        read_access0 <= !access_write;
        write_access0 <= access_write;
        bulk_pending <= 1'b0;
      end else begin
        sram_enable <= 1'b0;
        sram_write <= 1'b0;
      end
      read_prefetch1 <= read_prefetch0;
      read_zero1 <= read_zero0;
      read_access1 <= read_access0;
      read_access2 <= read_access1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      prefetch_address <= sample_count + 8'd2 - delay[7:0];
      sram_address <= sample_count;
      sram_wdata <= {error_i, error_q};
    end else if (prefetch_request) begin
      sram_address <= prefetch_address;
    end else if (bulk_pending) begin
      sram_address <= access_address;
      sram_wdata <= access_wdata;
    end
  end

  sram_256x32 u_bulk (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_rdata)
  );

  // Take the read data at the pins
  logic        reference_ready;
  logic        reference_zero;
  logic [31:0] reference_next;
  logic [31:0] bulk_rdata;

  always_ff @(posedge clk) begin
    if (read_prefetch1) begin
      reference_next <= sram_rdata;
    end
    if (read_access1) begin
      bulk_rdata <= sram_rdata;
    end
  end

  // Answer register accesses
  logic signed [23:0] register_weight;

  assign register_weight = register_part ? selected_weight_q : selected_weight_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_access_done <= 1'b0;
      ec_access_rdata <= '0;
    end else begin
      ec_access_done <= register_write | register_read | write_access0 | read_access2;
      if (register_read) begin
        ec_access_rdata <= 32'(register_weight);
      end else if (register_write || write_access0) begin
        ec_access_rdata <= 32'd0;
      end else if (read_access2) begin
        ec_access_rdata <= bulk_rdata;
      end
    end
  end

  // Shift the line once per estimate
  // The shift for estimate n + 2 waits for the update reads of e[n], its
  // read-ahead word and the last product of estimate n + 1.
  logic shift_pending;
  logic shift_request;
  logic lanes_free;
  logic shift_now;

  assign shift_request = stream_last | shift_pending;
  assign lanes_free = !product_active | (product_issue & (product_count == 4'd14));
  assign shift_now = shift_request & reference_ready & lanes_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
      reference_ready <= 1'b0;
      reference_zero <= 1'b0;
      line_i <= '0;
      line_q <= '0;
    end else begin
      shift_pending <= shift_request & !shift_now;
      if (read_prefetch1) begin
        reference_ready <= 1'b1;
        reference_zero <= read_zero1;
      end else if (shift_now) begin
        reference_ready <= 1'b0;
      end
      if (shift_now) begin
        for (int position = TAPS; position > 0; position--) begin
          line_i[position] <= line_i[position - 1];
          line_q[position] <= line_q[position - 1];
        end
        line_i[0] <= reference_zero ? 16'sd0 : reference_next[31:16];
        line_q[0] <= reference_zero ? 16'sd0 : reference_next[15:0];
      end
    end
  end

  // Sequence the products
  // All lanes issue in step. A product waits while its tap has a write-back in
  // flight, except in the first group, whose taps must keep their old values.
  assign hazard = product_active & estimate_enabled & (|lane_hazard);
  assign first_group_busy = product_active & estimate_enabled & (|lane_first_group);
  assign product_issue = product_active & !hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_count <= '0;
      estimate_enabled <= 1'b0;
    end else if (shift_now) begin
      product_active <= 1'b1;
      product_count <= '0;
      estimate_enabled <= enable;
    end else if (product_issue) begin
      product_count <= product_count + 4'd1;
      if (product_count == 4'd14) begin
        product_active <= 1'b0;
      end
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              lane_write;
    logic [4:0]        lane_write_tap;
    logic [14:0][23:0] lane_weight_i;
    logic [14:0][23:0] lane_weight_q;

    // Find the taps of this lane
    assign lane_write_tap = write_tap - 5'(15 * lane);
    assign lane_write = write_valid & (lane_write_tap < 5'd15);

    canceller_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .start              (shift_now & enable),
      .start_phase        (stream_phase + 2'd1),
      .issue              (product_issue & estimate_enabled),
      .issue_first        (product_count == 4'd0),
      .line_i             (line_i[15 * lane +: 15]),
      .line_q             (line_q[15 * lane +: 15]),
      .issue_tap          (lane_tap[lane]),
      .issue_group        (lane_group[lane]),
      .accumulator_i      (lane_accumulator_i[lane]),
      .accumulator_q      (lane_accumulator_q[lane]),
      .write_valid        (lane_write),
      .write_tap          (lane_write_tap[3:0]),
      .write_enable_i     (write_enable_i),
      .write_enable_q     (write_enable_q),
      .write_weight_i     (write_weight_i),
      .write_weight_q     (write_weight_q),
      .weight_i           (lane_weight_i),
      .weight_q           (lane_weight_q)
    );

    assign weights_i[15 * lane +: 15] = lane_weight_i;
    assign weights_q[15 * lane +: 15] = lane_weight_q;
    assign lane_hazard[lane] = (lane_group[lane] != 2'd0) & pending[15 * lane + int'(lane_tap[lane])];
    assign lane_first_group[lane] = (lane_group[lane] == 2'd0);
  end

  // Follow the last product to the end of the accumulators
  logic [3:0] tail_valid;
  logic [3:0] tail_computed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= '0;
      tail_computed <= '0;
    end else begin
      tail_valid <= {tail_valid[2:0], product_issue & (product_count == 4'd14)};
      tail_computed <= {tail_computed[2:0], estimate_enabled};
    end
  end

  // Sum the lanes and round the negated estimate
  logic signed [36:0] estimate_i;
  logic signed [36:0] estimate_q;
  logic signed [37:0] negated_i;
  logic signed [37:0] negated_q;

  always_comb begin
    estimate_i = '0;
    estimate_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      estimate_i = estimate_i + 37'($signed(lane_accumulator_i[lane]));
      estimate_q = estimate_q + 37'($signed(lane_accumulator_q[lane]));
    end
  end

  assign negated_i = 38'sd8192 - 38'(estimate_i);
  assign negated_q = 38'sd8192 - 38'(estimate_q);

  // Queue the estimates
  logic push;
  logic pop;

  assign push = tail_valid[3];
  assign pop = sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b11;
      queue_computed <= 2'b11;
      queue_correction_i <= '0;
      queue_correction_q <= '0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1];
        queue_computed[0] <= queue_computed[1];
        queue_correction_i[0] <= queue_correction_i[1];
        queue_correction_q[0] <= queue_correction_q[1];
        queue_valid[1] <= 1'b0;
      end
      if (push && (pop ? !queue_valid[1] : !queue_valid[0])) begin
        queue_valid[0] <= 1'b1;
        queue_computed[0] <= tail_computed[3];
        queue_correction_i[0] <= negated_i[37:14];
        queue_correction_q[0] <= negated_q[37:14];
      end else if (push) begin
        queue_valid[1] <= 1'b1;
        queue_computed[1] <= tail_computed[3];
        queue_correction_i[1] <= negated_i[37:14];
        queue_correction_q[1] <= negated_q[37:14];
      end
    end
  end

  // Schedule checks
  // None of these can fire while rx_valid keeps its spacing of 15 cycles.
  assert property (@(posedge clk) disable iff (!rst_n) !sample_valid || queue_valid[0]);
  assert property (@(posedge clk) disable iff (!rst_n) !sample_valid || !stream_busy && !stream_wait);
  assert property (@(posedge clk) disable iff (!rst_n) !(stream_request && first_group_busy));
  assert property (@(posedge clk) disable iff (!rst_n) !(shift_request && reference_ready && !lanes_free));
  assert property (@(posedge clk) disable iff (!rst_n) !hazard);
  assert property (@(posedge clk) disable iff (!rst_n) !push || !queue_valid[1] || pop);
  assert property (@(posedge clk) disable iff (!rst_n) writeback_valid == track_valid[LAST]);
  assert property (@(posedge clk) disable iff (!rst_n) !writeback_valid || writeback_tap == track_tap[LAST]);
  assert property (@(posedge clk) disable iff (!rst_n) !(read_prefetch1 && reference_ready));

endmodule
