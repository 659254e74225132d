// The watchdog counts consecutive cycles in which uops issue and all of them are replays, and
// for each port the consecutive selects that a replay takes from a queue candidate. When any
// count reaches the limit it closes dispatch and makes every replay park. Whenever no queue has a
// candidate and no pass is in flight, it releases every replay queue in the next cycle,
// first once, and again while words that parked since are not released. When the queues are
// empty it opens dispatch again and counts one trip. The enable gates only the counts, and so
// a new trip, because a trip that stopped halfway would leave dispatch closed for good.

module rosebud_watchdog
  import rosebud_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,

  input  logic              enable,
  input  logic [15:0]       limit,

  input  logic [PORTS-1:0]  issue_valid,
  input  logic [PORTS-1:0]  issue_replay,
  input  logic [PORTS-1:0]  port_starved,
  input  logic              candidates,
  input  logic              in_flight,
  input  logic              unreleased,
  input  logic              replay_empty,

  output logic              active,
  output logic              closed,
  output logic              release_all,
  output logic              trip_counted
);

  typedef enum logic [1:0] {
    COUNTING = 2'd0,
    PARKING = 2'd1,
    DRAINING = 2'd2
  } watchdog_state_t;

  watchdog_state_t state;
  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] port_count [PORTS];
  logic [15:0] port_count_next [PORTS];
  logic [PORTS-1:0] port_reached;
  logic replay_cycle;
  logic reached;
  logic quiet;
  logic release_now;
  logic trip;

  assign replay_cycle = (|issue_valid) && ((issue_valid & ~issue_replay) == '0);
  assign count_next = count + 16'd1;
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_count_next[p] = port_count[p] + 16'd1;
      port_reached[p] = port_starved[p] && port_count_next[p] >= limit;
    end
  end

  assign reached = enable && state == COUNTING && ((replay_cycle && count_next >= limit) || (|port_reached));

  // The condition is seen at the end of a cycle, and the release acts in the next one
  assign quiet = !candidates && !in_flight;
  assign release_now = state != COUNTING && quiet && (state == PARKING || unreleased);

  assign active = state != COUNTING;
  assign closed = (active && !trip) || reached;
  assign trip = state == DRAINING && !release_now && replay_empty;

  // The trip count is read through the register port, so it counts one cycle late, and
  // WD_STATUS shows the watchdog tripped until it has
  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_all <= 1'b0;
      trip_counted <= 1'b0;
    end else begin
      release_all <= release_now;
      trip_counted <= trip;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= COUNTING;
      count <= '0;
    end else begin
      case (state)
        COUNTING: begin
          if (reached) begin
            state <= PARKING;
            count <= '0;
          end else if (enable && replay_cycle) begin
            count <= count_next;
          end else begin
            count <= '0;
          end
        end
        default: begin
          if (release_now) begin
            state <= DRAINING;
          end else if (trip) begin
            state <= COUNTING;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (core_reset || !enable || state != COUNTING || reached || !port_starved[p]) begin
        port_count[p] <= '0;
      end else begin
        port_count[p] <= port_count_next[p];
      end
    end
  end

endmodule
