"""One end of the link: retry buffer, replay, credits and link initialization."""

from .flit import INIT, SEQUENCED, Header
from .packer import Packer
from .unpacker import CLEAN, Unpacker

BUFFER_FLITS = 256
CYCLES_PER_FLIT = 4


class Link:

    def __init__(self, replay_timer=0x800, replay_limit=8):
        self.replay_timer = max(replay_timer, 256)
        self.replay_limit = replay_limit
        self.link_resets = 0
        self.up = False
        self.changes = 0
        self.reset()

    # Link reset: everything but the configuration is lost
    def reset(self):
        self.link_resets += 1
        self.set_up(False)
        self.init_seen = False
        self.credits = [0, 0, 0]
        self.buffer = [None] * BUFFER_FLITS
        self.packer = Packer()
        self.unpacker = Unpacker()
        self.replays = 0
        self.error = 0
        self.restart()

    # Pointers, replay state, credit returns, the run counts and the receiver's numbering start
    # again from 0. Queued slots are dropped as well, because the credits that they used belong
    # to the far end's old buffers.
    def restart(self):
        self.next = 0
        self.acked = 0
        self.replay_at = None
        self.replay_due = None
        self.last_tag = 0
        self.timer = 0
        self.consecutive = 0
        self.packer.restart()
        self.unpacker.restart()

    # tl_link_up. changes counts its edges, so that a transaction layer that looks only now
    # and then still sees a restart.
    def link_up(self):
        return self.up

    def set_up(self, up):
        if up != self.up:
            self.changes += 1
        self.up = up

    # Transaction layer, transmit
    def ready(self):
        return self.up

    def offer(self, slots, used=(0, 0, 0)):
        if not self.up:
            raise ValueError("beat offered while the link is down")
        self.credits = [held - count for held, count in zip(self.credits, used)]
        if min(self.credits) < 0:
            raise ValueError("transmit credits overdrawn")
        self.packer.take(slots)

    # Transaction layer, receive buffers declared free. crd_free counts only while the link
    # is up, so the credit-return counters hold 0 while it is down.
    def free(self, counts):
        if self.up:
            self.packer.free(counts)

    def header(self):
        request = self.unpacker.request
        if request is None:
            return Header(ack=self.unpacker.expected)
        return Header(ack=self.unpacker.expected, req_valid=1, req_seq=request[0], req_tag=request[1])

    # One flit time at the east output. during(beat) is called after each of beats 0 to 2, and
    # a new sequenced flit takes what it offers into its next beat.
    def transmit(self, ready=True, during=lambda beat: None):
        called = []

        def arrival(beat):
            called.append(beat)
            during(beat)
        data = self.send(arrival) if ready else None
        for beat in range(len(called), 3):
            during(beat)
        self.count_timer()
        return data

    def send(self, during):
        if self.replay_due is not None and self.up:
            self.start_replay(self.replay_due)
        header = self.header()
        room = (self.next - self.acked) % 1024 < BUFFER_FLITS
        kind = self.packer.choose(self.up, self.replay_at is not None, room, header.ack)

        if kind == INIT:
            return self.packer.initialization(int(self.init_seen))
        if kind == "replay":
            data = self.packer.replay(self.buffer[self.replay_at % BUFFER_FLITS], header)
            self.replay_at = (self.replay_at + 1) % 1024
            if self.replay_at == self.next:
                self.replay_at = None
            return data
        if kind == SEQUENCED:
            data = self.packer.sequenced(header, self.next, during)
            self.buffer[self.next % BUFFER_FLITS] = data
            self.next = (self.next + 1) % 1024
            return data
        if kind is not None:
            return self.packer.control(header)
        return None

    # Every replay counts towards the limit. The timer restarts here too, or it would fire
    # again as soon as a timer replay ends.
    def start_replay(self, first):
        self.replay_at = first
        self.replay_due = None
        self.replays += 1
        self.consecutive += 1
        self.timer = 0
        if self.replay_limit and self.consecutive >= self.replay_limit:
            self.error |= 1

    def count_timer(self):
        waiting = self.next != self.acked and self.replay_at is None and self.replay_due is None
        if self.up and waiting:
            self.timer += CYCLES_PER_FLIT
            if self.timer >= self.replay_timer:
                self.replay_due = self.acked

    # One flit from the PHY
    def receive(self, data, corrected=False, status=CLEAN):
        return self.unpacker.receive(self, data, corrected, status)

    # Header fields of a flit whose half 0 passed
    def take_ack(self, value):
        freed = (value - self.acked) % 1024
        if freed > (self.next - self.acked) % 1024:
            return False
        if freed:
            self.replay_at = self.pass_acked(self.replay_at, freed, value)
            self.replay_due = self.pass_acked(self.replay_due, freed, value)
            self.acked = value
            self.timer = 0
            self.consecutive = 0
        return True

    # A replay goes on from acked when an acknowledgment frees flits that it has not resent
    # yet, and ends when nothing is left
    def pass_acked(self, position, freed, value):
        if position is None:
            return None
        if (position - self.acked) % 1024 < freed:
            position = value
        return None if position == self.next else position

    # A request that names next acknowledges every flit and so ends a replay
    def take_fields(self, header):
        self.take_ack(header.ack)
        if header.req_valid and header.req_tag != self.last_tag:
            self.last_tag = header.req_tag
            if self.take_ack(header.req_seq) and header.req_seq != self.next:
                self.replay_due = header.req_seq

    def take_credits(self, header):
        self.credits = [min(held + count, 255) for held, count in zip(self.credits, header.credits())]

    # An up block that gets init_ack 1 keeps its state but answers with a header, because
    # the far end may be down and waiting for a sequenced or control flit. The credit fields
    # of an initialization flit are ignored.
    def take_init(self, header):
        if self.up and header.init_ack:
            self.packer.mark_due()
            return
        coming_up = not self.up and bool(header.init_ack)
        self.restart()
        self.set_up(False)
        self.credits = [0, 0, 0]
        self.init_seen = True
        if coming_up:
            self.come_up()

    # Transmit credits start from 0 and count only the returns received from here on,
    # beginning with those of the flit that brings the link up
    def come_up(self):
        self.set_up(True)
        self.credits = [0, 0, 0]

    # A block that is down but has seen an initialization flit comes up on any other flit
    def take_live(self):
        if not self.up and self.init_seen:
            self.come_up()
        return self.up

