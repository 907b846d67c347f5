// Ingress register slice in front of the parser.
module rxd_ingress
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // The slice is not clock-gated, so there is no gate to take the scan enable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic init_done,
  input  logic rx_tvalid,
  output logic rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic rx_tlast,
  output logic beat_valid,
  input  logic beat_ready,
  output logic [511:0] beat_data,
  output logic [63:0] beat_keep,
  output logic beat_last
);

  logic rx_accept;
  logic rx_first;                            // next beat starts a packet
  logic accept_enable;

  assign rx_accept = rx_tvalid & rx_tready;

  // HEADER SPACING
  // A one-beat packet closes rx_tready for the next cycle, so headers are
  // at least two cycles apart at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_first <= 1'b1;
    end else if (rx_accept) begin
      rx_first <= rx_tlast;
    end
  end

  assign accept_enable = init_done & ~(rx_accept & rx_first & rx_tlast);

  // SLICE
  // Not clock-gated, since a gated slice puts rx_tvalid on the enables of the
  // gate copies that clock its 1,154 data flops, out of reach of the input budget.
  rxd_slice #(
    .WIDTH(512 + 64 + 1),
    .GATED(1'b0)
  ) u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(accept_enable),
    .in_valid(rx_tvalid),
    .in_ready(rx_tready),
    .in_data({rx_tdata, rx_tkeep, rx_tlast}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_data, beat_keep, beat_last})
  );

endmodule
