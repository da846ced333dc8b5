"""Receive side: release and cancel, delivery order, FEC copies and replay requests."""

from dataclasses import dataclass

from . import flit
from .flit import CONTROL, INIT, SEQUENCED

CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


# What tl_rx shows in one cycle. slots holds the present lanes in lane order and mask their
# tl_rx_slot_valid bits, both empty while tl_rx_valid is low.
@dataclass
class Cycle:
    slots: tuple = ()
    mask: int = 0
    early: bool = False
    commit: bool = False
    cancel: bool = False

    @property
    def valid(self):
        return bool(self.mask)


IDLE = Cycle()


# Lanes of one beat with their roles, starting from `due` data slots still owed
def beat_out(data, beat, due, early=False, commit=False):
    lanes = flit.beat_lanes(data, beat)
    present, _, due = flit.slot_roles(lanes, due)
    slots = tuple(slot for slot, flag in zip(lanes, present) if flag)
    mask = sum(1 << lane for lane, flag in enumerate(present) if flag)
    return Cycle(slots, mask, early and bool(mask), commit), due


class Unpacker:

    def __init__(self):
        self.crc_errors = 0
        self.delivered = 0
        self.await_copy = False
        self.restart()

    # run_due is the committed count: data slots still owed at the start of the next
    # undelivered half
    def restart(self):
        self.expected = 0
        self.half0_done = False
        self.run_due = 0
        self.request = None
        self.tag = 0

    # A new request goes out in one header, and control flits do not repeat it
    def ask_replay(self, link):
        self.tag = (self.tag + 1) % 4
        self.request = (self.expected, self.tag)
        link.packer.mark_due()

    # A failure raises a request even at an end that is down, and the next initialization
    # flit clears it
    def fail(self, link, corrected, status):
        self.crc_errors += 1
        if not corrected and status == CORRECTED:
            self.await_copy = True
        else:
            self.ask_replay(link)

    # One flit from the PHY, raw with its FEC status or a corrected copy. The result holds what
    # tl_rx shows in each beat's cycle. An early beat (0 or 2) is followed in the next cycle by
    # exactly one of commit and cancel.
    def receive(self, link, data, corrected=False, status=CLEAN):
        out = [IDLE] * 4
        if corrected and not self.await_copy:
            return out
        self.await_copy = False

        # Early release of beat 0 on the raw header, with lane roles from the committed count
        header = flit.header_of(data)
        due = self.run_due
        live = link.up or link.init_seen
        if live and header.type == SEQUENCED and header.seq == self.expected and not self.half0_done:
            out[0], due = beat_out(data, 0, due, early=True)
        early = out[0].early

        # Half 0 verdict and header fields
        if not flit.half_ok(data, 0):
            out[1] = Cycle(cancel=early)
            self.fail(link, corrected, status)
            return out
        if header.type == INIT:
            link.take_init(header)
            return out
        # A down end that has seen no initialization flit drops the far end's old sequence
        if header.type not in (CONTROL, SEQUENCED) or not link.take_live():
            return out
        link.take_fields(header)
        if header.type == CONTROL:
            return out

        # Sequence check
        if self.request and header.seq == self.request[0]:
            self.request = None
        if header.seq != self.expected:
            if flit.behind(header.seq, self.expected):
                link.packer.mark_due()
            elif self.request is None:
                self.ask_replay(link)
            return out

        # Half 0 delivered once per flit, and the committed count moves with it
        if not self.half0_done:
            out[1], self.run_due = beat_out(data, 1, due, commit=early)
            link.take_credits(header)
            self.half0_done = True

        # Half 1, from the committed count whether half 0 came in this copy or an earlier one
        out[2], due = beat_out(data, 2, self.run_due, early=True)
        early = out[2].early
        if not flit.half_ok(data, 1):
            out[3] = Cycle(cancel=early)
            self.fail(link, corrected, status)
            return out
        out[3], self.run_due = beat_out(data, 3, due, commit=early)
        self.expected = (self.expected + 1) % 1024
        self.half0_done = False
        self.delivered += 1
        return out
