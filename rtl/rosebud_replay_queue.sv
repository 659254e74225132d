// Parked uops are written at the tail in the order they park. The head word is read out of
// the RAM, which holds it on its output, and its sources read the ready table and then wake
// on the buses like a queue entry. Once released, the head claims the port's slot when both
// sources are ready. A word that a flush has covered is dropped at the head.

module rosebud_replay_queue
  import rosebud_pkg::*;
#(
  parameter logic THREAD = 1'b0
) (
  input  logic                      clk,
  input  logic                      core_reset,

  input  flush_t                    flush,
  input  bus_t [BUSES-1:0]          buses,
  input  mask_t                     failed_slots,
  input  mask_t                     cleared_slots,

  input  logic                      park_write,
  input  logic [127:0]              park_word,

  output logic                      read_request,
  input  logic                      read_grant,
  output logic                      loading,
  output tag_t                      load_src [2],
  output logic [1:0]                load_epoch,
  output rob_t                      load_rob,
  input  logic                      load_covered,
  input  logic                      lookup_ready [2],
  input  mask_t                     lookup_mask [2],

  input  logic                      release_queue,
  input  logic                      drain,
  input  logic                      parking,

  output logic                      head_request,
  output uop_info_t                 head_info,
  output logic [PAYLOAD_WIDTH-1:0]  head_payload,
  input  logic                      take,

  output logic                      consumed,
  output logic [1:0]                consumed_epoch,
  output logic [6:0]                occupancy
);

  logic [127:0] word;

  logic [5:0] tail;
  logic [5:0] head;
  logic [6:0] stored;
  logic [6:0] released;
  logic       head_valid;
  logic       cooldown;

  rosebud_replay_ram u_ram (
    .clk          (clk),
    .read_enable  (read_grant),
    .read_addr    (head),
    .read_data    (word),
    .write_enable (park_write),
    .write_addr   (tail),
    .write_data   (park_word)
  );

  // Fields of the word on the RAM output
  tag_t src [2];
  logic wait_for [2];

  assign src[0] = word[UOP_SRC1 +: 8];
  assign src[1] = word[UOP_SRC2 +: 8];
  assign wait_for[0] = word[PARK_SRC1_WAIT];
  assign wait_for[1] = word[PARK_SRC2_WAIT];

  assign load_src = src;
  assign load_epoch = word[PARK_EPOCH +: 2];
  assign load_rob = word[UOP_ROB +: 8];
  assign head_payload = word[PAYLOAD_WIDTH-1:0];

  // Source wakeup
  logic  src_ready [2];
  mask_t src_mask [2];
  logic  woken [2];
  mask_t wake_mask [2];
  logic  ready_now [2];
  mask_t mask_now [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      woken[s] = 1'b0;
      wake_mask[s] = '0;
      for (int b = 0; b < BUSES; b++) begin
        if (wait_for[s] && buses[b].valid && buses[b].tag == src[s]) begin
          woken[s] = 1'b1;
          wake_mask[s] = wake_mask[s] | buses[b].mask;
        end
      end
      if (loading) begin
        ready_now[s] = !wait_for[s] || woken[s] || lookup_ready[s];
        mask_now[s] = !wait_for[s] ? '0 : (woken[s] ? wake_mask[s] : lookup_mask[s]);
      end else begin
        ready_now[s] = woken[s] || (src_ready[s] && !(|(src_mask[s] & failed_slots)));
        mask_now[s] = woken[s] ? wake_mask[s] : src_mask[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      src_ready[s] <= ready_now[s] && !(|(mask_now[s] & failed_slots));
      src_mask[s] <= mask_now[s] & ~cleared_slots;
    end
  end

  // Head state
  logic killed;
  logic dropped;
  logic is_released;

  assign killed = flush_kills(flush, THREAD, load_rob);
  assign is_released = (released != '0) || drain || release_queue;
  assign dropped = (loading && (killed || load_covered)) || (head_valid && killed);
  assign head_request = head_valid && !killed && is_released && ready_now[0] && ready_now[1];
  assign consumed = dropped || take;
  assign consumed_epoch = load_epoch;
  assign read_request = !head_valid && !loading && !cooldown && (stored != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail <= '0;
      head <= '0;
      stored <= '0;
      loading <= 1'b0;
      head_valid <= 1'b0;
      cooldown <= 1'b0;
    end else begin
      if (park_write) begin
        tail <= tail + 6'd1;
      end
      if (read_grant) begin
        head <= head + 6'd1;
      end
      stored <= stored + 7'(park_write) - 7'(read_grant);
      loading <= read_grant;
      head_valid <= (loading && !dropped) || (head_valid && !dropped && !take);
      cooldown <= take;
    end
  end

  assign occupancy = stored + 7'(loading) + 7'(head_valid);

  // Released words, counted from the head. A word parked while its thread is not parking
  // (marked through a parked load's slot after the release) is released at once.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      released <= '0;
    end else if (release_queue) begin
      released <= occupancy + 7'(park_write) - 7'(consumed);
    end else begin
      released <= released + 7'(park_write && !parking) - 7'(consumed && released != '0);
    end
  end

  // Head fields for the claim
  always_comb begin
    head_info = '0;
    head_info.thread = THREAD;
    head_info.rob = load_rob;
    head_info.dst = word[UOP_DST +: 8];
    head_info.dst_valid = word[PARK_DST_VALID];
    head_info.wb_wake = word[PARK_WB_WAKE];
    head_info.src1_wait = wait_for[0];
    head_info.src2_wait = wait_for[1];
    head_info.epoch = load_epoch;
    head_info.mask = mask_now[0] | mask_now[1];
  end

endmodule
