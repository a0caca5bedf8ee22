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

  typedef struct {
    logic [5:0]  id;
    logic [47:0] addr;
    int          length;
    longint      ready_cycle;
    int          epoch;
  } read_t;

  read_t  pending [$];
  read_t  current;
  bit     busy;
  bit     waiting;
  int     beat;
  int     epoch;
  longint now;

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
    busy = 1'b0;
    waiting = 1'b0;
    epoch++;
    rvalid = 1'b0;
    rlast = 1'b0;
    arready = 1'b0;
  end

  function automatic int pick_latency();
    if (long_latency_pct > 0 && $urandom_range(99) < long_latency_pct) begin
      return long_latency + $urandom_range(40);
    end
    return $urandom_range(latency_max, latency_min);
  endfunction

  // oldest ready read of a randomly chosen id, so ids stay in order
  function automatic int pick_read();
    int heads [$];
    bit seen [logic [5:0]];
    foreach (pending[i]) begin
      if (!seen.exists(pending[i].id)) begin
        seen[pending[i].id] = 1'b1;
        if (pending[i].ready_cycle <= now) begin
          heads.push_back(i);
        end
      end
    end
    if (heads.size() == 0) begin
      return -1;
    end
    return heads[$urandom_range(heads.size() - 1)];
  endfunction

  always @(negedge clk) begin
    int index;
    read_t request;
    now++;

    if (!rst_n || !enable) begin
      arready = 1'b0;
      rvalid = 1'b0;
      rlast = 1'b0;
      waiting = 1'b0;
      if (!enable) begin
        pending.delete();
        busy = 1'b0;
      end
    end else begin

      // read data, held while rready is low
      if (!waiting) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        if (!busy) begin
          index = pick_read();
          if (index >= 0) begin
            current = pending[index];
            pending.delete(index);
            busy = 1'b1;
            beat = 0;
          end
        end
        if (busy && $urandom_range(99) >= rvalid_gap_pct) begin
          rvalid = 1'b1;
          rid = current.id;
          rdata = read_line(current.addr + 48'(64 * beat));
          rresp = line_error(current.addr + 48'(64 * beat)) ? RESP_SLVERR : RESP_OKAY;
          rlast = beat == current.length;
        end
      end
      waiting = 1'b0;
      if (rvalid) begin
        assert (current.epoch == epoch)
        else fail($sformatf("port %0d delivers a beat of a read issued before the last core reset", PORT));
        if (rready) begin
          port_beats[PORT]++;
          read_beat_taken(PORT, rid);
          if (rlast) begin
            busy = 1'b0;
          end else begin
            beat++;
          end
        end else begin
          port_stalls[PORT]++;
          waiting = 1'b1;
        end
      end

      // read requests
      arready = $urandom_range(99) < arready_pct;
      if (arvalid && arready) begin
        request.id = arid;
        request.addr = araddr;
        request.length = int'(arlen);
        request.ready_cycle = now + longint'(pick_latency());
        request.epoch = epoch;
        pending.push_back(request);
        check_read(PORT, arid, araddr, arlen);
      end
    end
  end

endmodule
