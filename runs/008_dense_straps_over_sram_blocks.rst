Run 8: denser straps over the matcher SRAM blocks (trials, adopted)
===================================================================

Run 7 left 3.99% on VDD and 3.93% on VSS. In both nets the worst points draw their current
sideways: the inner matcher SRAMs sit midway between two VDD bump columns, and the cells east of
the east SRAM block are fed across the block from the VSS column beside it. Over the blocks M6 is
the only layer that carries current sideways, since the macros take M1 to M4. Each SRAM also sat
about 5 mV below the cells next to it, behind its 0.12 um M5 macro straps.

Two trial layouts (``FLOW_VARIANT`` ``ir4`` and ``ir5``) of the run 7 netlist were judged with
``signoff run --only power,ir,drc,slack``:

* ``ir4``: M6 at a 5.76 um pitch across the rows of the SRAM blocks (39.4 to 114.3 um), 8.64 um
  elsewhere. M6 took 19.2% of its tracks.
* ``ir5``: as ``ir4``, with M7 at 5.76 um across the west strip (up to 45 um) and the east strip
  (from 174.8 um) that hold the blocks, and the M5 macro straps widened from 0.12 to 0.216 um.
  M7 took 18.6% of its tracks.

.. list-table::
   :header-rows: 1

   * - layout
     - M6, M7 share
     - drop VDD
     - drop VSS
     - setup SS
     - hold FF
     - DRC
   * - run 7
     - 15.7%, 15.5%
     - 3.99%
     - 3.93%
     - +32.2 ps
     - +7.2 ps
     - clean
   * - ``ir4``
     - 19.2%, 15.5%
     - 3.12% (21.8 mV)
     - 3.14% (22.0 mV)
     - +39.5 ps
     - +3.8 ps
     - clean
   * - ``ir5``
     - 19.2%, 18.6%
     - 2.48%
     - 1.84%
     - +29.5 ps
     - +4.9 ps
     - clean

``ir5`` passed the IR check, and its grid became the ``base`` grid. The trials ran on the outline
that the die-size hook had re-derived (221.130 by 157.950 um); ``base`` is built on the frozen
outline, and run 9 is its full sign-off. Both layers stay under the 20% limit, with little room
left on M6.
