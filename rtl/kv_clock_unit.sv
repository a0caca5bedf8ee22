module kv_clock_unit (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       lite_rst_n,
  input  logic       lite_rst,
  output logic [3:0] clk_phase,
  output logic       clk_lite,
  output logic       lite_tick,
  output logic       test_mode_sync,
  output logic       shift_enable
);

  localparam logic [2:0] HOLD = 3'd0;
  localparam logic [2:0] SETTLE_SHIFT = 3'd1;
  localparam logic [2:0] SHIFT = 3'd2;
  localparam logic [2:0] SETTLE_CAPTURE = 3'd3;
  localparam logic [2:0] CAPTURE = 3'd4;

  localparam logic [3:0] PERIOD_END = 4'd13;
  localparam logic [3:0] SETTLE_END = 4'd7;
  localparam logic [3:0] CAPTURE_END = 4'd1;

  logic       scan_en_sync;
  logic [2:0] state;
  logic [2:0] state_next;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] phase_open;
  logic [3:0] phase_open_next;
  logic       lite_open;
  logic       scan_enable;
  logic [3:0] phase_enable;
  logic       lite_enable;

  // every sequencer register acts on one synchronized copy of the pin, since their clocks stand apart
  kv_sync u_scan_en_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (scan_en),
    .sync_out (scan_en_sync)
  );

  // sequencer
  always_comb begin
    state_next = state;
    count_next = count + 4'd1;
    case (state)
      HOLD: begin
        count_next = '0;
        if (scan_en_sync) begin
          state_next = SETTLE_SHIFT;
        end
      end
      SETTLE_SHIFT: begin
        if (count == SETTLE_END) begin
          state_next = SHIFT;
          count_next = '0;
        end
      end
      SHIFT: begin
        if (count == PERIOD_END) begin
          count_next = '0;
          if (!scan_en_sync) begin
            state_next = SETTLE_CAPTURE;
          end
        end
      end
      SETTLE_CAPTURE: begin
        if (count == SETTLE_END) begin
          state_next = CAPTURE;
          count_next = '0;
        end
      end
      CAPTURE: begin
        if (count == CAPTURE_END) begin
          state_next = HOLD;
          count_next = '0;
        end
      end
      default: begin
        state_next = HOLD;
        count_next = '0;
      end
    endcase
  end

  // phase k passes the edge that ends count 3k
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      phase_open_next[k] = (state_next == CAPTURE) || ((state_next == SHIFT) && (count_next == 4'(3 * k)));
    end
  end

  // these registers make the shift clocks, so they stay out of scan
  always_ff @(posedge clk) begin
    test_mode_sync <= test_mode;
    if (!test_mode_sync) begin
      state <= HOLD;
      count <= '0;
      phase_open <= 4'b1111;
      scan_enable <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      phase_open <= phase_open_next;
      scan_enable <= (state_next == SETTLE_SHIFT) || (state_next == SHIFT);
    end
  end

  // With test_mode low the pin itself opens the phase gates and blocks the scan enable, because these
  // registers start in any state and take two edges to settle. The pin stays fixed within a mode.
  assign phase_enable = phase_open | {4{~test_mode}};
  assign shift_enable = scan_enable & test_mode;

  // divider, open every cycle while the lite reset is asserted. The pin opens the gate at once, so the
  // lite registers see the first edge of a reset before the synchronizer has passed it.
  always_ff @(posedge clk) begin
    lite_open <= lite_rst | ~lite_open;
  end

  assign lite_enable = lite_open | ~lite_rst_n;

  assign lite_tick = lite_open;

  // phase gates
  kv_clock_gate u_gate_ph0 (
    .clk         (clk),
    .enable      (phase_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_phase[0])
  );

  kv_clock_gate u_gate_ph1 (
    .clk         (clk),
    .enable      (phase_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_phase[1])
  );

  kv_clock_gate u_gate_ph2 (
    .clk         (clk),
    .enable      (phase_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_phase[2])
  );

  kv_clock_gate u_gate_ph3 (
    .clk         (clk),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_phase[3])
  );

  // lite gate behind phase 0, held open in shift
  kv_clock_gate u_gate_lite (
    .clk         (clk_phase[0]),
    .enable      (lite_enable),
    .test_enable (shift_enable),
    .gated_clk   (clk_lite)
  );

endmodule
