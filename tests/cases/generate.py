#!/usr/bin/env python3
"""Write the testbench case files of Hyrax-RXDP from the reference model.

Usage: python3 tests/cases/generate.py [--check]

Each case is a command script that hyrax_rxdp_tb reads line by line.  All
numbers are hexadecimal.  A run may name several cases (+test=a,b), which the
testbench takes in order with a core reset before each later one, and each
case's watchdog counts from its own start.

    B index key pi                    payload interval: data pattern key and the 8 PI bytes
    P tuser hlen len t0 icrc gap hdr  packet: header length, payload length, interval of its
                                      first payload byte, ICRC, idle cycles before it, header
                                      bytes (byte i at bits 8i+7:8i)
    W addr key qp block kind          expected burst: 0 required with its block record,
                                      1 allowed (any strobes, record optional), 2 required
                                      without a record (error response)
    E kind qp cause psn alt opt       expected record of kind 1 or 2 (psn or alt); opt 1 if optional
    D qp count                        outstanding writes of qp become optional once packet count starts
    RW addr data / RR addr exp mask alt
    RA addr data / RJ / RP            register write in the background, wait for it, check it waits
    Q cycles                          wait for every required output, then idle cycles
    C cycles / WP count / WB count    wait cycles, packets started, beats accepted
    WQ count beat                     wait for count more bursts, then for W beat shown
    WM inside                         wait for W beat 2 to 6 shown (inside 1: beat 1 to 4, and ingress inside
                                      a packet)
    S count / R                       hold ingress after beat count, resume
    IG period low chance              ing_tvalid low for low cycles of each period, or at chance percent
    IO / WO                           hold the next beat until ing_tready is high and raise it in that cycle, wait
    HB count                          fail if more than count ingress beats were accepted (a first beat held)
    AB count                          fail if fewer than count ingress beats were accepted (a first beat admitted)
    DMA aw w b cpl                    ready-low percentages (ff held low) and response delay
    WG period low                     dma_wready also low for low cycles of each period
    WS count                          drop dma_wready for one cycle in mid-burst, count times
    WD count position cycles          cut dma_wready for cycles on a shown beat at a burst position (8 sweeps
                                      0 to 7), once a burst, count times before the next Q
    BE addr / BH addr / BR            error response, hold and release of a burst's response
    BO count                          fail unless exactly count bursts are outstanding
    BS on                             from an error response on, responses of its queue pair earn no record and
                                      its beats shown from the second cycle after carry zero strobes (on 1)
    G on seed                         later P lines go to the go-back-N sender (on 1), which picks a queue pair
                                      at random for each packet and goes back to the PSN of each resend record
    RC cycles / RM cycles             core reset with the engine models, mgmt reset
    RS edges                          core reset pulse with that many core_clk edges inside it
    RN cycles                         mgmt reset from the next mgmt_clk edge, while later lines go on
    RB addr / CM cycles               register read left running once reg_req is taken, wait mgmt_clk cycles
    WA                                wait for a write address shown while dma_awready is low
    L addr                            latency probe on the next packet (0: any block)
    M mode phase                      throughput window: 1 opens, 0 prints the figures, 2 prints the phase's
                                      rates, 3 also fails below 0.75 beats a cycle
    T cycles                          watchdog
    X                                 end of case
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import reference as ref  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BANNER = "// made by tests/cases/generate.py; regenerate with: python3 tests/cases/generate.py"

MUST, MAY, NO_RECORD = 0, 1, 2


class Stream:
    """One queue pair's receive stream: its PSN and the next interval of its ring."""

    def __init__(self, case, qp, psn, page, block=0, version=4):
        self.case = case
        self.qp = qp
        self.psn = psn
        self.page = page
        self.interval = block
        self.version = version

    def message(self, blocks, mtu=4096, faults=None, versions=None, icrc_faults=()):
        """Packets of one WRITE message of whole intervals; faults maps interval to a PI fault."""
        faults = faults or {}
        case = self.case
        first_index = len(case.blocks)
        stream = bytearray()
        for n in range(blocks):
            number = (self.interval + n) % ref.RING_BLOCKS
            key = case.new_key()
            data = ref.pattern_block(key)
            guard = ref.crc16_t10dif(data)
            application = case.model.app_tag
            reference = case.model.reference_tag(self.qp, number)
            fault = faults.get(n)
            if fault == "guard":
                guard ^= 0x0100
            elif fault == "reference":
                reference ^= 0x10
            elif fault == "application":
                application ^= 0x0003
            elif fault == "escape":
                application = 0xFFFF
                reference ^= 0xFFFF0000
            elif fault is not None:
                raise ValueError(fault)
            pi = ref.protection_info(guard, application, reference)
            case.add_interval(key, pi, data)
            stream += data + pi
        total = len(stream)
        assert mtu % 8 == 0
        packets = []
        start = 0
        count = (total + mtu - 1) // mtu
        address = case.model.destination(self.qp, self.interval % ref.RING_BLOCKS)
        for index in range(count):
            end = min(start + mtu, total)
            if count == 1:
                opcode = ref.ONLY
            elif index == 0:
                opcode = ref.FIRST
            elif index == count - 1:
                opcode = ref.LAST
            else:
                opcode = ref.MIDDLE
            position = ref.INTERVAL * self.interval + start
            block = (position // ref.INTERVAL) % ref.RING_BLOCKS
            word = (position % ref.INTERVAL) // 8
            version = versions[index % len(versions)] if versions else self.version
            packet = ref.make_packet(version, opcode, self.qp, self.psn, block, word, bytes(stream[start:end]),
                                     case.rng, reth=(address, 0x1000 + self.qp, total),
                                     corrupt_icrc=index in icrc_faults)
            packets.append(Plan(packet, first_index + start // ref.INTERVAL))
            self.psn = (self.psn + 1) % ref.PSN_MODULUS
            start = end
        self.interval += blocks
        return packets


class Plan:
    def __init__(self, packet, table_index):
        self.packet = packet
        self.table_index = table_index

    @property
    def beats(self):
        return (len(self.packet.wire()) + 63) // 64


class Case:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ref.Placement()
        self.lines = []
        self.blocks = []
        self.keys = {}
        self.next_key = self.rng.randrange(1 << 20) << 8
        self.packets = 0
        self.beats = 0
        self.sent_packets = 0
        self.sent_beats = 0
        self.uncertain = False
        self.late = set()
        self.tight = []
        self.emit("T", watchdog)

    # output

    def emit(self, command, *fields):
        self.lines.append(" ".join([command] + [f"{f:x}" if isinstance(f, int) else f for f in fields]))

    def note(self, text):
        self.lines.append(f"// {text}")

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

    # payload intervals

    def new_key(self):
        self.next_key = (self.next_key + 0x9E5) & 0xFFFFFFFF
        return self.next_key

    def add_interval(self, key, pi, data):
        index = len(self.blocks)
        self.blocks.append((key, pi))
        self.keys[bytes(data)] = key
        self.emit("B", index, key, pi.hex())
        return index

    # registers

    def reg_write(self, address, value):
        for event in self.model.write_register(address, value):
            self._expect(event)
        self.emit("RW", address, value)

    def reg_read(self, address, mask=0xFFFFFFFF, alt=None):
        value = self.model.read_register(address)
        if alt is None and ref.REG_QP_PSN <= address < ref.REG_QP_PSN + 8 * ref.QUEUE_PAIRS and address % 8 == 0:
            choices = self.model.contexts[(address - ref.REG_QP_PSN) // 8].psn_choices
            if len(choices) > 1:
                alt = (value & ~0xFFFFFF) | choices[-1]
        self.emit("RR", address, value & mask, mask, (value if alt is None else alt) & mask)

    def reg_write_background(self, address, value):
        for event in self.model.write_register(address, value):
            self._expect(event)
        self.emit("RA", address, value)

    def setup(self, window=0x0000_0012_8000_0000, app_tag=0x5A5A):
        self.reg_write(ref.REG_WINDOW_HIGH, window >> 32)
        self.reg_write(ref.REG_WINDOW_LOW, window & 0xFFFFFFFF)
        self.reg_write(ref.REG_APP_TAG, app_tag)

    def open(self, qp, psn, page, block=0, version=4):
        self.reg_write(ref.REG_QP_RING + 8 * qp, page)
        self.reg_write(ref.REG_QP_PSN + 8 * qp, psn | ref.ACTIVE << 24)
        return Stream(self, qp, psn, page, block, version)

    # traffic

    def send(self, plan, gap=0, probe=None):
        packet = plan.packet
        if probe is not None:
            self.emit("L", probe)
        header = int.from_bytes(packet.header.ljust(76, b"\0"), "little")
        self.emit("P", packet.tuser, len(packet.header), len(packet.payload), plan.table_index, packet.icrc, gap,
                  f"{header:0152x}")
        self.packets += 1
        self.beats += plan.beats
        self.sent_packets += 1
        self.sent_beats += plan.beats
        events = self.model.receive_packet(packet)
        for event in events:
            self._expect(event)
        return events

    def send_later(self, plan):
        """Give the model a packet now and return its line, for the bench to send after later lines."""
        self.send(plan)
        return self.lines.pop()

    def send_all(self, plans, gap=0):
        events = []
        for plan in plans:
            events += self.send(plan, gap)
        return events

    def _expect(self, event):
        if isinstance(event, ref.Write):
            key = self.keys[event.data]
            assert ref.pattern_block(key) == event.data
            assert event.address == self.model.destination(event.qp, event.number)
            late = event.dma_error or event.address in self.late
            kind = NO_RECORD if late else (MAY if self.uncertain else MUST)
            self.emit("W", event.address, key, event.qp, event.number, kind)
        elif isinstance(event, ref.ErrorRecord):
            psns = event.psns
            self.emit("E", 1, event.qp, event.cause, psns[0], psns[-1], int(self.uncertain))
        elif isinstance(event, ref.ResendRecord):
            self.emit("E", 2, event.qp, 0, event.psn, event.psn, int(self.uncertain or event.repeat))
        elif isinstance(event, ref.Purge):
            self.emit("D", event.qp, self.packets)
        else:
            raise TypeError(event)

    def quiet(self, cycles=64):
        self.model.barrier()
        self.emit("Q", cycles)

    def dma(self, aw=0, w=0, b=0, cpl=0):
        self.emit("DMA", aw, w, b, cpl)

    def dma_error(self, address):
        self.model.arm_dma_error(address)
        self.emit("BE", address)

    def held_error(self, qp):
        """The error response of a held burst, accepted after later packets of its queue pair have committed."""
        events = []
        self.model._fail(qp, ref.CAUSE_DMA, (self.model.contexts[qp].psn,), events)
        for event in events:
            self._expect(event)

    def check_contexts(self, qps, ring_mask=0xFFFFFFFF):
        for qp in qps:
            self.reg_read(ref.REG_QP_PSN + 8 * qp)
            self.reg_read(ref.REG_QP_RING + 8 * qp, mask=ring_mask)

    def check_error_map(self):
        for word in range(8):
            self.reg_read(ref.REG_ERROR_MAP + 4 * word)

    def reset_core(self, cycles=12, edges=None):
        if edges is None:
            self.emit("RC", cycles)
        else:
            self.emit("RS", edges)
        self.tight += self.model.tight
        self.model = ref.Placement()
        self.uncertain = False
        self.packets = 0
        self.beats = 0


def interleave(groups):
    """Round robin over lists of plans."""
    out = []
    longest = max(len(g) for g in groups)
    for index in range(longest):
        for group in groups:
            if index < len(group):
                out.append(group[index])
    return out


def disorder(plans, rng, chance=0.3):
    """Swap neighbouring packets of one stream, at most one PSN apart."""
    plans = list(plans)
    index = 0
    while index + 1 < len(plans):
        if rng.random() < chance:
            plans[index], plans[index + 1] = plans[index + 1], plans[index]
            index += 2
        else:
            index += 1
    return plans


def renumbered(plan, psn, rng):
    """The same payload under another PSN."""
    packet = plan.packet
    return Plan(ref.make_packet(packet.version, packet.opcode, packet.qp, psn % ref.PSN_MODULUS, packet.block,
                                packet.word, packet.payload, rng), plan.table_index)


# cases

def case_workload():
    case = Case("workload", 11, 60000)
    case.setup()
    rng = case.rng
    layout = [(0x03, 0x000100, 0x00010, 0), (0x11, 0xFFFFF0, 0x00020, 100), (0x40, 0x123456, 0x00030, 64),
              (0x82, 0x000000, 0x3FFF0, 120), (0xC8, 0x7FFFFE, 0x01230, 30), (0xFF, 0x00ABCD, 0x00100, 90)]
    streams = [case.open(qp, psn, page, block, 6 if n % 2 else 4) for n, (qp, psn, page, block) in enumerate(layout)]
    case.quiet(32)
    groups = []
    for n, stream in enumerate(streams):
        plans = []
        target = 150 if n < 2 else 70
        total = 0
        while total < target:
            blocks = rng.choice([1, 2, 5, 8, 9, 16, 23, 31])
            mtu = rng.choice([4096, 4096, 4096, 2048])
            plans += stream.message(blocks, mtu, versions=[4, 6] if n == 2 else None)
            total += blocks
        groups.append(disorder(plans, rng))
    case.emit("M", 1)
    case.send_all(interleave(groups))
    case.quiet(200)
    case.emit("M", 0)
    case.check_contexts([s.qp for s in streams])
    case.check_error_map()
    return case


def case_latency():
    case = Case("latency", 12, 20000)
    case.setup()
    a = case.open(0x21, 0x10, 0x00400)
    b = case.open(0x22, 0x20, 0x00500, block=5, version=6)
    case.quiet(32)

    case.note("one block in one packet")
    plans = a.message(1)
    case.send(plans[0], probe=case.model.destination(0x21, 0))
    case.quiet(64)

    case.note("a block that a packet boundary splits")
    plans = a.message(2, mtu=1024)
    case.send(plans[0], probe=case.model.destination(0x21, 1))
    case.quiet(64)
    case.send(plans[1], probe=case.model.destination(0x21, 2))
    case.quiet(64)

    case.note("a full-size packet; the probe takes the first of its seven blocks")
    plans = b.message(8)
    case.send(plans[0], probe=0)
    case.quiet(64)
    case.send(plans[1], probe=case.model.destination(0x22, 12))
    case.quiet(64)

    case.note("a packet that completes a split block and a whole one")
    plans = b.message(3, mtu=1024)
    case.send(plans[0], probe=case.model.destination(0x22, 13))
    case.quiet(64)
    case.send(plans[1], probe=0)
    case.quiet(64)
    case.emit("F")
    return case


def case_errors():
    case = Case("errors", 13, 80000)
    case.setup()
    qps = {"icrc": 0x10, "guard": 0x11, "reference": 0x12, "application": 0x13, "escape": 0x14,
           "duplicate": 0x15, "bitmap": 0x16, "distance": 0x17, "idle": 0x18, "dma": 0x19,
           "wrap": 0x1A, "behind": 0x1B, "outside": 0x1C}
    first_psns = {"wrap": 0xFFFFFA, "behind": 0xFFFFFB, "outside": 0x000001}
    streams = {name: case.open(qp, first_psns.get(name, 0x100 * qp), 0x40 * qp, block=qp)
               for name, qp in qps.items() if name != "idle"}
    case.quiet(32)

    case.note("a good message first, so that each purge meets written blocks")
    opening = {name: s.message(2, mtu=1024) for name, s in streams.items()}
    case.send_all(interleave(list(opening.values())))
    case.quiet()

    case.note("one fault of each kind and the PSNs that are discarded, queue pairs interleaved")
    groups = []
    groups.append(streams["icrc"].message(4, mtu=1024, icrc_faults=(1,)))
    groups.append(streams["guard"].message(3, mtu=1024, faults={1: "guard"}))
    groups.append(streams["reference"].message(1, faults={0: "reference"}))
    groups.append(streams["application"].message(2, faults={1: "application"}))
    groups.append(streams["escape"].message(2, faults={0: "escape"}))
    far = streams["distance"].message(2)
    groups.append([renumbered(plan, plan.packet.psn + ref.PSN_WINDOW, case.rng) for plan in far])
    dma = streams["dma"]
    case.dma_error(case.model.destination(dma.qp, (dma.interval + 1) % ref.RING_BLOCKS))
    groups.append(dma.message(3))
    duplicate = streams["duplicate"].message(3, mtu=1024)
    groups.append(duplicate + [duplicate[1]])
    bitmap = streams["bitmap"].message(4, mtu=1024)
    groups.append([bitmap[0], bitmap[2], bitmap[2]])
    # d = 8 across the wrap, an opening packet again at d = 2^24 - 8, and d = 2^24 - 9
    wrap = streams["wrap"].message(1)
    assert wrap[0].packet.psn == 0xFFFFFC
    groups.append([renumbered(wrap[0], 0x000004, case.rng)])
    behind = streams["behind"].message(11, mtu=1024)
    assert len(behind) == 6 and behind[-1].packet.psn == 0x000002
    groups.append(behind + [opening["behind"][0]])
    outside = streams["outside"].message(1)
    assert outside[0].packet.psn == 0x000003
    groups.append([renumbered(outside[0], 0xFFFFFA, case.rng)])
    groups.append(Stream(case, qps["idle"], 0, 0, block=3).message(1))
    case.send_all(interleave(groups))
    case.quiet(100)

    case.note("the queue pairs with discarded packets go on in order")
    case.send_all([bitmap[1]] + streams["bitmap"].message(1))
    case.send_all(streams["duplicate"].message(2, mtu=1024))
    case.send_all(streams["behind"].message(2, mtu=1024))
    case.quiet()
    case.check_contexts([qps["duplicate"], qps["bitmap"], qps["behind"]])

    case.note("packets of a queue pair in error are dropped without a record")
    for name in ("icrc", "guard", "reference", "wrap"):
        case.send_all(streams[name].message(2, mtu=1024))
    case.quiet(100)
    case.check_error_map()
    case.check_contexts(qps.values(), ring_mask=0x00FFFFFF)

    case.note("leave error and place again over the purged blocks")
    for name, qp in qps.items():
        if name == "idle":
            streams[name] = case.open(qp, 0x500, 0x40 * qp, block=3)
        else:
            stream = streams[name]
            stream.interval -= 2
            stream.psn = 0x200 * qp
            case.reg_write(ref.REG_QP_PSN + 8 * qp, stream.psn | ref.ACTIVE << 24)
    case.check_error_map()
    case.send_all(interleave([s.message(3, mtu=1024) for s in streams.values()]))
    case.quiet()
    case.check_contexts(qps.values())
    case.check_error_map()
    return case


def case_purge():
    case = Case("purge", 14, 60000)
    case.setup()
    a = case.open(0x31, 0x1000, 0x00800)
    b = case.open(0x32, 0x2000, 0x00900)
    c = case.open(0x33, 0x3000, 0x00A00)
    d = case.open(0x34, 0x4000, 0x00B00)
    e = case.open(0x35, 0x5000, 0x00C00)
    f = case.open(0x05, 0x6000, 0x00D00)
    g = case.open(0x07, 0x7000, 0x00E00)
    case.quiet(32)

    case.note("error during a W stall, then another queue pair takes the freed slots")
    case.dma(w=0xFF)
    case.send_all(a.message(3))
    case.emit("C", 80)
    case.send_all(a.message(2, mtu=1024, icrc_faults=(0,)))
    case.send_all(b.message(6) + b.message(3, mtu=1024))
    case.emit("C", 200)
    case.dma()
    case.quiet()
    case.check_contexts([0x31, 0x32])

    case.note("clear an error while writes of the queue pair are queued")
    case.dma(w=0xFF)
    case.send_all(c.message(5))
    case.emit("C", 40)
    case.send_all(c.message(1, icrc_faults=(0,)))
    case.emit("C", 100)
    # the model drops this packet before the write, as the RTL does while the write waits for the W channel
    dropped = case.send_later(Stream(case, 0x33, 0x3040, 0x00A00, block=100).message(1)[0])
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x33, 0x3100 | ref.ACTIVE << 24)
    case.emit("C", 150)
    case.note("a dropped packet of the queue pair restarts the write's wait")
    case.lines.append(dropped)
    case.emit("C", 150)
    case.emit("RP")
    case.dma()
    case.emit("RJ")
    c.psn = 0x3100
    c.interval -= 6
    case.send_all(c.message(6))
    case.quiet()
    case.check_contexts([0x33])

    case.note("ring write during a packet of the same queue pair")
    case.send_all(d.message(2))
    case.quiet()
    case.send_all(d.message(9))
    case.emit("WP", case.packets)
    case.reg_write_background(ref.REG_QP_RING + 8 * 0x34, 0x00F00)
    case.emit("RJ")
    d.page = 0x00F00
    case.send_all(d.message(4))
    case.quiet()
    case.check_contexts([0x34])

    case.note("error response during a packet of the same queue pair")
    plans = e.message(2)
    held = case.model.destination(0x35, 1)
    case.dma_error(held)
    case.emit("BH", held)
    case.send_all(plans)
    case.emit("C", 60)
    late = e.message(8)
    case.send(late[0])
    case.emit("WP", case.packets)
    case.emit("WB", case.beats - 40)
    case.emit("BR")
    case.send(late[1])
    case.quiet()
    context = case.model.contexts[0x35]
    assert context.state == ref.ERROR and context.cause == ref.CAUSE_DMA
    case.reg_read(ref.REG_QP_PSN + 8 * 0x35)
    case.check_error_map()

    case.note("a late response of a queue pair in error is not charged to the next owner of its slot")
    plans = f.message(2)
    held = case.model.destination(0x05, 1)
    case.emit("BH", held)
    case.emit("BE", held)
    case.send_all(plans)
    case.emit("C", 60)
    case.send_all(f.message(1, icrc_faults=(0,)))
    case.emit("C", 60)
    case.send_all(g.message(12) + g.message(20, mtu=2048))
    case.emit("C", 100)
    case.emit("BR")
    case.quiet()
    case.reg_read(ref.REG_QP_PSN + 8 * 0x07)
    case.reg_read(ref.REG_QP_PSN + 8 * 0x05)
    case.check_error_map()
    return case


def case_core_reset():
    case = Case("core_reset", 15, 60000)
    case.setup()
    streams = [case.open(0x41 + n, 0x100 * n, 0x1000 + 0x10 * n, block=7 * n) for n in range(3)]
    case.quiet(32)
    case.uncertain = True
    case.dma(aw=20, w=25, b=6, cpl=20)
    case.send_all(interleave([s.message(40) for s in streams]))
    case.emit("WB", 400)
    case.emit("WM")
    case.note("reset in mid-burst, then ingress and a register read in the first cycle after it")
    case.reset_core()
    case.dma()
    fresh = Stream(case, 0x44, 0, 0, block=2)
    case.send(fresh.message(1)[0])
    case.reg_read(ref.REG_STATUS)
    case.quiet()
    case.reg_read(ref.REG_WINDOW_HIGH)
    case.reg_read(ref.REG_APP_TAG)
    case.check_contexts([0x41, 0x42, 0x43, 0x44])
    case.check_error_map()

    case.setup(window=0x0000_00AB_4000_0000, app_tag=0x1234)
    streams = [case.open(0x41 + n, 0x200 * n, 0x2000 + 0x10 * n, block=9 * n) for n in range(3)]
    case.send_all(interleave([s.message(5) for s in streams]))
    case.quiet()

    case.note("reset with ingress paused in mid-packet and a register write on its way")
    case.uncertain = True
    plans = streams[0].message(9)
    case.send(plans[0])
    case.emit("S", case.beats - 25)
    case.emit("WB", case.beats - 25)
    case.emit("C", 40)
    case.emit("RA", ref.REG_QP_RING + 8 * 0x70, 0x1357)
    case.reset_core()
    case.emit("R")
    case.model.write_register(ref.REG_QP_RING + 8 * 0x70, 0x1357)
    case.reg_read(ref.REG_QP_RING + 8 * 0x70)
    case.setup(window=0x0000_00AB_4000_0000, app_tag=0x1234)
    stream = case.open(0x41, 0x300, 0x2000, block=9)
    case.send_all(stream.message(3) + stream.message(1))
    case.quiet()
    case.check_contexts([0x41])
    case.check_error_map()

    case.note("reset with ingress inside a packet and W inside a burst, then a beat raised in the first cycle of "
              "ing_tready and a read in the first mgmt_clk cycle after initialization")
    streams = [case.open(0x41 + n, 0x400 * n, 0x3000 + 0x10 * n, block=11 * n) for n in range(3)]
    case.quiet(32)
    case.uncertain = True
    case.send_all(interleave([s.message(30) for s in streams]))
    case.emit("WB", case.beats - 500)
    case.emit("WM", 1)
    case.reset_core()
    case.emit("IO")
    case.send(Stream(case, 0x45, 0, 0, block=4).message(1)[0])
    case.emit("WO")
    case.reg_read(ref.REG_STATUS)
    case.quiet()
    case.check_contexts([0x41, 0x45])
    case.check_error_map()
    return case


def case_mgmt_reset():
    case = Case("mgmt_reset", 16, 60000)
    case.setup()
    a = case.open(0x51, 0x10, 0x3000)
    b = case.open(0x52, 0x20, 0x3100)
    case.quiet(32)

    case.note("mgmt reset in mid-traffic with an access in progress")
    case.send_all(interleave([a.message(24), b.message(24)]))
    case.emit("WB", 300)
    case.emit("RA", ref.REG_QP_RING + 8 * 0x60, 0x2222)
    case.emit("C", 3)
    case.emit("RM", 3)
    case.reg_read(ref.REG_ID)
    case.reg_read(ref.REG_QP_RING + 8 * 0x60, alt=0x2222)
    case.quiet()
    case.check_contexts([0x51, 0x52])

    case.note("mgmt reset while a ring write waits for a packet of its queue pair")
    plans = a.message(7)
    assert len(plans) == 1
    case.send(plans[0])
    case.emit("S", case.beats - 20)
    case.emit("WB", case.beats - 20)
    case.emit("RA", ref.REG_QP_RING + 8 * 0x51, 0x3500)
    case.emit("C", 200)
    case.emit("RP")
    case.emit("RM", 2)
    case.reg_read(ref.REG_QP_RING + 8 * 0x51, alt=0x3500)
    case.emit("R")
    case.quiet()
    case.reg_write(ref.REG_QP_RING + 8 * 0x51, 0x3500)
    a.page = 0x3500
    case.send_all(interleave([a.message(6), b.message(6)]))
    case.quiet()
    case.check_contexts([0x51, 0x52])

    case.note("mgmt reset while a QP_PSN write waits for the queue pair's queued writes")
    case.dma(w=0xFF)
    case.send_all(b.message(4))
    case.emit("C", 100)
    case.emit("RA", ref.REG_QP_PSN + 8 * 0x52, 0x000300 | ref.ACTIVE << 24)
    case.emit("C", 200)
    case.emit("RP")
    case.emit("RM", 3)
    case.dma()
    case.quiet()
    # the write may have been cancelled or made, and making it again gives the same context either way
    case.reg_write(ref.REG_QP_PSN + 8 * 0x52, 0x000300 | ref.ACTIVE << 24)
    b.psn = 0x000300
    case.send_all(b.message(2))
    case.quiet()
    case.check_contexts([0x51, 0x52])
    case.check_error_map()

    case.note("reset with W inside a burst and ingress paused inside a packet, which resumes in the first core_clk "
              "cycle after it, and a read in the first mgmt_clk cycle")
    case.dma(w=50)
    plans = interleave([a.message(14), b.message(14)])
    assert len(plans) >= 3
    case.send_all(plans)
    pause = case.beats - sum(plan.beats for plan in plans[2:]) + 20
    case.emit("S", pause)
    case.emit("WB", pause)
    case.emit("WM", 1)
    case.emit("RM", 3)
    case.emit("R")
    case.reg_read(ref.REG_ID)
    case.dma()
    case.quiet()
    case.check_contexts([0x51, 0x52])

    case.note("mgmt reset across the last steps of a QP_PSN write, with a DMA error of another queue pair waiting")
    # The write waits for the held error response of another queue pair. Releasing it one cycle later in each trial
    # moves the end of that wait across the cancel, so that the cancel meets each step from the wait to the write.
    target = case.open(0x58, 0x000400, 0x3200)
    for trial, delay in enumerate(range(8, 32)):
        qp = 0x80 + trial
        other = case.open(qp, 0x000040, 0x3400 + 0x10 * trial)
        case.quiet(16)
        held = case.model.destination(qp, 0)
        case.dma_error(held)
        case.emit("BH", held)
        case.send_all(other.message(1))
        case.emit("C", 60)
        address = ref.REG_QP_PSN + 8 * target.qp
        before = case.model.read_register(address)
        value = (0x000500 + trial) | ref.ACTIVE << 24
        case.reg_write_background(address, value)
        case.emit("C", 60)
        case.emit("RN", 2)
        case.emit("C", delay)
        case.emit("BR")
        case.quiet(32)
        # The write may have been cancelled or made. An engine left in its write step acknowledges the next read
        # with the data of the one before, so each trial reads the target first and ends on the other's error context.
        case.reg_read(address, alt=before)
        case.reg_read(ref.REG_QP_PSN + 8 * qp)
        case.reg_write(address, value)
    case.check_contexts([target.qp] + list(range(0x80, 0x98)))
    case.check_error_map()
    return case


def case_write_cancel():
    case = Case("write_cancel", 28, 40000)
    case.setup()
    target = case.open(0x59, 0x000800, 0x3300)
    case.quiet(16)

    case.note("mgmt reset across the read, data and write steps of a QP_PSN write that resumes after a DMA error")
    # Same trial as the end of mgmt_reset, with the release of the held response later, where the cancel now meets
    # the last steps of the write.
    for trial, delay in enumerate(range(30, 46)):
        qp = 0x98 + trial
        other = case.open(qp, 0x000080, 0x3600 + 0x10 * trial)
        case.quiet(16)
        held = case.model.destination(qp, 0)
        case.dma_error(held)
        case.emit("BH", held)
        case.send_all(other.message(1))
        case.emit("C", 60)
        address = ref.REG_QP_PSN + 8 * target.qp
        before = case.model.read_register(address)
        value = (0x000900 + trial) | ref.ACTIVE << 24
        case.reg_write_background(address, value)
        case.emit("C", 60)
        case.emit("RN", 2)
        case.emit("C", delay)
        case.emit("BR")
        case.quiet(32)
        case.reg_read(address, alt=before)
        case.reg_read(ref.REG_QP_PSN + 8 * qp)
        case.reg_write(address, value)
    case.check_contexts([target.qp] + list(range(0x98, 0xA8)))
    case.check_error_map()
    return case


def case_short_core_reset():
    case = Case("short_core_reset", 34, 40000)
    for edges in (1, 2):
        if edges > 1:
            case.reset_core()
        case.note(f"core reset pulse with {edges} core_clk edges inside while a write address waits")
        case.setup()
        streams = [case.open(0x61 + n, 0x500 * n, 0x4000 + 0x10 * n, block=5 * n) for n in range(3)]
        case.quiet(16)
        case.uncertain = True
        case.dma(aw=0xFF)
        case.send_all(interleave([s.message(6) for s in streams]))
        case.emit("WA")
        case.emit("C", 8)
        case.reset_core(edges=edges)
        # the engine raises dma_awready at the first edge after the pin rises
        case.dma()
        case.reg_read(ref.REG_STATUS)
        case.reg_read(ref.REG_APP_TAG)
        case.setup(window=0x0000_0034_C000_0000, app_tag=0x0F0F)
        stream = case.open(0x64, 0x40, 0x4100, block=3)
        case.send_all(stream.message(3))
        case.quiet()
        case.check_contexts([0x61, 0x64])
        case.check_error_map()
    return case


def case_short_mgmt_reset():
    case = Case("short_mgmt_reset", 35, 20000)
    case.setup(window=0x0000_0056_0000_0000, app_tag=0x3C3C)
    case.quiet(16)
    case.note("mgmt reset pulse between two mgmt_clk edges across a WINDOW_HIGH read, then an APP_TAG write")
    for delay in range(6):
        case.emit("RB", ref.REG_WINDOW_HIGH)
        case.emit("CM", delay)
        case.emit("RM", 0)
        case.reg_write(ref.REG_APP_TAG, 0x6100 + delay)
        case.reg_read(ref.REG_APP_TAG)
    case.reg_read(ref.REG_WINDOW_HIGH)
    return case


def case_registers():
    case = Case("registers", 17, 200000)
    case.note("values after reset")
    for address in (ref.REG_ID, ref.REG_STATUS, ref.REG_WINDOW_LOW, ref.REG_WINDOW_HIGH, ref.REG_APP_TAG):
        case.reg_read(address)
    case.check_error_map()
    case.check_contexts([0x00, 0x7F, 0xFF])

    case.note("globals, read-only and unused addresses")
    for address, value in ((ref.REG_WINDOW_LOW, 0xFFFFFFFF), (ref.REG_WINDOW_HIGH, 0xA5A55A5A),
                           (ref.REG_APP_TAG, 0xFFFFFFFF), (ref.REG_WINDOW_LOW, 0x7FFFFFFF),
                           (ref.REG_APP_TAG, 0x12345678), (ref.REG_WINDOW_HIGH, 0x00000001)):
        case.reg_write(address, value)
        case.reg_read(address)
    for address in (ref.REG_ID, ref.REG_STATUS, ref.REG_ERROR_MAP, ref.REG_ERROR_MAP + 0x1C):
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address)
    for address in (0x0001, 0x0006, 0x000F, 0x0014, 0x0018, 0x001C, 0x0022, 0x0040, 0x0800, 0x0FFC, 0x1002, 0x1005,
                    0x1800, 0x1FFC, 0x2000, 0x8000, 0xFFFC):
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address)
    case.check_error_map()
    for address in (ref.REG_WINDOW_LOW, ref.REG_WINDOW_HIGH, ref.REG_APP_TAG):
        case.reg_read(address)

    case.note("every context word: write all, then read all")
    rng = case.rng
    for qp in range(ref.QUEUE_PAIRS):
        case.reg_write(ref.REG_QP_RING + 8 * qp, rng.randrange(1 << 18) | rng.randrange(1 << 14) << 18)
        case.reg_write(ref.REG_QP_PSN + 8 * qp, rng.randrange(1 << 24) | rng.randrange(1 << 8) << 24)
    for qp in range(ref.QUEUE_PAIRS):
        case.reg_read(ref.REG_QP_PSN + 8 * qp)
        case.reg_read(ref.REG_QP_RING + 8 * qp)

    case.note("context writes during traffic of the same queue pair")
    case.setup(window=0x0000_0003_C000_0000, app_tag=0x0F0F)
    a = case.open(0x20, 0xFFFFFE, 0x0400, block=120)
    b = case.open(0x21, 0x000040, 0x0500)
    case.quiet(32)
    case.send_all(interleave([a.message(9), b.message(9)]))
    case.emit("WP", case.packets)
    case.reg_write_background(ref.REG_QP_RING + 8 * 0x21, 0x0580)
    case.emit("RJ")
    b.page = 0x0580
    case.quiet()
    plans = a.message(8)
    case.send(plans[0])
    case.emit("WP", case.packets)
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x20, 0x000777 | ref.ACTIVE << 24)
    case.emit("RJ")
    a.psn = 0x000777
    a.interval += 3
    case.send_all(interleave([a.message(4), b.message(4)]))
    case.quiet()
    case.check_contexts([0x20, 0x21])

    case.note("received bitmap")
    plans = b.message(8, mtu=1024)
    assert len(plans) == 5
    case.send_all([plans[0], plans[2], plans[3]])
    case.quiet()
    case.check_contexts([0x21])
    case.send_all([plans[1], plans[4]])
    case.quiet()
    case.check_contexts([0x21])

    case.note("error map words")
    targets = (0x00, 0x1F, 0x20, 0x3F, 0x80, 0xFF)
    for qp in targets:
        if qp == 0x20:
            psn = (a.psn + ref.PSN_WINDOW + 1) % ref.PSN_MODULUS
        else:
            case.reg_write(ref.REG_QP_RING + 8 * qp, 0x100 + qp)
            case.reg_write(ref.REG_QP_PSN + 8 * qp, ref.ACTIVE << 24)
            psn = 0x100
        case.send(Stream(case, qp, psn, 0x100 + qp, block=1).message(1)[0])
    case.quiet()
    case.check_error_map()
    for qp in targets:
        case.reg_read(ref.REG_QP_PSN + 8 * qp)
        case.reg_write(ref.REG_QP_PSN + 8 * qp, 0x9 | ref.IDLE << 24)
    case.check_error_map()
    case.check_contexts(targets)

    case.note("application tag and window changes take effect")
    case.reg_write(ref.REG_APP_TAG, 0x7777)
    case.reg_write(ref.REG_WINDOW_HIGH, 0x00000100)
    case.reg_write(ref.REG_WINDOW_LOW, 0x40000000)
    b.interval += 2
    case.send_all(b.message(3))
    case.quiet()
    case.check_contexts([0x21])

    case.note("an error is cleared while dropped packets of its queue pair follow each other closely")
    c = case.open(0x44, 0x000100, 0x0600, version=6)
    case.send_all(c.message(1, icrc_faults=(0,)))
    case.quiet()
    # three idle cycles keep each first beat ahead of the previous packet's last item in control, while the
    # IPv6 headers hold back each packet's first item
    dropped = Stream(case, 0x44, 0x000200, 0x0600, block=10, version=6)
    for _ in range(24):
        case.send(dropped.message(1)[0], gap=3)
    case.emit("WP", case.packets - 20)
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x44, 0x000200 | ref.ACTIVE << 24)
    case.emit("C", 150)
    case.emit("RP")
    case.emit("RJ")
    c.psn = 0x000200
    case.send_all(c.message(2))
    case.quiet()
    case.check_contexts([0x44])
    case.check_error_map()

    case.note("ring writes of an unchanged page while the next packet of the queue pair follows at each gap")
    e = case.open(0x45, 0x000010, 0x0700)
    for gap in range(24):
        plans = e.message(7) + e.message(1)
        case.send(plans[0])
        case.emit("WP", case.packets)
        case.reg_write_background(ref.REG_QP_RING + 8 * 0x45, 0x0700)
        case.send(plans[1], gap=gap)
        case.emit("RJ")
        case.quiet(16)
    case.check_contexts([0x45])

    case.note("QP_PSN writes while the link forms the error record of their queue pair")
    # the records of the first two queue pairs wait in cpl_data and in the link's record register, so the context
    # lookup of the third starts in the cycle after cpl_ready rises. The ring write makes the QP_PSN write start on
    # a mgmt_clk edge, and the delays move that lookup across the write one cycle at a time, from a record sent
    # before the write to one cleared while it waits.
    trios = [(0xD0 + 3 * n, 0xD1 + 3 * n, 0xD2 + 3 * n) for n in range(4)]
    for qp in range(0xD0, 0xDC):
        case.reg_write(ref.REG_QP_PSN + 8 * qp, 0x000D00 + qp)
    for turn, delay in enumerate(list(range(12, 36)) * 2):
        first, second, target = trios[turn % len(trios)]
        case.dma(cpl=0xFF)
        for qp in (first, second):
            case.send(Stream(case, qp, 0, 0x100 + qp).message(1)[0])
        # the record may still leave if it is presented before the write
        case.uncertain = True
        case.send(Stream(case, target, 0, 0x100 + target).message(1)[0])
        case.uncertain = False
        case.emit("C", 60)
        case.reg_write_background(ref.REG_QP_RING + 8 * target, 0x100 + target)
        case.reg_write_background(ref.REG_QP_PSN + 8 * target, 0x00E000 + delay)
        case.emit("C", delay)
        case.dma()
        case.emit("RJ")
        case.quiet(16)
        for qp in (first, second):
            case.reg_write(ref.REG_QP_PSN + 8 * qp, 0x000D00 + qp)
    case.check_error_map()
    case.check_contexts(range(0xD0, 0xDC))
    return case


