#!/usr/bin/env python3
"""Checks of the reference model and of the committed directed cases."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rosebud  # noqa: E402

CASES = ROOT / "tests" / "cases"


def case_names(folder):
    return [line.strip() for line in (folder / "index.txt").read_text().splitlines() if line.strip()]


def expect_differences(folder, name):
    path = folder / f"{name}.case"
    issues = rosebud.run_case(rosebud.parse_case(path.read_text(), path.name))
    wanted = rosebud.expect_text(name, issues).splitlines()
    found = (folder / f"{name}.expect").read_text().splitlines()
    problems = []
    for number, (new, old) in enumerate(zip(wanted, found), 1):
        if new != old:
            problems.append(f"{name}.expect line {number}: '{old}', model gives '{new}'")
    if len(wanted) != len(found):
        problems.append(f"{name}.expect has {len(found)} lines, model gives {len(wanted)}")
    return problems


def independent_uops(cycles):
    lines = []
    rob = 1
    for cycle in range(cycles):
        for lane in range(4):
            dst = 0x10 + rob % 0x80 if lane != 3 else 0
            flags = "10" if lane != 3 else "00"
            lines.append(f"disp {cycle} {lane} 0 {rob % 128:02x} {dst:02x} 00 00 {flags}")
            rob += 1
    return lines


# Committed cases

def test_expect_files_match_model(folder=CASES):
    problems = []
    for name in case_names(folder):
        problems += expect_differences(folder, name)
    assert not problems, "\n".join(problems)


def test_index_lists_every_case(folder=CASES):
    listed = set(case_names(folder))
    cases = {path.stem for path in folder.glob("*.case")}
    expects = {path.stem for path in folder.glob("*.expect")}
    assert listed == cases, f"index and .case files differ: {sorted(listed ^ cases)}"
    assert cases == expects, f".case and .expect files differ: {sorted(cases ^ expects)}"


def test_expect_files_say_generated(folder=CASES):
    for name in case_names(folder):
        first = (folder / f"{name}.expect").read_text().splitlines()[0]
        assert first.startswith("#") and "model/rosebud.py" in first and f"{name}.case" in first, name


def test_altered_expect_is_caught(tmp=ROOT / "build" / "model" / "altered"):
    tmp.mkdir(parents=True, exist_ok=True)
    source = CASES / "early_replay.case"
    (tmp / "early_replay.case").write_text(source.read_text())
    lines = (CASES / "early_replay.expect").read_text().splitlines()
    lines[3] = lines[3].replace("11 1 0 03", "12 1 0 03")
    (tmp / "early_replay.expect").write_text("\n".join(lines) + "\n")
    assert expect_differences(tmp, "early_replay")


# Dispatch

def test_four_uops_every_cycle():
    model = rosebud.Rosebud()
    case = rosebud.parse_case("\n".join(independent_uops(40) + ["end 50"]))
    issues = rosebud.run_case(case, model=model)
    assert len(issues) == 160
    assert all(cycle == 6 + index // 4 for index, (cycle, *_rest) in enumerate(issues))


def test_queue_holds_twelve():
    text = (CASES / "ldwb_queue_full.case").read_text()
    model = rosebud.Rosebud()
    case = rosebud.parse_case(text)
    case.end = 15
    rosebud.run_case(case, model=model)
    assert len(model.queue[0]) == 12
    assert not model.disp_ready[0]


# Watchdog

def watchdog_case():
    lines = []
    for rob in range(1, 8):
        lines.append(f"disp 0 2 0 {rob:02x} {0x20 + rob:02x} 00 00 10")
        lines += [f"verdict 0 {rob:02x} {count} early" for count in (1, 2, 3)]
    lines += ["disp 25 0 0 10 40 00 00 10", "end 100"]
    return rosebud.parse_case("\n".join(lines))


def test_watchdog_parks_and_reopens():
    model = rosebud.Rosebud(wd_limit=8)
    issues = rosebud.run_case(watchdog_case(), model=model)
    assert model.wd_trips == 1 and model.wd_state == "open"
    assert not any(cycle in range(24, 31) for cycle, *_rest in issues)
    late_uop = [cycle for cycle, port, thread, rob, replay in issues if rob == 0x10]
    assert late_uop == [80]


def test_port_count_trips_watchdog():
    lines = []
    for number, cycle in enumerate((0, 3, 6)):
        lines.append(f"disp {cycle} 2 0 {number + 1:02x} {0x20 + number:02x} 00 00 10")
        lines += [f"verdict 0 {number + 1:02x} {count} early" for count in range(1, 31)]
    for rob in range(4, 13):
        lines.append(f"disp 0 0 0 {rob:02x} {0x30 + rob:02x} {0x20 + (rob - 4) // 3:02x} 00 11")
    lines.append("disp 60 0 1 01 00 00 00 00")
    lines += [f"disp {cycle} 1 1 {rob:02x} 00 00 00 00" for rob, cycle in enumerate(range(70, 200, 30), 2)]
    lines.append("end 400")
    trace = []
    model = rosebud.Rosebud(wd_limit=80, trace=trace)
    issues = rosebud.run_case(rosebud.parse_case("\n".join(lines)), trace=trace, model=model)
    trips = [line for line in trace if "watchdog trips" in line]
    assert trips and trips[0].split()[0] == "141" and "[80, 0, 0, 0]" in trips[0], trips
    assert [cycle for cycle, port, thread, rob, replay in issues if (thread, rob) == (1, 1)] == [152]


def test_watchdog_disabled():
    model = rosebud.Rosebud(wd_limit=8, wd_enable=False)
    issues = rosebud.run_case(watchdog_case(), model=model)
    assert model.wd_trips == 0
    assert [cycle for cycle, port, thread, rob, replay in issues if rob == 0x10] == [31]


class Recorded(rosebud.Rosebud):
    """The model with dispatch open on some lane and the watchdog state, cycle by cycle."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.seen = []

    def step(self, inputs):
        outputs = super().step(inputs)
        self.seen.append((any(outputs.disp_ready), self.wd_state, self.wd_trips))
        return outputs


