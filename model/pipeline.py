# ====================================================================
# pipeline.py
# Clock-by-clock model of the sample pipeline
# ====================================================================

from collections import deque
from dataclasses import dataclass, field

from model import arithmetic, memory, workload

SLOTS = memory.SLOTS
BANKS = memory.BANKS
PIN_LIMIT = 8
REQUEST_QUEUE = 4
RESULT_QUEUE = 4
ENGINE_TREE_STAGES = 13
MISS_VALID_DELAY = 2
FIRST_BEAT_DELAY = 20
PAIRS = ((0, 0), (1, 0), (0, 1), (1, 1))


# --------------------------------------------------------------------
# Requests
# --------------------------------------------------------------------

@dataclass
class SampleRequest:
    x: int
    y: int
    z: int
    tag: int
    not_before: int = 0


@dataclass
class ConfigRequest:
    req_x: int
    req_y: int
    req_z: int
    not_before: int = 0

    @classmethod
    def volume(cls, base, dims, not_before=0):
        return cls(*memory.pack_config(base, dims), not_before)


# --------------------------------------------------------------------
# Per-bank word lists
# --------------------------------------------------------------------

def axis_groups(pairs, parity, key):
    """Distinct groups of one parity in pair order, and the group of each pair."""
    groups = []
    per_pair = []
    for pair in pairs:
        voxel = next((v for v in pair if v & 1 == parity), None)
        if voxel is None:
            per_pair.append(None)
            continue
        group = key(voxel)
        if group not in groups:
            groups.append(group)
        per_pair.append((group, voxel))
    return groups, per_pair


def bank_words(axes, slot_of_brick):
    """Word list of every bank: [(word address, {slot index: (x, y, z)})] in schedule order.

    axes holds the (pair 0, pair 1) voxels of x, y and z, slot_of_brick maps a brick
    to its resident slot, and a slot index is az * 4 + ay * 2 + ax.
    """
    pairs_x, pairs_y, pairs_z = axes
    lists = []
    for bank in range(BANKS):
        px, py, pz = bank & 1, (bank >> 1) & 1, bank >> 2
        groups_x, per_x = axis_groups(pairs_x, px, lambda v: v >> 2)
        groups_y, per_y = axis_groups(pairs_y, py, lambda v: v >> 2)
        groups_z, per_z = axis_groups(pairs_z, pz, lambda v: v >> 1)
        words = []
        for group_z in groups_z:
            for group_y in groups_y:
                for group_x in groups_x:
                    served = {}
                    for az in (0, 1):
                        for ay in (0, 1):
                            for ax in (0, 1):
                                if per_x[ax] is None or per_y[ay] is None or per_z[az] is None:
                                    continue
                                if (per_x[ax][0], per_y[ay][0], per_z[az][0]) != (group_x, group_y, group_z):
                                    continue
                                served[az * 4 + ay * 2 + ax] = (per_x[ax][1], per_y[ay][1], per_z[az][1])
                    x, y, z = next(iter(served.values()))
                    slot = slot_of_brick[memory.brick_of(x, y, z)]
                    words.append((memory.word_address(slot, x, y, z), served))
        lists.append(words)
    return lists


def sample_bricks(axes):
    """Bricks of a footprint by number k = xs + 2 * ys + 4 * zs."""
    spans = []
    for pairs in axes:
        voxels = [v for pair in pairs for v in pair]
        spans.append(sorted({v >> 3 for v in voxels}))
    bricks = {}
    for zs, bz in enumerate(spans[2]):
        for ys, by in enumerate(spans[1]):
            for xs, bx in enumerate(spans[0]):
                bricks[xs + 2 * ys + 4 * zs] = (bx, by, bz)
    return bricks


# --------------------------------------------------------------------
# Pipeline state
# --------------------------------------------------------------------

@dataclass
class Sample:
    request: SampleRequest
    number: int
    axes: tuple = ()
    weights: tuple = ()
    bricks: dict = field(default_factory=dict)
    slots: dict = field(default_factory=dict)
    slot_of_brick: dict = field(default_factory=dict)
    words: list = field(default_factory=list)
    entry: int = -1
    lookups: dict = field(default_factory=dict)
    value: int = -1
    edges: dict = field(default_factory=dict)


@dataclass
class BankOperation:
    sample: object = None
    address: int = 0
    served: dict = field(default_factory=dict)
    read: bool = True
    write_data: int = 0
    is_write: bool = False
    last_beat: bool = False


