// Six wakeup buses, with a bus dropped while its mask holds a failed slot

module rosebud_wakeup
  import rosebud_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,

  input  logic [1:0]          ldwb_valid,
  input  logic [15:0]         ldwb_tag,

  input  bus_t [PORTS-1:0]    port_buses,
  input  mask_t               failed_slots,

  output bus_t [BUSES-1:0]    buses
);

  // Kept writeback tags go out one cycle after their passes pass the late decision
  logic [1:0]  writeback_valid;
  logic [15:0] writeback_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      writeback_valid <= '0;
    end else begin
      writeback_valid <= ldwb_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_tag <= ldwb_tag;
  end

  always_comb begin
    for (int b = 0; b < PORTS; b++) begin
      buses[b] = port_buses[b];
      buses[b].valid = port_buses[b].valid && !(|(port_buses[b].mask & failed_slots));
    end
    for (int j = 0; j < 2; j++) begin
      buses[PORTS + j].valid = writeback_valid[j];
      buses[PORTS + j].tag = writeback_tag[8*j +: 8];
      buses[PORTS + j].mask = '0;
    end
  end

endmodule
