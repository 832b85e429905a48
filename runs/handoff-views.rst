Hand-off views of both levels
=============================

``make handoff`` writes every view that chip integration needs of the tile and of the top into ``build/handoff/``, from the two final databases, and lists them in ``build/handoff/manifest.tsv``.
The chip places four copies of ``fdtd_top``, so the top now gets an abstract and timing views of its own, written the way the tile's are.
This run built the folder from the final databases that stood in ``build/`` at the time, named below by their content.

.. list-table:: Databases handed off
   :header-rows: 1

   * - Level
     - Database
     - sha256
   * - ``fdtd_tile``
     - ``build/fdtd_tile/final.odb``
     - ``92b79f27d71ddafd30684225beac9e82500460095e572d1ca6e339702b79b359``
   * - ``fdtd_top``
     - ``build/fdtd_top/final.odb``
     - ``e0f1e87fabef1e1ec693ecf4fc05cf1b051f4f666905e277e6217510cc015aa8``

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Written by
   * - ``fdtd_tile.lef``, ``fdtd_tile_{SS,TT,FF}.lib``
     - tile
     - SS, TT, FF
     - the tile's views stage, copied (see below)
   * - ``fdtd_tile.v``, ``fdtd_tile.spef``
     - tile
     -
     - OpenRCX and ``write_verilog`` on the final database
   * - ``fdtd_tile_func.sdc``, ``fdtd_tile_shift.sdc``
     - tile
     - func, shift
     - the mode SDC with its reference pins resolved
   * - ``fdtd_tile.gds``
     - tile
     -
     - the flow's GDS
   * - ``fdtd_top.lef``
     - top
     -
     - ``flow/handoff/abstract.tcl``
   * - ``fdtd_top_{SS,TT,FF}.lib``
     - top
     - SS, TT, FF
     - ``flow/handoff/model.tcl``, one session a corner
   * - ``fdtd_top.v``, ``fdtd_top.spef``
     - top
     -
     - as the tile's; the netlist has the tiles as instances, and ``fdtd_tile.v`` lies beside it
   * - ``fdtd_top_func.sdc``, ``fdtd_top_shift.sdc``
     - top
     - func, shift
     - as the tile's
   * - ``fdtd_top.gds``
     - top
     -
     - the flow's GDS with the tiles' layouts merged in

Each line of the manifest gives a file, its level, its corner or mode, its own sha256, the database it came from with the database's sha256, and the commit checked out when the file was written.
That commit carries ``+modified`` when a script or constraint that the file was written from differed from it.
The final databases record no commit of their own, so the manifest cannot name the commit that built them.
``make fdtd_tile-handoff`` and ``make fdtd_top-handoff`` still build each level's part, and the flat checks now read the same folder.

A view is rebuilt when its inputs change, never for a date alone.
Each step has a stamp in ``build/handoff/stamps`` with the sha256 of the database, of its scripts and constraints, of the Liberty it reads and of its settings, and the stamp is rewritten only when that hash changes.
The hand-off never starts a flow stage.
Two guards replace the old date check:

* A tile view is copied only when the stamp its views stage left equals the stamp recomputed with the final database's content, and the view is not older than that stamp. Views written from the clock-tree checkpoint (``VIEWS_FROM=cts``) or from other scripts are refused.
* A GDS is copied only when its top cell places exactly the database's instances, counted by master (tile 173,796 instances of 157 masters, top 2,124,427 of 113).

The top's views
---------------

The top routes signals on M2 to M7 and carries its grid on M8 and M9, with its supply pins on M9 only.
The tile's abstract drops the cover of every layer above its signal layers, which is right for the tile, whose M6 holds nothing but pins.
At the top, dropping M8's cover would let the chip route over the M8 mesh, so ``abstract.tcl`` drops the cover only on a layer that holds no signal wire or via and whose supply shapes are all pins.
That is M9 alone (``layers above M7: M8 M9 Pad; with signal wires: ; cover dropped on: M9``).
With ``MAX_ROUTING_LAYER=M5`` as a trial input, it found the signal wires on M6 and M7 and kept their covers.

The Liberty of each corner is written in a session of its own from ``constraints/fdtd_top_views.sdc``, which has no driving cell.
The tiles are read by their handed-off Liberty of the same corner and the memories by their one typical view.
The SDC sets the memories' doubled derate as the mode SDC do, but ``write_timing_model`` sets every derate aside.
In a trial at SS, the Liberty written with and without the derate lines were byte-identical.

