"""Transmit side: slot FIFO, flit choice and building, replay header refresh."""

from collections import deque

from . import flit
from .crc import crc48
from .flit import CONTROL, INIT, SEQUENCED, Header


class Packer:

    def __init__(self):
        self.restart()

    # Link initialization clears the queued slots and the credit returns, and the receiver's
    # expected number starts again at 0, which counts as sent. due counts the data slots that
    # the run at the head of the slot FIFO still owes, and a restart drops a half-sent run.
    def restart(self):
        self.slots = deque()
        self.due = 0
        self.returns = [0, 0, 0]
        self.ack_sent = 0

    # A header is due while no acknowledgment counts as sent, and the next header that takes
    # the fields clears it
    def mark_due(self):
        self.ack_sent = None

    def header_due(self):
        return self.ack_sent is None

    # Invalid lanes (None) are skipped
    def take(self, slots):
        self.slots.extend(slot for slot in slots if slot is not None)

    # Slots that may leave now: those up to and including the last run end held, so that a
    # header with data leaves only when its whole run is here
    def ready_slots(self):
        _, ends, _ = flit.slot_roles(self.slots, self.due)
        last = max((index for index, end in enumerate(ends) if end), default=-1)
        return last + 1

    def pop(self, count):
        taken = [self.slots.popleft() for _ in range(count)]
        _, _, self.due = flit.slot_roles(taken, self.due)
        return taken

    def free(self, counts):
        self.returns = [total + count for total, count in zip(self.returns, counts)]

    # Flit priority at a flit boundary
    def choose(self, up, replaying, room, ack):
        if not up:
            return INIT
        if replaying:
            return "replay"
        if room and (self.ready_slots() or any(self.returns)):
            return SEQUENCED
        if ack != self.ack_sent:
            return CONTROL
        return None

    # The credit fields of an initialization flit are reserved and sent as 0
    def initialization(self, init_ack):
        return flit.build(Header(INIT, init_ack=init_ack))

    def control(self, header):
        header.type = CONTROL
        self.ack_sent = header.ack
        return flit.build(header)

    # A slot that arrives while the flit is built joins its next beat. Each beat takes at most
    # its capacity, and a run cut by the capacity goes on in the next beat or flit.
    def sequenced(self, header, seq, during):
        header.type = SEQUENCED
        header.seq = seq
        returned = [min(total, 255) for total in self.returns]
        header.crd_req, header.crd_rsp, header.crd_data = returned
        self.returns = [total - count for total, count in zip(self.returns, returned)]
        self.ack_sent = header.ack

        slots = [None] * flit.SLOTS
        for beat, lanes in enumerate(flit.TX_BEAT_SLOTS):
            if beat:
                during(beat - 1)
            taken = self.pop(min(len(lanes), self.ready_slots()))
            for index, slot in zip(lanes, taken):
                slots[index] = slot
        return flit.build(header, slots)

    def replay(self, stored, header):
        self.ack_sent = header.ack
        return refresh(stored, header)


# Beat 0 of a replayed flit with the given ack and replay-request fields
def refresh_header(stored, header):
    old = int.from_bytes(stored[:flit.HEADER_BYTES], "little")
    new = old & ~flit.REFRESH_MASK | header.encode() & flit.REFRESH_MASK
    beat = bytearray(stored[:flit.BEAT_BYTES])
    beat[:flit.HEADER_BYTES] = new.to_bytes(flit.HEADER_BYTES, "little")
    return beat


# The CRC is affine, so the new half 0 code is the old one plus the zero-start code of the
# changed bits. The changed bits are read from the beat 0 that was sent, because the current
# fields may have moved on by the time beat 1 passes the output mux.
def corrected_crc(stored, beat):
    old = int.from_bytes(stored[:flit.HEADER_BYTES], "little")
    new = int.from_bytes(beat[:flit.HEADER_BYTES], "little")
    change = bytearray(flit.HALVES[0][1])
    change[:flit.HEADER_BYTES] = (old ^ new).to_bytes(flit.HEADER_BYTES, "little")

    crc_at = flit.HALVES[0][1]
    crc = int.from_bytes(stored[crc_at:crc_at + flit.CRC_BYTES], "little") ^ crc48(change, start=0)
    return crc.to_bytes(flit.CRC_BYTES, "little")


def refresh(stored, header):
    beat = refresh_header(stored, header)
    crc_at = flit.HALVES[0][1]
    result = bytearray(stored)
    result[:flit.BEAT_BYTES] = beat
    result[crc_at:crc_at + flit.CRC_BYTES] = corrected_crc(stored, beat)
    return result
