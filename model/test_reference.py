# -----------------------------------------------------------------------------
# test_reference.py  Self-tests of the reference model
# -----------------------------------------------------------------------------
import random

import reference as ref


def test_horizon_below_one_group():
    scheduler = ref.Scheduler()
    scheduler.set_now(64)
    scheduler.write_register(ref.ADDR_HORIZON, 10)
    assert scheduler.ingest(1, 7, 100, 0xAAAAA) == (1, 0xAAAAA, 100, ref.CAUSE_HORIZON)
    assert scheduler.ingest(2, 7, 74, 0x1) is None
    assert scheduler.ingest(3, 7, 75, 0x2)[3] == ref.CAUSE_HORIZON
    assert scheduler.ingest(4, 7, 64, 0x3) is None
    assert scheduler.ingest(5, 7, 0, 0x4) is None


def test_window_edges():
    now = 5 * 64 + 20
    assert ref.classify(now, now, 1023) == "late"
    assert ref.classify(now + 1, now, 1023) == "future"
    assert ref.classify((now - 15 * 64 - 20) % ref.SLOTS, now, 1023) == "late"
    assert ref.classify((now - 15 * 64 - 21) % ref.SLOTS, now, 1023) == "reject"
    assert ref.classify((now + 1023) % ref.SLOTS, now, 1023) == "future"
    assert ref.classify((now + 1024) % ref.SLOTS, now, 1023) == "reject"
    assert ref.classify(now + 5, now, 4) == "reject"


def test_future_and_late_never_overlap():
    for now in range(0, ref.SLOTS, 7):
        for slot in range(0, ref.SLOTS, 5):
            distance = (slot - now) % ref.SLOTS
            assert not (1 <= distance <= 1023 and ref.is_due(slot, now))


def test_bucket_full():
    scheduler = ref.Scheduler()
    for flow in range(ref.BUCKET_LIMIT):
        assert scheduler.ingest(flow, 3, 0, flow) is None
    assert scheduler.ingest(100, 3, 0, 7)[3] == ref.CAUSE_FULL
    assert scheduler.ingest(101, 2, 0, 7) is None
    assert scheduler.read_register(ref.ADDR_CNT_REJ_FULL) == 1
    assert scheduler.read_register(ref.ADDR_CNT_INGEST) == 64


def test_fifo_priority_and_request_order():
    scheduler = ref.Scheduler()
    scheduler.set_now(200)
    scheduler.ingest(10, 2, 150, 0x10)
    scheduler.ingest(11, 2, 150, 0x11)
    scheduler.ingest(12, 5, 199, 0x12)
    scheduler.ingest(13, 2, 140, 0x13)
    scheduler.ingest(14, 5, 201, 0x14)
    for thread in (4, 9, 1, 30, 2):
        scheduler.request(thread)
    order = [scheduler.dispatch() for _ in range(5)]
    assert [response["flow"] for response in order[:4]] == [12, 13, 10, 11]
    assert [response["thread"] for response in order[:4]] == [4, 9, 1, 30]
    assert order[4] is None
    scheduler.set_now(201)
    assert scheduler.dispatch()["flow"] == 14


def test_rank_across_wrap():
    scheduler = ref.Scheduler()
    scheduler.set_now(100)
    scheduler.ingest(1, 0, 2000, 1)
    scheduler.ingest(2, 0, 10, 2)
    scheduler.request(0)
    scheduler.request(1)
    assert [scheduler.dispatch()["flow"] for _ in range(2)] == [1, 2]


def test_overrun_and_return():
    scheduler = ref.Scheduler()
    scheduler.set_now(0)
    scheduler.ingest(1, 4, 0, 1)
    scheduler.ingest(2, 6, 3, 2)
    scheduler.ingest(3, 6, 4, 3)
    for slot in range(1, 15 * 64 + 64):
        assert scheduler.set_now(slot) == 0
    assert scheduler.set_now(16 * 64) == 2
    assert scheduler.read_register(ref.ADDR_CNT_OVERRUN) == 2
    scheduler.request(0)
    assert scheduler.dispatch() is None
    scheduler.set_now(2047)
    assert scheduler.dispatch() is None
    scheduler.set_now(4)
    scheduler.request(1)
    scheduler.request(2)
    assert [scheduler.dispatch()["flow"] for _ in range(3)] == [2, 3, 1]


