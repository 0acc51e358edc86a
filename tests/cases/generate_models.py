#!/usr/bin/env python3
"""Write the testbench case for the rules fixed by the protocol models' counterexamples.

Usage: python3 tests/cases/generate_models.py [--check]

The case models.txt uses the commands of generate.py.  It holds one scenario per
counterexample, each after a core reset and with its own seed.
"""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import generate as gen  # noqa: E402

ref = gen.ref
BANNER = "// made by tests/cases/generate_models.py; regenerate with: python3 tests/cases/generate_models.py"


class Case(gen.Case):
    def begin(self, seed, title):
        # a core reset clears the registers too, so every scenario starts from the power-on state
        if self.sent_packets:
            self.quiet(200)
            self.reset_core()
        self.rng = random.Random(seed)
        self.next_key = self.rng.randrange(1 << 20) << 8
        self.note(title)

    def save(self, check=False):
        tight = self.tight + self.model.tight
        assert not tight, f"{self.name}: " + "; ".join(tight)
        text = "\n".join([BANNER] + self.lines + ["X"]) + "\n"
        path = HERE / f"{self.name}.txt"
        if check:
            if not path.exists() or path.read_text() != text:
                raise SystemExit(f"{path.name} is out of date")
        else:
            path.write_text(text)
        return len(text)

    def psn_write_waiting(self, qp, psn):
        # every block of the queue pair leaves before the write is made, so its purge demotes none of them
        value = psn | ref.ACTIVE << 24
        self.model.write_register(ref.REG_QP_PSN + 8 * qp, value)
        self.emit("RA", ref.REG_QP_PSN + 8 * qp, value)


# design review, row M1

def psn_write(case):
    case.begin(31, "design review, row M1")
    case.setup()
    b = case.open(0x21, 0x000400, 0x00C00, block=4)
    case.quiet(32)

    case.note("QP_PSN write during the packet that continues a parked block, its blocks held by dma_awready")
    plans = b.message(16)
    assert [plan.packet.opcode for plan in plans] == [ref.FIRST, ref.MIDDLE, ref.LAST]
    case.send(plans[0])
    case.quiet()
    case.dma(aw=0xFF)
    case.send(plans[1])
    case.emit("WP", case.packets)
    case.psn_write_waiting(0x21, 0x001000)
    case.emit("C", 300)
    case.emit("RP")
    case.dma()
    case.emit("RJ")
    b.psn, b.interval = 0x001000, 40
    case.send_all(b.message(3))
    case.quiet()
    case.check_contexts([0x21])

    case.note("the same with the blocks issued and a write response held")
    plans = b.message(16)
    held = case.model.destination(0x21, (b.interval - 2) % ref.RING_BLOCKS)
    case.send(plans[0])
    case.quiet()
    case.emit("BH", held)
    case.send(plans[1])
    case.emit("WP", case.packets)
    case.psn_write_waiting(0x21, 0x002000)
    case.emit("C", 300)
    case.emit("RP")
    case.emit("BR")
    case.emit("RJ")
    b.psn, b.interval = 0x002000, 80
    case.send_all(b.message(3))
    case.quiet()
    case.check_contexts([0x21])

    case.note("the same with dma_wready low and an ICRC error of the next packet after the blocks are issued")
    plans = b.message(16, icrc_faults=(2,))
    case.send(plans[0])
    case.quiet()
    case.dma(w=0xFF)
    case.send(plans[1])
    case.send(plans[2], gap=60)
    case.emit("WP", case.packets - 1)
    case.psn_write_waiting(0x21, 0x003000)
    case.emit("C", 300)
    case.emit("RP")
    case.dma()
    case.emit("RJ")
    b.psn, b.interval = 0x003000, 110
    case.send_all(b.message(3))
    case.quiet()
    case.check_contexts([0x21])
    case.check_error_map()


# design review, row M2

