import bisect
from dataclasses import dataclass, field

# TIMING AND SIZES

LATENCY = 20
CLEAR_CYCLES = 272
RESET_MIN_CYCLES = 8
QUIET_AFTER_RESET = 3           # out_valid is 0 from the fourth reset cycle on
READ_OFFSET = 7                 # filter read and configuration access
UPDATE_OFFSET = 14
REGISTER_READ_WINDOW = 20       # reads this close to a change are left open
BINS = 256
CHANNELS = 4
INPUTS = 4
PARTITIONS = 4

# REGISTERS

STEP, LEAK, ACTIVE, DELAY, PASSES, ERRDROP = range(6)
REGISTER_BITS = {STEP: 4, LEAK: 4, ACTIVE: 2, DELAY: 3, PASSES: 8, ERRDROP: 8}
REGISTER_RESET = {STEP: 8, LEAK: 0, ACTIVE: 3, DELAY: 2, PASSES: 0, ERRDROP: 0}
WRITABLE = (STEP, LEAK, ACTIVE, DELAY)

OP_REGISTER_WRITE = 1
OP_REGISTER_READ = 2
OP_COEFFICIENT_WRITE = 3
OP_COEFFICIENT_READ = 4

ZERO_WORD = ((0, 0),) * INPUTS


class OutsideSpecification(Exception):
    pass


# FORMATS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack(word, count, bits):
    pairs = []
    for j in range(count):
        base = 2 * bits * j
        pairs.append((to_signed(word >> base, bits), to_signed(word >> (base + bits), bits)))
    return tuple(pairs)


def pack(pairs, bits):
    mask = (1 << bits) - 1
    word = 0
    for j, (real, imag) in enumerate(pairs):
        word |= (real & mask) << (2 * bits * j)
        word |= (imag & mask) << (2 * bits * j + bits)
    return word


def unpack_spectrum(word):
    return unpack(word, INPUTS, 8)


def unpack_channels(word):
    return unpack(word, CHANNELS, 12)


def unpack_coefficient(word):
    return unpack(word, INPUTS, 16)


def pack_channels(pairs):
    return pack(pairs, 12)


def pack_coefficient(pairs):
    return pack(pairs, 16)


def register_write(address, value):
    return OP_REGISTER_WRITE << 60 | address << 48 | value


def register_read(address):
    return OP_REGISTER_READ << 60 | address << 48


def coefficient_header(operation, channel, partition, index):
    return operation << 60 | channel << 12 | partition << 8 | index


# ARITHMETIC

def filter_bin(terms):
    real = 0
    imag = 0
    for (wr, wi), (xr, xi) in terms:
        wr >>= 6
        wi >>= 6
        real += wr * xr - wi * xi
        imag += wr * xi + wi * xr
    return saturate((real + 32) >> 6, 12), saturate((imag + 32) >> 6, 12)


def increment(error, spectrum, step):
    er, ei = error
    xr, xi = spectrum
    rounding = 1 << (step - 1) if step else 0
    real = (er * xr + ei * xi + rounding) >> step
    imag = (ei * xr - er * xi + rounding) >> step
    return saturate(real, 16), saturate(imag, 16)


def leak_update(weight, delta, leak):
    decay = weight >> leak if leak else 0
    return saturate(weight + delta - decay, 16)


def update_word(word, increments, leak):
    return tuple((leak_update(wr, dr, leak), leak_update(wi, di, leak))
                 for (wr, wi), (dr, di) in zip(word, increments))


def partition_offset(partition):
    return 1 if partition >= 2 else 0


def macro_cycle(cycle, offset, channel, partition):
    return cycle + offset + channel + partition_offset(partition)


# STIMULUS AND RESULT

@dataclass
class Inputs:
    rst_n: int = 1
    in_valid: int = 0
    in_kind: int = 0
    in_first: int = 0
    in_data: int = 0
    err_valid: int = 0
    err_first: int = 0
    err_data: int = 0

    def idle(self):
        return self == IDLE


