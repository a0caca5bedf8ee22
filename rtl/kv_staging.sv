module kv_staging (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data,

  output logic [127:0] slot_complete
);

  logic       write_enable;
  logic       read_enable;
  logic       sram_enable;
  logic [7:0] sram_addr;

  // a read takes the srams, a write goes in any other cycle
  assign read_enable = read_valid;
  assign write_enable = write_valid & ~read_valid;
  assign sram_enable = write_enable | read_enable;
  assign sram_addr = read_valid ? read_row : write_row;

  kv_sram_256x64 u_sram_0 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_enable),
    .addr   (sram_addr),
    .wdata  (write_data[63:0]),
    .rdata  (read_data[63:0])
  );

  kv_sram_256x64 u_sram_1 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_enable),
    .addr   (sram_addr),
    .wdata  (write_data[127:64]),
    .rdata  (read_data[127:64])
  );

  kv_sram_256x64 u_sram_2 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_enable),
    .addr   (sram_addr),
    .wdata  (write_data[191:128]),
    .rdata  (read_data[191:128])
  );

  kv_sram_256x64 u_sram_3 (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_enable),
    .addr   (sram_addr),
    .wdata  (write_data[255:192]),
    .rdata  (read_data[255:192])
  );

  // slot complete bits
  // set by the write of a slot's second row, cleared by the read of it
  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (rst) begin
        slot_complete[s] <= 1'b0;
      end else if (write_enable && write_row[0] && write_row[7:1] == 7'(s)) begin
        slot_complete[s] <= 1'b1;
      end else if (read_enable && read_row[0] && read_row[7:1] == 7'(s)) begin
        slot_complete[s] <= 1'b0;
      end
    end
  end

endmodule
