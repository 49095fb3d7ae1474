import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import schedule  # noqa: E402
from schedule import Request, check, run_schedule, simulate, slot_lengths, slot_program  # noqa: E402


def kinds(failures):
    return {failure.split(":")[0] for failure in failures}


# CONTRACT PROGRAMS

@pytest.mark.parametrize("lanes", [2, 4])
@pytest.mark.parametrize("lines, batches", [([5], 4), ([3, 12], 3), (list(range(15)), 2), ([6, 6, 9], 2)])
def test_schedule_holds(lanes, lines, batches):
    trace, failures = run_schedule(slot_program(lanes), [Request(10, batches, lines)])
    assert failures == []
    lengths = slot_lengths(trace)
    assert len(lengths) == batches - 1
    assert all(length == 272 // lanes for _, _, length in lengths)
    assert len(trace.slots) == 1 + batches * len(lines) * 4


@pytest.mark.parametrize("lanes", [2, 4])
def test_schedule_over_requests_and_held_results(lanes):
    requests = [
        Request(30, 3, [1, 2]),
        Request(31, 2, [7], "finished"),
        Request(32, 1, [4, 8], "finished"),
        Request(32, 1, [9]),
        Request(32, 1, [10], "finished"),
    ]
    trace, failures = run_schedule(slot_program(lanes), requests)
    assert failures == []
    sources = [job.source_job for job in trace.jobs]
    assert sources == [None, None, None, 1, 2, 4, None, 6]
    prologues = [slot for slot in trace.slots if slot[2] is None]
    assert len(prologues) == len(requests)


@pytest.mark.parametrize("lanes", [2, 4])
def test_schedule_with_stream_stalls(lanes):
    generator = random.Random(lanes)
    requests = [Request(0, 5, [3]), Request(3, 2, [4], "finished"), Request(0, 3, [4, 5, 6])]
    trace, failures = run_schedule(slot_program(lanes), requests,
                                   input_valid=lambda cycle: generator.random() < 0.5,
                                   output_ready=lambda cycle: generator.random() < 0.3)
    assert failures == []
    assert not trace.unthrottled


def test_request_naming_a_batch_not_held_is_refused():
    with pytest.raises(ValueError):
        simulate(slot_program(4), [Request(0, 3, [1]), Request(0, 1, [2], "finished")])


def test_write_back_stall_that_never_ends_fails():
    trace, failures = run_schedule(slot_program(4), [Request(0, 1, [1])], output_ready=lambda cycle: False)
    assert trace.stalled
    assert any("no progress" in failure for failure in failures)


def test_command_line_report():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "schedule.py"), "--lanes", "4"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "LANES=4 fifteen downdates: pass" in result.stdout


# BROKEN PROGRAMS

def test_trailing_writes_on_read_parity_collide():
    description = slot_program(2)
    description["tones"][3]["update_reads"] = list(range(16, 136, 2))
    trace, failures = run_schedule(description, [Request(0, 3, [5, 9])])
    assert kinds(failures) == {"ports"}
    assert len(failures) == 4 * 3
    assert all("update_read, update_write" in failure for failure in failures)


def test_last_column_read_in_write_bank_busy_cycles_collides():
    description = slot_program(4)
    description["tones"][3]["column_reads"] = [20, 21, 22, 23]
    _, failures = run_schedule(description, [Request(0, 2, [5, 9])])
    assert "ports" in kinds(failures)
    assert any("column_read, update_write" in failure for failure in failures)


def test_col_k_write_over_trailing_writes_collides():
    description = slot_program(4)
    description["tones"][1]["colk_writes"] = [0, 1, 2, 3]
    _, failures = run_schedule(description, [Request(0, 2, [2])])
    assert any("colk_write, update_write" in failure for failure in failures)


def test_reading_column_k_in_update_pass_does_not_fit():
    description = slot_program(4)
    for tone in description["tones"]:
        tone["update_reads"] = tone["update_reads"] + [64, 65, 66, 67]
    _, failures = run_schedule(description, [Request(0, 2, [2])])
    assert "program" in kinds(failures)


def test_stretched_slot_misses_throughput():
    description = slot_program(4)
    description["slot"] = 69
    _, failures = run_schedule(description, [Request(0, 3, [2, 7])])
    assert kinds(failures) == {"timing"}
    assert any("tone slot 69 cycles, expected 68" in failure for failure in failures)


