from dataclasses import dataclass, field

COORD_BITS = 14
MAX_DEPTH = 13
LASERS = 64
CONTEXTS = 512
HALF_PROBABILITY = 32768
MIN_BINS_PER_NODE = 5
MAX_SLICE_NODES = 1 << 17
RUN_LIMIT = 1 << 24
FLUSH_SHIFTS = 5

CONTEXT_PLANAR_FLAG = 32
CONTEXT_PLANE_POSITION = 64
CONTEXT_DIRECT_FLAG = 192
CONTEXT_DUPLICATE = 208

TRACKER_START = 128
BUFFER_ENTRIES = 512
AXES = ("x", "y", "z")


def child_half(child, axis):
    return (child >> (2 - axis)) & 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# node word

@dataclass(frozen=True)
class Node:
    occupancy: int
    x: int
    y: int
    z: int
    depth: int
    direct: bool = False
    dup: bool = False
    only_child: bool = False
    last: bool = False

    @property
    def position(self):
        return (self.x, self.y, self.z)

    @property
    def side(self):
        return 1 << (COORD_BITS - self.depth)

    @property
    def origin(self):
        shift = COORD_BITS - self.depth
        return tuple((c >> shift) << shift for c in self.position)

    def word(self):
        return (self.occupancy
                | self.x << 8
                | self.y << 22
                | self.z << 36
                | self.depth << 50
                | int(self.direct) << 54
                | int(self.dup) << 55
                | int(self.only_child) << 56
                | int(self.last) << 57)

    @classmethod
    def from_word(cls, word):
        mask = (1 << COORD_BITS) - 1
        return cls(occupancy=word & 0xFF,
                   x=(word >> 8) & mask,
                   y=(word >> 22) & mask,
                   z=(word >> 36) & mask,
                   depth=(word >> 50) & 0xF,
                   direct=bool((word >> 54) & 1),
                   dup=bool((word >> 55) & 1),
                   only_child=bool((word >> 56) & 1),
                   last=bool((word >> 57) & 1))


# lane parameters

@dataclass(frozen=True)
class Params:
    x0: int = 0
    y0: int = 0
    z0: int = 0
    nl: int = 0
    dmin: int = 15
    pth: int = 0xC0
    lasers: tuple = (0,) * LASERS

    @property
    def laser_count(self):
        return min(self.nl, LASERS)

    def direct_eligible(self, node):
        return node.depth >= self.dmin and node.only_child

    def register_writes(self, lane):
        base = LANE_STRIDE * lane
        writes = [
            (base + ORIGIN_XY, self.x0 | self.y0 << 16),
            (base + ORIGIN_Z, self.z0),
            (base + PARAMS, self.nl | self.dmin << 8 | self.pth << 16),
        ]
        for index, value in enumerate(self.lasers):
            writes.append((base + LASER + 4 * index, value & 0xFFFF))
        writes.append((base + CTRL, 1))
        return writes


# contexts formed from the origin

def angular_context(params, centre, half):
    dx = centre[0] - params.x0
    dy = centre[1] - params.y0
    dz = centre[2] - params.z0
    r = max(abs(dx), abs(dy)) + (min(abs(dx), abs(dy)) >> 1)
    key = dz * 4096
    count = params.laser_count
    laser = 0
    for step in (32, 16, 8, 4, 2, 1):
        probe = laser + step - 1
        if probe < count and params.lasers[probe] * r <= key:
            laser += step
    if laser >= count:
        return 0
    gap = params.lasers[laser] * r - key
    if gap <= 0:
        return 0
    if gap < half * 2048:
        return 1
    return 2


def buffer_index(axis, units):
    ux, uy, uz = units
    if axis == 0:
        return (uy % 32) * 16 + uz % 16
    if axis == 1:
        return (ux % 32) * 16 + uz % 16
    return (ux % 32) * 16 + uy % 16


def buffer_entry(plane, coordinate):
    return 1 << 15 | plane << 14 | coordinate


