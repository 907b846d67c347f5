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

  // Job fields kept after acceptance
  typedef struct packed {
    logic [CQN_W-1:0] cqn;
    logic [5:0] srq;
    drop_t drop;
    logic ipv6;
    logic immediate_valid;
    logic [7:0] opcode;
    logic [15:0] pkey;
    logic [23:0] dest_qp;
    logic [23:0] psn;
    logic [23:0] source_qp;
    logic [31:0] immediate;
    logic [5:0] grh_start;
    logic [12:0] message_length;
    logic [6:0] stage_beats;
    logic [15:0] tag;
    logic [31:0] buffer_length;
    logic [63:0] buffer_address;
  } held_job_t;

  // Staged beats to read for one job
  typedef struct packed {
    logic [6:0] reads;
    logic [8:0] next_start;                  // first beat of the next datagram
    logic no_pad;                            // done with the last read
  } read_command_t;

  // W beats of one host write
  typedef struct packed {
    logic [6:0] beats;                       // W beats less one
    logic [6:0] reads;
    logic [1:0] start_bank;
    logic pair;                              // first W beat needs staged beats 0 and 1
    logic [5:0] rotate;
    logic [5:0] first_byte;
    logic [5:0] last_byte;
    logic [5:0] line;                        // first line within its 4 KB page
  } write_command_t;

  // Bursts of one host write
  typedef struct packed {
    logic [63:0] address;
    logic [7:0] last_line;                   // last line, counted from the first 4 KB page
  } address_command_t;

  // JOB INPUT
  held_job_t job_in;
  held_job_t current;
  logic current_valid;
  logic dispatch;

  assign job_in.cqn = job.cqn;
  assign job_in.srq = job.srq;
  assign job_in.drop = job.drop;
  assign job_in.ipv6 = job.datagram.ipv6;
  assign job_in.immediate_valid = job.datagram.immediate_valid;
  assign job_in.opcode = job.datagram.opcode;
  assign job_in.pkey = job.datagram.pkey;
  assign job_in.dest_qp = job.datagram.dest_qp;
  assign job_in.psn = job.datagram.psn;
  assign job_in.source_qp = job.datagram.source_qp;
  assign job_in.immediate = job.datagram.immediate;
  assign job_in.grh_start = job.datagram.grh_start;
  assign job_in.message_length = job.datagram.message_length;
  assign job_in.stage_beats = job.datagram.stage_beats;
  assign job_in.tag = job.descriptor.tag;
  assign job_in.buffer_length = job.descriptor.length;
  assign job_in.buffer_address = job.descriptor.address;

  // Checked upstream or implied by ring order
  logic unused_job_fields;
  assign unused_job_fields = ^{job.datagram.header_error, job.datagram.qkey, job.datagram.stage_address,
                               job.descriptor.reserved};

  rxd_slice #(
    .WIDTH($bits(held_job_t)),
    .GATED(1'b1)
  ) u_job_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(1'b1),
    .in_valid(job_valid),
    .in_ready(job_ready),
    .in_data(job_in),
    .out_valid(current_valid),
    .out_ready(dispatch),
    .out_data(current)
  );

  // JOB PLAN
  logic [13:0] byte_count;
  logic [12:0] host_last;                    // last byte, counted from the first host line
  logic [6:0] stage_last_beat;               // staged beat of the last byte
  logic [7:0] page_last_line;
  logic [6:0] stage_reads;
  logic accepted;
  logic length_error;
  logic host_write;
  logic [8:0] end_pointer;                   // first beat after the last planned datagram

  assign byte_count = 14'(current.message_length) + 14'd40;
  assign host_last = current.message_length + 13'(current.buffer_address[5:0]) + 13'd39;
  assign stage_last_beat = 7'((current.message_length + 13'(current.grh_start) + 13'd39) >> 6);
  assign page_last_line = 8'(current.buffer_address[11:6]) + 8'(host_last[12:6]);
  assign stage_reads = stage_last_beat + 7'd1;
  assign accepted = current.drop == DROP_NONE;
  assign length_error = current.buffer_length < 32'(byte_count);
  assign host_write = accepted & ~length_error;

  read_command_t read_command_in;
  write_command_t write_command_in;
  address_command_t address_command_in;
  cq_entry_t cq_entry_in;

  assign read_command_in.reads = host_write ? stage_reads : 7'd0;
  assign read_command_in.next_start = end_pointer + 9'(current.stage_beats);
  assign read_command_in.no_pad = host_write & (current.stage_beats == stage_reads);

  assign write_command_in.beats = host_last[12:6];
  assign write_command_in.reads = stage_reads;
  assign write_command_in.start_bank = end_pointer[1:0];
  assign write_command_in.pair = current.grh_start >= current.buffer_address[5:0];
  assign write_command_in.rotate = current.grh_start - current.buffer_address[5:0];
  assign write_command_in.first_byte = current.buffer_address[5:0];
  assign write_command_in.last_byte = host_last[5:0];
  assign write_command_in.line = current.buffer_address[11:6];

  assign address_command_in.address = current.buffer_address;
  assign address_command_in.last_line = page_last_line;

  assign cq_entry_in.cqn = current.cqn;
  assign cq_entry_in.bursts = host_write ? page_last_line[7:6] + 2'd1 : 2'd0;
  assign cq_entry_in.completion.opcode = current.opcode;
  assign cq_entry_in.completion.psn = current.psn;
  assign cq_entry_in.completion.ipv6 = current.ipv6;
  assign cq_entry_in.completion.immediate_valid = current.immediate_valid;
  assign cq_entry_in.completion.srq = current.srq;
  assign cq_entry_in.completion.status = length_error ? STATUS_LENGTH : STATUS_OK;
  assign cq_entry_in.completion.pkey = current.pkey;
  assign cq_entry_in.completion.immediate = current.immediate_valid ? current.immediate : 32'd0;
  assign cq_entry_in.completion.dest_qp = current.dest_qp;
  assign cq_entry_in.completion.source_qp = current.source_qp;
  assign cq_entry_in.completion.tag = current.tag;
  assign cq_entry_in.completion.byte_count = 32'(byte_count);
  assign cq_entry_in.completion.address = current.buffer_address;

  // DISPATCH
  logic read_queue_room;
  logic write_queue_room;
  logic address_queue_room;
  logic cq_free;

  assign cq_free = ~cq_entry_valid | cq_entry_ready;
  assign dispatch = current_valid & read_queue_room & (~host_write | (write_queue_room & address_queue_room))
                  & (~accepted | cq_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pointer <= '0;
      length_error_event <= 1'b0;
    end else begin
      if (dispatch) begin
        end_pointer <= read_command_in.next_start;
      end
      length_error_event <= dispatch & accepted & length_error;
    end
  end

  // COMPLETION ENTRY
  logic cq_clk;
  logic cq_load;
  logic cq_entry_writes;                     // bursts of the held entry are not 0

  assign cq_load = dispatch & accepted;

  rxd_clock_gate u_cq_gate (
    .clk(clk),
    .enable(cq_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(cq_clk)
  );

  // A second copy of the burst flag serves the AW start, because the entry
  // flops are placed toward the completion writer, too far for that path.
  always_ff @(posedge cq_clk) begin
    cq_entry <= cq_entry_in;
    cq_entry_writes <= cq_entry_in.bursts != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_entry_valid <= 1'b0;
    end else begin
      cq_entry_valid <= cq_load | (cq_entry_valid & ~cq_entry_ready);
    end
  end

  // STAGING ARRIVALS
  logic arrive;
  logic [8:0] arrive_pointer;                // first beat not yet written into a bank register
  logic [8:0] arrive_previous;               // arrive_pointer less one

  assign arrive = stage_write_valid & stage_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_ready <= 1'b0;
      arrive_pointer <= '0;
      arrive_previous <= '1;
    end else begin
      stage_write_ready <= 1'b1;
      if (arrive) begin
        arrive_pointer <= arrive_pointer + 9'd1;
        arrive_previous <= arrive_pointer;
      end
    end
  end

  // READ COMMAND QUEUE
  read_command_t read_queue [2];
  logic [1:0] read_queue_head;
  logic [1:0] read_queue_tail;
  logic read_queue_empty;
  logic read_load;

  assign read_queue_empty = read_queue_head == read_queue_tail;
  assign read_queue_room = (read_queue_tail - read_queue_head) != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_queue_head <= '0;
      read_queue_tail <= '0;
    end else begin
      if (dispatch & ~(read_load & read_queue_empty)) begin
        read_queue_tail <= read_queue_tail + 2'd1;
      end
      if (read_load & ~read_queue_empty) begin
        read_queue_head <= read_queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      read_queue[read_queue_tail[0]] <= read_command_in;
    end
  end

  // READ SCHEDULER
  logic read_active;
  logic [6:0] read_left;
  logic [8:0] read_next_start;
  logic read_no_pad;
  logic [8:0] read_pointer;                  // next beat to read, also the free pointer
  logic [3:0] read_enable;                   // bank read in this cycle
  logic [3:0] landing;                       // read data at the macro outputs in this cycle
  logic [3:0] slot_full;                     // read data register holds an unused beat
  logic [3:0] take_now;
  logic [3:0] bank_open;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic beat_arrived;
  logic pair_arrived;
  logic read_first;
  logic read_second;
  logic [1:0] read_count;
  logic start_reached;
  logic read_done;
  logic [3:0] read_enable_next;
  logic [5:0] read_row [4];

  // A bank is read at most every other cycle, so a write that meets a read goes in the next cycle.
  // Every beat counted by arrive_pointer is therefore in its bank by the time a read of it reaches the macro.
  assign bank_open = ~read_enable & ~landing & (~slot_full | take_now);
  assign first_bank = read_pointer[1:0];
  assign second_bank = read_pointer[1:0] + 2'd1;
  assign beat_arrived = arrive_pointer != read_pointer;
  assign pair_arrived = beat_arrived & (arrive_previous != read_pointer);
  assign read_first = read_active & (read_left != 7'd0) & beat_arrived & bank_open[first_bank];
  assign read_second = read_first & (read_left > 7'd1) & pair_arrived & bank_open[second_bank];
  assign read_count = 2'(read_first) + 2'(read_second);
  assign start_reached = (arrive_pointer - read_next_start) < 9'd256;
  assign read_done = read_active & ((read_left == 7'd0) ? start_reached
                                                        : read_no_pad & (read_left == 7'(read_count)));
  assign read_load = ~read_active | read_done;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable_next[bank] = (read_first & (first_bank == 2'(bank))) | (read_second & (second_bank == 2'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pointer <= '0;
      read_enable <= '0;
      landing <= '0;
    end else begin
      if (read_load) begin
        read_active <= ~read_queue_empty | dispatch;
      end
      if (read_active & (read_left == 7'd0)) begin
        read_pointer <= start_reached ? read_next_start : arrive_pointer;
      end else begin
        read_pointer <= read_pointer + 9'(read_count);
      end
      read_enable <= read_enable_next;
      landing <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      {read_left, read_next_start, read_no_pad} <= read_queue_empty ? read_command_in
                                                                     : read_queue[read_queue_head[0]];
    end else begin
      read_left <= read_left - 7'(read_count);
    end
  end

  // The second beat of a pair wraps into the next row when the first sits in bank 3
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_row[bank] = read_pointer[7:2];
    end
    if (first_bank == 2'd3) begin
      read_row[0] = read_pointer[7:2] + 6'd1;
    end
  end

  // STAGING BANKS
  logic [3:0] write_pending;                 // bank write register waits for its macro
  logic [3:0] write_pending_next;
  logic [3:0] arrive_bank;
  logic [511:0] slot_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      arrive_bank[bank] = arrive & (stage_write_address[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
      slot_full <= '0;
    end else begin
      write_pending <= write_pending_next;
      slot_full <= landing | (slot_full & ~take_now);
    end
  end

  assign write_pending_next = arrive_bank | (write_pending & read_enable);

  for (genvar bank = 0; bank < 4; bank++) begin : g_stage_bank
    logic write_clk;
    logic slot_clk;
    logic [511:0] write_data;
    logic [5:0] write_row;
    logic [5:0] write_row_next;
    logic macro_enable;
    logic macro_write;
    logic [5:0] macro_address;
    logic [511:0] read_data;
    logic [511:0] slot;

    rxd_clock_gate u_write_gate (
      .clk(clk),
      .enable(arrive_bank[bank] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= stage_write_data;
      write_row <= stage_write_address[7:2];
    end

    // Macro pins are set a cycle ahead from the next read enable, because the
    // SRAM clock runs early and leaves no room for logic before the macro.
    assign write_row_next = arrive_bank[bank] ? stage_write_address[7:2] : write_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable <= 1'b0;
      end else begin
        macro_enable <= read_enable_next[bank] | write_pending_next[bank];
      end
      macro_write <= ~read_enable_next[bank];
      macro_address <= read_enable_next[bank] ? read_row[bank] : write_row_next;
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      rxd_sram_64x256 u_sram (
        .clk(clk),
        .enable(macro_enable),
        .write(macro_write),
        .address(macro_address),
        .write_data(write_data[half*256 +: 256]),
        .read_data(read_data[half*256 +: 256])
      );
    end

    rxd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(landing[bank] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= read_data;
    end

    assign slot_data[bank] = slot;
  end

  // W COMMAND QUEUE
  write_command_t write_queue [4];
  write_command_t write_head;
  logic [2:0] write_queue_head;
  logic [2:0] write_queue_tail;
  logic write_queue_empty;
  logic write_queue_push;
  logic write_load;

  assign write_queue_push = dispatch & host_write;
  assign write_queue_empty = write_queue_head == write_queue_tail;
  assign write_queue_room = (write_queue_tail - write_queue_head) != 3'd4;
  assign write_head = write_queue[write_queue_head[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_queue_head <= '0;
      write_queue_tail <= '0;
    end else begin
      if (write_queue_push) begin
        write_queue_tail <= write_queue_tail + 3'd1;
      end
      if (write_load & ~write_queue_empty) begin
        write_queue_head <= write_queue_head + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_write_queue
    logic entry_clk;
    write_command_t entry_data;

    rxd_clock_gate u_gate (
      .clk(clk),
      .enable((write_queue_push & (write_queue_tail[1:0] == 2'(entry))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_command_in;
    end

    assign write_queue[entry] = entry_data;
  end

  // W SEQUENCER
  logic write_active;
  logic [6:0] write_left;                    // W beats after this one
  logic [6:0] write_unread;                  // staged beats not yet taken
  logic write_first;
  logic write_burst_start;
  logic [5:0] write_line;
  logic [5:0] write_rotate;
  logic [5:0] write_first_byte;
  logic [5:0] write_last_byte;
  logic [1:0] slot_head;
  logic [1:0] take_count;
  logic [3:0] take;                          // data registers this W beat empties
  logic [4:0] low_select;                    // one-hot: data registers 0 to 3, then the carry
  logic [3:0] high_select;
  logic slots_ready;
  logic address_ok;
  logic emit;
  logic write_last;
  logic [1:0] head_next;
  logic [6:0] unread_next;
  logic [1:0] take_count_next;
  logic [3:0] head_select;
  logic [3:0] head_plus_select;
  logic s1_valid;
  logic w_in_ready;

  assign slots_ready = &(~take | slot_full);
  assign emit = write_active & (~s1_valid | w_in_ready) & slots_ready & (~write_burst_start | address_ok);
  assign take_now = take & {4{emit}};
  assign write_last = write_left == 7'd0;
  assign write_load = ~write_active | (emit & write_last);

  always_comb begin
    if (write_load) begin
      head_next = write_head.start_bank;
      unread_next = write_head.reads;
      take_count_next = (write_head.pair & (write_head.reads > 7'd1)) ? 2'd2 : 2'd1;
    end else begin
      head_next = emit ? slot_head + take_count : slot_head;
      unread_next = emit ? write_unread - 7'(take_count) : write_unread;
      take_count_next = (!emit) ? take_count : ((unread_next != 7'd0) ? 2'd1 : 2'd0);
    end
    for (int bank = 0; bank < 4; bank++) begin
      head_select[bank] = head_next == 2'(bank);
      head_plus_select[bank] = head_next + 2'd1 == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else begin
      if (write_load) begin
        write_active <= ~write_queue_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_head <= head_next;
    write_unread <= unread_next;
    take_count <= take_count_next;
    take <= (take_count_next == 2'd0) ? 4'd0 : (head_select | ((take_count_next == 2'd2) ? head_plus_select : 4'd0));
    if (write_load) begin
      write_left <= write_head.beats;
      write_first <= 1'b1;
      write_burst_start <= 1'b1;
      write_line <= write_head.line;
      write_rotate <= write_head.rotate;
      write_first_byte <= write_head.first_byte;
      write_last_byte <= write_head.last_byte;
      low_select <= write_head.pair ? {1'b0, head_select} : 5'b10000;
      high_select <= write_head.pair ? head_plus_select : head_select;
    end else if (emit) begin
      write_left <= write_left - 7'd1;
      write_first <= 1'b0;
      write_burst_start <= write_line == 6'd63;
      write_line <= write_line + 6'd1;
      low_select <= 5'b10000;
      high_select <= head_select;
    end
  end

  // ROTATOR
  logic emit_clk;
  logic [511:0] low_beat;
  logic [511:0] high_beat;
  logic [511:0] carry;                       // high beat of the last W beat, the low beat of the next
  logic [511:0] window;
  logic [63:0] first_mask;
  logic [63:0] last_mask;
  logic [63:0] s1_strobe;
  logic s1_last;

  always_comb begin
    low_beat = carry & {512{low_select[4]}};
    high_beat = '0;
    for (int bank = 0; bank < 4; bank++) begin
      low_beat = low_beat | (slot_data[bank] & {512{low_select[bank]}});
      high_beat = high_beat | (slot_data[bank] & {512{high_select[bank]}});
    end
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      first_mask[byte_index] = ~write_first | (6'(byte_index) >= write_first_byte);
      last_mask[byte_index] = ~write_last | (6'(byte_index) <= write_last_byte);
    end
  end

  rxd_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(emit),
    .low_beat(low_beat),
    .high_beat(high_beat),
    .amount(write_rotate),
    .window(window)
  );

  rxd_clock_gate u_emit_gate (
    .clk(clk),
    .enable(emit | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(emit_clk)
  );

  // The gate runs in reset, so WLAST leaves reset known, as the other W controls do.
  always_ff @(posedge emit_clk) begin
    carry <= high_beat;
    s1_strobe <= first_mask & last_mask;
    s1_last <= rst_n & (write_last | (write_line == 6'd63));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= emit | (s1_valid & ~w_in_ready);
    end
  end

  // W OUTPUT
  rxd_slice #(
    .WIDTH(512 + 64 + 1)
  ) u_w_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(1'b1),
    .in_valid(s1_valid),
    .in_ready(w_in_ready),
    .in_data({window, s1_strobe, s1_last}),
    .out_valid(hw_wvalid),
    .out_ready(hw_wready),
    .out_data({hw_wdata, hw_wstrb, hw_wlast})
  );

  // AW COMMAND QUEUE
  address_command_t address_queue [4];
  address_command_t address_head;
  logic [2:0] address_queue_head;
  logic [2:0] address_queue_tail;
  logic [2:0] address_queue_count;
  logic address_queue_push;
  logic address_start;

  assign address_queue_push = dispatch & host_write;
  assign address_queue_count = address_queue_tail - address_queue_head;
  assign address_queue_room = address_queue_count != 3'd4;
  assign address_head = address_queue[address_queue_head[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_queue_head <= '0;
      address_queue_tail <= '0;
    end else begin
      if (address_queue_push) begin
        address_queue_tail <= address_queue_tail + 3'd1;
      end
      if (address_start) begin
        address_queue_head <= address_queue_head + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_address_queue
    logic entry_clk;
    address_command_t entry_data;

    rxd_clock_gate u_gate (
      .clk(clk),
      .enable((address_queue_push & (address_queue_tail[1:0] == 2'(entry))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= address_command_in;
    end

    assign address_queue[entry] = entry_data;
  end

  // AW SEQUENCER
  logic aw_valid;
  logic aw_in_ready;
  logic [63:0] aw_address;
  logic [5:0] aw_length;
  logic [1:0] aw_more;                       // bursts of this datagram after the one held
  logic [5:0] aw_last_line;
  logic aw_free;
  logic aw_next_burst;
  logic cq_pending;
  logic aw_clk;
  logic [5:0] first_last_line;
  logic [3:0] aw_lead;                       // bursts given to the AW slice and not yet started on W
  logic [3:0] aw_lead_next;
  logic aw_lead_many;                        // aw_lead above 1
  logic aw_lead_one;

  // The completion entry of the newest datagram must leave before its first AW.
  assign cq_pending = cq_entry_valid & ~cq_entry_ready & cq_entry_writes & (address_queue_count == 3'd1);
  assign aw_free = ~aw_valid | aw_in_ready;
  assign aw_next_burst = aw_free & (aw_more != 2'd0);
  assign address_start = aw_free & (aw_more == 2'd0) & (address_queue_count != 3'd0) & ~cq_pending;
  assign first_last_line = (address_head.last_line[7:6] == 2'd0) ? address_head.last_line[5:0] : 6'd63;

  rxd_clock_gate u_aw_gate (
    .clk(clk),
    .enable(aw_next_burst | address_start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (address_start) begin
      aw_address <= address_head.address;
      aw_length <= first_last_line - address_head.address[11:6];
      aw_last_line <= address_head.last_line[5:0];
    end else begin
      aw_address <= {aw_address[63:12] + 52'd1, 12'd0};
      aw_length <= (aw_more == 2'd1) ? aw_last_line : 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_more <= '0;
    end else begin
      aw_valid <= aw_next_burst | address_start | (aw_valid & ~aw_in_ready);
      if (address_start) begin
        aw_more <= address_head.last_line[7:6];
      end else if (aw_next_burst) begin
        aw_more <= aw_more - 2'd1;
      end
    end
  end

  // An AW still in the slice hold register has not reached the pins, so its first W beat waits.
  // The count is decoded into flops to keep the compare off the emit path.
  assign address_ok = aw_lead_many | (aw_lead_one & aw_in_ready);
  assign aw_lead_next = aw_lead + 4'(aw_valid & aw_in_ready) - 4'(emit & write_burst_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_lead <= '0;
      aw_lead_many <= 1'b0;
      aw_lead_one <= 1'b0;
    end else begin
      aw_lead <= aw_lead_next;
      aw_lead_many <= aw_lead_next > 4'd1;
      aw_lead_one <= aw_lead_next == 4'd1;
    end
  end

  // AW OUTPUT
  logic [5:0] awlen_low;

  rxd_slice #(
    .WIDTH(64 + 6)
  ) u_aw_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(1'b1),
    .in_valid(aw_valid),
    .in_ready(aw_in_ready),
    .in_data({aw_address, aw_length}),
    .out_valid(hw_awvalid),
    .out_ready(hw_awready),
    .out_data({hw_awaddr, awlen_low})
  );

  assign hw_awlen = {2'd0, awlen_low};
  assign hw_awsize = 3'd6;
  assign hw_awburst = 2'd1;

  assign stage_free_pointer = read_pointer;

endmodule
