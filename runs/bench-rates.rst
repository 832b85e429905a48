Cycle costs of receiver runs and stalls
=======================================

We measured on the present RTL what runs of adjacent receivers and single stalls of the input or output stream cost a frame.
Every figure comes from the top bench under Verilator, with each output beat and record checked against the reference model as in any other run.
A frame's span is counted from the edge that takes its first data beat to the edge that takes its last output beat, and a cost or delay is the difference between two spans.

Commands
--------

.. code-block:: text

   make bench-rates NUM_THREADS=4

The target builds the bench of ``make bench`` and runs ``tb/bench_rates.py``, which writes the cases into ``build/bench/rates`` with the generator of the test vectors and runs ``+test=rates`` on each, four at a time by default.
It writes every measurement to ``runs/bench-rates-random.csv``, ``runs/bench-rates-receivers.csv`` and ``runs/bench-rates-stalls.csv`` and prints the summaries below.
The 1,279 runs of receiver runs and stalls took 2 min 38 s once the bench was built, and a second pass wrote the same two files byte for byte.
The 8,008 runs at random places were added later: ``make bench-rates NUM_THREADS=8`` made all 9,287 runs in 6 min 48 s beside a layout run, wrote the runs' and stalls' files byte for byte as before, and gave the same figures as a first pass of ``--parts random`` without the densities of one in 48 and 64.

Receiver runs
-------------

The frame is 1,024 by 20 points of random data after a kind-0 beat alone, with the reset's profile and sources.
Without receivers it takes 18,578 cycles.
A single run of ``n`` receivers sits in row 16 at x = ``a`` to ``a + n - 1``, for ``a`` = 0, 300, 302 and 1,000 (pair-aligned) and 301 and 303 (odd), with ``n`` up to 24 at 1,000.
Tile ``k`` passes row 16 two rows of output later than tile ``k - 1``, so each tile's share shows in its own pair of output rows.

.. list-table:: One run in one row
   :header-rows: 1

   * - ``n``
     - cycles a tile, pair-aligned ``a``
     - cycles a tile, odd ``a``
     - frame, pair-aligned ``a``
     - frame, odd ``a``
   * - 1 to 4
     - 0
     - 0
     - 0
     - 0
   * - 5 to 7
     - 2
     - 2
     - 16
     - 16
   * - 8
     - 4
     - 2
     - 32
     - 16
   * - 9 to 11
     - 4
     - 4
     - 32
     - 32
   * - 12
     - 6
     - 4
     - 48
     - 32
   * - 13 to 15
     - 6
     - 6
     - 48
     - 48
   * - 16
     - 8
     - 6
     - 64
     - 48
   * - 20
     - 10
     - 8
     - 80
     - 64
   * - 24
     - 12
     - 10
     - 96
     - 80
   * - 32
     - 16
     - 14
     - 128
     - 112

Every start of the same alignment gave the same frame cost, and every tile lost the same number of cycles, except at ``a`` = 0.
There the frame cost is the same, but part of it falls outside the output rows that we assign to each tile (the ``rest`` column), so the split is not clean.
The longest run that costs nothing is four receivers, from either alignment.
Each tile loses two cycles at ``n`` = 5 and two more at every multiple of four from 8 on for a pair-aligned start, or at every multiple of four plus one from 9 on for an odd start.

The patterns below put runs in every row at one receiver in sixteen, except the last at one in 32.
The cost per run and per run and tile are the frame's cost divided by the runs and by eight tiles, not measured apart.

.. list-table:: Runs in every row
   :header-rows: 1

   * - Receivers
     - Runs
     - Frame cost
     - Per run
     - Per run and tile
   * - x mod 16 < 1
     - 1,280
     - 0
     - 0
     - 0
   * - x mod 32 < 2, and (x - 1) mod 32 < 2
     - 640
     - 0
     - 0
     - 0
   * - x mod 64 < 4, and (x - 1) mod 64 < 4
     - 320
     - 0
     - 0
     - 0
   * - x mod 128 < 8
     - 160
     - 1,515 (8.2%)
     - 9.5
     - 1.2
   * - (x - 1) mod 128 < 8
     - 160
     - 1,348 (7.3%)
     - 8.4
     - 1.1
   * - x mod 256 < 16
     - 80
     - 1,926 (10.4%)
     - 24.1
     - 3.0
   * - (x - 1) mod 256 < 16
     - 80
     - 1,870 (10.1%)
     - 23.4
     - 2.9
   * - x mod 512 < 32
     - 40
     - 5,470 (29.4%)
     - 136.8
     - 17.1
   * - x mod 32 < 1
     - 640
     - 0
     - 0
     - 0

At one receiver in sixteen the eight tiles make one record a cycle on average, which is all the link carries, so a backlog from one run is still there when the next one comes.
Runs of up to four cost nothing at that density too, but runs of eight cost the frame 7% to 8%, and runs of 32 cost 29%.
At one point in sixteen, the throughput holds here only for runs of at most four.

Receivers at random places
--------------------------

