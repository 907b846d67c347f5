module rxd_tb;
  import rxd_model_pkg::*;

  localparam int NUM_CQ = rxd_pkg::NUM_CQ;
  localparam int CQN_W = rxd_pkg::CQN_W;
  localparam int SCAN_CHAINS = rxd_pkg::SCAN_CHAINS;
  localparam int LAST_PKEY = PKEY_ENTRIES - 1;   // kept out of the traffic for the register reset run

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  real period_ns = 0.943;
  longint cycle = 0;
  bit reset_seen = 1'b0;

  // PORTS
  logic rx_tvalid = 1'b0;
  logic rx_tready;
  logic [511:0] rx_tdata = '0;
  logic [63:0] rx_tkeep = '0;
  logic rx_tlast = 1'b0;
  logic hw_awvalid;
  logic hw_awready = 1'b0;
  logic [63:0] hw_awaddr;
  logic [7:0] hw_awlen;
  logic [2:0] hw_awsize;
  logic [1:0] hw_awburst;
  logic hw_wvalid;
  logic hw_wready = 1'b0;
  logic [511:0] hw_wdata;
  logic [63:0] hw_wstrb;
  logic hw_wlast;
  logic hw_bvalid = 1'b0;
  logic hw_bready;
  logic [1:0] hw_bresp = '0;
  logic cq0_valid;
  logic cq0_ready = 1'b0;
  logic [CQN_W-1:0] cq0_cqn;
  logic [15:0] cq0_index;
  logic [255:0] cq0_data;
  logic cq1_valid;
  logic cq1_ready = 1'b0;
  logic [CQN_W-1:0] cq1_cqn;
  logic [15:0] cq1_index;
  logic [255:0] cq1_data;
  logic ev_valid;
  logic ev_ready = 1'b0;
  logic [CQN_W-1:0] ev_cqn;
  logic df_req_valid;
  logic df_req_ready = 1'b0;
  logic [5:0] df_req_srq;
  logic [3:0] df_req_count;
  logic df_rsp_valid = 1'b0;
  logic df_rsp_ready;
  logic [5:0] df_rsp_srq = '0;
  logic [127:0] df_rsp_desc = '0;
  logic df_rsp_empty = 1'b0;
  logic df_rsp_last = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rxd dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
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
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MODEL AND SCOREBOARD
  rxd_descriptor_store store;
  rxd_model model;
  rxd_scoreboard board;
  string test = "workload";
  int unsigned seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  // INTERFACE BEHAVIOUR
  bit readies_low = 1'b1;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int cq_ready_percent[2] = '{100, 100};
  bit cq_sparse[2] = '{default: 1'b0};         // ready one or two cycles in every 100 to 300
  int fetch_ready_percent = 100;
  int event_ready_percent = 50;
  int source_gap_percent = 0;
  bit source_hold = 1'b0;
  int fetch_latency_min = 0;
  int fetch_latency_max = 3;
  int fetch_gap_percent = 0;
  bit fetch_partial = 1'b0;
  bit fetch_interleave = 1'b0;
  int fetch_held_srq = -1;                      // answers for this SRQ wait
  int b_latency_min = 12;
  int b_latency_max = 12;
  bit traffic_since_reset = 1'b0;

  // CLOCK GENERATION
  initial begin
    int low_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ps = int'(period_ns * 500.0);
    high_ps = int'(period_ns * 1000.0) - low_ps;
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #0.13;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PACKET SOURCE
  rxd_packet source_queue[$];
  rxd_packet source_packet;
  bit source_busy = 1'b0;
  int source_beat = 0;
  int source_gap = 0;
  bit measuring = 1'b0;
  longint offered_cycles = 0;
  longint accepted_beats = 0;
  longint accepted_headers = 0;
  longint throttle_cycles = 0;
  int drops_seen[7] = '{default: 0};

  function automatic void header_accepted(rxd_packet packet);
    rxd_outcome outcome;
    outcome = model.predict(packet);
    board.add(outcome, cycle);
    drops_seen[outcome.drop]++;
    traffic_since_reset = 1'b1;
    if (outcome.srq >= 0) begin
      dry_since[outcome.srq] = -1;
      last_datagram[outcome.srq] = outcome.id;
    end
  endfunction

  always @(posedge clk) begin
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    if (!rst_n) begin
      rx_tvalid <= 1'b0;
    end else begin
      if (rx_tvalid && !rx_tready) begin
        throttle_cycles++;
      end
      if (measuring && rx_tvalid) begin
        offered_cycles++;
      end

      if (rx_tvalid && rx_tready) begin
        if (source_beat == 0) begin
          header_accepted(source_packet);
          if (measuring) begin
            accepted_headers++;
          end
        end
        if (measuring) begin
          accepted_beats++;
        end
        source_beat++;
        if (source_beat == 1) begin
          source_gap = source_packet.gap_after_header;
        end
        if (source_beat >= source_packet.beats()) begin
          source_busy = 1'b0;
        end
      end

      if (!(rx_tvalid && !rx_tready)) begin
        if (!source_busy && source_queue.size() > 0 && !source_hold) begin
          source_packet = source_queue.pop_front();
          source_busy = 1'b1;
          source_beat = 0;
          source_gap = 0;
        end
        if (source_busy && source_gap == 0 && !chance(source_gap_percent)) begin
          data = source_packet.beat(source_beat, keep, last);
          rx_tdata <= data;
          rx_tkeep <= keep;
          rx_tlast <= last;
          rx_tvalid <= 1'b1;
        end else begin
          rx_tvalid <= 1'b0;
          rx_tdata <= noise();
          rx_tkeep <= {$urandom, $urandom};
          rx_tlast <= 1'($urandom);
          if (source_gap > 0) begin
            source_gap--;
          end
        end
      end
    end
  end

  // HOST WRITE TARGET
  typedef struct {
    logic [63:0] address;
    int beats;
    logic [1:0] response;
    int datagram;
    bit first;
    longint cycle;
  } host_burst_t;

  typedef struct {
    longint due;
    logic [1:0] response;
    int datagram;
  } host_response_t;

  host_burst_t host_bursts[$];
  longint host_last_beats[$];
  host_response_t response_queue[$];
  int w_burst = 0;
  int w_beat = 0;
  int responses_scheduled = 0;
  bit aw_waiting = 1'b0;
  logic [76:0] aw_held = '0;
  bit w_waiting = 1'b0;
  logic [576:0] w_held = '0;

  always @(posedge clk) begin
    rxd_burst_t expected;
    host_burst_t burst;
    host_response_t response;
    string message;
    logic [63:0] address;
    int beats;
    int datagram;
    bit first;
    longint due;

    if (!rst_n) begin
      hw_awready <= 1'b0;
      hw_wready <= 1'b0;
      hw_bvalid <= 1'b0;
    end else begin
      if (!traffic_since_reset && (hw_awvalid || hw_wvalid)) begin
        fail("host write port active with no datagram accepted since reset");
      end

      // AW
      if (aw_waiting && !(hw_awvalid && aw_held == {hw_awaddr, hw_awlen, hw_awsize, hw_awburst})) begin
        fail("AW withdrawn or changed before it was accepted");
      end
      aw_waiting = hw_awvalid && !hw_awready;
      aw_held = {hw_awaddr, hw_awlen, hw_awsize, hw_awburst};
      if (hw_awvalid && hw_awready) begin
        message = board.check_address(hw_awaddr, hw_awlen, hw_awsize, hw_awburst, expected);
        if (message != "") begin
          fail(message);
        end
        burst.address = hw_awaddr;
        burst.beats = int'(hw_awlen) + 1;
        burst.response = expected.response;
        burst.datagram = expected.datagram;
        burst.first = expected.first;
        burst.cycle = cycle;
        host_bursts.push_back(burst);
      end

      // W
      if (w_waiting && !(hw_wvalid && w_held == {hw_wdata, hw_wstrb, hw_wlast})) begin
        fail("W beat withdrawn or changed before it was accepted");
      end
      w_waiting = hw_wvalid && !hw_wready;
      w_held = {hw_wdata, hw_wstrb, hw_wlast};
      if (hw_wvalid) begin
        if (w_burst < host_bursts.size()) begin
          address = host_bursts[w_burst].address;
          beats = host_bursts[w_burst].beats;
          datagram = host_bursts[w_burst].datagram;
          first = host_bursts[w_burst].first;
        end else begin
          if (!hw_awvalid) begin
            fail("W beat presented before the AW of its burst");
          end
          address = hw_awaddr;
          beats = int'(hw_awlen) + 1;
          datagram = board.bursts.size() > 0 ? board.bursts[0].datagram : -1;
          first = board.bursts.size() > 0 ? board.bursts[0].first : 1'b0;
        end
        if (w_beat == 0 && first) begin
          board.note_write(datagram, cycle - 1);
        end
        if (hw_wready) begin
          message = board.check_write((address & ~64'h3f) + 64'(64 * w_beat), hw_wdata, hw_wstrb);
          if (message != "") begin
            fail(message);
          end
          if (hw_wlast != (w_beat == beats - 1)) begin
            fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h", hw_wlast, w_beat, beats, address));
          end
          if (hw_wlast) begin
            host_last_beats.push_back(cycle);
            w_burst++;
            w_beat = 0;
          end else begin
            w_beat++;
          end
        end
      end

      // A latency of L puts the B handshake L edges after the last W beat, so bvalid rises one edge earlier.
      while (responses_scheduled < host_bursts.size() && responses_scheduled < host_last_beats.size()) begin
        burst = host_bursts[responses_scheduled];
        due = burst.cycle > host_last_beats[responses_scheduled] ? burst.cycle : host_last_beats[responses_scheduled];
        response.due = due + longint'(between(b_latency_min, b_latency_max)) - 1;
        response.response = burst.response;
        response.datagram = burst.datagram;
        response_queue.push_back(response);
        responses_scheduled++;
      end
      if (hw_bvalid && hw_bready) begin
        board.note_response(response_queue[0].datagram, cycle);
        void'(response_queue.pop_front());
      end
      if (!(hw_bvalid && !hw_bready)) begin
        if (response_queue.size() > 0 && response_queue[0].due <= cycle) begin
          hw_bvalid <= 1'b1;
          hw_bresp <= response_queue[0].response;
        end else begin
          hw_bvalid <= 1'b0;
          hw_bresp <= 2'($urandom);
        end
      end

      hw_awready <= !readies_low && chance(aw_ready_percent);
      hw_wready <= !readies_low && chance(w_ready_percent);
    end
  end

  // COMPLETION CONSUMERS
  int completion_pairs = 0;
  int completions_per_port[2] = '{default: 0};
  bit cq_waiting[2] = '{default: 1'b0};
  logic [CQN_W+16+255:0] cq_held[2] = '{default: '0};
  int sparse_count[2] = '{default: 0};
  int sparse_width[2] = '{default: 0};
  bit cq0_valid_before = 1'b0;
  int shown_port[int];                         // port and edge at which each datagram's completion appeared
  longint shown_edge[int];
  int passes_by_stall = 0;                     // new completions on port 0 while port 1 holds one back

  function automatic void completion_port(int port, logic valid, logic ready, logic [CQN_W-1:0] cqn,
                                          logic [15:0] index, logic [255:0] data);
    string message;
    if (cq_waiting[port] && !(valid && cq_held[port] == {cqn, index, data})) begin
      fail($sformatf("completion port %0d withdrawn or changed before it was accepted", port));
    end
    cq_waiting[port] = valid && !ready;
    cq_held[port] = {cqn, index, data};
    if (!valid) begin
      return;
    end
    message = board.check_presented(port, int'(cqn), int'(index), cycle);
    if (message != "") begin
      fail(message);
    end else if (board.completions[rxd_scoreboard::key(int'(cqn), int'(index))].datagram > passed_datagram) begin
      passed_datagram = board.completions[rxd_scoreboard::key(int'(cqn), int'(index))].datagram;
    end
    if (ready) begin
      message = board.check_completion(port, int'(cqn), int'(index), data);
      if (message != "") begin
        fail(message);
      end
      completions_per_port[port]++;
    end
  endfunction

  // A completion is new on a port when the port did not hold it unaccepted at the edge before.
  function automatic void completion_order();
    bit fresh[2];
    int datagram[2];
    string message;
    fresh[0] = cq0_valid && !cq_waiting[0];
    fresh[1] = cq1_valid && !cq_waiting[1];
    datagram[0] = fresh[0] ? board.datagram_of(int'(cq0_cqn), int'(cq0_index)) : -1;
    datagram[1] = fresh[1] ? board.datagram_of(int'(cq1_cqn), int'(cq1_index)) : -1;
    message = board.check_order(fresh, datagram, cq0_valid_before);
    if (message != "") begin
      fail(message);
    end
    for (int port = 0; port < 2; port++) begin
      if (datagram[port] >= 0) begin
        shown_port[datagram[port]] = port;
        shown_edge[datagram[port]] = cycle;
      end
    end
    if (fresh[0] && cq_waiting[1]) begin
      passes_by_stall++;
    end
    cq0_valid_before = cq0_valid;
  endfunction

  function automatic bit completion_ready(int port);
    if (readies_low) begin
      return 1'b0;
    end
    if (!cq_sparse[port]) begin
      return chance(cq_ready_percent[port]);
    end
    if (sparse_count[port] == 0) begin
      sparse_count[port] = between(100, 300);
      sparse_width[port] = between(1, 2);
    end
    sparse_count[port]--;
    return sparse_count[port] < sparse_width[port];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cq0_ready <= 1'b0;
      cq1_ready <= 1'b0;
      cq0_valid_before = 1'b0;
    end else begin
      if (!traffic_since_reset && (cq0_valid || cq1_valid)) begin
        fail("completion presented with no datagram accepted since reset");
      end
      completion_order();
      completion_port(0, cq0_valid, cq0_ready, cq0_cqn, cq0_index, cq0_data);
      completion_port(1, cq1_valid, cq1_ready, cq1_cqn, cq1_index, cq1_data);
      if (cq0_valid && cq0_ready && cq1_valid && cq1_ready && cq0_cqn == cq1_cqn && cq1_index == cq0_index + 16'd1) begin
        completion_pairs++;
      end
      cq0_ready <= completion_ready(0);
      cq1_ready <= completion_ready(1);
    end
  end

  // DESCRIPTOR FETCH PEER
  typedef struct {
    int srq;
    int count;
    longint start;
    longint requested;
    int remaining;
    int delivered;
    bit started;
  } fetch_job_t;

  fetch_job_t fetch_jobs[$];
  int fetch_current = -1;
  int fetch_requests = 0;
  longint fetch_start_worst = 0;
  longint dry_since[NUM_SRQ] = '{default: -1};
  int dry_passed[NUM_SRQ] = '{default: -1};
  int last_datagram[NUM_SRQ] = '{default: -2};
  int passed_datagram = -1;
  longint request_presented = 0;
  int requests_per_srq[NUM_SRQ] = '{default: 0};
  int empty_answers[NUM_SRQ] = '{default: 0};
  bit request_waiting = 1'b0;
  logic [9:0] request_held = '0;

  // The oldest job of an SRQ is the one being answered, because the answers of one SRQ keep request order.
  function automatic int fetch_job_of(int srq);
    foreach (fetch_jobs[i]) begin
      if (fetch_jobs[i].srq == srq) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int outstanding_requests(int srq, output int waiting_places);
    int count;
    count = 0;
    waiting_places = 0;
    foreach (fetch_jobs[i]) begin
      if (fetch_jobs[i].srq == srq) begin
        count++;
        waiting_places += fetch_jobs[i].count - fetch_jobs[i].delivered;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    fetch_job_t job;
    int srq;
    int count;
    int chosen;
    int candidates[$];
    int available;
    int waiting_places;
    if (!rst_n) begin
      df_req_ready <= 1'b0;
      df_rsp_valid <= 1'b0;
    end else begin
      // requests
      if (request_waiting && !(df_req_valid && request_held == {df_req_srq, df_req_count})) begin
        fail("fetch request withdrawn or changed before it was accepted");
      end
      if (df_req_valid && !request_waiting) begin
        request_presented = cycle - 1;
      end
      request_waiting = df_req_valid && !df_req_ready;
      request_held = {df_req_srq, df_req_count};
      if (df_req_valid && df_req_ready) begin
        srq = int'(df_req_srq);
        count = int'(df_req_count);
        if (count < 4 || count > SRQ_SLOTS) begin
          fail($sformatf("fetch request for SRQ %0d with count %0d", srq, count));
        end
        if (outstanding_requests(srq, waiting_places) >= 2) begin
          fail($sformatf("third fetch request outstanding for SRQ %0d", srq));
        end
        if (count > SRQ_SLOTS - store.held_estimate(srq) - waiting_places) begin
          fail($sformatf("fetch request for %0d descriptors on SRQ %0d, which holds at least %0d and waits for %0d",
                         count, srq, store.held_estimate(srq), waiting_places));
        end
        // The last datagram for a dry SRQ counts as past the SRQ stage once a later one has shown its completion.
        if (fetch_requests >= NUM_SRQ && dry_since[srq] >= 0 && request_presented > dry_since[srq] + 4 &&
            last_datagram[srq] < dry_passed[srq]) begin
          fail($sformatf("fetch request for SRQ %0d, dry since cycle %0d with no datagram for it", srq, dry_since[srq]));
        end
        if (fetch_requests < NUM_SRQ && (srq != fetch_requests || count != SRQ_SLOTS)) begin
          fail($sformatf("fetch request %0d after reset is SRQ %0d count %0d, expected SRQ %0d count 8", fetch_requests,
                         srq, count, fetch_requests));
        end
        fetch_requests++;
        requests_per_srq[srq]++;
        job.srq = srq;
        job.count = count;
        job.requested = cycle;
        job.start = cycle + longint'(between(fetch_latency_min, fetch_latency_max));
        job.remaining = 0;
        job.delivered = 0;
        job.started = 1'b0;
        fetch_jobs.push_back(job);
      end

      // transfer accepted
      if (df_rsp_valid && df_rsp_ready) begin
        chosen = fetch_job_of(fetch_current);
        if (df_rsp_empty) begin
          empty_answers[fetch_current]++;
          dry_since[fetch_current] = cycle;
          dry_passed[fetch_current] = passed_datagram;
        end else begin
          store.delivered[fetch_current]++;
          fetch_jobs[chosen].remaining--;
          fetch_jobs[chosen].delivered++;
        end
        if (df_rsp_last) begin
          fetch_jobs.delete(chosen);
        end
      end

      // next transfer
      if (!(df_rsp_valid && !df_rsp_ready)) begin
        candidates.delete();
        foreach (fetch_jobs[i]) begin
          if (fetch_jobs[i].started && !fetch_interleave) begin
            candidates.delete();
            candidates.push_back(i);
            break;
          end
          if (fetch_jobs[i].start <= cycle && fetch_job_of(fetch_jobs[i].srq) == i &&
              fetch_jobs[i].srq != fetch_held_srq) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() > 0 && !chance(fetch_gap_percent)) begin
          chosen = fetch_interleave ? candidates[$urandom % candidates.size()] : candidates[0];
          srq = fetch_jobs[chosen].srq;
          if (!fetch_jobs[chosen].started) begin
            available = store.available(srq);
            count = fetch_jobs[chosen].count < available ? fetch_jobs[chosen].count : available;
            fetch_jobs[chosen].remaining = fetch_partial ? between(1, count) : count;
            if (available == 0) begin
              fetch_jobs[chosen].remaining = 0;
            end
            fetch_jobs[chosen].started = 1'b1;
            if (cycle + 1 - fetch_jobs[chosen].requested > fetch_start_worst) begin
              fetch_start_worst = cycle + 1 - fetch_jobs[chosen].requested;
            end
          end
          df_rsp_valid <= 1'b1;
          df_rsp_srq <= 6'(srq);
          if (fetch_jobs[chosen].remaining == 0) begin
            df_rsp_desc <= {$urandom, $urandom, $urandom, $urandom};
            df_rsp_empty <= 1'b1;
            df_rsp_last <= 1'b1;
          end else begin
            df_rsp_desc <= store.next_delivery(srq);
            df_rsp_empty <= 1'b0;
            df_rsp_last <= fetch_jobs[chosen].remaining == 1;
          end
          fetch_current = srq;
        end else begin
          df_rsp_valid <= 1'b0;
          df_rsp_srq <= 6'($urandom);
          df_rsp_desc <= 128'(noise());
          df_rsp_empty <= 1'($urandom);
          df_rsp_last <= 1'($urandom);
        end
      end

      df_req_ready <= !readies_low && chance(fetch_ready_percent);
    end
  end

  // EVENT PORT, RESET AND X CHECKS
  always @(posedge clk) begin
    ev_ready <= chance(event_ready_percent);
    if (reset_seen) begin
      if (ev_valid !== 1'b0 || ev_cqn !== '0) begin
        fail($sformatf("event port driven: ev_valid %b ev_cqn %0d", ev_valid, ev_cqn));
      end
      if (!rst_n && (rx_tready || hw_awvalid || hw_wvalid || hw_bready || cq0_valid || cq1_valid || df_req_valid ||
                     df_rsp_ready)) begin
        fail($sformatf("handshake output high at a clock edge in core reset: rx_tready %b awvalid %b wvalid %b bready %b cq0 %b cq1 %b df_req %b df_rsp_ready %b",
                       rx_tready, hw_awvalid, hw_wvalid, hw_bready, cq0_valid, cq1_valid, df_req_valid, df_rsp_ready));
      end
      if (rst_n && $isunknown({rx_tready, hw_awvalid, hw_wvalid, hw_bready, cq0_valid, cq1_valid, df_req_valid,
                               df_rsp_ready, hw_wlast})) begin
        fail("unknown value on a control output");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reset_seen && !reg_rst_n && reg_ack !== 1'b0) begin
      fail("reg_ack high at a reg_clk edge in register port reset");
    end
  end

  // PEER RESET
  // The peers on the core clock interfaces are reset with the block and drop every open transfer.
  always @(negedge rst_n) begin
    source_queue.delete();
    source_busy = 1'b0;
    source_beat = 0;
    source_gap = 0;
    host_bursts.delete();
    host_last_beats.delete();
    response_queue.delete();
    w_burst = 0;
    w_beat = 0;
    responses_scheduled = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    cq_waiting[0] = 1'b0;
    cq_waiting[1] = 1'b0;
    fetch_jobs.delete();
    for (int s = 0; s < NUM_SRQ; s++) begin
      dry_since[s] = -1;
      last_datagram[s] = -2;
    end
    fetch_current = -1;
    fetch_requests = 0;
    request_waiting = 1'b0;
    board.reset();
    model.core_reset();
    traffic_since_reset = 1'b0;
  end

  // REGISTER PORT MASTER
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (++waited > 4000) begin
        fail($sformatf("register access to %h not acknowledged", address));
        reg_req <= 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack) begin
        break;
      end
      if (++waited > 4000) begin
        fail($sformatf("reg_ack for %h stays high", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    register_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("register write to %h abandoned", address));
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit done;
    register_access(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("register read of %h abandoned", address));
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_context(int qpn, logic [63:0] word);
    write_register(REG_CONTEXT_LOW, word[31:0]);
    write_register(REG_CONTEXT_HIGH, word[63:32]);
    write_register(REG_CONTEXT_WRITE, 32'(qpn));
    model.contexts[qpn] = word;
  endtask

  task automatic write_pkey(int index, logic [15:0] value);
    write_register(REG_PKEY + 16'(4 * index), {16'h0, value});
    model.pkey_table[index] = value;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    string line;
    line = "counters";
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_register(REG_COUNTERS + 16'(4 * i), value);
      line = {line, $sformatf(" %s=%0d", counter_name(i), value)};
      if (value !== model.counters[i]) begin
        fail($sformatf("%s reads %0d, expected %0d", counter_name(i), value, model.counters[i]));
      end
    end
    $display("%s", line);
  endtask

  // QUEUE PAIRS
  typedef struct {
    int qpn;
    logic [31:0] qkey;
    int pkey_index;
    int srq;
    int cqn;
    logic [1:0] state;
  } queue_pair_t;

  queue_pair_t pairs[$];
  int ready_pairs[$];
  int blocked_pairs[$];
  int pair_of_qpn[int];
  logic [15:0] pkeys[PKEY_ENTRIES];
  int srq_list[$];
  int cq_list[$];

  function automatic int free_srq();
    int srq;
    do begin
      srq = int'($urandom % NUM_SRQ);
    end while (srq inside {srq_list});
    srq_list.push_back(srq);
    return srq;
  endfunction

  // An SRQ whose every posted descriptor has been taken, so the block holds none for it.
  function automatic int empty_srq();
    int srq;
    do begin
      srq = int'($urandom % NUM_SRQ);
    end while (srq inside {srq_list} || store.consumed[srq] != store.posted[srq].size());
    srq_list.push_back(srq);
    return srq;
  endfunction

  function automatic int unused_qpn();
    int qpn;
    do begin
      qpn = int'($urandom % NUM_QP);
    end while (pair_of_qpn.exists(qpn));
    return qpn;
  endfunction

  function automatic int add_pair(int srq, int cqn, logic [1:0] state, int qpn = -1);
    queue_pair_t pair;
    pair.qpn = qpn < 0 ? unused_qpn() : qpn;
    pair.qkey = $urandom;
    pair.pkey_index = int'($urandom % LAST_PKEY);
    pair.srq = srq;
    pair.cqn = cqn;
    pair.state = state;
    pairs.push_back(pair);
    pair_of_qpn[pair.qpn] = pairs.size() - 1;
    return pairs.size() - 1;
  endfunction

  function automatic logic [63:0] pair_word(int pair);
    return context_word(pairs[pair].qkey, 4'(pairs[pair].pkey_index), 6'(pairs[pair].srq), 7'(pairs[pair].cqn),
                        pairs[pair].state);
  endfunction

  task automatic load_pair(int pair);
    write_context(pairs[pair].qpn, pair_word(pair));
  endtask

  task automatic load_tables();
    for (int i = 0; i < PKEY_ENTRIES; i++) begin
      write_pkey(i, pkeys[i]);
    end
    foreach (pairs[i]) begin
      load_pair(i);
    end
  endtask

  // Even P_Key entries are full members and odd ones are limited, to use both match rules.
  task automatic setup(int count, int srq_count, int cq_count);
    int value;
    srq_list.delete();
    cq_list.delete();
    while (srq_list.size() < srq_count) begin
      value = int'($urandom % NUM_SRQ);
      if (!(value inside {srq_list})) begin
        srq_list.push_back(value);
      end
    end
    while (cq_list.size() < cq_count) begin
      value = int'($urandom % NUM_CQ);
      if (!(value inside {cq_list})) begin
        cq_list.push_back(value);
      end
    end
    for (int i = 0; i < PKEY_ENTRIES; i++) begin
      pkeys[i] = {i % 2 == 0, 15'($urandom)};
    end
    for (int i = 0; i < count; i++) begin
      ready_pairs.push_back(add_pair(srq_list[i % srq_count], cq_list[i % cq_count], 2'd1));
    end
    load_tables();
  endtask

  // These contexts fail the state check by state (0, 2, 3) or by a CQ number out of range.
  task automatic add_blocked_pairs();
    blocked_pairs.push_back(add_pair(srq_list[0], cq_list[0], 2'd0));
    blocked_pairs.push_back(add_pair(srq_list[0], cq_list[0], 2'd2));
    blocked_pairs.push_back(add_pair(srq_list[0], cq_list[0], 2'd3));
    blocked_pairs.push_back(add_pair(srq_list[0], 127, 2'd1));
    if (NUM_CQ < 128) begin
      blocked_pairs.push_back(add_pair(srq_list[0], NUM_CQ, 2'd1));
    end
    foreach (blocked_pairs[i]) begin
      load_pair(blocked_pairs[i]);
    end
  endtask

  // TRAFFIC
  logic [63:0] next_free = '0;

  function automatic rxd_packet datagram(int pair, bit ipv6, bit immediate, int length);
    rxd_packet packet;
    logic [15:0] entry;
    packet = new();
    packet.ipv6 = ipv6;
    packet.version = ipv6 ? 4'd6 : 4'd4;
    packet.opcode = immediate ? OP_SEND_ONLY_IMM : OP_SEND_ONLY;
    entry = pkeys[pairs[pair].pkey_index];
    packet.pkey = {entry[15] ? 1'($urandom) : 1'b1, entry[14:0]};
    packet.dest_qp = 24'(pairs[pair].qpn);
    packet.qkey = pairs[pair].qkey;
    packet.psn = 24'($urandom);
    packet.source_qp = 24'($urandom);
    packet.immediate = $urandom;
    packet.pad = 2'((4 - length % 4) % 4);
    if (length + int'(packet.pad) > MAX_PAYLOAD) begin
      packet.pad = 2'd0;
    end
    for (int i = 0; i < length; i++) begin
      packet.message.push_back(8'($urandom));
    end
    packet.build();
    return packet;
  endfunction

  function automatic int random_length();
    case ($urandom % 10)
      0, 1, 2, 3: return between(0, 60);
      4, 5, 6, 7: return between(61, 600);
      default: return between(601, MAX_PAYLOAD);
    endcase
  endfunction

  function automatic int srq_of(rxd_packet packet);
    return pairs[pair_of_qpn[int'(packet.dest_qp)]].srq;
  endfunction

  // A negative offset packs the buffer right behind the previous one, and the two may share a line.
  function automatic logic [63:0] allocate(int bytes, int offset, int before_page_end);
    logic [63:0] start;
    if (before_page_end > 0) begin
      start = ((next_free + 64'(before_page_end) + 64'hfff) & ~64'hfff) - 64'(before_page_end);
    end else if (offset < 0) begin
      start = next_free;
    end else begin
      start = ((next_free + 64'h3f) & ~64'h3f) + 64'(offset);
    end
    next_free = start + 64'(bytes) + 64'(64 * ($urandom % 3));
    if (chance(3)) begin
      next_free = {$urandom, $urandom} & 64'hfff0_ffff_ffff_f000;
    end
    return start;
  endfunction

  // One high bit over a remainder below the need, so a lost length bit turns into a length error.
  function automatic logic [31:0] huge_length(int needed);
    return (32'd1 << between(13, 31)) + 32'(between(0, needed - 1));
  endfunction

  function automatic void post(int srq, int needed, int slack, int offset, int before_page_end);
    int length;
    logic [63:0] address;
    length = needed + slack;
    if (length < 0) begin
      length = 0;
    end
    address = allocate(needed > length ? needed : length, offset, before_page_end);
    store.post(srq, descriptor_word(address, slack > 0 && chance(20) ? huge_length(needed) : 32'(length), 16'($urandom),
                                    16'($urandom)));
  endfunction

  function automatic int needed_bytes(rxd_packet packet);
    return GRH_BYTES + packet.message.size();
  endfunction

  function automatic void post_for(rxd_packet packet, int slack, int offset);
    post(srq_of(packet), needed_bytes(packet), slack, offset, 0);
  endfunction

  function automatic void post_across_page(rxd_packet packet, int slack, int before_page_end);
    post(srq_of(packet), needed_bytes(packet), slack, 0, before_page_end);
  endfunction

  function automatic void random_responses(rxd_packet packet, int error_percent);
    for (int i = 0; i < 3; i++) begin
      packet.responses.push_back(chance(error_percent) ? 2'(between(1, 3)) : RESP_OKAY);
    end
  endfunction

  function automatic rxd_packet random_datagram(int crossing_percent, int length_error_percent, int error_percent);
    rxd_packet packet;
    int needed;
    packet = datagram(ready_pairs[$urandom % ready_pairs.size()], chance(50), chance(30), random_length());
    needed = needed_bytes(packet);
    random_responses(packet, error_percent);
    if (chance(length_error_percent)) begin
      post_for(packet, -between(1, needed), between(0, 63));
    end else if (chance(crossing_percent)) begin
      post_across_page(packet, between(0, 64), between(1, needed - 1 < 4095 ? needed - 1 : 4095));
    end else begin
      post_for(packet, chance(20) ? 0 : between(1, 128), chance(15) ? -1 : between(0, 63));
    end
    return packet;
  endfunction

  // The packet is built for a ready pair and then spoiled for the given check.
  function automatic rxd_packet drop_packet(drop_t reason);
    rxd_packet packet;
    int pair;
    logic [15:0] entry;
    pair = ready_pairs[$urandom % ready_pairs.size()];
    if (reason == DROP_STATE) begin
      pair = blocked_pairs[$urandom % blocked_pairs.size()];
    end
    packet = datagram(pair, chance(50), chance(30), random_length());
    case (reason)
      DROP_HEADER: begin
        case ($urandom % 5)
          0: packet.version = 4'(between(0, 3));
          1: packet.version = 4'(between(7, 15));
          2: begin
            packet.ipv6 = 1'b0;
            packet.version = 4'd4;
            packet.ihl = chance(50) ? 4'd6 : 4'(between(0, 4));
          end
          3: packet.opcode = 8'h04;
          default: packet.opcode = chance(50) ? 8'h66 : 8'(between(0, 8'h63));
        endcase
        if (chance(30)) begin
          packet.dest_qp = 24'h800000 | packet.dest_qp;
        end
      end
      DROP_QPN: begin
        packet.dest_qp = packet.dest_qp | (24'(between(1, 16383)) << 10);
        if (chance(30)) begin
          packet.qkey = ~packet.qkey;
        end
      end
      DROP_STATE: begin
        if (chance(30)) begin
          packet.pkey = ~packet.pkey;
        end
      end
      DROP_PKEY: begin
        entry = pkeys[pairs[pair].pkey_index];
        if (!entry[15] && chance(50)) begin
          packet.pkey = {1'b0, entry[14:0]};
        end else begin
          packet.pkey = {1'($urandom), entry[14:0] ^ 15'(between(1, 32767))};
        end
        if (chance(30)) begin
          packet.qkey = ~packet.qkey;
        end
      end
      default: begin
        packet.qkey = packet.qkey ^ (32'd1 << ($urandom % 32));
      end
    endcase
    packet.build();
    return packet;
  endfunction

  function automatic void send(rxd_packet packet);
    source_queue.push_back(packet);
  endfunction

  // WAITING
  function automatic bit quiet();
    return source_queue.size() == 0 && !source_busy && board.idle() && response_queue.size() == 0 &&
           fetch_jobs.size() == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 40000);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 64) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %s, %0d packets queued, %0d B responses and %0d fetches open",
                       board.pending(), source_queue.size() + source_busy, response_queue.size(),
                       fetch_jobs.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!rx_tready) begin
      @(posedge clk);
      if (++waited > 4000) begin
        fail("rx_tready did not rise after reset");
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (!board.idle()) begin
      fail({"left at the end: ", board.pending()});
    end
    $display("checked %0d W beats and %0d completions of %0d datagrams; drops header %0d qpn %0d state %0d pkey %0d qkey %0d no_buffer %0d",
             board.writes_checked, board.completions_checked, model.arrivals, drops_seen[1], drops_seen[2],
             drops_seen[3], drops_seen[4], drops_seen[5], drops_seen[6]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // RESETS
  task automatic power_up();
    readies_low = 1'b1;
    #0.2;
    reset_seen = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(10);
    #0.3;
    reg_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b1;
    wait_ready();
    wait_cycles(20);
    readies_low = 1'b0;
  endtask

  // The reset is asserted between edges, because the outputs must already be low at the first edge of the reset.
  task automatic assert_core_reset();
    #(period_ns * 0.4);
    readies_low = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic set_random_behaviour(int low);
    aw_ready_percent = between(low, 100);
    w_ready_percent = between(low, 100);
    cq_ready_percent[0] = between(low, 100);
    cq_ready_percent[1] = between(low, 100);
    fetch_ready_percent = between(low, 100);
    source_gap_percent = between(0, 100 - low);
    fetch_latency_min = 0;
    fetch_latency_max = between(2, 30);
    fetch_gap_percent = between(0, 30);
    fetch_partial = chance(50);
    fetch_interleave = chance(50);
    b_latency_min = between(1, 8);
    b_latency_max = between(b_latency_min, 40);
  endtask

  task automatic set_ideal_behaviour(int b_latency);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    cq_ready_percent[0] = 100;
    cq_ready_percent[1] = 100;
    fetch_ready_percent = 100;
    source_gap_percent = 0;
    fetch_latency_min = 0;
    fetch_latency_max = 3;
    fetch_gap_percent = 0;
    fetch_partial = 1'b0;
    fetch_interleave = 1'b0;
    b_latency_min = b_latency;
    b_latency_max = b_latency;
  endtask

  // One short datagram goes to every ready pair to make each SRQ fetch before a measurement.
  task automatic warm_up();
    rxd_packet packet;
    foreach (ready_pairs[i]) begin
      packet = datagram(ready_pairs[i], 1'b0, 1'b0, 8);
      post_for(packet, 64, 0);
      send(packet);
    end
    drain();
  endtask

  // WORKLOAD
  task automatic rate_window(string name, bit long, int offset, int b_latency, bit one_srq, bit check_rate,
                            output real rate);
    rxd_packet packet;
    int targets[$];
    int count;
    bit immediate;
    set_ideal_behaviour(b_latency);
    foreach (ready_pairs[i]) begin
      if (!one_srq || pairs[ready_pairs[i]].srq == pairs[ready_pairs[0]].srq) begin
        targets.push_back(ready_pairs[i]);
      end
    end
    count = long ? 80 : 2500;
    source_hold = 1'b1;
    for (int i = 0; i < count; i++) begin
      immediate = chance(25);
      if (long) begin
        packet = datagram(targets[$urandom % targets.size()], chance(50), immediate, between(1000, MAX_PAYLOAD));
      end else begin
        packet = datagram(targets[$urandom % targets.size()], 1'b0, immediate, between(0, immediate ? 8 : 12));
      end
      post_for(packet, between(0, 64), offset);
      send(packet);
    end
    source_hold = 1'b0;
    wait_cycles(300);
    offered_cycles = 0;
    accepted_beats = 0;
    accepted_headers = 0;
    fetch_start_worst = 0;
    measuring = 1'b1;
    wait_cycles(2048);
    measuring = 1'b0;
    if (source_queue.size() == 0) begin
      fail($sformatf("%s: the source ran dry inside the window", name));
    end
    rate = real'(long ? accepted_beats : accepted_headers) / real'(offered_cycles);
    if (check_rate && long && accepted_beats < offered_cycles - 1) begin
      fail($sformatf("%s: %0d beats accepted in %0d cycles, expected one a cycle", name, accepted_beats, offered_cycles));
    end
    if (check_rate && !long && accepted_headers < offered_cycles / 2 - 1) begin
      fail($sformatf("%s: %0d datagrams accepted in %0d cycles, expected one every two cycles", name, accepted_headers,
                     offered_cycles));
    end
    if (long) begin
      $display("%s: %0d beats in %0d offered cycles, %0.4f per cycle, fetch answers within %0d cycles", name,
               accepted_beats, offered_cycles, rate, fetch_start_worst);
    end else begin
      $display("%s: %0d datagrams in %0d offered cycles, %0.4f per cycle, fetch answers within %0d cycles", name,
               accepted_headers, offered_cycles, rate, fetch_start_worst);
    end
    drain();
  endtask

  // Gaps at the source, with noise on the idle pins, must not cost a long datagram a single cycle.
  task automatic gap_window();
    rxd_packet packet;
    set_ideal_behaviour(12);
    source_hold = 1'b1;
    for (int i = 0; i < 60; i++) begin
      packet = datagram(ready_pairs[$urandom % ready_pairs.size()], chance(50), chance(25), between(200, MAX_PAYLOAD));
      post_for(packet, between(0, 64), between(0, 12));
      send(packet);
    end
    throttle_cycles = 0;
    source_gap_percent = 30;
    source_hold = 1'b0;
    drain();
    source_gap_percent = 0;
    $display("long datagrams with source gaps: rx_tready low in %0d cycles with a beat offered", throttle_cycles);
    if (throttle_cycles != 0) begin
      fail($sformatf("long datagrams with source gaps throttled in %0d cycles", throttle_cycles));
    end
  endtask

  task automatic run_workload();
    real rate;
    real beat_rate;
    real datagram_rate;
    setup(8, 4, 4);
    set_ideal_behaviour(12);
    warm_up();

    beat_rate = 1.0e9;
    rate_window("long datagrams, offset 0, B latency 12", 1'b1, 0, 12, 1'b0, 1'b1, rate);
    beat_rate = rate < beat_rate ? rate : beat_rate;
    rate_window("long datagrams, offset 12, B latency 12", 1'b1, 12, 12, 1'b0, 1'b1, rate);
    beat_rate = rate < beat_rate ? rate : beat_rate;
    rate_window("long datagrams, offset 0, B latency 32", 1'b1, 0, 32, 1'b0, 1'b1, rate);
    beat_rate = rate < beat_rate ? rate : beat_rate;

    // One SRQ keeps every fetch answer within 4 cycles. Over four SRQs the answers queue on the single
    // response port and can start later, so that window is printed but left out of the figure.
    datagram_rate = 1.0e9;
    rate_window("single-beat datagrams, offset 0, B latency 12", 1'b0, 0, 12, 1'b1, 1'b1, rate);
    datagram_rate = rate < datagram_rate ? rate : datagram_rate;
    rate_window("single-beat datagrams, offset 12, B latency 12", 1'b0, 12, 12, 1'b1, 1'b1, rate);
    datagram_rate = rate < datagram_rate ? rate : datagram_rate;
    rate_window("single-beat datagrams, offset 0, B latency 32", 1'b0, 0, 32, 1'b1, 1'b1, rate);
    datagram_rate = rate < datagram_rate ? rate : datagram_rate;
    rate_window("single-beat datagrams over four SRQs, offset 0, B latency 12", 1'b0, 0, 12, 1'b0, 1'b0, rate);
    gap_window();

    check_counters();
    $display("FIGURE rx_beats_per_cycle %0.4f", beat_rate);
    $display("FIGURE datagrams_per_cycle %0.4f", datagram_rate);
  endtask

  // LATENCY
  // Every descriptor is posted before the warm-up. The SRQ then holds one when a measured header arrives.
  task automatic run_latency();
    int lengths[$] = '{0, 8, 16, 17, 100, 1000, MAX_PAYLOAD};
    int offsets[$] = '{0, 12, 40, 63};
    rxd_packet warm[$];
    rxd_packet measured[$];
    rxd_packet behind[$];
    rxd_packet packet;
    int worst;
    int latency;
    int step;
    setup(4, 2, 2);
    set_ideal_behaviour(12);

    foreach (ready_pairs[i]) begin
      packet = datagram(ready_pairs[i], 1'b0, 1'b0, 8);
      post_for(packet, 64, 0);
      warm.push_back(packet);
    end
    step = 0;
    for (int stream = 0; stream < 2; stream++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        foreach (lengths[i]) begin
          packet = datagram(ready_pairs[step % ready_pairs.size()], ipv6 != 0, step % 3 == 0, lengths[i]);
          post_for(packet, 0, offsets[step % offsets.size()]);
          measured.push_back(packet);
          for (int j = 0; j < 8 * stream; j++) begin
            packet = datagram(ready_pairs[j % ready_pairs.size()], 1'b0, 1'b0, between(0, 12));
            post_for(packet, 16, 0);
            behind.push_back(packet);
          end
          step++;
        end
      end
    end

    foreach (warm[i]) begin
      send(warm[i]);
    end
    drain();

    worst = 0;
    foreach (measured[i]) begin
      send(measured[i]);
      if (i >= measured.size() / 2) begin
        for (int j = 0; j < 8; j++) begin
          send(behind.pop_front());
        end
      end
      drain();
      latency = board.latency(measured[i].id);
      $display("latency, %0d datagrams behind: IPv%0d, %0d bytes, offset %0d, opcode %h, %0d cycles",
               i >= measured.size() / 2 ? 8 : 0, measured[i].ipv6 ? 6 : 4, measured[i].message.size(),
               offsets[i % offsets.size()], measured[i].opcode, latency);
      if (latency < 0) begin
        fail("no first W beat recorded for the measured datagram");
      end
      worst = latency > worst ? latency : worst;
    end

    check_counters();
    $display("FIGURE header_to_write_cycles %0d", worst);
    if (worst > 16) begin
      fail($sformatf("header to first W beat takes %0d cycles, more than 16", worst));
    end
  endtask

  // BUFFER OFFSETS AND 4 KB CROSSINGS
  task automatic run_offsets();
    rxd_packet packet;
    int needed;
    longint throttled;
    setup(6, 3, 3);
    set_ideal_behaviour(12);

    // every offset
    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
      for (int offset = 0; offset < 64; offset++) begin
        packet = datagram(ready_pairs[offset % ready_pairs.size()], ipv6 != 0, chance(30),
                          offset % 8 == 0 ? offset : between(0, 200));
        post_for(packet, offset % 5 == 0 ? 0 : between(1, 64), offset);
        send(packet);
      end
      drain();
    end

    // 4 KB crossings
    w_ready_percent = 80;
    aw_ready_percent = 70;
    for (int i = 0; i < 40; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], i % 2 == 1, chance(30), between(20, MAX_PAYLOAD));
      needed = needed_bytes(packet);
      post_across_page(packet, between(0, 64), between(1, needed - 1 < 4095 ? needed - 1 : 4095));
      send(packet);
    end
    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
      packet = datagram(ready_pairs[0], ipv6 != 0, 1'b1, MAX_PAYLOAD);
      post_across_page(packet, 0, 1);
      send(packet);
      packet = datagram(ready_pairs[1], ipv6 != 0, 1'b0, 600);
      post_across_page(packet, 0, 64);
      send(packet);
    end
    drain();

    // Two-beat datagrams at offset 40 need three W beats each, and rx_tready must throttle them.
    set_ideal_behaviour(12);
    source_hold = 1'b1;
    for (int i = 0; i < 120; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], i % 4 == 3, 1'b0, i % 4 == 3 ? 52 : 76);
      post_for(packet, 0, 40);
      send(packet);
    end
    for (int i = 0; i < 30; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], chance(50), chance(30), between(64, 2000));
      post_for(packet, 0, 40);
      send(packet);
    end
    throttle_cycles = 0;
    source_hold = 1'b0;
    drain();
    throttled = throttle_cycles;
    $display("offset 40 stream: rx_tready low in %0d cycles with a beat offered", throttled);
    if (throttled == 0) begin
      fail("offset 40 stream of two-beat datagrams was never throttled");
    end

    // immediate data
    for (int i = 0; i < 24; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], i % 2 == 1, 1'b1, i < 12 ? between(0, 64) : between(65, 3000));
      post_for(packet, between(0, 8), (i * 13) % 64);
      send(packet);
    end
    drain();
    check_counters();
  endtask

  // DROPS, LENGTH ERRORS AND REGISTERS
  task automatic check_registers();
    logic [31:0] value;
    expect_register(REG_ID, BLOCK_ID);
    expect_register(REG_ID | 16'h3, BLOCK_ID);
    expect_register(REG_CONFIG, {16'd64, 8'd64, 8'(NUM_CQ)});
    for (int i = 0; i < PKEY_ENTRIES; i++) begin
      expect_register(REG_PKEY + 16'(4 * i), {16'h0, pkeys[i]});
    end
    value = $urandom;
    write_register(REG_CONTEXT_LOW, value);
    expect_register(REG_CONTEXT_LOW, value);
    write_register(REG_CONTEXT_HIGH, ~value);
    expect_register(REG_CONTEXT_HIGH, ~value);
    expect_register(REG_CONTEXT_WRITE, 32'h0);
    write_register(16'h0200, 32'hdead_beef);
    expect_register(16'h0200, 32'h0);
    expect_register(16'h00a8, 32'h0);
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, BLOCK_ID);
    write_register(REG_CONFIG, 32'hffff_ffff);
    expect_register(REG_CONFIG, {16'd64, 8'd64, 8'(NUM_CQ)});
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      write_register(REG_COUNTERS + 16'(4 * i), $urandom);
    end
    check_counters();
  endtask

  task automatic run_drops();
    rxd_packet packet;
    int pair;
    int starved;
    int needed;
    drop_t reasons[$] = '{DROP_HEADER, DROP_QPN, DROP_STATE, DROP_PKEY, DROP_QKEY};
    setup(6, 3, 3);
    add_blocked_pairs();
    set_ideal_behaviour(8);
    check_registers();

    // every drop reason between good datagrams
    for (int round = 0; round < 8; round++) begin
      foreach (reasons[i]) begin
        send(drop_packet(reasons[i]));
        packet = random_datagram(10, 0, 0);
        send(packet);
      end
    end
    for (int i = 0; i < 8; i++) begin
      packet = datagram(ready_pairs[0], 1'b0, 1'b0, 4);
      packet.dest_qp = 24'(unused_qpn());
      packet.build();
      send(packet);
    end
    drain();

    // buffers too short
    pair = ready_pairs[1];
    for (int i = 0; i < 20; i++) begin
      packet = datagram(pair, i % 2 == 1, i % 3 == 0, between(0, 700));
      needed = needed_bytes(packet);
      post_for(packet, -between(1, needed), between(0, 63));
      send(packet);
    end
    for (int i = 0; i < 12; i++) begin
      packet = datagram(pair, i % 2 == 1, i % 3 == 0, between(0, 700));
      post_for(packet, i % 2 == 0 ? 0 : -1, between(0, 63));
      send(packet);
    end
    for (int i = 0; i < 10; i++) begin
      send(random_datagram(0, 0, 0));
    end
    drain();

    // SRQ without descriptors
    starved = add_pair(free_srq(), cq_list[0], 2'd1);
    load_pair(starved);
    for (int i = 0; i < 3; i++) begin
      send(datagram(starved, i == 1, 1'b0, 32));
    end
    drain();
    for (int i = 0; i < 2; i++) begin
      packet = datagram(starved, 1'b0, 1'b0, 100);
      post_for(packet, 0, 0);
      send(packet);
    end
    drain();
    send(datagram(starved, 1'b1, 1'b1, 100));
    drain();
    check_counters();
  endtask

  // INVALID P_KEY
  // A P_Key whose low 15 bits are all 0 matches no P_Key, in the packet or in the table. PKEY_0 keeps its
  // reset value unless an earlier run of the join wrote it. The outcome is read at the pins and at the
  // counter as well as through the model.
  task automatic run_pkey_invalid();
    rxd_packet packet;
    rxd_packet spoiled[$];
    int pair_a;
    int pair_b;
    int pair_c;
    int srq;
    int bursts;
    int beats;
    int taken;
    logic [31:0] value;
    logic [31:0] drops;
    logic [15:0] packet_keys[3] = '{16'h8000, 16'h0000, 16'h8000};
    srq_list.delete();
    cq_list.delete();
    cq_list.push_back(int'($urandom % NUM_CQ));
    srq = empty_srq();
    for (int i = 0; i < PKEY_ENTRIES; i++) begin
      pkeys[i] = {i % 2 == 0, 15'($urandom)};
    end
    pkeys[0] = 16'h0000;
    pkeys[1] = 16'h8000;
    pkeys[2] = {1'b1, 15'(between(1, 32767))};
    read_register(REG_PKEY, value);
    if (value !== 32'h0) begin
      write_pkey(0, 16'h0000);
    end
    for (int i = 1; i < PKEY_ENTRIES; i++) begin
      write_pkey(i, pkeys[i]);
    end
    pair_a = add_pair(srq, cq_list[0], 2'd1);
    pair_b = add_pair(srq, cq_list[0], 2'd1);
    pair_c = add_pair(srq, cq_list[0], 2'd1);
    pairs[pair_a].pkey_index = 0;
    pairs[pair_b].pkey_index = 1;
    pairs[pair_c].pkey_index = 2;
    load_pair(pair_a);
    load_pair(pair_b);
    load_pair(pair_c);
    ready_pairs.push_back(pair_c);
    set_ideal_behaviour(8);

    // The SRQ holds a descriptor for each spoiled datagram, and the warm-up leaves them there.
    packet = datagram(pair_c, 1'b0, 1'b0, 8);
    post_for(packet, 64, 0);
    foreach (packet_keys[i]) begin
      spoiled.push_back(datagram(i == 0 ? pair_a : pair_b, 1'b0, 1'b0, between(0, 12)));
      spoiled[i].pkey = packet_keys[i];
      spoiled[i].build();
      post_for(spoiled[i], 64, 0);
    end
    send(packet);
    drain();

    read_register(REG_COUNTERS + 16'(4 * DROP_PKEY), drops);
    bursts = host_bursts.size();
    beats = board.writes_checked;
    taken = completions_per_port[0] + completions_per_port[1];
    foreach (spoiled[i]) begin
      send(spoiled[i]);
    end
    drain();
    read_register(REG_COUNTERS + 16'(4 * DROP_PKEY), value);
    $display("invalid P_Key: DROP_PKEY moved by %0d, %0d AW and %0d W beats, %0d completions", value - drops,
             host_bursts.size() - bursts, board.writes_checked - beats,
             completions_per_port[0] + completions_per_port[1] - taken);
    if (value - drops != 32'd3) begin
      fail($sformatf("DROP_PKEY moved by %0d for three datagrams with an invalid P_Key, expected 3", value - drops));
    end
    if (host_bursts.size() != bursts || board.writes_checked != beats) begin
      fail($sformatf("%0d AW and %0d W beats for datagrams with an invalid P_Key", host_bursts.size() - bursts,
                     board.writes_checked - beats));
    end
    if (completions_per_port[0] + completions_per_port[1] != taken) begin
      fail($sformatf("%0d completions for datagrams with an invalid P_Key",
                     completions_per_port[0] + completions_per_port[1] - taken));
    end

    // the descriptors left by the drops go to the next datagrams
    for (int i = 0; i < 3; i++) begin
      send(datagram(pair_c, 1'b0, 1'b0, between(0, 12)));
    end
    drain();
    check_counters();
  endtask

  // DESCRIPTOR FETCH
  // Held completions back the datagrams up to the SRQ stage, and the last one waits there for an empty
  // SRQ. The completion ports and the empty answer are then released at a range of offsets. Twenty queue
  // places, the two completion port registers and the stages between them hold about 22 to 26
  // datagrams, so at one depth and offset the answer lands in the cycle the datagram ahead is handed on.
  task automatic handoff_sweep();
    rxd_packet packet;
    int starved;
    int srq;
    int earlier;
    int waited;
    set_ideal_behaviour(8);
    starved = add_pair(free_srq(), pairs[ready_pairs[0]].cqn, 2'd1);
    load_pair(starved);
    srq = pairs[starved].srq;
    for (int ahead = 22; ahead <= 26; ahead++) begin
      for (int answer = 0; answer < 16; answer++) begin
        cq_ready_percent[0] = 0;
        cq_ready_percent[1] = 0;
        fetch_held_srq = srq;
        earlier = requests_per_srq[srq];
        for (int i = 0; i < ahead; i++) begin
          packet = datagram(ready_pairs[i % ready_pairs.size()], 1'b0, 1'b0, between(0, 12));
          post_for(packet, 8, 0);
          send(packet);
        end
        send(datagram(starved, 1'b0, 1'b0, 8));
        waited = 0;
        while (requests_per_srq[srq] == earlier) begin
          @(posedge clk);
          if (++waited > 4000) begin
            fail($sformatf("no fetch request for SRQ %0d behind %0d held datagrams", srq, ahead));
            break;
          end
        end
        wait_cycles(40);
        for (int step = 0; step < 16; step++) begin
          if (step == 4) begin
            cq_ready_percent[0] = 100;
            cq_ready_percent[1] = 100;
          end
          if (step == answer) begin
            fetch_held_srq = -1;
          end
          @(posedge clk);
        end
        drain();
      end
    end
  endtask

  // A datagram for an empty SRQ waits as the back entry behind a job that the completion ports hold,
  // and its descriptor is delivered before that job leaves.
  task automatic held_job_refill();
    rxd_packet packet;
    int starved;
    int srq;
    int earlier;
    int waited;
    set_ideal_behaviour(8);
    starved = add_pair(free_srq(), pairs[ready_pairs[0]].cqn, 2'd1);
    load_pair(starved);
    srq = pairs[starved].srq;
    for (int ahead = 22; ahead <= 26; ahead++) begin
      cq_ready_percent[0] = 0;
      cq_ready_percent[1] = 0;
      fetch_held_srq = srq;
      earlier = requests_per_srq[srq];
      for (int i = 0; i < ahead; i++) begin
        packet = datagram(ready_pairs[i % ready_pairs.size()], 1'b0, 1'b0, between(0, 12));
        post_for(packet, 8, 0);
        send(packet);
      end
      packet = datagram(starved, 1'b0, 1'b0, 8);
      post_for(packet, 8, 0);
      send(packet);
      waited = 0;
      while (requests_per_srq[srq] == earlier) begin
        @(posedge clk);
        if (++waited > 4000) begin
          fail($sformatf("no fetch request for SRQ %0d behind %0d held datagrams", srq, ahead));
          break;
        end
      end
      wait_cycles(40);
      fetch_held_srq = -1;
      wait_cycles(60);
      cq_ready_percent[0] = 100;
      cq_ready_percent[1] = 100;
      drain();
    end
  endtask

  // A datagram for an empty SRQ whose answer is held stops the datagrams behind it, and the second of
  // them waits with its context already read. Contexts of eight other QPs are then written, and the
  // waiting datagram must still be checked against its own. Four pairs on consecutive QPNs take turns
  // as the waiting one.
  task automatic held_lookup_writes();
    rxd_packet packet;
    int starved;
    int srq;
    int base;
    int earlier;
    int waited;
    int neighbours[$];
    bit clash;
    set_ideal_behaviour(8);
    starved = add_pair(free_srq(), pairs[ready_pairs[0]].cqn, 2'd1);
    load_pair(starved);
    srq = pairs[starved].srq;

    do begin
      base = between(0, NUM_QP - 12);
      clash = 1'b0;
      for (int q = base; q < base + 12; q++) begin
        clash |= pair_of_qpn.exists(q);
      end
    end while (clash);
    for (int i = 0; i < 4; i++) begin
      neighbours.push_back(add_pair(srq_list[i % 4], cq_list[i % 3], 2'd1, base + i));
      load_pair(neighbours[i]);
    end

    foreach (neighbours[i]) begin
      fetch_held_srq = srq;
      earlier = requests_per_srq[srq];
      send(datagram(starved, 1'b0, 1'b0, 8));
      packet = datagram(ready_pairs[0], 1'b0, 1'b0, 20);
      post_for(packet, 8, 0);
      send(packet);
      packet = datagram(neighbours[i], i % 2 == 1, 1'b0, 20);
      post_for(packet, 8, 0);
      send(packet);
      waited = 0;
      while (requests_per_srq[srq] == earlier) begin
        @(posedge clk);
        if (++waited > 4000) begin
          fail($sformatf("no fetch request for SRQ %0d with a lookup waiting", srq));
          break;
        end
      end
      wait_cycles(40);
      for (int q = base + 4; q < base + 12; q++) begin
        write_context(q, context_word($urandom, 4'($urandom % LAST_PKEY), 6'(srq_list[0]), 7'(cq_list[0]), 2'd1));
      end
      fetch_held_srq = -1;
      drain();
    end
  endtask

  // Every SRQ in turn starts full and takes eight four-beat datagrams back to back. Both refills are
  // requested while the first answer waits 24 cycles, so that answer ends with the younger request
  // outstanding, and the response stream stays idle for about 12 cycles before the younger answer.
  task automatic younger_request_sweep();
    int sweep[$];
    int places;
    int waited;
    @(posedge clk);
    assert_core_reset();
    wait_cycles(8);
    for (int s = 0; s < NUM_SRQ; s++) begin
      repeat (2 * SRQ_SLOTS) begin
        post(s, GRH_BYTES + 200, 8, 0, 0);
      end
      sweep.push_back(add_pair(s, cq_list[s % cq_list.size()], 2'd1));
    end
    release_core_reset();
    wait_ready();
    wait_cycles(20);
    set_ideal_behaviour(8);
    readies_low = 1'b0;
    for (int i = 0; i < PKEY_ENTRIES; i++) begin
      write_pkey(i, pkeys[i]);
    end
    drain();

    fetch_latency_min = 24;
    fetch_latency_max = 24;
    foreach (sweep[s]) begin
      load_pair(sweep[s]);
      repeat (SRQ_SLOTS) begin
        send(datagram(sweep[s], 1'b0, 1'b0, 200));
      end
      waited = 0;
      while (outstanding_requests(s, places) < 2) begin
        @(posedge clk);
        if (++waited > 400) begin
          fail($sformatf("SRQ %0d never had two fetch requests outstanding", s));
          break;
        end
      end
      while (outstanding_requests(s, places) > 0) begin
        @(posedge clk);
        if (++waited > 800) begin
          fail($sformatf("fetch requests for SRQ %0d still open", s));
          break;
        end
      end
    end
    drain();
    check_counters();
  endtask

  task automatic run_srq();
    rxd_packet packet;
    rxd_packet planned[$];
    int starved;
    int pair;
    int earlier;
    int srq;
    setup(8, 4, 3);
    set_ideal_behaviour(8);
    fetch_latency_min = 8;
    fetch_latency_max = 40;
    fetch_partial = 1'b1;
    fetch_interleave = 1'b1;
    fetch_gap_percent = 30;
    fetch_ready_percent = 60;

    // three descriptors for six datagrams
    pair = ready_pairs[0];
    srq = pairs[pair].srq;
    earlier = empty_answers[srq];
    for (int i = 0; i < 6; i++) begin
      packet = datagram(pair, i % 2 == 1, 1'b0, between(0, 300));
      if (i < 3) begin
        post_for(packet, 32, between(0, 63));
      end
      send(packet);
      packet = datagram(ready_pairs[1], 1'b1, 1'b0, between(0, 300));
      post_for(packet, 32, 0);
      send(packet);
    end
    drain();
    if (empty_answers[srq] - earlier < 3) begin
      fail($sformatf("three datagrams dropped for SRQ %0d with only %0d empty answers", srq, empty_answers[srq] - earlier));
    end

    // no fetch without a datagram
    earlier = requests_per_srq[srq];
    wait_cycles(300);
    if (requests_per_srq[srq] != earlier) begin
      fail($sformatf("SRQ %0d fetched again with no datagram after an empty answer", srq));
    end

    // refill
    for (int i = 0; i < 12; i++) begin
      packet = datagram(pair, 1'b0, chance(50), between(0, 300));
      post_for(packet, 32, between(0, 63));
      send(packet);
    end
    drain();

    // empty SRQs with traffic right behind
    for (int round = 0; round < 4; round++) begin
      fetch_latency_max = round < 2 ? 3 : 40;
      fetch_interleave = round % 2 == 1;
      pair = ready_pairs[2 + round];
      for (int i = 0; i < 4; i++) begin
        packet = datagram(pair, 1'b0, 1'b0, between(0, 12));
        if (i == 0) begin
          post_for(packet, 8, 0);
        end
        send(packet);
        packet = datagram(ready_pairs[(3 + round) % ready_pairs.size()], 1'b0, 1'b0, between(0, 12));
        post_for(packet, 8, 0);
        send(packet);
        if (i % 2 == 1) begin
          send(drop_packet(DROP_QKEY));
        end
      end
      drain();
    end
    fetch_latency_max = 40;
    fetch_interleave = 1'b1;

    // no-buffer drops while the host is slow
    starved = add_pair(free_srq(), pairs[ready_pairs[0]].cqn, 2'd1);
    load_pair(starved);
    aw_ready_percent = 60;
    fetch_latency_max = 2;
    for (int i = 0; i < 640; i++) begin
      if (i % 32 == 0) begin
        w_ready_percent = between(10, 60);
      end
      if (i % 2 == 1 || chance(20)) begin
        send(datagram(starved, chance(50), 1'b0, between(0, 12)));
      end else begin
        packet = datagram(ready_pairs[$urandom % ready_pairs.size()], chance(50), 1'b0, between(0, 1500));
        post_for(packet, 8, between(0, 63));
        send(packet);
      end
    end
    drain();
    set_ideal_behaviour(8);
    fetch_latency_min = 8;
    fetch_latency_max = 40;
    fetch_partial = 1'b1;
    fetch_interleave = 1'b1;
    fetch_gap_percent = 30;
    fetch_ready_percent = 60;

    set_ideal_behaviour(8);
    fetch_partial = 1'b1;
    fetch_interleave = 1'b1;
    fetch_gap_percent = 30;
    fetch_ready_percent = 60;
    fetch_latency_min = 8;
    fetch_latency_max = 40;

    // runs of back-to-back datagrams to one SRQ under slow fetches
    for (int i = 0; i < 200; i++) begin
      pair = ready_pairs[(i / 20) % ready_pairs.size()];
      packet = datagram(pair, chance(50), chance(30), chance(70) ? between(0, 12) : between(13, 800));
      post_for(packet, between(0, 64), between(0, 63));
      send(packet);
    end
    drain();
    check_counters();

    // empty answer as the datagram ahead is handed on
    handoff_sweep();

    // descriptor for a waiting datagram that is not yet the front entry
    held_job_refill();

    // context writes to other QPs while a lookup waits
    held_lookup_writes();

    // Core reset with every ready low. Descriptors posted before the release arrive with the first fetches.
    @(posedge clk);
    assert_core_reset();
    wait_cycles(8);
    for (int i = 0; i < 40; i++) begin
      pair = ready_pairs[i % 2];
      packet = datagram(pair, chance(50), 1'b0, between(0, 400));
      post_for(packet, 16, between(0, 63));
      planned.push_back(packet);
    end
    release_core_reset();
    wait_ready();
    wait_cycles(40);
    set_ideal_behaviour(8);
    readies_low = 1'b0;
    wait_cycles(200);
    if (fetch_requests < NUM_SRQ) begin
      fail($sformatf("%0d fetch requests after reset, expected one for each of the 64 SRQs", fetch_requests));
    end
    if (store.delivered[pairs[ready_pairs[0]].srq] == 0) begin
      fail("no descriptor delivered by the first fetch after reset");
    end
    load_tables();
    foreach (planned[i]) begin
      send(planned[i]);
    end
    drain();
    check_counters();

    // answer ends with a younger request outstanding
    younger_request_sweep();
  endtask

  // B RESPONSES
  task automatic split_write(bit ipv6, logic [1:0] first, logic [1:0] second);
    rxd_packet packet;
    packet = datagram(ready_pairs[0], ipv6, 1'b0, 1000);
    packet.responses.push_back(first);
    packet.responses.push_back(second);
    post_across_page(packet, 0, 64);
    send(packet);
  endtask

  task automatic run_errors();
    rxd_packet packet;
    setup(6, 3, 3);
    set_ideal_behaviour(6);
    b_latency_min = 1;
    b_latency_max = 24;

    // split write with errors
    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
      split_write(ipv6 != 0, RESP_SLVERR, RESP_OKAY);
      split_write(ipv6 != 0, RESP_OKAY, RESP_SLVERR);
      split_write(ipv6 != 0, RESP_OKAY, RESP_DECERR);
      split_write(ipv6 != 0, RESP_DECERR, RESP_SLVERR);
      split_write(ipv6 != 0, RESP_SLVERR, RESP_DECERR);
      split_write(ipv6 != 0, RESP_EXOKAY, RESP_EXOKAY);
      split_write(ipv6 != 0, RESP_EXOKAY, RESP_SLVERR);
    end
    drain();

    // random errors
    for (int i = 0; i < 150; i++) begin
      send(random_datagram(30, 3, 25));
    end
    drain();

    // Completions are held so that failed writes finish at every place of a filling queue, and the last
    // datagrams get their B responses while the queue is full.
    set_ideal_behaviour(6);
    cq_ready_percent[0] = 0;
    cq_ready_percent[1] = 0;
    for (int i = 0; i < 26; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], i % 2 == 1, i % 5 == 2, between(0, 12));
      packet.responses.push_back(i % 3 == 0 ? RESP_DECERR : RESP_SLVERR);
      post_for(packet, 0, 0);
      send(packet);
    end
    wait_cycles(400);
    cq_ready_percent[0] = 100;
    cq_ready_percent[1] = 100;
    drain();
    check_counters();

    // B latency beyond 32 cycles
    for (int latency = 32; latency <= 64; latency += 32) begin
      set_ideal_behaviour(latency);
      source_hold = 1'b1;
      for (int i = 0; i < 200; i++) begin
        packet = datagram(ready_pairs[i % ready_pairs.size()], 1'b0, 1'b0, between(0, 12));
        random_responses(packet, 5);
        post_for(packet, 0, 0);
        send(packet);
      end
      throttle_cycles = 0;
      source_hold = 1'b0;
      drain();
      $display("B latency %0d: rx_tready low in %0d cycles with a beat offered", latency, throttle_cycles);
    end
    check_counters();
  endtask

  // COMPLETION PORTS
  task automatic run_completions();
    rxd_packet packet;
    int pair_a;
    int pair_b;
    int earlier[2];
    int waited;
    setup(6, 3, 3);
    set_ideal_behaviour(4);
    pair_a = ready_pairs[0];
    pair_b = add_pair(pairs[pair_a].srq, pairs[pair_a].cqn, 2'd1);
    load_pair(pair_b);

    // completion pairs
    for (int round = 0; round < 12; round++) begin
      cq_ready_percent[0] = 0;
      cq_ready_percent[1] = 0;
      for (int i = 0; i < (round < 3 ? 10 + 4 * round : between(18, 22)); i++) begin
        packet = datagram(i % 3 == 2 && round > 0 ? ready_pairs[1 + round % 4] : (i % 2 == 0 ? pair_a : pair_b),
                          i % 4 == 3, i % 5 == 1, between(0, 100));
        random_responses(packet, round < 3 ? 10 * round : 50);
        if (round >= 3 && i % 3 == 1) begin
          post_for(packet, -1, 0);
        end else if (round >= 2 && i % 4 == 0) begin
          post_across_page(packet, 8, 20);
        end else begin
          post_for(packet, 8, between(0, 63));
        end
        send(packet);
      end
      waited = 0;
      while ((!(source_queue.size() == 0 && !source_busy && board.lines.size() == 0 &&
                response_queue.size() == 0) || waited < 40) && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      cq_ready_percent[0] = 100;
      cq_ready_percent[1] = 100;
      drain();
    end
    $display("completion pairs seen: %0d", completion_pairs);
    if (completion_pairs == 0) begin
      fail("no cycle with CQ indices n and n+1 accepted on ports 0 and 1");
    end

    // one port never ready
    for (int port = 0; port < 2; port++) begin
      earlier[0] = completions_per_port[0];
      earlier[1] = completions_per_port[1];
      cq_ready_percent[port] = 0;
      cq_ready_percent[1 - port] = 100;
      for (int i = 0; i < 30; i++) begin
        packet = datagram(ready_pairs[i % ready_pairs.size()], 1'b0, 1'b0, between(0, 12));
        post_for(packet, 0, 0);
        send(packet);
      end
      wait_cycles(400);
      cq_ready_percent[port] = 100;
      drain();
      if (completions_per_port[1 - port] - earlier[1 - port] < 28) begin
        fail($sformatf("port %0d took only %0d of 30 completions while port %0d was not ready", 1 - port,
                       completions_per_port[1 - port] - earlier[1 - port], port));
      end
    end

    // one CQ, random readies
    cq_ready_percent[0] = 40;
    cq_ready_percent[1] = 60;
    for (int i = 0; i < 300; i++) begin
      packet = datagram(i % 7 == 0 ? ready_pairs[1 + i % 5] : pair_a, chance(30), chance(40), between(0, 40));
      post_for(packet, 4, 0);
      send(packet);
    end
    drain();
    $display("completions on port 0: %0d, port 1: %0d, pairs %0d", completions_per_port[0], completions_per_port[1],
             completion_pairs);
    check_counters();
  endtask

  // COMPLETION ORDER
  // Edges count from the one that accepts the first header. A completion shown at the sample of edge
  // e was presented after edge e - 1.
  task automatic run_order_held();
    rxd_packet packet;
    rxd_packet held[$];
    int pair;
    int waited;
    longint first_header;
    longint opened;
    longint shown[4];
    int port[4];
    setup(2, 2, 2);
    set_ideal_behaviour(1);
    pair = add_pair(empty_srq(), cq_list[0], 2'd1);
    load_pair(pair);

    // the warm-up fetch brings the four descriptors in
    packet = datagram(pair, 1'b0, 1'b0, 8);
    post_for(packet, 64, 0);
    for (int i = 0; i < 4; i++) begin
      held.push_back(datagram(pair, 1'b0, 1'b0, between(0, 12)));
      post_for(held[i], 64, 0);
    end
    send(packet);
    drain();

    @(negedge clk);
    cq_ready_percent[0] = 0;
    cq_ready_percent[1] = 0;
    wait_cycles(4);
    foreach (held[i]) begin
      send(held[i]);
    end
    waited = 0;
    while (held[0].id < 0) begin
      @(posedge clk);
      if (++waited > 1000) begin
        fail("the first of four held datagrams was not accepted");
        finish_run();
      end
    end
    first_header = board.progress[held[0].id].header_cycle;
    opened = first_header + 300;

    // The ready set at an edge is seen at the next one, so both rise at edge 299 to take at edge 300.
    while (cycle < opened - 1) begin
      @(negedge clk);
    end
    cq_ready_percent[0] = 100;
    cq_ready_percent[1] = 100;
    drain();

    foreach (held[i]) begin
      port[i] = shown_port.exists(held[i].id) ? shown_port[held[i].id] : -1;
      shown[i] = shown_edge.exists(held[i].id) ? shown_edge[held[i].id] - first_header - 1 : -1;
      $display("held ports: D%0d (datagram %0d) header at edge %0d, presented on port %0d after edge %0d", i, held[i].id,
               board.progress[held[i].id].header_cycle - first_header, port[i], shown[i]);
      if (port[i] < 0) begin
        fail($sformatf("D%0d (datagram %0d) was never presented", i, held[i].id));
      end
    end
    if (port[0] != 0 || shown[0] >= 300) begin
      fail($sformatf("D0 presented on port %0d after edge %0d, expected on port 0 before the ports opened at edge 300",
                     port[0], shown[0]));
    end
    if (port[1] != 1 || shown[1] >= 300) begin
      fail($sformatf("D1 presented on port %0d after edge %0d, expected on port 1 beside D0 before edge 300", port[1],
                     shown[1]));
    end
    for (int i = 2; i < 4; i++) begin
      if (shown[i] < 300) begin
        fail($sformatf("D%0d presented on port %0d after edge %0d, while both ports held older completions", i, port[i],
                       shown[i]));
      end
    end
    if (shown[3] < shown[2] || (shown[3] == shown[2] && port[2] != 0)) begin
      fail($sformatf("D3 presented on port %0d after edge %0d, ahead of D2 on port %0d after edge %0d", port[3],
                     shown[3], port[2], shown[2]));
    end
    check_counters();
  endtask

  // Port 0 takes every completion at once and port 1 takes one only now and then. Short buffers complete
  // in their turn right behind writes, so completions leave in pairs and port 1 is often left holding one.
  task automatic run_order_port1();
    rxd_packet packet;
    int earlier[2];
    int late;
    int passes;
    int needed;
    bit immediate;
    setup(6, 3, 3);
    set_ideal_behaviour(8);
    b_latency_min = 1;
    b_latency_max = 24;
    warm_up();

    earlier[0] = completions_per_port[0];
    earlier[1] = completions_per_port[1];
    late = board.late_completions;
    passes = passes_by_stall;
    @(negedge clk);
    cq_sparse[1] = 1'b1;
    for (int i = 0; i < 1200; i++) begin
      immediate = chance(20);
      packet = datagram(ready_pairs[$urandom % ready_pairs.size()], 1'b0, immediate, between(0, immediate ? 8 : 12));
      needed = needed_bytes(packet);
      if (chance(25)) begin
        post_for(packet, -between(1, needed), 0);
      end else begin
        post_for(packet, between(0, 64), 0);
      end
      send(packet);
    end
    drain();
    cq_sparse[1] = 1'b0;

    $display("port 1 ready one or two cycles in 100 to 300: port 0 took %0d and port 1 %0d completions",
             completions_per_port[0] - earlier[0], completions_per_port[1] - earlier[1]);
    $display("%0d new on port 0 while port 1 held one, %0d presented late, the worst behind %0d younger ones",
             passes_by_stall - passes, board.late_completions - late, board.worst_overtaken);
    if (board.late_completions != late) begin
      fail($sformatf("%0d completions waited unseen while younger ones were presented, the worst behind %0d",
                     board.late_completions - late, board.worst_overtaken));
    end
    if (completions_per_port[1] - earlier[1] < 5 || passes_by_stall - passes < 100) begin
      fail("port 1 was seldom left holding a completion while port 0 took others");
    end
    check_counters();
  endtask

  // EVERY SRQ AND CQ
  task automatic run_queues();
    rxd_packet packet;
    int order[$];
    int count;
    count = NUM_CQ > NUM_SRQ ? NUM_CQ : NUM_SRQ;
    setup(count, NUM_SRQ, NUM_CQ);
    set_random_behaviour(70);

    // ten descriptors for twelve datagrams on every SRQ
    for (int round = 0; round < 12; round++) begin
      order.delete();
      foreach (ready_pairs[i]) begin
        order.push_back(ready_pairs[i]);
      end
      order.shuffle();
      foreach (order[i]) begin
        packet = datagram(order[i], chance(30), chance(20), chance(80) ? between(0, 12) : between(13, 300));
        random_responses(packet, 10);
        if (round < 10) begin
          post_for(packet, between(0, 32), between(0, 63));
        end
        send(packet);
      end
    end
    drain();
    check_counters();

    // every CQ index starts again at 0 after a reset with readies low
    @(posedge clk);
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    readies_low = 1'b1;
    wait_ready();
    wait_cycles(20);
    readies_low = 1'b0;
    load_tables();
    for (int round = 0; round < 2; round++) begin
      foreach (ready_pairs[i]) begin
        packet = datagram(ready_pairs[i], 1'b0, 1'b0, between(0, 12));
        post_for(packet, 8, 0);
        send(packet);
      end
    end
    drain();
    check_counters();
  endtask

  // RANDOM TRAFFIC
  task automatic staging_gaps();
    rxd_packet packet;
    set_ideal_behaviour(8);

    // gap after the header beat
    for (int i = 0; i < 4; i++) begin
      packet = datagram(ready_pairs[i], i % 2 == 1, i == 3, i < 2 ? between(200, 1500) : between(20, 60));
      packet.gap_after_header = 10;
      post_for(packet, 8, 0);
      send(packet);
      drain();
    end

    // gaps around a host stall
    aw_ready_percent = 0;
    w_ready_percent = 0;
    for (int i = 0; i < 10; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], i % 2 == 0, 1'b0, between(30, 900));
      packet.gap_after_header = i % 3 == 0 ? 10 : 0;
      post_for(packet, 8, between(0, 63));
      send(packet);
    end
    for (int i = 0; i < 12; i++) begin
      packet = datagram(ready_pairs[i % ready_pairs.size()], i % 2 == 1, 1'b0, between(2000, MAX_PAYLOAD));
      post_for(packet, 8, between(0, 63));
      send(packet);
    end
    wait_cycles(700);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    for (int i = 0; i < 3; i++) begin
      packet = datagram(ready_pairs[i], i != 1, 1'b0, between(100, 600));
      packet.gap_after_header = 10;
      post_for(packet, 8, 0);
      send(packet);
    end
    drain();
  endtask

  task automatic random_phase(int count, int low);
    drop_t reason;
    set_random_behaviour(low);
    for (int i = 0; i < count; i++) begin
      if (chance(12)) begin
        reason = drop_t'(between(1, 5));
        send(drop_packet(reason));
      end else begin
        send(random_datagram(10, 4, 5));
      end
    end
    drain();
  endtask

  task automatic run_random();
    setup(12, 6, 5);
    add_blocked_pairs();
    staging_gaps();
    random_phase(300, 40);
    random_phase(300, 70);
    random_phase(300, 20);
    check_counters();
  endtask

  // CORE RESET
  task automatic restart_traffic(int count);
    rxd_packet packet;
    readies_low = 1'b1;
    wait_ready();
    wait_cycles(20);
    readies_low = 1'b0;
    load_tables();
    for (int i = 0; i < count; i++) begin
      send(random_datagram(10, 3, 5));
    end
    drain();
    check_counters();
  endtask

  task automatic run_core_reset();
    rxd_packet packet;
    logic [31:0] value;
    int waited;
    setup(8, 4, 3);
    add_blocked_pairs();
    set_random_behaviour(60);

    // mid-packet, mid-burst
    for (int i = 0; i < 200; i++) begin
      send(random_datagram(10, 3, 5));
    end
    waited = 0;
    while (!(model.arrivals > 40 && source_beat > 0 && rx_tvalid && rx_tready && hw_wvalid)) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail("no mid-packet, mid-burst moment found for the core reset");
        break;
      end
    end
    assert_core_reset();
    wait_cycles(12);

    // traffic and access right after release
    send(drop_packet(DROP_HEADER));
    packet = datagram(ready_pairs[0], 1'b0, 1'b0, 20);
    packet.dest_qp = 24'h00_0400 | packet.dest_qp;
    packet.build();
    send(packet);
    send(datagram(ready_pairs[1], 1'b1, 1'b0, 200));
    send(datagram(ready_pairs[2], 1'b0, 1'b1, 10));
    release_core_reset();
    read_register(REG_ID, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID read in the first cycle after core reset returns %h", value));
    end
    restart_traffic(150);

    // reset with completions held
    set_random_behaviour(60);
    fetch_latency_min = 20;
    fetch_latency_max = 60;
    for (int i = 0; i < 100; i++) begin
      send(random_datagram(10, 3, 5));
    end
    wait_cycles(100);
    cq_ready_percent[0] = 0;
    cq_ready_percent[1] = 0;
    waited = 0;
    while (!(board.completions.size() >= 3 && fetch_jobs.size() > 0)) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail("no moment with completions held and a fetch open for the core reset");
        break;
      end
    end
    wait_cycles(400);
    assert_core_reset();
    wait_cycles(5);
    send(datagram(ready_pairs[3], 1'b1, 1'b1, 64));
    release_core_reset();
    read_register(REG_CONFIG, value);
    if (value !== {16'd64, 8'd64, 8'(NUM_CQ)}) begin
      fail($sformatf("CONFIG read in the first cycle after core reset returns %h", value));
    end
    set_random_behaviour(60);
    restart_traffic(80);
  endtask

  // REGISTER PORT RESET
  task automatic assert_register_reset();
    @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
  endtask

  task automatic run_register_reset();
    logic [31:0] value;
    logic [31:0] unused;
    logic [15:0] old_pkey;
    logic [15:0] new_pkey;
    logic [63:0] word;
    int fresh;
    bit done;
    setup(8, 4, 3);
    set_random_behaviour(50);
    for (int i = 0; i < 250; i++) begin
      send(random_datagram(10, 3, 5));
    end
    wait_cycles(300);

    // abandoned P_Key write
    old_pkey = pkeys[LAST_PKEY];
    new_pkey = ~old_pkey;
    fork
      register_access(1'b1, REG_PKEY + 16'(4 * LAST_PKEY), {16'h0, new_pkey}, unused, done);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #1.1;
        reg_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    read_register(REG_PKEY + 16'(4 * LAST_PKEY), value);
    if (value !== {16'h0, old_pkey} && value !== {16'h0, new_pkey}) begin
      fail($sformatf("P_Key entry written across a register reset reads %h, neither %h nor %h", value, old_pkey,
                     new_pkey));
    end
    if (done) begin
      $display("P_Key write completed before the register reset");
    end else if (value === {16'h0, new_pkey}) begin
      $display("P_Key write abandoned by the register reset was applied");
    end else begin
      $display("P_Key write abandoned by the register reset was not applied");
    end
    model.pkey_table[LAST_PKEY] = value[15:0];
    pkeys[LAST_PKEY] = value[15:0];

    // abandoned context write
    fresh = add_pair(srq_list[1], cq_list[1], 2'd1);
    word = pair_word(fresh);
    fork
      begin
        write_register(REG_CONTEXT_LOW, word[31:0]);
        write_register(REG_CONTEXT_HIGH, word[63:32]);
        register_access(1'b1, REG_CONTEXT_WRITE, 32'(pairs[fresh].qpn), unused, done);
      end
      begin
        while (!(reg_req && reg_addr == REG_CONTEXT_WRITE)) begin
          @(posedge reg_clk);
        end
        #0.9;
        reg_rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    expect_register(REG_ID, BLOCK_ID);
    load_pair(fresh);
    ready_pairs.push_back(fresh);

    // idle port reset
    assert_register_reset();
    expect_register(REG_CONFIG, {16'd64, 8'd64, 8'(NUM_CQ)});
    for (int i = 0; i < 3; i++) begin
      fresh = add_pair(srq_list[i], cq_list[i], 2'd1);
      load_pair(fresh);
      ready_pairs.push_back(fresh);
    end
    for (int i = 0; i < 100; i++) begin
      send(random_datagram(10, 3, 5));
    end
    drain();
    check_counters();
  endtask

  // TEST SELECTION
  // Runs joined with + share one power-up and keep the block's state, with new tables for each.
  task automatic fresh_tables();
    pairs.delete();
    ready_pairs.delete();
    blocked_pairs.delete();
    pair_of_qpn.delete();
    srq_list.delete();
    cq_list.delete();
    set_ideal_behaviour(12);
    fetch_held_srq = -1;
    source_hold = 1'b0;
    cq_sparse[0] = 1'b0;
    cq_sparse[1] = 1'b0;
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "offsets": run_offsets();
      "drops": run_drops();
      "srq": run_srq();
      "errors": run_errors();
      "completions": run_completions();
      "random": run_random();
      "queues": run_queues();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "order_held": run_order_held();
      "order_port1": run_order_port1();
      "pkey_invalid": run_pkey_invalid();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int watchdog_us;
    string names[$];
    int start;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    store = new();
    model = new(NUM_CQ, store);
    board = new();
    next_free = {16'h00a5, 16'($urandom), 20'($urandom), 12'h000};
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        names.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end

    watchdog_us = 150 * names.size();
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us in test %s", watchdog_us, test);
        $finish;
      end
    join_none

    power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        fresh_tables();
      end
      run_one(names[i]);
    end
    finish_run();
  end

endmodule