def test_trip_runs_on_with_enable_cleared():
    class Cleared(Recorded):
        def step(self, inputs):
            if self.wd_state != "open":
                self.wd_enable = False
            return super().step(inputs)

    model = Cleared(wd_limit=8)
    issues = rosebud.run_case(watchdog_case(), model=model)
    assert model.wd_trips == 1 and model.wd_state == "open", (model.wd_trips, model.wd_state)
    assert [cycle for cycle, port, thread, rob, replay in issues if rob == 0x10] == [80]
    assert model.wd_count == 0 and not any(model.wd_port_count)


def test_trip_counts_as_dispatch_opens():
    model = Recorded(wd_limit=8)
    rosebud.run_case(watchdog_case(), model=model)
    counted = [c for c in range(1, len(model.seen)) if model.seen[c][2] != model.seen[c - 1][2]]
    assert len(counted) == 1, counted
    opened = counted[0] + 1
    assert model.seen[counted[0]][1] == "open" and model.seen[counted[0] - 1][1] != "open"
    assert model.seen[opened][0] and not model.seen[opened - 1][0], model.seen[opened - 2 : opened + 1]


# Load writeback and kept L2 misses

def test_writeback_after_late_decision_is_ignored():
    lines = ["disp 0 2 0 01 20 00 00 30", "disp 0 0 0 02 21 20 00 11", "ldwb 15 0 20", "end 60"]
    issues = rosebud.run_case(rosebud.parse_case("\n".join(lines)))
    assert [rob for cycle, port, thread, rob, replay in issues] == [0x01]
    lines[2] = "ldwb 14 0 20"
    issues = rosebud.run_case(rosebud.parse_case("\n".join(lines)))
    assert (19, 0, 0, 0x02, 0) in issues


