// Each thread tracks its oldest parked load and that load's fill tag, and a matching fill
// releases the thread's four replay queues. Apart from that, a thread's parking period runs
// from its first L2-miss park until its queues are empty, and keeps the oldest L2-miss load
// parked in it, released or not. The fill history lets an L2-miss verdict whose fill already
// came replay instead of parking. The two heads of a port share one ready-table lookup and
// one flush check, and a head that has waited a cycle goes first.

module rosebud_release
  import rosebud_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,

  input  logic                        fill_valid,
  input  logic [4:0]                  fill_tag,
  input  logic [4:0]                  verdict_fill,
  output logic                        fill_seen,
  output logic                        fill_now_valid,
  output logic [4:0]                  fill_now_tag,

  input  logic                        load_parked,
  input  logic                        load_parked_any,
  input  logic                        load_parked_thread,
  input  rob_t                        load_parked_rob,
  input  logic [4:0]                  load_parked_fill,

  input  flush_t                      flush,
  input  logic                        watchdog_release,

  output logic [THREADS-1:0]          park_active,
  output logic [THREADS-1:0]          release_thread,
  input  logic [THREADS-1:0]          queues_empty,
  output logic [THREADS-1:0]          period_held,
  output rob_t                        period_rob [THREADS],

  input  logic [2*PORTS-1:0]          lookup_request,
  input  logic [2*PORTS-1:0]          lookup_urgent,
  input  parked_t                     head [2*PORTS],
  output logic [2*PORTS-1:0]          lookup_grant,
  output tag_t                        lookup_tag [2*PORTS],
  output logic                        check_thread [PORTS],
  output epoch_t                      check_stamp [PORTS],
  output rob_t                        check_rob [PORTS]
);

  // Fill history: the registered fill and the fifteen before it
  logic       fill_q_valid;
  logic [4:0] fill_q_tag;
  logic       history_valid [FILL_WINDOW-1];
  logic [4:0] history_tag [FILL_WINDOW-1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_q_valid <= 1'b0;
      for (int k = 0; k < FILL_WINDOW - 1; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else begin
      fill_q_valid <= fill_valid;
      history_valid[0] <= fill_q_valid;
      for (int k = 1; k < FILL_WINDOW - 1; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_q_tag <= fill_tag;
    history_tag[0] <= fill_q_tag;
    for (int k = 1; k < FILL_WINDOW - 1; k++) begin
      history_tag[k] <= history_tag[k-1];
    end
  end

  assign fill_now_valid = fill_q_valid;
  assign fill_now_tag = fill_q_tag;

  always_comb begin
    fill_seen = fill_q_valid && fill_q_tag == verdict_fill;
    for (int k = 0; k < FILL_WINDOW - 1; k++) begin
      fill_seen = fill_seen | (history_valid[k] && history_tag[k] == verdict_fill);
    end
  end

  // Oldest parked load of each thread. A flush that removes it releases the thread as well.
  rob_t       oldest_parked_rob [THREADS];
  logic [4:0] oldest_fill [THREADS];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic fill_match;
      logic flushed;
      fill_match = fill_q_valid && fill_q_tag == oldest_fill[t];
      flushed = flush_kills(flush, 1'(t), oldest_parked_rob[t]);
      release_thread[t] = watchdog_release || (park_active[t] && (fill_match || flushed));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      park_active <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (load_parked && load_parked_thread == 1'(t)) begin
          park_active[t] <= 1'b1;
        end else if (release_thread[t]) begin
          park_active[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      logic replace;
      replace = !park_active[t] || release_thread[t] || younger(oldest_parked_rob[t], load_parked_rob);
      if (load_parked && load_parked_thread == 1'(t) && replace) begin
        oldest_parked_rob[t] <= load_parked_rob;
        oldest_fill[t] <= load_parked_fill;
      end
    end
  end

  // Parking periods. The queues are counted before this cycle's heads leave, so a head that
  // leaves now still counts for the decisions of this cycle.
  logic [THREADS-1:0] period_active;

  assign period_held = period_active & ~queues_empty;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      period_active <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        period_active[t] <= period_held[t] || (load_parked_any && load_parked_thread == 1'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (load_parked_any && load_parked_thread == 1'(t) && (!period_held[t] || younger(period_rob[t], load_parked_rob))) begin
        period_rob[t] <= load_parked_rob;
      end
    end
  end

  // Head lookups. A head has at least two cycles for its lookup and each queue loads a head
  // at most every third cycle, so serving a waiting head first always meets the deadline.
  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    localparam int Q0 = p;
    localparam int Q1 = PORTS + p;
    logic pick_second;

    assign pick_second = lookup_request[Q1] && (!lookup_request[Q0] || (lookup_urgent[Q1] && !lookup_urgent[Q0]));
    assign lookup_grant[Q0] = lookup_request[Q0] && !pick_second;
    assign lookup_grant[Q1] = pick_second;

    assign lookup_tag[2*p] = pick_second ? head[Q1].src1 : head[Q0].src1;
    assign lookup_tag[2*p+1] = pick_second ? head[Q1].src2 : head[Q0].src2;
    assign check_thread[p] = pick_second;
    assign check_stamp[p] = pick_second ? head[Q1].stamp : head[Q0].stamp;
    assign check_rob[p] = pick_second ? head[Q1].rob : head[Q0].rob;
  end

endmodule
