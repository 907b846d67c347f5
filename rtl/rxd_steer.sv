// Payload staging, rotation and host writes.
module rxd_steer
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stage_write_valid,
  output logic stage_write_ready,
  input  logic [STAGE_AW-1:0] stage_write_address,
  input  logic [511:0] stage_write_data,
  output logic [STAGE_AW:0] stage_free_pointer,
  input  logic job_valid,
  output logic job_ready,
  input  job_t job,
  output logic hw_awvalid,
  input  logic hw_awready,
  output logic [63:0] hw_awaddr,
  output logic [7:0] hw_awlen,
  output logic [2:0] hw_awsize,
  output logic [1:0] hw_awburst,
  output logic hw_wvalid,
  input  logic hw_wready,
  output logic [511:0] hw_wdata,
  output logic [63:0] hw_wstrb,
  output logic hw_wlast,
  output logic cq_entry_valid,
  input  logic cq_entry_ready,
  output cq_entry_t cq_entry,
  output logic length_error_event
);
endmodule
