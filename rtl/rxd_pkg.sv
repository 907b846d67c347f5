// Shared sizes, field layouts and records of the receive demultiplexer.
package rxd_pkg;

  // SIZES
  localparam int NUM_CQ = 48;                // sizing parameter, 48 to 96
  localparam int CQN_W = $clog2(NUM_CQ);
  localparam int NUM_SRQ = 64;
  localparam int SRQ_W = 6;
  localparam int QPN_W = 10;
  localparam int STAGE_AW = 8;
  localparam int CQ_DEPTH = 20;              // datagrams held until their last B
  localparam int PKEY_ENTRIES = 16;
  localparam int SCAN_CHAINS = 16;

  // BTH OPCODES
  localparam logic [7:0] OP_UD_SEND_ONLY = 8'h64;
  localparam logic [7:0] OP_UD_SEND_ONLY_IMM = 8'h65;

  // COMPLETION STATUS
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_LENGTH = 8'h01;
  localparam logic [7:0] STATUS_SLVERR = 8'h02;
  localparam logic [7:0] STATUS_DECERR = 8'h03;

  // QP CONTEXT STATES
  localparam logic [1:0] QP_STATE_READY = 2'd1;

  // DROP REASONS
  typedef enum logic [2:0] {
    DROP_NONE = 3'd0,
    DROP_HEADER = 3'd1,                      // opcode other than UD SEND Only, or IPv4 options
    DROP_QPN = 3'd2,                         // destination QP beyond the context table
    DROP_STATE = 3'd3,
    DROP_PKEY = 3'd4,
    DROP_QKEY = 3'd5,
    DROP_NO_BUFFER = 3'd6                    // SRQ empty after a fetch
  } drop_t;

  // QP context word, 64 bits
  typedef struct packed {
    logic [9:0] reserved;
    logic [1:0] state;
    logic [6:0] cqn;                         // must be below NUM_CQ
    logic [5:0] srq;
    logic [3:0] pkey_index;
    logic [2:0] reserved_low;
    logic [31:0] qkey;
  } qp_context_t;

  // Receive descriptor, 128 bits
  typedef struct packed {
    logic [15:0] reserved;
    logic [15:0] tag;
    logic [31:0] length;                     // buffer bytes
    logic [63:0] address;
  } descriptor_t;

  // Completion record, 256 bits
  typedef struct packed {
    logic [7:0] opcode;                      // 255:248
    logic [23:0] psn;                        // 247:224
    logic ipv6;                              // 223
    logic immediate_valid;                   // 222
    logic [5:0] srq;                         // 221:216
    logic [7:0] status;                      // 215:208
    logic [15:0] pkey;                       // 207:192
    logic [31:0] immediate;                  // 191:160
    logic [23:0] dest_qp;                    // 159:136
    logic [23:0] source_qp;                  // 135:112
    logic [15:0] tag;                        // 111:96
    logic [31:0] byte_count;                 // 95:64, GRH included
    logic [63:0] address;                    // 63:0
  } completion_t;

  // Datagram record from the parser
  typedef struct packed {
    logic ipv6;
    logic immediate_valid;
    logic header_error;                      // unsupported opcode or IPv4 options
    logic [7:0] opcode;
    logic [15:0] pkey;
    logic [23:0] dest_qp;
    logic [23:0] psn;
    logic [31:0] qkey;
    logic [23:0] source_qp;
    logic [31:0] immediate;
    logic [5:0] grh_start;                   // byte of beat 0 where the GRH starts: 8, 12, 28 or 32
    logic [12:0] message_length;             // payload bytes less pad and ICRC
    logic [STAGE_AW-1:0] stage_address;      // first staged beat
    logic [6:0] stage_beats;                 // beats written to staging, all of them freed afterwards
  } datagram_t;

  // Datagram with its lookup verdict
  typedef struct packed {
    datagram_t datagram;
    qp_context_t qp_context;
    drop_t drop;
  } lookup_t;

  // Job for the steerer, in datagram order
  typedef struct packed {
    datagram_t datagram;
    logic [CQN_W-1:0] cqn;
    logic [5:0] srq;
    drop_t drop;                             // DROP_NONE: write or length error
    descriptor_t descriptor;
  } job_t;

  // Completion queue entry from the steerer
  typedef struct packed {
    logic [CQN_W-1:0] cqn;
    logic [1:0] bursts;                      // B responses to wait for, 0 for a length error
    completion_t completion;                 // status is STATUS_OK or STATUS_LENGTH here
  } cq_entry_t;

  // Counter increments to the register file
  typedef struct packed {
    logic datagram_in;                       // header accepted at ingress
    logic drop_header;
    logic drop_qpn;
    logic drop_state;
    logic drop_pkey;
    logic drop_qkey;
    logic drop_no_buffer;
    logic length_error;
    logic write_error;                       // completion with SLVERR or DECERR
    logic [1:0] completions;                 // accepted on the ports this cycle
  } count_events_t;

endpackage
