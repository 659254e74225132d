// Every issued pass leaves a record that shifts one stage a cycle beside the execute pipe.
// At stage 4 the registered early verdict and the record's marks decide an early replay,
// and at stage 9 the late verdict decides a late replay, a park, or the end of the record.
// A record is marked while a failed load slot is in its mask, and it replays late when that
// slot failed late or an early replay through the slot lost its issue slot.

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

  input  flush_t              flush,
  input  mask_t               failed_slots,
  input  mask_t               late_only_slots,
  input  mask_t               cleared_slots,
  input  mask_t               parked_slots,

  input  logic                record_valid,
  input  uop_info_t           record_info,
  input  mask_t               record_marked_by,
  input  logic                record_marked_late,
  input  logic                record_park_marked,

  input  logic                watchdog_active,
  input  logic [THREADS-1:0]  park_active,
  input  rob_t                oldest_parked_rob [THREADS],
  output logic [4:0]          verdict_fill,
  input  logic                fill_seen,

  output logic                early_claim,
  output logic                early_park,
  output uop_info_t           early_info,
  output logic                late_claim,
  output logic                late_park,
  output uop_info_t           late_info,

  output mask_t               early_failed_slots,
  output mask_t               late_failed_slots,
  output mask_t               freed_slots,
  output mask_t               late_only_set,
  output mask_t               parking_slots,
  output logic [WORDS-1:0]    freed_words,

  output logic                load_parked,
  output logic                load_parked_thread,
  output rob_t                load_parked_rob,
  output logic [4:0]          load_parked_fill,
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
  mask_t      stage_marked_by [1:EARLY_STAGE];
  logic       stage_marked_late [1:EARLY_STAGE];
  logic       stage_replay_late [EARLY_STAGE+1:LATE_STAGE];
  logic       stage_early_failed [EARLY_STAGE+1:LATE_STAGE];
  logic       stage_park_marked [1:LATE_STAGE];
  logic       stage_parked_hit [1:LATE_STAGE];

  logic       stage_killed [1:LATE_STAGE];
  mask_t      stage_hit [1:LATE_STAGE];

  always_comb begin
    for (int k = 1; k <= LATE_STAGE; k++) begin
      stage_killed[k] = stage_valid[k] && flush_kills(flush, stage_info[k].thread, stage_info[k].rob);
      stage_hit[k] = stage_info[k].mask & failed_slots;
      stage_parked_hit[k] = stage_park_marked[k] || (|(stage_info[k].mask & parked_slots));
    end
  end

  // Uops younger than their thread's oldest parked load park, and every uop while the
  // watchdog is active
  logic park_early_uop;
  logic park_late_uop;

  always_comb begin
    logic early_thread;
    logic late_thread;
    early_thread = stage_info[EARLY_STAGE].thread;
    late_thread = stage_info[LATE_STAGE].thread;
    park_early_uop = watchdog_active || (park_active[early_thread] && younger(stage_info[EARLY_STAGE].rob, oldest_parked_rob[early_thread]));
    park_late_uop = watchdog_active || (park_active[late_thread] && younger(stage_info[LATE_STAGE].rob, oldest_parked_rob[late_thread]));
  end

  // Early decision at stage 4
  logic  early_alive;
  logic  early_fail;
  mask_t early_marked_by;
  logic  early_marked_late;
  logic  early_wants;
  logic  early_taken;
  logic  early_lost;

  assign early_alive = stage_valid[EARLY_STAGE] && !stage_killed[EARLY_STAGE];
  assign early_fail = early_alive && early_verdict;
  assign early_marked_by = stage_marked_by[EARLY_STAGE] | stage_hit[EARLY_STAGE];
  assign early_marked_late = stage_marked_late[EARLY_STAGE] || (|(early_marked_by & late_only_slots));
  assign early_wants = early_alive && (early_verdict || (|early_marked_by));
  assign early_claim = early_wants && !early_marked_late;
  assign early_park = park_early_uop || stage_parked_hit[EARLY_STAGE];
  assign early_info = stage_info[EARLY_STAGE];
  assign early_taken = early_claim && !late_claim;
  assign early_lost = early_claim && late_claim;

  // Late decision at stage 9. A pass that failed early gets no late verdict.
  logic late_alive;
  logic late_fail;
  logic late_l2miss;
  logic late_passes;

  assign late_alive = stage_valid[LATE_STAGE] && !stage_killed[LATE_STAGE];
  assign late_fail = late_verdict && !stage_early_failed[LATE_STAGE];
  assign late_l2miss = (PORT == LOAD_PORT) && l2miss_verdict && !stage_early_failed[LATE_STAGE];
  assign late_claim = late_alive && (stage_replay_late[LATE_STAGE] || late_fail || (|stage_hit[LATE_STAGE]));
  assign late_park = (late_l2miss && !fill_seen) || park_late_uop || stage_parked_hit[LATE_STAGE];
  assign late_info = stage_info[LATE_STAGE];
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

    if (k <= EARLY_STAGE) begin : g_marks
      mask_t marked_by_q;
      logic  marked_late_q;

      if (k == 1) begin : g_load
        always_ff @(posedge stage_clk) begin
          marked_by_q <= record_marked_by;
          marked_late_q <= record_marked_late;
        end
      end else begin : g_shift
        always_ff @(posedge stage_clk) begin
          marked_by_q <= stage_marked_by[k-1] | stage_hit[k-1];
          marked_late_q <= stage_marked_late[k-1] || (|(stage_hit[k-1] & late_only_slots));
        end
      end

      assign stage_marked_by[k] = marked_by_q;
      assign stage_marked_late[k] = marked_late_q;
    end else begin : g_decided
      logic replay_late_q;
      logic early_failed_q;

      if (k == EARLY_STAGE + 1) begin : g_early
        always_ff @(posedge stage_clk) begin
          replay_late_q <= early_wants;
          early_failed_q <= early_fail;
        end
      end else begin : g_shift
        always_ff @(posedge stage_clk) begin
          replay_late_q <= stage_replay_late[k-1] || (|stage_hit[k-1]);
          early_failed_q <= stage_early_failed[k-1];
        end
      end

      assign stage_replay_late[k] = replay_late_q;
      assign stage_early_failed[k] = early_failed_q;
    end
  end

  // Load slot events. We fail a slot without the flush compare to keep it off the select
  // path. A flushed load frees its slot in the same cycle, and only its own younger uops,
  // which the flush removes too, can hold the slot's bit.
  logic early_slot_fails;
  logic late_slot_fails;

  assign early_slot_fails = (PORT == LOAD_PORT) && stage_valid[EARLY_STAGE] && early_verdict;
  assign late_slot_fails = (PORT == LOAD_PORT) && stage_valid[LATE_STAGE] && late_fail;
  assign early_failed_slots = slot_bit(early_slot_fails, stage_info[EARLY_STAGE].slot);
  assign late_failed_slots = slot_bit(late_slot_fails, stage_info[LATE_STAGE].slot);

  always_comb begin
    freed_slots = '0;
    late_only_set = '0;
    if (early_lost) begin
      late_only_set = early_marked_by | early_failed_slots;
    end
    if (PORT == LOAD_PORT) begin
      freed_slots = slot_bit(late_passes, stage_info[LATE_STAGE].slot);
      freed_slots = freed_slots | slot_bit(late_claim && late_park, stage_info[LATE_STAGE].slot);
      freed_slots = freed_slots | slot_bit(early_taken && early_park, stage_info[EARLY_STAGE].slot);
      for (int k = 1; k <= LATE_STAGE; k++) begin
        freed_slots = freed_slots | slot_bit(stage_killed[k], stage_info[k].slot);
      end
    end
  end

  // Only a load that parks for its own reason marks through its slot. A load that parks
  // because of such a mark shares that slot's holders, so counting it would only close a loop.
  assign parking_slots = (PORT == LOAD_PORT) ? (slot_bit(late_claim && ((late_l2miss && !fill_seen) || park_late_uop), stage_info[LATE_STAGE].slot) | slot_bit(early_taken && park_early_uop, stage_info[EARLY_STAGE].slot)) : '0;

  // Payload words of passed and flushed records
  always_comb begin
    freed_words = word_bit(late_passes, stage_info[LATE_STAGE].word);
    for (int k = 1; k <= LATE_STAGE; k++) begin
      freed_words = freed_words | word_bit(stage_killed[k], stage_info[k].word);
    end
  end

  // Parks decided in this cycle
  assign load_parked = late_claim && late_l2miss && !fill_seen;
  assign load_parked_thread = stage_info[LATE_STAGE].thread;
  assign load_parked_rob = stage_info[LATE_STAGE].rob;
  assign load_parked_fill = verdict_fill;

  always_comb begin
    busy = 1'b0;
    for (int k = 1; k <= LATE_STAGE; k++) begin
      busy = busy | stage_valid[k];
    end
  end

endmodule
