diff --git a/design.json b/design.json
index 0196618..3b78e9e 100644
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/rxd_pkg.sv",
     "rtl/rxd.sv",
     "rtl/rxd_clock_gate.sv",
+    "rtl/rxd_cq_moderation.sv",
     "rtl/rxd_cq_writer.sv",
     "rtl/rxd_ingress.sv",
     "rtl/rxd_parser.sv",
diff --git a/rtl/rxd.sv b/rtl/rxd.sv
index 1c2f501..914c668 100644
--- a/rtl/rxd.sv
+++ b/rtl/rxd.sv
@@ -256,6 +256,7 @@ module rxd
   // COMPLETIONS
   logic write_error_event;
   logic [1:0] completion_events;
+  moderation_t moderation;
 
   rxd_cq_writer u_cq_writer (
     .clk(clk),
@@ -277,6 +278,7 @@ module rxd
     .cq1_cqn(cq1_cqn),
     .cq1_index(cq1_index),
     .cq1_data(cq1_data),
+    .moderation(moderation),
     .ev_valid(ev_valid),
     .ev_ready(ev_ready),
     .ev_cqn(ev_cqn),
@@ -319,7 +321,8 @@ module rxd
     .pkey_write_index(pkey_write_index),
     .pkey_write_data(pkey_write_data),
     .pkey_table(pkey_table),
-    .count_events(count_events)
+    .count_events(count_events),
+    .moderation(moderation)
   );
 
 endmodule
