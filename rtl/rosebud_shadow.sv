// Every issued pass leaves a record that shifts one stage a cycle beside the execute pipe.
// At stage 4 the registered early verdict and the marks of earlier cycles decide an early
// replay, and at stage 9 the late verdict decides a late replay, a park, or the end of the
// record. A record is marked while a failed load slot is in its mask, and it replays late when
// the mark comes at stage 4 or later, when the slot failed late, or when an early replay
// through the slot lost its issue slot.

module rosebud_shadow
  import rosebud_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  input  logic                chk_early,
  input  logic                chk_late,
  input  logic                chk_l2miss,
  input  logic [4:0]          chk_fill,
  input  logic [1:0]          ldwb_valid,
  input  logic [15:0]         ldwb_tag,
  input  logic                fill_now_valid,
  input  logic [4:0]          fill_now_tag,

  input  flush_t              flush,
  input  mask_t               failed_slots,
  input  mask_t               failing_slots,
  input  mask_t               late_kind_slots,
  input  mask_t               late_only_state,
  input  mask_t               cleared_slots,
  input  mask_t               parked_slots,
  input  mask_t               kept_slots,

  input  logic                record_valid,
  input  uop_info_t           record_info,
  input  logic [15:0]         record_sources,
  input  logic                record_marked,
  input  logic                record_carried,
  input  logic                record_carried_park,
  input  mask_t               record_marked_by,
  input  logic                record_marked_late,
  input  logic                record_park_marked,

  input  logic                watchdog_active,
  input  logic [THREADS-1:0]  park_held,
  input  rob_t                oldest_parked_rob [THREADS],
  input  logic [THREADS-1:0]  parked_now,
  input  rob_t                parked_now_rob,
  output logic [4:0]          verdict_fill,
  input  logic                fill_seen,

  output logic                early_claim,
  output logic                early_park,
  output uop_info_t           early_info,
  output logic                late_claim,
  output logic                late_park,
  output uop_info_t           late_info,
  output logic [15:0]         early_sources,
  output logic [15:0]         late_sources,
  output logic                early_carried,
  output mask_t               early_carried_by,
  output logic                early_carried_park,
  output logic                late_carried,
  output mask_t               late_carried_by,
  output logic                late_carried_park,

  output mask_t               early_failed_slots,
  output mask_t               late_failed_slots,
  output mask_t               early_marked_slots,
  output mask_t               late_marked_slots,
  output mask_t               freed_slots,
  output mask_t               flushed_slots,
  output mask_t               late_only_set,
  output mask_t               parking_slots,
  output mask_t               parked_kept_slots,
  output logic [WORDS-1:0]    freed_words,

  output logic                load_parked,
  output logic                load_parking,
  output logic                load_parked_thread,
  output rob_t                load_parked_rob,
  output logic [4:0]          load_parked_fill,
  output logic [1:0]          writeback_valid,
  output logic [15:0]         writeback_tag,
  output logic                busy
);

  localparam logic CHECKED = (PORT == LOAD_PORT) || (PORT == STORE_PORT);

  // Verdicts registered at the east edge
  logic       early_verdict;
  logic       late_verdict;
  logic       l2miss_verdict;

  if (CHECKED) begin : g_verdicts
    always_ff @(posedge clk) begin
      early_verdict <= chk_early;
      late_verdict <= chk_late || chk_l2miss;
      l2miss_verdict <= chk_l2miss;
      verdict_fill <= chk_fill;
    end
  end else begin : g_no_verdicts
    assign early_verdict = 1'b0;
    assign late_verdict = 1'b0;
    assign l2miss_verdict = 1'b0;
    assign verdict_fill = '0;
  end

  // Stages 1 to 9
  logic       stage_valid [1:LATE_STAGE];
  uop_info_t  stage_info [1:LATE_STAGE];
  logic [15:0] stage_sources [1:LATE_STAGE];
  logic       stage_marked [1:EARLY_STAGE];
  mask_t      stage_marked_by [1:LATE_STAGE];
  logic       stage_marked_late [1:EARLY_STAGE];
  logic       stage_replay_late [EARLY_STAGE+1:LATE_STAGE];
  logic       stage_sent_early [EARLY_STAGE+1:LATE_STAGE];
  logic       stage_carried [1:LATE_STAGE];
  mask_t      stage_carried_by [EARLY_STAGE+1:LATE_STAGE];
  logic       stage_carried_park [1:LATE_STAGE];
  mask_t      carried_hit [EARLY_STAGE:LATE_STAGE];
  logic       stage_park_marked [1:LATE_STAGE];
  logic       stage_parked_hit [1:LATE_STAGE];

  logic       stage_killed [1:LATE_STAGE];
  logic       early_wants;
  mask_t      stage_hit [1:LATE_STAGE];

  always_comb begin
    for (int k = 1; k <= LATE_STAGE; k++) begin
      stage_killed[k] = stage_valid[k] && flush_kills(flush, stage_info[k].thread, stage_info[k].rob);
      stage_hit[k] = stage_info[k].mask & failed_slots;
    end
  end

  // Marked through the slot of a load that parks in this cycle. A record keeps the slots
  // that marked it, and a failure in this cycle marks it now up to and including its early
  // decision, also when that decision sends it to replay, so that it parks at the early
  // claim or, when a late replay takes that slot, at its late claim. After the early
  // decision only a record that is not replaying early is marked now. A parked load that
  // kept its slot for its failure marks every holder, also one whose replay is decided.
  logic stage_open [1:LATE_STAGE];
  logic early_kept;
  logic late_kept;

  always_comb begin
    for (int k = 1; k <= EARLY_STAGE; k++) begin
      stage_open[k] = 1'b1;
    end
    for (int k = EARLY_STAGE + 1; k <= LATE_STAGE; k++) begin
      stage_open[k] = !stage_sent_early[k];
    end
    for (int k = 1; k <= LATE_STAGE; k++) begin
      stage_parked_hit[k] = stage_park_marked[k] || (|(stage_info[k].mask & kept_slots)) || (|(stage_info[k].mask & parked_slots & (stage_marked_by[k] | (stage_open[k] ? failed_slots : '0))));
    end
  end

  // Uops younger than their thread's oldest parked load park, and every uop while the
  // watchdog is active. An L2-miss park in this cycle counts already, and we compare
  // against it apart from the kept oldest, so that both compares start from registers.
  // A record whose replay is decided at its early decision, and that goes round the late
  // loop, keeps the compare with this cycle's L2-miss park and parks at its late claim.
  logic early_now_park;
  logic park_early_uop;
  logic park_late_uop;
  logic stage_now_park [EARLY_STAGE+1:LATE_STAGE];

  always_comb begin
    logic early_thread;
    logic late_thread;
    early_thread = stage_info[EARLY_STAGE].thread;
    late_thread = stage_info[LATE_STAGE].thread;
    early_now_park = parked_now[early_thread] && younger(stage_info[EARLY_STAGE].rob, parked_now_rob);
    park_early_uop = watchdog_active
                  || (park_held[early_thread] && younger(stage_info[EARLY_STAGE].rob, oldest_parked_rob[early_thread]))
                  || early_now_park;
    park_late_uop = watchdog_active
                 || (park_held[late_thread] && younger(stage_info[LATE_STAGE].rob, oldest_parked_rob[late_thread]))
                 || (parked_now[late_thread] && younger(stage_info[LATE_STAGE].rob, parked_now_rob))
                 || stage_now_park[LATE_STAGE];
  end

  // Early decision at stage 4. It sees the marks of stages 1 to 3 only, and a mark in this
  // cycle sends the record round the late loop.
  logic  early_alive;
  mask_t early_marked_by;
  logic  early_marked_late;
  logic  early_taken;
  logic  early_lost;

  assign early_alive = stage_valid[EARLY_STAGE] && !stage_killed[EARLY_STAGE];
  assign early_marked_by = stage_marked_by[EARLY_STAGE];
  assign early_marked_late = stage_marked_late[EARLY_STAGE] || (|(early_marked_by & late_only_state));
  assign early_wants = early_alive && (early_verdict || stage_marked[EARLY_STAGE]);
  assign early_claim = early_wants && !early_marked_late;
  assign early_park = park_early_uop || stage_parked_hit[EARLY_STAGE] || early_kept;
  assign early_info = stage_info[EARLY_STAGE];
  assign early_sources = stage_sources[EARLY_STAGE];
  assign early_taken = early_claim && !late_claim;
  assign early_lost = early_claim && late_claim;

  // Late decision at stage 9. A pass that was sent to replay at its early decision gets no
  // late verdict, and the L2 miss of a marked pass is only a late failure, since its address
  // may be wrong.
  logic late_alive;
  logic late_fail;
  logic late_l2miss;
  logic late_l2park;
  logic late_passes;

  assign late_alive = stage_valid[LATE_STAGE] && !stage_killed[LATE_STAGE];
  assign late_fail = late_verdict && !stage_sent_early[LATE_STAGE];
  assign late_l2miss = (PORT == LOAD_PORT) && l2miss_verdict && !stage_replay_late[LATE_STAGE] && !(|stage_hit[LATE_STAGE]);
  assign late_claim = late_alive && (stage_replay_late[LATE_STAGE] || late_fail || (|stage_hit[LATE_STAGE]));
  assign late_l2park = (late_l2miss && !fill_seen) || late_kept;
  assign late_park = late_l2park || park_late_uop || stage_parked_hit[LATE_STAGE];
  assign late_info = stage_info[LATE_STAGE];
  assign late_sources = stage_sources[LATE_STAGE];

  // A slot that fails while a record is already set to replay (marked, or its replay
  // decided) marks the record's next pass, which then replays through the late loop. Only a
  // failure that starts now counts, since the record was marked when the slot failed before.
  // Of several slots that fail in one cycle, the first marks the record and the others carry.
  // From the early decision on we keep the slots that carried the mark, so that the next
  // pass parks when one of their loads parks.
  logic  carry_now [1:LATE_STAGE];

  always_comb begin
    for (int k = 1; k <= LATE_STAGE; k++) begin
      mask_t failing;
      logic  set;
      failing = stage_info[k].mask & failing_slots;
      if (k < EARLY_STAGE) begin
        set = stage_marked[k];
      end else if (k == EARLY_STAGE) begin
        set = early_wants;
      end else begin
        set = stage_replay_late[k];
      end
      carry_now[k] = (set && failing != '0) || several(failing);
      if (k >= EARLY_STAGE) begin
        carried_hit[k] = carry_now[k] ? failing : '0;
      end
    end
  end

  assign early_carried = stage_carried[EARLY_STAGE] || carry_now[EARLY_STAGE];
  assign early_carried_by = carried_hit[EARLY_STAGE] | (stage_carried[EARLY_STAGE] ? stage_info[EARLY_STAGE].mask : '0);
  // Before the early decision we keep only the flag, and take any load of the masks that
  // parks while a mark is carried.
  assign early_carried_park = stage_carried_park[EARLY_STAGE]
                           || ((stage_carried[EARLY_STAGE] || carry_now[EARLY_STAGE]) && (|(stage_info[EARLY_STAGE].mask & parked_slots)));
  assign late_carried = stage_carried[LATE_STAGE] || carry_now[LATE_STAGE];
  assign late_carried_by = stage_carried_by[LATE_STAGE] | carried_hit[LATE_STAGE];
  assign late_carried_park = stage_carried_park[LATE_STAGE] || (|((stage_carried_by[LATE_STAGE] | carried_hit[LATE_STAGE]) & parked_slots));
  assign late_passes = late_alive && !late_claim;

  // Valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 1; k <= LATE_STAGE; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= record_valid;
      for (int k = 2; k <= LATE_STAGE; k++) begin
        stage_valid[k] <= stage_valid[k-1] && !stage_killed[k-1];
      end
      stage_valid[EARLY_STAGE+1] <= early_alive && !early_taken;
    end
  end

  // Record fields, clocked only when a record moves in
  for (genvar k = 1; k <= LATE_STAGE; k++) begin : g_stage
    logic stage_clk;
    logic moving_in;

    if (k == 1) begin : g_first
      assign moving_in = record_valid;
    end else begin : g_next
      assign moving_in = stage_valid[k-1];
    end

    rosebud_clock_gate u_gate (
      .clk         (clk),
      .enable      (moving_in),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    uop_info_t info_q;

    if (k == 1) begin : g_record
      always_ff @(posedge stage_clk) begin
        info_q <= record_info;
      end
    end else begin : g_previous
      always_ff @(posedge stage_clk) begin
        info_q <= stage_info[k-1];
        info_q.mask <= stage_info[k-1].mask & ~cleared_slots;
      end
    end

    assign stage_info[k] = info_q;

    // Source tags, which a replay claim reads in the ready table
    logic [15:0] sources_q;

    if (k == 1) begin : g_sources_record
      always_ff @(posedge stage_clk) begin
        sources_q <= record_sources;
      end
    end else begin : g_sources_shift
      always_ff @(posedge stage_clk) begin
        sources_q <= stage_sources[k-1];
      end
    end

    assign stage_sources[k] = sources_q;

    // Marked through the slot of a load that parked
    logic park_marked_q;

    if (k == 1) begin : g_park_record
      always_ff @(posedge stage_clk) begin
        park_marked_q <= record_park_marked;
      end
    end else begin : g_park_shift
      always_ff @(posedge stage_clk) begin
        park_marked_q <= stage_parked_hit[k-1];
      end
    end

    assign stage_park_marked[k] = park_marked_q;

    // The slots that marked the record, until its decision. They leave with their bits.
    mask_t marked_by_q;

    if (k == 1) begin : g_marked_by_record
      always_ff @(posedge stage_clk) begin
        marked_by_q <= record_marked_by & ~cleared_slots;
      end
    end else begin : g_marked_by_shift
      always_ff @(posedge stage_clk) begin
        marked_by_q <= (stage_marked_by[k-1] | (stage_open[k-1] ? stage_hit[k-1] : '0)) & ~cleared_slots;
      end
    end

    assign stage_marked_by[k] = marked_by_q;

    // A mark stays, also after its slot is freed
    if (k <= EARLY_STAGE) begin : g_marks
      logic  marked_q;
      logic  marked_late_q;
      logic  carried_q;
      logic  carried_park_q;

      if (k == 1) begin : g_load
        always_ff @(posedge stage_clk) begin
          marked_q <= record_marked;
          marked_late_q <= record_marked_late;
          carried_q <= record_carried;
          carried_park_q <= record_carried_park;
        end
      end else begin : g_shift
        always_ff @(posedge stage_clk) begin
          marked_q <= stage_marked[k-1] || (|stage_hit[k-1]);
          marked_late_q <= stage_marked_late[k-1] || (|(stage_hit[k-1] & late_kind_slots));
          carried_q <= stage_carried[k-1] || carry_now[k-1];
          carried_park_q <= stage_carried_park[k-1] || ((stage_carried[k-1] || carry_now[k-1]) && (|(stage_info[k-1].mask & parked_slots)));
        end
      end

      assign stage_marked[k] = marked_q;
      assign stage_marked_late[k] = marked_late_q;
      assign stage_carried[k] = carried_q;
      assign stage_carried_park[k] = carried_park_q;
    end else begin : g_decided
      logic  replay_late_q;
      logic  sent_early_q;
      logic  carried_q;
      mask_t carried_by_q;
      logic  carried_park_q;

      logic  now_park_q;

      if (k == EARLY_STAGE + 1) begin : g_early
        always_ff @(posedge stage_clk) begin
          replay_late_q <= early_wants || (|stage_hit[k-1]);
          sent_early_q <= early_wants;
          now_park_q <= early_wants && early_now_park;
        end
      end else begin : g_shift
        always_ff @(posedge stage_clk) begin
          replay_late_q <= stage_replay_late[k-1] || (|stage_hit[k-1]);
          sent_early_q <= stage_sent_early[k-1];
          now_park_q <= stage_now_park[k-1];
        end
      end

      if (k == EARLY_STAGE + 1) begin : g_carry_first
        always_ff @(posedge stage_clk) begin
          carried_q <= early_carried;
          carried_by_q <= early_carried_by & ~cleared_slots;
          carried_park_q <= early_carried_park;
        end
      end else begin : g_carry_shift
        always_ff @(posedge stage_clk) begin
          carried_q <= stage_carried[k-1] || carry_now[k-1];
          carried_by_q <= (stage_carried_by[k-1] | carried_hit[k-1]) & ~cleared_slots;
          carried_park_q <= stage_carried_park[k-1] || (|((stage_carried_by[k-1] | carried_hit[k-1]) & parked_slots));
        end
      end

      assign stage_replay_late[k] = replay_late_q;
      assign stage_sent_early[k] = sent_early_q;
      assign stage_now_park[k] = now_park_q;
      assign stage_carried[k] = carried_q;
      assign stage_carried_by[k] = carried_by_q;
      assign stage_carried_park[k] = carried_park_q;
    end
  end

  // Load slot events. A load's own verdict fails its slot in the decision cycle, and we do it
  // without the flush compare to keep it off the select path. A flushed load frees its slot
  // in the same cycle, and only its own younger uops, which the flush removes too, hold the
  // slot's bit. The ready table and dispatch, which a later uop can read it from, leave out
  // the slots that a flush frees. A load sent by a mark fails its slot from the next cycle
  // on, so that marks never run through several loads in one cycle. The failure is late when
  // the load goes round the late loop, and for a mark also when its early replay lost the
  // slot.
  logic own_early_fails;
  logic own_late_fails;
  logic marked_early_fails;
  logic marked_late_fails;
  mask_t early_slot;
  mask_t late_slot;
  mask_t parked_kept;

  assign early_slot = slot_bit(PORT == LOAD_PORT, stage_info[EARLY_STAGE].slot);
  assign late_slot = slot_bit(PORT == LOAD_PORT, stage_info[LATE_STAGE].slot);

  assign own_early_fails = stage_valid[EARLY_STAGE] && early_verdict;
  assign own_late_fails = stage_valid[LATE_STAGE] && late_fail;
  assign marked_early_fails = early_wants && !early_verdict;
  assign marked_late_fails = late_claim && !late_fail && !stage_sent_early[LATE_STAGE];

  assign early_failed_slots = (own_early_fails && !early_marked_late) ? early_slot : '0;
  assign late_failed_slots = ((own_early_fails && early_marked_late) ? early_slot : '0) | (own_late_fails ? late_slot : '0);
  assign early_marked_slots = (marked_early_fails && early_taken) ? early_slot : '0;
  assign late_marked_slots = ((marked_early_fails && !early_taken) ? early_slot : '0) | (marked_late_fails ? late_slot : '0);

  always_comb begin
    freed_slots = '0;
    flushed_slots = '0;
    late_only_set = '0;
    if (early_lost) begin
      late_only_set = (early_marked_by & ~cleared_slots) | early_slot;
    end
    if (PORT == LOAD_PORT) begin
      freed_slots = slot_bit(late_passes, stage_info[LATE_STAGE].slot);
      freed_slots = freed_slots | slot_bit(late_claim && late_park && !marked_late_fails, stage_info[LATE_STAGE].slot);
      freed_slots = freed_slots | slot_bit(early_taken && early_park && !marked_early_fails, stage_info[EARLY_STAGE].slot);
      freed_slots = freed_slots | parked_kept;
      for (int k = 1; k <= LATE_STAGE; k++) begin
        flushed_slots = flushed_slots | slot_bit(stage_killed[k], stage_info[k].slot);
      end
      freed_slots = freed_slots | flushed_slots;
    end
  end

  // Only a load that parks for its own reason marks through its slot in the decision cycle. A
  // load that parks because of such a mark shares that slot's holders, so counting it would
  // only close a loop.
  assign parking_slots = (PORT == LOAD_PORT) ? (slot_bit(late_claim && (late_l2park || park_late_uop), stage_info[LATE_STAGE].slot) | slot_bit(early_taken && (park_early_uop || early_kept), stage_info[EARLY_STAGE].slot) | parked_kept) : '0;

  // A load that a mark sends to park keeps its slot for one cycle. Its failure then marks the
  // holders through a parked load, and the slot is freed in that cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      parked_kept <= '0;
    end else begin
      parked_kept <= ((late_claim && late_park && marked_late_fails) ? late_slot : '0) | ((early_taken && early_park && marked_early_fails) ? early_slot : '0);
    end
  end

  assign parked_kept_slots = parked_kept;

  // Payload words of passed and flushed records
  always_comb begin
    freed_words = word_bit(late_passes, stage_info[LATE_STAGE].word);
    for (int k = 1; k <= LATE_STAGE; k++) begin
      freed_words = freed_words | word_bit(stage_killed[k], stage_info[k].word);
    end
  end

  // Parks decided in this cycle
  // A flush in this cycle removes every uop that the park of a flushed load could make
  // park too, so the other decisions of the cycle take the park without the flush compare.
  // A park on a kept L2 miss comes at the early decision only when the slot has no late claim,
  // so at most one L2-miss park is decided in a cycle.
  logic       early_l2park;
  logic [4:0] kept_fill_now;

  assign early_l2park = early_taken && early_kept;
  assign load_parked = (late_claim && late_l2park) || early_l2park;
  assign load_parking = (stage_valid[LATE_STAGE] && late_l2park) || early_l2park;
  assign load_parked_thread = early_l2park ? stage_info[EARLY_STAGE].thread : stage_info[LATE_STAGE].thread;
  assign load_parked_rob = early_l2park ? stage_info[EARLY_STAGE].rob : stage_info[LATE_STAGE].rob;
  assign load_parked_fill = (early_l2park || late_kept) ? kept_fill_now : verdict_fill;

  // L2 misses kept across an early failure, one for each load slot. A load pass that fails its
  // own early check unmarked starts a watch that reaches its late verdict in I+9, and an L2
  // miss there is kept with the slot. The load's next pass parks on it when it fails a check
  // of its own unmarked, at the early decision or at the late one. A mark of that pass sends
  // it to replay instead, and its decision then drops the kept miss, as does a fill with the
  // tag or the freeing of the slot. An early park whose slot goes to a late replay moves on
  // with the record and parks at its late claim.
  if (PORT == LOAD_PORT) begin : g_kept
    mask_t      kept_valid;
    logic [4:0] kept_fill [SLOTS];
    mask_t      kept_live;
    logic       early_clean;
    logic       watch_valid [EARLY_STAGE+1:LATE_STAGE];
    logic [3:0] watch_slot [EARLY_STAGE+1:LATE_STAGE];
    logic       stage_kept_park [EARLY_STAGE+1:LATE_STAGE];
    logic       late_kept_own;
    logic       keep_now;

    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        kept_live[k] = kept_valid[k] && !(fill_now_valid && fill_now_tag == kept_fill[k]);
      end
    end

    assign early_clean = early_alive && early_verdict && !stage_marked[EARLY_STAGE] && !(|stage_hit[EARLY_STAGE]);
    assign early_kept = early_clean && kept_live[stage_info[EARLY_STAGE].slot];
    assign late_kept_own = late_fail && !l2miss_verdict && !stage_replay_late[LATE_STAGE] && !(|stage_hit[LATE_STAGE])
                        && kept_live[stage_info[LATE_STAGE].slot];
    assign late_kept = late_alive && (late_kept_own || (stage_kept_park[LATE_STAGE] && !(|stage_hit[LATE_STAGE])
                                      && kept_live[stage_info[LATE_STAGE].slot]));
    assign kept_fill_now = early_l2park ? kept_fill[stage_info[EARLY_STAGE].slot] : kept_fill[stage_info[LATE_STAGE].slot];
    assign keep_now = watch_valid[LATE_STAGE] && l2miss_verdict && !fill_seen;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        for (int k = EARLY_STAGE + 1; k <= LATE_STAGE; k++) begin
          watch_valid[k] <= 1'b0;
        end
      end else begin
        watch_valid[EARLY_STAGE+1] <= early_clean && !kept_live[stage_info[EARLY_STAGE].slot];
        for (int k = EARLY_STAGE + 2; k <= LATE_STAGE; k++) begin
          watch_valid[k] <= watch_valid[k-1] && !cleared_slots[watch_slot[k-1]];
        end
      end
    end

    always_ff @(posedge clk) begin
      watch_slot[EARLY_STAGE+1] <= stage_info[EARLY_STAGE].slot;
      stage_kept_park[EARLY_STAGE+1] <= early_kept && early_lost;
      for (int k = EARLY_STAGE + 2; k <= LATE_STAGE; k++) begin
        watch_slot[k] <= watch_slot[k-1];
        stage_kept_park[k] <= stage_kept_park[k-1] && !(|stage_hit[k-1]);
      end
    end

    // The late decision of the watching pass itself, when its early replay lost the slot,
    // must not drop what it keeps, so the keep wins.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        kept_valid <= '0;
      end else begin
        kept_valid <= kept_live & ~cleared_slots
                    & ~slot_bit(early_taken, stage_info[EARLY_STAGE].slot)
                    & ~slot_bit(late_alive, stage_info[LATE_STAGE].slot)
                    | slot_bit(keep_now && !cleared_slots[watch_slot[LATE_STAGE]], watch_slot[LATE_STAGE]);
      end
    end

    always_ff @(posedge clk) begin
      if (keep_now) begin
        kept_fill[watch_slot[LATE_STAGE]] <= verdict_fill;
      end
    end
  end else begin : g_no_kept
    assign early_kept = 1'b0;
    assign late_kept = 1'b0;
    assign kept_fill_now = '0;
  end

  // Load writeback tags. A tag on ldwb_* stays with the load pass that issued four to eight
  // cycles before it, and it goes to its bus only when that pass passes its late decision.
  if (PORT == LOAD_PORT) begin : g_writeback
    logic [1:0]  ldwb_q_valid;
    logic [15:0] ldwb_q_tag;
    logic        wb_kept [EARLY_STAGE+1:LATE_STAGE];
    logic        wb_lane [EARLY_STAGE+1:LATE_STAGE];
    logic        wb_now [EARLY_STAGE+1:LATE_STAGE];
    logic        wb_now_lane [EARLY_STAGE+1:LATE_STAGE];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        ldwb_q_valid <= '0;
      end else begin
        ldwb_q_valid <= ldwb_valid;
      end
    end

    always_ff @(posedge clk) begin
      ldwb_q_tag <= ldwb_tag;
    end

    always_comb begin
      for (int k = EARLY_STAGE + 1; k <= LATE_STAGE; k++) begin
        logic hit0;
        logic hit1;
        logic kept;
        logic lane;
        kept = wb_kept[k];
        lane = wb_lane[k];
        hit0 = ldwb_q_valid[0] && stage_info[k].wb_wake && stage_info[k].dst_valid && stage_info[k].dst == ldwb_q_tag[7:0];
        hit1 = ldwb_q_valid[1] && stage_info[k].wb_wake && stage_info[k].dst_valid && stage_info[k].dst == ldwb_q_tag[15:8];
        wb_now[k] = stage_valid[k] && (kept || hit0 || hit1);
        wb_now_lane[k] = hit1 || (!hit0 && kept && lane);
      end
    end

    always_ff @(posedge clk) begin
      wb_kept[EARLY_STAGE+1] <= 1'b0;
      wb_lane[EARLY_STAGE+1] <= 1'b0;
      for (int k = EARLY_STAGE + 2; k <= LATE_STAGE; k++) begin
        wb_kept[k] <= wb_now[k-1];
        wb_lane[k] <= wb_now_lane[k-1];
      end
    end

    assign writeback_valid = {late_passes && wb_now[LATE_STAGE] && wb_now_lane[LATE_STAGE],
                              late_passes && wb_now[LATE_STAGE] && !wb_now_lane[LATE_STAGE]};
    assign writeback_tag = {2{stage_info[LATE_STAGE].dst}};
  end else begin : g_no_writeback
    assign writeback_valid = '0;
    assign writeback_tag = '0;
  end

  // Records that are still in flight at the end of the cycle. A record at its late
  // decision goes on only as the claim of a new pass, and one that parks at its early
  // decision is gone.
  always_comb begin
    busy = 1'b0;
    for (int k = 1; k < LATE_STAGE; k++) begin
      if (k != EARLY_STAGE) begin
        busy = busy | (stage_valid[k] && !stage_killed[k]);
      end
    end
    busy = busy | (early_alive && !(early_taken && early_park));
  end

endmodule
