Denbigh-QRD integration notes
=============================

Denbigh-QRD is delivered as one flat hard macro, ``qrd``, for the
QR-decomposition stage of a four-chip VDSL2/G.fast vectoring chipset. Each
chip carries one engine. An engine triangularizes its own 16 lines' rows of
the 64-column channel matrix for each tone, can merge a 16-row block from an
upstream peer, keeps 16 finished rows and can forward 16 rows downstream. This
note says what the chip around the macro has to provide and what it can rely
on. The port-level protocols and the register map are in the interface
document, and the arithmetic and the schedule in the specification.

Views
-----

The hand-off views are built by ``make handoff`` from the database after
the timing ECO.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``build/qrd/7_eco.gds``
     - kit cells merged, the eight ``fakeram_256x64`` macros as empty cells
       to be replaced by the chip's own SRAM layout
   * - abstract
     - ``build/qrd/handoff/qrd.lef``
     - pins on their locked edges, supply pins on M9
   * - timing
     - ``build/qrd/handoff/qrd_SS.lib``, ``build/qrd/handoff/qrd_FF.lib``
     - one session a corner, from an SDC without driving cells
   * - netlist
     - ``build/qrd/handoff/qrd.v``
     - after the ECO, scan chains stitched
   * - parasitics
     - ``build/qrd/handoff/qrd.spef``
     - the flow's own extraction of the routed database
   * - constraints
     - ``build/qrd/handoff/qrd.sdc``, ``constraints/func.sdc``,
       ``constraints/shift.sdc``
     - one file a mode

The SRAM macro ships a typical-only timing view, so every figure that rests on
its timing or power is an estimate. The sign-off timing adds 10% of derate on
it.

Clocks and resets
-----------------

``clk`` is the 1.0 GHz compute clock and enters at the middle of the south
edge. The stream ports and both peer links are synchronous to it. The block's
clock tree is built to at most 350 ps of insertion delay and 80 ps of skew, so
the chip's tree should deliver ``clk`` to the macro pin about 350 ps ahead of
its neighbours' registers. The port budgets are 400 ps for the streams and
350 ps for the links, counted from the mean clock arrival at the block's port
registers.

``ring_clk`` is the 100 MHz clock of the register ring and is asynchronous to
``clk``. Each of ``rst_n`` and ``ring_rst_n`` goes through a synchronizer
in its own domain that both asserts and releases the domain's reset on a
clock edge, so either can be driven from any source. The domain's clock must
run while the pin is low: the domain is in reset from the third edge after
the pin falls until the fourth edge after it rises.

A compute reset alone (``rst_n``) drops any tone in flight, frees both local
slots, the peer buffer and the finished-row store, and restarts both links
from a header. The configuration lives in the ring domain and survives it.
After the reset the engine takes no transfer until the enable bit of
``CONFIG`` is set again. A ring reset alone (``ring_rst_n``) clears the
configuration, so the enable falls and the engine stops taking new blocks at
the next block boundary; it never cuts a block that has started on a link.

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) ``clk`` is the 100 MHz
shift clock for every flop, including the ring domain, which a clock
multiplexer moves onto ``clk``. There are 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, balanced to within one flop. ``scan_mode`` is static: it
may change only with both clocks stopped, and both resets must be applied
after leaving shift mode. In functional mode both test inputs must be held at
0.

Chaining engines
----------------

An engine's downstream link (``dn_*``, east edge) connects to the next
engine's upstream link (``up_*``, west edge). The chipset decides how many
engines are chained and in which order. The engine's own behaviour depends
only on its two configuration bits, which are latched once per tone when the
tone's load starts:

.. list-table::
   :header-rows: 1

   * - merge_enable
     - forward_enable
     - kept as finished rows
     - sent downstream
   * - 0
     - 0
     - local rows after triangularization
     - nothing
   * - 0
     - 1
     - local rows after triangularization
     - the same local rows
   * - 1
     - 0
     - local rows after the merge
     - nothing
   * - 1
     - 1
     - local rows after the merge
     - the residual, the peer's rows after the merge

The first engine of a chain runs with the merge off and forwarding on, the
last with forwarding off. With the merge on, an engine waits for the peer
block of the same sequence and tone numbers before it merges. The host must
give every tone's channel blocks the same 16-bit sequence number on all four
chips and increase it by one from tone to tone, because tone numbers start
again with every channel update and cannot order blocks. On a mismatch the
older block is discarded and a status bit is set.

The merge rotates the peer's 16 rows against the local pivot rows over columns
0 to 15 only. A residual forwarded from one engine is already zero in those
columns, so the next engine's merge skips every rotation and keeps its own
rows unchanged. Four engines chained in a line therefore do not together give
the factorization of all 64 lines: each engine finishes pivots in columns 0 to
15 of its own rows. Which columns each level of the chipset's merge tree
finishes, and how the residual is reordered between levels, is the chipset's
schedule and lies outside the block.

Credits
-------

The credit wire of a link is a level. The receiver holds ``up_credit`` high
while its block buffer is free, the engine is enabled and it is out of reset.
The sender starts exactly one block, header first, for each rise of
``dn_credit``, and a credit that is already high when the sender leaves reset
counts as a rise. Either side can therefore be reset alone without losing or
doubling a block. A receiver that leaves reset, or sees a header in mid-block,
discards the partial block, and a sender that sees the credit fall and rise in
mid-block starts again from the header. A block that the receiver discards at
its last word is followed by a four-cycle low pulse of the credit, so the
sender goes on with its next block.

Host ordering
-------------

The host must send a tone's host vectors before the channel rows of the tone
three later, and must drain the output stream independently of the input
stream. A host vector for a tone that the finished-row store does not hold is
dropped, answered by an error result and flagged, and never held. The number
of host vectors the store waits for before it releases a tone is the
``vectors_per_tone`` field of ``CONFIG``, zero included.

Inputs must be scaled so that no column's norm over the merged rows reaches the
entry range of 8.0. A saturation anywhere sets a sticky status bit.

Power and floorplan
-------------------

The supply pins ``VDD`` and ``VSS`` are on M9 straps. M8 and M9 carry the
chip's power over the macro, and signals use M1 to M7 only, so the chip can
route over the block on M8 and M9 alone. The static IR-drop limit of 3% per
rail is the block's own share. The chip's grid above it must keep its own drop
within the rest of the budget, because the two add.

Stream ports and ``clk``/``rst_n`` are on the south edge, the upstream link on
the west, the downstream link on the east, and the register ring and the test
ports on the north edge.
