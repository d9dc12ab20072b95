#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cycle_model.py  Cycle model of the registered-crossing pipeline
# -----------------------------------------------------------------------------
import random
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, replace

CLASSES = 8
GROUP_SLOTS = 64
RANKS = 1024
FLOWS = 8192
LINK_MACROS = 4
BUCKET_LIMIT = 63
REJECT_QUEUE = 32


@dataclass(frozen=True)
class Sizes:
    held_buckets: int = 8
    held_margin: int = 3
    link_entries: int = 8
    claim_stages: int = 5
    ing_credits: int = 10
    reject_fifo: int = 4
    reject_trip: int = 4
    request_credits: int = 64
    ingest_trip: int = 10
    rejects_in_line: bool = False
    saved_words: int = 0
    pins_only: bool = False
    credit_at_issue: bool = False


STARTING = Sizes()
CHOSEN = Sizes(held_buckets=8, held_margin=3, link_entries=12, claim_stages=7,
               ing_credits=12, reject_fifo=6, request_credits=64)


def link_macro(flow):
    fold = 0
    while flow:
        fold ^= flow & 3
        flow >>= 2
    return fold


class Pop:
    def __init__(self, key, bank, macro):
        self.key = key
        self.bank = bank
        self.macro = macro
        self.live = True
        self.squashed = False
        self.picked = False
        self.restored = False
        self.emptied = False
        self.chain = False
        self.flow = None
        self.version = None
        self.read_cycle = None
        self.is_pop = True


class Ingest:
    def __init__(self, key, bank, macro, flow, horizon=False):
        self.key = key
        self.bank = bank
        self.macro = macro
        self.flow = flow
        self.new_macro = link_macro(flow)
        self.horizon = horizon
        self.x_edge = None
        self.full = False
        self.set = False
        self.tail = None
        self.version = None
        self.read_cycle = None
        self.is_pop = False


class Entry:
    def __init__(self, macro):
        self.macro = macro
        self.dirty = True
        self.version = 0
        self.pending = None
        self.final = 0


class LinkEntry:
    def __init__(self, known_at, tail):
        self.known_at = known_at
        self.tail = tail
        self.reading = False


class Bank:
    def __init__(self):
        self.command = {}
        self.p5 = {}
        self.entries = {}
        self.rmw = None
        self.full = defaultdict(bool)
        self.word_writes = {}
        self.saved = deque()
        self.port_used = set()


