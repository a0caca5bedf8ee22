module kv_dispatch #(
  parameter int ENGINES = 8,
  parameter int CPL_DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_clear,
  input  logic                  scan_enable,
  input  logic                  enable,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [31:0]           cpl_data,

  output logic [ENGINES-1:0]    engine_desc_valid,
  output logic [127:0]          engine_desc_data,
  output logic [7:0]            engine_desc_tag,
  input  logic [ENGINES-1:0]    engine_desc_credit,
  input  logic [ENGINES-1:0]    engine_cpl_valid,
  input  logic [32*ENGINES-1:0] engine_cpl_data,
  output logic [ENGINES-1:0]    engine_cpl_credit,

  output logic [31:0]           desc_count,
  output logic [31:0]           cpl_count,
  output logic [ENGINES-1:0]    engine_busy
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int SLOT_BITS = $clog2(CPL_DEPTH);
  localparam int RECORD_WIDTH = 26;

  logic                   accept;
  logic                   held_valid;
  logic [127:0]           held_data;
  logic                   clk_held;
  logic                   clk_out;
  logic [2:0]             credit [ENGINES];
  logic [2:0]             credit_next [ENGINES];
  logic [ENGINES-1:0]     has_credit;
  logic [ENGINES-1:0]     has_several;
  logic                   credit_any;
  logic                   credit_several;
  logic                   credit_left;
  logic [ENGINES-1:0]     pick;
  logic [ENGINE_BITS-1:0] pick_index;
  logic [ENGINE_BITS-1:0] pick_last;
  logic [7:0]             tag;
  logic [2:0]             active [ENGINES];

  logic [RECORD_WIDTH-1:0] queue [ENGINES][CPL_DEPTH];
  logic [SLOT_BITS-1:0]    queue_write [ENGINES];
  logic [SLOT_BITS-1:0]    queue_read [ENGINES];
  logic [SLOT_BITS:0]      queue_count [ENGINES];
  logic [ENGINES-1:0]      queue_ready;
  logic [RECORD_WIDTH-1:0] queue_head [ENGINES];
  logic                    cpl_load;
  logic [ENGINES-1:0]      cpl_pick;
  logic [ENGINE_BITS-1:0]  cpl_pick_index;
  logic [ENGINE_BITS-1:0]  cpl_last;
  logic [ENGINES-1:0]      cpl_pop;
  logic [RECORD_WIDTH-1:0] cpl_record;
  logic [SLOT_BITS:0]      count_kept [ENGINES];
  logic [SLOT_BITS:0]      count_popped [ENGINES];
  logic                    desc_taken;
  logic                    cpl_taken;

  // descriptor intake
  assign accept = desc_valid & desc_ready;

  kv_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_data <= desc_data;
  end

  // desc credits, counted from zero
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_next[e] = credit[e] + {2'b0, engine_desc_credit[e]} - {2'b0, held_valid & pick[e]};
      has_credit[e] = credit[e] != '0;
      has_several[e] = credit[e] > 3'd1;
    end
  end

  // some credit is left after this cycle, from the registered counts alone
  always_comb begin
    credit_several = |has_several;
    for (int e = 0; e < ENGINES; e++) begin
      for (int f = e + 1; f < ENGINES; f++) begin
        credit_several = credit_several | (has_credit[e] & has_credit[f]);
      end
    end
  end

  assign credit_any = |has_credit;
  assign credit_left = (|engine_desc_credit) | credit_several | (credit_any & ~held_valid);

  kv_round_robin #(
    .WIDTH (ENGINES)
  ) u_pick (
    .request (has_credit),
    .last    (pick_last),
    .grant   (pick),
    .index   (pick_index)
  );

  // a held descriptor always finds a credit, so ready skips the cycle after an acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
      held_valid <= 1'b0;
      pick_last <= '0;
      tag <= '0;
      desc_count <= '0;
      desc_taken <= 1'b0;
      engine_desc_valid <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= '0;
      end
    end else begin
      desc_ready <= ~port_clear & enable & credit_left & ~accept;
      held_valid <= accept;
      engine_desc_valid <= held_valid ? pick : '0;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= credit_next[e];
      end
      if (held_valid) begin
        pick_last <= pick_index;
        tag <= tag + 8'd1;
      end
      // the counters lag their port by a cycle, which keeps the adders off the port paths
      desc_taken <= accept;
      if (desc_taken) begin
        desc_count <= desc_count + 32'd1;
      end
    end
  end

  kv_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_enable),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    engine_desc_data <= held_data;
    engine_desc_tag <= tag;
  end

  // descriptors out minus completions back
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        active[e] <= '0;
      end else begin
        active[e] <= active[e] + {2'b0, engine_desc_valid[e]} - {2'b0, engine_cpl_valid[e]};
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_busy[e] = active[e] != '0;
    end
  end

  // completion queues
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        queue_write[e] <= '0;
        queue_read[e] <= '0;
        queue_count[e] <= '0;
      end else begin
        if (engine_cpl_valid[e]) begin
          queue_write[e] <= queue_write[e] + 1'b1;
        end
        if (cpl_pop[e]) begin
          queue_read[e] <= queue_read[e] + 1'b1;
        end
        queue_count[e] <= cpl_pop[e] ? count_popped[e] : count_kept[e];
      end
      if (engine_cpl_valid[e]) begin
        queue[e][queue_write[e]] <= {engine_cpl_data[32*e+27 +: 2], engine_cpl_data[32*e +: 24]};
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      queue_ready[e] = queue_count[e] != '0;
      queue_head[e] = queue[e][queue_read[e]];
      count_kept[e] = queue_count[e] + {{SLOT_BITS{1'b0}}, engine_cpl_valid[e]};
      count_popped[e] = count_kept[e] - 1'b1;
    end
  end

  // completion merge
  kv_round_robin #(
    .WIDTH (ENGINES)
  ) u_cpl_pick (
    .request (queue_ready),
    .last    (cpl_last),
    .grant   (cpl_pick),
    .index   (cpl_pick_index)
  );

  assign cpl_load = ~cpl_valid | cpl_ready;
  assign cpl_pop = cpl_load ? cpl_pick : '0;

  always_comb begin
    cpl_record = '0;
    for (int e = 0; e < ENGINES; e++) begin
      cpl_record = cpl_record | (cpl_pick[e] ? queue_head[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      cpl_last <= '0;
      cpl_count <= '0;
      cpl_taken <= 1'b0;
      engine_cpl_credit <= '0;
    end else begin
      engine_cpl_credit <= cpl_pop;
      if (cpl_load) begin
        cpl_valid <= ~port_clear & (|queue_ready);
        cpl_data <= {3'b0, cpl_record[25:24], cpl_pick_index, cpl_record[23:0]};
      end else if (port_clear) begin
        cpl_valid <= 1'b0;
      end
      if (cpl_load && (|queue_ready)) begin
        cpl_last <= cpl_pick_index;
      end
      cpl_taken <= cpl_valid & cpl_ready;
      if (cpl_taken) begin
        cpl_count <= cpl_count + 32'd1;
      end
    end
  end

endmodule
