// Header parser, GRH placement and staging writes.
module rxd_parser
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [511:0] beat_data,
  // Lengths come from the IP header, so the byte enables are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] beat_keep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic beat_last,
  output logic stage_write_valid,
  input  logic stage_write_ready,
  output logic [STAGE_AW-1:0] stage_write_address,
  output logic [511:0] stage_write_data,
  input  logic [STAGE_AW:0] stage_free_pointer,
  output logic parsed_valid,
  input  logic parsed_ready,
  output datagram_t parsed,
  output logic parsed_valid_next,            // parsed_valid and dest_qp after the next edge
  output logic [23:0] parsed_dest_qp_next,
  output logic datagram_in_event
);

  // Header fields held from the first beat until the record is built
  typedef struct packed {
    logic ipv6;
    logic immediate_valid;
    logic header_error;
    logic [7:0] opcode;
    logic [1:0] pad;
    logic [15:0] pkey;
    logic [23:0] dest_qp;
    logic [23:0] psn;
    logic [31:0] qkey;
    logic [12:0] ip_length;                  // IPv4 total or IPv6 payload length, low 13 bits
    logic [5:0] grh_start;
    logic [STAGE_AW-1:0] stage_address;
  } header_t;

  logic [63:0][7:0] in_bytes;
  logic beat_accept;
  logic header_accept;
  logic beat_one;
  logic beat_one_accept;

  logic first;                               // next beat starts a packet
  logic [6:0] beat_count;                    // beats of the current packet so far
  logic [STAGE_AW:0] write_pointer;

  assign in_bytes = beat_data;
  assign beat_accept = beat_valid & beat_ready;
  assign header_accept = beat_accept & first;

  // HEADER DECODE
  logic version_4;
  logic version_6;
  logic [7:0] opcode_in;
  logic immediate_in;
  logic header_error_in;
  header_t header_in;

  assign version_4 = in_bytes[0][7:4] == 4'd4;
  assign version_6 = in_bytes[0][7:4] == 4'd6;
  assign opcode_in = version_6 ? in_bytes[48] : in_bytes[28];
  assign immediate_in = opcode_in == OP_UD_SEND_ONLY_IMM;
  assign header_error_in = ~(version_4 | version_6)
                         | (version_4 & (in_bytes[0][3:0] != 4'd5))
                         | ((opcode_in != OP_UD_SEND_ONLY) & ~immediate_in);

  assign header_in.ipv6 = version_6;
  assign header_in.immediate_valid = immediate_in;
  assign header_in.header_error = header_error_in;
  assign header_in.opcode = opcode_in;
  assign header_in.pad = version_6 ? in_bytes[49][5:4] : in_bytes[29][5:4];
  assign header_in.pkey = version_6 ? {in_bytes[50], in_bytes[51]} : {in_bytes[30], in_bytes[31]};
  assign header_in.dest_qp = version_6 ? {in_bytes[53], in_bytes[54], in_bytes[55]} : {in_bytes[33], in_bytes[34], in_bytes[35]};
  assign header_in.psn = version_6 ? {in_bytes[57], in_bytes[58], in_bytes[59]} : {in_bytes[37], in_bytes[38], in_bytes[39]};
  assign header_in.qkey = version_6 ? {in_bytes[60], in_bytes[61], in_bytes[62], in_bytes[63]}
                                    : {in_bytes[40], in_bytes[41], in_bytes[42], in_bytes[43]};
  assign header_in.ip_length = version_6 ? {in_bytes[4][4:0], in_bytes[5]} : {in_bytes[2][4:0], in_bytes[3]};
  assign header_in.grh_start = version_6 ? (immediate_in ? 6'd32 : 6'd28) : (immediate_in ? 6'd12 : 6'd8);
  assign header_in.stage_address = write_pointer[STAGE_AW-1:0];

  // PACKET POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
      beat_count <= '0;
      write_pointer <= '0;
      datagram_in_event <= 1'b0;
    end else begin
      if (beat_accept) begin
        first <= beat_last;
        beat_count <= first ? 7'd1 : beat_count + 7'd1;
        write_pointer <= write_pointer + 1'b1;
      end
      datagram_in_event <= header_accept;
    end
  end

  // HEADER FIELDS
  header_t header;
  logic header_busy;                         // fields wait for their record
  logic header_complete;                     // every field needed for the record is in
  logic [23:0] source_qp;
  logic [31:0] immediate;
  logic record_load;
  logic header_busy_next;
  logic header_complete_next;
  logic header_clk;
  logic tail_clk;

  assign beat_one = ~first & (beat_count == 7'd1) & header.ipv6;
  assign beat_one_accept = beat_accept & beat_one;
  assign record_load = header_busy & header_complete & (~parsed_valid | parsed_ready);
  assign header_busy_next = header_accept | (header_busy & ~record_load);

  // An IPv6 record waits for SrcQP and ImmDt in beat 1. A record with a
  // header error waits for the last beat, because its length is counted.
  assign header_complete_next = header_accept ? (header_error_in ? beat_last : ~version_6)
                                              : (header_complete | (beat_accept & (~header.header_error | beat_last)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_busy <= 1'b0;
      header_complete <= 1'b0;
    end else begin
      header_busy <= header_busy_next;
      header_complete <= header_complete_next;
    end
  end

  rxd_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= header_in;
  end

  // SrcQP and ImmDt sit in beat 0 for IPv4 and in beat 1 for IPv6
  rxd_clock_gate u_tail_gate (
    .clk(clk),
    .enable(header_accept | beat_one_accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (first) begin
      source_qp <= {in_bytes[45], in_bytes[46], in_bytes[47]};
      immediate <= immediate_in ? {in_bytes[48], in_bytes[49], in_bytes[50], in_bytes[51]} : '0;
    end else begin
      source_qp <= {in_bytes[1], in_bytes[2], in_bytes[3]};
      immediate <= header.immediate_valid ? {in_bytes[4], in_bytes[5], in_bytes[6], in_bytes[7]} : '0;
    end
  end

  // RECORD
  logic [12:0] header_bytes;                 // bytes of the IP length that are not message
  logic [12:0] length_round;                 // rounds up to beats, with the IPv6 header added
  logic [6:0] length_beats;
  logic record_clk;

  assign header_bytes = (header.ipv6 ? 13'd32 : 13'd52) + (header.immediate_valid ? 13'd4 : 13'd0);
  assign length_round = header.ipv6 ? 13'd103 : 13'd63;
  assign length_beats = 7'((header.ip_length + length_round) >> 6);
  assign parsed_valid_next = record_load | (parsed_valid & ~parsed_ready);
  assign parsed_dest_qp_next = record_load ? header.dest_qp : parsed.dest_qp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsed_valid <= 1'b0;
    end else begin
      parsed_valid <= parsed_valid_next;
    end
  end

  rxd_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  // A packet with a header error frees the beats that were counted, since
  // its IP length may not describe the stream.
  always_ff @(posedge record_clk) begin
    parsed.ipv6 <= header.ipv6;
    parsed.immediate_valid <= header.immediate_valid;
    parsed.header_error <= header.header_error;
    parsed.opcode <= header.opcode;
    parsed.pkey <= header.pkey;
    parsed.dest_qp <= header.dest_qp;
    parsed.psn <= header.psn;
    parsed.qkey <= header.qkey;
    parsed.source_qp <= source_qp;
    parsed.immediate <= immediate;
    parsed.grh_start <= header.grh_start;
    parsed.message_length <= header.ip_length - header_bytes - 13'(header.pad);
    parsed.stage_address <= header.stage_address;
    parsed.stage_beats <= header.header_error ? beat_count : length_beats;
  end

  // GRH PLACEMENT
  logic place_ipv4_8;
  logic place_ipv4_12;
  logic place_ipv6_28;
  logic place_ipv6_32;
  logic carry_4;
  logic carry_8;
  logic [7:0][7:0] carry;                    // IPv6 header bytes 32 to 39
  logic carry_clk;
  logic [63:0][7:0] placed;

  assign place_ipv4_8 = first & ~version_6 & ~immediate_in;
  assign place_ipv4_12 = first & ~version_6 & immediate_in;
  assign place_ipv6_28 = first & version_6 & ~immediate_in;
  assign place_ipv6_32 = first & version_6 & immediate_in;
  assign carry_4 = beat_one & ~header.immediate_valid;
  assign carry_8 = beat_one & header.immediate_valid;

  rxd_clock_gate u_carry_gate (
    .clk(clk),
    .enable(header_accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= in_bytes[39:32];
  end

  for (genvar k = 0; k < 64; k++) begin : g_place
    localparam int FROM_28 = (k >= 28) ? k - 28 : 0;
    localparam int FROM_32 = (k >= 32) ? k - 32 : 0;
    localparam int FROM_CARRY_4 = (k < 4) ? k + 4 : 0;
    localparam int FROM_CARRY_8 = (k < 8) ? k : 0;
    logic zero;
    logic take_28;
    logic take_32;
    logic take_carry_4;
    logic take_carry_8;
    logic keep;

    assign zero = (place_ipv4_8 & (k >= 8) & (k < 28)) | (place_ipv4_12 & (k >= 12) & (k < 32));
    assign take_28 = (place_ipv4_8 & (k >= 28) & (k < 48)) | (place_ipv6_28 & (k >= 28));
    assign take_32 = (place_ipv4_12 & (k >= 32) & (k < 52)) | (place_ipv6_32 & (k >= 32));
    assign take_carry_4 = carry_4 & (k < 4);
    assign take_carry_8 = carry_8 & (k < 8);
    assign keep = ~(zero | take_28 | take_32 | take_carry_4 | take_carry_8);

    assign placed[k] = ({8{keep}} & in_bytes[k])
                     | ({8{take_28}} & in_bytes[FROM_28])
                     | ({8{take_32}} & in_bytes[FROM_32])
                     | ({8{take_carry_4}} & carry[FROM_CARRY_4])
                     | ({8{take_carry_8}} & carry[FROM_CARRY_8]);
  end

  // STAGING WRITE
  // Two entries (output and hold) let beat_ready be a flop at full rate.
  logic stage_load_out;
  logic hold_valid;
  logic hold_valid_next;
  logic [STAGE_AW-1:0] hold_address;
  logic [511:0] hold_data;
  logic stage_out_clk;
  logic stage_hold_clk;

  assign stage_load_out = stage_write_ready | ~stage_write_valid;
  assign hold_valid_next = ~stage_load_out & (hold_valid | beat_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (stage_load_out) begin
        stage_write_valid <= hold_valid | beat_accept;
      end
      hold_valid <= hold_valid_next;
    end
  end

  rxd_clock_gate u_stage_out_gate (
    .clk(clk),
    .enable((stage_load_out & (hold_valid | beat_accept)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_out_clk)
  );

  always_ff @(posedge stage_out_clk) begin
    stage_write_address <= hold_valid ? hold_address : write_pointer[STAGE_AW-1:0];
    stage_write_data <= hold_valid ? hold_data : placed;
  end

  rxd_clock_gate u_stage_hold_gate (
    .clk(clk),
    .enable((~stage_load_out & beat_accept) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_hold_clk)
  );

  always_ff @(posedge stage_hold_clk) begin
    hold_address <= write_pointer[STAGE_AW-1:0];
    hold_data <= placed;
  end

  // BEAT READY
  // Ready is decided a cycle ahead. A header is taken only when the fields
  // are free by then, and no beat is taken when the ring could be full.
  logic first_next;
  logic [STAGE_AW:0] write_pointer_next;
  logic ring_full_next;
  logic header_room;

  assign first_next = beat_accept ? beat_last : first;
  assign write_pointer_next = write_pointer + {{STAGE_AW{1'b0}}, beat_accept};
  assign ring_full_next = (write_pointer_next[STAGE_AW] != stage_free_pointer[STAGE_AW])
                        & (write_pointer_next[STAGE_AW-1:0] == stage_free_pointer[STAGE_AW-1:0]);
  assign header_room = ~header_busy_next | (header_complete_next & ~parsed_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= ~hold_valid_next & ~ring_full_next & (~first_next | header_room);
    end
  end

endmodule
