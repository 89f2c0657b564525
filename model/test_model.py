# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rlu_model as m

failures = 0
checks = 0


def check(name, seen, expected):
    global failures, checks
    checks += 1
    if seen == expected:
        print("  ok    %s" % name)
    else:
        failures += 1
        if isinstance(expected, int):
            expected, seen = "%#x" % expected, "%#x" % seen
        print("  FAIL  %s: expected %s, seen %s" % (name, expected, seen))


def address(text):
    value = 0
    for part in text.split("."):
        value = value << 8 | int(part)
    return value


def result(tag, result_type, source, length, policy_tag, next_hop):
    return m.encode_result(tag, result_type, source, length, policy_tag, next_hop)


def ask(tables, tenant, destination, source="0.0.0.0", flow_hash=0, tag=0x5A):
    request = m.encode_request(tag, tenant, address(destination), address(source), flow_hash)
    return m.lookup(tables, request)


def apply(tables, slice_code, writes):
    for memory, row, word in writes:
        assert not m.table_write(tables, m.csr_address(slice_code, memory, row), word)


# Load next-hop groups shared by every case
def load_groups(tables):
    groups = {1: (100, 0), 2: (200, 1), 3: (1000, 200), 4: (0xFFF0, 200), 5: (7, 4), 9: (900, 0)}
    for group, (base, size) in groups.items():
        m.table_write(tables, m.csr_address(m.SLICE_BROADCAST, m.MEMORY_GROUP, group), m.encode_group(base, size))


print("register port")
tables = m.new_tables()
load_groups(tables)
check("broadcast write reaches slice 5", tables[5][m.MEMORY_GROUP][3], m.encode_group(1000, 200))
check("write ignores bits above the word", m.table_write(tables, m.csr_address(2, m.MEMORY_POLICY, 4), (1 << 40) | 0x3),
      False)
check("policy word masked to 34 bits", tables[2][m.MEMORY_POLICY][4], 0x3)
check("read back", m.table_read(tables, m.csr_address(2, m.MEMORY_POLICY, 4)), (False, 0x3))
check("slice code 6 is an error", m.table_write(tables, m.csr_address(6, m.MEMORY_ROUTE, 0), 1), True)
check("broadcast read is an error", m.table_read(tables, m.csr_address(7, m.MEMORY_ROUTE, 0)), (True, 0))
check("unused memory 20 is an error", m.table_write(tables, m.csr_address(0, 20, 0), 1), True)
check("tenant row 32 is an error", m.table_write(tables, m.csr_address(0, m.MEMORY_TENANT, 32), 1), True)
check("level row 128 is an error", m.table_write(tables, m.csr_address(0, m.MEMORY_SOURCE + 3, 128), 1), True)
check("route row 255 is legal", m.table_write(tables, m.csr_address(0, m.MEMORY_ROUTE, 255), 1), False)
check("group row 128 is an error", m.table_write(tables, m.csr_address(0, m.MEMORY_GROUP, 128), 1), True)

# Lay out 10.0.0.0/8 and 10.1.2.3/32 by hand so that the walk is checked without the builder
print("hand-built trie")
tables = m.new_tables()
load_groups(tables)
nibbles = [0x0, 0xA, 0x0, 0x1, 0x0, 0x2, 0x0, 0x3]
for level in range(7):
    internal = 1 if level == 2 else 0
    word = m.encode_node(internal, 1 << nibbles[level], 11 + level, 40 if level == 2 else 0)
    tables[3][m.MEMORY_DESTINATION + level][10 + level] = word
tables[3][m.MEMORY_DESTINATION + 7][17] = m.encode_node(0, 1 << 3, 0, 41)
tables[3][m.MEMORY_ROUTE][40] = m.encode_route(8, 1, m.TYPE_FORWARD, 1)
tables[3][m.MEMORY_ROUTE][41] = m.encode_route(32, 1, m.TYPE_LOCAL, 2)
tables[3][m.MEMORY_TENANT][2] = m.encode_tenant(destination_root=10, source_enable=0, default_group=9)
check("/32 under /8", ask(tables, 98, "10.1.2.3"), result(0x5A, m.TYPE_LOCAL, m.SOURCE_ROUTE, 32, 0, 200))
check("/32 neighbour falls back to /8", ask(tables, 98, "10.1.2.4"),
      result(0x5A, m.TYPE_FORWARD, m.SOURCE_ROUTE, 8, 0, 100))
