"""Reference model of the Hyrax-RXDP receive data placement.

The model applies whole packets one at a time in arrival order, so it gives what
is written and reported but not when.  It also notes in Placement.tight every
packet whose outcome would depend on how closely the packets before it follow,
since their tracker entries and parking places are freed only at their commit.
"""

import zlib
from dataclasses import dataclass, field

FIRST, MIDDLE, LAST, ONLY = range(4)
IDLE, ACTIVE, ERROR = range(3)
CAUSE_ICRC, CAUSE_GUARD, CAUSE_TAG, CAUSE_PSN, CAUSE_WINDOW, CAUSE_DMA = range(1, 7)

DATA_BYTES = 512
PI_BYTES = 8
INTERVAL = DATA_BYTES + PI_BYTES
WORDS_PER_INTERVAL = INTERVAL // 8
RING_BLOCKS = 128
RING_BYTES = INTERVAL * RING_BLOCKS
PSN_MODULUS = 1 << 24
PSN_WINDOW = 8
QUEUE_PAIRS = 256
TRACKER_ENTRIES = 24
PARKING_PLACES = 64
MAX_PAYLOAD = 4096
OVERLAP_BEATS = 16

RECORD_BLOCK, RECORD_ERROR, RECORD_RESEND = range(3)

REG_ID = 0x0000
REG_STATUS = 0x0004
REG_WINDOW_LOW = 0x0008
REG_WINDOW_HIGH = 0x000C
REG_APP_TAG = 0x0010
REG_ERROR_MAP = 0x0020
REG_QP_PSN = 0x1000
REG_QP_RING = 0x1004
ID_VALUE = 0x52584450

BTH_OPCODE = {FIRST: 0x06, MIDDLE: 0x07, LAST: 0x08, ONLY: 0x0A}
ROCE_UDP_PORT = 4791


# checks

def _crc16_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8BB7) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


CRC16_TABLE = _crc16_table()


