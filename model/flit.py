"""Flit layout, header fields and CRC placement."""

from dataclasses import dataclass, fields

from .crc import crc48

FLIT_BYTES = 256
BEAT_BYTES = 64
SLOT_BYTES = 16
SLOTS = 14
HEADER_BYTES = 10
CRC_BYTES = 6

# Covered bytes of each half, with the CRC field right after them
HALVES = ((0, 122), (128, 244))

# Slots built into each beat on transmit and whole slots seen in each beat on receive
TX_BEAT_SLOTS = (range(0, 4), range(4, 7), range(7, 11), range(11, 14))
RX_BEAT_SLOTS = (range(0, 3), range(3, 7), range(7, 11), range(11, 14))

RESERVED, INIT, CONTROL, SEQUENCED = 0, 1, 2, 3

# Header bits replaced in a replayed flit (ack, req_valid, req_seq, req_tag)
REFRESH_MASK = ((1 << 23) - 1) << 18


@dataclass
class Header:
    type: int = RESERVED
    init_ack: int = 0
    seq: int = 0
    ack: int = 0
    req_valid: int = 0
    req_seq: int = 0
    req_tag: int = 0
    crd_req: int = 0
    crd_rsp: int = 0
    crd_data: int = 0

    # Field positions in the same order as the attributes
    LAYOUT = ((0, 4), (4, 1), (8, 10), (18, 10), (28, 1), (29, 10), (39, 2), (48, 8), (56, 8), (64, 8))

    def encode(self):
        value = 0
        for field, (lsb, width) in zip(fields(self), self.LAYOUT):
            item = getattr(self, field.name)
            if not 0 <= item < 1 << width:
                raise ValueError(f"{field.name} = {item} does not fit in {width} bits")
            value |= item << lsb
        return value

    @classmethod
    def decode(cls, value):
        items = [value >> lsb & ((1 << width) - 1) for lsb, width in cls.LAYOUT]
        return cls(*items)

    def credits(self):
        return (self.crd_req, self.crd_rsp, self.crd_data)


def slot_offset(index):
    if index < 7:
        return 10 + SLOT_BYTES * index
    return 128 + SLOT_BYTES * (index - 7)


# Bits 3:0 of a slot outside a data run: 0 empty, 1 to 7 a message, 8 to 15 a message
# followed by the four data slots of one line
RUN_DATA_SLOTS = 4


def format_code(slot):
    return slot[0] & 0xF


def opens_run(slot):
    return format_code(slot) >= 8


# Roles of slots in flit order, starting with `due` data slots still owed to an open run.
# Returns the present flags, whether each slot ends its run, and the count after the last.
def slot_roles(slots, due):
    present = []
    ends = []
    for slot in slots:
        if due:
            due -= 1
            present.append(True)
            ends.append(due == 0)
        else:
            present.append(format_code(slot) != 0)
            if opens_run(slot):
                due = RUN_DATA_SLOTS
            ends.append(due == 0)
    return present, ends, due


def header_of(flit):
    return Header.decode(int.from_bytes(flit[:HEADER_BYTES], "little"))


def slot_of(flit, index):
    offset = slot_offset(index)
    return bytes(flit[offset:offset + SLOT_BYTES])


def fill_crc(flit):
    for start, end in HALVES:
        flit[end:end + CRC_BYTES] = crc48(flit[start:end]).to_bytes(CRC_BYTES, "little")
    return flit


def half_ok(flit, half):
    start, end = HALVES[half]
    return crc48(flit[start:end]) == int.from_bytes(flit[end:end + CRC_BYTES], "little")


def build(header, slots=()):
    flit = bytearray(FLIT_BYTES)
    flit[:HEADER_BYTES] = header.encode().to_bytes(HEADER_BYTES, "little")
    for index, slot in enumerate(slots):
        if slot is not None:
            offset = slot_offset(index)
            flit[offset:offset + SLOT_BYTES] = slot
    return fill_crc(flit)


# Whole slots of one received beat, lane by lane
def beat_lanes(flit, beat):
    return [slot_of(flit, index) for index in RX_BEAT_SLOTS[beat]]


# Hex text as the testbench reads it: one 2048-bit word, byte 0 in bits 7:0
def to_hex(flit):
    return format(int.from_bytes(flit, "little"), "0512x")


def from_hex(text):
    return bytearray(int(text, 16).to_bytes(FLIT_BYTES, "little"))


# Sequence numbers are 10 bits and wrap
def behind(number, reference):
    return 1 <= (reference - number) % 1024 <= 512
