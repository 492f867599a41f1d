Repeatable layout
=================

Two builds of one commit, with the same pinned thread counts, had given layouts that differed in the orientation of up to five ``s_axil_aclk`` delay buffers and in a few wires at them (Fifth whole sign-off run, bank read paths). We looked for the first stage whose database differs, then for the command in it.

Cause
-----

In the two builds that differed, every stage up to the scan stitching had written the same database, and the clock tree stage was the first to differ. Its DEF differed only in orientations. The stage ends with ``optimize_mirroring``, which flips cells to shorten their nets. The ``s_axil_aclk`` delay chain is a stack of equal buffers in one column, and flipping one of them changes no net's length, so the command breaks a tie between equal gains. It takes the nets in the order of their addresses in memory, and the delay buffers and their nets are created in the same session. Any change in the heap's layout then changes which of the tied cells is flipped.

This was shown on one input, the scan stitching database of the record run (commit 34bf723), by running the clock tree stage of commit 661c303 twice, once with glibc's ``mmap`` threshold lowered so that the heap is laid out differently::

    GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096 openroad -no_init -threads 4 -exit flow/7_cts.tcl

::

    default heap   [INFO DPL-0020] Mirrored 11097 instances
    changed heap   [INFO DPL-0020] Mirrored 11094 instances

    <     - s_axil_aclk_delay_1312323 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 765600 83160 ) S ;
    >     - s_axil_aclk_delay_1312323 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 765600 83160 ) FS ;

Five delay buffers came out flipped, as in the two builds. The thread count was pinned at four in both runs, so ``optimize_mirroring`` does not repeat at a fixed thread count when its input holds cells whose flips are tied and which were created in the same session. Nothing else in the DEF differed.

Fix
---

The clock tree stage sets every cell of both clock networks (buffers, gates and their copies, 2,283 cells) FIRM once they are legal, ahead of ``optimize_mirroring``. FIRM cells are neither mirrored nor moved by later legalization, and the clock cells are the ones that were created in that session and stand in stacks. ``flow/7_cts.tcl`` (CLOCK CELLS FIXED) does this since commit 5a43a0e.

With the fix the same pair of runs wrote identical databases.

.. list-table::
   :header-rows: 1

   * - database
     - sha256
   * - clock tree stage of 661c303, default heap
     - ``a0efc3ca...``
   * - clock tree stage of 661c303, changed heap
     - ``6b4e24c1...``
   * - clock tree stage of 34bf723, record build
     - ``580baba6...``
   * - clock tree stage of 34bf723, second build
     - ``580baba6...``
   * - clock tree stage of 34bf723, changed heap
     - ``580baba6...``

Two builds
----------

Commit 34bf723 was cloned twice and built from empty build folders at the same time with ``make signoff``, one with ``FLOW_CPUS=0-3 ROUTE_CPUS=0-7`` and one with ``FLOW_CPUS=8-11 ROUTE_CPUS=7-14``, so that the thread counts were the same (four, and eight for detailed routing) on different cores. Every stage's database was the same up to the clock tree. From global routing on, the two ``.odb`` files differ in about 2,200 bytes near their start, while the DEF written from them and the routing guides of every net are equal. These bytes were not traced further. The layout files that the flow writes are:

.. list-table::
   :header-rows: 1

   * - file
     - both builds
   * - ``final.def``
     - equal, sha256 ``fa094aa551be91e99d8406710e80705867c265a0dc4e3c66f10cec52514d02e8``
   * - ``final.v``
     - equal, sha256 ``f5f53bee385312cfca02db3e64e719ad96e19e1d7d5d59826f50e6a9e0ab4ab6``
   * - ``final.spef``
     - equal except its ``*DATE`` line
   * - ``final.gds``
     - differs in 676 bytes, all in the dates of the BGNLIB record and the 337 BGNSTR records

Detailed routing ran with eight threads in both builds and gave the same wires, so we saw no command that fails to repeat at a fixed thread count once the clock cells are fixed. ``optimize_mirroring`` is still called by the detailed placement, scan stitching and global routing stages, on cells that the clock tree does not hold, and it repeated there in this pair of builds.
