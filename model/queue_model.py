#!/usr/bin/env python3
# ============================================================================
# queue_model.py: cycle model of cull stall, queue and hash
# ============================================================================

import argparse
import random

QUEUE_SIZE = 16
LEVELS = 8

# Estimate constants for whole cases, in core_clk cycles
REGISTER_ACCESS = 40
OUTPUT_LATENCY = 12
CFG_CYCLE = 5
READY_AFTER_RESET = 6


class Pipeline:
    """Stages C0, C1, C2 (stallable), the fine read, C3, compact, queue and hash.

    A batch is a pair (candidates, survivors) of lane counts.
    """

    def __init__(self, groups=8, loop=5):
        self.groups = groups
        self.loop = loop
        self.cycle = 0
        self.c0 = None
        self.c1 = None
        self.c2 = None
        self.read = None
        self.c3 = None
        self.residual = 0
        self.queue = 0
        self.levels_left = 0
        self.slot_free = []
        self.samples_done = 0
        self.last_issue = -1
        self.stall_cycles = 0
        self.hash_idle = 0

    def flush(self):
        """Discard every batch and sample, as a reset does."""
        self.c0 = self.c1 = self.c2 = self.read = self.c3 = None
        self.residual = 0
        self.queue = 0
        self.levels_left = 0
        self.slot_free = []

    def empty(self):
        stages = (self.c0, self.c1, self.c2, self.read, self.c3)
        return (all(stage is None for stage in stages) and self.residual == 0
                and self.queue == 0 and self.levels_left == 0)

    def step(self, offer):
        """Advance one cycle; offer is a batch or None. Return True when it is taken."""
        now = self.cycle
        queue_start = self.queue
        residual_start = self.residual

        # hash: one level group per cycle while a slot is free
        self.slot_free = [time for time in self.slot_free if time > now]
        if self.levels_left > 0 and len(self.slot_free) < self.groups:
            self.slot_free.append(now + self.loop)
            self.levels_left -= 1
            self.last_issue = now
            if self.levels_left == 0:
                self.samples_done += 1
        elif self.levels_left == 0:
            self.hash_idle += 1
        if self.levels_left == 0 and queue_start > 0:
            self.queue -= 1
            self.levels_left = LEVELS

        # compact
        arriving = self.c3[1] if self.c3 is not None else 0
        held = residual_start + arriving
        if held >= 4:
            self.queue += 4
            self.residual = held - 4
        elif held > 0 and (queue_start == 0 or arriving == 0):
            self.queue += held
            self.residual = 0
        else:
            self.residual = held
        assert self.queue + self.residual <= QUEUE_SIZE

        # stall rule for C2 into the read
        reserved = sum(stage[0] for stage in (self.read, self.c3) if stage is not None)
        move_c2 = (self.c2 is not None
                   and queue_start + residual_start + reserved + self.c2[0] <= QUEUE_SIZE)
        if self.c2 is not None and not move_c2:
            self.stall_cycles += 1
        c2_free = self.c2 is None or move_c2
        move_c1 = self.c1 is not None and c2_free
        c1_free = self.c1 is None or move_c1
        move_c0 = self.c0 is not None and c1_free
        c0_free = self.c0 is None or move_c0
        taken = offer is not None and c0_free

        self.c3 = self.read
        self.read = self.c2 if move_c2 else None
        if c2_free:
            self.c2 = self.c1 if move_c1 else None
        if c1_free:
            self.c1 = self.c0 if move_c0 else None
        if c0_free:
            self.c0 = offer if taken else None
        self.cycle += 1
        return taken

    def send(self, batch):
        while not self.step(batch):
            pass

    def gap(self, cycles):
        for _ in range(cycles):
            self.step(None)

    def drain(self):
        while not self.empty():
            self.step(None)
        self.gap(OUTPUT_LATENCY)


def cycles_per_sample(batches, groups=8, loop=5):
    pipeline = Pipeline(groups, loop)
    for batch in batches:
        pipeline.send(batch)
    while not pipeline.empty():
        pipeline.step(None)
    return (pipeline.last_issue + 1) / pipeline.samples_done, pipeline


def workload_batches(rays, seed, all_lanes=False):
    """Rays of 132 samples with one run of 2 to 6 survivors at a uniform start."""
    generator = random.Random(seed)
    batches = []
    for _ in range(rays):
        length = generator.randint(2, 6)
        start = generator.randint(0, 132 - length)
        for first in range(0, 132, 4):
            survivors = sum(1 for sample in range(first, first + 4) if start <= sample < start + length)
            candidates = 4 if all_lanes and survivors else survivors
            batches.append((candidates, survivors))
    return batches


def long_run_batches(periods):
    return ([(4, 4)] * 16 + [(0, 0)] * 517) * periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--loop", type=int, default=5)
    parser.add_argument("--rays", type=int, default=20000)
    arguments = parser.parse_args()

    def report(name, batches):
        figure, pipeline = cycles_per_sample(batches, arguments.groups, arguments.loop)
        lanes = 4 * len(batches)
        culled = 1 - pipeline.samples_done / lanes
        print("%-48s %7.3f cycles/sample  culled %6.3f%%  hash idle %5.1f%%  C2 stalled %5.1f%%"
              % (name, figure, 100 * culled, 100 * pipeline.hash_idle / pipeline.cycle,
                 100 * pipeline.stall_cycles / pipeline.cycle))

    print("GROUPS %d, slot loop %d cycles, survivor queue %d" % (arguments.groups, arguments.loop, QUEUE_SIZE))
    report("sustained workload, candidates = survivors", workload_batches(arguments.rays, 1))
    report("sustained workload, run batches all candidates", workload_batches(arguments.rays, 1, all_lanes=True))
    report("long run, 16 full + 517 empty batches", long_run_batches(200))


if __name__ == "__main__":
    main()
