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
  epoch_t             thread_epoch [THREADS];
  logic [THREADS-1:0] thread_parked;
  logic [QUEUES-1:0]  written;
  epoch_t             written_epoch [QUEUES];
  logic [QUEUES-1:0]  written_back;
  logic [QUEUES-1:0]  head_present;
  logic [QUEUES-1:0]  consumed;
  epoch_t             consumed_epoch [QUEUES];
  logic               check_thread [PORTS];
  epoch_t             check_stamp [PORTS];
  rob_t               check_rob [PORTS];
  logic               check_covered [PORTS];
  logic               epoch_hold;

  rosebud_flush_epoch u_flush_epoch (
    .clk                     (clk),
    .core_reset              (core_reset),
    .flush_valid             (flush_valid),
    .flush_thread            (flush_thread),
    .flush_rob               (flush_rob),
    .flush                   (flush),
    .thread_dispatched       (thread_dispatched),
    .thread_epoch            (thread_epoch),
    .thread_parked           (thread_parked),
    .park_write              (written),
    .park_epoch              (written_epoch),
    .head_present            (head_present),
    .consumed                (consumed),
    .consumed_epoch          (consumed_epoch),
    .check_thread            (check_thread),
    .check_stamp             (check_stamp),
    .check_rob               (check_rob),
    .check_covered           (check_covered),
    .hold                    (epoch_hold)
  );

  // Buses and load slots
  bus_t [PORTS-1:0] port_buses;
  bus_t [BUSES-1:0] buses;
  mask_t            failed_slots;
  mask_t            failing_slots;
  mask_t            late_kind_slots;
  mask_t            late_only_state;
  mask_t            cleared_slots;
  mask_t            held_slots;
  mask_t            failed_state;
  logic             slot_available;
  logic [3:0]       slot_free_index;
  logic             slot_allocate [PORTS];
  mask_t            early_failed_slots [PORTS];
  mask_t            late_failed_slots [PORTS];
  mask_t            early_marked_slots [PORTS];
  mask_t            late_marked_slots [PORTS];
  mask_t            shadow_freed_slots [PORTS];
  mask_t            shadow_flushed_slots [PORTS];
  mask_t            flushed_slots;
  mask_t            mux_freed_slots [PORTS];
  mask_t            unfailed_slots [PORTS];
  mask_t            late_only_set [PORTS];
  mask_t            parking_slots [PORTS];
  mask_t            parked_kept_slots [PORTS];

  // Writeback tags that the load port's shadow lets through after their passes' late checks
  logic [1:0]  writeback_valid [PORTS];
  logic [15:0] writeback_tag [PORTS];

  rosebud_wakeup u_wakeup (
    .clk          (clk),
    .core_reset   (core_reset),
    .ldwb_valid   (writeback_valid[LOAD_PORT]),
    .ldwb_tag     (writeback_tag[LOAD_PORT]),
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
    .early_marked    (early_marked_slots[LOAD_PORT]),
    .late_marked     (late_marked_slots[LOAD_PORT]),
    .late_only_set   (late_only_set[0] | late_only_set[1] | late_only_set[2] | late_only_set[3]),
    .unfailed        (unfailed_slots[LOAD_PORT]),
    .freed           (shadow_freed_slots[LOAD_PORT] | mux_freed_slots[LOAD_PORT]),
    .available       (slot_available),
    .free_index      (slot_free_index),
    .failed_slots    (failed_slots),
    .failing_slots   (failing_slots),
    .late_kind_slots (late_kind_slots),
    .late_only_state (late_only_state),
    .cleared_slots   (cleared_slots),
    .held_slots      (held_slots),
    .failed_state    (failed_state)
  );

  // Slots that a flush frees in this cycle. A flushed load's own verdict still fails its
  // slot now, and the readers of the ready table leave those slots out.
  assign flushed_slots = shadow_flushed_slots[LOAD_PORT] | mux_freed_slots[LOAD_PORT];

  // Dispatch and ready table
  logic [3:0]               claim_valid;
  tag_t                     claim_tag [4];
  tag_t                     lookup_tag [4*PORTS];
  logic                     lookup_ready [4*PORTS];
  mask_t                    lookup_mask [4*PORTS];
  tag_t                     dispatch_lookup_tag [2*PORTS];
  tag_t                     head_lookup_tag [2*PORTS];
  logic                     dispatch_lookup_ready [2*PORTS];
  mask_t                    dispatch_lookup_mask [2*PORTS];
  logic                     head_lookup_ready [2*PORTS];
  mask_t                    head_lookup_mask [2*PORTS];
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
  logic [4:0]               held_before_select [PORTS];
  logic [PORTS-1:0]         selecting;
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
    .flushed_slots        (flushed_slots),
    .cleared_slots        (cleared_slots),
    .dispatch_closed      (watchdog_closed || epoch_hold),
    .head_taken           (head_taken),
    .held_before_select   (held_before_select),
    .selecting            (selecting),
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
    .thread_dispatched    (thread_dispatched)
  );

  always_comb begin
    for (int s = 0; s < 2*PORTS; s++) begin
      lookup_tag[s] = dispatch_lookup_tag[s];
      dispatch_lookup_ready[s] = lookup_ready[s];
      dispatch_lookup_mask[s] = lookup_mask[s];
    end
    for (int s = 0; s < 2*PORTS; s++) begin
      lookup_tag[2*PORTS+s] = head_lookup_tag[s];
      head_lookup_ready[s] = lookup_ready[2*PORTS+s];
      head_lookup_mask[s] = lookup_mask[2*PORTS+s];
    end
  end

  tag_t                     check_tag [2*PORTS];
  logic                     check_ready [2*PORTS];

  rosebud_ready_table #(.LOOKUPS(4*PORTS)) u_ready_table (
    .clk           (clk),
    .core_reset    (core_reset),
    .buses         (buses),
    .failed_slots  (failed_slots),
    .flushed_slots (flushed_slots),
    .cleared_slots (cleared_slots),
    .claim_valid   (claim_valid),
    .claim_tag     (claim_tag),
    .lookup_tag    (lookup_tag),
    .lookup_ready  (lookup_ready),
    .lookup_mask   (lookup_mask),
    .check_tag     (check_tag),
    .check_ready   (check_ready)
  );

  // Replay control state common to all ports
  logic                     watchdog_active;
  logic                     watchdog_release;
  logic [THREADS-1:0]       park_active;
  logic [THREADS-1:0]       release_thread;
  logic [4:0]               verdict_fill [PORTS];
  logic                     fill_seen;
  logic                     fill_now_valid;
  logic [4:0]               fill_now_tag;
  logic                     load_parked [PORTS];
  logic                     load_parking [PORTS];
  logic                     load_parked_thread [PORTS];
  rob_t                     load_parked_rob [PORTS];
  logic [4:0]               load_parked_fill [PORTS];

  logic [QUEUES-1:0]        queue_released;
  logic [6:0]               replay_occupancy [QUEUES];
  logic [QUEUES-1:0]        queue_unreleased;
  logic [QUEUES-1:0]        queue_empty;
  logic                     l2_releasable;
  logic                     l2_parked;

  // An L2-miss load that parks into a released queue is released in turn and does not make
  // its thread park, unless the watchdog holds every park
  assign l2_releasable = !watchdog_active && queue_released[PORTS*load_parked_thread[LOAD_PORT] + LOAD_PORT];
  assign l2_parked = load_parked[LOAD_PORT] && !l2_releasable;

  // Parking state seen by this cycle's decisions. An L2-miss park in this cycle already
  // counts for the parking period. A thread without an oldest parked load after this cycle's
  // releases and parks releases its other parks at once.
  logic [THREADS-1:0]       queues_empty;
  logic [THREADS-1:0]       period_held;
  rob_t                     period_rob [THREADS];
  logic [THREADS-1:0]       parked_now;
  logic [THREADS-1:0]       oldest_held;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      queues_empty[t] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        queues_empty[t] = queues_empty[t] && replay_occupancy[PORTS*t + p] == '0;
      end
      parked_now[t] = load_parking[LOAD_PORT] && load_parked_thread[LOAD_PORT] == 1'(t);
      oldest_held[t] = (park_active[t] && !release_thread[t]) || (l2_parked && load_parked_thread[LOAD_PORT] == 1'(t));
    end
  end

  // Replay queue heads, indexed by PORTS * thread + port
  logic [QUEUES-1:0]        lookup_request;
  logic [QUEUES-1:0]        lookup_urgent;
  logic [QUEUES-1:0]        lookup_grant;
  parked_t                  head [QUEUES];
  logic [QUEUES-1:0]        park_decide;
  logic [QUEUES-1:0]        reread;
  logic [QUEUES-1:0]        last_park_write;
  parked_t                  last_park [PORTS];
  logic [QUEUES-1:0]        head_request;
  uop_info_t                head_info [QUEUES];
  logic [PAYLOAD_WIDTH-1:0] head_payload [QUEUES];
  logic [QUEUES-1:0]        head_take;
  logic [127:0]             park_word [PORTS];

  // Per-port pipeline
  logic [PORTS-1:0]  queue_candidate;
  logic [PORTS-1:0]  port_starved;
  logic [PORTS-1:0]  port_busy;
  logic [PORTS-1:0]  claim_pass;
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
    logic                     late_carried;
    mask_t                    late_carried_by;
    logic                     late_carried_park;
    logic                     early_carried;
    mask_t                    early_carried_by;
    logic                     early_carried_park;
    logic [15:0]              early_sources;
    logic [15:0]              late_sources;
    logic [15:0]              replay_sources;
    logic                     replay_stale;
    logic                     claim_valid_s;
    pass_kind_t               claim_kind;
    logic                     claim_park;
    logic                     claim_from_queue;
    logic                     claim_from_head;
    uop_info_t                claim_info;
    epoch_t                   claim_stamp;
    logic                     claim_carried;
    logic                     record_carried;
    logic                     record_carried_park;
    logic                     claim_marked;
    mask_t                    claim_marked_by;
    logic                     claim_marked_late;
    logic                     claim_park_marked;
    logic [THREADS-1:0]       take_head;
    logic                     record_valid;
    uop_info_t                record_info;
    logic                     record_marked;
    mask_t                    record_marked_by;
    logic                     record_marked_late;
    logic                     record_park_marked;
    logic [THREADS-1:0]       park_write_port;
    logic [THREADS-1:0]       reread_port;
    logic [THREADS-1:0]       last_park_write_port;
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
      .held_before_select (held_before_select[p]),
      .selecting        (selecting[p]),
      .freed_words      (queue_freed_words)
    );

    // Sources of the replay claim in the ready table
    assign replay_sources = late_claim ? late_sources : early_sources;
    assign check_tag[2*p] = replay_sources[7:0];
    assign check_tag[2*p+1] = replay_sources[15:8];
    assign replay_stale = late_claim ? ((late_info.src1_wait && !check_ready[2*p]) || (late_info.src2_wait && !check_ready[2*p+1]))
                                     : ((early_info.src1_wait && !check_ready[2*p]) || (early_info.src2_wait && !check_ready[2*p+1]));

    rosebud_slot_claim #(.PORT(p)) u_claim (
      .clk              (clk),
      .core_reset       (core_reset),
      .late_claim       (late_claim),
      .late_park        (late_park),
      .late_info        (late_info),
      .early_claim      (early_claim),
      .early_park       (early_park),
      .early_info       (early_info),
      .late_carried       (late_carried),
      .late_carried_by    (late_carried_by),
      .late_carried_park  (late_carried_park),
      .early_carried      (early_carried),
      .early_carried_by   (early_carried_by),
      .early_carried_park (early_carried_park),
      .replay_stale     (replay_stale),
      .thread_epoch            (thread_epoch),
      .head_request     ({head_request[PORTS + p], head_request[p]}),
      .head_info        (port_head_info),
      .queue_candidate  (queue_candidate[p]),
      .slot_available   (slot_available),
      .slot_free_index  (slot_free_index),
      .failed_slots     (failed_slots),
      .late_kind_slots  (late_kind_slots),
      .parked_slots     (parking_slots[LOAD_PORT]),
      .stall            (stall),
      .take_head        (take_head),
      .slot_allocate    (slot_allocate[p]),
      .claim_valid      (claim_valid_s),
      .claim_kind       (claim_kind),
      .claim_park       (claim_park),
      .claim_from_queue (claim_from_queue),
      .claim_from_head  (claim_from_head),
      .claim_info       (claim_info),
      .claim_stamp      (claim_stamp),
      .claim_carried    (claim_carried),
      .claim_marked     (claim_marked),
      .claim_marked_by  (claim_marked_by),
      .claim_marked_late (claim_marked_late),
      .claim_park_marked (claim_park_marked)
    );

    // A replay or head takes the slot while the select could take a queue entry
    assign port_starved[p] = queue_candidate[p] && stall && (p != LOAD_PORT || slot_available);

    assign head_take[p] = take_head[0];
    assign head_take[PORTS + p] = take_head[1];
    assign head_taken[p] = |take_head;
    assign claim_pass[p] = claim_valid_s && !claim_park;

    for (genvar t = 0; t < THREADS; t++) begin : g_park_decide
      assign park_decide[PORTS*t + p] = claim_valid_s && claim_park && claim_info.thread == 1'(t);
      assign reread[PORTS*t + p] = reread_port[t];
      assign last_park_write[PORTS*t + p] = last_park_write_port[t];
    end

    rosebud_issue_mux #(.PORT(p)) u_mux (
      .clk                (clk),
      .core_reset         (core_reset),
      .flush              (flush),
      .flush_valid        (flush_valid),
      .flush_thread       (flush_thread),
      .flush_rob          (flush_rob),
      .failed_slots       (failed_slots),
      .failing_slots      (failing_slots),
      .cleared_slots      (cleared_slots),
      .late_kind_slots    (late_kind_slots),
      .parked_slots       (parking_slots[LOAD_PORT]),
      .claim_valid        (claim_valid_s),
      .claim_kind         (claim_kind),
      .claim_park         (claim_park),
      .claim_from_queue   (claim_from_queue),
      .claim_from_head    (claim_from_head),
      .claim_info         (claim_info),
      .claim_stamp        (claim_stamp),
      .claim_carried      (claim_carried),
      .claim_marked       (claim_marked),
      .claim_marked_by    (claim_marked_by),
      .claim_marked_late  (claim_marked_late),
      .claim_park_marked  (claim_park_marked),
      .queue_info         (queue_info),
      .queue_killed       (queue_killed),
      .head_payload       (port_head_payload),
      .reread             (reread_port),
      .release_allocate   (release_allocate[p]),
      .release_word       (release_word[p]),
      .dispatch_write     (write_valid[p]),
      .dispatch_word      (write_info[p].word),
      .dispatch_payload   (write_payload[p]),
      .port_bus           (port_buses[p]),
      .record_valid       (record_valid),
      .record_info        (record_info),
      .record_marked      (record_marked),
      .record_carried     (record_carried),
      .record_carried_park (record_carried_park),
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
      .last_park_write    (last_park_write_port),
      .last_park          (last_park[p]),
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
      .ldwb_valid         (ldwb_valid),
      .ldwb_tag           (ldwb_tag),
      .fill_now_valid     (fill_now_valid),
      .fill_now_tag       (fill_now_tag),
      .flush              (flush),
      .failed_slots       (failed_slots),
      .failing_slots      (failing_slots),
      .late_kind_slots    (late_kind_slots),
      .late_only_state    (late_only_state),
      .cleared_slots      (cleared_slots),
      .parked_slots       (parking_slots[LOAD_PORT]),
      .kept_slots         (parked_kept_slots[LOAD_PORT]),
      .record_valid       (record_valid),
      .record_info        (record_info),
      .record_sources     (iss_uop[PAYLOAD_WIDTH*p + UOP_SRC1 +: 16]),
      .record_marked      (record_marked),
      .record_carried     (record_carried),
      .record_carried_park (record_carried_park),
      .record_marked_by   (record_marked_by),
      .record_marked_late (record_marked_late),
      .record_park_marked (record_park_marked),
      .watchdog_active    (watchdog_active),
      .park_held          (period_held),
      .oldest_parked_rob  (period_rob),
      .parked_now         (parked_now),
      .parked_now_rob     (load_parked_rob[LOAD_PORT]),
      .verdict_fill       (verdict_fill[p]),
      .fill_seen          (fill_seen),
      .early_claim        (early_claim),
      .early_park         (early_park),
      .early_info         (early_info),
      .late_claim         (late_claim),
      .late_park          (late_park),
      .late_info          (late_info),
      .early_sources      (early_sources),
      .late_sources       (late_sources),
      .early_carried      (early_carried),
      .early_carried_by   (early_carried_by),
      .early_carried_park (early_carried_park),
      .late_carried       (late_carried),
      .late_carried_by    (late_carried_by),
      .late_carried_park  (late_carried_park),
      .early_failed_slots (early_failed_slots[p]),
      .late_failed_slots  (late_failed_slots[p]),
      .early_marked_slots (early_marked_slots[p]),
      .late_marked_slots  (late_marked_slots[p]),
      .freed_slots        (shadow_freed_slots[p]),
      .flushed_slots      (shadow_flushed_slots[p]),
      .late_only_set      (late_only_set[p]),
      .parking_slots      (parking_slots[p]),
      .parked_kept_slots  (parked_kept_slots[p]),
      .freed_words        (shadow_freed_words),
      .load_parked        (load_parked[p]),
      .load_parking       (load_parking[p]),
      .load_parked_thread (load_parked_thread[p]),
      .load_parked_rob    (load_parked_rob[p]),
      .load_parked_fill   (load_parked_fill[p]),
      .writeback_valid    (writeback_valid[p]),
      .writeback_tag      (writeback_tag[p]),
      .busy               (shadow_busy[p])
    );

    assign freed_words[p] = queue_freed_words | mux_freed_words | shadow_freed_words;

    for (genvar t = 0; t < THREADS; t++) begin : g_thread
      assign port_park_write[p][t] = park_write_port[t];
    end
  end

  // Replay queues
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_parked[t] = (|park_decide[PORTS*t +: PORTS]) || (|written_back[PORTS*t +: PORTS]);
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_replay_thread
    for (genvar p = 0; p < PORTS; p++) begin : g_replay_port
      localparam int Q = PORTS * t + p;



      rosebud_replay_queue #(.THREAD(1'(t))) u_replay (
        .clk             (clk),
        .core_reset      (core_reset),
        .flush           (flush),
        .buses           (buses),
        .failed_slots    (failed_slots),
        .cleared_slots   (cleared_slots),
        .park_decide     (park_decide[Q]),
        .park_l2         (p == LOAD_PORT && load_parked[LOAD_PORT]),
        .thread_parking  (oldest_held[t]),
        .watchdog_active (watchdog_active),
        .thread_epoch    (thread_epoch[t]),
        .release_queue   (release_thread[t]),
        .released_now    (queue_released[Q]),
        .unreleased      (queue_unreleased[Q]),
        .empty           (queue_empty[Q]),
        .occupancy       (replay_occupancy[Q]),
        .park_write      (port_park_write[p][t]),
        .park_word       (park_word[p]),
        .written         (written[Q]),
        .written_epoch   (written_epoch[Q]),
        .written_back    (written_back[Q]),
        .last_park_valid (last_park_write[Q]),
        .last_park       (last_park[p]),
        .reread          (reread[Q]),
        .head_payload    (head_payload[Q]),
        .lookup_request  (lookup_request[Q]),
        .lookup_urgent   (lookup_urgent[Q]),
        .head            (head[Q]),
        .lookup_grant    (lookup_grant[Q]),
        .lookup_ready    (head_lookup_ready[2*p +: 2]),
        .lookup_mask     (head_lookup_mask[2*p +: 2]),
        .check_covered   (check_covered[p]),
        .head_request    (head_request[Q]),
        .head_info       (head_info[Q]),
        .take            (head_take[Q]),
        .head_present    (head_present[Q]),
        .consumed        (consumed[Q]),
        .consumed_epoch  (consumed_epoch[Q])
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
    .fill_now_valid     (fill_now_valid),
    .fill_now_tag       (fill_now_tag),
    .load_parked        (l2_parked),
    .load_parked_any    (load_parked[LOAD_PORT]),
    .load_parked_thread (load_parked_thread[LOAD_PORT]),
    .load_parked_rob    (load_parked_rob[LOAD_PORT]),
    .load_parked_fill   (load_parked_fill[LOAD_PORT]),
    .flush              (flush),
    .watchdog_release   (watchdog_release),
    .park_active        (park_active),
    .release_thread     (release_thread),
    .queues_empty       (queues_empty),
    .period_held        (period_held),
    .period_rob         (period_rob),
    .lookup_request     (lookup_request),
    .lookup_urgent      (lookup_urgent),
    .head               (head),
    .lookup_grant       (lookup_grant),
    .lookup_tag         (head_lookup_tag),
    .check_thread       (check_thread),
    .check_stamp        (check_stamp),
    .check_rob          (check_rob)
  );

  // Watchdog
  logic        watchdog_enable;
  logic [15:0] watchdog_limit;
  logic        watchdog_trip;
  logic        replay_empty;

  // Queues empty at the end of the cycle
  assign replay_empty = &queue_empty;

  rosebud_watchdog u_watchdog (
    .clk          (clk),
    .core_reset   (core_reset),
    .enable       (watchdog_enable),
    .limit        (watchdog_limit),
    .issue_valid  (iss_valid),
    .issue_replay (iss_replay),
    .port_starved (port_starved),
    .candidates   (|queue_candidate),
    .in_flight    ((|claim_pass) || (|port_busy) || (|shadow_busy)),
    .unreleased   (|queue_unreleased),
    .replay_empty (replay_empty),
    .active       (watchdog_active),
    .closed       (watchdog_closed),
    .release_all  (watchdog_release),
    .trip_counted (watchdog_trip)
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
