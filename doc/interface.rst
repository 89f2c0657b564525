Interface specification
=======================

Partridge-RLU looks up a policy route for every packet of two 400G pipelines. Each pipeline owns a lookup port that
takes one 96-bit request a cycle and returns one 40-bit result per request, matched by tag. The block steers each
request by tenant to one of six slices, and each slice holds the tables of 32 tenants. The tables are written and
read through a register port on its own clock, and a JTAG TAP controls scan mode and the memory self-test (MBIST).

Clocks and resets
-----------------

=============  =========  ===========================================================================
Port           Direction  Description
=============  =========  ===========================================================================
``clk``        in         core clock, 1.2 GHz (0.833 ns)
``rst_n``      in         core reset, active low, asynchronous at the pin
``csr_clk``    in         register-port clock, 100 MHz
``csr_rst_n``  in         register-port reset, active low, asynchronous at the pin
``tck``        in         JTAG clock, 50 MHz
``trst_n``     in         TAP reset, active low, asynchronous
=============  =========  ===========================================================================

The three clocks are asynchronous to each other. Every input and output of a port is sampled or launched on the
rising edge of the clock of its group (``clk`` for the lookup ports, ``csr_clk`` for the register port), except
``tdo``, which changes on the falling edge of ``tck``.

Lookup ports
------------

Ports
~~~~~

The two ports are identical. In the signal names ``P`` is 0 or 1.

=====================  =========  ==========================================================
Port                   Direction  Description
=====================  =========  ==========================================================
``reqP_valid``         in         request valid
``reqP_data[95:0]``    in         request
``reqP_ready``         out        the port can accept a request in this cycle
``rspP_valid``         out        result valid
``rspP_data[39:0]``    out        result
``rspP_ready``         in         the consumer takes the result in this cycle
=====================  =========  ==========================================================

A request is accepted at a rising edge of ``clk`` at which ``reqP_valid`` and ``reqP_ready`` are both high, and a
result is delivered at a rising edge at which ``rspP_valid`` and ``rspP_ready`` are both high. ``reqP_ready`` does
not depend on ``reqP_valid``, so you may raise or drop a request in any cycle. Once ``rspP_valid`` is high, the block
holds it and ``rspP_data`` unchanged until the result is delivered. Both outputs come from flip-flops.

``reqP_ready`` is high only while the port holds a landing credit (5 a port) and a result credit (36 a port) and is
open. A result credit is taken when a request is accepted and given back when its result is delivered, so a port
that you stop with ``rspP_ready`` low stops accepting after 36 outstanding lookups, while the other port runs on. The
port is closed while ``rst_n`` is asserted, for at most 8 cycles of ``clk`` after its release, and from the moment
an MBIST start is seen until MBIST is done. An MBIST start closes both ports within 8 cycles of ``clk`` after the
falling edge of ``tck`` in Update-DR, while the core is out of reset.

Request
~~~~~~~

=========  ================  =============================================================
Bits       Field             Description
=========  ================  =============================================================
95:88      tag               returned unchanged in the result
87:80      tenant            bits 7:5 select the slice, bits 4:0 the tenant row
79:48      destination       IPv4 destination address, searched in the destination trie
47:16      source            IPv4 source address, searched in the source trie
15:0       flow hash         selects the member of an ECMP group
=========  ================  =============================================================

Tenants 0 to 191 are served by slices 0 to 5. Tenants 192 to 255 are served by no slice. They are steered to slice 0
like its own tenants and get the error result below without a table read.

Result
~~~~~~

=========  ================  ================================================================================
Bits       Field             Values
=========  ================  ================================================================================
39:32      tag               the request's tag
31:30      type              0 forward, 1 blackhole, 2 local, 3 error
29:28      decision source   0 route, 1 policy, 2 tenant default (3 is never returned)
27:22      prefix length     the winning record's own length field, 0 for the tenant default
21:16      policy tag        the matched policy's tag, else the tenant's default policy tag
15:0       next hop          ECMP member index
=========  ================  ================================================================================

