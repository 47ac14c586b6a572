from dataclasses import dataclass

from .oce_model import (
    BUFFER_ENTRIES, CONTEXTS, CONTEXT_DIRECT_FLAG, CONTEXT_DUPLICATE, CONTEXT_PLANAR_FLAG,
    CONTEXT_PLANE_POSITION, COORD_BITS, HALF_PROBABILITY, TRACKER_START, angular_context,
    buffer_entry, buffer_index, child_half, coding_bound, occupancy_context, plane_context,
    plane_position, unpack_words, update_probability, update_tracker)


@dataclass(frozen=True)
class NodeHeader:
    x: int
    y: int
    z: int
    depth: int
    only_child: bool
    last: bool

    @classmethod
    def of(cls, node):
        x, y, z = node.origin
        return cls(x, y, z, node.depth, node.only_child, node.last)


@dataclass(frozen=True)
class DecodedNode:
    occupancy: int
    depth: int
    direct: bool = False
    dup: bool = False
    point: tuple = None


def visible_fields(params, node):
    if params.direct_eligible(node) and node.direct:
        shift = COORD_BITS - node.depth - 1
        child = sum(((c >> shift) & 1) << (2 - axis) for axis, c in enumerate(node.position))
        return DecodedNode(1 << child, node.depth, True, node.dup, node.position)
    return DecodedNode(node.occupancy, node.depth)


class RangeDecoder:
    def __init__(self, data):
        self.data = data
        self.consumed = 0
        self.range = 0xFFFFFFFF
        self.code = 0
        for _ in range(4):
            self.code = self.code << 8 | self.next_byte()

    def next_byte(self):
        byte = self.data[self.consumed] if self.consumed < len(self.data) else 0
        self.consumed += 1
        return byte

    def decode(self, q):
        bound = coding_bound(self.range, q)
        if self.code < bound:
            self.range = bound
            bit = 0
        else:
            self.code -= bound
            self.range -= bound
            bit = 1
        while self.range < 1 << 24:
            self.range <<= 8
            self.code = self.code << 8 | self.next_byte()
        return bit


class SliceDecoder:
    def __init__(self, params, data):
        self.params = params
        self.coder = RangeDecoder(data)
        self.probabilities = [HALF_PROBABILITY] * CONTEXTS
        self.trackers = [TRACKER_START] * 3
        self.buffers = [[0] * BUFFER_ENTRIES for _ in range(3)]

    def bit(self, context):
        q = self.probabilities[context]
        value = self.coder.decode(q)
        self.probabilities[context] = update_probability(q, value)
        return value

    def decode(self, headers):
        return [self.decode_node(header) for header in headers]

    def decode_node(self, header):
        params = self.params
        depth = header.depth
        shift = COORD_BITS - depth
        side = 1 << shift
        half = side >> 1
        origin = (header.x, header.y, header.z)
        assert all(c % side == 0 for c in origin), "header carries bits below the node's depth"
        units = tuple(c >> shift for c in origin)

        # direct-coded point
        if depth >= params.dmin and header.only_child and self.bit(CONTEXT_DIRECT_FLAG + depth):
            dup = self.bit(CONTEXT_DUPLICATE)
            point = list(origin)
            for bit in range(shift - 1, -1, -1):
                for axis in range(3):
                    point[axis] |= self.coder.decode(HALF_PROBABILITY) << bit
            child = sum(((point[axis] >> (shift - 1)) & 1) << (2 - axis) for axis in range(3))
            return DecodedNode(1 << child, depth, True, bool(dup), tuple(point))

        # planar flags and plane positions
        angular = angular_context(params, tuple(c + half for c in origin), half)
        indices = [buffer_index(axis, units) for axis in range(3)]
        constraints = []
        for axis in range(3):
            if self.trackers[axis] < params.pth:
                continue
            if self.bit(CONTEXT_PLANAR_FLAG + 4 * axis + (self.trackers[axis] >> 6)):
                entry = self.buffers[axis][indices[axis]]
                angular_axis = angular if axis == 2 else 0
                context = (CONTEXT_PLANE_POSITION + 32 * axis + 8 * angular_axis
                           + plane_context(entry, origin[axis], side))
                constraints.append((axis, self.bit(context)))

        # occupancy bits
        children = [c for c in range(8)
                    if all(child_half(c, axis) == plane for axis, plane in constraints)]
        occupancy = 0
        ones = 0
        for position, child in enumerate(children):
            if position == len(children) - 1 and ones == 0:
                value = 1
            else:
                value = self.bit(occupancy_context(ones, angular, child))
                ones += value
            occupancy |= value << child

        # same state update as the encoder, from decoded values only
        for axis in range(3):
            plane = plane_position(occupancy, axis)
            self.trackers[axis] = update_tracker(self.trackers[axis], plane is not None)
            if plane is not None:
                self.buffers[axis][indices[axis]] = buffer_entry(plane, origin[axis])
        return DecodedNode(occupancy, depth)


def decode_slice(params, headers, data):
    decoder = SliceDecoder(params, data)
    nodes = decoder.decode(headers)
    return nodes, decoder.coder.consumed


def decode_words(params_per_slice, headers, words):
    streams = unpack_words(words)
    slices = []
    current = []
    for header in headers:
        current.append(header)
        if header.last:
            slices.append(current)
            current = []
    assert not current and len(slices) == len(streams) == len(params_per_slice)
    return [decode_slice(params, slice_headers, data)
            for params, slice_headers, data in zip(params_per_slice, slices, streams)]
