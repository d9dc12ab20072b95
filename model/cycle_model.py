#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cycle_model.py  Cycle model of the planned pipeline ports
# -----------------------------------------------------------------------------
import argparse
import random
from collections import deque

SLOTS = 2048
GROUP_SLOTS = 64
CLASSES = 8
FLOWS = 8192
LINK_MACROS = 4
BITMAP_MACROS = 4
NOW = 15 * GROUP_SLOTS + 63
LINK_BUFFER_DEPTH = 2
SKID_DEPTH = 4


class Pop:
    def __init__(self, issue_edge, cls, group, bucket=None):
        self.issue_edge = issue_edge
        self.cls = cls
        self.group = group
        self.bucket = bucket
        self.flow = None


class Ingest:
    def __init__(self, flow, cls, slot):
        self.flow = flow
        self.cls = cls
        self.slot = slot
        self.was_empty = False
        self.old_tail = None
        self.e5_done = False
        self.tail_edge = None


class HeldWord:
    def __init__(self, word, edge):
        self.word = word
        self.last_edge = edge


class Model:
    def __init__(self, banks, held_words, writeback_offset, ideal_select, seed):
        self.banks = banks
        self.held_words = held_words
        self.writeback_offset = writeback_offset
        self.ideal_select = ideal_select
        self.future_ingest = False
        self.random = random.Random(seed)

        self.buckets = {}
        self.visible = [[0] * 32 for _ in range(CLASSES)]
        self.summary = [0] * CLASSES
        self.reserved = {}
        self.held = [[] for _ in range(banks)]
        self.free_flows = deque()

        self.pipe = {}
        self.find_wait = None
        self.responses = []
        self.squashes = 0
        self.freeze_cycles = 0

        self.ingest_credit = 0
        self.skid = deque()
        self.e3 = None
        self.e3_since = 0
        self.e4 = None
        self.e5 = None
        self.tail_writes = []
        self.ingests_accepted = 0
        self.ingest_wait_max = 0
        self.link_buffer = [deque() for _ in range(LINK_MACROS)]
        self.combine = [None] * BITMAP_MACROS
        self.bitmap_conflicts = 0

    # Calendar lookups
    def bank_of(self, slot):
        return slot % self.banks

    def word_of(self, slot):
        return slot // self.banks

    def load(self, cls, slot, flow):
        self.buckets.setdefault((cls, slot), deque()).append(flow)
        self.visible[cls][slot // GROUP_SLOTS] |= 1 << (slot % GROUP_SLOTS)

    def available(self, cls, slot):
        flows = self.buckets.get((cls, slot))
        count = len(flows) if flows else 0
        return count - self.reserved.get((cls, slot), 0)

    def first_available(self, cls, group, include_pending):
        for offset in range(GROUP_SLOTS):
            slot = group * GROUP_SLOTS + offset
            seen = self.visible[cls][group] >> offset & 1
            if (seen or include_pending) and self.available(cls, slot) > 0:
                return slot
        return None

    def select(self):
        for cls in range(CLASSES - 1, -1, -1):
            bits = self.summary[cls]
            if bits:
                group = (bits & -bits).bit_length() - 1
                return cls, group
        return None

    def select_ideal(self):
        for cls in range(CLASSES - 1, -1, -1):
            for group in range(16):
                if self.visible[cls][group]:
                    slot = self.first_available(cls, group, False)
                    if slot is not None:
                        return cls, group, slot
        return None

    # Bitmap write combining
    def bitmap_write(self, cls, group, used):
        macro = cls >> 1
        word = (cls & 1, group)
        if self.combine[macro] == word:
            return True
        if used[macro]:
            self.bitmap_conflicts += 1
            return False
        used[macro] = self.combine[macro] is not None
        self.combine[macro] = word
        return True

    # Held words
    def find_held(self, bank, word):
        for held in self.held[bank]:
            if held.word == word:
                return held
        return None

    def claim(self, bank, word, edge, port_used):
        held = self.find_held(bank, word)
        if held is not None:
            held.last_edge = edge
            return True
        if port_used[bank] or len(self.held[bank]) >= self.held_words:
            return False
        self.held[bank].append(HeldWord(word, edge))
        port_used[bank] = True
        return True

    # One clock edge
    def step(self, edge, ingest_rate):
        port_used = [False] * self.banks
        link_used = [False] * LINK_MACROS
        bitmap_used = [False] * BITMAP_MACROS
        granted_bank = [False] * self.banks

        # Response
        pop = self.pipe.pop(edge - 6, None)
        if pop is not None and pop.flow is not None:
            self.responses.append(edge)
            self.free_flows.append(pop.flow)

        # Link read of the head
        pop = self.pipe.get(edge - 4)
        if pop is not None and pop.flow is not None:
            link_used[pop.flow % LINK_MACROS] = True

        # Pick with the count
        pop = self.pipe.get(edge - 3)
        if pop is not None and pop.bucket is not None:
            cls, slot = pop.bucket
            flows = self.buckets[(cls, slot)]
            pop.flow = flows.popleft()
            self.reserved[(cls, slot)] -= 1
            if not flows:
                group = slot // GROUP_SLOTS
                self.visible[cls][group] &= ~(1 << (slot % GROUP_SLOTS))
                self.bitmap_write(cls, group, bitmap_used)
                if self.e5 is not None and (self.e5.cls, self.e5.slot) == (cls, slot):
                    self.e5.e5_done = True

        # Find, with the late count of the pick above
        squash = False
        finder = self.find_wait if self.find_wait is not None else self.pipe.get(edge - 2)
        if finder is not None and finder.bucket is None:
            slot = self.first_available(finder.cls, finder.group, True)
            if slot is None:
                squash = True
                self.squashes += 1
                for issue_edge in (finder.issue_edge, edge - 1):
                    self.pipe.pop(issue_edge, None)
                self.find_wait = None
            else:
                finder.bucket = (finder.cls, slot)
                self.reserved[finder.bucket] = self.reserved.get(finder.bucket, 0) + 1
        freeze = False
        if finder is not None and not squash:
            bank = self.bank_of(finder.bucket[1])
            if self.claim(bank, self.word_of(finder.bucket[1]), edge, port_used):
                granted_bank[bank] = True
                if self.find_wait is not None:
                    self.pipe[edge - 2] = finder
                    self.find_wait = None
            else:
                freeze = True
                self.freeze_cycles += 1
                if self.find_wait is None:
                    self.pipe.pop(edge - 2)
                    self.find_wait = finder
                self.shift_young(edge)

        # Ingest bitmap set and link writes
        if self.e5 is not None:
            self.ingest_e5(edge, link_used, bitmap_used)

        # Ingest pick
        if self.e4 is not None and self.e5 is None:
            ingest = self.e4
            flows = self.buckets.setdefault((ingest.cls, ingest.slot), deque())
            ingest.was_empty = not flows
            ingest.old_tail = flows[-1] if flows else None
            flows.append(ingest.flow)
            self.e5 = ingest
            self.e4 = None

        # Old tail write
        for ingest in [item for item in self.tail_writes if item.tail_edge <= edge]:
            buffer = self.link_buffer[ingest.old_tail % LINK_MACROS]
            if len(buffer) < LINK_BUFFER_DEPTH:
                buffer.append(ingest.old_tail)
                self.tail_writes.remove(ingest)

        # Write-back of held words
        for bank in range(self.banks):
            if port_used[bank]:
                continue
            ready = [held for held in self.held[bank] if edge >= held.last_edge + self.writeback_offset]
            if ready:
                self.held[bank].remove(min(ready, key=lambda held: held.last_edge))
                port_used[bank] = True

        # Ingest grant
        if self.e3 is None and self.skid and self.skid[0][0] <= edge - 2:
            self.e3 = self.skid.popleft()[1]
            self.e3_since = edge
        if self.e3 is not None and self.e4 is None:
            bank = self.bank_of(self.e3.slot)
            if not granted_bank[bank] and self.claim(bank, self.word_of(self.e3.slot), edge, port_used):
                self.ingest_wait_max = max(self.ingest_wait_max, edge - self.e3_since)
                self.e4 = self.e3
                self.e3 = None

        # Link buffer drain
        for macro in range(LINK_MACROS):
            if self.link_buffer[macro] and not link_used[macro]:
                self.link_buffer[macro].popleft()

        # Issue
        if not squash and not freeze and self.find_wait is None:
            self.issue(edge)

        # Summary seen by the next select
        self.summary = [sum(1 << group for group in range(16) if self.visible[cls][group])
                        for cls in range(CLASSES)]

        # Ingest source
        self.ingest_credit = min(self.ingest_credit + ingest_rate, 1.0)
        if self.ingest_credit >= 1 and len(self.skid) < SKID_DEPTH and self.free_flows:
            self.ingest_credit -= 1
            cls = self.random.randrange(CLASSES)
            if self.future_ingest:
                slot = (NOW + 1 + self.random.randrange(1023)) % SLOTS
            else:
                slot = self.random.randrange(16 * GROUP_SLOTS)
            self.skid.append((edge, Ingest(self.free_flows.popleft(), cls, slot)))
            self.ingests_accepted += 1

    def shift_young(self, edge):
        young = self.pipe.pop(edge - 1, None)
        if young is not None:
            self.pipe[edge] = young
            young.issue_edge = edge

    def ingest_e5(self, edge, link_used, bitmap_used):
        ingest = self.e5
        if ingest.was_empty and not ingest.e5_done:
            group = ingest.slot // GROUP_SLOTS
            if not self.bitmap_write(ingest.cls, group, bitmap_used):
                return
            ingest.e5_done = True
            self.visible[ingest.cls][group] |= 1 << (ingest.slot % GROUP_SLOTS)
        buffer = self.link_buffer[ingest.flow % LINK_MACROS]
        if len(buffer) >= LINK_BUFFER_DEPTH:
            return
        if ingest.old_tail is not None:
            macro = ingest.old_tail % LINK_MACROS
            if ingest.old_tail not in self.link_buffer[macro]:
                if link_used[macro]:
                    return
                link_used[macro] = True
        buffer.append(ingest.flow)
        if ingest.old_tail is not None:
            ingest.tail_edge = edge + 2
            self.tail_writes.append(ingest)
        self.e5 = None

    def issue(self, edge):
        if self.ideal_select:
            choice = self.select_ideal()
            if choice is not None:
                cls, group, slot = choice
                pop = Pop(edge, cls, group, (cls, slot))
                self.reserved[(cls, slot)] = self.reserved.get((cls, slot), 0) + 1
                self.pipe[edge] = pop
            return
        choice = self.select()
        if choice is not None:
            self.pipe[edge] = Pop(edge, choice[0], choice[1])

    def rate(self, start, stop):
        inside = [edge for edge in self.responses if start <= edge < stop]
        return len(inside) / (stop - start)


def workload(banks, held_words, writeback_offset, ideal_select, cycles, seed, future_ingest=False):
    model = Model(banks, held_words, writeback_offset, ideal_select, seed)
    model.future_ingest = future_ingest
    flow = 0
    for cls in range(CLASSES - 1, 3, -1):
        for slot in range(16 * GROUP_SLOTS):
            model.load(cls, slot, flow)
            flow += 1
    model.free_flows.extend(range(flow, FLOWS))
    for edge in range(cycles):
        model.step(edge, 0.5)
    start = cycles // 8
    return model, model.rate(start, cycles)


def sparse(banks, held_words, writeback_offset, ideal_select, per_group):
    model = Model(banks, held_words, writeback_offset, ideal_select, 1)
    flow = 0
    for cls in range(CLASSES):
        for group in range(15):
            for index in range(per_group):
                offset = (group + index * 9) % GROUP_SLOTS
                model.load(cls, group * GROUP_SLOTS + offset, flow)
                flow += 1
    edge = 0
    while len(model.responses) < flow and edge < 100000:
        model.step(edge, 0.0)
        edge += 1
    first = model.responses[0]
    return model, (flow - 1) / (model.responses[-1] - first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for future_ingest in (False, True):
        target = "future" if future_ingest else "due"
        print(f"Workload, ingests to random {target} buckets, dispatches per cycle (plan select / ideal select)")
        print(f"{'banks':>5} {'held':>4} {'offset 3':>13} {'offset 4':>13} {'offset 6':>13}")
        for banks in (8, 4):
            for held_words in (2, 3, 4):
                cells = []
                for writeback_offset in (3, 4, 6):
                    rates = [workload(banks, held_words, writeback_offset, ideal, arguments.cycles,
                                      arguments.seed, future_ingest)[1] for ideal in (False, True)]
                    cells.append(f"{rates[0]:.3f} / {rates[1]:.3f}")
                print(f"{banks:>5} {held_words:>4} " + " ".join(f"{cell:>13}" for cell in cells))
        print()

    print("Port figures at 4 held words, offset 4, ingests to due buckets")
    print(f"{'banks':>5} {'select':>6} {'dispatch':>8} {'ingest':>6} {'squash':>6} {'freeze':>6}"
          f" {'e3 wait':>7} {'bitmap':>6}")
    for banks in (8, 4):
        for ideal_select in (False, True):
            model, rate = workload(banks, 4, 4, ideal_select, arguments.cycles, arguments.seed)
            print(f"{banks:>5} {'ideal' if ideal_select else 'plan':>6} {rate:>8.3f}"
                  f" {model.ingests_accepted / arguments.cycles:>6.3f} {model.squashes:>6}"
                  f" {model.freeze_cycles:>6} {model.ingest_wait_max:>7} {model.bitmap_conflicts:>6}")
    print()

    print("Sparse due traffic, 8 classes by 15 groups, no ingest, 4 held words, offset 4")
    print(f"{'banks':>5} {'per group':>9} {'plan':>6} {'ideal':>6}")
    for banks in (8, 4):
        for per_group in (1, 2, 4, 16):
            rates = [sparse(banks, 4, 4, ideal, per_group)[1] for ideal in (False, True)]
            print(f"{banks:>5} {per_group:>9} {rates[0]:>6.3f} {rates[1]:>6.3f}")


if __name__ == "__main__":
    main()