IDLE = Inputs()


@dataclass
class Stimulus:
    length: int
    rows: dict = field(default_factory=dict)

    def at(self, cycle):
        return self.rows.get(cycle, IDLE)


@dataclass
class Output:
    kind: int
    first: int
    data: int
    source: int


@dataclass
class Result:
    length: int
    judge_from: int
    ready: list
    outputs: dict
    figures: dict
    passes: list
    drops: list
    stats: dict
    coefficients: dict


# INTERNAL RECORDS

@dataclass
class Half:
    state: str = "empty"        # empty, filling, ready, reading
    number: int = 0
    bins: list = None
    uncertain: bool = False     # ready, but empty if a same-cycle bin 0 came first


@dataclass
class Pass:
    start: int
    half: int
    number: int
    partition: int
    step: int
    leak: int


@dataclass
class Update:
    channel: int
    partition: int
    index: int
    increments: tuple
    leak: int
    read: int = 0
    write: int = 0
    unsettled: bool = False         # the move rule does not settle the write cycle
    base: tuple = None
    dropped: bool = False


@dataclass
class Bin:
    cycle: int
    block: int
    index: int
    first: int
    active: int
    spectra: list
    updates: list
    weights: dict = field(default_factory=dict)


@dataclass
class Access:
    write: bool
    cycle: int
    channel: int
    partition: int
    index: int
    word: tuple = None
    second: int = None
    macro: int = 0


@dataclass
class View:
    block: int
    delay: int
    halves: list
    pass_start: int


