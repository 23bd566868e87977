from __future__ import annotations

from dataclasses import dataclass, replace
from typing import Sequence

# tree
TENANTS = 1024
GROUPS = 128
CLASSES = 16
PORTS = 2
FANOUT = 8

# number formats
TOKEN_W = 26
RATE_W = 20
STAMP_W = 17
COUNT_W = 17
EST_RATE_W = 15

TOKEN_FLOOR = -(1 << (TOKEN_W - 1))
REFILL_MAX = (1 << TOKEN_W) - 1
EST_RATE_MAX = (1 << EST_RATE_W) - 1
ELAPSED_LIMIT = 1 << 16
TREE_ERRORS_MAX = 0xFFFF
MISSED_MAX = 3
PASSES = 4

# eligibility
LEVEL_TENANT = 0
LEVEL_GROUP = 1
LEVEL_CLASS = 2
CAUSE_DEBIT = 0
CAUSE_REFILL = 1
CAUSE_RATE = 2
CAUSE_CONFIG = 3


def group_of(tenant: int) -> int:
    return tenant >> 3


def class_node_of(tenant: int) -> int:
    return tenant >> 6


def port_of(tenant: int) -> int:
    return tenant >> 9


def class_field_of(tenant: int) -> int:
    return (tenant >> 6) & 0x7


def bank_of(tenant: int) -> int:
    return tenant & 0x7


def entry_of(tenant: int) -> int:
    return tenant >> 3


def tree_fields_match(tenant: int, group: int, class_field: int, port: int) -> bool:
    return (group == group_of(tenant)
            and class_field == class_field_of(tenant)
            and port == port_of(tenant))


def count_tree_error(count: int) -> int:
    return min(count + 1, TREE_ERRORS_MAX)


# a dequeue is debited along its tenant's own path whatever its fields say
def dequeue_path(tenant: int, group: int, class_field: int, port: int,
                 tree_errors: int) -> tuple[int, int, int, int]:
    if not tree_fields_match(tenant, group, class_field, port):
        tree_errors = count_tree_error(tree_errors)
    return (tenant, group_of(tenant), class_node_of(tenant), tree_errors)


def children_of_group(group: int) -> list[int]:
    return [group * FANOUT + index for index in range(FANOUT)]


def children_of_class_node(node: int) -> list[int]:
    return [node * FANOUT + index for index in range(FANOUT)]


def children_of_port(port: int) -> list[int]:
    return [port * FANOUT + index for index in range(FANOUT)]


# buckets

def cap_of(depth: int) -> int:
    return depth * 16


def elapsed_cycles(cycle: int, stamp: int) -> int:
    return (cycle - stamp) % (1 << STAMP_W)


def coarse_elapsed(elapsed: int) -> int:
    drop = max(elapsed.bit_length() - 8, 0)
    return (elapsed >> drop) << drop


def refill(rate: int, elapsed: int) -> int:
    return min((rate * coarse_elapsed(elapsed)) >> 10, REFILL_MAX)


def settle(tokens: int, refilled: int, charge: int, cap: int) -> int:
    return max(min(tokens + (refilled - charge), cap - charge), TOKEN_FLOOR)


def next_ok(ok: bool, tokens: int, max_frame: int) -> bool:
    if ok:
        return tokens >= 0
    return tokens >= max_frame * 16


def byte_count_increment(length: int) -> int:
    return (length + 8) >> 4


def to_signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Bucket:
    min_tokens: int = 0
    max_tokens: int = 0
    min_rate: int = 0
    max_rate: int = 0
    stamp: int = 0
    byte_count: int = 0
    min_ok: bool = True
    max_ok: bool = True

    def state(self) -> tuple[bool, bool]:
        return (self.min_ok, self.max_ok)


BUCKET_FIELDS = (
    ("min_tokens", TOKEN_W),
    ("max_tokens", TOKEN_W),
    ("min_rate", RATE_W),
    ("max_rate", RATE_W),
    ("stamp", STAMP_W),
    ("byte_count", COUNT_W),
    ("min_ok", 1),
    ("max_ok", 1),
)


def pack_bucket(bucket: Bucket) -> int:
    word = 0
    offset = 0
    for name, width in BUCKET_FIELDS:
        word |= (int(getattr(bucket, name)) & ((1 << width) - 1)) << offset
        offset += width
    return word


