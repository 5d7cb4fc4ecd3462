"""Directed checks of the reference model against numbers worked by hand."""

import json
import pathlib

import pytest

import gen_cases
import tlk_model as tlk
from gen_cases import Case, address_of


# arithmetic
def test_reciprocal_table():
    assert [tlk.reciprocal(weight) for weight in (0, 1, 2, 3, 7, 16, 75)] == [0, 65536, 32768, 21845, 9362, 4096, 874]


def test_weighted_mean_rounds_half_up():
    assert tlk.weighted_mean(400, 8) == 50
    assert tlk.weighted_mean(-400, 8) == -50
    assert tlk.weighted_mean(3, 2) == 2
    assert tlk.weighted_mean(-3, 2) == -1
    assert tlk.weighted_mean(123, 0) == 0


def test_sector_conversions():
    # bin 700 >> 6 = 10, so the address is 10 << 5 | 1 << 4 | 13
    assert tlk.table_address(13, 1, 700) == 349
    assert tlk.local_index(63, 0) == 7
    assert tlk.local_index(63, 3) == 23
    assert tlk.local_index(0, 3) == 24
    assert tlk.local_index(24, 0) == 32
    assert tlk.global_sector(25, 0) == 17
    assert tlk.global_sector(9, 1) == 17


def test_relative_arrival_window():
    assert tlk.relative_arrival(63, 1, 0) == -2
    assert tlk.relative_arrival(4, 0, 0) == -60
    assert tlk.relative_arrival(4, 0, 1) == 4
    assert tlk.relative_arrival(11, 0, 8) == 11


def test_config_words_round_trip():
    words = tlk.config_words(2, 3, 0x1A5, 0xDEADBEEF, (0x7FF, 0x7FF, 0x7FF, 0x7FF))
    assert tlk.decode_config(words + [0] * 16) == (2, 3, 0x1A5, 0xDEADBEEF)
    words[0] &= ~1
    assert tlk.decode_config(words + [0] * 16) is None


def test_package_values():
    assert (tlk.SECTORS, tlk.QSECT, tlk.STORE, tlk.LW, tlk.WS, tlk.BINW) == (64, 16, 32, 5, 4, 4)


def test_history_and_tag_bounds():
    # Waits differ by up to QDEPTH, and two seeds that link one candidate arrive
    # up to LINK_EARLY + LINK_LATE apart.
    assert tlk.HIST == tlk.QDEPTH + tlk.LINK_EARLY + tlk.LINK_LATE == 27
    # A key HIST cycles old against a new one: their candidates are at most 54 cycles apart.
    assert tlk.HIST + tlk.QDEPTH + tlk.LINK_EARLY + tlk.LINK_LATE == 54 < 1 << tlk.TAGW


# one seed at the pins
def single_track_case():
    # Seed weight 4, weights 4 and 8 in superlayers 0 and 1, residuals 100 and -20:
    # W1 = 16, S1 = 240, D1 = 15, e = 85 and 35, so superlayer 0 is cut (85 > 50).
    # W2 = 12, S2 = -160, R(12) = 5461, D2 = -13, time = 32*5 + 300 - 13 = 447.
    case = Case("single", 1)
    n = case.start()
    address = tlk.table_address(5, 0, 300)
    case.table(n, 0, tlk.TARGET_WINDOW, address, [9, 9, 9, 9])
    case.table(n + 1, 0, tlk.TARGET_OFFSET, address, [10, -10, 0, 0])
    case.weights(n + 2, 0, [4, 8, 4, 0, 0])
    case.cuts(n + 3, 0, [50, 50, 50, 50])
    case.enable(n + 4, 0)
    seed_cycle = n + 5
    plan = case.seed(seed_cycle, 0, 5, 0, 300)
    case.link(plan, 0, 2, residual=100, lr=1)
    case.link(plan, 1, 6, delta=-1, residual=-20, lr=1)
    case.line(seed_cycle + 30)
    return case, plan


