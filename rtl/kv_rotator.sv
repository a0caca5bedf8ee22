module kv_rotator (
  input  logic [127:0] data,
  input  logic [2:0]   offset,
  input  logic [111:0] carry_in,
  output logic [127:0] beat,
  output logic [111:0] carry_out
);

  logic [15:0] element [8];
  logic [15:0] rotated [8];

  for (genvar i = 0; i < 8; i++) begin : g_element
    assign element[i] = data[16*i +: 16];
  end

  // element i moves to i + offset, the top ones wrap to the bottom
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = element[3'(i) - offset];
    end
  end

  // the bottom offset elements come from the carry
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (3'(i) < offset) begin
        beat[16*i +: 16] = carry_in[16*i +: 16];
      end else begin
        beat[16*i +: 16] = rotated[i];
      end
      carry_out[16*i +: 16] = rotated[i];
    end
    beat[127:112] = rotated[7];
  end

endmodule
