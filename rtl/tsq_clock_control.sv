module tsq_clock_control (
  input  logic       clk_fast,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_fast_n,

  input  logic       gates_write,
  input  logic [2:0] gates_wdata,
  input  logic       half_gate_hold,
  input  logic       qtr_gate_hold,
  input  logic [4:0] group_latency,

  output logic       clk_fast_clock,
  output logic       clk_probe_clock,
  output logic       clk_half_ctrl_clock,
  output logic       clk_half_data_clock,
  output logic       clk_qtr_clock,
  output logic       pkt_clk,
  output logic       trig_clk,

  output logic       fast_reset,
  output logic       fast_pin_high,
  output logic       qtr_stopped_reset,
  output logic       half_hold,
  output logic       qtr_hold,
  output logic [1:0] fast_phase,
  output logic [7:0] step_number,
  output logic [7:0] expected_step,
  output logic       half_step_phase,
  output logic [2:0] gates_state,
  output logic       local_live
);

  logic fast_root;
  logic half_edge;
  logic qtr_edge;
  logic half_data_enable;
  logic qtr_enable;

  // fast root
  tsq_clock_mux u_fast_mux (
    .clk0(clk_fast),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(fast_root)
  );

  assign clk_fast_clock = fast_root;

  // dividing root gates
  // Each divided branch is gated straight from the fast root and passes one clk_fast pulse
  // in two (clk_half) or four (clk_qtr), so no register output carries a clock. test_mode
  // opens every gate, which passes scan_clk undivided in shift.
  logic [1:0] phase_q;
  logic       stop_q;
  logic [2:0] gates_q;

  assign half_edge = phase_q[0] & ~stop_q;
  assign qtr_edge = (phase_q == 2'd3) & ~stop_q;
  assign half_data_enable = half_edge & (gates_q[1] | half_gate_hold);
  assign qtr_enable = qtr_edge & (gates_q[2] | qtr_gate_hold);

  tsq_clock_gate u_probe_gate (
    .clk(fast_root),
    .enable(gates_q[0]),
    .test_enable(test_mode),
    .gated_clk(clk_probe_clock)
  );

  tsq_clock_gate u_half_ctrl_gate (
    .clk(fast_root),
    .enable(half_edge),
    .test_enable(test_mode),
    .gated_clk(clk_half_ctrl_clock)
  );

  tsq_clock_gate u_half_data_gate (
    .clk(fast_root),
    .enable(half_data_enable),
    .test_enable(test_mode),
    .gated_clk(clk_half_data_clock)
  );

  tsq_clock_gate u_qtr_gate (
    .clk(fast_root),
    .enable(qtr_enable),
    .test_enable(test_mode),
    .gated_clk(clk_qtr_clock)
  );

  // forwarded clocks
  // The gates also take the registered pin, so that they close from the edge after the
  // one that samples it low, ahead of forward_run_q, which changes only at odd edges.
  logic forward_run_q;
  logic reset_pin_q;
  logic forward_enable;
  logic trig_enable;
  logic pkt_gated_clock;
  logic trig_gated_clock;

  assign forward_enable = forward_run_q & reset_pin_q;

  // A clk_qtr reset holds the qtr branch open even while qtr_run is 0, and trig_clk
  // must not carry those edges.
  assign trig_enable = forward_enable & gates_q[2];

  tsq_clock_gate u_pkt_clk_gate (
    .clk(clk_half_ctrl_clock),
    .enable(forward_enable),
    .test_enable(test_mode),
    .gated_clk(pkt_gated_clock)
  );

  tsq_clock_gate u_trig_clk_gate (
    .clk(clk_qtr_clock),
    .enable(trig_enable),
    .test_enable(test_mode),
    .gated_clk(trig_gated_clock)
  );

  tsq_clock_buffer u_pkt_clk_buf (
    .clk_in(pkt_gated_clock),
    .clk_out(pkt_clk)
  );

  tsq_clock_buffer u_trig_clk_buf (
    .clk_in(trig_gated_clock),
    .clk_out(trig_clk)
  );

  // reset pin and release count
  logic [3:0]  release_count_q;
  logic [13:0] drain_q;
  logic        fast_reset_q;
  logic        half_hold_q;
  logic        qtr_hold_q;
  logic        odd_edge;

  // Every clk_fast register that divided logic reads changes only at odd edges, where
  // no divided clock rises, or while the divider is stopped.
  assign odd_edge = ~phase_q[0] | stop_q;

  always_ff @(posedge clk_fast_clock) begin
    reset_pin_q <= rst_fast_n;
  end

  // the count is cleared while the pin is low and reads n after the nth edge of the release
  always_ff @(posedge clk_fast_clock) begin
    if (!reset_pin_q) begin
      release_count_q <= '0;
    end else if (release_count_q != 4'd10) begin
      release_count_q <= release_count_q + 4'd1;
    end
  end

  // drain before the divided clocks stop
  always_ff @(posedge clk_fast_clock) begin
    if (reset_pin_q) begin
      drain_q <= '0;
    end else begin
      drain_q <= {drain_q[12:0], 1'b1};
    end
  end

  // Stop at the end of a step once the divided resets have reached the port registers.
  // The last drain stage only settles a start from unknown, as the step end comes earlier.
  always_ff @(posedge clk_fast_clock) begin
    stop_q <= (release_count_q < 4'd2) & (stop_q | (drain_q[9] & (phase_q == 2'd2)) | drain_q[13]);
  end

  // release edges: divided clocks at 4, forwarded clocks at 8, all logic at 12
  always_ff @(posedge clk_fast_clock) begin
    if (odd_edge) begin
      qtr_hold_q <= release_count_q < 4'd10;
      half_hold_q <= release_count_q < 4'd6;
      fast_reset_q <= release_count_q < 4'd10;
    end
  end

  // The port registers may keep their power-up values until the first divided edge after
  // the release, so the forwarded clocks stop from the edge at which the pin is sampled
  // low and restart at edge 8, once those registers have been cleared.
  always_ff @(posedge clk_fast_clock) begin
    if (odd_edge) begin
      forward_run_q <= rst_fast_n & (release_count_q > 4'd5);
    end
  end

  assign fast_reset = fast_reset_q;
  assign fast_pin_high = reset_pin_q;
  assign half_hold = half_hold_q;
  assign qtr_hold = qtr_hold_q;

  // leaf phase counter, phase 0 follows each clk_qtr rising edge
  always_ff @(posedge clk_fast_clock) begin
    if (stop_q) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign fast_phase = phase_q;

  // step count
  // It holds the step of the frame that the transmitters load at the end of the next phase
  // 0 cycle. The first load after the reset, at edge 13, takes the frame of the step before
  // step 0, so the count leaves the reset at 0xFF.
  logic [7:0] step_count_q;

  always_ff @(posedge clk_fast_clock) begin
    if (fast_reset_q) begin
      step_count_q <= 8'hFF;
    end else if (phase_q == 2'd0) begin
      step_count_q <= step_count_q + 8'd1;
    end
  end

  assign step_number = step_count_q;

  // expected step
  // The status of the frame of step s is taken in the phase 0 (L mod 4 = 0) or phase 2 cycle
  // that follows a cycle in which the count reads s + 2 + L/4 rounded up. This register
  // loads in every cycle, so that a new group latency reaches it at the next edge.
  logic [7:0] expected_step_q;
  logic [3:0] latency_steps;

  assign latency_steps = 4'(group_latency[4:2]) + 4'(group_latency[1:0] != 2'd0);

  always_ff @(posedge clk_fast_clock) begin
    if (fast_reset_q) begin
      expected_step_q <= '0;
    end else begin
      expected_step_q <= step_count_q - 8'd2 - 8'(latency_steps);
    end
  end

  assign expected_step = expected_step_q;

  // high in the clk_half cycle that ends at a clk_qtr rising edge, copied from a flag
  // that changes at odd edges
  logic half_phase_q;
  logic half_step_phase_q;

  always_ff @(posedge clk_fast_clock) begin
    if (odd_edge) begin
      half_phase_q <= ~phase_q[1] & ~stop_q;
    end
  end

  always_ff @(posedge clk_half_ctrl_clock) begin
    half_step_phase_q <= half_phase_q;
  end

  assign half_step_phase = half_step_phase_q;

  // gate enables
  logic       gates_request_q;
  logic [2:0] gates_pending_q;
  logic [2:0] gates_next;

  // A write seen after a clk_half edge is applied in the last cycle of the step, so that
  // every gate changes while both divided roots are low.
  always_comb begin
    gates_next = gates_q;
    if (fast_reset_q) begin
      if (phase_q == 2'd2 || stop_q) begin
        gates_next = 3'b111;
      end
    end else if (phase_q == 2'd2) begin
      if (gates_write) begin
        gates_next = gates_wdata;
      end else if (gates_request_q) begin
        gates_next = gates_pending_q;
      end
    end
  end

  always_ff @(posedge clk_fast_clock) begin
    gates_q <= gates_next;
  end

  always_ff @(posedge clk_fast_clock) begin
    if (fast_reset_q) begin
      gates_pending_q <= 3'b111;
      gates_request_q <= 1'b0;
    end else if (phase_q == 2'd2) begin
      gates_request_q <= 1'b0;
    end else if (phase_q == 2'd0 && gates_write) begin
      gates_pending_q <= gates_wdata;
      gates_request_q <= 1'b1;
    end
  end

  assign gates_state = gates_q;

  // stopped clk_qtr branch opened by its reset
  // The synchronizer stages that reset the clk_qtr logic run on the branch itself, so
  // the first two edges that the reset lets through would otherwise be ordinary edges.
  // This flag holds the logic in reset at every edge that passes only for the reset. It
  // is taken at the odd edge before each clk_qtr edge, with the gate setting of the step.
  logic qtr_stopped_reset_q;

  always_ff @(posedge clk_fast_clock) begin
    if (odd_edge) begin
      qtr_stopped_reset_q <= ~gates_next[2] & qtr_gate_hold;
    end
  end

  assign qtr_stopped_reset = qtr_stopped_reset_q;

  // local bits live
  logic [2:0] half_run_history_q;
  logic       local_live_q;

  // The local bits loaded at the last step boundary passed the data branch in the last
  // four steps. The flag changes one edge after that boundary, never at a clk_qtr edge,
  // and the exchange samples it at the next one.
  always_ff @(posedge clk_fast_clock) begin
    if (phase_q == 2'd0) begin
      if (fast_reset_q) begin
        half_run_history_q <= '0;
        local_live_q <= 1'b0;
      end else begin
        half_run_history_q <= {half_run_history_q[1:0], gates_q[1]};
        local_live_q <= gates_q[1] & (&half_run_history_q);
      end
    end
  end

  assign local_live = local_live_q;

endmodule
