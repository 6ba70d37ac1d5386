Power grid: core supply pads and the ring
=========================================

``add_pdn_ring -connect_to_pads`` made no connection from the twelve core supply pads to the ring. The
flow's own check after ``pdngen`` (every ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` must touch a wire of
its net) failed::

   FLOW ERROR: supply pads without a wire to their ring: u_pad_vdd_east u_pad_vdd_north_0 ...

``pdngen`` connects a pad only through a pin shape that touches the pad's edge facing the core, or through
the pad's top pin layer and a layer above it. The kit's supply pads carry their core rails on TopMetal1
(``vdd`` at 140 to 158 um and ``vss`` at 160 to 178 um from the outer edge), clear of the inner edge, and
TopMetal2 is the top layer, so neither way exists and the pads were left unconnected without a warning.

``flow/pdn.tcl`` now draws one 20 um strap from each core supply pad to its ring. The VDD ring is the outer
one, so a strap runs on the top layer that crosses the other net's ring segment: TopMetal1 for VSS pads on
the north and south sides, TopMetal2 otherwise, with TopVia2 arrays where it meets its ring or a pad rail
on the other layer. Each strap is moved along its pad until it is 2 um clear of the other net's shapes on
its layer, and the stage fails when no place is free.

.. list-table::
   :header-rows: 1

   * - ring connection
     - supply pads fed
   * - ``-connect_to_pads``
     - 2 of 12 (the east and west VSS pads, which a core strap crossed)
   * - own pad straps
     - 12 of 12

Not checked here: the straps against the kit's DRC deck, and current density at the pads.
