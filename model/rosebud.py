#!/usr/bin/env python3
"""Cycle-based reference model of the Rosebud-RS scheduler."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Block sizes
PORTS = 4
LOAD_PORT = 2
THREADS = 2
QUEUE_ENTRIES = 12
PAYLOAD_WORDS = 32
LOAD_SLOTS = 16
SLOT_REST = 2
FILL_WINDOW = 16
REPLAY_QUEUE_DEPTH = 64
EPOCHS = 4
TAGS = 256
WD_LIMIT_RESET = 0x400

# Pipeline distances
SELECT_TO_ISSUE = 3
EARLY_DECISION = 4
LATE_DECISION = 9
LOAD_BUS_DELAY = 4
ALU_BUS_DELAY = 1

# Readings of points that the interface leaves open
FILL_TO_RELEASE = 1
PARK_TO_HEAD = 5
HEAD_TO_NEXT = 4
WATCHDOG_NOTICE = 1

PAYLOAD_MASK = (1 << 92) - 1


class ModelError(Exception):
    pass


def younger(a, b):
    return 1 <= (a - b) % 256 <= 127


def bits(mask):
    return [k for k in range(LOAD_SLOTS) if mask >> k & 1]


def set_to_replay(trip):
    """Whether a mark that reaches this pass also marks its next pass.

    Reading: a pass is set to replay once a mark has reached it, not only
    once its replay decision is taken. A marked pass that has not reached
    its decision still takes the new mark itself as well.
    """
    return trip.loop is not None or trip.early_marked or trip.late_marked


@dataclass
class Inputs:
    disp_valid: list = field(default_factory=lambda: [False] * PORTS)
    disp_uop: list = field(default_factory=lambda: [0] * PORTS)
    flush_valid: bool = False
    flush_thread: int = 0
    flush_rob: int = 0
    chk_ld_early: bool = False
    chk_ld_late: bool = False
    chk_ld_l2miss: bool = False
    chk_ld_fill: int = 0
    chk_sta_early: bool = False
    chk_sta_late: bool = False
    ldwb_valid: list = field(default_factory=lambda: [False, False])
    ldwb_tag: list = field(default_factory=lambda: [0, 0])
    fill_valid: bool = False
    fill_tag: int = 0


@dataclass
class Outputs:
    disp_ready: list
    iss_valid: list
    iss_uop: list
    iss_replay: list


class Uop:
    def __init__(self, word, port, moved):
        self.payload = word & PAYLOAD_MASK
        self.thread = word & 1
        self.rob = (word >> 1) & 0xFF
        self.dst = (word >> 9) & 0xFF
        self.sources = [(word >> 17) & 0xFF, (word >> 25) & 0xFF]
        flags = word >> 92
        self.source_valid = [bool(flags & 0x1), bool(flags & 0x4)]
        self.source_final = [bool(flags & 0x2), bool(flags & 0x8)]
        self.dst_valid = bool(flags & 0x10)
        self.wb_wake = bool(flags & 0x20)
        self.port = port
        self.moved = moved
        self.ready = [False, False]
        self.masks = [0, 0]
        self.entered = None
        self.slot = None
        self.slot_kept = False
        self.has_word = False
        self.flushed = False
        self.parked_at = None
        self.carried_mark = False
        self.carried_markers = {}
        self.l2_watch = None
        self.kept_fill = None

    def name(self):
        return f"t{self.thread}:{self.rob:02x}"

    def needs(self, j):
        return self.source_valid[j] and not self.source_final[j]


class Pass:
    """One trip of a uop from its select through the shadow."""

    def __init__(self, uop, port, select, masks, replay):
        self.uop = uop
        self.port = port
        self.select = select
        self.masks = list(masks)
        self.replay = replay

        # None until a decision sends the uop round the "early" or "late" loop
        self.loop = None
        self.early_marked = False
        self.early_slots = 0
        self.late_marked = False
        self.markers = {}
        self.early_fail = False
        self.late_fail = False
        self.l2miss = False
        self.fill = 0
        self.kept_park = False
        self.now_park = False
        self.writeback = None

    @property
    def issue(self):
        return self.select + SELECT_TO_ISSUE

    def source_mask(self):
        return self.masks[0] | self.masks[1]


class Parked:
    def __init__(self, uop, stamp, ready_from, fill=None):
        self.uop = uop
        self.stamp = stamp
        self.ready_from = ready_from
        self.fill = fill
        self.released = False


class Rosebud:
    """The block from the first cycle after the core reset.

    Each step() is one clk cycle. We do the cycle's work in a fixed order
    (registered flush, check decisions and failed slots, replay claims,
    tag buses, replay-queue heads, queue select, lane registers), so that
    a later stage sees what an earlier one decided in the same cycle.
    """

    def __init__(self, wd_limit=WD_LIMIT_RESET, wd_enable=True, trace=None):
        self.cycle = 0
        self.disp_ready = [True] * PORTS
        self.d0 = [None] * PORTS
        self.d1 = [None] * PORTS
        self.queue = [[] for _ in range(PORTS)]
        self.words = [0] * PORTS
        self.passes = []

        self.slot_owner = [None] * LOAD_SLOTS
        self.slot_free_at = [0] * LOAD_SLOTS
        self.slot_failed = [None] * LOAD_SLOTS
        self.slot_deferred = [False] * LOAD_SLOTS
        self.mark_failures = []
        self.loop_passes = []

        self.table_ready = [False] * TAGS
        self.table_mask = [0] * TAGS

        self.fills = []
        self.replay_queues = [[[] for _ in range(PORTS)] for _ in range(THREADS)]
        self.queue_released = [[False] * PORTS for _ in range(THREADS)]
        self.head_free_at = [[0] * PORTS for _ in range(THREADS)]
        self.head_turn = [0] * PORTS

        self.period_load = [None] * THREADS
        self.l2_parks_now = [None] * THREADS
        self.parks_now = set()
        self.kept_loads = []
        self.writebacks = []

        self.epoch = [0] * THREADS
        self.epoch_rob = [[None] * EPOCHS for _ in range(THREADS)]
        self.waiting_rob = [None] * THREADS
        self.restamp = [False] * THREADS
        self.restamped = [False] * THREADS
        self.last_flush = [None] * THREADS
        self.dispatch_cycles = [[] for _ in range(THREADS)]
        self.park_cycles = [[] for _ in range(THREADS)]

        self.wd_limit = wd_limit
        self.wd_enable = wd_enable
        self.wd_count = 0
        self.wd_port_count = [0] * PORTS
        self.port_starved = [False] * PORTS
        self.wd_state = "open"
        self.wd_trips = 0
        self.wd_release_at = None

        self.registered = Inputs()
        self.trace = trace

    def log(self, text):
        if self.trace is not None:
            self.trace.append(f"{self.cycle:4d} {text}")

    # Load slots

    def free_slot_index(self, t):
        for k in range(LOAD_SLOTS):
            if self.slot_owner[k] is None and t >= self.slot_free_at[k]:
                return k
        return None

    def take_slot(self, uop, t):
        k = self.free_slot_index(t)
        if k is None:
            raise ModelError("no free load slot")
        self.slot_owner[k] = uop
        self.slot_failed[k] = None
        self.slot_deferred[k] = False
        uop.slot = k
        return k

    def release_slot(self, uop, t):
        k = uop.slot
        if k is None:
            return
        bit = 1 << k
        self.slot_owner[k] = None
        self.slot_free_at[k] = t + SLOT_REST
        self.slot_failed[k] = None
        self.slot_deferred[k] = False
        uop.slot = None
        uop.slot_kept = False

        # Clear the slot bit in every mask
        for tag in range(TAGS):
            self.table_mask[tag] &= ~bit
        for held in self.waiting_uops():
            held.masks = [m & ~bit for m in held.masks]
        for trip in self.passes:
            trip.masks = [m & ~bit for m in trip.masks]
            trip.early_slots &= ~bit
        self.log(f"slot {k} freed by {uop.name()}")

    def failed_mask(self):
        mask = 0
        for k in range(LOAD_SLOTS):
            if self.slot_failed[k]:
                mask |= 1 << k
        return mask

    def deferred_mask(self):
        mask = 0
        for k in range(LOAD_SLOTS):
            if self.slot_deferred[k]:
                mask |= 1 << k
        return mask

    def waiting_uops(self):
        for port in range(PORTS):
            if self.d0[port]:
                yield self.d0[port]
            if self.d1[port]:
                yield self.d1[port]
            yield from self.queue[port]

    # Payload words

    def take_word(self, uop):
        self.words[uop.port] += 1
        uop.has_word = True
        if self.words[uop.port] > PAYLOAD_WORDS:
            raise ModelError(f"port {uop.port} payload words overflow")

    def give_word(self, uop):
        if uop.has_word:
            self.words[uop.port] -= 1
            uop.has_word = False

    # Marks and failed slots

    def mark(self, trip, bit, kind, t):
        if not trip.source_mask() & bit:
            return
        load = self.slot_owner[bits(bit)[0]]
        self.drop_kept(trip.uop, "mark")

        # A parked load that still holds its slot marks as of its park, so
        # that its holders park too.
        marked = t
        if load is not None and load.slot_kept:
            marked = load.parked_at

        # A pass already set to replay passes the mark on to its next pass
        if set_to_replay(trip):
            trip.uop.carried_mark = True
            if load is not None:
                trip.uop.carried_markers.setdefault(load, marked)
            self.log(f"mark {trip.uop.name()} port {trip.port} carried to its next pass (slot {bits(bit)[0]})")

            # Every holder of a parked load's bit parks, even a pass whose
            # replay is already decided. A pass whose replay was decided at
            # its early decision in this cycle is held too, so that it parks
            # when the load parks, at its early claim or, if a late replay
            # takes that slot, at its late claim.
            early_decision = t == trip.issue + EARLY_DECISION
            if trip.loop is not None and load is not None and (load.slot_kept or early_decision):
                trip.markers.setdefault(load, marked)
            if trip.loop is not None:
                return

        if kind == "late" or t >= trip.issue + EARLY_DECISION:
            trip.late_marked = True
        else:
            trip.early_marked = True
            trip.early_slots |= bit
        if load is not None:
            trip.markers.setdefault(load, marked)
        self.log(f"mark {trip.uop.name()} port {trip.port} ({kind} slot {bits(bit)[0]})")

    def fail_slot(self, k, kind, t):
        bit = 1 << k
        self.slot_failed[k] = kind
        self.log(f"slot {k} fails {kind}")

        # Tags last woken through the slot
        for tag in range(TAGS):
            if self.table_ready[tag] and self.table_mask[tag] & bit:
                self.table_ready[tag] = False
                self.table_mask[tag] = 0

        # Waiting sources drop their ready bits
        for held in self.waiting_uops():
            for j in range(2):
                if held.ready[j] and held.masks[j] & bit:
                    held.ready[j] = False
                    held.masks[j] = 0

        for trip in self.passes:
            self.mark(trip, bit, kind, t)

    # L2 misses kept across an early failure

    def drop_kept(self, uop, why):
        if uop.l2_watch is None and uop.kept_fill is None:
            return
        if uop.kept_fill is not None:
            self.log(f"kept l2 miss of {uop.name()} dropped ({why})")
        uop.l2_watch = None
        uop.kept_fill = None
        if uop in self.kept_loads:
            self.kept_loads.remove(uop)

    def watch_l2miss(self, trip):
        """A load pass that failed its own early check unmarked.

        Its late verdict may still report an L2 miss, which is kept for
        the next pass. A kept verdict of an earlier pass is used here
        instead, and the pass parks in the slot of its early replay.
        """
        uop = trip.uop
        if uop.kept_fill is not None:
            trip.kept_park = True
            return
        uop.l2_watch = trip.issue
        if uop not in self.kept_loads:
            self.kept_loads.append(uop)

    def keep_l2miss(self, held, t):
        """Keep the L2 miss reported for a pass that failed early unmarked.

        The verdict belongs to the pass that issued in t-9, which has
        usually left at its early decision. A fill of the tag in the window
        up to the verdict makes it an ordinary miss, which is not kept.
        """
        for uop in list(self.kept_loads):
            if uop.l2_watch is None or uop.l2_watch + LATE_DECISION != t:
                continue
            uop.l2_watch = None
            if not held.chk_ld_l2miss or self.fill_seen(held.chk_ld_fill, t):
                self.kept_loads.remove(uop)
                continue
            uop.kept_fill = held.chk_ld_fill
            self.log(f"l2 miss of {uop.name()} kept, fill {uop.kept_fill:02x}")

    # Parking

    def oldest_parked_load(self, thread):
        oldest = None
        for entry in self.replay_queues[thread][LOAD_PORT]:
            if entry.fill is None or entry.released or entry.uop.flushed:
                continue
            if oldest is None or younger(oldest.uop.rob, entry.uop.rob):
                oldest = entry
        return oldest

    def parking_load(self, thread):
        """The oldest L2-miss load parked in the thread's parking period."""
        return self.period_load[thread]

    def end_parking_periods(self):
        """End each period whose thread has no word left in its replay queues.

        This runs in every cycle after the replay-queue heads, whether or
        not a replay was decided in it. The model writes a park into its
        queue in the decision cycle, so a uop on its way to park already
        counts. A head that leaves in S still counts for the replay
        decisions of S, which come first.
        """
        for thread in range(THREADS):
            if self.period_load[thread] is not None and not any(self.replay_queues[thread]):
                self.period_load[thread] = None
                self.log(f"parking period of thread {thread} ends")

    def must_park(self, trip):
        if self.wd_state != "open" or self.marked_by_parked_load(trip) or trip.now_park:
            return True
        thread = trip.uop.thread
        loads = (self.parking_load(thread), self.l2_parks_now[thread])
        return any(load is not None and younger(trip.uop.rob, load.rob) for load in loads)

    def take_l2_parks(self):
        """Fold this cycle's L2-miss parks into the parking periods.

        The other decisions of the cycle have compared each uop with the
        parking load apart from the period's reference, so a uop younger
        than that load has parked even if it lies more than 127 ids past
        the reference. The older of the two is the reference from now on.
        """
        for thread, uop in enumerate(self.l2_parks_now):
            if uop is None:
                continue
            load = self.parking_load(thread)
            if load is None or younger(load.rob, uop.rob):
                self.period_load[thread] = uop
        self.l2_parks_now = [None] * THREADS

    def marked_by_parked_load(self, trip):
        """A pass marked through the slot of a load that has parked since.

        Reading: the load may have parked in the cycle of the mark (an L2
        miss or a late failure while its thread parks) or later in the
        pass's life. The thread need not be parking any more.
        """
        return any(
            load.parked_at is not None and load.parked_at >= marked
            for load, marked in trip.markers.items()
        )

    def park(self, uop, port, t, fill=None, keep_slot=False):
        self.drop_kept(uop, "park")
        self.give_word(uop)
        uop.parked_at = t
        if keep_slot:
            uop.slot_kept = True
            self.log(f"slot {uop.slot} kept by {uop.name()} until its failure")
        elif uop.slot is not None:
            self.release_slot(uop, t)
        thread = uop.thread

        # A released uop waits for its sources anyway, so the park ends a
        # carried mark.
        if uop.carried_mark:
            uop.carried_mark = False
            uop.carried_markers = {}
            self.log(f"carried mark on {uop.name()} ends at its park")

        queue = self.replay_queues[thread][port]

        # An L2-miss park starts or extends the parking period
        if fill is not None:
            self.l2_parks_now[thread] = uop

        entry = Parked(uop, self.park_stamp(thread), t + PARK_TO_HEAD, fill)
        if self.parks_released(uop, port, fill):
            entry.released = True
            self.queue_released[thread][port] = True
        queue.append(entry)
        self.parks_now.add((thread, port))
        self.park_cycles[thread].append(t)
        if len(queue) > REPLAY_QUEUE_DEPTH:
            raise ModelError("replay queue overflow")
        note = f" fill {fill:02x}" if fill is not None else ""
        self.log(f"park {uop.name()} port {port}{note}")

    def parks_released(self, uop, port, fill):
        """Whether a uop parking now issues in turn without a new release.

        A uop that parks into a released queue issues in turn, except while
        the watchdog is tripped, when it waits for the watchdog's next
        release. With the watchdog open, a uop that parks while its thread
        has no oldest parked load is released at once, because no fill
        would ever release it.
        """
        if self.wd_state != "open":
            return False
        if self.queue_released[uop.thread][port]:
            return True
        return fill is None and self.oldest_parked_load(uop.thread) is None

    def release_thread(self, thread):
        for port in range(PORTS):
            self.queue_released[thread][port] = bool(self.replay_queues[thread][port])
            for entry in self.replay_queues[thread][port]:
                entry.released = True
        self.log(f"release thread {thread}")

    def pop_head(self, thread, port, t):
        queue = self.replay_queues[thread][port]
        head = queue.pop(0)
        self.head_free_at[thread][port] = t + HEAD_TO_NEXT
        if not queue:
            self.queue_released[thread][port] = False
        return head

    def write_back(self, thread, port, t):
        """Move a released head that is not ready to the tail of its queue.

        This needs further released words behind it and the queue's write
        port, which a park of the same thread and port takes first. The word
        is stamped again like a park.
        """
        queue = self.replay_queues[thread][port]
        if not any(entry.released for entry in queue[1:]) or (thread, port) in self.parks_now:
            return
        head = self.pop_head(thread, port, t)
        head.stamp = self.park_stamp(thread)
        queue.append(head)
        self.queue_released[thread][port] = True
        self.park_cycles[thread].append(t)
        self.log(f"write back {head.uop.name()} port {port}")

    def release_all(self):
        for thread in range(THREADS):
            self.release_thread(thread)

    # Passes

    def start_pass(self, uop, port, t, masks, replay):
        if port == LOAD_PORT and uop.slot is None:
            self.take_slot(uop, t)
        if not uop.has_word:
            self.take_word(uop)
        trip = Pass(uop, port, t, masks, replay)
        self.passes.append(trip)

        # A pass that takes a slot while a slot in its masks is failed
        # is marked as if that slot failed now.
        failed = trip.source_mask() & self.failed_mask()
        for k in bits(failed):
            self.mark(trip, 1 << k, self.slot_failed[k], t)

        # A carried mark sends this pass round the late loop. It comes after
        # the marks above, which may stem from the same failure, so that
        # one failure is not carried twice.
        if uop.carried_mark:
            trip.late_marked = True
            trip.markers.update(uop.carried_markers)
            uop.carried_mark = False
            uop.carried_markers = {}
            self.log(f"carried mark on {uop.name()} port {port}")

        kind = "replay" if replay else "select"
        note = f" slot {uop.slot}" if uop.slot is not None else ""
        self.log(f"{kind} {uop.name()} port {port}{note}")
        return trip

    def claim(self, trip, t):
        self.passes.remove(trip)
        if trip.kept_park and trip.uop.kept_fill is not None:
            self.park(trip.uop, trip.port, t, fill=trip.uop.kept_fill)
        elif self.must_park(trip):
            self.park(trip.uop, trip.port, t, keep_slot=trip in self.mark_failures)
        else:
            self.loop_passes.append(self.start_pass(trip.uop, trip.port, t, trip.masks, True))

    def check_loop_sources(self):
        # A loop pass does not wait for its sources, so we read them after
        # this cycle's buses and mark the pass early if one is not ready.
        for trip in self.loop_passes:
            uop = trip.uop
            stale = [uop.sources[j] for j in range(2) if uop.needs(j) and not self.table_ready[uop.sources[j]]]
            if stale and not trip.early_marked and not trip.late_marked:
                trip.early_marked = True
                self.log(f"mark {uop.name()} port {trip.port} (tag {stale[0]:02x} not ready)")
        self.loop_passes = []

    def bus_drivers(self, t):
        buses = []
        for trip in self.passes:
            uop = trip.uop
            if not uop.dst_valid:
                continue
            if trip.port == LOAD_PORT:
                if uop.wb_wake or trip.select != t - LOAD_BUS_DELAY:
                    continue
                mask = trip.source_mask() | 1 << uop.slot
            elif trip.select == t - ALU_BUS_DELAY:
                mask = trip.source_mask()
            else:
                continue
            buses.append((trip, uop.dst, mask))
        return buses

    # Sources

    def read_sources(self, uop):
        for j in range(2):
            if not uop.needs(j):
                uop.ready[j], uop.masks[j] = True, 0
            elif self.table_ready[uop.sources[j]]:
                uop.ready[j] = True
                uop.masks[j] = self.table_mask[uop.sources[j]]
            else:
                uop.ready[j], uop.masks[j] = False, 0

    def head_sources(self, uop):
        masks = [0, 0]
        for j in range(2):
            if not uop.needs(j):
                continue
            if not self.table_ready[uop.sources[j]]:
                return None
            masks[j] = self.table_mask[uop.sources[j]]
        return masks

    def wake(self, tag, mask):
        for held in self.waiting_uops():
            for j in range(2):
                if held.needs(j) and held.sources[j] == tag:
                    held.ready[j] = True
                    held.masks[j] = mask
        self.table_ready[tag] = True
        self.table_mask[tag] = mask

    # Flush

    def flush(self, thread, rob, f, t):
        def covered(uop):
            return uop.thread == thread and younger(uop.rob, rob) and uop.moved < f

        self.log(f"flush thread {thread} younger than {rob:02x}")
        for port in range(PORTS):
            for stage in (self.d0, self.d1):
                if stage[port] and covered(stage[port]):
                    stage[port] = None
            kept = []
            for uop in self.queue[port]:
                if covered(uop):
                    self.give_word(uop)
                else:
                    kept.append(uop)
            self.queue[port] = kept

        for uop in list(self.kept_loads):
            if covered(uop):
                self.drop_kept(uop, "flush")

        for trip in list(self.passes):
            if covered(trip.uop):
                self.passes.remove(trip)
                self.give_word(trip.uop)
                self.release_slot(trip.uop, t)
                trip.uop.flushed = True

        # Parked words are dropped at the head by their epoch. The flag
        # records what the flush covers, to check the epochs against.
        oldest = self.oldest_parked_load(thread)
        for port in range(PORTS):
            for entry in self.replay_queues[thread][port]:
                if covered(entry.uop):
                    entry.uop.flushed = True
                    self.release_slot(entry.uop, t)
        if oldest is not None and oldest.uop.flushed:
            self.release_thread(thread)

        # Epoch advance, wait or join
        since = self.last_flush[thread]
        dispatched = any((since is None or since <= c) and c < f for c in self.dispatch_cycles[thread])
        parked = any((since is None or since < c) and c <= f for c in self.park_cycles[thread])
        records = self.epoch_rob[thread]
        waiting = self.waiting_rob[thread]
        if waiting is not None:
            if younger(waiting, rob):
                self.waiting_rob[thread] = rob
            self.log(f"flush of thread {thread} joins the waiting flush")
        elif (dispatched or parked) and not self.restamped[thread]:
            # Words of the next epoch would read as current and never be
            # dropped, so we hold the advance until they have left and
            # drop by ROB id meanwhile.
            if self.carries(thread, (self.epoch[thread] + 1) % EPOCHS):
                self.waiting_rob[thread] = rob
                self.log(f"flush of thread {thread} waits for epoch {(self.epoch[thread] + 1) % EPOCHS} to empty")
            else:
                self.advance_epoch(thread, rob)
        else:
            joined = records[self.epoch[thread]]
            if joined is None or younger(joined, rob):
                records[self.epoch[thread]] = rob
        self.last_flush[thread] = f
        self.dispatch_cycles[thread] = [c for c in self.dispatch_cycles[thread] if c >= f]
        self.park_cycles[thread] = [c for c in self.park_cycles[thread] if c > f]

    def advance_epoch(self, thread, rob):
        """Open the thread's next epoch with the flush's ROB id.

        Run before any word of this cycle moves, so the queues hold what
        they held at the end of the last cycle. A uop can move now, and a
        flush of this cycle must not wait and cover it, so with a word two
        epochs ahead the parks of this cycle keep the old epoch and that
        flush joins the new one.
        """
        if self.carries(thread, (self.epoch[thread] + 2) % EPOCHS):
            self.restamp[thread] = True
        self.epoch[thread] = (self.epoch[thread] + 1) % EPOCHS
        self.epoch_rob[thread][self.epoch[thread]] = rob
        self.log(f"epoch of thread {thread} advances to {self.epoch[thread]}")

    def advance_waiting_epochs(self):
        for thread in range(THREADS):
            rob = self.waiting_rob[thread]
            if rob is None or self.carries(thread, (self.epoch[thread] + 1) % EPOCHS):
                continue
            self.waiting_rob[thread] = None
            self.advance_epoch(thread, rob)

    def park_stamp(self, thread):
        return (self.epoch[thread] - self.restamp[thread]) % EPOCHS

    def carries(self, thread, stamp):
        return any(entry.stamp == stamp for queue in self.replay_queues[thread] for entry in queue)

    def dropped_by_epoch(self, entry):
        """A parked word that a flush of a later epoch than its own covers.

        While a flush of the thread waits, every word younger than its ROB
        id goes, whatever its stamp.
        """
        thread = entry.uop.thread
        waiting = self.waiting_rob[thread]
        if waiting is not None and younger(entry.uop.rob, waiting):
            return True
        later = (self.epoch[thread] - entry.stamp) % EPOCHS
        for step in range(1, later + 1):
            rob = self.epoch_rob[thread][(entry.stamp + step) % EPOCHS]
            if rob is not None and younger(entry.uop.rob, rob):
                return True
        return False

    # Dispatch room

    def lane_has_room(self, port):
        """Room for the uop that could move on the lane in the next cycle.

        The flop is loaded in this cycle without sight of disp_valid, so a
        uop is assumed to move in this cycle whenever disp_ready is high.
        Selects in later cycles are not counted.
        """
        pending = (self.d1[port] is not None) + self.disp_ready[port]
        entries = len(self.queue[port]) + pending
        words = self.words[port] + pending
        return entries < QUEUE_ENTRIES and words < PAYLOAD_WORDS

    def epoch_hold(self):
        return any(self.carries(thread, (self.epoch[thread] + 1) % EPOCHS) for thread in range(THREADS))

    # One clock cycle

    def step(self, inputs):
        """Run one clk cycle. Inputs are those of this cycle, outputs too."""
        t = self.cycle
        held = self.registered
        self.parks_now = set()

        self.restamped = self.restamp
        self.restamp = [False] * THREADS
        if held.flush_valid:
            self.flush(held.flush_thread, held.flush_rob, t - 1, t)
        self.advance_waiting_epochs()
        outputs = self.issue_outputs(t)

        self.take_fills(held, t)
        self.read_lane_sources()
        self.recover_slots(t)
        self.keep_writebacks(held, t)
        early_claims, late_claims, l2_parks = self.decide(held, t)
        taken = self.resolve_claims(early_claims, late_claims, l2_parks, t)
        self.take_l2_parks()
        self.drive_buses(held, t)
        self.check_loop_sources()
        release_write = self.issue_heads(taken, t)
        self.end_parking_periods()
        any_candidate = self.select(taken, t)
        self.advance_lanes(inputs, t)

        self.watchdog(outputs, any_candidate, t)
        self.update_disp_ready(release_write)
        self.registered = inputs
        self.cycle += 1
        return outputs

    def issue_outputs(self, t):
        iss_valid = [False] * PORTS
        iss_uop = [0] * PORTS
        iss_replay = [False] * PORTS
        for trip in self.passes:
            if trip.issue == t:
                iss_valid[trip.port] = True
                iss_uop[trip.port] = trip.uop.payload
                iss_replay[trip.port] = trip.replay
        return Outputs(list(self.disp_ready), iss_valid, iss_uop, iss_replay)

    def take_fills(self, held, t):
        if held.fill_valid:
            self.fills.append((t - 1, held.fill_tag))
        for cycle, tag in self.fills:
            if cycle + FILL_TO_RELEASE != t:
                continue
            for thread in range(THREADS):
                oldest = self.oldest_parked_load(thread)
                if oldest is not None and oldest.fill == tag:
                    self.release_thread(thread)
            for uop in list(self.kept_loads):
                if uop.kept_fill == tag:
                    self.drop_kept(uop, "fill")
        self.fills = [(c, tag) for c, tag in self.fills if c >= t - FILL_WINDOW - FILL_TO_RELEASE]

        if self.wd_release_at == t:
            self.release_all()
            self.wd_release_at = None

    def read_lane_sources(self):
        # Allocation clears come first, so that a consumer moved with its
        # producer in one cycle sees the tag not ready.
        for uop in self.d0:
            if uop and uop.dst_valid:
                self.table_ready[uop.dst] = False
                self.table_mask[uop.dst] = 0
        for uop in self.d0:
            if uop:
                self.read_sources(uop)

    def recover_slots(self, t):
        for trip, tag, mask in self.bus_drivers(t):
            k = trip.uop.slot
            if trip.port == LOAD_PORT and self.slot_failed[k]:
                self.slot_failed[k] = None
                self.log(f"slot {k} recovers")

    def apply_verdicts(self, held, t):
        for trip in self.passes:
            if trip.port < LOAD_PORT:
                continue
            if trip.issue + EARLY_DECISION == t:
                if trip.port == LOAD_PORT:
                    trip.early_fail = held.chk_ld_early
                else:
                    trip.early_fail = held.chk_sta_early
            if trip.issue + LATE_DECISION == t and trip.loop is None:
                if trip.port == LOAD_PORT:
                    trip.l2miss = held.chk_ld_l2miss
                    trip.late_fail = held.chk_ld_late or held.chk_ld_l2miss
                    trip.fill = held.chk_ld_fill
                else:
                    trip.late_fail = held.chk_sta_late

    def decide(self, held, t):
        self.apply_verdicts(held, t)
        self.keep_l2miss(held, t)
        deferred = self.deferred_mask()
        early_claims = [None] * PORTS
        late_claims = [None] * PORTS
        l2_parks = []

        # Loads that a mark sent last cycle fail their slots now
        failing = self.take_mark_failures()

        # Early decisions see marks of earlier cycles only
        for trip in self.passes:
            if trip.issue + EARLY_DECISION != t or trip.loop is not None:
                continue

            # A marked load pass replays whatever marked it, also a source
            # that read not ready at its select, so it drops a kept L2 miss.
            if trip.port == LOAD_PORT and (trip.early_marked or trip.late_marked):
                self.drop_kept(trip.uop, "mark")

            if trip.late_marked or trip.early_slots & deferred:
                trip.loop = "late"
            elif trip.early_fail or trip.early_marked:
                trip.loop = "early"
                early_claims[trip.port] = trip
                if trip.port == LOAD_PORT and trip.early_fail and not trip.early_marked:
                    self.watch_l2miss(trip)
            else:
                continue
            if trip.port == LOAD_PORT and trip.early_fail:
                failing.append((trip.uop.slot, trip.loop))
            elif trip.port == LOAD_PORT:
                self.mark_failures.append(trip)

        # Own late verdicts fail their slots now
        for trip in self.passes:
            if trip.port != LOAD_PORT or trip.issue + LATE_DECISION != t:
                continue
            if trip.loop is None and trip.late_fail:
                failing.append((trip.uop.slot, "late"))
        for k, kind in failing:
            self.fail_slot(k, kind, t)

        # Parked loads give up their slots after the marks
        for load in list(self.slot_owner):
            if load is not None and load.slot_kept:
                self.release_slot(load, t)

        # Late decisions
        for trip in list(self.passes):
            if trip.issue + LATE_DECISION != t:
                continue
            if trip.loop == "late":
                late_claims[trip.port] = trip
            elif trip.loop is None:
                # A marked pass may have used a wrong address, so its L2
                # miss is only a late failure.
                if trip.l2miss and not trip.late_marked and not self.fill_seen(trip.fill, t):
                    l2_parks.append(trip)
                    late_claims[trip.port] = trip
                elif trip.late_fail and not trip.late_marked and not trip.l2miss and trip.uop.kept_fill is not None:
                    trip.fill = trip.uop.kept_fill
                    l2_parks.append(trip)
                    late_claims[trip.port] = trip
                elif trip.late_fail or trip.late_marked:
                    trip.loop = "late"
                    late_claims[trip.port] = trip
                    if trip.port == LOAD_PORT and not trip.late_fail:
                        self.mark_failures.append(trip)
                else:
                    self.passes.remove(trip)
                    self.give_word(trip.uop)
                    self.release_slot(trip.uop, t)
                    self.drop_kept(trip.uop, "pass")
                    if trip.writeback is not None:
                        self.writebacks.append((t + 1, trip.writeback, trip.uop.dst))
                if trip.l2miss:
                    self.drop_kept(trip.uop, "own l2 miss")
        return early_claims, late_claims, l2_parks

    def take_mark_failures(self):
        """Slots of loads that a mark sent to replay or park last cycle.

        Such a load fails its own slot in the cycle after its decision, so
        that marks never run through a chain of loads within one cycle. The
        kind is read after the claims, so an early replay that lost its
        slot fails it late. A load that parked has kept its slot for this
        failure. A load flushed since has freed its slot, and the failure
        is dropped.
        """
        failing = []
        for trip in self.mark_failures:
            k = trip.uop.slot
            if k is not None and self.slot_owner[k] is trip.uop:
                failing.append((k, trip.loop))
        self.mark_failures = []
        return failing

    def resolve_claims(self, early_claims, late_claims, l2_parks, t):
        # L2 misses park first, so that replays in this cycle see them
        taken = [False] * PORTS
        for trip in l2_parks:
            self.passes.remove(trip)
            self.park(trip.uop, trip.port, t, fill=trip.fill)
            taken[trip.port] = True

        # The late loop wins over the early loop. The load port goes first,
        # so that a load parking now also parks the uops it marked.
        for port in (LOAD_PORT, 0, 1, 3):
            late, early = late_claims[port], early_claims[port]
            if late and not taken[port]:
                self.claim(late, t)
                taken[port] = True
            if not early:
                continue
            if not taken[port]:
                self.claim(early, t)
                taken[port] = True
                continue
            early.loop = "late"
            lost = early.early_slots
            if early.uop.slot is not None:
                lost |= 1 << early.uop.slot
            for k in bits(lost):
                self.slot_deferred[k] = True
            self.log(f"early replay of {early.uop.name()} deferred, slots {bits(lost)}")

        # A replay decided at its early decision in the cycle of an L2-miss
        # park of its thread, and sent round the late loop, keeps the
        # compare with that load and parks at its late claim.
        for trip in self.passes:
            if trip.issue + EARLY_DECISION != t or trip.loop != "late":
                continue
            load = self.l2_parks_now[trip.uop.thread]
            if load is not None and younger(trip.uop.rob, load.rob):
                trip.now_park = True
                self.log(f"{trip.uop.name()} parks at its late claim (younger than {load.name()})")
        return taken

    def keep_writebacks(self, held, t):
        """Keep each ldwb tag with the load pass that issued 4 to 8 cycles before it.

        A load without dst_valid has no destination, so its dst field never
        matches a tag, not even one sent for another load.
        """
        seen = t - 1
        for lane in range(2):
            if not held.ldwb_valid[lane]:
                continue
            for trip in self.passes:
                uop = trip.uop
                if trip.port != LOAD_PORT or not (uop.wb_wake and uop.dst_valid) or uop.dst != held.ldwb_tag[lane]:
                    continue
                if seen - 8 <= trip.issue <= seen - 4:
                    trip.writeback = lane
                    self.log(f"ldwb {uop.dst:02x} kept by {uop.name()}")

    def drive_buses(self, held, t):
        # A marked pass will replay, so its broadcast wakes nothing, as
        # a broadcast with a failed slot's bit does.
        failed = self.failed_mask()
        for trip, tag, mask in self.bus_drivers(t):
            if not mask & failed and not trip.early_marked and not trip.late_marked:
                self.wake(tag, mask)
        for cycle, lane, tag in self.writebacks:
            if cycle == t:
                self.wake(tag, 0)
                self.log(f"writeback {tag:02x} on bus {PORTS + lane}")
        self.writebacks = [w for w in self.writebacks if w[0] > t]

    def issue_heads(self, taken, t):
        release_write = [False] * PORTS
        for port in range(PORTS):
            ready_threads = []
            for thread in range(THREADS):
                queue = self.replay_queues[thread][port]
                if not queue or t < self.head_free_at[thread][port] or t < queue[0].ready_from:
                    continue
                head = queue[0]
                if self.dropped_by_epoch(head) != head.uop.flushed:
                    state = "flushed" if head.uop.flushed else "live"
                    raise ModelError(f"flush epochs disagree on {state} word {head.uop.name()} port {port}")
                if head.uop.flushed:
                    self.pop_head(thread, port, t)
                    self.log(f"drop flushed {head.uop.name()} port {port}")
                    continue
                if not head.released:
                    continue
                if self.head_sources(head.uop) is None:
                    self.write_back(thread, port, t)
                    continue
                if taken[port]:
                    continue
                if port == LOAD_PORT and self.free_slot_index(t) is None:
                    continue
                ready_threads.append(thread)
            if not ready_threads:
                continue

            thread = ready_threads[0]
            if len(ready_threads) == 2:
                thread = self.head_turn[port]
            self.head_turn[port] = 1 - thread
            head = self.pop_head(thread, port, t)
            self.start_pass(head.uop, port, t, self.head_sources(head.uop), True)
            taken[port] = True
            release_write[port] = True
        return release_write

    def select(self, taken, t):
        any_candidate = False
        self.port_starved = [False] * PORTS
        for port in range(PORTS):
            candidates = [u for u in self.queue[port] if u.entered < t and all(u.ready)]
            any_candidate = any_candidate or bool(candidates)
            if port == LOAD_PORT and self.free_slot_index(t) is None:
                continue
            self.port_starved[port] = bool(candidates) and taken[port]
            if taken[port] or not candidates:
                continue
            uop = min(candidates, key=lambda u: u.entered)
            self.queue[port].remove(uop)
            self.start_pass(uop, port, t, uop.masks, False)
        return any_candidate

    def advance_lanes(self, inputs, t):
        for port in range(PORTS):
            if self.d1[port]:
                uop = self.d1[port]
                uop.entered = t
                self.queue[port].append(uop)
                self.take_word(uop)
                if len(self.queue[port]) > QUEUE_ENTRIES:
                    raise ModelError(f"issue queue {port} overflow")
            self.d1[port] = self.d0[port]
            self.d0[port] = None
            if inputs.disp_valid[port] and self.disp_ready[port]:
                uop = Uop(inputs.disp_uop[port], port, t)
                self.d0[port] = uop
                self.dispatch_cycles[uop.thread].append(t)
                self.log(f"dispatch {uop.name()} lane {port}")

    def update_disp_ready(self, release_write):
        """disp_ready for the next cycle.

        A released uop that takes its slot in S writes its payload word in
        S+3, which is the D1 write of a uop that would move in S+1, so the
        lane is closed in S+1 only.
        """
        closed = self.wd_state != "open" or self.epoch_hold()
        self.disp_ready = [
            not closed and not release_write[port] and self.lane_has_room(port)
            for port in range(PORTS)
        ]

    def fill_seen(self, tag, t):
        verdict = t - 1
        return any(verdict - FILL_WINDOW < c <= verdict and fill == tag for c, fill in self.fills)

    def watchdog(self, outputs, any_candidate, t):
        # The enable gates the counts and so a new trip. A trip that has
        # begun drains and reopens dispatch whatever the enable does.
        if self.wd_state == "open" and not self.wd_enable:
            self.wd_count = 0
            self.wd_port_count = [0] * PORTS
            return
        if self.wd_state == "open":
            issued = [p for p in range(PORTS) if outputs.iss_valid[p]]
            if not issued or not all(outputs.iss_replay[p] for p in issued):
                self.wd_count = 0
            else:
                self.wd_count += 1

            # Each port also counts selects lost to replays while its queue could go
            for port in range(PORTS):
                self.wd_port_count[port] = self.wd_port_count[port] + 1 if self.port_starved[port] else 0
            limit = max(self.wd_limit, 1)
            if self.wd_count >= limit or max(self.wd_port_count) >= limit:
                self.wd_state = "tripped"
                self.log(f"watchdog trips, counts {self.wd_count} {self.wd_port_count}")
                self.wd_count = 0
                self.wd_port_count = [0] * PORTS
            return

        if not any_candidate and not self.passes and self.wd_release_at is None:
            unreleased = any(
                not entry.released
                for thread in self.replay_queues
                for queue in thread
                for entry in queue
            )
            if self.wd_state == "tripped" or unreleased:
                self.wd_release_at = t + WATCHDOG_NOTICE
                self.wd_state = "draining"
                return
        empty = all(not queue for thread in self.replay_queues for queue in thread)
        if self.wd_state == "draining" and empty and self.wd_release_at is None:
            self.wd_state = "open"
            self.wd_count = 0
            self.wd_trips += 1
            self.log("watchdog opens dispatch")


