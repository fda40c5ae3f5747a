Lanes and cell count
====================

The specification asks for the cell count at the first synthesis with
``LANES`` = 4 and 2, and for the setting that comes nearest 50,000 placed
cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, macros included)
     - run
   * - 4
     - 108,164
     - 20,760
     - 33,059
     - ci4 synthesis, RTL of commit ``47be195``
   * - 2
     - not built
     -
     -
     -

Only ``LANES`` = 4 is implemented. The parameter reaches the pyramid, but the
front end issues one slot a cycle and the pyramid's slot tables assume a
quad a cycle, so ``LANES`` = 2 does not elaborate into a working design and
has no count. ``LANES`` stays 4: it is the setting that meets the
throughput target of 0.94 quads a cycle. Its 108,000 cells exceed the
100,000-cell planned size of the limits by 8%, and are about twice the early estimate
of 50,000 cells. Most of it is the pyramid (about 89,000 cells alone, of
which about 4,400 bits of alignment buffers and three normalizers of about
5,500 cells each).

``LANES`` = 2 stays open.
