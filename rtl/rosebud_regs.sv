// Register file behind the register port crossing. Each access is a one-cycle
// access_valid pulse, and access_rdata is a plain multiplexer on access_addr that
// the crossing samples in that cycle. The 32 replay counters, the trip count and
// WD_LIMIT each have their own clock gate, which opens for a write, an update or
// the core reset.

module rosebud_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  // No register has a writable field above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,
  input  logic [31:0] count_increment,
  input  logic        watchdog_trip,
  input  logic        watchdog_active,
  input  logic [19:0] queue_occupancy,
  input  logic [55:0] replay_queue_occupancy,
  input  logic [15:0] slots_held,
  input  logic [15:0] slots_failed,
  output logic        watchdog_enable,
  output logic [15:0] watchdog_limit
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_WD_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_WD_STATUS = 8'h03;
  localparam logic [7:0] ADDR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_COUNT_LAST = 8'h2f;
  localparam logic [7:0] ADDR_QUEUE_OCC = 8'h30;
  localparam logic [7:0] ADDR_RQ_OCC_T0 = 8'h31;
  localparam logic [7:0] ADDR_RQ_OCC_T1 = 8'h32;
  localparam logic [7:0] ADDR_SLOTS = 8'h33;

  localparam logic [31:0] ID_VALUE = 32'h5253_0001;
  localparam logic [15:0] WD_LIMIT_RESET = 16'h0400;

  logic write_strobe;

  assign write_strobe = access_valid && access_write;

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      watchdog_enable <= 1'b1;
    end else if (write_strobe && access_addr == ADDR_CONTROL) begin
      watchdog_enable <= access_wdata[0];
    end
  end

  // WD_LIMIT
  logic limit_write;
  logic limit_clock;

  assign limit_write = write_strobe && access_addr == ADDR_WD_LIMIT;

  rosebud_clock_gate u_limit_gate (
    .clk        (clk),
    .enable     (core_reset || limit_write),
    .test_enable(scan_en),
    .gclk       (limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    if (core_reset) begin
      watchdog_limit <= WD_LIMIT_RESET;
    end else begin
      watchdog_limit <= access_wdata[15:0];
    end
  end

  // Watchdog trip count
  logic        trip_clock;
  logic [15:0] trip_count;

  rosebud_clock_gate u_trip_gate (
    .clk        (clk),
    .enable     (core_reset || watchdog_trip),
    .test_enable(scan_en),
    .gclk       (trip_clock)
  );

  always_ff @(posedge trip_clock) begin
    if (core_reset) begin
      trip_count <= '0;
    end else begin
      trip_count <= trip_count + 16'd1;
    end
  end

  // Replay counters
  logic [31:0][15:0] counter_values;

  for (genvar index = 0; index < 32; index++) begin : g_counter
    logic        counter_write;
    logic        counter_clock;
    logic [15:0] count;

    assign counter_write = write_strobe && access_addr == ADDR_COUNT + 8'(index);

    rosebud_clock_gate u_gate (
      .clk        (clk),
      .enable     (core_reset || counter_write || count_increment[index]),
      .test_enable(scan_en),
      .gclk       (counter_clock)
    );

    // A write in the same cycle as an increment wins
    always_ff @(posedge counter_clock) begin
      if (core_reset) begin
        count <= '0;
      end else if (counter_write) begin
        count <= access_wdata[15:0];
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter_values[index] = count;
  end

  // Occupancy views
  logic [31:0] queue_occupancy_word;
  logic [31:0] replay_occupancy_thread0;
  logic [31:0] replay_occupancy_thread1;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      queue_occupancy_word[8*port +: 8] = {3'b0, queue_occupancy[5*port +: 5]};
      replay_occupancy_thread0[8*port +: 8] = {1'b0, replay_queue_occupancy[7*port +: 7]};
      replay_occupancy_thread1[8*port +: 8] = {1'b0, replay_queue_occupancy[7*(port+4) +: 7]};
    end
  end

  // Read multiplexer
  logic [4:0] counter_index;

  // Indices 0x10 to 0x2f map onto counters 0 to 31 as {addr[5], addr[3:0]}
  assign counter_index = {access_addr[5], access_addr[3:0]};

  always_comb begin
    access_rdata = '0;
    case (access_addr) inside
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CONTROL: access_rdata = {31'b0, watchdog_enable};
      ADDR_WD_LIMIT: access_rdata = {16'b0, watchdog_limit};
      ADDR_WD_STATUS: access_rdata = {15'b0, watchdog_active || watchdog_trip, trip_count};
      [ADDR_COUNT:ADDR_COUNT_LAST]: access_rdata = {16'b0, counter_values[counter_index]};
      ADDR_QUEUE_OCC: access_rdata = queue_occupancy_word;
      ADDR_RQ_OCC_T0: access_rdata = replay_occupancy_thread0;
      ADDR_RQ_OCC_T1: access_rdata = replay_occupancy_thread1;
      ADDR_SLOTS: access_rdata = {slots_failed, slots_held};
      default: access_rdata = '0;
    endcase
  end

endmodule
