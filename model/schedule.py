import argparse
import bisect
import sys
from collections import defaultdict
from dataclasses import dataclass, field

BANKS = 6
TONES = 4
SIZE = 16
WORDS = 4
BEATS = 256
WRITE_DELAY = 8
PIVOT_CHAIN = 34
SRAM_OFFSET = 2  # request time to SRAM edge
DRAIN_LATENCY = 3  # write-back read request to its output buffer
DRAIN_DEPTH = 4  # write-back reads in flight or buffered
REQUEST_GAP = 16
HELD = 2  # latest finished results that must stay held

READS = ("update_read", "column_read", "drain")


# SLOT PROGRAMS

def slot_program(lanes):
    """Slot programs of the micro-architecture at LANES = 2 or 4, as request-time cycles within a slot."""
    if lanes == 2:
        tone = {
            "colk_writes": [1, 3, 5, 7],
            "update_reads": list(range(0, 120, 2)),
            "column_reads": [9, 11, 13, 15],
        }
        return {
            "lanes": 2,
            "slot": 136,
            "write_delay": WRITE_DELAY,
            "tones": [dict(tone) for _ in range(TONES)],
            "prologue": [9, 11, 13, 15],
        }
    if lanes == 4:
        return {
            "lanes": 4,
            "slot": 68,
            "write_delay": WRITE_DELAY,
            "tones": [
                {
                    "colk_writes": [0, 1, 2, 3],
                    "update_reads": list(range(4, 24)) + list(range(28, 68)),
                    "column_reads": [24, 25, 26, 27],
                },
                {
                    "colk_writes": [28, 29, 30, 31],
                    "update_reads": list(range(0, 20)) + list(range(24, 64)),
                    "column_reads": [20, 21, 22, 23],
                },
                {
                    "colk_writes": [4, 5, 6, 7],
                    "update_reads": list(range(0, 20)) + list(range(24, 64)),
                    "column_reads": [20, 21, 22, 23],
                },
                {
                    "colk_writes": [4, 5, 6, 7],
                    "update_reads": list(range(0, 20)) + list(range(24, 64)),
                    "column_reads": [28, 29, 30, 31],
                },
            ],
            "prologue": [28, 29, 30, 31],
        }
    raise ValueError(f"LANES is 2 or 4, not {lanes}")


def column_words(k):
    """Word order of a column read or of one column of the update pass: row k's word first."""
    first = k // 4
    return [first] + [w for w in range(WORDS) if w != first]


def update_order(k):
    """(column, word) of the 60 update reads of a tone for idle line k."""
    return [(j, w) for j in range(SIZE) if j != k for w in column_words(k)]


def address(tone, column, word):
    return tone * 64 + column * 4 + word


# TRACE

@dataclass
class Request:
    first_batch: int
    batch_count: int
    lines: list
    source: str = "stream"


@dataclass
class Job:
    number: int
    request: int
    tag: int
    lines: list
    source_job: object = None


@dataclass
class Trace:
    description: dict
    lanes: int
    jobs: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    roles: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    first_beats: dict = field(default_factory=dict)
    unthrottled: bool = True
    stalled: bool = False
    cycles: int = 0


# SIMULATION