check("walk stops at a missing child", ask(tables, 98, "10.200.0.1"),
      result(0x5A, m.TYPE_FORWARD, m.SOURCE_ROUTE, 8, 0, 100))
check("no match gives the default", ask(tables, 98, "11.0.0.1"),
      result(0x5A, m.TYPE_FORWARD, m.SOURCE_TENANT, 0, 0, 900))

print("builder node words")
layout = m.Layout()
root, writes = m.build_trie([(address("10.1.2.3"), 32, 0), (address("10.0.0.0"), 8, 1)], ["slash32", "slash8"],
                            True, layout)
expected = {
    (1, 0, m.encode_node(0, 1 << 0x0, 0, 0)),
    (2, 0, m.encode_node(0, 1 << 0xA, 0, 0)),
    (3, 0, m.encode_node(1, 1 << 0x0, 0, 0)),
    (4, 0, m.encode_node(0, 1 << 0x1, 0, 0)),
    (5, 0, m.encode_node(0, 1 << 0x0, 0, 0)),
    (6, 0, m.encode_node(0, 1 << 0x2, 0, 0)),
    (7, 0, m.encode_node(0, 1 << 0x0, 0, 0)),
    (8, 0, m.encode_node(0, 1 << 0x3, 0, 1)),
    (m.MEMORY_ROUTE, 0, "slash8"),
    (m.MEMORY_ROUTE, 1, "slash32"),
}
check("root row", root, 0)
check("node and record writes", set(writes), expected)

# Check nested and adjacent routes from /0 to /32 in slice 1, tenant 37
print("nested and adjacent routes")
tables = m.new_tables()
load_groups(tables)
routes = [
    (address("0.0.0.0"), 0, m.encode_route(0, 1, m.TYPE_FORWARD, 1)),
    (address("0.0.0.0"), 4, m.encode_route(4, 1, m.TYPE_FORWARD, 2)),
    (address("10.0.0.0"), 8, m.encode_route(8, 1, m.TYPE_FORWARD, 5)),
    (address("10.1.2.0"), 28, m.encode_route(28, 1, m.TYPE_FORWARD, 3)),
    (address("10.1.2.16"), 28, m.encode_route(28, 1, m.TYPE_FORWARD, 2)),
    (address("10.1.2.0"), 31, m.encode_route(31, 1, m.TYPE_FORWARD, 1)),
    (address("10.1.2.2"), 31, m.encode_route(31, 1, m.TYPE_FORWARD, 4)),
    (address("10.1.2.3"), 32, m.encode_route(32, 1, m.TYPE_LOCAL, 5)),
    (address("10.1.2.4"), 32, m.encode_route(32, 1, m.TYPE_BLACKHOLE, 1)),
]
layout = m.Layout()
root, writes = m.build_trie([(prefix, length, index) for index, (prefix, length, _) in enumerate(routes)],
                            [word for _, _, word in routes], True, layout)
apply(tables, 1, writes)
m.table_write(tables, m.csr_address(1, m.MEMORY_TENANT, 5),
              m.encode_tenant(destination_root=root, source_enable=0, default_group=9))
forward, local, blackhole = m.TYPE_FORWARD, m.TYPE_LOCAL, m.TYPE_BLACKHOLE
check("10.1.2.3 takes the /32", ask(tables, 37, "10.1.2.3", flow_hash=0x8000), result(0x5A, local, 0, 32, 0, 9))
check("10.1.2.4 takes the adjacent /32", ask(tables, 37, "10.1.2.4"), result(0x5A, blackhole, 0, 32, 0, 100))
check("10.1.2.2 takes the /31 beside the /32", ask(tables, 37, "10.1.2.2", flow_hash=0xFFFF),
      result(0x5A, forward, 0, 31, 0, 183))
check("10.1.2.1 takes the lower /31", ask(tables, 37, "10.1.2.1"), result(0x5A, forward, 0, 31, 0, 100))
check("10.1.2.5 takes the /28", ask(tables, 37, "10.1.2.5", flow_hash=0x1234), result(0x5A, forward, 0, 28, 0, 1014))
check("10.1.2.20 takes the adjacent /28", ask(tables, 37, "10.1.2.20", flow_hash=0xBEEF),
      result(0x5A, forward, 0, 28, 0, 200))
