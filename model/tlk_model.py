"""Reference model of tlk_top, cycle by cycle at its pins."""

import collections
import dataclasses
import pathlib
import re


# package parameters
def read_package():
    path = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "tlk_pkg.sv"
    text = path.read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    return values


def clog2(value):
    return (value - 1).bit_length()


PACKAGE = read_package()
SECTORS = PACKAGE["SECTORS"]
TAGW = PACKAGE["TAGW"]
ARRW = PACKAGE["ARRW"]
TIMEW = PACKAGE["TIMEW"]
QDEPTH = PACKAGE["QDEPTH"]
HIST = PACKAGE["HIST"]
LINK_EARLY = PACKAGE["LINK_EARLY"]
LINK_LATE = PACKAGE["LINK_LATE"]
RESET_DEPTH = PACKAGE["RESET_DEPTH"]
RESET_MIN = PACKAGE["RESET_MIN"]
CONFIG_SECTOR = 255

QSECT = SECTORS // 4
STORE = QSECT + 16
LW = clog2(STORE)
WS = clog2(QSECT)
BINW = 8 - WS

QUADRANTS = 4
SLOTS = 4
SUPERLAYERS = 5
SEED_SUPERLAYER = 2
OUTER_SUPERLAYERS = (0, 1, 3, 4)
OUTER = len(OUTER_SUPERLAYERS)
WINDOW = 8
TABLE_WORDS = 512
LATENCY = 20
FAULT_WORD = 300
EMPTY_FROM = RESET_DEPTH + 1

TARGET_WINDOW = 0
TARGET_OFFSET = 1
TARGET_PARAM = 2
TARGET_ENABLE = 3

assert SECTORS % 4 == 0 and 64 <= SECTORS <= 160


class ModelError(Exception):
    """The stimulus leaves the specification or depends on unknown contents."""


# segment and track words
def segment_word(sector, lr, drift, valid=1):
    return (sector & 0xFF) << 12 | (lr & 1) << 11 | (drift & 0x3FF) << 1 | (valid & 1)


def segment_fields(word):
    return (word >> 12) & 0xFF, (word >> 11) & 1, (word >> 1) & 0x3FF, word & 1


def table_address(quadrant_sector, lr, drift):
    drift_bin = drift >> (10 - BINW)
    return drift_bin << (WS + 1) | lr << WS | quadrant_sector


def local_index(sector, quadrant):
    return (sector - quadrant * QSECT + 8) % SECTORS


def global_sector(index, quadrant):
    return (index - 8 + quadrant * QSECT) % SECTORS


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def byte(word, position):
    return (word >> (8 * position)) & 0xFF


def reciprocal(weight):
    if weight == 0:
        return 0
    return (131072 + weight) // (2 * weight)


def weighted_mean(moment, weight):
    return (moment * reciprocal(weight) + 32768) >> 16


def relative_arrival(candidate_tag, seed_tag, wait):
    newest = wait + 3
    difference = (candidate_tag - seed_tag) % (1 << TAGW)
    if difference <= newest:
        return difference
    return difference - (1 << TAGW)


def track_fields(word):
    return {
        "time": (word >> 18) & 0x3FFF,
        "lr": (word >> 14) & 0xF,
        "refit": (word >> 13) & 1,
        "mask": (word >> 9) & 0xF,
        "sector": (word >> 1) & 0xFF,
        "valid": word & 1,
    }


# records
@dataclasses.dataclass(frozen=True)
class Entry:
    lr: int
    drift: int
    tag: int
    arrival: int
    cycle: int
    sector: int
    superlayer: int


@dataclasses.dataclass
class WindowEntry:
    k: int
    index: int
    delta: int
    residual: int
    linkable: bool
    entry: Entry


@dataclasses.dataclass
class Fit:
    links: list
    window: list
    linked: int = 0
    total_weight: int = 0
    moment: int = 0
    first: int = 0
    deviations: dict = dataclasses.field(default_factory=dict)
    worst: int = None
    dropped: int = None
    second: int = 0
    mask: int = 0
    refit: int = 0
    time: int = 0
    word: int = 0
    key: tuple = None
    residual_tie: bool = False
    deviation_tie: bool = False


