Release 1.1 at 769 ps
=====================

The 1.3 GHz grade is a new implementation of the same RTL at a 769 ps core period (design plan, section Speed
grade 1.3 GHz). Before any layout of it, release 1.1's final layouts were timed at that period to measure the gap.
The inputs are the release build of commit 7fc4de5: the slice of run S25 and the top as shipped, which is the monitor
access ECO of run E2 and times as the released top does. Each level was read as its sign-off run wrote it
(``layout/final.v`` and ``parasitics/CORNER.spef``), the top with the slice's release timing models
(``rlu_slice_SS.lib`` and ``rlu_slice_FF.lib``). No layout was run and no sign-off run was made.

``make grade-gap``, with ``GAP_RELEASE_BUILD`` on the release build and under ``taskset -c 11-14``, ran 20 OpenSTA
3.1.0 sessions, four at a time with two threads each: both levels in every mode at SS and FF with
``constraints/rlu_slice_1300.sdc`` and ``constraints/rlu_top_1300.sdc``, and both levels in ``func`` at SS and FF
with the 1.2 GHz constraints. Each session
reads one corner, the kit's libraries with the shift copies of the sequential ones, and the level's parasitics, then
the constraints in one mode with ``clock_tree_built`` set and the clocks propagated, as sign-off does. It sorts the
worst path to each endpoint into a class and reports the worst path of each class and each port's worst path.

Check against the release
-------------------------

With the 1.2 GHz constraints, the sessions give sign-off's own figures of the release at both levels::

    grade_gap: rlu_slice SS setup    +92.63 against    +92.6 (same)
    grade_gap: rlu_slice FF hold     +14.68 against    +14.7 (same)
    grade_gap: rlu_top   SS setup    +15.77 against    +15.8 (same)
    grade_gap: rlu_top   FF hold      +6.13 against     +6.1 (same)

The setup slack at FF and the hold slack at SS agree as well, and the target fails when any of the eight figures
differs from the release run's ``report.json`` by more than 0.05 ps.

The first session of the slice did not agree. Its setup slack was +92.63 ps, but hold at SS read +29.53 ps against
sign-off's +29.91 ps, on the same path from ``op_data[74]`` into ``u_table_port.memory[2]``. The port budgets count
from the register nearest the mean clock arrival, and the constraints' helper leaves macros out of that mean only
where it finds the layout database, which sign-off reads and OpenSTA does not. With the 20 SRAM clock pins counted
in, the reference register moved from ``u_destination_trie.gen_level[1].gen_inner.rest[1]`` (clock at 200.4 ps) to
``u_nexthop_stage.size[2]`` (200.1 ps). ``scripts/grade_gap.tcl`` now names the layout's blocks to the helper (the
four SRAM masters and, at the top, the slice), and every figure above reproduces. Flat timing still counts the SRAM
clock pins into the mean, as its record says.

Slack at 769 ps
---------------

Slack in ps, with the number of failing endpoints. ``shift`` and ``capture`` run every clock at 10 ns, so their
figures are the release's.

=====  =======  ======  ==========  ========  =======  =========  ======  =======
Level  Mode     Corner  Setup WNS   TNS       Failing  Hold WNS   TNS     Failing
=====  =======  ======  ==========  ========  =======  =========  ======  =======
slice  func     SS      +28.6       0         0        +29.9      0       0
slice  func     FF      +212.8      0         0        +14.7      0       0
slice  mbist    SS      +28.6       0         0        +29.9      0       0
slice  mbist    FF      +212.8      0         0        +14.7      0       0
slice  shift    SS      +1,366.7    0         0        +29.9      0       0
slice  shift    FF      +1,422.5    0         0        +14.7      0       0
slice  capture  SS      +1,366.7    0         0        +29.9      0       0
slice  capture  FF      +1,422.5    0         0        +14.7      0       0
top    func     SS      -48.2       -1,318.0  94       +29.2      0       0
top    func     FF      +128.9      0         0        +6.1       0       0
top    mbist    SS      -48.2       -1,318.0  94       +29.2      0       0
top    mbist    FF      +128.9      0         0        +6.1       0       0
top    shift    SS      +2,797.4    0         0        +29.2      0       0
top    shift    FF      +2,896.9    0         0        +6.1       0       0
top    capture  SS      +2,797.4    0         0        +29.2      0       0
top    capture  FF      +2,896.9    0         0        +6.1       0       0
=====  =======  ======  ==========  ========  =======  =========  ======  =======