def case_register_wait_error():
    case = Case("register_wait_error", 22, 100000)
    case.setup()
    a = case.open(0x70, 0x100, 0x2000)
    b = case.open(0x71, 0x200, 0x2100)
    case.quiet(32)

    case.note("a QP_PSN write waits for two blocks queued behind another queue pair's held error response")
    held = case.model.destination(0x71, 0)
    case.dma_error(held)
    case.emit("BH", held)
    case.send_all(b.message(1))
    case.emit("C", 60)
    case.uncertain = True
    case.send_all(a.message(2))
    case.emit("C", 100)
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x70, 0x000300 | ref.ACTIVE << 24)
    case.emit("C", 100)
    case.emit("RP")
    case.emit("BR")
    case.emit("RJ")
    case.uncertain = False
    case.quiet()
    case.check_contexts([0x70, 0x71])
    case.check_error_map()

    case.note("the error response is released while the write still waits for a packet of its own queue pair")
    c = case.open(0x72, 0x400, 0x2200)
    d = case.open(0x73, 0x500, 0x2300)
    case.quiet(16)
    held = case.model.destination(0x73, 0)
    case.dma_error(held)
    case.emit("BH", held)
    case.send_all(d.message(1))
    case.emit("C", 60)
    plans = c.message(7)
    assert len(plans) == 1
    case.send(plans[0])
    case.emit("S", case.beats - 20)
    case.emit("WB", case.beats - 20)
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x72, 0x000600 | ref.ACTIVE << 24)
    case.emit("C", 100)
    case.emit("BR")
    case.emit("C", 100)
    case.emit("RP")
    case.emit("R")
    case.emit("RJ")
    c.psn = 0x000600
    case.send_all(c.message(2))
    case.quiet()
    case.check_contexts([0x72, 0x73])
    case.check_error_map()

    case.note("the same for a QP_RING write")
    e = case.open(0x74, 0x700, 0x2400)
    f = case.open(0x75, 0x800, 0x2500)
    case.quiet(16)
    held = case.model.destination(0x75, 0)
    case.dma_error(held)
    case.emit("BH", held)
    case.send_all(f.message(1))
    case.emit("C", 60)
    plans = e.message(7)
    assert len(plans) == 1
    case.send(plans[0])
    case.emit("S", case.beats - 20)
    case.emit("WB", case.beats - 20)
    case.reg_write_background(ref.REG_QP_RING + 8 * 0x74, 0x2480)
    case.emit("C", 100)
    case.emit("BR")
    case.emit("C", 100)
    case.emit("RP")
    case.emit("R")
    case.emit("RJ")
    case.send_all(e.message(2))
    case.quiet()
    case.check_contexts([0x74, 0x75])
    case.check_error_map()
    return case


