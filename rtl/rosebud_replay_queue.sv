// Parked uops are written at the tail in the order of their park decisions. The head word
// sits in flip-flops, reads the ready table once through its port's lookup and then wakes on
// the buses like a queue entry. The RAM output normally shows the word behind the head, so
// the head can be refilled in the cycle it leaves, and a taken head's payload is read again
// in stage R. Once released, the head claims the port's slot when both sources are ready, a
// head that is not ready goes back to the tail when released words wait behind it, and a
// head that a flush has covered is dropped.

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

  input  logic                      park_decide,
  input  logic                      park_l2,
  input  logic                      thread_parking,
  input  logic                      watchdog_active,
  input  epoch_t                    thread_epoch,
  input  logic                      release_queue,
  output logic                      released_now,
  output logic                      unreleased,
  output logic                      empty,
  output logic [6:0]                occupancy,

  input  logic                      park_write,
  input  logic [127:0]              park_word,
  output logic                      written,
  output epoch_t                    written_epoch,
  output logic                      written_back,
  input  logic                      last_park_valid,
  input  parked_t                   last_park,

  input  logic                      reread,
  output logic [PAYLOAD_WIDTH-1:0]  head_payload,

  output logic                      lookup_request,
  output logic                      lookup_urgent,
  output parked_t                   head,
  input  logic                      lookup_grant,
  input  logic                      lookup_ready [2],
  input  mask_t                     lookup_mask [2],
  input  logic                      check_covered,

  output logic                      head_request,
  output uop_info_t                 head_info,
  input  logic                      take,
  output logic                      head_present,
  output logic                      consumed,
  output epoch_t                    consumed_epoch
);

  // Length and released prefix as the interface counts them, parks from their decision.
  // The park of a decision comes late in its cycle, so it is added one cycle later, and a
  // head that leaves late in the cycle only selects between sums that are ready before it.
  logic       pop;
  logic [6:0] total;
  logic [6:0] released;
  logic       parked_last;
  logic       parked_last_released;
  logic [6:0] total_now;
  logic [6:0] released_base;
  logic       park_released;

  assign total_now = total + 7'(parked_last);
  assign released_base = release_queue ? total_now : released + 7'(parked_last_released);
  assign released_now = released_base != '0;
  assign park_released = !watchdog_active && (released_now || (!park_l2 && !thread_parking));
  assign occupancy = total_now;

  // A head written back stays released only when every word ahead of it at the tail is
  // released. Behind an unreleased word it cannot issue before that word is released, and
  // every release takes the whole queue, so we count it as unreleased.
  logic write_back;
  logic all_released;

  assign all_released = released_base == total_now;

  logic [6:0] total_next;
  logic [6:0] released_next;

  assign total_next = (pop && !write_back) ? total_now - 7'd1 : total_now;
  assign released_next = (pop && released_now && !(write_back && all_released)) ? released_base - 7'd1 : released_base;

  // A word that is not released at the end of this cycle, for the watchdog
  assign unreleased = total_next != released_next || (park_decide && !park_released);
  assign empty = total_next == '0 && !park_decide;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      total <= '0;
      released <= '0;
      parked_last <= 1'b0;
      parked_last_released <= 1'b0;
    end else begin
      total <= total_next;
      released <= released_next;
      parked_last <= park_decide;
      parked_last_released <= park_decide && park_released;
    end
  end

  // Words in the RAM, the head included
  logic [5:0]   tail;
  logic [5:0]   head_pointer;
  logic [6:0]   stored;
  logic         head_valid;
  logic         next_shown;
  logic         prefetch;
  logic [127:0] word;

  assign head_valid = stored != '0;
  assign head_present = head_valid;

  // A head written back in cycle t is read again in t+1 and written at the tail in t+2, the
  // cycle in which a park decided in t would be written. No park is decided in t.
  logic         back_read;
  logic         back_write;
  epoch_t       back_epoch;
  logic         write_enable;
  logic [127:0] write_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      back_read <= 1'b0;
      back_write <= 1'b0;
    end else begin
      back_read <= write_back;
      back_write <= back_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      back_epoch <= thread_epoch;
    end
  end

  always_comb begin
    write_enable = park_write || back_write;
    write_word = park_word;
    if (back_write) begin
      write_word = word;
      write_word[PARK_EPOCH +: EPOCH_BITS] = back_epoch;
    end
  end

  assign written = write_enable;
  assign written_epoch = write_word[PARK_EPOCH +: EPOCH_BITS];
  assign written_back = write_back;

  // The re-read of a taken or written-back head has the read port first. A prefetch that
  // meets a pop in the same cycle reads the new head and is simply not used.
  logic reread_head;

  assign reread_head = reread || back_read;
  assign prefetch = !reread_head && !next_shown && stored >= 7'd2;

  rosebud_replay_ram u_ram (
    .clk          (clk),
    .read_enable  (reread_head || prefetch),
    .read_addr    (reread_head ? head_pointer - 6'd1 : head_pointer + 6'd1),
    .read_data    (word),
    .write_enable (write_enable),
    .write_addr   (tail),
    .write_data   (write_word)
  );

  assign head_payload = word[PAYLOAD_WIDTH-1:0];

  // Head refill
  logic       loaded;
  parked_t    head_next;
  logic [1:0] wait_cycles;
  logic       looked;
  logic       covered;

  always_comb begin
    loaded = 1'b0;
    head_next = head;
    if (pop && stored == 7'd1) begin
      loaded = write_enable;
      head_next = park_fields(write_word);
    end else if (pop) begin
      loaded = 1'b1;
      head_next = next_shown ? park_fields(word) : last_park;
    end else if (!head_valid && write_enable) begin
      loaded = 1'b1;
      head_next = park_fields(write_word);
    end
  end

  always_ff @(posedge clk) begin
    if (loaded) begin
      head <= head_next;
    end
  end

  // A head can leave four cycles after the one before it, and five after its park decision
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail <= '0;
      head_pointer <= '0;
      stored <= '0;
      next_shown <= 1'b0;
      wait_cycles <= '0;
    end else begin
      if (write_enable) begin
        tail <= tail + 6'd1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 6'd1;
      end
      stored <= pop ? stored + 7'(write_enable) - 7'd1 : stored + 7'(write_enable);
      next_shown <= !pop && !reread_head && (next_shown || prefetch);
      if (pop) begin
        wait_cycles <= 2'd3;
      end else if (!head_valid && write_enable) begin
        wait_cycles <= 2'd2;
      end else if (wait_cycles != '0) begin
        wait_cycles <= wait_cycles - 2'd1;
      end
    end
  end

  // Source wakeup, from the lookup on. A head never claims in the cycle of its lookup, so the
  // claim sees the registered state and the buses only, and the lookup goes to the registers.
  logic  wait_for [2];
  tag_t  src [2];
  logic  src_ready [2];
  mask_t src_mask [2];
  logic  woken [2];
  mask_t wake_mask [2];
  logic  ready_now [2];
  mask_t mask_now [2];
  logic  ready_next [2];
  mask_t mask_next [2];

  assign src[0] = head.src1;
  assign src[1] = head.src2;
  assign wait_for[0] = head.src1_wait;
  assign wait_for[1] = head.src2_wait;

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
      if (!wait_for[s]) begin
        ready_now[s] = 1'b1;
        mask_now[s] = '0;
      end else if (woken[s]) begin
        ready_now[s] = 1'b1;
        mask_now[s] = wake_mask[s];
      end else begin
        ready_now[s] = src_ready[s] && !(|(src_mask[s] & failed_slots));
        mask_now[s] = src_mask[s];
      end
      ready_next[s] = ready_now[s];
      mask_next[s] = mask_now[s];
      if (lookup_grant && wait_for[s] && !woken[s]) begin
        ready_next[s] = lookup_ready[s] && !(|(lookup_mask[s] & failed_slots));
        mask_next[s] = lookup_mask[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      src_ready[s] <= ready_next[s];
      src_mask[s] <= mask_next[s] & ~cleared_slots;
    end
  end

  // Lookup and flush coverage. A flush that comes after the check is compared directly.
  logic killed;
  logic claimable;
  logic dropped;
  logic waited;

  assign killed = flush_kills(flush, THREAD, head.rob);
  assign lookup_request = head_valid && !looked;
  assign lookup_urgent = lookup_request && waited;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      looked <= 1'b0;
      covered <= 1'b0;
      waited <= 1'b0;
    end else begin
      looked <= !pop && !loaded && (looked || lookup_grant);
      covered <= !pop && !loaded && (covered || killed || (lookup_grant && check_covered));
      waited <= !pop && !loaded && lookup_request && !lookup_grant;
    end
  end

  assign claimable = head_valid && looked && wait_cycles == '0;
  assign dropped = claimable && (covered || killed);
  assign head_request = claimable && !covered && !killed && released_now && ready_now[0] && ready_now[1];
  assign write_back = claimable && !covered && !killed && released_now && !(ready_now[0] && ready_now[1]) && released_base >= 7'd2 && !park_decide;
  assign pop = dropped || take || write_back;
  assign consumed = pop;
  assign consumed_epoch = head.stamp;

  // The word behind a leaving head is on the RAM output, or was parked in the cycle before
  always_ff @(posedge clk) begin
    if (!core_reset && pop && stored >= 7'd2) begin
      assert (next_shown || last_park_valid);
    end
  end

  // Head fields for the claim
  always_comb begin
    head_info = '0;
    head_info.thread = THREAD;
    head_info.rob = head.rob;
    head_info.dst = head.dst;
    head_info.dst_valid = head.dst_valid;
    head_info.wb_wake = head.wb_wake;
    head_info.src1_wait = head.src1_wait;
    head_info.src2_wait = head.src2_wait;
    head_info.mask = mask_now[0] | mask_now[1];
  end

endmodule
