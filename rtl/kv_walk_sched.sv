module kv_walk_sched #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [CONTEXTS-1:0]       context_ready,
  input  logic [CONTEXTS-1:0]       context_empty,
  input  logic [CONTEXTS-1:0]       context_zero,
  input  logic [CONTEXTS-1:0]       context_last,
  input  logic [CONTEXTS-1:0][35:0] context_frame,
  input  logic [CONTEXTS-1:0][5:0]  context_head,

  input  logic                      tile_done,
  input  logic                      done_valid,
  input  logic [CONTEXT_BITS-1:0]   done_context,

  output logic                      take_valid,
  output logic [CONTEXT_BITS-1:0]   take_context,

  output logic                      tile_valid,
  output logic [CONTEXT_BITS-1:0]   tile_ctx,
  output logic                      tile_half,
  output logic                      tile_zero,
  output logic                      tile_last,
  output logic                      tile_empty,

  output logic                      job_valid,
  output logic [CONTEXT_BITS-1:0]   job_context,
  output logic                      job_half,
  output logic [35:0]               job_frame,
  output logic [5:0]                job_head
);

  logic [1:0]              halves_free;
  logic                    next_half;
  logic [2:0]              records;
  logic [CONTEXT_BITS-1:0] pointer;
  logic [CONTEXTS-1:0]     eligible;
  logic                    take_staged;
  logic                    record_freed;

  // a record leaves the back's queue at the latest when its half drains,
  // or, for an empty descriptor, when its context completes
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      eligible[index] = context_ready[index] && (records != 3'd4) && (context_empty[index] || halves_free != 2'd0);
    end
  end

  always_comb begin
    take_valid = 1'b0;
    take_context = pointer;
    for (int step = CONTEXTS; step >= 1; step--) begin
      if (eligible[(int'(pointer) + step) % CONTEXTS]) begin
        take_valid = 1'b1;
        take_context = CONTEXT_BITS'((int'(pointer) + step) % CONTEXTS);
      end
    end
  end

  assign take_staged = take_valid && !context_empty[take_context];
  assign record_freed = done_valid && context_empty[done_context];

  // staging halves and record space
  always_ff @(posedge clk) begin
    if (rst) begin
      halves_free <= 2'd2;
      next_half <= 1'b0;
      records <= 3'd0;
      pointer <= CONTEXT_BITS'(CONTEXTS - 1);
    end else begin
      halves_free <= halves_free + {1'b0, tile_done} - {1'b0, take_staged};
      if (take_staged) begin
        next_half <= !next_half;
      end
      records <= records + {2'd0, take_valid} - {2'd0, tile_done} - {2'd0, record_freed};
      if (take_valid) begin
        pointer <= take_context;
      end
    end
  end

  // tile record and read job
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
      tile_ctx <= '0;
      tile_half <= 1'b0;
      tile_zero <= 1'b0;
      tile_last <= 1'b0;
      tile_empty <= 1'b0;
      job_valid <= 1'b0;
      job_context <= '0;
      job_half <= 1'b0;
      job_frame <= 36'd0;
      job_head <= 6'd0;
    end else begin
      tile_valid <= take_valid;
      tile_ctx <= take_context;
      tile_half <= next_half;
      tile_zero <= context_zero[take_context] && !context_empty[take_context];
      tile_last <= context_last[take_context];
      tile_empty <= context_empty[take_context];
      job_valid <= take_staged && !context_zero[take_context];
      job_context <= take_context;
      job_half <= next_half;
      job_frame <= context_frame[take_context];
      job_head <= context_head[take_context];
    end
  end

endmodule
