// Load slots and the speculation state of their mask bits

module rosebud_load_slots
  import rosebud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  input  logic        allocate,
  input  mask_t       early_failed,
  input  mask_t       late_failed,
  input  mask_t       late_only_set,
  input  mask_t       unfailed,
  input  mask_t       freed,

  output logic        available,
  output logic [3:0]  free_index,
  output mask_t       failed_slots,
  output mask_t       late_only_slots,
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

  // Failure takes effect in the cycle of the decision
  assign failed_slots = failed | early_failed | late_failed;
  assign late_only_slots = failed_late | deferred | late_failed;
  assign cleared_slots = freed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
      resting <= '0;
      failed <= '0;
      failed_late <= '0;
      deferred <= '0;
    end else begin
      held <= (held & ~freed) | allocated;
      resting <= freed;
      failed <= (failed | early_failed | late_failed) & ~unfailed & ~freed;
      failed_late <= (failed_late | late_failed) & ~unfailed & ~freed;
      deferred <= (deferred | late_only_set) & ~freed;
    end
  end

  assign held_slots = held;
  assign failed_state = failed;

endmodule
