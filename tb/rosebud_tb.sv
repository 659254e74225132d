`timescale 1ns/1ps

// Rosebud-RS top-level testbench

module rosebud_tb;
  import rosebud_tb_pkg::*;

  // Clocks and resets; the clocks start low without an edge at time 0
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  // Dispatch and flush
  logic [3:0] disp_valid;
  logic [415:0] disp_uop;
  logic [3:0] disp_ready;
  logic flush_valid;
  logic flush_thread;
  logic [7:0] flush_rob;

  // Issue
  logic [3:0] iss_valid;
  logic [367:0] iss_uop;
  logic [3:0] iss_replay;

  // Load-store unit
  logic chk_ld_early;
  logic chk_ld_late;
  logic chk_ld_l2miss;
  logic [4:0] chk_ld_fill;
  logic chk_sta_early;
  logic chk_sta_late;
  logic [1:0] ldwb_valid;
  logic [15:0] ldwb_tag;
  logic fill_valid;
  logic [4:0] fill_tag;

  // Register port
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  rosebud dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .disp_valid    (disp_valid),
    .disp_uop      (disp_uop),
    .disp_ready    (disp_ready),
    .flush_valid   (flush_valid),
    .flush_thread  (flush_thread),
    .flush_rob     (flush_rob),
    .iss_valid     (iss_valid),
    .iss_uop       (iss_uop),
    .iss_replay    (iss_replay),
    .chk_ld_early  (chk_ld_early),
    .chk_ld_late   (chk_ld_late),
    .chk_ld_l2miss (chk_ld_l2miss),
    .chk_ld_fill   (chk_ld_fill),
    .chk_sta_early (chk_sta_early),
    .chk_sta_late  (chk_sta_late),
    .ldwb_valid    (ldwb_valid),
    .ldwb_tag      (ldwb_tag),
    .fill_valid    (fill_valid),
    .fill_tag      (fill_tag),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.067;
    end
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1;
      #(clk_high_ps / 1000.0);
      clk = 0;
    end
  end

  // The register clock starts 1.379 ns late so that its edges drift against clk.
  initial begin
    #1.379;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle step, at every falling edge of clk

  tb_bench bench;

  always @(negedge clk) begin
    bench.cycle = bench.cycle + 1;
    bench.seen_ready = disp_ready;
    bench.seen_valid = iss_valid;
    bench.seen_uop = iss_uop;
    bench.seen_replay = iss_replay;
    if (!bench.finished) begin
      bench.cycle_step();
    end
    rst_n = bench.rst_n;
    disp_valid = bench.disp_valid;
    disp_uop = bench.disp_uop;
    flush_valid = bench.flush_valid;
    flush_thread = bench.flush_thread;
    flush_rob = bench.flush_rob;
    chk_ld_early = bench.chk_ld_early;
    chk_ld_late = bench.chk_ld_late;
    chk_ld_l2miss = bench.chk_ld_l2miss;
    chk_ld_fill = bench.chk_ld_fill;
    chk_sta_early = bench.chk_sta_early;
    chk_sta_late = bench.chk_sta_late;
    ldwb_valid = bench.ldwb_valid;
    ldwb_tag = bench.ldwb_tag;
    fill_valid = bench.fill_valid;
    fill_tag = bench.fill_tag;
  end

  // ---------------------------------------------------------------------------
  // Edge counts. clk_edges - 1 is the cycle that the latest rising edge of clk started,
  // and clk_edges_at_reg_edge holds clk_edges at the latest rising edge of reg_clk.

  longint clk_edges = 0;
  longint reg_edges = 0;
  longint clk_edges_at_reg_edge = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    clk_edges_at_reg_edge = clk_edges;
  end

  // ---------------------------------------------------------------------------
  // Register port

  // Cycle of the latest request, and the clk edges between its rise and its reg_ack
  longint access_req_cycle;
  longint access_first_edge;
  longint access_last_edge;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] result, input int timeout = 400, input bit wait_edge = 1);
    int waited = 0;
    result = 0;
    if (wait_edge) begin
      @(negedge reg_clk);
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    access_req_cycle = bench.cycle;
    access_first_edge = clk_edges;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited += 1;
      if (waited > timeout) begin
        bench.fail($sformatf("no reg_ack for %s of register %02h", write ? "write" : "read", address));
        return;
      end
    end
    result = reg_rdata;
    access_last_edge = clk_edges_at_reg_edge - 1;
    @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited += 1;
      if (waited > timeout) begin
        bench.fail($sformatf("reg_ack stayed high after the request of register %02h fell", address));
        return;
      end
    end

    // Resume on a rising edge of clk, so that scenario code never shares a time step
    // with the cycle step at the falling edge.
    @(posedge clk);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    if (address == REG_CONTROL) begin
      bench.wd_enable_writing = 1;
      bench.wd_enable_unsure = 1;
    end
    reg_access(1, address, data, ignored);
    if (address == REG_CONTROL) begin
      bench.wd_enable = data[0];
      bench.wd_enable_writing = 0;
    end
    if (address == REG_WD_LIMIT) begin
      bench.wd_limit = data[15:0];
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] value);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      bench.fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // Handshake rules seen from the requester
  logic previous_ack;
  logic [31:0] previous_rdata;
  bit reg_monitor_on;

  always @(negedge reg_clk) begin
    if (reg_monitor_on && reg_rst_n === 1'b1 && !bench.finished) begin
      if (reg_ack === 1'b1 && previous_ack !== 1'b1 && reg_req !== 1'b1) begin
        bench.fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && reg_req === 1'b1) begin
        bench.fail("reg_ack fell while the request was still high");
      end
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_req === 1'b1 && !reg_we && reg_rdata !== previous_rdata) begin
        bench.fail("reg_rdata changed while reg_ack was high");
      end
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Scenario helpers, called at rising edges of clk

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int timeout = 3000, string what = "traffic");
    int waited = 0;
    while (!bench.model_idle()) begin
      @(posedge clk);
      waited += 1;
      if (waited > timeout) begin
        for (int t = 0; t < 2; t++) begin
          if (bench.rob_q[t].size() != 0) begin
            tb_uop u = bench.rob_q[t][0];
            $display("bench: oldest of thread %0d is %s, moved %0d, passes %0d, parked %0d, done %0d",
                     t, bench.describe(u), u.moved_at, u.passes.size(), u.parked, u.done);
          end
        end
        bench.fail($sformatf("%s did not drain within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // Stop new work and let everything in flight finish.
  task automatic drain_traffic(int timeout = 4000);
    bench.traffic_on = 0;
    bench.flush_on = 0;
    bench.fail_on = 0;
    bench.livelock_hold = 0;
    wait_idle(timeout);
    wait_cycles(20);
  endtask

  task automatic wait_moved(tb_uop u, int timeout = 400);
    int waited = 0;
    while (!u.moved) begin
      @(posedge clk);
      waited += 1;
      if (waited > timeout) begin
        bench.fail($sformatf("%s was not accepted within %0d cycles", bench.describe(u), timeout));
        return;
      end
    end
  endtask

  task automatic wait_done(tb_uop u, int timeout = 2000);
    int waited = 0;
    while (!u.retired && !u.flushed) begin
      @(posedge clk);
      waited += 1;
      if (waited > timeout) begin
        bench.fail($sformatf("%s did not complete within %0d cycles", bench.describe(u), timeout));
        return;
      end
    end
  endtask

  // Reads every occupancy view and the counters once the block is empty.
  task automatic check_quiet_registers();
    bit [31:0] data;
    int expected;
    int slack;
    int diff;
    bench.check_nothing_lost();
    reg_expect(REG_QUEUE_OCC, 32'hffff_ffff, 0);
    reg_expect(REG_RQ_OCC_T0, 32'hffff_ffff, 0);
    reg_expect(REG_RQ_OCC_T1, 32'hffff_ffff, 0);
    reg_expect(REG_SLOTS, 32'hffff_ffff, 0);
    reg_read(REG_WD_STATUS, data);
    if (data[15:0] != bench.wd_trips[15:0] || data[16]) begin
      bench.fail($sformatf("WD_STATUS reads %08h with %0d trips seen", data, bench.wd_trips));
    end
    for (int kind = 0; kind < 4; kind++) begin
      for (int port = 0; port < 4; port++) begin
        for (int thread = 0; thread < 2; thread++) begin
          reg_read(REG_COUNT + 8 * kind + 2 * port + thread, data);
          expected = bench.count_model[kind][port][thread];
          slack = bench.count_slack[kind][port][thread];
          diff = (int'(data[15:0]) - expected) & 16'hffff;
          if (diff > slack && (32'h10000 - diff) > slack) begin
            bench.fail($sformatf("counter kind %0d port %0d thread %0d reads %0d, %0d replays of that kind were seen (slack %0d)",
                           kind, port, thread, data[15:0], expected, slack));
          end
        end
      end
    end
  endtask

  task automatic clear_counters();
    for (int index = 0; index < 32; index++) begin
      reg_write(REG_COUNT + index, 0);
    end
    for (int kind = 0; kind < 4; kind++) begin
      for (int port = 0; port < 4; port++) begin
        for (int thread = 0; thread < 2; thread++) begin
          bench.count_model[kind][port][thread] = 0;
          bench.count_slack[kind][port][thread] = 0;
        end
      end
    end
  endtask

  // Core reset: falls in the next cycle and is held for the given number of cycles.
  task automatic pulse_core_reset(int hold);
    @(posedge clk);
    bench.core_fall_at = bench.cycle + 1;
    bench.core_rise_at = bench.cycle + 1 + hold;
    while (bench.cycle < bench.core_rise_at + 2) begin
      @(posedge clk);
    end
  endtask

  // Core reset that falls phase_ps after the rising edge that starts the next cycle
  task automatic pulse_core_reset_at(int hold, int phase_ps);
    @(posedge clk);
    bench.core_fall_at = bench.cycle + 1;
    bench.core_rise_at = bench.cycle + 1 + hold;
    bench.core_fall_timed = 1;
    bench.core_fall_phase_ps = phase_ps;
    #(phase_ps / 1000.0);
    rst_n = 0;
    bench.rst_n = 0;
    while (bench.cycle < bench.core_rise_at + 2) begin
      @(posedge clk);
    end
    bench.core_fall_timed = 0;
  endtask

  task automatic wait_ready(int timeout = 100);
    int waited = 0;
    while (bench.seen_ready !== 4'b1111) begin
      @(posedge clk);
      waited += 1;
      if (waited > timeout) begin
        bench.fail("disp_ready did not rise on every lane after the reset");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases of tests/cases

  task automatic test_cases();
    int fd;
    string line;
    string name;
    string names [$];
    string mismatched [$];
    string only = "";
    string folder;
    string difference;
    int count;
    void'($value$plusargs("case=%s", only));
    if (!$value$plusargs("cases_dir=%s", folder)) begin
      folder = "tests/cases";
    end
    fd = $fopen({folder, "/index.txt"}, "r");
    if (fd == 0) begin
      bench.fail($sformatf("%s/index.txt is missing, so no case can be played", folder));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      line = bench.strip_comment(line);
      if (bench.blank(line)) begin
        continue;
      end
      void'($sscanf(line, "%s", name));
      if (name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == ".case") begin
        name = name.substr(0, name.len() - 6);
      end
      if (only == "" || only == name) begin
        names.push_back(name);
      end
    end
    $fclose(fd);
    if (names.size() == 0) begin
      bench.fail("tests/cases/index.txt lists no case");
      return;
    end
    bench.cases_mode = 1;
    bench.model_on = 0;
    foreach (names[k]) begin
      for (int lane = 0; lane < 4; lane++) begin
        bench.case_offers[lane].delete();
      end
      bench.case_verdict_early.delete();
      bench.case_verdict_kind.delete();
      bench.case_verdict_fill.delete();
      bench.case_flush.delete();
      bench.case_fills.delete();
      bench.case_ldwb.delete();
      bench.case_pass_count.delete();
      bench.case_chk.delete();
      bench.case_trace.delete();
      bench.case_expect.delete();
      if (!bench.load_case({folder, "/", names[k], ".case"}) || !bench.load_expect({folder, "/", names[k], ".expect"})) begin
        return;
      end
      bench.prepare_case_uops();
      pulse_core_reset(5);
      bench.case_waiting = 1;
      while (bench.case_waiting || bench.case_running) begin
        @(posedge clk);
        if (bench.cycle > bench.core_rise_at + 200 && bench.case_waiting) begin
          bench.fail("disp_ready did not rise on every lane after the reset");
          return;
        end
      end
      count = bench.case_trace.size() > bench.case_expect.size() ? bench.case_trace.size() : bench.case_expect.size();
      difference = "";
      for (int n = 0; n < count && difference == ""; n++) begin
        if (n >= bench.case_trace.size()) begin
          difference = $sformatf("expected '%s', the trace ended", bench.show_issue(bench.case_expect[n]));
        end else if (n >= bench.case_expect.size()) begin
          difference = $sformatf("issued '%s', nothing more expected", bench.show_issue(bench.case_trace[n]));
        end else if (bench.case_trace[n] != bench.case_expect[n]) begin
          difference = $sformatf("issued '%s', expected '%s'", bench.show_issue(bench.case_trace[n]), bench.show_issue(bench.case_expect[n]));
        end
      end
      if (difference != "") begin
        $display("bench: case %s differs: %s%s", names[k], difference,
                 bench.case_error == "" ? "" : {"; the scoreboard objects at ", bench.case_error});
        mismatched.push_back(names[k]);
        continue;
      end
      if (bench.case_error != "") begin
        $display("bench: case %s matches its trace, but the scoreboard objects at %s", names[k], bench.case_error);
        mismatched.push_back(names[k]);
        continue;
      end
      $display("bench: case %s matches its %0d expected issues", names[k], bench.case_expect.size());
    end
    bench.cases_mode = 0;
    if (mismatched.size() != 0) begin
      string list = "";
      foreach (mismatched[k]) begin
        list = {list, " ", mismatched[k]};
      end
      bench.fail($sformatf("%0d of %0d cases differ from their expected trace or break a rule:%s", mismatched.size(), names.size(), list));
    end
  endtask
  // ---------------------------------------------------------------------------
  // Sustained replay-free workload

  task automatic test_workload();
    real dispatched;
    real issued;
    int length = 3000;
    bench.workload_mode = 1;
    bench.fail_on = 0;
    bench.flush_on = 0;
    bench.quiet_verdicts = 1;
    bench.src_rate = 600;
    bench.src_ready_rate = 300;
    bench.recent_depth = 24;
    bench.stall_offer_rate = 0;
    bench.traffic_on = 1;
    wait_cycles(300);
    bench.window_start = bench.cycle + 1;
    bench.window_end = bench.window_start + length;
    wait_cycles(length + 2);
    bench.traffic_on = 0;
    dispatched = real'(bench.window_moved) / length;
    issued = real'(bench.window_issued) / length;
    $display("bench: workload window %0d to %0d", bench.window_start, bench.window_end);
    $display("FIGURE dispatched_per_cycle %0.4f", dispatched);
    $display("FIGURE issued_per_cycle %0.4f", issued);
    if (bench.window_stall) begin
      bench.fail($sformatf("disp_ready fell in %0d in a replay-free workload", bench.window_stall_at));
    end
    drain_traffic();
    bench.workload_mode = 0;
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Wakeup distances, dispatch after broadcast

  // Producer P of the given kind, consumer C dispatched at a distance from P's broadcast.
  task automatic chain_case(int thread, int kind, int distance, int consumer_port);
    tb_uop producer;
    tb_uop consumer;
    longint start;
    longint broadcast;
    int port = kind == 0 ? PORT_ALU0 : kind == 1 ? PORT_ALU1 : kind == 2 ? PORT_STA : PORT_LOAD;
    start = bench.cycle + 3;
    producer = bench.make(thread, port, null, null, 1, kind == 4, start);
    broadcast = kind <= 2 ? start + 4 : kind == 3 ? start + 7 : start + 16;
    consumer = bench.make(thread, consumer_port, producer, null, 1, 0, broadcast + distance < start ? start : broadcast + distance);
    producer.expect_issue = start + DISPATCH_TO_ISSUE;
    wait_moved(producer);
    if (producer.moved_at != start) begin
      bench.fail($sformatf("%s moved in %0d, offered from %0d on an empty block", bench.describe(producer), producer.moved_at, start));
    end
    wait_moved(consumer);
    consumer.expect_issue = consumer.moved_at + DISPATCH_TO_ISSUE;
    if (broadcast + SELECT_TO_ISSUE > consumer.expect_issue) begin
      consumer.expect_issue = broadcast + SELECT_TO_ISSUE;
    end
    wait_done(consumer);
    wait_idle();
  endtask

  // Back-to-back chain on the ALU ports, one cycle apart, with an optional load at its head.
  task automatic chain_run(int thread, bit with_load, int length);
    tb_uop chain [$];
    tb_uop head;
    longint start = bench.cycle + 3;
    head = bench.make(thread, with_load ? PORT_LOAD : PORT_ALU0, null, null, 1, 0, start);
    chain.push_back(head);
    for (int k = 1; k < length; k++) begin
      chain.push_back(bench.make(thread, k % 2 == 0 ? PORT_ALU0 : PORT_ALU1, chain[k - 1], null, 1, 0, start));
    end
    wait_moved(head);
    head.expect_issue = head.moved_at + DISPATCH_TO_ISSUE;
    for (int k = 1; k < length; k++) begin
      wait_moved(chain[k]);
    end
    for (int k = 1; k < length; k++) begin
      chain[k].expect_issue = head.expect_issue + (with_load ? 4 : 1) + (k - 1);
      if (chain[k].expect_issue < chain[k].moved_at + DISPATCH_TO_ISSUE) begin
        chain[k].expect_issue = -1;
      end
    end
    wait_done(chain[length - 1]);
    wait_idle();
  endtask

  // A producer and its consumer move in one cycle on two lanes. The producer names the tag
  // of an earlier producer, which the ready table still shows ready.
  task automatic reused_tag(int thread, int producer_port, int consumer_port);
    tb_uop old_producer;
    tb_uop producer;
    tb_uop consumer;
    longint start;
    int waited = 0;
    old_producer = bench.make(thread, (producer_port + 1) % 4, null, null, 1, 0, bench.cycle + 2);
    wait_done(old_producer);
    bench.drop_tag(old_producer.dst);
    while (bench.tag_state[old_producer.dst] != TAG_FREE) begin
      @(posedge clk);
      waited += 1;
      if (waited > 200) begin
        bench.fail($sformatf("tag %02h of %s was not free again within 200 cycles", old_producer.dst, bench.describe(old_producer)));
        return;
      end
    end
    wait_cycles(20);
    start = bench.cycle + 3;
    bench.want_dst = old_producer.dst;
    producer = bench.make(thread, producer_port, null, null, 1, 0, start);
    consumer = bench.make(thread, consumer_port, producer, null, 1, 0, start);
    if (producer.dst != old_producer.dst) begin
      bench.fail($sformatf("%s did not get the tag %02h back", bench.describe(producer), old_producer.dst));
    end
    if (producer_port >= PORT_LOAD) begin
      bench.plan(producer, 1, VERDICT_EARLY);
    end
    wait_moved(producer);
    wait_moved(consumer);
    if (producer.moved_at != consumer.moved_at) begin
      bench.fail($sformatf("%s and %s were meant to move in one cycle, but moved in %0d and %0d", bench.describe(producer),
                           bench.describe(consumer), producer.moved_at, consumer.moved_at));
    end
    wait_done(consumer);
    wait_done(producer);
    if (consumer.passes[0].issue < producer.passes[0].bus_cycle() + SELECT_TO_ISSUE) begin
      bench.fail($sformatf("%s issued in %0d, before the tag %02h of %s was on its bus in %0d", bench.describe(consumer),
                           consumer.passes[0].issue, producer.dst, bench.describe(producer), producer.passes[0].bus_cycle()));
    end
    wait_idle();
  endtask

  task automatic test_chains();
    int distances [8] = '{-3, -2, -1, 0, 1, 2, 3, 20};
    tb_uop old_producer;
    tb_uop consumer;
    bench.fail_on = 0;
    bench.quiet_verdicts = 1;

    // Tag reuse with producer and consumer in one cycle, the consumer on either side
    reused_tag(0, PORT_ALU0, PORT_ALU1);
    reused_tag(1, PORT_ALU1, PORT_ALU0);
    reused_tag(0, PORT_LOAD, PORT_ALU0);
    reused_tag(1, PORT_STA, PORT_LOAD);
    reused_tag(1, PORT_ALU0, PORT_STA);

    for (int kind = 0; kind < 5; kind++) begin
      for (int k = 0; k < 8; k++) begin
        chain_case((kind + k) % 2, kind, distances[k], (kind + k) % 4);
      end
    end
    chain_run(0, 0, 8);
    chain_run(1, 1, 8);

    // A tag that was written long ago is ready in the table, with src_ready clear.
    old_producer = bench.make(0, PORT_ALU0, null, null, 1, 0, bench.cycle + 2);
    wait_done(old_producer);
    wait_cycles(30);
    consumer = bench.make(0, PORT_ALU1, old_producer, null, 1, 0, bench.cycle + 2);
    wait_moved(consumer);
    consumer.expect_issue = consumer.moved_at + DISPATCH_TO_ISSUE;
    wait_done(consumer);
    consumer = bench.make(0, PORT_STA, old_producer, null, 0, 0, bench.cycle + 2);
    consumer.src_ready[0] = 1;
    consumer.payload = consumer.payload;
    wait_moved(consumer);
    consumer.expect_issue = consumer.moved_at + DISPATCH_TO_ISSUE;
    wait_done(consumer);
    wait_idle();

    // Same chains with verdicts that fail, then a random mix of dependent traffic
    bench.quiet_verdicts = 0;
    bench.fail_on = 1;
    bench.flush_on = 0;
    bench.l2_rate = 0;
    bench.kept_rate = 0;
    bench.src_rate = 900;
    bench.traffic_on = 1;
    wait_cycles(3000);
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Replay loops

  // Load B takes its address from load A and wakes its consumers through ldwb_*. The
  // load-store unit sends B's tag for its first pass, which A's failure marks, so that
  // tag must be dropped and only the tag of a pass that passes may wake the consumers.
  task automatic writeback_after_mark(int thread, int kind, int delay);
    tb_uop first_load;
    tb_uop load;
    tb_uop user [3];
    longint start = bench.cycle + 3;
    first_load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(first_load, 1, kind, 22);
    load = bench.make(thread, PORT_LOAD, first_load, null, 1, 1, start);
    load.wb_delay = delay;
    user[0] = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    user[1] = bench.make(thread, PORT_ALU1, user[0], null, 1, 0, start);
    user[2] = bench.make(thread, PORT_STA, load, user[1], 0, 0, start);
    if (kind == VERDICT_L2MISS) begin
      bench.schedule_fill(start + 40, 22);
    end
    wait_done(user[2]);
    wait_done(load);
    if (load.passes.size() < 2 || load.passes[0].wb_sent_at < 0) begin
      bench.fail($sformatf("%s was meant to get a tag for its first pass and replay, but it took %0d passes",
                           bench.describe(load), load.passes.size()));
    end
    wait_idle();
  endtask

  task automatic test_replay();
    tb_uop load;
    tb_uop second;
    tb_uop third;
    tb_uop store;
    tb_uop chain [$];
    longint start;
    bench.fail_on = 0;

    // Early failure with a back-to-back chain of eight behind it
    for (int thread = 0; thread < 2; thread++) begin
      start = bench.cycle + 3;
      load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
      bench.plan(load, 1, VERDICT_EARLY);
      chain.delete();
      chain.push_back(load);
      for (int k = 1; k <= 8; k++) begin
        chain.push_back(bench.make(thread, k % 2 == 1 ? PORT_ALU0 : PORT_ALU1, chain[k - 1], null, 1, 0, start));
      end
      load.expect_issue = start + DISPATCH_TO_ISSUE;
      wait_done(chain[8]);
      wait_idle();
    end

    // Late failure, a TLB miss with a chain of six
    for (int thread = 0; thread < 2; thread++) begin
      start = bench.cycle + 3;
      load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
      bench.plan(load, 1, VERDICT_LATE);
      chain.delete();
      chain.push_back(load);
      for (int k = 1; k <= 6; k++) begin
        chain.push_back(bench.make(thread, k % 2 == 1 ? PORT_ALU1 : PORT_ALU0, chain[k - 1], null, 1, 0, start));
      end
      wait_done(chain[6]);
      wait_idle();
    end

    // Early and late replay on one slot: the early one is deferred with its consumers
    for (int port = PORT_LOAD; port <= PORT_STA; port++) begin
      start = bench.cycle + 3;
      load = bench.make(0, port, null, null, 1, 0, start);
      bench.plan(load, 1, VERDICT_LATE);
      second = bench.make(0, port, null, null, 1, 0, start + 5);
      bench.plan(second, 1, VERDICT_EARLY);
      chain.delete();
      chain.push_back(second);
      for (int k = 1; k <= 3; k++) begin
        chain.push_back(bench.make(0, k % 2 == 1 ? PORT_ALU0 : PORT_ALU1, chain[k - 1], null, 1, 0, start + 5));
      end
      load.expect_issue = start + DISPATCH_TO_ISSUE;
      second.expect_issue = start + 5 + DISPATCH_TO_ISSUE;
      wait_done(chain[3]);
      wait_done(load);
      if (second.passes.size() < 2 || second.passes[1].issue != second.passes[0].issue + LATE_LOOP) begin
        bench.fail($sformatf("%s lost its early slot to a late replay but did not come back 12 cycles later", bench.describe(second)));
      end
      wait_idle();
    end

    // A second early failure through a slot whose early replay was deferred
    start = bench.cycle + 3;
    load = bench.make(1, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_LATE);
    second = bench.make(1, PORT_LOAD, null, null, 1, 0, start + 5);
    bench.plan(second, 1, VERDICT_EARLY);
    bench.plan(second, 2, VERDICT_EARLY);
    third = bench.make(1, PORT_ALU0, second, null, 1, 0, start + 5);
    store = bench.make(1, PORT_STA, third, null, 1, 0, start + 5);
    wait_done(store);
    wait_done(second);
    wait_idle();

    // Pointer chase: the first load misses the L1, the second hits at its first pass
    for (int thread = 0; thread < 2; thread++) begin
      start = bench.cycle + 3;
      load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
      bench.plan(load, 1, VERDICT_EARLY);
      second = bench.make(thread, PORT_LOAD, load, null, 1, 0, start);
      third = bench.make(thread, PORT_LOAD, second, null, 1, 0, start);
      chain.delete();
      chain.push_back(bench.make(thread, PORT_ALU0, third, null, 1, 0, start));
      chain.push_back(bench.make(thread, PORT_STA, chain[0], second, 0, 0, start));
      wait_done(chain[1]);
      wait_idle();
    end

    // The same chase with a late miss on the middle load
    start = bench.cycle + 3;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
    second = bench.make(0, PORT_LOAD, load, null, 1, 0, start);
    bench.plan(second, 1, VERDICT_LATE);
    third = bench.make(0, PORT_LOAD, second, null, 1, 0, start);
    store = bench.make(0, PORT_STA, third, load, 1, 0, start);
    wait_done(store);
    wait_idle();

    // Store-address uops fail on their own; their consumers are not replayed for it
    start = bench.cycle + 3;
    store = bench.make(0, PORT_STA, null, null, 1, 0, start);
    bench.plan(store, 1, VERDICT_EARLY);
    bench.plan(store, 2, VERDICT_LATE);
    second = bench.make(0, PORT_ALU0, store, null, 1, 0, start);
    third = bench.make(0, PORT_ALU1, second, null, 1, 0, start);
    wait_done(third);
    wait_done(store);
    wait_idle();

    // Replays of the same load several times in a row
    start = bench.cycle + 3;
    load = bench.make(1, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_EARLY);
    bench.plan(load, 2, VERDICT_LATE);
    bench.plan(load, 3, VERDICT_EARLY);
    second = bench.make(1, PORT_ALU1, load, null, 1, 0, start);
    third = bench.make(1, PORT_LOAD, second, null, 1, 0, start);
    bench.plan(third, 1, VERDICT_EARLY);
    store = bench.make(1, PORT_ALU0, third, second, 1, 0, start);
    wait_done(store);
    wait_idle();

    // Writeback tags of a load whose address comes from a load that fails
    writeback_after_mark(0, VERDICT_LATE, WB_FIRST);
    writeback_after_mark(1, VERDICT_LATE, WB_LAST);
    writeback_after_mark(0, VERDICT_EARLY, WB_FIRST);
    writeback_after_mark(1, VERDICT_EARLY, 6);
    writeback_after_mark(1, VERDICT_L2MISS, 5);

    // Replay-heavy random traffic on both threads
    bench.defaults();
    bench.early_rate = '{0, 0, 250, 150};
    bench.late_rate = '{0, 0, 120, 80};
    bench.l2_rate = 0;
    bench.kept_rate = 0;
    bench.src_rate = 850;
    bench.fail_on = 1;
    bench.flush_on = 0;
    bench.traffic_on = 1;
    wait_cycles(4000);
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Replay queues

  task automatic park_release(int thread, int tag, int fill_after);
    tb_uop load;
    tb_uop user [4];
    tb_uop late_user;
    longint start = bench.cycle + 3;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, tag);
    user[0] = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    user[1] = bench.make(thread, PORT_STA, user[0], null, 1, 0, start);
    user[2] = bench.make(thread, PORT_ALU1, user[1], null, 1, 0, start);
    user[3] = bench.make(thread, PORT_LOAD, user[0], null, 1, 0, start);
    late_user = bench.make(thread, PORT_ALU1, load, null, 1, 0, start + 20);
    bench.schedule_fill(start + DISPATCH_TO_ISSUE + LATE_DECISION + fill_after, tag);
    wait_done(late_user);
    wait_done(user[3]);
    wait_idle();
  endtask

  // A fill at a distance from the L2-miss verdict; one or two parked loads of one thread
  task automatic fill_window(int thread, int distance, bit two);
    tb_uop older;
    tb_uop load;
    tb_uop user;
    longint start = bench.cycle + 4;
    longint verdict;
    int tag = 3 + (distance & 15);
    int older_tag = 21;
    if (two) begin
      older = bench.make(thread, PORT_LOAD, null, null, 1, 0, start - 2);
      bench.plan(older, 1, VERDICT_L2MISS, older_tag);
      older.expect_issue = start - 2 + DISPATCH_TO_ISSUE;
    end
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, tag);
    user = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    load.expect_issue = start + DISPATCH_TO_ISSUE;
    verdict = start + DISPATCH_TO_ISSUE + LATE_VERDICT;
    bench.schedule_fill(verdict + distance, tag);
    if (distance <= -FILL_WINDOW || two) begin
      bench.schedule_fill(verdict + 40, two ? older_tag : tag);
    end
    wait_done(user);
    wait_done(load);
    if (two) begin
      wait_done(older);
    end
    if (distance > -FILL_WINDOW && distance <= 0 && !two && load.passes[1].issue != load.passes[0].issue + LATE_LOOP) begin
      bench.fail($sformatf("%s missed the L2 after a fill %0d cycles before its verdict and did not replay 12 cycles later",
                     bench.describe(load), -distance));
    end
    wait_idle();
  endtask

  // A load parks on an L2 miss, and a younger load that fails late parks behind it because
  // its thread is parking. Its dependent fails early a cycle before, so it parks ahead of
  // its producer and reaches the head first after the fill. When the producer misses again
  // on its released pass, younger loads parked between them hold the dependent back until
  // that miss, so the producer parks again behind its waiting dependent.
  task automatic head_of_line(int thread, int between, bit miss_again);
    tb_uop load;
    tb_uop producer;
    tb_uop dependent;
    tb_uop other [$];
    longint start = bench.cycle + 3;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 23);
    producer = bench.make(thread, PORT_LOAD, null, null, 1, 0, start + 4);
    bench.plan(producer, 1, VERDICT_LATE);
    dependent = bench.make(thread, PORT_LOAD, producer, null, 1, 0, start + 8);
    bench.plan(dependent, 1, VERDICT_EARLY);
    for (int k = 0; k < between; k++) begin
      other.push_back(bench.make(thread, PORT_LOAD, null, null, 1, 0, start + 10));
      bench.plan(other[k], 1, VERDICT_EARLY);
    end
    bench.schedule_fill(start + 30, 23);
    if (miss_again) begin
      bench.plan(producer, 2, VERDICT_L2MISS, 24);
      bench.schedule_fill(start + 110, 24);
    end
    wait_done(dependent, 600);
    wait_done(producer, 600);
    if (dependent.park_times.size() == 0 || producer.park_times.size() == 0 || dependent.park_times[0] >= producer.park_times[0]) begin
      bench.fail($sformatf("%s was meant to park ahead of its producer %s", bench.describe(dependent), bench.describe(producer)));
    end
    wait_idle();
  endtask

  // An L2 miss reported after the same pass failed its early check on the L1 miss is kept,
  // so the load parks at its next failure and its fill releases it. A fill just after the
  // verdict drops the kept miss, and the load replays as before.
  task automatic kept_miss(int thread, int tag, int fill_after, int second);
    tb_uop load;
    tb_uop user;
    longint start = bench.cycle + 3;
    longint fill_at = start + DISPATCH_TO_ISSUE + LATE_VERDICT + fill_after;
    int expected = fill_after >= 5 ? PASS_RELEASE : second == VERDICT_EARLY ? PASS_EARLY : PASS_LATE;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_MISS, tag);
    bench.plan(load, 2, second);
    load.miss_until = fill_at;
    user = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    bench.schedule_fill(fill_at, tag);
    wait_done(user);
    wait_done(load);
    if (load.passes.size() != 3 || load.passes[2].kind != expected) begin
      bench.fail($sformatf("%s took %0d passes with its fill %0d cycles after its L2 miss, where 3 were due and the last %s",
                           bench.describe(load), load.passes.size(), fill_after,
                           expected == PASS_RELEASE ? "released from its replay queue" : "a replay"));
    end
    wait_idle();
  endtask

  // One load of a thread parks on an L2 miss, and younger loads fail their early check and
  // park behind it until rename holds its limit of uops on the load port.
  task automatic replay_queue_limit(int thread);
    tb_uop load;
    tb_uop other [$];
    string lost = "";
    int waited = 0;
    longint start = bench.cycle + 3;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 25);
    while (bench.port_count[thread][PORT_LOAD] < PORT_LIMIT) begin
      other.push_back(bench.make(thread, PORT_LOAD, null, null, 1, 0, start + 5));
      bench.plan(other[other.size() - 1], 1, VERDICT_EARLY);
    end
    while (bench.parked[thread][PORT_LOAD].size() < PORT_LIMIT && waited < 400) begin
      @(posedge clk);
      waited += 1;
    end
    if (bench.parked[thread][PORT_LOAD].size() != PORT_LIMIT) begin
      bench.fail($sformatf("%0d loads of thread %0d parked, where %0d were meant to", bench.parked[thread][PORT_LOAD].size(),
                           thread, PORT_LIMIT));
    end
    reg_expect(thread == 0 ? REG_RQ_OCC_T0 : REG_RQ_OCC_T1, 32'hffff_ffff, PORT_LIMIT << (8 * PORT_LOAD));
    bench.schedule_fill(bench.cycle + 2, 25);
    waited = 0;
    while (waited < 8 * PORT_LIMIT && !(load.retired && other[other.size() - 1].retired)) begin
      @(posedge clk);
      waited += 1;
    end
    if (!load.retired) begin
      lost = {lost, " ", bench.describe(load)};
    end
    foreach (other[k]) begin
      if (!other[k].retired && !other[k].flushed) begin
        lost = {lost, " ", bench.describe(other[k])};
      end
    end
    if (lost != "") begin
      bench.fail($sformatf("uops parked on the load port never completed:%s", lost));
    end
    wait_idle();
  endtask

  task automatic test_park();
    tb_uop load;
    tb_uop other;
    tb_uop store;
    tb_uop user;
    longint start;
    bench.fail_on = 0;

    // Park and release with consumers on every port
    park_release(0, 5, 30);
    park_release(1, 6, 3);
    park_release(0, 7, 1);

    // Fill from K+2 before to 4 after the verdict, with one and with two parked loads
    for (int distance = -FILL_WINDOW - 2; distance <= 4; distance++) begin
      fill_window(distance & 1, distance, 0);
    end
    for (int distance = -FILL_WINDOW - 2; distance <= 4; distance++) begin
      fill_window(distance & 1, distance, 1);
    end

    // A fill for the younger parked load alone releases nothing
    start = bench.cycle + 3;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 10);
    other = bench.make(0, PORT_LOAD, null, null, 1, 0, start + 1);
    bench.plan(other, 1, VERDICT_L2MISS, 11);
    user = bench.make(0, PORT_ALU0, other, load, 1, 0, start + 1);
    bench.schedule_fill(start + 30, 11);
    bench.schedule_fill(start + 60, 10);
    wait_done(user);
    wait_idle();

    // Both threads parked; each fill releases its own thread only
    start = bench.cycle + 3;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 12);
    other = bench.make(1, PORT_LOAD, null, null, 1, 0, start + 1);
    bench.plan(other, 1, VERDICT_L2MISS, 13);
    user = bench.make(1, PORT_ALU1, other, null, 1, 0, start + 1);
    store = bench.make(0, PORT_STA, load, null, 0, 0, start + 2);
    bench.schedule_fill(start + 40, 13);
    bench.schedule_fill(start + 70, 12);
    wait_done(user);
    wait_done(store);
    wait_idle();

    // Younger failures park behind a parked load, older ones replay
    start = bench.cycle + 3;
    store = bench.make(1, PORT_STA, null, null, 0, 0, start + 8);
    bench.plan(store, 1, VERDICT_EARLY);
    load = bench.make(1, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 14);
    other = bench.make(1, PORT_STA, null, null, 0, 0, start + 8);
    bench.plan(other, 1, VERDICT_LATE);
    user = bench.make(1, PORT_LOAD, null, null, 1, 0, start + 9);
    bench.plan(user, 1, VERDICT_EARLY);
    bench.schedule_fill(start + 50, 14);
    wait_done(user);
    wait_done(store);
    wait_idle();

    // A released load that misses again parks again
    start = bench.cycle + 3;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 15);
    bench.plan(load, 2, VERDICT_L2MISS, 16);
    user = bench.make(0, PORT_ALU0, load, null, 1, 0, start);
    bench.schedule_fill(start + 30, 15);
    bench.schedule_fill(start + 80, 16);
    wait_done(user);
    wait_idle();

    // Heads that are not ready, ahead of their producer in one queue
    for (int between = 0; between <= 3; between++) begin
      head_of_line(between & 1, between, 0);
      head_of_line(between & 1, between, 1);
    end

    // A replay queue filled to the rename limit
    replay_queue_limit(0);

    // L2 misses kept across an early failure
    kept_miss(0, 26, 30, VERDICT_EARLY);
    kept_miss(1, 27, 12, VERDICT_EARLY);
    kept_miss(0, 28, 40, VERDICT_LATE);
    kept_miss(1, 29, 1, VERDICT_EARLY);

    // Random mix with many L2 misses
    bench.defaults();
    bench.l2_rate = 120;
    bench.secondary_rate = 400;
    bench.early_rate = '{0, 0, 80, 60};
    bench.fail_on = 1;
    bench.flush_on = 0;
    bench.traffic_on = 1;
    wait_cycles(4000);
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Flush

  // Uops around a flush point, flushed at a distance from their dispatch
  task automatic flush_dispatch_window(int distance);
    tb_uop anchor;
    tb_uop victim [$];
    tb_uop other;
    longint start = bench.cycle + 4;
    int thread = distance & 1;
    anchor = bench.make(thread, PORT_ALU1, null, null, 1, 0, start - 1);
    victim.push_back(bench.make(thread, PORT_ALU0, anchor, null, 1, 0, start));
    victim.push_back(bench.make(thread, PORT_LOAD, null, null, 1, 0, start));
    victim.push_back(bench.make(thread, PORT_STA, victim[0], null, 1, 0, start));
    victim.push_back(bench.make(thread, PORT_ALU1, victim[1], null, 1, 0, start));
    other = bench.make(1 - thread, PORT_ALU0, null, null, 1, 0, start);
    bench.plan_flush(start + distance, thread, anchor.seq);
    wait_done(anchor);
    wait_done(other);
    wait_cycles(20);
    wait_idle();
  endtask

  // A flush at a distance from a load's first issue, through its replay or park
  task automatic flush_replay_window(int distance, int kind);
    tb_uop load;
    tb_uop user;
    tb_uop younger_user;
    longint start = bench.cycle + 4;
    int thread = distance & 1;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, kind, 17);
    user = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    younger_user = bench.make(thread, PORT_STA, user, null, 1, 0, start);
    bench.plan_flush(start + DISPATCH_TO_ISSUE + distance, thread, distance % 3 == 0 ? load.seq - 1 : load.seq);
    if (kind == VERDICT_L2MISS) begin
      bench.schedule_fill(start + DISPATCH_TO_ISSUE + 30, 17);
    end
    wait_cycles(DISPATCH_TO_ISSUE + distance + 2);
    wait_idle();
    wait_cycles(40);
  endtask

  // A flush at a distance from the fill that releases a parked load
  task automatic flush_release_window(int distance);
    tb_uop load;
    tb_uop user;
    tb_uop later;
    longint start = bench.cycle + 4;
    longint release_at = start + 40;
    int thread = distance & 1;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 18);
    user = bench.make(thread, PORT_ALU1, load, null, 1, 0, start);
    later = bench.make(thread, PORT_ALU0, user, null, 1, 0, start + 20);
    bench.schedule_fill(release_at, 18);
    bench.plan_flush(release_at + distance, thread, distance % 2 == 0 ? load.seq : user.seq);
    wait_cycles(50 + distance);
    wait_idle();
    wait_cycles(40);
  endtask

  // A load that parks on an L2 miss in the cycle of a flush that removes it gives its slot
  // back once. A load of the other thread that selects two cycles later takes that slot
  // again, which SLOTS shows while the load replays.
  task automatic flush_park_slot();
    tb_uop load;
    tb_uop next_load;
    bit [31:0] data;
    longint start = bench.cycle + 4;
    longint decision = start + DISPATCH_TO_ISSUE + LATE_DECISION;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 21);
    next_load = bench.make(1, PORT_LOAD, null, null, 1, 0, decision - 1);
    next_load.livelock = 1;
    bench.livelock_hold = 1;
    bench.plan_flush(decision, 0, load.seq - 1);
    wait_cycles(decision - bench.cycle + 8);
    reg_read(REG_SLOTS, data);
    if (data[15:0] != 16'h0001) begin
      bench.fail($sformatf("SLOTS reads %08h while %s, selected two cycles after slot 0 was freed, replays",
                           data, bench.describe(next_load)));
    end
    bench.livelock_hold = 0;
    wait_idle();
  endtask

  task automatic test_flush();
    tb_uop load;
    tb_uop user;
    longint start;
    bench.fail_on = 0;
    for (int distance = -2; distance <= 14; distance++) begin
      flush_dispatch_window(distance);
    end
    for (int distance = 0; distance <= 14; distance++) begin
      flush_replay_window(distance, VERDICT_EARLY);
    end
    for (int distance = 4; distance <= 16; distance++) begin
      flush_replay_window(distance, VERDICT_LATE);
    end
    for (int distance = 4; distance <= 16; distance++) begin
      flush_replay_window(distance, VERDICT_L2MISS);
    end
    for (int distance = -3; distance <= 8; distance++) begin
      flush_release_window(distance);
    end
    flush_park_slot();

    // Flushes in a row while uops are parked, so that the epochs run round
    start = bench.cycle + 3;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 19);
    user = bench.make(0, PORT_ALU0, load, null, 1, 0, start);
    bench.schedule_fill(start + 100, 19);

    // Each filler is renamed after the previous flush, which would remove it too.
    for (int k = 0; k < 6; k++) begin
      tb_uop filler;
      wait_cycles(start + 18 + 6 * k - bench.cycle);
      filler = bench.make(0, PORT_ALU1, null, null, 1, 0, start + 20 + 6 * k);
      bench.plan_flush(start + 22 + 6 * k, 0, filler.seq - 1);
    end
    wait_cycles(start + 110 - bench.cycle);
    wait_idle();

    // A head written back at the tail counts as a park for the next flush. Two flushes
    // take the epoch to 2, the fill releases the loads, and the user, which reads the
    // slow load, is written back behind it. A last flush with no dispatch before it then
    // comes before or after that write-back, and the slow load, still at epoch 0, holds
    // dispatch only after an advance.
    for (int distance = 0; distance <= 6; distance++) begin
      tb_uop slow;
      start = bench.cycle + 3;
      load = bench.make(0, PORT_LOAD, null, null, 1, 0, start);
      bench.plan(load, 1, VERDICT_L2MISS, 19);
      slow = bench.make(0, PORT_LOAD, null, null, 1, 0, start + 4);
      bench.plan(slow, 1, VERDICT_LATE);
      user = bench.make(0, PORT_LOAD, slow, null, 1, 0, start + 8);
      bench.plan(user, 1, VERDICT_EARLY);
      bench.schedule_fill(start + 30, 19);
      bench.plan_flush(start + 33 + distance, 0, user.seq);
      for (int k = 0; k < 2; k++) begin
        tb_uop filler;
        wait_cycles(start + 18 + 4 * k - bench.cycle);
        filler = bench.make(0, PORT_ALU1, null, null, 1, 0, start + 20 + 4 * k);
        bench.plan_flush(start + 22 + 4 * k, 0, filler.seq - 1);
      end
      wait_cycles(40);
      wait_idle();
    end

    // Random traffic with many flushes
    bench.defaults();
    bench.flush_rate = 250;
    bench.fail_on = 1;
    bench.flush_on = 1;
    bench.traffic_on = 1;
    wait_cycles(5000);
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog

  // Seven loads that fail their early check at every pass fill the load port with replays.
  task automatic livelock(int thread, int users, int limit, bit expect_trip, int hold_after = 0);
    tb_uop load [7];
    tb_uop user;
    longint start = bench.cycle + 3;
    int trips = bench.wd_trips;
    int waited = 0;
    bench.livelock_hold = 1;
    for (int k = 0; k < 7; k++) begin
      load[k] = bench.make(k < 4 ? thread : 1 - thread, PORT_LOAD, null, null, 1, 0, start);
      load[k].livelock = 1;
    end
    for (int k = 0; k < users; k++) begin
      user = bench.make(thread, k % 2 == 0 ? PORT_ALU0 : PORT_ALU1, load[k], null, 1, 0, start);
      user = bench.make(thread, PORT_STA, user, null, 0, 0, start);
    end
    while (bench.wd_trips == trips && waited < 3 * limit + 200) begin
      @(posedge clk);
      waited += 1;
    end
    if (expect_trip && bench.wd_trips == trips) begin
      bench.fail($sformatf("the watchdog did not trip on a livelock with limit %0d", limit));
    end
    if (!expect_trip && bench.wd_trips != trips) begin
      bench.fail("the watchdog tripped while it was disabled");
    end
    wait_cycles(hold_after);
    bench.livelock_hold = 0;
  endtask

  // Thread 0's loads fail late at every pass, and their consumers fill every ALU0 slot with
  // late replays: 8 behind the first load and 4 behind the second, six cycles later. Thread 1
  // keeps issuing new uops on ALU1 and the load port, so every cycle issues a first pass, and
  // its uop in the ALU0 queue can only get a slot through the port's own watchdog count.
  task automatic port_starvation(int limit);
    tb_uop load [2];
    tb_uop starved;
    longint start;
    int trips = bench.wd_trips;
    int waited = 0;
    reg_write(REG_WD_LIMIT, limit);
    bench.defaults();

    // The watchdog stays off until thread 1's traffic runs, or the replays alone would trip it.
    reg_write(REG_CONTROL, 0);
    bench.livelock_hold = 1;
    start = bench.cycle + 3;
    for (int k = 0; k < 2; k++) begin
      load[k] = bench.make(0, PORT_LOAD, null, null, 1, 0, start + 6 * k);
      load[k].livelock_late = 1;
      for (int n = 0; n < 8 - 4 * k; n++) begin
        void'(bench.make(0, PORT_ALU0, load[k], null, 1, 0, start + 6 * k));
      end
    end
    wait_cycles(40);
    bench.port_weight = '{0, 60, 40, 0};
    bench.wb_rate = 0;
    bench.bubble_rate = 0;
    bench.stall_offer_rate = 0;
    bench.traffic_threads = 2'b10;
    bench.traffic_on = 1;
    wait_cycles(30);
    reg_write(REG_CONTROL, 1);
    starved = bench.make(1, PORT_ALU0, null, null, 1, 0, bench.cycle + 2);
    while (bench.wd_trips == trips && waited < limit + 100) begin
      @(posedge clk);
      waited += 1;
    end
    if (bench.wd_trips == trips) begin
      bench.fail($sformatf("%s waited in the ALU0 queue for %0d cycles without a watchdog trip (limit %0d)",
                           bench.describe(starved), waited, limit));
    end
    wait_done(starved, 300);
    bench.livelock_hold = 0;
    bench.traffic_on = 0;
    wait_idle();
    bench.defaults();
  endtask

  // The watchdog is tripped and a flush removes the last pass in flight, an ALU0 uop in its
  // shadow, in the cycle after its load's late decision. The release then comes in the next
  // cycle, so a parked load issues five cycles after the flush.
  task automatic release_after_flush();
    tb_uop load;
    tb_uop user;
    longint issue;
    longint flush_at;
    longint released = -1;
    reg_write(REG_WD_LIMIT, 40);
    fork
      livelock(0, 0, 40, 1);
      begin
        wait_cycles(20);
        load = bench.make(1, PORT_LOAD, null, null, 1, 0, 0);
        user = bench.make(1, PORT_ALU0, load, null, 1, 0, 0);
      end
    join
    while (load.passes.size() == 0) begin
      @(posedge clk);
    end
    issue = load.passes[0].issue;
    flush_at = issue + LATE_DECISION + 1;
    bench.plan_flush(flush_at, 1, load.seq);
    while (bench.cycle < issue + 20) begin
      @(posedge clk);
      if (released < 0 && bench.seen_valid[PORT_LOAD] && bench.seen_replay[PORT_LOAD]) begin
        released = bench.cycle;
      end
    end
    if (released != flush_at + 5) begin
      bench.fail($sformatf("the first released load issued in %0d, but the flush in %0d removed the last pass in flight",
                           released, flush_at));
    end
    wait_idle();
  endtask

  // Four loads of both threads fail their early check 30 times each and trip the watchdog
  // (limit 1) again and again, and CONTROL is written 0 from a distance after the first
  // trip. Every trip must run to its end: the parked loads go round and dispatch opens.
  // Then, with the enable clear, a load that replays must not trip the watchdog.
  task automatic disable_during_trip(int distance, inout int closed_requests);
    tb_uop load [4];
    tb_uop probe;
    bit [31:0] data;
    longint start = bench.cycle + 3;
    longint trip_at;
    longint last_issue;
    longint closed_from;
    longint write_at = -1;
    longint written_at = -1;
    longint earlier_request;
    bit request_closed = 0;
    string when;
    int trips = bench.wd_trips;
    int waited = 0;
    bit stuck = 0;

    // A pass is in flight up to its late decision, the release comes in the next cycle,
    // and a loaded head selected then issues three cycles later. With every queue empty,
    // dispatch opens one cycle after the release instead.
    int gap_bound = LATE_DECISION + 1 + SELECT_TO_ISSUE;
    int trip_bound = 1500;
    reg_write(REG_WD_LIMIT, 1);
    for (int k = 0; k < 4; k++) begin
      load[k] = bench.make(k % 2, PORT_LOAD, null, null, 1, 0, start);
      for (int pass = 1; pass <= 30; pass++) begin
        bench.plan(load[k], pass, VERDICT_EARLY);
      end
    end
    while (bench.wd_trips == trips) begin
      @(posedge clk);
      waited += 1;
      if (waited > 100) begin
        bench.fail("four loads that fail their early check did not trip the watchdog with a limit of 1");
        return;
      end
    end
    trip_at = bench.wd_trip_at;
    last_issue = trip_at;
    closed_from = trip_at + 1;
    earlier_request = access_req_cycle;
    fork
      begin
        wait_cycles(trip_at + distance - bench.cycle);
        reg_write(REG_CONTROL, 0);
        written_at = bench.cycle;
      end

      // Until the write is done and dispatch is open, every closed stretch must see an
      // issue at least every gap_bound cycles and end within trip_bound cycles.
      while (written_at < 0 || bench.seen_ready == 4'b0000) begin
        @(posedge clk);
        if (write_at < 0 && access_req_cycle != earlier_request) begin
          write_at = access_req_cycle;
          request_closed = bench.seen_ready == 4'b0000;
        end
        if (bench.seen_valid != 0) begin
          last_issue = bench.cycle;
        end
        if (bench.seen_ready != 4'b0000) begin
          closed_from = -1;
          continue;
        end
        if (closed_from < 0) begin
          closed_from = bench.cycle;
        end
        if (bench.cycle - last_issue > gap_bound || bench.cycle - closed_from >= trip_bound) begin
          bench.fail($sformatf("no uop issued from %0d to %0d and disp_ready is %b since %0d, while the watchdog (limit 1) was tripped; its first trip was in %0d, and the write of 0 to CONTROL %s",
                               last_issue + 1, bench.cycle, bench.seen_ready, closed_from, trip_at,
                               write_at < 0 ? $sformatf("was due from %0d", trip_at + distance)
                                            : $sformatf("started in %0d%s", write_at, written_at < 0 ? "" : $sformatf(" and was done in %0d", written_at))));
          stuck = 1;
          break;
        end
      end
    join
    if (stuck) begin
      return;
    end
    if (request_closed) begin
      closed_requests += 1;
    end
    when = request_closed ? string'("during a trip") : string'("while dispatch was open");
    $display("bench: CONTROL written 0 from %0d to %0d, %0d cycles after the first trip in %0d, the request %s",
             write_at, written_at, write_at - trip_at, trip_at, when);
    for (int k = 0; k < 4; k++) begin
      wait_done(load[k]);
    end
    wait_idle();
    reg_read(REG_WD_STATUS, data);
    if (data != bench.wd_trips) begin
      bench.fail($sformatf("WD_STATUS reads %08h after the trip that CONTROL was cleared in, where %0d trips were seen and none is in progress",
                           data, bench.wd_trips));
    end

    // Enable clear: the same replay alone no longer trips the watchdog.
    probe = bench.make(0, PORT_LOAD, null, null, 1, 0, bench.cycle + 3);
    bench.plan(probe, 1, VERDICT_EARLY);
    bench.plan(probe, 2, VERDICT_EARLY);
    waited = 0;
    while (waited < 20) begin
      @(posedge clk);
      if (probe.retired) begin
        waited += 1;
      end
      if (bench.cycle > probe.offer_at + 200) begin
        bench.fail($sformatf("%s did not complete within 200 cycles with CONTROL 0", bench.describe(probe)));
        return;
      end
      if (bench.seen_ready == 4'b0000) begin
        bench.fail($sformatf("disp_ready is 0000 in %0d while CONTROL is 0, after %s replayed with a limit of 1",
                             bench.cycle, bench.describe(probe)));
        return;
      end
    end
    reg_read(REG_WD_STATUS, data);
    if (data != bench.wd_trips) begin
      bench.fail($sformatf("WD_STATUS reads %08h after a replay with CONTROL 0, where %0d trips were seen", data, bench.wd_trips));
    end
    reg_write(REG_CONTROL, 1);
    wait_idle();
  endtask

  task automatic test_watchdog();
    bit [31:0] data;
    tb_uop waiting_user;
    tb_uop load;
    int trips;
    bench.fail_on = 0;
    reg_expect(REG_WD_STATUS, 32'hffff_ffff, 0);
    reg_write(REG_WD_LIMIT, 40);
    livelock(0, 3, 40, 1);
    wait_idle();
    reg_expect(REG_WD_STATUS, 32'h0001_ffff, 1);

    // A long trip, read while it lasts
    livelock(1, 2, 40, 1, 0);
    bench.livelock_hold = 1;
    reg_read(REG_WD_STATUS, data);
    if (data[15:0] != 1 || !data[16]) begin
      bench.fail($sformatf("WD_STATUS reads %08h during the second trip", data));
    end
    bench.livelock_hold = 0;
    wait_idle();
    reg_expect(REG_WD_STATUS, 32'h0001_ffff, 2);

    // Disabled, the same livelock goes on
    reg_write(REG_CONTROL, 0);
    livelock(0, 1, 40, 0);
    wait_idle();
    reg_write(REG_CONTROL, 1);

    // A limit of 0 acts as 1, so a single cycle that issues only a replay trips it.
    reg_write(REG_WD_LIMIT, 0);
    trips = bench.wd_trips;
    load = bench.make(0, PORT_LOAD, null, null, 1, 0, bench.cycle + 3);
    bench.plan(load, 1, VERDICT_EARLY);
    wait_done(load);
    wait_idle();
    if (bench.wd_trips != trips + 1) begin
      bench.fail($sformatf("%0d watchdog trips with a limit of 0 and one replay", bench.wd_trips - trips));
    end
    reg_expect(REG_WD_STATUS, 32'h0001_ffff, trips + 1);

    // A limit of 16385 trips only once the count has carried into bit 14
    reg_write(REG_WD_LIMIT, 16'h4001);
    livelock(0, 0, 16'h4001, 1);
    wait_idle();

    // A consumer dispatched during the livelock waits in its queue through the trip
    reg_write(REG_WD_LIMIT, 64);
    fork
      livelock(1, 2, 64, 1);
      begin
        wait_cycles(30);
        waiting_user = bench.make(1, PORT_ALU0, bench.rob_q[1][0], null, 1, 0, 0);
      end
    join
    wait_idle();

    release_after_flush();

    // One port starved by the other thread's replays while every cycle issues a new uop
    port_starvation(20);

    // CONTROL cleared 0 to 36 cycles after a trip
    begin
      int closed_requests = 0;
      for (int distance = 0; distance <= 36; distance += 3) begin
        disable_during_trip(distance, closed_requests);
      end
      if (closed_requests == 0) begin
        bench.fail("no write of 0 to CONTROL started while the watchdog was tripped");
      end
    end

    // Random traffic with livelocks mixed in and a low limit
    bench.defaults();
    reg_write(REG_WD_LIMIT, 24);
    bench.livelock_rate = 60;
    bench.early_rate = '{0, 0, 300, 200};
    bench.fail_on = 1;
    bench.flush_on = 1;
    bench.traffic_on = 1;
    for (int k = 0; k < 6; k++) begin
      bench.livelock_hold = 1;
      wait_cycles(300);
      bench.livelock_hold = 0;
      wait_cycles(300);
    end
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // The register port reset falls after_ps after a falling edge of reg_clk, either with
  // reg_ack high for a read whose request has fallen, or with a read's request raised at
  // that edge, so that reg_ack may be about to rise. From the reg_clk cycle that starts
  // at the second rising edge after the fall, reg_ack must be low. The request raised in
  // the first cycle after the reset ends is served.
  task automatic reg_reset_trial(bit request_high, int after_ps, inout int ack_at_fall, inout int ack_rose_at_first_edge);
    bit [31:0] data;
    bit high_at_fall;
    string setting;
    longint fall_reg_cycle;
    int waited = 0;
    reg_monitor_on = 0;
    @(negedge reg_clk);
    reg_we = 0;
    reg_addr = REG_WD_LIMIT;
    reg_req = 1;
    if (!request_high) begin
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        waited += 1;
        if (waited > 400) begin
          bench.fail("no reg_ack for a read of WD_LIMIT before a register port reset");
          return;
        end
      end
      @(negedge reg_clk);
      reg_req = 0;
    end
    setting = request_high ? string'("the read's request rose") : string'("the read's request fell with reg_ack high");
    #(after_ps / 1000.0);
    high_at_fall = reg_ack === 1'b1;
    if (high_at_fall) begin
      ack_at_fall += 1;
    end
    reg_rst_n = 0;
    fall_reg_cycle = reg_edges - 1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    if (!high_at_fall && reg_ack === 1'b1) begin
      ack_rose_at_first_edge += 1;
    end
    @(posedge reg_clk);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      bench.fail($sformatf("reg_ack is %b in reg_clk cycle %0d, which starts at the second rising edge after reg_rst_n fell in reg_clk cycle %0d, %0d ps after the falling edge at which %s",
                           reg_ack, reg_edges - 1, fall_reg_cycle, after_ps, setting));
      return;
    end
    reg_req = 0;
    for (int k = 0; k < 4; k++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        bench.fail($sformatf("reg_ack is %b in reg_clk cycle %0d while the register port reset is active", reg_ack, reg_edges - 1));
        return;
      end
    end
    reg_rst_n = 1;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      bench.fail($sformatf("reg_ack is %b in reg_clk cycle %0d, the last cycle of the register port reset", reg_ack, reg_edges - 1));
      return;
    end
    @(negedge reg_clk);
    previous_ack = 0;
    reg_monitor_on = 1;
    reg_access(0, REG_ID, 0, data, 400, 0);
    if (data != ID_VALUE) begin
      bench.fail($sformatf("ID reads %08h in the first access after a register port reset that fell %0d ps after %s",
                           data, after_ps, setting));
    end
  endtask

  task automatic test_resets();
    bit [31:0] data;
    longint done_at;
    int waited;
    bench.defaults();
    bench.fail_on = 1;
    bench.flush_on = 1;
    bench.traffic_on = 1;

    // Core reset alone in mid-traffic, with a register read waiting through it
    reg_write(REG_WD_LIMIT, 16'h1234);
    reg_write(REG_CONTROL, 0);
    wait_cycles(400);
    fork
      pulse_core_reset(8);
      begin
        wait_cycles(3);
        reg_read(REG_ID, data);
        done_at = bench.cycle;
        if (data != ID_VALUE) begin
          bench.fail($sformatf("ID reads %08h after a request held through the core reset", data));
        end
      end
    join
    if (done_at <= bench.core_rise_at + 1) begin
      bench.fail($sformatf("a register access completed in %0d while the core reset was active", done_at));
    end
    wait_ready();
    reg_expect(REG_WD_LIMIT, 32'h0000_ffff, WD_LIMIT_RESET);
    reg_expect(REG_CONTROL, 32'h1, 1);
    wait_cycles(400);

    // Core reset alone, with dispatch offered in the first cycle that it can move
    pulse_core_reset(4);
    wait_cycles(300);

    // Register reset alone in mid-traffic: an access is abandoned, requests are ignored
    reg_write(REG_WD_LIMIT, 16'h0456);
    @(negedge reg_clk);
    reg_we = 1;
    reg_addr = REG_WD_LIMIT;
    reg_wdata = 16'h0789;
    reg_req = 1;
    @(negedge reg_clk);
    reg_monitor_on = 0;
    reg_rst_n = 0;
    @(negedge reg_clk);
    reg_req = 0;
    repeat (2) @(negedge reg_clk);
    reg_we = 0;
    reg_addr = REG_ID;
    reg_req = 1;
    for (int k = 0; k < 6; k++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        bench.fail("reg_ack is high while the register port reset is active");
      end
    end
    reg_req = 0;
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_monitor_on = 1;
    previous_ack = 0;

    // The request rises in the first reg_clk cycle after the reset ends.
    reg_access(0, REG_ID, 0, data, 400, 0);
    if (data != ID_VALUE) begin
      bench.fail($sformatf("ID reads %08h in the first access after the register reset", data));
    end
    reg_read(REG_WD_LIMIT, data);
    if (data[15:0] != 16'h0456 && data[15:0] != 16'h0789) begin
      bench.fail($sformatf("WD_LIMIT reads %08h after an abandoned write", data));
    end
    bench.wd_limit = data[15:0];
    wait_cycles(300);

    // Register reset while reg_ack is high for a read whose request has fallen, and while a
    // read's reg_ack is about to rise, the fall stepped over the phases of reg_clk
    begin
      int ack_at_fall = 0;
      int ack_rose = 0;
      int trials = 0;
      for (int after_ps = 100; after_ps < 6000; after_ps += 250) begin
        reg_reset_trial(0, after_ps, ack_at_fall, ack_rose);
        trials += 1;
      end
      $display("bench: register reset after a finished read, %0d trials, reg_ack high at the fall in %0d", trials, ack_at_fall);
      if (ack_at_fall == 0) begin
        bench.fail("reg_ack was low at every fall of the register port reset that was meant to find it high");
      end
      ack_at_fall = 0;
      ack_rose = 0;
      trials = 0;
      for (int after_ps = 100; after_ps < 28000; after_ps += 500) begin
        reg_reset_trial(1, after_ps, ack_at_fall, ack_rose);
        trials += 1;
      end
      $display("bench: register reset during a read, %0d trials, reg_ack high at the fall in %0d, rising at the first edge after it in %0d",
               trials, ack_at_fall, ack_rose);
      if (ack_rose == 0) begin
        bench.fail($sformatf("reg_ack rose at the first edge after the fall in none of %0d register resets during a read, so no fall met the rise of reg_ack",
                             trials));
      end
    end
    wait_cycles(100);

    // Core reset at phases of the clk cycle, with four uops offered in every cycle from
    // the fall to the end of the reset
    bench.workload_mode = 1;
    bench.fail_on = 0;
    bench.flush_on = 0;
    bench.quiet_verdicts = 1;
    bench.stall_offer_rate = 0;
    bench.reset_offers = 1;
    for (int k = 0; k < 6; k++) begin
      int sixteenths [6] = '{1, 3, 6, 10, 13, 15};
      wait_cycles(120);
      pulse_core_reset_at(5, (clk_high_ps + clk_low_ps) * sixteenths[k] / 16);
      wait_ready();
    end
    bench.reset_offers = 0;
    bench.workload_mode = 0;
    bench.defaults();
    bench.fail_on = 1;
    bench.flush_on = 1;
    wait_cycles(200);

    // Both resets together
    fork
      pulse_core_reset(10);
      begin
        @(negedge reg_clk);
        reg_monitor_on = 0;
        reg_rst_n = 0;
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1;
        repeat (2) @(negedge reg_clk);
        reg_monitor_on = 1;
        previous_ack = 0;
      end
    join
    wait_ready();
    reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE);
    reg_expect(REG_WD_LIMIT, 32'h0000_ffff, WD_LIMIT_RESET);
    wait_cycles(300);
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  function automatic bit [31:0] reset_value(bit [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return 1;
      REG_WD_LIMIT: return WD_LIMIT_RESET;
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] field_mask(bit [7:0] address);
    if (address == REG_CONTROL) begin
      return 32'h1;
    end
    if (address == REG_WD_LIMIT || (address >= REG_COUNT && address < REG_COUNT + 32)) begin
      return 32'hffff;
    end
    return 32'hffff_ffff;
  endfunction

  // Replays of every kind on one thread
  task automatic count_traffic(int thread, int tag);
    tb_uop load;
    tb_uop store;
    tb_uop user [3];
    longint start = bench.cycle + 3;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_EARLY);
    bench.plan(load, 2, VERDICT_LATE);
    user[0] = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    user[1] = bench.make(thread, PORT_ALU1, user[0], null, 1, 0, start);
    store = bench.make(thread, PORT_STA, null, null, 1, 0, start);
    bench.plan(store, 1, VERDICT_EARLY);
    bench.plan(store, 2, VERDICT_LATE);
    wait_done(user[1]);
    wait_done(store);
    wait_idle();
    start = bench.cycle + 3;
    load = bench.make(thread, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, tag);
    user[0] = bench.make(thread, PORT_ALU0, load, null, 1, 0, start);
    user[1] = bench.make(thread, PORT_ALU1, user[0], null, 1, 0, start);
    user[2] = bench.make(thread, PORT_STA, user[1], null, 1, 0, start);
    bench.schedule_fill(start + 40, tag);
    wait_done(user[2]);
    wait_idle();
  endtask

  // WD_STATUS as held in some cycle from low to high: the trip count counts one in the
  // cycle in which dispatch opens again, and bit 16 clears in the same cycle. Bit 16 may
  // show a trip from the cycle in which the count reached the limit or from the next one.
  function automatic bit status_held(bit [31:0] value, longint low, longint high);
    for (longint c = low; c <= high; c++) begin
      int reopened = 0;
      int tripped_sure = 0;
      int tripped_maybe = 0;
      foreach (bench.wd_reopen_times[k]) begin
        if (bench.wd_reopen_times[k] <= c) begin
          reopened += 1;
        end
      end
      foreach (bench.wd_trip_times[k]) begin
        if (bench.wd_trip_times[k] <= c - 2) begin
          tripped_sure += 1;
        end
        if (bench.wd_trip_times[k] <= c) begin
          tripped_maybe += 1;
        end
      end
      if (value[31:17] == 0 && value[15:0] == reopened[15:0]
          && (value[16] ? tripped_maybe > reopened : tripped_sure <= reopened)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Four loads of both threads miss the L1 on their first passes and trip the watchdog.
  task automatic miss_episode(int failures);
    tb_uop load [4];
    longint start = bench.cycle + 3;
    for (int k = 0; k < 4; k++) begin
      load[k] = bench.make(k % 2, PORT_LOAD, null, null, 1, 0, start);
      for (int pass = 1; pass <= failures; pass++) begin
        bench.plan(load[k], pass, VERDICT_EARLY);
      end
    end
    for (int k = 0; k < 4; k++) begin
      wait_done(load[k]);
    end
    wait_idle();
  endtask

  // WD_STATUS read back to back while the watchdog trips and reopens with limits of 1 to 4.
  // Each read must give a value that the register held at a clk edge during the access,
  // and a later read never an earlier value.
  task automatic status_across_reopenings();
    bit [31:0] data;
    bit [31:0] previous;
    int first_trips = bench.wd_trips;
    int reads = 0;
    int spanning = 0;
    bit done;
    reg_read(REG_WD_STATUS, previous);
    for (int limit = 1; limit <= 4; limit++) begin
      reg_write(REG_WD_LIMIT, limit);
      done = 0;
      fork
        begin
          for (int episode = 0; episode < 3; episode++) begin
            miss_episode(6 + 2 * episode);
          end
          done = 1;
        end
        while (!done && !bench.finished) begin
          longint low;
          longint high;
          reg_read(REG_WD_STATUS, data);
          low = access_first_edge - 1;
          high = access_last_edge + 1;
          reads += 1;
          foreach (bench.wd_reopen_times[k]) begin
            if (bench.wd_reopen_times[k] > low && bench.wd_reopen_times[k] <= high) begin
              spanning += 1;
            end
          end
          if ({data[15:0], data[16]} < {previous[15:0], previous[16]}) begin
            bench.fail($sformatf("WD_STATUS reads %08h in the access of cycles %0d to %0d, after %08h in the access before it",
                                 data, low + 1, high - 1, previous));
          end else if (!status_held(data, low, high)) begin
            bench.fail($sformatf("WD_STATUS reads %08h in the access of cycles %0d to %0d, a value it held at no clk edge of the access (trips in %s, dispatch opened in %s, the read before gave %08h)",
                                 data, low + 1, high - 1, recent_times(bench.wd_trip_times, low), recent_times(bench.wd_reopen_times, low),
                                 previous));
          end
          previous = data;
        end
      join
    end
    $display("bench: WD_STATUS read %0d times over %0d watchdog trips, %0d reads spanning the cycle in which dispatch opened",
             reads, bench.wd_trips - first_trips, spanning);
    if (spanning == 0) begin
      bench.fail("no read of WD_STATUS spanned a cycle in which dispatch opened after a watchdog trip");
    end
    reg_write(REG_WD_LIMIT, WD_LIMIT_RESET);
  endtask

  // The last few times of a list from a cycle on, for messages
  function automatic string recent_times(longint times [$], longint from);
    string line = "";
    foreach (times[k]) begin
      if (times[k] >= from - 100 && times[k] <= from + 100) begin
        line = {line, line == "" ? "" : " ", $sformatf("%0d", times[k])};
      end
    end
    return line == "" ? "none nearby" : line;
  endfunction

  task automatic test_regs();
    bit [31:0] limit_patterns [4] = '{32'h0000_a5a5, 32'h0000_5a5a, 32'hffff_0001, 32'h0000_0400};
    bit [7:0] read_only [10] = '{8'h00, 8'h03, 8'h30, 8'h31, 8'h32, 8'h33, 8'h04, 8'h0f, 8'h34, 8'hff};
    int occupancy_ports [8] = '{0, 0, 0, 1, 1, 2, 2, 3};
    bit [31:0] data;
    bit [31:0] pattern;
    tb_uop load;
    tb_uop user [$];
    longint start;
    bench.fail_on = 0;

    // Reset values of every index
    for (int address = 0; address < 256; address++) begin
      reg_expect(address, 32'hffff_ffff, reset_value(address));
    end

    // Write and read back
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 32'h1, 0);
    reg_write(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, 32'h1, 1);
    foreach (limit_patterns[k]) begin
      pattern = limit_patterns[k];
      reg_write(REG_WD_LIMIT, pattern);
      reg_expect(REG_WD_LIMIT, 32'hffff, pattern);
    end
    for (int index = 0; index < 32; index++) begin
      reg_write(REG_COUNT + index, 16'h1111 * (index % 15 + 1) ^ index);
    end
    for (int index = 0; index < 32; index++) begin
      reg_expect(REG_COUNT + index, 32'hffff, 16'h1111 * (index % 15 + 1) ^ index);
    end

    // Writes to read-only and unused indices are ignored
    foreach (read_only[k]) begin
      reg_write(read_only[k], 32'hffff_ffff);
      reg_expect(read_only[k], 32'hffff_ffff, reset_value(read_only[k]));
    end

    // Counters follow the issue ports
    clear_counters();
    count_traffic(0, 4);
    count_traffic(1, 8);
    check_quiet_registers();

    // A counter wraps
    reg_write(REG_COUNT + 8 * COUNT_EARLY + 2 * PORT_LOAD + 1, 16'hffff);
    bench.count_model[COUNT_EARLY][PORT_LOAD][1] = 16'hffff;
    start = bench.cycle + 3;
    load = bench.make(1, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_EARLY);
    wait_done(load);
    wait_idle();
    reg_expect(REG_COUNT + 8 * COUNT_EARLY + 2 * PORT_LOAD + 1, 32'hffff, 0);

    // Occupancy while consumers wait on a parked load
    start = bench.cycle + 3;
    load = bench.make(1, PORT_LOAD, null, null, 1, 0, start);
    bench.plan(load, 1, VERDICT_L2MISS, 9);
    user.delete();
    foreach (occupancy_ports[k]) begin
      user.push_back(bench.make(1, occupancy_ports[k], load, null, 1, 0, start + 20));
    end
    wait_cycles(40);
    reg_expect(REG_QUEUE_OCC, 32'hffff_ffff, 32'h0102_0203);
    reg_expect(REG_RQ_OCC_T1, 32'hffff_ffff, 32'h0001_0000);
    reg_expect(REG_RQ_OCC_T0, 32'hffff_ffff, 0);
    bench.schedule_fill(bench.cycle + 2, 9);
    wait_idle();

    // WD_STATUS read across the reopenings of about 30 watchdog trips
    status_across_reopenings();

    // Slots held by three loads that keep failing, with the watchdog off
    reg_write(REG_CONTROL, 0);
    bench.livelock_hold = 1;
    for (int k = 0; k < 3; k++) begin
      load = bench.make(k & 1, PORT_LOAD, null, null, 1, 0, bench.cycle + 3);
      load.livelock = 1;
    end
    wait_cycles(40);
    reg_read(REG_SLOTS, data);
    if ($countones(data[15:0]) != 3 || (data[31:16] & ~data[15:0]) != 0) begin
      bench.fail($sformatf("SLOTS reads %08h with three loads replaying", data));
    end
    bench.livelock_hold = 0;
    wait_idle();
    reg_write(REG_CONTROL, 1);
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // A short random run printed as a directed case (+dump), for the reference model

  task automatic test_fuzz();
    int length = 300;
    void'($value$plusargs("cycles=%d", length));
    bench.defaults();
    bench.early_rate = '{0, 0, 250, 150};
    bench.late_rate = '{0, 0, 100, 80};
    bench.l2_rate = 60;
    bench.fail_on = 1;
    bench.flush_on = 0;
    bench.bubble_rate = 0;
    bench.quiet_verdicts = 1;
    bench.spurious_fill_rate = 0;
    bench.generate_limit = 110;
    bench.traffic_on = 1;
    wait_cycles(length);
    drain_traffic();
    bench.dump($sformatf("end %0d", bench.dump_cycle()));
  endtask

  // ---------------------------------------------------------------------------
  // Random mixes

  task automatic test_random();
    bench.defaults();
    reg_write(REG_WD_LIMIT, 48);
    clear_counters();
    bench.fail_on = 1;
    bench.flush_on = 1;
    bench.traffic_on = 1;
    bench.spurious_fill_rate = 5;
    bench.livelock_rate = 30;
    for (int phase = 0; phase < 8; phase++) begin
      case ((phase + seed) % 4)
        0: begin
          bench.early_rate = '{0, 0, 100, 60};
          bench.late_rate = '{0, 0, 40, 30};
          bench.l2_rate = 30;
          bench.flush_rate = 60;
        end
        1: begin
          bench.early_rate = '{0, 0, 250, 150};
          bench.late_rate = '{0, 0, 100, 80};
          bench.l2_rate = 60;
          bench.flush_rate = 20;
        end
        2: begin
          bench.early_rate = '{0, 0, 60, 30};
          bench.late_rate = '{0, 0, 20, 20};
          bench.l2_rate = 150;
          bench.flush_rate = 150;
        end
        default: begin
          bench.early_rate = '{0, 0, 150, 100};
          bench.late_rate = '{0, 0, 50, 50};
          bench.l2_rate = 40;
          bench.flush_rate = 80;
        end
      endcase
      bench.livelock_hold = phase % 3 == 2;
      wait_cycles(1500);
    end
    bench.livelock_hold = 0;
    drain_traffic();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    bench = new();
    bench.cycle = -1;
    bench.cycle_limit = 400000;
    rst_n = 0;
    reg_rst_n = 0;
    bench.core_fall_at = 0;
    bench.core_rise_at = 8;
    bench.core_held = 1;
    bench.core_fall_timed = 0;
    bench.reset_offers = 0;
    bench.model_on = 0;
    bench.dispatch_on = 1;
    bench.traffic_on = 0;
    bench.workload_mode = 0;
    bench.cases_mode = 0;
    bench.flush_on = 0;
    bench.fail_on = 0;
    bench.livelock_hold = 0;
    bench.thread_turn = 0;
    bench.next_serial = 1;
    bench.moved_total = 0;
    bench.issued_total = 0;
    bench.window_start = -1;
    bench.window_end = -1;
    bench.window_moved = 0;
    bench.window_issued = 0;
    bench.window_stall = 0;
    bench.window_stall_at = -1;
    reg_monitor_on = 0;
    previous_ack = 0;
    previous_rdata = 0;
    disp_valid = 0;
    disp_uop = 0;
    flush_valid = 0;
    flush_thread = 0;
    flush_rob = 0;
    chk_ld_early = 0;
    chk_ld_late = 0;
    chk_ld_l2miss = 0;
    chk_ld_fill = 0;
    chk_sta_early = 0;
    chk_sta_late = 0;
    ldwb_valid = 0;
    ldwb_tag = 0;
    fill_valid = 0;
    fill_tag = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    bench.defaults();
    bench.clear_model();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    bench.trace_on = $test$plusargs("trace");
    bench.dump_on = $test$plusargs("dump");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench.random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 17) ^ longint'(seed);
    for (int k = 0; k < 8; k++) begin
      void'(bench.rand32());
    end
    $display("bench: test %s seed %0d clk %0d ps", test_name, seed, clk_high_ps + clk_low_ps);

    // Both resets low from the start; the register reset lifts first.
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (2) @(negedge reg_clk);
    reg_monitor_on = 1;
    @(posedge clk);
    while (bench.cycle < bench.core_rise_at + 2) begin
      @(posedge clk);
    end
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "chains": test_chains();
      "replay": test_replay();
      "park": test_park();
      "flush": test_flush();
      "watchdog": test_watchdog();
      "resets": test_resets();
      "regs": test_regs();
      "random": test_random();
      "fuzz": test_fuzz();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    if (!bench.finished) begin
      $display("bench: %0d cycles, %0d uops moved, %0d passes issued", bench.cycle, bench.moved_total, bench.issued_total);
      $display("bench: epoch worlds in %0d checked cycles, %0d cut, %0d write-backs inferred", bench.world_checks,
               bench.world_prunes, bench.sure_write_backs);
      $display("bench: %0d replay decisions allowed to park or replay", bench.open_park_decisions);
      $display("FIGURE cycles %0d", bench.cycle);
      bench.finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Time limit for a hung run
  initial begin
    #(2_000_000);
    bench.fail("time limit reached");
  end

endmodule
