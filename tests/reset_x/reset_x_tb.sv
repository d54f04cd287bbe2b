`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.8333;
  localparam real DRIVE_NS = PERIOD_NS / 4.0;
  localparam int FAST_RESET_EDGES = 16;
  localparam int HALF_RESET_CYCLES = 8;
  localparam int QTR_RESET_CYCLES = 16;
  localparam int WORKING_EDGE = 12;
  localparam int RESPONSE_TIMEOUT = 400;

  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [31:0] BLOCK_ID = 32'h5453_5103;
  localparam logic [19:0] ADDRESS_ID = 20'h00000;
  localparam logic [19:0] ADDRESS_SEQ_STATE = 20'h00902;

  logic clk_fast = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_fast_n = 1'b0;
  logic rst_half_n;
  logic rst_qtr_n;
  logic [255:0] probe_data = '0;
  logic probe_valid = 1'b0;
  logic [15:0] link_rx0 = '0;
  logic [15:0] link_rx1 = '0;
  logic [15:0] link_rx2 = '0;
  wire [15:0] link_tx0;
  wire [15:0] link_tx1;
  wire [15:0] link_tx2;
  wire pkt_clk;
  wire trig_clk;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_last = 1'b0;
  logic pkt_out_ready = 1'b1;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire pkt_out_last;
  wire [31:0] pkt_out_data;
  logic [3:0] trig_in = '0;
  wire [3:0] trig_out;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  string order;
  int errors = 0;
  int edge_count = 0;
  bit released = 1'b0;
  bit watch_clocks = 1'b0;
  bit watch_all = 1'b0;
  int x_reports = 0;

  always #(PERIOD_NS / 2.0) clk_fast = ~clk_fast;

  // clk_fast edges, numbered from the first edge at which the pin is sampled high
  always @(posedge clk_fast) begin
    if (released) begin
      edge_count <= edge_count + 1;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns: FAIL %s", $realtime, message);
  endfunction

  // unknown control outputs, read between the edges of clk_fast
  task automatic check_known(string when);
    if (watch_clocks && ($isunknown(pkt_clk) || $isunknown(trig_clk))) begin
      if (x_reports++ < 10) begin
        fail($sformatf("%s: pkt_clk %b trig_clk %b unknown at edge %0d", when, pkt_clk, trig_clk,
                       edge_count));
      end
    end
    if (watch_all && ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid)
                      || $isunknown(pkt_out_last) || $isunknown(trig_out)
                      || $isunknown(link_tx0) || $isunknown(link_tx1) || $isunknown(link_tx2))) begin
      if (x_reports++ < 10) begin
        fail($sformatf("%s: unknown at edge %0d: pkt_in_ready %b pkt_out_valid %b pkt_out_last %b trig_out %b link_tx %h %h %h",
                       when, edge_count, pkt_in_ready, pkt_out_valid, pkt_out_last, trig_out,
                       link_tx0, link_tx1, link_tx2));
      end
    end
  endtask

  // From the release to edge 12 the logic behind every port is in reset. A port register
  // that no divided edge has cleared since power-up is unknown there, which is counted;
  // an offer at a rising edge of its forwarded clock is a failure.
  int unknown_in_reset = 0;

  task automatic note_unknown();
    if ($isunknown({pkt_in_ready, pkt_out_valid, pkt_out_last, trig_out, link_tx0, link_tx1, link_tx2})) begin
      if (unknown_in_reset++ == 0) begin
        $display("%0.3f ns: note: unknown while in reset after edge %0d: pkt_in_ready %b pkt_out_valid %b pkt_out_last %b trig_out %b link_tx %h %h %h",
                 $realtime, edge_count, pkt_in_ready, pkt_out_valid, pkt_out_last, trig_out,
                 link_tx0, link_tx1, link_tx2);
      end
    end
  endtask

  // forwarded clock edges, flagged here and checked after the clk_fast edge that made them
  bit pkt_rose = 1'b0;
  bit trig_rose = 1'b0;

  always @(posedge pkt_clk) begin
    if (pkt_clk !== 1'b0) begin
      pkt_rose = 1'b1;
    end
  end

  always @(posedge trig_clk) begin
    if (trig_clk !== 1'b0) begin
      trig_rose = 1'b1;
    end
  end

  // Every change of a forwarded clock is judged at the middle of the clk_fast phase that
  // it began. Changes at time zero are the initial values.
  int pkt_changes = 0;
  int trig_changes = 0;
  real pkt_change_ns = 0.0;
  real trig_change_ns = 0.0;
  logic pkt_phase_level = 1'b0;
  logic trig_phase_level = 1'b0;

  always @(pkt_clk) begin
    if ($realtime > 0.0) begin
      pkt_changes++;
      pkt_change_ns = $realtime;
    end
  end

  always @(trig_clk) begin
    if ($realtime > 0.0) begin
      trig_changes++;
      trig_change_ns = $realtime;
    end
  end

  // low in every low phase of clk_fast, and changed once at the edge that began the phase,
  // or not at all
  function automatic void check_phase(string name, logic level, logic previous, int changes, real change_ns,
                                      real edge_ns, bit high);
    if (!high && level !== 1'b0) begin
      fail($sformatf("%s %b in the low phase of clk_fast", name, level));
    end
    if (level === previous ? changes != 0 : changes != 1 || change_ns != edge_ns) begin
      fail($sformatf("%s went from %b to %b with %0d changes in the clk_fast phase from %0.3f ns", name,
                     previous, level, changes, edge_ns));
    end
  endfunction

  task automatic check_phases(real edge_ns, bit high);
    check_phase("pkt_clk", pkt_clk, pkt_phase_level, pkt_changes, pkt_change_ns, edge_ns, high);
    check_phase("trig_clk", trig_clk, trig_phase_level, trig_changes, trig_change_ns, edge_ns, high);
    pkt_phase_level = pkt_clk;
    trig_phase_level = trig_clk;
    pkt_changes = 0;
    trig_changes = 0;
  endtask

  // port values as they stood before the current clk_fast edge
  logic last_in_ready;
  logic last_out_valid;
  logic [3:0] last_trig_out;

  // The forwarded clocks may rise at the edge at which rst_fast_n is first sampled low,
  // which at power-up is the first edge, and not after it. Both restart at edge 8, and
  // from then on pkt_clk rises at every even edge and trig_clk at every fourth, whichever
  // other reset is asserted.
  int low_edges = 0;

  // edges at which the pin has been sampled low, the first one counted as 1
  always @(posedge clk_fast) begin
    low_edges <= rst_fast_n ? 0 : low_edges + 1;
  end
  int pkt_edges_early = 0;
  int trig_edges_early = 0;

  task automatic check_forwarded();
    if (low_edges > 0) begin
      if (low_edges >= 2 && (pkt_rose || trig_rose)) begin
        fail($sformatf("forwarded clock rose at the edge %0d of rst_fast_n: pkt_clk %b trig_clk %b", low_edges,
                       pkt_rose, trig_rose));
      end
    end else if (edge_count >= 0 && edge_count < 8) begin
      if (pkt_rose || trig_rose) begin
        fail($sformatf("forwarded clock rose at edge %0d before edge 8: pkt_clk %b trig_clk %b", edge_count,
                       pkt_rose, trig_rose));
      end
    end else if (edge_count >= 8) begin
      if (pkt_rose != (edge_count % 2 == 0) || trig_rose != (edge_count % 4 == 0)) begin
        fail($sformatf("forwarded clocks at edge %0d: pkt_clk rose %b trig_clk rose %b", edge_count,
                       pkt_rose, trig_rose));
      end
    end
    if (released && edge_count >= 0 && edge_count < WORKING_EDGE) begin
      if (pkt_rose && (last_in_ready !== 1'b0 || last_out_valid !== 1'b0)) begin
        fail($sformatf("offer at pkt_clk edge %0d while in reset: pkt_in_ready %b pkt_out_valid %b",
                       edge_count, last_in_ready, last_out_valid));
      end
      if (trig_rose && last_trig_out !== 4'b0000) begin
        fail($sformatf("trig_out %b at trig_clk edge %0d while in reset", last_trig_out, edge_count));
      end
    end
    if (released && edge_count == WORKING_EDGE && pkt_in_ready !== 1'b1) begin
      fail($sformatf("pkt_in_ready %b after edge %0d", pkt_in_ready, edge_count));
    end
    pkt_rose = 1'b0;
    trig_rose = 1'b0;
    last_in_ready = pkt_in_ready;
    last_out_valid = pkt_out_valid;
    last_trig_out = trig_out;
  endtask

  always @(posedge clk_fast) begin
    real edge_ns;
    edge_ns = $realtime;
    #(DRIVE_NS);
    check_phases(edge_ns, 1'b1);
    check_forwarded();
    if (released && edge_count >= 0) begin
      check_known("after the rising edge");
      if (edge_count < WORKING_EDGE) begin
        note_unknown();
      end
    end
  end

  always @(negedge clk_fast) begin
    real edge_ns;
    edge_ns = $realtime;
    #(DRIVE_NS);
    check_phases(edge_ns, 1'b0);
    if (released && edge_count >= 0) begin
      check_known("after the falling edge");
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_fast);
    #(DRIVE_NS);
  endtask

  // rst_fast_n is sampled at clk_fast edges: low at exactly the minimum number of them
  task automatic fast_reset();
    rst_fast_n = 1'b0;
    released = 1'b0;
    wait_edges(FAST_RESET_EDGES);
    rst_fast_n = 1'b1;
    edge_count = -1;
    released = 1'b1;
  endtask

  // a single-word READ, answered by a header and one data word
  task automatic read_word(logic [19:0] address, logic [31:0] expected, bit check_data);
    logic [31:0] header;
    logic [31:0] response [2];
    int received;
    int cycles;
    bit offered;

    header = {OPCODE_READ, 8'd0, address};
    offered = 1'b0;
    received = 0;
    cycles = 0;
    pkt_in_valid = 1'b1;
    pkt_in_data = header;
    pkt_in_last = 1'b1;
    while (received < 2 && cycles < RESPONSE_TIMEOUT) begin
      bit ready;
      bit out_valid;
      logic out_last;
      logic [31:0] out_data;
      ready = pkt_in_ready === 1'b1;
      out_valid = pkt_out_valid === 1'b1;
      out_last = pkt_out_last;
      out_data = pkt_out_data;
      @(posedge pkt_clk);
      #(DRIVE_NS);
      cycles++;
      if (pkt_in_valid && ready) begin
        offered = 1'b1;
        pkt_in_valid = 1'b0;
        pkt_in_data = '0;
        pkt_in_last = 1'b0;
      end
      if (out_valid) begin
        if ($isunknown(out_data) || $isunknown(out_last)) begin
          fail($sformatf("response word %0d unknown: %h last %b", received, out_data, out_last));
        end
        if (received < 2) begin
          response[received] = out_data;
        end
        received++;
        if (received == 1 && out_last !== 1'b0) begin
          fail($sformatf("response header %h came with pkt_out_last", out_data));
          received = 2;
        end
        if (received == 2 && out_last !== 1'b1) begin
          fail("response data word came without pkt_out_last");
        end
      end
    end
    if (!offered) begin
      fail($sformatf("READ of %h not taken in %0d pkt_clk cycles", address, cycles));
    end else if (received < 2) begin
      fail($sformatf("READ of %h not answered in %0d pkt_clk cycles", address, cycles));
    end else begin
      if (response[0] !== {OPCODE_READ, 4'd0, 4'd0, address}) begin
        fail($sformatf("READ of %h answered %h", address, response[0]));
      end
      if (check_data && response[1] !== expected) begin
        fail($sformatf("READ of %h returned %h, expected %h", address, response[1], expected));
      end
      $display("%0.3f ns: READ of %h answered %h %h", $realtime, address, response[0], response[1]);
    end
  endtask

  task automatic requests(string when);
    $display("%0.3f ns: requests %s", $realtime, when);
    read_word(ADDRESS_ID, BLOCK_ID, 1'b1);
    read_word(ADDRESS_SEQ_STATE, 32'h0, 1'b1);
  endtask

  // every reset at its minimum length from power-up, clocks running throughout
  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    $display("reset order %s", order);

    if (order == "together") begin
      // all three pins low from power-up, each released after its minimum length
      rst_half_n = 1'b0;
      rst_qtr_n = 1'b0;
      fork
        fast_reset();
        begin
          wait_edges(HALF_RESET_CYCLES);
          rst_half_n = 1'b1;
        end
        begin
          wait_edges(QTR_RESET_CYCLES);
          rst_qtr_n = 1'b1;
        end
      join
    end else if (order == "staged") begin
      rst_half_n = 1'b1;
      rst_qtr_n = 1'b1;
      fast_reset();
    end else begin
      $fatal(1, "BENCH FAIL unknown +order=%s", order);
    end

    // the divided clocks have stopped low by the release, and all logic works from edge 12
    watch_clocks = 1'b1;
    wait_edges(WORKING_EDGE + 1);
    watch_all = 1'b1;
    requests("after rst_fast_n");

    if (order == "staged") begin
      rst_half_n = 1'b0;
      wait_edges(HALF_RESET_CYCLES);
      rst_half_n = 1'b1;
      wait_edges(16);
      requests("after rst_half_n");

      rst_qtr_n = 1'b0;
      wait_edges(QTR_RESET_CYCLES);
      rst_qtr_n = 1'b1;
      wait_edges(24);
      requests("after rst_qtr_n");

      rst_half_n = 1'b0;
      rst_qtr_n = 1'b0;
      wait_edges(QTR_RESET_CYCLES);
      rst_half_n = 1'b1;
      rst_qtr_n = 1'b1;
      wait_edges(24);
      requests("after rst_half_n and rst_qtr_n together");

      // rst_fast_n again, first sampled low at an even and then at an odd edge
      for (int parity = 0; parity < 2; parity++) begin
        while (edge_count % 2 != 1 - parity) begin
          wait_edges(1);
        end
        fast_reset();
        wait_edges(WORKING_EDGE + 1);
        requests($sformatf("after rst_fast_n from an %s edge", parity == 0 ? "even" : "odd"));
      end
    end

    wait_edges(64);
    if (unknown_in_reset != 0) begin
      $display("note: port outputs unknown after %0d clk_fast edges between the release and edge 12",
               unknown_in_reset);
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "reset check failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
