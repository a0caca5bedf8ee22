module kv_return_tracker #(
  parameter int CONTEXTS = 5,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    r_valid,
  input  logic [3:0]              r_id,
  input  logic [511:0]            r_data,
  input  logic [1:0]              r_resp,
  input  logic                    r_last,
  output logic                    r_credit,

  input  logic                    iss_valid,
  input  logic [3:0]              iss_id,
  input  logic [6:0]              iss_slot,
  input  logic [CONTEXT_BITS-1:0] iss_ctx,
  output logic                    id_free_valid,
  output logic [3:0]              id_free_id,

  output logic                    walk_rvalid,
  output logic [511:0]            walk_rdata,
  output logic [1:0]              walk_rresp,
  output logic                    list_rvalid,
  output logic [511:0]            list_rdata,
  output logic [1:0]              list_rresp,

  output logic                    write_valid,
  output logic [7:0]              write_row,
  output logic [255:0]            write_data,
  input  logic                    read_valid,

  output logic                    read_error_beat,
  output logic [CONTEXT_BITS-1:0] read_error_ctx
);

  localparam int DATA_IDS = 14;
  localparam int RETURN_DEPTH = 8;

  logic [6:0]              id_slot [DATA_IDS];
  logic [1:0]              id_count [DATA_IDS];
  logic [CONTEXT_BITS-1:0] id_ctx [DATA_IDS];

  logic                    data_beat;
  logic [6:0]              beat_slot;
  logic [CONTEXT_BITS-1:0] beat_ctx;

  logic [511:0]            entry_data [RETURN_DEPTH];
  logic [6:0]              entry_slot [RETURN_DEPTH];
  logic [RETURN_DEPTH-1:0] entry_clk;
  logic [3:0]              push_pointer;
  logic [3:0]              pop_pointer;
  logic                    fifo_empty;
  logic                    second_half;
  logic                    write_taken;
  logic                    write_free;
  logic                    take_half;
  logic                    pop;
  logic                    write_clk;

  logic [3:0]              credit_pending;
  logic [3:0]              credit_total;
  logic                    bypass_beat;

  // beat decode in cycle 0
  assign data_beat = r_valid & ~(r_id[3] & r_id[2] & r_id[1]);
  assign walk_rvalid = r_valid & (r_id == 4'd15);
  assign list_rvalid = r_valid & (r_id == 4'd14);
  assign walk_rdata = r_data;
  assign walk_rresp = r_resp;
  assign list_rdata = r_data;
  assign list_rresp = r_resp;
  assign bypass_beat = walk_rvalid | list_rvalid;

  always_comb begin
    beat_slot = '0;
    beat_ctx = '0;
    for (int i = 0; i < DATA_IDS; i++) begin
      if (r_id == 4'(i)) begin
        beat_slot = id_slot[i] + 7'(id_count[i]);
        beat_ctx = id_ctx[i];
      end
    end
  end

  // id table
  always_ff @(posedge clk) begin
    for (int i = 0; i < DATA_IDS; i++) begin
      if (rst) begin
        id_slot[i] <= '0;
        id_count[i] <= '0;
        id_ctx[i] <= '0;
      end else if (iss_valid && iss_id == 4'(i)) begin
        id_slot[i] <= iss_slot;
        id_count[i] <= '0;
        id_ctx[i] <= iss_ctx;
      end else if (data_beat && r_id == 4'(i)) begin
        id_count[i] <= id_count[i] + 2'd1;
      end
    end
  end

  // return fifo entries
  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_entry
    logic         entry_load;
    logic [511:0] data;
    logic [6:0]   slot;

    assign entry_load = rst | (data_beat & (push_pointer[2:0] == 3'(e)));

    kv_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (rst) begin
        data <= '0;
        slot <= '0;
      end else begin
        data <= r_data;
        slot <= beat_slot;
      end
    end

    assign entry_data[e] = data;
    assign entry_slot[e] = slot;
  end

  // fifo pointers
  // a write that meets a drain read stays in the write register for one
  // more cycle, because the read owns the sram in that cycle
  assign fifo_empty = (push_pointer == pop_pointer);
  assign write_taken = write_valid & ~read_valid;
  assign write_free = ~write_valid | ~read_valid;
  assign take_half = write_free & ~fifo_empty;
  assign pop = take_half & second_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
      pop_pointer <= '0;
      second_half <= 1'b0;
    end else begin
      if (data_beat) begin
        push_pointer <= push_pointer + 4'd1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 4'd1;
      end
      if (take_half) begin
        second_half <= ~second_half;
      end
    end
  end

  // six-cycle bound: a beat that finds the fifo empty has its second half
  // written within six cycles of the boundary register
  assert property (@(posedge clk) disable iff (rst) $past(data_beat & fifo_empty, 6) |-> ((write_taken & write_row[0]) | $past(write_taken & write_row[0], 1) | $past(write_taken & write_row[0], 2) | $past(write_taken & write_row[0], 3) | $past(write_taken & write_row[0], 4) | $past(write_taken & write_row[0], 5)));

  // staging write register
  kv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | take_half),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_row <= '0;
      write_data <= '0;
    end else begin
      write_row <= {entry_slot[pop_pointer[2:0]], second_half};
      if (second_half) begin
        write_data <= entry_data[pop_pointer[2:0]][511:256];
      end else begin
        write_data <= entry_data[pop_pointer[2:0]][255:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_half | (write_valid & read_valid);
    end
  end

  // return credits
  // an entry leaving and a walk or list beat can fall in one cycle, so credits queue
  assign credit_total = credit_pending + 4'(pop) + 4'(bypass_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= '0;
      r_credit <= 1'b0;
    end else begin
      r_credit <= (credit_total != 4'd0);
      if (credit_total != 4'd0) begin
        credit_pending <= credit_total - 4'd1;
      end else begin
        credit_pending <= '0;
      end
    end
  end

  // id release and read errors
  always_ff @(posedge clk) begin
    if (rst) begin
      id_free_valid <= 1'b0;
      id_free_id <= '0;
      read_error_beat <= 1'b0;
      read_error_ctx <= '0;
    end else begin
      id_free_valid <= data_beat & r_last;
      id_free_id <= r_id;
      read_error_beat <= data_beat & (r_resp != 2'b00);
      read_error_ctx <= beat_ctx;
    end
  end

endmodule
