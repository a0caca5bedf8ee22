module kv_round_robin #(
  parameter int WIDTH = 8,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] last,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;

  // requests after the last grant win
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = i > int'(last);
    end
  end

  assign masked = request & above;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = request & (~request + 1'b1);
  assign grant = (|masked) ? first_masked : first_any;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
  end

endmodule
