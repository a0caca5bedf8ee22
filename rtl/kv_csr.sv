module kv_csr #(
  parameter int ENGINES = 8,
  parameter int HOP_STAGES = 1
) (
  input  logic                  clk_lite,
  input  logic                  lite_rst,
  input  logic                  port_clear,
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  lite_tick,

  input  logic                  csr_awvalid,
  output logic                  csr_awready,
  // the byte within a word comes from wstrb
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  csr_wvalid,
  output logic                  csr_wready,
  input  logic [31:0]           csr_wdata,
  input  logic [3:0]            csr_wstrb,
  output logic                  csr_bvalid,
  input  logic                  csr_bready,
  output logic [1:0]            csr_bresp,
  input  logic                  csr_arvalid,
  output logic                  csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  csr_rvalid,
  input  logic                  csr_rready,
  output logic [31:0]           csr_rdata,
  output logic [1:0]            csr_rresp,

  output logic                  enable,
  output logic [41:0]           pt_base,
  output logic [6:0]            num_heads,
  output logic                  invalidate,
  input  logic [ENGINES-1:0]    engine_sweep,
  input  logic [ENGINES-1:0]    engine_busy,
  input  logic [31:0]           desc_count,
  input  logic [31:0]           cpl_count,

  output logic [ENGINES-1:0]    reg_valid,
  output logic                  reg_write,
  output logic [7:0]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [ENGINES-1:0]    reg_rvalid,
  input  logic [32*ENGINES-1:0] reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B560001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int PENDING_CYCLES = 2 * HOP_STAGES + 2;
  localparam int PENDING_BITS = $clog2(PENDING_CYCLES + 1);

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [15:2] ar_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  logic [1:0]  access_state;
  logic        access_write;
  logic [ENGINE_BITS-1:0] access_engine;
  logic [5:0]  access_register;
  logic        aw_local;
  logic        aw_engine;
  logic        ar_local;
  logic        ar_engine;
  logic        write_pending;
  logic        read_pending;
  logic        write_start;
  logic        read_start;
  logic        write_local;
  logic        read_local;
  logic        write_engine;
  logic        read_engine;
  logic        engine_done;
  logic        engine_fail;

  logic [31:0] write_mask;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [47:0] pt_base_full;
  logic [25:0] pt_base_low;
  logic [15:0] pt_base_high;
  logic        invalidate_request;

  logic                   core_busy;
  logic                   core_take;
  logic [ENGINE_BITS-1:0] core_engine;
  logic                   response_held;
  logic [31:0]            response_data;
  logic [PENDING_BITS-1:0] invalidate_pending;

  // address decode
  assign aw_local = aw_addr[15:6] == '0;
  assign aw_engine = aw_addr[15:11] == 5'b00010;
  assign ar_local = ar_addr[15:6] == '0;
  assign ar_engine = ar_addr[15:11] == 5'b00010;

  // write and read channels
  assign aw_take = csr_awvalid & csr_awready;
  assign w_take = csr_wvalid & csr_wready;
  assign ar_take = csr_arvalid & csr_arready;
  assign b_done = csr_bvalid & csr_bready;
  assign r_done = csr_rvalid & csr_rready;

  assign aw_full_next = aw_full ? ~b_done : aw_take;
  assign w_full_next = w_full ? ~b_done : w_take;
  assign ar_full_next = ar_full ? ~r_done : ar_take;

  // the handshake registers also clear straight from the reset pin, ahead of the synchronizer
  always_ff @(posedge clk_lite) begin
    if (port_clear) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      csr_awready <= ~aw_full_next;
      csr_wready <= ~w_full_next;
      csr_arready <= ~ar_full_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (aw_take) begin
      aw_addr <= csr_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
    if (ar_take) begin
      ar_addr <= csr_araddr[15:2];
    end
  end

  // the write goes first when both are ready
  assign write_pending = aw_full & w_full & ~csr_bvalid;
  assign read_pending = ar_full & ~csr_rvalid;
  assign write_start = (access_state == IDLE) & write_pending;
  assign read_start = (access_state == IDLE) & ~write_pending & read_pending;
  assign write_local = write_start & ~aw_engine;
  assign read_local = read_start & ~ar_engine;
  assign write_engine = write_start & aw_engine;
  assign read_engine = read_start & ar_engine;

  // an engine access fails while the core is in reset or when the reset hits it
  assign engine_fail = (access_state != IDLE) & core_rst;
  assign engine_done = (access_state == WAIT) & response_held & ~core_rst;

  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      access_state <= IDLE;
      access_write <= 1'b0;
    end else begin
      // a write without strobes changes no engine register, so it is not forwarded
      if (write_engine && (w_strb != '0)) begin
        access_state <= REQUEST;
        access_write <= 1'b1;
      end else if (read_engine) begin
        access_state <= REQUEST;
        access_write <= 1'b0;
      end else if (engine_fail || engine_done) begin
        access_state <= IDLE;
      end else if ((access_state == REQUEST) && !core_busy) begin
        access_state <= WAIT;
      end
    end
  end

  assign access_engine = access_write ? aw_addr[8 +: ENGINE_BITS] : ar_addr[8 +: ENGINE_BITS];
  assign access_register = access_write ? aw_addr[7:2] : ar_addr[7:2];

  // responses
  always_ff @(posedge clk_lite) begin
    if (port_clear) begin
      csr_bvalid <= 1'b0;
      csr_bresp <= OKAY;
      csr_rvalid <= 1'b0;
      csr_rresp <= OKAY;
      csr_rdata <= '0;
    end else begin
      if (write_local) begin
        csr_bvalid <= 1'b1;
        csr_bresp <= OKAY;
      end else if (write_engine && (w_strb == '0)) begin
        csr_bvalid <= 1'b1;
        csr_bresp <= core_rst ? SLVERR : OKAY;
      end else if (access_write && (engine_fail || engine_done)) begin
        csr_bvalid <= 1'b1;
        csr_bresp <= engine_fail ? SLVERR : OKAY;
      end else if (b_done) begin
        csr_bvalid <= 1'b0;
      end

      if (read_local) begin
        csr_rvalid <= 1'b1;
        csr_rresp <= OKAY;
        csr_rdata <= read_value;
      end else if (!access_write && (engine_fail || engine_done)) begin
        csr_rvalid <= 1'b1;
        csr_rresp <= engine_fail ? SLVERR : OKAY;
        csr_rdata <= engine_fail ? '0 : response_data;
      end else if (r_done) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  // local registers
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{w_strb[i]}};
    end
  end

  assign pt_base_full = {pt_base, 6'b0};

  assign pt_base_low = (pt_base[25:0] & ~write_mask[31:6]) | (w_data[31:6] & write_mask[31:6]);
  assign pt_base_high = (pt_base[41:26] & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);

  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      enable <= 1'b0;
      pt_base <= '0;
      num_heads <= 7'd1;
      invalidate_request <= 1'b0;
    end else begin
      invalidate_request <= 1'b0;
      if (write_local && aw_local) begin
        case (aw_addr[5:2])
          4'h1: begin
            if (w_strb[0]) begin
              enable <= w_data[0];
            end
          end
          4'h3: begin
            invalidate_request <= w_strb[0] & w_data[0];
          end
          4'h4: begin
            pt_base[25:0] <= pt_base_low;
          end
          4'h5: begin
            pt_base[41:26] <= pt_base_high;
          end
          4'h6: begin
            if (w_strb[0]) begin
              num_heads <= w_data[6:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // the counters and status come from the core domain on synchronous paths
  always_comb begin
    status = '0;
    status[0] = (invalidate_pending != '0) | (|engine_sweep);
    status[15:8] = engine_busy;
    status[16] = core_rst;
  end

  always_comb begin
    read_value = '0;
    if (ar_local) begin
      case (ar_addr[5:2])
        4'h0: read_value = ID_VALUE;
        4'h1: read_value = {31'b0, enable};
        4'h2: read_value = status;
        4'h4: read_value = pt_base_full[31:0];
        4'h5: read_value = {16'b0, pt_base_full[47:32]};
        4'h6: read_value = {25'b0, num_heads};
        4'h7: read_value = desc_count;
        4'h8: read_value = cpl_count;
        default: read_value = '0;
      endcase
    end
  end

  // core side of the register bus, taking a request only at a clk_lite edge
  assign core_take = (access_state == REQUEST) & lite_tick & ~core_busy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_busy <= 1'b0;
      reg_valid <= '0;
      response_held <= 1'b0;
      invalidate <= 1'b0;
      invalidate_pending <= '0;
    end else begin
      reg_valid <= '0;
      if (core_take) begin
        core_busy <= 1'b1;
        reg_valid[access_engine] <= 1'b1;
      end else if (core_busy && reg_rvalid[core_engine]) begin
        core_busy <= 1'b0;
      end

      // held until a clk_lite edge has taken it
      if (core_busy && reg_rvalid[core_engine]) begin
        response_held <= 1'b1;
      end else if (lite_tick) begin
        response_held <= 1'b0;
      end

      // pending until engine_sweep shows each engine's state from the pulse's arrival on: the hop down,
      // the engine's edge register, its sweep flag and the hop up
      invalidate <= invalidate_request & lite_tick;
      if (invalidate_request && lite_tick) begin
        invalidate_pending <= PENDING_BITS'(PENDING_CYCLES);
      end else if (invalidate_pending != '0) begin
        invalidate_pending <= invalidate_pending - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_take) begin
      core_engine <= access_engine;
      reg_write <= access_write;
      reg_addr <= {access_register, 2'b00};
      reg_wdata <= w_data;
    end
    if (core_busy && reg_rvalid[core_engine]) begin
      response_data <= reg_rdata[32*core_engine +: 32];
    end
  end

endmodule
