.. ==========================================================================
.. r17_stopped_run.rst
.. Clean run of fa74065, stopped for run r18
.. ==========================================================================

=====================================
Run r17: Clean Run of r16's Scripts
=====================================

``make signoff`` ran from a clean clone of commit ``fa74065`` with an empty
build folder, at the pinned count of 8 threads, with ``RUN_NAME=r17``. Its
scripts are those with which run r16 was continued, so it was to give r16's
figures from one clean checkout.

While it placed, run r16's sign-off reports were read again (timing and
electrical checks run alone on r16's final database), and they showed two
causes of r16's misses that lie in the flow: the ECO repaired timing with
both corners in one session and with the flow's extraction rules, and the
tree stage moved the frame buffers' capture flops away from their dout0
pins. Both are described in ``r18_release_run.rst``. Their fixes change the
tree stage and the ECO, so this run could only repeat r16's misses.

It was first given the lowest priority beside run r18 and then stopped in
detailed routing, at 20:27, so that r18 had the machine. It reached:

========= ============== ==========================
Stage     Finished       Notes
========= ============== ==========================
floorplan 18:49
place     19:33          44 min, beside other work
cts       19:44          3,213,611 um2
grt       20:00          3,236,342 um2
route     stopped
========= ============== ==========================

Nothing beyond global routing was checked. The synthesized netlists of
r16, r17 and r18 are identical and their placed areas equal (3,162,880
um2), but the tree database's area of this run differs from r16's
(3,213,625 um2), whose tree stage had the same inputs, by 14 um2. The tree
stage is therefore not exactly repeatable between runs at the same thread
count, and a rebuild can differ from a recorded run by a few cells.
