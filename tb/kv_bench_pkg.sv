package kv_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import kv_model_pkg::*;

  // run state
  longint cycle;
  int     errors;
  bit     checks_on = 1'b1;
  int     core_epoch;

  // memory knobs
  int latency_min = 64;
  int latency_max = 160;
  int long_latency_pct = 0;
  int long_latency = 300;
  int rvalid_gap_pct = 0;
  int arready_pct = 100;
  int arready_period = 0;
  int slow_reads [logic [47:0]];
  int beat_gaps [logic [47:0]];

  // read arbiter order at each port, judged while rotation_check is set
  bit rotation_check;
  int rotation_grants [2];
  int rotation_last [2];

  // register mirror
  logic [47:0] pt_base_reg = '0;
  logic [6:0]  num_heads_reg = 7'd1;

  // counters
  longint beats_checked;
  longint completions_checked;
  longint data_reads;
  longint walk_reads;
  longint page_list_reads;
  longint read_beats;
  longint descriptors_accepted;
  longint idle_checks;
  longint walks_of_engine [8];
  longint data_reads_of_engine [8];
  int     walks_in_flight [8];
  longint data_reads_during_walk [8];
  longint lane_beats [8];
  longint faulted_tiles;
  longint error_data_beats;
  longint port_beats [2];
  longint port_stalls [2];
  int     lane_order_depth;

  // read latency from AR acceptance to the first beat offered, by kind;
  // separate queues, since the simulator drops pushes into an array of queues
  longint data_latency [$];
  longint list_latency [$];
  longint walk_latency [$];
  longint data_wait [$];
  longint list_wait [$];
  longint walk_wait [$];
  bit     track_lines;
  longint line_taken [logic [47:0]];

  // stream position of each source line, and the next one due on each engine
  longint line_rank [logic [47:0]];
  longint rank_next [8];

  // data reads that another value of NUM_HEADS may place elsewhere, counted against the address the model
  // expects, and the order of every data read while the trace is on
  logic [47:0] burst_alias [logic [47:0]];
  bit          trace_data_reads;
  logic [47:0] data_read_trace [$];

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, what);
    end
  endfunction

  class descriptor_record;
    transfer_model model;
    logic [127:0]  data;
    int            number;
    int            tag;
    longint        accept_cycle;
    int            engine;
    longint        next_beat;
    longint        last_cycle;
    longint        next_page_line;
    bit            seen_valid;

    function new(logic [127:0] descriptor, int serial, int tag_value);
      data = descriptor;
      model = new(descriptor, pt_base_reg, num_heads_reg);
      number = serial;
      tag = tag_value;
      accept_cycle = cycle;
      engine = -1;
      next_beat = 0;
      last_cycle = -1;
      next_page_line = 0;
      seen_valid = 1'b0;
    endfunction
  endclass

  // scoreboard
  descriptor_record by_tag [256];
  descriptor_record outstanding [$];
  descriptor_record next_address [logic [43:0]][$];
  descriptor_record page_line_owner [logic [47:0]];
  descriptor_record lane_order [8][$];
  int unsigned      burst_budget [logic [47:0]];
  int unsigned      walk_lines [logic [47:0]];
  int               tag_counter;
  int               serial_counter;
  descriptor_record checked_record;
  longint           checked_beat;

  // A second page table that a walk may read while PT_BASE changes. A walk on its line moves the
  // descriptor to that table's frames.
  bit               second_table_on;
  logic [47:0]      second_table_base;
  descriptor_record second_table_owner [logic [47:0]];
  longint           second_table_walks;

  function automatic string describe(descriptor_record record);
    return $sformatf("descriptor %0d (tag %0d seq %h tiles %0d beats %0d engine %0d)", record.number,
                     record.tag, record.model.desc.seq, record.model.tiles, record.model.beats, record.engine);
  endfunction

  function automatic void expect_address(descriptor_record record);
    if (record.next_beat < record.model.beats) begin
      next_address[record.model.beat_address(record.next_beat)].push_back(record);
    end
  endfunction

  function automatic void forget_address(descriptor_record record, logic [43:0] addr);
    for (int i = 0; i < next_address[addr].size(); i++) begin
      if (next_address[addr][i] == record) begin
        next_address[addr].delete(i);
        break;
      end
    end
    if (next_address[addr].size() == 0) begin
      next_address.delete(addr);
    end
  endfunction

  // descriptor accepted at the next edge
  function automatic descriptor_record accept_descriptor(logic [127:0] data);
    descriptor_record record;
    logic [47:0] walk_seen [logic [47:0]];
    record = new(data, serial_counter, tag_counter);
    serial_counter++;
    descriptors_accepted++;
    if (by_tag[tag_counter] != null) begin
      fail($sformatf("tag %0d reused while %s is outstanding", tag_counter, describe(by_tag[tag_counter])));
    end
    by_tag[tag_counter] = record;
    tag_counter = (tag_counter + 1) % 256;
    outstanding.push_back(record);
    expect_address(record);
    for (longint m = 0; m < record.model.page_lines; m++) begin
      page_line_owner[record.model.page_line_address(m)] = record;
    end
    for (longint tile = 0; tile < record.model.tiles; tile++) begin
      walk_seen[record.model.tile_walk_line[tile]] = '0;
      if (!record.model.tile_fault[tile]) begin
        for (int token = 0; token < TOKENS; token++) begin
          burst_budget[record.model.burst_address(tile, token)]++;
        end
      end
    end
    foreach (walk_seen[line]) begin
      walk_lines[line]++;
    end
    if (second_table_on) begin
      for (longint tile = 0; tile < record.model.tiles; tile++) begin
        second_table_owner[second_table_line(record, tile)] = record;
      end
    end
    return record;
  endfunction

  function automatic logic [47:0] second_table_line(descriptor_record record, longint tile);
    int layer;
    int head;
    int block;
    logic [47:0] entry_addr;
    record.model.tile_position(tile, layer, head, block);
    entry_addr = entry_address(second_table_base, page_table_key(record.model.desc.seq, layer, block));
    return {entry_addr[47:6], 6'd0};
  endfunction

  // the walk read the second table, so the tiles take its frames and their bursts move with them
  function automatic void use_second_table(descriptor_record record);
    logic [47:0] burst;
    for (longint tile = 0; tile < record.model.tiles; tile++) begin
      if (!record.model.tile_fault[tile]) begin
        for (int token = 0; token < TOKENS; token++) begin
          burst = record.model.burst_address(tile, token);
          if (burst_budget.exists(burst) && burst_budget[burst] > 0) begin
            burst_budget[burst]--;
            if (burst_budget[burst] == 0) begin
              burst_budget.delete(burst);
            end
          end
        end
      end
    end
    record.model = new(record.data, second_table_base, 7'(record.model.num_heads));
    for (longint tile = 0; tile < record.model.tiles; tile++) begin
      if (!record.model.tile_fault[tile]) begin
        for (int token = 0; token < TOKENS; token++) begin
          burst_budget[record.model.burst_address(tile, token)]++;
        end
      end
    end
  endfunction

  function automatic void release_descriptor(descriptor_record record);
    logic [47:0] walk_seen [logic [47:0]];
    for (longint tile = 0; tile < record.model.tiles; tile++) begin
      walk_seen[record.model.tile_walk_line[tile]] = '0;
    end
    foreach (walk_seen[line]) begin
      if (walk_lines.exists(line)) begin
        walk_lines[line]--;
        if (walk_lines[line] == 0) begin
          walk_lines.delete(line);
        end
      end
    end
    for (longint m = 0; m < record.model.page_lines; m++) begin
      page_line_owner.delete(record.model.page_line_address(m));
    end
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i] == record) begin
        outstanding.delete(i);
        break;
      end
    end
    by_tag[record.tag] = null;
  endfunction

  // core reset took effect: the array forgets every descriptor
  function automatic void core_reset();
    foreach (by_tag[i]) begin
      by_tag[i] = null;
    end
    outstanding.delete();
    next_address.delete();
    page_line_owner.delete();
    for (int e = 0; e < 8; e++) begin
      lane_order[e].delete();
      walks_in_flight[e] = 0;
    end
    burst_budget.delete();
    walk_lines.delete();
    second_table_owner.delete();
    tag_counter = 0;
    core_epoch++;
  endfunction

  // transmit beat on one lane
  function automatic void check_beat(int lane, logic [127:0] data, logic [43:0] addr, bit last);
    descriptor_record record;
    logic [127:0] expected;
    longint k;
    string candidates;
    if (!checks_on) begin
      return;
    end
    lane_beats[lane]++;
    record = null;
    if (next_address.exists(addr)) begin
      foreach (next_address[addr][i]) begin
        if (next_address[addr][i].engine == -1 || next_address[addr][i].engine == lane) begin
          record = next_address[addr][i];
          break;
        end
      end
    end
    if (record == null) begin
      candidates = "";
      foreach (outstanding[i]) begin
        if (outstanding[i].next_beat < outstanding[i].model.beats &&
            (outstanding[i].engine == -1 || outstanding[i].engine == lane)) begin
          candidates = {candidates, $sformatf(" [%0d beat %0d at %h]", outstanding[i].number, outstanding[i].next_beat,
                        outstanding[i].model.beat_address(outstanding[i].next_beat))};
        end
      end
      fail($sformatf("lane %0d beat address %h last %0d data %h matches no expected beat; expected next:%s",
                     lane, addr, last, data, candidates));
      return;
    end
    k = record.next_beat;
    if (record.engine == -1) begin
      record.engine = lane;
    end
    expected = record.model.beat_data(k);
    if (data !== expected || last !== record.model.beat_last(k)) begin
      fail($sformatf("lane %0d %s beat %0d address %h: data %h last %0d, expected data %h last %0d",
                     lane, describe(record), k, addr, data, last, expected, record.model.beat_last(k)));
    end
    beats_checked++;
    checked_record = record;
    checked_beat = k;
    forget_address(record, addr);
    record.next_beat++;
    if (record.next_beat == record.model.beats) begin
      record.last_cycle = cycle;
      lane_order[lane].push_back(record);
      if (lane_order[lane].size() > lane_order_depth) begin
        lane_order_depth = lane_order[lane].size();
      end
    end else begin
      expect_address(record);
    end
  endfunction

  // completion record; accepted says whether it is taken at the next edge
  function automatic void check_completion(logic [31:0] data, bit accepted);
    descriptor_record record;
    int engine;
    logic [31:0] expected;
    if (!checks_on) begin
      return;
    end
    record = by_tag[data[23:16]];
    if (record == null) begin
      fail($sformatf("completion %h has no outstanding descriptor with tag %0d", data, data[23:16]));
      return;
    end
    engine = int'(data[26:24]);
    if (!record.seen_valid) begin
      record.seen_valid = 1'b1;
      if (record.model.beats > 0 && (record.next_beat != record.model.beats || record.last_cycle >= cycle)) begin
        fail($sformatf("completion of %s offered with %0d of %0d beats accepted before it",
                       describe(record), record.next_beat, record.model.beats));
      end
      if (record.model.beats > 0 && engine != record.engine) begin
        fail($sformatf("completion of %s names engine %0d", describe(record), engine));
      end
      expected = record.model.completion(record.tag, engine);
      if (data !== expected) begin
        fail($sformatf("completion of %s: %h, expected %h (read error %0d page fault %0d)", describe(record),
                       data, expected, record.model.read_error, record.model.page_fault));
      end
      if (record.next_page_line != record.model.page_lines) begin
        fail($sformatf("completion of %s after %0d of %0d page-list lines were read", describe(record),
                       record.next_page_line, record.model.page_lines));
      end
      if (record.model.beats > 0) begin
        if (lane_order[engine].size() == 0 || lane_order[engine][0] != record) begin
          fail($sformatf("completion of %s out of the order of last beats on lane %0d", describe(record), engine));
        end
      end
    end
    if (accepted) begin
      completions_checked++;
      faulted_tiles += record.model.faulted_tiles;
      error_data_beats += record.model.error_data_beats;
      if (record.model.beats > 0 && lane_order[engine].size() > 0 && lane_order[engine][0] == record) begin
        void'(lane_order[engine].pop_front());
      end
      release_descriptor(record);
    end
  endfunction

  // read request taken by the memory
  function automatic void check_read(int port, logic [5:0] id, logic [47:0] addr, logic [7:0] len);
    int engine;
    int engine_id;
    descriptor_record record;
    longint line;
    logic [47:0] burst;
    if (!checks_on) begin
      return;
    end
    engine = 4 * port + int'(id[5:4]);
    engine_id = int'(id[3:0]);
    if (addr[5:0] != 6'd0) begin
      fail($sformatf("engine %0d read at %h is not line aligned", engine, addr));
    end
    if (engine_id == 15) begin
      walk_reads++;
      walks_of_engine[engine]++;
      walks_in_flight[engine]++;
      if (len != 8'd0) begin
        fail($sformatf("engine %0d page-table read with arlen %0d", engine, len));
      end
      if (second_table_on && second_table_owner.exists(addr) && !walk_lines.exists(addr)) begin
        second_table_walks++;
        use_second_table(second_table_owner[addr]);
      end else if (!walk_lines.exists(addr)) begin
        fail($sformatf("engine %0d page-table read at %h, which no outstanding descriptor needs", engine, addr));
      end
    end else if (engine_id == 14) begin
      page_list_reads++;
      if (len != 8'd0) begin
        fail($sformatf("engine %0d page-list read with arlen %0d", engine, len));
      end
      if (!page_line_owner.exists(addr)) begin
        fail($sformatf("engine %0d page-list read at %h, which is no needed line of an outstanding descriptor",
                       engine, addr));
        return;
      end
      record = page_line_owner[addr];
      line = (addr - record.model.desc.page_list_addr) / 64;
      if (line != record.next_page_line) begin
        fail($sformatf("engine %0d read page-list line %0d of %s, expected line %0d next", engine, line,
                       describe(record), record.next_page_line));
      end
      record.next_page_line = line + 1;
      if (record.engine == -1) begin
        record.engine = engine;
      end else if (record.engine != engine) begin
        fail($sformatf("engine %0d read the page list of %s", engine, describe(record)));
      end
    end else begin
      data_reads++;
      data_reads_of_engine[engine]++;
      if (walks_in_flight[engine] > 0) begin
        data_reads_during_walk[engine]++;
      end
      if (len != 8'd3) begin
        fail($sformatf("engine %0d data read at %h with arlen %0d", engine, addr, len));
      end
      if (trace_data_reads) begin
        data_read_trace.push_back(addr);
      end
      burst = burst_alias.exists(addr) ? burst_alias[addr] : addr;
      if (!burst_budget.exists(burst) || burst_budget[burst] == 0) begin
        fail($sformatf("engine %0d data read at %h (id %0d), which no outstanding descriptor still needs",
                       engine, addr, engine_id));
      end else begin
        burst_budget[burst]--;
        if (burst_budget[burst] == 0) begin
          burst_budget.delete(burst);
        end
      end
    end
  endfunction

  function automatic void record_latency(logic [5:0] id, longint latency, longint waited);
    case (id[3:0])
      4'd15: begin
        walk_latency.push_back(latency);
        walk_wait.push_back(waited);
      end
      4'd14: begin
        list_latency.push_back(latency);
        list_wait.push_back(waited);
      end
      default: begin
        data_latency.push_back(latency);
        data_wait.push_back(waited);
      end
    endcase
  endfunction

  function automatic string spread(longint samples [$], int from);
    longint sorted [$];
    for (int i = from; i < samples.size(); i++) begin
      sorted.push_back(samples[i]);
    end
    if (sorted.size() == 0) begin
      return "none";
    end
    sorted.sort();
    return $sformatf("median %0d p90 %0d max %0d", sorted[sorted.size() / 2], sorted[(sorted.size() * 9) / 10],
                     sorted[sorted.size() - 1]);
  endfunction

  function automatic void latency_marks(output int from [3]);
    from[0] = data_latency.size();
    from[1] = list_latency.size();
    from[2] = walk_latency.size();
  endfunction

  // The wait is the part of the latency spent behind other reads of the
  // port, after the read's own latency had run out.
  function automatic void report_latency(string label, int from [3] = '{0, 0, 0});
    $display("%s: data reads %0d, cycles from AR to first beat %s; wait past own latency %s", label,
             data_latency.size() - from[0], spread(data_latency, from[0]), spread(data_wait, from[0]));
    $display("%s: page-list reads %0d, cycles from AR to first beat %s; wait past own latency %s", label,
             list_latency.size() - from[1], spread(list_latency, from[1]), spread(list_wait, from[1]));
    $display("%s: page-table reads %0d, cycles from AR to first beat %s; wait past own latency %s", label,
             walk_latency.size() - from[2], spread(walk_latency, from[2]), spread(walk_wait, from[2]));
  endfunction

  // read data beat taken by the array
  function automatic void read_beat_taken(int port, logic [5:0] id, logic [47:0] addr);
    int engine;
    read_beats++;
    if (track_lines && id[3:0] < 4'd14) begin
      line_taken[addr] = cycle;
    end
    engine = 4 * port + int'(id[5:4]);
    if (id[3:0] == 4'd15 && walks_in_flight[engine] > 0) begin
      walks_in_flight[engine]--;
    end
    if (id[3:0] < 4'd14 && line_rank.exists(addr)) begin
      if (line_rank[addr] != rank_next[engine]) begin
        fail($sformatf("engine %0d took source line %0d of its stream at the port, expected line %0d", engine,
                       line_rank[addr], rank_next[engine]));
      end
      rank_next[engine] = line_rank[addr] + 1;
    end
  endfunction

  // cycle at which the read port handed over the last of the lines that
  // hold beat k's bytes, or -1 while one is still missing
  function automatic longint beat_data_cycle(descriptor_record record, longint k);
    longint first;
    longint last;
    longint taken;
    longint ends [2];
    logic [47:0] line;
    first = 16 * k - 2 * record.model.desc.dst_offset;
    last = first + 15;
    ends[0] = first < 0 ? 0 : first;
    ends[1] = last >= record.model.tiles * TILE_BYTES ? record.model.tiles * TILE_BYTES - 1 : last;
    taken = 0;
    foreach (ends[i]) begin
      line = record.model.burst_address(ends[i] / TILE_BYTES, int'((ends[i] % TILE_BYTES) / 256)) +
             48'(64 * ((ends[i] % 256) / 64));
      if (!line_taken.exists(line)) begin
        return -1;
      end
      if (line_taken[line] > taken) begin
        taken = line_taken[line];
      end
    end
    return taken;
  endfunction

  function automatic int outstanding_count();
    return outstanding.size();
  endfunction

endpackage