def test_writeback_tag_needs_destination():
    trace = []
    case = rosebud.parse_case((CASES / "ldwb_no_destination.case").read_text())
    issues = rosebud.run_case(case, trace=trace)
    kept = [line for line in trace if "ldwb f5 kept" in line]
    assert kept == ["  14 ldwb f5 kept by t0:02"], kept
    assert [line for line in trace if "on bus 5" in line] == ["  19 writeback f5 on bus 5"]
    assert [cycle for cycle, port, thread, rob, replay in issues if rob == 0x03] == [22]


def test_mark_drops_kept_l2miss():
    lines = [
        "disp 0 2 0 01 20 00 00 10",
        "disp 0 2 0 02 21 20 00 11",
        "verdict 0 01 1 late",
        "verdict 0 02 1 early",
        "verdict 0 02 1 l2miss 07",
        "verdict 0 02 3 early",
        "end 80",
    ]
    trace = []
    issues = rosebud.run_case(rosebud.parse_case("\n".join(lines)), trace)
    assert not any(" park " in line for line in trace), trace
    assert len([rob for cycle, port, thread, rob, replay in issues if rob == 0x02]) == 4


# Load 02 keeps the L2 miss of its first pass, and its next pass reads tag 20
# not ready at its select. Only a second writer of 20 (uop 03, which the tag
# reuse rule would hold back) clears the tag without a failed slot.
def test_stale_source_mark_drops_kept_l2miss():
    lines = [
        "disp 0 0 0 01 20 00 00 10",
        "disp 0 2 0 02 21 20 00 11",
        "disp 9 1 0 03 20 00 00 10",
        "verdict 0 02 1 early",
        "verdict 0 02 1 l2miss 07",
        "verdict 0 02 3 early",
        "fill 60 07",
        "end 90",
    ]
    trace = []
    issues = rosebud.run_case(rosebud.parse_case("\n".join(lines)), trace)
    assert "  11 mark t0:02 port 2 (tag 20 not ready)" in trace, trace
    assert "  16 l2 miss of t0:02 kept, fill 07" in trace, trace
    assert "  18 kept l2 miss of t0:02 dropped (mark)" in trace, trace
    assert not any(" park " in line for line in trace), trace
    assert [cycle for cycle, port, thread, rob, replay in issues if rob == 0x02] == [7, 14, 21, 28]


# Parking periods

def test_park_beside_younger_l2miss():
    trace = []
    case = rosebud.parse_case((CASES / "period_oldest_wrap.case").read_text())
    issues = rosebud.run_case(case, trace=trace)
    assert "  54 park t0:30 port 2 fill 06" in trace, trace
    assert "  54 park t0:93 port 3" in trace, trace
    assert [cycle for cycle, port, thread, rob, replay in issues if rob == 0x93] == [50, 94]


# Load failures

def test_marked_load_fails_slot_next_cycle():
    trace = []
    case = rosebud.parse_case((CASES / "dr03_pointer_chase_tlb.case").read_text())
    rosebud.run_case(case, trace=trace)
    failed = {}
    for line in trace:
        words = line.split()
        if words[1] == "slot" and words[3] == "fails":
            failed.setdefault(int(words[2]), int(words[0]))
    # 01 fails on its own verdict, 03 and 02 are sent by the mark in 15
    assert failed == {0: 15, 2: 19, 1: 20}, failed


def test_mark_park_keeps_slot_for_failure():
    trace = []
    case = rosebud.parse_case((CASES / "dr17_period_end_chain.case").read_text())
    issues = rosebud.run_case(case, trace=trace)
    events = [line.split(maxsplit=1) for line in trace]
    events = [(int(cycle), text) for cycle, text in events]
    # 05 parks in 21, fails slot 2 in 22 and only then frees it
    assert (22, "slot 2 fails late") in events
    assert events.index((22, "slot 2 fails late")) < events.index((22, "slot 2 freed by t0:05"))
    assert (27, "park t0:06 port 0") in events
    last = {rob: cycle for cycle, port, thread, rob, replay in issues}
    assert last[0x06] >= last[0x05] + 4, last