def test_overrun_on_jumps():
    scheduler = ref.Scheduler()
    scheduler.set_now(0)
    scheduler.ingest(1, 7, 3 * 64, 1)
    scheduler.ingest(2, 2, 3 * 64 + 5, 2)
    scheduler.ingest(3, 5, 31 * 64, 3)
    assert scheduler.set_now(10 * 64) == 0
    assert scheduler.set_now(0) == 2
    assert scheduler.set_now(20 * 64) == 1
    assert scheduler.read_register(ref.ADDR_CNT_OVERRUN) == 3


def test_overrun_leaving_groups_from_group_10():
    for target, expected in ((636, 1), (1980, 1), (764, 0), (699, 0)):
        scheduler = ref.Scheduler()
        scheduler.set_now(700)
        flow = 1
        for slot in (10, 5 * 64 + 10, 9 * 64 + 10, 650):
            assert scheduler.ingest(flow, 3, slot, flow) is None
            flow += 1
        for group in range(11, 21):
            assert scheduler.ingest(flow, 5, group * 64 + 3, flow) is None
            flow += 1
        for thread in range(3):
            scheduler.request(thread)
        assert [scheduler.dispatch()["flow"] for _ in range(3)] == [1, 2, 3]
        assert scheduler.set_now(target) == expected


def test_registers():
    scheduler = ref.Scheduler(calendar_banks=4)
    assert scheduler.read_register(ref.ADDR_ID) == 0xCA5C0104
    assert scheduler.read_register(ref.ADDR_HORIZON) == 1023
    scheduler.write_register(ref.ADDR_HORIZON, 1024)
    assert scheduler.read_register(ref.ADDR_HORIZON) == 1023
    scheduler.write_register(ref.ADDR_HORIZON, 0xFFFF_F005)
    assert scheduler.read_register(ref.ADDR_HORIZON) == 5
    scheduler.ingest(1, 0, 0, 0)
    scheduler.write_register(ref.ADDR_CNT_INGEST, 123)
    assert scheduler.read_register(ref.ADDR_CNT_INGEST) == 0
    scheduler.reset_core()
    assert scheduler.read_register(ref.ADDR_HORIZON) == 1023


def test_ring_read_after_write():
    scheduler = ref.Scheduler()
    node = ref.RingNode(scheduler)
    assert node.frame(False, ref.ADDR_HORIZON)[0] == ref.STATUS_BUSY
    node.complete()
    assert node.frame(True, ref.ADDR_HORIZON, 500) == (ref.STATUS_DONE, 500)
    assert node.frame(False, ref.ADDR_HORIZON)[0] == ref.STATUS_BUSY
    node.complete()
    assert node.frame(False, ref.ADDR_HORIZON)[0] == ref.STATUS_BUSY
    node.complete()
    assert node.frame(False, ref.ADDR_HORIZON) == (ref.STATUS_DONE, 500)
    assert node.frame(False, 0x03)[0] == ref.STATUS_ERROR


def test_ring_aborted_read():
    scheduler = ref.Scheduler()
    node = ref.RingNode(scheduler)
    assert node.frame(False, ref.ADDR_CNT_INGEST)[0] == ref.STATUS_BUSY
    node.reset_core()
    assert node.frame(False, ref.ADDR_CNT_INGEST)[0] == ref.STATUS_ERROR
    node.release_core()
    assert node.frame(False, ref.ADDR_CNT_INGEST)[0] == ref.STATUS_ERROR
    assert node.frame(False, ref.ADDR_CNT_INGEST)[0] == ref.STATUS_BUSY
    node.complete()
    assert node.frame(False, ref.ADDR_CNT_INGEST) == (ref.STATUS_DONE, 0)


def test_random_drain_is_conserved():
    generator = random.Random(5)
    scheduler = ref.Scheduler()
    scheduler.set_now(generator.randrange(ref.SLOTS))
    accepted = set()
    for flow in range(2000):
        slot = generator.randrange(ref.SLOTS)
        if scheduler.ingest(flow, generator.randrange(8), slot, flow ^ 0x5A5A5) is None:
            accepted.add(flow)
    responses = []
    for step in range(2 * ref.GROUPS):
        responses += scheduler.drain()
        scheduler.set_now(scheduler.now + ref.GROUP_SLOTS)
    flows = [response["flow"] for response in responses]
    assert len(flows) == len(set(flows))
    assert set(flows) == accepted
    assert all(response["handle"] == response["flow"] ^ 0x5A5A5 for response in responses)
