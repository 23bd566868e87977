import shutil
import sys
import types
from dataclasses import replace
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import make_vectors
import rrb_model

VECTOR_DIR = MODEL_DIR.parent / "tests" / "cases"


# tree

def check_tree_mapping(m):
    tenant = 0x2C5
    assert m.group_of(tenant) == 88
    assert m.class_node_of(tenant) == 11
    assert m.port_of(tenant) == 1
    assert m.class_field_of(tenant) == 3
    assert m.bank_of(tenant) == 5
    assert m.entry_of(tenant) == 88
    assert m.children_of_group(88) == list(range(704, 712))
    assert m.children_of_class_node(11) == list(range(88, 96))
    assert m.children_of_port(1) == list(range(8, 16))
    for tenant in range(m.TENANTS):
        group = m.group_of(tenant)
        assert group >> 3 == m.class_node_of(tenant)
        assert m.class_node_of(tenant) >> 3 == m.port_of(tenant)


def check_tree_fields(m):
    assert m.tree_fields_match(709, 88, 3, 1)
    assert not m.tree_fields_match(709, 89, 3, 1)
    assert not m.tree_fields_match(709, 88, 2, 1)
    assert not m.tree_fields_match(709, 88, 3, 0)
    assert m.dequeue_path(709, 88, 3, 1, 5) == (709, 88, 11, 5)
    assert m.dequeue_path(709, 0, 0, 0, 5) == (709, 88, 11, 6)


def check_tree_errors_saturate(m):
    assert m.count_tree_error(0) == 1
    assert m.count_tree_error(0xFFFE) == 0xFFFF
    assert m.count_tree_error(0xFFFF) == 0xFFFF


# refill and debit

def check_refill(m):
    assert m.refill(1024, 1) == 1
    assert m.refill(1023, 1) == 0
    assert m.refill(3000, 7) == 20
    assert m.refill(2**20 - 1, 255) == (2**20 - 1) * 255 >> 10
    assert m.refill(2**20 - 1, 2**16 - 1) == 66846656
    assert m.coarse_elapsed(255) == 255
    assert m.coarse_elapsed(257) == 256
    assert m.coarse_elapsed(0x1ABCD) == 0x1AA00
    assert m.refill(2**20 - 1, 2**17 - 1) == 2**26 - 1


def check_elapsed_wraps(m):
    assert m.elapsed_cycles(131072 + 100, 131000) == 172
    assert m.elapsed_cycles(5, 5) == 0
    assert m.elapsed_cycles(0, 131071) == 1


def check_debit_example(m):
    assert m.settle(9000 * 16, 5000 * 16, 1500 * 16, 10000 * 16) == 8500 * 16
    assert m.settle(9000, 5000, 1500, 10000) == 8500

    # the same case through a dequeue: 80,000 token units of refill in 1,024 cycles
    bucket = m.Bucket(min_tokens=9000 * 16, max_tokens=9000 * 16,
                      min_rate=80000, max_rate=80000, stamp=0)
    after = m.update_bucket(bucket, 1024, 10000, 10000, 2048, length=1500)
    assert after.min_tokens == 8500 * 16
    assert after.max_tokens == 8500 * 16


def check_saturation_edges(m):
    floor = -2**25
    assert m.settle(floor + 100, 0, 1000, 16000) == floor
    assert m.settle(floor, 0, 32767 * 16, 2**25 - 16) == floor
    assert m.settle(1600, 0, 3200, 1600) == -1600
    assert m.settle(100, 10**6, 0, 5000) == 5000
    assert m.settle(2**25 - 16, 2**26 - 1, 0, 2**25 - 16) == 2**25 - 16
    assert m.settle(-500, 200, 0, 5000) == -300


def check_hysteresis(m):
    threshold = 2048 * 16
    assert not m.next_ok(True, -1, 2048)
    assert m.next_ok(True, 0, 2048)
    assert m.next_ok(True, 5, 2048)
    assert not m.next_ok(False, 0, 2048)
    assert not m.next_ok(False, threshold - 1, 2048)
    assert m.next_ok(False, threshold, 2048)

    # a bucket driven below zero must refill a whole frame before it is ok again
    bucket = m.Bucket(min_tokens=100, max_tokens=m.cap_of(32768),
                      min_rate=1024, max_rate=0, stamp=0)
    bucket = m.update_bucket(bucket, 0, 32768, 32768, 2048, length=64)
    assert bucket.min_tokens == 100 - 1024
    assert not bucket.min_ok
    # refill in steps of 200 cycles, which the coarse elapsed time keeps exact
    cycle = 0
    while cycle + 200 < 924 + threshold - 1:
        cycle += 200
        bucket = m.update_bucket(bucket, cycle, 32768, 32768, 2048)
    bucket = m.update_bucket(bucket, 924 + threshold - 1, 32768, 32768, 2048)
    assert bucket.min_tokens == threshold - 1
    assert not bucket.min_ok
    bucket = m.update_bucket(bucket, 924 + threshold, 32768, 32768, 2048)
    assert bucket.min_tokens == threshold
    assert bucket.min_ok