The error result carries the tag, type 3, source 2 and zeros in every other field. It is returned for an unserved
tenant and for a tenant whose row has its valid bit clear. A route or policy record of type 3 also gives type 3, with
the other fields computed as usual.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention, a request accepted at rising edge 0 of ``clk`` has its result on ``rspP_valid`` and
``rspP_data`` just after edge 28, so it can be delivered at edge 29 at the earliest. The latency is counted from
the accepting edge to the edge that raises ``rspP_valid``, 28 cycles, and the specification allows at most 30.
Each port accepts one request a cycle and each slice takes one lookup a cycle. With tenants drawn uniformly from the
192 served tenants on both ports, the block must sustain at least 1.99 lookups a cycle.

Results of one port return in any order across slices and in acceptance order within one slice, so you match them by
tag. The block does not check tags, and you must keep the tags of a port's outstanding lookups distinct.

Lookup
------

A lookup reads the tenant row, walks the destination and the source trie side by side, reads the route record and the
policy record that they point to, picks the winner and computes the ECMP member from the winner's next-hop group.

Tenant table
~~~~~~~~~~~~

The row is the tenant's bits 4:0 in its slice.

=======  ========================  ============================================================================
Bits     Field                     Description
=======  ========================  ============================================================================
45       valid                     0 gives the error result
44:38    destination root          row of the destination trie's level 0 memory
37:31    source root               row of the source trie's level 0 memory
30       destination enable        0 makes the destination trie give no match
29       source enable             0 makes the source trie give no match
28:27    default type              type of the tenant default
26:20    default next-hop group    group of the tenant default
19:14    default policy tag        policy tag returned when no policy record is valid
13:0     reserved                  write 0, ignored
=======  ========================  ============================================================================

Trie node
~~~~~~~~~

Each trie has eight levels of stride 4, one memory a level. Every node word has the same format in both tries.

=======  ================  =====================================================================================
Bits     Field             Description
=======  ================  =====================================================================================
14:0     internal bitmap   bit 2^l - 1 + v marks the prefix of l bits (l = 0 to 3) with value v in this stride
30:15    external bitmap   bit n marks a child for nibble n, and at level 7 the /32 prefix ending in nibble n
37:31    child base        row of the first child in the next level's memory
45:38    result base       record index of the node's first result
63:46    reserved          write 0, ignored
=======  ================  =====================================================================================

Level k looks at the nibble n = address[31-4k:28-4k], so level 0 takes the top nibble. An internal bit with l bits
covers prefix length 4k + l, and the internal bit positions are:

======  ==========  ================================
l       positions   prefix lengths at level k
======  ==========  ================================
0       0           4k
1       1 to 2      4k + 1
2       3 to 6      4k + 2
3       7 to 14     4k + 3
======  ==========  ================================

A node is searched as follows.

1. At level 7 only, if external bit n is set, the lookup matches the /32 with record index
   result base + popcount(internal[14:0]) + popcount(external[n-1:0]), and the walk ends. A /32 beats any internal
   match at level 7.
2. For l = 3, 2, 1, 0 in that order, the position p = 2^l - 1 + (n >> (4 - l)) is tested. The first set bit is the
   match of this level, with record index result base + popcount(internal[p-1:0]).
3. At levels 0 to 6, if external bit n is set, the walk goes on at level k + 1 in row
   child base + popcount(external[n-1:0]). Otherwise it stops, and later levels read nothing for this lookup.

Record indexes wrap modulo 256 and child rows modulo 128. The trie's result is the match of the deepest level that
matched. Note that a deeper match wins even when its record is not valid, so such a record hides shorter prefixes.

For example, with 10.0.0.0/8 and 10.1.2.3/32 in a trie, a lookup of 10.1.2.3 takes nibbles 0, A, 0, 1, 0, 2, 0, 3.
Internal bit 0 of the level 2 node matches the /8, external bits lead down to level 7, and external bit 3 of the
level 7 node matches the /32, which is the result. A lookup of 10.1.2.4 ends at the same level 7 node with no match
there and returns the /8.

