# -----------------------------------------------------------------------------
# reference.py  Transaction-level reference model of canalo_sch
# -----------------------------------------------------------------------------
from collections import deque

SLOTS = 2048
GROUP_SLOTS = 64
GROUPS = 32
CLASSES = 8
WINDOW_GROUPS = 16
BUCKET_LIMIT = 63
HORIZON_RESET = 1023
REQUEST_QUEUE_DEPTH = 64
REJECT_QUEUE_DEPTH = 33

CAUSE_HORIZON = 0
CAUSE_FULL = 1

# Register map
ADDR_ID = 0x00
ADDR_HORIZON = 0x01
ADDR_STATUS = 0x02
ADDR_CNT_INGEST = 0x10
ADDR_CNT_DISPATCH = 0x11
ADDR_CNT_REJ_HORIZON = 0x12
ADDR_CNT_REJ_FULL = 0x13
ADDR_CNT_OVERRUN = 0x14
ADDR_CNT_SQUASH = 0x15
COUNTER_ADDRESSES = (ADDR_CNT_INGEST, ADDR_CNT_DISPATCH, ADDR_CNT_REJ_HORIZON,
                     ADDR_CNT_REJ_FULL, ADDR_CNT_OVERRUN, ADDR_CNT_SQUASH)
REGISTER_ADDRESSES = (ADDR_ID, ADDR_HORIZON, ADDR_STATUS) + COUNTER_ADDRESSES

# Ring status codes
STATUS_IDLE = 0
STATUS_DONE = 1
STATUS_BUSY = 2
STATUS_ERROR = 3


def group_of(slot):
    return (slot >> 6) & (GROUPS - 1)


def window_groups(now):
    current = group_of(now)
    return {(current - back) % GROUPS for back in range(WINDOW_GROUPS)}


def is_due(slot, now):
    back = (now - slot) % SLOTS
    return back <= (WINDOW_GROUPS - 1) * GROUP_SLOTS + now % GROUP_SLOTS


def rank(slot, now):
    start = ((group_of(now) - (WINDOW_GROUPS - 1)) % GROUPS) * GROUP_SLOTS
    return (slot - start) % SLOTS


def classify(slot, now, horizon):
    distance = (slot - now) % SLOTS
    if 1 <= distance <= horizon:
        return "future"
    if is_due(slot, now):
        return "late"
    return "reject"


class Scheduler:
    def __init__(self, calendar_banks=8):
        assert calendar_banks in (4, 8)
        self.calendar_banks = calendar_banks
        self.now = 0
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.horizon = HORIZON_RESET
        self.buckets = {}
        self.requests = deque()
        self.rejects = deque()
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}

    def _count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) % (1 << 32)

    # Current slot
    def set_now(self, slot):
        slot %= SLOTS

        # Groups of the old window that are not in the new one leave it,
        # whichever way now_slot moved.
        old_window = {(group_of(self.now) - back) % GROUPS for back in range(WINDOW_GROUPS)}
        new_window = {(group_of(slot) - back) % GROUPS for back in range(WINDOW_GROUPS)}
        overruns = 0
        for leaving in old_window - new_window:
            classes = {cls for (cls, bucket_slot), flows in self.buckets.items()
                       if flows and group_of(bucket_slot) == leaving}
            overruns += len(classes)
        self.now = slot
        self._count(ADDR_CNT_OVERRUN, overruns)
        return overruns

    # Ingest
    def ingest(self, flow, cls, slot, handle):
        verdict = classify(slot, self.now, self.horizon)
        if verdict == "reject":
            return self._reject(flow, handle, slot, CAUSE_HORIZON)
        bucket = self.buckets.setdefault((cls, slot), deque())
        if len(bucket) >= BUCKET_LIMIT:
            return self._reject(flow, handle, slot, CAUSE_FULL)
        bucket.append((flow, handle))
        self._count(ADDR_CNT_INGEST)
        return None

    def _reject(self, flow, handle, slot, cause):
        entry = (flow, handle, slot, cause)
        self.rejects.append(entry)
        self._count(ADDR_CNT_REJ_HORIZON if cause == CAUSE_HORIZON else ADDR_CNT_REJ_FULL)
        return entry

    def pop_reject(self):
        return self.rejects.popleft() if self.rejects else None

    # Dispatch
    def request(self, thread):
        assert len(self.requests) < REQUEST_QUEUE_DEPTH
        self.requests.append(thread & 0x3F)

    def best_bucket(self):
        best = None
        for (cls, slot), flows in self.buckets.items():
            if not flows or not is_due(slot, self.now):
                continue
            key = (-cls, rank(slot, self.now))
            if best is None or key < best[0]:
                best = (key, cls, slot)
        return None if best is None else (best[1], best[2])

    def dispatch(self):
        if not self.requests:
            return None
        choice = self.best_bucket()
        if choice is None:
            return None
        thread = self.requests.popleft()
        flow, handle = self.buckets[choice].popleft()
        self._count(ADDR_CNT_DISPATCH)
        return {"thread": thread, "flow": flow, "handle": handle, "class": choice[0]}

    def drain(self):
        responses = []
        while True:
            self.request(0)
            response = self.dispatch()
            if response is None:
                self.requests.pop()
                return responses
            responses.append(response)

    def occupancy(self):
        return sum(len(flows) for flows in self.buckets.values())

    # Registers
    def read_register(self, address, sweep_done=True):
        if address == ADDR_ID:
            return 0xCA5C0100 + self.calendar_banks
        if address == ADDR_HORIZON:
            return self.horizon
        if address == ADDR_STATUS:
            return int(sweep_done) | (len(self.requests) << 8) | (min(len(self.rejects), REJECT_QUEUE_DEPTH) << 16)
        if address in COUNTER_ADDRESSES:
            return self.counters[address]
        raise KeyError(address)

    def write_register(self, address, data):
        if address == ADDR_HORIZON:
            if data & 0x3FF:
                self.horizon = data & 0x3FF
        elif address in COUNTER_ADDRESSES:
            self.counters[address] = 0
        elif address not in REGISTER_ADDRESSES:
            raise KeyError(address)


class RingNode:
    """Answers of the ring node, one access in flight, one held read result."""

    def __init__(self, scheduler):
        self.scheduler = scheduler
        self.core_busy = False
        self.reset_ring()

    def reset_ring(self):
        self.in_flight = None
        self.held = None

    def reset_core(self):
        self.core_busy = True
        if self.in_flight is not None:
            write, address, _ = self.in_flight
            self.in_flight = None
            if not write:
                self.held = (address, None)
        self.scheduler.reset_core()

    def release_core(self):
        self.core_busy = False

    # Core completes the access in flight
    def complete(self):
        if self.in_flight is None:
            return
        write, address, data = self.in_flight
        self.in_flight = None
        if write:
            self.scheduler.write_register(address, data)
        else:
            self.held = (address, self.scheduler.read_register(address))

    def frame(self, write, address, data=0):
        if self.core_busy:
            if self.in_flight is not None and not self.in_flight[0]:
                self.held = (self.in_flight[1], None)
            self.in_flight = None
            return STATUS_ERROR, data
        if address not in REGISTER_ADDRESSES:
            return STATUS_ERROR, data
        if self.in_flight is not None:
            return STATUS_BUSY, data
        if not write and self.held is not None and self.held[0] == address:
            value = self.held[1]
            self.held = None
            if value is None:
                return STATUS_ERROR, data
            return STATUS_DONE, value
        self.held = None
        self.in_flight = (write, address, data)
        return (STATUS_DONE, data) if write else (STATUS_BUSY, data)
