Reef-HDRM memory map
====================

The pyramid keeps every row it needs in nine single-port macros: six
256x128 row SRAMs (``u_row_s0`` to ``u_row_l1``) and three 256x256 macros
(``u_lvl1``, ``u_lvl2``, ``u_col``). The tenth, ``u_wgt``, belongs to the
weight engine and is described with it.

Every macro follows a slot table of period 4, indexed by the column phase
``psi = x mod 4`` of the slot on the slot bus. A slot is two run cycles, one
for each lane (``doc/spec.rst``, Lanes). ``u_row_s0``, ``u_row_r0``,
``u_row_l0`` and ``u_lvl1`` hold channels 0 and 1 and are accessed in the
lane-0 cycle of a slot, their partners ``u_row_s1``, ``u_row_r1``,
``u_row_l1`` and ``u_lvl2`` hold channels 2 and 3 and are accessed in the
lane-1 cycle. Words that hold both lanes or a quad value (``u_col``, the G2
words, the weight record and ``u_wgt``) are written and read once a slot, in
the lane-1 cycle, unless a table says otherwise. A macro's clock gate is
enabled only in the cycles in which its table accesses it, because the
simulation model of the macros leaves ``rd_out`` unknown after any clocked
edge without a read. A read word is therefore taken by lane 0 in the next
lane-0 cycle and by lane 1 in the next lane-1 cycle, unless the macro is
clocked in between, in which case the later lane's half is captured in a
register first. W is a multiple of 4, so the
phase holds across rows and passes, and each table below runs unchanged
from pass 0 of a stripe to the end of its drain. A lane cycle holds at most
one read or one write of a macro. The phase is taken from the stage-1 column plus one, so
no macro input depends on the slot bus of the same cycle.

The four columns ``4g`` to ``4g + 3`` form group g. A group holds two
level-1 columns (2g and 2g + 1) and one level-2 column (g), so one word
can serve all three levels. Stages count slots after the slot: stage
0 is the slot bus, and a value at stage s of slot (p, x) is held during
the s-th slot after it, in its lane cycle for a lane value. ``PYRAMID_LAG`` is
36 slots.

Row SRAMs
---------

Each bracket b (s, r, l) has two row SRAMs. ``u_row_b0`` holds channels 0
and 1 (lane 0) and ``u_row_b1`` channels 2 and 3 (lane 1). Every access of a
row SRAM takes place in its lane's cycle, except the write of the weight
record in ``u_row_l0``.

.. list-table:: Word layout
   :header-rows: 1

   * - words
     - bits
     - content
   * - 0 to 127
     - 95:0
     - raw samples of group g of row r, quad q channel k at bit
       ``24q + 12k``, word ``{r[0], g}``
   * - 0 to 127
     - 127:96
     - riding field, written and read with the raw word
   * - 128 to 255
     - 127:0
     - B0 line A of the macro's lane (``u_row_s*``, ``u_row_r*``) or weight
       record (``u_row_l0``; ``u_row_l1`` leaves these words unused)

.. list-table:: Slot table
   :header-rows: 1

   * - psi
     - access
     - word
   * - 0
     - write row p, group of the slot at stage 1
     - ``{p[0], g}``
   * - 1
     - read row p - 1 (tap 1) of the next group
     - ``{~p[0], g + 1}``
   * - 2
     - read row p - 2 (tap 2) of the next group
     - ``{p[0], g + 1}``
   * - 3
     - line A, or the weight record (``u_row_l0`` only: read in the lane-0
       cycle, write in the lane-1 cycle)
     - 128 and up

Taps are fetched one group ahead. At the last group of a pass the fetch
wraps to group 0 of the next pass. Both taps reach a register at stage 1
beside the live row and pass through their own ``hdrm_normalize``, so the
reference is repaired at every tap. Row p overwrites row p - 2 one group
after that word was read as tap 2. Pad and flush slots write the tap-1
samples, so the copy of the last row stands in the store like a live row.

Riding fields. Bits 127:96 of a raw word are written with the row and come
back once as tap 1 and once as tap 2. Data put into the field of the word
being written therefore returns W - 5 slots later (tap 1) or 2W - 4 slots
later (tap 2), whatever its own column. Each lane rides in its own three
macros, so a field is written and read in the same lane cycle as the raw
samples beside it.

