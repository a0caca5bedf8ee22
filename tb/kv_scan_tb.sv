module kv_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 160;
  localparam int SHIFT_PERIOD = 14;
  localparam int PHASE_STEP = 3;
  // the first shift pulse ends count 0, after the edge that takes scan_en, its two synchronizer stages
  // and 8 settle cycles
  localparam int FIRST_PULSE = 11;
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

  // bits driven into each chain and strobed out of it, by pass and shift period
  bit sent [2][CHAINS][MAX_PERIODS];
  logic seen [2][CHAINS][MAX_PERIODS];
  logic seen_before [2][CHAINS];

  // flops whose value after the two capture pulses is known, by chain position
  int observed_chain [$];
  int observed_position [$];
  bit observed_parity [$];
  bit observed_loaded [$];
  bit observed_captured [$];
  string observed_name [$];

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
  task automatic measure(int pass, int chain, int periods);
    for (int length = 1; length + 16 <= periods; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit match = 1'b1;
        for (int period = length - 1; period < periods && match; period++) begin
          match = seen[pass][chain][period] === (sent[pass][chain][period - length + 1] ^ inverts[0]);
        end
        if (match) begin
          $display("  chain %0d shows %0d flops%s", chain, length, inverts != 0 ? ", inverting" : "");
          return;
        end
      end
    end
    $display("  chain %0d matches no length", chain);
  endtask

  task automatic read_observed();
    string path;
    string name;
    int file;
    int chain;
    int position;
    int parity;
    int loaded;
    int captured;
    if (!$value$plusargs("observe=%s", path)) begin
      $fatal(1, "no list of observed flops given (+observe=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't read the observed flops %s", path);
    end
    while ($fscanf(file, "%d %d %d %d %d %s", chain, position, parity, loaded, captured, name) == 6) begin
      if (position > chain_length[chain]) begin
        $fatal(1, "%s at position %0d lies beyond the end of chain %0d", name, position, chain);
      end
      observed_chain.push_back(chain);
      observed_position.push_back(position);
      observed_parity.push_back(parity != 0);
      observed_loaded.push_back(loaded != 0);
      observed_captured.push_back(captured != 0);
      observed_name.push_back(name);
    end
    $fclose(file);
    if (observed_chain.size() == 0) begin
      $fatal(1, "no observed flops in %s", path);
    end
  endtask

  longint first_pulse;
  longint due;
  longint pulses [$];
  longint expected_pulses [$];
  int capture_pulse = -1;
  int periods;
  int extra;
  realtime chains_full;
  int failed_chains;
  string test;

  always @(posedge csr_clk) begin
    pulses.push_back(cycle);
  end

  // from scan_en rising to the end of the pass: phase k takes its bit at cycle 3k of the period, and the
  // next bit follows in the cycle after; every chain ends on phase 0, so all outputs are strobed at one
  // cycle of the period
  task automatic shift_pass(int pass);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[pass][chain][0];
    end
    // each chain's last flop shows on scan_out before the first pulse
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen_before[pass][chain] = scan_out[chain];
    end
    scan_en = 1'b1;
    first_pulse = cycle + longint'(FIRST_PULSE);
    for (int period = 0; period < periods; period++) begin
      expected_pulses.push_back(first_pulse + longint'(period * SHIFT_PERIOD));
      for (int count = 0; count < SHIFT_PERIOD; count++) begin
        due = first_pulse + longint'(period * SHIFT_PERIOD) + longint'(count);
        while (cycle <= due) begin
          @(negedge clk);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (count == PHASE_STEP * chain_phase[chain] && period + 1 < periods) begin
            scan_in[chain] = sent[pass][chain][period + 1];
          end
        end
        if (count == STROBE) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            seen[pass][chain][period] = scan_out[chain];
          end
          if (pass == 0 && period + 1 == longest) begin
            chains_full = $realtime;
          end
          // sampled low at count 8, before count 11, so the pass ends with this period
          if (period + 1 == periods) begin
            scan_en = 1'b0;
          end
        end
      end
    end
  endtask

  // each chain gives back its bits after as many periods as it holds flops
  task automatic check_flush(int pass);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int period = chain_length[chain] - 1; period < periods; period++) begin
        if (seen[pass][chain][period] !== (sent[pass][chain][period - chain_length[chain] + 1] ^ chain_inverts[chain])) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        $error("pass %0d, chain %0d (phase %0d, %0d flops): %0d of %0d bits wrong", pass, chain, chain_phase[chain],
               chain_length[chain], wrong, periods - chain_length[chain] + 1);
        measure(pass, chain, periods);
        failed_chains++;
        errors++;
      end
    end
  endtask

  task automatic check_no_output(string when);
    @(negedge clk);
    if (scan_out !== '0) begin
      $error("scan_out is %h %s, with the scan enable low", scan_out, when);
      errors++;
    end
  endtask

  initial begin
    {axi0_arready, axi0_rvalid, axi0_rid, axi0_rdata, axi0_rresp, axi0_rlast} = '0;
    {axi1_arready, axi1_rvalid, axi1_rid, axi1_rdata, axi1_rresp, axi1_rlast} = '0;
    {desc_valid, desc_data, cpl_ready, tx_ready} = '0;
    {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready, csr_arvalid, csr_araddr, csr_rready} = '0;
    cycle = 0;
    errors = 0;
    failed_chains = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "flush";
    end
    read_map();
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 64;
    end
    periods = longest + extra;
    if (periods > MAX_PERIODS) begin
      $fatal(1, "a chain of %0d flops is longer than the bench holds", longest);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int period = 0; period < periods; period++) begin
          sent[pass][chain][period] = 1'($urandom_range(1));
        end
      end
    end

    // the bit sent in period (periods - position) of the first pass is what an observed flop holds at its
    // end, after the inversions before that flop
    if (test == "capture") begin
      read_observed();
      foreach (observed_chain[index]) begin
        sent[0][observed_chain[index]][periods - observed_position[index]] =
          observed_loaded[index] ^ observed_parity[index];
      end
    end else if (test != "flush") begin
      $fatal(1, "unknown test %s", test);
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
    check_no_output("in test mode before shifting");
    pulses.delete();

    shift_pass(0);
    check_flush(0);

    // after the last period and 8 settle cycles every phase passes two pulses, and the gates stay closed
    // until scan_en rises again; the second pass unloads the captured bits while it loads new ones
    if (test == "capture") begin
      // csr_clk shows the capture pulse on which the divider is open, the first or the second
      due = first_pulse + longint'(periods * SHIFT_PERIOD + 8);
      expected_pulses.push_back(due);
      capture_pulse = expected_pulses.size() - 1;
      wait_cycles(40);
      check_no_output("after capture");
      shift_pass(1);
      check_flush(1);

      // the captured bit of the flop at position m is strobed in period length - m - 1, the last flop's
      // before the first pulse
      foreach (observed_chain[index]) begin
        int chain;
        int period;
        logic expected;
        logic strobed;
        chain = observed_chain[index];
        period = chain_length[chain] - observed_position[index] - 1;
        strobed = period < 0 ? seen_before[1][chain] : seen[1][chain][period];
        expected = observed_captured[index] ^ observed_parity[index] ^ chain_inverts[chain];
        if (strobed !== expected) begin
          $error("%s (chain %0d, flop %0d) captured %b, expected %b", observed_name[index], chain,
                 observed_position[index], strobed ^ observed_parity[index] ^ chain_inverts[chain],
                 observed_captured[index]);
          errors++;
        end
      end
      $display("capture: %0d observed flops checked after two capture pulses", observed_chain.size());
    end
    wait_cycles(1);

    // phase 0 reaches csr_clk: one pulse a shift period, and one in capture, on the bench's count
    if (pulses.size() != expected_pulses.size()) begin
      $error("%0d csr_clk pulses, expected %0d", pulses.size(), expected_pulses.size());
      errors++;
    end
    foreach (expected_pulses[index]) begin
      if (index >= pulses.size() || (pulses[index] != expected_pulses[index] &&
          !(index == capture_pulse && pulses[index] == expected_pulses[index] + 1))) begin
        $error("csr_clk pulse %0d at cycle %0d, expected %0d", index, index < pulses.size() ? pulses[index] : -1,
               expected_pulses[index]);
        errors++;
        break;
      end
    end

    $display("%s: %0d chains of up to %0d flops, %0d periods a pass, %0d chains failed", test, CHAINS, longest,
             periods, failed_chains);
    // from here on every flop holds pattern bits, which is where shift activity is counted from
    $display("FIGURE chains_full_ps %0d", longint'(chains_full * 1000.0));
    if (errors != 0) begin
      $display("SHIFT FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
