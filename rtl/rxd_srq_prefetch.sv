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
  // Only the SRQ and CQ of the context are needed past the checks.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic lookup_valid_next,
  input  logic [SRQ_W-1:0] lookup_srq_next,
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

  // Datagram fields that travel with the job
  typedef struct packed {
    datagram_t datagram;
    logic [CQN_W-1:0] cqn;
    logic [SRQ_W-1:0] srq;
  } entry_t;

  logic accept;
  logic lookup_pass;
  logic [SRQ_W-1:0] lookup_srq;

  assign accept = lookup_valid & lookup_ready;
  assign lookup_pass = lookup.drop == DROP_NONE;
  assign lookup_srq = lookup.qp_context.srq;

  // FETCH RESPONSE SLICE
  logic response_valid;
  logic response_ready;
  logic [SRQ_W-1:0] response_srq;
  logic [127:0] response_descriptor;
  logic response_empty;
  logic response_last;

  rxd_slice #(
    .WIDTH(SRQ_W + 128 + 2),
    .GATED(1'b1)
  ) u_response_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(1'b1),
    .in_valid(df_rsp_valid),
    .in_ready(df_rsp_ready),
    .in_data({df_rsp_srq, df_rsp_desc, df_rsp_empty, df_rsp_last}),
    .out_valid(response_valid),
    .out_ready(response_ready),
    .out_data({response_srq, response_descriptor, response_empty, response_last})
  );

  // SRQ STATE
  logic [NUM_SRQ-1:0][2:0] head;
  logic [NUM_SRQ-1:0][3:0] count;            // descriptors held, 0 to 8
  logic [NUM_SRQ-1:0][3:0] oldest_left;      // still due from the oldest request
  logic [NUM_SRQ-1:0][3:0] younger_size;     // second request, 0 when none
  logic [NUM_SRQ-1:0] dry;                   // last answer was empty
  logic [NUM_SRQ-1:0][3:0] used;             // held and awaited places
  logic [NUM_SRQ-1:0] available;
  logic [NUM_SRQ-1:0] candidate;

  // CONSUME AND REFILL
  // A datagram that finds its SRQ empty waits here and closes lookup_ready.
  // It reads its descriptor once one has been written for its SRQ.
  logic pending;
  logic pending_filled;
  logic [SRQ_W-1:0] pending_srq;
  logic consume_accept;
  logic consume_retry;
  logic consume;
  logic [SRQ_W-1:0] consume_srq;
  logic [2:0] consume_head;
  logic [1:0] consume_bank;
  logic refill;
  logic [2:0] refill_slot;
  logic [1:0] refill_bank;
  logic response_take;
  logic taken_valid;                         // response transfer taken in the last cycle
  logic taken_refill;                        // its descriptor is at the macro pins
  logic taken_empty;
  logic taken_last;
  logic [SRQ_W-1:0] taken_srq;
  logic event_valid;                         // the same transfer one cycle later
  logic event_refill;
  logic event_empty;
  logic event_last;
  logic [SRQ_W-1:0] event_srq;
  logic no_buffer;
  logic pending_next;
  logic pending_filled_next;
  logic lookup_ready_next;

  assign consume_accept = accept & lookup_pass & available[lookup_srq];
  assign consume_retry = pending & pending_filled;
  assign consume = consume_accept | consume_retry;
  assign consume_srq = pending ? pending_srq : lookup_srq;
  assign consume_head = head[consume_srq];
  assign consume_bank = consume_head[1:0];

  // A refill is written at the macro a cycle after it is taken and counted
  // two cycles after, so the refills in both stages for the same SRQ push
  // this one further on. The SRQ is available from the second stage on.
  assign refill_slot = head[response_srq] + 3'(count[response_srq])
                     + {2'd0, taken_refill & (taken_srq == response_srq)}
                     + {2'd0, event_refill & (event_srq == response_srq)};
  assign refill_bank = refill_slot[1:0];

  assign no_buffer = pending & ~pending_filled & event_valid & event_empty & (event_srq == pending_srq);
  assign pending_next = (pending & ~consume_retry & ~no_buffer)
                      | (accept & lookup_pass & ~available[lookup_srq]);
  assign pending_filled_next = pending_next & (pending_filled | (event_refill & (event_srq == consume_srq)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_refill <= 1'b0;
      event_valid <= 1'b0;
      event_refill <= 1'b0;
      pending <= 1'b0;
      pending_filled <= 1'b0;
    end else begin
      taken_valid <= response_take;
      taken_refill <= refill;
      event_valid <= taken_valid;
      event_refill <= taken_refill;
      pending <= pending_next;
      pending_filled <= pending_filled_next;
    end
  end

  always_ff @(posedge clk) begin
    taken_srq <= response_srq;
    taken_empty <= response_empty;
    taken_last <= response_last;
    event_srq <= taken_srq;
    event_empty <= taken_empty;
    event_last <= taken_last;
    if (accept) begin
      pending_srq <= lookup_srq;
    end
  end

  // NEXT READ
  // The descriptor read of the next cycle is set up now, because the bank
  // pins must come from flops. Every datagram taken from the lookup reads
  // its bank, also one that is dropped or must wait, since its verdict is
  // not known a cycle early. Such a read leaves the bank register unloaded.
  logic read_next;
  logic [SRQ_W-1:0] read_srq_next;
  logic [2:0] lookup_head_next;
  logic [2:0] read_head_next;
  logic [1:0] read_bank_next;
  logic [6:0] read_row_next;

  // A datagram that waits in the next cycle is the one at consume_srq now,
  // and its SRQ consumes nothing in this cycle, so its head stays.
  assign read_next = (lookup_valid_next & lookup_ready_next) | (pending_next & pending_filled_next);
  assign lookup_head_next = head[lookup_srq_next] + {2'd0, consume & (consume_srq == lookup_srq_next)};
  assign read_srq_next = pending_next ? consume_srq : lookup_srq_next;
  assign read_head_next = pending_next ? consume_head : lookup_head_next;
  assign read_bank_next = read_head_next[1:0];
  assign read_row_next = {read_srq_next, read_head_next[2]};

  // A read has its bank first. A descriptor for the same bank waits in the
  // response slice.
  assign refill = response_valid & ~response_empty & ~(read_next & (read_bank_next == refill_bank));
  assign response_ready = response_empty | refill;
  assign response_take = response_valid & response_ready;

  // REQUEST SELECTION
  // Round robin from the SRQ last selected. The SRQ in the request register
  // is left out until its places are reserved at the push.
  logic [NUM_SRQ-1:0] eligible;
  logic [NUM_SRQ-1:0] eligible_above;
  logic [SRQ_W-1:0] select_srq;
  logic select;
  logic request_valid;
  logic request_in_ready;
  logic request_push;
  logic [SRQ_W-1:0] request_srq;
  logic [3:0] request_count;

  // Index of the lowest set bit, found by a tree of 2:1 choices. The last
  // choice is between the two halves and adds no index bit.
  function automatic logic [SRQ_W-1:0] lowest_index(input logic [2*NUM_SRQ-1:0] vector);
    logic [2*NUM_SRQ-1:0] present;
    logic [2*NUM_SRQ-1:0][SRQ_W-1:0] index;
    present = vector;
    index = '0;
    for (int level = 0; level <= SRQ_W; level++) begin
      for (int node = 0; node < (NUM_SRQ >> level); node++) begin
        index[node] = present[2*node] ? index[2*node] : (index[2*node+1] | SRQ_W'(1 << level));
        present[node] = present[2*node] | present[2*node+1];
      end
    end
    return index[0];
  endfunction

  for (genvar s = 0; s < NUM_SRQ; s++) begin : g_eligible
    assign eligible[s] = candidate[s] & ~(request_valid & (request_srq == SRQ_W'(s)));
  end

  // The shifted ones cover SRQ 0 up to the one last selected
  assign eligible_above = candidate & ~({NUM_SRQ{1'b1}} >> ~request_srq);

  assign select_srq = lowest_index({eligible, eligible_above});
  assign request_push = request_valid & request_in_ready;
  assign select = init_done & (|eligible) & (~request_valid | request_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_srq <= '1;                     // first pick is SRQ 0
    end else begin
      request_valid <= select | (request_valid & ~request_push);
      if (select) begin
        request_srq <= select_srq;
      end
    end
  end

  // The request takes every free place at the push. Places only come free
  // between the selection and the push, so four or more are left.
  assign request_count = 4'd8 - used[request_srq];

  rxd_slice #(
    .WIDTH(SRQ_W + 4)
  ) u_request_slice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .in_enable(1'b1),
    .in_valid(request_valid),
    .in_ready(request_in_ready),
    .in_data({request_srq, request_count}),
    .out_valid(df_req_valid),
    .out_ready(df_req_ready),
    .out_data({df_req_srq, df_req_count})
  );

  // SRQ UPDATE
  for (genvar s = 0; s < NUM_SRQ; s++) begin : g_srq
    logic consume_hit;
    logic delivered;
    logic answer_end;
    logic reserve;
    logic wake;
    logic [3:0] left_after;

    assign delivered = event_refill & (event_srq == SRQ_W'(s));
    assign answer_end = event_valid & event_last & (event_srq == SRQ_W'(s));
    assign available[s] = (count[s] != 4'd0) | delivered;
    assign consume_hit = (consume_srq == SRQ_W'(s)) & ((accept & lookup_pass & available[s]) | consume_retry);
    assign reserve = request_push & (request_srq == SRQ_W'(s));
    assign wake = accept & lookup_pass & (lookup_srq == SRQ_W'(s));

    // An answer that ends hands its unused places back
    assign left_after = answer_end ? younger_size[s] : oldest_left[s] - {3'd0, delivered};

    // A request asks for four or more, so a size of zero means none is
    // outstanding. A second request can only be made with none younger.
    assign used[s] = count[s] + oldest_left[s];
    assign candidate[s] = ~dry[s] & (younger_size[s] == 4'd0) & (used[s] <= 4'd4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[s] <= '0;
        count[s] <= '0;
        oldest_left[s] <= '0;
        younger_size[s] <= '0;
        dry[s] <= 1'b0;
      end else begin
        head[s] <= head[s] + {2'd0, consume_hit};
        count[s] <= count[s] + {3'd0, delivered} - {3'd0, consume_hit};
        oldest_left[s] <= (reserve & (left_after == 4'd0)) ? request_count : left_after;
        if (reserve & (left_after != 4'd0)) begin
          younger_size[s] <= request_count;
        end else if (answer_end) begin
          younger_size[s] <= '0;
        end
        // A datagram arriving in the cycle of an empty answer end clears the
        // mark, so one that waits always has a request to come.
        dry[s] <= ~wake & (dry[s] | (answer_end & event_empty));
      end
    end
  end

  // DESCRIPTOR BANKS
  logic [3:0][127:0] bank_descriptor;
  logic [6:0] refill_row;
  logic [127:0] write_descriptor;
  logic write_clk;

  assign refill_row = {response_srq, refill_slot[2]};

  rxd_clock_gate u_write_gate (
    .clk(clk),
    .enable(refill | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_descriptor <= response_descriptor;
  end

  for (genvar b = 0; b < 4; b++) begin : g_descriptor_bank
    logic bank_consume;
    logic bank_loaded;                       // read data arrives at this edge
    logic bank_read_next;
    logic bank_write_next;
    logic macro_enable;
    logic macro_write;
    logic [6:0] macro_address;
    logic [127:0] read_data;
    logic descriptor_clk;
    logic [127:0] descriptor;

    assign bank_consume = consume & (consume_bank == 2'(b));
    assign bank_read_next = read_next & (read_bank_next == 2'(b));
    assign bank_write_next = refill & (refill_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable <= 1'b0;
      end else begin
        macro_enable <= bank_read_next | bank_write_next;
      end
      macro_write <= bank_write_next;
      macro_address <= bank_write_next ? refill_row : read_row_next;
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      rxd_sram_128x64 u_sram (
        .clk(clk),
        .enable(macro_enable),
        .write(macro_write),
        .address(macro_address),
        .write_data(write_descriptor[64*h +: 64]),
        .read_data(read_data[64*h +: 64])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_loaded <= 1'b0;
      end else begin
        bank_loaded <= bank_consume;
      end
    end

    rxd_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(bank_loaded | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      descriptor <= read_data;
    end

    assign bank_descriptor[b] = descriptor;
  end

  // JOB ENTRIES
  // The front entry is the job output and the back entry lets lookup_ready
  // be a flop. A descriptor stays in its bank register until the job leaves.
  entry_t arrival;
  logic arrival_ready;
  logic [1:0] arrival_bank;

  assign arrival.datagram = lookup.datagram;
  assign arrival.cqn = lookup.qp_context.cqn[CQN_W-1:0];
  assign arrival.srq = lookup_srq;
  assign arrival_ready = ~lookup_pass;
  assign arrival_bank = consume_head[1:0];

  entry_t front;
  logic front_used;
  logic front_ready;
  logic front_reading;                       // descriptor arrives at this edge
  logic front_hold;                          // descriptor moved to the hold register
  logic [1:0] front_bank;
  drop_t front_drop;
  entry_t back;
  logic back_used;
  logic back_ready;
  logic back_reading;
  logic [1:0] back_bank;
  drop_t back_drop;

  logic take;
  logic promote;
  logic arrival_to_front;
  logic arrival_to_back;
  logic front_pending;
  logic back_pending;
  logic hold_copy;
  logic front_used_next;
  logic back_used_next;

  assign take = front_ready & job_ready;
  assign promote = take & back_used;
  assign arrival_to_front = accept & (~front_used | take);
  assign arrival_to_back = accept & front_used & ~take;
  assign front_pending = pending & ~back_used;
  assign back_pending = pending & back_used;
  assign front_used_next = promote | arrival_to_front | (front_used & ~take);
  assign back_used_next = arrival_to_back | (back_used & ~promote);
  assign lookup_ready_next = ~pending_next & ~(front_used_next & back_used_next);

  // A back read into the bank that still holds the front descriptor
  // would overwrite it, so the front descriptor is copied aside first.
  assign hold_copy = back_reading & front_ready & ~take & (front_bank == back_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_used <= 1'b0;
      front_ready <= 1'b0;
      front_reading <= 1'b0;
      front_hold <= 1'b0;
      back_used <= 1'b0;
      back_ready <= 1'b0;
      back_reading <= 1'b0;
      lookup_ready <= 1'b0;
    end else begin
      front_used <= front_used_next;
      back_used <= back_used_next;
      if (promote) begin
        front_ready <= back_ready | back_reading | (back_pending & no_buffer);
        front_reading <= back_pending & consume_retry;
        front_hold <= 1'b0;
      end else if (arrival_to_front) begin
        front_ready <= arrival_ready;
        front_reading <= consume_accept;
        front_hold <= 1'b0;
      end else begin
        front_ready <= front_used & ~take & (front_ready | front_reading | (front_pending & no_buffer));
        front_reading <= front_pending & consume_retry;
        front_hold <= front_hold | hold_copy;
      end
      if (arrival_to_back) begin
        back_ready <= arrival_ready;
        back_reading <= consume_accept;
      end else begin
        back_ready <= back_used & ~promote & (back_ready | back_reading | (back_pending & no_buffer));
        back_reading <= back_pending & consume_retry;
      end
      lookup_ready <= lookup_ready_next;
    end
  end

  // Bank and drop reason of the entries, with the changes of a waiting one
  logic [1:0] front_bank_update;
  logic [1:0] back_bank_update;
  drop_t front_drop_update;
  drop_t back_drop_update;

  assign front_bank_update = (front_pending & consume_retry) ? consume_bank : front_bank;
  assign back_bank_update = (back_pending & consume_retry) ? consume_bank : back_bank;
  assign front_drop_update = drop_t'((front_pending & no_buffer) ? DROP_NO_BUFFER : front_drop);
  assign back_drop_update = drop_t'((back_pending & no_buffer) ? DROP_NO_BUFFER : back_drop);

  always_ff @(posedge clk) begin
    if (promote) begin
      front_bank <= back_bank_update;
      front_drop <= back_drop_update;
    end else if (arrival_to_front) begin
      front_bank <= arrival_bank;
      front_drop <= lookup.drop;
    end else begin
      front_bank <= front_bank_update;
      front_drop <= front_drop_update;
    end
    if (arrival_to_back) begin
      back_bank <= arrival_bank;
      back_drop <= lookup.drop;
    end else begin
      back_bank <= back_bank_update;
      back_drop <= back_drop_update;
    end
  end

  logic front_clk;
  logic back_clk;

  rxd_clock_gate u_front_gate (
    .clk(clk),
    .enable(promote | arrival_to_front | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= promote ? back : arrival;
  end

  rxd_clock_gate u_back_gate (
    .clk(clk),
    .enable(arrival_to_back | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge back_clk) begin
    back <= arrival;
  end

  // HOLD REGISTER
  logic [127:0] hold;
  logic hold_clk;

  rxd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_copy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= bank_descriptor[front_bank];
  end

  // JOB
  assign job_valid = front_ready;

  assign job.datagram = front.datagram;
  assign job.cqn = front.cqn;
  assign job.srq = front.srq;
  assign job.drop = front_drop;
  assign job.descriptor = front_hold ? hold : bank_descriptor[front_bank];

  // DROP EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_events <= '0;
    end else begin
      for (int reason = int'(DROP_HEADER); reason <= int'(DROP_NO_BUFFER); reason++) begin
        drop_events[reason] <= take & (front_drop == drop_t'(reason));
      end
    end
  end

endmodule