def test_single_track_word():
    case, plan = single_track_case()
    case.run()
    seed = case.record(plan)
    assert seed.arrival == 5
    assert (seed.fit.total_weight, seed.fit.moment, seed.fit.first) == (16, 240, 15)
    assert seed.fit.dropped == 0 and seed.fit.second == -13
    expected = 447 << 18 | 0b0010 << 14 | 1 << 13 | 0b0010 << 9 | 5 << 1 | 1
    output = seed.output_cycle
    assert output == plan.cycle + tlk.LATENCY
    assert case.expect[output] == 0xF << 128 | expected
    assert all(case.expect[cycle] & ((1 << 128) - 1) == 0 for cycle in range(len(case.expect)) if cycle != output)
    assert [case.expect[cycle] >> 128 for cycle in (0, 4, 5)] == [0, 0, 0xF]


def test_candidate_one_cycle_late_is_unseen():
    case, plan = single_track_case()
    case.link(plan, 2, 1, delta=4, residual=0)
    case.run()
    assert case.record(plan).fit.links[2] is None
    assert case.event("window_write_unseen") == 1


# queue, merge and reset
def test_queue_drops_newest_slot():
    case = Case("queue", 2)
    n = case.start()
    address = address_of(5, 0, 1)
    n = case.load(n, 0, {address: ([255] * 4, [0] * 4)}, [1] * 5, [255] * 4)
    case.enable(n, 0)
    plans = [case.seed_at(n + 1 + cycle, 0, address, slot=slot) for cycle in range(3) for slot in range(4)]
    case.line(n + 40)
    case.run()
    waits = [case.record(plan).wait for plan in plans]
    assert waits == [0, 1, 2, 3, 3, 4, 5, 6, 6, 7, 8, None]
    assert case.record(plans[-1]).status == "dropped"


def test_same_cycle_copy_at_the_wrap():
    case = Case("wrap", 3)
    n = case.start()
    # Drift 200 is in bin 3. Sector 0 has index 8 in quadrant 0 and 24 in quadrant 3.
    for q in (0, 3):
        address = address_of(0 if q == 0 else 15, 0, 3)
        window = 4 if q == 0 else 20
        n = case.load(n, q, {address: ([window] * 4, [0] * 4)}, [2] * 5, [255] * 4)
        case.enable(n, q)
        n += 1
    right = case.seed(n + 1, 3, 15, 0, 200)
    left = case.seed(n + 1, 0, 0, 0, 200)
    case.hit(n + 1, 1, 0, 1, 210)
    case.line(n + 40)
    case.run()
    assert case.record(right).status == "track"
    assert case.record(left).status == "merged_same_cycle"


def test_copy_19_cycles_later_is_dropped():
    # One candidate of superlayer 1 (sector 15, drift 600, cycle a + 3) is seen at
    # residual 0 by a seed of sector 15 (drift 696, cycle a, window 23 to 30) and
    # one of sector 16 (drift 88, cycle a + 19, window 0 to 7).
    case = Case("spread", 11)
    n = case.start()
    for q, quadrant_sector, drift, start in ((0, 15, 696, 23), (1, 0, 88, 0)):
        address = tlk.table_address(quadrant_sector, 0, drift)
        n = case.load(n, q, {address: ([start] * 4, [0] * 4)}, [1] * 5, [255] * 4)
        case.enable(n, q)
        n += 1
    a = n + 1
    first = case.seed(a, 0, 15, 0, 696)
    second = case.seed(a + 19, 1, 0, 0, 88)
    case.hit(a + 3, 1, 15, 1, 600)
    case.line(a + 60)
    case.run()
    key = (0b0010, (None, (15, (a + 3 - tlk.RESET_MIN - tlk.RESET_DEPTH) % 64), None, None))
    assert case.record(first).fit.key == case.record(second).fit.key == key
    assert case.record(second).status == "merged_history"
    tracks = [(cycle, q) for cycle, q, word, seed in case.model.emitted]
    assert tracks == [(a + 20, 0)]
    assert case.expect[a + 39] & ((1 << 128) - 1) == 0


