`timescale 1ns/1ps

// Scan shift through the four chains of the stitched netlist

module scan_tb;
  localparam int CHAINS = 4;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 65536;
  localparam int REPORTED_MISMATCHES = 5;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  rosebud dut (.*);

  // Shift mode runs both clocks at 100 MHz, in phase
  always #(HALF_PERIOD_NS) clk = !clk;
  always #(HALF_PERIOD_NS) reg_clk = !reg_clk;

  int length [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic shifted_in [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int cycles;
    int failed_chains;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: no valid +length%0d for chain %0d", chain, chain);
      end
      lfsr[chain] = 32'h1 + 32'h9e37 * chain;
      mismatches[chain] = 0;
      checked[chain] = 0;
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
    end

    // Bit k goes in at the falling edge of cycle k and reaches scan_out after length
    // rising edges, inverted once by each flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && checked[chain] < CHECKED_BITS) begin
          logic expected;
          expected = shifted_in[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        shifted_in[chain].push_back(lfsr[chain][0]);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
               length[chain][0] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, CHAINS);
    end else begin
      $display("scan: every chain passed");
    end
    $finish;
  end

endmodule
