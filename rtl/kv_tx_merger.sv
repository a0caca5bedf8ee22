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

  output logic                   word_valid,
  input  logic                   word_ready,
  output logic [128*LANES-1:0]   word_data,
  output logic [LANES-1:0]       word_lane_valid,
  output logic [LANES-1:0]       word_lane_last,
  output logic [44*LANES-1:0]    word_lane_addr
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
        queue_count[l] <= word_ready ? count_popped[l] : count_kept[l];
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

  // word of every lane that holds a beat, taken by the transmit slice whenever its skid entry is free
  assign pop = word_ready ? queue_ready : '0;
  assign word_valid = |queue_ready;
  assign word_lane_valid = queue_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_out
    assign word_data[128*l +: 128] = queue_ready[l] ? queue_head[l][127:0] : '0;
    assign word_lane_addr[44*l +: 44] = queue_ready[l] ? queue_head[l][171:128] : '0;
    assign word_lane_last[l] = queue_ready[l] & queue_head[l][172];
  end

  // a beat's credit returns as it leaves its queue
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= pop;
    end
  end

endmodule
