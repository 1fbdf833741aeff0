#!/usr/bin/env python3
# Whirligig-IQ test vectors

import json
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wiq_model as m  # noqa: E402

CASES = m.ROOT / "tests" / "cases"
OUTPUT = m.ROOT / "build" / "vectors"

TAGS = 1 << m.TAG_BITS
BLOCKERS = list(range(TAGS - 64, TAGS))
RECYCLE_CYCLES = 40
INFO_MAGIC = 0x57495101
INFO_WORDS = 16

# Layout of the expected clk outputs. Layout 1 adds the unclamped issue
# reports of banks 4 to 7, which no port shows while the clamp is closed.
CLK_OUT_LAYOUT = 1

DEFAULT_TRAFFIC = {
    "rate": 0.5,
    "banks": list(range(m.BANKS)),
    "idle": 0.0,
    "dep": 0.3,
    "blocked": 0.0,
    "blocked_banks": list(range(m.BANKS)),
    "held": False,
    "wake": [1, 4],
    "noise": 0.2,
    "dup": 0.05,
    "aim": 0.0,
    "every": 1,
    "rotate": 1,
    "all_ready": False,
    "ignore_hold": False,
    "ignore_vec_hold": False,
    "attempt_in_reset": False,
    # Each op waits on a held tag of its own, which only a keep_held or
    # release_held step broadcasts.
    "held_each": False,
    # The chance that each source waits at dispatch on a producer still in
    # flight, drawn for each source alone; None keeps dep, aim and all_ready.
    "wait": None,
    # The share of producers whose result goes out wake_long cycles after
    # issue, and of waiting sources that wait on such a producer.
    "long_share": 0.0,
    "wake_long": None,
    # The source that held_each holds, 0 or 1; None draws it for each op.
    "held_slot": None,
    # Stop presenting to a bank once rename's credits show this many ops in
    # it; None fills the bank.
    "fill": None,
}

# Keys of the register access steps (read, write and snapshot)
ACCESS_KEYS = {"do", "addr", "data", "label", "reset", "pulse", "hold", "core_reset"}


class Tags:
    """Rename's tag pool and scoreboard (ready as of the end of the last cycle)."""

    def __init__(self, rng):
        self.rng = rng
        self.reset()

    def reset(self):
        pool = list(range(TAGS - len(BLOCKERS)))
        self.rng.shuffle(pool)
        self.pool = deque(pool)
        self.returning = deque()
        self.ready = [True] * TAGS
        for tag in BLOCKERS:
            self.ready[tag] = False
        self.recent = deque(maxlen=48)
        self.producers = {}
        self.blockers_used = []

    @property
    def waiting(self):
        """Tags that held ops may be waiting on, for the idle buses."""
        return [tag for tag in self.blockers_used + list(self.recent) if not self.ready[tag]]

    def allocate(self, cycle):
        while self.returning and self.returning[0][0] <= cycle:
            self.pool.append(self.returning.popleft()[1])
        return self.pool.popleft()

    def kept(self, tag, bank):
        self.ready[tag] = False
        self.recent.append(tag)
        self.producers[tag] = bank

    def refused(self, tag):
        self.pool.append(tag)

    def broadcast(self, tag, cycle):
        if tag in BLOCKERS:
            self.ready[tag] = True
            return
        if not self.ready[tag]:
            self.ready[tag] = True
            self.returning.append((cycle + RECYCLE_CYCLES, tag))

    def block(self):
        for tag in BLOCKERS:
            self.ready[tag] = False
        self.blockers_used = []

    def ready_tag(self):
        for _ in range(8):
            tag = self.rng.randrange(TAGS - len(BLOCKERS))
            if self.ready[tag]:
                return tag
        return None