Destination level k is memory 1 + k and source level k is memory 9 + k. The destination trie indexes route records
and the source trie indexes policy records.

Route record
~~~~~~~~~~~~

=======  ================  ==============================================================
Bits     Field             Description
=======  ================  ==============================================================
63       valid             0 makes the route count as no match
62       reserved          write 0, ignored
61:56    prefix length     returned in the result when the route wins
55:48    priority          compared with the policy's priority
47:46    type              0 forward, 1 blackhole, 2 local, 3 error
45:39    next-hop group    group used when the route wins
38:0     reserved          write 0, ignored
=======  ================  ==============================================================

Policy record
~~~~~~~~~~~~~

=======  ================  ==============================================================
Bits     Field             Description
=======  ================  ==============================================================
33       valid             0 makes the policy count as no match
32:27    prefix length     source prefix length, returned when the policy wins
26:19    priority          compared with the route's priority
18:13    policy tag        0 means the policy never overrides
12:11    type              0 forward, 1 blackhole, 2 local, 3 error
10:4     next-hop group    group used when the policy wins
3:0      reserved          write 0, ignored
=======  ================  ==============================================================

Override decision
~~~~~~~~~~~~~~~~~

The route R is valid when the destination trie matched and the record's valid bit is set, and the policy P likewise
for the source trie. The winner is chosen in this order.

1. The policy wins (source 1) when P is valid, its tag is not 0, and R is not valid, or P's priority is greater than
   R's, or the priorities are equal and P's prefix length is greater than R's. In revisions B and C the policy must
   also meet one more condition: R is not a valid route of type blackhole (1).
2. Otherwise the route wins (source 0) when R is valid.
3. Otherwise the tenant default wins (source 2) with prefix length 0.

The winner gives the type, the next-hop group and the prefix length of the result. The policy tag in the result is
P's tag whenever P is valid, even when P does not win, and the tenant's default policy tag otherwise.

In revisions B and C a valid blackhole route therefore wins over every policy, whatever the priorities and prefix
lengths, because blackhole routes carry the traffic-drop mitigation that a policy must not steer around. A route
record that is not valid, or whose lookup found no destination match, never blocks the policy, whatever its type
field holds. Nothing else in the lookup differs between the revisions. A policy of type blackhole wins by rule 1 as
before, and a tenant default of type blackhole wins only when neither R nor P does. The table below gives the outcome
of revision A and of revisions B and C for the cases in which they differ and for their nearest neighbours.

=========================================================================  ==================  ==================
R and P                                                                    Revision A          Revisions B and C
=========================================================================  ==================  ==================
R valid blackhole; P valid, tag not 0, P's priority greater                policy              route (blackhole)
R valid blackhole; P valid, tag not 0, equal priority, P's length greater  policy              route (blackhole)
R valid forward; P valid, tag not 0, P's priority greater                  policy              policy
R valid blackhole; P valid, tag 0                                          route               route
R valid blackhole; P not valid                                             route               route
R's record not valid, type field blackhole; P valid, tag not 0             policy              policy
R valid local; P valid blackhole, tag not 0, P's priority greater          policy (blackhole)  policy (blackhole)
=========================================================================  ==================  ==================

The revision is read from the version field of IDCODE (TAP registers, below).

Next-hop group
~~~~~~~~~~~~~~

=======  ================  ======================================
Bits     Field             Description
=======  ================  ======================================
15:0     ECMP base         index of the group's first member
23:16    ECMP size         number of members
63:24    reserved          write 0, ignored
=======  ================  ======================================

The next hop is (base + ((flow hash x size) >> 16)) modulo 2^16. A size of 0 or 1 gives the base. It is computed for
every type, error included.

Register port
-------------

Ports
~~~~~