class Scheduler:
    """Cycle-level model of the sequencer, loader, write-back and bank role table."""

    def __init__(self, description, requests, input_valid=None, output_ready=None, limit=None):
        self.program = description
        self.slot = description["slot"]
        self.requests = requests
        self.input_valid = input_valid or (lambda cycle: True)
        self.output_ready = output_ready or (lambda cycle: True)
        self.trace = Trace(description, description["lanes"])
        self.trace.unthrottled = input_valid is None and output_ready is None
        self.limit = limit

        self.role = ["free"] * BANKS
        self.owner = [None] * BANKS
        self.finish_order = []
        self.drained = set()
        self.pending_roles = defaultdict(list)

        self.request_index = -1
        self.request_jobs = []
        self.next_request = 0
        self.tasks = []
        self.next_slot = 0
        self.banks = {}

        self.load_queue = []
        self.load_bank = None
        self.load_count = 0

        self.drain_queue = []
        self.drain_bank = None
        self.drain_job = None
        self.drain_reads = 0
        self.drain_fifo = []
        self.beats_sent = defaultdict(int)

    # ROLE TABLE

    def set_role(self, cycle, bank, role, job):
        self.role[bank] = role
        self.owner[bank] = job
        self.trace.roles.append((cycle, bank, role, job))

    def protected(self):
        """Jobs whose results must stay held: the two latest finishes, newest result per batch."""
        recent = self.finish_order[-HELD:]
        jobs = self.trace.jobs
        newest = {}
        for number in self.finish_order:
            newest[jobs[number].tag] = number
        return {number for number in recent if newest[jobs[number].tag] == number}

    def allocate(self, cycle, role, job):
        """Take a free bank, or else the oldest finished bank that is written back and not protected."""
        bank = None
        for candidate in range(BANKS):
            if self.role[candidate] == "free":
                bank = candidate
                break
        if bank is None:
            protected = self.protected()
            order = {number: position for position, number in enumerate(self.finish_order)}
            candidates = [b for b in range(BANKS)
                          if self.role[b] == "finished" and self.owner[b] in self.drained
                          and self.owner[b] not in protected]
            if candidates:
                bank = min(candidates, key=lambda b: order[self.owner[b]])
        if bank is not None:
            self.set_role(cycle, bank, role, job)
        return bank

    def staged_bank(self, job):
        for bank in range(BANKS):
            if self.role[bank] == "staged" and self.owner[bank] == job:
                return bank
        return None

    def emit(self, cycle, bank, kind, addr, job, downdate=-1, tone=-1):
        self.trace.accesses.append((cycle, bank, kind, addr, job, downdate, tone))

    # REQUESTS

    def accept(self, cycle):
        self.request_index += 1
        request = self.requests[self.request_index]
        self.request_jobs = []
        jobs = self.trace.jobs
        for n in range(request.batch_count):
            tag = request.first_batch + n
            job = Job(len(jobs), self.request_index, tag, list(request.lines))
            if request.source == "finished":
                held = [self.owner[b] for b in range(BANKS)
                        if self.role[b] == "finished" and self.owner[b] in self.protected()
                        and jobs[self.owner[b]].tag == tag]
                if not held:
                    raise ValueError(f"batch {tag} is not held")
                job.source_job = held[0]
            jobs.append(job)
            self.request_jobs.append(job.number)

        for number in self.request_jobs:
            job = jobs[number]
            if job.source_job is None:
                self.load_queue.append(number)
            else:
                bank = [b for b in range(BANKS) if self.role[b] == "finished" and self.owner[b] == job.source_job][0]
                self.set_role(cycle, bank, "staged", number)
        self.drain_queue.extend(self.request_jobs)

        self.tasks = [(self.request_jobs[0], None, None)]
        for number in self.request_jobs:
            for downdate in range(len(jobs[number].lines)):
                for tone in range(TONES):
                    self.tasks.append((number, downdate, tone))
        self.next_slot = cycle

    def request_done(self):
        return all(self.beats_sent[number] == BEATS for number in self.request_jobs)

    # SEQUENCER

    def next_job(self, number):
        position = self.request_jobs.index(number)
        if position + 1 < len(self.request_jobs):
            return self.request_jobs[position + 1]
        return None

    def start_slot(self, cycle):
        number, downdate, tone = self.tasks[0]
        jobs = self.trace.jobs
        job = jobs[number]
        program = self.program

        # prologue
        if downdate is None:
            bank = self.staged_bank(number)
            if bank is None:
                return False
            k = job.lines[0]
            for c, w in zip(program["prologue"], column_words(k)):
                self.emit(cycle + c, bank, "column_read", address(0, k, w), number, 0, 0)
            self.trace.slots.append((cycle, number, None, None))
            return True

        last = downdate == len(job.lines) - 1 and tone == TONES - 1
        following = self.next_job(number)
        if last and following is not None and self.staged_bank(following) is None:
            return False

        if downdate == 0 and tone == 0:
            read_bank = self.staged_bank(number)
            if read_bank is None:
                return False
            write_bank = self.allocate(cycle, "working", number)
            if write_bank is None:
                return False
            self.set_role(cycle, read_bank, "working", number)
            self.banks[number] = (read_bank, write_bank)
        read_bank, write_bank = self.banks[number]
        if downdate % 2:
            read_bank, write_bank = write_bank, read_bank

        tone_program = program["tones"][tone]
        k = job.lines[downdate]
        for c, w in zip(tone_program["colk_writes"], range(WORDS)):
            self.emit(cycle + c, write_bank, "colk_write", address(tone, k, w), number, downdate, tone)
        for c, (j, w) in zip(tone_program["update_reads"], update_order(k)):
            self.emit(cycle + c, read_bank, "update_read", address(tone, j, w), number, downdate, tone)
            self.emit(cycle + c + program["write_delay"], write_bank, "update_write", address(tone, j, w),
                      number, downdate, tone)

        # column of the next tone
        target = None
        if tone < TONES - 1:
            target = (read_bank, number, downdate, tone + 1, k)
        elif not last:
            target = (write_bank, number, downdate + 1, 0, job.lines[downdate + 1])
        elif following is not None:
            target = (self.staged_bank(following), following, 0, 0, jobs[following].lines[0])
        if target is not None:
            bank, owner, next_downdate, next_tone, next_k = target
            for c, w in zip(tone_program["column_reads"], column_words(next_k)):
                self.emit(cycle + c, bank, "column_read", address(next_tone, next_k, w), owner, next_downdate,
                          next_tone)

        if last:
            self.close_job(number, read_bank, write_bank)
        self.trace.slots.append((cycle, number, downdate, tone))
        return True

    def close_job(self, number, read_bank, write_bank):
        """Finish the result bank after its last write and free the other after its last access."""
        last_write = max(a[0] for a in self.trace.accesses if a[1] == write_bank and a[4] == number)
        last_read = max(a[0] for a in self.trace.accesses if a[1] == read_bank and a[4] == number)
        self.pending_roles[last_write + 1].append((write_bank, "finished", number))
        self.pending_roles[last_read + 1].append((read_bank, "free", None))

    # LOADER

    def step_loader(self, cycle):
        if self.load_bank is None and self.load_queue:
            staging = sum(1 for b in range(BANKS) if self.role[b] in ("loading", "staged"))
            if staging < 2:
                self.load_bank = self.allocate(cycle, "loading", self.load_queue[0])
                self.load_count = 0
        if self.load_bank is None or not self.input_valid(cycle):
            return
        number = self.load_queue[0]
        self.emit(cycle, self.load_bank, "load", self.load_count, number)
        self.load_count += 1
        if self.load_count == BEATS:
            self.pending_roles[cycle + 1].append((self.load_bank, "staged", number))
            self.load_queue.pop(0)
            self.load_bank = None

    # WRITE-BACK

    def step_drain(self, cycle):
        if self.drain_fifo and self.drain_fifo[0][0] <= cycle and self.output_ready(cycle):
            _, number = self.drain_fifo.pop(0)
            if self.beats_sent[number] == 0:
                self.trace.first_beats[number] = cycle
            self.beats_sent[number] += 1

        if self.drain_bank is None and self.drain_queue:
            number = self.drain_queue[0]
            banks = [b for b in range(BANKS) if self.role[b] == "finished" and self.owner[b] == number]
            if banks:
                self.drain_bank = banks[0]
                self.drain_job = number
                self.drain_reads = 0
                self.drain_queue.pop(0)
        if self.drain_bank is None or len(self.drain_fifo) >= DRAIN_DEPTH:
            return
        self.emit(cycle, self.drain_bank, "drain", self.drain_reads, self.drain_job)
        self.drain_fifo.append((cycle + DRAIN_LATENCY, self.drain_job))
        self.drain_reads += 1
        if self.drain_reads == BEATS:
            self.drained.add(self.drain_job)
            self.drain_bank = None

    # MAIN LOOP

    def run(self):
        total = sum(r.batch_count * (len(r.lines) * TONES + 1) for r in self.requests)
        limit = self.limit or 4 * (total * self.slot + len(self.requests) * 4 * BEATS) + 10000
        cycle = 0
        while cycle < limit:
            for bank, role, number in self.pending_roles.pop(cycle, []):
                self.set_role(cycle, bank, role, number)
                if role == "finished":
                    self.finish_order.append(number)

            if not self.tasks and self.request_jobs and self.request_done():
                if self.request_index + 1 == len(self.requests):
                    break
                self.next_request = cycle + REQUEST_GAP
                self.request_jobs = []
            if not self.request_jobs and self.request_index + 1 < len(self.requests) and cycle >= self.next_request:
                self.accept(cycle)

            if self.tasks and cycle >= self.next_slot and self.start_slot(cycle):
                self.tasks.pop(0)
                self.next_slot = cycle + self.slot

            self.step_loader(cycle)
            self.step_drain(cycle)
            cycle += 1
        else:
            self.trace.stalled = True
        self.trace.cycles = cycle
        self.trace.accesses.sort()
        return self.trace


