# Caracara-SLC reference model

from collections import OrderedDict
from dataclasses import dataclass, field
import copy
import itertools

AGENTS = 16
BANKS = 4
CACHE_SETS = 128
CACHE_WAYS = 8
DIRECTORY_SETS = 256
DIRECTORY_WAYS = 8
SPILL_SLOTS = 8

RD_SHARED = 0
RD_UNIQUE = 1
WR_BACK = 2
EVICT = 3
SNP_ACK = 4

DATA = 0
DONE = 1
RETRY = 2
ERROR = 3

INVALID = 0
SHARED = 1
UNIQUE = 2

# Counter indexes, in register order
LOOKUP = 0
HIT = 1
MISS = 2
RETRIES = 3
BACK_INVALIDATE = 4
SPILL = 5
REFETCH = 6
CORRECTED = 7

# Agent line states
A_INVALID = "I"
A_SHARED = "S"
A_UNIQUE = "U"
A_MODIFIED = "M"
A_WRITEBACK = "WB"


def bank_of(line):
    return line & 0x3


def cache_set_of(line):
    return (line >> 2) & 0x7F


def directory_set_of(line):
    return (line >> 2) & 0xFF


def directory_tag_of(line):
    return line >> 10


def partial_tag_of(tag):
    return tag & 0x3FFF


@dataclass
class Record:
    tag: int
    presence: int = 0
    state: int = INVALID


@dataclass
class Outcome:
    response: int
    version: int = None
    snoops: list = field(default_factory=list)


class Bank:
    """One bank: data array, directory and spill lines."""

    def __init__(self):
        # Each cache set maps a key to [dirty, version]; a spill line's key is ("spill", directory set).
        self.cache = [OrderedDict() for _ in range(CACHE_SETS)]
        self.directory = [[None] * DIRECTORY_WAYS for _ in range(DIRECTORY_SETS)]
        self.summary = [[None] * DIRECTORY_WAYS for _ in range(DIRECTORY_SETS)]
        self.spill = {}
        self.counters = [0] * 8


