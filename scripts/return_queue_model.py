#!/usr/bin/env python3
"""Cycle model of one row's read return: port utilization against the engine return FIFO depth."""

import argparse
import heapq
import random
import sys
from collections import deque

ENGINES = 4
BEATS_PER_BURST = 4
DATA_IDS = 14
STAGING_BEATS = 128
SERVICE_CYCLES = 4


class Engine:

    def __init__(self, depth):
        self.depth = depth
        self.credits = depth
        self.fifo = deque()
        self.free_ids = DATA_IDS
        self.allocated = 0
        self.written = set()
        self.head_slot = 0
        self.next_slot = 0
        self.write_busy_until = 0
        self.drain_busy_until = 0
        self.write_half = None
        self.second_half = False
        self.read_row = None
        self.rows_read = 0


def run(depth, loop, cycles, warmup, seed, latency, interleave, router_buffer=0, free_writes=False):
    rng = random.Random(seed)
    parked = [deque() for _ in range(ENGINES)]
    release_pointer = 0
    engines = [Engine(depth) for _ in range(ENGINES)]
    delay_in = loop // 2
    delay_out = loop - delay_in
    to_fifo = deque()
    to_router = deque()
    fifo_leave = deque()
    memory = []
    ready_bursts = []
    delivering = None
    port_head = None
    issue_pointer = 0
    port_beats = 0
    port_stalls = 0
    output_beats = 0

    for cycle in range(warmup + cycles):
        measuring = cycle >= warmup

        # credits, arrivals and departures due this cycle
        while to_router and to_router[0][0] <= cycle:
            engines[to_router.popleft()[1]].credits += 1
        while to_fifo and to_fifo[0][0] <= cycle:
            _, index, slot, last = to_fifo.popleft()
            engine = engines[index]
            engine.fifo.append(slot)
            if len(engine.fifo) > engine.depth:
                raise RuntimeError("return fifo overflow")
            if last:
                engine.free_ids += 1
        while fifo_leave and fifo_leave[0][0] <= cycle:
            _, index = fifo_leave.popleft()
            engines[index].fifo.popleft()
            to_router.append((cycle + delay_out, index))

        # router: the beat at the port head leaves only with a credit
        if router_buffer:
            for step in range(ENGINES):
                index = (release_pointer + step) % ENGINES
                if parked[index] and engines[index].credits > 0:
                    engines[index].credits -= 1
                    to_fifo.append((cycle + delay_in,) + parked[index].popleft())
                    release_pointer = (index + 1) % ENGINES
                    break
            if port_head is not None:
                if sum(len(queue) for queue in parked) < router_buffer:
                    parked[port_head[0]].append(port_head)
                    port_head = None
                elif measuring:
                    port_stalls += 1
        elif port_head is not None:
            index = port_head[0]
            if engines[index].credits > 0:
                engines[index].credits -= 1
                to_fifo.append((cycle + delay_in,) + port_head)
                port_head = None
            elif measuring:
                port_stalls += 1

        # port: whole bursts in order of readiness, or beats of ready bursts at random
        while memory and memory[0][0] <= cycle:
            _, index, base = heapq.heappop(memory)
            ready_bursts.append((index, base, 0))
        if port_head is None:
            if delivering is None and ready_bursts:
                pick = rng.randrange(len(ready_bursts)) if interleave else 0
                delivering = ready_bursts.pop(pick)
            if delivering is not None:
                index, base, beat = delivering
                last = beat == BEATS_PER_BURST - 1
                port_head = (index, (base + beat) % STAGING_BEATS, last)
                delivering = None
                if not last and interleave:
                    ready_bursts.append((index, base, beat + 1))
                elif not last:
                    delivering = (index, base, beat + 1)
                if measuring:
                    port_beats += 1

        # engines: one staging write and one drained beat every four cycles, or with free writes
        # a write in any cycle without a drain read and a row read in even cycles
        for index, engine in enumerate(engines):
            if free_writes:
                reading = engine.read_row is not None
                if reading and engine.read_row == 1:
                    engine.written.discard(engine.head_slot)
                    engine.head_slot = (engine.head_slot + 1) % STAGING_BEATS
                    engine.allocated -= 1
                    if measuring:
                        output_beats += 1
                engine.read_row = None
                if engine.write_half is not None and not reading:
                    if engine.write_half[1] == 1:
                        engine.written.add(engine.write_half[0])
                    engine.write_half = None
                if engine.write_half is None and engine.fifo:
                    engine.write_half = (engine.fifo[0], int(engine.second_half))
                    if engine.second_half:
                        engine.fifo.popleft()
                        to_router.append((cycle + delay_out, index))
                    engine.second_half = not engine.second_half
                if cycle % 2 == 1 and engine.head_slot in engine.written:
                    engine.read_row = engine.rows_read
                    engine.rows_read = 1 - engine.rows_read
                continue

            if engine.write_busy_until <= cycle and engine.fifo:
                engine.write_busy_until = cycle + SERVICE_CYCLES
                engine.written.add(engine.fifo[0])
                fifo_leave.append((cycle + SERVICE_CYCLES // 2, index))
            if engine.drain_busy_until <= cycle and engine.head_slot in engine.written:
                engine.written.discard(engine.head_slot)
                engine.drain_busy_until = cycle + SERVICE_CYCLES
                engine.head_slot = (engine.head_slot + 1) % STAGING_BEATS
                engine.allocated -= 1
                if measuring:
                    output_beats += 1

        # read requests: one a cycle for the row, round robin
        for step in range(ENGINES):
            index = (issue_pointer + step) % ENGINES
            engine = engines[index]
            if engine.free_ids > 0 and engine.allocated + BEATS_PER_BURST <= STAGING_BEATS:
                engine.free_ids -= 1
                engine.allocated += BEATS_PER_BURST
                heapq.heappush(memory, (cycle + rng.randint(*latency), index, engine.next_slot))
                engine.next_slot = (engine.next_slot + BEATS_PER_BURST) % STAGING_BEATS
                issue_pointer = (index + 1) % ENGINES
                break

    return port_beats / cycles, port_stalls / cycles, output_beats * SERVICE_CYCLES / (cycles * ENGINES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", default="4,6,8,12")
    parser.add_argument("--loop", type=int, default=6, help="credit loop in cycles, outside the fifo")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", default="64,160", help="read latency window in cycles")
    parser.add_argument("--router-buffer", type=int, default=0, help="beats of the row buffer in the router, common to its engines, 0 for none")
    parser.add_argument("--free-writes", action="store_true", help="staging writes in every cycle without a drain read")
    args = parser.parse_args()
    latency = tuple(int(value) for value in args.latency.split(","))

    print("depth  returns      port_utilization  rready_low  engine_output")
    for depth in (int(value) for value in args.depths.split(",")):
        for interleave in (False, True):
            port, stall, output = run(depth, args.loop, args.cycles, args.warmup, args.seed, latency, interleave, args.router_buffer, args.free_writes)
            order = "interleaved" if interleave else "whole"
            print(f"{depth:5d}  {order:11s}  {100 * port:15.1f}%  {100 * stall:9.1f}%  {100 * output:12.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
