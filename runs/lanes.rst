Choice of LANES at the first synthesis
======================================

We synthesized the partition RTL of commit a0ed8f5 at every accepted value
of ``LANES`` with the project's synthesis script, the slow corner and the
partition's functional constraints. The value 7 is the flow's own
``part-synth-1`` run. The other four ran from a scratch copy of the package
with only ``LANES`` changed. Counts include the five macros and about 350
buffers and tie cells.

===== ====== ========= ================ ===============================
LANES cells  registers area (um2)       area less the macros (um2)
===== ====== ========= ================ ===============================
3     28,705 2,564     1,127,225        376,713
4     31,039 2,629     1,152,148        401,636
5     33,166 2,694     1,174,574        424,062
6     35,347 2,759     1,197,527        447,015
7     37,100 2,807     1,216,977        466,465
===== ====== ========= ================ ===============================

A lane costs about 2,100 cells and 20,000 um2. The logic that does not depend
on ``LANES`` (coefficient store and slot arbiter, LMS engine and its queue,
capture, clear and registers) is about 22,000 cells by itself, so every
accepted value lies above the planned 24,000 cells, and the nearest one is 3.

We keep ``LANES = 7``. The plan's estimate of 24,000 cells assumed 3,300
scan flops and 20,700 other cells of about 9 um2. This library maps the same
function into more and smaller cells. The logic area at 7 lanes (0.47 mm2
before scan and repair) is on the plan's area estimate of 0.48 mm2 with
growth. Taking 3 lanes would vector only position 0 of each group, a quarter
of the tones, and the top's merge would need eight entries per partition
instead of four (3,072 more flops across the top), while the partition would
still be 20% over the cell estimate. The cell count against the 24,000 estimate
is therefore an open item of the specification, not a reason to cut lanes.