=====================  =========  ====================================================
Port                   Direction  Description
=====================  =========  ====================================================
``csr_req``            in         access request, held until ``csr_ack`` rises
``csr_write``          in         1 write, 0 read
``csr_addr[15:0]``     in         slice, memory and row
``csr_wdata[63:0]``    in         write data
``csr_ack``            out        access done, held until ``csr_req`` falls
``csr_err``            out        the access was refused, valid with ``csr_ack``
``csr_rdata[63:0]``    out        read data, valid with ``csr_ack``
=====================  =========  ====================================================

The port uses a four-phase handshake on ``csr_clk``. You raise ``csr_req`` with the command and hold the command
stable until ``csr_ack`` rises. The block then holds ``csr_ack``, ``csr_err`` and ``csr_rdata`` until you drop
``csr_req``, and drops ``csr_ack`` at the first rising edge of ``csr_clk`` at which ``csr_req`` is low. You may raise
the next request once ``csr_ack`` is low. Only one access is outstanding at a time. ``csr_rdata`` is 0 for a write
and for a refused access.

Address map
~~~~~~~~~~~

=======  ======  =========================================================================
Bits     Field   Values
=======  ======  =========================================================================
15:13    slice   0 to 5 one slice, 7 all six slices (writes only), 6 refused for tables
12:8     memory  memory code below
7:0      row     row in the memory
=======  ======  =========================================================================

======  ================================  ======  =====
Code    Memory                            Rows    Bits
======  ================================  ======  =====
0       tenant table                      32      46
1-8     destination trie, levels 0 to 7   128     64
9-16    source trie, levels 0 to 7        128     64
17      route records                     256     64
18      policy records                    256     34
19      next-hop groups                   128     64
20-30   unused                            none
31      top registers                     below
======  ================================  ======  =====

A write stores ``csr_wdata`` bits W-1:0 of a memory W bits wide, and ignores the bits above. A read returns the word
zero-extended to 64 bits. A write with slice code 7 stores the same word in all six slices.

Top registers
~~~~~~~~~~~~~

Top registers are in the ``csr_clk`` domain. The slice field is ignored for them.

=====  ===========  ======  ===========================================================================
Row    Name         Access  Value
=====  ===========  ======  ===========================================================================
0      ID           read    64'h5052_4C55_0001_0000
1      SCRATCH      r/w     free for software, 0 after ``csr_rst_n``
2      STATUS       read    bit 0 core out of reset, bit 1 MBIST pending or running, bit 2 MBIST done,
                            high until the TAP has seen it (a few cycles of ``tck`` while ``tck`` runs,
                            held while it is stopped), bits 63:3 zero
=====  ===========  ======  ===========================================================================

STATUS bits 0 to 2 are synchronized from the core, so they follow the core by a few ``csr_clk`` cycles.

Errors
~~~~~~

The following accesses end with ``csr_ack`` and ``csr_err`` high and touch no table:

* a memory code from 20 to 30,
* slice code 6 with a table memory,
* a read of a table memory with slice code 7,
* a row at or beyond the memory's depth (tenant table 32, level memories and next-hop groups 128),
* an unknown top register (row 3 and above of memory 31),
* a write to ID or STATUS.

Error answers and top registers come from the ``csr_clk`` half and answer at any time, in reset of the core and
during MBIST too.

Table accesses
~~~~~~~~~~~~~~

A table access is acknowledged once it has completed in every slice that it addresses. It is not started while the
core is in reset or MBIST is pending or running. It then waits with ``csr_req`` high and completes once the core is
out of reset and MBIST is done. Inside a slice an access takes the slot of one lookup and reads or writes its single
memory as that slot passes it, so a memory is never read and written in one cycle.

TAP
---

=============  =========  ============================================
Port           Direction  Description
=============  =========  ============================================
``tck``        in         test clock
``tms``        in         test mode select
``tdi``        in         test data in
``tdo``        out        test data out, changes on the falling edge
``trst_n``     in         asynchronous TAP reset
=============  =========  ============================================

.. include:: tap_registers.inc

MBIST
~~~~~

