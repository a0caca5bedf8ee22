module kv_out_packer #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [2:0]              ctx_start_page_code,

  input  logic [1:0]              beat_valid,
  input  logic [255:0]            beat_data,
  input  logic [1:0]              beat_last,
  input  logic                    empty_valid,
  input  logic [CONTEXT_BITS-1:0] beat_ctx,
  output logic                    beat_taken,

  input  logic [CONTEXTS-1:0]     page_valid,
  input  logic [CONTEXTS*44-1:0]  page_addr,
  output logic [CONTEXTS-1:0]     page_pop,

  output logic                    tx_valid,
  output logic [127:0]            tx_data,
  output logic [43:0]             tx_addr,
  output logic                    tx_last,
  input  logic                    tx_credit,
  output logic                    beat_sent,

  output logic                    finish_valid,
  output logic [CONTEXT_BITS-1:0] finish_ctx,
  output logic                    finish_beat
);

  localparam int QUEUE_DEPTH = 8;
  localparam int TX_DEPTH = 8;

  logic [127:0]            entry_data [QUEUE_DEPTH];
  logic                    entry_last [QUEUE_DEPTH];
  logic                    entry_empty [QUEUE_DEPTH];
  logic [CONTEXT_BITS-1:0] entry_ctx [QUEUE_DEPTH];
  logic [3:0]              push_pointer;
  logic [2:0]              second_pointer;
  logic [3:0]              pop_pointer;
  logic                    push_first;
  logic                    push_second;

  logic [127:0]            head_data;
  logic                    head_last;
  logic                    head_empty;
  logic [CONTEXT_BITS-1:0] head_ctx;
  logic                    queue_present;
  logic [3:0]              push_pointer_next;
  logic [3:0]              pop_pointer_next;
  logic                    candidate_last [2];
  logic                    candidate_empty [2];
  logic [CONTEXT_BITS-1:0] candidate_ctx [2];
  logic                    send;
  logic                    pop;

  logic [3:0]              credit;
  logic [2:0]              page_code [CONTEXTS];
  logic [CONTEXTS-1:0]     current_valid;
  logic [43:0]             current_addr [CONTEXTS];
  logic [12:0]             beats_left [CONTEXTS];
  logic                    head_page_ready;
  logic                    tx_clk;

  // beat queue, two writes and one read a cycle
  assign push_first = beat_valid[0] | empty_valid;
  assign push_second = beat_valid[1];
  assign second_pointer = push_pointer[2:0] + 3'd1;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                    load_first;
    logic                    load_second;
    logic                    entry_clk;
    logic [127:0]            data;
    logic                    last;
    logic                    empty;
    logic [CONTEXT_BITS-1:0] ctx;

    assign load_first = push_first & (push_pointer[2:0] == 3'(e));
    assign load_second = push_second & (second_pointer == 3'(e));

    kv_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | load_first | load_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        data <= '0;
        last <= 1'b0;
        empty <= 1'b0;
        ctx <= '0;
      end else if (load_first) begin
        data <= beat_data[127:0];
        last <= beat_last[0];
        empty <= empty_valid;
        ctx <= beat_ctx;
      end else begin
        data <= beat_data[255:128];
        last <= beat_last[1];
        empty <= 1'b0;
        ctx <= beat_ctx;
      end
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
    assign entry_empty[e] = empty;
    assign entry_ctx[e] = ctx;
  end

  assign head_data = entry_data[pop_pointer[2:0]];
  assign head_page_ready = current_valid[head_ctx];

  // head flags are kept in registers, taken from the entry that is head next
  // cycle, so that the send decision starts at flops rather than a queue mux
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (push_first && push_pointer[2:0] == pop_pointer[2:0] + 3'(k)) begin
        candidate_last[k] = beat_last[0];
        candidate_empty[k] = empty_valid;
        candidate_ctx[k] = beat_ctx;
      end else if (push_second && second_pointer == pop_pointer[2:0] + 3'(k)) begin
        candidate_last[k] = beat_last[1];
        candidate_empty[k] = 1'b0;
        candidate_ctx[k] = beat_ctx;
      end else begin
        candidate_last[k] = entry_last[pop_pointer[2:0] + 3'(k)];
        candidate_empty[k] = entry_empty[pop_pointer[2:0] + 3'(k)];
        candidate_ctx[k] = entry_ctx[pop_pointer[2:0] + 3'(k)];
      end
    end
  end

  assign push_pointer_next = push_pointer + 4'(push_first) + 4'(push_second);
  assign pop_pointer_next = pop_pointer + 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_present <= 1'b0;
      head_last <= 1'b0;
      head_empty <= 1'b0;
      head_ctx <= '0;
    end else begin
      queue_present <= (push_pointer_next != pop_pointer_next);
      head_last <= pop ? candidate_last[1] : candidate_last[0];
      head_empty <= pop ? candidate_empty[1] : candidate_empty[0];
      head_ctx <= pop ? candidate_ctx[1] : candidate_ctx[0];
    end
  end

  // a beat goes with a tx credit and its page known, an empty marker at once
  assign send = queue_present & ~head_empty & (credit != 4'd0) & head_page_ready;
  assign pop = send | (queue_present & head_empty);
  assign beat_taken = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
      pop_pointer <= '0;
      credit <= 4'(TX_DEPTH);
    end else begin
      push_pointer <= push_pointer_next;
      pop_pointer <= pop_pointer_next;
      credit <= credit - 4'(send) + 4'(tx_credit);
    end
  end

  // tx output registers
  kv_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (rst | send),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (rst) begin
      tx_data <= '0;
      tx_addr <= '0;
    end else begin
      tx_data <= head_data;
      tx_addr <= current_addr[head_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      beat_sent <= 1'b0;
      finish_valid <= 1'b0;
      finish_ctx <= '0;
      finish_beat <= 1'b0;
    end else begin
      tx_valid <= send;
      tx_last <= send & head_last;
      beat_sent <= send;
      finish_valid <= (send & head_last) | (pop & head_empty);
      finish_ctx <= head_ctx;
      finish_beat <= ~head_empty;
    end
  end

  // current page of each context
  // a page is taken from the list as soon as the context has none, and at the
  // crossing itself, so that the next beat finds it without a bubble
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_page
    logic        start;
    logic        sent;
    logic        crossing;
    logic [12:0] page_beats;

    assign start = ctx_start_valid & (ctx_start_ctx == CONTEXT_BITS'(c));
    assign sent = send & (head_ctx == CONTEXT_BITS'(c));
    assign crossing = sent & (beats_left[c] == 13'd1);
    assign page_beats = 13'd32 << page_code[c];
    assign page_pop[c] = ~start & page_valid[c] & (crossing | ~current_valid[c]);

    // a beat leaves only within its context's current page; a late next page holds the beat back
    assert property (@(posedge clk) disable iff (rst) sent |-> current_valid[c] & (beats_left[c] != 13'd0));

    always_ff @(posedge clk) begin
      if (rst) begin
        page_code[c] <= '0;
        current_valid[c] <= 1'b0;
        current_addr[c] <= '0;
        beats_left[c] <= '0;
      end else if (start) begin
        page_code[c] <= ctx_start_page_code;
        current_valid[c] <= 1'b0;
      end else if (page_pop[c]) begin
        current_valid[c] <= 1'b1;
        current_addr[c] <= page_addr[44*c +: 44];
        beats_left[c] <= page_beats;
      end else if (crossing) begin
        current_valid[c] <= 1'b0;
      end else if (sent) begin
        current_addr[c] <= current_addr[c] + 44'd1;
        beats_left[c] <= beats_left[c] - 13'd1;
      end
    end
  end

endmodule