def test_late_column_read_leaves_scaled_column_unready():
    description = slot_program(4)
    description["tones"][0]["column_reads"] = [60, 61, 62, 63]
    description["tones"][0]["update_reads"] = list(range(4, 60)) + [64, 65, 66, 67]
    _, failures = run_schedule(description, [Request(0, 2, [2])])
    assert "sets" in kinds(failures)
    assert any("scaled column ready" in failure for failure in failures)


def test_early_column_read_overwrites_scaled_column_in_use():
    trace = simulate(slot_program(4), [Request(0, 1, [2])])
    last_use = max(access[0] for access in trace.accesses if access[2] == "update_read" and access[4:] == (0, 0, 0))
    columns = [n for n, access in enumerate(trace.accesses) if access[2] == "column_read" and access[4:] == (0, 0, 2)]
    for offset, position in enumerate(columns):
        access = trace.accesses[position]
        trace.accesses[position] = (last_use - 3 + offset, *access[1:])
    trace.accesses.sort()
    assert any("set overwritten" in failure for failure in check(trace))


def test_writes_trailing_too_far_read_stale_data():
    description = slot_program(2)
    description["write_delay"] = 420
    _, failures = run_schedule(description, [Request(0, 2, [5, 9])])
    assert "data" in kinds(failures)
    assert any("read-after-write" in failure or "stale" in failure for failure in failures)


# BROKEN TRACES

def test_bank_freed_before_last_read_is_caught():
    trace = simulate(slot_program(4), [Request(0, 3, [5, 9])])
    position = next(n for n, role in enumerate(trace.roles) if role[2] == "free")
    cycle, bank, role, job = trace.roles[position]
    trace.roles[position] = (cycle - 10, bank, role, job)
    failures = check(trace)
    assert any("freed or reallocated while still needed" in failure for failure in failures)


def test_missing_write_is_caught():
    trace = simulate(slot_program(2), [Request(0, 2, [5, 9])])
    position = [n for n, access in enumerate(trace.accesses) if access[2] == "update_write"][100]
    del trace.accesses[position]
    failures = check(trace)
    assert kinds(failures) == {"data"}


def test_write_of_previous_downdate_after_read_breaks_order():
    trace = simulate(slot_program(4), [Request(0, 1, [5, 9, 12])])
    reads = [access for access in trace.accesses if access[2] == "update_read" and access[5] == 2]
    target = reads[0]
    position = next(n for n, access in enumerate(trace.accesses)
                    if access[2] == "update_write" and access[5] == 1 and access[3] == target[3])
    write = trace.accesses.pop(position)
    trace.accesses.append((target[0] + 1, *write[1:]))
    trace.accesses.sort()
    failures = check(trace)
    assert any("read-after-write" in failure for failure in failures)


def test_reallocating_a_latest_result_is_caught():
    trace = simulate(slot_program(4), [Request(0, 4, [1])])
    cycle, bank, role, job = [entry for entry in trace.roles if entry[2] == "finished"][-1]
    trace.roles.append((cycle + 1, bank, "loading", job))
    failures = check(trace)
    assert any("one of the two latest results" in failure for failure in failures)


def test_second_access_in_one_cycle_is_caught():
    trace = simulate(slot_program(2), [Request(0, 1, [5])])
    cycle, bank, *_ = next(access for access in trace.accesses if access[2] == "update_read")
    trace.accesses.append((cycle, bank, "column_read", 0, 0, 0, 1))
    trace.accesses.sort()
    assert "ports" in kinds(check(trace))


def test_program_tables_keep_their_shape():
    for lanes in (2, 4):
        description = slot_program(lanes)
        assert description["slot"] * lanes == 272
        for tone in description["tones"]:
            assert len(tone["update_reads"]) == 60
            assert len(tone["column_reads"]) == 4
            assert len(tone["colk_writes"]) == 4
    with pytest.raises(ValueError):
        slot_program(3)
    assert schedule.update_order(5)[:4] == [(0, 1), (0, 0), (0, 2), (0, 3)]
    assert schedule.column_words(14) == [3, 0, 1, 2]