def check_bucket_layout(m):
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=True)) == 1 << 127
    assert m.pack_bucket(m.Bucket(min_ok=True, max_ok=False)) == 1 << 126
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=False, byte_count=1)) == 1 << 109
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=False, stamp=1)) == 1 << 92
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=False, max_rate=1)) == 1 << 72
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=False, min_rate=1)) == 1 << 52
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=False, max_tokens=1)) == 1 << 26
    assert m.pack_bucket(m.Bucket(min_ok=False, max_ok=False, min_tokens=-1)) == 2**26 - 1
    bucket = m.Bucket(min_tokens=-2**25, max_tokens=2**25 - 1, min_rate=0xABCDE,
                      max_rate=0x12345, stamp=0x1FFFF, byte_count=0x10001,
                      min_ok=True, max_ok=False)
    assert m.unpack_bucket(m.pack_bucket(bucket)) == bucket


def check_estimator_layout(m):
    assert m.pack_estimator(m.Estimator(missed=1)) == 1 << 62
    assert m.pack_estimator(m.Estimator(ewma=1)) == 1 << 47
    assert m.pack_estimator(m.Estimator(cfg_max=1)) == 1 << 32
    assert m.pack_estimator(m.Estimator(cfg_min=1)) == 1 << 17
    assert m.pack_estimator(m.Estimator(last_count=1)) == 1
    estimator = m.Estimator(last_count=0x1FFFF, cfg_min=0x1234, cfg_max=0x7FFF,
                            ewma=0x4321, missed=3)
    assert m.unpack_estimator(m.pack_estimator(estimator)) == estimator


def check_dequeue_update(m):
    bucket = m.Bucket(min_tokens=1000, max_tokens=2000, min_rate=2048, max_rate=4096,
                      stamp=131000, byte_count=131070)
    after = m.update_bucket(bucket, 131072 + 100, 4096, 8192, 2048, length=64)
    assert after == m.Bucket(min_tokens=1000 + 344 - 1024, max_tokens=2000 + 688 - 1024,
                             min_rate=2048, max_rate=4096, stamp=100, byte_count=2)
    assert m.byte_count_increment(7) == 0
    assert m.byte_count_increment(8) == 1
    assert m.byte_count_increment(1500) == 94

    group = m.update_bucket(m.Bucket(), 10, 4096, 4096, 2048, length=1500,
                            counts_bytes=False)
    assert group.byte_count == 0


def check_rewrite_refills_at_old_rates(m):
    bucket = m.Bucket(min_tokens=0, max_tokens=0, min_rate=1024, max_rate=0, stamp=0)
    after = m.maintain_bucket(bucket, 100, 4096, 4096, 2048, rates=(5120, 6144))
    assert (after.min_tokens, after.max_tokens) == (100, 0)
    assert (after.min_rate, after.max_rate) == (5120, 6144)
    assert after.stamp == 100

    merged = m.update_bucket(bucket, 100, 4096, 4096, 2048, length=1, rates=(5120, 6144))
    assert (merged.min_tokens, merged.max_tokens) == (100 - 16, -16)
    assert (merged.min_rate, merged.max_rate) == (5120, 6144)

    assert m.maintain_bucket(bucket, 100, 4096, 4096, 2048, read_only=True) == bucket
    assert m.rewrite_needed(bucket, (5120, 6144))
    assert not m.rewrite_needed(bucket, (1024, 0))


def check_elapsed_limit(m):
    bucket = m.Bucket(stamp=0)
    m.update_bucket(bucket, 2**16 - 1, 4096, 4096, 2048)
    refused = False
    try:
        m.update_bucket(bucket, 2**16, 4096, 4096, 2048)
    except m.ElapsedTooLong:
        refused = True
    assert refused, "an elapsed time of 2^16 cycles was accepted"


def check_depth_below_frame(m):
    bucket = m.Bucket(stamp=0)
    m.update_bucket(bucket, 10, 2048, 2048, 2048)
    m.maintain_bucket(bucket, 10, 2048, 2048, 2048)
    m.class_node_cycle(bucket, True, 2048, 2048, 2048)
    calls = [
        lambda: m.update_bucket(bucket, 10, 2047, 2048, 2048),
        lambda: m.maintain_bucket(bucket, 10, 2048, 2047, 2048),
        lambda: m.class_node_cycle(bucket, True, 2047, 2048, 2048),
        lambda: m.class_node_cycle(bucket, True, 2048, 2047, 2048),
    ]
    for index, call in enumerate(calls):
        refused = False
        try:
            call()
        except m.DepthBelowFrame:
            refused = True
        assert refused, f"call {index} accepted a depth below MAX_FRAME"


