// Two-stage byte rotator that cuts a 64-byte window out of two consecutive staged beats.
module rxd_rotator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [511:0] low_beat,
  input  logic [511:0] high_beat,
  input  logic [5:0] amount,                 // first byte of the window in the low beat
  output logic [511:0] window
);

  logic stage_clk;
  logic [567:0] coarse;                      // 71 bytes, enough for the byte step that follows
  logic [2:0] fine_amount;

  rxd_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // STAGE 1: STEPS OF 8 BYTES
  always_ff @(posedge stage_clk) begin
    coarse <= 568'({high_beat, low_beat} >> {amount[5:3], 6'd0});
    fine_amount <= amount[2:0];
  end

  // STAGE 2: STEPS OF 1 BYTE
  assign window = 512'(coarse >> {fine_amount, 3'd0});

endmodule
