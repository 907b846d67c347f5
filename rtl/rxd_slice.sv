// Full-throughput register slice with a registered ready on its input side.
module rxd_slice #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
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
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= hold_valid ? hold_data : in_data;
    end
    if (!load_out && accept) begin
      hold_data <= in_data;
    end
  end

endmodule