@dataclasses.dataclass(eq=False)
class Seed:
    cycle: int
    slot: int
    sector: int
    lr: int
    drift: int
    arrival: int
    quadrant: int
    index: int
    address: int
    wait: int = None
    read_cycle: int = None
    window_word: int = None
    offset_word: int = None
    weights: tuple = None
    cuts: tuple = None
    forwarded: bool = False
    clear_decided: bool = False
    poison: str = ""
    store: list = None
    fit: Fit = None
    status: str = "queued"
    output_cycle: int = None

    @property
    def tag(self):
        return self.arrival % (1 << TAGW)


@dataclasses.dataclass
class Pins:
    segments: list
    rst_n: int = 1
    bist_en: int = 0
    bist_start: int = 0
    test_mode: int = 0
    scan_en: int = 0
    wait_bist: int = 0


# linking and fit
def link_and_fit(seed, window_word, offset_word, weights, cuts, store, exact=True):
    links = []
    window = []
    residual_tie = False
    for o in range(OUTER):
        start = byte(window_word, o)
        offset = signed_byte(byte(offset_word, o))
        view = []
        best = None
        for k in range(WINDOW):
            index = start + k
            if index >= STORE:
                continue
            entry = store[o][index]
            if entry is None:
                continue
            delta = relative_arrival(entry.tag, seed.tag, seed.wait)
            if exact and delta != entry.arrival - seed.arrival:
                raise AssertionError("tag age differs from the true age")
            linkable = -LINK_EARLY <= delta <= LINK_LATE
            residual = entry.drift + offset - seed.drift + 32 * delta
            item = WindowEntry(k, index, delta, residual, linkable, entry)
            view.append(item)
            if linkable and (best is None or abs(residual) < abs(best.residual)):
                best = item
        if best is not None:
            equals = [item for item in view if item.linkable and abs(item.residual) == abs(best.residual)]
            residual_tie = residual_tie or len(equals) > 1
        links.append(best)
        window.append(view)

    fit = Fit(links=links, window=window, residual_tie=residual_tie)
    linked = [o for o in range(OUTER) if links[o] is not None]
    if not linked:
        return fit

    # first fit
    weight = [weights[superlayer] for superlayer in OUTER_SUPERLAYERS]
    fit.linked = sum(1 << o for o in linked)
    fit.total_weight = weights[SEED_SUPERLAYER] + sum(weight[o] for o in linked)
    fit.moment = sum(weight[o] * links[o].residual for o in linked)
    fit.first = weighted_mean(fit.moment, fit.total_weight)

    # worst candidate and cut
    fit.deviations = {o: abs(links[o].residual - fit.first) for o in linked}
    worst = linked[0]
    for o in linked[1:]:
        if fit.deviations[o] > fit.deviations[worst]:
            worst = o
    fit.worst = worst
    fit.deviation_tie = sum(1 for o in linked if fit.deviations[o] == fit.deviations[worst]) > 1
    kept = list(linked)
    if fit.deviations[worst] > cuts[worst]:
        fit.dropped = worst
        fit.refit = 1
        kept.remove(worst)
        total = fit.total_weight - weight[worst]
        moment = fit.moment - weight[worst] * links[worst].residual
        fit.second = weighted_mean(moment, total)
    else:
        fit.second = fit.first
    if not kept:
        return fit

    # track word and duplicate key
    fit.mask = sum(1 << o for o in kept)
    arrival = seed.arrival % (1 << ARRW)
    fit.time = (32 * arrival + seed.drift + fit.second) % (1 << TIMEW)
    lr = sum(links[o].entry.lr << o for o in kept)
    fit.word = fit.time << 18 | lr << 14 | fit.refit << 13 | fit.mask << 9 | seed.sector << 1 | 1
    key = []
    for o in range(OUTER):
        if o in kept:
            sector = global_sector(links[o].index, seed.quadrant)
            if sector != links[o].entry.sector:
                raise AssertionError("local index does not convert back")
            key.append((sector, links[o].entry.tag))
        else:
            key.append(None)
    fit.key = (fit.mask, tuple(key))
    return fit


def empty_store():
    return [[[None] * STORE for o in range(OUTER)] for q in range(QUADRANTS)]


