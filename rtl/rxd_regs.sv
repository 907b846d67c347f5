// Register port, its crossing to the core clock and the register file.
module rxd_regs
  import rxd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,              // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic init_done,
  output logic context_write_valid,
  input  logic context_write_done,
  output logic [QPN_W-1:0] context_write_qpn,
  output logic [63:0] context_write_data,
  output logic pkey_write_valid,
  output logic [3:0] pkey_write_index,
  output logic [15:0] pkey_write_data,
  input  logic [PKEY_ENTRIES*16-1:0] pkey_table,
  input  count_events_t count_events
);

  localparam logic [31:0] ID_VALUE = 32'h52584401;
  localparam logic [31:0] CONFIG_VALUE = {16'd64, 8'd64, 8'(NUM_CQ)};
  localparam int NUM_COUNTERS = 10;

  // Word addresses
  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_CONFIG = 14'h001;
  localparam logic [13:0] WORD_CONTEXT_LOW = 14'h004;
  localparam logic [13:0] WORD_CONTEXT_HIGH = 14'h005;
  localparam logic [13:0] WORD_CONTEXT_WRITE = 14'h006;
  localparam logic [9:0] BLOCK_PKEY = 10'h001;       // 0x040 to 0x07C
  localparam logic [9:0] BLOCK_COUNTERS = 10'h002;   // 0x080 to 0x0A4

  // REGISTER CLOCK SIDE
  logic request;                             // crosses to clk
  logic request_in;
  logic ack_seen;
  logic held_write;
  logic [13:0] held_word;                    // byte address bits 15:2
  logic [31:0] held_wdata;
  logic held_clk;
  logic rdata_clk;
  logic core_ack;                            // crosses to reg_clk
  logic [31:0] core_rdata;

  always_ff @(posedge reg_clk) begin
    request_in <= reg_req;
  end

  // Address, data and direction load only while idle (request and reg_ack low). After a
  // register port reset they may change one reg_clk cycle after request falls, which is
  // later than the core sees the fall through its synchronizer.
  rxd_clock_gate u_held_gate (
    .clk(reg_clk),
    .enable(~request & ~reg_ack),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_word <= reg_addr[15:2];
    held_wdata <= reg_wdata;
  end

  rxd_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  // A new access waits for the core to drop the acknowledge of the last one.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (!request && !reg_ack) begin
      request <= request_in & ~ack_seen;
    end else if (reg_ack) begin
      request <= request & request_in;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (request ^ reg_ack) begin
      reg_ack <= ack_seen;
    end
  end

  // Read data is taken while the core holds it under its acknowledge
  rxd_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(request & ~reg_ack & ack_seen),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  // CORE CLOCK SIDE
  logic request_seen;
  logic start;
  logic abandoned;
  logic [31:0] read_value;
  logic [31:0] context_low;
  logic [31:0] context_high;
  logic [31:0] counter [NUM_COUNTERS];
  logic [15:0] command_data;

  rxd_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  assign start = request_seen & init_done & ~core_ack & ~context_write_valid;

  // A context write that has reached the lookup unit always finishes. If the request
  // drops meanwhile (register port reset), the access ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      context_write_valid <= 1'b0;
      abandoned <= 1'b0;
      pkey_write_valid <= 1'b0;
    end else begin
      pkey_write_valid <= start & held_write & (held_word[13:4] == BLOCK_PKEY);
      if (start) begin
        context_write_valid <= held_write & (held_word == WORD_CONTEXT_WRITE);
        core_ack <= ~(held_write & (held_word == WORD_CONTEXT_WRITE));
        abandoned <= 1'b0;
      end else if (context_write_valid) begin
        abandoned <= abandoned | ~request_seen;
        if (context_write_done) begin
          context_write_valid <= 1'b0;
          core_ack <= request_seen & ~abandoned;
        end
      end else if (core_ack) begin
        core_ack <= request_seen;
      end
    end
  end

  // Held fields are stable whenever start is high
  always_ff @(posedge clk) begin
    if (start) begin
      command_data <= held_wdata[15:0];
      pkey_write_index <= held_word[3:0];
    end
  end

  assign pkey_write_data = command_data;
  assign context_write_qpn = command_data[QPN_W-1:0];
  assign context_write_data = {context_high, context_low};

  // CONTEXT REGISTERS
  logic low_clk;
  logic high_clk;

  rxd_clock_gate u_low_gate (
    .clk(clk),
    .enable((start & held_write & (held_word == WORD_CONTEXT_LOW)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  rxd_clock_gate u_high_gate (
    .clk(clk),
    .enable((start & held_write & (held_word == WORD_CONTEXT_HIGH)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      context_low <= '0;
    end else begin
      context_low <= held_wdata;
    end
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      context_high <= '0;
    end else begin
      context_high <= held_wdata;
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    case (held_word[13:4])
      10'h000: begin
        case (held_word)
          WORD_ID: read_value = ID_VALUE;
          WORD_CONFIG: read_value = CONFIG_VALUE;
          WORD_CONTEXT_LOW: read_value = context_low;
          WORD_CONTEXT_HIGH: read_value = context_high;
          default: read_value = '0;
        endcase
      end
      BLOCK_PKEY: read_value = {16'd0, pkey_table[16*held_word[3:0] +: 16]};
      BLOCK_COUNTERS: begin
        if (held_word[3:0] < 4'(NUM_COUNTERS)) begin
          read_value = counter[held_word[3:0]];
        end
      end
      default: read_value = '0;
    endcase
  end

  // The read data register has no reset, so its gate opens only on an access. It must
  // hold through a core reset in case the reg_clk side is taking it at that moment.
  logic core_rdata_clk;

  rxd_clock_gate u_core_rdata_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= read_value;
  end

  // COUNTERS
  count_events_t events;
  logic [1:0] increment [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= count_events;
    end
  end

  assign increment[0] = {1'b0, events.datagram_in};
  assign increment[1] = {1'b0, events.drop_header};
  assign increment[2] = {1'b0, events.drop_qpn};
  assign increment[3] = {1'b0, events.drop_state};
  assign increment[4] = {1'b0, events.drop_pkey};
  assign increment[5] = {1'b0, events.drop_qkey};
  assign increment[6] = {1'b0, events.drop_no_buffer};
  assign increment[7] = {1'b0, events.length_error};
  assign increment[8] = {1'b0, events.write_error};
  assign increment[9] = events.completions;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    rxd_clock_gate u_gate (
      .clk(clk),
      .enable((increment[i] != 2'd0) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    logic [2:0] low_sum;
    logic [31:0] count_next;

    // Carries as wide ANDs, to keep the increment shallow
    assign low_sum = {1'b0, count[1:0]} + {1'b0, increment[i]};
    assign count_next[1:0] = low_sum[1:0];

    for (genvar k = 2; k < 32; k++) begin : g_bit
      assign count_next[k] = count[k] ^ (low_sum[2] & (&(count[31:2] | ~30'((1 << (k - 2)) - 1))));
    end

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign counter[i] = count;
  end

endmodule
