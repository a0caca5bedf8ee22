module kv_id_router #(
  parameter int ENGINES = 4,
  parameter int RETURN_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  input  logic               rvalid,
  output logic               rready,
  input  logic [5:0]         rid,
  input  logic [511:0]       rdata,
  input  logic [1:0]         rresp,
  input  logic               rlast,

  output logic [ENGINES-1:0] engine_r_valid,
  output logic [3:0]         engine_r_id,
  output logic [511:0]       engine_r_data,
  output logic [1:0]         engine_r_resp,
  output logic               engine_r_last,
  input  logic [ENGINES-1:0] engine_r_credit
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int CREDIT_BITS = $clog2(RETURN_DEPTH + 1);
  localparam int BEAT_WIDTH = 521;

  logic                   edge_valid;
  logic [BEAT_WIDTH-1:0]  edge_beat;
  logic                   head_valid;
  logic [BEAT_WIDTH-1:0]  head_beat;
  logic                   head_free;
  logic                   head_load;
  logic                   next_valid;
  logic [ENGINE_BITS-1:0] next_engine;
  logic                   next_send;
  logic                   send;
  logic [ENGINE_BITS-1:0] head_engine;
  logic [CREDIT_BITS-1:0] credit [ENGINES];
  logic [CREDIT_BITS-1:0] credit_next [ENGINES];
  logic                   clk_edge;
  logic                   clk_head;

  // edge register, loaded whenever rready is high
  kv_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (rready),
    .test_enable (scan_enable),
    .gated_clk   (clk_edge)
  );

  always_ff @(posedge clk_edge) begin
    edge_beat <= {rid, rdata, rresp, rlast};
  end

  // head register drives the row's return bus
  assign head_free = ~head_valid | send;
  assign head_load = head_free & edge_valid;

  kv_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    head_beat <= edge_beat;
  end

  assign head_engine = head_beat[520 -: ENGINE_BITS];
  assign next_valid = head_free ? edge_valid : head_valid;
  assign next_engine = head_free ? edge_beat[520 -: ENGINE_BITS] : head_engine;

  // return credits, starting at the engine's return FIFO depth
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_next[e] = credit[e] + {{(CREDIT_BITS-1){1'b0}}, engine_r_credit[e]} - {{(CREDIT_BITS-1){1'b0}}, engine_r_valid[e]};
    end
  end

  assign next_send = next_valid & (credit_next[next_engine] != '0);

  // rready stays low while the head waits for a credit
  always_ff @(posedge clk) begin
    if (rst) begin
      rready <= 1'b0;
      edge_valid <= 1'b0;
      head_valid <= 1'b0;
      send <= 1'b0;
      engine_r_valid <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= CREDIT_BITS'(RETURN_DEPTH);
      end
    end else begin
      rready <= ~(next_valid & ~next_send);
      edge_valid <= rready ? rvalid : (edge_valid & ~head_free);
      head_valid <= next_valid;
      send <= next_send;
      for (int e = 0; e < ENGINES; e++) begin
        engine_r_valid[e] <= next_send & (next_engine == ENGINE_BITS'(e));
        credit[e] <= credit_next[e];
      end
    end
  end

  assign engine_r_id = head_beat[518:515];
  assign engine_r_data = head_beat[514:3];
  assign engine_r_resp = head_beat[2:1];
  assign engine_r_last = head_beat[0];

endmodule