An MBIST_START with 1 sets a start level in the ``tck`` domain. The level stays set until the TAP has seen the core's
done through the synchronizer, and then falls. The core starts a run when it sees the level high while no run is
going and its done is low. It sets done when the run finishes and clears it only when it sees the level low, which
it also sees while the core is in reset. A start given while the level is still high does not start a second run.
The TAP's sight of done wins over a start in the same ``tck`` cycle, so the level falls and MBIST_STATUS reports the
run that has ended. In revisions A and B such a start can instead hold the level high until ``trst_n``, so that
MBIST_STATUS never reads done. A start given once the level has fallen runs March C- again.
With ``tck`` stopped after the start, the level stays high and the core holds done, so later core resets reopen the
ports without a new run and the tables keep their contents.

When the core sees the level, it closes both lookup ports and holds table accesses. It waits until both port ends are
closed with all their landing credits back, and the slice queues, issue registers and table slot are empty, then 32
more cycles for the slices to drain. It then starts March C- in all 120 macros at once. Lookups accepted before the
ports closed leave the slices before the first March operation, and their results are delivered whenever the
consumer takes them, during the run or after it. Done is set when all six slices have finished, and the ports reopen
then. Every table holds zeros after a run, so every tenant gives the error result until you load the tables again.

Each macro's fail flag is cleared when a run starts and set on its first wrong read. A core reset leaves the flags
as they are.

Scan
----

====================  =========  ==============================================================
Port                  Direction  Description
====================  =========  ==============================================================
``scan_en``           in         1 shifts the chains, 0 captures or runs normally
``scan_in[47:0]``     in         chain inputs
``scan_out[47:0]``    out        chain outputs
====================  =========  ==============================================================

Test mode comes from the TAP instruction SCAN_MODE. In normal operation you must hold ``scan_en`` and
``scan_in`` at 0, and ``scan_out`` has no meaning. Chain ``k`` runs from ``scan_in[k]`` through slice k / 8 and the
spine to ``scan_out[k]``. The chain structure and the shift and capture procedure are in the test specification.

Every SRAM macro is held idle while test mode is on, so shift and capture leave the tables as they were. A table
write made while SCAN_MODE is loaded is acknowledged and stores nothing, and a table read or a lookup made then
returns an undefined word.

Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset. Each reset can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect
   * - ``rst_n``
     - The core, the slices and the core half of the table controller are reset. Both lookup ports are closed and
       ``rspP_valid`` is low. Every lookup in flight is dropped without a result, and its result never appears later.
       The tables keep their contents. The register port keeps running: top registers and errors answer, and a
       table access waits until the core is out of reset. An access that the core had started when the reset came is
       performed again from the start after the reset, so a write lands once more with the same word. A read that
       the core half had already acknowledged may instead complete with the word read before the reset, and
       ``csr_ack`` can then rise while ``rst_n`` is still low. Either way ``csr_err`` is 0 and ``csr_rdata`` is the
       row's word. The fail map of a finished MBIST run is kept, and so is its done while the start level is high.
       After the reset the core waits 3 cycles and then acts on the start level. If the level is high and done
       is set, the ports reopen without a run. If the level is high and done is low, the run starts from its
       beginning, so a reset during a run restarts it and a start given during the reset runs once the reset ends.
       If the level is low, done falls and the ports open.
   * - ``csr_rst_n``
     - The ``csr_clk`` half of the table controller and SCRATCH are reset. From the first rising edge of ``csr_clk``
       in the reset, ``csr_ack`` and ``csr_err`` are low and ``csr_req`` is ignored. An acknowledge that was high when
       the reset came belongs to an access that has already completed. The core goes on with lookups. An access in
       flight is performed in every slice that it addresses or in none, and it is never acknowledged, because the
       core discards its answer. After the reset the port takes no request until the core half reports that it is
       idle. A request that you raise in the first cycle after the reset waits for that and is then performed
       normally. A ``csr_req`` that stays high through the reset counts as raised in the first cycle after it.
   * - ``trst_n``
     - The TAP state goes to Test-Logic-Reset, IR to IDCODE, and the MBIST start level, started and done are
       cleared. Test mode falls. The core's start synchronizer follows the cleared level within two cycles of
       ``clk``, so the core's done falls within 3 cycles of ``clk`` if it was set. The core, the register port and a run of MBIST go on. A run that was
       going still completes and reopens the ports, and its done is not reported. A start given before that run
       completes is served by it, and MBIST_STATUS then reports that run's done and fail map.
   * - all three
     - Leaving scan mode: you must pulse ``trst_n``, ``rst_n`` and ``csr_rst_n``, because scan leaves every
       flip-flop in pattern state. The procedure is in the test specification, section Leaving scan mode.