class Clusters:
    """Execution clusters: result tags go out on the buses some cycles after issue."""

    def __init__(self, rng):
        self.rng = rng
        self.due = {}

    def clear(self):
        self.due = {}

    def schedule(self, tag, cycle):
        self.due.setdefault(cycle, []).append(tag)

    def upcoming(self, cycle, ahead):
        return [tag for c in range(cycle, cycle + ahead + 1) for tag in self.due.get(c, [])
                if tag not in BLOCKERS]

    def buses(self, cycle, tags, traffic):
        due = self.due.pop(cycle, [])
        sent, late = due[:m.WAKE_BUSES], due[m.WAKE_BUSES:]
        if late:
            self.due.setdefault(cycle + 1, [])[:0] = late
        valid = [False] * m.WAKE_BUSES
        values = [0] * m.WAKE_BUSES
        for k, tag in enumerate(sent):
            valid[k], values[k] = True, tag

        # fill idle buses with repeats and already-ready tags
        for k in range(len(sent), m.WAKE_BUSES):
            pick = self.rng.random()
            if sent and pick < traffic["dup"]:
                valid[k], values[k] = True, self.rng.choice(sent)
            elif pick < traffic["dup"] + traffic["noise"]:
                tag = tags.ready_tag()
                if tag is not None:
                    valid[k], values[k] = True, tag
            elif self.rng.random() < 0.5:
                values[k] = self.rng.randrange(TAGS)
            elif tags.waiting:
                values[k] = self.rng.choice(tags.waiting)
        order = list(range(m.WAKE_BUSES))
        self.rng.shuffle(order)
        return [valid[k] for k in order], [values[k] for k in order]


