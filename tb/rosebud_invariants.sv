// Invariants of the design that the equivalence of some surviving mutants rests on

// We bind these checks into the RTL, so they build only with make sim. The sign-off's bench
// runs on netlists too, and its rules keep binds and hierarchical names out of it.

// Core reset
module rosebud_reset_checks (
  input logic clk,
  input logic core_reset
);

  int unsigned pulses;

  // A reset of one edge would leave a ready-table record that the second edge voids
  property reset_spans_two_edges;
    @(posedge clk) $fell(core_reset) |-> $past(core_reset, 2);
  endproperty

  assert property (reset_spans_two_edges)
    else $error("BENCH FAIL invariant: core reset held for a single clock edge");

  always_ff @(posedge clk) begin
    if ($fell(core_reset)) begin
      pulses <= pulses + 1;
    end
  end

  final begin
    if ($test$plusargs("invariant_counts")) begin
      $display("invariant counts: core resets %0d", pulses);
    end
  end

endmodule

// Load slots
module rosebud_load_slot_checks
  import rosebud_pkg::*;
(
  input logic  clk,
  input logic  core_reset,
  input mask_t held,
  input mask_t resting,
  input mask_t failed,
  input mask_t allocated
);

  int unsigned most_held;
  int unsigned reset_edges;

  // At most 13 passes of the load port are between select and late decision, and a park
  // leaves its late-replay slot empty, so no more than 14 slots are held or resting when
  // the lowest free slot is taken.
  assert property (@(posedge clk) disable iff (core_reset) (held[15:14] == '0 && allocated[15:14] == '0))
    else $error("BENCH FAIL invariant: load slot 14 or 15 taken (held %h, resting %h)", held, resting);

  assert property (@(posedge clk) core_reset |=> (held == '0 && resting == '0 && failed == '0))
    else $error("BENCH FAIL invariant: load slot state left after a core-reset edge");

  always_ff @(posedge clk) begin
    if (!core_reset && $countones(held | resting | allocated) > most_held) begin
      most_held <= $countones(held | resting | allocated);
    end
    if (core_reset) begin
      reset_edges <= reset_edges + 1;
    end
  end

  final begin
    if ($test$plusargs("invariant_counts")) begin
      $display("invariant counts: most load slots taken at once %0d, reset edges %0d", most_held, reset_edges);
    end
  end

endmodule

// Issue mux of one port
module rosebud_issue_mux_checks
  import rosebud_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic  clk,
  input logic  core_reset,
  input logic  r_valid,
  input logic  r_park,
  input mask_t r_mask,
  input mask_t parked_slots,
  input logic  m_valid,
  input logic  i_valid,
  input logic  record_valid,
  input logic  record_park_marked
);

  logic        parking_in_r;
  logic        parking_in_m;
  int unsigned parking_seen;

  assert property (@(posedge clk) core_reset |=> !(r_valid || m_valid || i_valid))
    else $error("BENCH FAIL invariant: port %0d holds a pass after a core-reset edge", PORT);

  // A pass whose mask holds the slot of a load that parks in the pass's R cycle is marked
  // through a parked slot by the time it leaves the issue register. Its replay then parks,
  // so the carried-park flag adds nothing to it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      parking_in_r <= 1'b0;
      parking_in_m <= 1'b0;
    end else begin
      parking_in_r <= r_valid && !r_park && (r_mask & parked_slots) != '0;
      parking_in_m <= parking_in_r;
    end
  end

  assert property (@(posedge clk) disable iff (core_reset) (parking_in_m && record_valid) |-> record_park_marked)
    else $error("BENCH FAIL invariant: port %0d pass with a parking slot in its mask leaves the issue register unmarked", PORT);

  always_ff @(posedge clk) begin
    if (!core_reset && parking_in_m && record_valid) begin
      parking_seen <= parking_seen + 1;
    end
  end

  final begin
    if ($test$plusargs("invariant_counts")) begin
      $display("invariant counts: port %0d passes issued with a parking slot in R %0d", PORT, parking_seen);
    end
  end

endmodule

// Replay shadow of one port
module rosebud_shadow_checks
  import rosebud_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic  clk,
  input logic  core_reset,
  input logic  stage_valid [1:LATE_STAGE],
  input logic  late_replay,
  input mask_t late_hit,
  input logic  l2miss_verdict
);

  logic        any_stage;
  int unsigned late_unmarked;

  always_comb begin
    any_stage = 1'b0;
    for (int k = 1; k <= LATE_STAGE; k++) begin
      any_stage = any_stage | stage_valid[k];
    end
  end

  assert property (@(posedge clk) core_reset |=> !any_stage)
    else $error("BENCH FAIL invariant: port %0d shadow holds a record after a core-reset edge", PORT);

  // A slot fails at most ten cycles after its load's pass issued, and a pass that holds the
  // slot's bit decides late at least thirteen cycles after that issue. A record that reaches
  // its late decision unmarked therefore meets no failed slot there.
  assert property (@(posedge clk) disable iff (core_reset) (stage_valid[LATE_STAGE] && !late_replay) |-> late_hit == '0)
    else $error("BENCH FAIL invariant: port %0d record first marked in its late decision cycle (slots %h)", PORT, late_hit);

  always_ff @(posedge clk) begin
    if (!core_reset && stage_valid[LATE_STAGE] && !late_replay && (PORT != LOAD_PORT || l2miss_verdict)) begin
      late_unmarked <= late_unmarked + 1;
    end
  end

  final begin
    if ($test$plusargs("invariant_counts")) begin
      $display("invariant counts: port %0d unmarked records at the late decision %0d%s", PORT, late_unmarked,
               PORT == LOAD_PORT ? " with an L2 miss" : "");
    end
  end

endmodule

// Ready table
module rosebud_ready_table_checks
  import rosebud_pkg::*;
(
  input logic clk,
  input logic core_reset,
  input logic record_valid [4][1:HISTORY_DEPTH]
);

  logic any_record;

  always_comb begin
    any_record = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 1; a <= HISTORY_DEPTH; a++) begin
        any_record = any_record | record_valid[b][a];
      end
    end
  end

  assert property (@(posedge clk) core_reset |=> !any_record)
    else $error("BENCH FAIL invariant: ready-table record left after a core-reset edge");

