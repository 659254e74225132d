// Rosebud-RS scheduler block

module rosebud
  import rosebud_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic [3:0]    disp_valid,
  input  logic [415:0]  disp_uop,
  output logic [3:0]    disp_ready,
  input  logic          flush_valid,
  input  logic          flush_thread,
  input  logic [7:0]    flush_rob,
  output logic [3:0]    iss_valid,
  output logic [367:0]  iss_uop,
  output logic [3:0]    iss_replay,
  input  logic          chk_ld_early,
  input  logic          chk_ld_late,
  input  logic          chk_ld_l2miss,
  input  logic [4:0]    chk_ld_fill,
  input  logic          chk_sta_early,
  input  logic          chk_sta_late,
  input  logic [1:0]    ldwb_valid,
  input  logic [15:0]   ldwb_tag,
  input  logic          fill_valid,
  input  logic [4:0]    fill_tag,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  localparam int N = QUEUE_ENTRIES;
  localparam int QUEUES = THREADS * PORTS;

  // Core reset
  logic reset_synced;
  logic core_reset;

  rosebud_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_synced)
  );

  assign core_reset = !reset_synced;

  // The flow stitches the scan chains into the netlist
  assign scan_out = '0;

  // Flush and epochs
  flush_t             flush;
  logic [THREADS-1:0] thread_dispatched;
  logic [1:0]         thread_epoch [THREADS];
  logic [QUEUES-1:0]  park_write;
  logic [1:0]         park_epoch [QUEUES];
  logic [QUEUES-1:0]  consumed;
  logic [1:0]         consumed_epoch [QUEUES];
  logic               check_thread;
  logic [1:0]         check_epoch;
  rob_t               check_rob;
  logic               check_covered;
  logic               epoch_hold;

  rosebud_flush_epoch u_flush_epoch (
    .clk               (clk),
    .core_reset        (core_reset),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .flush_rob         (flush_rob),
    .flush             (flush),
    .thread_dispatched (thread_dispatched),
    .thread_epoch      (thread_epoch),
    .park_write        (park_write),
    .park_epoch        (park_epoch),
    .consumed          (consumed),
    .consumed_epoch    (consumed_epoch),
    .check_thread      (check_thread),
    .check_epoch       (check_epoch),
    .check_rob         (check_rob),
    .check_covered     (check_covered),
    .hold              (epoch_hold)
  );

  // Buses and load slots
  bus_t [PORTS-1:0] port_buses;
  bus_t [BUSES-1:0] buses;
  mask_t            failed_slots;
  mask_t            late_only_slots;
  mask_t            cleared_slots;
  mask_t            held_slots;
  mask_t            failed_state;
  logic             slot_available;
  logic [3:0]       slot_free_index;
  logic             slot_allocate [PORTS];
  mask_t            early_failed_slots [PORTS];
  mask_t            late_failed_slots [PORTS];
  mask_t            shadow_freed_slots [PORTS];
  mask_t            mux_freed_slots [PORTS];
  mask_t            unfailed_slots [PORTS];
  mask_t            late_only_set [PORTS];
  mask_t            parking_slots [PORTS];

  rosebud_wakeup u_wakeup (
    .clk          (clk),
    .core_reset   (core_reset),
    .ldwb_valid   (ldwb_valid),
    .ldwb_tag     (ldwb_tag),
    .port_buses   (port_buses),
    .failed_slots (failed_slots),
    .buses        (buses)
  );

  rosebud_load_slots u_load_slots (
    .clk             (clk),
    .core_reset      (core_reset),
    .allocate        (slot_allocate[LOAD_PORT]),
    .early_failed    (early_failed_slots[LOAD_PORT]),
    .late_failed     (late_failed_slots[LOAD_PORT]),
    .late_only_set   (late_only_set[0] | late_only_set[1] | late_only_set[2] | late_only_set[3]),
    .unfailed        (unfailed_slots[LOAD_PORT]),
    .freed           (shadow_freed_slots[LOAD_PORT] | mux_freed_slots[LOAD_PORT]),
    .available       (slot_available),
    .free_index      (slot_free_index),
    .failed_slots    (failed_slots),
    .late_only_slots (late_only_slots),
    .cleared_slots   (cleared_slots),
    .held_slots      (held_slots),
    .failed_state    (failed_state)
  );

  // Dispatch and ready table
  logic [3:0]               claim_valid;
  tag_t                     claim_tag [4];
  tag_t                     lookup_tag [2*PORTS+2];
  logic                     lookup_ready [2*PORTS+2];
  mask_t                    lookup_mask [2*PORTS+2];
  tag_t                     dispatch_lookup_tag [2*PORTS];
  tag_t                     head_lookup_tag [2];
  logic                     dispatch_lookup_ready [2*PORTS];
  mask_t                    dispatch_lookup_mask [2*PORTS];
  logic                     head_lookup_ready [2];
  mask_t                    head_lookup_mask [2];
  logic [PORTS-1:0]         write_valid;
  uop_info_t                write_info [PORTS];
  tag_t                     write_src1 [PORTS];
  tag_t                     write_src2 [PORTS];
  logic                     write_src1_ready [PORTS];
  logic                     write_src2_ready [PORTS];
  mask_t                    write_src1_mask [PORTS];
  mask_t                    write_src2_mask [PORTS];
  logic [PAYLOAD_WIDTH-1:0] write_payload [PORTS];
  logic [PORTS-1:0]         release_allocate;
  logic [4:0]               release_word [PORTS];
  logic [WORDS-1:0]         freed_words [PORTS];
  logic [PORTS-1:0]         head_taken;
  logic [4:0]               queue_occupancy [PORTS];
  logic [4:0]               queue_occupancy_next [PORTS];
  logic                     dispatch_busy;
  logic                     watchdog_closed;

  rosebud_dispatch #(.N(N)) u_dispatch (
    .clk                  (clk),
    .core_reset           (core_reset),
    .disp_valid           (disp_valid),
    .disp_uop             (disp_uop),
    .disp_ready           (disp_ready),
    .flush                (flush),
    .buses                (buses),
    .failed_slots         (failed_slots),
    .cleared_slots        (cleared_slots),
    .dispatch_closed      (watchdog_closed || epoch_hold),
    .head_taken           (head_taken),
    .queue_occupancy_next (queue_occupancy_next),
    .claim_valid          (claim_valid),
    .claim_tag            (claim_tag),
    .lookup_tag           (dispatch_lookup_tag),
    .lookup_ready         (dispatch_lookup_ready),
    .lookup_mask          (dispatch_lookup_mask),
    .write_valid          (write_valid),
    .write_info           (write_info),
    .write_src1           (write_src1),
    .write_src2           (write_src2),
    .write_src1_ready     (write_src1_ready),
    .write_src2_ready     (write_src2_ready),
    .write_src1_mask      (write_src1_mask),
    .write_src2_mask      (write_src2_mask),
    .write_payload        (write_payload),
    .release_allocate     (release_allocate),
    .release_word         (release_word),
    .freed_words          (freed_words),
    .thread_dispatched    (thread_dispatched),
    .busy                 (dispatch_busy)
  );

  always_comb begin
    for (int s = 0; s < 2*PORTS; s++) begin
      lookup_tag[s] = dispatch_lookup_tag[s];
      dispatch_lookup_ready[s] = lookup_ready[s];
      dispatch_lookup_mask[s] = lookup_mask[s];
    end
    for (int s = 0; s < 2; s++) begin
      lookup_tag[2*PORTS+s] = head_lookup_tag[s];
      head_lookup_ready[s] = lookup_ready[2*PORTS+s];
      head_lookup_mask[s] = lookup_mask[2*PORTS+s];
    end
  end

  rosebud_ready_table #(.LOOKUPS(2*PORTS+2)) u_ready_table (
    .clk           (clk),
    .core_reset    (core_reset),
    .buses         (buses),
    .failed_slots  (failed_slots),
    .cleared_slots (cleared_slots),
    .claim_valid   (claim_valid),
    .claim_tag     (claim_tag),
    .lookup_tag    (lookup_tag),
    .lookup_ready  (lookup_ready),
    .lookup_mask   (lookup_mask)
  );

  // Replay control state common to all ports
  logic                     watchdog_active;
  logic                     watchdog_release;
  logic                     watchdog_draining;
  logic [THREADS-1:0]       park_active;
  rob_t                     oldest_parked_rob [THREADS];
  logic [THREADS-1:0]       release_thread;
  logic [4:0]               verdict_fill [PORTS];
  logic                     fill_seen;
  logic                     load_parked [PORTS];
  logic                     load_parked_thread [PORTS];
  rob_t                     load_parked_rob [PORTS];
  logic [4:0]               load_parked_fill [PORTS];

  // Parking state seen by this cycle's decisions. An L2-miss park in this cycle already
  // counts, and a release in this cycle ends the thread's parking.
  logic [THREADS-1:0]       parking;
  rob_t                     parking_oldest [THREADS];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic parked_now;
      parked_now = load_parked[LOAD_PORT] && load_parked_thread[LOAD_PORT] == 1'(t);
      parking[t] = (park_active[t] && !release_thread[t]) || parked_now;
      parking_oldest[t] = oldest_parked_rob[t];
      if (parked_now && !(park_active[t] && !release_thread[t] && younger(load_parked_rob[LOAD_PORT], oldest_parked_rob[t]))) begin
        parking_oldest[t] = load_parked_rob[LOAD_PORT];
      end
    end
  end

  // Replay queue heads, indexed by PORTS * thread + port
  logic [QUEUES-1:0]        read_request;
  logic [QUEUES-1:0]        read_grant;
  logic [QUEUES-1:0]        loading;
  tag_t                     load_src [QUEUES][2];
  logic [1:0]               load_epoch [QUEUES];
  rob_t                     load_rob [QUEUES];
  logic [QUEUES-1:0]        head_request;
  uop_info_t                head_info [QUEUES];
  logic [PAYLOAD_WIDTH-1:0] head_payload [QUEUES];
  logic [QUEUES-1:0]        head_take;
  logic [6:0]               replay_occupancy [QUEUES];
  logic [127:0]             park_word [PORTS];

  // Per-port pipeline
  logic [PORTS-1:0]  queue_candidate;
  logic [PORTS-1:0]  port_busy;
  logic [PORTS-1:0]  shadow_busy;
  pass_kind_t        issue_kind [PORTS];
  logic [PORTS-1:0]  issue_thread;
  logic              port_park_write [PORTS][THREADS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                     stall;
    uop_info_t                queue_info;
    logic                     queue_killed;
    logic [WORDS-1:0]         queue_freed_words;
    logic [WORDS-1:0]         mux_freed_words;
    logic [WORDS-1:0]         shadow_freed_words;
    logic                     late_claim;
    logic                     late_park;
    uop_info_t                late_info;
    logic                     early_claim;
    logic                     early_park;
    uop_info_t                early_info;
    logic                     claim_valid_s;
    pass_kind_t               claim_kind;
    logic                     claim_park;
    logic                     claim_from_queue;
    logic                     claim_from_head;
    uop_info_t                claim_info;
    logic [THREADS-1:0]       take_head;
    logic                     record_valid;
    uop_info_t                record_info;
    mask_t                    record_marked_by;
    logic                     record_marked_late;
    logic                     record_park_marked;
    logic [THREADS-1:0]       park_write_port;
    uop_info_t                port_head_info [THREADS];
    logic [PAYLOAD_WIDTH-1:0] port_head_payload [THREADS];
    logic                     chk_early;
    logic                     chk_late;
    logic                     chk_l2miss;
    logic [4:0]               chk_fill;

    assign port_head_info[0] = head_info[p];
    assign port_head_info[1] = head_info[PORTS + p];
    assign port_head_payload[0] = head_payload[p];
    assign port_head_payload[1] = head_payload[PORTS + p];

    rosebud_issue_queue #(.N(N)) u_queue (
      .clk              (clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .flush            (flush),
      .buses            (buses),
      .failed_slots     (failed_slots),
      .cleared_slots    (cleared_slots),
      .write_valid      (write_valid[p]),
      .write_info       (write_info[p]),
      .write_src1       (write_src1[p]),
      .write_src2       (write_src2[p]),
      .write_src1_ready (write_src1_ready[p]),
      .write_src2_ready (write_src2_ready[p]),
      .write_src1_mask  (write_src1_mask[p]),
      .write_src2_mask  (write_src2_mask[p]),
      .stall            (stall),
      .has_candidate    (queue_candidate[p]),
      .selected_info    (queue_info),
      .selected_killed  (queue_killed),
      .occupancy        (queue_occupancy[p]),
      .occupancy_next   (queue_occupancy_next[p]),
      .freed_words      (queue_freed_words)
    );

    rosebud_slot_claim #(.PORT(p)) u_claim (
      .clk              (clk),
      .core_reset       (core_reset),
      .late_claim       (late_claim),
      .late_park        (late_park),
      .late_info        (late_info),
      .early_claim      (early_claim),
      .early_park       (early_park),
      .early_info       (early_info),
      .thread_epoch     (thread_epoch),
      .head_request     ({head_request[PORTS + p], head_request[p]}),
      .head_info        (port_head_info),
      .queue_candidate  (queue_candidate[p]),
      .slot_available   (slot_available),
      .slot_free_index  (slot_free_index),
      .stall            (stall),
      .take_head        (take_head),
      .slot_allocate    (slot_allocate[p]),
      .claim_valid      (claim_valid_s),
      .claim_kind       (claim_kind),
      .claim_park       (claim_park),
      .claim_from_queue (claim_from_queue),
      .claim_from_head  (claim_from_head),
      .claim_info       (claim_info)
    );

    assign head_take[p] = take_head[0];
    assign head_take[PORTS + p] = take_head[1];
    assign head_taken[p] = |take_head;

    rosebud_issue_mux #(.PORT(p)) u_mux (
      .clk                (clk),
      .core_reset         (core_reset),
      .flush              (flush),
      .failed_slots       (failed_slots),
      .cleared_slots      (cleared_slots),
      .late_only_slots    (late_only_slots),
      .parked_slots       (parking_slots[LOAD_PORT]),
      .claim_valid        (claim_valid_s),
      .claim_kind         (claim_kind),
      .claim_park         (claim_park),
      .claim_from_queue   (claim_from_queue),
      .claim_from_head    (claim_from_head),
      .claim_info         (claim_info),
      .queue_info         (queue_info),
      .queue_killed       (queue_killed),
      .head_payload       (port_head_payload),
      .release_allocate   (release_allocate[p]),
      .release_word       (release_word[p]),
      .dispatch_write     (write_valid[p]),
      .dispatch_word      (write_info[p].word),
      .dispatch_payload   (write_payload[p]),
      .port_bus           (port_buses[p]),
      .record_valid       (record_valid),
      .record_info        (record_info),
      .record_marked_by   (record_marked_by),
      .record_marked_late (record_marked_late),
      .record_park_marked (record_park_marked),
      .iss_valid          (iss_valid[p]),
      .iss_uop            (iss_uop[PAYLOAD_WIDTH*p +: PAYLOAD_WIDTH]),
      .iss_replay         (iss_replay[p]),
      .issue_thread       (issue_thread[p]),
      .issue_kind         (issue_kind[p]),
      .park_write         (park_write_port),
      .park_word          (park_word[p]),
      .freed_words        (mux_freed_words),
      .freed_slots        (mux_freed_slots[p]),
      .unfailed_slots     (unfailed_slots[p]),
      .busy               (port_busy[p])
    );

    if (p == LOAD_PORT) begin : g_load_checks
      assign chk_early = chk_ld_early;
      assign chk_late = chk_ld_late;
      assign chk_l2miss = chk_ld_l2miss;
      assign chk_fill = chk_ld_fill;
    end else if (p == STORE_PORT) begin : g_store_checks
      assign chk_early = chk_sta_early;
      assign chk_late = chk_sta_late;
      assign chk_l2miss = 1'b0;
      assign chk_fill = '0;
    end else begin : g_no_checks
      assign chk_early = 1'b0;
      assign chk_late = 1'b0;
      assign chk_l2miss = 1'b0;
      assign chk_fill = '0;
    end

    rosebud_shadow #(.PORT(p)) u_shadow (
      .clk                (clk),
      .core_reset         (core_reset),
      .scan_en            (scan_en),
      .chk_early          (chk_early),
      .chk_late           (chk_late),
      .chk_l2miss         (chk_l2miss),
      .chk_fill           (chk_fill),
      .flush              (flush),
      .failed_slots       (failed_slots),
      .late_only_slots    (late_only_slots),
      .cleared_slots      (cleared_slots),
      .parked_slots       (parking_slots[LOAD_PORT]),
      .record_valid       (record_valid),
      .record_info        (record_info),
      .record_marked_by   (record_marked_by),
      .record_marked_late (record_marked_late),
      .record_park_marked (record_park_marked),
      .watchdog_active    (watchdog_active),
      .park_active        (parking),
      .oldest_parked_rob  (parking_oldest),
      .verdict_fill       (verdict_fill[p]),
      .fill_seen          (fill_seen),
      .early_claim        (early_claim),
      .early_park         (early_park),
      .early_info         (early_info),
      .late_claim         (late_claim),
      .late_park          (late_park),
      .late_info          (late_info),
      .early_failed_slots (early_failed_slots[p]),
      .late_failed_slots  (late_failed_slots[p]),
      .freed_slots        (shadow_freed_slots[p]),
      .late_only_set      (late_only_set[p]),
      .parking_slots      (parking_slots[p]),
      .freed_words        (shadow_freed_words),
      .load_parked        (load_parked[p]),
      .load_parked_thread (load_parked_thread[p]),
      .load_parked_rob    (load_parked_rob[p]),
      .load_parked_fill   (load_parked_fill[p]),
      .busy               (shadow_busy[p])
    );

    assign freed_words[p] = queue_freed_words | mux_freed_words | shadow_freed_words;

    for (genvar t = 0; t < THREADS; t++) begin : g_thread
      assign port_park_write[p][t] = park_write_port[t];
    end
  end

  // Replay queues
  for (genvar t = 0; t < THREADS; t++) begin : g_replay_thread
    for (genvar p = 0; p < PORTS; p++) begin : g_replay_port
      localparam int Q = PORTS * t + p;

      assign park_write[Q] = port_park_write[p][t];
      assign park_epoch[Q] = park_word[p][PARK_EPOCH +: 2];

      rosebud_replay_queue #(.THREAD(1'(t))) u_replay (
        .clk             (clk),
        .core_reset      (core_reset),
        .flush           (flush),
        .buses           (buses),
        .failed_slots    (failed_slots),
        .cleared_slots   (cleared_slots),
        .park_write      (park_write[Q]),
        .park_word       (park_word[p]),
        .read_request    (read_request[Q]),
        .read_grant      (read_grant[Q]),
        .loading         (loading[Q]),
        .load_src        (load_src[Q]),
        .load_epoch      (load_epoch[Q]),
        .load_rob        (load_rob[Q]),
        .load_covered    (check_covered),
        .lookup_ready    (head_lookup_ready),
        .lookup_mask     (head_lookup_mask),
        .release_queue   (release_thread[t]),
        .drain           (watchdog_draining),
        .parking         (park_active[t] || watchdog_active),
        .head_request    (head_request[Q]),
        .head_info       (head_info[Q]),
        .head_payload    (head_payload[Q]),
        .take            (head_take[Q]),
        .consumed        (consumed[Q]),
        .consumed_epoch  (consumed_epoch[Q]),
        .occupancy       (replay_occupancy[Q])
      );
    end
  end

  rosebud_release u_release (
    .clk                (clk),
    .core_reset         (core_reset),
    .fill_valid         (fill_valid),
    .fill_tag           (fill_tag),
    .verdict_fill       (verdict_fill[LOAD_PORT]),
    .fill_seen          (fill_seen),
    .load_parked        (load_parked[LOAD_PORT]),
    .load_parked_thread (load_parked_thread[LOAD_PORT]),
    .load_parked_rob    (load_parked_rob[LOAD_PORT]),
    .load_parked_fill   (load_parked_fill[LOAD_PORT]),
    .flush              (flush),
    .watchdog_release   (watchdog_release),
    .park_active        (park_active),
    .oldest_parked_rob  (oldest_parked_rob),
    .release_thread     (release_thread),
    .read_request       (read_request),
    .read_grant         (read_grant),
    .loading            (loading),
    .load_src           (load_src),
    .load_epoch         (load_epoch),
    .load_rob           (load_rob),
    .lookup_tag         (head_lookup_tag),
    .check_thread       (check_thread),
    .check_epoch        (check_epoch),
    .check_rob          (check_rob)
  );

  // Watchdog
  logic        watchdog_enable;
  logic [15:0] watchdog_limit;
  logic        watchdog_trip;
  logic        replay_empty;

  always_comb begin
    replay_empty = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      replay_empty = replay_empty && replay_occupancy[q] == '0;
    end
  end

  rosebud_watchdog u_watchdog (
    .clk          (clk),
    .core_reset   (core_reset),
    .enable       (watchdog_enable),
    .limit        (watchdog_limit),
    .issue_valid  (iss_valid),
    .issue_replay (iss_replay),
    .candidates   (|queue_candidate),
    .in_flight    (dispatch_busy || (|port_busy) || (|shadow_busy)),
    .replay_empty (replay_empty),
    .active       (watchdog_active),
    .closed       (watchdog_closed),
    .release_all  (watchdog_release),
    .draining     (watchdog_draining),
    .trip         (watchdog_trip)
  );

  // Register port and register file
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [31:0] count_increment;
  logic [19:0] queue_occupancy_bits;
  logic [55:0] replay_occupancy_bits;

  always_comb begin
    count_increment = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < THREADS; t++) begin
        logic issued;
        issued = iss_valid[p] && issue_thread[p] == 1'(t);
        count_increment[0*8 + 2*p + t] = issued && issue_kind[p] == PASS_EARLY;
        count_increment[1*8 + 2*p + t] = issued && issue_kind[p] == PASS_LATE;
        count_increment[2*8 + 2*p + t] = port_park_write[p][t];
        count_increment[3*8 + 2*p + t] = issued && issue_kind[p] == PASS_RELEASED;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      queue_occupancy_bits[5*p +: 5] = queue_occupancy[p];
    end
    for (int q = 0; q < QUEUES; q++) begin
      replay_occupancy_bits[7*q +: 7] = replay_occupancy[q];
    end
  end

  rosebud_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_reset   (core_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  rosebud_regs u_regs (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .access_rdata           (access_rdata),
    .count_increment        (count_increment),
    .watchdog_trip          (watchdog_trip),
    .watchdog_active        (watchdog_active),
    .queue_occupancy        (queue_occupancy_bits),
    .replay_queue_occupancy (replay_occupancy_bits),
    .slots_held             (held_slots),
    .slots_failed           (failed_state),
    .watchdog_enable        (watchdog_enable),
    .watchdog_limit         (watchdog_limit)
  );

endmodule
