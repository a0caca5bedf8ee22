module kv_read_memory #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import kv_model_pkg::*;
  import kv_bench_pkg::*;

  // page-list reads may overlap on their id, two a context at five contexts
  localparam logic [3:0] PAGE_LIST_ID = 4'd14;
  localparam int PAGE_LIST_OPEN = 10;

  typedef struct {
    logic [5:0]  id;
    logic [47:0] addr;
    int          length;
    longint      accept_cycle;
    longint      ready_cycle;
    int          epoch;
  } read_t;

  read_t  pending [$];
  read_t  current;
  bit     busy;
  bit     waiting;
  int     beat;
  bit     offered;
  int     hold;
  int     epoch;
  longint now;
  longint last_ready [logic [5:0]];
  int     open_reads [logic [5:0]];
  bit     closing;
  logic [5:0] closing_id;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    busy = 1'b0;
    waiting = 1'b0;
  end

  // the read fabric forgets every outstanding read when the core reset falls
  always @(negedge rst_n) begin
    pending.delete();
    last_ready.delete();
    open_reads.delete();
    busy = 1'b0;
    waiting = 1'b0;
    hold = 0;
    epoch++;
    rvalid = 1'b0;
    rlast = 1'b0;
    arready = 1'b0;
  end

  function automatic int pick_latency(logic [47:0] addr);
    if (slow_reads.exists(addr)) begin
      return slow_reads[addr];
    end
    if (long_latency_pct > 0 && $urandom_range(99) < long_latency_pct) begin
      return long_latency + $urandom_range(40);
    end
    return $urandom_range(latency_max, latency_min);
  endfunction

  // Serve the read that became ready first, oldest accepted on a tie. Ready
  // cycles never fall within one ID, so this keeps each ID in order, also
  // where several page-list reads of an engine become ready in one cycle.
  function automatic int pick_read();
    int best;
    best = -1;
    foreach (pending[i]) begin
      if (pending[i].ready_cycle <= now && (best < 0 || pending[i].ready_cycle < pending[best].ready_cycle)) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic bit oldest_of_id(int index);
    for (int i = 0; i < index; i++) begin
      if (pending[i].id == pending[index].id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    int index;
    int open_count;
    read_t request;
    now++;

    if (!rst_n || !enable) begin
      arready = 1'b0;
      rvalid = 1'b0;
      rlast = 1'b0;
      waiting = 1'b0;
      if (!enable) begin
        pending.delete();
        last_ready.delete();
        open_reads.delete();
        busy = 1'b0;
        hold = 0;
      end
    end else begin

      // read data, held while rready is low
      if (!waiting) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        if (!busy) begin
          index = pick_read();
          if (index >= 0) begin
            assert (oldest_of_id(index))
            else fail($sformatf("port %0d serves id %0d out of its order", PORT, pending[index].id));
            current = pending[index];
            pending.delete(index);
            busy = 1'b1;
            offered = 1'b0;
            beat = 0;
          end
        end
        if (busy && hold > 0) begin
          hold--;
        end else if (busy && $urandom_range(99) >= rvalid_gap_pct) begin
          rvalid = 1'b1;
          rid = current.id;
          rdata = read_line(current.addr + 48'(64 * beat));
          rresp = line_error(current.addr + 48'(64 * beat)) ? RESP_SLVERR : RESP_OKAY;
          rlast = beat == current.length;
          if (beat == 0 && !offered) begin
            offered = 1'b1;
            record_latency(current.id, now - current.accept_cycle, now - current.ready_cycle);
          end
        end
      end
      waiting = 1'b0;
      closing = 1'b0;
      if (rvalid) begin
        assert (current.epoch == epoch)
        else fail($sformatf("port %0d delivers a beat of a read issued before the last core reset", PORT));
        if (rready) begin
          port_beats[PORT]++;
          read_beat_taken(PORT, rid, current.addr + 48'(64 * beat));
          if (rlast) begin
            busy = 1'b0;
            closing = 1'b1;
            closing_id = rid;
          end else begin
            beat++;
            if (beat_gaps.exists(current.addr)) begin
              hold = beat_gaps[current.addr];
            end
          end
        end else begin
          port_stalls[PORT]++;
          waiting = 1'b1;
        end
      end

      // read requests
      if (arready_period > 0) begin
        arready = now % arready_period == 0;
      end else begin
        arready = $urandom_range(99) < arready_pct;
      end
      // A read whose last beat is taken at the same edge as the request
      // still counts as open, because arvalid rose before that beat was taken.
      if (arvalid && arready) begin
        open_count = open_reads.exists(arid) ? open_reads[arid] : 0;
        if (arid[3:0] == PAGE_LIST_ID) begin
          if (arlen != 8'd0) begin
            fail($sformatf("port %0d: page-list read at %h (engine %0d) with arlen %0d, page-list reads are single beats",
                           PORT, araddr, 4 * PORT + int'(arid[5:4]), arlen));
          end
          if (open_count >= PAGE_LIST_OPEN) begin
            fail($sformatf("port %0d: page-list read at %h (engine %0d) issued while %0d page-list reads of that engine have not returned, at most %0d may be open",
                           PORT, araddr, 4 * PORT + int'(arid[5:4]), open_count, PAGE_LIST_OPEN));
          end
        end else if (open_count > 0) begin
          fail($sformatf("port %0d: read at %h on id %0d (engine %0d) issued while %0d earlier read(s) on that id have not returned their last beat",
                         PORT, araddr, arid, 4 * PORT + int'(arid[5:4]), open_count));
        end
        open_reads[arid] = open_count + 1;
        request.id = arid;
        request.addr = araddr;
        request.length = int'(arlen);
        request.accept_cycle = now;
        request.ready_cycle = now + longint'(pick_latency(araddr));

        // a read never becomes ready ahead of an earlier one of its id
        if (last_ready.exists(arid) && last_ready[arid] > request.ready_cycle) begin
          request.ready_cycle = last_ready[arid];
        end
        last_ready[arid] = request.ready_cycle;
        request.epoch = epoch;
        pending.push_back(request);
        check_read(PORT, arid, araddr, arlen);

        // With every engine of the row holding queued requests, the
        // arbiter must take them in turn.
        if (rotation_check) begin
          if (rotation_grants[PORT] > 0 && int'(arid[5:4]) != (rotation_last[PORT] + 1) % 4) begin
            fail($sformatf("port %0d granted engine %0d after engine %0d, round robin takes engine %0d", PORT,
                           4 * PORT + int'(arid[5:4]), 4 * PORT + rotation_last[PORT],
                           4 * PORT + (rotation_last[PORT] + 1) % 4));
          end
          rotation_grants[PORT]++;
          rotation_last[PORT] = int'(arid[5:4]);
        end
      end
      if (closing && open_reads.exists(closing_id) && open_reads[closing_id] > 0) begin
        open_reads[closing_id]--;
      end
    end
  end

endmodule