The views SDC has no ``set_load`` either.
With ``set_load 4`` the model's clock-to-output tables came out 11.5 ps high, because the arrival that the tables start from still carries the 4 fF and the table then adds the load again.
On ``trc_data[5]`` at SS the database reads 636.55 ps at 4 fF and 625.07 ps at no load, and the model with ``set_load 4`` gave 647.55 ps at 4 fF.
Without the load the model gives 636.07 ps.
The parasitics are the hand-off SPEF, whose content equals the ECO stage's ``eco.spef`` apart from the filler names of its name map.

.. list-table:: Mean register insertion delay of the top, from the views sessions
   :header-rows: 1

   * - SS
     - TT
     - FF
   * - 503.0 ps
     - 383.2 ps
     - 314.7 ps

Port timing against the database
--------------------------------

``make handoff-check`` compares every setup, hold and clock-to-output arc of ``fdtd_top_SS.lib`` and ``fdtd_top_FF.lib`` with the same arc measured on the routed database.
``flow/handoff/port_timing.tcl`` reads ``build/fdtd_top/final.odb`` with the hand-off SPEF, the tiles' Liberty of the corner and ``constraints/fdtd_top_func.sdc`` in one OpenSTA session per corner.
It measures each arc as ``write_timing_model`` defines it.
A setup value is the data delay from the port less the capturing clock's latency plus the register's setup time, taken as the largest over the endpoints, and a hold value is the mirror of it.
A clock-to-output value is the latest arrival at the port after the clock edge at ``clk``.
Clock uncertainty is in neither.
The database is timed without the func SDC's driving cells and without its derates, as the views are written, and the derated figure is kept beside it.
``flow/handoff/compare_ports.py`` reads the Liberty's tables at the func SDC's 4 fF and fails when any arc differs by more than 10 ps, or when an arc is on one side only.
``scan_en`` is held at 0 in the func mode, so its 8 Liberty arcs have nothing to compare with and are listed as left out.

.. code-block:: text

   corner port group       arc             worst bit            Liberty  database    diff   derated
   SS     stream inputs    hold            in_data[232] fall     370.68    370.68   +0.00    402.13
   SS     stream inputs    setup           in_data[74] fall     -291.56   -291.56   -0.00   -257.24
   SS     stream outputs   clock_to_output out_data[100] rise    632.00    632.83   +0.83    664.48
   ...
   8 Liberty arcs of ports untimed in the mode (scan_en) left out
   PORT TIMING PASSED: 3220 arcs within 10.0 ps

.. list-table:: Largest difference in each port group (ps); the database column has no derates, the last one has the func SDC's
   :header-rows: 1

   * - Corner
     - Port group
     - Arc
     - Liberty
     - Database
     - Difference
     - Database, derated
   * - SS
     - stream inputs
     - hold
     - 370.68
     - 370.68
     - 0.00
     - 402.13
   * - SS
     - stream inputs
     - setup
     - -291.56
     - -291.56
     - 0.00
     - -257.24
   * - SS
     - scan inputs
     - hold
     - 220.12
     - 220.12
     - 0.00
     - 240.52
   * - SS
     - scan inputs
     - setup
     - -265.29
     - -265.29
     - 0.00
     - -249.19
   * - SS
     - stream outputs
     - clock to output
     - 632.00
     - 632.83
     - +0.83
     - 664.48
   * - SS
     - trace outputs
     - clock to output
     - 647.79
     - 648.38
     - +0.60
     - 680.80
   * - SS
     - scan outputs
     - clock to output
     - 1030.44
     - 1030.93
     - +0.50
     - 1082.48
   * - FF
     - stream inputs
     - hold
     - 239.97
     - 239.97
     - 0.00
     - 258.94
   * - FF
     - stream inputs
     - setup
     - -215.20
     - -215.20
     - 0.00
     - -195.07
   * - FF
     - scan inputs
     - hold
     - 195.40
     - 195.40
     - 0.00
     - 206.78
   * - FF
     - scan inputs
     - setup
     - -164.14
     - -164.14
     - 0.00
     - -151.36
   * - FF
     - stream outputs
     - clock to output
     - 375.53
     - 376.01
     - +0.48
     - 394.81
   * - FF
     - trace outputs
     - clock to output
     - 387.55
     - 387.93
     - +0.38
     - 407.33
   * - FF
     - scan outputs
     - clock to output
     - 636.44
     - 636.77
     - +0.33
     - 668.61

