module kv_drain #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    phase_odd,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [2:0]              ctx_start_offset,

  input  logic                    tile_valid,
  input  logic [CONTEXT_BITS-1:0] tile_ctx,
  input  logic                    tile_half,
  input  logic                    tile_zero,
  input  logic                    tile_last,
  input  logic                    tile_empty,
  output logic                    tile_done,

  output logic                    read_valid,
  output logic [7:0]              read_row,
  input  logic [255:0]            read_data,
  input  logic [127:0]            slot_complete,

  output logic [1:0]              beat_valid,
  output logic [255:0]            beat_data,
  output logic [1:0]              beat_last,
  output logic                    empty_valid,
  output logic [CONTEXT_BITS-1:0] beat_ctx,
  input  logic                    beat_taken
);

  // at most two records hold staging and one is empty per other context
  localparam int RECORD_DEPTH = 1 << $clog2((CONTEXTS + 1 > 4) ? CONTEXTS + 1 : 4);
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);
  // one packer entry is kept back for the final partial beat, which is
  // counted only when it is written, so the last row needs no third entry free
  localparam int QUEUE_DEPTH = 8;

  logic [CONTEXT_BITS-1:0] record_ctx [RECORD_DEPTH];
  logic                    record_half [RECORD_DEPTH];
  logic                    record_zero [RECORD_DEPTH];
  logic                    record_last [RECORD_DEPTH];
  logic                    record_empty [RECORD_DEPTH];
  logic [RECORD_BITS:0]    record_push_pointer;
  logic [RECORD_BITS:0]    record_pop_pointer;
  logic                    record_present;

  logic [CONTEXT_BITS-1:0] head_ctx;
  logic                    head_half;
  logic                    head_zero;
  logic                    head_last;
  logic                    head_empty;
  logic [2:0]              head_offset;

  logic [2:0]              offset [CONTEXTS];
  logic [6:0]              row_count;
  logic                    lookup_valid;
  logic                    head_complete;
  logic signed [4:0]       space;
  logic                    final_row;
  logic signed [4:0]       need;
  logic                    head_ready;
  logic                    issue;
  logic                    record_end;

  logic                    stage1_valid;
  logic [CONTEXT_BITS-1:0] stage1_ctx;
  logic                    stage1_zero;
  logic                    stage1_empty;
  logic                    stage1_final;
  logic [2:0]              stage1_offset;
  logic                    stage2_valid;
  logic [CONTEXT_BITS-1:0] stage2_ctx;
  logic                    stage2_zero;
  logic                    stage2_empty;
  logic                    stage2_final;
  logic [2:0]              stage2_offset;
  logic                    stage3_valid;
  logic [CONTEXT_BITS-1:0] stage3_ctx;
  logic                    stage3_empty;
  logic                    stage3_final;
  logic [2:0]              stage3_offset;

  logic [255:0]            row;
  logic                    row_clk;
  logic [111:0]            carry [CONTEXTS];
  logic [111:0]            carry_current;
  logic [127:0]            beat_low;
  logic [127:0]            beat_high;
  logic [111:0]            spill_low;
  logic [111:0]            spill_high;
  logic                    partial_pending;
  logic [CONTEXT_BITS-1:0] partial_ctx;
  logic [2:0]              partial_offset;
  logic [127:0]            partial_beat;

  // record fifo
  assign record_present = (record_push_pointer != record_pop_pointer);
  assign head_ctx = record_ctx[record_pop_pointer[RECORD_BITS-1:0]];
  assign head_half = record_half[record_pop_pointer[RECORD_BITS-1:0]];
  assign head_zero = record_zero[record_pop_pointer[RECORD_BITS-1:0]];
  assign head_last = record_last[record_pop_pointer[RECORD_BITS-1:0]];
  assign head_empty = record_empty[record_pop_pointer[RECORD_BITS-1:0]];

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (rst) begin
        record_ctx[i] <= '0;
        record_half[i] <= 1'b0;
        record_zero[i] <= 1'b0;
        record_last[i] <= 1'b0;
        record_empty[i] <= 1'b0;
      end else if (tile_valid && record_push_pointer[RECORD_BITS-1:0] == RECORD_BITS'(i)) begin
        record_ctx[i] <= tile_ctx;
        record_half[i] <= tile_half;
        record_zero[i] <= tile_zero;
        record_last[i] <= tile_last;
        record_empty[i] <= tile_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_push_pointer <= '0;
      record_pop_pointer <= '0;
    end else begin
      if (tile_valid) begin
        record_push_pointer <= record_push_pointer + 1'b1;
      end
      if (record_end) begin
        record_pop_pointer <= record_pop_pointer + 1'b1;
      end
    end
  end

  // context offsets
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst) begin
        offset[c] <= '0;
      end else if (ctx_start_valid && ctx_start_ctx == CONTEXT_BITS'(c)) begin
        offset[c] <= ctx_start_offset;
      end
    end
  end

  assign head_offset = offset[head_ctx];

  // slot lookup one cycle ahead of the issue decision
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      head_complete <= 1'b0;
    end else begin
      lookup_valid <= record_present & ~issue;
      head_complete <= slot_complete[{head_half, row_count[6:1]}];
    end
  end

  // issue decision in odd cycles
  assign final_row = head_last & (row_count == 7'd127);
  assign head_ready = head_empty | head_zero | head_complete;

  assign need = head_empty ? 5'sd1 : 5'sd2;

  assign issue = phase_odd & lookup_valid & head_ready & (space >= need);
  assign record_end = issue & (head_empty | (row_count == 7'd127));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
      space <= 5'(QUEUE_DEPTH - 1);
      read_valid <= 1'b0;
      read_row <= '0;
      tile_done <= 1'b0;
    end else begin
      if (issue && !head_empty) begin
        row_count <= row_count + 7'd1;
      end
      space <= space - (issue ? need : 5'sd0) - 5'(partial_pending) + 5'(beat_taken);
      read_valid <= issue & ~head_zero & ~head_empty;
      read_row <= {head_half, row_count};
      tile_done <= issue & ~head_empty & (row_count == 7'd127);
    end
  end

  // row pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_ctx <= '0;
      stage1_zero <= 1'b0;
      stage1_empty <= 1'b0;
      stage1_final <= 1'b0;
      stage1_offset <= '0;
      stage2_valid <= 1'b0;
      stage2_ctx <= '0;
      stage2_zero <= 1'b0;
      stage2_empty <= 1'b0;
      stage2_final <= 1'b0;
      stage2_offset <= '0;
      stage3_valid <= 1'b0;
      stage3_ctx <= '0;
      stage3_empty <= 1'b0;
      stage3_final <= 1'b0;
      stage3_offset <= '0;
    end else begin
      stage1_valid <= issue;
      stage1_ctx <= head_ctx;
      stage1_zero <= head_zero | head_empty;
      stage1_empty <= head_empty;
      stage1_final <= final_row & ~head_empty;
      stage1_offset <= head_offset;
      stage2_valid <= stage1_valid;
      stage2_ctx <= stage1_ctx;
      stage2_zero <= stage1_zero;
      stage2_empty <= stage1_empty;
      stage2_final <= stage1_final;
      stage2_offset <= stage1_offset;
      stage3_valid <= stage2_valid;
      stage3_ctx <= stage2_ctx;
      stage3_empty <= stage2_empty;
      stage3_final <= stage2_final;
      stage3_offset <= stage2_offset;
    end
  end

  // row register
  // the sram output is taken only in the cycle after a read, zero tiles take zero
  kv_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rst | stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst || stage2_zero) begin
      row <= '0;
    end else begin
      row <= read_data;
    end
  end

  // element rotation
  assign carry_current = carry[stage3_ctx];

  kv_rotator u_rotator_low (
    .data      (row[127:0]),
    .offset    (stage3_offset),
    .carry_in  (carry_current),
    .beat      (beat_low),
    .carry_out (spill_low)
  );

  kv_rotator u_rotator_high (
    .data      (row[255:128]),
    .offset    (stage3_offset),
    .carry_in  (spill_low),
    .beat      (beat_high),
    .carry_out (spill_high)
  );

  // context carries
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_carry
    logic         carry_start;
    logic         carry_load;
    logic         carry_clk;
    logic [111:0] carry_value;

    assign carry_start = ctx_start_valid & (ctx_start_ctx == CONTEXT_BITS'(c));
    assign carry_load = rst | carry_start | (stage3_valid & ~stage3_empty & (stage3_ctx == CONTEXT_BITS'(c)));

    kv_clock_gate u_gate (
      .clk         (clk),
      .enable      (carry_load),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      if (rst || carry_start) begin
        carry_value <= '0;
      end else begin
        carry_value <= spill_high;
      end
    end

    assign carry[c] = carry_value;
  end

  // final partial beat, one cycle after the descriptor's last row
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_pending <= 1'b0;
      partial_ctx <= '0;
      partial_offset <= '0;
    end else begin
      partial_pending <= stage3_valid & stage3_final & (stage3_offset != 3'd0);
      partial_ctx <= stage3_ctx;
      partial_offset <= stage3_offset;
    end
  end

  always_comb begin
    partial_beat = '0;
    for (int i = 0; i < 7; i++) begin
      if (3'(i) < partial_offset) begin
        partial_beat[16*i +: 16] = carry[partial_ctx][16*i +: 16];
      end
    end
  end

  // beats to the packer, written into its queue at the end of this cycle
  assign empty_valid = stage3_valid & stage3_empty;

  always_comb begin
    if (stage3_valid) begin
      beat_valid = stage3_empty ? 2'b00 : 2'b11;
      beat_data = {beat_high, beat_low};
      beat_last = {stage3_final & (stage3_offset == 3'd0), 1'b0};
      beat_ctx = stage3_ctx;
    end else begin
      beat_valid = {1'b0, partial_pending};
      beat_data = {128'd0, partial_beat};
      beat_last = {1'b0, partial_pending};
      beat_ctx = partial_ctx;
    end
  end

endmodule