class Bank:
    def __init__(self, entries):
        self.memory = [None] * 256
        self.lists = deque()
        self.current = None
        self.position = 0
        self.held_address = 0
        self.held_valid = False
        self.address_stage = None
        self.sram_stage = None
        self.sram_out = None
        self.return_stage = None
        self.return_data = None
        self.slots = [[None] * 8 for _ in range(entries)]
        self.written = [[False] * 8 for _ in range(entries)]
        self.mask = [[False] * 8 for _ in range(entries)]


@dataclass
class Miss:
    brick: tuple
    address: int
    activated: int
    valid: bool = False
    sent: int = -1
    victim: int = -1
    beats: list = field(default_factory=list)
    beat: int = 0


@dataclass
class Statistics:
    samples: int = 0
    first_request: int = -1
    last_result: int = -1
    reads: int = 0
    held_hits: int = 0
    misses: int = 0
    miss_stall_edges: int = 0
    result_stall_edges: int = 0
    lookup_wait_entry: int = 0
    lookup_wait_pins: int = 0
    words: int = 0
    worst_bank_words: int = 0
    max_result_queue: int = 0

    @property
    def clocks(self):
        return self.last_result - self.first_request

    @property
    def clocks_per_sample(self):
        return self.clocks / self.samples

    @property
    def reads_per_sample(self):
        return self.reads / self.samples


# --------------------------------------------------------------------
# Pipeline
# --------------------------------------------------------------------