def simulate(description, requests, input_valid=None, output_ready=None, limit=None):
    """Run the requests through the slot programs: returns the trace of bank accesses and roles."""
    return Scheduler(description, requests, input_valid, output_ready, limit).run()


# CHECKS

def check_program(trace):
    """Every slot program reads and writes within its slot, with the expected counts."""
    failures = []
    program = trace.description
    slot = program["slot"]
    expected = {"colk_writes": WORDS, "update_reads": SIZE * WORDS - WORDS, "column_reads": WORDS}
    for tone, tone_program in enumerate(program["tones"]):
        for name, count in expected.items():
            cycles = tone_program[name]
            if len(cycles) != count or len(set(cycles)) != count:
                failures.append(f"tone {tone}: {name} has {len(cycles)} entries on {len(set(cycles))} cycles, "
                                f"expected {count}")
            outside = [c for c in cycles if not 0 <= c < slot]
            if outside:
                failures.append(f"tone {tone}: {name} at cycles {outside} outside the {slot}-cycle slot")
    return failures


def check_ports(trace):
    """No SRAM takes two accesses in one cycle, and no path issues two."""
    failures = []
    per_bank = defaultdict(list)
    per_path = defaultdict(int)
    for access in trace.accesses:
        cycle, bank, kind = access[:3]
        per_bank[(cycle, bank)].append(kind)
        per_path[(cycle, kind)] += 1
    for (cycle, bank), kinds in sorted(per_bank.items()):
        if len(kinds) > 1:
            failures.append(f"cycle {cycle}: bank {bank} has {len(kinds)} accesses ({', '.join(sorted(kinds))})")
    for (cycle, kind), count in sorted(per_path.items()):
        if count > 1:
            failures.append(f"cycle {cycle}: {count} {kind} requests on one path")
    return failures