class GadoliniteModel:

    def run(self, stimulus):
        self.stimulus = stimulus
        self.length = stimulus.length
        self.ready = [0] * self.length
        self.resets = []
        self.bins = []
        self.discarded = set()
        self.accesses = []
        self.register_reads = []
        self.register_changes = {address: [] for address in REGISTER_BITS}
        self.responses = []
        self.pass_log = []
        self.drop_log = []
        self.stats = {
            "bins": 0, "discarded_words": 0, "error_words": 0,
            "blocks_complete": 0, "blocks_short": 0,
            "increment_saturated": 0, "error_blocks_abandoned": 0,
            "error_blocks_ready": 0, "error_blocks_late": 0,
        }
        self.in_reset = False
        self.ready_from = None

        if stimulus.at(0).rst_n != 0:
            raise OutsideSpecification("the run must start in reset")

        for cycle in range(self.length):
            self._cycle(cycle, stimulus.at(cycle))

        self._check_register_reads()
        self._run_macros()
        outputs = self._assemble_outputs()
        coefficients = {key: list(words) for key, words in self.words.items()}
        figures = {"latency_cycles": LATENCY, "latency_min_cycles": LATENCY}
        return Result(self.length, QUIET_AFTER_RESET, self.ready, outputs, figures,
                      self.pass_log, self.drop_log, self.stats, coefficients)

    # RESET

    def _reset_state(self):
        self.registers = dict(REGISTER_RESET)
        self.block = None
        self.next_index = 0
        self.current = None
        self.stored = {}
        self.active = 0
        self.delay = 0
        self.halves = [Half(), Half()]
        self.running = None
        self.last_partition = None
        self.packet = None
        self.error_half = None
        self.error_index = 0
        self.last_spectrum = None
        self.first_bin = None

    def _cycle(self, cycle, inputs):
        if inputs.rst_n == 0:
            if not self.in_reset:
                self.in_reset = True
                self.resets.append(cycle)
                self._reset_state()
            return
        if self.in_reset:
            if cycle - self.resets[-1] < RESET_MIN_CYCLES:
                raise OutsideSpecification(f"reset at {self.resets[-1]} is shorter than 8 cycles")
            self.in_reset = False
            self.ready_from = cycle + CLEAR_CYCLES
        if cycle < self.ready_from:
            return
        self.ready[cycle] = 1

        before = self._view()
        if inputs.in_valid:
            if inputs.in_kind == 0:
                self._spectrum(cycle, inputs.in_first, inputs.in_data)
            else:
                self._configuration(cycle, inputs.in_data)
        if inputs.err_valid:
            self._error_word(cycle, inputs.err_first, inputs.err_data, before)

    def _view(self):
        halves = [(half.state, half.number, half.uncertain) for half in self.halves]
        start = self.running.start if self.running else None
        return View(self.block, self.delay, halves, start)

    # INPUT BLOCKS

    def _spectrum(self, cycle, first, data):
        if self.last_spectrum == cycle - 1:
            raise OutsideSpecification(f"spectrum words in consecutive cycles at {cycle}")
        self.last_spectrum = cycle
        if first:
            self._start_block(cycle)
        if self.block is None or self.next_index >= BINS:
            self.discarded.add(cycle)
            self.stats["discarded_words"] += 1
            return

        index = self.next_index
        self.next_index += 1
        spectrum = unpack_spectrum(data)
        self.current[index] = spectrum
        spectra = [spectrum] + [self._stored(self.block - p, index) for p in range(1, self.active)]
        updates = self._pass_updates(index)
        self.bins.append(Bin(cycle, self.block, index, first, self.active, spectra, updates))
        self.stats["bins"] += 1
        if self.first_bin is None:
            self.first_bin = cycle

    def _stored(self, block, index):
        spectrum = self.stored.get(block)
        return spectrum[index] if spectrum else ZERO_WORD

    def _start_block(self, cycle):
        if self.block is None:
            block = 0
        else:
            block = self.block + 1
            complete = self.next_index >= BINS
            self.stored[block - 1] = self.current if complete else None
            self.stats["blocks_complete" if complete else "blocks_short"] += 1
            self.stored.pop(block - 9, None)
        self.block = block
        self.current = [None] * BINS
        self.next_index = 0
        self.active = self.registers[ACTIVE] + 1
        self.delay = self.registers[DELAY]
        uncertain = [half.uncertain for half in self.halves]

        # end of a pass
        if self.running and self.running.start == block - 2:
            self.halves[self.running.half] = Half()
            self.running = None

        # stale ready halves
        for h, half in enumerate(self.halves):
            if half.state == "ready" and half.number + self.delay < block:
                self.halves[h] = Half()

        # pass start
        for h, half in enumerate(self.halves):
            if half.state != "ready" or half.number + self.delay != block:
                continue
            if self.running is None:
                self._start_pass(cycle, block, h)
            else:
                self.halves[h] = Half()

        for h, half in enumerate(self.halves):
            if uncertain[h] and half.state != "empty":
                raise OutsideSpecification(
                    f"bin 0 at {cycle} acts on an error block completed in the cycle of the previous bin 0")

    def _start_pass(self, cycle, block, h):
        half = self.halves[h]
        if self.last_partition is None or self.last_partition + 1 >= self.active:
            partition = 0
        else:
            partition = self.last_partition + 1
        self.last_partition = partition
        half.state = "reading"
        self.running = Pass(block, h, half.number, partition, self.registers[STEP], self.registers[LEAK])
        self._set_register(cycle, PASSES, (self.registers[PASSES] + 1) & 0xFF)
        self.pass_log.append((cycle, block, half.number, partition))

    def _pass_updates(self, index):
        current = self.running
        if current is None or current.partition >= self.active:
            return []
        if self.block == current.start:
            channels = (0, 1)
        elif self.block == current.start + 1:
            channels = (2, 3)
        else:
            return []
        error = self.halves[current.half].bins[index]
        source = self._stored(current.number - current.partition, index)
        updates = []
        for channel in channels:
            increments = tuple(increment(error[channel], source[i], current.step) for i in range(INPUTS))
            for pair in increments:
                if -32768 in pair or 32767 in pair:
                    self.stats["increment_saturated"] += 1
            updates.append(Update(channel, current.partition, index, increments, current.leak))
        return updates

    # ERROR BLOCKS

    def _error_word(self, cycle, first, data, before):
        self.stats["error_words"] += 1
        if first:
            self._error_first(cycle, data, before)
            return
        if self.error_half is None:
            return
        half = self.halves[self.error_half]
        half.bins[self.error_index] = unpack_channels(data)
        self.error_index += 1
        if self.error_index < BINS:
            return

        after = self._view()
        ready = half.number + before.delay > before.block
        ready_if_chained = half.number + after.delay > after.block
        if ready_if_chained and not ready:
            raise OutsideSpecification(f"error block completing at {cycle} is left open")
        if ready:
            half.state = "ready"
            half.uncertain = not ready_if_chained
            self.stats["error_blocks_ready"] += 1
        else:
            self.halves[self.error_half] = Half()
            self.stats["error_blocks_late"] += 1
        self.error_half = None

    def _error_first(self, cycle, data, before):
        if before.block is None:
            raise OutsideSpecification(f"error block at {cycle} before any input block")
        number = before.block - 1
        after = self._view()
        decisions = {self._place(number, view) for view in self._variants(before) + self._variants(after)}
        if len(decisions) > 1:
            raise OutsideSpecification(f"error block at {cycle} meets a bin 0 in the same cycle")
        decision = self._place(number, self._variants(before)[0])

        for h, half in enumerate(self.halves):
            if half.state == "filling":
                self.halves[h] = Half()
                self.stats["error_blocks_abandoned"] += 1
        self.error_half = None
        if isinstance(decision, str):
            self._set_register(cycle, ERRDROP, (self.registers[ERRDROP] + 1) & 0xFF)
            self.drop_log.append((cycle, number, decision))
            return
        half = self.halves[decision]
        half.state = "filling"
        half.number = number
        half.bins = [None] * BINS
        half.bins[0] = unpack_channels(data)
        self.error_half = decision
        self.error_index = 1

    @staticmethod
    def _variants(view):
        views = [[]]
        for state, number, uncertain in view.halves:
            if state == "filling":
                state = "empty"
            choices = [state, "empty"] if uncertain else [state]
            views = [prefix + [(choice, number)] for prefix in views for choice in choices]
        return [View(view.block, view.delay, halves, view.pass_start) for halves in views]

    @staticmethod
    def _place(number, view):
        start = number + view.delay
        if view.pass_start is not None and start in (view.pass_start, view.pass_start + 1):
            return "taken"
        for state, held in view.halves:
            if state == "ready" and start in (held + view.delay, held + view.delay + 1):
                return "taken"
        for h, (state, _) in enumerate(view.halves):
            if state == "empty":
                return h
        return "full"

    # CONFIGURATION

    def _configuration(self, cycle, word):
        if self.packet is None:
            operation = word >> 60
            address = word >> 48 & 0xFF
            if operation == OP_REGISTER_WRITE:
                self._register_write(cycle, address, word & 0xFFFFFFFF)
            elif operation == OP_REGISTER_READ:
                self._check_response(cycle)
                value = self.registers.get(address, 0)
                self.register_reads.append((cycle, address))
                self.responses.append((cycle, OP_REGISTER_READ << 92 | address << 80 | value))
            elif operation == OP_COEFFICIENT_WRITE:
                self.packet = [cycle, word]
            elif operation == OP_COEFFICIENT_READ:
                self._check_response(cycle)
                access = Access(False, cycle, word >> 12 & 3, word >> 8 & 3, word & 0xFF)
                self.accesses.append(access)
                self.packet = access
            return

        if isinstance(self.packet, Access):
            self._check_response(cycle)
            self.packet.second = cycle
            self.packet = None
        elif len(self.packet) == 2:
            self.packet.append(word)
        else:
            header, low = self.packet[1], self.packet[2]
            value = unpack_coefficient(low | word << 64)
            self.accesses.append(Access(True, cycle, header >> 12 & 3, header >> 8 & 3, header & 0xFF, value))
            self.packet = None

    def _register_write(self, cycle, address, value):
        if address not in WRITABLE:
            return
        if value >> REGISTER_BITS[address]:
            raise OutsideSpecification(f"register write at {cycle} wider than its register")
        if address == DELAY:
            value = min(4, max(2, value))
        self._set_register(cycle, address, value)

    def _set_register(self, cycle, address, value):
        if self.registers[address] != value:
            self.register_changes[address].append(cycle)
        self.registers[address] = value

    def _check_response(self, cycle):
        if self.first_bin is None:
            raise OutsideSpecification(f"read at {cycle} before the first bin after reset")

    def _check_register_reads(self):
        for cycle, address in self.register_reads:
            for change in self.register_changes.get(address, []):
                if abs(change - cycle) <= REGISTER_READ_WINDOW:
                    raise OutsideSpecification(f"register read at {cycle} too close to a change at {change}")

    # COEFFICIENT MACROS

    def _cut_by_reset(self, source, cycle):
        position = bisect.bisect_right(self.resets, source)
        return position < len(self.resets) and self.resets[position] <= cycle

    def _run_macros(self):
        words = {(c, p): [ZERO_WORD] * BINS for c in range(CHANNELS) for p in range(PARTITIONS)}
        self.words = words
        bins_at = {b.cycle: b for b in self.bins}
        events = []
        config_slots = set()
        config_writes = {}

        for access in self.accesses:
            access.macro = macro_cycle(access.cycle, READ_OFFSET, access.channel, access.partition)
            if self._cut_by_reset(access.cycle, access.macro):
                continue
            config_slots.add((access.macro, access.channel, access.partition))
            if access.write:
                key = (access.channel, access.partition, access.index)
                config_writes.setdefault(key, []).append(access.macro)
            events.append((access.macro, 1, "access", access))

        for b in self.bins:
            for channel in range(CHANNELS):
                for partition in range(b.active):
                    read = macro_cycle(b.cycle, READ_OFFSET, channel, partition)
                    events.append((read, 2, "filter", (b, channel, partition)))
            later = b.cycle + READ_OFFSET
            for update in b.updates:
                update.read = macro_cycle(b.cycle, READ_OFFSET, update.channel, update.partition)
                update.write = macro_cycle(b.cycle, UPDATE_OFFSET, update.channel, update.partition)
                mover = bins_at.get(later)
                if mover is not None:
                    update.write += 1
                    update.unsettled = update.partition >= mover.active
                else:
                    update.unsettled = later in self.discarded
                if update.unsettled:
                    self._check_unsettled(update, config_slots, config_writes)
                events.append((update.write, 3, "update", (b, update)))

        for reset in self.resets:
            events.append((reset, 0, "clear", None))

        events = [event for event in events if event[2] == "clear" or not self._cut_by_reset(self._source(event), event[0])]
        events.sort(key=lambda event: (event[0], event[1]))

        pending = {}
        self.stats.update({"updates_landed": 0, "updates_dropped_slot": 0,
                           "updates_dropped_config_write": 0, "updates_moved": 0,
                           "weights_saturated": 0})
        for cycle, _, kind, payload in events:
            if kind == "clear":
                for key in words:
                    words[key] = [ZERO_WORD] * BINS
                pending.clear()

            elif kind == "access":
                access = payload
                key = (access.channel, access.partition)
                if access.write:
                    for update in pending.get(key + (access.index,), []):
                        if update.read < cycle and not update.dropped:
                            update.dropped = True
                            self.stats["updates_dropped_config_write"] += 1
                    words[key][access.index] = access.word
                else:
                    access.word = words[key][access.index]

            elif kind == "filter":
                b, channel, partition = payload
                word = words[(channel, partition)][b.index]
                b.weights[(channel, partition)] = word
                for update in b.updates:
                    if (update.channel, update.partition) != (channel, partition):
                        continue
                    key = (channel, partition, b.index)
                    if pending.get(key):
                        raise OutsideSpecification(f"bin at {b.cycle} reads a word whose update is still pending")
                    update.base = word
                    pending.setdefault(key, []).append(update)

            else:
                b, update = payload
                key = (update.channel, update.partition, update.index)
                waiting = pending.get(key, [])
                if update in waiting:
                    waiting.remove(update)
                if update.dropped:
                    continue
                if (cycle, update.channel, update.partition) in config_slots:
                    update.dropped = True
                    self.stats["updates_dropped_slot"] += 1
                    continue
                new = update_word(update.base, update.increments, update.leak)
                self.stats["weights_saturated"] += sum(
                    1 for pair in new for value in pair if value in (-32768, 32767))
                words[(update.channel, update.partition)][update.index] = new
                self.stats["updates_landed"] += 1
                if update.write != macro_cycle(b.cycle, UPDATE_OFFSET, update.channel, update.partition):
                    self.stats["updates_moved"] += 1

    @staticmethod
    def _source(event):
        kind, payload = event[2], event[3]
        if kind == "access":
            return payload.cycle
        return payload[0].cycle

    @staticmethod
    def _check_unsettled(update, config_slots, config_writes):
        channel, partition = update.channel, update.partition
        early = update.read + UPDATE_OFFSET - READ_OFFSET
        for slot in (early, early + 1):
            if (slot, channel, partition) in config_slots:
                raise OutsideSpecification(f"configuration access at {slot} meets an update of unsettled slot")
        for landing in config_writes.get((channel, partition, update.index), []):
            if update.read < landing <= early + 1:
                raise OutsideSpecification(f"configuration write at {landing} meets an update of unsettled slot")

    # OUTPUTS

    def _assemble_outputs(self):
        produced = []
        for b in self.bins:
            samples = []
            for channel in range(CHANNELS):
                terms = []
                for partition in range(b.active):
                    weight = b.weights.get((channel, partition))
                    if weight is None:
                        weight = ZERO_WORD
                    terms.extend(zip(weight, b.spectra[partition]))
                samples.append(filter_bin(terms))
            produced.append(Output(0, b.first, pack_channels(samples), b.cycle))

        for cycle, word in self.responses:
            produced.append(Output(1, 0, word, cycle))
        for access in self.accesses:
            if access.write or access.word is None:
                continue
            header = OP_COEFFICIENT_READ << 92 | access.channel << 86 | access.partition << 84 | access.index << 76
            data = pack_coefficient(access.word)
            produced.append(Output(1, 0, header | data & (1 << 64) - 1, access.cycle))
            if access.second is not None:
                produced.append(Output(1, 0, header | 1 << 88 | data >> 64, access.second))

        outputs = {}
        saturated = 0
        for output in produced:
            cycle = output.source + LATENCY
            position = bisect.bisect_right(self.resets, output.source)
            if position < len(self.resets):
                reset = self.resets[position]
                if reset <= cycle <= reset + QUIET_AFTER_RESET - 1:
                    raise OutsideSpecification(f"word at {output.source} leaves during the reset at {reset}")
                if cycle > reset:
                    continue
            if cycle >= self.length:
                continue
            if cycle in outputs:
                raise OutsideSpecification(f"two output words at {cycle}")
            outputs[cycle] = output
            if output.kind == 0:
                saturated += sum(1 for pair in unpack_channels(output.data) for value in pair
                                 if value in (-2048, 2047))
        self.stats["output_samples_saturated"] = saturated
        self.stats["responses"] = sum(1 for output in outputs.values() if output.kind == 1)
        return dict(sorted(outputs.items()))


def run(stimulus):
    return GadoliniteModel().run(stimulus)
