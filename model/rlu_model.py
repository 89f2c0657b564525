# Route lookup reference model

SLICES = 6
LEVELS = 8

# Memory codes of the register port
MEMORY_TENANT = 0
MEMORY_DESTINATION = 1
MEMORY_SOURCE = 9
MEMORY_ROUTE = 17
MEMORY_POLICY = 18
MEMORY_GROUP = 19
MEMORY_TOP = 31
SLICE_INVALID = 6
SLICE_BROADCAST = 7

# Rows and bits of each table memory, indexed by memory code
MEMORY_SHAPES = ([(32, 46)] + [(128, 64)] * 16 + [(256, 64), (256, 34), (128, 64)])

# Result codes
TYPE_FORWARD = 0
TYPE_BLACKHOLE = 1
TYPE_LOCAL = 2
TYPE_ERROR = 3
SOURCE_ROUTE = 0
SOURCE_POLICY = 1
SOURCE_TENANT = 2


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def popcount(value):
    return bin(value).count("1")


def new_tables():
    return [[[0] * rows for rows, _ in MEMORY_SHAPES] for _ in range(SLICES)]


# Table word encoders

def encode_tenant(valid=1, destination_root=0, source_root=0, destination_enable=1, source_enable=1,
                  default_type=TYPE_FORWARD, default_group=0, default_policy_tag=0):
    return ((valid & 1) << 45
            | (destination_root & 0x7F) << 38
            | (source_root & 0x7F) << 31
            | (destination_enable & 1) << 30
            | (source_enable & 1) << 29
            | (default_type & 3) << 27
            | (default_group & 0x7F) << 20
            | (default_policy_tag & 0x3F) << 14)


def encode_node(internal=0, external=0, child_base=0, result_base=0):
    return ((internal & 0x7FFF)
            | (external & 0xFFFF) << 15
            | (child_base & 0x7F) << 31
            | (result_base & 0xFF) << 38)


def encode_route(length, priority, route_type, group, valid=1):
    return ((valid & 1) << 63
            | (length & 0x3F) << 56
            | (priority & 0xFF) << 48
            | (route_type & 3) << 46
            | (group & 0x7F) << 39)


def encode_policy(length, priority, tag, policy_type, group, valid=1):
    return ((valid & 1) << 33
            | (length & 0x3F) << 27
            | (priority & 0xFF) << 19
            | (tag & 0x3F) << 13
            | (policy_type & 3) << 11
            | (group & 0x7F) << 4)


def encode_group(base, size):
    return (base & 0xFFFF) | (size & 0xFF) << 16


def encode_request(tag, tenant, destination, source, flow_hash):
    return ((tag & 0xFF) << 88
            | (tenant & 0xFF) << 80
            | (destination & 0xFFFFFFFF) << 48
            | (source & 0xFFFFFFFF) << 16
            | (flow_hash & 0xFFFF))


def encode_result(tag, result_type, source, length, policy_tag, next_hop):
    return ((tag & 0xFF) << 32
            | (result_type & 3) << 30
            | (source & 3) << 28
            | (length & 0x3F) << 22
            | (policy_tag & 0x3F) << 16
            | (next_hop & 0xFFFF))


def decode_result(result):
    return {
        "tag": field(result, 39, 32),
        "type": field(result, 31, 30),
        "source": field(result, 29, 28),
        "length": field(result, 27, 22),
        "policy_tag": field(result, 21, 16),
        "next_hop": field(result, 15, 0),
    }


def csr_address(slice_code, memory, row):
    return (slice_code & 7) << 13 | (memory & 0x1F) << 8 | (row & 0xFF)


# Register port, table memories only

def access_error(write, address):
    slice_code = field(address, 15, 13)
    memory = field(address, 12, 8)
    row = field(address, 7, 0)
    if memory >= len(MEMORY_SHAPES):
        return True
    if slice_code == SLICE_INVALID:
        return True
    if slice_code == SLICE_BROADCAST and not write:
        return True
    return row >= MEMORY_SHAPES[memory][0]


def table_write(tables, address, data):
    """Apply one register-port write and return True when it ends with csr_err."""
    memory = field(address, 12, 8)
    if memory == MEMORY_TOP:
        raise ValueError("top registers are not part of the table model")
    if access_error(True, address):
        return True
    slice_code = field(address, 15, 13)
    row = field(address, 7, 0)
    word = data & ((1 << MEMORY_SHAPES[memory][1]) - 1)
    targets = range(SLICES) if slice_code == SLICE_BROADCAST else [slice_code]
    for target in targets:
        tables[target][memory][row] = word
    return False