def check_eligibility_word(m):
    assert m.eligibility_word(m.LEVEL_TENANT, 709, False, True, m.CAUSE_DEBIT) == 0x2C54
    assert m.eligibility_word(m.LEVEL_CLASS, 11, True, True, m.CAUSE_CONFIG) == 0x80BF
    assert m.eligibility_word(m.LEVEL_GROUP, 127, True, False, m.CAUSE_RATE) == 0x47FA

    before = m.Bucket(min_tokens=10, max_tokens=5000, min_ok=True, max_ok=True)
    after = m.update_bucket(before, 0, 4096, 4096, 2048, length=1)
    assert m.eligibility_change(before, after, m.LEVEL_TENANT, 709, m.CAUSE_DEBIT) == 0x2C54
    assert m.eligibility_change(before, before, m.LEVEL_TENANT, 709, m.CAUSE_DEBIT) is None
    flipped = replace(before, min_ok=True, max_ok=False)
    assert m.eligibility_change(before, flipped, m.LEVEL_GROUP, 1, m.CAUSE_REFILL) == 0x4019


def check_initial_bucket(m):
    bucket = m.initial_bucket(131073, 3000, 4000)
    assert bucket == m.Bucket(min_tokens=48000, max_tokens=64000, min_rate=0, max_rate=0,
                              stamp=1, byte_count=0, min_ok=True, max_ok=True)


def check_class_node_cycle(m):
    bucket = m.Bucket(min_tokens=0, max_tokens=0, min_rate=3 * 64 + 50, max_rate=63)
    after = m.class_node_cycle(bucket, True, 4096, 4096, 2048)
    assert (after.min_tokens, after.max_tokens) == (3, 0)
    idle = m.class_node_cycle(bucket, False, 4096, 4096, 2048)
    assert (idle.min_tokens, idle.max_tokens) == (0, 0)
    debited = m.class_node_cycle(bucket, True, 4096, 4096, 2048, length=1)
    assert (debited.min_tokens, debited.max_tokens) == (3 - 16, -16)
    assert not debited.max_ok

    # the fraction of a token is dropped in every turn
    for _ in range(64):
        bucket = m.class_node_cycle(bucket, True, 4096, 4096, 2048)
    assert (bucket.min_tokens, bucket.max_tokens) == (3 * 64, 0)


# estimators

def check_ewma_rounding(m):
    assert m.ewma_step(10, 7, 2) == 9
    assert m.ewma_step(10, 14, 2) == 11
    assert m.ewma_step(0, 3, 2) == 0
    assert m.ewma_step(5, 4, 3) == 4
    assert m.ewma_step(100, 0, 0) == 0
    assert m.ewma_step(0, 32767, 7) == 255


def check_missed_division(m):
    assert m.measured_rate(1000, 0, 0) == 1000
    assert m.measured_rate(1000, 0, 2) == 333
    assert m.measured_rate(7, 0, 3) == 1
    assert m.measured_rate(10, 131062, 0) == 20
    assert m.measured_rate(40000, 0, 0) == 32767
    assert m.measured_rate(40000, 0, 1) == 20000


def check_estimator_update(m):
    start = m.Estimator(last_count=500, cfg_min=10, cfg_max=20, ewma=100, missed=1)

    idle = m.update_tenant_estimator(replace(start, missed=0), False, 2500, 2)
    assert idle.estimator == replace(start, missed=0, ewma=75)
    assert (idle.dirty, idle.measured) == (False, 0)

    captured = m.update_tenant_estimator(start, True, 2500, 2)
    assert captured.estimator == replace(start, last_count=2500, ewma=325, missed=0)
    assert (captured.dirty, captured.measured) == (False, 1000)

    late = m.update_tenant_estimator(start, True, None, 2)
    assert late.estimator == replace(start, missed=2)
    assert (late.dirty, late.measured) == (True, 100)

    saturated = m.update_tenant_estimator(replace(start, missed=3), True, None, 2)
    assert saturated.estimator.missed == 3


def check_parent_ewma(m):
    assert m.update_parent_ewma(0, [1000, 2000, 3000], 0) == 6000
    assert m.update_parent_ewma(0, [20000, 20000], 2) == 8191
    assert m.update_parent_ewma(400, [0] * 8, 1) == 200


# water-filling

def children(m, entries):
    return [m.Child(e.cfg_min, e.cfg_max, 0, e.backlogged) for e in entries]


def check_waterfill_passes(m):
    fill = m.waterfill(children(m, make_vectors.PASSES_1_TO_4))
    assert fill.alloc == [100, 210, 227, 231, 231, 0, 0, 0]
    assert fill.bind_pass == [1, 2, 3, 4, 0, 0, 0, 0]
    assert (fill.pool, fill.passes, fill.stop) == (1, 4, "pass_limit")


def check_waterfill_idle_ewma(m):
    fill = m.waterfill([m.Child(1000, 2000, 300, False), m.Child(500, 400, 900, False),
                        m.Child(100, 5000, 0, True)])
    assert fill.alloc == [300, 400, 800]
    assert (fill.pool, fill.stop) == (0, "pool_empty")


