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
  input  logic [1:0]            thread_epoch [THREADS],
  input  logic [THREADS-1:0]    head_request,
  input  uop_info_t             head_info [THREADS],
  input  logic                  queue_candidate,
  input  logic                  slot_available,
  input  logic [3:0]            slot_free_index,

  output logic                  stall,
  output logic [THREADS-1:0]    take_head,
  output logic                  slot_allocate,

  output logic                  claim_valid,
  output pass_kind_t            claim_kind,
  output logic                  claim_park,
  output logic                  claim_from_queue,
  output logic                  claim_from_head,
  output uop_info_t             claim_info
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
      claim_info.epoch = thread_epoch[late_info.thread];
    end else if (take_early) begin
      claim_kind = PASS_EARLY;
      claim_park = early_park;
      claim_info = early_info;
      claim_info.epoch = thread_epoch[early_info.thread];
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

endmodule