class Pipeline:
    def __init__(self, engines=2, entries=4, memory_source=None, result_ready=None,
                 miss_ready=None, first_beat_delay=FIRST_BEAT_DELAY):
        if engines not in (2, 4):
            raise ValueError("ENGINES must be 2 or 4")
        self.engines = engines
        self.entries = entries
        self.memory_source = memory_source
        self.result_ready = result_ready or (lambda edge: True)
        self.miss_ready = miss_ready or (lambda edge: True)
        self.first_beat_delay = first_beat_delay
        self.edge = 0
        self.stats = Statistics()

        # Request side
        self.queue = deque()
        self.request_ready = True
        self.request_register = None
        self.lookup_register = None
        self.issue_register = None

        # Volume and brick cache
        self.clamp_dims = (1, 1, 1)
        self.base = 0
        self.dims = (1, 1, 1)
        self.tags = [None] * SLOTS
        self.recency = list(range(SLOTS))
        self.miss = None
        self.fill_capture = None

        # Voxel buffers and engines
        self.owner = [None] * entries
        self.next_entry = 0
        self.in_order = deque()
        self.pair_index = 0
        self.banks = [Bank(entries) for _ in range(BANKS)]
        self.pipe = [None] * ENGINE_TREE_STAGES
        self.results = deque()
        self.completed = []
        self.stall = False
        self.stall_for_miss = False
        self.sample_count = 0

    # ----------------------------------------------------------------
    # Lookup helpers
    # ----------------------------------------------------------------

    def pinned(self):
        slots = set()
        for sample in self.owner:
            if sample is not None:
                slots.update(sample.slots.values())
        return slots

    def hits(self, sample, tags):
        return {k: tags.index(brick) for k, brick in sample.bricks.items() if brick in tags}

    def choose_victim(self, sample, tags, pinned):
        excluded = pinned | set(self.hits(sample, tags).values())
        for slot in self.recency:
            if slot not in excluded:
                return slot
        raise RuntimeError("no victim: pin rule broken")

    def touch(self, used):
        self.recency = [s for s in self.recency if s not in used] + [s for s in self.recency if s in used]

    # ----------------------------------------------------------------
    # One clock edge
    # ----------------------------------------------------------------

    def step(self, source):
        self.edge += 1
        edge = self.edge
        stall = self.stall
        tags = list(self.tags)
        miss_before = self.miss
        result_count = len(self.results)
        free_entry = self.owner[self.next_entry] is None
        pinned = self.pinned()

        lookup = self.lookup_register
        lookup_missing = []
        if isinstance(lookup, Sample):
            lookup_missing = [k for k in sorted(lookup.bricks) if lookup.bricks[k] not in tags]
        miss_in_progress = miss_before is not None or bool(lookup_missing)
        result_nearly_full = result_count >= RESULT_QUEUE - 1
        if self.stall_for_miss:
            self.stats.miss_stall_edges += 1
        elif stall:
            self.stats.result_stall_edges += 1

        # Result port
        if self.results and self.result_ready(edge):
            sample = self.results.popleft()
            sample.edges["result_taken"] = edge
            self.completed.append(sample)
            self.stats.last_result = edge

        # Engine register and tree
        taken = None
        if not stall:
            taken = self.select(edge)
            leaving = self.pipe[-1]
            self.pipe = [taken] + self.pipe[:-1]
            if leaving is not None:
                leaving.edges["result_register"] = edge
                self.results.append(leaving)
        self.stats.max_result_queue = max(self.stats.max_result_queue, len(self.results))
        if len(self.results) > RESULT_QUEUE:
            raise RuntimeError("result queue overflow")

        # Bank read and fill path
        fill_capture = self.fill_capture
        self.fill_capture = None
        fill_written = False
        for number, bank in enumerate(self.banks):
            fill_written |= self.bank_edge(edge, number, bank, stall, fill_capture)
        if fill_written:
            self.tags[self.miss.victim] = self.miss.brick
            self.miss = None

        # Miss and fill sequencing
        self.miss_edge(edge, miss_before, tags, pinned)

        # Issue register to the bank sequencers
        if not stall and self.issue_register is not None:
            sample = self.issue_register
            sample.edges["lists"] = edge
            for bank, words in zip(self.banks, sample.words):
                bank.lists.append((sample, words))
                self.stats.words += len(words)
            self.stats.worst_bank_words += max(len(words) for words in sample.words)
            self.issue_register = None

        # Lookup
        lookup_leaves = False
        if isinstance(lookup, ConfigRequest):
            if not stall:
                self.base, self.dims = memory.unpack_config(lookup.req_x, lookup.req_y, lookup.req_z)
                self.tags = [None] * SLOTS
                for bank in self.banks:
                    bank.held_valid = False
                lookup_leaves = True
        elif isinstance(lookup, Sample):
            if lookup_missing:
                if miss_before is None:
                    brick = lookup.bricks[lookup_missing[0]]
                    address = memory.miss_address(self.base, self.dims, brick)
                    self.miss = Miss(brick, address, edge)
                    self.stats.misses += 1
            elif not stall:
                slots = self.hits(lookup, tags)
                if not free_entry:
                    self.stats.lookup_wait_entry += 1
                elif len(pinned | set(slots.values())) > PIN_LIMIT:
                    self.stats.lookup_wait_pins += 1
                else:
                    self.allocate(edge, lookup, slots)
                    lookup_leaves = True

        # Request register to lookup register
        if lookup_leaves:
            self.lookup_register = None
        if not stall and self.lookup_register is None and self.request_register is not None:
            self.enter_lookup(edge, self.request_register)
            self.request_register = None

        # Request queue and port
        if not stall and self.request_register is None and self.queue:
            self.request_register = self.queue.popleft()
        request = source.offer(edge) if self.request_ready else None
        if request is not None:
            source.accept()
            if isinstance(request, SampleRequest):
                sample = Sample(request, self.sample_count)
                self.sample_count += 1
                sample.edges["request"] = edge
                if self.stats.first_request < 0:
                    self.stats.first_request = edge
                request = sample
            if not stall and self.request_register is None and not self.queue:
                self.request_register = request
            else:
                self.queue.append(request)
        self.request_ready = len(self.queue) < REQUEST_QUEUE

        self.stall = miss_in_progress or result_nearly_full
        self.stall_for_miss = miss_in_progress

    # ----------------------------------------------------------------
    # Stages
    # ----------------------------------------------------------------

    def enter_lookup(self, edge, request):
        if isinstance(request, ConfigRequest):
            _, self.clamp_dims = memory.unpack_config(request.req_x, request.req_y, request.req_z)
        else:
            request.edges["lookup"] = edge
            footprints = []
            weights = []
            for u, dim in zip((request.request.x, request.request.y, request.request.z), self.clamp_dims):
                pairs, fraction = arithmetic.axis_footprint(u, dim - 1)
                footprints.append(pairs)
                weights.append(arithmetic.axis_weights(fraction))
            request.axes = tuple(footprints)
            request.weights = tuple(weights)
            request.bricks = sample_bricks(request.axes)
        self.lookup_register = request

    def allocate(self, edge, sample, slots):
        sample.edges["issue"] = edge
        sample.slots = slots
        sample.slot_of_brick = {sample.bricks[k]: slot for k, slot in slots.items()}
        sample.entry = self.next_entry
        self.owner[sample.entry] = sample
        self.next_entry = (self.next_entry + 1) % self.entries
        self.in_order.append(sample)
        if len(self.pinned()) > PIN_LIMIT:
            raise RuntimeError("pin limit exceeded")
        self.touch(set(slots.values()))
        sample.words = bank_words(sample.axes, sample.slot_of_brick)
        for bank, words in zip(self.banks, sample.words):
            bank.written[sample.entry] = [False] * 8
            bank.mask[sample.entry] = [False] * 8
            for _, served in words:
                for index in served:
                    bank.mask[sample.entry][index] = True
        self.issue_register = sample

    def pair_ready(self, sample, pair):
        ay, az = PAIRS[pair]
        for bank in self.banks:
            for ax in (0, 1):
                index = az * 4 + ay * 2 + ax
                if bank.mask[sample.entry][index] and not bank.written[sample.entry][index]:
                    return False
        return True

    def select(self, edge):
        """Take the next pair (or two at 4 engines) of the oldest sample when its slots are written."""
        if not self.in_order:
            return None
        sample = self.in_order[0]
        pairs = [self.pair_index] if self.engines == 2 else [self.pair_index, self.pair_index + 1]
        if not all(self.pair_ready(sample, pair) for pair in pairs):
            return None
        for pair in pairs:
            self.engine_lookups(sample, pair)
            if pair == 0:
                sample.edges["first_pair"] = edge
        self.pair_index += len(pairs)
        if self.pair_index < 4:
            return None
        sample.edges["last_pair"] = edge
        self.pair_index = 0
        self.in_order.popleft()
        self.owner[sample.entry] = None
        weights = sample.weights
        sample.value = arithmetic.tree(sample.lookups, weights[0][0], weights[1][0], weights[2][0])
        return sample

    def engine_lookups(self, sample, pair):
        ay, az = PAIRS[pair]
        pairs_x, pairs_y, pairs_z = sample.axes
        for ax in (0, 1):
            index = az * 4 + ay * 2 + ax
            corners = []
            for corner in range(8):
                cx, cy, cz = corner & 1, (corner >> 1) & 1, corner >> 2
                bank = (pairs_z[az][cz] & 1) * 4 + (pairs_y[ay][cy] & 1) * 2 + (pairs_x[ax][cx] & 1)
                value = self.banks[bank].slots[sample.entry][index]
                if value is None or not self.banks[bank].written[sample.entry][index]:
                    raise RuntimeError("corner taken from an unwritten slot")
                corners.append(value)
            sample.lookups[(ax, ay, az)] = arithmetic.trilinear(
                corners,
                sample.weights[0][1 + ax],
                sample.weights[1][1 + ay],
                sample.weights[2][1 + az],
            )

    def bank_edge(self, edge, number, bank, stall, fill_capture):
        """Advance one bank; True when the last fill beat is written at this edge."""
        fill_written = False

        # Voxel buffer write
        operation = bank.return_stage
        if operation is not None:
            entry = operation.sample.entry
            for index, (x, y, z) in operation.served.items():
                bank.slots[entry][index] = memory.lane_value(bank.return_data, memory.lane_of(x, y, z))
                bank.written[entry][index] = True
            if "buffer" not in operation.sample.edges:
                operation.sample.edges["buffer"] = edge

        # Read-return register
        operation = bank.sram_stage
        bank.return_stage = None
        if operation is not None and not operation.is_write:
            if operation.read:
                if bank.sram_out is None:
                    raise RuntimeError("read of an unfilled word")
                bank.return_data = bank.sram_out
                operation.sample.edges.setdefault("read_return", edge)
            bank.return_stage = operation

        # SRAM sampling edge
        operation = bank.address_stage
        bank.sram_out = None
        if operation is not None:
            if operation.is_write:
                bank.memory[operation.address] = operation.write_data
                fill_written = operation.last_beat
            elif operation.read:
                bank.sram_out = bank.memory[operation.address]
                operation.sample.edges.setdefault("sram", edge)
        bank.sram_stage = operation

        # Bank address register
        bank.address_stage = None
        if fill_capture is not None:
            beat, data, slot = fill_capture
            for bank_number, address, word in memory.beat_words(beat, data, slot):
                if bank_number == number:
                    bank.address_stage = BankOperation(
                        address=address, write_data=word, is_write=True, last_beat=beat == memory.BEATS - 1)
        if stall:
            return fill_written
        while bank.current is None and bank.lists:
            sample, words = bank.lists.popleft()
            if not words:
                continue
            words = list(words)
            held = [w for w in words if bank.held_valid and w[0] == bank.held_address]
            if held:
                words.remove(held[0])
                words.insert(0, held[0])
            bank.current = (sample, words, bool(held))
            bank.position = 0
        if bank.current is None:
            return fill_written
        if bank.address_stage is not None:
            raise RuntimeError("bank read meets a fill write")
        sample, words, held = bank.current
        address, served = words[bank.position]
        is_held = held and bank.position == 0
        bank.address_stage = BankOperation(sample, address, served, read=not is_held)
        if is_held:
            self.stats.held_hits += 1
        else:
            self.stats.reads += 1
            bank.held_address = address
            bank.held_valid = True
        if bank.position == 0 and "first_address" not in sample.edges:
            sample.edges["first_address"] = edge
        bank.position += 1
        if bank.position == len(words):
            bank.current = None
        return fill_written

    def miss_edge(self, edge, miss, tags, pinned):
        if miss is None:
            return
        if not miss.valid:
            if edge >= miss.activated + MISS_VALID_DELAY:
                miss.valid = True
            return
        if miss.sent < 0:
            if self.miss_ready(edge):
                miss.sent = edge
                miss.victim = self.choose_victim(self.lookup_register, tags, pinned)
                self.tags[miss.victim] = None
                miss.beats = self.memory_source(miss.address)
            return
        if miss.beat < memory.BEATS and edge >= miss.sent + self.first_beat_delay + miss.beat:
            if miss.beat == 0:
                for bank in self.banks:
                    bank.held_valid = False
            self.fill_capture = (miss.beat, miss.beats[miss.beat], miss.victim)
            miss.beat += 1

    # ----------------------------------------------------------------
    # Runs
    # ----------------------------------------------------------------

    def run(self, source, limit=1_000_000):
        while not (source.done() and self.idle()):
            self.step(source)
            if self.edge > limit:
                raise RuntimeError("pipeline did not drain")
        self.stats.samples = len(self.completed)
        return self.completed

    def idle(self):
        return (
            not self.queue and self.request_register is None and self.lookup_register is None
            and self.issue_register is None and not self.in_order and not self.results
            and all(s is None for s in self.pipe) and self.miss is None
        )


