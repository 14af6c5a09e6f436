#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prs_model as model
from prs_model import Resource

FULL_TURN = 1 << 24
EIGHTH_TURN = 1 << 21


class Case:
    def __init__(self, name, table, ant_en, seed, occasions=1, run=1,
                 stim=None, patterns=None, stop=0):
        self.name = name
        self.table = table
        self.ant_en = ant_en
        self.seed = seed
        self.occasions = occasions
        self.run = run
        self.stim = stim
        self.patterns = patterns or {}
        self.stop = stop


def scheduled_stim(case):
    # List the symbols of every resource that runs, in table order, until
    # the occasion stop clears run.
    stim = []
    registers = model.Registers()
    registers.edge(write=(model.ADDR_OCC_STOP, case.stop))
    registers.edge(write=(model.ADDR_CTRL, case.run | (case.ant_en << 4)))
    for occasion in range(case.occasions):
        if not registers.run:
            break
        first = 1
        for index, resource in enumerate(case.table):
            if not resource.runs_in(occasion):
                continue
            pattern = case.patterns.get(index, model.PATTERN_GENERATED)
            beats = model.beats_per_symbol(resource.nprb)
            for symbol in range(resource.symbols()):
                stim.append(model.stim_word(pattern, first, 1, symbol == 0,
                                            beats))
                first = 0
        registers.edge(walk_end=True)
    return stim


# Cases

def workload():
    table = [
        Resource(comb=2, re_offset=0, nprb=216, nsym=2, nrep=4,
                 cinit=0x1E2D3C4B, m0=0, theta0=0x0A5F31, alpha=0x001234,
                 beta=0x2C0000),
        Resource(comb=2, re_offset=1, nprb=216, nsym=2, nrep=4,
                 cinit=0x3456789A, m0=144, theta0=0xD3C2B1,
                 alpha=FULL_TURN - 0x000A5F, beta=0x123456),
    ]
    return Case("workload", table, 0xF, 0x2545F492)


def partial():
    table = [
        Resource(comb=12, re_offset=0, nprb=24, nsym=12, nrep=4,
                 cinit=0x00C0FFEE, m0=0, theta0=0x200000, alpha=0x000800,
                 beta=0x040000),
        Resource(comb=12, re_offset=7, nprb=24, nsym=12, nrep=4,
                 cinit=0x7ABCDEF0, m0=300, theta0=0x7F0011,
                 alpha=0xFFF000, beta=0xE00000),
    ]
    return Case("partial", table, 0x1, 0x6A09E667)


def idle():
    table = [
        Resource(comb=2, re_offset=0, nprb=216, nsym=2, nrep=4,
                 cinit=0x1E2D3C4B, theta0=0x0A5F31, alpha=0x001234,
                 beta=0x2C0000),
    ]
    return Case("idle", table, 0x0, 0xBB67AE85, occasions=0, run=0)


def small():
    table = [
        Resource(comb=2, re_offset=1, nprb=6, nsym=2, nrep=2,
                 cinit=0x0000ABCD, m0=5, theta0=0x123456, alpha=0x010101,
                 beta=0x300000),
    ]
    return Case("small", table, 0xF, 0x3C6EF372)


def combs():
    table = [
        Resource(comb=2, re_offset=0, nprb=1, nsym=2, nrep=3,
                 cinit=0x11111111, theta0=0x000100, alpha=0x00F000,
                 beta=0x111111),
        Resource(comb=4, re_offset=1, nprb=3, nsym=4, nrep=1,
                 cinit=0x22222222, theta0=0x400000, alpha=0x002000),
        Resource(comb=6, re_offset=0, nprb=5, nsym=6, nrep=1,
                 cinit=0x33333333, m0=37, theta0=0x5A5A5A, alpha=0x0003FF),
        Resource(comb=12, re_offset=5, nprb=7, nsym=12, nrep=1,
                 cinit=0x44444444 & 0x7FFFFFFF, theta0=0x800000,
                 alpha=0xFFFC00),
        Resource(comb=12, re_offset=11, nprb=1, nsym=5, nrep=3,
                 cinit=0x7FFFFFFE, m0=2047, theta0=0xC00000,
                 alpha=0x123456, beta=0x654321),
        Resource(comb=2, re_offset=1, nprb=13, nsym=1, nrep=2,
                 cinit=0x55555555, theta0=0x0F0F0F, alpha=0x000777,
                 beta=0x800000),
        Resource(comb=6, re_offset=4, nprb=11, nsym=3, nrep=2,
                 cinit=0x66666666, m0=500, theta0=0xABCDEF,
                 alpha=0x00ABCD, beta=0x0DCBA0),
        Resource(comb=4, re_offset=3, nprb=1, nsym=3, nrep=2,
                 cinit=0x00000000, m0=1, theta0=0x333333, alpha=0x040000,
                 beta=0x0A0A0A),
    ]
    return Case("combs", table, 0xF, 0xA54FF53A)


