module kv_context_table #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         start_valid,
  input  logic [CONTEXT_BITS-1:0]      start_context,
  input  logic [15:0]                  start_seq,
  input  logic [6:0]                   start_layer_first,
  input  logic [7:0]                   start_layer_count,
  input  logic [5:0]                   start_head_first,
  input  logic [6:0]                   start_head_count,
  input  logic [11:0]                  start_block_first,
  input  logic [7:0]                   start_block_count,
  input  logic                         start_empty,

  input  logic                         sweep_start,

  output logic                         lookup_valid,
  input  logic                         lookup_ready,
  output logic [CONTEXT_BITS-1:0]      lookup_context,
  output logic [34:0]                  lookup_key,

  input  logic                         result_valid,
  input  logic                         result_replay,
  input  logic [CONTEXT_BITS-1:0]      result_context,
  input  logic                         result_hit,
  input  logic [35:0]                  result_frame,

  input  logic                         deliver_valid,
  input  logic [CONTEXT_BITS-1:0]      deliver_context,
  input  logic                         deliver_fault,
  input  logic [35:0]                  deliver_frame,

  input  logic                         take_valid,
  input  logic [CONTEXT_BITS-1:0]      take_context,

  input  logic                         done_valid,
  input  logic [CONTEXT_BITS-1:0]      done_context,

  output logic [CONTEXTS-1:0][34:0]    context_key,
  output logic [CONTEXTS-1:0][35:0]    context_frame,
  output logic [CONTEXTS-1:0][5:0]     context_head,
  output logic [CONTEXTS-1:0]          context_active,
  output logic [CONTEXTS-1:0]          context_ready,
  output logic [CONTEXTS-1:0]          context_empty,
  output logic [CONTEXTS-1:0]          context_zero,
  output logic [CONTEXTS-1:0]          context_last
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] READY = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [CONTEXTS-1:0]      want_lookup;
  logic                     send_valid;
  logic [CONTEXT_BITS-1:0]  send_context;
  logic                     send_load;

  // lookup request, lowest context first
  always_comb begin
    send_valid = 1'b0;
    send_context = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (want_lookup[index]) begin
        send_valid = 1'b1;
        send_context = CONTEXT_BITS'(index);
      end
    end
  end

  assign send_load = send_valid && (!lookup_valid || lookup_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_context <= '0;
      lookup_key <= 35'd0;
    end else if (!lookup_valid || lookup_ready) begin
      lookup_valid <= send_valid;
      lookup_context <= send_context;
      lookup_key <= context_key[send_context];
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [2:0]  state;
    logic        start_here;
    logic        take_here;
    logic        hit_here;
    logic        deliver_here;
    logic        done_here;
    logic        redo;

    logic        descriptor_clk;
    logic        counter_clk;
    logic        frame_clk;

    logic [15:0] seq;
    logic [5:0]  head_first;
    logic [6:0]  head_reload;
    logic [11:0] block_first;
    logic [7:0]  block_reload;
    logic        empty;

    logic [6:0]  layer;
    logic [7:0]  layer_left;
    logic [5:0]  head;
    logic [6:0]  head_left;
    logic [11:0] block;
    logic [7:0]  block_left;

    logic [35:0] frame;
    logic        zero;
    logic        last;

    assign start_here = start_valid && start_context == CONTEXT_BITS'(c);
    assign take_here = take_valid && take_context == CONTEXT_BITS'(c);
    assign hit_here = result_valid && !result_replay && result_hit && result_context == CONTEXT_BITS'(c);
    assign deliver_here = deliver_valid && deliver_context == CONTEXT_BITS'(c);
    assign done_here = done_valid && done_context == CONTEXT_BITS'(c);

    assign last = (layer_left == 8'd0) && (head_left == 7'd0) && (block_left == 8'd0);

    // state
    always_ff @(posedge clk) begin
      if (rst) begin
        state <= FREE;
      end else if (done_here) begin
        state <= FREE;
      end else if (start_here) begin
        state <= start_empty ? READY : LOOKUP;
      end else if (take_here) begin
        state <= (empty || last) ? DRAIN : LOOKUP;
      end else if (send_load && send_context == CONTEXT_BITS'(c)) begin
        state <= WAIT;
      end else if (hit_here || deliver_here) begin
        state <= (redo || sweep_start) ? LOOKUP : READY;
      end else if (sweep_start && state == READY && !empty) begin
        state <= LOOKUP;
      end
    end

    // a translation still owed when a sweep starts is dropped on arrival and looked up again
    always_ff @(posedge clk) begin
      if (rst) begin
        redo <= 1'b0;
      end else if (hit_here || deliver_here) begin
        redo <= 1'b0;
      end else if (sweep_start && state == WAIT) begin
        redo <= 1'b1;
      end
    end

    // descriptor bank
    kv_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (rst || start_here),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (rst) begin
        seq <= 16'd0;
        head_first <= 6'd0;
        head_reload <= 7'd0;
        block_first <= 12'd0;
        block_reload <= 8'd0;
        empty <= 1'b0;
      end else begin
        seq <= start_seq;
        head_first <= start_head_first;
        head_reload <= start_head_count - 7'd1;
        block_first <= start_block_first;
        block_reload <= start_block_count - 8'd1;
        empty <= start_empty;
      end
    end

    // tile counters
    kv_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (rst || start_here || take_here),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        layer <= 7'd0;
        layer_left <= 8'd0;
        head <= 6'd0;
        head_left <= 7'd0;
        block <= 12'd0;
        block_left <= 8'd0;
      end else if (start_here) begin
        layer <= start_layer_first;
        layer_left <= start_layer_count - 8'd1;
        head <= start_head_first;
        head_left <= start_head_count - 7'd1;
        block <= start_block_first;
        block_left <= start_block_count - 8'd1;
      end else if (block_left != 8'd0) begin
        block <= block + 12'd1;
        block_left <= block_left - 8'd1;
      end else begin
        block <= block_first;
        block_left <= block_reload;
        if (head_left != 7'd0) begin
          head <= head + 6'd1;
          head_left <= head_left - 7'd1;
        end else begin
          head <= head_first;
          head_left <= head_reload;
          layer <= layer + 7'd1;
          layer_left <= layer_left - 8'd1;
        end
      end
    end

    // translation of the next tile
    kv_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (rst || hit_here || deliver_here),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (rst) begin
        frame <= 36'd0;
        zero <= 1'b0;
      end else if (deliver_here) begin
        frame <= deliver_frame;
        zero <= deliver_fault;
      end else begin
        frame <= result_frame;
        zero <= 1'b0;
      end
    end

    assign want_lookup[c] = (state == LOOKUP);
    assign context_key[c] = {seq, layer, block};
    assign context_frame[c] = frame;
    assign context_head[c] = head;
    assign context_active[c] = (state != FREE);
    assign context_ready[c] = (state == READY) && !sweep_start;
    assign context_empty[c] = empty;
    assign context_zero[c] = zero;
    assign context_last[c] = empty || last;
  end

endmodule