The input arcs agree exactly, so the Liberty holds this database's port timing at each corner.
The outputs differ by at most 0.83 ps, which is the table's reading of the load.
The derates add 10 to 45 ps to the input arcs and 18 to 53 ps to the outputs.
A chip SDC's ``set_timing_derate -cell_delay`` scales the clock-to-output arcs but not the setup and hold arcs, so those read up to 45 ps better than the top's own paths do under the func SDC's derates.

Two trial runs show what the 10 ps catches.
With the func SDC's driving cells kept, 24 arcs at SS differed by 12 to 24 ps, on ``trc_ready`` (hold -17.9 ps, setup +19.0 ps) and on five ``scan_in`` bits.
A Liberty written with ``set_load 4`` failed 269 clock-to-output arcs at SS by 10.0 to 11.5 ps.

The check was then seen to fail on bad inputs, each run on ``build/handoff/check/fdtd_top_ports_SS.tsv``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``fdtd_top_SS.lib`` with the setup fall value of ``in_data[74]`` moved from -291.55527 to -276.55527
     - ``FAIL SS in_data[74] setup fall: Liberty -276.56 ps, database -291.56 ps, -15.00 ps``, ``PORT TIMING FAILED: 1 of 1610 arcs``
   * - the same Liberty without the clock-to-output group of ``out_valid``
     - two ``in the database only`` failures
   * - the Liberty cut in half
     - ``PORT TIMING FAILED: ...: the library ends before its last group closes``
   * - the port timing file cut to two lines, then with a line of three fields
     - ``lacks the port timing with or without derates``, then ``line 4 unparsed``

The hand-off's own guards failed on copies of the tile's files in ``build/handoff_helper``.
A views stamp recomputed as if from ``9_cts.odb`` gave ``FAIL ... was not written from .../final.odb by the views stage as it stands``.
The right stamp made newer than its view gave ``is older than its stamp``.
A tile GDS with one tap cell deleted gave ``TAPCELL_ASAP7_75t_R 1564`` against ``1563`` and ``FAIL ... does not place the instances of .../final.odb``.
A manifest record naming a missing file failed the manifest.

Runs
----

.. list-table:: ``make handoff`` from an empty folder, at ``-threads 4``, run at commit ``e647296``
   :header-rows: 1

   * - Step
     - Time
   * - tile netlist and SPEF
     - 17 s
   * - tile func and shift SDC
     - 28 s, 25 s
   * - tile GDS instance count, database and GDS
     - 2 s, 4 s
   * - top netlist and SPEF
     - 43 s
   * - top func and shift SDC
     - 58 s, 49 s
   * - top GDS instance count, database and GDS
     - 12 s, 19 s
   * - top LEF
     - 28 s
   * - top Liberty SS, TT, FF
     - 59 s, 58 s, 55 s
   * - whole target, with copies and manifest
     - 7 min 42 s

A second ``make handoff`` with nothing changed took 1.7 s and wrote nothing.
After ``touch build/fdtd_top/final.odb`` it took 1.5 s and wrote nothing, and the database's stamp kept its time.
``make handoff-check`` took 5 min 53 s, of which the two sessions took 163 s and 188 s.

Not done
--------

* The chip's router has not read ``fdtd_top.lef``, and no chip-level timing has read the top's Liberty.
* The abstract's check that every supply pin keeps a shape was not made to fail.
* TT was not compared with the database, and neither was the shift mode.
* ``make flat-checks`` was not run on the new folder.
* The tile's views SDC still sets ``set_load 2``. Run through the same comparison at SS, the tile's clock-to-output arcs are 2.3 to 6.0 ps above its database and its input arcs agree exactly. That is within 10 ps, but it makes hold at the top's registers behind a tile look better by as much. The file is an input of the tile's views stage and, through the tile's Liberty, of the top's flow, so it was left as it is.
* ``doc/integration.rst`` still names ``build/fdtd_tile/handoff/`` and ``build/fdtd_top/handoff/``.