def test_early_decision_mark_parks():
    # The load's slot marks 8a at its early decision, and 8a parks at that
    # decision or, when a late replay takes its early slot, at its late claim.
    for name, port, park in (("early_decision_park_mark", 3, 120), ("early_decision_park_mark_lost", 2, 125)):
        trace = []
        case = rosebud.parse_case((CASES / f"{name}.case").read_text())
        issues = rosebud.run_case(case, trace=trace)
        assert f"{park:>4} park t0:8a port {port}" in trace, name
        passes = [cycle for cycle, issue_port, thread, rob, replay in issues if rob == 0x8a]
        assert passes == [116], (name, passes)


def test_l2park_decided_replay_parks_late():
    # A load parks on an L2 miss in the cycle in which the early replay of a
    # younger uop is decided and sent round the late loop, by a lost early
    # slot or by a late mark. The uop parks at its late claim.
    for name, rob, park, passes_seen in (("l2park_early_slot_lost", 0x8a, 125, [116]),
                                         ("l2park_late_mark", 0x8d, 128, [119])):
        trace = []
        case = rosebud.parse_case((CASES / f"{name}.case").read_text())
        issues = rosebud.run_case(case, trace=trace)
        assert f"{park:>4} park t0:{rob:02x} port 2" in trace, name
        passes = [cycle for cycle, issue_port, thread, r, replay in issues if r == rob]
        assert passes == passes_seen, (name, passes)


# Flush epochs

def test_park_advances_epoch():
    model = rosebud.Rosebud()
    case = rosebud.parse_case((CASES / "murphi_epoch_join.case").read_text())
    issues = rosebud.run_case(case, model=model)
    assert model.epoch[0] == 2, model.epoch
    assert [cycle for cycle, *_rest in issues] == [6]


def test_wrong_epoch_record_is_caught():
    class Joined(rosebud.Rosebud):
        def flush(self, thread, rob, f, t):
            super().flush(thread, rob, f, t)
            self.epoch_rob[thread] = [None] * rosebud.EPOCHS

    case = rosebud.parse_case((CASES / "murphi_epoch_join.case").read_text())
    try:
        rosebud.run_case(case, model=Joined())
    except rosebud.ModelError as error:
        assert "epochs disagree" in str(error)
        return
    raise AssertionError("a flushed word left its queue unnoticed")


def test_waiting_flush_drops_flushed_load():
    trace = []
    model = rosebud.Rosebud(trace=trace)
    case = rosebud.parse_case((CASES / "flush_epoch_wait.case").read_text())
    issues = rosebud.run_case(case, trace=trace, model=model)
    assert "  75 flush of thread 0 waits for epoch 0 to empty" in trace, trace
    assert "  92 drop flushed t0:02 port 2" in trace, trace
    assert "  93 epoch of thread 0 advances to 0" in trace, trace
    loads = [(cycle, rob) for cycle, port, thread, rob, replay in issues if port == rosebud.LOAD_PORT]
    assert [cycle for cycle, rob in loads if rob == 0x02] == [8, 15]
    assert loads[-2:] == [(91, 0x01), (99, 0x00)], loads


# Load 01 parks with epoch 0, and three flushes after dispatches take the
# epoch to 3. The last advance comes in 22 while epoch 0 is still held, so
# every lane is closed in 22 and uop 10 offered then moves after the hold.
def advance_cycle_lines():
    """Load 01 parks with epoch 0, and three flushes advance thread 0 to epoch 3 in 22.

    Uop 11 moves in 21, so the flush of 22 would advance. Load 10 moves in 22,
    the cycle of that flush, which does not remove it, and parks on its own L2
    miss while load 01 still waits for its fill.
    """
    return [
        "disp 0 2 0 01 20 00 00 10",
        "verdict 0 01 1 l2miss 03",
        "disp 16 0 0 10 30 00 00 10",
        "flush 17 0 0f",
        "disp 18 0 0 10 31 00 00 10",
        "flush 19 0 0f",
        "disp 20 0 0 10 32 00 00 10",
        "flush 21 0 0f",
        "disp 21 1 0 11 34 00 00 10",
        "disp 22 2 0 10 33 00 00 10",
        "verdict 0 10 1 l2miss 05",
        "flush 22 0 0f",
        "fill 80 03",
        "end 120",
    ]


