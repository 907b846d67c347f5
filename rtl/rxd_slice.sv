// Full-throughput register slice with a registered ready on its input side.
module rxd_slice #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0                 // clock-gate the data registers
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_enable,                    // low: stop accepting from the next cycle
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic accept;
  logic load_out;
  logic hold_valid_next;

  assign accept = in_valid & in_ready;
  assign load_out = out_ready | ~out_valid;
  assign hold_valid_next = load_out ? 1'b0 : (hold_valid | accept);

  // HANDSHAKE FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= hold_valid | accept;
      end
      hold_valid <= hold_valid_next;
      in_ready <= ~hold_valid_next & in_enable;
    end
  end

  // DATA
  // in_ready is low while the hold register is full, so the hold register can
  // load whenever in_ready is high. This keeps out_ready and in_valid off its
  // enables. A gated slice loads it only on an accepted beat, to save clock power.
  if (GATED) begin : g_gated
    logic out_clk;
    logic hold_clk;

    // Used only where the downstream ready is an internal flop, never on a port.
    rxd_clock_gate u_out_gate (
      .clk(clk),
      .enable(load_out & (hold_valid | accept)),
      .test_enable(test_enable),
      .gated_clk(out_clk)
    );

    rxd_clock_gate u_hold_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(test_enable),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= hold_valid ? hold_data : in_data;
    end

    always_ff @(posedge hold_clk) begin
      hold_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load_out) begin
        out_data <= hold_valid ? hold_data : in_data;
      end
      if (in_ready) begin
        hold_data <= in_data;
      end
    end
  end

endmodule
