module kv_ptw #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [41:0]                  pt_base,
  input  logic [CONTEXTS-1:0][34:0]    context_key,

  input  logic                         sweep_start,

  output logic                         replay_valid,
  input  logic                         replay_ready,
  output logic [34:0]                  replay_key,

  output logic                         fill_valid,
  input  logic                         fill_ready,
  output logic [34:0]                  fill_key,
  output logic [35:0]                  fill_frame,
  output logic [1:0]                   fill_ways_valid,

  input  logic                         result_valid,
  input  logic                         result_replay,
  input  logic [CONTEXT_BITS-1:0]      result_context,
  input  logic                         result_hit,
  input  logic [35:0]                  result_frame,
  input  logic [1:0]                   result_ways_valid,

  output logic                         walk_ar_valid,
  output logic [47:0]                  walk_ar_addr,
  input  logic                         walk_ar_grant,

  input  logic                         walk_rvalid,
  input  logic [511:0]                 walk_rdata,
  input  logic [1:0]                   walk_rresp,

  output logic                         walk_started,
  output logic                         deliver_valid,
  output logic [CONTEXT_BITS-1:0]      deliver_context,
  output logic                         deliver_fault,
  output logic [35:0]                  deliver_frame
);

  typedef enum logic [2:0] {
    IDLE,
    REPLAY,
    REPLAY_WAIT,
    READ,
    READ_WAIT,
    ENTRY,
    FILL
  } state_t;

  state_t                  state;
  logic                    stale;
  logic [CONTEXTS-1:0]     pending;
  logic [CONTEXT_BITS-1:0] pointer;
  logic [CONTEXT_BITS-1:0] walk_context;
  logic [34:0]             walk_key;
  logic [41:0]             line;
  logic [1:0]              ways_valid;
  logic                    entry_present;
  logic [35:0]             entry_frame;
  logic                    entry_error;

  logic                    pick_valid;
  logic [CONTEXT_BITS-1:0] pick;
  logic [CONTEXTS-1:0]     miss;

  assign replay_valid = (state == REPLAY);
  assign replay_key = walk_key;

  assign fill_valid = (state == FILL) && !stale;
  assign fill_key = walk_key;
  assign fill_frame = entry_frame;
  assign fill_ways_valid = ways_valid;

  assign walk_ar_valid = (state == READ) && !stale;
  assign walk_ar_addr = {line, 6'd0};

  // round robin over waiting contexts, starting after the last one taken
  always_comb begin
    pick_valid = 1'b0;
    pick = pointer;
    for (int step = CONTEXTS; step >= 1; step--) begin
      if (pending[(int'(pointer) + step) % CONTEXTS]) begin
        pick_valid = 1'b1;
        pick = CONTEXT_BITS'((int'(pointer) + step) % CONTEXTS);
      end
    end
  end

  always_comb begin
    miss = '0;
    if (result_valid && !result_replay && !result_hit) begin
      miss[result_context] = 1'b1;
    end
  end

  // miss queue
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pointer <= CONTEXT_BITS'(CONTEXTS - 1);
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (miss[index]) begin
          pending[index] <= 1'b1;
        end else if (state == IDLE && pick_valid && pick == CONTEXT_BITS'(index)) begin
          pending[index] <= 1'b0;
        end
      end
      if (state == IDLE && pick_valid) begin
        pointer <= pick;
      end
    end
  end

  // a sweep that starts after the replay was taken makes the walk stale
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (sweep_start && state != IDLE) begin
      stale <= 1'b1;
    end else if (state == REPLAY && replay_ready) begin
      stale <= 1'b0;
    end
  end

  // walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      walk_context <= '0;
      walk_key <= 35'd0;
      line <= 42'd0;
      ways_valid <= 2'b00;
      entry_present <= 1'b0;
      entry_frame <= 36'd0;
      entry_error <= 1'b0;
      walk_started <= 1'b0;
      deliver_valid <= 1'b0;
      deliver_context <= '0;
      deliver_fault <= 1'b0;
      deliver_frame <= 36'd0;
    end else begin
      walk_started <= 1'b0;
      deliver_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (pick_valid) begin
            walk_context <= pick;
            walk_key <= context_key[pick];
            walk_started <= 1'b1;
            state <= REPLAY;
          end
        end
        REPLAY: begin
          // the line address from one sample of PT_BASE
          line <= pt_base + {10'd0, walk_key[34:3]};
          if (replay_ready) begin
            state <= REPLAY_WAIT;
          end
        end
        REPLAY_WAIT: begin
          if (result_valid && result_replay) begin
            ways_valid <= result_ways_valid;
            if (stale) begin
              state <= REPLAY;
            end else if (result_hit) begin
              deliver_valid <= 1'b1;
              deliver_context <= walk_context;
              deliver_fault <= 1'b0;
              deliver_frame <= result_frame;
              state <= IDLE;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (walk_ar_grant) begin
            state <= READ_WAIT;
          end else if (stale) begin
            state <= REPLAY;
          end
        end
        READ_WAIT: begin
          if (walk_rvalid) begin
            entry_present <= walk_rdata[{walk_key[2:0], 6'd63}];
            entry_frame <= walk_rdata[{walk_key[2:0], 6'd0} +: 36];
            entry_error <= (walk_rresp != 2'b00);
            if (stale) begin
              state <= REPLAY;
            end else begin
              state <= ENTRY;
            end
          end
        end
        ENTRY: begin
          if (entry_error || !entry_present) begin
            deliver_valid <= 1'b1;
            deliver_context <= walk_context;
            deliver_fault <= 1'b1;
            deliver_frame <= 36'd0;
            state <= IDLE;
          end else begin
            state <= FILL;
          end
        end
        FILL: begin
          if (fill_ready && !stale) begin
            deliver_valid <= 1'b1;
            deliver_context <= walk_context;
            deliver_fault <= 1'b0;
            deliver_frame <= entry_frame;
            state <= IDLE;
          end else if (stale) begin
            state <= REPLAY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
