module kv_engine_regs #(
  parameter int CONTEXTS = 5
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  // a write clears a counter whatever its data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                reg_rvalid,
  output logic [31:0]         reg_rdata,

  input  logic [CONTEXTS-1:0] context_active,
  input  logic                sweep_busy,

  input  logic                desc_done,
  input  logic                beat_sent,
  input  logic                ptc_hit,
  input  logic                ptc_miss,
  input  logic                page_fault,
  input  logic                read_error
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       low_full;
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0]       clear;
  logic [31:0]               status;

  // DESC_DONE at 0x04 up to READ_ERRORS at 0x18, events registered first
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {read_error, page_fault, ptc_miss, ptc_hit, beat_sent, desc_done};
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = reg_valid && reg_write && (reg_addr == 8'(4 * (index + 1)));
    end
  end

  // counters in two halves; low_full carries into the upper half without a 32-bit chain
  always_ff @(posedge clk) begin
    if (rst) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear[index]) begin
          count_low[index] <= {15'd0, event_pulse[index]};
          count_high[index] <= 16'd0;
          low_full[index] <= 1'b0;
        end else if (event_pulse[index]) begin
          count_low[index] <= count_low[index] + 16'd1;
          count_high[index] <= count_high[index] + {15'd0, low_full[index]};
          low_full[index] <= (count_low[index] == 16'hFFFE);
        end
      end
    end
  end

  always_comb begin
    status = 32'd0;
    status[CONTEXTS-1:0] = context_active;
    status[8] = sweep_busy;
  end

  // register read, answered the cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_rvalid <= reg_valid;
      reg_rdata <= 32'd0;
      if (reg_valid && !reg_write) begin
        case (reg_addr)
          8'h00: reg_rdata <= status;
          8'h04: reg_rdata <= {count_high[0], count_low[0]};
          8'h08: reg_rdata <= {count_high[1], count_low[1]};
          8'h0C: reg_rdata <= {count_high[2], count_low[2]};
          8'h10: reg_rdata <= {count_high[3], count_low[3]};
          8'h14: reg_rdata <= {count_high[4], count_low[4]};
          8'h18: reg_rdata <= {count_high[5], count_low[5]};
          8'h1C: reg_rdata <= 32'(CONTEXTS);
          default: reg_rdata <= 32'd0;
        endcase
      end
    end
  end

endmodule
