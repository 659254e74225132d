// A late replay wins the port's issue slot over an early replay, which wins over a
// replay-queue head, which wins over the queue select. The two heads take turns when both
// are ready. The winner becomes the next content of the R register.

module rosebud_slot_claim
  import rosebud_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  core_reset,

  input  logic                  late_claim,
  input  logic                  late_park,
  input  uop_info_t             late_info,
  input  logic                  early_claim,
  input  logic                  early_park,
  input  uop_info_t             early_info,
  input  logic                  late_carried,
  input  mask_t                 late_carried_by,
  input  logic                  late_carried_park,
  input  logic                  early_carried,
  input  mask_t                 early_carried_by,
  input  logic                  early_carried_park,
  input  logic                  replay_stale,
  input  epoch_t                thread_epoch [THREADS],
  input  logic [THREADS-1:0]    head_request,
  input  uop_info_t             head_info [THREADS],
  input  logic                  queue_candidate,
  input  logic                  slot_available,
  input  logic [3:0]            slot_free_index,
  input  mask_t                 failed_slots,
  input  mask_t                 late_kind_slots,
  input  mask_t                 parked_slots,

  output logic                  stall,
  output logic [THREADS-1:0]    take_head,
  output logic                  slot_allocate,

  output logic                  claim_valid,
  output pass_kind_t            claim_kind,
  output logic                  claim_park,
  output logic                  claim_from_queue,
  output logic                  claim_from_head,
  output uop_info_t             claim_info,
  output epoch_t                claim_stamp,
  output logic                  claim_carried,
  output logic                  claim_marked,
  output mask_t                 claim_marked_by,
  output logic                  claim_marked_late,
  output logic                  claim_park_marked
);

  logic take_late;
  logic take_early;
  logic take_select;
  logic head_turn;
  logic [THREADS-1:0] head_eligible;
  logic head_any;
  logic head_thread;
  logic needs_slot;

  // Load port heads need a new load slot
  assign needs_slot = (PORT == LOAD_PORT);
  assign head_eligible = (needs_slot && !slot_available) ? '0 : head_request;
  assign head_any = |head_eligible;

  always_comb begin
    if (head_eligible == 2'b11) begin
      head_thread = head_turn;
    end else begin
      head_thread = head_eligible[1];
    end
  end

  // The replay claims come from registered records, so they stall the select early
  assign stall = late_claim || early_claim || head_any || (needs_slot && !slot_available);

  assign take_late = late_claim;
  assign take_early = early_claim && !late_claim;
  assign take_head[0] = head_any && !late_claim && !early_claim && !head_thread;
  assign take_head[1] = head_any && !late_claim && !early_claim && head_thread;
  assign take_select = queue_candidate && !stall;
  assign slot_allocate = needs_slot && (take_select || (|take_head));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_turn <= 1'b0;
    end else if (|take_head) begin
      head_turn <= !take_head[1];
    end
  end

  // Next content of the R register
  always_comb begin
    claim_valid = take_late || take_early || (|take_head) || take_select;
    claim_kind = PASS_FIRST;
    claim_park = 1'b0;
    claim_from_queue = 1'b0;
    claim_from_head = 1'b0;
    claim_info = '0;
    if (take_late) begin
      claim_kind = PASS_LATE;
      claim_park = late_park;
      claim_info = late_info;
    end else if (take_early) begin
      claim_kind = PASS_EARLY;
      claim_park = early_park;
      claim_info = early_info;
    end else if (|take_head) begin
      claim_kind = PASS_RELEASED;
      claim_from_head = 1'b1;
      claim_info = head_info[head_thread];
      claim_info.slot = needs_slot ? slot_free_index : '0;
    end else begin
      claim_from_queue = 1'b1;
      claim_info.slot = needs_slot ? slot_free_index : '0;
    end
  end

  // Marks the next pass of a replay starts with: those carried from the pass before, and a
  // failed slot in its masks now. A second failed slot would carry a mark, and it lands on
  // this pass with the carried one. A head claims only with both sources ready and a park
  // ends a carried mark, so a head starts unmarked.
  mask_t replay_hit;
  logic  replay_carried;
  mask_t replay_carried_by;
  logic  replay_carried_park;

  mask_t late_hit;
  mask_t early_hit;

  assign late_hit = late_info.mask & failed_slots;
  assign early_hit = early_info.mask & failed_slots;
  assign replay_hit = take_late ? late_hit : (take_early ? early_hit : '0);
  assign replay_carried = late_claim ? late_carried : early_carried;
  assign replay_carried_by = late_claim ? late_carried_by : early_carried_by;
  assign replay_carried_park = late_claim ? late_carried_park : early_carried_park;

  always_comb begin
    claim_carried = 1'b0;
    claim_marked_by = replay_hit;
    claim_park_marked = |(replay_hit & parked_slots);
    if (take_late || take_early) begin
      claim_carried = replay_carried || several(replay_hit);
      claim_marked_by = replay_hit | replay_carried_by;
      claim_park_marked = claim_park_marked || replay_carried_park;
    end
  end

  // A replay whose source reads not ready in the ready table is marked early
  assign claim_marked = claim_carried || (|replay_hit) || ((take_late || take_early) && replay_stale);
  assign claim_marked_late = claim_carried || (|(replay_hit & late_kind_slots));

  // Epoch stamp of a park
  logic replay_thread;

  assign replay_thread = late_claim ? late_info.thread : early_info.thread;
  assign claim_stamp = thread_epoch[replay_thread];

endmodule