Revisions A and B differ from this in three cases. There a core reset clears the read word of an access that it
cuts and the done and fail map of a finished MBIST run, and a start level that is still high after the reset runs
MBIST again.

Requests that meet
------------------

The table below gives the outcome wherever two requests can meet on one address or resource, or says that their order
is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A table write and a lookup on one memory
     - The write takes a lookup slot in the slice. Lookups issued to the slice before that slot read the old word,
       and those issued after it read the new word. Which one a lookup that is in the block while the write is
       pending sees is free. Every lookup accepted after ``csr_ack`` has risen for the write sees the new word.
   * - A table read and lookups
     - The read takes one lookup slot and returns the word as written at that slot. Lookups are not changed.
   * - A table update of several words
     - Each word is written whole, but a lookup can fall between two writes of one update. Write new nodes and
       records first and the word that links them in last.
   * - A broadcast write and lookups
     - Each slice takes the write in its own slot, possibly in different cycles, so until ``csr_ack`` rises one
       slice may already return results from the new word while another still returns the old. The access is
       acknowledged after all six slices have written it.
   * - Two ports on one slice
     - A slice queue takes at most one request from each port a cycle. When one entry is free and both ports want
       it, the port that was refused last time gets it, so neither port is locked out.
   * - Lookups of both ports waiting for issue
     - The arbiter issues at most one operation a slice and two lookups a port each cycle, oldest first by
       acceptance order. A pending table access takes its slice's slot ahead of lookups.
   * - Results of one port from different slices
     - Any order. Match them by tag.
   * - Results of one port from one slice
     - Acceptance order. Unserved tenants count as slice 0.
   * - Results of the two ports
     - Independent. A consumer holding ``rspP_ready`` low stops only its own port.
   * - MBIST and a table access
     - The access is held with no acknowledge while MBIST is pending or running, and completes after done. A write
       then lands in the zeroed tables and a read returns the word as it stands after the run.
   * - MBIST and lookups
     - Both ports close when the start is seen. Lookups already accepted leave the slices before the first March
       operation and are delivered as the consumer takes them. The ports reopen when done is set.
   * - A core reset during MBIST
     - The run is abandoned, and it restarts from the beginning after the reset, because the start level is still
       high. The ports stay closed until the restarted run is done.
   * - MBIST start during a core reset
     - The start level waits, and the run starts once the reset ends.
   * - A register access during a core reset
     - Top registers and errors answer. A table access waits until the core is out of reset.

Reference model and vectors
---------------------------

``model/rlu_model.py`` implements the lookup and the table accesses of this page in plain Python 3, and
``python3 model/test_model.py`` checks it against directed cases. ``tests/cases/gen_lookup_vectors.py --seed N``
draws tables and lookups, runs them through the model and writes four files for ``$readmemh``. Each begins with a
comment line that names the script and the seed.

=======================  ===================  ==================================================================
File                     Digits a line        Content
=======================  ===================  ==================================================================
``lookup_writes.hex``    20                   one register write, ``{csr_addr[15:0], csr_wdata[63:0]}``
``lookup_requests.hex``  25                   one request, ``{3'b000, port, request[95:0]}``
``lookup_expected.hex``  10                   the 40-bit result of the request on the same line
``lookup_counts.hex``    8                    number of writes, then number of requests
=======================  ===================  ==================================================================

You apply every write before the first request. The requests read only table rows that the writes set, and results
come back in any order across slices, so you compare them by port and tag.
