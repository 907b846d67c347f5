// Register port, its crossing to the core clock and the register file.
module rxd_regs
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic init_done,
  output logic context_write_valid,
  input  logic context_write_done,
  output logic [QPN_W-1:0] context_write_qpn,
  output logic [63:0] context_write_data,
  output logic pkey_write_valid,
  output logic [3:0] pkey_write_index,
  output logic [15:0] pkey_write_data,
  input  logic [PKEY_ENTRIES*16-1:0] pkey_table,
  input  count_events_t count_events
);
endmodule