def case_register_own_error():
    case = Case("register_own_error", 23, 100000)
    case.setup()
    a = case.open(0x70, 0x100, 0x2000)
    case.quiet(32)

    case.note("a QP_PSN write waits for the held error response of its own queue pair's block, which it clears")
    held = case.model.destination(0x70, 0)
    case.dma_error(held)
    case.emit("BH", held)
    # the error record may leave before the write clears it
    case.uncertain = True
    case.send_all(a.message(1))
    case.emit("C", 100)
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x70, 0x000300 | ref.ACTIVE << 24)
    case.emit("C", 100)
    case.emit("RP")
    case.emit("BR")
    case.emit("RJ")
    case.uncertain = False
    case.quiet()
    case.check_contexts([0x70])
    case.check_error_map()
    a.psn = 0x000300
    case.send_all(a.message(2))
    case.quiet()
    case.check_contexts([0x70])
    case.check_error_map()
    return case


def case_register_error_run(delay):
    case = Case(f"register_error_run_{delay}", 36, 150000)
    case.setup()
    target = case.open(0x30, 0x100, 0x2000)
    others = [case.open(0x31 + n, 0x200 + 0x100 * n, 0x2100 + 0x100 * n) for n in range(8)]
    case.quiet(32)

    case.note("a QP_PSN write waits behind eight error responses, taken back to back, while a packet of its own "
              "queue pair arrives")
    first = case.model.destination(others[0].qp, others[0].interval)
    for stream in others:
        case.dma_error(case.model.destination(stream.qp, stream.interval))
    case.emit("BH", first)
    for stream in others:
        case.send_all(stream.message(1))
    case.emit("C", 150)
    plans = target.message(1)
    assert len(plans) == 1
    own = case.model.destination(0x30, 0)
    mark = len(case.lines)
    case.send(plans[0])
    # the packet's beats go in after the errors are released
    line = case.lines.pop(next(i for i in range(mark, len(case.lines)) if case.lines[i].startswith("P ")))
    case.reg_write_background(ref.REG_QP_PSN + 8 * 0x30, 0x000300 | ref.ACTIVE << 24)
    case.emit("C", 100)
    case.emit("RP")
    case.emit("BH", own)
    case.emit("BR")
    case.emit("C", delay)
    case.lines.append(line)
    case.emit("C", 300)
    # the write must still wait while the packet's block is issued
    case.emit("RP")
    case.emit("BR")
    case.emit("RJ")
    case.quiet()
    case.check_contexts([0x30] + [stream.qp for stream in others])
    case.check_error_map()
    return case


