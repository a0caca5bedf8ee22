module kv_ar_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        scan_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [5:0]  in_id,
  input  logic [47:0] in_addr,
  input  logic [7:0]  in_len,

  output logic        arvalid,
  input  logic        arready,
  output logic [5:0]  arid,
  output logic [47:0] araddr,
  output logic [7:0]  arlen
);

  localparam int WIDTH = 62;

  logic             skid_valid;
  logic [WIDTH-1:0] skid;
  logic             clk_skid;
  logic             accept;
  logic             load;
  logic             clk_out;

  assign in_ready = ~skid_valid;
  assign accept = in_valid & ~skid_valid;
  assign load = ~arvalid | arready;

  // handshake
  always_ff @(posedge clk) begin
    if (port_clear) begin
      arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        arvalid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= ~arready;
      end else begin
        skid_valid <= accept & arvalid & ~arready;
      end
    end
  end

  // the skid entry loads on every offered request while it is free, so arready never reaches its gate
  kv_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid <= {in_id, in_addr, in_len};
  end

  // request register at the pins
  kv_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (accept | skid_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (rst) begin
      {arid, araddr, arlen} <= '0;
    end else if (load && skid_valid) begin
      {arid, araddr, arlen} <= skid;
    end else if (load) begin
      {arid, araddr, arlen} <= {in_id, in_addr, in_len};
    end
  end

endmodule
