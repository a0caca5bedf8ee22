module kv_completion #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [15:0]             ctx_start_seq,
  input  logic [7:0]              ctx_start_tag,

  input  logic                    tile_valid,
  input  logic [CONTEXT_BITS-1:0] tile_ctx,
  input  logic                    tile_zero,

  input  logic                    read_error_beat,
  input  logic [CONTEXT_BITS-1:0] read_error_ctx,
  input  logic                    list_error_valid,
  input  logic [CONTEXT_BITS-1:0] list_error_ctx,

  input  logic                    finish_valid,
  input  logic [CONTEXT_BITS-1:0] finish_ctx,
  input  logic                    finish_beat,
  input  logic                    tx_done,

  output logic                    cpl_valid,
  output logic [31:0]             cpl_data,
  input  logic                    cpl_credit,

  output logic                    ctx_done_valid,
  output logic [CONTEXT_BITS-1:0] ctx_done_ctx
);

  localparam int CPL_DEPTH = 2;
  localparam int ORDER_DEPTH = 1 << $clog2((CONTEXTS > 2) ? CONTEXTS : 2);
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  logic [15:0]             seq [CONTEXTS];
  logic [7:0]              tag [CONTEXTS];
  logic                    read_error [CONTEXTS];
  logic                    page_fault [CONTEXTS];

  logic [CONTEXT_BITS-1:0] order_ctx [ORDER_DEPTH];
  logic                    order_beat [ORDER_DEPTH];
  logic [ORDER_BITS:0]     push_pointer;
  logic [ORDER_BITS:0]     ready_pointer;
  logic [ORDER_BITS:0]     send_pointer;
  logic [CONTEXT_BITS:0]   done_pending;
  logic                    waiting;
  logic                    advance;
  logic                    use_done;
  logic [CONTEXT_BITS-1:0] send_ctx;
  logic [1:0]              credit;
  logic                    send;

  // context status
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst) begin
        seq[c] <= '0;
        tag[c] <= '0;
        read_error[c] <= 1'b0;
        page_fault[c] <= 1'b0;
      end else if (ctx_start_valid && ctx_start_ctx == CONTEXT_BITS'(c)) begin
        seq[c] <= ctx_start_seq;
        tag[c] <= ctx_start_tag;
        read_error[c] <= 1'b0;
        page_fault[c] <= tile_valid & tile_zero & (tile_ctx == CONTEXT_BITS'(c));
      end else begin
        if ((read_error_beat && read_error_ctx == CONTEXT_BITS'(c)) || (list_error_valid && list_error_ctx == CONTEXT_BITS'(c))) begin
          read_error[c] <= 1'b1;
        end
        if (tile_valid && tile_zero && tile_ctx == CONTEXT_BITS'(c)) begin
          page_fault[c] <= 1'b1;
        end
      end
    end
  end

  // completion order
  // entries from send to ready may go, entries from ready to push wait for tx_done
  assign waiting = (ready_pointer != push_pointer);
  assign use_done = waiting & order_beat[ready_pointer[ORDER_BITS-1:0]] & (done_pending != '0);
  assign advance = waiting & (~order_beat[ready_pointer[ORDER_BITS-1:0]] | use_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
      ready_pointer <= '0;
      done_pending <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_ctx[i] <= '0;
        order_beat[i] <= 1'b0;
      end
    end else begin
      if (finish_valid) begin
        order_ctx[push_pointer[ORDER_BITS-1:0]] <= finish_ctx;
        order_beat[push_pointer[ORDER_BITS-1:0]] <= finish_beat;
        push_pointer <= push_pointer + 1'b1;
      end
      if (advance) begin
        ready_pointer <= ready_pointer + 1'b1;
      end
      done_pending <= done_pending + (CONTEXT_BITS+1)'(tx_done) - (CONTEXT_BITS+1)'(use_done);
    end
  end

  // send with a completion credit
  assign send_ctx = order_ctx[send_pointer[ORDER_BITS-1:0]];
  assign send = (send_pointer != ready_pointer) & (credit != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_pointer <= '0;
      credit <= 2'(CPL_DEPTH);
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      ctx_done_valid <= 1'b0;
      ctx_done_ctx <= '0;
    end else begin
      if (send) begin
        send_pointer <= send_pointer + 1'b1;
      end
      credit <= credit - 2'(send) + 2'(cpl_credit);
      cpl_valid <= send;
      cpl_data <= {3'd0, page_fault[send_ctx], read_error[send_ctx], 3'd0, tag[send_ctx], seq[send_ctx]};
      ctx_done_valid <= send;
      ctx_done_ctx <= send_ctx;
    end
  end

endmodule
