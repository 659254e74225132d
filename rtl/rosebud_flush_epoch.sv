// Each thread's epoch advances on a flush that follows a dispatch of the thread, and we keep
// the flush's ROB id for the epoch it ends. A flush with no dispatch since the last one
// joins the previous epoch. A parked word carries the epoch of its park decision, so the
// flushes that may cover it are those kept from the epoch before its own up to the current
// one. The epoch before its own is included because a later flush can join that epoch.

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
  output logic [1:0]                thread_epoch [THREADS],

  input  logic [2*PORTS-1:0]        park_write,
  input  logic [1:0]                park_epoch [2*PORTS],
  input  logic [2*PORTS-1:0]        consumed,
  input  logic [1:0]                consumed_epoch [2*PORTS],

  input  logic                      check_thread,
  input  logic [1:0]                check_epoch,
  input  rob_t                      check_rob,
  output logic                      check_covered,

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

  // Epochs. A dispatch in the cycle of a flush counts toward the next flush.
  logic [1:0]         epoch [THREADS];
  logic [1:0]         epoch_next [THREADS];
  logic [THREADS-1:0] dispatched_since;
  rob_t               epoch_flush_rob [THREADS][4];
  logic [3:0]         epoch_flushed [THREADS];
  logic [THREADS-1:0] advance;
  logic [THREADS-1:0] joined;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic flushed;
      flushed = flush.valid && flush.thread == 1'(t);
      advance[t] = flushed && dispatched_since[t];
      joined[t] = flushed && !dispatched_since[t];
      epoch_next[t] = epoch[t] + 2'(advance[t]);
      thread_epoch[t] = epoch[t];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < THREADS; t++) begin
        epoch[t] <= '0;
        epoch_flushed[t] <= '0;
      end
      dispatched_since <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic [1:0] previous;
        previous = epoch[t] - 2'd1;
        epoch[t] <= epoch_next[t];
        if (advance[t]) begin
          epoch_flushed[t][epoch[t]] <= 1'b1;
        end else if (joined[t]) begin
          epoch_flushed[t][previous] <= 1'b1;
        end
        if (flush.valid && flush.thread == 1'(t)) begin
          dispatched_since[t] <= thread_dispatched[t];
        end else begin
          dispatched_since[t] <= dispatched_since[t] || thread_dispatched[t];
        end
      end
    end
  end

  // Flush ROB id kept for each epoch, the oldest when flushes join
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      logic [1:0] previous;
      previous = epoch[t] - 2'd1;
      if (advance[t]) begin
        epoch_flush_rob[t][epoch[t]] <= flush.rob;
      end else if (joined[t] && (!epoch_flushed[t][previous] || younger(epoch_flush_rob[t][previous], flush.rob))) begin
        epoch_flush_rob[t][previous] <= flush.rob;
      end
    end
  end

  // Coverage check of the head word that loads in this cycle
  always_comb begin
    logic [2:0] span;
    span = 3'(epoch[check_thread] - check_epoch) + 3'd1;
    check_covered = 1'b0;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] e;
      e = check_epoch - 2'd1 + 2'(j);
      if (3'(j) < span && epoch_flushed[check_thread][e]) begin
        check_covered = check_covered | younger(check_rob, epoch_flush_rob[check_thread][e]);
      end
    end
  end

  // Parked words per thread and epoch
  logic [7:0] parked [THREADS][4];
  logic [7:0] parked_next [THREADS][4];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int e = 0; e < 4; e++) begin
        logic [7:0] count;
        count = parked[t][e];
        for (int port = 0; port < PORTS; port++) begin
          count = count + 8'(park_write[PORTS*t + port] && park_epoch[PORTS*t + port] == 2'(e));
          count = count - 8'(consumed[PORTS*t + port] && consumed_epoch[PORTS*t + port] == 2'(e));
        end
        parked_next[t][e] = count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < THREADS; t++) begin
        for (int e = 0; e < 4; e++) begin
          parked[t][e] <= '0;
        end
      end
    end else begin
      parked <= parked_next;
    end
  end

  // Dispatch is held while the next epoch of a thread still has parked words, so an epoch
  // never wraps onto one. We judge it on the state at the end of the cycle.
  always_comb begin
    hold = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      logic [1:0] following;
      following = epoch_next[t] + 2'd1;
      hold = hold | (parked_next[t][following] != '0);
    end
  end

endmodule
