// Completion queue, B responses and the two completion ports.
module rxd_cq_writer
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cq_entry_valid,
  output logic cq_entry_ready,
  input  cq_entry_t cq_entry,
  input  logic hw_bvalid,
  output logic hw_bready,
  input  logic [1:0] hw_bresp,
  output logic cq0_valid,
  input  logic cq0_ready,
  output logic [CQN_W-1:0] cq0_cqn,
  output logic [15:0] cq0_index,
  output logic [255:0] cq0_data,
  output logic cq1_valid,
  input  logic cq1_ready,
  output logic [CQN_W-1:0] cq1_cqn,
  output logic [15:0] cq1_index,
  output logic [255:0] cq1_data,
  output logic ev_valid,
  input  logic ev_ready,
  output logic [CQN_W-1:0] ev_cqn,
  output logic write_error_event,
  output logic [1:0] completion_events
);
endmodule
