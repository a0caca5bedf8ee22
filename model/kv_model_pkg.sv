package kv_model_pkg;

  localparam int TILE_BYTES = 4096;
  localparam int TILE_ELEMENTS = 2048;
  localparam int VECTOR_BYTES = 256;
  localparam int TOKENS = 16;
  localparam int BEAT_BYTES = 16;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    logic [15:0] seq;
    int          layer_first;
    int          layer_count;
    int          head_first;
    int          head_count;
    int          block_first;
    int          block_count;
    int          page_code;
    int          dst_offset;
    logic [47:0] page_list_addr;
  } descriptor_t;

  // host memory
  // Source data is a fixed function of the address, so only the page table,
  // the page lists and the lines that answer with an error are stored.
  logic [63:0] host_words [logic [44:0]];
  bit          error_lines [logic [41:0]];

  function automatic logic [63:0] pattern_word(logic [44:0] word_addr);
    logic [63:0] mixed;
    mixed = {19'd0, word_addr} * 64'h9e37_79b9_7f4a_7c15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hbf58_476d_1ce4_e5b9;
    mixed = mixed ^ (mixed >> 32);
    return mixed;
  endfunction

  function automatic logic [63:0] read_word(logic [47:0] addr);
    if (host_words.exists(addr[47:3])) begin
      return host_words[addr[47:3]];
    end
    return pattern_word(addr[47:3]);
  endfunction

  function automatic void write_word(logic [47:0] addr, logic [63:0] data);
    host_words[addr[47:3]] = data;
  endfunction

  function automatic logic [511:0] read_line(logic [47:0] addr);
    logic [511:0] line;
    logic [47:0]  base;
    base = {addr[47:6], 6'd0};
    for (int w = 0; w < 8; w++) begin
      line[64*w +: 64] = read_word(base + 48'(8 * w));
    end
    return line;
  endfunction

  function automatic bit line_error(logic [47:0] addr);
    return error_lines.exists(addr[47:6]);
  endfunction

  function automatic void set_line_error(logic [47:0] addr);
    error_lines[addr[47:6]] = 1'b1;
  endfunction

  function automatic void clear_line_errors();
    error_lines.delete();
  endfunction

  // descriptor format
  function automatic descriptor_t decode_descriptor(logic [127:0] data);
    descriptor_t d;
    d.seq            = data[15:0];
    d.layer_first    = int'(data[22:16]);
    d.layer_count    = int'(data[31:24]);
    d.head_first     = int'(data[37:32]);
    d.head_count     = int'(data[46:40]);
    d.block_first    = int'(data[59:48]);
    d.block_count    = int'(data[67:60]);
    d.page_code      = int'(data[70:68]);
    d.dst_offset     = int'(data[74:72]);
    d.page_list_addr = {data[127:86], 6'd0};
    return d;
  endfunction

  function automatic logic [127:0] encode_descriptor(descriptor_t d);
    logic [127:0] data;
    data = '0;
    data[15:0]    = d.seq;
    data[22:16]   = 7'(d.layer_first);
    data[31:24]   = 8'(d.layer_count);
    data[37:32]   = 6'(d.head_first);
    data[46:40]   = 7'(d.head_count);
    data[59:48]   = 12'(d.block_first);
    data[67:60]   = 8'(d.block_count);
    data[70:68]   = 3'(d.page_code);
    data[74:72]   = 3'(d.dst_offset);
    data[127:80]  = d.page_list_addr;
    return data;
  endfunction

  // page table
  function automatic logic [34:0] page_table_key(logic [15:0] seq, int layer, int block);
    return {seq, 7'(layer), 12'(block)};
  endfunction

  function automatic logic [47:0] entry_address(logic [47:0] pt_base, logic [34:0] key);
    return {pt_base[47:6], 6'd0} + {10'd0, key, 3'd0};
  endfunction

  function automatic int heads_of(logic [6:0] num_heads_reg);
    return (num_heads_reg == 7'd0) ? 64 : int'(num_heads_reg);
  endfunction

  // expectation for one descriptor
  class transfer_model;
    descriptor_t desc;
    logic [47:0] pt_base;
    int          num_heads;
    longint      tiles;
    longint      beats;
    longint      page_size;
    longint      pages;
    longint      page_lines;
    bit          read_error;
    bit          page_fault;
    int          faulted_tiles;
    int          error_data_beats;
    int          error_list_beats;
    bit          tile_fault [];
    logic [35:0] tile_frame [];
    int          tile_head [];
    logic [47:0] tile_walk_line [];
    logic [47:0] page_address [];

    function new(logic [127:0] data, logic [47:0] pt_base_reg, logic [6:0] num_heads_reg);
      longint stream_bytes;
      desc      = decode_descriptor(data);
      pt_base   = {pt_base_reg[47:6], 6'd0};
      num_heads = heads_of(num_heads_reg);
      tiles     = longint'(desc.layer_count) * longint'(desc.head_count) * longint'(desc.block_count);
      page_size = longint'(512) << desc.page_code;
      read_error = 1'b0;
      page_fault = 1'b0;
      faulted_tiles = 0;
      error_data_beats = 0;
      error_list_beats = 0;

      // sizes
      if (tiles == 0) begin
        beats = 0;
        pages = 0;
      end else begin
        stream_bytes = tiles * TILE_BYTES + 2 * desc.dst_offset;
        beats = (stream_bytes + BEAT_BYTES - 1) / BEAT_BYTES;
        pages = (stream_bytes + page_size - 1) / page_size;
      end
      page_lines = (pages + 7) / 8;

      translate_tiles();
      read_page_list();
      find_read_errors();
    endfunction

    function void tile_position(longint tile, output int layer, output int head, output int block);
      longint per_layer;
      longint rest;
      per_layer = longint'(desc.head_count) * longint'(desc.block_count);
      layer = int'((longint'(desc.layer_first) + tile / per_layer) % 128);
      rest  = tile % per_layer;
      head  = int'((longint'(desc.head_first) + rest / desc.block_count) % 64);
      block = int'((longint'(desc.block_first) + rest % desc.block_count) % 4096);
    endfunction

    function void translate_tiles();
      logic [35:0] frame_of [logic [34:0]];
      bit          fault_of [logic [34:0]];
      int          layer;
      int          head;
      int          block;
      logic [34:0] key;
      logic [47:0] entry_addr;
      logic [63:0] entry;

      tile_fault     = new[tiles];
      tile_frame     = new[tiles];
      tile_head      = new[tiles];
      tile_walk_line = new[tiles];
      for (longint tile = 0; tile < tiles; tile++) begin
        tile_position(tile, layer, head, block);
        tile_head[tile] = head;
        key = page_table_key(desc.seq, layer, block);
        entry_addr = entry_address(pt_base, key);
        tile_walk_line[tile] = {entry_addr[47:6], 6'd0};
        if (!frame_of.exists(key)) begin
          entry = read_word(entry_addr);
          fault_of[key] = !entry[63] || line_error(entry_addr);
          frame_of[key] = entry[35:0];
        end
        tile_fault[tile] = fault_of[key];
        tile_frame[tile] = frame_of[key];
        if (fault_of[key]) begin
          page_fault = 1'b1;
          faulted_tiles++;
        end
      end
    endfunction

    function void read_page_list();
      logic [63:0] entry;
      page_address = new[pages];
      for (longint i = 0; i < pages; i++) begin
        entry = read_word(desc.page_list_addr + 48'(8 * i));
        page_address[i] = {entry[47:4], 4'd0};
      end
    endfunction

    function void find_read_errors();
      logic [47:0] burst;
      if (error_lines.num() == 0) begin
        return;
      end
      for (longint m = 0; m < page_lines; m++) begin
        if (line_error(page_line_address(m))) begin
          read_error = 1'b1;
          error_list_beats++;
        end
      end
      for (longint tile = 0; tile < tiles; tile++) begin
        if (!tile_fault[tile]) begin
          for (int token = 0; token < TOKENS; token++) begin
            burst = burst_address(tile, token);
            for (int beat = 0; beat < 4; beat++) begin
              if (line_error(burst + 48'(64 * beat))) begin
                read_error = 1'b1;
                error_data_beats++;
              end
            end
          end
        end
      end
    endfunction

    // host address of a head vector, read as one burst of four beats
    function logic [47:0] burst_address(longint tile, int token);
      return {tile_frame[tile], 12'd0} + 48'((token * num_heads + tile_head[tile]) * VECTOR_BYTES);
    endfunction

    function logic [47:0] page_line_address(longint m);
      return desc.page_list_addr + 48'(64 * m);
    endfunction

    // output beats
    function logic [15:0] element(longint q);
      longint tile;
      int token;
      int index;
      logic [47:0] addr;
      logic [63:0] word;
      if (q < 0 || q >= tiles * TILE_ELEMENTS) begin
        return '0;
      end
      tile  = q / TILE_ELEMENTS;
      token = int'((q % TILE_ELEMENTS) / 128);
      index = int'(q % 128);
      if (tile_fault[tile]) begin
        return '0;
      end
      addr = burst_address(tile, token) + 48'(2 * index);
      word = read_word(addr);
      return word[16 * addr[2:1] +: 16];
    endfunction

    function logic [127:0] beat_data(longint k);
      logic [127:0] data;
      for (int e = 0; e < 8; e++) begin
        data[16 * e +: 16] = element(8 * k + e - desc.dst_offset);
      end
      return data;
    endfunction

    function logic [43:0] beat_address(longint k);
      longint position;
      logic [47:0] addr;
      position = 16 * k;
      addr = page_address[position / page_size] + 48'(position % page_size);
      return addr[47:4];
    endfunction

    function bit beat_last(longint k);
      return k == beats - 1;
    endfunction

    function logic [31:0] completion(int tag, int engine);
      return {3'd0, page_fault, read_error, 3'(engine), 8'(tag), desc.seq};
    endfunction
  endclass

endpackage