def resend(case):
    case.begin(32, "design review, row M2")
    case.setup()

    parked = [case.open(n, 0x100 * n, 0x100 * n + 0x40, block=(3 * n) % 128, version=6 if n % 3 else 4)
              for n in range(64)]
    z = case.open(0x51, 0x00A000, 0x05100)
    y = case.open(0x50, 0x007000, 0x05000, version=6)
    dropped = [case.open(0x40 + n, 0x010000 * (n + 1), 0x06000 + 0x10 * n, block=(11 * n) % 128) for n in range(11)]
    case.quiet(32)
    parked_messages = [s.message(7, mtu=1024) for s in parked]
    assert all(len(m) == 4 for m in parked_messages)

    case.note("64 queue pairs take every parking place")
    case.send_all([m[0] for m in parked_messages])
    case.quiet()
    assert case.model.parked == ref.PARKING_PLACES

    case.note("a QP_PSN write clears a pending resend record while an error record holds the link")
    case.dma(cpl=0xFF)
    case.send(gen.Stream(case, 0x52, 0, 0).message(1)[0])
    case.emit("C", 100)
    plans = z.message(7, mtu=1024)
    events = case.send(plans[0])
    assert isinstance(events[-1], ref.ResendRecord) and case.lines[-1].startswith("E 2")
    # the write below clears the record before the link is free to load it
    case.lines.pop()
    case.reg_write(ref.REG_QP_PSN + 8 * 0x51, 0x00B000 | ref.ACTIVE << 24)
    case.emit("C", 20)
    case.dma()
    case.quiet()

    case.note("after the write an out-of-order packet of that queue pair is accepted")
    z.psn, z.interval = 0x00B000, 20
    renewed = z.message(7, mtu=1024)
    case.send(renewed[1])
    case.quiet()

    case.note("11 queue pairs find no parking place, and their next PSNs are discarded with a resend record")
    dropped_messages = [s.message(7, mtu=1024) for s in dropped]
    for m in dropped_messages:
        events = case.send(m[0])
        assert isinstance(events[-1], ref.ResendRecord)
    case.quiet()
    for m in dropped_messages:
        events = case.send(m[1])
        assert events == [ref.ResendRecord(m[0].packet.qp, m[0].packet.psn)]
    case.quiet()
    case.note("further PSNs of one of them give at least one more record")
    case.send_all(dropped_messages[0][2:])
    case.quiet()

    case.note("the parked queue pairs continue in order")
    case.send_all([m[1] for m in parked_messages])
    case.quiet()
    for index in (2, 3):
        case.send_all([m[index] for m in parked_messages])
    case.quiet()
    assert case.model.parked == 0

    case.note("go-back-N: each dropped queue pair sends its message again from E")
    case.send_all([renewed[0]] + renewed[2:])
    case.send_all(gen.interleave(dropped_messages))
    case.quiet()
    assert not case.model.waiting

    case.note("a packet whose bitmap bit is set, or whose PSN lies just behind E, is discarded without a record")
    plans = y.message(7, mtu=1024)
    case.send(plans[1])
    case.quiet()
    assert case.send(plans[1]) == []
    case.quiet()
    case.send(plans[0])
    case.quiet()
    assert case.send_all([plans[1], plans[0]]) == []
    case.quiet()
    case.send_all(plans[2:])
    case.quiet()
    case.check_error_map()
    case.check_contexts([0x50, 0x51, 0x00, 0x3F] + [s.qp for s in dropped[::5]])


# design review, row M3

def back_to_back(case):
    case.begin(33, "design review, row M3")
    case.setup()
    streams = [case.open(0x68 + n, 0x000100 * (n + 1), 0x04800 + 0x100 * n, block=9 * n, version=6 if n % 2 else 4)
               for n in range(4)]
    case.quiet(32)

    case.note("a short LAST packet followed at once by the next PSN of the same queue pair")
    for s in streams:
        plans = []
        for blocks, mtu in ((2, 1032), (1, 4096), (3, 1496), (2, 1024), (2, 1032), (9, 4096), (2, 1024), (3, 4096)):
            plans += s.message(blocks, mtu=mtu)
        assert min(p.beats for p in plans) <= 2
        case.send_all(plans)
        case.quiet()
    case.check_contexts([s.qp for s in streams])

    case.note("a short LAST packet of another queue pair between a short LAST packet and the next PSN")
    for _ in range(3):
        for pair in (streams[:2], streams[2:]):
            groups = [s.message(2, mtu=1032) + s.message(1) for s in pair]
            assert all([p.beats <= 2 for p in g] == [False, True, False] for g in groups)
            case.send_all(gen.interleave(groups))
        case.quiet()
    case.check_contexts([s.qp for s in streams])
    case.check_error_map()


