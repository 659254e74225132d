// In R we read the payload word of the claimed uop, and in M we mux it (or the head word of
// a released uop) into the issue register, or write a parking uop into its replay queue.
// A park goes on to its queue even when a flush covers it, because the queue keeps flushed
// words until they reach the head. The issue register is stage 0 of the replay shadow. The
// ALU and store-address ports drive their bus from R, and the load port from a register
// loaded at the end of I.

module rosebud_issue_mux
  import rosebud_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      core_reset,

  input  flush_t                    flush,
  input  logic                      flush_valid,
  input  logic                      flush_thread,
  input  rob_t                      flush_rob,
  input  mask_t                     failed_slots,
  input  mask_t                     failing_slots,
  input  mask_t                     cleared_slots,
  input  mask_t                     late_kind_slots,
  input  mask_t                     parked_slots,

  input  logic                      claim_valid,
  input  pass_kind_t                claim_kind,
  input  logic                      claim_park,
  input  logic                      claim_from_queue,
  input  logic                      claim_from_head,
  input  uop_info_t                 claim_info,
  input  epoch_t                    claim_stamp,
  input  logic                      claim_carried,
  input  logic                      claim_marked,
  input  mask_t                     claim_marked_by,
  input  logic                      claim_marked_late,
  input  logic                      claim_park_marked,
  input  uop_info_t                 queue_info,
  input  logic                      queue_killed,

  input  logic [PAYLOAD_WIDTH-1:0]  head_payload [THREADS],
  output logic [THREADS-1:0]        reread,
  output logic                      release_allocate,
  input  logic [4:0]                release_word,

  input  logic                      dispatch_write,
  input  logic [4:0]                dispatch_word,
  input  logic [PAYLOAD_WIDTH-1:0]  dispatch_payload,

  output bus_t                      port_bus,

  output logic                      record_valid,
  output uop_info_t                 record_info,
  output logic                      record_marked,
  output logic                      record_carried,
  output logic                      record_carried_park,
  output mask_t                     record_marked_by,
  output logic                      record_marked_late,
  output logic                      record_park_marked,

  output logic                      iss_valid,
  output logic [PAYLOAD_WIDTH-1:0]  iss_uop,
  output logic                      iss_replay,
  output logic                      issue_thread,
  output pass_kind_t                issue_kind,

  output logic [THREADS-1:0]        park_write,
  output logic [127:0]              park_word,
  output logic [THREADS-1:0]        last_park_write,
  output parked_t                   last_park,

  output logic [WORDS-1:0]          freed_words,
  output mask_t                     freed_slots,
  output mask_t                     unfailed_slots,
  output logic                      busy
);

  // R register
  logic       r_valid;
  pass_kind_t r_kind;
  logic       r_park;
  logic       r_from_queue;
  logic       r_from_head;
  uop_info_t  r_claim_info;
  epoch_t     r_stamp;
  logic       r_carried;
  logic       r_marked;
  logic       r_replay_marked;
  logic       r_marked_late_replay;
  mask_t      r_marked_by;
  logic       r_marked_late;
  logic       r_park_marked;
  uop_info_t  r_info;
  logic       r_killed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_kind <= claim_kind;
    r_park <= claim_park;
    r_from_queue <= claim_from_queue;
    r_from_head <= claim_from_head;
    r_claim_info <= claim_info;
    r_claim_info.mask <= claim_info.mask & ~cleared_slots;
    r_stamp <= claim_stamp;
    r_carried <= claim_carried;
  end

  always_ff @(posedge clk) begin
    r_replay_marked <= claim_marked;
    r_marked_by <= claim_marked_by;
    r_marked_late_replay <= claim_marked_late;
    r_park_marked <= claim_park_marked;
  end

  always_comb begin
    r_info = r_claim_info;
    if (r_from_queue) begin
      r_info = queue_info;
      r_info.slot = r_claim_info.slot;
    end
  end

  assign r_killed = r_from_queue ? queue_killed : flush_kills(flush, r_info.thread, r_info.rob);

  assign r_marked = r_replay_marked || r_carried;
  assign r_marked_late = r_marked_late_replay || r_carried;

  // The taken head's payload is read again from its replay queue
  always_comb begin
    reread = '0;
    reread[r_claim_info.thread] = r_valid && r_from_head;
  end

  // Payload read in R
  logic [PAYLOAD_WIDTH-1:0] ram_read_data;
  logic                     release_write;
  logic [4:0]               release_write_word;
  logic [PAYLOAD_WIDTH-1:0] release_write_data;

  rosebud_payload_ram u_payload (
    .clk          (clk),
    .read_enable  (r_valid && !r_from_head),
    .read_addr    (r_info.word),
    .read_data    (ram_read_data),
    .write_enable (dispatch_write || release_write),
    .write_addr   (release_write ? release_write_word : dispatch_word),
    .write_data   (release_write ? release_write_data : dispatch_payload)
  );

  // M register
  logic       m_valid;
  pass_kind_t m_kind;
  logic       m_park;
  epoch_t     m_stamp;
  logic       m_carry_next;
  logic       m_carry_park_next;
  logic       m_from_head;
  uop_info_t  m_info;
  logic       m_marked;
  mask_t      m_marked_by;
  logic       m_marked_late;
  logic       m_park_marked;
  logic       m_killed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid && (r_park || !r_killed);
    end
  end

  always_ff @(posedge clk) begin
    m_kind <= r_kind;
    m_park <= r_park;
    m_stamp <= r_stamp;
    m_from_head <= r_from_head;
    m_info <= r_info;
    m_info.mask <= r_info.mask & ~cleared_slots;
    m_marked <= r_marked || (|(r_info.mask & failed_slots));
    m_carry_next <= (r_marked && (|(r_info.mask & failing_slots))) || several(r_info.mask & failing_slots);
    m_carry_park_next <= ((r_marked && (|(r_info.mask & failing_slots))) || several(r_info.mask & failing_slots)) && (|(r_info.mask & parked_slots));
    m_marked_by <= (r_marked_by | (r_info.mask & failed_slots)) & ~cleared_slots;
    m_marked_late <= r_marked_late || (|(r_info.mask & failed_slots & late_kind_slots));
    m_park_marked <= r_park_marked || (|(r_info.mask & parked_slots & (r_marked_by | failed_slots)));
  end

  assign m_killed = flush_kills(flush, m_info.thread, m_info.rob);

  // Issue mux in M
  logic [PAYLOAD_WIDTH-1:0] m_payload;

  assign m_payload = m_from_head ? head_payload[m_info.thread] : ram_read_data;
  assign release_allocate = m_valid && m_from_head && !m_killed;

  // Park write
  always_comb begin
    park_write = '0;
    park_write[m_info.thread] = m_valid && m_park;
    park_word = '0;
    park_word[PAYLOAD_WIDTH-1:0] = ram_read_data;
    park_word[PARK_SRC1_WAIT] = m_info.src1_wait;
    park_word[PARK_SRC2_WAIT] = m_info.src2_wait;
    park_word[PARK_DST_VALID] = m_info.dst_valid;
    park_word[PARK_WB_WAKE] = m_info.wb_wake;
    park_word[PARK_EPOCH +: EPOCH_BITS] = m_stamp;
  end

  // The queue can take its next head from here while the RAM output does not show it yet
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_park_write <= '0;
    end else begin
      last_park_write <= park_write;
    end
  end

  always_ff @(posedge clk) begin
    last_park <= park_fields(park_word);
  end

  // Issue register
  logic                     i_valid;
  pass_kind_t               i_kind;
  logic                     i_replay;
  logic                     i_write_payload;
  uop_info_t                i_info;
  logic [PAYLOAD_WIDTH-1:0] i_payload;
  logic                     i_marked;
  logic                     i_carry_next;
  logic                     i_carry_park_next;
  mask_t                    i_marked_by;
  logic                     i_marked_late;
  logic                     i_park_marked;
  logic                     i_killed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      i_valid <= 1'b0;
      i_replay <= 1'b0;
    end else begin
      i_valid <= m_valid && !m_park && !m_killed;
      i_replay <= m_kind != PASS_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    i_kind <= m_kind;
    i_write_payload <= m_from_head;
    i_info <= m_info;
    i_info.mask <= m_info.mask & ~cleared_slots;
    if (m_from_head) begin
      i_info.word <= release_word;
    end
    i_payload <= m_payload;
    i_marked <= m_marked || (|(m_info.mask & failed_slots));
    i_carry_next <= m_carry_next || (m_marked && (|(m_info.mask & failing_slots))) || several(m_info.mask & failing_slots);
    i_carry_park_next <= m_carry_park_next || ((m_carry_next || (m_marked && (|(m_info.mask & failing_slots))) || several(m_info.mask & failing_slots)) && (|(m_info.mask & parked_slots)));
    i_marked_by <= (m_marked_by | (m_info.mask & failed_slots)) & ~cleared_slots;
    i_marked_late <= m_marked_late || (|(m_info.mask & failed_slots & late_kind_slots));
    i_park_marked <= m_park_marked || (|(m_info.mask & parked_slots & (m_marked_by | failed_slots)));
  end

  // The port keeps its own copy of the flush register, so that the compare that gates
  // iss_valid is not slowed by the fan-out of the shared one
  flush_t issue_flush;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_flush.valid <= 1'b0;
    end else begin
      issue_flush.valid <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_flush.thread <= flush_thread;
    issue_flush.rob <= flush_rob;
  end

  assign i_killed = flush_kills(issue_flush, i_info.thread, i_info.rob);

  // Gated by the reset too, because the issue register clears one edge after the reset
  // takes effect
  assign iss_valid = i_valid && !i_killed && !core_reset;
  assign iss_uop = i_payload;
  assign iss_replay = i_replay;
  assign issue_thread = i_info.thread;
  assign issue_kind = i_kind;

  // A released uop gets its payload word back from the issue register. The lane's D1 is
  // empty in this cycle because dispatch was held two cycles earlier.
  assign release_write = i_valid && i_write_payload && !i_killed;
  assign release_write_word = i_info.word;
  assign release_write_data = i_payload;

  // Record for shadow stage 1
  assign record_valid = i_valid && !i_killed;
  always_comb begin
    record_info = i_info;
    record_info.mask = i_info.mask & ~cleared_slots;
  end
  assign record_marked = i_marked || (|(i_info.mask & failed_slots));
  assign record_carried = i_carry_next || (i_marked && (|(i_info.mask & failing_slots))) || several(i_info.mask & failing_slots);
  assign record_carried_park = i_carry_park_next || (record_carried && (|(i_info.mask & parked_slots)));
  assign record_marked_by = i_marked_by | (i_info.mask & failed_slots);
  assign record_marked_late = i_marked_late || (|(i_info.mask & failed_slots & late_kind_slots));
  assign record_park_marked = i_park_marked || (|(i_info.mask & parked_slots & (i_marked_by | failed_slots)));

  // Bus of this port
  if (PORT == LOAD_PORT) begin : g_load_bus
    bus_t load_bus;
    logic load_thread;
    rob_t load_rob;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        load_bus.valid <= 1'b0;
      end else begin
        load_bus.valid <= i_valid && !i_killed && i_info.dst_valid && !i_info.wb_wake && !record_marked;
      end
    end

    always_ff @(posedge clk) begin
      load_bus.tag <= i_info.dst;
      load_bus.mask <= (i_info.mask | slot_bit(1'b1, i_info.slot)) & ~cleared_slots;
      load_thread <= i_info.thread;
      load_rob <= i_info.rob;
    end

    // The bus is driven in I+1, so a flush in that cycle still removes it
    always_comb begin
      port_bus = load_bus;
      port_bus.valid = load_bus.valid && !flush_kills(issue_flush, load_thread, load_rob);
    end

    assign unfailed_slots = slot_bit(i_valid && !i_killed && i_info.dst_valid && !i_info.wb_wake, i_info.slot);
  end else begin : g_alu_bus
    assign port_bus.valid = r_valid && !r_park && !r_killed && r_info.dst_valid && !r_marked;
    assign port_bus.tag = r_info.dst;
    assign port_bus.mask = r_info.mask;
    assign unfailed_slots = '0;
  end

  // Passes in flight at the end of the cycle; a park is no longer a pass
  assign busy = (r_valid && !r_park && !r_killed) || (m_valid && !m_park && !m_killed) || (i_valid && !i_killed);

  // Payload words and load slots given up here
  always_comb begin
    freed_words = word_bit(r_valid && !r_from_head && (r_park || r_killed), r_info.word);
    freed_words = freed_words | word_bit(m_valid && !m_from_head && !m_park && m_killed, m_info.word);
    freed_words = freed_words | word_bit(i_valid && i_killed, i_info.word);
    freed_slots = '0;
    if (PORT == LOAD_PORT) begin
      freed_slots = slot_bit(r_valid && !r_park && r_killed, r_info.slot);
      freed_slots = freed_slots | slot_bit(m_valid && !m_park && m_killed, m_info.slot);
      freed_slots = freed_slots | slot_bit(i_valid && i_killed, i_info.slot);
    end
  end

endmodule
