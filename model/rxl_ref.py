#!/usr/bin/env python3
# ==============================================================================
# rxl_ref.py: message-level reference model of the receive buffer
# ==============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Classes and limits
# ------------------------------------------------------------------------------
REQ, SNP, RSP, DAT = range(4)
CLASS_NAMES = ("Req", "Snp", "Rsp", "Dat")
CAPACITY = (512, 512, 512, 256)
CHANNELS = 32
QUEUES_MIN = 8
QUEUES_MAX = 24
FABRIC_COUNT_MAX = 255

# A wait field names a class by its number (1 Snp, 2 Rsp, 3 Dat).
WAITABLE = {REQ: (SNP, RSP, DAT), SNP: (RSP, DAT), RSP: (), DAT: ()}


class RuleError(Exception):
    pass


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------
@dataclass
class Config:
    queues: int = 8
    qmap: list = None
    order_mask: tuple = (0xFFFFFFFF, 0xFFFFFFFF)
    link_credits: tuple = CAPACITY
    enable: bool = True

    def __post_init__(self):
        if not QUEUES_MIN <= self.queues <= QUEUES_MAX:
            raise ValueError(f"QUEUES {self.queues} outside {QUEUES_MIN}..{QUEUES_MAX}")
        if self.qmap is None:
            self.qmap = [ch % self.queues for ch in range(CHANNELS)]
        self.qmap = [q % self.queues for q in self.qmap]
        self.link_credits = tuple(min(c, cap) for c, cap in zip(self.link_credits, CAPACITY))

    def queue(self, chan):
        return self.qmap[chan]

    def effective_wait(self, cls, opcode, wait_field):
        if wait_field not in WAITABLE[cls]:
            return 0
        if not (self.order_mask[cls] >> opcode) & 1:
            return 0
        return wait_field


@dataclass
class Message:
    ident: int
    cls: int
    chan: int
    opcode: int = 0
    wait_field: int = 0
    gap: int = 0
    queue: int = -1
    wait: int = 0
    dep: object = None

    @property
    def slots(self):
        return 4 if self.cls == DAT else 1


# ------------------------------------------------------------------------------
# Order rules
# ------------------------------------------------------------------------------
def dependencies(messages, cfg):
    """Fill queue, effective wait and the message waited for, in arrival order.

    A waiter may leave only once every earlier message of the named class on
    its queue has been accepted. Because each queue is strict in order, that is
    the newest such message.
    """
    newest = {}
    for m in messages:
        m.queue = cfg.queue(m.chan)
        m.wait = cfg.effective_wait(m.cls, m.opcode, m.wait_field)
        m.dep = newest.get((m.wait, m.queue)) if m.wait else None
        newest[(m.cls, m.queue)] = m.ident
    return messages


def check_trace(messages, accepted, granted):
    """Check an egress trace against the order rules.

    accepted maps an id to the cycle at which its last beat was accepted;
    granted maps an id to the cycle at which it left its queue.
    """
    by_id = {m.ident: m for m in messages}
    last_accept = {}
    for m in messages:
        if m.ident not in accepted:
            raise RuleError(f"id {m.ident} lost")
        key = (m.cls, m.queue)
        if key in last_accept and accepted[m.ident] <= last_accept[key]:
            raise RuleError(f"id {m.ident} overtakes an earlier {CLASS_NAMES[m.cls]} on queue {m.queue}")
        last_accept[key] = accepted[m.ident]
        if m.dep is not None and granted[m.ident] <= accepted[by_id[m.dep].ident]:
            raise RuleError(f"id {m.ident} leaves before id {m.dep} of {CLASS_NAMES[m.wait]} is accepted")