class RequestSource:
    """Offers requests in order, each no earlier than its not_before edge."""

    def __init__(self, requests):
        self.requests = list(requests)
        self.position = 0

    def offer(self, edge):
        if self.position < len(self.requests) and self.requests[self.position].not_before <= edge:
            return self.requests[self.position]
        return None

    def accept(self):
        self.position += 1

    def done(self):
        return self.position == len(self.requests)


class VolumeMemory:
    """L1 model: answers a miss address from the volumes of the configuration packets."""

    def __init__(self):
        self.volumes = []

    def add(self, base, dims, voxel):
        self.volumes.append((base, dims, voxel))

    def __call__(self, address):
        for base, dims, voxel in reversed(self.volumes):
            brick = memory.brick_at(base, dims, address)
            if brick is not None:
                return memory.fill_beats(voxel, brick)
        raise RuntimeError(f"miss address {address:#010x} outside every volume")


# --------------------------------------------------------------------
# Standard runs
# --------------------------------------------------------------------

def run_workload(engines=2, entries=4, samples=None):
    """The sustained workload of the specification, section 8; returns (pipeline, results)."""
    volume = VolumeMemory()
    volume.add(workload.WORKLOAD_BASE, workload.WORKLOAD_DIMS, workload.voxel_hash)
    requests = [ConfigRequest.volume(workload.WORKLOAD_BASE, workload.WORKLOAD_DIMS)]
    requests += [SampleRequest(*sample) for sample in (samples or workload.ray_samples())]
    model = Pipeline(engines, entries, volume)
    results = model.run(RequestSource(requests))
    return model, results


LATENCY_VOLUME = (8, 8, 8)
LATENCY_IDLE = 200


def aligned_latency(engines=2, held_word=False):
    """Edges of an aligned resident sample on an empty pipeline, counted from its request.

    A first sample makes the brick resident. With held_word false it reads other
    words, so no bank holds a word of the measured sample; with held_word true it
    reads the same words, and every bank holds the measured sample's z pair 1 word.
    """
    volume = VolumeMemory()
    volume.add(0, LATENCY_VOLUME, workload.voxel_hash)
    first = 5 * 256 if held_word else 1 * 256
    requests = [
        ConfigRequest.volume(0, LATENCY_VOLUME),
        SampleRequest(first, first, first, 0),
        SampleRequest(5 * 256 + 0x40, 5 * 256 + 0x80, 5 * 256 + 0xC0, 1, not_before=LATENCY_IDLE),
    ]
    model = Pipeline(engines, 4, volume)
    results = model.run(RequestSource(requests))
    measured = results[-1]
    start = measured.edges["request"]
    return {stage: edge - start for stage, edge in measured.edges.items()}
