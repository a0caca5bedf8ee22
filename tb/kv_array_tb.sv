module kv_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kv_model_pkg::*;
  import kv_bench_pkg::*;

  // Every port stops at edge 1 of its reset, the first rising edge with
  // the pin sampled low. The core data outputs may hold until edge 3, when
  // the reset has passed the two synchronizer stages.
  localparam int RESET_ENTRY = 2;
  localparam int DATA_ENTRY = 3;
  localparam int RESET_EXIT = 2;

  localparam int RESET_MIN = 16;
  localparam int SWEEP = 256;
  localparam int CONTEXTS = 5;
  localparam logic [31:0] ID_VALUE = 32'h4B56_0001;

  // Every engine leaves reset after the two synchronizer flops, the spine
  // hop and its own reset register, sweeps, and its credit comes back
  // through the hop to the desc_ready register.
  localparam int READY_AFTER_RELEASE = 2 + 1 + 1 + SWEEP + 1 + 1;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_INVALIDATE = 16'h000C;
  localparam logic [15:0] REG_PT_BASE_LO = 16'h0010;
  localparam logic [15:0] REG_PT_BASE_HI = 16'h0014;
  localparam logic [15:0] REG_NUM_HEADS = 16'h0018;
  localparam logic [15:0] REG_DESC_COUNT = 16'h001C;
  localparam logic [15:0] REG_CPL_COUNT = 16'h0020;
  localparam int ENGINE_STATUS = 'h00;
  localparam int ENGINE_DESC_DONE = 'h04;
  localparam int ENGINE_BEATS_SENT = 'h08;
  localparam int ENGINE_PTC_HITS = 'h0C;
  localparam int ENGINE_PTC_MISSES = 'h10;
  localparam int ENGINE_PAGE_FAULTS = 'h14;
  localparam int ENGINE_READ_ERRORS = 'h18;
  localparam int ENGINE_CONTEXTS = 'h1C;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          lite_rst_n = 1'b0;
  logic          axi0_arvalid;
  logic          axi0_arready;
  logic [5:0]    axi0_arid;
  logic [47:0]   axi0_araddr;
  logic [7:0]    axi0_arlen;
  logic          axi0_rvalid;
  logic          axi0_rready;
  logic [5:0]    axi0_rid;
  logic [511:0]  axi0_rdata;
  logic [1:0]    axi0_rresp;
  logic          axi0_rlast;
  logic          axi1_arvalid;
  logic          axi1_arready;
  logic [5:0]    axi1_arid;
  logic [47:0]   axi1_araddr;
  logic [7:0]    axi1_arlen;
  logic          axi1_rvalid;
  logic          axi1_rready;
  logic [5:0]    axi1_rid;
  logic [511:0]  axi1_rdata;
  logic [1:0]    axi1_rresp;
  logic          axi1_rlast;
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic          cpl_valid;
  logic          cpl_ready;
  logic [31:0]   cpl_data;
  logic          csr_clk;
  logic          csr_awvalid;
  logic          csr_awready;
  logic [15:0]   csr_awaddr;
  logic          csr_wvalid;
  logic          csr_wready;
  logic [31:0]   csr_wdata;
  logic [3:0]    csr_wstrb;
  logic          csr_bvalid;
  logic          csr_bready;
  logic [1:0]    csr_bresp;
  logic          csr_arvalid;
  logic          csr_arready;
  logic [15:0]   csr_araddr;
  logic          csr_rvalid;
  logic          csr_rready;
  logic [31:0]   csr_rdata;
  logic [1:0]    csr_rresp;
  logic          tx_valid;
  logic          tx_ready;
  logic [1023:0] tx_data;
  logic [7:0]    tx_lane_valid;
  logic [7:0]    tx_lane_last;
  logic [351:0]  tx_lane_addr;
  logic          test_mode;
  logic          scan_en;
  logic [159:0]  scan_in;
  logic [159:0]  scan_out;

  kv_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lite_rst_n   (lite_rst_n),
    .axi0_arvalid (axi0_arvalid),
    .axi0_arready (axi0_arready),
    .axi0_arid    (axi0_arid),
    .axi0_araddr  (axi0_araddr),
    .axi0_arlen   (axi0_arlen),
    .axi0_rvalid  (axi0_rvalid),
    .axi0_rready  (axi0_rready),
    .axi0_rid     (axi0_rid),
    .axi0_rdata   (axi0_rdata),
    .axi0_rresp   (axi0_rresp),
    .axi0_rlast   (axi0_rlast),
    .axi1_arvalid (axi1_arvalid),
    .axi1_arready (axi1_arready),
    .axi1_arid    (axi1_arid),
    .axi1_araddr  (axi1_araddr),
    .axi1_arlen   (axi1_arlen),
    .axi1_rvalid  (axi1_rvalid),
    .axi1_rready  (axi1_rready),
    .axi1_rid     (axi1_rid),
    .axi1_rdata   (axi1_rdata),
    .axi1_rresp   (axi1_rresp),
    .axi1_rlast   (axi1_rlast),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .csr_clk      (csr_clk),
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
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_lane_valid(tx_lane_valid),
    .tx_lane_last (tx_lane_last),
    .tx_lane_addr (tx_lane_addr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // host memory on both read ports
  logic memory_enable;

  kv_read_memory #(.PORT(0)) u_memory_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (memory_enable),
    .arvalid (axi0_arvalid),
    .arready (axi0_arready),
    .arid    (axi0_arid),
    .araddr  (axi0_araddr),
    .arlen   (axi0_arlen),
    .rvalid  (axi0_rvalid),
    .rready  (axi0_rready),
    .rid     (axi0_rid),
    .rdata   (axi0_rdata),
    .rresp   (axi0_rresp),
    .rlast   (axi0_rlast)
  );

  kv_read_memory #(.PORT(1)) u_memory_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (memory_enable),
    .arvalid (axi1_arvalid),
    .arready (axi1_arready),
    .arid    (axi1_arid),
    .araddr  (axi1_araddr),
    .arlen   (axi1_arlen),
    .rvalid  (axi1_rvalid),
    .rready  (axi1_rready),
    .rid     (axi1_rid),
    .rdata   (axi1_rdata),
    .rresp   (axi1_rresp),
    .rlast   (axi1_rlast)
  );

  // run options
  string  test_name;
  int     seed;
  real    period_ns;
  int     tx_ready_pct;
  int     tx_ready_period;
  int     cpl_ready_pct;
  int     desc_valid_pct;

  // clock
  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // stimulus state
  logic [127:0] desc_queue [$];
  bit           desc_taken;
  int           core_low = 0;
  int           core_high = 0;
  int           lite_low = 0;
  int           lite_high = 0;
  bit           core_held = 1'b0;
  bit           lite_held = 1'b0;
  bit           core_defined = 1'b0;
  bit           lite_defined = 1'b0;
  int           core_low_edges = 0;
  int           lite_low_edges = 0;
  int           lite_epoch;
  longint       total_beats;
  longint       lane_last_beat_cycle [8];
  bit           lane_gap_watch [8];
  longint       lane_gap_cycles [8];
  longint       lane_gap_beats [8];
  string        gap_places [$];
  longint       lane_gap_at_crossing [8];
  longint       lane_gap_data_ready [8];
  longint       data_to_lane_least;
  longint       watch_from;
  bit           gap_strict;
  longint       completions_of_engine [8];
  longint       engine_of_number [int];
  longint       desc_accept_cycle [$];
  bit           idle_check_on;
  bit           tile_watch;
  int           tile_lanes [$];
  int           tile_numbers [$];
  int           tiles_of_number [int];

  // An idle cycle counts as data present when the beat's lines had left the
  // read port at least data_margin cycles before it, the fewest seen from
  // port to lane on an idle engine.
  longint data_margin = 24;

  function automatic void watch_gap(int lane, descriptor_record record, longint k);
    longint idle;
    longint ready;
    longint data_cycle;
    bit     crossing;
    data_cycle = beat_data_cycle(record, k);
    if (data_cycle >= 0 && cycle - data_cycle < data_to_lane_least) begin
      data_to_lane_least = cycle - data_cycle;
    end
    idle = cycle - lane_last_beat_cycle[lane] - 1;
    lane_gap_beats[lane]++;

    // the wait for a lane's first beat is start-up, not a gap
    if (idle <= 0 || lane_last_beat_cycle[lane] < watch_from - 2) begin
      return;
    end
    ready = data_cycle < 0 ? 0 : cycle - (data_cycle + data_margin);
    ready = ready < 0 ? 0 : ready > idle ? idle : ready;
    crossing = (16 * k) % record.model.page_size == 0;
    lane_gap_cycles[lane] += idle;
    lane_gap_data_ready[lane] += ready;
    if (crossing) begin
      lane_gap_at_crossing[lane] += idle;
    end
    if (gap_strict) begin
      fail($sformatf("pages: engine %0d lane %0d, %s: expected beat %0d the cycle after beat %0d, seen it %0d cycles later (%s, data %s)",
                     lane, lane, describe(record), k, k - 1, idle + 1, crossing ? "first beat of a page" : "inside a page",
                     ready > 0 ? "at the port in time" : "late at the port"));
    end
    if (gap_places.size() < 16) begin
      gap_places.push_back($sformatf(" %0d(%0d idle, %0d with data present%s)", k, idle, ready,
                                     crossing ? ", page crossing" : ""));
    end
  endfunction

  // reset pins as sampled by the rising edges
  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    lite_low_edges = lite_rst_n ? 0 : lite_low_edges + 1;
  end

  // scan enable as the design holds it, and the edges that first sample each change of it
  logic   scan_en_held;
  longint scan_rise_edge;
  longint scan_fall_edge;

  always @(posedge clk) begin
    if (scan_en && !scan_en_held) begin
      scan_rise_edge = cycle;
    end
    if (!scan_en && scan_en_held) begin
      scan_fall_edge = cycle;
    end
    scan_en_held <= scan_en;
  end

  // core-side ports, driven and sampled at the falling edge
  always @(negedge clk) begin
    cycle++;

    // reset tracking
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_low = 0;
      core_high++;
    end
    if (core_low_edges > 0 && !core_held) begin
      core_held = 1'b1;
      core_defined = 1'b1;
      core_reset();
    end else if (core_high > 0 && core_held) begin
      core_held = 1'b0;
    end
    if (!lite_rst_n) begin
      lite_low++;
      lite_high = 0;
    end else begin
      lite_low = 0;
      lite_high++;
    end
    if (lite_low == 1) begin
      lite_epoch++;
    end
    lite_held = lite_low_edges > 0;
    if (lite_held) begin
      lite_defined = 1'b1;
    end

    // Every reset, the power-up one included, is judged from its edge 1
    // and from any start, and the outputs stay quiet until RESET_EXIT edges
    // after the pin is sampled high.
    if (idle_check_on && core_defined && (core_held || (core_high > 0 && core_high <= RESET_EXIT))) begin
      idle_checks++;
      if (desc_ready || cpl_valid || axi0_arvalid || axi1_arvalid || tx_valid || tx_lane_valid != 8'd0) begin
        fail($sformatf("core reset (edge %0d with the pin low, high %0d cycles): desc_ready %0d cpl_valid %0d arvalid %0d/%0d tx_valid %0d lanes %b",
                       core_low_edges, core_high, desc_ready, cpl_valid, axi0_arvalid, axi1_arvalid, tx_valid,
                       tx_lane_valid));
      end
      if (axi0_rready || axi1_rready) begin
        fail($sformatf("core reset (edge %0d with the pin low, high %0d cycles): rready %0d/%0d", core_low_edges,
                       core_high, axi0_rready, axi1_rready));
      end
      if (!core_held || core_low_edges >= DATA_ENTRY) begin
        if (tx_data != '0 || tx_lane_addr != '0 || tx_lane_last != '0) begin
          fail($sformatf("core reset (edge %0d with the pin low, high %0d cycles): transmit lanes not zero",
                         core_low_edges, core_high));
        end
        if (axi0_arid != '0 || axi0_araddr != '0 || axi0_arlen != '0 || axi1_arid != '0 || axi1_araddr != '0 ||
            axi1_arlen != '0) begin
          fail($sformatf("core reset (edge %0d with the pin low, high %0d cycles): read request port 0 %h %h %h, port 1 %h %h %h",
                         core_low_edges, core_high, axi0_arid, axi0_araddr, axi0_arlen, axi1_arid, axi1_araddr,
                         axi1_arlen));
        end
        if (cpl_data != '0) begin
          fail($sformatf("core reset (edge %0d with the pin low, high %0d cycles): cpl_data %h", core_low_edges,
                         core_high, cpl_data));
        end
      end
    end
    if (idle_check_on && lite_defined && (lite_held || (lite_high > 0 && lite_high <= RESET_EXIT))) begin
      idle_checks++;
      if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) begin
        fail($sformatf("lite reset (edge %0d with the pin low, high %0d cycles): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       lite_low_edges, lite_high, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
      end
      if (csr_bresp != RESP_OKAY || csr_rresp != RESP_OKAY || csr_rdata != '0) begin
        fail($sformatf("lite reset (edge %0d with the pin low, high %0d cycles): bresp %0d rresp %0d rdata %h",
                       lite_low_edges, lite_high, csr_bresp, csr_rresp, csr_rdata));
      end
    end
    // scan_out is judged from the cycle after scan_en falls. The bench lowers scan_en on this same edge, and in the
    // gate-level run the gates behind scan_out can settle after this check has seen the new scan_en.
    if (core_defined && !scan_en_held && !scan_en && scan_out != '0) begin
      fail("scan_out not low while scan_en is low");
    end
    scan_in = {$urandom, $urandom, $urandom, $urandom, $urandom};

    // transmit
    // a fixed period still takes its draw, so that the rest of the run keeps its random sequence
    tx_ready = $urandom_range(99) < tx_ready_pct;
    if (tx_ready_period > 0) begin
      tx_ready = cycle % tx_ready_period == 0;
    end
    if (checks_on && core_defined && tx_valid != (tx_lane_valid != 8'd0)) begin
      fail($sformatf("tx_valid %0d with lane valids %b", tx_valid, tx_lane_valid));
    end
    for (int e = 0; e < 8; e++) begin
      if (checks_on && core_defined && (!core_held || core_low_edges >= DATA_ENTRY) && !tx_lane_valid[e] &&
          (tx_data[128 * e +: 128] != '0 || tx_lane_addr[44 * e +: 44] != '0 || tx_lane_last[e])) begin
        fail($sformatf("invalid lane %0d carries data %h address %h last %0d", e, tx_data[128 * e +: 128],
                       tx_lane_addr[44 * e +: 44], tx_lane_last[e]));
      end
    end
    if (core_defined && tx_valid && tx_ready) begin
      for (int e = 0; e < 8; e++) begin
        if (tx_lane_valid[e]) begin
          total_beats++;
          checked_record = null;
          check_beat(e, tx_data[128 * e +: 128], tx_lane_addr[44 * e +: 44], tx_lane_last[e]);
          if (lane_gap_watch[e] && checked_record != null) begin
            watch_gap(e, checked_record, checked_beat);
          end
          if (tile_watch && checked_record != null && checked_beat % 256 == 0) begin
            tile_lanes.push_back(e);
            tile_numbers.push_back(checked_record.number);
            tiles_of_number[checked_record.number] = int'(checked_record.model.tiles);
          end
          lane_last_beat_cycle[e] = cycle;
        end
      end
    end

    // completions
    cpl_ready = $urandom_range(99) < cpl_ready_pct;
    if (core_defined && cpl_valid) begin
      if (cpl_ready) begin
        completions_of_engine[cpl_data[26:24]]++;
        if (by_tag[cpl_data[23:16]] != null) begin
          engine_of_number[by_tag[cpl_data[23:16]].number] = cpl_data[26:24];
        end
      end
      check_completion(cpl_data, cpl_ready);
    end

    // descriptors
    if (desc_taken) begin
      desc_valid = 1'b0;
      desc_taken = 1'b0;
    end
    if (!desc_valid && desc_queue.size() > 0 && $urandom_range(99) < desc_valid_pct) begin
      desc_valid = 1'b1;
      desc_data = desc_queue[0];
    end
    if (desc_valid && desc_ready && !core_held) begin
      void'(accept_descriptor(desc_data));
      desc_accept_cycle.push_back(cycle);
      void'(desc_queue.pop_front());
      desc_taken = 1'b1;
    end
  end

  // register interface, driven and sampled at the falling edge of the forwarded clock
  bit     csr_write_active;
  bit     csr_read_active;
  longint csr_edges [$];
  longint csr_edge_count;
  int     csr_edge_parity [2];

  always @(posedge csr_clk) begin
    csr_edge_count++;
    csr_edges.push_back(cycle);
    if (csr_edges.size() > 64) begin
      void'(csr_edges.pop_front());
    end
  end

  always @(negedge csr_clk) begin
    if (checks_on && lite_defined && lite_rst_n && !lite_held && csr_bvalid && !csr_write_active) begin
      fail("write response with no write outstanding");
    end
    if (checks_on && lite_defined && lite_rst_n && !lite_held && csr_rvalid && !csr_read_active) begin
      fail("read response with no read outstanding");
    end
  end

  task automatic csr_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done, input bit no_wait = 1'b0);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    int waited;
    int epoch;
    aw_wait = no_wait ? 0 : $urandom_range(2);
    w_wait = no_wait ? 0 : $urandom_range(2);
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    epoch = lite_epoch;
    done = 1'b0;
    resp = 2'b11;
    csr_write_active = 1'b1;
    forever begin
      @(negedge csr_clk);
      if (lite_epoch != epoch) begin
        break;
      end
      csr_bready = no_wait || $urandom_range(3) != 0;
      if (csr_bvalid) begin
        if (!(aw_done && w_done)) begin
          fail($sformatf("write response at %h before address and data were taken", addr));
        end
        if (csr_bready) begin
          resp = csr_bresp;
          done = 1'b1;
          break;
        end
      end
      if (aw_done) begin
        csr_awvalid = 1'b0;
      end else if (aw_wait > 0) begin
        aw_wait--;
      end else begin
        csr_awvalid = 1'b1;
        csr_awaddr = addr;
        aw_done = csr_awready;
      end
      if (w_done) begin
        csr_wvalid = 1'b0;
      end else if (w_wait > 0) begin
        w_wait--;
      end else begin
        csr_wvalid = 1'b1;
        csr_wdata = data;
        csr_wstrb = strb;
        w_done = csr_wready;
      end
      waited++;
      if (waited > 600) begin
        fail($sformatf("no write response at %h", addr));
        break;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    if (done) begin
      @(negedge csr_clk);
    end
    csr_bready = 1'b0;
    csr_write_active = 1'b0;
  endtask

  task automatic csr_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, input bit no_wait = 1'b0);
    int ar_wait;
    bit ar_done;
    int waited;
    int epoch;
    ar_wait = no_wait ? 0 : $urandom_range(2);
    ar_done = 1'b0;
    waited = 0;
    epoch = lite_epoch;
    done = 1'b0;
    resp = 2'b11;
    data = 'x;
    csr_read_active = 1'b1;
    forever begin
      @(negedge csr_clk);
      if (lite_epoch != epoch) begin
        break;
      end
      csr_rready = no_wait || $urandom_range(3) != 0;
      if (csr_rvalid) begin
        if (!ar_done) begin
          fail($sformatf("read response at %h before the address was taken", addr));
        end
        if (csr_rready) begin
          data = csr_rdata;
          resp = csr_rresp;
          done = 1'b1;
          break;
        end
      end
      if (ar_done) begin
        csr_arvalid = 1'b0;
      end else if (ar_wait > 0) begin
        ar_wait--;
      end else begin
        csr_arvalid = 1'b1;
        csr_araddr = addr;
        ar_done = csr_arready;
      end
      waited++;
      if (waited > 600) begin
        fail($sformatf("no read response at %h", addr));
        break;
      end
    end
    csr_arvalid = 1'b0;
    if (done) begin
      @(negedge csr_clk);
    end
    csr_rready = 1'b0;
    csr_read_active = 1'b0;
  endtask

  longint register_checks;

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    csr_write(addr, data, 4'hf, resp, done);
    register_checks++;
    if (!done || resp != RESP_OKAY) begin
      fail($sformatf("write %h to %h: done %0d resp %0d", data, addr, done, resp));
    end
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    csr_read(addr, data, resp, done);
    register_checks++;
    if (!done || resp != RESP_OKAY) begin
      fail($sformatf("read of %h: done %0d resp %0d", addr, done, resp));
    end
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  function automatic logic [15:0] engine_register(int engine, int offset);
    return 16'h1000 + 16'(engine * 'h100) + 16'(offset);
  endfunction

  // host memory contents
  logic [47:0] next_page_list;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [35:0] map_key(logic [15:0] seq, int layer, int block, bit present = 1'b1,
                                          bit overwrite = 1'b0);
    logic [47:0] addr;
    logic [63:0] entry;
    addr = entry_address(pt_base_reg, page_table_key(seq, layer, block));
    if (!overwrite && host_words.exists(addr[47:3])) begin
      return host_words[addr[47:3]][35:0];
    end
    entry = random64();
    entry[63] = present;
    write_word(addr, entry);
    return entry[35:0];
  endfunction

  function automatic logic [127:0] make_descriptor(logic [15:0] seq, int layer_first, int layer_count, int head_first,
                                                   int head_count, int block_first, int block_count,
                                                   int page_code = 1, int dst_offset = 0);
    descriptor_t d;
    logic [127:0] data;
    longint tiles;
    longint pages;
    longint page_size;
    logic [63:0] entry;
    d.seq = seq;
    d.layer_first = layer_first;
    d.layer_count = layer_count;
    d.head_first = head_first;
    d.head_count = head_count;
    d.block_first = block_first;
    d.block_count = block_count;
    d.page_code = page_code;
    d.dst_offset = dst_offset;
    d.page_list_addr = next_page_list;
    tiles = longint'(layer_count) * head_count * block_count;
    page_size = longint'(512) << page_code;
    pages = tiles == 0 ? 0 : (tiles * 4096 + 2 * dst_offset + page_size - 1) / page_size;
    for (longint i = 0; i < pages; i++) begin
      entry = random64();
      write_word(next_page_list + 48'(8 * i), entry);
    end
    next_page_list += 48'(((pages * 8 + 63) / 64) * 64 + 64 * $urandom_range(2));

    // page-table entries, present unless the test set them
    if (tiles > 0) begin
      for (int i = 0; i < layer_count && i < 128; i++) begin
        for (int b = 0; b < block_count; b++) begin
          void'(map_key(seq, (layer_first + i) % 128, (block_first + b) % 4096));
        end
      end
    end

    // reserved bits and the low page-list address bits carry noise
    data = encode_descriptor(d);
    data[23] = 1'($urandom);
    data[39:38] = 2'($urandom);
    data[47] = 1'($urandom);
    data[71] = 1'($urandom);
    data[79:75] = 5'($urandom);
    data[85:80] = 6'($urandom);
    return data;
  endfunction

  // test control
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(string what, int limit = 200000);
    int waited;
    waited = 0;
    while (desc_queue.size() > 0 || desc_valid || outstanding_count() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d descriptors still queued and %0d outstanding after %0d cycles", what,
                       desc_queue.size(), outstanding_count(), limit));
        foreach (outstanding[i]) begin
          if (i < 8) begin
            $display("  outstanding %s next beat %0d page lines %0d", describe(outstanding[i]),
                     outstanding[i].next_beat, outstanding[i].next_page_line);
          end
        end
        finish_run();
      end
    end
  endtask

  task automatic send(logic [127:0] data);
    desc_queue.push_back(data);
  endtask

  task automatic pulse_resets(bit core, bit lite, int length);
    // reset pins move away from the clock edges, since they are asynchronous
    #(period_ns * 0.3);
    if (core) begin
      rst_n = 1'b0;
    end
    if (lite) begin
      lite_rst_n = 1'b0;
    end
    wait_cycles(length);
    #(period_ns * 0.3);
    if (core) begin
      rst_n = 1'b1;
    end
    if (lite) begin
      lite_rst_n = 1'b1;
      pt_base_reg = '0;
      num_heads_reg = 7'd1;
    end
  endtask

  task automatic configure(logic [47:0] pt_base, logic [6:0] num_heads);
    pt_base_reg = {pt_base[47:6], 6'd0};
    num_heads_reg = num_heads;
    write_register(REG_PT_BASE_LO, {pt_base[31:6], 6'($urandom)});
    write_register(REG_PT_BASE_HI, {16'($urandom), pt_base[47:32]});
    write_register(REG_NUM_HEADS, {25'd0, num_heads});
    write_register(REG_CTRL, 32'd1);
  endtask

  task automatic start(logic [47:0] pt_base, logic [6:0] num_heads);
    pulse_resets(1'b1, 1'b1, 24);
    wait_cycles(8);
    configure(pt_base, num_heads);
  endtask

  // wait until desc_ready rises after a reset
  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!desc_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("desc_ready never rose");
        finish_run();
      end
    end
  endtask

  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  task automatic finish_run();
    $display("SUMMARY transmit beats checked %0d, completions checked %0d", beats_checked, completions_checked);
    $display("SUMMARY reads checked: data %0d page-table %0d page-list %0d, read beats delivered %0d", data_reads,
             walk_reads, page_list_reads, read_beats);
    $display("SUMMARY descriptors accepted %0d, register accesses checked %0d, reset idle checks %0d",
             descriptors_accepted, register_checks, idle_checks);
    $display("SUMMARY most finished descriptors waiting for completion on one lane %0d", lane_order_depth);
    report_latency("SUMMARY whole run");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // sustained workload
  localparam logic [15:0] HOT_SEQ = 16'h0a00;
  localparam int HOT_LAYER = 3;
  localparam int HOT_BLOCK = 16;
  localparam logic [15:0] FRESH_SEQ = 16'h0b00;
  localparam int FRESH_LAYER = 5;

  // Staging holds two tiles (512 beats) ahead of a lane, so an engine with
  // more than three tiles unsent at the window's end still had reads to issue.
  localparam int RAMP_BEATS = 1024;
  localparam int QUEUED_BEATS = 768;
  localparam int WINDOW_CYCLES = 2000;
  localparam int QUARTERS = 4;

  bit     workload_feeding;
  bit     workload_mixed;
  longint workload_tiles;
  int     workload_fresh;

  function automatic logic [127:0] hot_descriptor(int heads);
    return make_descriptor(HOT_SEQ, HOT_LAYER, 1, $urandom_range(63), heads, HOT_BLOCK, 2, $urandom_range(3, 1),
                           $urandom_range(7));
  endfunction

  // In the mixed phase every group of ten tiles has one tile on a fresh key.
  // The fresh descriptor has two or four heads on one block, so its first
  // tile walks and the others hit; the hot keys stay in every cache because
  // the fresh keys fall in other sets.
  task automatic feed_workload();
    logic [127:0] group [$];
    int rest;
    int heads;
    int fresh_heads;
    while (workload_feeding) begin
      if (desc_queue.size() < 4) begin
        if (!workload_mixed) begin
          heads = $urandom_range(3, 1);
          send(hot_descriptor(heads));
          workload_tiles += 2 * heads;
        end else begin
          fresh_heads = 2 * $urandom_range(2, 1);
          rest = 10 - fresh_heads;
          group.delete();
          while (rest > 0) begin
            heads = $urandom_range((rest / 2 < 3) ? rest / 2 : 3, 1);
            group.push_back(hot_descriptor(heads));
            rest -= 2 * heads;
          end
          group.insert($urandom_range(group.size()),
                       make_descriptor(FRESH_SEQ + 16'(workload_fresh), FRESH_LAYER, 1, $urandom_range(63),
                                       fresh_heads, 64 + workload_fresh % 128, 1, $urandom_range(3, 1),
                                       $urandom_range(7)));
          workload_fresh++;
          workload_tiles += 10;
          foreach (group[i]) begin
            send(group[i]);
          end
        end
      end
      @(negedge clk);
    end
  endtask

  // Open a window once every lane is past the start-up transient and close
  // it while every engine still has a tile unissued. The quarter rates and
  // the longest idle stretch of each lane are printed, not judged.
  task automatic measure_window(string name, output real rate, output real from_ns, output real to_ns,
                                output longint walks, output longint tiles);
    longint phase_lanes [8];
    longint lanes_from [8];
    longint longest_gap [8];
    longint ports_from [2];
    longint stalls_from [2];
    longint remaining [8];
    int     latency_from [3];
    longint beats_from;
    longint quarter_from;
    longint walks_from;
    longint from_cycle;
    longint least;
    real    quarter_rate [QUARTERS];
    string  quarters;
    string  lanes;
    string  gaps;
    int     waited;
    bit     ramped;

    // start-up transient
    phase_lanes = lane_beats;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      ramped = 1'b1;
      for (int e = 0; e < 8; e++) begin
        if (lane_beats[e] - phase_lanes[e] < RAMP_BEATS) begin
          ramped = 1'b0;
        end
      end
    end while (!ramped && waited < 20000);
    if (!ramped) begin
      fail($sformatf("workload %s: some lane sent fewer than %0d beats in 20000 cycles", name, RAMP_BEATS));
      finish_run();
    end

    // steady window
    from_cycle = cycle;
    from_ns = $realtime;
    beats_from = total_beats;
    lanes_from = lane_beats;
    ports_from = port_beats;
    stalls_from = port_stalls;
    walks_from = walk_reads;
    latency_marks(latency_from);
    tiles = 0;
    longest_gap = '{default: 0};
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_from = total_beats;
      repeat (WINDOW_CYCLES / QUARTERS) begin
        @(negedge clk);
        for (int e = 0; e < 8; e++) begin
          if (cycle - lane_last_beat_cycle[e] > longest_gap[e]) begin
            longest_gap[e] = cycle - lane_last_beat_cycle[e];
          end
        end
      end
      quarter_rate[q] = percent((total_beats - quarter_from) * 16, longint'(WINDOW_CYCLES / QUARTERS) * 128);
    end
    to_ns = $realtime;
    walks = walk_reads - walks_from;
    rate = percent((total_beats - beats_from) * 16, (cycle - from_cycle) * 128);
    tiles = (total_beats - beats_from) / 256;

    // work still queued in every engine
    remaining = '{default: 0};
    foreach (outstanding[i]) begin
      if (outstanding[i].engine >= 0) begin
        remaining[outstanding[i].engine] += outstanding[i].model.beats - outstanding[i].next_beat;
      end
    end
    least = remaining[0];
    for (int e = 1; e < 8; e++) begin
      if (remaining[e] < least) begin
        least = remaining[e];
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (remaining[e] < QUEUED_BEATS) begin
        fail($sformatf("workload %s: engine %0d had only %0d beats left when the window closed", name, e,
                       remaining[e]));
      end
    end

    quarters = "";
    for (int q = 0; q < QUARTERS; q++) begin
      quarters = {quarters, $sformatf(" %0.1f", quarter_rate[q])};
    end
    lanes = "";
    gaps = "";
    for (int e = 0; e < 8; e++) begin
      lanes = {lanes, $sformatf(" %0.1f", percent(lane_beats[e] - lanes_from[e], cycle - from_cycle))};
      gaps = {gaps, $sformatf(" %0d", longest_gap[e])};
    end
    $display("workload %s: window of %0d cycles from %0.1f ns, %0d beats, %0d page-table reads", name,
             cycle - from_cycle, from_ns, total_beats - beats_from, walks);
    $display("workload %s: rate by quarter%s; lanes%s", name, quarters, lanes);
    $display("workload %s: longest idle stretch of each lane in cycles%s", name, gaps);
    $display("workload %s: read port 0 busy %0.1f%% held by rready %0.1f%%, port 1 busy %0.1f%% held by rready %0.1f%%",
             name, percent(port_beats[0] - ports_from[0], cycle - from_cycle),
             percent(port_stalls[0] - stalls_from[0], cycle - from_cycle),
             percent(port_beats[1] - ports_from[1], cycle - from_cycle),
             percent(port_stalls[1] - stalls_from[1], cycle - from_cycle));
    $display("workload %s: least work left in an engine at the window's end %0d beats", name, least);
    report_latency($sformatf("workload %s", name), latency_from);
  endtask

  task automatic test_workload();
    longint engine_walks [8];
    logic [31:0] hits_before [8];
    logic [31:0] misses_before [8];
    logic [31:0] value;
    longint walks_from;
    longint walks;
    longint tiles;
    longint tiles_from;
    longint hits;
    longint misses;
    int     fresh_from;
    real    rate;
    real    from_ns;
    real    to_ns;
    real    hit_rate;

    start(48'h3000_0000_0000 + 48'(64 * $urandom_range(1000)), 7'd16);
    wait_ready();

    // every engine walks the two hot keys before the full-rate phase
    engine_walks = walks_of_engine;
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(HOT_SEQ, HOT_LAYER, 1, n, 1, HOT_BLOCK, 2, 1));
    end
    wait_idle("workload warm");
    for (int e = 0; e < 8; e++) begin
      if (walks_of_engine[e] - engine_walks[e] < 2) begin
        fail($sformatf("workload: engine %0d walked %0d hot keys before the full-rate phase", e,
                       walks_of_engine[e] - engine_walks[e]));
      end
    end

    // full rate, every translation hits
    workload_mixed = 1'b0;
    workload_feeding = 1'b1;
    fork
      feed_workload();
    join_none
    measure_window("full rate", rate, from_ns, to_ns, walks, tiles);
    workload_feeding = 1'b0;
    $display("FIGURE full_rate_from_ns %0.1f", from_ns);
    $display("FIGURE full_rate_to_ns %0.1f", to_ns);
    $display("FIGURE full_rate_pct %0.2f", rate);
    if (walks != 0) begin
      fail($sformatf("workload: %0d page-table reads in the full-rate window", walks));
    end
    wait_idle("workload full rate");

    // counters before the mixed phase
    for (int e = 0; e < 8; e++) begin
      read_register(engine_register(e, ENGINE_PTC_HITS), hits_before[e]);
      read_register(engine_register(e, ENGINE_PTC_MISSES), misses_before[e]);
    end
    walks_from = walk_reads;
    tiles_from = workload_tiles;
    fresh_from = workload_fresh;

    // ninety percent hits
    workload_mixed = 1'b1;
    workload_feeding = 1'b1;
    fork
      feed_workload();
    join_none
    measure_window("mixed", rate, from_ns, to_ns, walks, tiles);
    workload_feeding = 1'b0;
    if (walks < tiles / 20) begin
      fail($sformatf("workload: only %0d page-table reads for %0d tiles in the mixed window", walks, tiles));
    end
    wait_idle("workload mixed");

    hits = 0;
    misses = 0;
    for (int e = 0; e < 8; e++) begin
      read_register(engine_register(e, ENGINE_PTC_HITS), value);
      hits += longint'(value - hits_before[e]);
      read_register(engine_register(e, ENGINE_PTC_MISSES), value);
      misses += longint'(value - misses_before[e]);
    end
    hit_rate = percent(hits, hits + misses);
    $display("workload mixed: %0d tiles, %0d on fresh keys, %0d page-table reads; counters %0d hits %0d misses",
             workload_tiles - tiles_from, workload_fresh - fresh_from, walk_reads - walks_from, hits, misses);
    if (misses != walk_reads - walks_from) begin
      fail($sformatf("workload: PTC_MISSES counted %0d walks, %0d page-table reads were seen", misses,
                     walk_reads - walks_from));
    end
    if (hits + misses == 0) begin
      fail("workload: the page-table cache counted no lookups in the mixed phase");
    end
    $display("FIGURE throughput_pct %0.2f", rate);
    $display("FIGURE hit_rate_pct %0.2f", hit_rate);
  endtask

  // random traffic under backpressure on every port
  task automatic test_backpressure();
    logic [15:0] pool [4];
    int zero_field;
    start(48'h1200_0000_0000 + 48'(64 * $urandom_range(5000)), 7'($urandom_range(64, 1)));
    wait_ready();
    foreach (pool[i]) begin
      pool[i] = 16'($urandom);
    end
    tx_ready_pct = 60;
    cpl_ready_pct = 30;
    desc_valid_pct = 50;
    rvalid_gap_pct = 25;
    arready_pct = 60;
    for (int n = 0; n < 40; n++) begin
      send(make_descriptor(pool[$urandom_range(3)], $urandom_range(127), $urandom_range(2, 1), $urandom_range(63),
                           $urandom_range(2, 1), $urandom_range(4095), $urandom_range(2, 1), $urandom_range(7),
                           $urandom_range(7)));
    end

    // Empty descriptors alternate with transfers after the first forty.
    // They reach engines whose packer queues already hold beats waiting for
    // the sink, and their marks are stored between beats at either parity.
    for (int n = 0; n < 24; n++) begin
      zero_field = n % 2 == 0 ? 3 : $urandom_range(2);
      send(make_descriptor(pool[$urandom_range(3)], $urandom_range(127), zero_field == 0 ? 0 : $urandom_range(2, 1),
                           $urandom_range(63), zero_field == 1 ? 0 : $urandom_range(2, 1), $urandom_range(4095),
                           zero_field == 2 ? 0 : $urandom_range(2, 1), $urandom_range(7), $urandom_range(7)));
    end

    // long stalls of the transmit and completion sinks
    wait_cycles(1500);
    tx_ready_pct = 0;
    wait_cycles(300);
    tx_ready_pct = 60;
    wait_cycles(500);
    cpl_ready_pct = 0;
    wait_cycles(2000);
    cpl_ready_pct = 30;
    wait_idle("backpressure");
    if (lane_order_depth < 2) begin
      fail("backpressure: no lane had two finished descriptors waiting for their completions");
    end
    $display("backpressure: %0d beats, %0d completions checked", beats_checked, completions_checked);
  endtask

  // page-table misses and invalidates
  task automatic test_misses();
    logic [31:0] value;
    longint walks_from;
    longint engine_walks [8];
    longint during_walk [8];
    int busy_seen;
    int waited;
    logic [47:0] pt_base;

    pt_base = 48'h2200_0000_0000 + 48'(64 * $urandom_range(5000));
    start(pt_base, 7'd4);
    wait_ready();

    // warm every engine, remap the keys, invalidate, and expect the new frames
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h0500, 5, 1, n, 1, 100, 4));
    end
    wait_idle("misses warm");
    for (int b = 100; b < 104; b++) begin
      void'(map_key(16'h0500, 5, b, 1'b1, 1'b1));
    end
    write_register(REG_INVALIDATE, 32'd1);
    busy_seen = 0;
    waited = 0;
    do begin
      read_register(REG_STATUS, value);
      busy_seen += value[0];
      waited++;
    end while (value[0] && waited < 100);
    if (value[0]) begin
      fail("invalidate: STATUS busy never cleared");
    end
    expect_register(REG_INVALIDATE, 32'd0);
    walks_from = walk_reads;
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h0500, 5, 1, n, 1, 100, 4));
    end
    wait_idle("misses after invalidate");
    $display("misses: invalidate busy seen in %0d reads; %0d page-table reads after it", busy_seen,
             walk_reads - walks_from);
    if (walk_reads - walks_from < 8) begin
      fail($sformatf("invalidate: only %0d page-table reads after it", walk_reads - walks_from));
    end

    // invalidate while walks are in flight
    for (int n = 0; n < 16; n++) begin
      send(make_descriptor(16'h0600 + 16'(n), 6, 1, 0, 2, 7 * n, 2, 1, n % 8));
    end
    waited = 0;
    while (walks_in_flight.sum() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    $display("misses: %0d walks in flight when INVALIDATE is written", walks_in_flight.sum());
    if (walks_in_flight.sum() == 0) begin
      fail("invalidate: no walk in flight to race against");
    end
    write_register(REG_INVALIDATE, 32'd1);
    wait_idle("misses invalidate in flight");

    // two contexts of one engine miss on the same entry, then the entry hits
    walks_from = walk_reads;
    engine_walks = walks_of_engine;
    for (int n = 0; n < 16; n++) begin
      send(make_descriptor(16'h0700, 7, 1, n % 64, 1, 200, 1, 2));
    end
    wait_idle("misses shared entry");
    for (int e = 0; e < 8; e++) begin
      if (walks_of_engine[e] - engine_walks[e] > 2) begin
        fail($sformatf("shared entry: engine %0d read it %0d times for two contexts", e,
                       walks_of_engine[e] - engine_walks[e]));
      end
    end
    $display("misses: shared entry read %0d times by eight engines with two contexts each", walk_reads - walks_from);
    walks_from = walk_reads;
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h0700, 7, 1, n, 1, 200, 1, 2));
    end
    wait_idle("misses shared entry again");
    if (walk_reads != walks_from) begin
      fail($sformatf("shared entry: %0d page-table reads after it was filled", walk_reads - walks_from));
    end

    // one context misses while three others hit and keep issuing
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h0800, 9, 1, n, 1, 10, 2));
    end
    wait_idle("misses warm three");
    during_walk = data_reads_during_walk;
    for (int n = 0; n < 24; n++) begin
      send(make_descriptor(16'h0800, 9, 1, n % 64, 2, 10, 2));
    end
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h0900 + 16'(n), 9, 1, 0, 1, 60 + n, 1));
    end
    wait_idle("misses one of four");
    for (int e = 0; e < 8; e++) begin
      if (data_reads_during_walk[e] == during_walk[e]) begin
        fail($sformatf("engine %0d issued no data read while its walk was in flight", e));
      end
    end
    $display("misses: data reads issued during walks per engine %0d %0d %0d %0d %0d %0d %0d %0d",
             data_reads_during_walk[0] - during_walk[0], data_reads_during_walk[1] - during_walk[1],
             data_reads_during_walk[2] - during_walk[2], data_reads_during_walk[3] - during_walk[3],
             data_reads_during_walk[4] - during_walk[4], data_reads_during_walk[5] - during_walk[5],
             data_reads_during_walk[6] - during_walk[6], data_reads_during_walk[7] - during_walk[7]);
  endtask

  // error responses and page faults
  task automatic test_errors();
    logic [127:0] data;
    logic [47:0] pt_base;
    logic [47:0] addr;
    logic [31:0] value;
    logic [31:0] faults_before [8];
    logic [31:0] errors_before [8];
    longint faults;
    longint read_errors;
    longint faults_expected;
    longint errors_expected;
    transfer_model probe;

    pt_base = 48'h4400_0000_0000 + 48'(64 * $urandom_range(5000));
    start(pt_base, 7'd2);
    wait_ready();
    rvalid_gap_pct = 10;
    faults_expected = faulted_tiles;
    errors_expected = error_data_beats;
    for (int e = 0; e < 8; e++) begin
      read_register(engine_register(e, ENGINE_PAGE_FAULTS), faults_before[e]);
      read_register(engine_register(e, ENGINE_READ_ERRORS), errors_before[e]);
    end

    // data beat answered with an error
    data = make_descriptor(16'h1100, 1, 1, 0, 2, 30, 1, 1, 3);
    probe = new(data, pt_base_reg, num_heads_reg);
    set_line_error(probe.burst_address(1, 5) + 48'd128);
    send(data);

    // page-table line answered with an error
    data = make_descriptor(16'h1200, 1, 1, 0, 1, 40, 3, 2);
    set_line_error(entry_address(pt_base_reg, page_table_key(16'h1200, 1, 41)));
    send(data);

    // entry not present, in the middle of a descriptor
    void'(map_key(16'h1300, 2, 51, 1'b0, 1'b1));
    send(make_descriptor(16'h1300, 2, 1, 0, 2, 50, 3, 1, 1));

    // every entry absent
    void'(map_key(16'h1400, 2, 9, 1'b0, 1'b1));
    send(make_descriptor(16'h1400, 2, 1, 4, 1, 9, 1));

    // page-list line answered with an error
    data = make_descriptor(16'h1500, 3, 1, 0, 3, 70, 1, 0, 2);
    probe = new(data, pt_base_reg, num_heads_reg);
    set_line_error(probe.page_line_address(1));
    send(data);

    // clean ones in between
    for (int n = 0; n < 6; n++) begin
      send(make_descriptor(16'h1600, 3, 1, n, 1, 80, 2));
    end
    wait_idle("errors");

    faults = 0;
    read_errors = 0;
    for (int e = 0; e < 8; e++) begin
      read_register(engine_register(e, ENGINE_PAGE_FAULTS), value);
      faults += longint'(value - faults_before[e]);
      read_register(engine_register(e, ENGINE_READ_ERRORS), value);
      read_errors += longint'(value - errors_before[e]);
    end
    $display("errors: PAGE_FAULTS %0d for %0d faulted tiles, READ_ERRORS %0d for %0d data beats with an error",
             faults, faulted_tiles - faults_expected, read_errors, error_data_beats - errors_expected);
    if (faults != faulted_tiles - faults_expected) begin
      fail($sformatf("PAGE_FAULTS counted %0d, the model has %0d faulted tiles", faults,
                     faulted_tiles - faults_expected));
    end
    if (read_errors != error_data_beats - errors_expected) begin
      fail($sformatf("READ_ERRORS counted %0d, the model has %0d data beats with an error", read_errors,
                     error_data_beats - errors_expected));
    end
    clear_line_errors();
  endtask

  // empty and largest ranges
  task automatic test_ranges();
    descriptor_record record;
    start(48'h5500_0000_0000 + 48'(64 * $urandom_range(5000)), 7'd0);
    wait_ready();

    // empty descriptors complete without reads or beats
    send(make_descriptor(16'h2100, 4, 0, 0, 3, 7, 2, 1, 3));
    send(make_descriptor(16'h2101, 4, 2, 0, 0, 7, 2, 1, 0));
    send(make_descriptor(16'h2102, 4, 2, 0, 3, 7, 0, 0, 7));
    send(make_descriptor(16'h2103, 0, 0, 0, 0, 0, 0, 7, 5));

    // every page size and element offset
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h2500, 5, 1, n, 1, 10 * n, 1 + n % 2, n, 7 - n));
    end
    wait_idle("ranges");

    // One dimension at its maximum, each index wrapping early. A whole
    // descriptor of 255 tiles takes 65,280 cycles on its lane, longer than
    // the bench may run, so the run checks the first 9,000 cycles and ends
    // them with a core reset.
    send(make_descriptor(16'h2200, 120, 255, 10, 1, 30, 1, 7, 5));
    send(make_descriptor(16'h2300, 1, 1, 60, 127, 31, 1, 3, 1));
    send(make_descriptor(16'h2400, 2, 1, 63, 1, 4090, 255, 0, 0));
    wait_cycles(9000);
    foreach (outstanding[i]) begin
      record = outstanding[i];
      $display("ranges: %s reached beat %0d of %0d, page-list line %0d of %0d", describe(record), record.next_beat,
               record.model.beats, record.next_page_line, record.model.page_lines);
      if (record.next_beat < 256 * 12) begin
        fail($sformatf("ranges: %s passed only %0d beats before the index wrap was due", describe(record),
                       record.next_beat));
      end
    end
    desc_queue.delete();
    pulse_resets(1'b1, 1'b0, RESET_MIN);
    wait_ready();
    send(make_descriptor(16'h2600, 127, 2, 63, 2, 4095, 2, 2, 3));
    wait_idle("ranges after");
  endtask

  // registers, in both phases of the divider
  task automatic test_registers();
    logic [47:0] pt_base;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          done;
    bit          read_done;
    logic [31:0] desc_count;
    logic [31:0] cpl_count;
    longint      lane_from [8];
    longint      done_from [8];
    int          parity;

    pt_base = 48'h2a00_1234_5600 + 48'(64 * $urandom_range(5000));
    start(pt_base, 7'd4);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'd1, 32'd1);
    expect_register(REG_INVALIDATE, 32'd0);
    expect_register(REG_PT_BASE_LO, {pt_base[31:6], 6'd0});
    expect_register(REG_PT_BASE_HI, {16'd0, pt_base[47:32]}, 32'h0000_ffff);
    expect_register(REG_NUM_HEADS, 32'd4, 32'h7f);

    // byte strobes
    csr_write(REG_PT_BASE_LO, 32'hffff_ffff, 4'b0010, resp, done);
    register_checks++;
    if (!done || resp != RESP_OKAY) begin
      fail("strobed write not answered OKAY");
    end
    expect_register(REG_PT_BASE_LO, {pt_base[31:16], 8'hff, pt_base[7:6], 6'd0});
    write_register(REG_PT_BASE_LO, {pt_base[31:6], 6'd0});

    // writes without strobes change nothing
    csr_write(REG_CTRL, 32'd0, 4'b0000, resp, done);
    register_checks++;
    if (!done || resp != RESP_OKAY) begin
      fail("write without strobes to CTRL not answered OKAY");
    end
    expect_register(REG_CTRL, 32'd1, 32'd1);
    csr_write(REG_NUM_HEADS, 32'h0000_007f, 4'b1110, resp, done);
    expect_register(REG_NUM_HEADS, 32'd4, 32'h7f);

    // unmapped addresses
    write_register(16'h0024, 32'hffff_ffff);
    write_register(16'h1800, 32'hffff_ffff);
    write_register(engine_register(2, 'h40), 32'hffff_ffff);
    expect_register(16'h0024, 32'd0);
    expect_register(16'h0ffc, 32'd0);
    expect_register(16'h1800, 32'd0);
    expect_register(16'hfffc, 32'd0);
    expect_register(engine_register(2, 'h40), 32'd0);
    expect_register(engine_register(7, 'hfc), 32'd0);
    expect_register(REG_ID, ID_VALUE);

    // lite reset alone restores the register defaults
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    expect_register(REG_CTRL, 32'd0, 32'd1);
    expect_register(REG_NUM_HEADS, 32'd1, 32'h7f);
    expect_register(REG_PT_BASE_LO, 32'd0);
    expect_register(REG_PT_BASE_HI, 32'd0, 32'h0000_ffff);

    // engine registers with the lite clock in each phase against the core
    for (int phase = 0; phase < 2; phase++) begin
      while ((cycle + RESET_MIN) % 2 != phase) begin
        @(negedge clk);
      end
      pulse_resets(1'b0, 1'b1, RESET_MIN);
      wait_cycles(6);
      parity = int'(csr_edges[csr_edges.size() - 1] % 2);
      csr_edge_parity[parity]++;
      configure(pt_base, 7'd4);
      for (int e = 0; e < 8; e++) begin
        expect_register(engine_register(e, ENGINE_CONTEXTS), 32'(CONTEXTS));
        expect_register(engine_register(e, ENGINE_STATUS), 32'd0);
      end
      for (int n = 0; n < 8; n++) begin
        send(make_descriptor(16'h3100, 1, 1, n, 1, 20 + phase, 1, 1));
      end
      wait_idle("registers traffic");
      for (int e = 0; e < 8; e++) begin
        expect_register(engine_register(e, ENGINE_DESC_DONE), 32'(completions_of_engine[e]));
        expect_register(engine_register(e, ENGINE_BEATS_SENT), 32'(lane_beats[e]));
        csr_write(engine_register(e, ENGINE_BEATS_SENT), 32'd0, 4'b0000, resp, done);
        register_checks++;
        if (!done || resp != RESP_OKAY) begin
          fail($sformatf("write without strobes to engine %0d not answered OKAY", e));
        end
        expect_register(engine_register(e, ENGINE_BEATS_SENT), 32'(lane_beats[e]));
        write_register(engine_register(e, ENGINE_DESC_DONE), 32'h1234);
        write_register(engine_register(e, ENGINE_BEATS_SENT), 32'h0);
        expect_register(engine_register(e, ENGINE_DESC_DONE), 32'd0);
        expect_register(engine_register(e, ENGINE_BEATS_SENT), 32'd0);
        completions_of_engine[e] = 0;
        lane_beats[e] = 0;
      end
    end
    if (csr_edge_parity[0] == 0 || csr_edge_parity[1] == 0) begin
      fail($sformatf("divider phases seen: even %0d odd %0d", csr_edge_parity[0], csr_edge_parity[1]));
    end
    $display("registers: engine registers read with the lite clock on even and odd core cycles");

    // counts of accepted descriptors and sent completions
    read_register(REG_DESC_COUNT, desc_count);
    read_register(REG_CPL_COUNT, cpl_count);
    for (int n = 0; n < 12; n++) begin
      send(make_descriptor(16'h3200, 1, 1, n, 1, 22, 1 + n % 2, 1));
    end
    wait_cycles(60);
    read_register(REG_STATUS, value);
    if (value[15:8] == 8'd0) begin
      fail($sformatf("STATUS %h shows no engine busy during traffic", value));
    end
    wait_idle("registers counts");
    expect_register(REG_DESC_COUNT, desc_count + 12);
    expect_register(REG_CPL_COUNT, cpl_count + 12);
    csr_write(REG_INVALIDATE, 32'h0000_0001, 4'b1110, resp, done);
    expect_register(REG_STATUS, 32'd0, 32'h0001_ff01);

    // engine window while the core is in reset
    fork
      pulse_resets(1'b1, 1'b0, 60);
      begin
        wait_cycles(RESET_ENTRY + 4);
        expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000);
        csr_read(engine_register(3, ENGINE_CONTEXTS), value, resp, done);
        register_checks++;
        if (!done || resp != RESP_SLVERR || value != 32'd0) begin
          fail($sformatf("engine read in core reset: done %0d resp %0d data %h", done, resp, value));
        end
        csr_write(engine_register(4, ENGINE_BEATS_SENT), 32'd0, 4'hf, resp, done);
        register_checks++;
        if (!done || resp != RESP_SLVERR) begin
          fail($sformatf("engine write in core reset: done %0d resp %0d", done, resp));
        end
        expect_register(REG_CTRL, 32'd1, 32'd1);
      end
    join
    wait_cycles(10);
    expect_register(REG_STATUS, 32'd0, 32'h0001_0000);
    wait_ready();

    // a write and a read of one register taken together: the write comes first
    fork
      csr_write(REG_NUM_HEADS, 32'd9, 4'hf, resp, done, 1'b1);
      csr_read(REG_NUM_HEADS, read_value, read_resp, read_done, 1'b1);
    join
    register_checks++;
    if (!done || !read_done || read_value[6:0] != 7'd9) begin
      fail($sformatf("write and read together: read %h (done %0d %0d)", read_value, done, read_done));
    end
    fork
      csr_write(REG_PT_BASE_LO, {pt_base[31:6], 6'd0}, 4'hf, resp, done);
      csr_read(engine_register(5, ENGINE_CONTEXTS), read_value, read_resp, read_done);
    join
    register_checks++;
    if (!done || !read_done || read_value != 32'(CONTEXTS)) begin
      fail($sformatf("write and engine read outstanding together: read %h", read_value));
    end
    write_register(REG_NUM_HEADS, 32'd4);

    test_idle_engines();
  endtask

  // engines 0 and 6 stay idle while the others transfer
  task automatic test_idle_engines();
    int first_engine;
    int predicted [8];
    int serial_from;
    longint lane_from [8];
    int engine;

    serial_from = serial_counter;
    send(make_descriptor(16'h3300, 1, 0, 0, 1, 1, 1));
    wait_idle("idle engines probe");
    first_engine = int'(engine_of_number[serial_from]);
    for (int k = 1; k <= 8; k++) begin
      engine = (first_engine + k) % 8;
      predicted[k - 1] = engine;
      if (engine == 0 || engine == 6) begin
        send(make_descriptor(16'h3400, 1, 0, 0, 1, 1, 1));
      end else begin
        send(make_descriptor(16'h3400, 1, 1, k, 3, 24, 1, 2));
      end
    end
    wait_cycles(200);
    lane_from = lane_beats;
    expect_register(engine_register(0, ENGINE_STATUS), 32'd0, 32'h1ff);
    expect_register(engine_register(6, ENGINE_STATUS), 32'd0, 32'h1ff);
    expect_register(engine_register(0, ENGINE_CONTEXTS), 32'(CONTEXTS));
    expect_register(REG_ID, ID_VALUE);
    if (lane_beats[0] != lane_from[0] || lane_beats[6] != lane_from[6]) begin
      fail("lanes 0 and 6 sent beats while their engines should be idle");
    end
    if (outstanding_count() < 4) begin
      fail("idle engines: the other engines finished before the register accesses");
    end
    wait_idle("idle engines");
    for (int k = 0; k < 8; k++) begin
      if (engine_of_number[serial_from + 1 + k] != predicted[k]) begin
        fail($sformatf("dispatch gave descriptor %0d to engine %0d, round robin predicted %0d", serial_from + 1 + k,
                       engine_of_number[serial_from + 1 + k], predicted[k]));
      end
    end
    expect_register(engine_register(6, ENGINE_CONTEXTS), 32'(CONTEXTS));
    $display("registers: engines 0 and 6 idle while the others transferred; accesses answered");
  endtask

  // 512-byte receiver pages
  task automatic watch_lanes(bit on);
    for (int e = 0; e < 8; e++) begin
      lane_gap_watch[e] = on;
      if (on) begin
        lane_gap_cycles[e] = 0;
        lane_gap_beats[e] = 0;
        lane_gap_at_crossing[e] = 0;
        lane_gap_data_ready[e] = 0;
      end
    end
    if (on) begin
      gap_places.delete();
      data_to_lane_least = 1 << 30;
      watch_from = cycle;
    end
  endtask

  function automatic string gap_list();
    string places;
    places = "";
    foreach (gap_places[i]) begin
      places = {places, gap_places[i]};
    end
    return places;
  endfunction

  // The lane is held to one beat a cycle only in the first part, which is
  // built so that data is never late: one engine active, so no other reads
  // queue ahead of its own, and one latency of 68 cycles for every read, far
  // inside the 224 cycles that fourteen bursts in flight cover. Every burst
  // then reaches the port in the order it was issued, which is the stream's
  // order, and the bench checks that it does. Latencies that differ by even
  // a few cycles let a burst overtake the one the drain waits for, and while
  // the drain runs an engine writes staging no faster than it reads, so the
  // overtaking burst holds the head back by two cycles a beat. An idle cycle
  // in the first part is therefore the engine's own, such as a drain waiting
  // for a page address. With full latencies and all engines sharing the
  // ports a beat can also wait for its data, which the ports cannot tell
  // apart from such a stall, so the second part prints its idle cycles and
  // does not judge them.
  task automatic test_pages();
    descriptor_record record;
    transfer_model probe;
    logic [127:0] data;
    longint first;
    int lane;
    start(48'h6600_0000_0000 + 48'(64 * $urandom_range(5000)), 7'd16);
    wait_ready();
    track_lines = 1'b1;

    // one engine, one latency
    latency_min = 68;
    latency_max = 68;
    for (int pass = 0; pass < 2; pass++) begin
      first = beats_checked;
      data = make_descriptor(16'h4100 + 16'(pass), 2, 1, 0, 16, 50, 1, 0, pass * 5);
      probe = new(data, pt_base_reg, num_heads_reg);
      line_rank.delete();
      rank_next = '{default: 0};
      for (int tile = 0; tile < probe.tiles; tile++) begin
        for (int token = 0; token < TOKENS; token++) begin
          for (int line = 0; line < 4; line++) begin
            line_rank[probe.burst_address(tile, token) + 48'(64 * line)] = 64 * tile + 4 * token + line;
          end
        end
      end
      send(data);
      while (beats_checked == first) begin
        @(negedge clk);
      end
      record = outstanding[0];
      lane = record.engine;
      watch_lanes(1'b1);
      gap_strict = 1'b1;
      while (record.next_beat < record.model.beats) begin
        @(negedge clk);
      end
      gap_strict = 1'b0;
      watch_lanes(1'b0);
      $display("pages: lane %0d, offset %0d: %0d idle cycles over %0d beats, %0d of them at page crossings",
               lane, pass * 5, lane_gap_cycles[lane], lane_gap_beats[lane], lane_gap_at_crossing[lane]);
      $display("pages: fewest cycles from a beat's data at the read port to the beat on the lane %0d",
               data_to_lane_least);
      if (pass == 0 || data_to_lane_least < data_margin) begin
        data_margin = data_to_lane_least;
      end
      wait_idle("pages");
    end

    // every engine, full latencies, printed only
    line_rank.delete();
    latency_min = 64;
    latency_max = 160;
    watch_lanes(1'b1);
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h4200 + 16'(n), 2, 1, 4 * n, 4, 60, 1, 0, n % 8));
    end
    wait_idle("pages all engines");
    watch_lanes(1'b0);
    for (int e = 0; e < 8; e++) begin
      $display("pages: all engines, lane %0d: %0d idle cycles over %0d beats, %0d at page crossings, %0d with data present",
               e, lane_gap_cycles[e], lane_gap_beats[e], lane_gap_at_crossing[e], lane_gap_data_ready[e]);
    end
    $display("pages: all engines, first gaps at beat:%s", gap_list());
    report_latency("pages");
  endtask

  // background traffic of small descriptors
  bit feeding;

  task automatic feed_traffic();
    while (feeding) begin
      if (desc_queue.size() < 2) begin
        send(make_descriptor(16'h5000 + 16'($urandom_range(3)), $urandom_range(3), 1, $urandom_range(63),
                             $urandom_range(2, 1), $urandom_range(7), 1, $urandom_range(3), $urandom_range(7)));
      end
      @(negedge clk);
    end
  endtask

  // each reset alone and together in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    longint      release_cycle;
    longint      accepted;
    logic [47:0] pt_base;

    pt_base = 48'h7700_0000_0000 + 48'(64 * $urandom_range(5000));
    start(pt_base, 7'd3);
    wait_ready();
    long_latency_pct = 25;
    rvalid_gap_pct = 10;
    tx_ready_pct = 80;

    // core reset alone
    for (int n = 0; n < 16; n++) begin
      send(make_descriptor(16'h6100, $urandom_range(7), 1, n, 2, 3, 1, 1, n % 8));
    end
    while (beats_checked < 1200) begin
      @(negedge clk);
    end
    desc_queue.delete();
    fork
      pulse_resets(1'b1, 1'b0, 40);
      begin
        wait_cycles(RESET_ENTRY + 6);
        expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000);
        csr_read(engine_register(1, ENGINE_CONTEXTS), value, resp, done);
        register_checks++;
        if (!done || resp != RESP_SLVERR || value != 32'd0) begin
          fail($sformatf("engine read in core reset: done %0d resp %0d data %h", done, resp, value));
        end
      end
    join
    release_cycle = cycle;
    accepted = descriptors_accepted;
    send(make_descriptor(16'h6200, 1, 1, 0, 2, 4, 1, 2));
    csr_read(engine_register(2, ENGINE_CONTEXTS), value, resp, done);
    register_checks++;
    if (!done || !((resp == RESP_OKAY && value == 32'(CONTEXTS)) || (resp == RESP_SLVERR && value == 32'd0))) begin
      fail($sformatf("engine read right after core reset: done %0d resp %0d data %h", done, resp, value));
    end
    expect_register(REG_CTRL, 32'd1, 32'd1);
    expect_register(REG_NUM_HEADS, 32'd3, 32'h7f);
    expect_register(REG_PT_BASE_LO, {pt_base[31:6], 6'd0});
    while (descriptors_accepted == accepted) begin
      @(negedge clk);
    end
    $display("resets: first descriptor after the core reset accepted %0d cycles after release", cycle - release_cycle);
    if (cycle - release_cycle < READY_AFTER_RELEASE) begin
      fail($sformatf("descriptor accepted %0d cycles after core reset, before the page-table sweep could end",
                     cycle - release_cycle));
    end
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h6300, 2, 1, n, 1, 5, 2, 3, n));
    end
    wait_idle("resets core");

    // lite reset alone; the configuration equals the reset values, so traffic goes on
    configure('0, 7'd1);
    for (int n = 0; n < 16; n++) begin
      send(make_descriptor(16'h6400, 3, 1, n, 1, 6, 2, 2, 7 - n % 8));
    end
    while (beats_checked < 6000) begin
      @(negedge clk);
    end
    pulse_resets(1'b0, 1'b1, 40);
    expect_register(REG_NUM_HEADS, 32'd1, 32'h7f);
    expect_register(REG_CTRL, 32'd0, 32'd1);
    wait_cycles(20);
    accepted = descriptors_accepted;
    wait_cycles(200);
    if (descriptors_accepted != accepted) begin
      fail("descriptors accepted while CTRL.ENABLE is 0 after the lite reset");
    end
    write_register(REG_CTRL, 32'd1);
    wait_idle("resets lite");

    // both together
    configure(pt_base, 7'd3);
    for (int n = 0; n < 16; n++) begin
      send(make_descriptor(16'h6500, 4, 1, n, 2, 7, 1, 1, n % 8));
    end
    while (beats_checked < 9000) begin
      @(negedge clk);
    end
    desc_queue.delete();
    pulse_resets(1'b1, 1'b1, 40);
    expect_register(REG_CTRL, 32'd0, 32'd1);
    configure(pt_base, 7'd3);
    wait_ready();
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h6600, 5, 1, n, 1, 8, 2, 1, n));
    end
    wait_idle("resets both");
  endtask

  // resets at their minimum length, and a reset in each cycle of a register transfer
  task automatic engine_access_under_reset(bit core, bit write, int delay);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    int          engine;
    engine = delay % 8;
    fork
      begin
        if (write) begin
          csr_write(engine_register(engine, ENGINE_BEATS_SENT), 32'd0, 4'hf, resp, done, 1'b1);
          value = 32'd0;
        end else begin
          csr_read(engine_register(engine, ENGINE_CONTEXTS), value, resp, done, 1'b1);
        end
      end
      begin
        while (!((write ? csr_awvalid && csr_awready : csr_arvalid && csr_arready))) begin
          @(negedge clk);
        end
        wait_cycles(delay + 1);
        pulse_resets(core, !core, RESET_MIN);
      end
    join
    register_checks++;
    if (core) begin
      if (!done || !((resp == RESP_OKAY && value == (write ? 32'd0 : 32'(CONTEXTS))) ||
                     (resp == RESP_SLVERR && value == 32'd0))) begin
        fail($sformatf("core reset %0d cycles into an engine %s: done %0d resp %0d data %h", delay,
                       write ? "write" : "read", done, resp, value));
      end
    end else if (done && resp != RESP_OKAY) begin
      fail($sformatf("lite reset %0d cycles into an engine %s: resp %0d", delay, write ? "write" : "read", resp));
    end
    wait_cycles(2);
    if (!core) begin
      write_register(REG_CTRL, 32'd1);
    end
    expect_register(engine_register((engine + 1) % 8, ENGINE_CONTEXTS), 32'(CONTEXTS));
  endtask

  task automatic test_reset_min();
    start('0, 7'd1);
    wait_ready();
    tx_ready_pct = 70;
    cpl_ready_pct = 70;
    desc_valid_pct = 70;
    rvalid_gap_pct = 10;
    feeding = 1'b1;
    fork
      feed_traffic();
    join_none

    // alone and together, with traffic running
    wait_cycles(600 + $urandom_range(200));
    pulse_resets(1'b1, 1'b0, RESET_MIN);
    wait_cycles(500 + $urandom_range(200));
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    write_register(REG_CTRL, 32'd1);
    wait_cycles(300 + $urandom_range(200));
    pulse_resets(1'b1, 1'b1, RESET_MIN);
    write_register(REG_CTRL, 32'd1);
    wait_cycles(600);

    // a reset landing in each cycle of an engine register transfer
    for (int delay = 0; delay < 20; delay++) begin
      engine_access_under_reset(1'b1, 1'b0, delay);
      engine_access_under_reset(1'b1, 1'b1, delay);
      engine_access_under_reset(1'b0, 1'b0, delay);
      engine_access_under_reset(1'b0, 1'b1, delay);
    end
    feeding = 1'b0;
    tx_ready_pct = 100;
    cpl_ready_pct = 100;
    wait_ready();
    for (int n = 0; n < 8; n++) begin
      send(make_descriptor(16'h5100, 1, 1, n, 1, 2, 2, 1, n));
    end
    wait_idle("reset_min recovery");
  endtask

  // The first phase 0 pulse of a pass comes at the 11th edge after the one that first samples scan_en
  // high. A pass ends with the period at whose count 11 scan_en is sampled low, and a fall first sampled
  // at count 12 or 13 shifts one more period. Capture pulses follow 8 settle cycles after the last one.
  localparam int SHIFT_START = 11;
  localparam int SHIFT_PERIOD = 14;
  localparam int LAST_SAMPLE = 11;

  // scan_en falls so that it is first sampled low at the given count; returns the shift periods
  // that follow the period of the fall
  task automatic end_pass(int fall_count, output int periods);
    longint edges_from;
    longint reference;
    longint offsets [$];
    int count;
    int first;

    edges_from = csr_edge_count;
    while (csr_edge_count == edges_from) begin
      @(negedge clk);
    end
    reference = csr_edges[csr_edges.size() - 1];
    wait_cycles(fall_count - 1);
    scan_en = 1'b0;
    edges_from = csr_edge_count;
    wait_cycles(3 * SHIFT_PERIOD + 20);
    if (scan_fall_edge - reference != fall_count) begin
      fail($sformatf("scan: scan_en first sampled low at count %0d, the bench meant count %0d", scan_fall_edge -
                     reference, fall_count));
    end
    count = int'(csr_edge_count - edges_from);
    first = csr_edges.size() - count;
    for (int i = 0; i < count; i++) begin
      offsets.push_back(csr_edges[first + i] - reference);
    end
    periods = 0;
    while (periods < offsets.size() && offsets[periods] == SHIFT_PERIOD * (periods + 1)) begin
      periods++;
    end
    $display("scan: scan_en sampled low at count %0d, pulses on csr_clk at %p cycles after the period's first", fall_count,
             offsets);
    if (offsets.size() != periods + 1 || offsets[periods] < SHIFT_PERIOD * (periods + 1) + 8 ||
        offsets[periods] > SHIFT_PERIOD * (periods + 1) + 8 + 2) begin
      fail($sformatf("scan: after scan_en sampled low at count %0d, pulses at %p, expected %0d shift pulses and one capture pulse",
                     fall_count, offsets, periods));
    end
  endtask

  // scan_en rises and the pass starts
  task automatic start_pass();
    longint edges_from;
    int count;
    scan_en = 1'b1;
    edges_from = csr_edge_count;
    wait_cycles(SHIFT_START + 4);
    count = int'(csr_edge_count - edges_from);
    if (count != 1 || csr_edges[csr_edges.size() - 1] - scan_rise_edge != SHIFT_START) begin
      fail($sformatf("scan: first pulse of the pass %0d cycles after the edge that sampled scan_en high, expected %0d",
                     count == 0 ? -1 : csr_edges[csr_edges.size() - count] - scan_rise_edge, SHIFT_START));
    end
  endtask

  // shift, capture and back to functional mode
  task automatic test_scan();
    int periods [14];
    longint edges_from;
    longint fall_cycle;
    longint rise_cycle;
    longint last_shift;
    longint capture [$];
    longint restart [$];
    int count;
    int first;

    start('0, 7'd1);
    wait_ready();
    send(make_descriptor(16'h7100, 1, 1, 0, 1, 1, 1));
    wait_idle("scan before");

    // shift
    checks_on = 1'b0;
    idle_check_on = 1'b0;
    memory_enable = 1'b0;
    test_mode = 1'b1;
    wait_cycles(20);
    scan_en = 1'b1;
    wait_cycles(20);
    edges_from = csr_edge_count;
    wait_cycles(14 * 6);
    count = int'(csr_edge_count - edges_from);
    if (count < 5 || count > 7) begin
      fail($sformatf("shift: %0d csr_clk pulses in 84 cycles", count));
    end
    first = csr_edges.size() - count;
    for (int i = first + 1; i < csr_edges.size(); i++) begin
      if (csr_edges[i] - csr_edges[i - 1] != 14) begin
        fail($sformatf("shift: csr_clk pulses %0d cycles apart", csr_edges[i] - csr_edges[i - 1]));
      end
    end
    $display("scan: %0d shift pulses on csr_clk, 14 cycles apart", count);

    // capture
    edges_from = csr_edge_count;
    while (csr_edge_count == edges_from) begin
      @(negedge clk);
    end
    last_shift = csr_edges[csr_edges.size() - 1];
    wait_cycles(5);
    scan_en = 1'b0;
    fall_cycle = cycle;
    edges_from = csr_edge_count;
    wait_cycles(60);
    count = int'(csr_edge_count - edges_from);
    first = csr_edges.size() - count;
    for (int i = 0; i < count; i++) begin
      capture.push_back(csr_edges[first + i] - last_shift);
    end
    $display("scan: capture pulses on csr_clk at %p cycles after the last shift pulse", capture);
    if (capture.size() != 1) begin
      fail($sformatf("capture: %0d csr_clk pulses, expected one of the two capture cycles", capture.size()));
    end else if (capture[0] < 14 + 8 || capture[0] > 14 + 8 + 2) begin
      fail($sformatf("capture: first pulse %0d cycles after the last shift pulse", capture[0]));
    end

    // shifting restarts at count 0 after the settle cycles
    scan_en = 1'b1;
    rise_cycle = cycle;
    edges_from = csr_edge_count;
    wait_cycles(14 * 3 + 12);
    count = int'(csr_edge_count - edges_from);
    first = csr_edges.size() - count;
    for (int i = 0; i < count; i++) begin
      restart.push_back(csr_edges[first + i] - rise_cycle);
    end
    $display("scan: pulses after scan_en rises at %p cycles", restart);
    if (restart.size() < 3) begin
      fail($sformatf("restart: %0d pulses", restart.size()));
    end else begin
      if (restart[0] - (scan_rise_edge - rise_cycle) != SHIFT_START) begin
        fail($sformatf("restart: first pulse %0d cycles after the edge that sampled scan_en high, expected %0d",
                       restart[0] - (scan_rise_edge - rise_cycle), SHIFT_START));
      end
      for (int i = 1; i < restart.size(); i++) begin
        if (restart[i] - restart[i - 1] != 14) begin
          fail($sformatf("restart: pulses %0d cycles apart", restart[i] - restart[i - 1]));
        end
      end
    end

    // the count at which scan_en is sampled low decides the pass's last period
    scan_en = 1'b0;
    wait_cycles(40);
    for (int fall_count = 8; fall_count < SHIFT_PERIOD; fall_count++) begin
      start_pass();
      end_pass(fall_count, periods[fall_count]);
      if (periods[fall_count] != (fall_count > LAST_SAMPLE ? 1 : 0)) begin
        fail($sformatf("scan: scan_en first sampled low at count %0d gave %0d more shift periods, expected %0d",
                       fall_count, periods[fall_count], fall_count > LAST_SAMPLE ? 1 : 0));
      end
      wait_cycles(20);
    end
    if (periods[12] != periods[10] + 1) begin
      fail($sformatf("scan: a fall sampled at count 12 shifted %0d periods more than one sampled at count 10, expected one",
                     periods[12] - periods[10]));
    end

    // back to functional mode
    // The host memory stays off until both resets have been applied. The passes leave every flop of the netlist in
    // an arbitrary state, and the engines run on it from the fall of test_mode until the reset. The idle check
    // judges only the reset itself, so it is on for it.
    wait_cycles(30);
    test_mode = 1'b0;
    idle_check_on = 1'b1;
    pulse_resets(1'b1, 1'b1, 24);
    memory_enable = 1'b1;
    checks_on = 1'b1;
    wait_cycles(8);
    configure('0, 7'd1);
    wait_ready();
    for (int n = 0; n < 4; n++) begin
      send(make_descriptor(16'h7200, 1, 1, n, 1, 3, 1, 1, n));
    end
    wait_idle("scan after");
  endtask

  // every engine in turn: cache ways, empty descriptors, staging order, arbiter order
  task automatic send_to_engines(logic [15:0] seq, int layer, int block, int heads, int blocks, int page_code = 1);
    for (int e = 0; e < 8; e++) begin
      send(make_descriptor(seq, layer, 1, 8 * e, heads, block, blocks, page_code, e % 8));
    end
  endtask

  task automatic expect_walks(string what, longint walks_from [8], int expected);
    for (int e = 0; e < 8; e++) begin
      if (walks_of_engine[e] - walks_from[e] != expected) begin
        fail($sformatf("engines, %s: engine %0d read the page table %0d times, expected %0d", what, e,
                       walks_of_engine[e] - walks_from[e], expected));
      end
    end
  endtask

  function automatic void check_context_order();
    int owners [$];
    int numbers [$];
    int context_of [int];
    int taken [CONTEXTS];
    int previous;
    int expected;
    int now_context;
    for (int e = 0; e < 8; e++) begin
      owners.delete();
      foreach (tile_numbers[i]) begin
        if (tile_lanes[i] == e) begin
          owners.push_back(tile_numbers[i]);
        end
      end
      numbers = owners.unique();
      numbers.sort();
      if (numbers.size() != CONTEXTS) begin
        fail($sformatf("engines, context order: lane %0d carried tiles of %0d descriptors, expected %0d", e,
                       numbers.size(), CONTEXTS));
        continue;
      end
      foreach (numbers[i]) begin
        context_of[numbers[i]] = i;
      end
      taken = '{default: 0};
      foreach (owners[i]) begin
        now_context = context_of[owners[i]];
        if (i >= 2) begin
          expected = -1;
          for (int step = 1; step <= CONTEXTS && expected < 0; step++) begin
            if (taken[(previous + step) % CONTEXTS] < tiles_of_number[numbers[(previous + step) % CONTEXTS]]) begin
              expected = (previous + step) % CONTEXTS;
            end
          end
          if (now_context != expected) begin
            fail($sformatf("engines, context order: lane %0d tile %0d from context %0d after context %0d, round robin takes context %0d",
                           e, i, now_context, previous, expected));
          end
        end
        taken[now_context]++;
        previous = now_context;
      end
    end
  endfunction

  // The scheduler must pass over contexts that are not ready. In each round
  // every engine takes five descriptors: context 0 one tile, contexts 1 to
  // p empty, contexts p+1 to 3 one tile each behind a walk of 200 cycles,
  // and context 4 one tile (two when p is 3). Context 4 is ready while the
  // walks run, so its first tile follows the tile of context 0 on the lane,
  // whatever context was taken last. Over four rounds every engine takes p
  // from 0 to 3.
  localparam int SKIP_LAYER = 6;
  localparam int SKIP_BLOCK = 40;
  logic [15:0] skip_key;

  task automatic test_context_skip();
    int first_engine;
    int serial_from;
    int sent;
    int engine;
    int skip;
    int first_number [8];
    int last_number [8];
    int owners [$];
    logic [15:0] seq;
    logic [47:0] line;

    serial_from = serial_counter;
    send(make_descriptor(16'h8300, 7, 1, 0, 0, 60, 1, 0));
    wait_idle("engines skip probe");
    first_engine = int'(engine_of_number[serial_from]);
    sent = 0;
    for (int round = 0; round < 4; round++) begin
      tile_lanes.delete();
      tile_numbers.delete();
      tile_watch = 1'b1;
      for (int k = 0; k < CONTEXTS; k++) begin
        for (int j = 0; j < 8; j++) begin
          engine = (first_engine + 1 + sent) % 8;
          skip = (engine + round) % 4;
          if (k == 0) begin
            first_number[engine] = serial_from + 1 + sent;
            send(make_descriptor(skip_key, SKIP_LAYER, 1, engine, 1, SKIP_BLOCK, 1, 2));
          end else if (k <= skip) begin
            send(make_descriptor(16'h8300, 7, 1, 0, 0, 60, 1, 0));
          end else if (k < 4) begin
            seq = 16'h8400 + 16'(32 * round + 4 * engine + k);
            line = entry_address(pt_base_reg, page_table_key(seq, SKIP_LAYER, 100 + k));
            slow_reads[{line[47:6], 6'd0}] = 200;
            send(make_descriptor(seq, SKIP_LAYER, 1, engine, 1, 100 + k, 1, 2));
          end else begin
            last_number[engine] = serial_from + 1 + sent;
            send(make_descriptor(skip_key, SKIP_LAYER, 1, 8 + engine, skip == 3 ? 2 : 1, SKIP_BLOCK, 1, 2));
          end
          sent++;
        end
      end
      wait_idle("engines context skip", 20000);
      tile_watch = 1'b0;
      for (int e = 0; e < 8; e++) begin
        owners.delete();
        foreach (tile_numbers[i]) begin
          if (tile_lanes[i] == e && owners.size() < 2) begin
            owners.push_back(tile_numbers[i]);
          end
        end
        if (owners.size() < 2 || owners[0] != first_number[e] || owners[1] != last_number[e]) begin
          fail($sformatf("engines, context skip round %0d: lane %0d began with tiles of descriptors %p, expected %0d then %0d",
                         round, e, owners, first_number[e], last_number[e]));
        end
      end
    end
    slow_reads.delete();
  endtask

  // Each engine takes a tile ending in a partial beat, a mark, a tile of
  // whole beats, a mark and a tile. The lanes are held until every packer
  // queue and both staging halves are full and then take one word in three,
  // so each mark is written while the beat ahead of it still waits in the
  // queue, and the beat behind it is queued before the mark leaves. Credits
  // then come back slower than the queue drains, so every beat, the one
  // ahead of each mark included, waits at the head of the queue for one. At
  // a random 40% that beat often found a credit and never waited there. The
  // two marks of an engine land on entries of opposite parity, whatever the
  // queue's position.
  localparam int BACKLOG_ROUNDS = 5;

  task automatic test_marks_in_backlog(logic [15:0] key);
    int serial_from;
    int engine_of_slot [8];
    int number;

    serial_from = serial_counter;
    tx_ready_pct = 0;
    for (int round = 0; round < BACKLOG_ROUNDS; round++) begin
      for (int e = 0; e < 8; e++) begin
        case (round)
          0: send(make_descriptor(key, SKIP_LAYER, 1, 4 * e, 1, SKIP_BLOCK, 1, 2, 3));
          2: send(make_descriptor(key, SKIP_LAYER, 1, 4 * e + 1, 1, SKIP_BLOCK, 1, 2, 0));
          4: send(make_descriptor(key, SKIP_LAYER, 1, 4 * e + 2, 1, SKIP_BLOCK, 1, 2, 5));
          default: send(make_descriptor(16'h8300, 7, 1, 0, 0, 60, 1, 0, $urandom_range(7)));
        endcase
      end
    end
    wait_cycles(1000);
    tx_ready_period = 3;
    wait_idle("engines marks in a backlog", 12000);
    tx_ready_period = 0;
    tx_ready_pct = 100;

    // the pattern holds only if the dispatch gave every engine one descriptor of each round
    for (int slot = 0; slot < 8; slot++) begin
      engine_of_slot[slot] = int'(engine_of_number[serial_from + slot]);
      for (int other = 0; other < slot; other++) begin
        if (engine_of_slot[other] == engine_of_slot[slot]) begin
          fail($sformatf("engines, marks in a backlog: descriptors %0d and %0d of the first round both went to engine %0d",
                         other, slot, engine_of_slot[slot]));
        end
      end
    end
    for (int n = 8; n < 8 * BACKLOG_ROUNDS; n++) begin
      number = serial_from + n;
      if (engine_of_number[number] != engine_of_slot[n % 8]) begin
        fail($sformatf("engines, marks in a backlog: descriptor %0d went to engine %0d, expected %0d", n,
                       engine_of_number[number], engine_of_slot[n % 8]));
      end
    end
  endtask

  task automatic test_engines();
    localparam int LAYER = SKIP_LAYER;
    localparam int BLOCK = SKIP_BLOCK;
    longint walks_from [8];
    longint completions_from [8];
    logic [15:0] keys [4];
    logic [127:0] data;
    transfer_model probe;
    int waited;
    bit late;

    start(48'h3300_0000_0000 + 48'(64 * $urandom_range(5000)), 7'd32);
    wait_ready();
    foreach (keys[i]) begin
      keys[i] = 16'h8000 + 16'(i * 16 + $urandom_range(15));
    end
    skip_key = keys[0];

    // Four keys of one set, one descriptor each per engine. The first two
    // fill both ways, so they hit again; the next two fill a full set twice,
    // so the victim bit sends them to different ways and the first key goes.
    completions_from = completions_of_engine;
    walks_from = walks_of_engine;
    send_to_engines(keys[0], LAYER, BLOCK, 1, 1);
    send_to_engines(keys[1], LAYER, BLOCK, 1, 1);
    wait_idle("engines two keys");
    expect_walks("two keys of a set", walks_from, 2);
    for (int e = 0; e < 8; e++) begin
      if (completions_of_engine[e] - completions_from[e] != 2) begin
        fail($sformatf("engines: engine %0d took %0d of 16 descriptors sent to an idle array", e,
                       completions_of_engine[e] - completions_from[e]));
      end
    end
    walks_from = walks_of_engine;
    send_to_engines(keys[1], LAYER, BLOCK, 1, 1);
    send_to_engines(keys[0], LAYER, BLOCK, 1, 1);
    wait_idle("engines two keys again");
    expect_walks("both ways hit", walks_from, 0);
    walks_from = walks_of_engine;
    send_to_engines(keys[2], LAYER, BLOCK, 1, 1);
    send_to_engines(keys[3], LAYER, BLOCK, 1, 1);
    wait_idle("engines full set");
    expect_walks("two fills of a full set", walks_from, 2);
    walks_from = walks_of_engine;
    send_to_engines(keys[2], LAYER, BLOCK, 1, 1);
    send_to_engines(keys[3], LAYER, BLOCK, 1, 1);
    wait_idle("engines full set again");
    expect_walks("the last two keys hit", walks_from, 0);
    walks_from = walks_of_engine;
    send_to_engines(keys[0], LAYER, BLOCK, 1, 1);
    wait_idle("engines first key");
    expect_walks("the first key was replaced", walks_from, 1);

    // Four tiles on a cached key per engine. In the first two tiles the
    // bursts of even tokens come late and in the last two those of odd
    // tokens, with gaps between beats, so the drain waits at a slot whose
    // neighbour burst is already complete. One data beat of each descriptor
    // has an error response.
    rvalid_gap_pct = 70;
    for (int e = 0; e < 8; e++) begin
      data = make_descriptor(keys[0], LAYER, 1, 8 * e, 4, BLOCK, 1, 2, e % 8);
      probe = new(data, pt_base_reg, num_heads_reg);
      for (int tile = 0; tile < 4; tile++) begin
        for (int token = 0; token < 16; token++) begin
          if (token % 2 == (tile < 2 ? 0 : 1)) begin
            slow_reads[probe.burst_address(tile, token)] = 240 + $urandom_range(40);
          end
        end
      end
      set_line_error(probe.burst_address(e % 4, 3 + e) + 48'(64 * (e % 4)));
      send(data);
    end

    // arbiter order, with requests of every engine queued between port cycles
    arready_period = 12;
    wait_cycles(300);
    rotation_check = 1'b1;
    rotation_grants = '{default: 0};
    waited = 0;
    while ((rotation_grants[0] < 40 || rotation_grants[1] < 40) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    rotation_check = 1'b0;
    if (waited == 3000) begin
      fail($sformatf("engines: only %0d and %0d reads granted in 3000 cycles of the arbiter check", rotation_grants[0],
                     rotation_grants[1]));
    end
    arready_period = 0;
    wait_idle("engines staging order");
    rvalid_gap_pct = 0;
    slow_reads.delete();
    clear_line_errors();

    // Empty descriptors between transfers while the lanes are held back,
    // so their marks wait in the packer queue at either parity, and every
    // context of every engine holds a page list of two halves. Block counts
    // of three take the tile count's digit of three.
    tx_ready_pct = 40;
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < 8; e++) begin
        send(make_descriptor(16'h8100 + 16'(round), 7, 1, 8 * e, 1, 60 + 4 * round, round == 1 ? 1 : 3, 0,
                             $urandom_range(7)));
      end
      for (int e = 0; e < 8; e++) begin
        send(make_descriptor(16'h8200, 7, round == 0 ? 0 : 1, 8 * e, round == 1 ? 0 : 1, 60, round == 2 ? 0 : 1, 0,
                             $urandom_range(7)));
      end
    end
    wait_idle("engines empty marks");
    tx_ready_pct = 100;

    // Five descriptors of two tiles per engine fill every context, lowest
    // free first, so the descriptors of an engine hold contexts 0 to 4 in
    // acceptance order. Once both staging halves have been taken, every
    // context with a tile left is ready at each take, and the tiles must
    // follow the contexts round robin.
    wait_cycles(50);
    tile_lanes.delete();
    tile_numbers.delete();
    tile_watch = 1'b1;
    for (int n = 0; n < 8 * CONTEXTS; n++) begin
      send(make_descriptor(keys[0], LAYER, 1, n % 64, 2, BLOCK, 1, 2));
    end
    wait_idle("engines context order");
    tile_watch = 1'b0;
    check_context_order();

    // Single tiles in turn, two in each staging half with the even tokens
    // late and two with the odd ones. A late burst comes after the other
    // burst of its pair and with eight idle cycles between its beats, so the
    // drain waits at every slot of it while the slot of the same beat in the
    // partner burst is already complete. Pairs are 140 cycles apart, which
    // is more than a row's four engines take of the port for one pair.
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < 8; e++) begin
        data = make_descriptor(keys[0], LAYER, 1, 4 * e + round, 1, BLOCK, 1, 2);
        probe = new(data, pt_base_reg, num_heads_reg);
        for (int token = 0; token < TOKENS; token++) begin
          late = token % 2 == (round < 2 ? 0 : 1);
          slow_reads[probe.burst_address(0, token)] = 100 + 140 * (token / 2) + (late ? 60 : 0);
          if (late) begin
            beat_gaps[probe.burst_address(0, token)] = 8;
          end
        end
        send(data);
      end
      wait_idle("engines staging waits");
    end
    slow_reads.delete();
    beat_gaps.delete();

    // Empty marks between single tiles while the lanes are held back. The
    // two marks of an engine land on packer entries of either parity, and
    // the first beat of the tile behind each of them waits at the head of
    // the packer queue for its page address, which comes late.
    tx_ready_pct = 40;
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int e = 0; e < 8; e++) begin
        if (k % 2 == 0) begin
          data = make_descriptor(keys[0], LAYER, 1, 4 * e + k, 1, BLOCK, 1, 2);
          probe = new(data, pt_base_reg, num_heads_reg);
          if (k > 0) begin
            slow_reads[probe.page_line_address(0)] = k == 2 ? 700 : 1700;
          end
          send(data);
        end else begin
          send(make_descriptor(16'h8300, 7, 1, 0, 0, 60, 1, 0, $urandom_range(7)));
        end
      end
    end
    wait_idle("engines marks at both parities");
    tx_ready_pct = 100;
    slow_reads.delete();

    test_context_skip();
    test_marks_in_backlog(keys[0]);
    $display("engines: ways, staging order and waits, arbiter order, empty marks and context order checked on every engine");
  endtask

  // NUM_HEADS written, or returned to 1 by a lite reset, after the fifth burst of a tile has been
  // taken. Each burst reads head + token * NUM_HEADS with either value, and the lines at the new
  // value's addresses hold the model's data, so the beats stay checkable whichever value a burst took.
  localparam int CHANGE_HEAD = 16;
  localparam int CHANGE_TOKEN = 4;
  localparam logic [6:0] CHANGE_HEADS_FROM = 7'd40;
  localparam logic [6:0] CHANGE_HEADS_TO = 7'd3;

  task automatic heads_change_case(int round, bit lite);
    logic [127:0] data;
    transfer_model probe;
    logic [47:0] frame_base;
    logic [47:0] burst_from [TOKENS];
    logic [47:0] burst_to [TOKENS];
    logic [1:0]  resp;
    bit          done;
    bit          changed;
    int          heads_to;
    int          moved;
    string       what;

    heads_to = lite ? 1 : int'(CHANGE_HEADS_TO);
    what = lite ? "lite reset" : "NUM_HEADS write";
    configure(48'h4E00_0000_0000 + 48'(64 * $urandom_range(5000)), CHANGE_HEADS_FROM);
    data = make_descriptor(16'h5400 + 16'(round), 11, 1, CHANGE_HEAD, 1, 200 + round, 1, 7, 0);
    probe = new(data, pt_base_reg, num_heads_reg);
    frame_base = {probe.tile_frame[0], 12'd0};
    burst_alias.delete();
    for (int token = 0; token < TOKENS; token++) begin
      burst_from[token] = probe.burst_address(0, token);
      burst_to[token] = frame_base + 48'((token * heads_to + CHANGE_HEAD) * VECTOR_BYTES);
      if (burst_to[token] != burst_from[token]) begin
        burst_alias[burst_to[token]] = burst_from[token];
        for (int word = 0; word < VECTOR_BYTES / 8; word++) begin
          write_word(burst_to[token] + 48'(8 * word), read_word(burst_from[token] + 48'(8 * word)));
        end
      end
    end

    // change after the burst of token 4 was taken
    data_read_trace.delete();
    trace_data_reads = 1'b1;
    send(data);
    while (data_read_trace.size() <= CHANGE_TOKEN) begin
      @(negedge clk);
    end
    if (lite) begin
      pulse_resets(1'b0, 1'b1, RESET_MIN);
    end else begin
      csr_write(REG_NUM_HEADS, 32'(CHANGE_HEADS_TO), 4'hf, resp, done, 1'b1);
      num_heads_reg = CHANGE_HEADS_TO;
      if (!done || resp != RESP_OKAY) begin
        fail($sformatf("heads change: NUM_HEADS write done %0d resp %0d", done, resp));
      end
    end
    wait_idle("heads change");
    trace_data_reads = 1'b0;

    // every burst at one of the two values, and after a lite reset never back to the old one
    if (data_read_trace.size() != TOKENS) begin
      fail($sformatf("heads change by %s: %0d data reads for a tile of %0d bursts", what, data_read_trace.size(),
                     TOKENS));
    end
    changed = 1'b0;
    moved = 0;
    foreach (data_read_trace[token]) begin
      if (token >= TOKENS) begin
        break;
      end
      if (data_read_trace[token] == burst_to[token] && burst_to[token] != burst_from[token]) begin
        changed = 1'b1;
        moved++;
      end else if (data_read_trace[token] != burst_from[token]) begin
        fail($sformatf("heads change by %s: burst of token %0d read at %h, expected %h (NUM_HEADS %0d) or %h (NUM_HEADS %0d)",
                       what, token, data_read_trace[token], burst_from[token], CHANGE_HEADS_FROM, burst_to[token],
                       heads_to));
      end else if (lite && changed && token > 0) begin
        fail($sformatf("heads change by lite reset: burst of token %0d read at %h with NUM_HEADS %0d after an earlier burst took 1",
                       token, data_read_trace[token], CHANGE_HEADS_FROM));
      end
    end
    $display("heads change by %s: %0d of %0d bursts took NUM_HEADS %0d", what, moved, TOKENS, heads_to);
    if (moved == 0) begin
      fail($sformatf("heads change by %s: no burst took the new value, so the change missed the tile", what));
    end
    burst_alias.delete();
  endtask

  task automatic test_heads_change();
    start('0, CHANGE_HEADS_FROM);
    wait_ready();
    arready_pct = 15;
    latency_min = 30;
    latency_max = 30;
    for (int round = 0; round < 4; round++) begin
      heads_change_case(round, round % 2 == 1);
    end
  endtask

  // PT_BASE changed while walks form their line addresses. Every key has a present entry in two tables
  // with different frames, and a walk on the second table's line moves its descriptor to that frame. A
  // line formed from parts of both bases lies in neither table and fails the walk check.
  localparam logic [47:0] BASE_FIRST = 48'h5F_0000_0040;
  localparam logic [47:0] BASE_SECOND = 48'h5F_FFFF_FFC0;
  localparam logic [47:0] BASE_BEFORE_RESET = 48'h1B_F48C_4C80;
  localparam int BASE_KEYS = 96;
  localparam int BASE_ROUNDS = 24;

  bit base_toggling;
  bit base_toggle_busy;
  longint base_writes;

  function automatic logic [127:0] two_table_descriptor(logic [15:0] seq);
    logic [127:0] data;
    logic [63:0] entry;
    logic [63:0] first;
    data = make_descriptor(seq, 13, 1, $urandom_range(63), 1, 300, 1, $urandom_range(2), $urandom_range(7));
    first = read_word(entry_address(pt_base_reg, page_table_key(seq, 13, 300)));
    do begin
      entry = random64();
    end while (entry[35:0] == first[35:0]);
    entry[63] = 1'b1;
    write_word(entry_address(second_table_base, page_table_key(seq, 13, 300)), entry);
    return data;
  endfunction

  task automatic toggle_base();
    bit second;
    second = 1'b0;
    base_toggle_busy = 1'b1;
    while (base_toggling) begin
      second = !second;
      write_register(REG_PT_BASE_LO, second ? BASE_SECOND[31:0] : BASE_FIRST[31:0]);
      base_writes++;
      wait_cycles($urandom_range(5));
    end
    base_toggle_busy = 1'b0;
  endtask

  task automatic test_base_change();
    longint walks_from;
    longint second_from;
    longint accepted;

    start(BASE_FIRST, 7'd1);
    wait_ready();
    latency_min = 8;
    latency_max = 40;
    second_table_base = BASE_SECOND;
    second_table_on = 1'b1;

    // writes of PT_BASE_LO back to back while every engine walks fresh keys
    walks_from = walk_reads;
    second_from = second_table_walks;
    for (int n = 0; n < BASE_KEYS; n++) begin
      send(two_table_descriptor(16'h5600 + 16'(n)));
    end
    base_toggling = 1'b1;
    fork
      toggle_base();
    join_none
    wait_idle("base change");
    base_toggling = 1'b0;
    wait (!base_toggle_busy);
    $display("base change: %0d walks, %0d on the second table, %0d PT_BASE_LO writes", walk_reads - walks_from,
             second_table_walks - second_from, base_writes);
    if (second_table_walks == second_from || second_table_walks - second_from == walk_reads - walks_from) begin
      fail("base change: the walks did not read both tables, so no write fell among them");
    end

    // a lite reset among the walks returns PT_BASE to 0
    walks_from = walk_reads;
    second_from = second_table_walks;
    second_table_base = '0;
    for (int round = 0; round < BASE_ROUNDS; round++) begin
      configure(BASE_BEFORE_RESET, 7'd1);
      accepted = descriptors_accepted;
      for (int n = 0; n < 16; n++) begin
        send(two_table_descriptor(16'h5700 + 16'(16 * round + n)));
      end
      while (descriptors_accepted == accepted) begin
        @(negedge clk);
      end
      wait_cycles($urandom_range(60));
      pulse_resets(1'b0, 1'b1, RESET_MIN);
      write_register(REG_CTRL, 32'd1);
      wait_idle("base change lite reset");
    end
    $display("base change by lite reset: %0d walks, %0d at PT_BASE 0", walk_reads - walks_from,
             second_table_walks - second_from);
    if (second_table_walks == second_from || second_table_walks - second_from == walk_reads - walks_from) begin
      fail("base change by lite reset: the walks did not read both tables");
    end
    second_table_on = 1'b0;
  endtask

  // A second INVALIDATE taken about one sweep after the first, answered at once. The STATUS read whose
  // address is taken at the first csr_clk edge after the response, and every read after it, shows bit 0
  // at 1 until the sweep ends and at 0 from then on.
  localparam int SWEEP_SECOND_FROM = 244;
  localparam int SWEEP_SECOND_TO = 272;
  localparam int SWEEP_READS = 200;

  // AW and W together, driven for the csr_clk edge after the first one at or past edge_from
  task automatic write_at_edge(logic [15:0] addr, logic [31:0] data, longint edge_from, output longint taken,
                               output longint response);
    taken = -1;
    response = -1;
    csr_write_active = 1'b1;
    do begin
      @(posedge csr_clk);
    end while (cycle < edge_from);
    @(negedge csr_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = addr;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_bready = 1'b1;
    while (taken < 0) begin
      if (csr_awready && csr_wready) begin
        @(posedge csr_clk);
        taken = cycle;
      end else if (csr_awready || csr_wready) begin
        fail($sformatf("write at %h: address and data ready in different cycles", addr));
        @(posedge csr_clk);
      end else begin
        @(posedge csr_clk);
      end
      @(negedge csr_clk);
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    while (response < 0) begin
      if (csr_bvalid) begin
        @(posedge csr_clk);
        response = cycle;
        if (csr_bresp != RESP_OKAY) begin
          fail($sformatf("write at %h answered %0d", addr, csr_bresp));
        end
      end else begin
        @(posedge csr_clk);
      end
      @(negedge csr_clk);
      if (cycle - taken > 100) begin
        fail($sformatf("no write response at %h", addr));
        break;
      end
    end
    csr_bready = 1'b0;
    csr_write_active = 1'b0;
    register_checks++;
  endtask

  // one read, its address driven at the current falling edge of csr_clk
  task automatic read_now(logic [15:0] addr, output logic [31:0] data, output longint taken);
    int waited;
    taken = -1;
    data = 'x;
    csr_read_active = 1'b1;
    csr_arvalid = 1'b1;
    csr_araddr = addr;
    csr_rready = 1'b1;
    waited = 0;
    while (taken < 0 && waited < 100) begin
      if (csr_arready) begin
        @(posedge csr_clk);
        taken = cycle;
      end else begin
        @(posedge csr_clk);
      end
      @(negedge csr_clk);
      waited++;
    end
    csr_arvalid = 1'b0;
    while (!csr_rvalid && waited < 100) begin
      @(negedge csr_clk);
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("no read response at %h", addr));
    end
    data = csr_rdata;
    @(negedge csr_clk);
    csr_rready = 1'b0;
    csr_read_active = 1'b0;
    register_checks++;
  endtask

  task automatic test_sweep_status();
    longint first_taken;
    longint second_taken;
    longint response;
    longint address_taken;
    longint fall;
    logic [31:0] value;
    int ones;
    bit low_seen;

    start('0, 7'd1);
    wait_ready();
    for (int delay = SWEEP_SECOND_FROM; delay <= SWEEP_SECOND_TO; delay += 2) begin
      wait_cycles(400);
      write_at_edge(REG_INVALIDATE, 32'd1, 0, first_taken, response);
      write_at_edge(REG_INVALIDATE, 32'd1, first_taken + delay - 2, second_taken, response);
      ones = 0;
      low_seen = 1'b0;
      fall = -1;

      // reads back to back from the first edge after the response
      for (int n = 0; n < SWEEP_READS; n++) begin
        read_now(REG_STATUS, value, address_taken);
        if (n == 0 && address_taken != response + 2) begin
          fail($sformatf("sweep status: first STATUS read taken %0d cycles after the write response", address_taken -
                         response));
        end
        if (value[0]) begin
          ones++;
          if (low_seen) begin
            fail($sformatf("sweep status, second INVALIDATE %0d cycles after the first: STATUS bit 0 read 1 at cycle %0d after it had read 0 at cycle %0d",
                           second_taken - first_taken, address_taken, fall));
          end
        end else if (!low_seen) begin
          low_seen = 1'b1;
          fall = address_taken;
          if (n == 0) begin
            fail($sformatf("sweep status, second INVALIDATE %0d cycles after the first: STATUS bit 0 read 0 in the first read after the write response",
                           second_taken - first_taken));
          end
        end
        if (low_seen && address_taken - fall > 40) begin
          break;
        end
      end
      $display("sweep status: second INVALIDATE %0d cycles after the first, bit 0 read 1 in %0d reads, 0 from %0d cycles after the response",
               second_taken - first_taken, ones, fall - response);
      if (!low_seen) begin
        fail($sformatf("sweep status: STATUS bit 0 still 1 %0d reads after the second INVALIDATE", SWEEP_READS));
      end
    end
  endtask

  // Receiver pages of 512 B to 2 KB with data answered in 1 to 8 cycles and page-list lines in 600 to
  // 1,500, so beats wait at page crossings for the next page's address.
  task automatic test_page_wait();
    logic [127:0] data;
    transfer_model probe;
    start(48'h6A00_0000_0000 + 48'(64 * $urandom_range(5000)), 7'($urandom_range(64, 1)));
    wait_ready();
    latency_min = 1;
    latency_max = 8;
    for (int n = 0; n < 24; n++) begin
      data = make_descriptor(16'h5800 + 16'(n % 4), $urandom_range(3), 1, $urandom_range(63), $urandom_range(2, 1),
                             $urandom_range(15), 2, $urandom_range(2), $urandom_range(7));
      probe = new(data, pt_base_reg, num_heads_reg);
      for (longint line = 0; line < probe.page_lines; line++) begin
        slow_reads[probe.page_line_address(line)] = $urandom_range(1500, 600);
      end
      send(data);
    end
    wait_idle("page wait");
    slow_reads.delete();
  endtask

  // knobs back to their values at the start of a test
  task automatic restore_knobs();
    tx_ready_pct = 100;
    tx_ready_period = 0;
    cpl_ready_pct = 100;
    desc_valid_pct = 100;
    memory_enable = 1'b1;
    idle_check_on = 1'b1;
    checks_on = 1'b1;
    gap_strict = 1'b0;
    tile_watch = 1'b0;
    latency_min = 64;
    latency_max = 160;
    long_latency_pct = 0;
    long_latency = 300;
    rvalid_gap_pct = 0;
    arready_pct = 100;
    arready_period = 0;
    slow_reads.delete();
    beat_gaps.delete();
    rotation_check = 1'b0;
    track_lines = 1'b0;
    line_taken.delete();
    burst_alias.delete();
    trace_data_reads = 1'b0;
    second_table_on = 1'b0;
  endtask

  // A run names one test, or several separated by commas and run in turn. A later test starts with the
  // knobs restored and the run's seed applied again to this thread, and its own start resets the design.
  string tests [$];

  function automatic void split_tests(string names, ref string list [$]);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    if (tests.size() > 1) begin
      $display("test %s", name);
    end
    case (name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "misses":       test_misses();
      "errors":       test_errors();
      "ranges":       test_ranges();
      "registers":    test_registers();
      "pages":        test_pages();
      "resets":       test_resets();
      "reset_min":    test_reset_min();
      "scan":         test_scan();
      "engines":      test_engines();
      "heads_change": test_heads_change();
      "base_change":  test_base_change();
      "sweep_status": test_sweep_status();
      "page_wait":    test_page_wait();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    void'($urandom(seed));
    restore_knobs();
    desc_valid = 1'b0;
    desc_data = '0;
    cpl_ready = 1'b0;
    tx_ready = 1'b0;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_page_list = 48'h6000_0000_0000;
    $display("run %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    // Both resets are low from the start for the minimum length. They are
    // released for a few cycles, so that the release from a random start is
    // checked too.
    wait_cycles(RESET_MIN);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_cycles(RESET_EXIT + 2);
    split_tests(test_name, tests);
    foreach (tests[n]) begin
      if (n > 0) begin
        restore_knobs();
        void'($urandom(seed));
      end
      run_test(tests[n]);
    end
    finish_run();
  end

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) begin
      limit = 400000;
    end
    wait (period_ns > 0.0);
    #(period_ns * limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    finish_run();
  end

endmodule
