Steps after reset, feeder rate after a stall, and gated registers in shift
==========================================================================

Three faults of the laid-out design, mended at commits ``cbe441e`` (RTL) and ``8efed7a`` (constraints and the constraint check), each with a test that fails before the mend and passes after it.
The new layout of both levels is run ``signoff-clean-5``.

Steps after reset
-----------------

The tiles are identical and reset their step register to 0, and a tile learned ``step_base + k + 1`` only from a write to 0x22 through its slot, which only a kind-0 beat made.
A frame sent after reset without configuration therefore gave step 0 in every tile's records.
Each ``top_slot_stage`` now writes its own tile's step, ``k + 1``, in the first cycle after its reset, with one flop a slot.
The bus is idle then, since the last slot leaves reset 16 cycles after ``rst_n`` and the input port opens at 21.
The source samples, the other per-tile values written through a slot, reset to 0 in the tile, which is the reset value.

Bench run ``noconfig`` (``frames``, then a reset and the default 1,024 by 1,024 frame with no configuration beat, receivers at (5, 0) and (8, 3)):

.. code-block:: text

   old RTL   record 0000000005f711b9 has a step that no expected group has
             at cycle 2898 of case noconfig
             BENCH FAIL
   new RTL   frame cut after 10314 input beats, 6144 output beats and 16 records checked
             6280 output beats and 288 records checked in 22493 cycles
             BENCH PASS

Feeder rate after a stall
-------------------------

A feeder let a read go whenever its bank had no write-back.
Reads alternate banks and a write-back comes three cycles after its read, so once two reads were two cycles apart, every later read met its bank's write-back in the cycle after the previous read and the feeder stayed at one pair every two cycles until the frame ended.
A tile draining its trace buffer after a burst of receivers was enough to start it.
A read now comes one cycle after the previous read or at least three cycles after it, never two, which keeps every write-back off its bank's reads.

Bench run ``burst`` (receivers at x = 4 to 11 of row 10 in a 16 by 40 frame, and at x = 300 to 307 of row 20 in a 1,024 by 36 frame, each beside the same frame without receivers):

.. list-table::
   :header-rows: 1

   * - Case
     - Without receivers
     - Old RTL
     - New RTL
     - Bound of the test
   * - 16 by 40, frame
     - 594 cycles
     - 949
     - 626
     - 626
   * - 16 by 40, rows 11 to 39
     - 224
     - 448
     - 225
     - 228
   * - 1,024 by 36, frame
     - 26,770
     - 41,985
     - 26,802
     - 26,802

The workload run still gives ``row_cycles`` 512 and ``fill_cycles`` 8,340.
Run ``bench-rates`` measures what receiver runs and stalls cost on the new RTL.

Gated registers in shift
------------------------

Both shift SDCs held ``scan_en`` at 1 by case analysis.
``scan_en`` is also the test enable of every clock gate, and with SE constant the timer drops the gate's CLK to GCLK arc, so no rising edge reached a register behind a gate.
The shift SDCs now leave ``scan_en`` free with the shift budget of the other inputs, and the flat check no longer needs to release the case analysis itself.
The constraint check of each level (``make fdtd_tile-check``, ``make fdtd_top-check``) now runs ``check_setup -unconstrained_endpoints`` under every mode SDC, each in a session of its own, and fails on any endpoint.

On the placed databases of the main build (``CHECK_STAGE=place VIEWS_FROM=cts``):

.. code-block:: text

   shift SDCs of 6f729a0
   FAIL fdtd_tile_shift.sdc: PROBE FAIL Warning: There are 6594 unconstrained endpoints. (6594 listed, first g_lane[0].u_lane.b_term[0][100]$_DFF_P_/SI)
   FAIL fdtd_top_shift.sdc: PROBE FAIL Warning: There are 14464 unconstrained endpoints. (14464 listed, first out_data[0])
   shift SDCs of 8efed7a
   ok   constraints/fdtd_tile_shift.sdc read without warnings, every endpoint constrained
   ok   constraints/fdtd_top_shift.sdc read without warnings, every endpoint constrained

Both func SDCs pass in both runs.
The flow SDCs already left ``scan_en`` free with the same hold budget, so the flow's hold repair covered these paths before, and sign-off's shift mode on the new layout is the first to judge them.

Not run
-------

Sign-off's gatesim of the new bench runs needs the netlists of run ``signoff-clean-5``.
