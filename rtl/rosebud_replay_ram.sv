// Replay queue memory, 64 words of 128 bits in two 64x64 macros side by side

module rosebud_replay_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_data
);

  fakeregfile_64x64 u_ram_lo (
    .rdata_out(read_data[63:0]),
    .raddr_in (read_addr),
    .ren_in   (read_enable),
    .wdata_in (write_data[63:0]),
    .waddr_in (write_addr),
    .wen_in   (write_enable),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

  fakeregfile_64x64 u_ram_hi (
    .rdata_out(read_data[127:64]),
    .raddr_in (read_addr),
    .ren_in   (read_enable),
    .wdata_in (write_data[127:64]),
    .waddr_in (write_addr),
    .wen_in   (write_enable),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

endmodule
