module kv_tx_merger #(
  parameter int LANES = 8,
  parameter int TX_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_enable,

  input  logic [LANES-1:0]       lane_in_valid,
  input  logic [128*LANES-1:0]   lane_in_data,
  input  logic [44*LANES-1:0]    lane_in_addr,
  input  logic [LANES-1:0]       lane_in_last,
  output logic [LANES-1:0]       lane_credit,
  output logic [LANES-1:0]       lane_done,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [128*LANES-1:0]   tx_data,
  output logic [LANES-1:0]       tx_lane_valid,
  output logic [LANES-1:0]       tx_lane_last,
  output logic [44*LANES-1:0]    tx_lane_addr
);

  localparam int SLOT_BITS = $clog2(TX_DEPTH);
  localparam int BEAT_WIDTH = 173;

  logic [BEAT_WIDTH-1:0]  queue [LANES][TX_DEPTH];
  logic [SLOT_BITS-1:0]   queue_write [LANES];
  logic [SLOT_BITS-1:0]   queue_read [LANES];
  logic [SLOT_BITS:0]     queue_count [LANES];
  logic [SLOT_BITS:0]     count_kept [LANES];
  logic [SLOT_BITS:0]     count_popped [LANES];
  logic [LANES-1:0]       queue_ready;
  logic [BEAT_WIDTH-1:0]  queue_head [LANES];
  logic [LANES*TX_DEPTH-1:0] slot_load;
  logic [LANES*TX_DEPTH-1:0] clk_slot;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0]       clk_lane;
  logic                   load;
  logic                   taken;
  logic [LANES-1:0]       pop;

  // lane queues, one gate a slot
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar s = 0; s < TX_DEPTH; s++) begin : g_slot
      assign slot_load[l*TX_DEPTH+s] = lane_in_valid[l] & (queue_write[l] == SLOT_BITS'(s));

      kv_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_load[l*TX_DEPTH+s]),
        .test_enable (scan_enable),
        .gated_clk   (clk_slot[l*TX_DEPTH+s])
      );

      logic [BEAT_WIDTH-1:0] entry;

      always_ff @(posedge clk_slot[l*TX_DEPTH+s]) begin
        entry <= {lane_in_last[l], lane_in_addr[44*l +: 44], lane_in_data[128*l +: 128]};
      end

      assign queue[l][s] = entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        queue_write[l] <= '0;
        queue_read[l] <= '0;
        queue_count[l] <= '0;
      end else begin
        if (lane_in_valid[l]) begin
          queue_write[l] <= queue_write[l] + 1'b1;
        end
        if (pop[l]) begin
          queue_read[l] <= queue_read[l] + 1'b1;
        end
        queue_count[l] <= load ? count_popped[l] : count_kept[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queue_ready[l] = queue_count[l] != '0;
      queue_head[l] = queue[l][queue_read[l]];
      count_kept[l] = queue_count[l] + {{SLOT_BITS{1'b0}}, lane_in_valid[l]};
      count_popped[l] = count_kept[l] - {{SLOT_BITS{1'b0}}, queue_ready[l]};
    end
  end

  // output word at the east edge, loaded under tx_ready, which selects between counts made ahead
  assign taken = tx_valid & tx_ready;
  assign load = ~tx_valid | tx_ready;
  assign pop = load ? queue_ready : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_lane_valid <= '0;
      tx_lane_last <= '0;
      lane_credit <= '0;
      lane_done <= '0;
    end else begin
      if (load) begin
        tx_valid <= |queue_ready;
        tx_lane_valid <= queue_ready;
        for (int l = 0; l < LANES; l++) begin
          tx_lane_last[l] <= queue_ready[l] & queue_head[l][172];
        end
      end
      lane_credit <= taken ? tx_lane_valid : '0;
      lane_done <= taken ? (tx_lane_valid & tx_lane_last) : '0;
    end
  end

  // a lane that stays empty keeps its zeros without a clock. The gate follows registered state alone, because
  // tx_ready would reach its enable too late behind the gate's early clock, and tx_ready selects the load instead
  for (genvar l = 0; l < LANES; l++) begin : g_out
    assign lane_load[l] = queue_ready[l] | tx_lane_valid[l] | rst;

    kv_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (lane_load[l]),
      .test_enable (scan_enable),
      .gated_clk   (clk_lane[l])
    );

    logic [127:0] data;
    logic [43:0]  addr;
    logic [171:0] lane_next;

    // the next word is ready before tx_ready settles, which then only selects the load
    assign lane_next = queue_ready[l] ? queue_head[l][171:0] : '0;

    always_ff @(posedge clk_lane[l]) begin
      if (rst) begin
        data <= '0;
        addr <= '0;
      end else if (load) begin
        data <= lane_next[127:0];
        addr <= lane_next[171:128];
      end
    end

    assign tx_data[128*l +: 128] = data;
    assign tx_lane_addr[44*l +: 44] = addr;
  end

endmodule
