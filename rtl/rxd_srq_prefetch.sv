// Receive descriptor prefetch for the shared receive queues.
module rxd_srq_prefetch
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_done,
  input  logic lookup_valid,
  output logic lookup_ready,
  input  lookup_t lookup,
  output logic job_valid,
  input  logic job_ready,
  output job_t job,
  output logic df_req_valid,
  input  logic df_req_ready,
  output logic [SRQ_W-1:0] df_req_srq,
  output logic [3:0] df_req_count,
  input  logic df_rsp_valid,
  output logic df_rsp_ready,
  input  logic [SRQ_W-1:0] df_rsp_srq,
  input  logic [127:0] df_rsp_desc,
  input  logic df_rsp_empty,
  input  logic df_rsp_last,
  output logic [DROP_NO_BUFFER:DROP_HEADER] drop_events
);
endmodule
