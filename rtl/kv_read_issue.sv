module kv_read_issue #(
  parameter int CONTEXTS = 5,
  parameter int AR_DEPTH = 2,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [6:0]              num_heads,

  input  logic                    job_valid,
  input  logic [CONTEXT_BITS-1:0] job_context,
  input  logic                    job_half,
  input  logic [35:0]             job_frame,
  input  logic [5:0]              job_head,

  input  logic                    walk_ar_valid,
  input  logic [47:0]             walk_ar_addr,
  output logic                    walk_ar_grant,

  input  logic                    pl_ar_req,
  input  logic [47:0]             pl_ar_addr,
  output logic                    pl_ar_grant,

  input  logic                    id_free_valid,
  input  logic [3:0]              id_free_id,

  output logic                    ar_valid,
  output logic [3:0]              ar_id,
  output logic [47:0]             ar_addr,
  output logic [7:0]              ar_len,
  input  logic                    ar_credit,

  output logic                    iss_valid,
  output logic [3:0]              iss_id,
  output logic [6:0]              iss_slot,
  output logic [CONTEXT_BITS-1:0] iss_ctx
);

  localparam int DATA_IDS = 14;

  logic                    current_valid;
  logic [CONTEXT_BITS-1:0] current_context;
  logic                    current_half;
  logic [35:0]             current_frame;
  logic [35:7]             current_frame_next;
  logic [7:0]              low_sum;
  logic [5:0]              current_head;
  logic [3:0]              token;
  logic [10:0]             offset;

  logic                    waiting_valid;
  logic [CONTEXT_BITS-1:0] waiting_context;
  logic                    waiting_half;
  logic [35:0]             waiting_frame;
  logic [5:0]              waiting_head;

  logic                    burst_valid;
  logic [47:0]             burst_addr;
  logic [6:0]              burst_slot;
  logic [CONTEXT_BITS-1:0] burst_context;

  logic [2:0]              credits;
  logic [DATA_IDS-1:0]     id_busy;
  logic                    id_found;
  logic [3:0]              id_next;

  logic [6:0]              heads;
  logic                    list_request;
  logic                    send_walk;
  logic                    send_list;
  logic                    send_data;
  logic                    advance;
  logic                    finish;

  assign heads = (num_heads == 7'd0) ? 7'd64 : num_heads;

  // lowest free data id
  always_comb begin
    id_found = 1'b0;
    id_next = 4'd0;
    for (int index = DATA_IDS - 1; index >= 0; index--) begin
      if (!id_busy[index]) begin
        id_found = 1'b1;
        id_next = 4'(index);
      end
    end
  end

  // walker first, then the page list, then data
  // the page list drops its request only the cycle after its grant, so mask it then
  assign list_request = pl_ar_req && !pl_ar_grant;
  assign send_walk = (credits != 3'd0) && walk_ar_valid;
  assign send_list = (credits != 3'd0) && !walk_ar_valid && list_request;
  assign send_data = (credits != 3'd0) && !walk_ar_valid && !list_request && burst_valid && id_found;

  assign walk_ar_grant = send_walk;

  assign advance = current_valid && (!burst_valid || send_data);
  assign finish = advance && (token == 4'd15);

  // each burst's head index from one value of NUM_HEADS, never a sum across a change of it
  assign offset = {5'd0, current_head} + {7'd0, token} * {4'd0, heads};

  // tile jobs: the one being gathered and one behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_context <= '0;
      current_half <= 1'b0;
      current_frame <= 36'd0;
      current_frame_next <= 29'd0;
      current_head <= 6'd0;
      token <= 4'd0;
      waiting_valid <= 1'b0;
      waiting_context <= '0;
      waiting_half <= 1'b0;
      waiting_frame <= 36'd0;
      waiting_head <= 6'd0;
    end else begin
      if (advance) begin
        token <= token + 4'd1;
      end
      if (!current_valid || finish) begin
        if (waiting_valid) begin
          current_valid <= 1'b1;
          current_context <= waiting_context;
          current_half <= waiting_half;
          current_frame <= waiting_frame;
          current_frame_next <= waiting_frame[35:7] + 29'd1;
          current_head <= waiting_head;
          token <= 4'd0;
          waiting_valid <= job_valid;
        end else begin
          current_valid <= job_valid;
          current_context <= job_context;
          current_half <= job_half;
          current_frame <= job_frame;
          current_frame_next <= job_frame[35:7] + 29'd1;
          current_head <= job_head;
          token <= 4'd0;
        end
      end else if (job_valid) begin
        waiting_valid <= 1'b1;
      end
      if (job_valid) begin
        waiting_context <= job_context;
        waiting_half <= job_half;
        waiting_frame <= job_frame;
        waiting_head <= job_head;
      end
    end
  end

  // next burst address; the frame's upper bits take at most a carry
  assign low_sum = {1'b0, current_frame[6:0]} + {1'b0, offset[10:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
      burst_addr <= 48'd0;
      burst_slot <= 7'd0;
      burst_context <= '0;
    end else if (advance) begin
      burst_valid <= 1'b1;
      burst_addr <= {low_sum[7] ? current_frame_next : current_frame[35:7], low_sum[6:0], offset[3:0], 8'd0};
      burst_slot <= {current_half, token, 2'd0};
      burst_context <= current_context;
    end else if (send_data) begin
      burst_valid <= 1'b0;
    end
  end

  // ar credits and data ids
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(AR_DEPTH);
      id_busy <= '0;
    end else begin
      credits <= credits + {2'd0, ar_credit} - {2'd0, send_walk || send_list || send_data};
      for (int index = 0; index < DATA_IDS; index++) begin
        if (send_data && id_next == 4'(index)) begin
          id_busy[index] <= 1'b1;
        end else if (id_free_valid && id_free_id == 4'(index)) begin
          id_busy[index] <= 1'b0;
        end
      end
    end
  end

  // ar and issue notice
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      pl_ar_grant <= 1'b0;
      ar_id <= 4'd0;
      ar_addr <= 48'd0;
      ar_len <= 8'd0;
      iss_valid <= 1'b0;
      iss_id <= 4'd0;
      iss_slot <= 7'd0;
      iss_ctx <= '0;
    end else begin
      ar_valid <= send_walk || send_list || send_data;
      pl_ar_grant <= send_list;
      iss_valid <= send_data;
      iss_id <= id_next;
      iss_slot <= burst_slot;
      iss_ctx <= burst_context;
      if (send_walk) begin
        ar_id <= 4'd15;
        ar_addr <= walk_ar_addr;
        ar_len <= 8'd0;
      end else if (send_list) begin
        ar_id <= 4'd14;
        ar_addr <= pl_ar_addr;
        ar_len <= 8'd0;
      end else begin
        ar_id <= id_next;
        ar_addr <= burst_addr;
        ar_len <= 8'd3;
      end
    end
  end

endmodule
