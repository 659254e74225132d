// Each thread tracks its oldest parked load and that load's fill tag, and a matching fill
// releases the thread's four replay queues. The fill history lets an L2-miss verdict whose
// fill already came replay instead of parking. One queue reads its head word per cycle, so
// one head at a time uses the heads' ready-table port.

module rosebud_release
  import rosebud_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,

  input  logic                        fill_valid,
  input  logic [4:0]                  fill_tag,
  input  logic [4:0]                  verdict_fill,
  output logic                        fill_seen,

  input  logic                        load_parked,
  input  logic                        load_parked_thread,
  input  rob_t                        load_parked_rob,
  input  logic [4:0]                  load_parked_fill,

  input  flush_t                      flush,
  input  logic                        watchdog_release,

  output logic [THREADS-1:0]          park_active,
  output rob_t                        oldest_parked_rob [THREADS],
  output logic [THREADS-1:0]          release_thread,

  input  logic [2*PORTS-1:0]          read_request,
  output logic [2*PORTS-1:0]          read_grant,
  input  logic [2*PORTS-1:0]          loading,
  input  tag_t                        load_src [2*PORTS][2],
  input  logic [1:0]                  load_epoch [2*PORTS],
  input  rob_t                        load_rob [2*PORTS],
  output tag_t                        lookup_tag [2],
  output logic                        check_thread,
  output logic [1:0]                  check_epoch,
  output rob_t                        check_rob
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

  always_comb begin
    fill_seen = fill_q_valid && fill_q_tag == verdict_fill;
    for (int k = 0; k < FILL_WINDOW - 1; k++) begin
      fill_seen = fill_seen | (history_valid[k] && history_tag[k] == verdict_fill);
    end
  end

  // Oldest parked load of each thread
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

  // Head reads, taken in turn
  logic [2:0] turn;

  always_comb begin
    read_grant = '0;
    for (int k = 2*PORTS - 1; k >= 0; k--) begin
      logic [2:0] q;
      q = turn + 3'(k);
      if (read_request[q]) begin
        read_grant = '0;
        read_grant[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= '0;
    end else if (|read_grant) begin
      turn <= turn + 3'd1;
    end
  end

  // Shared lookup for the head that loads in this cycle
  always_comb begin
    lookup_tag[0] = '0;
    lookup_tag[1] = '0;
    check_thread = 1'b0;
    check_epoch = '0;
    check_rob = '0;
    for (int q = 0; q < 2*PORTS; q++) begin
      if (loading[q]) begin
        lookup_tag[0] = load_src[q][0];
        lookup_tag[1] = load_src[q][1];
        check_thread = q >= PORTS;
        check_epoch = load_epoch[q];
        check_rob = load_rob[q];
      end
    end
  end

endmodule
