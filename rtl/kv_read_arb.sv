module kv_read_arb #(
  parameter int ENGINES = 4,
  parameter int AR_DEPTH = 2,
  parameter int LIST_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_enable,

  input  logic [ENGINES-1:0]    engine_ar_valid,
  input  logic [4*ENGINES-1:0]  engine_ar_id,
  input  logic [48*ENGINES-1:0] engine_ar_addr,
  input  logic [8*ENGINES-1:0]  engine_ar_len,
  output logic [ENGINES-1:0]    engine_ar_credit,

  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [5:0]            request_id,
  output logic [47:0]           request_addr,
  output logic [7:0]            request_len
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int SLOT_BITS = $clog2(AR_DEPTH);
  localparam int RECORD_WIDTH = 60;
  localparam int LIST_BITS = $clog2(LIST_DEPTH);
  localparam logic [3:0] LIST_ID = 4'd14;

  logic [RECORD_WIDTH-1:0] queue [ENGINES][AR_DEPTH];
  logic [SLOT_BITS-1:0]    queue_write [ENGINES];
  logic [SLOT_BITS-1:0]    queue_read [ENGINES];
  logic [SLOT_BITS:0]      queue_count [ENGINES];
  logic [SLOT_BITS:0]      count_kept [ENGINES];
  logic [SLOT_BITS:0]      count_popped [ENGINES];
  logic [ENGINES-1:0]      queue_ready;
  logic [RECORD_WIDTH-1:0] queue_head [ENGINES];
  logic [ENGINES*AR_DEPTH-1:0] slot_load;
  logic [ENGINES*AR_DEPTH-1:0] clk_slot;

  logic                    load;
  logic                    out_load;
  logic                    skid_valid;
  logic [ENGINE_BITS+RECORD_WIDTH-1:0] skid;
  logic                    clk_skid;
  logic [ENGINES-1:0]      pick;
  logic [ENGINE_BITS-1:0]  pick_index;
  logic [ENGINE_BITS-1:0]  pick_last;
  logic [ENGINES-1:0]      pop;
  logic [ENGINES-1:0]      issue;

  logic [ENGINES-1:0]      head_list;
  logic [ENGINES-1:0]      head_free;
  logic [ENGINES-1:0]      move;
  logic [41:0]             list [ENGINES][LIST_DEPTH];
  logic [LIST_BITS-1:0]    list_write [ENGINES];
  logic [LIST_BITS-1:0]    list_read [ENGINES];
  logic [LIST_BITS:0]      list_count [ENGINES];
  logic [ENGINES-1:0]      list_ready;
  logic [ENGINES*LIST_DEPTH-1:0] list_load;
  logic [ENGINES*LIST_DEPTH-1:0] clk_list;
  logic [ENGINES-1:0]      request;
  logic [RECORD_WIDTH-1:0] candidate [ENGINES];

  logic [RECORD_WIDTH-1:0] record;
  logic                    clk_out;

  // request queues, one gate a slot
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar s = 0; s < AR_DEPTH; s++) begin : g_slot
      assign slot_load[e*AR_DEPTH+s] = engine_ar_valid[e] & (queue_write[e] == SLOT_BITS'(s));

      kv_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_load[e*AR_DEPTH+s]),
        .test_enable (scan_enable),
        .gated_clk   (clk_slot[e*AR_DEPTH+s])
      );

      logic [RECORD_WIDTH-1:0] entry;

      always_ff @(posedge clk_slot[e*AR_DEPTH+s]) begin
        entry <= {engine_ar_id[4*e +: 4], engine_ar_addr[48*e +: 48], engine_ar_len[8*e +: 8]};
      end

      assign queue[e][s] = entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        queue_write[e] <= '0;
        queue_read[e] <= '0;
        queue_count[e] <= '0;
      end else begin
        if (engine_ar_valid[e]) begin
          queue_write[e] <= queue_write[e] + 1'b1;
        end
        if (pop[e]) begin
          queue_read[e] <= queue_read[e] + 1'b1;
        end
        queue_count[e] <= pop[e] ? count_popped[e] : count_kept[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      queue_ready[e] = queue_count[e] != '0;
      queue_head[e] = queue[e][queue_read[e]];
      count_kept[e] = queue_count[e] + {{SLOT_BITS{1'b0}}, engine_ar_valid[e]};
      count_popped[e] = count_kept[e] - 1'b1;
    end
  end

  // page-list lists, served ahead of the queue heads
  for (genvar e = 0; e < ENGINES; e++) begin : g_list
    for (genvar s = 0; s < LIST_DEPTH; s++) begin : g_slot
      assign list_load[e*LIST_DEPTH+s] = move[e] & (list_write[e] == LIST_BITS'(s));

      kv_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (list_load[e*LIST_DEPTH+s]),
        .test_enable (scan_enable),
        .gated_clk   (clk_list[e*LIST_DEPTH+s])
      );

      logic [41:0] entry;

      always_ff @(posedge clk_list[e*LIST_DEPTH+s]) begin
        entry <= queue_head[e][55:14];
      end

      assign list[e][s] = entry;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      head_list[e] = queue_ready[e] & (queue_head[e][59:56] == LIST_ID);
      head_free[e] = queue_ready[e] & ~head_list[e];
      move[e] = head_list[e] & (list_count[e] != (LIST_BITS+1)'(LIST_DEPTH));
      list_ready[e] = list_count[e] != '0;
      request[e] = list_ready[e] | head_free[e];
      candidate[e] = list_ready[e] ? {LIST_ID, list[e][list_read[e]], 6'd0, 8'd0} : queue_head[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        list_write[e] <= '0;
        list_read[e] <= '0;
        list_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (move[e]) begin
          list_write[e] <= list_write[e] + 1'b1;
        end
        if (issue[e] && list_ready[e]) begin
          list_read[e] <= list_read[e] + 1'b1;
        end
        list_count[e] <= list_count[e] + (LIST_BITS+1)'(move[e]) - (LIST_BITS+1)'(issue[e] & list_ready[e]);
      end
    end
  end

  // round robin over the row
  kv_round_robin #(
    .WIDTH (ENGINES)
  ) u_pick (
    .request (request),
    .last    (pick_last),
    .grant   (pick),
    .index   (pick_index)
  );

  assign load = ~skid_valid & (|request);
  assign issue = load ? pick : '0;
  assign pop = move | (issue & ~list_ready);
  assign out_load = ~request_valid | request_ready;

  always_comb begin
    record = '0;
    for (int e = 0; e < ENGINES; e++) begin
      record = record | (pick[e] ? candidate[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_last <= '0;
      engine_ar_credit <= '0;
    end else begin
      engine_ar_credit <= pop;
      if (load) begin
        pick_last <= pick_index;
      end
    end
  end

  // skid register for a request popped while the port stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~out_load;
    end else begin
      skid_valid <= load & ~out_load;
    end
  end

  kv_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid <= {pick_index, record};
  end

  // request register toward the port slice
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (out_load) begin
      request_valid <= skid_valid | load;
    end
  end

  kv_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (skid_valid | load | rst),
    .test_enable (scan_enable),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (rst) begin
      request_id <= '0;
      request_addr <= '0;
      request_len <= '0;
    end else if (out_load && skid_valid) begin
      request_id <= skid[61:56];
      request_addr <= skid[55:8];
      request_len <= skid[7:0];
    end else if (out_load) begin
      request_id <= {pick_index, record[59:56]};
      request_addr <= record[55:8];
      request_len <= record[7:0];
    end
  end

endmodule
