r00: first synthesis and the number of slots
============================================

The first synthesis of the whole RTL (commit b698a43, ``NUM_SLOTS`` = 8) was
a count run: Yosys with ``read_slang``, ``synth -flatten`` and ABC on the
ASAP7 RVT SS Liberty, each unit also synthesized alone. Logic cells are
counted with buffers and ties aside, which is the count that the size of the
requirements is held to.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - plan
   * - ``afs_top``, 8 slots
     - 99,625 (17,673 flops)
     - 52,000
   * - ``afs_top``, 6 slots
     - 92,635
     -
   * - ``afs_labeler`` with row buffer and statistics, each of four
     - 8,706
     - 7,400
   * - ``afs_seam``
     - 25,600
     - 4,000
   * - ``afs_tracker``, 6 / 8 / 12 slots
     - 24,241 / 30,868 / 45,097
     - 11,900 at 8
   * - ``afs_slot``, each
     - 3,528
     - 1,300
   * - ``afs_divide``
     - 6,642
     - 3,000
   * - ``afs_region_list``, ``afs_regs``, ``afs_input``, ``afs_sensor_sync``
     - 1,134, 815, 696, 73
     - 1,200, 1,500, 600, 150

Each slot costs about 3,500 cells, so no slot count reaches 50,000. We set
``NUM_SLOTS`` to 6, the legal value nearest the size (commit d6eb997).

The seam unit was then cut from 28,594 to 19,640 cells (commit 53f6124) by
sharing one comparator array and one read port of the group map. Its group
map alone (256 entries of 8 bits with their load logic) is about 6,000 cells,
so the plan's 4,000 cannot be reached with this structure. The flow's
synthesis of the RTL of commit bc84cd4 gave 109,542 cells in all (16,668
flops, about 10% buffers and inverters), about twice the requirement's
50,000. The miss stays open in ``signoff/pending``.
