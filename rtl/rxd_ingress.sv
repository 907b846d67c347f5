// Ingress register slice in front of the parser.
module rxd_ingress
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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
endmodule