def test_flush_after_advance_joins(model_class=rosebud.Rosebud):
    issues = rosebud.run_case(rosebud.parse_case("\n".join(advance_cycle_lines())), model=model_class())
    passes = [cycle for cycle, port, thread, rob, replay in issues if rob == 0x10]
    assert len(passes) == 2 and passes[0] == 28, passes


def random_flushes(seed):
    """Loads and stores of both threads under many flushes and L2 misses."""
    rng = random.Random(seed)
    lines, rob, cycle = [], [1, 1], 0
    for _ in range(rng.randint(10, 50)):
        thread, port = rng.randint(0, 1), rng.choice([0, 2, 2, 3])
        cycle += rng.choice([0, 1, 2, 3])
        flags, dst = ("10", 0x10 + rng.randint(0, 0x60)) if port != 3 else ("00", 0)
        lines.append(f"disp {cycle} {port} {thread} {rob[thread]:02x} {dst:02x} 00 00 {flags}")
        if port == rosebud.LOAD_PORT and rng.random() < 0.5:
            lines.append(f"verdict {thread} {rob[thread]:02x} 1 l2miss {rng.randint(1, 3):02x}")
        elif port != 0 and rng.random() < 0.4:
            lines.append(f"verdict {thread} {rob[thread]:02x} 1 {rng.choice(['early', 'late'])}")
        rob[thread] += 1
    for flush in sorted(set(rng.randint(5, cycle + 120) for _ in range(rng.randint(15, 40)))):
        thread = rng.randint(0, 1)
        lines.append(f"flush {flush} {thread} {rng.randint(0, rob[thread]):02x}")
    lines += [f"fill {fill} {rng.randint(1, 3):02x}" for fill in range(40, 400, 37)]
    lines.append("end 500")
    return "\n".join(lines)


# Every head checks its epoch verdict against the flushes that covered it,
# so a wrap onto a parked word raises a ModelError.
def test_flush_epochs_agree_with_flushes(seeds=range(300)):
    for seed in seeds:
        case = rosebud.parse_case(random_flushes(seed))
        try:
            rosebud.run_case(case)
        except rosebud.CaseError:
            continue
        except rosebud.ModelError as error:
            raise AssertionError(f"seed {seed}: {error}") from None


# Replay order

def random_chain(seed, failures=None):
    """Uops of both threads reading recent results, with one failed check.

    The failed check can be an L2 miss, so a chain can park behind its load
    and be released before all of it has parked. With failures set, up to
    that many checked uops fail early or late on their first one to three
    passes instead, so that failures overlap in one chain.
    """
    rng = random.Random(seed)
    lines, producers, uops, checked = [], {0: [], 1: []}, {}, []
    rob, tag, cycle = [1, 1], 0x10, 0
    for _ in range(rng.randint(10, 40)):
        thread = rng.randint(0, 1)
        port = rng.choice([0, 0, 1, 1, 2, 2, 3])
        cycle += rng.choice([0, 0, 1, 1, 2])
        sources, flags = [], 0
        for j in range(2):
            if producers[thread] and rng.random() < 0.7:
                sources.append(rng.choice(producers[thread][-6:]))
                flags |= 1 << 2 * j
            else:
                sources.append(0)
        dst = 0
        if port != 3:
            dst, tag = tag, tag + 1
            flags |= 0x10
            producers[thread].append(dst)
        key = (thread, rob[thread])
        lines.append(f"disp {cycle} {port} {thread} {key[1]:02x} {dst:02x} {sources[0]:02x} {sources[1]:02x} {flags:02x}")
        uops[key] = (port, dst, [tag for j, tag in enumerate(sources) if flags >> 2 * j & 1])
        if port >= 2:
            checked.append((key, port))
        rob[thread] += 1
    if failures is not None:
        failing = {rng.choice(checked)[0] for _ in range(failures)} if checked else set()
        for thread, number in sorted(failing):
            for count in range(1, rng.randint(1, 3) + 1):
                lines.append(f"verdict {thread} {number:02x} {count} {rng.choice(['early', 'late'])}")
    elif checked:
        (thread, number), port = rng.choice(checked)
        kinds = ["early", "late"] + (["l2miss"] * 2 if port == rosebud.LOAD_PORT else [])
        kind = rng.choice(kinds)
        if kind == "l2miss":
            # The fill can come before the verdict, just after the park or
            # much later, and a last one makes sure the load is released.
            lines.append(f"verdict {thread} {number:02x} 1 l2miss 07")
            lines.append(f"fill {rng.randint(cycle, cycle + 40)} 07")
            lines.append("fill 250 07")
        else:
            lines.append(f"verdict {thread} {number:02x} 1 {kind}")
    lines.append("end 300")
    return "\n".join(lines), uops


