from dataclasses import dataclass, field

GLOBAL, PATH, CALL = 0, 1, 2
KINDS = (GLOBAL, PATH, CALL)
SOURCE_BASE = 3
SOURCE_NONE = 4

TABLE_LISTS = {
    4: ((GLOBAL, 40), (GLOBAL, 640), (PATH, 12), (CALL, 12)),
    5: ((GLOBAL, 40), (GLOBAL, 640), (PATH, 6), (PATH, 16), (CALL, 12)),
    6: ((GLOBAL, 40), (GLOBAL, 640), (PATH, 6), (PATH, 16), (CALL, 4), (CALL, 16)),
    7: ((GLOBAL, 24), (GLOBAL, 160), (GLOBAL, 640), (PATH, 6), (PATH, 16), (CALL, 4), (CALL, 16)),
    8: ((GLOBAL, 24), (GLOBAL, 160), (GLOBAL, 640), (PATH, 4), (PATH, 8), (PATH, 16), (CALL, 4), (CALL, 16)),
}

ROWS = 128
DIRECTION_SLOTS = 1024
STACK_DEPTH = 16
TAGS = 8
CHECKPOINT_REPORTS = 256
PARITY_COUNT_MAX = 255

TARGET_MASK = (1 << 46) - 1
ROW_MASK = (1 << 64) - 1
UPPER_GROUP = ROW_MASK & ~0xF
CONFIDENCE_GROUP = 0xC
USEFUL_GROUP = 0x3
PARITY_BIT = 1 << 63

LFSR_SEED = 0xACE1
LFSR_TAPS = 0xB400

CTRL_RESET = 0x1
WORD_FLUSH = 1 << 4
WORD_INJECT = 1 << 5

CLK_INPUTS = (
    "fetch_req_valid", "fetch_req_pc", "fetch_stall",
    "fetch_hist_valid", "fetch_hist_taken", "fetch_hist_target", "fetch_hist_call",
    "fetch_hist_return", "fetch_hist_ckpt", "fetch_hist_tag",
    "res_valid", "res_pc", "res_target", "res_mispredict", "res_kill", "res_train", "res_tag",
)
PCLK_INPUTS = ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")


def f7(value):
    value &= TARGET_MASK
    return (value ^ value >> 7 ^ value >> 14 ^ value >> 21 ^ value >> 28 ^ value >> 35 ^ value >> 42) & 0x7F


def f10(value):
    value &= TARGET_MASK
    return (value ^ value >> 10 ^ value >> 20 ^ value >> 30 ^ value >> 40) & 0x3FF


def f13(value):
    value &= TARGET_MASK
    return (value ^ value >> 13 ^ value >> 26 ^ value >> 39) & 0x1FFF


def nz(value):
    return value if value else 1


def rotl(value, places, width):
    places %= width
    mask = (1 << width) - 1
    return (value << places | value >> (width - places)) & mask


def fold(symbols, length, width):
    result = 0
    for j in range(length):
        result ^= rotl(symbols[j], j % width, width)
    return result


def lfsr_next(value):
    return value >> 1 ^ (LFSR_TAPS if value & 1 else 0)


def gray(value):
    return value ^ value >> 1