.. list-table:: Riding fields of lane h
   :header-rows: 1

   * - macro and bits
     - stream
   * - ``u_row_sh`` 127:96, ``u_row_rh`` 127:96, ``u_row_lh`` 103:96
     - R1 of level-1 column 2g + c and channel 2h + k at ``36c + 18k`` of a
       72-bit field, whose bits 31:0, 63:32 and 71:64 go to the three macros
       in that order
   * - ``u_row_lh`` 111:104
     - B0 bit 16 of the lane's eight samples of a group (quad q and channel
       2h + k at bit ``2q + k``), hop 1
   * - ``u_row_lh`` 119:112 and 127:120
     - the same, hops 2 and 3

A hop takes the field from the tap-2 read and writes it back with the next
row of the same word, exactly 2W slots after the previous write, so the
third hop ends 6W slots after the first.

Line A (slot 3 of ``u_row_s*`` and ``u_row_r*``). A group counter t counts
slot 3. Line A carries bits 15:0 of the B0 samples of a group, 128 bits a
lane, and each lane uses the two of these macros that it owns. At even t
lane 0 writes its half into ``u_row_s0`` at word ``128 + t[7:1]`` and reads
the half of group ``t - N_A`` from ``u_row_r0``, and lane 1 writes into
``u_row_r1`` and reads from ``u_row_s1``. At odd t the lanes write into
``u_row_r0`` and ``u_row_s1`` and read from ``u_row_s0`` and ``u_row_r1``.
N_A is odd, so a macro never sees two accesses in one slot, and each half is
read back from the macro it was written into. Sample q of the group and
channel 2h + k sit at bits ``32q + 16k`` of the lane's half.

Weight record (slot 3 of ``u_row_l0``). It runs on the same counter as
line A, with a delay of N_W groups, so that a record formed at one slot 3 is
back at the slot 3 that comes W - 8 slots later. Fields that must last a
level-1 pass are written again after W slots. The record is a quad value. The
record of group ``t - N_W`` is read in the lane-0 cycle of slot 3 and the
record of group t is written at word ``128 + t[6:0]`` in the lane-1 cycle.
That write clocks the macro again at the quad edge of slot 3, so the read
word is captured there in a 128-bit register, and the record register takes
it from the capture at the quad edge of slot 0 as with four lanes. The
lane-0 tap-2 hold takes its word at the lane-0 edge of slot 3, the same edge
at which the record read is issued, so it still sees the tap-2 word. With
four lanes the record alternated between ``u_row_l0`` and ``u_row_l1``. In
``u_row_l1`` any access in slot 3 before the lane-1 edge would destroy the
lane-1 tap-2 word, which that hold takes at the lane-1 edge of slot 3.

.. list-table:: Weight record
   :header-rows: 1

   * - bits
     - field
   * - 43:0
     - vertical sums of the horizontally reduced weights, two level-1
       columns, short and long, 11 bits
   * - 75:44
     - D1 of the group, two columns, short and long, 8 bits
   * - 99:76
     - vertical sums for D2 of the group before, short and long, 12 bits

u_lvl1 and u_lvl2
-----------------

Both macros run one table. ``u_lvl1`` holds channels 0 and 1 of G1 and
``u_lvl2`` channels 2 and 3, so the pair forms one 384-bit G1 store with
two rows in place. G2 takes the slots that G1 leaves.

.. list-table:: Word layout
   :header-rows: 1

   * - words
     - bits
     - content
   * - 0 to 127
     - 191:0
     - G1 of group g of level-1 row i, column 2g at 95:0 and 2g + 1 at
       191:96, bracket b and channel ``2h + k`` at ``32b + 16k``, word
       ``{i[0], g}``
   * - 128 to 191
     - 191:0
     - G2 of level-2 column g, plane ``4b + c`` at ``16(4b + c)``

