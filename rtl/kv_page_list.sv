module kv_page_list #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [47:6]             ctx_start_page_list,
  input  logic [2:0]              ctx_start_page_code,
  input  logic [2:0]              ctx_start_offset,
  input  logic [22:0]             ctx_start_tiles,

  output logic                    pl_ar_req,
  output logic [47:0]             pl_ar_addr,
  input  logic                    pl_ar_grant,

  input  logic                    list_rvalid,
  input  logic [511:0]            list_rdata,
  input  logic [1:0]              list_rresp,

  output logic [CONTEXTS-1:0]     page_valid,
  output logic [CONTEXTS*44-1:0]  page_addr,
  input  logic [CONTEXTS-1:0]     page_pop,

  output logic                    list_error_valid,
  output logic [CONTEXT_BITS-1:0] list_error_ctx
);

  // each context has at most two lines in flight
  localparam int OUTSTANDING = 1 << $clog2(2 * CONTEXTS);
  localparam int OUTSTANDING_BITS = $clog2(OUTSTANDING);

  logic [22:0]             tiles_shifted;
  logic [22:0]             tiles_mask;
  logic                    round_up;
  logic                    start_pending;
  logic [CONTEXT_BITS-1:0] start_ctx;
  logic [47:6]             start_base;
  logic [22:0]             start_shifted;
  logic                    start_round;

  logic [4:0]              count [CONTEXTS];
  logic [1:0]              in_flight [CONTEXTS];
  logic                    write_half [CONTEXTS];
  logic [3:0]              read_pointer [CONTEXTS];
  logic [23:0]             lines_left [CONTEXTS];
  logic [47:6]             line_addr [CONTEXTS];
  logic [43:0]             ring [CONTEXTS][16];
  logic [CONTEXTS-1:0]     candidate;
  logic                    pick_valid;
  logic [CONTEXT_BITS-1:0] pick;
  logic [CONTEXT_BITS-1:0] request_ctx;
  logic                    granted;

  logic [CONTEXT_BITS-1:0] outstanding_ctx [OUTSTANDING];
  logic [OUTSTANDING_BITS:0] outstanding_push;
  logic [OUTSTANDING_BITS:0] outstanding_pop;
  logic [CONTEXT_BITS-1:0] return_ctx;

  // lines needed, ceil((T*4096 + 2*offset) / (8*P)) with 8*P = 4096 << code
  assign tiles_shifted = ctx_start_tiles >> ctx_start_page_code;
  assign tiles_mask = ~(23'h7fffff << ctx_start_page_code);
  assign round_up = (ctx_start_tiles != 23'd0) & (((ctx_start_tiles & tiles_mask) != 23'd0) | (ctx_start_offset != 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      start_ctx <= '0;
      start_base <= '0;
      start_shifted <= '0;
      start_round <= 1'b0;
    end else begin
      start_pending <= ctx_start_valid;
      start_ctx <= ctx_start_ctx;
      start_base <= ctx_start_page_list;
      start_shifted <= tiles_shifted;
      start_round <= round_up;
    end
  end

  // request choice, lowest context first
  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (candidate[c]) begin
        pick_valid = 1'b1;
        pick = CONTEXT_BITS'(c);
      end
    end
  end

  assign granted = pl_ar_req & pl_ar_grant;

  // the choice waits a cycle after a grant, until the counters have moved
  always_ff @(posedge clk) begin
    if (rst) begin
      pl_ar_req <= 1'b0;
      pl_ar_addr <= '0;
      request_ctx <= '0;
    end else if (!pl_ar_req) begin
      pl_ar_req <= pick_valid;
      pl_ar_addr <= {line_addr[pick], 6'd0};
      request_ctx <= pick;
    end else if (granted) begin
      pl_ar_req <= 1'b0;
    end
  end

  // lines in flight, returned in request order
  assign return_ctx = outstanding_ctx[outstanding_pop[OUTSTANDING_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_push <= '0;
      outstanding_pop <= '0;
      for (int i = 0; i < OUTSTANDING; i++) begin
        outstanding_ctx[i] <= '0;
      end
    end else begin
      if (granted) begin
        outstanding_ctx[outstanding_push[OUTSTANDING_BITS-1:0]] <= request_ctx;
        outstanding_push <= outstanding_push + 1'b1;
      end
      if (list_rvalid) begin
        outstanding_pop <= outstanding_pop + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_error_valid <= 1'b0;
      list_error_ctx <= '0;
    end else begin
      list_error_valid <= list_rvalid & (list_rresp != 2'b00);
      list_error_ctx <= return_ctx;
    end
  end

  // per context ring of sixteen pages
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic start;
    logic load;
    logic returned;
    logic requested;

    assign start = ctx_start_valid & (ctx_start_ctx == CONTEXT_BITS'(c));
    assign load = start_pending & (start_ctx == CONTEXT_BITS'(c));
    assign returned = list_rvalid & (return_ctx == CONTEXT_BITS'(c));
    assign requested = granted & (request_ctx == CONTEXT_BITS'(c));
    assign candidate[c] = (lines_left[c] != 24'd0) & ((6'(count[c]) + {1'b0, in_flight[c], 3'd0}) <= 6'd8);

    always_ff @(posedge clk) begin
      if (rst || start) begin
        count[c] <= '0;
        in_flight[c] <= '0;
        write_half[c] <= 1'b0;
        read_pointer[c] <= '0;
        lines_left[c] <= '0;
        line_addr[c] <= '0;
      end else begin
        count[c] <= count[c] + (returned ? 5'd8 : 5'd0) - 5'(page_pop[c]);
        in_flight[c] <= in_flight[c] + 2'(requested) - 2'(returned);
        if (returned) begin
          write_half[c] <= ~write_half[c];
        end
        if (page_pop[c]) begin
          read_pointer[c] <= read_pointer[c] + 4'd1;
        end
        if (load) begin
          lines_left[c] <= {1'b0, start_shifted} + 24'(start_round);
          line_addr[c] <= start_base;
        end else if (requested) begin
          lines_left[c] <= lines_left[c] - 24'd1;
          line_addr[c] <= line_addr[c] + 42'd1;
        end
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_load;
      logic        half_clk;
      logic [43:0] entry [8];

      assign half_load = rst | (returned & (write_half[c] == 1'(h)));

      kv_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_load),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      // page address bits 47:4 of each little-endian 64-bit entry
      always_ff @(posedge half_clk) begin
        for (int i = 0; i < 8; i++) begin
          if (rst) begin
            entry[i] <= '0;
          end else begin
            entry[i] <= list_rdata[64*i+4 +: 44];
          end
        end
      end

      for (genvar i = 0; i < 8; i++) begin : g_entry
        assign ring[c][8*h+i] = entry[i];
      end
    end

    assign page_valid[c] = (count[c] != 5'd0);
    assign page_addr[44*c +: 44] = ring[c][read_pointer[c]];
  end

endmodule