def gray_to_binary(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def pack_row(tag, target, confidence, useful):
    body = tag << 50 | target << 4 | confidence << 2 | useful
    return ((body >> 4).bit_count() & 1) << 63 | body


def unpack_row(row):
    return row >> 50 & 0x1FFF, row >> 4 & TARGET_MASK, row >> 2 & 3, row & 3


def parity_good(row):
    return (row >> 4).bit_count() & 1 == 0


def saturate(value):
    return max(0, min(3, value))


@dataclass(slots=True)
class Request:
    address: int
    tag: int


@dataclass(slots=True)
class Lookup:
    address: int
    tag: int
    rows: tuple
    tags: tuple
    entry: int
    collided: tuple
    ctrl: int


@dataclass(slots=True)
class Readout:
    lookup: Lookup
    data: tuple


@dataclass(slots=True)
class Match:
    lookup: Lookup
    hits: tuple
    confidences: tuple
    usefuls: tuple
    targets: tuple
    providers: tuple
    kind_targets: tuple
    chooser_value: int
    choice: int


@dataclass(slots=True)
class Prediction:
    match: Match
    source: int
    target: int


@dataclass(slots=True)
class Record:
    live: bool = False
    age: int = 0
    flushed: bool = False
    checkpoint_taken: bool = False
    reports: int = 0
    prediction: Prediction = None


@dataclass(slots=True)
class Resolve:
    address: int
    target: int
    mispredict: bool
    kill: bool
    train: bool
    tag: int
    cancelled: bool
    age: int
    flushed: bool

    @property
    def redirect(self):
        return self.mispredict or self.kill

    @property
    def restore(self):
        return self.redirect and not self.cancelled


@dataclass(slots=True)
class Update:
    tag: int
    age: int
    redirect: bool
    restore: bool
    writes: list


@dataclass(slots=True)
class Report:
    taken: int
    target: int
    call: int
    returning: int
    checkpoint: int
    tag: int


@dataclass(slots=True)
class Checkpoint:
    write_pointer: int
    read_pointers: tuple
    index_folds: tuple
    tag_folds: tuple
    path: tuple
    call: tuple


@dataclass(slots=True)
class Macro:
    rows: list = field(default_factory=lambda: [0] * ROWS)
    read_data: int = 0

    def write(self, row, data, mask):
        self.rows[row] = self.rows[row] & ~mask | data & mask


class History:
    def __init__(self, table_list):
        self.table_list = table_list
        self.direction_tables = tuple(i for i, (kind, _) in enumerate(table_list) if kind == GLOBAL)
        self.longest_direction = max(table_list[i][1] for i in self.direction_tables)
        self.reset()

    def reset(self):
        self.buffer = bytearray(DIRECTION_SLOTS)
        self.write_pointer = 0
        self.read_pointers = [-self.table_list[i][1] % DIRECTION_SLOTS for i in self.direction_tables]
        self.index_folds = [0] * len(self.direction_tables)
        self.tag_folds = [0] * len(self.direction_tables)
        self.path = [0] * STACK_DEPTH
        self.call = [0] * STACK_DEPTH

    def snapshot(self):
        return Checkpoint(self.write_pointer, tuple(self.read_pointers), tuple(self.index_folds),
                          tuple(self.tag_folds), tuple(self.path), tuple(self.call))

    def restore(self, checkpoint):
        self.write_pointer = checkpoint.write_pointer
        self.read_pointers = list(checkpoint.read_pointers)
        self.index_folds = list(checkpoint.index_folds)
        self.tag_folds = list(checkpoint.tag_folds)
        self.path = list(checkpoint.path)
        self.call = list(checkpoint.call)

    def apply(self, report, protected):
        # a slot that a restorable checkpoint still reads must not be overwritten
        for pointer in protected:
            if (pointer - 1 - self.write_pointer) % DIRECTION_SLOTS < self.longest_direction:
                raise RuntimeError(f"direction slot {self.write_pointer} overwritten inside a live window")

        # direction
        bit = report.taken
        for n, table in enumerate(self.direction_tables):
            length = self.table_list[table][1]
            leaving = self.buffer[self.read_pointers[n]]
            self.index_folds[n] = rotl(self.index_folds[n], 1, 7) ^ bit ^ leaving << length % 7
            self.tag_folds[n] = rotl(self.tag_folds[n], 1, 13) ^ bit ^ leaving << length % 13
            self.read_pointers[n] = (self.read_pointers[n] + 1) % DIRECTION_SLOTS
        self.buffer[self.write_pointer] = bit
        self.write_pointer = (self.write_pointer + 1) % DIRECTION_SLOTS

        # path
        symbol = f7(report.target)
        if report.taken:
            self.path = [symbol] + self.path[:-1]

        # call stack
        if report.returning:
            self.call = self.call[1:] + [0]
        if report.call:
            self.call = [symbol] + self.call[:-1]

    def folds(self):
        result = []
        direction = 0
        for kind, length in self.table_list:
            if kind == GLOBAL:
                result.append((self.index_folds[direction], self.tag_folds[direction]))
                direction += 1
            else:
                symbols = self.path if kind == PATH else self.call
                result.append((fold(symbols, length, 7), fold(symbols, length, 13)))
        return result


def choose(kinds, value):
    preferences = [value >> 2 * kind & 3 for kind in KINDS]
    best = max(preferences[kind] for kind in kinds)
    tied = [kind for kind in kinds if preferences[kind] == best]
    hysteresis = value >> 6 & 3
    if hysteresis and hysteresis - 1 in tied:
        return hysteresis - 1
    return tied[0]


class ItpModel:
    def __init__(self, tagged_tables=6):
        if tagged_tables not in TABLE_LISTS:
            raise ValueError(f"tagged_tables must be 4 to 8, not {tagged_tables}")
        self.table_list = TABLE_LISTS[tagged_tables]
        self.table_count = tagged_tables
        self.base = tagged_tables
        self.chooser = tagged_tables + 1
        self.kinds = tuple(kind for kind, _ in self.table_list)
        self.kind_tables = tuple(tuple(i for i, k in enumerate(self.kinds) if k == kind) for kind in KINDS)
        self.macros = [Macro() for _ in range(tagged_tables + 2)]
        self.history = History(self.table_list)
        self.records = [Record() for _ in range(TAGS)]
        self.next_age = 0

        self.rst_n = 0
        self.presetn = 0
        self.core_reset_sync = [0, 0]
        self.apb_reset_sync = [0, 0]
        self._reset_core()
        self._reset_apb()

    # helpers for the testbench generator

    @property
    def tables(self):
        return [list(macro.rows) for macro in self.macros]

    def history_folds(self):
        return self.history.folds()

    # reset pins

    def set_rst_n(self, value):
        self.rst_n = int(bool(value))
        if not self.rst_n:
            self.core_reset_sync = [0, 0]

    def set_presetn(self, value):
        self.presetn = int(bool(value))
        if not self.presetn:
            self.apb_reset_sync = [0, 0]

    def _reset_core(self):
        self.s0 = self.s1 = self.s2 = self.s3 = self.pred = None
        self.u0 = self.u1 = None
        self.held_report = None
        for record in self.records:
            record.live = False
            record.flushed = False
            record.checkpoint_taken = False
            record.reports = 0
        self.checkpoints = [None] * TAGS
        self.history.reset()
        self.lfsr = LFSR_SEED
        self.parity_errors = 0
        # assumed: the walk flag resets to 1, so STATUS.BUSY reads 1 while the core is held in reset
        self.walk_active = True
        self.walk_row = 0
        self.reload_pending = True
        # assumed: the core copy of CTRL resets to the CTRL reset value until the reload lands
        self.ctrl_core = CTRL_RESET
        self.request_sync = [0, 0]
        self.request_seen = 0
        self.inject_armed = False

    def _reset_apb(self):
        self.ctrl = CTRL_RESET
        self.word = 0
        self.handshake_request = 0
        self.announce = 1
        self.ack_sync = [0, 0]
        self.reload_sync = [0, 0]
        self.busy_sync = [0, 0]
        self.parity_sync = [0, 0]
        self.pready = 0
        self.prdata = 0
        self.pslverr = 0

    # clk domain

    def _redirect_window(self):
        return (self.u0 is not None and self.u0.redirect) or (self.u1 is not None and self.u1.redirect)

    def _request_ready(self):
        if self.walk_active or self.reload_pending or self._redirect_window():
            return False
        return not all(record.live for record in self.records)

    def _report_ready(self):
        if self.walk_active or self._redirect_window():
            return False
        return not any(record.live and record.checkpoint_taken and record.reports >= CHECKPOINT_REPORTS
                       for record in self.records)

    def clk_outputs(self):
        running = self.core_reset_sync[1]
        pred = self.pred
        return {
            "fetch_req_ready": int(running and self._request_ready()),
            "fetch_hist_ready": int(running and self._report_ready()),
            "pred_valid": int(pred is not None),
            "pred_hit": int(pred is not None and pred.source != SOURCE_NONE),
            "pred_target": pred.target if pred is not None else 0,
            "pred_tag": pred.match.lookup.tag if pred is not None else 0,
            "res_ready": int(running and not self.walk_active and not self.reload_pending),
            "scan_out": 0,
        }

    def clk_edge(self, inputs):
        pins = {name: int(inputs.get(name, 0)) for name in CLK_INPUTS}
        ready = self.clk_outputs()
        in_reset = not self.core_reset_sync[1]
        self.core_reset_sync = [1, self.core_reset_sync[0]] if self.rst_n else [0, 0]
        if in_reset:
            self._reset_core()
            return

        stall = bool(pins["fetch_stall"])
        take_request = pins["fetch_req_valid"] and ready["fetch_req_ready"] and not stall
        take_report = pins["fetch_hist_valid"] and ready["fetch_hist_ready"]
        take_resolve = pins["res_valid"] and ready["res_ready"]
        free_tag = next((tag for tag, record in enumerate(self.records) if not record.live), None)

        # command word
        # assumed: the word is loaded when the synchronized request is high and was low a cycle before (third flop)
        load = self.request_sync[1] and not self.request_seen
        command = load and not self.reload_pending
        flush = command and bool(self.word & WORD_FLUSH)
        inject = command and bool(self.word & WORD_INJECT)

        # write port of every macro
        writes = self._port_writes()

        # U2
        restore = self.u1 is not None and self.u1.restore

        # prediction pipeline
        # assumed: a parity error is counted when its request leaves S3, even if a squash takes it at that edge
        parity_error = False
        reads = None
        record_write = None
        if stall:
            s0, s1, s2, s3, pred = self.s0, self.s1, self.s2, self.s3, self.pred
        else:
            pred = self._select(self.s3) if self.s3 is not None else None
            s3 = None
            if self.s2 is not None:
                s3, parity_error = self._match(self.s2)
            s2 = Readout(self.s1, tuple(macro.read_data for macro in self.macros)) if self.s1 is not None else None
            s1 = None
            if self.s0 is not None:
                s1 = self._lookup(self.s0, writes)
                reads = s1
            s0 = Request(pins["fetch_req_pc"] >> 2 & TARGET_MASK, free_tag) if take_request else None
            if pred is not None and not restore:
                record_write = pred
        # assumed: every redirect that is not cancelled squashes the pipeline, with or without a checkpoint
        if restore:
            s0 = s1 = s2 = s3 = pred = None

        # U1
        update, allocation_evaluated, inject_used = self._update(flush)

        # U0
        resolve = None
        if take_resolve:
            tag = pins["res_tag"] & 7
            record = self.records[tag]
            cancelled = not record.live
            for older in (self.u0, self.u1):
                if older is not None and older.restore and record.age > older.age:
                    cancelled = True
            resolve = Resolve(pins["res_pc"] >> 2 & TARGET_MASK, pins["res_target"] & TARGET_MASK,
                              bool(pins["res_mispredict"]), bool(pins["res_kill"]), bool(pins["res_train"]),
                              tag, cancelled, record.age, flush)

        # macro read, then write
        if reads is not None:
            for n, macro in enumerate(self.macros):
                macro.read_data = None if reads.collided[n] else macro.rows[reads.rows[n]]
        for n, write in enumerate(writes):
            if write is not None:
                self.macros[n].write(*write)

        # history
        if self.held_report is not None:
            if self.held_report.checkpoint:
                self.checkpoints[self.held_report.tag] = self.history.snapshot()
            self.history.apply(self.held_report, self._protected_pointers())
        # assumed: the restore tests the checkpoint-valid bit, which the free at U0 leaves set
        if restore:
            tag = self.u1.tag
            if self.records[tag].checkpoint_taken:
                if self.checkpoints[tag] is None:
                    raise RuntimeError(f"restore of tag {tag} before its checkpoint was written")
                self.history.restore(self.checkpoints[tag])

        # records
        if record_write is not None:
            self.records[record_write.match.lookup.tag].prediction = record_write
        if take_resolve:
            self.records[resolve.tag].live = False
        if restore:
            for record in self.records:
                if record.live and record.age > self.u1.age:
                    record.live = False
        report = None
        if take_report:
            report = Report(pins["fetch_hist_taken"] & 1, pins["fetch_hist_target"] & TARGET_MASK,
                            pins["fetch_hist_call"] & 1, pins["fetch_hist_return"] & 1,
                            pins["fetch_hist_ckpt"] & 1, pins["fetch_hist_tag"] & 7)
            for record in self.records:
                if record.checkpoint_taken:
                    record.reports = min(record.reports + 1, CHECKPOINT_REPORTS)
            if report.checkpoint:
                record = self.records[report.tag]
                record.checkpoint_taken = True
                record.reports = 1
                self.checkpoints[report.tag] = None
        if take_request:
            # assumed: a checkpoint report for a tag accepted at the edge that allocates the tag belongs to the old owner
            record = self.records[free_tag]
            record.live = True
            record.age = self.next_age
            record.flushed = False
            record.checkpoint_taken = False
            record.reports = 0
            self.checkpoints[free_tag] = None
            self.next_age += 1
        if flush:
            for record in self.records:
                if record.live:
                    record.flushed = True

        # walk
        if self.walk_active:
            self.walk_row += 1
            if self.walk_row == ROWS:
                self.walk_active = False
                self.walk_row = 0
        if flush:
            self.walk_active = True
            self.walk_row = 0

        # counters, commands and crossing
        if allocation_evaluated:
            self.lfsr = lfsr_next(self.lfsr)
        if parity_error:
            self.parity_errors = min(self.parity_errors + 1, PARITY_COUNT_MAX)
        self.inject_armed = (self.inject_armed and not inject_used) or inject
        if load:
            self.ctrl_core = self.word & 0xF
            self.reload_pending = False
        self.request_seen = self.request_sync[1]
        self.request_sync = [self.handshake_request, self.request_sync[0]]

        # stage registers
        self.s0, self.s1, self.s2, self.s3, self.pred = s0, s1, s2, s3, pred
        self.u1 = update
        self.u0 = resolve
        self.held_report = report

    # assumed: walk writes count as writes held for U2 in the collision compare
    def _port_writes(self):
        update_writes = self.u1.writes if self.u1 is not None else [None] * len(self.macros)
        if not self.walk_active:
            return update_writes
        if any(write is not None for write in update_writes):
            raise RuntimeError("update write during the initialization walk")
        return [(self.walk_row, 0, ROW_MASK)] * len(self.macros)

    def _protected_pointers(self):
        pending = {stage.tag for stage in (self.u0, self.u1) if stage is not None and stage.restore}
        return [self.checkpoints[tag].write_pointer
                for tag, record in enumerate(self.records)
                if record.checkpoint_taken and self.checkpoints[tag] is not None
                and (record.live or tag in pending)]

    # S1: hashes, read addresses, collision compare
    def _lookup(self, request, writes):
        address = request.address
        index = f7(address)
        tag = f13(address)
        chooser_index = f10(address)
        folds = self.history.folds()
        rows = tuple(index ^ index_fold for index_fold, _ in folds) + (index, chooser_index >> 3)
        tags = tuple(nz(tag ^ tag_fold) for _, tag_fold in folds) + (nz(tag),)
        collided = tuple(write is not None and write[0] == row for write, row in zip(writes, rows))
        return Lookup(address, request.tag, rows, tags, chooser_index & 7, collided, self.ctrl_core)

    # S2 and S3: compare, parity, longest match of each kind, chooser choice
    def _match(self, readout):
        lookup = readout.lookup
        enable = lookup.ctrl & 1
        hits, confidences, usefuls, targets = [], [], [], []
        parity_error = False
        for table in range(self.table_count + 1):
            if lookup.collided[table]:
                hits.append(False)
                confidences.append(0)
                usefuls.append(0)
                targets.append(0)
                continue
            row = readout.data[table]
            row_tag, target, confidence, useful = unpack_row(row)
            match = row_tag == lookup.tags[table]
            good = parity_good(row)
            if match and not good:
                parity_error = True
            if table == self.base:
                allowed = enable
            else:
                allowed = enable and not lookup.ctrl >> (self.kinds[table] + 1) & 1
            hits.append(bool(match and good and allowed))
            confidences.append(confidence)
            usefuls.append(useful)
            targets.append(target)

        providers = tuple(max((table for table in self.kind_tables[kind] if hits[table]), default=None)
                          for kind in KINDS)
        kind_targets = tuple(targets[table] if table is not None else 0 for table in providers)
        chooser_value = 0
        if not lookup.collided[self.chooser]:
            chooser_value = readout.data[self.chooser] >> 8 * lookup.entry & 0xFF
        providing = [kind for kind in KINDS if providers[kind] is not None]
        choice = choose(providing, chooser_value) if providing else SOURCE_NONE
        match = Match(lookup, tuple(hits), tuple(confidences), tuple(usefuls), tuple(targets),
                      providers, kind_targets, chooser_value, choice)
        return match, parity_error

    # S4: three-way choice and base fallback
    def _select(self, match):
        if match.choice != SOURCE_NONE:
            return Prediction(match, match.choice, match.kind_targets[match.choice])
        if match.hits[self.base]:
            return Prediction(match, SOURCE_BASE, match.targets[self.base])
        return Prediction(match, SOURCE_NONE, 0)

    # U1: record read and write commands
    def _update(self, flush):
        resolve = self.u0
        if resolve is None:
            return None, False, False
        update = Update(resolve.tag, resolve.age, resolve.redirect, resolve.restore, [None] * len(self.macros))
        if resolve.cancelled:
            return update, False, False
        record = self.records[resolve.tag]
        prediction = record.prediction
        # assumed: training reads ENABLE and the kind disables from the core copy of CTRL in U1
        train = (resolve.train and not resolve.kill and self.ctrl_core & 1
                 and not record.flushed and not resolve.flushed and prediction is not None)
        # assumed: a resolve in its U1 at the flush edge counts as flushed, so it neither writes nor steps the LFSR
        if flush or not train:
            return update, False, False

        match = prediction.match
        target = resolve.target
        right = prediction.source != SOURCE_NONE and prediction.target == target
        changes = {}

        # providers
        for kind in KINDS:
            table = match.providers[kind]
            if table is None:
                continue
            confidence = match.confidences[table]
            useful = match.usefuls[table]
            new_target = match.kind_targets[kind]
            if new_target == target:
                confidence = saturate(confidence + 1)
            elif confidence:
                confidence -= 1
            else:
                new_target = target
            if prediction.source == kind:
                useful = saturate(useful + (1 if right else -1))
            mask = ((UPPER_GROUP if new_target != match.kind_targets[kind] else 0)
                    | (CONFIDENCE_GROUP if confidence != match.confidences[table] else 0)
                    | (USEFUL_GROUP if useful != match.usefuls[table] else 0))
            if mask:
                changes[table] = (pack_row(match.lookup.tags[table], new_target, confidence, useful), mask)

        # base
        base_tag = nz(f13(resolve.address))
        base_confidence = match.confidences[self.base]
        if match.hits[self.base]:
            base_target = match.targets[self.base]
            confidence = base_confidence
            new_target = base_target
            # assumed: the base follows the whole provider rule, target replacement at confidence 0 included
            if base_target == target:
                confidence = saturate(confidence + 1)
            elif confidence:
                confidence -= 1
            else:
                new_target = target
            mask = ((UPPER_GROUP if new_target != base_target else 0)
                    | (CONFIDENCE_GROUP if confidence != base_confidence else 0))
            if mask:
                changes[self.base] = (pack_row(base_tag, new_target, confidence, 0), mask)
        elif not match.lookup.collided[self.base]:
            # the base useful field is never raised, so it is always 0 and is not rewritten
            mask = UPPER_GROUP | (CONFIDENCE_GROUP if base_confidence else 0)
            changes[self.base] = (pack_row(base_tag, target, 0, 0), mask)

        # allocation
        # assumed: an allocation is evaluated, and the LFSR steps, on every training resolve whose prediction was wrong or missing
        allocation_evaluated = not right
        if allocation_evaluated:
            for kind in KINDS:
                if self.ctrl_core >> (kind + 1) & 1:
                    continue
                provider = match.providers[kind]
                candidates = [table for table in self.kind_tables[kind]
                              if (provider is None or table > provider) and not match.lookup.collided[table]]
                unused = [table for table in candidates if match.usefuls[table] == 0]
                if not unused:
                    for table in candidates:
                        changes[table] = (pack_row(0, 0, 0, match.usefuls[table] - 1), USEFUL_GROUP)
                    continue
                table = unused[1] if len(unused) >= 2 and self.lfsr >> kind & 1 else unused[0]
                # assumed: a new entry always writes bits 63 to 4, since the row tag and target are not recorded
                mask = UPPER_GROUP | (CONFIDENCE_GROUP if match.confidences[table] else 0)
                changes[table] = (pack_row(match.lookup.tags[table], target, 0, 0), mask)

        # chooser
        chooser_index = f10(resolve.address)
        entry = chooser_index & 7
        providing = [kind for kind in KINDS if match.providers[kind] is not None]
        if (len(providing) >= 2 and len({match.kind_targets[kind] for kind in providing}) > 1
                and not match.lookup.collided[self.chooser]):
            old = match.chooser_value
            value = old
            for kind in providing:
                preference = value >> 2 * kind & 3
                preference = saturate(preference + (1 if match.kind_targets[kind] == target else -1))
                value = value & ~(3 << 2 * kind) | preference << 2 * kind
            right_kinds = [kind for kind in providing if match.kind_targets[kind] == target]
            if prediction.source in KINDS and prediction.target == target:
                value = value & 0x3F | (prediction.source + 1) << 6
            elif right_kinds:
                value = value & 0x3F | (right_kinds[0] + 1) << 6
            # assumed: the chooser mask covers only the changed 2-bit fields of the entry
            mask = 0
            for part in range(4):
                if (value ^ old) >> 2 * part & 3:
                    mask |= 3 << 8 * entry + 2 * part
            if mask:
                update.writes[self.chooser] = (chooser_index >> 3, value << 8 * entry, mask)

        # error injection
        inject_used = False
        # assumed: injection applies to update writes only, never to walk writes
        if self.inject_armed:
            for table in range(self.table_count + 1):
                if table in changes and changes[table][1] & UPPER_GROUP:
                    data, mask = changes[table]
                    changes[table] = (data ^ PARITY_BIT, mask)
                    inject_used = True
                    break

        for table, (data, mask) in changes.items():
            row = match.lookup.rows[table] if table < self.table_count else f7(resolve.address)
            update.writes[table] = (row, data, mask)
        return update, allocation_evaluated, inject_used

    # pclk domain

    def pclk_outputs(self):
        return {
            "apb_prdata": self.prdata,
            "apb_pready": int(self.pready and self.apb_reset_sync[1]),
            # assumed: prdata and pslverr are plain registers, only pready is gated by the reset
            "apb_pslverr": self.pslverr,
        }

    def _status(self, idle):
        return self.busy_sync[1] | (0 if idle else 2) | gray_to_binary(self.parity_sync[1]) << 8

    def pclk_edge(self, inputs):
        pins = {name: int(inputs.get(name, 0)) for name in PCLK_INPUTS}
        in_reset = not self.apb_reset_sync[1]
        self.apb_reset_sync = [1, self.apb_reset_sync[0]] if self.presetn else [0, 0]
        if in_reset:
            self._reset_apb()
            return

        select = pins["apb_psel"]
        write = pins["apb_pwrite"]
        data = pins["apb_pwdata"] & 0xFFFFFFFF
        offset = pins["apb_paddr"] >> 2 & 0x3F
        error = offset > 3 or (write and offset == 2)
        command = write and not error and (offset == 0 or (offset in (1, 3) and data & 1))
        idle = not self.handshake_request and not self.ack_sync[1]
        completing = select and pins["apb_penable"] and self.pready

        # access
        start = None
        if completing:
            if command:
                if offset == 0:
                    self.ctrl = data & 0xF
                start = self.ctrl | (WORD_FLUSH if offset == 1 else 0) | (WORD_INJECT if offset == 3 else 0)
            self.pready = 0
            self.prdata = 0
            self.pslverr = 0
        elif select:
            accept = not command or idle
            read_value = 0
            if accept and not write and not error:
                read_value = (self.ctrl, 0, self._status(idle), 0)[offset]
            self.pready = int(accept)
            self.prdata = read_value
            self.pslverr = int(accept and error)
        else:
            self.pready = 0
            self.prdata = 0
            self.pslverr = 0

        # handshake
        # assumed: any started handshake carries the current CTRL, so it also settles a pending reload or reset word
        if start is None and (self.announce or self.reload_sync[1]) and idle and not (select and command):
            start = self.ctrl
        if start is not None:
            self.word = start
            self.handshake_request = 1
            self.announce = 0
        elif self.handshake_request and self.ack_sync[1]:
            self.handshake_request = 0

        # synchronizers from clk
        # assumed: the parity count is kept in gray code at the edge it changes, with no extra register stage
        self.ack_sync = [self.request_sync[1], self.ack_sync[0]]
        self.reload_sync = [int(self.reload_pending), self.reload_sync[0]]
        self.busy_sync = [int(self.walk_active), self.busy_sync[0]]
        self.parity_sync = [gray(self.parity_errors), self.parity_sync[0]]
