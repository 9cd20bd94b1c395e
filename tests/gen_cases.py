#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from itp_model import ItpModel  # noqa: E402


def design_table_count():
    # the bench instantiates the top with its default count
    import re
    with open(os.path.join(ROOT, "rtl", "jubbah_itp.sv")) as handle:
        found = re.search(r"parameter\s+int\s+TAGGED_TABLES\s*=\s*(\d+)", handle.read())
    if not found:
        raise SystemExit("no TAGGED_TABLES default in rtl/jubbah_itp.sv")
    return int(found.group(1))


TAGGED_TABLES = design_table_count()

# The core period is set for each set of traces (--period-ps). The traces of
# 1.0 are made at 1,176 ps and those of the 1.0 GHz grade at 1,000 ps, each in
# tests/cases/<period>ps/.
PERIODS_PS = (1176, 1000)
CLK_PERIOD = PERIODS_PS[0]
# Reset offsets inside a cycle are written in ps of a 1,176 ps cycle and
# scale with the period, so that each reset keeps its place in the cycle.
OFFSET_BASE_PS = 1176
PCLK_PERIOD = 10000
PCLK_FIRST = 3333
CLK_DRIVE = 100
PCLK_DRIVE = 500
TRACE_DEPTH = 131072
EVENT_MARGIN = 20

KIND_CLK = 1
KIND_PCLK = 2
KIND_RST = 3
KIND_PRESET = 4
KIND_WINDOW_START = 5
KIND_WINDOW_END = 6
KIND_HEADER = 7
KIND_END = 15

