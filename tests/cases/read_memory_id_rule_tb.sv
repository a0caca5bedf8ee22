module read_memory_id_rule_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kv_model_pkg::*;
  import kv_bench_pkg::*;

  typedef struct {
    logic [5:0]  id;
    logic [47:0] addr;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [5:0]   arid = '0;
  logic [47:0]  araddr = '0;
  logic [7:0]   arlen = '0;
  logic         rvalid;
  logic [5:0]   rid;
  logic [511:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;

  beat_t expected [$];
  int    misses;

  kv_read_memory #(.PORT(0)) u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .arvalid (arvalid),
    .arready (arready),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .rvalid  (rvalid),
    .rready  (1'b1),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast)
  );

  always #0.5 clk = ~clk;

  // returned beats against the accepted order of their id
  always @(posedge clk) begin
    int index;
    cycle++;
    if (rst_n && rvalid) begin
      index = -1;
      foreach (expected[i]) begin
        if (index < 0 && expected[i].id == rid) begin
          index = i;
        end
      end
      if (index < 0) begin
        misses++;
        $display("CASE MISS: beat on id %0d, which has no open read", rid);
      end else begin
        if (rdata != read_line(expected[index].addr)) begin
          misses++;
          $display("CASE MISS: beat on id %0d is not the line at %h, the next one accepted on that id", rid,
                   expected[index].addr);
        end
        expected.delete(index);
      end
    end
  end

  // The memory accepts at every falling edge. The request is dropped a
  // quarter cycle later, not at that edge, to keep clear of its sampling.
  task automatic issue(logic [5:0] id, logic [47:0] addr, logic [7:0] len, int latency = 0);
    if (latency > 0) begin
      slow_reads[addr] = latency;
    end
    @(posedge clk);
    arvalid = 1'b1;
    arid = id;
    araddr = addr;
    arlen = len;
    for (int b = 0; b <= int'(len); b++) begin
      expected.push_back('{id, addr + 48'(64 * b)});
    end
    @(negedge clk);
    #0.25 arvalid = 1'b0;
  endtask

  task automatic drain(string label);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      misses++;
      $display("CASE MISS: %s: %0d beats still missing", label, expected.size());
    end
  endtask

  task automatic expect_failures(string label, int errors_from, int count);
    if (errors - errors_from != count) begin
      misses++;
      $display("CASE MISS: %s: %0d bench failures, expected %0d", label, errors - errors_from, count);
    end else begin
      $display("case %s: %0d bench failure(s), as expected", label, count);
    end
  endtask

  initial begin
    int errors_from;
    checks_on = 1'b0;
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // ten page-list reads of engine 0 ready in one cycle, ten of engine 1
    // held to the ready cycle of the first, and a data read beside them
    errors_from = errors;
    for (int k = 0; k < 10; k++) begin
      issue(6'h0e, 48'h1000_0000 + 48'(64 * k), 8'd0, 90 - k);
    end
    for (int k = 0; k < 10; k++) begin
      issue(6'h1e, 48'h1100_0000 + 48'(64 * k), 8'd0, k == 0 ? 80 : 20);
    end
    issue(6'h03, 48'h2000_0000, 8'd3, 30);
    drain("overlapping page-list reads");
    for (int k = 0; k < 10; k++) begin
      issue(6'h0e, 48'h1200_0000 + 48'(64 * k), 8'd0);
    end
    drain("ten page-list reads again once returned");
    expect_failures("ten open page-list reads on each of two engines", errors_from, 0);

    // second open read on a data id
    errors_from = errors;
    issue(6'h05, 48'h3000_0000, 8'd3);
    issue(6'h05, 48'h3000_0100, 8'd3);
    drain("second data read");
    expect_failures("second open read on data id 5", errors_from, 1);

    // eleventh open page-list read of one engine
    errors_from = errors;
    for (int k = 0; k < 11; k++) begin
      issue(6'h2e, 48'h1300_0000 + 48'(64 * k), 8'd0);
    end
    drain("eleven page-list reads");
    expect_failures("eleventh open page-list read of engine 2", errors_from, 1);

    // page-list read of two beats
    errors_from = errors;
    issue(6'h3e, 48'h1400_0000, 8'd1);
    drain("page-list read of two beats");
    expect_failures("page-list read with arlen 1", errors_from, 1);

    // open reads are forgotten when the core reset falls
    errors_from = errors;
    for (int k = 0; k < 10; k++) begin
      issue(6'h0e, 48'h1500_0000 + 48'(64 * k), 8'd0);
    end
    issue(6'h07, 48'h3100_0000, 8'd3);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    expected.delete();
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int k = 0; k < 10; k++) begin
      issue(6'h0e, 48'h1600_0000 + 48'(64 * k), 8'd0);
    end
    issue(6'h07, 48'h3200_0000, 8'd3);
    drain("reads after the core reset");
    expect_failures("reads reissued after the core reset", errors_from, 0);

    if (misses == 0) begin
      $display("CASE PASS");
    end else begin
      $error("CASE FAIL with %0d misses", misses);
    end
    $finish;
  end

endmodule
