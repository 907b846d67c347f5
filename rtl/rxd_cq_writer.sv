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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ev_ready,                     // event port is tied off in this revision
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CQN_W-1:0] ev_cqn,
  output logic write_error_event,
  output logic [1:0] completion_events
);

  localparam int PORT_W = CQN_W + 16 + 256;
  localparam int SLOT_W = $clog2(CQ_DEPTH);

  // Position 0 holds the oldest datagram
  typedef struct packed {
    logic valid;
    logic [1:0] pending;                     // B responses still to come
    logic [1:0] status;
    logic [CQN_W-1:0] cqn;
  } position_t;

  // B RESPONSE SLICE
  logic response_valid;
  logic response_ready;
  logic [1:0] response;

  rxd_slice #(
    .WIDTH(2)
  ) u_response_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(1'b1),
    .in_valid(hw_bvalid),
    .in_ready(hw_bready),
    .in_data(hw_bresp),
    .out_valid(response_valid),
    .out_ready(response_ready),
    .out_data(response)
  );

  // QUEUE STATE
  position_t position [CQ_DEPTH];
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W-1:0] write_slot;
  logic entry_accept;

  assign entry_accept = cq_entry_valid & cq_entry_ready;

  // B RESPONSE TO THE OLDEST WAITING ENTRY
  logic [CQ_DEPTH-1:0] awaiting;
  logic [CQ_DEPTH-1:0] response_target;
  logic [CQ_DEPTH-1:0] error_done;
  position_t updated [CQ_DEPTH+2];

  always_comb begin
    for (int p = 0; p < CQ_DEPTH; p++) begin
      awaiting[p] = |position[p].pending;
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int p = 0; p < CQ_DEPTH; p++) begin
      response_target[p] = awaiting[p] & ~found;
      found = found | awaiting[p];
    end
  end

  assign response_ready = |awaiting;

  // EXOKAY counts as OKAY, and DECERR outranks SLVERR
  always_comb begin
    logic apply;
    logic [1:0] merged;
    for (int p = 0; p < CQ_DEPTH; p++) begin
      apply = response_target[p] & response_valid;
      merged[1] = position[p].status[1] | response[1];
      merged[0] = position[p].status[0] | (response[1] & response[0]);
      updated[p] = position[p];
      error_done[p] = 1'b0;
      if (apply) begin
        updated[p].pending = position[p].pending - 2'd1;
        updated[p].status = merged;
        error_done[p] = (position[p].pending == 2'd1) & merged[1];
      end
    end

    // Two empty positions above the top feed the shift
    updated[CQ_DEPTH] = '0;
    updated[CQ_DEPTH+1] = '0;
  end

  // DEPARTURES
  // A port takes a completion only while it presents none, so that a completion
  // never waits unseen behind a stalled one.
  logic port0_ready;
  logic port1_ready;
  logic first_done;
  logic second_done;
  logic leave_first;
  logic leave_second;
  logic [1:0] shift;

  // An entry can leave in the cycle its last B is applied
  assign first_done = updated[0].valid & (updated[0].pending == 2'd0);
  assign second_done = updated[1].valid & (updated[1].pending == 2'd0);
  assign leave_first = first_done & (port0_ready | port1_ready);
  assign leave_second = first_done & second_done & port0_ready & port1_ready;
  assign shift = {leave_second, leave_first & ~leave_second};

  // SHIFT AND INSERT
  position_t shifted [CQ_DEPTH];
  position_t position_next [CQ_DEPTH];
  logic [CQ_DEPTH-1:0] shifted_valid;
  logic [CQ_DEPTH-1:0] insert_here;
  position_t arrival;

  assign arrival.valid = 1'b1;
  assign arrival.pending = cq_entry.bursts;
  assign arrival.status = cq_entry.completion.status[1:0];
  assign arrival.cqn = cq_entry.cqn;

  always_comb begin
    for (int p = 0; p < CQ_DEPTH; p++) begin
      shifted[p] = updated[p + int'(shift)];
      shifted_valid[p] = shifted[p].valid;
    end
  end

  assign insert_here = {CQ_DEPTH{entry_accept}} & ~shifted_valid & {shifted_valid[CQ_DEPTH-2:0], 1'b1};

  always_comb begin
    for (int p = 0; p < CQ_DEPTH; p++) begin
      position_next[p] = insert_here[p] ? arrival : shifted[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CQ_DEPTH; p++) begin
      if (!rst_n) begin
        position[p].valid <= 1'b0;
        position[p].pending <= 2'd0;
      end else begin
        position[p].valid <= position_next[p].valid;
        position[p].pending <= position_next[p].pending;
      end
      position[p].status <= position_next[p].status;
      position[p].cqn <= position_next[p].cqn;
    end
  end

  // Slot pointers wrap at CQ_DEPTH, which must be even
  logic [SLOT_W:0] read_sum;
  logic [SLOT_W-1:0] read_slot_next;

  assign read_sum = {1'b0, read_slot} + (SLOT_W+1)'(shift);
  assign read_slot_next = (read_sum >= (SLOT_W+1)'(CQ_DEPTH)) ? SLOT_W'(read_sum - (SLOT_W+1)'(CQ_DEPTH)) : SLOT_W'(read_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_entry_ready <= 1'b0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      cq_entry_ready <= ~position_next[CQ_DEPTH-1].valid;
      read_slot <= read_slot_next;
      if (entry_accept) begin
        write_slot <= (write_slot == SLOT_W'(CQ_DEPTH-1)) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // RECORD STORAGE
  // Slots hold no reset, so their gates open only on a write.
  completion_t slot_record [CQ_DEPTH];

  for (genvar k = 0; k < CQ_DEPTH; k++) begin : g_slot
    logic slot_clk;
    completion_t record;

    rxd_clock_gate u_gate (
      .clk(clk),
      .enable(entry_accept & (write_slot == SLOT_W'(k))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record <= cq_entry.completion;
    end

    assign slot_record[k] = record;
  end

  // The two oldest entries always sit in opposite halves, so each half needs only a read of half the slots.
  // Each 16-bit group of the record reads through its own copy of the slot
  // selects, which keeps every select flop under about 100 loads. The copies
  // are kept, or synthesis would merge them back into one.
  localparam int GROUPS = 16;
  localparam int GROUP_W = $bits(completion_t) / GROUPS;

  logic [SLOT_W-2:0] even_read_next;
  completion_t first_record;
  completion_t port1_record;

  assign even_read_next = (read_slot_next == SLOT_W'(CQ_DEPTH-1)) ? '0
                        : read_slot_next[SLOT_W-1:1] + (SLOT_W-1)'(read_slot_next[0]);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [SLOT_W-2:0] even_read;
    logic [SLOT_W-2:0] odd_read;
    logic first_odd;                         // the oldest entry is in an odd slot
    logic [GROUP_W-1:0] even_part;
    logic [GROUP_W-1:0] odd_part;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        even_read <= '0;
        odd_read <= '0;
        first_odd <= 1'b0;
      end else begin
        even_read <= even_read_next;
        odd_read <= read_slot_next[SLOT_W-1:1];
        first_odd <= read_slot_next[0];
      end
    end

    assign even_part = slot_record[{even_read, 1'b0}][g*GROUP_W +: GROUP_W];
    assign odd_part = slot_record[{odd_read, 1'b1}][g*GROUP_W +: GROUP_W];

    // Port 1 takes the second entry when port 0 has room, else the first.
    assign first_record[g*GROUP_W +: GROUP_W] = first_odd ? odd_part : even_part;
    assign port1_record[g*GROUP_W +: GROUP_W] = (port0_ready ^ first_odd) ? odd_part : even_part;
  end

  // PRODUCER INDICES
  logic [15:0] index_table [NUM_CQ];
  logic [14:0] upper_plus_one [NUM_CQ];

  for (genvar c = 0; c < NUM_CQ; c++) begin : g_cq
    logic hit_first;
    logic hit_second;
    logic both;
    logic index_clk;
    logic [15:0] index;

    assign hit_first = leave_first & (position[0].cqn == CQN_W'(c));
    assign hit_second = leave_second & (position[1].cqn == CQN_W'(c));
    assign both = hit_first & hit_second;

    // Carries as wide ANDs, to keep the increment shallow
    for (genvar j = 0; j < 15; j++) begin : g_bit
      assign upper_plus_one[c][j] = index[j+1] ^ (&(index[15:1] | ~15'((1 << j) - 1)));
    end

    rxd_clock_gate u_gate (
      .clk(clk),
      .enable(hit_first | hit_second | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(index_clk)
    );

    // One incrementer serves both steps: +1 and +2 share the upper carry chain.
    always_ff @(posedge index_clk) begin
      if (!rst_n) begin
        index <= 16'd0;
      end else begin
        index[15:1] <= (both | index[0]) ? upper_plus_one[c] : index[15:1];
        index[0] <= index[0] ^ ~both;
      end
    end

    assign index_table[c] = index;
  end

  // INDEX READ
  logic [15:0] first_index;
  logic [14:0] first_upper_plus_one;
  logic [15:0] second_index;
  logic [15:0] pair_index;

  assign first_index = index_table[position[0].cqn];
  assign first_upper_plus_one = upper_plus_one[position[0].cqn];
  assign second_index = index_table[position[1].cqn];

  // The +1 for a second completion to the same CQ comes from the per-CQ incrementer, to keep an adder off the read path.
  always_comb begin
    if (position[0].cqn == position[1].cqn) begin
      pair_index[15:1] = first_index[0] ? first_upper_plus_one : first_index[15:1];
      pair_index[0] = ~first_index[0];
    end else begin
      pair_index = second_index;
    end
  end

  // PORT PAYLOADS
  logic port1_valid;
  logic [PORT_W-1:0] port0_payload;
  logic [PORT_W-1:0] port1_payload;

  completion_t port0_completion;
  completion_t port1_completion;

  // Status comes from the queue position, with the worst B merged in
  always_comb begin
    port0_completion = first_record;
    port0_completion.status = {6'd0, updated[0].status};
    port1_completion = port1_record;
    port1_completion.status = {6'd0, port0_ready ? updated[1].status : updated[0].status};
  end

  assign port1_valid = first_done & (~port0_ready | second_done);
  assign port0_payload = {position[0].cqn, first_index, port0_completion};
  assign port1_payload = {port0_ready ? position[1].cqn : position[0].cqn, port0_ready ? pair_index : first_index, port1_completion};

  // PORT REGISTERS
  // Copies of the valid flops drive the queue logic, to keep its load off the
  // valid ports.
  logic port0_load;
  logic port1_load;
  logic port0_busy;
  logic port1_busy;

  assign port0_load = first_done & port0_ready;
  assign port1_load = port1_valid & port1_ready;
  assign port0_ready = ~port0_busy;
  assign port1_ready = ~port1_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq0_valid <= 1'b0;
      cq1_valid <= 1'b0;
    end else begin
      if (cq0_ready | ~cq0_valid) begin
        cq0_valid <= port0_load;
      end
      if (cq1_ready | ~cq1_valid) begin
        cq1_valid <= port1_load;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_busy <= 1'b0;
      port1_busy <= 1'b0;
    end else begin
      if (cq0_ready | ~port0_busy) begin
        port0_busy <= port0_load;
      end
      if (cq1_ready | ~port1_busy) begin
        port1_busy <= port1_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port0_ready) begin
      {cq0_cqn, cq0_index, cq0_data} <= port0_payload;
    end
    if (port1_ready) begin
      {cq1_cqn, cq1_index, cq1_data} <= port1_payload;
    end
  end

  // EVENTS
  assign ev_valid = 1'b0;
  assign ev_cqn = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_event <= 1'b0;
      completion_events <= 2'd0;
    end else begin
      write_error_event <= |error_done;
      completion_events <= {1'b0, cq0_valid & cq0_ready} + {1'b0, cq1_valid & cq1_ready};
    end
  end

endmodule
