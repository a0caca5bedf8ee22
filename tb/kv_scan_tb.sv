module kv_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 160;
  localparam int SHIFT_PERIOD = 14;
  localparam int PHASE_STEP = 3;
  // the first shift pulse ends count 0, after the edge that takes scan_en and 8 settle cycles
  localparam int FIRST_PULSE = 9;
  localparam int STROBE = 7;
  localparam int MAX_PERIODS = 2048;

  logic          clk;
  logic          rst_n;
  logic          lite_rst_n;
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

  kv_array dut (.*);

  // chain and phase map: phase, length and inversion of every chain
  int chain_phase [CHAINS];
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int longest;

  // bits driven into each chain and strobed out of it, by shift period
  bit sent [CHAINS][MAX_PERIODS];
  logic seen [CHAINS][MAX_PERIODS];

  longint cycle;
  int errors;

  initial begin
    clk = 1'b0;
    forever #0.37 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the map's columns are found by the names in its header line
  function automatic int column(string line, int index);
    int field = 0;
    int start = 0;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == "," || line.getc(i) == "\n") begin
        if (field == index) begin
          return line.substr(start, i - 1).atoi();
        end
        field++;
        start = i + 1;
      end
    end
    return -1;
  endfunction

  function automatic int find_column(string header, string name);
    int field = 0;
    int start = 0;
    for (int i = 0; i <= header.len(); i++) begin
      if (i == header.len() || header.getc(i) == "," || header.getc(i) == "\n") begin
        if (header.substr(start, i - 1) == name) begin
          return field;
        end
        field++;
        start = i + 1;
      end
    end
    $fatal(1, "the chain map has no column %s", name);
    return -1;
  endfunction

  task automatic read_map();
    string path;
    string line;
    string header;
    int file;
    int chain;
    int rows;
    if (!$value$plusargs("map=%s", path)) begin
      $fatal(1, "no chain map given (+map=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't read the chain map %s", path);
    end
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.getc(0) == "#") begin
        continue;
      end
      if (header == "") begin
        header = line;
        continue;
      end
      chain = column(line, find_column(header, "chain"));
      if (chain != rows) begin
        $fatal(1, "chain map %s: row %0d is chain %0d", path, rows, chain);
      end
      chain_phase[chain] = column(line, find_column(header, "engine_phase"));
      chain_length[chain] = column(line, find_column(header, "length"));
      chain_inverts[chain] = column(line, find_column(header, "inverts")) != 0;
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "chain map %s holds %0d chains", path, rows);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // the length and inversion that the strobed bits show, searched where the map's do not hold
  task automatic measure(int chain, int periods);
    for (int length = 1; length + 16 <= periods; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit match = 1'b1;
        for (int period = length - 1; period < periods && match; period++) begin
          match = seen[chain][period] === (sent[chain][period - length + 1] ^ inverts[0]);
        end
        if (match) begin
          $display("  chain %0d shows %0d flops%s", chain, length, inverts != 0 ? ", inverting" : "");
          return;
        end
      end
    end
    $display("  chain %0d matches no length", chain);
  endtask

  longint first_pulse;
  longint due;
  longint pulses [$];
  int periods;
  int failed_chains;

  always @(posedge csr_clk) begin
    pulses.push_back(cycle);
  end

  initial begin
    {axi0_arready, axi0_rvalid, axi0_rid, axi0_rdata, axi0_rresp, axi0_rlast} = '0;
    {axi1_arready, axi1_rvalid, axi1_rid, axi1_rdata, axi1_rresp, axi1_rlast} = '0;
    {desc_valid, desc_data, cpl_ready, tx_ready} = '0;
    {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready, csr_arvalid, csr_araddr, csr_rready} = '0;
    cycle = 0;
    errors = 0;
    read_map();
    periods = longest + 64;
    if (periods > MAX_PERIODS) begin
      $fatal(1, "a chain of %0d flops is longer than the bench holds", longest);
    end

    // functional mode with both resets, then test mode with the phase gates closed
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    wait_cycles(24);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    test_mode = 1'b1;
    wait_cycles(24);
    @(negedge clk);
    if (scan_out !== '0) begin
      $error("scan_out is %h while the scan enable is low", scan_out);
      errors++;
    end

    // every chain's first bit waits at its scan_in for the first pulse of its phase
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int period = 0; period < periods; period++) begin
        sent[chain][period] = 1'($urandom_range(1));
      end
      scan_in[chain] = sent[chain][0];
    end
    pulses.delete();
    scan_en = 1'b1;
    first_pulse = cycle + longint'(FIRST_PULSE);

    // phase k takes its bit at cycle 3k of the period, and the next bit follows in the cycle after;
    // every chain ends on phase 0, so all outputs are strobed at one cycle of the period
    for (int period = 0; period < periods; period++) begin
      for (int count = 0; count < SHIFT_PERIOD; count++) begin
        due = first_pulse + longint'(period * SHIFT_PERIOD) + longint'(count);
        while (cycle <= due) begin
          @(negedge clk);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (count == PHASE_STEP * chain_phase[chain] && period + 1 < periods) begin
            scan_in[chain] = sent[chain][period + 1];
          end
        end
        if (count == STROBE) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            seen[chain][period] = scan_out[chain];
          end
        end
      end
    end

    // phase 0 reaches csr_clk: one pulse a period, on the bench's count
    if (pulses.size() != periods) begin
      $error("%0d csr_clk pulses in %0d shift periods", pulses.size(), periods);
      errors++;
    end
    foreach (pulses[index]) begin
      due = first_pulse + longint'(index * SHIFT_PERIOD);
      if (pulses[index] != due) begin
        $error("csr_clk pulse %0d at cycle %0d, expected %0d", index, pulses[index], due);
        errors++;
        break;
      end
    end

    // each chain gives back its bits after as many periods as it holds flops
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int period = chain_length[chain] - 1; period < periods; period++) begin
        if (seen[chain][period] !== (sent[chain][period - chain_length[chain] + 1] ^ chain_inverts[chain])) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        $error("chain %0d (phase %0d, %0d flops): %0d of %0d bits wrong", chain, chain_phase[chain],
               chain_length[chain], wrong, periods - chain_length[chain] + 1);
        measure(chain, periods);
        failed_chains++;
        errors++;
      end
    end

    $display("shift: %0d chains of up to %0d flops, %0d periods, %0d chains failed", CHAINS, longest, periods,
             failed_chains);
    if (errors != 0) begin
      $display("SHIFT FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
