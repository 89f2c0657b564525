--- a/model/rlu_model.py
+++ b/model/rlu_model.py
@@ -250,6 +250,11 @@
                    and (route is None
                         or policy["priority"] > route["priority"]
                         or (policy["priority"] == route["priority"] and policy["length"] > route["length"])))
+
+    # Revision B keeps a valid blackhole route ahead of every policy
+    if route is not None and route["type"] == TYPE_BLACKHOLE:
+        policy_wins = False
+
     if policy_wins:
         decision, winner = SOURCE_POLICY, policy
     elif route is not None:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -191,6 +191,77 @@
     check("unserved tenant %d" % tenant, ask(tables, tenant, "20.9.9.9", "30.9.9.9", tag=tenant & 0x7F),
           result(tenant & 0x7F, 3, 2, 0, 0, 0))
 
+# Check revision B's blackhole rule on tenants 66, 67 and 68 of slice 2, with flow hash 0 so the next hop is the base
+print("blackhole route against policies")
+tables = m.new_tables()
+load_groups(tables)
+layout = m.Layout()
+routes = [
+    (address("50.1.0.0"), 16, m.encode_route(16, 10, blackhole, 1)),
+    (address("50.2.0.0"), 16, m.encode_route(16, 10, forward, 2)),
+    (address("50.3.0.0"), 16, m.encode_route(16, 30, blackhole, 1)),
+    (address("50.4.0.0"), 16, m.encode_route(16, 30, forward, 2)),
+    (address("50.5.0.0"), 16, m.encode_route(16, 10, blackhole, 1, valid=0)),
+    (address("50.6.0.0"), 16, m.encode_route(16, 10, local, 5)),
+    (address("50.7.0.0"), 16, m.encode_route(16, 30, blackhole, 1)),
+]
+policies = [
+    (address("60.1.0.0"), 16, m.encode_policy(16, 20, 7, forward, 3)),
+    (address("60.2.0.0"), 24, m.encode_policy(24, 30, 8, forward, 3)),
+    (address("60.3.0.0"), 16, m.encode_policy(16, 90, 0, local, 2)),
+    (address("60.4.0.0"), 16, m.encode_policy(16, 99, 9, forward, 3, valid=0)),
+    (address("60.5.0.0"), 16, m.encode_policy(16, 20, 11, blackhole, 9)),
+    (address("60.7.0.0"), 16, m.encode_policy(16, 30, 12, local, 2)),
+    (address("60.8.0.0"), 16, m.encode_policy(16, 5, 13, forward, 3)),
+]
+destination_root, writes = m.build_trie([(p, n, i) for i, (p, n, _) in enumerate(routes)],
+                                        [w for _, _, w in routes], True, layout)
+apply(tables, 2, writes)
+source_root, writes = m.build_trie([(p, n, i) for i, (p, n, _) in enumerate(policies)],
+                                   [w for _, _, w in policies], False, layout)
+apply(tables, 2, writes)
+tenants = {
+    2: m.encode_tenant(1, destination_root, source_root, 1, 1, forward, 9, 33),
+    3: m.encode_tenant(1, destination_root, source_root, 1, 1, blackhole, 5, 44),
+    4: m.encode_tenant(1, destination_root, source_root, 0, 1, forward, 9, 33),
+}
+for row, word in tenants.items():
+    m.table_write(tables, m.csr_address(2, m.MEMORY_TENANT, row), word)
+check("blackhole route beats a policy of greater priority", ask(tables, 66, "50.1.1.1", "60.1.1.1"),
+      result(0x5A, blackhole, 0, 16, 7, 100))
+check("blackhole route beats a longer policy of equal priority", ask(tables, 66, "50.3.1.1", "60.2.0.1"),
+      result(0x5A, blackhole, 0, 16, 8, 100))
+check("forward route loses to a policy of greater priority", ask(tables, 66, "50.2.1.1", "60.1.1.1"),
+      result(0x5A, forward, 1, 16, 7, 1000))
+check("forward route loses to a longer policy of equal priority", ask(tables, 66, "50.4.1.1", "60.2.0.1"),
+      result(0x5A, forward, 1, 24, 8, 1000))
+check("blackhole route against policy tag 0", ask(tables, 66, "50.1.1.1", "60.3.1.1"),
+      result(0x5A, blackhole, 0, 16, 0, 100))
+check("blackhole route against a policy not valid", ask(tables, 66, "50.1.1.1", "60.4.1.1"),
+      result(0x5A, blackhole, 0, 16, 33, 100))
+check("blackhole route with no policy match", ask(tables, 66, "50.1.1.1", "99.9.9.9"),
+      result(0x5A, blackhole, 0, 16, 33, 100))
+check("route not valid with blackhole type lets the policy win", ask(tables, 66, "50.5.1.1", "60.1.1.1"),
+      result(0x5A, forward, 1, 16, 7, 1000))
+check("blackhole policy beats a local route", ask(tables, 66, "50.6.1.1", "60.5.1.1"),
+      result(0x5A, blackhole, 1, 16, 11, 900))
+check("blackhole route beats a blackhole policy", ask(tables, 66, "50.1.1.1", "60.5.1.1"),
+      result(0x5A, blackhole, 0, 16, 11, 100))
+check("blackhole route at equal priority and length", ask(tables, 66, "50.7.1.1", "60.7.1.1"),
+      result(0x5A, blackhole, 0, 16, 12, 100))
+check("blackhole route beats a policy of lower priority", ask(tables, 66, "50.1.1.1", "60.8.1.1"),
+      result(0x5A, blackhole, 0, 16, 13, 100))
+check("destination trie disabled lets the policy win", ask(tables, 68, "50.1.1.1", "60.1.1.1"),
+      result(0x5A, forward, 1, 16, 7, 1000))
+check("blackhole default with no match", ask(tables, 67, "99.0.0.1", "99.9.9.9"),
+      result(0x5A, blackhole, 2, 0, 44, 7))
+check("blackhole default loses to a route", ask(tables, 67, "50.2.1.1", "99.9.9.9"),
+      result(0x5A, forward, 0, 16, 44, 200))
+check("blackhole default loses to a policy", ask(tables, 67, "99.0.0.1", "60.1.1.1"),
+      result(0x5A, forward, 1, 16, 7, 1000))
+check("blackhole default against policy tag 0", ask(tables, 67, "99.0.0.1", "60.3.1.1"),
+      result(0x5A, blackhole, 2, 0, 0, 7))
+
 # Check member selection
 print("ECMP member")
 tables = m.new_tables()
