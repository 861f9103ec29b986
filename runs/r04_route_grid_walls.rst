===============================================
r04: global route blocked by the rail joints
===============================================

The first routing runs took the placed database of r02 (commit 2ce61cd)
through the new clock tree and routing stages. The tree met its targets at
once (setup +0.05 ns at the slow corner, hold +0.10 ns at the fast corner), but
global routing ended with 13,581 overflow markers, spread over the whole
core. By the router's estimate 7% of the die asked for more tracks than
detailed routing could fill, up to 403% near (1137.6, 633.6) um.

Most markers were vertical with a capacity of 0. The power grid joins each
Metal5 strap to the Metal1 rail under it along its full length
(``add_pdn_connect -layers {Metal1 Metal5}`` on parallel wires), so pdngen
draws one via array 1,517 um long from Via1 to Via4 under every strap, for
instance ``via1_2_1517200_220_1_3700_410_410``. Its Metal2, Metal3 and Metal4
enclosures form a wall every 37.8 um that no vertical wire can cross on any
layer. Global-route layer adjustments changed nothing (10,126 markers with
none at all).

The fix belongs to the power grid script, which this record does not change.
It was tried in a scratch copy of the floorplan only:

.. list-table::
   :header-rows: 1

   * - Joint of Metal1 to Metal5
     - Overflow markers
     - Router violations
     - Note
   * - full via arrays (as committed)
     - 9,913
     - 47,111 after 800 s
     - with the channel fix of r05
   * - ``-split_cuts {Metal2 4.8 Metal3 4.8 Metal4 4.8}``
     - 4,779
     - 39,811
     - 23,231 of them ``Minimum Cut`` on Via4: single cuts under straps wider than 1.4 um
   * - ``-split_cuts {Metal2 4.8 Metal3 4.8}``
     - 36 to 63
     - 0
     - with the channel fix of r05; Metal4 still has a bar under each strap
   * - no Metal1 to Metal5 joint
     - not routed
     - not routed
     - pdngen cannot repair the rails east of S0, which reach no TopMetal1 strap

The change proposed for ``flow/pdn.tcl`` is the third row::

    add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8}

It keeps a single-cut Via1 to Via3 stack every 4.8 um along each strap and the
full Via4 array. The drop and current density of the rails were not analysed
with it, and the Metal4 bars still make the clock trunk jog (see r06), so the
grid's owner should confirm it against the IR and EM checks.