class Rename:
    def __init__(self, rng, tags, clusters, reset_delay=2):
        self.rng = rng
        self.tags = tags
        self.clusters = clusters
        self.reset_delay = reset_delay
        self.long = {}
        self.mix = {"sources": 0, "waiting": 0, "long": 0, "no producer": 0}
        self.counters = [m.ENTRIES] * m.BANKS
        self.in_reset = True
        self.saw_hold = False
        self.restart_cycle = 0
        self.blocker = 0
        self.held = set()
        self.stats = {"kept": 0, "dropped": 0, "ignored": 0, "lost": 0}

    def restart(self, cycle):
        self.in_reset = True
        self.saw_hold = False
        self.restart_cycle = cycle
        self.counters = [m.ENTRIES] * m.BANKS
        self.held = set()
        self.tags.reset()
        self.clusters.clear()

    def blocker_tag(self, traffic):
        tag = BLOCKERS[self.blocker // traffic["rotate"] % len(BLOCKERS)]
        if tag not in self.tags.blockers_used:
            self.tags.blockers_used.append(tag)
        return tag

    def source(self, cycle, traffic):
        if traffic["aim"] and self.rng.random() < traffic["aim"]:
            soon = self.clusters.upcoming(cycle, 2)
            if soon:
                return self.rng.choice(soon)
        if self.tags.recent and self.rng.random() < traffic["dep"]:
            return self.rng.choice(self.tags.recent)
        tag = self.tags.ready_tag()
        return tag if tag is not None else self.rng.randrange(TAGS - len(BLOCKERS))

    def mixed_sources(self, traffic):
        """Two sources, each waiting with the chance wait on a producer in flight of a drawn class."""
        sources, ready = [], []
        for _ in range(2):
            self.mix["sources"] += 1
            if self.rng.random() < traffic["wait"]:
                long = bool(traffic["wake_long"]) and self.rng.random() < traffic["long_share"]
                pending = [tag for tag in self.tags.recent if not self.tags.ready[tag]
                           and self.long.get(tag, False) == long]
                if pending:
                    self.mix["waiting"] += 1
                    self.mix["long"] += long
                    sources.append(self.rng.choice(pending))
                    ready.append(False)
                    continue
                self.mix["no producer"] += 1
            tag = self.tags.ready_tag()
            sources.append(tag if tag is not None else self.rng.randrange(TAGS - len(BLOCKERS)))
            ready.append(True)
        return sources, ready

    def mix_report(self, name, label):
        """Print and restart the counts of drawn sources."""
        mix = self.mix
        if mix["sources"]:
            waiting = mix["waiting"]
            print(f"{name}: {label}: {mix['sources']} sources dispatched, {waiting} waiting "
                  f"({100 * waiting / mix['sources']:.1f}%), {mix['long']} of them on long producers "
                  f"({100 * mix['long'] / max(waiting, 1):.1f}%), {mix['no producer']} drawn to wait "
                  f"with no producer in flight")
        else:
            print(f"{name}: {label}: no source drawn to wait")
        self.mix = dict.fromkeys(mix, 0)

    def decide(self, cycle, last, traffic):
        ops = [None] * m.BANKS
        if self.in_reset and not traffic["attempt_in_reset"]:
            return ops
        if traffic["idle"] and self.rng.random() < traffic["idle"]:
            return ops
        if cycle % traffic["every"]:
            return ops
        held = last.cred_hold and not traffic["ignore_hold"]
        if held and not self.in_reset:
            return ops
        used = False
        held_tag = None
        for bank in traffic["banks"]:
            if self.counters[bank] <= 0:
                continue
            if bank in m.ROW_BANKS and last.cred_vec_hold and not traffic["ignore_vec_hold"]:
                continue
            if self.rng.random() >= traffic["rate"]:
                continue
            if traffic["fill"] is not None and self.counters[bank] <= m.ENTRIES - traffic["fill"]:
                continue
            if traffic["wait"] is not None:
                sources, ready = self.mixed_sources(traffic)
            else:
                sources = [self.source(cycle, traffic) for _ in range(2)]
                if traffic["all_ready"]:
                    ready = [True, True]
                else:
                    ready = [self.tags.ready[tag] for tag in sources]

            # Block one source and make the other ready, so that a wrong
            # early wakeup of either source shows as an early issue.
            if bank in traffic["blocked_banks"] and self.rng.random() < traffic["blocked"]:
                held = self.rng.randrange(2)
                sources[held], ready[held] = self.blocker_tag(traffic), False
                other = self.tags.ready_tag()
                if other is not None and self.rng.random() < 0.9:
                    sources[1 - held], ready[1 - held] = other, True

            # Hold the ops of one cycle on a tag of their own, which the
            # group churn broadcasts when it releases their group.
            if traffic["held"]:
                if held_tag is None:
                    held_tag = self.tags.allocate(cycle)
                    self.tags.ready[held_tag] = False
                    self.held.add(held_tag)
                slot = self.rng.randrange(2)
                sources[slot], ready[slot] = held_tag, False
            if traffic["held_each"]:
                own = self.tags.allocate(cycle)
                self.tags.ready[own] = False
                self.held.add(own)
                slot = self.rng.randrange(2) if traffic["held_slot"] is None else traffic["held_slot"]
                sources[slot], ready[slot] = own, False
            dst = self.tags.allocate(cycle)
            self.long[dst] = bool(traffic["wake_long"]) and self.rng.random() < traffic["long_share"]
            ops[bank] = m.Op(sources, ready, dst, self.rng.randrange(512), self.rng.randrange(8))
            used = True
        if used and traffic["blocked"]:
            self.blocker += 1
        return ops

    def execute(self, cycle, out, traffic):
        for bank in range(m.BANKS):
            if out.iss_valid[bank] and out.iss_dst[bank] in self.tags.producers:
                del self.tags.producers[out.iss_dst[bank]]
                low, high = traffic["wake_long"] if self.long.get(out.iss_dst[bank]) else traffic["wake"]
                self.clusters.schedule(out.iss_dst[bank], cycle + self.rng.randint(low, high))

    def observe(self, cycle, inputs, out, report, traffic):
        for bank, outcome in enumerate(report.outcome):
            if outcome is None:
                continue
            op = inputs.ops[bank]
            self.stats[outcome] += 1
            if outcome == "kept":
                self.counters[bank] -= 1
                self.tags.kept(op.dst, bank)
            else:
                if outcome == "dropped":
                    self.counters[bank] -= 1
                self.tags.refused(op.dst)

        # restart the credits at ENTRIES once the reset has been seen through
        if self.in_reset:
            self.saw_hold |= out.cred_hold and cycle > self.restart_cycle + self.reset_delay
            if inputs.rst_n and self.saw_hold and not out.cred_hold:
                self.in_reset = False
        else:
            for bank in range(m.BANKS):
                self.counters[bank] += out.cred_return[bank]

        # Take back the credits of ops lost in the vector row, because the
        # row restarts empty and the block never returns them.
        for bank in m.ROW_BANKS:
            self.counters[bank] += report.lost[bank]
            self.stats["lost"] += report.lost[bank]
        for bank in range(m.BANKS):
            assert 0 <= self.counters[bank] <= m.ENTRIES, f"cycle {cycle}: bank {bank} credits {self.counters[bank]}"

        # Replay ops lost in the vector row outside the block, so their
        # dependents still wake.
        if out.cred_vec_hold:
            for tag, bank in list(self.tags.producers.items()):
                if bank in m.ROW_BANKS:
                    del self.tags.producers[tag]
                    self.clusters.schedule(tag, cycle + 1)


class RegisterMaster:
    """Software on the register port, one access at a time."""

    def __init__(self, rng):
        self.rng = rng
        self.queue = deque()
        self.state = "idle"
        self.current = None
        self.results = []
        self.window = None
        self.raise_at = 0
        self.release_at = 0
        self.req = False
        self.abandon = False
        self.accesses = 0
        self.lower_at = 0
        self.core_reset = None

    def busy(self):
        return bool(self.queue) or self.state != "idle"

    def decide(self, cycle, last):
        inputs = m.RegInputs()
        if self.state == "settle":
            if cycle >= self.release_at + 2:
                self.state = "idle"
            else:
                return inputs

        if self.state == "wait_ack" and last.ack:
            self.results.append((self.current, last.rdata))
            self.state = "wait_low"
            self.lower_at = cycle + self.current.get("hold", 0)
        elif self.state == "wait_low" and not last.ack:
            self.state = "idle"
        if self.state == "wait_low" and cycle >= self.lower_at:
            self.req = False

        if self.state == "idle" and self.queue and not last.ack:
            self.current = self.queue.popleft()
            self.accesses += 1
            self.state = "wait_ack"
            self.req = True
            self.window = None

            # A reset window abandons the access when it ends. A pulse leaves
            # the request up until the acknowledge.
            reset = self.current.get("reset") or self.current.get("pulse")
            self.abandon = "reset" in self.current
            if reset:
                offset, length = reset
                start = cycle + offset
                if offset < 0:
                    start, self.req = cycle, False
                    self.raise_at = cycle - offset
                else:
                    self.raise_at = cycle
                self.window = (start, start + length)

            # Raise a request that meets a core reset one cycle late, so that
            # rst_n can fall up to three clk edges before its perform edge.
            if "core_reset" in self.current:
                self.req, self.raise_at = False, cycle + 1
                self.core_reset = (cycle + 1, *self.current["core_reset"])

        if self.state == "wait_ack" and not self.req and cycle >= self.raise_at:
            self.req = True
        if self.window:
            start, end = self.window
            if start <= cycle < end:
                inputs.reg_rst_n = False
            if cycle >= end:
                self.window = None
                if self.abandon:
                    self.req = False
                    self.state = "settle"
                    self.release_at = end
                    return inputs

        # hold the command until the acknowledge, then let it wander
        if self.state == "wait_ack":
            inputs.write = self.current["write"]
            inputs.addr = self.current["addr"]
            inputs.wdata = self.current["data"]
        else:
            inputs.write = self.rng.random() < 0.5
            inputs.addr = self.rng.randrange(256)
            inputs.wdata = self.rng.getrandbits(32)
        inputs.req = self.req
        return inputs


def encode_clk_inputs(inputs, rng):
    word = 0
    valid = src0 = src0_ready = src1 = src1_ready = dst = payload = op_class = 0
    for bank, op in enumerate(inputs.ops):
        if op is None:
            op = m.Op([rng.randrange(TAGS), rng.randrange(TAGS)], [rng.random() < 0.5, rng.random() < 0.5],
                      rng.randrange(TAGS), rng.randrange(512), rng.randrange(8))
        else:
            valid |= 1 << bank
        src0 |= op.src[0] << 10 * bank
        src0_ready |= int(op.ready[0]) << bank
        src1 |= op.src[1] << 10 * bank
        src1_ready |= int(op.ready[1]) << bank
        dst |= op.dst << 10 * bank
        payload |= op.payload << 9 * bank
        op_class |= op.op_class << 3 * bank
    wake_valid = sum(int(v) << k for k, v in enumerate(inputs.wake_valid))
    wake_tag = sum(t << 10 * k for k, t in enumerate(inputs.wake_tag))
    fields = [(valid, 8), (src0, 80), (src0_ready, 8), (src1, 80), (src1_ready, 8), (dst, 80),
              (payload, 72), (op_class, 24), (wake_valid, 12), (wake_tag, 120),
              (int(inputs.rst_n), 1), (int(inputs.pwr_vec_iso), 1)]
    shift = 0
    for value, width in fields:
        word |= value << shift
        shift += width
    return f"{word:0128x}"


def encode_clk_outputs(out, check, row_reports):
    fields = [
        (sum(int(v) << b for b, v in enumerate(out.iss_valid)), 8),
        (sum(t << 10 * b for b, t in enumerate(out.iss_dst)), 80),
        (sum(p << 9 * b for b, p in enumerate(out.iss_payload)), 72),
        (sum(c << 3 * b for b, c in enumerate(out.iss_class)), 24),
        (sum(int(v) << b for b, v in enumerate(out.cred_return)), 8),
        (int(out.cred_hold), 1),
        (int(out.cred_vec_hold), 1),
        (int(check), 1),
        (sum(int(v) << k for k, v in enumerate(row_reports)), len(m.ROW_BANKS)),
    ]
    word, shift = 0, 0
    for value, width in fields:
        word |= value << shift
        shift += width
    return f"{word:064x}"


def encode_reg_inputs(inputs):
    word = (int(inputs.reg_rst_n) | int(inputs.req) << 1 | int(inputs.write) << 2
            | (inputs.addr & 0xFF) << 3 | (inputs.wdata & m.WORD_MASK) << 11)
    return f"{word:016x}"


def encode_reg_outputs(out, check):
    word = int(out.ack) | out.rdata << 1 | out.rdata_mask << 33 | int(check) << 65
    return f"{word:032x}"


def resolve(value):
    if isinstance(value, str):
        return eval(value, {"__builtins__": {}}, {"ENTRIES": m.ENTRIES})
    return value


class Scenario:
    def __init__(self, case):
        self.case = case
        self.name = case["name"]
        self.rng = random.Random(case["seed"])
        self.tags = Tags(self.rng)
        self.clusters = Clusters(self.rng)
        self.scan_mode = bool(case.get("scan_mode", False))
        self.rename = Rename(self.rng, self.tags, self.clusters, 0 if self.scan_mode else 2)
        self.master = RegisterMaster(self.rng)
        self.model = m.WiqModel(self.scan_mode)
        self.traffic = dict(DEFAULT_TRAFFIC)
        self.steps = deque(case["steps"])
        self.wait_until = None
        self.wait_since = 0
        self.reset_until = -1
        self.planned_reset = None
        self.pwr_vec_iso = False
        self.marks = {}
        self.marked_issues = {}
        self.issues = 0
        self.window_issues = 0
        self.bank_issues = [0] * m.BANKS
        self.groups_used = set()
        self.last_out = None
        self.group_churn = None
        self.done = False

    # script steps
    def advance(self, cycle):
        while self.steps and not self.done:
            if self.wait_until is not None:
                if not self.condition(cycle, self.wait_until):
                    if self.wait_until["what"] != "cycles" and cycle - self.wait_since > self.wait_until.get("timeout", 3000):
                        raise RuntimeError(f"{self.name}: cycle {cycle}: timed out on {self.wait_until}")
                    return
                self.wait_until = None
                self.steps.popleft()
                continue
            step = self.steps[0]
            kind = step["do"]
            if kind in ("wait", "until", "sync"):
                if kind == "wait":
                    step = dict(step, what="cycles", end=cycle + step["cycles"])
                self.wait_until = step if kind != "sync" else {"what": "port_idle", "timeout": 8000}
                self.wait_since = cycle
                continue
            self.steps.popleft()
            if kind == "traffic":
                self.traffic = dict(DEFAULT_TRAFFIC if step.get("fresh") else self.traffic)
                self.traffic.update({k: v for k, v in step.items() if k not in ("do", "fresh")})
                unknown = sorted(set(step) - set(DEFAULT_TRAFFIC) - {"do", "fresh"})
                if unknown:
                    raise ValueError(f"{self.name}: unknown traffic key {', '.join(unknown)}")
            elif kind == "reset":
                self.reset_until = cycle + step["cycles"]
                self.rename.restart(cycle)
            elif kind == "iso":
                self.pwr_vec_iso = bool(step["level"])
            elif kind == "keep_held":
                self.keep_held(step, cycle)
            elif kind == "wake_entries":
                self.wake_entries(step, cycle)
            elif kind == "check_issues":
                self.check_issues(step, cycle)
            elif kind == "mix_report":
                self.rename.mix_report(self.name, step.get("label", f"cycle {cycle}"))
            elif kind == "write":
                self.queue_access(True, step["addr"], step["data"], step)
            elif kind == "read":
                for addr in listify(step["addr"]):
                    self.queue_access(False, addr, 0, step)
            elif kind == "snapshot":
                self.queue_access(True, m.ADDR_SNAPSHOT, 0, step)
                for addr in m.SNAPSHOT_ADDRS:
                    self.queue_access(False, addr, 0, step)
            elif kind == "release":
                which = BLOCKERS if step.get("blockers", "all") == "all" else [BLOCKERS[i] for i in step["blockers"]]
                for k, tag in enumerate(which):
                    self.clusters.schedule(tag, cycle + k * step.get("spacing", 0))
            elif kind == "churn":
                pending = [tag for tag in self.tags.blockers_used if not self.tags.ready[tag]]
                self.rng.shuffle(pending)
                for k, tag in enumerate(pending[:step["count"]]):
                    self.clusters.schedule(tag, cycle + k * step["spacing"])
            elif kind == "release_group":
                for group in listify(step["group"]):
                    self.release_held(self.group_tags(group), cycle)
            elif kind == "release_held":
                self.release_held(sorted(self.rename.held), cycle)
            elif kind == "churn_groups":
                self.group_churn = {"left": step["count"], "spacing": step["spacing"],
                                    "together": step.get("together", 1), "next": cycle}
            elif kind == "block":
                self.tags.block()
            elif kind == "mark":
                self.marks[step["name"]] = cycle
                self.marked_issues[step["name"]] = list(self.bank_issues)
            elif kind == "check_banks":
                since = self.marked_issues[step["since"]]
                idle = [b for b in range(m.BANKS) if self.bank_issues[b] == since[b]]
                assert not idle, f"{self.name}: banks {idle} issued nothing since {step['since']}"
                print(f"  {self.name}: cycle {cycle}: every bank issued since {step['since']}")
            elif kind == "peak":
                live = m.GROUPS - self.model.groups.free_count()
                print(f"  {self.name}: cycle {cycle}: {live} groups live, cred_hold "
                      f"{int(self.last_out.cred_hold)}, free list {self.model.groups.free:04x}")
                assert live == step.get("expect", live), "unexpected peak"
            elif kind == "end":
                self.done = True
            else:
                raise ValueError(f"unknown step {kind}")

    def queue_access(self, write, addr, data, step):
        unknown = sorted(set(step) - ACCESS_KEYS)
        if unknown:
            raise ValueError(f"{self.name}: unknown access key {', '.join(unknown)}")
        if "reset" in step and "core_reset" in step:
            raise ValueError(f"{self.name}: an access takes reset or core_reset, not both")
        access = {"write": write, "addr": resolve(addr), "data": resolve(data) & m.WORD_MASK,
                  "label": step.get("label", "")}
        for key in ("reset", "pulse", "hold", "core_reset"):
            if key in step:
                access[key] = step[key]
        self.master.queue.append(access)

    def plan_core_reset(self, raise_index, distance, cycles):
        """Lower rst_n distance clk edges after the perform edge of a request raised at a reg_clk edge."""
        raise_ps = m.REG_FIRST_EDGE_PS + raise_index * m.REG_PERIOD_PS
        first = -(-(raise_ps - m.CLK_FIRST_EDGE_PS) // m.CLK_PERIOD_PS)
        perform = first + 2
        self.planned_reset = (perform + distance, cycles)
        access = self.master.current
        print(f"  {self.name}: {'write' if access['write'] else 'read'} 0x{access['addr']:02x} raised at reg_clk "
              f"edge {raise_index}, performed at clk edge {perform} outside reset, rst_n low at edges "
              f"{perform + distance} to {perform + distance + cycles - 1}")

    def condition(self, cycle, step):
        what = step["what"]
        if what == "cycles":
            return cycle >= step["end"]
        if what == "cred_hold":
            return self.last_out.cred_hold
        if what == "full":
            return all(self.rename.counters[b] == 0 for b in step["banks"])
        if what == "drained":
            return all(self.rename.counters[b] == m.ENTRIES for b in step["banks"])
        if what == "port_idle":
            return not self.master.busy()
        if what == "churned":
            return self.group_churn is None
        if what == "empty":
            return all(self.model.counts.occupancy(b, False) == 0 for b in range(m.BANKS))
        raise ValueError(f"unknown condition {what}")

    def keep_held(self, step, cycle):
        """Broadcast every held tag but those that the ops in the named entries of every bank wait on."""
        entries = listify(step["entries"])
        kept = set()
        for tile in self.model.tiles:
            for entry in entries:
                op = tile.data[entry] if tile.valid[entry] else None
                waits = [] if op is None else [op.src[k] for k in range(2)
                                                if not op.ready[k] and op.src[k] in self.rename.held]
                assert waits, f"{self.name}: cycle {cycle}: bank {tile.bank} entry {entry} waits on no held tag"
                kept.update(waits)

        # Broadcast in a drawn order, since the tags go back to the pool in the order they are
        # sent, and dst tags handed out in sorted runs would toggle fewer bus bits.
        released = sorted(self.rename.held - kept)
        self.rng.shuffle(released)
        self.release_held(released, cycle)
        print(f"  {self.name}: cycle {cycle}: {len(kept)} held tags kept for entries {entries} of every bank")

    def wake_entries(self, step, cycle):
        """Broadcast the held tags that the ops in the named entries of the named banks wait on."""
        entries = listify(step["entries"])
        woken = []
        for bank in listify(step["banks"]):
            tile = self.model.tiles[bank]
            for entry in entries:
                op = tile.data[entry] if tile.valid[entry] else None
                waits = [] if op is None else [(k, op.src[k]) for k in range(2)
                                                if not op.ready[k] and op.src[k] in self.rename.held]
                assert waits, f"{self.name}: cycle {cycle}: bank {bank} entry {entry} waits on no held tag"
                woken += [(bank, entry, k, tag) for k, tag in waits]

                # check that no other entry of its slice of eight waits
                if step.get("alone"):
                    first = entry - entry % 8
                    others = [e for e in range(first, first + 8) if e != entry and tile.valid[e]
                              and not all(tile.data[e].ready)]
                    assert not others, f"{self.name}: cycle {cycle}: bank {bank} entries {others} also wait"
        self.release_held(sorted({tag for _, _, _, tag in woken}), cycle)
        print(f"  {self.name}: cycle {cycle}: {len(woken)} held tags broadcast for entries {entries[0]} "
              f"to {entries[-1]} of banks {step['banks']}")
        if len(entries) == 1:
            for bank, entry, k, tag in woken:
                print(f"  {self.name}: cycle {cycle}: bank {bank} entry {entry} source {k} tag 0x{tag:03x}")

    def check_issues(self, step, cycle):
        """Stop unless each named bank issued exactly count ops since the mark."""
        since = self.marked_issues[step["since"]]
        for bank in listify(step["banks"]):
            issued = self.bank_issues[bank] - since[bank]
            assert issued == step["count"], \
                f"{self.name}: cycle {cycle}: bank {bank} issued {issued} ops since {step['since']}, not {step['count']}"
        print(f"  {self.name}: cycle {cycle}: banks {step['banks']} issued {step['count']} ops each since {step['since']}")

    def group_tags(self, group):
        """Held tags that the live ops of one group still wait on."""
        ops = [op for op in self.model.dispatch if op is not None]
        for tile in self.model.tiles:
            ops += [op for valid, op in zip(tile.valid, tile.data) if valid]
        return sorted({op.src[k] for op in ops if op.group == group for k in range(2)
                       if not op.ready[k] and op.src[k] in self.rename.held})

    def release_held(self, tags, cycle):
        for tag in tags:
            self.clusters.schedule(tag, cycle)
            self.rename.held.discard(tag)

    def release_groups(self, cycle):
        churn = self.group_churn
        if churn is None or cycle < churn["next"]:
            return
        groups = self.model.groups
        closed = [g for g in range(m.GROUPS)
                  if not groups.free >> g & 1 and not (groups.is_open and groups.open_group == g)]
        waiting = [g for g in closed if self.group_tags(g)]
        self.rng.shuffle(waiting)
        for group in waiting[:churn["together"]]:
            self.release_held(self.group_tags(group), cycle)
        churn["left"] -= 1
        churn["next"] = cycle + churn["spacing"]
        if churn["left"] <= 0:
            self.group_churn = None

    # co-simulation
    def run(self):
        clk_in, clk_out, reg_in, reg_out = [], [], [], []
        check_clk_from, check_reg_from = 8, 6
        last_reg = m.RegOutputs(False, 0, 0)
        self.last_out = m.ClkOutputs()
        self.last_out.cred_hold = True
        limit_ps = m.CLK_FIRST_EDGE_PS + case_limit(self.case) * m.CLK_PERIOD_PS
        for domain, index, time in m.clock_edges(limit_ps):
            if domain == "reg":
                inputs = self.master.decide(index, last_reg)
                if self.master.core_reset:
                    self.plan_core_reset(*self.master.core_reset)
                    self.master.core_reset = None
                if index < 3:
                    inputs.reg_rst_n = False
                out = self.model.reg_outputs()
                reg_in.append(encode_reg_inputs(inputs))
                reg_out.append(encode_reg_outputs(out, index >= check_reg_from))
                self.model.reg_edge(inputs)
                last_reg = out
                continue

            cycle = index
            if cycle >= 16:
                self.advance(cycle)
            if self.done or (not self.steps and self.wait_until is None and not self.master.busy() and cycle >= 16):
                break

            # lower rst_n for a reset planned against a register access
            if self.planned_reset and cycle >= self.planned_reset[0]:
                start, length = self.planned_reset
                if cycle > start:
                    raise RuntimeError(f"{self.name}: cycle {cycle}: reset planned for cycle {start} came late")
                self.planned_reset = None
                self.reset_until = cycle + length
                self.rename.restart(cycle)
            inputs = m.ClkInputs()
            inputs.rst_n = cycle >= 16 and cycle >= self.reset_until
            inputs.pwr_vec_iso = self.pwr_vec_iso
            if cycle >= 16:
                inputs.ops = self.rename.decide(cycle, self.last_out, self.traffic)
            out = self.model.clk_outputs(inputs.pwr_vec_iso)
            self.rename.execute(cycle, out, self.traffic)
            self.release_groups(cycle)
            inputs.wake_valid, inputs.wake_tag = self.clusters.buses(cycle, self.tags, self.traffic)
            for valid, tag in zip(inputs.wake_valid, inputs.wake_tag):
                if valid:
                    self.tags.broadcast(tag, cycle)

            row_reports = [self.model.tiles[bank].report() is not None for bank in m.ROW_BANKS]
            clk_in.append(encode_clk_inputs(inputs, self.rng))
            clk_out.append(encode_clk_outputs(out, cycle >= check_clk_from, row_reports))
            report = self.model.clk_edge(inputs)
            if report.group is not None:
                self.groups_used.add(report.group)
            self.rename.observe(cycle, inputs, out, report, self.traffic)

            issued = sum(out.iss_valid)
            self.issues += issued
            for bank in range(m.BANKS):
                self.bank_issues[bank] += out.iss_valid[bank]
            if self.marks.get("figure_start") is not None and "figure_end" not in self.marks:
                self.window_issues += issued
            self.last_out = out
            if cycle % 1000 == 0 and cycle:
                print(f"  {self.name}: cycle {cycle}, {self.issues} issues, {self.rename.stats['kept']} ops kept")

        cycles = len(clk_in)
        start = self.marks.get("figure_start", 0)
        end = self.marks.get("figure_end", 0)
        info = [INFO_MAGIC, cycles, len(reg_in), m.CLK_PERIOD_PS, m.REG_PERIOD_PS, m.REG_FIRST_EDGE_PS,
                check_clk_from, check_reg_from, start, end, m.ENTRIES, self.issues, self.master.accesses,
                int(self.scan_mode), CLK_OUT_LAYOUT]
        info += [0] * (INFO_WORDS - len(info))
        OUTPUT.mkdir(parents=True, exist_ok=True)
        base = OUTPUT / self.name
        write_lines(base.with_suffix(".info.hex"), [f"{w:08x}" for w in info])
        write_lines(base.with_suffix(".clk_in.hex"), clk_in)
        write_lines(base.with_suffix(".clk_out.hex"), clk_out)
        write_lines(base.with_suffix(".reg_in.hex"), reg_in)
        write_lines(base.with_suffix(".reg_out.hex"), reg_out)

        stats = self.rename.stats
        print(f"{self.name}: {cycles} cycles, {len(reg_in)} register cycles, {self.issues} issues, "
              f"{stats['kept']} kept, {stats['dropped']} dropped, {stats['ignored']} ignored, "
              f"{stats['lost']} lost in the vector row, {self.master.accesses} register accesses")
        unused = sorted(set(range(m.GROUPS)) - self.groups_used)
        print(f"{self.name}: {len(self.groups_used)} dispatch groups used, never {unused}")
        if end > start:
            print(f"{self.name}: model issue rate {self.window_issues / (end - start):.3f} "
                  f"over cycles {start} to {end}")
        shown = {m.ADDR_SNAP_GROUPS, m.ADDR_SNAP_DROPPED}
        for access, value in self.master.results:
            if access["label"] and not access["write"] and (access["addr"] in shown or access["addr"] < 0x10):
                print(f"  {self.name}: read {access['label']} 0x{access['addr']:02x} = 0x{value:08x}")
        return self


def listify(value):
    return value if isinstance(value, list) else [value]


def case_limit(case):
    return case.get("max_cycles", 20000)


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main(argv):
    names = argv[1:]
    files = sorted(CASES.glob("*.json"))
    if names:
        files = [f for f in files if f.stem in names]
    if not files:
        sys.exit("no run definitions found")
    for path in files:
        case = json.loads(path.read_text())
        print(f"generating {case['name']} (seed {case['seed']})")
        Scenario(case).run()


if __name__ == "__main__":
    main(sys.argv)
