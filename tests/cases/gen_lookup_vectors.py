#!/usr/bin/env python3
# Lookup vector generator

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import rlu_model as m

REQUESTS = 600
FORWARD, BLACKHOLE, LOCAL, ERROR = m.TYPE_FORWARD, m.TYPE_BLACKHOLE, m.TYPE_LOCAL, m.TYPE_ERROR


def address(text):
    value = 0
    for part in text.split("."):
        value = value << 8 | int(part)
    return value


class Vectors:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.tables = m.new_tables()
        self.writes = []
        self.written = set()
        self.requests = []
        self.tags = [0, 0]

    def write(self, slice_code, memory, row, word):
        csr = m.csr_address(slice_code, memory, row)
        if m.table_write(self.tables, csr, word):
            raise ValueError("write %04x ends with an error" % csr)
        self.writes.append((csr, word))
        targets = range(m.SLICES) if slice_code == m.SLICE_BROADCAST else [slice_code]
        for target in targets:
            self.written.add((target, memory, row))

    def write_all(self, slice_code, writes):
        for memory, row, word in writes:
            self.write(slice_code, memory, row, word)

    def trie(self, slice_code, layout, destination, entries):
        indexed = [(prefix, length, index) for index, (prefix, length, _) in enumerate(entries)]
        root, writes = m.build_trie(indexed, [word for _, _, word in entries], destination, layout)
        self.write_all(slice_code, writes)
        return root, writes

    def hash(self):
        pick = self.random.random()
        if pick < 0.1:
            return 0
        if pick < 0.2:
            return 0xFFFF
        return self.random.getrandbits(16)

    def request(self, kind, tenant, destination, source, flow_hash=None):
        port = self.random.getrandbits(1)
        tag = self.tags[port]
        self.tags[port] = (tag + 1) & 0xFF
        if flow_hash is None:
            flow_hash = self.hash()
        self.requests.append((kind, port, m.encode_request(tag, tenant, destination, source, flow_hash)))

    def host(self, prefix, length):
        return (prefix & m.prefix_mask(length)) | (self.random.getrandbits(32) & ~m.prefix_mask(length) & 0xFFFFFFFF)


def random_route(rng, length):
    route_type = rng.choice([FORWARD] * 6 + [BLACKHOLE, LOCAL, ERROR])
    return m.encode_route(length, rng.randrange(256), route_type, rng.randrange(16), valid=int(rng.random() < 0.9))


def random_policy(rng, length):
    tag = 0 if rng.random() < 0.25 else rng.randrange(1, 64)
    policy_type = rng.choice([FORWARD] * 6 + [BLACKHOLE, LOCAL, ERROR])
    return m.encode_policy(length, rng.randrange(256), tag, policy_type, rng.randrange(16),
                           valid=int(rng.random() < 0.9))


def random_prefixes(rng, count, shortest):
    base = rng.getrandbits(32)
    prefixes = {}
    while len(prefixes) < count:
        length = rng.choice([rng.randrange(shortest, 33), rng.randrange(shortest + 8, 33), 32])
        prefix = (base ^ (rng.getrandbits(32) >> rng.randrange(16, 33))) & m.prefix_mask(length)
        prefixes[(prefix, length)] = None
    return sorted(prefixes)