The plan's first estimate holds: the slice's +92.6 ps becomes +28.6 ps, and the top's +15.8 ps becomes -48.2 ps on
``req1_valid`` into ``u_port_end_1.result_count[5]``. Hold does not depend on the period and is unchanged. Every
miss is a setup path at SS in the at-speed modes, and ``func`` and ``mbist`` fail on the same 94 endpoints.

Classes
-------

Each endpoint's worst path goes to the first class whose patterns match its startpoint or endpoint pin, in the
order of the table. The slice's own ports are matched by direction, because every path through one is a spine hop.

===========================  ==============================================  ===============================================
Class                        Slice                                           Top
===========================  ==============================================  ===============================================
resets                       from ``rst_n``, ``reset_n$*``; recovery and     from ``rst_n``, ``csr_rst_n``, ``trst_n``,
                             removal checks                                  ``u_core_reset*``, ``u_register_reset*``,
                                                                             ``slice_rst_n*``, ``spine_rst_n*``,
                                                                             ``*local_rst_n*``; to ``u_slice_*/rst_n``;
                                                                             recovery and removal checks
MBIST collars                ``*u_mbist*``, ``*u_collar*``, ``bist_*``       ``u_mbist_seq*``, ``u_slice_*/bist_*``,
                                                                             ``u_tap.fail_map_held*``, ``u_tap.mbist_start*``,
                                                                             ``u_tap.done_*``, ``u_tap.u_done_sync*``
spine hop into the slice     from an input port                              to ``u_slice_*/*``
spine hop out of the slice   to an output port                               from ``u_slice_*/*``
port ends                    (none)                                          ``req*``, ``rsp*``, ``u_port_end_*``
register port and read-back  ``u_table_port*``,                              ``csr_*``, ``u_table_ctrl_*``
                             ``u_destination_readback*``,
                             ``u_source_readback*``
trie level loop              ``u_destination_trie*``, ``u_source_trie*``,    (none)
                             ``gen_node*``, ``destination_stage*``,
                             ``source_stage*``
records and next hop         ``u_record_stage*``, ``u_nexthop_stage*``,      (none)
                             ``u_route_memory*``, ``u_policy_memory*``,
                             ``u_group_memory*``, ``gen_result*``
other                        the rest                                        the rest
===========================  ==============================================  ===============================================

Worst slack in ps and failing endpoints of all in ``func``, setup at SS and hold at FF. The slice's classes have
the same worst slack in ``mbist``, and the top's have the same worst slack and misses.

===========================  ===============  ===============  ================  ===============
Class                        Slice setup      Slice hold       Top setup         Top hold
===========================  ===============  ===============  ================  ===============
trie level loop              +40.9, 0/2551    +14.7, 0/2646    --                --
records and next hop         +37.9, 0/310     +16.6, 0/308     --                --
spine hop into the slice     +97.5, 0/187     +14.7, 0/187     +84.7, 0/648      +65.5, 0/648
spine hop out of the slice   +174.3, 0/116    +48.7, 0/116     +12.3, 0/280      +77.2, 0/206
port ends                    --               --               -48.2, 51/7074    +10.2, 0/7068
register port and read-back  +28.6, 0/1886    +17.1, 0/1816    +145.8, 0/622     +6.1, 0/697
MBIST collars                +123.0, 0/160    +17.3, 0/179     +15.3, 0/328      +17.7, 0/413
resets                       +216.9, 0/71     +24.1, 0/8       +175.2, 0/73      +19.2, 0/69
other                        +139.1, 0/1642   +15.0, 0/1663    -25.0, 43/7977    +10.9, 0/7876
===========================  ===============  ===============  ================  ===============

The slice closes at 769 ps with no change. Its worst path is not the trie level loop but the table write data,
``u_table_port.data[59]`` into ``wd_in[59]`` of the next-hop group memory (+28.6 ps). The trie loop keeps +40.9 ps,
from ``u_source_trie.gen_level[5]`` ``child_count[0]`` into the address of the level-6 source node memory.

Port ends
~~~~~~~~~