check("10.1.3.1 takes the /8", ask(tables, 37, "10.1.3.1"), result(0x5A, forward, 0, 8, 0, 7))
check("11.0.0.1 takes the /4", ask(tables, 37, "11.0.0.1"), result(0x5A, forward, 0, 4, 0, 200))
check("200.1.1.1 takes the /0", ask(tables, 37, "200.1.1.1"), result(0x5A, forward, 0, 0, 0, 100))
check("same row in slice 0 is another tenant", ask(tables, 5, "10.1.2.3", tag=3), m.error_result(3))

# Check the override decision on tenant 38 and its variants in slice 1
print("override decision")
routes = [
    (address("20.0.0.0"), 8, m.encode_route(8, 10, forward, 1)),
    (address("20.1.0.0"), 16, m.encode_route(16, 50, local, 2)),
    (address("20.2.0.0"), 16, m.encode_route(16, 99, forward, 3, valid=0)),
]
policies = [
    (address("30.0.0.0"), 8, m.encode_policy(8, 20, 5, blackhole, 3)),
    (address("30.1.0.0"), 16, m.encode_policy(16, 10, 6, forward, 5)),
    (address("30.3.0.0"), 16, m.encode_policy(16, 90, 0, local, 2)),
    (address("40.0.0.0"), 8, m.encode_policy(8, 10, 7, forward, 3)),
]
destination_root, writes = m.build_trie([(p, n, i) for i, (p, n, _) in enumerate(routes)],
                                        [w for _, _, w in routes], True, layout)
apply(tables, 1, writes)
source_root, writes = m.build_trie([(p, n, i) for i, (p, n, _) in enumerate(policies)],
                                   [w for _, _, w in policies], False, layout)
apply(tables, 1, writes)
tenants = {
    6: m.encode_tenant(1, destination_root, source_root, 1, 1, local, 9, 33),
    7: m.encode_tenant(1, destination_root, source_root, 0, 1, local, 9, 33),
    8: m.encode_tenant(1, destination_root, source_root, 1, 0, local, 9, 12),
    9: m.encode_tenant(0, destination_root, source_root, 1, 1, local, 9, 33),
    10: m.encode_tenant(1, destination_root, source_root, 0, 0, blackhole, 2, 44),
}
for row, word in tenants.items():
    m.table_write(tables, m.csr_address(1, m.MEMORY_TENANT, row), word)
check("policy wins on priority", ask(tables, 38, "20.9.9.9", "30.9.9.9"), result(0x5A, blackhole, 1, 8, 5, 1000))
check("route wins on priority", ask(tables, 38, "20.1.1.1", "30.9.9.9"), result(0x5A, local, 0, 16, 5, 200))
check("policy wins on length at equal priority", ask(tables, 38, "20.9.9.9", "30.1.1.1", 0xFFFF),
      result(0x5A, forward, 1, 16, 6, 10))
check("route wins at equal priority and length", ask(tables, 38, "20.9.9.9", "40.1.1.1"),
      result(0x5A, forward, 0, 8, 7, 100))
check("policy tag 0 does not override", ask(tables, 38, "20.9.9.9", "30.3.3.3"), result(0x5A, forward, 0, 8, 0, 100))
check("policy tag 0 without a route gives the default", ask(tables, 38, "99.0.0.1", "30.3.3.3"),
      result(0x5A, local, 2, 0, 0, 900))
check("policy alone wins", ask(tables, 38, "99.0.0.1", "30.9.9.9", 0x1234), result(0x5A, blackhole, 1, 8, 5, 1014))
check("no match gives the default and its tag", ask(tables, 38, "99.0.0.1", "99.9.9.9"),
      result(0x5A, local, 2, 0, 33, 900))