# Directed cases

def uop_word(thread, rob, dst, src1, src2, flags):
    word = thread & 1
    word |= (rob & 0xFF) << 1
    word |= (dst & 0xFF) << 9
    word |= (src1 & 0xFF) << 17
    word |= (src2 & 0xFF) << 25
    word |= (rob & 0xFF) << 33
    word |= (flags & 0xFFF) << 92
    return word


class CaseError(Exception):
    pass


@dataclass
class Case:
    offers: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    verdicts: dict = field(default_factory=dict)
    flushes: dict = field(default_factory=dict)
    fills: dict = field(default_factory=dict)
    ldwb: dict = field(default_factory=dict)
    end: int = None


def parse_case(text, name="case"):
    case = Case()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        where = f"{name}:{number}"
        try:
            keyword, args = line[0], line[1:]
            if keyword == "disp" and len(args) == 8:
                cycle, lane, thread = int(args[0]), int(args[1]), int(args[2])
                rob, dst, src1, src2, flags = (int(a, 16) for a in args[3:])
                if not 0 <= lane < PORTS or thread not in (0, 1):
                    raise CaseError(f"{where}: bad lane or thread")
                word = uop_word(thread, rob, dst, src1, src2, flags)
                case.offers[lane].append((cycle, word))
            elif keyword == "verdict" and len(args) in (4, 5):
                thread, rob, count = int(args[0]), int(args[1], 16), int(args[2])
                kind = args[3]
                if kind not in ("early", "late", "l2miss"):
                    raise CaseError(f"{where}: unknown verdict {kind}")
                if (kind == "l2miss") != (len(args) == 5):
                    raise CaseError(f"{where}: a fill tag goes with l2miss only")
                fill = int(args[4], 16) if len(args) == 5 else 0
                key = (thread, rob, count)
                given = case.verdicts.setdefault(key, [])
                if any((k == "early") == (kind == "early") for k, _ in given):
                    raise CaseError(f"{where}: second verdict for one check of a pass")
                given.append((kind, fill))
            elif keyword == "flush" and len(args) == 3:
                cycle = int(args[0])
                if cycle in case.flushes:
                    raise CaseError(f"{where}: two flushes in one cycle")
                case.flushes[cycle] = (int(args[1]), int(args[2], 16))
            elif keyword == "fill" and len(args) == 2:
                cycle = int(args[0])
                if cycle in case.fills:
                    raise CaseError(f"{where}: two fills in one cycle")
                case.fills[cycle] = int(args[1], 16)
            elif keyword == "ldwb" and len(args) == 3:
                key = (int(args[0]), int(args[1]))
                if key in case.ldwb or key[1] not in (0, 1):
                    raise CaseError(f"{where}: bad ldwb line")
                case.ldwb[key] = int(args[2], 16)
            elif keyword == "end" and len(args) == 1:
                case.end = int(args[0])
            else:
                raise CaseError(f"{where}: cannot read '{raw.strip()}'")
        except ValueError:
            raise CaseError(f"{where}: cannot read '{raw.strip()}'") from None
    if case.end is None:
        raise CaseError(f"{name}: no end line")
    return case