.. list-table:: Slot table (p is the pass of the stage named)
   :header-rows: 1

   * - psi
     - p odd
     - p = 4k + 4
     - p = 4k + 2
   * - 0
     - write G1[i], stage 5
     - G2 copy write into macro (k + 1) mod 2, stage 5
     - (free)
   * - 1
     - G2: write G2[k] into macro k mod 2 (stage 6, p = 4k + 3), early
       read from macro ``~p[2]`` (stage 2), late read of the copy from
       macro ``p[2]`` (stage 18, p = 4k + 5)
     - (free)
     - (free)
   * - 2
     - read G1[i - 1] (tap 1), stage 1
     - read G1[i] for L0[2i], stage 1
     - read G1[i] for L0[2i], stage 1
   * - 3
     - read G1[i - 2] (tap 2), stage 1
     - G2 copy read from macro k mod 2, stage 1
     - (free)

G1 accesses take place in the lane cycle of the macro (``u_lvl1`` lane 0,
``u_lvl2`` lane 1). A G2 word holds all twelve planes, so both lanes, and
every G2 access takes place in the lane-1 cycle of its slot. The lane-0 half
of a G2 write is held for one cycle, in the first register of the live G2
lane pair, which loads only in slot 0 and so still holds lane 0 in the
lane-1 cycle of slot 1. The lane-0 half of a G2 read is taken
in the next lane-0 cycle. ``u_lvl1`` is clocked again in that cycle (its
lane-0 G1 access of the next slot), so the lane-1 half of every G2 read is
captured at that edge and taken from the capture register in the lane-1
cycle. G2[k] is written into ``u_lvl1`` for even k and ``u_lvl2`` for odd k.

