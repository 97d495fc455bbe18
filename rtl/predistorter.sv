// Predistorter

module predistorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_pd_bypass,
  input  logic        itp_in_valid,
  input  logic [15:0] itp_in_i,
  input  logic [15:0] itp_in_q,
  output logic        dac_valid,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        x_valid,
  output logic [15:0] x_i,
  output logic [15:0] x_q,
  input  logic        lut_req,
  input  logic        lut_we,
  input  logic [1:0]  lut_sel,
  input  logic [7:0]  lut_addr,
  input  logic [31:0] lut_wdata,
  output logic        lut_gnt,
  output logic        lut_rvalid,
  output logic [31:0] lut_rdata
);

  logic [11:0]        valid_pipe;
  logic [6:0]         bypass_pipe;
  logic [7:0]         index_next;
  logic [7:0]         index_current;
  logic [7:0]         index_history1;
  logic [7:0]         index_history2;
  logic [2:0]         table_free;
  logic [2:0]         table_grant;
  logic [2:0]         table_enable;
  logic [2:0]         table_write;
  logic [7:0]         table0_address;
  logic [7:0]         table1_address;
  logic [7:0]         table2_address;
  logic [31:0]        table_write_data;
  logic [31:0]        table0_read_data;
  logic [31:0]        table1_read_data;
  logic [31:0]        table2_read_data;
  logic [31:0]        table0_data;
  logic [31:0]        table1_data;
  logic [31:0]        table2_data;
  logic [2:0]         read_pipe;
  logic [5:0]         read_select_pipe;
  logic [31:0]        read_result;
  logic [31:0]        x_current;
  logic [31:0]        x_history1;
  logic [31:0]        x_history2;
  logic [31:0]        x_operand;
  logic [2:0]         tap_select;
  logic               unity_select;
  logic [31:0]        gain;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic [15:0]        output_i;
  logic [15:0]        output_q;

  // Track samples and their mode
  // Bit k of valid_pipe is high in cycle k of a sample. The bypass setting is
  // taken with the sample, so that a change never splits a sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      bypass_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[10:0], itp_in_valid};
      bypass_pipe <= {bypass_pipe[5:0], cfg_pd_bypass};
    end
  end

  // Register the input sample in cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
    end else if (itp_in_valid) begin
      x_i <= itp_in_i;
      x_q <= itp_in_q;
    end
  end

  assign x_valid = valid_pipe[0];

  // Compute the magnitude index in cycles 1 and 2
  // The second stage loads straight into the LUT0 address flip-flop.
  magnitude_index #(
    .OUTPUT_REGISTER (1'b0)
  ) u_index (
    .clk    (clk),
    .enable (valid_pipe[0]),
    .in_i   (x_i),
    .in_q   (x_q),
    .index  (index_next)
  );

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      index_current <= index_next;
    end
  end

  // Shift the index history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_history1 <= '0;
      index_history2 <= '0;
    end else if (valid_pipe[3]) begin
      index_history1 <= index_current;
      index_history2 <= index_history1;
    end
  end

  // Grant engine accesses in free table slots
  // LUTk is read for the predistorter when its address loads in cycle k+2, so
  // valid_pipe[k+1] marks the one busy slot of each table.
  assign table_free = ~valid_pipe[3:1];

  always_comb begin
    table_grant = '0;
    lut_gnt = 1'b0;
    if (lut_sel == 2'd3) begin
      lut_gnt = lut_req;
    end else if (table_free[lut_sel]) begin
      lut_gnt = lut_req;
      table_grant[lut_sel] = lut_req;
    end
  end

  // Load the table SRAM inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= '0;
      table_write <= '0;
    end else begin
      table_enable <= valid_pipe[3:1] | table_grant;
      table_write <= table_grant & {3{lut_we}};
    end
  end

  always_ff @(posedge clk) begin
    table0_address <= valid_pipe[1] ? index_next : lut_addr;
    table1_address <= valid_pipe[2] ? index_history1 : lut_addr;
    table2_address <= valid_pipe[3] ? index_history2 : lut_addr;
    table_write_data <= lut_wdata;
  end

  // Table SRAMs
  sram_256x32 u_lut0 (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table0_address),
    .write_data (table_write_data),
    .read_data  (table0_read_data)
  );

  sram_256x32 u_lut1 (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table1_address),
    .write_data (table_write_data),
    .read_data  (table1_read_data)
  );

  sram_256x32 u_lut2 (
    .clk        (clk),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (table2_address),
    .write_data (table_write_data),
    .read_data  (table2_read_data)
  );

  // Register the table outputs
  // The SRAM output holds until its next read, so these load every cycle and
  // keep each read for the one cycle after it arrives.
  always_ff @(posedge clk) begin
    table0_data <= table0_read_data;
    table1_data <= table1_read_data;
    table2_data <= table2_read_data;
  end

  // Return engine reads
  // A read granted in cycle g is in the pin register in cycle g+3 and on
  // lut_rdata with lut_rvalid in cycle g+4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      lut_rvalid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], lut_gnt & ~lut_we};
      lut_rvalid <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    read_select_pipe <= {read_select_pipe[3:0], lut_sel};
  end

  always_comb begin
    case (read_select_pipe[5:4])
      2'd0: read_result = table0_data;
      2'd1: read_result = table1_data;
      2'd2: read_result = table2_data;
      default: read_result = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_rdata <= '0;
    end else if (read_pipe[2]) begin
      lut_rdata <= read_result;
    end
  end

  // Shift the sample history
  always_ff @(posedge clk) begin
    if (valid_pipe[2]) begin
      x_current <= {x_i, x_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_history1 <= '0;
      x_history2 <= '0;
    end else if (valid_pipe[5]) begin
      x_history1 <= x_current;
      x_history2 <= x_history1;
    end
  end

  // Select the sample of each tap
  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      x_operand <= x_current;
    end else if (valid_pipe[4]) begin
      x_operand <= x_history1;
    end else if (valid_pipe[5]) begin
      x_operand <= x_history2;
    end
  end

  // Select the gain of each tap
  // In bypass tap 0 takes unity gain and the other taps zero, so the sample
  // passes the multiplier unchanged. The selects are decoded one cycle early
  // into their own flip-flops, which keeps the phase logic and its fanout out
  // of the multiplier's first stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_select <= '0;
      unity_select <= 1'b0;
    end else begin
      tap_select <= valid_pipe[5:3] & ~bypass_pipe[5:3];
      unity_select <= valid_pipe[3] & bypass_pipe[3];
    end
  end
  assign gain = ({32{tap_select[0]}} & table0_data)
              | ({32{tap_select[1]}} & table1_data)
              | ({32{tap_select[2]}} & table2_data)
              | ({32{unity_select}} & 32'h4000_0000);

  // Multiply in cycles 5 to 8
  predistorter_multiplier u_multiplier (
    .clk       (clk),
    .sample_i  (x_operand[31:16]),
    .sample_q  (x_operand[15:0]),
    .gain_i    (gain[31:16]),
    .gain_q    (gain[15:0]),
    .product_i (product_i),
    .product_q (product_q)
  );

  // Sum the taps by cycle 9
  always_ff @(posedge clk) begin
    if (valid_pipe[6]) begin
      sum_i <= 35'(product_i);
      sum_q <= 35'(product_q);
    end else if (valid_pipe[7] || valid_pipe[8]) begin
      sum_i <= sum_i + 35'(product_i);
      sum_q <= sum_q + 35'(product_q);
    end
  end

  // Round and saturate in cycle 10
  assign rounded_i = 21'((sum_i + 35'sd8192) >>> 14);
  assign rounded_q = 21'((sum_q + 35'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (valid_pipe[9]) begin
      output_i <= saturate(rounded_i);
      output_q <= saturate(rounded_q);
    end
  end

  // Register the DAC sample in cycle 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (valid_pipe[10]) begin
      dac_i <= output_i;
      dac_q <= output_q;
    end
  end

  assign dac_valid = valid_pipe[11];

  // Clamp to the 16-bit range
  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