def run_case(case, trace=None, model=None):
    if model is None:
        model = Rosebud(trace=trace)
    offers = [list(lane) for lane in case.offers]
    passes = {}
    unused = dict(case.verdicts)
    checks = {}
    issues = []

    for t in range(case.end + 1):
        inputs = Inputs()
        for lane in range(PORTS):
            if offers[lane] and offers[lane][0][0] <= t:
                inputs.disp_valid[lane] = True
                inputs.disp_uop[lane] = offers[lane][0][1]
        if t in case.flushes:
            inputs.flush_valid = True
            inputs.flush_thread, inputs.flush_rob = case.flushes[t]
        if t in case.fills:
            inputs.fill_valid = True
            inputs.fill_tag = case.fills[t]
        for j in range(2):
            if (t, j) in case.ldwb:
                inputs.ldwb_valid[j] = True
                inputs.ldwb_tag[j] = case.ldwb[(t, j)]
        for name, value in checks.pop(t, {}).items():
            setattr(inputs, name, value)

        outputs = model.step(inputs)

        for lane in range(PORTS):
            if inputs.disp_valid[lane] and outputs.disp_ready[lane]:
                word = offers[lane].pop(0)[1]
                passes[(word & 1, (word >> 1) & 0xFF)] = 0

        for port in range(PORTS):
            if not outputs.iss_valid[port]:
                continue
            word = outputs.iss_uop[port]
            key = (word & 1, (word >> 1) & 0xFF)
            passes[key] = passes.get(key, 0) + 1
            issues.append((t, port, key[0], key[1], int(outputs.iss_replay[port])))
            for kind, fill in unused.pop((key[0], key[1], passes[key]), []):
                if port < LOAD_PORT or (kind == "l2miss" and port != LOAD_PORT):
                    raise CaseError(f"verdict {kind} for a uop on port {port}")
                prefix = "chk_ld_" if port == LOAD_PORT else "chk_sta_"
                if kind == "early":
                    checks.setdefault(t + 3, {})[prefix + "early"] = True
                elif kind == "late":
                    checks.setdefault(t + 8, {})[prefix + "late"] = True
                else:
                    slot = checks.setdefault(t + 8, {})
                    slot["chk_ld_l2miss"] = True
                    slot["chk_ld_fill"] = fill

    if unused:
        missing = ", ".join(f"t{k[0]}:{k[1]:02x} pass {k[2]}" for k in sorted(unused))
        raise CaseError(f"verdicts for passes that never issued: {missing}")
    return issues


def expect_text(case_name, issues):
    lines = [f"# Generated by model/rosebud.py from {case_name}.case. Do not edit."]
    for cycle, port, thread, rob, replay in issues:
        lines.append(f"{cycle} {port} {thread} {rob:02x} {replay}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run directed cases on the reference model.")
    parser.add_argument("cases", nargs="+", type=Path, help="NAME.case files")
    parser.add_argument("--out-dir", type=Path, help="write NAME.expect here instead of beside the case")
    parser.add_argument("--trace", action="store_true", help="print the model's events")
    args = parser.parse_args(argv)

    status = 0
    for path in args.cases:
        name = path.stem
        trace = [] if args.trace else None
        try:
            issues = run_case(parse_case(path.read_text(), path.name), trace)
        except (CaseError, ModelError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            status = 1
            continue
        finally:
            if trace:
                print("\n".join(trace))
        target = (args.out_dir or path.parent) / f"{name}.expect"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(expect_text(name, issues))
    return status


if __name__ == "__main__":
    sys.exit(main())
