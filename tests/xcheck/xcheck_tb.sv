`timescale 1ns/1ps

// Control outputs known after reset, from an all-X start with idle inputs

module xcheck_tb;
  localparam real CLK_HALF_NS = 0.5335;
  localparam real REG_CLK_HALF_NS = 2.0;
  localparam real REG_CLK_OFFSET_NS = 0.3;
  localparam int SYNC_EDGES = 2;
  localparam int SETTLE_CYCLES = 5;
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 40;
  localparam int REG_RUN_CYCLES = 12;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] disp_valid = '0;
  logic [415:0] disp_uop = '0;
  logic [3:0] disp_ready;
  logic flush_valid = 1'b0;
  logic flush_thread = 1'b0;
  logic [7:0] flush_rob = '0;
  logic [3:0] iss_valid;
  logic [367:0] iss_uop;
  logic [3:0] iss_replay;
  logic chk_ld_early = 1'b0;
  logic chk_ld_late = 1'b0;
  logic chk_ld_l2miss = 1'b0;
  logic [4:0] chk_ld_fill = '0;
  logic chk_sta_early = 1'b0;
  logic chk_sta_late = 1'b0;
  logic [1:0] ldwb_valid = '0;
  logic [15:0] ldwb_tag = '0;
  logic fill_valid = 1'b0;
  logic [4:0] fill_tag = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  rosebud dut (.*);

  // Clocks
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(REG_CLK_OFFSET_NS);
    forever #(REG_CLK_HALF_NS) reg_clk = !reg_clk;
  end

  // Each reset input falls at time 0 and again once the block has run idle.
  // Checking starts when the synchronized reset has acted for SETTLE_CYCLES cycles.
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  logic core_done = 1'b0;
  logic reg_done = 1'b0;

  initial begin
    for (int round = 0; round < 2; round++) begin
      rst_n = 1'b0;
      if (round == 0) begin
        repeat (SYNC_EDGES + SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
        repeat (RESET_CYCLES - SYNC_EDGES - SETTLE_CYCLES) @(posedge clk);
      end else begin
        repeat (RESET_CYCLES) @(posedge clk);
      end
      rst_n = 1'b1;
      repeat (RUN_CYCLES) @(posedge clk);
    end
    core_done = 1'b1;
  end

  initial begin
    for (int round = 0; round < 2; round++) begin
      reg_rst_n = 1'b0;
      if (round == 0) begin
        repeat (SYNC_EDGES + SETTLE_CYCLES) @(posedge reg_clk);
        reg_checking = 1'b1;
      end else begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
      end
      reg_rst_n = 1'b1;
      repeat (REG_RUN_CYCLES) @(posedge reg_clk);
    end
    reg_done = 1'b1;
  end

  // Checks on the falling edge, away from the registers' updates
  int core_checked = 0;
  int reg_checked = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (core_checking && !core_done) begin
      core_checked++;
      if ($isunknown({disp_ready, iss_valid, iss_replay})) begin
        unknown++;
        if (unknown <= REPORTED) begin
          $display("xcheck: at %0t: disp_ready %b, iss_valid %b, iss_replay %b", $time, disp_ready, iss_valid,
                   iss_replay);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking && !reg_done) begin
      reg_checked++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= REPORTED) begin
          $display("xcheck: at %0t: reg_ack %b", $time, reg_ack);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_done && reg_done);
    $display("xcheck: %0d clk and %0d reg_clk cycles checked, %0d with an unknown control output", core_checked,
             reg_checked, unknown);
    if (unknown != 0 || core_checked == 0 || reg_checked == 0) begin
      $error("xcheck: control outputs unknown after reset");
    end else begin
      $display("xcheck: no control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "xcheck: time-out");
  end

endmodule
