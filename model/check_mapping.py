#!/usr/bin/env python3
# Bank mapping enumeration

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prs_model as model

LANE_COUNTS = [3, 4, 5, 6]
CLEAR_LAG = 3
STALL_PATTERNS = 8


def design_bank(subcarrier):
    return model.bank_of(subcarrier)


def wrong_bank(subcarrier):
    return subcarrier % model.BANKS


def paired_bank(subcarrier):
    return (subcarrier // 2 + subcarrier // 12) % model.BANKS


def wide_word(subcarrier):
    return subcarrier // 12


# Each mapping is a bank function and a word function.
MAPPINGS = {
    "design": (design_bank, model.word_of),
    "wrong": (wrong_bank, model.word_of),
    "paired": (paired_bank, model.word_of),
    "wide": (design_bank, wide_word),
}


class Mapping:
    def __init__(self, bank_function, word_function):
        count = 12 * model.MAX_PRB
        self.bank = [bank_function(s) for s in range(count)]
        self.word = [word_function(s) for s in range(count)]
        self.half = [model.half_of(s) for s in range(count)]

    def location(self, subcarrier):
        return self.bank[subcarrier], self.word[subcarrier]

    def tone(self, subcarrier):
        return (self.bank[subcarrier], self.word[subcarrier],
                self.half[subcarrier])


class Outcome:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.example = None

    def fail(self, example):
        self.failures += 1
        if self.example is None:
            self.example = example

    def held(self):
        return self.failures == 0


# (a) one step's tones in distinct banks

def comb_subcarriers(comb, offset):
    return [comb * m + offset for m in range(12 * model.MAX_PRB // comb)]


def step_slices(total, lanes):
    return [(start, min(start + lanes, total))
            for start in range(0, total, lanes)]


def check_step_banks(mapping, lanes):
    outcome = Outcome("step banks")
    for comb in model.COMB_SIZES:
        for offset in range(comb):
            subcarriers = comb_subcarriers(comb, offset)
            for nprb in range(1, model.MAX_PRB + 1):
                total = 12 * nprb // comb
                for step, (start, end) in enumerate(step_slices(total,
                                                                lanes)):
                    banks = [mapping.bank[s] for s in subcarriers[start:end]]
                    if len(set(banks)) != len(banks):
                        outcome.fail("K=%d offset %d N=%d step %d banks %s"
                                     % (comb, offset, nprb, step, banks))
    return outcome


# (b) eight consecutive subcarriers in distinct banks

def check_beat_banks(mapping):
    outcome = Outcome("beat banks")
    for start in range(12 * model.MAX_PRB - model.TONES_PER_BEAT + 1):
        banks = [mapping.bank[s]
                 for s in range(start, start + model.TONES_PER_BEAT)]
        if len(set(banks)) != len(banks):
            outcome.fail("subcarriers %d to %d banks %s"
                         % (start, start + 7, banks))
    return outcome


# (c) step c writes in the cycle that step c+2 reads

def check_accumulation(mapping, lanes):
    outcome = Outcome("accumulation")
    for comb in model.COMB_SIZES:
        for offset in range(comb):
            subcarriers = comb_subcarriers(comb, offset)
            for nprb in range(1, model.MAX_PRB + 1):
                total = 12 * nprb // comb
                steps = [{mapping.location(s) for s in subcarriers[a:b]}
                         for a, b in step_slices(total, lanes)]
                for step in range(len(steps) - 2):
                    shared = steps[step] & steps[step + 2]
                    if shared:
                        outcome.fail("K=%d offset %d N=%d steps %d and %d "
                                     "share %s" % (comb, offset, nprb, step,
                                                   step + 2, sorted(shared)))
    return outcome


# (d) readout with clears, under stalls

def readout_cycles(beats, generator, lag, fixed_delay):
    # List per cycle the beat read (or None) and the beats cleared.
    cycles = []
    read_cycle = {}
    beat = 0
    cycle = 0
    while beat < beats or cycle <= max(read_cycle.values(), default=0) + lag:
        read = None
        if beat < beats and (generator is None or generator.random() < 0.5):
            read = beat
            read_cycle[beat] = cycle
            beat += 1
        cycles.append([read, []])
        cycle += 1
    final = read_cycle[beats - 1]
    for cleared in range(beats):
        if fixed_delay:
            when = read_cycle[cleared] + lag
        elif cleared + lag < beats:
            when = read_cycle[cleared + lag]
        else:
            when = final + 1 + cleared - (beats - lag)
        while when >= len(cycles):
            cycles.append([None, []])
        cycles[when][1].append(cleared)
    return cycles


def beat_subcarriers(beat, nprb):
    return range(8 * beat, min(8 * beat + 8, 12 * nprb))


def check_readout(mapping, lag, fixed_delay=False, name="readout"):
    outcome = Outcome(name)
    for nprb in range(1, model.MAX_PRB + 1):
        beats = model.beats_per_symbol(nprb)
        for pattern in range(STALL_PATTERNS):
            generator = None if pattern == 0 else random.Random(
                nprb * 1000 + pattern)
            read_at = {}
            cleared_at = {}
            for cycle, (read, clears) in enumerate(
                    readout_cycles(beats, generator, lag, fixed_delay)):
                reads = set()
                if read is not None:
                    for s in beat_subcarriers(read, nprb):
                        reads.add(mapping.location(s))
                        read_at[s] = cycle
                writes = []
                for beat in clears:
                    for s in beat_subcarriers(beat, nprb):
                        writes.append(mapping.location(s))
                        cleared_at[s] = cycle
                if len(clears) > 1 or len(set(writes)) != len(writes):
                    outcome.fail("N=%d cycle %d clears beats %s in one bank "
                                 "word" % (nprb, cycle, clears))
                shared = reads & set(writes)
                if shared:
                    outcome.fail("N=%d pattern %d cycle %d reads beat %s and "
                                 "clears beats %s at %s"
                                 % (nprb, pattern, cycle, read, clears,
                                    sorted(shared)))
            for s in range(12 * nprb):
                if s not in cleared_at or cleared_at[s] <= read_at[s]:
                    outcome.fail("N=%d subcarrier %d cleared before it is "
                                 "read" % (nprb, s))
            tones = [mapping.tone(s) for s in range(12 * nprb)]
            if len(set(tones)) != len(tones):
                outcome.fail("N=%d two subcarriers share a bank tone" % nprb)
    return outcome


# (e) zero sweep

def check_sweep(mapping):
    outcome = Outcome("sweep")
    written = set()
    for cycle in range(model.BANK_WORDS):
        writes = [(bank, cycle) for bank in range(model.BANKS)]
        banks = [bank for bank, _ in writes]
        if len(set(banks)) != len(banks):
            outcome.fail("cycle %d writes one bank twice" % cycle)
        written.update(writes)
    for s in range(12 * model.MAX_PRB):
        if mapping.location(s) not in written:
            outcome.fail("subcarrier %d at %s is not swept"
                         % (s, mapping.location(s)))
    return outcome


def main():
    parser = argparse.ArgumentParser(description="Enumerate the bank "
                                     "mapping against the bank schedules.")
    parser.add_argument("--mapping", choices=sorted(MAPPINGS),
                        default="design")
    parser.add_argument("--clear-lag", type=int, default=CLEAR_LAG,
                        help="beats between a read and its clear")
    arguments = parser.parse_args()
    mapping = Mapping(*MAPPINGS[arguments.mapping])
    lag = arguments.clear_lag
    print("mapping: %s, clear lag %d beats" % (arguments.mapping, lag))

    # Check what does not depend on LANES
    print("checking eight consecutive subcarriers")
    beat = check_beat_banks(mapping)
    print("checking readout clears over %d stall patterns" % STALL_PATTERNS)
    readout = check_readout(mapping, lag)
    print("checking zero sweep")
    sweep = check_sweep(mapping)
    print("checking readout clears at a fixed %d cycles (informative)" % lag)
    fixed = check_readout(mapping, lag, fixed_delay=True,
                          name="clear at a fixed %d cycles" % lag)

    results = {}
    for lanes in LANE_COUNTS:
        print("checking LANES = %d" % lanes)
        results[lanes] = [check_step_banks(mapping, lanes), beat,
                          check_accumulation(mapping, lanes), readout, sweep]

    print()
    print("LANES  (a) step  (b) beat  (c) accum  (d) readout  (e) sweep")
    for lanes in LANE_COUNTS:
        marks = ["held" if outcome.held() else "FAIL"
                 for outcome in results[lanes]]
        print("%5d  %8s  %8s  %9s  %11s  %9s" % ((lanes,) + tuple(marks)))
    print()
    for lanes in LANE_COUNTS:
        for outcome in results[lanes]:
            if not outcome.held():
                print("LANES %d %s: %d failures, first: %s"
                      % (lanes, outcome.name, outcome.failures,
                         outcome.example))
    print("informative, not required: %s %s"
          % (fixed.name, "held" if fixed.held() else
             "fails (%d), first: %s" % (fixed.failures, fixed.example)))

    passed = all(outcome.held() for outcome in results[model.LANES])
    print("LANES = %d: %s" % (model.LANES, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