ALLOWED = {
    "load": ("loading",),
    "drain": ("finished",),
    "update_read": ("working",),
    "column_read": ("working", "staged"),
    "update_write": ("working",),
    "colk_write": ("working",),
}


def check_roles(trace):
    """Every access matches its bank's role and owner, and held results are not reallocated."""
    failures = []
    timeline = defaultdict(list)
    for cycle, bank, role, number in trace.roles:
        timeline[bank].append((cycle, role, number))

    def role_at(bank, cycle):
        entries = timeline[bank]
        position = bisect.bisect_right([entry[0] for entry in entries], cycle) - 1
        if position < 0:
            return "free", None
        return entries[position][1], entries[position][2]

    for cycle, bank, kind, addr, number, downdate, tone in trace.accesses:
        role, owner = role_at(bank, cycle)
        if role not in ALLOWED[kind] or owner != number:
            failures.append(f"cycle {cycle}: {kind} of job {number} to bank {bank} while it is {role} "
                            f"for job {owner} (bank freed or reallocated while still needed)")

    # held results
    jobs = trace.jobs
    finished = []
    holding = {}
    for cycle, bank, role, number in sorted(trace.roles, key=lambda entry: entry[0]):
        previous = holding.get(bank)
        if previous is not None and role != "finished":
            recent = finished[-HELD:]
            newest = {}
            for done in finished:
                newest[jobs[done].tag] = done
            consumed = role == "staged" and jobs[number].source_job == previous
            if previous in recent and newest[jobs[previous].tag] == previous and not consumed:
                failures.append(f"cycle {cycle}: bank {bank} taken as {role} while it holds batch "
                                f"{jobs[previous].tag}, one of the two latest results")
            holding.pop(bank)
        if role == "finished":
            finished.append(number)
            holding[bank] = number
    return failures


