Top drop: the mesh and the M5 straps
====================================

The third routed top missed its 2% share of the drop on both rails (run ``top-signoff-third``): VDD 2.86% (20.0 mV) at the trace queue's memory and VSS 2.16% (15.1 mV) beside a memory clock buffer of slot 2.
Only 1,206 VDD pins and 60 VSS pins were over 2%, so the grid was short in a few places rather than everywhere.

The estimate
------------

``make fdtd_top-drop`` runs PDNSim on a checkpoint of the top, fed at the bump points of ``signoff/fdtd_top.bumps.toml``, with each instance's power from the last sign-off power table, the plan's memory figures and the tile's own sign-off power.
On the third top's final database it gives 2.86% and 2.16%, the sign-off figures to the digit, so it fails there, as a check must on a bad input:

.. code-block:: text

   FAIL VDD: worst 20.0 mV (2.86%) against 2.0%, 386.0 mW on 2124427 instances, 0 without a figure
   FAIL VSS: worst 15.1 mV (2.16%) against 2.0%, 386.0 mW on 2124427 instances, 0 without a figure
   DROP ESTIMATE FAILED: VDD: 2.86%; VSS: 2.16%

Where the voltage went
----------------------

The estimate also dumps PDNSim's drop map for each layer in 10 um bins.
Read down the stack at the worst bins, in mV:

.. list-table::
   :header-rows: 1

   * - Bin (um)
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4
     - M1
   * - VDD, queue memory (710, 140-150)
     - 13.5
     - 14.9
     - 15.7
     - 16.6
     - 19.7
     - 20.0
     - -
   * - VDD, cells east of it (720, 160)
     - 14.2
     - 14.2
     - -
     - -
     - 14.2
     - 14.2
     - 15.2
   * - VDD, band under the tiles (90, 180)
     - 6.5
     - 6.5
     - 7.1
     - 7.5
     - 9.3
     - 9.5
     - 13.4
   * - VSS, slot 2 clock buffer (240, 80)
     - 5.9
     - 5.9
     - 6.0
     - 6.2
     - 7.2
     - 7.5
     - 15.1

At the east end 14 mV is lost in the mesh itself, against 8 mV at worst in the interior, because the end has no bumps beyond it and the queue's memory draws 6.7 mW at one spot.
The stacks from M8 to the memory's M5 straps lose another 5 mV, 3 mV of it in V5, since only two or three M8 straps of each net cross the memory.
At the slot 2 clock buffer M5 is only 7 mV down, and the other 8 mV is lost along the M1 and M2 rails: the buffer stands up to 5 um from the nearest M5 strap, and the rails are 18 nm wide.
The band between the memories and the tiles shows the same rail loss at 4 mV.

Fix
---

Both causes are metal, so the grid got more of it where the map showed the loss.
The M8 and M9 pairs are now every 5.4 um with their straps 1.0 um apart (pdngen needs a pitch of at least twice the width plus spacing), which doubles the metal of each net on both layers and the number of M8 straps crossing each memory.
The core's M5 straps are every 5.4 um.
The M9 offset keeps the pairs' centres where they were, so ``signoff/bumps.py`` places the same 119 pads at the same points, and each pad now covers three straps of its net instead of one.

Each grid was built on the same placement and clock tree (the grid does not move cells), and the estimate ran on the clock-tree database, 385 mW, with the 101 clock buffers that the table lacks taking their cell's mean power:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - mesh 10.8 um, M5 10.8 um (third routed top, final database)
     - 20.0 mV (2.86%)
     - 15.1 mV (2.16%)
   * - mesh 5.4 um, M5 10.8 um
     - 12.6 mV (1.80%)
     - 11.4 mV (1.63%)
   * - mesh 5.4 um, M5 5.4 um (kept)
     - 8.8 mV (1.26%)
     - 7.5 mV (1.08%)

The mesh alone clears 2% with too little margin, and it leaves the clock buffers' rails at 11 mV, so both changes were kept.
Global routing on the kept grid gave no overflow, with 1% fewer routing resources than before (16,451,776 against 16,613,111) and 0.4% less wire.

.. image:: images/top-drop-third-VDD.png

VDD on the third routed top, worst layer in each 10 um bin, blue at 0 and red at 14 mV (2%), white above.

.. image:: images/top-drop-mesh-VDD.png

VDD on the kept grid, same scale.

Not checked here
----------------

These figures are from the clock-tree database, before hold buffers and routing, so only the sign-off run on the routed top counts.
The routed top with this grid is built by the clean ``make signoff`` run.