def test_reset_keeps_tracks_to_f_plus_4():
    case = Case("reset", 4)
    n = case.start()
    address = address_of(5, 0, 1)
    n = case.load(n, 0, {address: ([9] * 4, [0] * 4)}, [2] * 5, [255] * 4)
    case.enable(n, 0)
    plans = []
    for cycle in range(n + 1, n + 31):
        plan = case.seed_at(cycle, 0, address)
        case.link(plan, 0, 0, residual=0)
        plans.append(plan)
    f = n + 40
    case.reset(f)
    case.line(f + 60)
    case.run()
    emitted = sorted(cycle for cycle, q, word, seed in case.model.emitted)
    assert emitted[-1] == f + 4
    assert emitted == list(range(n + 1 + tlk.LATENCY, f + 5))


@pytest.mark.parametrize("gap, made", [(2, (False, False)), (3, (False, True)), (4, (True, True))])
def test_table_writes_of_a_reset_close_behind_another(gap, made):
    # The second reset starts gap cycles after the first one's r, and the first
    # one ignores every cycle before its r + 4, writes of f and f + 1 included.
    case = Case("close", 12)
    n = case.start()
    addresses = [address_of(5, 0, 1), address_of(6, 0, 1)]
    n = case.load(n, 0, {address: ([9] * 4, [0] * 4) for address in addresses}, [2] * 5, [255] * 4)
    f = case.reset(n + 4) + gap
    first = case.reset(f) + tlk.RESET_DEPTH
    for cycle, address in zip((f, f + 1), addresses):
        case.table(cycle, 0, tlk.TARGET_OFFSET, address, [20] * 4)
    case.enable(first, 0)
    plans = [case.seed_at(first + 1 + k, 0, address) for k, address in enumerate(addresses)]
    case.line(first + 40)
    case.run()
    assert tuple(case.record(plan).offset_word == gen_cases.pack([20] * 4) for plan in plans) == made


def test_reset_sweep_checks_catch_a_history_kept_through_a_reset(monkeypatch):
    def keeping(model, first_high):
        history = list(model.history)
        original(model, first_high)
        model.history.extend(history)

    original = tlk.TopModel.end_reset
    monkeypatch.setattr(tlk.TopModel, "end_reset", keeping)
    with pytest.raises(gen_cases.CaseError, match="equal key after the reset"):
        gen_cases.case_reset_sweep()


def test_collision_checks_catch_the_lowest_slot_kept(monkeypatch):
    def lowest_slot_last(model, n, words, config_cycle):
        words = list(words)
        for superlayer in tlk.OUTER_SUPERLAYERS:
            words[tlk.SLOTS * superlayer:tlk.SLOTS * (superlayer + 1)] = \
                reversed(words[tlk.SLOTS * superlayer:tlk.SLOTS * (superlayer + 1)])
        return original(model, n, words, config_cycle)

    original = tlk.TopModel.write_store
    monkeypatch.setattr(tlk.TopModel, "write_store", lowest_slot_last)
    with pytest.raises(gen_cases.CaseError, match="slot kept"):
        gen_cases.case_collisions()


def test_short_reset_is_refused():
    case = Case("short", 5)
    case.reset(0, tlk.RESET_MIN - 1)
    case.line(20)
    with pytest.raises(gen_cases.CaseError):
        case.run()


def test_unwritten_table_is_refused():
    case = Case("unwritten", 6)
    n = case.start()
    case.weights(n, 0, [1] * 5)
    case.cuts(n + 1, 0, [1] * 4)
    case.enable(n + 2, 0)
    case.seed(n + 3, 0, 5, 0, 100)
    case.line(n + 40)
    with pytest.raises(gen_cases.CaseError, match="unwritten table"):
        case.run()


