// Four-state reset test of the gate-level netlist: handshake outputs known after reset.
`timescale 1ns/1ps
module rxd_reset_tb;

  localparam int RESET_CYCLES = 40;         // clk cycles with both resets low
  localparam int RUN_CYCLES = 600;          // clk cycles after release
  localparam int SETTLE = 4;                // cycles of either clock before the check starts

  // CLOCKS
  // reg_clk is slower than clk and shares no edge with it, as in the chip.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #5 clk = ~clk;
  always #23.5 reg_clk = ~reg_clk;

  // INPUTS
  // Valids are low. Readies are low too, so that a valid flop without reset
  // holds its X instead of loading a known value.
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // OUTPUTS
  wire rx_tready;
  wire hw_awvalid;
  wire [63:0] hw_awaddr;
  wire [7:0] hw_awlen;
  wire [2:0] hw_awsize;
  wire [1:0] hw_awburst;
  wire hw_wvalid;
  wire [511:0] hw_wdata;
  wire [63:0] hw_wstrb;
  wire hw_wlast;
  wire hw_bready;
  wire cq0_valid;
  wire [5:0] cq0_cqn;
  wire [15:0] cq0_index;
  wire [255:0] cq0_data;
  wire cq1_valid;
  wire [5:0] cq1_cqn;
  wire [15:0] cq1_index;
  wire [255:0] cq1_data;
  wire ev_valid;
  wire [5:0] ev_cqn;
  wire df_req_valid;
  wire [5:0] df_req_srq;
  wire [3:0] df_req_count;
  wire df_rsp_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  rxd dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rx_tvalid(1'b0),
    .rx_tready(rx_tready),
    .rx_tdata(512'd0),
    .rx_tkeep(64'd0),
    .rx_tlast(1'b0),
    .hw_awvalid(hw_awvalid),
    .hw_awready(1'b0),
    .hw_awaddr(hw_awaddr),
    .hw_awlen(hw_awlen),
    .hw_awsize(hw_awsize),
    .hw_awburst(hw_awburst),
    .hw_wvalid(hw_wvalid),
    .hw_wready(1'b0),
    .hw_wdata(hw_wdata),
    .hw_wstrb(hw_wstrb),
    .hw_wlast(hw_wlast),
    .hw_bvalid(1'b0),
    .hw_bready(hw_bready),
    .hw_bresp(2'd0),
    .cq0_valid(cq0_valid),
    .cq0_ready(1'b0),
    .cq0_cqn(cq0_cqn),
    .cq0_index(cq0_index),
    .cq0_data(cq0_data),
    .cq1_valid(cq1_valid),
    .cq1_ready(1'b0),
    .cq1_cqn(cq1_cqn),
    .cq1_index(cq1_index),
    .cq1_data(cq1_data),
    .ev_valid(ev_valid),
    .ev_ready(1'b0),
    .ev_cqn(ev_cqn),
    .df_req_valid(df_req_valid),
    .df_req_ready(1'b0),
    .df_req_srq(df_req_srq),
    .df_req_count(df_req_count),
    .df_rsp_valid(1'b0),
    .df_rsp_ready(df_rsp_ready),
    .df_rsp_srq(6'd0),
    .df_rsp_desc(128'd0),
    .df_rsp_empty(1'b0),
    .df_rsp_last(1'b0),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CORE_OUTPUTS = 10;
  wire [CORE_OUTPUTS-1:0] core_outputs = {rx_tready, hw_awvalid, hw_wvalid, hw_wlast, hw_bready,
                                          cq0_valid, cq1_valid, ev_valid, df_req_valid, df_rsp_ready};

  function automatic string core_name(input int output_index);
    case (output_index)
      0: return "rx_tready";
      1: return "hw_awvalid";
      2: return "hw_wvalid";
      3: return "hw_wlast";
      4: return "hw_bready";
      5: return "cq0_valid";
      6: return "cq1_valid";
      7: return "ev_valid";
      8: return "df_req_valid";
      default: return "df_rsp_ready";
    endcase
  endfunction

  // RESET
  // Release lands between edges of both clocks.
  int clk_cycle = 0;
  int reg_cycle = 0;
  int clk_release = -1;
  int reg_release = -1;
  initial begin
    #(RESET_CYCLES * 10 + 2.5);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_release = clk_cycle;
    reg_release = reg_cycle;
  end

  // SAMPLING
  // Each output is sampled on the falling edge of its clock, well after the
  // flops have switched. The cycle number counts rising edges since time 0.
  int last_unknown [CORE_OUTPUTS + 1];
  int first_rise [CORE_OUTPUTS + 1];
  int checked [CORE_OUTPUTS + 1];
  int failures [CORE_OUTPUTS + 1];
  int first_failure [CORE_OUTPUTS + 1];
  string first_value [CORE_OUTPUTS + 1];

  initial begin
    for (int output_index = 0; output_index <= CORE_OUTPUTS; output_index++) begin
      last_unknown[output_index] = -1;
      first_rise[output_index] = -1;
      first_failure[output_index] = -1;
    end
  end

  task automatic sample(input int output_index, input logic value, input int cycle, input int release_cycle);
    logic window;
    window = release_cycle >= 0 && cycle >= release_cycle + SETTLE;
    checked[output_index] += window;
    if ($isunknown(value)) begin
      last_unknown[output_index] = cycle;
      if (window) begin
        if (failures[output_index] == 0) begin
          first_failure[output_index] = cycle;
          first_value[output_index] = "X";
          if (value === 1'bz) begin
            first_value[output_index] = "Z";
          end
        end
        failures[output_index]++;
      end
    end else if (value && first_rise[output_index] < 0) begin
      first_rise[output_index] = cycle;
    end
  endtask

  always @(posedge clk) clk_cycle++;
  always @(posedge reg_clk) reg_cycle++;

  always @(negedge clk) begin
    for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
      sample(output_index, core_outputs[CORE_OUTPUTS - 1 - output_index], clk_cycle, clk_release);
    end
  end

  always @(negedge reg_clk) begin
    sample(CORE_OUTPUTS, reg_ack, reg_cycle, reg_release);
  end

  // RESULT
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  task automatic report(input string name, input string clock, input int output_index, input int release_cycle,
                        inout int failed);
    string rise;
    rise = "never high";
    if (first_rise[output_index] >= 0) begin
      rise = $sformatf("first high at cycle %0d", first_rise[output_index]);
    end
    if (failures[output_index] == 0) begin
      $display("%-13s %-7s known from cycle %0d, release at cycle %0d, %s", name, clock,
               last_unknown[output_index] + 1, release_cycle, rise);
    end else begin
      $display("%-13s %-7s FAIL, %s at cycle %0d, %0d after release, unknown in %0d of %0d checked cycles",
               name, clock, first_value[output_index], first_failure[output_index],
               first_failure[output_index] - release_cycle, failures[output_index], checked[output_index]);
      failed++;
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    #(RESET_CYCLES * 10 + 2.5 + RUN_CYCLES * 10);
    for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
      report(core_name(output_index), "clk", output_index, clk_release, failed);
    end
    report("reg_ack", "reg_clk", CORE_OUTPUTS, reg_release, failed);

    // Data outputs are only reported: they may stay unknown while their valid is low.
    $display("unknown data bits at the end: hw_awaddr %0d, hw_wdata %0d, hw_wstrb %0d, cq0_data %0d, cq1_data %0d, reg_rdata %0d, scan_out %0d",
             unknown_bits(hw_awaddr, 64), unknown_bits(hw_wdata, 512), unknown_bits(hw_wstrb, 64),
             unknown_bits(cq0_data, 256), unknown_bits(cq1_data, 256), unknown_bits(reg_rdata, 32),
             unknown_bits(scan_out, 16));
    if (failed) begin
      $display("reset-sim: FAIL, %0d of %0d control outputs unknown after reset", failed, CORE_OUTPUTS + 1);
      $fatal(1);
    end
    $display("reset-sim: PASS, %0d control outputs known from %0d cycles after release, %0d clk cycles run",
             CORE_OUTPUTS + 1, SETTLE, RUN_CYCLES);
    $finish;
  end

endmodule