def unpack_bucket(word: int) -> Bucket:
    values = {}
    offset = 0
    for name, width in BUCKET_FIELDS:
        field = (word >> offset) & ((1 << width) - 1)
        offset += width
        if name.endswith("_tokens"):
            field = to_signed(field, width)
        elif name.endswith("_ok"):
            field = bool(field)
        values[name] = field
    return Bucket(**values)


def initial_bucket(cycle: int, min_depth: int, max_depth: int) -> Bucket:
    return Bucket(min_tokens=cap_of(min_depth), max_tokens=cap_of(max_depth),
                  stamp=cycle % (1 << STAMP_W))


class ElapsedTooLong(Exception):
    pass


class DepthBelowFrame(Exception):
    pass


# a bucket shallower than a frame would never become ok again
def check_depths(min_depth: int, max_depth: int, max_frame: int) -> None:
    if min(min_depth, max_depth) < max_frame:
        raise DepthBelowFrame(f"depths {min_depth}, {max_depth} below MAX_FRAME {max_frame}")


def update_bucket(bucket: Bucket, cycle: int, min_depth: int, max_depth: int,
                  max_frame: int, length: int | None = None,
                  rates: tuple[int, int] | None = None,
                  counts_bytes: bool = True) -> Bucket:
    check_depths(min_depth, max_depth, max_frame)
    elapsed = elapsed_cycles(cycle, bucket.stamp)
    if elapsed >= ELAPSED_LIMIT:
        raise ElapsedTooLong(f"elapsed {elapsed} at cycle {cycle}")

    # refill at the rates in force, then debit
    charge = 0 if length is None else length * 16
    min_tokens = settle(bucket.min_tokens, refill(bucket.min_rate, elapsed),
                        charge, cap_of(min_depth))
    max_tokens = settle(bucket.max_tokens, refill(bucket.max_rate, elapsed),
                        charge, cap_of(max_depth))

    byte_count = bucket.byte_count
    if length is not None and counts_bytes:
        byte_count = (byte_count + byte_count_increment(length)) % (1 << COUNT_W)

    min_rate, max_rate = (bucket.min_rate, bucket.max_rate) if rates is None else rates
    return Bucket(min_tokens=min_tokens, max_tokens=max_tokens,
                  min_rate=min_rate, max_rate=max_rate,
                  stamp=cycle % (1 << STAMP_W), byte_count=byte_count,
                  min_ok=next_ok(bucket.min_ok, min_tokens, max_frame),
                  max_ok=next_ok(bucket.max_ok, max_tokens, max_frame))


def maintain_bucket(bucket: Bucket, cycle: int, min_depth: int, max_depth: int,
                    max_frame: int, rates: tuple[int, int] | None = None,
                    read_only: bool = False, counts_bytes: bool = True) -> Bucket:
    if read_only:
        return bucket
    return update_bucket(bucket, cycle, min_depth, max_depth, max_frame,
                         rates=rates, counts_bytes=counts_bytes)


# one cycle of a class node, with an optional dequeue in that cycle
def class_node_cycle(bucket: Bucket, turn: bool, min_depth: int, max_depth: int,
                     max_frame: int, length: int | None = None) -> Bucket:
    check_depths(min_depth, max_depth, max_frame)

    # a class node is refilled by sixteen cycles of its rate in its own turn
    charge = 0 if length is None else length * 16
    min_refill = bucket.min_rate >> 6 if turn else 0
    max_refill = bucket.max_rate >> 6 if turn else 0
    min_tokens = settle(bucket.min_tokens, min_refill, charge, cap_of(min_depth))
    max_tokens = settle(bucket.max_tokens, max_refill, charge, cap_of(max_depth))
    return replace(bucket, min_tokens=min_tokens, max_tokens=max_tokens,
                   min_ok=next_ok(bucket.min_ok, min_tokens, max_frame),
                   max_ok=next_ok(bucket.max_ok, max_tokens, max_frame))


def eligibility_word(level: int, node: int, min_ok: bool, max_ok: bool,
                     cause: int) -> int:
    return (level << 14) | (node << 4) | (int(min_ok) << 3) | (int(max_ok) << 2) | cause


def eligibility_change(before: Bucket, after: Bucket, level: int, node: int,
                       cause: int) -> int | None:
    if before.state() == after.state():
        return None
    return eligibility_word(level, node, after.min_ok, after.max_ok, cause)


