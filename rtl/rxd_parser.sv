// Header parser, GRH placement and staging writes.
module rxd_parser
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [511:0] beat_data,
  input  logic [63:0] beat_keep,
  input  logic beat_last,
  output logic stage_write_valid,
  input  logic stage_write_ready,
  output logic [STAGE_AW-1:0] stage_write_address,
  output logic [511:0] stage_write_data,
  input  logic [STAGE_AW:0] stage_free_pointer,
  output logic parsed_valid,
  input  logic parsed_ready,
  output datagram_t parsed,
  output logic datagram_in_event
);
endmodule
