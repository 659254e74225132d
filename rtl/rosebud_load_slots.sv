// Load slots and the speculation state of their mask bits

module rosebud_load_slots
  import rosebud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  input  logic        allocate,
  input  mask_t       early_failed,
  input  mask_t       late_failed,
  input  mask_t       early_marked,
  input  mask_t       late_marked,
  input  mask_t       late_only_set,
  input  mask_t       unfailed,
  input  mask_t       freed,

  output logic        available,
  output logic [3:0]  free_index,
  output mask_t       failed_slots,
  output mask_t       failing_slots,
  output mask_t       late_kind_slots,
  output mask_t       late_only_state,
  output mask_t       cleared_slots,
  output mask_t       held_slots,
  output mask_t       failed_state
);

  mask_t held;
  mask_t resting;
  mask_t failed;
  mask_t failed_late;
  mask_t deferred;
  mask_t allocatable;
  mask_t allocated;
  mask_t cleared;
  mask_t marked_landing;

  // A freed slot rests for one cycle, so it is allocated again two cycles after freeing
  assign allocatable = ~held & ~resting;
  assign available = |allocatable;

  always_comb begin
    free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (allocatable[s]) begin
        free_index = 4'(s);
      end
    end
  end

  assign allocated = slot_bit(allocate, free_index);

  // A load's own verdict fails its slot in the cycle of the decision, a mark from the next
  // cycle on. A mark takes the kind of the failure, and an early decision also looks at the
  // slots that are late-only at that time.
  assign failed_slots = failed | early_failed | late_failed;
  assign late_kind_slots = failed_late | late_failed;
  assign late_only_state = failed_late | deferred;

  // Slots whose failure starts in this cycle, for marks that a record already set to replay
  // carries to its next pass
  assign failing_slots = early_failed | late_failed | marked_landing;

  // A freed slot's bit leaves every mask one cycle late. Nothing can fail the slot in that
  // cycle and it is not allocated before the next one, so the late clear is never seen, and
  // it keeps the flush compares of the freeing stages off the mask registers.
  assign cleared_slots = cleared;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
      resting <= '0;
      cleared <= '0;
      marked_landing <= '0;
      failed <= '0;
      failed_late <= '0;
      deferred <= '0;
    end else begin
      held <= (held & ~freed) | allocated;
      resting <= freed;
      cleared <= freed;
      marked_landing <= (early_marked | late_marked) & ~freed;
      failed <= (failed | early_failed | late_failed | early_marked | late_marked) & ~unfailed & ~freed;
      failed_late <= (failed_late | late_failed | late_marked) & ~unfailed & ~freed;
      deferred <= (deferred | late_only_set) & ~freed;
    end
  end

  assign held_slots = held;
  assign failed_state = failed;

endmodule