def check_data(trace):
    """Each read sees the version written by the step before it (read-after-write order, no stale data)."""
    failures = []
    jobs = trace.jobs

    def input_version(number):
        source = jobs[number].source_job
        if source is None:
            return (number, 0)
        return (source, len(jobs[source].lines))

    memory = defaultdict(dict)
    drained = defaultdict(list)
    by_cycle = defaultdict(list)
    for access in trace.accesses:
        by_cycle[access[0]].append(access)

    for cycle in sorted(by_cycle):
        accesses = by_cycle[cycle]
        for _, bank, kind, addr, number, downdate, tone in accesses:
            if kind not in READS:
                continue
            if kind == "drain":
                expected = (number, len(jobs[number].lines))
                drained[number].append(addr)
            elif downdate == 0:
                expected = input_version(number)
            else:
                expected = (number, downdate)
            found = memory[bank].get(addr)
            if found == expected:
                continue
            if found is not None and found[0] == expected[0] and found[1] < expected[1]:
                failures.append(f"cycle {cycle}: {kind} of bank {bank} address {addr} for job {number} "
                                f"downdate {downdate} comes before the write of the step before it "
                                f"(read-after-write order)")
            else:
                failures.append(f"cycle {cycle}: {kind} of bank {bank} address {addr} for job {number} "
                                f"sees stale data {found}, expected {expected}")
        for _, bank, kind, addr, number, downdate, tone in accesses:
            if kind == "load":
                memory[bank][addr] = (number, 0)
            elif kind in ("update_write", "colk_write"):
                memory[bank][addr] = (number, downdate + 1)

    for job in jobs:
        if drained[job.number] != list(range(BEATS)):
            failures.append(f"job {job.number}: write-back read {len(drained[job.number])} beats out of order "
                            f"or incomplete")
    return failures


def check_sets(trace):
    """Scaled-column sets: ready before the first use, not overwritten before the last use."""
    failures = []
    lanes = trace.lanes
    instances = defaultdict(lambda: {"column": [], "uses": []})
    for cycle, bank, kind, addr, number, downdate, tone in trace.accesses:
        key = (number, downdate, tone)
        if kind == "column_read":
            instances[key]["column"].append(cycle)
        elif kind == "update_read":
            instances[key]["uses"].append(cycle + SRAM_OFFSET + 1)
            if lanes == 2:
                instances[key]["uses"].append(cycle + SRAM_OFFSET + 2)
        elif kind == "colk_write":
            instances[key]["uses"].append(cycle - 1)

    # Operand select uses the set in the E1 cycle (half 1 one cycle later at LANES=2); a col-k write needs
    # its data in the cycle before its request. Tones alternate sets, so tone i+2 is the next writer.
    order = sorted((min(value["uses"]), key) for key, value in instances.items() if value["uses"])
    for position, (first_use, key) in enumerate(order):
        columns = instances[key]["column"]
        if len(columns) != WORDS:
            failures.append(f"tone {key}: {len(columns)} column reads, expected {WORDS}")
            continue
        ready = columns[0] + SRAM_OFFSET + PIVOT_CHAIN
        if ready > first_use:
            failures.append(f"tone {key}: scaled column ready at {ready}, first used at {first_use}")
        if position + 2 < len(order):
            successor = order[position + 2][1]
            overwrite = min(instances[successor]["column"], default=None)
            last_use = max(instances[key]["uses"])
            if overwrite is not None and overwrite + SRAM_OFFSET + 1 <= last_use:
                failures.append(f"tone {key}: scaled-column set overwritten at {overwrite + SRAM_OFFSET + 1} "
                                f"by tone {successor}, last used at {last_use}")
    return failures