check("invalid deeper route hides the /8", ask(tables, 38, "20.2.2.2", "99.9.9.9"), result(0x5A, local, 2, 0, 33, 900))
check("destination trie disabled", ask(tables, 39, "20.1.1.1", "30.9.9.9"), result(0x5A, blackhole, 1, 8, 5, 1000))
check("source trie disabled", ask(tables, 40, "20.9.9.9", "30.9.9.9"), result(0x5A, forward, 0, 8, 12, 100))
check("both tries disabled", ask(tables, 42, "20.9.9.9", "30.9.9.9", 0x9999), result(0x5A, blackhole, 2, 0, 44, 200))
check("invalid tenant", ask(tables, 41, "20.9.9.9", "30.9.9.9", tag=0x11), result(0x11, 3, 2, 0, 0, 0))
for tenant in (192, 200, 255):
    check("unserved tenant %d" % tenant, ask(tables, tenant, "20.9.9.9", "30.9.9.9", tag=tenant & 0x7F),
          result(tenant & 0x7F, 3, 2, 0, 0, 0))

# Check member selection
print("ECMP member")
tables = m.new_tables()
load_groups(tables)
m.table_write(tables, m.csr_address(4, m.MEMORY_TENANT, 0), m.encode_tenant(1, 0, 0, 0, 0, forward, 1, 0))
m.table_write(tables, m.csr_address(4, m.MEMORY_TENANT, 1), m.encode_tenant(1, 0, 0, 0, 0, forward, 2, 0))
m.table_write(tables, m.csr_address(4, m.MEMORY_TENANT, 2), m.encode_tenant(1, 0, 0, 0, 0, forward, 3, 0))
m.table_write(tables, m.csr_address(4, m.MEMORY_TENANT, 3), m.encode_tenant(1, 0, 0, 0, 0, forward, 4, 0))
check("size 0 gives the base", ask(tables, 128, "1.1.1.1", flow_hash=0xFFFF), result(0x5A, 0, 2, 0, 0, 100))
check("size 1 gives the base", ask(tables, 129, "1.1.1.1", flow_hash=0xFFFF), result(0x5A, 0, 2, 0, 0, 200))
check("size 200, hash 0", ask(tables, 130, "1.1.1.1", flow_hash=0), result(0x5A, 0, 2, 0, 0, 1000))
check("size 200, hash 0x8000", ask(tables, 130, "1.1.1.1", flow_hash=0x8000), result(0x5A, 0, 2, 0, 0, 1100))
check("size 200, hash 0xFFFF", ask(tables, 130, "1.1.1.1", flow_hash=0xFFFF), result(0x5A, 0, 2, 0, 0, 1199))
check("size 200 wraps past 0xFFFF", ask(tables, 131, "1.1.1.1", flow_hash=0xFFFF), result(0x5A, 0, 2, 0, 0, 183))

# Check that index adders wrap at the memory depth
print("index wrap")
tables = m.new_tables()
load_groups(tables)
layout = m.Layout()
layout.records[m.MEMORY_ROUTE].cursor = 252
layout.levels[m.MEMORY_DESTINATION + 6].cursor = 127
routes = [
    (address("10.1.2.0"), 28, m.encode_route(28, 1, forward, 1)),
    (address("10.1.2.0"), 31, m.encode_route(31, 1, forward, 2)),
    (address("10.1.2.3"), 32, m.encode_route(32, 1, forward, 3)),
    (address("10.1.3.0"), 24, m.encode_route(24, 1, forward, 5)),
    (address("10.1.4.0"), 24, m.encode_route(24, 1, forward, 9)),
]
root, writes = m.build_trie([(p, n, i) for i, (p, n, _) in enumerate(routes)], [w for _, _, w in routes], True,
                            layout)
apply(tables, 0, writes)
m.table_write(tables, m.csr_address(0, m.MEMORY_TENANT, 0), m.encode_tenant(destination_root=root, source_enable=0))
check("/32 record lands in row 0", tables[0][m.MEMORY_ROUTE][0], routes[2][2])
check("result index wraps to row 0 under child row 127", ask(tables, 0, "10.1.2.3"), result(0x5A, 0, 0, 32, 0, 1000))
check("result index 255", ask(tables, 0, "10.1.2.1"), result(0x5A, 0, 0, 31, 0, 200))
check("child index wraps to row 1", ask(tables, 0, "10.1.4.9"), result(0x5A, 0, 0, 24, 0, 900))
check("child index wraps to row 0", ask(tables, 0, "10.1.3.9", flow_hash=0x4000), result(0x5A, 0, 0, 24, 0, 8))

print("%d checks, %d failed" % (checks, failures))
if failures:
    print("MODEL TEST FAIL")
    sys.exit(1)
print("MODEL TEST PASS")
