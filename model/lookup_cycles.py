#!/usr/bin/env python3
"""Cycle model of the Troyes-MJE lookup, for sizing ROB_ROWS and QUEUE_DEPTH."""

import argparse
import random
import sys
from collections import deque

BANKS = 8
MAP_OUT_DEPTH = 3
SLOT_GROUPS = 4
PIPELINE_EDGES_AFTER_RETIRE = 1
LANE_STAGE_EDGE = 1
STALL_EDGES = 100


class Lookup:
    """One call of step() is one clock edge. A request is (age, reorder slot, map bank, payload bank)."""

    def __init__(self, lanes, rob_rows, queue_depth, rows, whole_row=False, lane_return=False,
                 payload_pushes=BANKS):
        self.lanes = lanes
        self.lane_return = lane_return
        self.payload_pushes = payload_pushes
        self.rob_rows = rob_rows
        self.queue_depth = queue_depth
        self.whole_row = whole_row
        self.rows = rows
        self.next_row = 0

        self.lane_stage = None
        self.map_queues = [deque() for _ in range(BANKS)]
        self.map_macros = [None] * BANKS
        self.map_outputs = [deque() for _ in range(BANKS)]
        self.payload_queues = [deque() for _ in range(BANKS)]
        self.payload_macros = [None] * BANKS
        self.payload_results = [None] * BANKS
        self.result_buffers = [deque() for _ in range(BANKS)]

        self.done = [0] * rob_rows
        self.slot_rows = [None] * rob_rows
        self.rob_head = 0
        self.rob_used = 0
        self.edge = 0
        self.taken_edge = {}
        self.retired = []

    def step(self):
        self.edge += 1
        outstanding = [len(self.map_outputs[bank]) + (self.map_macros[bank] is not None) for bank in range(BANKS)]
        queue_lengths = [len(queue) for queue in self.map_queues]
        rob_full = self.rob_used == self.rob_rows

        # in-order retire, one row a cycle
        if self.rob_used and self.done[self.rob_head] == self.lanes:
            self.retired.append((self.edge, self.slot_rows[self.rob_head]))
            self.done[self.rob_head] = 0
            self.rob_head = (self.rob_head + 1) % self.rob_rows
            self.rob_used -= 1

        # payload results into the reorder buffer
        if self.lane_return:
            self.return_by_lane()
        else:
            for bank in range(BANKS):
                result = self.payload_results[bank]
                if result is not None:
                    self.done[result[1]] += 1
                self.payload_results[bank] = self.payload_macros[bank]
                self.payload_macros[bank] = None

        # crossbar 2 and done-only writes
        offers = [[] for _ in range(BANKS)]
        for bank in range(BANKS):
            if self.map_outputs[bank]:
                request = self.map_outputs[bank][0]
                if request[3] is None:
                    self.done[request[1]] += 1
                    self.map_outputs[bank].popleft()
                else:
                    offers[request[3]].append(request)
        for bank in range(BANKS):
            queue = self.payload_queues[bank]
            waiting = sorted(offers[bank])
            room = self.queue_depth - len(queue)
            pushes = self.payload_pushes
            if self.lane_return and len(self.result_buffers[bank]) > 1:
                pass
            elif queue:
                self.payload_macros[bank] = queue.popleft()
            elif waiting:
                request = waiting.pop(0)
                self.map_outputs[request[2]].popleft()
                self.payload_macros[bank] = request
                pushes -= 1
            for request in waiting[:min(room, pushes)]:
                self.map_outputs[request[2]].popleft()
                queue.append(request)

        # map read data into the output buffers
        for bank in range(BANKS):
            if self.map_macros[bank] is not None:
                self.map_outputs[bank].append(self.map_macros[bank])
                assert len(self.map_outputs[bank]) <= MAP_OUT_DEPTH, "map output buffer overrun"
            self.map_macros[bank] = None

        # crossbar 1, a read only with a free output buffer slot
        pending = self.lane_stage
        moves = pending is not None and (not self.whole_row or self.row_fits(pending, outstanding))
        for bank in range(BANKS):
            if outstanding[bank] >= MAP_OUT_DEPTH:
                continue
            if self.map_queues[bank]:
                self.map_macros[bank] = self.map_queues[bank].popleft()
            elif moves and pending[bank]:
                self.map_macros[bank] = pending[bank].pop(0)

        # lane stage into the bank queues
        if moves:
            for bank in range(BANKS):
                room = self.queue_depth - queue_lengths[bank]
                while pending[bank] and room:
                    self.map_queues[bank].append(pending[bank].pop(0))
                    room -= 1
            if not any(pending):
                self.lane_stage = None

        # lane stage takes the next row when a reorder row is free
        if self.lane_stage is None and not rob_full and self.next_row < len(self.rows):
            self.load_row()

    def return_by_lane(self):
        """One result a cycle on each bus of one lane and slot group, the oldest first.

        A result that loses waits in its bank's two-entry buffer.
        """
        taken = set()
        heads = [bank for bank in range(BANKS) if self.result_buffers[bank]]
        heads.sort(key=lambda bank: (self.result_buffers[bank][0][1] - self.rob_head) % self.rob_rows)
        for bank in heads:
            request = self.result_buffers[bank][0]
            bus = (request[0] % self.lanes, request[1] % SLOT_GROUPS)
            if bus not in taken:
                taken.add(bus)
                self.done[request[1]] += 1
                self.result_buffers[bank].popleft()
        for bank in range(BANKS):
            if self.payload_macros[bank] is not None:
                self.result_buffers[bank].append(self.payload_macros[bank])
                assert len(self.result_buffers[bank]) <= 2, "result buffer overrun"
            self.payload_macros[bank] = None

    def row_fits(self, pending, outstanding):
        for bank in range(BANKS):
            waiting = len(pending[bank])
            queued = len(self.map_queues[bank])
            bypass = waiting and not queued and outstanding[bank] < MAP_OUT_DEPTH
            if waiting - bypass > self.queue_depth - queued:
                return False
        return True

    def load_row(self):
        slot = (self.rob_head + self.rob_used) % self.rob_rows
        self.rob_used += 1
        row = self.next_row
        self.next_row += 1
        self.slot_rows[slot] = row
        self.taken_edge[row] = self.edge - LANE_STAGE_EDGE
        pending = [[] for _ in range(BANKS)]
        for lane, (map_bank, payload_bank) in enumerate(self.rows[row]):
            pending[map_bank].append((row * self.lanes + lane, slot, map_bank, payload_bank))
        self.lane_stage = pending

    def run(self, limit):
        while len(self.retired) < len(self.rows) and self.edge < limit:
            self.step()
        return self.retired


