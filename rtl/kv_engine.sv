module kv_engine #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int SCAN_CHAINS = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desc_valid,
  input  logic [127:0]           desc_data,
  input  logic [7:0]             desc_tag,
  output logic                   desc_credit,

  output logic                   cpl_valid,
  output logic [31:0]            cpl_data,
  input  logic                   cpl_credit,

  output logic                   ar_valid,
  output logic [3:0]             ar_id,
  output logic [47:0]            ar_addr,
  output logic [7:0]             ar_len,
  input  logic                   ar_credit,

  input  logic                   r_valid,
  input  logic [3:0]             r_id,
  input  logic [511:0]           r_data,
  input  logic [1:0]             r_resp,
  input  logic                   r_last,
  output logic                   r_credit,

  output logic                   tx_valid,
  output logic [127:0]           tx_data,
  output logic [43:0]            tx_addr,
  output logic                   tx_last,
  input  logic                   tx_credit,
  input  logic                   tx_done,

  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rvalid,
  output logic [31:0]            reg_rdata,
  input  logic [41:0]            reg_pt_base,
  input  logic [6:0]             reg_num_heads,
  input  logic                   reg_invalidate,
  output logic                   reg_busy,

  // scan is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int AR_DEPTH = 2;

  logic                    rst;
  logic                    phase_odd;

  logic                    edge_desc_valid;
  logic [127:0]            edge_desc_data;
  logic [7:0]              edge_desc_tag;
  logic                    edge_cpl_credit;
  logic                    edge_ar_credit;
  logic                    edge_r_valid;
  logic [3:0]              edge_r_id;
  logic [511:0]            edge_r_data;
  logic [1:0]              edge_r_resp;
  logic                    edge_r_last;
  logic                    edge_tx_credit;
  logic                    edge_tx_done;
  logic                    edge_reg_valid;
  logic                    edge_reg_write;
  logic [7:0]              edge_reg_addr;
  logic [31:0]             edge_reg_wdata;
  logic [41:0]             edge_pt_base;
  logic [6:0]              edge_num_heads;
  logic                    edge_invalidate;

  logic                    ctx_start_valid;
  logic [CONTEXT_BITS-1:0] ctx_start_ctx;
  logic [15:0]             ctx_start_seq;
  logic [7:0]              ctx_start_tag;
  logic [6:0]              ctx_start_layer_first;
  logic [7:0]              ctx_start_layer_count;
  logic [5:0]              ctx_start_head_first;
  logic [6:0]              ctx_start_head_count;
  logic [11:0]             ctx_start_block_first;
  logic [7:0]              ctx_start_block_count;
  logic [2:0]              ctx_start_page_code;
  logic [2:0]              ctx_start_offset;
  logic [47:6]             ctx_start_page_list;
  logic                    ctx_start_empty;
  logic [22:0]             ctx_start_tiles;

  logic                    lookup_valid;
  logic                    lookup_ready;
  logic [CONTEXT_BITS-1:0] lookup_context;
  logic [34:0]             lookup_key;
  logic                    replay_valid;
  logic                    replay_ready;
  logic [34:0]             replay_key;
  logic                    fill_valid;
  logic                    fill_ready;
  logic [34:0]             fill_key;
  logic [35:0]             fill_frame;
  logic [1:0]              fill_ways_valid;
  logic                    result_valid;
  logic                    result_replay;
  logic [CONTEXT_BITS-1:0] result_context;
  logic                    result_hit;
  logic [35:0]             result_frame;
  logic [1:0]              result_ways_valid;
  logic                    sweep_busy;
  logic                    sweep_start;

  logic                    walk_ar_valid;
  logic [47:0]             walk_ar_addr;
  logic                    walk_ar_grant;
  logic                    walk_started;
  logic                    deliver_valid;
  logic [CONTEXT_BITS-1:0] deliver_context;
  logic                    deliver_fault;
  logic [35:0]             deliver_frame;

  logic [CONTEXTS-1:0][34:0] context_key;
  logic [CONTEXTS-1:0][35:0] context_frame;
  logic [CONTEXTS-1:0][5:0]  context_head;
  logic [CONTEXTS-1:0]     context_active;
  logic [CONTEXTS-1:0]     context_ready;
  logic [CONTEXTS-1:0]     context_empty;
  logic [CONTEXTS-1:0]     context_zero;
  logic [CONTEXTS-1:0]     context_last;

  logic                    take_valid;
  logic [CONTEXT_BITS-1:0] take_context;
  logic                    tile_valid;
  logic [CONTEXT_BITS-1:0] tile_ctx;
  logic                    tile_half;
  logic                    tile_zero;
  logic                    tile_last;
  logic                    tile_empty;
  logic                    tile_done;
  logic                    job_valid;
  logic [CONTEXT_BITS-1:0] job_context;
  logic                    job_half;
  logic [35:0]             job_frame;
  logic [5:0]              job_head;

  logic                    iss_valid;
  logic [3:0]              iss_id;
  logic [6:0]              iss_slot;
  logic [CONTEXT_BITS-1:0] iss_ctx;
  logic                    id_free_valid;
  logic [3:0]              id_free_id;
  logic                    pl_ar_req;
  logic [47:0]             pl_ar_addr;
  logic                    pl_ar_grant;

  logic                    walk_rvalid;
  logic [511:0]            walk_rdata;
  logic [1:0]              walk_rresp;
  logic                    list_rvalid;
  logic [511:0]            list_rdata;
  logic [1:0]              list_rresp;
  logic                    write_valid;
  logic [7:0]              write_row;
  logic [255:0]            write_data;
  logic                    read_valid;
  logic [7:0]              read_row;
  logic [255:0]            read_data;
  logic [127:0]            slot_complete;
  logic                    read_error_beat;
  logic [CONTEXT_BITS-1:0] read_error_ctx;
  logic                    list_error_valid;
  logic [CONTEXT_BITS-1:0] list_error_ctx;

  logic [1:0]              beat_valid;
  logic [255:0]            beat_data;
  logic [1:0]              beat_last;
  logic                    empty_valid;
  logic [CONTEXT_BITS-1:0] beat_ctx;
  logic                    beat_taken;
  logic [CONTEXTS-1:0]     page_valid;
  logic [CONTEXTS*44-1:0]  page_addr;
  logic [CONTEXTS-1:0]     page_pop;
  logic                    beat_sent;
  logic                    finish_valid;
  logic [CONTEXT_BITS-1:0] finish_ctx;
  logic                    finish_beat;
  logic                    ctx_done_valid;
  logic [CONTEXT_BITS-1:0] ctx_done_ctx;

  // reset, already synchronous to clk, is registered like every other input
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= !phase_odd;
    end
  end

  // boundary registers
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_desc_valid <= 1'b0;
      edge_desc_data <= 128'd0;
      edge_desc_tag <= 8'd0;
      edge_cpl_credit <= 1'b0;
      edge_ar_credit <= 1'b0;
      edge_r_valid <= 1'b0;
      edge_r_id <= 4'd0;
      edge_r_data <= 512'd0;
      edge_r_resp <= 2'd0;
      edge_r_last <= 1'b0;
      edge_tx_credit <= 1'b0;
      edge_tx_done <= 1'b0;
      edge_reg_valid <= 1'b0;
      edge_reg_write <= 1'b0;
      edge_reg_addr <= 8'd0;
      edge_reg_wdata <= 32'd0;
      edge_pt_base <= 42'd0;
      edge_num_heads <= 7'd1;
      edge_invalidate <= 1'b0;
    end else begin
      edge_desc_valid <= desc_valid;
      edge_desc_data <= desc_data;
      edge_desc_tag <= desc_tag;
      edge_cpl_credit <= cpl_credit;
      edge_ar_credit <= ar_credit;
      edge_r_valid <= r_valid;
      edge_r_id <= r_id;
      edge_r_data <= r_data;
      edge_r_resp <= r_resp;
      edge_r_last <= r_last;
      edge_tx_credit <= tx_credit;
      edge_tx_done <= tx_done;
      edge_reg_valid <= reg_valid;
      edge_reg_write <= reg_write;
      edge_reg_addr <= reg_addr;
      edge_reg_wdata <= reg_wdata;
      edge_pt_base <= reg_pt_base;
      edge_num_heads <= reg_num_heads;
      edge_invalidate <= reg_invalidate;
    end
  end

  assign scan_out = '0;

  // issue side
  kv_desc_intake #(
    .CONTEXTS (CONTEXTS)
  ) u_intake (
    .clk               (clk),
    .rst               (rst),
    .desc_valid        (edge_desc_valid),
    .desc_data         (edge_desc_data),
    .desc_tag          (edge_desc_tag),
    .desc_credit       (desc_credit),
    .sweep_busy        (sweep_busy),
    .done_valid        (ctx_done_valid),
    .done_context      (ctx_done_ctx),
    .start_valid       (ctx_start_valid),
    .start_context     (ctx_start_ctx),
    .start_seq         (ctx_start_seq),
    .start_tag         (ctx_start_tag),
    .start_layer_first (ctx_start_layer_first),
    .start_layer_count (ctx_start_layer_count),
    .start_head_first  (ctx_start_head_first),
    .start_head_count  (ctx_start_head_count),
    .start_block_first (ctx_start_block_first),
    .start_block_count (ctx_start_block_count),
    .start_page_code   (ctx_start_page_code),
    .start_offset      (ctx_start_offset),
    .start_page_list   (ctx_start_page_list),
    .start_empty       (ctx_start_empty),
    .start_tiles       (ctx_start_tiles)
  );

  kv_context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_contexts (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start_valid       (ctx_start_valid),
    .start_context     (ctx_start_ctx),
    .start_seq         (ctx_start_seq),
    .start_layer_first (ctx_start_layer_first),
    .start_layer_count (ctx_start_layer_count),
    .start_head_first  (ctx_start_head_first),
    .start_head_count  (ctx_start_head_count),
    .start_block_first (ctx_start_block_first),
    .start_block_count (ctx_start_block_count),
    .start_empty       (ctx_start_empty),
    .sweep_start       (sweep_start),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_context    (lookup_context),
    .lookup_key        (lookup_key),
    .result_valid      (result_valid),
    .result_replay     (result_replay),
    .result_context    (result_context),
    .result_hit        (result_hit),
    .result_frame      (result_frame),
    .deliver_valid     (deliver_valid),
    .deliver_context   (deliver_context),
    .deliver_fault     (deliver_fault),
    .deliver_frame     (deliver_frame),
    .take_valid        (take_valid),
    .take_context      (take_context),
    .done_valid        (ctx_done_valid),
    .done_context      (ctx_done_ctx),
    .context_key       (context_key),
    .context_frame     (context_frame),
    .context_head      (context_head),
    .context_active    (context_active),
    .context_ready     (context_ready),
    .context_empty     (context_empty),
    .context_zero      (context_zero),
    .context_last      (context_last)
  );

  kv_ptc #(
    .CONTEXTS (CONTEXTS)
  ) u_ptc (
    .clk               (clk),
    .rst               (rst),
    .invalidate        (edge_invalidate),
    .busy              (sweep_busy),
    .sweep_start       (sweep_start),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_context    (lookup_context),
    .lookup_key        (lookup_key),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_key        (replay_key),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_key          (fill_key),
    .fill_frame        (fill_frame),
    .fill_ways_valid   (fill_ways_valid),
    .result_valid      (result_valid),
    .result_replay     (result_replay),
    .result_context    (result_context),
    .result_hit        (result_hit),
    .result_frame      (result_frame),
    .result_ways_valid (result_ways_valid)
  );

  assign reg_busy = sweep_busy;

  kv_ptw #(
    .CONTEXTS (CONTEXTS)
  ) u_ptw (
    .clk               (clk),
    .rst               (rst),
    .pt_base           (edge_pt_base),
    .context_key       (context_key),
    .sweep_start       (sweep_start),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_key        (replay_key),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_key          (fill_key),
    .fill_frame        (fill_frame),
    .fill_ways_valid   (fill_ways_valid),
    .result_valid      (result_valid),
    .result_replay     (result_replay),
    .result_context    (result_context),
    .result_hit        (result_hit),
    .result_frame      (result_frame),
    .result_ways_valid (result_ways_valid),
    .walk_ar_valid     (walk_ar_valid),
    .walk_ar_addr      (walk_ar_addr),
    .walk_ar_grant     (walk_ar_grant),
    .walk_rvalid       (walk_rvalid),
    .walk_rdata        (walk_rdata),
    .walk_rresp        (walk_rresp),
    .walk_started      (walk_started),
    .deliver_valid     (deliver_valid),
    .deliver_context   (deliver_context),
    .deliver_fault     (deliver_fault),
    .deliver_frame     (deliver_frame)
  );

  kv_walk_sched #(
    .CONTEXTS (CONTEXTS)
  ) u_sched (
    .clk           (clk),
    .rst           (rst),
    .context_ready (context_ready),
    .context_empty (context_empty),
    .context_zero  (context_zero),
    .context_last  (context_last),
    .context_frame (context_frame),
    .context_head  (context_head),
    .tile_done     (tile_done),
    .done_valid    (ctx_done_valid),
    .done_context  (ctx_done_ctx),
    .take_valid    (take_valid),
    .take_context  (take_context),
    .tile_valid    (tile_valid),
    .tile_ctx      (tile_ctx),
    .tile_half     (tile_half),
    .tile_zero     (tile_zero),
    .tile_last     (tile_last),
    .tile_empty    (tile_empty),
    .job_valid     (job_valid),
    .job_context   (job_context),
    .job_half      (job_half),
    .job_frame     (job_frame),
    .job_head      (job_head)
  );

  kv_read_issue #(
    .CONTEXTS (CONTEXTS),
    .AR_DEPTH (AR_DEPTH)
  ) u_issue (
    .clk           (clk),
    .rst           (rst),
    .num_heads     (edge_num_heads),
    .job_valid     (job_valid),
    .job_context   (job_context),
    .job_half      (job_half),
    .job_frame     (job_frame),
    .job_head      (job_head),
    .walk_ar_valid (walk_ar_valid),
    .walk_ar_addr  (walk_ar_addr),
    .walk_ar_grant (walk_ar_grant),
    .pl_ar_req     (pl_ar_req),
    .pl_ar_addr    (pl_ar_addr),
    .pl_ar_grant   (pl_ar_grant),
    .id_free_valid (id_free_valid),
    .id_free_id    (id_free_id),
    .ar_valid      (ar_valid),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_credit     (edge_ar_credit),
    .iss_valid     (iss_valid),
    .iss_id        (iss_id),
    .iss_slot      (iss_slot),
    .iss_ctx       (iss_ctx)
  );

  kv_engine_regs #(
    .CONTEXTS (CONTEXTS)
  ) u_regs (
    .clk            (clk),
    .rst            (rst),
    .reg_valid      (edge_reg_valid),
    .reg_write      (edge_reg_write),
    .reg_addr       (edge_reg_addr),
    .reg_wdata      (edge_reg_wdata),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .context_active (context_active),
    .sweep_busy     (sweep_busy),
    .desc_done      (ctx_done_valid),
    .beat_sent      (beat_sent),
    .ptc_hit        (result_valid && !result_replay && result_hit),
    .ptc_miss       (walk_started),
    .page_fault     (tile_valid && tile_zero),
    .read_error     (read_error_beat)
  );

  // return side
  kv_return_tracker #(
    .CONTEXTS (CONTEXTS)
  ) u_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .r_valid         (edge_r_valid),
    .r_id            (edge_r_id),
    .r_data          (edge_r_data),
    .r_resp          (edge_r_resp),
    .r_last          (edge_r_last),
    .r_credit        (r_credit),
    .iss_valid       (iss_valid),
    .iss_id          (iss_id),
    .iss_slot        (iss_slot),
    .iss_ctx         (iss_ctx),
    .id_free_valid   (id_free_valid),
    .id_free_id      (id_free_id),
    .walk_rvalid     (walk_rvalid),
    .walk_rdata      (walk_rdata),
    .walk_rresp      (walk_rresp),
    .list_rvalid     (list_rvalid),
    .list_rdata      (list_rdata),
    .list_rresp      (list_rresp),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_error_beat (read_error_beat),
    .read_error_ctx  (read_error_ctx)
  );

  kv_staging u_staging (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_data     (read_data),
    .slot_complete (slot_complete)
  );

  kv_drain #(
    .CONTEXTS (CONTEXTS)
  ) u_drain (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .phase_odd        (phase_odd),
    .ctx_start_valid  (ctx_start_valid),
    .ctx_start_ctx    (ctx_start_ctx),
    .ctx_start_offset (ctx_start_offset),
    .tile_valid       (tile_valid),
    .tile_ctx         (tile_ctx),
    .tile_half        (tile_half),
    .tile_zero        (tile_zero),
    .tile_last        (tile_last),
    .tile_empty       (tile_empty),
    .tile_done        (tile_done),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_data        (read_data),
    .slot_complete    (slot_complete),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .empty_valid      (empty_valid),
    .beat_ctx         (beat_ctx),
    .beat_taken       (beat_taken)
  );

  kv_page_list #(
    .CONTEXTS (CONTEXTS)
  ) u_page_list (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ctx_start_valid     (ctx_start_valid),
    .ctx_start_ctx       (ctx_start_ctx),
    .ctx_start_page_list (ctx_start_page_list),
    .ctx_start_page_code (ctx_start_page_code),
    .ctx_start_offset    (ctx_start_offset),
    .ctx_start_tiles     (ctx_start_tiles),
    .pl_ar_req           (pl_ar_req),
    .pl_ar_addr          (pl_ar_addr),
    .pl_ar_grant         (pl_ar_grant),
    .list_rvalid         (list_rvalid),
    .list_rdata          (list_rdata),
    .list_rresp          (list_rresp),
    .page_valid          (page_valid),
    .page_addr           (page_addr),
    .page_pop            (page_pop),
    .list_error_valid    (list_error_valid),
    .list_error_ctx      (list_error_ctx)
  );

  kv_out_packer #(
    .CONTEXTS (CONTEXTS)
  ) u_packer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ctx_start_valid     (ctx_start_valid),
    .ctx_start_ctx       (ctx_start_ctx),
    .ctx_start_page_code (ctx_start_page_code),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .empty_valid         (empty_valid),
    .beat_ctx            (beat_ctx),
    .beat_taken          (beat_taken),
    .page_valid          (page_valid),
    .page_addr           (page_addr),
    .page_pop            (page_pop),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_addr             (tx_addr),
    .tx_last             (tx_last),
    .tx_credit           (edge_tx_credit),
    .beat_sent           (beat_sent),
    .finish_valid        (finish_valid),
    .finish_ctx          (finish_ctx),
    .finish_beat         (finish_beat)
  );

  kv_completion #(
    .CONTEXTS (CONTEXTS)
  ) u_completion (
    .clk              (clk),
    .rst              (rst),
    .ctx_start_valid  (ctx_start_valid),
    .ctx_start_ctx    (ctx_start_ctx),
    .ctx_start_seq    (ctx_start_seq),
    .ctx_start_tag    (ctx_start_tag),
    .tile_valid       (tile_valid),
    .tile_ctx         (tile_ctx),
    .tile_zero        (tile_zero),
    .read_error_beat  (read_error_beat),
    .read_error_ctx   (read_error_ctx),
    .list_error_valid (list_error_valid),
    .list_error_ctx   (list_error_ctx),
    .finish_valid     (finish_valid),
    .finish_ctx       (finish_ctx),
    .finish_beat      (finish_beat),
    .tx_done          (edge_tx_done),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_credit       (edge_cpl_credit),
    .ctx_done_valid   (ctx_done_valid),
    .ctx_done_ctx     (ctx_done_ctx)
  );

endmodule