def table_read(tables, address):
    """Return (error, read data) of one register-port read."""
    memory = field(address, 12, 8)
    if memory == MEMORY_TOP:
        raise ValueError("top registers are not part of the table model")
    if access_error(False, address):
        return True, 0
    return False, tables[field(address, 15, 13)][memory][field(address, 7, 0)]


# Trie walk

def trie_search(memories, first_memory, root, address, trace=None):
    """Walk one trie and return (prefix length, record index) of the deepest match, or None."""
    row = root
    match = None
    for level in range(LEVELS):
        if trace is not None:
            trace.append((first_memory + level, row))
        word = memories[first_memory + level][row]
        internal = field(word, 14, 0)
        external = field(word, 30, 15)
        child_base = field(word, 37, 31)
        result_base = field(word, 45, 38)
        nibble = field(address, 31 - 4 * level, 28 - 4 * level)
        below = (1 << nibble) - 1

        # Match a full-length prefix in the last level's external bitmap
        if level == LEVELS - 1 and (external >> nibble) & 1:
            index = result_base + popcount(internal) + popcount(external & below)
            return 32, index & 0xFF

        # Find the longest prefix inside the stride
        for bits in (3, 2, 1, 0):
            position = (1 << bits) - 1 + (nibble >> (4 - bits))
            if (internal >> position) & 1:
                index = result_base + popcount(internal & ((1 << position) - 1))
                match = (4 * level + bits, index & 0xFF)
                break

        # Follow the child or stop
        if level == LEVELS - 1 or not (external >> nibble) & 1:
            break
        row = (child_base + popcount(external & below)) & 0x7F
    return match


def slice_of(tenant):
    return 0 if tenant >= 192 else tenant >> 5


def error_result(tag):
    return encode_result(tag, TYPE_ERROR, SOURCE_TENANT, 0, 0, 0)


def lookup(tables, request, trace=None):
    """Return the 40-bit result of one 96-bit request."""
    tag = field(request, 95, 88)
    tenant = field(request, 87, 80)
    destination = field(request, 79, 48)
    source = field(request, 47, 16)
    flow_hash = field(request, 15, 0)

    # Answer unserved tenants without a table read
    if tenant >= 192:
        return error_result(tag)
    memories = tables[slice_of(tenant)]

    # Read the tenant row
    if trace is not None:
        trace.append((MEMORY_TENANT, tenant & 0x1F))
    tenant_word = memories[MEMORY_TENANT][tenant & 0x1F]
    if not field(tenant_word, 45, 45):
        return error_result(tag)

    # Walk both tries
    route_match = None
    if field(tenant_word, 30, 30):
        route_match = trie_search(memories, MEMORY_DESTINATION, field(tenant_word, 44, 38), destination, trace)
    policy_match = None
    if field(tenant_word, 29, 29):
        policy_match = trie_search(memories, MEMORY_SOURCE, field(tenant_word, 37, 31), source, trace)

    # Read the records
    route = None
    if route_match is not None:
        if trace is not None:
            trace.append((MEMORY_ROUTE, route_match[1]))
        word = memories[MEMORY_ROUTE][route_match[1]]
        if field(word, 63, 63):
            route = {"length": field(word, 61, 56), "priority": field(word, 55, 48),
                     "type": field(word, 47, 46), "group": field(word, 45, 39)}
    policy = None
    if policy_match is not None:
        if trace is not None:
            trace.append((MEMORY_POLICY, policy_match[1]))
        word = memories[MEMORY_POLICY][policy_match[1]]
        if field(word, 33, 33):
            policy = {"length": field(word, 32, 27), "priority": field(word, 26, 19), "tag": field(word, 18, 13),
                      "type": field(word, 12, 11), "group": field(word, 10, 4)}

    # Pick the winner
    policy_wins = (policy is not None and policy["tag"] != 0
                   and (route is None
                        or policy["priority"] > route["priority"]
                        or (policy["priority"] == route["priority"] and policy["length"] > route["length"])))
    if policy_wins:
        decision, winner = SOURCE_POLICY, policy
    elif route is not None:
        decision, winner = SOURCE_ROUTE, route
    else:
        decision = SOURCE_TENANT
        winner = {"length": 0, "type": field(tenant_word, 28, 27), "group": field(tenant_word, 26, 20)}
    policy_tag = policy["tag"] if policy is not None else field(tenant_word, 19, 14)

    # Pick the ECMP member
    if trace is not None:
        trace.append((MEMORY_GROUP, winner["group"]))
    group_word = memories[MEMORY_GROUP][winner["group"]]
    base = field(group_word, 15, 0)
    size = field(group_word, 23, 16)
    next_hop = (base + ((flow_hash * size) >> 16)) & 0xFFFF

    return encode_result(tag, winner["type"], decision, winner["length"], policy_tag, next_hop)


