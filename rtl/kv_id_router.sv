module kv_id_router #(
  parameter int ENGINES = 4,
  parameter int RETURN_DEPTH = 8,
  parameter int ROUTER_BUFFER = 12,
  parameter int NEAR_ENGINES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_clear,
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
  output logic [3:0]         far_r_id,
  output logic [511:0]       far_r_data,
  output logic [1:0]         far_r_resp,
  output logic               far_r_last,
  input  logic [ENGINES-1:0] engine_r_credit
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int CREDIT_BITS = $clog2(RETURN_DEPTH + 1) + 2;
  localparam int SLOT_BITS = $clog2(ROUTER_BUFFER);
  localparam int COUNT_BITS = $clog2(ROUTER_BUFFER + 2);
  localparam int BEAT_WIDTH = 521;
  localparam int STORE_WIDTH = 519;
  // copies of the slot select, each driving the read mux of one share of the stored beat's bits
  localparam int SELECT_COPIES = 4;

  logic                     edge_valid;
  logic [BEAT_WIDTH-1:0]    edge_beat;
  logic [ENGINE_BITS-1:0]   edge_engine;
  logic                     edge_control;
  logic                     clk_edge;

  logic [ROUTER_BUFFER-1:0] free_slots;
  logic [ROUTER_BUFFER-1:0] lowest_free;
  logic [ROUTER_BUFFER-1:0] write_slot;
  logic [SLOT_BITS-1:0]     write_index;
  logic [STORE_WIDTH-1:0]   store [ROUTER_BUFFER];
  logic [COUNT_BITS-1:0]    occupied;
  logic [COUNT_BITS-1:0]    reserved;

  logic [SLOT_BITS-1:0]     queue [ENGINES][ROUTER_BUFFER];
  logic [SLOT_BITS-1:0]     queue_head [ENGINES];
  logic [SLOT_BITS-1:0]     queue_tail [ENGINES];
  logic [COUNT_BITS-1:0]    queue_count [ENGINES];
  logic [SLOT_BITS-1:0]     queue_first [ENGINES];
  logic [ROUTER_BUFFER-1:0] head_slot [ENGINES];
  logic [ENGINES-1:0]       push;

  logic [ENGINE_BITS-1:0]   control_engine [ROUTER_BUFFER];
  logic [SLOT_BITS-1:0]     control_slot [ROUTER_BUFFER];
  logic [SLOT_BITS-1:0]     control_head;
  logic [ENGINE_BITS-1:0]   control_first_engine;
  logic [SLOT_BITS-1:0]     control_first_slot;
  logic [SLOT_BITS-1:0]     control_tail;
  logic                     control_ready;
  logic [COUNT_BITS-1:0]    control_count;
  logic                     control_push;
  logic [ENGINES-1:0]       control_grant;
  logic [ROUTER_BUFFER-1:0] control_pick_slot;

  logic signed [CREDIT_BITS-1:0] credit [ENGINES];
  logic signed [CREDIT_BITS-1:0] credit_keep [ENGINES];
  logic signed [CREDIT_BITS-1:0] credit_take [ENGINES];
  logic [ENGINES-1:0]       credit_ready;
  logic [ENGINES-1:0]       credit_empty;
  logic [ENGINES-1:0]       request;
  logic [ENGINES-1:0]       data_grant;
  logic [ENGINE_BITS-1:0]   data_index;
  logic [ENGINES-1:0]       grant;
  logic [ENGINE_BITS-1:0]   grant_index;
  logic [ENGINE_BITS-1:0]   last_engine;
  logic                     pick;
  logic [ROUTER_BUFFER-1:0] pick_slot;

  logic                     send_valid;
  logic [ENGINE_BITS-1:0]   send_engine;
  logic [ROUTER_BUFFER-1:0] send_slot [SELECT_COPIES];
  logic [STORE_WIDTH-1:0]   send_beat;
  logic [STORE_WIDTH-1:0]   bus_beat;
  logic                     clk_bus;
  logic                     send_near;
  logic [STORE_WIDTH-1:0]   far_hop;
  logic                     clk_hop;
  logic                     hop_valid;
  logic [ENGINE_BITS-1:0]   hop_engine;
  logic [STORE_WIDTH-1:0]   far_beat;
  logic                     clk_far;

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

  assign edge_engine = edge_beat[520 -: ENGINE_BITS];

  // page-list and walk beats (ids 14 and 15) take no engine fifo entry
  assign edge_control = (edge_beat[518:516] == 3'b111);

  // free slot for the edge beat, lowest first
  assign lowest_free = free_slots & (~free_slots + 1'b1);
  assign write_slot = edge_valid ? lowest_free : '0;

  always_comb begin
    write_index = '0;
    for (int s = 0; s < ROUTER_BUFFER; s++) begin
      if (lowest_free[s]) begin
        write_index = write_index | SLOT_BITS'(s);
      end
    end
  end

  // shared storage, one gated bank a slot. A slot's bank loads the edge register whenever the slot is the
  // lowest free one: a free slot holds nothing until a beat is written into it, and the beat's own write
  // happens on the same terms, so edge_valid stays off the path to the clock gate's enable
  for (genvar s = 0; s < ROUTER_BUFFER; s++) begin : g_slot
    logic                   clk_slot;
    logic [STORE_WIDTH-1:0] slot_beat;

    kv_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (lowest_free[s]),
      .test_enable (scan_enable),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_beat <= edge_beat[STORE_WIDTH-1:0];
    end

    assign store[s] = slot_beat;
  end

  // per-engine queues of data slot indexes
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      push[e] = edge_valid && !edge_control && (edge_engine == ENGINE_BITS'(e));
      queue_first[e] = '0;
      for (int s = 0; s < ROUTER_BUFFER; s++) begin
        if (queue_head[e] == SLOT_BITS'(s)) begin
          queue_first[e] = queue[e][s];
        end
      end
      head_slot[e] = '0;
      for (int s = 0; s < ROUTER_BUFFER; s++) begin
        head_slot[e][s] = (queue_first[e] == SLOT_BITS'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        queue_head[e] <= '0;
        queue_tail[e] <= '0;
        queue_count[e] <= '0;
        for (int s = 0; s < ROUTER_BUFFER; s++) begin
          queue[e][s] <= '0;
        end
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < ROUTER_BUFFER; s++) begin
          if (push[e] && (queue_tail[e] == SLOT_BITS'(s))) begin
            queue[e][s] <= write_index;
          end
        end
        if (push[e]) begin
          queue_tail[e] <= (queue_tail[e] == SLOT_BITS'(ROUTER_BUFFER - 1)) ? '0 : queue_tail[e] + 1'b1;
        end
        if (data_grant[e] && !control_ready) begin
          queue_head[e] <= (queue_head[e] == SLOT_BITS'(ROUTER_BUFFER - 1)) ? '0 : queue_head[e] + 1'b1;
        end
        queue_count[e] <= queue_count[e] + COUNT_BITS'(push[e]) - COUNT_BITS'(data_grant[e] && !control_ready);
      end
    end
  end

  // one queue of page-list and walk beats for the row, in arrival order
  assign control_push = edge_valid && edge_control;
  assign control_ready = (control_count != '0);

  always_comb begin
    control_first_engine = '0;
    control_first_slot = '0;
    for (int s = 0; s < ROUTER_BUFFER; s++) begin
      if (control_head == SLOT_BITS'(s)) begin
        control_first_engine = control_engine[s];
        control_first_slot = control_slot[s];
      end
    end
    control_grant = '0;
    control_pick_slot = '0;
    for (int e = 0; e < ENGINES; e++) begin
      control_grant[e] = control_ready && (control_first_engine == ENGINE_BITS'(e));
    end
    for (int s = 0; s < ROUTER_BUFFER; s++) begin
      control_pick_slot[s] = control_ready && (control_first_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_head <= '0;
      control_tail <= '0;
      control_count <= '0;
      for (int s = 0; s < ROUTER_BUFFER; s++) begin
        control_engine[s] <= '0;
        control_slot[s] <= '0;
      end
    end else begin
      for (int s = 0; s < ROUTER_BUFFER; s++) begin
        if (control_push && (control_tail == SLOT_BITS'(s))) begin
          control_engine[s] <= edge_engine;
          control_slot[s] <= write_index;
        end
      end
      if (control_push) begin
        control_tail <= (control_tail == SLOT_BITS'(ROUTER_BUFFER - 1)) ? '0 : control_tail + 1'b1;
      end
      if (control_ready) begin
        control_head <= (control_head == SLOT_BITS'(ROUTER_BUFFER - 1)) ? '0 : control_head + 1'b1;
      end
      control_count <= control_count + COUNT_BITS'(control_push) - COUNT_BITS'(control_ready);
    end
  end

  // round robin over engines with a queued data beat and a return credit
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      request[e] = (queue_count[e] != '0) && (credit_ready[e] || (credit_empty[e] && engine_r_credit[e]));
      credit_keep[e] = credit[e] + CREDIT_BITS'(engine_r_credit[e]);
      credit_take[e] = credit_keep[e] - CREDIT_BITS'(1);
    end
  end

  kv_round_robin #(
    .WIDTH (ENGINES)
  ) u_pick (
    .request (request),
    .last    (last_engine),
    .grant   (data_grant),
    .index   (data_index)
  );

  // a control beat goes first and without a credit check. The engine returns
  // its credit at once, so the counter may run below zero for a few cycles.
  assign grant = control_ready ? control_grant : data_grant;
  assign pick = control_ready || (|request);

  always_comb begin
    grant_index = data_index;
    if (control_ready) begin
      grant_index = control_first_engine;
    end
  end

  always_comb begin
    pick_slot = control_pick_slot;
    for (int e = 0; e < ENGINES; e++) begin
      pick_slot = pick_slot | ((data_grant[e] && !control_ready) ? head_slot[e] : '0);
    end
  end

  assign reserved = occupied + COUNT_BITS'(edge_valid) + COUNT_BITS'(rready);

  // rready leaves room for the beat that may reach the edge register now and for the next one.
  // A picked slot is free at once, since its read and a new write into it meet at the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      rready <= 1'b0;
      edge_valid <= 1'b0;
      free_slots <= '1;
      occupied <= '0;
      last_engine <= ENGINE_BITS'(ENGINES - 1);
      send_valid <= 1'b0;
      send_engine <= '0;
      for (int c = 0; c < SELECT_COPIES; c++) begin
        send_slot[c] <= '0;
      end
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= CREDIT_BITS'(RETURN_DEPTH);
        credit_ready[e] <= 1'b1;
        credit_empty[e] <= 1'b0;
      end
    end else begin
      rready <= ~port_clear & (pick ? (reserved <= COUNT_BITS'(ROUTER_BUFFER)) : (reserved <= COUNT_BITS'(ROUTER_BUFFER - 1)));
      edge_valid <= rready && rvalid;
      free_slots <= (free_slots & ~write_slot) | pick_slot;
      occupied <= occupied + COUNT_BITS'(edge_valid) - COUNT_BITS'(pick);
      if (!control_ready && (|request)) begin
        last_engine <= data_index;
      end
      send_valid <= pick;
      send_engine <= grant_index;
      for (int c = 0; c < SELECT_COPIES; c++) begin
        send_slot[c] <= pick_slot;
      end
      // sign and zero flags of both outcomes are ready before the grant settles
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= grant[e] ? credit_take[e] : credit_keep[e];
        credit_ready[e] <= grant[e] ? (credit_take[e] > 0) : (credit_keep[e] > 0);
        credit_empty[e] <= grant[e] ? (credit_take[e] == 0) : (credit_keep[e] == 0);
      end
    end
  end

  // slot read into the bus registers, each share of the bits from its own copy of the select
  always_comb begin
    send_beat = '0;
    for (int b = 0; b < STORE_WIDTH; b++) begin
      for (int s = 0; s < ROUTER_BUFFER; s++) begin
        send_beat[b] = send_beat[b] | (send_slot[b * SELECT_COPIES / STORE_WIDTH][s] & store[s][b]);
      end
    end
  end

  // the near bus register serves the two engines beside the router. The far engines lie up to three quarters
  // of a row away, so their beats take a hop register beside the store and reach the far bus register over
  // those engines a cycle later
  assign send_near = (send_engine < ENGINE_BITS'(NEAR_ENGINES));

  kv_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (send_valid & send_near),
    .test_enable (scan_enable),
    .gated_clk   (clk_bus)
  );

  always_ff @(posedge clk_bus) begin
    bus_beat <= send_beat;
  end

  kv_clock_gate u_gate_hop (
    .clk         (clk),
    .enable      (send_valid & ~send_near),
    .test_enable (scan_enable),
    .gated_clk   (clk_hop)
  );

  always_ff @(posedge clk_hop) begin
    far_hop <= send_beat;
  end

  kv_clock_gate u_gate_far (
    .clk         (clk),
    .enable      (hop_valid),
    .test_enable (scan_enable),
    .gated_clk   (clk_far)
  );

  always_ff @(posedge clk_far) begin
    far_beat <= far_hop;
  end

  // valids follow their beat's path
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
      hop_engine <= '0;
      engine_r_valid <= '0;
    end else begin
      hop_valid <= send_valid && !send_near;
      hop_engine <= send_engine;
      for (int e = 0; e < ENGINES; e++) begin
        if (e < NEAR_ENGINES) begin
          engine_r_valid[e] <= send_valid && (send_engine == ENGINE_BITS'(e));
        end else begin
          engine_r_valid[e] <= hop_valid && (hop_engine == ENGINE_BITS'(e));
        end
      end
    end
  end

  assign engine_r_id = bus_beat[518:515];
  assign engine_r_data = bus_beat[514:3];
  assign engine_r_resp = bus_beat[2:1];
  assign engine_r_last = bus_beat[0];

  assign far_r_id = far_beat[518:515];
  assign far_r_data = far_beat[514:3];
  assign far_r_resp = far_beat[2:1];
  assign far_r_last = far_beat[0];

endmodule