def case_ordering():
    case = Case("ordering", 18, 60000)
    case.setup()
    a = case.open(0x61, 0x100, 0x4000, block=0)
    b = case.open(0x62, 0x200, 0x4100, block=60, version=6)
    c = case.open(0x63, 0x300, 0x4200, block=10)
    d = case.open(0x64, 0x400, 0x4300, block=20)
    w = case.open(0x65, 0xFFFFFD, 0x4400, block=125)
    x = case.open(0x66, 0x000800, 0x4500, block=40)
    case.quiet(32)

    case.note("messages of 1, 3, 7 and 9 blocks back to back")
    plans = []
    for blocks in (1, 3, 7, 9, 1, 9, 7, 3):
        plans += a.message(blocks)
    for blocks in (1, 3, 7, 9):
        plans += b.message(blocks, mtu=1024)
    case.send_all(plans)
    case.quiet()
    case.check_contexts([0x61, 0x62])

    case.note("alternating queue pairs with short packets")
    plans = interleave([c.message(1) + c.message(1) + c.message(1) + c.message(2, mtu=1024) + c.message(2, mtu=1024),
                        d.message(2, mtu=1024) + d.message(1) + d.message(2, mtu=1024) + d.message(1)])
    case.send_all(plans)
    last_c = c.message(2, mtu=1024)
    last_d = d.message(2, mtu=1024)
    case.send_all([last_c[0], last_d[0], last_c[1], last_d[1]])
    case.quiet()
    case.check_contexts([0x63, 0x64])

    case.note("PSN wrap with disorder")
    plans = w.message(5, mtu=1024) + w.message(6, mtu=2048)
    assert len(plans) == 5
    plans[2], plans[3] = plans[3], plans[2]
    case.send_all(plans)
    case.quiet()
    case.check_contexts([0x65])

    case.note("the whole PSN window received ahead of its first packet")
    plans = x.message(16, mtu=1024)
    assert len(plans) == 9
    case.send_all(plans[7:0:-1])
    case.quiet()
    case.check_contexts([0x66])
    case.send_all([plans[0], plans[8]])
    case.quiet()
    case.check_contexts([0x66])

    # more queue pairs than tracker entries, since a parked block holds no entry
    count = ref.TRACKER_ENTRIES + 8
    assert count <= ref.PARKING_PLACES
    case.note(f"{count} queue pairs: 1040-byte messages at a 1024-byte MTU, then all LAST packets")
    streams = [case.open(0x80 + n, 0x1000 * n, 0x8000 + 0x10 * n, block=(5 * n) % 128) for n in range(count)]
    case.quiet(32)
    for _ in range(2):
        messages = [s.message(2, mtu=1024) for s in streams]
        assert all(m[1].beats == 1 for m in messages)
        case.send_all([m[0] for m in messages])
        case.send_all([m[1] for m in messages])
        case.quiet()

    case.note("LAST packets of one PI word, which fit one beat with no flush, back to back")
    messages = [s.message(2, mtu=1032) for s in streams]
    assert all(len(m[1].packet.payload) == 8 and m[1].beats == 1 for m in messages)
    case.send_all([m[0] for m in messages])
    case.send_all([m[1] for m in messages])
    case.quiet()

    case.note("LAST packets of 3 to 6 beats back to back, so that a first beat can meet the previous packet's first item")
    for turn in range(2):
        messages = [s.message(3, mtu=(1464, 1400, 1336, 1272)[(n + turn) % 4]) for n, s in enumerate(streams)]
        assert {m[1].beats for m in messages} == {3, 4, 5, 6}
        case.send_all([m[0] for m in messages])
        case.send_all([m[1] for m in messages])
        case.quiet()
    case.check_error_map()
    case.check_contexts([s.qp for s in streams[::7]])
    return case


