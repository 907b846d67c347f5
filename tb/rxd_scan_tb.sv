// Scan shift test of the gate-level netlist: every chain against its traced length.
`timescale 1ns/1ps
module rxd_scan_tb;
  `include "scan_chains.svh"

  localparam int PATTERN = 128;             // bits checked at scan_out per chain
  localparam int DEPTH = LONGEST + PATTERN;

  function automatic int length(input int chain);
    return CHAIN_LENGTHS[chain*32 +: 32];
  endfunction

  // CLOCKS
  // The shift clocks are 100 MHz and 71 MHz, far slower than the cell delays.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #5 clk = ~clk;
  always #7 reg_clk = ~reg_clk;

  // PORTS
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  rxd dut (
    .clk(clk),
    .rst_n(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b0),
    .rx_tvalid(1'b0),
    .rx_tready(),
    .rx_tdata(512'd0),
    .rx_tkeep(64'd0),
    .rx_tlast(1'b0),
    .hw_awvalid(),
    .hw_awready(1'b0),
    .hw_awaddr(),
    .hw_awlen(),
    .hw_awsize(),
    .hw_awburst(),
    .hw_wvalid(),
    .hw_wready(1'b0),
    .hw_wdata(),
    .hw_wstrb(),
    .hw_wlast(),
    .hw_bvalid(1'b0),
    .hw_bready(),
    .hw_bresp(2'd0),
    .cq0_valid(),
    .cq0_ready(1'b0),
    .cq0_cqn(),
    .cq0_index(),
    .cq0_data(),
    .cq1_valid(),
    .cq1_ready(1'b0),
    .cq1_cqn(),
    .cq1_index(),
    .cq1_data(),
    .ev_valid(),
    .ev_ready(1'b0),
    .ev_cqn(),
    .df_req_valid(),
    .df_req_ready(1'b0),
    .df_req_srq(),
    .df_req_count(),
    .df_rsp_valid(1'b0),
    .df_rsp_ready(),
    .df_rsp_srq(6'd0),
    .df_rsp_desc(128'd0),
    .df_rsp_empty(1'b0),
    .df_rsp_last(1'b0),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // Each chain shifts its own pseudo-random sequence, so that a swap of two
  // chains or a missing flop cannot pass. Zeros follow the checked bits
  // because a quiet fill keeps the run short.
  bit pattern [CHAINS][DEPTH];
  initial begin
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int position = 0; position < DEPTH; position++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][position] = position < PATTERN ? lfsr[0] : 1'b0;
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // SHIFT AND COMPARE
  // On the falling edge after n rising edges, scan_out must show the bit
  // driven before edge n - length, inverted if the chain has an odd number
  // of inversions. The input for edge n is set at the same time.
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  string error_text [CHAINS];

  task automatic step(input int chain);
    int position;
    logic expected;
    position = edges[chain] + 1;
    edges[chain] = position;
    if (position >= length(chain) && checked[chain] < PATTERN) begin
      expected = pattern[chain][position - length(chain)] ^ CHAIN_INVERTS[chain];
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          if ($isunknown(scan_out[chain])) begin
            error_text[chain] = $sformatf("%b at edge %0d", scan_out[chain], position);
          end else begin
            error_text[chain] = $sformatf("mismatch at edge %0d, expected %b, got %b",
                                          position, expected, scan_out[chain]);
          end
        end
        mismatches[chain]++;
      end
      checked[chain]++;
    end
    if (position < DEPTH) begin
      scan_in[chain] = pattern[chain][position];
    end
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_ON_REG_CLK[chain]) begin
        step(chain);
      end
    end
  end

  always @(negedge reg_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_REG_CLK[chain]) begin
        step(chain);
      end
    end
  end

  // RESULT
  initial begin
    int failed;
    int done;
    failed = 0;
    do begin
      #100;
      if ($time > 20 * DEPTH) begin
        $display("scan-sim: FAIL, time-out at %0t", $time);
        $fatal(1);
      end
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain] < PATTERN) begin
          done = 0;
        end
      end
    end while (!done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d %-7s length %4d: pass, %0d bits from edge %0d",
                 chain, CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", length(chain),
                 checked[chain], length(chain));
      end else begin
        $display("chain %2d %-7s length %4d: FAIL, %0d of %0d bits wrong, first %s",
                 chain, CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", length(chain),
                 mismatches[chain], checked[chain], error_text[chain]);
        failed++;
      end
    end
    if (failed) begin
      $display("scan-sim: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan-sim: PASS, %0d chains at %0t", CHAINS, $time);
    $finish;
  end

endmodule