def stalls():
    table = [
        Resource(comb=4, re_offset=2, nprb=20, nsym=4, nrep=2,
                 cinit=0x0F1E2D3C, m0=12, theta0=0x3A0000, alpha=0x00C000,
                 beta=0x0B0000),
        Resource(comb=6, re_offset=1, nprb=9, nsym=6, nrep=1,
                 cinit=0x13579BDF, m0=0, theta0=0x010203, alpha=0x002468),
    ]
    return Case("stalls", table, 0xF, 0x510E527F)


def framing():
    table = [
        Resource(comb=4, re_offset=0, nprb=4, nsym=4, nrep=2,
                 cinit=0x2468ACE0, theta0=0x100000, alpha=0x008000,
                 beta=0x200000),
        Resource(comb=2, re_offset=0, nprb=3, nsym=2, nrep=1,
                 cinit=0x0BADCAFE, theta0=0x777777, alpha=0x001000),
    ]
    word = model.stim_word
    generated = model.PATTERN_GENERATED
    # A 4-PRB symbol is 6 beats. Line 3 has no last, so it swallows line 4.
    stim = [
        word(generated, 1, 1, 1, 6),
        word(generated, 0, 1, 0, 4),
        word(generated, 0, 1, 0, 9),
        word(generated, 0, 0, 0, 6),
        word(generated, 0, 1, 0, 6),
        word(model.PATTERN_ZERO, 0, 1, 0, 6),
        word(generated, 0, 1, 0, 6),
        word(generated, 0, 1, 0, 6),
        word(generated, 0, 1, 0, 6),
        word(generated, 0, 1, 1, 5),
        word(generated, 0, 1, 0, 5),
    ]
    return Case("framing", table, 0xF, 0x9B05688C, stim=stim)


def muted():
    table = [
        Resource(comb=2, re_offset=0, nprb=4, nsym=2, nrep=1, mute=0x0002,
                 cinit=0x01020304, theta0=0x111111, alpha=0x002222,
                 beta=0x333333),
        Resource(enable=0, comb=4, re_offset=0, nprb=8, nsym=4, nrep=1,
                 cinit=0x05060708, theta0=0x444444),
        Resource(comb=6, re_offset=2, nprb=3, nsym=6, nrep=1, mute=0x0003,
                 cinit=0x090A0B0C, m0=99, theta0=0x555555, alpha=0x006666),
    ]
    return Case("muted", table, 0xF, 0x1F83D9AB, occasions=3)


def saturation():
    # Resource 0 needs the extra bit of the scale shift to stay in range.
    # Resource 1 (S < K) and resource 2 (a single hit) would saturate under a
    # shift of ceil(log2(S*R/K)) + 1, which counts hits as S*R/K.
    table = [
        Resource(comb=2, re_offset=0, nprb=2, nsym=2, nrep=2,
                 cinit=0x0ACE1ACE, theta0=EIGHTH_TURN),
        Resource(comb=12, re_offset=0, nprb=2, nsym=2, nrep=4,
                 cinit=0x0BEEF000, theta0=EIGHTH_TURN),
        Resource(comb=2, re_offset=1, nprb=1, nsym=1, nrep=1,
                 cinit=0x00FACADE, theta0=EIGHTH_TURN),
    ]
    patterns = {0: model.PATTERN_FULL_SCALE, 1: model.PATTERN_FULL_SCALE,
                2: model.PATTERN_FULL_SCALE}
    return Case("saturation", table, 0xF, 0x5BE0CD19, patterns=patterns)