def split_mtu(beat, lane):
    """First packet size of a 3-block message whose boundary falls before a lane of a beat of block 2."""
    return 2 * ref.INTERVAL + 8 * (8 * beat + lane)


def case_merge_queue():
    case = Case("merge_queue", 24, 60000)
    case.setup()
    rng = case.rng

    # queue pair a receives its LAST packet first, so the last item of its FIRST packet merges the low lanes of
    # the split beat. The LAST packet of queue pair b follows that item directly, and the three words of its first
    # beat merge the high lanes of a beat in the same bank, so that merge reaches the bank during a's
    # read-merge-write and waits in its queue
    def pairs(first_qp, low_lanes):
        plans = []
        for beat, lanes in enumerate(low_lanes):
            a = case.open(first_qp + 2 * beat, rng.randrange(1 << 24), 0x0200 + 0x10 * beat, block=(9 * beat) % 128)
            b = case.open(first_qp + 2 * beat + 1, rng.randrange(1 << 24), 0x0300 + 0x10 * beat,
                          block=(9 * beat + 4) % 128)
            own = a.message(3, mtu=split_mtu(beat, lanes))
            other = b.message(3, mtu=split_mtu((beat + 4) % 8, 5))
            assert len(own) == 2 and len(other) == 2
            plans += [other[0], own[1], own[0], other[1]]
        return plans

    case.quiet(32)
    case.note("a merge behind the read-merge-write of each split beat, every channel ready")
    case.send_all(pairs(0x20, [1, 2, 3, 4, 5, 6, 7, 3]))
    case.quiet()
    case.check_contexts(range(0x20, 0x30))

    case.note("the same with dma_wready low at random, so that bank reads fall among the merges")
    case.dma(w=30)
    case.send_all(pairs(0x30, [7, 6, 5, 4, 3, 2, 1, 5]))
    case.quiet()
    case.dma()
    case.check_contexts(range(0x30, 0x40))

    case.note("merges into bank 3 two cycles apart: short LAST packets behind an out-of-order merge in beat 7")
    # each short LAST packet carries lanes 6 and 7 and the PI, so its one data item is a merge and its second
    # beat holds the ICRC alone
    lead = case.open(0x40, 0x000100, 0x0400, block=20)
    tails = [case.open(0x41 + n, 0x000200 * (n + 1), 0x0500 + 0x10 * n, block=(7 * n + 30) % 128) for n in range(6)]
    case.quiet(32)
    own = lead.message(3, mtu=split_mtu(7, 4))
    shorts = [t.message(3, mtu=split_mtu(7, 6)) for t in tails]
    assert all(len(s) == 2 and len(s[1].packet.payload) == 24 for s in shorts)
    case.send_all([s[0] for s in shorts] + [own[1]])
    case.quiet()
    case.send_all([own[0]] + [s[1] for s in shorts])
    case.quiet()
    case.check_contexts(range(0x40, 0x47))
    case.check_error_map()
    return case


def case_parking():
    case = Case("parking", 19, 80000)
    case.setup()
    streams = [case.open(n if n < 64 else 0xF0, 0x10 * n, 0x100 * n, block=(3 * n) % 128, version=6 if n % 3 else 4)
               for n in range(65)]
    case.quiet(32)
    messages = [s.message(7, mtu=1024) for s in streams]
    assert all(len(m) == 4 for m in messages)

    case.note("64 queue pairs interleaved in order, each holding a parked block")
    case.send_all([m[0] for m in messages[:64]])
    case.quiet()
    assert case.model.parked == 64
    case.note("a 65th open block finds no parking place")
    events = case.send(messages[64][0])
    assert any(isinstance(event, ref.ResendRecord) for event in events)
    case.quiet()
    case.check_contexts([0xF0])
    case.note("refused again, while an idle queue pair's error record waits for cpl_ready")
    case.dma(cpl=0xFF)
    events = case.send(Stream(case, 0xF1, 0, 0, block=0).message(1)[0])
    assert any(isinstance(event, ref.ErrorRecord) and event.cause == ref.CAUSE_PSN for event in events)
    events = case.send(messages[64][0])
    assert any(isinstance(event, ref.ResendRecord) for event in events)
    case.emit("C", 200)
    case.dma()
    case.quiet()
    case.check_contexts([0xF0, 0xF1])
    for index in (1, 2, 3):
        case.send_all([m[index] for m in messages[:64]])
    case.quiet()
    assert case.model.parked == 0
    case.note("the refused packet is sent again")
    case.send_all(messages[64])
    case.quiet()
    case.check_error_map()
    case.check_contexts([s.qp for s in streams[::8]] + [0xF0])
    return case


