import math
import random

PERIOD_NS = {"clk_core": 0.941, "clk_ahb": 2.0, "clk_rx": 2.482}
ASSERT_EDGES = 4
CROSSING_EDGES = 4
METASTABLE_NS = 0.03

# (domain that takes the reset first, domain that waits for its status, how the
# waiting domain takes the reset itself)
CROSSINGS = {
    "rst_core_n": [("clk_rx", "clk_core", "async"), ("clk_core", "clk_ahb", "async")],
    "rst_phy_n": [("clk_rx", "clk_core", "async")],
    "rst_ahb_n": [("clk_core", "clk_ahb", "sync")],
}


def derived_ns(name):
    worst = 0.0
    for source, waiting, _ in CROSSINGS[name]:
        worst = max(worst, ASSERT_EDGES * PERIOD_NS[source] + CROSSING_EDGES * PERIOD_NS[waiting])
    return worst


def minimum_length_ns(name):
    if name == "rst_ahb_n":
        return PERIOD_NS["clk_ahb"] * math.ceil(derived_ns(name) / PERIOD_NS["clk_ahb"])
    return float(math.ceil(derived_ns(name)))


def edges(period, phase, start, stop):
    first = math.ceil((start - phase) / period)
    time = phase + first * period
    result = []
    while time <= stop:
        result.append(time)
        time += period
    return result


def sample(value_before, value_after, changed_at, edge, rng):
    if changed_at is not None and edge - METASTABLE_NS < changed_at <= edge:
        return rng.choice((value_before, value_after))
    return value_after if changed_at is not None and changed_at <= edge else value_before


def reset_sync(clock_edges, assert_at, release_at, rng):
    # per edge: True if the synchronous-reset registers behind it are reset there
    async_stage1 = async_stage2 = hold_stage1 = hold_stage2 = 1
    previous, changed_at = 1, None
    asserted = False
    applied = []
    for edge in clock_edges:
        if not asserted and edge >= assert_at:
            asserted = True
            if async_stage2:
                previous, changed_at = async_stage2, assert_at
            async_stage1 = async_stage2 = 0
        applied.append(hold_stage2 == 0)

        next_hold1 = sample(previous, async_stage2, changed_at, edge, rng)
        next_hold2 = hold_stage1
        if asserted and edge < release_at:
            next_async1 = next_async2 = 0
        else:
            next_async1 = sample(0, 1, release_at, edge, rng) if asserted else 1
            next_async2 = async_stage1
        if next_async2 != async_stage2:
            previous, changed_at = async_stage2, edge
        async_stage1, async_stage2 = next_async1, next_async2
        hold_stage1, hold_stage2 = next_hold1, next_hold2
    return applied


def direct(clock_edges, assert_at, release_at):
    return [assert_at <= edge < release_at for edge in clock_edges]


def cross(source_edges, source_applied, waiting_edges, rng):
    changes = []
    status = False
    for edge, applied in zip(source_edges, source_applied):
        if applied != status:
            changes.append((edge, applied))
            status = applied

    first_stage = second_stage = False
    result = []
    index = 0
    current = False
    for edge in waiting_edges:
        result.append(second_stage)
        changed_at = None
        while index < len(changes) and changes[index][0] <= edge:
            changed_at, current = changes[index]
            index += 1
        previous = (not current) if changed_at is not None else current
        next_first = sample(previous, current, changed_at, edge, rng)
        first_stage, second_stage = next_first, first_stage
    return result


def worst_read_side_gap(name, length_ns, trials=200, seed=1):
    rng = random.Random(seed)
    worst = 0
    for _ in range(trials):
        phases = {clock: rng.uniform(0, period) for clock, period in PERIOD_NS.items()}
        assert_at = 20.0 + rng.uniform(0, 5)
        if name == "rst_ahb_n":
            assert_at = phases["clk_ahb"] + 10 * PERIOD_NS["clk_ahb"] + 0.05
        release_at = assert_at + length_ns
        stop = release_at + 40.0

        for source, waiting, own in CROSSINGS[name]:
            source_edges = edges(PERIOD_NS[source], phases[source], 0.0, stop)
            waiting_edges = edges(PERIOD_NS[waiting], phases[waiting], 0.0, stop)
            source_applied = reset_sync(source_edges, assert_at, release_at, rng)
            if own == "async":
                own_applied = reset_sync(waiting_edges, assert_at, release_at, rng)
            else:
                own_applied = direct(waiting_edges, assert_at, release_at)
            status = cross(source_edges, source_applied, waiting_edges, rng)

            combined = [a or b for a, b in zip(own_applied, status)]
            if not any(source_applied) or not any(combined):
                worst = max(worst, len(waiting_edges))
                continue
            first = combined.index(True)
            last = len(combined) - 1 - combined[::-1].index(True)
            gap = sum(1 for value in combined[first:last + 1] if not value)
            worst = max(worst, gap)
    return worst
