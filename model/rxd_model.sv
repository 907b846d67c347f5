package rxd_model_pkg;

  // SIZES
  localparam int NUM_QP = 1024;
  localparam int NUM_SRQ = 64;
  localparam int SRQ_SLOTS = 8;
  localparam int PKEY_ENTRIES = 16;
  localparam int GRH_BYTES = 40;
  localparam int MAX_PAYLOAD = 4096;

  // OPCODES
  localparam logic [7:0] OP_SEND_ONLY = 8'h64;
  localparam logic [7:0] OP_SEND_ONLY_IMM = 8'h65;

  // COMPLETION STATUS
  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_LENGTH = 8'd1;
  localparam logic [7:0] STATUS_SLVERR = 8'd2;
  localparam logic [7:0] STATUS_DECERR = 8'd3;

  // B RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CONFIG = 16'h004;
  localparam logic [15:0] REG_CONTEXT_LOW = 16'h010;
  localparam logic [15:0] REG_CONTEXT_HIGH = 16'h014;
  localparam logic [15:0] REG_CONTEXT_WRITE = 16'h018;
  localparam logic [15:0] REG_PKEY = 16'h040;
  localparam logic [15:0] REG_COUNTERS = 16'h080;
  localparam logic [31:0] BLOCK_ID = 32'h5258_4401;

  // Each drop reason is also the number of its counter, after RX_DATAGRAMS at 0.
  typedef enum int {
    DROP_NONE = 0,
    DROP_HEADER = 1,
    DROP_QPN = 2,
    DROP_STATE = 3,
    DROP_PKEY = 4,
    DROP_QKEY = 5,
    DROP_NO_BUFFER = 6
  } drop_t;

  localparam int COUNT_RX_DATAGRAMS = 0;
  localparam int COUNT_LENGTH_ERRORS = 7;
  localparam int COUNT_WRITE_ERRORS = 8;
  localparam int COUNT_COMPLETIONS = 9;
  localparam int NUM_COUNTERS = 10;

  function automatic string counter_name(int number);
    case (number)
      0: return "RX_DATAGRAMS";
      1: return "DROP_HEADER";
      2: return "DROP_QPN";
      3: return "DROP_STATE";
      4: return "DROP_PKEY";
      5: return "DROP_QKEY";
      6: return "DROP_NO_BUFFER";
      7: return "LENGTH_ERRORS";
      8: return "WRITE_ERRORS";
      9: return "COMPLETIONS";
      default: return "?";
    endcase
  endfunction

  // WORD LAYOUTS
  function automatic logic [63:0] context_word(logic [31:0] qkey, logic [3:0] pkey_index, logic [5:0] srq,
                                               logic [6:0] cqn, logic [1:0] state);
    logic [63:0] word;
    word = '0;
    word[31:0] = qkey;
    word[38:35] = pkey_index;
    word[44:39] = srq;
    word[51:45] = cqn;
    word[53:52] = state;
    return word;
  endfunction

  function automatic logic [127:0] descriptor_word(logic [63:0] address, logic [31:0] length, logic [15:0] tag,
                                                   logic [15:0] reserved);
    return {reserved, tag, length, address};
  endfunction

  // A key portion of 0 is the invalid P_Key and matches nothing (InfiniBand Architecture Specification,
  // Volume 1, C10-116).
  function automatic bit pkey_match(logic [15:0] packet_pkey, logic [15:0] entry);
    return packet_pkey[14:0] == entry[14:0] && packet_pkey[14:0] != 15'd0 && (packet_pkey[15] || entry[15]);
  endfunction

  // PACKET
  class rxd_packet;
    int id = -1;                               // arrival number, set when the header beat is accepted
    bit ipv6 = 1'b0;
    logic [3:0] version = 4'd4;
    logic [3:0] ihl = 4'd5;
    logic [7:0] opcode = OP_SEND_ONLY;
    logic [1:0] pad = '0;
    logic [15:0] pkey = '0;
    logic [23:0] dest_qp = '0;
    logic [23:0] psn = '0;
    logic [31:0] qkey = '0;
    logic [23:0] source_qp = '0;
    logic [31:0] immediate = '0;
    logic [7:0] message[$];
    logic [1:0] responses[$];                  // host B answer for each burst, OKAY beyond the list
    int gap_after_header = 0;                  // idle source cycles between beat 0 and beat 1
    logic [7:0] bytes[$];

    function bit has_immediate();
      return opcode == OP_SEND_ONLY_IMM;
    endfunction

    function void put(int at, int count, logic [63:0] value);
      for (int i = 0; i < count; i++) begin
        bytes[at + i] = value[8 * (count - 1 - i) +: 8];
      end
    endfunction

    function void build();
      int ip_bytes;
      int ip_payload;
      int udp;
      int bth;
      int deth;
      int data;
      logic [31:0] sum;

      ip_bytes = ipv6 ? 40 : 20;
      ip_payload = 28 + (has_immediate() ? 4 : 0) + message.size() + pad + 4;
      bytes.delete();
      for (int i = 0; i < ip_bytes + ip_payload; i++) begin
        bytes.push_back(8'($urandom));
      end

      // IP header
      if (!ipv6) begin
        bytes[0] = {version, ihl};
        put(2, 2, 64'(ip_bytes + ip_payload));
        put(6, 2, 64'h4000);
        bytes[8] = 8'd64;
        bytes[9] = 8'd17;
        put(10, 2, 64'h0);
        sum = 0;
        for (int i = 0; i < 20; i += 2) begin
          sum += {bytes[i], bytes[i + 1]};
        end
        sum = (sum & 32'hffff) + (sum >> 16);
        sum = (sum & 32'hffff) + (sum >> 16);
        put(10, 2, 64'(~sum[15:0]));
      end else begin
        bytes[0] = {version, bytes[0][3:0]};
        put(4, 2, 64'(ip_payload));
        bytes[6] = 8'd17;
        bytes[7] = 8'd64;
      end

      // UDP, BTH and DETH
      udp = ip_bytes;
      put(udp + 2, 2, 64'd4791);
      put(udp + 4, 2, 64'(ip_payload));
      put(udp + 6, 2, 64'h0);
      bth = udp + 8;
      bytes[bth] = opcode;
      bytes[bth + 1] = {bytes[bth + 1][7:6], pad, 4'h0};
      put(bth + 2, 2, 64'(pkey));
      put(bth + 5, 3, 64'(dest_qp));
      put(bth + 9, 3, 64'(psn));
      deth = bth + 12;
      put(deth, 4, 64'(qkey));
      put(deth + 5, 3, 64'(source_qp));
      data = deth + 8;
      if (has_immediate()) begin
        put(data, 4, 64'(immediate));
        data += 4;
      end

      // payload and pad
      for (int i = 0; i < message.size(); i++) begin
        bytes[data + i] = message[i];
      end
      for (int i = 0; i < pad; i++) begin
        bytes[data + message.size() + i] = 8'h00;
      end
    endfunction

    function int beats();
      return (bytes.size() + 63) / 64;
    endfunction

    function logic [511:0] beat(int number, output logic [63:0] keep, output bit last);
      logic [511:0] data;
      int first;
      first = 64 * number;
      keep = '0;
      for (int i = 0; i < 64; i++) begin
        if (first + i < bytes.size()) begin
          data[8 * i +: 8] = bytes[first + i];
          keep[i] = 1'b1;
        end else begin
          data[8 * i +: 8] = 8'($urandom);
        end
      end
      last = number == beats() - 1;
      return data;
    endfunction
  endclass

  // OUTCOME OF ONE DATAGRAM
  typedef struct {
    logic [63:0] address;
    int beats;
    logic [1:0] response;
    int datagram;
    bit first;
  } rxd_burst_t;

  class rxd_outcome;
    int id;
    drop_t drop;
    bit completes;
    logic [7:0] status;
    int cqn;
    int index;
    int srq;
    bit ipv6;
    logic [255:0] completion;
    logic [63:0] address;
    int message_length;
    logic [7:0] data[$];                       // GRH and message, empty without a write
    rxd_burst_t bursts[$];
  endclass

  // DESCRIPTORS POSTED BY SOFTWARE
  class rxd_descriptor_store;
    logic [127:0] posted[NUM_SRQ][$];
    int delivered[NUM_SRQ];                    // handed to the block by the fetch peer
    int consumed[NUM_SRQ];                     // taken by datagrams in the model

    function void post(int srq, logic [127:0] descriptor);
      posted[srq].push_back(descriptor);
    endfunction

    function int available(int srq);
      return posted[srq].size() - delivered[srq];
    endfunction

    function logic [127:0] next_delivery(int srq);
      return posted[srq][delivered[srq]];
    endfunction

    function bit take(int srq, output logic [127:0] descriptor);
      if (consumed[srq] >= posted[srq].size()) begin
        descriptor = '0;
        return 0;
      end
      descriptor = posted[srq][consumed[srq]];
      consumed[srq]++;
      return 1;
    endfunction

    function int held_estimate(int srq);
      int held;
      held = delivered[srq] - consumed[srq];
      return held < 0 ? 0 : held;
    endfunction

    function void reset();
      for (int s = 0; s < NUM_SRQ; s++) begin
        posted[s].delete();
        delivered[s] = 0;
        consumed[s] = 0;
      end
    endfunction
  endclass

  // REFERENCE MODEL
  class rxd_model;
    int num_cq;
    logic [63:0] contexts[NUM_QP];
    logic [15:0] pkey_table[PKEY_ENTRIES];
    logic [15:0] cq_index[];
    logic [31:0] counters[NUM_COUNTERS];
    int arrivals;
    rxd_descriptor_store store;

    function new(int num_cq, rxd_descriptor_store store);
      this.num_cq = num_cq;
      this.store = store;
      cq_index = new[num_cq];
      arrivals = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int q = 0; q < NUM_QP; q++) begin
        contexts[q] = '0;
      end
      for (int i = 0; i < PKEY_ENTRIES; i++) begin
        pkey_table[i] = '0;
      end
      for (int c = 0; c < num_cq; c++) begin
        cq_index[c] = '0;
      end
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        counters[i] = '0;
      end
      store.reset();
    endfunction

    function logic [63:0] field(rxd_packet packet, int at, int count);
      logic [63:0] value;
      value = '0;
      for (int i = 0; i < count; i++) begin
        value = {value[55:0], packet.bytes[at + i]};
      end
      return value;
    endfunction

    // Receive checks 1 to 5 in their order, without side effects.
    function drop_t check(rxd_packet packet, output int srq);
      logic [3:0] version;
      logic [7:0] opcode;
      int bth;
      logic [23:0] dest_qp;
      logic [63:0] word;

      srq = -1;
      version = packet.bytes[0][7:4];
      if (version != 4 && version != 6) begin
        return DROP_HEADER;
      end
      if (version == 4 && packet.bytes[0][3:0] != 4'd5) begin
        return DROP_HEADER;
      end
      bth = version == 6 ? 48 : 28;
      opcode = packet.bytes[bth];
      if (opcode != OP_SEND_ONLY && opcode != OP_SEND_ONLY_IMM) begin
        return DROP_HEADER;
      end

      dest_qp = 24'(field(packet, bth + 5, 3));
      if (dest_qp >= 24'(NUM_QP)) begin
        return DROP_QPN;
      end

      word = contexts[dest_qp[9:0]];
      if (word[53:52] != 2'd1 || int'(word[51:45]) >= num_cq) begin
        return DROP_STATE;
      end
      if (!pkey_match(16'(field(packet, bth + 2, 2)), pkey_table[word[38:35]])) begin
        return DROP_PKEY;
      end
      if (32'(field(packet, bth + 12, 4)) != word[31:0]) begin
        return DROP_QKEY;
      end
      srq = int'(word[44:39]);
      return DROP_NONE;
    endfunction

    function rxd_outcome predict(rxd_packet packet);
      rxd_outcome outcome;
      int bth;
      int deth;
      int ip_payload;
      int message_start;
      int total;
      bit immediate_valid;
      logic [127:0] descriptor;
      logic [63:0] word;
      logic [255:0] record;
      logic [63:0] start;
      logic [63:0] stop;
      logic [63:0] page_end;
      logic [7:0] status;
      int srq;

      outcome = new();
      outcome.id = arrivals;
      packet.id = arrivals;
      arrivals++;
      counters[COUNT_RX_DATAGRAMS]++;

      // receive checks
      outcome.drop = check(packet, srq);
      outcome.srq = srq;
      if (outcome.drop == DROP_NONE && !store.take(srq, descriptor)) begin
        outcome.drop = DROP_NO_BUFFER;
      end
      if (outcome.drop != DROP_NONE) begin
        counters[outcome.drop]++;
        return outcome;
      end

      // lengths
      outcome.ipv6 = packet.bytes[0][7:4] == 4'd6;
      bth = outcome.ipv6 ? 48 : 28;
      deth = bth + 12;
      immediate_valid = packet.bytes[bth] == OP_SEND_ONLY_IMM;
      ip_payload = outcome.ipv6 ? int'(field(packet, 4, 2)) : int'(field(packet, 2, 2)) - 20;
      outcome.message_length = ip_payload - 28 - (immediate_valid ? 4 : 0) - int'(packet.bytes[bth + 1][5:4]) - 4;
      message_start = deth + 8 + (immediate_valid ? 4 : 0);
      total = GRH_BYTES + outcome.message_length;

      // completion record
      word = contexts[int'(field(packet, bth + 5, 3))];
      outcome.completes = 1;
      outcome.srq = srq;
      outcome.cqn = int'(word[51:45]);
      outcome.address = descriptor[63:0];
      record = '0;
      record[63:0] = descriptor[63:0];
      record[95:64] = 32'(total);
      record[111:96] = descriptor[111:96];
      record[135:112] = 24'(field(packet, deth + 5, 3));
      record[159:136] = 24'(field(packet, bth + 5, 3));
      record[191:160] = immediate_valid ? 32'(field(packet, deth + 8, 4)) : 32'h0;
      record[207:192] = 16'(field(packet, bth + 2, 2));
      record[221:216] = 6'(srq);
      record[222] = immediate_valid;
      record[223] = outcome.ipv6;
      record[247:224] = 24'(field(packet, bth + 9, 3));
      record[255:248] = packet.bytes[bth];

      // buffer too short
      if (descriptor[95:64] < 32'(total)) begin
        status = STATUS_LENGTH;
        counters[COUNT_LENGTH_ERRORS]++;
      end else begin
        // GRH and message
        if (!outcome.ipv6) begin
          for (int i = 0; i < 20; i++) begin
            outcome.data.push_back(8'h00);
          end
          for (int i = 0; i < 20; i++) begin
            outcome.data.push_back(packet.bytes[i]);
          end
        end else begin
          for (int i = 0; i < 40; i++) begin
            outcome.data.push_back(packet.bytes[i]);
          end
        end
        for (int i = 0; i < outcome.message_length; i++) begin
          outcome.data.push_back(packet.bytes[message_start + i]);
        end

        // bursts split at 4 KB boundaries
        start = outcome.address;
        stop = outcome.address + 64'(total);
        while (start < stop) begin
          rxd_burst_t burst;
          page_end = (start | 64'hfff) + 64'd1;
          burst.address = start;
          burst.beats = int'(((page_end < stop ? page_end : stop) - 64'd1) >> 6) - int'(start >> 6) + 1;
          burst.response = outcome.bursts.size() < packet.responses.size() ?
                           packet.responses[outcome.bursts.size()] : RESP_OKAY;
          burst.datagram = outcome.id;
          burst.first = outcome.bursts.size() == 0;
          outcome.bursts.push_back(burst);
          start = page_end < stop ? page_end : stop;
        end

        status = STATUS_OK;
        foreach (outcome.bursts[i]) begin
          if (outcome.bursts[i].response == RESP_DECERR) begin
            status = STATUS_DECERR;
          end else if (outcome.bursts[i].response == RESP_SLVERR && status != STATUS_DECERR) begin
            status = STATUS_SLVERR;
          end
        end
        if (status != STATUS_OK) begin
          counters[COUNT_WRITE_ERRORS]++;
        end
      end

      record[215:208] = status;
      outcome.status = status;
      outcome.completion = record;
      outcome.index = int'(cq_index[outcome.cqn]);
      cq_index[outcome.cqn] = cq_index[outcome.cqn] + 16'd1;
      counters[COUNT_COMPLETIONS]++;
      return outcome;
    endfunction
  endclass

  // SCOREBOARD
  typedef struct {
    logic [511:0] data;
    logic [63:0] mask;
    logic [63:0] written;
  } rxd_line_t;

  typedef struct {
    logic [255:0] data;
    int datagram;
  } rxd_expected_completion_t;

  typedef struct {
    int bursts;
    int responses;
    longint header_cycle;
    longint last_response_cycle;
    longint first_write_cycle;
  } rxd_progress_t;

  class rxd_scoreboard;
    rxd_line_t lines[longint];
    rxd_burst_t bursts[$];
    rxd_expected_completion_t completions[int];
    rxd_progress_t progress[int];
    int last_datagram[2];
    int writes_checked;
    int completions_checked;
    int unseen[$];                             // completing datagrams not yet presented, oldest first
    int overtaken[int];                        // younger completions presented ahead of a waiting one
    int late_completions;
    int worst_overtaken;

    function new();
      writes_checked = 0;
      completions_checked = 0;
      late_completions = 0;
      worst_overtaken = 0;
      reset();
    endfunction

    function void reset();
      lines.delete();
      bursts.delete();
      completions.delete();
      unseen.delete();
      overtaken.delete();
      last_datagram[0] = -1;
      last_datagram[1] = -1;
    endfunction

    function bit idle();
      return lines.size() == 0 && bursts.size() == 0 && completions.size() == 0;
    endfunction

    function string pending();
      return $sformatf("%0d lines, %0d bursts and %0d completions outstanding", lines.size(), bursts.size(),
                       completions.size());
    endfunction

    static function int key(int cqn, int index);
      return (cqn << 16) | (index & 16'hffff);
    endfunction

    function void add(rxd_outcome outcome, longint cycle);
      rxd_progress_t entry;
      longint line;
      logic [63:0] address;
      rxd_expected_completion_t expected;

      entry.bursts = outcome.bursts.size();
      entry.responses = 0;
      entry.header_cycle = cycle;
      entry.last_response_cycle = -1;
      entry.first_write_cycle = -1;
      progress[outcome.id] = entry;
      if (!outcome.completes) begin
        return;
      end

      // expected bytes, gathered per line
      line = -1;
      foreach (outcome.data[i]) begin
        address = outcome.address + 64'(i);
        if (longint'(address >> 6) != line) begin
          line = longint'(address >> 6);
          if (!lines.exists(line)) begin
            lines[line].data = '0;
            lines[line].mask = '0;
            lines[line].written = '0;
          end
        end
        lines[line].data[8 * address[5:0] +: 8] = outcome.data[i];
        lines[line].mask[address[5:0]] = 1'b1;
      end

      foreach (outcome.bursts[i]) begin
        bursts.push_back(outcome.bursts[i]);
      end
      expected.data = outcome.completion;
      expected.datagram = outcome.id;
      completions[key(outcome.cqn, outcome.index)] = expected;
      unseen.push_back(outcome.id);
    endfunction

    function string check_address(logic [63:0] address, logic [7:0] length, logic [2:0] size, logic [1:0] burst_type,
                                  output rxd_burst_t burst);
      string message;
      message = "";
      if (size != 3'd6 || burst_type != 2'd1) begin
        message = $sformatf("AW size %0d burst %0d, expected 6 and INCR ", size, burst_type);
      end
      if ((((address & ~64'h3f) + 64'(length) * 64) >> 12) != (address >> 12)) begin
        message = {message, $sformatf("AW %h length %0d crosses 4 KB ", address, length)};
      end
      if (bursts.size() == 0) begin
        burst.address = address;
        burst.beats = int'(length) + 1;
        burst.response = RESP_OKAY;
        burst.datagram = -1;
        burst.first = 0;
        return {message, $sformatf("AW %h length %0d not expected", address, length)};
      end
      burst = bursts.pop_front();
      if (burst.address != address || burst.beats != int'(length) + 1) begin
        message = {message, $sformatf("AW %h length %0d, expected %h length %0d (datagram %0d)", address, length,
                                      burst.address, burst.beats - 1, burst.datagram)};
      end
      return message;
    endfunction

    function string check_write(logic [63:0] line_address, logic [511:0] data, logic [63:0] strobe);
      longint line;
      rxd_line_t entry;
      line = longint'(line_address >> 6);
      writes_checked++;
      if (strobe == '0) begin
        return $sformatf("W beat to %h with no strobe", line_address);
      end
      if (!lines.exists(line)) begin
        return $sformatf("W beat to %h strobe %h where nothing is expected", line_address, strobe);
      end
      entry = lines[line];
      if ((strobe & ~entry.mask) != '0) begin
        return $sformatf("W beat to %h strobes bytes %h outside the buffer", line_address, strobe & ~entry.mask);
      end
      if ((strobe & entry.written) != '0) begin
        return $sformatf("W beat to %h writes bytes %h a second time", line_address, strobe & entry.written);
      end
      for (int j = 0; j < 64; j++) begin
        if (strobe[j] && data[8 * j +: 8] != entry.data[8 * j +: 8]) begin
          return $sformatf("W byte %h is %h, expected %h", line_address + 64'(j), data[8 * j +: 8],
                           entry.data[8 * j +: 8]);
        end
      end
      entry.written |= strobe;
      if (entry.written == entry.mask) begin
        lines.delete(line);
      end else begin
        lines[line] = entry;
      end
      return "";
    endfunction

    function void note_write(int datagram, longint cycle);
      if (progress.exists(datagram) && progress[datagram].first_write_cycle < 0) begin
        progress[datagram].first_write_cycle = cycle;
      end
    endfunction

    function void note_response(int datagram, longint cycle);
      if (progress.exists(datagram)) begin
        progress[datagram].responses++;
        progress[datagram].last_response_cycle = cycle;
      end
    endfunction

    function int latency(int datagram);
      if (!progress.exists(datagram) || progress[datagram].first_write_cycle < 0) begin
        return -1;
      end
      return int'(progress[datagram].first_write_cycle - progress[datagram].header_cycle);
    endfunction

    // A completion on the pins must have a datagram behind it whose B responses have all returned.
    function string check_presented(int port, int cqn, int index, longint cycle);
      rxd_expected_completion_t expected;
      rxd_progress_t entry;
      if (!completions.exists(key(cqn, index))) begin
        return $sformatf("port %0d presents CQ %0d index %0d, which is not expected", port, cqn, index);
      end
      expected = completions[key(cqn, index)];
      entry = progress[expected.datagram];
      if (entry.responses != entry.bursts || (entry.bursts > 0 && entry.last_response_cycle >= cycle)) begin
        return $sformatf("port %0d presents CQ %0d index %0d (datagram %0d) with %0d of %0d B responses back", port,
                         cqn, index, expected.datagram, entry.responses, entry.bursts);
      end
      return "";
    endfunction

    function int datagram_of(int cqn, int index);
      return completions.exists(key(cqn, index)) ? completions[key(cqn, index)].datagram : -1;
    endfunction

    // Every older completion that is still unseen when this one appears has been overtaken. Each is
    // reported once, at the first completion that passes it.
    function string take_unseen(int port, int datagram);
      int at;
      int passed;
      string message;
      at = -1;
      foreach (unseen[i]) begin
        if (unseen[i] == datagram) begin
          at = i;
          break;
        end
      end
      if (at < 0) begin
        return "";
      end
      message = "";
      passed = 0;
      for (int i = 0; i < at; i++) begin
        if (!overtaken.exists(unseen[i])) begin
          overtaken[unseen[i]] = 0;
          late_completions++;
          passed++;
          message = {message, $sformatf(" %0d", unseen[i])};
        end
        overtaken[unseen[i]]++;
      end
      if (overtaken.exists(datagram)) begin
        worst_overtaken = overtaken[datagram] > worst_overtaken ? overtaken[datagram] : worst_overtaken;
        overtaken.delete(datagram);
      end
      unseen.delete(at);
      if (passed == 1) begin
        return $sformatf("port %0d presents the completion of datagram %0d while that of older datagram%s is unseen",
                         port, datagram, message);
      end
      if (passed > 1) begin
        return $sformatf("port %0d presents the completion of datagram %0d while those of older datagrams%s are unseen",
                         port, datagram, message);
      end
      return "";
    endfunction

    static function string joined(string first, string second);
      if (first == "" || second == "") begin
        return {first, second};
      end
      return {first, "; ", second};
    endfunction

    // Completions first presented at one edge, with -1 for a port that shows none and for one that is not
    // expected. They must leave in datagram order over both ports, the older of two on port 0, and one
    // alone on port 1 only while port 0 held a completion before the edge.
    function string check_order(bit fresh[2], int datagram[2], bit port0_busy);
      string message;
      int first;
      int port;
      message = "";
      if (datagram[0] >= 0 && datagram[1] >= 0 && datagram[1] < datagram[0]) begin
        message = $sformatf("completions of datagrams %0d and %0d presented together, the older on port 1",
                            datagram[0], datagram[1]);
      end
      if (fresh[1] && !fresh[0] && !port0_busy) begin
        message = joined(message, $sformatf("port 1 presents the completion of datagram %0d alone, with port 0 empty",
                                            datagram[1]));
      end

      // the older one first
      first = datagram[1] >= 0 && (datagram[0] < 0 || datagram[1] < datagram[0]) ? 1 : 0;
      for (int n = 0; n < 2; n++) begin
        port = n == 0 ? first : 1 - first;
        if (datagram[port] >= 0) begin
          message = joined(message, take_unseen(port, datagram[port]));
        end
      end
      return message;
    endfunction

    function string check_completion(int port, int cqn, int index, logic [255:0] data);
      rxd_expected_completion_t expected;
      string message;
      if (!completions.exists(key(cqn, index))) begin
        return $sformatf("port %0d completion CQ %0d index %0d not expected", port, cqn, index);
      end
      expected = completions[key(cqn, index)];
      completions.delete(key(cqn, index));
      completions_checked++;
      message = "";
      if (data != expected.data) begin
        message = $sformatf("port %0d CQ %0d index %0d (datagram %0d): %s", port, cqn, index, expected.datagram,
                            completion_difference(expected.data, data));
      end
      if (expected.datagram <= last_datagram[port]) begin
        message = {message, $sformatf(" port %0d completion of datagram %0d after datagram %0d", port,
                                      expected.datagram, last_datagram[port])};
      end
      last_datagram[port] = expected.datagram;
      return message;
    endfunction

    static function string completion_difference(logic [255:0] expected, logic [255:0] seen);
      string text;
      text = "";
      if (expected[63:0] != seen[63:0]) text = {text, $sformatf(" address %h/%h", expected[63:0], seen[63:0])};
      if (expected[95:64] != seen[95:64]) text = {text, $sformatf(" byte_count %0d/%0d", expected[95:64], seen[95:64])};
      if (expected[111:96] != seen[111:96]) text = {text, $sformatf(" tag %h/%h", expected[111:96], seen[111:96])};
      if (expected[135:112] != seen[135:112]) text = {text, $sformatf(" source_qp %h/%h", expected[135:112], seen[135:112])};
      if (expected[159:136] != seen[159:136]) text = {text, $sformatf(" dest_qp %h/%h", expected[159:136], seen[159:136])};
      if (expected[191:160] != seen[191:160]) text = {text, $sformatf(" immediate %h/%h", expected[191:160], seen[191:160])};
      if (expected[207:192] != seen[207:192]) text = {text, $sformatf(" pkey %h/%h", expected[207:192], seen[207:192])};
      if (expected[215:208] != seen[215:208]) text = {text, $sformatf(" status %0d/%0d", expected[215:208], seen[215:208])};
      if (expected[221:216] != seen[221:216]) text = {text, $sformatf(" srq %0d/%0d", expected[221:216], seen[221:216])};
      if (expected[222] != seen[222]) text = {text, $sformatf(" immediate_valid %0d/%0d", expected[222], seen[222])};
      if (expected[223] != seen[223]) text = {text, $sformatf(" ipv6 %0d/%0d", expected[223], seen[223])};
      if (expected[247:224] != seen[247:224]) text = {text, $sformatf(" psn %h/%h", expected[247:224], seen[247:224])};
      if (expected[255:248] != seen[255:248]) text = {text, $sformatf(" opcode %h/%h", expected[255:248], seen[255:248])};
      return {"expected/seen", text};
    endfunction
  endclass

endpackage
