module kv_array (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           lite_rst_n,

  output logic           axi0_arvalid,
  input  logic           axi0_arready,
  output logic [5:0]     axi0_arid,
  output logic [47:0]    axi0_araddr,
  output logic [7:0]     axi0_arlen,
  input  logic           axi0_rvalid,
  output logic           axi0_rready,
  input  logic [5:0]     axi0_rid,
  input  logic [511:0]   axi0_rdata,
  input  logic [1:0]     axi0_rresp,
  input  logic           axi0_rlast,

  output logic           axi1_arvalid,
  input  logic           axi1_arready,
  output logic [5:0]     axi1_arid,
  output logic [47:0]    axi1_araddr,
  output logic [7:0]     axi1_arlen,
  input  logic           axi1_rvalid,
  output logic           axi1_rready,
  input  logic [5:0]     axi1_rid,
  input  logic [511:0]   axi1_rdata,
  input  logic [1:0]     axi1_rresp,
  input  logic           axi1_rlast,

  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [127:0]   desc_data,
  output logic           cpl_valid,
  input  logic           cpl_ready,
  output logic [31:0]    cpl_data,

  output logic           csr_clk,
  input  logic           csr_awvalid,
  output logic           csr_awready,
  input  logic [15:0]    csr_awaddr,
  input  logic           csr_wvalid,
  output logic           csr_wready,
  input  logic [31:0]    csr_wdata,
  input  logic [3:0]     csr_wstrb,
  output logic           csr_bvalid,
  input  logic           csr_bready,
  output logic [1:0]     csr_bresp,
  input  logic           csr_arvalid,
  output logic           csr_arready,
  input  logic [15:0]    csr_araddr,
  output logic           csr_rvalid,
  input  logic           csr_rready,
  output logic [31:0]    csr_rdata,
  output logic [1:0]     csr_rresp,

  output logic           tx_valid,
  input  logic           tx_ready,
  output logic [1023:0]  tx_data,
  output logic [7:0]     tx_lane_valid,
  output logic [7:0]     tx_lane_last,
  output logic [351:0]   tx_lane_addr,

  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [159:0]   scan_in,
  output logic [159:0]   scan_out
);

  localparam int ENGINES = 8;
  localparam int ROW = 4;
  localparam int COLUMNS = 4;
  localparam int CHAINS = 20;

  // one hop beside every engine, because a unit at the west or east edge is up to 800 um of spine
  // (about 250 ps) away, which fits a cycle but not the top's half of a boundary path
  localparam int HOP_STAGES = 1;

  localparam int DOWN_WIDTH = 226;
  localparam int UP_WIDTH = 297;

  logic [3:0] clk_phase;
  logic       clk_top;
  logic       clk_lite;
  logic       lite_tick;
  logic       test_mode_sync;
  logic       scan_enable;
  logic       core_rst;
  logic       lite_rst;
  logic       core_port_clear;
  logic       slice_cpl_valid;
  logic       slice_cpl_ready;
  logic [31:0] slice_cpl_data;
  logic       lite_port_clear;

  logic               enable;
  logic [41:0]        pt_base;
  logic [6:0]         num_heads;
  logic               invalidate;
  logic [31:0]        desc_count;
  logic [31:0]        cpl_count;
  logic [ENGINES-1:0] engine_busy;

  logic [ENGINES-1:0] unit_desc_valid;
  logic [127:0]       unit_desc_data;
  logic [7:0]         unit_desc_tag;
  logic [ENGINES-1:0] unit_cpl_credit;
  logic [ENGINES-1:0] unit_ar_credit;
  logic [ENGINES-1:0] unit_tx_credit;
  logic [ENGINES-1:0] unit_tx_done;
  logic [ENGINES-1:0] unit_reg_valid;
  logic               unit_reg_write;
  logic [7:0]         unit_reg_addr;
  logic [31:0]        unit_reg_wdata;

  logic [ENGINES-1:0]     hop_desc_credit;
  logic [ENGINES-1:0]     hop_cpl_valid;
  logic [32*ENGINES-1:0]  hop_cpl_data;
  logic [ENGINES-1:0]     hop_ar_valid;
  logic [4*ENGINES-1:0]   hop_ar_id;
  logic [48*ENGINES-1:0]  hop_ar_addr;
  logic [8*ENGINES-1:0]   hop_ar_len;
  logic [ENGINES-1:0]     hop_r_credit;
  logic [ENGINES-1:0]     hop_tx_valid;
  logic [128*ENGINES-1:0] hop_tx_data;
  logic [44*ENGINES-1:0]  hop_tx_addr;
  logic [ENGINES-1:0]     hop_tx_last;
  logic [ENGINES-1:0]     hop_reg_rvalid;
  logic [32*ENGINES-1:0]  hop_reg_rdata;
  logic [ENGINES-1:0]     hop_reg_busy;

  logic [ENGINES-1:0]     engine_rst_n;
  logic [ENGINES-1:0]     engine_desc_valid;
  logic [ENGINES-1:0]     engine_cpl_credit;
  logic [ENGINES-1:0]     engine_ar_credit;
  logic [ENGINES-1:0]     engine_tx_credit;
  logic [ENGINES-1:0]     engine_tx_done;
  logic [ENGINES-1:0]     engine_reg_valid;
  logic [COLUMNS-1:0]     column_invalidate;
  logic [DOWN_WIDTH-1:0]  column_down [COLUMNS];

  logic [ENGINES-1:0]     engine_desc_credit;
  logic [ENGINES-1:0]     engine_cpl_valid;
  logic [32*ENGINES-1:0]  engine_cpl_data;
  logic [ENGINES-1:0]     engine_ar_valid;
  logic [4*ENGINES-1:0]   engine_ar_id;
  logic [48*ENGINES-1:0]  engine_ar_addr;
  logic [8*ENGINES-1:0]   engine_ar_len;
  logic [ENGINES-1:0]     engine_r_credit;
  logic [ENGINES-1:0]     engine_tx_valid;
  logic [128*ENGINES-1:0] engine_tx_data;
  logic [44*ENGINES-1:0]  engine_tx_addr;
  logic [ENGINES-1:0]     engine_tx_last;
  logic [ENGINES-1:0]     engine_reg_rvalid;
  logic [32*ENGINES-1:0]  engine_reg_rdata;
  logic [ENGINES-1:0]     engine_reg_busy;

  logic [ROW-1:0] row0_r_valid;
  logic [3:0]     row0_r_id;
  logic [511:0]   row0_r_data;
  logic [1:0]     row0_r_resp;
  logic           row0_r_last;
  logic [ROW-1:0] row1_r_valid;
  logic [3:0]     row1_r_id;
  logic [511:0]   row1_r_data;
  logic [1:0]     row1_r_resp;
  logic           row1_r_last;
  logic [3:0]     row0_far_id;
  logic [511:0]   row0_far_data;
  logic [1:0]     row0_far_resp;
  logic           row0_far_last;
  logic [1:0]     request_valid;
  logic [1:0]     request_ready;
  logic [5:0]     request_id [2];
  logic [47:0]    request_addr [2];
  logic [7:0]     request_len [2];

  logic                 word_valid;
  logic                 word_ready;
  logic [1023:0]        word_data;
  logic [ENGINES-1:0]   word_lane_valid;
  logic [ENGINES-1:0]   word_lane_last;
  logic [44*ENGINES-1:0] word_lane_addr;

  logic [3:0]     row1_far_id;
  logic [511:0]   row1_far_data;
  logic [1:0]     row1_far_resp;
  logic           row1_far_last;

  // engine scan outputs are stitched to the top's segments after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHAINS*ENGINES-1:0] engine_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // clocks and resets
  kv_clock_unit u_clock_unit (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .lite_rst_n     (lite_rst_n),
    .lite_rst       (lite_rst),
    .clk_phase      (clk_phase),
    .clk_lite       (clk_lite),
    .lite_tick      (lite_tick),
    .test_mode_sync (test_mode_sync),
    .shift_enable   (scan_enable)
  );

  assign clk_top = clk_phase[0];

  // a clock, so no register drives it
  assign csr_clk = clk_lite;

  kv_reset_sync #(
    .ENGINES    (ENGINES),
    .HOP_STAGES (HOP_STAGES)
  ) u_reset_sync (
    .clk          (clk_top),
    .rst_n        (rst_n),
    .lite_rst_n   (lite_rst_n),
    .test_mode    (test_mode_sync),
    .core_rst     (core_rst),
    .lite_rst     (lite_rst),
    .engine_rst_n (engine_rst_n)
  );

  // The pins also clear the port handshakes directly, so that no port offers or accepts a transfer from
  // the first edge of a reset, before the synchronizers have passed it.
  assign core_port_clear = core_rst | ~rst_n;
  assign lite_port_clear = lite_rst | ~lite_rst_n;

  // registers
  kv_csr #(
    .ENGINES    (ENGINES),
    .HOP_STAGES (HOP_STAGES)
  ) u_csr (
    .clk_lite     (clk_lite),
    .lite_rst     (lite_rst),
    .port_clear   (lite_port_clear),
    .clk          (clk_top),
    .core_rst     (core_rst),
    .lite_tick    (lite_tick),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_awaddr   (csr_awaddr),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_araddr   (csr_araddr),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .enable       (enable),
    .pt_base      (pt_base),
    .num_heads    (num_heads),
    .invalidate   (invalidate),
    .engine_sweep (hop_reg_busy),
    .engine_busy  (engine_busy),
    .desc_count   (desc_count),
    .cpl_count    (cpl_count),
    .reg_valid    (unit_reg_valid),
    .reg_write    (unit_reg_write),
    .reg_addr     (unit_reg_addr),
    .reg_wdata    (unit_reg_wdata),
    .reg_rvalid   (hop_reg_rvalid),
    .reg_rdata    (hop_reg_rdata)
  );

  // descriptors and completions
  kv_dispatch #(
    .ENGINES   (ENGINES),
    .CPL_DEPTH (2)
  ) u_dispatch (
    .clk                (clk_top),
    .rst                (core_rst),
    .port_clear         (core_port_clear),
    .scan_enable        (scan_enable),
    .enable             (enable),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .cpl_valid          (slice_cpl_valid),
    .cpl_ready          (slice_cpl_ready),
    .cpl_data           (slice_cpl_data),
    .engine_desc_valid  (unit_desc_valid),
    .engine_desc_data   (unit_desc_data),
    .engine_desc_tag    (unit_desc_tag),
    .engine_desc_credit (hop_desc_credit),
    .engine_cpl_valid   (hop_cpl_valid),
    .engine_cpl_data    (hop_cpl_data),
    .engine_cpl_credit  (unit_cpl_credit),
    .desc_count         (desc_count),
    .cpl_count          (cpl_count),
    .engine_busy        (engine_busy)
  );

  // completion slice at the west pins, so that cpl_ready reaches only its flops and not the dispatch's queues
  kv_port_slice #(
    .WIDTH (32)
  ) u_cpl_slice (
    .clk         (clk_top),
    .rst         (core_rst),
    .port_clear  (core_port_clear),
    .scan_enable (scan_enable),
    .in_valid    (slice_cpl_valid),
    .in_ready    (slice_cpl_ready),
    .in_data     (slice_cpl_data),
    .out_valid   (cpl_valid),
    .out_ready   (cpl_ready),
    .out_data    (cpl_data)
  );

  // read ports, engines 0 to 3 on port 0 and 4 to 7 on port 1
  kv_read_arb #(
    .ENGINES  (ROW),
    .AR_DEPTH (2)
  ) u_read_arb_0 (
    .clk              (clk_top),
    .rst              (core_rst),
    .scan_enable      (scan_enable),
    .engine_ar_valid  (hop_ar_valid[3:0]),
    .engine_ar_id     (hop_ar_id[15:0]),
    .engine_ar_addr   (hop_ar_addr[191:0]),
    .engine_ar_len    (hop_ar_len[31:0]),
    .engine_ar_credit (unit_ar_credit[3:0]),
    .request_valid    (request_valid[0]),
    .request_ready    (request_ready[0]),
    .request_id       (request_id[0]),
    .request_addr     (request_addr[0]),
    .request_len      (request_len[0])
  );

  kv_read_arb #(
    .ENGINES  (ROW),
    .AR_DEPTH (2)
  ) u_read_arb_1 (
    .clk              (clk_top),
    .rst              (core_rst),
    .scan_enable      (scan_enable),
    .engine_ar_valid  (hop_ar_valid[7:4]),
    .engine_ar_id     (hop_ar_id[31:16]),
    .engine_ar_addr   (hop_ar_addr[383:192]),
    .engine_ar_len    (hop_ar_len[63:32]),
    .engine_ar_credit (unit_ar_credit[7:4]),
    .request_valid    (request_valid[1]),
    .request_ready    (request_ready[1]),
    .request_id       (request_id[1]),
    .request_addr     (request_addr[1]),
    .request_len      (request_len[1])
  );

  // request slices, placed beside the read port pins
  kv_port_slice #(
    .WIDTH (62)
  ) u_ar_slice0 (
    .clk         (clk_top),
    .rst         (core_rst),
    .port_clear  (core_port_clear),
    .scan_enable (scan_enable),
    .in_valid    (request_valid[0]),
    .in_ready    (request_ready[0]),
    .in_data     ({request_id[0], request_addr[0], request_len[0]}),
    .out_valid   (axi0_arvalid),
    .out_ready   (axi0_arready),
    .out_data    ({axi0_arid, axi0_araddr, axi0_arlen})
  );

  kv_port_slice #(
    .WIDTH (62)
  ) u_ar_slice1 (
    .clk         (clk_top),
    .rst         (core_rst),
    .port_clear  (core_port_clear),
    .scan_enable (scan_enable),
    .in_valid    (request_valid[1]),
    .in_ready    (request_ready[1]),
    .in_data     ({request_id[1], request_addr[1], request_len[1]}),
    .out_valid   (axi1_arvalid),
    .out_ready   (axi1_arready),
    .out_data    ({axi1_arid, axi1_araddr, axi1_arlen})
  );

  kv_id_router #(
    .ENGINES       (ROW),
    .RETURN_DEPTH  (8),
    .ROUTER_BUFFER (12),
    .NEAR_ENGINES  (2)
  ) u_id_router_0 (
    .clk             (clk_top),
    .rst             (core_rst),
    .port_clear      (core_port_clear),
    .scan_enable     (scan_enable),
    .rvalid          (axi0_rvalid),
    .rready          (axi0_rready),
    .rid             (axi0_rid),
    .rdata           (axi0_rdata),
    .rresp           (axi0_rresp),
    .rlast           (axi0_rlast),
    .engine_r_valid  (row0_r_valid),
    .engine_r_id     (row0_r_id),
    .engine_r_data   (row0_r_data),
    .engine_r_resp   (row0_r_resp),
    .engine_r_last   (row0_r_last),
    .far_r_id        (row0_far_id),
    .far_r_data      (row0_far_data),
    .far_r_resp      (row0_far_resp),
    .far_r_last      (row0_far_last),
    .engine_r_credit (hop_r_credit[3:0])
  );

  kv_id_router #(
    .ENGINES       (ROW),
    .RETURN_DEPTH  (8),
    .ROUTER_BUFFER (12),
    .NEAR_ENGINES  (2)
  ) u_id_router_1 (
    .clk             (clk_top),
    .rst             (core_rst),
    .port_clear      (core_port_clear),
    .scan_enable     (scan_enable),
    .rvalid          (axi1_rvalid),
    .rready          (axi1_rready),
    .rid             (axi1_rid),
    .rdata           (axi1_rdata),
    .rresp           (axi1_rresp),
    .rlast           (axi1_rlast),
    .engine_r_valid  (row1_r_valid),
    .engine_r_id     (row1_r_id),
    .engine_r_data   (row1_r_data),
    .engine_r_resp   (row1_r_resp),
    .engine_r_last   (row1_r_last),
    .far_r_id        (row1_far_id),
    .far_r_data      (row1_far_data),
    .far_r_resp      (row1_far_resp),
    .far_r_last      (row1_far_last),
    .engine_r_credit (hop_r_credit[7:4])
  );

  // transmit
  kv_tx_merger #(
    .LANES    (ENGINES),
    .TX_DEPTH (8)
  ) u_tx_merger (
    .clk           (clk_top),
    .rst           (core_rst),
    .scan_enable   (scan_enable),
    .lane_in_valid (hop_tx_valid),
    .lane_in_data  (hop_tx_data),
    .lane_in_addr  (hop_tx_addr),
    .lane_in_last  (hop_tx_last),
    .lane_credit     (unit_tx_credit),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_lane_valid (word_lane_valid),
    .word_lane_last  (word_lane_last),
    .word_lane_addr  (word_lane_addr)
  );

  // transmit slice, placed beside the east pins
  kv_tx_slice #(
    .LANES (ENGINES)
  ) u_tx_slice (
    .clk           (clk_top),
    .rst           (core_rst),
    .port_clear    (core_port_clear),
    .scan_enable   (scan_enable),
    .in_valid      (word_valid),
    .in_ready      (word_ready),
    .in_data       (word_data),
    .in_lane_valid (word_lane_valid),
    .in_lane_last  (word_lane_last),
    .in_lane_addr  (word_lane_addr),
    .lane_done     (unit_tx_done),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_lane_valid (tx_lane_valid),
    .tx_lane_last  (tx_lane_last),
    .tx_lane_addr  (tx_lane_addr)
  );

  // hops toward the engines, the wide ones shared by the two engines of a column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    kv_pipe #(
      .WIDTH  (DOWN_WIDTH),
      .STAGES (HOP_STAGES)
    ) u_hop_down (
      .clk      (clk_top),
      .rst      (1'b0),
      .data_in  ({unit_desc_data, unit_desc_tag, unit_reg_write, unit_reg_addr, unit_reg_wdata, pt_base, num_heads}),
      .data_out (column_down[c])
    );

    kv_pipe #(
      .WIDTH  (1),
      .STAGES (HOP_STAGES)
    ) u_hop_invalidate (
      .clk      (clk_top),
      .rst      (core_rst),
      .data_in  (invalidate),
      .data_out (column_invalidate[c])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_hop
    kv_pipe #(
      .WIDTH  (6),
      .STAGES (HOP_STAGES)
    ) u_hop_control_down (
      .clk      (clk_top),
      .rst      (core_rst),
      .data_in  ({unit_desc_valid[e], unit_reg_valid[e], unit_cpl_credit[e], unit_ar_credit[e], unit_tx_credit[e], unit_tx_done[e]}),
      .data_out ({engine_desc_valid[e], engine_reg_valid[e], engine_cpl_credit[e], engine_ar_credit[e], engine_tx_credit[e], engine_tx_done[e]})
    );

    kv_pipe #(
      .WIDTH  (7),
      .STAGES (HOP_STAGES)
    ) u_hop_control_up (
      .clk      (clk_top),
      .rst      (core_rst),
      .data_in  ({engine_desc_credit[e], engine_cpl_valid[e], engine_ar_valid[e], engine_r_credit[e], engine_tx_valid[e], engine_reg_rvalid[e], engine_reg_busy[e]}),
      .data_out ({hop_desc_credit[e], hop_cpl_valid[e], hop_ar_valid[e], hop_r_credit[e], hop_tx_valid[e], hop_reg_rvalid[e], hop_reg_busy[e]})
    );

    kv_pipe #(
      .WIDTH  (UP_WIDTH),
      .STAGES (HOP_STAGES)
    ) u_hop_up (
      .clk      (clk_top),
      .rst      (1'b0),
      .data_in  ({engine_cpl_data[32*e +: 32], engine_ar_id[4*e +: 4], engine_ar_addr[48*e +: 48], engine_ar_len[8*e +: 8], engine_tx_data[128*e +: 128], engine_tx_addr[44*e +: 44], engine_tx_last[e], engine_reg_rdata[32*e +: 32]}),
      .data_out ({hop_cpl_data[32*e +: 32], hop_ar_id[4*e +: 4], hop_ar_addr[48*e +: 48], hop_ar_len[8*e +: 8], hop_tx_data[128*e +: 128], hop_tx_addr[44*e +: 44], hop_tx_last[e], hop_reg_rdata[32*e +: 32]})
    );
  end

  // the return bus reaches columns 0 and 1 from the router's near bus register and columns 2
  // and 3 from its far one at mid-row

  kv_engine u_engine_0 (
    .clk            (clk_phase[0]),
    .rst_n          (engine_rst_n[0]),
    .desc_valid     (engine_desc_valid[0]),
    .desc_data      (column_down[0][225:98]),
    .desc_tag       (column_down[0][97:90]),
    .desc_credit    (engine_desc_credit[0]),
    .cpl_valid      (engine_cpl_valid[0]),
    .cpl_data       (engine_cpl_data[31:0]),
    .cpl_credit     (engine_cpl_credit[0]),
    .ar_valid       (engine_ar_valid[0]),
    .ar_id          (engine_ar_id[3:0]),
    .ar_addr        (engine_ar_addr[47:0]),
    .ar_len         (engine_ar_len[7:0]),
    .ar_credit      (engine_ar_credit[0]),
    .r_valid        (row0_r_valid[0]),
    .r_id           (row0_r_id),
    .r_data         (row0_r_data),
    .r_resp         (row0_r_resp),
    .r_last         (row0_r_last),
    .r_credit       (engine_r_credit[0]),
    .tx_valid       (engine_tx_valid[0]),
    .tx_data        (engine_tx_data[127:0]),
    .tx_addr        (engine_tx_addr[43:0]),
    .tx_last        (engine_tx_last[0]),
    .tx_credit      (engine_tx_credit[0]),
    .tx_done        (engine_tx_done[0]),
    .reg_valid      (engine_reg_valid[0]),
    .reg_write      (column_down[0][89]),
    .reg_addr       (column_down[0][88:81]),
    .reg_wdata      (column_down[0][80:49]),
    .reg_rvalid     (engine_reg_rvalid[0]),
    .reg_rdata      (engine_reg_rdata[31:0]),
    .reg_pt_base    (column_down[0][48:7]),
    .reg_num_heads  (column_down[0][6:0]),
    .reg_invalidate (column_invalidate[0]),
    .reg_busy       (engine_reg_busy[0]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[19:0]),
    .scan_out       (engine_scan_out[19:0])
  );

  kv_engine u_engine_1 (
    .clk            (clk_phase[1]),
    .rst_n          (engine_rst_n[1]),
    .desc_valid     (engine_desc_valid[1]),
    .desc_data      (column_down[1][225:98]),
    .desc_tag       (column_down[1][97:90]),
    .desc_credit    (engine_desc_credit[1]),
    .cpl_valid      (engine_cpl_valid[1]),
    .cpl_data       (engine_cpl_data[63:32]),
    .cpl_credit     (engine_cpl_credit[1]),
    .ar_valid       (engine_ar_valid[1]),
    .ar_id          (engine_ar_id[7:4]),
    .ar_addr        (engine_ar_addr[95:48]),
    .ar_len         (engine_ar_len[15:8]),
    .ar_credit      (engine_ar_credit[1]),
    .r_valid        (row0_r_valid[1]),
    .r_id           (row0_r_id),
    .r_data         (row0_r_data),
    .r_resp         (row0_r_resp),
    .r_last         (row0_r_last),
    .r_credit       (engine_r_credit[1]),
    .tx_valid       (engine_tx_valid[1]),
    .tx_data        (engine_tx_data[255:128]),
    .tx_addr        (engine_tx_addr[87:44]),
    .tx_last        (engine_tx_last[1]),
    .tx_credit      (engine_tx_credit[1]),
    .tx_done        (engine_tx_done[1]),
    .reg_valid      (engine_reg_valid[1]),
    .reg_write      (column_down[1][89]),
    .reg_addr       (column_down[1][88:81]),
    .reg_wdata      (column_down[1][80:49]),
    .reg_rvalid     (engine_reg_rvalid[1]),
    .reg_rdata      (engine_reg_rdata[63:32]),
    .reg_pt_base    (column_down[1][48:7]),
    .reg_num_heads  (column_down[1][6:0]),
    .reg_invalidate (column_invalidate[1]),
    .reg_busy       (engine_reg_busy[1]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[39:20]),
    .scan_out       (engine_scan_out[39:20])
  );

  kv_engine u_engine_2 (
    .clk            (clk_phase[2]),
    .rst_n          (engine_rst_n[2]),
    .desc_valid     (engine_desc_valid[2]),
    .desc_data      (column_down[2][225:98]),
    .desc_tag       (column_down[2][97:90]),
    .desc_credit    (engine_desc_credit[2]),
    .cpl_valid      (engine_cpl_valid[2]),
    .cpl_data       (engine_cpl_data[95:64]),
    .cpl_credit     (engine_cpl_credit[2]),
    .ar_valid       (engine_ar_valid[2]),
    .ar_id          (engine_ar_id[11:8]),
    .ar_addr        (engine_ar_addr[143:96]),
    .ar_len         (engine_ar_len[23:16]),
    .ar_credit      (engine_ar_credit[2]),
    .r_valid        (row0_r_valid[2]),
    .r_id           (row0_far_id),
    .r_data         (row0_far_data),
    .r_resp         (row0_far_resp),
    .r_last         (row0_far_last),
    .r_credit       (engine_r_credit[2]),
    .tx_valid       (engine_tx_valid[2]),
    .tx_data        (engine_tx_data[383:256]),
    .tx_addr        (engine_tx_addr[131:88]),
    .tx_last        (engine_tx_last[2]),
    .tx_credit      (engine_tx_credit[2]),
    .tx_done        (engine_tx_done[2]),
    .reg_valid      (engine_reg_valid[2]),
    .reg_write      (column_down[2][89]),
    .reg_addr       (column_down[2][88:81]),
    .reg_wdata      (column_down[2][80:49]),
    .reg_rvalid     (engine_reg_rvalid[2]),
    .reg_rdata      (engine_reg_rdata[95:64]),
    .reg_pt_base    (column_down[2][48:7]),
    .reg_num_heads  (column_down[2][6:0]),
    .reg_invalidate (column_invalidate[2]),
    .reg_busy       (engine_reg_busy[2]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[59:40]),
    .scan_out       (engine_scan_out[59:40])
  );

  kv_engine u_engine_3 (
    .clk            (clk_phase[3]),
    .rst_n          (engine_rst_n[3]),
    .desc_valid     (engine_desc_valid[3]),
    .desc_data      (column_down[3][225:98]),
    .desc_tag       (column_down[3][97:90]),
    .desc_credit    (engine_desc_credit[3]),
    .cpl_valid      (engine_cpl_valid[3]),
    .cpl_data       (engine_cpl_data[127:96]),
    .cpl_credit     (engine_cpl_credit[3]),
    .ar_valid       (engine_ar_valid[3]),
    .ar_id          (engine_ar_id[15:12]),
    .ar_addr        (engine_ar_addr[191:144]),
    .ar_len         (engine_ar_len[31:24]),
    .ar_credit      (engine_ar_credit[3]),
    .r_valid        (row0_r_valid[3]),
    .r_id           (row0_far_id),
    .r_data         (row0_far_data),
    .r_resp         (row0_far_resp),
    .r_last         (row0_far_last),
    .r_credit       (engine_r_credit[3]),
    .tx_valid       (engine_tx_valid[3]),
    .tx_data        (engine_tx_data[511:384]),
    .tx_addr        (engine_tx_addr[175:132]),
    .tx_last        (engine_tx_last[3]),
    .tx_credit      (engine_tx_credit[3]),
    .tx_done        (engine_tx_done[3]),
    .reg_valid      (engine_reg_valid[3]),
    .reg_write      (column_down[3][89]),
    .reg_addr       (column_down[3][88:81]),
    .reg_wdata      (column_down[3][80:49]),
    .reg_rvalid     (engine_reg_rvalid[3]),
    .reg_rdata      (engine_reg_rdata[127:96]),
    .reg_pt_base    (column_down[3][48:7]),
    .reg_num_heads  (column_down[3][6:0]),
    .reg_invalidate (column_invalidate[3]),
    .reg_busy       (engine_reg_busy[3]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[79:60]),
    .scan_out       (engine_scan_out[79:60])
  );

  kv_engine u_engine_4 (
    .clk            (clk_phase[2]),
    .rst_n          (engine_rst_n[4]),
    .desc_valid     (engine_desc_valid[4]),
    .desc_data      (column_down[0][225:98]),
    .desc_tag       (column_down[0][97:90]),
    .desc_credit    (engine_desc_credit[4]),
    .cpl_valid      (engine_cpl_valid[4]),
    .cpl_data       (engine_cpl_data[159:128]),
    .cpl_credit     (engine_cpl_credit[4]),
    .ar_valid       (engine_ar_valid[4]),
    .ar_id          (engine_ar_id[19:16]),
    .ar_addr        (engine_ar_addr[239:192]),
    .ar_len         (engine_ar_len[39:32]),
    .ar_credit      (engine_ar_credit[4]),
    .r_valid        (row1_r_valid[0]),
    .r_id           (row1_r_id),
    .r_data         (row1_r_data),
    .r_resp         (row1_r_resp),
    .r_last         (row1_r_last),
    .r_credit       (engine_r_credit[4]),
    .tx_valid       (engine_tx_valid[4]),
    .tx_data        (engine_tx_data[639:512]),
    .tx_addr        (engine_tx_addr[219:176]),
    .tx_last        (engine_tx_last[4]),
    .tx_credit      (engine_tx_credit[4]),
    .tx_done        (engine_tx_done[4]),
    .reg_valid      (engine_reg_valid[4]),
    .reg_write      (column_down[0][89]),
    .reg_addr       (column_down[0][88:81]),
    .reg_wdata      (column_down[0][80:49]),
    .reg_rvalid     (engine_reg_rvalid[4]),
    .reg_rdata      (engine_reg_rdata[159:128]),
    .reg_pt_base    (column_down[0][48:7]),
    .reg_num_heads  (column_down[0][6:0]),
    .reg_invalidate (column_invalidate[0]),
    .reg_busy       (engine_reg_busy[4]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[99:80]),
    .scan_out       (engine_scan_out[99:80])
  );

  kv_engine u_engine_5 (
    .clk            (clk_phase[3]),
    .rst_n          (engine_rst_n[5]),
    .desc_valid     (engine_desc_valid[5]),
    .desc_data      (column_down[1][225:98]),
    .desc_tag       (column_down[1][97:90]),
    .desc_credit    (engine_desc_credit[5]),
    .cpl_valid      (engine_cpl_valid[5]),
    .cpl_data       (engine_cpl_data[191:160]),
    .cpl_credit     (engine_cpl_credit[5]),
    .ar_valid       (engine_ar_valid[5]),
    .ar_id          (engine_ar_id[23:20]),
    .ar_addr        (engine_ar_addr[287:240]),
    .ar_len         (engine_ar_len[47:40]),
    .ar_credit      (engine_ar_credit[5]),
    .r_valid        (row1_r_valid[1]),
    .r_id           (row1_r_id),
    .r_data         (row1_r_data),
    .r_resp         (row1_r_resp),
    .r_last         (row1_r_last),
    .r_credit       (engine_r_credit[5]),
    .tx_valid       (engine_tx_valid[5]),
    .tx_data        (engine_tx_data[767:640]),
    .tx_addr        (engine_tx_addr[263:220]),
    .tx_last        (engine_tx_last[5]),
    .tx_credit      (engine_tx_credit[5]),
    .tx_done        (engine_tx_done[5]),
    .reg_valid      (engine_reg_valid[5]),
    .reg_write      (column_down[1][89]),
    .reg_addr       (column_down[1][88:81]),
    .reg_wdata      (column_down[1][80:49]),
    .reg_rvalid     (engine_reg_rvalid[5]),
    .reg_rdata      (engine_reg_rdata[191:160]),
    .reg_pt_base    (column_down[1][48:7]),
    .reg_num_heads  (column_down[1][6:0]),
    .reg_invalidate (column_invalidate[1]),
    .reg_busy       (engine_reg_busy[5]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[119:100]),
    .scan_out       (engine_scan_out[119:100])
  );

  kv_engine u_engine_6 (
    .clk            (clk_phase[0]),
    .rst_n          (engine_rst_n[6]),
    .desc_valid     (engine_desc_valid[6]),
    .desc_data      (column_down[2][225:98]),
    .desc_tag       (column_down[2][97:90]),
    .desc_credit    (engine_desc_credit[6]),
    .cpl_valid      (engine_cpl_valid[6]),
    .cpl_data       (engine_cpl_data[223:192]),
    .cpl_credit     (engine_cpl_credit[6]),
    .ar_valid       (engine_ar_valid[6]),
    .ar_id          (engine_ar_id[27:24]),
    .ar_addr        (engine_ar_addr[335:288]),
    .ar_len         (engine_ar_len[55:48]),
    .ar_credit      (engine_ar_credit[6]),
    .r_valid        (row1_r_valid[2]),
    .r_id           (row1_far_id),
    .r_data         (row1_far_data),
    .r_resp         (row1_far_resp),
    .r_last         (row1_far_last),
    .r_credit       (engine_r_credit[6]),
    .tx_valid       (engine_tx_valid[6]),
    .tx_data        (engine_tx_data[895:768]),
    .tx_addr        (engine_tx_addr[307:264]),
    .tx_last        (engine_tx_last[6]),
    .tx_credit      (engine_tx_credit[6]),
    .tx_done        (engine_tx_done[6]),
    .reg_valid      (engine_reg_valid[6]),
    .reg_write      (column_down[2][89]),
    .reg_addr       (column_down[2][88:81]),
    .reg_wdata      (column_down[2][80:49]),
    .reg_rvalid     (engine_reg_rvalid[6]),
    .reg_rdata      (engine_reg_rdata[223:192]),
    .reg_pt_base    (column_down[2][48:7]),
    .reg_num_heads  (column_down[2][6:0]),
    .reg_invalidate (column_invalidate[2]),
    .reg_busy       (engine_reg_busy[6]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[139:120]),
    .scan_out       (engine_scan_out[139:120])
  );

  kv_engine u_engine_7 (
    .clk            (clk_phase[1]),
    .rst_n          (engine_rst_n[7]),
    .desc_valid     (engine_desc_valid[7]),
    .desc_data      (column_down[3][225:98]),
    .desc_tag       (column_down[3][97:90]),
    .desc_credit    (engine_desc_credit[7]),
    .cpl_valid      (engine_cpl_valid[7]),
    .cpl_data       (engine_cpl_data[255:224]),
    .cpl_credit     (engine_cpl_credit[7]),
    .ar_valid       (engine_ar_valid[7]),
    .ar_id          (engine_ar_id[31:28]),
    .ar_addr        (engine_ar_addr[383:336]),
    .ar_len         (engine_ar_len[63:56]),
    .ar_credit      (engine_ar_credit[7]),
    .r_valid        (row1_r_valid[3]),
    .r_id           (row1_far_id),
    .r_data         (row1_far_data),
    .r_resp         (row1_far_resp),
    .r_last         (row1_far_last),
    .r_credit       (engine_r_credit[7]),
    .tx_valid       (engine_tx_valid[7]),
    .tx_data        (engine_tx_data[1023:896]),
    .tx_addr        (engine_tx_addr[351:308]),
    .tx_last        (engine_tx_last[7]),
    .tx_credit      (engine_tx_credit[7]),
    .tx_done        (engine_tx_done[7]),
    .reg_valid      (engine_reg_valid[7]),
    .reg_write      (column_down[3][89]),
    .reg_addr       (column_down[3][88:81]),
    .reg_wdata      (column_down[3][80:49]),
    .reg_rvalid     (engine_reg_rvalid[7]),
    .reg_rdata      (engine_reg_rdata[255:224]),
    .reg_pt_base    (column_down[3][48:7]),
    .reg_num_heads  (column_down[3][6:0]),
    .reg_invalidate (column_invalidate[3]),
    .reg_busy       (engine_reg_busy[7]),
    .test_mode      (test_mode_sync),
    .scan_en        (scan_enable),
    .scan_in        (scan_in[159:140]),
    .scan_out       (engine_scan_out[159:140])
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
