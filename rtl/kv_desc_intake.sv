module kv_desc_intake #(
  parameter int CONTEXTS = 5,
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
  logic                    stage_4_valid;
  logic                    stage_5_valid;
  job_t                    stage_1;
  job_t                    stage_2;
  job_t                    stage_3;
  job_t                    stage_4;
  job_t                    stage_5;
  logic [8:0]              head_count_3;
  logic [11:0]             heads_low;
  logic [10:0]             heads_high;
  logic [12:0]             triple_low;
  logic [11:0]             triple_high;
  logic [14:0]             layer_heads;
  logic [16:0]             layer_heads_3;
  logic [3:0][16:0]        partial;
  logic [22:0]             tiles;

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
      head_count_3 <= 9'd0;
    end else begin
      stage_1_valid <= desc_valid;
      stage_1.context_index <= free_context;
      stage_1.seq <= desc_data[15:0];
      stage_1.tag <= desc_tag;
      stage_1.layer_first <= desc_data[22:16];
      stage_1.layer_count <= desc_data[31:24];
      stage_1.head_first <= desc_data[37:32];
      stage_1.head_count <= desc_data[46:40];
      head_count_3 <= {2'd0, desc_data[46:40]} + {1'b0, desc_data[46:40], 1'b0};
      stage_1.block_first <= desc_data[59:48];
      stage_1.block_count <= desc_data[67:60];
      stage_1.page_code <= desc_data[70:68];
      stage_1.offset <= desc_data[74:72];
      stage_1.page_list <= desc_data[127:86];
      stage_1.empty <= (desc_data[31:24] == 8'd0) || (desc_data[46:40] == 7'd0) || (desc_data[67:60] == 8'd0);
    end
  end

  // tile count over four stages, with three times the layer-head product ready so block digits of two bits need no adder
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_2_valid <= 1'b0;
      stage_2 <= '0;
      heads_low <= 12'd0;
      heads_high <= 11'd0;
      triple_low <= 13'd0;
      triple_high <= 12'd0;
    end else begin
      stage_2_valid <= stage_1_valid;
      stage_2 <= stage_1;
      heads_low <= {4'd0, stage_1.layer_count} * {8'd0, stage_1.head_count[3:0]};
      heads_high <= {3'd0, stage_1.layer_count} * {8'd0, stage_1.head_count[6:4]};
      triple_low <= {5'd0, stage_1.layer_count} * {8'd0, head_count_3[4:0]};
      triple_high <= {4'd0, stage_1.layer_count} * {8'd0, head_count_3[8:5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_3_valid <= 1'b0;
      stage_3 <= '0;
      layer_heads <= 15'd0;
      layer_heads_3 <= 17'd0;
    end else begin
      stage_3_valid <= stage_2_valid;
      stage_3 <= stage_2;
      layer_heads <= {3'd0, heads_low} + {heads_high, 4'd0};
      layer_heads_3 <= {4'd0, triple_low} + {triple_high, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_4_valid <= 1'b0;
      stage_4 <= '0;
      partial <= '0;
    end else begin
      stage_4_valid <= stage_3_valid;
      stage_4 <= stage_3;
      for (int index = 0; index < 4; index++) begin
        case (stage_3.block_count[2 * index +: 2])
          2'd0: partial[index] <= 17'd0;
          2'd1: partial[index] <= {2'd0, layer_heads};
          2'd2: partial[index] <= {1'b0, layer_heads, 1'b0};
          default: partial[index] <= layer_heads_3;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_5_valid <= 1'b0;
      stage_5 <= '0;
      tiles <= 23'd0;
    end else begin
      stage_5_valid <= stage_4_valid;
      stage_5 <= stage_4;
      tiles <= {6'd0, partial[0]} + {4'd0, partial[1], 2'd0} + {2'd0, partial[2], 4'd0} + {partial[3], 6'd0};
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
      start_valid <= stage_5_valid;
      start_context <= stage_5.context_index;
      start_seq <= stage_5.seq;
      start_tag <= stage_5.tag;
      start_layer_first <= stage_5.layer_first;
      start_layer_count <= stage_5.layer_count;
      start_head_first <= stage_5.head_first;
      start_head_count <= stage_5.head_count;
      start_block_first <= stage_5.block_first;
      start_block_count <= stage_5.block_count;
      start_page_code <= stage_5.page_code;
      start_offset <= stage_5.offset;
      start_page_list <= stage_5.page_list;
      start_empty <= stage_5.empty;
      start_tiles <= tiles;
    end
  end

endmodule