def case_window():
    case = Case("window", 20, 60000)
    case.setup()
    entries = ref.TRACKER_ENTRIES
    # an odd tracker takes one more packet of two blocks, each of which leaves one entry behind
    pairs, odd = divmod(entries - 2, 2)
    tails = 1 + odd
    streams = [case.open(0x90 + n, 0x100 * n, 0x200 * n + 0x20, block=(7 * n) % 128)
               for n in range(pairs + tails + 1)]
    case.quiet(32)
    messages = [s.message(11, mtu=1024) for s in streams[:-1]]
    assert all(len(m) == 6 for m in messages)

    case.note(f"fill the tracker with disorder: {pairs} queue pairs hold two waiting blocks each")
    case.send_all([m[1] for m in messages[:pairs]])
    case.quiet()
    assert len(case.model.waiting) == 2 * pairs
    case.note("a packet of two blocks takes the last two entries")
    for m in messages[pairs:]:
        case.send(m[5])
        case.quiet()
    assert len(case.model.waiting) == entries - 1
    case.note("one more entry overflows the window of a queue pair that holds two")
    events = case.send(messages[0][2])
    assert any(isinstance(e, ref.ErrorRecord) and e.cause == ref.CAUSE_WINDOW for e in events), events
    assert len(case.model.waiting) == entries - 3
    case.quiet()
    case.note("the purged entries serve another queue pair")
    extra = streams[-1].message(3, mtu=1024)
    case.send(extra[1])
    assert len(case.model.waiting) == entries - 2
    case.quiet()
    case.check_error_map()
    case.check_contexts([streams[0].qp, streams[-2].qp, streams[-1].qp])

    case.note("drain in order")
    case.send_all([m[0] for m in messages[1:pairs]])
    case.quiet()
    case.send_all([m[index] for index in (2, 3, 4, 5) for m in messages[1:pairs]])
    for m in messages[pairs:]:
        case.send_all(m[:5])
    case.send(extra[0])
    case.quiet()
    assert not case.model.waiting, case.model.waiting
    assert case.model.parked == 0
    case.check_error_map()
    case.check_contexts([streams[1].qp, streams[-2].qp, streams[-1].qp])

    case.note("queue pairs that each hold the last 40 words and the PI of a block, one entry each")
    # each half of the entries is purged and refilled once, and the second refill leaves two entries for a head
    halves = [[n for n in range(entries) if n % 4 in (half, half + 1)] for half in (0, 2)]
    count = entries + len(halves[0]) + len(halves[1]) - 2
    holders = [case.open(0xB0 + n, 0x20 * n, 0x8000 + 0x10 * n, block=(5 * n) % 128) for n in range(count)]
    early = case.open(0xB0 + count, 0x4000, 0x8000 + 0x10 * count, block=3, version=6)
    assert early.qp < ref.QUEUE_PAIRS
    case.quiet(32)
    messages = [s.message(3, mtu=1232) for s in holders]
    assert all(len(m) == 2 and len(m[1].packet.payload) == 328 for m in messages)
    ahead = entries * 3 // 4
    case.send_all([m[1] for m in messages[:ahead]])
    case.quiet()

    case.note("a packet that starts with the PI of a block arrives ahead of the block's data")
    plans = early.message(3, mtu=1032)
    assert len(plans) == 2 and len(plans[1].packet.payload) == 528
    case.send(plans[1])
    case.quiet()
    case.send(plans[0])
    case.quiet()

    case.note("every entry held, then each half purged in turn and refilled while the other half waits")
    case.send_all([m[1] for m in messages[ahead:entries]])
    case.quiet()
    assert len(case.model.waiting) == entries
    # holders take the entries in arrival order, so every purged entry has a waiting block two entries away
    first = messages[entries:entries + len(halves[0])]
    second = messages[entries + len(halves[0]):]
    for purged, newcomers in zip(halves, (first, second)):
        for n in purged:
            events = case.send(renumbered(messages[n][1], messages[n][0].packet.psn + ref.PSN_WINDOW, case.rng))
            assert any(isinstance(e, ref.ErrorRecord) and e.cause == ref.CAUSE_PSN for e in events), events
        case.quiet()
        case.send_all([m[1] for m in newcomers])
        case.quiet()
    assert len(case.model.waiting) == entries - 2

    case.note("the newest holders complete first, so that their new blocks take the freed slots")
    heads = [m[0] for m in second + first]
    # one at a time while the tracker is nearly full, since each head takes two new entries
    for plan in heads[:4]:
        case.send(plan)
        case.quiet()
    case.send_all(heads[4:])
    case.quiet()
    assert not case.model.waiting, case.model.waiting
    case.check_error_map()
    case.check_contexts([holders[0].qp, holders[3].qp, holders[entries].qp, holders[-1].qp, early.qp])
    return case


def case_stalls():
    case = Case("stalls", 21, 140000)
    case.setup()
    streams = [case.open(0xA0 + 9 * n, 0x40 * n, 0x5000 + 0x10 * n, block=(13 * n) % 128, version=4 + 2 * (n % 2))
               for n in range(8)]
    case.quiet(32)

    case.note("random ready on every channel")
    case.dma(aw=30, w=35, b=12, cpl=30)
    case.send_all(interleave([disorder(s.message(12), case.rng) for s in streams]))
    case.quiet()

    case.note("single-cycle dma_wready drops in mid-burst")
    case.dma()
    case.emit("WS", 12)
    case.send_all(interleave([s.message(4) for s in streams[:4]]))
    case.quiet()

    case.note("long dma_awready stall in mid-traffic: the staging slots fill and ingress stalls")
    case.send_all(interleave([s.message(24) for s in streams]))
    case.emit("WB", case.beats - 1400)
    case.dma(aw=0xFF)
    case.emit("C", 2500)
    case.dma()
    case.quiet()

    case.note("long dma_wready stall in mid-traffic")
    case.send_all(interleave([s.message(24) for s in streams]))
    case.emit("WB", case.beats - 1400)
    case.dma(w=0xFF)
    case.emit("C", 2500)
    case.dma()
    case.quiet()

    case.note("long cpl_ready stall with error records waiting")
    case.send_all(interleave([s.message(7) for s in streams[:4]]))
    case.emit("WB", case.beats - 200)
    case.dma(cpl=0xFF)
    case.send_all(interleave([s.message(3, icrc_faults=(0,)) for s in streams[4:]]))
    case.send_all(interleave([s.message(30) for s in streams[:4]]))
    case.emit("C", 3000)
    case.dma()
    case.quiet()
    case.check_error_map()
    case.check_contexts([s.qp for s in streams])

    case.note("ingress pauses after the opening beats of IPv6 packets, which carry no whole data beat")
    for stream in (streams[1], streams[3]):
        for plan in stream.message(3, mtu=1032):
            start = case.beats
            case.send(plan)
            for pause in (1, 2):
                case.emit("S", start + pause)
                case.emit("WB", start + pause)
                case.emit("C", 5)
            case.emit("R")
    case.quiet()
    case.check_contexts([streams[1].qp, streams[3].qp])

    # the queue pairs that the ICRC faults above left in error take part again
    for stream in streams[4:]:
        case.reg_write(ref.REG_QP_PSN + 8 * stream.qp, stream.psn | ref.ACTIVE << 24)
    case.note("phase 1: full rate in order with every channel ready, at 0.75 beats a cycle or more in and out")
    case.emit("M", 1)
    case.send_all(interleave([s.message(12) for s in streams]))
    case.quiet()
    case.emit("M", 3, 1)

    # phases 2 to 7: the same load under dma_wready patterns, rates reported
    patterns = [("one-cycle drops every 9 cycles", (9, 1), 0), ("one-cycle drops every 8 cycles", (8, 1), 0),
                ("150 of every 200 cycles low", (200, 150), 0), ("random, 25% low", (0, 0), 25),
                ("random, 50% low", (0, 0), 50), ("random, 75% low", (0, 0), 75)]
    for phase, (text, (period, low), chance) in enumerate(patterns, start=2):
        case.note(f"phase {phase}: dma_wready {text}")
        case.dma(w=chance)
        case.emit("WG", period, low)
        case.emit("M", 1)
        case.send_all(interleave([s.message(8) for s in streams[:4]]))
        case.quiet()
        case.emit("M", 2, phase)
    case.emit("WG", 0, 0)
    case.dma()

    case.note("phase 8: ing_tvalid low one cycle in four, inside packets")
    case.emit("IG", 4, 1, 0)
    case.emit("M", 1)
    case.send_all(interleave([s.message(8) for s in streams[:4]]))
    case.quiet()
    case.emit("M", 2, 8)
    case.note("phase 9: ing_tvalid low at random, 30% of cycles")
    case.emit("IG", 0, 0, 30)
    case.emit("M", 1)
    case.send_all(interleave([s.message(8) for s in streams[4:]]))
    case.quiet()
    case.emit("M", 2, 9)
    case.emit("IG", 0, 0, 0)

    case.note("phase 10: one-beat LAST packets back to back, after the FIRST packets of their messages")
    short = [case.open(0x10 + n, 0x800 * n, 0x6000 + 0x10 * n, block=(11 * n) % 128, version=4) for n in range(32)]
    case.quiet(32)
    messages = [s.message(2, mtu=1032) for s in short]
    assert all(m[1].beats == 1 for m in messages)
    case.send_all([m[0] for m in messages])
    case.quiet()
    case.emit("M", 1)
    case.send_all([m[1] for m in messages])
    case.quiet()
    case.emit("M", 2, 10)

    case.note("dma_wready cut for one cycle at each beat position in turn")
    case.emit("WD", 32, 8, 1)
    case.send_all(interleave([s.message(10) for s in streams[:4]]))
    case.quiet()

    case.note("an error response released at each beat of the third burst, with a one-cycle cut at each position")
    # the response of the second burst is held, so that its queue pair enters error a fixed time after the beat
    # of the release; the pairs of release beat and cut position cover every distance between them
    target = streams[0]
    for release in range(8):
        for position in range(8):
            case.emit("WD", 3, position, 1)
            plans = target.message(7)
            assert len(plans) == 1
            held = case.model.destination(target.qp, (target.interval - 6) % ref.RING_BLOCKS)
            case.dma_error(held)
            case.emit("BH", held)
            case.send(plans[0])
            case.emit("WQ", 2, release)
            case.emit("BR")
            case.quiet(16)
            case.reg_write(ref.REG_QP_PSN + 8 * target.qp, target.psn | ref.ACTIVE << 24)
    case.check_contexts([target.qp])

    case.note("long cut on the shown beat at each position while an ICRC error puts its queue pair in error")
    # the faulty packet follows after 40 idle cycles, so that its error lands inside the cut; the beats behind the
    # shown one are first shown after the error record and must carry zero strobes
    target = streams[2]
    for position in range(8):
        case.emit("WD", 1, position, 300)
        plans = target.message(4)
        assert len(plans) == 1
        case.send(plans[0])
        case.send(target.message(1, icrc_faults=(0,))[0], gap=40)
        case.quiet()
        case.reg_write(ref.REG_QP_PSN + 8 * target.qp, target.psn | ref.ACTIVE << 24)
    case.check_error_map()
    case.check_contexts([s.qp for s in streams])

    admission_phases(case)
    return case


# staging slots and the first-beat admission rule of the specification, section Stalls
STAGING_SLOTS = 128
PACKET_SLOTS = 9
NEXT_PACKET_SLOTS = 13
HELD_BEATS = 2


def fill_slots(case, streams, blocks):
    """Whole messages in order, so that each block passes at once and keeps its slot until its write response."""
    plans = []
    turn = 0
    left = blocks
    while left:
        size = min(7, left)
        plans += streams[turn % len(streams)].message(size)
        left -= size
        turn += 1
    events = case.send_all(plans)
    assert sum(isinstance(event, ref.Write) for event in events) == blocks
    case.emit("WP", case.packets)
    case.emit("C", 300)