51 endpoints fail, with a TNS of -858.6 ps: ``result_count`` of both port ends from ``reqP_valid`` (-48.2 and
-48.1 ps), 32 bits of ``u_port_end_1.rsp_data`` from ``rsp1_ready`` (-34.3 ps), and ``next_seq``,
``landing_count``, ``rsp_valid``, ``req_ready``, ``read_pointer`` and ``stored_any`` by -1.6 to -19.9 ps. The worst
path::

    Startpoint: req1_valid (input port clocked by clk)
    Endpoint: u_port_end_1.result_count[5]$_DFF_P_
                     18.40    2.01  445.76 ^ u_port_end_0.g_entry[2].word[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            375.00  820.76 v input external delay
         1    0.86   11.93    2.99  823.75 v req1_valid (in)
         1   10.19   44.56   54.01  877.75 v input335/Y (BUFx4_ASAP7_75t_R)
                     49.15    7.92  885.67 v remap7563/B (AND2x4_ASAP7_75t_SL)
         3    1.71   29.44   26.41  945.00 v _33281_/Y (XOR2x1_ASAP7_75t_SL)
         2    1.16   18.82   31.84 1075.68 v _33298_/Y (AO221x1_ASAP7_75t_SL)
                     15.84    0.04 1138.45 ^ u_port_end_1.result_count[5]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                     20.81    1.34 1146.65 ^ u_port_end_1.result_count[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                            -25.00 1121.65   clock uncertainty
                            -31.43 1090.22   library setup time
                                    -48.23   slack (VIOLATED)

The budget counts from the reference register's late clock, 445.8 ps, and the capture register's early clock
arrives at 377.7 ps after the edge, so 68.1 ps of the period go to the clock. The data path inside the top is 317.7
ps: 10 cells for 305.5 ps, the input buffer (54.0 ps, the largest cell), an AND, an XOR, six ``AO221`` and an
inverter, and 9.2 ps of wire, of which 7.9 ps is the input buffer's net.

Slice queues and landing buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's estimate did not name these. 43 endpoints of the spine fail, with a TNS of -459.4 ps, all on the head
tags and counts between the slice queues and the landing buffers: ``g_spine[*].u_landing_buffer.count`` (-25.0 ps),
``g_queue[*].u_slice_queue.head_tag`` from the landing buffers' head tags (12 endpoints, -23.6 ps) and from the
queues' own counts and tags (9, -22.8 ps), ``g_spine[*].u_landing_buffer.head_tag`` (15, -17.3 ps), and a queue
count, two entry gate enables and two read pointers (-5.5 to -13.1 ps). The worst path::

    Startpoint: g_queue[3].u_slice_queue.head_tag[1]$_DFFE_PP_
    Endpoint: g_spine[1].u_landing_buffer.count[2]$_DFF_P_
                     25.58    1.77  426.30 ^ g_queue[3].u_slice_queue.head_tag[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         6    4.61   60.43   86.61  512.91 v g_queue[3].u_slice_queue.head_tag[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         3   11.23   56.20   53.10  993.46 v _26190_/Y (OR3x2_ASAP7_75t_SL)
         1    0.55   14.32   32.15 1157.71 ^ _33756_/Y (AND2x2_ASAP7_75t_R)
                                   1157.75   data arrival time
                     22.43    1.34 1142.19 ^ g_spine[1].u_landing_buffer.count[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            -25.00 1117.19   clock uncertainty
                             48.94 1166.13   clock reconvergence pessimism
                            -33.42 1132.70   library setup time
                                    -25.04   slack (VIOLATED)

The data path is 731.5 ps through 21 cells (724.8 ps, the largest the queue register's own 86.6 ps clock to output)
and 6.7 ps of wire in 21 nets, the largest 2.3 ps. After 48.9 ps of reconvergence credit the capture clock is 4.2
ps earlier than the launch clock. The path is the depth of its logic, not its placement.

Near misses
~~~~~~~~~~~

At the top, two more classes keep less than 16 ps. The slice read-back into the table controller,
``u_slice_2/tab_rdata[27]`` into ``u_table_ctrl_core.table_rdata[27]``, keeps +12.3 ps through the slice's model
and +14.9 ps flat. The MBIST start level from ``u_tap.mbist_start`` into its synchronizer keeps +15.3 ps under the
one-core-period bound of crossings from ``tck``, which shrinks with the period. The same bound covers the scan
lockup latch ``scan_lockup_41_tck`` into ``u_port_end_1.g_entry[14].word[24]`` (scan input), which is one of the 51
port-end misses at -0.02 ps.

Slice ports against the 35% budget
----------------------------------

Worst slack of each port's paths in ``func`` at 769 ps, with every budget at 35% of the period (269.1 ps) but
``scan_out`` at 10% (76.9 ps). The last column is the budget that would leave 0 ps at setup, that is the budget plus
the slack, in ps and as a share of the period. ``scan_en`` and ``test_mode`` are held by case analysis.

=================  =========  ====  ========  =======  =============
Port               Direction  Bits  Setup SS  Hold FF  Budget at 0
=================  =========  ====  ========  =======  =============
``op_kind``        in         2     +97.5     +30.9    366.7 (47.7%)
``op_valid``       in         1     +160.7    +21.2    429.8 (55.9%)
``op_data``        in         96    +195.7    +14.7    464.9 (60.5%)
``op_lane``        in         1     +275.8    +21.5    545.0 (70.9%)
``op_port``        in         1     +278.0    +20.4    547.1 (71.1%)
``scan_in``        in         8     +277.2    +16.2    546.4 (71.1%)
``rst_n``          in         1     +283.9    +24.1    553.0 (71.9%)
``bist_start``     in         1     +287.6    +18.2    556.8 (72.4%)
``bist_fail_map``  out        20    +163.1    +63.5    432.2 (56.2%)
``res_data``       out        40    +195.5    +48.7    464.7 (60.4%)
``tab_rdata``      out        64    +273.7    +50.0    542.9 (70.6%)
``bist_done``      out        1     +282.6    +70.0    551.7 (71.7%)
``tab_rvalid``     out        1     +284.9    +68.6    554.0 (72.0%)
``res_lane``       out        1     +303.8    +56.6    573.0 (74.5%)
``res_valid``      out        1     +307.5    +65.4    576.6 (75.0%)
``res_port``       out        1     +314.8    +52.6    584.0 (75.9%)
``scan_out``       out        8     +174.3    +414.0   251.2 (32.7%)
=================  =========  ====  ========  =======  =============

The slice's side of the spine hop leaves the outside up to 47.7% of the period on inputs, set by ``op_kind`` into the
table port's hold gate enable, and 56.2% on outputs, set by ``bist_fail_map``. The minimum delays are 0 ps and do
not depend on the budget, so the hold column holds at any share.

Flat timing
-----------

``make check-flat-timing TOP_SDC=constraints/rlu_top_1300.sdc FLAT_WORK=<work>/flat`` with ``FLAT_TOP_SIGNOFF`` and
``FLAT_SLICE_SIGNOFF`` on the release build's ``signoff/rlu_top_monitor`` and ``signoff/rlu_slice``,
``FLAT_JOBS=4`` and ``FLAT_THREADS=1``, failed as expected, passing 6 of 8 sessions. Slack in ps:

===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====
Modes                Corner  Setup    Slices  Top     Across  Ports   Hold   Slices  Top    Across  Ports
===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====
func, mbist          SS      -40.2    +32.9   -25.0   +14.9   -40.2   +29.2  +38.2   +29.2  +143.6  +32.6
func, mbist          FF      +139.6   +212.7  +327.0  +190.9  +139.6  +6.1   +14.7   +10.2  +70.8   +6.1
shift, capture       SS      +2797.4  +4776   +4369   +4450   +2797   +29.2  +38.2   +29.2  +143.6  +32.6
shift, capture       FF      +2896.9  +4875   +4681   +4662   +2897   +6.1   +14.7   +10.2  +70.8   +6.1
===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====

The setup TNS at SS is -949.8 ps in ``func`` and ``mbist``. Against release 1.1's own flat run (+23.8, +96.9, +39.0,
+78.9 and +23.8 ps at SS), every setup figure at SS moved by exactly -64.0 ps, the change of period, so the period is
the only change. The flat ports read -40.2 ps where the top alone reads -48.2 ps, because the flat mean clock arrival
takes in the slices' registers. The session lines still quote the slice and top alone from the release runs at
833 ps.

Bad inputs
----------

Each of these failed its sessions, and the target with them, before any figure was written::

    grade_gap: rlu_top_1300_func_SS: cannot run: no netlist (/nonexistent/signoff/rlu_top_monitor/layout/final.v): FAIL
    grade_gap: rlu_top_1300_func_SS: cannot run: 6 of 29566 instances without a library view (u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4): FAIL
    grade_gap: rlu_slice_1300_shift_FF: cannot run: 5611 unconstrained endpoints: FAIL

The first is ``GAP_RELEASE_BUILD`` on a missing folder, where the release figures could not be read either. The
second is a top session without the slice's timing model, and the third a slice session in ``shift`` with the kit's
sequential libraries in place of the shift copies, which leaves the registers behind the clock gates unclocked.

Not timed
---------

- The typical corner, slew, capacitance, fanout, pulse width and clock skew were not timed at 769 ps.
- The top's own sessions time each slice through its release timing model. Paths into and out of the slice there
  rest on that model, and flat timing covers them through the slice's netlist.
- The SRAM views are typical only and take a 10% derate. Every path that starts or ends at a memory macro, among
  them the slice's worst (+28.6 ps) and the trie loop's worst (+40.9 ps), is an estimate.
- No fix was tried. The figures are those of release 1.1's layouts, which were built and repaired for 833 ps.