def slot_lengths(trace):
    """Tone slot per pair of successive batches: first write-back beat interval / (4 x downdates)."""
    lengths = []
    jobs = trace.jobs
    for earlier, later in zip(jobs, jobs[1:]):
        if earlier.request != later.request:
            continue
        if earlier.number not in trace.first_beats or later.number not in trace.first_beats:
            continue
        interval = trace.first_beats[later.number] - trace.first_beats[earlier.number]
        lengths.append((earlier.number, later.number, interval / (TONES * len(later.lines))))
    return lengths


def check_timing(trace):
    """Slots never stretch or overlap, and in steady state every tone slot is 272/LANES cycles."""
    failures = []
    if trace.stalled:
        failures.append(f"no progress: the requests did not complete within {trace.cycles} cycles")
    slot = trace.description["slot"]
    target = 272 // trace.lanes
    for (start, *_), (following, *_) in zip(trace.slots, trace.slots[1:]):
        if following - start < slot:
            failures.append(f"slot at {following} starts {following - start} cycles after the one before")
    if trace.unthrottled:
        for earlier, later, length in slot_lengths(trace):
            if length != target:
                failures.append(f"jobs {earlier} to {later}: tone slot {length:g} cycles, expected {target}")
    return failures


def check(trace):
    """All schedule checks: returns the list of failures, empty when the schedule is sound."""
    failures = []
    for name, checker in (("program", check_program), ("ports", check_ports), ("roles", check_roles),
                          ("data", check_data), ("sets", check_sets), ("timing", check_timing)):
        failures += [f"{name}: {failure}" for failure in checker(trace)]
    return failures


def run_schedule(description, requests, input_valid=None, output_ready=None):
    """Simulate the slot programs over the requests and check them: returns (trace, failures)."""
    trace = simulate(description, requests, input_valid, output_ready)
    return trace, check(trace)


# SCENARIOS

def scenarios():
    """Requests covering single and repeated downdates, batch boundaries and held results."""
    return {
        "one downdate": [Request(0, 4, [5])],
        "two downdates": [Request(8, 4, [3, 12])],
        "fifteen downdates": [Request(100, 3, list(range(15)))],
        "repeated line": [Request(20, 2, [6, 6, 9])],
        "held results": [Request(30, 3, [1, 2]), Request(31, 2, [7], "finished"), Request(32, 1, [4], "finished")],
    }


def main():
    parser = argparse.ArgumentParser(description="Check the bank and tone-slot schedule.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4])
    arguments = parser.parse_args()

    failed = False
    for lanes in arguments.lanes:
        description = slot_program(lanes)
        for name, requests in scenarios().items():
            trace, failures = run_schedule(description, requests)
            lengths = sorted({length for _, _, length in slot_lengths(trace)})
            accesses = len(trace.accesses)
            status = "pass" if not failures else "FAIL"
            print(f"LANES={lanes} {name}: {status}, {trace.cycles} cycles, {accesses} accesses, "
                  f"tone slot {', '.join(f'{length:g}' for length in lengths) or 'n/a'}")
            for failure in failures[:20]:
                print(f"  {failure}")
            failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