def admission_phases(case):
    case.quiet()
    assert not case.model.waiting and case.model.parked == 0
    fillers = [case.open(0xE0 + n, 0x100 * n, 0x6000 + 0x100 * n, block=(37 * n) % 128) for n in range(4)]
    first = case.open(0xE4, 0x000400, 0x6400)
    second = case.open(0xE5, 0x000500, 0x6500)

    case.note("with dma_awready low, a first beat waits while fewer staging slots than the reserve are free")
    case.dma(aw=0xFF)
    fill_slots(case, fillers, STAGING_SLOTS - NEXT_PACKET_SLOTS)
    case.send(first.message(1)[0])
    case.emit("WB", case.beats)
    case.emit("C", 100)
    limit = case.beats + HELD_BEATS
    case.send(second.message(1)[0])
    case.emit("C", 300)
    case.emit("HB", limit)
    case.dma()
    case.quiet()

    case.note("the same after an out-of-order packet that takes nine slots, the last of them just before the next first beat")
    for turn, mtu in enumerate((4096, 3904)):
        early = case.open(0xE6 + 2 * turn, 0x000600, 0x6600 + 0x100 * turn)
        follower = case.open(0xE7 + 2 * turn, 0x000700, 0x6700 + 0x100 * turn)
        case.dma(aw=0xFF)
        # the packet's nine blocks then leave one slot fewer than the reserve
        fill_slots(case, fillers, STAGING_SLOTS - (NEXT_PACKET_SLOTS - 1) - PACKET_SLOTS)
        plans = early.message(17, mtu=mtu)
        assert len(plans) == 3
        events = case.send(plans[1])
        assert sum(isinstance(event, ref.Write) for event in events) == PACKET_SLOTS - 2
        assert len(case.model.waiting) == 2
        limit = case.beats + HELD_BEATS
        case.send(follower.message(1)[0])
        case.emit("WB", limit - HELD_BEATS)
        case.emit("C", 300)
        case.emit("HB", limit)
        case.dma()
        case.send_all([plans[0], plans[2]])
        case.quiet()
    case.check_contexts([0xE4, 0xE5, 0xE6, 0xE7, 0xE8, 0xE9])


# duplicates right behind a packet of their own queue pair

def case_duplicate_close():
    case = Case("duplicate_close", 37, 30000)
    case.setup()
    split = case.open(0x26, 0x00F000, 0x0A00, block=2)
    reload = case.open(0x27, 0xFFFFF0, 0x0B00, block=90)
    case.quiet(32)

    # the LAST completes the block that the FIRST parked, and the MIDDLE reloads a parked block, completes it and
    # parks the next; each is sent again 0 and 1 idle cycles behind itself
    case.note("packets sent again right behind themselves, after FIRST packets of 1,024 to 1,496 bytes")
    for mtu in (1024, 1088, 1144, 1208, 1264, 1336, 1400, 1496):
        for stream, blocks in ((split, 3), (reload, 6)):
            for gap in (0, 1):
                plans = stream.message(blocks, mtu=mtu)
                assert len(plans) >= 2 and plans[0].packet.word == 0
                case.send(plans[0], gap=20)
                case.send(plans[1], gap=20)
                case.send(plans[1], gap=gap)
                case.send_all(plans[2:], gap=20)
    case.quiet()
    case.check_contexts([split.qp, reload.qp])
    case.check_error_map()
    return case


def case_duplicate_parking():
    case = Case("duplicate_parking", 38, 40000)
    case.setup()
    trials = [(1, 0), (12, 1), (6, 0)] + [(copy, last) for copy in (1, 2, 3, 4, 8, 12) for last in (0, 1)]
    firsts = [activate(case, 0x20 + n, 0x000200 + 0x100 * n, block=9 * n + 10) for n in range(len(trials))]
    middle = case.open(0x37, 0x7FFFF8, 0x0D00, block=70)
    holders = [activate(case, 0xC0 + n, 0x40 * n, block=5 * n) for n in range(ref.TRACKER_ENTRIES)]
    fillers = [case.open(0xE0 + n, 0x100 * n, 0x6000 + 0x100 * n, block=(37 * n) % 128) for n in range(4)]
    probe = case.open(0xE4, 0x000400, 0x6400)
    case.quiet(32)

    # a queue pair for each trial, so that a block lost in one does not reach the next
    case.note("three FIRST packets each followed by a discarded copy and the LAST right behind it")
    for stream, (copy_gap, last_gap) in zip(firsts[:3], trials[:3]):
        parked_copy_trial(case, stream, copy_gap, last_gap)
    settle(case, 100)

    # A lost block would stop a quiet here, so the fills follow with no quiet. They show the entry or slot that
    # such a block keeps.
    case.note("every tracker entry taken by the out-of-order LAST packets of other queue pairs, which a PSN error "
              "then purges")
    messages = [s.message(3, mtu=1232) for s in holders]
    assert all(len(m) == 2 and len(m[1].packet.payload) == 328 for m in messages)
    case.send_all([m[1] for m in messages])
    assert len(case.model.waiting) == ref.TRACKER_ENTRIES
    settle(case, 100)
    for m in messages:
        events = case.send(renumbered(m[1], m[0].packet.psn + ref.PSN_WINDOW, case.rng))
        assert any(isinstance(e, ref.ErrorRecord) and e.cause == ref.CAUSE_PSN for e in events), events
    assert not case.model.waiting
    settle(case, 300)

    case.note("with dma_awready low, a first beat is admitted while the reserve of staging slots is free")
    case.dma(aw=0xFF)
    fill_slots(case, fillers, STAGING_SLOTS - NEXT_PACKET_SLOTS)
    case.send(probe.message(1)[0])
    case.emit("C", 100)
    case.emit("AB", case.beats)
    case.dma()
    case.quiet()
    case.check_contexts([s.qp for s in firsts[:3]] + [holders[0].qp, holders[-1].qp, probe.qp])
    case.check_error_map()

    case.note("the copy 1 to 12 idle cycles behind, the LAST 0 or 1 idle cycles behind the copy")
    for stream, (copy_gap, last_gap) in zip(firsts[3:], trials[3:]):
        parked_copy_trial(case, stream, copy_gap, last_gap)
    case.quiet()
    case.note("each queue pair goes on with its next message")
    case.send_all([plan for stream in firsts for plan in stream.message(3, mtu=1024)], gap=4)
    case.quiet()
    case.check_contexts([s.qp for s in firsts])

    case.note("a MIDDLE packet that parks, its discarded copy and the LAST right behind it, then the next message")
    for copy_gap in (1, 4, 12):
        for last_gap in (0, 1):
            plans = middle.message(4, mtu=1024)
            assert len(plans) == 3 and len(plans[2].packet.payload) == 32
            case.send(plans[0], gap=20)
            case.send(plans[1], gap=20)
            case.send(plans[1], gap=copy_gap)
            case.send(plans[2], gap=last_gap)
    case.send_all(middle.message(3, mtu=1024), gap=20)
    case.quiet()
    case.check_contexts([middle.qp])
    case.check_error_map()
    return case


def activate(case, qp, psn, block, version=4):
    """Open a queue pair on ring page 0, its value from reset, to save the QP_RING write."""
    case.reg_write(ref.REG_QP_PSN + 8 * qp, psn | ref.ACTIVE << 24)
    return Stream(case, qp, psn, 0, block % ref.RING_BLOCKS, version)


def settle(case, cycles):
    """Wait for every packet sent so far to start, then cycles more, after which all of them have committed."""
    case.emit("WP", case.packets)
    case.emit("C", cycles)
    case.model.barrier()


def parked_copy_trial(case, stream, copy_gap, last_gap):
    """FIRST that parks, a discarded copy of it, and the LAST that continues the parked block right behind the copy."""
    plans = stream.message(2, mtu=1024)
    assert len(plans) == 2 and len(plans[1].packet.payload) == 16 and plans[1].packet.word == 63
    case.send(plans[0], gap=20)
    case.send(plans[0], gap=copy_gap)
    case.send(plans[1], gap=last_gap)


# A drop for want of a parking place, or a discard while R is set, pends the queue pair's resend record, unless its
# record is on its way (taken from the pending map and not yet accepted). Every packet of the queue pair that meets
# a record on its way is discarded and pends nothing. The model pends a record for each drop and discard and has no
# record on its way, so these cases state their own records and keep the packets that meet one from the model.

def send_refused(case, plan, gap=0):
    """Send a packet that is dropped or discarded, leaving out the model's resend records; return them."""
    context = case.model.contexts[plan.packet.qp]
    psn = context.psn
    mark = len(case.lines)
    events = case.send(plan, gap)
    case.lines[mark:] = [line for line in case.lines[mark:] if not line.startswith("E 2 ")]
    assert context.resend and context.psn == psn
    assert all(isinstance(event, ref.ResendRecord) for event in events), events
    return [(event.qp, event.psn) for event in events]


def send_merged(case, plan, gap=0):
    """Send a packet that meets its queue pair's resend record on its way, without giving it to the model."""
    packet = plan.packet
    header = int.from_bytes(packet.header.ljust(76, b"\0"), "little")
    case.emit("P", packet.tuser, len(packet.header), len(packet.payload), plan.table_index, packet.icrc, gap,
              f"{header:0152x}")
    case.packets += 1
    case.beats += plan.beats
    case.sent_packets += 1
    case.sent_beats += plan.beats


def expect_resend(case, qp, psn):
    case.emit("E", 2, qp, 0, psn, psn, 0)


def park_everywhere(case):
    holders = [activate(case, n, 0x10 * n, block=3 * n, version=6 if n % 3 else 4) for n in range(ref.PARKING_PLACES)]
    case.quiet(32)
    messages = [s.message(3, mtu=1024) for s in holders]
    assert all(len(m) == 2 for m in messages)
    case.send_all([m[0] for m in messages])
    case.quiet()
    assert case.model.parked == ref.PARKING_PLACES
    return holders, messages


def case_resend_once():
    case = Case("resend_once", 39, 40000)
    case.setup()
    case.note("every parking place taken")
    holders, parked = park_everywhere(case)

    rounds = [(1, 100, False), (1, 100, True), (3, 20, False), (3, 100, True), (3, 400, False)]
    dropped = []
    for turn, (count, delay, again) in enumerate(rounds):
        streams = [case.open(0x60 + 4 * turn + n, 0x1000 * turn + 0x100 * n, 0xA000 + 0x40 * turn + 0x10 * n,
                             block=(17 * turn + 9 * n) % 128) for n in range(count)]
        case.quiet(16)
        text = " and the FIRST again" if again else ""
        case.note(f"{count} FIRST packets dropped with cpl_ready low, each queue pair's next packet discarded "
                  f"{delay} cycles later{text}")
        # With three queue pairs the first record is presented and the second waits in the candidate register, both
        # on their way, while the third stays in the pending map. Each gives one record.
        case.dma(cpl=0xFF)
        messages = [s.message(3, mtu=1024) for s in streams]
        for stream, plans in zip(streams, messages):
            psn = plans[0].packet.psn
            assert send_refused(case, plans[0]) == [(stream.qp, psn)]
            expect_resend(case, stream.qp, psn)
        for index, plans in enumerate(messages):
            send_refused(case, plans[1], gap=delay if index == 0 else 0)
        if again:
            for plans in messages:
                send_refused(case, plans[0])
        case.emit("WP", case.packets)
        case.emit("C", 300)
        case.dma()
        case.quiet()

        case.note("after its record was accepted, a discard pends one more")
        for stream, plans in zip(streams, messages):
            psn = plans[0].packet.psn
            assert send_refused(case, plans[1]) == [(stream.qp, psn)]
            expect_resend(case, stream.qp, psn)
        case.quiet()
        dropped += list(zip(streams, messages))
    case.check_contexts([stream.qp for stream, _ in dropped])

    case.note("the parking places free, and each queue pair that was refused goes back to its expected PSN")
    case.send_all([m[1] for m in parked])
    case.quiet()
    assert case.model.parked == 0
    for _, plans in dropped:
        case.send_all(plans)
    case.quiet()
    case.check_contexts([stream.qp for stream, _ in dropped] + [holders[0].qp])
    case.check_error_map()
    return case