# top level
class TopModel:
    def __init__(self, sram_faults=()):
        # macros with a stuck bit in FAULT_WORD, as the bench's SRAM model gives them
        self.sram_faults = tuple(sram_faults)
        self.cycle = 0
        self.previous = None
        self.reset_seen = False
        self.first_care = None
        self.reset_start = None
        self.accept_start = None
        self.high_run = 0
        self.arrival = None
        self.top_bit = None
        self.arrival_unknown = False

        self.window_table = [[None] * TABLE_WORDS for q in range(QUADRANTS)]
        self.offset_table = [[None] * TABLE_WORDS for q in range(QUADRANTS)]
        self.weights = [None] * QUADRANTS
        self.cuts = [None] * QUADRANTS
        self.enables = [0] * QUADRANTS

        self.queues = [[] for q in range(QUADRANTS)]
        self.reading = []
        self.outputs = {}
        self.store = empty_store()
        self.shadow = empty_store()
        self.history = collections.deque()
        self.evaluated_last = []

        self.bist_done = 0
        self.bist_fail = 0
        self.bist_started = False

        self.events = collections.Counter()
        self.seeds = []
        self.emitted = []

    # reset
    def begin_reset(self, first_low):
        if not self.reset_seen:
            self.first_care = first_low + EMPTY_FROM
        self.reset_seen = True
        self.reset_start = first_low
        for queue in self.queues:
            for seed in queue:
                seed.status = "lost"
        self.queues = [[] for q in range(QUADRANTS)]
        for seed in self.reading:
            seed.status = "lost"
        self.reading = []
        for cycle in list(self.outputs):
            if cycle >= first_low + EMPTY_FROM:
                for seed in self.outputs.pop(cycle).values():
                    seed.status = "lost"
                    self.events["track_lost_in_reset"] += 1
        self.enables = [0] * QUADRANTS
        self.store = empty_store()
        self.shadow = empty_store()
        self.top_bit = None
        self.arrival = None
        self.arrival_unknown = False
        if self.bist_started and not self.bist_done:
            self.events["bist_interrupted"] += 1
        self.bist_started = False
        self.bist_done = 0
        self.bist_fail = 0
        self.evaluated_last = []

    def end_reset(self, first_high):
        if first_high - self.reset_start < RESET_MIN:
            raise ModelError(f"reset of {first_high - self.reset_start} cycles at cycle {self.reset_start}")
        self.history.clear()
        self.accept_start = first_high + RESET_DEPTH

    # one clock cycle
    def step(self, pins):
        n = self.cycle
        previous = self.previous
        if len(pins.segments) != SUPERLAYERS * SLOTS:
            raise ModelError("segment list must hold 20 words")
        if pins.scan_en:
            raise ModelError(f"scan shift in cycle {n} is outside the model")

        # reset tree
        if pins.rst_n == 0:
            if previous is None or previous.rst_n == 1:
                self.begin_reset(n)
            self.high_run = 0
        else:
            if previous is not None and previous.rst_n == 0:
                self.end_reset(n)
            self.high_run += 1
        accepted = self.reset_seen and self.high_run >= RESET_DEPTH + 1

        # modes: bist_en may take a new value in any cycle with rst_n low, cycle f included
        if previous is not None and pins.bist_en != previous.bist_en and pins.rst_n:
            raise ModelError(f"bist_en changes outside a reset in cycle {n}")
        starts = bool(pins.bist_en and pins.bist_start and accepted and not self.bist_started)
        if pins.wait_bist:
            self.run_bist(n, pins, starts)
        elif starts:
            self.begin_bist()
        if pins.test_mode:
            self.poison_reads(n)
            self.enables = [0] * QUADRANTS

        # configuration
        words = pins.segments
        config = decode_config(words)
        # Table writes of cycles f and f + 1 still reach the SRAM, unless an
        # earlier reset has not yet let their cycle in.
        table_tail = (self.reset_start is not None and n - self.reset_start in (0, 1)
                      and self.accept_start is not None and n >= self.accept_start)
        table_writes = []
        enable_write = None
        if config is not None and (accepted or table_tail):
            table_writes, enable_write = self.configure(n, config, pins, accepted)
        elif config is not None:
            self.events["config_ignored"] += 1

        # arrival count
        if accepted:
            self.arrival = 0 if self.arrival is None else self.arrival + 1

        # seed acceptance
        arriving = [[] for q in range(QUADRANTS)]
        for slot in range(SLOTS):
            sector, lr, drift, valid = segment_fields(words[4 * SEED_SUPERLAYER + slot])
            if not valid or sector >= SECTORS:
                continue
            if not accepted:
                if self.reset_seen:
                    self.events["seed_ignored"] += 1
                continue
            quadrant = sector // QSECT
            if pins.bist_en or pins.test_mode or not self.enables[quadrant]:
                self.events["seed_disabled"] += 1
                continue
            if self.arrival_unknown:
                raise ModelError(f"seed in cycle {n} after a BIST run without reset")
            quadrant_sector = sector - quadrant * QSECT
            seed = Seed(cycle=n, slot=slot, sector=sector, lr=lr, drift=drift, arrival=self.arrival,
                        quadrant=quadrant, index=local_index(sector, quadrant),
                        address=table_address(quadrant_sector, lr, drift))
            arriving[quadrant].append(seed)
            self.seeds.append(seed)
        if enable_write is not None:
            quadrant, value = enable_write
            self.enables[quadrant] = value

        # seed queues and table read
        for q in range(QUADRANTS):
            waiting = self.queues[q]
            order = waiting + arriving[q]
            for position, seed in enumerate(order):
                if seed.wait is None:
                    seed.wait = position
            if order:
                self.read_tables(n, order[0], table_writes, pins)
            self.queues[q] = order[1:1 + QDEPTH]
            for seed in order[1 + QDEPTH:]:
                seed.status = "dropped"
                seed.wait = None
                self.events["queue_drop"] += 1
            if len(self.queues[q]) == QDEPTH:
                self.events[f"queue_full_{q}"] += 1

        # hit store
        written = set()
        if accepted:
            written = self.write_store(n, words, config is not None)

        # window read three cycles after the table read
        evaluated = []
        for seed in list(self.reading):
            if seed.read_cycle + 3 == n:
                self.reading.remove(seed)
                self.evaluate(seed, written)
                if not seed.poison:
                    evaluated.append(seed)
        for seed in self.evaluated_last:
            if written & window_cells(seed):
                self.events["window_write_unseen"] += 1
        self.evaluated_last = evaluated

        # merge
        trk = self.merge(n)
        care = 0xF if self.reset_seen and n >= self.first_care else 0

        self.previous = pins
        self.cycle += 1
        return trk, care

    def configure(self, n, config, pins, accepted):
        target, quadrant, address, data = config
        table_writes = []
        enable_write = None
        if pins.test_mode and target != TARGET_ENABLE:
            raise ModelError(f"configuration write in test mode in cycle {n}")
        if target in (TARGET_WINDOW, TARGET_OFFSET):
            # The bist_en of the configuration cycle itself decides, whatever it
            # does in the cycles after it.
            if pins.bist_en:
                self.events["table_write_in_bist"] += 1
            elif address % (1 << WS) >= QSECT:
                self.events["table_address_out_of_range"] += 1
            else:
                table = self.window_table if target == TARGET_WINDOW else self.offset_table
                table[quadrant][address] = data
                table_writes.append((quadrant, address))
                self.events["table_write"] += 1
                if not accepted:
                    self.events["table_write_in_reset"] += 1
        elif not accepted:
            self.events["config_ignored"] += 1
        elif target == TARGET_PARAM:
            if address & 1:
                self.cuts[quadrant] = tuple(byte(data, o) for o in range(OUTER))
            else:
                self.weights[quadrant] = tuple((data >> 4 * sl) & 0xF for sl in range(SUPERLAYERS))
            self.events["param_write"] += 1
        elif pins.bist_en or pins.test_mode:
            self.events["enable_write_ignored"] += 1
        else:
            enable_write = (quadrant, data & 1)
            self.events["enable_write"] += 1
        return table_writes, enable_write

    def read_tables(self, n, seed, table_writes, pins):
        q = seed.quadrant
        if seed.cycle + seed.wait != n:
            raise AssertionError("seed read out of turn")
        seed.read_cycle = n
        seed.status = "read"
        seed.window_word = self.window_table[q][seed.address]
        seed.offset_word = self.offset_table[q][seed.address]
        seed.weights = self.weights[q]
        seed.cuts = self.cuts[q]
        if seed.window_word is None or seed.offset_word is None:
            seed.poison = f"unwritten table address {seed.address} of quadrant {q}"
        elif seed.address == FAULT_WORD and {2 * q, 2 * q + 1} & set(self.sram_faults):
            seed.poison = f"the stuck bit of word {FAULT_WORD} in an SRAM of quadrant {q}"
        elif seed.weights is None or seed.cuts is None:
            seed.poison = f"unwritten weights or cuts of quadrant {q}"
        if (q, seed.address) in table_writes:
            seed.forwarded = True
            self.events["forward"] += 1
        if seed.wait:
            self.events["read_after_wait"] += 1
        self.reading.append(seed)

    def poison_reads(self, n):
        # Test mode deselects the SRAMs, and the spec gives no read timing
        # inside the pipeline, so any read a few cycles around it is unknown.
        for seed in self.reading:
            if seed.read_cycle >= n - 4 and not seed.poison:
                seed.poison = f"table read near test mode in cycle {n}"
        for queue in self.queues:
            for seed in queue:
                if seed.cycle + seed.wait <= n + 2 and not seed.poison:
                    seed.poison = f"table read near test mode in cycle {n}"

    def begin_bist(self):
        # BIST overwrites the tables, and the cases reload weights and cuts with them.
        self.bist_started = True
        self.window_table = [[None] * TABLE_WORDS for q in range(QUADRANTS)]
        self.offset_table = [[None] * TABLE_WORDS for q in range(QUADRANTS)]
        self.weights = [None] * QUADRANTS
        self.cuts = [None] * QUADRANTS
        self.events["bist_start"] += 1

    def run_bist(self, n, pins, starts):
        if not starts:
            raise ModelError(f"BIST wait in cycle {n} needs bist_en and bist_start from cycle r + 4 on, "
                             "with no run started since the reset")
        if any(self.queues) or self.reading or self.outputs:
            raise ModelError(f"tracks still due at the BIST wait in cycle {n}")
        if any(pins.segments):
            raise ModelError(f"segments on the BIST wait line in cycle {n}")
        self.begin_bist()
        self.bist_done = 1
        self.bist_fail = sum(1 << macro for macro in set(self.sram_faults))
        self.arrival_unknown = True
        self.events["bist_run"] += 1

    def bist_status(self):
        return self.bist_done, self.bist_fail

    def write_store(self, n, words, config_cycle):
        tag = self.arrival % (1 << TAGW)
        top = tag >> (TAGW - 1)

        # clear at a flip of the tag's top bit
        if self.top_bit is not None and top != self.top_bit:
            self.events["tag_flip"] += 1
            for q in range(QUADRANTS):
                for o in range(OUTER):
                    for i in range(STORE):
                        entry = self.store[q][o][i]
                        if entry is not None and entry.tag >> (TAGW - 1) == top:
                            self.store[q][o][i] = None
                            self.events["entry_cleared"] += 1
        self.top_bit = top

        # candidates
        written = set()
        for o, superlayer in enumerate(OUTER_SUPERLAYERS):
            if superlayer == 0 and config_cycle:
                continue
            for slot in range(SLOTS):
                sector, lr, drift, valid = segment_fields(words[4 * superlayer + slot])
                if not valid or sector >= SECTORS:
                    continue
                entry = Entry(lr, drift, tag, self.arrival, n, sector, superlayer)
                for q in range(QUADRANTS):
                    index = local_index(sector, q)
                    if index >= STORE:
                        continue
                    if (q, o, index) in written:
                        self.events["same_sector_same_cycle"] += 1
                    self.store[q][o][index] = entry
                    self.shadow[q][o][index] = entry
                    written.add((q, o, index))
        return written

    def evaluate(self, seed, written):
        q = seed.quadrant
        self.outputs.setdefault(seed.read_cycle + LATENCY, {})[q] = seed
        seed.output_cycle = seed.read_cycle + LATENCY
        if seed.poison:
            return
        seed.store = [list(cells) for cells in self.store[q]]
        seed.fit = link_and_fit(seed, seed.window_word, seed.offset_word, seed.weights, seed.cuts, self.store[q])
        fit = seed.fit

        # events for the cases
        shadow = link_and_fit(seed, seed.window_word, seed.offset_word, seed.weights, seed.cuts,
                              self.shadow[q], exact=False)
        if shadow.linked != fit.linked or shadow.word != fit.word:
            seed.clear_decided = True
            self.events["clear_decided"] += 1
        if written & window_cells(seed):
            self.events["window_write_seen"] += 1
        for o, view in enumerate(fit.window):
            if byte(seed.window_word, o) + WINDOW > STORE:
                self.events["window_past_store"] += 1
            for item in view:
                if item.delta < -LINK_EARLY:
                    self.events["entry_too_early"] += 1
                if item.delta > LINK_LATE:
                    self.events["entry_too_late"] += 1
            link = fit.links[o]
            if link is not None:
                self.events[f"link_delta_{link.delta}"] += 1
        if fit.residual_tie:
            self.events["residual_tie"] += 1
        if fit.dropped is not None:
            self.events["cut_drop"] += 1
            if fit.deviation_tie:
                self.events["deviation_tie_drop"] += 1
        if fit.linked and not fit.mask:
            self.events["empty_after_cut"] += 1
        if not fit.linked:
            self.events["no_link"] += 1

    def merge(self, n):
        due = self.outputs.pop(n, {})
        keys = [None] * QUADRANTS
        words = [0] * QUADRANTS
        for q, seed in due.items():
            if seed.poison:
                raise ModelError(f"track of cycle {n} depends on {seed.poison}")
            if seed.fit.word:
                keys[q] = seed.fit.key
            else:
                seed.status = "none"

        # duplicate removal
        # Sent tracks stay here two tag periods, well past the history, so that
        # an equal key that comes too late to be dropped is still counted.
        while self.history and self.history[0][0] < n - (2 << TAGW):
            self.history.popleft()
        sent = []
        for q in range(QUADRANTS):
            key = keys[q]
            if key is None:
                continue
            seed = due[q]
            left = (q - 1) % QUADRANTS
            right = (q + 1) % QUADRANTS
            earlier = [item for item in self.history if item[1] in (left, right)]
            if keys[left] == key:
                seed.status = "merged_same_cycle"
                self.events[f"drop_same_cycle_{q}"] += 1
                continue
            if any(item[2] == key and item[0] >= n - HIST for item in earlier):
                seed.status = "merged_history"
                self.events["drop_history"] += 1
                continue
            if any(item[2] == key and item[0] < n - HIST for item in earlier):
                self.events["kept_past_history"] += 1
            if any(same_sectors(item[2], key) and item[2] != key and item[0] >= n - HIST for item in earlier):
                self.events["kept_other_tags"] += 1
            words[q] = seed.fit.word
            seed.status = "track"
            sent.append((n, q, key, seed))
            self.emitted.append((n, q, seed.fit.word, seed))
        self.history.extend(sent)
        return sum(words[q] << (32 * q) for q in range(QUADRANTS))


