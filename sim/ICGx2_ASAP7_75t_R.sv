// Behavioural model of the ICGx2_ASAP7_75t_R clock gate: the enable is latched while the clock is low.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