def check_waterfill_guarantee(m):
    fill = m.waterfill([m.Child(5000, 3000, 0, True), m.Child(4000, 1000, 0, False),
                        m.Child(0, 500, 0, True)])
    assert fill.alloc == [3000, 0, 500]
    assert fill.bind_pass == [0, 0, 1]
    assert (fill.pool, fill.passes, fill.stop) == (500, 1, "no_open")


def check_waterfill_share_rounding(m):
    fill = m.waterfill(children(m, make_vectors.SHARE_ZERO))
    assert fill.alloc == [100, 100, 100, 100, 300, 0, 0, 0]
    assert (fill.pool, fill.passes, fill.stop) == (3, 0, "share_zero")

    fill = m.waterfill(children(m, make_vectors.SEVEN_WAYS))
    assert fill.alloc == [152, 162, 172, 182, 0, 192, 202, 212]
    assert (fill.pool, fill.passes, fill.stop) == (6, 1, "share_zero")


def check_waterfill_stops(m):
    fill = m.waterfill(children(m, make_vectors.POOL_EXACT))
    assert fill.alloc == [0, 200, 200, 200, 200, 0, 0, 0]
    assert (fill.pool, fill.passes, fill.stop) == (0, 1, "pool_empty")

    fill = m.waterfill(children(m, make_vectors.ALL_BACKLOGGED))
    assert fill.alloc == [32767, 500, 500, 0, 0, 3, 0, 1234]
    assert (fill.pool, fill.passes, fill.stop) == (0, 0, "pool_empty")

    fill = m.waterfill(children(m, make_vectors.ZERO_LIMITS))
    assert fill.alloc == [0] * 8
    assert (fill.pool, fill.passes, fill.stop) == (0, 0, "no_open")

    fill = m.waterfill(children(m, make_vectors.FULL_SCALE_PAIR))
    assert fill.alloc == [32767, 0, 0, 0, 0, 0, 0, 32767]
    assert (fill.pool, fill.passes, fill.stop) == (6 * 32767 - 2 * 32767, 1, "no_open")


def check_backlog_flags(m):
    assert [m.is_backlogged(state) for state in range(4)] == [False, True, False, False]
    states = [0] * m.TENANTS
    states[709] = 1
    states[3] = 3
    states[17] = 2
    groups = m.group_backlog(states)
    assert [g for g, flag in enumerate(groups) if flag] == [88]
    assert [n for n, flag in enumerate(m.class_backlog(groups)) if flag] == [11]


def check_fill_rates(m):
    assert m.fill_rates(231, 1000) == (7392, 32000)
    assert m.fill_rates(32767, 32767) == (2**20 - 32, 2**20 - 32)
    assert m.config_rates(5000, 3000) == (160000, 96000)


def check_rebalance_levels(m):
    tenants = [m.Limits(0, 0) for _ in range(m.TENANTS)]
    groups = [m.Limits(0, 0) for _ in range(m.GROUPS)]
    class_nodes = [m.Limits(0, 0) for _ in range(m.CLASSES)]
    states = [0] * m.TENANTS
    tenants[704] = m.Limits(600, 600)
    tenants[705] = m.Limits(0, 1000)
    tenants[709] = m.Limits(0, 1000)
    states[705] = 3
    states[709] = 1
    groups[88] = m.Limits(0, 300)
    groups[90] = m.Limits(250, 250)
    class_nodes[11] = m.Limits(0, 400)
    class_nodes[9] = m.Limits(100, 100)

    result = m.rebalance(tenants, groups, class_nodes, states)
    tenant_alloc = result.tenant_alloc()
    assert tenant_alloc[709] == 600
    assert sum(tenant_alloc) == 600
    group_alloc = result.group_alloc()
    assert group_alloc[88] == 250
    assert sum(group_alloc) == 250
    class_alloc = result.class_alloc()
    assert class_alloc[11] == 100
    assert sum(class_alloc) == 100


# group rewrites

def check_pending_merge_race(m):
    rewrites = m.GroupRewrites()
    rewrites.write(100, 7, (10, 20))
    rewrites.take(110, rewrites.read(101, 7))
    assert not rewrites.pending[7] and rewrites.loaded[7] == (10, 20)

    # a merge read decided the cycle before the write returns the old limits
    merge = rewrites.read(199, 7)
    rewrites.write(200, 7, (30, 40))
    rewrites.merge(201, merge)
    assert merge.rates == (10, 20)
    assert rewrites.pending[7] and rewrites.loaded[7] == (10, 20)
    assert not rewrites.holds_latest(7)

    # the next merge reads the new limits and clears the bit
    rewrites.merge(203, rewrites.read(201, 7))
    assert not rewrites.pending[7] and rewrites.holds_latest(7)
    assert rewrites.cleared[7] == 203