def crc16_t10dif(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[(crc >> 8) ^ byte]
    return crc


def icrc_masked(packet):
    """Copy of a packet (IP header to end of payload) with the variant fields set to ones."""
    masked = bytearray(packet)
    version = masked[0] >> 4
    if version == 4:
        ip_length = 20
        masked[1] = 0xFF
        masked[8] = 0xFF
        masked[10] = 0xFF
        masked[11] = 0xFF
    elif version == 6:
        ip_length = 40
        masked[0] |= 0x0F
        masked[1] = 0xFF
        masked[2] = 0xFF
        masked[3] = 0xFF
        masked[7] = 0xFF
    else:
        raise ValueError(f"IP version {version}")
    masked[ip_length + 6] = 0xFF
    masked[ip_length + 7] = 0xFF
    masked[ip_length + 8 + 4] = 0xFF
    return bytes(masked)


def icrc(packet):
    return zlib.crc32(b"\xff" * 8 + icrc_masked(packet)) & 0xFFFFFFFF


# payload pattern, shared with the testbench

def pattern_word(key, index):
    x = (key * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 13
    return x


def pattern_block(key):
    return b"".join(pattern_word(key, w).to_bytes(4, "little") for w in range(DATA_BYTES // 4))


def protection_info(guard, application, reference):
    return guard.to_bytes(2, "big") + application.to_bytes(2, "big") + reference.to_bytes(4, "big")


def split_protection_info(pi):
    return int.from_bytes(pi[0:2], "big"), int.from_bytes(pi[2:4], "big"), int.from_bytes(pi[4:8], "big")


# packets

def header_length(version, opcode):
    ip_length = 20 if version == 4 else 40
    reth = 16 if opcode in (FIRST, ONLY) else 0
    return ip_length + 8 + 12 + reth


def make_tuser(qp, psn, opcode, block, word):
    return (qp & 0xFF) | (psn & 0xFFFFFF) << 8 | (opcode & 3) << 32 | (block & 0x7F) << 41 | (word & 0x7F) << 34


def split_tuser(tuser):
    return (tuser & 0xFF, (tuser >> 8) & 0xFFFFFF, (tuser >> 32) & 3, (tuser >> 41) & 0x7F, (tuser >> 34) & 0x7F)


def ipv4_checksum(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def build_headers(version, opcode, qp, psn, payload_length, rng, reth=(0, 0, 0)):
    """IP, UDP, BTH and (FIRST, ONLY) RETH; variant fields take random values."""
    reth_length = 16 if opcode in (FIRST, ONLY) else 0
    udp_length = 8 + 12 + reth_length + payload_length + 4
    if version == 4:
        ip = bytearray(20)
        ip[0] = 0x45
        ip[1] = rng.randrange(256)
        ip[2:4] = (20 + udp_length).to_bytes(2, "big")
        ip[4:6] = rng.randrange(1 << 16).to_bytes(2, "big")
        ip[6] = 0x40
        ip[8] = rng.randrange(1, 256)
        ip[9] = 17
        ip[12:16] = bytes([10, 1, 0, rng.randrange(1, 255)])
        ip[16:20] = bytes([10, 2, 0, rng.randrange(1, 255)])
        ip[10:12] = ipv4_checksum(bytes(ip)).to_bytes(2, "big")
    else:
        ip = bytearray(40)
        flow = rng.randrange(1 << 28)
        ip[0:4] = ((6 << 28) | flow).to_bytes(4, "big")
        ip[4:6] = udp_length.to_bytes(2, "big")
        ip[6] = 17
        ip[7] = rng.randrange(1, 256)
        ip[8:24] = bytes([0xFD, 0x00] + [rng.randrange(256) for _ in range(14)])
        ip[24:40] = bytes([0xFD, 0x00] + [rng.randrange(256) for _ in range(14)])
    udp = bytearray(8)
    udp[0:2] = rng.randrange(49152, 65536).to_bytes(2, "big")
    udp[2:4] = ROCE_UDP_PORT.to_bytes(2, "big")
    udp[4:6] = udp_length.to_bytes(2, "big")
    udp[6:8] = rng.randrange(1 << 16).to_bytes(2, "big")
    bth = bytearray(12)
    bth[0] = BTH_OPCODE[opcode]
    bth[1] = 0x40
    bth[2:4] = (0xFFFF).to_bytes(2, "big")
    bth[4] = rng.randrange(256)
    bth[5:8] = (qp + 0x100).to_bytes(3, "big")
    bth[8] = 0x80 if opcode in (LAST, ONLY) else 0
    bth[9:12] = psn.to_bytes(3, "big")
    header = bytes(ip) + bytes(udp) + bytes(bth)
    if reth_length:
        address, key, length = reth
        header += address.to_bytes(8, "big") + key.to_bytes(4, "big") + length.to_bytes(4, "big")
    assert len(header) == header_length(version, opcode)
    return header


@dataclass
class Packet:
    qp: int
    psn: int
    opcode: int
    block: int
    word: int
    header: bytes
    payload: bytes
    icrc: int

    @property
    def tuser(self):
        return make_tuser(self.qp, self.psn, self.opcode, self.block, self.word)

    @property
    def version(self):
        return self.header[0] >> 4

    def wire(self):
        return self.header + self.payload + self.icrc.to_bytes(4, "little")


def make_packet(version, opcode, qp, psn, block, word, payload, rng, reth=(0, 0, 0), corrupt_icrc=False):
    assert len(payload) % 8 == 0 and 8 <= len(payload) <= MAX_PAYLOAD
    header = build_headers(version, opcode, qp, psn, len(payload), rng, reth)
    crc = icrc(header + payload)
    if corrupt_icrc:
        crc ^= 1 << rng.randrange(32)
    return Packet(qp, psn, opcode, block, word, header, payload, crc)


def stream_position(block, word):
    return INTERVAL * block + 8 * word


# placement

@dataclass
class Context:
    psn: int = 0
    bitmap: int = 0
    state: int = IDLE
    cause: int = 0
    page: int = 0
    parked: object = None
    resend: bool = False
    psn_choices: tuple = ()


@dataclass
class Block:
    qp: int
    number: int
    address: int
    data: bytearray = field(default_factory=lambda: bytearray(DATA_BYTES))
    pi: bytearray = field(default_factory=lambda: bytearray(PI_BYTES))
    words: int = 0

    def complete(self):
        return self.words == (1 << WORDS_PER_INTERVAL) - 1

    def has_pi(self):
        return bool(self.words >> (WORDS_PER_INTERVAL - 1))


@dataclass
class Write:
    address: int
    data: bytes
    qp: int
    number: int
    dma_error: bool = False


@dataclass
class ErrorRecord:
    qp: int
    cause: int
    psns: tuple


@dataclass
class ResendRecord:
    qp: int
    psn: int
    repeat: bool = False


@dataclass
class Purge:
    qp: int


def block_record(qp, number, address):
    return RECORD_BLOCK << 62 | qp << 54 | number << 47 | ((address >> 9) & 0xFFFFFFFF)


def error_record(qp, cause, psn):
    return RECORD_ERROR << 62 | qp << 54 | cause << 48 | psn << 24


def resend_record(qp, psn):
    return RECORD_RESEND << 62 | qp << 54 | psn << 24


class Placement:
    """Queue-pair contexts, trackers and parking of one Hyrax-RXDP after its reset."""

    def __init__(self, tracker_entries=TRACKER_ENTRIES, parking_places=PARKING_PLACES):
        self.tracker_entries = tracker_entries
        self.parking_places = parking_places
        self.window_low = 0
        self.window_high = 0
        self.app_tag = 0
        self.contexts = [Context() for _ in range(QUEUE_PAIRS)]
        self.waiting = {}
        self.parked = 0
        self.dma_errors = set()
        self.resends = set()
        self.recent = []
        self.tight = []

    # registers

    @property
    def window(self):
        return (self.window_high << 32) | (self.window_low & 0xC0000000)

    def destination(self, qp, number, page=None):
        if page is None:
            page = self.contexts[qp].page
        offset = ((page << 12) + (number << 9)) & ((1 << 30) - 1)
        return (self.window & ~((1 << 30) - 1)) | offset

    def reference_tag(self, qp, number):
        return (self.destination(qp, number) >> 9) & 0xFFFFFFFF

    def error_map(self):
        return sum(1 << q for q, c in enumerate(self.contexts) if c.state == ERROR)

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1
        if address == REG_WINDOW_LOW:
            return self.window_low & 0xC0000000
        if address == REG_WINDOW_HIGH:
            return self.window_high
        if address == REG_APP_TAG:
            return self.app_tag
        if REG_ERROR_MAP <= address < REG_ERROR_MAP + 32 and address % 4 == 0:
            return (self.error_map() >> (8 * (address - REG_ERROR_MAP))) & 0xFFFFFFFF
        if REG_QP_PSN <= address < REG_QP_PSN + 8 * QUEUE_PAIRS and address % 4 == 0:
            context = self.contexts[(address - REG_QP_PSN) // 8]
            if address % 8 == 0:
                return context.psn | context.state << 24 | context.cause << 26
            return context.page | (context.bitmap & 0xFF) << 24
        return 0

    def write_register(self, address, value):
        events = []
        if address == REG_WINDOW_LOW:
            self.window_low = value & 0xC0000000
        elif address == REG_WINDOW_HIGH:
            self.window_high = value & 0xFFFFFFFF
        elif address == REG_APP_TAG:
            self.app_tag = value & 0xFFFF
        elif REG_QP_PSN <= address < REG_QP_PSN + 8 * QUEUE_PAIRS and address % 4 == 0:
            qp = (address - REG_QP_PSN) // 8
            context = self.contexts[qp]
            if address % 8 == 0:
                state = ACTIVE if (value >> 24) & 1 else IDLE
                self._purge(qp)
                context.psn = value & 0xFFFFFF
                context.state = state
                context.bitmap = 0
                context.cause = 0
                context.resend = False
                context.psn_choices = ()
                self.resends.discard(qp)
                events.append(Purge(qp))
            else:
                context.page = value & 0x3FFFF
        return events

    # packets

    def arm_dma_error(self, address):
        self.dma_errors.add(address)

    def _purge(self, qp):
        context = self.contexts[qp]
        for key in [k for k in self.waiting if k[0] == qp]:
            del self.waiting[key]
        if context.parked is not None:
            context.parked = None
            self.parked -= 1

    def _fail(self, qp, cause, psns, events):
        context = self.contexts[qp]
        if context.state == ERROR:
            return
        context.state = ERROR
        context.cause = cause
        context.psn_choices = tuple(dict.fromkeys(psns))
        self._purge(qp)
        events.append(Purge(qp))
        events.append(ErrorRecord(qp, cause, context.psn_choices))

    def _resend(self, qp):
        # a request after the first since the last barrier may merge into a record on the link, or its
        # packet may meet the freeze below, so its record is optional
        context = self.contexts[qp]
        context.resend = True
        repeat = qp in self.resends
        self.resends.add(qp)
        return ResendRecord(qp, context.psn, repeat)

    def barrier(self):
        """Every packet so far has committed and every record has left (the bench waited for quiet)."""
        self.recent = []
        self.resends = set()

    def _overlap(self):
        """Entries and parking reservations that packets just before may still hold."""
        entries = 0
        reservations = 0
        beats = 0
        for index, (length, freed, released) in enumerate(reversed(self.recent)):
            if index and beats >= OVERLAP_BEATS:
                break
            entries += freed
            reservations += released
            beats += length
        return entries, reservations

    def receive(self, tuser, wire):
        """Apply one packet (wire bytes from the IP header to the ICRC); return its events in order."""
        events = []
        record = [0, 0]
        try:
            return self._receive(tuser, wire, events, record)
        finally:
            self.recent.append(((len(wire) + 63) // 64, record[0], record[1]))

    def _receive(self, tuser, wire, events, record):
        qp, psn, opcode, block, word = split_tuser(tuser)
        context = self.contexts[qp]
        overlap_entries, overlap_reservations = self._overlap()
        if context.state == ERROR:
            return events
        if context.state == IDLE:
            self._fail(qp, CAUSE_PSN, (context.psn,), events)
            return events
        distance = (psn - context.psn) % PSN_MODULUS
        behind = distance >= PSN_MODULUS - PSN_WINDOW
        if behind or (distance < PSN_WINDOW and (context.bitmap >> distance) & 1):
            return events
        # The RTL also discards, without a record, every packet of a queue pair whose resend record is on
        # its way through the completion link. That freeze depends on the link's timing, which this model
        # does not have, so it is not modelled here.
        if context.resend and distance:
            events.append(self._resend(qp))
            return events
        if distance >= PSN_WINDOW:
            self._fail(qp, CAUSE_PSN, (context.psn,), events)
            return events

        in_order = distance == 0
        reload = in_order and context.parked is not None
        may_park = in_order and opcode in (FIRST, MIDDLE) and not reload
        if may_park and self.parked >= self.parking_places:
            events.append(self._resend(qp))
            return events
        if in_order:
            context.resend = False
        if may_park and self.parked + overlap_reservations >= self.parking_places:
            self.tight.append(f"qp {qp} psn {psn}: parking place depends on the commit time of an earlier packet")

        version = wire[0] >> 4
        header = header_length(version, opcode)
        payload = wire[header:-4]
        icrc_good = icrc(wire[:-4]) == int.from_bytes(wire[-4:], "little")

        failure_psns = (context.psn,)

        # walk the payload interval by interval
        touched = []
        start = stream_position(block, word)
        position = 0
        in_use = len(self.waiting)
        while position < len(payload):
            stream = (start + position) % RING_BYTES
            number = stream // INTERVAL
            offset = stream % INTERVAL
            length = min(INTERVAL - offset, len(payload) - position)
            key = (qp, number)
            if key in self.waiting:
                piece = self.waiting.pop(key)
            elif reload and not touched and context.parked.number == number:
                piece = context.parked
                context.parked = None
                self.parked -= 1
                in_use += 1
            else:
                piece = Block(qp, number, self.destination(qp, number))
                in_use += 1
            if in_use > self.tracker_entries:
                self._fail(qp, CAUSE_WINDOW, failure_psns, events)
                return events
            if in_use + overlap_entries > self.tracker_entries:
                self.tight.append(f"qp {qp} psn {psn}: tracker entry depends on the commit time of an earlier packet")
            for index in range(length // 8):
                stream_word = offset // 8 + index
                chunk = payload[position + 8 * index:position + 8 * index + 8]
                if stream_word < DATA_BYTES // 8:
                    piece.data[8 * stream_word:8 * stream_word + 8] = chunk
                else:
                    piece.pi[:] = chunk
                assert not (piece.words >> stream_word) & 1, f"qp {qp} block {number} word {stream_word} twice"
                piece.words |= 1 << stream_word
            touched.append(piece)
            position += length

        if not icrc_good:
            self._fail(qp, CAUSE_ICRC, (context.psn,), events)
            return events

        # guard over every completed block, then tags
        completed = [piece for piece in touched if piece.complete()]
        for piece in completed:
            if crc16_t10dif(piece.data) != split_protection_info(piece.pi)[0]:
                self._fail(qp, CAUSE_GUARD, failure_psns, events)
                return events
        for piece in completed:
            _, application, reference = split_protection_info(piece.pi)
            if application != 0xFFFF and (application != self.app_tag or
                                          reference != (piece.address >> 9) & 0xFFFFFFFF):
                self._fail(qp, CAUSE_TAG, failure_psns, events)
                return events

        # commit
        if in_order:
            shift = 1
            while (context.bitmap >> shift) & 1:
                shift += 1
            context.psn = (context.psn + shift) % PSN_MODULUS
            context.bitmap >>= shift
        else:
            context.bitmap |= 1 << distance

        dma_failure = False
        if may_park:
            record[1] = 1
        for index, piece in enumerate(touched):
            if piece.complete():
                record[0] += 1
                failed = piece.address in self.dma_errors
                if failed:
                    self.dma_errors.discard(piece.address)
                    dma_failure = True
                events.append(Write(piece.address, bytes(piece.data), qp, piece.number, failed))
            elif in_order and opcode in (FIRST, MIDDLE) and index == len(touched) - 1:
                context.parked = piece
                self.parked += 1
                record[0] += 1
                record[1] = 0
            else:
                self.waiting[(qp, piece.number)] = piece
        if dma_failure:
            self._fail(qp, CAUSE_DMA, (context.psn,), events)
        return events

    def receive_packet(self, packet):
        return self.receive(packet.tuser, packet.wire())


def burst_beats(write):
    """The eight W beats of a write as (data, strobes), lane i of a beat in bits 8i+7:8i."""
    return [(int.from_bytes(write.data[64 * m:64 * m + 64], "little"), (1 << 64) - 1) for m in range(8)]


def expected_outputs(placement, packets):
    """Bursts and records for packets applied in order, with no error response and no stall.

    Bursts are (address, beats) and records 64-bit values; the block keeps no order
    between blocks, so both lists are to be compared as multisets.
    """
    bursts = []
    records = []
    for packet in packets:
        for event in placement.receive_packet(packet):
            if isinstance(event, Write):
                bursts.append((event.address, burst_beats(event)))
                if not event.dma_error:
                    records.append(block_record(event.qp, event.number, event.address))
            elif isinstance(event, ErrorRecord):
                records.append(error_record(event.qp, event.cause, event.psns[0]))
            elif isinstance(event, ResendRecord):
                records.append(resend_record(event.qp, event.psn))
    return bursts, records


def self_test():
    assert crc16_t10dif(b"123456789") == 0xD0DB
    assert zlib.crc32(b"123456789") == 0xCBF43926
    block = pattern_block(7)
    assert len(block) == DATA_BYTES and block != pattern_block(8)
    assert split_tuser(make_tuser(0x12, 0x345678, LAST, 0x55, 0x40)) == (0x12, 0x345678, LAST, 0x55, 0x40)

    # one ONLY packet of two blocks on an active queue pair
    import random
    placement = Placement()
    placement.write_register(REG_WINDOW_HIGH, 0x12)
    placement.write_register(REG_APP_TAG, 0x5A5A)
    placement.write_register(REG_QP_RING + 8 * 3, 0x40)
    placement.write_register(REG_QP_PSN + 8 * 3, 0x100 | ACTIVE << 24)
    stream = b""
    for number in range(2):
        data = pattern_block(number)
        stream += data + protection_info(crc16_t10dif(data), 0x5A5A, placement.reference_tag(3, number))
    packet = make_packet(4, ONLY, 3, 0x100, 0, 0, stream, random.Random(1))
    bursts, records = expected_outputs(placement, [packet])
    assert [address for address, _ in bursts] == [0x12_0004_0000, 0x12_0004_0200]
    assert bursts[1][1][7][0] == int.from_bytes(pattern_block(1)[448:512], "little")
    assert records == [block_record(3, 0, 0x12_0004_0000), block_record(3, 1, 0x12_0004_0200)]
    assert placement.read_register(REG_QP_PSN + 8 * 3) == 0x101 | ACTIVE << 24
    packet.icrc ^= 1
    assert expected_outputs(placement, [packet]) == ([], [])
    far = make_packet(4, ONLY, 3, 0x109, 2, 0, stream, random.Random(2))
    assert expected_outputs(placement, [far])[1] == [error_record(3, CAUSE_PSN, 0x101)]

    # go-back-N after a drop for want of a parking place
    placement = Placement(parking_places=0)
    placement.write_register(REG_QP_PSN + 8 * 5, 0xFFFFFF | ACTIVE << 24)
    stream = b"".join(pattern_block(n) + protection_info(crc16_t10dif(pattern_block(n)), 0xFFFF, 0) for n in range(2))
    sent = [make_packet(4, opcode, 5, psn, 0, 0, stream, random.Random(psn))
            for opcode, psn in ((FIRST, 0xFFFFFF), (MIDDLE, 0x000000), (ONLY, 0xFFFFFF), (ONLY, 0x000010))]
    assert placement.receive_packet(sent[0]) == [ResendRecord(5, 0xFFFFFF)]
    assert placement.receive_packet(sent[1]) == [ResendRecord(5, 0xFFFFFF, True)]
    assert placement.receive_packet(sent[3]) == [ResendRecord(5, 0xFFFFFF, True)]
    assert placement.receive_packet(sent[0]) == [ResendRecord(5, 0xFFFFFF, True)]
    assert [type(event) for event in placement.receive_packet(sent[2])] == [Write, Write]
    assert not placement.contexts[5].resend and placement.contexts[5].psn == 0
    assert expected_outputs(placement, [sent[3]])[1] == [error_record(5, CAUSE_PSN, 0)]


if __name__ == "__main__":
    self_test()
    print("reference model self-test passed")