# hit-store clearing
def test_entry_of_arrival_0_is_cleared_at_64():
    case = Case("clear", 7)
    n = case.start()
    address = address_of(5, 0, 2)
    case.hit(n, 1, 10, 0, 150)
    n = case.load(n, 0, {address: ([12] * 4, [0] * 4)}, [2] * 5, [255] * 4)
    case.enable(n, 0)
    fresh = case.seed(n + 1, 0, 5, 0, 150)
    stale = case.seed(tlk.RESET_MIN + tlk.RESET_DEPTH + 64, 0, 5, 0, 150)
    case.line(stale.cycle + 30)
    case.run()
    assert case.record(fresh).fit.links[1].delta == -(n + 1 - tlk.RESET_MIN - tlk.RESET_DEPTH)
    seed = case.record(stale)
    assert seed.status == "none" and seed.clear_decided


def test_expiry_checks_catch_a_missing_clear(monkeypatch):
    def no_clear(model, n, words, config_cycle):
        model.top_bit = None
        return original(model, n, words, config_cycle)

    original = tlk.TopModel.write_store
    # The model's own age check or the case checks must stop the run.
    monkeypatch.setattr(tlk.TopModel, "write_store", no_clear)
    with pytest.raises((gen_cases.CaseError, AssertionError)):
        gen_cases.case_expiry()


def test_boundary_checks_catch_a_merge_without_history(monkeypatch):
    def forgetful(model, n):
        model.history.clear()
        return original(model, n)

    original = tlk.TopModel.merge
    monkeypatch.setattr(tlk.TopModel, "merge", forgetful)
    with pytest.raises(gen_cases.CaseError, match="history"):
        gen_cases.case_boundary()


def test_boundary_checks_catch_a_short_history(monkeypatch):
    monkeypatch.setattr(tlk, "HIST", 16)
    with pytest.raises(gen_cases.CaseError, match="19 cycles later passed the history"):
        gen_cases.case_boundary()


# BIST
def bist_only_case(faults, interrupt_at=None):
    case = Case("bist_only", 8, sram_faults=faults)
    f = case.start() + 4
    r = case.reset(f)
    start = r + tlk.RESET_DEPTH
    if interrupt_at is not None:
        case.mode(start, start, bist_start=1)
        start = case.reset(start + interrupt_at) + tlk.RESET_DEPTH
    case.mode(f + 1, start + 3, bist_en=1)
    case.mode(start, start, bist_start=1, wait_bist=1)
    case.mode(start + 1, start + 1, bist_check=1)
    case.line(start + 3)
    return case, start + 1


def test_bist_fail_names_every_faulty_macro():
    case, check = bist_only_case((0, 3, 5, 6))
    case.run()
    assert case.expect[check] >> 132 == 0x69 << 1 | 1


def test_interrupted_bist_run_is_started_again():
    case, check = bist_only_case((), interrupt_at=100)
    case.run()
    assert case.event("bist_interrupted") == 1 and case.event("bist_start") == 2
    assert case.expect[check] >> 132 == 1


def test_bist_run_from_the_power_up_reset():
    case = Case("bist_cold", 8)
    start = case.start()
    case.mode(0, start + 3, bist_en=1)
    case.mode(start, start, bist_start=1, wait_bist=1)
    case.mode(start + 1, start + 1, bist_check=1)
    case.line(start + 3)
    case.run()
    assert case.event("bist_run") == 1
    assert case.expect[start + 1] >> 132 == 1


def test_second_run_in_bist_mode_reports_the_same_faults():
    case = Case("bist_again", 8, sram_faults=(0, 3, 5, 6))
    f = case.start() + 4
    first = case.reset(f) + tlk.RESET_DEPTH
    second = case.reset(first + 4) + tlk.RESET_DEPTH
    case.mode(f + 1, second + 3, bist_en=1)
    for start in (first, second):
        case.mode(start, start, bist_start=1, wait_bist=1)
        case.mode(start + 1, start + 1, bist_check=1)
    case.line(second + 3)
    case.run()
    assert case.event("bist_run") == 2 and case.event("bist_interrupted") == 0
    assert [case.expect[start + 1] >> 132 for start in (first, second)] == [0x69 << 1 | 1] * 2


