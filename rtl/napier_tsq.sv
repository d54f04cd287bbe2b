module napier_tsq
  import tsq_pkg::*;
#(
  parameter int NUM_COND = 36
) (
  input  logic         clk_fast,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         rst_fast_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,

  input  logic [255:0] probe_data,
  input  logic         probe_valid,

  input  logic [15:0]  link_rx0,
  input  logic [15:0]  link_rx1,
  input  logic [15:0]  link_rx2,
  output logic [15:0]  link_tx0,
  output logic [15:0]  link_tx1,
  output logic [15:0]  link_tx2,

  output logic         pkt_clk,
  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_valid,
  input  logic         pkt_in_last,
  input  logic         pkt_out_ready,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  output logic         pkt_out_last,

  output logic         trig_clk,
  input  logic [3:0]   trig_in,
  output logic [3:0]   trig_out,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks
  logic       clk_fast_clock;
  logic       clk_probe_clock;
  logic       clk_half_ctrl_clock;
  logic       clk_half_data_clock;
  logic       clk_qtr_clock;
  logic       fast_reset;
  logic       fast_pin_high;
  logic       qtr_stopped_reset;
  logic       half_hold;
  logic       qtr_hold;
  logic       half_gate_hold;
  logic       qtr_gate_hold;
  logic [1:0] fast_phase;
  logic [7:0] step_number;
  logic [7:0] expected_step;
  logic [4:0] group_latency;
  logic       half_step_phase;
  logic [2:0] gates_state;
  logic       gates_write;
  logic [2:0] gates_wdata;
  logic       local_live;

  tsq_clock_control u_clocks (
    .clk_fast            (clk_fast),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .rst_fast_n          (rst_fast_n),
    .gates_write         (gates_write),
    .gates_wdata         (gates_wdata),
    .half_gate_hold      (half_gate_hold),
    .qtr_gate_hold       (qtr_gate_hold),
    .group_latency       (group_latency),
    .clk_fast_clock      (clk_fast_clock),
    .clk_probe_clock     (clk_probe_clock),
    .clk_half_ctrl_clock (clk_half_ctrl_clock),
    .clk_half_data_clock (clk_half_data_clock),
    .clk_qtr_clock       (clk_qtr_clock),
    .pkt_clk             (pkt_clk),
    .trig_clk            (trig_clk),
    .fast_reset          (fast_reset),
    .fast_pin_high       (fast_pin_high),
    .qtr_stopped_reset   (qtr_stopped_reset),
    .half_hold           (half_hold),
    .qtr_hold            (qtr_hold),
    .fast_phase          (fast_phase),
    .step_number         (step_number),
    .expected_step       (expected_step),
    .half_step_phase     (half_step_phase),
    .gates_state         (gates_state),
    .local_live          (local_live)
  );

  // resets
  logic half_reset;
  logic half_port_reset;
  logic qtr_reset;
  logic qtr_port_reset;
  logic qtr_reset_for_half;

  tsq_reset_control u_resets (
    .clk_half_ctrl_clock (clk_half_ctrl_clock),
    .clk_qtr_clock       (clk_qtr_clock),
    .rst_half_n          (rst_half_n),
    .rst_qtr_n           (rst_qtr_n),
    .half_hold           (half_hold),
    .qtr_hold            (qtr_hold),
    .qtr_stopped_reset   (qtr_stopped_reset),
    .half_reset          (half_reset),
    .half_port_reset     (half_port_reset),
    .qtr_reset           (qtr_reset),
    .qtr_port_reset      (qtr_port_reset),
    .qtr_reset_for_half  (qtr_reset_for_half),
    .half_gate_hold      (half_gate_hold),
    .qtr_gate_hold       (qtr_gate_hold)
  );

  // probe ingress
  logic [511:0] sample;
  logic         sample_valid;

  tsq_probe_ingress u_ingress (
    .clk_fast_clock      (clk_fast_clock),
    .clk_probe_clock     (clk_probe_clock),
    .clk_half_data_clock (clk_half_data_clock),
    .test_mode           (test_mode),
    .fast_reset          (fast_reset),
    .fast_pin_high       (fast_pin_high),
    .half_reset          (half_reset),
    .fast_phase_odd      (fast_phase[0]),
    .probe_run           (gates_state[0]),
    .probe_data          (probe_data),
    .probe_valid         (probe_valid),
    .sample              (sample),
    .sample_valid        (sample_valid)
  );

  // configuration bus
  logic [12:0]                  cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [NUM_COND-1:0]          cond_write;
  logic [NUM_COND-1:0][31:0]    cond_rdata;
  logic                         local_write;
  logic [31:0]                  local_rdata;
  logic                         capture_write;
  logic [31:0]                  capture_rdata;
  logic                         config_write;
  logic [31:0]                  config_rdata;
  logic                         cap_read;
  logic [31:0]                  cap_rdata;
  logic                         cap_rdata_valid;
  logic                         cap_running;

  // condition units
  // One gate in front of all units keeps the idle control tree out of the unit area.
  // It opens for a write to any unit, a commit under way in any unit, or the reset.
  logic [NUM_COND-1:0][1:0] unit_bits;
  logic [NUM_COND-1:0]      unit_busy;
  logic                     units_clock;

  tsq_clock_gate u_units_gate (
    .clk(clk_half_ctrl_clock),
    .enable(half_reset | (|cond_write) | (|unit_busy)),
    .test_enable(test_mode),
    .gated_clk(units_clock)
  );

  for (genvar i = 0; i < NUM_COND; i++) begin : g_cond
    tsq_condition_unit u_cond (
      .ctrl_clock      (units_clock),
      .data_clock      (clk_half_data_clock),
      .reset           (half_reset),
      .test_mode       (test_mode),
      .half_step_phase (half_step_phase),
      .cfg_write       (cond_write[i]),
      .cfg_addr        (cfg_addr[2:0]),
      .cfg_wdata       (cfg_wdata),
      .cfg_rdata       (cond_rdata[i]),
      .sample          (sample),
      .sample_valid    (sample_valid),
      .unit_bits       (unit_bits[i]),
      .config_busy     (unit_busy[i])
    );
  end

  // local select
  logic [LOCAL_WIDTH-1:0] local_bits;
  logic [3:0]             trigger_in;

  tsq_local_select #(
    .NUM_COND (NUM_COND)
  ) u_local (
    .ctrl_clock      (clk_half_ctrl_clock),
    .data_clock      (clk_half_data_clock),
    .reset           (half_reset),
    .test_mode       (test_mode),
    .half_step_phase (half_step_phase),
    .cfg_write       (local_write),
    .cfg_addr        (cfg_addr[5:0]),
    .cfg_wdata       (cfg_wdata[6:0]),
    .cfg_rdata       (local_rdata),
    .unit_bits       (unit_bits),
    .trigger_bits    (trigger_in),
    .local_bits      (local_bits)
  );

  // links
  logic [1:0]                   group_position;
  logic [LINKS-1:0]             link_enable;
  logic [LINKS-1:0]             link_training;
  logic [LINKS-1:0]             link_fixed_frame;
  logic [LINKS-1:0][1:0]        link_position;
  logic [LINKS-1:0][2:0]        link_status;
  logic [LINKS-1:0][15:0]       link_rx;
  logic [LINKS-1:0][15:0]       link_tx;
  logic [LINKS-1:0][LOCAL_WIDTH-1:0] rx_frame;

  assign link_rx = {link_rx2, link_rx1, link_rx0};
  assign link_tx0 = link_tx[0];
  assign link_tx1 = link_tx[1];
  assign link_tx2 = link_tx[2];

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    tsq_link_tx u_link_tx (
      .clk           (clk_fast_clock),
      .reset         (fast_reset),
      .test_mode     (test_mode),
      .fast_phase    (fast_phase),
      .local_bits    (local_bits),
      .local_live    (local_live),
      .link_enable   (link_enable[k]),
      .link_training (link_training[k]),
      .fixed_frame   (link_fixed_frame[k]),
      .step_number   (step_number),
      .link_tx       (link_tx[k])
    );

    tsq_link_rx u_link_rx (
      .clk           (clk_fast_clock),
      .reset         (fast_reset),
      .test_mode     (test_mode),
      .fast_phase    (fast_phase),
      .link_rx       (link_rx[k]),
      .group_latency (group_latency[1:0]),
      .link_enable   (link_enable[k]),
      .link_training (link_training[k]),
      .fixed_frame   (link_fixed_frame[k]),
      .expected_step (expected_step),
      .rx_frame      (rx_frame[k]),
      .link_status   (link_status[k])
    );
  end

  // exchange
  logic [SEQUENCERS-1:0][VECTOR_WIDTH-1:0] vector;

  tsq_exchange u_exchange (
    .clk            (clk_qtr_clock),
    .reset          (qtr_reset),
    .local_bits     (local_bits),
    .local_live     (local_live),
    .remote_frame   (rx_frame),
    .group_position (group_position),
    .group_latency  (group_latency),
    .link_enable    (link_enable),
    .link_position  (link_position),
    .vector         (vector)
  );

  // sequencers
  logic [SEQUENCERS-1:0]        access_valid;
  logic                         access_write;
  logic                         access_program;
  logic [8:0]                   access_address;
  logic [31:0]                  access_wdata;
  logic [PROGRAM_WIDTH-1:0]     access_line;
  logic [SEQUENCERS-1:0][31:0]  access_rdata;
  logic [SEQUENCERS-1:0]        sequencer_running;
  logic [SEQUENCERS-1:0][3:0]   action_trigger;
  logic [SEQUENCERS-1:0]        action_capture;

  for (genvar j = 0; j < SEQUENCERS; j++) begin : g_seq
    tsq_sequencer u_seq (
      .clk            (clk_qtr_clock),
      .reset          (qtr_reset),
      .vector         (vector[j]),
      .access_valid   (access_valid[j]),
      .access_write   (access_write),
      .access_program (access_program),
      .access_address (access_address),
      .access_wdata   (access_wdata),
      .access_line    (access_line),
      .access_rdata   (access_rdata[j]),
      .running        (sequencer_running[j]),
      .action_trigger (action_trigger[j]),
      .action_capture (action_capture[j])
    );
  end

  // triggers
  logic capture_trigger;

  tsq_trigger_out u_trigger (
    .clk             (clk_qtr_clock),
    .reset           (qtr_reset),
    .port_reset      (qtr_port_reset),
    .action_trigger  (action_trigger),
    .action_capture  (action_capture),
    .trig_in         (trig_in),
    .trig_out        (trig_out),
    .capture_trigger (capture_trigger),
    .trigger_in      (trigger_in)
  );

  // capture ring
  tsq_capture u_capture (
    .ctrl_clock      (clk_half_ctrl_clock),
    .data_clock      (clk_half_data_clock),
    .reset           (half_reset),
    .test_mode       (test_mode),
    .half_step_phase (half_step_phase),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .capture_trigger (capture_trigger),
    .cfg_write       (capture_write),
    .cfg_addr        (cfg_addr[3:0]),
    .cfg_wdata       (cfg_wdata[9:0]),
    .cfg_rdata       (capture_rdata),
    .cap_read        (cap_read),
    .cap_entry       (cfg_addr[12:3]),
    .cap_word        (cfg_addr[2:0]),
    .cap_rdata       (cap_rdata),
    .cap_rdata_valid (cap_rdata_valid),
    .cap_running     (cap_running)
  );

  // packet port
  logic        bridge_request;
  logic        bridge_write;
  logic        bridge_program;
  logic [1:0]  bridge_sequencer;
  logic        stage_write;
  logic        bridge_done;
  logic        bridge_reset;
  logic [31:0] bridge_rdata;

  tsq_packet_port #(
    .NUM_COND (NUM_COND)
  ) u_packet (
    .clk                (clk_half_ctrl_clock),
    .reset              (half_reset),
    .port_reset         (half_port_reset),
    .test_mode          (test_mode),
    .pkt_in_data        (pkt_in_data),
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_last        (pkt_in_last),
    .pkt_in_ready       (pkt_in_ready),
    .pkt_out_data       (pkt_out_data),
    .pkt_out_valid      (pkt_out_valid),
    .pkt_out_last       (pkt_out_last),
    .pkt_out_ready      (pkt_out_ready),
    .gates_state        (gates_state),
    .qtr_reset_for_half (qtr_reset_for_half),
    .sequencer_running  (sequencer_running),
    .capture_running    (cap_running),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cond_write         (cond_write),
    .local_write        (local_write),
    .capture_write      (capture_write),
    .config_write       (config_write),
    .cond_rdata         (cond_rdata),
    .local_rdata        (local_rdata),
    .capture_rdata      (capture_rdata),
    .config_rdata       (config_rdata),
    .cap_read           (cap_read),
    .cap_rdata          (cap_rdata),
    .cap_rdata_valid    (cap_rdata_valid),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_program     (bridge_program),
    .bridge_sequencer   (bridge_sequencer),
    .stage_write        (stage_write),
    .bridge_done        (bridge_done),
    .bridge_reset       (bridge_reset),
    .bridge_rdata       (bridge_rdata)
  );

  // sequencer register and program crossing
  tsq_qtr_bridge u_bridge (
    .half_clock         (clk_half_ctrl_clock),
    .half_reset         (half_reset),
    .test_mode          (test_mode),
    .qtr_clock          (clk_qtr_clock),
    .qtr_reset          (qtr_reset),
    .qtr_reset_for_half (qtr_reset_for_half),
    .request            (bridge_request),
    .request_write      (bridge_write),
    .request_program    (bridge_program),
    .request_sequencer  (bridge_sequencer),
    .request_address    (cfg_addr[8:0]),
    .request_wdata      (cfg_wdata),
    .stage_write        (stage_write),
    .done               (bridge_done),
    .done_reset         (bridge_reset),
    .done_rdata         (bridge_rdata),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_program     (access_program),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_line        (access_line),
    .access_rdata       (access_rdata)
  );

  // global registers
  tsq_config_regs #(
    .NUM_COND (NUM_COND)
  ) u_config (
    .clk                (clk_half_ctrl_clock),
    .reset              (half_reset),
    .test_mode          (test_mode),
    .cfg_write          (config_write),
    .cfg_addr           (cfg_addr[4:0]),
    .cfg_wdata          (cfg_wdata[5:0]),
    .cfg_rdata          (config_rdata),
    .gates_write        (gates_write),
    .gates_wdata        (gates_wdata),
    .gates_state        (gates_state),
    .qtr_reset_for_half (qtr_reset_for_half),
    .sequencer_running  (sequencer_running),
    .group_position     (group_position),
    .group_latency      (group_latency),
    .link_enable        (link_enable),
    .link_training      (link_training),
    .link_fixed_frame   (link_fixed_frame),
    .link_position      (link_position),
    .link_status        (link_status)
  );

endmodule
