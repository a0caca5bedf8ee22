module kv_port_slice #(
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_clear,
  input  logic             scan_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid;
  logic             clk_skid;
  logic             accept;
  logic             load;
  logic             clk_out;
  logic [WIDTH-1:0] next_data;

  assign in_ready = ~skid_valid;
  assign accept = in_valid & ~skid_valid;
  assign load = ~out_valid | out_ready;

  // handshake
  always_ff @(posedge clk) begin
    if (port_clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= ~out_ready;
      end else begin
        skid_valid <= accept & out_valid & ~out_ready;
      end
    end
  end

  // the skid entry loads on every offered word while it is free, so the ready input never reaches its gate
  kv_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid <= in_data;
  end

  // output register at the pins
  kv_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (accept | skid_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (clk_out)
  );

  // the ready input reaches only the load enable, never the data select
  assign next_data = rst ? '0 : (skid_valid ? skid : in_data);

  always_ff @(posedge clk_out) begin
    if (load || rst) begin
      out_data <= next_data;
    end
  end

endmodule