def test_wait_after_a_started_run_is_refused():
    case = Case("restart", 10)
    f = case.start() + 4
    start = case.reset(f) + tlk.RESET_DEPTH
    case.mode(f + 1, start + 6, bist_en=1)
    case.mode(start, start, bist_start=1)
    case.mode(start + 2, start + 2, bist_start=1, wait_bist=1)
    with pytest.raises(gen_cases.CaseError, match="no run started since the reset"):
        case.run()


def mode_change_case():
    # bist_en rises in cycle f just after a window write sent in functional
    # mode, and falls in cycle f of the next reset just after one sent in BIST mode.
    case = Case("mode_change", 13)
    n = case.start()
    made, ignored = address_of(5, 0, 1), address_of(6, 1, 2)
    n = case.load(n, 0, {made: ([9] * 4, [0] * 4), ignored: ([9] * 4, [0] * 4)})
    f = n + 4
    case.table(f - 1, 0, tlk.TARGET_WINDOW, made, [12] * 4)
    r = case.reset(f)
    second = r + 10
    case.table(second - 1, 0, tlk.TARGET_WINDOW, ignored, [12] * 4)
    r = case.reset(second)
    case.mode(f, second - 1, bist_en=1)
    case.line(r + 5)
    return case, made, ignored, r


def test_table_write_takes_the_mode_of_its_own_cycle():
    case, made, ignored, r = mode_change_case()
    case.run()
    assert case.model.window_table[0][made] == gen_cases.pack([12] * 4)
    assert case.model.window_table[0][ignored] == gen_cases.pack([9] * 4)
    assert case.event("table_write_in_bist") == 1


def test_bist_en_change_after_the_reset_is_refused():
    case, made, ignored, r = mode_change_case()
    case.mode(r, r + 5, bist_en=1)
    with pytest.raises(gen_cases.CaseError, match="bist_en changes outside a reset"):
        case.run()


def test_read_of_a_faulty_word_is_refused():
    case = Case("faulty_word", 9, sram_faults=(3,))
    n = case.start()
    quadrant_sector, lr, drift_bin = gen_cases.address_fields(tlk.FAULT_WORD)
    n = case.load(n, 1, {tlk.FAULT_WORD: ([9] * 4, [0] * 4)}, [2] * 5, [255] * 4)
    case.enable(n, 1)
    plan = case.seed_at(n + 1, 1, tlk.FAULT_WORD)
    case.link(plan, 0, 2, residual=0)
    case.line(n + 40)
    with pytest.raises(gen_cases.CaseError, match="stuck bit"):
        case.run()


def test_fault_run_plusargs_match_the_case():
    root = pathlib.Path(__file__).resolve().parents[1]
    for design in ("tlk_top", "tlk_linker"):
        plusargs = json.loads((root / "designs" / f"{design}.json").read_text())["bench"]["plusargs"]
        runs = [entry.split() for entry in plusargs if entry.split()[0] == "+test=bist_fault"]
        assert len(runs) == 1
        faults = [word.split("=", 1)[1] for word in runs[0] if word.startswith("+sram_fault=")]
        assert faults == [",".join(str(macro) for macro in gen_cases.SRAM_FAULTS)]


def test_every_case_is_run():
    root = pathlib.Path(__file__).resolve().parents[1]
    for design in ("tlk_top", "tlk_linker"):
        plusargs = json.loads((root / "designs" / f"{design}.json").read_text())["bench"]["plusargs"]
        named = [name for entry in plusargs for name in entry.split()[0].removeprefix("+test=").split(",")]
        assert sorted(named) == sorted(gen_cases.CASES)