class Model:
    def __init__(self, banks, sizes, seed=1):
        self.banks = banks
        self.macros = 8 // banks
        self.sizes = sizes
        self.random = random.Random(seed)
        self.stats = Counter()
        self.stall_log = []

        # Calendar and centre bitmap
        self.buckets = {}
        self.visible = [0] * CLASSES
        self.bitmap_sets = defaultdict(list)

        # Centre pipelines
        self.pops = {}
        self.ingests = {}
        self.skid = deque()
        self.waiting = None
        self.squash_edges = set()

        self.bank = [Bank() for _ in range(banks)]
        self.link = [[] for _ in range(LINK_MACROS)]
        self.blocked = [0] * LINK_MACROS
        self.starved = defaultdict(bool)
        self.occupancy = defaultdict(lambda: [0] * LINK_MACROS)

        # Request port and queue
        self.queue_count = 0
        self.queue_arrivals = defaultdict(int)
        self.request_credits = sizes.request_credits
        self.request_returns = defaultdict(int)
        self.request_owed = 0
        self.request_budget = None

        # Ingest port and credits
        self.source = None
        self.offer = None
        self.ingest_credits = sizes.ing_credits
        self.ingest_returns = defaultdict(int)
        self.ingest_owed = 0
        self.resolutions = defaultdict(int)
        self.accepted = []

        # Reject queue and east output FIFO
        self.reject_pushes = defaultdict(int)
        self.reject_queue = deque()
        self.reject_reads = defaultdict(int)
        self.reject_fifo = deque()
        self.fifo_credits = sizes.reject_fifo
        self.fifo_returns = defaultdict(int)
        self.reject_ready = lambda edge: True
        self.rejects_out = []

        self.responses = []
        self.issues = []
        self.response_events = defaultdict(list)
        self.on_response = None
        self.free_flows = deque()

    # Calendar mapping
    def place(self, rank):
        return rank % self.banks, (rank // self.banks) % self.macros

    def load(self, cls, rank, flow):
        self.buckets.setdefault((cls, rank), deque()).append(flow)
        self.visible[cls] |= 1 << rank

    def find(self, masks):
        for cls in range(CLASSES - 1, -1, -1):
            bits = self.visible[cls]
            if not bits:
                continue
            for mask_class, rank in masks:
                if mask_class == cls:
                    bits &= ~(1 << rank)
            if bits:
                return cls, (bits & -bits).bit_length() - 1
        return None

    def stall(self, edge, cause):
        self.stall_log.append((edge, cause))

    def full_seen(self, bank, edge):
        return self.bank[bank].full[edge - 1]

    # One cycle, from edge n to edge n + 1
    def step(self, n):
        for key in self.bitmap_sets.pop(n, ()):
            self.visible[key[0]] |= 1 << key[1]
        for pop in self.response_events.pop(n, ()):
            self.responses.append(n)
            self.free_flows.append(pop.flow)
            if self.on_response:
                self.on_response(pop)

        squash, take = self.flag_stage(n)
        pop_bank = self.issue_pop(n, squash)
        self.issue_ingest(n, pop_bank)
        for bank in range(self.banks):
            self.bank_cycle(n, bank)
        self.link_cycle(n)
        self.resolve_ingest(n)
        self.request_port(n, take)
        self.ingest_port(n)
        self.reject_path(n)

    # Flag at F, confirm and squash
    def flag_stage(self, n):
        pop = self.pops.get(n - 4)
        if pop is None or not pop.live:
            return False, 0
        squash = False
        if pop.emptied:
            self.visible[pop.key[0]] &= ~(1 << pop.key[1])
        else:
            squash = True
            for edge in range(n - 3, n + 1):
                young = self.pops.get(edge)
                if young is not None and young.live:
                    young.live = False
                    young.squashed = True
                    self.stats["squashed pops"] += 1
            self.squash_edges.add(n + 2)
        self.response_events[n + 3].append(pop)
        return squash, 1

    # Find and pop issue
    def issue_pop(self, n, squash):
        in_flight = [self.pops.get(edge) for edge in range(n - 4, n + 1)]
        live = sum(1 for pop in in_flight if pop is not None and pop.live)
        masks = [] if squash else [pop.key for pop in in_flight[1:] if pop is not None and pop.live]
        best = self.find(masks)
        waiting = self.queue_count > live
        if best is None:
            if waiting:
                self.stall(n, "pop: in flight")
            return None
        bank, macro = self.place(best[1])
        if not waiting:
            self.stall(n, "pop: requests")
            return None
        if self.starved[n]:
            self.stall(n, "pop: link starved")
            return None
        if self.full_seen(bank, n):
            self.stall(n, "pop: bank full")
            return None
        if self.waiting == bank:
            self.stall(n, "pop: alternation")
            return None
        if self.skid and self.skid[0].x_edge <= n and self.skid[0].key == best:
            self.stall(n, "pop: ingest hold")
            return None
        pop = Pop(best, bank, macro)
        self.pops[n + 1] = pop
        self.issues.append(n + 1)
        self.bank[bank].command[n + 2] = pop
        return bank

    # Link space seen by the centre. The free counts describe the buffers two
    # edges back, and an ingest's writes enter a buffer at G + 1, so its claim
    # must stay counted for claim_stages issues. An ingest before G claims one
    # tail entry in every macro because its old tail is not known yet.
    def link_room(self, n, ingest):
        free = [self.sizes.link_entries - used for used in self.occupancy[n - 2]]
        claims = [1] * LINK_MACROS
        claims[ingest.new_macro] += 1
        for edge in range(n - self.sizes.claim_stages + 1, n + 1):
            older = self.ingests.get(edge)
            if older is None or older.horizon:
                continue
            if edge + 4 <= n:
                if not older.full:
                    claims[older.new_macro] += 1
                    if older.tail is not None:
                        claims[link_macro(older.tail)] += 1
            else:
                claims[older.new_macro] += 1
                for macro in range(LINK_MACROS):
                    claims[macro] += 1
        return all(claims[macro] <= free[macro] for macro in range(LINK_MACROS))

    # Skid head issue
    def issue_ingest(self, n, pop_bank):
        if not self.skid or self.skid[0].x_edge > n:
            self.waiting = None
            return
        head = self.skid[0]

        if head.horizon and self.sizes.rejects_in_line:
            self.skid.popleft()
            self.ingests[n + 1] = head
            self.resolutions[n + 1] += self.sizes.credit_at_issue
            self.waiting = None
            return
        if head.horizon:
            if any(edge in self.ingests for edge in range(n - 4, n + 1)):
                self.stall(n, "ingest: reject order")
            else:
                self.skid.popleft()
                self.reject_pushes[n + 1] += 1
                self.resolutions[n + 1] += 1
            self.waiting = None
            return

        causes = []
        if self.full_seen(head.bank, n):
            causes.append("ingest: bank full")
        if any(self.pops.get(edge) is not None and self.pops[edge].key == head.key
               for edge in range(n - 4, n + 1)):
            causes.append("ingest: pop in flight")
        if not self.link_room(n, head):
            causes.append("ingest: link space")
        if pop_bank == head.bank:
            causes.append("ingest: pop bank")
        if causes:
            self.stall(n, causes[0])
            self.waiting = head.bank if causes == ["ingest: pop bank"] else None
            return
        self.skid.popleft()
        self.ingests[n + 1] = head
        self.bank[head.bank].command[n + 2] = head
        self.resolutions[n + 1] += self.sizes.credit_at_issue
        self.waiting = None

    # Bank channel, per bank
    def bank_cycle(self, n, index):
        bank = self.bank[index]
        sizes = self.sizes
        command = bank.command.get(n)
        operation = bank.command.get(n - 1)
        result = bank.p5.get(n)
        entries = bank.entries

        # Full flag from this edge's state, seen by the find two edges later
        busy = (command is not None) + (operation is not None)
        bank.full[n + 1] = sizes.held_buckets - len(entries) - busy <= sizes.held_margin

        # Port use, command first
        cleaned = []
        for macro in range(self.macros):
            rmw = bank.rmw
            rmw_due = rmw is not None and rmw[1] == macro and rmw[2] == n
            if command is not None and command.macro == macro:
                bank.port_used.add((macro, n))
                command.read_cycle = n
                if rmw_due:
                    bank.rmw = None
                    self.stats["rmw broken"] += 1
                if sizes.saved_words and result is not None and result.macro == macro:
                    bank.saved.append(result)
                    if len(bank.saved) > sizes.saved_words:
                        bank.saved.popleft()
                continue
            if rmw_due:
                bank.port_used.add((macro, n))
                bank.word_writes[(macro, rmw[0][1] // 8)] = (n, rmw[0])
                cleaned.append((rmw[0], rmw[3]))
                bank.rmw = None
                self.stats["rmw writes"] += 1
                continue
            # With pins_only the word is taken from the macro's read pins, so
            # the port must also have been idle in the pick cycle.
            through = result is not None and result.macro == macro
            if through and sizes.pins_only:
                entry = entries.get(result.key)
                through = (macro, n - 1) not in bank.port_used and entry is not None and entry.pending is None
            if through:
                entry = entries.get(result.key)
                if entry is not None and entry.dirty and result.version == entry.version:
                    bank.port_used.add((macro, n))
                    self.stats["write-throughs"] += 1
                    word = (macro, result.key[1] // 8)
                    last = bank.word_writes.get(word)
                    if last is not None and last[0] > result.read_cycle and last[1] != result.key:
                        self.stats["stale word writes"] += 1
                    bank.word_writes[word] = (n, result.key)
                    if entry.pending is None:
                        cleaned.append((result.key, entry.version))
                    continue
            if self.late_write(n, bank, macro, cleaned):
                continue
            if bank.rmw is None and not (operation is not None and operation.macro == macro):
                for key, entry in entries.items():
                    if entry.macro == macro and entry.dirty and entry.pending is None and entry.final <= n:
                        bank.rmw = (key, macro, n + 1, entry.version)
                        bank.port_used.add((macro, n))
                        break
        for key, version in cleaned:
            entry = entries.get(key)
            if entry is not None and entry.version == version:
                entry.dirty = False

        # Pick, unless a pop meets the squash in O
        if operation is not None and not (operation.is_pop and n in self.squash_edges):
            self.pick(n, bank, operation)

        # Squash restores provisional pops
        if n + 1 in self.squash_edges:
            for edge in (n - 1, n, n + 1):
                pop = bank.p5.get(edge)
                if pop is not None and pop.is_pop and pop.squashed and not pop.restored:
                    pop.restored = True
                    self.buckets[pop.key].appendleft(pop.flow)
                    entry = entries[pop.key]
                    entry.dirty = True
                    entry.pending = None
                    entry.version += 1

        # Fill and release
        for key in list(entries):
            entry = entries[key]
            if entry.pending == n + 1:
                entry.pending = None
            if not entry.dirty and entry.pending is None and entry.final <= n + 1:
                del entries[key]
        self.stats["held peak"] = max(self.stats["held peak"], len(entries))

    # A result that lost its write-through keeps its word and writes it at
    # the next free port cycle, unless the word was written after its read.
    def late_write(self, n, bank, macro, cleaned):
        for result in list(bank.saved):
            if result.macro != macro:
                continue
            bank.saved.remove(result)
            entry = bank.entries.get(result.key)
            word = (macro, result.key[1] // 8)
            last = bank.word_writes.get(word)
            if entry is None or not entry.dirty or entry.pending is not None:
                continue
            if last is not None and last[0] > result.read_cycle:
                continue
            bank.word_writes[word] = (n, result.key)
            bank.port_used.add((macro, n))
            cleaned.append((result.key, entry.version))
            self.stats["late writes"] += 1
            return True
        return False

    def pick(self, n, bank, operation):
        flows = self.buckets.setdefault(operation.key, deque())
        entries = bank.entries
        if operation.is_pop:
            operation.flow = flows.popleft()
            operation.picked = True
            operation.emptied = not flows
            operation.chain = bool(flows)
        elif len(flows) >= BUCKET_LIMIT:
            operation.full = True
            return
        else:
            operation.set = not flows
            operation.tail = flows[-1] if flows else None
            flows.append(operation.flow)

        entry = entries.get(operation.key)
        if entry is None:
            if len(entries) >= self.sizes.held_buckets:
                self.stats["held overflow"] += 1
            entry = Entry(operation.macro)
            entries[operation.key] = entry
        entry.dirty = True
        entry.version += 1
        if operation.is_pop:
            entry.final = n + 4
            entry.pending = n + 5 if operation.chain else None
        operation.version = entry.version
        bank.p5[n + 1] = operation

    # Link channels
    def link_cycle(self, n):
        pop = self.pops.get(n - 4)
        read = link_macro(pop.flow) if pop is not None and pop.picked else None
        arrival = self.ingests.get(n - 4)
        occupancy = [0] * LINK_MACROS
        for macro in range(LINK_MACROS):
            buffer = self.link[macro]
            if read == macro:
                self.blocked[macro] = self.blocked[macro] + 1 if buffer else 0
            else:
                self.blocked[macro] = 0
                fetch = next((entry for entry in buffer if entry.tail and not entry.reading), None)
                if fetch is not None:
                    fetch.reading = True
                    fetch.known_at = n + 2
                else:
                    write = next((entry for entry in buffer if entry.known_at <= n), None)
                    if write is not None:
                        buffer.remove(write)
            if self.blocked[macro] >= 3:
                self.starved[n + 2] = True
                self.blocked[macro] = 3

            if arrival is not None and not arrival.full and not arrival.horizon:
                if arrival.new_macro == macro:
                    buffer.append(LinkEntry(n + 1, False))
                if arrival.tail is not None and link_macro(arrival.tail) == macro:
                    buffer.append(LinkEntry(1 << 30, True))
            occupancy[macro] = len(buffer)
            if len(buffer) > self.sizes.link_entries:
                self.stats["link overflow"] += 1
            self.stats["link peak"] = max(self.stats["link peak"], len(buffer))
        self.occupancy[n + 1] = occupancy

    # Ingest resolution at G
    def resolve_ingest(self, n):
        ingest = self.ingests.get(n - 4)
        if ingest is None:
            return
        self.ingest_owed += not self.sizes.credit_at_issue
        if ingest.full or ingest.horizon:
            self.reject_pushes[n + 1] += 1
        else:
            self.accepted.append(n)
            if ingest.set:
                self.bitmap_sets[n + 1].append(ingest.key)

    # West port, request queue and request credits. A credit owed at a
    # confirm leaves the centre one edge later, and the west box counts it
    # two edges after that, so the port can take a request four edges after
    # the confirm.
    def request_port(self, n, take):
        if self.request_owed:
            self.request_owed -= 1
            self.request_returns[n + 4] += 1
        self.queue_count -= take
        self.request_owed += take

        self.request_credits += self.request_returns.pop(n + 1, 0)
        wanted = self.request_budget is None or self.request_budget > 0
        if wanted and self.request_credits > 0:
            self.request_credits -= 1
            self.queue_arrivals[n + 2] += 1
            if self.request_budget is not None:
                self.request_budget -= 1
        self.queue_count += self.queue_arrivals.pop(n + 1, 0)

    # East port and ingest credits. A credit comes back when its ingest
    # resolves at G, or when it leaves the skid at I with credit_at_issue, and
    # ingest_trip is the number of edges from E1 to the reuse when the ingest
    # issues at once (10 from G, 6 from I).
    def ingest_port(self, n):
        self.ingest_owed += self.resolutions.pop(n, 0)
        circulating = self.sizes.ing_credits - self.ingest_owed
        resolved_at = 6
        if self.sizes.credit_at_issue:
            circulating += sum(1 for edge in range(n - 4, n + 1) if edge in self.ingests)
            resolved_at = 2
        if self.ingest_owed and self.reject_space() >= circulating + 1:
            self.ingest_owed -= 1
            self.ingest_returns[n + self.sizes.ingest_trip - resolved_at] += 1

        self.ingest_credits += self.ingest_returns.pop(n + 1, 0)
        if self.offer is None and self.source is not None:
            self.offer = self.source(n)
        if self.offer is None:
            return
        if self.ingest_credits > 0:
            self.ingest_credits -= 1
            self.offer.x_edge = n + 2
            self.skid.append(self.offer)
            self.offer = None
        else:
            self.stall(n, "ingest: no credit")

    # Reject queue, output FIFO and FIFO credits. With reject_trip at 4 a
    # FIFO credit spent on a queue read at edge r is back for a read at r + 4.
    def reject_space(self):
        held = len(self.reject_queue) + sum(self.reject_reads.values()) + len(self.reject_fifo)
        return REJECT_QUEUE + self.sizes.reject_fifo - held

    def reject_path(self, n):
        for _ in range(self.reject_reads.pop(n, 0)):
            self.reject_fifo.append(n)
        if self.reject_fifo and self.reject_ready(n):
            self.reject_fifo.popleft()
            self.rejects_out.append(n + 1)
            self.fifo_returns[n + 1 + self.sizes.reject_trip - 3] += 1

        self.fifo_credits += self.fifo_returns.pop(n, 0)
        if self.reject_queue and self.reject_queue[0] <= n and self.fifo_credits > 0:
            self.reject_queue.popleft()
            self.fifo_credits -= 1
            self.reject_reads[n + 2] += 1
        for _ in range(self.reject_pushes.pop(n + 1, 0)):
            self.reject_queue.append(n + 1)

    def run(self, cycles, start=0):
        for n in range(start, start + cycles):
            self.step(n)

    def causes(self, start, stop):
        return Counter(cause for edge, cause in self.stall_log if start <= edge < stop)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

class Result:
    def __init__(self, model, rate, start, stop, **figures):
        self.rate = rate
        self.causes = model.causes(start, stop)
        self.stats = model.stats
        self.figures = figures


def run_until_empty(model, limit=20000):
    edge = 0
    while edge < limit and (model.request_budget or model.queue_count
                            or any(t in model.pops and model.pops[t].live for t in range(edge - 6, edge + 1))):
        model.step(edge)
        edge += 1
    for extra in range(edge, edge + 12):
        model.step(extra)
    return edge


def finite_rate(model, count):
    first, last = model.responses[0], model.responses[count - 1]
    return (count - 1) / (last - first), last - first + 1


def workload(banks, sizes, seed=1, warm=200, window=2048):
    model = Model(banks, sizes, seed)
    flow = 0
    for cls in range(CLASSES):
        for index in range(384):
            model.load(cls, (index * 5 + cls * 3) % RANKS, flow)
            flow += 1
    model.free_flows.extend(range(flow, FLOWS))

    # Ingests only to empty buckets, as the testbench checks its own count
    expected = Counter({key: len(flows) for key, flows in model.buckets.items()})
    model.on_response = lambda pop: expected.subtract([pop.key])

    def source(n):
        if n % 2 or not model.free_flows:
            return None
        for _ in range(64):
            key = (model.random.randrange(CLASSES), model.random.randrange(RANKS))
            if expected[key] < 1:
                expected[key] += 1
                bank, macro = model.place(key[1])
                return Ingest(key, bank, macro, model.free_flows.popleft())
        return None

    model.source = source
    model.run(warm + window)
    inside = sum(1 for edge in model.responses if warm <= edge < warm + window)
    taken = sum(1 for edge in model.accepted if warm <= edge < warm + window)
    return Result(model, inside / window, warm, warm + window, ingest=taken / window)


def same_bucket(banks, sizes):
    model = Model(banks, sizes)
    for flow in range(20):
        model.load(4, 100, flow)
    model.request_budget = 20
    run_until_empty(model)
    rate, cycles = finite_rate(model, 20)
    return Result(model, rate, model.issues[0], model.issues[-1] + 1, cycles=cycles)


def sparse(banks, sizes):
    rates = []
    causes = Counter()
    for round_number in range(4):
        model = Model(banks, sizes)
        flow = 0
        for cls in range(CLASSES - 1, -1, -1):
            for group in range(16):
                model.load(cls, group * GROUP_SLOTS + ((group + round_number) % 8) * 9, flow)
                flow += 1
        model.request_budget = flow
        run_until_empty(model)
        rates.append(finite_rate(model, flow)[0])
        causes += model.causes(model.issues[0], model.issues[-1] + 1)
    result = Result(model, sum(rates) / len(rates), 0, 0)
    result.causes = causes
    return result


def two_flow(banks, sizes, every=8):
    model = Model(banks, sizes)
    flow = 0
    for rank in range(512):
        for _ in range(2 if rank % every == every // 2 else 1):
            model.load(7, rank, flow)
            flow += 1
    model.request_budget = flow
    run_until_empty(model)
    rate = finite_rate(model, flow)[0]
    return Result(model, rate, model.issues[0], model.issues[-1] + 1)


def few_banks(banks, sizes, offsets):
    # Every pop goes to the bank of one of the offsets, in turn
    model = Model(banks, sizes)
    ranks = [rank for rank in range(RANKS) if rank % 8 in offsets]
    for index, rank in enumerate(ranks):
        model.load(7, rank, index)
    model.request_budget = len(ranks)
    run_until_empty(model)
    rate = finite_rate(model, len(ranks))[0]
    return Result(model, rate, model.issues[0], model.issues[-1] + 1)


def one_bank(banks, sizes):
    return few_banks(banks, sizes, (0,))


def two_banks(banks, sizes):
    return few_banks(banks, sizes, (0, 1))


def three_banks(banks, sizes):
    return few_banks(banks, sizes, (0, 1, 2))


def full_rate(banks, sizes, appends=False, horizon_every=0, one_macro=False, warm=100, window=800):
    # Pops take the west banks and ingests go to the east banks
    model = Model(banks, sizes, 3)
    half = banks // 2
    flows = deque(flow for flow in range(FLOWS) if not one_macro or link_macro(flow) == 0)
    for cls in (7, 6):
        for rank in range(RANKS):
            if rank % banks < half:
                model.load(cls, rank, flows.popleft())
    model.free_flows = flows
    east = [rank for rank in range(RANKS) if rank % banks >= half]
    used = set()
    offered = [0]

    # Appends go behind a tail in class 0, other ingests open an empty bucket
    def source(n):
        offered[0] += 1
        while True:
            key = (0 if appends else model.random.randrange(6), model.random.choice(east))
            if appends or key not in used:
                break
        used.add(key)
        bank, macro = model.place(key[1])
        horizon = horizon_every and offered[0] % horizon_every == 0
        return Ingest(key, bank, macro, model.free_flows.popleft(), horizon)

    model.source = source
    model.on_response = lambda pop: model.free_flows.pop() if one_macro else None
    model.run(warm + window)
    inside = sum(1 for edge in model.responses if warm <= edge < warm + window)
    taken = sum(1 for edge in model.accepted if warm <= edge < warm + window)
    rejected = sum(1 for edge in model.rejects_out if warm <= edge < warm + window)
    return Result(model, inside / window, warm, warm + window,
                  ingest=(taken + rejected) / window, accepted=taken / window)


def reject_storm(sizes, ready_percent=100, warm=100, window=800):
    model = Model(8, sizes, 5)
    for flow in range(BUCKET_LIMIT):
        model.load(0, 5, flow)
    model.visible[0] = 0
    model.free_flows.extend(range(BUCKET_LIMIT, FLOWS))
    bank, macro = model.place(5)
    model.source = lambda n: Ingest((0, 5), bank, macro, model.free_flows[n % 4000])
    model.reject_ready = lambda n: model.random.randrange(100) < ready_percent
    model.request_budget = 0
    model.run(warm + window)
    out = sum(1 for edge in model.rejects_out if warm <= edge < warm + window)
    return Result(model, out / window, warm, warm + window)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

POP_CAUSES = ["pop: in flight", "pop: requests", "pop: bank full", "pop: alternation",
              "pop: link starved", "pop: ingest hold"]
INGEST_CAUSES = ["ingest: pop bank", "ingest: bank full", "ingest: pop in flight",
                 "ingest: link space", "ingest: reject order", "ingest: no credit"]
PORT_COUNTS = ["squashed pops", "write-throughs", "rmw writes", "rmw broken", "stale word writes",
               "late writes", "held peak", "held overflow", "link peak", "link overflow"]
CASES = ["workload", "same bucket", "sparse", "two-flow", "one bank", "two banks", "full rate", "appends"]


def run_cases(banks, sizes):
    return {
        "workload": workload(banks, sizes),
        "same bucket": same_bucket(banks, sizes),
        "sparse": sparse(banks, sizes),
        "two-flow": two_flow(banks, sizes),
        "one bank": one_bank(banks, sizes),
        "two banks": two_banks(banks, sizes),
        "full rate": full_rate(banks, sizes),
        "appends": full_rate(banks, sizes, appends=True),
    }


def case_table(sizes, title):
    print(title)
    print(f"{'banks':>5}  {'workload':>8} {'ingest':>6}  {'same 20':>7}  {'sparse':>6}  {'two-flow':>8}"
          f"  {'one bank':>8}  {'two banks':>9}  {'full rate':>9} {'ingest':>6}  {'appends':>7} {'ingest':>6}")
    results = {}
    for banks in (8, 4):
        cases = results[banks] = run_cases(banks, sizes)
        print(f"{banks:>5}  {cases['workload'].rate:>8.3f} {cases['workload'].figures['ingest']:>6.3f}"
              f"  {cases['same bucket'].figures['cycles']:>7}  {cases['sparse'].rate:>6.3f}"
              f"  {cases['two-flow'].rate:>8.3f}  {cases['one bank'].rate:>8.3f}  {cases['two banks'].rate:>9.3f}"
              f"  {cases['full rate'].rate:>9.3f} {cases['full rate'].figures['ingest']:>6.3f}"
              f"  {cases['appends'].rate:>7.3f} {cases['appends'].figures['ingest']:>6.3f}")
    print()
    return results


def seed_table(sizes):
    print("Workload over seeds 1 to 8, dispatches per cycle")
    print(f"{'banks':>5}  {'lowest':>6}  {'mean':>6}  {'highest':>7}")
    for banks in (8, 4):
        rates = [workload(banks, sizes, seed).rate for seed in range(1, 9)]
        print(f"{banks:>5}  {min(rates):>6.3f}  {sum(rates) / len(rates):>6.3f}  {max(rates):>7.3f}")
    print()


def stall_table(results, title):
    print(title)
    for banks in (8, 4):
        print(f"{f'{banks} banks':<22}" + "".join(f"{name:>12}" for name in CASES))
        for row in POP_CAUSES + INGEST_CAUSES + PORT_COUNTS:
            print(f"{row:<22}" + "".join(f"{results[banks][name].causes[row] + results[banks][name].stats[row]:>12}"
                                         for name in CASES))
        print()


def held_table():
    print("Held buckets and margin: dispatches per cycle (ingests per cycle for full rate)")
    print(f"{'banks':>5} {'held':>4} {'margin':>6}  {'workload':>8}  {'two-flow':>8}  {'one bank':>8}"
          f"  {'full rate':>9}  {'full stalls':>11}  {'peak':>4}  {'overflow':>8}")
    for banks in (8, 4):
        for held, margin in ((6, 3), (8, 3), (12, 3), (8, 2), (8, 4)):
            sizes = replace(CHOSEN, held_buckets=held, held_margin=margin)
            cases = [workload(banks, sizes), two_flow(banks, sizes), one_bank(banks, sizes),
                     full_rate(banks, sizes)]
            stalls = sum(case.causes["pop: bank full"] + case.causes["ingest: bank full"] for case in cases)
            peak = max(case.stats["held peak"] for case in cases)
            overflow = sum(case.stats["held overflow"] for case in cases)
            print(f"{banks:>5} {held:>4} {margin:>6}  {cases[0].rate:>8.3f}  {cases[1].rate:>8.3f}"
                  f"  {cases[2].rate:>8.3f}  {cases[3].figures['ingest']:>9.3f}  {stalls:>11}"
                  f"  {peak:>4}  {overflow:>8}")
    print()


def write_back_table():
    print("Write-back rules: dispatches per cycle (ingests per cycle for full rate)")
    print(f"{'banks':>5} {'rule':<22} {'held':>4}  {'workload':>8}  {'one bank':>8}  {'two banks':>9}"
          f"  {'three banks':>11}  {'full rate':>9}  {'rmw writes':>10}  {'late writes':>11}")
    rules = (("read pins", dict(pins_only=True), 8),
             ("word register", dict(), 8),
             ("word register + 1", dict(saved_words=1), 6),
             ("word register + 1", dict(saved_words=1), 8),
             ("word register + 2", dict(saved_words=2), 8))
    for banks in (8, 4):
        for label, change, held in rules:
            sizes = replace(CHOSEN, held_buckets=held, **change)
            cases = [workload(banks, sizes), one_bank(banks, sizes), two_banks(banks, sizes),
                     three_banks(banks, sizes), full_rate(banks, sizes)]
            rmw = sum(case.stats["rmw writes"] for case in cases)
            late = sum(case.stats["late writes"] for case in cases)
            print(f"{banks:>5} {label:<22} {held:>4}  {cases[0].rate:>8.3f}  {cases[1].rate:>8.3f}"
                  f"  {cases[2].rate:>9.3f}  {cases[3].rate:>11.3f}  {cases[4].figures['ingest']:>9.3f}"
                  f"  {rmw:>10}  {late:>11}")
    print()


def link_table():
    print("Link write buffers: appends at one ingest per cycle, and all flows on link macro 0")
    print(f"{'banks':>5} {'entries':>7} {'claims':>6}  {'appends':>7}  {'space waits':>11}  {'peak':>4}"
          f"  {'macro 0 peak':>12}  {'overflow':>8}")
    for banks in (8, 4):
        for entries in (8, 10, 12, 16):
            for stages, label in ((5, "I..G"), (7, "I..G+2")):
                sizes = replace(CHOSEN, link_entries=entries, claim_stages=stages)
                case = full_rate(banks, sizes, appends=True)
                stress = full_rate(banks, sizes, appends=True, one_macro=True)
                print(f"{banks:>5} {entries:>7} {label:>6}  {case.figures['ingest']:>7.3f}"
                      f"  {case.causes['ingest: link space']:>11}  {case.stats['link peak']:>4}"
                      f"  {stress.stats['link peak']:>12}  {stress.stats['link overflow']:>8}")
    print()


def credit_table():
    print("Ingest credits: ingests per cycle in the full rate case, by credit round trip in edges")
    print(f"{'banks':>5} {'credits':>7}  {'trip 10':>7}  {'trip 11':>7}  {'trip 12':>7}  {'no credit, trip 10':>18}")
    for banks in (8, 4):
        for credits in (8, 10, 12, 14):
            cases = [full_rate(banks, replace(CHOSEN, ing_credits=credits, ingest_trip=trip)) for trip in (10, 11, 12)]
            print(f"{banks:>5} {credits:>7}  " + "  ".join(f"{case.figures['ingest']:>7.3f}" for case in cases)
                  + f"  {cases[0].causes['ingest: no credit']:>18}")
    print()

    print("Ingest credits returned when the ingest leaves the skid at I")
    print(f"{'banks':>5} {'credits':>7}  {'trip 6':>7}  {'trip 7':>7}  {'trip 8':>7}  {'workload':>8}")
    for banks in (8, 4):
        for credits in (6, 8):
            sizes = replace(CHOSEN, ing_credits=credits, credit_at_issue=True)
            cases = [full_rate(banks, replace(sizes, ingest_trip=trip)) for trip in (6, 7, 8)]
            work = workload(banks, replace(sizes, ingest_trip=6))
            print(f"{banks:>5} {credits:>7}  " + "  ".join(f"{case.figures['ingest']:>7.3f}" for case in cases)
                  + f"  {work.rate:>8.3f}")
    print()

    print("Horizon rejects, every fourth ingest: ingests resolved per cycle")
    print(f"{'banks':>5}  {'wait for I..G':>13}  {'order waits':>11}  {'in line':>7}")
    for banks in (8, 4):
        wait = full_rate(banks, CHOSEN, horizon_every=4)
        line = full_rate(banks, replace(CHOSEN, rejects_in_line=True), horizon_every=4)
        print(f"{banks:>5}  {wait.figures['ingest']:>13.3f}  {wait.causes['ingest: reject order']:>11}"
              f"  {line.figures['ingest']:>7.3f}")
    print()

    print("Request credits: workload dispatches per cycle")
    counts = (8, 10, 11, 12, 16, 64)
    print(f"{'banks':>5} " + " ".join(f"{credits:>6}" for credits in counts))
    for banks in (8, 4):
        rates = [workload(banks, replace(CHOSEN, request_credits=credits)).rate for credits in counts]
        print(f"{banks:>5} " + " ".join(f"{rate:>6.3f}" for rate in rates))
    print()

    print("Reject output FIFO: rejects per cycle, every ingest to a full bucket")
    print(f"{'depth':>5}  {'trip 4':>6}  {'trip 5':>6}  {'trip 6':>6}  {'trip 5, ready 50%':>17}")
    for depth in (3, 4, 5, 6):
        rates = [reject_storm(replace(CHOSEN, reject_fifo=depth, reject_trip=trip)).rate for trip in (4, 5, 6)]
        half = reject_storm(replace(CHOSEN, reject_fifo=depth, reject_trip=5), ready_percent=50).rate
        print(f"{depth:>5}  " + "  ".join(f"{rate:>6.3f}" for rate in rates) + f"  {half:>17.3f}")
    print()


def main():
    start = case_table(STARTING, "Cases at the starting sizes (held 8, margin 3, link 8 claimed over I..G, "
                       "ingest credits 10, reject FIFO 4, request credits 64)")
    case_table(CHOSEN, "Cases at the chosen sizes (held 8, margin 3, link 12 claimed over I..G+2, "
               "ingest credits 12, reject FIFO 6, request credits 64)")
    seed_table(CHOSEN)
    stall_table(start, "Stall cycles by cause and port counts at the starting sizes")
    held_table()
    write_back_table()
    link_table()
    credit_table()


if __name__ == "__main__":
    main()