endmodule

// Issue queue of one port and thread
module rosebud_issue_queue_checks #(
  parameter int N = 12
) (
  input logic         clk,
  input logic         core_reset,
  input logic [N-1:0] valid
);

  assert property (@(posedge clk) core_reset |=> valid == '0)
    else $error("BENCH FAIL invariant: issue queue entry left after a core-reset edge");

endmodule

bind rosebud rosebud_reset_checks u_reset_checks (
  .clk        (clk),
  .core_reset (core_reset)
);

bind rosebud_load_slots rosebud_load_slot_checks u_checks (
  .clk        (clk),
  .core_reset (core_reset),
  .held       (held),
  .resting    (resting),
  .failed     (failed),
  .allocated  (allocated)
);

bind rosebud_issue_mux rosebud_issue_mux_checks #(.PORT(PORT)) u_checks (
  .clk                (clk),
  .core_reset         (core_reset),
  .r_valid            (r_valid),
  .r_park             (r_park),
  .r_mask             (r_info.mask),
  .parked_slots       (parked_slots),
  .m_valid            (m_valid),
  .i_valid            (i_valid),
  .record_valid       (record_valid),
  .record_park_marked (record_park_marked)
);

bind rosebud_shadow rosebud_shadow_checks #(.PORT(PORT)) u_checks (
  .clk            (clk),
  .core_reset     (core_reset),
  .stage_valid    (stage_valid),
  .late_replay    (stage_replay_late[rosebud_pkg::LATE_STAGE]),
  .late_hit       (stage_hit[rosebud_pkg::LATE_STAGE]),
  .l2miss_verdict (l2miss_verdict)
);

bind rosebud_ready_table rosebud_ready_table_checks u_checks (
  .clk          (clk),
  .core_reset   (core_reset),
  .record_valid (record_valid)
);

bind rosebud_issue_queue rosebud_issue_queue_checks #(.N(N)) u_checks (
  .clk        (clk),
  .core_reset (core_reset),
  .valid      (valid)
);
