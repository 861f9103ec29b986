==========================================
r05: empty memory channels and tie cells
==========================================

With the grid joints split (r04), global routing still left 3,264 to 3,630
markers, and detailed routing stopped at 17,439 to 18,566 violations, most of
them Metal5 shorts over the four survivor memories near their pin edges. The
router gave up after three rounds, once the count no longer fell, and named
the wires over ``u_survivor2`` as the main cause.

Two causes were found.

The pair channels between facing memories held no cell at all, in this run
and in the committed placement. The placer honours the channel blockages'
density limit of 60%, but the legalizer takes a blockage with a density limit
for a full one, so the wrapper registers were pushed out of the channels and
their memory buses were routed from far away.

Repair gives every tied memory pin a tie cell of its own (1,520 of them, 254
on each survivor memory). Half of the survivors' tie cells were legalized on
the far side of their memory, up to 230 um from their pins, and each such net
crossed the memory on Metal5.

The placement stage now keeps a strip of 10 um in front of each memory's pin
edge free during global placement, drops every placement blockage before
legalizing, and packs the memory tie cells in pin order into that strip. The
root clock gates and the forwarded-clock port registers are also pinned there
(see r06).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells in the S2 to S3 channel
     - 0
     - wrapper registers and tie cells
   * - Largest legalizer move
     - 231 um
     - 84 um
   * - Global route overflow markers
     - 3,630
     - 43
   * - Router violations
     - 18,210
     - 0
   * - Clock skew (tree builder, clk)
     - 214 ps
     - 49 ps
   * - Largest clock slew at a register
     - 276 ps
     - 111 ps
   * - Setup after the tree, slow corner
     - -0.03 ns
     - +0.77 ns

The channel blockages are defined in ``flow/macros.tcl``. They still shape
global placement, and the legalizer now keeps the cells that the placer put
there.
