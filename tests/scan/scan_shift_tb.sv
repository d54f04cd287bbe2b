`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic clk_fast = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic rst_fast_n = 1'b1;
  logic rst_half_n = 1'b1;
  logic rst_qtr_n = 1'b1;
  logic [255:0] probe_data = '0;
  logic probe_valid = 1'b0;
  logic [15:0] link_rx0 = '0;
  logic [15:0] link_rx1 = '0;
  logic [15:0] link_rx2 = '0;
  logic [15:0] link_tx0;
  logic [15:0] link_tx1;
  logic [15:0] link_tx2;
  logic pkt_clk;
  logic trig_clk;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_last = 1'b0;
  logic pkt_out_ready = 1'b0;
  logic pkt_in_ready;
  logic pkt_out_valid;
  logic pkt_out_last;
  logic [31:0] pkt_out_data;
  logic [3:0] trig_in = '0;
  logic [3:0] trig_out;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  napier_tsq dut (
    .clk_fast(clk_fast),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_fast_n(rst_fast_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .probe_data(probe_data),
    .probe_valid(probe_valid),
    .link_rx0(link_rx0),
    .link_rx1(link_rx1),
    .link_rx2(link_rx2),
    .link_tx0(link_tx0),
    .link_tx1(link_tx1),
    .link_tx2(link_tx2),
    .pkt_clk(pkt_clk),
    .trig_clk(trig_clk),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_last(pkt_in_last),
    .pkt_out_ready(pkt_out_ready),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_last(pkt_out_last),
    .pkt_out_data(pkt_out_data),
    .trig_in(trig_in),
    .trig_out(trig_out),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;
  int seed;

  // chain lengths and polarities, traced from the netlist
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "BENCH FAIL no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "BENCH FAIL no +chain_invert_%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "BENCH FAIL chain %0d length %0d out of range", chain, length[chain]);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // patterns: a walking one, a walking zero, then random bits, each longer than the longest chain
  task automatic make_patterns();
    int section;
    section = longest + 2 * CHAINS + 8;
    cycles = 3 * section + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < section) begin
          pattern[chain][cycle] = (cycle == 2 * chain + 1);
        end else if (cycle < 2 * section) begin
          pattern[chain][cycle] = (cycle - section != 2 * chain + 1);
        end else begin
          pattern[chain][cycle] = 1'($urandom());
        end
      end
    end
  endtask

  // shift: scan_in changes after the falling edge, scan_out is read before the rising edge
  initial begin
    #1;
    void'($urandom(seed));
    make_patterns();
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          logic expected;
          expected = pattern[chain][source] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (scan_in of cycle %0d)",
                       chain, cycle, scan_out[chain], expected, source);
            end
          end
        end
      end
      #0.5;
      scan_clk = 1'b0;
      #0.5;
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] < 3 * longest) begin
        $display("chain %0d: too few bits checked", chain);
        total_errors++;
      end
    end
    if (total_errors != 0) begin
      $display("BENCH FAIL %0d wrong bits", total_errors);
      $fatal(1, "scan shift failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