def main():
    parser = argparse.ArgumentParser(description="Generate lookup vectors from the reference model")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", default=HERE)
    arguments = parser.parse_args()
    vectors = Vectors(arguments.seed)
    rng = vectors.random
    broadcast = m.SLICE_BROADCAST

    # Write next-hop groups to every slice, sizes 0, 1 and 200 among them
    print("writing next-hop groups")
    groups = {0: (0x0100, 2), 1: (100, 0), 2: (200, 1), 3: (1000, 200), 4: (0xFFF0, 200), 5: (7, 4), 9: (900, 0)}
    for group in range(16):
        if group not in groups:
            groups[group] = (rng.getrandbits(16), rng.choice([0, 1, 2, 3, 8, 16, 64, 200, 255]))
        vectors.write(broadcast, m.MEMORY_GROUP, group, m.encode_group(*groups[group]))

    # Broadcast the shared tries from row 32, so that the slice tries below can wrap into rows 0 to 31
    print("writing shared tries")
    shared = m.Layout()
    for allocator in list(shared.levels.values()) + list(shared.records.values()):
        allocator.cursor = 32
    nested = [
        (address("0.0.0.0"), 0, m.encode_route(0, 1, FORWARD, 1)),
        (address("0.0.0.0"), 4, m.encode_route(4, 1, FORWARD, 2)),
        (address("10.0.0.0"), 8, m.encode_route(8, 1, FORWARD, 5)),
        (address("10.1.2.0"), 28, m.encode_route(28, 1, FORWARD, 3)),
        (address("10.1.2.16"), 28, m.encode_route(28, 1, FORWARD, 2)),
        (address("10.1.2.0"), 31, m.encode_route(31, 1, FORWARD, 1)),
        (address("10.1.2.2"), 31, m.encode_route(31, 1, FORWARD, 4)),
        (address("10.1.2.3"), 32, m.encode_route(32, 1, LOCAL, 5)),
        (address("10.1.2.4"), 32, m.encode_route(32, 1, BLACKHOLE, 1)),
    ]
    nested_root, _ = vectors.trie(broadcast, shared, True, nested)
    routes = [
        (address("20.0.0.0"), 8, m.encode_route(8, 10, FORWARD, 1)),
        (address("20.1.0.0"), 16, m.encode_route(16, 50, LOCAL, 2)),
        (address("20.2.0.0"), 16, m.encode_route(16, 99, FORWARD, 3, valid=0)),
    ]
    routes_root, _ = vectors.trie(broadcast, shared, True, routes)
    policies = [
        (address("30.0.0.0"), 8, m.encode_policy(8, 20, 5, BLACKHOLE, 3)),
        (address("30.1.0.0"), 16, m.encode_policy(16, 10, 6, FORWARD, 5)),
        (address("30.3.0.0"), 16, m.encode_policy(16, 90, 0, LOCAL, 2)),
        (address("40.0.0.0"), 8, m.encode_policy(8, 10, 7, FORWARD, 3)),
    ]
    policies_root, _ = vectors.trie(broadcast, shared, False, policies)

    nested_hosts = ["10.1.2.3", "10.1.2.4", "10.1.2.2", "10.1.2.1", "10.1.2.5", "10.1.2.20", "10.1.3.1",
                    "10.200.0.1", "11.0.0.1", "200.1.1.1"]
    override_pairs = [("20.9.9.9", "30.9.9.9"), ("20.1.1.1", "30.9.9.9"), ("20.9.9.9", "30.1.1.1"),
                      ("20.9.9.9", "40.1.1.1"), ("20.9.9.9", "30.3.3.3"), ("99.0.0.1", "30.3.3.3"),
                      ("99.0.0.1", "30.9.9.9"), ("99.0.0.1", "99.9.9.9"), ("20.2.2.2", "99.9.9.9"),
                      ("20.1.1.1", "30.1.1.1"), ("20.2.2.2", "30.3.3.3"), ("20.1.1.1", "40.1.1.1")]
    wraps = {"child": 0, "result": 0}
    prefixes = {}

    for slice_code in range(m.SLICES):
        print("writing slice %d" % slice_code)
        layout = shared.copy()
        tenant_rows = rng.sample(range(32), 9)
        tenant = [slice_code * 32 + row for row in tenant_rows]

        # Overwrite group 5 in each slice after the broadcast
        vectors.write(slice_code, m.MEMORY_GROUP, 5, m.encode_group(0x5000 + 0x100 * slice_code, 4 + slice_code))

        # Point a tenant at the nested routes and the shared policies
        vectors.write(slice_code, m.MEMORY_TENANT, tenant_rows[0],
                      m.encode_tenant(1, nested_root, policies_root, 1, 1, FORWARD, 9, slice_code + 1))
        prefixes[tenant[0]] = (nested, policies)
        for host in nested_hosts:
            source = rng.choice(["99.9.9.9", "30.9.9.9", "30.3.3.3"])
            vectors.request("nested", tenant[0], address(host), address(source))

        # Add the override tenant and its disabled-trie copies
        default_tag = 33 + slice_code
        enables = [(1, 1), (0, 1), (1, 0), (0, 0)]
        for role, (destination_enable, source_enable) in enumerate(enables):
            word = m.encode_tenant(1, routes_root, policies_root, destination_enable, source_enable,
                                   rng.choice([FORWARD, BLACKHOLE, LOCAL]), rng.choice([9, 2, 3, 5]), default_tag + role)
            vectors.write(slice_code, m.MEMORY_TENANT, tenant_rows[1 + role], word)
        for role in range(4):
            prefixes[tenant[1 + role]] = (routes, policies)
        for destination, source in override_pairs:
            vectors.request("override", tenant[1], address(destination), address(source))
        for role in range(1, 4):
            for destination, source in rng.sample(override_pairs, 3):
                vectors.request("disabled", tenant[1 + role], address(destination), address(source))

        # Add an invalid tenant with every other field set
        vectors.write(slice_code, m.MEMORY_TENANT, tenant_rows[5],
                      m.encode_tenant(0, routes_root, policies_root, 1, 1, LOCAL, 3, 63))
        prefixes[tenant[5]] = (routes, policies)
        for destination, source in rng.sample(override_pairs, 2):
            vectors.request("invalid", tenant[5], address(destination), address(source))

        # Lay out the slice's own routes across the end of the memories
        own = (10 + slice_code) << 24 | (slice_code + 1) << 16 | 2 << 8
        own_routes = [
            (own & m.prefix_mask(16), 16, random_route(rng, 16)),
            (own, 28, random_route(rng, 28)),
            (own + 2, 31, random_route(rng, 31)),
            (own + 3, 32, random_route(rng, 32)),
            (own + 4, 32, random_route(rng, 32)),
            (own + 256, 24, random_route(rng, 24)),
        ]
        layout.records[m.MEMORY_ROUTE].cursor = 250 + slice_code
        layout.levels[m.MEMORY_DESTINATION + 6].cursor = 126 + slice_code % 2
        own_root, writes = vectors.trie(slice_code, layout, True, own_routes)
        for memory, row, word in writes:
            if m.MEMORY_DESTINATION <= memory < m.MEMORY_SOURCE:
                internal = m.field(word, 14, 0)
                external = m.field(word, 30, 15)
                children = m.popcount(external) if memory < m.MEMORY_SOURCE - 1 else 0
                results = m.popcount(internal) + (m.popcount(external) if memory == m.MEMORY_SOURCE - 1 else 0)
                wraps["child"] += int(children and m.field(word, 37, 31) + children > 128)
                wraps["result"] += int(results and m.field(word, 45, 38) + results > 256)
        vectors.write(slice_code, m.MEMORY_TENANT, tenant_rows[6],
                      m.encode_tenant(1, own_root, policies_root, 1, 1, LOCAL, 7, 0))
        prefixes[tenant[6]] = (own_routes, policies)
        for prefix, length, _ in own_routes:
            for _ in range(2):
                vectors.request("own", tenant[6], vectors.host(prefix, length),
                                address(rng.choice(["30.1.1.1", "99.9.9.9", "40.1.1.1"])))
        for host in (own + 3, own + 2, own + 5, own + 1, own + 260):
            vectors.request("own", tenant[6], host, address("99.9.9.9"))

        # Add two random tenants sharing one pair of tries
        destination_entries = [(p, n, random_route(rng, n)) for p, n in random_prefixes(rng, 4, 0)]
        source_entries = [(p, n, random_policy(rng, n)) for p, n in random_prefixes(rng, 2, 8)]
        destination_root, _ = vectors.trie(slice_code, layout, True, destination_entries)
        source_root, _ = vectors.trie(slice_code, layout, False, source_entries)
        for role in range(7, 9):
            word = m.encode_tenant(1, destination_root, source_root, 1, int(role == 7),
                                   rng.choice([FORWARD, BLACKHOLE, LOCAL]), rng.randrange(16), rng.randrange(64))
            vectors.write(slice_code, m.MEMORY_TENANT, tenant_rows[role], word)
            prefixes[tenant[role]] = (destination_entries, source_entries)

    # Fill the rest with random traffic and unserved tenants
    print("drawing requests")
    unserved = 0
    served = sorted(prefixes)
    while len(vectors.requests) < REQUESTS:
        if rng.random() < 0.12:
            tenant = rng.randrange(192, 256)
            vectors.request("unserved", tenant, rng.getrandbits(32), rng.getrandbits(32))
            unserved += 1
            continue
        tenant = rng.choice(served)
        destination_prefixes, source_prefixes = prefixes[tenant]
        destination = rng.getrandbits(32)
        if rng.random() < 0.7:
            destination = vectors.host(*rng.choice(destination_prefixes)[:2])
        source = rng.getrandbits(32)
        if rng.random() < 0.7:
            source = vectors.host(*rng.choice(source_prefixes)[:2])
        vectors.request("random", tenant, destination, source)
    rng.shuffle(vectors.requests)

    # Compute expected results and check that every row read was written
    print("computing expected results")
    expected = []
    summary = {}
    for kind, port, request in vectors.requests:
        trace = []
        result = m.lookup(vectors.tables, request, trace)
        tenant = m.field(request, 87, 80)
        for memory, row in trace:
            if (m.slice_of(tenant), memory, row) not in vectors.written:
                raise ValueError("request %024x reads unwritten row %d of memory %d" % (request, row, memory))
        expected.append(result)
        fields = m.decode_result(result)
        key = (kind, fields["type"], fields["source"])
        summary[key] = summary.get(key, 0) + 1

    print("writes %d, requests %d, unserved %d, straddling nodes %r" % (len(vectors.writes), len(vectors.requests),
                                                                        unserved, wraps))
    for key in sorted(summary):
        print("  %-9s type %d source %d: %d" % (key + (summary[key],)))
    if not (wraps["child"] and wraps["result"]):
        raise ValueError("no node straddles the end of a memory")

    # Write the four files
    header = "// Generated by tests/cases/gen_lookup_vectors.py --seed %d\n" % arguments.seed
    files = {
        "lookup_writes.hex": ["%04x%016x" % entry for entry in vectors.writes],
        "lookup_requests.hex": ["%x%024x" % (port, request) for _, port, request in vectors.requests],
        "lookup_expected.hex": ["%010x" % result for result in expected],
        "lookup_counts.hex": ["%08x" % len(vectors.writes), "%08x" % len(vectors.requests)],
    }
    for name, lines in files.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
        print("wrote %s (%d lines)" % (name, len(lines)))


if __name__ == "__main__":
    main()
