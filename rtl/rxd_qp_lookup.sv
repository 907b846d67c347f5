// QP context lookup and receive checks.
module rxd_qp_lookup
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic init_done,
  input  logic parsed_valid,
  output logic parsed_ready,
  input  datagram_t parsed,
  output logic lookup_valid,
  input  logic lookup_ready,
  output lookup_t lookup,
  input  logic context_write_valid,
  output logic context_write_done,
  input  logic [QPN_W-1:0] context_write_qpn,
  input  logic [63:0] context_write_data,
  input  logic pkey_write_valid,
  input  logic [3:0] pkey_write_index,
  input  logic [15:0] pkey_write_data,
  output logic [PKEY_ENTRIES*16-1:0] pkey_table
);
endmodule