# ------------------------------------------------------------------------------
# Block at message level
# ------------------------------------------------------------------------------
@dataclass
class ReceiveBuffer:
    cfg: Config
    partner: list = field(default_factory=lambda: [0] * 4)
    owed: list = field(default_factory=lambda: [0] * 4)
    free: list = field(default_factory=lambda: list(CAPACITY))
    fabric: list = field(default_factory=lambda: [0] * 4)
    overflow: list = field(default_factory=lambda: [False] * 4)
    saturation: list = field(default_factory=lambda: [False] * 4)
    in_count: list = field(default_factory=lambda: [0] * 4)
    out_count: list = field(default_factory=lambda: [0] * 4)
    late: list = field(default_factory=lambda: [None] * 4)

    def __post_init__(self):
        self.lists = [[[] for _ in range(self.cfg.queues)] for _ in range(4)]
        self.in_flight = [[] for _ in range(4)]
        self.accepted = set()
        self.owed = list(self.cfg.link_credits) if self.cfg.enable else [0] * 4

    # link credits: one per class per cycle, only while enabled
    def return_credits(self):
        for c in range(4):
            if self.cfg.enable and self.owed[c]:
                self.owed[c] -= 1
                self.partner[c] += 1

    def arrive(self, m):
        c = m.cls
        if self.partner[c] == 0:
            raise RuleError(f"partner sends {CLASS_NAMES[c]} id {m.ident} without a credit")
        self.partner[c] -= 1
        if self.free[c] == 0:
            self.overflow[c] = True
            return False
        self.free[c] -= 1
        self.in_count[c] += 1
        self.lists[c][m.queue].append(m)
        return True

    def fabric_credit(self, c):
        if self.fabric[c] == FABRIC_COUNT_MAX:
            self.saturation[c] = True
        else:
            self.fabric[c] += 1

    def eligible(self, c):
        if self.fabric[c] == 0:
            return []
        heads = []
        for q, lst in enumerate(self.lists[c]):
            if lst and (lst[0].dep is None or lst[0].dep in self.accepted):
                heads.append(q)
        return heads

    # late record, one queue per class, handed on to the first passed head
    # above the granted queue in round-robin order
    def pick(self, c, heads, choose):
        q = self.late[c] if self.late[c] in heads else choose(heads)
        if self.late[c] in (None, q):
            passed = sorted((h for h in heads if h != q), key=lambda h: (h - q) % self.cfg.queues)
            self.late[c] = passed[0] if passed else None
        return q

    def grant(self, c, q):
        m = self.lists[c][q].pop(0)
        self.fabric[c] -= 1
        self.free[c] += 1
        self.owed[c] += 1
        self.in_flight[c].append(m)
        return m

    def accept(self, c):
        m = self.in_flight[c].pop(0)
        self.accepted.add(m.ident)
        self.out_count[c] += 1
        return m

    def held(self, c):
        return sum(len(lst) for lst in self.lists[c])

    def check_credits(self):
        for c in range(4):
            total = self.partner[c] + self.owed[c] + self.held(c)
            if total != self.cfg.link_credits[c]:
                raise RuleError(f"{CLASS_NAMES[c]} credits {total} against LINK_CREDITS {self.cfg.link_credits[c]}")


# ------------------------------------------------------------------------------
# Random schedule
# ------------------------------------------------------------------------------
def simulate(messages, cfg, seed, fabric_pool=8, ready_pct=70, limit=200000):
    """Run a message list through the model with a random fabric.

    The partner sends in order, two slots a cycle, only against credits. Each
    class grants one eligible head a cycle, chosen at random, and the fabric
    accepts a granted message with probability ready_pct. Returns the accept
    and grant cycles of every id.

    Every eligible head counts as offered, because the write buffers are below
    this model's level. The random choice stands in for the round robin.
    """
    rng = random.Random(seed)
    dependencies(messages, cfg)
    block = ReceiveBuffer(cfg)
    pool = [fabric_pool] * 4
    accepted = {}
    granted = {}
    pending = list(messages)
    slot_debt = 0
    for cycle in range(limit):
        block.return_credits()
        slots = 2
        while pending and slots:
            m = pending[0]
            if slot_debt == 0:
                if block.partner[m.cls] == 0:
                    break
                block.arrive(m)
                slot_debt = m.slots
            take = min(slots, slot_debt)
            slots -= take
            slot_debt -= take
            if slot_debt == 0:
                pending.pop(0)
        for c in range(4):
            if pool[c]:
                pool[c] -= 1
                block.fabric_credit(c)
            heads = block.eligible(c)
            if heads:
                m = block.grant(c, block.pick(c, heads, rng.choice))
                granted[m.ident] = cycle
            if block.in_flight[c] and rng.randrange(100) < ready_pct:
                m = block.accept(c)
                accepted[m.ident] = cycle
                pool[c] += 1
        block.check_credits()
        if not pending and len(accepted) == len(messages):
            check_trace(messages, accepted, granted)
            return accepted, granted, cycle
    raise RuleError(f"deadlock: {len(accepted)} of {len(messages)} accepted after {limit} cycles")


