Slice placement: floorplan from the data flow, and a trie fence tried
=====================================================================

Runs S1 and S2 of the runs table. The slice was synthesized at 9,406 cells (2,539 registers, 0.9% SLVT), sized for
53% utilization from the netlist's cell area plus scan, and placed with scan flops swapped in, 25 clock gates and
the 8 chains stitched by location after global placement. Timing is at SS with an ideal clock and wires estimated
from the placement.

Run S1
------

The outline came to 154.224 x 115.560 um (4:3). Placed utilization was 54.0% with 2,698 taps and repair buffers.
Every functional path passed. The 8 failing endpoints were the paths from each chain's lockup latch to ``scan_out``
in ``func``::

    source level-7 macro read -> leaf offset register      +52.5 ps
    level-7 address register -> leaf offset                +53.4 ps
    next-hop product -> res_data                           +58.8 ps
    lockup latch -> scan_out[k] (func)                     -15 to -21 ps

The latch launches on the falling edge, and the output budget was 35% of the period. The chain only matters in
``shift``, where the period is 10 ns, and at the top the first segment flop stands beside the slice's pin. The
slice's ``scan_out`` budget in ``func`` and ``mbist`` was set to 10% of the period (commit cbd5253), and the early
check then passed in all four modes.

Run S2: trie fence
------------------

Levels 4 to 7 of both tries drifted from their channel towards the centre records, because the table read-back taps
every macro's output and the result chain ends at the records. A trial held each trie's registers and collars in an
exclusive region of its half.

==================================  ==========  ==========
Figure                              S1          S2 (fence)
==================================  ==========  ==========
Worst setup, trie paths (ps)        +52.5       -11.5
Overflow (tracks)                   about 280   6,450
Die area over 100% use              0.9%        10%
==================================  ==========  ==========

The fence was dropped. The drift costs nothing in timing, while the fence crowded the channel between the two
columns.

Not checked at this stage: hold, the clock tree and IR.
