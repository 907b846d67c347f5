// Datagram receive demultiplexer of one NIC port.
module rxd
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // INGRESS STREAM
  input  logic rx_tvalid,
  output logic rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic rx_tlast,

  // HOST WRITE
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
  input  logic hw_bvalid,
  output logic hw_bready,
  input  logic [1:0] hw_bresp,

  // COMPLETIONS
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

  // CQ EVENTS
  output logic ev_valid,
  input  logic ev_ready,
  output logic [CQN_W-1:0] ev_cqn,

  // DESCRIPTOR FETCH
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

  // REGISTER PORT
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_side_rst_n;

  rxd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(core_rst_n)
  );

  rxd_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst_sync_n(reg_side_rst_n)
  );

  // Scan outputs are driven once the chains are stitched in layout.
  assign scan_out = '0;

  // FRONT END
  logic init_done;
  logic stage_write_valid;
  logic stage_write_ready;
  logic [STAGE_AW-1:0] stage_write_address;
  logic [511:0] stage_write_data;
  logic [STAGE_AW:0] stage_free_pointer;
  logic job_valid;
  logic job_ready;
  job_t job;
  logic context_write_valid;
  logic context_write_done;
  logic [QPN_W-1:0] context_write_qpn;
  logic [63:0] context_write_data;
  logic pkey_write_valid;
  logic [3:0] pkey_write_index;
  logic [15:0] pkey_write_data;
  logic [PKEY_ENTRIES*16-1:0] pkey_table;
  logic datagram_in_event;
  logic [DROP_NO_BUFFER:DROP_HEADER] drop_events;
  logic beat_valid;
  logic beat_ready;
  logic [511:0] beat_data;
  logic [63:0] beat_keep;
  logic beat_last;
  logic parsed_valid;
  logic parsed_ready;
  datagram_t parsed;
  logic parsed_valid_next;
  logic [23:0] parsed_dest_qp_next;
  logic lookup_valid;
  logic lookup_ready;
  lookup_t lookup;
  logic lookup_valid_next;
  logic [SRQ_W-1:0] lookup_srq_next;

  rxd_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last)
  );

  rxd_parser u_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .stage_write_valid(stage_write_valid),
    .stage_write_ready(stage_write_ready),
    .stage_write_address(stage_write_address),
    .stage_write_data(stage_write_data),
    .stage_free_pointer(stage_free_pointer),
    .parsed_valid(parsed_valid),
    .parsed_ready(parsed_ready),
    .parsed(parsed),
    .parsed_valid_next(parsed_valid_next),
    .parsed_dest_qp_next(parsed_dest_qp_next),
    .datagram_in_event(datagram_in_event)
  );

  rxd_qp_lookup u_qp_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .parsed_valid(parsed_valid),
    .parsed_ready(parsed_ready),
    .parsed(parsed),
    .parsed_valid_next(parsed_valid_next),
    .parsed_dest_qp_next(parsed_dest_qp_next),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup(lookup),
    .lookup_valid_next(lookup_valid_next),
    .lookup_srq_next(lookup_srq_next),
    .context_write_valid(context_write_valid),
    .context_write_done(context_write_done),
    .context_write_qpn(context_write_qpn),
    .context_write_data(context_write_data),
    .pkey_write_valid(pkey_write_valid),
    .pkey_write_index(pkey_write_index),
    .pkey_write_data(pkey_write_data),
    .pkey_table(pkey_table)
  );

  rxd_srq_prefetch u_srq_prefetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup(lookup),
    .lookup_valid_next(lookup_valid_next),
    .lookup_srq_next(lookup_srq_next),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .df_req_valid(df_req_valid),
    .df_req_ready(df_req_ready),
    .df_req_srq(df_req_srq),
    .df_req_count(df_req_count),
    .df_rsp_valid(df_rsp_valid),
    .df_rsp_ready(df_rsp_ready),
    .df_rsp_srq(df_rsp_srq),
    .df_rsp_desc(df_rsp_desc),
    .df_rsp_empty(df_rsp_empty),
    .df_rsp_last(df_rsp_last),
    .drop_events(drop_events)
  );

  // PAYLOAD STEERING
  logic cq_entry_valid;
  logic cq_entry_ready;
  cq_entry_t cq_entry;
  logic length_error_event;

  rxd_steer u_steer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stage_write_valid(stage_write_valid),
    .stage_write_ready(stage_write_ready),
    .stage_write_address(stage_write_address),
    .stage_write_data(stage_write_data),
    .stage_free_pointer(stage_free_pointer),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .hw_awvalid(hw_awvalid),
    .hw_awready(hw_awready),
    .hw_awaddr(hw_awaddr),
    .hw_awlen(hw_awlen),
    .hw_awsize(hw_awsize),
    .hw_awburst(hw_awburst),
    .hw_wvalid(hw_wvalid),
    .hw_wready(hw_wready),
    .hw_wdata(hw_wdata),
    .hw_wstrb(hw_wstrb),
    .hw_wlast(hw_wlast),
    .cq_entry_valid(cq_entry_valid),
    .cq_entry_ready(cq_entry_ready),
    .cq_entry(cq_entry),
    .length_error_event(length_error_event)
  );

  // COMPLETIONS
  logic write_error_event;
  logic [1:0] completion_events;

  rxd_cq_writer u_cq_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cq_entry_valid(cq_entry_valid),
    .cq_entry_ready(cq_entry_ready),
    .cq_entry(cq_entry),
    .hw_bvalid(hw_bvalid),
    .hw_bready(hw_bready),
    .hw_bresp(hw_bresp),
    .cq0_valid(cq0_valid),
    .cq0_ready(cq0_ready),
    .cq0_cqn(cq0_cqn),
    .cq0_index(cq0_index),
    .cq0_data(cq0_data),
    .cq1_valid(cq1_valid),
    .cq1_ready(cq1_ready),
    .cq1_cqn(cq1_cqn),
    .cq1_index(cq1_index),
    .cq1_data(cq1_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_cqn(ev_cqn),
    .write_error_event(write_error_event),
    .completion_events(completion_events)
  );

  // REGISTERS
  count_events_t count_events;

  assign count_events.datagram_in = datagram_in_event;
  assign count_events.drop_header = drop_events[DROP_HEADER];
  assign count_events.drop_qpn = drop_events[DROP_QPN];
  assign count_events.drop_state = drop_events[DROP_STATE];
  assign count_events.drop_pkey = drop_events[DROP_PKEY];
  assign count_events.drop_qkey = drop_events[DROP_QKEY];
  assign count_events.drop_no_buffer = drop_events[DROP_NO_BUFFER];
  assign count_events.length_error = length_error_event;
  assign count_events.write_error = write_error_event;
  assign count_events.completions = completion_events;

  rxd_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .init_done(init_done),
    .context_write_valid(context_write_valid),
    .context_write_done(context_write_done),
    .context_write_qpn(context_write_qpn),
    .context_write_data(context_write_data),
    .pkey_write_valid(pkey_write_valid),
    .pkey_write_index(pkey_write_index),
    .pkey_write_data(pkey_write_data),
    .pkey_table(pkey_table),
    .count_events(count_events)
  );

endmodule