def stale_orders(seed, failures=None):
    """Consumers whose last issue comes too early for their producer's last."""
    text, uops = random_chain(seed, failures)
    last = {}
    for cycle, port, thread, rob, replay in rosebud.run_case(rosebud.parse_case(text)):
        last[(thread, rob)] = cycle
    writer = {dst: key for key, (port, dst, sources) in uops.items() if dst}
    found = []
    for key, (port, dst, sources) in uops.items():
        assert key in last, f"seed {seed}: {key} never issued"
        for tag in sources:
            producer = writer[tag]
            latency = 4 if uops[producer][0] == rosebud.LOAD_PORT else 1
            if last[key] < last[producer] + latency:
                found.append(f"seed {seed}: {key} before {producer}")
    return found


def test_consumers_follow_producers(seeds=range(200)):
    for seed in seeds:
        found = stale_orders(seed)
        assert not found, found[0]


# Seeds 1100 to 1299 hold a chain in which a carried mark gave a producer
# one more replay than its consumer.
def test_consumers_follow_producers_after_repeated_failures(seeds=range(1100, 1300)):
    for seed in seeds:
        found = stale_orders(seed, failures=6)
        assert not found, found[0]


def test_loop_pass_waits_for_marked_producer():
    trace = []
    case = rosebud.parse_case((CASES / "dr18_carried_mark_consumer.case").read_text())
    issues = rosebud.run_case(case, trace=trace)
    assert "  50 mark t0:04 port 1 (tag 12 not ready)" in trace
    last = {rob: cycle for cycle, port, thread, rob, replay in issues}
    assert last[0x04] >= last[0x03] + 1, last


# Case reader

def test_bad_case_lines_fail():
    for text in ("disp 0 4 0 01 10 00 00 10\nend 5", "wait 3\nend 5", "disp 0 0 0 01\nend 5", "disp 0 0 0 01 10 00 00 10"):
        try:
            rosebud.parse_case(text)
        except rosebud.CaseError:
            continue
        raise AssertionError(f"accepted: {text!r}")


def test_verdict_on_alu_port_fails():
    case = rosebud.parse_case("disp 0 0 0 01 10 00 00 10\nverdict 0 01 1 early\nend 10")
    try:
        rosebud.run_case(case)
    except rosebud.CaseError:
        return
    raise AssertionError("verdict for an ALU uop accepted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of cases to check")
    parser.add_argument("--stress", type=int, metavar="SEEDS", help="count stale orders over this many seeds and stop")
    parser.add_argument("--failures", type=int, help="failing uops in each stress seed (default: one failed check)")
    args = parser.parse_args()

    if args.stress:
        found = [item for seed in range(args.stress) for item in stale_orders(seed, args.failures)]
        seeds = {item.split(":")[0] for item in found}
        print("\n".join(found))
        print(f"{len(found)} stale orders in {len(seeds)} of {args.stress} seeds")
        return 1 if found else 0

    tests = [(name, item) for name, item in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            if "folder" in test.__code__.co_varnames[: test.__code__.co_argcount]:
                test(folder=args.cases)
            else:
                test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