def stop():
    # The muted table again, armed to stop after three walks of which the
    # second finds no runnable resource. The walk would otherwise go on.
    table = muted().table
    return Case("stop", table, 0xF, 0x1F83D9AB, occasions=6, stop=3)


def restart_resource():
    return Resource(comb=2, re_offset=1, nprb=4, nsym=2, nrep=2,
                    cinit=0x0135ACE7, m0=9, theta0=0x2B1F0C,
                    alpha=0x00F1E2, beta=0x1C0000)


def restart():
    # One resource of six-beat symbols, run again after an occasion stop.
    return Case("restart", [restart_resource()], 0xF, 0x7137449A)


def handover_table(cinit, m0, theta0, alpha, beta):
    return [
        restart_resource(),
        Resource(comb=4, re_offset=2, nprb=6, nsym=3, nrep=1, cinit=cinit,
                 m0=m0, theta0=theta0, alpha=alpha, beta=beta),
    ]


def handover():
    # Two resources whose handover the testbench delays by holding the
    # first grid at the outputs.
    table = handover_table(0x06D7E5F4, 71, 0x6E0D3A, 0x0042F1, 0x0A0B0C)
    return Case("handover", table, 0xF, 0x7137449A)


def rewrite():
    # The handover table with new words 1 to 5 in resource 1, written
    # while the first grid is held.
    table = handover_table(0x5B9C0D1E, 1203, 0xC17A22, 0xFF9D07, 0x3E0F00)
    return Case("rewrite", table, 0xF, 0x7137449A)


CASES = [workload, partial, idle, small, combs, stalls, framing, muted,
         saturation, stop, restart, handover, rewrite]


# Checks of a case's purpose

def resource_streams(resource, pattern, seed):
    beats = model.beats_per_symbol(resource.nprb)
    stim = [model.stim_word(pattern, symbol == 0, 1, symbol == 0, beats)
            for symbol in range(resource.symbols())]
    return model.generate_streams(stim, seed, 1)[0]


def accumulate_with_shift(resource, stream, shift):
    grid = model.Grid(resource.nprb)
    position = 0
    for rep in range(resource.nrep):
        for symbol in range(resource.nsym):
            tones, position, _, _ = model.frame_symbol(stream, position,
                                                       resource.nprb)
            grid.accumulate(tones, model.symbol_plan(resource, rep, symbol),
                            shift)
    return grid


def plan_shift(resource):
    ratio = resource.nsym * resource.nrep / resource.comb
    shift = math.ceil(math.log2(ratio)) + 1
    return max(0, min(15, shift))


def check_saturation(case, result):
    flags = [record[1] & 0xF for record in result.records]
    if flags != [0x0, 0x0, 0x0]:
        raise AssertionError("saturation flags %s" % flags)
    first, second, third = case.table
    stream = resource_streams(first, model.PATTERN_FULL_SCALE, case.seed)
    narrow = accumulate_with_shift(first, stream, first.shift() - 1)
    if not narrow.sum_saturations:
        raise AssertionError("resource 0 would not saturate without the "
                             "extra shift bit")
    print("  resource 0: shift %d, %d sum saturations with shift %d"
          % (first.shift(), narrow.sum_saturations, first.shift() - 1))
    for index, resource in ((1, second), (2, third)):
        stream = resource_streams(resource, model.PATTERN_FULL_SCALE,
                                  case.seed)
        exact = accumulate_with_shift(resource, stream, resource.shift())
        if exact.saturated:
            raise AssertionError("resource %d saturates" % index)
        older = accumulate_with_shift(resource, stream, plan_shift(resource))
        if not older.saturated:
            raise AssertionError("resource %d would not saturate under the "
                                 "S*R/K shift" % index)
        print("  resource %d: shift %d clean, shift %d saturates"
              % (index, resource.shift(), plan_shift(resource)))


def check_framing(result):
    flags = [((record[0] >> 24) & 0xF, (record[0] >> 28) & 0xF)
             for record in result.records]
    if flags != [(0xF, 0xF), (0x0, 0x0)]:
        raise AssertionError("framing flags %s" % flags)


