module kv_desc_intake #(
  parameter int CONTEXTS = 4,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    desc_valid,
  // reserved descriptor bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]              desc_tag,
  output logic                    desc_credit,

  input  logic                    sweep_busy,
  input  logic                    done_valid,
  input  logic [CONTEXT_BITS-1:0] done_context,

  output logic                    start_valid,
  output logic [CONTEXT_BITS-1:0] start_context,
  output logic [15:0]             start_seq,
  output logic [7:0]              start_tag,
  output logic [6:0]              start_layer_first,
  output logic [7:0]              start_layer_count,
  output logic [5:0]              start_head_first,
  output logic [6:0]              start_head_count,
  output logic [11:0]             start_block_first,
  output logic [7:0]              start_block_count,
  output logic [2:0]              start_page_code,
  output logic [2:0]              start_offset,
  output logic [47:6]             start_page_list,
  output logic                    start_empty,
  output logic [22:0]             start_tiles
);

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_index;
    logic [15:0]             seq;
    logic [7:0]              tag;
    logic [6:0]              layer_first;
    logic [7:0]              layer_count;
    logic [5:0]              head_first;
    logic [6:0]              head_count;
    logic [11:0]             block_first;
    logic [7:0]              block_count;
    logic [2:0]              page_code;
    logic [2:0]              offset;
    logic [47:6]             page_list;
    logic                    empty;
  } job_t;

  logic [CONTEXTS-1:0]     allocated;
  logic                    free_valid;
  logic [CONTEXT_BITS-1:0] free_context;
  logic                    started;
  logic [3:0]              credits;

  logic                    stage_1_valid;
  logic                    stage_2_valid;
  logic                    stage_3_valid;
  job_t                    stage_1;
  job_t                    stage_2;
  job_t                    stage_3;
  logic [14:0]             layer_heads;
  logic [18:0]             tiles_low;
  logic [18:0]             tiles_high;

  // lowest free context
  always_comb begin
    free_valid = 1'b0;
    free_context = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (!allocated[index]) begin
        free_valid = 1'b1;
        free_context = CONTEXT_BITS'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (desc_valid && free_valid && free_context == CONTEXT_BITS'(index)) begin
          allocated[index] <= 1'b1;
        end else if (done_valid && done_context == CONTEXT_BITS'(index)) begin
          allocated[index] <= 1'b0;
        end
      end
    end
  end

  // credits: all contexts once the first sweep ends, then one per freed context
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      credits <= 4'd0;
      desc_credit <= 1'b0;
    end else begin
      if (!started && !sweep_busy) begin
        started <= 1'b1;
      end
      credits <= credits + ((!started && !sweep_busy) ? 4'(CONTEXTS) : 4'd0) + {3'd0, done_valid} - {3'd0, credits != 4'd0};
      desc_credit <= (credits != 4'd0);
    end
  end

  // descriptor fields
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_1_valid <= 1'b0;
      stage_1 <= '0;
    end else begin
      stage_1_valid <= desc_valid;
      stage_1.context_index <= free_context;
      stage_1.seq <= desc_data[15:0];
      stage_1.tag <= desc_tag;
      stage_1.layer_first <= desc_data[22:16];
      stage_1.layer_count <= desc_data[31:24];
      stage_1.head_first <= desc_data[37:32];
      stage_1.head_count <= desc_data[46:40];
      stage_1.block_first <= desc_data[59:48];
      stage_1.block_count <= desc_data[67:60];
      stage_1.page_code <= desc_data[70:68];
      stage_1.offset <= desc_data[74:72];
      stage_1.page_list <= desc_data[127:86];
      stage_1.empty <= (desc_data[31:24] == 8'd0) || (desc_data[46:40] == 7'd0) || (desc_data[67:60] == 8'd0);
    end
  end

  // tile count
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_2_valid <= 1'b0;
      stage_2 <= '0;
      layer_heads <= 15'd0;
    end else begin
      stage_2_valid <= stage_1_valid;
      stage_2 <= stage_1;
      layer_heads <= stage_1.layer_count * stage_1.head_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_3_valid <= 1'b0;
      stage_3 <= '0;
      tiles_low <= 19'd0;
      tiles_high <= 19'd0;
    end else begin
      stage_3_valid <= stage_2_valid;
      stage_3 <= stage_2;
      tiles_low <= layer_heads * stage_2.block_count[3:0];
      tiles_high <= layer_heads * stage_2.block_count[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
      start_context <= '0;
      start_seq <= 16'd0;
      start_tag <= 8'd0;
      start_layer_first <= 7'd0;
      start_layer_count <= 8'd0;
      start_head_first <= 6'd0;
      start_head_count <= 7'd0;
      start_block_first <= 12'd0;
      start_block_count <= 8'd0;
      start_page_code <= 3'd0;
      start_offset <= 3'd0;
      start_page_list <= 42'd0;
      start_empty <= 1'b0;
      start_tiles <= 23'd0;
    end else begin
      start_valid <= stage_3_valid;
      start_context <= stage_3.context_index;
      start_seq <= stage_3.seq;
      start_tag <= stage_3.tag;
      start_layer_first <= stage_3.layer_first;
      start_layer_count <= stage_3.layer_count;
      start_head_first <= stage_3.head_first;
      start_head_count <= stage_3.head_count;
      start_block_first <= stage_3.block_first;
      start_block_count <= stage_3.block_count;
      start_page_code <= stage_3.page_code;
      start_offset <= stage_3.offset;
      start_page_list <= stage_3.page_list;
      start_empty <= stage_3.empty;
      start_tiles <= {4'd0, tiles_low} + {tiles_high, 4'd0};
    end
  end

endmodule