def random_messages(count, rng, weights=(25, 15, 30, 30), wait_pct=20, gap_pct=0, first_id=1):
    messages = []
    for i in range(count):
        cls = rng.choices(range(4), weights=weights)[0]
        wait_field = rng.randrange(1, 4) if rng.randrange(100) < wait_pct else 0
        gap = rng.randrange(1, 4) if rng.randrange(100) < gap_pct else 0
        messages.append(Message(first_id + i, cls, rng.randrange(CHANNELS), rng.randrange(32), wait_field, gap))
    return messages


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
def self_test(seeds):
    failures = 0
    for seed in range(seeds):
        rng = random.Random(seed)
        queues = rng.choice((8, 12, 16, 24))
        cfg = Config(queues=queues,
                     qmap=[rng.randrange(queues) for _ in range(CHANNELS)],
                     order_mask=(rng.getrandbits(32) | rng.getrandbits(32), rng.getrandbits(32)),
                     link_credits=(rng.randrange(4, 513), rng.randrange(4, 513), rng.randrange(4, 513),
                                   rng.randrange(2, 257)))
        messages = random_messages(600, rng, wait_pct=50)
        try:
            _, _, cycles = simulate(messages, cfg, seed, fabric_pool=rng.randrange(1, 9),
                                    ready_pct=rng.randrange(20, 101))
        except RuleError as err:
            print(f"seed {seed}: {err}")
            failures += 1
            continue
        print(f"seed {seed}: {len(messages)} messages over {queues} queues in {cycles} cycles")

    # the trace check must reject a swapped pair and an early waiter
    cfg = Config(queues=8)
    first = Message(1, SNP, 3)
    second = Message(2, SNP, 3)
    waiter = Message(3, REQ, 3, 0, SNP)
    dependencies([first, second, waiter], cfg)
    for accepted, granted, what in (({1: 5, 2: 4, 3: 9}, {1: 1, 2: 2, 3: 8}, "swapped pair"),
                                    ({1: 5, 2: 6, 3: 9}, {1: 1, 2: 2, 3: 6}, "early waiter")):
        try:
            check_trace([first, second, waiter], accepted, granted)
        except RuleError:
            print(f"trace check rejects the {what}")
            continue
        print(f"trace check accepts the {what}")
        failures += 1

    # a head passed over goes ahead of the choice at its next offer, and the
    # record goes on above the granted queue, not to the lowest passed head
    block = ReceiveBuffer(Config(queues=8))
    middle = lambda heads: heads[len(heads) // 2]
    order = [block.pick(REQ, heads, middle) for heads in ([2, 5, 6], [2, 5, 6], [2, 5])]
    if order == [5, 6, 2]:
        print("late record grants queues 5, 6, 2")
    else:
        print(f"late record grants queues {order}, not 5, 6, 2")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="reference model self-test")
    parser.add_argument("--seeds", type=int, default=20)
    args = parser.parse_args()
    failures = self_test(args.seeds)
    print("MODEL PASS" if failures == 0 else f"MODEL FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
