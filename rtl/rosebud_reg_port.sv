// Four-phase crossing of the register port from reg_clk into clk and back. We
// register the request in reg_clk and synchronize it into clk, where its rising
// edge starts one access with address, write flag and data taken straight from the
// reg_clk flops, which hold still while the request is high. A done flag returns
// through a second synchronizer as reg_ack, which falls once the clk side has seen
// the request fall.

module rosebud_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Register port reset
  logic reg_rst_n_synced;
  logic reg_reset;

  rosebud_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_synced)
  );

  assign reg_reset = !reg_rst_n_synced;

  // Request in reg_clk
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !request) begin
      request_write <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Access in clk
  logic        request_synced;
  logic        request_seen;
  logic        done;
  logic [31:0] read_hold;

  rosebud_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  // A core reset abandons an access that has not finished, and the request is
  // served again when the reset ends. A finished access keeps done until the
  // request falls, because a done cut short could reach reg_clk as a pulse while
  // a repeated access rewrites read_hold.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen <= done && request_synced;
      access_valid <= 1'b0;
      done <= done && request_synced;
    end else begin
      request_seen <= request_synced;
      access_valid <= request_synced && !request_seen;
      done <= access_valid || (done && request_synced);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_hold <= access_rdata;
    end
  end

  assign access_write = request_write;
  assign access_addr = request_addr;
  assign access_wdata = request_wdata;

  // Acknowledge in reg_clk
  logic done_synced;

  rosebud_sync u_done_sync (
    .clk(reg_clk),
    .d  (done),
    .q  (done_synced)
  );

  logic ack;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ack <= 1'b0;
    end else begin
      ack <= done_synced;
    end
  end

  // The flop clears one edge after the reset takes effect, so the reset gates the output
  assign reg_ack = ack && !reg_reset;

  always_ff @(posedge reg_clk) begin
    if (done_synced && !ack) begin
      reg_rdata <= read_hold;
    end
  end

endmodule
