`timescale 1ns/1ps

// Rosebud-RS testbench constants and scoreboard records

package rosebud_tb_pkg;

  // Pipeline distances of doc/interface.rst
  localparam int DISPATCH_TO_ISSUE = 6;
  localparam int SELECT_TO_ISSUE = 3;
  localparam int EARLY_VERDICT = 3;
  localparam int LATE_VERDICT = 8;
  localparam int EARLY_DECISION = 4;
  localparam int LATE_DECISION = 9;
  localparam int EARLY_LOOP = 7;
  localparam int LATE_LOOP = 12;
  localparam int FILL_WINDOW = 16;
  localparam int WB_FIRST = 4;
  localparam int WB_LAST = 8;
  localparam int LOAD_SLOTS = 16;
  localparam int SLOT_REST = 2;
  localparam int TAG_REUSE_GAP = 12;
  localparam int RELEASE_PATIENCE = 150;
  localparam int HEAD_PACE = 4;
  localparam int PARK_TO_HEAD = 5;

  // Flushes whose epoch advance the bench cannot tell
  localparam int MAYBE_FLUSHES = 6;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int FLUSH_ADVANCE = 0;
  localparam int FLUSH_MAYBE = 1;
  localparam int FLUSH_JOIN = 2;
  localparam int FLUSH_UNKNOWN = 3;

  // Sizes
  localparam int QUEUE_ENTRIES = 12;
  localparam int PAYLOAD_WORDS = 32;

  // Rename limits
  localparam int ROB_SIZE = 128;
  localparam int PORT_LIMIT = 60;
  localparam int REPLAY_QUEUE_WORDS = 64;

  // Ports
  localparam int PORT_ALU0 = 0;
  localparam int PORT_ALU1 = 1;
  localparam int PORT_LOAD = 2;
  localparam int PORT_STA = 3;

  // Registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_WD_LIMIT = 8'h02;
  localparam bit [7:0] REG_WD_STATUS = 8'h03;
  localparam bit [7:0] REG_COUNT = 8'h10;
  localparam bit [7:0] REG_QUEUE_OCC = 8'h30;
  localparam bit [7:0] REG_RQ_OCC_T0 = 8'h31;
  localparam bit [7:0] REG_RQ_OCC_T1 = 8'h32;
  localparam bit [7:0] REG_SLOTS = 8'h33;
  localparam bit [31:0] ID_VALUE = 32'h5253_0001;
  localparam bit [31:0] WD_LIMIT_RESET = 32'h400;

  // Counter kinds
  localparam int COUNT_EARLY = 0;
  localparam int COUNT_LATE = 1;
  localparam int COUNT_PARKED = 2;
  localparam int COUNT_RELEASED = 3;

  // How a pass reached the port
  localparam int PASS_FIRST = 0;
  localparam int PASS_EARLY = 1;
  localparam int PASS_LATE = 2;
  localparam int PASS_RELEASE = 3;

  // Outcomes a failed pass may take; several bits mean the order is free
  localparam int ALLOW_EARLY = 1;
  localparam int ALLOW_LATE = 2;
  localparam int ALLOW_PARK = 4;

  // Pass states
  localparam int STATE_PENDING = 0;
  localparam int STATE_GOOD = 1;
  localparam int STATE_REPLAY = 2;
  localparam int STATE_PARKED = 3;
  localparam int STATE_FLUSHED = 4;

  // Replay loops chosen by a decision
  localparam int LOOP_NONE = 0;
  localparam int LOOP_EARLY = 1;
  localparam int LOOP_LATE = 2;

  // Verdict kinds of a plan
  localparam int VERDICT_EARLY = 1;
  localparam int VERDICT_LATE = 2;
  localparam int VERDICT_L2MISS = 3;
  localparam int VERDICT_MISS = 4;
  localparam int VERDICT_EARLY_LATE = 5;

  typedef class tb_pass;
  typedef class tb_uop;

  // A load slot failure: from its cycle until the load's next pass drives bus 2,
  // or until the slot is freed
  class tb_failure;
    tb_uop load;
    tb_pass source;
    longint at;
    longint recover;
    bit late;
    int tenure;
    longint marked;
    bit parking;

    function new();
      load = null;
      source = null;
      at = -1;
      recover = -1;
      late = 0;
      tenure = 0;
      marked = -1;
      parking = 0;
    endfunction
  endclass

  class tb_uop;
    int serial;
    int thread;
    int seq;
    int rob;
    int port;
    bit [91:0] payload;
    bit src_valid [2];
    bit src_ready [2];
    int src_tag [2];
    tb_uop producer [2];
    bit dst_valid;
    int dst;
    bit wb_wake;

    // rename and dispatch
    longint offer_at;
    longint moved_at;
    bit moved;
    bit flushed;
    longint flush_cycle;
    bit retired;
    longint retired_at;
    bit done;
    longint done_at;

    // passes
    tb_pass passes [$];
    tb_failure failures [$];
    bit word_held;
    bit parked;
    longint expect_issue;

    // loads: slot, writeback and fill
    bit slot_held;
    int slot_tenure;
    bit carried;
    longint carried_at;
    tb_uop carried_loads [$];
    longint carried_times [$];
    longint park_times [$];
    longint park_unsure_from;
    longint slot_freed_at;
    bit slot_deferred;
    bit slot_kept;
    longint slot_deferred_at;
    longint ldwb_at;
    int wb_delay;
    int fill_tag;
    int kept_fill;
    longint miss_until;
    bit l2_parked;
    longint parked_at;
    bit livelock;
    bit livelock_late;

    // directed verdicts, by pass number from 1
    int plan_kind [int];
    int plan_fill [int];

    function new();
      passes = {};
      failures = {};
      word_held = 0;
      moved = 0;
      flushed = 0;
      retired = 0;
      retired_at = -1;
      done = 0;
      parked = 0;
      slot_held = 0;
      slot_tenure = 0;
      carried = 0;
      carried_at = -1;
      carried_loads = {};
      carried_times = {};
      park_times = {};
      park_unsure_from = -1;
      slot_deferred = 0;
      slot_kept = 0;
      ldwb_at = -1;
      wb_delay = -1;
      fill_tag = -1;
      kept_fill = -1;
      miss_until = -1;
      l2_parked = 0;
      parked_at = -1;
      livelock = 0;
      livelock_late = 0;
      expect_issue = -1;
      offer_at = 0;
      moved_at = -1;
      done_at = -1;
      flush_cycle = -1;
      slot_freed_at = -1;
      slot_deferred_at = -1;
    endfunction


  endclass

  class tb_pass;
    tb_uop owner;
    int number;
    int kind;
    longint issue;
    int tenure;
    tb_pass roots [$];

    // verdicts driven for this pass
    bit own_early;
    bit own_late;
    bit own_l2miss;
    int fill_tag;

    // load writeback tag sent by the load-store unit for this pass
    longint wb_due;
    longint wb_sent_at;

    // marks, each with the load whose slot failed and the cycle
    bit early_marked;
    longint early_marked_at;
    bit late_marked;
    longint late_marked_at;
    tb_uop early_roots [$];
    tb_uop marker_loads [$];
    longint marker_times [$];
    bit bad;
    longint bad_at;
    bit failed_slot;
    bit failure_due;
    bit mark_failure;

    // decisions: the loop is none until a decision sends the pass round a loop
    int loop;
    longint claimed_at;
    int state;
    int allow;
    longint early_slot;
    longint late_slot;
    bit early_decided;
    bit late_decided;
    longint park_lo;
    longint park_hi;
    bit parked_in_release;
    bit l2_park;
    bit kept_park;
    bit deferred_late;
    bit now_park;

    function new(tb_uop u, int n, int k, longint at);
      owner = u;
      number = n;
      kind = k;
      issue = at;
      tenure = u.slot_tenure;
      roots = {};
      own_early = 0;
      own_late = 0;
      own_l2miss = 0;
      fill_tag = 0;
      wb_due = -1;
      wb_sent_at = -1;
      early_marked = 0;
      early_marked_at = -1;
      late_marked = 0;
      late_marked_at = -1;
      early_roots = {};
      marker_loads = {};
      marker_times = {};
      bad = 0;
      bad_at = -1;
      failed_slot = 0;
      failure_due = 0;
      mark_failure = 0;
      loop = LOOP_NONE;
      claimed_at = -1;
      state = STATE_PENDING;
      allow = 0;
      early_slot = at + EARLY_LOOP;
      late_slot = at + LATE_LOOP;
      early_decided = 0;
      late_decided = 0;
      park_lo = -1;
      park_hi = -1;
      parked_in_release = 0;
      l2_park = 0;
      kept_park = 0;
      deferred_late = 0;
      now_park = 0;
    endfunction

    function longint select_cycle();
      return issue - SELECT_TO_ISSUE;
    endfunction

    // Cycle in which this pass puts the owner's tag on a bus
    function longint bus_cycle();
      if (owner.port == PORT_LOAD) begin
        return select_cycle() + 4;
      end
      return select_cycle() + 1;
    endfunction
  endclass

  // Tag states
  localparam int TAG_FREE = 0;
  localparam int TAG_LIVE = 1;
  localparam int TAG_DRAIN = 2;

  // Directed cases
  typedef struct {
    longint at;
    int lane;
    bit [103:0] bits;
  } case_offer_t;

  typedef struct {
    longint at;
    int port;
    int thread;
    int rob;
    int replay;
  } case_issue_t;

  class tb_bench;

    // Inputs of the design, copied to its pins after every step
    logic [3:0] disp_valid;
    logic [415:0] disp_uop;
    logic flush_valid;
    logic flush_thread;
    logic [7:0] flush_rob;
    logic chk_ld_early;
    logic chk_ld_late;
    logic chk_ld_l2miss;
    logic [4:0] chk_ld_fill;
    logic chk_sta_early;
    logic chk_sta_late;
    logic [1:0] ldwb_valid;
    logic [15:0] ldwb_tag;
    logic fill_valid;
    logic [4:0] fill_tag;
    logic rst_n;

    // ---------------------------------------------------------------------------
    // Run control

    longint cycle;
    longint cycle_limit;
    bit finished;

    function void fail(string message);
      if (finished) begin
        return;
      end

      // In a directed case the scoreboard stops for the rest of the case, and the run
      // fails after every case has been played.
      if (cases_mode && case_running) begin
        if (case_error == "") begin
          case_error = $sformatf("cycle %0d: %s", cycle - case_base, message);
        end
        model_on = 0;
        return;
      end
      finished = 1;
      dump($sformatf("end %0d", dump_cycle()));
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
      $finish;
    endfunction

    // Random numbers
    longint unsigned random_state;

    function int unsigned rand32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int rand_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(rand32() % limit);
    endfunction

    function int rand_between(int low, int high);
      return low + rand_below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return rand_below(1000) < per_mille;
    endfunction

    // ---------------------------------------------------------------------------
    // Bench state

    // Scoreboard and traffic switches
    bit model_on;
    bit dispatch_on;
    bit traffic_on;
    bit workload_mode;
    bit cases_mode;
    bit flush_on;
    bit fail_on;
    bit quiet_verdicts;

    // Traffic mix
    int port_weight [4];
    int src_rate;
    int src_ready_rate;
    int dst_rate [4];
    int wb_rate;
    int early_rate [4];
    int late_rate [4];
    int l2_rate;
    int kept_rate;
    int secondary_rate;
    int flush_rate;
    int stall_offer_rate;
    int bubble_rate;
    int recent_depth;
    int fill_delay_min;
    int fill_delay_max;
    int livelock_rate;
    int spurious_fill_rate;
    bit [1:0] traffic_threads;

    // Core reset. A timed fall is driven by the scenario at a phase of its cycle, and
    // reset_offers keeps a uop on every lane from the fall to the last cycle of the reset.
    longint core_fall_at;
    longint core_rise_at;
    bit core_held;
    bit core_fall_timed;
    int core_fall_phase_ps;
    bit reset_offers;

    // Rename
    int next_serial;
    int next_seq [2];
    tb_uop rob_q [2][$];
    tb_uop pending [2][$];
    tb_uop by_serial [int];
    tb_uop waiting [4][$];
    tb_uop zombies [$];
    int port_count [2][4];
    int held_in_block [2][4];
    longint moved_count;
    longint retired_total;
    longint flushed_total;
    int want_dst;
    int thread_turn;

    // Physical tags
    int tag_state [256];
    tb_uop tag_writer [256];
    int tag_readers [256];
    int recent [2][$];
    int drain [$];
    int free_tags [$];

    // Passes
    tb_pass inflight [$];
    tb_pass pass_ring [4][64];
    int claim_ring [4][64];
    longint claim_cycle [4][64];
    tb_uop slot_users [$];

    // Parks and releases
    tb_pass parked [2][4][$];
    tb_uop l2_parked [2][$];
    // Loads that park on an L2 miss in this cycle
    tb_uop l2_now [2][$];
    longint release_events [2][$];
    longint park_fuzzy_until [2];
    bit release_active [2][4];
    bit period_active [2];
    int flushed_words [4];
    longint drain_until [2][4];
    int ghost_count [2][4];
    longint ghost_from [2][4];
    int period_oldest [2];
    bit period_loose [2];
    int period_loose_oldest [2];
    tb_pass pending_failures [$];
    tb_pass next_failures [$];
    tb_pass own_early_failures [$];
    tb_pass kept_checks [$];
    tb_pass late_claims [4];
    tb_pass early_claims [4];
    longint queue_release_issue [2][4];

    // Watchdog. A write of CONTROL takes effect at an edge during its access, so from
    // its request until the count is next 0 the bench learns trips from disp_ready.
    bit wd_enable_writing;
    bit wd_enable_unsure;
    longint wd_maybe_trip_at;
    bit wd_enable;
    int wd_limit;
    int wd_count;
    bit wd_tripped;
    longint wd_trip_at;
    longint wd_reopen_at;
    longint wd_empty_check_at;
    longint wd_release_times [$];
    bit wd_release_sure [$];
    int wd_trips;
    longint wd_trip_times [$];
    longint wd_reopen_times [$];

    // Load-store unit
    longint last_fill [32];
    longint fill_busy_until [32];
    int fill_plan [longint];
    tb_pass ldwb_queue [$];

    // Flushes
    int flush_plan_thread [longint];
    int flush_plan_seq [longint];

    // Counters
    int count_model [4][4][2];
    int count_slack [4][4][2];

    // Measurements
    longint moved_total;
    longint issued_total;
    longint window_start;
    longint window_end;
    longint window_moved;
    longint window_issued;
    bit window_stall;
    longint window_stall_at;

    // Cycle trace for debugging, from +trace
    bit trace_on;

    // A run printed as a directed case, for the reference model
    bit dump_on;
    longint dump_base;
    int generate_limit;

    function void dump(string line);
      if (dump_on) begin
        $display("case: %s", line);
      end
    endfunction

    function longint dump_cycle();
      return cycle - dump_base;
    endfunction

    function void trace_cycle();
      string line = $sformatf("trace %0d ready %b", cycle, seen_ready);
      for (int port = 0; port < 4; port++) begin
        if (seen_valid[port] === 1'b1) begin
          line = {line, $sformatf(" | p%0d t%0d rob %02h r%0d #%0d", port, seen_uop[92 * port], seen_uop[92 * port + 1 +: 8],
                                  seen_replay[port], seen_uop[92 * port + 33 +: 24])};
        end
      end
      $display("%s", line);
    endfunction

    // Dispatch room: entries and payload words of each port, counted by cycle
    int entry_delta [4][64];
    longint entry_delta_at [4][64];
    int word_delta [4][64];
    longint word_delta_at [4][64];
    int entries_held [4];
    int words_held [4];
    longint room_from;
    bit room_wait;
    logic [3:0] ready_ring [64];
    longint ready_ring_at [64];
    longint moved_ring [4][64];
    longint release_write_ring [4][64];

    // Flush epochs of each thread
    int epoch [2];
    bit dispatched_since_flush [2];
    bit epoch_known [2];
    longint thread_flush_at [2];
    longint epoch_changes [2][$];
    longint epoch_unsure_until;

    // A flush that may follow an unseen head write-back advances the epoch or not. Each
    // world is one choice for every such flush, and disp_ready or a head seen to have
    // been written back rules worlds out.
    longint maybe_flush [2][$];
    int unsigned epoch_worlds [2][$];
    longint flush_times [2][$];
    int flush_kind [2][$];
    longint flush_release_times [2][$];
    longint head_leave_select [2][4][$];
    longint head_leave_park_lo [2][4][$];
    longint head_leave_park_hi [2][4][$];
    longint write_back_until [2];
    longint world_checks;
    longint world_prunes;
    longint sure_write_backs;
    longint open_park_decisions;
    longint room_unsure_until;

    // Samples of the design outputs
    logic [3:0] seen_ready;
    logic [3:0] seen_valid;
    logic [367:0] seen_uop;
    logic [3:0] seen_replay;

    // ---------------------------------------------------------------------------
    // Helpers

    function string describe(tb_uop u);
      return $sformatf("uop %0d (thread %0d rob %02h port %0d)", u.serial, u.thread, u.rob, u.port);
    endfunction

    function bit younger(int a_seq, int b_seq);
      return a_seq > b_seq;
    endfunction

    // Younger by ROB id, as the block compares them. The load that a parking period
    // counts from may have retired, so a uop more than 127 ids on is not younger.
    function bit rob_younger(int a_seq, int b_seq);
      int distance = (a_seq - b_seq) & 255;
      return distance >= 1 && distance <= 127;
    endfunction

    function tb_pass pass_on(int port, longint at);
      tb_pass p;
      if (at < 0) begin
        return null;
      end
      p = pass_ring[port][at & 63];
      if (p != null && p.issue == at) begin
        return p;
      end
      return null;
    endfunction

    function int claim_on(int port, longint slot);
      if (claim_cycle[port][slot & 63] == slot) begin
        return claim_ring[port][slot & 63];
      end
      return 0;
    endfunction

    function void set_claim(int port, longint slot, int state);
      if (claim_cycle[port][slot & 63] == slot && claim_ring[port][slot & 63] == 1) begin
        return;
      end
      claim_cycle[port][slot & 63] = slot;
      claim_ring[port][slot & 63] = state;
    endfunction

    function void count_event(int kind, tb_uop u);
      count_model[kind][u.port][u.thread] = (count_model[kind][u.port][u.thread] + 1) & 16'hffff;
    endfunction

    function void count_maybe(int kind, tb_uop u);
      count_slack[kind][u.port][u.thread] += 1;
    endfunction

    // ---------------------------------------------------------------------------
    // Dispatch room

    function void add_entry(int port, longint at, int delta);
      if (entry_delta_at[port][at & 63] != at) begin
        entry_delta_at[port][at & 63] = at;
        entry_delta[port][at & 63] = 0;
      end
      entry_delta[port][at & 63] += delta;
    endfunction

    function void add_word(int port, longint at, int delta);
      if (word_delta_at[port][at & 63] != at) begin
        word_delta_at[port][at & 63] = at;
        word_delta[port][at & 63] = 0;
      end
      word_delta[port][at & 63] += delta;
    endfunction

    // A payload word is held from its write until the cycle that frees it.
    function void word_open(tb_uop u, longint at);
      if (!u.word_held) begin
        u.word_held = 1;
        add_word(u.port, at, 1);
      end
    endfunction

    function void word_close(tb_uop u, longint at);
      if (u.word_held) begin
        u.word_held = 0;
        add_word(u.port, at, -1);
      end
    endfunction

    // Advances before cycle at; the list is in cycle order.
    function int epoch_count(int thread, longint at);
      int low = 0;
      int high = epoch_changes[thread].size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (epoch_changes[thread][middle] < at) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function int world_count(int thread, longint at, int unsigned world);
      int value = epoch_count(thread, at);
      foreach (maybe_flush[thread][k]) begin
        if (maybe_flush[thread][k] < at && world[k]) begin
          value += 1;
        end
      end
      return value;
    endfunction

    // First select cycle in which the queue of a parked word may move its head
    function longint release_floor(tb_pass p);
      tb_uop u = p.owner;
      longint floor = NEVER;
      if (p.parked_in_release) begin
        return p.park_lo + PARK_TO_HEAD;
      end
      foreach (release_events[u.thread][k]) begin
        if (release_events[u.thread][k] >= p.park_lo && release_events[u.thread][k] + 1 < floor) begin
          floor = release_events[u.thread][k] + 1;
        end
      end
      foreach (flush_release_times[u.thread][k]) begin
        if (flush_release_times[u.thread][k] >= p.park_lo && flush_release_times[u.thread][k] + 1 < floor) begin
          floor = flush_release_times[u.thread][k] + 1;
        end
      end
      foreach (wd_trip_times[k]) begin
        if (wd_trip_times[k] >= p.park_lo && wd_trip_times[k] + 1 < floor) begin
          floor = wd_trip_times[k] + 1;
        end
      end
      foreach (wd_release_times[k]) begin
        if (wd_release_times[k] > p.park_lo && wd_release_times[k] < floor) begin
          floor = wd_release_times[k];
        end
      end
      if (floor < p.park_lo + PARK_TO_HEAD) begin
        floor = p.park_lo + PARK_TO_HEAD;
      end
      return floor;
    endfunction

    // A park writes its queue at a fixed distance from its decision, so words that parked
    // in separate decision cycles and slots lie in the queue in that order.
    function bit parked_ahead(longint low, longint high, tb_pass p);
      return low < p.park_lo && high < p.park_hi;
    endfunction

    // First cycle in which a parked word may have been written back at the tail. Every
    // word that parked ahead of it leaves the head once before it, one every four cycles
    // from the release. A word that parked into a released queue may be behind a word
    // already written back, so only its own park bounds it.
    function longint write_back_floor(tb_pass p);
      tb_uop u = p.owner;
      longint floor = release_floor(p);
      int ahead = 0;
      if (floor == NEVER || p.parked_in_release) begin
        return floor;
      end
      foreach (parked[u.thread][u.port][k]) begin
        if (parked_ahead(parked[u.thread][u.port][k].park_lo, parked[u.thread][u.port][k].park_hi, p)) begin
          ahead += 1;
        end
      end
      foreach (head_leave_select[u.thread][u.port][k]) begin
        if (parked_ahead(head_leave_park_lo[u.thread][u.port][k], head_leave_park_hi[u.thread][u.port][k], p)
            && head_leave_select[u.thread][u.port][k] > p.park_hi
            && head_leave_select[u.thread][u.port][k] >= floor) begin
          ahead += 1;
        end
      end
      return floor + HEAD_PACE * ahead;
    endfunction

    // Hold values that one world allows for the end of cycle c: bit 0 for no hold, bit 1
    // for a hold. A word written back since it parked carries a later stamp, which may
    // be any epoch from its first possible write-back on. In a cycle in which the epoch
    // advances, a hold for either epoch is accepted.
    function int world_hold(int thread, longint c, int unsigned world);
      int options = 0;
      for (longint at = c; at <= c + 1; at++) begin
        bit sure = 0;
        bit maybe = 0;
        int now = world_count(thread, at, world);
        for (int port = 0; port < 4; port++) begin
          foreach (parked[thread][port][k]) begin
            tb_pass p = parked[thread][port][k];
            int age;
            longint floor;
            if (p.park_lo > c) begin
              continue;
            end
            age = now - world_count(thread, p.park_lo, world);
            if (age < 3) begin
              continue;
            end
            floor = write_back_floor(p);
            if (floor <= c && now - world_count(thread, floor, world) >= 3) begin
              maybe = 1;
            end else if ((age & 3) == 3) begin
              if (floor <= c) begin
                maybe = 1;
              end else begin
                sure = 1;
              end
            end
          end
        end
        options |= sure ? 2 : maybe ? 3 : 1;
      end
      return options;
    endfunction

    // Splits every world on a flush whose advance the bench cannot tell.
    function void add_maybe_flush(int thread);
      int bit_index = maybe_flush[thread].size();
      int count = epoch_worlds[thread].size();
      maybe_flush[thread].push_back(cycle);
      for (int k = 0; k < count; k++) begin
        epoch_worlds[thread].push_back(epoch_worlds[thread][k] | (1 << bit_index));
      end
    endfunction

    // A flush before every word of the thread no longer matters to the hold.
    function void drop_old_maybe(int thread);
      longint oldest = NEVER;
      int unsigned kept [$];
      for (int port = 0; port < 4; port++) begin
        foreach (parked[thread][port][k]) begin
          if (parked[thread][port][k].park_lo < oldest) begin
            oldest = parked[thread][port][k].park_lo;
          end
        end
      end
      while (maybe_flush[thread].size() > 0 && maybe_flush[thread][0] + SELECT_TO_ISSUE < oldest) begin
        void'(maybe_flush[thread].pop_front());
        kept.delete();
        foreach (epoch_worlds[thread][k]) begin
          int unsigned shifted = epoch_worlds[thread][k] >> 1;
          bit seen = 0;
          foreach (kept[j]) begin
            if (kept[j] == shifted) begin
              seen = 1;
            end
          end
          if (!seen) begin
            kept.push_back(shifted);
          end
        end
        epoch_worlds[thread] = kept;
      end
    endfunction

    // A word that another overtook in its queue was written back at the tail between
    // cycles low and high, so one of the thread's flushes from low up to the first one
    // in or after high advanced the epoch.
    function void sure_write_back(int thread, longint low, longint high, string what);
      int unsigned need = 0;
      bit after = 0;
      bit any = 0;
      int unsigned kept [$];
      sure_write_backs += 1;
      if (trace_on) begin
        $display("trace %0d %s: written back between %0d and %0d", cycle, what, low, high);
      end
      if (flush_times[thread].size() == 64 && flush_times[thread][0] >= low) begin
        return;
      end
      foreach (flush_times[thread][k]) begin
        longint at = flush_times[thread][k];
        if (at < low) begin
          continue;
        end
        any = 1;
        if (flush_kind[thread][k] == FLUSH_ADVANCE || flush_kind[thread][k] == FLUSH_UNKNOWN) begin
          return;
        end
        if (flush_kind[thread][k] == FLUSH_MAYBE) begin
          int index = -1;
          foreach (maybe_flush[thread][j]) begin
            if (maybe_flush[thread][j] == at) begin
              index = j;
            end
          end
          if (index < 0) begin
            return;
          end
          need |= 1 << index;
        end
        if (at >= high) begin
          after = 1;
          break;
        end
      end
      if (!any) begin
        dispatched_since_flush[thread] = 1;
        return;
      end
      if (!after || need == 0) begin
        return;
      end
      foreach (epoch_worlds[thread][k]) begin
        if (epoch_worlds[thread][k] & need) begin
          kept.push_back(epoch_worlds[thread][k]);
        end
      end
      if (kept.size() < epoch_worlds[thread].size()) begin
        world_prunes += 1;
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s, so a head of thread %0d was written back between %0d and %0d, but disp_ready fits no epoch advance at the flushes that followed it",
                       what, thread, low, high));
        return;
      end
      epoch_worlds[thread] = kept;
    endfunction

    // A trip closes dispatch from the cycle after it up to the cycle in which dispatch
    // opens again, and a new trip can come in that very cycle.
    function bit watchdog_closed(longint target);
      for (int k = wd_trip_times.size() - 1; k >= 0 && k >= wd_trip_times.size() - 2; k--) begin
        bit open_after = k < wd_reopen_times.size();
        if (target > wd_trip_times[k] && (!open_after || target <= wd_reopen_times[k])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // disp_ready of cycle c+1 follows from the state at the end of c, which is known
    // once the selects of c have reached the issue ports in c+3.
    function void check_dispatch_room();
      longint c = cycle - SELECT_TO_ISSUE;
      longint target = c + 1;
      bit hold = 0;
      bit expected;
      int d0;
      int ready_now;
      int options [2];
      int world_options [2][1 << MAYBE_FLUSHES];
      bit room [4];
      bit fits [2];
      bit can_free;
      bit can_hold;
      if (c < room_from) begin
        return;
      end
      for (int port = 0; port < 4; port++) begin
        if (entry_delta_at[port][c & 63] == c) begin
          entries_held[port] += entry_delta[port][c & 63];
        end
        if (word_delta_at[port][c & 63] == c) begin
          words_held[port] += word_delta[port][c & 63];
        end
      end
      if (ready_ring_at[c & 63] != c || ready_ring_at[target & 63] != target) begin
        return;
      end
      if (watchdog_closed(target)) begin
        return;
      end
      if (c <= epoch_unsure_until || (c >= room_unsure_until - 2 && c <= room_unsure_until)) begin
        return;
      end

      for (int t = 0; t < 2; t++) begin
        if (parked[t][0].size() + parked[t][1].size() + parked[t][2].size() + parked[t][3].size() != 0 && !epoch_known[t]) begin
          return;
        end
      end

      // Hold values that each thread's worlds allow, and those that disp_ready allows
      for (int t = 0; t < 2; t++) begin
        options[t] = 0;
        foreach (epoch_worlds[t][k]) begin
          world_options[t][k] = world_hold(t, c, epoch_worlds[t][k]);
          options[t] |= world_options[t][k];
        end
        if (epoch_worlds[t].size() > 1) begin
          world_checks += 1;
        end
      end
      fits[0] = 1;
      fits[1] = 1;
      for (int port = 0; port < 4; port++) begin
        d0 = moved_ring[port][(c - 1) & 63] == c - 1;
        ready_now = ready_ring[c & 63][port];
        room[port] = entries_held[port] + d0 + ready_now < QUEUE_ENTRIES
                     && words_held[port] + d0 + ready_now < PAYLOAD_WORDS
                     && release_write_ring[port][target & 63] != target;
        if (ready_ring[target & 63][port] !== room[port]) begin
          fits[0] = 0;
        end
        if (ready_ring[target & 63][port] !== 1'b0) begin
          fits[1] = 0;
        end
      end
      can_free = options[0][0] && options[1][0];
      can_hold = options[0][1] || options[1][1];
      if (!(can_free && fits[0]) && !(can_hold && fits[1])) begin
        hold = !can_free;
        for (int port = 0; port < 4; port++) begin
          d0 = moved_ring[port][(c - 1) & 63] == c - 1;
          ready_now = ready_ring[c & 63][port];
          expected = room[port] && !hold;
          if (ready_ring[target & 63][port] !== expected) begin
            fail($sformatf("disp_ready[%0d] is %b in %0d, expected %b: %0d entries, %0d payload words, %0d in D0, ready %0d in %0d%s%s",
                           port, ready_ring[target & 63][port], target, expected, entries_held[port], words_held[port], d0,
                           ready_now, c, hold ? ", an epoch about to wrap" : "",
                           release_write_ring[port][target & 63] == target ? ", a released uop writing its word" : ""));
            return;
          end
        end
        return;
      end

      // Worlds that disp_ready rules out
      for (int t = 0; t < 2; t++) begin
        int unsigned kept [$];
        if (epoch_worlds[t].size() < 2) begin
          continue;
        end
        foreach (epoch_worlds[t][k]) begin
          bit free_fits = world_options[t][k][0] && options[1 - t][0] && fits[0];
          bit hold_fits = (world_options[t][k][1] || options[1 - t][1]) && fits[1];
          if (free_fits || hold_fits) begin
            kept.push_back(epoch_worlds[t][k]);
          end
        end
        if (kept.size() < epoch_worlds[t].size()) begin
          world_prunes += 1;
          if (trace_on) begin
            $display("trace %0d disp_ready in %0d leaves %0d of %0d epoch worlds of thread %0d", cycle, target, kept.size(),
                     epoch_worlds[t].size(), t);
          end
        end
        epoch_worlds[t] = kept;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Model reset

    function void clear_model();
      last_flush = -100;
      for (int port = 0; port < 4; port++) begin
        entries_held[port] = 0;
        words_held[port] = 0;
        for (int k = 0; k < 64; k++) begin
          entry_delta_at[port][k] = -1;
          word_delta_at[port][k] = -1;
          moved_ring[port][k] = -1;
          release_write_ring[port][k] = -1;
        end
      end
      for (int k = 0; k < 64; k++) begin
        ready_ring_at[k] = -1;
      end
      room_from = 64'h7fff_ffff_ffff;
      room_wait = 1;
      for (int t = 0; t < 2; t++) begin
        epoch[t] = 0;
        dispatched_since_flush[t] = 0;
        epoch_changes[t].delete();
        epoch_known[t] = 1;
        thread_flush_at[t] = -100;
        maybe_flush[t].delete();
        epoch_worlds[t] = {0};
        flush_times[t].delete();
        flush_kind[t].delete();
        flush_release_times[t].delete();
        write_back_until[t] = -100;
        for (int port = 0; port < 4; port++) begin
          head_leave_select[t][port].delete();
          head_leave_park_lo[t][port].delete();
          head_leave_park_hi[t][port].delete();
        end
      end
      epoch_unsure_until = -1;
      room_unsure_until = -1;
      for (int t = 0; t < 2; t++) begin
        next_seq[t] = 0;
        rob_q[t].delete();
        pending[t].delete();
        recent[t].delete();
        l2_parked[t].delete();
        release_events[t].delete();
        park_fuzzy_until[t] = -1;
        period_active[t] = 0;
        period_oldest[t] = 0;
        period_loose[t] = 0;
        for (int p = 0; p < 4; p++) begin
          release_active[t][p] = 0;
          queue_release_issue[t][p] = -100;
          drain_until[t][p] = -1;
          ghost_count[t][p] = 0;
        end
        pending_failures.delete();
        next_failures.delete();
        kept_checks.delete();
        for (int p = 0; p < 4; p++) begin
          port_count[t][p] = 0;
          held_in_block[t][p] = 0;
          parked[t][p].delete();
        end
      end
      for (int p = 0; p < 4; p++) begin
        waiting[p].delete();
        for (int i = 0; i < 64; i++) begin
          pass_ring[p][i] = null;
          claim_ring[p][i] = 0;
          claim_cycle[p][i] = -1;
        end
      end
      by_serial.delete();
      zombies.delete();
      inflight.delete();
      slot_users.delete();
      drain.delete();
      free_tags.delete();
      for (int t = 0; t < 256; t++) begin
        tag_state[t] = TAG_FREE;
        tag_writer[t] = null;
        tag_readers[t] = 0;
        free_tags.push_back(t);
      end
      for (int f = 0; f < 32; f++) begin
        last_fill[f] = -1000;
        fill_busy_until[f] = -1;
      end
      fill_plan.delete();
      ldwb_queue.delete();
      flush_plan_thread.delete();
      flush_plan_seq.delete();
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          for (int t = 0; t < 2; t++) begin
            count_model[k][p][t] = 0;
            count_slack[k][p][t] = 0;
          end
        end
      end
      want_dst = -1;
      moved_count = 0;
      retired_total = 0;
      flushed_total = 0;
      wd_enable = 1;
      wd_enable_unsure = wd_enable_writing;
      wd_maybe_trip_at = -1;
      wd_limit = WD_LIMIT_RESET;
      wd_count = 0;
      wd_tripped = 0;
      wd_trip_at = -100;
      wd_reopen_at = -100;
      wd_empty_check_at = -1;
      wd_trips = 0;
      wd_trip_times.delete();
      wd_reopen_times.delete();
      wd_release_times.delete();
      wd_release_sure.delete();
      clear_starve_counts();
    endfunction

    // ---------------------------------------------------------------------------
    // Rename

    function tb_uop new_uop(int thread, int port);
      tb_uop u;
      if (rob_q[thread].size() >= ROB_SIZE || port_count[thread][port] >= PORT_LIMIT) begin
        return null;
      end
      u = new();
      u.thread = thread;
      u.port = port;
      u.src_valid[0] = 0;
      u.src_valid[1] = 0;
      u.src_ready[0] = 0;
      u.src_ready[1] = 0;
      u.src_tag[0] = rand_below(256);
      u.src_tag[1] = rand_below(256);
      u.producer[0] = null;
      u.producer[1] = null;
      u.dst_valid = 0;
      u.dst = rand_below(256);
      u.wb_wake = 0;
      return u;
    endfunction

    function void use_source(tb_uop u, int index, int tag);
      u.src_valid[index] = 1;
      u.src_tag[index] = tag;
      u.producer[index] = tag_writer[tag];
      u.src_ready[index] = 0;
    endfunction

    // Rename lets go of a tag, so that it can be named again once its writer is done.
    function void drop_tag(int tag);
      tb_uop writer = tag_writer[tag];
      if (tag_state[tag] != TAG_LIVE || writer == null) begin
        return;
      end
      foreach (recent[writer.thread][k]) begin
        if (recent[writer.thread][k] == tag) begin
          recent[writer.thread].delete(k);
          break;
        end
      end
      tag_state[tag] = TAG_DRAIN;
      drain.push_back(tag);
    endfunction

    function bit [103:0] uop_bits(tb_uop u);
      bit [103:0] bits;
      bits[91:0] = u.payload;
      bits[92] = u.src_valid[0];
      bits[93] = u.src_ready[0];
      bits[94] = u.src_valid[1];
      bits[95] = u.src_ready[1];
      bits[96] = u.dst_valid;
      bits[97] = u.wb_wake;
      bits[103:98] = 0;
      return bits;
    endfunction

    // Allocates the destination and enters the uop into the thread's program order.
    function bit commit_uop(tb_uop u);
      int index;
      int old;
      if (u.dst_valid) begin
        if (free_tags.size() == 0) begin
          return 0;
        end
        index = rand_below(free_tags.size());
        if (want_dst >= 0) begin
          index = -1;
          foreach (free_tags[k]) begin
            if (free_tags[k] == want_dst) begin
              index = k;
            end
          end
          want_dst = -1;
          if (index < 0) begin
            return 0;
          end
        end
        u.dst = free_tags[index];
        free_tags.delete(index);
        tag_state[u.dst] = TAG_LIVE;
        tag_writer[u.dst] = u;
        tag_readers[u.dst] = 0;
        recent[u.thread].push_back(u.dst);
        while (recent[u.thread].size() > recent_depth) begin
          old = recent[u.thread].pop_front();
          tag_state[old] = TAG_DRAIN;
          drain.push_back(old);
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (u.src_valid[i]) begin
          tag_readers[u.src_tag[i]] += 1;
        end
      end
      u.serial = next_serial;
      next_serial += 1;
      u.seq = next_seq[u.thread];
      next_seq[u.thread] += 1;
      u.rob = u.seq & 255;
      if (!cases_mode) begin
        u.payload[91:57] = {rand32(), rand32()};
        u.payload[56:33] = u.serial[23:0];
      end
      u.payload[32:25] = u.src_tag[1];
      u.payload[24:17] = u.src_tag[0];
      u.payload[16:9] = u.dst;
      u.payload[8:1] = u.rob;
      u.payload[0] = u.thread[0];
      rob_q[u.thread].push_back(u);
      pending[u.thread].push_back(u);
      by_serial[u.serial & 24'hffffff] = u;
      port_count[u.thread][u.port] += 1;
      return 1;
    endfunction

    function int pick_source(int thread);
      int size = recent[thread].size();
      if (size == 0) begin
        return -1;
      end
      if (chance(600)) begin
        return recent[thread][size - 1 - rand_below(size < 4 ? size : 4)];
      end
      return recent[thread][rand_below(size)];
    endfunction

    // One uop of the random mix
    function bit generate_uop(int thread);
      tb_uop u;
      int port;
      int roll;
      int tag;
      if (generate_limit > 0 && next_seq[thread] >= generate_limit) begin
        return 0;
      end
      roll = rand_below(port_weight[0] + port_weight[1] + port_weight[2] + port_weight[3]);
      port = 0;
      while (roll >= port_weight[port]) begin
        roll -= port_weight[port];
        port += 1;
      end
      u = new_uop(thread, port);
      if (u == null) begin
        return 0;
      end
      for (int i = 0; i < 2; i++) begin
        if (chance(src_rate)) begin
          tag = pick_source(thread);
          if (tag >= 0) begin
            use_source(u, i, tag);
            if (tag_writer[tag].retired && chance(src_ready_rate)) begin
              u.src_ready[i] = 1;
            end
          end
        end
      end
      u.dst_valid = chance(dst_rate[port]);
      if (port == PORT_LOAD && u.dst_valid) begin
        u.wb_wake = chance(wb_rate);
      end
      if (port == PORT_LOAD && chance(livelock_rate)) begin
        u.livelock = 1;
      end
      return commit_uop(u);
    endfunction

    // A replay-free group of four uops of one thread, one for each port, whose
    // sources were written at least three groups earlier.
    function bit generate_group(int thread);
      tb_uop group [4];
      int order [4];
      int swap;
      int other;
      int size;
      int tag;
      if (rob_q[thread].size() > ROB_SIZE - 4 || free_tags.size() < 4) begin
        return 0;
      end
      for (int p = 0; p < 4; p++) begin
        if (port_count[thread][p] >= PORT_LIMIT) begin
          return 0;
        end
        order[p] = p;
      end
      for (int p = 3; p > 0; p--) begin
        other = rand_below(p + 1);
        swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < 4; k++) begin
        group[k] = new_uop(thread, order[k]);
        for (int i = 0; i < 2; i++) begin
          size = recent[thread].size();
          if (size > 12 && chance(src_rate)) begin
            tag = recent[thread][rand_below(size - 12)];
            use_source(group[k], i, tag);
            if (tag_writer[tag].retired && chance(src_ready_rate)) begin
              group[k].src_ready[i] = 1;
            end
          end
        end
        group[k].dst_valid = order[k] != PORT_STA;
        void'(commit_uop(group[k]));
      end
      return 1;
    endfunction

    function void run_generator();
      int thread;
      if (!traffic_on) begin
        return;
      end
      for (int k = 0; k < 2; k++) begin
        thread = k;
        if (!traffic_threads[thread]) begin
          continue;
        end
        if (workload_mode) begin
          while (pending[thread].size() < 12) begin
            if (!generate_group(thread)) begin
              break;
            end
          end
        end else begin
          for (int n = 0; n < 8 && pending[thread].size() < 8; n++) begin
            if (!generate_uop(thread)) begin
              break;
            end
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Tags and retirement

    function void release_sources(tb_uop u);
      for (int i = 0; i < 2; i++) begin
        if (u.src_valid[i]) begin
          tag_readers[u.src_tag[i]] -= 1;
        end
      end
    endfunction

    function longint last_issue(tb_uop u);
      if (u.passes.size() == 0) begin
        return -1;
      end
      return u.passes[u.passes.size() - 1].issue;
    endfunction

    function void free_tags_step();
      int tag;
      tb_uop w;
      longint gap;
      for (int k = drain.size() - 1; k >= 0; k--) begin
        tag = drain[k];
        w = tag_writer[tag];
        if (tag_readers[tag] != 0) begin
          continue;
        end
        if (w != null) begin
          if (!w.retired && !w.flushed) begin
            continue;
          end
          gap = last_issue(w);
          if (w.flushed && w.flush_cycle > gap) begin
            gap = w.flush_cycle;
          end
          if (cycle < gap + TAG_REUSE_GAP + 1) begin
            continue;
          end
        end
        tag_state[tag] = TAG_FREE;
        tag_writer[tag] = null;
        drain.delete(k);
        free_tags.push_back(tag);
      end
    endfunction

    // The cycle from which a consumer may issue with this producer's result
    function longint value_time(tb_uop p);
      int index;
      tb_pass chosen;
      if (p.port == PORT_LOAD && p.wb_wake) begin
        return p.ldwb_at < 0 ? 64'h7fff_ffff_ffff : p.ldwb_at + SELECT_TO_ISSUE;
      end
      if (p.passes.size() == 0) begin
        return 64'h7fff_ffff_ffff;
      end
      if (p.port == PORT_LOAD) begin
        chosen = p.passes[p.passes.size() - 1];
      end else begin
        index = 0;
        for (int k = 0; k < p.passes.size(); k++) begin
          if (p.passes[k].bad) begin
            index = k + 1;
          end
        end
        if (index >= p.passes.size()) begin
          index = p.passes.size() - 1;
        end
        chosen = p.passes[index];
      end
      return chosen.bus_cycle() + SELECT_TO_ISSUE;
    endfunction

    function void check_dependencies(tb_uop u);
      tb_uop p;
      longint final_issue = last_issue(u);
      for (int i = 0; i < 2; i++) begin
        if (!u.src_valid[i] || u.src_ready[i] || u.producer[i] == null) begin
          continue;
        end
        p = u.producer[i];
        if (final_issue < value_time(p)) begin
          fail($sformatf("%s completed with its last pass in %0d, before the result of %s could be there (%0d)",
                         describe(u), final_issue, describe(p), value_time(p)));
        end
      end
    endfunction

    function void retire_step();
      tb_uop u;
      for (int t = 0; t < 2; t++) begin
        while (rob_q[t].size() > 0) begin
          u = rob_q[t][0];
          if (!u.done || u.parked) begin
            break;
          end
          if (u.port == PORT_LOAD && u.wb_wake && u.dst_valid && u.ldwb_at < 0) begin
            break;
          end
          check_dependencies(u);
          u.retired = 1;
          u.retired_at = cycle;
          void'(rob_q[t].pop_front());
          port_count[t][u.port] -= 1;
          held_in_block[t][u.port] -= 1;
          retired_total += 1;
          release_sources(u);

          // Kept a while, so that a late issue of it is reported by name.
          zombies.push_back(u);
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Load slots

    function void take_slot(tb_uop u);
      int held = 0;
      longint select = cycle - SELECT_TO_ISSUE;
      for (int k = slot_users.size() - 1; k >= 0; k--) begin
        tb_uop other = slot_users[k];
        if (!other.slot_held && other.slot_freed_at + SLOT_REST < select - 64) begin
          slot_users.delete(k);
          continue;
        end
        if (other == u) begin
          continue;
        end
        if (other.slot_held || other.slot_freed_at + SLOT_REST > select) begin
          held += 1;
        end
      end
      if (held >= LOAD_SLOTS) begin
        fail($sformatf("%s was selected in %0d while all %0d load slots were held", describe(u), select, LOAD_SLOTS));
      end
      u.slot_held = 1;
      u.slot_tenure += 1;
      u.slot_freed_at = -1;
      u.slot_deferred = 0;
      foreach (slot_users[k]) begin
        if (slot_users[k] == u) begin
          return;
        end
      end
      slot_users.push_back(u);
    endfunction

    // A slot is freed when its load passes, parks or is flushed. Its bit leaves every
    // mask, and a failure still open ends there.
    function void free_slot(tb_uop u, longint at);
      if (!u.slot_held) begin
        return;
      end
      u.slot_held = 0;
      u.slot_freed_at = at;
      u.slot_deferred = 0;
      u.slot_kept = 0;
      foreach (u.failures[k]) begin
        if (u.failures[k].recover < 0) begin
          u.failures[k].recover = at;
        end
      end
    endfunction

    // Whether the load of a pass held the slot of that pass at the given cycle
    function bit slot_held_since(tb_pass p, longint at);
      tb_uop load = p.owner;
      return load.slot_tenure == p.tenure && (load.slot_held || load.slot_freed_at > at);
    endfunction

    function tb_failure open_failure(tb_uop load, int tenure, longint at);
      foreach (load.failures[k]) begin
        tb_failure f = load.failures[k];
        if (f.tenure == tenure && f.at <= at && (f.recover < 0 || f.recover > at)) begin
          return f;
        end
      end
      return null;
    endfunction

    // ---------------------------------------------------------------------------
    // Speculation

    function void add_root(tb_pass p, tb_pass root);
      foreach (p.roots[k]) begin
        if (p.roots[k] == root) begin
          return;
        end
      end
      p.roots.push_back(root);
    endfunction

    function bit holds_slot(tb_pass p, tb_failure f);
      foreach (p.roots[k]) begin
        if (p.roots[k].owner == f.load && p.roots[k].tenure == f.tenure) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit producers_done(tb_uop u);
      for (int i = 0; i < 2; i++) begin
        if (u.src_valid[i] && !u.src_ready[i] && u.producer[i] != null && !u.producer[i].done) begin
          return 0;
        end
        if (u.src_valid[i] && u.producer[i] != null && u.producer[i].wb_wake && u.producer[i].ldwb_at < 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // The cycle by which every producer of the uop was done, -1 while one is not
    function longint producers_done_at(tb_uop u);
      longint at = 0;
      for (int i = 0; i < 2; i++) begin
        tb_uop producer = u.producer[i];
        if (!u.src_valid[i] || u.src_ready[i] || producer == null) begin
          continue;
        end
        if (!producer.done || (producer.wb_wake && producer.ldwb_at < 0)) begin
          return -1;
        end
        at = producer.done_at > at ? producer.done_at : at;
        if (producer.wb_wake) begin
          at = producer.ldwb_at > at ? producer.ldwb_at : at;
        end
      end
      return at;
    endfunction

    function void add_marker(tb_pass p, tb_uop load, longint at);
      foreach (p.marker_loads[k]) begin
        if (p.marker_loads[k] == load) begin
          return;
        end
      end
      p.marker_loads.push_back(load);
      p.marker_times.push_back(at);
    endfunction

    // A pass is set to replay once a mark has reached it or its loop is decided. A mark
    // that reaches it then also marks the uop's next pass, and one whose loop is
    // decided takes no more marks itself.
    function void mark_pass(tb_pass p, tb_failure f, longint at);
      tb_uop u = p.owner;
      if (p.claimed_at >= 0 && p.claimed_at < at) begin
        return;
      end
      if (!p.bad) begin
        p.bad = 1;
        p.bad_at = at;
      end
      if (u.port == PORT_LOAD) begin
        u.kept_fill = -1;
      end
      if (p.loop != LOOP_NONE || p.early_marked || p.late_marked) begin
        if (!u.carried) begin
          u.carried = 1;
          u.carried_at = at;
        end
        u.carried_loads.push_back(f.load);
        u.carried_times.push_back(at == f.at ? f.marked : at);
        if (trace_on) begin
          $display("trace %0d mark of %s pass %0d carried to its next pass", cycle, describe(u), p.number);
        end
        // A pass whose loop was decided at its early decision in this cycle parks when
        // the load parks, at its early claim or at its late claim if it loses that slot.
        if (p.loop != LOOP_NONE) begin
          if (f.parking || at == p.issue + EARLY_DECISION) begin
            add_marker(p, f.load, f.marked);
          end
          return;
        end
      end
      if (trace_on) begin
        $display("trace %0d mark %s pass %0d through %s (%s)", cycle, describe(u), p.number, describe(f.load),
                 f.late ? "late" : "early");
      end
      if (f.late || at >= p.issue + EARLY_DECISION) begin
        if (!p.late_marked) begin
          p.late_marked = 1;
          p.late_marked_at = at;
        end
      end else begin
        if (!p.early_marked) begin
          p.early_marked = 1;
          p.early_marked_at = at;
        end
        p.early_roots.push_back(f.load);
      end
      add_marker(p, f.load, at == f.at ? f.marked : at);
    endfunction

    function void premature(tb_pass p, string reason);
      string kind = "released";
      case (p.kind)
        PASS_FIRST: kind = "first";
        PASS_EARLY: kind = "early replay";
        PASS_LATE: kind = "late replay";
        default: ;
      endcase
      fail($sformatf("%s issued in %0d (%s pass %0d) %s", describe(p.owner), p.issue, kind, p.number, reason));
    endfunction

    // Collects the load passes whose outcome this pass depends on, and applies the
    // marks it took between its select and its issue.
    function void compute_roots(tb_pass p);
      tb_uop u = p.owner;
      tb_uop producer;
      tb_pass used;
      tb_failure f;
      tb_failure later [$];
      longint select = p.select_cycle();
      bit queued = (p.kind == PASS_FIRST);
      bit loop = (p.kind == PASS_EARLY || p.kind == PASS_LATE);
      bit stale = 0;
      for (int i = 0; i < 2; i++) begin
        if (!u.src_valid[i] || u.src_ready[i] || u.producer[i] == null) begin
          continue;
        end
        producer = u.producer[i];
        if (producer.port == PORT_LOAD && producer.wb_wake) begin
          if (producer.ldwb_at < 0 || producer.ldwb_at > select) begin
            if (loop) begin
              stale = 1;
            end else begin
              premature(p, $sformatf("before the writeback tag of %s was kept by a pass that passed", describe(producer)));
            end
          end
          continue;
        end
        used = null;
        for (int k = producer.passes.size() - 1; k >= 0; k--) begin
          if (producer.passes[k].bus_cycle() <= select) begin
            used = producer.passes[k];
            break;
          end
        end
        // The ready table shows the tag not ready until a pass that is not marked
        // broadcasts it again.
        if (loop && (used == null || (used.bad && used.bad_at <= select))) begin
          stale = 1;
        end
        if (used == null) begin
          if (loop) begin
            continue;
          end
          premature(p, $sformatf("before %s broadcast its tag", describe(producer)));
          return;
        end

        // A marked pass's broadcast wakes nothing.
        if (!loop && used.bad && used.bad_at <= used.bus_cycle()) begin
          premature(p, $sformatf("woken by pass %0d of %s, which was marked in %0d before its broadcast",
                                 used.number, describe(producer), used.bad_at));
        end
        if (producer.port == PORT_LOAD && used.state != STATE_GOOD && slot_held_since(used, select)) begin
          add_root(p, used);
        end
        foreach (used.roots[k]) begin
          tb_pass root = used.roots[k];
          if (root.state != STATE_GOOD && slot_held_since(root, select)) begin
            add_root(p, root);
          end
        end
      end

      // Slots failed when it took its slot
      foreach (p.roots[k]) begin
        f = open_failure(p.roots[k].owner, p.roots[k].tenure, select);
        if (f != null && !(k > 0 && holds_before(p, f.load, k))) begin
          if (queued) begin
            premature(p, $sformatf("selected in %0d while the slot of %s had failed in %0d", select, describe(f.load), f.at));
          end
          mark_pass(p, f, select);
        end
      end

      // A mark handed on by an earlier pass sends this one round the late loop.
      if (u.carried && select >= u.carried_at) begin
        u.carried = 0;
        p.late_marked = 1;
        p.late_marked_at = select;
        if (!p.bad) begin
          p.bad = 1;
          p.bad_at = u.carried_at;
        end
        foreach (u.carried_loads[k]) begin
          add_marker(p, u.carried_loads[k], u.carried_times[k]);
        end
        u.carried_loads.delete();
        u.carried_times.delete();
        if (trace_on) begin
          $display("trace %0d carried mark on %s pass %0d", cycle, describe(u), p.number);
        end
      end

      // A loop pass that reads a source not ready is marked early, through no slot.
      if (stale && !p.early_marked && !p.late_marked) begin
        p.early_marked = 1;
        p.early_marked_at = select;
        if (!p.bad) begin
          p.bad = 1;
          p.bad_at = select;
        end
        if (trace_on) begin
          $display("trace %0d %s pass %0d reads a source not ready", cycle, describe(u), p.number);
        end
      end

      // Slots that failed since its select, in their order
      foreach (p.roots[k]) begin
        if (k > 0 && holds_before(p, p.roots[k].owner, k)) begin
          continue;
        end
        foreach (p.roots[k].owner.failures[n]) begin
          f = p.roots[k].owner.failures[n];
          if (f.tenure == p.roots[k].tenure && f.at > select && f.at <= cycle) begin
            later.push_back(f);
          end
        end
      end
      later.sort(x) with (x.at);
      foreach (later[k]) begin
        mark_pass(p, later[k], later[k].at);
      end
    endfunction

    function bit holds_before(tb_pass p, tb_uop load, int index);
      for (int k = 0; k < index; k++) begin
        if (p.roots[k].owner == load) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The slot of a load fails; every pass holding its bit that has not yet left for
    // its next loop is marked.
    function void fail_slot(tb_pass load_pass, bit late);
      tb_failure f = new();
      tb_uop load = load_pass.owner;
      if (!load.slot_held) begin
        return;
      end
      f.load = load;
      f.source = load_pass;
      f.at = cycle;
      f.recover = -1;
      f.late = late;
      f.tenure = load.slot_tenure;

      // A load that a mark sent to park marks as of its park, so that its holders park too.
      f.marked = cycle;
      if (load_pass.failure_due && load_pass.claimed_at >= 0) begin
        f.marked = load_pass.claimed_at;
        f.parking = load_pass.state == STATE_PARKED || (load_pass.allow & ALLOW_PARK) != 0;
      end
      load_pass.failure_due = 0;
      load_pass.failed_slot = 1;
      if (trace_on) begin
        $display("trace %0d slot of %s fails %s", cycle, describe(load), late ? "late" : "early");
      end
      load.failures.push_back(f);
      foreach (inflight[k]) begin
        tb_pass p = inflight[k];
        if (p.owner != load && p.state == STATE_PENDING && holds_slot(p, f)) begin
          mark_pass(p, f, cycle);
        end
      end
    endfunction

    function bit thread_parking(int thread, int seq, longint at);
      foreach (l2_parked[thread][k]) begin
        tb_uop load = l2_parked[thread][k];
        if (!load.flushed && load.parked_at <= at && (seq < 0 || younger(seq, load.seq))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A uop surely waits while a producer has not yet driven its tag.
    function bit surely_waiting(tb_uop u, longint at);
      for (int i = 0; i < 2; i++) begin
        tb_uop producer = u.producer[i];
        if (!u.src_valid[i] || u.src_ready[i] || producer == null) begin
          continue;
        end
        if (producer.wb_wake && (producer.ldwb_at < 0 || producer.ldwb_at >= at)) begin
          return 1;
        end
        if (!producer.wb_wake && (producer.passes.size() == 0 || producer.passes[0].bus_cycle() >= at)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A head seen now left its queue three cycles ago. If every word still listed for
    // the thread parked after that, the queues were empty then and the period ended.
    // An L2-miss park since then starts the next one.
    function void end_period_after_issue(int thread);
      longint left = cycle - SELECT_TO_ISSUE;
      bit restart = 0;
      int oldest = 0;
      if (!period_active[thread]) begin
        return;
      end

      // A claim that may have parked by then counts as a word.
      foreach (inflight[k]) begin
        tb_pass p = inflight[k];
        if (p.owner.thread == thread && p.state == STATE_PENDING && (p.allow & ALLOW_PARK) && p.claimed_at >= 0
            && p.claimed_at <= left) begin
          return;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (drain_until[thread][port] >= left) begin
          return;
        end
        foreach (parked[thread][port][k]) begin
          tb_pass p = parked[thread][port][k];
          if (p.park_lo <= left) begin
            return;
          end
          if (p.l2_park && (!restart || younger(oldest, p.owner.seq))) begin
            restart = 1;
            oldest = p.owner.seq;
          end
        end
      end
      period_active[thread] = restart;
      period_oldest[thread] = oldest;
      period_loose[thread] = 0;
      if (trace_on) begin
        $display("trace %0d parking period of thread %0d ended in %0d", cycle, thread, left);
      end
    endfunction

    // Whether every parked uop of the thread may have left its queue by this cycle. Parks
    // decided in this cycle are not in the queues yet, so they do not hold the period.
    function bit period_may_end(int thread, longint at);
      for (int port = 0; port < 4; port++) begin
        foreach (parked[thread][port][k]) begin
          if (parked[thread][port][k].park_lo >= at) begin
            continue;
          end
          if (!release_seen(parked[thread][port][k], at + SELECT_TO_ISSUE) || surely_waiting(parked[thread][port][k].owner, at)) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // 0: the uop replays, 1: it parks, 2: either is allowed
    function int park_status(tb_pass p, longint at);
      tb_uop u = p.owner;
      int status = 0;
      if (wd_tripped && at > wd_trip_at) begin
        return 1;
      end

      // Younger than a load of the thread that parks on an L2 miss in the cycle in which
      // the replay was decided
      if (p.now_park) begin
        return 1;
      end
      foreach (l2_now[u.thread][k]) begin
        if (l2_now[u.thread][k].parked_at == at && rob_younger(u.seq, l2_now[u.thread][k].seq)) begin
          return 1;
        end
      end

      // Marked through the slot of a load that has parked since the mark
      foreach (p.marker_loads[k]) begin
        tb_uop load = p.marker_loads[k];
        foreach (load.park_times[n]) begin
          if (load.park_times[n] >= p.marker_times[k] && load.park_times[n] <= at) begin
            return 1;
          end
        end
        if (load.park_unsure_from >= 0 && load.park_unsure_from <= at) begin
          status = 2;
        end
      end
      if (at <= park_fuzzy_until[u.thread]) begin
        status = 2;
      end

      // The parking period lasts until the thread's queues have emptied. While we cannot
      // tell whether it ended before its latest L2-miss park, it counts from that park or
      // from the older load, so a uop must park only when it is younger than both.
      if (period_active[u.thread] && rob_younger(u.seq, period_oldest[u.thread])) begin
        if (!period_may_end(u.thread, at)
            && (!period_loose[u.thread] || rob_younger(u.seq, period_loose_oldest[u.thread]))) begin
          if (trace_on) begin
            $display("trace %0d %s pass %0d parks, younger than rob %02h of the parking period", at, describe(u), p.number,
                     period_oldest[u.thread] & 255);
          end
          return 1;
        end
        status = 2;
      end
      if (period_loose[u.thread] && rob_younger(u.seq, period_loose_oldest[u.thread])) begin
        status = 2;
      end
      return status;
    endfunction

    // A park known only once its slot passed released its queue back in its decision
    // cycle, so uops that parked there since then are released too.
    function void upgrade_later_parks(tb_pass p);
      tb_uop u = p.owner;
      foreach (parked[u.thread][u.port][k]) begin
        tb_pass later = parked[u.thread][u.port][k];
        if (later.parked_in_release || later.park_lo < p.park_lo || wd_tripped) begin
          continue;
        end
        later.parked_in_release = 1;
        if (later.owner.l2_parked) begin
          later.owner.l2_parked = 0;
          for (int n = 0; n < l2_parked[u.thread].size(); n++) begin
            if (l2_parked[u.thread][n] == later.owner) begin
              l2_parked[u.thread].delete(n);
              break;
            end
          end
        end
      end
    endfunction

    function void park_pass(tb_pass p, longint low, longint high);
      tb_uop u = p.owner;
      p.state = STATE_PARKED;
      p.park_lo = low;
      p.park_hi = high;
      p.parked_in_release = release_active[u.thread][u.port] || (!thread_parking(u.thread, -1, low) && !wd_tripped);
      if (low > thread_flush_at[u.thread]) begin
        dispatched_since_flush[u.thread] = 1;
      end else if (cycle > thread_flush_at[u.thread]) begin
        epoch_known[u.thread] = 0;
      end
      word_close(u, low);
      if (p.parked_in_release) begin
        release_active[u.thread][u.port] = 1;
        upgrade_later_parks(p);
      end
      u.parked = 1;
      u.park_times.push_back(low);

      // A released uop waits for its sources anyway, so the park ends a carried mark.
      u.carried = 0;
      u.carried_loads.delete();
      u.carried_times.delete();
      u.park_unsure_from = -1;
      parked[u.thread][u.port].push_back(p);
      if (parked[u.thread][u.port].size() + ghost_count[u.thread][u.port] > REPLAY_QUEUE_WORDS) begin
        fail($sformatf("replay queue (thread %0d port %0d) holds %0d uops, more than its %0d words", u.thread, u.port,
                       parked[u.thread][u.port].size() + ghost_count[u.thread][u.port], REPLAY_QUEUE_WORDS));
      end
      if (trace_on) begin
        $display("trace %0d %s parks from pass %0d (decided %0d)%s", cycle, describe(u), p.number, low,
                 p.parked_in_release ? ", released in turn" : "");
      end
      count_event(COUNT_PARKED, u);
      // A load sent to park by a mark keeps its slot until that failure has marked
      // every holder of its bit.
      if (u.port == PORT_LOAD && p.failure_due) begin
        u.slot_kept = 1;
      end else if (u.port == PORT_LOAD) begin
        free_slot(u, p.mark_failure && low < cycle ? low + 1 : low);
        if (low < cycle) begin
          undo_deferral(u, low);
        end
      end
    endfunction

    // A load park that was known only at its slot freed the slot, and ended its late-only
    // flag, back in its decision cycle. Early decisions since then that the flag sent
    // round the late loop are taken again.
    function void undo_deferral(tb_uop load, longint freed);
      foreach (inflight[k]) begin
        tb_pass p = inflight[k];
        longint decided = p.issue + EARLY_DECISION;
        bit through = 0;
        bit other = 0;
        if (p.state != STATE_PENDING || !p.deferred_late || p.late_marked || p.late_decided || p.claimed_at >= 0
            || decided <= freed || decided > cycle) begin
          continue;
        end
        foreach (p.early_roots[n]) begin
          tb_uop root = p.early_roots[n];
          if (root == load) begin
            through = 1;
          end else if (root.slot_deferred && root.slot_held && root.slot_deferred_at < decided) begin
            other = 1;
          end
        end
        if (!through || other) begin
          continue;
        end
        p.deferred_late = 0;
        if (claim_on(p.owner.port, p.early_slot) == 1) begin
          continue;
        end
        p.loop = LOOP_EARLY;
        if (trace_on) begin
          $display("trace %0d %s pass %0d replays early after all, the slot of %s was freed in %0d", cycle,
                   describe(p.owner), p.number, describe(load), freed);
        end

        // A marked load that failed its slot already did so early.
        foreach (p.owner.failures[n]) begin
          if (p.owner.failures[n].source == p) begin
            p.owner.failures[n].late = 0;
          end
        end
        set_claim(p.owner.port, p.early_slot, 1);
        claim(p, ALLOW_EARLY, decided);
      end
    endfunction

    function bit fill_recent(int tag, longint verdict_at);
      return last_fill[tag] >= verdict_at - (FILL_WINDOW - 1) && last_fill[tag] <= verdict_at;
    endfunction

    // ---------------------------------------------------------------------------
    // Decisions

    // A claim takes the replay slot: the uop parks there or replays.
    function void claim(tb_pass p, int outcome, longint at = -1);
      tb_uop u = p.owner;
      longint now = at < 0 ? cycle : at;
      int status = park_status(p, now);
      p.claimed_at = now;
      if (status != 1) begin
        p.allow |= outcome;
      end
      if (status != 0) begin
        p.allow |= ALLOW_PARK;
      end
      if (status == 2 && u.port == PORT_LOAD) begin
        u.park_unsure_from = now;
      end
      if (status == 2) begin
        open_park_decisions += 1;
      end
      if (p.allow == ALLOW_PARK) begin
        park_pass(p, now, outcome == ALLOW_EARLY ? p.early_slot : p.late_slot);
      end
      if (trace_on) begin
        $display("trace %0d %s pass %0d claims its %s slot, allows %0d", now, describe(u), p.number,
                 outcome == ALLOW_EARLY ? "early" : "late", p.allow);
      end
    endfunction

    // A load parks on an L2 miss, reported for the pass or kept from an earlier one, and
    // becomes its thread's oldest parked load unless its queue is released already.
    function void park_l2(tb_pass p, int tag, longint slot);
      tb_uop u = p.owner;
      p.claimed_at = cycle;
      p.allow = ALLOW_PARK;
      set_claim(u.port, slot, 1);
      u.fill_tag = tag;
      u.kept_fill = -1;
      u.parked_at = cycle;
      p.l2_park = 1;
      l2_now[u.thread].push_back(u);
      // A park into a released queue needs no fill, but it still starts the parking period.
      // Heads still in flight may have emptied the queues, so the period in progress
      // may have ended and this park may start a new one.
      if (period_active[u.thread] && period_may_end(u.thread, cycle) && rob_younger(u.seq, period_oldest[u.thread])) begin
        if (!period_loose[u.thread] || rob_younger(period_loose_oldest[u.thread], period_oldest[u.thread])) begin
          period_loose_oldest[u.thread] = period_oldest[u.thread];
        end
        period_loose[u.thread] = 1;
        period_oldest[u.thread] = u.seq;
      end
      if (!period_active[u.thread] || rob_younger(period_oldest[u.thread], u.seq)) begin
        period_oldest[u.thread] = u.seq;
      end
      // In the world in which the period has not ended, the park also takes over the older
      // reference when it is older by ROB id, as it does across a wrap of the ids.
      if (period_loose[u.thread] && rob_younger(period_loose_oldest[u.thread], u.seq)) begin
        period_loose_oldest[u.thread] = u.seq;
      end
      period_active[u.thread] = 1;
      if (trace_on) begin
        $display("trace %0d %s parks on an L2 miss, period of thread %0d counts from rob %02h%s", cycle, describe(u),
                 u.thread, period_oldest[u.thread] & 255,
                 period_loose[u.thread] ? $sformatf(", or from rob %02h", period_loose_oldest[u.thread] & 255) : "");
      end
      if (!release_active[u.thread][u.port]) begin
        u.l2_parked = 1;
        l2_parked[u.thread].push_back(u);
      end else if (trace_on) begin
        $display("trace %0d %s parks into a released queue holding %0d uops", cycle, describe(u),
                 parked[u.thread][u.port].size());
      end
      park_pass(p, cycle, slot);
    endfunction

    // Own late verdict of a load: the slot fails in the decision cycle, and an L2 miss
    // of an unmarked pass with no recent fill parks the load. So does any failure of
    // an unmarked pass while an earlier L2 miss is kept.
    function void decide_own_late(tb_pass p);
      tb_uop u = p.owner;
      fail_slot(p, 1);
      if (p.own_l2miss && !p.late_marked && !fill_recent(p.fill_tag, p.issue + LATE_VERDICT)) begin
        p.late_decided = 1;
        p.loop = LOOP_LATE;
        park_l2(p, p.fill_tag, p.late_slot);
      end else if (!p.own_l2miss && u.kept_fill >= 0 && !p.bad) begin
        p.late_decided = 1;
        p.loop = LOOP_LATE;
        park_l2(p, u.kept_fill, p.late_slot);
      end
    endfunction

    // An L2 miss reported for a pass that failed its early check, and was not marked, is
    // kept for the load's next pass unless its fill came in the last 16 cycles.
    function void keep_l2_miss(tb_pass p);
      tb_uop u = p.owner;
      if (u.flushed || p.bad || fill_recent(p.fill_tag, p.issue + LATE_VERDICT) || u.done) begin
        return;
      end
      u.kept_fill = p.fill_tag;
      if (trace_on) begin
        $display("trace %0d %s keeps the L2 miss of pass %0d, fill tag %02h", cycle, describe(u), p.number, p.fill_tag);
      end
    endfunction

    // Late decisions choose the loop; the claims follow once every loop is known.
    function void decide_late(tb_pass p);
      tb_uop u = p.owner;
      if (p.state != STATE_PENDING || p.late_decided || p.loop == LOOP_EARLY) begin
        return;
      end
      p.late_decided = 1;
      if (p.loop == LOOP_NONE && !p.own_late && !p.own_l2miss && !p.late_marked) begin
        p.state = STATE_GOOD;
        u.done = 1;
        u.done_at = cycle;
        word_close(u, cycle);
        if (u.port == PORT_LOAD) begin
          free_slot(u, cycle);
          u.kept_fill = -1;
          if (u.wb_wake && u.dst_valid && p.wb_sent_at >= 0) begin
            u.ldwb_at = cycle + 1;
          end
        end
        return;
      end
      p.loop = LOOP_LATE;

      // A kept L2 miss whose early slot went to a late replay parks the load at its
      // late claim, if the miss is still kept.
      if (p.kept_park && u.kept_fill >= 0) begin
        park_l2(p, u.kept_fill, p.late_slot);
        return;
      end
      late_claims[u.port] = p;
    endfunction

    function void schedule_failure(tb_pass p);
      next_failures.push_back(p);
      p.failed_slot = 1;
      p.failure_due = 1;
      p.mark_failure = 1;
    endfunction

    // Slots that marked this pass early and hold a late-only flag
    function bit through_deferred(tb_pass p);
      foreach (p.early_roots[k]) begin
        tb_uop load = p.early_roots[k];
        if (load.slot_deferred && load.slot_held && load.slot_deferred_at < cycle) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void set_deferred(tb_pass p);
      foreach (p.early_roots[k]) begin
        tb_uop load = p.early_roots[k];
        if (!load.slot_deferred && load.slot_held) begin
          load.slot_deferred = 1;
          load.slot_deferred_at = cycle;
        end
      end
      if (p.owner.port == PORT_LOAD && !p.owner.slot_deferred) begin
        p.owner.slot_deferred = 1;
        p.owner.slot_deferred_at = cycle;
      end
    endfunction

    // Early decisions see the marks of earlier cycles only, and come before the slot
    // failures of their cycle.
    function void decide_early(tb_pass p);
      tb_uop u = p.owner;
      bit own_failure = p.own_early && u.port >= PORT_LOAD;
      p.early_decided = 1;
      if (p.state != STATE_PENDING) begin
        return;
      end
      if (p.late_marked) begin
        p.loop = LOOP_LATE;
      end else if (p.early_marked && through_deferred(p)) begin
        p.loop = LOOP_LATE;
        p.deferred_late = 1;
      end else if (own_failure && u.port == PORT_LOAD && u.kept_fill >= 0 && !p.early_marked) begin
        p.loop = LOOP_EARLY;
        p.kept_park = 1;
        early_claims[u.port] = p;
      end else if (own_failure || p.early_marked) begin
        p.loop = LOOP_EARLY;
        early_claims[u.port] = p;
      end else begin
        return;
      end

      // A load fails its own slot now, of the kind of its loop as decided. A marked load
      // fails it in the next cycle, of the kind of its loop after the claims.
      if (u.port == PORT_LOAD && own_failure) begin
        own_early_failures.push_back(p);
      end else if (u.port == PORT_LOAD) begin
        schedule_failure(p);
      end
    endfunction

    // Claims take the replay slots, the load port first, so that a load that parks
    // now also parks the uops it marked. A late replay wins the slot over an early one.
    function void resolve_claims();
      int order [4] = '{PORT_LOAD, PORT_ALU0, PORT_ALU1, PORT_STA};
      foreach (order[n]) begin
        int port = order[n];
        bit taken = claim_on(port, cycle + SELECT_TO_ISSUE) == 1;
        tb_pass late = late_claims[port];
        tb_pass early = early_claims[port];
        if (late != null) begin
          if (port == PORT_LOAD && !late.failed_slot) begin
            schedule_failure(late);
          end
          set_claim(port, late.late_slot, 1);
          claim(late, ALLOW_LATE);
          taken = 1;
        end
        if (early == null) begin
          continue;
        end
        if (taken) begin
          early.loop = LOOP_LATE;
          set_deferred(early);
          if (trace_on) begin
            $display("trace %0d early replay of %s pass %0d loses its slot", cycle, describe(early.owner), early.number);
          end
        end else if (early.kept_park) begin
          park_l2(early, early.owner.kept_fill, early.early_slot);
        end else begin
          set_claim(port, early.early_slot, 1);
          claim(early, ALLOW_EARLY);
        end
      end
      for (int port = 0; port < 4; port++) begin
        late_claims[port] = null;
        early_claims[port] = null;
      end
    endfunction

    // A pass that did not come back in a slot it was allowed
    function void resolve(tb_pass p);
      if (p.state != STATE_PENDING) begin
        return;
      end
      if (p.loop == LOOP_EARLY && p.claimed_at >= 0 && cycle == p.early_slot) begin
        if (p.allow & ALLOW_PARK) begin
          park_pass(p, p.claimed_at, p.early_slot);
        end else begin
          fail($sformatf("%s did not replay in %0d, 7 cycles after its pass in %0d", describe(p.owner), cycle, p.issue));
        end
      end
      if (p.loop == LOOP_LATE && p.late_decided && cycle == p.late_slot) begin
        if (p.allow & ALLOW_PARK) begin
          park_pass(p, p.claimed_at, p.late_slot);
        end else begin
          fail($sformatf("%s did not replay in %0d, 12 cycles after its pass in %0d", describe(p.owner), cycle, p.issue));
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Issue monitor

    function void check_select_order(tb_uop u);
      longint select = cycle - SELECT_TO_ISSUE;
      int index = -1;
      for (int k = 0; k < waiting[u.port].size(); k++) begin
        if (waiting[u.port][k] == u) begin
          index = k;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("%s issued but was not waiting in queue %0d", describe(u), u.port));
        return;
      end
      for (int k = 0; k < index; k++) begin
        tb_uop older = waiting[u.port][k];
        bit ready = 1;
        if (older.moved_at >= u.moved_at || older.moved_at + 4 > select) begin
          continue;
        end
        for (int i = 0; i < 2; i++) begin
          if (older.src_valid[i] && !older.src_ready[i] && older.producer[i] != null) begin
            if (!older.producer[i].retired || older.producer[i].retired_at > select - 4) begin
              ready = 0;
            end
          end
        end
        if (ready) begin
          fail($sformatf("port %0d selected %s in %0d ahead of the older ready %s", u.port, describe(u), select, describe(older)));
        end
      end
      waiting[u.port].delete(index);
    endfunction

    // Ready beyond doubt: in the queue for a while, and every producer retired well before
    function bit surely_ready(tb_uop u, longint select);
      if (u.flushed || u.moved_at + 4 > select) begin
        return 0;
      end
      for (int i = 0; i < 2; i++) begin
        if (!u.src_valid[i] || u.src_ready[i]) begin
          continue;
        end
        if (u.producer[i] == null || !u.producer[i].retired || u.producer[i].retired_at > select - 4) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit slot_surely_free(longint select);
      int held = 0;
      foreach (slot_users[k]) begin
        if (slot_users[k].slot_held || slot_users[k].slot_freed_at + SLOT_REST + 2 > select) begin
          held += 1;
        end
      end
      return held < LOAD_SLOTS;
    endfunction

    // A port that issues nothing had no candidate in its select cycle. A replay claim
    // that parked keeps its slot, and a flush may have removed the uop the port
    // selected, so the check rests for a few cycles after one.
    longint last_flush;

    function void check_idle_port(int port);
      longint select = cycle - SELECT_TO_ISSUE;
      if (claim_on(port, cycle) != 0 || last_flush >= select - 2 || (port == PORT_LOAD && !slot_surely_free(select))) begin
        return;
      end
      foreach (waiting[port][k]) begin
        if (surely_ready(waiting[port][k], select)) begin
          fail($sformatf("port %0d selected nothing in %0d although %s was ready", port, select, describe(waiting[port][k])));
          return;
        end
      end
    endfunction

    // A released uop leaves its queue at the earliest in the cycle after the release and
    // five cycles after its park decision, so it issues three cycles later.
    function bit release_seen(tb_pass p, longint at, bit sure = 0);
      tb_uop u = p.owner;
      if (at < p.park_lo + 8) begin
        return 0;
      end
      if (p.parked_in_release) begin
        return 1;
      end
      for (int k = 0; k < release_events[u.thread].size(); k++) begin
        longint released = release_events[u.thread][k];
        if (released >= p.park_lo && at >= released + 4) begin
          return 1;
        end
      end
      // The watchdog releases what parked before its trip, and while it drains, what
      // parked up to a cycle after which its release condition may have held.
      foreach (wd_trip_times[k]) begin
        if (wd_trip_times[k] < at - 3 && wd_trip_times[k] >= p.park_lo) begin
          return 1;
        end
      end
      foreach (wd_release_times[k]) begin
        if (wd_release_times[k] > p.park_lo && wd_release_times[k] + SELECT_TO_ISSUE <= at && (!sure || wd_release_sure[k])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_release(tb_uop u, longint at);
      int index = -1;
      tb_pass p;
      longint select;
      for (int k = 0; k < parked[u.thread][u.port].size(); k++) begin
        if (parked[u.thread][u.port][k].owner == u) begin
          index = k;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("%s came back from a replay queue it never parked in", describe(u)));
        return;
      end
      p = parked[u.thread][u.port][index];
      if (!release_seen(p, at)) begin
        fail($sformatf("%s issued in %0d from its replay queue without a release since it parked in %0d%s", describe(u), at, p.park_lo,
                       p.kept_park ? $sformatf(" on the L2 miss kept from its pass %0d (fill tag %02h)", p.number - 1, u.fill_tag) : ""));
      end
      if (at < queue_release_issue[u.thread][u.port] + 4) begin
        fail($sformatf("replay queue (thread %0d port %0d) issued %s in %0d, %0d cycles after its previous uop",
                       u.thread, u.port, describe(u), at, at - queue_release_issue[u.thread][u.port]));
      end
      queue_release_issue[u.thread][u.port] = at;
      // A head whose sources are not ready goes back to the tail. An earlier uop that was
      // ready before this one parked was never written back behind it.
      for (int k = 0; k < index; k++) begin
        tb_pass earlier = parked[u.thread][u.port][k];
        longint ready_at = producers_done_at(earlier.owner);
        if (earlier.park_hi < p.park_lo && ready_at >= 0 && ready_at + 1 < p.park_lo) begin
          fail($sformatf("%s left replay queue (thread %0d port %0d) ahead of %s, which parked before it",
                         describe(u), u.thread, u.port, describe(earlier.owner)));
        end
      end

      // A word that parked ahead of this one and is still queued was written back at the
      // tail, at least four cycles before this one took its slot.
      select = at - SELECT_TO_ISSUE;
      for (int k = 0; k < index; k++) begin
        tb_pass earlier = parked[u.thread][u.port][k];
        longint floor;
        if (!parked_ahead(earlier.park_lo, earlier.park_hi, p)) begin
          continue;
        end
        floor = write_back_floor(earlier);
        if (floor <= select - HEAD_PACE) begin
          sure_write_back(u.thread, floor, select - HEAD_PACE,
                          $sformatf("%s left replay queue (thread %0d port %0d) in %0d ahead of %s", describe(u), u.thread, u.port,
                                    at, describe(earlier.owner)));
        end
      end
      if (write_back_floor(p) <= select - HEAD_PACE && write_back_until[u.thread] < select - HEAD_PACE) begin
        write_back_until[u.thread] = select - HEAD_PACE;
      end
      head_leave_select[u.thread][u.port].push_back(select);
      head_leave_park_lo[u.thread][u.port].push_back(p.park_lo);
      head_leave_park_hi[u.thread][u.port].push_back(p.park_hi);

      parked[u.thread][u.port].delete(index);
      u.parked = 0;
      if (parked[u.thread][u.port].size() == 0) begin
        head_leave_select[u.thread][u.port].delete();
        head_leave_park_lo[u.thread][u.port].delete();
        head_leave_park_hi[u.thread][u.port].delete();
      end

      // The queue emptied when this head left it, three cycles ago.
      if (parked[u.thread][u.port].size() == 0 && cycle > drain_until[u.thread][u.port]) begin
        release_active[u.thread][u.port] = 0;
      end
      if (u.l2_parked) begin
        u.l2_parked = 0;
        for (int k = 0; k < l2_parked[u.thread].size(); k++) begin
          if (l2_parked[u.thread][k] == u) begin
            l2_parked[u.thread].delete(k);
            break;
          end
        end
      end
    endfunction

    function tb_pass start_pass(tb_uop u, int kind);
      tb_pass p = new(u, u.passes.size() + 1, kind, cycle);
      u.passes.push_back(p);

      if (u.port == PORT_LOAD && !u.slot_held) begin
        take_slot(u);
        p.tenure = u.slot_tenure;
      end

      // A failed slot recovers when its load's next pass drives bus 2.
      if (u.port == PORT_LOAD && u.dst_valid && !u.wb_wake) begin
        foreach (u.failures[k]) begin
          if (u.failures[k].recover < 0) begin
            u.failures[k].recover = p.bus_cycle();
          end
        end
      end
      compute_roots(p);
      if (trace_on) begin
        string names = "";
        foreach (p.roots[k]) begin
          names = {names, $sformatf(" %0d.%0d", p.roots[k].owner.serial, p.roots[k].number)};
        end
        $display("trace %0d pass %0d of %s roots%s", cycle, p.number, describe(u), names);
      end
      if (u.port == PORT_LOAD || u.port == PORT_STA) begin
        choose_early_verdict(p);
      end
      if (u.port == PORT_LOAD && u.wb_wake && u.dst_valid && !p.own_early && !cases_mode) begin
        p.wb_due = cycle + (u.wb_delay >= 0 ? u.wb_delay : quiet_verdicts ? WB_FIRST : rand_between(WB_FIRST, WB_LAST));
        ldwb_queue.push_back(p);
      end
      pass_ring[u.port][cycle & 63] = p;
      inflight.push_back(p);
      if (kind == PASS_FIRST) begin
        add_entry(u.port, p.select_cycle(), -1);
      end
      if (kind == PASS_RELEASE) begin
        word_open(u, p.select_cycle());
        release_write_ring[u.port][(p.select_cycle() + 1) & 63] = p.select_cycle() + 1;
      end
      case (kind)
        PASS_EARLY: count_event(COUNT_EARLY, u);
        PASS_LATE: count_event(COUNT_LATE, u);
        PASS_RELEASE: count_event(COUNT_RELEASED, u);
        default: ;
      endcase
      return p;
    endfunction

    function void observe_issue(int port, bit [91:0] payload, bit replay);
      int key = cases_mode ? payload[0] * 256 + payload[8:1] : payload[56:33];
      tb_uop u;
      tb_pass last;
      if (cases_mode ? !case_current.exists(key) : !by_serial.exists(key)) begin
        fail($sformatf("port %0d issued an unknown payload %023h", port, payload));
        return;
      end
      u = cases_mode ? case_current[key] : by_serial[key];
      if (u.payload != payload) begin
        fail($sformatf("port %0d issued %s with payload %023h, dispatched as %023h", port, describe(u), payload, u.payload));
        return;
      end
      if (u.port != port) begin
        fail($sformatf("%s issued on port %0d", describe(u), port));
        return;
      end
      if (u.flushed) begin
        fail($sformatf("%s issued in %0d after the flush in %0d", describe(u), cycle, u.flush_cycle));
        return;
      end
      if (!u.moved) begin
        fail($sformatf("%s issued but never moved on the dispatch link", describe(u)));
        return;
      end
      if (u.done) begin
        fail($sformatf("%s issued again in %0d after its pass in %0d passed every check", describe(u), cycle, last_issue(u)));
        return;
      end
      if (u.passes.size() == 0) begin
        if (replay) begin
          fail($sformatf("first pass of %s has iss_replay set", describe(u)));
        end
        if (cycle < u.moved_at + DISPATCH_TO_ISSUE) begin
          fail($sformatf("%s issued in %0d, dispatched in %0d", describe(u), cycle, u.moved_at));
        end
        if (u.expect_issue >= 0 && cycle != u.expect_issue) begin
          fail($sformatf("%s issued in %0d, expected in %0d", describe(u), cycle, u.expect_issue));
        end
        check_select_order(u);
        void'(start_pass(u, PASS_FIRST));
        return;
      end
      last = u.passes[u.passes.size() - 1];
      if (!replay) begin
        fail($sformatf("pass %0d of %s has iss_replay clear", u.passes.size() + 1, describe(u)));
      end
      if (u.parked) begin
        check_release(u, cycle);
        end_period_after_issue(u.thread);
        void'(start_pass(u, PASS_RELEASE));
        return;
      end
      if (last.state == STATE_PENDING && cycle == last.early_slot && (last.allow & ALLOW_EARLY)) begin
        last.state = STATE_REPLAY;
        void'(start_pass(u, PASS_EARLY));
        return;
      end
      if (last.state == STATE_PENDING && cycle == last.late_slot && (last.allow & ALLOW_LATE)) begin
        last.state = STATE_REPLAY;
        void'(start_pass(u, PASS_LATE));
        return;
      end
      fail($sformatf("%s replayed in %0d, %0d cycles after its pass in %0d (own early %0d late %0d l2 %0d, mark %0d at %0d, allowed %0d)",
                     describe(u), cycle, cycle - last.issue, last.issue, last.own_early, last.own_late,
                     last.own_l2miss, last.late_marked ? 2 : last.early_marked, last.bad_at, last.allow));
    endfunction

    // ---------------------------------------------------------------------------
    // Load-store unit

    function int planned(tb_uop u, int number);
      if (u.plan_kind.exists(number)) begin
        return u.plan_kind[number];
      end
      return -1;
    endfunction

    function void choose_early_verdict(tb_pass p);
      tb_uop u = p.owner;
      int plan = planned(u, p.number);
      if (plan >= 0) begin
        p.own_early = plan == VERDICT_EARLY || plan == VERDICT_MISS || plan == VERDICT_EARLY_LATE;
      end else if (u.port == PORT_LOAD && u.miss_until >= cycle + EARLY_VERDICT) begin
        p.own_early = 1;
      end else if (u.livelock && u.port == PORT_LOAD) begin
        p.own_early = livelock_active();
      end else if (fail_on) begin
        p.own_early = chance(early_rate[u.port]);
      end
    endfunction

    bit livelock_hold;

    function bit livelock_active();
      return livelock_hold;
    endfunction

    function bit fill_pending(int tag);
      foreach (fill_plan[at]) begin
        if (at > cycle && fill_plan[at] == tag) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A secondary miss shares a fill that is still to come. A tag whose fill has come
    // already would leave the load parked for good.
    function int pick_fill_tag(bit secondary);
      int tag;
      if (secondary) begin
        for (int n = 0; n < 8; n++) begin
          tag = rand_below(32);
          if (fill_busy_until[tag] > cycle && last_fill[tag] < cycle - 20 && fill_pending(tag)) begin
            return tag;
          end
        end
      end
      for (int n = 0; n < 64; n++) begin
        tag = rand_below(32);
        if (fill_busy_until[tag] < cycle && last_fill[tag] < cycle - 40) begin
          return tag;
        end
      end
      return -1;
    endfunction

    function void schedule_fill(longint at, int tag);
      while (fill_plan.exists(at)) begin
        at += 1;
      end
      fill_plan[at] = tag;
      if (fill_busy_until[tag] < at + 24) begin
        fill_busy_until[tag] = at + 24;
      end
    endfunction

    function void choose_late_verdict(tb_pass p);
      tb_uop u = p.owner;
      int plan = planned(u, p.number);
      int tag;
      bit clean = !p.early_marked && !p.late_marked && p.loop == LOOP_NONE;
      if (plan >= 0) begin
        p.own_late = plan == VERDICT_LATE;
        if (plan == VERDICT_L2MISS) begin
          p.own_l2miss = 1;
          p.fill_tag = u.plan_fill.exists(p.number) ? u.plan_fill[p.number] : 0;
        end
        return;
      end
      if (u.livelock_late && clean) begin
        p.own_late = livelock_active();
        return;
      end
      if (!fail_on || !clean) begin
        return;
      end
      if (u.port == PORT_LOAD && !(u.wb_wake && p.wb_sent_at >= 0) && chance(l2_rate)) begin
        tag = pick_fill_tag(chance(secondary_rate));
        if (tag >= 0) begin
          p.own_l2miss = 1;
          p.fill_tag = tag;
          if (fill_busy_until[tag] <= cycle) begin
            schedule_fill(cycle + rand_between(fill_delay_min, fill_delay_max), tag);
          end
          return;
        end
      end
      p.own_late = chance(late_rate[u.port]);
    endfunction

    // An L2 miss reported after the pass failed its early check on an L1 miss. The random
    // mix gives it only to loads with no source, whose passes are never marked, and only
    // once the early replay has issued. It puts the fill either before the next pass's
    // early decision or well after it.
    function bit report_kept_miss(tb_pass p);
      tb_uop u = p.owner;
      int plan = planned(u, p.number);
      int tag;
      longint fill_at;
      if (plan >= 0) begin
        if (plan != VERDICT_MISS) begin
          return 0;
        end
        p.own_l2miss = 1;
        p.fill_tag = u.plan_fill[p.number];
      end else begin
        if (!fail_on || p.bad || p.state != STATE_REPLAY || p.loop != LOOP_EARLY || u.livelock || u.src_valid[0]
            || u.src_valid[1] || !chance(kept_rate)) begin
          return 0;
        end
        tag = pick_fill_tag(0);
        if (tag < 0) begin
          return 0;
        end
        p.own_l2miss = 1;
        p.fill_tag = tag;
        fill_at = cycle + 1;
        if (fill_plan.exists(fill_at) || !chance(250)) begin
          fill_at = cycle + rand_between(5, fill_delay_max < 5 ? 5 : fill_delay_max);
          while (fill_plan.exists(fill_at)) begin
            fill_at += 1;
          end
        end
        schedule_fill(fill_at, tag);
        u.miss_until = fill_at;

        // The early replay issued in I+7, before the miss was known, and its early verdict
        // is still to come.
        if (u.passes.size() > p.number && u.passes[p.number].issue + EARLY_VERDICT > cycle) begin
          tb_pass next = u.passes[p.number];
          bit was_early = next.own_early;
          next.own_early = fill_at >= next.issue + EARLY_VERDICT;

          // A pass that now has its data gets its writeback tag after all.
          if (was_early && !next.own_early && u.wb_wake && u.dst_valid) begin
            next.wb_due = next.issue + (quiet_verdicts ? WB_FIRST : rand_between(WB_FIRST, WB_LAST));
            ldwb_queue.push_back(next);
          end
        end
      end
      kept_checks.push_back(p);
      return 1;
    endfunction

    function void drive_verdicts();
      tb_pass early_pass;
      tb_pass late_pass;
      bit ignored;
      chk_ld_early = rand32() % 2;
      chk_ld_late = rand32() % 2;
      chk_ld_l2miss = rand32() % 2;
      chk_ld_fill = rand32() % 32;
      chk_sta_early = rand32() % 2;
      chk_sta_late = rand32() % 2;
      if (quiet_verdicts || !model_on) begin
        chk_ld_early = 0;
        chk_ld_late = 0;
        chk_ld_l2miss = 0;
        chk_ld_fill = 0;
        chk_sta_early = 0;
        chk_sta_late = 0;
      end
      if (!model_on) begin
        return;
      end
      for (int port = PORT_LOAD; port <= PORT_STA; port++) begin
        early_pass = pass_on(port, cycle - EARLY_VERDICT);
        if (early_pass != null && !early_pass.owner.flushed) begin
          if (early_pass.own_early) begin
            dump($sformatf("verdict %0d %02h %0d early", early_pass.owner.thread, early_pass.owner.rob, early_pass.number));
          end
          if (port == PORT_LOAD) begin
            chk_ld_early = early_pass.own_early;
          end else begin
            chk_sta_early = early_pass.own_early;
          end
        end
        late_pass = pass_on(port, cycle - LATE_VERDICT);
        if (late_pass == null || late_pass.owner.flushed) begin
          continue;
        end
        if (port == PORT_LOAD && late_pass.own_early && late_pass.state != STATE_PARKED) begin
          chk_ld_l2miss = 0;
          if (report_kept_miss(late_pass)) begin
            chk_ld_l2miss = 1;
            chk_ld_fill = late_pass.fill_tag;
            dump($sformatf("verdict %0d %02h %0d l2miss %02h", late_pass.owner.thread, late_pass.owner.rob, late_pass.number,
                           late_pass.fill_tag));
          end
          continue;
        end
        ignored = late_pass.own_early || late_pass.state == STATE_PARKED;
        if (ignored && !quiet_verdicts) begin
          continue;
        end
        if (late_pass.loop != LOOP_NONE || late_pass.state != STATE_PENDING) begin
          if (port == PORT_LOAD) begin
            chk_ld_late = 0;
            chk_ld_l2miss = 0;
          end else begin
            chk_sta_late = 0;
          end
          continue;
        end
        choose_late_verdict(late_pass);
        if (late_pass.own_l2miss) begin
          dump($sformatf("verdict %0d %02h %0d l2miss %02h", late_pass.owner.thread, late_pass.owner.rob, late_pass.number,
                         late_pass.fill_tag));
        end else if (late_pass.own_late) begin
          dump($sformatf("verdict %0d %02h %0d late", late_pass.owner.thread, late_pass.owner.rob, late_pass.number));
        end
        if (port == PORT_LOAD) begin
          chk_ld_late = late_pass.own_late || (late_pass.own_l2miss && rand32() % 2);
          chk_ld_l2miss = late_pass.own_l2miss;
          if (late_pass.own_l2miss) begin
            chk_ld_fill = late_pass.fill_tag;
          end
        end else begin
          chk_sta_late = late_pass.own_late;
        end
      end
    endfunction

    function void drive_fills();
      int tag;
      fill_valid = 0;
      fill_tag = rand32() % 32;
      ldwb_valid = 0;
      ldwb_tag = rand32();
      if (!model_on) begin
        return;
      end

      // Fill returns
      if (fill_plan.exists(cycle)) begin
        tag = fill_plan[cycle];
        fill_plan.delete(cycle);
        fill_valid = 1;
        fill_tag = tag;
      end else if (fail_on && spurious_fill_rate > 0 && chance(spurious_fill_rate)) begin
        tag = rand_below(32);
        if (fill_busy_until[tag] < cycle) begin
          fill_valid = 1;
          fill_tag = tag;
        end
      end
      if (fill_valid) begin
        last_fill[fill_tag] = cycle;
        note_fill(fill_tag);
        dump($sformatf("fill %0d %02h", dump_cycle(), fill_tag));
      end

      // Load writebacks, two a cycle, earliest deadline first. A pass that failed its
      // early check or missed the L2 has no data and gets no tag.
      for (int k = ldwb_queue.size() - 1; k >= 0; k--) begin
        tb_pass p = ldwb_queue[k];
        if (p.owner.flushed || p.own_early || p.own_l2miss || p.issue + WB_LAST < cycle) begin
          ldwb_queue.delete(k);
        end
      end
      ldwb_queue.sort(x) with (x.issue);
      for (int j = 0; j < 2; j++) begin
        foreach (ldwb_queue[k]) begin
          tb_pass p = ldwb_queue[k];
          if (p.wb_due <= cycle || p.issue + WB_LAST == cycle) begin
            ldwb_valid[j] = 1;
            ldwb_tag[8 * j +: 8] = p.owner.dst;
            p.wb_sent_at = cycle;
            dump($sformatf("ldwb %0d %0d %02h", dump_cycle(), j, p.owner.dst));
            ldwb_queue.delete(k);
            break;
          end
        end
      end
    endfunction

    // A fill releases a thread when it matches its oldest parked load.
    function void note_fill(int tag);
      tb_uop oldest;
      for (int t = 0; t < 2; t++) begin
        foreach (rob_q[t][k]) begin
          if (rob_q[t][k].kept_fill == tag) begin
            rob_q[t][k].kept_fill = -1;
          end
        end
      end
      for (int t = 0; t < 2; t++) begin
        oldest = null;
        for (int k = 0; k < l2_parked[t].size(); k++) begin
          if (oldest == null || younger(oldest.seq, l2_parked[t][k].seq)) begin
            oldest = l2_parked[t][k];
          end
        end
        if (oldest != null && oldest.fill_tag == tag) begin
          if (trace_on) begin
            $display("trace %0d fill %02h releases thread %0d", cycle, tag, t);
          end
          release_events[t].push_back(cycle);
          for (int p = 0; p < 4; p++) begin
            release_active[t][p] = 1;
          end
          for (int k = 0; k < l2_parked[t].size(); k++) begin
            l2_parked[t][k].l2_parked = 0;
          end
          l2_parked[t].delete();
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Flush

    function void flush_uop(tb_uop u, longint at);
      tb_pass last;
      u.flushed = 1;
      u.flush_cycle = at;
      u.kept_fill = -1;
      port_count[u.thread][u.port] -= 1;
      if (u.moved) begin
        held_in_block[u.thread][u.port] -= 1;
        flushed_total += 1;
      end
      release_sources(u);
      if (u.dst_valid && tag_writer[u.dst] == u) begin
        if (!u.moved) begin
          for (int k = 0; k < recent[u.thread].size(); k++) begin
            if (recent[u.thread][k] == u.dst) begin
              recent[u.thread].delete(k);
              break;
            end
          end
          if (tag_state[u.dst] == TAG_DRAIN) begin
            foreach (drain[k]) begin
              if (drain[k] == u.dst) begin
                drain.delete(k);
                break;
              end
            end
          end
          tag_state[u.dst] = TAG_FREE;
          tag_writer[u.dst] = null;
          free_tags.push_back(u.dst);
        end else if (tag_state[u.dst] == TAG_LIVE) begin
          for (int k = 0; k < recent[u.thread].size(); k++) begin
            if (recent[u.thread][k] == u.dst) begin
              recent[u.thread].delete(k);
              break;
            end
          end
          tag_state[u.dst] = TAG_DRAIN;
          drain.push_back(u.dst);
        end
      end
      if (!u.moved) begin
        by_serial.delete(u.serial & 24'hffffff);
        return;
      end
      zombies.push_back(u);
      if (u.passes.size() == 0) begin
        add_entry(u.port, at + 1, -1);
      end
      word_close(u, at + 1);
      room_unsure_until = at;
      if (u.parked) begin
        epoch_unsure_until = at + 100;
      end
      for (int k = 0; k < waiting[u.port].size(); k++) begin
        if (waiting[u.port][k] == u) begin
          waiting[u.port].delete(k);
          break;
        end
      end
      if (u.passes.size() > 0) begin
        last = u.passes[u.passes.size() - 1];
        if (last.state == STATE_PENDING && (last.allow & ALLOW_PARK)) begin
          flushed_words[u.port] += 1;
        end
        if (last.state == STATE_PENDING) begin
          if (last.loop == LOOP_EARLY) begin
            count_maybe(COUNT_EARLY, u);
          end
          if (last.loop != LOOP_NONE) begin
            count_maybe(COUNT_LATE, u);
            count_maybe(COUNT_PARKED, u);
          end
          if (claim_on(u.port, last.late_slot) == 1 && last.late_decided) begin
            claim_ring[u.port][last.late_slot & 63] = 2;
          end
          last.state = STATE_FLUSHED;
        end
      end
      if (u.parked) begin
        flushed_words[u.port] += 1;
        for (int k = 0; k < parked[u.thread][u.port].size(); k++) begin
          if (parked[u.thread][u.port][k].owner == u) begin
            parked[u.thread][u.port].delete(k);
            break;
          end
        end
        count_maybe(COUNT_RELEASED, u);
      end
      if (u.l2_parked) begin
        for (int k = 0; k < l2_parked[u.thread].size(); k++) begin
          if (l2_parked[u.thread][k] == u) begin
            l2_parked[u.thread].delete(k);
            break;
          end
        end
        // The thread stops parking and its queues are released.
        for (int p = 0; p < 4; p++) begin
          release_active[u.thread][p] = 1;
        end
        flush_release_times[u.thread].push_back(at);
        park_fuzzy_until[u.thread] = at + 8;
      end
      if (u.port == PORT_LOAD) begin
        free_slot(u, at + 1);
      end
    endfunction

    // Flushed words leave at the head's pace, one every four cycles; until they have,
    // their queue stays released and the thread may go on parking.
    function void note_flushed_words(int thread);
      int most = 0;
      for (int port = 0; port < 4; port++) begin
        if (flushed_words[port] > most) begin
          most = flushed_words[port];
        end
      end
      if (most > 0 && park_fuzzy_until[thread] < cycle + 4 * most + 8) begin
        park_fuzzy_until[thread] = cycle + 4 * most + 8;
      end
      for (int port = 0; port < 4; port++) begin
        if (flushed_words[port] > 0 && drain_until[thread][port] < cycle + 4 * flushed_words[port] + 4) begin
          drain_until[thread][port] = cycle + 4 * flushed_words[port] + 4;
        end

        // Flushed words behind older parked uops wait until those have left.
        if (flushed_words[port] > 0 && parked[thread][port].size() != 0) begin
          ghost_count[thread][port] += flushed_words[port];
          ghost_from[thread][port] = cycle;
          drain_until[thread][port] = 64'h3fff_ffff_ffff_ffff;
          park_fuzzy_until[thread] = 64'h3fff_ffff_ffff_ffff;
        end
        flushed_words[port] = 0;
      end
    endfunction

    // Once the uops parked ahead of them have left, flushed words drain at the head's pace.
    function void ghost_step();
      for (int t = 0; t < 2; t++) begin
        bit blocked = 0;
        longint window = cycle;
        for (int port = 0; port < 4; port++) begin
          bit ahead = 0;
          if (ghost_count[t][port] == 0) begin
            continue;
          end
          foreach (parked[t][port][k]) begin
            if (parked[t][port][k].park_lo <= ghost_from[t][port]) begin
              ahead = 1;
            end
          end
          if (ahead) begin
            blocked = 1;
            continue;
          end
          drain_until[t][port] = cycle + 4 * ghost_count[t][port] + 4;
          if (window < cycle + 4 * ghost_count[t][port] + 8) begin
            window = cycle + 4 * ghost_count[t][port] + 8;
          end
          ghost_count[t][port] = 0;
        end
        if (!blocked && park_fuzzy_until[t] == 64'h3fff_ffff_ffff_ffff) begin
          park_fuzzy_until[t] = window;
        end
      end
    endfunction

    // A flush advances the thread's epoch after a dispatch or a park since the previous
    // one. A park still open may or may not have happened, so then the epoch is no longer
    // known. A head written back also counts, which the bench cannot see, so a flush that
    // may follow one opens a world for each outcome. A flush that would advance waits
    // while a word of the thread carries the epoch plus 1, until that word has left its
    // head, which the bench does not see either. So when a word may carry it at the end
    // of the flush's cycle, the epoch is no longer known.
    function void advance_epoch(int thread);
      int kind = FLUSH_JOIN;
      bit may_wait = 0;
      foreach (epoch_worlds[thread][k]) begin
        if (world_hold(thread, cycle, epoch_worlds[thread][k]) & 2) begin
          may_wait = 1;
        end
      end
      if (dispatched_since_flush[thread]) begin
        epoch_changes[thread].push_back(cycle);
        kind = FLUSH_ADVANCE;
      end else begin
        bit written_back = write_back_until[thread] >= thread_flush_at[thread];
        foreach (inflight[k]) begin
          if (inflight[k].owner.thread == thread && inflight[k].state == STATE_PENDING && (inflight[k].allow & ALLOW_PARK)
              && inflight[k].claimed_at > thread_flush_at[thread]) begin
            epoch_known[thread] = 0;
          end
        end
        for (int port = 0; port < 4; port++) begin
          foreach (parked[thread][port][k]) begin
            if (write_back_floor(parked[thread][port][k]) <= cycle) begin
              written_back = 1;
            end
          end
        end
        if (written_back && epoch_known[thread]) begin
          if (maybe_flush[thread].size() < MAYBE_FLUSHES) begin
            add_maybe_flush(thread);
            kind = FLUSH_MAYBE;
          end else begin
            epoch_known[thread] = 0;
          end
        end
        if (!epoch_known[thread]) begin
          kind = FLUSH_UNKNOWN;
        end
      end
      if (may_wait && kind != FLUSH_JOIN) begin
        epoch_known[thread] = 0;
        kind = FLUSH_UNKNOWN;
      end
      flush_times[thread].push_back(cycle);
      flush_kind[thread].push_back(kind);
      if (flush_times[thread].size() > 64) begin
        void'(flush_times[thread].pop_front());
        void'(flush_kind[thread].pop_front());
      end
      dispatched_since_flush[thread] = 0;
      thread_flush_at[thread] = cycle;
    endfunction

    function void apply_flush(int thread, int flush_seq);
      tb_uop u;
      tb_uop keep [$];
      last_flush = cycle;
      advance_epoch(thread);
      while (rob_q[thread].size() > 0 && rob_q[thread][rob_q[thread].size() - 1].seq > flush_seq) begin
        u = rob_q[thread].pop_back();
        flush_uop(u, cycle);
      end
      next_seq[thread] = flush_seq + 1;
      for (int k = 0; k < pending[thread].size(); k++) begin
        if (!pending[thread][k].flushed) begin
          keep.push_back(pending[thread][k]);
        end
      end
      pending[thread] = keep;
      note_flushed_words(thread);
    endfunction

    function void drive_flush();
      int thread;
      int size;
      int flush_seq;
      int choice;
      flush_valid = 0;
      flush_thread = rand32() % 2;
      flush_rob = rand32();
      if (!model_on) begin
        return;
      end
      if (flush_plan_thread.exists(cycle)) begin
        thread = flush_plan_thread[cycle];
        flush_seq = flush_plan_seq[cycle];
        flush_plan_thread.delete(cycle);
        flush_plan_seq.delete(cycle);
      end else if (flush_on && rand_below(10000) < flush_rate) begin
        thread = rand_below(2);
        size = rob_q[thread].size();
        if (size == 0) begin
          flush_seq = next_seq[thread] - 1;
        end else begin
          choice = size - 1 - rand_below(size < 24 ? size : 24);
          if (chance(100)) begin
            choice = -1;
          end
          if (size - choice > ROB_SIZE - 1) begin
            choice = size - ROB_SIZE + 1;
          end
          flush_seq = choice < 0 ? rob_q[thread][0].seq - 1 : rob_q[thread][choice].seq;
        end
      end else begin
        return;
      end
      flush_valid = 1;
      flush_thread = thread[0];
      flush_rob = flush_seq & 255;
      dump($sformatf("flush %0d %0d %02h", dump_cycle(), thread, flush_rob));
      if (trace_on) begin
        $display("trace %0d flush thread %0d rob %02h", cycle, thread, flush_rob);
      end
      apply_flush(thread, flush_seq);
    endfunction

    // ---------------------------------------------------------------------------
    // Dispatch

    function void drive_dispatch();
      bit [3:0] used = 0;
      int first;
      int thread;
      tb_uop u;
      tb_uop moved_now [$];
      disp_valid = 0;
      for (int lane = 0; lane < 4; lane++) begin
        disp_uop[104 * lane +: 32] = rand32();
        disp_uop[104 * lane + 32 +: 32] = rand32();
        disp_uop[104 * lane + 64 +: 32] = rand32();
        disp_uop[104 * lane + 96 +: 8] = rand32();
      end
      if (core_held && reset_offers && cycle <= core_rise_at + 1) begin
        for (int lane = 0; lane < 4; lane++) begin
          disp_uop[104 * lane + 92 +: 12] = 0;
        end
        disp_valid = 4'b1111;
        return;
      end
      if (!model_on || !dispatch_on || core_held) begin
        return;
      end
      first = workload_mode ? thread_turn : rand_below(2);
      thread_turn = 1 - thread_turn;
      for (int k = 0; k < 2; k++) begin
        thread = k == 0 ? first : 1 - first;
        if (traffic_on && !workload_mode && bubble_rate > 0 && chance(bubble_rate)) begin
          continue;
        end
        for (int n = 0; n < pending[thread].size(); n++) begin
          u = pending[thread][n];
          if (u.offer_at > cycle || used[u.port]) begin
            break;
          end
          if (!seen_ready[u.port] && !chance(stall_offer_rate)) begin
            break;
          end
          used[u.port] = 1;
          disp_valid[u.port] = 1;
          disp_uop[104 * u.port +: 104] = uop_bits(u);
          if (!seen_ready[u.port]) begin
            break;
          end
          moved_now.push_back(u);
        end
      end
      foreach (moved_now[k]) begin
        bit [103:0] bits;
        u = moved_now[k];
        bits = uop_bits(u);

        // A withdrawn offer cannot be written in a case, so the case offers at the move.
        dump($sformatf("disp %0d %0d %0d %02h %02h %02h %02h %03h", dump_cycle(), u.port, u.thread, u.rob, u.dst,
                       u.src_tag[0], u.src_tag[1], bits[103:92]));
        u.moved = 1;
        u.moved_at = cycle;
        moved_ring[u.port][cycle & 63] = cycle;
        add_entry(u.port, cycle + 2, 1);
        word_open(u, cycle + 2);
        dispatched_since_flush[u.thread] = 1;
        if (trace_on) begin
          $display("trace %0d moved %s serial %0d sources %0d:%0d:%0d %0d:%0d:%0d dst %0d:%02h wb %0d", cycle, describe(u), u.serial,
                   u.src_valid[0], u.src_ready[0], u.producer[0] == null ? 0 : u.producer[0].serial,
                   u.src_valid[1], u.src_ready[1], u.producer[1] == null ? 0 : u.producer[1].serial,
                   u.dst_valid, u.dst, u.wb_wake);
        end
        waiting[u.port].push_back(u);
        for (int n = 0; n < pending[u.thread].size(); n++) begin
          if (pending[u.thread][n] == u) begin
            pending[u.thread].delete(n);
            break;
          end
        end
        moved_total += 1;
        moved_count += 1;
        held_in_block[u.thread][u.port] += 1;
        if (held_in_block[u.thread][u.port] > PORT_LIMIT) begin
          fail($sformatf("rename moved %s with %0d uops of its thread on port %0d in the block, more than %0d",
                         describe(u), held_in_block[u.thread][u.port], u.port, PORT_LIMIT));
        end
      end
      check_program_order();
    endfunction

    // A uop moves only in a cycle in which every older uop of its thread has moved
    // before or moves too.
    function void check_program_order();
      for (int t = 0; t < 2; t++) begin
        tb_uop held_back = null;
        foreach (rob_q[t][k]) begin
          tb_uop u = rob_q[t][k];
          if (!u.moved && held_back == null) begin
            held_back = u;
          end else if (u.moved && u.moved_at == cycle && held_back != null) begin
            fail($sformatf("rename moved %s in %0d ahead of the older %s", describe(u), cycle, describe(held_back)));
          end
        end
      end
    endfunction

    // Every uop that moved has retired or been flushed once the block is idle.
    function void check_nothing_lost();
      if (moved_count != retired_total + flushed_total) begin
        fail($sformatf("%0d uops moved, but only %0d retired and %0d were flushed", moved_count, retired_total, flushed_total));
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Watchdog model

    // Dispatch closes in the cycle after the trip and opens in the cycle after every
    // replay queue has emptied, whatever the enable. The trip ends at the edge that
    // starts the cycle in which dispatch opens, so that cycle's decisions and issues
    // already see the watchdog open. This step runs before the decisions of the cycle.
    function void watchdog_reopen_step();
      if (wd_tripped && cycle > wd_trip_at + 1 && seen_ready != 0) begin
        wd_tripped = 0;
        wd_reopen_at = cycle;
        wd_reopen_times.push_back(cycle);
        wd_count = 0;
        wd_empty_check_at = cycle + SELECT_TO_ISSUE;
        $display("bench: dispatch reopened in %0d", cycle);
      end
      if (!wd_tripped && wd_maybe_trip_at == cycle - 1 && seen_ready === 4'b0000) begin
        wd_tripped = 1;
        wd_trip_at = cycle - 1;
        wd_trips += 1;
        wd_trip_times.push_back(cycle - 1);
        wd_count = 0;
        clear_starve_counts();
        $display("bench: watchdog limit %0d reached in %0d while CONTROL was written", wd_limit, cycle - 1);
      end
      wd_maybe_trip_at = -1;
    endfunction

    // The count follows the issue ports and stays at 0 while the enable is clear.
    function void watchdog_step();
      bit any = seen_valid != 0;
      bit all_replay = (seen_valid & ~seen_replay) == 0;
      if (wd_tripped) begin
        return;
      end
      if ((wd_enable || wd_enable_unsure) && any && all_replay) begin
        wd_count += 1;
      end else begin
        wd_count = 0;
      end
      if (wd_enable_unsure && !wd_enable_writing && (wd_count == 0 || !wd_enable)) begin
        wd_enable_unsure = 0;
        wd_count = 0;
      end
      if (wd_enable_unsure) begin
        if (wd_count >= (wd_limit == 0 ? 1 : wd_limit)) begin
          wd_maybe_trip_at = cycle;
        end
      end else if (wd_enable && wd_count >= (wd_limit == 0 ? 1 : wd_limit)) begin
        wd_tripped = 1;
        wd_trip_at = cycle;
        wd_trips += 1;
        wd_trip_times.push_back(cycle);
        clear_starve_counts();
        $display("bench: watchdog limit %0d reached in %0d", wd_limit, cycle);
      end
    endfunction

    // Each port also counts the select cycles in which its issue queue has a candidate and
    // a replay takes the slot. The bench knows the candidates only within bounds, so it
    // keeps a count that is sure and one that is possible, and learns a trip that only
    // the possible count explains from disp_ready, which falls in the cycle after the
    // select.
    int starve_sure [4];
    int starve_maybe [4];

    function void clear_starve_counts();
      for (int port = 0; port < 4; port++) begin
        starve_sure[port] = 0;
        starve_maybe[port] = 0;
      end
    endfunction

    function void starve_step();
      longint select = cycle - SELECT_TO_ISSUE;
      int limit = wd_limit == 0 ? 1 : wd_limit;
      int reached = -1;
      int possible = -1;
      bit room_short = 1;
      bit closed;
      if (!wd_enable || wd_enable_unsure || (wd_trip_times.size() != 0 && wd_trip_at < select && (wd_tripped || select < wd_reopen_at))
          || select < room_from) begin
        clear_starve_counts();
        return;
      end
      for (int port = 0; port < 4; port++) begin
        bit replay_sure = seen_valid[port] === 1'b1 && seen_replay[port] === 1'b1;
        bit replay_maybe = replay_sure || (seen_valid[port] !== 1'b1 && claim_on(port, cycle) != 0);
        bit candidate_sure = 0;
        bit candidate_maybe = 0;
        foreach (waiting[port][k]) begin
          tb_uop u = waiting[port][k];
          if (u.moved_at + 3 > select) begin
            continue;
          end
          if (surely_ready(u, select) && (port != PORT_LOAD || slot_surely_free(select))) begin
            candidate_sure = 1;
          end
          if (!surely_waiting(u, select)) begin
            candidate_maybe = 1;
          end
        end
        starve_sure[port] = replay_sure && candidate_sure ? starve_sure[port] + 1 : 0;
        starve_maybe[port] = replay_maybe && candidate_maybe ? starve_maybe[port] + 1 : 0;
        if (starve_sure[port] >= limit && reached < 0) begin
          reached = port;
        end
        if (starve_maybe[port] >= limit && possible < 0) begin
          possible = port;
        end
        if (entries_held[port] + 2 < QUEUE_ENTRIES && words_held[port] + 2 < PAYLOAD_WORDS) begin
          room_short = 0;
        end
      end
      if (ready_ring_at[(select + 1) & 63] != select + 1) begin
        return;
      end
      closed = ready_ring[(select + 1) & 63] === 4'b0000;
      if (reached >= 0 && !closed) begin
        fail($sformatf("port %0d had a candidate in its issue queue and gave its slot to a replay in %0d selects up to %0d, but disp_ready is %b in %0d, so the watchdog (limit %0d) did not trip",
                       reached, starve_sure[reached], select, ready_ring[(select + 1) & 63], select + 1, wd_limit));
        return;
      end
      if (closed && (reached >= 0 || (possible >= 0 && !room_short))) begin
        trip_at_select(select, reached >= 0 ? reached : possible);
      end
    endfunction

    // A trip found three cycles late: replays claimed since then park instead.
    function void trip_at_select(longint select, int port);
      if (!wd_tripped) begin
        wd_tripped = 1;
        wd_trips += 1;
        wd_trip_times.push_back(select);
      end else begin
        wd_trip_times[wd_trip_times.size() - 1] = select;
      end
      wd_trip_at = select;
      wd_count = 0;
      clear_starve_counts();
      $display("bench: watchdog count of port %0d reached %0d in %0d", port, wd_limit, select);
      foreach (inflight[k]) begin
        tb_pass p = inflight[k];
        if (p.state == STATE_PENDING && p.claimed_at > select && p.allow != ALLOW_PARK) begin
          p.allow = ALLOW_PARK;
          park_pass(p, p.claimed_at, p.loop == LOOP_EARLY ? p.early_slot : p.late_slot);
        end
      end
    endfunction

    // While the watchdog is tripped, every replay queue is released in c+1 when at the end
    // of c no issue queue has a candidate and no uop is between its select and its late
    // decision. Selects of c are seen in c+3, so c is judged then. A pass whose park is
    // still open, or an entry that may be a candidate, makes the release only possible.
    function void wd_release_step();
      longint last = cycle - SELECT_TO_ISSUE;
      bit sure = 1;
      bit tripped = wd_trip_times.size() != 0 && wd_trip_at <= last && (wd_tripped || last < wd_reopen_at);
      if (!tripped) begin
        return;
      end
      for (int port = 0; port < 4; port++) begin
        for (longint at = last - LATE_DECISION + 1; at <= cycle; at++) begin
          tb_pass p = pass_on(port, at);
          if (p == null) begin
            continue;
          end
          if (p.owner.flushed && p.owner.flush_cycle < last) begin
            continue;
          end
          if (p.state == STATE_PARKED && p.park_lo <= last) begin
            continue;
          end
          if (p.state == STATE_PENDING && p.claimed_at >= 0 && p.claimed_at <= last && (p.allow & ALLOW_PARK)) begin
            sure = 0;
            continue;
          end
          return;
        end
        foreach (waiting[port][k]) begin
          if (surely_ready(waiting[port][k], last)) begin
            return;
          end
          sure = 0;
        end
      end
      wd_release_times.push_back(last + 1);
      wd_release_sure.push_back(sure);
      if (trace_on) begin
        $display("trace %0d watchdog release %s in %0d", cycle, sure ? "sure" : "possible", last + 1);
      end
    endfunction

    function void watchdog_checks();
      if (wd_tripped && cycle == wd_trip_at + 1 && seen_ready != 0) begin
        fail($sformatf("disp_ready is %b in the cycle after the watchdog reached its limit in %0d", seen_ready, wd_trip_at));
      end
      // A trip in the cycle of the reopening parks the replays decided after it.
      if (wd_empty_check_at == cycle) begin
        for (int t = 0; t < 2; t++) begin
          for (int p = 0; p < 4; p++) begin
            foreach (parked[t][p][k]) begin
              if (parked[t][p][k].park_lo < wd_reopen_at) begin
                fail($sformatf("dispatch reopened in %0d with %s still parked", wd_reopen_at, describe(parked[t][p][k].owner)));
                break;
              end
            end
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Cycle step, at every falling edge of clk

    function void model_step();
      tb_pass p;
      tb_pass keep [$];

      watchdog_reopen_step();

      // Issue
      for (int port = 0; port < 4; port++) begin
        if (seen_valid[port]) begin
          observe_issue(port, seen_uop[92 * port +: 92], seen_replay[port]);
          issued_total += 1;
        end else begin
          check_idle_port(port);
        end
      end

      starve_step();

      // Slots that passed unused
      foreach (inflight[k]) begin
        resolve(inflight[k]);
      end

      // L2 misses reported after an early failure
      for (int k = kept_checks.size() - 1; k >= 0; k--) begin
        if (kept_checks[k].issue + LATE_DECISION <= cycle) begin
          keep_l2_miss(kept_checks[k]);
          kept_checks.delete(k);
        end
      end

      // Early decisions see the marks of earlier cycles only
      l2_now[0].delete();
      l2_now[1].delete();
      foreach (inflight[k]) begin
        p = inflight[k];
        if (p.state == STATE_PENDING && cycle == p.issue + EARLY_DECISION) begin
          decide_early(p);
        end
      end

      // Slot failures of this cycle
      foreach (pending_failures[k]) begin
        if (!pending_failures[k].owner.flushed) begin
          fail_slot(pending_failures[k], pending_failures[k].loop == LOOP_LATE);
        end
      end
      foreach (pending_failures[k]) begin
        if (pending_failures[k].owner.slot_kept) begin
          free_slot(pending_failures[k].owner, cycle);
        end
      end
      pending_failures.delete();
      foreach (own_early_failures[k]) begin
        p = own_early_failures[k];
        fail_slot(p, p.loop == LOOP_LATE);
      end
      own_early_failures.delete();
      foreach (inflight[k]) begin
        p = inflight[k];
        if (p.state == STATE_PENDING && cycle == p.issue + LATE_DECISION && p.loop == LOOP_NONE
            && p.owner.port == PORT_LOAD && (p.own_late || p.own_l2miss)) begin
          decide_own_late(p);
        end
      end

      // Late decisions, then the claims
      foreach (inflight[k]) begin
        p = inflight[k];
        if (p.state == STATE_PENDING && cycle == p.issue + LATE_DECISION) begin
          decide_late(p);
        end
      end
      resolve_claims();

      // A replay decided at the early decision in the cycle of an L2-miss park of its
      // thread, and sent round the late loop, parks at its late claim when it is younger
      // than that load.
      foreach (inflight[k]) begin
        p = inflight[k];
        if (p.state == STATE_PENDING && cycle == p.issue + EARLY_DECISION && p.loop == LOOP_LATE && p.claimed_at < 0) begin
          foreach (l2_now[p.owner.thread][n]) begin
            if (rob_younger(p.owner.seq, l2_now[p.owner.thread][n].seq)) begin
              p.now_park = 1;
              if (trace_on) begin
                $display("trace %0d %s pass %0d parks at its late claim, younger than %s", cycle, describe(p.owner),
                         p.number, describe(l2_now[p.owner.thread][n]));
              end
            end
          end
        end
      end
      pending_failures = next_failures;
      next_failures.delete();
      foreach (inflight[k]) begin
        if (inflight[k].state == STATE_PENDING) begin
          keep.push_back(inflight[k]);
        end
      end
      inflight = keep;

      // A released queue issues a uop within 150 cycles once one of its words is ready,
      // because a head that is not ready goes back to the tail.
      for (int t = 0; t < 2; t++) begin
        for (int port = 0; port < 4; port++) begin
          if (queue_release_issue[t][port] >= cycle - RELEASE_PATIENCE) begin
            continue;
          end
          foreach (parked[t][port][k]) begin
            tb_pass p = parked[t][port][k];
            longint ready_at = producers_done_at(p.owner);
            if (release_seen(p, cycle - RELEASE_PATIENCE, 1) && ready_at >= 0 && ready_at < cycle - RELEASE_PATIENCE) begin
              fail($sformatf("replay queue (thread %0d port %0d) issued nothing for %0d cycles, with %0d uops in it of which %s was released and ready",
                             t, port, RELEASE_PATIENCE, parked[t][port].size(), describe(p.owner)));
              break;
            end
          end
        end
      end

      ghost_step();

      // With no word left, the stamps of the next parks count from the bench's own epoch.
      for (int t = 0; t < 2; t++) begin
        if (!epoch_known[t] && parked[t][0].size() + parked[t][1].size() + parked[t][2].size() + parked[t][3].size() == 0
            && cycle > drain_until[t][0] && cycle > drain_until[t][1] && cycle > drain_until[t][2] && cycle > drain_until[t][3]) begin
          epoch_known[t] = 1;
        end
        drop_old_maybe(t);
      end

      // The parking period ends once the thread's queues are empty.
      for (int t = 0; t < 2; t++) begin
        if (period_active[t] && parked[t][0].size() + parked[t][1].size() + parked[t][2].size() + parked[t][3].size() == 0
            && cycle > drain_until[t][0] && cycle > drain_until[t][1] && cycle > drain_until[t][2] && cycle > drain_until[t][3]
            && period_may_end(t, cycle)) begin
          period_active[t] = 0;
          period_loose[t] = 0;
        end
      end

      // A replay queue stays released until it is empty, flushed words included.
      for (int t = 0; t < 2; t++) begin
        for (int port = 0; port < 4; port++) begin
          if (parked[t][port].size() == 0 && cycle > drain_until[t][port]) begin
            release_active[t][port] = 0;
          end
        end
      end
      watchdog_step();
      wd_release_step();
      watchdog_checks();
      check_dispatch_room();
      retire_step();
      free_tags_step();
      while (zombies.size() > 0 && (zombies[0].flushed ? zombies[0].flush_cycle : zombies[0].retired_at) < cycle - 64) begin
        tb_uop gone = zombies.pop_front();
        if (by_serial.exists(gone.serial & 24'hffffff) && by_serial[gone.serial & 24'hffffff] == gone) begin
          by_serial.delete(gone.serial & 24'hffffff);
        end
      end
    endfunction

    // The reset takes effect at the second rising edge after rst_n falls, so it is
    // active from cycle core_fall_at + 2 to core_rise_at + 1.
    function void core_reset_step();
      if (cycle == core_fall_at) begin
        if (!core_fall_timed) begin
          rst_n = 0;
        end
        core_held = 1;
      end
      if (cycle == core_rise_at) begin
        rst_n = 1;
      end
      if (cycle >= core_fall_at + 2 && cycle <= core_rise_at + 1
          && (seen_ready !== 4'b0000 || seen_valid !== 4'b0000)) begin
        fail($sformatf("disp_ready is %b and iss_valid is %b in %0d, cycle %0d of the core reset (rst_n fell in %0d%s), so %s",
                       seen_ready, seen_valid, cycle, cycle - core_fall_at - 1, core_fall_at,
                       core_fall_timed ? $sformatf(", %0d ps after its rising edge", core_fall_phase_ps) : "",
                       seen_ready === 4'b0000 ? "a port issued" :
                       reset_offers ? $sformatf("the uops offered on lanes %b moved", seen_ready) : "a lane was ready"));
      end
      if (cycle == core_fall_at + 2) begin
        model_on = 0;
        clear_model();
      end
      if (cycle == core_rise_at + 2) begin
        core_held = 0;
        model_on = !cases_mode;
      end
    endfunction

    function bit model_idle();
      for (int t = 0; t < 2; t++) begin
        if (rob_q[t].size() != 0 || pending[t].size() != 0) begin
          return 0;
        end
        for (int p = 0; p < 4; p++) begin
          if (parked[t][p].size() != 0) begin
            return 0;
          end
        end
      end
      return inflight.size() == 0 && ldwb_queue.size() == 0 && !wd_tripped;
    endfunction
    // A directed uop; its sources name earlier uops, null for none.
    function tb_uop make(int thread, int port, tb_uop first = null, tb_uop second = null,
                                   bit dst = 1, bit wb = 0, longint offer = 0);
      tb_uop u = new_uop(thread, port);
      if (u == null) begin
        fail("directed uop does not fit the rename limits");
        return null;
      end
      if (first != null) begin
        use_source(u, 0, first.dst);
      end
      if (second != null) begin
        use_source(u, 1, second.dst);
      end
      u.dst_valid = dst;
      u.wb_wake = wb && port == PORT_LOAD;
      u.offer_at = offer;
      if (!commit_uop(u)) begin
        fail("no free tag for a directed uop");
      end
      return u;
    endfunction
    function void plan(tb_uop u, int number, int kind, int fill = 0);
      u.plan_kind[number] = kind;
      u.plan_fill[number] = fill;
    endfunction
    function void plan_flush(longint at, int thread, int flush_seq);
      flush_plan_thread[at] = thread;
      flush_plan_seq[at] = flush_seq;
    endfunction
    function void defaults();
      port_weight = '{30, 30, 25, 15};
      src_rate = 700;
      src_ready_rate = 500;
      dst_rate = '{900, 900, 950, 250};
      wb_rate = 200;
      early_rate = '{0, 0, 100, 60};
      late_rate = '{0, 0, 40, 30};
      l2_rate = 30;
      kept_rate = 150;
      secondary_rate = 250;
      flush_rate = 60;
      stall_offer_rate = 300;
      bubble_rate = 100;
      recent_depth = 16;
      fill_delay_min = 1;
      fill_delay_max = 60;
      livelock_rate = 0;
      spurious_fill_rate = 5;
      traffic_threads = 2'b11;
      quiet_verdicts = 0;
    endfunction
    // ---------------------------------------------------------------------------
    // Directed cases of tests/cases



    case_offer_t case_offers [4][$];
    bit case_verdict_early [string];
    int case_verdict_kind [string];
    int case_verdict_fill [string];
    int case_flush [longint];
    int case_fills [longint];
    int case_ldwb [longint];
    int case_pass_count [int];
    int case_chk [longint];
    case_issue_t case_trace [$];
    case_issue_t case_expect [$];
    longint case_base;
    longint case_end;
    bit case_waiting;
    bit case_running;

    function string strip_comment(string line);
      for (int k = 0; k < line.len(); k++) begin
        if (line[k] == 8'h23 || line[k] == 8'h0a || line[k] == 8'h0d) begin
          return line.substr(0, k - 1);
        end
      end
      return line;
    endfunction

    function bit blank(string line);
      for (int k = 0; k < line.len(); k++) begin
        if (line[k] != 8'h20 && line[k] != 8'h09) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Scheduled verdict bits: 0 load early, 1 load late, 2 load L2 miss, 3 store early, 4 store late, 8+ fill tag
    function void case_schedule(longint at, int bits);
      if (case_chk.exists(at)) begin
        case_chk[at] = case_chk[at] | bits;
      end else begin
        case_chk[at] = bits;
      end
    endfunction

    // The scoreboard also judges each case: its uops, in the order of the case file.
    tb_uop case_uops [4][$];
    tb_uop case_current [int];
    string case_error;

    // Scoreboard records of the uops of a loaded case, with their producers in program order
    function void prepare_case_uops();
      tb_uop all [$];
      int generation [int];
      int key;
      for (int lane = 0; lane < 4; lane++) begin
        case_uops[lane].delete();
        foreach (case_offers[lane][k]) begin
          bit [103:0] bits = case_offers[lane][k].bits;
          tb_uop u = new();
          u.serial = next_serial;
          next_serial += 1;
          u.thread = bits[0];
          u.rob = bits[8:1];
          u.port = lane;
          u.payload = bits[91:0];
          u.src_valid[0] = bits[92];
          u.src_ready[0] = bits[93];
          u.src_valid[1] = bits[94];
          u.src_ready[1] = bits[95];
          u.dst_valid = bits[96];
          u.wb_wake = bits[97] && lane == PORT_LOAD;
          u.src_tag[0] = bits[24:17];
          u.src_tag[1] = bits[32:25];
          u.dst = bits[16:9];
          u.producer[0] = null;
          u.producer[1] = null;
          key = u.thread * 256 + u.rob;
          generation[key] = generation.exists(key) ? generation[key] + 1 : 0;
          u.seq = generation[key] * 256 + u.rob;
          case_uops[lane].push_back(u);
          all.push_back(u);
        end
      end
      case_current.delete();
      foreach (all[n]) begin
        for (int i = 0; i < 2; i++) begin
          if (!all[n].src_valid[i]) begin
            continue;
          end
          foreach (all[k]) begin
            if (all[k].thread == all[n].thread && all[k].dst_valid && all[k].dst == all[n].src_tag[i]
                && all[k].seq < all[n].seq && (all[n].producer[i] == null || all[k].seq > all[n].producer[i].seq)) begin
              all[n].producer[i] = all[k];
            end
          end
        end
        foreach (case_verdict_kind[name]) begin
          int thread;
          int rob;
          int number;
          void'($sscanf(name, "%d %d %d", thread, rob, number));
          if (thread == all[n].thread && rob == all[n].rob) begin
            plan(all[n], number, case_verdict_kind[name], case_verdict_fill[name]);
          end
        end

        // A pass with both checks failing: the early one decides, and only an L2 miss
        // of its late one counts.
        foreach (case_verdict_early[name]) begin
          int thread;
          int rob;
          int number;
          int kind;
          void'($sscanf(name, "%d %d %d", thread, rob, number));
          if (thread != all[n].thread || rob != all[n].rob) begin
            continue;
          end
          kind = VERDICT_EARLY;
          if (case_verdict_kind.exists(name)) begin
            kind = case_verdict_kind[name] == VERDICT_L2MISS ? VERDICT_MISS : VERDICT_EARLY_LATE;
          end
          plan(all[n], number, kind, case_verdict_fill.exists(name) ? case_verdict_fill[name] : 0);
        end
      end
    endfunction

    // A uop of a case moves on its lane.
    function void case_moved(tb_uop u);
      u.moved = 1;
      u.moved_at = cycle;
      waiting[u.port].push_back(u);

      // Program order, whatever the order of the lanes
      begin
        int index = rob_q[u.thread].size();
        while (index > 0 && rob_q[u.thread][index - 1].seq > u.seq) begin
          index -= 1;
        end
        rob_q[u.thread].insert(index, u);
      end
      moved_ring[u.port][cycle & 63] = cycle;
      add_entry(u.port, cycle + 2, 1);
      word_open(u, cycle + 2);
      dispatched_since_flush[u.thread] = 1;
      case_current[u.thread * 256 + u.rob] = u;
    endfunction

    // Flush of a case: the thread's uops younger than the ROB id, as rename numbers them
    function void case_flush_rob(int thread, int rob);
      tb_uop u;
      advance_epoch(thread);
      while (rob_q[thread].size() > 0) begin
        u = rob_q[thread][rob_q[thread].size() - 1];
        if (((u.rob - rob) & 255) < 1 || ((u.rob - rob) & 255) > 127) begin
          break;
        end
        void'(rob_q[thread].pop_back());
        flush_uop(u, cycle);
      end
      note_flushed_words(thread);
    endfunction

    // A tag is kept by the pass on the load port that issued four to eight cycles before.
    function void case_writeback(int tag);
      for (longint at = cycle - WB_LAST; at <= cycle - WB_FIRST; at++) begin
        tb_pass p = pass_on(PORT_LOAD, at);
        if (p != null && p.owner.wb_wake && p.owner.dst_valid && p.owner.dst == tag) begin
          p.wb_sent_at = cycle;
        end
      end
    endfunction

    function void cases_step();
      longint now;
      int thread;
      int rob;
      int number;
      int key;
      int bits;
      string name;
      case_issue_t entry;
      if (case_waiting && !core_held && seen_ready === 4'b1111) begin
        case_waiting = 0;
        case_running = 1;
        case_base = cycle;
        case_error = "";
        model_on = 1;
        fail_on = 0;
        flush_on = 0;
        quiet_verdicts = 1;
      end

      // The scoreboard runs beside the case and computes the late verdicts of its plans.
      if (case_running && model_on) begin
        model_step();
        drive_verdicts();
      end
      disp_valid = 0;
      flush_valid = 0;
      fill_valid = 0;
      ldwb_valid = 0;
      chk_ld_early = 0;
      chk_ld_late = 0;
      chk_ld_l2miss = 0;
      chk_ld_fill = 0;
      chk_sta_early = 0;
      chk_sta_late = 0;
      if (!case_running) begin
        return;
      end
      now = cycle - case_base;

      // Issue trace
      for (int port = 0; port < 4; port++) begin
        if (seen_valid[port] !== 1'b1) begin
          continue;
        end
        thread = seen_uop[92 * port];
        rob = seen_uop[92 * port + 1 +: 8];
        key = thread * 256 + rob;
        number = case_pass_count.exists(key) ? case_pass_count[key] + 1 : 1;
        case_pass_count[key] = number;
        entry.at = now;
        entry.port = port;
        entry.thread = thread;
        entry.rob = rob;
        entry.replay = seen_replay[port];
        case_trace.push_back(entry);
        name = $sformatf("%0d %0d %0d", thread, rob, number);
        if (case_verdict_early.exists(name)) begin
          case_schedule(now + EARLY_VERDICT, port == PORT_LOAD ? 1 : 8);
        end
        if (case_verdict_kind.exists(name)) begin
          case (case_verdict_kind[name])
            VERDICT_LATE: case_schedule(now + LATE_VERDICT, port == PORT_LOAD ? 2 : 16);
            VERDICT_L2MISS: case_schedule(now + LATE_VERDICT, 6 | (case_verdict_fill[name] << 8));
            default: ;
          endcase
        end
      end

      // Flush, before the uops that move in its cycle
      if (case_flush.exists(now)) begin
        flush_valid = 1;
        flush_thread = case_flush[now] >> 8;
        flush_rob = case_flush[now];
        case_flush_rob(flush_thread, flush_rob);
      end

      // Dispatch, in file order on each lane
      for (int lane = 0; lane < 4; lane++) begin
        if (case_offers[lane].size() > 0 && case_offers[lane][0].at <= now) begin
          disp_valid[lane] = 1;
          disp_uop[104 * lane +: 104] = case_offers[lane][0].bits;
          if (seen_ready[lane] === 1'b1) begin
            key = case_offers[lane][0].bits[0] * 256 + case_offers[lane][0].bits[8:1];
            case_pass_count[key] = 0;
            void'(case_offers[lane].pop_front());
            case_moved(case_uops[lane].pop_front());
          end
        end
      end

      // Fills, writebacks and verdicts
      if (case_fills.exists(now)) begin
        fill_valid = 1;
        fill_tag = case_fills[now];
        last_fill[fill_tag] = cycle;
        note_fill(fill_tag);
      end
      for (int j = 0; j < 2; j++) begin
        if (case_ldwb.exists(2 * now + j)) begin
          ldwb_valid[j] = 1;
          ldwb_tag[8 * j +: 8] = case_ldwb[2 * now + j];
          case_writeback(case_ldwb[2 * now + j]);
        end
      end
      if (case_chk.exists(now)) begin
        bits = case_chk[now];
        chk_ld_early = bits[0];
        chk_ld_late = bits[1];
        chk_ld_l2miss = bits[2];
        chk_sta_early = bits[3];
        chk_sta_late = bits[4];
        chk_ld_fill = bits[12:8];
      end
      if (now >= case_end) begin
        case_running = 0;
        model_on = 0;
      end
    endfunction

    // Splits a line into words and checks that each number parses.
    function void split_words(string line, ref string words [$]);
      string word = "";
      words.delete();
      for (int k = 0; k <= line.len(); k++) begin
        if (k == line.len() || line[k] == 8'h20 || line[k] == 8'h09) begin
          if (word.len() > 0) begin
            words.push_back(word);
          end
          word = "";
        end else begin
          word = {word, string'(line[k])};
        end
      end
    endfunction

    function bit is_number(string word, bit hex);
      if (word.len() == 0) begin
        return 0;
      end
      for (int k = 0; k < word.len(); k++) begin
        byte c = word[k];
        if (!((c >= "0" && c <= "9") || (hex && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F"))))) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Reads the numbers of a line; the letters give the base of each field (d decimal, h hexadecimal).
    function bit read_fields(string words [$], int first, string bases, ref int values [$]);
      values.delete();
      if (words.size() < first + bases.len()) begin
        return 0;
      end
      for (int k = 0; k < bases.len(); k++) begin
        if (!is_number(words[first + k], bases[k] == "h")) begin
          return 0;
        end
        values.push_back(bases[k] == "h" ? words[first + k].atohex() : words[first + k].atoi());
      end
      return 1;
    endfunction

    function bit load_case(string path);
      int fd;
      string line;
      string words [$];
      int values [$];
      string key;
      case_offer_t offer;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s", path));
        return 0;
      end
      case_end = -1;
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        line = strip_comment(line);
        if (blank(line)) begin
          continue;
        end
        split_words(line, words);
        case (words[0])
          "disp": begin
            if (words.size() != 9 || !read_fields(words, 1, "dddhhhhh", values) || values[1] > 3 || values[2] > 1) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
            offer.at = values[0];
            offer.lane = values[1];
            offer.bits = 0;
            offer.bits[0] = values[2];
            offer.bits[8:1] = values[3];
            offer.bits[16:9] = values[4];
            offer.bits[24:17] = values[5];
            offer.bits[32:25] = values[6];
            offer.bits[40:33] = values[3];
            offer.bits[103:92] = values[7];
            case_offers[values[1]].push_back(offer);
          end
          "verdict": begin
            if (words.size() < 5 || !read_fields(words, 1, "dhd", values)) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
            key = $sformatf("%0d %0d %0d", values[0], values[1], values[2]);
            if (words[4] == "early" ? case_verdict_early.exists(key) : case_verdict_kind.exists(key)) begin
              fail($sformatf("%s: a second %s verdict for one pass in '%s'", path, words[4] == "early" ? "early" : "late",
                             line));
              return 0;
            end
            case (words[4])
              "early": case_verdict_early[key] = 1;
              "late": begin
                case_verdict_kind[key] = VERDICT_LATE;
                case_verdict_fill[key] = 0;
              end
              "l2miss": begin
                case_verdict_kind[key] = VERDICT_L2MISS;
                if (words.size() != 6 || !is_number(words[5], 1)) begin
                  fail($sformatf("%s: an l2miss verdict needs its fill tag in '%s'", path, line));
                  return 0;
                end
                case_verdict_fill[key] = words[5].atohex();
              end
              default: begin
                fail($sformatf("%s: unknown verdict in '%s'", path, line));
                return 0;
              end
            endcase
            if (words[4] != "l2miss" && words.size() != 5) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
          end
          "flush": begin
            if (words.size() != 4 || !read_fields(words, 1, "ddh", values)) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
            case_flush[values[0]] = values[1] * 256 + values[2];
          end
          "fill": begin
            if (words.size() != 3 || !read_fields(words, 1, "dh", values)) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
            case_fills[values[0]] = values[1];
          end
          "ldwb": begin
            if (words.size() != 4 || !read_fields(words, 1, "ddh", values) || values[1] > 1) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
            case_ldwb[2 * values[0] + values[1]] = values[2];
          end
          "end": begin
            if (words.size() != 2 || !read_fields(words, 1, "d", values)) begin
              fail($sformatf("%s: cannot read line '%s'", path, line));
              return 0;
            end
            case_end = values[0];
          end
          default: begin
            fail($sformatf("%s: unknown line '%s'", path, line));
            return 0;
          end
        endcase
      end
      $fclose(fd);
      if (case_end < 0) begin
        fail($sformatf("%s has no end line", path));
        return 0;
      end
      return 1;
    endfunction

    function bit load_expect(string path);
      int fd;
      string line;
      string words [$];
      int values [$];
      case_issue_t entry;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s", path));
        return 0;
      end
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        line = strip_comment(line);
        if (blank(line)) begin
          continue;
        end
        split_words(line, words);
        if (words.size() != 5 || !read_fields(words, 0, "dddhd", values)) begin
          fail($sformatf("%s: cannot read line '%s'", path, line));
          return 0;
        end
        entry.at = values[0];
        entry.port = values[1];
        entry.thread = values[2];
        entry.rob = values[3];
        entry.replay = values[4];
        case_expect.push_back(entry);
      end
      $fclose(fd);
      return 1;
    endfunction

    function string show_issue(case_issue_t entry);
      return $sformatf("%0d %0d %0d %02h %0d", entry.at, entry.port, entry.thread, entry.rob, entry.replay);
    endfunction



    function void cycle_step();
      ready_ring[cycle & 63] = seen_ready;
      ready_ring_at[cycle & 63] = cycle;

      // Dispatch room is judged from the first cycle that disp_ready is high on every
      // lane after a core reset.
      if (room_wait && model_on && seen_ready === 4'b1111) begin
        room_wait = 0;
        room_from = cycle;
        dump_base = cycle;
      end
      if (trace_on) begin
        trace_cycle();
      end
      core_reset_step();
      if (cases_mode) begin
        cases_step();
      end else begin
        if (model_on) begin
          model_step();
        end
        if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
          window_issued += $countones(seen_valid);
          if (seen_ready != 4'b1111 && !window_stall) begin
            window_stall = 1;
            window_stall_at = cycle;
          end
        end
        drive_flush();
        if (model_on) begin
          run_generator();
        end
        begin
          longint moved_before = moved_total;
          drive_dispatch();
          if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
            window_moved += moved_total - moved_before;
          end
        end
        drive_verdicts();
        drive_fills();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run did not finish within %0d cycles", cycle_limit));
      end
    endfunction

    function new();
      disp_valid = 0;
      disp_uop = 0;
      flush_valid = 0;
      flush_thread = 0;
      flush_rob = 0;
      chk_ld_early = 0;
      chk_ld_late = 0;
      chk_ld_l2miss = 0;
      chk_ld_fill = 0;
      chk_sta_early = 0;
      chk_sta_late = 0;
      ldwb_valid = 0;
      ldwb_tag = 0;
      fill_valid = 0;
      fill_tag = 0;
      rst_n = 0;
      finished = 0;
      cycle = -1;
    endfunction

  endclass

endpackage