Each frame is a kind-0 beat alone and random data, with the reset's profile and sources, at eight shapes: ``W`` = 8 by 128 rows, 16, 32, 64 and 128 by 64 rows, and 256, 512 and 1,024 by 24 rows.
At one point in ``N`` it holds ``W * H / N`` receivers (rounded down), drawn one at a time at uniform random places, and a draw that would make a run of more than four adjacent receivers in its row is drawn again.
``N`` is 12, 16, 18, 20, 22, 24, 28, 32, 48 and 64, with 100 draws, each from its own seed, at every shape and density.
The script checks every draw before it runs it, and stops if a row holds a run of more than four or the count is not ``W * H / N``; with a draw function swapped by hand for one that returns a run of five, it stopped with ``draw 0 at 8 x 128, one in 12, breaks its rule``.
A draw's cost is its span less the span of the same frame without receivers (722, 786, 1,426, 2,706, 5,266, 5,266, 10,386 and 20,626 cycles for the eight shapes).

.. list-table:: 800 draws at each density, 100 at each shape
   :header-rows: 1

   * - One receiver in
     - Draws that cost
     - Worst cost, cycles
     - Worst cost, any shape
     - Worst cost, ``W`` of 256 and more
   * - 12
     - 800
     - 2,468
     - 25.35%
     - 11.97%
   * - 16
     - 629
     - 355
     - 10.43%
     - 1.92%
   * - 18
     - 96
     - 54
     - 6.79%
     - 0.29%
   * - 20
     - 10
     - 28
     - 1.03%
     - 0.30%
   * - 22
     - 4
     - 16
     - 0.15%
     - 0.15%
   * - 24
     - 4
     - 16
     - 0.30%
     - 0.15%
   * - 28
     - 2
     - 16
     - 0.30%
     - 0.08%
   * - 32
     - 1
     - 16
     - 0.08%
     - 0.08%
   * - 48
     - 0
     - 0
     - 0
     - 0
   * - 64
     - 0
     - 0
     - 0
     - 0

At one in sixteen the worst draw per shape cost 59, 82, 92, 172, 289, 95, 199 and 355 cycles, in the order of the shapes above; 16 by 64 cost most as a share (82 of 786 cycles).
From one in 22 to one in 32 no draw cost more than 16 cycles, two cycles a tile, and at most three draws of 100 at any one shape cost anything.
Evenly spread receivers at one in sixteen cost nothing (table Runs in every row), so these costs come from where the draws cluster.
Which clusters cost, along a row or across the rows that the eight tiles pass at the same time and whose records share the link, was not worked out.

Stalls
------

Each stall is a single one inside a frame, ``in_valid`` low for ``L`` cycles before an input beat, or ``out_ready`` low for ``L`` cycles after an output beat has left, for ``L`` = 1 to 48.
It was placed at the first beat of row 2, the middle beat of row 9, the first beat of row 16 and the middle beat of the last row, counted in input beats for a pause and in output beats for a drop.
An ``out_ready`` drop started either in the cycle after the beat left or one cycle later.
Two frames took every stall: the frame above without receivers, and the ``workload`` case (1,024 by 24, receivers at one point in 64, full configuration).

Each delay depended only on ``L`` and on the drop's start, and was the same at all four places and in both frames.
The script's summary for the workload frame reads:

.. code-block:: text

   frame     stall           cycles  worst delay  worst delay - L
   workload  input pause      1-8    6            -1
   workload  input pause     41-48   46           -2
   workload  out_ready drop   1-8    8            0
   workload  out_ready drop  41-48   48           0

.. list-table:: Delay of the frame's last output beat
   :header-rows: 1

   * - ``L``
     - input pause
     - ``out_ready`` drop, from the next cycle
     - ``out_ready`` drop, one cycle later
   * - 1, 2
     - 0
     - ``L - 1``
     - ``L``
   * - 3
     - 2
     - 2
     - 3
   * - 4 to 48
     - ``L - 2``
     - ``L - 1``
     - ``L``

.. list-table:: Worst case by range, both frames and every place
   :header-rows: 1

   * - ``L``
     - input pause, longest delay
     - input pause, most over ``L``
     - ``out_ready`` drop, longest delay
     - ``out_ready`` drop, most over ``L``
   * - 1 to 8
     - 6
     - -1
     - 8
     - 0
   * - 9 to 16
     - 14
     - -2
     - 16
     - 0
   * - 17 to 24
     - 22
     - -2
     - 24
     - 0
   * - 25 to 32
     - 30
     - -2
     - 32
     - 0
   * - 33 to 40
     - 38
     - -2
     - 40
     - 0
   * - 41 to 48
     - 46
     - -2
     - 48
     - 0

A stall delays the frame by at most ``L`` cycles in every case measured, and an ``out_ready`` drop that starts one cycle after a beat reaches that bound.
No stall lost a beat or a record, since every run passed its checks.

Not measured
------------

Stalls longer than 48 cycles, more than one stall in a frame, a stall in the first two rows of a frame, ``trc_ready`` held low, and widths other than 1,024 were not measured.
Receiver runs of 17 to 19, 21 to 23 and 25 to 31 points, runs that cross a row's end, random places with runs longer than four, heights other than those above, and densities between and beyond the ten above were not measured; 100 draws bound no placement that was not drawn.
The per-tile split at ``a`` = 0 is not clean, as said above.
All figures are from the RTL under Verilator, not from the netlists.