def same_sectors(first, second):
    if first[0] != second[0]:
        return False
    return all((a is None) == (b is None) and (a is None or a[0] == b[0]) for a, b in zip(first[1], second[1]))


def window_cells(seed):
    cells = set()
    for o in range(OUTER):
        start = byte(seed.window_word, o)
        for k in range(WINDOW):
            if start + k < STORE:
                cells.add((seed.quadrant, o, start + k))
    return cells


def decode_config(words):
    sector, lr, drift, valid = segment_fields(words[0])
    if not valid or sector != CONFIG_SECTOR:
        return None
    w0, w1, w2, w3 = words[0:4]
    target = (w0 >> 9) & 3
    quadrant = (w0 >> 7) & 3
    address = (w1 >> 1) & 0x1FF
    data = ((w3 >> 1) & 0xFFFF) << 16 | ((w2 >> 1) & 0xFFFF)
    return target, quadrant, address, data


def config_words(target, quadrant, address, data, filler=(0, 0, 0, 0)):
    """Superlayer-0 words of a configuration cycle; filler goes to ignored bits."""
    w0 = CONFIG_SECTOR << 12 | (filler[0] & 1) << 11 | target << 9 | quadrant << 7 | ((filler[0] >> 1) & 0x3F) << 1 | 1
    w1 = (filler[1] & 0x3FF) << 10 | (address & 0x1FF) << 1 | ((filler[1] >> 10) & 1)
    w2 = (filler[2] & 0x7) << 17 | (data & 0xFFFF) << 1 | ((filler[2] >> 3) & 1)
    w3 = (filler[3] & 0x7) << 17 | ((data >> 16) & 0xFFFF) << 1 | ((filler[3] >> 3) & 1)
    return [w0, w1, w2, w3]