CLK_OUTPUTS = [
    ("fetch_req_ready", 1), ("fetch_hist_ready", 1), ("pred_valid", 1), ("pred_hit", 1),
    ("pred_target", 46), ("pred_tag", 3), ("res_ready", 1), ("scan_out", 8),
]
CLK_INPUTS = [
    ("fetch_req_valid", 1), ("fetch_req_pc", 48), ("fetch_stall", 1),
    ("fetch_hist_valid", 1), ("fetch_hist_taken", 1), ("fetch_hist_target", 46),
    ("fetch_hist_call", 1), ("fetch_hist_return", 1), ("fetch_hist_ckpt", 1), ("fetch_hist_tag", 3),
    ("res_valid", 1), ("res_pc", 48), ("res_target", 46), ("res_mispredict", 1),
    ("res_kill", 1), ("res_train", 1), ("res_tag", 3),
]
APB_OUTPUTS = [("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1)]
APB_INPUTS = [("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1), ("apb_paddr", 8), ("apb_pwdata", 32)]

CTRL = 0x00
FLUSH = 0x04
STATUS = 0x08
ERRINJ = 0x0C

MASK46 = (1 << 46) - 1


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = int(values[name])
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        word = (word << width) | value
    return word


def fold(value, width):
    result = 0
    while value:
        result ^= value & ((1 << width) - 1)
        value >>= width
    return result


def f7(value):
    return fold(value, 7)


def f10(value):
    return fold(value, 10)


def f13(value):
    return fold(value, 13)


class GoalError(Exception):
    pass


class Engine:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ItpModel(tagged_tables=TAGGED_TABLES)
        self.records = []
        self.clk_edges = 0
        self.pclk_edges = 0
        self.cin = {name: 0 for name, _ in CLK_INPUTS}
        self.ain = {name: 0 for name, _ in APB_INPUTS}
        self.last_clk_record = None
        self.last_pclk_record = None
        self.rst_n = 0
        self.presetn = 0
        self.rst_low_edges = 0
        self.preset_low_edges = 0
        self.last_event_ps = 0
        self.agents = []
        self.apb = ApbAgent(self)
        self.window = None
        self.goals = []
        self.notes = []
        self.log = []
        self.resets = []
        self.records.append([KIND_HEADER, 0, 0, 0])
        self.model.set_rst_n(0)
        self.model.set_presetn(0)

    # time base
    def clk_time(self, edge):
        return edge * CLK_PERIOD

    def pclk_time(self, edge):
        return PCLK_FIRST + edge * PCLK_PERIOD

    def now_ps(self):
        return self.clk_time(self.clk_edges)

    def _pclk_before(self, limit_ps):
        while self.pclk_time(self.pclk_edges) < limit_ps:
            self._pclk_edge()

    def _pclk_edge(self):
        time_ps = self.pclk_time(self.pclk_edges)
        if self.last_pclk_record is not None:
            self.last_pclk_record[3] = pack(APB_INPUTS, self.ain)
        before = self.model.pclk_outputs()
        sampled = dict(self.ain)
        self.model.pclk_edge(sampled)
        check = 1 if self.preset_low_edges >= 1 else 0
        if self.presetn == 0:
            self.preset_low_edges += 1
        record = [KIND_PCLK, check, pack(APB_OUTPUTS, before), 0]
        self.records.append(record)
        self.last_pclk_record = record
        self.pclk_edges += 1
        self.last_event_ps = time_ps
        self._after_release("apb", sampled)
        self.apb.observe(before, sampled)
        self.apb.drive()

    def _clk_edge(self):
        edge = self.clk_edges + 1
        time_ps = self.clk_time(edge)
        self._pclk_before(time_ps)
        if self.last_clk_record is not None:
            self.last_clk_record[3] = pack(CLK_INPUTS, self.cin)
        before = self.model.clk_outputs()
        sampled = dict(self.cin)
        self.model.clk_edge(sampled)
        check = 1 if self.rst_low_edges >= 2 else 0
        if self.rst_n == 0:
            self.rst_low_edges += 1
        record = [KIND_CLK, check, pack(CLK_OUTPUTS, before), 0]
        self.records.append(record)
        self.last_clk_record = record
        self.clk_edges = edge
        self.last_event_ps = time_ps
        after = self.model.clk_outputs()
        self.log.append((edge, before, sampled))
        self._after_release("core", sampled)
        if self.window is not None:
            self.window["cycles"] += 1
            if before["pred_valid"] and not sampled["fetch_stall"]:
                self.window["predictions"] += 1
            if sampled["res_valid"] and before["res_ready"]:
                self.window["resolves"] += 1
        for agent in self.agents:
            agent.observe(before, sampled, after)
        for agent in self.agents:
            agent.drive()
        return before

    def cycle(self, **override):
        self.cin.update(override)
        return self._clk_edge()

    def run(self, count):
        for _ in range(count):
            self._clk_edge()

    def run_until(self, condition, limit=5000, what="condition"):
        for _ in range(limit):
            if condition():
                return
            self._clk_edge()
        if not condition():
            raise GoalError(f"{self.name}: {what} not reached in {limit} cycles")

    # reset events inside a clk cycle
    def _event_clash(self, time_ps, domain):
        for edge in range(max(0, self.pclk_edges - 2), self.pclk_edges + 2):
            pclk_ps = self.pclk_time(edge)
            if abs(time_ps - pclk_ps) < EVENT_MARGIN:
                return True
            if domain == "pclk" and pclk_ps < time_ps <= pclk_ps + PCLK_DRIVE + EVENT_MARGIN:
                return True
        return False

    def _event_time(self, offset_ps, domain):
        wanted_ps = self.now_ps() + offset_ps
        time_ps = wanted_ps
        while self._event_clash(time_ps, domain):
            time_ps += 3 * EVENT_MARGIN + PCLK_DRIVE if domain == "pclk" else 2 * EVENT_MARGIN
        low = self.now_ps() + CLK_DRIVE + EVENT_MARGIN
        high = self.now_ps() + CLK_PERIOD - EVENT_MARGIN
        if time_ps > high:
            # pushed out of the cycle by a pclk edge and its drive time (a
            # short period): take the latest free time before the wanted one
            time_ps = min(wanted_ps, high)
            while time_ps >= low and self._event_clash(time_ps, domain):
                time_ps -= EVENT_MARGIN
        if not low <= time_ps <= high:
            raise ValueError(f"reset event at {time_ps} ps does not fit the cycle after {self.now_ps()} ps")
        if time_ps <= self.last_event_ps:
            raise ValueError("reset event out of order")
        return time_ps

    def scaled(self, offset_ps):
        return offset_ps * CLK_PERIOD // OFFSET_BASE_PS

    def core_reset(self, level, offset_ps=600):
        time_ps = self._event_time(self.scaled(offset_ps), "clk")
        self._pclk_before(time_ps)
        self._log_reset("core", level, time_ps)
        self.model.set_rst_n(level)
        self.rst_n = level
        self.records.append([KIND_RST, 0, 0, (level << 32) | time_ps])
        self.last_event_ps = time_ps

    def apb_reset(self, level, offset_ps=600):
        time_ps = self._event_time(self.scaled(offset_ps), "pclk")
        self._pclk_before(time_ps)
        self._log_reset("apb", level, time_ps)
        self.model.set_presetn(level)
        self.presetn = level
        self.records.append([KIND_PRESET, 0, 0, (level << 32) | time_ps])
        self.last_event_ps = time_ps

    # What each reset met: at its assertion, whether the other domain was out
    # of reset and traffic was offered (a request, a report and a resolve, or
    # an APB access under way); after its release, the inputs sampled at the first two edges
    # of its own clock. The first of those edges opens the first cycle after
    # the reset ends, and the second closes it.
    def _log_reset(self, domain, level, time_ps):
        if domain == "core":
            other = self.presetn == 1
            traffic = bool(offering_all(self))
        else:
            other = self.rst_n == 1
            traffic = self.apb.current is not None
        self.resets.append({"domain": domain, "level": level, "time_ps": time_ps,
                            "other_out_of_reset": other, "traffic": traffic, "after": []})

    def _after_release(self, domain, sampled):
        for event in self.resets:
            if event["domain"] == domain and event["level"] == 1 and len(event["after"]) < 2:
                event["after"].append(dict(sampled))

    def last_reset(self, domain, level):
        found = [event for event in self.resets if event["domain"] == domain and event["level"] == level]
        if not found:
            raise GoalError(f"{self.name}: no {domain} reset with level {level}")
        return found[-1]

    def reset_alone_goals(self, domain, assertion, release):
        """Goals of the specification's reset test: the reset alone, asserted
        in mid-traffic, and an access offered in the first cycle after it ends."""
        name = "core" if domain == "core" else "APB"
        self.goal(assertion["level"] == 0 and assertion["other_out_of_reset"] and assertion["traffic"],
                  f"{name} reset alone, asserted in mid-traffic at {assertion['time_ps']} ps")
        self.goal(release["level"] == 1 and release["other_out_of_reset"],
                  f"{name} reset alone, released at {release['time_ps']} ps")
        after = release["after"]
        if domain == "core":
            # no tag is live after a core reset, so a request is the access
            # that the core can be offered then
            offered = len(after) == 2 and after[1]["fetch_req_valid"] == 1
            text = "a request offered in the first cycle after the core reset ends"
        else:
            offered = len(after) == 2 and after[1]["apb_psel"] == 1 and after[1]["apb_penable"] == 0
            text = "an access starts in the first cycle after the APB reset ends"
        self.goal(offered, text)

    # rate window
    def window_start(self):
        self.records.append([KIND_WINDOW_START, 0, 0, 0])
        self.window = {"cycles": 0, "predictions": 0, "resolves": 0, "start": self.clk_edges + 1}

    def window_end(self, numerator, denominator):
        window = self.window
        self.window = None
        self.records.append([KIND_WINDOW_END, 0, 0,
                             (denominator << 32) | (numerator << 16) | numerator])
        expected = window["cycles"] * numerator
        got_p = window["predictions"] * denominator
        got_u = window["resolves"] * denominator
        self.note(f"window {window['cycles']} cycles from edge {window['start']}: "
                  f"{window['predictions']} predictions, {window['resolves']} resolves")
        self.goal(got_p == expected and got_u == expected,
                  f"rates {window['predictions']}/{window['resolves']} of {window['cycles']} "
                  f"against {numerator}/{denominator}")
        return window

    # model-side checks
    def goal(self, condition, text):
        self.goals.append((bool(condition), text))
        if not condition:
            print(f"{self.name}: goal missed: {text}", file=sys.stderr)

    def note(self, text):
        self.notes.append(text)

    # both resets from time zero, apb released first
    def power_on(self):
        for _ in range(6):
            self._clk_edge()
        self._pclk_before(self.now_ps() + 1)
        while self.pclk_edges < 2:
            self._clk_edge()
        self.apb_reset(1, 500)
        self.run(12)
        self.core_reset(1, 700)

    def flush(self):
        self.apb.wait(self.apb.write(FLUSH, 1))
        self.run_until(lambda: not self.model.clk_outputs()["res_ready"], 100, "flush walk started")
        self.wait_walk()

    def wait_walk(self, limit=400):
        self.run_until(lambda: self.model.clk_outputs()["res_ready"], limit, "end of walk")

    def finish(self, path):
        self.run(4)
        if self.last_clk_record is not None:
            self.last_clk_record[3] = pack(CLK_INPUTS, self.cin)
        if self.last_pclk_record is not None:
            self.last_pclk_record[3] = pack(APB_INPUTS, self.ain)
        end_ns = self.now_ps() // 1000 + 1
        # header: trace length in ns, and the core period it is made for
        self.records[0][3] = (CLK_PERIOD << 32) | end_ns
        self.records.append([KIND_END, 0, 0, 0])
        if len(self.records) > TRACE_DEPTH:
            raise ValueError(f"{self.name}: {len(self.records)} records exceed {TRACE_DEPTH}")
        with open(path, "w") as out:
            out.write("// generated by tests/gen_cases.py, do not edit\n")
            for kind, flags, outputs, inputs in self.records:
                if kind == KIND_CLK:
                    payload = (outputs << 218) | inputs
                elif kind == KIND_PCLK:
                    payload = (outputs << 246) | inputs
                else:
                    payload = inputs
                out.write(f"{(kind << 284) | (flags << 280) | payload:072x}\n")
        return len(self.records)


class ApbOp:
    def __init__(self, write, address, data):
        self.write = write
        self.address = address
        self.data = data
        self.done = False
        self.aborted = False
        self.prdata = None
        self.pslverr = None
        self.waits = 0


class ApbAgent:
    def __init__(self, engine):
        self.engine = engine
        self.queue = deque()
        self.current = None
        self.phase = "idle"
        self.abort_pending = False

    def write(self, address, data):
        op = ApbOp(1, address, data)
        self.queue.append(op)
        return op

    def read(self, address):
        op = ApbOp(0, address, 0)
        self.queue.append(op)
        return op

    def idle(self):
        return self.current is None and not self.queue

    def abort(self):
        self.abort_pending = True

    def observe(self, before, sampled):
        if self.phase == "setup":
            self.phase = "access"
        elif self.phase == "access":
            if sampled["apb_psel"] and sampled["apb_penable"] and before["apb_pready"]:
                self.current.done = True
                self.current.prdata = before["apb_prdata"]
                self.current.pslverr = before["apb_pslverr"]
                self.current = None
                self.phase = "idle"
            else:
                self.current.waits += 1

    def drive(self):
        ain = self.engine.ain
        if self.abort_pending:
            self.abort_pending = False
            if self.current is not None:
                self.current.aborted = True
                self.current = None
            self.phase = "idle"
        if self.phase == "idle" and self.queue:
            self.current = self.queue.popleft()
            self.phase = "setup"
            ain.update(apb_psel=1, apb_penable=0, apb_pwrite=self.current.write,
                       apb_paddr=self.current.address, apb_pwdata=self.current.data)
        elif self.phase == "access":
            ain["apb_penable"] = 1
        elif self.phase == "idle":
            ain.update(apb_psel=0, apb_penable=0, apb_pwrite=0, apb_paddr=0, apb_pwdata=0)

    def wait(self, op, limit=2000):
        self.engine.run_until(lambda: op.done or op.aborted, limit,
                              f"apb access {op.address:#x}")
        return op


class Block:
    def __init__(self, pc, taken, target, call=0, ret=0, train=0, tagged=True, kind="seq"):
        self.pc = pc
        self.taken = taken
        self.target = target & MASK46
        self.call = call
        self.ret = ret
        self.train = train
        self.tagged = tagged
        self.kind = kind
        self.index = -1
        self.wrong = None

    def outcome(self):
        return (self.taken, self.target, self.call, self.ret)


class Fetch:
    serial = 0

    def __init__(self, block, delay):
        Fetch.serial += 1
        self.serial = Fetch.serial
        self.block = block
        self.delay = delay
        self.wrong = False
        self.kill = False
        self.ckpt = block.tagged
        self.report = block.outcome()
        self.tag = None
        self.delivered = None
        self.reported = None
        self.dead = False
        self.foreign = False
        self.train_override = None
        self.hold_report = False
        self.repeat_report = False


# indirect targets follow the direction, path or call history
class Program:
    def __init__(self, rng, functions=8, body=10, mix=None, low_bits=False, leaf_calls=0):
        self.rng = rng
        self.low_bits = low_bits
        self.mix = mix or {"seq": 2, "cond": 4, "ijump": 3, "icall": 2, "dcall": 1, "djump": 1}
        self.blocks = []
        self.functions = []
        self.history = deque(maxlen=8)
        self.iteration = 0
        for number in range(functions):
            self.functions.append(self._function(number, functions, body, leaf_calls))
        self.stack = []
        self.current = (0, 0)

    def _address(self):
        return self.rng.getrandbits(46) & ~0x3F

    def _pc(self, word):
        low = self.rng.getrandbits(2) if self.low_bits else 0
        return ((word & MASK46) << 2) | low

    def _function(self, number, count, body, leaf_calls):
        base = self._address()
        templates = []
        kinds = list(self.mix)
        weights = [self.mix[k] for k in kinds]
        length = body if number == 0 else max(3, body // 2 + self.rng.randrange(body // 2 + 1))
        for position in range(length):
            kind = self.rng.choices(kinds, weights)[0]
            if kind in ("icall", "dcall") and number >= count - 1:
                kind = "ijump"
            template = {"kind": kind, "word": base + 4 * position}
            if kind == "cond":
                template["bias"] = self.rng.choice([0.1, 0.5, 0.9, 0.97])
                template["taken_target"] = base + 4 * position + 8
            elif kind == "ijump":
                template["selector"] = self.rng.choice(["global", "path", "cycle", "fixed", "caller"])
                template["targets"] = [self._address() for _ in range(self.rng.choice([1, 2, 3, 4]))]
            elif kind in ("icall", "dcall"):
                callees = list(range(number + 1, count))
                template["selector"] = self.rng.choice(["global", "cycle", "fixed", "path"])
                template["callees"] = self.rng.sample(callees, min(len(callees), self.rng.choice([1, 2, 3])))
            elif kind == "djump":
                template["target"] = self._address()
            templates.append(template)
        for _ in range(leaf_calls):
            if number < count - 1:
                templates.insert(self.rng.randrange(len(templates) + 1),
                                 {"kind": "dcall", "word": base + 4 * len(templates) + 4,
                                  "selector": "fixed", "callees": [count - 1]})
        for position, template in enumerate(templates):
            template["word"] = base + 4 * position
        if number == 0:
            templates.append({"kind": "loop", "word": base + 4 * len(templates), "target": base})
        else:
            templates.append({"kind": "ret", "word": base + 4 * len(templates)})
        return {"base": base, "templates": templates}

    def _select(self, selector, choices):
        if selector == "fixed" or len(choices) == 1:
            return choices[0]
        if selector == "global":
            bits = list(self.history)[-2:]
            return choices[sum(b << i for i, b in enumerate(bits)) % len(choices)]
        if selector == "path":
            return choices[(self.last_target_symbol() >> 1) % len(choices)]
        if selector == "caller":
            caller = self.stack[-1][0] if self.stack else 0
            return choices[caller % len(choices)]
        return choices[self.iteration % len(choices)]

    def last_target_symbol(self):
        return getattr(self, "_last_symbol", 0)

    def _next(self):
        number, position = self.current
        function = self.functions[number]
        template = function["templates"][position]
        word = template["word"]
        pc = self._pc(word)
        kind = template["kind"]
        following = (number, position + 1)
        if kind == "seq":
            block = Block(pc, 0, word + 4, kind="seq")
        elif kind == "cond":
            taken = 1 if self.rng.random() < template["bias"] else 0
            self.history.append(taken)
            block = Block(pc, taken, template["taken_target"] if taken else word + 4, kind="cond")
            block.wrong = (1 - taken, word + 4 if taken else template["taken_target"], 0, 0)
        elif kind == "ijump":
            target = self._select(template["selector"], template["targets"])
            block = Block(pc, 1, target, train=1, kind="ijump")
            block.wrong = (1, target ^ 0x15A0, 0, 0)
        elif kind in ("icall", "dcall"):
            callee = self._select(template["selector"], template["callees"])
            entry = self.functions[callee]["base"]
            block = Block(pc, 1, entry, call=1, train=1 if kind == "icall" else 0,
                          tagged=(kind == "icall"), kind=kind)
            block.wrong = (1, entry ^ 0x2A40, 1, 0)
            self.stack.append(following)
            following = (callee, 0)
        elif kind == "djump":
            block = Block(pc, 1, template["target"], tagged=False, kind="djump")
        elif kind == "ret":
            if self.stack:
                following = self.stack.pop()
                caller = self.functions[following[0]]["templates"][following[1] - 1]["word"]
                target = caller + 4
            else:
                following = (0, 0)
                target = self.functions[0]["base"]
            block = Block(pc, 1, target, ret=1, train=1, kind="ret")
            block.wrong = (1, target ^ 0x0C40, 0, 1)
        else:
            self.iteration += 1
            block = Block(pc, 1, template["target"], train=1, kind="loop")
            block.wrong = (1, template["target"] ^ 0x3300, 0, 0)
            following = (0, 0)
        if block.taken:
            self._last_symbol = f7(block.target)
        if following[0] != 0 or following[1] < len(self.functions[following[0]]["templates"]):
            self.current = following
        else:
            self.current = (0, 0)
        return block

    def block(self, index):
        while len(self.blocks) <= index:
            block = self._next()
            block.index = len(self.blocks)
            self.blocks.append(block)
        return self.blocks[index]


class ListProgram:
    def __init__(self, blocks):
        self.pattern = blocks
        self.blocks = []

    def block(self, index):
        while len(self.blocks) <= index:
            source = self.pattern[len(self.blocks) % len(self.pattern)]
            copy = Block(source.pc, source.taken, source.target, source.call, source.ret,
                         source.train, source.tagged, source.kind)
            copy.wrong = source.wrong
            copy.index = len(self.blocks)
            self.blocks.append(copy)
        return self.blocks[index]


class PatternProgram:
    def __init__(self, rng, iteration):
        self.rng = rng
        self.make = iteration
        self.blocks = []
        self.count = 0

    def block(self, index):
        while len(self.blocks) <= index:
            for block in self.make(self.rng, self.count):
                block.index = len(self.blocks)
                self.blocks.append(block)
            self.count += 1
        return self.blocks[index]


class WrongPath:
    def __init__(self, rng, tagged=0.6, taken=0.6, calls=0.15, returns=0.15):
        self.rng = rng
        self.tagged = tagged
        self.taken = taken
        self.calls = calls
        self.returns = returns
        self.script = deque()

    def block(self):
        if self.script:
            return self.script.popleft()
        rng = self.rng
        word = rng.getrandbits(46)
        pc = word << 2
        draw = rng.random()
        tagged = rng.random() < self.tagged
        if draw < self.calls:
            block = Block(pc, 1, rng.getrandbits(46), call=1, train=int(tagged), tagged=tagged, kind="icall")
        elif draw < self.calls + self.returns:
            block = Block(pc, 1, rng.getrandbits(46), ret=1, train=int(tagged), tagged=tagged, kind="ret")
        elif rng.random() < self.taken:
            block = Block(pc, 1, rng.getrandbits(46), train=int(tagged), tagged=tagged, kind="ijump")
        else:
            block = Block(pc, 0, word + 4, tagged=tagged, kind="cond")
        return block


class Frontend:
    def __init__(self, engine, program, delay=1, wrong_path=None):
        self.engine = engine
        self.program = program
        self.wrong_path = wrong_path or WrongPath(engine.rng)
        self.delay = delay
        self.position = 0
        self.wrong_mode = False
        self.offered = None
        self.accepted = deque()
        self.live = []
        self.reports = deque()
        self.resolves = deque()
        self.restores = []
        self.plans = deque()
        self.requests_on = True
        self.reports_on = True
        self.resolves_on = True
        self.stall = lambda edge: False
        self.driven_request = None
        self.driven_report = None
        self.driven_resolve = None
        self.squashed = 0
        self.cancelled = 0
        self.delivered = []
        self.resolved = []
        self.decide = None
        engine.agents.append(self)

    def reset(self):
        for fetch in list(self.accepted) + self.live:
            fetch.dead = True
        self.accepted.clear()
        self.live = []
        self.reports.clear()
        self.resolves.clear()
        self.restores = []
        self.offered = None
        self.wrong_mode = False

    # plans mark a future fetch
    def plan(self, match=None, **fields):
        if match is None:
            if fields.get("wrong"):
                match = lambda block: block.tagged and block.wrong is not None  # noqa: E731
            else:
                match = lambda block: block.tagged  # noqa: E731
        self.plans.append((match, fields))

    def _new_fetch(self):
        if self.wrong_mode:
            block = self.wrong_path.block()
        else:
            block = self.program.block(self.position)
            self.position += 1
        fetch = Fetch(block, self.delay)
        if self.plans and self.plans[0][0](block):
            _, fields = self.plans.popleft()
            for key, value in fields.items():
                setattr(fetch, key, value)
        elif self.decide is not None:
            self.decide(fetch)
        if block.wrong is None or not block.tagged:
            fetch.wrong = False
        if not block.tagged:
            fetch.kill = False
        if not (fetch.wrong or fetch.kill):
            fetch.hold_report = False
        if fetch.wrong:
            fetch.report = block.wrong
            self.wrong_mode = True
        return fetch

    def drive(self):
        cin = self.engine.cin
        edge = self.engine.clk_edges

        # requests and report-only blocks
        if self.requests_on:
            pulled = 0
            while self.offered is None and pulled < 2:
                fetch = self._new_fetch()
                if fetch.block.tagged:
                    self.offered = fetch
                else:
                    self.reports.append(fetch)
                    pulled += 1
                    if len(self.reports) > 4:
                        break
        if self.requests_on and self.offered is not None:
            cin["fetch_req_valid"] = 1
            cin["fetch_req_pc"] = self.offered.block.pc
            self.driven_request = self.offered
        else:
            cin["fetch_req_valid"] = 0
            cin["fetch_req_pc"] = 0
            self.driven_request = None
        cin["fetch_stall"] = 1 if self.stall(edge) else 0

        # outcome report
        self.driven_report = None
        if self.reports_on and self.reports:
            fetch = self.reports[0]
            if (not fetch.ckpt or fetch.tag is not None) and not fetch.hold_report:
                taken, target, call, ret = fetch.report
                cin.update(fetch_hist_valid=1, fetch_hist_taken=taken, fetch_hist_target=target,
                           fetch_hist_call=call, fetch_hist_return=ret, fetch_hist_ckpt=int(fetch.ckpt),
                           fetch_hist_tag=fetch.tag if fetch.ckpt else 0)
                self.driven_report = fetch
        if self.driven_report is None:
            cin.update(fetch_hist_valid=0, fetch_hist_taken=0, fetch_hist_target=0, fetch_hist_call=0,
                       fetch_hist_return=0, fetch_hist_ckpt=0, fetch_hist_tag=0)

        # resolve
        self.driven_resolve = None
        if self.resolves_on and self.resolves:
            fetch = self.resolves[0]
            # a block's report never follows its resolve
            reported = fetch.reported is not None or fetch.hold_report or not fetch.ckpt or (
                self.driven_report is fetch and self.engine.model.clk_outputs()["fetch_hist_ready"])
            if edge >= fetch.delivered + fetch.delay - 1 and reported:
                train = fetch.block.train if fetch.train_override is None else fetch.train_override
                cin.update(res_valid=1, res_pc=fetch.block.pc, res_target=fetch.block.target,
                           res_mispredict=int(fetch.wrong and not fetch.kill), res_kill=int(fetch.kill),
                           res_train=train, res_tag=fetch.tag)
                self.driven_resolve = fetch
        if self.driven_resolve is None:
            cin.update(res_valid=0, res_pc=0, res_target=0, res_mispredict=0, res_kill=0,
                       res_train=0, res_tag=0)

    def _matches(self, sampled, fields, fetch, values):
        return fetch is not None and all(sampled[f] == v for f, v in zip(fields, values))

    def observe(self, before, sampled, after):
        edge = self.engine.clk_edges
        if self.engine.rst_n == 0:
            self.reset()
            return

        # report accepted
        if sampled["fetch_hist_valid"] and before["fetch_hist_ready"]:
            fetch = self.driven_report
            if fetch is not None and self.reports and self.reports[0] is fetch and \
                    sampled["fetch_hist_target"] == fetch.report[1]:
                self.reports.popleft()
                fetch.reported = edge
                if fetch.repeat_report:
                    fetch.repeat_report = False
                    self.reports.appendleft(fetch)

        # request accepted
        if sampled["fetch_req_valid"] and before["fetch_req_ready"] and not sampled["fetch_stall"]:
            fetch = self.driven_request
            if fetch is not None and fetch is self.offered and sampled["fetch_req_pc"] == fetch.block.pc:
                self.offered = None
                self.accepted.append(fetch)
                self.reports.append(fetch)
            else:
                stranger = Fetch(Block(sampled["fetch_req_pc"], 0, 0), 1)
                stranger.foreign = True
                self.accepted.append(stranger)

        # prediction delivered
        if before["pred_valid"] and not sampled["fetch_stall"]:
            if not self.accepted:
                raise GoalError(f"{self.engine.name}: prediction at edge {edge} with no request in flight")
            fetch = self.accepted.popleft()
            fetch.tag = before["pred_tag"]
            fetch.delivered = edge
            self.delivered.append((edge, before["pred_hit"], before["pred_target"], fetch))
            if not fetch.dead and not fetch.foreign:
                self.live.append(fetch)
                self.resolves.append(fetch)

        # resolve accepted
        if sampled["res_valid"] and before["res_ready"]:
            self._resolve_accepted(edge, sampled)

        # squash at the end of u2
        for u0, fetch in list(self.restores):
            if edge == u0 + 2:
                for pending in self.accepted:
                    pending.dead = True
                self.squashed += len(self.accepted)
                self.accepted.clear()
            if edge >= u0 + 2:
                self.restores.remove((u0, fetch))

    def _resolve_accepted(self, edge, sampled):
        tag = sampled["res_tag"]
        owner = None
        for fetch in self.live:
            if fetch.tag == tag:
                owner = fetch
        cancelled = owner is None
        if owner is not None:
            for u0, older in self.restores:
                if u0 < edge <= u0 + 2 and older.serial < owner.serial:
                    cancelled = True
        if cancelled:
            self.cancelled += 1
            return
        self.live.remove(owner)
        if owner in self.resolves:
            self.resolves.remove(owner)
        self.resolved.append((edge, owner))
        if owner.ckpt and owner.reported is None and not owner.hold_report and not sampled["res_kill"]:
            raise GoalError(f"{self.engine.name}: resolve of tag {tag} at edge {edge} before its report")
        if not (sampled["res_mispredict"] or sampled["res_kill"]):
            return

        # restore drops everything younger
        for fetch in list(self.live):
            if fetch.serial > owner.serial:
                fetch.dead = True
                self.live.remove(fetch)
                if fetch in self.resolves:
                    self.resolves.remove(fetch)
        for fetch in self.accepted:
            fetch.dead = True
        self.restores.append((edge, owner))
        self.reports = deque(f for f in self.reports if f.serial < owner.serial)
        self.offered = None
        if owner.block.index >= 0:
            self.wrong_mode = False
            if sampled["res_kill"]:
                self.position = owner.block.index
            else:
                self.position = owner.block.index + 1
                correction = Fetch(owner.block, 1)
                correction.ckpt = False
                self.reports.append(correction)
        elif not sampled["res_kill"]:
            correction = Fetch(owner.block, 1)
            correction.ckpt = False
            self.reports.append(correction)

    def drain(self, limit=400):
        saved = self.requests_on
        self.requests_on = False
        self.engine.run_until(lambda: not self.live and not self.accepted and not self.reports,
                              limit, "drained front end")
        self.requests_on = saved


# directed blocks, built from word addresses
def ijump(word, target, tagged=True):
    block = Block(word << 2, 1, target, train=int(tagged), tagged=tagged, kind="ijump")
    block.wrong = (1, target ^ 0x15A0, 0, 0)
    return block


def cond(word, taken, taken_target=None):
    taken_target = word + 64 if taken_target is None else taken_target
    block = Block(word << 2, taken, taken_target if taken else word + 4, kind="cond")
    block.wrong = (1 - taken, word + 4 if taken else taken_target, 0, 0)
    return block


def direct(word, target, tagged=True):
    return Block(word << 2, 1, target, tagged=tagged, kind="djump")


def call(word, target, tagged=True):
    block = Block(word << 2, 1, target, call=1, train=int(tagged), tagged=tagged, kind="icall")
    block.wrong = (1, target ^ 0x2A40, 1, 0)
    return block


def ret(word, target, tagged=True):
    block = Block(word << 2, 1, target, ret=1, train=int(tagged), tagged=tagged, kind="ret")
    block.wrong = (1, target ^ 0x0C40, 0, 1)
    return block


def same_chooser_row(rng, row, count):
    words = []
    while len(words) < count:
        word = rng.getrandbits(46)
        if f10(word) >> 3 == row and f7(word) not in [f7(w) for w in words]:
            words.append(word)
    return words


def chooser_entry(model, word):
    index = f10(word)
    row = model.tables[-1][index >> 3]
    return (row >> (8 * (index & 7))) & 0xFF


def edges_with(engine, first, last, signal):
    return [edge for edge, _, sampled in engine.log if first <= edge <= last and sampled[signal]]


def outputs_at(engine, edge):
    for number, before, _ in reversed(engine.log):
        if number == edge:
            return before
    return None


def fetch_once(engine, frontend, block):
    frontend.program = ListProgram([block])
    frontend.position = 0
    frontend.offered = None
    count = len(frontend.delivered)
    frontend.requests_on = True
    engine.run_until(lambda: frontend.accepted, 50, "single request accepted")

    # the next copy is already driven, so withdraw it before the edge
    frontend.requests_on = False
    frontend.offered = None
    frontend.drive()
    engine.run_until(lambda: len(frontend.delivered) > count, 50, "single prediction")
    return frontend.delivered[count]


# runs

def case_workload():
    engine = Engine("workload", 101)
    engine.power_on()
    program = Program(engine.rng, functions=10, body=14,
                      mix={"seq": 2, "cond": 5, "ijump": 4, "icall": 2})
    frontend = Frontend(engine, program, delay=1)
    engine.wait_walk()
    engine.run(800)
    engine.window_start()
    engine.run(2400)
    engine.window_end(1, 1)
    engine.run(40)
    indirect = [(hit, target == fetch.block.target) for _, hit, target, fetch in frontend.delivered
                if fetch.block.train]
    right = sum(1 for hit, same in indirect if hit and same)
    engine.note(f"{len(frontend.delivered)} predictions, {len(indirect)} indirect, {right} right")
    engine.goal(right > len(indirect) // 2, "the tables learn the workload")
    return engine


def case_slow_backend():
    engine = Engine("slow_backend", 102)
    engine.power_on()
    program = Program(engine.rng, functions=8, body=12,
                      mix={"seq": 2, "cond": 5, "ijump": 4, "icall": 2})
    frontend = Frontend(engine, program, delay=3)
    engine.wait_walk()
    engine.run(300)
    engine.window_start()
    engine.run(9 * 150)
    engine.window_end(8, 9)
    engine.run(40)
    return engine


def offering_all(engine):
    cin = engine.cin
    return cin["fetch_req_valid"] and cin["fetch_hist_valid"] and cin["res_valid"]


def case_resets():
    engine = Engine("resets", 103)
    engine.power_on()
    program = Program(engine.rng, functions=8, body=10,
                      mix={"seq": 1, "cond": 4, "ijump": 4, "icall": 2})
    frontend = Frontend(engine, program, delay=1)
    apb = engine.apb
    engine.wait_walk()
    engine.run(200)

    # CTRL survives a core reset
    apb.wait(apb.write(CTRL, 0x5))
    engine.run(40)
    engine.goal(engine.model.ctrl_core == 0x5, "core copy of CTRL follows the write")

    # core reset with all ports offered
    engine.run_until(lambda: offering_all(engine), 200, "all three ports offered")
    engine.core_reset(0, 650)
    core_assertion = engine.last_reset("core", 0)
    edge = engine.clk_edges + 1
    engine.run(3)
    sampled = outputs_at(engine, edge)
    engine.goal(sampled is not None and not sampled["fetch_req_ready"] and not sampled["res_ready"]
                and not sampled["fetch_hist_ready"], "no transfer at the edge after the core reset")
    busy = apb.read(STATUS)
    engine.run(4)
    engine.core_reset(1, 400)
    core_release = engine.last_reset("core", 1)
    first = engine.clk_edges + 1
    apb.read(STATUS)
    engine.wait_walk()
    engine.reset_alone_goals("core", core_assertion, core_release)
    engine.goal(engine.clk_edges - first >= 128, "initialization walk after the core reset")
    engine.goal(engine.model.ctrl_core == 0x5, "core copy of CTRL reloaded after the core reset")
    engine.run(300)
    apb.wait(busy)

    # core reset during a flush handshake
    engine.flush()
    engine.run(100)
    apb.write(CTRL, 0x3)
    apb.write(FLUSH, 1)
    engine.run_until(lambda: engine.ain["apb_pwdata"] == 1 and engine.ain["apb_paddr"] == FLUSH
                     and engine.ain["apb_penable"], 400, "flush write in its access phase")
    engine.run(3)
    engine.core_reset(0, 300)
    engine.run(6)
    engine.core_reset(1, 900)
    engine.wait_walk()
    walk_end = engine.clk_edges
    engine.run(400)
    engine.goal(all(before["res_ready"] for number, before, _ in engine.log if number > walk_end + 2),
                "no second walk after a core reset during a flush")

    # apb reset with a write waiting
    engine.run(50)
    apb.write(CTRL, 0x9)
    pending = apb.write(CTRL, 0xD)
    engine.run_until(lambda: apb.current is pending and apb.phase == "access", 400,
                     "second CTRL write waiting")
    engine.run(2)
    engine.goal(not pending.done, "second CTRL write is waiting")
    engine.apb_reset(0, 700)
    apb_assertion = engine.last_reset("apb", 0)
    apb.abort()
    reset_edge = engine.clk_edges
    engine.run(25)
    engine.apb_reset(1, 200)
    apb_release = engine.last_reset("apb", 1)
    first_read = apb.read(CTRL)
    apb.read(STATUS)
    apb.write(CTRL, 0x7)
    apb.read(CTRL)
    engine.run(300)
    engine.goal(first_read.done and not first_read.pslverr, "access right after the apb reset")
    engine.reset_alone_goals("apb", apb_assertion, apb_release)
    engine.goal(all(before["res_ready"] for number, before, _ in engine.log if number > reset_edge),
                "no walk after an apb reset alone")
    engine.goal(engine.model.ctrl_core == 0x7, "core copy of CTRL after the apb reset and write")

    # apb reset after a flush
    engine.flush()
    apb.wait(apb.write(CTRL, 0xB))
    engine.run(60)
    quiet_from = engine.clk_edges
    engine.apb_reset(0, 500)
    engine.run(30)
    engine.apb_reset(1, 500)
    apb.read(CTRL)
    engine.run(200)
    engine.goal(engine.model.ctrl_core == 0x1, "core copy of CTRL follows the apb reset")
    engine.goal(all(before["res_ready"] for number, before, _ in engine.log if number > quiet_from),
                "no walk after an apb reset that follows a flush")

    # commands during a core reset
    engine.core_reset(0, 400)
    apb.wait(apb.write(FLUSH, 1))
    engine.run(10)
    engine.core_reset(1, 700)
    apb.write(ERRINJ, 1)
    apb.read(STATUS)
    engine.wait_walk()
    walk_end = engine.clk_edges
    engine.run(300)
    engine.goal(all(before["res_ready"] for number, before, _ in engine.log if number > walk_end + 2),
                "a flush written during the core reset starts no walk")

    # CTRL writes against the reload
    engine.core_reset(0, 500)
    engine.run(4)
    engine.core_reset(1, 300)
    for value in (0x3, 0x5, 0x9, 0x1, 0xB, 0xD, 0x7, 0x3):
        apb.write(CTRL, value)
        apb.read(CTRL)
    apb.read(STATUS)
    engine.wait_walk()
    engine.run_until(lambda: apb.idle(), 1000, "writes around the reload")
    engine.run(200)
    engine.goal(engine.model.ctrl_core == 0x3, "the last CTRL write wins over the reload")

    # both resets together
    engine.core_reset(0, 300)
    engine.apb_reset(0, 800)
    engine.run(30)
    engine.apb_reset(1, 300)
    engine.run(5)
    engine.core_reset(1, 500)
    apb.read(STATUS)
    engine.wait_walk()
    engine.run(200)

    # apb reset held past the end of the walk
    engine.core_reset(0, 300)
    engine.apb_reset(0, 800)
    engine.run(10)
    engine.core_reset(1, 500)
    engine.run(200)
    engine.goal(not engine.model.clk_outputs()["fetch_req_ready"] and engine.model.clk_outputs()["fetch_hist_ready"],
                "requests wait for the reload while the apb reset is held")
    engine.apb_reset(1, 300)
    apb.read(CTRL)
    engine.wait_walk()
    engine.run(200)
    engine.goal(engine.model.ctrl_core == 0x1, "core copy of CTRL reloaded after the apb reset")
    return engine


def case_stall():
    engine = Engine("stall", 104)
    engine.power_on()
    program = Program(engine.rng, functions=8, body=12,
                      mix={"seq": 2, "cond": 4, "ijump": 4, "icall": 2, "dcall": 1})
    frontend = Frontend(engine, program, delay=2)
    rng = engine.rng
    engine.wait_walk()
    engine.run(150)

    # random stalls
    frontend.stall = lambda edge: rng.random() < 0.3
    engine.run(600)

    # long and short stalls
    frontend.stall = lambda edge: False
    engine.run(20)
    for length in (40, 1, 1, 2, 1, 7, 1, 3, 120, 1):
        begin = engine.clk_edges
        frontend.stall = lambda edge, begin=begin, length=length: edge < begin + length
        engine.run(length + 1 + rng.randrange(4))
    frontend.stall = lambda edge: False
    engine.run(50)

    # stall across a mispredict
    for hold in (3, 6, 12):
        frontend.plan(wrong=True, delay=2)
        engine.run_until(lambda: frontend.wrong_mode, 200, "wrong path fetched")
        engine.run_until(lambda: any(f.wrong for f in frontend.live), 200, "wrong branch delivered")
        begin = engine.clk_edges
        frontend.stall = lambda edge, begin=begin, hold=hold: edge < begin + hold
        engine.run_until(lambda: not frontend.wrong_mode, 200, "mispredict resolved")
        engine.run(hold + 20)
        frontend.stall = lambda edge: False
        engine.run(30)

    # stall with a core reset
    begin = engine.clk_edges
    frontend.stall = lambda edge, begin=begin: edge < begin + 12
    engine.run(4)
    engine.core_reset(0, 500)
    engine.run(3)
    engine.core_reset(1, 800)
    engine.run(20)
    frontend.stall = lambda edge: rng.random() < 0.1
    engine.wait_walk()
    engine.run(300)

    # heavy random stalls
    frontend.stall = lambda edge: rng.random() < 0.5
    engine.run(300)
    frontend.stall = lambda edge: False
    engine.run(50)
    stalled = sum(1 for _, _, sampled in engine.log if sampled["fetch_stall"])
    engine.note(f"{stalled} stalled cycles, {frontend.squashed} squashed requests")
    engine.goal(stalled > 500 and frontend.squashed > 0, "stalls and squashes")
    return engine


def case_mispredict():
    engine = Engine("mispredict", 105)
    engine.power_on()
    rng = engine.rng
    program = Program(rng, functions=8, body=12, mix={"seq": 1, "cond": 4, "ijump": 4, "icall": 2})
    frontend = Frontend(engine, program, delay=1, wrong_path=WrongPath(rng, tagged=0.4))
    engine.wait_walk()
    engine.run(300)

    # younger of two mispredicted
    for _ in range(4):
        frontend.plan(delay=1)
        frontend.plan(wrong=True, match=lambda block: block.tagged and block.wrong is not None, delay=1)
        engine.run_until(lambda: not frontend.plans and not frontend.wrong_mode, 300, "younger mispredict")
        engine.run(20)

    # offers in U0 to U3
    frontend.wrong_path = WrongPath(rng, tagged=0.0)
    frontend.plan(wrong=True, delay=4)
    engine.run_until(lambda: frontend.restores, 300, "mispredict accepted")
    u0 = engine.clk_edges
    engine.run(6)
    offered = edges_with(engine, u0, u0 + 3, "fetch_hist_valid")
    engine.goal(offered == [u0, u0 + 1, u0 + 2, u0 + 3], f"reports offered in U0 to U3 ({offered})")
    requests = edges_with(engine, u0 + 1, u0 + 3, "fetch_req_valid")
    engine.goal(requests == [u0 + 1, u0 + 2, u0 + 3], f"requests offered in U1 to U3 ({requests})")
    frontend.wrong_path = WrongPath(rng, tagged=0.4)
    engine.run(40)

    # kills of the oldest record
    for delay in (1, 2, 3, 5):
        frontend.plan(kill=True, delay=delay)
        engine.run_until(lambda: not frontend.plans and not frontend.restores, 300, "kill")
        engine.run(15)

    # kills of younger records
    for age in (1, 3, 5, 7):
        frontend.resolves_on = False
        engine.run_until(lambda: len(frontend.live) >= 8, 100, "eight records live")
        victim = frontend.live[age]
        engine.cycle(res_valid=1, res_pc=victim.block.pc, res_target=victim.block.target,
                     res_mispredict=0, res_kill=1, res_train=1, res_tag=victim.tag)
        frontend.resolves_on = True
        engine.run(30)

    # eight discarded branches
    frontend.resolves_on = False
    engine.run_until(lambda: len(frontend.live) >= 8, 100, "eight records live")
    engine.run(10)
    engine.goal(not engine.model.clk_outputs()["fetch_req_ready"], "no tag left after eight discards")
    oldest = frontend.live[0]
    engine.cycle(res_valid=1, res_pc=oldest.block.pc, res_target=oldest.block.target,
                 res_mispredict=0, res_kill=1, res_train=0, res_tag=oldest.tag)
    frontend.resolves_on = True
    engine.run(30)

    # eight kills in a row
    for _ in range(8):
        frontend.plan(kill=True, delay=2)
    engine.run_until(lambda: not frontend.plans and not frontend.restores, 600, "eight kills")
    engine.run(30)

    # younger resolves in U1 and U2
    frontend.wrong_path = WrongPath(rng, tagged=1.0)
    for gap, flavour in ((1, "train"), (2, "mispredict"), (1, "kill"), (2, "train")):
        frontend.plan(wrong=True, delay=8)
        engine.run_until(lambda: any(f.wrong for f in frontend.live) and len(frontend.live) >= 3,
                         300, "younger records behind a mispredict")
        while not frontend.restores:
            snapshot = list(frontend.live)
            engine.cycle()
        owner = frontend.restores[0][1]
        younger = [f for f in snapshot if f.serial > owner.serial]
        engine.run(gap - 1)
        if younger:
            victim = younger[-1]
            engine.cycle(res_valid=1, res_pc=victim.block.pc, res_target=victim.block.target ^ 0x777,
                         res_mispredict=int(flavour == "mispredict"), res_kill=int(flavour == "kill"),
                         res_train=1, res_tag=victim.tag)
        engine.goal(bool(younger), "a younger record to cancel")
        engine.run(30)
    frontend.wrong_path = WrongPath(rng, tagged=0.4)

    # resolve of a free tag
    frontend.drain()
    engine.cycle(res_valid=1, res_pc=0x1234 << 2, res_target=0x4321, res_mispredict=1, res_train=1, res_tag=5)
    engine.run(10)

    # discards before the report
    for kill in (True, False):
        frontend.plan(kill=kill, wrong=not kill, hold_report=True, delay=2)
        engine.run_until(lambda: not frontend.plans and not frontend.restores and
                         not frontend.wrong_mode, 300, "unreported discard")
        engine.run(20)

    # repeated reports
    for _ in range(2):
        frontend.plan(repeat_report=True, delay=3)
        frontend.plan(wrong=True, repeat_report=True, delay=4)
        engine.run_until(lambda: not frontend.plans and not frontend.restores and
                         not frontend.wrong_mode, 300, "repeated reports")
        engine.run(20)

    # mispredicted conditional branch
    words = [rng.getrandbits(46) for _ in range(8)]
    loop = [cond(words[0], 1), ijump(words[1], rng.getrandbits(46)), call(words[2], words[3]),
            ijump(words[3], rng.getrandbits(46)), ret(words[4], words[2] + 4), cond(words[5], 0),
            ijump(words[6], rng.getrandbits(46))]
    frontend.program = ListProgram(loop)
    frontend.position = 0
    frontend.drain()
    engine.run(300)
    for _ in range(3):
        frontend.wrong_path.script.extend([
            call(rng.getrandbits(46), rng.getrandbits(46), tagged=False),
            ijump(rng.getrandbits(46), rng.getrandbits(46)),
            ret(rng.getrandbits(46), rng.getrandbits(46), tagged=False),
        ])
        frontend.plan(wrong=True, match=lambda block: block.kind == "cond" and block.taken == 1, delay=3)
        engine.run_until(lambda: not frontend.plans and not frontend.restores and
                         not frontend.wrong_mode, 300, "conditional mispredict")
        engine.run(100)

    # kill of the youngest of eight records, after which only the 16-deep path history
    # tells the refetched branch's target
    frontend.drain()
    apb = engine.apb
    apb.wait(apb.write(CTRL, 0xB))
    switch = rng.getrandbits(46)
    while True:
        switch_targets = [rng.getrandbits(46) for _ in range(2)]
        if f7(switch_targets[0]) ^ f7(switch_targets[1]) not in (0, 2):
            break
    steps = [direct(rng.getrandbits(46), rng.getrandbits(46), tagged=False) for _ in range(15)]
    filler = [Block(rng.getrandbits(46) << 2, 0, 0, tagged=False, kind="seq") for _ in range(8)]
    branch = rng.getrandbits(46)
    branch_targets = [rng.getrandbits(46) for _ in range(2)]

    def deep_path(rng_, iteration):
        bit = iteration & 1
        blocks = [direct(switch, switch_targets[bit], tagged=False)]
        blocks.extend(Block(b.pc, 1, b.target, tagged=False, kind="djump") for b in steps)
        blocks.extend(Block(b.pc, 0, b.target, tagged=False, kind="seq") for b in filler)
        blocks.append(ijump(branch, branch_targets[bit]))
        return blocks
    frontend.program = PatternProgram(rng, deep_path)
    frontend.position = 0
    engine.run(1500)
    for _ in range(4):
        frontend.resolves_on = False
        engine.run_until(lambda: len(frontend.live) >= 8, 300, "eight records live")
        victim = [fetch for fetch in frontend.live if fetch.tag == 7][0]
        engine.run_until(lambda: victim.reported is not None, 100, "youngest record reported")
        engine.cycle(res_valid=1, res_pc=victim.block.pc, res_target=victim.block.target,
                     res_mispredict=0, res_kill=1, res_train=1, res_tag=victim.tag)
        frontend.resolves_on = True
        begin = len(frontend.delivered)
        engine.run(40 + rng.randrange(30))
        again = [(hit, target == fetch.block.target) for _, hit, target, fetch in frontend.delivered[begin:]
                 if fetch.block is victim.block]
        engine.goal(again and again[0] == (1, True), "the refetched branch is predicted from the restored path")
        engine.note(f"refetched branch after the kill: {again[:1]}, target {victim.block.target:#x}")
    frontend.drain()
    apb.wait(apb.write(CTRL, 0x1))

    # random mispredicts and kills
    frontend.program = program
    frontend.position = len(program.blocks)
    frontend.decide = lambda fetch: (
        setattr(fetch, "wrong", rng.random() < 0.08),
        setattr(fetch, "kill", rng.random() < 0.03),
        setattr(fetch, "delay", rng.choice([1, 1, 2, 3, 6])))
    engine.run(1200)
    frontend.decide = None
    engine.run(40)
    engine.note(f"{frontend.cancelled} cancelled resolves, {frontend.squashed} squashed requests")
    return engine



def nested_calls(rng, depth, inner):
    words = [rng.getrandbits(46) & ~0x3F for _ in range(depth + 1)]
    targets = [rng.getrandbits(46) for _ in range(depth + 1)]
    blocks = []
    for level in range(depth):
        blocks.append(call(words[level], words[level + 1]))
        blocks.append(ijump(words[level + 1] + 4, targets[level + 1]))
    blocks.extend(inner)
    for level in reversed(range(depth)):
        blocks.append(ret(words[level + 1] + 8, words[level] + 4))
    return blocks


def case_wrongpath():
    engine = Engine("wrongpath", 106)
    engine.power_on()
    rng = engine.rng
    program = Program(rng, functions=10, body=12, mix={"seq": 1, "cond": 5, "ijump": 4, "icall": 3})
    frontend = Frontend(engine, program, delay=1, wrong_path=WrongPath(rng, tagged=0.0, taken=0.7))
    engine.wait_walk()
    engine.run(1200)

    # long wrong paths
    for length in (300, 120, 40):
        frontend.plan(wrong=True, delay=length, match=lambda block: block.kind == "ijump")
        engine.run_until(lambda: not frontend.plans and not frontend.restores and
                         not frontend.wrong_mode, length + 400, "long wrong path")
        engine.run(300)
    stalled = [edge for edge, before, sampled in engine.log
               if sampled["fetch_hist_valid"] and not before["fetch_hist_ready"] and engine.rst_n]
    engine.goal(len(stalled) > 0, "report port held at the slack limit")
    right_after = [fetch for _, hit, target, fetch in frontend.delivered[-400:]
                   if fetch.block.train and hit and target == fetch.block.target]
    engine.goal(len(right_after) > 40, "predictions stay right after the restores")

    # a branch that only the 640-bit history can tell, with wrong paths inside
    twins = []
    while len(twins) < 2:
        first = rng.getrandbits(46)
        second = rng.getrandbits(46)
        if f7(first) == f7(second):
            twins.append([first, second])
    words = [rng.getrandbits(46) for _ in range(60)]

    def long_loop(rng_, iteration):
        bit = iteration & 1
        if bit:
            blocks = [cond(words[0], 1, twins[0][0]), cond(words[1], 0, twins[0][1])]
        else:
            blocks = [cond(words[0], 0, twins[0][0]), direct(words[1], twins[0][1])]
        blocks.extend(direct(words[n], words[n] + 3) for n in range(2, 56))
        blocks.append(ijump(words[56], twins[1][bit]))
        return blocks
    frontend.wrong_path = WrongPath(rng, tagged=0.2, taken=0.7)
    frontend.program = PatternProgram(rng, long_loop)
    frontend.position = 0
    engine.run(4000)
    for delay in (3, 30, 200):
        frontend.plan(wrong=True, delay=delay, match=lambda block: block.kind == "djump")
        engine.run(400)
    engine.run(800)
    long_right = [fetch for _, hit, target, fetch in frontend.delivered[-700:]
                  if fetch.block.pc == words[56] << 2 and hit and target == fetch.block.target]
    engine.goal(len(long_right) >= 8, f"the 640-bit table predicts after the restores ({len(long_right)})")

    # the report limit on the correct path, ended by a resolve and by a second report
    frontend.wrong_path = WrongPath(rng, tagged=0.0, taken=0.7)
    head = ijump(rng.getrandbits(46), rng.getrandbits(46))
    tail = [direct(rng.getrandbits(46), rng.getrandbits(46), tagged=False) for _ in range(40)]
    frontend.program = ListProgram([head] + tail)
    frontend.position = 0
    frontend.drain()
    for fields in ({"delay": 300}, {"delay": 280, "repeat_report": True}, {"delay": 400}):
        frontend.plan(**fields)
        engine.run(420)

    # the report limit held by the checkpoint of each tag in turn
    heads = [ijump(rng.getrandbits(46), rng.getrandbits(46)) for _ in range(8)]
    frontend.program = ListProgram(tail)
    frontend.position = 0
    engine.run(60)
    for tag in range(8):
        frontend.program = ListProgram(heads[:tag + 1] + tail * 8)
        frontend.position = 0
        frontend.drain()
        for _ in range(tag):
            frontend.plan(delay=10)
        frontend.plan(delay=300)
        begin = engine.clk_edges
        engine.run(420)
        held = [owner for edge, owner in frontend.resolved if edge > begin and owner.delay == 300]
        limited = [edge for edge, before, sampled in engine.log[-420:]
                   if sampled["fetch_hist_valid"] and not before["fetch_hist_ready"]]
        engine.goal(len(held) == 1 and held[0].tag == tag and limited,
                    f"report limit reached by the checkpoint of tag {tag}")

    # calls 20 deep
    frontend.wrong_path = WrongPath(rng, tagged=0.3)
    frontend.program = ListProgram(nested_calls(rng, 20, [ijump(rng.getrandbits(46), rng.getrandbits(46))]))
    frontend.position = 0
    engine.run(1500)
    for _ in range(3):
        frontend.plan(wrong=True, delay=3, match=lambda block: block.kind == "ret")
        engine.run(200)

    # 32 pairs under one call
    leaf = rng.getrandbits(46) & ~0x3F
    pairs = []
    for number in range(32):
        site = rng.getrandbits(46) & ~0x3F
        pairs.append(call(site, leaf))
        pairs.append(ret(leaf + 4, site + 4))
    outer = rng.getrandbits(46) & ~0x3F
    body = []
    for caller in range(2):
        site = rng.getrandbits(46) & ~0x3F
        middle = rng.getrandbits(46) & ~0x3F
        body.append(call(site, middle))
        body.append(call(middle, outer))
        body.extend(pairs)
        body.append(ijump(outer + 8, rng.getrandbits(46)))
        body.append(ret(outer + 12, middle + 4))
        body.append(ret(middle + 8, site + 4))
    frontend.program = ListProgram(body)
    frontend.position = 0
    engine.run(2000)
    for _ in range(3):
        frontend.plan(wrong=True, delay=2, match=lambda block: block.kind in ("ret", "icall"))
        engine.run(150)
    engine.run(600)
    right = [fetch for _, hit, target, fetch in frontend.delivered[-300:]
             if fetch.block.kind == "ijump" and hit and target == fetch.block.target]
    engine.goal(len(right) >= 4, "the branch after the pairs is predicted from the outer frame")
    return engine


def case_flush():
    engine = Engine("flush", 107)
    engine.power_on()
    rng = engine.rng
    program = Program(rng, functions=8, body=12, mix={"seq": 1, "cond": 4, "ijump": 4, "icall": 2})
    frontend = Frontend(engine, program, delay=1)
    apb = engine.apb
    engine.wait_walk()
    engine.run(800)

    # flush with eight records live
    frontend.resolves_on = False
    engine.run_until(lambda: len(frontend.live) >= 8, 100, "eight records live")
    frontend.requests_on = False
    engine.run(8)
    apb.wait(apb.write(FLUSH, 1))
    engine.run_until(lambda: not engine.model.clk_outputs()["res_ready"], 100, "walk started")
    frontend.resolves_on = True
    engine.wait_walk()
    frontend.requests_on = False
    engine.run_until(lambda: not frontend.live, 100, "flushed records resolved")
    engine.run(4)
    engine.goal(all(row == 0 for table in engine.model.tables for row in table),
                "flushed records write no table")
    frontend.requests_on = True
    engine.run(600)

    # flushes under traffic
    for _ in range(3):
        apb.write(FLUSH, 1)
        engine.run(rng.randrange(20, 200))
    apb.write(FLUSH, 1)
    apb.write(FLUSH, 1)
    engine.run(400)
    engine.wait_walk()
    engine.run(400)

    # CTRL changes under traffic
    for value in (0x0, 0x1, 0x3, 0x5, 0x9, 0xF, 0xE, 0x7, 0x1):
        apb.write(CTRL, value)
        apb.read(CTRL)
        engine.run(rng.randrange(60, 250))
    apb.write(CTRL, 0x3)
    apb.write(FLUSH, 1)
    apb.write(CTRL, 0x1)
    engine.run(500)
    engine.goal(engine.model.ctrl_core == 0x1, "core copy of CTRL after the last write")
    return engine


def case_parity():
    engine = Engine("parity", 108)
    engine.power_on()
    rng = engine.rng
    apb = engine.apb

    # zero tag hash after reset
    low = rng.getrandbits(13) | 1
    word = (low << 13) | low
    zero_tag = ijump(word, rng.getrandbits(46))
    frontend = Frontend(engine, ListProgram([zero_tag]), delay=1)
    frontend.requests_on = False
    engine.wait_walk()
    frontend.requests_on = True
    engine.run(12)
    frontend.requests_on = False
    engine.run(12)
    first = frontend.delivered[0]
    engine.goal(f13(word) == 0 and not first[1], "a zero tag hash misses after reset")
    engine.goal(any(hit for _, hit, _, _ in frontend.delivered), "the zero tag hash hits once trained")
    status = apb.wait(apb.read(STATUS))
    engine.goal(status.prdata >> 8 & 0xFF == 0, "no parity error from empty rows")

    # injected parity errors
    for _ in range(4):
        loop = [ijump(rng.getrandbits(46), rng.getrandbits(46)) for _ in range(6)]
        frontend.program = ListProgram(loop)
        frontend.position = 0
        frontend.drain()
        frontend.requests_on = False
        apb.wait(apb.write(ERRINJ, 1))
        apb.read(STATUS)
        engine.run(20)
        frontend.requests_on = True
        engine.run(150)
        apb.wait(apb.read(STATUS))
    apb.write(ERRINJ, 0)
    apb.read(ERRINJ)
    engine.run(100)

    # injection across a flush
    frontend.program = ListProgram([ijump(rng.getrandbits(46), rng.getrandbits(46)) for _ in range(3)])
    frontend.position = 0
    frontend.drain()
    frontend.requests_on = False
    apb.write(CTRL, 0xF)
    before_walk = apb.wait(apb.read(STATUS)).prdata >> 8 & 0xFF
    apb.write(ERRINJ, 1)
    engine.flush()
    frontend.requests_on = True
    engine.run(200)
    after_walk = apb.wait(apb.read(STATUS)).prdata >> 8 & 0xFF
    engine.goal(after_walk > before_walk, "the walk does not use up an injection")
    apb.write(CTRL, 0x1)

    # a bad base row read again and again saturates the count. the tagged kinds are
    # off so that the injection lands in the base row, and the later requests are
    # killed unreported so that nothing rewrites it.
    victim = ijump(rng.getrandbits(46), rng.getrandbits(46))
    frontend.program = ListProgram([victim])
    frontend.position = 0
    frontend.drain()
    frontend.requests_on = False
    apb.write(CTRL, 0xF)
    apb.wait(apb.write(ERRINJ, 1))
    engine.run(20)
    frontend.requests_on = True
    engine.run(1)
    frontend.requests_on = False
    engine.run(20)
    frontend.decide = lambda fetch: (setattr(fetch, "kill", True), setattr(fetch, "hold_report", True))
    frontend.requests_on = True
    for _ in range(4):
        engine.run(100)
        apb.read(STATUS)
    engine.run(200)
    count = apb.wait(apb.read(STATUS)).prdata >> 8 & 0xFF
    engine.goal(count == 255, f"parity count saturates ({count})")
    frontend.decide = None
    frontend.drain()
    apb.wait(apb.write(CTRL, 0x1))

    # alternating hot branch
    hot = rng.getrandbits(46)
    targets = [rng.getrandbits(46) for _ in range(2)]

    def alternating(rng_, iteration):
        return [ijump(hot, targets[(iteration // 3) % 2]), cond(hot + 9, iteration & 1)]
    frontend.program = PatternProgram(rng, alternating)
    frontend.position = 0
    frontend.drain()
    before = apb.wait(apb.read(STATUS)).prdata >> 8 & 0xFF
    frontend.requests_on = True
    for delay in (1, 2, 1):
        frontend.delay = delay
        engine.run(400)
    after = apb.wait(apb.read(STATUS)).prdata >> 8 & 0xFF
    engine.goal(before == after, "late counter updates cause no parity error")
    return engine


def case_hotloop():
    engine = Engine("hotloop", 109)
    engine.power_on()
    rng = engine.rng

    # saturated hot branch
    hot = ijump(rng.getrandbits(46), rng.getrandbits(46))
    frontend = Frontend(engine, ListProgram([hot]), delay=1)
    engine.wait_walk()
    engine.run(1000)
    tail = frontend.delivered[-200:]
    engine.goal(all(hit for _, hit, _, _ in tail), "a saturated hot branch hits every cycle")

    # two busy branches in one chooser row, global history right and path history wrong.
    # the two targets of each branch share their compressed form, and both kinds of
    # iteration push the same symbols in the same number of blocks, so the path history
    # never tells them apart.
    row = rng.randrange(128)
    words = same_chooser_row(rng, row, 16)

    def twin_targets():
        first = rng.getrandbits(46)
        while True:
            second = rng.getrandbits(46)
            if f7(second) == f7(first):
                return [first, second]
    targets = [twin_targets() for _ in range(2)]
    skip = twin_targets()

    def chooser_loop(rng_, iteration):
        bit = iteration & 1
        if bit:
            blocks = [cond(words[0], 1, skip[0]), cond(words[1], 0, skip[1])]
        else:
            blocks = [cond(words[0], 0, skip[0]), direct(words[1], skip[1])]
        for number in range(2, 5):
            blocks.append(direct(words[number], words[number] + 1))
        blocks.append(ijump(words[14], targets[0][bit]))
        for number in range(5, 11):
            blocks.append(direct(words[number], words[number] + 1))
        blocks.append(ijump(words[15], targets[1][bit]))
        return blocks
    frontend.program = PatternProgram(rng, chooser_loop)
    frontend.position = 0
    frontend.drain()
    engine.run(5000)
    entries = [chooser_entry(engine.model, words[14]), chooser_entry(engine.model, words[15])]
    engine.note(f"chooser entries {[hex(e) for e in entries]}")
    engine.goal(all(e & 3 > (e >> 2) & 3 for e in entries), "global preference trained over path")

    # allocation over a used row of the 160-bit table. two branches share every
    # row (same f7, other f13) under an all-taken direction history
    apb = engine.apb
    frontend.drain()
    engine.flush()
    apb.wait(apb.write(CTRL, 0xD))
    engine.run_until(lambda: engine.model.ctrl_core == 0xD, 100, "path and call tables off")
    frontend.program = ListProgram([cond(rng.getrandbits(46), 1)])
    frontend.position = 0
    frontend.offered = None
    engine.run(700)
    frontend.drain()
    frontend.requests_on = False

    owner = rng.getrandbits(46)
    while True:
        sharer = rng.getrandbits(46)
        if f7(sharer) == f7(owner) and f13(sharer) != f13(owner):
            break
    owner_targets = [rng.getrandbits(46) for _ in range(2)]
    sharer_targets = [rng.getrandbits(46) for _ in range(5)]

    def single(word, target):
        _, hit, predicted, fetch = fetch_once(engine, frontend, ijump(word, target))
        frontend.drain()
        engine.run(4)
        return hit, predicted, engine.model.records[fetch.tag].prediction.match

    # the first miss must take the second zero-useful candidate, so the
    # lfsr is stepped by misses of other branches until its bit 0 is 1
    while not engine.model.lfsr & 1:
        while True:
            other = rng.getrandbits(46)
            if f7(other) != f7(owner):
                break
        single(other, rng.getrandbits(46))

    # owner entry in the 160-bit table, trained to confidence 3
    single(owner, owner_targets[0])
    for _ in range(3):
        _, _, match = single(owner, owner_targets[0])
    engine.goal(match.providers[0] == 1 and match.confidences[1] == 2,
                f"owner trained in the 160-bit table ({match.providers}, {match.confidences[:3]})")

    # a wrong target moves it to the 640-bit table and leaves confidence 2
    single(owner, owner_targets[1])
    for _ in range(3):
        _, _, match = single(owner, owner_targets[1])
    engine.goal(match.providers[0] == 2 and match.confidences[1] == 2 and match.usefuls[1] == 2,
                f"owner served by the 640-bit table ({match.providers}, {match.usefuls[:3]})")

    # sharer misses into the 24-bit table, then decays the useful counts
    # of both longer rows until the 160-bit row is taken at confidence 2
    for target in sharer_targets[:4]:
        _, _, match = single(sharer, target)
    engine.goal(match.providers[0] == 0 and not match.hits[1] and match.confidences[1] == 2
                and match.usefuls[1] == 0 and match.usefuls[2] == 1,
                f"used row taken by the sharer ({match.hits[:3]}, {match.confidences[:3]}, {match.usefuls[:3]})")

    # the new entry starts at confidence 0, so a wrong target replaces it
    _, _, match = single(sharer, sharer_targets[4])
    engine.goal(match.providers[0] == 1 and match.confidences[1] == 0 and match.usefuls[2] == 1,
                f"sharer served by the 160-bit table at confidence 0 ({match.confidences[:3]})")
    hit, predicted, match = single(sharer, sharer_targets[4])
    engine.goal(hit and predicted == sharer_targets[4] and match.providers[0] == 1,
                f"the replaced target is predicted ({predicted:#x})")

    frontend.requests_on = True
    apb.wait(apb.write(CTRL, 0x1))
    engine.run(40)
    return engine


def case_apb():
    engine = Engine("apb", 110)
    engine.power_on()
    rng = engine.rng
    apb = engine.apb
    program = Program(rng, functions=6, body=10, mix={"seq": 1, "cond": 4, "ijump": 4, "icall": 2})
    frontend = Frontend(engine, program, delay=1)

    # status during the walk
    for _ in range(6):
        apb.read(STATUS)
    engine.wait_walk()
    engine.run(100)

    # every register and unmapped offsets
    for address in (CTRL, FLUSH, STATUS, ERRINJ):
        apb.read(address)
    for value in (0xF, 0x0, 0xA, 0x5, 0xFFFFFFF1, 0x1):
        apb.write(CTRL, value)
        apb.read(CTRL)
    apb.write(STATUS, 0xFFFFFFFF)
    apb.read(STATUS)
    apb.write(FLUSH, 0)
    apb.write(ERRINJ, 0)
    apb.write(FLUSH, 0xFFFFFFFE)
    apb.write(ERRINJ, 0xFFFFFFFE)
    for address in (0x10, 0x14, 0x40, 0x80, 0xFC, 0x01, 0x02, 0x07):
        apb.read(address)
        apb.write(address, rng.getrandbits(32))
    engine.run_until(lambda: apb.idle(), 3000, "register accesses")
    engine.run(100)

    # back-to-back command writes
    ops = [apb.write(CTRL, 0x3), apb.write(CTRL, 0x5), apb.write(ERRINJ, 1), apb.write(CTRL, 0x1)]
    for _ in range(8):
        apb.read(STATUS)
    engine.run_until(lambda: apb.idle(), 3000, "command writes")
    engine.goal(any(op.waits > 0 for op in ops[1:]), "a command write waits for the previous handshake")
    engine.run(100)

    # status during flush walks
    apb.write(FLUSH, 1)
    for _ in range(10):
        apb.read(STATUS)
    apb.write(FLUSH, 1)
    for _ in range(30):
        apb.read(STATUS)
    engine.run_until(lambda: apb.idle(), 5000, "status reads during the walk")
    engine.wait_walk()
    engine.run(200)

    # sparse accesses
    for _ in range(40):
        choice = rng.random()
        if choice < 0.4:
            apb.read(rng.choice([CTRL, STATUS, FLUSH, ERRINJ, 0x10]))
        elif choice < 0.8:
            apb.write(CTRL, rng.getrandbits(4))
        else:
            apb.write(rng.choice([FLUSH, ERRINJ]), 0)
        engine.run(rng.randrange(0, 30))
    engine.run_until(lambda: apb.idle(), 5000, "mixed accesses")
    apb.write(CTRL, 1)
    engine.run(300)
    return engine


def case_random():
    engine = Engine("random", 111)
    engine.power_on()
    rng = engine.rng
    apb = engine.apb
    program = Program(rng, functions=12, body=12, low_bits=True, leaf_calls=1,
                      mix={"seq": 2, "cond": 5, "ijump": 4, "icall": 2, "dcall": 1, "djump": 1})
    frontend = Frontend(engine, program, delay=1, wrong_path=WrongPath(rng, tagged=0.5))
    engine.wait_walk()

    def decide(fetch):
        fetch.wrong = rng.random() < 0.05
        fetch.kill = rng.random() < 0.02
        fetch.delay = rng.choice([1, 1, 1, 2, 2, 3, 4, 8])
        fetch.hold_report = rng.random() < 0.2
    frontend.decide = decide
    for phase in range(14):
        stall = rng.choice([0.0, 0.0, 0.05, 0.2])
        frontend.stall = lambda edge, stall=stall: rng.random() < stall
        frontend.delay = rng.choice([1, 2, 3])
        action = rng.random()
        if action < 0.3:
            apb.write(CTRL, rng.choice([0x1, 0x1, 0x3, 0x5, 0x9, 0x0, 0xF]))
        elif action < 0.4:
            apb.write(FLUSH, 1)
        elif action < 0.5:
            apb.write(ERRINJ, 1)
        apb.read(STATUS)
        engine.run(rng.randrange(200, 500))
        if phase == 6:
            engine.core_reset(0, rng.randrange(200, 1000))
            engine.run(rng.randrange(1, 6))
            engine.core_reset(1, rng.randrange(200, 1000))
        if phase == 10:
            engine.apb_reset(0, rng.randrange(200, 1000))
            apb.abort()
            engine.run(rng.randrange(10, 30))
            engine.apb_reset(1, rng.randrange(200, 1000))
    apb.write(CTRL, 1)
    engine.run(300)
    redirects = sum(1 for _, fetch in frontend.resolved if fetch.wrong or fetch.kill)
    engine.note(f"{len(frontend.resolved)} resolves, {redirects} mispredicts and kills, "
                f"{frontend.squashed} squashed requests")
    engine.goal(redirects > 50, "mispredicts and kills")
    return engine


CASES = {
    "workload": case_workload,
    "slow_backend": case_slow_backend,
    "resets": case_resets,
    "stall": case_stall,
    "mispredict": case_mispredict,
    "wrongpath": case_wrongpath,
    "flush": case_flush,
    "parity": case_parity,
    "hotloop": case_hotloop,
    "apb": case_apb,
    "random": case_random,
}


def main():
    global CLK_PERIOD
    parser = argparse.ArgumentParser(
        description="write the testbench traces, each set into tests/cases/<period>ps/")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--period-ps", type=int, action="append",
                        help=f"core period of a set of traces (default: {', '.join(map(str, PERIODS_PS))})")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that takes one subfolder per period")
    parser.add_argument("--keep-going", action="store_true",
                        help="also write traces whose goals were missed (the exit status is still 1)")
    parser.add_argument("--goals", action="store_true", help="list every goal with its outcome")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    periods = arguments.period_ps or list(PERIODS_PS)
    failed = False
    for period in periods:
        if period <= 2 * (CLK_DRIVE + EVENT_MARGIN):
            raise SystemExit(f"period {period} ps leaves no room for the reset events")
        CLK_PERIOD = period
        folder = os.path.join(arguments.out, f"{period}ps")
        os.makedirs(folder, exist_ok=True)
        for name in names:
            try:
                engine = CASES[name]()
            except GoalError as error:
                failed = True
                print(f"{period} ps {name}: {error}, trace not written")
                continue
            path = os.path.join(folder, name + ".hex")
            missed = [text for ok, text in engine.goals if not ok]
            if missed:
                failed = True
            if missed and not arguments.keep_going:
                print(f"{period} ps {name}: {len(missed)} goals missed, trace not written")
                for text in missed:
                    print(f"  missed: {text}")
                for text in engine.notes:
                    print(f"  {text}")
                continue
            count = engine.finish(path)
            print(f"{period} ps {name}: {count} records, {engine.clk_edges} cycles, "
                  f"{os.path.getsize(path)} bytes, {len(engine.goals) - len(missed)}/{len(engine.goals)} goals")
            if arguments.goals:
                for ok, text in engine.goals:
                    print(f"  {'reached' if ok else 'MISSED'}: {text}")
            for text in engine.notes:
                print(f"  {text}")
    print("every goal reached" if not failed else "GOALS MISSED: generation failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