def case_resend_go_back():
    case = Case("resend_go_back", 40, 40000)
    case.setup()
    case.note("every parking place taken")
    holders, parked = park_everywhere(case)
    target = case.open(0x70, 0x123450, 0x7000, block=40)
    case.quiet(16)

    case.note("a FIRST packet dropped, and its resend record accepted")
    plans = target.message(20, mtu=1024)
    assert len(plans) == 11
    psn = plans[0].packet.psn
    assert send_refused(case, plans[0]) == [(target.qp, psn)]
    expect_resend(case, target.qp, psn)
    case.emit("WP", case.packets)
    case.emit("C", 100)

    case.note("the next packet, sent before the record reached the sender, pends a second record, which cpl_ready "
              "holds")
    case.dma(cpl=0xFF)
    assert send_refused(case, plans[1]) == [(target.qp, psn)]
    expect_resend(case, target.qp, psn)
    case.emit("WP", case.packets)
    case.emit("C", 40)

    case.note("a parking place frees, and the eleven packets that the sender sends again meet the held record")
    case.send(parked[0][1])
    case.emit("WP", case.packets)
    case.emit("C", 100)
    for plan in plans:
        send_merged(case, plan)
    case.emit("WP", case.packets)
    case.emit("C", 200)
    # E must not move while the record is held, since the record sends the sender back to its PSN
    case.reg_read(ref.REG_QP_PSN + 8 * target.qp)

    case.note("the record accepted, the sender goes back to E again")
    case.dma()
    case.emit("C", 20)
    case.send_all(plans)
    assert case.model.contexts[target.qp].psn == (psn + 11) % ref.PSN_MODULUS
    case.quiet()
    case.check_contexts([target.qp, holders[0].qp])
    case.check_error_map()

    case.note("the queue pair goes on in order")
    case.send_all(target.message(3, mtu=1024))
    case.quiet()
    case.check_contexts([target.qp])
    return case


def case_resend_disorder():
    case = Case("resend_disorder", 41, 40000)
    case.setup()
    case.note("every parking place taken")
    holders, parked = park_everywhere(case)

    # Packets of two whole intervals park nothing, but each holds a place until its commit, so two places are freed
    # to keep the next packet from waiting on that commit. With 1,024 bytes E parks a block, and the copy of E that
    # the sender sends again lies right ahead of the packet that continues it.
    rounds = [(0x74, 0xFFFFFE, 2 * ref.INTERVAL, 10, parked[:2]), (0x75, 0x345678, 1024, 11, parked[2:3])]
    for turn, (qp, start, mtu, count, frees) in enumerate(rounds):
        if turn:
            case.send_all([holders[n].message(3, mtu=1024)[0] for n in range(2)])
        target = case.open(qp, start, 0x7400 + 0x100 * turn, block=60)
        case.quiet(16)
        assert case.model.parked == ref.PARKING_PLACES

        case.note(f"packets of {mtu} bytes: a FIRST packet dropped and its resend record accepted, then a parking "
                  f"place frees")
        plans = target.message(20, mtu=mtu)
        assert len(plans) == count
        psn = plans[0].packet.psn
        assert send_refused(case, plans[0]) == [(target.qp, psn)]
        expect_resend(case, target.qp, psn)
        case.send_all([m[1] for m in frees])
        case.quiet()

        case.note("the sender goes back to E, and E + 1 arrives ahead of E")
        assert send_refused(case, plans[1]) == [(target.qp, psn)]
        expect_resend(case, target.qp, psn)
        # The gap lets the second record leave before E arrives, so the record carries E and E is accepted. E + 1 is
        # then missing until the sender goes back once more.
        case.send(plans[0], gap=48)
        case.send_all(plans[2:4])
        assert case.model.contexts[target.qp].psn == (psn + 1) % ref.PSN_MODULUS
        case.quiet()
        case.check_contexts([target.qp])

        case.note("the sender goes back to E once more")
        case.send_all(plans)
        assert case.model.contexts[target.qp].psn == (psn + count) % ref.PSN_MODULUS
        case.quiet()
        case.check_contexts([target.qp, holders[0].qp])
        case.check_error_map()

        case.note("the queue pair goes on in order")
        case.send_all(target.message(3, mtu=1024))
        case.quiet()
        case.check_contexts([target.qp])
    return case


def case_error_response():
    case = Case("error_response", 25, 30000)
    case.setup()
    case.emit("BS", 1)
    a = case.open(0x26, 0x000100, 0x0700, block=109)
    b = case.open(0x27, 0x000200, 0x0800, block=40)
    case.quiet(32)

    case.note("bursts of a 109, a 110, b 40, b 41, a 111 and a 112 with their responses held, then released back to "
              "back with an error for a 109: only b earns records")
    first = case.model.destination(a.qp, 109)
    case.late |= {case.model.destination(a.qp, number) for number in range(109, 113)}
    case.emit("BE", first)
    case.emit("BH", first)
    case.send_all(a.message(2) + b.message(2) + a.message(2))
    case.emit("WP", case.packets)
    case.emit("C", 200)
    case.emit("BO", 6)
    case.held_error(a.qp)
    case.emit("BR")
    case.quiet()
    case.check_contexts([a.qp, b.qp])
    case.check_error_map()

    case.note("an error response among full-size packets of other queue pairs, which keep the context write path "
              "busy: the later bursts of its queue pair carry zero strobes and earn no record")
    case.reg_write(ref.REG_QP_PSN + 8 * a.qp, a.psn | ref.ACTIVE << 24)
    others = [case.open(0x30 + n, 0x1000 * n, 0x0A00 + 0x10 * n, block=(19 * n) % 128, version=4 + 2 * (n % 2))
              for n in range(4)]
    case.quiet(32)
    for failing in (0, 1, 3, 5):
        traffic = interleave([s.message(8) for s in others])
        plans = a.message(7)
        assert len(plans) == 1
        case.dma_error(case.model.destination(a.qp, (a.interval - 7 + failing) % ref.RING_BLOCKS))
        case.send_all(traffic[:2] + plans + traffic[2:])
        case.quiet()
        case.reg_write(ref.REG_QP_PSN + 8 * a.qp, a.psn | ref.ACTIVE << 24)
    case.check_contexts([a.qp] + [s.qp for s in others])
    case.check_error_map()
    return case


def case_error_pair():
    case = Case("error_pair", 27, 40000)
    case.setup()
    case.emit("BS", 1)
    a = case.open(0x3A, 0x000600, 0x0C00, block=20)
    b = case.open(0x3B, 0x000700, 0x0D00, block=90)
    others = [case.open(0x3C + n, 0x2000 * n, 0x0E00 + 0x10 * n, block=(37 * n) % 128) for n in range(4)]
    case.quiet(32)

    case.note("error responses of a and then b, with a's later blocks streaming behind them and short packets of "
              "other queue pairs arriving as the responses are released")
    first = case.model.destination(a.qp, a.interval)
    second = case.model.destination(b.qp, b.interval)
    case.late |= {first, second}
    case.emit("BE", first)
    case.emit("BH", first)
    case.emit("BE", second)
    # W runs slowly while a's packets arrive, so that its blocks wait in staging with fewer than 16 bursts
    # outstanding, and at full rate from the release on. The egress then loads a beat of a in every cycle while
    # a's context write waits behind the short packets.
    case.dma(w=70)
    case.send_all(a.message(1) + b.message(1) + a.message(24))
    case.emit("WP", case.packets)
    case.emit("C", 40)
    case.held_error(a.qp)
    case.held_error(b.qp)
    case.dma()
    case.send_all(interleave([s.message(2, mtu=64) for s in others]))
    case.emit("C", 12)
    case.emit("BR")
    case.quiet()
    case.check_contexts([a.qp, b.qp] + [s.qp for s in others])
    case.check_error_map()
    return case


def case_outstanding():
    case = Case("outstanding", 26, 30000)
    case.setup()
    a = case.open(0x28, 0x000300, 0x0900)
    b = case.open(0x29, 0x000400, 0x0A00, block=64)
    case.quiet(32)

    case.note("48 blocks with every write response held: 16 bursts go out, and the AW of the 17th waits")
    case.emit("BH", case.model.destination(a.qp, 0))
    case.send_all(a.message(24) + b.message(24))
    case.emit("WP", case.packets)
    case.emit("C", 400)
    case.emit("BO", 16)
    case.emit("BR")
    case.quiet()
    case.check_contexts([a.qp, b.qp])
    return case


def case_rate(count, seed, mode, blocks):
    """Queue pairs in order with the go-back-N sender, messages of up to 40 intervals in 4,096-byte packets."""
    case = Case(f"rate_{count}", seed, 2000000)
    # the sender goes back after each drop, so every block is placed in the end, as with unlimited parking
    case.model = ref.Placement(parking_places=ref.QUEUE_PAIRS)
    case.setup()
    rng = case.rng
    streams = [case.open(qp, rng.randrange(1 << 24), 0x10 * qp, block=rng.randrange(128)) for qp in range(count)]
    case.quiet(32)
    case.emit("G", 1, seed)
    for stream in streams:
        total = 0
        while total < blocks:
            size = rng.randint(1, 40)
            case.send_all(stream.message(size))
            total += size
    case.emit("G", 0)
    case.note(f"{count} queue pairs, at one beat a cycle with every channel ready")
    case.emit("WB", case.beats // 5)
    case.emit("M", 1)
    case.emit("WB", case.beats * 4 // 5)
    case.emit("M", mode, count)
    case.quiet()
    case.check_error_map()
    return case


CASES = [case_workload, case_latency, case_errors, case_purge, case_core_reset, case_mgmt_reset, case_write_cancel,
         case_short_core_reset, case_short_mgmt_reset,
         case_registers, case_register_wait_error, case_register_own_error,
         *[lambda delay=delay: case_register_error_run(delay) for delay in (0, 4, 8, 12)],
         case_ordering, case_merge_queue, case_parking,
         case_window, case_stalls, case_duplicate_close, case_duplicate_parking, case_resend_once,
         case_resend_go_back, case_resend_disorder, case_error_response, case_error_pair, case_outstanding,
         lambda: case_rate(96, 31, 3, 30), lambda: case_rate(128, 32, 2, 20), lambda: case_rate(256, 33, 2, 8)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if a committed case differs")
    args = parser.parse_args()
    for make in CASES:
        case = make()
        size = case.save(args.check)
        print(f"{case.name:20s} {case.sent_packets:4d} packets {case.sent_beats:6d} beats {size:8d} bytes")


if __name__ == "__main__":
    main()
