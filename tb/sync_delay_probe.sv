// Synchronizer capture delay probe

`timescale 1ns / 1ps

module sync_delay_probe;

  localparam int Points = 3;
  localparam int Core = 2;

  // Act 1 ps after an edge, once its flip-flops have loaded
  localparam realtime Settle = 0.001;

  string point_name[Points] = '{"request", "acknowledge", "core request"};
  bit enabled = 1'b0;
  int percent = 50;
  int unsigned seed = 1;
  bit [31:0] random_state[Points];
  int changes[Points];
  int delayed[Points];
  bit held[Points];
  int slipped[Points];

  // First and second stages of the register port synchronizers
  function automatic logic first_stage(int point);
`ifdef SYNC_DELAY_NETLIST
    case (point)
      0: return mljet_dpd_tb.dut.\u_regport/u_request_sync/stage1 ;
      1: return mljet_dpd_tb.dut.\u_regport/u_ack_sync/stage1 ;
      default: return mljet_dpd_tb.dut.\u_regport/u_core/u_request_sync/stage1 ;
    endcase
`else
    case (point)
      0: return mljet_dpd_tb.dut.u_regport.u_request_sync.stage1;
      1: return mljet_dpd_tb.dut.u_regport.u_ack_sync.stage1;
      default: return mljet_dpd_tb.dut.u_regport.u_core.u_request_sync.stage1;
    endcase
`endif
  endfunction

  function automatic logic second_stage(int point);
`ifdef SYNC_DELAY_NETLIST
    case (point)
      0: return mljet_dpd_tb.dut.\u_regport/request_sync ;
      1: return mljet_dpd_tb.dut.\u_regport/ack_sync ;
      default: return mljet_dpd_tb.dut.\u_regport/u_core/request_sync ;
    endcase
`else
    case (point)
      0: return mljet_dpd_tb.dut.u_regport.u_request_sync.q;
      1: return mljet_dpd_tb.dut.u_regport.u_ack_sync.q;
      default: return mljet_dpd_tb.dut.u_regport.u_core.u_request_sync.q;
    endcase
`endif
  endfunction

  // Force the first stage to a value that stays put while it is held
  // A force follows its right-hand side, so each point has its own held value and
  // no other point writes it.
  task automatic hold_first_stage(int point, bit value);
    held[point] = value;
`ifdef SYNC_DELAY_NETLIST
    case (point)
      0: force mljet_dpd_tb.dut.\u_regport/u_request_sync/stage1  = held[0];
      1: force mljet_dpd_tb.dut.\u_regport/u_ack_sync/stage1  = held[1];
      default: force mljet_dpd_tb.dut.\u_regport/u_core/u_request_sync/stage1  = held[2];
    endcase
`else
    case (point)
      0: force mljet_dpd_tb.dut.u_regport.u_request_sync.stage1 = held[0];
      1: force mljet_dpd_tb.dut.u_regport.u_ack_sync.stage1 = held[1];
      default: force mljet_dpd_tb.dut.u_regport.u_core.u_request_sync.stage1 = held[2];
    endcase
`endif
  endtask

  task automatic release_first_stage(int point);
`ifdef SYNC_DELAY_NETLIST
    case (point)
      0: release mljet_dpd_tb.dut.\u_regport/u_request_sync/stage1 ;
      1: release mljet_dpd_tb.dut.\u_regport/u_ack_sync/stage1 ;
      default: release mljet_dpd_tb.dut.\u_regport/u_core/u_request_sync/stage1 ;
    endcase
`else
    case (point)
      0: release mljet_dpd_tb.dut.u_regport.u_request_sync.stage1;
      1: release mljet_dpd_tb.dut.u_regport.u_ack_sync.stage1;
      default: release mljet_dpd_tb.dut.u_regport.u_core.u_request_sync.stage1;
    endcase
`endif
  endtask

  // Draw from an own generator for each point
  // The bench's random stream then stays as without the probe, and the draws do not
  // depend on the order in which points at the same edge are scheduled.
  function automatic bit draw(int point);
    random_state[point] ^= random_state[point] << 13;
    random_state[point] ^= random_state[point] >> 17;
    random_state[point] ^= random_state[point] << 5;
    return (random_state[point] % 100) < percent;
  endfunction

  // Delay one capture of a change by one cycle of the synchronizer's clock
  // In the RTL the first stage is a variable, which keeps the forced value after
  // a release until its next assignment. It is therefore released at the next edge,
  // before the flip-flops load, so the second stage still takes the held value and
  // the first stage then loads its input as usual. A netlist net shows its driver
  // again at once, so there the release waits until the second stage has loaded.
  task automatic watch(int point);
    logic previous;
    forever begin
      if (point == Core) begin
        @(posedge mljet_dpd_tb.clk_core);
      end else begin
        @(posedge mljet_dpd_tb.clk_reg);
      end
      previous = first_stage(point);
      #(Settle);

      // Take a change that the first stage loaded, not one that a reset cleared
      // The second stage loads the old first stage at the same edge, and a reset clears both.
      if (first_stage(point) !== previous && second_stage(point) === previous && !$isunknown(first_stage(point))) begin
        changes[point]++;
        if (draw(point)) begin
          hold_first_stage(point, previous);
          if (point == Core) begin
            @(posedge mljet_dpd_tb.clk_core);
          end else begin
            @(posedge mljet_dpd_tb.clk_reg);
          end
          if (first_stage(point) !== previous) begin
            slipped[point]++;
          end
`ifdef SYNC_DELAY_NETLIST
          #(Settle);
          release_first_stage(point);
`else
          release_first_stage(point);
          #(Settle);
`endif
          // Count the capture once the second stage shows the held value
          // A reset in the window clears the second stage instead, and is not counted.
          if (second_stage(point) === previous) begin
            delayed[point]++;
          end
        end
      end
    end
  endtask

  // Start when the run asks for it
  initial begin
    enabled = $test$plusargs("sync_delay");
    void'($value$plusargs("sync_delay_seed=%d", seed));
    void'($value$plusargs("sync_delay_percent=%d", percent));
    foreach (random_state[point]) begin
      random_state[point] = (seed + 32'(point) * 32'h85EBCA6B) * 32'h9E3779B9 + 32'h6A09E667;
      if (random_state[point] == 0) begin
        random_state[point] = 1;
      end
    end
    if (enabled) begin
      $display("sync_delay: seed %0d, %0d%% of the first-stage captures of a change one cycle late", seed, percent);
      fork
        watch(0);
        watch(1);
        watch(Core);
      join_none
    end
  end

  // Report the delayed captures, and fail a run in which the probe could not act
  final begin
    if (enabled) begin
      $display("sync_delay: %s %0d of %0d, %s %0d of %0d, %s %0d of %0d", point_name[0], delayed[0], changes[0],
               point_name[1], delayed[1], changes[1], point_name[2], delayed[2], changes[2]);
      for (int point = 0; point < Points; point++) begin
        if (slipped[point] != 0) begin
          $display("BENCH FAIL sync_delay: the held %s first stage changed %0d times before its release",
                   point_name[point], slipped[point]);
          break;
        end
        if (delayed[point] == 0) begin
          $display("BENCH FAIL sync_delay: no capture of the %s synchronizer was delayed", point_name[point]);
          break;
        end
      end
    end
  end

endmodule

bind mljet_dpd_tb sync_delay_probe u_sync_delay_probe ();