# estimators

@dataclass(frozen=True)
class Estimator:
    last_count: int = 0
    cfg_min: int = 0
    cfg_max: int = 0
    ewma: int = 0
    missed: int = 0


ESTIMATOR_FIELDS = (
    ("last_count", COUNT_W),
    ("cfg_min", EST_RATE_W),
    ("cfg_max", EST_RATE_W),
    ("ewma", EST_RATE_W),
    ("missed", 2),
)


def pack_estimator(estimator: Estimator) -> int:
    word = 0
    offset = 0
    for name, width in ESTIMATOR_FIELDS:
        word |= (getattr(estimator, name) & ((1 << width) - 1)) << offset
        offset += width
    return word


def unpack_estimator(word: int) -> Estimator:
    values = {}
    offset = 0
    for name, width in ESTIMATOR_FIELDS:
        values[name] = (word >> offset) & ((1 << width) - 1)
        offset += width
    return Estimator(**values)


def ewma_step(ewma: int, measured: int, shift: int) -> int:
    return ewma + ((measured - ewma) >> shift)


def measured_rate(count: int, last_count: int, missed: int) -> int:
    delta = (count - last_count) % (1 << COUNT_W)
    return min(delta // (missed + 1), EST_RATE_MAX)


@dataclass(frozen=True)
class TenantUpdate:
    estimator: Estimator
    dirty: bool
    measured: int


def update_tenant_estimator(estimator: Estimator, dirty: bool, count: int | None,
                            shift: int) -> TenantUpdate:
    if not dirty:
        return TenantUpdate(replace(estimator, ewma=ewma_step(estimator.ewma, 0, shift)),
                            False, 0)

    # a dirty tenant that missed its capture reports its old ewma upward
    if count is None:
        missed = min(estimator.missed + 1, MISSED_MAX)
        return TenantUpdate(replace(estimator, missed=missed), True, estimator.ewma)

    measured = measured_rate(count, estimator.last_count, estimator.missed)
    updated = replace(estimator, ewma=ewma_step(estimator.ewma, measured, shift),
                      last_count=count, missed=0)
    return TenantUpdate(updated, False, measured)


def update_parent_ewma(ewma: int, child_measured: Sequence[int], shift: int) -> int:
    return ewma_step(ewma, min(sum(child_measured), EST_RATE_MAX), shift)


# water-filling

def is_backlogged(state: int) -> bool:
    return state == 1


@dataclass(frozen=True)
class Child:
    cfg_min: int
    cfg_max: int
    ewma: int
    backlogged: bool


@dataclass
class Fill:
    alloc: list[int]
    pool: int
    passes: int
    stop: str
    bind_pass: list[int]


def waterfill(children: Sequence[Child]) -> Fill:
    guarantee = [min(child.cfg_min, child.cfg_max) for child in children]
    maximum = [child.cfg_max for child in children]
    alloc = [g if child.backlogged else min(child.ewma, g)
             for child, g in zip(children, guarantee)]
    pool = sum(g - a for g, a in zip(guarantee, alloc))
    is_open = [child.backlogged and a < m
               for child, a, m in zip(children, alloc, maximum)]
    bind_pass = [0] * len(children)

    passes = 0
    stop = "pass_limit"
    while passes < PASSES:
        count = sum(is_open)
        if count == 0:
            stop = "no_open"
            break
        if pool == 0:
            stop = "pool_empty"
            break
        share = pool // count
        if share == 0:
            stop = "share_zero"
            break

        passes += 1
        for index in range(len(children)):
            if not is_open[index]:
                continue
            give = min(share, maximum[index] - alloc[index])
            alloc[index] += give
            pool -= give
            is_open[index] = alloc[index] < maximum[index]
            if not is_open[index]:
                bind_pass[index] = passes

    return Fill(alloc=alloc, pool=pool, passes=passes, stop=stop, bind_pass=bind_pass)


def fill_rates(alloc: int, cfg_max: int) -> tuple[int, int]:
    return (alloc << 5, cfg_max << 5)


def config_rates(cfg_min: int, cfg_max: int) -> tuple[int, int]:
    return (cfg_min << 5, cfg_max << 5)


def rewrite_needed(bucket: Bucket, rates: tuple[int, int]) -> bool:
    return (bucket.min_rate, bucket.max_rate) != rates


# one rebalance of the whole tree from configured limits, EWMAs and backlog states

@dataclass
class Limits:
    cfg_min: int
    cfg_max: int
    ewma: int = 0


@dataclass
class Rebalance:
    tenant: list[Fill]
    group: list[Fill]
    class_node: list[Fill]
    group_backlogged: list[bool]
    class_backlogged: list[bool]

    def tenant_alloc(self) -> list[int]:
        return [alloc for fill in self.tenant for alloc in fill.alloc]

    def group_alloc(self) -> list[int]:
        return [alloc for fill in self.group for alloc in fill.alloc]

    def class_alloc(self) -> list[int]:
        return [alloc for fill in self.class_node for alloc in fill.alloc]


def group_backlog(states: Sequence[int]) -> list[bool]:
    return [any(is_backlogged(states[t]) for t in children_of_group(g))
            for g in range(GROUPS)]


def class_backlog(group_flags: Sequence[bool]) -> list[bool]:
    return [any(group_flags[g] for g in children_of_class_node(n))
            for n in range(CLASSES)]


def rebalance(tenants: Sequence[Limits], groups: Sequence[Limits],
              class_nodes: Sequence[Limits], states: Sequence[int]) -> Rebalance:
    group_flags = group_backlog(states)
    class_flags = class_backlog(group_flags)

    tenant_fills = [
        waterfill([Child(tenants[t].cfg_min, tenants[t].cfg_max, tenants[t].ewma,
                         is_backlogged(states[t])) for t in children_of_group(g)])
        for g in range(GROUPS)]
    group_fills = [
        waterfill([Child(groups[g].cfg_min, groups[g].cfg_max, groups[g].ewma,
                         group_flags[g]) for g in children_of_class_node(n)])
        for n in range(CLASSES)]
    class_fills = [
        waterfill([Child(class_nodes[n].cfg_min, class_nodes[n].cfg_max,
                         class_nodes[n].ewma, class_flags[n])
                   for n in children_of_port(p)])
        for p in range(PORTS)]

    return Rebalance(tenant=tenant_fills, group=group_fills, class_node=class_fills,
                     group_backlogged=group_flags, class_backlogged=class_flags)


# group rewrites: the pending bit of a group and when its new rates load

REFRESH_SLOTS = GROUPS
REFRESH_ROUND = 32768
# the read of the refresh entry's rewrite, from the refresh before it or the write
AHEAD_READ_CYCLES = 5


@dataclass(frozen=True)
class RewriteRead:
    group: int
    cycle: int
    rates: tuple[int, int]
    write: int


class GroupRewrites:
    """Limits words and pending bits of the groups, driven in cycle order.

    A write is decided in a cycle in which no read is decided. A rewrite is a
    read of the group's limits word that a later take by the port or merge
    into a dequeue loads into the bucket.
    """

    def __init__(self, groups: int = GROUPS):
        self.writes: list[list[tuple[int, tuple[int, int]]]] = [[] for _ in range(groups)]
        self.pending = [False] * groups
        self.loaded: list[tuple[int, int] | None] = [None] * groups
        self.cleared: list[int | None] = [None] * groups
        self.held: list[RewriteRead | None] = [None] * groups
        self.last_cycle = -1

    def _advance(self, cycle: int) -> None:
        if cycle < self.last_cycle:
            raise ValueError(f"cycle {cycle} comes before cycle {self.last_cycle}")
        self.last_cycle = cycle

    def write(self, cycle: int, group: int, rates: tuple[int, int]) -> None:
        self._advance(cycle)
        self.writes[group].append((cycle, rates))
        self.pending[group] = True

    # a write reaches the macro two edges after its cycle, so only reads decided later return it
    def read(self, cycle: int, group: int) -> RewriteRead:
        self._advance(cycle)
        seen = [index for index, (written, _) in enumerate(self.writes[group]) if written < cycle]
        if any(written == cycle for written, _ in self.writes[group]):
            raise ValueError(f"read of group {group} in the cycle of its write")
        if not seen:
            return RewriteRead(group, cycle, (0, 0), -1)
        return RewriteRead(group, cycle, self.writes[group][seen[-1]][1], seen[-1])

    def take(self, cycle: int, rewrite: RewriteRead) -> None:
        self._load(cycle, rewrite)

    def merge(self, cycle: int, rewrite: RewriteRead) -> None:
        waiting = self.held[rewrite.group]
        if waiting is not None and waiting.write != len(self.writes[rewrite.group]) - 1:
            self._advance(cycle)
            self.loaded[rewrite.group] = rewrite.rates
            return
        self._load(cycle, rewrite)

    # offered or taken into the port's holding register; dequeues pass it until its slot
    def hold(self, cycle: int, rewrite: RewriteRead) -> None:
        self._advance(cycle)
        self.held[rewrite.group] = rewrite
        if rewrite.write == len(self.writes[rewrite.group]) - 1:
            self.pending[rewrite.group] = False
            self.cleared[rewrite.group] = cycle

    def release(self, cycle: int, group: int) -> None:
        self._advance(cycle)
        rewrite = self.held[group]
        if rewrite is not None:
            self.loaded[group] = rewrite.rates
            self.held[group] = None

    # the bucket takes the rates it was given; the bit clears only for a read of the latest write
    def _load(self, cycle: int, rewrite: RewriteRead) -> None:
        self._advance(cycle)
        group = rewrite.group
        self.loaded[group] = rewrite.rates
        if rewrite.write == len(self.writes[group]) - 1:
            self.pending[group] = False
            self.cleared[group] = cycle

    def holds_latest(self, group: int) -> bool:
        return bool(self.writes[group]) and self.loaded[group] == self.writes[group][-1][1]


def refresh_loads(writes: dict[int, int], first_refresh: int, slot_cycles: int,
                  first_entry: int = 0, cycles: int = 4 * REFRESH_ROUND) -> dict[int, int]:
    """Cycles at which pending group rewrites are offered on a saturated group memory.

    Every slot_cycles cycles the port takes one operation, the refresh of the
    next entry. A group with a write at least AHEAD_READ_CYCLES before that
    refresh, and after its previous refresh, has its rewrite read ahead and
    offered in place of the refresh.
    """
    offered: dict[int, int] = {}
    waiting = dict(writes)
    previous = first_refresh - slot_cycles
    entry = first_entry
    for refresh in range(first_refresh, first_refresh + cycles, slot_cycles):
        written = waiting.get(entry)
        if written is not None and refresh - max(written, previous) >= AHEAD_READ_CYCLES:
            offered[entry] = refresh
            del waiting[entry]
        previous = refresh
        entry = (entry + 1) % REFRESH_SLOTS
    return offered


# tenant rewrites: the staged rewrite of a bank and the refresh that offers it

def tenant_refresh_offers(writes: Sequence[tuple[int, int]], first_refresh: int, slot_cycles: int,
                          derive_cycles: int, first_entry: int = 0,
                          cycles: int = 4 * REFRESH_ROUND) -> dict[int, int]:
    """Cycles at which the limit writes of one saturated bank are offered.

    writes holds (cycle, entry) pairs. Every slot_cycles cycles the port takes
    the refresh of the next entry, which is loaded with the staged rewrite when
    that is of its entry. A limit write stages its own rewrite unless the staged
    one is of the refresh entry and of another tenant. The rewrite of a pending
    refresh entry is derived once, derive_cycles after the later of the
    previous refresh and the write, and takes the staged slot. Either way the
    offer loads config_rates of the tenant's latest limits, since the lane's
    owed bit keeps a displaced limit write until a rewrite read after it loads.
    Neither the rebalance window nor the lane count changes any of this.
    """
    events = sorted(writes)
    offered: dict[int, int] = {}
    pending: dict[int, int] = {}
    staged: int | None = None
    entry = first_entry
    previous = first_refresh - slot_cycles
    asked = False
    index = 0
    for refresh in range(first_refresh, first_refresh + cycles, slot_cycles):
        while index < len(events) and events[index][0] < refresh:
            written, tenant = events[index]
            index += 1
            # a derivation that ends before this write has already taken the slot
            if not asked and entry in pending and max(previous, pending[entry]) + derive_cycles <= written:
                staged = entry
                asked = True
            pending.setdefault(tenant, written)
            if not (staged == entry and tenant != entry):
                staged = tenant
        if not asked and entry in pending and staged != entry:
            if refresh - max(previous, pending[entry]) >= derive_cycles:
                staged = entry
        if staged == entry and entry in pending:
            offered[entry] = refresh
            del pending[entry]
            staged = None
        previous = refresh
        entry = (entry + 1) % REFRESH_SLOTS
        asked = False
    return offered
