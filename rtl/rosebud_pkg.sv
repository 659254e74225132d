// Shared sizes, types and helpers of the scheduler core

package rosebud_pkg;

  // Issue queue entries per port. The dispatch room counts entries only, which holds while
  // N + 14 stays under the 32 payload words.
  localparam int QUEUE_ENTRIES = 12;

  localparam int PORTS = 4;
  localparam int THREADS = 2;
  localparam int BUSES = 6;
  localparam int SLOTS = 16;
  localparam int WORDS = 32;
  localparam int HISTORY_DEPTH = 9;
  localparam int FILL_WINDOW = 16;
  localparam int REPLAY_DEPTH = 64;
  localparam int EARLY_STAGE = 4;
  localparam int LATE_STAGE = 9;
  localparam int LOAD_PORT = 2;
  localparam int STORE_PORT = 3;

  // Uop bit fields
  localparam int UOP_WIDTH = 104;
  localparam int PAYLOAD_WIDTH = 92;
  localparam int UOP_THREAD = 0;
  localparam int UOP_ROB = 1;
  localparam int UOP_DST = 9;
  localparam int UOP_SRC1 = 17;
  localparam int UOP_SRC2 = 25;
  localparam int UOP_SRC1_VALID = 92;
  localparam int UOP_SRC1_READY = 93;
  localparam int UOP_SRC2_VALID = 94;
  localparam int UOP_SRC2_READY = 95;
  localparam int UOP_DST_VALID = 96;
  localparam int UOP_WB_WAKE = 97;

  // Replay word fields above the payload
  localparam int PARK_SRC1_WAIT = 92;
  localparam int PARK_SRC2_WAIT = 93;
  localparam int PARK_DST_VALID = 94;
  localparam int PARK_WB_WAKE = 95;
  localparam int PARK_EPOCH = 96;

  localparam int EPOCH_BITS = 2;
  localparam int EPOCHS = 1 << EPOCH_BITS;

  typedef logic [7:0] tag_t;
  typedef logic [7:0] rob_t;
  typedef logic [SLOTS-1:0] mask_t;
  typedef logic [EPOCH_BITS-1:0] epoch_t;

  typedef enum logic [1:0] {
    PASS_FIRST = 2'd0,
    PASS_EARLY = 2'd1,
    PASS_LATE = 2'd2,
    PASS_RELEASED = 2'd3
  } pass_kind_t;

  typedef struct packed {
    logic  valid;
    tag_t  tag;
    mask_t mask;
  } bus_t;

  typedef struct packed {
    logic valid;
    logic thread;
    rob_t rob;
  } flush_t;

  // What travels with a uop from its select to the end of its shadow
  typedef struct packed {
    logic       thread;
    rob_t       rob;
    tag_t       dst;
    logic       dst_valid;
    logic       wb_wake;
    logic       src1_wait;
    logic       src2_wait;
    logic [4:0] word;
    logic [3:0] slot;
    mask_t      mask;
  } uop_info_t;

  // Fields of a parked word that its replay queue keeps in flip-flops at the head
  typedef struct packed {
    tag_t   src1;
    tag_t   src2;
    logic   src1_wait;
    logic   src2_wait;
    tag_t   dst;
    logic   dst_valid;
    logic   wb_wake;
    rob_t   rob;
    epoch_t stamp;
  } parked_t;

  function automatic parked_t park_fields(input logic [127:0] word);
    parked_t fields;
    fields.src1 = word[UOP_SRC1 +: 8];
    fields.src2 = word[UOP_SRC2 +: 8];
    fields.src1_wait = word[PARK_SRC1_WAIT];
    fields.src2_wait = word[PARK_SRC2_WAIT];
    fields.dst = word[UOP_DST +: 8];
    fields.dst_valid = word[PARK_DST_VALID];
    fields.wb_wake = word[PARK_WB_WAKE];
    fields.rob = word[UOP_ROB +: 8];
    fields.stamp = word[PARK_EPOCH +: EPOCH_BITS];
    return fields;
  endfunction

  // Uop a is younger than uop b of the same thread
  function automatic logic younger(input rob_t a, input rob_t b);
    logic [7:0] distance;
    distance = a - b;
    return (distance != 8'd0) && !distance[7];
  endfunction

  function automatic logic flush_kills(input flush_t flush, input logic thread, input rob_t rob);
    return flush.valid && (flush.thread == thread) && younger(rob, flush.rob);
  endfunction

  function automatic logic [WORDS-1:0] word_bit(input logic enable, input logic [4:0] word);
    logic [WORDS-1:0] bits;
    bits = '0;
    bits[word] = enable;
    return bits;
  endfunction

  // More than one slot of a mask fails at once
  function automatic logic several(input mask_t bits);
    return (bits & (bits - mask_t'(1))) != '0;
  endfunction

  function automatic mask_t slot_bit(input logic enable, input logic [3:0] slot);
    mask_t bits;
    bits = '0;
    bits[slot] = enable;
    return bits;
  endfunction

endpackage
