Runs
====

Each run that decided something has a record here.
Timing is at SS with 5% derates and 28 ps uncertainty, before the clock tree unless the stage says otherwise.
Overflow and DRC counts are empty where the run stopped before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``tile-trial``
     - tile
     - placement
     - -272.8
     - -104,780
     -
     -
     -
     - 4,836
   * - ``tile-square``
     - tile
     - placement
     - -6.5
     - -65.2
     - 12.0
     -
     -
     - 4,977
   * - ``tile-wide``
     - tile
     - placement
     - -7.6
     - -64.4
     - 11.9
     -
     -
     - 5,057
   * - ``top-first``
     - top
     - placement
     - 38.4
     - 0
     - 29.9
     -
     -
     - 9,629
   * - ``top-wide``
     - top
     - placement
     - -7.9
     - -7.9
     - 11.5
     -
     -
     - 9,452

Bench and sign-off runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``bench-row-cycles``
     - workload throughput
     - 514 cycles a row, then 512 after the trace buffer change
   * - ``mutants-first``
     - ``signoff run signoff/fdtd_top.toml --only lock,design,bench,coverage,mutants``
     - all pass; 100% lines and branches; mutants caught above both bars, with six survivors listed in the record