def plane_context(entry, origin, side):
    if not entry >> 15:
        return 0
    far = abs(origin - (entry & 0x3FFF)) > side
    return 1 + 2 * far + ((entry >> 14) & 1)


def plane_position(occupancy, axis):
    upper = sum(1 << c for c in range(8) if child_half(c, axis))
    if occupancy & upper == 0:
        return 0
    if occupancy & ~upper & 0xFF == 0:
        return 1
    return None


def update_tracker(value, planar):
    target = 256 if planar else 0
    return value + ((target - value) >> 4)


def update_probability(value, bit):
    if bit:
        return value - (value >> 4)
    return value + ((65536 - value) >> 4)


def occupancy_context(ones, angular, child):
    return min(ones, 3) * 8 + angular * 2 + (child & 1)


def coding_bound(range_, q):
    return ((range_ >> 16) * ((q >> 6) | 1)) << 6


# arithmetic coder and packer

class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = 0xFFFFFFFF
        self.cache = 0
        self.cache_valid = False
        self.run = 0
        self.output = bytearray()
        self.carries = 0
        self.runs = {}

    def encode(self, bit, q):
        bound = coding_bound(self.range, q)
        assert 0 < bound < self.range
        if bit:
            self.low += bound
            self.range -= bound
        else:
            self.range = bound
        while self.range < 1 << 24:
            self.range <<= 8
            self.shift()

    def shift(self):
        assert self.low < 1 << 33
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32

            # a carry into the dropped leading byte cannot happen, because low + range never grows
            assert self.cache_valid or not carry
            if self.cache_valid:
                self.output.append((self.cache + carry) & 0xFF)
            self.output.extend([(0xFF + carry) & 0xFF] * self.run)

            self.carries += carry
            if self.run:
                key = (self.run, carry)
                self.runs[key] = self.runs.get(key, 0) + 1
            self.run = 0
            self.cache = (self.low >> 24) & 0xFF
            self.cache_valid = True
        else:
            self.run += 1
            assert self.run < RUN_LIMIT
        self.low = (self.low & 0x00FFFFFF) << 8

    def flush(self):
        for _ in range(FLUSH_SHIFTS):
            self.shift()
        return bytes(self.output)


def pack_words(data):
    assert data
    words = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        last = start + 4 >= len(data)
        value = sum(byte << 8 * k for k, byte in enumerate(chunk))
        count = len(chunk) - 1 if last else 3
        words.append(int(last) << 34 | count << 32 | value)
    return words


def unpack_words(words):
    slices = []
    current = bytearray()
    for word in words:
        last = (word >> 34) & 1
        count = ((word >> 32) & 3) + 1 if last else 4
        assert last or (word >> 32) & 3 == 3
        data = word & 0xFFFFFFFF
        current.extend((data >> 8 * k) & 0xFF for k in range(count))
        if last:
            assert data >> 8 * count == 0, "unused bytes of the last word must be 0"
            slices.append(bytes(current))
            current = bytearray()
    assert not current, "word stream ends inside a slice"
    return slices


# lane encoder

@dataclass
class Bin:
    value: int
    context: int
    node: int


@dataclass
class BufferAccess:
    index: int
    written: bool
    eligible: bool


@dataclass
class SliceResult:
    data: bytes
    words: list
    bins: list
    node_bins: list
    buffer_accesses: list
    direct_nodes: int
    carries: int
    runs: dict

    @property
    def bin_count(self):
        return len(self.bins)

    def longest_run(self, carry):
        return max((run for run, carried in self.runs if carried == carry), default=0)


