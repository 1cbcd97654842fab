Global route after the electrical and clock fixes (failed)
=========================================================

``make signoff`` from a clean checkout of commit 9efb150, 8 threads. The commit removed the tie-driven buffers at the
floorplan (63 buffers), added repeaters on 413 signal nets longer than 450 um after placement repair (640 cells),
repeated clock wires longer than 400 um after the leaf split (114 clock buffers) and moved late port groups up the
tree on copies of the buffer above them. The port balance ended with groups from -0.416 to +0.239 ns at the slow
corner, and hold repair took 3,483 buffers against 1,090 in ``route-4``. Global routing stopped after its 30 extra
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            602957        166604           27.63%             1 /  0 / 18
    met2            618292        177609           28.73%             0 /  1 /  2
    met3            584514        129971           22.24%             2 /  0 / 78
    met4            387877         70714           18.23%             0 /  1 / 30
    Total          2271904        552378           24.31%             3 /  2 / 128
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Cause
-----

The overflow lies in the lane band beside the corridor (x 1,138 to 1,228 um, y 593 to 800 um), on nets of lane 0's and
lane 2's multipliers. The placed design of this run had 3,717 synthesized cells in the box from (1,100, 550) to
(1,300, 850) um, where ``route-4`` had 2,953 with about the same cell area, so the multipliers of lane 0 were packed
tighter there. Runs of the clock tree and global route on this placement, 4 threads each, separated the clock
changes from the placement:

==============================================  ============  ===========  ==========
Clock stage on the placement of this run         Clock wires   Hold bufs    Overflow
==============================================  ============  ===========  ==========
as committed, wires over 400 um                  114           3,483        128
wires over 800 um, copies at their groups        25            2,270        152
no wire repeaters                                none          2,326        291
wires over 800 um, copies beside their buffer    25            1,663        449
==============================================  ============  ===========  ==========

Every variant overflowed, with or without the wire repeaters, so the placement is the cause. With met3 and met4 at a
layer adjustment of 0.10 in place of 0.15, the last variant had not cleared its overflow after 16 extra iterations
and was stopped. The only change ahead of global placement was the removal of the tie-driven buffers, which changed
the netlist that the placer reads.

Fix
---

- The tie-driven buffers are removed after the placement repair (flow/resize.tcl), followed by the tie repair, which
  places a tie cell beside each load. Global placement then reads the same netlist as in ``route-4``.
- Clock wires are repeated only beyond 800 um, 700 um along the way. At 400 um the repeaters spread the arrivals,
  the port balance did not settle, and hold repair took twice the buffers.
- A copy for a late port group stands beside the buffer it copies. Copies placed at their groups loaded the net above
  them with long wires, 0.84 ns of slew at the slow corner on placement parasitics.

The fixed flow was run from ``route-4``'s global placement through global routing, 8 threads: 62 tie-driven buffers
removed and 146 tie cells placed, repeaters on 358 long nets (648 cells), 18 clock wire buffers, port groups from
-0.122 to +0.151 ns at the slow corner on placement parasitics, 1,115 hold buffers, and global routing without
overflow after 13 extra iterations (demand 507,035). Commit bdeec20; the next clean run is ``route-5``.
