// The watchdog counts consecutive cycles in which uops issue and all of them are replays.
// At the limit it closes dispatch and makes every replay park. Once the queues have no
// candidate and nothing is in flight it releases every replay queue, and when those are
// empty it opens dispatch again and counts one trip.

module rosebud_watchdog
  import rosebud_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,

  input  logic              enable,
  input  logic [15:0]       limit,

  input  logic [PORTS-1:0]  issue_valid,
  input  logic [PORTS-1:0]  issue_replay,
  input  logic              candidates,
  input  logic              in_flight,
  input  logic              replay_empty,

  output logic              active,
  output logic              closed,
  output logic              release_all,
  output logic              draining,
  output logic              trip
);

  typedef enum logic [1:0] {
    COUNTING = 2'd0,
    PARKING = 2'd1,
    DRAINING = 2'd2
  } watchdog_state_t;

  watchdog_state_t state;
  logic [15:0] count;
  logic [15:0] count_next;
  logic replay_cycle;
  logic reached;

  assign replay_cycle = (|issue_valid) && ((issue_valid & ~issue_replay) == '0);
  assign count_next = count + 16'd1;
  assign reached = enable && replay_cycle && count_next >= limit;

  assign active = state != COUNTING;
  assign closed = (active && !trip) || reached;
  assign release_all = state == PARKING && !candidates && !in_flight;
  assign draining = state == DRAINING;
  assign trip = state == DRAINING && replay_empty;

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
        PARKING: begin
          if (release_all) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (trip) begin
            state <= COUNTING;
          end
        end
      endcase
    end
  end

endmodule