class LaneEncoder:
    def __init__(self, params):
        self.params = params

    def start_slice(self):
        self.trackers = [TRACKER_START] * 3
        self.buffers = [[0] * BUFFER_ENTRIES for _ in range(3)]
        self.probabilities = [HALF_PROBABILITY] * CONTEXTS
        self.coder = RangeEncoder()
        self.bins = []
        self.node = 0

    def code(self, bit, context):
        bit = int(bit)
        q = self.probabilities[context]
        self.coder.encode(bit, q)
        self.probabilities[context] = update_probability(q, bit)
        self.bins.append(Bin(bit, context, self.node))

    def code_equiprobable(self, bit):
        self.coder.encode(bit, HALF_PROBABILITY)
        self.bins.append(Bin(bit, -1, self.node))

    def encode_slice(self, nodes):
        assert 0 < len(nodes) <= MAX_SLICE_NODES
        assert nodes[-1].last and not any(n.last for n in nodes[:-1])
        self.start_slice()
        node_bins = []
        accesses = []
        direct_nodes = 0
        depth = 0
        for self.node, node in enumerate(nodes):
            assert 0 <= node.depth <= MAX_DEPTH
            assert node.depth >= depth, "depth falls within a slice"
            depth = node.depth
            first = len(self.bins)
            access = self.encode_node(node)
            count = len(self.bins) - first
            assert count >= MIN_BINS_PER_NODE, f"node {self.node} has {count} bins"
            node_bins.append(count)
            accesses.append(access)
            direct_nodes += access is None
        data = self.coder.flush()
        return SliceResult(data=data,
                           words=pack_words(data),
                           bins=self.bins,
                           node_bins=node_bins,
                           buffer_accesses=accesses,
                           direct_nodes=direct_nodes,
                           carries=self.coder.carries,
                           runs=self.coder.runs)

    def encode_node(self, node):
        params = self.params
        depth = node.depth
        shift = COORD_BITS - depth
        side = 1 << shift
        half = side >> 1
        origin = node.origin
        units = tuple(c >> shift for c in node.position)

        # direct coding
        if params.direct_eligible(node):
            self.code(node.direct, CONTEXT_DIRECT_FLAG + depth)
            if node.direct:
                self.code(node.dup, CONTEXT_DUPLICATE)
                for bit in range(shift - 1, -1, -1):
                    for axis in range(3):
                        self.code_equiprobable((node.position[axis] >> bit) & 1)
                return None

        occupancy = node.occupancy
        assert 0 < occupancy <= 0xFF, "occupancy byte is zero"
        centre = tuple(c + half for c in origin)
        angular = angular_context(params, centre, half)
        planes = [plane_position(occupancy, axis) for axis in range(3)]
        indices = [buffer_index(axis, units) for axis in range(3)]
        eligible = [self.trackers[axis] >= params.pth for axis in range(3)]

        # planar flags and plane positions
        constraints = []
        for axis in range(3):
            if not eligible[axis]:
                continue
            planar = planes[axis] is not None
            self.code(planar, CONTEXT_PLANAR_FLAG + 4 * axis + (self.trackers[axis] >> 6))
            if planar:
                entry = self.buffers[axis][indices[axis]]
                angular_axis = angular if axis == 2 else 0
                context = (CONTEXT_PLANE_POSITION + 32 * axis + 8 * angular_axis
                           + plane_context(entry, origin[axis], side))
                self.code(planes[axis], context)
                constraints.append((axis, planes[axis]))

        # occupancy bits
        children = [c for c in range(8)
                    if all(child_half(c, axis) == plane for axis, plane in constraints)]
        ones = 0
        for position, child in enumerate(children):
            bit = (occupancy >> child) & 1
            if position == len(children) - 1 and ones == 0:
                assert bit
                break
            self.code(bit, occupancy_context(ones, angular, child))
            ones += bit

        # tracker and planar buffer update
        for axis in range(3):
            planar = planes[axis] is not None
            self.trackers[axis] = update_tracker(self.trackers[axis], planar)
            if planar:
                self.buffers[axis][indices[axis]] = buffer_entry(planes[axis], origin[axis])
        return [BufferAccess(indices[axis], planes[axis] is not None, eligible[axis])
                for axis in range(3)]


def split_slices(nodes):
    slices = []
    current = []
    for node in nodes:
        current.append(node)
        if node.last:
            slices.append(current)
            current = []
    assert not current, "node stream ends inside a slice"
    return slices


def encode_slices(params_per_slice, slices):
    return [LaneEncoder(params).encode_slice(nodes)
            for params, nodes in zip(params_per_slice, slices, strict=True)]


