// Adaptation engine and sequencer

module engine #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_pd_adapt,
  input  logic        cfg_pd_bypass,
  input  logic        cfg_pd_single,
  input  logic [4:0]  cfg_mu_c,
  input  logic [4:0]  cfg_mu_p,
  input  logic [31:0] cfg_loop_gain,
  output logic        seq_clear_pd_adapt,
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [11:0] mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,
  input  logic [15:0] ec_error_i,
  input  logic [15:0] ec_error_q,
  input  logic        ec_update_valid,
  input  logic [4:0]  ec_update_tap,
  input  logic [15:0] ec_update_reference_i,
  input  logic [15:0] ec_update_reference_q,
  input  logic [23:0] ec_update_weight_i,
  input  logic [23:0] ec_update_weight_q,
  output logic        ec_writeback_valid,
  output logic [4:0]  ec_writeback_tap,
  output logic [23:0] ec_writeback_weight_i,
  output logic [23:0] ec_writeback_weight_q,
  output logic        ec_access_valid,
  output logic        ec_access_write,
  output logic        ec_access_bulk,
  output logic [7:0]  ec_access_address,
  output logic [31:0] ec_access_wdata,
  input  logic        ec_access_done,
  input  logic [31:0] ec_access_rdata,
  output logic        lut_req,
  output logic        lut_we,
  output logic [1:0]  lut_sel,
  output logic [7:0]  lut_addr,
  output logic [31:0] lut_wdata,
  input  logic        lut_gnt,
  input  logic        lut_rvalid,
  input  logic [31:0] lut_rdata,
  output logic        cap_req,
  output logic        cap_we,
  output logic [9:0]  cap_addr,
  output logic [31:0] cap_wdata,
  input  logic        cap_gnt,
  input  logic        cap_rvalid,
  input  logic [31:0] cap_rdata,
  output logic        seq_arm,
  output logic        seq_release,
  output logic        eng_pass_active,
  output logic [15:0] eng_pass_count,
  input  logic [1:0]  cap_owner,
  input  logic        cap_captured
);

  localparam int TAPS = 15 * LANES;

  // Operation kinds in the arithmetic pipeline
  localparam logic [1:0] KIND_TAP = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  // Register the configuration
  logic        pd_adapt;
  logic        pd_bypass;
  logic        pd_single;
  logic [4:0]  mu_c;
  logic [4:0]  mu_p;
  logic [31:0] loop_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_adapt <= 1'b0;
      pd_bypass <= 1'b1;
      pd_single <= 1'b0;
      mu_c <= 5'd12;
      mu_p <= 5'd28;
      loop_gain <= 32'h40000000;
    end else begin
      pd_adapt <= cfg_pd_adapt;
      pd_bypass <= cfg_pd_bypass;
      pd_single <= cfg_pd_single;
      mu_c <= cfg_mu_c;
      mu_p <= cfg_mu_p;
      loop_gain <= cfg_loop_gain;
    end
  end

  // Register the other unit inputs
  logic        update_valid;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        lut_read_valid;
  logic [31:0] lut_read_data;
  logic        cap_read_valid;
  logic [31:0] cap_read_data;
  logic [1:0]  owner;
  logic        captured;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      access_done <= 1'b0;
      lut_read_valid <= 1'b0;
      cap_read_valid <= 1'b0;
      owner <= '0;
      captured <= 1'b0;
      request <= 1'b0;
    end else begin
      update_valid <= ec_update_valid;
      access_done <= ec_access_done;
      lut_read_valid <= lut_rvalid;
      cap_read_valid <= cap_rvalid;
      owner <= cap_owner;
      captured <= cap_captured;
      request <= mem_req;
    end
  end

  always_ff @(posedge clk) begin
    if (ec_access_done) begin
      access_rdata <= ec_access_rdata;
    end
    if (lut_rvalid) begin
      lut_read_data <= lut_rdata;
    end
    if (cap_rvalid) begin
      cap_read_data <= cap_rdata;
    end
    if (mem_req) begin
      request_write <= mem_we;
      request_address <= mem_addr;
      request_wdata <= mem_wdata;
    end
  end

  // Pipeline and pass state used by the clock gate
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       result_valid;
  logic       pass_running;
  logic       gated_clk;
  logic       gate_enable;

  // Keep the gate open until the pipeline is empty
  assign gate_enable = ec_update_valid | update_valid | stage1_valid | stage2_valid | stage3_valid | result_valid | pass_running;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the canceller update operands
  logic [4:0]         update_tap;
  logic signed [15:0] update_reference_i;
  logic signed [15:0] update_reference_q;
  logic signed [23:0] update_weight_i;
  logic signed [23:0] update_weight_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  always_ff @(posedge gated_clk) begin
    if (ec_update_valid) begin
      update_tap <= ec_update_tap;
      update_reference_i <= ec_update_reference_i;
      update_reference_q <= ec_update_reference_q;
      update_weight_i <= ec_update_weight_i;
      update_weight_q <= ec_update_weight_q;
      error_i <= ec_error_i;
      error_q <= ec_error_q;
    end
  end

  // Pass operation waiting for the multiplier
  logic               pass_op_pending;
  logic [1:0]         pass_op_kind;
  logic [1:0]         pass_op_target;
  logic               pass_op_conjugate;
  logic signed [15:0] pass_op_a_i;
  logic signed [15:0] pass_op_a_q;
  logic signed [15:0] pass_op_b_i;
  logic signed [15:0] pass_op_b_q;
  logic signed [23:0] pass_op_base_i;
  logic signed [23:0] pass_op_base_q;
  logic [4:0]         pass_op_shift;
  logic               pass_op_subtract;
  logic               pass_issue;

  // Issue one operation per cycle, canceller updates first
  assign pass_issue = pass_op_pending & !update_valid;

  logic signed [23:0] result_i;
  logic signed [23:0] result_q;

  engine_arithmetic u_arithmetic (
    .clk       (gated_clk),
    .conjugate (update_valid | pass_op_conjugate),
    .a_i       (update_valid ? error_i : pass_op_a_i),
    .a_q       (update_valid ? error_q : pass_op_a_q),
    .b_i       (update_valid ? update_reference_i : pass_op_b_i),
    .b_q       (update_valid ? update_reference_q : pass_op_b_q),
    .base_i    (update_valid ? update_weight_i : pass_op_base_i),
    .base_q    (update_valid ? update_weight_q : pass_op_base_q),
    .shift     (update_valid ? mu_c : pass_op_shift),
    .subtract  (!update_valid & pass_op_subtract),
    .narrow    (!update_valid),
    .result_i  (result_i),
    .result_q  (result_q)
  );

  // Follow each operation through the pipeline
  logic [1:0] stage1_kind;
  logic [1:0] stage2_kind;
  logic [1:0] stage3_kind;
  logic [1:0] result_kind;
  logic [4:0] stage1_target;
  logic [4:0] stage2_target;
  logic [4:0] stage3_target;
  logic [1:0] result_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      result_valid <= 1'b0;
      ec_writeback_valid <= 1'b0;
      stage1_kind <= '0;
      stage2_kind <= '0;
      stage3_kind <= '0;
      result_kind <= '0;
      stage1_target <= '0;
      stage2_target <= '0;
      stage3_target <= '0;
      result_target <= '0;
      ec_writeback_tap <= '0;
    end else begin
      stage1_valid <= update_valid | pass_issue;
      stage1_kind <= update_valid ? KIND_TAP : pass_op_kind;
      stage1_target <= update_valid ? update_tap : {3'b000, pass_op_target};
      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
      stage2_target <= stage1_target;
      stage3_valid <= stage2_valid;
      stage3_kind <= stage2_kind;
      stage3_target <= stage2_target;
      result_valid <= stage3_valid;
      result_kind <= stage3_kind;
      result_target <= stage3_target[1:0];
      ec_writeback_valid <= stage3_valid & (stage3_kind == KIND_TAP);
      ec_writeback_tap <= stage3_target;
    end
  end

  assign ec_writeback_weight_i = result_i;
  assign ec_writeback_weight_q = result_q;

  // Register access decode
  logic request_tap;
  logic request_bulk;
  logic request_lut;
  logic request_capture;

  assign request_tap = (request_address >= 12'h100) & (request_address < 12'(256 + 2 * TAPS));
  assign request_bulk = request_address[11:8] == 4'hc;
  assign request_lut = (request_address[11:8] >= 4'h4) & (request_address[11:8] <= 4'h6);
  assign request_capture = request_address[11:10] == 2'b10;

  // Register access state
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_CANCELLER,
    ACCESS_LUT,
    ACCESS_CAPTURE,
    ACCESS_HOLD
  } access_state_t;

  access_state_t access_state;
  logic          access_lut_want;
  logic          access_capture_want;
  logic          lut_take_access;
  logic          lut_take_pass;
  logic          cap_take_access;
  logic          cap_take_pass;
  logic          lut_for_pass;
  logic          cap_for_pass;
  logic          lut_read_wait;
  logic          cap_read_wait;
  logic          lut_grant;
  logic          cap_grant;
  logic          lut_deliver;
  logic          cap_deliver;
  logic          access_taken;

  assign access_lut_want = (access_state == ACCESS_LUT) & !access_taken;
  assign access_capture_want = (access_state == ACCESS_CAPTURE) & !access_taken;
  assign lut_grant = lut_req & lut_gnt;
  assign cap_grant = cap_req & cap_gnt;
  assign lut_deliver = lut_read_wait & lut_read_valid;
  assign cap_deliver = cap_read_wait & cap_read_valid;

  // Serve one register access at a time
  // The request stays high for a few cycles after mem_ack, so a new access
  // starts only after the request has been seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_taken <= 1'b0;
      mem_ack <= 1'b0;
      mem_rdata <= '0;
      ec_access_valid <= 1'b0;
      ec_access_write <= 1'b0;
      ec_access_bulk <= 1'b0;
      ec_access_address <= '0;
      ec_access_wdata <= '0;
    end else begin
      mem_ack <= 1'b0;
      ec_access_valid <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          access_taken <= 1'b0;
          if (request) begin
            if (request_tap || request_bulk) begin
              ec_access_valid <= 1'b1;
              ec_access_write <= request_write;
              ec_access_bulk <= request_bulk;
              ec_access_address <= request_address[7:0];
              ec_access_wdata <= request_wdata;
              access_state <= ACCESS_CANCELLER;
            end else if (request_lut) begin
              access_state <= ACCESS_LUT;
            end else if (request_capture) begin
              access_state <= ACCESS_CAPTURE;
            end else begin
              mem_ack <= 1'b1;
              mem_rdata <= '0;
              access_state <= ACCESS_HOLD;
            end
          end
        end
        ACCESS_CANCELLER: begin
          if (access_done) begin
            mem_ack <= 1'b1;
            mem_rdata <= access_rdata;
            access_state <= ACCESS_HOLD;
          end
        end
        ACCESS_LUT: begin
          if (lut_take_access) begin
            access_taken <= 1'b1;
          end
          if (lut_grant && !lut_for_pass && lut_we) begin
            mem_ack <= 1'b1;
            mem_rdata <= '0;
            access_state <= ACCESS_HOLD;
          end
          if (lut_deliver && !lut_for_pass) begin
            mem_ack <= 1'b1;
            mem_rdata <= lut_read_data;
            access_state <= ACCESS_HOLD;
          end
        end
        ACCESS_CAPTURE: begin
          if (cap_take_access) begin
            access_taken <= 1'b1;
          end
          if (cap_grant && !cap_for_pass && cap_we) begin
            mem_ack <= 1'b1;
            mem_rdata <= '0;
            access_state <= ACCESS_HOLD;
          end
          if (cap_deliver && !cap_for_pass) begin
            mem_ack <= 1'b1;
            mem_rdata <= cap_read_data;
            access_state <= ACCESS_HOLD;
          end
        end
        default: begin
          if (!request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Pass requests to the table and capture ports
  logic        pass_lut_want;
  logic        pass_lut_write;
  logic [1:0]  pass_lut_sel;
  logic [7:0]  pass_lut_addr;
  logic [31:0] pass_lut_wdata;
  logic        pass_cap_want;
  logic [9:0]  pass_cap_addr;

  // Arbitrate the table port, register accesses first
  // One request or read is outstanding at a time, so read data returns to
  // the requester that holds the port.
  assign lut_take_access = !lut_req & !lut_read_wait & access_lut_want;
  assign lut_take_pass = !lut_req & !lut_read_wait & !access_lut_want & pass_lut_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_req <= 1'b0;
      lut_we <= 1'b0;
      lut_sel <= '0;
      lut_addr <= '0;
      lut_wdata <= '0;
      lut_for_pass <= 1'b0;
      lut_read_wait <= 1'b0;
    end else begin
      if (lut_take_access) begin
        lut_req <= 1'b1;
        lut_we <= request_write;
        lut_sel <= request_address[9:8];
        lut_addr <= request_address[7:0];
        lut_wdata <= request_wdata;
        lut_for_pass <= 1'b0;
      end else if (lut_take_pass) begin
        lut_req <= 1'b1;
        lut_we <= pass_lut_write;
        lut_sel <= pass_lut_sel;
        lut_addr <= pass_lut_addr;
        lut_wdata <= pass_lut_wdata;
        lut_for_pass <= 1'b1;
      end else if (lut_grant) begin
        lut_req <= 1'b0;
      end
      if (lut_grant && !lut_we) begin
        lut_read_wait <= 1'b1;
      end else if (lut_deliver) begin
        lut_read_wait <= 1'b0;
      end
    end
  end

  // Arbitrate the capture port the same way
  assign cap_take_access = !cap_req & !cap_read_wait & access_capture_want;
  assign cap_take_pass = !cap_req & !cap_read_wait & !access_capture_want & pass_cap_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_req <= 1'b0;
      cap_we <= 1'b0;
      cap_addr <= '0;
      cap_wdata <= '0;
      cap_for_pass <= 1'b0;
      cap_read_wait <= 1'b0;
    end else begin
      if (cap_take_access) begin
        cap_req <= 1'b1;
        cap_we <= request_write;
        cap_addr <= request_address[9:0];
        cap_wdata <= request_wdata;
        cap_for_pass <= 1'b0;
      end else if (cap_take_pass) begin
        cap_req <= 1'b1;
        cap_we <= 1'b0;
        cap_addr <= pass_cap_addr;
        cap_for_pass <= 1'b1;
      end else if (cap_grant) begin
        cap_req <= 1'b0;
      end
      if (cap_grant && !cap_we) begin
        cap_read_wait <= 1'b1;
      end else if (cap_deliver) begin
        cap_read_wait <= 1'b0;
      end
    end
  end

  // Predistorter pass state
  typedef enum logic [3:0] {
    PASS_IDLE,
    PASS_READ_INPUT,
    PASS_WAIT_INDEX,
    PASS_READ_OBSERVATION,
    PASS_ERROR,
    PASS_READ_GAIN,
    PASS_UPDATE,
    PASS_WRITE,
    PASS_NEXT,
    PASS_DONE
  } pass_state_t;

  pass_state_t pass_state;
  logic [8:0]  pass_index;
  logic [1:0]  pass_table;
  logic        pass_requested;
  logic        pass_wait;
  logic        pass_start;
  logic        pass_finished;
  logic        pass_complete;
  logic        pass_stop;
  logic        error_ready;
  logic [2:0]  table_ready;
  logic [2:0]  rmw_live;
  logic [2:0]  rmw_cancel;

  assign pass_running = pass_state != PASS_IDLE;
  assign pass_stop = !pd_adapt | pd_bypass | (owner != 2'd1);

  // Pass data
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [15:0] older_i;
  logic signed [15:0] older_q;
  logic signed [15:0] observation_i;
  logic signed [15:0] observation_q;
  logic signed [15:0] step_error_i;
  logic signed [15:0] step_error_q;
  logic [2:0][31:0]   gain;
  logic [2:0][31:0]   table_result;
  logic [7:0]         input_index;
  logic [7:0]         previous_index;
  logic [7:0]         older_index;
  logic [2:0][7:0]    table_index;

  assign table_index[0] = input_index;
  assign table_index[1] = previous_index;
  assign table_index[2] = older_index;

  // Index of the newest input
  magnitude_index u_index (
    .clk    (gated_clk),
    .enable (1'b1),
    .in_i   (input_i),
    .in_q   (input_q),
    .index  (input_index)
  );

  // Ask the ports for the current step
  assign pass_cap_want = ((pass_state == PASS_READ_INPUT) | (pass_state == PASS_READ_OBSERVATION)) & !pass_requested;
  assign pass_cap_addr = {pass_state == PASS_READ_INPUT, pass_index};
  assign pass_lut_want = ((pass_state == PASS_READ_GAIN) | ((pass_state == PASS_WRITE) & table_ready[pass_table] & !rmw_cancel[pass_table] & !pd_bypass)) & !pass_requested;
  assign pass_lut_write = pass_state == PASS_WRITE;
  assign pass_lut_sel = pass_table;
  assign pass_lut_addr = table_index[pass_table];
  assign pass_lut_wdata = table_result[pass_table];

  // Step through the pairs
  // Each pair reads u[m] and z[m], forms the error, reads the three gains,
  // updates them and writes them back before the next pair starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_index <= '0;
      pass_table <= '0;
      pass_requested <= 1'b0;
      pass_wait <= 1'b0;
      pass_finished <= 1'b0;
      pass_complete <= 1'b0;
      pass_op_pending <= 1'b0;
      pass_op_kind <= KIND_ERROR;
      pass_op_target <= '0;
      rmw_live <= '0;
      rmw_cancel <= '0;
    end else begin
      pass_finished <= 1'b0;
      if (pass_issue) begin
        pass_op_pending <= 1'b0;
      end
      if (lut_take_pass || cap_take_pass) begin
        pass_requested <= 1'b1;
      end
      if (lut_grant && lut_for_pass && !lut_we) begin
        rmw_live[lut_sel] <= 1'b1;
      end
      for (int index = 0; index < 3; index++) begin
        if (lut_grant && !lut_for_pass && lut_we && rmw_live[index] && lut_sel == 2'(index) && lut_addr == table_index[index]) begin
          rmw_cancel[index] <= 1'b1;
        end
      end
      case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            pass_index <= '0;
            pass_state <= PASS_READ_INPUT;
          end
        end
        PASS_READ_INPUT: begin
          if (cap_deliver && cap_for_pass) begin
            pass_requested <= 1'b0;
            pass_wait <= 1'b0;
            pass_state <= (pass_index < 9'd2) ? PASS_WAIT_INDEX : PASS_READ_OBSERVATION;
          end
        end
        PASS_WAIT_INDEX: begin
          pass_wait <= 1'b1;
          if (pass_wait) begin
            pass_state <= PASS_NEXT;
          end
        end
        PASS_READ_OBSERVATION: begin
          if (cap_deliver && cap_for_pass) begin
            pass_requested <= 1'b0;
            pass_state <= PASS_ERROR;
          end
        end
        PASS_ERROR: begin
          pass_op_pending <= 1'b1;
          pass_op_kind <= KIND_ERROR;
          pass_op_target <= '0;
          pass_table <= '0;
          rmw_cancel <= '0;
          pass_state <= PASS_READ_GAIN;
        end
        PASS_READ_GAIN: begin
          if (lut_deliver && lut_for_pass) begin
            pass_requested <= 1'b0;
            if (pass_table == 2'd2) begin
              pass_table <= '0;
              pass_state <= PASS_UPDATE;
            end else begin
              pass_table <= pass_table + 2'd1;
            end
          end
        end
        PASS_UPDATE: begin
          if (error_ready && !pass_op_pending) begin
            pass_op_pending <= 1'b1;
            pass_op_kind <= KIND_TABLE;
            pass_op_target <= pass_table;
            if (pass_table == 2'd2) begin
              pass_table <= '0;
              pass_state <= PASS_WRITE;
            end else begin
              pass_table <= pass_table + 2'd1;
            end
          end
        end
        PASS_WRITE: begin
          if ((table_ready[pass_table] && (rmw_cancel[pass_table] || pd_bypass) && !pass_requested) || (lut_grant && lut_for_pass)) begin
            pass_requested <= 1'b0;
            rmw_live[pass_table] <= 1'b0;
            if (pass_table == 2'd2) begin
              pass_state <= PASS_NEXT;
            end else begin
              pass_table <= pass_table + 2'd1;
            end
          end
        end
        PASS_NEXT: begin
          pass_index <= pass_index + 9'd1;
          if (pass_index == 9'd511) begin
            pass_finished <= 1'b1;
            pass_complete <= 1'b1;
            pass_state <= PASS_DONE;
          end else if (pass_stop) begin
            pass_finished <= 1'b1;
            pass_complete <= 1'b0;
            pass_state <= PASS_DONE;
          end else begin
            pass_state <= PASS_READ_INPUT;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  // Load the pass data
  always_ff @(posedge gated_clk) begin
    if (pass_state == PASS_READ_INPUT && cap_deliver && cap_for_pass) begin
      input_i <= cap_read_data[31:16];
      input_q <= cap_read_data[15:0];
    end
    if (pass_state == PASS_READ_OBSERVATION && cap_deliver && cap_for_pass) begin
      observation_i <= cap_read_data[31:16];
      observation_q <= cap_read_data[15:0];
    end
    if (pass_state == PASS_READ_GAIN && lut_deliver && lut_for_pass) begin
      gain[pass_table] <= lut_read_data;
    end
    if (pass_state == PASS_NEXT) begin
      older_i <= previous_i;
      older_q <= previous_q;
      previous_i <= input_i;
      previous_q <= input_q;
      older_index <= previous_index;
      previous_index <= input_index;
    end
    if (result_valid && result_kind == KIND_ERROR) begin
      step_error_i <= result_i[15:0];
      step_error_q <= result_q[15:0];
    end
    if (result_valid && result_kind == KIND_TABLE) begin
      table_result[result_target] <= {result_i[15:0], result_q[15:0]};
    end
  end

  // Prepare the operands of the next pass operation
  // The error is u[m] - rnd(g*z[m], 14), and each gain moves by
  // rnd(error*conj(u[m-k]), mu_p).
  always_ff @(posedge gated_clk) begin
    if (pass_state == PASS_ERROR) begin
      pass_op_conjugate <= 1'b0;
      pass_op_a_i <= loop_gain[31:16];
      pass_op_a_q <= loop_gain[15:0];
      pass_op_b_i <= observation_i;
      pass_op_b_q <= observation_q;
      pass_op_base_i <= 24'(input_i);
      pass_op_base_q <= 24'(input_q);
      pass_op_shift <= 5'd14;
      pass_op_subtract <= 1'b1;
    end
    if (pass_state == PASS_UPDATE && error_ready && !pass_op_pending) begin
      pass_op_conjugate <= 1'b1;
      pass_op_a_i <= step_error_i;
      pass_op_a_q <= step_error_q;
      pass_op_base_i <= 24'($signed(gain[pass_table][31:16]));
      pass_op_base_q <= 24'($signed(gain[pass_table][15:0]));
      pass_op_shift <= mu_p;
      pass_op_subtract <= 1'b0;
      case (pass_table)
        2'd0: begin
          pass_op_b_i <= input_i;
          pass_op_b_q <= input_q;
        end
        2'd1: begin
          pass_op_b_i <= previous_i;
          pass_op_b_q <= previous_q;
        end
        default: begin
          pass_op_b_i <= older_i;
          pass_op_b_q <= older_q;
        end
      endcase
    end
  end

  // Track the results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ready <= 1'b0;
      table_ready <= '0;
    end else if (pass_state == PASS_NEXT) begin
      error_ready <= 1'b0;
      table_ready <= '0;
    end else begin
      if (result_valid && result_kind == KIND_ERROR) begin
        error_ready <= 1'b1;
      end
      if (result_valid && result_kind == KIND_TABLE) begin
        table_ready[result_target] <= 1'b1;
      end
    end
  end

  // Sequencer
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ARMING,
    SEQ_CAPTURE,
    SEQ_PASS,
    SEQ_RELEASE
  } sequencer_state_t;

  sequencer_state_t sequencer_state;
  logic [3:0]       sequencer_timer;

  // Arm, wait for the capture, run the pass and release
  // The timers cover the round trip of a command to the capture and back,
  // and of the pd_adapt clear to the register port and back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_state <= SEQ_IDLE;
      sequencer_timer <= '0;
      seq_arm <= 1'b0;
      seq_release <= 1'b0;
      seq_clear_pd_adapt <= 1'b0;
      eng_pass_active <= 1'b0;
      eng_pass_count <= '0;
      pass_start <= 1'b0;
    end else begin
      seq_arm <= 1'b0;
      seq_release <= 1'b0;
      seq_clear_pd_adapt <= 1'b0;
      pass_start <= 1'b0;
      if (sequencer_timer != 4'd0) begin
        sequencer_timer <= sequencer_timer - 4'd1;
      end
      case (sequencer_state)
        SEQ_IDLE: begin
          if (pd_adapt && !pd_bypass && owner == 2'd0) begin
            seq_arm <= 1'b1;
            sequencer_timer <= 4'd8;
            sequencer_state <= SEQ_ARMING;
          end
        end
        SEQ_ARMING: begin
          if (sequencer_timer == 4'd0) begin
            sequencer_state <= (owner == 2'd1) ? SEQ_CAPTURE : SEQ_IDLE;
          end
        end
        SEQ_CAPTURE: begin
          if (owner != 2'd1) begin
            sequencer_state <= SEQ_IDLE;
          end else if (!pd_adapt || pd_bypass) begin
            seq_release <= 1'b1;
            sequencer_timer <= 4'd8;
            sequencer_state <= SEQ_RELEASE;
          end else if (captured) begin
            pass_start <= 1'b1;
            eng_pass_active <= 1'b1;
            sequencer_state <= SEQ_PASS;
          end
        end
        SEQ_PASS: begin
          if (pass_finished) begin
            eng_pass_active <= 1'b0;
            seq_release <= owner == 2'd1;
            if (pass_complete) begin
              eng_pass_count <= eng_pass_count + 16'd1;
              seq_clear_pd_adapt <= pd_single;
            end
            sequencer_timer <= 4'd8;
            sequencer_state <= SEQ_RELEASE;
          end
        end
        default: begin
          if (sequencer_timer == 4'd0 && owner != 2'd1) begin
            sequencer_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // Pipeline checks
  assert property (@(posedge clk) disable iff (!rst_n) !(lut_take_access && lut_take_pass));
  assert property (@(posedge clk) disable iff (!rst_n) !(pass_op_pending && pass_state == PASS_ERROR));

endmodule
