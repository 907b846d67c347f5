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
  input  logic parsed_valid_next,
  input  logic [23:0] parsed_dest_qp_next,
  output logic lookup_valid,
  input  logic lookup_ready,
  output lookup_t lookup,
  output logic lookup_valid_next,            // lookup_valid and its SRQ after the next edge
  output logic [SRQ_W-1:0] lookup_srq_next,
  input  logic context_write_valid,
  output logic context_write_done,
  input  logic [QPN_W-1:0] context_write_qpn,
  input  logic [63:0] context_write_data,
  input  logic pkey_write_valid,
  input  logic [3:0] pkey_write_index,
  input  logic [15:0] pkey_write_data,
  output logic [PKEY_ENTRIES*16-1:0] pkey_table
);

  // Context fields kept from a bank read
  typedef struct packed {
    logic [1:0] state;
    logic [6:0] cqn;
    logic [5:0] srq;
    logic [3:0] pkey_index;
    logic [31:0] qkey;
  } context_fields_t;

  logic accept;
  logic qpn_in_range;
  logic [1:0] read_bank;
  logic parsed_ready_next;
  logic accept_next;
  logic next_in_range;

  assign accept = parsed_valid & parsed_ready;
  assign qpn_in_range = parsed.dest_qp[23:QPN_W] == '0;
  assign read_bank = parsed.dest_qp[1:0];
  assign accept_next = parsed_valid_next & parsed_ready_next;
  assign next_in_range = parsed_dest_qp_next[23:QPN_W] == '0;

  // CLEAR AND CONTEXT WRITES
  // The banks hold random data after power-up, so every row is written
  // with zeros before init_done rises.
  logic clearing;
  logic [7:0] maintenance_row;               // clear row, then the QPN row of a register write
  logic [1:0] maintenance_bank;
  logic write_armed;                         // maintenance_row holds the request's row
  logic write_taken;                         // request written, waiting for valid to fall
  logic write_issue;                         // register write at the macro in this cycle
  logic write_issue_next;
  logic clearing_next;
  logic [7:0] maintenance_row_next;
  logic [3:0] bank_read;
  logic [3:0] bank_claim_next;               // next record addresses the bank, in range or not
  logic [3:0] bank_read_next;
  logic [3:0] bank_write_next;

  // A register write is given a cycle in which no record addresses its bank,
  // chosen one cycle ahead like every other macro pin. A record beyond the
  // table also holds it back, which keeps the range check off the address mux.
  assign write_issue_next = write_armed & context_write_valid & ~write_taken & ~write_issue
                          & ~bank_claim_next[maintenance_bank];
  assign clearing_next = clearing & (maintenance_row != 8'hff);
  assign maintenance_row_next = clearing ? maintenance_row + 8'd1 : context_write_qpn[QPN_W-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      init_done <= 1'b0;
      maintenance_row <= '0;
      maintenance_bank <= '0;
      write_armed <= 1'b0;
      write_taken <= 1'b0;
      write_issue <= 1'b0;
      context_write_done <= 1'b0;
    end else begin
      clearing <= clearing_next;
      maintenance_row <= maintenance_row_next;
      if (clearing) begin
        init_done <= maintenance_row == 8'hff;
      end else begin
        maintenance_bank <= context_write_qpn[1:0];
      end
      write_armed <= context_write_valid & init_done;
      write_taken <= context_write_valid & (write_taken | write_issue);
      write_issue <= write_issue_next;
      context_write_done <= write_issue;
    end
  end

  // CONTEXT BANKS
  context_fields_t [3:0] bank_context;
  logic [3:0] bank_loaded;                   // a read was issued to the bank in the last cycle

  // Zeros while clearing
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= context_write_data & {64{init_done}};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_context_bank
    logic [63:0] read_data;
    logic context_clk;
    logic macro_enable;
    logic macro_write;
    logic [7:0] macro_address;
    // The reserved bits of the context word are not kept.
    /* verilator lint_off UNUSEDSIGNAL */
    qp_context_t read_context;
    /* verilator lint_on UNUSEDSIGNAL */
    context_fields_t fields;

    assign bank_read[b] = accept & qpn_in_range & (read_bank == 2'(b));
    assign bank_claim_next[b] = accept_next & (parsed_dest_qp_next[1:0] == 2'(b));
    assign bank_read_next[b] = bank_claim_next[b] & next_in_range;
    assign bank_write_next[b] = clearing_next | (write_issue_next & (maintenance_bank == 2'(b)));

    // Macro pins come straight from flops, set from the next-cycle read and write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable <= 1'b1;
        macro_write <= 1'b1;
        macro_address <= '0;
      end else begin
        macro_enable <= bank_read_next[b] | bank_write_next[b];
        macro_write <= bank_write_next[b];
        macro_address <= bank_claim_next[b] ? parsed_dest_qp_next[QPN_W-1:2] : maintenance_row_next;
      end
    end

    rxd_sram_256x64 u_sram (
      .clk(clk),
      .enable(macro_enable),
      .write(macro_write),
      .address(macro_address),
      .write_data(write_data),
      .read_data(read_data)
    );

    rxd_clock_gate u_context_gate (
      .clk(clk),
      .enable(bank_loaded[b] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    assign read_context = read_data;

    always_ff @(posedge context_clk) begin
      fields.state <= read_context.state;
      fields.cqn <= read_context.cqn;
      fields.srq <= read_context.srq;
      fields.pkey_index <= read_context.pkey_index;
      fields.qkey <= read_context.qkey;
    end

    assign bank_context[b] = fields;
  end

  // P_KEY TABLE
  logic [PKEY_ENTRIES-1:0][15:0] pkey_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkey_entries <= '0;
    end else if (pkey_write_valid) begin
      pkey_entries[pkey_write_index] <= pkey_write_data;
    end
  end

  assign pkey_table = pkey_entries;

  // REQUEST STAGE
  // One datagram is taken every second cycle at most. The cycle after a
  // read is free for a context write to any bank.
  datagram_t request;
  logic request_valid;
  logic request_fresh;                       // bank read data arrives at the next edge
  logic [PKEY_ENTRIES-1:0] pkey_match;
  logic move;
  logic request_valid_next;
  logic request_clk;

  assign move = request_valid & ~request_fresh & (~lookup_valid | lookup_ready);
  assign request_valid_next = accept | (request_valid & ~move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_fresh <= 1'b0;
      bank_loaded <= '0;
    end else begin
      request_valid <= request_valid_next;
      request_fresh <= accept;
      bank_loaded <= bank_read;
    end
  end

  rxd_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= parsed;
  end

  // The P_Key compare against every entry is done while the context is
  // read, so only a one-bit select is left for the check cycle. A key portion
  // of 0 is the invalid P_Key, which matches nothing.
  logic pkey_valid;

  assign pkey_valid = |request.pkey[14:0];

  for (genvar i = 0; i < PKEY_ENTRIES; i++) begin : g_pkey_match
    always_ff @(posedge clk) begin
      if (request_fresh) begin
        pkey_match[i] <= (request.pkey[14:0] == pkey_entries[i][14:0])
                       & (request.pkey[15] | pkey_entries[i][15]) & pkey_valid;
      end
    end
  end

  // CHECKS
  context_fields_t qp;
  logic request_in_range;
  logic state_bad;
  logic pkey_bad;
  logic qkey_bad;
  drop_t drop;

  assign qp = bank_context[request.dest_qp[1:0]];
  assign request_in_range = request.dest_qp[23:QPN_W] == '0;

  assign state_bad = (qp.state != QP_STATE_READY) | (qp.cqn >= 7'(NUM_CQ));
  assign pkey_bad = ~pkey_match[qp.pkey_index];
  assign qkey_bad = request.qkey != qp.qkey;

  // First failing check in order gives the reason
  assign drop = drop_t'(request.header_error ? DROP_HEADER
                      : ~request_in_range ? DROP_QPN
                      : state_bad ? DROP_STATE
                      : pkey_bad ? DROP_PKEY
                      : qkey_bad ? DROP_QKEY
                      : DROP_NONE);

  // OUTPUT
  datagram_t lookup_datagram;
  context_fields_t lookup_context;
  drop_t lookup_drop;
  logic lookup_clk;

  assign lookup_valid_next = move | (lookup_valid & ~lookup_ready);
  assign parsed_ready_next = ~request_valid_next | (~accept & ~lookup_valid_next);

  // Ready is high when the request stage is free at the next edge, or
  // when its datagram is sure to move out then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      parsed_ready <= 1'b0;
    end else begin
      lookup_valid <= lookup_valid_next;
      parsed_ready <= parsed_ready_next;
    end
  end

  rxd_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(move | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_datagram <= request;
    lookup_context <= qp;
    lookup_drop <= drop;
  end

  assign lookup.datagram = lookup_datagram;
  assign lookup.qp_context.reserved = '0;
  assign lookup.qp_context.state = lookup_context.state;
  assign lookup.qp_context.cqn = lookup_context.cqn;
  assign lookup.qp_context.srq = lookup_context.srq;
  assign lookup.qp_context.pkey_index = lookup_context.pkey_index;
  assign lookup.qp_context.reserved_low = '0;
  assign lookup.qp_context.qkey = lookup_context.qkey;
  assign lookup.drop = lookup_drop;
  assign lookup_srq_next = move ? qp.srq : lookup_context.srq;

endmodule
