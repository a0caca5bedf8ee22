module kv_ptc #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    invalidate,
  output logic                    busy,
  output logic                    sweep_start,

  input  logic                    lookup_valid,
  output logic                    lookup_ready,
  input  logic [CONTEXT_BITS-1:0] lookup_context,
  input  logic [34:0]             lookup_key,

  input  logic                    replay_valid,
  output logic                    replay_ready,
  input  logic [34:0]             replay_key,

  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [34:0]             fill_key,
  input  logic [35:0]             fill_frame,
  input  logic [1:0]              fill_ways_valid,

  output logic                    result_valid,
  output logic                    result_replay,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic                    result_hit,
  output logic [35:0]             result_frame,
  output logic [1:0]              result_ways_valid
);

  logic [7:0]              sweep_set;
  logic                    victim;

  logic                    ram_enable_0;
  logic                    ram_enable_1;
  logic                    ram_write_0;
  logic                    ram_write_1;
  logic [7:0]              ram_addr;
  logic [63:0]             ram_wdata;
  logic [63:0]             ram_rdata_0;
  logic [63:0]             ram_rdata_1;

  logic                    read_issued;
  logic                    read_replay;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [26:0]             read_tag;

  logic                    compare_valid;
  logic                    compare_replay;
  logic [CONTEXT_BITS-1:0] compare_context;
  logic [26:0]             compare_tag;

  logic [34:0]             select_key;
  logic [7:0]              select_set;
  logic                    fill_way;
  logic                    hit_0;
  logic                    hit_1;

  // fixed priority sweep, fill, replay, lookup
  assign fill_ready   = !busy;
  assign replay_ready = !busy && !fill_valid;
  assign lookup_ready = !busy && !fill_valid && !replay_valid;

  assign sweep_start = invalidate && !busy;

  assign select_key = fill_valid ? fill_key : (replay_valid ? replay_key : lookup_key);
  assign select_set = select_key[7:0] ^ {1'b0, select_key[18:12]};

  assign fill_way = fill_ways_valid[0] ? (fill_ways_valid[1] ? victim : 1'b1) : 1'b0;

  // sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
      sweep_set <= 8'd0;
    end else if (busy) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        busy <= 1'b0;
      end
    end else if (invalidate) begin
      busy <= 1'b1;
      sweep_set <= 8'd0;
    end
  end

  // victim pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= 1'b0;
    end else if (fill_valid && fill_ready && (&fill_ways_valid)) begin
      victim <= !victim;
    end
  end

  // address stage
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable_0 <= 1'b0;
      ram_enable_1 <= 1'b0;
      ram_write_0 <= 1'b0;
      ram_write_1 <= 1'b0;
      ram_addr <= 8'd0;
      ram_wdata <= 64'd0;
      read_issued <= 1'b0;
      read_replay <= 1'b0;
      read_context <= '0;
      read_tag <= 27'd0;
    end else if (busy) begin
      ram_enable_0 <= 1'b1;
      ram_enable_1 <= 1'b1;
      ram_write_0 <= 1'b1;
      ram_write_1 <= 1'b1;
      ram_addr <= sweep_set;
      ram_wdata <= 64'd0;
      read_issued <= 1'b0;
    end else begin
      ram_enable_0 <= (fill_valid && !fill_way) || (!fill_valid && (replay_valid || lookup_valid));
      ram_enable_1 <= (fill_valid && fill_way) || (!fill_valid && (replay_valid || lookup_valid));
      ram_write_0 <= fill_valid && !fill_way;
      ram_write_1 <= fill_valid && fill_way;
      ram_addr <= select_set;
      ram_wdata <= {1'b1, fill_key[34:8], fill_frame};
      read_issued <= !fill_valid && (replay_valid || lookup_valid);
      read_replay <= replay_valid;
      read_context <= lookup_context;
      read_tag <= select_key[34:8];
    end
  end

  kv_sram_256x64 u_way_0 (
    .clk    (clk),
    .enable (ram_enable_0),
    .write  (ram_write_0),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata_0)
  );

  kv_sram_256x64 u_way_1 (
    .clk    (clk),
    .enable (ram_enable_1),
    .write  (ram_write_1),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata_1)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_replay <= 1'b0;
      compare_context <= '0;
      compare_tag <= 27'd0;
    end else begin
      compare_valid <= read_issued;
      compare_replay <= read_replay;
      compare_context <= read_context;
      compare_tag <= read_tag;
    end
  end

  // compare stage
  // The SRAM output arrives about a third into this cycle, so keep any new logic out of it.
  assign hit_0 = ram_rdata_0[63] && (ram_rdata_0[62:36] == compare_tag);
  assign hit_1 = ram_rdata_1[63] && (ram_rdata_1[62:36] == compare_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_replay <= 1'b0;
      result_context <= '0;
      result_hit <= 1'b0;
      result_frame <= 36'd0;
      result_ways_valid <= 2'b00;
    end else begin
      result_valid <= compare_valid;
      result_replay <= compare_replay;
      result_context <= compare_context;
      result_hit <= compare_valid && (hit_0 || hit_1);
      result_frame <= hit_0 ? ram_rdata_0[35:0] : ram_rdata_1[35:0];
      result_ways_valid <= {compare_valid && ram_rdata_1[63], compare_valid && ram_rdata_0[63]};
    end
  end

endmodule