def uniform_rows(generator, lanes, count):
    """Codes spread uniformly over a full map whose every entry matches a random build code."""
    code_map = [generator.randrange(4096) for _ in range(8192)]
    rows = []
    for _ in range(count):
        codes = [generator.randrange(8192) for _ in range(lanes)]
        rows.append([(code & 7, code_map[code] >> 1 & 7) for code in codes])
    return rows


def conflict_free_rows(lanes, count):
    return [[(lane, lane) for lane in range(lanes)] for _ in range(count)]


def sustained(lanes, rob_rows, queue_depth, cycles, seed, whole_row=False, lane_return=False,
              payload_pushes=BANKS):
    generator = random.Random(seed)
    rows = uniform_rows(generator, lanes, cycles)
    model = Lookup(lanes, rob_rows, queue_depth, rows, whole_row, lane_return, payload_pushes)
    retired = model.run(limit=cycles)
    if not retired or model.edge - retired[-1][0] > STALL_EDGES:
        return None
    warm = cycles // 10
    late = [edge for edge, _ in retired if edge > warm]
    if len(late) < 2:
        return 0.0
    return (len(late) - 1) * lanes / (late[-1] - late[0])


def peak_and_latency(lanes, rob_rows, queue_depth, lane_return=False):
    gearbox = 1 if lanes < 8 else 0
    rows = conflict_free_rows(lanes, 200)
    model = Lookup(lanes, rob_rows, queue_depth, rows, lane_return=lane_return)
    retired = model.run(limit=10000)
    peak = (len(retired) - 1) * lanes / (retired[-1][0] - retired[0][0])

    single = Lookup(lanes, rob_rows, queue_depth, conflict_free_rows(lanes, 1), lane_return=lane_return)
    edge, row = single.run(limit=100)[0]
    latency = edge + PIPELINE_EDGES_AFTER_RETIRE - single.taken_edge[row] + gearbox
    return peak, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole-row", action="store_true",
                        help="lane stage moves only when all its lanes fit in the bank queues")
    parser.add_argument("--lane-return", action="store_true",
                        help="payload results return on one bus for each lane and slot group")
    parser.add_argument("--payload-pushes", type=int, default=BANKS,
                        help="requests a payload queue takes in one cycle")
    options = parser.parse_args()

    lane_counts = (6, 7, 8)
    rob_sizes = (8, 12, 16, 24)
    depths = (4, 8)
    print("codes/cycle on uniform codes, %d cycles, seed %d, lane stage %s, payload return %s, "
          "%d payload pushes a cycle"
          % (options.cycles, options.seed, "whole row" if options.whole_row else "per lane",
             "by lane and slot group" if options.lane_return else "into any entry", options.payload_pushes))
    print()
    print("LANES  ROB_ROWS  " + "  ".join("QUEUE_DEPTH=%d" % depth for depth in depths))
    failed = False
    for lanes in lane_counts:
        for rob_rows in rob_sizes:
            rates = [sustained(lanes, rob_rows, depth, options.cycles, options.seed, options.whole_row,
                               options.lane_return, options.payload_pushes)
                     for depth in depths]
            print("%5d  %8d  " % (lanes, rob_rows) + "  ".join(
                "%13s" % ("stalls" if rate is None else "%.2f" % rate) for rate in rates))
            if (lanes, rob_rows) == (8, 16) and (rates[depths.index(8)] or 0) < 6.3:
                failed = True
    print()
    for lanes in lane_counts:
        peak, latency = peak_and_latency(lanes, 16, 8, options.lane_return)
        print("LANES %d conflict-free: %.2f codes/cycle, probe_latency %d edges" % (lanes, peak, latency))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