# Trie builder

class Allocator:
    """Hands out runs of consecutive rows, wrapping at the memory depth like the index adders."""

    def __init__(self, rows, start=0):
        self.rows = rows
        self.cursor = start % rows
        self.used = set()

    def take(self, count):
        if count == 0:
            return 0
        for offset in range(self.rows):
            base = (self.cursor + offset) % self.rows
            run = [(base + i) % self.rows for i in range(count)]
            if not any(row in self.used for row in run):
                self.used.update(run)
                self.cursor = (base + count) % self.rows
                return base
        raise ValueError("no run of %d free rows" % count)


class Layout:
    """Row allocators of one slice: a level memory for each trie level and the two record memories."""

    def __init__(self):
        self.levels = {MEMORY_DESTINATION + level: Allocator(128) for level in range(LEVELS)}
        self.levels.update({MEMORY_SOURCE + level: Allocator(128) for level in range(LEVELS)})
        self.records = {MEMORY_ROUTE: Allocator(256), MEMORY_POLICY: Allocator(256)}

    def copy(self):
        other = Layout()
        for table, allocators in ((other.levels, self.levels), (other.records, self.records)):
            for memory, allocator in allocators.items():
                table[memory].cursor = allocator.cursor
                table[memory].used = set(allocator.used)
        return other


def prefix_mask(length):
    return (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF if length else 0


def build_trie(entries, records, destination, layout):
    """Lay out one tree-bitmap trie.

    entries holds (prefix, length, record index) tuples, and records[record index] is the route or
    policy word that the prefix returns. The builder places a copy of that word at the result slot it
    allocates, because a node's results must be consecutive. It returns the root row and a list of
    (memory code, row, word) writes covering every node and record.
    """
    first_memory = MEMORY_DESTINATION if destination else MEMORY_SOURCE
    record_memory = MEMORY_ROUTE if destination else MEMORY_POLICY

    # Collect nodes by level and path
    nodes = {}

    def node(level, path):
        return nodes.setdefault((level, path), {"internal": {}, "external": set(), "full": {}})

    node(0, 0)
    for prefix, length, record in entries:
        if not 0 <= length <= 32:
            raise ValueError("prefix length %d out of range" % length)
        prefix &= prefix_mask(length)
        level = min(length // 4, LEVELS - 1)
        for upper in range(level):
            nibble = (prefix >> (28 - 4 * upper)) & 0xF
            node(upper, prefix >> (32 - 4 * upper) if upper else 0)["external"].add(nibble)
        target = node(level, prefix >> (32 - 4 * level) if level else 0)
        if length == 32:
            slot = target["full"]
            key = prefix & 0xF
        else:
            bits = length - 4 * level
            value = (prefix >> (32 - length)) & ((1 << bits) - 1) if bits else 0
            slot = target["internal"]
            key = (1 << bits) - 1 + value
        if key in slot:
            raise ValueError("duplicate prefix %08x/%d" % (prefix, length))
        slot[key] = record

    # Place nodes level by level, children of one parent in consecutive rows
    rows = {(0, 0): layout.levels[first_memory].take(1)}
    writes = []
    for level in range(LEVELS):
        for (node_level, path), content in sorted(nodes.items()):
            if node_level != level:
                continue
            children = sorted(content["external"]) if level < LEVELS - 1 else []
            child_base = layout.levels[first_memory + level + 1].take(len(children)) if children else 0
            for rank, nibble in enumerate(children):
                rows[(level + 1, (path << 4) | nibble)] = (child_base + rank) % 128

            # Order results by internal bit, then full-length prefixes
            ordered = [content["internal"][key] for key in sorted(content["internal"])]
            ordered += [content["full"][key] for key in sorted(content["full"])]
            result_base = layout.records[record_memory].take(len(ordered)) if ordered else 0
            for rank, record in enumerate(ordered):
                writes.append((record_memory, (result_base + rank) % 256, records[record]))

            internal = sum(1 << key for key in content["internal"])
            external = sum(1 << nibble for nibble in children) | sum(1 << key for key in content["full"])
            word = encode_node(internal, external, child_base, result_base)
            writes.append((first_memory + level, rows[(level, path)], word))
    return rows[(0, 0)], writes