# design review, row M4

def merge(case):
    case.begin(34, "design review, row M4")
    case.setup()

    def merges(first_qp, count, blocks, mtu, beats, faulty):
        streams = [case.open(first_qp + n, 0x000200 * (n + 1), 0x100 * (first_qp + n), block=13 * n,
                             version=6 if beats > 1 and n % 2 else 4) for n in range(count)]
        case.quiet(32)
        messages = [s.message(blocks, mtu=mtu, icrc_faults=(1,) if n < faulty else ())
                    for n, s in enumerate(streams)]
        assert all(len(m) == 2 and m[1].beats == beats for m in messages)
        case.send_all([m[0] for m in messages])
        case.quiet()
        case.send_all([m[1] for m in messages[:-1]])
        last = streams[-1]
        case.send(messages[-1][1], probe=case.model.destination(last.qp, (last.interval - 1) % ref.RING_BLOCKS))
        case.quiet()
        case.check_contexts([s.qp for s in streams])

    case.note("one-beat LAST packets merge into beat 7 in bank 3 behind the merges of failing packets")
    merges(0x70, 4, 2, 1024, 1, 3)
    case.note("the same behind the merges of good packets")
    merges(0x74, 4, 2, 1024, 1, 0)
    case.note("LAST packets of four beats merge into beat 5 in bank 1 behind the merges of failing packets")
    merges(0x78, 4, 3, 1400, 4, 3)
    case.note("the same behind the merges of good packets")
    merges(0x7C, 4, 3, 1400, 4, 0)
    case.check_error_map()


# design review, row M5

def slots(case):
    case.begin(35, "design review, row M5")
    case.setup()
    # 128 slots cover the tracker, the parking places and a worst packet, so the failing case cannot be built and
    # the case checks instead that a stall with most slots parked or held by disorder clears
    streams = [case.open(n, 0x40 * n, 0x80 * n + 0x20, block=(5 * n) % 128,
                         version=6 if n % 2 else 4) for n in range(64)]
    case.quiet(32)
    messages = [s.message(11, mtu=1024) for s in streams]
    assert all(len(m) == 6 for m in messages)
    holders = 9

    case.note("64 parked blocks, and out-of-order packets of 9 of those queue pairs hold two tracker entries each")
    case.send_all([m[0] for m in messages])
    case.quiet()
    case.send_all([m[2] for m in messages[:holders]])
    case.quiet()
    assert case.model.parked == ref.PARKING_PLACES and len(case.model.waiting) == 2 * holders

    case.note("dma_awready held low while their in-order packets complete blocks, so that ingress stalls")
    case.dma(aw=0xFF)
    case.send_all([m[index] for index in (1, 3, 4) for m in messages[:holders]])
    case.emit("C", 1500)
    case.dma()
    case.quiet()

    case.note("every queue pair ends its message")
    case.send_all([m[5] for m in messages[:holders]])
    case.send_all([m[index] for index in range(1, 6) for m in messages[holders:]])
    case.quiet()
    assert case.model.parked == 0 and not case.model.waiting
    case.check_error_map()
    case.check_contexts([s.qp for s in streams[::9]])


# the bench ends a run at its eighth error, so M2 goes last to let the others finish
SCENARIOS = [psn_write, back_to_back, merge, slots, resend]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if the committed case differs")
    args = parser.parse_args()
    # the watchdog counts from power-on, so it covers the budgets of every scenario
    case = Case("models", 0, 380000)
    for scenario in SCENARIOS:
        packets, beats = case.sent_packets, case.sent_beats
        scenario(case)
        print(f"{scenario.__name__:14s} {case.sent_packets - packets:4d} packets {case.sent_beats - beats:6d} beats")
    size = case.save(args.check)
    print(f"{case.name:14s} {case.sent_packets:4d} packets {case.sent_beats:6d} beats {size:8d} bytes")


if __name__ == "__main__":
    main()