The copy word that pass 4k + 4 reads in slot 3 is written back in slot 0 of
the next group, with stage 5 in the same pass. It is taken into its hold at
the lane-0 edge of slot 0 when stage 5 is still in the odd pass before
(``u_lvl1``'s G1 write of that edge would destroy it), and otherwise at the
lane-1 edge, after the copy write of that edge has used the old word. Pass
4k + 5 needs it twice: early for L1[2k] and late for B2[k], after D2. The
even pass before it therefore copies G2[k] into the other macro, in slots
that G1 does not use in that pass. Pass 4k + 7 reads the stored G2[k]
beside the new G2[k + 1], which is written over the copy.

u_col
-----

Words of ``u_col`` hold both lanes. Every access takes place in the lane-1
cycle of its slot, with the lane-0 half of a write held for one cycle in one
128-bit register that both writes share, since line B and the record are
written in different slots. A read word is taken by lane 0 in the
next cycle and by lane 1 in the cycle after, before the macro's next clocked
edge, so ``u_col`` needs no capture.

.. list-table:: Word layout
   :header-rows: 1

   * - words
     - bits
     - content
   * - 0 to 191
     - 128h + 127 : 128h
     - B0 line B of lane h, bits 15:0 of the lane's eight B0 samples of a
       group
   * - 192 to 255
     - 100h + 31 : 100h
     - collapse record of lane h: R2 of level-2 column g, the lane's two
       channels, 16 bits
   * - 192 to 255
     - 100h + 99 : 100h + 32
     - collapse record of lane h: B1 of level-1 column 2g + c and channel
       ``2h + k`` at ``100h + 32 + 34c + 17k``

.. list-table:: Slot table
   :header-rows: 1

   * - psi
     - access
   * - 0
     - line B read, word ``(u - N_B) mod 192``
   * - 1
     - collapse record read, group at stage 22
   * - 2
     - line B write, word u, circular over 192 words
   * - 3
     - collapse record write, group at stage 24, after its read

The collapse record is read and written in every pass, so a field moves on
by one pass. R2[k] is written in pass 4k + 5 and read in passes 4k + 7 and
4k + 9. B1[m] is written in pass 2m + 5 and read in pass 2m + 7 for R1[m].

Delay lines
-----------

B0 is formed at stage 19 and added at stage 34 of the pass six later, so
it waits 6W + 15 slots. Within a pass its writer runs 15 quads ahead of
its reader (DR-11). The two lines hold exactly that, with the group counts
set at the start of a stripe from G = W / 4::

    N_A + N_B = 6G + 2
    N_A       = min(255, 6G - 1)        (odd)

At W = 256 that gives N_A = 255 and N_B = 131, so line B keeps 61 of its
192 words spare. Bit 16 takes the three riding hops (6W) and 15 slots of
flops. The weight record runs with ``N_W = G - 3`` when G is even and
``N_W = G - 4`` when G is odd (then written one group later), which is 1 at
W = 16 and 20.

Level-1 and level-2 traffic comes only in odd passes (DR-05). It is kept to
the four slots of ``u_lvl1`` and ``u_lvl2`` there:

- G2 is reduced from the two G1 taps and the live G1 row, with no
  accumulator.
- The late G2 read of pass 4k + 5 comes from the copy made in the even pass
  before it.
- R1 rides in the row SRAMs, the weight sums and D1 in the weight record,
  and R2 and B1 in the collapse record.

Capacity and traffic
--------------------

At W = 256 with two lanes a group takes eight run cycles. The table counts
the cycles in which each macro is accessed:

.. list-table::
   :header-rows: 1

   * - macro
     - words in use
     - cycles used of 8
   * - ``u_row_s*``, ``u_row_r*``
     - 128 raw, 128 line A
     - 4 in every pass, all in the macro's lane
   * - ``u_row_l0``
     - 128 raw, at most 64 weight records (circular over 128)
     - 5 in every pass (slot 3 twice)
   * - ``u_row_l1``
     - 128 raw
     - 3 in every pass
   * - ``u_lvl1``, ``u_lvl2``
     - 128 G1, 64 G2
     - 4 in odd passes, 2 in passes 4k + 4, 1 in passes 4k + 2
   * - ``u_col``
     - 131 line B (of 192), 64 record
     - 4 in every pass
   * - ``u_wgt``
     - 128
     - 4 in every pass

Every macro has at least three idle cycles in eight. The traffic in words a
cycle is half that of four lanes, since the word layouts did not change
except for the lane order inside the shared words.

Flops
-----

Besides the column windows of each level (three columns for a reduce, two
for an expand), these buffers sit in flops because the slot table leaves
no macro for them:

.. list-table::
   :header-rows: 1

   * - buffer
     - bits
     - reason
   * - tap holds of the row SRAMs
     - 2 x 6 x 128
     - a word lasts until the macro's next clocked edge and serves four slots
   * - raw gather
     - 3 x 144
     - a group is written after its fourth quad
   * - G1 and G2 holds
     - 4 x 192 + 3 x 192
     - tap 1, tap 2, early, late and copy words
   * - G0 tap 2
     - 5 x 192
     - L0 waits for the G1 column to its right
   * - L0
     - 10 x 204
     - d arrives 16 slots after its slot
   * - G1 tap 2
     - 4 x 192
     - L1 waits for the G2 column to its right
   * - B1
     - 612
     - B1 is ready 15 slots before R2

A lane register is two registers of half the width, so the buffers above
keep their bit counts with two lanes. Two lanes add these:

.. list-table::
   :header-rows: 1

   * - buffer
     - bits
     - reason
   * - lane-0 luma sums and clip bits
     - 3 x 17 + 2
     - the quad luma is formed in the lane-1 cycle
   * - G2 read captures
     - 2 x 96
     - G2 words hold both lanes, ``u_lvl1`` is clocked again in lane 0
   * - ``u_col`` write hold
     - 128
     - line B and record words hold both lanes
   * - weight record capture
     - 128
     - the record write clocks ``u_row_l0`` before the record register takes
       the read word
   * - output join
     - 32
     - lane 0 of an output quad waits for lane 1

u_wgt and the weight engine
---------------------------

The weight engine (``hdrm_ghost``, ``hdrm_weight_row``, ``hdrm_weight_area``)
takes slot (p, x) at stage 0 and holds d of row p - 2, column x at stage 16.
Stages count as above. The engine is built of quad registers, so ``u_wgt``
is clocked once a slot, in the lane-1 cycle, and its read word stays on
``rd_out`` until the quad edge of the next slot. The row filter state is the only loop, and it closes
in one cycle at stage 8.

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - held
   * - 1
     - quad lumas Y_S, Y_R, Y_L and the clip bits
   * - 2
     - slope times the low and the high byte of Y_R (two 16x8 products per
       weight), ``|Y_b - Y_R|``, ramp bases
   * - 3
     - ``rnd(slope * Y_R, 12)``, ramps
   * - 4
     - e_S, e_L (22 bits, signed)
   * - 5
     - ``e > 0`` and ``min(128, e >> fall)``
   * - 6
     - c_S, c_L
   * - 7
     - scores s_S, s_L with the clip rules
   * - 8
     - row filter state a (restarts at column 0, capped at s << k)
   * - 9
     - w of row p
   * - 10
     - minimum of w over rows p - 2 to p, the w word that is stored for row
       p, and the u_wgt fields of the column
   * - 12
     - m of row p - 1
   * - 13
     - sum of m over rows p - 3 to p - 1, and the column record that is
       written back
   * - 15
     - sum of the 3x3 column sums plus 4
   * - 16
     - d_S, d_L, by ``(sum * 911) >> 13``, which equals ``sum / 9`` for
       every sum from 4 to 1156

In pad and flush passes the row filter output is not used: w of row p is
the stored w of row p - 1, so the bottom rows replicate. Edges are clamped
on each plane as the algorithm says. Pass 1 takes w row 0 for row -1, pass
2 takes m row 0 for row -1, and pass H' + 1 takes m row H' - 1 for row H'.
Columns 0 and W - 1 repeat themselves in both horizontal steps. Reads in
pass 0 return words of an earlier stripe, which feed only these clamped
terms. The pass H' + 1 is found from ``slot_last_row``.

.. list-table:: Word layout, word j (columns 2j and 2j + 1)
   :header-rows: 1

   * - bits (column 2j)
     - bits (column 2j + 1)
     - field, for the pass r that reads the word
   * - 7:0, 15:8
     - 71:64, 79:72
     - w_S, w_L of row r - 1
   * - 23:16, 31:24
     - 87:80, 95:88
     - w_S, w_L of row r - 2
   * - 39:32, 47:40
     - 103:96, 111:104
     - m_S, m_L of row r - 2
   * - 55:48, 63:56
     - 119:112, 127:120
     - m_S, m_L of row r - 3

Words 0 to W/2 - 1 are used, at most 128 of 256. Pass p reads each word
once and writes it back once with every field moved on by one row: w of row
p, w of row p - 1 (read), m of row p - 1, m of row p - 2 (read).

.. list-table:: Slot table (access at the end of the lane-1 cycle in which the slot is on the slot bus)
   :header-rows: 1

   * - psi
     - access
     - word
   * - 1, 3
     - read, the pair whose even column is at stage 7
     - ``(x - 7) / 2`` mod W/2
   * - 0, 2
     - write, the pair whose even column is at stage 14
     - ``(x - 14) / 2`` mod W/2

The read word lands in a register at the end of stage 8 and serves both
columns of the pair at stage 9. A write follows the read of the same word
seven slots later, and the next read of that word comes W slots after the
first, so W >= 16 leaves nine slots of margin. Reads and writes follow the
column parity, which an even W keeps across rows and passes, so the table
holds at every width. The macro is enabled only for pairs whose slot is not
idle. Every slot of the table is used in every pass, 128 bits a slot.

.. list-table:: Flops around u_wgt
   :header-rows: 1

   * - buffer
     - bits
     - reason
   * - read hold
     - 128
     - a read word lasts one slot and serves two columns
   * - field delay, stages 10 to 12
     - 3 x 48
     - the m fields are needed three stages after the w fields
   * - w and minimum delays, stages 10 to 12
     - 2 x 3 x 16
     - the horizontal minimum needs three columns, and w waits for its
       record
   * - column records, stages 13 and 14
     - 2 x 64
     - the write of a pair waits for the m of its odd column

Ring registers
--------------

The register ring has its own space of 256 addresses, apart from the
macros. The fields of each register are given in the interface
(``doc/interface.rst``, Registers).

.. list-table::
   :header-rows: 1

   * - address
     - register
     - read
   * - 0x00 to 0x0B, 0x10 to 0x1E
     - settings (``black[b][c]``, ``ratio_s`` to ``filter_k``)
     - value written
   * - 0x20
     - ``status``
     - status bits
   * - 0x21
     - ``id``
     - 0x4844
   * - 0x22
     - kept for ``revision``, a metal revision register; unused in the
       current layouts
     - 0
   * - any other
     - unused
     - 0

Writes to 0x21, 0x22 and the unused addresses are dropped. ECO 1 of release
1.5 set ``revision`` to 0x0001 by metal alone on that release's layouts.
