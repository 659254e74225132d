// Each thread's epoch advances on a flush that follows a dispatch or a park of the thread,
// and the new epoch keeps that flush's ROB id. A flush with neither since the last one joins
// the current epoch, which keeps the older ROB id. A parked word carries the epoch of its
// park, and it is dropped at the head when a later epoch kept a ROB id older than its own.
// Dispatch is held while a word carries the epoch after the current one. A flush that would
// advance onto such a word waits instead, covering every parked word of its thread, and the
// epoch advances once the word has left.

module rosebud_flush_epoch
  import rosebud_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,

  input  logic                      flush_valid,
  input  logic                      flush_thread,
  input  rob_t                      flush_rob,
  output flush_t                    flush,

  input  logic [THREADS-1:0]        thread_dispatched,
  input  logic [THREADS-1:0]        thread_parked,
  output epoch_t                    thread_epoch [THREADS],

  input  logic [2*PORTS-1:0]        park_write,
  input  epoch_t                    park_epoch [2*PORTS],
  input  logic [2*PORTS-1:0]        head_present,
  input  logic [2*PORTS-1:0]        consumed,
  input  epoch_t                    consumed_epoch [2*PORTS],

  input  logic                      check_thread [PORTS],
  input  epoch_t                    check_stamp [PORTS],
  input  rob_t                      check_rob [PORTS],
  output logic                      check_covered [PORTS],

  output logic                      hold
);

  // Flush registered at the north edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush.valid <= 1'b0;
    end else begin
      flush.valid <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush.thread <= flush_thread;
    flush.rob <= flush_rob;
  end

  // Epochs. A dispatch in the cycle of a flush, and a park decided in the cycle after it,
  // count toward the next flush. Park stamps take the epoch after the registered flush,
  // because a park decided while it acts belongs to the epoch that it opens.
  epoch_t             epoch [THREADS];
  epoch_t             epoch_next [THREADS];
  logic [THREADS-1:0] active_since;
  rob_t               kept_rob [THREADS][EPOCHS];
  logic [EPOCHS-1:0]  kept [THREADS];
  logic [THREADS-1:0] advance;
  logic [THREADS-1:0] joined;
  logic [THREADS-1:0] parked_before;
  logic [THREADS-1:0] flushed;
  logic [THREADS-1:0] wanted;
  logic [THREADS-1:0] blocked;
  logic [THREADS-1:0] waiting;
  logic [THREADS-1:0] waiting_next;
  rob_t               waiting_rob [THREADS];
  rob_t               merged_rob [THREADS];
  logic               parked_empty [THREADS][4];
  logic [THREADS-1:0] restamp;
  logic [THREADS-1:0] restamped;

  // A waiting flush and any flush that joins it keep the oldest ROB id
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      flushed[t] = flush.valid && flush.thread == 1'(t);
      wanted[t] = flushed[t] && (active_since[t] || parked_before[t]) && !restamped[t];
      blocked[t] = !parked_empty[t][epoch[t] + EPOCH_BITS'(1)];
      advance[t] = !blocked[t] && (wanted[t] || waiting[t]);
      waiting_next[t] = blocked[t] && (wanted[t] || waiting[t]);
      joined[t] = flushed[t] && !wanted[t] && !waiting[t];
      merged_rob[t] = waiting[t] && !(flushed[t] && younger(waiting_rob[t], flush.rob)) ? waiting_rob[t] : flush.rob;
      epoch_next[t] = epoch[t] + EPOCH_BITS'(advance[t]);
      restamp[t] = advance[t] && !parked_empty[t][epoch[t] + EPOCH_BITS'(2)];
      thread_epoch[t] = restamp[t] ? epoch[t] : epoch_next[t];
    end
  end

  // A uop can move in a cycle in which the epoch advances, and a flush in that cycle must not
  // wait, because a waiting flush covers every parked word. When the epoch after the new one
  // still holds words, the parks of that cycle take the old epoch instead, so that the flush
  // can join the new one.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      restamped <= '0;
    end else begin
      restamped <= restamp;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (waiting_next[t]) begin
        waiting_rob[t] <= merged_rob[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < THREADS; t++) begin
        epoch[t] <= '0;
        kept[t] <= '0;
      end
      active_since <= '0;
      parked_before <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        epoch[t] <= epoch_next[t];
        if (advance[t]) begin
          kept[t][epoch_next[t]] <= 1'b1;
        end else if (joined[t]) begin
          kept[t][epoch[t]] <= 1'b1;
        end
        parked_before[t] <= thread_parked[t];
        if (flush.valid && flush.thread == 1'(t)) begin
          active_since[t] <= thread_dispatched[t];
        end else begin
          active_since[t] <= active_since[t] || thread_dispatched[t] || parked_before[t];
        end
      end
    end
  end

  // Flush ROB ids, the oldest when flushes join
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (advance[t]) begin
        kept_rob[t][epoch_next[t]] <= merged_rob[t];
      end else if (joined[t] && (!kept[t][epoch[t]] || younger(kept_rob[t][epoch[t]], flush.rob))) begin
        kept_rob[t][epoch[t]] <= flush.rob;
      end
    end
  end

  // Flush check of a replay-queue head against the epochs after its own
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    always_comb begin
      logic   t;
      epoch_t later;
      t = check_thread[p];
      later = epoch[t] - check_stamp[p];
      check_covered[p] = 1'b0;
      for (int step = 1; step < EPOCHS; step++) begin
        epoch_t e;
        e = check_stamp[p] + EPOCH_BITS'(step);
        if (EPOCH_BITS'(step) <= later && kept[t][e] && younger(check_rob[p], kept_rob[t][e])) begin
          check_covered[p] = 1'b1;
        end
      end
      if (waiting[t] && younger(check_rob[p], waiting_rob[t])) begin
        check_covered[p] = 1'b1;
      end
    end
  end

  // Parked words per thread and epoch. A head leaves late in the cycle, so the count takes
  // the heads that left one cycle late, and the epoch is empty at the end of the cycle when
  // all its words are heads and all of those leave.
  logic [7:0] parked [THREADS][4];
  logic [7:0] parked_next [THREADS][4];
  logic [2:0] left [THREADS][4];
  logic [2:0] left_next [THREADS][4];
  logic       parked_empty_next [THREADS][4];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int e = 0; e < 4; e++) begin
        logic [7:0] written;
        logic [2:0] leaving;
        logic [2:0] heads;
        logic       all_leave;
        written = parked[t][e] - 8'(left[t][e]);
        leaving = '0;
        heads = '0;
        all_leave = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          logic here;
          here = head_present[PORTS*t + port] && consumed_epoch[PORTS*t + port] == EPOCH_BITS'(e);
          written = written + 8'(park_write[PORTS*t + port] && park_epoch[PORTS*t + port] == EPOCH_BITS'(e));
          leaving = leaving + 3'(consumed[PORTS*t + port] && here);
          heads = heads + 3'(here);
          all_leave = all_leave && (!here || consumed[PORTS*t + port]);
        end
        parked_next[t][e] = written;
        left_next[t][e] = leaving;
        parked_empty_next[t][e] = written == 8'(heads) && all_leave;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < THREADS; t++) begin
        for (int e = 0; e < 4; e++) begin
          parked[t][e] <= '0;
          left[t][e] <= '0;
          parked_empty[t][e] <= 1'b1;
        end
      end
    end else begin
      parked <= parked_next;
      left <= left_next;
      parked_empty <= parked_empty_next;
    end
  end

  // Dispatch is held in the next cycle while the epoch after the current one still has
  // parked words at the end of this cycle
  always_comb begin
    hold = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      epoch_t following;
      following = epoch_next[t] + EPOCH_BITS'(1);
      hold = hold | !parked_empty_next[t][following];
    end
  end

endmodule