# register map

CTRL = 0x000
STATUS = 0x004
ORIGIN_XY = 0x008
ORIGIN_Z = 0x00C
PARAMS = 0x010
NODES = 0x020
BINS = 0x024
WORDS = 0x028
SLICES = 0x02C
LASER = 0x100
LANE_STRIDE = 0x400
ID = 0x1000
LANES_REGISTER = 0x1004

ID_VALUE = 0x0CE00100
LANES = 2

STATUS_IDLE = 1 << 0
STATUS_SWEEP = 1 << 1
STATUS_RUN = 1 << 2
STATUS_DRAIN = 1 << 3

# offset: (reset value, write mask or None when read-only, idle only)
LANE_REGISTERS = {
    CTRL: (0, 0x1, False),
    STATUS: (STATUS_IDLE, None, False),
    ORIGIN_XY: (0, 0x3FFF3FFF, True),
    ORIGIN_Z: (0, 0x3FFF, True),
    PARAMS: (0x00C00F00, 0x00FF0F7F, True),
    NODES: (0, None, False),
    BINS: (0, None, False),
    WORDS: (0, None, False),
    SLICES: (0, None, False),
}
LANE_REGISTERS.update({LASER + 4 * i: (0, 0xFFFF, True) for i in range(LASERS)})


@dataclass
class Response:
    error: bool
    data: int = 0


@dataclass
class LaneRegisters:
    values: dict = field(default_factory=lambda: {offset: reset for offset, (reset, _, _)
                                                  in LANE_REGISTERS.items()})
    in_flight: bool = False
    phase: int = 0

    @property
    def enable(self):
        return self.values[CTRL] & 1

    @property
    def idle(self):
        return not self.enable and not self.in_flight

    def status(self):
        return STATUS_IDLE if self.idle else self.phase

    def params(self):
        origin = self.values[ORIGIN_XY]
        settings = self.values[PARAMS]
        return Params(x0=origin & 0x3FFF,
                      y0=(origin >> 16) & 0x3FFF,
                      z0=self.values[ORIGIN_Z] & 0x3FFF,
                      nl=settings & 0x7F,
                      dmin=(settings >> 8) & 0xF,
                      pth=(settings >> 16) & 0xFF,
                      lasers=tuple(signed16(self.values[LASER + 4 * i]) for i in range(LASERS)))

    def count_slice(self, nodes, result):
        for offset, amount in ((NODES, nodes), (BINS, result.bin_count),
                               (WORDS, len(result.words)), (SLICES, 1)):
            self.values[offset] = (self.values[offset] + amount) & 0xFFFFFFFF


class RegisterMap:
    """AHB-Lite view of the register map. A lane is idle while its enable is 0 and
    in_flight is False. A testbench sets in_flight and phase to follow the lane's slices."""

    def __init__(self, lanes=LANES):
        self.lanes = [LaneRegisters() for _ in range(lanes)]
        self.core_reset = False

    def reset_core(self):
        self.lanes = [LaneRegisters() for _ in self.lanes]

    def access(self, address, write, data=0, size=2):
        address &= 0xFFFF
        if size != 2 or address & 3:
            return Response(True)
        if address == ID:
            return Response(write, 0 if write else ID_VALUE)
        if address == LANES_REGISTER:
            return Response(write, 0 if write else len(self.lanes))
        if address >= LANE_STRIDE * 4:
            return Response(True)
        lane, offset = divmod(address, LANE_STRIDE)
        if lane >= len(self.lanes) or offset not in LANE_REGISTERS or self.core_reset:
            return Response(True)
        registers = self.lanes[lane]
        _, mask, idle_only = LANE_REGISTERS[offset]
        if not write:
            value = registers.status() if offset == STATUS else registers.values[offset]
            return Response(False, value)
        if mask is None or (idle_only and not registers.idle):
            return Response(True)
        registers.values[offset] = data & mask
        return Response(False)

    def apply(self, writes):
        for address, data in writes:
            response = self.access(address, True, data)
            assert not response.error, f"write {address:#x} refused"