class Cluster:
    """The four banks, DRAM and the agents' own views, one request at a time."""

    def __init__(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.dram = {}
        self.agents = {}
        self.pending_writeback = set()
        self.snoops = []

    # Agents
    def agent_state(self, agent, line):
        return self.agents.get((agent, line), (A_INVALID, None))

    def set_agent(self, agent, line, state, version=None):
        if state == A_INVALID:
            self.agents.pop((agent, line), None)
        else:
            self.agents[(agent, line)] = (state, version)

    def modify(self, agent, line, version):
        state, _ = self.agent_state(agent, line)
        if state not in (A_UNIQUE, A_MODIFIED):
            raise ValueError(f"agent {agent} modifies line {line:#x} in state {state}")
        self.set_agent(agent, line, A_MODIFIED, version)

    def drop(self, agent, line):
        state, _ = self.agent_state(agent, line)
        if state in (A_MODIFIED, A_WRITEBACK):
            raise ValueError(f"agent {agent} drops dirty line {line:#x}")
        self.set_agent(agent, line, A_INVALID)

    # Back-invalidation, answered by every target at once
    def back_invalidate(self, line, targets):
        bank = self.banks[bank_of(line)]
        bank.counters[BACK_INVALIDATE] += 1
        bank.counters[LOOKUP] += 1
        self.snoops.append((line, targets))
        data = None
        pending = None
        for agent in range(AGENTS):
            if not targets >> agent & 1:
                continue
            state, version = self.agent_state(agent, line)
            if state == A_MODIFIED:
                data = version
                self.set_agent(agent, line, A_INVALID)
            elif state == A_WRITEBACK:
                pending = (agent, version)
            else:
                self.set_agent(agent, line, A_INVALID)
        if data is not None:
            self.write_cache(line, data)
        elif pending is not None:
            self.write_cache(line, pending[1])
            self.pending_writeback.add((pending[0], line))

    # Data array
    def cache_lookup(self, line):
        entries = self.banks[bank_of(line)].cache[cache_set_of(line)]
        if line in entries:
            entries.move_to_end(line)
            return entries[line]
        return None

    def make_room(self, bank_index, cache_set):
        bank = self.banks[bank_index]
        entries = bank.cache[cache_set]
        if len(entries) < CACHE_WAYS:
            return
        victim, (dirty, version) = next(iter(entries.items()))
        del entries[victim]
        if isinstance(victim, tuple):
            self.evict_spill_line(bank_index, victim[1])
        elif dirty:
            self.dram[victim] = version

    def write_cache(self, line, version):
        entry = self.cache_lookup(line)
        if entry is None:
            self.make_room(bank_of(line), cache_set_of(line))
            self.banks[bank_of(line)].cache[cache_set_of(line)][line] = [True, version]
        else:
            entry[0] = True
            entry[1] = version

    def read_data(self, line):
        bank = self.banks[bank_of(line)]
        entry = self.cache_lookup(line)
        if entry is not None:
            bank.counters[HIT] += 1
            return entry[1]
        bank.counters[MISS] += 1
        version = self.dram.get(line, 0)
        self.make_room(bank_of(line), cache_set_of(line))
        bank.cache[cache_set_of(line)][line] = [False, version]
        return version

    # Spill lines
    def touch_spill_line(self, bank_index, directory_set):
        entries = self.banks[bank_index].cache[directory_set & 0x7F]
        key = ("spill", directory_set)
        if key in entries:
            entries.move_to_end(key)
            return
        self.make_room(bank_index, directory_set & 0x7F)
        entries[key] = [False, None]

    def evict_spill_line(self, bank_index, directory_set):
        bank = self.banks[bank_index]
        slots = bank.spill.pop(directory_set, [None] * SPILL_SLOTS)
        bank.summary[directory_set] = [None] * DIRECTORY_WAYS
        for record in slots:
            if record is not None and record.presence:
                line = record.tag << 10 | directory_set << 2 | bank_index
                self.back_invalidate(line, record.presence)

    def spill_record(self, bank_index, directory_set, way, record):
        bank = self.banks[bank_index]
        slots = bank.spill.setdefault(directory_set, [None] * SPILL_SLOTS)
        self.touch_spill_line(bank_index, directory_set)
        slots = bank.spill.setdefault(directory_set, [None] * SPILL_SLOTS)
        slots[way] = record
        bank.summary[directory_set][way] = partial_tag_of(record.tag)
        bank.counters[SPILL] += 1

    # Directory
    def find_record(self, line):
        bank_index = bank_of(line)
        bank = self.banks[bank_index]
        directory_set = directory_set_of(line)
        tag = directory_tag_of(line)
        ways = bank.directory[directory_set]
        for record in ways:
            if record is not None and record.state != INVALID and record.tag == tag:
                return record
        for way, summary in enumerate(bank.summary[directory_set]):
            if summary is None or summary != partial_tag_of(tag):
                continue
            bank.counters[REFETCH] += 1
            self.touch_spill_line(bank_index, directory_set)
            slots = bank.spill.get(directory_set, [None] * SPILL_SLOTS)
            spilled = slots[way]
            if spilled is not None and spilled.tag == tag:
                victim = ways[way]
                slots[way] = None
                bank.summary[directory_set][way] = None
                if victim is not None and victim.state != INVALID:
                    self.spill_record(bank_index, directory_set, way, victim)
                ways[way] = spilled
                return spilled
        return None

    def allocate_record(self, line):
        bank_index = bank_of(line)
        bank = self.banks[bank_index]
        directory_set = directory_set_of(line)
        ways = bank.directory[directory_set]
        record = Record(directory_tag_of(line))
        for way in range(DIRECTORY_WAYS):
            if ways[way] is None or ways[way].state == INVALID:
                ways[way] = record
                return record
        slots = bank.spill.get(directory_set, [None] * SPILL_SLOTS)
        free = [way for way in range(DIRECTORY_WAYS) if slots[way] is None]
        if free:
            way = free[0]
        else:
            way = 0
            room = slots[way]
            slots[way] = None
            bank.summary[directory_set][way] = None
            spilled_line = room.tag << 10 | directory_set << 2 | bank_index
            self.back_invalidate(spilled_line, room.presence)
        self.spill_record(bank_index, directory_set, way, ways[way])
        ways[way] = record
        return record

    # Requests
    def request(self, opcode, agent, line, version=None):
        bank = self.banks[bank_of(line)]
        bank.counters[LOOKUP] += 1
        self.snoops = []
        mask = 1 << agent
        if opcode == RD_SHARED or opcode == RD_UNIQUE:
            record = self.find_record(line)
            if record is None:
                record = self.allocate_record(line)
            others = record.presence & ~mask
            if opcode == RD_SHARED and record.state == UNIQUE and others:
                self.back_invalidate(line, others)
                record.presence &= mask
            if opcode == RD_UNIQUE and others:
                self.back_invalidate(line, others)
                record.presence &= mask
            data = self.read_data(line)
            if opcode == RD_SHARED:
                record.presence |= mask
                record.state = SHARED
                self.set_agent(agent, line, A_SHARED, data)
            else:
                record.presence = mask
                record.state = UNIQUE
                self.set_agent(agent, line, A_UNIQUE, data)
            return Outcome(DATA, data, self.snoops)
        if opcode == WR_BACK:
            state, held = self.agent_state(agent, line)
            written = held if held is not None else version
            if (agent, line) in self.pending_writeback:
                self.pending_writeback.discard((agent, line))
                self.set_agent(agent, line, A_INVALID)
                return Outcome(DONE, None, self.snoops)
            record = self.find_record(line)
            if record is not None and record.state == UNIQUE and record.presence == mask:
                self.write_cache(line, written)
                record.presence = 0
                record.state = INVALID
                self.set_agent(agent, line, A_INVALID)
                return Outcome(DONE, None, self.snoops)
            return Outcome(ERROR, None, self.snoops)
        if opcode == EVICT:
            record = self.find_record(line)
            if record is not None:
                record.presence &= ~mask
                if not record.presence:
                    record.state = INVALID
            self.set_agent(agent, line, A_INVALID)
            return Outcome(DONE, None, self.snoops)
        return Outcome(ERROR, None, self.snoops)

    def send(self, opcode, agent, line, version=None):
        """Sending a WR_BACK or EVICT changes the agent before the cluster sees it."""
        if opcode == WR_BACK:
            state, held = self.agent_state(agent, line)
            if state in (A_UNIQUE, A_MODIFIED):
                self.set_agent(agent, line, A_WRITEBACK, held)
        if opcode == EVICT:
            self.set_agent(agent, line, A_INVALID)

    def counter(self, bank, index):
        return self.banks[bank].counters[index] & 0xFFFFFFFF


# Case files

KIND_END = 0
KIND_REQUEST = 1
KIND_ISSUE = 2
KIND_QUIET = 3
KIND_MODIFY = 4
KIND_COUNTER = 5
KIND_DROP = 6
FLAG_SNOOPS = 1
FLAG_HOLD = 2
FLAG_TOTAL = 4
NO_VERSION = 0xFF


@dataclass
class Step:
    number: int
    kind: int
    opcode: int
    agent: int
    port: int
    response: int
    flags: int
    version: int
    alternative: int
    targets: int
    delay: int
    value: int
    line: int
    text: str


def parse_step(number, text):
    word = int(text.replace("_", ""), 16)
    return Step(number=number, kind=word >> 124 & 0xF, opcode=word >> 120 & 0x7, agent=word >> 116 & 0xF,
                port=word >> 112 & 0xF, response=word >> 108 & 0x3, flags=word >> 104 & 0xF,
                version=word >> 96 & 0xFF, alternative=word >> 88 & 0xFF, targets=word >> 72 & 0xFFFF,
                delay=word >> 64 & 0xFF, value=word >> 36 & 0xFFFFFFF, line=word & 0x3FFFFFFFF, text=text)


def read_case(path):
    steps = []
    with open(path) as handle:
        for raw in handle:
            text = raw.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                raise ValueError(f"{path}: address records are not used in case files")
            steps.append(parse_step(len(steps), text))
    return steps


def serial_orders(group):
    """Every order of a group that keeps each port's order and puts held requests last."""
    held = [step for step in group if step.flags & FLAG_HOLD]
    free = [step for step in group if not step.flags & FLAG_HOLD]
    for order in itertools.permutations(free):
        ports_ok = all(
            order.index(first) < order.index(second)
            for first, second in itertools.combinations(free, 2)
            if first.port == second.port
        )
        if ports_ok:
            yield list(order) + held


class CaseRun:
    """Runs one case file on the model and lists every disagreement with its recorded results."""

    def __init__(self, steps):
        self.steps = steps
        self.cluster = Cluster()
        self.problems = []
        self.since_quiet = {}
        self.total = {}
        self.checks = 0

    def note(self, step, message):
        self.problems.append(f"step {step.number} ({step.text}): {message}")

    def record_snoops(self, cluster, unions):
        for line, targets in cluster.snoops:
            unions[line] = unions.get(line, 0) | targets

    def check_request(self, step, outcome):
        self.checks += 1
        if outcome.response != step.response:
            self.note(step, f"model responds {outcome.response}, the case records {step.response}")
        if outcome.response == DATA:
            allowed = {value for value in (step.version, step.alternative) if value != NO_VERSION}
            if outcome.version not in allowed:
                self.note(step, f"model returns version {outcome.version}, the case records {sorted(allowed)}")

    def run_group(self, group, quiet_step):
        results = []
        for order in serial_orders(group):
            cluster = copy.deepcopy(self.cluster)
            unions = {}
            outcomes = {}
            for step in group:
                cluster.send(step.opcode, step.agent, step.line, step.version)
            for step in order:
                outcome = cluster.request(step.opcode, step.agent, step.line, step.version)
                self.record_snoops(cluster, unions)
                outcomes[step.number] = outcome
            results.append((cluster, unions, outcomes))
        for step in group:
            for _, _, outcomes in results:
                self.check_request(step, outcomes[step.number])
        if quiet_step is not None and quiet_step.flags & (FLAG_SNOOPS | FLAG_TOTAL):
            seen = {unions.get(quiet_step.line, 0) | (self.total.get(quiet_step.line, 0)
                                                       if quiet_step.flags & FLAG_TOTAL else 0)
                    for _, unions, _ in results}
            self.checks += 1
            if seen != {quiet_step.targets}:
                self.note(quiet_step, f"model snoop targets {sorted(seen)}, the case records {quiet_step.targets:#06x}")
        self.cluster = results[0][0]
        for line, targets in results[0][1].items():
            self.total[line] = self.total.get(line, 0) | targets

    def run(self):
        group = []
        for step in self.steps:
            if step.kind == KIND_END:
                break
            if step.kind == KIND_ISSUE:
                group.append(step)
                continue
            if group and step.kind != KIND_QUIET:
                self.run_group(group, None)
                group = []
            if step.kind == KIND_QUIET:
                self.run_group(group, step)
                group = []
            elif step.kind == KIND_REQUEST:
                self.run_group([step], step)
            elif step.kind == KIND_MODIFY:
                self.cluster.modify(step.agent, step.line, step.version)
            elif step.kind == KIND_DROP:
                self.cluster.drop(step.agent, step.line)
            elif step.kind == KIND_COUNTER:
                self.checks += 1
                value = self.cluster.counter(step.agent, step.port)
                if value != step.value:
                    self.note(step, f"model counter {step.port} of bank {step.agent} is {value}, the case records {step.value}")
            else:
                self.note(step, f"unknown kind {step.kind}")
        if group:
            self.run_group(group, None)
        return self.problems
