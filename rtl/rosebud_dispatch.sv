// A uop is registered in D0 at the north edge, where its sources read the ready table and
// compare the buses, and it takes a payload word. In D1 it compares the buses once more and
// is written into its queue and payload word at the end of the cycle. disp_ready is
// registered and gated only by the reset, so we count a possible transfer in the current
// cycle as taken.

module rosebud_dispatch
  import rosebud_pkg::*;
#(
  parameter int N = QUEUE_ENTRIES
) (
  input  logic                      clk,
  input  logic                      core_reset,

  input  logic [PORTS-1:0]          disp_valid,
  input  logic [PORTS*UOP_WIDTH-1:0] disp_uop,
  output logic [PORTS-1:0]          disp_ready,

  input  flush_t                    flush,
  input  bus_t [BUSES-1:0]          buses,
  input  mask_t                     failed_slots,
  input  mask_t                     flushed_slots,
  input  mask_t                     cleared_slots,

  input  logic                      dispatch_closed,
  input  logic [PORTS-1:0]          head_taken,
  input  logic [4:0]                held_before_select [PORTS],
  input  logic [PORTS-1:0]          selecting,

  output logic [3:0]                claim_valid,
  output tag_t                      claim_tag [4],
  output tag_t                      lookup_tag [2*PORTS],
  input  logic                      lookup_ready [2*PORTS],
  input  mask_t                     lookup_mask [2*PORTS],

  output logic [PORTS-1:0]          write_valid,
  output uop_info_t                 write_info [PORTS],
  output tag_t                      write_src1 [PORTS],
  output tag_t                      write_src2 [PORTS],
  output logic                      write_src1_ready [PORTS],
  output logic                      write_src2_ready [PORTS],
  output mask_t                     write_src1_mask [PORTS],
  output mask_t                     write_src2_mask [PORTS],
  output logic [PAYLOAD_WIDTH-1:0]  write_payload [PORTS],

  input  logic [PORTS-1:0]          release_allocate,
  output logic [4:0]                release_word [PORTS],
  input  logic [WORDS-1:0]          freed_words [PORTS],

  output logic [THREADS-1:0]        thread_dispatched
);

  // Lane registers D0 at the north edge
  localparam int LANE_BITS = UOP_WB_WAKE + 1;

  logic [PORTS-1:0]   d0_valid;
  logic [LANE_BITS-1:0] d0_uop [PORTS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d0_valid <= '0;
    end else begin
      d0_valid <= disp_valid & disp_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      d0_uop[lane] <= disp_uop[UOP_WIDTH*lane +: LANE_BITS];
    end
  end

  logic       d0_thread [PORTS];
  rob_t       d0_rob [PORTS];
  tag_t       d0_dst [PORTS];
  tag_t       d0_src [2*PORTS];
  logic       d0_wait [2*PORTS];
  logic       d0_dst_valid [PORTS];

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      d0_thread[lane] = d0_uop[lane][UOP_THREAD];
      d0_rob[lane] = d0_uop[lane][UOP_ROB +: 8];
      d0_dst[lane] = d0_uop[lane][UOP_DST +: 8];
      d0_dst_valid[lane] = d0_uop[lane][UOP_DST_VALID];
      d0_src[2*lane] = d0_uop[lane][UOP_SRC1 +: 8];
      d0_src[2*lane+1] = d0_uop[lane][UOP_SRC2 +: 8];
      d0_wait[2*lane] = d0_uop[lane][UOP_SRC1_VALID] && !d0_uop[lane][UOP_SRC1_READY];
      d0_wait[2*lane+1] = d0_uop[lane][UOP_SRC2_VALID] && !d0_uop[lane][UOP_SRC2_READY];
    end
  end

  // Destinations claimed in D0 clear the ready table
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      claim_valid[lane] = d0_valid[lane] && d0_dst_valid[lane];
      claim_tag[lane] = d0_dst[lane];
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_dispatched[t] = 1'b0;
      for (int lane = 0; lane < PORTS; lane++) begin
        thread_dispatched[t] = thread_dispatched[t] | (d0_valid[lane] && d0_thread[lane] == 1'(t));
      end
    end
  end

  // Source state in D0: a producer in another lane of D0, then the buses, then the table.
  // The slots that fail or are freed in D0 are applied in D1, from registered copies, so
  // that the table lookup only passes a multiplexer before its register.
  logic  d0_ready [2*PORTS];
  mask_t d0_mask [2*PORTS];

  always_comb begin
    for (int s = 0; s < 2*PORTS; s++) begin
      logic  producer_in_d0;
      logic  woken;
      mask_t wake_mask;
      lookup_tag[s] = d0_src[s];
      producer_in_d0 = 1'b0;
      for (int lane = 0; lane < PORTS; lane++) begin
        if (lane != s / 2) begin
          producer_in_d0 = producer_in_d0 | (claim_valid[lane] && claim_tag[lane] == d0_src[s]);
        end
      end
      woken = 1'b0;
      wake_mask = '0;
      for (int b = 0; b < BUSES; b++) begin
        if (buses[b].valid && buses[b].tag == d0_src[s]) begin
          woken = 1'b1;
          wake_mask = wake_mask | buses[b].mask;
        end
      end
      if (!d0_wait[s]) begin
        d0_ready[s] = 1'b1;
        d0_mask[s] = '0;
      end else if (producer_in_d0) begin
        d0_ready[s] = 1'b0;
        d0_mask[s] = '0;
      end else if (woken) begin
        d0_ready[s] = 1'b1;
        d0_mask[s] = wake_mask;
      end else begin
        d0_ready[s] = lookup_ready[s];
        d0_mask[s] = lookup_mask[s];
      end
    end
  end

  // D1
  logic [WORDS-1:0]         word_free [PORTS];
  logic [4:0]               free_word [PORTS];
  logic [PORTS-1:0]         d1_valid;
  uop_info_t                d1_info [PORTS];
  tag_t                     d1_src [2*PORTS];
  logic                     d1_wait [2*PORTS];
  logic                     d1_ready [2*PORTS];
  mask_t                    d1_mask [2*PORTS];
  logic [PAYLOAD_WIDTH-1:0] d1_payload [PORTS];
  logic [PORTS-1:0]         d1_killed;
  mask_t                    d0_failed_slots;
  mask_t                    d0_cleared_slots;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d1_valid <= '0;
    end else begin
      d1_valid <= d0_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      d1_info[lane].thread <= d0_thread[lane];
      d1_info[lane].rob <= d0_rob[lane];
      d1_info[lane].dst <= d0_dst[lane];
      d1_info[lane].dst_valid <= d0_dst_valid[lane];
      d1_info[lane].wb_wake <= d0_uop[lane][UOP_WB_WAKE];
      d1_info[lane].src1_wait <= d0_wait[2*lane];
      d1_info[lane].src2_wait <= d0_wait[2*lane+1];
      d1_info[lane].word <= free_word[lane];
      d1_info[lane].slot <= '0;
      d1_info[lane].mask <= '0;
      d1_payload[lane] <= d0_uop[lane][PAYLOAD_WIDTH-1:0];
    end
    for (int s = 0; s < 2*PORTS; s++) begin
      d1_src[s] <= d0_src[s];
      d1_wait[s] <= d0_wait[s];
      d1_ready[s] <= d0_ready[s];
      d1_mask[s] <= d0_mask[s];
    end
    d0_failed_slots <= failed_slots & ~flushed_slots;
    d0_cleared_slots <= cleared_slots;
  end

  // Bus compare and slot marks in D1
  logic  d1_ready_now [2*PORTS];
  mask_t d1_mask_now [2*PORTS];

  always_comb begin
    for (int s = 0; s < 2*PORTS; s++) begin
      logic  woken;
      mask_t wake_mask;
      woken = 1'b0;
      wake_mask = '0;
      for (int b = 0; b < BUSES; b++) begin
        if (d1_wait[s] && buses[b].valid && buses[b].tag == d1_src[s]) begin
          woken = 1'b1;
          wake_mask = wake_mask | buses[b].mask;
        end
      end
      d1_ready_now[s] = woken || (d1_ready[s] && !(|(d1_mask[s] & (failed_slots | d0_failed_slots))));
      d1_mask_now[s] = woken ? wake_mask : (d1_mask[s] & ~d0_cleared_slots);
    end
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      d1_killed[lane] = flush_kills(flush, d1_info[lane].thread, d1_info[lane].rob);
      write_valid[lane] = d1_valid[lane] && !d1_killed[lane];
      write_info[lane] = d1_info[lane];
      write_src1[lane] = d1_src[2*lane];
      write_src2[lane] = d1_src[2*lane+1];
      write_src1_ready[lane] = d1_ready_now[2*lane];
      write_src2_ready[lane] = d1_ready_now[2*lane+1];
      write_src1_mask[lane] = d1_mask_now[2*lane];
      write_src2_mask[lane] = d1_mask_now[2*lane+1];
      write_payload[lane] = d1_payload[lane];
    end
  end

  // Payload free lists. A released uop takes its word in M, when the lane's D0 is empty.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      free_word[port] = '0;
      for (int w = WORDS - 1; w >= 0; w--) begin
        if (word_free[port][w]) begin
          free_word[port] = 5'(w);
        end
      end
      release_word[port] = free_word[port];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        word_free[port] <= '1;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        logic [WORDS-1:0] taken;
        logic [WORDS-1:0] dropped;
        taken = word_bit(d0_valid[port] || release_allocate[port], free_word[port]);
        dropped = word_bit(d1_valid[port] && d1_killed[port], d1_info[port].word);
        word_free[port] <= (word_free[port] & ~taken) | freed_words[port] | dropped;
      end
    end
  end

  // Flow control
  logic [PORTS-1:0] ready_next;
  logic [PORTS-1:0] ready_registered;

  // Entries held at the end of the cycle, plus D0, plus a uop that may move now, must stay
  // under N. We do not count payload words, because at most N + 14 of the 32 can be held.
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      logic [5:0] committed;
      committed = 6'(held_before_select[lane]) + 6'(d0_valid[lane]) + 6'(disp_ready[lane]);
      ready_next[lane] = !dispatch_closed && !head_taken[lane] && (committed <= 6'(N - 1) || (selecting[lane] && committed == 6'(N)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_registered <= '0;
    end else begin
      ready_registered <= ready_next;
    end
  end

  // The register clears one edge after the reset takes effect, so the reset also gates the
  // output, to accept nothing in that cycle
  assign disp_ready = ready_registered & {PORTS{!core_reset}};

endmodule