def check_pending_staged_race(m):
    rewrites = m.GroupRewrites()
    rewrites.write(10, 3, (1, 2))

    # staged three cycles before the write and taken in its cycle, either order
    for rates, first_take in (((5, 6), True), ((7, 8), False)):
        staged = rewrites.read(rewrites.last_cycle + 1, 3)
        write_cycle = staged.cycle + 3
        if first_take:
            rewrites.take(write_cycle, staged)
            rewrites.write(write_cycle, 3, rates)
        else:
            rewrites.write(write_cycle, 3, rates)
            rewrites.take(write_cycle, staged)
        assert rewrites.pending[3] and not rewrites.holds_latest(3)
    again = rewrites.read(rewrites.last_cycle + 1, 3)
    rewrites.take(again.cycle + 40, again)
    assert not rewrites.pending[3] and rewrites.loaded[3] == (7, 8)

    # no read is decided in a write's cycle
    with pytest.raises(ValueError):
        rewrites.read(rewrites.writes[3][-1][0], 3)


def check_pending_held_race(m):
    rewrites = m.GroupRewrites()
    rewrites.write(10, 5, (1, 2))

    # taken before the next write, still held when a later dequeue merges the new limits
    held = rewrites.read(20, 5)
    rewrites.hold(30, held)
    assert not rewrites.pending[5]
    rewrites.write(40, 5, (3, 4))
    rewrites.merge(52, rewrites.read(50, 5))
    assert rewrites.loaded[5] == (3, 4) and rewrites.pending[5]
    rewrites.release(60, 5)
    assert rewrites.loaded[5] == (1, 2) and rewrites.pending[5]

    # the next merge finds the holding register empty
    rewrites.merge(72, rewrites.read(70, 5))
    assert not rewrites.pending[5] and rewrites.holds_latest(5)


