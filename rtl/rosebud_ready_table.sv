// Buses 4 and 5 set a tag's ready bit at once. Buses 0 to 3 first enter a history of nine
// cycles that keeps each wakeup's mask and a dead bit, set when a slot in the mask fails,
// and a record writes its verdict into the table when it ages out. A lookup takes the
// newest matching record, or else the table bit with an empty mask. The reader applies the
// slots that fail or are freed in the cycle of the lookup, to keep the lookup short.
//
// Nine cycles are enough because a load's slot bit is live from its bus-2 record until its
// late decision eight cycles later, and a mark that sends the load fails the slot one cycle
// after that, in the cycle the record ages out. Every other bit in a record belongs to an
// older load that decides earlier, so an aged-out record has no undecided bit left.

module rosebud_ready_table
  import rosebud_pkg::*;
#(
  parameter int LOOKUPS = 9
) (
  input  logic                clk,
  input  logic                core_reset,

  input  bus_t [BUSES-1:0]    buses,
  input  mask_t               failed_slots,
  input  mask_t               flushed_slots,
  input  mask_t               cleared_slots,

  input  logic [3:0]          claim_valid,
  input  tag_t                claim_tag [4],

  input  tag_t                lookup_tag [LOOKUPS],
  output logic                lookup_ready [LOOKUPS],
  output mask_t               lookup_mask [LOOKUPS],

  input  tag_t                check_tag [2*PORTS],
  output logic                check_ready [2*PORTS]
);

  localparam int RECORD_BUSES = 4;

  logic [255:0] ready;

  logic   record_valid [RECORD_BUSES][1:HISTORY_DEPTH];
  tag_t   record_tag [RECORD_BUSES][1:HISTORY_DEPTH];
  mask_t  record_mask [RECORD_BUSES][1:HISTORY_DEPTH];
  logic   record_dead [RECORD_BUSES][1:HISTORY_DEPTH];

  // A dispatch that names a tag as destination ends every older record of it
  function automatic logic claimed(input tag_t tag);
    logic hit;
    hit = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      hit = hit | (claim_valid[lane] && claim_tag[lane] == tag);
    end
    return hit;
  endfunction

  logic   record_live [RECORD_BUSES][1:HISTORY_DEPTH];
  logic   record_failed [RECORD_BUSES][1:HISTORY_DEPTH];

  always_comb begin
    for (int b = 0; b < RECORD_BUSES; b++) begin
      for (int a = 1; a <= HISTORY_DEPTH; a++) begin
        record_live[b][a] = record_valid[b][a] && !claimed(record_tag[b][a]);
        record_failed[b][a] = record_dead[b][a] || (|(record_mask[b][a] & failed_slots & ~flushed_slots));
      end
    end
  end

  // History shift
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int b = 0; b < RECORD_BUSES; b++) begin
        for (int a = 1; a <= HISTORY_DEPTH; a++) begin
          record_valid[b][a] <= 1'b0;
        end
      end
    end else begin
      for (int b = 0; b < RECORD_BUSES; b++) begin
        record_valid[b][1] <= buses[b].valid && !claimed(buses[b].tag);
        for (int a = 2; a <= HISTORY_DEPTH; a++) begin
          record_valid[b][a] <= record_live[b][a-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < RECORD_BUSES; b++) begin
      record_tag[b][1] <= buses[b].tag;
      record_mask[b][1] <= buses[b].mask & ~cleared_slots;
      record_dead[b][1] <= 1'b0;
      for (int a = 2; a <= HISTORY_DEPTH; a++) begin
        record_tag[b][a] <= record_tag[b][a-1];
        record_mask[b][a] <= record_mask[b][a-1] & ~cleared_slots;
        record_dead[b][a] <= record_failed[b][a-1];
      end
    end
  end

  // Table writes, in rising priority: aged-out records, writeback buses, dispatch claims
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= '0;
    end else begin
      for (int b = 0; b < RECORD_BUSES; b++) begin
        if (record_live[b][HISTORY_DEPTH]) begin
          ready[record_tag[b][HISTORY_DEPTH]] <= !record_failed[b][HISTORY_DEPTH];
        end
      end
      for (int b = RECORD_BUSES; b < BUSES; b++) begin
        if (buses[b].valid) begin
          ready[buses[b].tag] <= 1'b1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (claim_valid[lane]) begin
          ready[claim_tag[lane]] <= 1'b0;
        end
      end
    end
  end

  // Lookups: newest matching record first
  always_comb begin
    for (int q = 0; q < LOOKUPS; q++) begin
      logic  newer_hit;
      logic  found;
      logic  dead;
      mask_t mask;
      newer_hit = 1'b0;
      found = 1'b0;
      dead = 1'b0;
      mask = '0;
      for (int a = 1; a <= HISTORY_DEPTH; a++) begin
        logic age_hit;
        age_hit = 1'b0;
        for (int b = 0; b < RECORD_BUSES; b++) begin
          logic take;
          take = record_valid[b][a] && record_tag[b][a] == lookup_tag[q] && !newer_hit;
          age_hit = age_hit | take;
          dead = dead | (take && record_dead[b][a]);
          mask = mask | (take ? record_mask[b][a] : '0);
        end
        found = found | age_hit;
        newer_hit = newer_hit | age_hit;
      end
      lookup_ready[q] = found ? !dead : ready[lookup_tag[q]];
      lookup_mask[q] = found ? mask : '0;
    end
  end

  // Sources of the replay loop claims, as of the end of this cycle. A bus of this cycle
  // wakes at once, and a record counts as failed with the slots that fail now, so the
  // claim needs no mask.
  always_comb begin
    for (int q = 0; q < 2*PORTS; q++) begin
      logic woken;
      logic newer_hit;
      logic found;
      logic failed;
      woken = 1'b0;
      for (int b = 0; b < BUSES; b++) begin
        woken = woken | (buses[b].valid && buses[b].tag == check_tag[q]);
      end
      newer_hit = 1'b0;
      found = 1'b0;
      failed = 1'b0;
      for (int a = 1; a <= HISTORY_DEPTH; a++) begin
        logic age_hit;
        age_hit = 1'b0;
        for (int b = 0; b < RECORD_BUSES; b++) begin
          logic take;
          take = record_valid[b][a] && record_tag[b][a] == check_tag[q] && !newer_hit;
          age_hit = age_hit | take;
          failed = failed | (take && record_failed[b][a]);
        end
        found = found | age_hit;
        newer_hit = newer_hit | age_hit;
      end
      check_ready[q] = woken || (found ? !failed : ready[check_tag[q]]);
    end
  end

endmodule
