Trial synthesis and queue depth
===============================

The first synthesis of the full RTL with 8 banks and 16-entry merge queues (commit ``527ec11``)
gave 87,789 cells, 84,360 of them without buffers and ties, with 10,569 registers and
1,245,186 um2 of standard cells. The specification plans about 31,000 cells. The size check of
the sign-off command allows 1.5 times its configured 62,000, so the netlist passes that check,
but the planned figure is missed by a factor of 2.8.

Cause
-----

Most of the area is in the eight merge queues. Each entry compares its tower address with four
incoming updates and adds a merged total into its 24-bit sum in every cycle, so each queue holds
sixteen 24-bit adders, 64 address comparators and the four-way selection of new entries. A
standalone synthesis of one queue gave about 7,600 cells at the slow corner with 765 registers,
so the queues alone are about 61,000 cells. A further bank only adds a queue and a bank pipeline,
so 8 banks is the count nearest the plan, and it is kept.

The depth cannot simply be cut. An admitted cell holds a credit in every bank until the crossbar
refunds it about four cycles later, so four lanes that admit every cycle need 16 credits in
flight. We rebuilt the testbench's workload run (``+test=workload``, the RTL of commit
``527ec11`` and the bench of commit ``83c4e23``) with the depth changed in a copy of the top and
the ID check widened to match:

=========== ======================== ========
depth       mean event interval      verdict
=========== ======================== ========
8           111.81 cycles            over 80
12          83.74 cycles             over 80
16          70.26 cycles             met
=========== ======================== ========

The depth stays at 16.

Left open
---------

* The cell count is listed as an open item (``cell_count`` in signoff/pending). A queue that adds
  into fewer entries per cycle, or refunds credits at the table word instead of the crossbar,
  would cut it, and neither was tried.
* The depth runs used a copy of the top and of the testbench in the build folder, and are not
  part of the bench.