def check_refresh_load_bound(m):
    assert m.REFRESH_SLOTS * 256 == m.REFRESH_ROUND
    # a stolen slot every 128 cycles, every other one taken by configuration at worst
    for slot in (128, 256):
        bound = m.REFRESH_SLOTS * slot + m.AHEAD_READ_CYCLES
        first = 1000
        for group in range(0, m.GROUPS, 9):
            refresh = first + group * slot
            for written in (first - slot // 2, refresh - m.AHEAD_READ_CYCLES, refresh - 1, refresh + 1):
                offered = m.refresh_loads({group: written}, first, slot)
                assert group in offered
                assert offered[group] - written < bound
                assert (offered[group] - refresh) % (m.REFRESH_SLOTS * slot) == 0

    # a write too close to its group's refresh waits for the next round
    offered = m.refresh_loads({9: 1000 + 9 * 128 - 4}, 1000, 128)
    assert offered[9] == 1000 + 9 * 128 + m.REFRESH_SLOTS * 128

    # every group written at once is offered within one round
    offered = m.refresh_loads({group: 0 for group in range(m.GROUPS)}, 64, 256, first_entry=40)
    assert len(offered) == m.GROUPS
    assert max(offered.values()) < m.REFRESH_ROUND + 64


def check_refresh_needs_read_time(m):
    # refreshes closer than the read ahead never carry the rewrite
    assert m.refresh_loads({0: 0}, 10, m.AHEAD_READ_CYCLES - 1, cycles=2000) == {}
    assert m.refresh_loads({0: 0}, 10, m.AHEAD_READ_CYCLES, cycles=2000) == {0: 10}


def first_refresh_after(written, entry, first, slot, first_entry=0):
    refresh = first + ((entry - first_entry) % 128) * slot
    while refresh <= written:
        refresh += 128 * slot
    return refresh


def check_tenant_refresh_offers(m):
    # writes of every other tenant 53 cycles apart run ahead of a refresh every 256 cycles
    writes = [(2000 + 53 * i, 1 + 2 * i) for i in range(64)]
    offered = m.tenant_refresh_offers(writes, 1000, 256, 32)
    assert len(offered) == 64
    for written, entry in writes:
        assert offered[entry] == first_refresh_after(written, entry, 1000, 256)
        assert offered[entry] - written < m.REFRESH_ROUND

    # the derived rewrite of the refresh entry stays staged through a later write of another tenant
    offered = m.tenant_refresh_offers([(900, 1), (1100, 5)], 1000, 256, 32)
    assert offered == {1: 1256, 5: 1000 + 5 * 256}

    # a write of the refresh entry itself needs no derivation time
    offered = m.tenant_refresh_offers([(1250, 1), (1252, 9)], 1000, 256, 32)
    assert offered[1] == 1256 and offered[9] == 1000 + 9 * 256

    # a write that takes the slot before the derivation ends is evicted by it and waits for its own refresh
    offered = m.tenant_refresh_offers([(900, 1), (1020, 9)], 1000, 256, 32)
    assert offered == {1: 1256, 9: 1000 + 9 * 256}


def check_tenant_refresh_needs_derivation(m):
    # refreshes closer than the derivation carry only the staged write of their own entry
    assert m.tenant_refresh_offers([(0, 3), (1, 50)], 10, 31, 32, cycles=4000) == {50: 10 + 50 * 31}
    assert m.tenant_refresh_offers([(0, 3), (1, 50)], 10, 32, 32, cycles=4000) == {3: 10 + 3 * 32, 50: 10 + 50 * 32}
    assert m.tenant_refresh_offers([(0, 3)], 10, 31, 32, cycles=4000) == {3: 10 + 3 * 31}


CHECKS = [
    check_tree_mapping,
    check_tree_fields,
    check_tree_errors_saturate,
    check_refill,
    check_elapsed_wraps,
    check_debit_example,
    check_saturation_edges,
    check_hysteresis,
    check_bucket_layout,
    check_estimator_layout,
    check_dequeue_update,
    check_rewrite_refills_at_old_rates,
    check_elapsed_limit,
    check_depth_below_frame,
    check_eligibility_word,
    check_initial_bucket,
    check_class_node_cycle,
    check_ewma_rounding,
    check_missed_division,
    check_estimator_update,
    check_parent_ewma,
    check_waterfill_passes,
    check_waterfill_idle_ewma,
    check_waterfill_guarantee,
    check_waterfill_share_rounding,
    check_waterfill_stops,
    check_backlog_flags,
    check_fill_rates,
    check_rebalance_levels,
    check_pending_merge_race,
    check_pending_staged_race,
    check_pending_held_race,
    check_refresh_load_bound,
    check_refresh_needs_read_time,
    check_tenant_refresh_offers,
    check_tenant_refresh_needs_derivation,
]

# each mutant is one text replacement in the model source
MUTANTS = [
    (check_tree_mapping,
     "def class_node_of(tenant: int) -> int:\n    return tenant >> 6",
     "def class_node_of(tenant: int) -> int:\n    return tenant >> 7"),
    (check_tree_fields,
     "            and port == port_of(tenant))",
     "            and True)"),
    (check_tree_fields,
     "return (tenant, group_of(tenant), class_node_of(tenant), tree_errors)",
     "return (tenant, group, class_node_of(tenant), tree_errors)"),
    (check_tree_errors_saturate,
     "min(count + 1, TREE_ERRORS_MAX)",
     "(count + 1) & TREE_ERRORS_MAX"),
    (check_refill,
     "return (elapsed >> drop) << drop",
     "return elapsed"),
    (check_refill,
     "min((rate * coarse_elapsed(elapsed)) >> 10, REFILL_MAX)",
     "(rate * elapsed) >> 10"),
    (check_refill,
     "return (elapsed >> drop) << drop",
     "return elapsed"),
    (check_refill,
     "min((rate * coarse_elapsed(elapsed)) >> 10, REFILL_MAX)",
     "min((rate * elapsed + 512) >> 10, REFILL_MAX)"),
    (check_elapsed_wraps,
     "(cycle - stamp) % (1 << STAMP_W)",
     "abs(cycle - stamp)"),
    (check_debit_example,
     "max(min(tokens + (refilled - charge), cap - charge), TOKEN_FLOOR)",
     "max(min(tokens + refilled - charge, cap), TOKEN_FLOOR)"),
    (check_debit_example,
     "# refill at the rates in force, then debit\n    charge = 0 if length is None else length * 16",
     "# refill at the rates in force, then debit\n    charge = 0 if length is None else length"),
    (check_saturation_edges,
     "max(min(tokens + (refilled - charge), cap - charge), TOKEN_FLOOR)",
     "min(tokens + (refilled - charge), cap - charge)"),
    (check_saturation_edges,
     "TOKEN_FLOOR = -(1 << (TOKEN_W - 1))",
     "TOKEN_FLOOR = -(1 << TOKEN_W)"),
    (check_hysteresis,
     "return tokens >= max_frame * 16",
     "return tokens > max_frame * 16"),
    (check_hysteresis,
     "    if ok:\n        return tokens >= 0\n",
     "    if True:\n        return tokens >= 0\n"),
    (check_bucket_layout,
     '    ("min_rate", RATE_W),\n    ("max_rate", RATE_W),',
     '    ("max_rate", RATE_W),\n    ("min_rate", RATE_W),'),
    (check_estimator_layout,
     '    ("cfg_min", EST_RATE_W),\n    ("cfg_max", EST_RATE_W),',
     '    ("cfg_max", EST_RATE_W),\n    ("cfg_min", EST_RATE_W),'),
    (check_dequeue_update,
     "return (length + 8) >> 4",
     "return length >> 4"),
    (check_dequeue_update,
     "stamp=cycle % (1 << STAMP_W), byte_count=byte_count",
     "stamp=bucket.stamp, byte_count=byte_count"),
    (check_rewrite_refills_at_old_rates,
     "    elapsed = elapsed_cycles(cycle, bucket.stamp)\n",
     "    if rates is not None:\n"
     "        bucket = replace(bucket, min_rate=rates[0], max_rate=rates[1])\n"
     "    elapsed = elapsed_cycles(cycle, bucket.stamp)\n"),
    (check_rewrite_refills_at_old_rates,
     "    if read_only:\n        return bucket\n",
     ""),
    (check_elapsed_limit,
     "ELAPSED_LIMIT = 1 << 16",
     "ELAPSED_LIMIT = 1 << 17"),
    (check_depth_below_frame,
     "if min(min_depth, max_depth) < max_frame:",
     "if min_depth < max_frame:"),
    (check_depth_below_frame,
     "    check_depths(min_depth, max_depth, max_frame)\n\n    # a class node",
     "\n    # a class node"),
    (check_eligibility_word,
     "(int(min_ok) << 3) | (int(max_ok) << 2)",
     "(int(max_ok) << 3) | (int(min_ok) << 2)"),
    (check_eligibility_word,
     "if before.state() == after.state():",
     "if before.min_ok == after.min_ok:"),
    (check_initial_bucket,
     "stamp=cycle % (1 << STAMP_W))",
     "stamp=0)"),
    (check_initial_bucket,
     "return depth * 16",
     "return depth * 8"),
    (check_class_node_cycle,
     "min_refill = bucket.min_rate >> 6 if turn else 0",
     "min_refill = bucket.min_rate >> 6"),
    (check_ewma_rounding,
     "return ewma + ((measured - ewma) >> shift)",
     "return ewma + int((measured - ewma) / (1 << shift))"),
    (check_missed_division,
     "min(delta // (missed + 1), EST_RATE_MAX)",
     "min(delta // max(missed, 1), EST_RATE_MAX)"),
    (check_missed_division,
     "delta = (count - last_count) % (1 << COUNT_W)",
     "delta = abs(count - last_count)"),
    (check_missed_division,
     "min(delta // (missed + 1), EST_RATE_MAX)",
     "delta // (missed + 1)"),
    (check_estimator_update,
     "missed = min(estimator.missed + 1, MISSED_MAX)",
     "missed = (estimator.missed + 1) & 3"),
    (check_estimator_update,
     "return TenantUpdate(replace(estimator, missed=missed), True, estimator.ewma)",
     "return TenantUpdate(replace(estimator, missed=missed), True, 0)"),
    (check_estimator_update,
     "ewma=ewma_step(estimator.ewma, 0, shift)",
     "ewma=estimator.ewma"),
    (check_parent_ewma,
     "min(sum(child_measured), EST_RATE_MAX)",
     "sum(child_measured)"),
    (check_waterfill_passes,
     "PASSES = 4",
     "PASSES = 5"),
    (check_waterfill_idle_ewma,
     "alloc = [g if child.backlogged else min(child.ewma, g)",
     "alloc = [g if child.backlogged else g"),
    (check_waterfill_guarantee,
     "guarantee = [min(child.cfg_min, child.cfg_max) for child in children]",
     "guarantee = [child.cfg_min for child in children]"),
    (check_waterfill_share_rounding,
     "share = pool // count",
     "share = -(-pool // count)"),
    (check_waterfill_stops,
     '        if pool == 0:\n            stop = "pool_empty"\n            break\n',
     ""),
    (check_waterfill_stops,
     "is_open = [child.backlogged and a < m",
     "is_open = [a < m"),
    (check_backlog_flags,
     "return state == 1",
     "return bool(state & 1)"),
    (check_backlog_flags,
     "return [any(is_backlogged(states[t])",
     "return [all(is_backlogged(states[t])"),
    (check_fill_rates,
     "return (alloc << 5, cfg_max << 5)",
     "return (alloc << 4, cfg_max << 5)"),
    (check_fill_rates,
     "return (cfg_min << 5, cfg_max << 5)",
     "return (min(cfg_min, cfg_max) << 5, cfg_max << 5)"),
    (check_rebalance_levels,
     "class_flags = class_backlog(group_flags)",
     "class_flags = class_backlog(states)"),
    (check_pending_merge_race,
     "if rewrite.write == len(self.writes[group]) - 1:",
     "if True:"),
    (check_pending_merge_race,
     "if written < cycle]",
     "if written < cycle - 1]"),
    (check_pending_staged_race,
     "if rewrite.write == len(self.writes[group]) - 1:",
     "if rewrite.write >= len(self.writes[group]) - 2:"),
    (check_pending_held_race,
     "if waiting is not None and waiting.write != len(self.writes[rewrite.group]) - 1:",
     "if False:"),
    (check_refresh_load_bound,
     "if written is not None and refresh - max(written, previous) >= AHEAD_READ_CYCLES:",
     "if written is not None and previous < written:"),
    (check_refresh_load_bound,
     "REFRESH_ROUND = 32768",
     "REFRESH_ROUND = 16384"),
    (check_refresh_needs_read_time,
     "if written is not None and refresh - max(written, previous) >= AHEAD_READ_CYCLES:",
     "if written is not None and refresh - written >= AHEAD_READ_CYCLES:"),
    (check_tenant_refresh_offers,
     "if not (staged == entry and tenant != entry):",
     "if True:"),
    (check_tenant_refresh_needs_derivation,
     "        previous = refresh\n        entry = (entry + 1) % REFRESH_SLOTS\n        asked = False\n",
     "        previous = refresh\n        entry = (entry + 1) % REFRESH_SLOTS\n        asked = False\n        staged = None\n"),
    (check_tenant_refresh_needs_derivation,
     "if refresh - max(previous, pending[entry]) >= derive_cycles:",
     "if refresh - pending[entry] >= derive_cycles:"),
]


def mutant(old, new):
    source = (MODEL_DIR / "rrb_model.py").read_text()
    assert source.count(old) == 1, f"mutant text not found once: {old!r}"
    name = "rrb_model_mutant"
    module = types.ModuleType(name)
    sys.modules[name] = module
    try:
        exec(compile(source.replace(old, new), name, "exec"), module.__dict__)
    finally:
        del sys.modules[name]
    return module


@pytest.mark.parametrize("check", CHECKS, ids=lambda check: check.__name__)
def test_model(check):
    check(rrb_model)


@pytest.mark.parametrize("check, old, new", MUTANTS,
                         ids=[f"{c.__name__}-{i}" for i, (c, _, _) in enumerate(MUTANTS)])
def test_check_fails_on_mutant(check, old, new):
    with pytest.raises(AssertionError):
        check(mutant(old, new))


def test_every_check_has_a_mutant():
    assert {check for check, _, _ in MUTANTS} == set(CHECKS)


# vectors

def check_vectors_current(directory):
    assert make_vectors.stale_files(directory) == []


def read_mem(path, width):
    lines = path.read_text().splitlines()
    assert lines[0] == make_vectors.HEADER
    values = []
    for line in lines[1:]:
        assert len(line) == 12 and all(c in "0123456789abcdef" for c in line), line
        value = int(line, 16)
        assert value < 1 << width
        values.append(value)
    return values


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# recomputed from the files alone, so that the files and not the plan are checked
def check_vectors_consistent(directory):
    tenant = read_mem(directory / make_vectors.TENANT_FILE, 47)
    group = read_mem(directory / make_vectors.GROUP_FILE, 45)
    class_node = read_mem(directory / make_vectors.CLASS_FILE, 45)
    assert (len(tenant), len(group), len(class_node)) == (1024, 128, 16)

    states = [field(v, 15, 2) for v in tenant]
    group_flags = rrb_model.group_backlog(states)
    class_flags = rrb_model.class_backlog(group_flags)
    levels = [
        (tenant, 32, 17, [rrb_model.is_backlogged(s) for s in states]),
        (group, 30, 15, group_flags),
        (class_node, 30, 15, class_flags),
    ]
    for values, min_low, max_low, flags in levels:
        for first in range(0, len(values), 8):
            siblings = [rrb_model.Child(field(v, min_low, 15), field(v, max_low, 15), 0,
                                        flags[first + i])
                        for i, v in enumerate(values[first:first + 8])]
            expected = [field(v, 0, 15) for v in values[first:first + 8]]
            assert rrb_model.waterfill(siblings).alloc == expected, f"siblings at {first}"


def check_vector_branches():
    gaps = make_vectors.coverage_gaps(make_vectors.plan())
    assert gaps == {"tenant": [], "group": [], "class": []}


def test_vectors_current():
    check_vectors_current(VECTOR_DIR)


def test_vectors_consistent():
    check_vectors_consistent(VECTOR_DIR)


def test_vector_branches():
    check_vector_branches()


def corrupt_copy(tmp_path, name, line_number, new_line):
    for source in VECTOR_DIR.glob("*.mem"):
        shutil.copy(source, tmp_path / source.name)
    path = tmp_path / name
    lines = path.read_text().splitlines()
    lines[line_number] = new_line
    path.write_text("\n".join(lines) + "\n")
    return tmp_path


def test_vectors_current_fails_on_edit(tmp_path):
    directory = corrupt_copy(tmp_path, make_vectors.GROUP_FILE, 5, "000000000000")
    with pytest.raises(AssertionError):
        check_vectors_current(directory)


def test_vectors_consistent_fails_on_wrong_alloc(tmp_path):
    lines = (VECTOR_DIR / make_vectors.TENANT_FILE).read_text().splitlines()
    wrong = f"{int(lines[1], 16) ^ 1:012x}"
    directory = corrupt_copy(tmp_path, make_vectors.TENANT_FILE, 1, wrong)
    with pytest.raises(AssertionError):
        check_vectors_consistent(directory)


def test_vectors_consistent_fails_on_wrong_state(tmp_path):
    lines = (VECTOR_DIR / make_vectors.TENANT_FILE).read_text().splitlines()
    wrong = f"{int(lines[1], 16) ^ (3 << 15):012x}"
    directory = corrupt_copy(tmp_path, make_vectors.TENANT_FILE, 1, wrong)
    with pytest.raises(AssertionError):
        check_vectors_consistent(directory)


def test_vector_branches_fail_without_directed_sets(monkeypatch):
    monkeypatch.setattr(make_vectors, "DIRECTED", [])
    monkeypatch.setattr(make_vectors, "SEARCHED", ())
    with pytest.raises(AssertionError):
        check_vector_branches()
