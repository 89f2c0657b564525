Top arbiter mutant
==================

The top's sign-off mutants check left one survivor at queue depth 3, mutant 12 of the default draw::

    note: survivor 12 (all): rtl/rlu_issue_arbiter.sv:84: 'stored_ahead[slice][other] = (other != slice)' stuck at 0
    in 'stored_ahead[slice][other] = (other != slice)', in the logic of u_issue_arbiter.stored_ahead

In the mutated netlist the stuck term is the one for slice 0 and other 5 alone (``stored_ahead[0][5]``), not the
whole loop. With it, slice 0's stored head counts one older stored head of its port fewer than it has.

Cause
-----

``head_issue`` tells a slice queue that its stored head issues in this cycle, so that a full queue can admit in the
same cycle. It differs from the arbiter's own issue only when a stored head has two older eligible stored heads of
its port, since each port issues its two oldest. That reaches the ports only when the head's queue then holds three
words and a landing head wants it, or two words and both landing heads want it. The queue takes one word too many,
its count wraps, and lookups are lost or returned twice.

Each port brings at most one word a cycle and its two oldest stored heads always issue. In a cycle model of the
spine (landing buffers, queues, arbiter and landing credits, written for this search and not kept), 600 random runs
of 300 cycles with no table access never had more than two stored heads of one port, or words of one port in more
than two queues. A table access takes its slices' slots for one cycle while their queues still admit, and a
broadcast write takes all six, which is what lets a third stored head build up. The ``twoslices`` run has broadcast
writes, but the cycle at which a slot must come is narrow, and its traffic never met it. In the same model, random
traffic met it only with slots far more often than the register port can give them, and 4,500 periodic patterns
with one slot at each of 40 phases never met it. A near miss with a single slot met it once one request was sent to
another slice, and that trace reduced to the burst below.

Fix
---

A new bench run, ``+test=tableslot``, sends the same burst from both ports, one request a cycle, over three
slices A, B and C:

=========  ===  ===  ===  ===  ====  ===  ===  ===  ===  ===
Cycle      0    1    2    3    4     5    6    7    8    9
Slice      A    A    A    A    none  B    B    C    A    A
=========  ===  ===  ===  ===  ====  ===  ===  ===  ===  ===

When a broadcast slot comes 10 or 11 cycles after the first request, port 1 is left with stored heads in B and C and
a younger one at the head of A's queue, which holds two words while both landing heads want it. The run starts the
burst a set number of cycles (6 to 15) after a falling ``csr_clk`` edge, and the write's request rises at the next
falling edge, so two of the ten passes meet the slot. It does this for 18 triples, so that A is every slice and is
behind each other slice at least once. Every result is checked by the bench's scoreboard (value, tag, order within
its slice and one result per lookup), and the run then requires as many results as lookups on each port.

The bench's list in ``designs/rlu_top.json`` already holds the twelve runs allowed, and sign-off does not count an
extra bench at a release, so the ``tables`` run goes on to the same sequence once its own checks are done. The
sequence can still be run alone as ``+test=tableslot``.

Results
-------

===============================================  ===========  ===========================================
Run                                              Before       After
===============================================  ===========  ===========================================
Top mutants, all modules                         29 of 30     30 of 30
Top mutants, control logic                       20 of 20     20 of 20
``tableslot`` on the RTL                         no such run  BENCH PASS, 3,240 lookups, 1.6 s
``tableslot``, ``stored_ahead[0][5]`` held at 0  no such run  BENCH FAIL, first error in triple (0, 5, 1)
``tableslot``, each of the 30 pairs held at 0    no such run  BENCH FAIL for every pair
``tableslot``, all pairs held at 0               no such run  BENCH FAIL, first error in triple (0, 1, 2)
===============================================  ===========  ===========================================

The single pairs were held at 0 one at a time in a scratch arbiter that takes the pair from a plusarg. With
``stored_ahead[0][5]`` held at 0 the run fails with lost and reordered results::

    ERROR at 5512.688 ns, cycle 6618: port 0 never returned a result for tag df tenant 07 dst 0a01020a src 08080801 hash 5696
    BENCH FAIL: tableslot stopped after 20 errors

A monitor bound into the slice queues of a scratch build (not kept) showed that the RTL reaches the state twice in
every triple: a stored head of port 1 that does not issue because two older stored heads of port 1 do, in a queue of
two that both landing heads want. Seeds 2 and 3 give the same verdicts. The design, bench and coverage checks pass
with the new run, coverage at 99.7% of lines and branches. The twelve runs and ``tableslot`` take about 23 s of
simulation together.

Commands
--------

The mutant was applied to a scratch copy of the RTL under ``build/``, never to ``rtl/``. From the project's root,
sign-off builds the testbench on the RTL and runs the mutants, and the scratch build reuses its command line::

    signoff run signoff/rlu_top.toml --only bench,mutants -j 4
    build/signoff/rlu_top/bench/obj/bench +verilator+seed+1 +test=tableslot +period_ns=0.833
    mkdir -p build/mutant_rtl && cp rtl/*.sv build/mutant_rtl/
    sed -i "84s/= (other != slice)/= !(slice == 0 \&\& other == 5) \&\& (other != slice)/" \
        build/mutant_rtl/rlu_issue_arbiter.sv
    sed -e "s#$PWD/rtl/#$PWD/build/mutant_rtl/#g; s#-I$PWD/rtl #-I$PWD/build/mutant_rtl #" \
        -e "s#--Mdir [^ ]*#--Mdir $PWD/build/mutant_bench#" build/signoff/rlu_top/bench/build.log.cmd | sh
    make -s -C build/mutant_bench -f Vbench.mk -j 4 OPT_FAST=-O1
    build/mutant_bench/bench +verilator+seed+1 +test=tableslot +period_ns=0.833

The sign-off run ends with these lines, and ``mutants/mutants.csv`` names the run that caught mutant 12::

    PASS  bench        17 of 17 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 538 s
    12,all,caught,rlu_tb.test=tableslot,"rtl/rlu_issue_arbiter.sv:84: ...

Formal attempts
---------------

Two formal runs came before the cycle model, both on the top with quiet stand-ins for the slices and no table
access. They were stopped and prove nothing. A bounded cover search reached 21 core cycles in about 15 minutes
without finding the state, and PDR was still undecided after about 20 minutes. Nothing of them is kept.

With the sequence in the ``tables`` run, ``signoff run signoff/rlu_top.toml --only
design,bench,coverage,gatesim,mutants -j 4`` on the build of T30 passed all five checks. The gate-level runs pass
``tables`` on the synthesized and the final netlist from three random starts and from all ones, and the mutants read::

    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Not checked
-----------

- The sweep depends on the bench's fixed clock phases. Another ratio of ``csr_clk`` to ``clk`` may need a wider
  sweep.
- No formal result was obtained, so nothing here shows that table accesses to single slices, or other traffic,
  cannot reach other faults of the early issue term.