diff --git a/rtl/rxd_cq_moderation.sv b/rtl/rxd_cq_moderation.sv
new file mode 100644
index 0000000..1fd3a78
--- /dev/null
+++ b/rtl/rxd_cq_moderation.sv
@@ -0,0 +1,289 @@
+// Completion event moderation for every CQ, decided at a visit that steps through them.
+module rxd_cq_moderation
+  import rxd_pkg::*;
+(
+  input  logic clk,
+  input  logic rst_n,
+  input  logic scan_en,
+  input  moderation_t moderation,
+  input  logic cq0_valid,
+  input  logic cq0_ready,
+  input  logic [CQN_W-1:0] cq0_cqn,
+  input  logic cq1_valid,
+  input  logic cq1_ready,
+  input  logic [CQN_W-1:0] cq1_cqn,
+  output logic ev_valid,
+  input  logic ev_ready,
+  output logic [CQN_W-1:0] ev_cqn
+);
+
+  localparam int GROUP = 8;                  // CQs that share cqn[CQN_W-1:3]
+  localparam int GROUPS = (NUM_CQ + GROUP - 1) / GROUP;
+  localparam int HIGH_W = CQN_W - 3;
+
+  // SETTINGS
+  logic moderating;                          // either threshold is non-zero
+
+  always_ff @(posedge clk) begin
+    moderating <= (moderation.count_threshold != 8'd0) | (moderation.timer_threshold != 8'd0);
+  end
+
+  // ACCEPTED COMPLETIONS
+  logic port0_hit;
+  logic port1_hit;
+  logic [CQN_W-1:0] port0_cqn;
+  logic [CQN_W-1:0] port1_cqn;
+
+  always_ff @(posedge clk) begin
+    port0_hit <= cq0_valid & cq0_ready & moderating;
+    port1_hit <= cq1_valid & cq1_ready & moderating;
+    port0_cqn <= cq0_cqn;
+    port1_cqn <= cq1_cqn;
+  end
+
+  // CQN PREDECODE
+  logic [GROUP-1:0] port0_low;
+  logic [GROUP-1:0] port1_low;
+  logic [GROUPS-1:0] port0_high;
+  logic [GROUPS-1:0] port1_high;
+
+  always_comb begin
+    for (int l = 0; l < GROUP; l++) begin
+      port0_low[l] = port0_cqn[2:0] == 3'(l);
+      port1_low[l] = port1_cqn[2:0] == 3'(l);
+    end
+    for (int h = 0; h < GROUPS; h++) begin
+      port0_high[h] = port0_hit & (port0_cqn[CQN_W-1:3] == HIGH_W'(h));
+      port1_high[h] = port1_hit & (port1_cqn[CQN_W-1:3] == HIGH_W'(h));
+    end
+  end
+
+  // VISIT POINTER
+  logic [CQN_W-1:0] visit_cqn;
+  logic round_start;                         // the station takes CQ 0 at the next edge
+  logic [GROUP-1:0] visit_low;
+  logic [GROUPS-1:0] visit_high;
+  logic [NUM_CQ-1:0] visit_select;
+  logic [NUM_CQ-1:0] cleared_select;
+
+  assign round_start = visit_cqn == '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      visit_cqn <= '0;
+    end else begin
+      visit_cqn <= (visit_cqn == CQN_W'(NUM_CQ - 1)) ? '0 : visit_cqn + 1'b1;
+    end
+  end
+
+  // Every select is high in reset, which clears every count.
+  // The pointer moves at every edge, so the station always holds the CQ before it, and the
+  // CQ posted at the last edge is the one before that.
+  always_comb begin
+    for (int l = 0; l < GROUP; l++) begin
+      visit_low[l] = (visit_cqn[2:0] == 3'(l)) | ~rst_n;
+    end
+    for (int h = 0; h < GROUPS; h++) begin
+      visit_high[h] = (visit_cqn[CQN_W-1:3] == HIGH_W'(h)) | ~rst_n;
+    end
+    for (int c = 0; c < NUM_CQ; c++) begin
+      visit_select[c] = visit_low[c % GROUP] & visit_high[c / GROUP];
+    end
+    for (int c = 0; c < NUM_CQ; c++) begin
+      cleared_select[c] = visit_select[(c + 2) % NUM_CQ];
+    end
+  end
+
+  // PER-CQ COUNTS
+  logic [7:0] count_table [NUM_CQ];
+  logic [NUM_CQ-1:0] overflow_flags;
+  logic posted;                              // an event was posted at the last edge
+  logic posted_or_reset;
+
+  assign posted_or_reset = posted | ~rst_n;
+
+  for (genvar c = 0; c < NUM_CQ; c++) begin : g_cq
+    logic hit_first;
+    logic hit_second;
+    logic both;
+    logic clear;
+    logic [8:0] count_sum;
+    logic count_clk;
+    logic [7:0] count_n;                     // held inverted, see below
+    logic overflow_n;
+    logic [7:0] count;
+    logic overflow;
+
+    assign hit_first = port0_low[c % GROUP] & port0_high[c / GROUP];
+    assign hit_second = port1_low[c % GROUP] & port1_high[c / GROUP];
+    assign both = hit_first & hit_second;
+    assign clear = cleared_select[c] & posted_or_reset;
+    assign count_sum = {1'b0, count} + {7'd0, both, ~both};
+
+    // Every input of the enable comes from a flop through a few gates, because the gate
+    // takes its clock well ahead of the flops behind it.
+    rxd_clock_gate u_count_gate (
+      .clk(clk),
+      .enable(hit_first | hit_second | clear),
+      .test_enable(scan_en),
+      .gated_clk(count_clk)
+    );
+
+    // A posting clears the count one edge late, from the posting register, to keep the
+    // decision off the gate. Nothing reads the count in that cycle. The clear drops the
+    // completions counted at the posting's edge, which its event covers, and keeps the
+    // completions of its own edge.
+    // The count and flag are held inverted: the library's flops have only an inverted output,
+    // and the step and the visit read then use it without an inverter on each bit.
+    always_ff @(posedge count_clk) begin
+      if (clear) begin
+        count_n <= ~{6'd0, both, hit_first ^ hit_second};
+        overflow_n <= 1'b1;
+      end else begin
+        count_n <= ~count_sum[7:0];
+        overflow_n <= ~(overflow | count_sum[8]);
+      end
+    end
+
+    assign count = ~count_n;
+    assign overflow = ~overflow_n;
+
+    assign count_table[c] = count;
+    assign overflow_flags[c] = overflow;
+  end
+
+  // VISIT READ
+  logic [7:0] read_count;
+  logic read_overflow;
+
+  always_comb begin
+    read_count = '0;
+    for (int c = 0; c < NUM_CQ; c++) begin
+      read_count = read_count | (count_table[c] & {8{visit_select[c]}});
+    end
+    read_overflow = |(overflow_flags & visit_select);
+  end
+
+  // TIMER RING
+  // Each timer moves one place a cycle and reaches the station as its CQ is read, so the
+  // timers need no select, gate or read. Every other place holds its timer inverted, which
+  // saves an inverter on each bit as for the counts.
+  localparam bit HEAD_INVERTED = NUM_CQ % 2 == 1;
+
+  logic [7:0] timer_ring [NUM_CQ-1];
+  logic [7:0] timer_write;
+
+  always_ff @(posedge clk) begin
+    timer_ring[NUM_CQ-2] <= timer_write;
+    for (int k = 0; k < NUM_CQ - 2; k++) begin
+      timer_ring[k] <= ~timer_ring[k+1];
+    end
+  end
+
+  // STATION
+  // No reset: a count may take one last step at the first edge of a reset, so the station
+  // holds cleared counts from the third edge on. No threshold is set before then, so
+  // nothing is due, and a timer counts only beside a count.
+  logic [CQN_W-1:0] station_cqn;
+  logic [7:0] station_count;
+  logic station_overflow;
+  logic [7:0] station_timer;
+
+  always_ff @(posedge clk) begin
+    station_cqn <= visit_cqn;
+    station_count <= read_count;
+    station_overflow <= read_overflow;
+    station_timer <= HEAD_INVERTED ? ~timer_ring[0] : timer_ring[0];
+  end
+
+  // TICK ROUNDS
+  // A write to EVENT_TICK leaves the count of rounds alone, so rewriting it never holds a tick off.
+  logic [9:0] rounds_since_tick;
+  logic tick_due;
+  logic tick_round;
+
+  assign tick_due = rounds_since_tick >= moderation.tick_period;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rounds_since_tick <= 10'd0;
+      tick_round <= 1'b0;
+    end else if (round_start) begin
+      rounds_since_tick <= tick_due ? 10'd0 : rounds_since_tick + 10'd1;
+      tick_round <= tick_due;
+    end
+  end
+
+  // DECISION
+  logic occupied;                            // a count or the overflow flag
+  logic [7:0] timer_held;
+  logic timer_step;
+  logic [7:0] timer_stepped;
+  logic due;
+  logic room;
+  logic may_post;
+  logic post;
+
+  // A timer beside no count reads as 0, which also clears whatever the ring held before reset.
+  assign occupied = (station_count != 8'd0) | station_overflow;
+  assign timer_held = station_timer & {8{occupied}};
+  assign timer_step = tick_round & occupied & (timer_held != 8'hff);
+  assign timer_stepped = timer_held + {7'd0, timer_step};
+
+  assign due = (station_overflow & moderating)
+             | ((moderation.count_threshold != 8'd0) & (station_count >= moderation.count_threshold))
+             | ((moderation.timer_threshold != 8'd0) & occupied & (timer_stepped >= moderation.timer_threshold));
+
+  assign post = due & room & may_post;
+  assign timer_write = (post | ~rst_n) ? 8'd0 : timer_stepped;
+
+  // No reset: room is low throughout a reset.
+  always_ff @(posedge clk) begin
+    posted <= post;
+  end
+
+  // PASSED-OVER CQ
+  // The first due CQ that finds the port full is recorded, and no other CQ posts until it has.
+  // Without the record, a place that frees at a fixed point of the round goes to the same CQ
+  // every round.
+  logic passed_valid;
+  logic passed_valid_next;
+  logic [CQN_W-1:0] passed_cqn;
+
+  assign passed_valid_next = (passed_valid & ~may_post) | (may_post & due & ~room);
+
+  // may_post compares the record with the next CQ a cycle ahead, to keep the compare off the decision.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      passed_valid <= 1'b0;
+      may_post <= 1'b1;
+    end else begin
+      passed_valid <= passed_valid_next;
+      may_post <= ~passed_valid_next | (passed_valid & (passed_cqn == visit_cqn));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!passed_valid) begin
+      passed_cqn <= station_cqn;
+    end
+  end
+
+  // EVENT PORT
+  // The CQN is masked with the posting, so ev_cqn is zero whenever ev_valid is low.
+  rxd_slice #(
+    .WIDTH(CQN_W)
+  ) u_event_slice (
+    .clk(clk),
+    .rst_n(rst_n),
+    .test_enable(scan_en),
+    .in_enable(1'b1),
+    .in_valid(post),
+    .in_ready(room),
+    .in_data(station_cqn & {CQN_W{post}}),
+    .out_valid(ev_valid),
+    .out_ready(ev_ready),
+    .out_data(ev_cqn)
+  );
+
+endmodule
diff --git a/rtl/rxd_cq_writer.sv b/rtl/rxd_cq_writer.sv
index 660a7ec..9873332 100644
--- a/rtl/rxd_cq_writer.sv
+++ b/rtl/rxd_cq_writer.sv
@@ -21,10 +21,9 @@ module rxd_cq_writer
   output logic [CQN_W-1:0] cq1_cqn,
   output logic [15:0] cq1_index,
   output logic [255:0] cq1_data,
+  input  moderation_t moderation,
   output logic ev_valid,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic ev_ready,                     // event port is tied off in this revision
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic ev_ready,
   output logic [CQN_W-1:0] ev_cqn,
   output logic write_error_event,
   output logic [1:0] completion_events
@@ -390,9 +389,23 @@ module rxd_cq_writer
   end
 
   // EVENTS
-  assign ev_valid = 1'b0;
-  assign ev_cqn = '0;
+  rxd_cq_moderation u_moderation (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .moderation(moderation),
+    .cq0_valid(cq0_valid),
+    .cq0_ready(cq0_ready),
+    .cq0_cqn(cq0_cqn),
+    .cq1_valid(cq1_valid),
+    .cq1_ready(cq1_ready),
+    .cq1_cqn(cq1_cqn),
+    .ev_valid(ev_valid),
+    .ev_ready(ev_ready),
+    .ev_cqn(ev_cqn)
+  );
 
+  // COUNTER EVENTS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_error_event <= 1'b0;
diff --git a/rtl/rxd_pkg.sv b/rtl/rxd_pkg.sv
index 69a352c..1107c8c 100644
--- a/rtl/rxd_pkg.sv
+++ b/rtl/rxd_pkg.sv
@@ -127,4 +127,11 @@ package rxd_pkg;
     logic [1:0] completions;                 // accepted on the ports this cycle
   } count_events_t;
 
+  // Event moderation settings from the register file
+  typedef struct packed {
+    logic [9:0] tick_period;                 // EVENT_TICK, rounds in a tick less one
+    logic [7:0] timer_threshold;             // EVENT_TIMER, 0 for none
+    logic [7:0] count_threshold;             // EVENT_COUNT, 0 for none
+  } moderation_t;
+
 endpackage
diff --git a/rtl/rxd_regs.sv b/rtl/rxd_regs.sv
index b960bcc..5e70431 100644
--- a/rtl/rxd_regs.sv
+++ b/rtl/rxd_regs.sv
@@ -24,10 +24,11 @@ module rxd_regs
   output logic [3:0] pkey_write_index,
   output logic [15:0] pkey_write_data,
   input  logic [PKEY_ENTRIES*16-1:0] pkey_table,
-  input  count_events_t count_events
+  input  count_events_t count_events,
+  output moderation_t moderation
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52584401;
+  localparam logic [31:0] ID_VALUE = 32'h52584402;
   localparam logic [31:0] CONFIG_VALUE = {16'd64, 8'd64, 8'(NUM_CQ)};
   localparam int NUM_COUNTERS = 10;
 
@@ -39,6 +40,10 @@ module rxd_regs
   localparam logic [13:0] WORD_CONTEXT_WRITE = 14'h006;
   localparam logic [9:0] BLOCK_PKEY = 10'h001;       // 0x040 to 0x07C
   localparam logic [9:0] BLOCK_COUNTERS = 10'h002;   // 0x080 to 0x0A4
+  localparam logic [13:0] WORD_EVENT_COUNT = 14'h030;
+  localparam logic [13:0] WORD_EVENT_TIMER = 14'h031;
+  localparam logic [13:0] WORD_EVENT_TICK = 14'h032;
+  localparam logic [9:0] BLOCK_EVENTS = 10'h003;     // 0x0C0 to 0x0C8
 
   // REGISTER CLOCK SIDE
   logic request;                             // crosses to clk
@@ -201,6 +206,63 @@ module rxd_regs
     end
   end
 
+  // EVENT MODERATION REGISTERS
+  logic [7:0] event_count;
+  logic [7:0] event_timer;
+  logic [9:0] event_tick;
+  logic event_count_clk;
+  logic event_timer_clk;
+  logic event_tick_clk;
+
+  rxd_clock_gate u_event_count_gate (
+    .clk(clk),
+    .enable((start & held_write & (held_word == WORD_EVENT_COUNT)) | ~rst_n),
+    .test_enable(scan_en),
+    .gated_clk(event_count_clk)
+  );
+
+  rxd_clock_gate u_event_timer_gate (
+    .clk(clk),
+    .enable((start & held_write & (held_word == WORD_EVENT_TIMER)) | ~rst_n),
+    .test_enable(scan_en),
+    .gated_clk(event_timer_clk)
+  );
+
+  rxd_clock_gate u_event_tick_gate (
+    .clk(clk),
+    .enable((start & held_write & (held_word == WORD_EVENT_TICK)) | ~rst_n),
+    .test_enable(scan_en),
+    .gated_clk(event_tick_clk)
+  );
+
+  always_ff @(posedge event_count_clk) begin
+    if (!rst_n) begin
+      event_count <= 8'd0;
+    end else begin
+      event_count <= held_wdata[7:0];
+    end
+  end
+
+  always_ff @(posedge event_timer_clk) begin
+    if (!rst_n) begin
+      event_timer <= 8'd0;
+    end else begin
+      event_timer <= held_wdata[7:0];
+    end
+  end
+
+  always_ff @(posedge event_tick_clk) begin
+    if (!rst_n) begin
+      event_tick <= 10'd21;                // 22 rounds, about 1 us at 48 CQs
+    end else begin
+      event_tick <= held_wdata[9:0];
+    end
+  end
+
+  assign moderation.count_threshold = event_count;
+  assign moderation.timer_threshold = event_timer;
+  assign moderation.tick_period = event_tick;
+
   // READ MUX
   always_comb begin
     read_value = '0;
@@ -220,6 +282,14 @@ module rxd_regs
           read_value = counter[held_word[3:0]];
         end
       end
+      BLOCK_EVENTS: begin
+        case (held_word)
+          WORD_EVENT_COUNT: read_value = {24'd0, event_count};
+          WORD_EVENT_TIMER: read_value = {24'd0, event_timer};
+          WORD_EVENT_TICK: read_value = {22'd0, event_tick};
+          default: read_value = '0;
+        endcase
+      end
       default: read_value = '0;
     endcase
   end
