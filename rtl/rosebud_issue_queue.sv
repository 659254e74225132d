// Each entry holds one dispatched uop with the ready bit and speculation mask of both
// sources, and a waiting source wakes when a bus carries its tag. The oldest candidate by
// the age matrix is granted unless a replay claim stalls the port. The grant register then
// steers the entry's fields into stage R, where they also drive the port's bus.

module rosebud_issue_queue
  import rosebud_pkg::*;
#(
  parameter int N = QUEUE_ENTRIES
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  input  flush_t              flush,
  input  bus_t  [BUSES-1:0]   buses,
  input  mask_t               failed_slots,
  input  mask_t               cleared_slots,

  input  logic                write_valid,
  input  uop_info_t           write_info,
  input  tag_t                write_src1,
  input  tag_t                write_src2,
  input  logic                write_src1_ready,
  input  logic                write_src2_ready,
  input  mask_t               write_src1_mask,
  input  mask_t               write_src2_mask,

  input  logic                stall,
  output logic                has_candidate,
  output uop_info_t           selected_info,
  output logic                selected_killed,

  output logic [4:0]          occupancy,
  output logic [4:0]          held_before_select,
  output logic                selecting,
  output logic [WORDS-1:0]    freed_words
);

  // Entry state
  logic [N-1:0] valid;
  logic [N-1:0] src1_ready;
  logic [N-1:0] src2_ready;
  mask_t        src1_mask [N];
  mask_t        src2_mask [N];

  typedef struct packed {
    logic       thread;
    rob_t       rob;
    tag_t       dst;
    logic       dst_valid;
    logic       wb_wake;
    logic       src1_wait;
    logic       src2_wait;
    tag_t       src1;
    tag_t       src2;
    logic [4:0] word;
  } entry_t;

  entry_t       entry [N];

  logic [N-1:0] write_select;
  logic [N-1:0] flushed;
  logic [N-1:0] killed;
  logic [N-1:0] candidate;
  logic [N-1:0] grant;
  logic [N-1:0] grant_taken;
  logic [N-1:0] grant_q;
  logic [N-1:0] valid_next;

  // Free entry for the D1 write
  always_comb begin
    write_select = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        write_select = '0;
        write_select[e] = write_valid;
      end
    end
  end

  // Flush compare
  always_comb begin
    for (int e = 0; e < N; e++) begin
      flushed[e] = flush_kills(flush, entry[e].thread, entry[e].rob);
    end
  end

  // Wakeup and candidates
  logic [N-1:0] src1_ready_now;
  logic [N-1:0] src2_ready_now;
  logic [N-1:0] src1_woken;
  logic [N-1:0] src2_woken;
  mask_t        src1_wake_mask [N];
  mask_t        src2_wake_mask [N];

  always_comb begin
    for (int e = 0; e < N; e++) begin
      src1_woken[e] = 1'b0;
      src2_woken[e] = 1'b0;
      src1_wake_mask[e] = '0;
      src2_wake_mask[e] = '0;
      for (int b = 0; b < BUSES; b++) begin
        if (entry[e].src1_wait && buses[b].valid && buses[b].tag == entry[e].src1) begin
          src1_woken[e] = 1'b1;
          src1_wake_mask[e] = src1_wake_mask[e] | buses[b].mask;
        end
        if (entry[e].src2_wait && buses[b].valid && buses[b].tag == entry[e].src2) begin
          src2_woken[e] = 1'b1;
          src2_wake_mask[e] = src2_wake_mask[e] | buses[b].mask;
        end
      end
      src1_ready_now[e] = src1_woken[e] || (src1_ready[e] && !(|(src1_mask[e] & failed_slots)));
      src2_ready_now[e] = src2_woken[e] || (src2_ready[e] && !(|(src2_mask[e] & failed_slots)));
      killed[e] = valid[e] && flushed[e];
      candidate[e] = valid[e] && !killed[e] && src1_ready_now[e] && src2_ready_now[e];
    end
  end

  // Age matrix, upper triangle only: bit (i, j) with i < j is set when entry i entered first
  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0] age_older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (write_select[j]) begin
          age_older[pair(i, j)] <= 1'b1;
        end else if (write_select[i]) begin
          age_older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Oldest candidate
  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic blocked_by_older;
      blocked_by_older = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j < e) begin
          blocked_by_older = blocked_by_older | (candidate[j] & age_older[pair(j, e)]);
        end else if (j > e) begin
          blocked_by_older = blocked_by_older | (candidate[j] & ~age_older[pair(e, j)]);
        end
      end
      grant[e] = candidate[e] & ~blocked_by_older;
    end
  end

  assign has_candidate = |candidate;
  assign grant_taken = stall ? '0 : grant;

  // Valid bits and grant register
  always_comb begin
    for (int e = 0; e < N; e++) begin
      valid_next[e] = (valid[e] && !grant_taken[e] && !killed[e]) || write_select[e];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
      grant_q <= '0;
    end else begin
      valid <= valid_next;
      grant_q <= grant_taken;
    end
  end

  // Source ready bits and masks
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (write_select[e]) begin
        src1_ready[e] <= write_src1_ready;
        src2_ready[e] <= write_src2_ready;
        src1_mask[e] <= write_src1_mask & ~cleared_slots;
        src2_mask[e] <= write_src2_mask & ~cleared_slots;
      end else begin
        src1_ready[e] <= src1_ready_now[e];
        src2_ready[e] <= src2_ready_now[e];
        src1_mask[e] <= (src1_woken[e] ? src1_wake_mask[e] : src1_mask[e]) & ~cleared_slots;
        src2_mask[e] <= (src2_woken[e] ? src2_wake_mask[e] : src2_mask[e]) & ~cleared_slots;
      end
    end
  end

  // Static fields, clocked only when the entry is written
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic entry_clk;

    rosebud_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored.thread <= write_info.thread;
      stored.rob <= write_info.rob;
      stored.dst <= write_info.dst;
      stored.dst_valid <= write_info.dst_valid;
      stored.wb_wake <= write_info.wb_wake;
      stored.src1_wait <= write_info.src1_wait;
      stored.src2_wait <= write_info.src2_wait;
      stored.src1 <= write_src1;
      stored.src2 <= write_src2;
      stored.word <= write_info.word;
    end

    assign entry[e] = stored;
  end

  // Granted entry in stage R
  always_comb begin
    selected_info = '0;
    selected_killed = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (grant_q[e]) begin
        selected_info.thread = selected_info.thread | entry[e].thread;
        selected_info.rob = selected_info.rob | entry[e].rob;
        selected_info.dst = selected_info.dst | entry[e].dst;
        selected_info.dst_valid = selected_info.dst_valid | entry[e].dst_valid;
        selected_info.wb_wake = selected_info.wb_wake | entry[e].wb_wake;
        selected_info.src1_wait = selected_info.src1_wait | entry[e].src1_wait;
        selected_info.src2_wait = selected_info.src2_wait | entry[e].src2_wait;
        selected_info.word = selected_info.word | entry[e].word;
        selected_info.mask = selected_info.mask | src1_mask[e] | src2_mask[e];
        selected_killed = selected_killed | flushed[e];
      end
    end
  end

  // Payload words of flushed entries
  always_comb begin
    freed_words = '0;
    for (int e = 0; e < N; e++) begin
      freed_words = freed_words | word_bit(killed[e], entry[e].word);
    end
  end

  // Occupancy. The select comes late in the cycle, so it is kept apart for the dispatch room.
  logic [4:0] count;
  logic [4:0] killed_count;

  always_comb begin
    killed_count = '0;
    for (int e = 0; e < N; e++) begin
      killed_count = killed_count + 5'(killed[e]);
    end
  end

  assign held_before_select = count - killed_count + 5'(write_valid);
  assign selecting = has_candidate && !stall;
  assign occupancy = count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= held_before_select - 5'(selecting);
    end
  end

endmodule