def check_stop(result):
    runs = [(record[0] & 0xFF, (record[0] >> 8) & 0xFFFF)
            for record in result.records]
    if runs != [(0, 0), (0, 2), (2, 2)]:
        raise AssertionError("stop runs %s" % runs)
    registers = result.registers
    if (registers.run, registers.stop_hit, registers.count,
            registers.occasions) != (0, 1, 0, 3):
        raise AssertionError("stop registers run %d stop_hit %d count %d "
                             "occasions %d"
                             % (registers.run, registers.stop_hit,
                                registers.count, registers.occasions))


def check_muted(result):
    runs = [(record[0] & 0xFF, (record[0] >> 8) & 0xFFFF)
            for record in result.records]
    if runs != [(0, 0), (0, 2), (2, 2)]:
        raise AssertionError("muted runs %s" % runs)


# Output

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def register_writes(case):
    writes = []
    for index, resource in enumerate(case.table):
        for word, value in enumerate(resource.words()[:6]):
            writes.append((model.ADDR_CFG + 32 * index + 4 * word, value))
    writes.append((model.ADDR_NUM_RES, len(case.table)))
    if case.stop:
        writes.append((model.ADDR_OCC_STOP, case.stop))
    writes.append((model.ADDR_CTRL, case.run | (case.ant_en << 4)))
    return ["%04x%08x" % write for write in writes]


# Register reads of the occasion stop sequence

STATE = (model.ADDR_CTRL, model.ADDR_STATUS, model.ADDR_OCC_COUNT,
         model.ADDR_OCC_STOP)


class StopSequence:
    # Expected reads of the testbench's OCC_STOP sequence, which runs the
    # small case's single resource once per occasion.

    def __init__(self, ant_en):
        self.ctrl = 1 | (ant_en << 4)
        self.registers = model.Registers()
        self.reads = []

    def expect(self, *addresses):
        for address in addresses:
            self.reads.append((address, self.registers.read(address)))

    def write(self, address, value):
        self.registers.edge(write=(address, value))
        if address == model.ADDR_CTRL and self.registers.run:
            self.registers.busy = 1

    def walk_end(self, write=None):
        # The resource has left every antenna. While run stays 1 the next
        # occasion's resource starts and waits for its tones.
        self.registers.busy = 0
        self.registers.edge(write=write, walk_end=True)
        self.registers.busy = self.registers.run

    def occasion(self, count):
        self.write(model.ADDR_OCC_STOP, count)
        self.write(model.ADDR_CTRL, self.ctrl)

    def build(self):
        registers = self.registers
        ctrl = self.ctrl

        # Reset values and the revision
        self.expect(model.ADDR_ID, model.ADDR_OCC_STOP, model.ADDR_STATUS)

        # Count of 1 written with the root gate closed
        self.write(model.ADDR_NUM_RES, 1)
        self.write(model.ADDR_OCC_STOP, 1)
        self.expect(model.ADDR_OCC_STOP)
        self.write(model.ADDR_CTRL, ctrl)
        self.walk_end()
        self.expect(*STATE)

        # Count of 2, disarmed after one walk and armed again
        self.occasion(2)
        self.walk_end()
        self.expect(model.ADDR_OCC_STOP, model.ADDR_OCC_COUNT,
                    model.ADDR_STATUS)
        self.write(model.ADDR_OCC_STOP, 0)
        self.expect(model.ADDR_OCC_STOP)
        self.walk_end()
        self.expect(model.ADDR_CTRL, model.ADDR_OCC_STOP,
                    model.ADDR_OCC_COUNT, model.ADDR_STATUS)
        self.write(model.ADDR_OCC_STOP, 2)
        self.walk_end()
        self.walk_end()
        self.expect(*STATE)

        # CTRL read in the expiry cycle, then a core reset
        self.occasion(1)
        registers.busy = 0
        self.expect(model.ADDR_CTRL)
        self.walk_end()
        registers.core_reset()
        self.write(model.ADDR_NUM_RES, 1)

        # STATUS and OCC_STOP read in the expiry cycle
        for address in (model.ADDR_STATUS, model.ADDR_OCC_STOP):
            self.occasion(1)
            registers.busy = 0
            self.expect(address)
            self.walk_end()
            self.expect(*STATE)

        # OCC_STOP written in the walk-end cycle and in the cycle before
        self.occasion(1)
        self.walk_end(write=(model.ADDR_OCC_STOP, 1))
        self.expect(*STATE)
        self.walk_end()
        self.expect(*STATE)
        self.occasion(1)
        self.write(model.ADDR_OCC_STOP, 1)
        self.walk_end()
        self.expect(*STATE)

        # CTRL written in the expiry cycle and in the cycle after
        self.occasion(1)
        self.walk_end(write=(model.ADDR_CTRL, 0x51))
        self.expect(*STATE)
        self.occasion(1)
        self.walk_end()
        self.write(model.ADDR_CTRL, 0x51)
        self.expect(*STATE)
        self.write(model.ADDR_OCC_STOP, 1)
        self.expect(model.ADDR_STATUS)
        self.walk_end()
        self.expect(*STATE)

        # Core reset in mid-count
        self.occasion(3)
        self.walk_end()
        self.expect(model.ADDR_OCC_STOP)
        registers.core_reset()
        self.expect(*STATE)
        self.write(model.ADDR_NUM_RES, 1)
        self.occasion(1)
        self.walk_end()
        self.expect(*STATE)

        # Register reset in mid-count
        self.occasion(3)
        self.walk_end()
        self.expect(model.ADDR_OCC_STOP)
        self.expect(*STATE)
        self.walk_end()
        self.walk_end()
        self.expect(*STATE)

        # Run cleared by the host before the count expires
        self.occasion(2)
        self.walk_end()
        self.write(model.ADDR_CTRL, ctrl & ~1)
        registers.busy = 0
        self.expect(*STATE)
        self.write(model.ADDR_CTRL, ctrl)
        self.walk_end()
        self.expect(*STATE)
        return self.reads


