"""Status model of the Kootenay-CE core.

The model takes the cycles of the symbol starts and of each stream's REs at
the top's pins and gives the status word that each start and each completed
symbol leaves, by the RE cases and the status rules of the interface. It
covers a core that holds its settings throughout, with no antenna dropped,
at the RE rate of release 1.5 (half, one RE in two cycles a stream) or of the
full-rate derivative (full, one RE in every cycle).
"""

from dataclasses import dataclass, field

ANTENNAS = 4
MAX_SKEW = 24
START_LEAD = 32

# The first sequence value of a symbol reaches the partitions in time for an
# RE at the top's pins three cycles after fft_sym_start. An RE taken in the
# two cycles before that finds no value.
SEQUENCE_READY = 3

# A start closes its symbol with the flags of every event up to the cycle
# before it. The readout of release 1.2 lost those of the last five cycles,
# which a cut-off of 6 reproduces.
CLOSING_CUTOFF = 1

RATES = ("half", "full")

# hword_ready rises within this many cycles of a symbol's first RE.
COMPLETION_LIMITS = {"half": 6800, "full": 3400}

# A symbol's last pairs still pass the windows, the solver and the tracker,
# and hword_ready rose 65 cycles or more after the last RE in every extra
# run at either rate. A start up to 8 cycles after the last RE therefore
# finds the symbol unfinished.
UNFINISHED_CYCLES = 8

STATUS_SETTINGS = 0x0001
STATUS_INCOMPLETE = 0x0004
ERROR_SHIFT = 4
COUNT_SHIFT = 8


class StatusModelError(ValueError):
    pass


@dataclass
class Start:
    cycle: int
    prb_count: int


@dataclass
class StreamSymbol:
    """One stream's part of a symbol, as the spine and the partition see it."""

    counted: int = 0
    taken: int = 0
    taken_cycles: list = field(default_factory=list)
    flag_cycles: list = field(default_factory=list)


@dataclass
class Statuses:
    after_start: list
    after_symbol: dict


def stream_symbol(cycles, start, end, prb_count, rate="half"):
    """The REs of one stream between a start and the next one (end None for none)."""
    total = 12 * prb_count
    part = StreamSymbol()
    for cycle in cycles:
        if cycle <= start or (end is not None and cycle >= end):
            continue
        part.counted = min(part.counted + 1, total)

        # extra RE, then an RE above the legal rate
        if part.taken == total:
            part.flag_cycles.append(cycle)
            continue
        if rate == "half" and part.taken_cycles and part.taken_cycles[-1] == cycle - 1:
            part.flag_cycles.append(cycle)
            continue

        # sequence error
        lead = cycle - start
        if lead < SEQUENCE_READY:
            part.flag_cycles.append(cycle)
        elif lead < START_LEAD:
            raise StatusModelError(f"RE at cycle {cycle}, {lead} cycles after the start: "
                                   f"the model does not time the sequence values")
        part.taken += 1
        part.taken_cycles.append(cycle)
    return part


def check_skew(parts, total):
    """Fails where the streams drift further apart than the allowed skew."""
    events = sorted((cycle, antenna) for antenna, part in enumerate(parts) for cycle in part.taken_cycles)
    counts = [0] * len(parts)
    for index, (cycle, antenna) in enumerate(events):
        counts[antenna] += 1
        # compared once every RE of the cycle is counted
        if index + 1 < len(events) and events[index + 1][0] == cycle:
            continue
        if max(counts) < total and max(counts) - min(counts) > MAX_SKEW:
            raise StatusModelError(f"streams {max(counts) - min(counts)} REs apart at cycle {cycle}: "
                                   f"the model does not drop antennas")


def flagged(parts, cycle, cutoff):
    """Antennas whose flags reach the status of a start at the given cycle, every flag for None."""
    bits = 0
    for antenna, part in enumerate(parts):
        if any(cycle is None or flag <= cycle - cutoff for flag in part.flag_cycles):
            bits |= 1 << antenna
    return bits


def statuses(starts, streams, cutoff=CLOSING_CUTOFF, rate="half"):
    """Status after each start, and after each completed symbol once settled.

    starts is a list of Start in cycle order, and streams holds each
    antenna's RE cycles. after_symbol is keyed by the index of the start that
    opened the symbol.
    """
    if rate not in RATES:
        raise StatusModelError(f"rate {rate}, not one of {', '.join(RATES)}")
    limit = COMPLETION_LIMITS[rate]
    for before, after in zip(starts, starts[1:]):
        if after.cycle <= before.cycle:
            raise StatusModelError(f"start at cycle {after.cycle} not after the one at {before.cycle}")

    status = STATUS_SETTINGS
    count = 0
    after_start = []
    after_symbol = {}
    open_parts = None

    for index, start in enumerate(starts):
        # A start after a completed symbol keeps its status, and one that
        # abandons a symbol gives its flags and missing REs. Either way the
        # closing rule adds every event up to the cycle before the start.
        if open_parts is not None:
            missing = 0
            for antenna, part in enumerate(open_parts):
                if part.counted < open_total:
                    missing |= 1 << antenna
            incomplete = STATUS_INCOMPLETE if missing else 0
            errors = flagged(open_parts, start.cycle, cutoff) | missing
            status = STATUS_SETTINGS | incomplete | errors << ERROR_SHIFT | count << COUNT_SHIFT
        after_start.append(status)

        end = starts[index + 1].cycle if index + 1 < len(starts) else None
        total = 12 * start.prb_count
        parts = [stream_symbol(streams[antenna], start.cycle, end, start.prb_count, rate)
                 for antenna in range(ANTENNAS)]
        check_skew(parts, total)
        open_parts = parts
        open_total = total
        if not all(part.taken == total for part in parts):
            continue

        # A start that finds the symbol unfinished closes it as it would an
        # abandoned one, with no stream short.
        first = min(part.taken_cycles[0] for part in parts)
        last = max(part.taken_cycles[-1] for part in parts)
        if end is not None and end < first + limit:
            if end - last <= UNFINISHED_CYCLES:
                continue
            raise StatusModelError(f"start at cycle {end} before the symbol of cycle {start.cycle} "
                                   f"is known to be complete: the model does not time the estimator")
        # the completed symbol's status once settled, with the flags of its
        # extra REs up to the next start
        count = (count + 1) % 256
        status = STATUS_SETTINGS | flagged(parts, end, cutoff) << ERROR_SHIFT | count << COUNT_SHIFT
        after_symbol[index] = status
        open_parts = None

    return Statuses(after_start, after_symbol)