def build(case, directory):
    stim = case.stim if case.stim is not None else scheduled_stim(case)
    streams = model.generate_streams(stim, case.seed)
    result = model.run_block(case.table, len(case.table), case.ant_en,
                             streams, case.occasions, stop=case.stop)

    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)
    write_lines(os.path.join(path, "regs.hex"), register_writes(case))
    write_lines(os.path.join(path, "stim.hex"), ["%08x" % w for w in stim])
    write_lines(os.path.join(path, "seed.hex"), ["%08x" % case.seed])
    for antenna in range(4):
        write_lines(os.path.join(path, "est_a%d.hex" % antenna),
                    [model.pack_beat(last, tones)
                     for last, tones in result.estimates[antenna]])
    write_lines(os.path.join(path, "rec.hex"),
                ["%08x%08x" % (word1, word0)
                 for word0, word1 in result.records])
    if case.stop:
        reads = StopSequence(small().ant_en).build()
        registers = result.registers
        registers.busy = 0
        reads += [(address, registers.read(address)) for address in STATE]
        write_lines(os.path.join(path, "reads.hex"),
                    ["%04x%08x" % read for read in reads])

    # Keep every case clear of sat16(-(-32768)) in the descrambler, because
    # whether it sets the saturation flag is not settled.
    clamps = sum(note[5] for note in result.notes)
    if clamps:
        raise AssertionError("%s: %d descrambler negations of -32768"
                             % (case.name, clamps))

    beats_in = sum(word & 0xFFFF for word in stim)
    beats_out = max(len(beats) for beats in result.estimates)
    print("%-10s %2d resources  ant_en %x  %5d beats in  %4d beats out  "
          "%2d records"
          % (case.name, len(case.table), case.ant_en, beats_in, beats_out,
             len(result.records)))
    for word0, word1 in result.records:
        print("  record: resource %d occasion %d short %x long %x sat %x"
              % (word0 & 0xFF, (word0 >> 8) & 0xFFFF, (word0 >> 24) & 0xF,
                 (word0 >> 28) & 0xF, word1 & 0xF))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    model.self_check()
    for factory in CASES:
        case = factory()
        if arguments.cases and case.name not in arguments.cases:
            continue
        result = build(case, arguments.out)
        if case.name == "saturation":
            check_saturation(case, result)
        elif case.name == "framing":
            check_framing(result)
        elif case.name == "muted":
            check_muted(result)
        elif case.name == "stop":
            check_stop(result)
    print("cases written to %s" % os.path.normpath(arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
